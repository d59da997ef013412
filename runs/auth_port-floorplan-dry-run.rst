auth_port floorplan dry runs
============================

These runs tried the floorplan, macro, pin, power-grid and scan scripts
before the partition's netlist existed. The netlist was a trial one,
synthesized in the build folder from the real ``auth_port`` port list and
the six memory wrappers around stand-in GHASH units: 23,045 cells, 3,076
flops, 10,706 um2 with the macros. It was never committed, and no figure
below stands for the partition's timing or area. What the runs decided is
the geometry and the checks, which do not depend on the logic.

Every run used ``make floorplan-auth_port``, ``make ci-auth_port`` and
``make check-auth_port-bad`` with ``AUTH_PORT_NETLIST`` and
``AUTH_PORT_SDC`` pointing at the trial files, on 6 threads.

Macros off the north edge
-------------------------

The first floorplan gave the core as (1.08, 1.296) to (153.9, 104.736).
The floorplan step moved the lower-left corner onto the row grid::

   [WARNING IFP-0028] Core area lower left (1.080, 1.296) snapped to (1.080, 1.350).
   [INFO IFP-0101] Core BBox: (  1.080  2.160 ) ( 153.900 105.570 ) um

With the macro bottoms rounded onto the M4 track grid, the 84 um columns
then ended 2.13 um under the core top, which is more than the 2.0 um halo,
so a strip of rows was left above them where the tap step puts no taps.
The fix puts the core bottom at 2.16 um and the core top at 105.84 um, the
first row boundary above a 2.16 um step, and places the macro bottoms on
that 2.16 um grid, which both the rows and the M4 tracks share.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core top (um)
     - 105.57
     - 105.84
   * - gap above the 84 um columns (um)
     - 2.13
     - 0.24
   * - gap above ``u_seqcnt`` (um)
     - 2.13
     - 1.2
   * - macro bottoms on the row grid
     - no
     - yes

Cells in the halos after global placement
-----------------------------------------

The first floorplan check on the globally placed trial found 434 cells
overlapping macro halos. Rows were cut around the halos, but global
placement does not read rows, so only legalization would have moved those
cells out. The macro script now lays a hard placement blockage over each
halo, and the check looks at cells only in a legalized database. Before
legalization it requires a hard blockage over every halo. After the fix
no cell was found in a halo.

Scan enable buffers without supply
----------------------------------

The first flow check failed on a fault of the stitch script::

   Flow check: 238 supply pins off their nets
   FAIL supply pin scan_en_chain0_buf/VDD is not on a POWER net

The 119 buffers of the ``scan_en`` tree were created after the power grid
and never joined to VDD and VSS. The stitch script now ends with
``global_connect``, and the same check passed afterwards with 0 supply pins
off their nets.

A netlist without memories
--------------------------

The synthesized shell of the partition holds no memories yet, because its
ports are tied off and synthesis removes the unread SRAMs. The stock macro
step skips its script when it finds no macro, so the floorplan went on
until the power grid script stopped on an empty macro list. The floorplan
hook now stops at once when the netlist does not hold six macros.

Checks seen failing
-------------------

``make check-auth_port-bad`` planted faults in copies of the trial's
constraints and database, and both scripts tripped exactly those faults::

   FAIL constraints: matches nothing: get_ports tx_missing
   FAIL endpoints: Warning: There are 150 unconstrained endpoints.
   Flow check tripped exactly the planted faults: constraints endpoints
   FAIL halos: no hard blockage covers the halo of u_power\[1\].u_sram.u_macro
   FAIL macro_orientation: u_power\[1\].u_sram.u_macro is R0, the pair needs MY
   FAIL pin_sides: tx_valid is on south, the plan puts it north
   FAIL routing_layers: pin inst_valid is on M7
   FAIL scan_chains: chain 0 forks at _02904_
   Floorplan check tripped exactly the planted faults: halos macro_orientation pin_sides routing_layers scan_chains

On the unchanged trial both checks passed: 12 chains of 249 to 257 flops
on ``core_clk``, at most 32 loads on a ``scan_en`` net, and 50.8%
utilization over 7,069.6 um2 of placeable rows after global placement.
The flow check also passed on the trial database with the partition's real
functional constraints, which source sign-off's SDC helper.

Not run
-------

Nothing here was run on the partition's own netlist, so its utilization,
timing, congestion and hold are open. Detailed routing, the clock tree and
the IR analysis of the grid were not run.
