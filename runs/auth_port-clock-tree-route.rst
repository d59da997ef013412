auth_port clock tree and routing
================================

These runs took the partition from placement through the clock tree,
global and detailed routing to the final database and GDS. The first ones
used the synthesis of the committed RTL at 746fb53 (29,362 cells, 5,532
registers). The RTL at 45e4ecc changed the install target, and the
top-level testbench failed on the old partition netlist, so the final runs
used the synthesis of 45e4ecc (29,683 cells, 5,584 registers) and the
constraints of fd9c2e3. Each netlist was synthesized from a clean copy of
its commit, copied to ``build/auth_port/netlist_COMMIT/synth.v`` and given
to make as ``AUTH_PORT_NETLIST``, because the shared working tree held RTL
edits that were not committed. Every run used 6 threads pinned to cores 9
to 14. The memories have a typical view only, so every figure that involves
them is an estimate.

These runs used the outline of 166.428 x 106.92 um. Commit 8d06a6a then
reshaped the partition to 158.868 x 110.7 um for the top's strip, with the
scan ports on the south edge. The same flow on that outline is in the
section "Reshaped outline" at the end.

The final command was::

   make AUTH_PORT_NETLIST=$PWD/build/auth_port/netlist_45e4ecc/synth.v \
     place-auth_port cts-auth_port groute-auth_port route-auth_port final-auth_port

From the floorplan to the GDS the stages take about 2.5 minutes, of which
the clock tree step with its memory clock search takes 83 s and detailed
routing 5 s.

Memory clocks
-------------

The plan hangs the memory clock pins ahead of the registers, so that skew
and not delay cells meets most of their 50 ps hold. Four schemes were
tried on the clock tree step, each judged by the memories' lead over the
earliest register at the slow corner (20 to 30 ps wanted) and at the fast
corner.

.. list-table::
   :header-rows: 1

   * - scheme
     - outcome
   * - clock pins taken off before the tree, then joined to a tree net
     - best lead 14.5 ps (``u_power[0]``). The pin sits at the top of the
       macro, and the wire from any tap made it late.
   * - as above, with a buffer at the pin fed from a tap
     - best lead 0.9 ps, the wire from the tap being as long
   * - as above, with the buffer beside the tap
     - all six 22 to 28 ps ahead at the slow corner but -14 to +4 ps at the
       fast one. After the floorplan change below, two fell short.
   * - as above, with the buffer also tried half or three quarters of the
       way to the pin
     - taps on leaf nets slowed their own registers, and the register
       spread grew from 16 to 40 ps
   * - two buffers in a chain from the tap
     - two of six in the window
   * - memories left in the tree, then moved up their own branch, tries
       timed on the placement estimate
     - at the clock tree step 13 to 30 ps ahead, after extraction 19 to
       35 ps (RTL at 746fb53) and 20 to 48 ps (45e4ecc), three over 30 ps
   * - the same, with every try routed globally before it is timed
     - kept, see below
   * - as above, and tapped again on the global route step
     - dropped. The taps moved up whole subtrees, and the register spread
       grew from 21 to 45 ps.

The router's tree builder balances the memories with the registers (all six
between 275 and 289 ps against registers from 272 to 288 ps, run without
any hook), so the kept scheme lets it build the tree with them and then
gives each memory a buffer of its own, fed from a level further up its own
branch. Every level, three sizes and three places are routed and timed, a
try that slows the branch by more than 3 ps is refused, and after
legalization the level and size are chosen again among eight sizes.

The tries were first timed on the placement estimate. On the RTL of
45e4ecc the leads then read 13 to 26 ps at the clock tree step, but 20 to
48 ps on the extracted layout. A global route of the same database read
them within 5 ps of the extracted figures::

   memory u_power[2].u_sram.u_macro/clk slow 228.1 lead 47.2 fast 114.9 lead 10.5   (global route)
   placement-estimate u_power[2].u_sram.u_macro/clk lead 22.9
   memory u_power[2].u_sram.u_macro/clk slow 207.6 lead 47.9 fast 104.3 lead 12.7   (extracted)

Each try is now routed globally (incrementally) before it is timed. Even
so, a try could slow registers far below the tapped net through a slower
edge, and once the register spread grew from 19 to 36 ps on the extracted
layout. A try is now also refused when it brings the latest register more
than 3 ps later, and a memory for which every try is refused goes back to
its leaf. Before that rule such memories took the least harmful try and
ended up to 81 ps behind the registers.

