Top floorplan of the narrow-slot derivative
-------------------------------------------

The narrow-slot derivative holds the same four partitions and the same
top logic as the strip, in a slot of at most 105 um by 960 um. The
partitions stand in a row along the south edge, ``u_port0`` in the west,
with the port buffer rows under them and the bus band over them. The
statistics banks stand east of a logic column at the west edge, which
takes the logic that stood under the banks in the strip. You build the
derivative with the strip's scripts in
``flow/grebe_auth/`` and the settings of ``flow/grebe_auth/narrow.mk``,
which includes ``config.mk`` and changes only what the slot needs. The
targets end in ``-grebe_auth_narrow`` (for example
``make place-grebe_auth_narrow``) and run the strip's targets in
``build/grebe_auth_narrow`` on the narrow partition's views
(``build/auth_port_narrow/results``) with the 888 ps constraints.

.. image:: ../img/grebe_auth_narrow_final_place.png
   :width: 100%

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - die
     - 924 x 103
     - height and length as below, inside the slot's 105 x 960
   * - core
     - (0.54, 0.54) to (923.4, 102.6)
     - two rows of margin at the bottom, the core top on a row boundary
       0.4 um under the top edge
   * - partition
     - 198.072 x 89.1
     - read from the partition's abstract
   * - port buffer rows
     - 1.08 high
     - four rows under the partitions, then a 1 um halo
   * - bus band
     - 10.81 high
     - core top less the partitions' top edge at 91.788
   * - partition channels
     - 4.68
     - 4.32 plus the snap of each left edge to a 0.576 um grid
   * - west region
     - 111.49 wide
     - logic column, banks and their channels, as below

The height is the partition's 89.1 um, the port buffer rows and their
halo (2.15 um above the bottom margin), and a band of about 10.8 um,
which gives 102.6 um of core and a die of 103 um. The band carries the
same wires as the strip's 10.27 um band. The length is the four
partitions with their channels (806.3 um), the four banks with 1.08 um
between the pairs (68.0 um), two pair channels of 10.77 um and the logic
column of 22 um, with the margins. The floorplan stops
with an error when the band falls under 10 um, and when a pair channel
keeps less than 6 um of rows. The pair channels keep 0.37 um of rows
over that floor, so a wider partition needs a longer die.

The partitions stand at x = 116.352, 319.104, 521.856 and 724.608 um,
all R0, with their south edge at y = 2.688 um. ``u_port3`` stands
0.72 um from the core's east edge and the others follow westward at the
channel pitch. The narrow partition has the pins of its long edges on
M3, so each left edge sits on a 0.576 um grid
(``PARTITION_GRID_X``), common to the M3 pitch of 0.036 um and the
0.192 um grid of M4 to M7. On the 0.192 um grid of the strip, the pins of
``u_port1`` and ``u_port2`` fell off the M3 tracks, and global routing
found no access point for 1,074 of them.

Bus band
~~~~~~~~

The band pipelines keep their stage count: one install stage over each
partition, and p + 1 statistics and credit stages between partition p
and the banks. Each hop is fixed before global placement as in the strip
(``band.tcl``). The band runs about 840 um, so a hop of the westward
channels grows from about 163 um to about 207 um.

.. list-table::
   :header-rows: 1

   * - pipeline
     - positions (um)
   * - install bus, ``g_east[p]``
     - 184, 387, 589, 792
   * - statistics and responses, ``g_west[p]``
     - 67 (last stage of every port, over the banks), 269 to 286,
       471 to 489, 674 to 691, 894
   * - credits, ``g_west[p].u_credit_band``
     - 269 to 894

