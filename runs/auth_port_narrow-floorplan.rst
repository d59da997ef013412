auth_port_narrow floorplan
==========================

These runs placed the narrow-slot partition (198.072 x 89.1 um, columns on
the south core edge) from the strip's synthesized netlist of release 1.3
(29,790 cells, 4,435.7 um2 of standard cells) with the 888 ps constraints.
Every run used 6 threads pinned to cores 9 to 14. Placed timing is at the
slow corner with ideal clocks, estimated wires, scan flops, clock gates, the
5% derate and 27 ps of setup uncertainty. The overflow is that of
``make route-estimate-auth_port_narrow``. The memories have a typical view
only, so every figure that involves them is an estimate.

Strip unchanged
---------------

The derivative is a variant of the strip's scripts. Each new setting
(``MACRO_COLUMNS``, ``MACRO_EDGE``, ``MACRO_CHANNEL_SHARES``,
``PIN_WEST_REGION``, ``PIN_OVER_MACROS``, ``PDN_LANE_M6``) has a value in
``config.mk`` that gives the strip's old behaviour. After each script
change ``make final-auth_port`` rebuilt the stages whose inputs had changed
in ``build/auth_port``, and ``6_final.def`` kept the MD5 of partition run
13, ``02a231640a215c9e188855d825fad136``.

M6 straps and channel split
---------------------------

The first placement split the free width evenly (32.08 um a channel) and
kept the strip's grid, whose M6 straps double over the lanes. In this
outline that doubles them over every macro back as well, and the global
route over the backs ran out of M6::

   M6              203794        104034           51.05%             2 /  0 / 3351
   Total          1347123        541025           40.16%             6 /  0 / 3881
   [INFO GRT-9011] Tightest area (73.0, 28.5) (75.2, 30.8) um: 116% of what
   detailed routing can fill; 7.7% of the die is above 100%.

The tightest area lies over ``u_window``, on the crossing between channel 2
and lanes 0 and 1. With M6 at its base pitch the overflow fell to 695
tracks, still over the backs. The placed units then showed that channel 1
held replay logic besides its two lanes, whose ``u_window`` read data had
to cross back. The shares were then set from the cell area of each unit at
the floorplan: about 570 um2 a lane and the rest in channel 2. A first
count gave lane 3 the shared input logic of the lanes and led to 25:42:29.
With the count corrected (25:46:25) the placement came out worse, so
25:42:29 stays.

Fenced tries
------------

The plan puts lanes 2 and 3 in channel 3, while the unfenced placer puts
lane 2 in the rows over ``u_seqcnt`` and the pending table in channel 3.
Three tries held units with placement regions, from a script since
removed. The placer keeps every other cell out of a region, so a lane
region also kept out the lanes' own input logic, which then crossed the
backs. One region per lane in a shared channel made the two lanes count
the channel's rows twice, and detailed placement failed
(``DPL-0036 Detailed placement failed``). The placer stays unfenced.

.. list-table::
   :header-rows: 1

   * - try
     - M6 over lanes
     - shares
     - regions
     - placed setup WNS (ps)
     - overflow (M6) (tracks)
     - nets across the backs (W, E)
   * - 1
     - doubled
     - 1:1:1
     - none
     - +36.2
     - 3,881 (3,351)
     - not read
   * - 2
     - base
     - 1:1:1
     - none
     - +52.8
     - 695 (587)
     - not read
   * - 3, kept
     - base
     - 25:42:29
     - none
     - +42.9
     - 62 (34)
     - 524, 745
   * - 4
     - base
     - 25:46:25
     - lanes in channels 1 and 3
     - +42.6
     - 61,012 (37,193)
     - 1,416, 1,476
   * - 5
     - base
     - 25:46:25
     - channel 2 units in channel 2
     - +10.6
     - 111,275 (52,448)
     - 1,660, 2,372
   * - 6
     - base
     - 25:46:25
     - none
     - +30.8
     - 83 (62)
     - 504, 718
   * - 7
     - base
     - 25:46:25
     - pending table over ``u_seqcnt``
     - +34.8
     - 1,062 (860)
     - 711, 919

The nets across the backs are those of
``make channel-report-auth_port_narrow``, at the gap between ``u_power[1]``
and ``u_window`` (W) and between ``u_seqcnt`` and ``u_power[2]`` (E).

Pins
----

In the first placement, with ``-ver_layers "M3 M5"``, the pin placer put 48 M3 pins in front of
``u_seqcnt`` and ``u_power[2]``, three of them on the north edge over
``u_power[2]``, where M3 is blocked from the macro to the die edge. The pin
script now closes each edge span in front of a macro within 5 um of it,
and all 537 north and south pins land on M3 over the channels (4,274
places offered). ``scan_en`` and ``test_mode`` stand on M6 beside
``u_power[0]``.

Result
------

Try 3 passes ``make check-auth_port_narrow`` (58.8% after placement, no
cell in a halo, 12 chains of at most 466 flops, widest ``scan_en`` net 32
loads) and went on to GDS with ``make final-auth_port_narrow``:

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - final layout (flow, extracted)
   * - setup WNS at SS
     - +42.89 ps (ideal clock)
     - +40.94 ps
   * - hold WNS
     - -1.23 ps (ideal clock)
     - +8.44 ps
   * - global route overflow
     - 62 tracks (estimate)
     - 121 tracks
   * - router markers
     - not run
     - 0
   * - hold buffers
     - not run
     - 2,785

The views of the CI flow's global placement were written with
``make abstract-auth_port_narrow-ci`` for the top's trial, and the routed
layout's with ``make abstract-auth_port_narrow``.

.. image:: ../doc/img/auth_port_narrow_placed.png
   :width: 100%
