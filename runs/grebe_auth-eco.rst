grebe_auth engineering change of release 1.1
============================================

Release 1.1 fixes one defect at the fabric reset by an engineering change
on the routed top of run 22. The RTL in ``rtl/`` stays at the freeze of
935e404. The change is the RTL patch ``eco/rtl.patch`` (commit efa4a82)
and the bench patch ``eco/tb.patch`` (commit 406f31f), which the Makefile
applies to a copy of the sources in ``build/eco/src``. The layout stage
``eco/patch.tcl`` draws it on spare cells in metal alone, and
``signoff/grebe_auth_eco.toml`` signs off the result against run 22 with
a ``[frozen]`` table. The changed top is called run 23 here. The partition
is run 10, untouched.

The defect, shown first
-----------------------

The AHB slave holds a ``KEY`` or ``INSTALL`` write two fabric cycles after
its data phase, so that a fabric reset that the master saw before the end
of the data phase reaches the slave and drops it. The reset synchronizer's
second stage falls at once, and its first retiming flop samples it. When
``fabric_rst_n`` falls in the setup window of the edge that ends the data
phase, a real flop may take it one edge late, and the synchronous reset
then comes one edge too late for the hold.

The bench patch adds ``+reset_late=1``: a fall of ``fabric_rst_n`` less
than 50 ps before a ``fabric_clk`` edge reaches the block's pin 10 ps after
that edge, which delays the first retiming flop by exactly one edge, while
the master and the checks keep the early fall. The ``KEY`` sweep gains a
point, and a new ``INSTALL`` sweep drives a junk word that names another
port's association. On the base RTL with the bench patch alone (``make
eco-bench-base``), the plain AHB run passed and both late runs failed with
12 misses each, 8 junk ``KEY`` words stored and 4 installs started by
junk::

   test=ahb                                                   PASS    2.2 s
   test=ahb,reset_late=1                                      FAIL    2.3 s
   test=ahb,reset_late=1,fabric_offset_ns=0.9                 FAIL    2.3 s

   MISS cycle 59083 (52465.354 ns): KEY0 pass 0: fabric reset 3.99 ns into the write
     (data phase, taken one edge late): read 6b9fd9b6, expected 31c5d9b8
     (old 31c5d9b8, written ce3a2647, junk 6b9fd9b6)
   MISS cycle 75914 (67411.354 ns): INSTALL port 0: fabric reset 3.99 ns into the write
     (taken one edge late): junk 0000010c started an install of port 1 assoc 12,
     its COUNTS read 00000000 00000000, expected 0000000600000000

The fix
-------

``reset_sync`` also gives its first retimed stage, and the AHB slave gates
the four key gates' enable and the install request with it. A reset taken
one edge late by that stage is then still in time for both. The price is
the fabric cycle after the data phase: a write whose reset falls in that
cycle, which the base always took, is now dropped unless the stage takes
the reset late. The interface gives the outcome of each cycle, and junk is
never stored and never starts an install. The committed bench of 935e404
required those writes to land, so the bench patch accepts a drop there and
still rejects junk.

On the patched sources every bench run and both late runs passed (``make
eco-bench``, 13 runs). Sign-off's function checks of
``grebe_auth_eco`` passed with 100% of lines and 99.5% of branches, and 29
of 30 mutants caught (18 of 20 in control logic); the survivors are the
three of the verification section.

The change on the routed top
----------------------------

