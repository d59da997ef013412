Speed grade 1.25 GHz
====================

The 1.25 GHz grade runs ``core_clk`` at 800 ps on the same layouts as the
1.125 GHz grade. Its sign-off configurations are ``auth_port_1250`` and
``grebe_auth_1250``. Port delays, uncertainty, the crossing bound and the
``scan_en`` bound keep their picosecond values (specification, "Speed
grade 1.25 GHz"), so the grade is harder at the ports as well as inside.

Release 1.1 timed at 800 ps
---------------------------

Before anything was changed, the routed layouts of release 1.1 (partition
run 10, top run 23) were timed against the grade's constraints with
``signoff run --only slack`` (``build/signoff/r10_800b`` and
``build/signoff/r23_800``). The partition's port budgets were those
derived at 800 ps (405 ps in, 494 ps out on the south and north edges).

.. code-block:: text

   auth_port_1250 on run 10
   fail setup/func/SS: -0.030879 ns (at least 0), u_replay.number[0]$_DFFE_PP_/QN
        to u_replay.window_wdata[110]$_SDFF_PP0_/D; 224 of 17568 endpoints miss, by 2.364 ns in all
   figures: period_ns=0.8 setup_slack_ns=-0.030879 hold_slack_ns=0.00952

   grebe_auth_1250 on run 23
   fail setup/func/SS: -0.038763 ns (at least 0), rx0_bytes[1] to u_port0/rx_bytes[1];
        22 of 11025 endpoints miss, by 0.4503 ns in all
   fail min_period/func/SS: -0.039601 ns (at least 0), u_port0/core_clk; 4 of 4 endpoints miss
   figures: period_ns=0.8 setup_slack_ns=-0.038763 hold_slack_ns=0.008427

The worst path of each class at SS follows. The partition's classes come
from a report of every endpoint under 60 ps of slack on the flow's
extracted parasitics, which read the two worst classes about 8 ps worse
than sign-off. The top's come from the same report on run 23, with the
partition's views of run 10.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - worst path
     - slack at 800 ps (ps)
     - ends under 60 ps
   * - partition
     - replay commit
     - ``u_replay.number[0]`` to ``u_replay.window_wdata[110]``
     - -30.9 (sign-off), -39.2 (flow)
     - 215
   * - partition
     - GHASH digit step
     - ``g_lane[3].u_lane.operand[127]`` to ``g_lane[3].u_lane.product[8]``
     - -30.4 (sign-off), -39.3 (flow)
     - 365
   * - partition
     - ingress input to the header fetch
     - ``rx_bytes[1]`` to ``u_fetch.byte_count[15]``
     - -25.0 (flow)
     - 100
   * - partition
     - ready outputs to the parser and the cipher block
     - ``u_replay.spare[3]`` to ``rx_ready``, ``u_tag.u_mask_queue.count[2]`` to ``mask_ready``
     - -7.1, -5.8 (flow)
     - 2
   * - partition
     - GHASH result to the tag compare
     - ``g_lane[1].u_lane.product[25]`` to ``u_tag.tag_ok``
     - -6.5 (flow)
     - 1
   * - partition
     - verdict outputs
     - ``u_replay.verdict_code[1]`` to ``verdict_code[1]``
     - -0.9 (flow)
     - 2
   * - partition
     - into a memory
     - ``u_collect.step[1]`` to ``u_power[1]``'s ``ce_in``
     - +54.4 (flow)
     - 2
   * - top
     - ingress inputs into the partitions (partition view)
     - ``rx0_bytes[1]`` to ``u_port0/rx_bytes[1]``
     - -38.8 (sign-off), -36.1 (flow)
     - 22 missing
   * - top
     - partition outputs to the ports, ``u_port1``
     - ``u_port1/rx_ready`` to ``rx1_ready``, ``u_port1/tx_data[91]`` to ``tx1_data[91]``
     - -28.0, -13.8 (flow)
     - 119
   * - top
     - statistics bank read-modify-write
     - ``u_stats_bank[1]``'s ``rd_out[0]`` to its ``wd_in[61]``
     - -5.5 (flow)
     - 181
   * - top
     - statistics arbiter
     - ``g_queue[2].head_bank_held[1]`` to ``g_queue[1].head_bank_held[1]``
     - +13.3 (flow)
     - 5
   * - top
     - ``scan_en`` route to the partitions (bound 888 ps less 282.7 ps)
     - ``scan_en`` to ``u_port3/scan_en``
     - +10.5 (sign-off)
     - 1

Every miss at the top either runs through a partition's view or leaves
``u_port1``, whose clock pin lies up to 20.8 ps behind the others'. The
top's own logic misses only in the statistics bank's read-modify-write.
The partition misses in the replay commit and the GHASH digit step, which
get no added stage (design review, row G-2), and at the ingress. Hold does
not change with the period: +9.5 ps and +8.4 ps at FF.

Run 10's setup loss
~~~~~~~~~~~~~~~~~~~

Run 10's record gives a setup loss of 11.2 ps against run 9 (+44.8 to
+33.6 ps at 888 ps) and names ``u_power[1]``'s memory as the new worst
endpoint. Sign-off's own reports of both runs do not bear that out: in
both the worst path is ``rx_bytes[1]`` to ``u_fetch.byte_count[15]``, and
no memory path is among the worst. Compared step by step:

