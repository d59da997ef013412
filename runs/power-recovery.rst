Power recovery
==============

Release 1.3 measures power in the traffic phase of the bench's
``test=workload`` run, where all four ports stream minimum frames while
the install engine and the statistics banks work. Before any change, the
release 1.2 layouts (partition run 12 and top run 24, DEF MD5
93b0e7c9... and 33edbaae...) were measured again in that window at both
grades. This baseline is the figure that release 1.3 must beat by 20% at
each grade (specification, "Power recovery (release 1.3)"). The layouts,
views and netlists were copied from the release build into a build folder
of their own, and their DEF checksums were compared before the runs.

Power window
------------

The window runs from the bench's ``installs took`` line to its ``traffic
done`` line. Each line prints the cycle count of ``core_clk``, and you get
the time by multiplying that count by the period. The rule needs nothing
but the bench's own log, and it gives the same cycles on the RTL, on both
levels' netlists and in every configuration of a grade, since all of them
run the same bench with the same seed.

.. list-table::
   :header-rows: 1

   * - grade
     - ``installs took``
     - ``traffic done``
     - ``power.from_ns``
     - ``power.to_ns``
     - window
   * - 1.125 GHz (888 ps)
     - cycle 4130
     - cycle 8234
     - 3667.4
     - 7311.8
     - 3644.4 ns, 4104 cycles
   * - 1.25 GHz (800 ps)
     - cycle 4299
     - cycle 8409
     - 3439.2
     - 6727.2
     - 3288.0 ns, 4110 cycles

The first line comes once the 32 installs of the run have ended, and the
frames of all four ports are queued in the same instant, so the first
verdict follows about 20 cycles later. The second comes once every frame
has its verdict and the AHB round in flight (an install and two statistics
reads) has finished. The window therefore holds the whole traffic phase
and nothing of the installs before it or the final checks after it. Every
port's verdicts run from cycle 4150 to 8142 at 888 ps and from 4319 to
8311 at 800 ps, 3992 cycles as the bench's throughput line gives, so the
last 92 and 98 cycles of the window (2.2% and 2.4%) keep the install
engine and the AHB reads busy with no frames. These cycles come from a
count of ``verdict_valid`` in the one-off build of the bench described
under "Memory enable duty". A count printed by a note lies within half a
period of the line's time, under 0.45 ns in a window of 3.6 us. The
release 1.2 figures averaged the whole run, 9447.4 ns at 888 ps and 8805.4
ns at 800 ps.

What was run
------------

