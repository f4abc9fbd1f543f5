Clock tree without balancing chains
===================================

Release 1.1 builds the core clock as a trunk of spines and taps, leaf trees from the tree builder below each tap and
clock gate, and ``sg13g2_buf_4`` chains that delay every tap and gate to the latest group (3.03 ns in the clock
stage's estimate, set by the capture gates). ``runs/power_1.rst`` puts 14.3 of the block's 37.0 mW in the
free-running part of that network, nearly all of it ``sg13g2_buf_16``. These runs look for a tree that needs no
balancing chain and sizes its buffers to their load. All of them start from a placed database and stop at the clock
stage or at global routing; none was routed in detail.

What was run
------------

Each run reads a placed database, builds the tree and measures the mean latest arrival at the slow corner over the
5,157 ``clk`` registers, their range, the offset of ``clk_axi`` and the SRAM leads. Runs x1 to v4 read release 1.1's
``place.odb`` and stop after the tree. Runs c1 to c5 are the whole clock stage (``flow/clock_tree.tcl`` as it stood),
then global routing with the route stage's layer adjustments, timed with the corner layer RC and the LEF's via
resistances. c1 read release 1.1's placement; c2 to c5 read the placement with shared ties (``build/flow2``). The
same global-route measurement of release 1.1's own clock stage is the baseline.

The tree builder over the whole clock
-------------------------------------

``clock_tree_synthesis`` on both clocks at once, with the SRAM clock pins taken off, sink clusters of 8, a buffer
every 300 um, ``-balance_levels`` and ``-obstruction_aware``:

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 14

   * - Run, buffers
     - Mean, ns
     - Range, ns
     - Tree, um2
   * - x1, the builder's choice (all ``buf_16``)
     - 2.115
     - 1.778 to 2.494
     - 62,234
   * - x1 with a buffer every 150 um
     - 2.335
     - 2.014 to 2.729
     - 69,900
   * - x2a, tree ``buf_8``, leaves ``buf_4`` (kept)
     - 2.358
     - 0.704 to 2.792 [#axi]_
     - 36,192
   * - v4, tree ``buf_16``, leaves ``buf_4``
     - 2.300
     - 0.704 to 2.678 [#axi]_
     - 38,803
   * - x2b, x1 then each buffer resized to a 0.15 ns slew
     - 3.164
     - 0.883 to 4.188 [#axi]_
     - 16,317

.. [#axi] The range takes in the ``clk_axi`` registers, which are not yet delayed.

The builder puts the 32 clock gates on a tree of their own and builds each gate's tree first. With
``-balance_levels`` it then adds five ``sg13g2_buf_16`` at the root of the register tree (``delaybuf_27`` to
``_31``), so that free registers see as many levels as gated ones. The gated groups of x2a lie between 2.15 and
2.49 ns. Resizing every buffer to a slew limit (x2b) chose ``sg13g2_buf_2`` for 1,071 of them and added 0.8 ns, so
the builder's own sizes were kept. An effort-based resize of x2a (at most 6 between load and input capacitance)
turned 964 leaves into ``buf_8`` and spread the groups from 2.44 to 3.62 ns, and was dropped as well.

Clock stage on global routes
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 12 12 14

   * - Run
     - Mean, ns
     - Range, ns
     - WNS, ns
     - Hold, ns
     - SRAM leads, ns
   * - Release 1.1 clock stage
     - 3.242
     - 2.845 to 3.565
     - -1.574
     - -0.178
     - 0.446 to 0.531
   * - c1, SRAMs on tree nets
     - 2.908
     - 2.505 to 4.217
     - -2.621
     - -0.681
     - -0.031 to 0.512
   * - c2, root buffer, fanout kept
     - 2.796
     - 2.348 to 3.625
     - -1.457
     - -0.336
     - -0.284 to 0.567
   * - c3, SRAM branch from one head
     - 2.764
     - 2.340 to 3.366
     - -1.442
     - -0.316
     - 0.159 to 0.260
   * - c5, a driver a channel
     - 2.774
     - 2.358 to 3.445
     - -1.708
     - -0.306
     - 0.498 to 0.708

c1 hung each SRAM clock pin, through its own buffer, on the tree net with the right arrival. Five of them landed on
one mid-level net 400 to 900 um away, which then drove 9 loads and 0.39 pF, and the port itself drove 0.19 pF of
wire to the builder's roots. The latest register then sat behind both. c2 added a root buffer beside the ``clk``
pin and let a net take one SRAM at most, but the nearest ungated nets of the right arrival were still 560 to 850 um
from the bitmap macros, whose channels hold only gated capture registers. Repair then buffered those nets and the
leads fell to -0.28 ns on global routes.

c3 and c5 feed the SRAMs as release 1.1 does, through one driver in the passage beside each channel and a buffer
beside each pin. In c3 one head in the north band took the first tree net near the passage, 0.21 ns later than the
lead needed. In c5 each channel's driver takes the ungated tree net near it whose arrival gives the lead, over up to
four rounds, since the delay from the driver to its pins moves with the net it hangs on (0.48 to 0.31 ns for
channel C). Channel A found no net nearer than 0.17 ns to its target, which leaves its four pins early. The repair
stage can delay an early pin on the extraction but not advance a late one, so the stage now aims at 0.55 ns and
sizes each channel driver to its pins' mean lead.

Against release 1.1, c5 has 46% less clock tree area (37,115 um2 against 68,671), a mean latency 0.47 ns lower on
global routes, and WNS 0.13 ns worse and hold 0.13 ns worse before repair on global routes. ``clk_axi`` came out
0.29 ns ahead of ``clk`` on global routes where the estimate had 0.03 ns, so the stage now aims it 0.20 ns behind.

Not done
--------

- No run here was routed in detail or extracted. The full flow with this stage is the next record.
- The five level-balancing buffers at the register root (about 0.75 ns at the slow corner) are the tree builder's
  own. No tree without them was built.
- The latency on global routes (2.77 ns) is over the 2.2 ns aimed at for the port registers. Release 1.1's
  sign-off ``clock_arrival`` figure at the slow corner (2.87 ns) is 0.37 ns under this measure of its clock stage
  on global routes (3.24 ns). The same step here would give about 2.4 ns; that is an estimate, over other
  registers than the sign-off figure takes.
