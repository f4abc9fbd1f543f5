Lost-event interrupt ECO: release 2.1 on both revisions
=======================================================

``make lostirq-gds`` at 7 threads (``LOSTIRQ_THREADS``), on the final databases of release 2.0 in
``build/flow2/`` (``rxba``, 7.246 ns) and ``build/eco2/`` (``rxba_eco``, 6.993 ns), which ``route_7`` signed off and
``release_3`` rebuilt byte for byte. Each revision gets the same stage in place (review finding E4).

The patch
---------

``flow/patch_cones.py`` compares the routed netlist of the start with the synthesis of the patched RTL, register by
register, on 262,144 random vectors in four blocks in which each source is 1 with a chance of 1/2, 1/4, 3/4 and 1/2:

::

    patch: 4 registers added: u_regs.irq_enable[2]$_DFFE_PN0P_ u_regs.irq_lost$_DFFE_PN0P_ u_scoreboard.lost_event$_DFF_P_ u_scoreboard.lost_event_held$_DFF_P_
    patch: 2 registers changed: u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ u_regs.irq$_DFF_PN0_
    patch: hand patch of u_scoreboard.lost_event$_DFF_P_ agrees with the synthesis on 262144 vectors
    patch: hand patch of u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ agrees with the synthesis on 262144 vectors
    patch: hand patch of u_regs.irq$_DFF_PN0_ agrees with the synthesis on 262144 vectors
    patch: 4 registers, 23 gates to add, 2 D pins to reconnect, 0 gates to remove

The next states of ``irq_enable[2]`` and ``irq_lost`` are copied from the synthesis back to the first nets that the
database already has (9 gates, among them the write decode of ``IRQ_STATUS`` and ``IRQ_ENABLE``). The other three are
hand-written in ``eco/lostirq/patch.v`` and checked on the same vectors: the read data bit 2 gains LOST and its
enable behind a decode of words 0x004 and 0x005 (6 gates), ``irq`` gains one AND-OR gate, and the first hold
flip-flop takes its four events through 6 gates. The first copy of the whole cone of read data bit 2 took 45 gates
and removed 26 of the release, since the synthesis had grouped the read multiplexer differently.
``scripts/patch_cones_test.sh`` shows the check failing on four damaged hand patches (5 of 5 cases as expected).
``equiv`` of the sign-off runs proves the result.

Attempts
--------

