grebe_auth_narrow trial placement
=================================

These runs placed the narrow-slot top on the synthesized top netlist of
release 1.3 and the narrow partition's trial views
(``build/auth_port_narrow/ci/results``), written from the partition's
global placement. The abstract is 198.072 x 89.1 um. Its timing views
have no clock tree, so every timing figure below is an estimate with
ideal clocks. Each run was ``make place-grebe_auth_narrow`` and
``make route-estimate-grebe_auth_narrow`` on 4 threads pinned to cores 4
to 7, with ``NARROW_PORT_RESULTS`` at the trial views and
``NARROW_WORK`` at a trial folder under ``build/grebe_auth_narrow``. A
run from the netlist to the route estimate took about a minute.

Outline
-------

Run 1 had the first outline, 922.32 x 103 um, sized for a partition of
197.856 um. The trial partition is 198.072 um wide, and the floorplan
stopped::

   Bus band 10.81 um, west region 110.53 um wide
   [ERROR FLW-0903] Bank pair channel is 10.29 um with 5.89 um of rows, under 6.0 um

Each micrometre of partition width takes four from the west region. The
die is now 924 um long, which gives pair channels of 11.05 um with
6.65 um of rows. It keeps 18 bump columns, since a column at x = 925 um
needs a die of at least 935 um.

Install engine in the band
--------------------------

Run 2 held the band over the partitions to 30% of cells in global
placement, as the strip does. The install engine spread along the band
from x = 106 to 518 um (middle 80% of its 755 cells), and the AHB-Lite
slave from x = 68 to 170 um. The global route estimate overflowed::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          3854272        690636           17.92%             9 /  3 / 4651

The tightest place was the band over ``u_port0`` at x = 221 um. That is
the case of review finding N-3: the band over ``u_port0`` and
``u_port1`` took the engine's logic as well as the buses. Run 3 holds
the band there to 10% (``BAND_DENSITY`` in ``narrow.mk``). The slave and
the crossing moved into the logic column and the band over the banks,
and the overflow fell to 79 tracks, all on edges with free tracks, at
the south-west corner of ``u_port0`` where its ingress pins meet their
buffers. The engine still reaches x = 394 um, because it drives the four
install hops directly.

Install engine out of the band
------------------------------

Runs 5 to 8 took the trial views with the partition's clock pin given
the capacitance of a built tree (12 fF, against 910 fF of unbuffered
clock pins in the trial views) and a latency file of zeros (see below).
At 2% (run 5) the engine stayed in the west region, from x = 26 to
110 um, but the placer pushed the cells that the band refused into the
port buffer rows under ``u_port0``, and the estimate overflowed by 3,289
tracks there (x = 100 to 180 um, y under 20 um). At 5% (run 6) the
engine reached x = 316 um and the rows under ``u_port1`` overflowed by
385 tracks. Run 7 also holds the rows under the partitions to 1% of
cells in global placement (``PORT_ROWS_DENSITY``), with the band at
10%, and run 8 with the band at 5%. Run 8 keeps the engine within
x = 26 to 111 um, and the estimate overflows by 16 tracks, all on edges
with free tracks, over the banks. The spare groups over the engine's
registers fell from 24 to 5 with it (17 groups in all, 1.75% of the
instances, against 32 groups and 3.15% in run 7).

Scan enable bound of the trial views
------------------------------------

Runs 2 and 3 read the memory clock latency of release 1.3's partition
(run 13, 246.6 ps), since the trial views' clock latency file comes from
an unbuffered clock (916.6 ps). The route to ``u_port0`` then missed::

   641.40  641.40   max_delay
  -463.52  177.88   library setup time
                    -107.04   slack (VIOLATED)

