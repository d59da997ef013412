Verification
------------

The reference model and the self-checking testbench are written from the
interface document and this specification, not from the RTL. The model
checks itself against published known answers, and the testbench carries
its own GHASH and window model, so that every verdict, count and
statistics word that the design gives is compared with an independent
expectation. You run them with:

.. code-block:: sh

   make model-check
   make bench

``make bench`` builds the testbench with the RTL in ``build/bench``, runs
every entry of the run list from the project's root with
``+period_ns=0.888`` added last (``BENCH_PERIOD_NS=0.8`` runs the
1.25 GHz grade's period, as the function checks of ``grebe_auth_1250``
do), keeps one log a run and prints a summary
with the figures and the run times. A run passes when its last line is
``BENCH PASS``. Every miss prints a ``MISS`` line with the core cycle, the
port, the association and the expected and observed values, and the run
then ends with ``BENCH FAIL``. Add ``+verbose`` to a run to see each AHB
transfer.

Reference model
~~~~~~~~~~~~~~~

``model/grebe_model.py`` holds a bit-serial GF(2^128) multiply in GCM bit
order, GHASH, the four-lane unfolding with a right-aligned last group, the
frame's GHASH input (two AAD beats, zero-padded ciphertext and the length
block ``{256, 8 x octets}``) and one association's window and saturating
counts. ``model/check_model.py`` checks it against:

.. list-table::
   :header-rows: 1

   * - cases
     - source
     - what is compared
   * - GCM test cases 1 to 4
     - "The Galois/Counter Mode of Operation (GCM)", Appendix B, typed into
       ``tests/cases/gcm_kat.json``
     - GHASH and tag, plain and unfolded
   * - 1 to 13 random blocks
     - fixed seed
     - unfolded GHASH against the plain recurrence
   * - window cases
     - worked by hand from the interface document, in
       ``tests/cases/window_cases.json``
     - every verdict and the final count word

The runner was seen to fail on a copy of both case files with one digit of
a GHASH and of a count word changed (8 misses, exit status 1).

Testbench
~~~~~~~~~

``tb/grebe_auth_tb.sv`` instantiates ``grebe_auth`` as ``dut`` and reaches
only its ports. It uses no DPI, writes no file and overrides no
parameter. ``core_clk`` takes its period from ``+period_ns`` and
``fabric_clk`` runs at 2.0 ns. Both resets are held from time 0 for their
minimum lengths, and no output is judged until the core reset has acted.
Every association that a run uses is installed over AHB before its first
frame, so nothing rests on the contents of a memory at power-up.

Each port has a frame driver and a mask driver. A frame can wait idle
cycles before beat 0, stall between beats, hold its ICV back, and send its
mask early (at most one frame ahead) or only after its ICV. A frame can
also hold beat 1 back until its test releases it. Bytes past the
valid ones of the last ciphertext beat, ``rx_assoc`` off beat 0 and
``rx_bytes`` off ciphertext beats carry random values, which the design
must ignore. When ``verdict_flush`` rises, the drivers drop the frame of
which a beat was taken and restart the masks with the next frame, as the
parser and the cipher block do.

The checks, in every run:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - egress
     - each beat taken on ``rx`` is on ``tx`` at the second rising edge
       after the one that took it, with equal fields, and ``tx_valid`` is
       low otherwise
   * - verdicts
     - one per frame, in frame order, ``verdict_assoc`` equal to the
       frame's, and ``verdict_pass`` and ``verdict_code`` as the model
       gives; directed cases also check a hand-worked outcome
   * - GHASH
     - the bench hashes each frame as taken, bit-serially, and the tag is
       good when GHASH xor mask equals the ICV; the bench's GHASH is
       checked against GCM test cases 2 to 4 in the ``frames`` run, because
       no test case has the 32-byte AAD of a frame, so no frame's GHASH
       input can equal a test case's
   * - counts
     - a ``COUNTS`` read of a quiet association equals the model; a read
       during traffic equals the model's count word after some verdict
       between the read's start and its end
   * - statistics
     - a ``STATS`` read during traffic equals the model's entry after some
       number of that entry's events in verdict order, never fewer than
       the last read; at rest it equals the model exactly
   * - verdict latency
     - at most 28 cycles from the last ciphertext beat's acceptance, for a
       frame whose mask was taken earlier and whose ICV was offered in the
       next cycle
   * - resets
     - ``verdict_flush`` is high within 16 cycles of ``core_rst_n``
       falling; while it is high ``rx_ready``, ``mask_ready``, ``tx_valid``
       and ``verdict_valid`` are low; no control output is unknown once
       judged
   * - AHB-Lite
     - ERROR in its two-cycle form only, OKAY with no wait when idle,
       ``ahb_readyout`` high and ``ahb_resp`` OKAY from the fourth
       ``fabric_clk`` edge of a fabric reset, no transfer held longer than
       4,000 cycles

Where the specification leaves an outcome open, the model keeps every
state that the specification allows and drops those that an observed
verdict or a quiet count read rules out. Two events open such a choice:

* An install. A frame of the association whose verdict comes before the
  end of the install may be stale (if its beat 1 came before the clear),
  judged against the old state with the old, new or mixed powers (a
  mismatch), or judged after the clear with the new powers (only if its
  beat 1 came after the ``INSTALL`` write). Once a frame is judged after
  the clear, no later one can be stale. A frame whose beat 1 is taken
  after the end of the install is judged against the cleared window with
  the new powers, even when its beat 0 was taken before the ``INSTALL``
  write, and the model allows it no other outcome.
