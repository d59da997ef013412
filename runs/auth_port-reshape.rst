auth_port reshaped for the strip
================================

The top's strip is fixed at 744 x 124 um under the third bump row, and the
166.43 x 106.92 um partition left it 40 um short (design review rows D-2
and D-3). These runs took a narrower, taller partition from the floorplan
to the GDS and its views for the top. The netlist is the output of ``make
synth-auth_port`` on the RTL at 7e17df1 (29,683 cells, 5,584 registers,
4,422.4 um2 of standard cells), byte for byte the synthesis of 45e4ecc that
the previous layout used. Every run used 6 threads pinned to cores 9 to
14. The memories have a typical view only, so every figure that involves
them is an estimate.

The layout in ``build/auth_port`` came from::

   make AUTH_PORT_NETLIST=$PWD/build/auth_port/netlist_45e4ecc/synth.v \
     abstract-auth_port picture-auth_port check-auth_port place-auth_port

A second run of the same flow in ``build/auth_port_r2`` (``make
place-auth_port cts-auth_port groute-auth_port final-auth_port
route-estimate-auth_port AUTH_PORT_BUILD=...``) wrote the same
``3_5_place_dp.def``, ``4_1_cts.def`` and ``6_final.def`` (equal MD5
sums), so its stage reports hold for both. From the floorplan to the GDS
the flow took 3 min 35 s. The sign-off runs below used ``-j 6`` and were
pinned to the same cores a second after they started.

Outline
-------

The floorplan section of the specification derives the new outline. You
get the tallest die that the strip takes with the macros flush at the core
top (110.7 um), and the width that starts the synthesized cells at 52%.
The core margin went from 1.08 to 0.54 um, which keeps 1.08 um more of
core in each direction.

.. list-table::
   :header-rows: 1

   * - figure
     - previous outline
     - reshaped
   * - die (um)
     - 166.428 x 106.92
     - 158.868 x 110.7
   * - core (um)
     - 164.268 x 104.76
     - 157.788 x 109.62
   * - macro bottoms (um)
     - 21.6
     - 25.92
   * - channel, rows in it (um)
     - 21.24, 18.2
     - 19.084, 16.08
   * - placeable rows (um2)
     - 8,419.7
     - 8,507.7
   * - start utilization (4,422.4 um2)
     - 52.5%
     - 51.98%
   * - global placement, detailed placement
     - 60.5%, not read
     - 59.7%, 58.0%
   * - pins north, south, west
     - 239, 274, 26
     - 239, 298, 2

The scan ports now stand on the south edge. The chains are cut into 12
vertical bands of 466 flops (458 in the last), and the pin placer put each
``scan_in`` and ``scan_out`` under its band. The floorplan check passed on
both databases::

   Check utilization: 4933.0 um2 of cells over 8507.7 um2 of rows, 58.0%
   Check pin sides: 539 pins checked
   Check scan: chain 0 has 466 flops on {core_clk}
   Floorplan check passed

``make check-auth_port-bad`` tripped exactly the planted faults of both
scripts. The case now also puts ``scan_out[3]`` on the west edge, which
the new pin table calls wrong::

   FAIL pin_sides: scan_out[3] is on west, the plan puts it south
   FAIL pin_sides: tx_valid is on south, the plan puts it north
   Floorplan check tripped exactly the planted faults: halos macro_orientation pin_sides routing_layers scan_chains

Clock tree options
------------------

The placement was judged before routing. ``make
route-estimate-auth_port`` routed it globally with 8 tracks of overflow on
8 gcell edges and setup at +38.74 ps on the routed wires, against 27
tracks on the previous outline with the same macro order.

The stage figures of the kept layout stand in the record "auth_port clock
tree and routing", section "Reshaped outline": setup +25.06 ps and hold
+8.52 ps on the final layout, 3,705 hold cells, 10 tracks of global route
overflow and 0 router markers. There the memory clock search found a lead
for ``u_power[1]`` alone, and ``make clock-check-auth_port`` failed on the
register spread (27.0 ps, over 25 ps) and on the span from the earliest
memory to the latest register (57.0 ps, over 55 ps), both at the slow
corner. The macro bottoms moved up by 4.32 um, and the memory clock pins
with them, about 84 um above the rows where the tree's early levels run.

Two further runs changed only the clock tree options:

.. list-table::
   :header-rows: 1

   * - figure (slow corner, final layout)
     - kept layout
     - smaller sink clusters
     - skew bound of 18 ps
   * - folder
     - ``build/auth_port``
     - ``build/auth_port_r3``
     - ``build/auth_port_r4``, ``_r5``
   * - tree latency at the clock tree step (ps)
     - 240.1 to 260.9
     - 244.4 to 269.2
     - 296.4 to 302.9
   * - register spread (ps)
     - 27.0
     - 29.8
     - 13.9
   * - earliest memory to latest register (ps)
     - 57.0
     - 29.8
     - 33.4
   * - memories ahead of the registers
     - ``u_power[1]``, 29.9 ps
     - none
     - ``u_window``, 19.5 ps
   * - setup WNS, hold WNS (ps)
     - +25.06, +8.52
     - +30.78, +5.39
     - +27.86, +8.30
   * - hold cells
     - 3,705
     - 3,723
     - 3,591
   * - clock check
     - fails on 2 items
     - fails on 1 item
     - passes

