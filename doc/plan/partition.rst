Partition control and the replay window
---------------------------------------

Around the GHASH units the partition has five control units. ``hdr_fetch``
takes the beats from ``rx``, feeds the GHASH blocks to ``ghash_collect`` and
the ICV to ``tag_check``, and tells the pending-update table about each
frame. ``pending_table`` keeps the frames in flight in frame order.
``replay_window`` owns the bitmap macro ``u_window`` and the sequence/count
macro ``u_seqcnt``: it reads each frame's window at the header, commits the
frames in frame order, and sends the verdicts and statistics events.
``install_target`` serves the ``inst`` port and the power macros, and
``port_egress`` drives ``tx`` and ``verdict_flush``.

Cycles in this section are clock periods of ``core_clk``. An event "in
cycle x" is one that the rising edge at the end of cycle x samples, and a
memory access "in slot x" has its pins driven during cycle x and acts at
that same edge.

Ingress
~~~~~~~

``hdr_fetch`` holds one beat register between ``rx`` and the collector.
A beat taken in cycle c sits in the register in cycle c+1, where it is
offered as a block. The ICV beat offers the length block
``{64'd256, 64'(8 * bytes)}`` to the collector and the ICV to ``tag_check``,
and leaves the register once both are taken. Ciphertext beats are masked
to their ``rx_bytes`` as they are taken, so a partial last block reaches
GHASH zero-padded.

``rx_ready`` is high in a cycle exactly when all of these hold:

* the partition has been out of reset for at least one cycle;
* ``blk_ready`` from the collector is high, so no beat is taken while a
  complete group waits to start;
* the beat register is empty or empties in this cycle;
* for beat 0 only, the table has a free entry, the partition holds a spare
  credit (see below), and no clear is waiting for its slot.

Because the beat register is the only buffer, at most one block of a frame
stands outside the collector, which the GHASH latency derivation requires.
``rx_ready`` does not depend on ``rx_valid``.

The table learns about a frame at the ``rx`` handshake itself:

.. list-table::
   :header-rows: 1

   * - beat taken in cycle c
     - table action at the end of cycle c
   * - beat 0
     - allocates the tail entry with ``rx_assoc``
   * - beat 1
     - stores the sequence number ``rx_data[31:0]`` and sets the entry's
       beat-1 flag, which requests the header read
   * - ICV beat
     - stores the frame's ciphertext byte count for its statistics event

Pending-update table
~~~~~~~~~~~~~~~~~~~~

The table is a ring of 8 entries in frame order. Five pointers walk it:
the tail (allocation), the receive entry (the frame on ``rx``), the next
header read, the next tag result, and the head (the next commit).

.. list-table::
   :header-rows: 1

   * - field
     - width
     - set
   * - valid
     - 1
     - at beat 0, cleared at the commit grant
   * - association
     - 8
     - at beat 0
   * - sequence number
     - 32
     - at beat 1
   * - beat-1 flag
     - 1
     - at beat 1
   * - classed, early class
     - 1, 1
     - three cycles after the header read's grant
   * - stale
     - 1
     - by a clear of the association, see below
   * - tag result
     - 2
     - when ``tag_valid`` pulses for the entry, in frame order
   * - ciphertext bytes
     - 16
     - at the ICV beat

An entry retires at the end of the cycle in which its commit is granted.
Its fields are copied into the commit stages at that edge. Nothing needs
the entry after that: a clear can't be granted while the commit is between
its grant and its write, so the stale flag can't change, and no header
read looks at the table.

The table stalls beat 0 when all 8 entries are valid. With one frame in
the commit stages and the statistics credits below, at most 8 frames are
between beat 0 and their verdict.

Window store and its slots
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_window`` and ``u_seqcnt`` are used together, one access a cycle, by an
arbiter in ``replay_window``. Every memory pin comes from a register, so an
access granted in cycle x takes slot x+1. Read data appears about 240 ps
into cycle x+2 and is registered at the end of that cycle, before any
logic, and the compare and window logic works on it in cycle x+3.

