ECO attempt 2: the 143 MHz revision
===================================

``make eco-gds`` of commit 11e8645 at 7 threads (``ECO_THREADS``), on the base revision's final database (the
``signoff_5`` layout), at 6.993 ns. Moves now keep to the repair's fanout buffers and never take a buffer further
from its own driver (``runs/rxba_eco_1.rst``). One round met setup and hold, so the stage stopped after it.

What the round did
------------------

::

    flow: 3 fanout buffers moved to the centre of their loads
    flow: 54 long wires of weak drivers buffered
    flow: 94 chain buffers upsized
    flow: 1876 clock nets and 1886 clock cells and SRAMs held
    flow: 47143 cells held in place
    flow: 307 nets to route again
    flow: 2 antenna violations
    flow: 0 antenna violations
    flow: round_1 SRAM inputs: worst hold 0.070 ns at u_bitmap_way1_word1 A_DIN[30], worst setup 0.108 ns at u_agr_way0 A_ADDR[1]
    flow: round_1 extracted: setup 0.057 ns, hold 0.040 ns

The 54 drive buffers (28 ``sg13g2_buf_8``, 26 ``sg13g2_buf_4``) sit at the outputs of the gates and registers whose
long wires the diagnosis found (``runs/rxba_eco_diagnosis.rst``), among them ``compare_ta[15]``, the way compare's
``sg13g2_nand2_2`` and the update step's last ``sg13g2_o21ai_1`` gates. The chain buffers of the ``found`` and
``cache_select`` distributions became ``sg13g2_buf_4``. The repair after them resized 15 more buffers and 5 gates and
added one hold buffer. Antenna repair added two diodes.

Touch and area
--------------

Counted by ``scripts/eco_touch.py`` on the cell tables of the base and the kept round. Each instance counts once.
Fill cells are left out, since every round lays them again around its changes and they carry no logic. Antenna
diodes count as standard cells.

.. list-table::
   :header-rows: 1

   * - Round
     - Added
     - Removed
     - Resized
     - Moved
     - Touched
     - Share of 47,292 cells
     - Area added
     - Share of 789,668.6 um2
   * - 1
     - 57
     - 0
     - 129
     - 0
     - 186
     - 0.39%
     - 1,939.6 um2
     - 0.25%

The three moved buffers were also upsized, so they count as resized. Of the 129 resized cells, 124 are repair
buffers and 5 are logic gates (four ``sg13g2_nand2_1`` and one ``sg13g2_inv_1``).

The 789,668.6 um2 of the base's standard cells break down as follows (``flow/cell_table.tcl`` on the base):

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - Registers (all scan flip-flops; scan adds 14.5 um2 to each, 78,731 um2 in all)
     - 5,424
     - 344,928
   * - Logic gates
     - 24,679
     - 224,015
   * - Repair buffers (fanout, wire, rebuffer, port and slew buffers)
     - 7,134
     - 83,887
   * - Clock tree: 1,322 tree buffers (59,966), 470 delay-chain cells (6,840), 50 trunk, spine and tap buffers
       (1,941), 32 clock gates (987)
     - 1,874
     - 69,735
   * - Tie cells (mostly the unused reset pins of flip-flops)
     - 7,095
     - 51,493
   * - Hold buffers elsewhere
     - 746
     - 12,182
   * - Hold buffers on SRAM inputs
     - 145
     - 2,368
   * - Antenna diodes
     - 195
     - 1,061

Rounds
------

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Cells touched
     - Area added (um2)
     - Overflow
     - DRC
   * - base
     - -0.243
     - -4.171
     - +0.036
     - 0
     - 0
     - 0
     - 0
   * - round 1 (kept)
     - +0.057
     - 0
     - +0.040
     - 186
     - 1,939.6
     - 0
     - 0

WNS and TNS are the slow corner's setup in ``func``, hold the worst of both corners, all on the flow's extraction of
each database. The incremental global route wrote no congestion report, which it does only when overflow is left.

An earlier build of the same round, before the drive buffers' nets were named apart from the buffers, read +0.061 ns
of setup with the same cells. Its netlist did not read in Yosys (a cell and a net of one name), so it was not kept.

Sign-off
--------

``signoff run signoff/rxba_eco.toml -j 8 --record`` (``signoff_eco_1``, 51 minutes) on the layout above. It ended in
SIGNOFF PASS with 30 checks passed. A first run without
``--record`` passed every check but ``record``, which wants a row of figures for the new configuration in
``runs/signoff.csv``. The run with ``--record`` wrote them::

   PASS  frozen       6 of 6 items passed
           pass logic: 0 changes
           pass clock_tree: 0 changes
   PASS  slack        57 of 57 items passed
           pass setup/func/slow_1p08V_125C: 0.056767 ns, cache_read[15] to stage_cache_data[33]
           pass hold/func/fast_1p32V_m40C: 0.039947 ns
   PASS  goals        7 of 7 items passed
           pass eco_cells_touched_pct: 0.56035 (at most 5)
           pass eco_area_added_pct: 0.24562 (at most 3)
   PASS  drc          3 of 3 items passed

Power is 38.39 mW (37.04 mW for the base at 7.246 ns), and the IR drop 1.13 mV on VDD (0.09%) and 1.68 mV on VSS
(0.14%). Gate-level simulation of the ECO netlist passed all 24 items, and its workload runs print one word per
cycle, an MPDU latency of 6 cycles and a bitmap latency of 9 cycles, as the RTL does.

The frozen check counts 55 cells added, 129 resized and 81 moved, where the project's own count gives 57, 129 and
0. It leaves out the two antenna diodes, and it counts the 81 resized cells that legalization also shifted under
both headings (the project's count puts each of them under resized only). The goal on the touched share adds its
four figures, so it reads 0.56%, above the exact 0.39%, and still far under 5%.

The project's own checks on this layout all passed: the scan shift simulation through all 8 chains of the ECO
netlist, the floorplan check (chains, pins, macros and layers unchanged), the clock report (15 of 15, ``clk_axi``
+0.035, -0.020 and -0.037 ns, SRAM leads 0.463 to 0.502 ns at the slow corner), the touch count and its bad-input
test (four of four cases), and the four-state check of the RTL, which both revisions share.
