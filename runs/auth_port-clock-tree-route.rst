auth_port clock tree and routing
================================

These runs took the partition from placement through the clock tree,
global and detailed routing to the final database and GDS. The netlist was
the synthesis of the committed RTL at 746fb53 (29,362 cells, 5,532
registers), copied to ``build/auth_port/netlist_746fb53/synth.v`` and given
to make as ``AUTH_PORT_NETLIST``, because the shared working tree held RTL
edits that were not committed. Every run used 6 threads pinned to cores 9
to 14. The memories have a typical view only, so every figure that involves
them is an estimate.

The command was::

   make AUTH_PORT_NETLIST=$PWD/build/auth_port/netlist_746fb53/synth.v \
     place-auth_port cts-auth_port groute-auth_port route-auth_port final-auth_port

From the floorplan to the GDS it took about 90 s, of which the clock tree
step with the memory clock search took 25 s and detailed routing 5 s.

Memory clocks
-------------

The plan hangs the memory clock pins ahead of the registers, so that skew
and not delay cells meets most of their 50 ps hold. Four schemes were
tried on the clock tree step, each judged by the memories' lead over the
earliest register at the slow corner (20 to 30 ps wanted) and at the fast
corner.

.. list-table::
   :header-rows: 1

   * - scheme
     - outcome
   * - clock pins taken off before the tree, then joined to a tree net
     - best lead 14.5 ps (``u_power[0]``). The pin sits at the top of the
       macro, and the wire from any tap made it late.
   * - as above, with a buffer at the pin fed from a tap
     - best lead 0.9 ps, the wire from the tap being as long
   * - as above, with the buffer beside the tap
     - all six 22 to 28 ps ahead at the slow corner but -14 to +4 ps at the
       fast one. After the floorplan change below, two fell short.
   * - as above, with the buffer also tried half or three quarters of the
       way to the pin
     - taps on leaf nets slowed their own registers, and the register
       spread grew from 16 to 40 ps
   * - two buffers in a chain from the tap
     - two of six in the window
   * - memories left in the tree, then moved up their own branch
     - kept, see below

The router's tree builder balances the memories with the registers (all six
between 275 and 289 ps against registers from 272 to 288 ps, run without
any hook), so the kept scheme lets it build the tree with them and then
gives each memory a buffer of its own, fed from a level further up its own
branch. Every level, three sizes and three places are timed, a try that
slows the branch by more than 3 ps is refused, and after legalization the
level and size are chosen again among eight sizes.

.. list-table::
   :header-rows: 1

   * - memory
     - lead at slow, clock tree step (ps)
     - lead at slow, extracted (ps)
     - lead at fast, extracted (ps)
   * - ``u_power[0]``
     - 12.8
     - 19.2
     - -2.5
   * - ``u_power[1]``
     - 17.0
     - 21.8
     - -0.7
   * - ``u_power[2]``
     - 25.3
     - 27.5
     - 9.4
   * - ``u_power[3]``
     - 29.6
     - 35.4
     - 7.9
   * - ``u_seqcnt``
     - 20.1
     - 23.2
     - 6.1
   * - ``u_window``
     - 24.0
     - 27.7
     - 3.9

On the extracted layout the registers arrive from 257.9 to 276.6 ps at the
slow corner (18.7 ps) and from 118.3 to 137.3 ps at the fast one (19.0 ps).
From the earliest memory pin to the latest register is 54.1 ps at the slow
corner and 28.4 ps at the fast one, inside the partition's 55 ps of the skew
budget. ``u_power[3]`` leads by 35.4 ps at the slow corner, 5.4 ps over its
share, and ``u_power[0]`` by 19.2 ps. The leads shrink at the fast corner,
where the wire to the pin keeps its delay while the cells speed up, so
there the memories gain little hold from skew.

Hold cells
----------

The final database holds 3,893 hold cells. Counted by the pin that each
one feeds, they serve:

.. list-table::
   :header-rows: 1

   * - pin
     - hold cells
   * - scan input (``SI``), shift paths between neighbouring flops
     - 1,891
   * - scan enable (``SE``)
     - 889
   * - buffer inputs (``A``), mostly of the scan enable tree
     - 574
   * - data (``D``)
     - 514
   * - memory inputs
     - 5
   * - other
     - 46

The plan feared thousands of delay cells at the memory inputs, and there
are 5. The scan enable cells come from the functional constraints, which
give ``scan_en`` an input delay of 0 from an ideal clock edge, so once the
clock is propagated its hold check asks for about 280 ps on every path to
an ``SE`` pin. That is listed as open below.

