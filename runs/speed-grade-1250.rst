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

Partition run 11
----------------

Run 11 is the partition of release 1.2, built by the flow of commit
289a33f from the unchanged netlist of release 1.1 (29,529 cells, start
utilization 51.76%). One layout serves both grades.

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

Whole sign-off runs with ``--record`` at both grades gave::

   SIGNOFF PASS auth_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=42.117 period_ns=0.888 setup_slack_ns=0.084414 hold_slack_ns=0.012421
   SIGNOFF PASS auth_port_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... bench_port_gbps=80 power_mw=46.536 period_ns=0.8 setup_slack_ns=0.026414 hold_slack_ns=0.012421

``make memory-report-auth_port`` on the extracted layout (earliest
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
   * - sign-off setup at SS, 888 ps (ps)
     - +33.6
     - +84.4
   * - sign-off setup at SS, 800 ps (ps)
     - -30.9
     - +26.4
   * - sign-off hold at FF (ps)
     - +9.5
     - +12.4
   * - worst classes at 800 ps, flow's extraction (ps)
     - replay commit -39.2, digit step -39.3, ingress -25.0
     - ingress ``rx_valid`` +19.1, ``rx_ready`` +26.5, digit step +29.3, replay commit +34.6
   * - SLVT share of the logic cells
     - 2.55%
     - 4.85%
   * - hold cells
     - 3,248
     - 4,086
   * - cell area (um2), final utilization
     - 5,367.3
     - 5,442.0, 63.97%
   * - power in the workload (mW), 888 and 800 ps
     - 42.1
     - 42.1, 46.5
   * - static IR drop, worst rail, 888 and 800 ps
     - 0.221%
     - 0.141%, 0.156%
   * - spare cells
     - 540, placed
     - 540, fixed in 30 whole groups
   * - router violations
     - 0
     - 0

No RTL change was needed. The GHASH carry loop, the digit step and the
replay commit closed by Vt choice and sizing in the flow's repair, with no
added stage. The extra SLVT leakage is inside sign-off's power figure,
which reads the TT corner; leakage at 100 C was not analysed.
