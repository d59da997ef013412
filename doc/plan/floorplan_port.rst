Partition floorplan
-------------------

The partition is dominated by its six memories, so the floorplan starts
from them. Frames enter from the port parser on the south edge and leave
for the fabric buffer on the north edge, and the install bus and the
statistics channel run in the top's band along the north edge. The memories
therefore stand as 84 um columns against the north edge, and the logic that
meets the south pins (ingress, header fetch, collector, tag compare and the
egress pipeline) fills the rows under them. The columns form three facing
pairs: the west macro of each pair is mirrored, so that both pin edges face
the channel between them, and the GHASH lanes sit in the channels next to
the power macros that feed them.

The scripts are in ``flow/auth_port/`` and ``flow/common/``, and the sizes
below are the values in ``flow/auth_port/config.mk``. The macro script
finds the memories by instance name (``u_power[*]``, ``u_window``,
``u_seqcnt``) and derives every position from the core outline, so a
change of the outline moves the columns with it.

.. image:: ../img/auth_port_placed.png
   :width: 100%

Sizes
~~~~~

The outline is set by the specification's start utilization of 52%, the
standard-cell area of the synthesized netlist over the placeable rows, and
by the top's strip. The partitions stand in a row under the top's bus
band, which leaves a partition at most 112.3 um of height. Their width
comes out of the 744 um strip after the west region and the three 4.32 um
channels, about 158.5 um each.

The netlist of ``make synth-auth_port`` on the RTL of commit 7e17df1 holds
4,422.4 um2 of standard cells (11,990.1 um2 in all, less 7,567.7 um2 for
the six memories by their Liberty area). The rows must then cover
4,422.4 / 0.52 = 8,504.6 um2.

The height is set first. A macro bottom must lie on the 2.16 um grid, and
the core top is the first row boundary above the 84 um columns, so the
die can be 108.54, 110.7 or 112.86 um high. The highest that fits is
110.7 um, with the macro bottoms at 25.92 um. The core keeps 0.54 um (two
rows) to the die edge on every side, which leaves a wider core in the same
die than the earlier 1.08 um. The macros and their halos take 8,789.0 um2
of any such core, because the columns keep their size and only
the channels change. The core must then be (8,504.6 + 8,789.0) / 109.62 =
157.76 um wide, rounded up to 2,922 sites.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - die
     - 158.868 x 110.7 um
     - core plus 0.54 um on every side
   * - core
     - 157.788 x 109.62 um, (0.54, 0.54) to (158.328, 110.16)
     - 2,922 sites across, 406 rows up
   * - macro columns
     - 6 x 16.72 um = 100.32 um
     - five ``fakeram_256x128`` (84 um tall), one ``fakeram_256x64`` (42 um)
   * - channel
     - 19.084 um, 16.08 um of rows
     - the width left over, less two 0.108 um gaps between backs, split
       evenly
   * - halo
     - 1.5 um at the sides, 2.0 um below
     - rows are cut and hard placement blockages laid over it
   * - rows under the macros
     - 23.22 um (86 rows)
     - macro bottom at 25.92 um less the halo, down to the core bottom
   * - placeable rows
     - 8,507.7 um2
     - core less the macros and their halos, read off the floorplan
   * - utilization at the start
     - 51.98%
     - 4,422.4 um2 of synthesized cells
   * - utilization after global placement
     - 58.0%
     - after the scan swap, port buffers and the scan enable tree

In the top's strip this outline leaves a bus band of 123.39 - 0.576 -
110.7 = 12.1 um over the partitions, and a west region of 89.6 um when
partition 3 keeps the 0.54 um east margin.

The macro bottoms lie on a 2.16 um grid from the die origin, which the rows
(0.27 um) and the M4 tracks (0.048 um) share. The fakeram pins then sit on
M4 tracks and each bottom edge on a row boundary. The core top is the first
row boundary above the 84 um columns, so no row is left above a macro. The
42 um ``u_seqcnt`` column stops 0.24 um below the core top, inside its own
halo. The core x values keep every column on the 0.054 um site grid, and
the abutting backs of neighbouring pairs are rounded apart by at most one
site.

Utilization counts standard-cell area over the placeable rows. Taps,
endcaps and macros are left out of the cell area. The check script reads
both from the placed database, so the figure follows any change of the
outline. After the scan swap, the port buffers, the scan enable tree and
the placer's own repair, global placement reads 59.7% and detailed
placement 58.0%. The check allows 62%.

