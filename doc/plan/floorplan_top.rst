Top floorplan
-------------

The top is a strip that holds the four partitions in a row and the common
logic around them. Frames enter each partition from the port parser at the
south edge and leave for the fabric buffer at the north edge, straight
through the strip. The install bus runs eastward from the install engine to
the partitions, and the statistics channels and count responses run
westward to the four statistics banks, so both buses share a band along
the north edge. The banks, the AHB-Lite slave and the crossing sit at the
west end, where the bus enters. You rebuild the floorplan with the scripts
in ``flow/grebe_auth/``, which find every block, register and port by
query, so a new partition abstract moves the layout with it.

.. image:: ../img/grebe_auth_place.png
   :width: 100%

Strip
~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - die
     - 744 x 124
     - height as below, width 6 times the height
   * - core
     - (0.54, 0.54) to (743.472, 123.66)
     - two rows of margin at the bottom, whole rows up to 0.34 um under
       the top edge
   * - partition
     - 158.868 x 110.7
     - read from the partition's abstract
   * - port buffer rows
     - 1.08 high
     - four rows under the partitions, then a 1 um halo
   * - bus band
     - 10.27 high
     - core top less the partitions' top edge at 113.388
   * - partition channels
     - 4.33
     - 4.32 plus the snap of each corner to a 0.192 um grid
   * - west region
     - 89.60 wide
     - what the partitions and their channels leave

The height is the partition's 110.7 um, the rows of port buffers under it,
a band of about 10 um and the margins, which gives 124 um. It must stay below 125 um, so that the strip
covers only the bump rows at y = 25 and 75 um. The band must hold about
230 wires where it meets the west region (the install bus with its reset,
four statistics channels and four credits), and 10 um of M4 and M6 give
about 270 tracks after the router's reserve. The floorplan script stops
with an error when the band falls under 10 um, and when a bank pair
channel keeps less than 6 um of rows.

The partitions stand in a row along the south edge, ``u_port0`` in the
west to ``u_port3`` at the east margin, all R0, with their south edge at
y = 2.688 um and their west edges at x = 94.464, 257.664, 420.864 and
584.064 um. Each corner sits on a 0.192 um grid, common to the M4 to M7
tracks, so the partition's pins land on the top's tracks. A channel
carries only the partition's ``scan_en``, ``test_mode`` and supply wires.
Its rows are cut by a row halo of 2.2 um on each side, so no cell can land
in it.

Bus band
~~~~~~~~

The band holds the band pipeline registers along its length. Each register
of a band pipeline, with its clock gate, is fixed before global placement
(``band.tcl``), so that every hop spans about one partition pitch. A hop
that meets a partition stands over the partition pins that it serves,
which the script reads from the abstract. The x positions below are those
of the current abstract.

.. list-table::
   :header-rows: 1

   * - pipeline
     - stage k of port p stands at
     - positions (um)
   * - install bus, ``g_east[p]``
     - the mean x of partition p's ``inst_*`` pins
     - 152, 315, 478, 642
   * - statistics and responses, ``g_west[p]``
     - k + 1 of p + 1 equal steps from the mean x of partition p's
       ``rsp_*`` and ``stat_*`` pins to the banks
     - 45, 213 to 217, 380 to 383, 548
   * - credits, ``g_west[p].u_credit_band``
     - k + 1 of p + 1 equal steps from the banks to partition p's
       ``stat_credit`` pin
     - 212 to 711

The last westward stage of every port stands at the centre of the banks
(x = 45 um). The registers of one hop are laid out in rows 60 um wide from
6 um above the partitions, or from 2 um above the banks over the west
region, with four free sites after each register. Hops with one place
stack their rows. The registers are then legalized and fixed. The lowest
band rows stay free for the wires of the partitions' north pins.

