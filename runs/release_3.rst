Release 2.0
===========

``release_3``: one uninterrupted ``make signoff`` with the release bars on a clean clone of commit d0e3b1a, on
2026-12-26 at 7 threads a run. Release 2.0 is flow revision 2: shared tie cells, the clock tree matched by
construction, the repair trims and ECO floors of ``route_7``, one recovery round after the base's ECO stage, and the
143 MHz ECO on the recovered base. RTL, outline, pins, macro placement and power grid are release 1.1's. The short
records are in ``runs/release_3/``: the wall time by step (``signoff_times2.txt``, written by
``scripts/signoff.sh``), the invocation's step lines with its start and end (``steps.txt``), and each release run's
check lines (``rxba_release.txt``, ``rxba_eco_release.txt``). The last three are the log lines that start with
``start``, ``end``, ``signoff``, ``PASS``, ``N/A``, ``FAIL``, ``SIGNOFF``, ``figures`` or ``note``, taken with
``grep``, with the clone's folder cut from the log paths.

What was run
------------

A clean clone of d0e3b1a beside the working checkout, so that the sign-off command's lock check has the locked copy
to compare with, its ``build/`` linked to an empty folder under ``/var/cache``, run with an empty home folder and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set::

   THREADS=7 RELEASE=1 make signoff

It ran from 03:43:58 to 07:34:59 UTC and passed all 16 steps in 13,861 s (3 h 51 min). The two ``signoff run``
steps inside it are the release runs (``--release``). A first start of the same command in the same clone, with the
working shell's environment, was stopped 11 minutes in, during the clock stage, so that the run would have
the clean environment of ``release_2``; its build folder was emptied before the second start. Other work shared the
15 cores during the base layout: two timing sessions at 2 threads for about 3 minutes (``runs/views_5.rst``, traced
paths) and GDS digests on one core. The step times include that load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Wall time
     - Runs beside
   * - Base layout, ``make final`` (its recovery round at 4 threads)
     - 9,988 s
     -
   * - ECO layout, ``make eco-gds``
     - 2,400 s
     - base sign-off
   * - Base sign-off, ``signoff run signoff/rxba.toml --release``
     - 770 s
     - ECO layout
   * - Views of both revisions, ``make views``
     - 746 s
     - ECO sign-off
   * - Abstract bad-input tests, ``make abstract-test``
     - 104 s
     - ECO sign-off
   * - Own checks of the base (scan shift and its test, four-state, floorplan, clocks)
     - 413 s
     - ECO sign-off
   * - Own checks of the ECO revision (scan shift, floorplan, touch and its test)
     - 127 s
     - ECO sign-off
   * - ECO sign-off, ``signoff run signoff/rxba_eco.toml --release``
     - 823 s
     - views and own checks
   * - ECO clock report
     - 83 s
     -

Against release 1.1's run (``release_2``, 13,335 s), the base layout took 403 s more with its recovery round, the
ECO layout 877 s more with its three rounds, and the views and release runs less.

Reproduction
------------

Both layouts are ``route_7``'s. ``final.odb`` and ``final.v`` of each revision equal those of ``route_7`` byte for
byte (SHA-256: base ``ad1b5b39...`` and ``43eef105...``, ECO ``9b61efd6...`` and ``4c52a524...``).
``scripts/gds_digest.py`` gives ``route_7``'s digests for both GDS streams (base ``0344eca8...``, 6,087,958 records;
ECO ``3eee97a2...``, 6,102,464 records), and the views' GDS copies give the same. The ECO stage's rounds are
``route_7``'s to the last digit (``build/eco2/rounds.csv``: round 1 +0.0360 ns, round 2 +0.0577 ns kept, round 3
+0.0588 ns with 2 ps less hold, dropped). The views' abstract, netlist and Liberty files equal those of ``views_5``
by SHA-256, their SPEF files do but for the ``*DATE`` line, and their SDC files do but for the folder named in the
header comment (``views_5`` built the ECO revision in ``build/eco2a``). The clock report's lines are the same but
for the folder of the parasitics.