Macro columns
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - column from west
     - instance
     - orientation
     - pin edge faces
     - lower-left corner (um)
   * - 1
     - ``u_power[0]``
     - MY
     - channel 1
     - (0.54, 25.92)
   * - 2
     - ``u_power[1]``
     - R0
     - channel 1
     - (36.396, 25.92)
   * - 3
     - ``u_window``
     - MY
     - channel 2
     - (53.244, 25.92)
   * - 4
     - ``u_power[2]``
     - R0
     - channel 2
     - (89.1, 25.92)
   * - 5
     - ``u_seqcnt``
     - MY
     - channel 3
     - (105.948, 66.96)
   * - 6
     - ``u_power[3]``
     - R0
     - channel 3
     - (141.588, 25.92)

Six macros in facing pairs give three channels for four lanes, so one
channel must serve two power macros. Lanes 0 and 1 settle together in the
west channel, so ``u_power[0]`` and ``u_power[1]`` face it. The centre
channel takes lane 2 and the replay window, and it opens at its foot into
the rows under the macros, where the collector and the lane sum sit.
Channel 3 takes lane 3 next to the sequence-count port, which carries
little logic. Under ``u_seqcnt`` a further 41 x 16.7 um of rows widens
channel 3. The placer is not fenced. The run record "auth_port clock tree
and routing" shows why ``u_power[1]`` faces west: facing the centre
channel, its read data ran back across the macro to lane 1 and overflowed
the global route at its edge.

