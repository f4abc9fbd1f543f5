antenna_1: antenna diodes at the SRAM inputs
=============================================

``antenna_1`` builds every layout again from the RTL of commit e887e0e, with the flow of commit 52cec81 and the
sign-off configurations of commit 2926473. The base runs at 12 threads (``make final NUM_CORES=12``), its diode and
slew stages at 8, the other stages at the thread counts of their make rules (7). Timing is at the slow corner, from
the extraction. Up to the recovery round the base repeats ``repair_4`` exactly (route -1.069 ns, repair rounds
+0.004 and -0.010 ns, ECO round +0.115 ns, recovery +0.091274 ns, hold +0.032700 ns, 713,897 um2).

Cause
-----

``check_antennas`` knows of an SRAM only its LEF's figures, not the wires inside it, and the kit's rule counts a
driver's diffusion only from the lowest metal that joins it to the gate. On the layouts of ``repair_4`` the net of
``A_ADDR[7]`` of ``u_state_way0`` (``net7621``) read 249 on Metal4 against 200 in the GDS, with the SRAM's own wires,
while ``check_antennas`` passed; every revision carried it.

Fix
---

A stage after the recovery round puts an ``sg13g2_antennanp`` on the net of each SRAM input that logic drives, beside
its pin (specification, Antenna diodes at the SRAMs). A second stage buffers the SRAM inputs whose slew the diodes took
over 0.55 ns. The later stages that change nets add a diode only where an SRAM input has none within 100 um.

Base flow lines::

   flow: 847 diodes added
   flow: 42488 cells held in place
   flow: 499 nets to route again
   flow: 7 antenna violations
   flow: 1 antenna violations
   flow: 0 antenna violations
   flow: macro diodes: 866 SRAM inputs that logic drives, 1252 diodes in all, 0 inputs without a diode within reach
   flow: diodes extracted: setup 0.095 ns, hold 0.018 ns
   flow: 3 SRAM input nets buffered
   flow: 8 macro diodes added
   flow: 8 nets to route again
   flow: 0 antenna violations
   flow: final extracted: setup 0.095 ns, hold 0.018 ns

Both stages ended with 0 routing violations. The diodes lie 23.1 to 60.2 um from their pins (median 28.6 um). The
slew stage buffers ``A_ADDR[6]`` of the word-2 bitmap pair, ``A_ADDR[1]`` of the word-3 pair and ``A_BM[7:0]`` of
``u_state_way0``: a first sign-off of the diode stage's layout, before the slew stage, failed ``electrical`` with
``A_ADDR[1]`` of the word-3 pair at 0.599 and 0.596 ns against 0.5952 ns (its log gave way to the run below).

The 143 MHz ECO kept its first round at +0.062 ns (hold +0.018 ns), touching 250 cells (0.58% by ``eco_touch``) and
adding 2,534.7 um2 (0.35%). The lost-event ECO added 62 cells and 909.0 um2 on each revision and kept +0.096 ns and
+0.061 ns. The spare stage put 76 groups on each revision (15,996 um2, 2.23% and 2.22%), rerouted no net of either,
and read +0.095 ns and +0.062 ns, each equal to its revision. No later stage added an SRAM diode.

A first build of the 143 MHz ECO and of the base's lost-event ECO counted a placed diode only within the 24 um at which
new diodes share, added 659 diodes, and took the lost-event ECO to 1.69% of the base's cells against 1.0% (commit
361a711); both were built again.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 14 24

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Area
   * - ``rxba``, 138 MHz
     - SIGNOFF PASS, 29 passed
     - +0.095397 ns
     - +0.017628 ns
     - 718,671 um2
   * - ``rxba_eco``, 143 MHz
     - SIGNOFF PASS, 30 passed
     - +0.062343 ns
     - +0.018403 ns
     - 721,206 um2, 0.80% of the base's cells touched, 0.35% area added
   * - ``rxba_lostirq``, 138 MHz, lost-event ECO
     - SIGNOFF PASS, 30 passed
     - +0.095535 ns
     - +0.017977 ns
     - 719,580 um2, 0.14% of the base's cells touched, 0.13% area added
   * - ``rxba_eco_lostirq``, 143 MHz, lost-event ECO
     - SIGNOFF PASS, 30 passed
     - +0.061251 ns
     - +0.018054 ns
     - 722,115 um2, 0.14% of the base's cells touched, 0.13% area added
   * - ``rxba_spares``, 138 MHz, spare groups
     - SIGNOFF FAIL, 29 passed; failed: ``parasitics``
     - +0.095422 ns
     - +0.017532 ns
     - 734,667 um2; 2.23% spare area
   * - ``rxba_eco_spares``, 143 MHz, spare groups
     - SIGNOFF PASS, 30 passed
     - +0.062343 ns
     - +0.018314 ns
     - 737,202 um2; 2.22% spare area

``rxba_spares`` failed ``parasitics`` at every corner: ``spare_50_tielo1_net``, the net of the tie
``spare_50_tielo1`` to 8 pins of its group, has a routed wire in the database but reads no or partial parasitics
(``1 of 43223 loaded nets have no or partial parasitics (unrouted or open?)``); DRC and LVS pass. It was listed in
``signoff/pending``; its cause, the order in which the spare stage copied the tie wires back, and the repair are in
``spares_3.rst``.

All configurations ran with ``--record`` at 2 jobs beside the other stages (``antenna_1/*_signoff.txt``). The
``rxba_eco_spares`` setup row left ``signoff/pending`` before its run, since the flow read its spare database at the
revision's own +0.0620 ns.

Antenna deck on the GDS
-----------------------

``make antenna-gds`` ran the kit's antenna deck, made stricter at run time, on the GDS of all six layouts at 4
threads (about 15 to 30 minutes each beside the sign-off runs; ``antenna_1/*_antenna_gds.txt``). No SRAM input is over
the limit on any of them. All six fail on the same six gate shapes, two in each of three standard cells of the cache
read logic, on Metal4: 200.6 in ``fanout11069`` (``sg13g2_buf_1``) at (2447.2, 636.9) um, 200.4 in an
``sg13g2_and3_1`` at (2191.6, 633.2) um and 200.3 in an ``sg13g2_a221oi_1`` at (2082.0, 546.3) um, against 200.
``check_antennas`` reads those nets under the limit, and the flow adds no diode for them; they stay open. The
deck's test (``make antenna-gds-test``) fails on a gate with a 300 um Metal1 wire (ratio 335.8) and passes with a diode
on the same wire.

Own checks
----------

Run and passed on these layouts: ``make diode-check`` (866 SRAM inputs on each of the six layouts, 1,260 to 1,418
diodes, none without a diode within 100 um) and ``make diode-check-test`` (a net with two SRAM pins and its diodes
taken off: 2 inputs caught), scan shift of both revisions and both spare databases, the floorplan check of both
revisions, ``eco_touch``, ``make spare-check`` (farthest register 138.0 and 137.1 um from a spare group), and the clock
report of both revisions (SRAM clock lead 0.453 to 0.482 ns and 0.451 to 0.480 ns; ``clk_axi`` within 0.035 ns of
``clk``).

Not run on these layouts: the views, their read-back and probes, the trial integration, the trial of the waiting change
on the spare databases, the metal-only ECO and the release run.