The partitions close M2 to M6 below the band, so every horizontal wire of
the top passes through it. Logic that spreads into the band over a
partition takes the tracks that the buses need. The band over each
partition is therefore held to 30% of cells in global placement by a
partial blockage, which ``band_release.tcl`` takes out again once global
placement is done, so the legalizer never sees fixed cells under it. The
install engine and the arbiter then stay over the west region. With the
band at 10.27 um, the global route estimate of the placed top has no
overflowing track. The run record "grebe_auth placement with the reshaped
partition" gives the runs behind these choices.

West region
~~~~~~~~~~~

The four statistics banks stand as 84 um columns at the top of the west
region, their tops 4.32 um under the partitions' tops, in two facing
pairs. The first bank of
each pair is mirrored, so that both pin edges face the logic channel of
the pair, where the bank's read-modify-write logic and its hold buffers
go. The bottoms sit on a 2.16 um grid, common to the rows and the M4
tracks, so the fakeram pins land on tracks. The rows under the banks, next
to the lower bump row, hold the AHB-Lite slave, the crossing, the reset
synchronizers and much of the arbiter and the install engine. Banks
standing on the south edge instead put that logic at the top corner, far
from the VSS bumps, and the VSS drop rose to 2.42%. The band over the west
region is the taller by the 4.32 um, since every band wire ends there.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - pin edge faces
     - lower-left corner (um)
   * - ``u_stats_bank[0]``
     - MY
     - east
     - (0.540, 23.76)
   * - ``u_stats_bank[1]``
     - R0
     - west
     - (28.080, 23.76)
   * - ``u_stats_bank[2]``
     - MY
     - east
     - (45.846, 23.76)
   * - ``u_stats_bank[3]``
     - R0
     - west
     - (73.386, 23.76)

Each pair channel is 10.82 um wide, which leaves 6.42 um of rows inside
the row halos. A pair's logic and hold buffers took about 360 um2 at the
clock tree stage, which fits there at the placement density of 0.65. Rows
that short still get a tap at each end, because the platform's end cap is
the tap cell.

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
   * - ``core_clk``
     - north
     - 2 um either side of the centre (x = 372 um)
     - M5
   * - ``ahb_*``, ``fabric_clk``, ``core_rst_n``, ``fabric_rst_n``,
       ``scan_en``, ``test_mode``, and ``scan_in``, ``scan_out`` of the
       top's chains 48 to 59 (127)
     - west
     - whole edge
     - M4, M6

The placer sets the pins within their spans after a first global
placement (``pins.tcl``), and each lands right under or over the partition
pin that it serves. Every switching port except the clocks then gets a
buffer on the free site nearest to its pin (``port_buffers.tcl``), which
is fixed and kept from repair: the south ports in the four rows under the
partitions, the north ports in the band's top rows and the west ports in
the west region. Two rows were too few, because where the ingress pins
stand closer than a buffer is wide the buffers spread sideways. The
floorplan stops when a partition has not exactly 24 scan ports at the top.

The top's own flops are stitched after the first global placement
(``flow/common/scan_stitch.tcl``): 2,607 core-clock flops in chains 48 to
57 of at most 261, and 332 fabric-clock flops in chains 58 and 59 of
166, each chain a loop from the west edge.

Spare cells
~~~~~~~~~~~

The top carries spare cells for fixes in the metal layers alone, once the
base layers are frozen, as the partition does. ``band_release.tcl`` adds
them with ``flow/common/spares.tcl`` right after global placement, once the
band's blockages are gone. Each group is one row of 19 cells side by side,
8.8 um wide, all LVT like the rest of the top. Every input is tied to the
group's ``TIELOx1``, except the set and reset pins (``SETN``, ``RESETN``)
of the asynchronous flop, which its ``TIEHIx1`` holds inactive. Every
output is left open.

