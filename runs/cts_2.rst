Clock tree of the frozen RTL
============================

The clock stage of commit e3af285 on the placement of ``place_4.rst`` (RTL of commit 83ad33c), in one run with no
manual step. Figures are at the slow corner with placement parasitics unless a row says otherwise.

Result
------

The balance needed two rounds of delay chains and then none::

    flow: target latency 2.418 ns
    flow: round 0: 40 groups delayed
    flow: round 1: 21 groups delayed
    flow: round 2: 0 groups delayed
    flow: round 1: SRAM clock lead 0.508 ns
    flow: round 1: clk_axi 0.008 ns ahead of clk

Timing repair after the tree::

    0* | ... |   -0.351 |      -92.7 |       -8.2 |    106 | u_scoreboard.u_bitmap_way1_word1.u_macro/A_MEN
    final | ... |    0.050 |      -89.6 |        0.0 |      0 | u_scoreboard.step_way_last\[0\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 992 hold buffers.
    worst slack max -0.38
    worst slack min -0.03

Setup repair met its 0.05 ns margin, and the hold buffers and the legalization after them took the worst setup
slack back to -0.38 ns. The hold figure comes from one session with both corners loaded.

``scripts/clock_report.sh`` on this database, one corner a session:

======================  ============  ============  ============
Figure                  slow          typical       fast
======================  ============  ============  ============
``clk`` mean latency    2.347         1.593         1.167
``clk_axi`` - ``clk``   -0.015        -0.102        -0.130
SRAM lead, mean         0.490         0.256         0.120
SRAM lead, range        0.411-0.646   0.182-0.402   0.048-0.259
Port register skew      0.05-0.24     0.05-0.24     0.06-0.27
======================  ============  ============  ============

The report passes 11 checks and fails 4: the two window state SRAMs lead by 0.646 and 0.620 ns against 0.50
+-0.10 ns, and ``clk_axi`` is 102 and 130 ps ahead of ``clk`` at the typical and fast corners. The causes are those
of ``cts_1.rst``: one delay for the whole SRAM branch, and ``clk_axi`` balanced with cell delay at the slow corner
only.

Per-pin SRAM lead
-----------------

The stage now delays the shared SRAM branch until the nearest pin leads by less than 0.58 ns, and then each pin's own
buffer. A first version read one pin's lead after another pin's buffer had gone in, which left the shared net
without parasitics, and it delayed every pin by about 0.6 ns too much (leads of -0.17 to +0.44 ns on an earlier
placement). Every lead is now read before any buffer goes in. Two runs of the clock stage on this placement:

=======================================  ==================  ===============  ==============
Shared branch stops below                SRAM lead at slow   Checks passed    WNS, hold
=======================================  ==================  ===============  ==============
0.55 ns                                  0.373-0.491         11 of 15         -0.25, -0.03
0.58 ns (kept)                           0.420-0.514         13 of 15         -0.26, -0.03
=======================================  ==================  ===============  ==============

With the kept setting the report passes every SRAM pin. Its two misses are the ``clk_axi`` balance at the typical
and fast corners (-102 and -130 ps), as before.
