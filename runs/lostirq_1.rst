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
     - @SETUP6@
     - @SETUP6ECO@
     - Kept

The sixth attempt is the stage as committed.

Figures
-------

@FIGURES@

What was not checked
--------------------

@UNCHECKED@
