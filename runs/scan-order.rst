Scan order by clock leaf
========================

Release 1.4's layouts carry 3,213 (strip partition), 1,944 (strip top),
2,785 (derivative partition) and 2,729 (derivative top) hold buffers, and
more than half of them sit on scan-chain hops. The chains were stitched by
location after the first global placement, before the clock tree, so
successive flops often hang on different leaves. A hop between leaves
loses the 5% derate of the clock paths below the point where they part,
since the common-path credit covers only the shared part. On release
1.4's strip partition a hop within one leaf keeps 28.9 ps of hold on
average at FF without a buffer and a hop between leaves 20.4 ps, with the
nominal arrivals of the two flops within -2.2 to +1.2 ps of each other
(run record "Hold-buffer baseline", section "Scan-chain hops"). That
partition had 1,914 hops within one leaf and 3,341 between leaves.

This record is trial 1 of the fix, commit 9a98498, the trials that led
from it to release 1.5's first complete layouts (section "Closure
trials"), and the changes that closed those layouts into the final ones
(section "Closure after the restitch").
Trial 1 changes the chain order alone and keeps release 1.4's hold repair
margins (11 ps in the partitions, 10 ps at the tops), so its figures show
what the order does. The margins of commit 49f5026 came later and were
not part of it. The final method differs from trial 1's in three ways.
Every level runs its chains out from the scan ports and back, the
partitions' scan port buffers move with the chain ends, and the
derivative top predicts no late leaves. The memory clock aim also reaches
the top of its range.

Runs
----

Each level ran the flow of commit 9a98498 through ``6_final`` in a trial
folder of its own beside release 1.4's layouts, in the build folder that
holds them (``auth_port_t1``, ``grebe_auth_t1``, ``auth_port_narrow_t1``,
``grebe_auth_narrow_t1``). The partitions ran on six threads pinned to cores 9 to 14,
the tops on four threads. The strip partition was rebuilt from its
floorplan. The placement DEF (``3_5_place_dp.def``) of every level is
equal to release 1.4's, the strip partition's with MD5 sum
b01a27ac5b60ac256359620cf183b8ec, so the layouts differ from the clock
tree stage on. The tops ran on release 1.4's partition views
(``auth_port/results`` and ``auth_port_narrow/results`` of that folder),
not on the trial partitions.

Three of the closure trials later ran in ``auth_port_t1``, so its layout
and logs are now those of the last of them, and trial 1's hold count
stays in its ``hold`` folder. The strip partition's figures below are
those read when trial 1 ran.

Fix
---

In trial 1, after the clock tree is built and the constraints are read
on it, and before setup repair, ``flow/common/scan_restitch.tcl`` traces
every chain of the level from its ``scan_in`` port and stitches the
chains again by clock leaf. The partitions take the clock tree order,
which walks the tree depth first with each leaf's flops together. The
tops take loops of whole leaves out from the west edge and back. No cell
moves, and the ``scan_en`` tree of the first stitch stays. The final
method is described in the specification ("Hold-buffer recovery"). The
strip partition's log::

   Scan restitch: 12 chains traced, 893 buffers on their hops
   Scan restitch: chain 0 has 466 flops on 16 runs of a leaf
   ...
   Scan restitch: chain 10 has 458 flops on 15 runs of a leaf
   Scan restitch: chain 11 has 466 flops on 18 runs of a leaf
   Scan restitch: flop to flop distance 17818 um before, 18936 um after
   Scan restitch: 143 buffers left without a load removed

The derivative top also takes the leaves that its routed clock balance
will delay as late leaves, and gathers them where each loop first meets
one::

   Scan restitch: 23 of 168 leaves of core_clk taken as late leaves
   Scan restitch: 0 of 31 leaves of fabric_clk taken as late leaves
   Clock leaves: 30 of 168 leaves delayed

The hold repair after the delay then inserted 127 buffers. Release 1.4's
balance delayed 38 leaves, and its repair inserted 423.

Tree order at the top, rejected
-------------------------------

A first top run took the tree order at the strip top as well. Its chains
ended far east of their ports on the west edge, and in the functional
mode a ``scan_out`` port carries the 444 ps output budget of the other
outputs. On the global route it missed setup at SS by 72.2 ps, on
``scan_out[57]`` from ``g_west[3].u_event_band...data_held[0]`` through 8
repeaters, where release 1.4's worst functional setup at that stage was
+11.1 ps. Its flop-to-flop distance was 10,880 um against 7,473 um before.
That run's folder was reused by the loop run below, so its logs are not
kept, and these figures are the ones read when it ran. The tops have
taken the loop order since, and the partitions took it in the closure
trials.

Hold buffers
------------

``make hold-classes`` on each trial's final DEF, against release 1.4's
final layouts:

.. list-table::
   :header-rows: 1

   * - class
     - strip partition, 1.4
     - strip partition, trial 1
     - strip top, 1.4
     - strip top, trial 1
   * - memory inputs
     - 513
     - 505
     - 25
     - 37
   * - partition inputs
     - 0
     - 0
     - 0
     - 1
   * - scan-chain hops
     - 1,760
     - 40
     - 1,642
     - 134
   * - register pairs on one leaf
     - 111
     - 144
     - 46
     - 35
   * - partition outputs
     - 0
     - 0
     - 30
     - 29
   * - ports
     - 821
     - 806
     - 53
     - 46
   * - registers on other leaves
     - 5
     - 11
     - 122
     - 96
   * - other
     - 3
     - 4
     - 26
     - 27
   * - total (aim at most)
     - 3,213 (1,606)
     - 1,510
     - 1,944 (972)
     - 405

