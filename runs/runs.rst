Runs
====

Every run of the flow that decided something, newest last. Timing is at the slow corner at 7.246 ns (ns), from the
run's own reports. Area is the standard-cell area in um2. A dash marks a figure that the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 10 10 10 10 10

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth_1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 460,400
     - ``synth_1.rst``
   * - place_1
     - clock tree
     - -2.140
     - -621
     - -0.03
     - 
     - 
     - 544,970 (placed, before repair)
     - ``place_1.rst``
   * - place_2
     - placement
     - -3.583
     - -2,529
     - 
     - 
     - 
     - about 5% over place_1 (repair buffers)
     - ``place_2.rst``
   * - place_3
     - placement
     - -3.391
     - -891.5
     - 
     - 
     - 
     - 
     - ``place_3.rst``
   * - route_1
     - global route (stopped)
     - -2.40 (after the clock tree)
     - 
     - +0.04 (after the clock tree)
     - 27,441 (probe, 2 iterations)
     - 
     - 568,188 (entering the floorplan)
     - ``cts_1.rst``, ``route_1.rst``
   * - place_4
     - placement
     - -0.196
     - -0.2
     - 
     - 12,397 (probe on the placement); 59,305 with channel fences
     - 
     - 619,507 (entering the floorplan)
     - ``place_4.rst``, ``route_1.rst``
   * - cts_2
     - clock tree
     - -0.38; -0.26 with the per-pin SRAM lead
     - 
     - -0.03
     - 
     - 
     - 
     - ``cts_2.rst``
   * - place_5
     - placement, global route probes
     - -0.34 (u2); -0.44 (u3)
     - 
     - 
     - 1,643 (u2); 1,957 (u3), probes with 2 iterations
     - 
     - 619,244 (entering the floorplan)
     - ``place_5.rst``
   * - cts_3
     - clock tree, global route probe
     - -0.28
     - 
     - +0.03
     - 196 after 10 iterations
     - 
     - 
     - ``cts_3.rst``
   * - route_2 (trial)
     - GDS, trial sign-off
     - -2.41 (sign-off); -0.28 after one repair round (nominal extraction)
     - -171.1 (sign-off)
     - -0.057 (sign-off); -0.24 after repair
     - 0
     - 0 (router), DRC and LVS clean
     - 
     - ``route_2.rst``
   * - route_3
     - GDS
     - -0.15 after repair (nominal extraction); -1.62 before
     - 
     - -0.01 after repair
     - 0
     - 0 (router); 1 antenna net
     - 619,754 (entering the floorplan)
     - ``route_3.rst``
   * - signoff_1
     - full sign-off of the route_3 layout
     - -0.359 (sign-off)
     - -22.5 (sign-off)
     - -0.009 (sign-off)
     - 0
     - 0 (DRC); 9 open clock nets, 1 antenna net
     - 784,741 (placed, with fill excluded)
     - ``signoff_1.rst``
   * - route_4
     - GDS (repair stage again on the route_3 routing)
     - -0.219 after one repair round (slow copy); -2.326 before
     - 
     - -0.011 after repair (fast copy)
     - 0
     - 0 (router); 0 antenna nets
     - 
     - ``route_4.rst``
   * - signoff_2
     - full sign-off of the route_4 layout
     - -0.219 (sign-off)
     - -3.71 (sign-off)
     - -0.011 (sign-off)
     - 0
     - 0 (DRC); 0 antenna nets; LVS clean
     - 784,102 (placed)
     - ``signoff_2.rst``
   * - route_5a
     - detailed route (not carried further)
     - -1.935 extracted (slow copy), before repair
     - -118.3 (extracted)
     - -0.069 (extracted)
     - 0
     - 0 (router)
     - 
     - ``route_5.rst``
   * - route_5b
     - GDS after two repair rounds
     - -0.030 after two rounds (slow copy); -0.634 before; -0.29 on global routes after their repair
     - -0.03 (after the rounds)
     - +0.028 after the rounds
     - 0
     - 0 (router); 0 antenna nets
     - 
     - ``route_5.rst``
   * - signoff_3
     - full sign-off of the route_5b layout
     - -0.030 (sign-off)
     - -0.03 (sign-off)
     - +0.028 (sign-off)
     - 0
     - 0 (DRC); 0 antenna nets; LVS clean
     - 789,629 (placed)
     - ``signoff_3.rst``
   * - eco_1 (d4dd7fd)
     - GDS after the timing ECO
     - -0.0008 (slow copy); round 2 read -0.046 and was dropped
     - 
     - +0.041
     - 0
     - 0 (router); 0 antenna nets
     - 
     - ``eco_1.rst``
   * - signoff_4
     - full sign-off of the eco_1 (d4dd7fd) layout
     - -0.0008 (sign-off, 2 endpoints)
     - -0.0012 (sign-off)
     - 
     - 0
     - 
     - 
     - ``signoff_4.rst``
   * - eco_1 (3d0ba15)
     - GDS after the timing ECO with buffer upsizing
     - +0.010 after two rounds (slow copy)
     - 0
     - +0.036
     - 0
     - 0 (router); 0 antenna nets
     - 
     - ``eco_1.rst``
   * - signoff_5
     - full sign-off of the committed layout (eco_1 of 3d0ba15)
     - +0.0097 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0 (DRC); 0 antenna nets; LVS clean; SIGNOFF PASS
     - 789,669 (placed)
     - ``signoff_5.rst``
   * - views_1 (d6b1545)
     - hand-off views and read-back of the signoff_5 layout
     - +0.010 (flow's extraction)
     - 0
     - +0.036 (flow's extraction)
     - 
     - 
     - 
     - ``views_1.rst``
   * - signoff_6
     - full sign-off of the base layout under the current limits
     - +0.0097 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0 (DRC); LVS clean; SIGNOFF PASS
     - 789,669 (placed)
     - ``signoff_6.rst``

143 MHz revision
----------------

The timing ECO's runs on the base revision's final database, at 6.993 ns. WNS and TNS are the slow corner's setup in
``func``, hold the worst of both corners, all on the flow's extraction unless a sign-off run is named. Cells touched
and area added count against the base's 47,292 standard cells and 789,668.6 um2 (``scripts/eco_touch.py``).

.. list-table::
   :header-rows: 1
   :widths: 16 18 9 9 9 12 12 8 8 10

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Cells touched
     - Area added
     - Overflow
     - DRC
     - Record
   * - diagnosis
     - base database timed at 6.993 ns, every mode and corner
     - -0.243
     - -4.171
     - +0.036
     - 0
     - 0
     - 0
     - 0
     - ``rxba_eco_diagnosis.rst``
   * - eco attempt 1, round 1
     - routed and extracted, dropped
     - -0.567
     - -8.927
     - +0.037
     - 234 (0.49%)
     - 2,001.3 um2 (0.25%)
     - 0
     - 0
     - ``rxba_eco_1.rst``
   * - eco attempt 2, round 1
     - routed and extracted, kept
     - +0.057
     - 0
     - +0.040
     - 186 (0.39%)
     - 1,939.6 um2 (0.25%)
     - 0
     - 0
     - ``rxba_eco_2.rst``
   * - views_2 (11e8645)
     - hand-off views and read-back of the ECO layout
     - +0.057
     - 0
     - +0.040
     - 186 (0.39%)
     - 1,939.6 um2 (0.25%)
     - 0
     - 0
     - ``views_2.rst``
   * - signoff_eco_1
     - full sign-off of the ECO layout at 6.993 ns
     - +0.0568 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 265 by the frozen check's figures (0.56%)
     - 1,939.6 um2 (0.25%)
     - 0
     - 0 (DRC); LVS clean; SIGNOFF PASS
     - ``rxba_eco_2.rst``
   * - views_3 (c63f9d4)
     - both revisions' timing views again, with ideal input drivers, and their read-back
     - +0.057
     - 0
     - +0.040
     - 186 (0.39%)
     - 1,939.6 um2 (0.25%)
     - 0
     - 0
     - ``views_3.rst``
   * - views_4 (636c477)
     - both revisions' timing views timed beside the block with the input driver and OCV apart; models written with
       and without derates are identical, so the views stay as they are
     - +0.057
     - 0
     - +0.040
     - 186 (0.39%)
     - 1,939.6 um2 (0.25%)
     - 0
     - 0
     - ``views_4.rst``

Trial integration
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Run
     - What
     - Record
   * - trial_1 (455180c)
     - both revisions' abstracts of bb26818 placed in a top of the project's own, every pin routed from the die edge
       and every strap joined at both ends: 382 of 382 nets, 0 open, 0 router and 0 antenna violations, nothing within
       spacing of an obstruction; the stock abstract fails on clearance, and three bad abstracts fail
     - ``trial_1.rst``

Release
-------

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 14 16

   * - Run
     - What
     - Setup
     - Hold
     - Record
   * - release_1 (1243fd6)
     - ``make signoff`` on a clean clone (layouts reproduced byte for byte), then ``signoff run --release`` on
       ``rxba`` (SIGNOFF PASS, 30 passed) and ``rxba_eco`` (SIGNOFF PASS, 31 passed)
     - +0.009663 (7.246 ns), +0.056767 (6.993 ns)
     - +0.035728, +0.039929
     - ``release_1.rst``
   * - release_2 (ad5a4ee)
     - one uninterrupted ``make signoff`` with the release bars on a clean clone (layouts equal release 1.0's,
       routable abstract), 16 of 16 steps in 13,335 s: ``rxba`` (SIGNOFF PASS, 30 passed) and ``rxba_eco``
       (SIGNOFF PASS, 31 passed)
     - +0.009663 (7.246 ns), +0.056767 (6.993 ns)
     - +0.035728, +0.039929
     - ``release_2.rst``
   * - release_3 (d0e3b1a)
     - release 2.0: one uninterrupted ``make signoff`` with the release bars on a clean clone (layouts equal
       ``route_7``'s byte for byte), 16 of 16 steps in 13,861 s: ``rxba`` (SIGNOFF PASS, 30 passed; 707,772 um2,
       28.34 mW) and ``rxba_eco`` (SIGNOFF PASS, 31 passed; 710,292 um2, 29.38 mW)
     - +0.027045 (7.246 ns), +0.057653 (6.993 ns)
     - +0.033654, +0.043953
     - ``release_3.rst``
   * - release_4 (042b4b9)
     - release 2.1: one uninterrupted ``make signoff`` with the release bars on a clean clone (release 2.0's layouts
       and both functional ECOs equal ``route_7``'s and ``lostirq_1``'s byte for byte), 28 of 28 steps in 19,494 s:
       ``rxba`` and ``rxba_eco`` as in ``release_3``, ``rxba_lostirq`` (SIGNOFF PASS, 31 passed; 7.0845e+05 um2,
       28.37 mW) and ``rxba_eco_lostirq`` (SIGNOFF PASS, 31 passed; 7.1097e+05 um2, 29.407 mW)
     - +0.027819 (7.246 ns), +0.057951 (6.993 ns)
     - +0.033537, +0.043971
     - ``release_4.rst``

Area and power recovery
-----------------------

Runs toward release 2.0 (flow revision 2, ``FLOW_REV=2``). Figures of the clock runs are on global routes before
repair, at the slow corner, over the 5,157 ``clk`` registers.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What
     - Record
   * - power_1
     - release 1.1's two layouts sorted by cell class with the sign-off's power by instance: the free-running clock
       tree draws 14.3 of 37.0 mW, 7,095 ties take 51,493 um2
     - ``power_1.rst``
   * - cts_4 (c1 to c5)
     - the tree builder's H-tree over both clocks without balancing chains: 37,115 um2 of clock buffers against
       68,671, mean latency 2.774 ns against 3.242, WNS -1.708 against -1.574 and hold -0.306 against -0.178 ns
       (c5 against release 1.1's clock stage)
     - ``cts_4.rst``
   * - recover_1
     - the recovery stage after routing on release 1.1's base: 14,889 to 21,035 um2 saved, setup -0.083 and
       -0.124 ns on the extraction against a floor of +0.0097 ns, so no round kept
     - ``recover_1.rst``
   * - route_6 (flow2, flow2a)
     - flow revision 2 through sign-off: with the new clock stage 719,342 um2, 28.31 mW, setup +0.0044, hold
       +0.0407 ns, clock slew 158.6 ps on four pins (FAIL); with release 1.1's clock stage 747,164 um2, 36.97 mW,
       +0.0806 and +0.0412 ns
     - ``route_6.rst``
   * - cts_5
     - the clock stage's sizes were judged on the estimate from before each swap, which read the SRAM leads up to
       0.29 ns long; judged on a new estimate, a new session reads the stage's own leads (0.452 to 0.613 ns)
     - ``cts_5.rst``
   * - recover_2 (rounds A, B, C)
     - the recovery stage on flow revision 2: on ``route_6``'s base 15,400 um2 saved but setup -0.018 and -0.045 ns
       (dropped); on ``route_7``'s base 14,972 um2 saved with setup +0.0270 and hold +0.0337 ns (kept)
     - ``recover_2.rst``
   * - route_7
     - flow revision 2 signed off with ``--record``: recovered base 707,772 um2, 28.34 mW, setup +0.0270, hold
       +0.0337 ns; 143 MHz revision 710,292 um2, 29.38 mW, setup +0.0577, hold +0.0440 ns; both SIGNOFF PASS, as
       were the base before recovery (722,744 um2, 28.59 mW, +0.0327 ns) and its 143 MHz revision
     - ``route_7.rst``
   * - views_5
     - the hand-off views, read-back, abstract test and views probe of ``route_7``'s two revisions
     - ``views_5.rst``
   * - trial_2
     - the trial integration of ``route_7``'s abstracts, and ``make trial-bad``
     - ``trial_2.rst``

Lost-event interrupt (release 2.1)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What
     - Record
   * - lostirq_1
     - the functional ECO of the lost-event interrupt on both release 2.0 databases, six attempts; the last signed
       off with ``--record``: ``rxba_lostirq`` SIGNOFF PASS (708,452 um2, 28.37 mW, setup +0.027819, hold
       +0.033537 ns) and ``rxba_eco_lostirq`` SIGNOFF PASS (710,973 um2, 29.41 mW, +0.057951, +0.043971 ns), 39 cells
       added in each, none of release 2.0 moved or resized; views, read-back, probe and trial of both
     - ``lostirq_1.rst``
   * - lostirq_2
     - experiment on the base revision, not adopted: the release's wires held as FIXED wiring during the ECO's
       detailed route, but for the nets within 1 um of a new cell. 33 nets of the release rerouted (2 clock nets)
       against 66 (22), but 9 nets of the release left without wires and setup 0.34 ps below the start's
     - ``lostirq_2.rst``

Spare cells and metal-only ECO (release 2.2)
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What
     - Record
   * - spares_1
     - spare groups on both release 2.0 databases, the last of eight sitings (stage of 077c8ba): 63 and 60 groups,
       2.44% and 2.31% of the standard-cell area, every register within 140.2 and 141.5 um of a group, 0 nets of the
       release rerouted, setup +0.027 and +0.058 ns at the flow's extraction
     - ``spares_1.rst``
   * - metal_1
     - the lost-event interrupt by metal-only ECO on both spare databases (stage of 4856fa3): 39 gates, 4 flip-flops
       and 9 and 6 buffers from spares, no cell added or moved, 0 nets of the release rerouted with the same pins,
       setup +0.029 and +0.058 ns at the flow's extraction; the leaves that gained a sink move their old sinks by up
       to 6.37 and 7.38 ps (limit 5 ps) after two attempts
     - ``metal_1.rst``
   * - signoff_r22
     - sign-off with ``--record`` at 4 threads, beside other runs: ``rxba_spares`` SIGNOFF PASS (30 passed; setup
       +0.026909, hold +0.033660 ns, 725,032 um2, spares 2.44%, 28.35 mW; nothing moved, resized or removed) and
       ``rxba_eco_spares`` SIGNOFF PASS (30 passed; +0.057653, +0.044041 ns, 726,731 um2, 2.31%, 29.38 mW).
       ``rxba_metal`` SIGNOFF PASS (30 passed; setup +0.029183, hold +0.033660 ns, 725,032 um2, 28.37 mW; no cell
       added, removed, resized or moved; ``frozen`` with ``base_layers``). ``rxba_eco_metal`` was still in its
       ``mutants`` check at landing, with 28 checks passed (setup +0.057645 ns, hold +0.044045 ns), so it has no
       verdict and no recorded figure.
     - ``signoff.csv``

Repair of the command window and the aging reset
------------------------------------------------

Every layout is built again from the repaired RTL of commit 3250ed9, at 12 threads.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What
     - Record
   * - repair_1
     - base revision, synthesis to the recovery round: 32,450 cells; setup -0.163 ns after repair, -0.057 ns after
       the timing ECO (hold +0.037 ns); the recovery round read -0.064 ns and was dropped; 720,057 um2. Sign-off:
       SIGNOFF FAIL, 28 passed, ``slack`` (-0.057022 ns, 2 endpoints) and ``record`` failed; the failing paths run
       behind an ``sg13g2_xnor2_1`` with a 1.28 ns slew
     - ``repair_1.rst``
   * - repair_2
     - the timing ECO with the slow-driver step, from ``repair_1``'s repaired database: +0.085 ns (hold +0.039 ns,
       720,284 um2, recovery round dropped); 143 MHz revision +0.065 ns in one round. ``rxba`` SIGNOFF PASS (29
       passed) and ``rxba_eco`` SIGNOFF PASS (30 passed), both with ``--record``
     - ``repair_2.rst``
   * - lostirq_3
     - the lost-event ECO on ``repair_2``'s base with the synthesis's own cones: -2.425 ns behind the copied cone of
       the aging queue's lost report; not signed off
     - ``lostirq_3.rst``
   * - lostirq_4
     - the lost-event ECO on both repaired revisions with hand patches traced in the repaired netlist: +0.083 ns at
       138 MHz; -0.030 ns at 143 MHz, +0.060 ns after the new fix step buffered one ``sg13g2_nand3_1``; 52 cells
       added on each, none moved or resized. ``rxba_lostirq`` and ``rxba_eco_lostirq`` SIGNOFF PASS (30 passed
       each) with ``--record``
     - ``lostirq_4.rst``
   * - spares_2
     - release 2.2's spare groups on both repaired revisions, with groups only at the drivers that need one, one
       flip-flop a group, cells on one side of near-critical wires and the density step below the area limit: 69 and
       76 groups (2.02%, 2.21%), 0 nets of the revisions rerouted. ``rxba_spares`` SIGNOFF PASS (30 passed, +0.085079 ns, 734,807 um2) and
       ``rxba_eco_spares`` SIGNOFF PASS (30 passed, +0.065785 ns), both with ``--record``. An earlier siting of 62
       groups of two flip-flops missed the base's area limit (737,271 um2)
     - ``spares_2.rst``
   * - metal_2
     - the lost-event interrupt by metal-only ECO on the ``spares_2`` databases, no cell added or moved: the base's
       stage stops with a release net over the antenna rule; the 143 MHz revision routes clean at -0.169 ns into the
       lost event's register, whose nearest qualifying spare flip-flop lies 179 um from the driver of its late input,
       and leaf sinks move up to 39.4 ps. ``rxba_eco_metal`` SIGNOFF OPEN (28 passed, ``slack`` and ``goals``
       pending) with ``--record``
     - ``metal_2.rst``

Repair of the command boundary
------------------------------

Every layout is built again from the RTL of the command boundary, in which a posted ADD or DELETE applies at a boundary
between two PPDUs' lookups (commit 9f2d6a8 for ``repair_3``, e887e0e for ``repair_4``), at 12 threads for the base.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Run
     - What
     - Record
   * - repair_3
     - both revisions, the lost-event ECOs and the spare databases of the new RTL, after two stopped runs (write-back
       flip-flops out of their fences: 62 global-route overflows; a -0.198 ns path into the entry valid bits at
       placement). Base +0.016 ns (hold +0.042 ns, recovery round kept, 718,833 um2), 143 MHz revision +0.065 ns
       after two rounds. Sign-off results in the record and the README
     - ``repair_3.rst``
   * - repair_4
     - every layout again, from the RTL of commit e887e0e, in which a late or abandoned PPDU no longer closes a
       waiting command's boundary; lost-event flip-flops within 100 um of their leaves' sinks; a spare group added
       for the reach of the placed cells on the 143 MHz revision. Base +0.091 ns (hold +0.033 ns, recovery round
       kept, 713,897 um2), 143 MHz revision +0.062 ns after one round; the 143 MHz spare database 3.0 ps under its
       revision. Sign-off results in the record and the README
     - ``repair_4.rst``
   * - antenna_1
     - every layout again, with an antenna diode beside each SRAM input that logic drives (a base stage after the
       recovery round, then a stage that buffers the 3 SRAM inputs that the diodes took over 0.55 ns of slew). Base
       +0.095 ns (hold +0.018 ns, 718,671 um2), 143 MHz revision +0.062 ns after one round. No SRAM input over the
       limit in the GDS by the stricter deck; three standard-cell gates at 200.3 to 200.6 against 200 on all six
       layouts. Sign-off results in the record and the README
     - ``antenna_1.rst``
   * - spares_3
     - both spare databases again on ``antenna_1``'s revisions, with the routed tie wires copied back in tree order
       from each driver, after the extractor left one tie net of the 138 MHz database in two pieces. Both SIGNOFF
       PASS, with ``antenna_1``'s figures
     - ``spares_3.rst``

History of the releases
-----------------------

The block's README gives the state of the latest release. This section keeps what earlier READMEs said was closed and
open, as of release 2.0 (commit d0e3b1a and its README commit 4ac074c).

Closed by release 2.0 and before:

- Specification, interface, review table and protocol models (``doc/``, ``model/``). ``make model`` passes both Murphi
  models in six configurations, each under five minutes on one thread, and ``make model-bad`` shows seven known faults
  reported, among them the aging sweep left free during ADD and DELETE.
- RTL of every unit of the plan, with all 12 macros, scan ports and clock gates (``rtl/``).
- Testbench and reference model (``tb/``): all 12 runs pass; coverage 98.4% of lines and 97.8% of branches; mutants
  28 of 30 and 18 of 20 caught. The four survivors are argued equivalent in ``doc/testbench.rst``, by reasoning and
  simulation, not by proof.
- Constraints for ``func``, ``capture`` and ``shift``. The reset pins' input delays count from the clock edge at the pin.
- The flow from synthesis through placement fences, the clock tree, global routing with repair on its routes,
  detailed routing, two repair rounds on the corner-scaled extraction (each trims the ``clk_axi`` balance and the SRAM
  leads on its own extraction), a data-path ECO stage on the routed database, the final database and the GDS
  (``make final``). The stages' own extraction reads the same slack as sign-off's (to 0.03 ps).
- Flow revision 2, the default (``FLOW_REV=2``, folders ``build/flow2``, ``build/eco2``, ``build/views2``,
  ``build/signoff2``): one tie cell serves up to 8 loads within 40 um (``flow/ties.tcl``, with its bad-input test
  ``scripts/ties_test.sh``), and the clock stage (``flow/clock_tree.tcl``) lets the tree builder make H-trees matched
  by construction, with ``sg13g2_buf_4`` leaves, a repeater every 500 um of clock wire, the SRAM channel drivers on the
  tree net whose arrival gives their lead, and no balancing chain but the ``clk_axi`` root's. The structure, its
  stages and its insertion delay are derived in ``doc/spec.rst`` (Clock trees of flow revision 2); the experiments
  are in ``runs/cts_4.rst`` and ``runs/cts_5.rst``. The base's ECO stage goes on for up to three rounds until setup reaches
  +0.015 ns, and the 143 MHz ECO until +0.062 ns, and one recovery round follows the base's ECO stage. Area and power by class of release 1.1 are in ``runs/power_1.rst``, and of flow
  revision 2 in ``runs/route_7.rst``.
- Recovery after routing (``flow/recover.sh``, ``flow/recover.tcl``): one round on the ECO stage's database downsizes
  buffers, inverters and logic on paths with setup to spare, holds every cell on a net under 0.5 ns of slack, routes
  the touched nets again and is kept only if its own extraction keeps setup at release 1.1's +0.0097 ns or more,
  hold at zero or more and no new slew, capacitance or logic-fanout miss. On ``route_7``'s base it saved 14,972 um2
  (``runs/recover_2.rst``).
- Flow revision 2's sign-off runs with ``--record`` (``route_7``, ``runs/route_7.rst``): SIGNOFF PASS on
  ``signoff/rxba.toml`` (29 passed) and ``signoff/rxba_eco.toml`` (30 passed), with the locked area and
  power goals met, ``signoff/pending`` empty and ``runs/signoff.csv`` renewed. The 143 MHz revision met 6.993 ns on the
  recovered base's final database (two rounds kept, +0.036 and +0.0577 ns; a third read +0.0588 ns with 2 ps less hold and was dropped), with the frozen check passing.
- The base revision's full sign-off runs: SIGNOFF PASS (``runs/signoff_5.rst``, and ``runs/signoff_6.rst`` with the
  update-rate and outline goals of the current limits).
- The 143 MHz timing ECO (``make eco-gds``, ``flow/eco.mk``): rounds on the base's final database, each on its input's
  own extraction in a new session, with only changed cells legalized and only touched nets routed again, at a fixed
  7 threads. The diagnosis of the base at 6.993 ns is in ``runs/rxba_eco_diagnosis.rst``. The first attempt moved
  buffers away from weak drivers and read -0.567 ns, so it was dropped (``runs/rxba_eco_1.rst``). The second met
  timing in one round (``runs/rxba_eco_2.rst``). ``signoff run signoff/rxba_eco.toml``: SIGNOFF PASS, with the frozen
  check and the touch and area goals.
- The project's own checks on both layouts: the scan shift simulation through all 8 chains of each routed netlist
  (with its bad-input test on the base), the Icarus four-state check of the RTL, the floorplan check, the clock
  report, and for the ECO the touch count with its bad-input test (``make signoff``).
- Release 1.1 (``runs/release_2.rst``): one uninterrupted ``make signoff`` with ``RELEASE=1`` on a clean clone of ad5a4ee
  beside the checkout passed all 16 steps in 13,335 s at 7 threads: base layout 9,585 s, ECO layout 1,523 s, the
  two release runs 1,016 s and 1,186 s beside the ECO layout and the views, the views 1,132 s. ``signoff run
  --release`` ended in SIGNOFF PASS on ``signoff/rxba.toml`` (30 passed) and ``signoff/rxba_eco.toml`` (31 passed), with
  release 1.0's figures to the last digit. Both revisions' databases and netlists equal release 1.0's byte for byte,
  and their GDS streams give release 1.0's digests (``scripts/gds_digest.py``). The step times include other work on
  the machine during the base layout.
- Release 2.0 (``runs/release_3.rst``): one uninterrupted ``make signoff`` with ``RELEASE=1`` on a clean clone of d0e3b1a
  beside the checkout, with an empty home folder, passed all 16 steps in 13,861 s at 7 threads: base layout 9,988 s
  (its recovery round at 4 threads), ECO layout 2,400 s, the two release runs 770 s and 823 s, the views 746 s.
  ``signoff run --release`` ended in SIGNOFF PASS on ``signoff/rxba.toml`` (30 passed) and ``signoff/rxba_eco.toml``
  (31 passed), with ``route_7``'s figures and the area and power goals met. Both revisions' databases and netlists
  equal ``route_7``'s byte for byte, their GDS streams give the same digests (``scripts/gds_digest.py``), and the
  views equal ``views_5``'s but for dates and a folder name in comments.
  In the same clone afterwards, ``make trial trial-bad``, ``make views-readback`` and ``make views-probe`` passed, with the
  read-back and probe figures of ``views_5``.
- Release 2.1 (``runs/release_4.rst``): one uninterrupted ``make signoff`` with ``RELEASE=1`` on a clean clone of
  042b4b9 beside the checkout, with an empty home folder, passed all 28 steps in 19,494 s at 7 threads, with a CI run and
  experiments beside it. ``make views`` built both functional ECOs as the inputs of their views. All four
  configurations ended in SIGNOFF PASS with the release bars and the figures of ``route_7`` and ``lostirq_1``; all
  four layouts equal those runs' byte for byte. In the same clone, ``make trial trial-bad``, ``make views-readback``
  and ``make views-probe`` passed on all four revisions.
- Release 1.0 (``runs/release_1.rst``, commit 1243fd6) took two invocations: the first asked to record and release in
  one run, which the sign-off command refuses, and ``scripts/signoff.sh`` now refuses that combination at the start.
- Hand-off views of each revision in ``build/views2/rxba/`` and ``build/views2/rxba_eco/`` (``make views``; release 1.1's in
  ``build/views/`` with ``FLOW_REV=1``), renewed for flow revision 2's layouts in ``views_5`` (``runs/views_5.rst``): a Liberty timing
  view for each of the slow, typical and fast corners, each written in a session with only that corner loaded, the
  abstract LEF, the netlist, the GDS, each corner's SPEF and each mode's SDC with every value resolved. Each SDC reads
  in OpenSTA on the views' netlist and SPEF with the same worst slack as the project's constraints, and the read-back
  loads the abstract and timing views under a wrapper beside the block's own timing (``runs/views_1.rst``,
  ``runs/views_2.rst``). The timing views are written with ideal input drivers and stop unless every input's
  transition is zero; before commit c63f9d4 they carried the constraints' ``sg13g2_buf_4`` driver in every arc, which
  made the clock latency 70 ps (``clk``) and 141 ps (``clk_axi``) too late at the slow corner (``runs/views_3.rst``).
  ``doc/integration.rst`` holds the integration notes.
