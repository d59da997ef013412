Constraints
-----------

Each level has one SDC file for each mode in ``constraints/``:
``grebe_auth.func.sdc``, ``grebe_auth.shift.sdc``, ``auth_port.func.sdc``
and ``auth_port.shift.sdc``. The 1.25 GHz grade adds a functional file of
each level, ``grebe_auth_1250.func.sdc`` and ``auth_port_1250.func.sdc``,
and shares the shift files. Times are in ps and capacitances in fF, the
units of the ASAP7 libraries. Each file sets its budgets at its head and
then gives the clocks, the margins, the mode's constants, the drive and
load of the ports, the port delays by interface, and last the exceptions.
Synthesis reads the 1.125 GHz grade's functional file of its level, the
layout flow reads the 1.25 GHz grade's, and each sign-off configuration
reads its grade's functional file and the shift file (see "Speed grade
1.25 GHz").

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - held by case analysis
   * - ``func``
     - ``core_clk``, 1.125 GHz grade
     - 888 ps
     - 27 ps
     - 8 ps
     - ``test_mode`` = 0
   * - ``func``
     - ``core_clk``, 1.25 GHz grade
     - 800 ps
     - 27 ps
     - 8 ps
     - ``test_mode`` = 0
   * - ``func``
     - ``fabric_clk`` (top), both grades
     - 2,000 ps
     - 60 ps
     - 8 ps
     -
   * - ``shift``
     - ``core_clk``, both grades
     - 10 ns
     - 27 ps
     - 8 ps
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``shift``
     - ``fabric_clk`` (top), both grades
     - 10 ns
     - 60 ps
     - 8 ps
     -

``scan_en`` is left free in the functional files. The layout flow reads
only those, so it times each path from a scan flop to the next flop's scan
input at the core period and repairs its hold, which the shift mode needs.
``scan_en`` itself is 0 through functional mode and 1 through shift, and
changes only between shift and capture under the slow test clock. It
therefore gets a bound from its pin to every scan flop and clock gate
instead of a port budget (see the exceptions). At the top it has no hold
check, because the interface lets it change only while both clocks are
stopped. Timed from the ideal clock edge, that check asked for about 275 ps
of delay ahead of every scan flop of the top, and the repair then broke the
one-period bound on those paths (runs 12 to 14, run record "grebe_auth
sign-off runs"). The partition has no such check either. Its layout had met
it, but with enough delay in its own tree that the flat path from the top's
pin to the partitions' scan flops missed the top's 888 ps bound.
``test_mode`` is held at 0 in functional mode and at 1 in shift mode, so
no path from it is timed in either. In shift mode it holds the synchronized
resets inactive.

Every cell and net is derated by 5%, early and late. The fakeram macros
have a typical view only, so their cell delays are derated by 10% instead.
The derates stand beside the uncertainty and are read by synthesis too.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output carries
5 fF, at both levels. At the partition these stand for the top's port
buffers and its short wires.

Port delays count from the mean clock arrival at the level's own
registers. At the top these are the top's leaf registers outside the
hardened partitions, the ones that sign-off of the top times, and the
project's flat check takes the same reference register from a session of
the top alone. Each file sources the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) after the clocks, the case analysis and the
loads, and takes ``at_mean_arrival`` of each clock. Before the clock tree
this gives the clock alone. After the tree you must source the file again
with ``clock_tree_built`` set to 1, so that the delays get their reference
pin.

