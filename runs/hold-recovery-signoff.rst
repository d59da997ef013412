Hold-buffer recovery sign-off
=============================

Release 1.5 keeps the function, the synthesized netlists, the outlines,
pins, limits, budgets and corners of release 1.4, and rebuilds every level
with its scan chains stitched again by clock leaf after the clock tree and
with hold repair margins derived from measurement (specification,
"Hold-buffer recovery"). This record gives the sign-off of the final
layouts of commit 210dffa, the own checks that ran on them, the flat
check's correction and the rebuilds of the earlier releases. The strip
top of commit 210dffa was replaced afterwards by that of commit 00f0b83,
and the release steps ran on the release commit; both are in the run
record "Release 1.5". The partitions and the derivative top below are the
released layouts.

Final layouts
-------------

The final layouts stand in the build folder (``build/`` of the working
tree, for commits up to 210dffa):

.. list-table::
   :header-rows: 1

   * - layout
     - DEF MD5
   * - strip partition, ``build/auth_port``
     - 552967c42608d6d8a2df959ed1a692ad
   * - strip top, ``build/grebe_auth``
     - eb2020948b51faadc56d82edc5ddad8e
   * - derivative partition, ``build/auth_port_narrow``
     - 98805c68fccb0aceb0c1ffa426cc46f6
   * - derivative top, ``build/grebe_auth_narrow``
     - 4469429e044e62f8f5fa6e678b5a2769
   * - change stage's top, ``build/grebe_auth_eco``
     - 25b9103b06b33b563042fb53d2fa44b5

Commit 210dffa changed both tops after the run record "Scan order by
clock leaf" was written, so the tops' DEFs differ from the ones named
there. Sign-off's electrical check had found ``test_mode``'s wire to the
four partitions at 1.68 ns of slew on 11 pins (limit 0.32 ns), because
the tops had kept every ingress wire out of the hold repairs. Now only
the ingress wires that stay within 30 um of their pins and reach one
partition are kept out.

The change stage's top carries the stage's own test change, one spare
input moved to another tie. The release carries no change, and an empty
change gives back the base's own DEF, which the frozen check refuses to
judge against itself.

Sign-off runs
-------------

``signoff run --record`` ran in each configuration in its own folder
under ``build/signoff``. The verdict lines of the runs that have ended:

.. code-block:: text

   SIGNOFF PASS auth_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS auth_port_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in these runs, since each wrote its 15
figures to ``runs/signoff.csv`` and compared none. The first record run of
``grebe_auth_narrow`` was stopped by the kernel for want of memory (exit
137) while a clean clone's sign-off ran beside it, and the line above is
its second run.

The change stage's top (``eco/retie_check.tcl``) moved the ``A`` input of
``spare_12_NAND2x1_0`` to ``spare_12_high`` and rerouted 2 nets
(``spare_12_high``, ``spare_12_low``). Both runs passed with the frozen
check's five items at 0 changes (ports, pins, pin order, outline, base
layers), hold +8.77 ps and the base's power, setup +50.9 ps at 888 ps and
+19.7 ps at 800 ps:

.. code-block:: text

   SIGNOFF PASS grebe_auth_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS grebe_auth_eco_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures lines of the six runs, against release 1.4's sign-off:

.. list-table::
   :header-rows: 1

   * - configuration
     - period (ps)
     - setup at SS, 1.4 and 1.5 (ps)
     - hold at FF, 1.4 and 1.5 (ps)
     - power in the traffic window, 1.4 and 1.5 (mW)
   * - ``auth_port``
     - 888
     - +109.0, +110.1
     - +7.5, +8.6
     - 34.57, 34.295
   * - ``auth_port_1250``
     - 800
     - +21.0, +23.9
     - +7.5, +8.6
     - 38.35, 38.041
   * - ``auth_port_narrow``
     - 888
     - +57.3, +40.7
     - +7.0, +9.7
     - 34.98, 34.881
   * - ``grebe_auth``
     - 888
     - +25.8, +50.9
     - +7.0, +8.75
     - 165.22, 164.25
   * - ``grebe_auth_1250``
     - 800
     - +25.8, +19.7
     - +7.0, +8.75
     - 183.18, 182.11
   * - ``grebe_auth_narrow``
     - 888
     - +40.7, +37.7
     - +10.0, +6.5
     - 167.71, 167.34

