Release 1.0
===========

``release_1``: ``make signoff`` on a clean clone, then ``signoff run --release`` on both configurations, on
2026-12-25 at 7 threads a run. The figures below are those of commit 1243fd6. The short records are in
``runs/release_1/``: the wall time by step (``signoff_times.txt``), the step lines of the first invocation
(``first_invocation.txt``) and each release run's check lines (``rxba_release.txt``, ``rxba_eco_release.txt``).
``signoff_times.txt`` is written by ``scripts/signoff.sh``; the other three are the lines of the runs' logs that
start with ``signoff``, ``PASS``, ``N/A``, ``FAIL`` or ``SIGNOFF``, taken with ``grep``, with the clone's folder cut
from the log paths.

What was run
------------

1. A clean clone of commit 5e1daa3 under ``/var/cache``, with an empty ``build/``:
   ``THREADS=7 RECORD=1 RELEASE=1 bash scripts/signoff.sh``. During its base layout step the clone was moved
   forward to c63f9d4, which changes the timing views' scripts, their read-back and the integration notes only, none
   of them an input of a running stage. The base layout passed in 9,227 s (2 h 34 min) and the ECO layout in
   1,409 s (23 min). Both sign-off steps then failed after 2 s with ``SIGNOFF ERROR: CI and releases compare
   figures with the record; write it in a run of your own``: the command does not record and apply the release bars
   in one run. The invocation was stopped during its views step.
2. Commit 1243fd6 makes ``scripts/signoff.sh`` refuse ``RECORD=1`` with ``RELEASE=1`` at the start. The same clone,
   moved forward to 1243fd6: ``THREADS=7 RELEASE=1 bash scripts/signoff.sh``. Both layouts were up to date (3 s
   each), since no input of theirs changed. All 15 steps passed in 2,661 s (44 min), ``signoff_times.txt``.
3. A second clone of 1243fd6 beside the working checkout, with its ``build/`` linked to the first clone's build, so
   that the lock check has the locked copy to compare with:
   ``signoff run signoff/rxba.toml -j 4 --release`` and ``signoff run signoff/rxba_eco.toml -j 4 --release``, side
   by side, 23 and 23.5 minutes.

A whole uninterrupted ``make signoff`` would take the layouts' 10,636 s plus step 2's steps without its layouts,
about 3.4 hours at 7 threads; that sum is an estimate, not a timed run.

Reproduction
------------

The clean build reproduced the layouts that ``signoff_6`` and ``signoff_eco_1`` signed off. ``final.odb`` and
``final.v`` of both revisions are the same files byte for byte (SHA-256) as the earlier builds. The GDS files differ
only in the date fields of their BGNLIB and BGNSTR records: ``scripts/gds_digest.py``, which blanks those fields,
gives the same digest for each pair (base ``541b0c61...``, 6,162,858 records; ECO ``4bbf6024...``, 6,174,160
records). On a copy of the ECO GDS with one XY coordinate moved by one database unit it gives another digest
(``b096e9e3...``), and on a copy cut at 1 MB or with a record length damaged it stops with ``unreadable`` and exit 1.
The views of both revisions equal those of ``views_3`` (LEF, Liberty, netlist and SDC files by SHA-256; the SPEF
files but for their ``*DATE`` line; the GDS as above).

Release runs
------------

Both end in SIGNOFF PASS with nothing pending (``signoff/pending`` is empty)::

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
   * - Bench
     - 1 word/cycle, MPDU 6, bitmap 9, 4 cycles/update
     - the same
   * - Record check
     - 19 of 19 within 2% of ``runs/signoff.csv``
     - 21 of 21

The lock check passed in both (2 of 2). The DRC check ran the kit's main rules only: at a release of over 10,000
cells the command leaves out the extra rules (``note: the kit's extra rules were not run``). The earlier full runs
``signoff_6`` and ``signoff_eco_1`` ran them on the same layouts and passed. The mutant check passed with the same
four survivors that the testbench document argues equivalent. Every figure equals that of ``signoff_6`` and
``signoff_eco_1`` in ``runs/signoff.csv``; the ECO revision's worst hold, 0.039929 ns, is the ``shift`` mode's, and
its ``func`` mode reads 0.039947 ns at the fast corner, as before.

Step 2's two sign-off steps (``build/signoff/rxba``, ``build/signoff/rxba_eco``) were release runs in the first
clone, where no locked copy stands beside the checkout: SIGNOFF PASS with 29 and 30 passed, the lock check not
applicable. Step 3's runs are those of the release.

Own checks (step 2), all passed: the scan shift through all 8 chains of both final netlists and its bad-input test,
the four-state check, the floorplan check on both databases, the clock report on both (15 of 15 each; ``clk_axi``
+0.034, -0.022, -0.038 ns for the base and +0.035, -0.020, -0.037 ns for the ECO revision; SRAM lead 0.463 to
0.502 ns at the slow corner), and the ECO touch count with its bad-input test (4 of 4). The views step wrote both
revisions' views and read every SDC back at the project's slack; every timing-view session reported ideal input drive.

Not run: ``make views-readback`` and ``make views-readback-test`` on this build (they ran on the identical views in
``views_3``), ``make ci`` (run separately on a clean clone), and ``make model``.