Each configuration ran ``signoff run signoff/NAME.toml --only power,ir``
into ``build/signoff/base_NAME``, pinned to three cores, the partitions
first. Sign-off confirmed the window in its note (``activity is counted
from 3667.4 to 7311.8 ns of the run's 9447.37``). The partition runs also
took ``lvs``, which reads the GDS, because the sum of both levels' drop
(``make ir-total``) demands one layout in common between the two reports.

The top adds each partition at the power of the partition's own run only
where that run says PASS, and a run with ``--only`` says PARTIAL. The first
two top runs therefore counted the partitions at nothing (27.06 mW and a
top drop of 1.383% at 888 ps) and were set aside. The top runs of the
baseline used a copy of each top configuration in the build folder, equal
to the committed one but for ``power.macro_mw.auth_port``, which gives the
windowed partition power of the same grade (49.8595 and 55.3288 mW). That
is the value that the top takes by default from a passing partition run,
so ``make signoff``, which runs each partition whole before the top, needs
no such copy.

The breakdowns come from ``make power-units`` and the hold buffer counts
from ``make hold-classes`` (both in ``flow/check/power.mk``), for example::

   make power-units GRADE=1250 POWER_LEVEL=auth_port POWER_RUN_DIR=$PWD/build/signoff/base_auth_port_1250
   make hold-classes POWER_LEVEL=grebe_auth

Power
-----

All figures are at TT from sign-off's power check. The whole-run rows are
release 1.2's recording runs (``runs/signoff.csv``, run record "Release
1.2"). The memory power rests on typical-only views and the
specification's added rate, so every figure here is an estimate.

.. list-table:: Power in mW, whole run against the traffic window
   :header-rows: 1

   * - level, grade, run
     - total
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
   * - ``auth_port`` 888 ps, whole run
     - 42.21
     - 24.01
     - 3.30
     - 0.80
     - 2.25
     - 4.04
     - 2.81
     - 33.11
   * - ``auth_port`` 888 ps, window
     - 49.86
     - 28.02
     - 6.94
     - 0.80
     - 3.09
     - 6.37
     - 7.20
     - 33.20
   * - ``auth_port_1250`` 800 ps, whole run
     - 46.64
     - 26.57
     - 3.58
     - 0.80
     - 2.48
     - 4.43
     - 3.03
     - 36.69
   * - ``auth_port_1250`` 800 ps, window
     - 55.33
     - 31.12
     - 7.72
     - 0.80
     - 3.42
     - 7.07
     - 8.04
     - 36.80
   * - ``grebe_auth`` 888 ps, whole run
     - 194.94
     - 14.15
     - 1.37
     - 0.58
     - 1.41
     - 1.01
     - 0.94
     - 191.57
   * - ``grebe_auth`` 888 ps, window
     - 226.49
     - 14.59
     - 1.89
     - 0.58
     - 1.45
     - 1.10
     - 1.61
     - 222.33
   * - ``grebe_auth_1250`` 800 ps, whole run
     - 215.39
     - 15.65
     - 1.48
     - 0.58
     - 1.55
     - 1.09
     - 1.00
     - 211.70
   * - ``grebe_auth_1250`` 800 ps, window
     - 251.24
     - 16.15
     - 2.07
     - 0.58
     - 1.59
     - 1.19
     - 1.77
     - 246.69

Internal, switching and leakage power leave out the added macro power
(2.5 and 1.6 mW a macro at 888 ps, 2.78 and 1.78 mW at 800 ps), and the
top's macro column holds its four partitions. In the window a partition
draws 18.1% more at 888 ps and 18.6% more at 800 ps than over the whole
run, and one copy of the block 16.2% and 16.6% more. The memories' view
power barely moves, since the views charge each clock edge whatever the
enable, while the logic's switching doubles. Release 1.3's aim of 20%
below this baseline is 181.2 mW at 888 ps and 201.0 mW at 800 ps for one
copy.

IR drop
-------

.. list-table:: Static drop in the window, % of 0.7 V at 1.0 times the power
   :header-rows: 1

   * - configuration
     - VDD
     - VSS
     - share
     - whole run (release 1.2)
   * - ``auth_port``
     - 0.186
     - 0.191
     - 0.4, met
     - 0.188
   * - ``auth_port_1250``
     - 0.209
     - 0.212
     - 0.4, met
     - 0.208
   * - ``grebe_auth``
     - 1.927 at ``u_port0``
     - 1.766 at ``u_port1``
     - 2.1, met
     - 1.634
   * - ``grebe_auth_1250``
     - 2.139 at ``u_port0``
     - 1.960 at ``u_port1``
     - 2.1, **missed**
     - 1.805

The top's share fails at 800 ps on release 1.2's layouts, so this is a
miss of release 1.2 at the 1.25 GHz grade, not of the window::

   FAIL  ir           1 of 2 items passed, 226 s
         fail drop/VDD: 2.1386 % (at most 2.1), 15 mV at u_port0 (173.898, 64.164)

``make ir-total`` ran at both grades on the windowed runs
(``IR_TOTAL_PORT_DIR`` and ``IR_TOTAL_TOP_DIR`` set to the ``base_``
folders, output in ``build/irsum_base`` and ``build/irsum_base_1250``).
The sum of both levels at 1.2 times the power stays within 3% at both
grades:

.. list-table:: Sum of both levels at 1.2 times the power
   :header-rows: 1

   * - grade
     - VDD
     - VSS
     - whole run (release 1.2), VDD and VSS
   * - 888 ps
     - 2.536% at ``u_port0``
     - 2.349% at ``u_port1``
     - 2.140%, 2.019%
   * - 800 ps
     - 2.817% at ``u_port0``, margin 0.183 points
     - 2.607% at ``u_port1``
     - 2.365%, 2.232%

Both sums end in FAIL all the same, because the script demands a PASS
verdict of both sign-off runs and the ``--only`` runs say PARTIAL. At
800 ps it also fails the top's share (``VDD: the top's 2.139% at 1.0 times
is over its share of 2.1%``).

Power by unit
-------------