.. list-table::
   :header-rows: 1

   * - cell
     - in a group
     - fix that it serves
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the group's tie nets
   * - ``INVx2``
     - 2
     - an inverted term or flag
   * - ``BUFx2``
     - 1
     - a repeater on a new wire
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - an extra term of an enable or a clear
   * - ``AND2x2``, ``OR2x2``
     - 1 each
     - the same in true polarity, such as a gated request
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a term added to an existing product or sum in one stage
   * - ``AO22x1``
     - 1
     - a 2:1 mux, with an inverter on its select
   * - ``XOR2x1``
     - 1
     - a parity or compare term
   * - ``SDFHx1``
     - 1
     - a flag delayed by one cycle
   * - ``DFFASRHQNx1``
     - 1
     - a delayed flag that a reset must clear

The gates match the fixes that control logic needs: an inverted or extra
term of an enable, a mux select, a parity or compare term, or a delayed
flag. The kit has no mux cell, so ``AO22x1`` with an inverter stands in
for one. The top's reset synchronizers are built from the asynchronous
flop, so a group carries one of those beside the scan flop.

Groups stand on two grids. A regular 120 x 40 um grid covers the
standard-cell area, and a grid point takes a group only where it falls on
a row segment with room for one. A finer 15 um grid covers the middle 80%,
in each direction, of the registers of the AHB slave, the install engine
and the statistics arbiter, where a late fix to the register interface or
the buses is most likely, and skips a point within half a pitch of a group
already placed.

.. list-table::
   :header-rows: 1

   * - grid
     - pitch
     - area (um)
     - groups
   * - regular
     - 120 x 40 um
     - standard-cell area
     - 12, numbered 00 to 11
   * - ``u_ahb_slave``
     - 15 um
     - (37.1, 1.8) to (67.3, 34.8)
     - 2, 12 and 13
   * - ``u_install_engine``
     - 15 um
     - (33.6, 4.0) to (82.1, 82.2)
     - 2, 14 and 15
   * - ``u_stats_arbiter``
     - 15 um
     - (37.4, 113.2) to (88.1, 122.4)
     - 3, 16 to 18

The partitions and the banks cover the regular grid's two middle lines
of points, so its groups stand along the south edge and in the bus band,
six on each, from x = 60.5 um every 120 um. On the south edge the
west group sits in the rows under the banks and the others in the port
buffer rows under the partitions. The
19 groups hold 361 cells and take about 45 um2. In the top routed with the
spare cells at commit 571f0c5, they are 1.77% of the 20,388 components of
the final DEF that are not fill, decap or tap cells (the four partitions
and the four banks included). The boxes above are those of that run's
global placement log (``build/grebe_auth/logs/3_3_place_gp.log``), and
they follow the registers from run to run.

The groups are placed as fixed cells on legal sites, as in the partition.
A soft placement blockage binds global placement alone, so a group may
stand in one. While soft blockages counted as taken, the group under the
soft blockage north of ``u_port3`` landed 103 um from its grid point, and
every group now lands within 0.8 um of its point. In top run 24 the
spares are 342 cells in 18 groups, 1.64% of its 20,826 placed cells
without fill, decap and tap cells, and every group is fixed and whole
(``make targets``). In top run 25 they are 361 cells in 19 groups, again
fixed and whole, and the cause of the added group was not traced.

The cells are named as in the partition (``spare_NN_CELL_I``, tie nets
``spare_NN_low`` and ``spare_NN_high``), and a spare counts as unused while
all its inputs are on its group's tie nets. The release 1.1 engineering
change took its gates from the unused spares nearest to their loads, and
a later change does the same (see "RTL freeze and outline"). The
gates are marked dont-touch and the flops are not, because the clock tree
builder stops on a dont-touch flop. The spare flops stay off the top's
scan chains, and the checks count them apart.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The only supply is the bumps on M9, at a 50 um pitch from (25, 25) um.
Each row alternates VDD and VSS from VDD, and the two rows match, so every
bump column carries one rail. The strip has 15 columns: VDD at x = 25, 125,
... 725 um (16 bumps) and VSS at x = 75, 175, ... 675 um (14 bumps).

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width (um)
     - pitch (um)
     - joins
   * - M1, M2
     - cell rails
     - 0.018
     - 0.54
     - M2 by stacked vias
   * - M5
     - VDD and VSS pairs
     - 0.12
     - 5.4
     - M2 and M6
   * - M6
     - VDD and VSS pairs
     - 0.288
     - 5.4
     - M7, cut pitch 0.078
   * - M7
     - VDD and VSS pairs, over the partitions too
     - 0.544
     - 5.4
     - M8, and the partitions' M6 pins at cut pitch 0.078
   * - M8
     - alternating mesh
     - 0.48
     - 1.12 a pair
     - M9, cut pitch 0.114
   * - M9
     - groups of 7 straps, 1.2 um apart, under each bump column
     - 1.6
     - 100 per rail
     - the bumps