The smaller clusters (``CTS_CLUSTER_SIZE`` 24, ``CTS_CLUSTER_DIAMETER`` 20
um) made the register spread worse. The skew bound is an option of the
tree builder of the tool in use, so it belongs in ``tools/tools.mk``
(``AUTH_PORT_CTS_ARGS``), which the flow passes to the clock tree step.
Run r5 gave it through that variable and rebuilt the layout of r4 exactly
(equal DEFs after the clock tree and at the end), with its GDS. The bound
adds about 50 ps of tree latency. Until the tools file sets it, ``make``
builds the kept layout, and its views are the ones in
``build/auth_port/results``.

Views for the top
-----------------

``make abstract-auth_port`` wrote ``auth_port.lef`` (158.868 x 110.7 um)
and ``auth_port_slow.lib``, ``auth_port_fast.lib`` and
``auth_port_typical.lib`` from the routed layout with its extracted
parasitics, one corner a session. ``make abstract-auth_port-ci`` wrote the
same four files from the CI's global placement in 13 s. The partition's
early check on that placement passed::

   signoff run signoff/auth_port.toml --early build/auth_port_r2/ci/results/3_3_place_gp.def --out build/signoff/port-early-r2
   SIGNOFF PARTIAL auth_port (not signed off): 5 passed

The stitch script now also serves the top. Run on a copy of the top's
trial database (``build/grebe_auth/trial_low``) with ``SCAN_CHAIN_FIRST``
48 and ``SCAN_CLOCK_CHAINS`` of ``core_clk 10 fabric_clk 2``, it built
chains 48 to 57 of 261 or 258 core_clk flops and chains 58 and 59 of 166
fabric_clk flops, and left ``scan_in[47:0]`` on the partitions' pins. The
top's flow does not call it yet.

Sign-off groups
---------------

The sign-off command read ``signoff/auth_port.toml`` unchanged, one run at
a time on the kept layout, whose DEF and GDS kept their MD5 sums through
all three runs::

   signoff run signoff/auth_port.toml --only slack,electrical,clocks --out build/signoff/port-timing -j 6
   signoff run signoff/auth_port.toml --only layout --out build/signoff/port-layout -j 6
   signoff run signoff/auth_port.toml --only decks --out build/signoff/port-decks -j 6

Each ended ``SIGNOFF PARTIAL`` with every group that it ran passed:
``slack``, ``electrical`` and ``clocks`` (5 min 7 s), ``placement``,
``grid``, ``macros``, ``routing``, ``power`` and ``ir`` with ``antenna``
not applicable (5 min 3 s), and ``drc`` and ``lvs`` (3 min 57 s)::

   PASS  slack        36 of 36 items passed, 100 s
   PASS  clocks       10 of 10 items passed, 306 s
   PASS  ir           2 of 2 items passed, 303 s
   PASS  drc          3 of 3 items passed, 235 s
           note: 24726 markers lie in 10 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup slack (func, slow corner)
     - +25.8 ps
     - port-timing
   * - hold slack (func, fast corner)
     - +7.3 ps
     - port-timing
   * - clock skew, port skew
     - 25.4 ps, 12.2 ps
     - port-timing
   * - clock latency (slow corner)
     - 226.2 ps
     - port-timing
   * - static IR drop, worst rail
     - 0.149% (1.04 mV), limit 0.4%
     - port-layout
   * - power of the workload
     - 41.86 mW, 33.13 mW of it in the memories
     - port-layout
   * - placed cells, cell area
     - 37,172, 5,314.9 um2
     - port-layout
   * - signal wire, vias, router markers
     - 258,861 um, 332,959, 0
     - port-layout
   * - DRC markers judged
     - 0
     - port-decks

``drc`` ran the deck on 39 of the die's 192 windows. ``lvs`` has no deck
for ASAP7 and traced the metal to the cells' pins, with the memories taken
as their LEF pins. The power and the drop rest on the memories' estimated
figures.

.. image:: ../doc/img/auth_port_final.png
   :width: 60%

Not run
-------

The function groups, ``size``, ``equiv``, ``rtl``, ``structure``,
``crossings``, ``corners``, ``parasitics``, ``sdc``, ``constrained``,
``exceptions`` and the project groups were not run by these three
commands, nor was a whole sign-off run. Sign-off run port-final9 of the record
"auth_port clock tree and routing" failed ``structure`` on the unread
``test_mode`` of this layout. The configuration has since listed that
input with its reason, and ``structure`` was not run again. The skew-bound layout of r5 had no sign-off
run. The
memory clock leads are not reached for five of six memories, and the
register spread misses the partition's own 25 ps share at the slow corner,
although sign-off's ``clocks`` check passes. The views were not yet read
by the top's flow or its sign-off in these runs.
