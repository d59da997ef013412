Release 1.0
===========

Release 1.0 is the corrected RTL (freeze commit 935e404) with the layouts
of partition run 9 and top run 21, built from commit 788a3dd (run records
"auth_port sign-off runs" and "grebe_auth sign-off runs"). This record
gives the runs made for the release: the further DRC draws, the release
runs of both levels, the hand-off, and the rebuild from a clean clone.

Release runs
------------

``signoff run --release`` ran at each level with its own ``--out``
(``build/signoff/release-auth_port``, ``build/signoff/release-grebe_auth``),
with ``signoff/pending`` empty. Both passed, and their ``record`` check
found every figure within 2% of ``runs/signoff.csv``::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS auth_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  record       17 of 17 items passed
   SIGNOFF PASS grebe_auth: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Further DRC draws
-----------------

The sign-off DRC deck checks a sample of each die's windows of 10 um: 39
of 192 for the partition and 195 of 975 for the top. The ``drc`` group of
each level ran again on the release GDS with four further seeds, each in
its own ``--out`` (``build/signoff/drc-LEVEL-seedN``). Every draw passed:
all markers lie in rules that stock blocks break too, and no marker falls
in any other rule.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - markers in stock rules
     - stock rules with markers
     - result
   * - ``auth_port``
     - run 9 (no seed)
     - 39 of 192
     - 25,008
     - 10
     - pass
   * - ``auth_port``
     - seed 2
     - 39 of 192
     - 25,925
     - 11 (GATE.S.1 too)
     - pass
   * - ``auth_port``
     - seed 3
     - 39 of 192
     - 27,158
     - 11 (LIG.LISD.S.7 too)
     - pass
   * - ``auth_port``
     - seed 4
     - 39 of 192
     - 25,239
     - 10
     - pass
   * - ``auth_port``
     - seed 5
     - 39 of 192
     - 25,201
     - 11 (GATE.S.1 too)
     - pass
   * - ``grebe_auth``
     - run 21 (no seed)
     - 195 of 975
     - 325,074
     - 16
     - pass
   * - ``grebe_auth``
     - seed 2
     - 195 of 975
     - 332,147
     - 16
     - pass
   * - ``grebe_auth``
     - seed 3
     - 195 of 975
     - 325,664
     - 16
     - pass
   * - ``grebe_auth``
     - seed 4
     - 195 of 975
     - 325,529
     - 16
     - pass
   * - ``grebe_auth``
     - seed 5
     - 195 of 975
     - 321,855
     - 16
     - pass

The partition's markers lie in LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5,
M5.S.5, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2 and V5.M6.AUX.2, with GATE.S.1 and
LIG.LISD.S.7 in some draws. The top adds LIG.SDT.S.8, V1.S.4, V6.M7.AUX.2
and V7.M8.AUX.2, the last of which holds about 60% of its markers, at the
vias of the power grid from M7 to M8. The windows of different draws may
overlap, and their union was not counted, so the share of each die that
the five draws checked is not known.

Hand-off
--------

``make handoff`` gathered the views of both levels into ``build/handoff``
with a ``SHA256SUMS`` list: GDS, LEF, Liberty and clock latency at SS, TT
and FF, netlist, SPEF, and an SDC of each mode written by the timer. Each
SDC was read back in a session with the fast libraries alone and no
helper script::

   worst slack max 183.1
   worst slack min 9.2
   Hand-off: read build/auth_port/results/auth_port.func.sdc alone

``make handoff-sdc-bad`` shows the check failing on the committed
constraints, which source the sign-off command's helper, and on a written
file with a port that the design lacks::

   [WARNING STA-0366] port 'no_such_port' not found.

Rebuild from a clean clone
--------------------------

``make signoff`` ran on a clean clone of the release commit, 3695c02, with
``build/`` empty and an empty home folder, with 4 threads as the Makefile
sets. It synthesized both levels, took them to GDS, ran the sign-off
command on each and then every own check, and ended with exit status 0 in
2,655 s (44 min 15 s)::

   PASS  record       17 of 17 items passed
   figures: bench_verdict_cycles=20 bench_port_gbps=72.07 synth_cells=29529 die_area_um2=17587
     core_area_um2=17297 cell_area_um2=5279.1 wire_length_um=2.5359e+05 power_mw=42.067
     period_ns=0.888 setup_slack_ns=0.044781 hold_slack_ns=0.009354
   SIGNOFF PASS auth_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed
   figures: bench_verdict_cycles=20 bench_port_gbps=72.07 synth_cells=10635 die_area_um2=92256
     core_area_um2=91470 cell_area_um2=2669.5 wire_length_um=2.5582e+05 power_mw=194.23
     period_ns=0.888 setup_slack_ns=0.065043 hold_slack_ns=0.006853
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Clock check passed
   SCAN PASS: 12 chains
   SCAN PASS: 60 chains
   XSIM PASS: control outputs known for 64 cycles of each clock after reset
   skew SS                core   53.6 ps (limit 100), ... partition pins  15.9 ... top outside  11.9 ... pass
   Targets of auth_port: pass
   Targets of grebe_auth: pass
   ir total: VDD worst u_port0: 17.084 mV = 2.441% of 0.7 V at 1.2 times the power, limit 3.0%, margin 0.559 points
   ir total: PASS

The lock is not applicable in a clone, because the clone has no locked
limits beside it to compare; the release runs above compared them. The
final DEFs of both levels equal those of partition run 9 and top run 21
byte for byte. The GDS files differ only in the dates of their headers.
Every figure of the sign-off reports and the own checks equals that of
the runs of record.

CI (``.ci/run``, which runs ``make test``) passed on a clean clone of
3695c02 with no home folder set, in 515 s.
