repair_4: every layout built again from the RTL of the mended command boundary
===============================================================================

``repair_4`` builds every layout again from the RTL of commit e887e0e, with the flow, hand patch and sign-off
configurations of commit 0950303. The base runs at 12 threads (``make final NUM_CORES=12``, 70 minutes), the other
stages at the thread counts of their make rules (7). Timing is at the slow corner, from the extraction.

Cause and fix
-------------

The layouts of ``repair_3`` kept a posted ADD or DELETE waiting past its bound when a late PPDU followed a PPDU with a
stream with no idle cycle: the late PPDU's first header, held for the stream decision, set the flag that marks a
PPDU's lookups as begun, and the flush of that header did not clear it, so the boundary stayed closed until the late
PPDU's end word. In one case an ADD accepted at edge 5258 still read BUSY at 5292, against its bound of 5278. The flush
now clears the flag (commit 5d076c8), and a held header marks the PPDU as overtaken only once the decision finds it
not late; a restart after that decision keeps the mark (commit e887e0e). ``make command-gap`` runs 40 cases, which
pass on ``rtl/``; the 6 ``late*`` cases fail on the RTL before the first mend and 2 ``restart0`` cases on the RTL
before the second (``tests/cases/before_late_mend.patch``, ``tests/cases/before_restart_mend.patch``).

The lost-event ECO takes ``eco/lostirq/patch_boundary.v``, the hand patch moved to this base's nets by
``flow/remap_hand_patch.py`` (8 nets renamed, none inverted), and hangs each new flip-flop on a clock leaf whose sinks
lie within 100 um of it (commit 6dfdde2).

A first build of this RTL ended with its session, on another machine, after the 143 MHz ECO; its logs did not
survive, and the build below starts from an empty ``build/``.

Base revision
-------------

The fences hold 1,862 cells in each of channels a and b. Global routing ended with no overflow (4.96 m of wire) and
read -1.28 ns, -0.02 ns after its repair; detailed routing ended with 0 violations.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - ``repair_3``
     - ``repair_4``
     - Note
   * - placement, 7.246 ns
     - +0.016 ns
     - -0.294 ns (-0.547 ns at 6.993 ns)
     - estimate; +0.04 ns after the clock tree
   * - route, extracted
     - -0.633 ns
     - -1.069 ns
     -
   * - repair rounds
     - -1.098 ns, then -0.072 ns (kept)
     - +0.004 ns (hold -0.014 ns), then -0.010 ns, hold +0.039 ns (kept)
     -
   * - ECO round
     - +0.038 ns after one, hold +0.045 ns
     - +0.115 ns after one, hold +0.042 ns
     - 2 slow drivers strengthened
   * - recovery round
     - kept at +0.016 ns, hold +0.042 ns
     - kept at +0.091 ns, hold +0.033 ns
     - 15,651 um2 saved; 713,897 um2

The flow's lines::

   flow: place at 7.246 ns: WNS -0.294 ns, TNS -0.7 ns
   flow: route extracted: setup -1.069 ns, hold -0.008 ns
   flow: repair_1 extracted: setup 0.004 ns, hold -0.014 ns
   flow: repair_2 extracted: setup -0.010 ns, hold 0.039 ns
   flow: 2 slow drivers strengthened on the worst setup paths
   flow: eco_1 extracted: setup 0.115 ns, hold 0.042 ns
   flow: recover_1 extracted: setup 0.091 ns, hold 0.033 ns
   flow: recover round 1 kept (setup 0.0912736578818787 ns, hold 0.032699843758309324 ns, 15651 um2 saved)

143 MHz revision
----------------

