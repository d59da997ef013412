grebe_auth_narrow clock skew
============================

The narrow-slot top had passed sign-off with one clock leaf delay
(run record "grebe_auth_narrow to sign-off"), but flat skew on its
sign-off parasitics put the top's registers 22.8 ps outside the
partitions' register window at TT, against a share of 20 ps::

   Flat skew TT: top registers 363.0 to 406.4 ps (spread 43.4), memories 361.9 to 371.9 ps
   Flat skew TT: top registers 12.0 ps before and 10.8 ps after the partitions' registers
   Flat skew TT: earliest ... latest u_stats_arbiter.g_queue[1].head_bank_held[0]$_DFF_P_/CLK at 406.4 ps

This record finds the cause, changes the leaf delay in
``route_hold.tcl`` and signs the rebuilt top off again. Every run used 4
threads pinned to cores 4 to 7.

Ends of the top's registers
---------------------------

The top's register clock arrivals were dumped by leaf, with the path
back to the clock port, on the final DEF and sign-off's SPEF at SS, TT
and FF, in a scratch timing session that is not part of the project. At every corner the earliest registers were leaves that the step
had left alone, on the east branch near the clock entry
(``clkbuf_leaf_62_core_clk`` at x = 650 um, 363.0 ps at TT, then the
leaves of ``_03721_`` and ``_03698_`` at x = 490 to 815 um). The latest
were of two kinds: west-column leaves that the step had delayed
(``clkbuf_leaf_26_core_clk`` at x = 4 um, 381.4 ps at its driver and
405.7 ps behind its delay buffer at TT), and undelayed gated leaves in
the same column, such as the statistics arbiter's queue entries (up to
404.9 ps).

The delayed west leaves had not been early. The router session's own
extraction, which the step timed on, put the west trunk too early
against sign-off's, by more each stage along it:

.. list-table::
   :header-rows: 1

   * - trunk buffer (x, um)
     - sign-off's extraction, SS (ps)
     - router session's extraction, SS (ps)
   * - ``clkbuf_7_1_0_core_clk`` (169)
     - 256.8
     - 250.0
   * - ``clkbuf_8_2__f_core_clk`` (108)
     - 299.2
     - 289.8
   * - ``clkbuf_9_3__f_core_clk`` (219)
     - 346.2
     - 334.8
   * - ``clkbuf_9_4_0_core_clk`` (708, east)
     - 299.3
     - 300.6

Over all registers the session's extraction was 1.1 to 15.8 ps early at
SS, most on the west branch. Its median was therefore low, so that the
west leaves looked 10 to 12 ps early and the east leaves near the clock
entry looked on time. The open tool's extraction of the same DEF, with
the platform's via resistance on the cut layers, gave sign-off's SPEF
line for line.

Fix
---

``route_hold.tcl`` now has the open tool extract the routed wires
whenever ``ROUTE_OPEN_EXTRACTION`` is 1 (``clock_extract.tcl``, on a DEF
that the session writes), for the leaf delay, its hold repair and the
partition input check. The leaf delay takes the latest top register as
its reference instead of the median, since that register is the end
that no delay can move: a leaf gets one ``BUFx4`` when one of its
registers is more than 30 ps (slow) or 24 ps (fast) ahead of the latest
(``CLOCK_LEAF_BALANCE = 30 24``). A buffer adds 25 to 47 ps at SS by
its load, so a leaf that far ahead lands near the latest after it. The
strip keeps both settings off (0), and ``make final-grebe_auth`` still
gives run 25's DEF (MD5 dfe35ba7d80992336c61b0697116791c).

``clock_extract.tcl`` stops when the platform's RC file gives no via
resistance, since an extraction without it is no longer sign-off's. On a
copy of that file without its ``-via`` lines it exited 1 with ``No via
resistance in .../setRC.tcl`` and wrote no SPEF, and ``route_hold.tcl``
fails its stage whenever the open tool exits with an error.

The flow's step reported::

   Clock leaves: latest top register at 519.0 ps (slow), 290.4 ps (fast)
   Clock leaves: 38 of 168 leaves delayed
   Clock leaves: hold repaired with 423 buffers
   Route hold: 0 partition inputs below 10 ps after repair

The latest register equals sign-off's latest undelayed register at SS
and FF (519.0 and 290.4 ps). ``make final-grebe_auth_narrow`` took
3 min 16 s in a trial folder and gave the same final DEF there and in
``build/grebe_auth_narrow`` (MD5 82e2f797ac29fc815cfcd9b1f5534fc7).
Before sign-off, the open tool's extraction of that DEF put the top's
registers 6.7, 12.6 and 14.3 ps (SS, TT, FF) outside the old layout's
partition windows.

