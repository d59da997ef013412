Hold-buffer baseline
====================

Release 1.5 must at most halve the hold buffers of every level with the
function, netlists, outlines, pins, limits, budgets and corners of release
1.4. This record measures release 1.4's four final layouts before anything
changes: the strip's partition (run 13, ``build/auth_port``) and top (run
25, ``build/grebe_auth``), and the derivative's partition and top
(``build/auth_port_narrow``, ``build/grebe_auth_narrow``), against their
release sign-off runs ``build/signoff/release14-CONFIG``. No flow script,
constraint or setting was changed, and no file under ``build`` was
written. Every session ran on four or fewer threads pinned to cores 0 to
3, in a scratch folder outside the repository, and the sessions that
measure each figure are listed under "How it was measured".

The findings, in short:

* The hold repair margins (11 ps in the partition, 10 ps at the top) are
  1.6 to 2.5 times what the flow's own estimate and the corrected flat
  check call for. Measured again on the global route database that the
  repair works on, the terms give 4.5 ps (strip partition), 7.0 ps
  (derivative partition), 5.5 ps (strip top) and 4.0 ps (derivative top).
* Most memory-input buffers (432 of 513 in the strip, 301 of 308 in the
  derivative) sit on the window and sequence macros' inputs, nearly all
  on write data. The memory clocks run 7 ps behind to 7 ps ahead of the
  earliest register at SS, well inside the 30 ps share, and using the rest
  of the share meets the hold of almost all memory inputs at FF.
* The derivative top's 544 partition-input buffers sit on the ingress
  paths from the top's south-edge ports. Sign-off reads every one of those
  pins at +7.3 ps or more without its buffers. The flow's own timing of
  them is 2.6 to 16 ps worse than sign-off's, mainly because the input
  delays count from a reference register that the flow fixed at the clock
  tree stage, and the derivative's ingress pins have about 34 ps less room
  than the strip's.

Hold buffers by class
---------------------

``make hold-classes POWER_LEVEL=auth_port|grebe_auth [PRODUCT=narrow]`` on
the four final DEFs gives:

.. list-table::
   :header-rows: 1

   * - class
     - strip partition
     - strip top
     - derivative partition
     - derivative top
   * - memory inputs
     - 513
     - 25
     - 308
     - 2
   * - partition inputs
     - 0
     - 0
     - 0
     - 544
   * - scan-chain hops
     - 1,760
     - 1,642
     - 1,997
     - 1,815
   * - register pairs on one leaf
     - 111
     - 46
     - 128
     - 121
   * - partition outputs
     - 0
     - 30
     - 0
     - 0
   * - ports
     - 821
     - 53
     - 342
     - 85
   * - registers on other leaves
     - 5
     - 122
     - 10
     - 156
   * - other
     - 3
     - 26
     - 0
     - 6
   * - total
     - 3,213
     - 1,944
     - 2,785
     - 2,729
   * - release 1.5 aim, at most
     - 1,606
     - 972
     - 1,392
     - 1,364

The stage that placed each buffer follows from the ``holdN`` names in each
stage's DEF (``3_5_place_dp``, ``4_1_cts``, ``5_1_grt``, ``5_2_route``)
and from the estimate that each stage's repair times on:

.. list-table::
   :header-rows: 1

   * - stage
     - strip partition
     - strip top
     - derivative partition
     - derivative top
   * - placement
     - 5
     - 2
     - 0
     - 0
   * - clock tree (partition: global route estimate, top: placement
       estimate)
     - 2,223
     - 1,235
     - 1,840
     - 1,564
   * - global route (global route estimate)
     - 985
     - 707
     - 945
     - 742
   * - detailed route (repair after the clock leaf delay, extracted wires)
     - 0
     - 0
     - 0
     - 423

Scan-chain hops
---------------

