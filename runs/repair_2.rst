repair_2: base layout of the repaired RTL with the slow drivers strengthened
============================================================================

``repair_2`` reruns the base revision from the timing ECO on, with the ECO step of commit c041ff4, on ``repair_1``'s
routed and repaired database (``make final NUM_CORES=12``; synthesis to repair are unchanged, so make kept them).
Timing is at the slow corner at 7.246 ns, from the extraction.

Cause and fix
-------------

In ``repair_1`` the ECO rounds could not move the worst paths (``repair_1.rst``): their drivers, an
``sg13g2_xnor2_1`` of the lookup compare and ``sg13g2_o21ai_1`` gates of the step registers' next state, have no
stronger size, drive long nets with 0.7 to 1.3 ns of slew, and look lighter to the resizer than to the extraction.
The ECO round now takes the paths under 0.05 ns of slack at the extraction, and gives every driver above 0.5 ns of
slew its next size, or a ``sg13g2_buf_4`` beside it that drives all its loads. OpenROAD's ``insert_buffer`` stops
with a segmentation fault on a routed net, so the step connects the buffer in the database itself.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - ``repair_1``
     - ``repair_2``
     - Note
   * - repair
     - -0.163 ns
     - -0.163 ns
     - the same database
   * - ECO round 1
     - -0.091 ns
     - -0.055 ns
     - 13 drivers strengthened
   * - ECO round 2
     - -0.057 ns
     - +0.085 ns, hold +0.039 ns
     - 1 more; the ECO stops at its floor
   * - recovery round
     - -0.064 ns, dropped
     - -0.082 ns, hold -0.009 ns, dropped
     - the final database is the ECO's, 720,284 um2

The flow's lines::

   flow: eco_1 extracted: setup -0.055 ns, hold 0.027 ns
   flow: eco_2 extracted: setup 0.085 ns, hold 0.039 ns
   flow: recover round 1 dropped (setup -0.08209166911933444 ns, hold -0.009284573372920928 ns, floor 0.0097 ns)
   flow: recover keeps eco (setup 0.08493206378586728 ns, hold 0.039009685474918454 ns)

The recovery round resized 1,960 cells and rerouted 3,333 nets, and read below its floor once routed and extracted,
as it did on release 2.0's bases at their floor (``recover_1.rst``), so this base carries about 17,000 um2 that a
kept round would have saved. Its area is still under the goal of 735,000 um2.

143 MHz revision
----------------

``make eco-gds`` (the timing ECO of release 2.0's flow, unchanged apart from the slow-driver step it shares) took the
base from -0.168 ns at 6.993 ns to +0.065 ns in one round, hold +0.035 ns::

   flow: round_1 extracted: setup 0.065 ns, hold 0.035 ns
   eco_touch: base 41395 standard cells, 720284.1 um2
   eco_touch: added 56, removed 0, resized 147, moved 0
   eco_touch: touched 203 cells, 0.49% of the base (limit 5.0%)
   eco_touch: area added 1946.9 um2, 0.27% of the base (limit 3.0%)

Sign-off
--------

Both revisions were signed off with ``--record`` at 7 threads (``repair_2/rxba_signoff.txt``,
``repair_2/rxba_eco_signoff.txt``), and ``runs/signoff.csv`` holds their figures.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - ``rxba``, 7.246 ns
     - ``rxba_eco``, 6.993 ns
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, slow corner
     - +0.084979 ns
     - +0.065136 ns
   * - Hold
     - +0.039010 ns
     - +0.034520 ns
   * - Standard-cell area
     - 720,280 um2
     - 722,230 um2
   * - Power, typical corner
     - 28.96 mW
     - 30.02 mW
   * - ECO touch and area
     -
     - 0.71% and 0.27% (sign-off's count)

Own checks
----------

On both final databases, run by hand with the targets that ``make signoff`` uses:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - ``rxba``
     - ``rxba_eco``
   * - Scan shift (``make scan-sim``)
     - PASS, 8 chains, 5,424 of 5,424 flip-flops, longest 737
     - PASS, the same chains
   * - Floorplan (``make check-floorplan``)
     - PASS, 0 failed
     - PASS, 0 failed
   * - Clock report (``make clock-report``)
     - CLOCK PASS, 15 checks; SRAM leads 0.438 to 0.517 ns, ``clk_axi`` balance -0.055, -0.054, -0.040 ns
     - CLOCK PASS, 15 checks; SRAM leads 0.438 to 0.516 ns, ``clk_axi`` balance -0.054, -0.054, -0.040 ns

Views
-----

``make views-rxba views-rxba_eco`` wrote both revisions' hand-off views into ``build/views2/``, and then, on them:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result on ``rxba`` and ``rxba_eco``
   * - ``make views-readback-rxba views-readback-rxba_eco``
     - PASS on both
   * - ``make views-probe-rxba views-probe-rxba_eco``
     - PASS on both
   * - ``make trial-rxba trial-rxba_eco``
     - PASS on both: 382 of 382 nets routed, 0 open, 0 router violations, 0 near obstructions, 0 antenna nets
   * - ``make trial-bad``
     - PASS: the three bad abstracts fail the trial

Not run on these layouts: the release bars and the view-arc comparison with release 2.0's views.