Results
-------

``signoff run signoff/grebe_auth_narrow.toml -j 4 --record --out
build/signoff/grebe_auth_narrow`` passed every check in 40 min and wrote
the figures of ``grebe_auth_narrow`` into ``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed, 2357 s
           note: the deck ran on 205 of the die's 1023 windows; --seed draws others
   figures: ... power_mw=167.71 period_ns=0.888 setup_slack_ns=0.040662 hold_slack_ns=0.010004 ...
   SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Then ``make flat-skew PRODUCT=narrow FLAT_CPUS=4-5`` passed at every
corner on its parasitics::

   skew SS  core  64.2 ps (limit 100), registers 38.3, memories ahead 25.9, ... top outside  6.7, fabric 2.0, pass
   skew TT  core  44.4 ps (limit 100), registers 33.2, memories ahead 11.2, ... top outside 12.6, fabric 3.9, pass
   skew FF  core  42.0 ps (limit 100), registers 36.7, memories ahead  5.3, ... top outside 14.2, fabric 4.8, pass

``make flat-timing PRODUCT=narrow FLAT_CPUS=4-5`` passed both modes at
every corner (func: setup +41.2 ps at SS, hold +8.9 ps at FF), and
``make ir-total PRODUCT=narrow`` passed with 1.520% on VDD and 2.556% on
VSS at 1.2 times the power, against 3%, as before. ``make
abstract-grebe_auth_narrow`` wrote the top's views of the new layout
again.

.. list-table::
   :header-rows: 1

   * - figure
     - before (DEF 0775244e)
     - after (DEF 82e2f797)
   * - leaves delayed
     - 45 of 168
     - 38 of 168
   * - hold buffers from repair (after the leaf delay)
     - 3,045 (739)
     - 2,729 (423)
   * - top registers outside the partitions' window, SS/TT/FF (ps, share 20)
     - 11.8 / 22.8 / 16.2
     - 6.7 / 12.6 / 14.2
   * - top registers' own spread, SS/TT/FF (ps)
     - 43.4 / 43.4 / 38.7
     - 38.3 / 33.2 / 32.9
   * - memories ahead of the earliest register, SS/TT/FF (ps, share 30)
     - 20.8 / 2.4 / 4.3
     - 25.9 / 11.2 / 5.3
   * - all core clock pins, SS/TT/FF (ps, limit 100)
     - 64.2 / 45.9 / 43.0
     - 64.2 / 44.4 / 42.0
   * - sign-off setup WNS (ps)
     - +18.4
     - +40.7
   * - sign-off hold WNS (ps)
     - +10.1
     - +10.0
   * - flat timing, worst setup and hold (ps)
     - +18.9 (SS), +8.3 (FF)
     - +41.2 (SS), +8.9 (FF)
   * - flow's final timing, setup and hold (ps)
     - +29.5, +10.2
     - +29.5, +9.7
   * - sign-off power in the traffic window (mW), IR drop
     - 167.73, 1.94%
     - 167.71, 1.94%

At TT the top's registers now run from 371.7 to 404.9 ps. The latest is
an undelayed register of ``g_west[0]``'s event band in the logic column,
9.3 ps after the partitions' latest register, and the earliest lies
3.3 ps before their earliest. At SS a delayed band stage
(``g_west[3]`` stage 2, 527.5 ps) ends 8.5 ps after the latest undelayed
register and 1.1 ps after the partitions' window.

The worst setup path in sign-off is still ``rx3_valid`` into
``u_port3`` at SS. Before, it carried a second hold buffer
(``hold15639``, 22.1 ps) from the repair after the leaf delay. Now it
carries one, which gives back 22.3 ps.

.. image:: ../doc/img/grebe_auth_narrow_final_place.png
   :width: 100%

What failed or was not checked
------------------------------

The leaf delay is one ``BUFx4`` whatever the leaf's lead, so a delayed
leaf can land anywhere in the 30 ps band under the latest register, and
at SS one ends 8.5 ps after it. A size chosen per leaf was not tried.
The west column's gated leaves, which set the late end at TT and FF,
were not made faster: at FF they stand 14.2 ps after the partitions'
window, which leaves that corner 5.8 ps under its share. The memories'
share at SS rose from 20.8 to 25.9 ps of its 30 ps, because the earliest
top register moved later while the banks stayed.

The DRC deck ran on 205 of the die's 1,023 windows, as sign-off draws
them. The flow's own final report still times on the router session's
extraction, so its figures above are not sign-off's.
