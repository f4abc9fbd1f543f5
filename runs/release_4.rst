Release 2.1
===========

``release_4``: one uninterrupted ``make signoff`` with the release bars on a clean clone of commit 042b4b9, on
2026-12-26 at 7 threads a run. Release 2.1 is release 2.0 (``release_3``) with the lost-event interrupt put into both
routed revisions by the functional ECO of ``lostirq_1``. The invocation builds release 2.0's two layouts from the
committed files, the two ECOs on them, the views of all four revisions, and signs off all four configurations. The
short records are in ``runs/release_4/``: the wall time by step (``signoff_times2.txt``, written by
``scripts/signoff.sh``), the invocation's step lines with its start and end (``steps.txt``), and each release run's
check lines (``rxba_release.txt``, ``rxba_eco_release.txt``, ``rxba_lostirq_release.txt``,
``rxba_eco_lostirq_release.txt``). The last four are the log lines that start, after any indent, with ``start``,
``end``, ``signoff``, ``PASS``, ``N/A``, ``FAIL``, ``SIGNOFF``, ``figures`` or ``note``, taken with ``grep``, with the
clone's folders cut from the paths.

What was run
------------

A clean clone of 042b4b9 beside the working checkout, so that the sign-off command's lock check has the locked copy
to compare with, its ``build/`` linked to an empty folder under ``/var/cache``, run with an empty home folder and
only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set::

   THREADS=7 RELEASE=1 make signoff

It ran from 16:14:20 to 21:39:14 UTC and passed all 28 steps in 19,494 s (5 h 25 min). The four ``signoff run``
steps inside it are the release runs (``--release``). Other work shared the 15 cores: a CI run at 4 threads for
about 20 minutes and experiments at 4 threads (``runs/lostirq_2.rst``) during the base layout and the ECO layout,
and from 21:14 the trial, read-back and probe below, at 4 threads each, beside the last steps. The step times include
that load.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Step
     - Wall time
     - Runs beside
   * - Base layout, ``make final`` (its recovery round at 4 threads)
     - 11,309 s
     - CI, experiments
   * - ECO layout, ``make eco-gds``
     - 2,640 s
     - base sign-off, experiments
   * - Base sign-off, ``signoff run signoff/rxba.toml --release``
     - 894 s
     - ECO layout
   * - Views of the four revisions, ``make views``; it also builds both functional ECOs (``make lostirq-gds``),
       one after the other, as the inputs of the release 2.1 views
     - 3,679 s
     - ECO sign-off
   * - Own checks of the base and the ECO revision (abstract, scan shift and its test, four-state, floorplan, clocks,
       ECO touch and its test)
     - 765 s
     -
   * - ECO sign-off, ``signoff run signoff/rxba_eco.toml --release``
     - 862 s
     - views
   * - Functional ECO step ``make -j 2 lostirq-gds`` and views of release 2.1 (already built by ``make views``)
     - 9 s
     -
   * - Own checks of release 2.1 (four-state of the patched RTL, patch check's bad-input test, scan shift and
       floorplan of both)
     - 391 s
     - release 2.1 sign-offs
   * - Release 2.1 sign-offs, ``signoff/rxba_lostirq.toml`` and ``signoff/rxba_eco_lostirq.toml`` with
       ``--release``, side by side
     - 939 s, 929 s
     - own checks, trial, read-back
   * - Clock reports of both release 2.1 revisions
     - 161 s
     - probe

The steps of release 2.1 take 5,633 s more than ``release_3``'s 13,861 s: the two ECOs (18 and 19 minutes at 7
threads), their views and their two sign-offs, and the base layout ran 1,321 s longer under the other load.

Reproduction
------------

Every layout equals the one that the working checkout built and signed off:

- Release 2.0's ``final.odb`` of both revisions equals ``route_7``'s and ``release_3``'s by SHA-256 (base
  ``ad1b5b39...``, ECO ``9b61efd6...``).