* A core reset. Each frame that the reset forgets may or may not have
  committed, in frame order. After every reset the bench sends one good
  replay of each forgotten sequence number, whose verdict tells which.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``+test=workload``
     - 500 minimum-size frames a port of random payload with good tags,
       rotating over eight associations, while the AHB side installs other
       associations and reads statistics and counts without a pause;
       prints ``FIGURE port_gbps``
     - power-virus activity, throughput, racing reads
   * - ``+test=frames``
     - GCM test cases 2 to 4 as frames (their subkeys, ciphertexts and
       masks, test case 4 with 12 valid bytes and junk in the rest), every
       length of 1 to 9 ciphertext beats with every byte count,
       the same lengths again with stalls, held ICVs and masks three frames
       late, masks ten frames late so that the partition must hold its
       ingress, back-to-back minimum frames of one association and their
       replays, six-ciphertext-beat frames at full rate on four ports, tag
       failures, late masks, late ICVs and stalls, frames of 2, 4, 6 and 8
       ciphertext beats with the ICV held 12 cycles (a last group of one
       or three blocks starts on idle lanes), forged frames with masks ten
       frames late (tag results wait for the commit in every table entry),
       and minimum frames on idle lanes, each of which must have its
       verdict exactly 16 cycles after its last ciphertext beat
     - known answers, review finding 7, pass schedule
   * - ``+test=window``
     - hand-worked window cases on four ports: sequence 0 after a clear,
       127, 128 and 129 behind, far ahead, the top of the sequence space,
       a forged frame 0, 1, 127, 128, 129 and 2^31 ahead of a genuine one,
       and the first frames after a clear; frames back to back on ports 0
       and 2, 24 cycles apart on ports 1 and 3
     - review finding 1, window edges
   * - ``+test=replay``
     - frame pairs with 0 to 47 idle cycles between them: a replay, a
       forged frame before its genuine one, an older number inside the
       window, a forged copy before a genuine replay
     - review finding 2 (replay at -3 to +3 cycles around a commit)
   * - ``+test=install``
     - an install of an association with 30 of its frames in flight, then
       a train of three frames (old key, new key, six beats) started in
       each cycle from the start of an install to 60 cycles past its end,
       with traffic on the other ports, and on each port 48 installs with
       a ``COUNTS`` read of a quiet association of the same port issued
       0 to 47 ``fabric_clk`` cycles after the ``INSTALL`` write, and
       groups of port 2 frames swept across a clear of port 2, in which
       late masks hold the memory slot so that the clear waits while the
       last frame's ICV is offered at once. On each port two minimum
       frames are then held after beat 0 while an install of their
       association runs to its end, and beat 1 follows 50 cycles later.
       The frame with its ICV under the new key must pass, after which
       its association reads T = 2 and one good frame of 16 bytes and a
       copy of it is replayed. The one under the revoked key must fail its
       tag, after which its association reads T = 0, one failure and no
       good frame, and a later frame with its sequence number passes
     - review finding 3, install and count commands of one port, the
       verdict limit while a clear waits, a frame held across an install
   * - ``+test=core_reset +seed=3`` with a random start
     - a core reset of minimum length started in each cycle 0 to 44 after
       beat 0 of a frame (through its commit and the next frame's), with
       the ``STATS`` entries of its eight associations read after each
       step, an install abandoned by a core reset, and six resets of
       random length in random traffic, two of them with a fabric reset.
       Every ``STATS`` read of every run must show at least the frames of
       the last read of that entry, unless an install came between
     - review finding 4, reset from a random start state, memories kept
       through a reset
   * - ``+test=ahb``
     - registers, sizes and error responses, ``INSTALL`` while busy,
       snapshot reads through another entry's address, a core reset in
       each cycle around a core-side read, reads inside a long core reset,
       a read in the first cycle after each reset ends, a fabric reset in
       each cycle of a core-side read and of an ``INSTALL`` write, on and
       between clock edges (the install either runs to its end or never
       starts, and a frame with the key that took effect then passes), a
       fabric reset in each of the cycles after a core-side read at sixteen
       phases of ``fabric_clk`` against ``core_clk``, followed by a read in
       the first cycle after it, both resets together at their minimum
       length in traffic, then a fabric reset at 23 points across a write
       of each key and at 6 points across an ``INSTALL`` write of each
       port, with the master driving junk from its reset on
     - review finding 8, resets and crossings
   * - ``+test=ahb +fabric_offset_ns=0.9``
     - the same with the first ``fabric_clk`` edge 0.9 ns after time 0
       instead of 0.37 ns, which moves every crossing to other phases
       of ``core_clk``
     - resets and crossings
   * - ``+test=ahb +reset_late=1``
     - the ``ahb`` run with the late fabric reset edge (see below), in
       the run list of release 1.1
     - a reset in the setup window of the edge that ends a ``KEY`` or
       ``INSTALL`` write's data
   * - ``+test=stats``
     - ports 0 to 3 on indices 0, 3, 2 and 1 (all in bank 0) with
       statistics reads throughout, the snapshot of ``STATS`` and
       ``COUNTS`` word 0 held across later updates, an install that
       zeroes an entry holding counts, in every bank, and 64 frames a port
       in step on all four ports in bank 0 with masks ten frames late and
       a byte count of its own in each frame, so that bursts of verdicts
       fill the event queues, then 480 minimum frames a port into bank 0,
       each alternating between two entries of its port, with ``STATS``
       reads during the traffic, so that the credits run out
     - review findings 8 and 9, event queues and credits
   * - ``+test=random +seed=1``
     - random lengths, stalls, mask timing, replays, old and far-ahead
       numbers and forgeries, with a rekey and racing reads each round
     - mixed traffic
   * - ``+test=random +seed=2 +resets=1``
     - as above, with a core, fabric or combined reset in every other
       round
     - resets in mid-traffic

Late fabric reset edge
~~~~~~~~~~~~~~~~~~~~~~

When ``fabric_rst_n`` falls inside the setup window of a ``fabric_clk``
edge, the first retiming flop of the reset synchronizer (``retime1`` in
``u_fabric_reset_sync``) may take the assertion one edge late. Zero-delay
simulation has neither a setup window nor metastability, so the bench
models the late outcome as a forced one-edge delay of ``retime1``. With
``+reset_late=1``, a fall of ``fabric_rst_n`` less than 50 ps before a
rising edge of ``fabric_clk`` reaches the DUT's pin 10 ps after that edge.
``retime1`` then holds 1 over that edge and takes 0 at the next. The pin
drives nothing but the synchronizer, and its first two stages are read
only at clock edges, so the DUT can't tell this from a late ``retime1``.
The rest of the bench, the master included, takes the reset from the
earlier fall, so the master drives junk on ``ahb_wdata`` before the edge.
The bench reaches nothing inside the DUT, so the option runs in Verilator,
in the four-state simulator and on a netlist alike. Every late edge prints
``fabric reset taken one edge late``.

The ``KEY`` and ``INSTALL`` sweeps of the ``ahb`` run have points 10 ps
before each edge that matters, and the option takes exactly these late.
Offsets count from the start of the write's address phase, so the edges
fall at 2, 4, 6 and 8 ns:

.. list-table::
   :header-rows: 1

   * - sweep
     - points taken late (ns)
     - edges
   * - ``KEY``, each key, both passes
     - 1.99, 3.99, 5.99
     - end of the address phase, end of the data phase, one cycle later
   * - ``INSTALL``, each port
     - 1.99, 3.99, 5.99, 7.99
     - end of the address phase, end of the first data cycle (the slave
       takes the word), the two edges after it

Without the option the same points are taken at the first edge. The
``INSTALL`` sweep's junk word names association 12 of the next port,
which holds a count word, so an install that the junk starts shows as a
cleared count. Every miss line gives the key or port, the point, the
phase, whether the reset was taken late, and the values read and
expected.

Figures
~~~~~~~

Every run prints ``FIGURE verdict_cycles N``: the worst latency of the run
over the frames that qualify (see the checks), and the run fails if none
qualifies. The workload also prints ``FIGURE port_gbps N``: 128 bits times
the GHASH blocks (AAD, ciphertext and length blocks) of the frames whose
verdict came after the port's first, over the time between the first and
the last verdict, averaged over the four ports, in bits a nanosecond at the
run's period. The run fails below 51.2.

Results
~~~~~~~

``make bench`` on the RTL and testbench of commit 1767484, on four cores:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - ``verdict_cycles``
     - other figure
     - time (s)
   * - ``workload``
     - pass
     - 20
     - ``port_gbps`` 72.07
     - 0.4
   * - ``frames``
     - pass
     - 27
     -
     - 0.3
   * - ``window``
     - pass
     - 20
     -
     - 0.3
   * - ``replay``
     - pass
     - 20
     -
     - 0.2
   * - ``install``
     - pass
     - 27
     - 63 stale verdicts
     - 2.3
   * - ``core_reset``
     - pass
     - 27
     -
     - 1.0
   * - ``ahb``
     - pass
     - 20
     -
     - 1.4
   * - ``ahb`` at the second phase
     - pass
     - 20
     -
     - 1.5
   * - ``stats``
     - pass
     - 27
     - worst bank 0 read 7 fabric cycles
     - 0.4
   * - ``random`` seed 1
     - pass
     - 27
     -
     - 0.5
   * - ``random`` seed 2 with resets
     - pass
     - 27
     -
     - 0.8

The eleven runs take 9.5 s together. The worst latency, 27 cycles, is met
by frames of 2 and of 6 ciphertext beats, whose length block forms a group
of its own. The passing runs also pass from an all-ones and from a random
start (``+verilator+rand+reset+1`` and ``+2``).

The ``ahb`` run at the second phase fails. A fabric reset starts two
``fabric_clk`` cycles after a ``COUNTS`` read of port 0 has ended, and a
``COUNTS`` read of port 3 index 2 in the first cycle after the reset is not
taken, as allowed. Yet that association is cleared afterwards: its count
word reads 0 where 0x0000_0001_0001_0000 is expected (first miss at core
cycle 40518), and in an earlier form of the run its next frames failed
their tags, so a whole install ran for an address that no ``INSTALL``
write named. The same sequence passes at the default phase and at 7 of 11
phases tried (the first ``fabric_clk`` edge at 0.0, 0.7, 0.9 and 1.9 ns
fail), and the four-state simulator passes the run at 0.9 ns. The outcome therefore depends on where
the edges of the two clocks fall against each other, which a real
crossing must not let matter.

In the four-state simulator all eleven runs end with ``BENCH PASS``, but
the RTL's assertion on the tag result queue in ``tag_check`` fires in the
first core cycles of every run, while the partitions' reset is still
unknown, so every run ends in error. The ``core_reset`` run from three
random two-state starts, and the ``ahb`` run from two, pass without it.

The sign-off command's coverage check, run on commit 7ad8da1 with the
ten runs of the design description (the second ``ahb`` phase not yet
among them), reached 100% of the RTL's lines (884) and 99.0% of its
branches (402 of 406). The four branches missed are the saturation of the
failure and replay-drop counts, which the bench does not reach (see
below), and two ``else`` arms of the install engine's command handling.

Each check was seen to fail on a bad design. Hand mutants of a copy of the
RTL were caught as follows:

.. list-table::
   :header-rows: 1

   * - mutant
     - runs that fail
   * - too old from 256 behind instead of 128
     - ``window``, ``core_reset``, both ``random``
   * - a new highest number not marked as seen
     - all but ``workload``, ``install``, ``ahb`` and ``random`` seed 1
   * - tag compare inverted
     - all ten
   * - one octet too many in each statistics update
     - all but ``core_reset`` and ``ahb``
   * - the tag result queues' counts offset by 4
     - all ten

The sign-off command's mutant check draws its mutants from the RTL of both
levels, and the partition's are simulated in ``u_port0`` of this bench.
Each survivor of its run on commit 16f1704 (top) and of the partition's
last run before this one was reproduced as a hand mutant of a copy of the RTL,
switched on in the same instance, and was either given stimulus and a
check that catch it or shown to change nothing that the specification
defines. Run with ``--only lock,design,bench,coverage,mutants`` on commit
5e7eb00, the check caught 29 of 30 drawn mutants at the top (3 others
proved equivalent) and 17 of 20 in control logic. Run with ``--only
lock,design,bench,mutants`` on the same commit, it caught 28 of 30 at the
partition (one other set aside by its rule for memory pins) and 18 of 20
in control logic. The check passed at both levels. After the last two
survivors got their tests, the same runs on commit 5d24e6e caught 29 of 30
at the top (3 others proved equivalent) and 18 of 20 in control logic, and
29 of 30 at the partition (one set aside by the same rule) and 18 of 20 in
control logic. Their six survivors are the six in the last table below.

These survivors are now caught:

.. list-table::
   :header-rows: 1

   * - mutant
     - run and check that fail
   * - statistics bank 2, the zeroing compare true for updates, so an
       update's first cycle writes zeros
     - ``core_reset``: a reset in that cycle cancels the second cycle's
       write, and a later ``STATS`` read shows 0 frames where 20 were read
       before (hand mutant)
   * - port 0 collector, bit 0 of the group count stuck at 1 in a bypass
     - ``frames``: a held ICV lets a last group of one or three blocks
       start on idle lanes in two lanes or four, and genuine frames fail
       their tags
   * - pending table of port 3, entry 5 never takes its tag result
     - ``frames``: from an all-ones start, forged frames whose results
       wait for the commit pass
   * - port 1 statistics queue, entry 5 written on every event
     - ``stats``: with the queue holding entry 5, the next event overwrites
       it, and the sums of a byte count of its own in each frame differ
   * - port 3 install target, bit 0 of the command beat count inverted
     - ``install``: a write power ends twice, and a ``COUNTS`` read of the
       same port issued behind it takes the second end as a count beat
   * - partition, the collector without the bypass
     - ``frames``: minimum frames on idle lanes have their verdicts 17
       cycles after the last ciphertext beat instead of 16
   * - port 2 refuses every beat, not only beat 0, while beat 0 can't be
       admitted
     - ``install``: groups of port 2 frames are swept across a clear of
       port 2. The first five or six frames of a group get their masks
       after the group's last frame ends, so their commits hold the memory
       slot and the clear waits. The last frame's mask is on time and its
       ICV is offered at once, but the mutant refuses that beat while the
       clear waits, and 8 verdicts come 29 cycles after the last
       ciphertext beat, one over the limit (hand mutant in ``u_port2``)
   * - partition, bit 0 of the spare credit count inverted every cycle
     - ``stats``: minimum frames on all four ports into bank 0, with
       ``STATS`` reads running, spend every credit. Port 0 then takes
       beat 0 without a credit and its event queue at the top overflows,
       so its entries are updated out of verdict order and 9 ``STATS``
       reads during the traffic return sums that no prefix of the events
       gives (hand mutant in ``u_port0``). A probe in a copy of the RTL saw
       the queue reach 12 entries with the mutant and at most 6 without it

These survivors remain, with the reason:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no run fails
   * - install engine, the state code of the zeroing wait's clear, so
       ``zero_seen`` clears in the power wait instead of in the clear
     - equivalent: ``zero_seen`` is read only in the zeroing wait, and
       every install reaches it through the wait of its fourth power and
       the clear, neither of which sets it, so it is 0 there either way.
       The hand mutant passes all eleven runs
   * - round-robin order of bank 3, which restarts at port 0 or 2 after
       granting it
     - changes only which port a bank serves first. Every entry belongs to
       one port, each port's events still update in verdict order, and a
       port sends at most one event in 4 cycles against one update in 2,
       so no port waits for long. The interface leaves this order open.
       The hand mutant passes all eleven runs
   * - pending table of port 0, ``tag_valid`` stuck at 1, so the entry that
       waits for the next tag result takes the last result every cycle
     - equivalent: that entry's tag result is read only once its own
       ``tag_valid`` has written it. The next tag pointer can't reach an
       entry whose result is held, because that would need eight results
       ahead of an unclassed head entry, and a header read is granted a
       few cycles after beat 1. The hand mutant passes all eleven runs
   * - partition, ``!too_old`` stuck at 1 in the early class, so a too-old
       frame may get an open class
     - equivalent: a frame too old at its header read is too old at its
       commit, because T only grows between them and a clear makes it
       stale, and too old takes precedence over the class. The only change
       is a bitmap read at the commit whose data no output uses
   * - partition, the collector's ``power_capture`` stuck at 1, so a
       frame's first group needs no powers to start
     - equivalent: the power read is issued in the cycle after the second
       block is taken on idle lanes, or in step 6 of a running pass, and
       the first group is complete only two blocks later or starts no
       earlier than step 7, so the powers are always captured by the
       start. The hand mutant passes all eleven runs
   * - partition, beat 0 also held from a clear's grant until its
       response
     - changes only when beat 0 is taken, by two cycles around a clear.
       The interface lets ``rx_ready`` fall in any cycle, and the grant
       cycle that would show the deviation from the partition section's
       rule is not visible at the top's ports. The hand mutant passes all
       eleven runs

Release 1.1
~~~~~~~~~~~

This section records how the change of release 1.1 was verified. Release
1.2 folds both patches into ``rtl/`` and the testbench (commit 156a9a6),
and the two late runs are now entries of the run list of ``make bench``. The patch files and ``make eco-bench-base`` are
gone, and ``make eco-bench`` now runs the bench on the copy of the
sources with the patches of ``ECO_PATCHES`` (see "RTL freeze and
outline").

In release 1.1 the change was applied as patches to a copy of the frozen
RTL and bench of 935e404 (``eco/rtl.patch`` and ``eco/tb.patch``), and the
bench ran on both copies with:

.. code-block:: sh

   make eco-bench-base
   make eco-bench

``make eco-bench-base`` runs the patched bench on the base RTL. It passes
only when the plain ``ahb`` run passes and both late runs fail with
misses, and it prints their first miss lines. It was seen to fail when
pointed at the patched RTL, where the late runs pass. ``make eco-bench``
runs every entry of the run list and both late runs on the patched RTL,
and every run must pass. With the patches of commit 406f31f, on three
cores:

.. list-table::
   :header-rows: 1

   * - run
     - base RTL
     - patched RTL
   * - ``ahb``
     - pass
     - pass
   * - ``ahb`` with ``+reset_late=1``
     - fail, 12 misses
     - pass
   * - the same at the second phase
     - fail, 12 misses
     - pass
   * - the other ten runs of the list
     - not run
     - pass, figures as in Results

On the base RTL the late edge stores the master's junk in every key, at
3.99 ns in both passes, and the junk ``INSTALL`` word starts an install of
the next port's association at 3.99 ns on every port:

.. code-block:: text

   MISS cycle 59083 (52465.354 ns): KEY0 pass 0: fabric reset 3.99 ns into the write (data phase, taken one edge late): read 6b9fd9b6, expected 31c5d9b8 (old 31c5d9b8, written ce3a2647, junk 6b9fd9b6)
   MISS cycle 75914 (67411.354 ns): INSTALL port 0: fabric reset 3.99 ns into the write (taken one edge late): junk 0000010c started an install of port 1 assoc 12, its COUNTS read 00000000 00000000, expected 0000000600000000

On the patched RTL the slave gates its key store and its install request
with ``retime1`` as well, so both are dropped. The price is the cycle after
the data phase. There a ``KEY`` write is now dropped when the reset is
taken at the first edge, and taken only when it is taken late:

.. list-table::
   :header-rows: 1

   * - points of each key and pass after the data phase
     - base RTL
     - patched RTL
     - patched RTL, late edge
   * - 4.01 to 5.9 ns (6 points)
     - taken
     - dropped
     - dropped
   * - 5.99 ns
     - taken
     - dropped
     - taken
   * - 6.1 ns
     - taken
     - taken
     - taken

The new ``INSTALL`` sweep ran the install at 3 of the 6 points of each
port on the base RTL, and at 1 on the patched RTL (2 with the late edge),
all of them after the slave took the word. In the older ``INSTALL`` sweep of the ``ahb`` run the install ran at
32 of 49 steps on the patched RTL against 37 on the base RTL. The bench of
935e404 as committed fails the ``ahb`` run on the patched RTL with 48
misses, at the six points from 4.01 to 5.9 ns of each key and pass, since
it expects every write cut after its data phase to land. The patched
bench accepts a drop there, as the interface's table now allows.

The four-state simulator gives the same 12 misses on the base RTL and
passes the late run on the patched RTL. It takes 41 resets late there
against 40 in Verilator, because one step of the older ``INSTALL`` sweep
falls inside the window at that simulator's clock phase.

The sign-off command, run with ``--only
lock,design,bench,coverage,mutants`` on the release's configuration with
the patches of commit de19167, passed all five checks. The bench patch of
406f31f differs from that one in a comment and an unused variable. Its twelve runs, the list above
with ``+test=ahb +reset_late=1`` and without the late run at the second
phase, which the limit of twelve runs leaves out, took 14.3 s. Coverage
reached 100% of the lines (902) and 99.5% of the branches (418 of 420),
missing only the two saturation arms. The mutant check caught 29 of 30 at
the top (3 others proved equivalent) and 18 of 20 in control logic. The
three survivors are the ones in the last table of Results: the install
engine's zeroing-wait state code, the round-robin order of bank 3 and
``tag_valid`` of port 0's pending table.

The routed netlist of the changed top (run 23) was proved equal to the
patched RTL by the equivalence checker, and the same check failed on the
base top's netlist, which still had the old enables:

.. code-block:: sh

   make equiv-grebe_auth_eco-layout
   make equiv-grebe_auth_eco-base-bad

The first ended EQUIVALENT and the second NOT-EQUIVALENT (exit 1), which
the bad target requires; ``tools/logs`` keeps both verdicts. Sign-off's
``equiv`` and ``rtl`` checks of ``grebe_auth_eco`` passed as well, against
the patched RTL's synthesis and the patched sources.

Netlist simulations
~~~~~~~~~~~~~~~~~~~

Two short simulations run on the routed netlist of each level, outside the
sign-off command. One shifts a pattern through every scan chain. The other
takes the design through reset in four-state logic. You run them with:

.. code-block:: sh

   make scan-sim-auth_port scan-sim-grebe_auth
   make xsim-auth_port xsim-grebe_auth

The partition's netlist is the one that its layout flow writes last. The
top's netlist is written from its final database into ``build/netsim``,
and the partition's netlist fills each of its four instances, about 167,000
instances in all. The simulator reads the kit's RVT cell models, copied
under the LVT and SLVT names, and the memory models with the write
corrected as for the testbench. In those copies every register output is
delayed by 10 ps, so that no register can take a value that another
register changed on the same edge through the zero-delay clock tree.
Nothing is initialized, so registers and memories start unknown.

Scan shift
^^^^^^^^^^

``tb/netlist/scan_chains.tcl`` traces each chain in the netlist from
``scan_in[i]`` to ``scan_out[i]``. It follows the SI pin and QN output of
each scan flop, and passes through buffers, inverters and assigns. At the
top it steps over a partition's chain from the partition's ``scan_in`` pin
to its ``scan_out`` pin. The script writes each chain's length, inversion
parity and clock. It fails when a chain is broken, forks, ends on another
port or holds more than 600 flops, when a chain holds flops of more than
one clock, and when a scan flop is on no chain. Every ASAP7 scan flop
passes its scan input to QN inverted, so a chain of an odd number of flops
inverts.

The run has no delays, so it checks each chain's order as traced, its
length and its polarity, but not the hold of its hops, and a hop that
misses hold at FF still shifts correctly here (design review, row R-3).
Hold at FF and setup at SS of every hop are sign-off's shift-mode timing,
the ``slack`` check in mode ``shift`` at SS and FF of all six
configurations.

The testbench holds ``scan_en`` and ``test_mode`` high, resets the
synchronizers for 16 cycles, and runs both clocks at 10 ns. It then shifts
a random pattern, drawn from ``NETSIM_SEED``, into all chains at once for
the length of the longest chain plus 64 cycles. In every cycle it compares
each ``scan_out[i]`` with the pattern delayed by that chain's length and
inverted by its parity. Once every chain is flushed, no output may be
unknown. Last, it stops the clocks, drops ``scan_en``, runs two capture
cycles, stops the clocks again and raises ``scan_en``. A monitor fails the
run on any clock edge within one shift period of a ``scan_en`` change, the
rule of the interface that lets the constraints time no hold from
``scan_en``. The captured state is not judged.

The same run checks that the memories are held off. At every ``core_clk``
edge while ``scan_en`` is high, ``ce_in`` and ``we_in`` of every macro must
be 0, and a 1 or an unknown fails the run with the macro and the cycle
named. ``tb/netlist/scan_macros.tcl`` finds the macros in the netlist and
in the partitions' netlists (6 in the partition, 28 at the top), and fails
if it finds none. On the netlists of the layouts before the memories were
held off, the run failed on every macro at both levels (the partition's
``u_power[0]`` was enabled or unknown in 322 of 551 shift cycles). ``make
scan-sim-bad-macro-auth_port`` runs a copy of the partition's netlist with
one macro's ``ce_in`` tied high, which must fail.

.. list-table:: Chains of the partition
   :header-rows: 1

   * - chains
     - flops each
     - parity
     - clock
   * - 0 to 10
     - 466
     - in phase
     - ``core_clk``
   * - 11
     - 458
     - in phase
     - ``core_clk``

The partition has 5,584 scan flops, all on chains. From release 1.5 the
chains are stitched again by clock leaf, and which chain holds 458 flops
follows that order. It is chain 11 again in both final partitions (the
clock tree stage's log of each), and the trace reports every chain's
length.

.. list-table:: Chains of the top
   :header-rows: 1

   * - chains
     - flops each
     - parity
     - clock
   * - 12p to 12p+11
     - as the partition's chains 0 to 11
     - in phase
     - ``core_clk``
   * - 48 to 56
     - 261
     - inverting
     - ``core_clk``
   * - 57
     - 258
     - in phase
     - ``core_clk``
   * - 58, 59
     - 201
     - inverting
     - ``fabric_clk``

The top's chains hold 25,345 flops in all (top run 21; the held ``KEY``
writes added 68 fabric-clock flops). Only the first two stages of
each reset synchronizer have no scan.

Four-state reset
^^^^^^^^^^^^^^^^

The run starts from unknown values, with ``scan_en`` and ``test_mode``
low. Every valid, ``stat_credit``, ``ahb_sel`` and ``ahb_trans`` are low,
``ahb_ready`` is high, and every data input is unknown. ``core_clk`` runs
at 888 ps, and ``fabric_clk`` at 2.0 ns starting from 0.37 ns. Both resets
are asserted at time 0 for their minimum lengths of 16 core and 8 fabric
cycles. The outputs are judged at each falling edge until 64 cycles of
each clock have passed after its reset is released.

.. list-table::
   :header-rows: 1

   * - when
     - check
   * - at the end of the minimum core reset
     - every ``verdict_flush`` is high
   * - while a ``verdict_flush`` is high
     - its port's ``rx_ready``, ``mask_ready``, ``tx_valid`` and
       ``verdict_valid`` are low
   * - from the fourth ``fabric_clk`` edge of the fabric reset to its
       release
     - ``ahb_readyout`` is high and ``ahb_resp`` is OKAY
   * - from the first cycle in which ``verdict_flush`` is high (partition)
     - ``rsp_data`` is 0 whenever ``rsp_valid`` is low
   * - after each reset is released
     - no control output is unknown
   * - within 64 core cycles of the release
     - every ``verdict_flush`` is low

.. list-table::
   :header-rows: 1

   * - outputs
     - judged as
     - reason
   * - ``rx_ready``, ``mask_ready``, ``tx_valid``, ``verdict_valid``,
       ``verdict_flush`` (each port), ``rsp_valid``, ``stat_valid``,
       ``ahb_readyout``, ``ahb_resp``
     - control
     - handshakes and status
   * - ``rsp_data``
     - control
     - the interface makes it 0 without ``rsp_valid``
   * - ``tx_data``, ``tx_sop``, ``tx_eop``, ``tx_bytes``
     - data, not judged
     - fields of a beat under ``tx_valid``, copied from ``rx``
   * - ``verdict_pass``, ``verdict_code``, ``verdict_assoc``
     - data, not judged
     - valid only with ``verdict_valid``
   * - ``stat_zero``, ``stat_assoc``, ``stat_bytes``
     - data, not judged
     - valid only with ``stat_valid``
   * - ``ahb_rdata``
     - data, not judged
     - read only in the data phase of a read
   * - ``scan_out``
     - data, not judged
     - the last flop of a chain has no reset

The design has no interrupt output. An output that fits neither class
fails the run.

Each check was seen failing on a bad copy of a netlist or of the stimulus,
made by a script in ``tests/cases`` or a make target:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - what failed
   * - ``scan-sim-bad-auth_port``
     - first SI pin left open
     - chain 3 broken after 246 flops, 220 flops on no chain, 65
       mismatches on chain 3
   * - ``scan-chains-bad``
     - scan outputs swapped, a fork, a fabric flop on ``core_clk``, a
       limit of 400
     - misrouted, forked, mixed clocks, over the limit
   * - ``scan-sim-bad-race-auth_port``
     - ``scan_en`` switched with the clocks running
     - 4 protocol faults
   * - ``scan-sim-bad-macro-auth_port``
     - the first macro's ``ce_in`` tied high
     - that macro enabled in all 551 shift cycles, the other five held off
   * - ``xsim-bad-auth_port``
     - ``verdict_valid`` register held at its power-up value
     - ``verdict_valid`` not low under flush, ``rx_ready`` unknown after
       reset
   * - ``xsim-bad-response-auth_port``
     - register behind ``rsp_data[0]`` set on every clock
     - ``rsp_data`` not 0 without ``rsp_valid``
   * - ``xsim-bad-stuck-auth_port``
     - partition reset input held asserted
     - flush still high 64 cycles after the reset
   * - ``xsim-bad-grebe_auth``
     - clears of both reset synchronizers tied off
     - AHB outputs unknown in the fabric reset, flush low at the end of
       the core reset, control outputs unknown

The netlist simulations leave out capture cycles and test patterns. The
shift runs without delays, so its timing rests on sign-off's shift-mode
timing. The memories are held off in shift, which the shift run checks,
but their power during shift is not measured. The reset run covers both resets together at their
minimum length with idle inputs and one phase of ``fabric_clk``. A reset of
one domain alone, a reset in mid-traffic and AHB accesses around a reset
are left to the testbench on the RTL.

Flat timing and skew
~~~~~~~~~~~~~~~~~~~~

Flat timing checks the paths that cross the partitions' boundary on real
wires. ``make flat-timing`` links the top's netlist with the partition's
netlist in each of ``u_port0`` to ``u_port3``, and times each mode
(``func``, ``shift``) at SS, TT and FF in a session of its own. Both
netlists are written from the routed DEFs that the sign-off command read,
and the parasitics are the SPEFs that the command extracted for each level
and corner, so every net name matches. The top's SPEF is read once and the
partition's once under each instance. Cells take the kit's libraries of
the corner for every Vt, and the memories their typical view, which the
constraints derate by 10%. Before timing, a session checks that each
level's sign-off report lists the hash of the DEF that its netlist came
from, that the SPEF is in that report's folder and no newer than the
report, and that every loaded driver has parasitics, and it fails
otherwise. The top alone and the partition alone are timed as well, for
comparison with the flat result and the sign-off figures. ASAP7 has one RC
set, so the three corners differ in their cells only. Crosstalk is not
analysed.

At an output budget the flat tool and sign-off time the same constraint
differently. The output delay counts from a reference register's clock
pin, and the flat tool's timer takes that register's early arrival for
setup with common-path credit, while sign-off takes its late arrival. The
flat tool is therefore stricter by the register's early-to-late spread
less the credit. At ``rx2_ready`` on layout 14 of the 1.25 GHz grade the
top alone read -2.0 ps in the flat tool and +55.3 ps in sign-off, with the
same netlist, parasitics, view and SDC (run record "Flat timing against
sign-off at an output port"). Sign-off's figure is the one that signs the
block off. The flat figure is the project's stricter own check, and its
worst setup (``rx2_ready`` at +25.6 ps on runs 12 and 24 at 800 ps) is
an output timed by this rule.

``make flat-skew`` reads the core clock arrival at every register and
memory of the hierarchy on the same inputs, late at SS and TT and early at
FF, and reports each share of the skew budget beside the specification's
figure. It fails when the whole spread is over 100 ps. ``make flat-bad``
runs eleven broken inputs (a SPEF read into the wrong copy, a missing or
stale sign-off SPEF, a renamed module, a netlist with a clock buffer taken
out or delayed, a moved wire, a missing database), each of which must fail
with its own message.

IR drop of both levels
~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures each level's static drop at the virus power from ideal
supplies at that level's boundary: the top from the bumps to the
partitions' supply pins and its own cells, a partition from its M6 straps
to its cells. ``make ir-total`` adds them along each path for the
requirement's figure. For each rail and partition it takes the top's drop
at the partition's supply node plus the partition's own worst drop, scales
the sum by 1.2 (static drop is linear in the current) and compares it with
3% of 0.7 V, and it does the same for the top's own cells. It fails on a
figure over 3%, on a missing or unparsable file, on a partition with no
node in the top's analysis, and on sign-off runs that read different
partition layouts. ``make ir-total-bad`` runs eight broken copies of the
outputs, each of which must fail.

Layout targets
~~~~~~~~~~~~~~

``make targets`` holds the routed layouts to the targets that the sign-off
command does not measure. It reads each level's final DEF, the
partition's synthesized netlist and floorplan DEF, and the partition's
abstract, and writes one report a level under ``build/targets``:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - ``start_utilization``
     - the synthesized cells fill 52% of the partition's floorplan rows,
       within half a point
   * - ``vt_mix``, ``vt_mix_hierarchy``
     - SLVT at most 35% of the cells of each level and of the whole
       hierarchy
   * - ``aspect_ratio`` (strip)
     - the top's die is 6:1 within 1%
   * - ``die_height``, ``die_width`` (derivative)
     - the top's die is at most 105 um tall and 960 um long, the goals of
       ``grebe_auth_narrow``
   * - ``partition_row``, ``channels``
     - four partitions in a row, on one y span, channels of at most 12 um
   * - ``wire_layers``, ``pin_layers``, ``lef_layers``, ``power_layers``
     - signals on M1 to M6 in the partition and M1 to M7 at the top, M8
       and M9 for supplies only
   * - ``pin_sides``
     - every signal pin on its edge (below), and in the derivative
       ``core_clk``, ``scan_en`` and ``test_mode`` within 20 um of the
       centre of the top's north edge
   * - ``spares``
     - spare cells 1% to 2% of the components that are not fill, decap or
       taps, every spare fixed, each group side by side in one row, every
       group of the same cells

.. list-table::
   :header-rows: 1

   * - level
     - south
     - north
     - west
   * - partition, both products
     - ``rx_*``, ``mask_*``, ``scan_in``, ``scan_out``
     - ``tx_*``, ``verdict_*``, ``inst_*``, ``rsp_*``, ``stat_*``,
       ``core_clk``, ``core_rst_n``
     - ``scan_en``, ``test_mode``
   * - top, strip
     - ``rxN_*``, ``maskN_*``, scan chains 0 to 47
     - ``txN_*``, ``verdictN_*``, ``core_clk``
     - AHB-Lite, ``fabric_clk``, both resets, chains 48 to 59,
       ``scan_en``, ``test_mode``
   * - top, derivative
     - as the strip
     - as the strip, with ``scan_en`` and ``test_mode``
     - as the strip, without ``scan_en`` and ``test_mode``

The strip's two reports keep the checks of release 1.3. Its pin sides and
spares are judged by the same script in two reports of their own
(``auth_port_rules.txt``, ``grebe_auth_rules.txt``). On partition run 13
and top run 25 they pass: 522 spares in 29 groups are 1.41% of 36,916
components, and 361 in 19 groups are 1.78% of 20,238.

Each report lists its inputs with their hashes. A missing or cut input
stops the check. ``make targets-bad`` plants faults in copies of the
layouts and requires each run to trip exactly the checks that its faults
touch: every cell made SLVT, signal wires and pins on M7 and M8, every
second floorplan row dropped, a partition moved out of the row, a taller
die, a pin on the wrong edge, a spare unfixed and moved a site, and a
spare of another cell in one group. It also holds run 13 to at most 0.5%
of spares, which must trip ``spares`` alone.

Narrow-slot derivative
~~~~~~~~~~~~~~~~~~~~~~

Every own check of the strip also runs on the derivative. ``PRODUCT=narrow``
points each one at the derivative's build folders
(``build/auth_port_narrow``, ``build/grebe_auth_narrow``) and sign-off
runs (``auth_port_narrow``, ``grebe_auth_narrow``), and writes its
reports in folders that end in ``_narrow``:

.. code-block:: sh

   make clock-check-auth_port_narrow
   make netsim targets PRODUCT=narrow
   make flat-timing flat-skew ir-total PRODUCT=narrow
   make ir-maps IR_LEVEL=auth_port_narrow PRODUCT=narrow
   make ir-maps IR_LEVEL=grebe_auth_narrow PRODUCT=narrow
   make hold-classes gated-flops power-units POWER_LEVEL=auth_port PRODUCT=narrow
   make hold-classes gated-flops power-units POWER_LEVEL=grebe_auth PRODUCT=narrow

The derivative has the 1.125 GHz grade only, so ``GRADE=1250`` stops with
an error there. The top's constraints read the partition's memory clock
latency beside the strip's partition views unless ``PORT_CLOCK_SLOW``
names another file, so flat timing and ``make signoff`` name the
derivative's own (``build/auth_port_narrow/results/auth_port_slow.clock``).
The IR maps take the die from ``narrow.mk``, and the IR sum takes the
shares from the derivative's locked limits and the bumps from
``signoff/grebe_auth_narrow.sources.toml``.

``make targets-slot-bad`` generates three copies of the derivative's top
(``tests/cases/def_die_resized.awk``, ``tests/cases/def_rules_broken.awk``):
one 110 um tall, which must trip ``die_height`` alone, one 970 um long,
which must trip ``die_width`` alone, and one with ``scan_en`` 30 um east of
the centre of the north edge, which must trip ``pin_sides`` alone. The
resized copies move their north and east pins with the edge, so only the
outline is wrong. The strip's check on the derivative's top as it stands
must trip ``aspect_ratio`` alone. ``make targets-bad PRODUCT=narrow`` runs
these and the strip's planted faults on the derivative's layouts.

``make signoff`` builds and signs off both products. It synthesizes once,
then runs one make for each product side by side. In each, the partition
is built to GDS and its views, the top is built on them while the
sign-off command judges the partition at each grade, then the command
judges the top at each grade, and last the own checks run. The grades of
one level are judged side by side. The derivative's layout flows run on
cores 0 to 5 and 10 to 13, which the strip's (9 to 14 and 4 to 7) leave
free until the strip's partition is done, with the same thread counts.
``PRODUCTS=strip`` or ``PRODUCTS=narrow`` builds one product alone.

A clean clone of commit d4f4bfd ran ``make signoff PRODUCTS=strip`` with
every flow and check pinned to two cores and the sign-off command left
out (``SIGNOFF=true``). It rebuilt both DEFs equal to runs 13 and 25 (MD5
02a231640a215c9e188855d825fad136 and dfe35ba7d80992336c61b0697116791c),
and the clock check, the netlist simulations, the targets, the hold
buffers and the gated flops passed, in 10 min. ``make signoff-checks``
then ran in that clone on release 1.3's sign-off runs and passed at both
grades with release 1.3's figures: flat setup +58.4 ps (+18.3 ps at
800 ps) at SS, flat hold +2.0 ps at FF, core skew 41.0, 41.9 and 38.1 ps,
and the IR sum 1.874% and 1.747% (2.080% and 1.937% at 800 ps). A clean clone of commit dba16e9 then ran ``make signoff`` for both
products side by side, again on two cores with the sign-off command left
out. It rebuilt the strip's DEFs equal to runs 13 and 25 and the
derivative's equal to its signed-off layouts (MD5
eabba1e61e49a7ae28122574669c839c and 0775244ed52e3a971b8c0d723aa65ba1),
and the clock checks, netlist simulations and targets of both products
passed, in 15 min 21 s. The checks of each grade failed there, as they
must without sign-off runs. Since
commit ae2d60b the flat sessions count the port budgets from the top's
reference register, and the strip's flat hold at FF reads +6.9 ps, with
setup and skew unchanged. The whole of ``make signoff`` with the sign-off
command was not run.

The own checks ran on the derivative's final signed-off layouts
(partition DEF MD5 eabba1e61e49a7ae28122574669c839c, top DEF MD5
82e2f797ac29fc815cfcd9b1f5534fc7 with the leaf delay of run record
"grebe_auth_narrow clock skew", sign-off runs ``auth_port_narrow`` and
``grebe_auth_narrow`` with SIGNOFF PASS). The top's checks, the targets
of both levels and the flat checks ran on two cores with the check
scripts of commit c1578d9. The partition's clock check, scan shift and
power units were not run again, because its layout and sign-off run are
unchanged, and their results below come from the scripts of commit
fd5059d:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - clock check of the partition
     - pass
     - registers spread 22.4 ps at SS and 15.3 ps at FF, 42.5 and
       21.7 ps from the earliest to the latest clock pin
   * - scan shift, four-state reset
     - pass
     - 12 chains of the partition (longest 466 flops), 60 at the top,
       the six memories held off in every shift cycle; on the final top
       ``make scan-sim-grebe_auth xsim-grebe_auth PRODUCT=narrow``
   * - targets of the partition
     - pass
     - start utilization 51.96%, SLVT 3.38% of its cells, 39 spare
       groups, 702 cells, 1.92%
   * - targets of the top
     - pass
     - die 924 x 103 um, channels 4.68 um, SLVT 4.98% of the
       hierarchy, ``core_clk``, ``scan_en`` and ``test_mode`` 1.8 to
       2.0 um west of the centre, 17 spare groups, 323 cells, 1.24%
   * - flat timing
     - pass
     - setup +41.2 ps at SS, hold +8.9 ps at FF
   * - flat skew
     - pass
     - core 64.2, 44.4 and 42.0 ps at SS, TT and FF against 100 ps, the
       top's registers outside the partitions' window 6.7, 12.6 and
       14.2 ps against their share of 20 ps (11.8, 22.8 and 16.2 ps on
       the second signed-off top, DEF MD5
       0775244ed52e3a971b8c0d723aa65ba1, and 21.7, 30.8 and 23.5 ps on
       the first, DEF MD5 74609054a359c89eb76e445e823a05f2)
   * - IR sum at 1.2 times
     - pass
     - VDD 1.520% and VSS 2.556% at ``u_port0`` against 3%; at 1.0 times
       the top 0.966% and 1.943% against 2.1%, the partition 0.301% and
       0.187% against 0.4%
   * - power by unit, hold buffers, gated flops
     - pass
     - 34.98 mW a partition and 167.71 mW a copy in the traffic window;
       2,785 hold buffers in the partition and 2,729 at the top (1,815 on
       scan-chain hops, 544 at partition inputs); 3,712 of 5,584 and
       2,470 of 3,013 flops behind a clock gate

Every check above was also seen to fail on the derivative: the planted
faults, the outline cases, ``flat-bad``, ``ir-total-bad``,
``power-units-bad``, ``hold-classes-bad`` and ``gated-flops-bad`` each
failed as it must, and before the layouts existed every check stopped on
its missing input. On the final top, ``make targets-slot-bad``,
``flat-bad`` and ``ir-total-bad`` and the top's ``power-units-bad``,
``hold-classes-bad`` and ``gated-flops-bad`` with ``PRODUCT=narrow`` were
run again and failed as they must. The other planted faults of ``make
targets-bad PRODUCT=narrow`` were run on the earlier layouts only. Every
check but flat skew gave the same result on the first two signed-off
tops. The IR sum first stopped on the top's current file,
whose solver fed the straps of ``u_port3`` 0.312 um from their middles,
and now takes a feed node within 1 um of the middle on the strap's own
line. The hand-off wrote the 24 views of both levels to
``build/handoff/auth_port_narrow`` and ``build/handoff/grebe_auth_narrow``
and read back each SDC with only its expected warning; the top's
``scan_en`` bound there is 666.8 ps. ``make handoff PRODUCTS=narrow`` in a
clean clone did the same in 51 s. Those views were written from the
second top layout. The release's ``make handoff`` in the clean clone of
the release commit wrote them again from the final layouts of both
products (run record "Release 1.4").

CI also builds the derivative's partition through global placement and
runs the flow check and the floorplan check on it (``make
ci-auth_port_narrow``), which took 36 s on two cores in a clean clone.
``make test`` on a clean clone of commit d4f4bfd, with an empty ``HOME``,
two threads and the flows pinned to two cores, passed in 22 min 10 s. The
floorplan check knows the derivative's
columns on the south core edge, each on the first 2.16 um step above its
halo, and its ``scan_en`` and ``test_mode`` on M6 beside the first column.
``make check-auth_port_narrow-bad`` lowers the first column one step into
its halo's room and puts ``scan_en`` on M4 in a copy of that placement,
and the check must trip exactly ``halos``, ``macro_position`` and
``pin_sides``, which it did in a clean clone with the files of commit
2d11793.

Decisions
~~~~~~~~~

The bench rests on these readings of points that the specification does
not settle:

* Sequence numbers do not wrap. Above T = 0xFFFF_FFFF - 127 a small number
  is too old, as plain unsigned arithmetic gives.
* A frame counts as begun when one of its beats has been taken. The driver
  may offer beat 0 of the next frame while ``verdict_flush`` is high.
* The fabric reset reaches the slave through its synchronizer and two
  retiming flops, so ``ahb_readyout`` and ``ahb_resp`` are judged from the
  fourth edge of the reset, and a transfer may be taken in the first of
  them. After a fabric reset ends, the bench waits 6 ``fabric_clk`` cycles
  before it relies on a transfer; a transfer in the first cycle may go
  untaken and is judged only if the slave holds it.
* Statistics events queued at a core reset may be lost. The bench stops
  checking the entries of the last 16 events of each port, and of the
  associations whose frames a reset forgot, until they are installed
  again.
* An install's zeroing order has reached its statistics entry once
  ``STATUS`` bit 1 reads clear.
* A statistics read in bank 0 traffic must end within 100 ``fabric_clk``
  cycles.
* A ``KEY`` write whose data phase ended one ``fabric_clk`` cycle or more
  before ``fabric_rst_n`` fell must land, and one cut within that cycle
  may land or be dropped, as the interface's table gives. The sweep runs
  each key at 23 reset points from the address phase to just over one
  cycle after the data phase, with the master driving junk from the reset
  on, once with its address and control junk as well and HTRANS IDLE, and
  once with them held. Up to release 1.0 the bench expected the new value
  at every point after the data phase.
* An ``INSTALL`` write cut after the slave took its word may run or start
  nothing at every point of its sweep. The bench only requires that no
  install starts when the reset fell before that edge, and that the junk
  word never starts one.
* A statistics entry's frame count never falls across a core reset unless
  an install of its association came between, because the banks keep
  their contents through a core reset.
* A minimum frame that finds the lanes idle gets its verdict exactly 16
  cycles after its last ciphertext beat, as the pass schedule of the
  partition section gives. The interface states only the 28-cycle limit,
  so a retimed pipeline needs this figure derived again.
* ``fabric_clk`` starts 0.37 ns after ``core_clk`` unless
  ``+fabric_offset_ns`` gives another start. The clocks are asynchronous,
  so the bench may also stretch one low phase of ``fabric_clk`` to move its
  edges.

Not checked
~~~~~~~~~~~

* A statistics read across a carry out of bit 31. Octets reach 2^32 only
  after about 65,600 frames of 4,095 ciphertext beats, far beyond the run
  budget. The ``stats`` run shows instead that words 1 to 3 come from the
  snapshot taken by word 0 even after later updates, which is the property
  that keeps a 64-bit count from tearing.
* Saturation of the failure and replay-drop counts at 0xFFFF, which needs
  65,535 frames of one association. The model's window cases cover it.
* Frames of more than 9 ciphertext beats, and framing outside the
  specification.
* Gate-level runs of this run list, which the sign-off command makes.
* The late reset edge beyond its model. The bench delays ``retime1`` of
  the fabric reset synchronizer by exactly one edge. A flop that stays
  metastable for longer, and a late edge of the core reset synchronizer,
  are not checked.
* The memories' hold-off is checked in shift cycles only, not in the
  capture cycles, and with one pattern.
* The install busy and core reset synchronizers resolving one
  ``fabric_clk`` edge apart. In zero-delay simulation both always resolve
  at the same edge, and the bench reaches only the ports. The unit
  testbench ``ahb_status_tb`` drives this skew at the slave's inputs
  (``make unit-ahb-status``).
