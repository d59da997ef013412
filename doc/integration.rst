Grebe-AUTH integration notes
============================

``grebe_auth`` is a hardened block of 744 x 124 um that authenticates and
replay-checks the FC-SP-2 ESP frames of four ports. It stands as a strip
between the MAC and cipher row and the fabric ingress buffer. Frames enter
each port from the port parser on the south edge and leave for the fabric
buffer on the north edge, while the AHB-Lite register slave, the clocks'
crossing and the statistics banks sit at the west end. The four port
partitions, ``auth_port`` (``u_port0`` to ``u_port3``), are hardened blocks
of their own inside it. The director ASIC holds twelve copies of
``grebe_auth`` for its 48 ports. From release 1.4 the same design also
comes as a narrow-slot derivative of 924 x 103 um, for a chip that leaves
the block a slot of at most 105 um in height and 960 um in length (see
Narrow-slot derivative).

This guide gives you what you need to place, power, clock, test and time
a copy from its hand-off views, without reading the RTL. What the ports do
is in the interface document, and how the design works is in the
specification.

Release 1.2 delivers the block in two speed grades, 1.125 GHz and
1.25 GHz, on one layout of each level (see Speed grades). Its layouts are
built from the RTL of commit 156a9a6, which folds release 1.1's change
into the RTL, so the delivered top is the base top and carries no metal
change. Release 1.2's figures come from partition run 12 and top run 24,
whose whole sign-off with ``--record`` passed in all four configurations
(commit 5db823d). Speed grades and every passage that names those runs
give them. The other figures are release 1.1's, as follows.

Every figure below names the run that gave it. Release 1.1 is partition
sign-off run 10 and top sign-off run 23. The partition of run 10 and the
top of run 22 are built from the RTL frozen at commit 935e404
(specification, "RTL freeze and outline"), with spare cells added. Run 23
is run 22 with the release 1.1 change drawn on it in metal alone (see
Release 1.1). Partition run 10 passed the sign-off command (SIGNOFF PASS)
on 26 December 2026, in a whole run with ``--record`` and in the release
run (run record "auth_port sign-off runs", section "Run 10"). Top runs 22
and 23 passed it on the same day in whole runs with ``--record`` (run
records "grebe_auth sign-off runs" and "grebe_auth engineering change of
release 1.1"). Their first whole runs had passed every check but
``record``, because run 22's setup slack moved from run 21's recorded
figure and run 23's configuration had no recorded row yet. Both pairs of
runs read the same layouts and gave the same figures, run times apart. The
project's own checks below were run on the layouts of runs 10 and 23
where a passage names no other runs. The
memories have an abstract view with typical timing only, so every figure
that involves them is an estimate (see Memories).

Release 1.3 lowers the block's power on the same outline, pins, memories
and grades. Its RTL (commit 13948a5) gates the clock of every partition
memory, and its layouts are partition run 13 and top run 25, which was
built on run 13's views by the unchanged top flow. Their whole sign-off
with ``--record`` passed in all four configurations (commit d2bfc5d), and
a clean clone of that commit rebuilt both DEFs equal to those of runs 13
and 25. Speed grades, Skew budget, Power, IR drop, Memories and the open
items give figures of these runs. Partition run 14, whose threshold
voltage recovery was wider, also passed sign-off at both grades, but the
top built on it (run 26) missed its ``scan_en`` route to ``u_port3`` at
800 ps, so its flow change was taken back (see Known limits and open
items).

Release 1.4 leaves the strip of release 1.3 as it is. It stays released
at both grades, and after every flow change of release 1.4 its flow was
run again and gave DEFs equal to those of runs 13 and 25. The release
adds the narrow-slot derivative as a second product, built from the same
RTL and the same synthesized netlists on new floorplans of both levels,
and signed off at the 1.125 GHz grade only, in the configurations
``auth_port_narrow`` and ``grebe_auth_narrow``. Every section before
Narrow-slot derivative describes the strip, and that section gives what
differs for the derivative and the runs behind its figures.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into ``build/handoff``.
It first builds each level to GDS where the build is missing or out of
date, then writes each level's LEF and its timing views from the final
database with the extracted parasitics. The views are copied into one
folder per level under the level's name, and a checksum list,
``build/handoff/SHA256SUMS``, is written over every file. Check the list
with ``sha256sum -c SHA256SUMS`` in that folder after you copy it.

The top's views come from ``build/grebe_auth/results`` and the
partition's from ``build/auth_port/results``. In release 1.2 the
Makefile's ``TOP_LEVEL`` defaults to ``grebe_auth``, because the change of
release 1.1 is in the RTL. ``make handoff TOP_LEVEL=grebe_auth_eco``
takes a top changed by the engineering change stage from
``build/grebe_auth_eco/results`` instead, as release 1.1 did. The views
keep the level's name, so a changed top's files are still called
``grebe_auth``.

.. list-table::
   :header-rows: 1

   * - view
     - ``grebe_auth``
     - ``auth_port``
   * - layout, GDS
     - ``grebe_auth.gds``, with the partitions' layout merged in
     - ``auth_port.gds``
   * - abstract, LEF
     - ``grebe_auth.lef``
     - ``auth_port.lef``
   * - timing, Liberty
     - ``grebe_auth_slow.lib``, ``grebe_auth_typical.lib``,
       ``grebe_auth_fast.lib``
     - ``auth_port_slow.lib``, ``auth_port_typical.lib``,
       ``auth_port_fast.lib``
   * - clock latency at each corner
     - ``grebe_auth_slow.clock``, ``grebe_auth_typical.clock``,
       ``grebe_auth_fast.clock``
     - ``auth_port_slow.clock``, ``auth_port_typical.clock``,
       ``auth_port_fast.clock``
   * - routed netlist, Verilog
     - ``grebe_auth.v``, with ``auth_port`` instantiated four times
     - ``auth_port.v``
   * - parasitics, SPEF
     - ``grebe_auth.spef``, the top's own nets
     - ``auth_port.spef``
   * - constraints, SDC, 1.125 GHz grade
     - ``grebe_auth.func.sdc``, ``grebe_auth.shift.sdc``
     - ``auth_port.func.sdc``, ``auth_port.shift.sdc``
   * - constraints, SDC, 1.25 GHz grade
     - ``grebe_auth_1250.func.sdc``, ``grebe_auth_1250.shift.sdc``
     - ``auth_port_1250.func.sdc``, ``auth_port_1250.shift.sdc``

The Liberty views model each level from its clock and data pins, with the
clock tree inside as a minimum and maximum clock tree path. The top's views
already contain the partitions. Each view is written for one corner of the
ASAP7 libraries:

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - voltage
     - temperature
     - use
   * - ``_slow``
     - SS, ``PVT_0P63V_100C``
     - 0.63 V
     - 100 C
     - setup, the specification's timing corner
   * - ``_typical``
     - TT, ``PVT_0P7V_25C``
     - 0.70 V
     - 25 C
     - power and IR drop
   * - ``_fast``
     - FF, ``PVT_0P77V_0C``
     - 0.77 V
     - 0 C
     - hold

ASAP7 has one set of wire RC, so each level has one SPEF for every corner.
To time a copy flat, read ``grebe_auth.v`` and ``auth_port.v``, the top's
SPEF, and the partition's SPEF once for each of ``u_port0`` to ``u_port3``
(``read_spef -path``). The project's own flat timing (``make flat-timing
flat-skew``) does the same on the parasitics that sign-off extracted, at
SS, TT and FF.

The hand-off SDC of each mode and grade is written by the static timer on
the routed design (``make handoff-sdc``, which ``make handoff`` runs
first). Every other view serves both grades. The timer
reads the project's constraints on the built tree with the extracted
parasitics, so the reference of every port budget is resolved to a
``-reference_pin`` on a register clock pin inside the block. The driving
cells name no library, and each file is read back alone in a session with
the fast libraries only, which must report no error and no warning but
one. That warning notes that tied pins of a partition's view may switch
as one, and it names the partitions' ``scan_en`` pins in the functional
file, and their ``scan_en`` and ``core_rst_n`` pins in the shift file.
In shift mode ``test_mode`` is 1, and the top ORs it into each
partition's core reset, so those reset pins are held inactive as the
interface specifies. The read-back passes each mode's warning only word
for word, so a warning with another list of pins, such as one naming
``core_rst_n`` in the functional file, fails it (``make
handoff-sdc-bad``). The file reads without the sign-off command's own SDC
procedures.
The functional file holds ``scan_en`` at 0 by case analysis, as sign-off
times that mode.

Because a ``-reference_pin`` names a pin inside the block, the hand-off
SDC needs the block's netlist. Use it when you time a copy on its netlist
and SPEF, alone or flat in the chip. When you time the chip on the Liberty
views instead, the SDC does not apply. The budgets are then the numbers in
the port budget table (see Port timing), counted from the mean clock
arrival at the block's registers (see Insertion delay), and the views'
arcs give each port's setup, hold and output delay against the clock pin.

``make abstract-auth_port`` and ``make abstract-grebe_auth`` (or
``abstract-grebe_auth_eco`` for a changed top) also write each level's clock
latency at each corner beside its views, as ``auth_port_slow.clock``,
``auth_port_typical.clock`` and ``auth_port_fast.clock`` in
``build/auth_port/results``, and the same three ``grebe_auth_*.clock``
files in the top's results folder. ``make handoff`` copies them with the
views. Each line gives one clock and one kind of sink, then the number of
sinks, then the earliest, mean and latest late latency and the same three
of the early latency, in ps from the level's clock pin with a
``BUFx6f_ASAP7_75t_L`` driving it. Clock gates are left out. There are
three kinds of sink, each on a line of its own:

.. list-table::
   :header-rows: 1

   * - kind
     - sinks
     - files
   * - ``registers``
     - the clock pins of the level's own flops
     - both levels
   * - ``macros``
     - the clock pins of the memories
     - both levels
   * - ``partitions``
     - the clock pins of the hardened partitions (``u_port0`` to
       ``u_port3``)
     - the top's only

For example, the top's slow file of run 23 holds this line::

   core_clk partitions 4 late 209.4 215.6 230.3 early 179.2 186.0 198.7

The top's files give the insertion delay of ``core_clk`` and
``fabric_clk`` at SS, TT and FF (see Insertion delay).

Release 1.1's figures in this guide were read from the views of partition
run 10 in ``build/auth_port/results``, which the sign-off runs of tops 22
and 23 read, and from those of top run 23 in
``build/grebe_auth_eco/results``.
``make handoff`` copied the same files into ``build/handoff``, as its
checksum list shows, wrote the SDC of each mode and read each back alone
(run record "grebe_auth engineering change of release 1.1").

Release 1.1
-----------

The top delivered in release 1.1 is the changed top of run 23. Release
1.2 folds its change into the RTL (commit 156a9a6), so the release 1.2
layouts carry the same logic without the metal change, and the outcome
for software described here holds in both grades. The change fixes a
defect at the fabric reset. When ``fabric_rst_n`` falls in the setup
window of the ``fabric_clk`` edge that ends a ``KEY`` or ``INSTALL`` data
phase, the reset synchronizer's first retiming flop may take it one edge
late, and release 1.0 then stored the master's junk word as a key or
started an install with it. The change gates the AHB slave's key stores
and install request with that first retimed stage as well. In release 1.1
it was the RTL patch ``eco/rtl.patch`` of commit efa4a82, while ``rtl/``
stayed at 935e404 (specification, "RTL freeze and outline"). It was drawn on the routed base
top of run 22 in metal alone, on two spare ``AND2x2`` cells of the groups
over the AHB slave and the install engine, and seven nets were rerouted.
Sign-off's frozen check of run 23 found no change against run 22 in the
ports, pins, pin order, outline or base layers, and its goals counted no
cell added, removed, resized or moved. The equivalence checker proved run
23's routed netlist equal to the patched RTL. The partition of run 10 is
the same in both tops.

