Recovery after routing on flow revision 2
=========================================

The recovery stage (``flow/recover.sh``, ``flow/recover.tcl``) was tried again, now on a copy of ``route_6``'s base
(``eco.odb`` of flow revision 2: 719,342 um2, setup +0.0044 ns, hold +0.041 ns), at 4 threads, one round each with
the floor at the input's own setup slack (``RECOVER_SETUP_FLOOR=0.004``). Each round holds the registers, clock
cells, gates, SRAMs, ties, diodes and port and SRAM-pin cells, and every cell on a net whose driver has under 0.5 ns
of slack (the rule that ``runs/recover_1.rst`` left unrouted).

What was run
------------

- Round A: the stage as committed, with four passes of ``repair_timing -recover_power`` and the downsizing of
  spare buffers at a slew limit of 1.0 ns.
- Round B: downsizing of spare buffers only (``RECOVER_POWER_PASSES=0``) at a slew limit of 0.6 ns
  (``RECOVER_SLEW_LIMIT=0.6``). The round wrote its session's setup slack at the 2,000 worst endpoints
  (``recover_1.session_slack``) to set beside its extraction.
- Round B then went through the base's timing ECO round (``flow/eco.tcl``), once and then a second time, each on
  its input's extraction.
- Round C: the stage as committed, on the signed-off base of ``route_7``, described below.

``runs/recover_2/`` holds each round's record and figures, ``endpoint_slack.tcl``, which lists the setup slack of
the 6,000 worst endpoints on a stage's extraction, and ``compare_slack.py``, which sets a round's session slack beside
its extraction and its input's (``round_b_compare.txt``).

Results
-------

On each stage's own extraction, slow corner unless named:

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 16 14 16

   * - Stage
     - Setup, ns
     - TNS, ns
     - Hold slow / fast, ns
     - Cell area, um2
     - Saved, um2
   * - ``route_6`` base (input)
     - +0.0044
     - 0
     - 0.127 / 0.041
     - 719,342
     -
   * - Round A
     - -0.0175
     - -0.023
     - 0.090 / 0.033
     - 703,889
     - 15,453
   * - Round B
     - -0.0452
     - -0.098
     - 0.106 / 0.041
     - 703,915
     - 15,428
   * - Round B, one ECO round
     - -0.0138
     - -0.027
     - 0.106 / 0.041
     - 703,960
     - 15,382
   * - Round B, second ECO round
     - -0.0305
     - -0.060
     - 0.105 / 0.041
     - 703,960
     - 15,382

Both rounds recover about 2.1% of the standard-cell area, nearly all of it in buffers (115,516 to 99,489 um2 in
round B), and both end below their input's setup slack, so the stage drops them.

Why the rounds lose setup
-------------------------

Round B's session read the worst endpoints exactly as the input's extraction did: ``u_agr_way1/A_ADDR[4]`` at
+0.0044 ns and ``u_agr_way0/A_ADDR[7]`` at +0.1895 ns, with no changed cell on those paths. Routed and extracted, the
first read -0.045 ns and the second -0.005 ns. The second's worst path now runs through a downsized repeater
(``wire12426``, 0.111 pF as ``sg13g2_buf_2``), and the net at the output of ``sram_address[7]``'s gate, whose every
cell was held, came back from routing with 0.091 pF in place of 0.058 pF (0.15 ns more). Over the 3,202 endpoints
that both list, the extraction read 7 ps worse than the session on average; 946 lost more than 20 ps and 295 more
than 50 ps, and the largest loss was 0.41 ns. Holding cells keeps their sizes but not their wires: the router rips up
and reroutes nets next to the 2,600 to 3,100 nets that it must route again.

A recovery round on a base at its setup floor therefore needs timing repair on its own extraction after it. The
base's ECO round did not supply it: the first took round B from -0.045 to -0.014 ns for 46 um2, upsizing no buffer
and routing 34 nets again, and the second routed 10 nets again and read -0.031 ns, worse than its input. Each ECO
round moves the worst endpoints by as much as the recovery's own rerouting, so the rounds do not converge.

Round C, on the signed-off base of ``route_7``
----------------------------------------------

The ``route_7`` base (``runs/route_7.rst``) ends its ECO stage at +0.0327 ns, 23 ps over release 1.1's +0.0097 ns.
Round C ran the stage as committed in 117616a on a copy of it, with the floor at release 1.1's figure
(``RECOVER_SETUP_FLOOR=0.0097``), one round, at 4 threads (``runs/recover_2/round_c.record``):

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 16 14 16

   * - Stage
     - Setup, ns
     - TNS, ns
     - Hold slow / fast, ns
     - Cell area, um2
     - Saved, um2
   * - ``route_7`` base (input)
     - +0.0327
     - 0
     - 0.154 / 0.041
     - 722,744
     -
   * - Round C
     - +0.0270
     - 0
     - 0.153 / 0.034
     - 707,772
     - 14,972

The round lost 6 ps of setup and 7 ps of fast hold and stayed above both floors, but the stage dropped it: the timer
counted three nets over the fanout limit of 8 against one in its input. Each of them has eight or fewer logic loads
and one to four antenna diodes (``fanout15526`` drives six buffers and three diodes, already so in the signed-off
base, and ``wire11167`` five gates and four diodes). The stage now counts logic loads only
(``logic_fanout_misses`` in ``flow/recover.tcl``), which gives 0 for both the input and the round, and keeps it.
Flow revision 2 now ends with one such round at a fixed 4 threads (``RECOVER_ROUNDS``, ``RECOVER_THREADS`` in
``flow/flow.mk``), and its final database comes from it.

The round's database in ``build/flow2`` is round C's, copied from its scratch folder. The committed stage was then
run as ``flow/flow.mk`` runs it (4 threads, one round, floor 0.0097 ns) on a copy of the same ECO database: it kept
its round in 47 minutes, with the same figures, and its ``recover_1.odb`` equals round C's byte for byte (the SPEF
files differ only in their date line).

Not done
--------

- Rounds A and B were not run again under the new fanout count; both also fell below their floor on setup.
- Only one round is run; a second round on the recovered base was not tried.
