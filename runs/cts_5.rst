Clock stage sizes judged on a stale estimate
============================================

``route_6`` (``runs/route_6.rst``) built flow revision 2 with the SRAM clock leads aimed at 0.55 ns in the clock
stage's estimate, and sign-off read four of them at 0.383 to 0.392 ns against the clock report's 0.40 to 0.60 ns.
This record finds the cause on ``route_6``'s own databases and gives the change to the clock stage. It reads saved
databases only; nothing here was routed.

What was run
------------

The scripts are in ``runs/cts_5/``, each run from the project's root with ``FLOW_DIR`` set to ``route_6``'s flow
folder, at 2 threads:

- ``lead.tcl`` reads a stage and prints, for each SRAM clock pin, its arrival at the slow corner, its lead on the
  mean of the 5,157 ``clk`` registers, and the buffers ahead of it with their masters, places and output arrivals.
  With ``D_STAGE=cts D_MODE=est`` it reads ``cts.odb`` on a new placement estimate
  (``lead_route6_cts_estimate.txt``); with ``D_STAGE=repair D_MODE=ext`` it reads the repaired database on its
  extraction (``lead_route6_repair_extracted.txt``).
- ``swap.tcl`` reads ``cts.odb`` on a new placement estimate, resizes the channel A driver and then the buffer of
  ``u_bitmap_way0_word0``, and prints the pin's arrival after each swap, before and after a new estimate
  (``swap_route6_cts.txt``).
- ``axi.tcl`` prints the mean arrival of the ``clk`` and ``clk_axi`` registers at the slow corner: on ``cts.odb`` with
  a new estimate, and on ``route.odb`` with its extraction, before any trim (``axi_route6.txt``).

Findings
--------

The clock stage chose the sizes of the channel drivers, of the pin buffers and of the AXI chain's last buffers by
swapping a master and reading the arrival on the estimate made before the swap. That estimate does not follow the
swap:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - ``u_bitmap_way0_word0`` clock pin, slow corner
     - Old estimate, ns
     - New estimate, ns
   * - As saved: driver ``buf_4``, pin buffer ``buf_4``
     - 1.885
     - 1.885
   * - Driver to ``buf_16``
     - 1.620
     - 1.661
   * - Then pin buffer to ``buf_8``
     - 1.515
     - 1.635

So a size could read up to 0.12 ns early for one swap, and the leads of the sizes the stage kept read long. The clock
stage's log of ``route_6`` gave leads of 0.564 to 0.760 ns; a new session on the same ``cts.odb`` read 0.392 to
0.504 ns, and the extraction after the repair stage's trims 0.402 to 0.496 ns. The register mean reads 2.348 ns on
the new estimate and 2.358 ns on the extraction, so the estimate itself is not what moved the leads.

The AXI balance was sized the same way. The clock stage's log gave ``clk_axi`` 0.190 ns behind ``clk``; a new session
read 0.164 ns behind, and the extraction of the routes 0.108 ns behind at the slow corner (the repair stage's log:
+0.108 ns slow, +0.007 ns fast, before its trim).

Change
------

``flow/clock_tree.tcl`` now judges every size on a new estimate (``resize_estimated`` in
``flow/clock_tree_lib.tcl``), and keeps the lead aim at 0.55 ns, 0.05 ns over the designed lead, since the repair
stage can delay an early pin on the extraction but not advance a late one. The AXI aim moves from 0.20 to 0.10 ns
behind ``clk``: on ``route_6`` the extraction read ``clk_axi`` 0.056 ns later than the new estimate at the slow corner
and 0.10 ns earlier at the fast corner than at the slow one, so 0.10 ns behind in the estimate centres the two
corners. The repair stage trims the SRAM leads to 0.50 ns and the two aggregate SRAMs to 0.45 ns (their address
paths bound the base's setup slack in ``route_6``, while their read paths kept 1.69 ns). The result is in the next
build's record.

After the change
----------------

The clock stage of ``route_7`` (flow of commit 49ff137, the same placement) logged leads of 0.448 to 0.608 ns and
``clk_axi`` 0.096 ns behind ``clk``. A new session on its ``cts.odb`` read 0.452 to 0.613 ns and 0.092 ns
(``lead_route7_cts_estimate.txt``, ``axi_route7.txt``): the stage's own reading now stands. Channel B's two
bitmap pairs (0.452 to 0.460 ns) sit under the aim with the driver and the pin buffers at their largest sizes, and
channel A's (0.603 to 0.613 ns) over it, for the repair stage to trim.
