grebe_auth placement with the reshaped partition
================================================

The narrow install bus and count response (design review row D-2) take
about 290 wires out of the band, and the partitions' scan ports now stand
on the south edge under each partition (row D-3). The partition is made
narrower and taller to keep its 52% in the 744 x 124 um strip. These runs
prepare and then place the top for that shape. Timing is at the slow
corner with the constraints' 5% derate and 27 ps uncertainty, in
functional mode with ``scan_en`` held low, and with ideal clocks unless a
clock tree is named. Every run used 4 threads pinned to cores 4 to 7.

Trial on the old abstract
-------------------------

Until the reshaped partition's abstract existed, runs A to C used the
partition's trial abstract (154.98 x 106.92 um, written from its trial
netlist with the wide install bus) on an outline shrunk to the new band
and west region, in ``build/grebe_auth/trial_taps`` and ``trial_low``::

   make place-grebe_auth TOP_WORK=$PWD/build/grebe_auth/trial_taps \
     PORT_LEF=... PORT_LIB=... PORT_LIB_FAST=... \
     TOP_EXTRA="DIE_AREA='0 0 735 118.6' CORE_AREA='0.54 0.54 734.472 117.99'"

The band is then 10.49 um high, the west region 95.94 um wide and each
bank pair channel 13.99 um. The top netlist is the one of 21:59 (10,392
cells before the scan swap). None of these figures stands for the real
partition. They decided the scripts only.

Taps in short rows
~~~~~~~~~~~~~~~~~~

The floorplan used to stop when a pair channel kept less than 14 um of
rows, on the belief that a shorter row beside a macro gets no tap. In run
A the rows of the first pair channel were 9.50 um long, and the tap step
put a tap cell at both ends of each of them, because the platform's end
cap is the tap cell::

   ROW_147_2 at (19.494, 40.23), 9.504 um long
   taps at x = 19.494 and 28.890 on every row from y = 40.23 to 100

After the clock tree each pair channel held 298 and 357 um2 of cells (bank
logic and hold buffers). The check now asks for 6 um of rows, which holds
that at the placement density of 0.70.

Banks on the south edge
~~~~~~~~~~~~~~~~~~~~~~~

In run A the banks stood at the top of the west region, level with the
partitions, and the install engine (755 cells) went into the band over
partition 0 (x = 95 to 193 um). The global route overflowed there, all of
it horizontal and in the band::

   [INFO GRT-9011] Tightest area (150.5, 112.9) (152.8, 115.1) um: 110% of
   what detailed routing can fill; 0.6% of the die is above 100%.

Run B stood the banks on the south edge instead. The rows above them then
meet the band at its full height, the engine and the arbiter move there,
and the remaining overflow lies where the band leaves the west region
(x = 100 to 110 um)::

   [INFO GRT-9011] Tightest area (100.3, 108.3) (102.6, 110.6) um: 104% of
   what detailed routing can fill; 0.0% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - figure
     - run A, banks at the top
     - run B, banks on the south edge
   * - WNS, functional, slow corner
     - +33.1 ps
     - +44.2 ps
   * - hold WNS, fast corner, ideal clocks
     - -12.9 ps
     - -7.8 ps
   * - global route overflow
     - 1,861 tracks
     - 108 tracks
   * - IR drop at 150 mW, VDD
     - 1.89%
     - 1.80%
   * - IR drop at 150 mW, VSS
     - 1.69%
     - 1.46%

Clock tree stage
~~~~~~~~~~~~~~~~

Run C built the clock tree on run A (``make cts-grebe_auth``). The banks
left the tree while it was built and then hung on tree nets 16.8 to 22.7 ps
ahead of the earliest register at the slow corner. The top's registers
were clocked from 721.9 to 753.6 ps at the slow corner, 32 ps apart, over
the top's 20 ps share of the skew budget. The trial abstract has no clock
latency of its own, so its partition pins (651 to 668 ps) say nothing of
the real balance.