``make power-units`` sums ``power/instances.tsv`` of a run by unit and
adds the power that sign-off adds on top of the instances (each memory's
rate, each partition's run), and it fails unless the sum equals the
report's ``power_mw`` within 0.1%. On the set-aside top run that left the
partitions out it fails (``the units sum to 226.495 mW, not the report's
27.057 mW``), and ``make power-units-bad`` shows it stopping on a garbled
row, a lost row or enable, a cut activity file, a run of another window
and a missing netlist, at both levels. Registers and macros carry their
unit in their names. A cell that synthesis or the layout named on its own
takes the unit of the nearest named cell that it drives, or failing that
of the one that drives it, so the split between neighbouring units is
approximate.

.. list-table:: ``auth_port`` by unit in the window, mW
   :header-rows: 1

   * - unit
     - 888 ps
     - 800 ps
   * - ``u_power[0..3]``, ``u_window`` (each, with 2.5 or 2.78 mW added)
     - 5.67 to 5.72
     - 6.28 to 6.34
   * - ``u_seqcnt`` (with 1.6 or 1.78 mW added)
     - 4.79
     - 5.30
   * - clock tree (404 buffers)
     - 3.05
     - 3.39
   * - GHASH lanes 0, 1, 2, 3
     - 2.61, 2.27, 2.21, 1.08
     - 2.92, 2.51, 2.48, 1.20
   * - tag check
     - 1.26
     - 1.40
   * - replay window
     - 1.10
     - 1.22
   * - collector
     - 0.82
     - 0.91
   * - egress
     - 0.81
     - 0.90
   * - pending table
     - 0.76
     - 0.84
   * - header extract and fetch
     - 0.41
     - 0.45
   * - install target
     - 0.29
     - 0.32
   * - total
     - 49.86
     - 55.33

Lane 3 takes the length block of every minimum frame, a constant, and
switches about half as much as the other lanes.

.. list-table:: ``grebe_auth`` by unit in the window, mW
   :header-rows: 1

   * - unit
     - 888 ps
     - 800 ps
   * - ``u_port0`` to ``u_port3`` (each, the partition's run)
     - 49.86
     - 55.33
   * - ``u_stats_bank[0..3]`` memories (each, with 2.5 or 2.78 mW added)
     - 5.72 to 5.73
     - 6.34 to 6.35
   * - clock tree
     - 1.42
     - 1.56
   * - port buffers
     - 0.82
     - 0.91
   * - install engine
     - 0.71
     - 0.76
   * - band stages
     - 0.39
     - 0.43
   * - stats arbiter
     - 0.21
     - 0.23
   * - stats bank logic, four banks
     - 0.45
     - 0.50
   * - AHB slave
     - 0.11
     - 0.11
   * - crossing handshake, reset synchronizers
     - 0.04
     - 0.04
   * - total
     - 226.49
     - 251.24

.. list-table:: By kind in the window, mW at 888 ps (800 ps)
   :header-rows: 1

   * - kind
     - ``auth_port``
     - ``grebe_auth`` own cells
   * - macros, with the added rate
     - 33.20 (36.80)
     - 22.89 (25.38) without the partitions
   * - other logic
     - 13.27 (14.77)
     - 2.76 (3.01)
   * - clock tree buffers
     - 3.05 (3.39)
     - 1.35 (1.48)
   * - hold buffers
     - 0.33 (0.37), 3,725 cells
     - 0.06 (0.06), 2,041 cells

Memory enable duty
------------------

The duty is the fraction of ``core_clk`` edges in the window at which a
macro's ``ce_in`` is high, read from the activity of sign-off's power check
(``activity/activity.tcl`` of each ``base_`` run). The netlist runs there
with no delays, so an enable changes only at clock edges, and its static
probability over the window equals the fraction of edges at which it is
high, to within one edge at each end. The partition's activity is that of
``u_port0``, the bench instance that the partition's design file names.
As a cross-check, edge counters were bound into both memory wrappers and
onto each partition's ``verdict_valid`` in a one-off build of the bench on
the RTL (not committed). They counted 4104 and 4110 edges in the two
windows, gave the same duties to four digits, and put ports 1 to 3 within
0.0003 of port 0.
Every macro's clock runs on every edge in release 1.2 (clock rate 1.000 of
``core_clk``).

.. list-table:: Enable duty in the window
   :header-rows: 1

   * - memory
     - ``ce_in`` 888 ps
     - ``we_in`` 888 ps
     - ``ce_in`` 800 ps
     - ``we_in`` 800 ps
   * - ``u_power[0..3]`` (each)
     - 0.1233
     - 0.0015
     - 0.1229
     - 0.0012
   * - ``u_window``
     - 0.3670
     - 0.1233
     - 0.3662
     - 0.1229
   * - ``u_seqcnt``
     - 0.3682
     - 0.1233
     - 0.3672
     - 0.1229
   * - ``u_stats_bank[0..3]``
     - 0.2449 to 0.2476
     - 0.1218 to 0.1245
     - 0.2443 to 0.2470
     - 0.1217 to 0.1241

A power macro is read once for each frame's pass (500 frames in 4104
cycles) and the window and sequence macros three times. If the partition
memories were clocked only at these duties, their views' clock energy
(3.03 mW a macro at 888 ps) would fall by about 14.5 mW a partition, 58 mW
for one copy or 25.6% of the baseline at 888 ps. That is the views' clock
energy at the measured duty, an estimate, and it leaves out the gates and
their enable logic.

Hold buffers
------------

``make hold-classes`` counts the cells named ``holdN`` in the routed DEF,
which the flow's hold repair inserted, by the endpoint behind each one. It
follows the buffer's output through further hold buffers, buffers and
inverters to the sinks, and reads the launch points from the fan-in cone of
the chain's input. A buffer whose sinks fall in several classes counts in
the first class of the table's order.

