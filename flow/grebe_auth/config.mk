# grebe_auth flow settings

# Design
export DESIGN_NAME     = grebe_auth
export DESIGN_NICKNAME = grebe_auth
export PLATFORM        = asap7

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/grebe_auth/synth.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/grebe_auth_1250.func.sdc

# Partition views
# The partition is a hardened block, so the top reads its abstract and the
# slow-corner timing view written by the partition flow.
PORT_LEF      ?= $(PROJECT_DIR)/build/auth_port/results/auth_port.lef
PORT_LIB      ?= $(PROJECT_DIR)/build/auth_port/results/auth_port_slow.lib
PORT_LIB_FAST ?= $(PROJECT_DIR)/build/auth_port/results/auth_port_fast.lib
PORT_LIB_TYPICAL ?= $(PROJECT_DIR)/build/auth_port/results/auth_port_typical.lib
export PARTITION_MASTERS = auth_port

# Libraries
# The flops and clock buffers come from the first Vt named.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PORT_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PORT_LIB)

# The fakeram view is typical only, so both corners load the same file.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PORT_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PORT_LIB_TYPICAL)

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Floorplan
# The strip is 6 times as wide as it is tall and stays below the third bump
# row at y = 125 um. Its height holds the partition's 110.7 um, four rows of
# port buffers under it, a bus band of about 10 um and two rows of margin at
# the bottom, with whole rows up to 0.34 um under the top edge.
export DIE_AREA  = 0 0 744 124
export CORE_AREA = 0.54 0.54 743.472 123.66

# The banks stand at the west edge, with the logic in the rows under them.
# The partitions' left edges sit on the 0.192 um grid of their M4 and M5 pins.
export LOGIC_COLUMN     = 0
export PARTITION_GRID_X = 0.192

export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export COMMON_DIR         = $(PROJECT_DIR)/flow/common
export SCAN_FLOP_MAP      = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# Macros
# The floorplan script has fixed every block, so the macro placer finds
# nothing left to move.
# The row halo is half a partition channel, so the channels keep no rows and
# no cell can land where a tap would not reach it.
export MACRO_PLACE_HALO  = 1.0 1.0
export MACRO_ROWS_HALO_X = 2.2
export MACRO_ROWS_HALO_Y = 1.0

# Band registers
# Each hop of the band pipelines is fixed over the partition that it feeds
# before global placement, so that the hops span one partition pitch.
# The band over the partitions is held to 30% of cells in global placement.
export POST_TAPCELL_TCL      = $(TOP_FLOW_DIR)/band.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/band_release.tcl
export BAND_DENSITY          = 30
export PORT_ROWS_DENSITY     = 100

# Spare cells
# Groups of 19 cells, tied off, on a 120 x 40 um grid over the standard-cell
# area and on a 15 um grid over the registers of the AHB slave, the install
# engine and the statistics arbiter. The band release adds them.
export SPARE_VT             = _ASAP7_75t_L
export SPARE_CELLS          = INVx2 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1 \
                              AOI22x1 1 OAI22x1 1 AO22x1 1 XOR2x1 1 SDFHx1 1 DFFASRHQNx1 1
export SPARE_TIE_HIGH       = SETN RESETN
export SPARE_PITCH          = 120 40
export SPARE_DENSE_PITCH    = 15 15
export SPARE_DENSE_PATTERNS = u_ahb_slave.* u_install_engine.* u_stats_arbiter.*

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export CENTRE_PINS = core_clk

# The stock port buffers would stand wherever the placer puts them, so each
# port gets its buffer on the free site nearest to its pin from the top's
# own script instead.
export DONT_BUFFER_PORTS    = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/port_buffers.tcl
export PORT_BUFFER          = BUFx4_ASAP7_75t_L
export PORT_BUFFER_INGRESS  = BUFx4_ASAP7_75t_SL

# The partitions' scan_en pins get a chain of fixed buffers of their own in
# the first row over the partitions, at most 85 um apart, which splits each
# partition pitch into two spans.
export SCAN_FEED_BUFFER     = BUFx12f_ASAP7_75t_SL
export SCAN_FEED_TAP_BUFFER = BUFx4_ASAP7_75t_SL
export SCAN_FEED_PITCH      = 85