Power falls in every configuration. The derivative partition's setup
falls by 16.6 ps, the strip top's at 800 ps by 6.1 ps and the derivative
top's by 3.0 ps, all still positive. The derivative top's hold falls by
3.5 ps, at ``ahb_wdata[14]`` into ``u_ahb_slave.key_held_data[0][14]``.
None of these losses was traced.

The ``slack`` check of each run times the shift mode as well. Its items
for setup at SS and hold at FF in mode ``shift`` passed in all six:

.. list-table::
   :header-rows: 1

   * - configuration
     - shift setup at SS (ps)
     - shift hold at FF (ps)
     - worst hold endpoint
   * - ``auth_port``, ``auth_port_1250``
     - +6,147.5
     - +8.6
     - ``u_collect.g_lane[3].u_lane.power[11]`` ``SI``
   * - ``auth_port_narrow``
     - +6,080.1
     - +9.7
     - ``u_tag.u_result_queue.g_entry[1].value[103]`` ``SI``
   * - ``grebe_auth``, ``grebe_auth_1250``
     - +262.1
     - +8.75
     - ``u_ahb_slave.install_value[1]`` ``SI``
   * - ``grebe_auth_narrow``
     - +250.4
     - +6.5
     - ``u_ahb_slave.key_held_data[0][14]`` ``D``

Hold buffers
------------

``make hold-classes`` counted the tops on the final layouts of commit
210dffa (``POWER_LEVEL=grebe_auth``, with and without ``PRODUCT=narrow``,
``POWER_CPUS=14``). The partitions' counts were run again on their final
layouts the same way and equal those of the run record "Scan order by
clock leaf".

.. list-table::
   :header-rows: 1

   * - level
     - release 1.4
     - aim (at most)
     - release 1.5
   * - strip partition
     - 3,213
     - 1,606
     - 1,390
   * - strip top
     - 1,944
     - 972
     - 746 (421 ``holdN``, 325 ``route_holdN``)
   * - derivative partition
     - 2,785
     - 1,392
     - 891
   * - derivative top
     - 2,729
     - 1,364
     - 343 (all ``holdN``)

Every level meets its aim. Before commit 210dffa the tops held 680 and
304. The strip top's route stage now buffers 325 partition inputs
(before 256), and the derivative top's repairs place 39 more ``holdN``.
The tops by class:

.. list-table::
   :header-rows: 1

   * - class
     - strip top
     - derivative top
   * - memory inputs
     - 27
     - 7
   * - partition inputs
     - 325
     - 0
   * - scan-chain hops
     - 95
     - 122
   * - register pairs on one leaf
     - 25
     - 80
   * - partition outputs
     - 0
     - 0
   * - ports
     - 46
     - 70
   * - registers on other leaves
     - 162
     - 64
   * - other
     - 66
     - 0

At the derivative top the routed clock balance delayed 77 of 163 leaves,
and the repair after the delay placed 102 buffers (``Clock leaves``
lines of ``logs/5_2_route.log``). Before commit 210dffa these were 58 of
163 and 42.

Cells and standard-cell area leave out fill, decap and tap cells. They
were summed from the kit's LEF sizes of each final DEF's cells by a
script outside the project, the same sum as in the run record "Scan order
by clock leaf", which gives sign-off's ``cell_area_um2`` for the
partitions and the strip top to 0.1 um2:

.. list-table::
   :header-rows: 1

   * - level
     - cells, 1.4
     - cells, 1.5
     - area, 1.4 (um2)
     - area, 1.5 (um2)
   * - strip partition
     - 36,910
     - 34,913
     - 5,334.1
     - 5,191.7
   * - strip top
     - 20,230
     - 19,199
     - 2,714.8
     - 2,638.5
   * - derivative partition
     - 36,567
     - 34,726
     - 5,326.8
     - 5,196.7
   * - derivative top
     - 26,001
     - 23,742
     - 3,208.9
     - 3,048.8

Memory clock share of the strip partition
-----------------------------------------

``make signoff-checks`` on the strip (log ``build/l_checks_strip.log``)
began with ``make clock-check-auth_port``, which failed on the final
strip partition:

