Reset budgets, clock split in the clock stage, and repair on global routes
===========================================================================

Two builds from the floorplan on the same clock stage, at 7 threads each, in clean clones:

- ``route_5a``: commit 0e0277f. The reset pins' input delays count from the clock edge at the pin, the clock stage
  splits tree buffers over a fanout of 8, and ``clk_axi`` is trimmed by resizing its delay chain. Its route stage is
  that of ``route_4``: no repair between global and detailed routing.
- ``route_5b``: commit 830f684, the same floorplan, placement and clock stage. The route stage times the global
  routes with the technology LEF's cut resistances and each corner's capacitance (1.12 and 0.88 times the
  platform's layer values), repairs slew, setup and hold on them, and routes the changed nets again before
  detailed routing.

Clock stage (both)
------------------

::

   flow: 12 clock buffers split to a fanout of 8
   flow: round 1: clk_axi 0.077 ns ahead of clk
   flow:   wire13890_delay16 as sg13g2_buf_1: clk_axi 0.025 ns ahead of clk
   flow: clk_axi 0.020 ns ahead of clk
   worst slack max 0.05
   worst slack min 0.05

The clock stage's repair met its own 0.05 ns margins on the placement estimate (116 setup endpoints repaired, 536
hold buffers). The SRAM leads on the estimate were 0.537 to 0.634 ns, as in ``route_4``.

Global and detailed routing
---------------------------

==========================================  ======================  ======================
Figure                                      route_5a                route_5b
==========================================  ======================  ======================
Global route overflow                       0                       0
Setup on global routes, before repair       -1.10 ns (platform RC)  -1.57 ns (LEF vias, slow copy)
Setup on global routes, after repair        not repaired            -0.29 ns
Hold on global routes, after repair         -0.30 ns                -0.00 ns
Detailed route violations                   0                       0
Antenna nets after the route stage          2                       4
Wire                                        4.00 m                  4.01 m
Extracted setup, slow copy                  -1.935 ns               -0.634 ns
Extracted TNS, slow copy                    -118.3 ns               -30.4 ns
Extracted hold                              -0.069 ns               -0.028 ns
==========================================  ======================  ======================

The repair on global routes added 78 buffers for 79 slew misses, resized 258 cells and added 131 buffers on 532
setup endpoints, and left a few hold endpoints inside the margin (``RSZ-0062``, ``RSZ-0064``). The global routes
timed with the LEF's vias and the slow copy's capacitance read -1.57 ns, between the platform RC's -1.10 ns and the
extraction's -1.94 ns of the unrepaired ``route_5a``, so the estimate is still optimistic by some 0.37 ns.
``route_5b`` enters the repair rounds 1.3 ns nearer timing, and is the flow from here on; ``route_5a`` was not
carried further.

Repair rounds of route_5b
-------------------------

Commit b015953 (the repair stage of 830f684 with the SRAM input report), two rounds at 7 threads. Each round first
trims the clock on its own extraction: the last buffers ahead of ``clk_axi``'s tree and of each SRAM clock pin are
resized, and an SRAM pin still more than 0.06 ns over its lead gets one more delay buffer.

::

   flow: route extracted: setup -0.634 ns, hold -0.028 ns
   flow: repair round 1 from route
   flow: clk_axi after clk: +0.086 ns slow, -0.017 ns fast, over 5157 clk and 267 clk_axi registers; chain of 17
   flow: clk_axi after clk: +0.031 ns slow, -0.037 ns fast
   flow: u_scoreboard.u_bitmap_way0_word0.u_macro     lead 0.498 ns, was 0.639 ns
   flow: 0 SRAM input nets buffered
   flow: 940 nets to route again
   flow: repair_1 extracted: setup -0.309 ns, hold 0.034 ns
   flow: repair round 2 from repair_1
   flow: clk_axi after clk: +0.036 ns slow, -0.036 ns fast
   flow: 182 nets to route again
   flow: repair_2 SRAM inputs: worst hold 0.028 ns at u_scoreboard.u_bitmap_way1_word1.u_macro/A_DIN[38], worst setup 0.070 ns at u_scoreboard.u_agr_way0.u_macro/A_ADDR[2]
   flow: repair_2 extracted: setup -0.030 ns, hold 0.028 ns

After the trims of round 1 the SRAM leads on the extraction were 0.492 to 0.509 ns, except
``u_bitmap_way0_word3`` at 0.560 ns, whose error was at the 0.06 ns threshold. No SRAM input was over 0.55 ns of
slew, so no input buffer went in: the repair on global routes had already mended the address net that broke the
limit in ``route_4``. Round 1 repaired 67 slew and 5 fanout misses (48 buffers), resized 36 cells on 130 setup
endpoints and added 45 hold buffers; round 2 resized 6 cells and added 1 hold buffer.

After round 2 one endpoint misses setup, ``u_scoreboard.u_stream.stage_cache_data[27]`` by 0.030 ns (TNS
-0.03 ns), on a path from the shifter's ``prepared_fine[2]`` through six ``sg13g2_buf_1`` fanout buffers. The hold
slack is +0.028 ns, and the SRAM inputs meet both checks. The worst path after round 1 ran from the header register
``fe_hdr_ta[12]`` through the set hash to ``A_ADDR[4]`` of ``u_agr_way1``, with an ``sg13g2_xnor2_1`` driving
0.082 pF at 1.07 ns of slew; it met after round 2.
