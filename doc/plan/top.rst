Top level
---------

The top, ``grebe_auth``, connects the four partitions' ingress and egress
ports straight to its own pins and adds the shared logic: the AHB-Lite
register slave, the crossing between the fabric and core clocks, the
install engine, the statistics queues with their arbiter and four banks,
and the pipeline registers that carry the buses along the strip. Every
unit is in ``rtl/top``, one module per file.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``ahb_slave``
     - fabric
     - register slave, key and install registers, COUNTS and STATS
       snapshots
   * - ``cdc_handshake``
     - both
     - request and acknowledge crossing of commands and read data, core
       reset and install busy status
   * - ``install_engine``
     - core
     - derives H^2 to H^4, writes H^1 to H^4 and the clear over ``inst``,
       and issues count reads
   * - ``stats_arbiter``
     - core
     - four event queues of depth 8, credits, a round-robin arbiter per
       bank, and the pending AHB read
   * - ``stats_bank`` (``u_stats_bank[0..3].u_bank``)
     - core
     - read-modify-write of one 256x128 macro behind ``sram_256x128``
   * - ``band_stage``
     - core
     - pipeline registers of the install bus, the statistics channels, the
       count responses, the credits and the partitions' resets

A command from software takes this path: the slave decodes an access that
needs the core domain, the crossing carries it over, the install engine or
the statistics arbiter carries it out, and the result comes back the same
way. Everything else the slave answers at once from its own registers.

Register behaviour
~~~~~~~~~~~~~~~~~~

The register map and the access rules are in the interface document. The
slave answers every local access with no wait state. ``ahb_readyout``,
``ahb_resp`` and ``ahb_rdata`` come from flip-flops, so read data is
chosen in the address phase. A write lands at the end of its data phase.
To avoid returning stale data, a read of a key register in the data phase
of a write to it returns the data being written, and a read in the two
cycles after that returns the write still held on its way to the
register.

.. list-table::
   :header-rows: 1

   * - register
     - after a fabric reset
     - notes
   * - ``ID``
     - 0x4752_4542
     - constant
   * - ``STATUS``
     - 0, but bit 1 is set while an install handed over before the reset
       runs
     - bit 0 is the synchronized core reset, bit 1 is set from the
       ``INSTALL`` write until two cycles after the engine's busy flag is
       seen clear, also for an install handed over before a fabric reset,
       bit 2 is set when bit 0 rises while bit 1 is set, and cleared by the
       next install that is taken
   * - ``KEY0`` to ``KEY3``
     - unchanged
     - no reset, because the core side may still be taking them as
       command data when a fabric reset starts; unknown after power-up
       until written. A write reaches its register two cycles after its
       data phase, and a fabric reset that reaches the slave meanwhile
       drops it
   * - ``INSTALL``
     - 0
     - updated when the install request is handed to the crossing, so a
       write refused at once leaves it unchanged
   * - COUNTS and STATS snapshots
     - 0
     - the slave keeps only the words that a later read can return: word
       1 of COUNTS, words 1 to 3 of STATS

An access gets ERROR at once, in its two-cycle form, for a size other
than a word, an address that is not word aligned, an unlisted address, a
write to a read-only address, a core-side access while ``STATUS`` bit 0 is
set, and an ``INSTALL`` write while bit 1 is set. Because bit 1 is set by
the write itself, a second ``INSTALL`` write can never reach the engine
while it is busy, even before the engine's busy flag has crossed.

A core-side access holds ``ahb_readyout`` low until the crossing returns.
A read raises the request one fabric cycle after its address phase. An
``INSTALL`` write takes its port and index from ``ahb_wdata`` at the end of
its first data cycle and raises the request two cycles after that, so
three cycles after its address phase. Either waits longer if the crossing
is still finishing the previous access. The crossing then adds 4 to 5
fabric cycles and 2 to 3 core cycles to the core-side work:

.. list-table::
   :header-rows: 1

   * - access
     - core-side work (core cycles)
   * - ``INSTALL`` write
     - 2 (the engine takes the command)
   * - STATS word 0
     - 4, or 5 when the bank is in the first cycle of an update
   * - COUNTS word 0 of port p
     - 2 x (p + 1) + 3 plus the partition's answer time, more while an
       install command to that port is outstanding

Crossing protocol
~~~~~~~~~~~~~~~~~