Each attempt ran on both revisions from their release 2.0 databases. The slack is the stage's own extraction at the
slow corner (``flow/extract.tcl``), which reads release 2.0's starts at +0.0270 ns (138 MHz) and +0.0577 ns
(143 MHz).

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 14 22

   * - Try
     - Change
     - 138 MHz setup
     - 143 MHz setup
     - Cause found
   * - 1
     - Whole cones copied (58 gates added, 26 removed), registers at the centre of their pins
     - not measured
     - not measured
     - The stage wrote its database under a net's name (a variable reused), so the run was not extracted
   * - 2
     - Hand patches for read data bit 2 and ``irq`` (25 gates), registers moved among the sinks of the nearest
       clock leaf with room
     - -4.964 ns
     - not kept
     - The first hold flip-flop sat 246 um from the aging queue, whose lost report comes 0.5 ns before the edge, and
       an ``sg13g2_nor3_1`` drove 0.201 pF (3.86 ns slew) to it
   * - 3
     - Hand patch for the first hold flip-flop (the lost report through one gate), each register at the driver of
       its latest input
     - +0.0274 ns
     - +0.0273 ns
     - Two new sinks on ``clknet_leaf_13_clk_axi`` delayed the launch of ``cfg_age_tick[12]`` by 35 ps and its
       clock-to-output by 20 ps, on the 143 MHz revision's path to ``aging_set[1]``
   * - 3b
     - As 3, with leaves taken only where their registers have 0.2 ns setup and 0.1 ns hold slack to spare
     - +0.0274 ns
     - +0.0328 ns
     - Long stubs from the stream's overflow nets to a gate placed between its pins slowed ``list_id[56]`` by 124 ps
   * - 4
     - Gates that read nets of the release placed at those nets' drivers
     - +0.0180 ns
     - -0.0071 ns
     - New ``sg13g2_nand3_1`` and ``sg13g2_nand2_1`` drove 700 um unbuffered (1.18 and 1.27 ns), and a new wire
       beside ``net9468`` on the lookup's SRAM address path added 4 fF (10 ps)
   * - 5
     - New nets over 300 um buffered and new cells sized by the resizer, with every cell and net of the release held
     - +0.0277 ns
     - +0.0580 ns
     - 13 new nets were left unrouted: the incremental global route had opened after the edits, so nets whose cells
       legalization did not move were never marked (sign-off's ``routing`` and ``parasitics`` failed)
   * - 6
     - The incremental route opened before any edit; a read of an input port or of a net at its fanout limit moved
       to an equivalent net (sign-off's ``electrical`` had found 15 ports meeting logic and a fanout of 9)
     - +0.0278 ns
     - +0.0580 ns
     - Kept

The sixth attempt is the stage as committed.

Figures
-------

The sixth attempt's databases, signed off with ``--record`` (``runs/lostirq_1/rxba_lostirq_signoff.txt``,
``runs/lostirq_1/rxba_eco_lostirq_signoff.txt``): SIGNOFF PASS on both, 30 checks passed each, with ``frozen``
(ports, pins, pin order, outline, placement), ``equiv`` and ``rtl`` against the patched RTL, the kit's extra DRC
rules and the goals. Setup, hold and TNS are at the slow corner, hold the worst of every corner and mode.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``rxba``, release 2.0
     - ``rxba_lostirq``
     - ``rxba_eco``, release 2.0
     - ``rxba_eco_lostirq``
   * - Setup (WNS)
     - +0.027045 ns
     - +0.027819 ns
     - +0.057653 ns
     - +0.057951 ns
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - Hold
     - +0.033654 ns
     - +0.033537 ns
     - +0.043953 ns
     - +0.043971 ns
   * - Standard-cell area
     - 707,772.0 um2
     - 708,452.4 um2
     - 710,292.2 um2
     - 710,972.6 um2
   * - Power (typical, sign-off workload)
     - 28.34 mW
     - 28.37 mW
     - 29.38 mW
     - 29.41 mW
   * - Cells added, resized, moved, removed
     -
     - 39, 0, 0, 0
     -
     - 39, 0, 0, 0
   * - Cells touched (goal at most 1%)
     -
     - 0.094%
     -
     - 0.093%
   * - Area added (goal at most 0.5%)
     -
     - 0.096%
     -
     - 0.096%
   * - Nets rerouted (sign-off)
     -
     - 147
     -
     - 138
   * - Static IR drop, worst rail
     - 0.09%
     - 0.088%
     - 0.09%
     - 0.091%

The 39 cells are the 4 flip-flops, 23 gates of the patch and 12 buffers that the resizer put on 9 long new nets;
``scripts/eco_touch.py`` also counts the 3 antenna diodes (42 cells, 680 um2, 0.10%). The new flip-flops share the
tie cell ``net2800`` (8 um away) and no new tie was needed. ``lost_event`` and ``lost_event_held`` hang on
``clknet_leaf_282_clk_regs`` (5 sinks before) in both revisions; ``irq_enable[2]`` and ``irq_lost`` hang on
``clknet_leaf_13_clk_axi`` (5 sinks) in the base and ``clknet_leaf_8_clk_axi`` (2 sinks) in the 143 MHz revision,
since leaf 13 carries a path with 0.239 ns of setup slack at 143 MHz.

Of the nets of the release, 42 changed pins (the nets that the patch reads, the two clock leaves, the scan links and
the tie) and were routed again. The detailed router also rerouted 66 nets (22 of them clock nets, among them the
roots ``clknet_0_clk`` and ``clknet_0_clk_regs``) in the base and 57 (17) in the 143 MHz revision whose pins did not
change (``scripts/route_changes.py`` on the two DEF files, ``runs/lostirq_1/*_route_changes.txt``; the script fails
on a file without a NETS section). The clock report still passes on both (``clk_axi`` balance +0.015, -0.015,
-0.019 ns and +0.013, -0.016, -0.020 ns at the slow, typical and fast corners; SRAM leads 0.422 to 0.489 ns and 0.419
to 0.486 ns against release 2.0's 0.423 to 0.489 ns and 0.419 to 0.486 ns).

The scan shift simulation passes on both final netlists: chain 4 has 739 flip-flops and chain 7 has 269, two more
each than release 2.0. The views of both revisions read back, the SDC checks pass in all three modes, and the trial
integration routes all 382 nets of each abstract with no violation (``runs/lostirq_1/trial.txt``). The abstracts
equal release 2.0's byte for byte.

.. image:: lostirq_1_rxba_new_cells.png

The picture shows the base with only the macros and the 42 new cells, each marked by a 30 um square: the register
and AXI read logic at the top, the hold flip-flops by the aging queue and the stream's gates to the east. The 143 MHz
revision's picture is the same image.

What was not checked
--------------------

- The dropped-lookup event cannot be made at the ports, so no bench run sets LOST through it; its two gates rest on
  ``equiv``.
- ``routes only the nets that it touched`` holds for the router's input, not its output: 66 and 57 nets of the release
  were rerouted around the new wires. Holding them as fixed wiring while the changed nets are routed was tried later
  on the base revision (``lostirq_2.rst``) and not adopted.
- The random vectors of ``flow/patch_cones.py`` can miss a rare difference. A net that the vectors seldom set or
  clear is copied rather than matched, and the sign-off command's ``equiv`` is the proof.
- Release 2.1 had not had its release run when this record was written; ``release_4`` (``runs/release_4.rst``) made it
  later and rebuilt these layouts byte for byte.
