Timing views with ideal input drivers
=====================================

``make views NUM_CORES=4 -j2`` (8 min 19 s, both revisions), ``make views-readback NUM_CORES=4`` (106 s and 127 s)
and ``make views-readback-test NUM_CORES=4`` at commit c63f9d4, on the layouts of ``signoff_6`` (base) and
``signoff_eco_1`` (ECO revision). The views went to ``build/views/rxba/`` and ``build/views/rxba_eco/``.

Cause
-----

The views were written after ``set_drive 0 [all_inputs]``, meant to leave each input's driver to the level above.
A probe on the base's final database at the slow corner showed that a driving cell, once the constraints have set it,
outlives ``set_drive``: ``clk (in)`` kept its 0.0336 ns of delay and 0.0652 ns of transition from the constraints'
``sg13g2_buf_4``, and the worst slack did not move (0.009663 ns before and after). ``write_timing_model`` counts that
driver into every arc from the pin, so the views' clock latency and arcs carried a driver that the level above then
counts again with its own. With ``set_driving_cell`` disabled while the constraints are read, ``clk (in)`` has no
delay and no transition, and ``clk_root/X`` is reached 0.066 ns earlier (0.0967 ns for 0.1627 ns).

Change
------

``flow/views_lib.tcl`` reads the constraints with ``set_driving_cell`` made a no-op and checks that every input's
transition is zero before a view is written (``flow: every input has ideal drive (160 inputs)`` in each of the six
sessions). The read-back's "block as modelled" side reads the constraints the same way, before it reads them as they
stand for the "block" side, since a driving cell cannot be removed once set. No constraint file and no layout stage
changed.

Results
-------

Both revisions' SDC files read back with the same worst slack as the project's constraints to the sixth decimal, as in
``views_1`` and ``views_2``. The timing views moved as follows, ECO revision, slow corner, in ns (view before, view
now; both match the block timed as modelled):

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - Figure
     - Before
     - Now
     - Block, project constraints
   * - ``clk`` latency, earliest to latest
     - 2.368 to 3.199
     - 2.298 to 3.129
     - 2.250 to 3.359
   * - ``clk_axi`` latency, earliest to latest
     - 2.776 to 2.920
     - 2.635 to 2.780
     - 2.637 to 3.066
   * - ``phy_data`` setup, hold
     - -1.568, 2.273
     - -1.518, 2.224
     - -1.396, 2.415
   * - ``s_axi_wdata`` setup, hold
     - 0.764, 2.119
     - 0.876, 2.003
     - 1.074, 2.292
   * - ``s_axi_rdata`` clock to output, latest
     - 4.648
     - 4.507
     - 4.862
   * - ``mpdu_data`` clock to output, earliest
     - 3.182
     - 3.111
     - 3.012

At the typical and fast corners the clock latency fell by 0.041 and 0.024 ns (``clk``) and 0.078 and 0.042 ns
(``clk_axi``). The base revision's views moved the same way; they agree with the ECO revision's to 1 ps on latency,
5 ps on input checks (``s_axi_wdata`` setup) and 4 ps on clock-to-output. The "block" column, the project's
constraints as they stand, is unchanged from ``views_1`` and ``views_2`` to 0.1 ps, and so are the slacks between
the clocks (``clk_axi`` to ``clk`` setup 0.2614 ns at the slow corner for the ECO revision). Against that column the
views now read up to 0.355 ns early on the latest clock-to-output (``s_axi_rdata``, slow), 0.20 ns optimistic on input
setup and 0.10 ns late on the earliest clock-to-output; the 5% OCV and the input driver, which the views leave out,
make up that difference.

``make views-readback-test`` passed its 5 cases, each failing on its own item; the new one::

   Error: ideal_inputs.tcl, 15 views: 160 inputs have a driver's transition, the first axi_rst_n

It reads the constraints as the views did before (plain, then ``set_drive 0``) and expects the guard to stop, and reads
them as the views do now and expects it to pass.

Not checked: the views in a reader other than OpenROAD, OpenSTA and KLayout; the part of the difference that is the
driver and the part that is OCV, which were not timed apart.
