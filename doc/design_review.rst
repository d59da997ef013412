Design review
=============

The plan was reviewed before design work from the requirements and the
plan alone, by working concrete cases through it, and each fault was
reported with its failing case. A second review
of the plan added the cases R2-1 to R2-5, design work the cases D-1 to
D-3, a reading of the signed-off hand-off the cases H-1 to H-6, the
engineering change of release 1.1 the cases E-1 and E-2, and a review of
the 1.25 GHz speed grade's plan against the budgets of release 1.1 the
cases G-1 to G-4, a review of the power recovery plan of release 1.3
the cases P-1 to P-3 (see Power recovery), and a review of the plan of
release 1.4's narrow-slot derivative the cases N-1 to N-4 (see Narrow-slot
derivative), and a review of the hold-buffer recovery plan of release 1.5
the cases R-1 to R-3 (see Hold-buffer recovery), and a reading of release
1.5's RTL against the interface specification the cases A-1 and A-2 (see
RTL reading after release 1.5). The table gives each case, its severity, the fix or the
reason for none, and the test or run that covers it. Bench runs are named
by their plusargs (see the verification section of the specification).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A forged frame far ahead of the committed T takes a pending entry;
       a genuine frame just above T then looks too old and is dropped,
       although the forged frame fails its tag. One forged frame every few
       cycles blocks an association.
     - high
     - The header merge gives only an early class. The commit re-checks
       the sequence number against the committed state in frame order, and
       a frame that fails its tag writes nothing.
     - bench ``test=window``: forged frame ahead at distances 0, 1, 127,
       128, 129 and 2^31
   * - 2
     - Frame A commits, its entry leaves, and a replay of A reads the SRAM
       before A's write lands and looks the table up after the entry left:
       it sees neither and passes.
     - high
     - An entry retires only after its write has landed and after every
       header check that read the SRAM before that write has taken its
       snapshot. The exact cycle is in the partition section.
     - Murphi pipeline model; bench ``test=replay``: replay at -3 to +3
       cycles around a commit
   * - 3
     - A rekeyed association's clear is undone by an old-key frame that
       commits afterwards from the cleared state, so every new-key frame
       is too old. A clear between a commit's read and write is undone the
       same way.
     - high
     - A clear makes the association's in-flight frames stale; a stale
       commit writes and forwards nothing. A clear never lands inside a
       commit's read-modify-write, and follows the last power word.
     - bench ``test=install``: install in each cycle of an in-flight
       frame; clear with the table full of that association
   * - 4
     - ``tx`` has no backpressure, so frames reach the fabric buffer before
       their verdicts. A core reset alone cancels those verdicts and the
       buffer pairs later verdicts with old frames. A window write that
       lands after its verdict can be lost by a reset in between.
     - high
     - ``verdict_flush`` is registered and high in reset; the buffer drops
       every frame without a verdict. ``tx_valid`` is low in reset. The
       window and count write lands no later than the verdict.
     - bench ``test=reset_core``: core reset in each cycle of a frame and
       of a commit
   * - 5
     - With a checkerboard bump map a strap under a bump column would join
       VDD and VSS; with half-height straps the top dropped about 2.7% at
       the virus power, over the whole 2.5%.
     - high
     - The bump map alternates along each row and the rows match, so each
       column is one rail with a continuous M9 strap. The limit is split
       2.1% top and 0.4% partition at the virus power.
     - run: top IR analysis at trial placement, partitions as current
       sources
   * - 6
     - At 140 x 100 um a partition starts at 56%, and its rows beside
       the macro halos at 71%; a 13 um channel cannot hold two lanes. Met
       by delay buffers alone, fakeram hold would cost about 3,800 buffers
       a partition.
     - high
     - Utilization counts placeable rows; the partition is about
       154 x 106 um with one lane a channel; the strip is about
       732 x 122 um; macro clock pins on an earlier tap.
     - run: trial synthesis area and trial placement (utilization check,
       congestion map, hold buffer count)
   * - 7
     - A frame of 6 ciphertext beats has groups of 4, 4 and 1, so two
       groups stand ahead of the length block, and a skid that lets a full
       group queue adds more.
     - medium
     - The ingress refuses the ICV beat, and any beat of the next frame,
       while the collector holds a full group that has not started.
     - bench figure ``verdict_cycles`` with that frame under backpressure;
       goal of at most 28
   * - 8
     - An AHB read of a count while the core is in reset waits forever; a
       port pattern that fills one bank every cycle starves AHB reads.
     - medium
     - A synchronized core-reset status gives an immediate ERROR; an AHB
       read goes ahead of the next read-modify-write; after a fabric reset
       the fabric side waits for the acknowledge to fall.
     - bench ``test=reset_ahb`` and ``test=stats``: AHB access in each
       cycle around a core reset and in the first cycle after each reset;
       the bank pattern 0, 3, 2, 1 with reads
   * - 9
     - A 64-bit count read as two words tears when a carry out of bit 31
       lands between the reads.
     - medium
     - Reading word 0 snapshots the whole entry; the other words come from
       the snapshot.
     - bench ``test=stats``: read across a carry out of bit 31
   * - 10
     - A lane over its planned size would push the sizing rule to 3 lanes,
       leaving a power macro unused and halving the rate of minimum frames.
     - medium
     - LANES stays 4; the first synthesis measures the count and the
       planned size is corrected instead.
     - run: first synthesis, instance count against 25,000
   * - 11
     - Traffic alone keeps the statistics banks busy only a quarter of the
       cycles, so a power analysis from the virus activity understates the
       top.
     - medium
     - The requirements' macro power is added to every macro; the
       specification states the bank rate that the virus reaches.
     - run: power and IR sign-off
   * - 12
     - A skew budget of partition pins plus partition inside leaves out
       the top's registers and the gap between an abstract's clock latency
       and the routed partition's.
     - medium
     - Budgets at SS and FF between partition pins, inside a partition and
       top to partitions, balanced on the routed partition's views.
     - run: ``make flat-skew`` through the hierarchy, 53.6 ps at SS, 44.6 ps at TT and 40.7 ps at FF on
       partition run 9 and top run 21 (run record "grebe_auth sign-off
       runs")
   * - R2-1
     - A frame whose header check precedes a clear but whose first group
       uses the new powers passes with a good tag; its commit is stale and
       writes nothing, so a copy of it passes again later.
     - high
     - Every stale commit gets a failing verdict with code 0, whatever its
       tag, and writes and counts nothing. Stated in the interface
       document, the reference model and the Murphi models.
     - bench ``test=install``
   * - R2-2
     - After a core reset the cipher block offers the mask of a frame that
       the partition forgot, so every later frame is paired with the wrong
       mask.
     - high
     - ``verdict_flush`` goes to the parser and the cipher block too; both
       discard every frame begun before it fell, with its mask, and resume
       at the next frame.
     - bench ``test=reset_core``, with source models that keep their
       queues across the reset
   * - R2-3
     - An asynchronous reset assertion reaches synchronous-reset logic at
       the top, so some install-engine flops take the reset value and
       others the next state, and a wrong power write or clear reaches the
       SRAM.
     - high
     - ``reset_sync`` passes its output through two plain flops, so both
       edges are synchronous; the minimum reset length includes them.
     - timing: the retimed reset is an ordinary synchronous path; bench
       ``test=reset_both`` at minimum length
   * - R2-4
     - Nothing initializes the statistics memories, so the first count of
       an association is random, and a reinstalled index continues the old
       peer's totals.
     - medium
     - Each install zeroes the association's statistics entry through the
       same event queue, after the port's queued events and before the
       install reports completion.
     - bench ``test=stats``: counts after install from random memory
       contents (gate-level runs start memories random)
   * - R2-5
     - An early macro clock of 50 ps on top of 35 + 25 + 30 ps breaks the
       100 ps skew limit.
     - medium
     - The budget counts from the earliest macro pin: 30 + 25 + 20 + 20
       = 95 ps at SS and FF; macro hold beyond the 30 ps offset is met by
       delay cells.
     - run: ``make flat-skew``; the memories lead the earliest register by 10.8 ps at SS, within 30, and every share is met at SS, TT and FF, with a total of 53.6 ps at SS (partition run 9, top run 21)
   * - D-1
     - The plan merges each header read with a snapshot of the pending
       table's unverified entries. Once every commit re-checks the frame
       against committed state in frame order (finding 1), that merged view
       can only predict, and no output depends on it.
     - low
     - The snapshot merge is not built. A frame's replay check is made at
       its commit, which is granted no earlier than four cycles after the
       previous commit, after that commit's write has landed, so a
       minimum-size frame that follows the previous frame of its
       association at once is judged against that frame's update. The
       header read gives a closed early class (already replayed or too
       old), whose commit touches only the sequence and count macro. The
       Murphi pipeline model checks the order.
     - Murphi pipeline model; bench ``test=frames`` (back-to-back minimum
       frames of one association) and ``test=replay``
   * - D-2
     - The first synthesis gives the partition 4,386 um2 of cells, 25% over
       the plan's 3,500, so at 52% it needs a 166 x 107 um outline. Four of
       them, three channels and the 67 um of statistics banks need about
       789 um, and the 6:1 strip under 125 um allows 749. The band also
       carries about 620 wires where it meets the west region, against
       about 440 horizontal tracks in 15.9 um, and the global route of the
       top overflowed there by 144%.
     - high
     - The install bus carries a power word as four 32-bit beats and the
       count response returns the count word as four 16-bit beats, which
       takes about 290 wires out of the band. The partition is made taller
       and narrower (at most 111 um high), the band thinner, and the
       channels 4.3 um, so the strip stays 744 x 124 um.
     - runs: partition placement at 52% and the top's global route
   * - D-3
     - With the test ports on the west edge, the 96 scan wires of the
       partitions' chains run the length of the band beside the install and
       statistics buses, and the chains of ``u_port3`` end 620 um from their
       pins, so their functional port budgets miss by up to 440 ps. A band
       thin enough for a partition at 52% can't hold those wires.
     - medium
     - The scan ports of partition p's chains stand on the south edge under
       partition p, beside its ingress pins, and the partition has its
       ``scan_in`` and ``scan_out`` on its south edge. The top's own chains,
       ``scan_en`` and ``test_mode`` stay on the west edge.
     - run: top placement (scan port slack, band global route)
   * - H-1
     - The SRAM wrappers pass ``ce``, ``we``, ``addr`` and ``wdata``
       straight to the macro. In shift these follow scan flops, so all 28
       SRAMs read and write random addresses for the whole shift: a scan
       test destroys the memories' contents, shift power includes memory
       power that no budget holds, and capture sees memory outputs that
       nothing controls.
     - high
     - Both wrappers hold ``ce`` and ``we`` low while ``scan_en`` is high,
       so both levels get it (RTL freeze commit 935e404). The interface's
       test section states the rule. The partition puts the hold-off logic
       behind a buffer of its own on ``scan_en``, and the top bounds the
       route of ``scan_en`` by the memories' clock latency, since the
       memory enables now set the partition view's ``scan_en`` setup time.
     - netlist scan shift of both levels: every macro's enables must be 0
       at each shift edge; it failed on every macro of partition run 8 and
       top run 20, and passes on partition run 9 and top run 21; ``make
       scan-sim-bad-macro-auth_port`` fails on a copy with one macro
       enabled
   * - H-2
     - A ``KEY`` write whose address or data phase is under way when
       ``fabric_rst_n`` falls still stores ``ahb_wdata``, which a master
       that is reset at once no longer drives validly, although no port
       may accept a transfer while the logic behind it is in reset.
     - medium
     - A ``KEY`` write is held two cycles after its data phase, as the
       ``INSTALL`` write was, and reaches its register only while the slave
       is out of reset, so a reset that the master saw before the data
       phase ended drops it. The interface gives the outcome.
     - bench ``test=ahb``: a fabric reset at 22 points across a write of
       each key, with the master driving junk from the reset; 96 misses in
       each AHB run on the old RTL, none now
   * - H-3
     - The data flow of the specification says that the header fetch takes
       a snapshot of the pending table and that a frame sees the earlier
       frames' unverified updates, while the partition section and D-1 say
       that no merge is built.
     - medium
     - Every document now says what is built: the replay check is made at
       the commit against committed state, and commits run in frame order
       after the previous write has landed. The README lists this as a
       departure from the requirements' merge, with its reason.
     - Murphi pipeline model; bench ``test=frames`` and ``test=replay``
   * - H-4
     - The flat core skew met the 100 ps limit, but at SS the top's
       registers lay 37.7 ps outside the partitions' window and the
       partition pins spread 23.8 ps, against 20 ps shares of the
       specification's own budget.
     - medium
     - The top's tree is built to the partitions' insertion delay: each
       partition pin gets the chain of leaf-size buffers that brings its
       registers, by the latency that its views give, nearest the mean
       arrival of the top's registers at SS and FF. The builder estimates
       clock wires at M4's figures, as routed.
     - run: ``make flat-skew`` on partition run 9 and top run 21, which
       reports each share (at SS the top's registers lie 11.9 ps outside the partitions' window and the partition pins spread 15.9 ps, at FF 8.6 and 6.9 ps, all within their 20 ps shares; the total is 53.6, 44.6 and 40.7 ps at SS, TT and FF)
   * - H-5
     - Flat timing, the only check of paths across the partition boundary
       on real wires, read the flow's extraction for both corners and
       skipped the typical corner.
     - medium
     - Flat timing reads the SPEFs that sign-off extracted for each level
       at SS, TT and FF, in both modes, with netlists written from the
       DEFs that sign-off read, and fails on a stale or missing SPEF.
     - run: ``make flat-timing`` on partition run 9 and top run 21
       (setup +55.6 ps at SS and +172.7 ps at TT, hold +3.5 ps at FF, in both modes, no endpoint failing); ``make flat-bad``
   * - H-6
     - The README gives each level's share of the IR budget but not the
       requirement's figure, the drop on each rail at 1.2 times the virus
       power against 3%, and the top's share has 0.12 points left.
     - low
     - ``make ir-total`` adds the top's drop where each partition is fed
       to the partition's own and scales by 1.2. The top's analysis draws
       each partition at one node tied to the middle of its M6 straps,
       which concentrates its current between two bump columns of the
       rail, where the map peaks. The top's M8 mesh, the only layer that
       carries the current sideways to the columns, takes M8's widest
       wire.
     - run: ``make ir-total`` on partition run 9 and top run 21 (2.441% on VDD at ``u_port0`` and 2.221% on VSS at ``u_port1``, against 3%; the top's share 1.887% against 2.1%);
       ``make ir-total-bad``
   * - E-1
     - A fabric reset that falls in the setup window of the edge ending a
       ``KEY`` or ``INSTALL`` data phase can be taken by the reset
       synchronizer's first retiming flop one edge late. The write is held
       two cycles only, so the junk word that the reset master drives is
       stored, or starts an install of another association.
     - high
     - The AHB slave gates the key stores and the install request with the
       first retimed stage as well as the second (``eco/rtl.patch``),
       drawn on spare cells of the routed top in metal alone. A write whose
       reset falls in the cycle after its data phase, which was taken
       before, may now be dropped; the interface states it.
     - run, release 1.1: ``make eco-bench-base`` (the late-edge runs
       failed on the base RTL with 12 misses each), ``make eco-bench``
       (every run passed on the patched sources), sign-off of
       ``grebe_auth_eco`` with ``frozen`` against top run 22. Release 1.2
       folds the patch into ``rtl/`` (commit 156a9a6), and the late-edge
       runs (``+test=ahb +reset_late=1``) are part of every bench run.
   * - E-2
     - The layouts carry no spare cells, so any fix after the base layers
       are frozen needs a new base.
     - medium
     - Both levels get groups of tied-off spare cells after global
       placement, on a regular grid and denser over the control logic
       (specification, floorplan sections).
     - run: partition run 10 and top run 22
   * - G-1
     - With the crossing bound cut to 800 ps, ``scan_en`` fails at both
       levels. Release 1.1 has its whole path at 817 ps flat, a long route
       and a fanout tree with no logic to speed up, and the top's route
       bound of 800 ps less the partition's 282.7 ps memory clock latency
       misses by about 77 ps.
     - high
     - ``scan_en`` changes only while both clocks have been stopped for at
       least 888 ps, in both grades, so the grade keeps the 888 ps bound
       on crossings, resets and ``scan_en``. That is under the two
       destination cycles that a synchronizer takes at 800 ps.
     - run: ``make flat-timing GRADE=1250`` on partition run 12 and top
       run 24, ``scan_en`` to every scan flop and clock gate at 800 ps
       (flat setup +25.6 ps); sign-off ``sdc`` and ``slack`` of
       ``grebe_auth_1250`` on top run 24 (SIGNOFF PASS, ``scan_en`` route
       +19.3 ps)
   * - G-2
     - A frame of 6 ciphertext beats (groups 4, 4 and 1) waits twice for
       the previous pass's carry. A stage added to the GHASH carry loop or
       the lane's digit step adds a cycle to each pass, 27 to 29 cycles,
       and one in the replay commit gives 30, against 28.
     - high
     - The carry loop, the digit step and the replay commit get no added
       stage. They close at 800 ps by cell choice, sizing and placement.
       The release 1.1 layouts were timed at 800 ps before any change.
     - bench (locked) at 800 ps: the goal of at most 28 cycles from the
       last beat to the verdict, worst 27 cycles over all runs, in the
       SIGNOFF PASS of ``auth_port_1250`` on partition run 12 and
       ``grebe_auth_1250`` on top run 24; run: release 1.1
       layouts timed at 800 ps (run record "Speed grade 1.25 GHz")
   * - G-3
     - A fixed memory clock lead of 50 ps buys little hold, since a 47 ps
       lead at SS is 10.5 ps at FF, while every path into a memory loses
       the whole lead at SS. Run 10's worst partition path ends at
       ``u_power[1]``'s memory and would fall to about -110 ps at 800 ps.
       50 ps is also over the 30 ps memory share of the skew budget.
     - medium
     - No fixed lead. Each memory's clock arrival follows the setup slacks
       of its own paths in and out, within the 30 ps memory share.
     - run: ``make memory-report-auth_port`` on partition run 12, the
       paths into and out of each memory at SS and FF (leads -7.2 to
       +22.6 ps at SS, hold into a memory at least 12.9 ps at FF)
   * - G-4
     - Scaled port delays of 320 and 400 ps let the port parser launch
       ``rx`` data 355 ps after the edge, as the requirements allow, into
       a block signed off for 453 ps: 355 + 453 = 808 ps against 773 ps.
       The verdict misses by 44 ps the same way.
     - medium
     - The grade keeps 355 and 444 ps, which the requirements give in
       picoseconds, and the partition's port budgets are derived again
       from them at 800 ps.
     - run: sign-off of ``grebe_auth_1250`` on top run 24 (SIGNOFF PASS),
       port budgets 355 and 444 ps at the top; ``make flat-timing
       GRADE=1250`` on partition run 12 and top run 24 with the
       partition's budgets of 435 and 494 ps

Power recovery
--------------

The plan of release 1.3 (specification, "Power recovery") was reviewed
from the requirements and the whole plan by working cases through it,
with the facts it relies on checked in the released RTL, constraints and
views. The plan carries each fix, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - A memory gate held off in shift needs ``scan_en`` on its enable.
       The gate's clock runs about 85 ps ahead of its macro at SS, so the
       partition's ``scan_en`` setup rises from 232.7 ps to about 320 ps.
       The top bounds the ``scan_en`` route by 888 ps less a memory clock
       latency that leaves clock gates out, so its worst path, the route
       at +19.3 ps on run 24, falls to about -68 ps at both grades.
     - high
     - The memory gate takes the macro's own ``ce`` and no ``scan_en``,
       and its test enable is tied low. The wrapper already holds
       ``ce_in`` and ``we_in`` off in shift, so no access happens there.
     - run: whole sign-off of ``grebe_auth`` and ``grebe_auth_1250`` on
       top run 25, built on the gated partition run 13 (SIGNOFF PASS,
       ``scan_en`` route to ``u_port3`` +25.8 ps at SS in both); ``make
       flat-timing`` at both grades on runs 13 and 25 (setup +58.4 and
       +18.3 ps at SS); unit bench ``make unit-sram-gate`` (no macro
       enable and no word change in shift)
   * - P-2
     - Sign-off averages power over the whole 9,447 ns workload run, of
       which the traffic is about 3,550 ns. Gated memories would then
       show about 78 mW saved against about 58 mW in the traffic, 11 mW of
       it from statistics banks that the specification's virus keeps busy
       on every cycle, and the IR drop would read the diluted power too.
     - medium
     - Every configuration sets a power window on the traffic phase, from
       the bench's ``installs took`` line to its ``traffic done`` line.
       Release 1.2's layouts were measured again in it as the baseline.
       The statistics banks are not gated. The aim is 20% below that
       baseline at each grade.
     - run: sign-off ``power`` and ``ir`` with the window in all four
       configurations on runs 12 and 24 (run record "Power recovery",
       each memory's enable duty in the window); whole sign-off with
       ``--record`` of ``auth_port`` and ``auth_port_1250`` on partition
       run 13 (34.57 and 38.35 mW, -30.7% at each grade) and of
       ``grebe_auth`` and ``grebe_auth_1250`` on top run 25 (165.22 and
       183.18 mW, -27.1% at each grade, the top's drop 1.492% at 800 ps),
       SIGNOFF PASS in all four; ``make ir-total`` at both grades on runs
       13 and 25 (1.874% and 2.080% on VDD)
   * - P-3
     - The plan gave the window macro an earlier superset enable, but its
       enable is a register with about 550 ps of room at 800 ps. The tight
       enable is the power macros': combinational, fanned out to four
       gates, against 96.2 ps of input slack at ``u_power[1]`` at 800 ps
       on run 12, less about 87 ps of gate lead, 2 ps of setup and 4 ps
       of unshared clock variation.
     - medium
     - Each macro's own exact enable. The power macros' gate path was
       timed at 800 ps before the RTL: the strongest SLVT gate,
       ``ICGx5_ASAP7_75t_SL`` (42.3 ps of lead against 82.5 ps), leaves
       about 60 ps, so no registered look-ahead is needed. The flow fixes
       that gate beside each macro's clock pin.
     - run: gate probe on run 12's routed database at 800 ps, SS; sign-off
       of ``auth_port`` and ``auth_port_1250`` on partition run 13, memory
       gates' enables at SS at least +251.1 ps at 888 ps and +163.1 ps at
       800 ps (``u_power[3]``), hold at FF at least +84.0 ps; ``make
       flat-timing`` at both grades on runs 13 and 25 (no failing
       endpoint through the hierarchy); bench (locked) at both grades; ``make unit-sram-gate`` and ``make
       unit-sram-gate-bad``

Narrow-slot derivative
----------------------

The plan of release 1.4's narrow-slot derivative (specification,
"Narrow-slot derivative") was reviewed from the requirements, the whole
plan and the released design's floorplan, constraint and power records,
by working cases through it against the budgets. The plan and the
derivative's locked limits carry each fix, and no requirement of the
released strip was eased. The runs below are those of the derivative's
run records, and the sign-off runs are those of ``auth_port_narrow`` and
``grebe_auth_narrow``, which both ended in SIGNOFF PASS with
``--record``. The top's figures are those of its final layout (DEF MD5
82e2f797ac29fc815cfcd9b1f5534fc7, run record "grebe_auth_narrow clock
skew") unless a case names another.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - N-1
     - No 6:1 strip fits the slot. At 105 um a 6:1 strip is 630 um long,
       or 66,150 um2, and four partitions at 52% alone need about
       70,400 um2. The draft left the 6:1 target standing for the
       derivative, which could then pass only by relaxing it.
     - high
     - The slot of at most 105 x 960 um replaces the 6:1 strip for the
       derivative alone. It is the derivative's requirement, locked as the
       goals ``die_height_um`` and ``die_width_um`` of
       ``grebe_auth_narrow``. The strip keeps its 6:1 target and its check.
     - sign-off ``goals`` of ``grebe_auth_narrow`` (103 um against 105,
       924 um against 960); ``make targets PRODUCT=narrow`` (``die_height``
       and ``die_width`` pass); ``make targets-slot-bad`` on the final
       top, where a copy 110 um tall trips ``die_height`` alone, one
       970 um long ``die_width`` alone, one with ``scan_en`` 30 um off
       the north centre ``pin_sides`` alone, and the strip's check on the
       derivative ``aspect_ratio`` alone
   * - N-2
     - The draft's partition of 205 x 90 um gives about 9,150 um2 of rows,
       a start utilization of about 48.4%, outside the 52%. The macros
       with their halos stand 86.24 um tall in both outlines, so the halos
       add no area, and an 88 um core needs about 197 um of width. The
       draft also counted 19 bump columns on a die too short for the
       last one.
     - medium
     - The width is derived from the netlist's cell area at 52%, which
       gives 198.072 x 89.1 um. The bump columns are counted on the final
       length.
     - ``make targets PRODUCT=narrow``, start utilization 51.96% of
       8,536.5 um2 of rows on the derivative's partition; run record
       "auth_port_narrow floorplan" (58.8% after placement, 62 tracks of
       overflow in the kept try); 18 bump columns on the 924 um die, whose
       first outline of 922.32 um stopped at the floorplan (run record
       "grebe_auth_narrow trial placement", run 1)
   * - N-3
     - At about 103 um the 84 um statistics banks keep under 2 um of rows
       below them, where the strip's rows held the AHB-Lite slave, the
       crossing, the resets and much of the arbiter and install engine.
       The pair channels are nearly full, and a band placement of the
       install engine had overflowed by 1,861 tracks in an earlier run.
     - high
     - A logic column about 22 um wide at the west edge, with the banks
       east of it in facing pairs. The layout also holds the band over
       the partitions to 5% and the rows under them to 1% in global
       placement, so that the install engine stays west of x = 111 um.
     - trial placement and global route of ``grebe_auth_narrow`` (run
       record "grebe_auth_narrow trial placement"): overflow 4,651 tracks
       with the band at 30% (run 2), 23 with the band at 10% (run 4) and
       16 with the derivative's settings (run 8); the global route of
       the second and the final layout 149 tracks over the adjusted
       capacity, all on edges with free tracks, and no router marker
       (run records "grebe_auth_narrow to sign-off" and the runs table)
   * - N-4
     - The ``scan_en`` route to ``u_port3`` from the west edge grows by
       about 125 um, some 70 ps, and turns release 1.3's +25.8 ps into
       about -40 ps, before the wider partition's own ``scan_en`` tree
       adds to its setup arc.
     - high
     - ``scan_en`` and ``test_mode`` enter at the centre of the north edge
       beside ``core_clk``, and the feed runs both ways. The bound is
       derived again from the narrow partition's views, 888 ps less its
       earliest memory clock latency of 221.2 ps, or 666.8 ps.
     - sign-off ``slack`` of ``grebe_auth_narrow`` in both modes, the
       route to ``u_port3`` +79.5 ps against 666.8 ps (the worst) and to
       ``u_port0`` +102.0 ps; ``make flat-timing PRODUCT=narrow`` on the
       final layouts, no failing endpoint in either mode at SS, TT and FF
       (setup +41.2 ps at SS, hold +8.9 ps at FF)

The review also corrected the plan's reasoning on IR drop. The top's
peak comes from M8 carrying current sideways to bump columns of one rail,
not from the current per bump, so a narrower strip with fewer M8 pairs
was expected to raise the top's drop by about a quarter, to about 1.7% of
its 2.1% share and about 2.3% of 3% for both levels at 1.2 times. The
partition's M6 straps grow longer and fewer. Sign-off read 0.97% on VDD
and 1.94% on VSS at the top and 0.301% and 0.187% in the partition, and
``make ir-total PRODUCT=narrow`` on the final layouts gave 1.520% on
VDD and 2.556% on VSS at 1.2 times against 3%. VDD came out below the
estimate and VSS above it, because each partition's centre stands within
9 um of a VDD column and midway between two VSS columns.

Cases that held: the height (a die of 89.1 um for the partition and
about 103 um for the top), the band's tracks and its longer hops at
888 ps, the ingress fan-out of 60 to 70 um against the partition's
+109 ps, the pin pitches on both long edges, the skew shares over the
longer trunk, and the verdict latency, memory hold, layers and channels,
which the outline does not change. Of these, the skew shares held only
after a third top layout. On the second the flat check put the top's
registers 22.8 ps outside the partitions' window at TT against a 20 ps
share, because the leaf delay had timed on the router session's
extraction, which ran up to 15.8 ps early on the west trunk. With the
delay timed on the open tool's extraction against the latest top
register, ``make flat-skew PRODUCT=narrow`` on the final layouts reads
6.7, 12.6 and 14.2 ps at SS, TT and FF, core skew 64.2, 44.4 and 42.0 ps
against 100 ps (run record "grebe_auth_narrow clock skew"). Sign-off's
pending list holds no row for the derivative.

Hold-buffer recovery
--------------------

The plan of release 1.5's hold-buffer recovery (specification,
"Hold-buffer recovery") was reviewed from the requirements, the whole
plan, the released specification and run records, the scan and check
scripts and the sign-off command's help, by working cases through it in
both modes and against the budgets. The plan took up each fix, and no
requirement was eased. R-2's fix was not built in the end, and its row
gives the reason and what meets the case instead. The checks in the last
column run on release 1.5's final layouts (the partitions and the
derivative top of commit 210dffa, the strip top of commit 00f0b83), on
which the whole sign-off of all six configurations passed (run records
"Hold-buffer recovery sign-off" and "Release 1.5").

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - A lockup latch between two scan flops of ``auth_port`` fails
       sign-off's ``structure`` check in every configuration, since none
       lists a latch under ``[[allow]]``. The chain trace stops at the
       latch's D pin ("chain broken"), so the scan shift simulation of
       neither level can run. The floorplan check reports the chain as not
       reaching its ``scan_out`` and the latch as a flop without scan, and
       the hold count files the latch in no class, so the halved aims would
       be measured without it. A latch clocked from the capturing leaf only
       moves the same hold check to its own D pin.
     - high
     - No lockup latch is used. The chains are stitched again by clock
       leaf after the tree, out from the scan ports and back with each
       leaf's flops together, and the repair meets the hops that remain
       with buffers (85, 88, 120 and 122 in the scan-chain hop class of
       the final strip partition, derivative partition, strip top and
       derivative top, run records "Scan order by clock leaf",
       "Hold-buffer recovery sign-off" and "Release 1.5"). No netlist
       holds a latch, so no configuration lists one, and the chain trace,
       the floorplan check and the hold count are unchanged. Their latch
       handling and its planted-latch cases were not added.
     - sign-off ``structure`` of every configuration (passed in all six); the scan shift simulation of every chain (``make
       netsim`` passed on the 12 and 60 chains of both products); ``make hold-classes`` on the final layouts
   * - R-2
     - The derivative top's classes (1,815 + 544 + 423 = 2,782) exceed its
       2,729 hold buffers, because the 423 placed by the repair after the
       clock leaf delay sit inside the classes. Chain order moves no clock
       arrival, so the delayed leaves (38 of 168) stay, and their delay is
       added after routing. A hop into ``clkbuf_leaf_26`` (381.4 ps at its
       driver, 405.7 ps behind its delay buffer at TT) that met hold at
       stitch time becomes a hop into a leaf about 24 ps later, which only
       buffers can then mend.
     - medium
     - The 423 are treated as a cause within the classes. The plan's fix,
       the late leaves first in their chains or a lockup latch on each hop
       into one, was not built. The clock tree stage cannot tell which
       leaves the balance will delay. Its placement estimate spreads the
       derivative top's leaves over about 21 ps at SS (largest lead on the
       latest register 20.8 ps), while the routed extraction spreads them
       past the balance's 30 ps, and the leaves that lead on the estimate
       are mostly not the ones delayed. In trial 1 the balance's rule on
       the estimate picked 23 leaves and the balance delayed 30, and in a
       later build it picked none of the 36 delayed. A hop into a delayed
       leaf is instead repaired with the rest of the hold into that leaf
       by the repair after the leaf delay, at ``CLOCK_LEAF_HOLD_MARGIN =
       5`` ps on the routed wires. In the final derivative top the balance
       delayed 77 of 163 leaves and that repair placed 102 buffers
       (release 1.4 38 of 168 and 423), within a total of 343.
     - ``make hold-classes`` on the derivative top's final layout (343,
       122 of them on scan hops); sign-off hold in mode ``shift`` at FF
       of ``grebe_auth_narrow`` (+6.5 ps, passed)
   * - R-3
     - The scan shift simulation runs without delays. A hop into a leaf
       30 ps later at FF with neither buffer nor latch needs about 43 ps
       from the launching clock (the flop's 5 ps of hold, 8 ps of
       uncertainty and the 30 ps), gets about 34 ps from the flop, misses hold by about 9 ps
       and still shifts correctly in the simulation.
     - medium
     - The simulation checks each chain's order as traced, its length and
       its polarity. Hold at FF and setup at SS of the hops are sign-off's
       shift-mode timing, and the specification and the verification
       section say so.
     - sign-off ``slack`` in mode ``shift`` at SS and FF of all six
       configurations. It passed in all six, with shift hold at FF of
       +8.6 ps (``auth_port`` and ``auth_port_1250``), +9.7 ps
       (``auth_port_narrow``), +8.75 ps (``grebe_auth`` and
       ``grebe_auth_1250``) and +6.5 ps (``grebe_auth_narrow``).
       The strip's flat timing through the hierarchy also passed in
       mode ``shift`` at both grades (hold +8.6 ps at FF)