The trial view's setup time on ``scan_en`` (463.5 ps) is the whole
partition ``scan_en`` tree, timed with ideal clocks, so it must be paired
with a memory latency of zero. Run 4 reads a latency file of zeros for
the trial views, which bounds the route at 888 ps and leaves it
888 - 463.5 = 424.5 ps. The final views give the bound from the
partition's routed clock tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS, placed (ps)
     - hold WNS, placed (ps)
     - overflow (tracks)
     - setup WNS on global routes (ps)
   * - 1
     - die 922.32 um
     - floorplan stopped
     -
     -
     -
   * - 2
     - die 924 um, band at 30%, run 13's latency
     - -107.0 (``scan_en`` route), -6.5 functional
     - -6.5
     - 4,651
     - -83.9
   * - 3
     - band at 10%
     - -107.0 (``scan_en`` route), -6.5 functional
     - -5.9
     - 79
     - -77.8
   * - 4
     - zero latency for the trial views
     - +70.3
     - -4.8
     - 23
     - +32.7
   * - 5
     - band at 2%
     - +30.0
     - -3.2
     - 3,289
     - -30.1
   * - 6
     - band at 5%
     - +70.3
     - -3.2
     - 385
     - -15.5
   * - 7
     - band at 10%, rows under the partitions at 1%
     - +40.0
     - -3.9
     - 19
     - -96.4
   * - 8
     - band at 5%, rows under the partitions at 1%
     - +70.3
     - +6.1
     - 16
     - +19.4

Hold is before any hold repair, with ideal clocks, at the fast corner.
Run 8's settings (``BAND_DENSITY`` 5 and ``PORT_ROWS_DENSITY`` 1) are the
derivative's. In run 4 the ``scan_en`` routes keep their 424.5 ps bound:

.. list-table::
   :header-rows: 1

   * - pin
     - route (ps)
     - slack (ps)
   * - ``u_port0/scan_en``
     - 302.8
     - +121.7
   * - ``u_port1/scan_en``
     - 215.0
     - +206.3
   * - ``u_port2/scan_en``
     - 227.0
     - +194.3
   * - ``u_port3/scan_en``
     - 313.3
     - +111.2

Every band hop keeps at least +105.7 ps at the slow corner (the reset
stage of ``g_east[1]`` into ``u_port1``), so ``band_stage`` keeps its
stage count. The westward hops are about 207 um long, and their worst
paths keep +132.5 ps (credits into ``g_west[1]``).

The first IR analysis (``make ir-grebe_auth_narrow``, partitions as
30 mW current sources, the plan's power) reads 0.92% on VDD and 1.63% on
VSS, against the top's 2.1% share. The VSS peaks stand over the
partitions' centres, midway between two VSS columns, and at the
north-west corner, 75 um from the first VSS column.

.. image:: ../doc/img/grebe_auth_narrow_congestion.png
   :width: 100%

The picture is the RUDY wire density of run 4's placement, which the
open tools draw without a global route. The blocks read full because
they obstruct M1 to M6.

Clock tree and routing on the trial views
-----------------------------------------

Run 4 went on to the clock tree. With the trial views' 910 fF clock pin
the tree was 36 levels deep, with 675 ps of slew at a register and the
top's registers at 788 to 812 ps, so the tree stage was not judged on
these views. With the 12 fF pin the top's registers came out at 438 to
453 ps at SS with the band at 10%, and at 422 to 446 ps with run 8's
settings, with the partition pins 8.8 ps apart. Global routing of the
first of these stopped, with no access point for 1,074 partition pins,
all of ``u_port1`` and ``u_port2``. The narrow partition has the pins of
its long edges on M3, whose pitch is 0.036 um, and the strip's 0.192 um
grid for the partitions' corners put ``u_port1`` and ``u_port2`` off
those tracks. The left edges now sit on a 0.576 um grid
(``PARTITION_GRID_X`` in ``narrow.mk``), and the channels grow from 4.49
to 4.68 um. The trial views then asked for hold repair at 2,278
partition inputs, as their arcs have no clock tree behind them, and the
3,843 hold buffers under the partitions overflowed global routing (1,918
tracks at x = 800 um). That was left to the final views, on which hold
repair found 1,167 endpoints.

What was not checked
--------------------

The trial views have no clock tree, so clock skew, hold after repair and
the real ``scan_en`` bound are not measured here. The IR figures rest on
the plan's power and not on the workload. The congestion picture is an
estimate of wire density, not the flow's global route.