On the final layout, extracted, at both corners:

.. list-table::
   :header-rows: 1

   * - clock pins
     - tap
     - slow (ps)
     - lead at slow (ps)
     - fast (ps)
     - lead at fast (ps)
   * - registers
     -
     - 231.2 to 254.5
     -
     - 107.1 to 120.9
     -
   * - ``u_power[0]``
     - its leaf
     - 234.5
     - -3.3
     - 111.5
     - -4.4
   * - ``u_power[1]``
     - its leaf
     - 245.2
     - -14.0
     - 116.0
     - -8.9
   * - ``u_power[2]``
     - own buffer
     - 249.7
     - -18.4
     - 116.2
     - -9.1
   * - ``u_power[3]``
     - own buffer
     - 197.5
     - 33.7
     - 92.3
     - 14.8
   * - ``u_seqcnt``
     - its leaf
     - 247.1
     - -15.8
     - 117.4
     - -10.3
   * - ``u_window``
     - own buffer
     - 208.6
     - 22.6
     - 98.8
     - 8.3

The registers spread over 23.3 ps at the slow corner and 13.8 ps at the
fast one, inside their 25 ps. From the earliest memory pin to the latest
register is 57.0 ps at the slow corner, 2.0 ps over the partition's 55 ps
of the skew budget, and 28.6 ps at the fast one. ``u_power[3]`` leads by
33.7 ps, 3.7 ps over its share. Four memories sit inside the register
spread, so skew gives them no hold, and delay cells meet it.

Hold cells
----------

The final database holds 3,218 hold cells (2,035 after the clock tree step,
the rest added on the global route). Counted by the kind of pin that each
one leads to (a cell that leads to two kinds counts twice), they serve:

.. list-table::
   :header-rows: 1

   * - pin
     - hold cells
   * - scan input (``SI``), shift paths between neighbouring flops
     - 1,812
   * - buffer inputs (``A``), mostly of the scan enable tree
     - 691
   * - scan enable (``SE``)
     - 445
   * - data (``D``)
     - 222
   * - memory inputs
     - 71
   * - other
     - 5

The plan feared thousands of delay cells at the memory inputs, and there
are 71, although four memories get no lead. The scan enable cells come from
the functional constraints, which give ``scan_en`` an input delay of 0 from
an ideal clock edge, so once the clock is propagated its hold check asks
for about 280 ps on every path to an ``SE`` pin. That is listed as open
below.

Floorplan changes on the way
----------------------------

Global routing first overflowed 35 tracks on 35 gcell edges in a column at
x = 70 to 72 um, the east edge of ``u_power[1]``. The read data of
``u_power[1]`` had its sinks at x = 29 to 55 um, the lane 1 registers in
the west channel, while its pins faced the centre channel::

   u_power\[1\].u_sram.u_macro: 128 rd_out sinks, x 10/50/90% = 28.7 36.2 54.6

``u_power[1]`` and ``u_window`` swapped columns, so that ``u_power[1]``
faces the west channel and the window the centre one. The sinks then sat
at the pin edges (x = 34 to 36 um), the route estimate's overflow fell from
45 to 27 tracks and its wire from 338,253 to 329,264 um.

Detailed routing then left 2 markers and its check 660 more, all M4
spacing between the backs of abutting pairs::

   violation type: Metal Spacing
   	srcs: net:VSS inst:u_window.u_macro
   	bbox = (55.8220, 21.6000) - (55.8900, 21.6960) on Layer M4

The backs now stand 0.108 um apart, and detailed routing ends with 0
markers. The channels lost 14.2 um2 of rows, so the start utilization
reads 52.1%.

The first sign-off of the layout on 45e4ecc failed the partition's share of
the IR drop::

   fail drop/VDD: 0.42229 % (at most 0.4), 2.96 mV at clkbuf_0_core_clk (112.914, 56.43)

The clock tree's root buffer stood in the rows under ``u_seqcnt``, which
had only the base straps. The doubled M5 straps of channel 3 now start at
the west edge of ``u_seqcnt``, and the next sign-off read 0.200% (1.40 mV).

Results
-------

