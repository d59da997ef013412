Grebe-AUTH interface
====================

Grebe-AUTH checks the GCM tag and the anti-replay window of FC-SP-2 ESP
frames for four ports. You see it as one top level, ``grebe_auth``, with
four copies of the port partition ``auth_port`` (``u_port0`` to
``u_port3``). This document gives what is seen at the ports and registers
of both levels, fully enough to write a testbench from. The internal
pipeline is in the specification (``doc/plan.rst``).

Conventions
-----------

Every signal is active high unless its name ends in ``_n``. Bytes of a
128-bit beat are numbered from the most significant end: byte 0 is
``data[127:120]`` and byte 15 is ``data[7:0]``. This is the byte order of
"The Galois/Counter Mode of Operation (GCM)", section 2.5, so a beat is
a GHASH block as it stands. A valid/ready transfer happens in a cycle in
which both are high at the rising edge of ``core_clk``. A source must not
withdraw or change a beat that it offers until the beat is taken.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - level
     - description
   * - ``core_clk``
     - both
     - core clock in functional mode, 888 ps (1.125 GHz grade) or 800 ps
       (1.25 GHz grade); 10 ns in scan shift in both grades
   * - ``fabric_clk``
     - top
     - AHB-Lite clock, 2.0 ns, asynchronous to ``core_clk``; 10 ns in
       scan shift
   * - ``core_rst_n``
     - both
     - at the top: asserted asynchronously, released through a
       synchronizer; at the partition: synchronous, already synchronized
       and pipelined by the top
   * - ``fabric_rst_n``
     - top
     - asserted asynchronously, released through a synchronizer
   * - ``scan_en``
     - both
     - scan shift enable
   * - ``test_mode``
     - both
     - held high in every test mode; ``test_mode`` holds the
       synchronized resets inactive, and ``scan_en`` drives the clock
       gates' test inputs
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - both
     - scan chains; N = 12 at the partition, N = 60 at the top

In functional mode ``scan_en`` and ``test_mode`` are 0. The scan chains
are stitched after placement, so ``scan_out`` is 0 in the RTL.

``scan_en`` must change only while ``core_clk`` and ``fabric_clk`` are
both stopped, with no ``core_clk`` edge for at least 888 ps and no
``fabric_clk`` edge for at least one of its periods, before the change
and after it, in both speed grades. A chip's clock controller does this
between the last shift pulse and the capture pulses. The design then needs
no hold check on ``scan_en``, and the constraints time none. Its settling
time is bounded to 888 ps from the pin in both grades.

While ``scan_en`` is high every SRAM is held off: no macro's chip enable
or write enable is active in any cycle of a shift, at either level, so a
shift neither reads nor writes the memories and keeps their contents. The
memories' outputs hold the last word read before the shift. The scan shift
simulation of each level fails on a macro whose enable is 1 or unknown
while ``scan_en`` is high.

Minimum reset lengths. ``core_rst_n`` must stay low for at least 16 cycles
of ``core_clk``, and ``fabric_rst_n`` for at least 8 cycles of
``fabric_clk``. Both clocks run during a reset. The lengths cover the two
synchronizer stages, the two retiming stages behind them, the reset
pipeline to the partitions, and the other domain's view of the reset
through its own synchronizer.

What a reset of one domain alone does:

* Core reset. Every core register returns to its reset value; the SRAMs
  keep their contents. Each partition drives ``verdict_flush`` high and
  ``tx_valid``, ``verdict_valid``, ``rx_ready`` and ``mask_ready`` low for
  as long as its logic is in reset. Frames without a verdict are
  forgotten. An install in progress is abandoned: its association may hold
  a mix of old and new powers, and software must install it again. The
  fabric side sees the core reset through a synchronized status bit, ends
  a pending core-side access with an ERROR response, and answers every new
  core-side access with ERROR while the bit is set.
* Fabric reset. The AHB-Lite slave and the fabric half of the crossing
  return to reset. A core-side command already handed over completes on
  the core side (an install runs to its end), but its result is dropped.
  After the reset the fabric side starts no request until it has seen the
  crossing's acknowledge low. Nothing in the core domain changes.

No port accepts a transfer while the logic behind it is in reset: while
the core side is in reset ``rx_ready`` and ``mask_ready`` are low and
core-side AHB accesses get ERROR; while the fabric side is in reset
``ahb_readyout`` is high and ``ahb_resp`` is OKAY with no transfer taken.