.. list-table::
   :header-rows: 1

   * - class
     - derivative partition, 1.4
     - derivative partition, trial 1
     - derivative top, 1.4
     - derivative top, trial 1
   * - memory inputs
     - 308
     - 304
     - 2
     - 6
   * - partition inputs
     - 0
     - 0
     - 544
     - 465
   * - scan-chain hops
     - 1,997
     - 11
     - 1,815
     - 126
   * - register pairs on one leaf
     - 128
     - 108
     - 121
     - 112
   * - partition outputs
     - 0
     - 0
     - 0
     - 0
   * - ports
     - 342
     - 222
     - 85
     - 68
   * - registers on other leaves
     - 10
     - 8
     - 156
     - 106
   * - other
     - 0
     - 0
     - 6
     - 7
   * - total (aim at most)
     - 2,785 (1,392)
     - 653
     - 2,729 (1,364)
     - 890

With the old margins every level already meets its aim. In the strip
partition the layout after the clock tree stage holds 1,081 buffers, 31
of them on scan hops, against 2,228 and 1,141 in release 1.4. What is left there is
mostly memory inputs and ports, which the order does not touch.

Scan wire and timing
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - flop-to-flop distance before and after (um)
     - runs of one leaf on the chains
     - buffers on hops, removed
   * - strip partition
     - 17,818, 18,936
     - 214
     - 893, 143
   * - strip top
     - 7,473, 10,012 (tree order 10,880)
     - 208
     - 59, 6
   * - derivative partition
     - 23,859, 20,751
     - 242
     - 1,103, 196
   * - derivative top
     - 10,935, 11,248
     - 208
     - 231, 24

The flow's own timing reports (``logs/5_timing.log`` on the global route,
``logs/6_timing.log`` on extracted wires) give, in ps, worst setup at SS
and worst hold at FF. The partition flow times the strip at 800 ps and
the derivative at 888 ps. The tops' figures are those of the functional
mode.

.. list-table::
   :header-rows: 1

   * - level, stage
     - release 1.4
     - trial 1
   * - strip partition, global route
     - +12.85, +11.22
     - +5.26, +11.26
   * - strip partition, final
     - +19.26, +8.32
     - +13.87, +11.12
   * - strip top, global route
     - +11.1, -17.3
     - -3.7, -10.2
   * - strip top, final
     - +7.3, +8.0
     - +0.2, +7.8
   * - derivative partition, global route
     - no log in the folder
     - +7.20, +9.14
   * - derivative partition, final
     - +40.94, +8.44
     - +29.18, +9.47
   * - derivative top, global route
     - +25.5, -20.3
     - +26.6, -16.0
   * - derivative top, final
     - +29.5, +9.7
     - +36.8, +9.6

The partitions' setup on the flow's estimate is lower because of the Vt
recovery. It moves cells to a higher Vt until the estimate keeps 16 ps at
800 ps, and fewer hold buffers leave it more paths to slow. After the
global route stage the strip partition has 34,994 cells with 1,027 SLVT
(2.9%) against 36,863 and 1,764 (4.8%), and the derivative partition
34,119 with 694 (2.0%) against 36,510 and 1,268 (3.5%).

At the strip top the worst functional path on the global route is an
ingress input::

   Startpoint: rx1_bytes[1] (input port clocked by core_clk)
   Endpoint: u_port1 (rising edge-triggered flip-flop clocked by core_clk)
        1    6.41   33.14   36.08  960.16 v hold1483/Y (BUFx2_ASAP7_75t_L)
                                   -3.70   slack (VIOLATED)

The flow's own bound on the ``scan_en`` route to ``u_port3/scan_en``
read -18.6 ps there (release 1.4 -4.7 ps). The final layout's worst
setup is +0.2 ps, from ``u_port1`` to ``rx1_ready``, against +7.3 ps in
release 1.4. Neither path was traced.

Sign-off ran its ``slack`` check alone on the strip partition's trial
layout at both grades (``signoff/tmp_t1_888`` and
``signoff/tmp_t1_1250`` in the same build folder, both PARTIAL, since
every other check was left out):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (release runs of ``auth_port`` and ``auth_port_1250``)
     - trial 1
   * - setup at SS, 800 ps
     - +21.0 ps, ``rx_bytes[1]`` to ``u_fetch.beat_data[98]``
     - +26.0 ps, ``rx_bytes[1]`` to ``u_fetch.beat_data[74]``
   * - setup at SS, 888 ps
     - +109.0 ps
     - +49.8 ps, ``scan_en`` to ``u_tag.u_icv_queue.g_entry[3].value[79]$_DFF_P_/SE``
   * - ``scan_en`` against the partition's own bound, SS
     - +111.5 ps
     - +49.8 ps
   * - hold at FF, both modes
     - +7.5 ps, a scan hop into ``u_tag.u_icv_queue.g_entry[0].value[90]``
     - +10.7 ps, a scan hop from ``u_table.occupancy[3]`` to ``occupancy[2]``

The partition's ``scan_en`` tree lost 61.7 ps against its bound. The
restitch does not touch the ``scan_en`` nets. The deeper Vt recovery is a
likely cause, as run 14's wider recovery slowed the same tree, but it was
not traced. It matters at the top, whose bound on the route to each
partition's ``scan_en`` pin counts the setup arc of the partition's
views. Run 14's slower tree made top run 26 miss that route by 28.2 ps at
800 ps (run record "Power recovery").

Global route overflow and area
------------------------------

