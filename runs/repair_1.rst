repair_1: base layout of the repaired RTL
=========================================

``repair_1`` is the first layout of the RTL with the command window and aging reset repairs (commit 3250ed9): flow
revision 2 from synthesis through the timing ECO and the recovery round, ``make final NUM_CORES=12``, started on
2026-12-27 at 16:02 UTC on an empty build folder. The flow scripts are those of release 2.0, unchanged. Timing is
at the slow corner at 7.246 ns.

What was seen
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Stage
     - Setup
     - Note
   * - synthesis
     -
     - 32,450 cells, 30,188 logic cells (sign-off ``size``), release 2.0 had 32,432
   * - placement
     - -0.079 ns, TNS -0.2 ns
     - estimate; -0.332 ns at 6.993 ns
   * - clock tree
     - +0.06 ns
     - estimate, hold +0.05 ns
   * - routing and repair
     - -0.163 ns
     - extracted, hold +0.016 ns
   * - timing ECO, rounds 1 to 3
     - -0.091, -0.057, -0.091 ns
     - extracted; round 3 dropped, ``eco_2`` kept (hold +0.037 ns, TNS -0.11 ns)

The flow's lines::

   flow: eco_1 extracted: setup -0.091 ns, hold 0.002 ns
   flow: eco round 3 reads worse than its input, and is dropped
   flow: eco keeps eco_2 (setup -0.057021944335858464 ns, hold 0.03655287287424204 ns)

The timing ECO's second and third rounds upsized no buffer (``0 buffers upsized on the worst setup paths``), and the
resizer's own estimate read +0.085 ns where the extraction read -0.091 ns, so ``repair_timing`` saw nothing to fix.

Diagnosis
---------

Only four endpoints fail, ``u_scoreboard.step_way_start[2]`` and ``[19]`` among them. Their path starts at the
lookup's row register ``u_lookup.agr_row1[47]``, whose compare gate ``sg13g2_xnor2_1`` drives 0.098 pF with a 1.28 ns
slew and takes 1.03 ns (``repair_1/rxba_worst_path.txt``). The slew is under the 1.5 ns bound that the ECO's
``repair_design`` uses, and the resizer's estimate of that net is lighter than its extraction, so neither repair pass
buffers it. The launching register also sits 0.72 ns later on the clock tree (2.777 ns) than the capturing one
(2.056 ns).

Sign-off
--------

``signoff run signoff/rxba.toml -D flow=flow2 -j 12`` on this layout ends in SIGNOFF FAIL with 28 checks passed
(DRC with the kit's extra rules, LVS, antennas, IR drop, ``equiv``, ``rtl``, ``gatesim``, ``mutants``, ``coverage``
and the goals among them) and two failed (``repair_1/rxba_signoff.txt``)::

   fail setup/func/slow_1p08V_125C: -0.057022 ns (at least 0), u_scoreboard.u_lookup.agr_row1[47]$_DFF_P_/Q to
        u_scoreboard.step_way_start[2]$_DFFE_PP_/D; 2 of 11734 endpoints miss, by 0.1134 ns in all
   fail excepted_endpoints: 3556, recorded as 3584 (within 0.02)
   fail power_mw: 28.961, recorded as 28.344 (within 0.567)

The record still holds release 2.0's figures and was not renewed, since the layout is not closed. Hold is +0.0366 ns,
the standard-cell area 720,060 um2 (goal 735,000) and power 28.96 mW (goal 34.8).

Next
----

A scripted step of the timing ECO that buffers or moves the drivers of extracted nets above about 0.6 ns of slew on
the failing paths, and a new run from the ECO stage. The 143 MHz timing ECO, the release 2.1 functional ECO and the
release 2.2 stages follow on the closed base. Not run here: the release bars, the views, and every later stage.
