lostirq_3: the lost-event ECO on the repaired base with the synthesis's own cones
=================================================================================

``lostirq_3`` runs release 2.1's functional ECO stage on ``repair_2``'s base revision, at the stage of commit
4e21dd2 with ``LOSTIRQ_HAND`` empty: the hand-written gates of ``eco/lostirq/patch.v`` name nets of release 2.0's
netlist, so ``flow/patch_cones.py`` copies the patched RTL's own cones.

What was seen::

   patch: 4 registers, 57 gates to add, 2 D pins to reconnect, 26 gates to remove
   flow: repair_design stopped: RSZ-3006
   eco_touch: touched 136 cells, 0.33% of the base (limit 1.0%)
   eco_touch: area added 1333.6 um2, 0.19% of the base (limit 0.5%)
   flow: lostirq extracted: setup -2.425 ns, hold 0.039 ns

The first run stopped in ``repair_design`` with ``RSZ-3006 Failed to insert buffer before loads for net
u_regs.irq_lost``; the stage now records that stop and goes on to the timing repair.

The worst path is the one of release 2.1's second attempt (``lostirq_1.rst``): the copied cone of the aging queue's
lost report, 14 gates from ``u_aging.write_age`` through ``queue_count``, ends 8.7 ns into the cycle, and 11 wire
buffers then carry it to ``u_scoreboard.lost_event``, which the stage put on a leaf 68 um from its sinks but far from
that cone. Release 2.1 closed this with a hand patch that takes the report through one gate from the queue's own
net, with the flip-flop at the driver of its latest input. That patch has to be written again for the repaired
netlist. The layout was not signed off.