Overflow is given in tracks over the adjusted capacity, all on edges with
free tracks, first from the congestion report of the stage's first route
and then from the stage's last report after repair (``logs/5_1_grt.log``).
Area is the flow's ``Design area`` line of ``logs/6_report.log``, which
includes the macros and, at the top, the partitions.

.. list-table::
   :header-rows: 1

   * - level
     - overflow, release 1.4
     - overflow, trial 1
     - design area, release 1.4
     - design area, trial 1
   * - strip partition
     - 10, 2
     - 6, 3
     - 13,130 um2 (76%)
     - 12,991 um2 (75%)
   * - strip top
     - 2, 2
     - 7, 11
     - 78,747 um2 (86%)
     - 78,636 um2 (86%)
   * - derivative partition
     - 121, 36
     - 169, 20
     - 13,120 um2 (76%)
     - 12,934 um2 (75%)
   * - derivative top
     - 22, 149
     - 21, 104
     - 79,503 um2 (84%)
     - 79,366 um2 (84%)

The detailed router reported no violation on any trial layout.

Memory clocks
-------------

The memory clock search runs before the restitch, on the same placement,
so its lines in each trial's clock tree log equal release 1.4's. In the
strip partition the memories run 9.5 to 13.9 ps ahead of the earliest
register at SS, except ``u_power[1]`` (1.5 ps) and ``u_seqcnt`` (-6.7 ps,
held by its own input setup of 29.2 ps at 800 ps), and -9.9 to +3.4 ps
ahead at FF. In the derivative partition they run 11.6 to 19.1 ps ahead
at SS, except ``u_window`` (1.6 ps), and -4.5 to +0.3 ps ahead at FF. The memory-input
class fell only from 513 to 505 and from 308 to 304.

What was not checked
--------------------

* The tops ran on release 1.4's partition views, not on views of the
  trial partitions, which wrote none. The top's ``scan_en`` route against
  the trial partition's slower ``scan_en`` tree was not timed.
* Sign-off ran only its ``slack`` check, only on the strip partition.
  The structure, electrical, power, IR, DRC and LVS checks and every check
  of the other three trial layouts were not run, nor was flat timing or
  flat skew through the hierarchy.
* The scan shift simulation was not run on the trial netlists. The
  floorplan check traces the placed design, before the restitch.
* The trial kept release 1.4's repair margins, so the counts above do not
  include what the new margins change.
* The tree-order top run's logs were not kept.
* The cause of the strip top's +0.2 ps final setup and of the partition's
  ``scan_en`` loss was not traced.
* The derivative top's balance delayed 30 leaves where the restitch had
  predicted 23. Which leaves differ was not read. The closure trials
  dropped the prediction (section "Closure trials").
* Release 1.4's derivative partition folder holds no global route timing
  log, so that stage has no before figure.
* The strip partition's count after the clock tree, 1,081, is the sum of
  the hold repair's insertion counts in the logs up to that stage. Its split by class (31 on scan
  hops) was read in a session whose report is not kept in the trial
  folder.

Closure trials
--------------

Trial 1 met every aim with the old margins, but the partitions' tree
order did not hold once the tops were built on the partitions' views. The
method then changed one step at a time on the strip partition, and each
step's hold count decided whether it stayed. Every build started from the
same placement as release 1.4 (placement DEF equal to run 13's, MD5 sum
b01a27ac5b60ac256359620cf183b8ec) and took the margins of commit 49f5026,
4.5 ps in the strip partition. The builds with the leaves of one parent
side by side, with hold after the Vt recovery and with the memory aim ran
in ``auth_port_t1`` of release 1.4's build folder on six threads pinned
to cores 0 to 3, 8 and 9. The first complete layouts were built in
release 1.5's build folder, where the final layouts of section "Closure
after the restitch" have since replaced them. The counts are ``make
hold-classes`` on each build's final DEF.

.. list-table::
   :header-rows: 1

   * - strip partition build
     - hold buffers
     - memory inputs
     - scan-chain hops
     - register pairs on one leaf
     - ports
     - outcome
   * - trial 1, tree order, margin 11 ps
     - 1,510
     - 505
     - 40
     - 144
     - 806
     - the order by leaf works
   * - tree order, margin 4.5 ps
     - 1,572
     - 555
     - 7
     - 176
     - 824
     - rejected at the strip top
   * - out and back, whole leaves
     - 1,662
     - 539
     - 107
     - 190
     - 812
     - taken
   * - leaves of one parent side by side
     - 1,633
     - 532
     - 84
     - 181
     - 822
     - kept
   * - hold repaired after the Vt recovery on the global route
     - 1,641
     - 531
     - 83
     - 203
     - 808
     - rejected and taken back
   * - memory clock aim at the top of the lead range
     - 1,426
     - 551
     - 83
     - 177
     - 591
     - kept
   * - port buffers moved, first complete layout
     - 1,444
     - 525
     - 93
     - 198
     - 618
     - replaced after the restitch's closure

The release 1.4 figures are 3,213, 513, 1,760, 111 and 821, and the aim
is at most 1,606.

Tree order with the new margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's first build kept trial 1's tree order in the partitions and
took the new margins at every level. The strip partition took 1,572 hold
buffers, only 7 of them on scan hops, and the derivative partition 651
at its 7 ps margin. A chain cut from the tree's order ended up to 100 um
from its ``scan_out`` pin, and the partition's ``scan_out`` arcs grew.
The strip top built on those views missed setup at 800 ps by 20.0 ps on
the flow's extracted timing, from ``u_port3/scan_out[4]`` to
``scan_out[40]``. The partition's arc was 463.7 ps, while the top gives
every output 444 ps in the functional mode. The tree order was therefore
rejected for the partitions too. The build folders keep no log of this
build, and its figures are those read when it ran.

