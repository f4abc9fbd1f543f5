Full sign-off run of the committed layout
=========================================

``make signoff`` steps of commit bf37f4e (``THREADS=7 RECORD=1 bash scripts/signoff.sh``) in a clean clone, on the
layout that the committed flow builds: ``route_5b``, its two repair rounds and the timing ECO of commit 3d0ba15
(``runs/eco_1.rst``). The pending list was empty.

::

   PASS  electrical   28 of 28 items passed, 295 s
   PASS  slack        57 of 57 items passed, 298 s
   PASS  gatesim      24 of 24 items passed, 759 s
   PASS  lvs          11 of 11 items passed, 1241 s
   PASS  drc          3 of 3 items passed, 3218 s
   SIGNOFF PASS rxba: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``): setup +0.009663 ns and hold +0.035728 ns over 37,738 timed endpoints at 7.246 ns,
power 37.04 mW, 789,669 um2 of cells, 4.01 m of wire. IR drop 1.08 mV on VDD (0.09%) and 1.63 mV on VSS (0.14%)
(``ir/VDD.log``, ``ir/VSS.log``). Sign-off's setup slack equals the ECO stage's own reading (+0.0097 ns).

The views step before the command wrote the three timing views and read, at the ECO period of 6.993 ns, -0.243 ns
of setup at the slow corner on the flow's extraction.

The project's own checks passed on the same layout, both in a run beside the command and in the steps of
``scripts/signoff.sh`` after it (``8 passed, 0 failed``): the scan shift simulation through the 8 chains of
``final.v`` and its two bad-input cases, the four-state check, the floorplan check, and the clock report with all 15
of its checks on sign-off's extraction:

::

   CHECK slow PASS clk_axi_balance +0.034 (within 0.100 ns of clk)
   CHECK typical PASS clk_axi_balance -0.022 (within 0.100 ns of clk)
   CHECK fast PASS clk_axi_balance -0.038 (within 0.100 ns of clk)

with the 12 SRAM leads from 0.463 to 0.502 ns at the slow corner.