.. list-table::
   :header-rows: 1

   * - access
     - grant condition in cycle x (in priority order)
     - slot x+1
     - later
   * - commit
     - the head entry is classed and has its tag result (or the result
       arrives in cycle x), and no commit was granted in x-3 to x-1
     - read ``u_seqcnt``, and ``u_window`` for a good tag with an open
       early class; nothing for a stale frame
     - compute in x+3, write and verdict in x+4
   * - (blocked)
     - a commit was granted in x-3, so slot x+1 is its write
     - commit write
     -
   * - header read
     - the next entry in frame order has its beat-1 flag
     - read both macros
     - early class into the entry at the end of x+3
   * - clear
     - a clear waits, no commit was granted in x-3 to x-1, and a spare
       credit is held
     - write T = 0 and counts 0, and B = 1
     - zeroing order and ``rsp_valid`` in x+2
   * - count read
     - a count read waits
     - read ``u_seqcnt``
     - ``rsp_valid`` with the word's first beat in x+3, last in x+6

A minimum-size frame every 8 cycles uses three slots (header read, commit
read, commit write), so the slots have room for clears and count reads at
full traffic.

Commit
~~~~~~

Frames commit in frame order, one at a time. With the commit granted in
cycle a:

.. list-table::
   :header-rows: 1

   * - cycle
     - commit stage
   * - a
     - grant; the head entry retires into the commit registers
   * - a+1
     - read slot
   * - a+2
     - read data registered
   * - a+3
     - re-check against the committed state just read, write data and
       verdict computed and registered
   * - a+4
     - write slot, with ``verdict_valid`` and, for a pass, ``stat_valid``
       in the same cycle

The next commit can be granted in cycle a+4, so its read (slot a+5) sees
this write. The write and the verdict come from registers loaded at the
same edge, so a core reset either cancels both or lets both through. The
write therefore never lands after its verdict, and a verdict never leaves
without its write.

.. list-table::
   :header-rows: 1

   * - case, in order of precedence
     - verdict
     - written
   * - stale
     - fail, code 0
     - nothing
   * - tag mismatch
     - fail, code 1
     - ``u_seqcnt`` with failures + 1 (saturating)
   * - s < T - 127 with T >= 128
     - fail, code 3
     - ``u_seqcnt`` with drops + 1
   * - early class closed, or bit T - s of B set
     - fail, code 2
     - ``u_seqcnt`` with drops + 1
   * - otherwise
     - pass
     - ``u_window`` with the new B and ``u_seqcnt`` with the new T

Here T, B and the counts are the committed state read in slot a+1, so the
re-check never rests on a frame that failed later.

The early class
~~~~~~~~~~~~~~~

The header read in slot x+1 gives the committed window at that time. The
frame's class is closed when its sequence number is already too old or
already seen in that window, and open otherwise. A closed class is final
for a frame that is not stale, because between the header read and the
commit T only grows and bits of B only move up or get set; a clear in
between makes the frame stale. The commit of a frame with a closed class
therefore reads and writes only ``u_seqcnt``, and the bitmap macro stays
idle for replayed and too-old frames (a replay flood touches one macro
instead of two). Note that the code still comes from the commit's own T:
a frame replayed at the header may be too old at commit.

The plan's merge of the header read with a snapshot of the table's
unverified entries is not built. Once the commit re-checks every frame
against committed state in frame order (the design review's first
finding), a merged view can only predict, and no output would depend on
it. A minimum-size frame that follows the previous frame of its
association at once is judged against that frame's update because its
commit is granted no earlier than four cycles after the previous commit,
after the previous write has landed.

Verdict latency
~~~~~~~~~~~~~~~

Count from t0, the cycle in which the last ciphertext beat is taken. The
GHASH section derives ``tag_valid`` at t0+23 at the latest, for a frame
whose mask is already queued and whose ICV beat is offered from t0+1. The
commit of the head frame is granted in the cycle in which its tag result
arrives, because the arbiter takes ``tag_valid`` for the head entry
directly. The verdict follows four cycles later, at t0+27, one cycle
inside the limit of 28.