Out and back
~~~~~~~~~~~~

The partitions then took the tops' loop, with whole leaves cut into bands
along the south edge and each chain running north and back, so both ends
stay at the edge. The scan-hop class grew from 7 to 107 and the total to
1,662. In the derivative partition the total came to 985, 326 of them at
the memory inputs. The build folders keep no log of this build either.

Keeping the leaves of one parent side by side within each half of a band
lets most hops between leaves join two siblings, which keep the common
path's credit down to their parent. It took the scan-hop class to 84 and
the total to 1,633, and it stayed.

Hold after the Vt recovery, rejected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's own repair on the global route
(``SKIP_INCREMENTAL_REPAIR = 1``) was tried with setup repair first, the
Vt recovery next and hold repair last, since slower cells need fewer hold
buffers. Its hold repair placed 548 hold buffers on the global route,
and the setup repair before it 5, against 545 in the build before it. The
total came to 1,641. The setup repair had left a worst slack of 5.1 ps,
which became the recovery's floor, so the recovery swapped few cells
before hold and took back its swaps from 70 ps down:

::

   Vt recovery: 4581 cells may take a higher Vt, setup floor 5.1 ps
   Vt recovery: above 150 ps, 47 cells took a higher Vt, 0 went back, worst slack 5.1 ps
   Vt recovery: above 100 ps, 529 cells took a higher Vt, 0 went back, worst slack 5.1 ps
   Vt recovery: above 70 ps, 1065 cells swapped and taken back, since the worst slack fell under the floor

The change gained nothing and was taken back. The global route keeps the
flow's repair followed by the Vt recovery.

Memory clock aim
~~~~~~~~~~~~~~~~

The memory clock search had held its aim 8 ps inside the top of its lead
range, which already lies 8 ps inside the 30 ps memory share for the
extraction's earlier reading. The clock tree logs of the strip partition
before and after the aim was allowed to reach the top read, for the same
memory::

   Memory clocks: u_power\[0\].u_sram.u_macro/clk leads by 5.2 ps on its leaf, setup slack 106.2 ps in and 473.2 ps out, aims at 14.0 ps
   Memory clocks: u_power\[0\].u_sram.u_macro/clk leads by 5.2 ps on its leaf, setup slack 106.2 ps in and 473.2 ps out, aims at 22.0 ps

The total fell from 1,633 to 1,426, but not at the memories. The
memory-input class went from 532 to 551 and the port class from 822 to
591. The fall at the ports was not traced. The likely cause, not
confirmed, is that the memories' buffers on the tree move the registers'
mean arrival, from which the port budgets count. In the derivative
partition the memory-input class went from 326 to 197 by the first
complete layout. Commit 8228cd0 holds this step and the out-and-back order, and
its derivative partition took 830 hold buffers, whose classes were not
read.

Port buffers
~~~~~~~~~~~~

Placement had left each partition chain's port buffers beside the flops
that the first stitch made its ends. In a build before the move the strip
partition's ``scan_out[5]`` buffer stood at y = 63.45 um while the chain's
new last flop stood at y = 3.5 um beside the pin. The pin's arc grew from
349 ps (release 1.4) to 415 ps, and the strip top built on those views
missed setup at 800 ps by 31.2 ps, from ``u_port2/scan_out[5]`` to
``scan_out[29]`` with an arc of 467.9 ps at 13.73 fF. The build folders
keep no log of that top build.

Commit ed66c7b moves each port buffer that is placed, and neither fixed
nor dont-touch, to halfway between its pin and the chain's new first or
last flop. The first complete builds' logs read::

   Scan restitch: 24 port buffers moved to their chain's ends
   Scan restitch: 25 port buffers moved to their chain's ends

in the strip and derivative partitions, and 2 at each top, where the port
buffers themselves are fixed at their pins and only buffers that repair
had put ahead of them moved. The twelve ``scan_out`` arcs of the strip
partition's slow view read 322.6 to 360.5 ps at the first entry of their
tables, against 310.5 to 364.0 ps in release 1.4. The total rose from
1,426 to 1,444, with 10 more scan-hop and 27 more port buffers, which was
not traced. The derivative partition came to 815.

Late leaves of the derivative top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative top's restitch no longer predicts the leaves that its
routed balance will delay. On the clock tree stage's placement estimate
the top's leaves spread over only about 21 ps at SS (the largest lead on
the latest register is 20.8 ps), while the routed extraction spreads them
past the balance's 30 ps. The leaves that led on the estimate were
mostly not the ones delayed after routing. In one build the prediction
picked none of the 36 leaves that the balance delayed, against 23 picked
and 30 delayed in trial 1. The repair after the leaf delay meets the hops
into delayed leaves with the rest of their hold. In the first complete
derivative top the balance delayed 83 of 161 leaves and that repair
placed 431 buffers, against 38 of 168 and 423 in release 1.4.

First complete layouts
~~~~~~~~~~~~~~~~~~~~~~

These were the first layouts of all four levels with the final chain
order. Sign-off and the tops then found the faults of section "Closure
after the restitch", and the layouts that closed them replaced these.
The figures come from their DEFs, read in release 1.5's build folder
before that:

.. list-table::
   :header-rows: 1

   * - level
     - DEF MD5 sum
   * - strip partition
     - bf0a97a7c8254cef35d24eb990573fba
   * - derivative partition
     - e8e1501bc9bbb9245ca294e8f5f8dc4a
   * - strip top
     - 07e1a1f2e5f51807cc79880adfda5cab
   * - derivative top
     - e7e076d270d1f44b79da02e593598466

