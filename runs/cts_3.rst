Clock branches along the passage and the channels
=================================================

The clock stage of ``cts_2.rst`` set the SRAM lead and the ``clk_axi`` balance on the placement estimate of the
wires. The first global route of the fenced placement (``place_5.rst``, run ``u2``) measured them again with
global-routing parasitics (``scripts/clock_report.tcl`` on the global-route database):

======================================  ======================  ==========================================
Figure, slow corner                     Placement estimate      Global routing
======================================  ======================  ==========================================
SRAM lead, west column macros           0.45 to 0.51 ns         0.04 to 0.06 ns
SRAM lead, east column macros           0.45 to 0.51 ns         0.33 to 0.37 ns
Hold at the bitmap write data, fast     met                     -0.52 ns (SRAM clock late)
======================================  ======================  ==========================================

Cause
-----

The SRAM clock pins hung on one net from the trunk in the north band, with a buffer beside each pin. The placement
estimate draws that net as a Steiner tree with trunks straight down over the macro rows, where no vertical track
exists. The router took the nets round through the passage and the zones, and the west column's pins, furthest
from the passage, lost most of their lead. The clock gates' drivers beside the root had the same kind of net.

Fix
---

``flow/cts.tcl`` now builds every clock net where routing can follow it:

- One driver in the passage beside each channel feeds that channel's four SRAM clock buffers, so the SRAM nets run
  down the passage and along the channel.
- Each clock gate hangs on a driver at its nearest tap, fed from that tap's spine, and the driver drives the gates
  directly.
- The SRAM lead target is 0.60 ns in the estimate, and ``clk_axi`` aims 35 ps ahead of ``clk``, from the offsets
  measured below. The AXI balance ends with single ``sg13g2_buf_1`` steps, finer than the 0.13 ns of the chain.

Results
-------

Run ``u3`` (placement with all fences, this clock structure, lead target 0.50 ns), measured on its global route:

======================================  ======================  ======================
Figure                                  Slow corner             Fast corner
======================================  ======================  ======================
Mean register latency                   2.913 ns                1.369 ns
SRAM lead, all 12 pins                  0.387 to 0.415 ns       0.154 to 0.228 ns
``clk_axi`` minus ``clk``               +0.150 ns               -0.028 ns
======================================  ======================  ======================

The 12 SRAM leads now lie within 0.03 ns of each other against global routing, 0.10 ns below the estimate's 0.50 ns,
which gave the target of 0.60 ns. The AXI clock came out 0.124 ns later than the estimate's balance (-0.026 ns) at
the slow corner, and 0.054 ns earlier at the fast corner, so its delay (mostly cells) and the core tree's (partly
wire) scale apart. Aiming 35 ps ahead centres the two corners at about 90 ps, inside the 100 ps limit with little
room. A tree for ``clk_axi`` with wire in its delay, as the core tree has, would scale with it; that is not built.

After this clock stage the global route of ``u3`` left 196 overflow units after 10 iterations, at the east mouth of
channel C, so the route stage now allows 30 iterations. Setup after the clock stage was -0.28 ns and hold +0.03 ns
with placement parasitics (both corners in one session).

Not checked
-----------

The figures are global-routing estimates. The lead and balance of the committed flow are measured on the extracted
layout in ``route_2.rst``.
