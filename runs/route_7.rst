Flow revision 2 signed off
==========================

A full build of flow revision 2 at 7 threads (``FLOW_REV=2 THREADS=7 bash scripts/signoff.sh``, then the steps below
by hand), from the same synthesis and floorplan as release 1.1. Against ``route_6`` it changes the clock stage (every
size judged on a new estimate, SRAM lead aim 0.55 ns and AXI aim 0.10 ns behind ``clk``, ``runs/cts_5.rst``; clock
wires repeated every 500 um), the repair stage's trims (aggregate SRAMs trimmed to a 0.45 ns lead, dont-touch lifted
while a delay buffer joins an SRAM branch), the base's ECO floor (rounds go on to +0.015 ns, at most three), the
recovery round after the ECO stage (``runs/recover_2.rst``, round C), and the 143 MHz ECO (rounds go on to
+0.062 ns, at most three, SRAMs not held). The base through its ECO stage is the flow of commit 69e8cba, its
recovery round that of commit 7c5c3b9's stage (run as round C), and the 143 MHz revision the ECO stage of commit
9d96e30 on the recovered base.

Both the base before recovery and the recovered base were signed off, each with ``--record``, and so was a
143 MHz revision on each; ``runs/signoff.csv`` holds the recovered base's and its 143 MHz revision's figures. The
picture is the recovered base's final layout (``runs/route_7.png``). The check lines, the stage lines, the clock
reports and the power tables are in ``runs/route_7/``.

Base revision before recovery
-----------------------------

Timing through the stages (flow extraction, slow corner setup, worst hold)::

    route extracted: setup -0.480 ns, hold -0.068 ns
    repair_1 extracted: setup -0.064 ns, hold 0.001 ns
    repair_2 extracted: setup -0.132 ns, hold 0.040 ns
    eco_1 extracted: setup 0.033 ns, hold 0.041 ns

