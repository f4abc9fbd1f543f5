Full sign-off run of the layout after the first timing ECO
===========================================================

``make signoff`` steps of commit ce9adbd (``THREADS=7 RECORD=1 bash scripts/signoff.sh``) in a clean clone, on the
layout that the ECO stage of d4dd7fd kept (``runs/eco_1.rst``), with one pending row: slack.

::

   PASS  electrical   28 of 28 items passed, 619 s
   OPEN  slack        56 of 57 items passed, 642 s
           fail setup/func/slow_1p08V_125C: -0.000814 ns (at least 0), u_scoreboard.gen_shifter[2].u_shifter.prepared_fine[2]$_DFFE_PP_/Q to u_scoreboard.u_stream.stage_cache_data[27]$_DFF_P_/D; 2 of 11734 endpoints miss, by 0.001187 ns in all
   SIGNOFF OPEN rxba (not signed off): 27 passed; open: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed, DRC and LVS among them; hold +0.041 ns, power 37.04 mW, IR drop 1.08 mV on VDD (0.09%)
and 1.63 mV on VSS (0.14%), 4.01 m of wire, 789,658 um2 of cells. Sign-off's setup slack, -0.8 ps, equals the ECO
stage's own reading. This layout is not the committed flow's: the ECO stage changed after it (``runs/eco_1.rst``,
commit 3d0ba15), and ``runs/signoff_5.rst`` is the run of the layout that it builds.
