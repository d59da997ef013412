Release 1.3
===========

Release 1.3 is the power recovery of the block at the virus workload, on
partition run 13 and top run 25, signed off at 1.125 GHz (``auth_port``,
``grebe_auth``) and at 1.25 GHz (``auth_port_1250``,
``grebe_auth_1250``) on the same layouts (run record "Power recovery").
The RTL is that of commit 13948a5, which gates each partition memory's
clock. The release commit is d2bfc5d; the commits after it change only
documents, run records and pictures. This record gives the rebuild from a
clean clone, the release runs, the DRC draws, the hand-off, the change
stage's check, the rebuilds of the earlier releases and CI.

Rebuild from a clean clone
--------------------------

``make signoff`` ran on a clean clone of the release commit d2bfc5d with
``build/`` empty and an empty ``HOME``, on the machine shared with the
release runs, the DRC draws and CI. It synthesized both levels, built the
partition to GDS and its views and the top on them, with DEFs equal byte
for byte to runs 13 and 25 (MD5 02a231640a215c9e188855d825fad136 and
dfe35ba7d80992336c61b0697116791c), then ran the sign-off command in all
four configurations and the own checks at both grades, and ended with
exit 0 after 2 h 9 min 44 s::

   SIGNOFF PASS auth_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   Clock check passed
   SCAN PASS: 12 chains
   SCAN PASS: 60 chains
   Targets of auth_port: pass
   Targets of grebe_auth: pass
   flat func SS  setup WNS 58.4 ps ... hold WNS 23.5 ps ... pass    (grade 1125)
   flat func FF  setup WNS 236.4 ps ... hold WNS 2.0 ps ... pass
   ir total: VDD worst u_port0: 13.121 mV = 1.874% of 0.7 V at 1.2 times the power, limit 3.0%
   ir total: VSS worst u_port1: 12.228 mV = 1.747% of 0.7 V at 1.2 times the power, limit 3.0%
   flat func SS  setup WNS 18.3 ps ... hold WNS 23.5 ps ... pass    (grade 1250)
   flat func FF  setup WNS 148.4 ps ... hold WNS 2.0 ps ... pass
   skew SS  core 41.0 ps (limit 100), ... memories ahead 5.2, partition registers 16.3, partition pins 11.8, pass
   ir total: VDD worst u_port0: 14.558 mV = 2.080% of 0.7 V at 1.2 times the power, limit 3.0%
   ir total: VSS worst u_port1: 13.559 mV = 1.937% of 0.7 V at 1.2 times the power, limit 3.0%

``lock`` is not applicable there, since the clone has no locked limits
beside it. Each ``record`` check compared the run's figures with
``runs/signoff.csv``, which holds the recording runs of runs 13 and 25.

Release runs
------------

``signoff run --release`` ran in all four configurations in the working
tree, each in its own ``--out`` (``build/signoff/release-NAME``), with
``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS auth_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_auth: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each ``record`` check found every figure equal to ``runs/signoff.csv``
within its tolerance (17 of 17 items).

The first release runs of the top failed ``levels`` and ``record``. The
own checks had rebuilt the partition in the same build folder after the
recording runs, and the rebuilt GDS is not byte-equal to the first (its
DEF is), so the top found no partition run that had judged that GDS and
counted the partitions at nothing (26.94 mW for one copy at 888 ps)::

   FAIL  levels       0 of 1 items passed, 0 s
         fail auth_port: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
         fail power_mw: 26.939, recorded as 165.22 (within 3.3)

The top's release runs were run again with the partitions' release runs,
which judged the rebuilt GDS, as their reports. ``make signoff`` runs each
partition before the top in one build, so it does not meet this.

DRC draws
---------

The sign-off DRC deck checks a sample of each die's windows, 39 of 192 in
the partition and 195 of 975 at the top. As in the earlier releases, five
draws ran at each level: the release run's own and seeds 2 to 5, with
``--only drc --seed N`` on the 1.125 GHz configurations (the layouts are
the same in both grades):

