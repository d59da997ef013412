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

This record is trial 1 of the fix, commit 9a98498. It changes the chain
order alone and keeps release 1.4's hold repair margins (11 ps in the
partitions, 10 ps at the tops), so the figures show what the order does.
The margins of commit 49f5026 came later and were not part of the trial.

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

Fix
---

After the clock tree is built and the constraints are read on it, and
before setup repair, ``flow/common/scan_restitch.tcl`` traces every chain
of the level from its ``scan_in`` port and stitches the chains again by
clock leaf (specification, "Hold-buffer recovery"). The partitions take
the clock tree order, which walks the tree depth first with each leaf's
flops together. The tops take loops of whole leaves out from the west
edge and back. No cell moves, and the ``scan_en`` tree of the first stitch
stays. The strip partition's log::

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
taken the loop order since.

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
  predicted 23. Which leaves differ was not read.
* Release 1.4's derivative partition folder holds no global route timing
  log, so that stage has no before figure.
* The strip partition's count after the clock tree, 1,081, is the sum of
  the hold repair's insertion counts in the logs up to that stage. Its split by class (31 on scan
  hops) was read in a session whose report is not kept in the trial
  folder.
