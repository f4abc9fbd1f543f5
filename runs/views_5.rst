Views of flow revision 2's layouts
==================================

The hand-off views of the two layouts that ``route_7`` signed off, their read-back, the abstract test and the probe
that times the views against the block with the input driver and the OCV apart. The base is the recovered one
(flow of commit 69e8cba through its ECO stage, then one recovery round of commit 7c5c3b9's stage), and the 143 MHz
revision is the ECO stage of commit 9d96e30 on it. Both revisions got the full set of steps.

What was run
------------

Every step ran with ``FLOW_REV=2`` and ``NUM_CORES=2``, in folders named ``build/views2a``, ``build/probe2a``,
``build/trial2a`` and ``build/eco2a``, which were then renamed to ``build/views2``, ``build/probe2``, ``build/trial2``
and ``build/eco2`` with their content unchanged. The excerpts below and the files in ``runs/views_5/`` still name the
old folders. After the rename, ``SHA256SUMS`` checked clean in both views folders. The wall times are from the step
logs.

=============================================  ==========  ============================================
Step                                           Wall time   Result
=============================================  ==========  ============================================
``make scan-sim``, base netlist                110 s       ``SCAN PASS``, 8 chains
``make scan-sim-test``, base netlist           254 s       3 passed, 0 failed
``make xcheck``                                4 s         ``XCHECK PASS``
``make check-floorplan``, base                 5 s         PASS
``make views-rxba``                            8 min 18 s  written, SDC check PASS in all three modes
``make views-readback-rxba``                   95 s        PASS
``make abstract-test``                         114 s       PASS, 4 and 2 bad cases fail as they should
``make views-probe-rxba``                      225 s       PASS
``make scan-sim``, 143 MHz netlist             128 s       ``SCAN PASS``, 8 chains
``make check-floorplan``, 143 MHz              13 s        PASS
``scripts/eco_touch.py``                       2 s         PASS, 238 cells (0.57%), 2,520.2 um2 (0.36%)
``scripts/eco_touch_test.sh``                  3 s         4 passed, 0 failed
``make views-rxba_eco``                        7 min 6 s   written, SDC check PASS in all three modes
``make views-readback-rxba_eco``               89 s        PASS
``make views-probe-rxba_eco``                  193 s       PASS
=============================================  ==========  ============================================

The trials that followed are in ``runs/trial_2.rst``.

Views and SDC read-back
-----------------------

Every SDC file of both revisions read back on ``rxba.v`` and the three SPEF files with the same worst slack as the
project's constraints, to the sixth decimal::

   check_sdc: PASS slow    max slack 0.027045 ns, project constraints 0.027045 ns
   check_sdc: PASS fast    min slack 0.033658 ns, project constraints 0.033658 ns
   check_sdc: PASS rxba_func.sdc

and for the 143 MHz revision::

   check_sdc: PASS slow    max slack 0.057653 ns, project constraints 0.057653 ns
   check_sdc: PASS fast    min slack 0.043957 ns, project constraints 0.043957 ns
   check_sdc: PASS rxba_func.sdc

These are the sign-off figures of ``route_7`` (setup +0.0270 and +0.0577 ns, hold +0.0337 and +0.0440 ns). Both
abstracts came from the writer of commit bb26818 and passed ``abstract_check`` against their GDS. They are the same
file, with SHA-256 ``f08a31fb...`` as in the earlier pass on the base before recovery, so the recovery round and the
ECO moved no pin and changed no antenna figure (90 inputs reach an ``sg13g2_buf_4`` and 59 an
``sg13g2_dlygate4sd3_1``, against 73 and 76 in release 1.1).

Read-back and probe
-------------------

The read-back files (``runs/views_5/readback_rxba.txt``, ``runs/views_5/readback_rxba_eco.txt``) and the slow part of
each probe (``runs/views_5/probe_rxba_slow.txt``, ``runs/views_5/probe_rxba_eco_slow.txt``) give:

=================================================  ===================  ===================  ===================
Figure, slow corner unless named                   Release 1.1 base     Base                 143 MHz revision
=================================================  ===================  ===================  ===================
``clk`` latency, view                              2.297 to 3.128 ns    1.782 to 2.696 ns    1.785 to 2.696 ns
``clk`` latency, block with project constraints    2.249 to 3.358 ns    1.744 to 2.887 ns    1.747 to 2.888 ns
``clk_axi`` latency, view                          2.635 to 2.779 ns    2.016 to 2.218 ns    2.016 to 2.219 ns
``phy_data`` setup and hold, view                  -1.518 and 2.224 ns  -0.936 and 1.764 ns  -0.932 and 1.760 ns
``s_axi_wdata`` setup, view                        0.880 ns             2.375 ns             2.375 ns
``bmp_data`` clock to output, view                 4.195 ns             4.386 ns             4.382 ns
``s_axi_rdata`` clock to output, view and block    4.507 and 4.862 ns   4.275 and 4.623 ns   4.275 and 4.623 ns
View against block as modelled, clock to output    17.5 ps              15.5 ps              15.5 ps
``clk`` to ``clk_axi`` hold slack, fast            0.080 ns             0.212 ns             0.211 ns
``clk_axi`` to ``clk`` setup slack                 0.516 ns             0.373 ns             0.116 ns
Largest margin, latest clock to output             0.355 ns             0.347 ns             0.347 ns
OCV share over all arcs                            0.115 to 0.390 ns    0.089 to 0.373 ns    0.089 to 0.373 ns
Driver share of latest ``clk``, ``clk_axi``        0.070, 0.141 ns      0.054, 0.142 ns      0.054, 0.142 ns
Timing models equal with 5%, 50% and no derate     36 of 36             18 of 18             18 of 18
=================================================  ===================  ===================  ===================

Release 1.1's column is from ``views_3`` and ``views_4``. The two revisions' views agree to 3.0 ps on latency,
3.9 ps on the input checks and 3.8 ps on the clock-to-output arcs. Their hold slack between the clocks agrees to
4.4 ps, and their probe margins to 1.0 ps. The 143 MHz revision's ``clk_axi`` to ``clk`` setup slack is 0.256 ns
below the base's, about the 0.253 ns by which its period is shorter. The integration notes take each margin as the
worst of the two revisions.

The earlier pass on the base before recovery read an ``s_axi_wdata`` setup of 1.393 ns and an ``s_axi_rdata``
clock-to-output of 3.883 ns in the slow view. The recovered base reads 2.375 and 4.275 ns, with the same clock cells
and the same abstract. Both figures are within the port budgets that the block was closed with, since sign-off
timed them with the project's constraints.

Traced afterwards with ``runs/views_5/port_paths.tcl`` (2 threads), which reads each base's final database, its slow
extraction and its views' resolved ``func`` constraints, as the slow view was written. Excerpts are in
``runs/views_5/port_paths_recovered.txt`` and ``runs/views_5/port_paths_before_recovery.txt``. The clock paths reach
the root buffer ``clkbuf_0_clk_axi`` within 3 ps of each other. The change lies in the long-wire repeaters on the
port nets, which the recovery round downsized from ``sg13g2_buf_8`` to ``sg13g2_buf_1`` (cell names from each
layout's ``final.v``):

.. list-table::
   :header-rows: 1

   * - Path, slow corner, block constraints
     - Before recovery
     - Recovered
   * - Latest ``s_axi_rdata`` arrival
     - 4.211 ns (bit 30), slack 6.003 ns
     - 4.623 ns (bit 21), slack 5.595 ns
   * - Repeaters ``load_slew12874``, ``wire12873`` on the bit-21 path
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_1``; 0.717 ns on ``wire12873``
   * - Worst ``s_axi_wdata`` setup slack
     - 3.756 ns (bit 0)
     - 2.720 ns (bit 1)
   * - Input repeaters ``wire13853``, ``wire13859``
     - ``sg13g2_buf_8``
     - ``sg13g2_buf_1``; 0.639 ns on ``wire13853``

These paths had 2.7 to 6 ns of slack at the block, so the round spent that slack as it is meant to. A level above
that wants the earlier port timing back has to ask for it as a budget in the block's constraints.

Bad-input cases, run afterwards
-------------------------------

Run by hand at commit d0e3b1a on the base's views (``build/views2/rxba``), with the flow's library variables set as
``make`` sets them and 2 threads:

- ``scripts/views_readback_test.sh``, with ``READBACK_VIEWS=build/views2/rxba`` and ``READBACK_LAYOUT=build/flow2``:
  ``views_readback_test: 5 passed, 0 failed``. Each damaged copy failed on its own item (truncated typical view,
  ``clk_axi`` pin missing from the abstract, an SDC that names the sign-off tool's folder, a wrong period, driven
  inputs).
- The probe with ``PROBE_CORNERS=slow`` on a copy of those views whose slow timing view was cut at half its length:
  exit 1 and no ``probe.txt``::

     [ERROR STA-0164] .../probe_bad_views/rxba_slow.lib line 4573, syntax error
     probe: FAIL rxba: the model side did not finish at the slow corner, see .../probe_bad/model_slow.log

Not run
-------

- The views in a reader other than OpenROAD, OpenSTA and KLayout.
