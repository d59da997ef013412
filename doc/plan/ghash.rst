GHASH and tag check
-------------------

GHASH folds the blocks X1 to Xn of a frame into Y = (Y xor Xi)·H over
GF(2^128), with GCM's bit order and polynomial ("The Galois/Counter Mode
of Operation (GCM)", section 2.5). The partition unfolds the recurrence by
LANES (4). One pass takes a group of four blocks of one frame and computes

   Y' = (Y xor X1)·H^4 xor X2·H^3 xor X3·H^2 xor X4·H

in four lanes that work in parallel. Lane k always multiplies by
H^(4-k), which it holds for the whole frame. Each lane is a digit-serial
multiplier that takes 16 bits of its block a cycle, so a pass takes 8
cycles and the partition hashes 64 bits a cycle. Passes run back to back.
``ghash_collect`` holds the block buffer, the pass control and the four
``ghash_lane`` instances. ``tag_check`` pairs each hash with its tag mask
and ICV.

Lanes
~~~~~

Inside a lane every vector is in polynomial order (bit i is the
coefficient of x^i), and the collector reverses the bits of blocks, powers
and the result at its boundary. A lane has three registers, each behind its
own clock gate:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - clocked when
   * - power (H^(4-k))
     - 128
     - the cycle after a power read
   * - operand
     - 128
     - a load or a step of an active lane
   * - product
     - 128
     - a step of an active lane

A step takes the operand's top digit D (degrees 112 to 127) and computes
Z' = (Z·x^16 xor D·power) mod (x^128 + x^7 + x^2 + x + 1), highest digit
first (Horner order), then shifts the operand up by 16 bits. Step 0 starts
from Z = 0. The unreduced result has 144 bits. Its top 16 bits are folded
back with the taps 0, 1, 2 and 7, which reach degree 22 at most, so the top
digit of Z' (degrees 112 to 127) needs no reduction. The carry path below
depends on that.

Each output column is written as the parity of its terms, so synthesis
builds balanced trees. A column has at most 17 terms, 16 partial products
and one bit of Z.

Collecting groups
~~~~~~~~~~~~~~~~~

Blocks enter the buffer at its top slot and shift down, so after m blocks
they stand in slots 4-m to 3. A group is complete when it holds four
blocks or the length block (``blk_last``). Because the buffer fills from
the top, a short last group is already right-aligned.

A group starts, that is, its blocks are loaded into the operand registers,
in the first cycle in which all of these hold:

* the group is complete, or the block taken in this cycle completes it
  (bypass);
* the lanes are free, which means idle or in step 7 of a pass;
* for a frame's first group, the powers have arrived (the cycle after the
  read, or later).

``blk_ready`` is low whenever the buffer holds a complete group, including
the cycle in which it starts. This is stricter than the interface needs.
Taking the next block in the start cycle would not add throughput, and it
would let one more block stand ahead of a length block, which costs one
cycle of verdict latency. Note that ``blk_ready`` never depends on
``blk_valid``.

Pass schedule
~~~~~~~~~~~~~

Count cycles from the start cycle S of a group:

.. list-table::
   :header-rows: 1

   * - cycle
     - what happens
   * - S
     - blocks (and a waiting carry's top digit) are loaded into the
       operand registers of the active lanes
   * - S+1
     - step 0; the carry's low digits are added into the operand
   * - S+2 to S+7
     - steps 1 to 6; a power read for the next frame may be issued in
       step 6
   * - S+8
     - step 7; the next group may start in this same cycle
   * - S+9
     - ``res_valid`` if the group was the frame's last; the product
       registers hold the lane results
   * - S+10
     - ``tag_valid``, if the mask and the ICV are already in ``tag_check``

Back to back, the next group's S is this group's S+8, so a pass takes
exactly 8 cycles. A stream of minimum-size frames (four blocks, one group)
gives one result every 8 cycles with ``blk_valid`` always high.

Carry between passes
~~~~~~~~~~~~~~~~~~~~

The carry Y of a pass is the sum of the four lane results, and it must be
added to the first block of the next group before that group's step 0
reads its top digit. The carry path is the partition's critical path, so
it is split:

* In step 7 of the pass, the top digits of the four lanes' next products
  (unreduced, see above) are summed and xored into the top digit of the
  carry lane's operand as it is loaded. This is the only one-cycle path
  across the pass boundary: a 17-term column in each lane, the four-lane
  sum and one XOR into the register.
* In step 0 of the next pass, the product registers hold the finished
  results. Their sum, masked by the lanes that were active, supplies the
  low 112 bits, which are xored into the operand before it shifts.

If the next group is not ready at step 7, the lanes go idle and the
product registers keep the results. When the group starts later, the top
digit comes from the registered sum instead, and the low bits again follow
in step 0. The same registered sum is ``res_hash`` in the cycle after a
frame's last step 7.

The carry lane is the lane that takes the group's first block: lane 0 for
a full group, lane 4-m for a last group of m blocks. A frame's first group
takes no carry.

Right-aligned last group
~~~~~~~~~~~~~~~~~~~~~~~~

A frame's last group of m blocks (m = 1 to 4, the length block last) runs
in lanes 4-m to 3, and its first block takes the carry in lane 4-m, which
holds H^m. The pass then computes (Y xor X1)·H^m xor ... xor Xm·H, which is
the plain recurrence over those blocks. Lanes 0 to 3-m are not loaded and
not clocked in that pass, and they are left out of the result sum. Groups
of two frames never share a pass.

Power load
~~~~~~~~~~

The collector reads all four power macros at ``pwr_rd_assoc`` with
``pwr_rd_en`` for each frame, once. The read is issued in the first cycle
in which the buffer holds at least the frame's first two blocks (beats 0
and 1) and the lanes are idle or in step 6 or 7 of a pass, so the old
powers are never replaced under a running pass. The data is captured into
every lane's power register in the next cycle, and the frame's first group
can start in that same cycle. ``pwr_rd_en`` is decoded from registers
only. A frame uses, for each power, the word that the macro returns to
this read, so an install must complete before that read to be seen by the
frame.

