First full sign-off of the committed layout
==========================================

The layout of ``route_3`` (flow of commit bdadbb4, RTL of commit dab1f50) went through ``make signoff RECORD=1``
from a clean clone of commit 4bf5d73, with the sign-off command at 6 jobs. The command took 2,913 s, of which DRC
took 2,904 s in parallel with the rest. Its figures are in ``signoff.csv``.

Verdict
-------

::

   SIGNOFF FAIL rxba (not signed off): 22 passed; failed: routing, lvs, parasitics, electrical, record;
   open: antenna, slack; not applicable: lock, frozen, rebuilt, levels, faults

==================  ===========================================================================================
Check               Result
==================  ===========================================================================================
design, size,       pass; 32,392 cells from synthesis, 30,134 logic cells, 5,424 registers
structure
bench, coverage     pass; lines 98.4%, branches 97.8%
crossings, equiv,   pass
rtl
mutants             pass; 93.3% of all mutants and 90.0% of control mutants killed, survivors 3, 22, 91, 108
placement, grid,    pass; 57.1% utilisation of the core with macros
macros
corners             pass (15 items)
clocks, sdc,        pass
constrained,
exceptions
power, ir           pass; 36.97 mW on the bench workload, static drop 1.65 mV (0.14%)
gatesim             pass (24 items)
drc                 pass; 0 violations
goals               pass; 1 word a cycle, MPDU latency 6 cycles, bitmap latency 9 cycles
routing             fail: 9 of 47,642 signal nets open
lvs                 fail: the same 9 nets in 9 pieces each
parasitics          fail: the same 9 nets have no parasitics
electrical          fail: slew at 4 SRAM address pins, 1.279 ns against 0.595 ns at the slow corner
slack               open: setup -0.359 ns (158 endpoints, TNS -22.5 ns), recovery -0.075 ns, hold -0.009 ns
antenna             open: one net at a ratio of 214.8 against 200
record              fail: the pending row for the missing record has nothing left to excuse
==================  ===========================================================================================

The project's own checks beside it: scan shift of all 8 chains through ``final.v`` passed (3,044 shift cycles, 0
mismatches), and the same simulation failed as intended on a broken chain and without the scan enable. The
four-state run judged 2,246 cycles with no unknown output. The floorplan check passed. The clock report stopped at
every corner:

::

   CLOCK ERROR: the clock net driven by clkbuf_0_clk_tap_west_a_out_split1/X has no parasitics
   CLOCK FAIL: could not measure

Causes
------

The 9 open nets are the outputs of the clock buffers that the repair stage added to split a fanout of 16 or 32.
The stage split them before it started the router's incremental mode, so the router was never told of the new
nets, and the clock report could not time them.

The repair stage read -0.15 ns of setup where sign-off reads -0.36 ns. The stage extracted with the platform's
via resistance of 2 ohms, where sign-off takes the technology LEF's 20 ohms, and it timed nominal capacitance,
where sign-off's slow corner has 1.12 times as much. Reading a SPEF also sets no parasitic source for the resizer,
so the stage repaired on wire load models (``EST-0027``) and was judged on the extracted wires. That is why the SRAM
address nets kept their slew. With the LEF's vias and the corner scaling, the same routed database reads -2.33 ns
before repair, against -1.62 ns nominal.

The recovery miss is the path from ``rst_n`` to its synchronizer. The reset's input delay counts from the mean
register latency (3.02 ns at the slow corner), so the half-period bound leaves the pin only 0.4 ns.

The clock arrival figures of the ``func`` mode put ``clk_axi`` 0.204 ns after ``clk`` at the slow corner, 0.088 ns
at the typical and 0.034 ns at the fast one, so the AXI clock misses its 100 ps balance at the slow corner.

Fixes
-----

The repair stage now runs in rounds, each a new session from a saved stage (commit 0fc1e2e). Extraction sets the
LEF's cut resistances, writes slow and fast copies at 1.12 and 0.88 times the capacitance, and times them in its
own session. A repair round reads those copies per corner, gives the resizer a placement source for the nets that it
changes, splits clock fanout inside the incremental routing and repeats antenna repair until none is left. A trial
round on this layout ended at -0.18 ns of setup and -0.02 ns of hold, read in a new session. Timing read in the
session that had made the changes showed -1.15 ns for the same database and wires, so the rounds no longer judge
themselves.

The reset input delay and the ``clk_axi`` trim are not changed in this commit, because either would rebuild the
layout from the floorplan or from the clock tree. Both stay listed as misses.