The second repair round bought hold with a ``sg13g2_dlygate4sd3_1`` on the path from ``agr_row0[47]`` into
``core_cmd_state[0]``, which then bound setup at -0.132 ns; one ECO round took it to +0.033 ns. The sign-off run
reads the same figures and ends in SIGNOFF PASS (29 passed, ``runs/route_7/rxba_before_recovery_signoff.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - ``route_6``
     - ``route_7``
   * - Standard-cell area, um2
     - 789,669
     - 719,342
     - 722,744
   * - Placed cells
     - 47,292
     - 41,298
     - 41,518
   * - Power, mW
     - 37.04
     - 28.31
     - 28.59
   * - Clock power, mW
     - 18.74
     - 10.15
     - 10.38
   * - Setup, ns
     - +0.0097
     - +0.0044
     - +0.0327
   * - Hold, ns
     - +0.0357
     - +0.0407
     - +0.0410
   * - Verdict
     - PASS
     - FAIL: clocks, goals, record
     - PASS

By class (``scripts/power_groups.py`` on the sign-off run's power table,
``runs/route_7/power_rxba_before_recovery.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Cells
     - Area, um2
     - Power, mW
   * - Clock buffers (trunk, tree, AXI chain)
     - 1,442
     - 37,749
     - 10.310
   * - Clock gates
     - 32
     - 987
     - 0.075
   * - Tie cells
     - 1,362
     - 9,885
     - 0
   * - Registers
     - 5,424
     - 344,912
     - 14.608
   * - Hold buffers
     - 1,250
     - 20,412
     - 0.195
   * - Repair and port buffers
     - 7,124
     - 83,697
     - 1.699
   * - Logic
     - 24,679
     - 223,988
     - 1.529

Against ``route_6`` the SRAM branches gained the repair stage's delay buffers, and hold repair added 2,841 um2 more.

The clock report on the sign-off extraction passes all its checks (``runs/route_7/clock_report_before_recovery.txt``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk_axi`` after ``clk``, ns
     - +0.015
     - -0.015
     - -0.018
   * - SRAM leads, ns
     - 0.411 to 0.500
     - 0.254 to 0.318
     - 0.161 to 0.225
   * - PHY port registers, mean, ns
     - 2.134
     - 1.340
     - 0.906
   * - MPDU port registers, mean, ns
     - 2.196
     - 1.385
     - 0.940
   * - Bitmap port registers, mean, ns
     - 2.201
     - 1.385
     - 0.938
   * - AXI port registers, mean, ns
     - 2.334
     - 1.458
     - 0.976

The aggregate SRAMs' leads (0.411 and 0.416 ns) came out 0.035 ns under their 0.45 ns trim after the ECO round.
The scan shift simulation of ``build/flow2/final.v`` (8 chains) and its bad-input test, the four-state check and the
floorplan check pass.

Its 143 MHz revision (``build/eco2`` of that run, kept as ``eco2_r7``) met 6.993 ns in two ECO rounds, +0.037 and
+0.068 ns (``runs/route_7/eco_rounds_before_recovery.csv``), and its sign-off run ended in SIGNOFF PASS with
724,998 um2, 29.64 mW, setup +0.0679 ns and hold +0.0409 ns (``runs/route_7/rxba_eco_before_recovery_signoff.txt``).
Its first run of the ECO stage stopped in the second round with RSZ-3009, where the resizer had to buffer a write-data
net that two held SRAMs load; the stage now leaves the SRAMs free in flow revision 2.

Recovered base
--------------

One recovery round on the ECO stage's database (``runs/recover_2.rst``, round C) downsized buffers and gates on
paths with setup to spare and routed 2,989 nets again. It was kept once the stage counted fanout misses on logic
loads only. The final database comes from it, and its sign-off run (``--record``) ends in SIGNOFF PASS (29 passed,
``runs/route_7/rxba_signoff.txt``):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - Before recovery
     - Recovered
   * - Standard-cell area, um2
     - 789,669
     - 722,744
     - 707,772
   * - Placed cells
     - 47,292
     - 41,518
     - 41,656
   * - Power, mW
     - 37.04
     - 28.59
     - 28.34
   * - Clock power, mW
     - 18.74
     - 10.38
     - 10.38
   * - Setup, ns
     - +0.0097
     - +0.0327
     - +0.0270
   * - TNS, ns
     - 0
     - 0
     - 0
   * - Hold, ns
     - +0.0357
     - +0.0410
     - +0.0337

By class (``runs/route_7/power_rxba.txt``), the round took 14,434 um2 and 0.188 mW off the repair buffers, 428 um2
and 0.032 mW off the port buffers and 862 um2 off the logic, and its rerouted nets gained 138 antenna diodes
(751 um2). Clock cells, registers, ties and hold buffers keep their cells and area.

The clock report on the recovered base passes all its checks (``runs/route_7/clock_report.txt``): ``clk_axi`` is
+0.010, -0.018 and -0.021 ns off ``clk`` at the slow, typical and fast corners, the SRAM leads are 0.423 to
0.489 ns at the slow corner, and the port registers sit at 2.148 (PHY), 2.200 (MPDU), 2.204 (bitmap) and 2.336 ns
(AXI). The scan shift simulation of the recovered netlist and its bad-input test, the four-state check and the
floorplan check pass.

143 MHz revision
----------------

The ECO stage on the recovered base's final database, at 6.993 ns (``runs/route_7/eco_rounds.csv``):

.. list-table::
   :header-rows: 1
   :widths: 20 16 12 16 18 18

   * - Stage
     - Setup, ns
     - TNS, ns
     - Hold, ns
     - Cells touched
     - Area added, um2
   * - Base at 6.993 ns
     - -0.226
     -
     - +0.034
     -
     -
   * - Round 1
     - +0.0360
     - 0
     - +0.0352
     - 214
     - 2,286.1
   * - Round 2 (kept)
     - +0.0577
     - 0
     - +0.0440
     - 238
     - 2,520.2
   * - Round 3 (dropped)
     - +0.0588
     - 0
     - +0.0418
     - 238
     - 2,520.2

Round 3 read 1 ps more setup and 2 ps less hold than round 2, so the stage kept round 2, which is below its own aim
of +0.062 ns and 0.9 ps over release 1.1's +0.0568 ns. Its sign-off run (``--record``) ends in SIGNOFF PASS
(30 passed, ``runs/route_7/rxba_eco_signoff.txt``): 710,292 um2 (goal 745,000), 29.38 mW (goal 36.1), setup
+0.0577 ns, hold +0.0440 ns, 0.77% of the base's cells touched and 0.36% of its area added by sign-off's count,
and the frozen check passes. Its clock report passes all checks (``runs/route_7/clock_report_eco.txt``), within 4 ps
of the base's. The scan shift simulation of its netlist, its floorplan check and the touch count with its bad-input
test pass.

Misses
------

- The port registers' insertion delay is over the 2.2 ns aim on the bitmap port by 0.004 ns and on the AXI port by
  0.136 ns. The AXI registers follow the mean latency of ``clk``, to which ``clk_axi`` is balanced, and the five
  level-balancing buffers at the root of the free registers' tree stand (``runs/cts_4.rst``).
- The 143 MHz revision ends 4 ps under its ECO stage's aim of +0.062 ns, though over release 1.1's figure.
- The recovery round was run in a scratch folder by the stage of commit 117616a and copied into the flow folder.
  The committed stage, run the same way afterwards, made the same database byte for byte (``runs/recover_2.rst``).
