First routed layout and trial sign-off
======================================

A trial layout (placement ``u2`` of ``place_5.rst``, without the west fence, and the clock stage of ``cts_2.rst``)
went through global and detailed routing, the GDS and a full ``signoff run``. It decided the route and repair stages
of the flow.

Routing
-------

Global routing after the clock tree ended with no overflow (10 iterations, 4.85 mm of wire, 2 minutes). Detailed
routing ended with no violation after 32 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 3901662 um.
    [INFO ANT-0002] Found 24 net violations.

Antenna repair on the detailed routes inserted diodes on the 24 nets and a second detailed route cleared them.
``flow/final.tcl`` and ``flow/gds.py`` then wrote the database, the DEF, the netlist and a 72 MB GDS with no cell
left without layout.

Trial sign-off
--------------

The trial read the database before its antenna repair, so its antenna line was expected to fail. The lines that
decided something::

    PASS  routing, placement, grid, macros, corners, clocks, sdc, constrained, exceptions, lvs (1026 s), drc (2820 s)
    ERROR rtl, structure, crossings, equiv, power, ir: yosys: Cannot add cell
          `\clk_gate_u_scoreboard_gen_bitmap_capture0_u_capture_gate_u_cell' because a signal with the same name ...
    FAIL  parasitics: 251 of 46998 loaded nets have no or partial parasitics: clk_root, clk_spine_west, ...
    FAIL  slack  setup/func/slow: -2.4116 ns, u_header_parse.fe_hdr_tid[3] to u_agr_way1 A_ADDR[7];
                 396 of 11734 endpoints miss
                 hold/func/fast: -0.057 ns, captured_row[221] to writeback_word[31]/SCD; 43 endpoints
    FAIL  electrical  slew at the SRAM address pins 0.91 ns (typical, at most 0.476); fanout 16 at
                 clkbuf_0_clk_tap_west_north (at most 8); 3 pins over 300 fF

The trial ran with the netlist of the RTL before the two changes of the freeze table, so its gate-level runs of
``late`` and ``aging`` failed as the bench expects of that RTL.

Diagnosis and fixes
-------------------

- The clock stage named each new net after its buffer, and a netlist cannot give a cell and a wire one name. The
  nets are now named ``<buffer>_out``. This was behind the netlist errors and the missing parasitics.
- The setup misses came from nets that go round the macro rows. They were longer than the placement estimate, and
  gates sized for that estimate drove 120 to 345 fF with 1.2 to 3.2 ns edges. A new stage, ``flow/repair.tcl``,
  extracts the routed layout in a session of its own (extraction drops the router's patches from the database, and
  the same session's detailed route then stopped on ``DRT-1010`` non-orthogonal wires), splits clock buffers over
  the fanout limit, repairs slew, setup and hold with margins, and routes the touched nets again.
- Antenna repair on global routes rerouted its nets with every congestion iteration and took more than 30 minutes,
  so antennas are repaired on the detailed routes only.

On the trial layout the repair stage gave, with nominal extraction:

===========================  ==================  ==================
Figure                       Routed              After repair
===========================  ==================  ==================
Setup WNS, slow              -1.70 ns            -0.28 ns
Hold WNS, fast               -0.06 ns            -0.24 ns
Clock buffers split          (10 over fanout 8)  10 added
Nets routed again                                2,204
===========================  ==================  ==================

The remaining setup misses are on the fill register of word 2 and the stream's cache stage, and hold misses on the
write data of ``u_bitmap_way0_word2``. One repair round does not close them.

Committed flow
--------------

On the committed placement and clock tree, global routing with the derates of ``cts_3.rst`` left 23 overflow units
at the east mouth of channel C after 30 iterations. Detailed routing still ended clean, but the antenna repair
rerouted 117 nets into guides that were marked congested, and the second detailed route stopped::

    [ERROR DRT-0352] Input route guides are congested.

Derating Metal3 by 0.40 instead of 0.50 and Metal5 by 0.10 instead of 0.15 routed the same clock-tree database with
no overflow in 3 minutes (4.96 mm of wire). The figures of the committed flow follow in ``runs.rst`` and the README.