.. list-table::
   :header-rows: 1

   * - draw
     - ``auth_port`` (39 of 192 windows)
     - ``grebe_auth`` (195 of 975 windows)
   * - the release run's own
     - PASS, 25,731 markers in 12 stock rules
     - PASS, 385,746 markers in 18 stock rules
   * - seed 2
     - PASS, 25,867 markers in 12 stock rules
     - PASS, 388,482 markers in 18 stock rules
   * - seed 3
     - PASS, 27,919 markers in 12 stock rules
     - PASS, 385,555 markers in 18 stock rules
   * - seed 4
     - PASS, 25,714 markers in 12 stock rules
     - PASS, 388,552 markers in 18 stock rules
   * - seed 5
     - PASS, 25,850 markers in 11 stock rules
     - PASS, 385,920 markers in 18 stock rules

The markers lie in rules that stock blocks break too, which sign-off does
not judge. The reports do not name the windows that each draw checked, so
the union of the draws is not counted.

Hand-off
--------

``make handoff`` ran in the clean clone on the rebuilt layouts (runs 13
and 25). It wrote 28 files to ``build/handoff`` with a ``SHA256SUMS``
list: GDS, LEF, Liberty and clock latency at SS, TT and FF, netlist, SPEF
and an SDC of each mode and grade of both levels. Each SDC was read back
alone with the fast libraries, with no warning but the one that its level
and mode expect word for word:

.. list-table::
   :header-rows: 1

   * - file
     - worst setup, hold in the read-back (ps)
   * - ``auth_port.func.sdc``
     - +195.2, +8.3
   * - ``auth_port_1250.func.sdc``
     - +138.2, +8.3
   * - ``auth_port.shift.sdc``, ``auth_port_1250.shift.sdc``
     - +6,398.8, +8.3
   * - ``grebe_auth.func.sdc``
     - +250.7, +8.0
   * - ``grebe_auth_1250.func.sdc``
     - +162.7, +8.0
   * - ``grebe_auth.shift.sdc``, ``grebe_auth_1250.shift.sdc``
     - +528.8, +8.0

The views carry no power figure. The integration notes give the power in
the traffic window, its breakdown and the IR drop of each grade.

Change stage
------------

``make eco-check`` ran in the clean clone on the release 1.3 base. The
empty change gave the base's DEF byte for byte, and the test change (one
spare input moved to another tie) passed the frozen check in both
configurations, ``grebe_auth_eco`` and ``grebe_auth_eco_1250``::

   PASS  frozen       5 of 5 items passed, 49 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
   PASS  frozen       5 of 5 items passed, 46 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

The check runs the frozen group only. A whole sign-off of a changed top
was not run, since release 1.3 has no change.

Earlier releases
----------------

Clean clones of release 1.2 (5db823d), release 1.1 (76fa2f2) and release
1.0 (3695c02) were built to the final DEF of each level with their own
make targets, in an empty ``build/`` and with an empty ``HOME``. Every DEF
equals its recorded digest:

.. list-table::
   :header-rows: 1

   * - release
     - partition DEF
     - top DEF
     - changed top DEF
   * - 1.2
     - MD5 93b0e7c96eb7bfa71f55f5e142d2d835
     - MD5 33edbaaed79e0e513394ec581e1c805a
     -
   * - 1.1
     - SHA-256 a961de6f2c1504c6d1b2a8eba6ae3c6b250bc7a999100a054f239df0fb8eee1b
     - SHA-256 79f352381cad5c6694a64b834c5ff6722873807aea0476103dc04d6f7be57da6
     - SHA-256 103710952e5409d2e1fadccaf14a58229a9a31dc5dfe21a862a3b22560bb6ea3
   * - 1.0
     - SHA-256 20a18df3f0640bd911c5f4409027f865b0d59824623f90a5ff4c6d103cfd78d9
     - SHA-256 208522e31ad9ea1db0cd8f15f519be0c9fd3b56f137e203bf6d3168865478c9b
     -

The earlier records give 8-character prefixes, and each rebuilt digest
begins with its prefix; the full values of release 1.2 and of release
1.1's changed top also equal those of the layouts kept in the release 1.2
build folder. The three builds shared five cores, and the layout tool
then ran the partition with 5 threads instead of 6 (it takes no more
threads than the cores it is pinned to); the DEFs are equal all the same.

CI
--

``.ci/run`` on a clean clone of commit 9d5cd2d, with no environment but
``PATH`` and an empty ``HOME``, passed in 1,173 s (19.6 min) while the
clean clone's sign-off, the release runs and the DRC draws shared the
machine (load about 18 on 15 cores). Only documents, run records and
pictures changed after that commit.