.. list-table::
   :header-rows: 1

   * - part of the path (SS, ps)
     - run 9
     - run 10
     - change in slack
   * - reference of the input delay (registers' mean clock arrival)
     - 285.4
     - 297.5
     - -12.1
   * - data from the port to the flop
     - 311.3
     - 312.9
     - -1.6
   * - capture clock at ``byte_count[15]``
     - 1,134.0
     - 1,138.2
     - +4.2
   * - library setup time
     - 30.5
     - 32.3
     - -1.8
   * - slack
     - +44.8
     - +33.6
     - -11.2

The loss is in the port budget's reference. The input delay counts from
the registers' mean clock arrival, which rose by 12.1 ps in run 10, whose
placement and tree were built again around the spare groups, while this
endpoint's own clock came only 4.2 ps later. The cells of the path changed
by 1.6 ps. The memory path that the record names (into ``u_power[1]``'s
``ce_in``) keeps 54.4 ps at 800 ps on the flow's parasitics, and so about
142 ps at 888 ps.

Partition runs 11 and 12
------------------------

Run 11 is the first partition closed at 800 ps, built by the flow of
commit 289a33f from the unchanged netlist of release 1.1 (29,529 cells,
start utilization 51.76%). One layout serves both grades. Run 12, the
partition of release 1.2, is the same flow with the ingress inputs closed
to 435 ps instead of 405 ps (see the top's section below).

The first change was to let the flow see the grade. It read the 888 ps
constraints, so its repair never saw the 800 ps paths. With
``constraints/auth_port_1250.func.sdc`` as the flow's constraints the
first layout met setup at global route (+10.4 ps) and in sign-off (+31.3
ps at SS), with no new synthesis, but read hold into the memories at only
+6.2 ps at FF, under the 9 ps that the top's flat hold needs.

That hold miss had a cause older than the grade. The spare flops, whose
clock pins are tied low, report an arrival of minus infinity, and the
memory clock search took that as the earliest register. Every try then
seemed to break the skew budget, and every memory stayed on its leaf
(run 10's log: ``Memory clocks: u_power[0].u_sram.u_macro/clk leads by
-inf ps (slow)``). The memories clocked up to 20 ps after the earliest
register at FF, so the 50 ps library hold of their inputs became the worst
hold path.

Fixes, each in the flow:

- Spare flops are left out of the register arrivals.
- Each memory's clock lead follows its own setup slacks (design review,
  row G-3). A memory whose input and output paths can both keep 50 ps gets
  the largest lead that leaves its inputs 50 ps, since an earlier clock
  also buys hold into it at FF. Otherwise the two sides are balanced. The
  search keeps the lead within -22 to +22 ps on the global route, because
  extraction reads up to 8 ps more, inside the 30 ps share.
- The hold repair margin rose from 10 to 14 ps, because extraction read the
  hold into the memories up to 3.4 ps below the global route.
- Spare groups are placed on legal sites in one row segment each, clear of
  taps, macros, blockages and each other, and fixed. All 30 groups (540
  cells) stay whole, each within 0.2 um of its grid point.

Whole sign-off runs with ``--record`` at both grades gave, for run 11::

   SIGNOFF PASS auth_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=42.117 period_ns=0.888 setup_slack_ns=0.084414 hold_slack_ns=0.012421
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... bench_port_gbps=80 power_mw=46.536 period_ns=0.8 setup_slack_ns=0.026414 hold_slack_ns=0.012421

and for run 12, which ``runs/signoff.csv`` now holds::

   SIGNOFF PASS auth_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=5409.3 power_mw=42.209 period_ns=0.888 setup_slack_ns=0.11688 hold_slack_ns=0.011023
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... bench_port_gbps=80 power_mw=46.637 period_ns=0.8 setup_slack_ns=0.028878 hold_slack_ns=0.011023

``make memory-report-auth_port`` on run 11's extracted layout (earliest
register at 284.3 ps at SS and 131.2 ps at FF; a positive lead is a
memory clock ahead of it):