This needs the previous commit to have been granted by t0+19. Tag results
of frames whose masks were on time come at least 8 cycles apart, because
every frame takes at least one 8-cycle pass, so the previous commit was
granted by t0+15. If earlier masks came late, up to four earlier results
can wait in ``tag_check`` (it holds four ICVs) and then arrive on
consecutive cycles. Their masks were taken before t0, so these results
arrive by about t0+1, and their commits, 4 cycles each, end by about
t0+17, still ahead of the frame's own commit. A ``tag_check`` that held
more than four judged results would break this bound.

The unit bench measured at most 27 cycles (``FIGURE verdict_cycles 27``
in its run of the partition control unit bench) over all its frames,
including 6-ciphertext-beat frames.

Install commands
~~~~~~~~~~~~~~~~

``install_target`` latches each command from ``inst_valid``. It counts the
beats of the command in a 2-bit register that returns to 0 in every cycle
without ``inst_valid``, which relies on the top leaving at least one idle
cycle between two commands to the partition.

* Write power. Each beat is shifted into the 128-bit power write register
  from the right, so after the fourth beat it holds the whole word, and
  only the fourth beat makes the write pending. A burst of fewer than four
  beats, which only a core reset at the top can cut short, writes nothing.
  Power number n goes to macro k = 3 - n, since macro k holds H^(4-k). The
  write goes out in the first cycle in which ``pwr_rd_en`` from the
  collector is low, and ``rsp_valid`` follows in the next cycle. In a cycle
  with ``pwr_rd_en`` high the macros serve the read.
* Clear. The clear waits until it is granted (table above). A frame of the
  association is stale exactly when its beat 1 was taken in a cycle before
  the grant cycle g. You can find g at the ports: the clear's zeroing
  order (``stat_valid`` with ``stat_zero``) comes in cycle g+2. The clear writes in slot g+1, and a frame whose beat 1
  is taken in cycle g or later reads the cleared window (its header read
  is granted in g+1 at the earliest). ``stat_valid`` with ``stat_zero`` = 1
  and ``rsp_valid`` come together in cycle g+2. No pass event can fall in
  g+2, because a commit granted in g-2 or later would have kept the clear
  waiting.
* Read counts. Granted in cycle x, the word read in slot x+1 leaves as
  four beats with ``rsp_valid`` in x+3 to x+6. Bits ``[63:48]`` come
  straight from the replay store's registered count word in x+3, and a
  48-bit register takes the low bits in that cycle and shifts them out
  16 bits a cycle behind it, with a 2-bit count of the beats left.
  ``rsp_data`` is 0 in every other cycle. It is the OR of the count word's
  high bits and the shift register's top 16 bits, with no select, because
  the count word is 0 outside its one cycle and zeros shift in behind the
  last beat. This keeps the wide fanout of ``count_done`` off the path to
  the pins.

While a clear waits for its grant, beat 0 is refused. The clear takes a
credit for its zeroing order at its grant, and a beat 0 taken in the same
cycle could otherwise take the same spare credit (see the findings below).

Statistics credits
~~~~~~~~~~~~~~~~~~

The partition starts with 8 credits, spends one with each ``stat_valid``
and gets one back with each ``stat_credit``. It holds a credit for every
valid table entry, for a frame in the commit stages (from the grant to the
verdict cycle), and for a granted clear whose zeroing order has not left.
Beat 0 and a clear's grant both need more credits than that, so every pass
event and zeroing order leaves in its fixed cycle with a credit in hand, and
a full event queue holds ingress and installs, never verdicts. The RTL keeps
only the difference, the spare credits, in one register: beat 0 and a
clear's grant each take one, ``stat_credit`` and a verdict without an event
give one back, and an event spends the credit promised to it. This keeps
the sum off the path to ``rx_ready``.

Timing
~~~~~~

Read data is registered as it arrives. In the same cycle the low 7 bits of
T - s and s - T are taken from the memory output into registers, so the
128-bit shifter and bit select of the compute cycle start from registers
and only the compare flags come from the full 32-bit subtractions. The
table also keeps its head pointer one-hot beside the binary one, so the
commit grant reads the head entry's flags without a decoder.