The timer adds the reference register's derated arrival to a port delay
that names it, not its mean: one timer takes the late arrival into an
output's hold check and the early one into setup, sign-off's the other
way round, about 22 ps each side of the mean at FF on the tops. The
project's flat check therefore sets each such delay from the clock's edge,
moved by the reference register's mean arrival at its corner (midway
between early and late), so that it reads the budgets as they are
written (run record "Hold-buffer recovery sign-off", section "Flat
check's reference arrival").

Top port budgets
~~~~~~~~~~~~~~~~

These are the specification's limits, the same in both grades. Every
input has a minimum delay of 0 and every output a minimum of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` input
     - ``func`` output
     - ``shift``
   * - ``rx{p}_*``, ``mask{p}_*`` (south)
     - ``core_clk``
     - 355 ps
     - 444 ps (``rx{p}_ready``, ``mask{p}_ready``)
     - 3.0 ns
   * - ``tx{p}_*``, ``verdict{p}_*`` (north)
     - ``core_clk``
     -
     - 444 ps
     - 3.0 ns
   * - ``ahb_*`` (west)
     - ``fabric_clk``
     - 1,000 ps
     - 1,000 ps
     - 3.0 ns
   * - ``test_mode``
     - both
     - 355 ps
     -
     - 3.0 ns
   * - ``scan_en``
     - both
     - bound of 888 ps from the pin, see the exceptions
     -
     - 3.0 ns
   * - ``scan_in``, ``scan_out`` 0 to 57
     - ``core_clk``
     - 355 ps
     - 444 ps
     - 3.0 ns
   * - ``scan_in``, ``scan_out`` 58 and 59
     - ``fabric_clk``
     - 355 ps
     - 444 ps
     - 3.0 ns
   * - ``core_rst_n``, ``fabric_rst_n``
     - own domain
     - bound of 888 ps from the pin, see the exceptions
     -
     - the same

Nine inputs of the top reach no logic: ``ahb_burst[2:0]``,
``ahb_mastlock``, ``ahb_prot[3:0]`` and ``ahb_trans[0]``. The AHB slave
ignores burst type, protection and lock, and takes a transfer on
``ahb_trans[1]`` alone (interface, section "Top ports"). These ports keep
the input budget of the other ``ahb_*`` inputs, but with no load behind
them the static timer names each of them as an unconstrained endpoint.
You will therefore see the same nine in every mode and at every corner,
at the top alone and flat, and none in the partition. In the run of
``make flat-timing`` on the layouts of partition run 9 and top run 21,
each line of the summary for those two levels ends in
``9 unconstrained, pass``, and
each of their logs reads ``Flat timing: 9 unconstrained endpoints``. Flat
timing fails on an unconstrained endpoint only when the top alone does not
have it, and the top's sign-off configuration allows the nine as unread
inputs with this reason.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition has only ``core_clk``, and its port budgets are derived from
the top's floorplan, a die of 744 x 124 um with partitions of 166.4 x
106.9 um. The four partitions stand in a row along the top's south edge
with 4.3 um channels, flush with the east edge, and the bus band above them
is about 17 um tall. The ``rx`` and ``mask`` pins face the top's
south pins across the core margin, the ``tx`` and ``verdict`` pins reach
the top's north pins across the band, and the ``inst``, ``rsp`` and
``stat`` pins face the band stage registers. The scan chains enter and
leave each partition on its south edge, right over the top's scan pins of
that partition, so they take the ingress budgets. ``test_mode`` and
``scan_en`` enter each partition at its west edge. The farthest is
``u_port3``'s, 577 um from the top's west pins, taken as 580 um.

The parts were timed at the SS corner on the LVT libraries with the
platform's wire RC (static timer on small test netlists, no derate):

.. list-table::
   :header-rows: 1

   * - part
     - delay
   * - ``BUFx4_ASAP7_75t_L`` port buffer into 5 fF
     - 38 ps
   * - ``DFFHQNx1_ASAP7_75t_L`` clock to output
     - 47 ps
   * - repeated wire, ``BUFx12f_ASAP7_75t_L`` every 150 um of M7
     - 40 ps per 100 um (61 ps with ``BUFx4``)
   * - skew between the top's registers and a partition's registers
     - 20 ps, from the skew budget

A budget is the top's own budget plus the top's share of the path. The
partition must meet every budget in all four places, so each share is that
of the farthest partition.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - ``func``
     - top's share
   * - ``rx_*``, ``mask_valid``, ``mask_data``
     - in
     - 435 ps
     - 355 + 80: buffer 38, wire under 10, skew 20, reserve 12
   * - ``rx_ready``, ``mask_ready``
     - out
     - 525 ps
     - 444 + 80, as above
   * - ``tx_*``, ``verdict_*``
     - out
     - 525 ps
     - 444 + 80: buffer 38, 17 um across the band 10, skew 20, reserve 12
   * - ``inst_*``, ``stat_credit``, ``core_rst_n``
     - in
     - 200 ps
     - band register 47, 150 um of wire 60, skew 20, and 73 of reserve for
       the crowded band
   * - ``rsp_*``, ``stat_valid``, ``stat_zero``, ``stat_assoc``,
       ``stat_bytes``
     - out
     - 200 ps
     - 150 um of wire 60, band register setup 25, skew 20, and 95 of
       reserve
   * - ``scan_in``
     - in
     - 435 ps
     - as the ingress, from the top's south pins
   * - ``test_mode``
     - in
     - 645 ps
     - 355 + 290: buffer 38, 580 um of wire 232, skew 20
   * - ``scan_en``
     - in
     - bound of 595 ps from the pin
     - 290 of the top's 888, as above
   * - ``scan_out``
     - out
     - 525 ps
     - as the ingress, to the top's south pins

In shift mode every partition port has 3.3 ns, the top's 3.0 ns plus the
same 290 ps for the longest route. The 200 ps budgets of the band ports
assume that the top's last stage of each bus, the reset pipeline included,
is a register within 150 um of the partition's pins. Inside the partition
``scan_en`` has 595 ps from its pin to every scan flop and clock gate, of
which the scan flop's setup takes about 85 ps.

As a port budget, ``scan_en`` would have had 645 ps like the other test
ports, which leaves 131 ps for a tree to about 4,000 scan flops after the
setup time. The run record "auth_port placement trial", section "Scan
enable in functional mode", shows a miss of 51 ps on those paths after
repair, so the bound replaced the budget.

Partition port budgets at 1.25 GHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps its own budgets of 355 and 444 ps at 800 ps, so the
partition's budgets on the south and north edges are derived again from
the routed top instead of from the estimates above. On top run 23 the top's
path from a port to the partition pin is the port buffer and its wire,
28 ps at SS, and the first derivation gave the top 50 ps of each period:
405 ps in and 494 ps out. The tops built on those partitions showed what
the inputs take besides the buffer. On the layout built on the first
partition of release 1.2 (run record "Speed grade 1.25 GHz"), an ingress
path had 32 ps of SLVT port buffer, 17 ps of hold buffer and 26 ps by which
the partition's registers were clocked ahead of the top's mean arrival, and
missed by 0.5 ps. The inputs therefore keep the top's 80 ps of the
1.125 GHz grade, and the partition gets 435 ps in, its ingress paths
closing 30 ps shorter inside. The outputs keep 494 ps, since the top's
output paths from the partitions carry no hold buffer. The band ports
face the top's band registers, whose share does not scale with the clock,
and the test ports keep their shares of the 888 ps bound, which the grade
keeps.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - 1.125 GHz grade
     - 1.25 GHz grade
     - top's share at 1.25 GHz
   * - ``rx_*``, ``mask_valid``, ``mask_data``, ``scan_in``
     - in
     - 435 ps
     - 435 ps
     - 355 + 80
   * - ``rx_ready``, ``mask_ready``, ``scan_out``
     - out
     - 525 ps
     - 494 ps
     - 444 + 50
   * - ``tx_*``, ``verdict_*``
     - out
     - 525 ps
     - 494 ps
     - 444 + 50
   * - ``inst_*``, ``stat_credit``, ``core_rst_n``, ``rsp_*``,
       ``stat_valid``, ``stat_zero``, ``stat_assoc``, ``stat_bytes``
     - in, out
     - 200 ps
     - 200 ps
     - as at 1.125 GHz
   * - ``test_mode``
     - in
     - 645 ps
     - 645 ps
     - as at 1.125 GHz
   * - ``scan_en``
     - in
     - bound of 595 ps from the pin
     - bound of 595 ps from the pin
     - 290 of the 888 ps bound

``constraints/auth_port_1250.func.sdc`` and
``constraints/auth_port_1250.ports.toml`` hold the 1.25 GHz column. The
partition's layout flow reads the 1.25 GHz file, so its layout is built to
the tighter budgets and meets the 1.125 GHz ones with room. The inputs
that go straight to a partition pin get an SLVT port buffer at the top
(see "Speed grade 1.25 GHz", "Threshold voltage").

Exceptions
~~~~~~~~~~

Each exception has its reason written above it in the SDC file. There is
no multicycle path and no false path between registers of one clock.

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay 888 -ignore_clock_latency`` between ``core_clk`` and
       ``fabric_clk``, both ways, and ``set_false_path -hold`` between them
     - both
     - The clocks are asynchronous. Every crossing passes a two-flop
       synchronizer or is data held stable by the request and acknowledge
       handshake, so a path needs a bound on its skew, not a clock check.
       888 ps is below the two destination cycles that a synchronized
       request takes, 1.6 ns even at 800 ps, so both grades keep it.
   * - ``set_max_delay 888 -ignore_clock_latency`` from ``core_rst_n`` and
       ``fabric_rst_n``, with an input delay of 0, and
       ``set_false_path -hold`` from them
     - both
     - The resets are asserted asynchronously and released through
       ``reset_sync``, so they need no recovery or removal check at the
       port. The bound counts from the pin, and it holds the route to the
       synchronizer to 888 ps in both grades.
   * - ``set_max_delay -ignore_clock_latency`` from ``scan_en``, 888 ps at
       the top and 595 ps at the partition in both grades, with an input
       delay of 0
     - ``func``
     - ``scan_en`` is a mode pin that the functional clock never samples in
       a change, so it needs a bound on its tree rather than a port
       budget. The split gives the top 290 ps for its route to the
       farthest partition. The bound does not shrink at 800 ps, because
       both clocks stay stopped for at least 888 ps around a change in
       both grades.
   * - ``set_max_delay -ignore_clock_latency`` from ``scan_en`` to the
       partitions' ``scan_en`` pins, 888 ps less the partition's earliest
       memory clock latency at SS
     - ``func``, top
     - A partition's view gives its ``scan_en`` tree as a setup time
       against its clock pin, shorter than the tree by the clock latency
       of the endpoint that sets it. Since the memories are held off in
       shift, that endpoint is a memory enable. With this bound the view's
       setup time and the route share what is left of 888 ps, so route and
       tree stay within 888 ps at the memory enables. The top's 888 ps
       bound alone let them add up to 929 ps in flat timing. The
       constraints read the latency from the ``macros`` line (earliest
       late latency) of the partition's slow clock latency file, which the
       flow names in ``PORT_CLOCK_SLOW`` and which otherwise lies beside
       the partition's views under ``build/``. They stop with an error
       when the file has no such line. CI's early check of the top names
       the file of the partition that CI placed, since a clean clone has
       no routed views. Release 1.1 typed the latency as a
       constant of 249 ps, while its partition had 282.7 ps, so the bound
       was 33.7 ps looser than the rule. Partition run 12's file gives
       248.2 ps, so the bound is 639.8 ps, and top run 24 keeps +19.3 ps
       on it at SS. In release 1.3 partition run 13's file gives
       246.6 ps, so the bound is 641.4 ps, and top run 25 keeps +25.8 ps.
       Flat timing checks the whole path to every endpoint
       (run record "grebe_auth sign-off runs").
   * - ``set_false_path -hold`` from ``scan_en``
     - ``func``
     - ``scan_en`` changes only while both clocks are stopped (interface,
       test ports), so no clock edge races it. The scan shift simulation
       asserts this of its own stimulus.
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - both
     - They are the mode's constants, as in the table of modes.

The specification's limit on any ``set_max_delay`` is 888 ps in both
grades. Because a
bound from a port counts the port's input delay, the resets and
``scan_en`` have an input delay of 0: with the shift mode's 3.0 ns the
bound on the resets could not be met.

The constraints set no slew limit on clock paths, so the libraries' limits
apply and sign-off's clocks group judges clock-pin slew (60 ps at the
typical corner for ASAP7). The routed layouts read 27.1 ps in the
partition and 26.2 ps at the top.

Timing views
~~~~~~~~~~~~

The partition's timing views must not count the clock port's driving cell
into every arc, so you write them from a copy of the SDC without its
``set_driving_cell`` line. The line stands alone at the start of a line in
every file for this reason.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The partition's limits hold no port budgets. ``constraints/auth_port.ports.toml``
and, at 1.25 GHz, ``constraints/auth_port_1250.ports.toml`` give the
budgets of the tables above as ``[[timing.port]]`` entries, with
the driver ``BUFx4_ASAP7_75t_L`` and a load of 5 fF for every port. Each
partition configuration must include its grade's file beside the limits.
Without it sign-off's ``sdc`` check fails on every port. The top's
configuration needs an entry for the hardened ``auth_port``, or the early
check stops before it reads the SDC.

Open
~~~~

The top's ``scan_in`` and ``scan_out`` of the chains of ``u_port1`` to
``u_port3`` first stood on the west edge and missed their functional
budgets by up to 439 ps in the placement trial. Their pins now stand on the
south edge under each partition (design review, row D-3), and the
partition's derived budgets above follow from that. The figures of this
section still rest on the 166.4 x 106.9 um partition; the reshaped
partition of about 158.5 x 112 um moves the band ports' wires by a few
micrometres only.

What was run
~~~~~~~~~~~~

Every file was read by synthesis without a warning on its commands. The
static timer read each file on the synthesized netlists of the RTL at the
commit that added the partition's control logic, the top's with the
partition's netlist in place, and ``check_setup`` reported nothing.
``signoff run --early`` passed ``lock``, ``constrained``, ``exceptions`` and
``sdc`` in both modes on each level's synthesized netlist of that RTL, run
with scratch configurations that held the partition's budgets as above. At
the top, the partition had no Liberty yet, so paths into and out of it
were not judged. No figure here rests on a placed or routed layout.

The 1.25 GHz grade's files were read by the layout flows of both levels
and by CI's early checks of both grades. The whole sign-off of
``auth_port_1250`` on partition run 12 and of ``grebe_auth_1250`` on top
run 24 read them and passed, ``sdc`` and ``slack`` included, and so did
that of release 1.3 on partition run 13 and top run 25.
