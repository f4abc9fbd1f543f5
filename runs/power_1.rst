Area and power by cell class
============================

The release 1.1 sign-off runs (``release_2``) give power by instance at the typical corner on the sign-off workload,
in ``build/signoff/<configuration>/power/instances.tsv``. This run sorts every placed instance of the two layouts
into classes and adds up their area and power, as a basis for the area and power recovery. Both sign-off runs read
``build/signoff/<configuration>/layout/final.odb``, which is the same file as ``build/flow/final.odb`` (base,
SHA-256 ``a538b698...``) and ``build/eco/final.odb`` (143 MHz revision, ``ab164e0f...``).

What was run
------------

For each configuration (``rxba`` shown), with the flow's environment (``PLATFORM_DIR``, ``SRAM_DIR``, ``MACROS``)::

   POWER_DB=build/signoff/rxba/layout/final.odb \
     POWER_SPEF=build/signoff/rxba/parasitics/typ_1p20V_25C.spef POWER_WORK=build/power/rxba \
     openroad -no_init -no_splash -threads 2 -exit scripts/power_groups.tcl
   python3 scripts/power_groups.py build/power/rxba/classes.tsv build/signoff/rxba/power/instances.tsv \
     build/signoff/rxba/report.json --loads build/power/rxba/loads.tsv --names

``scripts/power_groups.tcl`` takes about 25 s a layout. It traces the clock network from the ``clk`` and ``clk_axi``
ports through buffers, inverters and clock gates (a cell entered at its clock pin whose output reaches another clock
pin), and sorts the other cells by their masters: Liberty buffers and inverters, cells with a clock pin, tie cells
(one output and no input), macros, and filler and antenna cells. The tools' names decide only what connectivity
cannot tell apart:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Cells, and the names that placed them there
   * - ``clock_trunk``
     - clock buffers named ``clk_root``, ``clk_spine_*``, ``clk_tap_*``, ``clk_gates_*``, ``clk_sram*``
   * - ``clock_delay``
     - clock buffers named ``*_delayN``: behind the taps (127), ahead of the 32 clock gates (291), on the SRAM clock
       (35) and the ``clk_axi`` chain ``wireN_delayN`` (17)
   * - ``clock_tree``
     - every other clock buffer: ``clkbuf_*`` (1,322), and ``wireN`` (12) and ``max_lengthN`` (2) that repair put on
       clock nets
   * - ``clock_gate``
     - the 32 ``sg13g2_slgcp_1``, found by connectivity
   * - ``register``
     - other cells with a clock pin (``sg13g2_sdfrbpq_1`` and ``_2``)
   * - ``tie``
     - ``sg13g2_tiehi`` and ``sg13g2_tielo``
   * - ``port_buffer``
     - buffers named ``inputN``, ``outputN``, ``test_mode_input``
   * - ``hold_buffer``
     - buffers named ``holdN`` (all ``sg13g2_dlygate4sd3_1``)
   * - ``repair_buffer``
     - buffers named ``fanoutN``, ``wireN``, ``rebufferN``, ``load_slewN``, ``max_lengthN``, and in the ECO
       revision ``eco_driveN`` (54). No ``split``, ``clone`` or other buffer name was found.
   * - ``logic``
     - every other cell, all with synthesis names; no buffer is left in it

``scripts/power_groups.py`` joins the class table with ``instances.tsv`` (names without escapes, and the master
must agree) and stops on a missing file, an instance in one table only (fill cells aside), an unparsed line, or a
total more than 0.1% off ``report.json``. Both runs matched the report exactly::

   power_groups: power mW 37.0357 against the report's 37.0357, matches (0.000%)
   power_groups: cell area um2 789668.6112 against the report's 789668.6112, matches (0.000%)
   power_groups: PASS