Placement on the reshaped partition
-----------------------------------

The partition's routed views of 22:37 (158.868 x 110.7 um, scan ports on
its south edge) were copied to ``build/grebe_auth/views_2237`` and named
in ``PORT_LEF``, ``PORT_LIB``, ``PORT_LIB_FAST`` and ``PORT_GDS``, so that
a rebuild of the partition could not change them during the runs. The
committed 744 x 124 um outline then gives a band of 12.11 um, a west
region of 89.60 um and pair channels of 10.82 um (6.42 um of rows). The
top netlist is the one of 21:59. Every run below is
``make route-estimate-grebe_auth`` followed by ``make ir-grebe_auth``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS, functional, slow (ps)
     - global route overflow (tracks)
     - IR drop VDD, VSS
   * - 1
     - banks on the south edge, as in run B
     - +16.2
     - 1
     - not run
   * - 2
     - band over the partitions held to 30% of cells, density 0.65
     - +27.0
     - 0
     - 1.96%, 2.42%
   * - 3
     - banks level with the partitions again
     - +54.8
     - 0
     - 1.51%, 1.45%
   * - 4
     - the top's own chains stitched
     - +78.6
     - 1
     - not run
   * - 5
     - four free sites after each band register
     - +49.3
     - 0
     - 1.53%, 1.52%

In run 1 the only overflowing edge stood where the band leaves the west
region, and trials at densities of 0.60 to 0.75, or with a cell padding in
global placement, moved that edge around (1 to 1,219 tracks) without
clearing it. The logic that the placer spread into the band over
partition 0 took the horizontal tracks there, since the partitions close
M2 to M6 below the band. A partial blockage over the band of each
partition, held to 30% in global placement and taken out after it, cleared
the overflow at densities of 0.60, 0.65 and 0.75 alike. Created before
the band registers were legalized, the same blockage had pushed them out
of their rows and the overflow rose to 7,672 tracks, so it is created
after they are fixed.

With the blockage the logic gathered at the top of the west region, above
the banks, where VSS dropped 2.42% (run 2), over the top's 2.1%. With the
banks level with the partitions again (run 3), that logic sits in the rows
under the banks, next to the lower bump row, and both rails stay near
1.5%.

Stitching the top's chains (run 4) left a single M2 edge over by one
track among the densely packed band registers. Four free sites after each
register (run 5) cleared it::

   Total          3487071        430013           12.33%             0 /  0 /  0

Run 5 was the placement of record until the port buffers of run 10. Its
functional timing at the slow
corner, with ideal clocks, is +49.3 ps for setup (scan ports included) and
-4.9 ps for hold. With the flow's constraints, where ``scan_en`` switches,
the worst path is ``scan_en`` to ``u_port3/scan_en`` at +11.2 ps. Before
the chains were stitched, the whole of ``scan_en`` was one net and that
path missed by 51.1 ps.

The sign-off sources are in ``build/grebe_auth/ir/power_sources.toml``:
320 points on M9 for VDD and 280 for VSS, 20 a bump. They depend on the
die and the bump map only, so every run on this outline gives the same
file.

Clock tree, routing and GDS
---------------------------

Run 6 took run 5 to the merged GDS (``make final-grebe_auth``). The tree
put the partition pins at 199 to 221 ps and the top's registers at 446 to
477 ps at the slow corner, and the banks 22 to 24 ps ahead of the earliest
register. Functional timing after the tree was +16.2 ps setup and -4.1 ps
hold. The stock repair after global routing then repaired hold with
``scan_en`` free and inserted 4,181 hold buffers, and the final layout
missed setup by 212.7 ps, on ``scan_out`` ports.

Run 7 repaired on the global routes with ``grt_repair.tcl`` (hold once with
``scan_en`` low and once high). It still missed by 213.5 ps, because hold
buffers went onto the wires from the partitions' ``scan_out`` pins to the
top's ports, which have no row near them::

   604.33  825.31 ^ u_port0/scan_out[2] (auth_port)
    76.98  902.29 ^ hold10595/Y (BUFx2_ASAP7_75t_L)
   ...
   -163.81   slack (VIOLATED)