A scan-hop analysis at FF in shift mode on sign-off's extraction walked
back from every scan flop's ``SI`` through hold buffers and plain buffers
to the launching flop, and compared the nominal clock arrivals of the two
flops with the hop's hold slack. In that analysis's figures, a hop between
flops of one leaf keeps about 29 ps of hold without any buffer in the
partition, and a hop between flops of different leaves about 20 ps, while
the nominal arrivals of launching and capturing flop differ by only -3 to
+3 ps. The difference is the on-chip variation derate (5% each way) on
the part of the two clock paths that they do not share, which the
common-path credit does not return.

.. list-table::
   :header-rows: 1

   * - hops without a buffer (slack min and mean, ps)
     - strip partition
     - strip top
     - derivative partition
     - derivative top
   * - one leaf
     - 1,804 hops, 11.0 and 28.9
     - 887, 12.3 and 17.2
     - 1,530, 14.1 and 28.4
     - 896, 10.5 and 16.5
   * - different leaves
     - 1,534 hops, 7.5 and 20.4
     - 495, 7.0 and 13.6
     - 1,460, 10.4 and 22.1
     - 374, 10.0 and 13.5
   * - capture minus launch arrival, different leaves (mean, 10th and
       90th percentile, ps)
     - -0.4, -2.2, +1.2
     - -0.7, -2.3, +0.8
     - -0.6, -3.7, +1.7
     - -1.1, -3.3, +0.4
   * - hops with one buffer, different leaves
     - 1,702 hops, 14.2 and 23.5
     - 1,187, 12.1 and 20.7
     - 1,899, 14.4 and 25.4
     - 1,215, 12.6 and 20.8

Hold repair margin
------------------

The specification (section "Hold margin and hold classes") sets the
partition's margin as the estimate term plus the flat loss, 4.6 + 5.7 ps
rounded up to 11 ps. The top's margin of 10 ps has no derivation in its
settings. Both terms were measured again for all four levels.

Estimate term
~~~~~~~~~~~~~

The flow's own hold estimate at the fast corner was taken in a session of
the router's timer on each level's database with the flow's corners and
constraints (``flow/auth_port/slack_endpoints.tcl`` through the flow's run
target), and each endpoint was matched with sign-off's FF hold of the same
endpoint in ``timing/MODE/FF/sta.tsv``. "Near the margin" means an
estimate from the margin to 5 ps above it, which is where the repair
leaves the endpoints that it fixed. Output ports are left out: the top
keeps the egress wires out of repair, and the flow reads every output 7
to 65 ps worse than sign-off, so none of them can make the margin too
small. A positive difference is an estimate better than sign-off's hold.