``make hold-classes`` against release 1.4's final layouts:

.. list-table::
   :header-rows: 1

   * - class
     - strip partition, 1.4
     - strip partition, 1.5
     - strip top, 1.4
     - strip top, 1.5
   * - memory inputs
     - 513
     - 525
     - 25
     - 46
   * - partition inputs
     - 0
     - 0
     - 0
     - 28
   * - scan-chain hops
     - 1,760
     - 93
     - 1,642
     - 107
   * - register pairs on one leaf
     - 111
     - 198
     - 46
     - 74
   * - partition outputs
     - 0
     - 0
     - 30
     - 8
   * - ports
     - 821
     - 618
     - 53
     - 63
   * - registers on other leaves
     - 5
     - 9
     - 122
     - 71
   * - other
     - 3
     - 1
     - 26
     - 49
   * - total (aim at most)
     - 3,213 (1,606)
     - 1,444
     - 1,944 (972)
     - 446

.. list-table::
   :header-rows: 1

   * - class
     - derivative partition, 1.4
     - derivative partition, 1.5
     - derivative top, 1.4
     - derivative top, 1.5
   * - memory inputs
     - 308
     - 197
     - 2
     - 50
   * - partition inputs
     - 0
     - 0
     - 544
     - 311
   * - scan-chain hops
     - 1,997
     - 85
     - 1,815
     - 166
   * - register pairs on one leaf
     - 128
     - 134
     - 121
     - 172
   * - partition outputs
     - 0
     - 0
     - 0
     - 0
   * - ports
     - 342
     - 391
     - 85
     - 60
   * - registers on other leaves
     - 10
     - 8
     - 156
     - 143
   * - other
     - 0
     - 0
     - 6
     - 20
   * - total (aim at most)
     - 2,785 (1,392)
     - 815
     - 2,729 (1,364)
     - 922

Every level meets its aim. The restitch's log in each of these builds
gives the chains' runs of one leaf and their summed flop-to-flop
distance:

.. list-table::
   :header-rows: 1

   * - level
     - flop-to-flop distance before and after (um)
     - runs of one leaf on the chains
     - buffers on hops, removed
   * - strip partition
     - 17,818, 16,498
     - 214
     - 893, 143
   * - derivative partition
     - 23,859, 17,790
     - 242
     - 1,103, 196
   * - strip top
     - 7,312, 10,003
     - 229
     - 65, 6
   * - derivative top
     - 11,344, 10,520
     - 200
     - 220, 27

Chain 11 of each partition holds 458 flops and chain 57 of each top 258,
as in release 1.4. At the strip top the scan wire grew by 37%, which was
not traced further.

The flow's own timing of these layouts, worst setup at SS and worst
hold at FF in ps. The partitions' figures come from
``reports/6_finish.rpt``, since their folders hold no
``logs/6_timing.log``, and the tops' from the extracted timing that the
flow prints after ``6_report``, worst over the flow's constraints and the
functional mode.

.. list-table::
   :header-rows: 1

   * - level
     - period
     - setup
     - hold
   * - strip partition
     - 800 ps
     - +21.86
     - +6.36
   * - derivative partition
     - 888 ps
     - +28.10
     - +8.83
   * - strip top
     - 800 ps
     - +7.8
     - +8.8
   * - derivative top
     - 888 ps
     - +38.0
     - +10.8

The final memory clock leads are given in the specification ("Hold-buffer
recovery", section "Memory clocks"). In the derivative partition
``u_power[1]`` went back to its leaf, since legalization had left it
outside the lead range, and ``u_power[0]`` ended at 25.3 ps at SS, 3.3 ps
past the range's top::

   Memory clocks: u_power\[1\].u_sram.u_macro/clk goes back to its leaf, since legalization left it outside the lead range
   Memory clocks: u_power\[0\].u_sram.u_macro/clk leads by 25.3 ps (slow) and 2.4 ps (fast)

Derivative top on intermediate views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A derivative top built on the derivative partition's views of the
out-and-back build, before the memory aim and the port buffer move,
missed setup at SS on the flow's extracted timing (build folder log
``l_grebe_auth_narrow2.log``)::

   Timing of 6_final with extracted parasitics
   Flow constraints, scan_en switching
   worst slack max -97.4
   worst slack min 9.5
   tns max -3697.4

The failing path is the statistics bank's read-modify-write, from
``u_stats_bank[2].u_bank.u_sram.u_macro`` through the adder to its
``wd_in[40]``, with four buffers that repair put on the bank's output for
wire length. The top's timing-driven placement had moved with the
partition's new timing views, and its placement estimate read +15.6 ps
against release 1.4's +68.5 ps. The first complete build, on the
partition views of its own step, read +38.0 ps. The derivative top's placement therefore follows
the partition's views, and how much margin it keeps against a change of
those views was not studied further. This is a risk for any later change
of the derivative partition.

What the closure did not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* This section holds no sign-off figure of the first complete layouts.
  The sign-off figures of the builds that followed are in section
  "Closure after the restitch".
* Only the strip partition went through every step. The derivative
  partition was built with the tree order, the out-and-back order, the
  memory aim and the final method, and the tops with the final method
  and on some intermediate views.
* The logs of the tree-order build, the whole-leaf build and the strip
  top builds that missed by 20.0 and 31.2 ps were not kept.
* The fall of the port class with the memory aim, the rise of 18 buffers
  with the port buffer move and the strip top's longer scan wire were not
  traced.
* Which leaves the derivative top's balance delayed against those that
  the estimate led with was read in one build only.
