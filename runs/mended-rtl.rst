Mended RTL after release 1.5
============================

Commit 44bf470 mends two faults of release 1.5's RTL, which both
products share (design review, cases A-1 and A-2):

* The GHASH collector read a frame's powers as soon as its first block
  (beat 0) was in its buffer, while a clear marks a frame stale only if
  its beat 1 was already taken. A frame held between beat 0 and beat 1
  across a whole install was hashed with the revoked subkey and judged
  against the cleared window. The collector now reads the powers only
  once the frame's second block is in its buffer.
* The slave held install busy one fabric cycle after the synchronized
  busy fell. When a core reset cut an install and the reset status
  synchronizer resolved one cycle after the busy synchronizer, ``STATUS``
  bit 2 was never set. Busy is now held two cycles.

Both products were laid out again from synthesis, first with the flows
of release 1.5 (first pass below), then with two flow changes that the
first pass called for (commits b2b8f92 and 3649533).

Function
--------

The install run of the top-level bench (``+test=install``) now ends with
two frames on each port that are held after beat 0 while an install of
their association runs to its end (commit cc3b173). On the collector of
release 1.5 that run failed at both grades with 64 misses, the first of
them::

   MISS cycle 83874 (74479.668 ns): port 0 assoc 12 seq 2 (beat 0 in cycle 83665): expected pass, got tag mismatch
   MISS cycle 84338 (74891.700 ns): port 0 assoc 13 seq 2 (beat 0 in cycle 84129): expected tag mismatch, got pass
   BENCH FAIL: 64 misses in test install

On the mended RTL all thirteen runs of ``make bench`` pass, in 23.2 s at
888 ps and 22.8 s at 800 ps, with verdict latencies of 20 and 27 cycles
and 72.07 and 80.00 Gb/s a port, as before.

No run of the top can make the two synchronizers resolve apart, since
both source flops change at one core edge and the bench may not reach
inside the design. The unit bench ``ahb_status_tb`` (commit 8b2a78d,
``make unit-ahb-status``) drives the slave's synchronized inputs at
skews of -1 to 2 fabric cycles. The slave of release 1.5 failed it at
skew 1::

   ERROR bit2: STATUS in cycle 92 (busy fall +2) reads 001, bit 2 expected 1

The mended slave passes all five runs, and ``make unit-ahb-status-bad``
sees the bench fail on three broken copies of the slave (busy held one
cycle, not held, held three cycles). CI and ``make signoff`` run both.

The top's CI function check (lock, design, bench, coverage, mutants) on
the mended RTL passed with 100% of lines and 418 of 420 branches, and
mutants caught 29 of 30 and 18 of 20 in control logic. The three
survivors are the three that the verification section already lists.

First pass
----------

Synthesis gave 29,650 partition cells (release 1.5: 29,790). With the
flows of release 1.5, both partitions gave SIGNOFF PASS at every grade,
and all three tops failed ``slack``::

   grebe_auth:        fail setup/func/SS: -0.025729 ns (at least 0), scan_en to u_port3/scan_en; 1 of 11028 endpoints miss
   grebe_auth_1250:   fail setup/func/SS: -0.025729 ns (at least 0), scan_en to u_port3/scan_en; 2 of 11028 endpoints miss
   grebe_auth_narrow: fail setup/func/SS: -0.032193 ns (at least 0), u_core_reset_sync.retime2$_DFF_P_/QN to
                      g_east[3].u_inst_band.g_valid.valid_stage[0]$_DFF_P_/D; 9 of 11028 endpoints miss

Strip top. The top bounds its ``scan_en`` route to each partition by the
crossing bound less the partition's memory clock latency and the setup
arc of the partition's view on ``scan_en``. The new strip partition's
repairs had slowed its ``scan_en`` tree up to the flow's 480 ps bound,
and the view's arc grew to 273.1 ps at the pin's slew (240.2 ps in
release 1.5), so the route to ``u_port3``, 396 ps over about 700 um of
buffered feed, had 370.6 ps. The top's flow read the same miss at every
stage (-138.7 ps on the placement, -54.2 ps on the global routes, -14.1
ps on its own extraction).