.. code-block:: text

   Clock check slow: registers from 270.4 to 286.7 ps, spread 16.3 ps
   Clock check slow: u_power[3].u_sram.u_macro/clk at 240.3 ps, 30.1 ps ahead of the earliest register
   FAIL memory: u_power[3].u_sram.u_macro/clk leads by 30.1 ps at slow, over 30 ps
   Clock check fast: u_power[3].u_sram.u_macro/clk at 114.1 ps, 11.0 ps ahead of the earliest register
   [ERROR FLW-0971] Clock check failed on 1 items.

``u_power[3]``'s clock leads the earliest register by 30.1 ps at SS,
against the specification's memory share of 30 ps in the skew budget. The
other five memories lead by -6.9 to 16.4 ps. The memory clock search may
now aim at the top of its lead range, 22 ps on the global route estimate,
and the range keeps 8 ps of the share for the extraction to read an early
memory earlier. The tree stage's estimate had put ``u_power[3]`` at
16.6 ps, and the extraction read it 13.5 ps earlier than that, more than
the 8 ps kept. Sign-off passed on the same layout (``auth_port`` and
``auth_port_1250`` above).

The miss is listed in ``signoff/pending``. It must be fixed before the
release runs, and the fix changes the strip partition and therefore
every later run of the strip. The derivative partition's clock check
passed on its final layout, with ``u_power[0]`` 25.4 ps ahead at SS and
5.4 ps at FF (below).

Other own checks of the strip
-----------------------------

``make signoff-checks`` goes on after a failed item. On the strip it
ended with exit 2, with three items failed: the clock check above, the
flat skew at both grades and the flat timing at 800 ps. The result lines
of each item:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``clock-check-auth_port``
     - failed, ``u_power[3]`` 30.1 ps against 30 ps (above)
   * - ``netsim``
     - ``SCAN PASS: 12 chains`` and ``SCAN PASS: 60 chains``, each chain
       with 0 mismatches and every memory held off in shift; ``XSIM
       PASS`` at both levels
   * - ``targets``
     - ``Targets of auth_port: pass``, ``Targets of grebe_auth: pass``
   * - ``hold-classes``
     - 1,390 (partition) and 746 (top), as above
   * - ``gated-flops``
     - partition 3,712 of 5,584 flops behind a clock gate (66.5%), top
       2,470 of 3,013 (82.0%), as in release 1.4
   * - ``flat-timing``, 888 ps
     - passed, setup +74.7 ps at SS, hold +8.6 ps at FF
   * - ``flat-timing``, 800 ps
     - failed, setup -13.3 ps at SS on 10 endpoints (TNS -60.9 ps), hold
       +8.6 ps at FF
   * - ``flat-skew``, both grades
     - failed at SS, top registers 21.5 ps outside the partitions'
       window against the 20 ps share; passed at TT (14.5 ps) and FF
       (5.8 ps); core skew 61.1, 42.9 and 31.5 ps against 100 ps
   * - ``ir-total``
     - PASS at 888 ps (VDD 1.865%, VSS 1.762%) and 800 ps (2.069%,
       1.954%) against 3%
   * - ``power-units``
     - pass at both levels and both grades (partition 34.295 and
       38.041 mW, top 164.251 and 182.108 mW)

The flat timing at 800 ps misses on the strip's egress outputs. Its
worst path runs from ``u_port1/u_egress.tx_data[95]`` to ``tx1_data[95]``:

.. code-block:: text

   Flat timing: setup across the boundary, worst of its path group -13.3 ps, u_port1/u_egress.tx_data[95]$_DFF_P_/QN to tx1_data[95]
   func  SS    setup at top     flat    -13.3 ps, top alone    -27.9 ps ( +14.6), top sign-off     19.7 ps ( -33.0)
   FAIL setup: WNS -13.3 ps on 10 endpoints