Timing is from the flow's own reports (``make place-auth_port``, ``make
cts-auth_port``, ``make groute-auth_port`` and ``make final-auth_port``),
the worst over both corners with the constraints' 5% derate; the final
report reads the extracted parasitics into each corner. The first column
is the final layout of the earlier runs on the RTL of 746fb53.

.. list-table::
   :header-rows: 1

   * - figure
     - final, 746fb53
     - placement
     - clock tree
     - global route
     - final
   * - setup WNS (ps)
     - +2.94
     - +39.55
     - +1.64
     - +22.04
     - +38.85
   * - setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - hold WNS (ps)
     - +0.05
     - -2.56 (ideal clock)
     - +9.56
     - +10.12
     - +3.85
   * - standard cells
     - 37,091
     - 32,970
     - 35,230
     - 36,417
     - 36,417
   * - utilization over the rows
     - 62.7%
     - 58.5%
     - 61.3%
     - 62.5%
     - 62.5%
   * - SLVT share of the cells
     - 3.0%
     - 3.5%
     - 1.8%
     - 1.4%
     - 1.4%
   * - global route overflow (tracks)
     - 1
     -
     -
     - 6, on 6 gcell edges
     -
   * - router markers
     - 0
     -
     -
     -
     - 0

The global route overflow counts tracks over the adjusted capacity, which
keeps a quarter of each layer for detailed routing. On every such edge the
router reports free tracks (``all have free tracks``), and detailed
routing was started with it. It closed with 0 markers.

The worst internal paths of the final layout at the slow corner are the
GHASH carry loop and the replay commit, none of them failing:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells
     - slack (ps), 746fb53
   * - ``u_collect.g_lane[0].u_lane.operand[122]``
     - ``u_collect.g_lane[3].u_lane.operand[123]``
     - 9
     - +47.7
   * - ``u_collect.g_lane[2].u_lane.operand[126]``
     - ``u_collect.g_lane[2].u_lane.product[15]``
     - 10
     - +50.3
   * - ``u_replay.behind_low[0]``
     - ``u_replay.seqcnt_wdata[8]``
     - 18
     - +55.7
   * - ``u_replay.top[13]``
     - ``u_replay.window_wdata[57]``
     - 20
     - +65.2

Route repair
------------

The router once left 2 markers on the RTL of 45e4ecc, both at one flop pin
beside a fixed shape::

   violation type: Lef58EolKeepOut
   	srcs: net:_01470_ inst:u_tag.u_result_queue.write_index\[1\]$_SDFFE_PP0P_

``flow/auth_port/route_repair.tcl`` now runs after detailed routing. It
moves each cell that a marker names by a few sites, lets only the cells
within 3 um make room, takes up the wires of every cell that moved and
routes them again, for up to three rounds. Its first version let the
legalizer take the flop 48 um away. Tried on the routed database with that
marker planted, the kept version moved one cell by at most 0.4 um, and the
router ended with 0 markers. In the final runs the router closed without
it.

Sign-off groups
---------------

The sign-off command was run on the final layout of 45e4ecc, one run at a
time, with a configuration in the build folder that differs from
``signoff/auth_port.toml`` only in its ``synth`` file, the netlist that the
layout was built from. The GDS and DEF were the same before and after the
run (checked by their MD5 sums)::

   signoff run build/auth_port/scratch/auth_port_final.toml \
     --only slack,electrical,clocks,placement,macros,grid,routing,antenna,corners,parasitics,equiv,structure,drc,lvs,power,ir,sdc,constrained,exceptions \
     --out build/signoff/port-final8 -j 6

It took 8 min 3 s and ended ``SIGNOFF FAIL``: 17 groups passed,
``antenna`` was not applicable (the kit has no antenna rules) and
``structure`` failed on one item that belongs to the RTL, not to the
layout::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

.. list-table::
   :header-rows: 1

   * - figure (sign-off run port-final8)
     - value
   * - setup slack, worst over modes and corners
     - +41.6 ps
   * - hold slack
     - +3.3 ps
   * - static IR drop, worst rail
     - 0.308% (2.16 mV), limit 0.4%
   * - power of the workload
     - 41.75 mW, 33.12 mW of it in the memories
   * - placed cells, cell area
     - 36,429, 5,262.6 um2
   * - signal wire, vias, router markers
     - 267,207 um, 335,156, 0