.. list-table::
   :header-rows: 1

   * - memory
     - lead SS, FF (ps)
     - setup in, out at SS (ps)
     - hold in at FF (ps)
   * - ``u_power[0]``
     - +24.5, +5.5
     - 136.3, 504.4
     - 13.2
   * - ``u_power[1]``
     - +25.2, +2.1
     - 99.7, 497.2
     - 24.1
   * - ``u_power[2]``
     - -4.6, -9.4
     - 129.4, 472.0
     - 18.3
   * - ``u_power[3]``
     - +11.8, +2.3
     - 145.2, 474.0
     - 21.4
   * - ``u_seqcnt``
     - +11.1, +3.9
     - 149.1, 150.1
     - 16.1
   * - ``u_window``
     - +10.8, +0.6
     - 146.1, 427.1
     - 18.5

``u_power[2]`` stays on its leaf: every tap that would move it slowed
other sinks of that net by more than 3 ps. Its inputs keep 129 ps of
setup and 18.3 ps of hold, so it costs nothing here. The leads read on
incremental global routes moved by up to 10 ps once the whole design was
routed and by up to 8 ps more after extraction, so they are not exact.
The clock check passed with a register spread of 16.3 ps, a largest
memory lead of 25.2 ps (limit 30) and 41.4 ps from the earliest to the
latest clock pin (limit 55).

.. list-table::
   :header-rows: 1

   * - figure
     - run 10 (release 1.1)
     - run 11
     - run 12 (release 1.2)
   * - ingress input budget at 800 ps
     - 405 ps (timed only)
     - 405 ps
     - 435 ps
   * - sign-off setup at SS, 888 ps (ps)
     - +33.6
     - +84.4
     - +116.9
   * - sign-off setup at SS, 800 ps (ps)
     - -30.9
     - +26.4
     - +28.9
   * - sign-off hold at FF (ps)
     - +9.5
     - +12.4
     - +11.0
   * - worst classes at 800 ps, flow's extraction (ps)
     - replay commit -39.2, digit step -39.3, ingress -25.0
     - ingress ``rx_valid`` +19.1, ``rx_ready`` +26.5, digit step +29.3, replay commit +34.6
     - ingress ``mask_data[18]`` +28.8, ``rx_ready`` +30.0, ``mask_ready`` +31.2
   * - SLVT share of the logic cells
     - 2.55%
     - 4.85%
     - 4.73% (1,769 of 37,430)
   * - hold cells (instances named ``hold*``)
     - 3,248
     - 4,086
     - 3,725
   * - cell area (um2), final utilization
     - 5,367.3
     - 5,442.0, 63.97%
     - 5,409.3, 63.58%
   * - power in the workload (mW), 888 and 800 ps
     - 42.1
     - 42.1, 46.5
     - 42.2, 46.6
   * - static IR drop, worst rail, 888 and 800 ps
     - 0.221%
     - 0.141%, 0.156%
     - 0.188%, 0.208%
   * - spare cells
     - 540, placed
     - 540, fixed in 30 whole groups
     - 540, fixed in 30 whole groups
   * - router violations
     - 0
     - 0
     - 0

No RTL change was needed. The GHASH carry loop, the digit step and the
replay commit closed by Vt choice and sizing in the flow's repair, with no
added stage. The extra SLVT leakage is inside sign-off's power figure,
which reads the TT corner; leakage at 100 C was not analysed.

Top run 24
----------

Run 24 is the top of release 1.2, built from the folded RTL at 800 ps on
partition run 12's views by the flow of commit a2e8c94. Fifteen layouts
led to it; those that decided something follow (flow's extracted setup at
SS and hold at FF; sign-off and flat figures where they were run).

