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
# Pairs P0 P1, W S and P2 P3: lanes 0 and 1 in channel 1, the header,
# collector, tag, table, replay and egress logic in channel 2 and over the
# short u_seqcnt, and lanes 2 and 3 in channel 3.
export MACRO_COLUMNS        = power0 MY power1 R0 window MY seqcnt R0 power2 MY power3 R0
export MACRO_EDGE           = south
export MACRO_CHANNEL_SHARES = 1 1 1

# Placement
# scan_en and test_mode stand on M6 beside the first column, since M4 is
# blocked there up to the die's south edge.
export IO_PLACER_H     = M6
export IO_PLACER_V     = M3 M5
export PIN_WEST_REGION = first_column
