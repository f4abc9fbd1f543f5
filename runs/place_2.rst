Placement repair at 7.246 ns
============================

The placed design missed the slow corner by more than 6 ns, and most of that was the flow rather than the logic.
The paths in the placement timing reports were made of long buffer chains and weak gates on long wires, for example
on the worst path of the earlier run::

    4    0.295    1.508    0.971    1.306 v fanout9341/X (sg13g2_buf_1)
    1    0.166    2.255    1.992   11.506 v _45716_/Y (sg13g2_nand3_1)

and on the reset release tree::

    4    0.259    1.627    1.266    1.820 ^ fanout9100/X (sg13g2_buf_1)

Cause
-----

No signal slew limit was set below the Liberty default of 2.5 ns, so ``repair_design`` left every edge under
2.5 ns alone. Its fanout repair built chains of ``sg13g2_buf_1``, and the following ``repair_timing -repair_tns 0``
resized only the worst path of the worst endpoint. No wire length was given, so an x1 gate could drive 0.17 pF
of wire. The synthesis script already maps for delay (``map -B 0.9`` with the clock period, the script that
the flow calls ABC_AREA), and the floorplan already removes the mapper's 2,200 buffers, so synthesis was left as
it was.

Fix
---

At placement the flow now sets a flow-only limit of 1.5 ns with ``set_max_transition``, runs
``repair_design -max_wire_length 800 -slew_margin 10 -cap_margin 10``, legalizes, and then runs setup repair with
a 0.1 ns margin. The log of the committed flow shows the repair::

    [INFO RSZ-0034] Found 1168 slew violations.
    [INFO RSZ-0037] Found 884 long wires.
    [INFO RSZ-0038] Inserted 6567 buffers in 1615 nets.

The clock tree stage gets the same ``repair_design`` ahead of its timing repair, for the SRAM address pins.

Results
-------

WNS and TNS at the slow corner after placement, from ``flow/report_timing.tcl``. The RTL of the scoreboard was
being changed during this work, so the rows name the RTL that each run read.

============================  =====  ===================  ===================  ===============
Flow                          RTL    7.246 ns (WNS, TNS)  6.993 ns (WNS, TNS)  Slew violations
============================  =====  ===================  ===================  ===============
Earlier flow, earlier run     older  -6.536, -5576.1      -6.789, -6257.7      not counted
Earlier flow                  A      -4.752, -3758.2      -5.005, -4409.4      34
New repair, repair_tns 50     A      -1.546, -462.4       -1.799, -689.5       0
Committed flow, repair_tns 0  B      -3.583, -2529.0      -3.836, -3142.4      4
============================  =====  ===================  ===================  ===============

TNS is in ns. Slew violations are the report's max slew violators at the slow corner. In the earlier flow 33 of
them are SRAM address pins, and in the committed flow the four are SRAM data pins within 20 ps of the limit. RTL A was read at 20:41 and RTL B at 21:06. The earlier flow placed RTL A in 389 s on 3 threads.
Synthesis and floorplan took 2.7 minutes together, and placement in the committed flow took 8.6 minutes on
4 threads, followed by 12 s of timing reports and 23 s of checks, about 11.7 minutes for the CI flow in all. The
``repair_tns 50`` run needed 8.4 minutes for setup repair alone.

The worst path of the committed flow (RTL B) starts at ``u_scoreboard.u_shifter.prepared_fine[0]`` and ends at
``u_scoreboard.u_stream.stage_data[40]``. It has 23 cells, of which 10 are fanout and wire buffers that carry
the shift amount across the die (4.3 ns), then 13 gates. Two ``sg13g2_nand3_1`` still drive 0.08 pF with edges
of 1.0 to 1.2 ns::

    1    0.076    1.044    0.878    5.676 v _45937_/Y (sg13g2_nand3_1)
    5    0.088    1.209    1.025    8.936 v _45995_/Y (sg13g2_nand3_1)

The next endpoints are ``u_scoreboard.u_shifter.prepared_set_index[1]`` and the ``u_agr_way0`` SRAM inputs from
``u_scoreboard.u_stream.mode[1]`` and ``list_count[0]``, all within 55 ps of the worst.

Failed or unchecked
-------------------

* A 0.75 ns limit with ``-max_utilization 70`` kept ``repair_design`` running for more than 8 minutes, and the run
  was stopped.
* ``repair_design -buffer_gain 4`` (deprecated in this OpenROAD) added 10,948 buffers and 14.5% area, and the
  following detailed placement had not ended after 2 minutes. The run was stopped.
* ``repair_timing -repair_tns 50`` gave the best slack but is too slow for the CI budget, so the committed flow
  repairs only the worst path of each endpoint and leaves the rest to the clock tree stage.
* The committed flow was not run on RTL A, so the gain of the flow alone is read from the ``repair_tns 50`` row.
* Timing-driven global placement was not tried.
* The clock tree stage with its new ``repair_design`` was not run, so the SRAM slew after the tree is unchecked.
