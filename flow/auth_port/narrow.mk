# auth_port narrow-slot settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# Sizes are derived in the narrow-slot floorplan section of the plan: the
# macros stand on the south core edge with no rows under them, the core top
# is the first row boundary over the 84 um columns, and the width gives the
# synthesized cells 52% of the rows.
export DIE_AREA  = 0 0 198.072 89.1
export CORE_AREA = 0.54 0.54 197.532 88.56

# Macros
# Pairs P0 P1, W S and P2 P3: lanes 0 and 1 in channel 1, lane 3 in
# channel 3, and the header fetch, collector, tag compare, replay window
# and egress in channel 2. The channels share the free width as the trial
# placement shared the cell area. The placer is not fenced, since a fenced
# try doubled the wires across the macro backs.
export MACRO_COLUMNS        = power0 MY power1 R0 window MY seqcnt R0 power2 MY power3 R0
export MACRO_EDGE           = south
export MACRO_CHANNEL_SHARES = 25 42 29

# Power grid
# The M6 straps run the whole length over macros and channels alike, and
# the signals between channel 2 and the lanes cross two macro backs on M6
# alone, so M6 keeps its base pitch of 4.32 um.
export PDN_LANE_M6 = single

# Placement
# The north and south pins stand on M3 over the channels, and none in front
# of a macro. scan_en and test_mode stand on M6 beside the first column,
# since M4 is blocked there from the die's south edge up.
export IO_PLACER_H     = M6
export IO_PLACER_V     = M3
export PIN_WEST_REGION = first_column
export PIN_OVER_MACROS = excluded

# Clock tree
# The derivative's ingress inputs read up to 6.48 ps better on the global
# route estimate than in sign-off's FF extraction (3.54 ps at its register
# endpoints), and its endpoints lose at most 0.13 ps through the hierarchy:
# 6.48 + 0.13 ps, rounded up to half a picosecond.
export HOLD_SLACK_MARGIN = 7

# The derivative's top reaches its partitions' scan_en pins in at most about
# 310 ps at SS, so its partition keeps a scan_en bound of 480 ps.
export SCAN_ENABLE_FLOW_BOUND = 480
