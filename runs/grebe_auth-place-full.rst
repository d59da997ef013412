grebe_auth placement with the full partition
============================================

These runs used the partition's abstract of 19:51, written from its full
netlist, and the top netlist of 19:56, with the top's clock gates (12,252
cells). Timing is at the slow corner with the constraints' 5% derate, 27 ps
uncertainty and ideal clocks, in functional mode with ``scan_en`` held
low. The partition's views are placed-partition views without a clock
tree, so every figure is an estimate.

The outline no longer fits
--------------------------

The partition grew from 154.98 to 166.43 um in width, to start its cells at
the specified 52%. Run 1, ``make place-grebe_auth`` on the committed
outline of 744 x 124 um, stopped in the floorplan::

   Partition 166.428 x 106.920 um, bank 16.720 x 84.000 um
   [ERROR FLW-0903] Bank pair channel is -4.54 um, under 6 um

Four partitions and their channels now take 683 um, which leaves 59 um for
the west region, where the four banks alone are 67 um wide. The strip
needs about 789 um, and at 6:1 that is 131.5 um of height, over the
125 um that keeps it to two bump rows. A height of 124.9 um gives 749 um,
still 40 um short. No floorplan meets the 6:1 outline, the two bump rows
and the partition's 52% together, so the committed outline stays at
744 x 124 um and the flow stops there until the plan is changed.

Trial on a wider outline
------------------------

To give that decision figures, run 2 placed the same inputs on a
792 x 124 um outline (a ratio of 6.39), in ``build/grebe_auth/wide``::

   make place-grebe_auth TOP_WORK=$PWD/build/grebe_auth/wide \
     TOP_EXTRA="DIE_AREA='0 0 792 124' CORE_AREA='0.54 0.54 791.424 123.39'"

The bank pair channels are then 19.5 um and the band 15.9 um, with
16,714 um2 of rows.

Run 3 then stood each band hop over the partition pins that it serves,
read from the abstract, instead of over the partition's centre.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - placed cells, area, utilization
     - 17,358, 2,614 um2, 15.6%
     - 16,266, 2,499 um2, 15.0%
   * - WNS, functional, slow corner
     - -303.4 ps (``scan_in`` to ``u_port3``)
     - -244.0 ps (``scan_in`` to ``u_port3``)
   * - worst path outside the scan ports
     - met
     - met
   * - TNS, functional
     - -9,624 ps, all on the scan ports
     - -7,472 ps, all on the scan ports
   * - hold WNS, fast corner, ideal clocks
     - -8.2 ps
     - -12.7 ps
   * - IR drop at 150 mW, VDD
     - 10.0 mV, 1.43%
     - 9.8 mV, 1.40% (band over ``u_port0``)
   * - IR drop at 150 mW, VSS
     - 10.8 mV, 1.54%
     - 10.8 mV, 1.55% (band corner over the banks)
   * - global route overflow
     - 52,261 tracks, 3.7% of the die over 100%
     - 22,627 tracks, 1.4% of the die over 100%

The scan ports of partitions 1 to 3 still miss, as in the placement trial.
Every other path meets. An earlier pass of the same run, on the netlist
before its last rebuild, missed by 29.2 ps in the install multiplier.

The band
--------

In run 2 the global route overflowed on the horizontal layers over
partition 0 and the west end of partition 1 (x = 150 to 300 um), and most
of it in the band rows above 110 um::

   [INFO GRT-9011] Tightest area (232.6, 106.0) (234.8, 108.3) um: 144% of
   what detailed routing can fill; 3.7% of the die is above 100%.

The full partition has 384 north pins spread over its edge, and its
``inst_*``, ``rsp_*`` and ``stat_*`` pins ran horizontally in the band to
hops over the partition's centre, beside the install bus, the four
statistics channels and the scan wires. With the hops over those pins
(run 3) the overflow fell to 22,627 tracks. Where the band meets the west
region, about 620 wires must cross 15.9 um of band, which holds about 250
M4 and 190 M6 tracks after the router's reserve. The overflow is a count of wires, not a placement
fault, so it needs fewer wires in the band (a shared statistics channel, or
a narrower install bus over more cycles) or more band height.

A 6:1 outline over three bump rows
----------------------------------

Run 4 kept the 6:1 ratio and let the height grow instead, to
790 x 131.7 um, in ``build/grebe_auth/six``::

   make place-grebe_auth TOP_WORK=$PWD/build/grebe_auth/six \
     TOP_EXTRA="DIE_AREA='0 0 790 131.7' CORE_AREA='0.54 0.54 789.426 131.22'"

The band is then 23.7 um high and the pair channels 18.4 um. The strip
covers the third bump row at y = 125 um, so the grid has 48 bumps, against
the two rows that the specification's strip allows. A trial at
792 x 130 um (band 22.4 um) had already shown the band's overflow falling
to 108 tracks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
   * - placed cells, area, utilization
     - 13,012, 2,035 um2, 9.0%
   * - WNS, functional, slow corner
     - -223.1 ps (``scan_in`` to ``u_port3``), scan ports only
   * - hold WNS, fast corner, ideal clocks
     - -11.3 ps
   * - IR drop at 150 mW, VDD
     - 8.8 mV, 1.25%
   * - IR drop at 150 mW, VSS
     - 12.8 mV, 1.83%, at the band's west corner (20, 128.5) um
   * - global route overflow
     - 2 tracks, no part of the die over 100%

The band routes at this height. The VSS drop rises, because the band's
west corner now lies 55 um from the nearest VSS column, under the arbiter.

Checks seen failing
-------------------

The floorplan's own checks each stopped a run on a bad input:

* FLW-0903, the bank pair channel, on the full partition (run 1). It now
  asks for 14 um of rows inside the row halos, which the trial abstract's
  18.5 um channel keeps (14.1 um) and the full partition misses::

     [ERROR FLW-0903] Bank pair channel is -4.54 um with -8.94 um of rows, under 14 um

* FLW-0902, the band height, with the core top lowered to 120.42 um in a
  scratch folder::

     [ERROR FLW-0902] Bus band is 12.92 um, under 15.0 um: the partition is too tall for the strip

* FLW-0941, the band registers, on the clock-gated netlist before the band
  script knew the gated names (``g_stage[k].data_held``).

What failed or was not checked
------------------------------

* The committed outline fails with the full partition (run 1).
* Run 2 breaks the 6:1 outline and is a trial only.
* The scan ports of partitions 1 to 3 miss by up to 244 ps in run 3.
* The global route overflows by 22,627 tracks in run 3. Detailed routing
  was not tried.
* The top's own scan chains are swapped, not stitched.
* The clock tree, routing and sign-off were not run.