``make eco-gds`` took the base from -0.162 ns at 6.993 ns to +0.062 ns in one round (hold +0.041 ns); a second round
read +0.061 ns, and the first was kept::

   flow: round_1 extracted: setup 0.062 ns, hold 0.041 ns
   eco_touch: base 42488 standard cells, 713897.5 um2
   eco_touch: added 87, removed 0, resized 200, moved 2
   eco_touch: touched 289 cells, 0.68% of the base (limit 5.0%)
   eco_touch: area added 2812.3 um2, 0.39% of the base (limit 3.0%)
   flow: eco keeps round_1 (setup 0.06155964801044143 ns, hold 0.041434967740803776 ns)

The sign-off configurations take these figures: the ECO and lost-event goals count against the base's 42,488 cells
and 713,897.5 um2 (the 143 MHz lost-event ECO against the revision's 42,575 cells and 716,709.8 um2), and the spare
and metal configurations hold setup at +0.0902 ns and +0.0605 ns, each revision's figure less 1 ps.

Lost-event ECO
--------------

On both revisions::

   patch: hand patch of u_scoreboard.lost_event$_DFF_P_ agrees with the synthesis on 262144 vectors
   patch: hand patch of u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ agrees with the synthesis on 262144 vectors
   patch: hand patch of u_regs.irq$_DFF_PN0_ agrees with the synthesis on 262144 vectors
   patch: 4 registers, 31 gates to add, 2 D pins to reconnect, 0 gates to remove

The new flip-flops now lie 12.0 to 98.8 um (base) and 14.0 to 98.8 um (143 MHz) from the sinks of their leaves, where
``repair_3`` hung ``irq_enable[2]`` 647 um from them. On the 143 MHz revision::

   flow: u_regs.irq_enable\[2\]$_DFFE_PN0P_ on leaf clknet_leaf_4_clk_axi (6 sinks before, slack 2.343 ns setup, 0.276 ns hold), whose sinks lie 14.0 um from it
   flow: u_regs.irq_lost$_DFFE_PN0P_ on leaf clknet_leaf_9_clk_axi (4 sinks before, slack 0.684 ns setup, 0.125 ns hold), whose sinks lie 98.8 um from it

The base kept +0.092 ns (61 cells added, 0.14% of its cells, 903.6 um2, 0.13%), the 143 MHz revision +0.061 ns (62
cells, 0.15%, 909.0 um2, 0.13%).

Spare groups
------------

The base's spare stage put 75 groups (15,785 um2, 2.21%) and 300 new tie nets, rerouted no net of the revision and
kept +0.091 ns. On the 143 MHz revision its first build also put 75 groups, but ``make spare-check`` found two
registers of ``gen_shifter[3]`` 150.9 and 155.7 um from the nearest spare cell, against 150 um: group ``spare_23``
was sited at (2280.0, 181.4) um, 141.2 um from one of them, and its cells found free sites only about 27 um from that
centre, beyond the 5 um that the centres' reach allows. The stage now adds a group where a register lies beyond
150 um of every placed spare cell (commit 0950303); ``make spare-check`` also lost that failure in its pipe and
passed, which it no longer does. Run on the base's inputs, the new stage writes the same plan byte for byte, so the
base's spare database stands (built again by the new stage, its GDS equals the first one but for the dates in its
headers); on the 143 MHz revision it adds one group::

   spares: 1 groups added for the reach of the placed cells, farthest register 136.3 um from a placed cell (limit 150)
   spares: 76 groups, 15996 um2 (2.23%), farthest register 144.6 um
   flow: spares extracted: setup 0.059 ns, hold 0.042 ns
   route_changes: 304 new nets, 0 removed, 0 nets with changed pins, 0 rerouted with the same pins, 0 of them clock nets

``make spare-check`` then passes on both revisions (farthest register 142.6 and 136.3 um from a spare cell).

The 143 MHz revision's spare database loses 3.0 ps of setup against the revision (+0.0586 ns against +0.0616 ns on
the same path, from ``u_scoreboard.u_aging.aging_set[1]`` into ``A_MEN`` of ``u_agr_way0``), against the 1 ps that
its goal allows; its first build, before the added group, read the same +0.059 ns. Two tie nets couple to the path:

