Trial integration of the abstract
=================================

``trial_1`` places the block as a macro in a top of the project's own, routes every signal pin from the top's die
edge, joins the supply straps and merges the block's GDS into the top's, using nothing of the block but its
abstract. It shows what the hand-off abstract lets the level above do. It is not a sign-off check of that level.

The abstract under trial is the one of commit bb26818 (``flow/abstract.py`` and ``flow/abstract_lef.py``), in
``build/views/rxba/rxba.lef`` and ``build/views/rxba_eco/rxba.lef``. Both revisions' abstracts are the same file
(SHA-256 ``ea8edd87...``), and ``flow/abstract_lef.py`` of bb26818 writes the same bytes again from the stock
abstracts and port descriptions in ``build/views/work/``. The block GDS is that of release 1.0. The trial scripts
are those of commit 455180c.

What was run
------------

On 2026-12-25, at 4 OpenROAD threads, in the working checkout::

   make trial TRIAL_VIEWS=/work/main/build/views
   make trial-bad TRIAL_VIEWS=/work/main/build/views TRIAL_BAD_LEF=/work/main/build/views/work/rxba/rxba_raw.lef

The views had been written by the abstract change's own ``make views``. The absolute ``TRIAL_VIEWS`` keeps the
trial targets from rebuilding the views first, as they do by default. Results are in ``build/trial/REV/`` and
``build/trial/bad*/``.

The top
-------

In this run ``tests/cases/trial_top.v`` held ``rxba_trial``, with one port for each of the block's 382 signal pins
and the instance ``u_rxba``. That netlist was the views' read-back wrapper under another name, so the trial now links
``rxba_wrapper`` from ``tests/cases/rxba_wrapper.v`` instead. ``make trial trial-bad`` with the wrapper gave the same
results for both revisions and the three bad abstracts, and a routed DEF that differs from this run's only in its
``DESIGN`` line. ``tests/cases/trial_top.tcl`` reads the kit's technology and cell LEF and the abstract, and then
builds the top as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - Die
     - 2,672.64 by 1,398.60 um, the block at (60.48, 60.48), ``R0``, ``FIRM``
   * - Margin
     - 60.48 um on every side: 126 Metal2 and 144 Metal3 pitches, so that the block pins stay on the top's
       tracks, with room for two supply rails a side
   * - Signal pins
     - One top pin a block pin, on the same edge and layer and opposite it, of the block pin's size
   * - Signal routing
     - Metal2 to Metal5, ``global_route`` then ``detailed_route``
   * - Supply
     - Each TopMetal2 strap runs out on TopMetal2, 3 um wide, from 2 um inside its end to a 10 um TopMetal1 rail in
       the margin, at both ends, landed by five TopVia2 cuts. The ``VDD`` rails lie 10 um and the ``VSS`` rails
       30 um from the die edge, so that a ``VDD`` extension crosses the ``VSS`` rail one layer up. The rails are the
       top's supply pins

This is the joint that the integration notes (Power) ask for, at both the west and east ends of every strap.

The criterion
-------------

``tests/cases/trial_check.py`` judges each run and exits non-zero on any of the items below. A missing report or
an unparsed line fails it.

- Every block signal pin in the abstract has a top net, and every net is routed.
- No net is open. The trial follows each net's routed shapes, via by via, from the top pin and must reach the
  block pin and every shape of the net (``open_nets.rpt``).
- No routed shape comes nearer a block obstruction on its layer than the layer's minimum spacing
  (``clearance.rpt``).
- The router's last violation count is 0, and its report (``route_drc.rpt``) lists as many violations.
- ``check_antennas`` finds no net and no pin in violation.
- Every strap meets an extension beyond both ends, every supply shape joins the straps, and no supply shape comes
  within spacing of a block obstruction (``supply.rpt``).
- The merged GDS is written with no cell left empty.

The clearance items were added because OpenROAD's router accepts a wire that only abuts an obstruction over a
pin, and it does not check supply wires against a block's obstructions at all.

Results
-------

==========================================  ===============  ===============  ==================
Figure                                      Release 1.0      ``rxba``         ``rxba_eco``
==========================================  ===============  ===============  ==================
Signal nets routed                          382 of 382       382 of 382       382 of 382
Open nets                                   0                0                0
Router violations, last iteration           0                0                0
Antenna violations (nets, pins)             0, 0             0, 0             0, 0
Nets within spacing of an obstruction       382              0                0
Strap ends joined (``VDD``, ``VSS``)        42, 42           42, 42           42, 42
Supply shapes within spacing of an OBS      84               0                0
Criterion                                   FAIL             PASS             PASS
Routing and checks, wall time               7 s              19 s             20 s
Whole trial with GDS and pictures           19 s             33 s             33 s
==========================================  ===============  ===============  ==================

