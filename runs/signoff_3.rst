Full sign-off run of the layout after two repair rounds
========================================================

``make signoff`` steps of commit b015953 (``THREADS=7 RECORD=1 bash scripts/signoff.sh``) in a clean clone, on the
layout of ``route_5b`` after its two repair rounds (``runs/route_5.rst``), with the pending list of signoff_2.

::

   FAIL  electrical   28 of 29 items passed, 484 s
           fail pending/*: nothing fails under the pending row rxba:electrical: remove the row
   OPEN  slack        56 of 57 items passed, 496 s
           fail setup/func/slow_1p08V_125C: -0.030148 ns (at least 0), u_scoreboard.gen_shifter[2].u_shifter.prepared_fine[2]$_DFFE_PP_/Q to u_scoreboard.u_stream.stage_cache_data[27]$_DFF_P_/D; 1 of 11734 endpoints miss, by 0.03015 ns in all
   PASS  drc          3 of 3 items passed, 2773 s
   SIGNOFF FAIL rxba (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

==================  ===========================================================================================
Check               Result
==================  ===========================================================================================
electrical          every pin within its limits; the check fails only on the stale pending row for the SRAM
                    address slew, which the repair on global routes mended (1.142 ns in signoff_2)
slack               open: setup -0.030 ns at one endpoint (TNS -0.03 ns); hold +0.028 ns; recovery met
                    (signoff_2: setup -0.219 ns at 55 endpoints, hold -0.011 ns, recovery -0.068 ns)
other 26 checks     pass: DRC (2,773 s), LVS, routing, parasitics, antenna, gate-level simulation 24 of 24, power
                    37.04 mW, IR drop 1.08 mV on VDD (0.09%) and 1.63 mV on VSS, bench, coverage, mutants,
                    clocks, constraints
==================  ===========================================================================================

Sign-off's setup slack equals the repair stage's own reading of -0.030 ns on the same endpoint.

The project's own steps beside it all passed: the scan shift simulation through the 8 chains of ``final.v`` and its
two bad-input cases, the four-state check, the floorplan check and the clock report. The clock report, on
sign-off's extraction:

::

   CHECK slow PASS clk_axi_balance +0.035 (within 0.100 ns of clk)
   CHECK typical PASS clk_axi_balance -0.021 (within 0.100 ns of clk)
   CHECK fast PASS clk_axi_balance -0.038 (within 0.100 ns of clk)

and the 12 SRAM leads at the slow corner from 0.463 to 0.502 ns, all within 0.50 +- 0.10 ns (signoff_2: 0.466 to
0.623 ns, four over). The hand-off views were written before the command: at the ECO period of 6.993 ns the slow
corner reads -0.283 ns of setup on the flow's extraction.

After this run the rows for the electrical check, the AXI balance and the SRAM lead left the pending list, since
nothing fails under them. The setup miss went to the timing ECO stage (``runs/eco_1.rst``).