.. list-table:: Hold buffers by endpoint class
   :header-rows: 1

   * - class
     - ``auth_port`` run 12
     - ``grebe_auth`` run 24
   * - memory inputs
     - 287 (7.7%)
     - 45 (2.2%)
   * - partition inputs
     - not applicable
     - 2 (0.1%)
   * - scan-chain hops (``SI`` of a scan flop fed from a flop)
     - 2,499 (67.1%)
     - 1,410 (69.1%)
   * - register pairs on one leaf
     - 147 (3.9%)
     - 56 (2.7%)
   * - partition outputs
     - not applicable
     - 61 (3.0%)
   * - ports
     - 765 (20.5%)
     - 77 (3.8%)
   * - registers on other leaves
     - 21 (0.6%)
     - 346 (17.0%)
   * - other (a sink behind a gate of several inputs)
     - 6 (0.2%)
     - 44 (2.2%)
   * - total
     - 3,725
     - 2,041

Two thirds of the hold buffers at each level sit on scan-chain hops, where
a flop's output feeds the next flop's scan input. In the partition, 19
buffers reach sinks of more than one class, and at the top 26. In the
window the partition's hold buffers draw 0.33 mW and the top's 0.06 mW,
about 1.4 mW for one copy.

Leakage at SS
-------------

``make power-units`` also sums, for each of a level's own cells, the
state-independent leakage of its cell in the kit's slow views (SS, 0.63 V,
100 C, the views that the flow's slow corner names), by threshold class.
Fill, decap and tap cells have no view and are left out. The memories have
only a typical view, so their leakage is the typical figure.

.. list-table:: Leakage at SS, 100 C, mW (grade-independent)
   :header-rows: 1

   * - class
     - ``auth_port`` run 12, one partition
     - ``grebe_auth`` run 24, own cells
   * - SLVT
     - 0.175 (1,769 cells)
     - 0.314 (2,724 cells)
   * - LVT
     - 0.053 (4,228 cells)
     - 0.285 (17,716 cells)
   * - RVT
     - 0.071 (31,433 cells)
     - none
   * - memories, typical view
     - 0.773 (6 macros)
     - 0.516 (4 macros)
   * - total
     - 1.072
     - 1.114

One copy thus leaks about 1.79 mW of standard cells and 3.61 mW of
memories at SS, 100 C. Sign-off's figure at TT is 0.80 mW for a partition,
of which 0.77 mW is the memories.

Not checked
-----------

- No baseline run gives a sign-off verdict. Each ran only ``power`` and
  ``ir`` (the partitions also ``lvs``) and says PARTIAL, and ``make
  ir-total`` fails on that verdict at both grades.
- The top runs took the partition's power from a typed
  ``power.macro_mw.auth_port`` in a copy of the configuration, equal to the
  partition run's figure, since sign-off skips a partition run that is not
  PASS.
- The configuration of the change stage (``grebe_auth_eco``) carries the
  888 ps window but was not run, since no changed top was built for
  release 1.3. The change's configuration at 800 ps has no window yet.
- The partition's power is that of ``u_port0`` alone. Only the memory
  duties of the other ports were counted.
- The leakage is the Liberty's state-independent value per cell, not a
  power analysis at SS with the workload's activity.
- The unit split of unnamed logic and the hold classes are structural. No
  hold class was checked against the timing paths that made the buffer.

Partition
---------

Partition runs 13 and 14 are the first layouts of release 1.3. Both were
built from the gated RTL of 13948a5 (29,796 cells, 5,584 registers after
synthesis), each in a build folder of its own, stage by stage with six
threads pinned to cores 9 to 14::

   make BUILD=BUILD_DIR synth-auth_port floorplan-auth_port place-auth_port \
     cts-auth_port groute-auth_port final-auth_port abstract-auth_port

Run 13 used the flow of c94720a and run 14 that of fa53bc8, which differ
only in the Vt recovery (see below). Run 13 is the layout of release 1.3.
Run 14 passed sign-off too, but the top built on its views missed its
``scan_en`` route (section "Top"), so its flow change was taken back.

Each memory wrapper now clocks its macro through a clock gate enabled by
the macro's own ``ce``. The flow changes around those six gates are these:

- Once the taps stand, the gate whose ``GCLK`` drives a macro's ``clk`` is
  swapped from the synthesized ICGx2 LVT to ICGx5_ASAP7_75t_SL and fixed
  on the first free site beside the macro's clock pin, outside the halo
  (1.65 to 1.69 um from the pin). The probe on run 12 at 800 ps gave this
  gate the shortest lead, 42.3 ps from its clock to the macro's against
  82.5 ps for ICGx2 LVT, so its clock taps latest and its enable keeps the
  most setup slack.
