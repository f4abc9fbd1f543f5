Trial integration of flow revision 2's abstracts
================================================

``trial_2`` repeats ``trial_1`` on the abstract and GDS of both layouts that ``route_7`` signed off, the recovered
base and its 143 MHz revision (``build/views2/rxba/`` and ``build/views2/rxba_eco/``, written in ``views_5``). The
top, the criterion and the bad abstracts are those of ``runs/trial_1.rst``, and the trial scripts are those of
commit 49ff137, which only moved their output folders. The two abstracts are the same file. It differs from release
1.1's only in its antenna figures (90 inputs into an ``sg13g2_buf_4`` and 59 into an ``sg13g2_dlygate4sd3_1``, where
release 1.1 had 73 and 76). The pins, openings and obstructions are the same.

What was run
------------

With ``FLOW_REV=2`` and ``NUM_CORES=2``, right after the views steps of ``views_5``::

   make trial-rxba VIEWS_ROOT=build/views2a TRIAL_ROOT=build/trial2a NUM_CORES=2
   make trial-bad VIEWS_ROOT=build/views2a TRIAL_ROOT=build/trial2a NUM_CORES=2
   make trial-rxba_eco ECO_DIR=build/eco2a VIEWS_ROOT=build/views2a TRIAL_ROOT=build/trial2a NUM_CORES=2

The folders were then renamed to ``build/views2`` and ``build/trial2`` with their content unchanged, so the
results are in ``build/trial2/rxba/``, ``build/trial2/rxba_eco/`` and ``build/trial2/bad*/``, and their logs name the
old folders.

Results
-------

==========================================  ===============  ===============  ===============
Figure                                      ``trial_1``      Base             143 MHz revision
==========================================  ===============  ===============  ===============
Signal nets routed                          382 of 382       382 of 382       382 of 382
Open nets                                   0                0                0
Router violations, last iteration           0                0                0
Antenna violations (nets, pins)             0, 0             0, 0             0, 0
Nets within spacing of an obstruction       0                0                0
Strap ends joined (``VDD``, ``VSS``)        42, 42           42, 42           42, 42
Supply shapes within spacing of an OBS      0                0                0
Criterion                                   PASS             PASS             PASS
Routing and checks, wall time               19 s             11 s             13 s
Whole step with GDS and pictures            33 s             24 s             24 s
==========================================  ===============  ===============  ===============

``trial_1``'s column is its ``rxba`` run. The last two rows of the new columns are the checker's wall time and the
make step's. Both revisions took the same routes as in ``trial_1``, 22,929 um in all (Metal2 8,109 um, Metal3
14,820 um), and the router again cleared 7 initial violations in its first repair iteration. For the 143 MHz
revision::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   trial_check: nets 382, routed 382, open 0, near obstructions 0, router violations 0, antenna nets 0, supply faults 0, wall time 13 s
   trial_check: PASS build/trial2a/rxba_eco

``phy_valid`` still has 0.1092 um2 of gate, so its 60 um of Metal3 reaches an antenna ratio of 109.89 against 200, as
before.

``make trial-bad`` passed in 52 s. Each of the three bad abstracts failed the criterion the same way as in
``trial_1``: the stock writer's abstract with 382 nets and 84 supply shapes within spacing of an obstruction, the
cover over ``clk`` with ``clk`` alone, and the cover run past the die edge with ``DRT-0073`` and all 382 nets open.

Not run
-------

- The kit's DRC tables on either revision's merged GDS and its read-back in KLayout, which ``trial_1`` ran by hand.
  The GDS writer reported 0 errors for each merged GDS, and nothing more was checked on them.
- Everything that ``trial_1`` lists as not tried (timing, LVS and IR drop at the top, other routers).