The partial blockage over the band above each partition holds global
placement there to 5% of cells (``BAND_DENSITY``), against the strip's
30%, and a second one holds the port buffer rows under each partition to
1% (``PORT_ROWS_DENSITY``, which the strip leaves at 100, that is no
blockage). Both are taken out after global placement. At 30% the
install engine spread along the band from x = 106 to 518 um, and the
global route estimate overflowed by 4,651 tracks over ``u_port0`` and
``u_port1``. At 10% it still reached x = 394 um, and with the band at 5%
alone it crowded into the rows under the partitions beside the ingress
buffers (run record "grebe_auth_narrow trial placement").

West region
~~~~~~~~~~~

The banks stand too low for logic rows under them. Their tops are
4.32 um under the partitions' tops, as in the strip, which puts their
bottoms at y = 2.16 um and leaves under 1 um of rows below them inside
the halo. The logic that sat in those rows in the strip moves into a
logic column of 22 um at the west edge (``LOGIC_COLUMN``), east of which
the banks stand in two facing pairs.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - pin edge faces
     - lower-left corner (um)
   * - ``u_stats_bank[0]``
     - MY
     - east
     - (22.518, 2.16)
   * - ``u_stats_bank[1]``
     - R0
     - west
     - (50.004, 2.16)
   * - ``u_stats_bank[2]``
     - MY
     - east
     - (67.770, 2.16)
   * - ``u_stats_bank[3]``
     - R0
     - west
     - (95.256, 2.16)

Each pair channel is 10.77 um wide, with 6.37 um of rows inside the
halos. The band over the banks is 16.4 um tall and takes the last
westward stage of every port.

Global placement decides which logic goes where. In the detailed
placement of the derivative's layout (``make place-grebe_auth_narrow``
on the partition's final views) the units'
cells stand as follows (x of the middle 80%, y of all).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - x (um)
     - y (um)
   * - ``u_stats_arbiter``
     - 905
     - 2.9 to 13.2
     - 25.4 to 89.6
   * - ``u_stats_bank`` logic
     - 220
     - 13.3 to 18.4
     - 2.2 to 85.3
   * - ``u_ahb_slave``
     - 399
     - 6.4 to 29.3
     - 74.2 to 102.3
   * - ``u_cdc_handshake``
     - 142
     - 14.2 to 33.5
     - 4.9 to 94.8
   * - ``u_install_engine``
     - 755
     - 22.3 to 108.5
     - 6.8 to 102.3

The arbiter, the banks' logic, the AHB-Lite slave and the crossing stand
in the logic column and next to it, and the install engine over the
banks and in their pair channels. Only the wires from the engine to the
four install hops, the farthest at x = 792 um, run along the band.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
     - layer
   * - ``rx{p}_*``, ``mask{p}_*``, and ``scan_in``, ``scan_out`` of
       chains 12p to 12p + 11 (298 per port)
     - south
     - under partition p, 1 um in from its sides
     - M5
   * - ``tx{p}_*``, ``verdict{p}_*`` (148 per port)
     - north
     - over partition p, 1 um in from its sides
     - M5
   * - ``core_clk``, ``scan_en``, ``test_mode``
     - north
     - 2 um either side of the centre (x = 462 um)
     - M5
   * - ``ahb_*``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       and ``scan_in``, ``scan_out`` of the top's chains 48 to 59 (125)
     - west
     - whole edge, beside the logic column
     - M4, M6

``CENTRE_PINS`` names the ports that ``pins.tcl`` puts at the centre of
the north edge, ``core_clk`` alone in the strip. The AHB-Lite pins meet
the logic column, where the slave and the crossing stand.

Scan enable feed
~~~~~~~~~~~~~~~~

``scan_en`` enters at the centre of the north edge, so the feed runs both
ways. ``scan_feed.tcl`` splits the partitions' ``scan_en`` pins by the
side of the port's buffer that they lie on and builds one chain of fixed
``BUFx12f`` buffers toward each side, east first, in the first row over
the partitions and at most 85 um apart. Each chain has a stop over each
of its partitions' pins, and a tap buffer at each stop but the last of
the chain. In the strip every pin lies east of the port, so there is one
chain.