* ``u_power[0]`` of the derivative partition lies 3.3 ps past the lead
  range on the global route. Whether it stays within the 30 ps memory
  share on extraction is for the clock check and sign-off of the final
  layout.
* The derivative top's margin against a change of the partition's views
  was not studied.

Closure after the restitch
--------------------------

The first complete layouts met every hold-buffer aim on the flow's own
timing. Sign-off and the flow's timing of the partitions, and of the
tops built on their views, then found the six faults of the table below,
and each was fixed in the flow. Commit 31c90cf
holds the partitions' fixes and the memory drivers' Vt, commit e9e56f3
the tops' ingress wires and commit 6b923ac the hold count. The output
cones' Vt is set in ``flow/auth_port/power_recovery.tcl``. The
specification gives the method ("Hold-buffer recovery"). The build
folders keep the logs of the final builds only, and the figures of the
failing builds are those read when they ran.

.. list-table::
   :header-rows: 1

   * - fault
     - failing figure
     - cause
     - fix
     - final layouts
   * - equivalence of the derivative partition
     - 34 of 5,590 registers' next states differ
     - the restitch moved a repair buffer that also fed logic
     - the walk back from ``scan_out`` stops at a net with other loads
     - not yet read (sign-off running)
   * - a partition's ``scan_en`` port
     - electrical check, ``scan_en`` meets logic without a buffer
     - setup repair removed ``scan_en_chain_logic_buf``
     - dont-touch on the port's net
     - not yet read (sign-off running)
   * - ``scan_en`` tree of the partitions
     - view arcs 294 ps (strip) and 390 ps (derivative), strip top
       -62 ps on the route to ``u_port3`` at 800 ps
     - the repairs worked to the partition's loose 595 ps bound
     - flow bound of 480 ps from ``scan_en`` after the tree
     - view arcs 240.2 and 224.8 ps
   * - egress arcs of the strip partition
     - up to 52 ps longer than release 1.4's, strip top -33 ps at 800 ps
       (flow, extracted)
     - the Vt recovery slowed the output cones
     - output cones keep their Vt
     - longest arc 425.1 ps (release 1.4 402.4 ps)
   * - slew at a memory pin
     - 503 ps at ``u_seqcnt``'s write enable against 227 ps
     - a small gate over a long wire, no hold buffer in front of it
     - memory pin drivers keep their Vt, and a buffer beside the driver
       of each pin over 227 ps
     - 84 and 222 buffers placed
   * - ingress hold at the strip top
     - 652 hold buffers on ingress wires, setup -0.2 ps, then -4.6 ps at
       800 ps
     - the flow's reference register reads the ingress pins 2.6 to 16 ps
       nearer hold than sign-off
     - ingress wires out of the repairs on estimated wires
     - 256 ``route_holdN`` on the routed wires, 0 at the derivative top

The arcs are the first entry of each table of the slow view (SS),
rising for the outputs.

Scan outputs at the restitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The restitch finds the pin that feeds each ``scan_out`` port by walking
back from the port through buffers to the chain's last flop, and moves
that pin to the new last flop. In one derivative partition build a
repair buffer on that way also fed the old last flop's logic. It moved with its functional loads, which then
read the new last flop, and sign-off's equivalence check failed::

   34 of 5590 registers' next states differ from the synthesised netlist: u_collect.g_lane[0].u_lane.operand[125] ...

The walk now stops at a net that drives more than the way to
``scan_out``, so only the scan output's own wire moves. The restitch of
each final partition still moved 24 port buffers.

Scan enable tree
~~~~~~~~~~~~~~~~

In one partition build the setup repair's buffer removal took out
``scan_en_chain_logic_buf`` and put the test enables of two clock gates
(``u_collect.g_lane[0].u_lane.u_product_gate.u_icg`` and the same gate of
``g_lane[1]``) on the ``scan_en`` port. Sign-off's electrical check
failed::

   port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

A build with dont-touch on the logic buffer froze it at ``BUFx2`` and
slowed the tree, so that was dropped. The repairs now leave the port's
own net alone, and the buffers behind it stay free to size.

With the partition's own 595 ps bound from ``scan_en`` the repairs after
the tree let the ``scan_en`` tree slow until the views' setup arc on
``scan_en`` reached 294 ps in the strip partition and 390 ps in the
derivative's, against 252 and 313 ps in release 1.4. The top bounds its
route to each partition's ``scan_en`` pin by what that arc leaves of the
crossing bound, and the strip top's sign-off missed the route to
``u_port3/scan_en`` by 62 ps at 800 ps. The partitions' repairs after
the tree now work to ``SCAN_ENABLE_FLOW_BOUND = 480`` ps, release 1.4's
slowest ``scan_en`` path in the partition (417 ps at SS) with its flop's
setup, set in the flow after the constraints are read on the tree.
Sign-off keeps the partition's 595 ps. The views read:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` setup arc at SS
     - release 1.4
     - build with the 595 ps bound
     - final
   * - strip partition
     - 252.1 ps
     - 294 ps
     - 240.2 ps
   * - derivative partition
     - 313.0 ps
     - 390 ps
     - 224.8 ps

The final strip top's flow timing on extracted wires keeps 61.4 ps on
that route at 800 ps::

   u_port3/scan_en (auth_port)           441.16  379.79   61.37 (MET)

Egress arcs
~~~~~~~~~~~