Run 8 keeps those 1,784 port wires as they are. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
   * - global route after the tree, before and after repair
     - 3 and 9 overflowing tracks, in the band over the banks
   * - router violations
     - 0
   * - setup WNS, functional, slow, extracted (flow report)
     - +61.2 ps
   * - hold WNS, functional, extracted (flow report)
     - -13.2 ps slow, -2.7 ps fast, ``rx0_bytes[0]`` to ``u_port0``
   * - partition pins, slow corner
     - 198.7 to 221.0 ps (chains of 0 to 2 buffers)
   * - top registers, slow and fast corner
     - 446.4 to 476.8 ps, 226.7 to 254.3 ps
   * - banks ahead of the earliest register, slow corner
     - 22.3 to 24.1 ps

The tree spreads the top's registers over 30 ps at the slow corner, over
the top's 20 ps share of the skew budget, and the partition pins over
22 ps, over their 20 ps. Taking each partition's sinks at its pin plus the
172 to 242 ps that its slow view gives, the spread through the hierarchy
is about 106 ps at the slow corner, over the 100 ps limit. That figure
rests on the views, since no flat skew script exists yet.

Run 9 builds the tree with sink clusters of at most 30 um
(``CTS_CLUSTER_DIAMETER``), which narrows the top's registers from 30.4 to
24.5 ps at the slow corner and the partition pins from 22.3 to 15.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - top registers, slow corner (ps)
     - 446.4 to 476.8
     - 429.8 to 454.3
   * - partition pins, slow corner (ps)
     - 198.7 to 221.0
     - 173.9 to 189.0
   * - global route after the tree, before and after repair (tracks)
     - 3 and 9
     - 16 and 9
   * - router violations
     - 0
     - 0
   * - setup WNS, functional, slow, extracted (flow report)
     - +61.2 ps
     - +70.9 ps
   * - hold WNS, functional, extracted (flow report)
     - -13.2 ps slow, -2.7 ps fast
     - -8.7 ps slow, -0.2 ps fast

Run 9 was the layout of record until the port buffers of run 10. It held
19,043 top cells (2,549 um2) besides taps, fill and decaps, against 11,761
at placement, and ``make ir-grebe_auth IR_STAGE=6_final`` on it gave drops
of 1.45% (VDD) and 1.43% (VSS) with the plan's power, from the same
sources.

Sign-off
--------

