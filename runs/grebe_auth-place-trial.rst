grebe_auth placement trial
==========================

These runs placed the top on the synthesized top netlist and the
partition's trial abstract (``build/auth_port/trial/run/results``, written
from the partition's trial netlist before its full RTL existed). The
abstract is 154.98 x 106.92 um. Its timing views are placed-partition
views without a clock tree, so every figure below is an estimate. Runs 1
to 10 used the top netlist of 18:56 (15,022 cells), runs 11 and 12 the one
of 19:20, after the install engine's multiplier registers were renamed,
runs 13 and 14 the one of 19:31, and runs 15 and 16 the one of 19:56, whose
band registers sit behind clock gates.

Each run was ``make place-grebe_auth`` on 4 threads pinned to cores 5 to
8, with ``PORT_LEF``, ``PORT_LIB`` and ``PORT_LIB_FAST`` pointing at the
trial views. A run from the floorplan to the timing report took 20 to 40 s.
Timing is at the slow corner with the constraints' 5% derate, 27 ps
uncertainty and ideal clocks, in functional mode with ``scan_en`` held
low.

Taps in the partition channels
------------------------------

Run 1 stopped in detailed placement::

   [WARNING DPL-9532] 3088 of them are fixed and lie under a placement
   blockage, first PHY_EDGE_ROW_1_1_Right_399.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The floorplan had laid hard blockages over the 4.3 um channels between the
partitions, and the tap step had already filled the short rows there with
end caps. The blockages are gone. A row halo of 2.2 um on each side of a
block now cuts every row in a channel, so the channels hold no cell at all.

Port buffers in the band
------------------------

In run 3 the ingress ports missed by up to 79 ps on a 1 um wire::

   355.00  355.00 ^ input external delay
   153.80  530.08 ^ input1032/Y (BUFx2_ASAP7_75t_R)
    73.04  603.12 ^ u_port2/rx_sop (auth_port)
   -79.23   slack (VIOLATED)

No row lies under a partition, so the flow's port buffer stood in the band
107 um away, and the wire went up and back down. The ingress and egress
ports connect straight to the partitions, so the flow now inserts no port
buffers (``DONT_BUFFER_PORTS``), and these paths met from run 5 on.

Fences
------

Run 4 fenced the install engine and the arbiter to the west end of the
band, and the AHB slave and the crossing to the west region. The members
ended outside their regions (AHB slave cells from x = 227 to 541 um), the
bank logic was pushed out of the west region, and the bank
read-modify-write paths missed by 1,385 ps. The fences were taken out
again, and the band registers were placed instead.

Band registers
--------------

With only the flow's placement, the band pipeline registers went wherever
their wires pulled them. In run 7 a westward register stood mid-band and
its path into the crossing missed by 417 ps. From run 8 on, ``band.tcl``
fixes the registers of each hop before global placement: first over the
partitions, and from run 9 at even steps between each partition and the
banks. The band-to-crossing path then came within 18 ps.

The install engine's multiplier then became the worst logic path, with its
698 cells spread along the band from x = 85 to 316 um and high-fanout nets
buffered in RVT. A placement density of 0.70 (run 10) kept the engine
within x = 81 to 270 um. Run 11 took the RVT cells out of the flow's
libraries, as the netlist uses LVT and SLVT only, and run 12 repairs setup
after detailed placement (``place_repair.tcl``). Every functional path
outside the scan ports then met.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - worst path outside the scan ports (ps)
   * - 3
     - first placed run
     - -633.2
     - -269.5, install engine to crossing
   * - 4
     - fences
     - -1,385.3
     - -1,385.3, bank read-modify-write
   * - 5
     - no port buffers, no fences
     - -650.7
     - -242.8, install engine to crossing
   * - 7
     - partition corners on the track grid
     - -947.8
     - -417.2, band to crossing
   * - 8
     - band registers over the partitions
     - -1,213.3
     - -182.8, band to crossing
   * - 9
     - band registers at even steps to the banks
     - -725.6
     - -253.0, install multiplier
   * - 10
     - placement density 0.70
     - -810.7
     - -117.2, install multiplier
   * - 11
     - LVT and SLVT only, new netlist
     - -745.3
     - -62.8, install multiplier
   * - 12
     - setup repair after placement
     - -439.1
     - met
   * - 13
     - netlist of 19:31, results in ``build/grebe_auth/results``
     - -438.6
     - met
   * - 14
     - band register rows 6 um higher and 60 um wide
     - -435.2
     - met
   * - 15
     - netlist of 19:56, with the top's clock gates
     - -419.3
     - met
   * - 16
     - each hop over the partition pins that it serves
     - -441.1
     - met

Run 12 placed 18,564 cells (2,698.5 um2) in 15,793 um2 of rows, a
utilization of 17.1%. Its hold WNS with ideal clocks is -9.2 ps at the fast
corner, left to the clock tree step. The IR drop of run 16 (15,532 cells,
2,434 um2, 15.4%) is in the top floorplan section of the specification.

Band wiring
-----------

A global route of run 13 (``make route-estimate-grebe_auth``) overflowed
23,169 tracks, all on the horizontal layers and nearly all over partition 0
(x = 100 to 250 um)::

   M4              527602        231491           43.88%             5 /  0 / 7720
   M6              410153        159873           38.98%             4 /  0 / 7435
   [INFO GRT-9011] Tightest area (204.1, 106.0) (206.3, 108.3) um: 138% of
   what detailed routing can fill; 2.5% of the die is above 100%.

The band registers of three hops stood in the lowest band rows there,
right above the partition's 380 north pins. Starting their rows 6 um
higher and laying them 60 um wide (run 14) cut the overflow to 15,529
tracks and the tightest area to 124%. With the netlist of 19:56 it was
17,144 tracks (run 15), and 15,025 once each hop stood over the partition
pins that it serves (run 16). The rest comes from the number of
wires. Counted by the placed pins, 499 nets cross the band between
partitions 0 and 1 and 753 cross it over partition 0, where the statistics
channels of all four ports, the install bus and the scan wires of
partitions 1 to 3 run side by side. The band's 15.9 um holds about 250 M4
and 190 M6 tracks after the router's 25% reserve, and the plan counted
about 300 wires.

What failed or was not checked
------------------------------

* The scan ports of partitions 1 to 3 miss by up to 439 ps in run 12
  (``u_port3/scan_out`` to ``scan_out``, and ``scan_in`` to ``u_port3``).
  The functional budget of 444 ps after the clock leaves about 184 ps for
  a wire of 620 um from the partition's west edge to the top's west edge,
  which no buffering meets. These paths need a decision on the pin plan,
  the top's RTL or the constraints. The top's flow does not decide it.
* The scan chains of the top's own registers are swapped but not stitched,
  because the common stitch script numbers chains from 0 and mixes clock
  domains, where the top needs chains 48 to 59 by domain.
* The global route still overflows by 15,025 tracks over partition 0
  (run 16), because more wires cross the band there than it has
  horizontal tracks. Detailed routing was not tried.
* The early check of sign-off ran on run 13's DEF only with a
  configuration in the build folder that adds the partition's LEF and slow
  view. Taps, constrained endpoints and exceptions passed. The constraints
  check failed because the partition then counts as a block with a
  typical view only, derated 5%.
* Sign-off, detailed routing and the clock tree were not run.
* Every figure rests on the partition's trial abstract, whose views are
  estimates.
