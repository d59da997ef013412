auth_port sign-off runs
=======================

These runs took the reshaped partition through its first whole sign-off
run. The netlist is the synthesis of the RTL at 7e17df1 (29,677 cells,
5,584 registers). Each layout run used 6 threads on cores 9 to 14, and
each sign-off run ``-j 6`` on the same cores. The memories have a typical
view only, so the figures that involve them are estimates.

Run 6: skew bound on the tree
-----------------------------

The previous layout missed the partition's own share of the core skew
budget (``make clock-check-auth_port``: registers spread 27.0 ps at SS
against 25 ps). The tree builder spends skew on timing unless a bound is
given, so ``AUTH_PORT_CTS_ARGS`` in ``tools/tools.mk`` now passes a skew
bound of 18 ps. The flow ran again from the clock tree::

   Clock check slow: registers from 286.7 to 300.5 ps, spread 13.9 ps
   Clock check fast: registers from 134.0 to 146.5 ps, spread 12.5 ps
   Clock check passed

The whole sign-off run on this layout passed 27 groups. It failed only
``gatesim`` and ``record``, on their stale pending rows::

   FAIL  gatesim      22 of 23 items passed, 586 s
         fail pending/*: nothing fails under the pending row auth_port:gatesim: remove the row
   FAIL  record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.029432 hold_slack_ns=0.006132 ...

Run 8: no hold check on scan_en
-------------------------------

The top's run 12 missed hold by 274.5 ps from ``scan_en`` to the SE pins,
because the input delay of ``scan_en`` stands at the ideal clock edge. A
hold check counted from the mean clock arrival would be right, but the
timer keeps one reference for both delays of a port and clock, and with
the reference pin the one-period bound then also counted the clock
latency (-394.6 ps in a trial on run 12). The interface now lets
``scan_en`` change only while both clocks are stopped, so the constraints
of both levels time no hold from it (constraints section of the
specification, exceptions). The partition's layout had met the old check,
but the first flat timing of the hierarchy (``make flat-timing`` on run 6
and the top of that hour) missed the top's 888 ps bound on ``scan_en`` to
the partitions' scan flops by 227.8 ps, so the partition changed as well. The flow ran again from synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - run 6
     - run 8
   * - flow setup, hold at the final report (ps)
     - +27.9, +8.3
     - +44.2, +8.8
   * - hold buffers, clock tree and global route stages
     - 2,350 and 1,229
     - 2,545 and 1,148
   * - registers' clock spread, SS and FF (ps)
     - 13.9, 12.5
     - 12.7, 12.3
   * - earliest memory to latest register, SS and FF (ps)
     - 33.4, 25.6
     - 36.2, 23.1
   * - sign-off setup, hold (ps)
     - +29.4, +6.1
     - +51.7, +9.0
   * - placed cells, cell area (um2)
     - not read
     - 37,069, 5,326.7
   * - wire length (um), router violations
     - 257,790, 0
     - 255,957, 0

Sign-off of run 8, after the stale pending rows were dropped
(``build/signoff/auth_port``, recorded in ``runs/signoff.csv``)::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 45 pin shapes on M6; VSS over its 45 pin shapes on M6
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 39 of the die's 192 windows; --seed draws others
         note: 24464 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  mutants      2 of 2 items passed
   figures: bench_verdict_cycles=20 bench_port_gbps=72.07 synth_cells=29677 die_area_um2=17587
     core_area_um2=17297 cell_area_um2=5326.7 wire_length_um=2.5596e+05 power_mw=42.166
     period_ns=0.888 setup_slack_ns=0.051731 hold_slack_ns=0.009003
   SIGNOFF PASS auth_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (run 8, sign-off)
     - value
   * - setup slack, functional, SS, TT, FF (ps)
     - +51.7, +154.4, +192.0
   * - hold slack, functional, SS, TT, FF (ps)
     - +29.7, +18.6, +9.0
   * - clock latency, skew, slew at SS (ps)
     - 272.1, 12.5, 27.1
   * - power in the workload, of which memories (mW)
     - 42.2, 33.1
   * - static IR drop (worst rail)
     - 0.178% (1.25 mV), limit 0.4%
   * - line and branch coverage, mutants caught
     - 100%, 99.1%, 90%

The tag check's assertion then changed to wait for a first reset (RTL
freeze commit 9c36e47, run record "grebe_auth sign-off runs"). The netlist
stayed the same byte for byte, and the whole run on run 8 with the frozen
RTL gave the same figures and SIGNOFF PASS again. That is the run of
record in ``runs/signoff.csv``, and the top's ``levels`` check reads it.

Run 9: memories held off in shift, new RTL freeze
-------------------------------------------------

A reading of the hand-off found that every SRAM ran during scan shift:
its enables followed scan flops, so a shift read and wrote random
addresses. The netlist scan shift gained a check on the macros' enables
and failed on every macro of run 8 (``u_power[0]`` enabled or unknown in
322 of 551 shift cycles). The SRAM wrappers now hold ``ce`` and ``we``
low while ``scan_en`` is high (RTL freeze commit 935e404). Synthesis
folded the gate into the enable logic, and the first layout of it failed
sign-off's ``electrical`` group::

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The scan stitch now puts the clock gates' test enables and the memories'
hold-off logic behind a buffer of their own (``scan_en_chain_logic_buf``,
31 loads). The views now also carry the registers' and macros' clock
latency at each corner, for the top's tree. The flow ran again from
synthesis, and ``make clock-check-auth_port`` passed::

   Clock check slow: registers from 281.5 to 296.9 ps, spread 15.4 ps
   Clock check slow: u_window.u_macro/clk at 258.6 ps, 22.8 ps ahead of the earliest register
   Clock check slow: 38.3 ps from the earliest to the latest clock pin
   Clock check fast: registers from 128.7 to 144.0 ps, spread 15.3 ps
   Clock check passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - synthesized cells
     - 29,677
     - 29,529
   * - flow setup, hold at the final report (ps)
     - +44.2, +8.8
     - +41.1, +8.4
   * - registers' clock spread, SS and FF (ps)
     - 12.7, 12.3
     - 15.4, 15.3
   * - earliest memory to latest register, SS and FF (ps)
     - 36.2, 23.1
     - 38.3, 25.4
   * - sign-off setup, hold (ps)
     - +51.7, +9.0
     - +44.8, +9.4
   * - setup slack, functional, SS, TT, FF (ps)
     - +51.7, +154.4, +192.0
     - +44.8, +148.3, +200.8
   * - hold slack, functional, SS, TT, FF (ps)
     - +29.7, +18.6, +9.0
     - +17.2, +13.9, +9.4
   * - clock latency, skew, slew at SS (ps)
     - 272.1, 12.5, 27.1
     - 266.2, 20.7, 26.0
   * - placed cells, cell area (um2)
     - 37,069, 5,326.7
     - 36,577, 5,279.1
   * - wire length (um), router violations
     - 255,957, 0
     - 253,594, 0
   * - power in the workload, of which memories (mW)
     - 42.2, 33.1
     - 42.1, 33.1
   * - static IR drop, VDD and VSS
     - 0.152%, 0.178%
     - 0.146%, 0.125%
   * - line and branch coverage, mutants caught (control)
     - 100%, 99.1%, 90%
     - 100%, 99.1%, 96.7% (90%)

The whole sign-off run of run 9 (``build/signoff/auth_port``, recorded in
``runs/signoff.csv``), with the die-area goal of the locked limits::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD over its 45 pin shapes on M6; VSS over its 45 pin shapes on M6
   PASS  drc          3 of 3 items passed
         note: the deck ran on 39 of the die's 192 windows; --seed draws others
         note: 25008 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: bench_verdict_cycles=20 bench_port_gbps=72.07 synth_cells=29529 die_area_um2=17587
     core_area_um2=17297 cell_area_um2=5279.1 wire_length_um=2.5359e+05 power_mw=42.067
     period_ns=0.888 setup_slack_ns=0.044781 hold_slack_ns=0.009354
   SIGNOFF PASS auth_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants left are the three of the verification section
(``replay_window.sv:300``, ``ghash_collect.sv:77``,
``replay_window.sv:142``); the command set nine aside by its own rule, as
changing only a RAM's idle pins, unused reads, the order of words or scan
mode.

Run 10: spare cells, the base of release 1.1
--------------------------------------------

Release 1.1 needs spare cells, so that a fix found after the base layers
are frozen can be drawn in metal alone. ``flow/common/spares.tcl`` now runs
after global placement: 540 tied-off cells in 30 groups of 18 (a 25 x 15 um
grid over the rows, and a 12 um grid over the registers of the header
fetch, the tag compare and the replay window), 1.46% of the 37,079 placed
cells. The specification's floorplan section gives the mix. The RTL and the
netlist are those of run 9.

The first try left the spare flops' clock pins open, since the script tied
only pins of signal use. Sign-off's ``design`` check failed on them::

   fail undriven: 60 undriven nets and pins not listed under [[allow]] what = "undriven":
     spare_00_SDFHx1_0.CLK, spare_00_SDFHx1_1.CLK, ...

The clock pins are now tied low as well. The flow check still counts a tied
clock pin as unclocked, so it leaves out the spare flops by name, as the
chain, clock and skew checks do. The second try passed the whole sign-off
run, and the clock check and the netlist simulations passed::

   Clock check slow: registers from 289.6 to 303.0 ps, spread 13.4 ps
   Clock check slow: 13.4 ps from the earliest to the latest clock pin
   Clock check fast: registers from 133.1 to 147.8 ps, spread 14.7 ps
   Clock check passed
   Check scan: 60 spare flops left off the chains

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 39 of the die's 192 windows; --seed draws others
         note: 25313 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   figures: ... synth_cells=29529 die_area_um2=17587 core_area_um2=17297 cell_area_um2=5367.3
     wire_length_um=2.5393e+05 power_mw=42.132 period_ns=0.888 setup_slack_ns=0.033601 hold_slack_ns=0.00952
   SIGNOFF PASS auth_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The setup slack fell by 11.2 ps. The worst path is ``rx_bytes[1]`` to
``u_fetch.byte_count[15]`` in both runs, and the loss is the 12.1 ps rise
of the registers' mean clock arrival from which its input delay counts
(traced in the run record "Speed grade 1.25 GHz"). An earlier version of
this record named ``u_power[1]``'s memory as the new worst endpoint,
which sign-off's reports do not show. It stays within the 2% of
the period that the sign-off record allows, and the run was recorded in
``runs/signoff.csv`` by a second whole run with ``--record`` on the same
layout. The drop at the clock root buffer rose to 0.22%, within the
partition's 0.4% share.

.. list-table::
   :header-rows: 1

   * - figure
     - run 9
     - run 10
   * - spare cells, groups
     - none
     - 540, 30
   * - flow setup, hold at the final report (ps)
     - +41.1, +8.4
     - +33.0, +10.0
   * - registers' clock spread, SS and FF (ps)
     - 15.4, 15.3
     - 13.4, 14.7
   * - sign-off setup, hold (ps)
     - +44.8, +9.4
     - +33.6, +9.5
   * - setup slack, functional, SS, TT, FF (ps)
     - +44.8, +148.3, +200.8
     - +33.6, +142.9, +197.1
   * - hold slack, functional, SS, TT, FF (ps)
     - +17.2, +13.9, +9.4
     - +21.3, +19.0, +9.5
   * - clock latency, skew, slew at SS (ps)
     - 266.2, 20.7, 26.0
     - 275.7, 17.7, 26.5
   * - placed cells, cell area (um2)
     - 36,577, 5,279.1
     - 37,079, 5,367.3
   * - wire length (um), router violations
     - 253,594, 0
     - 253,927, 0
   * - power in the workload, of which memories (mW)
     - 42.1, 33.1
     - 42.1, 33.1
   * - static IR drop, VDD and VSS
     - 0.146%, 0.125%
     - 0.189%, 0.221%
   * - line and branch coverage, mutants caught (control)
     - 100%, 99.1%, 96.7% (90%)
     - 100%, 99.1%, 96.7% (90%)

The mutants left are the three of run 9. The layout picture of run 10 is
``doc/img/auth_port_final.png``. The six memories now clock 5.1 to 8.6 ps
after the earliest register at SS (7.5 to 11.9 ps at FF), inside the
registers' window, where run 9 had them up to 22.8 ps ahead; the clock
check allows both, and sign-off's hold and setup pass, but the lead that
the partition's floorplan section describes is gone in this run.

Trial that was dropped
----------------------

Run 7 put the hold check of ``scan_en`` at the mean clock arrival with the
bound at the ideal edge, by two input delays. The partition's flow reads
the constraints as written at synthesis, with ideal clocks, so its layout
was the same as run 6's. The top's trial on run 12 showed that the timer
keeps only the last reference for both delays, so setup on the bound
failed by 394.6 ps. That led to run 8.

What was not checked
--------------------

* The DRC deck ran on 39 of 192 windows, as sign-off chooses; other
  windows were not checked.
* The memories' delays and power are estimates from typical views and the
  specification's 2.5 and 1.6 mW.
* Mutant survivors of the partition are listed in the verification section
  of the specification; they did not change here.
