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

# Band registers
# The band over the partitions is held to 10% of cells in global placement.
# At 30% the install engine spread along the band over u_port0 and u_port1,
# and the global route estimate overflowed by 4,651 tracks there.
export BAND_DENSITY = 10

# Placement
# scan_en and test_mode enter beside the clock, so that the feed to the
# partitions runs both ways.
export CENTRE_PINS = core_clk scan_en test_mode
