Clock trunk and balance
=======================

The first clock trees of the plan's structure: a root buffer at the ``clk`` pin, spine heads over the west zone, the
passage and the east zone, a tap in the north band and in channels C, A and B on every spine, leaf trees from the
tree builder, and delay chains that bring each group of registers to the latest group's mean latency. The runs read
the placed design of the floorplan with a 462 um east zone (``place_3.rst``). Figures are at the slow corner with
placement parasitics unless a row says otherwise.

Failed attempts
---------------

The first attempt stopped at the tree builder::

    [ERROR CTS-0056] Error when finding -clk_nets in DB.

Net names with escaped brackets (``u_scoreboard.entry_clk\[0\]``) were passed as a Tcl list, which escaped them again.
The stage now joins the names into one string.

The second attempt built the trees but hung the clock gates on the taps like registers. The trees behind the gates
then ended up to 1.5 ns after the free registers::

    flow:   clk_tap_east_c                                           mean 1.811 ns,  360 registers
    flow:   u_scoreboard.gen_entry\[0\].u_window_gate.u_cell         mean 3.360 ns,  256 registers
    flow:   u_scoreboard.u_stream.u_buffer_gate.u_cell               mean 3.366 ns,  277 registers

The window registers of an entry spread along channel A and the east zone, because the write-back data leaves them
for the SRAM inputs, so the tree behind one gate spans about 1,200 um. With a buffer every 100 um it was ten
buffers deep. The balance loop also delayed each early tap against the latest mean of the same round, so a tap that
overshot raised the target in every round (1.811 ns to 2.345 ns in 10 rounds).

The stage now feeds the gates from the root through their own drivers, repeats clock wires every 300 um, fixes the
target at the latest group's mean before any delay is added, and adds the whole delay of a group in one step.

The third attempt, on the full run, stopped three times in the stage itself::

    [WARNING DPL-0006] Site aligned check failed (19).
    [ERROR EST-0104] inconsistent parasitics state
    [WARNING DPL-0005] Overlap check failed (3).
     clk_tap_east_north (sg13g2_buf_16) overlaps clk_spine_east (sg13g2_buf_16)

The trunk buffers were placed off the site grid, the power connection of the new buffers left the parasitics out of
date, and each north tap sat on its spine head. Trunk buffers now snap to the row and site grid with the row's
orientation, the parasitics are estimated again after the connection, and the spine heads sit 20 um north of the
north taps. The full run was finished from the saved tree with those fixes.

Result
------

======================================  ===========  ===============
Figure                                  Before       After balance
======================================  ===========  ===============
Tap groups, mean latency                1.00-1.68    within 60 ps
Gate groups, mean latency               1.45-3.09    within 60 ps
Core registers, mean latency            -            3.113
SRAM clock lead (mean of 12 pins)       1.962        0.490
``clk_axi`` ahead of ``clk``            2.556        0.043
======================================  ===========  ===============

Setup and hold repair after the tree::

    0* | ... |   -6.016 |    -1237.5 |    -2650.7 |   1714 | u_scoreboard.u_state_way0.u_macro/A_MEN
    final |  ... |   -2.228 |     -442.9 |     -622.3 |   1014 | u_scoreboard.u_state_way0.u_macro/A_MEN
    [INFO RSZ-0032] Inserted 1163 hold buffers.

The stage ends at WNS -2.40 ns and hold slack +0.04 ns (``report_worst_slack`` after detailed placement).

Measured by the project's clock report
--------------------------------------

``scripts/clock_report.sh`` on this tree, with placement parasitics, one corner a session:

======================  ==========  ==========  ==========
Figure                  slow        typical     fast
======================  ==========  ==========  ==========
``clk`` mean latency    2.972       2.022       1.490
``clk_axi`` - ``clk``   -0.033      -0.178      -0.229
SRAM lead, mean         0.475       0.283       0.165
SRAM lead, range        0.39-0.64   not read    not read
======================  ==========  ==========  ==========

Two targets are missed. Four SRAM pins lead by less than 0.40 or more than 0.60 ns, because only the shared SRAM
driver is delayed while the pins lie at different distances from it (the bitmap words 2 lead least, the window
state macros most). ``clk_axi`` is balanced at the slow corner with ``sg13g2_buf_4`` chains, which slow down
between corners more than the wire-heavy ``clk`` trunk, so the offset moves by 0.2 ns from slow to fast. The
next clock stage should delay each SRAM buffer on its own, and give the ``clk_axi`` root a path with a mix of wire
and cells like the trunk's.