The read waits for the second block because a clear judges a frame by its
beat 1 (interface specification, section Install commands). The block
reaches the buffer at least one cycle after beat 1 is taken, so a frame
whose beat 1 is taken in the clear's grant cycle or later reads only
powers written before the clear, and a frame that could read earlier
powers is already stale.

With idle lanes, the read comes in the cycle after the frame's second
block is taken, and the powers are captured in the cycle in which the
fourth block can be taken and complete the group, so the group starts
without waiting.

Verdict latency
~~~~~~~~~~~~~~~

Count from t0, the cycle in which the last ciphertext beat is taken on
``rx``. The ingress pushes that block into the collector at t0+1 and
offers the length block from t0+2, which is taken when ``blk_ready``
allows. The worst frame has 6 ciphertext blocks and so the groups
4, 4 and 1.

The second group (C3 to C6) is complete at t0+1. Because no block is taken
while a complete group waits or starts, C3 was taken at least one cycle
after the first group started, so the first group started at t0-3 at the
latest:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - t0-3
     - first group starts (at the latest)
   * - t0+1
     - C6 completes the second group, which waits
   * - t0+5
     - step 7 of the first group, the second group starts
   * - t0+6
     - the length block is taken (refused from t0+2 to t0+5)
   * - t0+13
     - step 7 of the second group, the length group starts
   * - t0+21
     - step 7 of the length group
   * - t0+22
     - ``res_valid``
   * - t0+23
     - ``tag_valid``

So ``tag_valid`` comes at t0+23 at the latest, 22 cycles after the last
ciphertext block reaches the collector, provided the tag mask and the ICV
are already queued. Other frame shapes finish earlier. If the last
ciphertext block does not complete a group, the length block joins its
group and one pass less stands ahead of it. If the collector refuses the
last ciphertext block at t0+1, a complete group was already waiting at t0,
so the passes ahead of it started a cycle earlier than above, and the last
ciphertext block and the length block still share the third pass. This
holds when the ingress keeps at most one block of the frame outside the
collector, as a single register stage does that refuses ``rx`` while the
collector refuses its block. A deeper ingress buffer could queue a whole
group behind a waiting one and add a pass. From its acceptance, a length block waits at most 16
cycles for its result (7 cycles until the running pass's step 7, then a
full pass and one cycle). These two bounds are the numbers that
verification checks.

Tag check
~~~~~~~~~

``tag_check`` keeps three queues of 128-bit registers, each entry behind
its own clock gate:

.. list-table::
   :header-rows: 1

   * - queue
     - entries
     - filled by
   * - masks
     - 4
     - ``mask_valid`` and ``mask_ready``
   * - ICVs
     - 4
     - ``icv_valid`` and ``icv_ready``
   * - results
     - 5
     - ``res_valid``, which has no backpressure

``mask_ready`` and ``icv_ready`` are high while their queue has room.
A frame is judged in the first cycle in which its result, mask and ICV are
all present, in frame order, and ``tag_valid`` and ``tag_ok`` are
registered from that cycle. A result that finds the result queue empty and
its mask and ICV waiting is judged at once, without entering the queue.
``tag_ok`` is high when (result xor mask) equals the ICV in all 128 bits.

The result queue holds one entry more than the ICV queue. A result can
only wait for its own ICV if that ICV beat is still refused, and then no
later frame can reach the collector, so at most one result waits ahead of
the ICVs. The interface relies on the ingress to keep that order: the ICV
of a frame must be offered before the length block of the next frame.
An assertion in the RTL fails on an overflow of the result queue. It was
seen to fail in a copy of the unit testbench that sends no ICVs.