Frame format
------------

A frame arrives on ``rx`` as beats. ``rx_sop`` marks beat 0 and
``rx_eop`` the last beat.

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - 0
     - FC header bytes 0 to 15
   * - 1
     - FC header bytes 16 to 23 (``[127:64]``), SPI (``[63:32]``),
       sequence number (``[31:0]``)
   * - 2 to n-2
     - ciphertext, 1 to 4,095 beats
   * - n-1 (``rx_eop``)
     - the 16-byte ICV, alone

``rx_bytes`` is significant on ciphertext beats only. It gives the number
of valid bytes (0 meaning 16), is 0 on every ciphertext beat but the last,
and the bytes past the valid ones are ignored (the partition zeroes them
before GHASH). ``rx_assoc`` is significant on beat 0 only and selects one
of 256 security associations of the port. A minimum-size frame has one
ciphertext beat, so four beats.

The partition assumes well-formed framing from the port parser: ``rx_sop``
on the first beat only, ``rx_eop`` on beat 3 or later, and at least one
ciphertext beat. Other framing is outside this specification.

GHASH covers the 32-byte AAD (beats 0 and 1), the ciphertext padded with
zero bytes to a whole block, and the length block
``{64'd256, 64'(8 * ciphertext bytes)}``. The expected tag is
``GHASH(H, A, C) xor M``, where H is the association's hash subkey and M
is the frame's tag mask from ``mask_data``. The frame's tag is good when
the expected tag equals the ICV in all 16 bytes.

Partition ports (``auth_port``)
-------------------------------

Ingress, south edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``rx_valid``
     - in
     - 1
     - beat offered
   * - ``rx_ready``
     - out
     - 1
     - beat taken when both are high
   * - ``rx_data``
     - in
     - 128
     - beat
   * - ``rx_sop``, ``rx_eop``
     - in
     - 1, 1
     - first and last beat of a frame
   * - ``rx_bytes``
     - in
     - 4
     - valid bytes of a ciphertext beat, 0 meaning 16
   * - ``rx_assoc``
     - in
     - 8
     - association index, with ``rx_sop``
   * - ``mask_valid``, ``mask_ready``
     - in, out
     - 1, 1
     - tag mask handshake
   * - ``mask_data``
     - in
     - 128
     - tag mask E(K, J0) of one frame, in frame order

Egress, north edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``tx_valid``
     - out
     - 1
     - a beat of the frame, with no backpressure; low in reset
   * - ``tx_data``, ``tx_sop``, ``tx_eop``, ``tx_bytes``
     - out
     - 128, 1, 1, 4
     - the beat exactly as taken on ``rx``
   * - ``verdict_valid``
     - out
     - 1
     - one verdict per frame, in frame order
   * - ``verdict_pass``
     - out
     - 1
     - the frame passed
   * - ``verdict_code``
     - out
     - 2
     - reason, see below
   * - ``verdict_assoc``
     - out
     - 8
     - the frame's association index
   * - ``verdict_flush``
     - out
     - 1
     - registered, high while the partition is in reset

Install, response and statistics, north edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``inst_valid``
     - in
     - 1
     - one command: four cycles for a write power, else one
   * - ``inst_op``
     - in
     - 2
     - 0 write power, 1 clear, 2 read counts (3 is reserved and is
       answered like 2)
   * - ``inst_assoc``
     - in
     - 8
     - association index
   * - ``inst_index``
     - in
     - 2
     - power number n of a write power: the word is H^(n+1)
   * - ``inst_data``
     - in
     - 32
     - one beat of the power word of a write power
   * - ``rsp_valid``
     - out
     - 1
     - ends every command: four cycles for a read counts, else one
   * - ``rsp_data``
     - out
     - 16
     - one beat of the count word of a read counts, else 0
   * - ``stat_valid``
     - out
     - 1
     - single-cycle pulse: one statistics event, or an install's zeroing
       order when ``stat_zero`` is high
   * - ``stat_zero``
     - out
     - 1
     - the event orders the association's statistics entry to be zeroed
   * - ``stat_assoc``
     - out
     - 8
     - association index of the event
   * - ``stat_bytes``
     - out
     - 16
     - ciphertext bytes of the good frame
   * - ``stat_credit``
     - in
     - 1
     - single-cycle pulse: the top freed one place of this port's event
       queue