Synthesis of the patched RTL (``make synth-grebe_auth_eco``) gives the
netlist that sign-off's ``equiv`` compares with. The layout stage does not
copy that netlist's cones: the change is two AND terms, which
``eco/patch.tcl`` finds by query in run 22's database and builds from
spares. It takes the first retimed stage in true polarity from the
inverter that already reads the scan flop's QN, finds the one term that
the four key gates' enable cells share (the held write's valid bit with
the fabric reset) and the term on A2 of the cell that sets the crossing's
request (the slave's start condition, checked to reach the slave's
``started`` flag too), and puts each behind the nearest unused spare
``AND2x2``::

   ECO: early reset from the inverter _19192_
   ECO: took spare_13_AND2x2_0 (AND2x2_ASAP7_75t_L) at 56.6, 9.2 um, 6.9 um from the loads
   ECO: 4 loads of _05931_ moved behind spare_13_AND2x2_0 onto eco_key_store_enable
   ECO: took spare_14_AND2x2_0 (AND2x2_ASAP7_75t_L) at 68.7, 11.3 um, 26.7 um from the loads
   ECO: 3 loads of _09872_ moved behind spare_14_AND2x2_0 onto eco_install_start
   ECO: 7 nets to reroute: _05931_ _09872_ _11640_ eco_install_start eco_key_store_enable spare_13_low spare_14_low

Incremental global routing and the router then drew the seven nets again
(two markers in the first pass, none after), and the stock flow's final
report and GDS merge ran on the result. The stage took 4 seconds, the
final report and merge 20.

The equivalence checker proved the routed netlist of run 23 equal to the
patched RTL (``make equiv-grebe_auth_eco-layout``), and found the base's
netlist different from it, as it must be (``make
equiv-grebe_auth_eco-base-bad``; excerpts in ``tools/logs``).

.. image:: ../doc/img/grebe_auth_eco.png
   :width: 640

*The top's west end after the change: spare cells in yellow, the rewired
nets in green.*

Sign-off of run 23
------------------

``signoff/grebe_auth_eco.toml`` includes the same limits as the top's own
configuration and adds the ``[frozen]`` table, with run 22's DEF as the
start and ports, pins, pin order, outline and base layers kept, and the
change's own goals: no cell added, removed, resized or moved, and at most
20 nets rerouted. ``except`` lists nothing, since nothing that the table
keeps changed. The first whole run passed every group but ``record``,
which had no row for the new configuration yet; a second whole run with
``--record`` wrote it::

   PASS  frozen       5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 195 of the die's 975 windows; --seed draws others
         note: 325861 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        8 of 8 items passed
   figures: ... synth_cells=10714 die_area_um2=92256 core_area_um2=91470 cell_area_um2=2722.2
     wire_length_um=2.5472e+05 power_mw=194.44 period_ns=0.888 setup_slack_ns=0.044158 hold_slack_ns=0.008427
     cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7

.. list-table::
   :header-rows: 1

   * - figure
     - run 22 (base)
     - run 23 (changed)
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 7
   * - sign-off setup, functional, SS, TT, FF (ps)
     - +44.2, +164.1, +226.8
     - +44.2, +165.1, +226.8
   * - sign-off hold, functional, SS, TT, FF (ps)
     - +10.8, +12.9, +8.4
     - +12.9, +12.9, +8.4
   * - flat setup at SS, hold at FF (ps)
     - +49.6, +3.4
     - +49.7, +3.4
   * - flat core skew at SS, TT, FF (ps, limit 100)
     - 52.3, 35.4, 35.1
     - 52.3, 35.4, 35.1
   * - static IR drop, VDD and VSS (share 2.1%)
     - 1.889%, 1.729%
     - 1.889%, 1.729%
   * - IR drop of both levels at 1.2 times, VDD and VSS (limit 3%)
     - 2.494%, 2.340%
     - 2.494%, 2.340%
   * - wire length (um), router violations
     - 254,633, 0
     - 254,720, 0
   * - synthesized cells
     - 10,635
     - 10,714 (the patched RTL)
   * - line and branch coverage, mutants caught (control)
     - 100%, 99.5%, 96.7% (90%)
     - 100%, 99.5%, 96.7% (90%)