``cdc_handshake`` uses a four-phase request and acknowledge. The request
and the acknowledge each cross through a ``sync_2ff`` synchronizer. The
command words (kind, port, index and the key) are the slave's registers,
which do not change while the request is high, and the response words are
a core-side register written in the cycle that raises the acknowledge and
kept until the next response. Both are held data, read only when the
synchronized request or acknowledge says so. Every path between the
clocks is bounded to one core period in the constraints, so the data is
settled two fabric edges before it is read.

.. list-table::
   :header-rows: 1

   * - step
     - fabric side
     - core side
   * - 1
     - raises the request when it is low and the synchronized acknowledge
       is low
     -
   * - 2
     -
     - takes the command when the synchronized request is high, the side
       is armed and idle, and an install finds the engine free
   * - 3
     -
     - writes the response and raises the acknowledge when the command
       ends, if the request has stayed high
   * - 4
     - takes the response, ends the AHB access and drops the request
     -
   * - 5
     -
     - drops the acknowledge when the request is seen low, and arms
   * - 6
     - sees the acknowledge low and is idle again
     -

The core side arms only after it has seen the request low. After a core
reset it therefore never takes a request that was raised before the reset.
Note that a waiting access is then ended only by the core reset status
bit, so the fabric side must see that bit, which the minimum core reset
length ensures.
A command whose request falls while it runs (the fabric side was reset)
completes, but raises no acknowledge, so its result can't be taken for a
later request. After a fabric reset the fabric side starts no request
until it sees the acknowledge low, as step 1 requires anyway.

The core reset reaches the fabric side as a status bit: a core flip-flop
that copies the inverted synchronized reset, through a ``sync_2ff``. A
core-side access that meets the bit, waiting or not, ends with ERROR and
drops the request. The engine's busy flag crosses the same way. A core
reset clears the flag and sets the status bit at one core edge, but the two
synchronizers can resolve one fabric cycle apart, so the slave holds busy
for two cycles after the synchronized flag falls. Bit 2 of ``STATUS`` is
then set whichever synchronizer resolves first. A zero-delay simulation
resolves both at the same edge, so only a unit testbench that drives the
slave's inputs can show the skew.

Install sequence
~~~~~~~~~~~~~~~~

The engine takes {port, index, H} from the crossing and answers the
handover in the next cycle. Its busy flag rises one cycle before the
acknowledge, so the fabric side sees it no later than the acknowledge.
The engine then runs these steps for power number n from 0 to 3:

#. Send a write power command (op 0, ``inst_index`` n) with H^(n+1)
   once the port has no command outstanding. The word leaves as four
   32-bit beats, high bits first, in consecutive cycles.
#. For n below 3, start H^(n+2) = H^(n+1)·H in the digit-serial
   multiplier at the same time. It takes 8 bits of the multiplier a cycle
   (16 cycles a product), in GCM's bit order and with the polynomial of
   "The Galois/Counter Mode of Operation (GCM)", section 2.5.
#. Wait for the command's ``rsp_valid`` and for the product.

The bus data register holds the power word as a 128-bit shift register. It
is loaded from the multiplier's Z register when the command is issued,
because the multiply that starts in the same cycle clears Z, and it shifts
32 bits to the left after each beat. A 2-bit count of the beats left holds
``inst_valid`` high and keeps the bus from every other command, of any
port, until the fourth beat is out.

Then it issues the clear (op 1) and waits for both the clear's
``rsp_valid`` and the bank's write of the zeroed entry, in either order,
before it drops busy. Count reads share the install bus: the engine holds
one command per port, a count read goes first when both want the bus in
one cycle, and the response goes to whichever issued the command. A count
response arrives as four 16-bit beats. The engine shifts the first three
into a 48-bit register and hands the word, with the fourth beat as its
low bits, to the crossing in the cycle of the fourth beat. A port's
command ends with the last beat of its response, so the next command to
that port waits for it.

The install is ordered against traffic as follows:

* The four power words reach the macros before the clear, because each
  command waits for the previous response. A frame reads its powers only
  after its beat 1 is taken (section Power load), so a frame whose beat 1
  is taken in the clear's grant cycle or later uses only new powers. Only
  frames in flight at the clear are stale. A frame that commits before the
  clear is granted is judged with the powers that it read, so a genuine
  frame hashed with a mix fails with code 1 and counts a failure until the
  clear zeroes the counts.
