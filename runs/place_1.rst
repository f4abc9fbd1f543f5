First placement
===============

The first placement of the full design on the floorplan of the specification, with scan flip-flops, the 8 stitched
chains, clock gates, 0.2 ns of setup uncertainty and 5% derates. Run with ``make place`` and ``make cts`` on the RTL of
commit 06420ca, 8 threads. Timing is at the slow corner with estimated parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - WNS at 7.246 ns
     - TNS at 7.246 ns
     - WNS at 6.993 ns
     - TNS at 6.993 ns
   * - placement
     - -6.536
     - -5,576
     - -6.789
     - -6,258
   * - clock tree, setup and hold repair
     - -2.140
     - -621
     - -2.393
     - -924

The worst path after the clock tree, from ``cts_timing_7.246.rpt``::

   u_scoreboard.row_way$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)        3.283
   ... 4 fan-out buffers ...                                     5.102
   _34225_/X (sg13g2_mux2_1)                                     5.574
   _49381_/Y (sg13g2_nand3_1)   cap 0.169 slew 2.298  delay 2.086  8.911
   u_scoreboard.u_shifter.stage_window[13]$_SDFF_PP0_/D         10.953
   slack (VIOLATED)                                             -2.140

Diagnosis. Two causes add up. The way select of the bitmap row fans out from one flip-flop to every bitmap bit, and
the selected bits then travel from the channels to the shifter in the east zone in the same cycle as the first shift
stage. And the flow does not repair slew and long wires after placement: single gates drive 0.17 pF with 2.3 ns of
slew, and the reset release tree is a chain of ``sg13g2_buf_1`` with 1.6 ns of slew (recovery slack -0.18 ns). At
placement the unrepaired nets make the figures far worse than after the clock tree.

Fix, in the next run: repair design after global placement (slew, capacitance, fan-out, long wires) and resize the
synthesis buffers, and register the way-selected bitmap row beside the capture banks so that the cross-die move is a
flip-flop-to-flip-flop path.

Not checked: routing (global routing was stopped after 20 minutes without an answer), hold at the fast corner, the
SRAM clock lead and the ``clk_axi`` balance (not built yet), 47 slew violations on SRAM address pins after the tree.

.. image:: place_1.png
   :width: 600