M8 is the only layer that carries a partition's current sideways to the
bump columns of its rail, which stand 100 um apart, so the drop peaks
midway between two columns. The technology LEF asks only 0.04 um between
straps under 0.5 um wide, where wider ones need 1.0 um, so M8 takes
0.48 um straps 0.08 um apart, which cover 86% of the layer. Release 1.1
had M8's widest wire, 2.0 um straps 1.0 um apart, which covered two thirds
of it. The 1.25 GHz grade needs the copper. At the grade's macro power,
with the partition's power of release 1.1, the denser M8 took the top's
VDD drop at ``u_port0`` from 1.895% to 1.633% on the layouts that chose
the grid (run record "Speed grade 1.25 GHz"). Top run 24 reads 1.805% at
the grade, with the partitions at their 800 ps power (power section). The
design rule deck's wide-metal spacing rules on M8 (M8.S.6 to M8.S.8) are
broken by every stock grid and are not judged. The M7 landings on the partitions'
M6 straps did not change. The cut
pitches keep the via arrays at the spacing that the design rules
ask on V6 and V8. The banks get their own grid of M5 straps at 2.16 um
over each macro, which picks up every M4 supply bar of the fakeram and
carries it to M6. M8 and M9 carry power only.

.. image:: ../img/grebe_auth_grid.png
   :width: 60%

IR budget
~~~~~~~~~

The requirements allow 3% of static drop per rail at 1.2 times the
power-virus power. Sign-off measures at the virus power itself, where the
same limit is 3% / 1.2 = 2.5%. The drops of the two levels add, so the
2.5% is split: 2.1% for the top, from the bumps to the partitions' pins,
and 0.4% for a partition, from its pins to its cells. At 0.7 V the top's
share is 14.7 mV per rail.

The virus power of the plan is 30 mW in each partition and 30 mW in the
top, 10 mW of it in the four banks at 2.5 mW each, which makes 150 mW and
0.214 A per rail. That is 13.4 mA for each VDD bump and 15.3 mA for each
VSS bump.

Sign-off feeds each rail at the points of ``[power] sources``. A bump
feeds through its 16 um pad, not a single point, so ``sources.tcl`` places
points on every M9 strap of the bump's rail whose centre lies under the
pad, at 4 um steps across the pad: 5 straps and 20 points a bump, 320 for
VDD and 280 for VSS. ``make ir-grebe_auth`` writes them to
``build/grebe_auth/ir/power_sources.toml``, ready for the sign-off
configuration, and the same points feed the analysis below.

First IR analysis
~~~~~~~~~~~~~~~~~

The analysis (``make ir-grebe_auth``) reads the placed layout and gives
each partition and each bank its power of the plan as a current source at
its supply pins. The top's own cells share the remaining 20 mW in
proportion to their area, and the Liberty power of every cell is switched
off, so only the plan's figures count. M8 and M9 have no resistance in the
platform, so they get the 0.01 value that sign-off uses.