- The tree builder buffers each gated net like any other (``clkbuf_0_``
  and the net's name, one buffer between gate and macro). The clock tree
  step takes that buffer out, so the gate drives its macro directly.
- The memory clock search moves the gate's clock pin instead of the
  macro's, and still reads each lead at the macro's clock pin. The gate's
  enable counts among the memory's inputs when the search chooses a lead.
  The register arrivals leave out every cell with a clock output, the
  memory gates among them.
- Hold is repaired to 11 ps instead of 14 (derived in the flow settings:
  at most 4.6 ps between the global route estimate and sign-off's FF hold
  on the endpoints that run 12 had repaired to 14 to 16 ps, plus the 5.7
  ps that flat timing at the top loses against the partition alone).
- After setup repair on the clock tree, and again on the global route, a
  Vt recovery moves each cell whose pins all keep slack one step up
  (SLVT to LVT, LVT to RVT), keeping 16 ps of setup on the flow's estimate
  at 800 ps, or the worst slack where that is lower. ``repair_timing
  -recover_power`` changed no cell on this design, with or without a
  margin.

In run 13 the recovery took back a whole round when a path fell under the
floor, and that happened at 36 ps on the clock tree and at 70 ps on the
global route: it reversed only the slower cells on the failing path, while
a slower cell also loads the cell that drives it. The repair on the global
route then sized every cell for slack and gave most of the first recovery
back. Run 14 also reverses the slower cells on the nets of such a path, in
finer rounds, and its rounds hold down to 40 ps on both stages.

The tree builder hung every gate on a leaf with its macro 1.7 to 9.0 ps
ahead of the earliest register, which means that it allowed for the gate's
own delay. After the search the clock tree log of both runs gives these
leads::

   Memory clocks: u_power\[0\].u_sram.u_macro/clk leads by 12.2 ps (slow) and -0.2 ps (fast)
   Memory clocks: u_power\[1\].u_sram.u_macro/clk leads by 1.5 ps (slow) and -4.0 ps (fast)
   Memory clocks: u_power\[2\].u_sram.u_macro/clk leads by 13.9 ps (slow) and 0.1 ps (fast)
   Memory clocks: u_power\[3\].u_sram.u_macro/clk leads by 10.1 ps (slow) and -2.4 ps (fast)
   Memory clocks: u_seqcnt.u_macro/clk leads by -6.7 ps (slow) and -9.9 ps (fast)
   Memory clocks: u_window.u_macro/clk leads by 9.5 ps (slow) and 3.4 ps (fast)

All six stay inside the search's range of -22 to +22 ps. In run 12 the
fast-corner leads were -8.9 to +8.8 ps. On run 14's routed layout ``make
clock-check-auth_port`` passes, with the registers within 14.9 ps at SS
and 11.3 ps at FF, and the memories -2.1 to +13.7 ps ahead of the earliest
register at SS and -6.7 to +2.0 ps at FF.

Cells and hold buffers
~~~~~~~~~~~~~~~~~~~~~~

Cells are the standard cells of the final DEF without fill, decap and
taps. Hold buffers are the cells named ``holdN``, counted by ``make
hold-classes``. Leakage is ``make power-units``'s sum from the SS views.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
     - run 14
   * - cells
     - 37,430
     - 36,910
     - 36,878
   * - LVT, RVT, SLVT
     - 4,228, 31,433, 1,769
     - 3,664, 31,482, 1,764
     - 2,535, 33,329, 1,014
   * - SLVT share (35% allowed)
     - 4.7%
     - 4.8%
     - 2.7%
   * - hold buffers
     - 3,725
     - 3,213
     - 3,194
   * - of them on memory inputs
     - 287
     - 513
     - 513
   * - on scan-chain hops
     - 2,499
     - 1,760
     - 1,759
   * - on register pairs on one leaf
     - 147
     - 111
     - 86
   * - at ports
     - 765
     - 821
     - 825
   * - on registers on other leaves, other
     - 27
     - 8
     - 11
   * - leakage at SS, 100 C, cells and memories (mW)
     - 0.299, 0.773
     - 0.273, 0.773
     - 0.195, 0.773

In run 14 the clock tree stage goes from 5,011 LVT and 1,816 SLVT cells
(of 33,701) to 2,845 and 1,110, and the global route from 3,928 and 1,632
to 2,517 and 1,014. The standard cells of run 14 leak 35% less at SS than
run 12's. The leakage at TT in sign-off's power is 0.79 mW, of which the
memories draw 0.77 mW, so the recovery shows little there.

The memory inputs take more hold buffers than in run 12. Their
fast-corner leads are a few picoseconds lower, which is the likely cause,
but no path was traced. Fewer buffers on the scan hops come from the lower
margin. The scan stitching orders each chain by placement: the flops of
each chain lie in a band across the south edge and run out and back along
it, and the median hop is 1.2 um (90% under 6.3 um, longest 88 um). Such
short hops between flops on different leaves are what take the scan
buffers. An order that follows the clock leaves could save most of them,
and was not tried.

Timing
~~~~~~

The flow closes on the 800 ps constraints. Its figures are the worst over
the slow and fast corners. Sign-off's are at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - stage
     - run 13 setup, hold (ps)
     - run 14 setup, hold (ps)
   * - clock tree, placement estimate
     - +0.8, +11.0
     - +2.8, +11.0
   * - global route
     - +12.9, +11.2
     - +1.0, +11.2
   * - final, the flow's extraction
     - +19.3, +8.3
     - +11.1, +9.9
   * - sign-off at 888 ps
     - +109.0, +7.5
     - +92.2, +9.0
   * - sign-off at 800 ps
     - +21.0, +7.5
     - +19.6, +9.0

Run 12 signed off with +116.9 and +28.9 ps of setup and +11.0 ps of hold.
The worst hold at sign-off is a scan hop in both runs
(``u_tag.u_icv_queue.g_entry[0].value[90]/SI``). In run 14 the memory
gates' enables keep +119.2 ps (``u_power[3]``) to +493.5 ps
(``u_window``) of setup at SS and 800 ps, and +82.7 to +115.7 ps of hold
at FF. Global route ended with 3 gcell edges over their adjusted
capacity, each with free tracks, and the router left no marker.

Power
~~~~~

These are sign-off's power figures in the traffic window, at TT. The
release 1.2 rows are the baseline above.

.. list-table:: Power in mW
   :header-rows: 1

   * - grade, run
     - total
     - internal
     - switching
     - leakage
     - clock
     - sequential
     - combinational
     - macro
   * - 888 ps, run 12
     - 49.86
     - 28.02
     - 6.94
     - 0.80
     - 3.09
     - 6.37
     - 7.20
     - 33.20
   * - 888 ps, run 13
     - 34.57
     - 13.04
     - 6.63
     - 0.80
     - 2.56
     - 6.34
     - 7.01
     - 18.66
   * - 888 ps, run 14
     - 34.50
     - 13.00
     - 6.61
     - 0.79
     - 2.55
     - 6.34
     - 6.95
     - 18.66
   * - 800 ps, run 12
     - 55.33
     - 31.12
     - 7.72
     - 0.80
     - 3.42
     - 7.07
     - 8.04
     - 36.80
   * - 800 ps, run 13
     - 38.35
     - 14.48
     - 7.38
     - 0.80
     - 2.83
     - 7.04
     - 7.83
     - 20.64
   * - 800 ps, run 14
     - 38.27
     - 14.44
     - 7.35
     - 0.79
     - 2.83
     - 7.03
     - 7.76
     - 20.64

Run 14 draws 30.8% less than run 12 at each grade. Almost all of it is
the memories' clock energy: ``make power-units`` gives each macro a clock
rate equal to its enable duty (0.123 for the power macros, 0.367 and
0.368 for the window and sequence macros at 888 ps), and the macros fall
from 33.20 to 18.66 mW with the added rate of the specification
unchanged. The clock tree unit falls from 404 to 272 cells and from 3.05
to 2.52 mW, and the hold buffers draw 0.32 mW at 888 ps. If the top stays
as in run 24, one copy would draw about 165.0 mW at 888 ps and 183.0 mW
at 800 ps, 27.1% below the baseline at each grade. That figure is a sum,
since no top was built on these views here. The static drop is 0.231% at
888 ps and 0.256% at 800 ps, within the partition's share of 0.4%.

.. image:: ../doc/img/auth_port_final.png
   :width: 360

The picture is of run 13's final layout, as the clean clone of the
release commit rebuilt it (``make picture-auth_port-final`` with
``AUTH_PORT_FINAL_IMAGE`` set to that file).

Sign-off
~~~~~~~~

The sign-off runs used a clone of the project at each run's flow commit,
with ``build`` pointing at the run's build folder, pinned to cores 9 to
14 with six jobs. ``--only timing,layout,power`` passed first, then the
whole runs with ``--record``::

   signoff run signoff/auth_port.toml --record -j 6
   signoff run signoff/auth_port_1250.toml --record -j 6

.. list-table::
   :header-rows: 1

   * - configuration
     - run 13
     - run 14
   * - ``auth_port``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - ``auth_port_1250``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed

The bench gives 20 cycles of verdict latency and 72.07 Gb/s a port at
888 ps and 80 Gb/s at 800 ps, as in release 1.2. The new rows that
``--record`` wrote into ``runs/signoff.csv`` stayed in the clones.

The project's own checks passed on run 14's build folder: ``make
clock-check-auth_port``, ``make memory-report-auth_port`` and ``make
check-auth_port``. ``make ci-auth_port``, ``make equiv-auth_port-placed``
and ``signoff run --early`` at both grades passed on run 13's, and the
flow through global placement is the same for both runs.


Gate enable timing before the RTL
---------------------------------

Before the RTL was written, the power macros' gate enable was timed at
800 ps on run 12's routed database (SS, 800 ps constraints, placement
estimate for the new wires). A gate was inserted at ``u_power[1]``'s and
``u_power[2]``'s clock pins in turn, its clock on the macro's old tap, its
enable on the macro's ``ce_in`` net, and each candidate cell was timed.
The gate's lead is its delay from clock to the macro's clock pin. Once the
gate's clock is moved earlier by that lead so that the macro keeps its
arrival, the enable loses the lead from the probe's slack:

