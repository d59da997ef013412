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