The change's paths run on the fabric clock at 2 ns, so the worst slacks
did not move; hold at SS rose by 2.1 ps where the router redrew neighbours
of the touched nets. The own checks ran on partition run 10 and run 23
and passed: the netlist simulations (scan shift through all 60 chains and
the four-state reset run, on a netlist written from run 23's database),
flat timing and skew, ``make targets`` and ``make ir-total``. The first
``make ir-total`` read run 23's first report, whose verdict was FAIL on
``record`` alone, and failed on that verdict with the sums within 3%; run
again on the recorded reports of runs 10 and 23 (and of 22), it passed
with the same sums. The hand-off
views of the release (``make handoff``) are run 23's.

What was not checked
--------------------

* The late edge is modelled as a delay of one edge at the block's pin. A
  flop that stays metastable past one edge, and a late edge of the core
  reset's synchronizer, are not simulated.
* The change's cones were not copied from the patched netlist by a tool:
  the layout stage builds the two AND terms from spares by query, and the
  equivalence checks prove the result equal to the patched RTL.
* The DRC deck ran on one draw of 195 of the 975 windows, and its report
  does not name them.

The stage check at the 1.25 GHz grade
-------------------------------------

Release 1.2 signs off one layout at both grades, so a change needs a
sign-off configuration at each. ``signoff/grebe_auth_eco_1250.toml`` is
``grebe_auth_eco.toml`` with what ``grebe_auth_1250.toml`` changes: the
grade's limits, ``constraints/grebe_auth_1250.func.sdc`` in functional
mode and the partition's 800 ps sign-off report. Its design file is
written by ``make eco-sources`` into ``build/eco/grebe_auth_eco_1250.json``:
the change's own design file with the core clock of
``designs/grebe_auth_1250.json``, so that the bench runs at 800 ps on the
patched copy. ``signoff validate`` accepts the configuration. The rule
that writes the design file stops with "the clocks differ" when the
grade's file lists other clocks. Its command, run once by hand on a copy
of the grade's file without the fabric clock, stopped so.

``make eco-check`` now reads each result with both configurations. It ran
on a clone of f0588ff whose build folder held copies of top run 24 and
partition run 12, in 2 min 36 s. The test change moved input A of
``spare_12_NAND2x1_0`` to ``spare_12_high``::

   eco-check: retie, frozen check of grebe_auth_eco
   PASS  frozen       5 of 5 items passed, 45 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
   SIGNOFF PARTIAL grebe_auth_eco_retie (not signed off): 1 passed; not run: lock, design, ...
   eco-check: retie passed in grebe_auth_eco, 2 nets touched
   eco-check: retie, frozen check of grebe_auth_eco_1250
   PASS  frozen       5 of 5 items passed, 46 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2
   SIGNOFF PARTIAL grebe_auth_eco_1250_retie (not signed off): 1 passed; not run: lock, design, ...
   eco-check: retie passed in grebe_auth_eco_1250, 2 nets touched

The empty change gave run 24's DEF byte for byte, and its frozen check
ended at both grades as the check expects (``ERROR frozen ... frozen.start
is the final layout itself``, ``SIGNOFF FAIL``).

``make eco-check`` runs only the frozen group, which compares layouts and
reads alike at both grades. To see the grade's own inputs at work, the
test change's copy of the 1.25 GHz configuration was also run with
``--only slack`` and with ``--only design,bench``:

.. list-table::
   :header-rows: 1

   * - check of the test change
     - 1.125 GHz configuration
     - 1.25 GHz configuration
   * - frozen (ports, pins, pin order, outline, base layers)
     - pass, 5 of 5
     - pass, 5 of 5
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - 2
     - 2
   * - slack, setup at SS and hold at FF (ps)
     - not run
     - +19.3, +7.5 (42 of 42 items), as run 24
   * - design, bench
     - not run
     - pass, 14 and 16 items, every run at ``period_ns=0.8``, 80 Gb/s a port

What was not checked:

* No whole sign-off of either change configuration was run, since release
  1.2 has no change. The lock check is not applicable in a clone without
  ``../shared/lock``.
* ``grebe_auth_eco.toml`` names no partition report, so sign-off takes the
  partition's run from ``build/signoff`` by its name, which is the
  1.125 GHz run. The 1.25 GHz configuration must name the 800 ps run, as
  ``grebe_auth_1250.toml`` does. The power check, which reads it, was not
  run in either configuration.
