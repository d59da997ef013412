auth_port_narrow sign-off
=========================

The layout of the floorplan run record (try 3) went to GDS with
``make final-auth_port_narrow`` and passed sign-off without a change:
``signoff run signoff/auth_port_narrow.toml -j 4 --out
build/signoff/auth_port_narrow``. The first run passed every check but
``record``, since ``runs/signoff.csv`` had no row for the configuration::

   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL auth_port_narrow (not signed off): 28 passed; failed: record

The same command with ``--record`` wrote the 15 figures and ended in
``SIGNOFF PASS auth_port_narrow: 28 passed``. The limits are those of the
derivative at 888 ps, with the partition's IR share of 0.4%. The memories
have a typical view only, so their paths and power are estimates.

No repair or change was needed after the floorplan, so there is no
before and after at this stage. The table sets the derivative against the
released strip (partition run 13), whose sign-off at 888 ps is the row
``auth_port`` of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13, strip
     - narrow slot
   * - die (um)
     - 158.868 x 110.7
     - 198.072 x 89.1
   * - setup slack at SS (sign-off, ns)
     - +0.109
     - +0.057, ``rx_valid`` to ``u_table.seq[7][19]``
   * - hold slack (sign-off, ns)
     - +0.0075
     - +0.0070 at FF, ``mask_data[102]`` to ``u_tag.u_mask_queue``
   * - setup WNS of the flow, extracted (ps)
     - not read here
     - +40.94, ``u_fetch.icv_sent`` to ``rx_ready``
   * - hold WNS of the flow, extracted (ps)
     - not read here
     - +8.44
   * - power in the traffic window (mW)
     - 34.57
     - 34.98 (18.65 of it macros, 2.68 clock)
   * - wire length (um)
     - 253,464
     - 287,290
   * - static IR drop, VDD and VSS
     - 0.23% VDD
     - 0.301% and 0.187% (at most 0.4%)
   * - router markers
     - 0
     - 0
   * - hold buffers
     - 3,213
     - 2,785

The worst VDD drop is 2.1 mV at the port buffer ``input298`` (130.1,
48.3 um), in the first row over ``u_seqcnt``, and the worst VSS drop
1.31 mV at the clock buffer ``clkbuf_4_4__f_core_clk`` (154.2, 41.6 um) in
channel 3. Both leave at least a quarter of the share. In the VDD map of
``make ir-maps PRODUCT=narrow`` the first row over ``u_seqcnt``, just above
its halo, reaches the peak along the whole macro, and away from that row
the worst VDD drop is 1.78 mV, at the clock buffers near (154.2, 41.9 um).
That row's rails are the ones to strengthen first if the share ever
tightens.

.. image:: ../doc/img/auth_port_narrow_ir_vdd.png
   :width: 100%

.. image:: ../doc/img/auth_port_narrow_ir_vss.png
   :width: 100%

The layout also passes the project's own checks that read the partition
alone:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-check-auth_port_narrow``
     - passed: registers 250.8 to 273.2 ps at SS (22.4 ps, share 25 ps),
       memories at most 20.1 ps ahead (share 30 ps), 42.5 ps in all
       (55 ps)
   * - ``make memory-report-auth_port_narrow``
     - memory setup in at least 147.1 ps, hold in at least 19.8 ps at FF
   * - ``make check-auth_port_narrow``
     - passed on the placement

The DRC deck runs on 36 of the die's 180 windows a draw. Sign-off's own
draw and three more (``--only drc --seed 2``, ``3`` and ``4``) passed,
each with only markers in the 11 or 12 rules that stock blocks break too,
which sign-off does not judge (26,988, 26,763, 29,382 and 27,799). The
draws may overlap, so some windows were never run.

The final views (``auth_port.lef``, slow, fast and typical Liberty and
``.clock`` files) were written with ``make abstract-auth_port_narrow``
into ``build/auth_port_narrow/results`` for the top.

.. image:: ../doc/img/auth_port_narrow_final.png
   :width: 100%
