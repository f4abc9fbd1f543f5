Recovery after routing, first rounds
====================================

The recovery stage (``flow/recover.sh``, ``flow/recover.tcl``, ``make recover``) downsizes cells on paths with setup
slack to spare, on the routed and repaired database, and keeps a round only if its own fresh extraction keeps setup
at a floor or above (``RECOVER_SETUP_FLOOR``, 0.0097 ns for the base, release 1.1's figure), hold at zero or above
and no more slew, capacitance or fanout misses than its input. It was tried on a copy of release 1.1's base
(``eco.odb``), at 4 threads. Flow revision 2 does not use it yet: its final database comes from the eco stage.

What a round does
-----------------

A round holds the registers, clock cells, clock gates, SRAMs, ties, diodes, the cells at ports and SRAM pins, and
every cell on a net whose driver has under 0.5 ns of setup slack. It then runs ``repair_timing -recover_power 100``
for up to four passes, with delay cells barred, resizes every free buffer or inverter with more than 0.5 ns of slack
to the smallest size that keeps half its slack and a slew of 1.0 ns or less, puts back the changed cells of any path
that comes within 0.1 ns plus 0.1 ns a changed cell of the floor, repairs hold, and routes the touched nets again as
the timing ECO does.

In this OpenROAD, ``-setup_margin`` and ``-slack_margin`` do not reach ``-recover_power``, which keeps a move while
WNS stays above half its starting value. The round therefore raises the setup uncertainty by the margin during those
passes, so that WNS starts negative and only moves that leave it unchanged are kept.

Results
-------

On the extraction of each stage (``runs/recover_1/recover.record``):

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 18 16 18

   * - Stage
     - Setup, ns
     - TNS, ns
     - Hold slow / fast
     - Cell area, um2
     - Kept
   * - Release 1.1 ``eco``
     - +0.0097
     - 0
     - 0.071 / 0.036
     - 789,669
     - input
   * - First version
     - -0.124
     - -0.446
     - 0.072 / 0.029
     - 768,634
     - would be dropped
   * - Second version
     - -0.083
     - -0.206
     - 0.050 / 0.030
     - 774,780
     - dropped

The first version turned two ``sg13g2_buf_8`` on long wires into ``sg13g2_buf_1``. Routed, they gave 1.5 ns edges
and cost 0.23 ns more than the session had estimated, on paths that had 1.2 to 2 ns of slack. That gave the slew
limit and the allowance a changed cell. In the second version paths without any changed cell lost up to 0.26 ns
because their nets were routed again and came out longer (the SRAM address ``u_agr_way0/A_ADDR[6]`` went from
+0.18 to -0.083 ns). That gave the rule that holds every cell on a net with under 0.5 ns of slack, which has not
been routed yet.

``recover_power`` saved 10,239, 3,959, 1,490 and 713 um2 in its four passes. It makes one move a pass on each
endpoint's worst path, and nearly all the logic is at the smallest size already. Registers (346,000 um2), clock
cells and ties are outside its reach. A round takes 55 to 70 minutes, since about 3,000 to 4,000 nets are routed
again, and each antenna repair reroutes once more.

Not done
--------

- No round has been kept. The worst endpoint of the second round (``step_way_size_m1[3]``) lost 0.06 ns with every
  cell of its path held, after one of its nets gained 0.010 pF. The cause (rip-up by the router or new diodes) is
  not confirmed. With the floor at the input's own WNS there is no room for such a shift, so a round may need a
  timing repair after it, or edits kept away from the critical region.
- Antenna diodes on rerouted nets pushed some nets over the fanout limit of 8.
- Power was not measured.
