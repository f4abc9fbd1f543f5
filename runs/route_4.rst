Repair rounds on the corner-scaled extraction
=============================================

The repair stage of commit f7fad81 on the routed database of ``route_3`` (its route stage is unchanged), built
with ``make final`` at 8 threads in a clean clone. Only the repair and final stages ran again.

Extraction now takes the technology LEF's cut resistances and writes slow and fast copies at 1.12 and 0.88 times
the capacitance, timed in a session of its own. The same routed database that read -1.62 ns with the platform's vias
and nominal capacitance reads:

::

   flow: route extracted: setup -2.326 ns, hold -0.044 ns

One repair round then split 12 clock buffers inside the router's incremental mode, repaired 96 slew and 8 fanout
misses (65 buffers, 30 cells resized), resized 204 cells on 342 setup endpoints and added 135 hold buffers.

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   flow: 2554 nets to route again
   flow: 19 antenna violations
   flow: 1 antenna violations
   flow: 0 antenna violations
   flow: repair_1 extracted: setup -0.219 ns, hold -0.011 ns

==========================================  ======================  ======================
Figure                                      route_3 (one round)     route_4 (one round)
==========================================  ======================  ======================
Setup before repair, slow corner            -1.62 ns (nominal)      -2.326 ns (slow copy)
Setup after repair, slow corner             -0.15 ns (nominal)      -0.219 ns (slow copy)
Setup after repair, sign-off                -0.359 ns               see ``signoff_2.rst``
Hold after repair                           -0.01 ns (nominal)      -0.011 ns (fast copy)
Antenna nets left                           1                       0
Clock split nets routed                     no (9 opens)            yes
Wire                                        4.00 m                  4.00 m
==========================================  ======================  ======================

Setup repair stopped at the AXI reset's synchronizer input (``u_axi_reset_sync.sample_stages[0]``, -0.191 ns), a
path from ``axi_rst_n`` whose input delay counts from the mean register latency, as the ``rst_n`` recovery miss of
``signoff_1.rst`` does. The slew of ``A_ADDR[5]`` at both ``u_bitmap_way*_word3`` macros is still 1.14 ns against
0.60 ns: the resizer sizes its new nets on wire load models, and the net's driver sits about 200 um from the macro
pins. Two trials gave the resizer a placement source for the nets that it changes. Inside the router's incremental mode,
setup repair stopped with ``GRT-0703`` (no segment connects to the pin position). With the incremental mode started
after the repair, and every touched net marked for it by reconnecting a pin, the round ran through, but its own
extraction read -1.294 ns of setup and -0.031 ns of hold, worse than the committed round, so it is not in the flow.

The picture is the final database drawn by ``flow/picture.tcl`` with the supply layers hidden.

.. image:: route_4.png