- ``spare_01_tielo0_net`` adds 1.03 fF to ``net13990``, the ``clk_regs`` branch from ``wire13999`` that launches the
  path (+1.4 ps at the launching flip-flop's clock pin). ``spare_01`` is a group at the driver of an input of the
  waiting change, which keeps clear of no wire, and ``net13990`` has no non-default rule, so the stage does not count
  it as a trunk.
- ``spare_50_tielo1_net`` adds 0.81 fF to ``net7652``, a near-critical net of the path (+0.7 ps). No flip-flop place on
  a leaf was free within 40 um of ``spare_50``'s centre, so its flip-flop went about 100 um away, and its ties, which
  keep the flip-flop's side of guarded wires, lie there too, across that net from the gates that they tie.

A trial of the next step, which treated every clock net without a register's clock pin as a trunk and kept each group
on its centre's side when it has no flip-flop place, was run on the stage's siting script alone and did not converge:
on the 143 MHz revision 21 registers were left beyond the reach of every candidate centre, and on the base 89 cells
lay across a guarded wire. It was not kept.

Sign-off
--------

Every configuration but the metal-only ECO's was run through sign-off with ``--record`` (``repair_4/*_signoff.txt``),
at 1 to 5 jobs beside the other stages, and ``runs/signoff.csv`` holds their figures. The three clock-slew rows of
``rxba_eco_lostirq`` left the pending list once its first run found nothing failing under them; that run was stopped
and run again.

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
     - +0.091274 ns
     - +0.032700 ns
     - 713,897 um2
   * - ``rxba_eco``, 143 MHz
     - SIGNOFF PASS, 30 passed
     - +0.061560 ns
     - +0.041435 ns
     - 716,710 um2, 0.91% of the base's cells touched, 0.39% area added
   * - ``rxba_lostirq``, 138 MHz, lost-event ECO
     - SIGNOFF PASS, 30 passed
     - +0.092232 ns
     - +0.033078 ns
     - 714,801 um2, 0.14% of the base's cells touched, 0.13% area added
   * - ``rxba_eco_lostirq``, 143 MHz, lost-event ECO
     - SIGNOFF PASS, 30 passed
     - +0.060883 ns
     - +0.041026 ns
     - 717,619 um2, 0.14% of the base's cells touched, 0.13% area added
   * - ``rxba_spares``, 138 MHz, spare groups
     - SIGNOFF PASS, 30 passed
     - +0.091275 ns
     - +0.032661 ns
     - 729,683 um2; 2.21% spare area
   * - ``rxba_eco_spares``, 143 MHz, spare groups
     - SIGNOFF OPEN, 29 passed; open: goals (listed in ``signoff/pending``)
     - +0.058630 ns (goal +0.0605 ns)
     - +0.041580 ns
     - 732,706 um2; 2.23% spare area

``rxba_eco_spares`` first ran without a pending row and ended SIGNOFF FAIL, 29 passed, failed: goals
(``fail setup_slack_ns: 0.05863 (at least 0.0605)``, ``repair_4/rxba_eco_spares_first_signoff.txt``). The miss and its cause are listed in ``signoff/pending``, and
the run with that row ended SIGNOFF OPEN, 29 passed, open: goals, with the same figures.

Own checks run on these layouts: scan shift of both revisions and both spare databases, the floorplan check of both
revisions, ``eco_touch``, ``make spare-check`` and its bad-input test, the clock report of both revisions (SRAM clock
lead 0.475 to 0.496 ns and 0.468 to 0.489 ns; ``clk_axi`` within 0.033 ns of ``clk``), the views of the four
revisions with their SDC checks, read-back and probes, the abstract's bad-input test and the trial integration of the
four abstracts (382 of 382 pins routed, no violation). CI passed on a clean clone of commit 0950303, 22 of 22 steps at
3 threads.

Not run on these layouts: release 2.2's metal-only ECO, the trial of the waiting change on the spare databases and
the release bars.
