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
     - (0.54, 0.54) to (743.472, 123.39)
     - two rows of margin at the bottom, whole rows up to the top
   * - partition
     - 154.98 x 106.92
     - read from the partition's abstract
   * - bus band
     - 15.89 high
     - core top less the partitions' top edge at 107.496
   * - partition channels
     - 4.38
     - 4.32 plus the snap of each corner to a 0.192 um grid
   * - west region
     - 104.96 wide
     - what the partitions and their channels leave

The height is the partition's 106.92 um, a band of about 16 um and the
margins, which gives 124 um. It must stay below 125 um, so that the strip
covers only the bump rows at y = 25 and 75 um. The floorplan script stops
with an error when the band falls under 15 um, which happens when the
partition grows by more than about 1 um in height, and when the west
region leaves a bank pair channel less than 14 um of rows.

The width holds four partitions of at most 155 um. The partition
sized for its full netlist at the specified 52% is 166.43 um wide, and the
strip would then need about 789 um, or 131.5 um of height at 6:1. Until
the plan settles this, the flow stops at the floorplan with the full
partition, and the figures in this section come from the partition's
trial abstract (154.98 x 106.92 um).

The partitions stand in a row along the south edge, ``u_port0`` in the
west to ``u_port3`` at the east margin, all R0, with their south edge at
y = 0.576 um. Each corner sits on a 0.192 um grid, common to the M4 to M7
tracks, so the partition's pins land on the top's tracks. A channel
carries only the scan, test and reset wires of the partition's west edge.
Its rows are cut by a row halo of 2.2 um on each side, so no cell can land
in it, since a row that short gets no tap.

Bus band
~~~~~~~~

The band holds the install engine and the statistics arbiter at its west
end, and the band pipeline registers along its length. Each register of a
band pipeline, with its clock gate, is fixed before global placement
(``band.tcl``), so that every hop spans about one partition pitch. A hop
that meets a partition stands over the partition pins that it serves,
which the script reads from the abstract. The x positions below are for
the partition's trial abstract.

.. list-table::
   :header-rows: 1

   * - pipeline
     - stage k of port p stands at
     - positions (um)
   * - install bus, ``g_east[p]``
     - the mean x of partition p's ``inst_*`` pins
     - 180, 340, 499, 658
   * - statistics and responses, ``g_west[p]``
     - k + 1 of p + 1 equal steps from the mean x of partition p's
       ``rsp_*`` and ``stat_*`` pins to the banks
     - 53 to 533
   * - credits, ``g_west[p].u_credit_band``
     - k + 1 of p + 1 equal steps from the banks to partition p's
       ``stat_credit`` pin
     - 142 to 620

The last westward stage of every port stands at the centre of the banks
(x = 53 um), next to the arbiter. The registers of one hop are laid out in
rows 60 um wide from 6 um above the partitions, legalized and then fixed.
The lowest band rows stay free for the wires of the partitions' north
pins.

Where the band meets the west region, about 620 wires cross it: the
install bus, the four statistics channels, the credits and the scan wires
of partitions 1 to 3. A band of 15.9 um holds about 440 horizontal tracks
on M4 and M6 after the router's reserve, so the global route overflows
over partition 0, by 15,025 tracks on the trial abstract and by 22,627
with the full partition. A band of 23.7 um routed with 2 overflowing
tracks. The run record "grebe_auth placement with the full partition"
gives these runs.

West region
~~~~~~~~~~~

The four statistics banks stand as 84 um columns at the top of the west
region, in two facing pairs. The first bank of each pair is mirrored, so
that both pin edges face the logic channel of the pair, where the bank's
read-modify-write logic and its hold buffers go. The bottoms sit on a
2.16 um grid, common to the rows and the M4 tracks, so the fakeram pins
land on tracks. The rows under the banks hold the AHB-Lite slave, the
crossing and the reset synchronizers.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - pin edge faces
     - lower-left corner (um)
   * - ``u_stats_bank[0]``
     - MY
     - east
     - (0.540, 21.6)
   * - ``u_stats_bank[1]``
     - R0
     - west
     - (35.748, 21.6)
   * - ``u_stats_bank[2]``
     - MY
     - east
     - (53.514, 21.6)
   * - ``u_stats_bank[3]``
     - R0
     - west
     - (88.722, 21.6)

Each pair channel is 18.5 um wide, which leaves 14.1 um of rows inside the
row halos, enough for the tap step to place taps in them.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
     - layer
   * - ``rx{p}_*``, ``mask{p}_*`` (274 per port)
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
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (223)
     - west
     - whole edge
     - M4, M6

The placer sets the pins within their spans after a first global
placement (``pins.tcl``). The ingress and egress ports wire straight to the
partitions' pins and get no port buffer, because no row lies under a
partition and a buffer would stand in the band.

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
     - 1.6
     - 5.2 a pair
     - M9, cut pitch 0.114
   * - M9
     - groups of 7 straps, 1.2 um apart, under each bump column
     - 1.6
     - 100 per rail
     - the bumps

The cut pitches keep the via arrays at the spacing that the design rules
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

The figures below come from run 16 of the placement trial, on the
partition's trial abstract and the top netlist of 19:56 (15,532 placed
cells), and they are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - of 0.7 V
     - average drop
     - worst place
   * - VDD
     - 10.9 mV
     - 1.56%
     - 3.5 mV
     - the band's top edge over ``u_port0`` (x = 177 um), midway between
       the VDD columns at 125 and 225 um
   * - VSS
     - 10.2 mV
     - 1.46%
     - 3.5 mV
     - the band's west corner near (41, 123) um, 34 um from the nearest
       VSS column and 48 um above its bump

VDD keeps 0.54% and VSS 0.64% of the top's 2.1% in hand. The drop is
highest midway between two columns of one rail, and it rises toward the
top edge, which lies 48 um from the upper bump row. With the full
partition, on the wider trial outline of the run record "grebe_auth
placement with the full partition", the drops were 1.40% and 1.55%.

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
changed. ``make ir-grebe_auth`` runs the IR analysis and draws both maps,
and ``make images-grebe_auth`` draws the layout pictures into
``doc/img/``.
