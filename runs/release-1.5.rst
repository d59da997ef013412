Release 1.5
===========

Release 1.5 recovers hold buffers in both products (specification,
"Hold-buffer recovery") and keeps the function, the RTL of commit
13948a5, the synthesized netlists, the memories, outlines, pins, limits,
budgets and corners of release 1.4. The release commit is 73d3aec. Its
partitions and derivative top are the layouts of commit 210dffa, signed
off in the run record "Hold-buffer recovery sign-off". Commit 3717dcd
changed the flat check alone (the port budgets counted from the reference
register's mean arrival, section "Flat check's reference arrival" of that
record). Commit 00f0b83 gave the strip top the derivative's clock leaf
balance after routing, which closed the strip's skew share (section
"Strip top clock balance" below), and commit 73d3aec recorded its
sign-off. The commits after 73d3aec change documents and run records
only, and none of them changes a flow, a constraint, a check or a sign-off
configuration.

A first pass of the release steps ran on commit 2dba8aa, before the strip
top's change: its clean clone rebuilt all four DEFs equal to their records
in 4,746 s and gave SIGNOFF PASS in all six configurations, with the
strip's flat skew, the strip partition's clock check and the derivative's
spares and flat skew failing among the own checks, and ``signoff run
--release`` passed in all six configurations. Its strip top runs are
superseded by those below; its partition and derivative runs judged the
same layouts as the release.

Strip top clock balance
-----------------------

On the layouts of commit 210dffa the flat skew check put the strip top's
registers 442.1 to 481.3 ps at SS on sign-off's parasitics, and the
partitions' registers 463.7 to 494.0 ps, so the top's earliest registers
stood 21.5 ps before the partitions' window against the 20 ps share. The
tree stage had estimated the top's registers at 478.2 to 490.0 ps, and
had chosen the partition pins' chains on that estimate (7.6 ps outside).
The routed trunk along the 744 um band reaches the registers near the
clock port well ahead of those at the far ends, as on the derivative
top, where a leaf balance after routing already handles it.