.. list-table:: ``u_power[1]``, the tighter of the two, at 800 ps and SS
   :header-rows: 1

   * - gate
     - lead (ps)
     - enable slack, gate on the old tap (ps)
     - enable slack, macro arrival kept (ps)
   * - ICGx2_ASAP7_75t_L (the RTL's cell)
     - 82.5
     - +91.2
     - +8.7
   * - ICGx3_ASAP7_75t_L
     - 63.2
     - +90.0
     - +26.8
   * - ICGx4_ASAP7_75t_L
     - 54.5
     - +88.1
     - +33.6
   * - ICGx4_ASAP7_75t_SL
     - 45.6
     - +105.6
     - +60.0
   * - ICGx5_ASAP7_75t_SL
     - 42.3
     - +105.7
     - +63.4

The macro's own ``ce_in`` had +104.5 ps on the same database. With the
RTL's ICGx2 LVT the combinational enable would keep about 9 ps, too little
for the flow's correlation, so the flow uses a stronger SLVT gate, and no
registered look-ahead was needed. On the routed run 13 the gates' enables
keep at least +163.1 ps of setup at SS at 800 ps and +251.1 ps at 888 ps.

Top
---

Top run 25 was built by the unchanged top flow on run 13's views, in the
same build folder, with four threads pinned to cores 4 to 7::

   make BUILD=BUILD_DIR TOP_WORK=BUILD_DIR/grebe_auth TOP_NETLIST=BUILD_DIR/synth/grebe_auth/synth.v \
     PORT_RESULTS=BUILD_DIR/auth_port/results final-grebe_auth

The flow ended with +7.3 ps of setup at 800 ps and no negative slack.
At the partition's ``scan_en`` pin, run 13's slow view has a setup arc of
252.1 ps at the lowest input slew, against 215.2 ps in run 12's, and its
slow clock file gives the memories' latency as 246.6, 251.7 and 262.5 ps
(least, mean, most), against 252.8, 266.2 and 282.6 ps. The top's
``scan_en`` route, bounded by 888 ps less that latency, keeps +25.8 ps at
sign-off at both grades (+19.3 ps on run 24), so the gates' clocks, which
take no ``scan_en``, did not cost the route its slack (design review,
P-1).

Top run 26 was built the same way on run 14's views. Its flow ended 28.2
ps short at 800 ps (TNS -1,158 ps), on the ``scan_en`` route to
``u_port3``::

   [INFO LPN-0116] The worst path runs from scan_en to u_port3/scan_en, with slack -38.106.
   worst slack max -34.37

Run 14's wider Vt recovery had also slowed the partition's ``scan_en``
fanout tree, which the partition's own 595 ps bound leaves loose: its
view's setup arc rose from 252.1 to 259.9 ps at the lowest input slew and
from 283.0 to 324.7 ps at the highest, while the top bounds the route by
888 ps less the memory clock latency. Run 14 gained 0.07 mW at TT over
run 13, so its flow change was taken back (commit 1308e6b) and run 13
with top run 25 is release 1.3's layout. A recovery that leaves the
``scan_en`` tree and the ports alone would keep run 14's lower SLVT share
without the miss; it was not tried.

.. list-table:: Sign-off of release 1.3's layouts, whole runs with ``--record``
   :header-rows: 1

   * - configuration
     - verdict
     - setup, hold (ps)
     - power in the window (mW)
     - drop, VDD and VSS
   * - ``auth_port``, run 13
     - SIGNOFF PASS, 27 passed
     - +109.0, +7.5
     - 34.57
     - 0.217%, 0.230% (share 0.4%)
   * - ``auth_port_1250``, run 13
     - SIGNOFF PASS, 27 passed
     - +21.0, +7.5
     - 38.35
     - 0.241%, 0.254%
   * - ``grebe_auth``, run 25
     - SIGNOFF PASS, 28 passed
     - +25.8, +7.0
     - 165.22
     - 1.345%, 1.358% (share 2.1%)
   * - ``grebe_auth_1250``, run 25
     - SIGNOFF PASS, 28 passed
     - +25.8, +7.0
     - 183.18
     - 1.492%, 1.505%

The top's worst setup is the ``scan_en`` route to ``u_port3`` at both
grades. Each top run took its partition's power from the partition run of
the same grade.

Own checks
----------

``make signoff-checks`` ran on runs 13 and 25 with the four ``--record``
runs and passed at both grades (the clock check, the netlist simulations,
the layout targets, flat timing and skew, the IR maps and the IR sum):

.. code-block:: text

   flat func SS   setup WNS 58.4 ps ... hold WNS 23.5 ps ... pass      (888 ps)
   flat func FF   setup WNS 236.4 ps ... hold WNS 2.0 ps ... pass      (888 ps)
   flat func SS   setup WNS 18.3 ps ... hold WNS 23.5 ps ... pass      (800 ps)
   flat func FF   setup WNS 148.4 ps ... hold WNS 2.0 ps ... pass      (800 ps)
   skew SS  core 41.0 ps (limit 100), memories ahead 5.2, partition registers 16.3, partition pins 11.8, top outside 7.7, pass
   ir total: VDD worst u_port0: 13.121 mV = 1.874% of 0.7 V at 1.2 times the power, limit 3.0%   (888 ps)
   ir total: VDD worst u_port0: 14.558 mV = 2.080% of 0.7 V at 1.2 times the power, limit 3.0%   (800 ps)

Flat hold at FF fell from +5.3 ps in release 1.2 to +2.0 ps. The worst
flat hold is at an endpoint of the top, which reads +7.1 ps on the top
alone and +7.0 ps at sign-off, while the partitions' endpoints keep
+7.4 ps flat. That endpoint's path was not traced. It stays positive at
every corner and mode. Skew is 41.0, 41.9 and 38.1 ps at SS,
TT and FF (53.3, 43.1 and 42.2 ps in release 1.2), every share within
its budget.

Release 1.3 against the baseline
--------------------------------

.. list-table:: Release 1.2's layouts (runs 12 and 24) and release 1.3's (runs 13 and 25), in the traffic window
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - one copy at 888 ps (aim 181.2 mW)
     - 226.49 mW
     - 165.22 mW (-27.1%)
   * - one copy at 800 ps (aim 201.0 mW)
     - 251.24 mW
     - 183.18 mW (-27.1%)
   * - partition at 888 ps and 800 ps
     - 49.86, 55.33 mW
     - 34.57, 38.35 mW (-30.7%)
   * - partition memories with the added rate, 888 ps
     - 33.20 mW
     - 18.66 mW
   * - partition clock power (sign-off ``clock_power_mw``), 888 ps
     - 3.09 mW
     - 2.56 mW
   * - top's own clock power, 888 ps
     - 1.45 mW
     - 1.36 mW
   * - flops behind a clock gate (``make gated-flops``)
     - not counted
     - partition 3,712 of 5,584 (66.5%), top 2,470 of 3,013 (82.0%)
   * - hold buffers, partition and top
     - 3,725, 2,041
     - 3,213, 1,944
   * - top drop at 800 ps, VDD (share 2.1%)
     - 2.139%, missed
     - 1.492%
   * - both levels at 1.2 times, VDD at 888 and 800 ps (limit 3%)
     - 2.536%, 2.817%
     - 1.874%, 2.080%
   * - flat setup at SS, 888 and 800 ps; flat hold at FF
     - +40.6, +25.6 ps; +5.3 ps
     - +58.4, +18.3 ps; +2.0 ps
   * - SLVT over the hierarchy (``make targets``, limit 35%)
     - 5.38%
     - 5.47%
   * - spare cells, fixed in whole groups
     - 540 (30 groups), 342 (18 groups)
     - 522 (29 groups), 361 (19 groups)

The saving is the memories' clock energy at the measured enable duty, on
typical-only views and the specification's added rate, so it is an
estimate. The top's hold buffers were not worked on: its flow is
unchanged, and the 97 fewer cells come from the new views. In the
partition the scan-chain hops still take 1,760 buffers, the ports 821 and
the memory inputs 513 (287 in run 12); an order of the chains by clock
leaf and a memory lead that keeps the inputs' fast-corner hold were not
tried in release 1.3. The partition has one spare group fewer than in
run 12 and the top one more, and the cause was not traced. Release 1.5
orders the chains by clock leaf and lets the memory lead reach the top
of its range (run record "Scan order by clock leaf").

Not checked in release 1.3
--------------------------

- The scan chains keep their order by placement. An order by clock leaf
  was not tried in release 1.3. Release 1.5 stitches the chains again by
  clock leaf (run record "Scan order by clock leaf").
- The hold classes are structural, and the cause given for the memory
  inputs' buffers is not traced path by path.
- The memory figures rest on typical-only views, so the power and the
  paths that touch the macros are estimates.
- The gate enable probe ran on placement-estimate wires of run 12, not on
  an extracted layout; run 13's sign-off then timed the real gates.
- Run 14's Vt recovery without the ``scan_en`` tree and the ports was not
  tried.
- The top's flow and its hold repair margin were not changed.
