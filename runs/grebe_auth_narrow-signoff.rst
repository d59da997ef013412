grebe_auth_narrow to sign-off
=============================

This run built the narrow-slot top from the synthesized top netlist of
release 1.3 on the narrow partition's final views
(``build/auth_port_narrow/results``, 198.072 x 89.1 um, whose own
sign-off passed) with ``make final-grebe_auth_narrow`` on 4 threads
pinned to cores 4 to 7. The whole flow, from the netlist to the merged
GDS, took 1 min 24 s. The settings are those of the trial placement's
run 8 (run record "grebe_auth_narrow trial placement") with the
partitions' left edges on the 0.576 um grid.

Scan enable bound
-----------------

The partition's final views give an earliest memory clock latency of
221.2 ps at SS and a ``scan_en`` setup time of 312.5 ps at the pin's
slew. The constraints bound the route by 888 - 221.2 = 666.8 ps, which
leaves it 354.3 ps. Sign-off reads the strip partition's latency file
unless it is told otherwise, so the functional mode of
``signoff/grebe_auth_narrow.toml`` names the narrow partition's file in
its ``vars``. Sign-off's constraints then read::

   -to [list [get_pins {u_port0/scan_en}] ... [get_pins {u_port3/scan_en}]] 0.666800

and its worst path at SS is the route to ``u_port3``::

   0.2700 ^ scan_en_feed_3_buf/Y (BUFx12f_ASAP7_75t_SL)
   0.2748 ^ u_port3/scan_en (auth_port)
   0.6668    0.6668   max_delay
  -0.3125    0.3543   library setup time
             0.0795   slack (MET)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - trial placement, run 8 (trial views)
     - this run, flow
     - this run, sign-off
   * - setup WNS (ps)
     - +70.3 placed
     - +68.5 placed, +25.5 global route, +29.5 final
     - +44.7 before the leaf delay, +18.4 after (SS)
   * - hold WNS (ps)
     - +6.1 placed, ideal clocks
     - +3.8 placed, -20.3 global route, +4.0 final, +10.2 after the
       leaf delay
     - +4.9 before the leaf delay, +10.1 after (FF)
   * - ``scan_en`` to ``u_port3`` (ps)
     - +111.2 (trial bound)
     - +91.2 placed, +83.9 final
     - +79.5
   * - ``scan_en`` to ``u_port0`` (ps)
     - +121.7 (trial bound)
     - +85.3 placed, +108.7 final
     - +102.0
   * - worst band hop (ps)
     - +105.7 placed
     - +92.8 placed, +40.8 final
     - within the setup WNS above
   * - global route overflow (tracks)
     - 16 (estimate)
     - 149 over the adjusted capacity, all with free tracks
     -
   * - router markers
     -
     - 0
     -
   * - partition pins apart (ps, SS and FF)
     -
     - 15.1 and 2.5 final
     -
   * - static IR drop, VDD and VSS (% of 0.7 V)
     - 0.92 and 1.63 (trial views, the plan's power)
     - 1.07 and 1.92 placed (the plan's power)
     - 0.97 and 1.94 (workload, 167.73 mW)
   * - standard-cell area over the placeable rows
     -
     -
     - 3,228.0 of 13,296 um2 (24.3%)

Before the leaf delay the worst setup path in sign-off ended at the
clock gate of ``g_west[1].u_event_band``'s first stage (+44.7 ps), and
the worst band hop in the flow's final timing is the same pipeline
(+40.8 ps), so ``band_stage`` keeps its stage count. After it, the worst
path is ``rx3_valid`` into ``u_port3`` (+18.4 ps): the ingress budget
counts from the mean clock arrival of the top's registers, which the
delayed leaves moved later.

Sign-off's IR drop peaks on VSS at ``u_port0``'s centre (x = 215 um,
13.6 mV), where sign-off draws the partition's current midway between
the VSS columns at 175 and 275 um, and at the three other partitions'
centres within 1.3 mV of it. Each partition's centre stands within 9 um
of a VDD column, so VDD reads half as much. The top keeps 0.16% of its
2.1% share.

The top carries 3,045 hold buffers from repair: 2,306 after the tree and
on the global routes (hold repair after the tree found 1,167 endpoints)
and 739 after the leaf delay. Beside them stand 48 buffers ahead of the
scan outputs' port buffers and 28 that the routed check put at partition
inputs. Release 1.3's strip top (run 25) has 1,944 from repair. The
spare cells are 17 groups of 21 (357 cells with the tie cells), all
fixed.

.. image:: ../doc/img/grebe_auth_narrow_final_place.png
   :width: 100%

Sign-off
--------

``signoff run signoff/grebe_auth_narrow.toml -j 4 --record --out
build/signoff/grebe_auth_narrow`` passed every check on cores 4 to 7,
first on the layout without the leaf delay (30 min) and again on the
final layout (36 min), and wrote the figures of ``grebe_auth_narrow``
into ``runs/signoff.csv``. The final run::

   PASS  drc          3 of 3 items passed
           note: the deck ran on 205 of the die's 1023 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 774 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=95172 ... power_mw=167.73 period_ns=0.888 setup_slack_ns=0.018396 hold_slack_ns=0.010112 ...
   SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals hold the die to the slot: 103 um of height against 105, and
924 um of length against 960. Before it, a run without ``drc`` had passed
every other check but power, IR and levels, which found no report of
the partition while the partition's own sign-off was running again in
its folder. A run of those three alone then passed, with the IR figures
above.

A second ``make final-grebe_auth_narrow`` in a folder of its own gave
the same final DEF, both before the leaf delay (MD5
74609054a359c89eb76e445e823a05f2) and after it (MD5
0775244ed52e3a971b8c0d723aa65ba1, the signed-off layout), so the flow
repeats exactly at 4 threads.

Flat timing and skew
--------------------

``make flat-timing flat-skew PRODUCT=narrow`` on the sign-off run's
parasitics (own folder under ``build/grebe_auth_narrow``, cores 4 to 7)
passed flat timing at every corner on both layouts and failed one share
of the skew budget on the first::

   Flat skew SS: top registers 473.1 to 519.0 ps (spread 45.9)
   Flat skew SS: top registers 21.7 ps before and 0.0 ps after the partitions' registers
   skew SS  core 63.1 ps (limit 100) ... top outside 21.7 ... FAIL

The top's own registers spread over 45.9 ps at SS and 51.5 ps at TT,
against 35.5 and 38.3 ps in the strip's top run 25, while a partition's
registers span 23.3 and 19.7 ps, so no placement of the partitions'
window could keep the top within 20 ps of it. The tree's estimate had
put the top's registers within 25 ps (517 to 542 ps at SS). On the
routed layout the band stages near the clock port at the north centre
(``g_west[3]`` stage 1 at x = 440 to 495 um) came earliest (467 ps in
the flow's extraction) and the stage of ``g_west[0]`` over the banks
latest (511 ps), 420 um further along the trunk.

A first trial put one BUFx4 ahead of each leaf whose registers arrived
more than a set time ahead of the median on the global routes. Their
estimate ranks the leaves as extraction does but spreads them twice as
far, and at 25 and 12 ps the extracted spread stayed at 43 and 47 ps.
The step now runs after detailed routing on the extracted wires
(``route_hold.tcl``, ``CLOCK_LEAF_BALANCE`` = 10 ps in ``narrow.mk``): it
delays 45 of 168 leaves, routes the buffers, and repairs hold into the
delayed registers to 5 ps on the routed wires (739 buffers, against 1,352
at a margin of 10 ps for the same final hold). The extracted spread at
SS in the flow falls from 44.0 to 32.9 ps.

.. list-table::
   :header-rows: 1

   * - share (budget, ps)
     - SS before
     - SS after
     - TT before
     - TT after
     - FF before
     - FF after
   * - memories ahead (30)
     - 9.8
     - 20.8
     - 0.0
     - 2.4
     - 0.0
     - 4.3
   * - registers inside a partition (25)
     - 23.3
     - 23.3
     - 19.7
     - 19.7
     - 17.7
     - 17.7
   * - partition pins apart (20)
     - 8.2
     - 8.2
     - 1.3
     - 1.3
     - 4.9
     - 4.9
   * - top registers outside the partitions' window (20)
     - 21.7
     - 11.8
     - 30.8
     - 22.8
     - 23.5
     - 16.2
   * - top registers' own spread
     - 45.9
     - 43.4
     - 51.5
     - 43.4
     - 45.9
     - 38.7
   * - all core clock pins (100)
     - 63.1
     - 64.2
     - 51.5
     - 45.9
     - 45.9
     - 43.0

Flat timing after the leaf delay: setup +18.9 ps and hold +22.5 ps at
SS, setup +145.7 ps and hold +16.2 ps at TT, setup +205.0 ps and hold
+8.3 ps at FF, no failing endpoint. The share at TT still misses by
2.8 ps (12.0 ps before and 10.8 ps after the partitions' registers): at
43.4 ps of spread against a 19.7 ps window it can fall no lower than
23.7 ps. The latest registers moved later with the delayed leaves
(``g_west[3]`` stage 0 at x = 674 um, 515 ps in the flow's extraction),
so a finer delay per leaf, by the size of its buffer, is the next step.

The run record "grebe_auth_narrow clock skew" found that the step had
timed on the router session's extraction, which put the west trunk up to
15.8 ps early against sign-off's. It replaces this layout with one that
meets every share (6.7, 12.6 and 14.2 ps at SS, TT and FF) and signs off
with setup +40.7 ps and hold +10.0 ps.

What failed or was not checked
------------------------------

The skew share of the top's registers outside the partitions' window
fails at TT (22.8 ps against 20 ps) and passes at SS and FF, as above.
The DRC deck ran on 205 of the die's 1,023 windows, as sign-off draws
them. The sum of both levels' IR drop by the project's own check was not
run in this record. The record check had nothing to compare against on
its first run with ``--record``, so it reads N/A.
