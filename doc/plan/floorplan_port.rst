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

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - die
     - 154.98 x 106.92 um
     - core plus 1.08 um at the sides and the top, 2.16 um at the bottom
   * - core
     - 152.82 x 103.68 um, (1.08, 2.16) to (153.9, 105.84)
     - six macro columns and three channels across, 384 rows up
   * - macro columns
     - 6 x 16.72 um = 100.32 um
     - five ``fakeram_256x128`` (84 um tall), one ``fakeram_256x64`` (42 um)
   * - channel
     - 17.5 um, 14.5 um of rows
     - the width left over, split evenly; the rows clear the 14 um below
       which the tap step leaves a row beside a macro without taps
   * - halo
     - 1.5 um at the sides, 2.0 um below
     - rows are cut and hard placement blockages laid over it
   * - rows under the macros
     - 17.44 um
     - macro bottom at 21.6 um less the core bottom and the halo
   * - placeable rows
     - 7,070 um2
     - core less the macros and their halos, read off the floorplan
   * - standard cells at 52%
     - 3,676 um2
     - the utilization at which the partition starts

The macro bottoms lie on a 2.16 um grid, which is common to the rows
(0.27 um) and the M4 tracks (0.048 um). The fakeram pins then sit on M4
tracks and each bottom edge on a row boundary. The core top is chosen as
the first row boundary above the 84 um columns, so no row is left above a
macro. The 42 um ``u_seqcnt`` column stops 1.2 um below the core top,
inside its own halo. The core x values keep every column on the 0.054 um
site grid, and the abutting backs of neighbouring pairs are rounded apart
by at most one site.

Utilization counts standard-cell area over the placeable rows. Taps,
endcaps and macros are left out of the cell area. The check script reads
both from the placed database, so the figure follows any change of the
outline.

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
     - (1.08, 21.6)
   * - 2
     - ``u_window``
     - R0
     - channel 1
     - (35.316, 21.6)
   * - 3
     - ``u_power[1]``
     - MY
     - channel 2
     - (52.056, 21.6)
   * - 4
     - ``u_power[2]``
     - R0
     - channel 2
     - (86.292, 21.6)
   * - 5
     - ``u_seqcnt``
     - MY
     - channel 3
     - (103.032, 62.64)
   * - 6
     - ``u_power[3]``
     - R0
     - channel 3
     - (137.16, 21.6)

Six macros in facing pairs give three channels for four lanes, so one
channel must serve two power macros. The centre channel takes lanes 1 and
2, and it opens at its foot into the rows under the macros, where the
collector and the lane sum sit. Channels 1 and 3 each take one lane next
to the replay-window or sequence-count port, both of which carry little
logic. Under ``u_seqcnt`` a further 42 x 16.7 um of rows widens channel 3.
The placer is not fenced. In the placement trial with the GHASH units
(run record "auth_port placement trial") the lanes spread from x = 17 to
139 um, and the carry loop between lanes paid about 150 ps of wire before
setup repair. The partition's own netlist decides whether the lanes need
a region of their own.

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
     - ``rx_*``, ``mask_*``
     - M5
   * - north
     - ``tx_*``, ``verdict_*``, ``inst_*``, ``rsp_*``, ``stat_*``,
       ``core_clk``, ``core_rst_n``
     - M5
   * - west
     - ``scan_in[11:0]``, ``scan_out[11:0]``, ``scan_en``, ``test_mode``
     - M4, below the macros

``core_rst_n`` is on the north edge. The top pipelines the synchronized
reset along its bus band, which runs over every partition's north edge,
while a west pin would need a route down the 12 um channel between
partitions. The west pins stay within the rows under the macros, because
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
draw the most current there. The memory grid joins the fakeram M4 bars to
M5 and M5 to M6, so that every SRAM supply pin reaches the grid. The CI
check runs the power-grid connectivity check on both nets.

Taps follow the kit's 25 um pattern on every row. Every row beside a macro
is at least 14.5 um wide, so each of them gets its taps.

Scan
~~~~

After the floorplan, each ``DFFHQNx*`` flop is replaced by the ``SDFHx*``
of the same drive and Vt. ASAP7's scan flop has only QN, so each chain
inverts at every stage. After the first global placement the flops are cut
into 12 horizontal bands of equal count. Each band forms one chain, which
runs east along its lower half and back west along its upper half, so
``scan_in`` and ``scan_out`` both end near the west pins. No chain may end
on a synchronizer's first stage (``*stage1*``), and the stitch script
swaps such a flop away from the chain end.

``scan_en`` feeds one buffer for each chain, and each of these drives one
buffer for every run of 32 consecutive stages. The tree's buffers are
marked dont-touch, because timing-driven placement removes every other
buffer before it starts.

Macro clock pins and hold
~~~~~~~~~~~~~~~~~~~~~~~~~

Every fakeram input needs about 50 ps of hold. The skew budget (see the
clock section) hangs the macro clock pins on a tap about 30 ps ahead of
the registers that drive them. The clock tree step will take the six
``clk`` pins off the core clock net before the tree is built, so that the
tree builder does not put them on a macro tree of their own, and hang them
after it on a tap about 30 ps ahead of the register sinks. The rest of the
hold margin, about 20 ps, is then met by delay cells on the macro inputs,
which the channels next to the pin edges have room for. That step is not
written yet. Its run record must report the hold buffer count against
this plan.

Checks
~~~~~~

``make ci-auth_port`` runs the flow through global placement and then two
scripts. The flow check in ``flow/check/flow_check.tcl`` fails on a
constraint whose object query matches nothing, on any line from
``check_setup`` (an unconstrained endpoint, an unclocked register, a loop),
on an unfixed, overlapping or off-grid macro, and on a supply pin or
supply net that is not connected. The floorplan check in
``flow/check/floorplan_check.tcl`` holds the layout to this section:
utilization over the placeable rows at most 60%, no cell or row in a halo
(blockages over every halo before legalization), the macro orientations
and channels above, pin sides, signal layers M2 to M6 and nothing above
M6, and scan chains of one clock, at most 600 flops, each reaching its
``scan_out``, with every flop on a chain and at most 40 loads on any
``scan_en`` net.

``make check-auth_port-bad`` shows both scripts failing. It plants a
missing port and unconstrained egress outputs in a copy of the SDC, and a
turned macro, a dropped halo blockage, a pin on the wrong edge, a pin on
M7 and two joined chains in a copy of the database
(``tests/cases/auth_port_bad_floorplan.tcl``). The target passes only when
each script trips exactly the planted faults.