- Release 2.1's ``final.odb``, ``final.v`` and ``final.def`` of both revisions equal ``lostirq_1``'s by SHA-256
  (``rxba_lostirq`` ``e42c54d2...``, ``c4030aa6...``, ``3756144b...``; ``rxba_eco_lostirq`` ``edce2f14...``,
  ``c2a3ba40...``, ``7261814d...``), and ``scripts/gds_digest.py`` gives ``lostirq_1``'s digests for both GDS
  streams (``75acc1c4...``, 6,095,453 records; ``cfd81989...``, 6,110,880 records). The ECO stage's log lines and
  its flow extraction's slack (+0.027762 ns and +0.033537 ns on the base) are ``lostirq_1``'s.
- The views of both release 2.1 revisions equal ``lostirq_1``'s by SHA-256 for the abstract, netlist, the three
  Liberty views and the three SDC files, and for the SPEF files but for the ``*DATE`` line. The read-back and probe
  reports of ``rxba_lostirq`` equal ``lostirq_1``'s but for folder names, and the clock reports of both revisions
  equal ``lostirq_1``'s at all three corners.

Release runs
------------

All four end in SIGNOFF PASS with the release bars and nothing pending (``signoff/pending`` is empty)::

   SIGNOFF PASS rxba: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxba_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rxba_lostirq: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS rxba_eco_lostirq: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 17 17

   * - Figure
     - ``rxba_lostirq``, 7.246 ns
     - ``rxba_eco_lostirq``, 6.993 ns
     - ``rxba``
     - ``rxba_eco``
   * - Setup, worst slack
     - +0.027819 ns
     - +0.057951 ns
     - +0.027045 ns
     - +0.057653 ns
   * - Hold, worst slack
     - +0.033537 ns
     - +0.043971 ns
     - +0.033654 ns
     - +0.043953 ns
   * - Cell area
     - 7.0845e+05 um2
     - 7.1097e+05 um2
     - 7.0777e+05 um2
     - 7.1029e+05 um2
   * - Power, typical corner
     - 28.37 mW
     - 29.407 mW
     - 28.344 mW
     - 29.38 mW
   * - ECO touch, area added (goals 1%, 0.5%)
     - 0.093624%, 0.096133%
     - 0.09344%, 0.095792%
     -
     -
   * - Record check
     - 21 of 21 within 2% of ``runs/signoff.csv``
     - 21 of 21
     - 19 of 19
     - 21 of 21

Every figure equals the records of ``lostirq_1`` and ``route_7`` in ``runs/signoff.csv`` to the digits that the runs
print. In both release 2.1 runs ``frozen`` (5 of 5), ``equiv`` (6 of 6), ``rtl`` (6 of 6), ``gatesim`` (24 of 24),
``bench`` (16 of 16), ``coverage`` and ``mutants`` pass, and ``goals`` holds the touch and area goals with the area
and power goals (9 of 9). As in the earlier releases, the DRC check ran the kit's main rules only (``note: the kit's
extra rules were not run: this is a release of over 10,000 cells``). ``lostirq_1``'s sign-off runs of the same
layouts (``--record``, not release) ran the extra rules too and passed.

Own checks, all passed inside the invocation: the abstract check against each revision's GDS inside ``make views``,
the abstract writer's and check's bad-input tests, the scan shift through all 8 chains of all four final netlists
and its bad-input test, the four-state check of the RTL and of the patched RTL, the patch check's bad-input test
(``make lostirq-patch-test``), the floorplan check on all four databases, the clock report on all four, and the ECO
touch count with its bad-input test.

Beside the last steps
---------------------

In the same clone and the same clean environment, from 21:14 UTC, while the invocation ran its release 2.1 checks
and sign-offs:

- ``make trial trial-bad`` (149 s): all four revisions pass the trial's criterion (382 of 382 nets routed, no
  open net, no violation, no supply fault), and all three bad abstracts fail it (``trial-bad: PASS``).
- ``make views-readback NUM_CORES=4`` (350 s): ``readback: PASS`` on all four revisions.
- ``make views-probe NUM_CORES=4`` (905 s): ``probe: PASS`` on all four revisions.

Not run on this build: ``make ci`` (run separately on a clean clone), ``make model``, the views read-back's and the
probe's bad-input cases (run on earlier views, ``runs/views_5.rst``), the kit's extra DRC rules (run in
``lostirq_1`` and ``route_7``), and the lost event's reset-gate proof (``make lostirq-gate-proof``), which came after
commit 042b4b9 and runs in CI.
