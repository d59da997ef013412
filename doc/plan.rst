Grebe-AUTH specification
========================

Grebe-AUTH checks the GCM tag and the anti-replay window of FC-SP-2 ESP
frames for four ports of a 64GFC director ASIC. The ASIC holds twelve
copies. Each copy is a top level, ``grebe_auth``, with four identical
hardened partitions, ``auth_port`` (``u_port0`` to ``u_port3``), one per
port, and the shared top logic: an AHB-Lite register slave, the install
engine that derives hash subkey powers, and four statistics banks behind a
4x4 arbiter. The kit is ASAP7. The core clock runs at 1.125 GHz (888 ps)
at the slow corner (SS, 0.63 V, 100 C), and from release 1.2 a second
speed grade runs it at 1.25 GHz (800 ps) on the same layouts (see "Speed
grade 1.25 GHz").

What you see at the ports and registers, and the outcome wherever requests
meet on one resource, is in the interface document (``doc/interface.rst``).
This document gives the design behind it: the pipeline, the memories, the
floorplan, the clocks, the power grid and scan, with the main sizes and
margins derived.

Data flow
---------

A frame enters a partition on ``rx`` from the port parser, 128 bits a
cycle. The partition forwards every beat unchanged to the fabric ingress
buffer on ``tx`` two cycles later, and sends one verdict per frame, in
frame order, on ``verdict``. The buffer commits or discards the stored
frame by that verdict.

Inside the partition each frame passes five units:

#. Header extract and association fetch (``hdr_fetch``) takes beats 0 and
   1 and asks ``replay_window`` to read the association's replay bitmap and
   its sequence and count word. That read gives the frame an early class
   against the committed state: closed when the sequence number is already
   too old or already seen, open otherwise.
#. GHASH (``ghash_collect`` and four ``ghash_lane``) hashes the AAD, the
   ciphertext and the length block with the association's hash subkey
   powers.
#. Tag finalize and compare (``tag_check``) xors the hash with the frame's
   tag mask from the cipher block and compares it with the ICV.
#. The anti-replay window (``replay_window``) commits each frame in frame
   order: it makes the replay check against the committed state that the
   commit itself reads, writes the window and the counts back on a good
   tag, and sends the verdict.
#. The pending-update table (``pending_table``) holds the frames between
   beat 0 and their commit, in frame order, with each frame's association,
   sequence number, early class, stale flag and tag result.

No header read looks into the table, and no unverified update is merged
into a header read. A frame sees the update of the previous frame of its
association because commits run one at a time in frame order, and a
commit is granted no earlier than four cycles after the previous one,
when that commit's write has landed. The partition section ("The early
class") gives the reason, and the README lists this as a departure from
the requirements' merge.

The top installs subkey powers and clears associations over each
partition's ``inst`` port, reads counts back over ``rsp``, and counts good
frames and bytes from each partition's ``stat`` events in four statistics
banks. Software reaches all of it over AHB-Lite in the fabric clock domain.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - GHASH lanes
     - 4
     - one 256x128 power macro per lane, and one pass per minimum-size
       frame (four blocks)
   * - hash rate per port
     - 64 bits a cycle, 72 Gb/s at 1.125 GHz and 80 Gb/s at 1.25 GHz
     - 4 lanes x 128 bits / 8 cycles, against 51.2 Gb/s of payload
   * - minimum-size frame rate
     - one frame every 8 cycles
     - a minimum frame has four GHASH blocks (AAD 2, ciphertext 1,
       length 1), one pass
   * - verdict latency
     - at most 28 cycles (24.9 ns at 888 ps, 22.4 ns at 800 ps)
     - derived in the partition section
   * - pending-update table
     - 8 entries
     - frames between header check and commit, see the partition section
   * - partition memories
     - four 256x128 (powers), one 256x128 (bitmaps), one 256x64 (T and
       counts)
     - 7,725 um2 of macros
   * - top memories
     - four 256x128 statistics banks
     - 1,024 associations x 128 bits
   * - statistics events
     - 0.5 a cycle over four ports
     - one event per minimum frame, one frame every 8 cycles a port

The first synthesis of the full RTL at LANES = 4 corrected the planned
sizes. The partition has about 29,900 instances against the 25,000 planned
(each GHASH lane about 4,500, under the 4,800 planned; the control units,
the tag queues and the install target take the rest), and about 4,400 um2 of
standard cells against 3,500. The top's own logic has about 10,400
instances against 14,000, most of its bus registers being behind clock
gates. The partition is therefore sized from its netlist at the specified
52% start utilization (see the partition floorplan section), and the strip
was re-planned for it (design review, rows D-2 and D-3). The constraints
section gives the synthesis runs behind these figures.

LANES is a parameter of the RTL. Only 4 keeps both the four power macros
of the memory list and one pass per minimum-size frame: 3 lanes take two
passes (36 Gb/s), and 5 or 6 lanes need 5 or 6 power macros.

.. include:: plan/ghash.rst

.. include:: plan/partition.rst

.. include:: plan/top.rst

Clocks and resets
-----------------

``core_clk`` (888 ps, or 800 ps in the 1.25 GHz grade) clocks the
partitions and the top's install engine,
statistics and band stages. ``fabric_clk`` (2.0 ns) clocks the AHB-Lite
slave and the fabric half of the crossing. The two are asynchronous and
meet only in ``cdc_handshake``, whose request, acknowledge and core-reset
status pass through two-flop synchronizers behind the ``sync_2ff``
wrapper. Command and read data cross as held data: they are stable while
the request is high.

Each reset is asserted asynchronously at the top and released through
``reset_sync``: two synchronizer flops with asynchronous clear, then two
plain flops, so that both edges of the reset reach synchronous-reset logic
on a clock edge. Without the two plain flops a reset that falls just before
an edge could leave the install engine half reset and send a power write
or a clear for a wrong association, which the SRAM would keep. The core
reset is then pipelined through the band stages to each partition, where
it is a synchronous reset. In scan shift ``test_mode`` holds both
synchronized resets inactive.

The minimum reset lengths (16 core cycles, 8 fabric cycles) are given in
the interface document. The core figure covers 2 synchronizer and 2
retiming stages, the reset pipeline to the partitions (at most 4 stages),
and the fabric side's view of the core reset through its own synchronizer
(3 fabric cycles, under 7 core cycles at 888 ps and 7.5 at 800 ps, so
the 16 cycles hold in both grades). The fabric figure covers its own 4
stages and the core side's view of the fabric request through 2
synchronizer stages.

Skew budget
~~~~~~~~~~~

The requirements allow 100 ps of skew in the core domain through the
hierarchy. Every fakeram input needs about 50 ps of hold, so an SRAM's
clock pin may hang on an earlier tap than the registers that feed it.
Because the skew is counted from the earliest macro pin to the latest
register, the budget is, at both the SS and the FF corner:

.. list-table::
   :header-rows: 1

   * - share
     - budget
   * - macro clock pins ahead of the partition's registers
     - 30 ps
   * - registers inside a partition
     - 25 ps
   * - between the four partitions' clock pins
     - 20 ps
   * - top registers against the partitions' registers
     - 20 ps
   * - total
     - 95 ps

The 30 ps share is a range, not a fixed lead. An early memory clock gives
the memory's inputs hold, but every path into the memory loses the whole
lead at SS, and most of the lead is gone at FF, where hold is checked (a
47 ps lead at SS was 10.5 ps at FF in the run records). Each memory's
clock arrival therefore follows the setup slacks of its own paths in and
out, within the share (partition floorplan section, "Macro clock pins and
hold"), and macro hold that the lead does not cover is met by delay
cells. The trees are balanced against the routed partition's own timing views, not
an earlier abstract, and a script of the project measures the skew flat
through the hierarchy and reports each share against this table.

The top's tree is built to the partitions' insertion delay (top floorplan
section, "Clock tree"): each partition's pin is delayed so that its
registers meet the mean arrival of the top's registers, by the latency
that the partition's views were written with. The chains of the four pins
are chosen together, to keep the pins within about 8 ps of each other at
both corners (a spread over 8 ps counts ten times against the top's
registers that fall outside the partitions' window). Before that the tree builder
took a partition pin as a sink with nothing behind it, and with the pins
delayed only to balance the port slacks, the top's registers lay 37.7 ps
outside the partitions' window at SS and the partition pins spread
23.8 ps, both over their 20 ps shares.

Speed grade 1.25 GHz
--------------------

Release 1.2 adds a second speed grade of the same block, in which
``core_clk`` runs at 1.25 GHz (800 ps) in functional mode, for chips whose
port core is clocked faster. The outline, the pins, the partitions, the memories and
the four lanes are those of the 1.125 GHz grade, so a chip floorplan takes
either grade unchanged. One layout of each level serves both grades. It is
signed off against the limits of each grade, and the hand-off carries the
constraints of both (integration notes, "Speed grades").

.. list-table::
   :header-rows: 1

   * - item
     - 1.125 GHz grade
     - 1.25 GHz grade
   * - sign-off configurations
     - ``auth_port``, ``grebe_auth``
     - ``auth_port_1250``, ``grebe_auth_1250``
   * - ``core_clk`` in ``func``
     - 888 ps
     - 800 ps
   * - ``fabric_clk`` in ``func``, both clocks in ``shift``
     - 2.0 ns, 10 ns
     - unchanged
   * - setup uncertainty (core, fabric), hold uncertainty
     - 27 ps, 60 ps, 8 ps
     - unchanged
   * - OCV derate, corners
     - 5% (10% on the memories), SS and FF
     - unchanged
   * - top ingress input delay (``rx{p}_*``, ``mask{p}_*``)
     - 355 ps
     - 355 ps
   * - top output delay (egress, verdicts, ready outputs)
     - 444 ps
     - 444 ps
   * - AHB-Lite, each way
     - 1.0 ns
     - unchanged
   * - bound on a crossing, a reset or ``scan_en``
     - 888 ps
     - 888 ps
   * - time with both clocks stopped around a change of ``scan_en``
     - at least 888 ps
     - at least 888 ps
   * - macro power at the virus rate (256x128, 256x64)
     - 2.5 mW, 1.6 mW
     - 2.78 mW, 1.78 mW
   * - static IR drop
     - 3% at 1.2 times the virus power, shares 2.1% top and 0.4%
       partition
     - unchanged
   * - verdict latency
     - 28 cycles, 24.9 ns
     - 28 cycles, 22.4 ns
   * - hash rate per port
     - 72 Gb/s
     - 80 Gb/s
   * - skew in the core domain
     - 100 ps, shared as in "Skew budget"
     - unchanged

The requirements give the port delays, the uncertainties and the skew in
picoseconds, so the grade keeps them as they are. It is harder than the
1.125 GHz grade at its ports as well as inside, and never looser. Port
delays scaled with the clock (320 and 400 ps) would let a port parser that
launches ``rx`` data 355 ps after the edge, as the requirements allow,
meet a block that takes 453 ps of the cycle, and the two would miss 773 ps
by 35 ps (design review, row G-4).

``scan_en`` changes only while the chip's clock controller holds both
clocks stopped, and that gap is at least 888 ps in both grades. Its bound
therefore stays at 888 ps. Its path is a long route and a fanout tree with
no logic to speed up, and it took 817 ps flat in release 1.1 (design
review, row G-1). The crossings and the resets keep the same 888 ps bound,
which is still under the two destination cycles (1.6 ns) that a
synchronizer takes at 800 ps. The macro power of the requirements is
scaled with the clock (2.5 mW x 888 / 800 = 2.78 mW).

The function is that of release 1.1. Its engineering change is folded
into the RTL (see "RTL freeze and outline"), and no RTL change was made
for the grade. The GHASH carry loop, the lane's digit step and the replay
commit get no added stage, because each stage adds a cycle to every pass
of a frame, and a frame of 6 ciphertext beats would then take 29 or 30
cycles against 28 (design review, row G-2). These paths close at 800 ps by
cell choice, sizing and placement. The testbench runs at 800 ps in the
function checks of ``grebe_auth_1250`` and holds ``verdict_cycles`` to the
same goal of 28.

One layout for both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flows of both levels read the 1.25 GHz grade's functional constraints
(``constraints/auth_port_1250.func.sdc`` and
``constraints/grebe_auth_1250.func.sdc``), so placement, the clock tree
and every repair close at 800 ps. At 888 ps each setup check between
registers of the core clock has 88 ps more, and so does each of the top's
port paths. So do the partition's inputs and band ports, while its
outputs on the south and north edges have 57 ps more, because their
budget at 800 ps is 31 ps tighter (constraints section, "Partition port
budgets at 1.25 GHz"). Hold and shift mode do not depend
on the core period. The top's configurations of
both grades read the same partition views.

Synthesis keeps the 1.125 GHz grade's constraints, and one netlist of
each level serves both grades. The layouts of release 1.3 close at 800 ps
from the 888 ps netlists at both levels, as those of release 1.2 did. The
partition keeps +21.0 ps of setup in the sign-off of ``auth_port_1250`` on
run 13, against +28.9 ps on run 12, and the top +25.8 ps in that of
``grebe_auth_1250`` on run 25. A trial synthesis of the partition's
RTL at 800 ps gave a larger and leakier netlist, and it closed with 0 ps
of margin on synthesis's own layout estimate:

.. list-table::
   :header-rows: 1

   * - partition netlist
     - synthesized at 888 ps
     - synthesized at 800 ps
   * - cells
     - 29,535
     - 29,715
   * - SLVT cells
     - 528
     - 897
   * - leakage at SS, per partition
     - reference
     - 25 uW more
   * - start utilization
     - 51.76%
     - 51.89%

In a release that aims at power, the layout flow's repair should add
speed only where the placed paths need it, so the 888 ps netlist stays.
What the 800 ps netlist would give after layout was not measured.

.. list-table::
   :header-rows: 1

   * - configuration
     - ``func`` constraints
     - ``shift`` constraints
     - port budgets
   * - ``auth_port``
     - ``constraints/auth_port.func.sdc``
     - ``constraints/auth_port.shift.sdc``
     - ``constraints/auth_port.ports.toml``
   * - ``auth_port_1250``
     - ``constraints/auth_port_1250.func.sdc``
     - ``constraints/auth_port.shift.sdc``
     - ``constraints/auth_port_1250.ports.toml``
   * - ``grebe_auth``
     - ``constraints/grebe_auth.func.sdc``
     - ``constraints/grebe_auth.shift.sdc``
     - the level's limits
   * - ``grebe_auth_1250``
     - ``constraints/grebe_auth_1250.func.sdc``
     - ``constraints/grebe_auth.shift.sdc``
     - the level's limits

Shift mode runs both clocks at 10 ns in both grades, so the grades share
the shift files. ``make signoff`` builds both levels once, runs the four
configurations one after another, and then runs the project's own checks.
The clock check, the netlist simulations and the layout targets read the
layouts alone and run once. Flat timing, flat skew, the IR maps and the IR
sum read the sign-off runs of one grade and run at each (``GRADE=1125`` or
``GRADE=1250``).

Closing at 800 ps
~~~~~~~~~~~~~~~~~

The routed layouts of release 1.1 were timed against the grade's
constraints before anything was changed (run record "Speed grade
1.25 GHz"). The partition missed setup by 30.9 ps in sign-off, in the
replay commit and the GHASH digit step, and the top by 38.8 ps on the
ingress paths into the partitions' views, with ``u_port1``'s clock pin up
to 20.8 ps behind the others. Hold does not change with the period. These
changes closed the grade:

.. list-table::
   :header-rows: 1

   * - change
     - level
     - described in
   * - the flows read the 800 ps constraints
     - both
     - "One layout for both grades"
   * - the partition's port budgets derived again at 800 ps
     - partition
     - constraints, "Partition port budgets at 1.25 GHz"
   * - each memory's clock arrival follows its own path slacks
     - partition
     - partition floorplan, "Macro clock pins and hold"
   * - faster threshold voltage on the worst cones and on the ingress port
       buffers
     - both
     - "Threshold voltage" below
   * - the four partition clock pins' chains chosen together
     - top
     - top floorplan, "Clock tree"
   * - ``scan_en`` fed to the partitions by a chain of fixed buffers
     - top
     - top floorplan, "Scan enable feed"
   * - the ``scan_en`` route bound read from the partition's measured
       memory clock latency
     - top
     - constraints, "Exceptions"
   * - denser M8 supply straps
     - top
     - top floorplan, "Power grid and bumps"
   * - spare groups placed as fixed cells
     - both
     - floorplan sections, "Spare cells"

Threshold voltage
~~~~~~~~~~~~~~~~~

The partition maps to LVT, RVT and SLVT cells and the top to LVT and SLVT
(``ASAP7_USE_VT`` in each level's flow settings). The flops and the clock
buffers come from the first one named. The flow's timing repair may
resize a cell into any of them, so the worst cones take SLVT where that
pays. Each input of the top that goes straight to a partition pin gets an
SLVT port buffer (``BUFx4_ASAP7_75t_SL``), because the top's 80 ps of an
ingress path must also carry a hold buffer and the partition registers'
early clock (constraints section, "Partition port budgets at 1.25 GHz"),
and the ``scan_en`` feed over the partitions is built from SLVT buffers.

The specification's limit is 35% SLVT over the hierarchy. ``make targets``
counts the share on each level's final DEF and over the top with its four
partitions. The added SLVT leakage is inside sign-off's power at TT and
so inside the IR drop, and leakage at 100 C was not analysed. Counted
without fill, decap and tap cells, the partition's share rose from 2.55%
in release 1.1 (run 10) to 4.73% in run 12 (1,769 of 37,430 cells), and
the hierarchy of runs 12 and 24 has 5.76% (``make targets``, limit 35%).
Release 1.3's runs 13 and 25 have 4.78% in the partition and 5.83% over
the hierarchy.

Results at 800 ps
~~~~~~~~~~~~~~~~~

Release 1.2 rests on partition run 12 and top run 24. Their whole sign-off
with ``--record`` gave SIGNOFF PASS in all four configurations (28 checks
passed at the partition and 29 at the top).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - partition, flow's extracted setup and hold at 800 ps
     - +28.8 ps (``mask_data[18]`` ingress), +11.8 ps
     - partition run 12
   * - partition, sign-off setup at SS and hold at FF, 800 ps
     - +28.9 ps, +11.0 ps
     - sign-off of ``auth_port_1250`` on partition run 12
   * - partition, sign-off setup and hold, 888 ps
     - +116.9 ps, +11.0 ps
     - sign-off of ``auth_port`` on partition run 12
   * - top, sign-off worst setup at SS, both grades
     - +19.3 ps (the ``scan_en`` route to the partitions)
     - sign-off of ``grebe_auth`` and ``grebe_auth_1250`` on top run 24
   * - top, worst ``core_clk`` path at SS, 800 ps
     - +39.4 ps (``u_stats_arbiter`` queue), statistics bank
       read-modify-write +44.0 ps
     - sign-off of ``grebe_auth_1250`` on top run 24
   * - top, sign-off worst hold at FF, both grades
     - +7.5 ps
     - the same runs
   * - flat timing, setup at SS and hold at FF, 800 ps
     - +25.6 ps (``u_port2``'s ``rx2_ready`` output path), +5.3 ps
     - ``make flat-timing GRADE=1250`` on runs 12 and 24
   * - flat timing, setup at SS and hold at FF, 888 ps
     - +40.6 ps, +5.3 ps
     - ``make flat-timing GRADE=1125`` on runs 12 and 24
   * - memory clock leads at SS
     - -7.2 to +22.6 ps (partition floorplan, "Macro clock pins and hold")
     - ``make memory-report-auth_port`` on partition run 12
   * - flat core skew at SS, TT and FF
     - 53.3, 43.1 and 42.2 ps, every share of the skew budget met
     - ``make flat-skew`` on runs 12 and 24

.. include:: plan/constraints.rst

.. include:: plan/floorplan_port.rst

.. include:: plan/floorplan_top.rst

Power and IR drop
-----------------

The power virus streams minimum-size frames of random payload on all four
ports, rotating across associations, while the install engine and the
statistics banks work every cycle. The requirements take 2.5 mW for each
256x128 macro and 1.6 mW for each 256x64 macro at that rate. The first
estimate is 30 mW per partition (14.1 mW of it macros) and 30 mW at the
top, about 150 mW in all, or 0.21 A per rail at 0.7 V.

The limit is 3% per rail at 1.2 times the virus power, which is 2.5% at
the virus power itself, the figure that sign-off measures. The drops of
the two levels add, so the limit is shared: 2.1% at the top (bumps to the
partitions' pins) and 0.4% inside a partition (pins to cells).

Sign-off measures each level from ideal supplies at its own boundary, and
``make ir-total`` adds the two along each path for the requirement's
figure: the top's drop where each partition is fed plus the partition's
own worst drop, scaled by 1.2 (verification section, "IR drop of both
levels"). On partition run 9 and top run 21 the worst is 2.441% on VDD at
``u_port0`` and 2.221% on VSS at ``u_port1``, against 3%:

.. list-table::
   :header-rows: 1

   * - rail
     - top, at the virus power (share 2.1%)
     - partition, at the virus power (share 0.4%)
     - both, at 1.2 times (limit 3%)
     - peak on the top's map
   * - VDD
     - 1.887%
     - 0.146%
     - 2.441%
     - ``u_port0``'s supply node at (173.9, 64.2) um, midway between the
       VDD columns at x = 125 and 225 um
   * - VSS
     - 1.726%
     - 0.125%
     - 2.221%
     - ``u_port1``'s supply node at (337.1, 63.8) um, 39.5 um from the
       VSS bump at (375, 75) um

The top's analysis sees each partition through its abstract: it joins the
partition's supply pins into one node tied to the middle of each of the 45
M6 straps of the rail, so the whole partition's current enters the top's
grid along its middle column. A real partition draws its current along
the whole length of each strap, where the top's M7 straps cross it. Where
that middle lies between two bump columns of the rail, as for VDD at
``u_port0``, the model is pessimistic: spread along the straps, the load
would give about 8.8 mV there instead of 13.9 mV on run 20 (an estimate
from the top's grid along the partition's north edge, not an analysis).
Where the middle lies close to a column of the rail, the model can be
optimistic, but the drop there can't exceed that of the same current drawn
at the worst point of the partition's span, which the partitions between
columns bound. The peak is therefore where M8 carries the current
sideways to the columns, and M8 takes its widest wire there (top
floorplan section, "Power grid and bumps"). The top's VDD drop went from
1.983% in run 20 to 1.887% in run 21, which also moved cells.

Statistics traffic alone cannot keep the banks busy: four ports give 0.5
events a cycle, and each event takes one two-cycle read-modify-write, so
each of the four banks is busy a quarter of the cycles. The power analysis
therefore adds the requirements' macro power to every macro instead of
relying on the bank rate that the virus reaches.

At the 1.25 GHz grade the limit and its shares are the same, while the
power rises with the clock, and the grade's configurations take 2.78 mW
for each 256x128 macro and 1.78 mW for each 256x64 macro. Scaled from
release 1.1, the top's VDD drop of 1.889% would have reached about 2.10%
of its 2.1% share, and both levels together about 2.8% of the 3% at
1.2 times. The top's grid therefore gained M8 copper (top floorplan
section, "Power grid and bumps"), because M8 carries each partition's
current sideways to the bump columns. The top's sign-off of each grade
counts each partition at the power of the partition's sign-off run of the
same grade. Release 1.2 gives:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.125 GHz grade
     - 1.25 GHz grade
     - run
   * - power of one copy at the virus workload, TT
     - 194.9 mW
     - 215.4 mW
     - sign-off of ``grebe_auth`` and ``grebe_auth_1250`` on top run 24
   * - partition power at the virus workload, TT
     - 42.2 mW
     - 46.6 mW
     - sign-off of ``auth_port`` and ``auth_port_1250`` on partition
       run 12
   * - top, VDD and VSS drop
     - 1.634% (``u_port0``'s node at (173.9, 64.2) um), 1.495%
     - 1.805%, 1.652%
     - sign-off of ``grebe_auth`` and ``grebe_auth_1250`` on top run 24
   * - partition's own drop, VDD and VSS
     - 0.150%, 0.188%
     - 0.166%, 0.208%
     - sign-off of ``auth_port`` and ``auth_port_1250`` on partition
       run 12
   * - both levels at 1.2 times, VDD at ``u_port0`` and VSS at
       ``u_port1`` (limit 3%)
     - 2.140%, 2.019%
     - 2.365%, 2.232%
     - ``make ir-total`` at each grade on runs 12 and 24

These release 1.2 figures average the whole workload run. From release
1.3 sign-off counts only the traffic window, and the next section gives
release 1.3's figures against release 1.2's layouts measured again in it.

Power recovery
--------------

Release 1.3 lowers the block's power at the virus workload on the same
outline, pins, partitions, memories and four lanes, in both grades, with
the same locked limits and testbench. Most of release 1.2's power is not
logic. The memory views charge 1.345 pJ on every clock edge whatever the
enable, and release 1.2 clocks all 28 macros on every cycle, so the power
report of top run 24 gives 84.7 of the copy's 194.9 mW at 888 ps to the
memories' clock energy. Release 1.3 therefore gates the clock of each
partition memory, and recovers hold buffers and threshold voltage around
it. The aim is at least 20% below the baseline below, at each grade.

Power window
~~~~~~~~~~~~

Sign-off computes power from the activity of the bench's
``test=workload`` run. Release 1.2 averaged the whole run, but the
installs before the traffic and the drain after it leave the frame path
idle, so the same layouts draw 16 to 19% more in the traffic than over
the whole run. Every sign-off
configuration of both levels and both grades, the change's included,
therefore counts activity only in the traffic phase (``power.from_ns`` and
``power.to_ns``). The window opens at the bench's ``installs took`` line
and closes at its ``traffic done`` line. Each line prints a count of
``core_clk`` cycles, and the time is that count times the period. The
bench runs with the same seed on the RTL and on both netlists, so the rule
gives the same cycles in every configuration of a grade. The IR drop
reads the same window, since sign-off derives it from this power.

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
     - 4104 cycles
   * - 1.25 GHz (800 ps)
     - cycle 4299
     - cycle 8409
     - 3439.2
     - 6727.2
     - 4110 cycles

In the window a power macro's ``ce`` is high at 12.3% of the edges and a
window or sequence macro's at 36.7% (one read per pass, against a header
read, a commit read and a commit write). The statistics banks' ``ce`` is
high at 24.5 to 24.8% of the edges, since the bench's traffic gives them
fewer events than the specification's virus.

Baseline
~~~~~~~~

Release 1.2's layouts (partition run 12 and top run 24) were measured
again in the window before any change (run record "Power recovery",
section "Power"):

.. list-table::
   :header-rows: 1

   * - figure
     - 888 ps
     - 800 ps
   * - partition power in the window, TT
     - 49.86 mW
     - 55.33 mW
   * - one copy in the window, TT
     - 226.49 mW
     - 251.24 mW
   * - aim of release 1.3 for one copy, 20% lower
     - 181.2 mW
     - 201.0 mW
   * - top's VDD drop in the window (share 2.1%)
     - 1.927%
     - 2.139%, missed
   * - both levels at 1.2 times, VDD (limit 3%)
     - 2.536%
     - 2.817%

The top's VDD drop at 800 ps in the window is over its 2.1% share. That
is a miss of release 1.2 at the 1.25 GHz grade, which the whole-run
figure (1.805%) had hidden. The sum of both levels stays within the 3%.
Release 1.3 brings the top's drop back within its share (see "What the
saving is").

Memory clock gating
~~~~~~~~~~~~~~~~~~~

The RTL of release 1.3 is commit 13948a5. Each partition memory wrapper
(``sram_256x128`` and ``sram_256x64``) clocks its macro through the
``clock_gate`` wrapper, and the gate's enable is the wrapper's ``ce``,
which is the macro's own access enable. The enable must never be a subset
of the access, because an edge gated off while ``ce_in`` is high loses a
read or a write. It is exact here, since the wrapper's ``ce`` is the very
signal that makes the access. In a cycle without an edge the macro holds
its read data where the view used to give X, so every read's data must be
used in the cycle after its edge, which the pipeline already does. No stage is added, and the verdict
latency is unchanged (20 cycles in the workload, at most 27 over all bench
runs, against 28).

The gate's test enable is tied low, and the gate takes no ``scan_en``
(design review, row P-1). The wrapper already holds ``ce_in`` and
``we_in`` off while ``scan_en`` is high, so a free macro clock in shift
does no harm. A ``scan_en`` pin on the gate would cost timing instead.
The gate is clocked about 85 ps ahead of its macro at SS, so the
partition's ``scan_en`` setup would rise by that much, and the top's
``scan_en`` route, whose bound leaves clock gates out, would fall below
zero at both grades.

The top's statistics banks keep a free clock (parameter ``GATED = 0`` of
the same wrapper). The specification's virus keeps them busy on every
cycle (see "Power and IR drop"), far more than the bench's statistics
traffic, so a saving there would not hold at the virus. Sign-off adds the
requirements' macro power to every memory, gated or not, since that
figure is an assumption of the specification and not a saving.

The enables of the window and sequence macros come from registers and have
several hundred picoseconds of room. The power macros' enable is
combinational (a read of the collector, or an install write to one lane)
and fans out to four gates across the macro row. It was timed before the
RTL was written, on run 12's routed database at 800 ps, SS, with
placement estimates: a gate was inserted at ``u_power[1]``'s clock pin,
its clock on the macro's old tap. The lead is the delay from the gate's
``CLK`` to its ``GCLK`` at the macro's clock pin:

.. list-table::
   :header-rows: 1

   * - gate cell
     - lead (ps)
     - enable slack at 800 ps, macro arrival held
   * - ``ICGx2_ASAP7_75t_L`` (synthesis's choice)
     - 82.5
     - about +8.7 ps
   * - ``ICGx3_ASAP7_75t_L``
     - 63.2
     - not recorded
   * - ``ICGx4_ASAP7_75t_L``
     - 54.5
     - not recorded
   * - ``ICGx4_ASAP7_75t_SL``
     - 45.6
     - +60 to +63 ps
   * - ``ICGx5_ASAP7_75t_SL``
     - 42.3
     - +60 to +63 ps

The macro's ``ce_in`` had 104.5 ps of setup slack there against the
macro's 50 ps setup. To keep the macro's clock arrival, the gate's clock
moves earlier by the lead, and the enable loses it. The exact
combinational enable is kept, with the strongest SLVT gate: the partition
flow swaps every memory gate to ``ICGx5_ASAP7_75t_SL`` and fixes it beside
its macro's clock pin (partition floorplan, "Macro clock pins and hold").
A registered look-ahead of the read was not needed, since the gate alone
leaves about 60 ps. On the routed partition run 13 the memory gates'
enables keep at least +163.1 ps of setup at SS and 800 ps
(``u_power[3]``) and +251.1 ps at 888 ps, and at least +84.0 ps of hold at
FF.

Memory clock arrival
~~~~~~~~~~~~~~~~~~~~

Each memory's clock arrival still follows the setup slacks of its own
paths within the 30 ps memory share of the skew budget, and the lead is
still read at the macro's clock pin. The search now moves the gate's clock
pin instead of the macro's, since the gate drives its macro directly, and
it counts the gate's enable among the memory's inputs. The gate's delay is
therefore part of every lead, and a memory's arrival counts from the
gate's output. On run 13 the leads read -6.7 to +13.9 ps at SS in the
clock tree log and -3.0 to +12.9 ps in the project's clock check.

Hold margin and hold classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.3 and 1.4 the partition's hold repair stopped at 11 ps
(``HOLD_SLACK_MARGIN``) instead of 14 ps. Release 1.5 replaces this
margin at every level and orders the chains by clock leaf (see
"Hold-buffer recovery"). The margin was the measured correlation plus the
top's flat loss:

.. list-table::
   :header-rows: 1

   * - term
     - value
     - measured on
   * - global route estimate better than sign-off's FF extraction, worst
       of the 234 endpoints repaired to 14 to 16 ps
     - 4.6 ps
     - run 12's final layout
   * - flat hold at the top below the partition alone
     - 5.7 ps (+5.3 against +11.0 ps)
     - runs 12 and 24
   * - sum, rounded up
     - 11 ps
     -

The second term came from the project's flat check, which then counted
the top's port budgets from the register nearest the mean arrival of every
register of the hierarchy. The partitions' registers arrive 10 to 22 ps
before the top's at FF, so that reference was earlier than sign-off's. On
runs 13 and 25 the whole gap at the top's worst flat hold was traced to it
(run record "Flat hold at FF on release 1.3"), and since commit ae2d60b
the flat check takes the top's own reference register, as sign-off does.
Runs 12 and 24 were not traced again. Release 1.4 kept the margin at
11 ps, because the strip's partition flow had to rebuild run 13
unchanged.

``make hold-classes`` counts the hold buffers of a routed layout by the
endpoint behind each one:

.. list-table::
   :header-rows: 1

   * - class
     - run 12
     - run 13
   * - memory inputs
     - 287
     - 513
   * - scan-chain hops
     - 2,499
     - 1,760
   * - register pairs on one leaf
     - 147
     - 111
   * - ports
     - 765
     - 821
   * - other
     - 27
     - 8
   * - total
     - 3,725
     - 3,213

The lower margin removed most of the buffers on the scan hops. The memory
inputs take more, likely because their fast-corner leads are a few
picoseconds lower, which no path trace has confirmed. In releases 1.3 and
1.4 the chains stayed in placement order.

Threshold voltage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

After setup repair on the clock tree, and again on the global route, the
partition flow moves each cell whose pins all keep slack one Vt step up
(SLVT to LVT, LVT to RVT), keeping 16 ps of setup
(``POWER_RECOVERY_SETUP_MARGIN``) on the flow's estimate at 800 ps. The
margin comes from run 12's final layout, where that estimate read no
endpoint of the 1,400 under 100 ps more than 15.5 ps better than
sign-off's SS extraction. The swaps run in rounds of falling slack.
Where a round leaves a path under the margin, the round's slower cells on
that path are taken back, and a round that this cannot mend is taken back
whole and ends the recovery. A Vt swap keeps the footprint, so the routes
stand. The flow's own ``repair_timing -recover_power`` changed no cell on
this design. The standard cells' leakage at SS, 100 C is summed from the
slow views (the memories' typical view adds 0.773 mW to each):

.. list-table::
   :header-rows: 1

   * - partition run
     - SLVT cells
     - leakage of the cells at SS
   * - run 12 (release 1.2)
     - 1,769 (4.7%)
     - 0.299 mW
   * - run 13, paths taken back alone
     - 1,764 (4.8%)
     - 0.273 mW
   * - run 14, with the paths' nets (taken back)
     - 1,014 (2.7%)
     - 0.195 mW

In run 13 the repair on the global route gave most of the first recovery
back. Run 14 differed from run 13 in this step alone: it also took back
the slower cells on the nets of a failing path, since a slower cell also
loads its driver differently, and its rounds held down to 40 ps on both
stages. It passed sign-off at both grades, but the wider recovery slowed
the partition's ``scan_en`` fanout tree, which the partition's own 595 ps
bound leaves loose. The view's ``scan_en`` setup arc rose from 252.1 to
259.9 ps at the lowest input slew and from 283.0 to 324.7 ps at the
highest, and top run 26, built on run 14's views, missed its ``scan_en``
route to ``u_port3`` by 28.2 ps at 800 ps. Run 14 had gained 0.07 mW at TT
over run 13, so the change was taken back (commit 1308e6b), and the flow
rebuilds run 13. A recovery that leaves the ``scan_en`` tree and the ports
alone was not tried in release 1.3. Release 1.5's recovery keeps the
cells of every output port's cone and works to a tighter ``scan_en``
bound of the flow's own (see "Hold-buffer recovery").

What the saving is
~~~~~~~~~~~~~~~~~~

The saving is the memory views' clock energy at the measured duty: a
gated macro is clocked only at the edges where its ``ce`` is high.
Sign-off's figures for the partition's memories fall from 33.20 to
18.66 mW at 888 ps. The views are typical only and abstract, so the
saving is an estimate, as is every figure that involves the memories. The
gates themselves and the logic that drives their enables are in the
figures. The clock tree buffers fall from 404 to 272 and the tree's power
from 3.05 to 2.52 mW at 888 ps.

.. list-table::
   :header-rows: 1

   * - figure, window, TT
     - release 1.2 (runs 12 and 24)
     - release 1.3 (runs 13 and 25)
     - change
   * - partition at 888 ps
     - 49.86 mW
     - 34.57 mW
     - -30.7%
   * - partition at 800 ps
     - 55.33 mW
     - 38.35 mW
     - -30.7%
   * - one copy at 888 ps
     - 226.49 mW
     - 165.22 mW
     - -27.1%
   * - one copy at 800 ps
     - 251.24 mW
     - 183.18 mW
     - -27.1%
   * - partition drop, VDD and VSS, 888 ps
     - 0.186%, 0.191%
     - 0.217%, 0.230%
     -
   * - partition drop, VDD and VSS, 800 ps
     - 0.209%, 0.212%
     - 0.241%, 0.254%
     -
   * - top drop, VDD and VSS, 888 ps
     - 1.927%, 1.766%
     - 1.345%, 1.358%
     -
   * - top drop, VDD and VSS, 800 ps (share 2.1%)
     - 2.139%, 1.960%
     - 1.492%, 1.505%
     -
   * - both levels at 1.2 times, VDD and VSS, 888 ps (limit 3%)
     - 2.536%, 2.349%
     - 1.874%, 1.747%
     -
   * - both levels at 1.2 times, VDD and VSS, 800 ps (limit 3%)
     - 2.817%, 2.607%
     - 2.080%, 1.937%
     -

The partition figures come from the sign-off of ``auth_port`` and
``auth_port_1250`` on partition run 13 (SIGNOFF PASS at both grades), and
the copy's from that of ``grebe_auth`` and ``grebe_auth_1250`` on top run
25, which was built on run 13's views by the unchanged top flow. All four
were whole runs with ``--record``, and ``runs/signoff.csv`` holds their
figures (commit d2bfc5d). The sums of both levels come from ``make
ir-total`` on those runs, which passed at both grades. Release 1.3 meets
the aim at both grades, and the top's drop at 800 ps is back within its
share.

The partition's own drop rises a little although its power falls. Its
peak sits at the clock root buffer, and the cause was not traced. The
top's VSS peak moved from ``u_port1``'s node to a statistics bank's clock
buffer at (25.6, 107.5) um at both grades, since the banks keep their free
clock while the partitions draw less. Sign-off's clock power falls from
3.09 to 2.56 mW at 888 ps in the partition and from 1.45 to 1.36 mW in
the top's own cells. ``make gated-flops`` counts, in the routed layouts,
the flops whose clock comes through a clock gate. In partition run 13
these are 3,712 of 5,584 flops (66.5%). The partition has 32 clock gates,
6 of them the memory gates, which have no flop behind them. In top run 25
they are 2,470 of the top's own 3,013 flops (82.0%), behind its 58 gates.
These are structural counts, not activity in the window.

Results of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 rests on partition run 13 and top run 25. A clean clone of
the release commit d2bfc5d rebuilt both DEFs equal to those of runs 13
and 25, whose MD5 sums begin 02a23164 and dfe35ba7. The whole sign-off
with ``--record`` gave SIGNOFF PASS in all four configurations (27 checks
passed at the partition and 28 at the top), and ``make signoff-checks``
passed at both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - partition, sign-off setup at SS and hold at FF, 888 and 800 ps
     - +109.0 and +21.0 ps, +7.5 ps
     - sign-off of ``auth_port`` and ``auth_port_1250`` on partition run 13
   * - top, sign-off worst setup at SS and hold at FF, both grades
     - +25.8 ps (the ``scan_en`` route to ``u_port3``), +7.0 ps
     - sign-off of ``grebe_auth`` and ``grebe_auth_1250`` on top run 25
   * - flat timing, setup at SS, 888 and 800 ps
     - +58.4 ps, +18.3 ps
     - ``make flat-timing`` at each grade on runs 13 and 25
   * - flat timing, hold at FF, both grades
     - +2.0 ps at a top endpoint (top alone +7.1 ps, partitions +7.4 ps
       flat)
     - the same
   * - flat core skew at SS, TT and FF
     - 41.0, 41.9 and 38.1 ps
     - ``make flat-skew`` on runs 13 and 25
   * - skew shares at SS: memories ahead, partition registers, partition
       pins, top registers outside
     - 5.2, 16.3, 11.8 and 7.7 ps, every share met
     - the same
   * - both levels at 1.2 times, VDD and VSS, 888 ps
     - 1.874%, 1.747% (limit 3%)
     - ``make ir-total GRADE=1125`` on runs 13 and 25
   * - both levels at 1.2 times, VDD and VSS, 800 ps
     - 2.080%, 1.937% (limit 3%)
     - ``make ir-total GRADE=1250`` on runs 13 and 25
   * - SLVT over the hierarchy, all standard cells and without fill,
       decap and tap cells
     - 5.47% and 5.83% (limit 35%)
     - ``make targets`` on runs 13 and 25
   * - partition start utilization
     - 52.14%
     - ``make targets`` on partition run 13
   * - hold buffers, partition and top
     - 3,213 and 1,944 (3,725 and 2,041 in runs 12 and 24)
     - ``make hold-classes`` on runs 13 and 25
   * - spare cells, fixed and whole in one row
     - partition 522 in 29 groups, top 361 in 19 (540 in 30 and 342 in 18
       in runs 12 and 24)
     - ``make targets`` on runs 13 and 25

Flat hold at FF fell from +5.3 ps in release 1.2 to +2.0 ps. The worst
endpoint is in the top, whose flow did not change, and its path was not
traced. The top's 97 fewer hold buffers come from the new partition
views, since its flow is unchanged. The partition has one spare group fewer than run 12 and the top one more than
run 24, and the cause was not traced.

Narrow-slot derivative
----------------------

A second director ASIC leaves the block a slot of at most 105 um in
height and 960 um in length, between the same MAC and cipher row and the
fabric ingress buffer. Release 1.4 adds a derivative for that slot at the
1.125 GHz grade. It keeps the function, the RTL of commit 13948a5, the
synthesized netlists of both levels (888 ps), the 28 memories with their
clock gates, the four lanes, the clocks and modes, the port budgets, the
uncertainties, 5% OCV, the corners, the layers, the bump grid, the IR
limit with its shares, the skew budget, the partitions' 52% start
utilization with channels of at most 12 um, the spare cells and the
locked testbench. The floorplans of both levels, the top's test pins, the
power grids, the clock trees and the closure are new.

No 6:1 strip fits the slot. At 105 um a 6:1 strip is 630 um long, or
66,150 um2, while four partitions at 52% take about 70,600 um2 before the
top's own logic (design review, row N-1). The slot therefore replaces the
requirements' 6:1 strip for the derivative alone, and the derivative's
limits hold the top to at most 105 um of height and 960 um of length
(``die_height_um`` and ``die_width_um``). The released strip keeps its
6:1 target and its check, stays released at both grades, and builds from
the same commit.

.. list-table::
   :header-rows: 1

   * - item
     - released strip
     - narrow-slot derivative
   * - sign-off configurations
     - ``auth_port``, ``grebe_auth``, ``auth_port_1250``,
       ``grebe_auth_1250``
     - ``auth_port_narrow``, ``grebe_auth_narrow``
   * - ``core_clk`` in ``func``
     - 888 ps and 800 ps
     - 888 ps
   * - partition die
     - 158.868 x 110.7 um
     - 198.072 x 89.1 um
   * - top die
     - 744 x 124 um, 15 bump columns
     - 924 x 103 um, 18 bump columns
   * - logic beside the statistics banks
     - rows under the banks
     - a 22 um logic column at the west edge
   * - top's ``scan_en`` and ``test_mode``
     - west edge, one feed eastward
     - centre of the north edge beside ``core_clk``, feeds both ways
   * - flow settings
     - ``flow/auth_port/config.mk``, ``flow/grebe_auth/config.mk``
     - ``narrow.mk`` beside each, which includes ``config.mk``
   * - build folders
     - ``build/auth_port``, ``build/grebe_auth``
     - ``build/auth_port_narrow``, ``build/grebe_auth_narrow``

The derivative runs the strip's own scripts. Each level's ``narrow.mk``
sets only what the slot changes, and the make targets that end in
``_narrow`` run the strip's targets with it in the derivative's build
folder, from the same netlists and with the 888 ps constraints. Every
setting that a script reads for the derivative has a value in
``config.mk`` that reproduces the strip, and both strip DEFs were rebuilt
equal to those of release 1.3 after each script change.

Outlines
~~~~~~~~

The partition's height is set by its 84 um memory columns. They now
stand on the south core edge, a macro bottom at 4.32 um above its 2 um
halo, and the core top is the first row boundary above them, so the die
is 89.1 um tall and no logic rows remain under the macros. The macros
with their halos take the same area of any core of this height, so the
width follows from the netlist's standard-cell area at 52%, as the
strip's did. It gives a die of 198.072 x 89.1 um with a start
utilization of 51.96% (design review, row N-2). The partition floorplan
section of the derivative below derives it.

The top's height holds the partition, four rows of port buffers under
it and a bus band of about 10.8 um over it, which gives 103 um. Its
length holds the four partitions with channels of 4.49 um, the four
statistics banks in two facing pairs and a logic column of 22 um at the
west edge, which gives 924 um. The bump grid counts its columns on that
length: VDD at x = 25 to 825 um and VSS at x = 75 to 875 um, 18 columns
of two bumps. A 19th column at x = 925 um would need a die of at least
935 um.

Partition channels and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The six columns keep facing pairs, now ``u_power[0]`` and ``u_power[1]``,
``u_window`` and ``u_seqcnt``, ``u_power[2]`` and ``u_power[3]``. Lanes 0
and 1 sit in channel 1 beside their power macros, and channel 2, between
the window and sequence macros, takes the header fetch, the collector, the
tag compare, the replay window and the egress pipeline. Lane 2 takes the
rows over the 42 um sequence macro next to its power macro, and lane 3
channel 3 with the pending table. Every wire between channel 2 and a lane
crosses two macro backs on M6 alone, about 512 wires each way, so the
channel widths (25, 42 and 29 um) come from the trial placements and the
global route over the backs, and the M6 straps keep their base pitch
there.

Both long edges are mostly macro. The partition's pins stand on M3 over
the channels: ingress (``rx_*``, ``mask_*``) and the scan ends on the
south edge, egress, install, statistics, clock and reset on the north
edge, each group over the channel of its logic. ``scan_en`` and
``test_mode`` stay on the west edge, on M6 beside the first column.

Top logic column and bus band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 103 um the statistics banks keep under 2 um of rows below them, where
the strip's rows held the AHB-Lite slave, the crossing, the reset
synchronizers and much of the arbiter and install engine. A logic column
of 22 um at the west edge holds that logic, the banks stand east of it in
facing pairs, and the AHB-Lite pins on the west edge meet the column
(design review, row N-3).

The band runs about 840 um instead of 655, and each hop of the westward
channels grows from about 163 um to about 207 um. The top keeps its
``band_stage`` count, since placed timing left every hop at least
+105.7 ps at SS. The install engine is held in the west region by low
placement density over the band and under the partitions, because spread
along the band it overflowed the global route over ``u_port0`` and
``u_port1`` by 4,651 tracks.

Clock entry and scan enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the centre of the north edge and reaches
partition pins up to about 460 um apart, within the same 20 ps share
between partition pins. ``scan_en`` and ``test_mode`` enter beside it
(design review, row N-4). From the west edge, the route to ``u_port3``
would grow by about 125 um over the strip's, some 70 ps, and turn release
1.3's +25.8 ps into about -40 ps. From the centre the feed runs both
ways, one chain of fixed buffers toward each side, and the longest route
is about 345 um, to ``u_port0``.

The top bounds the route from ``scan_en`` to each partition pin by
888 ps less the partition's earliest memory clock latency, read from the
clock latency file of the views in use, less the pin's setup arc. The
narrow partition's slow view gives 221.2 ps, so the bound is 666.8 ps,
against which the route to ``u_port3`` keeps +79.5 ps at SS.

Derivative power grid
~~~~~~~~~~~~~~~~~~~~~

The virus window and the macro power stay those of the strip. The top's
drop comes from M8 carrying current sideways to bump columns of one rail
100 um apart. The narrow die has 91 M8 pairs against 110 and each
partition spans fewer of them, so the plan expected the top's drop to
rise by about a quarter, to about 1.7% of its 2.1% share. The partition's
M6 straps run east to west, so they are longer and fewer (21 a net
against 45), and the derivative keeps them at the base pitch over the
macro backs, where the crossing has only M6. Sign-off on the first
signed-off layouts of both levels read 0.301% (VDD) and 0.187% (VSS) in
the partition and 0.97% and 1.94% at the top. The top's VSS drop is the
larger, because each partition's centre stands within 9 um of a VDD bump
column and midway between two VSS columns.

Top clock leaves
~~~~~~~~~~~~~~~~

The top's tree reaches registers from the band near the clock entry to
the logic column 440 um west of it, and on the extracted wires the top's
own registers spread 43.4 ps at SS and TT. They then stood 22.8 ps outside
the partitions' register window at TT, over the skew budget's 20 ps share
for the top's registers. The top therefore delays its earliest leaves
after routing (``route_hold.tcl``): a leaf whose registers arrive more
than 30 ps (SS) or 24 ps (FF) ahead of the latest top register gets one
``BUFx4`` ahead of them, and hold is repaired into the delayed leaves at
5 ps. The step times on an extraction of the routed DEF that gives
sign-off's parasitics, because the router's own extraction put the west
trunk up to 15.8 ps early at SS and so picked leaves that were not early.
It delays 38 of the 168 leaves, and the top's registers then spread 38.3,
33.2 and 32.9 ps at SS, TT and FF (run record "grebe_auth_narrow clock
skew"). The strip top takes the same step (see "Strip top clock
balance").

Both tops then repair setup once more on the same extraction, to 15 ps
(``ROUTE_SETUP_MARGIN``). Global route's estimate leads the long nets of
the band round the partitions, and its own setup repair is taken back
where it costs hold slack, so a path across the whole die, such as the
core reset into the far band stages, can miss on the routed wires. The
repair sizes and buffers cells in place, legalisation moves only what
overlaps, and every net of a changed or moved cell is routed again. On
the mended RTL it changed 42 cells of the derivative top, whose reset path
had missed by 32.2 ps, and none of the strip top.

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative rests on partition layout ``auth_port_narrow`` (DEF MD5
beginning eabba1e6) and top layout ``grebe_auth_narrow`` (82e2f797), each
signed off by a whole run with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - outlines
     - partition 198.072 x 89.1 um, top 924 x 103 um in the 960 x 105 um
       slot
     - sign-off ``goals`` of both configurations
   * - partition start utilization
     - 51.96%
     - ``make targets PRODUCT=narrow``
   * - partition, sign-off setup at SS and hold at FF
     - +57.3 ps, +7.0 ps
     - sign-off of ``auth_port_narrow``
   * - top, sign-off setup at SS and hold at FF
     - +40.7 ps, +10.0 ps
     - sign-off of ``grebe_auth_narrow``
   * - flat timing, setup at SS and hold at FF
     - +41.2 ps, +8.9 ps
     - ``make flat-timing PRODUCT=narrow``
   * - top registers outside the partitions' window at SS, TT and FF
       (share 20 ps)
     - 6.7, 12.6 and 14.2 ps
     - ``make flat-skew PRODUCT=narrow``
   * - static IR drop, partition (share 0.4%)
     - 0.301% VDD, 0.187% VSS
     - sign-off ``ir`` of ``auth_port_narrow``
   * - static IR drop, top (share 2.1%)
     - 0.97% VDD, 1.94% VSS
     - sign-off ``ir`` of ``grebe_auth_narrow``
   * - both levels at 1.2 times (limit 3%)
     - 1.520% VDD, 2.556% VSS
     - ``make ir-total PRODUCT=narrow``
   * - power in the traffic window, partition and one copy
     - 34.98 mW and 167.71 mW (strip 34.57 and 165.22 mW)
     - sign-off ``power`` of both configurations

The derivative draws 2.5 mW (1.5%) more than the strip at 888 ps. Each
partition's wires are 13% longer (287,290 um against 253,464 um), because
every wire between channel 2 and a lane crosses two macro backs, and the
top's wires run along a band 840 um long instead of 655 um.

What the derivative does not offer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is built for the 1.125 GHz grade only. The 1.25 GHz grade
and the change stage's configurations are not offered on it.

.. include:: plan/floorplan_port_narrow.rst

.. include:: plan/floorplan_top_narrow.rst

Hold-buffer recovery
--------------------

Release 1.5 removes hold buffers from both products. The function, the
RTL of commit 13948a5, the synthesized netlists, the outlines, pins,
limits, port budgets, uncertainties, corners and the locked testbench are
those of release 1.4. The layout flow changes in four places. The scan
chains of every level are stitched again by clock leaf after the clock
tree, the restitch brings the partitions' scan port buffers to the new
chain ends, the hold repair margin of each level is derived again, and the
memory clock search may aim at the top of its lead range.

Closing the new layouts took five more changes. The restitch moves only
a scan output's own wire. The partitions' repairs after the tree leave
the ``scan_en`` port's net alone and hold its tree to a bound of their
own. The Vt recovery keeps the cells that drive memory pins or output
ports. Long wires into the memories are driven from a buffer beside
their driver. The tops keep their ingress wires out of the hold repairs
on estimated wires.

``make hold-classes POWER_LEVEL=auth_port|grebe_auth [PRODUCT=narrow]``
counts the hold buffers of a routed layout by the endpoint behind each
one. It counts the repairs' cells named ``holdN`` together with the cells
named ``route_holdN`` that the tops' check on routed wires adds, and
prints the count of each name.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 1.5 aim
   * - hold buffers, strip partition and top
     - 3,213 and 1,944
     - at most 1,606 and 972
   * - hold buffers, derivative partition and top
     - 2,785 and 2,729
     - at most 1,392 and 1,364
   * - cells, standard-cell area and leakage at SS
     - as released
     - lower at each level
   * - power in the traffic window
     - 165.22 and 183.18 mW (strip, 888 and 800 ps), 167.71 mW
       (derivative)
     - not above release 1.4's at any grade
   * - sign-off of all six configurations
     - SIGNOFF PASS
     - SIGNOFF PASS, with flat hold at FF of at least 0 ps through the
       hierarchy

A lockup latch or delay cell added in place of hold buffers would count
in the class of the hop or path that it serves. Release 1.5 adds none.

Why the chains took buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Up to release 1.4 the chains were stitched by location after the first
global placement, before any clock tree existed, so successive flops of a
chain often hang on different clock leaves. Such a hop loses hold to
on-chip variation even when the two flops are clocked at the same time.
The constraints derate every clock path by 5%, early on the launching
flop and late on the capturing one, and the common-path credit returns
the derate only on the part of the two paths that they share. Two flops
on one leaf share everything down to the leaf buffer. Two flops on
different leaves lose the derate on every buffer below the point where
their paths part.

A scan-hop analysis at FF in shift mode on sign-off's extraction of
release 1.4's layouts (run record "Hold-buffer baseline", section
"Scan-chain hops") shows the size of the loss. In the strip partition a
hop between flops of one leaf keeps 28.9 ps of hold on average without a
buffer, and a hop between leaves 20.4 ps, while the nominal clock
arrivals of the two flops differ by only -2.2 to +1.2 ps (10th to 90th
percentile). The derate takes about 8.5 ps from a hop between leaves on
average, which leaves many of them near or under the repair margin on the
clock tree stage's estimate, where most of the scan-hop buffers were
placed.

.. list-table::
   :header-rows: 1

   * - release 1.4
     - strip partition
     - strip top
     - derivative partition
     - derivative top
   * - hops launched by a flop on its own leaf
     - 1,914
     - 1,016
     - 1,726
     - 1,029
   * - hops launched from another leaf
     - 3,341
     - 1,981
     - 3,518
     - 1,948
   * - hold buffers on scan-chain hops
     - 1,760
     - 1,642
     - 1,997
     - 1,815

The hop counts come from the same analysis's dump. A hop here is a scan
flop whose ``SI`` is reached from a launching flop through buffers and
hold buffers alone.

Chain order by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~

The first stitch is unchanged. ``flow/common/scan_stitch.tcl`` still
stitches the chains by location after the first global placement
(partition floorplan section, "Scan"), so the placement and the
``scan_en`` tree, which is built from that order in runs of 32 stages,
are exactly those of release 1.4. Grouping the flops by clock gate before
the tree was not done. The tree builder clusters its sinks by location,
not by chain, and the chains are ordered again after the tree, so a
grouping before it would only lengthen the scan nets that placement sees.

In the clock tree stage of each level, after the tree is built and the
constraints are read again on it, and before setup repair, the Vt
recovery and hold repair, ``flow/common/scan_restitch.tcl`` traces every
chain of the level from its ``scan_in`` port and stitches the chains again
by clock leaf. Both partitions and both tops take the same order, out from
the scan ports' edge and back. A leaf is the clock net at a flop's clock
pin, and its parent is the clock net that feeds the leaf's buffer or gate.
For each clock the restitch does the following:

#. It sorts the clock's leaves by their centre along the ports' edge (x
   for the partitions' south ports, y for the tops' west ports) and cuts
   the flops in that order into one band for each of the clock's chains.
   Every band holds the same number of flops but the last, which holds
   the rest. A leaf at a band's border is split between two chains.
#. It splits each band's leaves by the same centre into two halves of
   about equal flop count. The chain runs out from the ports' edge
   through the first half and back through the second.
#. Within each half it keeps the leaves of one parent side by side. The
   parents follow each other in the order of their centre along the run,
   and so do the leaves of each parent.
#. It takes each leaf's flops in nearest-neighbour order, starting from
   the last flop of the leaf before.
#. It gives the bands to the clock's chains in the order of their scan
   ports along the edge.

Each leaf's flops are therefore together, and most hops between leaves
join two siblings, which share the tree down to their parent and keep the
common path's credit for it. The order has no setting. The clock tree
order of trial 1 and the late-leaf setting of the first plan were taken
out of the script (see "Why the partitions loop too" and "Late leaves of
the derivative top").

The restitch moves the ``SI`` pins, the pin that feeds each ``scan_out``
port and the partitions' scan port buffers (see "Scan port buffers").
Buffers that placement's repair had put on a hop and that the new order
leaves without a load are removed, and detailed placement then legalizes
the cells that moved. The ``scan_en`` nets are not touched. The global
route then routes the new scan wires with every other net.

To find the pin that feeds a ``scan_out`` port, the restitch walks back
from the port through buffers that drive nothing but the way to it. The
walk stops at a net with any other load, such as a repair buffer that
also feeds the old last flop's logic, and only the wire from there to the
port moves to the new last flop. A build without that stop moved such a
buffer together with its functional loads, which then read the new last
flop, and sign-off's equivalence check of the derivative partition
failed ("34 of 5590 registers' next states differ from the synthesised
netlist: u_collect.g_lane[0].u_lane.operand[125] ...").

The restitch leaves about one hop between leaves for each run of a leaf
on a chain. Its log in each final build gives the runs and the summed
flop-to-flop distance of the level's chains (run record "Scan order by
clock leaf", section "Closure after the restitch"):

.. list-table::
   :header-rows: 1

   * - level
     - runs of one leaf
     - hops from another leaf, release 1.4
     - flop-to-flop distance before and after (um)
   * - strip partition
     - 214
     - 3,341
     - 17,818 and 16,498
   * - derivative partition
     - 242
     - 3,518
     - 23,859 and 17,790
   * - strip top
     - 209
     - 1,981
     - 7,338 and 10,258
   * - derivative top
     - 201
     - 1,948
     - 11,570 and 10,477

No chain ends on a synchronizer's first stage. The chain count, the
lengths (466 and 458 flops in the partition, 261, 258 and 201 at the
top), the scan ports, their pins and sides and the specification's limit
of 600 flops do not change. The short band is the last along the edge and
goes to the port farthest along it, so in the final layouts chain 11 of
each partition holds the 458 flops and chain 57 of each top the 258, as
in release 1.4. Trial 1's tree order had put the 458 flops on chain 10 of
the strip's partition and chain 4 of the derivative's.

Why the partitions loop too
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan ports of both levels carry functional budgets. In the top's
functional mode each ``scan_out`` port takes the 444 ps output budget of
the other outputs, and for a partition chain the path to it starts with
the partition's ``scan_out`` arc. A chain must therefore end near its
port.

Trial 1 and release 1.5's first build ordered the partitions' chains by
the clock tree, depth first, with each leaf's flops together and the
order cut into the clock's chains. In the first build, with the margins
of "Hold margins by level", the strip partition took 1,572 hold buffers
and only 7 of them on scan hops. A chain cut from the tree's order ended
up to 100 um from its ``scan_out`` pin, though, and the partition's
``scan_out`` arcs grew. The strip top built on those views missed setup
at 800 ps by 20.0 ps on the flow's extracted timing, from
``u_port3/scan_out[4]`` to ``scan_out[40]``, with a partition arc of
463.7 ps against the top's 444 ps budget. The tree order at the strip top
itself had already missed by 72.2 ps in trial 1, on ``scan_out[57]`` on
the global route.

Every level therefore takes the out-and-back order, which keeps both ends
of a chain at the ports' edge. In the strip partition it costs
scan-hop buffers, 107 with whole leaves alone, 84 once the leaves of one
parent were kept side by side and 85 in the final layout, against 7 in
the tree order (run record "Scan order by clock leaf", section "Closure
trials").

Scan port buffers
~~~~~~~~~~~~~~~~~

Each partition chain reaches its ``scan_in`` and ``scan_out`` pins
through port buffers, which placement puts beside the flops that the
first stitch made the chain's ends. The restitch changes those flops. In
a build that left the buffers in place, the strip partition's
``scan_out[5]`` buffer stood at y = 63.45 um while the chain's new last
flop stood at y = 3.5 um beside the pin, and the pin's arc grew from
349 ps (release 1.4) to 415 ps. The strip top built on those views missed
setup at 800 ps by 31.2 ps, from ``u_port2/scan_out[5]`` to
``scan_out[29]`` with an arc of 467.9 ps at 13.73 fF.

The restitch therefore moves each chain's ``scan_in`` and ``scan_out``
buffers to halfway between the pin and the chain's new first or last
flop, where a buffer is placed and neither fixed nor dont-touch. It moved
24 buffers in each final partition. The twelve ``scan_out`` arcs of the
final strip partition's slow view read 315.9 to 370.7 ps at the first
entry of their rising tables, against 310.5 to 364.0 ps in release 1.4.
The tops' port buffers are fixed at their pins and stay. At the final
strip top the restitch moved 1 buffer that repair had put between a
chain's last flop and its port buffer, and at the derivative top none.

Late leaves of the derivative top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative top delays its earliest leaves after routing (see "Top
clock leaves"). A leaf with a register more than 30 ps (SS) or 24 ps (FF)
ahead of the latest top register gets one ``BUFx4``
(``CLOCK_LEAF_BALANCE = 30 24``). The chains are stitched before that, so
a hop that met hold at the clock tree stage can become a hop into a leaf
about 24 ps later (design review, row R-2).

The plan was to find those leaves at the restitch and either put them
first in their chains or put a lockup latch on each hop into one. Neither
was built, because the clock tree stage cannot tell which leaves the
balance will delay. On that stage's placement estimate the derivative
top's leaves spread over only about 21 ps at SS (the largest lead on the
latest register is 20.8 ps), while the routed extraction spreads them
past the balance's 30 ps. The leaves that led on the estimate were mostly
not the ones delayed after routing. In trial 1 the balance's rule on the
estimate picked 23 leaves and the balance then delayed 30, and in a later
build it picked none of the 36 leaves that the balance delayed.

A hop into a delayed leaf is repaired together with the rest of the hold
into that leaf by the repair after the leaf delay, which keeps
``CLOCK_LEAF_HOLD_MARGIN = 5`` ps on the open tool's extraction of the
routed wires. In the final derivative top the balance delayed 77 of 163
leaves, and that repair placed 102 buffers, against 38 of 168 leaves and
423 buffers in release 1.4. The strip's top and both partitions have no
leaf delay.

Lockup latches
~~~~~~~~~~~~~~

No lockup latch is used. In the out-and-back order every hop stays on its
leaf or moves to the next leaf along the run, most often a sibling under
the same parent. The repair meets the hops that remain with buffers: 85,
88, 95 and 122 in the scan-chain hop class of the final strip partition,
derivative partition, strip top and derivative top.

Because no netlist holds a latch, no configuration lists one under
``[[allow]]``, and the chain trace of the scan shift simulation
(``tb/netlist/scan_chains.tcl``), the floorplan check and ``make
hold-classes`` are unchanged. The latch handling of design review row
R-1 (a latch passed from D to Q as no stage, counted in the scan-chain
hop class, with a planted latch among the bad-input cases) was not
needed, and those planted-latch cases were not added. A later change
that adds a latch needs all of it first.

Hold margins by level
~~~~~~~~~~~~~~~~~~~~~

Hold repair stops at ``HOLD_SLACK_MARGIN`` on the flow's estimate, on
top of the constraints' 8 ps hold uncertainty. Each level's margin is now
the sum of two terms measured on release 1.4's final layouts (run record
"Hold-buffer baseline", section "Hold repair margin"), rounded up to
0.5 ps:

* The estimate term is the most that the global route estimate
  (``5_1_grt``) reads hold better than sign-off's FF extraction, over the
  endpoints that repair had left within 5 ps of the margin. The repair on
  the global route is the last before routing and works on that
  estimate, so its error decides what the final layout keeps.
* The flat loss is the most that flat timing through the hierarchy reads
  hold worse than the level alone, either worst against worst or at one
  endpoint that the level's repair works on. At the tops the loss at
  their own registers and memories is 0 ps, so the worst-against-worst
  figure is taken.

.. list-table::
   :header-rows: 1

   * - level
     - estimate term (ps)
     - flat loss (ps)
     - margin (ps)
     - release 1.4 (ps)
     - setting in
   * - strip partition
     - 3.98
     - 0.09
     - 4.5
     - 11
     - ``flow/auth_port/config.mk``
   * - derivative partition
     - 6.48 (3.54 at register endpoints)
     - 0.13
     - 7
     - 11
     - ``flow/auth_port/narrow.mk``
   * - strip top
     - 5.16
     - 0.12
     - 5.5
     - 10
     - ``flow/grebe_auth/config.mk``
   * - derivative top
     - 2.81
     - 1.10
     - 4
     - 10
     - ``flow/grebe_auth/narrow.mk``

The derivative partition's term is set by ingress inputs into the tag
mask queue, whose input delay has no common clock path with the capturing
flop. Its register endpoints alone would give a margin of 4.0 ps, but the
same repair covers both.

The margin of releases 1.3 and 1.4 was 11 ps in the partition, the
estimate term of run 12's final layout (4.6 ps) plus a flat loss of
5.7 ps. That loss came from the flat check's old reference register,
the register nearest the mean arrival of the whole hierarchy, which at FF
arrived up to 22 ps before the top's own. Since the check takes the
top's own reference register (commit ae2d60b) the loss does not appear,
and the partitions' endpoints lose at most 0.13 ps through the hierarchy.
The tops' 10 ps had no recorded derivation.

Two other margins stay. The derivative top's repair after its clock leaf
delay keeps ``CLOCK_LEAF_HOLD_MARGIN = 5`` ps on the open tool's
extraction of the routed wires, and the tops' route hold stage keeps
``ROUTE_HOLD_MARGIN = 10`` ps at the partition inputs. That stage placed
no buffer in release 1.4. In release 1.5 it also meets the ingress wires
that the repairs on estimated wires leave alone (see "Ingress wires at
the tops").

Memory clocks
~~~~~~~~~~~~~

The strip partition's 513 memory-input buffers were traced on release
1.4's layout (run record "Hold-buffer baseline", section "Memory inputs
of the partitions"). 432 of them sit on the write data of ``u_window``
and ``u_seqcnt``, whose pins need the fakeram's 50 ps of library hold
plus 8 ps of uncertainty. 310 serve pins that fail without them, and 171
pins that keep 0 to 11 ps, which only the old margin asked for. The
margin of 4.5 ps no longer asks for buffers at pins that keep more than
that, which covers part of the 171.

Up to release 1.4 the memory clock search (see "Memory clock arrival")
held its aim 4 ps inside the lower end of ``MEMORY_CLOCK_LEAD = -22 22``
and 8 ps inside the upper end, at 14 ps, because the extraction reads an
early memory up to 8 ps earlier than the global route. The range's upper
end already keeps those 8 ps from the skew budget's 30 ps memory share,
so the aim counted them twice. At 14 ps on the global route the memories
ran about 0 ps ahead of the earliest register at FF, where hold is
checked, and their inputs' 50 ps of hold took about 500 buffers. From
release 1.5 the aim may reach the top of the range, 22 ps on the global
route. The range and the lower end's 4 ps stay.

The clock tree stage's log of each final partition gives the leads on
the earliest register on the global route:

.. list-table::
   :header-rows: 1

   * - memory
     - strip partition, SS and FF (ps)
     - derivative partition, SS and FF (ps)
   * - ``u_power[0]``
     - 10.2, -2.1
     - 25.3, 2.4
   * - ``u_power[1]``
     - 15.3, 1.1
     - -1.0, -9.4
   * - ``u_power[2]``
     - 17.3, 3.5
     - 14.5, -1.6
   * - ``u_power[3]``
     - 16.6, 5.1
     - 14.5, -1.4
   * - ``u_seqcnt``
     - -8.1, -9.0
     - 16.4, -0.6
   * - ``u_window``
     - 14.1, 4.5
     - 18.9, 2.8

``u_seqcnt``'s own input setup (29.2 ps at the tree stage at 800 ps)
keeps its clock behind the earliest register in the strip partition. In
the derivative partition ``u_power[1]`` went back to its leaf, because
legalization had left it outside the lead range. ``u_power[0]`` read
20.8 ps in the search's last pass and 25.3 ps at the end of it, 3.3 ps
past the range's top, and the search warned of it. Why it moved was not
traced. With the extraction's 8 ps it can reach about 33 ps against the
30 ps share, which the clock check and sign-off of the final layout
decide.

On the strip partition this step took the hold buffers from 1,633 to
1,426, though not at the memories. The memory-input class went from 532
to 551 and the port class from 822 to 591. The fall at the ports was not
traced. The likely cause, not confirmed, is that the memories' buffers
on the tree move the registers' mean arrival, from which the port
budgets count. In the derivative partition the memory-input class fell
from 326 in the out-and-back build to 197 in the first complete layout.
The final layouts, with the changes below, hold 540 and 213 buffers at
memory inputs.

Scan enable tree of the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top bounds its route to each partition's ``scan_en`` pin by what the
partition's view leaves of the 888 ps crossing bound (see "Clock entry
and scan enable"). The partition's own bound from ``scan_en``, 595 ps, is
loose, so the repairs after the tree may slow the partition's tree at the
top's expense, and in release 1.5 they did. In one build the views'
``scan_en`` setup arc reached 294 ps in the strip partition and 390 ps in
the derivative's, against 252 and 313 ps in release 1.4, and the strip
top's sign-off missed its route to ``u_port3/scan_en`` by 62 ps at
800 ps.

The partition flow therefore adds its own bound. Once the constraints are
read again on the tree, the clock tree stage sets a maximum delay of
``SCAN_ENABLE_FLOW_BOUND`` from ``scan_en`` (``flow/auth_port/config.mk``
and ``narrow.mk``), and the setup repair, the Vt recovery and the hold
repair of that stage and of the global route work to it. The bound is
430 ps in the strip and 480 ps in the derivative. 480 ps is release 1.4's
slowest ``scan_en`` path in the partition, 417 ps at SS, with its flop's
setup time. The strip top reaches ``u_port3``'s pin in about 400 ps at SS,
and the period less that route and the memories' setup bounds the
partition's path to its memories, so the strip keeps about 430 ps for it.
With 480 ps the strip partition of the mended RTL slowed its tree until
the arc read 273 ps, and the strip top missed that route by 25.7 ps (run
record "Mended RTL after release 1.5"). The derivative top reaches its
pins in about 310 ps. The bound stands in the flow's constraint files from
``4_cts.sdc`` on and in the ``abstract.sdc`` from which the views are
written. Sign-off and the hand-off constraints keep the partition's
595 ps. The final views' ``scan_en`` setup arcs read 245.2 ps (strip) and
268.3 ps (derivative) at the first entry of their tables at SS.

The repairs after the tree also leave the net of the ``scan_en`` port
alone (dont-touch on the net). The port must meet logic through a buffer,
and the first stitch puts the clock gates' test enables and the memories'
hold-off logic behind ``scan_en_chain_logic_buf``. In one build the setup
repair's buffer removal took that buffer out and put the test enables of
two clock gates (``u_collect.g_lane[0].u_lane.u_product_gate.u_icg`` and
the same gate of ``g_lane[1]``) on the port. Sign-off's electrical check
then failed ("port_buffers: 1 ports meet logic with no buffer or pad
between: scan_en"). The buffers behind the port stay free to size. A
dont-touch on the logic buffer itself was tried instead, but it froze the
buffer at ``BUFx2`` and slowed the tree, so it was dropped.

Cells that keep their Vt
~~~~~~~~~~~~~~~~~~~~~~~~

The Vt recovery (see "Threshold voltage recovery") leaves two more groups
of cells at their Vt from release 1.5 on:

* Every cell that drives a memory input pin. The memories' views allow
  227 ps of input slew, and the wrappers' enables come from small gates
  over long wires, so a slower Vt there can break that limit.
* Every cell in an output port's cone, traced back from the port through
  logic to the registers that launch it, those registers included.

The output cones are kept because the partition's own output budget at
800 ps, 494 ps, leaves the top less than the arcs that a recovery in the
partition may produce. In one build the egress arcs of the strip
partition's view grew by up to 52 ps against release 1.4. The flop
``u_egress.tx_data[51]`` had taken RVT, with 151 ps from clock to output
against 109 ps for LVT, and its port buffer had also taken one Vt higher.
The strip top then missed its 444 ps output budget by 33 ps on the flow's
extracted timing. With the cones kept, the final strip partition's egress
arcs reach 425.1 ps at the first entry of their tables at SS, against
402.4 ps in release 1.4. The flow's extracted timing of the final strip
top still reads a miss on the egress outputs at 800 ps, which the run
record "Scan order by clock leaf" gives in its section "Closure after the
restitch".

Memory pin buffers
~~~~~~~~~~~~~~~~~~

The repairs do not hold a macro's input pins to the 227 ps of slew that
the memories' views allow. Hold buffers in front of the pins used to keep
those wires short. With fewer of them, a ``NOR2xp33`` reached the write
enable of ``u_seqcnt`` over a long wire with 503 ps of slew. That slew
also slowed the ``scan_en`` arc, whose endpoint is a memory enable.

After hold repair at the clock tree stage, the flow reads the slew at SS
of every memory input pin but the clock on the placement estimate. Each
pin over ``MEMORY_PIN_SLEW = 227`` ps gets a ``MEMORY_PIN_BUFFER``
(``BUFx6f`` LVT) beside its driver. The driver then sees a short wire,
and the buffer drives the long one. The buffers are named ``memory_pin_buf`` followed by a number.
The clock tree stage placed 84 of them in the final strip partition and
222 in the derivative's.

These buffers are slew repeaters, not hold buffers. ``make hold-classes``
does not count them, and the hold-buffer figures of release 1.5 leave
them out. They are included in the cell counts and areas below.

Ingress wires at the tops
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's timer counts an ingress port's input delay from a reference
register that it chose when the constraints were read on the tree. That
choice puts the partitions' ingress pins 2.6 to 16 ps nearer their hold
than sign-off does (run record "Hold-buffer baseline", section
"Partition inputs of the derivative top"), and the hold repairs on
estimated wires met the difference with buffers. In one build the strip
top put 652 hold buffers on its ingress wires, between the port buffers
and the partition pins. Two of them on ``rx3_bytes[1]`` cost the top its
setup at 800 ps by 0.2 ps, and with the buffers in front of the port
buffer instead it missed by 4.6 ps.

Each top therefore keeps its short ingress wires, from each port through
its fixed port buffer to the partition's input pin, out of the hold
repairs on estimated wires (dont-touch on both nets). A wire is kept when
it reaches one partition and the half perimeters of its two nets add up
to at most ``INGRESS_WIRE_SPAN = 30`` um (``flow/grebe_auth/config.mk``).
A wire that runs along the top to a far partition or to more than one
needs the repairs' buffers for its slew. A build that kept all 1,137
ingress wires out left ``test_mode``'s wire to the four partitions
unbuffered, and sign-off's electrical check read 1.68 ns of slew on 11
of its pins against 0.32 ns. In the final layouts each top keeps 1,136
wires out. The wires from the partitions' outputs to their port buffers
were already kept out (top floorplan section). The route stage's check on routed wires
(``route_hold.tcl``, ``ROUTE_HOLD_MARGIN = 10`` ps) still times every
partition input. Where one still reads below the margin, it lifts the
wire's dont-touch and puts a buffer in front of the pin, named
``route_holdN``.
In the layouts of commit 210dffa it buffered 325 partition inputs of the
strip top and none at the derivative top, and in the released strip top
147 (see below). ``make hold-classes`` counts these buffers with the rest.

Strip top clock balance
~~~~~~~~~~~~~~~~~~~~~~~

On the layouts of commit 210dffa the strip top's earliest registers stood
21.5 ps before the partitions' register window at SS, against the 20 ps
share of the skew budget (14.5 ps at TT, 5.8 ps at FF). The tree stage's
estimate had put the top's registers within 11.8 ps of each other at SS
(478.2 to 490.0 ps), and the partition pins' chains were chosen on it,
but on sign-off's parasitics they spread 39.1 ps (442.1 to 481.3 ps):
along the 744 um band the routed trunk reaches the registers near the
clock port well ahead of those at the far ends. The derivative top met
the same effect with a leaf balance after routing (section "Top clock
leaves"), and the strip top now takes it too (commit 00f0b83): a leaf
with a register more than 30 ps (SS, late) or 24 ps (FF, early) ahead of
the latest top register gets one ``BUFx4_ASAP7_75t_L`` between it and its
registers, timed on the open extraction that gives sign-off's
parasitics, and hold into the delayed registers is repaired to 5 ps. The
route stage's check of the partition inputs then reads the same
extraction.

In the released strip top the balance delayed 16 of 176 leaves and its
hold repair added 38 buffers. The route stage's check, no longer on the
session's own extraction, buffered 147 partition inputs instead of 325, so
the top's hold buffers fell from 746 to 606. The flat skew check reads
the top's registers 12.2, 9.6 and 4.7 ps outside the partitions' window at SS, TT and
FF.

Final layouts
~~~~~~~~~~~~~

``make hold-classes`` on the final layouts of every level, with the
cells and standard-cell area (fill, decap and taps left out) against
release 1.4's:

.. list-table::
   :header-rows: 1

   * - level
     - hold buffers, release 1.4
     - aim
     - hold buffers, release 1.5
     - cells, release 1.4 and 1.5
     - area (um2), release 1.4 and 1.5
   * - strip partition
     - 3,213
     - 1,606
     - 1,390
     - 36,910 and 34,913
     - 5,334.1 and 5,191.7
   * - strip top
     - 1,944
     - 972
     - 606 (459 ``holdN``, 147 ``route_holdN``)
     - 20,230 and 19,075
     - 2,714.8 and 2,629.4
   * - derivative partition
     - 2,785
     - 1,392
     - 891
     - 36,567 and 34,726
     - 5,326.8 and 5,196.7
   * - derivative top
     - 2,729
     - 1,364
     - 343
     - 26,001 and 23,742
     - 3,208.9 and 3,048.8

Every level meets its aim with fewer cells and less area. The
partitions and the derivative top are the layouts of commit 210dffa, the
strip top that of commit 00f0b83. The split by class is in the run
records "Scan order by clock leaf" (section "Closure after the restitch")
for the partitions, "Hold-buffer recovery sign-off" for the derivative top
and "Release 1.5" for the strip top. The sign-off of these layouts is in
"Results of release 1.5" below. The partitions' cells leak less at SS
than in release 1.4 (strip 0.193 against 0.273 mW, derivative 0.216
against 0.233 mW, ``make power-units`` at 888 ps), while both tops leak a
little more.

What the checks cover
~~~~~~~~~~~~~~~~~~~~~

The scan shift simulation (``make netsim``) traces each chain from the
routed netlist and runs without delays. It checks each chain's order as
traced, its length and its polarity, but not its hold, since a hop that
misses hold at FF still shifts correctly there (design review, row R-3).
Hold at FF and setup at SS of every hop are sign-off's shift-mode timing,
the ``slack`` check in mode ``shift`` at SS and FF of all six
configurations. ``make hold-classes`` on each final layout gives the
count by class against the aims above. Its bad-input case, ``make
hold-classes-bad``, runs it on the level's floorplan DEF, which holds
neither ``holdN`` nor ``route_holdN`` cells, and passes only when it
stops there ("no instance named holdN or route_holdN").

The floorplan check traces the chains on the placed design, before the
restitch, so in CI it sees the first stitch only. The restitch itself
stops the clock tree stage when a scan port has no net, or when a chain
does not reach its ``scan_out`` port, has no flop or runs past the limit.

Results of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Whole sign-off runs with ``--record`` on the final layouts (the
partitions and the derivative top of commit 210dffa, the strip top of
commit 00f0b83) gave SIGNOFF PASS in all six configurations, and the
shift-mode ``slack`` items passed in each. The change stage's two
configurations passed too, on the new strip top and the stage's one-gate
test change. ``make signoff`` on a clean clone of the release commit
73d3aec rebuilt all four DEFs equal to these and gave SIGNOFF PASS in
all six configurations again, and ``signoff run --release`` passed in all
six (run record "Release 1.5").

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power in the traffic window (mW), release 1.4 and 1.5
   * - ``auth_port``, 888 ps
     - +110.1
     - +8.6
     - 34.57 and 34.295
   * - ``auth_port_1250``, 800 ps
     - +23.9
     - +8.6
     - 38.35 and 38.041
   * - ``auth_port_narrow``, 888 ps
     - +40.7
     - +9.7
     - 34.98 and 34.881
   * - ``grebe_auth``, 888 ps
     - +50.9
     - +8.89
     - 165.22 and 164.25
   * - ``grebe_auth_1250``, 800 ps
     - +19.7
     - +8.89
     - 183.18 and 182.11
   * - ``grebe_auth_narrow``, 888 ps
     - +37.7
     - +6.5
     - 167.71 and 167.34

Flat timing through the hierarchy, with the port budgets counted from the
reference register's mean arrival (commit 3717dcd), passed in both
products: the strip +76.4 ps of setup at SS and +8.6 ps of hold at FF at
888 ps, +5.7 ps of setup at SS at 800 ps, and the derivative +48.5 ps and
+8.6 ps. On the same check release 1.4 read +7.1 ps (strip) and +10.0 ps
(derivative) of flat hold at FF. The strip's flat setup at 800 ps fell
from +32.7 ps to +5.7 ps on the egress outputs, where the partition's
egress arcs reach 425.1 ps against 402.4 ps in release 1.4 (see "Cells
that keep their Vt"). The strip's skew shares are met at SS, TT and FF,
with its top's registers 12.2, 9.6 and 4.7 ps outside the partitions'
window (see "Strip top clock balance"). The IR sums passed (strip 1.865%
and 1.762% at 888 ps, 2.070% and 1.954% at 800 ps; derivative 1.482% and
2.525%).

Four targets stay open, each in ``signoff/pending`` with its figure:

* The strip partition's ``u_power[3]`` clock stands 30.1 ps ahead of the
  earliest register at SS, against the 30 ps memory share (11.0 ps at
  FF). The memory clock aim reaches the top of the lead range, 22 ps on
  the global route estimate, and the extraction read this memory 13.5 ps
  earlier than the tree stage's estimate of 16.6 ps, more than the 8 ps
  that the range keeps for it. The derivative partition's ``u_power[0]``
  reads 25.4 ps, and its clock check passed.
* The derivative top's registers stand 27.5, 27.2 and 24.8 ps after the
  partitions' window at SS, TT and FF, against the 20 ps share. Its leaf
  balance after routing delayed 77 of 163 leaves, after the partition
  pins had been chosen on the tree stage's estimate.
* Both tops' cells leak a little more at SS than in release 1.4 (0.5940
  against 0.5933 mW at the strip top, 0.8488 against 0.8136 mW at the
  derivative's), against the aim of lower at each level. Both hold more
  SLVT cells, while the cells that they lost are mostly LVT hold buffers.
  The partitions leak less (strip 0.193 against 0.273 mW, derivative
  0.216 against 0.233 mW).
* The derivative partition's 702 spares, unchanged, are 2.02% of its
  fewer components, above the 2% band.

One trial on a copy of the release was made for each open item, and one
for the strip top's skew share, which closed it (run record "Release
1.5", section "Trials on the open items"). Capping the memory clock aim
at 18 ps met the memory share (23.7 ps) but took 1,640 hold buffers in
the strip partition, over its aim. A dense spare grid of 14 x 14 um gave
the derivative partition 1.65% of spares with 1,138 hold buffers, within
its aim, and is the tested fix for the next release of the derivative.
Choosing the derivative top's partition pins later overshot, and left its
registers 32.1 ps before the window at SS.

The run records "Hold-buffer recovery sign-off" and "Release 1.5" give
the runs, the hold buffers by class, the release runs, the DRC draws and
the rebuilds of the earlier releases.

Results of the mended RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts of both products were drawn again from synthesis on the
mended RTL of commit 44bf470 (see "RTL freeze and outline"), with the
strip partition's ``scan_en`` bound at 430 ps (see "Scan enable tree of
the partitions") and the tops' setup repair on the routed wires (see "Top clock
leaves"). Whole sign-off runs with ``--record`` gave SIGNOFF PASS in all
six configurations and in the change stage's two (run record "Mended RTL
after release 1.5").

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS (ps)
     - hold at FF (ps)
     - power in the traffic window (mW), release 1.4 and now
   * - ``auth_port``, 888 ps
     - +99.6
     - +5.98
     - 34.57 and 34.520
   * - ``auth_port_1250``, 800 ps
     - +11.6
     - +5.98
     - 38.35 and 38.229
   * - ``auth_port_narrow``, 888 ps
     - +31.0
     - +9.91
     - 34.98 and 35.002
   * - ``grebe_auth``, 888 ps
     - +29.0
     - +8.31
     - 165.22 and 165.14
   * - ``grebe_auth_1250``, 800 ps
     - +21.9
     - +8.31
     - 183.18 and 182.83
   * - ``grebe_auth_narrow``, 888 ps
     - +12.2
     - +10.58
     - 167.71 and 167.74

Flat timing through the hierarchy passed in both products: the strip
+106.7 ps of setup at SS and +6.0 ps of hold at FF at 888 ps and +18.7 ps
of setup at 800 ps, the derivative +11.6 ps and +9.9 ps. Every skew share
is met in both products at SS, TT and FF: the memories stand at most 21.6
ps (strip) and 24.9 ps (derivative) ahead of the earliest register at SS,
and the tops' registers 1.1 and 16.5 ps outside the partitions' window. The
strip partition's clock check passed with ``u_power[1]`` 22.6 ps ahead.
The IR sums passed (strip 1.888% and 1.735% at 888 ps, 2.093% and 1.922%
at 800 ps; derivative 1.601% and 2.632%). The cells leak less at SS than
in release 1.4 at every level (strip partition 0.192 mW, strip top 0.575
mW, derivative partition 0.166 mW, derivative top 0.749 mW). The hold
buffers stay within release 1.5's aims: 1,298 and 410 in the strip, 1,021
and 540 in the derivative.

Two items stay open, each in ``signoff/pending``. The derivative
partition's 702 spares are 2.01% of its components, above the 2% band,
and the derivative's power in the traffic window is 167.74 mW against
release 1.4's 167.71 mW, which release 1.5's aim of no more misses by
0.03 mW.

Scan and clock gating
---------------------

Every flip-flop but the reset synchronizers' first two stages is a mux-D
scan flop. Chains hold flops of one clock domain, at most 600 each, and
are stitched by location after the first global placement and again by
clock leaf after the clock tree (see "Hold-buffer recovery"). No chain
ends on a synchronizer's first stage. The partition has 12 chains. The top has
60 scan ports, 48 of them the partitions' chains, 10 for its core-clock
registers and 2 for its fabric-clock registers. Clock gates are the kit's
integrated clock gate behind the ``clock_gate`` wrapper, with ``scan_en``
on its test enable, so every register behind a gate is clocked in shift.

The six memory gates of each partition are the exception. Their test
enable is tied low, and their enable is the macro's ``ce`` alone, so a
memory's clock may stop in shift. No flop sits behind them, and the
wrapper holds the macro's ``ce_in`` and ``we_in`` off while ``scan_en`` is
high, so no memory access happens in shift either way (see "Power
recovery").

RTL freeze and outline
----------------------

The RTL of the current layouts is that of commit 44bf470. It mends two
faults of release 1.5's RTL (design review, cases A-1 and A-2): the
collector reads a frame's powers only once its second block is in its
buffer, and the slave holds install busy two fabric cycles. The RTL of
releases 1.3 to 1.5, for both speed grades, is that of commit 13948a5.
It differs from release 1.2's in the memory wrappers alone: each partition
memory's clock is gated by the macro's own enable, and the top's
statistics banks keep a free clock (see "Power recovery"). The locked
testbench passes on it at both grades, with the same three surviving
mutants. The RTL of release 1.2 is that of commit 156a9a6. The first freeze, at commit 9c36e47, was reopened once for two
fixes that a reading of the hand-off found: every SRAM is held off while
``scan_en`` is high, and a ``KEY`` write is held two cycles so that a
fabric reset drops it (design review, rows H-1 and H-2). That gave commit
935e404, the RTL of releases 1.0 and 1.1.

Release 1.1 carried one engineering change, the RTL patch of commit
efa4a82 with the bench patch of commit 406f31f (design review, row E-1).
Its reason is a defect at the fabric reset: the reset synchronizer's first
retiming flop may take an assertion that falls in the setup window of the
edge ending a ``KEY`` or ``INSTALL`` data phase one edge late, and the
two-cycle hold then stores the junk word or starts an install with it. The
patch gates the key stores and the install request with that first
retimed stage as well. The price is the fabric cycle after the data phase:
a ``KEY`` write or an install whose reset falls in that cycle, which
release 1.0 always took, is now dropped unless the stage takes the reset
late (the interface gives the outcome of each cycle). In release 1.1 the
change was drawn on the routed base top in metal alone, on spare cells,
while ``rtl/`` stayed at 935e404.

Commit 156a9a6 folds that patch into ``rtl/`` (``reset_sync``,
``ahb_slave`` and ``grebe_auth``) and the bench patch into the testbench,
whose late-edge runs are now part of every bench run. The layouts of
release 1.2 are built from this RTL, so they carry the change in their
own logic and not as a metal fix. No RTL change was made for the
1.25 GHz grade. The partition's RTL is the same as at 935e404.

The engineering change stage stays in place for the next change:

* ``eco/eco.mk`` applies the patches listed in ``ECO_PATCHES`` (none in
  releases 1.2 and 1.3) in order to a copy of ``rtl/`` and ``tb/`` under
  ``build/eco/src``, and ``make eco-bench`` runs every bench run on that
  copy.
* ``eco/change.tcl`` says what to wire: it takes spares and attaches them.
  In releases 1.2 and 1.3 it changes nothing. ``eco/patch.tcl`` runs it on a copy of
  the routed top's final database and reroutes every net that it touched,
  and the stock flow's final report and GDS merge follow.
* ``signoff/grebe_auth_eco.toml`` signs off the changed top with the
  1.125 GHz grade's limits, a ``[frozen]`` table against the base's DEF
  (ports, pins, pin order, outline and base layers) and goals of no cell
  added, removed, resized or moved and at most 20 nets rerouted.
* ``make eco-check`` runs the stage on a scratch copy of a routed top
  twice. The empty change must give the base's DEF byte for byte, and a
  test change that moves one spare input to another tie must pass the
  frozen check with two nets rerouted.

``signoff/grebe_auth_eco_1250.toml`` is the same configuration at the
1.25 GHz grade: the grade's limits and functional constraints, the
partition's 800 ps sign-off report and the grade's power window. Its
design file is written by ``make eco-sources`` with the 800 ps core
clock, so the bench runs at 800 ps on the patched copy. ``make
eco-check`` reads each result with both configurations, and on the
release 1.2 base the test change passed the frozen check in both (run
record "grebe_auth engineering change of release 1.1", section "The stage
check at the 1.25 GHz grade").

``TOP_LEVEL=grebe_auth_eco`` points the project's own checks and the
hand-off at a changed top.

The outline that the partitions' 52% start utilization gave at the first
freeze is the goal for ``die_area_um2`` of each level, and it did not
change:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die area (um2)
     - core (um)
     - core area (um2)
   * - ``auth_port``
     - 158.868 x 110.7
     - 17,587
     - 157.788 x 109.62
     - 17,297
   * - ``grebe_auth``
     - 744 x 124
     - 92,256
     - 742.932 x 123.12
     - 91,470

The partition's synthesized cells take 4,422.4 um2 of its 8,507.7 um2 of
placeable rows (51.98%). The strip holds the four partitions in a row
with 4.33 um channels and the bus band above them, under the third bump
row.

.. include:: plan/verification.rst