The figures below come from run 12 of the run record "grebe_auth
placement with the reshaped partition", on the partition's routed views of
22:37 and the top netlist of 21:59 (13,589 placed top cells with the port
buffers, 2,126 um2). They rest on the plan's power figures and are
estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - of 0.7 V
     - average drop
     - worst place
   * - VDD
     - 10.3 mV
     - 1.47%
     - 3.5 mV
     - the band over the banks near (71, 107) um, midway between the VDD
       columns at 25 and 125 um
   * - VSS
     - 10.0 mV
     - 1.42%
     - 3.7 mV
     - the band over the banks near (26, 107) um, 50 um from the VSS column
       at 75 um

VDD keeps 0.63% and VSS 0.68% of the top's 2.1% in hand. The drop is
highest midway between two columns of one rail, over the west region,
where the top's logic gathers.

.. image:: ../img/grebe_auth_ir_vdd.png
   :width: 100%

.. image:: ../img/grebe_auth_ir_vss.png
   :width: 100%

Running the flow
~~~~~~~~~~~~~~~~

``make place-grebe_auth`` runs from the synthesized netlist through
detailed placement and a setup repair, and then reports placed timing.
It needs the partition's abstract and timing views from
``make abstract-auth_port``. Each stage writes its database and a DEF,
and reruns only when the content of its inputs or of an earlier stage has
changed. ``make route-estimate-grebe_auth`` routes the placed top globally
and reports the overflow. ``make ir-grebe_auth`` runs the IR analysis,
draws both maps and writes the sign-off sources, and
``make images-grebe_auth`` draws the layout pictures into ``doc/img/``.

The later stages follow with ``make cts-grebe_auth``,
``make route-grebe_auth`` and ``make final-grebe_auth``, which ends in the
merged GDS with the partition's own GDS (``PORT_GDS``). Every stage is
timed with its own parasitics and reported in functional mode with
``scan_en`` held low, beside the flow's constraints. You can point
``PORT_LEF``, ``PORT_LIB``, ``PORT_LIB_FAST`` and ``PORT_GDS`` at a copy
of the partition's views, so that a run is not disturbed while the
partition is rebuilt.

Clock tree
~~~~~~~~~~

The tree is built on ``core_clk`` and ``fabric_clk`` by the flow, with the
partitions' clock pins among the sinks. Sink clusters of at most 30 um
keep the top's registers within 25 ps at the slow corner. The builder
estimates clock wires at M4's resistance and capacitance
(``cts_detach.tcl``): the routed tree runs mostly on M4 to M7 at about
22 ohm/um and 0.17 fF/um, against the platform's 51 ohm/um, and with the
platform's figure it balanced the long runs to the band against a wire
slower than it is. The banks are taken off the tree while it is built,
because the tree builder would put them on a macro tree with the
partitions, far ahead of the registers. After the tree,
``cts_repair.tcl`` does these things:

* Each bank hangs on a buffer of its own, fed from the tree net within
  100 um that brings its clock 15 to 30 ps ahead of the earliest register
  at the slow corner. That lead is the macro tap of the skew budget and
  meets part of the bank's 50 ps of input hold.
* The tree is built to the partitions' insertion delay. The builder takes
  a partition's pin as a sink with nothing behind it, but the partition's
  registers lie a whole partition tree further on. Each partition's views
  come with its registers' clock latency at each corner (``make
  abstract-auth_port`` writes ``auth_port_slow.clock`` and
  ``auth_port_fast.clock``, measured with the tree's leaf buffer,
  BUFx6f, driving the clock pin). The target of each partition pin is the
  mean arrival of the top's registers less that latency. Chains of one to
  four buffers of one size (``PORT_CLOCK_BUFFERS``, four sizes) are timed
  at each pin, and the chains of all four pins are then chosen together.
  Each pin taking its own best chain had left ``u_port1`` a whole buffer
  later than the others in release 1.1 (20.8 ps between pins at SS),
  because a buffer moves the slow arrival about twice as far as the fast
  one. A set of chains is scored by the picoseconds of top registers that
  it leaves outside the partitions' register window at the worse corner,
  plus ten times each picosecond by which the pins spread over
  ``PORT_CLOCK_SPREAD`` (8 ps), and the smaller error against the targets
  breaks a tie. The flow reports the pins' spread at every timed stage.
