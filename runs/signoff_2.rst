Full sign-off of the repaired layout
====================================

The layout of ``route_4`` (flow of commit f7fad81, RTL of commit dab1f50) went through ``make signoff RECORD=1``
from a clean clone of commit f7fad81, with the sign-off command at 7 jobs. The command took 2,695 s, of which DRC
took 2,685 s in parallel with the rest. Its figures are in ``signoff.csv``.

Verdict
-------

::

   SIGNOFF FAIL rxba (not signed off): 25 passed; failed: antenna, electrical, record; open: slack;
   not applicable: lock, frozen, rebuilt, levels, faults

==================  ===========================================================================================
Check               Result against ``signoff_1``
==================  ===========================================================================================
routing, lvs,       now pass; every net is routed, LVS matches, every loaded net has parasitics
parasitics
antenna             no net breaks the rule; the check fails only because the pending list still held a row for
                    the antenna net that ``signoff_1`` found
record              fails the same way, on the pending row for the missing record
drc                 pass; 0 violations
gatesim, power, ir  pass; 36.97 mW on the bench workload, static drop 1.65 mV (0.14%)
bench, coverage,    pass, as in ``signoff_1``
mutants, equiv,
crossings, clocks,
sdc, constrained
electrical          fail: slew at ``A_ADDR[5]`` of both ``u_bitmap_way*_word3`` macros, 1.142 ns against 0.595 ns at
                    the slow corner (1.279 ns before)
slack               open: setup -0.219 ns (55 endpoints, TNS -3.71 ns; -0.359 ns and 158 endpoints before),
                    recovery -0.068 ns, hold -0.011 ns (-0.009 ns before)
==================  ===========================================================================================

The slack that the repair stage read on its own extraction, -0.219 ns, is sign-off's to the picosecond, so the
stage's extraction now matches sign-off's. The worst setup path runs from the front end's header register
``fe_hdr_ta[11]`` to ``A_ADDR[3]`` of ``u_bitmap_way1_word2``. The worst slow-corner hold miss is at an SRAM data
input, ``A_DIN[55]`` of ``u_bitmap_way0_word2`` (review finding R7), and the fast-corner misses are scan data inputs
of the fill registers. The recovery miss now comes from ``axi_rst_n``, for the reason given in ``signoff_1.rst``.

Sign-off's mean clock arrivals put the ``clk_axi`` registers 0.209 ns after the ``clk`` registers at the slow
corner, 0.091 ns at the typical and 0.037 ns at the fast one.

The project's own checks ran beside it. The scan shift simulation of all 8 chains through ``final.v`` passed, and
failed as intended on a broken chain and without the scan enable. The four-state run and the floorplan check
passed. The clock report measured every corner on sign-off's parasitics and failed 5 of its 15 checks:

::

   CHECK slow FAIL clk_axi_balance +0.209 (within 0.100 ns of clk)
   CHECK slow FAIL sram_lead/u_scoreboard.u_bitmap_way0_word0.u_macro 0.623 (0.50 +- 0.10 ns)
   CHECK typical PASS clk_axi_balance +0.091 (within 0.100 ns of clk)
   CHECK fast PASS clk_axi_balance +0.037 (within 0.100 ns of clk)

The SRAM leads at the slow corner run from 0.466 to 0.623 ns. The bitmap words 0 and 1 of both ways lead by 0.617
to 0.623 ns, the other eight macros by at most 0.577 ns.

The pending list was brought up to date after this run: the rows for the antenna net and for the record are
removed, since nothing fails under them, and the rows for slack, slew and the AXI balance carry this run's figures.
The command was not run again with the new list.
