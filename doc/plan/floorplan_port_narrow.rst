Partition floorplan of the narrow-slot derivative
-------------------------------------------------

In the narrow slot the partition keeps the netlist, the six memories and
the facing pairs of the released strip, but it is low and long. The 84 um
memory columns now stand on the south core edge and set the height, so no
logic rows remain under them, and all logic sits in the three channels
between the pairs. Lanes 0 and 1 fill channel 1 between ``u_power[0]`` and
``u_power[1]``, lane 3 fills channel 3 between ``u_power[2]`` and
``u_power[3]``, and channel 2, between ``u_window`` and ``u_seqcnt``, holds
the header fetch, the collector, the tag compare, the replay window and the
egress pipeline. Over the short ``u_seqcnt`` column channel 2 widens into
rows that reach the back of ``u_power[2]``, and lane 2 sits there, while
the pending table shares channel 3 with lane 3.

The derivative runs the strip's scripts with the settings of
``flow/auth_port/narrow.mk``, which includes ``config.mk`` and overrides
what the outline changes. You build it with the ``*-auth_port_narrow``
targets in ``build/auth_port_narrow/``, from the synthesized netlist of the
strip and the 888 ps constraints (``constraints/auth_port.func.sdc``).

.. image:: ../img/auth_port_narrow_placed.png
   :width: 100%

Sizes
~~~~~

The netlist of ``make synth-auth_port`` on the RTL of release 1.3 holds
29,790 cells, of which 4,435.7 um2 are standard cells (the six memories
take 7,724.6 um2 by their LEF outlines). At the specification's start
utilization of 52% the rows must cover 4,435.7 / 0.52 = 8,530.2 um2.

The height comes first. The core keeps 0.54 um to the die edge, as the
strip does. A macro bottom must lie on the 2.16 um grid from the die
origin and clear the 2 um halo above the core bottom (0.54 + 2.0 =
2.54 um), so the columns stand at 4.32 um and reach 88.32 um. The core top
is the first row boundary above them, 0.54 + 326 x 0.27 = 88.56 um, and the
die is 89.1 um high.

The macros and their halos then cut 320 of the 326 rows over 109.536 um
of width: six columns of 16.72 um, a 1.5 um halo on the channel side of
each, and two back gaps of 0.108 um. Over ``u_seqcnt`` 149 rows come back
over 16.828 um. This takes 109.536 x 86.4 - 16.828 x 40.23 = 8,786.9 um2
of any core of this height, whatever the channel widths. The core must then
be (8,530.2 + 8,786.9) / 88.02 = 196.74 um wide. Cutting the rows at the
halos loses a little more, so the core is 3,648 sites (196.992 um), and the
floorplan reads 8,536.5 um2 of rows.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - die
     - 198.072 x 89.1 um
     - core plus 0.54 um on every side
   * - core
     - 196.992 x 88.02 um, (0.54, 0.54) to (197.532, 88.56)
     - 3,648 sites across, 326 rows up
   * - macro columns
     - 6 x 16.72 um, bottoms at 4.32 um
     - five ``fakeram_256x128`` (84 um), one ``fakeram_256x64`` (42 um)
   * - rows under the macros
     - 1.62 um (6 rows), across the whole core
     - core bottom to the row boundary below the halos
   * - placeable rows
     - 8,536.5 um2
     - read off the floorplan
   * - utilization at the start
     - 51.96%
     - 4,435.7 um2 of synthesized cells
   * - after the scan swap
     - 56.7%
     - 4,843.0 um2
   * - after placement
     - 58.8%
     - ``make check-auth_port_narrow``

In the top the partitions stand on the port-buffer rows with the bus band
over them, so the die height of 89.1 um leaves the top's floorplan about
14 um for both within the slot's 105 um.

Macro columns
~~~~~~~~~~~~~

The columns keep the strip's facing pairs, but the window and sequence
macros now form the middle pair, so that the lanes have the outer
channels to themselves and the logic that reads both memories at the
header and at the commit sits between them.

.. list-table::
   :header-rows: 1

   * - column from west
     - instance
     - orientation
     - pin edge faces
     - lower-left corner (um)
   * - 1
     - ``u_power[0]``
     - MY
     - channel 1
     - (0.54, 4.32)
   * - 2
     - ``u_power[1]``
     - R0
     - channel 1
     - (42.39, 4.32)
   * - 3
     - ``u_window``
     - MY
     - channel 2
     - (59.238, 4.32)
   * - 4
     - ``u_seqcnt``
     - R0
     - channel 2
     - (118.206, 4.32)
   * - 5
     - ``u_power[2]``
     - MY
     - channel 3
     - (135.054, 4.32)
   * - 6
     - ``u_power[3]``
     - R0
     - channel 3
     - (180.792, 4.32)

The macro script reads the order and orientations from ``MACRO_COLUMNS``,
puts the columns against the south core edge (``MACRO_EDGE``) and splits
the free width by ``MACRO_CHANNEL_SHARES``. Neighbouring pairs stand
0.108 um apart back to back, as in the strip.

Channels
~~~~~~~~

Every wire between channel 2 and a lane crosses two macro backs, where
M1 to M4 are blocked and M5 runs north to south, so it can cross on M6
alone. A lane takes a 128-bit block and returns a 128-bit product, so
about 512 wires cross each pair of backs, within about 1,100 M6 tracks
that the supply straps share. The channel widths were therefore set from
trial placements by where the placer put each unit's cells and by the
global route over the backs, not split evenly. The run record
"auth_port_narrow floorplan" has the tries.

