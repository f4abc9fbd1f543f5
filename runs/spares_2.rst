spares_2: spare groups in the base layers of the repaired layouts
================================================================

The spare stage (``make -j 2 spares-gds``, ``flow/spares.tcl`` with ``flow/spare_sites.py``) ran at 7 threads on
copies of the final databases of ``repair_2``'s two revisions, with the stage of commit 9cfb228. Its waiting change
is release 2.1's lost-event patch as traced in the repaired netlist (``eco/lostirq/patch_repaired.v``), remapped onto
the spare mix: 45 gates and 4 flip-flops. ``runs/spares_2/`` keeps the stage's records, the trial of the waiting
change and the sign-off lines.

Result
------

Lines of the stage and of ``scripts/route_changes.py`` on the base revision::

   spares: 159 ungated clock leaves with room; CLK pin 2.75 fF, wire 0.189 fF/um
   spares: 211 near-critical cells, and 12317 shapes of their 211 nets and of 87 clock trunks, kept clear
   spares: 1812 flip-flop places within a leaf's stub, on 64 leaves
   spares: 6 of 36 patch inputs need a group at their driver, in 5 groups
   spares: 9 groups at the drivers of the patch's inputs
   spares: 65 groups after reach
   spares: 62 groups after pruning, 2 moved onto a leaf's place, 35 with none
   spares: 24 cells placed across a near-critical wire or clock trunk from their group's first cell: ...
   spares: 62 groups, 16986 um2 (2.36%), farthest register 149.9 um
   hold: 0 violations after detailed routing, 0 in build/spares/rxba/reports/spares_drc.rpt
   flow: spares extracted: setup 0.085 ns, hold 0.039 ns
   route_changes: 248 new nets, 0 removed, 0 nets with changed pins, 0 rerouted with the same pins, 0 of them clock nets

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 138 MHz
     - ECO revision, 143 MHz
   * - Groups, spare area (of the revision's standard cells)
     - 62, 16,986 um2 (2.36%)
     - 59, 16,164 um2 (2.24%)
   * - Cells added (19 a group), filler cells removed
     - 1,178, 1,709
     - 1,121, 1,627
   * - Nets of the revision rerouted, clock nets among them; new tie nets
     - 0, 0; 248
     - 0, 0; 236
   * - Groups with a qualifying ``clk`` leaf within the stub; with a ``clk_axi`` leaf
     - 27 of 62; 3
     - 27 of 59; 2
   * - Setup and hold, sign-off (revision: +0.084979 / +0.039010 ns; +0.065136 / +0.034520 ns)
     - +0.084557 / +0.038868 ns
     - +0.065099 / +0.035457 ns
   * - Standard-cell area, sign-off (locked limit)
     - 737,271 um2 (735,000)
     - 738,395 um2 (745,000)
   * - Sign-off with ``--record``
     - SIGNOFF FAIL, 29 passed, ``goals`` failed on ``cell_area_um2``
     - SIGNOFF PASS, 30 passed

How the siting came about
-------------------------

The stage of release 2.2 anchored a group at the driver of every input of the waiting change. The repaired patch
reads 36 nets of the release at other places, which gave 18 anchored groups and 67 groups in all, over the 2.5% cap,
and the stage stopped. Only inputs that need a group now get one: those that arrive within 2.0 ns of the period of a
clock that they reach, or whose driver has less than 0.5 ns of setup slack. These are the lost timeout report, the
AXI read data of ``IRQ_STATUS`` and four inputs of the lost event.

The trial of the metal-only stage then stopped on the 143 MHz revision with no spare flip-flop on a ``clk_axi`` leaf
for ``irq_lost``. An anchored group had taken the leaf place that step 2 had chosen for the change's flip-flop, and
the two places of step 2 lay on one leaf, which takes one new sink at most. The change's flip-flops now lie on two
leaves, in places that no other group takes. Two such places 0.5 um apart also overlapped, so overlapping places are
now skipped too.

With that the base read +0.0834 ns at the flow's extraction, 1.5 ps below the revision. The path to
``stage_cache_data[22]`` runs through ``shift_window_out[86]``, whose Metal3 wire gained 0.09 fF of crossing
capacitance from six tie wires of groups 52 and 60, which cross it on Metal2 and Metal4. A group's cells now stay on
the side of every near-critical wire and clock trunk on which its first cell lies, unless no place on that side is
free within 80 um. Measured from the group's centre instead, the rule moved 69 cells, since a centre can lie on such
a wire; from the first cell it moves 24 on the base and 5 on the ECO revision. The base then read +0.085 ns.

What is open
------------

- ``rxba_spares`` misses the locked area limit by 2,271 um2. The repaired base is 720,284 um2, 12,512 um2 more than
  release 2.0's, because its recovery round was dropped (``runs/repair_2.rst``), and reach alone takes 62 groups. The
  cap of 2.5% had kept the limit met on release 2.0's base only.
- The trial of the waiting change reads the lost event's register at +0.427 ns on the base and +0.204 ns at 143 MHz.
  It estimates every wire from the placement, the release's own too, and the metal-only stage's extraction read that
  path 0.5 ns worse (``runs/metal_2.rst``).
- The leaf rule is met by 27 groups of 62 on the base and 27 of 59 on the ECO revision, for the reasons of
  ``runs/spares_1.rst``.
