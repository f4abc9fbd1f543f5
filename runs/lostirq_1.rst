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

@ATTEMPTS@

Figures
-------

@FIGURES@

What was not checked
--------------------

@UNCHECKED@