Ports
~~~~~

Both modules have ``clk``, ``rst_n`` (synchronous, active low) and
``scan_en`` (the test enable of their clock gates). The other ports are
those of the interface agreed with the partition's control logic.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``blk_valid``, ``blk_ready``
     - in, out
     - 1, 1
     - one GHASH block (AAD0, AAD1, ciphertext, length block)
   * - ``blk_data``
     - in
     - 128
     - the block in GCM bit order, already zero-padded
   * - ``blk_first``, ``blk_last``
     - in
     - 1, 1
     - the frame's first block and its length block
   * - ``blk_assoc``
     - in
     - 8
     - association, valid with ``blk_first``
   * - ``pwr_rd_en``, ``pwr_rd_assoc``
     - out
     - 1, 8
     - read of all power macros at the association
   * - ``pwr_rd_data``
     - in
     - 4 x 128
     - the cycle after the read, lane k's power H^(4-k) on bits
       128k+127 to 128k
   * - ``res_valid``, ``res_hash``
     - out
     - 1, 128
     - one GHASH value per frame, in frame order
   * - ``mask_*``, ``icv_*``
     - in, out
     - 128 data
     - tag masks and ICVs (``tag_check``)
   * - ``tag_valid``, ``tag_ok``
     - out
     - 1, 1
     - one judgement per frame, in frame order (``tag_check``)

Unit verification
~~~~~~~~~~~~~~~~~

The unit testbench ``tb/unit/ghash_tb.sv`` drives ``ghash_collect`` and
``tag_check`` together, and ``tb/unit/run_ghash.sh`` builds it with
Verilator and runs five tests. It checks every ``res_hash`` against a
bit-serial GHASH written in the testbench (GCM Algorithm 1) and every
``tag_ok`` against the expected outcome. Twenty percent of the ICVs carry
one flipped bit. Two known-answer frames from the GCM test cases are
hashed in every run: test case 2 (two blocks) and test case 4 (AAD padded
to two blocks, four ciphertext blocks and the length block, so a full
group and a right-aligned group of three with a carry). The power macros
are modelled so that data is valid only in the cycle after a read, and in
the random tests installs overwrite the subkeys of four associations at
random times, so that every frame is checked against the subkey at its
own power read.

.. list-table::
   :header-rows: 1

   * - test
     - stimulus
     - checked figure
     - result
   * - ``+test=throughput``
     - 64 minimum-size frames, ``blk_valid`` always high
     - results every 8 cycles
     - 8 to 8
   * - ``+test=latency``
     - 40 frames, every third with 6 ciphertext blocks, no stalls
     - length block to ``res_valid``, last ciphertext block to
       ``tag_valid``
     - 16, 22
   * - ``+test=random``, seeds 1 to 3
     - 300 frames of 1 to 40 ciphertext blocks, 5 to 60% stalls, late
       masks, installs
     - every hash and tag
     - pass
   * - ``+test=random +seed=4``, LANES = 3, 5 and 6
     - as above
     - every hash and tag
     - pass

All eight runs pass. The throughput, latency and first random test with
four lanes also pass in the team's four-state simulator. A run fails on any mismatch, on a latency or
throughput over the bounds above, or on a missing result (watchdog). Each
of six hand-made faults in a copy of the RTL (a missing reduction tap, the
wrong carry lane, the wrong compare operand, an early power read, the
bypass left out and the start cycle open to new blocks) failed at least
one run. Not verified here: the partition's ingress, which must keep the
ICV order stated above, the throughput and latency of LANES other than 4,
and scan.

Trial synthesis
~~~~~~~~~~~~~~~

A trial synthesis of each module alone, with the team's slow-corner
settings, 5% OCV, 27 ps setup uncertainty, an ideal clock at 888 ps and
guessed port delays (150 ps on control inputs, 330 ps on
``pwr_rd_data``), gave:

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - registers
     - area (um2)
     - worst setup slack
   * - ``ghash_lane``
     - 4,367
     - 384
     - 586
     - 170 ps
   * - ``ghash_collect`` (4 lanes)
     - 18,884
     - 2,084
     - 2,638
     - 138 ps, the carry loop
   * - ``tag_check``
     - 3,067
     - 1,695
     - 693
     - 165 ps, queue pointer to ``tag_ok``

The carry loop arrives at 707 ps against 845 ps required. The largest
single stage is the fanout of an operand digit bit to 128 partial
products. These are estimates before placement, with wire loads from the
area. Static timing of the same ``ghash_collect`` netlist in OpenSTA, with
the same libraries, derates and clock but no wire load, gives the carry
loop 209 ps of slack (arrival 636 ps). Note that the GHASH and tag logic alone take about 3,300 um2 of
cells, close to the 3,500 um2 planned for the whole partition.