Floorplan changes on the way
----------------------------

Global routing first overflowed 35 tracks on 35 gcell edges in a column at
x = 70 to 72 um, the east edge of ``u_power[1]``. The read data of
``u_power[1]`` had its sinks at x = 29 to 55 um, the lane 1 registers in
the west channel, while its pins faced the centre channel::

   u_power\[1\].u_sram.u_macro: 128 rd_out sinks, x 10/50/90% = 28.7 36.2 54.6

``u_power[1]`` and ``u_window`` swapped columns, so that ``u_power[1]``
faces the west channel and the window the centre one. The sinks then sat
at the pin edges (x = 34 to 36 um), the route estimate's overflow fell from
45 to 27 tracks and its wire from 338,253 to 329,264 um.

Detailed routing then left 2 markers and its check 660 more, all M4
spacing between the backs of abutting pairs::

   violation type: Metal Spacing
   	srcs: net:VSS inst:u_window.u_macro
   	bbox = (55.8220, 21.6000) - (55.8900, 21.6960) on Layer M4

The backs now stand 0.108 um apart, and detailed routing ends with 0
markers. The channels lost 14.2 um2 of rows, so the start utilization
reads 52.1%.

Results
-------

Timing is from the flow's own reports (``make cts-auth_port``, ``make
groute-auth_port`` and ``make final-auth_port``), at both corners with
the constraints' 5% derate. The last column is the same layout in
``signoff run signoff/auth_port.toml --only slack,electrical,clocks --out
build/signoff/port-final1``, which ended ``SIGNOFF PARTIAL`` with all three
groups passed in 4 min 50 s.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree
     - global route
     - final (extracted)
     - sign-off
   * - setup WNS (ps)
     - +37.02
     - -2.67
     - -0.72
     - +2.94
     - +16.5
   * - setup TNS (ps)
     - 0
     - -2.67
     - -0.72
     - 0
     - not read
   * - hold WNS (ps)
     - -1.82 (ideal clock)
     - +9.48
     - +5.29
     - +0.05
     - +2.2
   * - standard cells
     - 33,177
     - 36,111
     - 37,091
     - 37,091
     -
   * - utilization over the rows
     - 58.1%
     - 61.7%
     - 62.7%
     - 62.7%
     -
   * - SLVT share of the cells
     - 2.5%
     - 2.4%
     - 3.0%
     - 3.0%
     -
   * - global route overflow (tracks)
     -
     -
     - 1, on 1 gcell edge, with free tracks
     -
     -
   * - router markers
     -
     -
     -
     - 0
     -

The worst setup path at the clock tree and global route steps is a scan
output against the test ports' 735 ps budget (``u_replay.behind_low[1]`` to
``scan_out[9]`` at first), so the functional paths met throughout.

Sign-off groups
---------------

The sign-off command was run group by group on this layout, one run at a
time, with a configuration in the build folder. It differs from
``signoff/auth_port.toml`` in two lines: it includes the port budgets of
``constraints/auth_port.ports.toml``, and its ``synth`` file is the netlist
that the layout was built from. The GDS and DEF were the same in every run
(checked by their MD5 sums).

.. list-table::
   :header-rows: 1

   * - groups
     - result
     - time
   * - ``slack``, ``electrical``, ``clocks``
     - pass: setup slack +16.5 ps, hold slack +2.2 ps
     - 4 min 50 s
   * - ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``,
       ``corners``, ``parasitics``, ``equiv``, ``structure``
     - pass, ``antenna`` not applicable, ``structure`` failed
     - 3 min 12 s
   * - ``drc``, ``lvs``
     - pass
     - 4 min 52 s

``structure`` failed on one item that belongs to the RTL and not to the
layout::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

``drc`` ran the deck on 38 of the die's 187 windows, and set aside 24,948
markers in 11 rules that stock blocks break too. ``lvs`` has no deck for
ASAP7 and traced the metal to the cells' pins. The early check
(``--early build/auth_port/ci/results/3_3_place_gp.def``) failed ``sdc`` on
every port with ``signoff/auth_port.toml`` as committed, and passed every
group that it runs with the port budgets included.

Not run
-------

The function groups, ``power``, ``ir`` and the project groups were not
run on this layout by the time of this record. The global route still
exceeds its adjusted capacity by 1 track on 1 gcell edge, where real tracks
are free, and detailed routing was started with it. The flat skew through
the hierarchy is the top's to measure.