.. list-table::
   :header-rows: 1

   * - trial synthesis of ``auth_port`` (ideal clocks, wires by fan-out)
     - worst slack
     - worst path
   * - first RTL
     - -7.5 ps
     - read T to the bitmap write data through the shifter
   * - shift amount registered with the read data, spare-credit register
     - +3.1 ps
     - head entry to the credit register and the memory enables
   * - one-hot head pointer
     - +49.1 ps
     - bitmap write data; the tightest control path in the layout
       estimate is ``rx_bytes`` to the byte count (+17 ps)

The last run gave 29,362 instances and 5,532 registers for the whole
partition, GHASH units included. These are synthesis estimates before any
layout.

Egress and resets
~~~~~~~~~~~~~~~~~

Each beat taken on ``rx`` in cycle c is on ``tx`` in cycle c+2 through two
register stages. ``verdict_flush`` is ``core_rst_n`` inverted and
registered, so it is high from the first edge of a reset to the first edge
after it.

A core reset returns every control register to its reset value: the table
empties, the commit stages and a waiting install command are dropped,
``tx_valid``, ``verdict_valid``, ``stat_valid`` and ``rsp_valid`` are low,
and ``rx_ready`` and ``mask_ready`` stay low until one cycle after the
reset ends. ``tag_check``'s queues empty, so the first mask taken after the
reset pairs with the first frame taken after it. The memories keep their
contents, and a commit either wrote with its verdict or did not write.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two commits of one association
     - in frame order; the second is granted no earlier than the first's
       write cycle and reads its result
   * - header read and a commit of the same association
     - a header read before the commit's write sees the old window; the
       class stays valid because the window only grows
   * - clear and frames of the association in flight
     - frames whose beat 1 was taken before the grant cycle are stale,
       later frames use the cleared window and the new powers
   * - clear and a commit
     - the clear waits until no commit is between its grant and its write;
       a commit granted after the clear reads the cleared window
   * - count read and a commit
     - free order; the word includes every write before the read slot
   * - power write and the collector's power read
     - the read goes first, the write waits a cycle
   * - clear and beat 0
     - beat 0 waits until the clear is granted

Protocol models
~~~~~~~~~~~~~~~

The replay protocol is model-checked in Murphi before the RTL, at two
associations and three frames, with a window of 2 bits over sequence
numbers 0 to 2 so that every verdict code is reached. ``make model`` builds
both models with rumur, compiles them with ``cc -O2 -mcx16 -pthread``, runs
them on 2 threads and fails on any error, deadlock or time-out (300 s).

.. list-table::
   :header-rows: 1

   * - model
     - what it holds
     - states, time (``make model``, 2 threads)
   * - ``murphi/replay_messages.m``
     - frames, header reads, tag results, commits, clears and count reads
       as messages in any order; the store serves one request at a time
       and refuses a clear inside an open read-modify-write
     - 22,506,942 states, 90 s
   * - ``murphi/replay_pipeline.m``
     - this section's pipeline cycle by cycle: the table (2 entries), the
       arbiter and its slots, the commit stages, the early class, clears,
       count reads and the credits (2)
     - 7,486,639 states, 214 s

Both check the same properties. Every verdict equals the one that a
reference window of the PASS frames in frame order gives, and no sequence
number passes twice within a clear. A forged frame never passes, and
failing frames change no window. Verdicts leave in frame order. A frame is
stale exactly when a clear's order (an epoch count kept apart from the
table's stale flags) says so, and a stale commit writes nothing. A closed
early class is never contradicted at commit, and a count word includes
every write before its command. The store equals the reference after the
last verdict. The pipeline model also checks one access per slot, no clear
inside a commit's read-modify-write, at most one statistics event a cycle
and a credit for each, and a deadlock (a state that only repeats itself)
is an error in both. The bitmap data of a commit that skips ``u_window``
is left undefined, so a commit that used it would fail.