Cases that held: the class sums and the four halved aims, the power
figures in the traffic window, the 11 ps margin (4.6 + 5.7 ps), the 30 ps
memory share and the top's 20 ps share match the records. A latch
transparent while its clock is low and clocked from the launching leaf
gives half a cycle in shift and at both grades in the functional mode,
and meets its own D hold. The switch between shift and functional mode is
safe with the clocks stopped. An earlier memory clock leaves the
``scan_en`` bound as it is or looser, and the change stage's script
changes nothing on a new base.

RTL reading after release 1.5
-----------------------------

The RTL of release 1.5 was read against the interface specification's
install and ``STATUS`` rules, with both cases worked through cycle by
cycle. The RTL carries each fix, and both products were laid out again
(run record "Mended RTL after release 1.5").

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - A-1
     - A frame's beat 0 is taken, ``rx_valid`` stays low, and an install
       of its association runs to its end before beat 1. The collector
       had read the powers with beat 0 alone, so the frame is hashed with
       the revoked subkey but, its beat 1 coming after the clear's grant,
       is judged against the cleared window. A frame under the revoked
       key passes and moves T, and the genuine one fails.
     - high
     - The collector reads the powers only once the frame's second block
       (beat 1) is in its buffer, at least two cycles after beat 1 is
       taken. With idle lanes the powers still arrive in the cycle in
       which a minimum frame's group can start, so throughput and verdict
       latency are unchanged.
     - bench ``test=install`` (two held frames on each port, at both
       grades)
   * - A-2
     - A core reset cuts an install. The busy flag falls and the reset
       status bit rises at one core edge, but their synchronizers resolve
       one fabric cycle apart. Busy, held for one cycle, was clear when
       the status bit rose, so ``STATUS`` bit 2 was never set.
     - medium
     - The slave holds busy two fabric cycles after the synchronized flag
       falls.
     - unit bench ``ahb_status_tb`` at skews -1 to 2 (``make
       unit-ahb-status``, in CI and ``make signoff``); the top-level bench
       can't separate the synchronizers