``signoff run signoff/grebe_auth.toml --only slack,electrical,clocks
--out build/signoff/top-timing -D port_views=build/grebe_auth/views_2237``
ran on runs 8, 9 and 12. The reports of runs 8 and 9 are kept in
``build/signoff/top-timing-run8`` and ``top-timing-run9``, that of run 12
in ``build/signoff/top-timing``. On run 9::

   OPEN  electrical   12 of 13 items passed
         fail port_buffers: 1836 ports meet logic with no buffer or pad between
   OPEN  slack        38 of 42 items passed
         fail hold/func/SS: -0.25542 ns, scan_en to u_stats_arbiter...bytes_held[4]/SE
         fail hold/shift/SS: -0.003488 ns, rx2_bytes[0] to u_port2/rx_bytes[0]
   PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - setup slack, functional, SS
     - +30.6 ps
     - +42.4 ps
   * - hold slack, functional, SS
     - -257.1 ps
     - -255.4 ps
   * - hold slack, shift, SS
     - -9.5 ps
     - -3.5 ps
   * - clock skew, clock slew (sign-off's figures)
     - 37.4 ps, 30.4 ps
     - 37.6 ps, 28.9 ps
   * - clocks group
     - all checks passed (the group failed only on a pending row)
     - passed

Setup met in every mode and corner. The worst functional path at SS is
``scan_en`` to ``u_port3``, which the constraints bound to one core period.
The functional hold misses at all three corners come from ``scan_en``,
whose input delay the constraints put at the ideal clock edge, so on the
built tree every SE pin misses by about the tree's latency. The shift-mode
hold misses lie on ingress wires, which stand unbuffered.

The port buffer check fails because the flow inserted no port buffers
(``DONT_BUFFER_PORTS``). The next section takes that up.

Port buffers
------------

Sign-off asks for a buffer between each port and the logic behind it, and
no row lay under the partitions. Two trials put two rows there, at the
cost of 1.5 um of band. With the stock port buffers the global route
overflowed by 9,441 tracks in those rows and setup missed by 163.3 ps.
With each buffer fixed on the free site nearest to its port
(``port_buffers.tcl``) it overflowed by 8,327 tracks and missed by
95.3 ps, because where the ingress pins stand closer than a buffer is wide
the buffers spread sideways into rows only 0.54 um high. Three rows still
overflowed by 5,526 tracks.

Run 10 takes four rows (1.08 um), raises the core top from 123.39 to
123.66 um, stands the banks 4.32 um under the partitions' tops, so that
the band over the west region, where every band wire ends, is taller, and
starts the west hops' register rows 2 um above the banks. The band over
the partitions is then 10.27 um, and the placement's global route estimate
has no overflowing track, with every one of the 1,901 switching ports
buffered beside its pin. Without the lower banks and the west rows it
overflowed by 21 and 7 tracks.

Hold repair could now reach the port wires, and on the egress it went too
far: run 10 ended at -31.9 ps of setup, on ``tx`` ports of partitions 0 to
2 behind eight hold buffers each::

   398.22  576.12 v u_port2/tx_data[13] (auth_port)
    33.25  609.37 v hold1579/Y (BUFx2_ASAP7_75t_L)
   ...
    36.30  813.60 v port_buf_tx2_data_13_/Y (BUFx4_ASAP7_75t_L)
   -31.85   slack (VIOLATED)

The partition clock search had not seen those outputs, since the ports now
sit behind buffers. Run 11 follows the outputs through their buffers
(-21.5 ps), and run 12 also keeps the 648 wires from partition outputs to
their port buffers out of hold repair.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 12
   * - bus band
     - 12.11 um
     - 10.27 um
   * - global route estimate at placement
     - 0
     - 0
   * - global route after the tree, before repair
     - 16 tracks
     - 4 tracks
   * - router violations
     - 0
     - 0
   * - setup WNS, functional, slow, extracted (flow report)
     - +70.9 ps
     - +44.9 ps
   * - hold WNS, functional, extracted (flow report)
     - -8.7 ps slow, -0.2 ps fast
     - +3.6 ps slow, +8.9 ps fast
   * - partition pins, slow corner
     - 173.9 to 189.0 ps
     - 213.7 to 227.0 ps
   * - top registers, slow corner
     - 429.8 to 454.3 ps
     - 441.7 to 465.6 ps
   * - IR drop at placement, VDD and VSS
     - 1.53%, 1.52% (run 5)
     - 1.47%, 1.42%

Run 12 is the layout of record, in ``build/grebe_auth/results``. It holds
20,118 top cells (2,676 um2) besides taps, fill and decaps, 2,480 of them
hold buffers and 1,901 port buffers. At placement its functional timing
with ideal clocks is +48.0 ps for setup at the slow corner and -7.9 ps for
hold at the fast one. Taking
each partition's sinks at its pin plus the 172 to 242 ps of its slow
view, the clock spread through the hierarchy is about 83 ps at the slow
corner (386 to 469 ps), against about 108 ps in run 9. That rests on the
views, since no flat skew script exists yet.

Sign-off of run 12::

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row grebe_auth:electrical: remove the row
   OPEN  slack        39 of 42 items passed
         fail hold/func/SS: -0.27445 ns, scan_en to u_stats_arbiter...bytes_held[11]/SE;
              103 of 10683 endpoints miss
   PASS  clocks       16 of 16 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 12
   * - setup slack, functional, SS
     - +42.4 ps
     - +27.5 ps (``scan_en`` to an arbiter register)
   * - hold slack, functional, SS
     - -255.4 ps (``scan_en``)
     - -274.5 ps (``scan_en``)
   * - hold slack, shift, SS
     - -3.5 ps
     - +5.2 ps
   * - port buffer check
     - 1,836 ports fail
     - passes
   * - clock skew, clock slew (sign-off's figures)
     - 37.6 ps, 28.9 ps
     - 36.6 ps, 24.2 ps

Every electrical check passes; the group fails only on its pending row. Setup meets in every mode and corner. Every functional hold miss starts at
``scan_en``; the worst paths of the fabric clock meet by 28.5 ps.

The layout groups ran on run 12 as well (``--only
placement,macros,grid,routing,antenna --out build/signoff/top-layout``).
Every check of theirs passed, and each group failed only on its own
pending row::

   FAIL  placement    4 of 5 items passed
         fail pending/*: nothing fails under the pending row grebe_auth:placement: remove the row
   figures: die_area_um2=92256 core_area_um2=91470 cell_area_um2=2675.6 wire_length_um=2.5122e+05

Checks seen failing
-------------------

Each check of the top's scripts that these runs added or changed stopped a
run on a bad input:

* FLW-0902, the band height, with the core top lowered to 120.42 um::

     [ERROR FLW-0902] Bus band is 9.14 um, under 10.0 um: the partition is too tall for the strip

* FLW-0903, the pair channel, on the partition of 166.428 um::

     [ERROR FLW-0903] Bank pair channel is -4.54 um with -8.94 um of rows, under 6.0 um

* FLW-0933, a partition's scan ports, with ``scan_out[47]`` taken out of
  the placed design before ``pins.tcl``::

     [ERROR FLW-0933] Partition 3 has 23 scan ports at the top, not 24

* FLW-0943, the band blockages, with global placement run at another
  ``BAND_DENSITY`` than the tap stage::

     [ERROR FLW-0943] Expected 4 band blockages after global placement, found 0

* FLW-0951, the banks, with one bank taken out before ``cts_detach.tcl``::

     [ERROR FLW-0951] Expected 4 statistics banks, found 3

* FLW-0944 and FLW-0945, the port buffers, with a cell name that the
  libraries lack and with every row taken out before ``port_buffers.tcl``::

     [ERROR FLW-0944] No cell BUFx99_ASAP7_75t_L for the port buffers
     [ERROR FLW-0945] No free site for the buffer of port ahb_addr[0]

FLW-0952 (no tree net near a bank) was not seen failing.

What failed or was not checked
------------------------------

* Functional hold fails at every corner on ``scan_en`` to the SE pins, by
  274 ps at SS, because the constraints put its input delay at the ideal
  clock edge. Nothing else misses in the slack group of run 12.
* The pending rows of the top's clocks, electrical, placement, macros,
  grid, routing and antenna groups now fail sign-off by passing; they are
  not part of the top's files.
* The global route after the clock tree overflows by 4 tracks in the band
  over the banks, where the placement estimate has none; the router ends
  with no violations.
* The top's registers spread over 23.9 ps at the slow corner, over the
  top's 20 ps share of the skew budget. The spread through the hierarchy
  (about 83 ps) is an estimate from the partition's views.
* FLW-0952 (no tree net near a bank) was not seen failing on a bad input.
* Of sign-off, only the slack, electrical, clocks, placement, macros,
  grid, routing and antenna groups were run. DRC, LVS, IR, power and the
  other groups were not run on this layout.
* The IR figures come from the placed layout with the plan's power, and
  are estimates. The figures of the memories and the partition rest on
  typical-only memory views and on the partition's abstract.
