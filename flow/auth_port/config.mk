# auth_port flow settings

# Common
export DESIGN_NAME     = auth_port
export DESIGN_NICKNAME = auth_port
export PLATFORM        = asap7

PORT_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR   := $(abspath $(PORT_FLOW_DIR)/../..)
export COMMON_DIR := $(PROJECT_DIR)/flow/common

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/auth_port/synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/auth_port_1250.func.sdc

# The flops and clock buffers come from the first Vt named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The fakeram views are typical only, so both corners load the same file.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# Floorplan
# Sizes are derived in the floorplan section of the plan: the synthesized
# cells fill 52% of the rows, with three facing macro pairs, 406 rows, and
# 23.22 um of rows under the macros. The height is the tallest that the
# top's strip takes with the macros flush against the core top.
export DIE_AREA  = 0 0 158.868 110.7
export CORE_AREA = 0.54 0.54 158.328 110.16

export POST_FLOORPLAN_TCL = $(PORT_FLOW_DIR)/floorplan.tcl
export SCAN_FLOP_MAP      = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# Macros
export MACRO_PLACEMENT_TCL = $(PORT_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1.5 2.0

# Columns from west to east with their orientation, in three facing pairs.
# Lanes 0 and 1 settle together in the west channel, so u_power[1] faces
# it and u_window faces the centre channel next to lane 2. The columns
# stand against the north core edge over rows for the ingress logic, and
# the free width is split evenly over the three channels.
export MACRO_COLUMNS        = power0 MY power1 R0 window MY power2 R0 seqcnt MY power3 R0
export MACRO_EDGE           = north
export MACRO_CHANNEL_SHARES = 1 1 1

# Taps
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 2.0

# Memory clock gates are swapped and fixed beside their macros once the taps
# stand. ICGx5 SLVT has the shortest lead from its clock to the macro's
# (42.3 ps at SS and 800 ps, against 82.5 ps for the synthesized ICGx2 LVT
# and 45.6 ps for ICGx4 SLVT), so its clock can tap latest. The power
# macros' combinational enable then keeps about +60 ps of setup slack at
# the gate, against +9 ps with ICGx2 LVT.
export POST_TAPCELL_TCL = $(PORT_FLOW_DIR)/memory_gates.tcl
export MEMORY_GATE_CELL = ICGx5_ASAP7_75t_SL

# Power grid
export PDN_TCL     = $(PORT_FLOW_DIR)/pdn.tcl
export PDN_LANE_M6 = double

# Placement
export PRE_IO_PLACEMENT_TCL          = $(PORT_FLOW_DIR)/pin_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PIN_WEST_REGION = under_macros
export PIN_OVER_MACROS = allowed

export SCAN_CHAINS          = 12
export SCAN_CLOCK_CHAINS    = core_clk 12
export SCAN_PORT_SIDE       = south
export SCAN_CHAIN_MAX_FLOPS = 600
export SCAN_SYNC_PATTERN    = *stage1*
export SCAN_ENABLE_BUFFER   = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_LOGIC_BUFFER = BUFx4_ASAP7_75t_L

# Spare cells
# Groups of 18 cells, tied off, on a 25 x 15 um grid over the standard-cell
# area and on a 12 um grid over the registers of the header fetch, the tag
# compare and the replay window, for fixes after the base layers are frozen.
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/spares.tcl
export SPARE_VT              = _ASAP7_75t_R
export SPARE_CELLS           = INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 \
                               AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 SDFHx1 2
export SPARE_PITCH           = 25 15
export SPARE_DENSE_PITCH     = 12 12
export SPARE_DENSE_PATTERNS  = u_fetch.* u_tag.* u_replay.*

export PRE_RESIZE_TCL        = $(COMMON_DIR)/scan_enable_release.tcl
export POST_DETAIL_PLACE_TCL = $(PORT_FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT       = 100

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.62

# Clock tree
# After the tree the chains are stitched again by clock leaf, each running
# north from its ports and back with each leaf's flops together, the leaves
# of one parent side by side. A chain cut from the clock tree's order ended
# up to 100 um from its scan_out pin, which put the pin's arc 60 to 100 ps
# later and broke the top's 444 ps output budget on the scan outputs in
# functional mode.

# The constraints are read again once the tree exists, so that the port
# budgets count from the registers' mean clock arrival. Each memory's lead
# on the earliest register follows its own setup slacks in and out, and
# keeps 50 ps of setup slack on both sides where it can. The skew budget
# lets a memory clock run up to 30 ps ahead of the earliest register. The
# search keeps to 22 ps either way on a global route, because the extracted
# layout read the lead up to 8 ps larger.
export POST_CTS_TCL           = $(PORT_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_CONSTRAINTS       = $(SDC_FILE)
export MEMORY_CLOCK_LEAD      = -22 22
export MEMORY_CLOCK_SETUP_MARGIN = 50
export MEMORY_CLOCK_LAYERS    = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export MEMORY_CLOCK_BUFFERS   = BUFx12f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
# The repairs after the tree hold every path from scan_en to 430 ps. The top
# reaches u_port3's pin in about 400 ps at SS, and what is left of the
# period less the memories' setup bounds the partition's path to them. At
# 480 ps the repairs slowed the tree until the view's scan_en arc reached
# 273 ps, and the top missed that route by 26 ps. The partition's own bound
# of 595 ps let them slow the tree until the arc reached 294 to 356 ps.
export SCAN_ENABLE_FLOW_BOUND = 430
export MEMORY_PIN_SLEW        = 227
export MEMORY_PIN_BUFFER      = BUFx6f_ASAP7_75t_L
export MEMORY_CLOCK_TRIM_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R \
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Hold is repaired to 4.5 ps on estimated wires. On release 1.4's layout
# the global route estimate read the 664 endpoints that repair had left
# within 5 ps of its margin at most 3.98 ps better than sign-off's FF
# extraction, and the flat check reads the partition's endpoints at most
# 0.09 ps worse through the hierarchy than alone: 3.98 + 0.09 ps, rounded
# up to half a picosecond.
export HOLD_SLACK_MARGIN      = 4.5

# Setup repair is followed by a Vt recovery, which moves cells on paths
# with slack one Vt step up while the placement estimate keeps 16 ps at
# 800 ps. On run 12's final layout that estimate read no endpoint more than
# 15.5 ps better than sign-off's SS extraction (of the 1,400 under 100 ps),
# and every endpoint under 40 ps 3 ps or more worse.
export POWER_RECOVERY_SETUP_MARGIN = 16

# Routing
# The Vt recovery runs again on the global route, because the repair there
# sizes every cell for slack and takes back most of the first one. A Vt
# swap keeps the footprint, so the routes stand.
export POST_GLOBAL_ROUTE_TCL = $(PORT_FLOW_DIR)/power_recovery.tcl
export POST_DETAIL_ROUTE_TCL = $(PORT_FLOW_DIR)/route_repair.tcl

# Checks
# The synthesized cells start at 52% of the rows. Scan flops, port buffers
# and the placer's own repair bring global placement to about 60%, and the
# ceiling leaves two points above that before the check fails.
export FLOORPLAN_UTIL_MAX         = 0.62
export FLOORPLAN_CHANNEL_ROWS_MIN = 14
export FLOORPLAN_TOP_LAYER        = M6
export SCAN_ENABLE_MAX_FANOUT     = 40

# The partition's shares of the skew budget: registers among themselves,
# memories ahead of the earliest register, and both together.
export CLOCK_REGISTER_SKEW_MAX  = 25
export CLOCK_MEMORY_LEAD_MAX    = 30
export CLOCK_PARTITION_SKEW_MAX = 55