.. list-table::
   :header-rows: 1

   * - chain
     - stops
     - partition pins
   * - east
     - 0 to 3
     - ``u_port2`` at stop 0, ``u_port3`` at stop 3
   * - west
     - 4 to 8
     - ``u_port1`` at stop 5, ``u_port0`` at stop 8

The longest route is now about 345 um, to ``u_port0``, against 690 um
from the west edge to ``u_port3`` in the strip. The constraints bound
the route to each partition pin by 888 ps less the partition's earliest
memory clock latency, which they read from the clock latency file of the
views in use (``PORT_CLOCK_SLOW``). The partition view's setup time on
the pin takes the rest of the path, so the route keeps 888 ps less the
partition's whole ``scan_en`` tree delay.

The narrow partition's final views give an earliest memory clock latency
of 221.2 ps at SS (``auth_port_slow.clock``), so the bound is
888 - 221.2 = 666.8 ps. Their setup time on ``scan_en`` is 312.5 ps at
the pin's slew, which leaves the route 354.3 ps. The sign-off
configuration passes the same latency file to the constraints
(``PORT_CLOCK_SLOW`` under the functional mode's ``vars``), since the
constraints otherwise read the strip partition's file.

.. list-table::
   :header-rows: 1

   * - pin
     - route in sign-off at SS (ps)
     - slack in sign-off (ps)
     - slack in the flow's final timing (ps)
   * - ``u_port3/scan_en``
     - 274.8
     - +79.5
     - +83.9
   * - ``u_port0/scan_en``
     - 252.2
     - +102.0
     - +108.7
   * - ``u_port2/scan_en``
     - 196.0
     - +153.0
     - +154.5
   * - ``u_port1/scan_en``
     - not in the report
     - not in the report
     - +187.8

The route to ``u_port3`` is the longest in time, although ``u_port0`` lies
farther, because the repair put three buffers between the port's buffer
and the first stop, which both chains share, and two more on the east
chain's nets.

Clock entry
~~~~~~~~~~~

``core_clk`` enters at the centre of the north edge, and the tree runs
along the band to the partitions' pins, about 460 um apart at the ends,
and to the top's registers, most of which stand in the west region. The
tree is built and its partition pin chains chosen as in the strip
(``cts_detach.tcl``, ``cts_repair.tcl``). In the derivative's layout the
chains put the partition pins 15.1 ps apart at SS and 2.5 ps at FF in
the flow's final timing, and 8.2 and 4.9 ps apart in flat timing on
sign-off's parasitics.

Along the 840 um band the routed trunk reaches the band stages near the
clock port well ahead of the registers at the far ends, which the tree's
estimate does not show. The latest top registers are gated leaves in the
logic column, such as the statistics arbiter's queue entries, about
440 um from the clock entry. After detailed routing, ``route_hold.tcl``
therefore times the top's registers on the routed wires and puts one
``BUFx4`` (``CLOCK_LEAF_BUFFER``) ahead of each leaf net with a register
more than 30 ps at SS or 24 ps at FF (``CLOCK_LEAF_BALANCE``) ahead of
the latest top register. A buffer adds 25 to 47 ps at SS by the leaf's
load, so a delayed leaf lands near the latest register, and one band
stage ends 8.5 ps after it at SS. Hold into the
delayed registers is then repaired to 5 ps (``CLOCK_LEAF_HOLD_MARGIN``)
before the partition inputs are checked. The strip leaves the step off.
In the derivative it delays 38 of 168 leaves and adds 423 hold buffers.

You must time this step on sign-off's parasitics. The router's own
extraction put the west trunk up to 15.8 ps earlier at SS, so that it
delayed west leaves that were not early and left the early leaves near
the clock entry alone. With ``ROUTE_OPEN_EXTRACTION`` = 1 the open tool
extracts the routed wires in ``clock_extract.tcl``, which gives
sign-off's SPEF exactly (run record "grebe_auth_narrow clock skew").

The shares of the core clock's skew on the derivative's sign-off
parasitics (``make flat-skew PRODUCT=narrow``) are:

.. list-table::
   :header-rows: 1

   * - flat skew share (budget)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - memories ahead (30 ps)
     - 25.9
     - 11.2
     - 5.3
   * - registers inside a partition (25 ps)
     - 23.3
     - 19.7
     - 17.7
   * - partition pins apart (20 ps)
     - 8.2
     - 1.3
     - 4.9
   * - top registers outside the partitions' window (20 ps)
     - 6.7
     - 12.6
     - 14.2
   * - all core clock pins (100 ps)
     - 64.2
     - 44.4
     - 42.0

Every share is met. The top's registers spread over 38.3, 33.2 and
32.9 ps. The late end at TT and FF is the logic column's undelayed
leaves, about 440 um along the trunk, so a faster path to that column
would give the most further margin.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid is the strip's (``pdn.tcl``) on the new outline, and the bump map
follows the die. With 924 um of length the slot has 18 bump columns:
VDD at x = 25, 125, ... 825 um and VSS at x = 75, 175, ... 875 um, two
bumps each. A column at x = 925 um would need a die of at least 935 um.
M8 keeps the strip's 0.48 um straps 0.08 um apart, which cover 86% of the
layer, and with 103 um of height the die has 91 M8 pairs, against 110 in the strip. M8 carries each
partition's current sideways to the bump columns of its rail, 100 um
apart. Each partition's centre stands within 9 um of a VDD column
(x = 216, 418, 621 and 823 um), so its VDD current has a short way, and
its VSS current has the longest, midway between two VSS columns.

.. image:: ../img/grebe_auth_narrow_grid.png
   :width: 60%

``make sources-grebe_auth_narrow`` writes the sign-off sources from the
bump map into ``signoff/grebe_auth_narrow.sources.toml``: 20 points under
each 16 um pad, 360 a rail.

The first IR analysis (``make ir-grebe_auth_narrow``) gives each partition
30 mW and each bank 2.5 mW as current sources, and the top's own cells
the remaining 20 mW by cell area, as for the strip. These figures rest
on the plan's power and are estimates.

.. list-table::
   :header-rows: 1

   * - placement
     - VDD
     - VSS
   * - trial placement on the partition's trial views (run 4 of the
       trial record)
     - 6.45 mV (0.92%)
     - 11.4 mV (1.63%)
   * - the derivative's placement on the final views
     - 7.51 mV (1.07%)
     - 13.4 mV (1.92%)

