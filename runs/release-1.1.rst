Release 1.1
===========

Release 1.1 is the base of partition run 10 and top run 22, both with
spare cells, and the engineering change drawn on run 22 as top run 23
(run records "auth_port sign-off runs", "grebe_auth sign-off runs" and
"grebe_auth engineering change of release 1.1"). The RTL in ``rtl/`` is
still the freeze of 935e404; the change is ``eco/rtl.patch`` (commit
efa4a82) with ``eco/tb.patch`` (commit 406f31f). This record gives the
release runs, the rebuild from a clean clone, the hand-off and what was
not checked.

Release runs
------------

``signoff run --release`` ran on the partition (``--out
build/signoff/auth_port_release``) after the recording run of run 10, and
on the changed top (``--out build/signoff/grebe_auth_eco_release``) after
the recording run of run 23, with ``signoff/pending`` empty::

   SIGNOFF PASS auth_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS grebe_auth_eco: 31 passed; not applicable: antenna, rebuilt, faults

Both ``record`` checks found every figure within 2% of
``runs/signoff.csv``.

DRC windows
-----------

The sign-off DRC deck checks a sample of each die's windows: 39 of 192 in
the partition and 195 of 975 at the top, in each run. Its reports say how
many windows ran, and name neither the windows nor their places, so the
union over several draws can't be counted from them. A reconstruction
from the clipped GDS that each draw leaves per window, on the five draws
of each level of release 1.0, put the union at 98 of 192 tiles (51.0% of
the partition's die) and 495 of 975 (50.8% of the top's). That figure is
an inference of the tiling, not a figure of the command, and it is of
release 1.0's layouts. Release 1.1 ran one draw in each sign-off run and
no further seeds.

Hand-off
--------

``make handoff`` ran on partition run 10 and top run 23, the changed top,
which ``TOP_LEVEL`` now picks by default. It wrote 24 files to
``build/handoff`` with a ``SHA256SUMS`` list: GDS, LEF, Liberty and clock
latency at SS, TT and FF, netlist, SPEF and an SDC of each mode of both
levels. Each SDC read back alone with the fast libraries; the top's func
and shift files gave worst setup +230.6 and +501.7 ps and hold +8.2 ps
there. ``make handoff-sdc-bad`` failed on both bad inputs, as it must. The
top's clock latency files now give the partitions' clock pins a line of
their own::

   core_clk registers 2609 late 458.9 486.7 497.9 early 399.7 418.1 431.3
   core_clk macros 4 late 455.5 460.3 463.2 early 394.9 398.6 400.0
   core_clk partitions 4 late 209.4 215.6 230.3 early 179.2 186.0 198.7
   fabric_clk registers 404 late 151.8 153.8 155.7 early 129.2 132.2 134.8

Release 1.0 from its commit
---------------------------

Release 1.0 stays buildable from commit 3695c02. A clone checked out at
that commit rebuilt both levels to GDS (``make final-auth_port
abstract-auth_port final-grebe_auth``, 286 s) with DEFs equal byte for
byte to those of the release 1.0 rebuild (partition ``20a18df3...``, top
``208522e3...``). Its sign-off was not run again.

Rebuild from a clean clone
--------------------------

``make signoff THREADS=4`` ran on a clean clone of the release commit
76fa2f2, with ``build/`` empty and an empty home folder, while two other
sign-off runs shared the machine. It rebuilt the partition and the base
top from the RTL to GDS, applied the engineering change, ran the command
on the partition and the changed top and ran every own check, and ended
with exit 0 in 60 min 46 s::

   SIGNOFF PASS auth_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS grebe_auth_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   Clock check passed
   SCAN PASS: 12 chains
   SCAN PASS: 60 chains
   XSIM PASS: control outputs known for 64 cycles of each clock after reset
   flat func SS  setup WNS 49.7 ps ... hold WNS 13.2 ps ... 9 unconstrained, pass
   skew SS       core 52.3 ps (limit 100) ... pass
   Targets of auth_port: pass
   Targets of grebe_auth: pass
   ir total: VDD worst u_port0: 17.460 mV = 2.494% of 0.7 V at 1.2 times the power, limit 3.0%
   ir total: VSS worst u_port1: 16.378 mV = 2.340% of 0.7 V at 1.2 times the power, limit 3.0%
   ir total: PASS

The lock had nothing to compare in the clone. The DEFs of all three
layouts equal those of partition run 10, top run 22 and top run 23 byte
for byte (``a961de6f...``, ``79f35238...``, ``10371095...``). The GDS
files differ only in the dates that the writer stamps into them: with
the date records blanked, their digests equal those of the runs.

CI
--

``.ci/run`` passed on a clean clone of commit 7454568 with an empty
environment and home folder, in 1,305 s, while the clean-clone rebuild and
the top's release run shared the machine. It ran the function checks of
the base and the changed top (with mutants and coverage), the partition's
function checks, its flow through global placement with the spare cells,
the floorplan and scan check, the equivalence of the placed netlist, and
the early checks of each level and of the changed top.

What was not checked
--------------------

* One DRC draw per sign-off run; the windows are not named by the
  reports.
* Release 1.0's sign-off was not run again; its layouts were rebuilt.
* No tool outside the project has read the hand-off views.