The partition also has ``core_clk``, ``core_rst_n``, ``scan_en``,
``test_mode``, ``scan_in[11:0]`` and ``scan_out[11:0]``.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``verdict_pass``
     - ``verdict_code``
     - meaning
   * - 1
     - 0
     - the tag is good and the sequence number is new; the window and
       counts are updated
   * - 0
     - 1
     - tag mismatch; the failure count is incremented
   * - 0
     - 2
     - replayed: the sequence number is in the window and already seen;
       the replay-drop count is incremented
   * - 0
     - 3
     - too old: the sequence number is 128 or more below the highest;
       the replay-drop count is incremented
   * - 0
     - 0
     - stale: the association was cleared while the frame was in flight;
       nothing is written or counted

A stale frame fails whatever its tag, because it may have been hashed with
a mix of powers and its window update would be lost. Otherwise a tag
mismatch is reported ahead of the replay result, so a forged frame never
counts as a replay. Exactly one verdict leaves for every frame whose beat 0
was taken, except frames that a core reset forgets.

Verdict latency. For a frame whose tag mask was taken before its last
ciphertext beat, and whose ICV beat is offered from the cycle after that
beat, ``verdict_valid`` rises at most 28 cycles after the cycle in which
the last ciphertext beat was taken, whatever the install, count read and
statistics traffic. That is 24.9 ns at 888 ps and 22.4 ns at 800 ps.

Anti-replay window
~~~~~~~~~~~~~~~~~~

Each association holds a highest sequence number T (32 bits) and a
128-bit bitmap B, in which bit i set means that sequence number T - i has
been seen. A clear sets T = 0 and B = 1, so sequence number 0 is always
refused. A frame with sequence number s is judged against the state left
by every earlier frame of its association, in frame order, with unsigned
arithmetic:

* s > T: new. When the frame passes, B becomes ``(B << (s - T)) | 1``
  (bits shifted past 127 are lost) and T becomes s.
* s <= T and T - s <= 127: replayed if bit T - s of B is set, else new.
  When the frame passes, that bit is set.
* s <= T and T - s >= 128: too old.

The state changes only on a PASS verdict. A frame that fails its tag, at
any sequence number, changes neither T nor B, so it can't make a later
genuine frame too old or replayed.

Counts
~~~~~~

Beside T each association has a failure count (16 bits) and a replay-drop
count (16 bits), both saturating at 0xFFFF. The count word read by
``inst_op`` = 2 is ``{T[31:0], failures[15:0], drops[15:0]}``.

Install commands
~~~~~~~~~~~~~~~~

The top sends at most one command at a time to a partition and waits for
the end of its response before the next. A command and its response are
carried in beats, one a cycle:

.. list-table::
   :header-rows: 1

   * - command
     - ``inst_valid``
     - ``inst_data`` in beats 0 to 3
     - ``rsp_valid``
     - ``rsp_data`` in beats 0 to 3
   * - write power (0)
     - 4 cycles
     - word bits ``[127:96]``, ``[95:64]``, ``[63:32]``, ``[31:0]``
     - 1 cycle
     - 0
   * - clear (1)
     - 1 cycle
     - ignored
     - 1 cycle
     - 0
   * - read counts (2)
     - 1 cycle
     - ignored
     - 4 cycles
     - word bits ``[63:48]``, ``[47:32]``, ``[31:16]``, ``[15:0]``

The beats of one command or response come in consecutive cycles, and
``inst_op``, ``inst_assoc`` and ``inst_index`` stay the same over the four
beats of a write power. The response of a write power starts only after
its fourth beat. ``rsp_data`` is 0 in every cycle without ``rsp_valid``.

* Write power (0). Writes the word of the four beats as H^(n+1) of the
  association.
  A frame reads all four powers of its association in one cycle, at least
  two cycles after its beat 1 is taken and before its first GHASH group
  starts; a power write that meets such a read waits for it. A frame
  therefore uses, for each power, the word that was written last before
  that read.
* Clear (1). Sets the association's window to T = 0, B = 1, zeroes its
  counts, and makes every frame of that association in flight stale. The
  clear waits until no commit of any frame is between its read and its
  write, and is then granted in a cycle g. Every frame of the association
  whose beat 1 was taken before cycle g gets the stale verdict; a frame
  whose beat 1 is taken in g or later is judged against the cleared
  window. In cycle g+2 the partition sends one ``stat_valid`` with
  ``stat_zero`` = 1 for the association, together with ``rsp_valid``, so
  you can find g at the ports.