.. list-table::
   :header-rows: 1

   * - level, database
     - endpoints near the margin
     - estimate minus sign-off, max and mean (ps)
     - endpoints under 40 ps, max and mean (ps)
     - worst endpoint near the margin
   * - strip partition, ``5_1_grt``
     - 664
     - +3.98, +0.23
     - 7,165, +15.05, +0.29
     - ``u_tag.u_result_queue.g_entry[0].value[10]$_DFF_P_/SI``
   * - strip partition, final
     - 649
     - +4.83, +0.32
     - 7,138, +18.44, +0.32
     - ``u_tag.u_icv_queue.g_entry[3].value[115]$_DFF_P_/SI``
   * - strip partition, ``4_1_cts``
     - 1,466
     - +5.05, -6.63
     - 7,084, +18.32, -2.48
     - ``u_tag.u_icv_queue.g_entry[0].value[90]$_DFF_P_/SI``
   * - derivative partition, ``5_1_grt``
     - 440
     - +6.48, +0.02 (+3.54 launched by a register)
     - 6,614, +13.47, +0.25
     - ``u_tag.u_mask_queue.g_entry[3].value[115]$_DFF_P_/D``
   * - derivative partition, final
     - 441
     - +7.89, +0.25 (+4.03 launched by a register)
     - 6,597, +16.58, +0.40
     - the same endpoint
   * - derivative partition, ``4_1_cts``
     - 1,154
     - +7.80, -8.15 (+3.84 launched by a register)
     - 6,527, +19.08, -2.69
     - ``u_tag.u_mask_queue.g_entry[0].value[102]$_DFF_P_/D``
   * - strip top, ``5_1_grt``
     - 558
     - +5.16, +0.24
     - 4,390, +16.59, +0.46
     - ``u_cdc_handshake.response_hold[120]$_DFF_P_/SI``
   * - strip top, final
     - 599
     - +4.85, +0.25
     - 4,422, +15.36, +0.25
     - ``u_ahb_slave.key_held_data[0][10]$_DFFE_PP_/D``
   * - strip top, ``4_1_cts`` (placement estimate)
     - 941
     - +3.97, -3.55
     - 5,362, +24.88, -2.01
     - ``u_ahb_slave.key_held_data[0][18]$_DFFE_PP_/D``
   * - derivative top, ``5_1_grt``
     - 633
     - +2.81, -2.20
     - 3,902, +14.60, -0.07
     - ``g_west[3].u_event_band...g_stage[2].data_held[17]$_DFF_P_/SI``
   * - derivative top, final
     - 488
     - +2.65, -0.05
     - 3,839, +20.71, -0.26
     - ``g_west[1].u_event_band...g_stage[0].data_held[8]$_DFF_P_/SI``
   * - derivative top, ``4_1_cts`` (placement estimate)
     - 1,089
     - +3.03, -5.88
     - 4,842, +17.70, -3.99
     - ``u_install_engine.multiplier_x[126]$_DFF_P_/SI``

The flow times with the functional constraints and ``scan_en`` free, so
the scan hops are among these endpoints. Against sign-off's shift mode at
FF the figures near the margin are the same to the hundredth at every
level. The largest differences under 40 ps are at memory inputs
(estimate up to 18 ps better, one of them near the margin) and at the
tops' partition inputs (see "Partition inputs of the derivative top").

The derivative partition's worst endpoints near the margin are ingress
inputs into the tag mask queue. At ``u_tag.u_mask_queue.g_entry[3].value[115]$_DFF_P_/D``
the estimate reads +13.78 ps and sign-off +7.30 ps. The estimate puts the
input's reference register 11.0 ps later and the capturing flop 9.5 ps
later than the extraction does, and the path from ``mask_data[115]`` 4.0
ps slower. An input delay has no common clock path with the capturing
flop, so the two clock errors do not cancel as they do between two
registers::

   estimate:  133.69   u_tag.u_icv_queue.g_entry[1].value[16]$_DFF_P_/CLK (reference)
              169.49   data arrival time
              147.34   u_tag.u_mask_queue.g_entry[3].value[115]$_DFF_P_/CLK
               13.78   slack (MET)
   sign-off:  122.20   u_collect.g_lane[1].u_lane.power[62]$_DFF_P_/CLK (reference)
              153.97   data arrival time
              137.82   u_tag.u_mask_queue.g_entry[3].value[115]$_DFF_P_/CLK
                7.30   slack (MET)

The flow's reference register reads 122.70 ps on sign-off's extraction, so
the choice of register accounts for 0.5 ps of the 6.5 ps, and the hold
time 0.5 ps in the other direction.

Flat loss
~~~~~~~~~

