Release 1.2
===========

Release 1.2 is the base of partition run 12 and top run 24, signed off at
1.125 GHz (``auth_port``, ``grebe_auth``) and at 1.25 GHz
(``auth_port_1250``, ``grebe_auth_1250``) on the same layouts (run record
"Speed grade 1.25 GHz"). The RTL is that of commit 156a9a6, which folds
release 1.1's engineering change into ``rtl/``. The release commit is
5db823d; the commits after it change only documents, run records and
pictures. This record gives the rebuild from a clean clone, the release
runs, the DRC draws, the hand-off, the rebuilds of the earlier releases
and CI.

Rebuild from a clean clone
--------------------------

``make signoff`` ran on a clean clone of the release commit 5db823d with
``build/`` empty and an empty ``HOME``, on the machine shared with the
release runs and DRC draws. It synthesized both levels, built the
partition to GDS and its views and the top on them, with DEFs equal byte
for byte to runs 12 and 24 (MD5 93b0e7c9... and 33edbaae...), then ran
the sign-off command in all four configurations and the own checks at
both grades, and ended with exit 0 after 1 h 59 min 53 s::

   SIGNOFF PASS auth_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Clock check passed
   scan chains: PASS, 12 chains of auth_port, 5584 flops, longest 466
   Targets of auth_port: pass
   Targets of grebe_auth: pass
   flat func SS  setup WNS 40.6 ps ... hold WNS 25.1 ps ... pass    (grade 1125)
   flat func FF  setup WNS 244.2 ps ... hold WNS 5.3 ps ... pass
   ir total: VDD worst u_port0: 14.980 mV = 2.140% of 0.7 V at 1.2 times the power, limit 3.0%
   ir total: VSS worst u_port1: 14.132 mV = 2.019% of 0.7 V at 1.2 times the power, limit 3.0%
   flat func SS  setup WNS 25.6 ps ... hold WNS 25.1 ps ... pass    (grade 1250)
   flat func FF  setup WNS 156.2 ps ... hold WNS 5.3 ps ... pass
   skew SS  core 53.3 ps (limit 100), ... partition pins 14.3 ..., top outside 15.7, fabric 6.2, pass
   ir total: VDD worst u_port0: 16.558 mV = 2.365% of 0.7 V at 1.2 times the power, limit 3.0%
   ir total: VSS worst u_port1: 15.623 mV = 2.232% of 0.7 V at 1.2 times the power, limit 3.0%

A first clean clone, of commit 5f64417, was started before the recording
runs of partition run 12 were committed. Its partition run failed only
``record``, since its ``runs/signoff.csv`` still held run 11's figures,
and it was stopped.

``lock`` is not applicable there, since the clone has no locked limits
beside it. The netlist simulations (scan shift through every chain of
both levels, the four-state reset run) and the IR maps ran in the same
pass. The same own checks passed in the working tree on the same layouts
before (``make signoff-checks``).

Release runs
------------

``signoff run --release`` ran in all four configurations, each in its own
``--out`` (``build/signoff/release-NAME``), after the recording runs, with
``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS auth_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_auth: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check found every figure within 2% of
``runs/signoff.csv``.

DRC draws
---------

The sign-off DRC deck checks a sample of each die's windows, 39 of 192 in
the partition and 195 of 975 at the top. Release 1.0 ran five draws at
each level: the sign-off run's own and seeds 2 to 5. The same draws ran
on the release 1.2 layouts, with ``--only drc --seed N`` on the
1.125 GHz configurations (the layouts are the same in both grades):

.. list-table::
   :header-rows: 1

   * - draw
     - ``auth_port`` (39 of 192 windows)
     - ``grebe_auth`` (195 of 975 windows)
   * - the release run's own
     - PASS, 25,482 markers in 11 stock rules
     - PASS, 386,068 markers in 18 stock rules
   * - seed 2
     - PASS, 26,230 markers in 12 stock rules
     - PASS, 390,129 markers in 18 stock rules
   * - seed 3
     - PASS, 27,617 markers in 12 stock rules
     - PASS, 386,014 markers in 18 stock rules
   * - seed 4
     - PASS, 25,562 markers in 12 stock rules
     - PASS, 387,600 markers in 18 stock rules
   * - seed 5
     - PASS, 25,773 markers in 12 stock rules
     - PASS, 386,119 markers in 18 stock rules

The markers lie in rules that stock blocks break too, which sign-off does
not judge. At the top the new M8 straps add markers of M8.S.6 and M8.S.8
(219 each on layout 13) to that count. The reports do not name the
windows that each draw checked, so the union of the draws is not counted.

Hand-off
--------

``make handoff`` ran on partition run 12 and top run 24. It wrote 28
files to ``build/handoff`` with a ``SHA256SUMS`` list: GDS, LEF, Liberty
and clock latency at SS, TT and FF, netlist, SPEF and an SDC of each mode
and grade of both levels. Each SDC was read back alone with the fast
libraries, with no warning but the one that its level and mode expect
word for word:

.. list-table::
   :header-rows: 1

   * - file
     - worst setup, hold in the read-back (ps)
   * - ``auth_port.func.sdc``
     - +196.2, +11.8
   * - ``auth_port_1250.func.sdc``
     - +139.2, +11.8
   * - ``auth_port.shift.sdc``, ``auth_port_1250.shift.sdc``
     - +6,423.2, +11.8
   * - ``grebe_auth.func.sdc``
     - +248.1, +9.0
   * - ``grebe_auth_1250.func.sdc``
     - +160.1, +9.0
   * - ``grebe_auth.shift.sdc``, ``grebe_auth_1250.shift.sdc``
     - +528.8, +9.0

The shift files of the two grades are the same constraints written under
each grade's name. The grades differ in the functional files only: the
core period, and the partition's output budgets on the south and north
edges (494 ps at 1.25 GHz against 525 ps).

Earlier releases
----------------

Clean clones of release 1.1 (76fa2f2) and release 1.0 (3695c02) were
built to GDS with the layout flows at their own thread counts (6 for the
partition, 4 for the top). Every DEF equals its recorded digest:

.. list-table::
   :header-rows: 1

   * - release
     - partition DEF (SHA-256)
     - top DEF
     - changed top DEF
   * - 1.1
     - a961de6f...
     - 79f35238...
     - 10371095...
   * - 1.0
     - 20a18df3...
     - 208522e3...
     -

CI
--

``.ci/run`` on a clean clone of commit 5f64417, with no environment but
``PATH`` and an empty ``HOME``, passed in 831 s. Only documents, run
records, pictures and ``runs/signoff.csv`` changed after that commit.