The report's cell area counts the antenna cells and leaves out fill and macros. The clock classes add up to
18.743 mW and the registers to 14.767 mW, as the report's clock and sequential groups do (18.742 and 14.767 mW).
``scripts/power_groups_test.sh`` runs the join on damaged copies of the base tables: a power table cut halfway
through a line, cut by 1,000 lines, a class table short of 10 lines, a field that is not a number, one cell with
0.1 mW more (0.27% over the report), a report without ``power_mw`` and a missing file. All seven fail, the
unchanged copy passes, and the class script stops on a missing database (9 of 9 cases as expected).

Results
-------

Power is in mW, area in um2. OpenSTA's instance power puts a net's switching power on its driver, so the clock
nets' switching power is in the clock buffers' rows (5.16 of the clock tree's 14.65 mW in the base), and the
registers' rows hold the internal power of their clock pins.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 10 10 14 10

   * - Class
     - Cells, base
     - Area, base
     - Power, base
     - Cells, ECO
     - Area, ECO
     - Power, ECO
   * - clock_trunk
     - 36
     - 1,306
     - 1.078
     - 36
     - 1,306
     - 1.118
   * - clock_tree
     - 1,336
     - 60,601
     - 14.653
     - 1,336
     - 60,601
     - 15.190
   * - clock_delay
     - 470
     - 6,840
     - 2.936
     - 470
     - 6,840
     - 3.043
   * - clock_gate
     - 32
     - 987
     - 0.076
     - 32
     - 987
     - 0.079
   * - register
     - 5,424
     - 344,928
     - 14.767
     - 5,424
     - 344,928
     - 15.303
   * - tie
     - 7,095
     - 51,493
     - 0.000
     - 7,095
     - 51,493
     - 0.000
   * - port_buffer
     - 368
     - 5,342
     - 0.208
     - 368
     - 5,342
     - 0.215
   * - hold_buffer
     - 891
     - 14,550
     - 0.090
     - 892
     - 14,566
     - 0.093
   * - repair_buffer
     - 6,767
     - 78,560
     - 1.518
     - 6,821
     - 80,452
     - 1.578
   * - logic
     - 24,678
     - 224,000
     - 1.532
     - 24,678
     - 224,020
     - 1.586
   * - antenna
     - 195
     - 1,061
     - 0.000
     - 197
     - 1,072
     - 0.000
   * - sram
     - 12
     - 1,030,782
     - 0.177
     - 12
     - 1,030,782
     - 0.184
   * - Report
     - 47,292
     - 789,669
     - 37.036
     - 47,349
     - 791,608
     - 38.388

The last row gives the report's cell area, which leaves out the macros and fill, and its total power, which
includes the macros. The ECO revision differs by its 54 ``eco_drive`` buffers, one hold buffer, two antenna cells and
129 resized cells. The power of each class is 3.5% to 4% higher than the base's, close to the 3.6% of its clock.

Clock network and tie cells
---------------------------

Every one of the 1,336 ``clock_tree`` buffers and 26 of the 36 trunk buffers are ``sg13g2_buf_16``. The delay cells
are ``sg13g2_buf_4`` (464), ``_2`` (4), ``_8`` and ``_16`` (one each), and the other trunk buffers, on the SRAM
clocks, ``sg13g2_buf_2`` (5), ``_4`` (4) and ``_8`` (1). Of the 5,424 registers, 3,019 lie behind a clock gate and
2,405 are clocked freely. The base's clock tree splits as follows (the ECO's has the same cells):

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - ``clock_tree`` buffers
     - Cells
     - Area
     - Power
   * - Free-running, leaf
     - 369
     - 16,738
     - 9.609
   * - Free-running, above the leaves
     - 117
     - 5,307
     - 4.665
   * - Behind a clock gate, leaf
     - 654
     - 29,665
     - 0.250
   * - Behind a clock gate, above the leaves
     - 196
     - 8,891
     - 0.129

A leaf buffer drives register clock pins only. The 1,023 leaf buffers (all ``sg13g2_buf_16``, input 17.3 fF) drive
a mean of 34.2 fF at the typical corner (pin capacitance plus extracted wire):

