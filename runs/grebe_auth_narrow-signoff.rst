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
     - +44.7 (SS)
   * - hold WNS (ps)
     - +6.1 placed, ideal clocks
     - +3.8 placed, -20.3 global route, +4.0 final
     - +4.9 (FF)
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
     - 0.97 and 1.94 (workload, 167.66 mW)
   * - standard-cell area over the placeable rows
     -
     -
     - 3,181.3 of 13,296 um2 (23.9%)

The worst setup path in sign-off ends at the clock gate of
``g_west[1].u_event_band``'s first stage (+44.7 ps), and the worst band
hop in the flow's final timing is the same pipeline (+40.8 ps), so
``band_stage`` keeps its stage count.

Sign-off's IR drop peaks on VSS at ``u_port0``'s centre (x = 215 um,
13.6 mV), where sign-off draws the partition's current midway between
the VSS columns at 175 and 275 um, and at the three other partitions'
centres within 1.3 mV of it. Each partition's centre stands within 9 um
of a VDD column, so VDD reads half as much. The top keeps 0.16% of its
2.1% share.

The top carries 2,306 hold buffers from repair after the tree and on the
global routes, 48 ahead of the scan outputs' port buffers and 28 that
the routed check put at partition inputs. Release 1.3's strip top (run
25) has 1,944 from repair. Hold repair after the tree found 1,167
endpoints here. The spare cells are 17 groups of 21 (357 cells with the
tie cells), all fixed.

.. image:: ../doc/img/grebe_auth_narrow_final_place.png
   :width: 100%

Sign-off
--------

``signoff run signoff/grebe_auth_narrow.toml -j 4 --record --out
build/signoff/grebe_auth_narrow`` passed every check in 30 min on cores
4 to 7 and wrote the figures of ``grebe_auth_narrow`` into
``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed, 1808 s
           note: the deck ran on 205 of the die's 1023 windows; --seed draws others
           note: 383896 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 662 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=95172 ... power_mw=167.66 period_ns=0.888 setup_slack_ns=0.044681 hold_slack_ns=0.004929 ...
   SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals hold the die to the slot: 103 um of height against 105, and
924 um of length against 960. Before it, a run without ``drc`` had passed
every other check but power, IR and levels, which found no report of
the partition while the partition's own sign-off was running again in
its folder. A run of those three alone then passed, with the IR figures
above.

A second ``make final-grebe_auth_narrow`` in a folder of its own gave
the same final DEF (MD5 74609054a359c89eb76e445e823a05f2), so the flow
repeats exactly at 4 threads.

Flat timing and skew
--------------------

``make flat-timing flat-skew PRODUCT=narrow`` on the sign-off run's
parasitics (own folder ``build/grebe_auth_narrow/flat``, cores 4 to 7)
passes flat timing at every corner and fails one share of the skew
budget::

   flat func SS  setup WNS 47.8 ps ... hold WNS 17.2 ps ... pass
   flat func FF  setup WNS 210.8 ps ... hold WNS 0.8 ps ... pass
   Flat skew SS: top registers 473.1 to 519.0 ps (spread 45.9)
   Flat skew SS: top registers 21.7 ps before and 0.0 ps after the partitions' registers
   skew SS  core 63.1 ps (limit 100) ... top outside 21.7 ... FAIL

.. list-table::
   :header-rows: 1

   * - share (budget)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - memories ahead (30)
     - 9.8
     - 0.0
     - 0.0
   * - registers inside a partition (25)
     - 23.3
     - 19.7
     - 17.7
   * - partition pins apart (20)
     - 8.2
     - 1.3
     - 4.9
   * - top registers outside the partitions' window (20)
     - 21.7
     - 30.8
     - 23.5
   * - all core clock pins (100)
     - 63.1
     - 51.5
     - 45.9

The top's own registers spread over 45.9 ps at SS and 51.5 ps at TT,
against 35.5 and 38.3 ps in the strip's top run 25, while a partition's
registers span 23.3 and 19.7 ps. No placement of the partitions' window
can then keep the top within 20 ps of it. The flow's tree estimate put
the top's registers within 25 ps (517 to 542 ps at SS). On the routed
layout the registers of the band stages near the clock port at the
north centre (``g_west[3]`` stage 1 at x = 440 to 495 um) come earliest
(467 ps in the flow's extraction) and those of ``g_west[0]`` over the
banks latest (511 ps), 420 um further along the trunk.

A trial put one BUFx4 ahead of each leaf of the tree whose top registers
arrived more than a set time ahead of the median on the global routes,
in trial folders under ``build/grebe_auth_narrow``. At 25 ps it delayed
8 of 168 leaves and the spread at SS fell from 44 to 43 ps in the flow's
extraction. At 12 ps the spread rose to 47 ps, because the latest
registers moved later too. It was taken back, and the layout above is
the one without it. The share stays open.

What failed or was not checked
------------------------------

The skew share of the top's registers outside the partitions' window
fails at every corner (21.7, 30.8 and 23.5 ps against 20 ps), as above.
The DRC deck ran on 205 of the die's 1,023 windows, as sign-off draws
them. The sum of both levels' IR drop by the project's own check was not
run in this record. The record check had nothing to compare against on
its first run with ``--record``, so it reads N/A.