- The abstract (``flow/abstract.py``, ``flow/abstract_lef.py``): the stock writer's abstract is opened on each pin's own
  layer by the layer's minimum spacing out to the die edge (the TopMetal2 straps out to both edges), the clock pins
  are marked ``USE CLOCK``, and every signal pin that reaches a gate or a driver inside carries ``ANTENNAGATEAREA`` or
  ``ANTENNADIFFAREA`` summed from the cell and SRAM abstracts. ``scripts/abstract_check.py`` reads the block's GDS and
  stops ``make views`` on any metal in an opening that is not the pin's own, and on a used metal left unobstructed;
  ``make abstract-test`` shows both scripts failing on damaged inputs. The trial integration ``trial_1``
  (``make trial``, ``runs/trial_1.rst``) places each revision's abstract in a top of the project's own and routes all
  382 nets from the die edge with no open net, no router or antenna violation and no wire within spacing of an
  obstruction, with every strap joined at both ends on TopMetal2; ``make trial-bad`` shows the criterion failing on the
  stock abstract and on two damaged ones. On flow revision 2's layouts the trial ``trial_2`` (``runs/trial_2.rst``)
  routes all 382 nets of each revision with no violation, and ``make trial-bad`` rejects the three bad abstracts.
- CI (``make ci``) passes on a clean clone with an empty home folder: on commit 7c5c3b9, 8 of 8 steps in 896 s at 4
  threads, with flow revision 2's placement (shared ties) in its flow step, and on commit 986b09b, release 2.0's
  records, 8 of 8 in 679 s at 8 threads. Later commits change the README only.


