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