For software, the change alters the outcome in one cycle. A ``KEY`` or
``INSTALL`` write whose reset falls in the ``fabric_clk`` cycle after the
slave took its data is now dropped, and taken only if the synchronizer
takes the assertion one edge late. Release 1.0 always took it. Resets
gives the outcome for each cycle, after the interface document,
Registers. Write a key again, or install the association again, if a
fabric reset fell within one cycle after the write.

The other changes against release 1.0 (top run 21 and partition run 9)
that you see at the block's boundary:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - spare cells
     - none
     - 540 in each partition and 361 at the top, 2 of them used by the
       change (see Spare cells)
   * - west-edge pins
     - as in the LEF of run 21
     - 89 of them moved along the edge (see Pins)
   * - ``core_clk`` pin load at SS
     - 8.32 fF
     - 1.52 fF, since the top's clock root is now a ``BUFx6f_ASAP7_75t_L``
   * - ``core_clk`` insertion delay at SS
     - 407.1 ps
     - 460.8 ps (see Insertion delay)

The south and north pins, the outline, the partitions' places and the
power grid are the same as in release 1.0, as the DEFs of runs 21 and 23
show. Run 22 also buffers one partition input, ``u_port1/rx_bytes[0]``,
after routing to meet hold at SS (``flow/grebe_auth/route_hold.tcl``).

Speed grades
------------

From release 1.2 the block comes in two speed grades on the same layouts:
``core_clk`` at 888 ps (1.125 GHz) or at 800 ps (1.25 GHz). The outline,
the pins, the power grid and every view but the constraints are the same,
so a chip floorplan takes either grade unchanged. You pick the grade by
the constraints that you time the block with.

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - ``core_clk`` in functional mode
     - 888 ps
     - 800 ps
   * - ``fabric_clk``, and both clocks in scan shift
     - 2.0 ns, 10 ns
     - the same
   * - top port budgets (see Port timing)
     - 355 ps in, 444 ps out, AHB-Lite 1.0 ns each way
     - the same
   * - bound on the resets, the crossings and ``scan_en`` from the pin
     - 888 ps
     - 888 ps
   * - both clocks stopped around a change of ``scan_en``
     - at least 888 ps
     - at least 888 ps
   * - verdict latency
     - 28 cycles, 24.9 ns
     - 28 cycles, 22.4 ns
   * - hash rate per port
     - 72 Gb/s
     - 80 Gb/s
   * - memory power assumed at the power virus (256x128, 256x64)
     - 2.5 mW, 1.6 mW
     - 2.78 mW, 1.78 mW
   * - IR drop limit and shares
     - 3% at 1.2 times the virus power, 2.1% top, 0.4% partition
     - the same
   * - sign-off configurations
     - ``auth_port``, ``grebe_auth``
     - ``auth_port_1250``, ``grebe_auth_1250``
   * - hand-off constraints
     - ``grebe_auth.func.sdc``, ``grebe_auth.shift.sdc``,
       ``auth_port.func.sdc``, ``auth_port.shift.sdc``
     - ``grebe_auth_1250.func.sdc``, ``grebe_auth_1250.shift.sdc``,
       ``auth_port_1250.func.sdc``, ``auth_port_1250.shift.sdc``

The chip sees the same port budgets in both grades, because the
requirements give them in picoseconds. Your logic on the other side of a
port keeps its 355 or 444 ps in both grades, and the block takes the
88 ps that the shorter period removes out of its own share of the
cycle. Inside the top the
partitions' own budgets on the south and north edges were derived again
at 800 ps (435 ps in and 494 ps out, against 435 and 525 ps at 888 ps).
You do not see them at the block's pins, but they appear in the
partition's hand-off SDC of each grade.

Your clock controller must hold both clocks stopped for at least 888 ps
before and after every change of ``scan_en`` in both grades, not one
800 ps period, since the 1.25 GHz grade keeps the 888 ps bound on the
``scan_en`` tree (see Scan).

The two shift files of a level are written from the same shift
constraints, since shift runs at 10 ns in both grades. When you time the
chip on the Liberty views instead of the SDC, set ``core_clk`` to the
grade's period and use the same port budgets. The views' arcs serve both
grades.

Each level's layout is signed off in both grades. ``make signoff`` runs
the four configurations and then the project's own checks, flat timing,
flat skew, the IR maps and the IR sum once for each grade. On partition
run 13 and top run 25, the layouts of release 1.3, the whole runs with
``--record`` gave SIGNOFF PASS in all four configurations (27 checks
passed at the partition and 28 at the top), and ``make signoff-checks``
passed at both grades:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz grade
     - 1.25 GHz grade
     - run
   * - partition setup at SS, hold at FF
     - +109.0 ps, +7.5 ps
     - +21.0 ps, +7.5 ps
     - sign-off of ``auth_port`` and ``auth_port_1250`` on partition
       run 13
   * - top setup at SS, worst path
     - +25.8 ps, the ``scan_en`` route to ``u_port3``
     - +25.8 ps, the same
     - sign-off of ``grebe_auth`` and ``grebe_auth_1250`` on top run 25
   * - top hold at FF
     - +7.0 ps
     - +7.0 ps
     - the same
   * - flat timing through the hierarchy, setup at SS and hold at FF
     - +58.4 ps, +6.9 ps
     - +18.3 ps, +2.0 ps
     - ``make flat-timing`` at each grade on runs 13 and 25, at 888 ps
       with the scripts of commit 20645f7
   * - flat core skew at SS, TT, FF (limit 100 ps)
     - 41.0, 41.9, 38.1 ps
     - the same
     - ``make flat-skew`` on runs 13 and 25
   * - power of one copy in the traffic window, TT
     - 165.22 mW, each partition 34.57 mW
     - 183.18 mW, each partition 38.35 mW
     - sign-off on runs 25 and 13
   * - top IR drop at the virus power, VDD and VSS
     - 1.345%, 1.358%
     - 1.492%, 1.505%
     - sign-off on top run 25
   * - partition IR drop at the virus power, VDD and VSS
     - 0.217%, 0.230%
     - 0.241%, 0.254%
     - sign-off on partition run 13
   * - both levels at 1.2 times, VDD and VSS (limit 3%)
     - 1.874%, 1.747%
     - 2.080%, 1.937%
     - ``make ir-total`` at each grade on runs 13 and 25