* The wires from the partitions' outputs to their port buffers are kept
  out of hold repair. Their budget leaves little room either way, and a
  hold buffer fitted at the fast corner costs about 2.5 times its delay at
  the slow one.
* Each scan output gets one BUFx2 ahead of its port buffer. In functional
  mode its hold counts from the top's mean arrival, late at FF, against the
  partition's early one, which leaves under 1 ps once the partitions meet
  the top's registers. The flow's repair mixes the two corners in the
  reference's latency there and fitted nine buffers, which broke setup.
* Hold is repaired with the constraints read again on the built tree, so
  that the port budgets count from the registers' mean clock arrival.
  ``scan_en`` has no hold check, so the repair works on the functional
  paths and the chains alike.

The stock repair after global routing is replaced by ``grt_repair.tcl``,
which repairs in the same way on the global routes.

In run 12 of the run record, the top's registers are clocked from 442 to
466 ps and the partition pins from 214 to 227 ps at the slow corner, and
the banks 19 to 24 ps ahead of the earliest register.

The chains aim each pin 12 ps (SS) and 4 ps (FF) later than the tree's
estimate (``PORT_CLOCK_OFFSET``), because sign-off's extraction puts the pins 12 to 40 ps earlier
at SS. An aim of 25 and 10 ps left the top's registers 24.6 ps outside the
partitions' window at SS, over their 20 ps share (run record "Speed grade
1.25 GHz"). On runs 12 and 24, ``make flat-skew`` reads the core skew at
53.3, 43.1 and 42.2 ps at SS, TT and FF, and every share is met:

.. list-table::
   :header-rows: 1

   * - share (budget)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - memories ahead (30 ps)
     - 9.5
     - 12.4
     - 10.1
   * - registers inside a partition (25 ps)
     - 13.0
     - 12.0
     - 11.4
   * - partition pins apart (20 ps)
     - 14.3
     - 12.2
     - 10.7
   * - top registers outside the partitions' window (20 ps)
     - 15.7
     - 6.1
     - 10.0

Release 1.1's top run 22 had the partition pins 20.8, 12.6 and 8.0 ps
apart.

Scan enable feed
~~~~~~~~~~~~~~~~

The route from the ``scan_en`` port to each partition's ``scan_en`` pin
is bounded by 888 ps less the partition's earliest memory clock latency
(constraints section, "Exceptions"), and the partition view's setup time
on the pin takes part of that, which left about 380 ps for some 690 um
from the west edge to ``u_port3`` with release 1.1's views. The flow's
repair had left that route to the buffers that it added along the scan
flops' tree, some 50 um apart with branches, and it took 418 ps at SS.

``flow/grebe_auth/scan_feed.tcl`` therefore takes the partitions' pins
off the scan enable net and gives them a feed of their own: a chain of
fixed ``BUFx12f`` SLVT buffers (``SCAN_FEED_BUFFER``) in the first row
over the partitions, at most 85 um apart (``SCAN_FEED_PITCH``), which
splits each partition pitch into two spans. The chain has a stop over
each partition's pin, and a ``BUFx4`` SLVT tap buffer
(``SCAN_FEED_TAP_BUFFER``) at each stop but the last drives its pin down
the channel. With release 1.1's views the route to ``u_port3`` fell to
389.2 ps at SS in sign-off. Partition run 12's memory clock latency of
248.2 ps sets the bound at 639.8 ps, and the path keeps +19.3 ps at SS in
the sign-off of top run 24, in both grades. In release 1.3 partition run
13's latency of 246.6 ps sets it at 641.4 ps, and the path keeps +25.8 ps
in the sign-off of top run 25 at both grades.
