Release 1.1
===========

``release_2``: one uninterrupted ``make signoff`` with the release bars on a clean clone of commit ad5a4ee, on
2026-12-25 at 7 threads a run. Release 1.1 adds the routable abstract (openings at the pins, ``USE CLOCK`` and
antenna figures, with its check against the layout) and leaves both layouts as release 1.0 signed them off. The short
records are in ``runs/release_2/``: the wall time by step (``signoff_times.txt``, written by ``scripts/signoff.sh``),
the invocation's step lines with its start and end (``steps.txt``), and each release run's check lines
(``rxba_release.txt``, ``rxba_eco_release.txt``). The last three are the log lines that start with ``start``,
``end``, ``signoff``, ``PASS``, ``N/A``, ``FAIL`` or ``SIGNOFF``, taken with ``grep``, with the clone's folder cut
from the log paths.

What was run
------------

A clean clone of ad5a4ee beside the working checkout, so that the sign-off command's lock check has the locked copy
to compare with, its ``build/`` linked to an empty folder under ``/var/cache``, run with an empty home folder and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set::

   THREADS=7 RELEASE=1 make signoff

It ran from 11:46:42 to 15:28:57 UTC and passed all 16 steps in 13,335 s (3 h 42 min). The two ``signoff run``
steps inside it are the release runs (``--release``). Other work shared the 15 cores during the base layout:
a CI run at 4 threads for 18 minutes, two DRC runs of 3 minutes at 4 parts, and the views probe and trial runs at 4
threads. The step times below include that load.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Wall time
     - Runs beside
   * - Base layout, ``make final``
     - 9,585 s
     -
   * - ECO layout, ``make eco-gds``
     - 1,523 s
     - base sign-off
   * - Base sign-off, ``signoff run signoff/rxba.toml --release``
     - 1,016 s
     - ECO layout
   * - Views of both revisions, ``make views``
     - 1,132 s
     - ECO sign-off
   * - Abstract bad-input tests, ``make abstract-test``
     - 168 s
     - ECO sign-off
   * - Own checks of the base (scan shift and its test, four-state, floorplan, clocks)
     - 610 s
     - ECO sign-off
   * - Own checks of the ECO revision (scan shift, floorplan, touch and its test)
     - 172 s
     - ECO sign-off
   * - ECO sign-off, ``signoff run signoff/rxba_eco.toml --release``
     - 1,186 s
     - views and own checks
   * - ECO clock report
     - 145 s
     -

Reproduction
------------

Both layouts are release 1.0's. ``final.odb`` and ``final.v`` of each revision equal those of release 1.0 byte for
byte (SHA-256: base ``a538b698...`` and ``abfa1679...``, ECO ``ab164e0f...`` and ``00643814...``).
``scripts/gds_digest.py`` gives release 1.0's digests for both GDS streams (base ``541b0c61...``, 6,162,858 records;
ECO ``4bbf6024...``, 6,174,160 records), and the views' GDS copies give the same. The views' Liberty, SDC and netlist
files equal those of ``views_3`` and ``views_4`` by SHA-256, and their SPEF files do but for the ``*DATE`` line. The
abstract is new: both revisions' ``rxba.lef`` are the same file, ``ea8edd87...``, which is the abstract of ``trial_1``.

Release runs
------------

Both end in SIGNOFF PASS with the release bars and nothing pending (``signoff/pending`` is empty)::

   SIGNOFF PASS rxba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxba_eco: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - ``rxba``, 7.246 ns
     - ``rxba_eco``, 6.993 ns
   * - Setup, worst slack
     - +0.009663 ns
     - +0.056767 ns
   * - Hold, worst slack
     - +0.035728 ns
     - +0.039929 ns
   * - Cell area
     - 7.8967e+05 um2
     - 7.9161e+05 um2
   * - Wire length
     - 4.0149 m
     - 4.0141 m
   * - Power, typical corner
     - 37.036 mW
     - 38.388 mW
   * - ECO touch, area (goals)
     -
     - 0.560%, 0.246%
   * - Record check
     - 19 of 19 within 2% of ``runs/signoff.csv``
     - 21 of 21

Every figure equals release 1.0's. The lock check passed in both (2 of 2). As in release 1.0, the DRC check ran the
kit's main rules only (``note: the kit's extra rules were not run: this is a release of over 10,000 cells``); the
full runs ``signoff_6`` and ``signoff_eco_1`` ran the extra rules on the same layouts and passed.

Own checks, all passed: the abstract check against each revision's GDS inside ``make views`` (0 shapes off a pin in
the openings of Metal2, Metal3 and TopMetal2), the abstract writer's and check's bad-input tests, the scan shift
through all 8 chains of both final netlists and its bad-input test, the four-state check, the floorplan check on
both databases, the clock report on both (15 of 15 each; ``clk_axi`` +0.034, -0.022, -0.038 ns for the base and
+0.035, -0.020, -0.037 ns for the ECO revision), and the ECO touch count with its bad-input test.

Trial integration
-----------------

After the invocation, ``make trial trial-bad`` ran in the same clone on its own views, in 132 s. Both revisions pass
the trial's criterion as in ``trial_1``, and the trial scripts of ad5a4ee reject both of their bad abstracts (the
stock abstract, and the new one with an obstruction over ``clk``)::

   trial_check: nets 382, routed 382, open 0, near obstructions 0, router violations 0, antenna nets 0, supply faults 0, wall time 21 s
   trial_check: nets 382, routed 382, open 0, near obstructions 0, router violations 0, antenna nets 0, supply faults 0, wall time 19 s
   trial-bad: PASS, both bad abstracts fail the trial

The third bad abstract of ``trial_1``, which stops the router, came with a later commit and was not run here.

The clone was then moved forward to b55e30e, which adds the read-back's move of its figure procedures
(``scripts/views_figures.tcl``) and records, and changes no input of the layouts or views. There ``make views-readback
NUM_CORES=4`` read both revisions' views with the new abstract (270 s) and wrote ``readback.txt`` files equal to
those of ``views_3`` and ``views_4``, and ``make views-readback-test NUM_CORES=4`` passed its 5 bad-input cases
(92 s).

Not run on this build: ``make views-probe`` (it ran on the same timing views in ``views_4``), ``make ci`` (run
separately on a clean clone) and ``make model``.
