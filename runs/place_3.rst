East zone width and placement density
=====================================

The worst placed paths of ``place_2`` crossed the die twice. The cells of the scoreboard's update path sat in the
west zone and in the channels, for example on the path into ``u_scoreboard.u_shifter.stage_window[50]``::

   2.062  _36702_   sg13g2_nor2_2      (2120, 752)
   3.130  load_slew9761  sg13g2_buf_16  ( 931, 559)
   5.261  _37833_   sg13g2_o21ai_1     (2348, 306)
   7.167  _49425_   sg13g2_nand2b_1    ( 276, 302)
   9.427  _50138_   sg13g2_nand2_1     (2069, 329)

Cause
-----

The cache, shifter and stream hold about 370,000 um2 of cells after scan replacement. The 362 um east zone offers
454,000 um2, so at the placer's target density of 60% it can take only about 270,000 um2, and the rest spilled into
the channels and the west zone. The front end needs only about a quarter of the 400 um west zone.

Fix
---

The west zone gives 100 um to the east zone (300 and 462 um), which keeps the die and the 52% utilization, and the
placer's target density rises from 60% to 70%. Both runs read the RTL of ``place_2`` and its synthesized netlist.

Results
-------

WNS and TNS (ns) at the slow corner after placement, from ``flow/report_timing.tcl``.

==========================================  =====================  =====================
Floorplan and density                       7.246 ns               6.993 ns
==========================================  =====================  =====================
West 400 um, east 362 um, 60% (place_2)     -3.583, -2529.0        -3.836, -3142.4
West 300 um, east 462 um, 60%               -3.185, -1720.3        -3.438, -2236.1
West 300 um, east 462 um, 70% (kept)        -3.391, -891.5         -3.644, -1206.7
==========================================  =====================  =====================

The kept setting lost 0.2 ns of WNS against the 60% run and gained most of the TNS. Its worst paths are now deep
logic inside the east zone rather than wire: the sequence-number distance and new window start (``compare_sn`` to
``update_start``, about 20 gate levels), the aging and SRAM arbitration behind the lookup's hit compare, and the
fine shift into the stream register.

The first full run (``route_1.rst``) read the RTL after a rewrite of five constructs for Icarus. Its synthesis gave
31,918 cells, and placement with the kept setting missed by -5.313 ns (TNS -2,057.2) on a path of 37 gate levels
from ``u_lookup.compare_ta`` through the hit compare, the aging decision and the arbiter to
``u_scoreboard.u_aging.queue_id`` and the window state SRAMs' ``A_MEN``. These paths need registers in the RTL.
