Committed flow to the GDS
=========================

The flow of commit bdadbb4 on the RTL of commit dab1f50, built from a clean clone with ``make final`` at 8 threads.
It is the first layout of the committed flow that reaches the GDS.

==========================================  ==========================================================
Stage                                       Result
==========================================  ==========================================================
Synthesis                                   32,404 cells, 619,754 um2 entering the floorplan (52.0%)
Placement, slow corner                      WNS -0.167 ns at 7.246 ns, -0.420 ns at 6.993 ns
Clock tree (placement parasitics)           WNS -0.41 ns, hold +0.05 ns
Global route                                0 overflow, 30 iterations allowed, WNS -1.08 ns (estimate)
Detailed route                              0 violations, 4.00 mm of wire; 136 antenna nets, 6 after
                                            the second route
Repair, extracted before                    WNS -1.62 ns, hold -0.10 ns (nominal extraction)
Repair                                      12 clock buffers split, 34 buffers for slew, 171 setup and
                                            291 hold endpoints repaired (228 hold buffers), 2,446 nets
                                            routed again, 0 violations, 1 antenna net left
Repair, extracted after                     WNS -0.15 ns, hold -0.01 ns (nominal extraction)
GDS                                         72 MB, no cell without layout
==========================================  ==========================================================

The clock stage balanced ``clk_axi`` to 114 ps after ``clk`` in its estimate: the last trim step, one
``sg13g2_buf_1`` ahead of the root buffer, added 0.19 ns where a fraction of the chain's 0.13 ns was meant. The SRAM
leads in the estimate were 0.54 to 0.64 ns, aimed 0.10 ns above the designed 0.50 ns (``cts_3.rst``).

Not run
-------

The sign-off command, the clock report on the extracted layout, the scan shift simulation and gate-level runs of this
layout have not run yet. The figures above are the flow's own, with nominal extraction and no corner spread; sign-off
times with 1.12 and 0.88 times the extracted capacitance.

.. image:: route_3.png
