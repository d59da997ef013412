# grebe_auth narrow-slot settings

include $(dir $(DESIGN_CONFIG))config.mk

# Floorplan
# The slot is at most 105 um tall and 960 um long. The height holds the
# narrow partition's 89.1 um, four rows of port buffers under it, a bus
# band of about 10.8 um and two rows of margin at the bottom. The length
# holds a logic column of 22 um at the west edge, the four banks in two
# facing pairs and the four partitions with their channels.
export DIE_AREA  = 0 0 924 103
export CORE_AREA = 0.54 0.54 923.4 102.6
export LOGIC_COLUMN = 22

# The narrow partition has its long edges' pins on M3, so its left edges
# sit on a 0.576 um grid, common to the M3 pitch of 0.036 um and the
# 0.192 um grid of M4 to M7.
export PARTITION_GRID_X = 0.576

# Band registers
# The band over the partitions is held to 5% of cells in global placement,
# and the port buffer rows under them to 1%, so that the install engine
# stays in the west region. With the band at 30% the engine spread along
# it from x = 106 to 518 um and the global route estimate overflowed by
# 4,651 tracks. At 10% it still reached x = 394 um, and at 5% with the
# rows under the partitions open it filled those rows instead.
export BAND_DENSITY      = 5
export PORT_ROWS_DENSITY = 1

# Placement
# scan_en and test_mode enter beside the clock, so that the feed to the
# partitions runs both ways.
export CENTRE_PINS = core_clk scan_en test_mode

# Clock tree
# The global route estimate read the derivative top's endpoints near the
# margin at most 2.81 ps better than sign-off's FF extraction, and the flat
# check reads them at most 1.10 ps worse than the top alone: 2.81 + 1.10 ps,
# rounded up.
export HOLD_SLACK_MARGIN = 4

# Routing
# The top's registers spread over 45.9 ps at SS on sign-off's extraction,
# the band stages near the clock port earliest and the logic column at the
# west end latest, against 25 ps in the tree's estimate. The router
# session's own extraction put the west trunk up to 15.8 ps earlier than
# sign-off's, so the routed wires are extracted by the open tool, which
# gives sign-off's parasitics exactly. A leaf with a register more than
# 30 ps (SS) or 24 ps (FF) ahead of the latest top register gets a delay
# buffer, which stays within the latest at both corners. A hold margin of
# 10 ps there took 1,352 hold buffers, and 5 ps took 739 for the same final
# hold.
export ROUTE_OPEN_EXTRACTION  = 1
export CLOCK_LEAF_BALANCE     = 30 24
export CLOCK_LEAF_BUFFER      = BUFx4_ASAP7_75t_L
export CLOCK_LEAF_HOLD_MARGIN = 5

