spares_2: spare groups in the base layers of the repaired layouts
================================================================

The spare stage (``make -j 2 spares-gds``, ``flow/spares.tcl`` with ``flow/spare_sites.py``) ran at 7 threads on
copies of the final databases of ``repair_2``'s two revisions, with the stage of commit 0e8555e. Its waiting
change is release 2.1's lost-event patch as traced in the repaired netlist (``eco/lostirq/patch_repaired.v``),
remapped onto the spare mix: 45 gates and 4 flip-flops. ``runs/spares_2/`` keeps the stage's records, the trial of
the waiting change and the sign-off lines.

Result
------

Lines of the stage and of ``scripts/route_changes.py`` on the base revision::

   spares: 159 ungated clock leaves with room; CLK pin 2.75 fF, wire 0.189 fF/um
   spares: 211 near-critical cells, and 12317 shapes of their 211 nets and of 87 clock trunks, kept clear
   spares: 1812 flip-flop places within a leaf's stub, on 64 leaves
   spares: 6 of 36 patch inputs need a group at their driver, in 5 groups
   spares: 9 groups at the drivers of the patch's inputs
   spares: 67 groups after reach
   spares: 63 groups after pruning, 2 moved onto a leaf's place, 34 with none
   spares: 69 groups after density, 69 aimed at
   spares: 33 cells placed across a near-critical wire or clock trunk from their group's first cell: ...
   spares: 69 groups, 14522 um2 (2.02%), farthest register 144.9 um
   hold: 0 violations after detailed routing, 0 in build/spares/rxba/reports/spares_drc.rpt
   flow: spares extracted: setup 0.085 ns, hold 0.039 ns
   route_changes: 276 new nets, 0 removed, 0 nets with changed pins, 0 rerouted with the same pins, 0 of them clock nets

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base, 138 MHz
     - ECO revision, 143 MHz
   * - Groups, spare area (of the revision's standard cells)
     - 69, 14,522 um2 (2.02%)
     - 76, 15,996 um2 (2.21%)
   * - Cells added (18 a group), filler cells removed
     - 1,242, 1,531
     - 1,368, 1,699
   * - Nets of the revision rerouted, clock nets among them; new tie nets
     - 0, 0; 276
     - 0, 0; 304
   * - Groups with a qualifying ``clk`` leaf within the stub; with a ``clk_axi`` leaf
     - 33 of 69; 3
     - 44 of 76; 2
   * - Setup and hold, sign-off (revision: +0.084979 / +0.039010 ns; +0.065136 / +0.034520 ns)
     - +0.085079 / +0.039042 ns
     - +0.065785 / +0.036247 ns
   * - Farthest register from a group's cell (spare map check)
     - 143.6 um
     - 140.7 um
   * - Standard-cell area, sign-off (locked limit)
     - 734,807 um2 (735,000)
     - 738,227 um2 (745,000)
   * - Sign-off with ``--record``
     - SIGNOFF PASS, 30 passed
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
a wire. The base then read +0.085 ns. On the final siting the rule moves 33 cells on the base and none on the ECO
revision.

That siting had 62 groups of two flip-flops on the base (16,986 um2, 2.36%), and sign-off read 737,271 um2 of
standard cells, over the locked 735,000 um2 (``rxba_spares`` SIGNOFF FAIL on ``goals``; ``rxba_eco_spares`` SIGNOFF
PASS at 738,395 um2). The repaired base is 720,284 um2, 12,512 um2 more than release 2.0's, because its recovery round
was dropped (``runs/repair_2.rst``), and reach alone needs about 62 groups. A group now holds one flip-flop
(210.5 um2), the change's flip-flops of step 2 take a group each, and the density step stops below the revision's
area limit, which the stage reads from the sign-off limits.

On that siting the spare map check failed on the base: 17 registers lay up to 162.9 um from any cell of a group.
Group 20's centre lay in the keep-out of the stream's near-critical cells, and its cells 45 um from it. Centres now
lie outside the keep-out, which left one register at 150.0 um, and the siting counts reach within 145 um of a centre.

What is open
------------

- The trial of the waiting change reads the lost event's register at +0.417 ns on the base and +0.194 ns at
  143 MHz. It estimates every wire from the placement, the release's own too, and the metal-only stage's extraction
  read that path about 0.5 ns worse (``runs/metal_2.rst``).
- The leaf rule is met by 33 groups of 69 on the base and 44 of 76 on the ECO revision, for the reasons of
  ``runs/spares_1.rst``.
