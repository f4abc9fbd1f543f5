Placement fences by unit
========================

The global route of ``route_1.rst`` overflowed over the macro rows, where the SRAMs block Metal1 to Metal4 and
leave no vertical track. The runs below fence the logic by unit during global placement, so that every net that
must cross a macro row can do so in the passage or in the west and east zones. All probes route globally with the
adjustments 0.65, 0.50 and 0.15 and two congestion iterations, on the RTL of commit 83ad33c (the last row on the RTL
of commit 041c36d, whose only change is in the stream state machine).

What the router said
--------------------

On the ``place_4`` placement, 11,433 of the 12,397 overflow units lay in routing cells of zero capacity over the
macros. Tracing the overflowing nets back through their repair buffers to their drivers showed cells of the
scoreboard placed in the north band and in the pocket east of rows 5 and 6, with loads in channels A and B::

    net8963  root u_scoreboard.*  driver (1630, 773)   loads (1705, 539) (1373, 527) (1533, 191) ...
    _06338_  driver (760, 1132)  load writeback_word[11] of word 2 at (681, 217)
    row_window[229]  driver (1647, 195) in channel B  loads (1646, 766) in the pocket

The placer sees only wire length, and a cell between two channels is short in a straight line. The router must
then go round the rows, and with a few iterations it leaves those nets over the macros.

Fix
---

``flow/fences.tcl`` builds five exclusive regions before global placement and drops them before repair:

==============  ==============================================================================================
Fence           Cells
==============  ==============================================================================================
channel_b, _a   capture flip-flops of the channel's two words in both ways, the way select that drives
                ``row_window``, the write-back flip-flops and their clock gates, the gate ahead of each
                write-back flip-flop, and the macros' own ties and pin logic
channel_c       the lookup unit and the ties of the agreement and window-state macros
west            the front end (``u_phy_rx``, ``u_delimiter_hunter``, ``u_fcs_check``, ``u_header_parse``)
east            the rest of the scoreboard with its shifter and stream, and ``u_mpdu_out``
==============  ==============================================================================================

The AXI slave, the registers, the configuration and the aging stay free in the north band and the pocket. Cells
are selected by name, so synthesis now runs ``autoname`` before flattening, which gives every cell a name that
starts with its unit's instance path. The netlist is unchanged otherwise (1,545,791 um2 before and after).

Runs
----

=================================================================  ==========  ==========  =============
Placement                                                          Overflow    Wire (mm)   WNS (ns)
=================================================================  ==========  ==========  =============
``place_4`` (no fences)                                            12,397      4.50        -0.196
Channel fences, second global placement incremental (skipped)      10,056      5.51        -0.68
The same, 30 congestion iterations                                 2,855       6.95
Unit fences, east fence of two boxes                               (stopped: 4,039 cells over the macros)
Unit fences, one box, channel rule by name prefix                  10,614      4.96        -0.20
Unit fences, channel rule by register name (``u2``)                1,643       4.48        -0.34
The same with the west fence (``u3``, committed)                   1,957       4.63        -0.44
=================================================================  ==========  ==========  =============

Three runs failed on their way and decided the rules:

- With channel fences alone the second global placement, after the pins, stopped with ``GPL-0307`` (divergence)
  while the top-level overflow stayed at 0.999. With the unit fences both placements converge.
- Global placement spreads a fence's cells over the bounding box of all its boxes, so an east fence that also
  took in the pocket put 4,039 cells on the east column of macros. Each fence is now one box.
- Synthesis names the gates ahead of a register after it, so a rule by name prefix pulled the victim multiplexer
  of every write-back word into the channels, with four entries' bits for each bit written. The channel rules now
  match the registers and their ties exactly, and add the one gate ahead of each write-back flip-flop by its net.

After the clock tree of ``cts_2`` on the ``u2`` placement, global routing with 10 iterations ended with no overflow
(4.85 mm of wire), detailed routing ended with no violation after 32 minutes on 8 threads, and 24 nets failed the
antenna check and went to a second repair. With the west fence and the clock stage of ``cts_3.rst``, 196 units were
left after 10 iterations, at the east mouth of channel C. The figures of the committed flow are in ``route_2.rst``.

Not checked
-----------

The probes judge global routing only. Timing at placement is the flow's own estimate with placement parasitics.