Derivative top. The core reset runs from the synchronizer's last flop,
whose leaf stands 79 ps later than that of the far east band stage, over
the whole 924 um die in one cycle. On the global routes, which lead the
net round the partitions, the path read -158.9 ps. Global route's setup
repair reached +31.4 ps with 1,628 cells sized, but took the repair back
because it cost hold slack (``RSZ-9930``), since the egress hold at
``tx2_data[75]`` already missed by 9.4 ps on those routes. On the routed
wires the path missed by 32.2 ps, and a statistics bank's
read-modify-write from its macro's output back to its input by 23.6 ps.
Setting the global route repair's hold margin to 0 or -10 ps in two
trials of that stage changed nothing: the repair was taken back in both.

Fixes
-----

* The strip partition's repairs after the tree hold every path from
  ``scan_en`` to 430 ps (``SCAN_ENABLE_FLOW_BOUND``; the derivative keeps
  480 ps, since its top reaches its pins in about 310 ps). What is left of
  the period less the memories' setup bounds the partition's path to them,
  so 430 ps leaves the top about 400 ps for the route to ``u_port3``.
* Both tops repair setup once more after routing, on the open extraction
  that gives sign-off's parasitics (``ROUTE_SETUP_MARGIN = 15`` in the
  route stage, ``flow/grebe_auth/route_hold.tcl``). Cells are sized and
  buffered in place, legalisation moves only what overlaps, and every net
  of a changed or moved cell is routed again. A trial on the routed
  derivative top, with a 10 ps aim, took it from -32.0 to +3.3 ps with 36
  cells changed and 71 nets rerouted, hold unchanged at +10.6 ps and no
  route violation, so the flow aims 15 ps.

The derivative partition rebuilt from scratch on the changed settings
gives the DEF of the first pass (MD5 2acd60e021787ac957dac9b4a390cc50).

Sign-off of the layouts
-----------------------

The flows of commit 3649533 drew the strip partition and both tops again
(DEF MD5 below), and ``signoff run --record`` ran in each of the eight
configurations in its own folder under ``build/signoff``:

.. code-block:: text

   SIGNOFF PASS auth_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS auth_port_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS grebe_auth_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS grebe_auth_eco_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

The derivative partition's run is that of the first pass, on the same
layout. The change stage's top carries the stage's one-gate test change
(``eco/retie_check.tcl``, 2 nets rerouted).

.. list-table::
   :header-rows: 1

   * - layout
     - DEF MD5
   * - strip partition, ``build/auth_port``
     - 3df30bb122d174681a14d3e25cd878f3
   * - strip top, ``build/grebe_auth``
     - 692b792d733f7e3f377728b054bb9f56
   * - derivative partition, ``build/auth_port_narrow``
     - 2acd60e021787ac957dac9b4a390cc50
   * - derivative top, ``build/grebe_auth_narrow``
     - b87cc7d91ad7379f0b9ba1b3edf36fb3
   * - change stage's top, ``build/grebe_auth_eco``
     - 57e245307460b33c5618315020a8925d

Sign-off's figures against release 1.5 (setup at SS, hold at FF, power
in the traffic window):

.. list-table::
   :header-rows: 1

   * - configuration
     - release 1.5
     - first pass
     - final
   * - ``auth_port``
     - +110.1 ps, +8.6 ps, 34.295 mW
     - +111.9 ps, +8.98 ps, 34.551 mW
     - +99.6 ps, +5.98 ps, 34.520 mW
   * - ``auth_port_1250``
     - +23.9 ps, +8.6 ps, 38.041 mW
     - +23.9 ps, +8.98 ps, 38.264 mW
     - +11.6 ps, +5.98 ps, 38.229 mW
   * - ``auth_port_narrow``
     - +40.7 ps, +9.7 ps, 34.881 mW
     - +31.0 ps, +9.91 ps, 35.002 mW
     - the first pass's layout
   * - ``grebe_auth``
     - +50.9 ps, +8.89 ps, 164.25 mW
     - -25.7 ps (``scan_en`` to ``u_port3``)
     - +29.0 ps, +8.31 ps, 165.14 mW
   * - ``grebe_auth_1250``
     - +19.7 ps, +8.89 ps, 182.11 mW
     - -25.7 ps (``scan_en`` to ``u_port3``)
     - +21.9 ps, +8.31 ps, 182.83 mW
   * - ``grebe_auth_narrow``
     - +37.7 ps, +6.5 ps, 167.34 mW
     - -32.2 ps (core reset to the east band)
     - +12.2 ps, +10.58 ps, 167.74 mW