Sign-off's ``slack`` check reads the same top at +19.7 ps, and the flat
check reads it 33.0 ps worse. The flow's extracted timing had already
missed on ``tx1_data[95]`` by 30.2 ps at 800 ps (run record "Scan order
by clock leaf", section "Closure after the restitch"). The egress arcs of
the final strip partition reach 425.1 ps against 402.4 ps in release 1.4,
which is the likely cause. The gap between the flat check and sign-off
was not traced.

The flat skew at SS reads the top's registers from 442.1 ps and the
earliest partition registers (``u_port3``) from 463.7 ps, so the top's
earliest registers stand 21.5 ps before the partitions' window. Release
1.4 read 7.7 ps there. The top's tree was balanced against the new
partition's clock latency, and the cause was not traced further. Both
misses are listed in ``signoff/pending`` beside the clock check. The IR
maps of both grades drew the IR pictures in ``doc/img`` again from the
new sign-off runs, and those pictures were committed with the pending
rows.

Derivative's own checks
-----------------------

``make signoff-checks PRODUCT=narrow`` ran on the final layouts (log
``build/l_checks_narrow.log``) and ended with exit 2, with three items
failed:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``clock-check-auth_port_narrow``
     - ``Clock check passed``, ``u_power[0]`` 25.4 ps ahead at SS
   * - ``netsim``
     - ``SCAN PASS: 12 chains``, ``SCAN PASS: 60 chains``, ``XSIM PASS`` at
       both levels
   * - ``targets``
     - failed, ``FAIL spares: 702 spare cells are 2.02% of 34732
       components, outside 1% to 2%`` in the partition
   * - ``hold-classes``
     - 891 (partition) and 343 (top), as above
   * - ``flat-timing``
     - failed, hold -10.4 ps at FF on 151 endpoints (TNS -621.3 ps) in
       both modes; setup +37.8 ps at SS
   * - ``flat-skew``
     - failed, top registers 27.5, 27.2 and 24.8 ps outside the
       partitions' window at SS, TT and FF against 20 ps; core skew 85.9,
       73.1 and 59.8 ps against 100 ps
   * - ``ir-total``
     - PASS, VDD 1.482% and VSS 2.525% against 3%
   * - ``power-units``
     - pass at both levels

The spare grid is unchanged, and the partition lost 1,841 cells with its
hold buffers, so the same 702 spares now stand at 2.02%. The flat hold
miss lies on the egress outputs, the worst on ``tx2_data[43]``, where
sign-off reads the top at +6.5 ps. The flow's own timing had already
missed there by 4.1 ps (run record "Scan order by clock leaf"). The
partition's output cones keep their Vt in the Vt recovery, which made
the egress paths faster at FF, and the top keeps its egress wires out of
hold repair. The flat skew miss was not traced. ``signoff/pending``
lists all three.

Both tops' standard cells leak more at SS than release 1.4's, against
the specification's aim of lower at each level (``make power-units`` on
the sign-off runs): the strip top 0.5957 mW against 0.5933 mW and the
derivative top 0.8488 mW against 0.8136 mW. Both hold more SLVT cells
than in release 1.4, while the cells that they lost are mostly LVT hold
buffers. ``signoff/pending`` lists this too. The strip partition's cells
leak 0.193 mW (SLVT 0.0890, RVT 0.0693, LVT 0.0346 mW) against partition
run 13's 0.273 mW.

Flat check's reference arrival
------------------------------

Both flat timing misses above lay on egress outputs, where the flat
check and sign-off disagreed by 33 ps (strip setup at 800 ps) and 17 ps
(derivative hold at FF) on the same top. The port budgets count from the
clock's mean arrival at the level's registers (constraints, "Clocks and
modes"), and each SDC names the register nearest that mean as the
budgets' ``-reference_pin``. The timer then adds that register's own
derated arrival to the port delay, not its mean. In the derivative top at
FF, the reference register ``u_install_engine.multiplier_v[31]`` arrives
at 281.58 ps early and 325.19 ps late, with its mean at 303.38 ps (sign-off
lists 303.35 ps for it). The flat check's timer took the late arrival
into the output hold check, 21.8 ps later than the mean, and the early
one into setup. Sign-off's timer takes the other side of each (a
diagnostic session with sign-off's inputs for ``tx2_data[43]`` read the
hold check's reference at 281.51 ps, and for ``tx1_data[95]`` at 800 ps
the setup check's at the late 466.85 ps). Neither is the mean that the
budgets name.

Commit 3717dcd makes the flat check set each port delay that names a
reference register from the clock's edge, moved by that register's mean
arrival at the session's corner, at all three levels of the check (flat,
top alone, partition alone). A reference register that no clock reaches
now fails the check, and ``make flat-bad`` shows it failing on a spare
flop's clock pin (``FAIL constraints: no clock arrival at the reference
register spare_00_SDFHx1_0/CLK``), with every other bad input still
failing. The nine unread AHB-Lite inputs were listed as unconstrained
endpoints while their input delays named a reference pin, and are not
listed now, so the summaries give 0 unconstrained endpoints.