.. list-table::
   :header-rows: 1

   * - layout
     - partition views
     - change
     - result
   * - 1
     - run 10 (888 ps)
     - the release 1.1 flow at 800 ps
     - flow -37.1 / +1.9 ps
   * - 3
     - run 10
     - M8 straps of 0.48 um, 0.08 um apart; the four pin chains chosen together
     - flow -28.2 / +7.8 ps; VDD drop 1.895% to 1.633%
   * - 5, 6
     - run 10
     - fixed ``scan_en`` feed chain over the partitions; fixed spare groups
     - ``scan_en`` route to ``u_port3`` 418 to 389 ps
   * - 8
     - first 800 ps partition
     - SLVT port buffers on the ingress inputs
     - both grades pass slack; views replaced before sign-off
   * - 13
     - run 11
     - pins aimed 25 ps (SS) and 10 ps (FF) later than the tree's estimate
     - 1.25 GHz slack -0.55 ps (2 ingress ends), flat hold -0.2 ps, top registers 35.2 ps outside the partitions' window at SS
   * - 14
     - run 12 (ingress closed to 435 ps)
     - as 13
     - both grades pass slack; flat setup +13.2 ps, hold +8.0 ps; top registers 24.6 ps outside the window at SS
   * - 15, run 24
     - run 12
     - pins aimed 12 ps (SS) and 4 ps (FF) later
     - both grades pass slack; flat setup +25.6 ps, hold +5.3 ps; every skew share met

Partition clock pins. Each ``u_port*/core_clk`` pin had had its own
buffer chain, chosen for that pin's target. A buffer moves the slow
arrival about twice as far as the fast one, so the pin whose tap was
earliest at FF took one buffer more than the others and came out a whole
buffer late at SS (release 1.1: ``u_port1``, 20.8 ps at SS). The four
chains are now chosen together, from the tree's leaf sizes, and scored by
the top registers that they leave outside the partitions' window plus ten
times any spread over 8 ps. Sign-off's extraction puts the pins 12 to
40 ps earlier at SS than the tree's estimate, so the pins aim later. An
aim of 25 ps cost the skew share once the partition's ingress no longer
needed it (layouts 13 and 14); 12 ps (SS) and 4 ps (FF) met every share.

Ingress. On the first 800 ps partition the top missed setup at SS by up
to 5.7 ps on six ingress ends (``rx2_bytes[0]`` into ``u_port2``), with a
41 ps port buffer. SLVT port buffers on the inputs that go straight to a
partition pin cured that, but on run 11's views the hold repair put a
17 ps buffer ahead of some of them. Layout 13's worst ingress path, from
sign-off::

   0.3550    0.8595 v input external delay
   0.0012    0.8607 v rx3_bytes[0] (in)
   0.0170    0.8777 v hold1941/Y (BUFx3_ASAP7_75t_SL)
   0.0320    0.9097 v port_buf_rx3_bytes_0_/Y (BUFx4_ASAP7_75t_SL)
   0.0008    0.9105 v u_port3/rx_bytes[0] (auth_port)
             ...
  -0.0566    0.9100   library setup time
                     -0.0005   slack (VIOLATED)

The top's share of 50 ps could not hold a port buffer, a hold buffer and
the 26 ps by which the partition's registers ran ahead of the top's mean
clock arrival. The partition's ingress inputs now keep 435 ps in the
1.25 GHz grade too (specification, constraints section), and partition
run 12 closed them with 28.8 ps to spare.

``scan_en``. The top's bound on the route to the partitions now reads the
partition's memory clock latency from its clock latency file (248.2 ps at
SS in run 12's views, 282.7 ps in run 10's), so the bound is 888 ps less
that figure. Through the repair's buffers along the scan flops' tree the
route to ``u_port3`` took 418 ps on layout 3. A chain of fixed SLVT
buffers over the partitions, at most 85 um apart with a tap at each pin,
took it to 389 ps; on run 24 the path keeps 19.3 ps at SS.

Grid. Sign-off draws each partition's current at the middle of its
straps. VDD peaks at ``u_port0``'s middle, about 50 um from the nearest
VDD bump columns, so M8 carries the current sideways. M8 went from 2.0 um
straps 1.0 um apart (67% of the layer) to 0.48 um straps 0.08 um apart
(86%), which the technology LEF allows. The deck's M8.S.6 and M8.S.8
markers (219 each) are among the stock rules that sign-off does not judge.
The M7 landings were not changed.

Spares. The groups are placed as fixed cells on legal sites and may stand
in soft placement blockages, which bind only global placement. Every top
group lands within 0.8 um of its grid point.