The strip partition's view now gives a ``scan_en`` setup arc of 245.2 ps
at the first entry of its table at SS, and the strip top's flow reads
+37.1 ps on its route to ``u_port3`` (-14.1 ps in the first pass). The
routed setup repair changed 42 cells of the derivative top and none of the
strip top, whose worst end on the route stage's extraction, the egress
output ``tx2_data[3]`` at 800 ps (-1.5 ps there, +21.9 ps at sign-off), the
repair could not improve.
Sign-off's figures of the strip partition fell against the first pass
(setup -12.3 ps, hold -3.0 ps), since the tighter ``scan_en`` bound moved
its whole layout from the tree on.

Own checks on these layouts (``make signoff-checks``, with the grade
checks of the strip run again once the top's runs had ended):

.. list-table::
   :header-rows: 1

   * - check
     - strip
     - derivative
   * - flat timing, setup at SS and hold at FF
     - +106.7 and +6.0 ps at 888 ps, +18.7 ps of setup at 800 ps
     - +11.6 and +9.9 ps
   * - flat skew, all core clock pins at SS, TT, FF
     - 56.5, 42.7, 34.6 ps
     - 71.9, 52.2, 38.7 ps
   * - top registers outside the partitions' window (share 20 ps)
     - 1.1, 1.4, 0.0 ps
     - 16.5, 13.2, 12.3 ps
   * - memories ahead of the earliest register (share 30 ps)
     - 21.6 ps at SS, clock check 22.6 ps (``u_power[1]``)
     - 24.9 ps at SS, clock check 25.6 ps (``u_seqcnt``)
   * - IR sum at 1.2 times the virus power, VDD and VSS
     - 1.888% and 1.735% (888 ps), 2.093% and 1.922% (800 ps)
     - 1.601% and 2.632%
   * - hold buffers, partition and top
     - 1,298 and 410
     - 1,021 and 540
   * - cell leakage at SS, partition and top
     - 0.192 and 0.575 mW
     - 0.166 and 0.749 mW
   * - spares, partition and top
     - 1.64% and 1.94%
     - **2.01%** and 1.43%
   * - SLVT over the hierarchy
     - 3.81%
     - 4.02%

The strip's own checks all passed. The derivative's failed on its
partition's spares alone (``FAIL spares: 702 spare cells are 2.01% of
34974 components, outside 1% to 2%``), an item of release 1.4's grid that
stays in ``signoff/pending``. Three of release 1.5's open items are met on
these layouts: the strip partition's memory share, the derivative top's
skew share and both tops' leakage. The derivative's power, 167.74 mW
against release 1.4's 167.71 mW, misses release 1.5's aim of no more and
is listed in ``signoff/pending``. It was not traced; the mended RTL
changes when a frame reads its powers, not how often, and the layouts are
new.

.. image:: ../doc/img/auth_port_final.png
   :width: 360

The strip partition of the final layouts after routing
(``make picture-auth_port-final``). The tops' pictures of the final
layouts are ``doc/img/grebe_auth_final_place.png`` and
``doc/img/grebe_auth_narrow_final_place.png``.

Clean clone
-----------

``make signoff`` on a clean clone of commit ddb4fd9 (the record of the
runs above), with ``build/`` and ``HOME`` empty, ran 6,086 s while CI ran
beside it. All four DEFs equal those above, the six configurations gave
SIGNOFF PASS with their ``record`` checks passing, and the make ended with
exit 2 from the derivative partition's spares alone::

   narrow: FAIL spares: 702 spare cells are 2.01% of 34974 components, outside 1% to 2%
   signoff: unit ended with exit 0
   signoff: strip ended with exit 0
   signoff: narrow ended with exit 2

CI (``.ci/run``) on a clean clone of commit d9585e8 with only PATH passed
in 1,711 s.

Not run
-------

* No DRC draw beyond the one that each sign-off run makes, no
  ``signoff run --release`` and no ``make handoff`` were run on these
  layouts, and the change stage's configurations were not run in the
  clean clone, whose ``make signoff`` does not include them.
* The strip partition's first-pass runs were not traced further after
  the top's miss.