.. list-table::
   :header-rows: 1

   * - channel
     - width between macros
     - rows
     - cells after placement
     - contents
   * - 1
     - 25.119 um
     - 1,908.2 um2
     - 1,124.8 um2
     - lanes 0 and 1, part of the install target
   * - 2
     - 42.2 um, and 16.8 um over ``u_seqcnt``
     - 4,065.0 um2
     - 2,495.7 um2
     - collector, tag compare, replay window, header fetch, egress,
       lane 2 in the rows over ``u_seqcnt``
   * - 3
     - 29.138 um
     - 2,244.2 um2
     - 1,401.9 um2
     - lane 3, pending table, part of the replay window and tag compare

The rows under the macros (319.1 um2) are counted with the nearest
channel. ``make channel-report-auth_port_narrow`` gives each unit's cell
area by channel (a logic cell counts with the unit whose registers it
feeds) and the nets that cross each pair of backs: 524 at ``u_power[1]``
and ``u_window``, 745 at ``u_seqcnt`` and ``u_power[2]``.

The placer is not fenced. It puts lane 2 into the rows over ``u_seqcnt``,
against the back of ``u_power[2]``, and the pending table into channel 3,
and keeps part of each lane's input logic in channel 2, which shortens the
crossing. Regions that held the lanes in channels 1 and 3, or the units of
channel 2 in channel 2, forced that logic across and about doubled the
crossing nets. Note that the placer keeps every other cell out of a region
in this flow.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - layer
     - place
   * - south
     - ``rx_*``, ``mask_*``, ``scan_in[11:0]``, ``scan_out[11:0]`` (298)
     - M3
     - over channels 2 and 3, scan ends by chain
   * - north
     - ``tx_*``, ``verdict_*``, ``inst_*``, ``rsp_*``, ``stat_*``,
       ``core_clk``, ``core_rst_n`` (239)
     - M3
     - over the channels and over ``u_seqcnt``
   * - west
     - ``scan_en``, ``test_mode``
     - M6
     - beside ``u_power[0]``, 4.32 to 88.32 um

A span of the north or south edge in front of a macro that stands within
5 um of that edge takes no pin (``PIN_OVER_MACROS``), because M3 is
blocked there and the rows beside the macro are too thin to reach it. Only
the north edge over the short ``u_seqcnt`` stays open. The pin placer then
puts each group over the channel of its logic by wire length. The channels
give 4,274 places at two M3 tracks, so no pin needs M5 over a macro. On
the west edge M4 is blocked from the die bottom up by ``u_power[0]``, so
the test pins stand on M6 (``PIN_WEST_REGION``).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch
   * - M1, M2
     - rails on every row
     - 0.018 um, 0.54 um
   * - M5
     - straps across the core
     - 0.12 um, 4.32 um
   * - M5
     - extra straps over each channel, half a pitch off, over ``u_seqcnt`` too
     - 0.12 um, giving 2.16 um there
   * - M6
     - straps across the core, the partition's supply pins
     - 0.288 um, 4.32 um
   * - M5 over each macro
     - memory grid on the fakeram M4 supply bars
     - 0.12 um, 2.16 um

The M6 straps run east to west over the whole 197 um, so they are longer
and fewer (21 a net instead of the strip's 45). The strip
doubles them over the lanes, but here that would double them over every
macro back too, where the crossing has only M6. With doubled M6 the trial
placement's global route estimate overflowed by 3,881 tracks (3,351 on
M6), and with the base pitch by 695, so the derivative keeps the base pitch
(``PDN_LANE_M6``). Sign-off feeds the partition over its M6 pins, so the
longer straps add no drop of their own. Against the partition's share of
0.4% at the virus power, sign-off reads 0.301% on VDD and 0.187% on VSS
(run record "auth_port_narrow sign-off").

Flow targets
~~~~~~~~~~~~

Each target runs the strip's target of the same step with
``AUTH_PORT_CONFIG=narrow.mk`` in ``build/auth_port_narrow/``. A stage
runs again when its input database, the constraints, its settings in
``config.mk`` or ``narrow.mk``, or its scripts change.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``floorplan-auth_port_narrow``, ``place-auth_port_narrow``
     - floorplan with the grid, placement with its timing report
   * - ``route-estimate-auth_port_narrow``
     - global route of the placement, ``reports/route_estimate_congestion.rpt``
   * - ``check-auth_port_narrow``, ``channel-report-auth_port_narrow``
     - floorplan and scan check, cell area by channel
   * - ``cts-``, ``groute-``, ``route-`` and ``final-auth_port_narrow``
     - clock tree, global route, detailed route, GDS with the final report
   * - ``abstract-auth_port_narrow``
     - LEF, slow, fast and typical views and ``.clock`` files from the
       routed layout, one corner a session
   * - ``abstract-auth_port_narrow-ci``
     - the same views from the global placement in ``ci/``, for the top's
       trial
   * - ``clock-check-auth_port_narrow``, ``memory-report-auth_port_narrow``
     - skew shares and memory clock leads of the routed layout
   * - ``picture-auth_port_narrow``, ``picture-auth_port_narrow-final``
     - ``doc/img/auth_port_narrow_placed.png`` and ``_final.png``

The sign-off configuration ``signoff/auth_port_narrow.toml`` reads
``build/auth_port_narrow/results/6_final.def`` and ``6_final.gds`` with the
derivative's limits at 888 ps.
