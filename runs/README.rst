Runs
====

One row for each run that decided something, at both levels. Each run
record in this folder gives the failing paths or report lines, the
diagnosis, the fix and the figures before and after. Timing is the worst
over the slow and fast corners with the constraints' 5% derate, in
picoseconds. Area is the standard-cell area over the placeable rows. Every
figure that involves the memories is an estimate, since their views are
typical only. The column "netlist" names the RTL or the netlist behind the
run. The rows whose run record names ``auth_port_narrow`` or
``grebe_auth_narrow`` belong to the narrow-slot derivative of release 1.4,
built at 888 ps from the synthesized netlists of release 1.3.

.. list-table::
   :header-rows: 1

   * - run record
     - netlist
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - global route overflow (tracks)
     - router markers
     - area (um2, utilization)
   * - "auth_port floorplan dry runs"
     - trial, 23,045 cells
     - global placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - 50.8% of 7,069.6 um2
   * - "auth_port placement trial", run 6
     - trial, 22,721 cells
     - placement
     - +45.82
     - 0
     - -27.07 (ideal clock)
     - not read
     - not run
     - 3,869.5 (54.7%), run 5
   * - "auth_port placement", first outline of the full netlist
     - 29,362 cells
     - placement
     - +24.21
     - 0
     - -2.50 (ideal clock)
     - 45 (estimate)
     - not run
     - 4,942.5 (58.6%)
   * - "auth_port clock tree and routing", first GDS
     - 29,362 cells, RTL at 746fb53
     - GDS
     - +2.94
     - 0
     - +0.05
     - 1
     - 0
     - 5,281.1 (62.7%)
   * - "auth_port clock tree and routing", final on 166.428 x 106.92 um
     - 29,683 cells, RTL at 45e4ecc
     - GDS, sign-off groups (port-final8)
     - +38.85 (sign-off +41.6)
     - 0
     - +3.85 (sign-off +3.3)
     - 6
     - 0
     - 5,262.1 (62.5%)
   * - "auth_port clock tree and routing", reshaped 158.868 x 110.7 um
     - 29,683 cells, RTL at 45e4ecc
     - GDS, sign-off groups (port-final9)
     - +25.06 (sign-off +25.8)
     - 0
     - +8.52 (sign-off +7.3)
     - 10
     - 0
     - 5,314.9 (62.5%)
   * - "auth_port reshaped for the strip", skew bound of 18 ps (r5)
     - 29,683 cells, RTL at 7e17df1
     - GDS, clock check passed
     - +27.86
     - 0
     - +8.30
     - 17
     - 0
     - 5,301.9 (62.3%)
   * - "auth_port sign-off runs", run 6, skew bound of 18 ps
     - 29,677 cells, RTL at 7e17df1
     - GDS, whole sign-off (two stale pending rows failed)
     - +27.9 (sign-off +29.4)
     - 0
     - +8.3 (sign-off +6.1)
     - not read
     - 0
     - 5,301.9 (62.3%)
   * - "auth_port sign-off runs", run 8, no hold check on scan_en
     - 29,677 cells, RTL at 9c36e47 (frozen)
     - GDS, whole sign-off: SIGNOFF PASS
     - +44.2 (sign-off +51.7)
     - 0
     - +8.8 (sign-off +9.0)
     - 13
     - 0
     - 5,326.7 (62.6%)
   * - "auth_port sign-off runs", run 9, memories held off in shift
     - 29,529 cells, RTL at 935e404 (frozen)
     - GDS, whole sign-off and release run: SIGNOFF PASS
     - +41.1 (sign-off +44.8)
     - 0
     - +8.4 (sign-off +9.4)
     - 2
     - 0
     - 5,279.1 (62.1%)
   * - "grebe_auth placement with the full partition", run 2 (792 x 124 um trial)
     - top 17,358 cells, partition 166.4 um
     - placement
     - -344.2 (scan ports), -29.2 otherwise
     - not read
     - -8.2 (ideal clock)
     - 52,261 (estimate)
     - not run
     - 2,614 (15.6%)
   * - "grebe_auth placement with the reshaped partition", run 5
     - top netlist of 21:59, partition 158.9 um
     - placement
     - +49.3
     - 0
     - -4.9 (ideal clock)
     - 0 (estimate)
     - not run
     - not read
   * - "grebe_auth placement with the reshaped partition", run 8
     - as run 5
     - GDS, sign-off slack, electrical, clocks
     - +61.2 (sign-off +30.6)
     - 0
     - -13.2 flow; sign-off -257.1 (scan_en)
     - 9
     - 0
     - not read
   * - "grebe_auth placement with the reshaped partition", run 9
     - as run 5, tree clusters of 30 um
     - GDS, sign-off slack, electrical, clocks
     - +70.9 (sign-off +42.4)
     - 0
     - -8.7 flow; sign-off -255.4 (scan_en)
     - 9
     - 0
     - 2,549 um2 of top cells
   * - "grebe_auth placement with the reshaped partition", run 12
     - as run 5, port buffers on every switching port
     - GDS, sign-off slack, electrical, clocks, layout groups
     - +44.9 (sign-off +27.5)
     - 0
     - +3.6 flow; sign-off -274.5 (scan_en only)
     - 5
     - 0
     - 2,676 um2 of top cells
   * - "grebe_auth sign-off runs", run 13, last hold repair on scan_en
     - top 10,384 cells, partition run 6
     - GDS, sign-off slack
     - -15.6 (sign-off -15.0, scan_en bound)
     - -176.0
     - +4.3 (sign-off +8.0)
     - not read
     - not read
     - not read
   * - "grebe_auth sign-off runs", run 15, no hold check on scan_en
     - as run 13
     - GDS
     - +32.8
     - 0
     - +7.9
     - not read
     - not read
     - not read
   * - "grebe_auth sign-off runs", run 17, port nets kept
     - top 10,384 cells, partition run 8
     - GDS, whole sign-off (gatesim, crossings, levels failed)
     - +19.5 (sign-off +22.5; flat -41.0)
     - 0
     - +7.3 (sign-off +6.4)
     - not read
     - 0
     - 2,599.9 um2 of top cells
   * - "grebe_auth sign-off runs", run 19, scan_en route bound
     - as run 17
     - GDS, sign-off slack, flat timing
     - +14.7 (sign-off +20.1, flat +18.1)
     - 0
     - -1.1 (sign-off +5.0)
     - not read
     - not read
     - not read
   * - "grebe_auth sign-off runs", run 20, skew bound on the top's tree
     - as run 17, RTL at 9c36e47 (frozen)
     - GDS, whole sign-off: SIGNOFF PASS
     - +26.8 (sign-off +39.2, flat +20.6)
     - 0
     - +4.1 (sign-off +8.8)
     - 6
     - 0
     - 2,678.3 um2 of top cells
   * - "grebe_auth sign-off runs", run 21, tree built to the partitions
     - top 10,635 cells, RTL at 935e404 (frozen), partition run 9
     - GDS, whole sign-off and release run: SIGNOFF PASS
     - +60.8 (sign-off +65.0, flat +55.6)
     - 0
     - +8.3 (sign-off +6.9, flat +3.5)
     - 9
     - 0
     - 2,669.5 um2 of top cells
   * - "Release 1.0", ``make signoff`` on a clean clone of 3695c02
     - as partition run 9 and top run 21
     - GDS of both levels, SIGNOFF PASS at both, every own check
     - +44.8 partition, +65.0 top (sign-off)
     - 0
     - +9.4 partition, +6.9 top (sign-off)
     - 2, 9
     - 0, 0
     - DEFs equal to runs 9 and 21
   * - "auth_port sign-off runs", run 10, spare cells
     - 29,529 cells, RTL at 935e404 (frozen), 540 spares
     - GDS, whole sign-off with --record and release run: SIGNOFF PASS
     - +33.0 (sign-off +33.6)
     - 0
     - +10.0 (sign-off +9.5)
     - 7
     - 0
     - 5,367.3 (63.1%)
   * - "grebe_auth sign-off runs", run 22 first layout, spare cells
     - top 10,635 cells, RTL at 935e404, 361 spares, partition run 10
     - GDS, whole sign-off: FAIL, hold -0.2 ps at SS on ``u_port1/rx_bytes[0]``
     - +51.9 (sign-off +44.2)
     - 0
     - +1.4 at SS (sign-off -0.2)
     - 7
     - 0
     - 2,722.2 um2 of top cells
   * - "grebe_auth sign-off runs", run 22, hold repair on the routed wires
     - as the first layout, one hold buffer more
     - GDS, whole sign-off with --record: SIGNOFF PASS; the base of release 1.1
     - +51.9 (sign-off +44.2, flat +49.6)
     - 0
     - +7.4 (sign-off +8.4, flat +3.4)
     - 7
     - 0
     - 2,722.2 um2 of top cells
   * - "grebe_auth engineering change of release 1.1", run 23
     - top 10,714 cells from the patched RTL, run 22 rewired on 2 spares
     - GDS, whole sign-off with --record: SIGNOFF PASS, frozen 0 cells changed, 7 nets rerouted
     - +51.9 (sign-off +44.2, flat +49.7)
     - 0
     - +7.4 (sign-off +8.4, flat +3.4)
     - not run (incremental)
     - 0
     - 2,722.2 um2 of top cells
   * - "Release 1.1", ``make signoff`` on a clean clone of 76fa2f2
     - as partition run 10, top runs 22 and 23
     - GDS of both levels and the change, SIGNOFF PASS for the partition and the changed top, every own check
     - +33.6 partition, +44.2 top (sign-off)
     - 0
     - +9.5 partition, +8.4 top (sign-off)
     - 7, 7
     - 0, 0
     - DEFs equal to runs 10, 22 and 23
   * - "Speed grade 1.25 GHz", release 1.1 timed at 800 ps
     - as partition run 10 and top run 23
     - timing only, no change
     - -30.9 partition, -38.8 top (sign-off, 800 ps)
     - -2,364 partition, -450 top
     - +9.5, +8.4
     - not run
     - not run
     - as runs 10 and 23
   * - "Speed grade 1.25 GHz", partition run 11
     - 29,529 cells, RTL of 156a9a6
     - GDS, whole sign-off with --record at both grades: SIGNOFF PASS
     - +26.4 at 800 ps, +84.4 at 888 ps (sign-off)
     - 0
     - +12.4 (sign-off)
     - not read
     - 0
     - 5,442.0 (63.97%)
   * - "Speed grade 1.25 GHz", partition run 12
     - as run 11, ingress closed to 435 ps
     - GDS, whole sign-off with --record at both grades: SIGNOFF PASS
     - +28.9 at 800 ps, +116.9 at 888 ps (sign-off)
     - 0
     - +11.0 (sign-off)
     - not read
     - 0
     - 5,409.3 (63.58%)
   * - "Speed grade 1.25 GHz", top layout 13
     - top 10,714 cells, RTL of 156a9a6, on partition run 11
     - GDS, sign-off slack, electrical and clocks
     - -0.55 at 800 ps, +35.5 at 888 ps (sign-off); flat hold -0.2
     - -0.57 at 800 ps
     - +5.8 (sign-off)
     - not read
     - 0
     - not read
   * - "Speed grade 1.25 GHz", top run 24
     - top 10,714 cells, RTL of 156a9a6, on partition run 12
     - GDS, whole sign-off with --record at both grades: SIGNOFF PASS
     - +19.3 at both grades (sign-off), flat +25.6 at 800 ps and +40.6 at 888 ps
     - 0
     - +7.5 (sign-off), flat +5.3
     - not read
     - 0
     - 2,735.2 um2 of top cells
   * - "Release 1.2", ``make signoff`` on a clean clone of 5db823d
     - as partition run 12 and top run 24
     - GDS of both levels, SIGNOFF PASS in all four configurations, every own check at both grades
     - +116.9 and +28.9 partition, +19.3 top (sign-off, 888 and 800 ps)
     - 0
     - +11.0 partition, +7.5 top (sign-off)
     - not read
     - 0, 0
     - DEFs equal to runs 12 and 24
   * - "Power recovery", ``auth_port`` in the traffic window
     - as partition run 12
     - sign-off power, IR and LVS at 888 ps (PARTIAL): 49.86 mW, drop 0.191%
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 12
   * - "Power recovery", ``auth_port_1250`` in the traffic window
     - as partition run 12
     - sign-off power, IR and LVS at 800 ps (PARTIAL): 55.33 mW, drop 0.212%
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 12
   * - "Power recovery", ``grebe_auth`` in the traffic window
     - as top run 24, partitions at their windowed power
     - sign-off power and IR at 888 ps (PARTIAL): 226.49 mW, drop 1.927%
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 24
   * - "Power recovery", ``grebe_auth_1250`` in the traffic window
     - as top run 24, partitions at their windowed power
     - sign-off power and IR at 800 ps (FAIL): 251.24 mW, drop 2.139% over the top's 2.1% share
     - not run
     - not run
     - not run
     - not run
     - not run
     - as run 24
   * - "Power recovery", partition run 13
     - 29,790 cells, RTL of 13948a5 (gated memory clocks)
     - GDS, whole sign-off with --record at both grades: SIGNOFF PASS, 34.57 and 38.35 mW in the window
     - +109.0 at 888 ps, +21.0 at 800 ps (sign-off)
     - 0
     - +7.5 (sign-off)
     - not read
     - 0
     - 5,334.1 um2 of cells, start utilization 52.14%
   * - "Power recovery", partition run 14
     - as run 13, with the wider Vt recovery of fa53bc8
     - GDS, whole sign-off at both grades: SIGNOFF PASS, 34.50 and 38.27 mW; its top (run 26) failed, and the change was taken back
     - +92.2 at 888 ps, +19.6 at 800 ps (sign-off)
     - 0
     - +9.0 (sign-off)
     - not read
     - 0
     - SLVT 2.7% of cells
   * - "Power recovery", top run 25
     - top 10,714 cells, RTL of 13948a5, on partition run 13
     - GDS, whole sign-off with --record at both grades: SIGNOFF PASS, 165.22 and 183.18 mW in the window
     - +25.8 at both grades (sign-off), flat +58.4 at 888 ps and +18.3 at 800 ps
     - 0
     - +7.0 (sign-off), flat +2.0 (+6.9 at 888 ps from the top's reference
       register, since commit ae2d60b)
     - not read
     - 0
     - 2,714.8 um2 of top cells
   * - "Power recovery", top run 26
     - as run 25, on partition run 14
     - GDS at the flow's own extraction only: setup missed on the ``scan_en`` route to ``u_port3``
     - -28.2 at 800 ps (flow)
     - -1,157.8 (flow)
     - not read
     - not read
     - not read
     - not read
   * - "Release 1.3", ``make signoff`` on a clean clone of d2bfc5d
     - as partition run 13 and top run 25
     - GDS of both levels, SIGNOFF PASS in all four configurations, every own check at both grades
     - +109.0 and +21.0 partition, +25.8 top (sign-off, 888 and 800 ps)
     - 0
     - +7.5 partition, +7.0 top (sign-off)
     - not read
     - 0, 0
     - DEFs equal to runs 13 and 25
   * - "auth_port_narrow floorplan", tries 1 and 2, even channels
     - 29,790 cells, RTL of 13948a5
     - placement
     - +36.2 with doubled M6 straps, +52.8 at the base pitch (ideal clock)
     - not read
     - not read
     - 3,881 and 695 (estimate)
     - not run
     - 198.072 x 89.1 um die
   * - "auth_port_narrow floorplan", try 3, channels 25:42:29, kept
     - as tries 1 and 2
     - placement, floorplan check passed
     - +42.89 (ideal clock)
     - not read
     - -1.23 (ideal clock)
     - 62 (estimate)
     - not run
     - 4,435.7 um2 synthesized, start utilization 51.96% of 8,536.5 um2;
       58.8% placed
   * - "auth_port_narrow floorplan", tries 4 to 7, placement regions or
       channels 25:46:25
     - as tries 1 and 2
     - placement, not kept
     - +10.6 to +42.6 (ideal clock)
     - not read
     - not read
     - 83 to 111,275 (estimate)
     - not run
     - as try 3
   * - "auth_port_narrow sign-off", try 3 to GDS
     - 29,790 cells, RTL of 13948a5
     - GDS, whole sign-off with --record: SIGNOFF PASS (28 checks), 34.98 mW
       in the window, IR 0.301% and 0.187%
     - +40.94 (sign-off +57.3)
     - 0
     - +8.44 (sign-off +7.0)
     - 121
     - 0
     - 5,326.8 um2 of cells, start utilization 51.96%
   * - "grebe_auth_narrow trial placement", run 1
     - top 10,714 cells, RTL of 13948a5, partition trial views
     - floorplan stopped, bank pair channel 5.89 um of rows under 6.0 um
       on a 922.32 um die
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - "grebe_auth_narrow trial placement", runs 2 and 3, band at 30% and
       10%
     - as run 1, 924 x 103 um
     - placement
     - -107.0 (``scan_en`` route, run 13's latency), -6.5 otherwise
     - not read
     - -6.5 and -5.9 (ideal clock)
     - 4,651 and 79 (estimate)
     - not run
     - not read
   * - "grebe_auth_narrow trial placement", run 4, zero latency for the
       trial views
     - as runs 2 and 3, band at 10%
     - placement; the clock tree and the global route (stopped, 1,074
       partition pins off the M3 tracks)
     - +70.3 placed, +32.7 on global routes
     - not read
     - -4.8 (ideal clock)
     - 23 (estimate)
     - not run
     - not read
   * - "grebe_auth_narrow trial placement", runs 5 to 7
     - as run 4, band at 2%, 5%, 10%, the last with the rows under the
       partitions at 1%
     - placement
     - +30.0, +70.3, +40.0 placed
     - not read
     - -3.2 to -3.9 (ideal clock)
     - 3,289, 385, 19 (estimate)
     - not run
     - not read
   * - "grebe_auth_narrow trial placement", run 8, band at 5% and rows under
       the partitions at 1%
     - as run 4
     - placement, the derivative's settings
     - +70.3 placed, +19.4 on global routes
     - not read
     - +6.1 (ideal clock)
     - 16 (estimate)
     - not run
     - not read
   * - "grebe_auth_narrow to sign-off", first layout
     - top 10,714 cells, RTL of 13948a5, the derivative's partition
     - GDS, whole sign-off with --record: SIGNOFF PASS; flat skew failed, top
       registers 21.7, 30.8 and 23.5 ps outside the partitions' window
     - +29.5 (sign-off +44.7, flat +47.1)
     - 0
     - +4.0 (sign-off +4.9, flat +4.9)
     - 149
     - 0
     - not read
   * - "grebe_auth_narrow to sign-off", second layout with 45 clock leaves
       delayed
     - as the first layout, 739 hold buffers more
     - GDS, whole sign-off with --record: SIGNOFF PASS (29 checks), 167.73 mW
       in the window, IR 0.97% and 1.94%; flat skew fails at TT (22.8 ps)
     - not read in the flow (sign-off +18.4, flat +18.9)
     - 0
     - +10.2 (sign-off +10.1, flat +8.3)
     - 149
     - 0
     - 3,228.0 um2 of top cells (24.3%)
   * - "grebe_auth_narrow clock skew", final layout, 38 of 168 leaves
       delayed against the latest top register on the open tool's
       extraction
     - as the first layout, 423 hold buffers more
     - GDS (DEF MD5 82e2f797ac29fc815cfcd9b1f5534fc7), whole sign-off with
       --record: SIGNOFF PASS (29 checks), 167.71 mW
       in the window, IR 0.97% and 1.94%; flat skew passes, top registers
       6.7, 12.6 and 14.2 ps outside the partitions' window
     - +29.5 (sign-off +40.7, flat +41.2)
     - 0
     - +9.7 (sign-off +10.0, flat +8.9)
     - 149
     - 0
     - 3,208.9 um2 of top cells (24.1%)
   * - "Release 1.4", ``make signoff`` on a clean clone of 0bac8c2
     - as partition run 13 and top run 25, and the derivative's final
       layouts
     - GDS of both levels of both products, SIGNOFF PASS in all six
       configurations, every own check of both products
     - +109.0 and +21.0 partition, +25.8 top (strip, 888 and 800 ps);
       +57.3 partition, +40.7 top (derivative)
     - 0
     - +7.5 partition, +7.0 top (strip); +7.0 partition, +10.0 top
       (derivative)
     - not read
     - 0, 0
     - DEFs equal to runs 13 and 25 and to the derivative's records
   * - "Scan order by clock leaf", trial 1, strip partition
     - synthesized netlists of release 1.3 (RTL of 13948a5), placement
       equal to run 13's
     - GDS; sign-off slack alone at both grades (PARTIAL); 1,510 hold
       buffers
     - +13.87 at 800 ps (sign-off +26.0 at 800 ps, +49.8 at 888 ps)
     - 0
     - +11.12 (sign-off +10.7)
     - 6, 3 after repair
     - 0
     - design area 12,991 um2 with the macros (75%)
   * - "Scan order by clock leaf", trial 1, strip top
     - synthesized netlists of release 1.3, on run 13's views
     - GDS, the flow's timing only; 405 hold buffers
     - +0.2 at 800 ps
     - 0
     - +7.8
     - 7, 11 after repair
     - 0
     - design area 78,636 um2 with the partitions (86%)
   * - "Scan order by clock leaf", trial 1, derivative partition
     - synthesized netlists of release 1.3, placement equal to release
       1.4's
     - GDS, the flow's timing only; 653 hold buffers
     - +29.18
     - 0
     - +9.47
     - 169, 20 after repair
     - 0
     - design area 12,934 um2 with the macros (75%)
   * - "Scan order by clock leaf", trial 1, derivative top
     - synthesized netlists of release 1.3, on release 1.4's derivative
       partition views
     - GDS, the flow's timing only; 890 hold buffers, 30 leaves delayed
     - +36.8
     - 0
     - +9.6
     - 21, 104 after repair
     - 0
     - design area 79,366 um2 with the partitions (84%)
   * - "Scan order by clock leaf", tree order at the strip top, rejected
     - synthesized netlists of release 1.3, on run 13's views
     - global route: setup missed on ``scan_out[57]``, the order rejected
     - -72.2 at SS on the global route (flow)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - "Scan order by clock leaf", tree order with the new margins, strip
       partition and top, rejected
     - synthesized netlists of release 1.3, placement equal to run 13's;
       the top on that partition's views
     - GDS, the flow's timing only; 1,572 hold buffers in the partition
       (7 on scan hops), 651 in the derivative's; the strip top missed
       setup from ``u_port3/scan_out[4]`` to ``scan_out[40]`` (partition
       arc 463.7 ps against 444 ps), the order rejected for the partitions
     - -20.0 at 800 ps at the top (flow, extracted)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - "Scan order by clock leaf", out and back, strip partition
     - synthesized netlists of release 1.3, placement equal to run 13's
     - GDS, the flow's timing only; 1,662 hold buffers with whole leaves
       (107 on scan hops), 1,633 with each parent's leaves together (84);
       985 in the derivative partition
     - +14.65 at 800 ps (leaves together, flow, extracted)
     - 0
     - +10.18
     - not read
     - 0
     - design area 12,994 um2 with the macros (75%)
   * - "Scan order by clock leaf", hold after the Vt recovery on the global
       route, strip partition, rejected
     - as the out-and-back build with each parent's leaves together, run
       again from its global route
     - GDS, the flow's timing only; 1,641 hold buffers, 548 placed on the
       global route against 545; taken back
     - +11.54 at 800 ps (flow, extracted)
     - 0
     - +9.23
     - not read
     - 0
     - design area 12,994 um2 with the macros (75%)
   * - "Scan order by clock leaf", memory clock aim at the top of the lead
       range, strip partition
     - synthesized netlists of release 1.3, placement equal to run 13's
     - GDS, the flow's timing only; 1,426 hold buffers (ports 822 to 591);
       830 in the derivative partition
     - +15.12 at 800 ps (flow, extracted)
     - 0
     - +5.54
     - not read
     - 0
     - design area 12,978 um2 with the macros (75%)
   * - "Scan order by clock leaf", port buffers moved, first complete strip
       partition, replaced (DEF MD5 bf0a97a7c8254cef35d24eb990573fba)
     - synthesized netlists of release 1.3, placement equal to run 13's
     - GDS, the flow's timing only; 1,444 hold buffers (93 on scan hops),
       ``scan_out`` arcs 322.6 to 360.5 ps; the strip top on the views
       before the move had missed 800 ps by 31.2 ps on ``scan_out[29]``
     - +21.86 at 800 ps (flow's finish report)
     - 0
     - +6.36
     - 9, 2 after repair
     - 0
     - design area 13,066 um2 with the macros (76%)
   * - "Scan order by clock leaf", first complete derivative partition,
       replaced (DEF MD5 e8e1501bc9bbb9245ca294e8f5f8dc4a)
     - synthesized netlists of release 1.3, placement equal to release
       1.4's
     - GDS, the flow's timing only; 815 hold buffers (85 on scan hops,
       197 at memory inputs); ``u_power[0]`` 25.3 ps ahead at SS, past the
       lead range
     - +28.10 (flow's finish report)
     - 0
     - +8.83
     - 108, 22 after repair
     - 0
     - design area 12,992 um2 with the macros (75%)
   * - "Scan order by clock leaf", first complete strip top, replaced (DEF
       MD5 07e1a1f2e5f51807cc79880adfda5cab)
     - synthesized netlists of release 1.3, on the first complete strip
       partition's views
     - GDS, the flow's timing only; 446 hold buffers (107 on scan hops)
     - +7.8 at 800 ps (flow, extracted)
     - 0
     - +8.8
     - 2, 8 after repair
     - 0
     - design area 78,637 um2 with the partitions (86%)
   * - "Scan order by clock leaf", first complete derivative top, replaced
       (DEF MD5 e7e076d270d1f44b79da02e593598466)
     - synthesized netlists of release 1.3, on the first complete
       derivative partition's views
     - GDS, the flow's timing only; 922 hold buffers (166 on scan hops),
       83 of 161 leaves delayed and 431 buffers placed after the delay
     - +38.0 (flow, extracted)
     - 0
     - +10.8
     - 32, 222 after repair
     - 0
     - design area 79,398 um2 with the partitions (84%)
   * - "Scan order by clock leaf", derivative top on the out-and-back
       partition views
     - synthesized netlists of release 1.3, on the derivative partition's
       views before the memory aim and the port buffer move
     - GDS, the flow's timing only; setup missed on the statistics bank's
       read-modify-write into ``u_stats_bank[2]`` ``wd_in[40]``, placement
       estimate +15.6 against release 1.4's +68.5; kept as a risk
     - -97.4 at SS (flow, extracted)
     - -3,697.4
     - +9.5
     - 29, 202 after repair
     - 0
     - design area 79,406 um2 with the partitions (84%)
   * - "Scan order by clock leaf", closure after the restitch, derivative
       partition, equivalence failed
     - synthesized netlists of release 1.3, placement equal to release
       1.4's
     - GDS; sign-off equivalence failed on 34 of 5,590 registers
       (``u_collect.g_lane[0].u_lane.operand[125]`` ...), a repair buffer
       moved by the restitch with its logic loads
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - "Scan order by clock leaf", closure after the restitch, partition,
       electrical check failed
     - synthesized netlists of release 1.3
     - GDS; sign-off's electrical check failed, ``scan_en`` met two clock
       gates' test enables with no buffer after the setup repair removed
       its logic buffer
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - "Scan order by clock leaf", closure after the restitch, ``scan_en``
       tree at the partition's 595 ps bound
     - synthesized netlists of release 1.3; the strip top on that
       partition's views
     - GDS; view ``scan_en`` arcs 294 ps (strip) and 390 ps (derivative)
       against 252 and 313 ps; strip top sign-off missed the route to
       ``u_port3/scan_en``
     - -62 at 800 ps at the strip top (sign-off)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - "Scan order by clock leaf", closure after the restitch, egress arcs
       with the output cones in the Vt recovery
     - synthesized netlists of release 1.3; the strip top on that
       partition's views
     - GDS; strip partition egress arcs up to 52 ps longer than release
       1.4's (``u_egress.tx_data[51]`` RVT); strip top missed its 444 ps
       output budget
     - -33 at 800 ps at the strip top (flow, extracted)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - "Scan order by clock leaf", closure after the restitch, ingress
       wires in the strip top's hold repair
     - synthesized netlists of release 1.3, on the strip partition's views
     - GDS; 652 hold buffers on ingress wires, two on ``rx3_bytes[1]``;
       buffers in front of the port buffer instead missed by more
     - -0.2, then -4.6, at 800 ps at the strip top (timer not recorded)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - "Scan order by clock leaf", closure after the restitch, final strip
       partition (DEF MD5 552967c42608d6d8a2df959ed1a692ad)
     - synthesized netlists of release 1.3, placement equal to run 13's
     - GDS, the flow's timing only; 1,390 hold buffers (85 on scan hops),
       84 memory pin buffers, ``scan_en`` arc 240.2 ps, egress arcs up to
       425.1 ps; sign-off running
     - +15.13 at 800 ps (flow's finish report)
     - 0
     - +8.68
     - 14, 2 after repair
     - 0
     - 5,191.7 um2 of cells (34,913); design area 12,987 um2 with the
       macros (75%)
   * - "Scan order by clock leaf", closure after the restitch, final
       derivative partition (DEF MD5 98805c68fccb0aceb0c1ffa426cc46f6)
     - synthesized netlists of release 1.3, placement equal to release
       1.4's
     - GDS, the flow's timing only; 891 hold buffers (88 on scan hops),
       222 memory pin buffers placed, ``scan_en`` arc 224.8 ps; sign-off
       running
     - +36.17 (flow's finish report)
     - 0
     - +9.96
     - 866, 742 after repair
     - 0
     - 5,196.7 um2 of cells (34,726); design area 12,990 um2 with the
       macros (75%)
   * - "Scan order by clock leaf", closure after the restitch, final strip
       top (DEF MD5 613717cb9a863e548700d180fdee4c66)
     - synthesized netlists of release 1.3, on the final strip partition's
       views
     - GDS; 680 hold buffers (424 ``holdN``, 256 ``route_holdN`` at
       partition inputs); sign-off ``slack`` alone passed at 800 ps, full
       sign-off running; the change stage's top on it has DEF MD5
       4e9cac093e60774630e4f81307efbfb1
     - -30.2 at 800 ps on ``tx1_data[95]`` (flow, extracted; sign-off
       ``slack`` +18.1)
     - -353.4 (flow)
     - +8.2 (sign-off ``slack`` +7.7)
     - 3, 9 after repair
     - 0
     - 2,630.4 um2 of top cells (19,102); design area 78,662 um2 with the
       partitions (86%)
   * - "Scan order by clock leaf", closure after the restitch, final
       derivative top (DEF MD5 b9dbdb7fc34ce5e7ae1be34f818c0e01)
     - synthesized netlists of release 1.3, on the final derivative
       partition's views
     - GDS; 304 hold buffers (113 on scan hops, none at partition
       inputs), 58 of 163 leaves delayed and 42 buffers placed after the
       delay; sign-off ``slack`` alone passed, full sign-off running
     - +36.1 (flow, extracted; sign-off ``slack`` +40.7)
     - 0
     - -4.1 on ``tx2_data[43]`` (flow; sign-off ``slack`` +7.1)
     - 353, 1,333 after repair
     - 0
     - 3,093.4 um2 of top cells (24,219); design area 79,388 um2 with the
       partitions (84%)
   * - "Hold-buffer recovery sign-off", final layouts of commit 210dffa
     - synthesized netlists of release 1.3; strip top DEF MD5
       eb2020948b51faadc56d82edc5ddad8e, derivative top
       4469429e044e62f8f5fa6e678b5a2769, partitions as above
     - GDS of both levels of both products; whole sign-off with --record:
       SIGNOFF PASS in all six configurations and both change stage
       configurations; the strip's own checks failed on the memory
       share (``u_power[3]`` 30.1 ps against 30 ps), the flat skew share of
       the top's registers (21.5 ps against 20 ps at SS) and flat setup at
       800 ps (-13.3 ps on ``tx1_data[95]``), the derivative's on its
       spares (2.02%), flat hold (-10.4 ps at FF) and flat skew (27.5 ps);
       1,390, 746, 891 and 343 hold buffers
     - +110.1 and +23.9 partition, +50.9 and +19.7 top (strip, 888 and
       800 ps); +40.7 partition, +37.7 top (derivative), sign-off
     - 0
     - +8.6 partition, +8.75 top (strip); +9.7 partition, +6.5 top
       (derivative)
     - not read
     - 0
     - 5,191.7 and 2,638.5 um2 of cells (strip), 5,196.7 and 3,048.8
       (derivative)
   * - "Release 1.5", first pass, ``make signoff`` on a clean clone of
       2dba8aa
     - as the row above
     - GDS of both products, DEFs equal to the row above; SIGNOFF PASS in
       all six configurations; own checks failed on the strip
       partition's clock check, the strip's flat skew and the
       derivative's spares and flat skew; ``--release`` passed in all six
     - as above; flat setup +3.4 at 800 ps, +48.5 derivative
     - 0
     - flat hold +8.6 at FF, both products
     - not read
     - 0
     - as above
   * - "Release 1.5", trial: strip partition, memory clock aim at 18 ps
     - synthesized netlists of release 1.3
     - GDS; clock check passed (``u_power[3]`` 23.7 ps at SS); 1,640 hold
       buffers, over the aim of 1,606
     - +4.1 at 800 ps (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
   * - "Release 1.5", trial: derivative partition, dense spare grid
       14 x 14 um
     - synthesized netlists of release 1.3
     - GDS; spares 1.65% (32 groups); 1,138 hold buffers (aim 1,392)
     - +23.7 (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
   * - "Release 1.5", trial: derivative top, partition pin offset 24 and
       12 ps
     - synthesized netlists of release 1.3, on the released derivative
       partition's views
     - GDS, sign-off's parasitics alone; flat skew of the top's
       registers 32.1, 24.2 and 11.3 ps outside the window (SS, TT, FF)
     - +16.8 (flow); flat +48.5 at SS
     - 0
     - flat +8.3 at FF
     - not read
     - not read
     - not read
   * - "Release 1.5", section "Strip top clock balance", commit 00f0b83
       (trial and rebuild equal)
     - synthesized netlists of release 1.3; strip top DEF MD5
       07fb5884c1eeb5f40a4aa881bca1d31c, on the released strip
       partition's views
     - GDS; whole sign-off with --record: SIGNOFF PASS in ``grebe_auth``,
       ``grebe_auth_1250`` and both change stage configurations; flat
       skew 12.2, 9.6 and 4.7 ps (share 20); 606 hold buffers
     - +50.9 and +19.7 (sign-off, 888 and 800 ps); flat +76.4 and +5.7
     - 0
     - +8.89 (sign-off), flat +8.6
     - not read
     - 0
     - 2,629.4 um2 of top cells (19,075)
   * - "Release 1.5", ``make signoff`` on a clean clone of 73d3aec
     - synthesized netlists of release 1.3
     - GDS of both products in 5,986 s, all four DEFs equal to their
       records; SIGNOFF PASS in all six configurations; own checks failed
       on the strip partition's clock check and the derivative's spares
       and flat skew; ``--release`` passed in all six
     - as the two rows above
     - 0
     - as the two rows above
     - not read
     - 0
     - DEFs equal to their records
   * - "Mended RTL after release 1.5", first pass
     - mended RTL of 44bf470, 29,650 partition cells
     - GDS of both products; SIGNOFF PASS in the three partition
       configurations; all three tops failed ``slack``
     - strip top -25.7 (``scan_en`` to ``u_port3``), derivative top -32.2
       (sign-off)
     - -25.7 and -84.8 (sign-off, strip and derivative top)
     - +8.98 (strip partition), +9.91 (derivative partition)
     - not read
     - not read
     - strip partition 5,199.5 um2 (35,019 cells)
   * - "Mended RTL after release 1.5", trials A and B: derivative top's
       global route repair with hold margins 0 and -10 ps
     - mended RTL of 44bf470, first pass's derivative top
     - global route; both repairs taken back as before, databases equal
     - -158.9 (repair's estimate)
     - -696.1
     - -9.4 (repair's estimate)
     - not read
     - not run
     - not read
   * - "Mended RTL after release 1.5", trial: setup repair on the routed
       derivative top, 10 ps aim
     - mended RTL of 44bf470, first pass's derivative top
     - detailed route again; 36 cells changed, 71 nets rerouted
     - -32.0 -> +3.3 (open extraction)
     - -95.6 -> 0
     - +10.6 -> +10.6
     - not read
     - 0
     - not read
   * - "Mended RTL after release 1.5", final layouts (commit 3649533)
     - mended RTL of 44bf470
     - GDS of both products; whole sign-off with --record: SIGNOFF PASS in
       all eight configurations; own checks passed but the derivative
       partition's spares
     - +99.6 and +11.6 (strip partition), +29.0 and +21.9 (strip top),
       +31.0 and +12.2 (derivative partition and top)
     - 0
     - +5.98, +8.31, +9.91 and +10.58 (sign-off); flat +6.0 (strip) and
       +9.9 (derivative)
     - not read
     - 0
     - strip partition 5,202.9 um2 (35,133 cells), strip top 2,591.8 um2
       (18,644), derivative top 3,036.9 um2 (23,831)