The partition's own output budget at 800 ps is 494 ps, more than the
arcs that the top can take within its 444 ps budget, and the Vt recovery
slows the output cones up to the partition's budget. In one build the
strip partition's egress arcs grew by up to 52 ps against release 1.4.
The flop ``u_egress.tx_data[51]`` had taken RVT, with 151 ps from clock
to output against 109 ps at LVT, and its port buffer had moved one Vt
higher too. The strip top missed its 444 ps budget by 33 ps on the
flow's extracted timing. The recovery now keeps every cell of an output
port's cone back to its registers, and the final strip partition's
longest egress arc is 425.1 ps, against 402.4 ps in release 1.4.

The flow's extracted timing of the final strip top still misses at
800 ps on the egress outputs, from ``u_port1`` to ``tx1_data[95]`` with
the partition's arc at 477.1 ps on 23.4 fF, while sign-off's ``slack``
check on the same layout passes (below)::

   Timing of 6_final with extracted parasitics
   Flow constraints, scan_en switching
   worst slack max -30.2
   worst slack min 8.2
   tns max -353.4

The flow counts the output budget from the clock of
``u_install_engine.multiplier_z[106]``, 399.3 ps at SS. Sign-off's worst
setup over every path is +18.1 ps, so it reads this path at least 48 ps
better than the flow does. Why was not traced.

Memory pins
~~~~~~~~~~~

With fewer hold buffers in front of the memories, a ``NOR2xp33`` reached
``u_seqcnt``'s write enable over a long wire with 503 ps of slew, against
the 227 ps that the memories' views allow. The repairs do not hold a
macro's pins to that limit. The slew also slowed the partition's
``scan_en`` arc, which ends at a memory enable. The Vt recovery now keeps
every cell that drives a memory pin, and after hold repair at the clock
tree stage each memory input pin over ``MEMORY_PIN_SLEW = 227`` ps at SS
on the estimate gets a ``BUFx6f`` LVT beside its driver::

   Memory pins: 84 driven from a buffer beside their driver
   Memory pins: 222 driven from a buffer beside their driver

in the strip and the derivative partition. The final DEFs hold 84 and
220 cells named ``memory_pin_buf...``, and the later stages changed the
size or Vt of 1 of the strip's and 5 of the derivative's. They are slew
repeaters, not hold buffers, and ``make hold-classes`` does not count
them.

Ingress wires
~~~~~~~~~~~~~

The flow times an ingress input from the reference register that it
chose when the constraints were read on the tree, which puts the
partitions' ingress pins 2.6 to 16 ps nearer hold than sign-off does
(run record "Hold-buffer baseline", section "Partition inputs of the
derivative top"). In one build the strip top's repairs on estimated wires
put 652 hold buffers on its ingress wires, between the port buffers and
the partition pins. Two of them on ``rx3_bytes[1]`` cost the top its
setup at 800 ps, by 0.2 ps. A build that put the buffers in front of the
port buffer instead missed by 4.6 ps.

Both tops now keep every wire from a port through its port buffer to the
partition's input out of those repairs::

   Ingress wires: 1137 kept out of repair

The route stage's check (``route_hold.tcl``, 10 ps on the routed wires)
may still buffer such a wire, and lifts its dont-touch to do so. On the
final strip top it buffered 256 partition inputs, read at -0.3 to
10.0 ps of hold, 129 of them on ``u_port0``, 30 on ``u_port1``, 52 on
``u_port2`` and 45 on ``u_port3``::

   Route hold: u_port0/mask_data[100] at 7.4 ps, buffered
   Route hold: 0 partition inputs below 10 ps after repair

On the final derivative top it buffered none.

Hold count
~~~~~~~~~~

The route stage names its buffers ``route_holdN``, and ``make
hold-classes`` now counts them with the repairs' ``holdN``. On the final
strip top it gave 424 before the change, the ``holdN`` cells alone, and
now gives::

   hold classes: 680 hold buffers
   hold classes: 424 named holdN
   hold classes: 256 named route_holdN

``make hold-classes-bad`` was run again on the strip top and stopped on
its floorplan DEF as it must::

   Error: hold_classes.tcl, 44 no instance named holdN or route_holdN in .../build/grebe_auth/results/2_1_floorplan.def

The derivative top's count was made before this change. Its route stage
placed no buffer, so the count is the same.

Final layouts
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - DEF MD5 sum
   * - strip partition
     - 552967c42608d6d8a2df959ed1a692ad
   * - derivative partition
     - 98805c68fccb0aceb0c1ffa426cc46f6
   * - strip top
     - 613717cb9a863e548700d180fdee4c66
   * - derivative top
     - b9dbdb7fc34ce5e7ae1be34f818c0e01
   * - change stage's top, on the strip top
     - 4e9cac093e60774630e4f81307efbfb1

``make hold-classes`` against release 1.4's final layouts:

.. list-table::
   :header-rows: 1

   * - class
     - strip partition, 1.4
     - strip partition, 1.5
     - strip top, 1.4
     - strip top, 1.5
   * - memory inputs
     - 513
     - 540
     - 25
     - 27
   * - partition inputs
     - 0
     - 0
     - 0
     - 256
   * - scan-chain hops
     - 1,760
     - 85
     - 1,642
     - 95
   * - register pairs on one leaf
     - 111
     - 157
     - 46
     - 25
   * - partition outputs
     - 0
     - 0
     - 30
     - 0
   * - ports
     - 821
     - 588
     - 53
     - 47
   * - registers on other leaves
     - 5
     - 18
     - 122
     - 164
   * - other
     - 3
     - 2
     - 26
     - 66
   * - total (aim at most)
     - 3,213 (1,606)
     - 1,390
     - 1,944 (972)
     - 680

.. list-table::
   :header-rows: 1

   * - class
     - derivative partition, 1.4
     - derivative partition, 1.5
     - derivative top, 1.4
     - derivative top, 1.5
   * - memory inputs
     - 308
     - 213
     - 2
     - 1
   * - partition inputs
     - 0
     - 0
     - 544
     - 0
   * - scan-chain hops
     - 1,997
     - 88
     - 1,815
     - 113
   * - register pairs on one leaf
     - 128
     - 139
     - 121
     - 74
   * - partition outputs
     - 0
     - 0
     - 0
     - 0
   * - ports
     - 342
     - 442
     - 85
     - 65
   * - registers on other leaves
     - 10
     - 9
     - 156
     - 51
   * - other
     - 0
     - 0
     - 6
     - 0
   * - total (aim at most)
     - 2,785 (1,392)
     - 891
     - 2,729 (1,364)
     - 304

Every level meets its aim. The first complete layouts held 1,444, 446,
815 and 922. At the derivative top the routed balance delayed 58 of 163
leaves, and the repair after it placed 42 buffers, against 83 of 161 and
431 in the first complete layout. The derivative partition's port class
rose from 391 to 442 and the strip top's "other" class from 49 to 66,
which was not traced.

Cells and standard-cell area leave out fill, decap and tap cells. They
were summed from the kit's LEF sizes of each DEF's cells by a script
outside the project:

.. list-table::
   :header-rows: 1

   * - level
     - cells, 1.4
     - cells, 1.5
     - area, 1.4 (um2)
     - area, 1.5 (um2)
   * - strip partition
     - 36,910
     - 34,913
     - 5,334.1
     - 5,191.7
   * - strip top
     - 20,230
     - 19,102
     - 2,714.8
     - 2,630.4
   * - derivative partition
     - 36,567
     - 34,726
     - 5,326.8
     - 5,196.7
   * - derivative top
     - 26,001
     - 24,219
     - 3,208.9
     - 3,093.4

The restitch logs of the final builds:

.. list-table::
   :header-rows: 1

   * - level
     - flop-to-flop distance before and after (um)
     - runs of one leaf on the chains
     - buffers on hops, removed
     - port buffers moved
   * - strip partition
     - 17,818, 16,498
     - 214
     - 893, 143
     - 24
   * - derivative partition
     - 23,859, 17,790
     - 242
     - 1,103, 196
     - 24
   * - strip top
     - 7,338, 10,258
     - 209
     - 62, 7
     - 1
   * - derivative top
     - 11,570, 10,477
     - 201
     - 204, 23
     - 0

The memory clock leads of both partitions equal those of the first
complete layouts. The twelve ``scan_out`` arcs of the strip partition's
slow view read 315.9 to 370.7 ps (release 1.4 310.5 to 364.0 ps), and
the derivative partition's 320.1 to 412.0 ps (release 1.4 319.3 to
365.1 ps), the longest on ``scan_out[7]``.