* The partition sends the zeroing order after the clear, through the same
  event queue as its statistics events. Every event queued ahead of it
  updates the old entry first, and every later event counts into the
  zeroed entry.
* The install is complete, and ``STATUS`` bit 1 can clear, only after the
  zero has been written to the bank.

Statistics
~~~~~~~~~~

Each port's events enter a queue of 8 entries of {zero, index, bytes}.
Each entry that leaves the queue returns one credit to the partition, so
the 8 credits that the partition holds after reset can never overflow the
queue. Entry {port, index} lives in bank (index[1:0] + port) mod 4 at
address {port, index[7:2]}.

For every bank, an arbiter picks one queue head that targets it, round
robin from the port after the last grant, unless an AHB read for that bank
is pending, which goes first. A bank takes a new operation in every cycle
but the one right after it has taken an update.

.. list-table::
   :header-rows: 1

   * - operation
     - cycle after the grant
     - next cycle
   * - update (event)
     - read the entry
     - write {frames + 1, octets + bytes}
   * - zero
     - write 0
     -
   * - AHB read
     - read the entry
     - data to the crossing

The banks have no reset, and a bank can write in the first cycles after
power-up, before the reset reaches it. An entry therefore holds no defined
value until the install of its association zeroes it.

Because the update's write follows its read in the next cycle, the sum is
formed from the macro's read data in one cycle (about 240 ps of read time
and a 64-bit add). No later read can pass a write, so no forwarding is
needed. An AHB read waits at most for the write cycle of one update.

The worst traffic, four ports on indexes that map to one bank (ports 0 to
3 on indexes 0, 3, 2 and 1), gives that bank 0.5 updates a cycle, which
keeps it busy every cycle. The power virus rotates the ports' associations
in step, so each bank sees one update every 8 cycles: the macro is enabled
in 2 cycles of 8, a rate of 0.25. The power analysis adds the requirements'
macro power for every bank on top of that.

Bus band
~~~~~~~~

``band_stage`` is a pipeline of a given number of registers. The install
bus and the partitions' reset run east as one chain with one stage per
hop, and partition p taps it after stage p + 1. Each port's statistics
channel and count response run west, and its credits east, through p + 1
stages of their own. The valid bits and credits are cleared by reset, the
data bits are not. A stage passes every cycle of a valid bit, so the beats
of a power word or count word stay in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - chain
     - fields
     - bits a stage
   * - install bus
     - port 2, op 2, association 8, power number 2, data 32, valid 1
     - 47
   * - reset
     - reset 1
     - 1
   * - statistics and response, each port
     - zero 1, association 8, bytes 16, response data 16, statistics
       valid 1, response valid 1
     - 43
   * - credit, each port
     - credit 1
     - 1

.. list-table::
   :header-rows: 1

   * - port
     - install bus and reset stages
     - statistics, response and credit stages
     - distance from the west region
   * - 0
     - 1
     - 1
     - about 80 um
   * - 1
     - 2
     - 2
     - about 240 um
   * - 2
     - 3
     - 3
     - about 410 um
   * - 3
     - 4
     - 4
     - about 580 um

The engine's bus register adds one more cycle, so a command reaches port
p in p + 2 cycles after the engine decides to send it, and its response
reaches the engine p + 1 cycles after ``rsp_valid``. The partition's
``core_rst_n`` is the top's synchronized reset after p + 1 stages, ORed
with ``test_mode`` as ``reset_sync`` does.

Clock gating
~~~~~~~~~~~~

Most of the top's registers hold data that changes rarely, so they sit
behind the kit's clock gate (``clock_gate``), with ``scan_en`` on its test
enable. Each gate opens only in the cycles that load its registers:

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - open when
   * - band data stages (install bus, statistics channels and count
       responses)
     - one a stage
     - a valid bit enters the stage
   * - statistics queue entries
     - one an entry
     - an event is written into the entry
   * - install engine key, multiplier, bus data and count beats
     - 5
     - an install starts, the multiplier runs, a power word is sent, a
       count beat arrives
   * - crossing response
     - 1
     - a core-side command ends
   * - key registers and snapshots (fabric clock)
     - 6
     - a key write ends, a word-0 read returns, and in reset

