Release 1.4
===========

Release 1.4 adds the narrow-slot derivative of the block, for a slot of
at most 105 um by 960 um, signed off at 1.125 GHz in two new
configurations (``auth_port_narrow``, ``grebe_auth_narrow``), beside the
strip of release 1.3, which stays signed off at both grades on the same
layouts (partition run 13, top run 25). Both products are built from the
RTL of commit 13948a5 and the same synthesized netlists. The release
commit is 0bac8c2. The commits after it change documents, run records,
the tools' guide and CI's list of checks (commit 475b3e7), and none of
them changes a flow, a constraint or a sign-off configuration.

Rebuild from a clean clone
--------------------------

``make signoff`` ran on a clean clone of the release commit 0bac8c2 with
``build/`` empty and an empty ``HOME``, on the machine shared with the
release runs, the DRC draws and CI. It synthesized both levels once, then
built and signed off both products side by side (the strip's flows on
cores 9-14 and 4-7, the derivative's on 0-5 and 10-13, at the same thread
counts), and ran the own checks of each product. It ended with exit 0
after 6,465 s (1 h 47 min 45 s). All four DEFs equal their records byte
for byte:

.. list-table::
   :header-rows: 1

   * - layout
     - DEF MD5
     - record
   * - ``auth_port``
     - 02a231640a215c9e188855d825fad136
     - partition run 13
   * - ``grebe_auth``
     - dfe35ba7d80992336c61b0697116791c
     - top run 25
   * - ``auth_port_narrow``
     - eabba1e61e49a7ae28122574669c839c
     - run record "auth_port_narrow sign-off"
   * - ``grebe_auth_narrow``
     - 82e2f797ac29fc815cfcd9b1f5534fc7
     - run record "grebe_auth_narrow clock skew"

The verdict lines and the own checks' result lines of the run::

   SIGNOFF PASS auth_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   strip:  Clock check passed, SCAN PASS: 12 chains, SCAN PASS: 60 chains, XSIM PASS (both levels)
   strip:  Targets of auth_port: pass, Targets of grebe_auth: pass
   strip:  hold classes: 3213 hold buffers (partition), 1944 (top)
   strip:  flat func SS  setup WNS 58.4 ps ... hold WNS 24.7 ps ... pass    (888 ps)
   strip:  flat func FF  setup WNS 261.2 ps ... hold WNS 6.9 ps ... pass
   strip:  skew SS  core 41.0 ps (limit 100), ... top outside 7.7, pass (TT 41.9 and 11.9, FF 38.1 and 13.1)
   strip:  ir total: VDD worst u_port0: 13.121 mV = 1.874% ... VSS worst u_port1: 12.228 mV = 1.747%, PASS
   strip:  flat func SS  setup WNS 23.5 ps ... hold WNS 24.7 ps ... pass    (800 ps)
   strip:  flat func FF  setup WNS 173.2 ps ... hold WNS 6.9 ps ... pass
   strip:  ir total: VDD worst u_port0: 14.558 mV = 2.080% ... VSS worst u_port1: 13.559 mV = 1.937%, PASS
   narrow: Clock check passed, SCAN PASS: 12 chains, SCAN PASS: 60 chains, XSIM PASS (both levels)
   narrow: Targets of auth_port: pass, Targets of grebe_auth: pass
   narrow: hold classes: 2785 hold buffers (partition), 2729 (top)
   narrow: flat func SS  setup WNS 41.2 ps ... hold WNS 20.4 ps ... pass
   narrow: flat func FF  setup WNS 216.6 ps ... hold WNS 8.9 ps ... pass
   narrow: skew SS  core 64.2 ps (limit 100), ... top outside 6.7, pass (TT 44.4 and 12.6, FF 42.0 and 14.2)
   narrow: ir total: VDD worst u_port0: 10.643 mV = 1.520% ... VSS worst u_port0: 17.892 mV = 2.556%, PASS
   power units: pass (each level of each product at each of its grades)

``lock`` is not applicable there, since the clone has no locked limits
beside it. Each ``record`` check compared the run's figures with
``runs/signoff.csv``. The strip's flat figures differ from release 1.3's
(hold +2.0 ps at FF, setup +18.3 ps at 800 ps) only because the flat
check now counts the top's port budgets from the top's own reference
register (commit ae2d60b).


Release runs
------------

``signoff run --release`` ran in all six configurations in the working
tree, each in its own ``--out`` (``build/signoff/release14-NAME``), with
``signoff/pending`` empty. The strip's partition runs judged the
partition GDS of the working tree, which the strip's equality checks had
rebuilt (its DEF equal to run 13's), and the strip's top runs read them as
the partitions' reports.

.. code-block:: text

   SIGNOFF PASS auth_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS auth_port_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS grebe_auth: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS grebe_auth_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` passed in each, since the working tree has the locked limits
beside it. The first release run of ``grebe_auth_narrow`` was stopped by
the kernel for want of memory while the clean clone's sign-off, the other
release runs and four DRC draws ran beside it, and the run above is its
second, made once the machine was quieter.

DRC draws
---------

Each release run draws one sample of the die's windows for DRC, and
further draws ran with ``--only drc --seed N`` in their own folders. The
strip's ten draws of release 1.3 stand, since its layouts are unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - draw 1 (release run)
     - draws 2 to 5
   * - ``auth_port_narrow``
     - passed, 36 of 180 windows
     - seeds 2, 3 and 4 passed on the signed-off layout (run record
       "auth_port_narrow sign-off"), seed 5 passed, 36 windows each
   * - ``grebe_auth_narrow``
     - passed, 205 of 1,023 windows
     - seeds 2 to 5 passed, 205 of 1,023 windows each, in 18 rules that
       stock blocks break too (385,969 to 392,206 markers, not judged)

No draw found a marker beyond the rules that stock blocks break too,
which sign-off does not judge. The draws may overlap, and their union was
not counted.

Hand-off
--------

``make handoff`` in the clean clone, after its ``make signoff``, wrote
the views of both products from the layouts that the clone had built and
signed off, and ended with exit 0 after 109 s. ``build/handoff`` holds
52 files and ``SHA256SUMS``: 14 for each strip level (GDS, LEF, netlist,
SPEF, Liberty and clock files at SS, TT and FF, and the SDC of each mode
at both grades) and 12 for each derivative level (the same with the SDC
of each mode at 888 ps). Each written SDC was read back in a session of
its own with only its expected warning.

Earlier releases
----------------

Clean clones of release 1.3 (d2bfc5d), release 1.2 (5db823d), release 1.1
(76fa2f2) and release 1.0 (3695c02) were built to the final DEF of each
level with their own make targets, one after the other, in an empty
``build/`` and with an empty ``HOME``, on five cores. Every DEF equals its
recorded digest:

.. list-table::
   :header-rows: 1

   * - release
     - partition DEF
     - top DEF
     - changed top DEF
   * - 1.3
     - MD5 02a231640a215c9e188855d825fad136
     - MD5 dfe35ba7d80992336c61b0697116791c
     -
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

A first pass of these rebuilds was stopped when the machine's memory ran
short during the release runs, and was run again from empty clones.

CI
--

``.ci/run`` on a clean clone of commit 466803c, with only ``PATH`` in the
environment and no ``HOME``, ended with ``test: all CI checks passed`` in
2,113 s. The machine was then also running the clean clone's sign-off of
both products, the release runs and the DRC draws (up to about 50
runnable jobs on 15 cores), so the time is far above the 20-minute aim
of an idle machine. The commits after 466803c change only documents.