Release 1.0's column is the stock writer's abstract, ``build/views/work/rxba/rxba_raw.lef``, which differs from
release 1.0's ``rxba.lef`` only in ``USE CLOCK`` on ``clk`` and ``clk_axi``. The same trial on a copy of release
1.0's own ``rxba.lef`` (``make trial-rxba`` with ``TRIAL_VIEWS`` on that copy) gave the same figures and failed the
same way.

The router routed every net straight on its pin's layer, 22,929 um in all (Metal2 8,109 um, Metal3 14,820 um) with
no via. One net, ``s_axi_rdata[30]``, runs one track aside over most of its length. The initial detailed routing
left 7 violations of type ``Recheck`` on Metal2, which the first repair iteration cleared::

   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   VDD: 21 straps, 42 of 42 ends joined, 695 of 695 shapes joined, 0 near obstructions
   VSS: 21 straps, 42 of 42 ends joined, 695 of 695 shapes joined, 0 near obstructions

The antenna check now has the abstract's figures to work with. The 76 inputs with the least gate, 0.1092 um2 each
and most of the PHY link among them, reach a cumulative area ratio of 109.89 against the limit of 200 with their
60 um of Metal3 (``check_antennas -verbose`` on ``phy_valid``). A single-layer wire of minimum width to such a pin
must stay under about 109 um, or it needs a layer change or a diode. Ten AXI inputs
(``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_awprot``, ``s_axi_arprot``) reach no gate inside the block
and carry no antenna figure, so the check passes over them.

The merged GDS was read back once outside the make target, in KLayout. Its top cell is ``rxba_trial`` with the
die's extent, each of the 382 top wires merges with the block's own Metal2 or Metal3 inside the block outline, and
TopMetal2 holds 42 polygons, each one strap with both its extensions from rail to rail.

Pictures
--------

``make trial`` draws these with ``tests/cases/trial_picture.tcl`` into ``build/trial/rxba/``, and they are copied
here from that run.

The north clock, reset and test group on Metal2 alone, where the top's wires meet the block edge:

.. image:: trial_1_rxba_north.png

Each pin sits in an opening of the Metal2 obstruction, 0.21 um clear on both sides, which runs out to the edge.
With the stock abstract the obstruction runs over the pins, and each wire ends on its edge:

.. image:: trial_1_stock_north.png

An east bitmap group on Metal3, and the west ends of the lowest straps with their rails on TopMetal1, TopVia2 and
TopMetal2:

.. image:: trial_1_rxba_east.png

.. image:: trial_1_rxba_west.png

Bad inputs
----------

``make trial-bad`` must see the criterion fail, and it passes only if each of three bad abstracts fails:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Abstract
     - Result
     - Findings
   * - Stock writer's (``rxba_raw.lef``)
     - FAIL
     - 382 nets and 84 supply shapes within spacing of an obstruction. Routing, opens and antennas pass
   * - New abstract with an obstruction over ``clk``
     - FAIL
     - ``clk`` within spacing of an obstruction, all else passes
   * - The same obstruction run 2 um past the die edge
     - FAIL
     - ``[ERROR DRT-0073] No access point for u_rxba/clk (rxba).``, so no net is routed and all 382 are open

On the stock abstract, a check of the router's figures alone would have passed: the router reached every pin by
abutting the obstruction at the block edge, with no violation, and it reported nothing on the supply extensions,
which cross the TopMetal2 obstruction between the die edge and each strap end. Only the clearance check tells the two abstracts
apart. An obstruction that closes a pin's approach from outside stops the router (``DRT-0073``), as the third case
shows.

Design rules of the merged layout
---------------------------------

The kit's DRC tables for the layers that the top draws on were run once on each merged GDS, outside the make
target, with 4 parts a run::

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=trial.gds --topcell=rxba_trial \
     --table=metaln --table=topmetal1 --table=topvia2 --table=topmetal2 --mp=4 --no_density

The 33 rules of those tables (M2 to M5, TopMetal1, TopVia2 and TopMetal2 widths, spacings, enclosures and areas)
found no violation in either revision's top, in 173 s (``rxba``) and 185 s (``rxba_eco``)::

   INFO    | ✅ --- KLayout DRC Check Passed: No DRC violations detected in the layout. --- ✅

They check the top's wires and supply joints where they meet the block's own metal, which the abstract hides from the
router. The other tables (front end, Metal1, vias below TopVia2, density) and the antenna deck were not run.

What was not tried
------------------

- Timing at the top. No Liberty view was read.
- LVS of the merged GDS, and the DRC tables named above as not run.
- IR drop of the top's rails, and TopMetal2 density in the margin.
- Antenna figures for the block's own metal on each pin's net. The abstract gives gate and diffusion areas only,
  so the check counts the top's wire alone.
- Pins reached along the edge or from above, since every pin faces straight out. Routing over the block is not
  possible: the abstract obstructs Metal1 to TopMetal2 over the whole outline outside the openings.
- Any router but OpenROAD's.