The snapshots' gates also open in reset, so that their synchronous reset
takes effect. Valid bits, credits and all control state stay on the free
clock.

Size
~~~~

A trial synthesis of the top alone, with the partitions as black boxes,
at the SS corner and the functional constraints, gave these figures for
the RTL with the ``INSTALL`` hold in the slave (commit 7f4c14e), for the
RTL with the narrow install bus (commit c29e698) and for the RTL just
before it (commit 58bf786), all with ``make synth-grebe_auth`` at 2
threads. They rest on the macros' typical-only model, so the timing is an
estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - ``INSTALL`` hold
     - narrow bus
     - wide bus
   * - instances (the plan's estimate is 14,000)
     - 10,392
     - 10,411
     - 12,252
   * - flip-flops, core clock
     - 2,609
     - 2,609
     - 3,421
   * - flip-flops, fabric clock
     - 334
     - 332
     - 332
   * - clock gates
     - 58
     - 58
     - 57
   * - latches
     - 0
     - 0
     - 0
   * - slack at 888 ps, by the synthesis estimate of the layout
     - 0.8 ps
     - 2.8 ps
     - 7.0 ps
   * - slack at 888 ps, ideal clocks
     - 21.6 ps
     - 32.5 ps
     - 28.7 ps
   * - latest path in the estimate
     - a statistics bank's read data through the update's adder to its
       own write data
     - the same
     - the same

The hold adds two fabric-clock flip-flops to the slave and changes no
core-clock logic. The lower slack of that run is on the same bank path,
which synthesis built differently, and not in logic that the change
touched.

Of the core flip-flops with the narrow bus, 632 are band stages (1,496
with the wide bus), 873 the statistics queues and arbiter, 750 the install
engine (its multiplier registers take 512, the count beats 50) and 130 the
crossing's held response. The clock gates drive 2,470 of the 2,941
flip-flops. Before the gates were added the wide-bus RTL took 14,330
instances, because each of those registers needed a load multiplexer.

The second worst path of the estimate with the narrow bus, at 3.4 ps,
runs from the engine's held count port through the bus arbitration into
the multiplier's start and its 128-bit load selects.

Resets at the top
~~~~~~~~~~~~~~~~~

``reset_sync`` asserts its output at the second clock edge after the raw
reset falls and releases it after the fourth edge after the raw reset
rises. A raw reset of N cycles therefore resets the domain for about N + 2
cycles. Note that the registers take their reset values only at the third
edge after the raw reset falls, and partition p's registers at the
(p + 4)th core edge. Until then an access or frame in progress goes on,
so ``ahb_readyout`` can still be low in the first three fabric cycles of
a fabric reset.

A core reset alone clears every core register of the top. The SRAMs keep
their contents. Queued statistics events and an update between its read
and its write are lost, and the queues and the partitions' credits restart
together, because each partition is in reset for the same number of
cycles as the top. Partition p enters reset p + 1 cycles after the top, so
the events that it sends in those cycles are lost as well, even for
frames whose verdict has already left. An install or read in progress is abandoned, and the
fabric side ends the waiting access with ERROR. Partition p leaves reset p
+ 1 cycles after the top.

A fabric reset alone clears the slave, apart from the key registers, and
the fabric half of the crossing. A command already taken by the core side
completes there, and its result is dropped. The slave leaves reset 4
fabric cycles after ``fabric_rst_n`` rises. A transfer in those cycles
ends OKAY and is not taken.

The slave's reset acts two or three fabric edges after ``fabric_rst_n``
falls, because the synchronizer's retiming stages delay the assertion too.
A master that is reset at once abandons its transfer, and its
``ahb_wdata`` is then no longer valid. The ``INSTALL`` write therefore
holds its request for two cycles after it samples the data. A reset that
fell before the edge that sampled the data reaches the slave at the latest
at the edge that would raise the request, and the reset wins. Without the
hold, a reset that fell just before an ``INSTALL`` write's address phase
let the slave install the stale bus data as {port, index}. A ``KEY``
write is held the same way: its data is sampled at the end of the data
phase into a two-stage holding register, and reaches the key register two
cycles later only while the slave is out of reset. Without that hold, a
write whose address or data phase was under way when ``fabric_rst_n`` fell
stored the junk that the reset master drove on ``ahb_wdata``: the bench's
fabric reset sweep across a ``KEY`` write found it stored at the 9 reset
points in the data phase of every key, and at the 6 in the address phase
too when the master held its address and control (96 misses in each AHB
run). Reads need no hold, since their command comes from
the address phase and a read changes nothing.

The minimum lengths of the interface document hold for this design:

.. list-table::
   :header-rows: 1

   * - reset
     - needed
     - given by the minimum length
   * - core, 16 cycles
     - the top's logic: 1 cycle. The partitions: the same pulse, up to 4
       cycles later. The status bit must be seen by the fabric side's
       synchronizer (3 fabric edges at most), which then aborts the access
       and drops the request, seen low at the core side at most 14 core
       cycles after the top's reset starts
     - 18 core cycles of reset at the top and in each partition, and the
       status bit high for 18 core cycles (16 ns, 8 fabric cycles)
   * - fabric, 8 cycles
     - the slave: 1 cycle. The core side sees the request low and drops
       any acknowledge, and the fabric side sees it low: under 6 fabric
       cycles
     - 10 fabric cycles of reset

Unit testbenches
~~~~~~~~~~~~~~~~

Five unit testbenches check the top's units, in
``tb/unit``. They are run with Verilator and print ``BENCH PASS`` when
every check holds. From the repository's root, for example:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module top_grebe_tb \
       --Mdir build/top_rtl/grebe rtl/common/clock_gate.sv tb/icg_cell.sv \
       rtl/common/sync_2ff.sv rtl/common/reset_sync.sv \
       rtl/common/sram_256x128.sv rtl/top/*.sv tb/unit/top_grebe_tb.sv
   build/top_rtl/grebe/Vtop_grebe_tb +test=traffic +seed=1

Every testbench also needs ``rtl/common/clock_gate.sv`` and the clock
gate model ``tb/icg_cell.sv``. Beyond those, ``top_install_tb`` needs
``install_engine.sv``, ``top_ahb_tb`` needs ``sync_2ff.sv``,
``reset_sync.sv``, ``cdc_handshake.sv`` and ``ahb_slave.sv``,
``top_stats_tb`` needs ``sram_256x128.sv``, ``stats_bank.sv`` and
``stats_arbiter.sv``, and ``ahb_status_tb`` needs ``ahb_slave.sv``.

.. list-table::
   :header-rows: 1

   * - testbench
     - design
     - checks
   * - ``top_install_tb``
     - ``install_engine``
     - H^1 to H^4 against a bit-serial GF(2^128) multiply, itself checked
       against test case 2 of the GCM specification, each assembled from
       four consecutive beats with steady fields; write order, the clear
       after the last power, one command per port until the last beat of
       its response, the wait for the zero write, count reads beside
       installs with four response beats and the word taken with the
       last; +seed=N
   * - ``top_ahb_tb``
     - ``ahb_slave``, ``cdc_handshake``, ``reset_sync``, with a core-side
       model
     - +test=registers (map, errors, key forwarding, snapshots, installs,
       200 back-to-back word-0 reads), +test=core_reset (core reset of 16
       cycles at 80 offsets of a read, then accesses straight after it,
       and an install cut by a core reset), +test=fabric_reset (fabric
       reset of 8 cycles at 40 offsets, with a slow core side so that the
       abandoned command ends after the reset), +test=resets (both resets
       alone and together at random points), +test=install_reset (a
       fabric reset falling at 40 points, 0.1 ns apart, from the address
       phase of an ``INSTALL`` write into its data phase, with a master
       that drives stale write data once it sees the reset: an install may
       only take the value written before the reset)
   * - ``top_stats_tb``
     - ``stats_arbiter`` and four ``stats_bank``, with a macro model that
       writes plainly
     - +test=random (events and zeroings from four ports against a
       reference in queue order, AHB reads that must return one whole
       value of the entry, then every entry), +test=same_bank (four ports
       on one bank: the bank busy every cycle, AHB reads within 5 cycles),
       +test=virus (the power-virus pattern: every bank enabled in a
       quarter of the cycles)

   * - ``top_grebe_tb``
     - ``grebe_auth`` with a stand-in for each partition that keeps
       the install, response and statistics rules of the interface
     - +test=traffic (partition resets released 1 to 4 cycles after the
       top, 16 installs from the registers with H^1 to H^4 checked at the
       partition, 6 count reads beside each install, then 64 statistics
       entries against the events in the order sent), +test=core_reset
       (10 core resets during installs and traffic, then installs, counts
       and statistics correct). The stand-in takes a power word as four
       consecutive beats with steady fields, accepts a word broken off
       only when its own reset follows within p cycles, answers a count
       read with four beats, and fails on a command to a port whose
       response has not ended
   * - ``ahb_status_tb``
     - ``ahb_slave`` alone, with the crossing's request register and its
       synchronized acknowledge, busy flag and core reset status driven
       at the slave's inputs
     - ``STATUS`` read in every cycle around the end of each install: one
       that ends normally, a core reset with no install, then a core reset
       whose synchronized bit rises one cycle before the synchronized busy
       falls, with it, one cycle after or two after (+skew=-1, 0, 1 or 2,
       all four without +skew), each followed by an ``INSTALL`` write
       refused in the reset and by an install that is taken. Bit 0 must
       equal the synchronized input, bit 1 must be set until the busy fall
       and clear from the second cycle after it, and bit 2 must be set
       from the cycle after bit 0 rises at skews -1 to 1 until the next
       install is taken, and stay clear at skew 2, where the install had
       ended before the reset. ``make unit-ahb-status`` runs each skew
       and all four together

On the current RTL (the narrow bus with the ``INSTALL`` hold) every test of
the four testbenches passes with seeds 1 to 3, both in two states and from
a random start state (Verilator's ``--x-initial unique`` with
``+verilator+rand+reset+2``), and with seed 1 in the simulator's
four-state mode. ``top_grebe_tb`` also passes with seeds 4 to 10 in both
two-state runs. Its stand-in judges no ``inst_valid`` in the first 8
cycles, because from a random start state the bus and reset pipelines
hold random bits until the raw reset has passed the top's synchronizer.
In its four-state runs the simulator warns three times, before the first
step of the testbench has ended, that the engine's ``unique case`` matches
no item. The same run with violations treated as errors reports none, and
the warnings were not looked into further.

Each testbench was seen to fail on a changed copy of its design (a wrong
reduction constant, a missing wait for the zero write, no wait for the
acknowledge low, an acknowledge for an abandoned command, no key
forwarding, no block after an update, no read priority, a lost byte bit,
a wrong port decode on the install bus, credits sent to the wrong port,
two stages a hop, no extra cycle of install busy, a queue head's bank
taken without the bypass of a new event, a band data stage gated by one
of its two valid bits). All of these were run again on the gated RTL, and
none of them on the narrow bus. With the narrow bus ``top_install_tb``
failed on a power word shifted 16 bits a beat, three beats of a power
word, the bus left open to other commands during a power word, a count
word taken at its third beat, the count beats collected in reverse, and a
port's command ended at the first beat of a count response (caught only
by the count reads that then never finish).
``top_ahb_tb`` +test=install_reset fails on the slave without the
``INSTALL`` hold (40 of 160 steps install the stale data).
``ahb_status_tb`` fails at skew 1 on the slave of commit 398b8bb, which
held busy one cycle (``STATUS`` reads 010 at the busy fall, then 001, and
bit 2 is never set), and passes on it at skews -1, 0 and 2. ``make
unit-ahb-status-bad`` requires it to fail the bit 2 check on three broken
copies of the current slave: busy held one cycle (at skew 1), not held
(at skew 0) and held three cycles (at skew 2). On the current RTL it
passes every run of ``make unit-ahb-status`` from a random start state,
and each skew with seed 1 in the simulator's four-state mode.
``top_grebe_tb``
fails on three beats of a power word, a power number changed inside a
word, a count read let onto the bus inside a power word (caught only
since the traffic test reads counts beside installs), a count read issued
while the port's previous command is outstanding, a port's command ended
at the first beat of a count response (only by the watchdog), and valid
bits kept through reset in both the engine and the band.
One change survives: arming the core side in reset changes nothing while
resets keep their minimum length, because the request is always seen low
before the core side leaves reset.

The ingress and egress paths, which pass the top without logic, and the
partitions themselves are not covered by these testbenches. They are left
to the top-level testbench. Note that the kit's macro model ORs a write
into the stored word, so a top-level simulation with it can't zero a
statistics entry.