Commit 00f0b83 sets the same balance in the strip top's settings
(``CLOCK_LEAF_BALANCE = 30 24``, ``ROUTE_OPEN_EXTRACTION = 1``,
``CLOCK_LEAF_BUFFER = BUFx4_ASAP7_75t_L``, ``CLOCK_LEAF_HOLD_MARGIN = 5``,
the derivative's values). The trial of the section below and the
rebuilt top are the same layout (DEF MD5
07fb5884c1eeb5f40a4aa881bca1d31c), and the derivative top rebuilt on the
changed settings file equals its record (4469429e044e62f8f5fa6e678b5a2769).

.. list-table::
   :header-rows: 1

   * - strip top
     - commit 210dffa
     - commit 00f0b83
   * - leaves delayed after routing
     - none (balance off)
     - 16 of 176, 38 hold buffers after them
   * - top registers outside the partitions' window, SS / TT / FF (ps)
     - 21.5 / 14.5 / 5.8
     - 12.2 / 9.6 / 4.7
   * - memories ahead of the earliest register at SS (ps, share 30)
     - 9.2
     - 18.6
   * - core skew at SS / TT / FF (ps, limit 100)
     - 61.1 / 42.9 / 31.5
     - 61.1 / 42.9 / 32.7
   * - hold buffers (``make hold-classes``)
     - 746: 421 ``holdN``, 325 ``route_holdN``
     - 606: 459 ``holdN``, 147 ``route_holdN``
   * - scan-chain hops / partition inputs / registers on other leaves
     - 95 / 325 / 162
     - 120 / 147 / 164
   * - cells, cell area
     - 19,199, 2,638.5 um2
     - 19,075, 2,629.4 um2
   * - sign-off setup at SS, 888 / 800 ps; hold at FF
     - +50.9 / +19.7; +8.75
     - +50.9 / +19.7; +8.89
   * - flat setup at SS, 888 / 800 ps; flat hold at FF
     - +76.4 / +3.4; +8.6
     - +76.4 / +5.7; +8.6
   * - power in the traffic window, 888 / 800 ps (mW)
     - 164.25 / 182.11
     - 164.25 / 182.11
   * - cell leakage at SS (mW, release 1.4 0.5933)
     - 0.5957
     - 0.5940
   * - IR sum at 888 / 800 ps (VDD, VSS)
     - 1.865%, 1.762% / 2.069%, 1.954%
     - 1.865%, 1.762% / 2.070%, 1.954%

The route stage's check of the partition inputs now reads the open
extraction too, which gives sign-off's parasitics, instead of the
session's own, and it buffered 147 inputs instead of 325. Sign-off with
``--record`` gave SIGNOFF PASS in ``grebe_auth`` and ``grebe_auth_1250``
(29 passed each) and in the change stage's two configurations on the new
top (30 passed each). The change stage's run at 888 ps counted each
partition with the 38.04 mW of the 800 ps partition run (its note "each
auth_port counts with the 38.04 mW of its own run"), so it recorded
179.24 mW where the base top reads 164.25 mW; its earlier run had counted
34.29 mW. The change stage is not a release configuration. ``make
signoff-checks`` on the strip then failed on the partition's clock check
alone.

Rebuild from a clean clone
--------------------------

``make signoff`` ran on a clean clone of the release commit 73d3aec with
``build/`` empty and with only ``PATH`` in the environment (``HOME`` an
empty folder), on the machine shared with the strip top's release runs,
the DRC draws and CI. It synthesized both levels once, then built and
signed off both products side by side and ran the own checks of each
product. It ended with exit 2 after 5,986 s (1 h 39 min 46 s): every
configuration gave SIGNOFF PASS, and the own checks failed on the items
that ``signoff/pending`` lists. All four DEFs equal the signed-off
layouts byte for byte:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF MD5
     - signed off in
   * - ``auth_port``
     - 552967c42608d6d8a2df959ed1a692ad
     - "Hold-buffer recovery sign-off"
   * - ``grebe_auth``
     - 07fb5884c1eeb5f40a4aa881bca1d31c
     - "Strip top clock balance" above
   * - ``auth_port_narrow``
     - 98805c68fccb0aceb0c1ffa426cc46f6
     - "Hold-buffer recovery sign-off"
   * - ``grebe_auth_narrow``
     - 4469429e044e62f8f5fa6e678b5a2769
     - "Hold-buffer recovery sign-off"

The verdict lines and the own checks' result lines of the run:

.. code-block:: text

   SIGNOFF PASS auth_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   strip:  [ERROR FLW-0971] Clock check failed on 1 items.         (u_power[3] 30.1 ps at SS)
   strip:  SCAN PASS: 12 chains, SCAN PASS: 60 chains, XSIM PASS (both levels)
   strip:  Targets of auth_port: pass, Targets of grebe_auth: pass
   strip:  hold classes: 1390 hold buffers (partition), 606 (top: 459 holdN, 147 route_holdN)
   strip:  flat func SS  setup WNS 76.4 ps ... hold WNS 24.0 ps ... pass    (888 ps)
   strip:  flat func FF  setup WNS 245.1 ps ... hold WNS 8.6 ps ... pass
   strip:  skew SS  core 61.1 ps (limit 100), ... top outside 12.2, pass (TT 42.9 and 9.6, FF 32.7 and 4.7, pass)
   strip:  ir total: VDD worst u_port0: 13.058 mV = 1.865% ... VSS worst u_port1: 12.337 mV = 1.762%, PASS
   strip:  flat func SS  setup WNS 5.7 ps ... hold WNS 24.0 ps ... pass     (800 ps)
   strip:  flat func FF  setup WNS 157.1 ps ... hold WNS 8.6 ps ... pass
   strip:  ir total: VDD worst u_port0: 14.488 mV = 2.070% ... VSS worst u_port1: 13.680 mV = 1.954%, PASS
   narrow: Clock check passed, SCAN PASS: 12 chains, SCAN PASS: 60 chains, XSIM PASS (both levels)
   narrow: FAIL spares: 702 spare cells are 2.02% of 34732 components, outside 1% to 2%
   narrow: hold classes: 891 hold buffers (partition), 343 (top)
   narrow: flat func SS  setup WNS 48.5 ps ... hold WNS 27.3 ps ... pass
   narrow: flat func FF  setup WNS 239.9 ps ... hold WNS 8.6 ps ... pass
   narrow: skew SS  core 85.9 ps (limit 100), ... top outside 27.5, FAIL (TT 73.1 and 27.2, FF 59.8 and 24.8, FAIL)
   narrow: ir total: VDD worst u_port0: 10.375 mV = 1.482% ... VSS worst u_port0: 17.678 mV = 2.525%, PASS
   power units: pass (each level of each product at each of its grades)

``make targets PRODUCT=narrow`` stops at the partition's miss, so the
derivative top's targets did not run there. ``make targets-grebe_auth
PRODUCT=narrow`` in the working tree afterwards gave ``Targets of
grebe_auth: pass``, with spares at 1.36% of the top's components and
SLVT at 5.21% of the hierarchy's cells.

``lock`` is not applicable there, since the clone has no locked limits
beside it. Each ``record`` check compared the run's figures with
``runs/signoff.csv`` of the release commit, which holds the record runs of
these layouts. The cell leakage at SS, which ``make power-units`` prints
but does not judge, is that of the record runs: strip partition 0.193 mW,
strip top 0.5940 mW, derivative partition 0.216 mW, derivative top
0.8488 mW (release 1.4 0.273, 0.5933, 0.233 and 0.8136 mW).

Release runs
------------

``signoff run --release`` ran in all six configurations in the working
tree, each in its own ``--out`` (``build/signoff/release-NAME``). The
partitions' and the derivative top's release runs ran on the tree of
commit 2dba8aa, whose configurations, constraints and layouts of those
levels are the release's; the strip tops' ran on the tree of 73d3aec. The
first release run of ``grebe_auth`` on the new top was stopped by the
kernel for want of memory (exit 137, after its ``power`` item) while the
clean clone's tops and four DRC draws ran beside it, and the line below is
its second run.

.. code-block:: text

   SIGNOFF PASS auth_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_auth: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in each. ``signoff/pending`` held only rows of the
project's own checks, which sign-off does not judge, so no item was
open. The change stage's two configurations are not release
configurations; they gave SIGNOFF PASS with ``--record`` on the new top
(section "Strip top clock balance").

DRC draws
---------

The record and release runs of a level draw the same windows (draw 1).
Further draws ran with ``--only drc --seed N`` in their own folders
(``build/signoff/drc-NAME-seedN``).

Every draw below passed: the deck found no marker outside the rules that
stock blocks break too, which sign-off does not judge, and each draw's
``gds/wires`` and ``gds/cells`` items passed.

.. list-table::
   :header-rows: 1

   * - level
     - draw 1 (record and release runs)
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - ``auth_port``, 39 of 192 windows a draw
     - passed (26,176 stock markers, 12 rules)
     - passed (26,890, 12)
     - passed (28,640, 12)
     - passed (26,569, 12)
     - passed (26,560, 11)
   * - ``auth_port_narrow``, 36 of 180 windows
     - passed (27,438, 12)
     - passed (27,854, 11)
     - passed (30,191, 12)
     - passed (29,016, 11)
     - passed (28,491, 12)
   * - ``grebe_auth`` (commit 00f0b83), 195 of 975 windows
     - passed (387,360, 18)
     - passed (389,644, 18)
     - passed (387,020, 18)
     - passed (388,623, 18)
     - passed (387,927, 18)
   * - ``grebe_auth_narrow``, 205 of 1,023 windows
     - passed (383,625, 18)
     - passed (387,598, 18)
     - passed (391,720, 18)
     - passed (388,926, 18)
     - passed (386,642, 18)

The draws may overlap, and their union was not counted. The strip top's
seed 4 first ended with ``ERROR drc`` ("deck.drc left no readable report")
when the machine's disk filled during the clean clone's run, and ran
again once space was freed. Draws 2 to 5 of the strip top of commit
210dffa were started and stopped when that top was replaced; none of
them had finished.


Hand-off
--------

``make handoff`` in the clean clone of 73d3aec, after its ``make
signoff``, wrote the views of both products from the layouts that the
clone had built and signed off, and ended with exit 0 after 127 s. ``build/handoff`` holds 52
files and ``SHA256SUMS``: 14 for each strip level (GDS, LEF, netlist,
SPEF, Liberty and clock files at SS, TT and FF, and the SDC of each mode
at both grades) and 12 for each derivative level (the same with the SDC
of each mode at 888 ps). Each written SDC was read back in a session of
its own with only its expected warning. The integration notes give the
new chain order (section "Scan"): the same 60 chains on the same ports,
clocks and lengths, the flops and their order new, no lockup latch.

Earlier releases
----------------

Clean clones of releases 1.4 to 1.0 were built to every final DEF with
their own make targets during this release's work, and all 13 DEFs equal
their records (run record "Hold-buffer recovery sign-off", section
"Earlier releases"). Each builds from its own commit alone.

Trials on the open items
------------------------

Each trial below ran on a checkout of commit 2dba8aa with one change,
in build folders of its own, at the release's thread counts, and was
judged by the same own check that had missed. The partitions' trials read
the synthesized netlists of the release; the tops' trials read the
released partitions' views, and their parasitics came from ``signoff run
--only parasitics`` in a project root whose ``build/`` links the trial's
top beside the released partition and its record run.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - the check that had missed
     - what else moved
     - outcome
   * - strip partition, memory clock aim
     - the memory clock aim capped at 18 ps instead of the lead range's
       top of 22 ps (a setting of the tree stage)
     - clock check passed, ``u_power[3]`` 23.7 ps ahead at SS (was
       30.1 ps), 7.9 ps at FF
     - hold buffers 1,640 against the aim of 1,606 (memory inputs 473,
       ports 858, scan hops 91; release 540, 588, 85); the flow's final
       setup at 800 ps +4.1 ps (release +15.1 ps)
     - not carried: it breaks the hold-buffer target
   * - derivative partition, spare grid
     - the dense spare grid at 14 x 14 um instead of 12 x 12 um over the
       header fetch, tag compare and replay window registers
     - 32 groups, 576 spares, 1.65% of 35,009 components (was 39 groups,
       2.02%)
     - hold buffers 1,138 (aim 1,392, release 891), the flow's final
       setup +23.7 ps (release +36.2 ps); the placement moved with the
       grid
     - not carried in this release (see below)
   * - strip top, clock leaf balance
     - the derivative top's leaf balance after routing (leaves more than
       30 ps at SS or 24 ps at FF ahead of the latest top register take
       a ``BUFx4_ASAP7_75t_L``, timed on the open extraction)
     - top registers 12.2, 9.6 and 4.7 ps outside the partitions'
       window at SS, TT and FF (was 21.5, 14.5, 5.8); core skew 61.1 ps
     - 16 of 176 leaves delayed; hold buffers 606 (459 ``holdN``, 147
       ``route_holdN``; was 746), since the route stage's check now reads
       sign-off-like parasitics; flat setup at 800 ps +5.7 ps (was
       +3.4 ps), flat hold at FF +8.6 ps
     - carried into the release (commit 00f0b83, section "Strip top
       clock balance")
   * - derivative top, partition pin offset
     - the partition pins' extraction offset at 24 and 12 ps instead of
       12 and 4 ps, so that the pins are chosen later
     - top registers 32.1, 24.2 and 11.3 ps outside the window at SS, TT
       and FF, now before it (was 27.5, 27.2 and 24.8 ps after it)
     - the chains grew to three and four buffers, the pins about 47 ps later
       at SS on the estimate; 42 of 163 leaves delayed; the flow's final
       setup +16.8 ps (release +38.3 ps)
     - not carried: it overshoots at SS and TT

The spare grid's trial meets its check and keeps the derivative partition
within its hold-buffer aim, but it moves the partition's placement, and
with it every later run of the derivative: its partition and top, their
record and release runs, the DRC draws and the clean clone's sign-off.
That cycle was not started for this release, so the miss stays open with
the trial as its tested fix. The memory share
and the derivative's skew share had one trial each, and stay open.

CI
--

``.ci/run`` on a clean clone of commit 4774331 (after the release commit,
documents only), with only ``PATH`` in the environment and no ``HOME``,
ended with ``test: all CI checks passed`` in 923 s, while two DRC draws
ran beside it. A first attempt on the same commit stopped in its flow
step when the machine's disk filled ("No space left on device" writing
the placed netlist's equivalence input), and was run again from a new
clone once space was freed. An attempt before that was stopped to leave
memory to the clean clone's sign-off.
