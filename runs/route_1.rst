First global route
==================

The first full run (RTL of commit 4938e8e, floorplan with a 462 um east zone, clock tree of ``cts_1.rst``) reached
global routing and stopped there. Global routing did not converge, so detailed routing, the GDS and the full
sign-off run did not start. The run and the probes below read the Metal2, Metal3 and upper-layer adjustments of
0.65, 0.50 and 0.15.

What the router said
--------------------

With 50 congestion iterations the router ran for more than 50 minutes without removing the overflow and was stopped
at iteration 28. A probe with two iterations on the same clock-tree database gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          180412         88400           49.00%             1 /  5 / 5837
    Metal3          319604        192737           60.30%            10 /  1 / 6735
    Metal4          435283        117897           27.09%             1 /  5 / 12692
    Metal5          535134        213777           39.95%             5 /  1 / 2177
    Total          1470433        612811           41.68%            17 / 12 / 27441
    [INFO GRT-0018] Total wirelength: 5472698 um

A second run with a later 10-iteration limit was stopped at the same stage, once the RTL had changed.

Diagnosis
---------

The layers are only 42% used, but 24,249 of the 27,441 overflow units lie in routing cells with no capacity at all:
18,456 vertical and 5,793 horizontal. The SRAM macros block Metal1 to Metal4, so a net can cross a macro row from
south to north only in the 40 um passage or in the west and east zones. The overflow sits over rows 2 and 3 (between
channels B and A) and over row 4 (between channels A and C), spread evenly from x = 400 to 1,800 um. The nets that
cross are the window datapath::

    1387 u_scoreboard.row_window[*]
     834 u_scoreboard.bitmap_write_data[*]
     329 u_scoreboard.u_stream.buffer_window[*]
     277 u_scoreboard.shift_window_in[*]
     214 u_scoreboard.u_bitmap_way0_word1.read_data[*]

(overflow units by net, over cells without capacity; 11,510 more fall on repair buffer nets of the same paths). The
placer does not see the macros' routing blockage, so it places shifter, fill and stream logic in channel A or B
between the words that it joins, for example ``row_window[167]`` driven at (971, 214) in channel B and loaded at
(1331, 512) in channel A. The coarse window shift joins all four words, which lie in two channels, so every such
cell in a channel needs wires across two macro rows.

Probes
------

All at two congestion iterations; overflow is the total of all layers.

==================================================================  ==========  =====================
Database and setting                                                Overflow    Placed WNS (7.246 ns)
==================================================================  ==========  =====================
Clock tree, adjustments 0.65, 0.50, 0.15                            27,441
Clock tree, adjustments 0.30, 0.30, 0.10                            17,320
Placement, adjustments 0.65, 0.50, 0.15                             15,077      -5.313
Placement with routability-driven global placement                  15,312      -4.539
Placement of ``place_4.rst`` (RTL 83ad33c, 582 um east zone)        12,397      -0.196
The same with channel fences during global placement                59,305      -0.574
==================================================================  ==========  =====================

Smaller adjustments and routability-driven placement leave the overflow over the macros in place, as expected when
the cause is the placement of cells that need paths across blocked rows. The clock tree and its 1,163 hold buffers
added about 12,000 units. The re-pipelined RTL on the wider east zone keeps most of its logic out of the channels
(``place_4.png``), yet 11,433 of its 12,397 units still lie in cells without capacity over the macro rows, again on
``row_window``, ``bitmap_write_data`` and ``buffer_window`` nets and their repair buffers.

The fence probe held each channel's cells in an exclusive region during global placement and released them before
repair: the flip-flops on the SRAM outputs, the cells up to three gate levels after them with the next flip-flops,
and the flip-flops that drive one channel's SRAM inputs (1,024, 1,024 and 1,015 cells in channels B, A and C). It
made the overflow five times worse. The rule caught the stream buffer, whose words shift from one word into the next
and so join channel B to channel A, and 2,470 of the overflow units over the macros now fall on ``buffer_window``
nets. The probe was not kept in the flow.

Next
----

The window datapath must stay out of the channels except for the logic that serves one channel's macros: the
capture banks, the way select and the write-back register of the words in that channel. The shifters, the fill
register, the cache and the stream belong in the east zone, which now has the room (582 um). A fence must hold only the
capture banks, the way select and the write-back register of that channel's words, which the connectivity rule of
the probe does not separate from the stream buffer. Synthesis should give the flattened cells names that carry their
unit, so that the flow can fence the channel logic by query, and global routing is judged again on that placement
before any detailed routing.