The corrected flat check (``flow/check/flat_timing.tcl``, the top
session's reference register in the flat session) was run again at FF in
both modes for both products, on the release sign-off runs' parasitics.
The strip's flat outputs in ``build/flat`` still come from the scripts of
d2bfc5d, before the correction, and the derivative's in
``build/flat_narrow`` match the new run to the tenth. The summary lines::

   strip       func  FF    hold  at top     flat      6.9 ps, top alone      7.1 ps (  -0.1), top sign-off      7.0 ps (  -0.1)
   strip       func  FF    hold  at u_port0 flat      7.4 ps, port alone      7.4 ps (  -0.0), port sign-off      7.5 ps (  -0.0)
   derivative  func  FF    hold  at top     flat      8.9 ps, top alone     10.0 ps (  -1.1), top sign-off     10.0 ps (  -1.1)
   derivative  func  FF    hold  at u_port0 flat     10.4 ps, port alone      7.1 ps (  +3.3), port sign-off      7.0 ps (  +3.4)

Because a worst figure can move to another endpoint, the flat session was
also run with a dump of every endpoint's hold, and each endpoint was
matched with the same endpoint alone: a partition endpoint with sign-off's
FF hold of the partition, a top endpoint with the flat check's own top
session.

.. list-table::
   :header-rows: 1

   * - level
     - worst flat against worst alone (ps)
     - largest loss at one endpoint under 20 ps alone (ps)
     - where the worst flat hold is
   * - strip partition
     - 7.43 against 7.47, loss 0.04
     - 0.09 (5,940 endpoints)
     - a scan hop in ``u_tag``
   * - derivative partition
     - 10.43 against 7.00, no loss
     - 0.13 (5,372 endpoints)
     - a scan hop in ``u_tag``
   * - strip top
     - 6.94 against 7.06, loss 0.12
     - 0.00 at the top's own registers and memories, 5.27 at the egress
       outputs
     - ``tx3_data[103]``, launched in ``u_port3``
   * - derivative top
     - 8.91 against 10.01, loss 1.10
     - 0.00 at the top's own registers and memories, 4.00 at the egress
       outputs
     - ``tx2_data[61]``, launched in ``u_port2``

The 5.7 ps term of runs 12 and 24 does not appear on these layouts with
the corrected check. What remains at the top is
the partition's fast view reading an egress output's hold about 4 to 5 ps
better than the real path, at outputs that the top keeps out of hold
repair, so the repair margin cannot act on it. Endpoints over 20 ps show
larger differences both ways (up to 8.1 ps among partition endpoints
under 40 ps alone, at lane operand registers), far from any repair.

Margins that follow
~~~~~~~~~~~~~~~~~~~

Each margin is the estimate term plus the flat loss, rounded up to 0.5
ps. The estimate term is the worst difference near the margin on the
level's ``5_1_grt`` database, which is the estimate that the global route
repair works on. The flat loss is the larger of the worst flat against the
worst alone and the largest loss at one endpoint that the level's repair
works on. At the tops that is the worst-to-worst figure, since the loss at
their own registers and memories is 0.00 ps and the egress outputs are
left out of repair; without it the tops' margins would be 5.5 and 3.0
ps.

.. list-table::
   :header-rows: 1

   * - level
     - margin now
     - estimate term
     - flat loss
     - margin that follows
     - with the largest estimate term of the three databases
   * - strip partition
     - 11 ps
     - 3.98 ps
     - 0.09 ps
     - 4.5 ps (4.07)
     - 5.5 ps (5.05 + 0.09, clock tree stage)
   * - derivative partition
     - 11 ps
     - 6.48 ps
     - 0.13 ps
     - 7.0 ps (6.61)
     - 8.5 ps (7.89 + 0.13, final layout)
   * - strip top
     - 10 ps
     - 5.16 ps
     - 0.12 ps
     - 5.5 ps (5.28)
     - 5.5 ps
   * - derivative top
     - 10 ps
     - 2.81 ps
     - 1.10 ps
     - 4.0 ps (3.91)
     - 4.5 ps (3.03 + 1.10, clock tree stage)

The specification must record which database the estimate term comes
from. The earlier derivation took the final layout. The clock tree stage
places 57 to 69% of the buffers, and its repair times on a global route
estimate in the partition and on a placement estimate at the top. In the
derivative partition the term is set by ingress inputs; the endpoints
launched by registers alone would give 3.54 + 0.13, a margin of 4.0 ps.
None of these margins was tried in a build, so the count of buffers that
a smaller margin saves was not measured.

Memory inputs of the partitions
-------------------------------

Each macro input was traced back on sign-off's extraction through plain
buffers and hold buffers to its launching register. The walk finds every
one of the 513 and 308 buffers that the hold count files under memory
inputs, and 14 of the strip's serve two power macros at once (the install
engine's write data feeds all four). Every fakeram input has a library
hold requirement of 50 ps at every corner (the typical view; the 10%
derate applies to the macro's delays, not to its checks), and the hold
uncertainty adds 8 ps. The trace of the worst window pin shows the
structure of all of them, a register placed beside the macro whose
clock-to-output is all the delay the path has::

   128.59 ^ u_replay.window_wdata[28]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
   169.94 v u_replay.window_wdata[28]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
   178.00 ^ _34052_/Y (INVx1_ASAP7_75t_R)
   189.96 ^ hold8190/Y (BUFx2_ASAP7_75t_R)
   227.00 ^ hold4996/Y (HB2xp67_ASAP7_75t_R)
   227.57   data arrival time
   140.72 ^ u_window.u_macro/clk (fakeram_256x128)
     8.00   clock uncertainty
    -5.12   clock reconvergence pessimism
    50.00   library hold time
   193.59   data required time
    33.98   slack (MET)

Without its two buffers (49 ps with their wires) the pin would read
about -16 ps.

.. list-table::
   :header-rows: 1

   * - strip partition memory
     - hold buffers (pins)
     - launching registers
     - memory clock ahead of its launching registers, FF and SS (ps)
     - worst hold without buffers, FF (ps)
   * - ``u_window``
     - 269 (260 on ``wd_in``, 8 ``addr_in``, 1 ``ce_in``)
     - ``u_replay.window_wdata``, ``window_addr``, ``window_ce``
     - +6.0 to +8.7, +7.9 to +14.7
     - -16.0
   * - ``u_seqcnt``
     - 163 (155 ``wd_in``, 8 ``addr_in``)
     - ``u_replay.seqcnt_wdata``, ``seqcnt_addr``
     - -4.3 to +2.0, -3.0 to +1.1
     - -25.4
   * - ``u_power[0]``
     - 43 (``wd_in``)
     - ``u_install.power_wdata``
     - +2.3 to +5.2, +7.6 to +12.2
     - -6.6
   * - ``u_power[1]``
     - 37 (33 ``wd_in``, 4 ``addr_in``)
     - ``u_install.power_wdata``, ``u_collect.pwr_rd_assoc``
     - -1.5 to +1.3, -0.5 to +4.0
     - -7.1
   * - ``u_power[2]``
     - 20 (``wd_in``)
     - ``u_install.power_wdata``
     - +2.6 to +5.4, +6.1 to +10.6
     - +6.8
   * - ``u_power[3]``
     - 5 (``wd_in``)
     - ``u_install.power_wdata``
     - +1.7 to +4.5, +7.1 to +11.6
     - +19.2

In the derivative partition the same two macros carry nearly all: 201 at
``u_window`` (worst -8.6 ps without buffers) and 100 at ``u_seqcnt``
(-6.0 ps), against 4, 4, 1 and 1 at the power macros, whose worst pins
keep +4.8 ps or more without them. "Without buffers" is the sign-off slack
less the delay of each hold buffer and its output wire on the pin's path,
which leaves out the small change of the wire that would replace them.

Sorted by the worst pin that each serves, 310 of the strip's 513 buffers
(165 of the derivative's 308) keep a pin that would fail sign-off without
them, 171 (125) a pin that would keep 0 to 11 ps, which only the margin
asks for, and 32 (18) a pin above 11 ps. The clock tree stage placed 416
of the 513, with a memory clock search that aims at most 14 ps ahead of
the earliest register at SS on its estimate. On sign-off's extraction the
memories stand -6.9 to +7.0 ps ahead of the earliest register at SS (the
clock tree log reads -6.7 to +13.9 ps) and -7.1 to +2.5 ps at FF.

An earlier memory clock
~~~~~~~~~~~~~~~~~~~~~~~

The skew budget lets a memory clock run up to 30 ps ahead of the earliest
register, at SS and at FF. Since the memory clock's insertion delay at FF
is 0.55 to 0.56 of that at SS on sign-off's extraction, an earlier tap
that uses the rest of the share at SS gains about 0.56 times as much at
FF, and SS is the corner that bounds the move. The move costs the
memory's input setup and its gate's enable setup the whole SS amount, and
the read data setup gains the same amount.

.. list-table::
   :header-rows: 1

   * - strip partition memory
     - ahead of the earliest register now, SS (ps)
     - room in the share, SS / gain at FF (ps)
     - buffers that hold needs with the gain (at 0 ps / at 4.5 ps)
     - input setup at 800 ps, now and after (ps)
     - gate enable at 800 ps, now and after (ps)
     - read data setup at 800 ps, now and after (ps)
   * - ``u_window``
     - +4.6
     - 25.4 / 13.9
     - 4 / 4 of 269
     - 181.3, 155.9
     - 491.0, 465.6
     - 436.7, 462.1
   * - ``u_seqcnt``
     - -6.9
     - 36.9 / 20.7
     - 4 / 21 of 163
     - 158.8, 121.9
     - 434.0, 397.2
     - 121.1, 158.0
   * - ``u_power[0]``
     - +7.0
     - 23.0 / 12.9
     - 0 / 0 of 43
     - 151.5, 128.4
     - 188.4, 165.3
     - 483.2, 506.2
   * - ``u_power[1]``
     - -1.2
     - 31.2 / 17.4
     - 0 / 0 of 37
     - 138.2, 107.0
     - 192.7, 161.5
     - 478.2, 509.4
   * - ``u_power[2]``
     - +5.4
     - 24.6 / 13.7
     - 0 / 0 of 20
     - 175.4, 150.9
     - 236.7, 212.2
     - 485.4, 509.9
   * - ``u_power[3]``
     - +6.4
     - 23.6 / 13.3
     - 0 / 0 of 5
     - 143.8, 120.2
     - 163.1, 139.5
     - 461.4, 485.0

At 888 ps every input setup figure is at least as large as at 800 ps. The
worst after the move is 121.9 ps, at ``u_seqcnt``, whose read data setup
rises from 209.1 to 246.0 ps, and every gate enable keeps 227.5 ps or
more. In the derivative
partition the room is 14.6 to 30.3 ps at SS (8.2 to 16.7 ps at FF). With
it every one of the 308 buffers would be unneeded at 0 ps and all but 2 at
4.5 ps, and the worst input setup at 888 ps after the move is 132.6 ps
(``u_power[0]``).

Decision: a memory clock arrival earlier within the 30 ps share meets the
hold of nearly all memory inputs. In the strip partition only 8 of the
537 per-memory buffers remain needed at 0 ps (25 at 4.5 ps), at a setup
cost that leaves at least 107.0 ps into the memories at 800 ps and
raises the tightest read path (``u_seqcnt``, 121.1 ps at 800 ps) by 36.9
ps. The gain at FF is an estimate from the insertion ratio: the clock tree
stage must build the earlier taps and the figures must be read again on
sign-off's extraction. The search today keeps within -22 to +22 ps on a
global route and aims at 14 ps, 8 ps under its upper end because an
earlier extraction read the clock up to 8 ps further ahead. On run 13 the
extraction reads it up to 8.5 ps less far ahead than the clock tree log.

Partition inputs of the derivative top
--------------------------------------

Every one of the derivative top's 544 partition-input buffers is on an
ingress path from the top's own south-edge ports, through the port buffer,
to a partition pin. No top register launches any of them, and the top's
``inst_*``, ``stat_credit`` and ``core_rst_n`` pins have none.

.. list-table::
   :header-rows: 1

   * - partition pins (four partitions)
     - hold buffers
     - pins with buffers
     - worst and mean hold without buffers, FF (ps)
   * - ``mask_data``
     - 336
     - 306 of 512
     - +7.3, +22.5
   * - ``rx_data``
     - 185
     - 179 of 512
     - +10.3, +32.6
   * - ``scan_in``
     - 8
     - 8 of 48
     - +20.1, +24.1
   * - ``rx_assoc``, ``rx_bytes``, ``rx_valid``, ``rx_eop``, ``mask_valid``
     - 15
     - 15 of 60
     - +18.1 or more

Sign-off therefore reads every one of these pins at +7.3 ps or more
without its buffers. 376 came from the clock tree stage's repair, none
from the global route repair and 168 from the repair after the clock leaf
delay (``CLOCK_LEAF_HOLD_MARGIN`` = 5 ps). The route hold stage itself
(``ROUTE_HOLD_MARGIN`` = 10 ps) placed none::

   Route hold: every partition input meets 10 ps of hold
   Route hold: 0 partition inputs below 10 ps after repair

The flow times these pins worse than sign-off. An ingress input's delay
counts from the register nearest the top's mean clock arrival. The flow's
constraints fixed that register when the clock tree stage wrote
``4_cts.sdc`` (``u_install_engine.hash_key[97]$_DFF_P_/CLK``, kept in
``5_1_grt.sdc``), and sign-off picks it on the final layout
(``u_install_engine.multiplier_z[49]$_DFF_P_/CLK``):

.. list-table::
   :header-rows: 1

   * - session on the final layout
     - reference register's clock at FF
     - partition inputs under 40 ps, estimate minus sign-off
   * - sign-off
     - 279.18 ps
     - 0
   * - the flow's constraints and timer on sign-off's parasitics
     - 276.56 ps
     - -2.61 to -2.65 ps (989 pins)
   * - the flow's constraints and timer on the router's extraction
     - 269.19 ps
     - -6.21 ps at best, -8.42 ps on average (1,072 pins)
   * - global route estimate (``5_1_grt``)
     - not read
     - +10.83 ps on average (158 pins), so the global route repair placed
       none
   * - placement estimate of the clock tree stage (``4_1_cts``)
     - not read
     - -5.17 ps at best, -15.87 ps on average near the margin (48 pins)

The same session on sign-off's parasitics matches sign-off within 0.1 ps
at every scan hop and at 5,719 of the other 6,385 endpoints, and by a flat
2.6 ps at every partition input, which is the choice of register alone.
The rest is the router's extraction and the placement estimate of that
register's gated branch.

The derivative's ingress pins have little room to absorb that error. At
``u_port2/mask_data[10]`` on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - item at FF
     - strip top
     - derivative top
   * - reference register's clock (early)
     - 262.26 ps
     - 279.18 ps
   * - port to partition pin, without hold buffers
     - 13.15 ps
     - 13.0 ps
   * - partition pin's clock, early and late
     - 118.43, 133.96 ps
     - 144.16, 172.38 ps
   * - the view's hold arc at the pin
     - 81.43 ps
     - 93.35 ps
   * - clock reconvergence credit
     - 0.00 ps
     - 0.00 ps
   * - hold slack without hold buffers
     - +52.02 ps
     - about +18.4 ps

Against the reference register, the derivative's partition pin arrives 8.8
ps later on the early arrivals and its late arrival adds 12.7 ps more
(28.2 against 15.5 ps from early to late), and the view's arc is 11.9 ps
larger at this pin. The first part follows the partition's shorter
internal clock (its registers at FF arrive on average 122.4 ps after the
partition's pin, against 130.2 ps in the strip), the second the longer
clock route to the derivative's partitions. A check from an input delay
gets no common-path credit against its reference register, so the 5%
derate counts on the whole of that route. Over all 128
``mask_data`` pins the two views' arcs are alike (mean 84.3 against
83.9 ps at 20 ps slews), with a larger maximum in the derivative (100.3
against 91.1 ps).

The cause of the 544 is thus the flow's own timing of the ingress inputs,
not sign-off's hold, the views' arcs or the route hold stage: the flow
counts those inputs from a reference register fixed at the clock tree
stage and reads them 2.6 to 16 ps worse than sign-off, on pins that start
about 34 ps closer to their hold than the strip's do. The clock leaf delay
moved neither reference register nor any partition pin, only the mean
arrival by which sign-off picks its register. The repair after it added
168 buffers on these pins although the open tool's extraction, which it
times on, gives sign-off's parasitics. What that session read at these
pins was not traced.

The strip top has none of these buffers. Its ingress pins keep at least
+23.1 ps (``rx_bytes``) at sign-off's FF with no hold buffer, the flow's
reference register is a neighbour of sign-off's in the same band stage
(262.79 against 262.26 ps), and its partition inputs read 1.8 ps worse at
best and 3.7 ps on average in the flow's session on the router's
extraction. Port hold is met inside the strip's partition instead, where
the hold count files 821 buffers under ports against the derivative
partition's 342. With the tops' partition inputs that makes 821 and 886
in all.

How it was measured
-------------------

.. list-table::
   :header-rows: 1

   * - figures
     - session
   * - estimate term
     - the flow's run target with ``RUN_SCRIPT`` set to
       ``flow/auth_port/slack_endpoints.tcl``, ``REPORT_PARASITICS`` set
       to ``global_routing`` (``placement`` for the tops' ``4_1_cts``),
       each level's own settings file and the same tool and don't-use
       settings as the level's flow, on four threads, on copies of ``5_1_grt``,
       ``6_final`` and ``4_1_cts`` and their SDC; the flow's own worst
       hold of its global route report was reproduced (+11.22 ps in the
       strip partition, -17.3 ps at the strip top)
   * - flat loss
     - ``make flat-timing [PRODUCT=narrow] FLAT_DIR=SCRATCH FLAT_CORNERS=FF
       FLAT_CPUS=0-3 FLAT_THREADS=4 FLAT_SIGNOFF_TOP=build/signoff/release14-TOP
       FLAT_SIGNOFF_PORT=build/signoff/release14-PORT``, then the same
       flat and top sessions with a script that sources
       ``flow/check/flat_load.tcl`` and writes every endpoint's hold
   * - memory and partition-input traces, the paths quoted
     - OpenROAD on each sign-off run's ``layout/final.odb``, its FF or SS
       SPEF, the libraries of its ``sta.tcl`` and the configuration's SDC
       (``PORT_CLOCK_SLOW`` set as sign-off sets it for the derivative
       top), func mode; SS at 800 ps from ``release14-auth_port_1250``
   * - the flow's timing of the derivative top's partition inputs
     - the flow's run target on copies of the final database with
       ``5_1_grt.sdc`` and either the flow's ``6_final.spef`` or sign-off's
       ``FF.spef``
   * - buffers by stage
     - the ``holdN`` names of each stage's DEF against the names that the
       traces found

What was not measured
---------------------

* No margin, memory clock or stitch was tried in a build, so none of the
  savings above is a measured count.
* The FF gain of an earlier memory clock is scaled from the insertion
  ratio; a tap built by a faster gate or lighter load can gain less at FF
  for the same SS move. The design review of the 1.25 GHz grade (case G-3)
  records 10.5 ps at FF for 47 ps at SS on an earlier tree.
* Memory figures rest on the fakeram's typical-only view with its 10%
  derate and are estimates.
* The session of the repair after the derivative top's clock leaf delay
  was not traced, so why it placed 168 buffers on pins that sign-off
  reads at +7.3 ps or more is open.
* The reference register's arrival in the flow's clock tree stage session
  was not read; only the stage's endpoint slacks were.
* The flat loss was measured at FF only, and at 888 ps only; the 1.25 GHz
  grade's flat check was not run again.
* The scan-hop figures come from the earlier analysis and were not run
  again for this record.
