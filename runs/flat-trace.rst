Flat timing against sign-off at an output port
==============================================

On layout 14 of the 1.25 GHz grade (run record "Speed grade 1.25 GHz",
section "Top run 24": the top in ``build/grebe_auth_h`` on partition run
12's views), the flat timing summary at 800 ps set the top alone against
the top's sign-off report like this::

   top func SS   setup WNS  -2.0 ps TNS  -2.0 ps  1 failing, hold WNS 11.9 ps ...
   func  SS    setup at top     flat     13.2 ps, top alone     -2.0 ps ( +15.2), top sign-off     31.8 ps ( -18.6)

The two figures name different endpoints. The top alone is worst at the
output ``rx2_ready``, and sign-off's +31.8 ps is its worst setup of the
mode and corner, a clock gate's enable in the statistics band
(``g_west[0]...u_data_gate.u_icg/ENA``, launched by ``u_port0/rsp_valid``),
which the flat tool times at +31.5 ps. Sign-off's own line for
``rx2_ready`` reads +55.3 ps::

   slack  max  output setup  1  0.055282  rx2_ready  u_port2/rx_ready

So the same endpoint differs by 57.3 ps.

How it was reproduced
---------------------

Both figures were reproduced on copies of the layout's files in a build
folder, and no file of either run was written. A session of the router's
timer read what the flat tool's top-alone session reads (the netlist that
the flat tool wrote from the top's DEF, sign-off's SS parasitics, the
partition's slow view and ``constraints/grebe_auth_1250.func.sdc``) in the
same order, and gave -1.99 ps. An OpenROAD session read sign-off's
exported database, its SS parasitics, its libraries and the same SDC in
sign-off's order (parasitics before and after the constraints) and gave
+55.28 ps. The two tools then timed the same inputs:

.. list-table::
   :header-rows: 1

   * - item on the path to ``rx2_ready`` (SS, 800 ps)
     - flat tool, top alone
     - sign-off
   * - constraints
     - ``grebe_auth_1250.func.sdc``, sha256 07a34263
     - the same file
   * - parasitics, partition view
     - sign-off's ``SS.spef`` (f963655c), ``auth_port_slow.lib`` (e99bef2e)
     - the same files
   * - launch clock at ``u_port2/core_clk``
     - 247.70 ps
     - 247.78 ps
   * - view arc ``core_clk`` to ``rx_ready``, port buffer
     - 483.73 ps, 36.60 ps
     - 483.71 ps, 36.60 ps
   * - output delay and its reference pin
     - 444 ps, ``u_stats_bank[0].u_bank.second_bytes[15]$_DFFE_PP_/CLK``
     - the same register
   * - clock arrival at that pin, early and late
     - 430.80 and 494.85 ps
     - 430.87 and 494.94 ps
   * - arrival that the setup check takes
     - 430.80 ps, the early one
     - 494.94 ps, the late one
   * - clock reconvergence credit
     - +6.80 ps
     - 0.00 ps
   * - slack
     - -1.99 ps
     - +55.28 ps

The lines of the two reports that differ::

   flat tool:  430.80 1230.80   clock network delay (propagated)
                 6.80 1210.60   clock reconvergence pessimism
                -1.99           slack (VIOLATED)
   sign-off:   494.94 1294.94   ... second_bytes[15]$_DFFE_PP_/CLK
                 0.00 1267.94   clock reconvergence pessimism
                55.28           slack (MET)

The difference is the timer and nothing else. The flat tool's own netlist,
parasitics, view and SDC timed in OpenROAD give +55.28 ps, sign-off's
figure to the hundredth. The two timers differ only in how they time an
output delay that has a ``-reference_pin``. The router's timer takes the
reference register's clock as the capture clock: its early arrival for
setup and its late one for hold, with the common part of the two clock
paths credited. OpenROAD takes the arrival on the same side as the data
path (late for setup, early for hold) and gives no credit. At inputs, where
the reference pin launches the path, both take the late arrival for setup
and the early one for hold, and they agree:

.. list-table::
   :header-rows: 1

   * - check (SS, 800 ps)
     - flat tool
     - OpenROAD
   * - ``rx2_ready`` setup
     - -1.99 ps
     - +55.28 ps
   * - ``rx2_ready`` hold
     - +94.93 ps
     - +152.17 ps
   * - ``rx2_valid`` into ``u_port2``, setup
     - +94.00 ps
     - +93.97 ps
   * - ``rx2_valid`` into ``u_port2``, hold
     - +24.76 ps
     - +24.76 ps

Outcome
-------

Sign-off and the flat tool time the same constraint differently by design
of their timers, so nothing in ``flow/check`` was changed. At every output
budget the flat tool is the stricter one, by the reference register's
early-to-late spread (64.1 ps here) less the common-path credit. The
budget itself counts from the registers' mean arrival, which sign-off's
SDC procedure takes midway between early and late. At that midpoint
(462.9 ps) ``rx2_ready`` keeps about +23.2 ps in either tool, so sign-off
reads about half the spread more margin at an output than the
specification's budget gives, and the flat tool about half the spread
less. The release layouts show the same gap: on top run 24 at 800 ps
sign-off gives ``rx2_ready`` +69.7 ps and the flat tool's top alone +9.1
ps. The flat design's worst setup is an output too, timed by the same
rule against the reference register of the whole hierarchy: ``rx0_ready``
at +13.2 ps on layout 14, and ``rx2_ready`` at +25.6 ps on runs 12 and 24,
which is release 1.2's flat setup figure at 800 ps.

If you read a negative top-alone or flat line at an output port, look up
that endpoint in sign-off's ``timing/func/SS/sta.tsv`` before you treat it
as a miss. If a change leans on output margin, take the midpoint figure:
sign-off's slack less half the reference register's spread.

What was not checked
--------------------

* Only ``rx2_ready`` and ``rx2_valid`` at SS were traced. The other corners
  and the flat design, which has a reference register of its own, were
  not timed again.
* Neither tool's help says which arrival an output check takes. The rule
  above is what both did on these paths.
* The summary's comparison row sets each level's worst figure against
  sign-off's worst figure of the mode and corner, which can belong to
  different endpoints, as here. It was left as it is.

Flat hold at FF on release 1.3
==============================

On partition run 13 and top run 25, ``make flat-timing`` reads +2.0 ps of
hold at FF at a top endpoint, in both modes and at both grades, where the
top alone reads +7.1 ps and the top's sign-off +7.0 ps::

   func  FF    hold  at top     flat      2.0 ps, top alone      7.1 ps (  -5.1), top sign-off      7.0 ps (  -5.0)

The two sides of that line are different paths. The flat figure is the
scan input ``scan_in[50]`` into
``u_cdc_handshake.response_hold[92]$_DFF_P_/SI``. The top alone and
sign-off are worst at a register pair of the event band
(``g_west[3]...g_stage[1].data_held[0]`` to
``g_west[2]...g_stage[0].data_held[2]``, SI), which the flat design
times at +7.06 ps as well. On the scan input the flat run reads 17.0 ps
less than the top alone and sign-off, and all of it comes from the
register that the input delay counts from.

The path
--------

The flat session's report (FF, 888 ps constraints)::

   Startpoint: scan_in[50] (input port clocked by core_clk)
   Endpoint: u_cdc_handshake.response_hold[92]$_DFF_P_
      2.468   24.371 ^ clkbuf_1_1_0_core_clk/A (BUFx10_ASAP7_75t_L)
     14.464  115.379 ^ u_port3_clock_buf_1/Y (BUFx8_ASAP7_75t_L)
      8.166  123.545 ^ u_port3/clkbuf_0_core_clk/A (BUFx16f_ASAP7_75t_R)
     11.330  202.693 ^ u_port3/u_tag.u_icv_queue.g_entry[1].u_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
      3.534  245.172 ^ u_port3/u_tag.u_icv_queue.g_entry[1].value[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.000  245.172 v input external delay
     15.716  261.325 v port_buf_scan_in_50_/Y (BUFx4_ASAP7_75t_L)
     13.436  315.876 v hold1501/Y (BUFx4_ASAP7_75t_L)
      0.036  315.912 v u_cdc_handshake.response_hold[92]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
      0.680  300.504 ^ u_cdc_handshake.response_hold[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.000  308.504   clock uncertainty
      0.000  308.504   clock reconvergence pessimism
      5.410  313.915   library hold time
               1.997   slack (MET)

.. list-table::
   :header-rows: 1

   * - part of the path (FF)
     - flat
     - top alone
     - sign-off
   * - data path, ``scan_in[50]``, ``port_buf_scan_in_50_`` (BUFx4),
       ``hold1497`` to ``hold1500`` (BUFx2), ``hold1501`` (BUFx4), SI
     - 70.74 ps
     - 70.74 ps
     - 70.73 ps
   * - capture clock, late at CLK
     - 300.50 ps
     - 300.50 ps
     - 300.54 ps
   * - reference pin of the input delay
     - ``u_port3/u_tag.u_icv_queue.g_entry[1].value[5]$_DFF_P_/CLK``
     - ``g_west[0].u_event_band.g_valid.g_data.g_stage[0].data_held[16]$_DFF_P_/CLK``
     - the same bank, ``data_held[40]``
   * - registers it is chosen among, their mean arrival
     - 24,973 of all levels, 264.28 ps
     - 2,613 of the top, 280.52 ps
     - 2,609 of the top, 280.57 ps
   * - launch, early arrival at the reference
     - 245.17 ps
     - 262.20 ps
     - 262.26 ps
   * - clock reconvergence credit
     - 0
     - 0
     - 0
   * - hold slack
     - +2.00 ps
     - +19.03 ps
     - +19.06 ps

The capture clock runs down the top's tree through ``clkbuf_0_core_clk``,
``clkbuf_1_0_0`` to ``clkbuf_7_1__f`` and ``clkbuf_leaf_5_core_clk`` to the
gate ``u_cdc_handshake.u_response_gate.u_icg``, then ``clkbuf_0__03710_``,
``clkbuf_2_1__f__03710_`` and ``clkbuf_leaf_16__03710_``. The flat
reference leaves the top's tree at ``clkbuf_leaf_2_core_clk``, passes the
pin buffer ``u_port3_clock_buf_1`` and ``u_port3``'s ``core_clk`` pin, and
goes on through ``u_port3/clkbuf_0_core_clk``, ``clkbuf_3_5__f`` and
``clkbuf_leaf_7`` to the gate ``u_tag.u_icv_queue.g_entry[1].u_gate.u_icg``
and its two buffers. It shares only ``clkbuf_0_core_clk`` with the capture
path. The top alone's reference shares the top's tree down to
``clkbuf_6_0__f_core_clk`` and reaches its bank through
``clkbuf_leaf_7_core_clk`` and the bank's gate. Neither timer credits the
common part when the reference pin launches an input (3.0 ps flat and
22.6 ps top alone would be due), so it plays no part in the difference.

Cause
-----

The top's constraints count every core port budget from ``at_mean_arrival
core_clk``, the register nearest the mean clock arrival (midway between
early and late) of all registers in the session. The specification counts
port delays from the level's own registers (section "Constraints"), and
sign-off, the top alone and the hand-off SDC read the top with its
partitions as views, so they choose among the top's registers. The flat
check reads the same file on the whole hierarchy and so chooses among the
partitions' registers as well, as its load script says. At FF these lie
ahead of the top's:

.. list-table::
   :header-rows: 1

   * - registers (mean of early and late)
     - SS
     - TT
     - FF
   * - top, 2,613
     - 452.34 ps
     - 343.73 ps
     - 280.52 ps
   * - ``u_port0``, 5,590
     - 454.44 ps
     - 337.38 ps
     - 270.00 ps
   * - ``u_port1``
     - 444.88 ps
     - 328.34 ps
     - 262.35 ps
   * - ``u_port2`` and ``u_port3``
     - 443.18 and 443.24 ps
     - 325.41 and 325.47 ps
     - 258.57 and 258.62 ps
   * - all 24,973
     - 447.05 ps
     - 330.68 ps
     - 264.28 ps

The mean falls 16.2 ps at FF. The chosen register is also 1.6 ps wider
between early and late (38.2 against 36.6 ps), so its early arrival falls
17.0 ps and its late one 15.4 ps. Every core input's hold loses the
first figure in the flat run. The output checks move too, by these
figures and by another reconvergence credit. Nothing else differs on this
path. The data path and the capture clock agree between flat and top
alone to 0.001 ps, so the parasitics across the boundary and the derates
are alike, and the path passes no data pin of a partition, so the fast
view's arcs do not enter it.

.. list-table::
   :header-rows: 1

   * - corner
     - reference's early arrival, flat and top alone
     - slack flat
     - slack top alone
     - slack sign-off
   * - SS
     - 416.36 ps (``u_cdc_handshake.response_hold[82]``), 421.57 ps
     - +55.58 ps
     - +60.79 ps
     - +60.77 ps
   * - TT
     - 306.52 ps (``u_port3``), 320.71 ps
     - +18.66 ps
     - +32.85 ps
     - +32.99 ps
   * - FF
     - 245.17 ps (``u_port3``), 262.20 ps
     - +2.00 ps
     - +19.03 ps
     - +19.06 ps

At SS and TT the scan input keeps more than the top's worst path, so
there the summary's line agrees with the top alone.

Why the partitions' registers are early
---------------------------------------

The top's tree aims each partition's registers at the top's mean, from
the pin arrival that the top times on the view and the latency in
``auth_port_fast.clock`` and ``auth_port_slow.clock``. By that model
``u_port3``'s registers already sit 15.3 ps ahead of the top's mean at FF
and 5.2 ps behind it at SS, since the pin chains trade one corner against
the other. Flat timing puts them earlier still:

.. list-table::
   :header-rows: 1

   * - ``u_port3`` registers, midway
     - FF
     - SS
   * - pin arrival in the top alone
     - 126.23 ps
     - 210.34 ps
   * - latency in the ``.clock`` file
     - 139.0 ps
     - 247.2 ps
   * - model, pin plus latency
     - 265.2 ps
     - 457.5 ps
   * - flat timing
     - 258.6 ps
     - 443.2 ps
   * - flat less model
     - -6.6 ps
     - -14.3 ps

Inside the partition, from its first clock buffer on, flat timing and the
partition alone agree within 0.5 ps. Most of the gap lies between the pin
and ``u_port3/clkbuf_0_core_clk/A``. Timed alone with BUFx6f on
``core_clk``, as the latency files are measured, that stretch takes
11.3 ps at FF and 16.1 ps at SS. Flat, it takes 5.6 and 4.9 ps after the
pin arrival that the top alone reads. The rest, 1.5 and 3.4 ps, lies
between the ``.clock`` files and the same measurement on sign-off's
parasitics.

With sign-off's reference
-------------------------

The flat check was run again with ``flow/check/flat_timing.tcl`` as it
stands, on scratch copies of the SDC in which the core budgets name
sign-off's reference register of the corner
(``g_west[2]...g_stage[2].data_held[26]`` at SS, ``data_held[20]`` at TT,
``g_west[0]...g_stage[0].data_held[40]`` at FF):

.. list-table::
   :header-rows: 1

   * - figure
     - flat, as released
     - flat, sign-off's reference
     - level alone
     - level's sign-off
   * - hold at the top, FF, functional and shift
     - +2.0 ps
     - +6.9 ps
     - +7.1 ps
     - +7.0 ps
   * - hold at the top, SS and TT
     - +24.7 and +13.1 ps
     - +24.7 and +13.1 ps
     - +24.7 and +13.1 ps
     - +22.8 and +13.2 ps
   * - hold in ``u_port0``, SS and TT
     - +23.5 and +14.5 ps
     - +28.3 and +18.1 ps
     - +28.3 and +18.1 ps
     - +28.3 and +18.1 ps
   * - hold in each partition, FF
     - +7.4 ps
     - +7.4 ps
     - +7.4 ps
     - +7.5 ps
   * - hold across the boundary, SS, TT and FF
     - +23.5, +14.5 and +9.0 ps
     - +28.7, +26.8 and +6.9 ps
     - not reported
     - not reported
   * - setup at the top, FF
     - +236.4 ps
     - +261.3 ps
     - +255.5 ps
     - +243.6 ps

With one reference, flat timing and the partition alone agree at every
partition endpoint at all three corners. The released summary's hold
losses inside ``u_port0`` at SS and TT (-4.8 and -3.6 ps) are the same
effect as the top's, on the input ``rx0_bytes[1]`` into
``u_port0/u_fetch.byte_count[1]``.

At FF the worst top hold is then the output ``tx3_data[103]``, launched by
``u_port3/u_egress.tx_data[103]$_DFF_P_``. There the partition's real
path reaches the port buffer 4.6 ps sooner than the fast view's arc from
``core_clk`` to ``tx_data[103]`` (175.86 ps) does in the top alone::

   flat:       284.628 ^ u_port3/output415/Y
               289.993 ^ port_buf_tx3_data_103_/A
                 6.893   slack (MET)
   top alone:  294.315 ^ u_port3/tx_data[103] (auth_port)
               294.634 ^ port_buf_tx3_data_103_/A
                11.836   slack (MET)

Sign-off reads +45.4 ps at that output, because OpenROAD takes the
reference's early arrival for an output's hold (see "Flat timing against
sign-off at an output port" above).

Outcome
-------

Release 1.3's hold margin need not change for this path. Counted from the
register that the specification names, the path keeps +19.0 ps flat, and
the flat design's worst top hold is +6.9 ps, at an output that sign-off
times at +45.4 ps. The +2.0 ps line and its "(-5.1)" measure the choice of
reference, not a loss at the top.

The flow should change in one place, which is left to the owner of
``flow/check``. The flat session should take each clock's reference
register from the top (sign-off's ``reference`` line in
``timing/MODE/CORNER/sta.tsv``, or the top-alone session) instead of choosing
it among all registers, and the summary should name that register and the
endpoint of each figure. Until then, if you read a top hold line of the
flat summary, look up its endpoint in sign-off's ``sta.tsv`` and check the
reference first.

The specification must record two decisions. First, which registers "the
level's own registers" are at the top. Sign-off and the hand-off SDC take
the top's leaf registers outside the partitions, while the integration
notes ("Port timing") speak of the registers on port paths, many of which
are partition registers. Second, the partition's hold margin (section
"Hold margin and hold classes") adds 5.7 ps of "flat hold at the top below
the partition alone" from runs 12 and 24. On runs 13 and 25 the matching
figure is this scan input, timed from a partition register, and no
partition repair reaches it. With one reference the partition's own
endpoints read the same flat and alone at all three corners (+7.4 ps at
FF). The term should be derived again or dropped.

For the narrow-slot derivative, whose top tree is balanced to the same
``.clock`` files, expect the partitions' registers about 6.6 ps (FF) and
14.3 ps (SS) earlier than the model places them, and a fast view that
reads an output's hold about 5 ps better than flat timing.

How it was traced
-----------------

Each session of the router's timer sourced ``flow/check/flat_load.tcl``
with the inputs of the released flat run (the netlists in ``build/flat``,
the parasitics of sign-off's ``--record`` runs of partition run 13 and top
run 25, and the libraries and partition view of the corner) and then ran
``report_checks``, ``report_arrival`` and ``at_mean_arrival``. It gave the
released figure on the path to the hundredth (+2.00 ps). An
OpenROAD session on sign-off's exported database, libraries and FF
parasitics gave +19.055 ps on the path, sign-off's own figure. The
partition was also timed alone with BUFx6f on ``core_clk`` to compare its
latency with the ``.clock`` files. Every session ran on two pinned
threads, outside the repository, and no file under ``build`` was written.

The flat check
--------------

Commit ae2d60b changed the flat check as this trace suggests. The top
session writes the reference register of each clock that the top's
constraints take with ``at_mean_arrival``, and the flat session of the
same mode and corner reads its constraints with those registers in place
of the mean. On runs 13 and 25 at 888 ps and FF, ``make flat-timing`` then
reads::

   func  FF    hold  at top     flat      6.9 ps, top alone      7.1 ps (  -0.1), top sign-off      7.0 ps (  -0.1)
   func  FF    setup at top     flat    261.2 ps, top alone    255.5 ps (  +5.7), top sign-off    243.6 ps ( +17.6)

``make flat-bad`` shows the flat session failing on a reference register
that the flat design lacks and on a missing reference file.

What was not checked
--------------------

* The path was traced in functional mode. Shift mode was timed again at
  FF only, with sign-off's reference. The 1.25 GHz grade reads +2.0 ps at
  the same endpoint and its SDC takes its reference the same way, but it
  was not timed again.
* Runs 12 and 24, whose +5.3 ps feeds the margin term above, were not
  traced.
* Why the stretch from the pin to the first clock buffer takes longer
  alone than flat (the driving cell's slew or its resistance against the
  wire) was not traced.
* The router's timer counts the four memories at the top (and six in each
  partition) among the registers, and sign-off does not. This moves the
  top's mean by 0.05 ps and was left as it is.
* The view's arc at ``tx_data[103]`` was compared on this one output. The
  other outputs were not compared flat against the view.
