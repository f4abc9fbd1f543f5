metal_2: the lost-event interrupt by metal-only ECO on the repaired spare databases
===================================================================================

The metal-only stage (``make -j 2 metal-gds``, ``flow/metal_eco.tcl`` with ``flow/metal_lib.tcl``) ran at 7 threads on
copies of both spare databases of ``spares_2``, with the stage of commit 0e8555e. Its patch is the lost-event patch
traced in the repaired netlist, remapped onto the spare mix: 45 gates and 4 flip-flops. Neither revision gives a
usable layout. On the base the stage stops with a net of the release over the antenna rule. The 143 MHz revision
misses setup, and the leaves that gained a sink move their old sinks by more than 5 ps. ``runs/metal_2/`` keeps the
sign-off lines, the leaf arrivals, the base's antenna rounds and, under ``two_flops/``, the checks of the earlier
siting, and ``runs/metal_2_rxba_eco.png`` shows the 143 MHz revision's 76 groups (dark) and the spares in use
(light).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (against the spare database)
     - Base, 138 MHz
     - ECO revision, 143 MHz
   * - Stage
     - stops: ``net13894`` over the antenna rule after four rounds of spare diodes, the nearest free diode 452 um
       from its load
     - routed clean, 0 violations
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Spares used: gates, flip-flops and buffers (spare map check); diodes
     -
     - 61 (45, 4, 12); 4
   * - Nets with changed pins, new nets, rerouted with the same pins (all tie nets of spare groups)
     -
     - 87, 61, 8
   * - Setup and hold at the flow's extraction (spare database: +0.085 / +0.039 ns; +0.066 / +0.036 ns)
     -
     - -0.169 / +0.038 ns
   * - Sign-off with ``--record``
     - not run: no final database
     - SIGNOFF OPEN, 28 passed; ``slack`` (-0.168786 ns) and ``goals`` on the pending list
   * - Largest move of an old sink of a leaf that gained a sink (limit 5 ps)
     -
     - 39.4 ps slow, 13.7 ps fast, 37 sinks over 5 ps
   * - View arcs that differ from the revision's by more than 10 ps (slow, typical, fast)
     -
     - 114, 92, 63; up to 1.69 ns

The failing setup path ends at the lost event's register. On the siting with two flip-flops a group, where the base
was routed, it read on the base::

   core_timeout_overflow$_SDFF_PN0__D_sg13g2_nand2_1_Y/Y (sg13g2_nand2_1)   8.921   (the release's net)
   spare_01_oai/Y (sg13g2_o21ai_1)                                           9.036
   spare_01_buffer/X (sg13g2_buf_4), 31 fF of wire to the flip-flop          9.275
   spare_05_flop0/D                        required 9.163                   slack -0.115

Cause
-----

The lost event's register reads the aging queue's lost report, the input of the release's
``core_timeout_overflow`` flip-flop, which arrives 0.24 ns (base) and 0.21 ns (ECO revision) before that register's
required time. The nearest spare flip-flop on a qualifying leaf of ``clk`` lies 133 um (base) and 179 um (ECO
revision) from the report's driver. The leaves nearer the driver have 8 sinks, registers with less than 0.2 ns of
setup slack, or no free place within their stub. A gate and 130 um of wire took 0.35 ns in each arrangement of spares
tried: the gate beside the flip-flop left the release's net with 36 fF (the release's own path then failed by
0.138 ns), the gate beside the driver drove the wire itself (-0.153 ns), and a spare buffer after the gate gave
-0.115 ns. The trial of the spare stage read this register at +0.417 ns, since it estimates the release's own wires
from the placement as well.

On the ECO revision paths from ``cfg_age_tick[16]`` to ``aging_set`` miss too. On the earlier siting, their long net
``u_scoreboard.u_aging.init_done_sg13g2_nand3_1_B_Y`` gained 5.5 fF of coupling to ``net13895`` and ``net13896``,
two buffered copies of a release net that the patch taps, which were routed again whole.

The leaves that gained a sink are routed whole, as in ``runs/metal_1.rst``, and their new routes are longer than the
old ones plus the stub.

Two flip-flops a group
----------------------

Before the spare groups took one flip-flop each (``runs/spares_2.rst``), the stage ran on 62 and 59 groups of two.
Both revisions routed clean. Sign-off without ``--record`` read setup -0.115 ns (138 MHz) and -0.156 ns (143 MHz),
``slack`` and ``goals`` failed, and every other check passed. Leaf sinks moved by up to 11.4 and 13.6 ps, and 54 to
102 arcs of the views differed from the revisions' by more than 10 ps (``make metal-view-arcs``), mostly setup arcs
of ``s_axi_awaddr`` and ``s_axi_araddr``, up to 1.91 ns longer through the change's gates and long new nets.

Changes to the stage in this run
--------------------------------

- Tie nets of spare groups whose pins' box covers a taken spare are routed again with the changed nets. Without
  that, the held wire of ``spare_00_tielo0_net`` lay over the output pin of ``spare_00_oai``, and the hold session
  stopped with 2 Metal2 shorts on both revisions.
- A gate that reads release nets sits at the centre of those nets' pins alone, in place of counting release pins
  fourfold among all of its pins. With fourfold counting, gates on the AXI side sat 700 um from the registers' write
  logic, ``net7217`` gained 135 fF, and the release's timeout path failed.
- A new net over 100 um with less than 1.0 ns of estimated slack at its driver takes a spare buffer, near the driver.
  A buffer chosen by total length alone lay 115 um from the driver of the lost event's net (-0.306 ns).

What is open
------------

- Neither metal-only configuration is signed off. A metal-only change on these layouts needs a spare flip-flop place
  on a qualifying ``clk`` leaf within about 30 um of the lost report's driver, which the spare stage's rules do not
  give, and on the base more spare diodes near the AXI registers' write logic.
- ``make metal-view-arcs`` fails on the 143 MHz revision: 114, 63 and 92 arcs (slow, fast, typical) differ by more
  than 10 ps from the revision's own views, the largest the setup arcs of ``s_axi_wdata[2]`` and ``s_axi_awaddr[7]``,
  1.69 and 1.61 ns longer through the change's gates and long new nets to its AXI registers.
