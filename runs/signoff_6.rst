Base revision under the current limits
======================================

``signoff run signoff/rxba.toml -j 6`` at commit 63a21ce, on the same base layout as ``signoff_5`` (the committed
flow's build, which ``make final`` leaves unchanged). The limits now hold the update-rate goal and the outline fixed
at RTL freeze. The run took 51 minutes.

::

   PASS  goals        5 of 5 items passed, 0 s
           pass bench_cycles_per_update: 4 (at most 4)
           pass die_area_um2: 3.2601e+06 (at most 3.2601e+06)
   SIGNOFF PASS rxba: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.009663 ns and hold +0.035728 ns, power 37.04 mW, IR drop 1.09 mV on VDD (0.09%) and 1.63 mV on VSS (0.14%),
no DRC violation and LVS clean, all as in ``signoff_5``. The lock and record checks, which that run did not reach,
passed. The die is 2,551.68 by 1,277.64 um (3,260,128 um2) against the limit of 3,260,130 um2.
