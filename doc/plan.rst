Grebe-AUTH specification
========================

Grebe-AUTH checks the GCM tag and the anti-replay window of FC-SP-2 ESP
frames for four ports of a 64GFC director ASIC. The ASIC holds twelve
copies. Each copy is a top level, ``grebe_auth``, with four identical
hardened partitions, ``auth_port`` (``u_port0`` to ``u_port3``), one per
port, and the shared top logic: an AHB-Lite register slave, the install
engine that derives hash subkey powers, and four statistics banks behind a
4x4 arbiter. The kit is ASAP7. The core clock runs at 1.125 GHz (888 ps)
at the slow corner (SS, 0.63 V, 100 C).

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
     - 64 bits a cycle, 72 Gb/s
     - 4 lanes x 128 bits / 8 cycles at 1.125 GHz, against 51.2 Gb/s of
       payload
   * - minimum-size frame rate
     - one frame every 8 cycles
     - a minimum frame has four GHASH blocks (AAD 2, ciphertext 1,
       length 1), one pass
   * - verdict latency
     - at most 28 cycles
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

``core_clk`` (888 ps) clocks the partitions and the top's install engine,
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
an edge could leave the install engine half reset and issue a power write
or a clear for a wrong association, which the SRAM would keep. The core
reset is then pipelined through the band stages to each partition, where
it is a synchronous reset. In scan shift ``test_mode`` holds both
synchronized resets inactive.

The minimum reset lengths (16 core cycles, 8 fabric cycles) are given in
the interface document. The core figure covers 2 synchronizer and 2
retiming stages, the reset pipeline to the partitions (at most 4 stages),
and the fabric side's view of the core reset through its own synchronizer
(3 fabric cycles, under 7 core cycles). The fabric figure covers its own 4
stages and the core side's view of the fabric request through 2
synchronizer stages.

Skew budget
~~~~~~~~~~~

The requirements allow 100 ps of skew in the core domain through the
hierarchy. Every fakeram input needs about 50 ps of hold, so the
SRAMs' clock pins are hung on an earlier tap than the registers that feed
them. Because the skew is counted from the earliest macro pin to the
latest register, the budget is, at both the SS and the FF corner:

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

Macro hold that the 30 ps offset does not cover is met by delay cells. The
trees are balanced against the routed partition's own timing views, not
an earlier abstract, and a script of the project measures the skew flat
through the hierarchy and reports each share against this table.

The top's tree is built to the partitions' insertion delay (top floorplan
section, "Clock tree"): each partition's pin is delayed so that its
registers meet the mean arrival of the top's registers, by the latency
that the partition's views were written with. Before that the tree builder
took a partition pin as a sink with nothing behind it, and with the pins
delayed only to balance the port slacks, the top's registers lay 37.7 ps
outside the partitions' window at SS and the partition pins spread
23.8 ps, both over their 20 ps shares.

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

Scan and clock gating
---------------------

Every flip-flop but the reset synchronizers' first two stages is a mux-D
scan flop. Chains hold flops of one clock domain, at most 600 each, and
are stitched by location after the first global placement. No chain ends
on a synchronizer's first stage. The partition has 12 chains; the top has
60 scan ports, 48 of them the partitions' chains, 10 for its core-clock
registers and 2 for its fabric-clock registers. Clock gates are the kit's
integrated clock gate behind the ``clock_gate`` wrapper, with ``scan_en``
on its test enable.

RTL freeze and outline
----------------------

The RTL is frozen at commit 935e404. The first freeze, at commit 9c36e47,
was reopened once for two fixes that a reading of the hand-off found: every
SRAM is now held off while ``scan_en`` is high, and a ``KEY`` write is held
two cycles so that a fabric reset drops it (design review, rows H-1 and
H-2). Later RTL changes go through an ECO with its own sign-off
configuration, as a patch in ``eco/`` that the Makefile applies to a copy.

Release 1.1 carries one such change, the RTL patch ``eco/rtl.patch`` of
commit efa4a82, with the bench patch ``eco/tb.patch`` of commit 406f31f.
Its reason is a defect at the fabric reset: the reset synchronizer's first
retiming flop may take an assertion that falls in the setup window of the
edge ending a ``KEY`` or ``INSTALL`` data phase one edge late, and the
two-cycle hold then stores the junk word or starts an install with it. The
patch gates the key stores and the install request with that first
retimed stage as well. The price is the fabric cycle after the data phase:
a ``KEY`` write or an install whose reset falls in that cycle, which the
base always took, is now dropped unless the stage takes the reset late
(the interface gives the outcome of each cycle). ``rtl/`` stays at 935e404, so that ``make`` rebuilds
the base layouts, and the change is drawn on the routed base top in metal
alone, on spare cells (``signoff/grebe_auth_eco.toml``). The partition is
unchanged.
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
