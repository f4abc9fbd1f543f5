Hand-off views of the 143 MHz revision and their read-back
==========================================================

``make views-rxba_eco NUM_CORES=3 -j2`` (5 min 25 s) and ``make views-readback-rxba_eco NUM_CORES=3`` (1 min 58 s) at
commit 11e8645, on the layout that ``make eco-gds`` wrote (``runs/rxba_eco_2.rst``). The views went to
``build/views/rxba_eco/``, with ``func`` at 6.993 ns.

Each written SDC read in OpenSTA on the views' netlist and SPEF with the same worst slack as the project's
constraints on the database, to the sixth decimal, in ns::

    check_sdc: PASS slow    max slack 0.056767 ns, project constraints 0.056767 ns
    check_sdc: PASS slow    min slack 0.070549 ns, project constraints 0.070549 ns
    check_sdc: PASS fast    max slack 2.659690 ns, project constraints 2.659690 ns
    check_sdc: PASS fast    min slack 0.039947 ns, project constraints 0.039947 ns
    check_sdc: PASS rxba_func.sdc
    check_sdc: PASS rxba_capture.sdc
    check_sdc: PASS rxba_shift.sdc

The read-back (``readback.txt``) at the slow corner, in ns from the clock edge at the pin, beside the base's
(``runs/views_1.rst``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rxba`` view
     - ``rxba_eco`` view
     - ``rxba_eco`` block with OCV
   * - ``clk`` latency, earliest to latest
     - 2.368 to 3.198
     - 2.368 to 3.199
     - 2.250 to 3.359
   * - ``phy_data`` setup / hold
     - -1.568 / 2.273
     - -1.568 / 2.273
     - -1.396 / 2.415
   * - ``s_axi_wdata`` setup / hold
     - 0.769 / 2.118
     - 0.764 / 2.119
     - 1.074 / 2.292
   * - ``mpdu_data`` / ``bmp_data`` / ``s_axi_rdata`` clock to output
     - 4.152 / 4.265 / 4.648
     - 4.151 / 4.264 / 4.648
     - 4.341 / 4.460 / 4.862
   * - ``clk_axi`` to ``clk`` setup slack
     - 0.516
     - 0.261
     - (project constraints)

The tree and the port registers are those of the base, so the two revisions' views agree to a few picoseconds. The
``clk_axi`` to ``clk`` setup slack falls with the shorter period. The views were read only by OpenROAD, OpenSTA and
KLayout.