The backs of neighbouring pairs stand 0.108 um apart. The fakeram M4
supply bars reach the macro edge, and abutting backs broke the 0.072 um
spacing of wide M4 metal (660 markers in the router's check).

The fakeram read data leave from the lower 37 um of the pin edge, next to
the rows under the macros, and the address and write data enter higher up.
Each lane loads its power word once a frame, so the read path is short
against the lane's own registers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layer
   * - south
     - ``rx_*``, ``mask_*``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - M5
   * - north
     - ``tx_*``, ``verdict_*``, ``inst_*``, ``rsp_*``, ``stat_*``,
       ``core_clk``, ``core_rst_n``
     - M5
   * - west
     - ``scan_en``, ``test_mode``
     - M4, below the macros

The scan ports stand on the south edge, so that the top's scan pins of
this partition can sit right under it and its chains never run along the
band. ``core_rst_n`` is on the north edge. The top pipelines the synchronized
reset along its bus band, which runs over every partition's north edge,
while a west pin would need a route down the 4.32 um channel between
partitions. The north edge has 239 pins since the install bus is 32 bits
and the count response 16 bits wide. The west pins stay within the rows under the macros, because
the fakeram columns block M4 from their halo to the north edge. The pin
script names a side for each port by its prefix and stops on any port it
cannot place.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch
   * - M1, M2
     - rails on every row
     - 0.018 um, 0.54 um
   * - M5
     - straps across the core
     - 0.12 um, 4.32 um
   * - M5
     - extra straps over each channel, half a pitch off
     - 0.12 um, giving 2.16 um there
   * - M6
     - straps across the core, the partition's supply pins
     - 0.288 um, 4.32 um
   * - M6
     - extra straps from the macro bottoms up, over the lanes
     - 0.288 um, giving 2.16 um there
   * - M5 over each macro
     - memory grid on the fakeram M4 supply bars
     - 0.12 um, 2.16 um

The grid ends on M6, where the top lands its M7 straps. The lane channels
get twice the strap density because the XOR arrays and the clock buffers
draw the most current there. The doubled M5 straps of channel 3 start at
the west edge of ``u_seqcnt``, so that they also cover the rows under that
short macro, where the clock tree's root buffer stands. Without them the
VDD drop reached 0.42% at that buffer, over the partition's 0.4%. The memory grid joins the fakeram M4 bars to
M5 and M5 to M6, so that every SRAM supply pin reaches the grid. The CI
check runs the power-grid connectivity check on both nets.

Taps follow the kit's 25 um pattern on every row. Every row beside a macro
is at least 16.08 um wide, so each of them gets its taps.

Scan
~~~~

After the floorplan, each ``DFFHQNx*`` flop is replaced by the ``SDFHx*``
of the same drive and Vt. ASAP7's scan flop has only QN, so each chain
inverts at every stage. After the first global placement the flops are cut
into 12 vertical bands of equal count. Each band forms one chain, which
runs north along its west half and back south along its east half, so
``scan_in`` and ``scan_out`` both end near the south edge, where the pin
placer then puts them. No chain may end on a synchronizer's first stage
(``*stage1*``), and the stitch script swaps such a flop away from the chain
end.

The top stitches its own chains with the same script. There you set
``SCAN_CHAIN_FIRST`` to 48, ``SCAN_CLOCK_CHAINS`` to ``core_clk 10
fabric_clk 2`` and ``SCAN_PORT_SIDE`` to ``west``. Each clock's flops are
then cut into horizontal bands that run east along the strip and back, so
chains 48 to 57 hold core_clk flops and chains 58 and 59 fabric_clk flops.
The script takes only flops of its own level, and ``scan_in[47:0]`` and
``scan_out[47:0]`` stay on the partitions' pins. A flop whose clock no
chain takes stops the script.

``scan_en`` feeds one buffer for each chain, and each of these drives one
buffer for every run of 32 consecutive stages. The tree's buffers are
marked dont-touch, because timing-driven placement removes every other
buffer before it starts.

Spare cells
~~~~~~~~~~~

Spare cells let you make a functional fix in the metal layers alone, once
the base layers are frozen. ``flow/common/spares.tcl`` adds them right
after global placement, in groups of 18 cells that stand side by side in
one row, 8.7 um wide. Each group holds one ``TIELOx1`` and the 17 cells of
the table below, all RVT like most of the partition's logic. Every input,
the flops' clock and scan pins included, is tied to the group's tie-low
cell, and every output is left open.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - fix that it serves
   * - ``INVx2``
     - 2
     - an inverted term or flag
   * - ``BUFx2``
     - 1
     - a repeater on a new wire
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - an extra term of an enable or a clear
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - the same in true polarity, such as a gated request
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a term added to an existing product or sum in one stage
   * - ``AO22x1``
     - 1
     - a 2:1 mux, with an inverter on its select
   * - ``XOR2x1``
     - 1
     - a parity or compare term
   * - ``SDFHx1``
     - 2
     - a flag delayed by one cycle

A late fix in control logic is nearly always an inverted or extra term of
an enable, a mux select, a parity or compare term, or a flag that must be
one cycle later, and the mix is chosen for these. The kit has no mux
cell, so ``AO22x1`` with an inverter stands in for one. The flops are scan
flops without reset, because the partition has no other kind of flop.

Groups stand on two grids. A regular 25 x 15 um grid covers the
standard-cell area, and a grid point takes a group only where it falls on
a row segment with room for one. A finer 12 um grid covers the middle 80%,
in each direction, of the registers of the header fetch (``u_fetch``), the
tag compare (``u_tag``) and the replay window (``u_replay``), and skips a
point within half a pitch of a group already placed. These three blocks
hold the partition's control state, which is where a late fix lands, and
a spare close to the registers that it feeds adds little wire to their
paths.

.. list-table::
   :header-rows: 1

   * - grid
     - pitch
     - area (um)
     - groups
   * - regular
     - 25 x 15 um
     - standard-cell area
     - 15, numbered 00 to 14
   * - ``u_fetch``
     - 12 um
     - (109.8, 5.9) to (144.2, 57.6)
     - 5, 15 to 19
   * - ``u_tag``
     - 12 um
     - (92.7, 2.7) to (147.7, 44.5)
     - 7, 20 to 26
   * - ``u_replay``
     - 12 um
     - (72.2, 64.7) to (132.7, 104.0)
     - 3, 27 to 29

Twelve regular groups stand in the rows under the macros and three in the
rows under ``u_seqcnt``. The 30 groups hold 540 cells and take about
70 um2, 0.8% of the placeable rows. In partition run 10, they are 1.46% of
the 37,085 components of the final DEF that are not fill, decap or tap
cells (the six memories included). The boxes above are those of that
run's global placement log (``build/auth_port/logs/3_3_place_gp.log``),
and they follow the registers from run to run. A cell is named
``spare_NN_CELL_I`` (for example ``spare_21_NAND2x1_1``), and its group's
tie net ``spare_NN_low``. A spare counts as unused while all its inputs
are on its group's tie net.

Each group is placed as fixed cells on legal sites (``FIRM``, which the
DEF writes as ``FIXED``): on the nearest free run of sites in one row
segment, clear of tap cells, macros, hard placement blockages and the
other groups. Legalization then moves the logic around a group and never
splits it. In release 1.1 the groups were only placed, and legalization
could shift their cells apart. In partition run 12 the 30 groups (540
cells, 1.46% of the placed instances) are fixed and each stands whole in
one row (``make targets``). On run 11 each lay within 0.2 um of its grid
point. In release 1.3's partition run 13 there are 29 groups (522 cells),
again fixed and whole, and the cause of the lost group was not traced.

The gates are marked dont-touch, so that repair leaves them as placed. The
flops are not, because the clock tree builder stops on a dont-touch flop.
The spare flops stay off the scan chains. The floorplan check, the flow
check, the clock check, the flat skew check and the netlist's scan chain
list know the spares by name and count their flops apart.

Macro clock pins and hold
~~~~~~~~~~~~~~~~~~~~~~~~~

Every fakeram input needs 50 ps of hold (typical view). The skew budget of
the clock section lets a memory's clock pin run up to 30 ps ahead of the
partition's earliest register, which turns that much of the hold into
skew. An early memory clock costs every path into the memory its whole
lead at SS, though, and most of the lead is gone at FF, where hold is
checked. There is therefore no fixed lead: each memory's clock arrival
follows the setup slacks of its own paths, in and out (design review, row
G-3).

The tree builder of the router balances the memories with the registers.
After the tree is built, ``flow/auth_port/cts_repair.tcl`` times each
memory on its leaf and takes its wanted lead from its setup slacks. Where
the paths into the memory keep at least ``MEMORY_CLOCK_SETUP_MARGIN``
(50 ps) after the paths out of it have theirs, the memory gets the largest
lead that still leaves its inputs 50 ps, since an earlier clock adds hold
into the memory at FF. Otherwise the lead balances the two sides. The
wanted lead is held 4 ps inside the lower end of ``MEMORY_CLOCK_LEAD``
(-22 to +22 ps) and may reach its upper end. The full route and
extraction read the lead up to 8 ps larger than the global route does,
and the range's upper end already keeps those 8 ps from the skew
budget's 30 ps memory share. Up to release 1.4 the aim was also held
8 ps inside the upper end, which counted them twice (see "Hold-buffer
recovery", section "Memory clocks").

The memory then gets a buffer of its own, fed from the parent of its leaf
or a level further up for an earlier clock, or from the leaf itself for a
later one, and placed beside the branch, beside the pin or half way. Every
level, size and place is routed globally and timed, and the try nearest
the wanted lead is kept, with more lead at FF breaking a tie. A try that
leaves the lead range, slows a sink of the net it hangs on by more than
3 ps, or brings the latest register more than 3 ps later, is refused, so
the registers keep their share of the budget. The memory stays on its
leaf unless a try comes 2 ps nearer its lead. After legalization the
level and size are chosen again where each buffer landed, among eight
sizes, in two passes. Memories that hang on one net load it for each
other, so the second pass runs against the others' final sizes, and the
changed nets are routed again before each memory is timed. The buffers
are then fixed. A memory that legalization left outside the lead range
goes back to its leaf. The spare flops, whose clock pins are tied low, do
not count as registers in this search (``flow/auth_port/clock_arrivals.tcl``).

The tries are timed on a global route because the placement estimate
misread the memory leads by up to 30 ps against the extracted layout,
where a global route came within 5 ps. Delay cells meet the hold that
the lead does not cover. Release 1.2 repaired hold to 14 ps, because
extraction read the hold into the memories up to 3.4 ps below the global
route, and releases 1.3 and 1.4 to 11 ps. From release 1.5 the margin
(``HOLD_SLACK_MARGIN``) is 4.5 ps in the strip partition and 7 ps in the
derivative's, derived in "Hold-buffer recovery", section "Hold margins by
level".

From release 1.3 each macro is clocked by its own gate
(``ICGx5_ASAP7_75t_SL``), which the flow fixes on the first free site
beside the macro's clock pin, outside the halo, once the taps stand. The
tree builder puts a buffer between each gate and its macro, and the clock
tree step takes it out, so that the gate drives the macro directly. The
search above then moves the gate's clock pin instead of the macro's, still
reads the lead at the macro's pin, and counts the gate's enable among the
memory's inputs. The register arrivals leave out every cell with a clock
output, the memory gates among them.

``make memory-report-auth_port`` lists each memory's clock arrival and
lead at SS and FF with its setup slacks in and out and its hold at FF.
On partition run 12 the earliest register is clocked at 287.1 ps at SS
and 134.5 ps at FF, and a positive lead is a memory clock ahead of it:

.. list-table::
   :header-rows: 1

   * - memory
     - lead SS, FF (ps)
     - setup in, out at SS (ps)
     - hold in at FF (ps)
   * - ``u_power[0]``
     - +18.1, +8.2
     - 152.8, 484.3
     - 14.6
   * - ``u_power[1]``
     - -5.3, -4.8
     - 96.2, 464.8
     - 12.9
   * - ``u_power[2]``
     - -7.2, -5.6
     - 126.5, 482.0
     - 18.8
   * - ``u_power[3]``
     - +22.6, +7.3
     - 173.0, 477.2
     - 23.7
   * - ``u_seqcnt``
     - +10.4, +2.6
     - 147.7, 125.8
     - 18.0
   * - ``u_window``
     - +17.0, +10.5
     - 144.5, 449.2
     - 18.7

``u_power[1]`` and ``u_power[2]`` clock after the earliest register,
and every memory keeps at least 96 ps of setup and 12.9 ps of hold at its
inputs. ``make flat-skew`` on runs 12 and 24 reads the memories' share at
9.5 ps at SS, against 30 ps.

Flow targets
~~~~~~~~~~~~

Each target runs the stages it needs in ``build/auth_port/`` and keeps a
database and a DEF of every stage in ``results/``. A stage runs again only
when its input database, the constraints or its settings in
``flow/auth_port/config.mk`` change. ``AUTH_PORT_NETLIST`` names another
netlist than the one of ``make synth-auth_port``.

.. list-table::
   :header-rows: 1

   * - target
     - last stage
     - report
   * - ``floorplan-auth_port``
     - power grid (``2_4_floorplan_pdn``)
     -
   * - ``place-auth_port``
     - placement with setup repair (``3_5_place_dp``)
     - ``logs/3_timing.log``
   * - ``cts-auth_port``
     - clock tree with the memory clocks and repair (``4_1_cts``)
     - ``logs/4_timing.log``
   * - ``groute-auth_port``
     - global route with repair (``5_1_grt``)
     - ``logs/5_timing.log``
   * - ``route-auth_port``
     - detailed route and fill cells (``5_3_fillcell``)
     - ``reports/5_route_drc.rpt``
   * - ``final-auth_port``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``
     - ``logs/6_timing.log``, extracted, both corners
   * - ``abstract-auth_port``
     - ``auth_port.lef`` and ``auth_port_slow.lib``, ``_fast.lib`` and
       ``_typical.lib`` from the routed layout, one corner a session
     -
   * - ``abstract-auth_port-ci``
     - the same four views in ``ci/results/`` from the CI's global
       placement, with ideal clocks and estimated wires
     -
   * - ``clock-check-auth_port``
     - clock arrivals of the routed layout against the partition's shares
       of the skew budget
     - ``logs/check_clock.log``
   * - ``picture-auth_port``
     - ``doc/img/auth_port_placed.png``
     -

The sign-off configuration reads ``build/auth_port/results/6_final.def``
and ``6_final.gds``.

Checks
~~~~~~

``make ci-auth_port`` runs the flow through global placement and then two
scripts. The flow check in ``flow/check/flow_check.tcl`` fails on a
constraint whose object query matches nothing, on any line from
``check_setup`` (an unconstrained endpoint, an unclocked register, a loop),
on an unfixed, overlapping or off-grid macro, and on a supply pin or
supply net that is not connected. The floorplan check in
``flow/check/floorplan_check.tcl`` holds the layout to this section:
utilization over the placeable rows at most 62%, no cell or row in a halo
(blockages over every halo before legalization), the macro orientations
and channels above, pin sides, signal layers M2 to M6 and nothing above
M6, and scan chains of one clock, at most 600 flops, each reaching its
``scan_out``, with every flop but the spares on a chain and at most 40
loads on any ``scan_en`` net.

``make check-auth_port-bad`` shows both scripts failing. It plants a
missing port and unconstrained egress outputs in a copy of the SDC, and a
turned macro, a dropped halo blockage, an egress pin and a scan pin on
the wrong edges, a pin on M7 and two joined chains in a copy of the
database
(``tests/cases/auth_port_bad_floorplan.tcl``). The target passes only when
each script trips exactly the planted faults.