The previous layout (run port-final6, before the M5 change above) failed
``ir`` at 0.422%, and run port-final7 passed it at 0.200%. ``drc`` ran the
deck on 38 of the die's 187 windows and set aside 26,233 markers in 11
rules that stock blocks break too. ``lvs`` has no deck for ASAP7 and traced
the metal to the cells' pins. The memories' power and drop rest on their
estimated figures.

The early check of CI (``signoff run signoff/auth_port.toml --early
build/auth_port/ci/results/3_3_place_gp.def --out build/signoff/early-port``)
ended ``SIGNOFF PARTIAL`` with ``lock``, ``placement``, ``exceptions``,
``constrained`` and ``sdc`` passed, once the configuration included the
port budgets. Before that it failed ``sdc`` on every port.

Reshaped outline
----------------

The flow of the runs above, with the outline, pins and chain order of
8d06a6a and the netlist of 45e4ecc, reached the GDS with no change of its
clock tree or routing scripts::

   make AUTH_PORT_NETLIST=$PWD/build/auth_port/netlist_45e4ecc/synth.v \
     place-auth_port cts-auth_port groute-auth_port route-auth_port final-auth_port clock-check-auth_port

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - final
   * - setup WNS (ps)
     - +58.18
     - +0.95
     - +0.79
     - +25.06
   * - setup TNS (ps)
     - 0
     - 0
     - 0
     - 0
   * - hold WNS (ps)
     - -1.23 (ideal clock)
     - +9.99
     - +10.39
     - +8.52
   * - hold cells
     -
     - 2,523
     - 3,705
     - 3,705
   * - global route overflow (tracks)
     -
     -
     - 10, on 10 gcell edges, with free tracks
     -
   * - router markers
     -
     -
     -
     - 0

Only ``u_power[1]`` found a tap within the budget. The other five went back
to their leaves, so skew helps their hold nowhere. ``make
clock-check-auth_port`` failed on two items::

   Clock check slow: registers from 238.6 to 265.7 ps, spread 27.0 ps
   FAIL registers: spread 27.0 ps at slow, over 25 ps
   Clock check slow: u_power[1].u_sram.u_macro/clk at 208.7 ps, 29.9 ps ahead of the earliest register
   Clock check slow: 57.0 ps from the earliest to the latest clock pin
   FAIL partition: 57.0 ps at slow, over 55 ps
   Clock check fast: 25.1 ps from the earliest to the latest clock pin

The same check on the earlier outline failed as well, on other items: the
register spread there was 23.3 ps, but one memory led by 33.7 ps and the
clock pins spanned 57.0 ps. Over five tries of the search settings on one
placement, the extracted figures moved by up to 8 ps from what the global
route had read, so the search can't hold the memories to a few
picoseconds of the budget. A balanced sub-tree of the memories' own, built
to a target latency, is the next step.

The sign-off groups on this layout (run port-final9, 10 min 2 s, same
configuration and MD5 check as above) gave 17 passed, ``antenna`` not
applicable and ``structure`` failed on the unread ``test_mode`` as
before:

.. list-table::
   :header-rows: 1

   * - figure (sign-off run port-final9)
     - value
   * - setup slack
     - +25.8 ps
   * - hold slack
     - +7.3 ps
   * - static IR drop, worst rail
     - 0.149% (1.04 mV), limit 0.4%
   * - power of the workload
     - 41.86 mW, 33.13 mW of it in the memories
   * - die, placed cells, cell area
     - 17,586.7 um2, 37,172, 5,314.9 um2
   * - signal wire, vias, router markers
     - 258,861 um, 332,959, 0

Not run
-------

The function groups (``design``, ``bench``, ``coverage``, ``mutants``,
``gatesim``), ``size``, ``rtl``, ``crossings`` and the project groups were
not run on these layouts, nor was a whole sign-off run. The global route
still exceeds its adjusted capacity by 6 tracks (10 on the reshaped
outline) on as many gcell edges, where
real tracks are free, and detailed routing was started with it. The flat
skew through the hierarchy is the top's to measure. The memory leads and
register spreads of the earlier outline's tables come from a script
outside the project, which ``flow/check/clock_check.tcl`` later took over
unchanged in what it measures.
