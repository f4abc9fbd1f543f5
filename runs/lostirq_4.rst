lostirq_4: the lost-event ECO on the repaired base with hand patches of its own netlist
=======================================================================================

``lostirq_4`` runs release 2.1's functional ECO stage on both revisions of ``repair_2``
(``make -j 2 lostirq-gds``), with ``eco/lostirq/patch_repaired.v``. That file holds release 2.1's three hand patches
(the lost event, read data bit 2, ``irq``) with every net input traced again in the repaired netlist. Three nets
kept their names, the reset sample moved from ``net10020`` to ``net10040``, and the stream's overflow and late
events come from other nets. The late event takes an ``sg13g2_nand2b_1``, since the new netlist holds ``late_start``
in true polarity only. ``flow/patch_cones.py`` finds each hand patch equal to the patched RTL's synthesis on 262,144
random vectors, and ``scripts/patch_cones_test.sh`` now runs on this file (5 of 5).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ``rxba`` (7.246 ns)
     - ``rxba_eco`` (6.993 ns)
   * - Start, extracted
     - +0.085 ns, hold +0.039 ns
     - +0.065 ns, hold +0.035 ns
   * - After the ECO, extracted
     - +0.083 ns, hold +0.039 ns
     - -0.030 ns, hold +0.035 ns
   * - Cells added, removed, resized, moved
     - 52, 0, 0, 0 (0.13%)
     - 51, 0, 0, 0 (0.12%)
   * - Area added
     - 716.7 um2 (0.10%)
     - 711.2 um2 (0.10%)

Against ``lostirq_3`` (no hand patch) the base goes from -2.425 ns to +0.083 ns: the lost report now takes one gate
from the aging queue's own net, and the flip-flop sits at that net's driver.

The 143 MHz revision misses by 0.030 ns on three ``clk_axi`` to ``clk`` paths, from ``u_regs.cfg_age_tick[16]`` to
``u_aging.aging_set[2]``, ``[1]`` and ``[5]``. Its worst stage, ``u_aging.init_done_sg13g2_nand3_1_B``, drives 0.053
pF where it drove 0.046 pF in the base (0.645 ns against 0.573 ns), because the stage rerouted that net among its 94
nets; the path had +0.077 ns in the base. 
Fix
---

A new step of the stage (``flow/lostirq_fix.tcl``) reads the ECO's extraction and, where a path fails, gives every
driver above 0.4 ns of slew on the failing paths a ``sg13g2_buf_4`` beside it for all its loads. It adds cells only,
legalizes them with every other cell locked, routes the changed nets and extracts again. A database with no failing
path is left as it is, which is the case of the 138 MHz revision (built and signed off before the step existed).
On a copy of the 143 MHz database it buffered the one ``sg13g2_nand3_1`` and read +0.060 ns, hold +0.034 ns::

   flow: u_scoreboard.u_aging.init_done_sg13g2_nand3_1_B_Y buffered after sg13g2_nand3_1 u_scoreboard.u_aging.init_done_sg13g2_nand3_1_B
   flow: lostirq extracted: setup 0.060 ns, hold 0.034 ns

The 143 MHz revision's stage was then run again with the step (``make build/lostirq/rxba_eco/final.gds``) and gave
the same result::

   flow: lostirq extracted: setup -0.030 ns, hold 0.035 ns
   flow: 1 slow drivers buffered on the failing paths
   flow: lostirq extracted: setup 0.060 ns, hold 0.034 ns
   eco_touch: added 52, removed 0, resized 0, moved 0
   eco_touch: area added 725.8 um2, 0.10% of the base (limit 0.5%)

Sign-off
--------

``rxba_lostirq`` ends in SIGNOFF PASS with ``--record`` (30 passed, ``lostirq_4/rxba_lostirq_signoff.txt``): setup
+0.082747 ns, hold +0.039010 ns, 721,000 um2, 29.00 mW, 0.11% of the base's cells touched and 0.10% of its area
added, ``frozen`` (ports, pins, pin order, outline, placement), ``equiv`` and ``rtl`` against the patched RTL.

``rxba_eco_lostirq`` ends in SIGNOFF PASS with ``--record`` (30 passed, ``lostirq_4/rxba_eco_lostirq_signoff.txt``):
setup +0.060198 ns, hold +0.034439 ns, 722,960 um2, 30.05 mW, 0.11% of the base's cells touched and 0.10% of its
area added.