The check ran again on the same final layouts and sign-off runs of
release 1.5, and on release 1.4's (the release runs of that commit), with
the scripts of commit 3717dcd:

.. list-table::
   :header-rows: 1

   * - product, grade
     - release 1.4, flat setup at SS / hold at FF (ps)
     - release 1.5, before the change
     - release 1.5, with the change
   * - strip, 888 ps
     - +58.4 / +7.1
     - +74.7 / +8.6
     - +76.4 / +8.6
   * - strip, 800 ps
     - +32.7 / +7.1
     - -13.3 / +8.6
     - +3.4 / +8.6
   * - derivative, 888 ps
     - +55.4 / +10.0
     - +37.8 / -10.4
     - +48.5 / +8.6

The worst flat hold of both products now lies inside the levels, not on
a port (boundary hold +29.1 ps strip, +8.6 ps derivative at FF). The
strip's flat setup at 800 ps stays on the egress outputs, 29.3 ps below
release 1.4's on the same check; the partition's egress arcs reach
425.1 ps against 402.4 ps in release 1.4, which was not traced further.
The two flat timing rows left ``signoff/pending`` with commit 2dba8aa.

Earlier releases
----------------

Clean clones of releases 1.4 to 1.0 were built to every final DEF with
their own make targets, one after the other on three cores, in an empty
``build/`` and with an empty ``HOME``. All 13 DEFs equal their recorded
digests. The partitions' times include synthesis.

.. list-table::
   :header-rows: 1

   * - release, commit
     - layout
     - digest
     - time (s)
   * - 1.4, 0bac8c2
     - strip partition
     - MD5 02a231640a215c9e188855d825fad136
     - 351
   * - 1.4, 0bac8c2
     - strip top
     - MD5 dfe35ba7d80992336c61b0697116791c
     - 116
   * - 1.4, 0bac8c2
     - derivative partition
     - MD5 eabba1e61e49a7ae28122574669c839c
     - 385
   * - 1.4, 0bac8c2
     - derivative top
     - MD5 82e2f797ac29fc815cfcd9b1f5534fc7
     - 189
   * - 1.3, d2bfc5d
     - partition
     - MD5 02a231640a215c9e188855d825fad136
     - 376
   * - 1.3, d2bfc5d
     - top
     - MD5 dfe35ba7d80992336c61b0697116791c
     - 143
   * - 1.2, 5db823d
     - partition
     - MD5 93b0e7c96eb7bfa71f55f5e142d2d835
     - 354
   * - 1.2, 5db823d
     - top
     - MD5 33edbaaed79e0e513394ec581e1c805a
     - 118
   * - 1.1, 76fa2f2
     - partition
     - SHA-256 a961de6f2c1504c6d1b2a8eba6ae3c6b250bc7a999100a054f239df0fb8eee1b
     - 183
   * - 1.1, 76fa2f2
     - top
     - SHA-256 79f352381cad5c6694a64b834c5ff6722873807aea0476103dc04d6f7be57da6
     - 123
   * - 1.1, 76fa2f2
     - changed top
     - SHA-256 103710952e5409d2e1fadccaf14a58229a9a31dc5dfe21a862a3b22560bb6ea3
     - 33
   * - 1.0, 3695c02
     - partition
     - SHA-256 20a18df3f0640bd911c5f4409027f865b0d59824623f90a5ff4c6d103cfd78d9
     - 250
   * - 1.0, 3695c02
     - top
     - SHA-256 208522e31ad9ea1db0cd8f15f519be0c9fd3b56f137e203bf6d3168865478c9b
     - 170

Not run
-------

The release steps that this record listed as not run (the clean clone's
``make signoff``, the release runs, the further DRC draws, ``make
handoff`` and CI) ran afterwards, and the run record "Release 1.5" gives
them. The derivative partition's leakage, which this record had not
read, is 0.216 mW at SS against 0.233 mW in release 1.4 (``make
power-units PRODUCT=narrow`` on the sign-off run).