The flow's own timing of the final layouts, read as for the first
complete layouts, in ps:

.. list-table::
   :header-rows: 1

   * - level
     - period
     - setup, first complete and final
     - hold, first complete and final
   * - strip partition
     - 800 ps
     - +21.86, +15.13
     - +6.36, +8.68
   * - derivative partition
     - 888 ps
     - +28.10, +36.17
     - +8.83, +9.96
   * - strip top
     - 800 ps
     - +7.8, -30.2
     - +8.8, +8.2
   * - derivative top
     - 888 ps
     - +38.0, +36.1
     - +10.8, -4.1

The derivative top's -4.1 ps is the flow's hold at FF on the egress
output ``tx2_data[43]`` from ``u_port2``, whose wire to its port buffer
the repairs leave alone.

Sign-off ran its ``slack`` check alone on the tops (``signoff run --only
slack`` into ``signoff/tmp_top_slack``, ``tmp_top888_slack`` and
``tmp_topn_slack`` of the build folder, each PARTIAL since every other
check was left out):

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - setup at SS
     - hold at FF
   * - ``grebe_auth_1250``
     - final strip top
     - +18.1 ps
     - +7.7 ps
   * - ``grebe_auth``
     - an earlier strip top build
     - +52.3 ps
     - +5.8 ps
   * - ``grebe_auth_narrow``
     - final derivative top
     - +40.7 ps
     - +7.1 ps

The strip top at 888 ps was not timed on its final layout. The global
route's overflow, from the stage's final congestion report and after its
repair, was 14 and 2 tracks in the strip partition, 866 and 742 in the
derivative partition, 3 and 9 at the strip top and 353 and 1,333 at the
derivative top. The detailed router reported no violation on any level.

Not checked after the restitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The whole sign-off of the final layouts in the six configurations was
  running when this was written, and no figure of it is given here.
  Equivalence, the electrical check and the port budgets of the final
  layouts are therefore not yet read.
* The flow's extracted timing of the final strip top misses setup at
  800 ps by 30.2 ps on the egress outputs, and that of the derivative top
  misses hold at FF by 4.1 ps on ``tx2_data[43]``, while sign-off's
  ``slack`` check passes both. The gaps were not traced.
* The route stage times the ingress inputs with the flow's reference
  register too, so its 256 buffers on the strip top may partly answer
  the same error. Sign-off's hold at those pins without them was not
  read.
* The slew at the memory pins after the global route's repairs was not
  read on the final layouts, and the changes to 7 of the memory pin
  buffers there were not traced.
* The rise of the derivative levels' global route overflow, the
  derivative partition's ``scan_out[7]`` arc and the changes of the port
  and "other" classes were not traced.
* The strip top at 888 ps was timed only on an earlier build.
* The builds that failed left no log, and their figures were read when
  they ran.
