grebe_auth sign-off runs
========================

These runs took the top from run 12, which missed functional hold on
``scan_en``, to its first whole sign-off run. Each layout run used 4
threads on cores 4 to 7 and took 1 to 2 minutes from the netlist to the
GDS. Runs 13 to 15 read the partition's views of its run 6, and runs 16
onwards those of its run 8 (run record "auth_port sign-off runs"). The
memories have a typical view only, so the figures that involve them are
estimates.

Hold on scan_en (runs 13 to 15)
-------------------------------

In run 12 the input delay of ``scan_en`` stood at the ideal clock edge, so
every SE pin whose clock arrives later than ``scan_en`` missed hold by up
to 274.5 ps. Run 13 added a last hold repair with ``scan_en`` free. It
inserted 524 hold buffers on the enable's tree, and those broke the
one-period bound on the same paths::

   fail setup/func/SS -0.015044 ns (at least 0), scan_en to u_install_engine.write_word[96]$_DFF_P_/SE;
        34 of 10815 endpoints miss, by 0.1723 ns in all

The window is narrow because the hold check at FF wants the late SE pins
at about 283 ps while the bound at SS allows about 848 ps, and buffer
delays scale by about 0.4 between the corners against 0.54 for the clock
tree. Run 14 kept 30 ps of setup margin in that repair and still missed
by 9.1 ps in the flow. Putting the hold check at the mean clock arrival
failed as a constraint (run 7 of the partition's record). The fix was in
the interface: ``scan_en`` changes only while both clocks are stopped, so
both levels time no hold from it, and the scan shift simulation fails on
a clock edge within one shift period of a change. Run 15 met setup by
32.8 ps and hold by 7.9 ps in the flow.

Port nets (runs 16 and 17)
--------------------------

Run 16 passed sign-off's slack group (+55.4 ps setup, +9.1 ps hold), but
its first whole run failed structure and equivalence::

   fail loop: 682 combinational loops not listed under [[allow]] what = "loop"
   fail drivers: 1889 nets with drivers that can fight ...: ahb_addr[0], ahb_addr[10], ...
   fail outputs: 634 of 634 outputs differ from the synthesised netlist

``port_buffers.tcl`` moved each port to a new net and left the logic on
the net that bears the port's name. The netlist that sign-off writes from
the DEF then joined that net to the port and shorted each buffer
(``assign n_so1286 = n_so1286; // port_buf_scan_out_0_``). The script now
keeps the port on its own net and moves the logic behind it to the
buffer's new net. Run 17 passed both groups. Its whole run passed 26
groups and failed three:

* ``gatesim``: every run of seed 2 stopped at time 0 on the tag check's
  result queue assertion. From a random start state the partition's reset
  pipeline can start released, and the assertion was armed before any
  reset. It now waits for a first reset (RTL freeze commit 9c36e47; the
  netlists are unchanged).
* ``crossings``: 832 crossings had no ``[[crossing]]`` entry. They are now
  listed: the handshake's request and acknowledge and the busy and core
  reset status bits into their synchronizers, both resets into their reset
  synchronizers, and the held command and response words, qualified by the
  synchronized handshake.
* ``levels``: the partition's RTL had changed since its run. The partition
  passed a whole run again on the frozen RTL.

scan_en through the hierarchy (runs 18 to 20)
---------------------------------------------

The first flat timing (``make flat-timing`` on run 17) missed the top's
888 ps bound on ``scan_en`` by 41.0 ps on 329 scan flops of ``u_port2``:
the route reached the partition's pin at about 476 ps, and the partition's
tree adds about 450 ps. The top alone passed, because a partition's view
gives its tree as a setup time against its clock pin (206 ps at SS), which
is shorter by the partition's clock latency. Run 18 bounded the route to
the partitions' pins by 290 ps, the top's share in the constraints section,
but the view's setup time counts inside that bound (-297.6 ps). Run 19
bounds the route by one core period less the partition's 272 ps latency
(616 ps with the view's setup time inside), and flat timing passes. Run 20
gave the top's tree the same skew bound of 18 ps as the partition's.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
     - run 20
   * - sign-off setup, hold (ps)
     - +22.5, +6.4
     - +20.1, +5.0
     - +39.2, +8.8
   * - flat setup at SS, hold at FF (ps)
     - -41.0, +7.3
     - +18.1, +6.9
     - +20.6, +5.6
   * - flat core skew at SS, FF (ps, limit 100)
     - 79.3, 32.8
     - 91.0, 42.5
     - 83.6, 31.1
   * - top registers outside the partitions' window at SS (ps, share 20)
     - 8.1
     - 40.2
     - 37.7
   * - partition clock pins at SS (ps, share 20)
     - 29.5
     - 10.4
     - 23.8

Whole sign-off of run 20
------------------------

The partition passed its whole run on the frozen RTL first, and the top's
run then read it (``build/signoff/grebe_auth``, recorded in
``runs/signoff.csv``)::

   PASS  slack        42 of 42 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 320 points of power.sources; VSS at the 280 points of power.sources
   PASS  drc          3 of 3 items passed
         note: the deck ran on 195 of the die's 975 windows; --seed draws others
         note: 332286 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   figures: bench_verdict_cycles=20 bench_port_gbps=72.07 synth_cells=10384 die_area_um2=92256
     core_area_um2=91470 cell_area_um2=2678.3 wire_length_um=2.526e+05 power_mw=194.6
     period_ns=0.888 setup_slack_ns=0.03919 hold_slack_ns=0.008821
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure (run 20, sign-off)
     - value
   * - setup slack, functional, SS, TT, FF (ps)
     - +39.2, +161.5, +231.6
   * - hold slack, functional, SS, TT, FF (ps)
     - +11.8, +12.4, +8.8
   * - clock latency, skew, slew at SS (ps)
     - 498.8, 38.1, 26.2
   * - placed top cells, cell area (um2)
     - 20,140, 2,678.3
   * - power in the workload, of which partitions and memories (mW)
     - 194.6, 191.4
   * - static IR drop, worst rail (VDD)
     - 1.983% (13.88 mV), limit 2.1%
   * - line and branch coverage, mutants caught (control)
     - 100%, 99.0%, 86.7% (75%)

The own checks ran on the same layouts (partition run 8, top run 20):
``make clock-check-auth_port``, ``make netsim`` (scan shift through all 60
chains and four-state reset, both levels), ``make flat-timing flat-skew``
and ``make targets`` all passed, with the figures of the verification
section and the README.

Corrected RTL and the tree built to the partitions (run 21)
-----------------------------------------------------------

Run 21 takes the corrected RTL (freeze commit 935e404: memories held off
in shift, ``KEY`` writes held two cycles) and reads the partition's views
of its run 9. Four layout changes went into it, each from a finding of the
run 20 layout:

* The skew budget's own shares were missed at SS: the top's registers lay
  37.7 ps outside the partitions' window and the partition pins spread
  23.8 ps, against 20 ps each. The tree builder takes a partition pin as a
  sink with nothing behind it, and the pin chains were sized for port
  slack. ``cts_repair.tcl`` now targets each pin at the top registers'
  mean arrival less the partition's own latency, which the partition's
  views now carry (``auth_port_slow.clock``, ``auth_port_fast.clock``), and
  ``cts_detach.tcl`` gives the builder M4's wire figures for clock nets,
  since the routed tree averages 22 ohm/um against the platform's
  51 ohm/um. The chains use the tree's leaf sizes, since the latency is
  measured with a BUFx6f at the pin (a BUFx4 gave 17 ps more at SS).
* With the partitions on the top's mean, each scan output's functional
  hold fell to 0.6 ps at FF in a top-alone session. The flow's repair,
  whose two corners mix the reference's latency, fitted nine buffers on
  such a wire and broke setup by 21.7 ps (trial). Each scan output now
  gets one BUFx2 ahead of its port buffer. Its first name, shared with the
  buffer, stopped sign-off's gate-level run::

     error final/build: yosys exited with 1: .../layout/final.v:69796: ERROR: Cannot add cell `\port_buf_scan_out_0__hold' because a signal with the same name

* The memory enables now take ``scan_en``, so they set the partition
  view's ``scan_en`` setup time (232.7 ps against about 206 before), and
  the top alone missed the old bound on the route to ``u_port3`` by
  6.5 ps while flat timing met the whole path by 34.8 ps. The route's
  bound is now one period less the earliest memory clock latency
  (639 ps), and flat timing meets the whole path.
* The top's M8 mesh takes M8's widest wire (2.0 um at a 6.0 um pair
  pitch), since M8 alone carries each partition's current to its rail's
  bump columns, 100 um apart, and the drop peaked midway between them.

A first whole run also failed ``crossings``, because the key registers had
a new name (``key_stored``) that the qualified crossing entry did not
name. With the entry renamed, the whole run passed
(``build/signoff/grebe_auth``, recorded in ``runs/signoff.csv``)::

   PASS  slack        42 of 42 items passed
   PASS  crossings    7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 320 points of power.sources; VSS at the 280 points of power.sources
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 195 of the die's 975 windows; --seed draws others
         note: 325074 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_verdict_cycles=20 bench_port_gbps=72.07 synth_cells=10635 die_area_um2=92256
     core_area_um2=91470 cell_area_um2=2669.5 wire_length_um=2.5582e+05 power_mw=194.23
     period_ns=0.888 setup_slack_ns=0.065043 hold_slack_ns=0.006853
   SIGNOFF PASS grebe_auth: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tree step placed the partition pins within 13.1 ps of their targets
at both corners (``u_port0`` and ``u_port2`` behind one BUFx6f each)::

   Partition clocks: pin targets 191.3 ps (slow), 119.2 ps (fast), partition latency 276.8 and 133.2 ps
   Partition clocks: u_port0/core_clk behind 1 buffers BUFx6f_ASAP7_75t_L at 204.4 ps (slow), 109.1 ps (fast), 13.0 ps off target
   Partition clocks: u_port3/core_clk behind 0 buffers  at 196.5 ps (slow), 113.1 ps (fast), 6.1 ps off target

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
   * - sign-off setup, functional, SS, TT, FF (ps)
     - +39.2, +161.5, +231.6
     - +65.0, +181.6, +241.2
   * - sign-off hold, functional, SS, TT, FF (ps)
     - +11.8, +12.4, +8.8
     - +12.4, +11.2, +6.9
   * - flat setup at SS, hold at FF (ps)
     - +20.6, +5.6 (flow's extraction)
     - +55.6, +3.5 (sign-off's parasitics)
   * - flat core skew at SS, TT, FF (ps, limit 100)
     - 83.6, not run, 31.1
     - 53.6, 44.6, 40.7
   * - top registers outside the partitions' window at SS, FF (share 20)
     - 37.7, 12.3
     - 11.9, 8.6
   * - partition clock pins at SS, FF (share 20)
     - 23.8, 8.8
     - 15.9, 6.9
   * - clock latency, skew, slew at SS (ps)
     - 498.8, 38.1, 26.2
     - 407.1, 33.1, 27.4
   * - static IR drop, VDD and VSS (share 2.1%)
     - 1.983%, 1.742%
     - 1.887%, 1.726%
   * - IR drop of both levels at 1.2 times, VDD and VSS (limit 3%)
     - 2.562%, 2.305%
     - 2.441%, 2.221%
   * - placed top cells, cell area (um2)
     - 20,140, 2,678.3
     - 19,966, 2,669.5
   * - power in the workload (mW)
     - 194.6
     - 194.2
   * - line and branch coverage, mutants caught (control)
     - 100%, 99.5%, 96.7% (90%)
     - 100%, 99.5%, 96.7% (90%)

The IR figures of run 20 in this table come from ``make ir-total`` on
partition run 8 and top run 20. The mutants left are the three of the
verification section (``install_engine.sv:175``, ``stats_arbiter.sv:205``,
``pending_table.sv:182``).

The own checks ran on the layouts of runs 9 and 21 (``make
clock-check-auth_port``, ``make netsim``, ``make flat-timing flat-skew``,
``make targets``, ``make ir-maps``, ``make ir-total``) and all passed.
The scan shift held all 28 memories off in all 551 shift cycles at the
top.

Spare cells, the base of release 1.1 (run 22)
---------------------------------------------

Run 22 is the top of run 21 with spare cells, on the views of partition
run 10, and is the base of release 1.1's engineering change. The band
release after global placement now adds 361 tied-off cells in 19 groups
(a 120 x 40 um grid over the rows, which put six groups on the south edge
and six in the bus band, and a 15 um grid over the registers of the AHB
slave, the install engine and the statistics arbiter), 1.77% of the
20,380 placed cells. The netlist is run 21's.

The first layout passed every group of the sign-off run but ``slack``,
by 0.2 ps of hold at SS on one partition input::

   FAIL  slack        40 of 42 items passed
         fail hold/func/SS: -0.000225 ns (at least 0), rx1_bytes[0] to u_port1/rx_bytes[0];
           1 of 7822 endpoints miss, by 0.000225 ns in all

The flow's final report had that input at +1.4 ps. Global route's repair
had met its 10 ps margin there on estimated wires, and the routed clock
wires to ``u_port1`` came out later than the estimate; ``u_port1``'s pin
lies 12.3 to 20.8 ps after the other three partitions' pins at SS. The
path had 83 ps of setup slack. The top's flow now times the partitions'
inputs again after detailed routing, on wires extracted and read back
through a SPEF, and puts one ``BUFx2`` before each input below 10 ps of
hold whose setup slack is at least three times that margin
(``flow/grebe_auth/route_hold.tcl``). A first version also buffered two
partitions' clock pins, whose hold figure is a clock gating view, and then
every input of those partitions, and failed global route with 2,446
buffers; clock pins are now left to the tree. The second layout buffered
``u_port1/rx_bytes[0]`` alone::

   Route hold: u_port1/rx_bytes[0] at 1.4 ps, buffered
   Route hold: every partition input meets 10 ps of hold
   Route hold: 0 partition inputs below 10 ps after repair

It passed the whole sign-off run but ``record``, since its setup slack of
+44.2 ps lies 20.9 ps under run 21's recorded +65.0 ps, beyond 2% of the
period; a second whole run with ``--record`` recorded it. The worst setup
path at SS is the bound on ``scan_en`` into ``u_port3``; the top's
registers' clock latency rose from 407.1 to 460.8 ps, which the bound
counts::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 195 of the die's 975 windows; --seed draws others
         note: 325857 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: ... synth_cells=10635 die_area_um2=92256 core_area_um2=91470 cell_area_um2=2722.2
     wire_length_um=2.5463e+05 power_mw=194.44 period_ns=0.888 setup_slack_ns=0.044158 hold_slack_ns=0.008427

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 22
   * - spare cells, groups
     - none
     - 361, 19
   * - sign-off setup, functional, SS, TT, FF (ps)
     - +65.0, +181.6, +241.2
     - +44.2, +164.1, +226.8
   * - sign-off hold, functional, SS, TT, FF (ps)
     - +12.4, +11.2, +6.9
     - +10.8, +12.9, +8.4
   * - flat setup at SS, hold at FF (ps)
     - +55.6, +3.5
     - +49.6, +3.4
   * - flat core skew at SS, TT, FF (ps, limit 100)
     - 53.6, 44.6, 40.7
     - 52.3, 35.4, 35.1
   * - top registers outside the partitions' window at SS, FF (share 20)
     - 11.9, 8.6
     - 3.3, 9.5
   * - partition clock pins at SS, FF (share 20)
     - 15.9, 6.9
     - 20.8, 8.0
   * - clock latency, skew, slew at SS (ps)
     - 407.1, 33.1, 27.4
     - 460.8, 34.5, 24.7
   * - static IR drop, VDD and VSS (share 2.1%)
     - 1.887%, 1.726%
     - 1.889%, 1.729%
   * - IR drop of both levels at 1.2 times, VDD and VSS (limit 3%)
     - 2.441%, 2.221%
     - 2.494%, 2.340%
   * - placed top cells, cell area (um2)
     - 19,966, 2,669.5
     - 20,380, 2,722.2
   * - power in the workload (mW)
     - 194.2
     - 194.4
   * - line and branch coverage, mutants caught (control)
     - 100%, 99.5%, 96.7% (90%)
     - 100%, 99.5%, 96.7% (90%)

The flat and IR figures of run 22 come from ``make flat-timing flat-skew``
and ``make ir-total`` with ``TOP_LEVEL=grebe_auth`` on partition run 10
and run 22. The partitions' clock pins spread 20.8 ps at SS, 0.8 ps over
their share, while the total stays at 52.3 ps; the tree is not changed in
this release, and the README lists it as open. The own checks (``make
clock-check-auth_port``, the netlist simulations, flat timing and skew,
``make targets``, ``make ir-total``) passed on runs 10 and 22. The pictures
``doc/img/grebe_auth_final_place.png``, ``_west.png`` and ``_grid.png``
are of run 22. ``make ir-total`` passed on the recorded reports; its first
run read run 22's first report, which failed on ``record`` alone, and it
failed on that verdict.

What failed or was not checked
------------------------------

* Run 20: the top's registers spread 37.7 ps outside the partitions'
  window at SS against their 20 ps share, and the partitions' clock pins
  23.8 ps against 20 (met in run 21).
* IR drop: the partitions are fed as macros with their own runs' power,
  each drawing at one node; run 21 leaves 0.21 points of the top's share
  on VDD.
* The DRC deck ran on 195 of 975 windows per draw; the release record
  gives the further draws.
* Mutant survivors of this run: stats_bank.sv:78, install_engine.sv:175,
  ghash_collect.sv:93, pending_table.sv:182 (two), stats_arbiter.sv:67 and
  :205, install_target.sv:48 and hdr_fetch.sv:99.

Rebuild from a clean checkout
-----------------------------

``make signoff`` ran on a clean clone of commit eeb0ea4 with 4 threads.
It rebuilt both levels from the RTL to the GDS with the same DEFs, byte
for byte, as runs 8 and 20, ran the command on each (``SIGNOFF PASS
auth_port: 28 passed``, ``SIGNOFF PASS grebe_auth: 29 passed``; the lock
had nothing to compare in the clone) and passed every own check, in 52 min
40 s. The bench then gained checks for six surviving mutants (commits
cb72a8e and 5e7eb00), and both levels passed a whole run again on commit
1767484 with the same layouts: mutants caught 96.7% at the top (85% in
control logic) and 93.3% in the partition (90%), branch coverage 99.5% and
99.1%.

Pictures of run 20 (``make images-grebe_auth-final``):
``doc/img/grebe_auth_final_place.png`` (the strip with its cell density),
``doc/img/grebe_auth_final_west.png`` (the west end with the register
slave, install engine and banks) and ``doc/img/grebe_auth_final_grid.png``
(the M8 mesh and M9 columns under the first bumps). The IR maps of both
rails are ``doc/img/grebe_auth_ir_vdd.png`` and ``_vss.png``.

The bench then caught the last two mutants that a test could reach
(commits 558ecd3, 9c2ea8d and 5d24e6e), and both levels passed a whole
run again on commit 6caa6c0 with the same layouts and the same figures
in ``runs/signoff.csv``: mutants caught 96.7% at each level (90% in
control logic), branch coverage 99.5% at the top and 99.1% in the
partition. CI (``.ci/run`` on a clean clone with an empty HOME) passed on
that commit in 10 min 14 s.