# The top's own chains are 48 to 57 on the core clock and 58 and 59 on the
# fabric clock, with their ports on the west edge. Chains 0 to 47 belong to
# the partitions and pass straight through.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_FIRST     = 48
export SCAN_CLOCK_CHAINS    = core_clk 10 fabric_clk 2
export SCAN_PORT_SIDE       = west
export SCAN_CHAIN_MAX_FLOPS = 600
export SCAN_SYNC_PATTERN    = *stage1*
export SCAN_ENABLE_BUFFER   = BUFx4_ASAP7_75t_L
export PRE_RESIZE_TCL       = $(COMMON_DIR)/scan_enable_release.tcl

# After the tree the chains are stitched again by clock leaf. Each chain
# keeps running out from the west edge and back, with each leaf's flops
# together, since the functional budgets of scan_in and scan_out leave no
# room for a chain that starts or ends far along the strip.

export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.65

# Clock tree
# Sink clusters of at most 30 um keep the top's registers within 25 ps at
# the slow corner, where the stock clusters spread them over 30 ps. The
# banks leave the tree while it is built and then hang on it 15 to 30 ps
# ahead of the registers at the slow corner, within the macro tap of the
# skew budget. Each partition's pin gets a chain of up to four buffers of
# one size (PORT_CLOCK_BUFFERS, the sizes that the tree's leaves use, which
# the partition's latency assumes). The chains of all four pins are chosen
# together, so that the pins stay within about PORT_CLOCK_SPREAD (ps) of
# each other at both corners and the top's registers stay as far as they
# can inside the partitions' register window, by the latency that the
# views were written with. The constraints are read again on the built tree, so
# that the port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_detach.tcl
export CTS_CLUSTER_DIAMETER   = 30
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_CONSTRAINTS        = $(SDC_FILE)
export BANK_CLOCK_LEAD        = 15 30
export BANK_CLOCK_BUFFERS     = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PORT_CLOCK_BUFFERS     = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PORT_CLOCK_SPREAD      = 8

# Sign-off's extraction put the partition pins 12 to 40 ps (SS) and about
# 8 ps (FF) earlier against the top's registers than the tree's estimate,
# so the pins aim 12 ps and 4 ps later. With the partition's ingress closed
# to 435 ps, 25 ps and 10 ps had left the top's registers 24.6 ps ahead of
# the partitions' window at SS, over their 20 ps share.
export PORT_CLOCK_OFFSET      = 12 4
export SCAN_OUT_HOLD_BUFFER   = BUFx2_ASAP7_75t_L
export PORT_CLOCK_SLOW       ?= $(PROJECT_DIR)/build/auth_port/results/auth_port_slow.clock
export PORT_CLOCK_FAST       ?= $(PROJECT_DIR)/build/auth_port/results/auth_port_fast.clock
# Hold is repaired to 5.5 ps: on release 1.4's layout the global route
# estimate read the endpoints within 5 ps of the margin at most 5.16 ps
# better than sign-off's FF extraction, and the flat check reads the top's
# registers and memories at most 0.12 ps worse than the top alone.
export HOLD_SLACK_MARGIN      = 5.5

# The ingress wires that stay within this many microns of their pins are
# kept out of the hold repairs on estimated wires.
export INGRESS_WIRE_SPAN      = 30

# Routing
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW_DIR)/grt_repair.tcl

# The partitions' inputs are timed again on the routed, extracted wires,
# and one below the hold margin gets a buffer at its pin.
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_hold.tcl
export ROUTE_HOLD_MARGIN     = 10
export ROUTE_HOLD_BUFFER     = BUFx2_ASAP7_75t_L

# After routing, the leaves whose registers stand more than 30 ps (SS,
# late) or 24 ps (FF, early) ahead of the latest top register get one
# delay buffer, timed on the open extraction that gives sign-off's
# parasitics, as in the derivative. The routed strip top spreads its own
# registers 39.1 ps at SS where the tree stage's estimate gave 11.8 ps, and
# without this its earliest registers stood 21.5 ps before the partitions'
# window (share 20 ps).
export CLOCK_LEAF_BALANCE    = 30 24
export ROUTE_OPEN_EXTRACTION = 1
export CLOCK_LEAF_BUFFER     = BUFx4_ASAP7_75t_L
export CLOCK_LEAF_HOLD_MARGIN = 5

# Setup is repaired once more on the routed, extracted wires. A trial on the
# derivative top took its core reset path into the far band stages from
# -32.0 to +3.3 ps with a 10 ps aim, so the aim keeps about 8 ps for the
# rerouted nets.
export ROUTE_SETUP_MARGIN    = 15

# Final layout
# The partitions' cells come from their own final GDS.
PORT_GDS ?= $(PROJECT_DIR)/build/auth_port/results/6_final.gds
export ADDITIONAL_GDS = $(PORT_GDS)