Whole sign-off runs with ``--record`` of run 24 at both grades::

   SIGNOFF PASS grebe_auth: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=10714 cell_area_um2=2735.2 power_mw=194.94 period_ns=0.888
     setup_slack_ns=0.019292 hold_slack_ns=0.007525
   SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... bench_port_gbps=80 power_mw=215.39 period_ns=0.8
     setup_slack_ns=0.019292 hold_slack_ns=0.007525

The worst setup path of both grades is ``scan_en`` to a partition pin,
under the 888 ps bound that the grades share. The worst ``core_clk`` path
at 800 ps keeps 39.4 ps (``u_stats_arbiter``'s queue), and the statistics
bank's read-modify-write 44.0 ps. The own checks on runs 12 and 24
(``make signoff-checks``) passed at both grades:

.. code-block:: text

   flat func SS  setup WNS 40.6 ps ... hold WNS 25.1 ps ... pass      (1.125 GHz)
   flat func FF  setup WNS 244.2 ps ... hold WNS 5.3 ps ... pass
   flat func SS  setup WNS 25.6 ps ... hold WNS 25.1 ps ... pass      (1.25 GHz)
   flat func FF  setup WNS 156.2 ps ... hold WNS 5.3 ps ... pass
   skew SS  core 53.3 ps (limit 100), ... partition pins 14.3 ..., top outside 15.7, fabric 6.2, pass
   skew TT  core 43.1 ps (limit 100), ... partition pins 12.2 ..., top outside  6.1, fabric 5.0, pass
   skew FF  core 42.2 ps (limit 100), ... partition pins 10.7 ..., top outside 10.0, fabric 2.5, pass
   ir total: VDD worst u_port0: 14.980 mV = 2.140% of 0.7 V at 1.2 times the power, limit 3.0%   (1.125 GHz)
   worst: u_port0, 16.558 mV = 2.365% against 3.0%                                         (1.25 GHz)

Flat skew now fails where a share of the specification's budget is
exceeded, not only the total. On layout 14 it failed as it must::

   FAIL skew: top registers outside the partitions' window 24.6 ps at SS, over its share of 20 ps

.. list-table::
   :header-rows: 1

   * - figure
     - runs 22 and 23 (release 1.1)
     - run 24 (release 1.2)
   * - sign-off setup, hold, 888 ps (ps)
     - +44.2, +8.4
     - +19.3, +7.5 (``scan_en`` route; ``core_clk`` +127.4)
   * - sign-off setup, hold, 800 ps (ps)
     - -38.8, +8.4 (run 23)
     - +19.3, +7.5
   * - flat setup at SS, 888 and 800 ps (ps)
     - +49.7, not met
     - +40.6, +25.6
   * - flat hold at FF (ps)
     - +3.4
     - +5.3
   * - partition clock pins apart, SS, TT, FF (ps; share 20)
     - 20.8, 12.6, 8.0
     - 14.3, 12.2, 10.7
   * - top registers outside the partitions' window, SS, TT, FF (ps; share 20)
     - 3.3, 3.8, 9.5
     - 15.7, 6.1, 10.0
   * - core skew, SS, TT, FF (ps; limit 100)
     - 52.3, 35.4, 35.1
     - 53.3, 43.1, 42.2
   * - top's IR drop, VDD and VSS, 888 ps power
     - 1.889%, 1.729%
     - 1.634%, 1.495%
   * - top's IR drop, VDD and VSS, 1.25 GHz power
     - not run
     - 1.805%, 1.652%
   * - both levels at 1.2 times (``make ir-total``), 888 and 800 ps, VDD
     - 2.494%, not run
     - 2.140%, 2.365%
   * - SLVT share over the hierarchy
     - 3.6%
     - 5.38% of all cells, 5.76% of logic cells
   * - power in the virus run (mW), 888 and 800 ps
     - 194.4, not run
     - 194.9, 215.4
   * - spare cells
     - 361 in 19 groups, placed
     - 342 in 18 groups, fixed
   * - placed cells, cell area (um2)
     - 20,380, 2,722.2
     - 20,826 without fill, decap and tap, 2,735.2

Left open: the clock pins are chosen on the placement estimate after the
tree, and sign-off's extraction moves each pin by a different amount, up
to about 10 ps, which the fixed aim of 12 ps and 4 ps allows for only on
average. The tree builder times the top's clock wires at M4's figures,
while the wires over the partitions run on M7.