The flat hold at FF is at an endpoint of the top. Runs 13 and 25 were
released with +2.0 ps there at both grades, on the scan input
``scan_in[50]``, because the flat check counted the port budgets from the
register nearest the mean arrival of every register of the hierarchy,
and at FF the partitions' registers are clocked ahead of the top's. Since
commit ae2d60b the flat check counts them from the top's own reference
register of each clock, as sign-off does, and the worst top hold at FF
reads +6.9 ps at the output ``tx3_data[103]`` (top alone +7.1 ps, the
top's sign-off +7.0 ps), while the partitions' endpoints keep +7.4 ps
flat. The run record "Flat hold at FF on release 1.3" traces the path.
The 1.25 GHz grade was not timed flat again after that change, so its
row keeps the released +2.0 ps. Power, IR drop and Skew budget give the
details.

On release 1.2's layouts, partition run 12 and top run 24, all four
configurations gave SIGNOFF PASS, and the 1.25 GHz grade reads:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.25 GHz grade
     - run
   * - partition setup at SS, hold at FF
     - +28.9 ps, +11.0 ps
     - sign-off of ``auth_port_1250`` on partition run 12
   * - top setup at SS, worst path
     - +19.3 ps, the ``scan_en`` route to the partitions against its bound
       of 888 ps less 248.2 ps
     - sign-off of ``grebe_auth_1250`` on top run 24
   * - top's worst ``core_clk`` path at SS
     - +39.4 ps, in the ``u_stats_arbiter`` queue
     - the same
   * - top hold at FF
     - +7.5 ps
     - the same
   * - flat timing through the hierarchy, setup at SS and hold at FF
     - +25.6 ps (``u_port2``'s ``rx2_ready`` output path), +5.3 ps
     - ``make flat-timing GRADE=1250`` on runs 12 and 24
   * - flat core skew at SS, TT, FF (limit 100 ps)
     - 53.3, 43.1, 42.2 ps
     - ``make flat-skew`` on runs 12 and 24
   * - partition clock pins apart at SS, TT, FF (share 20 ps)
     - 14.3, 12.2, 10.7 ps
     - the same
   * - top registers outside the partitions' window at SS, TT, FF
       (share 20 ps)
     - 15.7, 6.1, 10.0 ps
     - the same
   * - power of one copy at the virus workload, TT
     - 215.4 mW, each partition 46.6 mW
     - sign-off of ``grebe_auth_1250`` on top run 24 and of
       ``auth_port_1250`` on partition run 12
   * - top IR drop at the virus power, VDD and VSS
     - 1.805%, 1.652%
     - sign-off of ``grebe_auth_1250`` on top run 24, each partition
       drawing its 800 ps power
   * - partition IR drop at the virus power, VDD and VSS
     - 0.166%, 0.208%
     - sign-off of ``auth_port_1250`` on partition run 12
   * - both levels at 1.2 times, per rail, and the drop left for the chip
     - VDD 2.365% at ``u_port0``, VSS 2.232% at ``u_port1``, leaving
       0.635 and 0.768 points of the 3%
     - ``make ir-total GRADE=1250`` on runs 12 and 24

At the 1.125 GHz grade the same layouts have 88 ps more setup slack on
every path between registers of the core clock, at the block's ports and
at the partition's inputs and band ports, and 57 ps more at the
partition's outputs on the south and north edges, whose budget is 31 ps
tighter at 800 ps. Partition run 12 reads +116.9 ps setup and +11.0 ps
hold in the sign-off of ``auth_port``. Top run 24 reads +19.3 ps and
+7.5 ps in that of ``grebe_auth``, because its worst path is the
``scan_en`` route, whose 888 ps bound is the same in both grades. Flat
timing at 888 ps gives +40.6 ps setup at SS and +5.3 ps hold at FF. Power
rises with the clock by about 10.5% (one copy 194.9 mW at 888 ps and
215.4 mW at 800 ps), so use the 1.25 GHz grade's power and IR figures for
a chip that runs that grade. These power and IR figures average the whole
workload run. Release 1.3 measures them in the traffic window, and Power
gives its figures for both grades.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``grebe_auth``
     - ``auth_port``
   * - die (um)
     - 744 x 124
     - 158.868 x 110.7
   * - core (um)
     - (0.54, 0.54) to (743.472, 123.66)
     - (0.54, 0.54) to (158.328, 110.16)
   * - signal layers
     - M1 to M7
     - M1 to M6
   * - supply layers
     - M1, M2 and M5 to M9, with M8 and M9 carrying power only
     - M1, M2, M5 and M6
   * - LEF obstruction
     - M1 to M9 and the Vt layers, over the whole die
     - M1 to M6 and the Vt layers, over the whole die

You place each copy unrotated and unmirrored (R0), which is the only
orientation that was analysed. Its lower-left corner must lie 25 um to the
left of and below a VDD bump of the chip's bump grid (see Power), so that
the block's M9 columns sit under bumps of their own rail. The origins of
two copies side by side must therefore lie a multiple of 100 um apart
(800 um at the least, since a copy is 744 um wide), and those of two
copies one above the other a multiple of 50 um apart (150 um at the
least).

Because the LEF obstructs every metal layer over the whole die, no chip
wire may cross a copy. Keep chip cells at least 1 um from the outline, the
halo that the top keeps around its own partitions, and keep routing
blockages off the pin spans below so that the router can reach every pin
from outside. The halo was not analysed at chip level.

Pins
~~~~

Every signal pin is a small rectangle on the die edge, 0.024 x 0.084 um on
M5 at the south and north edges, and 0.084 x 0.024 um on M4 or
0.069 x 0.032 um on M6 at the west edge. The table gives the pins of one
copy, read from the LEF of top run 23 (1,912 signal pins). Positions are
along the edge, from the lower-left corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position (um)
     - layer
     - pins
   * - ``rx0_*``, ``mask0_*``, ``scan_in`` and ``scan_out`` 0 to 11
     - south
     - x = 111.6 to 249.4
     - M5
     - 298
   * - ``rx1_*``, ``mask1_*``, ``scan_in`` and ``scan_out`` 12 to 23
     - south
     - x = 274.8 to 412.6
     - M5
     - 298
   * - ``rx2_*``, ``mask2_*``, ``scan_in`` and ``scan_out`` 24 to 35
     - south
     - x = 438.0 to 575.8
     - M5
     - 298
   * - ``rx3_*``, ``mask3_*``, ``scan_in`` and ``scan_out`` 36 to 47
     - south
     - x = 601.2 to 739.0
     - M5
     - 298
   * - ``tx0_*``, ``verdict0_*``
     - north
     - x = 114.6 to 252.3
     - M5
     - 148
   * - ``tx1_*``, ``verdict1_*``
     - north
     - x = 277.8 to 415.5
     - M5
     - 148
   * - ``tx2_*``, ``verdict2_*``
     - north
     - x = 441.0 to 578.7
     - M5
     - 148
   * - ``tx3_*``, ``verdict3_*``
     - north
     - x = 604.2 to 741.9
     - M5
     - 148
   * - ``core_clk``
     - north
     - x = 370.092
     - M5
     - 1
   * - ``ahb_*``
     - west
     - y = 0.8 to 123.2, 54 of them below 20
     - M4, M6
     - 98
   * - ``fabric_clk``
     - west
     - y = 29.868
     - M4
     - 1
   * - ``test_mode``
     - west
     - y = 58.896
     - M6
     - 1
   * - ``scan_en``
     - west
     - y = 96.656
     - M6
     - 1
   * - ``fabric_rst_n``
     - west
     - y = 117.036
     - M4
     - 1
   * - ``core_rst_n``
     - west
     - y = 121.644
     - M4
     - 1
   * - ``scan_in`` and ``scan_out`` 48 to 59
     - west
     - y = 2.8 to 121.1
     - M4, M6
     - 24

The south and north spans of port p lie over partition p, whose west edges
stand at x = 94.464, 257.664, 420.864 and 584.064 um. The west-edge pins
differ from release 1.0: against the DEF of top run 21, 89 of them moved
along the edge by at most 1.28 um, and 56 of these changed between M4 and
M6. The south and north pins did not move. If your routing to the west
edge was drawn on release 1.0, check it against the LEF of run 23.

Each switching pin has a ``BUFx4_ASAP7_75t_L`` of its own inside the
block. The slow view of top run 23 gives every input pin at most 0.86 fF,
apart from the ones below:

.. list-table::
   :header-rows: 1

   * - input
     - capacitance at SS (fF)
   * - ``ahb_addr``
     - up to 4.62
   * - ``ahb_wdata``
     - up to 3.55
   * - ``ahb_write``
     - 3.15
   * - ``scan_in``
     - up to 2.80
   * - ``test_mode``
     - 2.82
   * - ``scan_en``
     - 2.18
   * - ``core_clk``
     - 1.52
   * - ``fabric_clk``
     - 10.13

The slave doesn't read ``ahb_burst[2:0]``, ``ahb_mastlock``,
``ahb_prot[3:0]`` and ``ahb_trans[0]``, so these nine inputs reach no
logic and show about 0.01 fF each. Up to release 1.4 they were the nine
endpoints that the project's flat timing listed as unconstrained, both
flat and with the top timed alone, in every mode and corner ("9
unconstrained" in its summary, ``build/flat/summary.txt``), while their
input delays named a reference register. Since commit 3717dcd the flat
check sets those delays from the clock's edge, moved by the reference
register's mean arrival, and lists none. Sign-off's structure check lists
them as the top's allowed unread inputs. No other endpoint is
unconstrained.

Power
-----

Bumps and grid
~~~~~~~~~~~~~~

The block's only supply is the chip's bumps on M9, at a 50 um pitch from
(25, 25) um in the block's coordinates. Each bump row alternates VDD and
VSS, starting with VDD, and the rows match, so every bump column carries
one rail. A copy covers 15 columns and the two rows at y = 25 and 75 um:

.. list-table::
   :header-rows: 1

   * - rail
     - bump columns (x, um)
     - bumps
   * - VDD
     - 25, 125, 225, 325, 425, 525, 625, 725
     - 16
   * - VSS
     - 75, 175, 275, 375, 475, 575, 675
     - 14

The chip's next bump row lies at y = 125 um, 1 um above the block. If the
chip's pattern continues there, the 16 um pad of such a bump overlaps the
top 7 um of a column of its own rail. Sign-off counted no current from
that row.

Under each bump column the block has 7 M9 straps of 1.6 um at a 2.8 um
pitch, from x - 9.2 to x + 9.2 um around the column, running the full
height of the die. An M8 mesh of 0.48 um straps 0.08 um apart runs the
full width, alternating VSS and VDD at a 1.12 um pair pitch, VSS centred
at y = 0.94 + 1.12k um and VDD at y = 1.50 + 1.12k um (k = 0 to 109), as
read from the DEF of top run 24. Release 1.1 had 2.0 um straps at a
6.0 um pair pitch, so the M8 slivers on the west and east edges have
moved since then. M7 straps at a 5.4 um pitch land on the partitions' M6 supply straps. The specification's top
floorplan section, Power grid and bumps, gives the lower layers.

Sign-off took each bump as a 16 um pad on its straps and fed the rail at
20 points a bump, on the 5 straps under the pad at 4 um steps (320 points
for VDD and 280 for VSS), as ideal sources. The LEF gives the supply pins
only where the straps meet the die edge, as 0.04 um slivers of each M9
strap on the south and north edges and of each M8 strap on the west and
east edges. The straps themselves are in the GDS. If your own M8 or M9
grid abuts a copy, it must meet these slivers with the same rail, and no
wire of the other rail may touch them.

Power at the power-virus workload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power virus streams minimum-size frames of random payload on all four
ports, rotating across associations, while the install engine and the
statistics banks work every cycle. Sign-off takes the activity from the
bench's ``test=workload`` run and computes the power at TT. From release
1.3 it counts only the run's traffic phase, from the bench's ``installs
took`` line to its ``traffic done`` line: 3667.4 to 7311.8 ns at 888 ps
and 3439.2 to 6727.2 ns at 800 ps, 4104 and 4110 cycles. Release 1.2's
figures averaged the whole run, idle installs and drain included, and
the same layouts draw 16 to 19% more in the window. Every
configuration of the block, the change stage's included, uses the window
of its grade, so compare only figures of the same window.

The memories count with the requirements' assumed power of 2.5 mW for each
256x128 macro and 1.6 mW for each 256x64 macro (2.78 and 1.78 mW at
800 ps) besides their typical view. The figures are therefore estimates.
The activity comes from a run without cell delays, so glitch power is
left out. Release 1.3's figures come from partition run 13 and top run
25, which was built on run 13's views:

.. list-table:: Power in the window at TT, mW
   :header-rows: 1

   * - level, grade
     - total
     - internal
     - switching
     - leakage
     - macros and partitions
     - run
   * - ``grebe_auth``, 888 ps
     - 165.22
     - 14.53
     - 1.83
     - 0.58
     - 161.17, each partition at its run's power
     - sign-off of top run 25
   * - ``grebe_auth``, 800 ps
     - 183.18
     - 16.09
     - 2.01
     - 0.58
     - 178.75, each partition at its run's power
     - the same at 800 ps
   * - ``auth_port``, 888 ps
     - 34.57
     - 13.04
     - 6.63
     - 0.80
     - 18.66
     - sign-off of partition run 13
   * - ``auth_port``, 800 ps
     - 38.35
     - 14.48
     - 7.38
     - 0.80
     - 20.64
     - the same at 800 ps

Internal, switching and leakage power leave out the added macro power,
and the top's macro column holds its four partitions and its four
statistics banks. ``make power-units`` on the partition's 888 ps run
splits its 34.57 mW by kind:

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - mW at 888 ps
   * - memories, with the added power
     - 6
     - 18.66
   * - other logic
     - 33,431
     - 13.10
   * - clock tree buffers
     - 266
     - 2.50
   * - hold buffers
     - 3,213
     - 0.32

At 0.7 V, 165.22 mW is 236 mA per rail for one copy, or an average of
14.8 mA for each VDD bump and 16.9 mA for each VSS bump. Twelve copies draw
about 2.0 W at 888 ps and 2.2 W at 800 ps. These currents are derived
from the estimate above.

Release 1.3 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's layouts (partition run 12 and top run 24) were measured
again in the same window (run record "Power recovery"):

.. list-table::
   :header-rows: 1

   * - figure, window, TT
     - release 1.2
     - release 1.3
     - change
   * - one copy, 888 ps
     - 226.49 mW
     - 165.22 mW
     - -27.1%
   * - one copy, 800 ps
     - 251.24 mW
     - 183.18 mW
     - -27.1%
   * - partition, 888 ps
     - 49.86 mW
     - 34.57 mW
     - -30.7%
   * - partition, 800 ps
     - 55.33 mW
     - 38.35 mW
     - -30.7%
   * - partition memories, 888 ps
     - 33.20 mW
     - 18.66 mW
     -
   * - partition clock power, 888 ps
     - 3.09 mW
     - 2.56 mW
     -
   * - top's own clock power, 888 ps
     - 1.45 mW
     - 1.36 mW
     -
   * - hold buffers, partition and top
     - 3,725, 2,041
     - 3,213, 1,944
     -
   * - one copy less its four partitions, 888 ps
     - 27.05 mW
     - 26.94 mW
     -
   * - top's VDD drop (share 2.1%), 888 ps
     - 1.927%
     - 1.345%
     -
   * - top's VDD drop (share 2.1%), 800 ps
     - 2.139%, over the share
     - 1.492%
     -
   * - both levels at 1.2 times, VDD, 888 ps and 800 ps (limit 3%)
     - 2.536%, 2.817%
     - 1.874%, 2.080%
     -
   * - partition's VDD and VSS drop, 888 ps
     - 0.186%, 0.191%
     - 0.217%, 0.230%
     -

The whole-run figures of release 1.2, 194.9 mW for one copy and 42.2 mW
for a partition at 888 ps (215.4 and 46.6 mW at 800 ps), do not compare
with these.

``make gated-flops`` counts the flops of a routed layout by the source of
their clock. In partition run 13, 3,712 of the 5,584 flops (66.5%) are
clocked through a gate, and the rest from the free tree. The partition
has 32 clock gates, 6 of which are the memory gates with no flop behind
them. In top run 25, 2,470 of the top's own 3,013 flops (82.0%) are
clocked through one of its 58 gates. These are structural counts of the
routed layouts, not activity in the window, and the spare flops, whose
clocks are tied, are left out.
The top's flow is unchanged in release 1.3, and its 97 fewer hold buffers
come from the partition's new views.

Memory clock gating
~~~~~~~~~~~~~~~~~~~

Release 1.3 gates the clock of every partition memory (RTL commit
13948a5). Almost all of the saving comes from there, since the memory
views charge a fixed energy on every clock edge whatever the enable. What
you need to know when you integrate the block:

* Each of the six macros of a partition (``u_power[0..3]``, ``u_window``
  and ``u_seqcnt``) is clocked through its own clock gate, enabled by the
  macro's own ``ce``, so the macro sees a clock edge only in a cycle with
  an access. In the window a power macro is clocked at 12.3% of the edges
  and the window and sequence macros at 36.7%.
* The gate is ``ICGx5_ASAP7_75t_SL``, placed as a fixed cell beside its
  macro's clock pin, outside the halo, and it drives the macro's clock pin
  directly. Its instance is ``<memory>...u_gate.u_icg`` (for example
  ``u_power[0].u_sram.g_gate.u_gate.u_icg``).
* The gate's test enable is tied low, and it takes no ``scan_en``. In
  scan shift the macro's enables are held off by the wrapper, so the
  macro makes no access whether its clock runs or not. A test of your own
  that expects the macro's clock to run in shift will not see it.
* The macros' outputs behave as before at every port of the block. Read
  data is valid in the cycle after a read, and the block uses it only
  there. In other cycles a gated macro holds its output where the view
  used to give X.
* The four statistics banks at the top are not gated. The virus of the
  specification keeps them busy on every cycle.
* The gating saving is the views' clock energy at the measured enable
  duty. The memory views are typical only and abstract, so the saving,
  like every power figure that involves the memories, is an estimate.
  With the chip's own memories the saving must be measured again.

IR drop
~~~~~~~

The requirements allow 3% of static drop per rail at 1.2 times the
power-virus power, which is 2.5% at the virus power itself. The drops of
the two levels add, so the 2.5% is shared out as 2.1% for the top, from
the bumps to the partitions' pins, and 0.4% for a partition, from its pins
to its cells. Sign-off measured both at the virus power in the window,
with ideal bumps:

.. list-table::
   :header-rows: 1

   * - level, grade
     - VDD
     - VSS
     - share
     - run
   * - ``grebe_auth``, 888 ps, bumps to partition pins
     - 1.345% (9.41 mV), at ``u_port0``'s node (173.9, 64.2) um
     - 1.358% (9.50 mV), at a statistics bank's clock buffer (25.6,
       107.5) um
     - 2.1%
     - sign-off of top run 25
   * - ``grebe_auth``, 800 ps
     - 1.492% (10.4 mV), at ``u_port0``'s node
     - 1.505% (10.5 mV), at the same clock buffer
     - 2.1%
     - the same at 800 ps
   * - ``auth_port``, 888 ps, pins to cells
     - 0.217% (1.52 mV), at the clock root buffer
     - 0.230% (1.61 mV), at the clock root buffer
     - 0.4%
     - sign-off of partition run 13
   * - ``auth_port``, 800 ps, pins to cells
     - 0.241% (1.69 mV)
     - 0.254% (1.78 mV)
     - 0.4%
     - the same at 800 ps

The top fed each partition as one macro drawing its own run's power at
the middles of its supply straps, and gives one drop for the partition's
supply node. Both figures rest on the memories' assumed power and are
estimates.

Drop left for the chip's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirement binds the two levels together. ``make ir-total`` adds, for
each rail, the top's drop at each partition's supply node to the
partition's own worst drop, and takes the top's own cells with the top's
drop alone. Static drop is linear in the current, so it scales the sum by
1.2 and holds it against the requirement's 3%. It ran at each grade on
the whole sign-off runs of partition run 13 and top run 25 and passed
(``make ir-total GRADE=1125`` and ``GRADE=1250``, in ``make
signoff-checks``):

.. list-table::
   :header-rows: 1

   * - grade, rail
     - worst place
     - top
     - partition
     - sum at 1.2 times
     - left for the chip
   * - 888 ps, VDD
     - ``u_port0``
     - 9.415 mV
     - 1.519 mV
     - 13.121 mV, 1.874%
     - 1.126 points, 7.879 mV
   * - 888 ps, VSS
     - ``u_port1``
     - 8.583 mV
     - 1.607 mV
     - 12.228 mV, 1.747%
     - 1.253 points, 8.772 mV
   * - 800 ps, VDD
     - ``u_port0``
     - 10.443 mV
     - 1.689 mV
     - 14.558 mV, 2.080%
     - 0.920 points, 6.442 mV
   * - 800 ps, VSS
     - ``u_port1``
     - 9.520 mV
     - 1.779 mV
     - 13.559 mV, 1.937%
     - 1.063 points, 7.441 mV

Every sum is within the 3%, and the chip keeps 0.66 points more on VDD
at 888 ps and 0.74 points more at 800 ps than on release 1.2's layouts in
the same window (2.536% and 2.817%). Use the 800 ps rows for a chip that
runs the 1.25 GHz grade.

The block's figures assume ideal supplies at its bumps. The chip's own
grid and package may add, at each of the block's bumps, at most the
requirement's 3% less the block's worst figure at 1.2 times the virus
power. That is the last column, counted at 1.2 times the block's virus
current.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - scan shift
   * - ``core_clk``
     - north edge, centre
     - 888 ps (1.125 GHz grade) or 800 ps (1.25 GHz grade), setup
       uncertainty 27 ps, hold 8 ps
     - 10 ns
   * - ``fabric_clk``
     - west edge
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``, setup uncertainty
       60 ps, hold 8 ps
     - 10 ns

``core_clk`` clocks the partitions and the top's install engine,
statistics and bus band. ``fabric_clk`` clocks the AHB-Lite slave and the
fabric half of the crossing. The two meet only in the crossing's
synchronizers. Both trees are built inside the block from its pins. The
constraints assume a ``BUFx4_ASAP7_75t_L`` driving each clock pin, and the
clock-pin slew inside is 24.7 ps at the top and 26.5 ps in a partition at
TT (sign-off of top run 23 and partition run 10, limit 60 ps).

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay that counts for the ports is the mean clock arrival at
the registers on port paths, from the level's clock pin. Sign-off gives:

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - run
   * - ``core_clk``
     - ``grebe_auth``
     - 460.8
     - 352.7
     - 290.4
     - sign-off of top run 23
   * - ``fabric_clk``
     - ``grebe_auth``
     - 150.9
     - 110.1
     - 86.8
     - sign-off of top run 23
   * - ``core_clk``
     - ``auth_port``
     - 275.7
     - 198.8
     - 155.0
     - sign-off of partition run 10

The top's ``core_clk`` figure is 53.7 ps above release 1.0's at SS
(407.1 ps in run 21). Run 22 built the top's tree again, with a
``BUFx6f_ASAP7_75t_L`` at its root, and the cause of the rise was not
traced further.

The ``.clock`` files count every register of the level, not only those on
port paths, with a ``BUFx6f_ASAP7_75t_L`` at the clock pin in place of the
constraints' ``BUFx4_ASAP7_75t_L``, so their means lie 2.5 to 25.9 ps
above the figures of sign-off. Their late latency, mean with the earliest
and latest register, from the views of top run 23 and partition run 10:

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - ``grebe_auth``
     - 2,609
     - 486.7 (458.9 to 497.9)
     - 371.4 (341.8 to 381.6)
     - 305.4 (274.7 to 316.8)
   * - ``fabric_clk``
     - ``grebe_auth``
     - 404
     - 153.8 (151.8 to 155.7)
     - 112.6 (110.3 to 114.0)
     - 89.3 (86.6 to 90.7)
   * - ``core_clk``
     - ``auth_port``
     - 5,584
     - 284.3 (277.5 to 291.0)
     - 205.7 (197.3 to 212.0)
     - 160.8 (150.1 to 168.5)

In the top's files the ``macros`` line of ``core_clk`` counts the four
statistics banks only, and the ``partitions`` line the four partitions'
clock pins, at SS 209.4 to 230.3 ps late in run 23. Neither is an
insertion delay of registers.

The top's tree is built to the partitions' insertion delay (specification,
top floorplan, "Clock tree"). Each partition pin gets a chain of leaf-size
buffers that brings the partition's registers, at the latency of its
``.clock`` files, nearest the mean arrival of the top's registers at both
SS and FF. The project's flat check (``make flat-skew`` on top sign-off
run 23 and partition sign-off run 10, with sign-off's parasitics) reads
every clock pin through the hierarchy, from the top's ``core_clk`` pin:

.. list-table::
   :header-rows: 1

   * - clock pins
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - partitions' ``core_clk``, at the first cell behind the pin
     - 208.0 to 228.8
     - 160.4 to 173.0
     - 113.2 to 121.2
   * - top's registers
     - 473.6 to 506.2
     - 353.3 to 388.7
     - 246.6 to 275.8
   * - partitions' registers
     - 476.9 to 516.3
     - 353.3 to 385.0
     - 240.7 to 266.3
   * - memories
     - 464.0 to 509.6
     - 354.5 to 379.4
     - 248.6 to 263.3
   * - core skew, all of the above (limit 100)
     - 52.3
     - 35.4
     - 35.1
   * - ``fabric_clk`` spread
     - 4.6
     - 4.3
     - 5.1

The check counts the 278 spare flops (60 in each partition and 38 at the
top) apart, since their clock pins are tied low.

The flat check and sign-off are separate analyses, so compare each figure
only with figures of its own table. The Liberty views give the same trees
as clock tree path arcs that grow with the slew at the clock pin. At a
slew of 0 ps the views of top run 23 give these rise arcs:

.. list-table::
   :header-rows: 1

   * - clock
     - SS, minimum and maximum (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - 412.0, 485.1
     - 310.8, 361.2
     - 249.5, 299.8
   * - ``fabric_clk``
     - 122.7, 134.6
     - 91.4, 100.4
     - 73.3, 80.9

Skew budget
~~~~~~~~~~~

The requirements allow 100 ps of skew in the core domain through the
hierarchy. The specification, Skew budget, splits it into 30 ps for the
memories' early clock, 25 ps inside a partition, 20 ps between the
partitions' clock pins and 20 ps between the top's registers and the
partitions' registers, 95 ps in all at SS and FF. The flat check reports
each share and fails when a share or the 100 ps total is exceeded. On
partition run 13 and top run 25, one layout for both grades, it reads:

.. list-table::
   :header-rows: 1

   * - share
     - budget (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - memories ahead of the earliest register
     - 30
     - 5.2
     - 3.6
     - 2.5
   * - registers inside a partition
     - 25
     - 16.3
     - 13.7
     - 11.7
   * - between the partitions' clock pins
     - 20
     - 11.8
     - 12.6
     - 10.8
   * - top's registers outside the partitions' window
     - 20
     - 7.7
     - 11.9
     - 13.1
   * - core skew, total
     - 100
     - 41.0
     - 41.9
     - 38.1

On release 1.2's layouts (partition run 12 and top run 24) the total was
53.3, 43.1 and 42.2 ps, with the partitions' clock pins 14.3 ps apart and
the top's registers 15.7 ps outside the window at SS.

Every share is met at every corner. In release 1.1 (top run 23 and
partition run 10) the share between the partitions' clock pins was
20.8 ps at SS, 0.8 ps over its budget, with ``u_port1``'s pin the late
one, and the check then judged only the total. Release 1.2 chooses the
four pins' chains together (see Speed grades). The block asks for no skew between copies.
Between a copy and the blocks that it talks to, the port budgets below
count from the mean arrival, and any offset of your clock against it comes
out of the budget or adds to it.

Port timing
-----------

Port delays count from the mean clock arrival at the block's registers on
port paths, not from the clock pin. An input budget of 355 ps means that
the data must reach the pin no later than 355 ps after that arrival. At SS
the block's registers see a ``core_clk`` edge 460.8 ps after it reaches the
pin (top run 23), so the data must be at the pin 815.8 ps after the edge
that launched it reaches the pin. If your launching register is clocked at
the same moment as the block's registers, its clock to output and its wire
to the pin share the 355 ps. If it is clocked 20 ps earlier, you gain 20
ps. Output budgets work the same way at your capturing register.

Every minimum delay is 0, counted from the same reference. For hold, the
data launched by an edge must therefore not reach an input pin before the
block's registers see that edge, which at FF is 290.4 ps after the edge
reaches the pin (top run 23).

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries
5 fF in both modes, at both levels. The table holds the top's budgets,
which are the specification's limits:

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - input delay (max, min)
     - output delay (max, min)
     - scan shift
   * - ``rx{p}_*``, ``mask{p}_*`` inputs
     - south
     - ``core_clk``
     - 355 ps, 0
     -
     - 3.0 ns
   * - ``rx{p}_ready``, ``mask{p}_ready``
     - south
     - ``core_clk``
     -
     - 444 ps, 0
     - 3.0 ns
   * - ``tx{p}_*``, ``verdict{p}_*``
     - north
     - ``core_clk``
     -
     - 444 ps, 0
     - 3.0 ns
   * - ``ahb_*`` inputs
     - west
     - ``fabric_clk``
     - 1.0 ns, 0
     -
     - 3.0 ns
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``
     - west
     - ``fabric_clk``
     -
     - 1.0 ns, 0
     - 3.0 ns
   * - ``scan_in``, ``scan_out`` 0 to 57
     - south (0 to 47), west
     - ``core_clk``
     - 355 ps, 0
     - 444 ps, 0
     - 3.0 ns
   * - ``scan_in``, ``scan_out`` 58 and 59
     - west
     - ``fabric_clk``
     - 355 ps, 0
     - 444 ps, 0
     - 3.0 ns
   * - ``test_mode``
     - west
     - both
     - held 0 by case analysis
     -
     - held 1
   * - ``scan_en``
     - west
     - both
     - no budget, see below
     -
     - held 1
   * - ``core_rst_n``, ``fabric_rst_n``
     - west
     - own domain
     - no budget, see below
     -
     - the same

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and
released through a reset synchronizer, so they need no timing relation to
any clock at the pin. Inside the block their route to the synchronizer is
bounded to 888 ps from the pin. ``scan_en`` likewise has a bound of 888 ps
from its pin to every scan flop, clock gate and memory enable of both
domains, and no hold check, because it may change only while both clocks
are stopped (see Scan). These bounds are 888 ps in both grades. Inside the
top, the route to the partitions' ``scan_en`` pins is bounded to 888 ps
less the clock latency of the partition's earliest memory at SS, so that
route and partition tree together stay within the 888 ps. In release 1.2
the constraints read that latency from the partition's slow ``.clock``
file. Release 1.1 typed it as 249 ps, while partition run 10 gives
282.7 ps, so there the top's bound alone did not keep route and tree
within the 888 ps. Flat timing checks the whole path to every endpoint
inside the partitions, and on release 1.1 the worst of them met the
888 ps by 70.8 ps at SS (``make flat-timing`` on top run 23 and partition
run 10).

The sign-off results of release 1.1's runs of record at the ports, at
888 ps (see Speed grades for the 1.25 GHz grade):

.. list-table::
   :header-rows: 1

   * - check
     - worst slack
     - path
     - run
   * - input setup, SS
     - +49.2 ps
     - ``rx0_bytes[1]`` into ``u_port0``
     - sign-off of top run 23
   * - output setup, SS
     - +110.8 ps
     - ``u_port1`` to ``rx1_ready``
     - sign-off of top run 23
   * - input hold, SS
     - +12.9 ps
     - ``rx1_eop`` into ``u_port1``
     - sign-off of top run 23
   * - ``scan_en`` bound to the partitions, SS
     - +44.2 ps
     - ``scan_en`` to ``u_port3/scan_en``
     - sign-off of top run 23
   * - registers on port paths, off the mean at SS
     - 9.9 ps (limit 44.4)
     -
     - sign-off of top run 23

The worst setup path of the whole top is the ``scan_en`` bound, and the
next starts at an ingress pin, so count on no more than the 355 ps of the
table. The slack of each level in every corner, and of the hierarchy timed
flat:

.. list-table::
   :header-rows: 1

   * - analysis
     - setup SS, TT, FF (ps)
     - hold SS, TT, FF (ps)
     - run
   * - ``grebe_auth``, functional mode
     - +44.2, +165.1, +226.8
     - +12.9, +12.9, +8.4
     - sign-off of top run 23
   * - ``grebe_auth`` base, functional mode
     - +44.2, +164.1, +226.8
     - +10.8, +12.9, +8.4
     - sign-off of top run 22
   * - ``auth_port``, functional mode
     - +33.6, +142.9, +197.1
     - +21.3, +19.0, +9.5
     - sign-off of partition run 10
   * - flat through the hierarchy, functional mode
     - +49.7, +159.4, +217.8
     - +13.2, +9.3, +3.4
     - ``make flat-timing`` on top run 23 and partition run 10

The flat hold figure at FF (+3.4 ps) is at the partitions' boundary, from
``rx1_data[74]`` to its first register in ``u_port1``. The partition timed
alone has +9.5 ps at FF. ``u_port1`` has the latest clock pin of the four
(see Skew budget), and its endpoints have the least hold flat at every
corner.

Resets
------

Each reset is asserted asynchronously at the pin and released through a
synchronizer, and both clocks must run during a reset. The interface
document, Clocks and resets, gives what each reset does. In short:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Resets every core register of the top and the partitions. The
       memories keep their contents. Each partition drives
       ``verdict{p}_flush`` high and takes no frame or mask. Frames without
       a verdict are forgotten. An install in progress is abandoned and
       must be repeated, and core-side AHB accesses end with ERROR.
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles
     - Resets the AHB-Lite slave, apart from its key registers, and the
       fabric half of the crossing. Nothing in the core domain changes, and
       a command already handed over completes with its result dropped.
       ``KEY`` and ``INSTALL`` writes cut by the reset are dropped or taken
       as the table below gives.

The outcome of a ``KEY`` or ``INSTALL`` write depends on where
``fabric_rst_n`` falls against the ``fabric_clk`` edge at which the slave
takes the write's data: the edge that ends the data phase of a ``KEY``
write, or the first data cycle of an ``INSTALL`` write. The table covers
the reset synchronizer taking the assertion at the first edge or one edge
late:

.. list-table::
   :header-rows: 1

   * - ``fabric_rst_n`` falls
     - ``KEY`` write
     - ``INSTALL`` write
   * - before that edge
     - dropped
     - no install starts
   * - after it, before the next rising edge
     - dropped, or taken if the synchronizer takes the assertion one edge
       late
     - no install starts, or the install written runs if the synchronizer
       takes the assertion one edge late
   * - at or after the next rising edge
     - taken
     - the install written runs to its end or never starts, when the
       reset falls before the OKAY response

The middle row is the release 1.1 change, and release 1.0 took those
writes. The interface document, Registers, gives these rules. Data that a
master drives after its reset is never stored as a key and never starts
an install of another association.

A raw reset of N cycles holds its domain in reset for about N + 2 cycles.
Partition p enters reset p + 1 core cycles after the top and leaves it
p + 1 cycles after the top.

At power-up:

#. Hold ``core_rst_n`` and ``fabric_rst_n`` low, and ``scan_en`` and
   ``test_mode`` low, while the supply comes up.
#. Start both clocks, and keep both resets low for at least 16 core cycles
   and 8 fabric cycles of running clock.
#. Release the resets in either order. The slave takes no transfer until
   4 fabric cycles after ``fabric_rst_n`` rises. While the core side is in
   reset, ``STATUS`` bit 0 is set and every core-side access gets ERROR.
#. Install every association before its first frame. The memories and
   the key registers have no defined contents after power-up, and an
   install writes the hash subkey powers, clears the window and the
   counts, and zeroes the statistics entry.

The parser and the cipher block may start as soon as ``verdict{p}_flush``
is low. ``rx{p}_ready`` and ``mask{p}_ready`` stay low until one cycle after
the partition's reset ends.

Flush wiring
------------

Connect ``verdict{p}_flush`` of every port to three blocks: the fabric
ingress buffer, the port parser of port p and the cipher block of port p
(design review, rows 4 and R2-2). The output is registered and high from
the first edge of partition p's reset to the first edge after it.

.. list-table::
   :header-rows: 1

   * - block
     - what it must do while ``verdict{p}_flush`` is high
   * - fabric ingress buffer
     - Discard every stored frame of port p that has no verdict, a
       partial one too. ``tx{p}_valid`` is low during the reset, so no
       new beat arrives.
   * - port parser
     - Drop the rest of every frame of which a beat was taken before the
       flush fell, and restart with beat 0 of the next frame. It may offer
       that beat while the flush is high, and it is taken after the reset.
   * - cipher block
     - Drop the mask of every frame of which the parser had sent a beat,
       whether the mask was already taken or not, and offer next the mask
       of the first frame that the parser sends after the reset.

The partition forgets every mask that it took before the reset and pairs
the first frame taken after the reset with the first mask taken after
it. Because a mask may arrive before its frame, the partition may have
taken the mask of that first frame before the reset. The cipher block must
then offer it again. Masks are paired with frames in order of arrival, so
the parser and the cipher block must drop exactly the same frames. If
they differ by one frame, every later frame of the port meets another
frame's mask and fails its tag (``verdict_code`` 1) until the next core
reset.

A fabric reset alone does not raise any flush.

Scan
----

The block has full mux-D scan with 60 chains, each of one clock domain and
at most 600 flops. Every flop is on a chain except the first two stages of
the two reset synchronizers (4 flops) and the spare flops (58 in each
partition and 38 at the top in release 1.3), whose inputs and clock pins
are tied off.
ASAP7's scan flop passes its scan input to its inverted output, so a chain
of an odd length inverts. The chains of the routed netlists (``make
netsim`` on top sign-off run 23 and partition sign-off run 10), which are
the same as in release 1.0:

.. list-table::
   :header-rows: 1

   * - chains
     - pins
     - flops each
     - data
     - clock
   * - 12p to 12p + 10, for p = 0 to 3
     - south, under partition p
     - 466
     - in phase
     - ``core_clk``
   * - 12p + 11, for p = 0 to 3
     - south, under partition p
     - 458
     - in phase
     - ``core_clk``
   * - 48 to 56
     - west
     - 261
     - inverted
     - ``core_clk``
   * - 57
     - west
     - 258
     - in phase
     - ``core_clk``
   * - 58 and 59
     - west
     - 201
     - inverted
     - ``fabric_clk``

Chains 0 to 47 are the partitions' own 12 chains each and pass through
the top with only the port buffers. The top holds 25,345 scan flops in
all, 3,009 of them its own, and a load takes 466 shift cycles. The scan
shift simulation passed on both netlists (``make netsim`` on runs 10 and
23), with all 12 chains of the partition and all 60 of the top, every one
of the 28 memories held off in each of the 551 cycles with ``scan_en``
high, and no ``scan_en`` protocol fault.

From release 1.5 the layout flow stitches the chains a second time, by
clock leaf, after the clock tree of each level. Your scan insertion sees
the same 60 chains on the same ports and clocks, with the same limit of
600 flops and the lengths of the table. The flops that a chain holds and
their order, within a chain and across the chains of one clock, are new.
At both levels every chain now runs out from the edge of its scan ports
and back through a band of whole clock leaves, north from the south edge
in a partition and east from the west edge at the top, so both its ends
stay near its ports. A clock's short band is the last along the edge. In
the final layouts it is chain 11 of each partition (``12p + 11`` at the
top) and chain 57 of the top's own chains, as in release 1.4. No chain
holds a lockup latch.

Take the chain order and lengths for ATPG from the delivered netlists,
never from release 1.4's. ``make netsim`` traces every chain of the
routed netlists and writes its order to ``chain_order.txt`` in
``build/netsim/auth_port/scan`` and ``build/netsim/grebe_auth/scan``
(``build/netsim_narrow`` for the derivative). The top's file names each
partition chain by its instance, and the partition's file lists that
chain's flops.

Shift protocol:

* Hold ``test_mode`` high through every test mode. ``test_mode`` holds
  both synchronized resets inactive, and ``scan_en`` drives the clock
  gates' test inputs.
* Shift with ``scan_en`` high and both clocks at 10 ns.
* Change ``scan_en`` only while ``core_clk`` and ``fabric_clk`` are both
  stopped, with no ``core_clk`` edge for at least 888 ps and no
  ``fabric_clk`` edge for at least one of its periods before and after the
  change, in both grades. The constraints time no hold from ``scan_en``
  because of this rule, and the scan shift simulation fails on a clock
  edge within one shift period of a change.
* While ``scan_en`` is high, every memory's chip enable and write enable
  are held inactive at both levels, so a shift never writes or reads a
  memory and the memories keep their contents (interface document, Clocks
  and resets). The scan shift simulation of each level fails on a macro
  whose enable is 1 or unknown in a cycle with ``scan_en`` high.

The memories are not on any chain and have no built-in self-test. No
capture mode is constrained. Capture with ``test_mode`` high and
``scan_en`` low was not timed as a mode of its own. Its register paths
are those of the functional mode, timed at each grade's period, apart
from the synchronized resets, which ``test_mode`` holds.

Memories
--------

Each partition holds six memories and the top four, 28 in all:

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - macro
     - contents
   * - ``auth_port``
     - ``u_power[0..3]``
     - 256x128
     - hash subkey powers H^1 to H^4
   * - ``auth_port``
     - ``u_window``
     - 256x128
     - replay bitmaps
   * - ``auth_port``
     - ``u_seqcnt``
     - 256x64
     - highest sequence number and the failure and replay-drop counts
   * - ``grebe_auth``
     - ``u_stats_bank[0..3]``
     - 256x128
     - statistics of 1,024 associations

The macros are the platform's ``fakeram_256x128`` and ``fakeram_256x64``.
Their LEF is an abstract with every pin on one edge on M4, and their
Liberty is typical only, so every corner reads that one view with its
delays derated by 10% each way. Their GDS cells are empty, and sign-off's
DRC and LVS took them as black boxes with their LEF pins. Timing through the
memories, the power and the IR drop are therefore estimates. From release
1.3 each partition macro is clocked through a gate of its own, and the
statistics banks are not (see Memory clock gating). When you
replace them with the chip's memories, their views, layout and power
must be checked again at both levels.

Spare cells
-----------

Both levels carry spare cells, so that a functional fix found after the
base layers are frozen can be drawn in the metal layers alone. They stand
in groups of tied-off cells in the standard-cell rows, placed after global
placement. From release 1.2 each group is placed as fixed cells on legal
sites, whole in one row, so legalization never splits it. A cell is named ``spare_NN_CELL_I`` (for example
``spare_21_NAND2x1_1``), its group's tie cells ``spare_NN_tielo`` and, at
the top, ``spare_NN_tiehi``, and their nets ``spare_NN_low`` and
``spare_NN_high``. Every input, the flops' clock pins included, is on a
tie net, and every output is open. A spare counts as unused while all its
inputs are on its group's tie nets.

.. list-table::
   :header-rows: 1

   * - level
     - groups and cells
     - a group's cells
     - where
   * - ``auth_port``
     - 29 groups of 18, 522 cells, RVT, in partition run 13 (30 groups,
       540 cells, in releases 1.1 and 1.2)
     - ``TIELOx1``, 2 ``INVx2``, ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``,
       ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
       ``OAI22x1``, ``AO22x1``, ``XOR2x1``, 2 ``SDFHx1``
     - 15 on a 25 x 15 um grid (twelve in the rows under the macros,
       three under ``u_seqcnt``), 15 on a 12 um grid over the header fetch,
       the tag compare and the replay window
   * - ``grebe_auth``
     - 19 groups of 19, 361 cells, LVT, in top run 25 (18 groups, 342
       cells, in top run 24, and 19 groups in release 1.1)
     - ``TIELOx1``, ``TIEHIx1``, the same gates, one ``SDFHx1`` and one
       ``DFFASRHQNx1``
     - 12 on a 120 x 40 um grid (six on the south edge and six in the bus
       band), 6 on a 15 um grid over the AHB slave, the install engine
       and the statistics arbiter (7 in release 1.1)

The specification's "Partition floorplan" and "Top floorplan", section
"Spare cells", give the grids, the boxes and the reasons for the mix. The
release 1.1 change used two of the top's spares, ``spare_13_AND2x2_0`` and
``spare_14_AND2x2_0``, and the other 359 at the top and all 540 in each
partition were unused in the views of runs 10 and 23. Releases 1.2 and
1.3 have the change in their logic, so every spare of their layouts is
unused. In runs 13 and 25 every group is fixed and whole in one row
(``make targets``). The partition has one group fewer than in run 12 and
the top one more than in run 24, and the cause was not traced.

A later change uses them through the engineering change stage, as release
1.1 did. ``eco/patch.tcl`` runs the change script (``eco/change.tcl``) on
a copy of the routed top's final database. The script finds the nets to
change by query, takes the nearest unused spare of each kind that it needs
(``take_spare``) and wires it (``attach``). The spare's dont-touch is
lifted while it is wired, and every touched net, tie nets included, is
listed. Only
those nets are routed again (incremental global route, then the router),
and the stock flow's final report and GDS merge follow. Sign-off then
compares the result with the base DEF in a ``[frozen]`` table and holds it
to goals of no cell added, removed, resized or moved
(``signoff/grebe_auth_eco.toml``). Such a change needs the project's
databases, not only the hand-off views, and gives new views of the level.
A change inside a partition uses the partition's own spares and changes
all four copies at once, since ``u_port0`` to ``u_port3`` are one layout.
The top must then be signed off again on the partition's new views.

Known limits and open items
---------------------------

These limits and open items stand in release 1.3. Items that name
release 1.1's or release 1.2's runs were found there and were not run
again on release 1.3's layouts unless the item says so. They hold for
the strip, which release 1.4 leaves as it is. The derivative's own open
items are listed under Narrow-slot derivative.

* Release 1.3's figures come from partition run 13 and top run 25. The
  clean clone of commit d2bfc5d rebuilt both DEFs equal to those runs and
  passed ``make signoff``, and ``make handoff`` there wrote the 28 files
  of both grades and read each SDC back (run record "Release 1.3"). The
  figures here were read from the sign-off runs, not from the hand-off
  views.
* Partition run 14 also took back the slower cells on a failing path's
  nets in its threshold voltage recovery (1,014 SLVT cells against 1,764
  in run 13) and passed sign-off at both grades. That also slowed the
  partition's ``scan_en`` fanout tree, and top run 26, built on its views,
  missed its ``scan_en`` route to ``u_port3`` by 28.2 ps at 800 ps. Its
  flow change was taken back (commit 1308e6b), and the flow rebuilds run
  13. A recovery that leaves the ``scan_en`` tree and the ports alone was
  not tried in release 1.3. Release 1.5's recovery keeps every output
  port's cone at its Vt and works to a ``scan_en`` bound of 480 ps in the
  flow, and its views give ``scan_en`` setup arcs of 240.2 ps (strip) and
  224.8 ps (derivative) at SS (specification, "Hold-buffer recovery").
* Flat timing through the hierarchy gave +2.0 ps of hold at FF on runs
  13 and 25 at both grades, against +5.3 ps on runs 12 and 24. The path
  was traced afterwards (run record "Flat hold at FF on release 1.3"):
  the flat check counted the port budgets of the scan input
  ``scan_in[50]`` from a partition register, 17.0 ps earlier at FF than
  the top's own reference register that sign-off uses. Since commit
  ae2d60b the flat check takes the top's reference register, and at
  888 ps the flat hold at FF reads +6.9 ps, at the output
  ``tx3_data[103]``, which sign-off times at +45.4 ps. The 1.25 GHz grade
  was not timed flat again. The partition's hold repair stops at 11 ps in
  release 1.3 instead of 14 ps (specification, "Power recovery"), and
  from release 1.5 at 4.5 ps in the strip partition and 7 ps in the
  derivative's (specification, "Hold-buffer recovery").
* Release 1.2's figures come from partition run 12 and top run 24, whose
  whole sign-off with ``--record`` passed in all four configurations (see
  Speed grades). ``make handoff`` ran on these layouts (run record
  "Release 1.2"): it wrote the eight SDC files of both levels, modes and
  grades and read each back alone with the fast libraries, with no
  warning but the one that its level and mode expect.
* In release 1.1 the partitions' clock pins spread 20.8 ps at SS, 0.8 ps
  over the specification's 20 ps share, with ``u_port1``'s pin 12.3 to
  20.8 ps after the other three. Release 1.2 chooses the four pins' chains
  together, and ``make flat-skew`` reads 14.3 ps at SS on runs 12 and 24
  and 11.8 ps on runs 13 and 25.
* In release 1.1 the two levels together left the chip 0.506 points on
  VDD (see Power), and ``make ir-total`` ended with FAIL on runs 10 and 23
  only because it read run 23's first sign-off report, whose verdict was
  FAIL on ``record``, and it was not run again on the passing report. On
  runs 12 and 24 it gives 2.140% on VDD and 2.019% on VSS at the
  1.125 GHz grade and 2.365% and 2.232% at the 1.25 GHz grade, and on
  runs 13 and 25 in the traffic window 1.874% and 1.747% at the
  1.125 GHz grade and 2.080% and 1.937% at the 1.25 GHz grade, against
  3%.
* The top's IR analysis draws each partition's current at the middles of
  its 45 supply straps and gives one drop for the partition's supply node.
  ``make ir-total`` estimates that with the current spread along the
  straps, the drop at the middle of ``u_port0``'s north edge would be
  about 8.1 mV against the node's 13.2 mV on runs 10 and 23, so the sums
  are likely pessimistic there. That estimate is no analysis of the grid, and the
  drop along the straps was not analysed.
* Release 1.1's constraints bounded ``scan_en``'s route to the partitions
  with an earliest memory latency of 249 ps, while partition run 10 gives
  282.7 ps. Release 1.2 reads the latency from the partition's clock
  latency file (248.2 ps at SS in run 12's), which closes this item.
* The M8 straps of release 1.2 are 0.48 um wide and 0.08 um apart. The
  DRC deck's wide-metal spacing rules on M8 (M8.S.6 to M8.S.8) are broken
  by every stock grid and are not judged. Sign-off's DRC, LVS and routing
  checks passed on the new grid in the whole sign-off of top run 24.
* The engineering change stage has a sign-off configuration at each grade
  (``signoff/grebe_auth_eco.toml`` and ``signoff/grebe_auth_eco_1250.toml``),
  and ``make eco-check`` passed the frozen check in both on the release 1.2
  base. It was not run on release 1.3's layouts.
* Three mutants survive at each level in the sign-off of runs 10 and 23.
  The specification's verification section gives each with its reason.
* The sign-off DRC deck ran on 195 of the top's 975 windows and 39 of the
  partition's 192, one draw in each run, and its reports do not name the
  windows that a draw checked. Release 1.1 ran only the default draw of
  each sign-off run (partition run 10, top runs 22 and 23). For release
  1.0, a reconstruction from the per-window GDS files of five draws at
  each level, on the layouts of runs 9 and 21, gave about 51% of each die
  as checked by at least one draw (51.0% of the partition and 50.8% of the
  top, without the windows' margins). That figure is a reconstruction of
  release 1.0's layouts, not a figure that the sign-off command gives.
* ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins
  without extracting devices, and the kit has no antenna rules.
* The bench models a fabric reset taken late as a delay of exactly one
  edge of the synchronizer's first retiming flop. A flop that stays
  metastable past one edge, and a late edge of the core reset's
  synchronizer, are not checked (specification, verification section,
  "Not checked").
* In release 1.1 ``make handoff`` ran on the layouts of runs 10 and 23,
  and each SDC read back alone with the fast libraries. No tool outside
  the project has read the views (see Hand-off views).
* Only the flat check splits the skew into its shares. Sign-off times each
  level on its own and the top on the partition's views.

Narrow-slot derivative
----------------------

The narrow-slot derivative is the same block for a chip whose floorplan
leaves it a slot of at most 105 um in height and 960 um in length
between the MAC and cipher row and the fabric ingress buffer. It is the
second product of release 1.4, and the strip stays released beside it at
both grades. The derivative has the strip's function, RTL (commit
13948a5), synthesized netlists, memories, clocks, modes, port budgets,
scan chains, signal layers and bump grid, so the sections above hold for
it unless this section says otherwise. It is built and signed off for
the 1.125 GHz grade only.

What you see differently is the outline, the places of the pins, with
``scan_en`` and ``test_mode`` now at the centre of the north edge beside
``core_clk``, the bump columns, the clock insertion delay and the
figures below. The figures come from these layouts:

.. list-table::
   :header-rows: 1

   * - level
     - final DEF, MD5
     - sign-off with ``--record``
     - run record
   * - ``auth_port_narrow``
     - ``eabba1e61e49a7ae28122574669c839c``
     - SIGNOFF PASS, 28 checks
     - "auth_port_narrow sign-off"
   * - ``grebe_auth_narrow``
     - ``82e2f797ac29fc815cfcd9b1f5534fc7``
     - SIGNOFF PASS, 29 checks
     - "grebe_auth_narrow clock skew"

The top was signed off three times. Its first layout (DEF MD5
``74609054a359c89eb76e445e823a05f2``) passed sign-off, but the flat check
found the top's registers up to 30.8 ps outside the partitions' register
window. The second (DEF MD5 ``0775244ed52e3a971b8c0d723aa65ba1``) delayed
45 of the top's 168 clock leaves after routing and passed sign-off again,
still 22.8 ps outside at TT against the 20 ps share (run record
"grebe_auth_narrow to sign-off"). The final layout times the leaf delay
on the open tool's extraction of the routed wires and against the latest
top register. It delays 38 leaves, keeps every skew share and passed
sign-off a third time (run record "grebe_auth_narrow clock skew"). A
figure below that comes from an earlier layout says so.

You build the derivative with the make targets that end in ``_narrow``
(for example ``make final-grebe_auth_narrow``). They run the strip's
flow scripts with the settings of ``narrow.mk`` in
``build/auth_port_narrow`` and ``build/grebe_auth_narrow``. ``make
signoff PRODUCTS=narrow`` builds and signs off the derivative alone, and
``PRODUCT=narrow`` points the project's own checks and the hand-off at
it.

Outline and bumps
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - ``grebe_auth_narrow``
     - ``auth_port_narrow``
   * - die (um)
     - 924 x 103
     - 198.072 x 89.1
   * - core (um)
     - (0.54, 0.54) to (923.4, 102.6)
     - (0.54, 0.54) to (197.532, 88.56)
   * - partitions
     - ``u_port0`` to ``u_port3``, R0, lower-left corners at x = 116.352,
       319.104, 521.856 and 724.608 um, y = 2.688 um
     -
   * - statistics banks and top logic
     - a 22 um logic column at the west edge, the four banks east of it
     -
   * - signal layers
     - M1 to M7
     - M1 to M6
   * - supply layers
     - M1, M2 and M5 to M9, with M8 and M9 carrying power only
     - M1, M2, M5 and M6
   * - LEF obstruction
     - M1 to M9 and the Vt layers, over the whole die
     - M1 to M6 and the Vt layers, over the whole die

Place each copy unrotated (R0), the only orientation that was analysed.
As for the strip, no chip wire may cross it, and chip cells keep at
least 1 um from its outline.

The block's only supply is the chip's bumps on M9, at a 50 um pitch, the
first 25 um in from the block's lower-left corner. VDD and VSS alternate
by column, VDD first, and every column carries one rail. On 924 um the
block takes 18 columns of two bumps, at y = 25 and 75 um:

.. list-table::
   :header-rows: 1

   * - rail
     - bump columns (x, um)
     - bumps
   * - VDD
     - 25, 125, 225, 325, 425, 525, 625, 725, 825
     - 18
   * - VSS
     - 75, 175, 275, 375, 475, 575, 675, 775, 875
     - 18

Your chip's bump grid must therefore put a VDD bump at the block's
(25, 25) um. If X is a VDD column of the chip and Y one of its bump
rows, the block's lower-left corner stands at (X - 25, Y - 25) in chip
coordinates. You can move the origin only in steps of 100 um along the
slot and 50 um across it, so that every column of the block meets a chip
column of its own rail. An origin 50 um off along the slot puts VSS bumps
on the block's VDD straps and shorts the rails. The slot leaves 36 um of
length and 2 um of height around the die, so your floorplan must put a
VDD column of the chip 25 to 61 um east of the slot's west end and a bump
row 25 to 27 um above its lower edge. Two copies side by side need
origins a multiple of 100 um apart, at least 1,000 um.

The chip's next bump row, at y = 125 um, lies 22 um above the block, so
its 16 um pads clear the die. East of the last VSS column the block
carries three VDD straps of a 19th column (x = 916.6 to 922.2 um) that
has no bump of its own. If your pattern continues to a VDD bump at
x = 925 um, its pad covers those straps on their own rail. Sign-off
counted no current from that bump or from the row above.

Under each column the block has the strip's seven M9 straps of 1.6 um,
and the M8 mesh keeps the strip's 0.48 um straps 0.08 um apart, 91 pairs
on 103 um against 110 on the strip. The LEF gives the supply pins as
slivers where the straps meet the die edge, as on the strip. Sign-off
fed each rail at 20 points under each 16 um pad, 360 points a rail, as
ideal sources.

Pins
~~~~

The derivative has the strip's 1,912 signal pins with the same shapes
(0.024 x 0.084 um on M5 at the south and north edges, 0.084 x 0.024 um on
M4 or 0.069 x 0.032 um on M6 at the west edge). The table was read from
the LEF of the final top layout, with positions along the edge from the
lower-left corner.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position (um)
     - layer
     - pins
   * - ``rx0_*``, ``mask0_*``, ``scan_in`` and ``scan_out`` 0 to 11
     - south
     - x = 133.6 to 292.8
     - M5
     - 298
   * - ``rx1_*``, ``mask1_*``, ``scan_in`` and ``scan_out`` 12 to 23
     - south
     - x = 336.4 to 495.6
     - M5
     - 298
   * - ``rx2_*``, ``mask2_*``, ``scan_in`` and ``scan_out`` 24 to 35
     - south
     - x = 539.1 to 698.3
     - M5
     - 298
   * - ``rx3_*``, ``mask3_*``, ``scan_in`` and ``scan_out`` 36 to 47
     - south
     - x = 741.9 to 901.1
     - M5
     - 298
   * - ``tx0_*``, ``verdict0_*``
     - north
     - x = 133.6 to 297.0
     - M5
     - 148
   * - ``tx1_*``, ``verdict1_*``
     - north
     - x = 336.4 to 499.8
     - M5
     - 148
   * - ``tx2_*``, ``verdict2_*``
     - north
     - x = 539.1 to 702.5
     - M5
     - 148
   * - ``tx3_*``, ``verdict3_*``
     - north
     - x = 741.9 to 905.3
     - M5
     - 148
   * - ``test_mode``
     - north
     - x = 460.044
     - M5
     - 1
   * - ``scan_en``
     - north
     - x = 460.140
     - M5
     - 1
   * - ``core_clk``
     - north
     - x = 460.236
     - M5
     - 1
   * - ``ahb_*``
     - west
     - y = 0.8 to 102.2
     - M4 (59), M6 (39)
     - 98
   * - ``fabric_clk``
     - west
     - y = 96.492
     - M4
     - 1
   * - ``core_rst_n``
     - west
     - y = 98.892
     - M4
     - 1
   * - ``fabric_rst_n``
     - west
     - y = 98.960
     - M6
     - 1
   * - ``scan_in`` and ``scan_out`` 48 to 59
     - west
     - y = 9.9 to 99.1
     - M4 (16), M6 (8)
     - 24

The centre of the north edge is x = 462 um, and the three test and clock
pins stand 1.8 to 2.0 um west of it. The west-edge pins meet the logic
column, where the AHB-Lite slave and the crossing are placed. The slow
view of the final top layout gives ``core_clk`` 2.59 fF (1.52 fF on the
strip's top run 23), ``fabric_clk`` 11.72 fF, ``scan_en`` 0.62 fF and
``test_mode`` 0.66 fF.

Clocks and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, periods, uncertainties and modes are those of the strip's
1.125 GHz grade (see Clocks). ``core_clk`` enters at the north centre and
runs along the bus band to the partitions' pins, up to about 460 um apart,
and to the top's registers, most of which stand in the west region.
Sign-off gives the mean clock arrival at the registers on port paths,
from which the port budgets count:

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - strip, release 1.3, SS, TT, FF (ps)
   * - ``core_clk``
     - ``grebe_auth_narrow``
     - 468.1
     - 363.1
     - 302.9
     - 452.4, 343.8, 280.6 (top run 25)
   * - ``fabric_clk``
     - ``grebe_auth_narrow``
     - 115.1
     - 83.2
     - 65.3
     - 139.5, 102.0, 80.4 (top run 25)
   * - ``core_clk``
     - ``auth_port_narrow``
     - 241.2
     - 171.9
     - 132.8
     - 253.9, 182.1, 141.2 (partition run 13)

The ``.clock`` files of the final views count every sink of the level,
with a ``BUFx6f_ASAP7_75t_L`` at the clock pin, as described under
Hand-off views. The top's files were written again by ``make
abstract-grebe_auth_narrow`` after the final layout was built. Their late
latency, mean with the earliest and latest sink:

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - level
     - count
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``, registers
     - ``grebe_auth_narrow``
     - 2,609
     - 491.8 (472.0 to 511.7)
     - 380.3 (363.1 to 394.2)
     - 316.9 (295.2 to 330.0)
   * - ``core_clk``, statistics banks
     - ``grebe_auth_narrow``
     - 4
     - 453.6 (449.7 to 458.1)
     - 354.6 (350.3 to 359.3)
     - 298.1 (293.8 to 302.9)
   * - ``core_clk``, partition clock pins
     - ``grebe_auth_narrow``
     - 4
     - 261.7 (256.2 to 271.4)
     - 204.0 (201.8 to 207.3)
     - 171.5 (169.7 to 173.2)
   * - ``fabric_clk``, registers
     - ``grebe_auth_narrow``
     - 404
     - 116.0 (114.6 to 117.5)
     - 84.2 (82.4 to 85.6)
     - 66.3 (63.9 to 68.0)
   * - ``core_clk``, registers
     - ``auth_port_narrow``
     - 5,584
     - 253.5 (241.2 to 263.7)
     - 180.8 (174.0 to 191.7)
     - 140.1 (133.8 to 152.5)
   * - ``core_clk``, memories
     - ``auth_port_narrow``
     - 6
     - 229.1 (221.2 to 242.6)
     - 164.7 (159.1 to 173.5)
     - 128.7 (124.3 to 134.7)

The flat check (``make flat-skew PRODUCT=narrow`` on the sign-off
parasitics of the final layouts) splits the core skew into the
specification's shares:

.. list-table::
   :header-rows: 1

   * - share
     - budget (ps)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - memories ahead of the earliest register
     - 30
     - 25.9
     - 11.2
     - 5.3
   * - registers inside a partition
     - 25
     - 23.3
     - 19.7
     - 17.7
   * - between the partitions' clock pins
     - 20
     - 8.2
     - 1.3
     - 4.9
   * - top's registers outside the partitions' window
     - 20
     - 6.7
     - 12.6
     - 14.2
   * - core skew, total
     - 100
     - 64.2
     - 44.4
     - 42.0

Every share and the total stay within their budgets at every corner. The
top's own registers spread over 38.3, 33.2 and 32.9 ps at SS, TT and FF,
while a partition's registers span 23.3, 19.7 and 17.7 ps. The latest top
register at TT and FF is an undelayed stage of ``g_west[0]``'s event
band in the logic column, 9.3 ps after the partitions' latest at TT and
14.2 ps after at FF, so FF keeps the least room, 5.8 ps under its share.
At SS a delayed band stage ends 1.1 ps after the partitions' window. On
the second layout the top's share was 11.8, 22.8 and 16.2 ps, over at
TT.

Port timing and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets, drivers and loads are the strip's (see Port timing),
counted from the mean arrival above. At SS an input must therefore reach
its pin no later than 468.1 + 355 = 823.1 ps after the edge reaches the
``core_clk`` pin, and at FF no earlier than 302.9 ps after it. The
sign-off of ``grebe_auth_narrow`` on the final layout gives:

.. list-table::
   :header-rows: 1

   * - check
     - worst slack
     - path
   * - input setup, SS
     - +40.7 ps
     - ``rx3_valid`` into ``u_port3``
   * - output setup, SS
     - +96.9 ps
     - a ``g_west[1]`` event band register to ``scan_out[55]``
   * - input hold, SS
     - +19.9 ps
     - ``mask0_data[98]`` into ``u_port0``
   * - hold, FF
     - +10.0 ps
     - a register pair of the ``g_west[1]`` event band, scan input
   * - ``scan_en`` bound to the partitions, SS
     - +79.5 ps against 666.8 ps
     - ``scan_en`` to ``u_port3/scan_en``
   * - registers on port paths, off the mean at SS
     - 18.0 ps (limit 44.4)
     -

The worst setup path of the whole top is the ingress input ``rx3_valid``,
since the input budget counts from the mean clock arrival of the top's
registers, which the delayed leaves move later. On the second layout the
path carried a second hold buffer from the repair after the leaf delay
and kept +18.4 ps. On the final layout it carries one, and the slack is
+40.7 ps. Count on no more than the 355 ps of the budget. Flat timing
through the hierarchy on the final layouts (``make flat-timing
PRODUCT=narrow``) found no failing endpoint in either mode, with setup
+41.2 ps at SS and hold +8.9 ps at FF.

``scan_en`` keeps the strip's rules (see Scan). Change it only while both
clocks have been stopped for at least 888 ps. Inside the block, the feed
runs both ways from the north centre, and the route to each partition's
``scan_en`` pin is bounded by 888 ps less the narrow partition's earliest
memory clock latency at SS, 221.2 ps in its slow ``.clock`` file, which
gives 666.8 ps. The top's constraints read the strip partition's latency
file unless ``PORT_CLOCK_SLOW`` names another, so when you time the
derivative from the project's constraints, name
``build/auth_port_narrow/results/auth_port_slow.clock``. The derivative's
hand-off SDC already carries the 666.8 ps bound. The scan shift
simulation passed on the netlists of both final layouts, with all 12
chains of the partition (the longest 466 flops) and all 60 of the top.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off measures power at TT in the same traffic window as the strip,
3667.4 to 7311.8 ns of the workload run, with the same assumed memory
power. The figures are estimates for the same reasons (see Power). Set
against the strip's layouts of release 1.3 at 888 ps:

.. list-table::
   :header-rows: 1

   * - figure, window, TT, 888 ps
     - strip, runs 13 and 25
     - derivative
   * - one partition
     - 34.57 mW
     - 34.98 mW
   * - partition memories
     - 18.66 mW
     - 18.65 mW
   * - partition switching power
     - 6.63 mW
     - 7.03 mW
   * - partition clock power
     - 2.56 mW
     - 2.68 mW
   * - partition wire length
     - 253,464 um
     - 287,290 um
   * - partition hold buffers
     - 3,213
     - 2,785
   * - one copy
     - 165.22 mW
     - 167.71 mW
   * - one copy less its four partitions
     - 26.94 mW
     - 27.79 mW
   * - top's own switching power
     - 1.83 mW
     - 2.40 mW
   * - top's wire length
     - 244,418 um
     - 338,717 um
   * - top's hold buffers from repair
     - 1,944
     - 2,729

The derivative's partition figures come from the sign-off of
``auth_port_narrow``, and its copy figures from that of
``grebe_auth_narrow`` on the final layout. The memories draw the same, so
the rise is in the wires and their buffers. In the partition every wire
between the middle channel and a lane crosses two macro backs on M6,
which adds 13% of wire and 0.40 mW of switching power, although the
partition has 428 fewer hold buffers. At the top the bus band is 840 um
long instead of 655 um. Its longer wires raise the top's switching power
by 0.57 mW, and with 785 more hold buffers (423 of them for the delayed
clock leaves) the copy less its partitions draws 0.85 mW more. The power units of
the final top (``make power-units PRODUCT=narrow POWER_LEVEL=grebe_auth``)
put 0.16 mW in all 2,729 hold buffers and 1.21 mW in the clock tree's
buffers. In all, one copy draws 2.49 mW (1.5%) more than the strip. The
second layout, with 316 more hold buffers, drew 167.73 mW. At 0.7 V,
167.71 mW is 240 mA a rail, or 13.3 mA on average for each of the 18
bumps of a rail.

Sign-off measured the static drop of each level at the virus power in
the window, with ideal bumps:

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
     - run
   * - ``grebe_auth_narrow``, bumps to partition pins
     - 0.97% (6.76 mV), at ``u_port0``'s node (215.4, 47.9) um
     - 1.94% (13.6 mV), at ``u_port0``'s node (215.4, 47.5) um
     - 2.1%
     - sign-off of ``grebe_auth_narrow``
   * - ``auth_port_narrow``, pins to cells
     - 0.301% (2.10 mV), at the port buffer ``input298`` (130.1, 48.3)
       um in the first row over ``u_seqcnt``
     - 0.187% (1.31 mV), at the clock buffer ``clkbuf_4_4__f_core_clk``
       (154.2, 41.6) um
     - 0.4%
     - sign-off of ``auth_port_narrow``

The top's VSS drop is twice its VDD drop, because sign-off draws each
partition's current at its centre, which stands within 9 um of a VDD
column and midway between two VSS columns. ``make ir-total
PRODUCT=narrow`` adds the two levels on each rail and scales the sum by
1.2:

.. list-table::
   :header-rows: 1

   * - rail
     - worst place
     - top
     - partition
     - sum at 1.2 times
     - left for the chip
   * - VDD
     - ``u_port0``
     - 6.765 mV
     - 2.104 mV
     - 10.643 mV, 1.520%
     - 1.480 points, 10.357 mV
   * - VSS
     - ``u_port0``
     - 13.601 mV
     - 1.309 mV
     - 17.892 mV, 2.556%
     - 0.444 points, 3.108 mV

The sum ran on the sign-off runs of both final layouts. The second top
layout gave 17.893 mV on VSS and the same VDD figures, and the first
gave the second's within 0.002 mV. Both rails pass the requirement's 3%,
but on VSS your grid and package may add at most 3.1 mV at each of the
block's VSS bumps at 1.2 times the block's virus current, against 8.8 mV
on the strip.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views beside the strip's, in
``build/handoff/auth_port_narrow`` and ``build/handoff/grebe_auth_narrow``,
and one ``SHA256SUMS`` lists the files of both products. ``make handoff
PRODUCTS=narrow`` writes the derivative alone. The files keep the
designs' own names, so the derivative's top is ``grebe_auth.gds`` as the
strip's is. Keep the two products apart by folder.

.. list-table::
   :header-rows: 1

   * - view
     - ``grebe_auth_narrow``
     - ``auth_port_narrow``
   * - layout, GDS
     - ``grebe_auth.gds``, with the partitions' layout merged in
     - ``auth_port.gds``
   * - abstract, LEF
     - ``grebe_auth.lef``
     - ``auth_port.lef``
   * - timing, Liberty
     - ``grebe_auth_slow.lib``, ``grebe_auth_typical.lib``,
       ``grebe_auth_fast.lib``
     - ``auth_port_slow.lib``, ``auth_port_typical.lib``,
       ``auth_port_fast.lib``
   * - clock latency at each corner
     - ``grebe_auth_slow.clock``, ``grebe_auth_typical.clock``,
       ``grebe_auth_fast.clock``
     - ``auth_port_slow.clock``, ``auth_port_typical.clock``,
       ``auth_port_fast.clock``
   * - routed netlist, Verilog
     - ``grebe_auth.v``
     - ``auth_port.v``
   * - parasitics, SPEF
     - ``grebe_auth.spef``
     - ``auth_port.spef``
   * - constraints, SDC, 1.125 GHz grade
     - ``grebe_auth.func.sdc``, ``grebe_auth.shift.sdc``
     - ``auth_port.func.sdc``, ``auth_port.shift.sdc``

There are no ``_1250`` constraints. The SDC files are written and read
back as for the strip, with the same expected warnings. ``make handoff``
in the clean clone of the release commit wrote the 24 files of the
derivative from its final layouts, beside the strip's 28, and every SDC
read back alone with only its expected warning (run record "Release
1.4"). On copies of the partition's layout and the first top layout, ``make
handoff-sdc-bad`` failed as it must. It was not run again on a later top
layout.

What the derivative does not offer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The 1.25 GHz grade. The derivative has no 800 ps constraints or
  sign-off configuration, and ``GRADE=1250`` with ``PRODUCT=narrow``
  stops with an error. Run it at 888 ps only.
* The engineering change stage. There is no change configuration for
  the derivative, so a metal change on it needs one of its own and a new
  sign-off. The spare cells are in place, 39 groups of 18 cells in the
  partition and 17 groups, 323 cells, at the top.

Open items of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every own check of the derivative that was run on the final layouts
passed, flat skew included. The outline cases and the planted faults of
the top's checks failed as they must on the final top, and the other
planted faults on earlier layouts (specification, verification
section). Sign-off's pending list holds no row for the derivative. The
skew share that had missed on the second top layout (22.8 ps at TT
against 20 ps) reads 12.6 ps on the final one (run record
"grebe_auth_narrow clock skew"). These items stay open:

* The skew share of the top's registers keeps 5.8 ps of room at FF
  (14.2 ps against 20 ps). The leaf delay is one ``BUFx4`` however
  early a leaf is, and the west column's gated leaves, which set the late
  end at TT and FF, were not made faster.
* The DRC deck ran on 205 of the top's 1,023 windows, one draw in each
  sign-off run, and on 36 of the partition's 180 windows in each of four
  draws, which may overlap.
* The memories, LVS and antenna rules have the same limits as on the
  strip (see Memories and Known limits and open items).
