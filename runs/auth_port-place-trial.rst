auth_port placement trial
=========================

This trial placed the partition's floorplan with the team's GHASH units
(``ghash_collect``, four ``ghash_lane``, ``tag_check``) and the six
memories, before the rest of the partition's RTL existed. The shell's tied
ports were wired to the units in a copy in the build folder, synthesized
there with the partition's libraries and functional constraints, and never
committed. The netlist had 22,721 cells and 4,016 registers, 11,005 um2
with the macros. Its header, window and pending-table logic is missing, so
its figures are a guide to the lanes and the scan enable, not the
partition's results.

Each run was ``make place-auth_port`` on 6 threads with
``AUTH_PORT_NETLIST`` pointing at the trial netlist. From the floorplan to
detailed placement a run took 25 to 40 s. Timing is at the slow corner,
with the constraints' 5% derate and 27 ps uncertainty and ideal clocks.

Scan enable in functional mode
------------------------------

The first run missed setup by 215 ps, and every one of the worst paths ran
from ``scan_en`` to a scan flop's SE pin::

   645.00  645.00 ^ input external delay
   ...
   134.32  987.03 ^ load_slew3833/Y (BUFx3_ASAP7_75t_R)
     4.18  991.21 ^ u_tag.u_icv_queue.g_entry[3].value[45]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
  -215.49   slack (VIOLATED)

The functional constraints give ``scan_en`` the test ports' input delay
(640 ps, plus the mean clock arrival), although ``scan_en`` is 0 in
functional mode. That leaves about 160 ps for a tree that reaches 4,016 SE
pins across the partition, against an SE setup time of 85 ps. The stitch
script had also marked the tree's buffers dont-touch to keep them through
timing-driven placement, so repair could not size them. The flow now frees
them after global placement (``flow/common/scan_enable_release.tcl``).
The constraint itself belongs to the constraints' owner and is listed
below as open.

Carry loop across the lanes
---------------------------

Timed with ``scan_en`` cut off in a build-folder copy of the constraints,
the worst path was the GHASH carry loop from one lane's operand register
to another lane's::

   u_collect.g_lane[0].u_lane.operand[120]$_DFF_P_/CLK
    52.57  119.32 ^ rebuffer2986/Y (BUFx2_ASAP7_75t_SL)
    98.24  217.57 ^ rebuffer2987/Y (BUFx4_ASAP7_75t_SL)
   ...
     0.04  957.94 ^ u_collect.g_lane[2].u_lane.operand[126]$_DFF_P_/D
  -134.90   slack (VIOLATED)

The lanes spread over the three channels and the rows under the macros
(lane registers between x = 17 and 139 um), and 150 ps of the loop went to
buffering the wire between lane 0 and lane 2. The flow had no setup repair
between detailed placement and the clock tree. It now repairs setup after
detailed placement (``flow/auth_port/place_repair.tcl``) and leaves hold
to the clock tree step.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - constraints
     - setup repair
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - 1
     - functional
     - no
     - -215.49
     - -361,193
     - -37.04
   * - 2
     - ``scan_en`` cut off
     - no
     - -134.90
     - -4,883
     - not read
   * - 3
     - ``scan_en`` cut off
     - yes
     - +29.38
     - 0
     - -27.19
   * - 4
     - functional
     - yes
     - -108.77
     - -291,899
     - -27.87
   * - 5
     - functional
     - yes, scan enable tree freed
     - -50.98
     - -105,466
     - -27.90
   * - 6
     - functional, ``scan_en`` bounded from its pin
     - yes, scan enable tree freed
     - +45.82
     - 0
     - -27.07

In run 5 every path of the worst group still starts at ``scan_en``. The
constraints then bounded ``scan_en`` from its pin with a maximum delay
instead of the test ports' input delay, and run 6 met setup with 45.8 ps
to spare. Run 6 also showed that the stage stamps had hashed only the
databases. A change of the constraints alone left the floorplan and
placement on the old file until every stamp took in the synthesized
constraints as well. The
placed utilization of run 5 was 54.7% (3,869.5 um2 of cells over 7,069.6
um2 of rows), and 56.6% after global placement in the CI flow, where the
port buffers are not yet sized. Hold is missed only at the fakeram inputs
(50 ps library hold against an ideal clock), which the macro clock plan of
the floorplan section covers at the clock tree step.

The floorplan and flow checks passed on runs 5 and 6, with 12 chains of 331 to
335 flops on ``core_clk`` and at most 32 loads on a ``scan_en`` net. The
first check of this netlist lost chain 10 after 181 flops, where repair had
put a ``CKINVDCx20`` on the shift path. The check now follows any cell with
one input and one output, and ``make check-auth_port-bad`` still trips
exactly its planted faults.

Open
----

* The lane spread costs about 150 ps of the carry loop before repair. The
  partition's own netlist has to show whether repair still closes it.
* Nothing here had a clock tree or detailed routing, and the global route
  estimate was read on run 5 only.