.. list-table::
   :header-rows: 1

   * - Load (fF)
     - 0-10
     - 10-20
     - 20-30
     - 30-40
     - 40-60
     - 60-80
     - 80-120
     - 120-160
   * - Leaf buffers
     - 17
     - 118
     - 269
     - 318
     - 262
     - 27
     - 8
     - 4

Their fanout is 1 (2 buffers), 2 (78), 3 (111), 4 (215), 5 (223), 6 (97), 7 (48) and 8 (249). The ECO layout gives
the same but for three more buffers in the 40-60 fF bin and three fewer in the 30-40 fF bin.

All 7,095 tie cells drive one load each. Of the loads, 4,798 are ``RESET_B`` pins of registers without a reset
(``sg13g2_tiehi``), 2,262 are SRAM pins (BIST inputs, byte masks, ``A_DLY``), 33 are logic and register data pins,
and two are output ports.

Clock tree resize estimate
--------------------------

To size the clock tree's share, a one-off OpenROAD session (not kept in the repository) read the sign-off power
step's own inputs (typical Liberty, layout, typical SPEF, ``ports.sdc`` and the workload's activity), changed the
masters of the ``clock_tree`` buffers in memory and computed the instance power again. Unchanged, it gave the
report's 37.036 mW. Wires and activity stay as extracted and simulated, and timing was not run.

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 24 14

   * - Masters
     - Base (mW)
     - ECO (mW)
     - Register clock slew, typical (median, 99%, max)
     - Cell area
   * - As built
     - 37.036
     - 38.388
     - 24, 43, 81 ps
     -
   * - Leaf buffers ``sg13g2_buf_4``
     - 30.615
     - 31.733
     - 52, 98, 160 ps
     - -31,554
   * - Leaf ``sg13g2_buf_4``, the other 313 ``sg13g2_buf_8``
     - 29.274
     - 30.344
     - 53, 98, 161 ps
     - -38,369

Recovery by saving
------------------

The goals need 2.24 mW and 54,670 um2 from the base and 2.29 mW and 46,610 um2 from the ECO revision. All the
figures below are estimates.

The clock tree comes first. Smaller leaf buffers save about 6.4 mW in the base and 6.7 mW in the ECO revision by the
estimate above, and 31,550 um2, and about 7.8 mW and 38,370 um2 with the upper buffers at ``sg13g2_buf_8``. Most of
the power is in the free-running tree, and most of the area in the gated trees. Insertion delay, skew, the SRAM lead,
the ``clk_axi`` balance and setup and hold at the slow and fast corners were not checked, and the 470 delay cells
(2.94 mW, 6,840 um2) that balance the taps and gates would be set again.

Tie cells come second for area and save no power. Sharing one tie cell among up to 8 loads would leave about 890 of
the 7,095 and free about 45,000 um2. That count ignores the distance between the loads.

Repair buffers hold 78,560 um2 and 1.52 mW in the base, of which the 1,011 ``sg13g2_buf_8`` named ``wireN`` draw
1.22 mW. This run gives bounds only: every repair buffer at ``sg13g2_buf_1`` would free at most 29,450 um2, and
removing them all at most 78,560 um2 and 1.52 mW. How many the timing and slew limits let go was not measured.

Post-route downsizing of logic, registers and port buffers to drive strength 1 would free at most 8,540 um2 (logic
5,380, port buffers 2,670, the 266 ``sg13g2_sdfrbpq_2`` 480), a bound that ignores timing. The power of these
classes is mostly the registers' 14.77 mW, which resizing barely moves.

Not checked
-----------

Timing of any change above. The register power was not split between gated and free-running registers. The hold,
repair and port buffer classes rest on the tools' names. Note that 76 of the 147 input buffers sit behind a hold
buffer that repair placed on the port net itself, so they touch no port.
