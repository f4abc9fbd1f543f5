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

The pending list was brought up to date after this run: the rows for the antenna net and for the record are
removed, since nothing fails under them, and the rows for slack, slew and the AXI balance carry this run's figures.
The command was not run again with the new list.