``make model-mutants`` breaks each model on purpose and expects it to fail:
a clear inside an open read-modify-write, stale flags never set, a grant
that ignores the commit's write slot, and beat 0 not held behind a
waiting clear.

What the models leave out: power writes and the GHASH timing (a tag result
may come in any cycle after the ICV beat), ciphertext beats (one beat
stands for the ciphertext and the ICV), core resets, more than one clear
and one count read per run, and the full table and credit sizes. Counts
saturate at 2 (message model) and 1 (pipeline model).

Findings
~~~~~~~~

The pipeline model found one fault of the design as first written. A clear
and a beat 0 could be granted in the same cycle, each against the same
single spare credit, so a later pass found no credit for its event. Beat 0
now waits while a clear waits (``admit_ok`` in ``replay_window``). The
trace: a clear of association A leaves one credit, a second clear command
arrives as a frame's ICV beat is taken, and in the next cycle both the
clear and the next frame's beat 0 are taken.

Other decisions made while modelling: the stale boundary is the clear's
grant cycle (beat 1 in an earlier cycle), entries retire at the commit
grant, the commit takes a tag result in the cycle it arrives, and the
header snapshot of the table is left out (see the early class).

Unit bench
~~~~~~~~~~

``tb/unit/port_ctrl_tb.sv`` drives ``auth_port`` with its GHASH units and
a GHASH reference of its own. It installs four associations, then checks
new and replayed frames, back-to-back frames of one association, forged
frames 0, 1, 127, 128, 129 and 2^31 ahead of genuine ones, the window
edge, a clear at each cycle offset from 0 to 39 around a pair of frames,
a random stream with input stalls, count reads and a re-install. It sends
each power word as four beats and noise on ``inst_data`` with clears and
count reads. It checks every verdict, ``tx`` against ``rx``, the
statistics events and credits, the count words assembled from their four
beats, the length of every response (four cycles for a count read, one
otherwise, with ``rsp_data`` 0 on a single beat and between responses) and
the verdict latency. It looks inside the partition only to find each
clear's grant cycle. Build and run it from the project root with the kit's
memory models corrected as the top bench does::

    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module port_ctrl_tb --Mdir build/ctrl/unit/obj -o Vtb \
        build/ctrl/unit/fakeram_256x128.v build/ctrl/unit/fakeram_256x64.v \
        tb/icg_cell.sv rtl/common/*.sv rtl/port/*.sv tb/unit/port_ctrl_tb.sv
    build/ctrl/unit/obj/Vtb

Its last run, on the RTL with the narrow install bus, gave 261 verdicts
(143 pass, 30 stale, 17 tag, 34 replayed, 37 too old), a worst verdict
latency of 27 cycles and ``BENCH PASS``. On the RTL before the narrow bus,
four deliberate faults each made it fail: stale flags never set, the early
class ignored, a clear granted inside a commit, and a tag mismatch
ignored. They were not run again. On the narrow bus, five faults in
``install_target`` made it fail: a power write made pending by the
first beat, the beats shifted in from the left, a count response of three
beats, the count word taken 16 bits off, and ones shifted in behind the
count beats.

``tb/unit/sram_gate_tb.sv`` drives a gated ``sram_256x128``, an
``sram_256x64`` and a free-running ``sram_256x128`` (``GATED = 0``, as in
the top's statistics banks) with random reads and writes, idle cycles,
back-to-back accesses, single accesses after up to 300 idle cycles and
``scan_en`` pulses, against a reference array. It checks the read data in
the cycle after each read, every write in the macro's array, exactly one
rising edge on a gated macro's clock pin in each cycle with ``ce`` and
none in any other, and that no macro enable is active and no word changes
in shift. ``make unit-sram-gate`` runs it at four seeds, and ``make
unit-sram-gate-bad`` passes only if the bench fails on each of five broken
copies of the wrappers (a gate enable of ``ce && we``, of ``ce && !we``,
one cycle late or always on, and a macro enable that ignores ``scan_en``)
and on a run too short for its coverage check.
