Flow revision 2 through sign-off
================================

Two full builds of the base revision with flow revision 2's shared ties, each from the same synthesis and
floorplan as release 1.1, at 6 threads a run, and the sign-off command on each (not the release bars):

- ``flow2a``: shared ties with release 1.1's clock stage (``make eco FLOW_REV=2 FLOW_DIR=build/flow2a
  CTS_SCRIPT=flow/cts.tcl``, then ``make final`` with ``FINAL_INPUT=eco``).
- ``flow2``: shared ties with the clock stage of ``runs/cts_4.rst`` (``flow/clock_tree.tcl`` of commit 57362f2),
  ``make eco FLOW_REV=2`` and ``make final FLOW_REV=2``. Its 143 MHz revision is ``eco2`` (``make eco-gds
  FLOW_REV=2``).

Neither build uses the recovery stage, whose rounds have not yet kept setup at the floor (``runs/recover_1.rst``).
The picture is ``flow2``'s final layout (``runs/route_6.png``). The sign-off check lines are in
``runs/route_6/``, with the repair and ECO stage lines and the clock report of ``flow2``.

Results
-------

Sign-off figures, typical corner for power, slow corner for setup, every corner for hold:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - ``flow2a``
     - ``flow2``
   * - Standard-cell area, um2
     - 789,669
     - 747,164
     - 719,342
   * - Placed cells
     - 47,292
     - 41,514
     - 41,298
   * - Power, mW
     - 37.04
     - 36.97
     - 28.31
   * - Clock power, mW
     - 18.74
     - 18.72
     - 10.15
   * - Setup, ns
     - +0.0097
     - +0.0806
     - +0.0044
   * - Hold, ns
     - +0.0357
     - +0.0412
     - +0.0407
   * - ``clk`` arrival, slow, ns
     - 2.870
     - 2.900
     - 2.246
   * - Clock-pin slew, typical, ps
     - 80.5
     - 80.9
     - 158.6
   * - Verdict
     - PASS
     - FAIL: record
     - FAIL: clocks, goals, record

``record`` fails on both new layouts because their area, power and exception count differ from
``runs/signoff.csv``, which holds release 1.1's figures. In ``flow2`` the ``goals`` check fails only because both
pending goal rows of ``rxba`` have nothing left under them: the layout meets 735,000 um2 and 34.8 mW. The rows
stay, since the default flow still builds release 1.1's layout.

By class (``scripts/power_groups.py`` on each sign-off run's power table):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Class
     - Release 1.1, um2
     - ``flow2``, um2
     - Release 1.1, mW
     - ``flow2``, mW
   * - Clock buffers (trunk, tree, chains)
     - 68,747 (1,842 cells)
     - 37,137 (1,415 cells)
     - 18.667
     - 10.076
   * - Tie cells
     - 51,493 (7,095 cells)
     - 9,885 (1,362 cells)
     - 0
     - 0
   * - Registers
     - 344,928
     - 344,907
     - 14.767
     - 14.636
   * - Hold buffers
     - 14,550
     - 17,571
     - 0.090
     - 0.112
   * - Repair buffers
     - 78,560
     - 78,391
     - 1.518
     - 1.498
   * - Logic
     - 224,000
     - 223,964
     - 1.532
     - 1.529

The ties save 41,600 um2 and no power. The tree saves 31,600 um2 and 8.6 mW: 767 of its leaves are
``sg13g2_buf_4`` against ``sg13g2_buf_16`` before, and only the 12 cells of the ``clk_axi`` chain remain of the 470
balancing cells. The builder's 32 level-balancing buffers are counted with the tree. Hold repair left 1,076
buffers against release 1.1's 891, since the new tree spreads the registers' arrivals over 0.75 ns (``clock_skew``
0.748 ns against 0.631).

Timing through the stages of ``flow2`` (slow corner setup, worst hold, flow extraction after routing)::

    route extracted: setup -0.625 ns, hold -0.095 ns
    repair_1 extracted: setup -0.282 ns, hold 0.037 ns
    repair_2 extracted: setup -0.052 ns, hold 0.013 ns
    eco_1 extracted: setup 0.004 ns, hold 0.041 ns

The clock report on ``flow2`` with the sign-off extraction puts the port registers at 2.153 (PHY), 2.207 (MPDU),
2.210 (bitmap) and 2.263 ns (AXI) at the slow corner, against 2.73 to 2.91 ns in release 1.1. ``clk_axi`` is
+0.017, -0.023 and -0.026 ns off ``clk`` at the slow, typical and fast corners. Eight SRAM leads pass and four miss
the 0.40 ns floor: the bitmap words 2 and 3 of both ways at 0.383 to 0.392 ns.

The 143 MHz revision ``eco2``: the ECO stage met 6.993 ns in its second round (setup +0.088 ns, hold +0.040 ns on
its extraction), touching 241 of the base's standard cells (0.58%) and adding 2,830.5 um2 (0.39%), as
``scripts/eco_touch.py`` counts them. Its sign-off run (``-D flow=flow2 -D eco=eco2``) reads 722,173 um2 (goal
745,000; release 1.1 791,608), 29.34 mW (goal 36.1; release 1.1 38.39), setup +0.0882 ns and hold +0.0404 ns, and
passes the frozen check. It fails on the same four clock pins (158.7 ps), on the record and on the two goal rows it
no longer needs. Its touch and area goals pass, but ``signoff/rxba_eco.toml`` writes them against release 1.1's
base (47,292 cells, 789,668.6 um2), so their figures (0.72% and -8.55%) do not describe this ECO.

The project's own checks on ``flow2``: the scan shift simulation of ``build/flow2/final.v`` passes (8 chains, 3,044
shift cycles), the four-state check of the RTL passes, the floorplan check passes with 0 failures, and the clock
report passes 11 of its 15 checks (``runs/route_6/clock_report.txt``).

Misses
------

- Four register clock pins of ``gen_writeback_word[0]`` reach 158.6 ps at the typical corner against sign-off's
  150 ps. The clock stage takes the builder's ``sg13g2_buf_4`` leaves as they are and checks no slew.
- Setup at 138 MHz ends at +0.0044 ns, below release 1.1's +0.0097 ns.
- Four SRAM leads miss the clock report's 0.40 ns floor by up to 0.017 ns.
- The port registers' insertion delay is over the 2.2 ns aim for the MPDU, bitmap and AXI ports, by up to 0.063 ns.
- The five level-balancing buffers at the root of the free registers' tree stand, as ``runs/cts_4.rst`` says.