The VSS drop peaks at the north-west corner, where the logic column
and the band over the banks hold the top's densest logic 50 to 75 um
from the first VSS column, and over the partitions' centres. Keeping the
install engine in the west region raised the corner from 1.63% to
1.92%.

Sign-off measures the drop with the workload's power in the traffic
window (167.73 mW for the copy, each partition at the 34.98 mW of its own
sign-off) and feeds each rail at the 360 points of
``signoff/grebe_auth_narrow.sources.toml``. It reads 6.76 mV (0.97%) on
VDD and 13.6 mV (1.94%) on VSS, against the top's 2.1%. The VSS peaks
stand at the partitions' centres (``u_port0`` at x = 215 um, then
``u_port2``, ``u_port3`` and ``u_port1``), where sign-off draws each
partition's current, midway between two VSS columns. The top's own logic
draws far less in the workload than the plan's 20 mW, so the north-west
corner is not the peak there. With the partition's own 0.301% VDD and
0.187% VSS, the two levels come to 2.13% of the 2.5% at the virus power
(sums of the worst figures, which lie in different places).

.. image:: ../img/grebe_auth_narrow_ir_vss.png
   :width: 100%

What stays out
~~~~~~~~~~~~~~

The derivative is built for the 1.125 GHz grade only. The 1.25 GHz
grade and the change stage's configurations are not offered on it.