* Read counts (2). Reads the count word. The word read includes every
  commit that wrote before the command arrived, and may or may not include
  commits that land while it waits; the order between such a read and a
  commit is free.

Statistics events and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each PASS verdict sends one ``stat_valid`` with the association and the
frame's ciphertext bytes, in the same cycle as the verdict or later,
in verdict order. The partition holds 8 credits after reset. It spends one
for each ``stat_valid`` and gets one back for each ``stat_credit``. It takes
beat 0 of a frame only when it holds a credit for every frame that could
still send an event, and a clear's zeroing order waits for a credit too,
so a full event queue holds ingress and installs, never verdicts.

Ingress flow
~~~~~~~~~~~~

The partition may hold ``rx_ready`` low in any cycle, and does so while the
pending-update table is full, while the statistics credits are spent, and
while the GHASH collector holds a full group that has not started: the ICV
beat, and any beat of the next frame, then wait. ``mask_ready`` is high
whenever the partition has room for a mask; masks are paired with frames
in order of arrival. A mask may arrive before or after its frame. The
partition takes at most four masks ahead of their frames and at most five
frames ahead of their masks.

After a core reset the parser and the cipher block discard every frame
begun before ``verdict_flush`` fell, with its mask, and resume with the
next frame's beat 0 and that frame's mask. The partition then pairs the
first frame taken after the reset with the first mask taken after it.
Integration connects ``verdict{p}_flush`` to the parser and cipher block
of port p for this reason.

Egress
~~~~~~

Each beat taken on ``rx`` appears on ``tx`` exactly 2 cycles later, with
``tx_valid`` high for one cycle and ``tx_data``, ``tx_sop``, ``tx_eop`` and
``tx_bytes`` equal to the ``rx`` fields. Its verdict follows later on
``verdict_*``. The fabric buffer discards every frame that has no verdict
while ``verdict_flush`` is high, a partial one too.

Top ports (``grebe_auth``)
--------------------------

For each port p in 0 to 3 the top has the partition's ingress ports as
``rx{p}_*`` and ``mask{p}_*`` (south edge) and its egress ports as
``tx{p}_*`` and ``verdict{p}_*`` (north edge), with the same widths and
behaviour. They connect straight to the partition's ports, with no logic
at the top, so the latencies above hold at the top's pins as well.

Top scan chains: ``scan_in[12p+11:12p]`` and ``scan_out[12p+11:12p]`` are
the chains of port p's partition; chains 48 to 57 are the top's core-clock
registers and chains 58 and 59 its fabric-clock registers.

AHB-Lite, west edge, clocked by ``fabric_clk``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``ahb_sel``
     - in
     - 1
     - HSEL
   * - ``ahb_addr``
     - in
     - 16
     - HADDR
   * - ``ahb_trans``
     - in
     - 2
     - HTRANS
   * - ``ahb_write``
     - in
     - 1
     - HWRITE
   * - ``ahb_size``
     - in
     - 3
     - HSIZE; only word (2) is accepted
   * - ``ahb_burst``, ``ahb_prot``, ``ahb_mastlock``
     - in
     - 3, 4, 1
     - HBURST, HPROT, HMASTLOCK; ignored
   * - ``ahb_wdata``
     - in
     - 32
     - HWDATA
   * - ``ahb_ready``
     - in
     - 1
     - HREADY
   * - ``ahb_readyout``
     - out
     - 1
     - HREADYOUT, registered
   * - ``ahb_resp``
     - out
     - 1
     - HRESP (0 OKAY, 1 ERROR), registered
   * - ``ahb_rdata``
     - out
     - 32
     - HRDATA, registered

A transfer is taken in a cycle with ``ahb_sel``, ``ahb_ready`` and
``ahb_trans[1]`` high. An ERROR response takes two cycles, as AHB-Lite
requires: ``ahb_readyout`` low with ``ahb_resp`` = 1, then both high.

Registers
---------