Open at release 2.0:

- The recovery stage keeps its round only on a base with setup to spare: on bases at their floor every round read
  below it once routed and extracted, by 0.02 to 0.13 ns, since rerouting moves the wires of nets whose cells it
  holds (295 endpoints lost over 50 ps against the session in one round), and ECO rounds after it did not converge
  (``runs/recover_1.rst``, ``runs/recover_2.rst``). On ``route_7``'s base, at +0.0327 ns, it kept +0.0270 ns. It runs
  one round; a second was not tried.
- The port registers' insertion delay misses the 2.2 ns aim at the slow corner on the AXI port (2.336 ns) and on the
  bitmap port by 4 ps (2.204 ns). The AXI registers follow the mean latency of ``clk``, to which ``clk_axi`` is
  balanced, and the tree builder's five level-balancing buffers at the root of the free registers' tree (about
  0.62 ns) stand; no tree without them has been built (``runs/cts_4.rst``).
- The two aggregate SRAMs' clock leads are 0.423 and 0.429 ns on the recovered base, 23 to 29 ps over the clock
  report's 0.40 ns floor. The repair stage trims them to 0.45 ns, since their address paths bound the base's setup
  in ``route_6``, and the ECO and recovery rounds moved them by up to 35 ps after that.
- ``signoff/rxba_eco.toml`` writes the ECO's touch and area goals against the base's 41,656 cells and 707,772.0 um2,
  so a change of the base needs them renewed with it; ``scripts/eco_touch.py`` counts from the base itself.
- At this commit ``FLOW_REV=1`` rebuilds release 1.1's flow stages, but the sign-off configurations and record are
  flow revision 2's; release 1.1 is rebuilt from its own commit.