Release runs
------------

Both end in SIGNOFF PASS with the release bars and nothing pending (``signoff/pending`` is empty)::

   SIGNOFF PASS rxba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxba_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``rxba``, 7.246 ns
     - ``rxba_eco``, 6.993 ns
     - Release 1.1, base / ECO
   * - Setup, worst slack
     - +0.027045 ns
     - +0.057653 ns
     - +0.009663 / +0.056767 ns
   * - Hold, worst slack
     - +0.033654 ns
     - +0.043953 ns
     - +0.035728 / +0.039929 ns
   * - Cell area
     - 7.0777e+05 um2
     - 7.1029e+05 um2
     - 7.8967e+05 / 7.9161e+05 um2
   * - Wire length
     - 3.9703 m
     - 3.9747 m
     - 4.0149 / 4.0141 m
   * - Power, typical corner
     - 28.344 mW
     - 29.380 mW
     - 37.036 / 38.388 mW
   * - ECO touch, area (goals)
     -
     - 0.771%, 0.356%
     - 0.560%, 0.246%
   * - Area and power goals
     - 735,000 um2, 34.8 mW: met
     - 745,000 um2, 36.1 mW: met
     -
   * - Record check
     - 19 of 19 within 2% of ``runs/signoff.csv``
     - 21 of 21
     -

Every figure equals ``route_7``'s record in ``runs/signoff.csv`` to the digits that the run prints. The lock check
passed in both (3 of 3), and the goals check (7 of 7 and 9 of 9) holds the area and power goals. As in release 1.1,
the DRC check ran the kit's main rules only (``note: the kit's extra rules were not run: this is a release of over
10,000 cells``) and ran 590 KLayout rules. ``route_7``'s sign-off runs of the same layouts (``--record``, not
release) ran 862 rules, the extra ones included, and passed with 0 violations.

Own checks, all passed: the abstract check against each revision's GDS inside ``make views``, the abstract writer's
and check's bad-input tests, the scan shift through all 8 chains of both final netlists and its bad-input test, the
four-state check, the floorplan check on both databases, the clock report on both (``clk_axi`` +0.010, -0.018,
-0.021 ns for the base at the slow, typical and fast corners; port registers at the slow corner 2.148 ns PHY,
2.200 ns MPDU, 2.204 ns bitmap, 2.336 ns AXI), and the ECO touch count with its bad-input test.

After the invocation
--------------------

In the same clone and the same clean environment, right after the invocation, at 7 threads:

- ``make trial trial-bad`` (123 s): both revisions pass the trial's criterion as in ``trial_2``, and all three bad
  abstracts (the stock abstract, one with an obstruction over a pin, one that stops the router) fail it::

     trial_check: nets 382, routed 382, open 0, near obstructions 0, router violations 0, antenna nets 0, supply faults 0, wall time 19 s
     trial_check: PASS build/trial2/rxba
     trial_check: nets 382, routed 382, open 0, near obstructions 0, router violations 0, antenna nets 0, supply faults 0, wall time 12 s
     trial_check: PASS build/trial2/rxba_eco
     trial-bad: PASS, the three bad abstracts fail the trial

- ``make views-readback`` (183 s): ``readback: PASS`` on both revisions, with ``readback.txt`` files equal to
  ``views_5``'s (``runs/views_5/readback_rxba.txt``, ``readback_rxba_eco.txt``) but for the folder names.
- ``make views-probe`` (348 s): ``probe: PASS`` on both revisions; the slow corner's lines of each ``probe.txt``
  equal ``views_5``'s excerpts (``runs/views_5/probe_rxba_slow.txt``, ``probe_rxba_eco_slow.txt``) but for the
  folder names.

Not run on this build: ``make ci`` (run separately on a clean clone), ``make model``, the views read-back's and
the probe's bad-input cases (run on ``route_7``'s views, which these equal, ``runs/views_5.rst``), and the kit's
extra DRC rules (run in ``route_7``).