Byte addresses. Every register is 32 bits wide. An access of another size,
a write to a read-only address and an access to an unlisted address get
ERROR.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4752_4542
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0: core in reset (synchronized); bit 1: install busy, also
       for an install handed over before a fabric reset, and for two
       cycles after the install ends; bit 2: the last install ended in
       error (core reset), set when bit 0 rises while bit 1 is set and
       cleared when the next install is taken
   * - 0x0010 to 0x001C
     - ``KEY0`` to ``KEY3``
     - RW
     - hash subkey H of the next install; ``KEY0`` holds H[127:96]
   * - 0x0020
     - ``INSTALL``
     - RW
     - a write of {port[9:8], index[7:0]} starts an install; reads the
       last value written; bits 31:10 are ignored and read 0
   * - 0x2000 to 0x3FFF
     - ``COUNTS``
     - RO
     - count word of {port, index} at 0x2000 + 8 x (256 x port + index):
       word 0 (T) and word 1 ({failures, drops})
   * - 0x4000 to 0x7FFF
     - ``STATS``
     - RO
     - statistics entry of {port, index} at 0x4000 + 16 x (256 x port +
       index): words 0 and 1 are good frames (low, high), words 2 and 3
       good ciphertext bytes (low, high)

Core-side accesses. A read of word 0 of a ``COUNTS`` or ``STATS`` entry,
and a write of ``INSTALL``, are core-side accesses: the slave holds
``ahb_readyout`` low while the request crosses to the core domain and back.
Such a read takes a snapshot of the whole entry (64 or 128 bits) into the
fabric side, and the other words of either region are then read from the
last snapshot of that region, at once, whatever the entry address bits.
A 64-bit count therefore never tears between its two words. While
``STATUS`` bit 0 is set, a core-side access gets ERROR, and one already
waiting ends with ERROR when the bit sets. A word-0 read that ends with
ERROR leaves the snapshot of its region unchanged.

Key writes and the fabric reset. A ``KEY`` write is taken only if its
data phase ended before ``fabric_rst_n`` fell. A write whose address or
data phase is under way when ``fabric_rst_n`` falls is dropped, and the
register keeps its previous value, because a master that is reset at once
no longer drives ``ahb_wdata`` validly. This holds also when the reset
synchronizer takes the assertion one ``fabric_clk`` edge late, as it may
when ``fabric_rst_n`` falls within the setup window of an edge. The
outcome depends on where ``fabric_rst_n`` falls against the rising edge of
``fabric_clk`` that ends the data phase:

.. list-table::
   :header-rows: 1

   * - ``fabric_rst_n`` falls
     - ``KEY`` write
   * - before that edge
     - dropped
   * - after it, before the next rising edge
     - dropped, or taken if the synchronizer takes the assertion one edge
       late
   * - at or after the next rising edge
     - taken

Either outcome of the middle row can occur, so you should write a key
again if a fabric reset fell within one cycle after its data phase. The
slave never stores the data that a master drives after its reset. The
``KEY`` registers have no reset value of their own, so a fabric reset
otherwise leaves them unchanged. A read of a ``KEY`` register returns the
last write taken, also in the cycles right after that write's data phase.

Install. A write of ``INSTALL`` while an install is busy gets ERROR. Else
the slave hands {port, index, H} to the install engine and responds OKAY
once the handover is acknowledged; ``STATUS`` bit 1 stays set until the
install has ended. The engine derives H^2, H^3 and H^4, writes H^1 to H^4
over the partition's install port, clears the association, and has its
statistics entry zeroed after every event of that port queued ahead of the
clear. Frames of the association whose beat 1 was taken before the clear
get the stale verdict; frames taken after it use the new powers.

The slave takes {port, index} at the rising edge of ``fabric_clk`` that
ends the write's first data cycle. A fabric reset during the write has
these outcomes, also when the synchronizer takes the assertion one edge
late:

.. list-table::
   :header-rows: 1

   * - ``fabric_rst_n`` falls
     - ``INSTALL`` write
   * - before that edge
     - no install starts
   * - after it, before the next rising edge
     - no install starts, or the install written runs if the synchronizer
       takes the assertion one edge late
   * - at or after the next rising edge, before the OKAY response
     - the install written runs to its end or never starts

An install of any other {port, index} never starts, whatever the master
drives on ``ahb_wdata`` after its reset. If a fabric reset cut an
``INSTALL`` write, install the association again.

Statistics. An entry counts good frames and their ciphertext bytes, modulo
2^64. The entry of {port, index} lives in bank (index[1:0] + port) mod 4 at
address {port, index[7:2]}. An AHB read of word 0 waits for at most one
read-modify-write of its bank. Events of one port update their entries in
verdict order. A read and an update of the same entry are ordered by the
bank: the read returns the entry either before or after the update, never
a mix.
