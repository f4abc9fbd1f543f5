Timing views against the block, with the input driver and OCV apart
====================================================================

``make views-probe NUM_CORES=4`` at commit 636c477, on the timing views that ``views_3`` wrote
(``build/views/rxba/`` and ``build/views/rxba_eco/``) and the layouts of ``signoff_6`` and ``signoff_eco_1``. The
abstracts in those folders are newer than ``views_3``. The probe only links the wrapper against them, so its timing
does not depend on them. Each revision took about 4.5 minutes at 4 threads, one OpenROAD session at a time. The
figures went to ``build/probe/rxba/probe.txt`` and ``build/probe/rxba_eco/probe.txt``, with each session's log beside
them.

The timing views read up to 0.355 ns early against the block timed with the project's constraints (``views_3``).
Those constraints add two things that the views leave out: 5% OCV (``set_timing_derate`` 0.95 and 1.05 on cell and
net delays) and an ``sg13g2_buf_4`` driving every input, the clock pins included. The two shares had not been timed
apart, and the views' own session reads the same constraints, derates included, so it was open whether
``write_timing_model`` takes the derates into the arcs.

Derating in the timing model
----------------------------

Each block session of the probe reads the constraints exactly as ``flow/views.tcl`` does (ideal input drivers, the
project's derates in force) and writes a timing model. It then sets derates ten times as wide (early 0.5, late 1.5
on cell and net delays) and writes another, and writes a third after ``unset_timing_derate``. The derates act on the
block's own timing in between, for example at the slow corner of the base revision::

   probe: derate slow: setup 0.0097 ns, hold 0.0714 ns
   probe: wide_derate slow: setup -5.1260 ns, hold -2.5343 ns
   probe: as_model slow: setup 0.5192 ns, hold 0.2512 ns

Yet the three models are the same byte for byte, and the same as the shipped view, at every corner of both
revisions (36 of 36 comparisons in the two ``probe.txt`` files)::

   slow     derated    against plain same     against view same
   slow     wide       against plain same     against view same

OpenSTA's timing model writer moves the session's derating factors aside, together with the port delays, the
external loads and the clock insertion delays, before it times the arcs, and puts them back after. The views
therefore carry no derating whatever the constraints set, and writing them with the block's own derates is not
possible with this writer. The views stay as they are, and the margins below are given to the level above instead.

Probes
------

Each corner runs two sessions. The model side loads the corner's timing view and the abstract under
``tests/cases/rxba_wrapper.v`` and times it four ways: as it is (view), with the project's derates set at the
wrapper, with an ``sg13g2_buf_4`` on every wrapper input, and with both. The block side loads the final database with
the corner's extraction and times it with ideal input drivers and no derating (block as modelled), with the derates
only, with the project's constraints as they stand (full), and with their driver but no derates (driver only).

Every figure is the worst over a port group, in ns from the clock edge at the block's pin, as the read-back takes
them. The groups are ``phy_*``, the ``s_axi_*`` inputs, ``scan_in``, each reset, ``mpdu_*``, ``bmp_*``,
``s_axi_rdata``, the other AXI outputs with ``irq``, and ``scan_out``. A reset's figure is the setup check that the
timing model makes from the reset's ``set_max_delay`` to its synchronizer. ``test_mode`` and ``scan_en`` have no arc
in the functional mode.

The figure procedures of the read-back moved to ``scripts/views_figures.tcl`` for both scripts to use
(commit 732e477). Commit 636c477 then made them take delays from the search's own arrivals. A path end's data
arrival had moved by one ``clk`` period on the path from ``scan_in[7]`` into the ``clk_axi`` chain, whose launch is
on a later ``clk`` edge, so the first run of the probe gave 5.569 ns of ``scan_in`` setup at the slow corner where
-1.654 ns is right. The read-back's own groups are each on one clock and did not move. Run by hand on both revisions
into ``build/probe/`` after each of the two commits, ``scripts/views_readback.sh`` gave a ``readback.txt`` identical
to the one that ``views_3`` left. ``scripts/views_readback_test.sh`` passed its 5 cases after the first commit and
was not run after the second, which changes no figure that it reads.

Results
-------

The base revision, slow corner. The last column is the block less the view in the pessimistic direction: later for
the latest latency, setup, hold and the latest clock-to-output, earlier for the earliest latency and clock-to-output.

=======================================  ======  =================  ===========  ===========  ======  ==========
Arc                                      View    Block as modelled  Driver only  Derate only  Full    Difference
=======================================  ======  =================  ===========  ===========  ======  ==========
``clk`` latency, earliest                2.297   2.297              2.368        2.183        2.249   +0.048
``clk`` latency, latest                  3.128   3.128              3.198        3.284        3.358   +0.230
``clk_axi`` latency, earliest            2.635   2.635              2.775        2.503        2.637   -0.002
``clk_axi`` latency, latest              2.779   2.779              2.920        2.918        3.066   +0.287
``phy_*`` setup                          -1.511  -1.511             -1.561       -1.344       -1.390  +0.121
``phy_*`` hold                           2.238   2.238              2.286        2.374        2.427   +0.188
``s_axi_*`` inputs, setup                2.655   2.655              2.541        3.045        2.940   +0.285
``s_axi_*`` inputs, hold                 2.055   2.055              2.169        2.215        2.338   +0.283
``scan_in`` setup                        -1.654  -1.654             -1.705       -1.478       -1.525  +0.129
``scan_in`` hold                         2.117   2.117              2.165        2.271        2.324   +0.207
``rst_n`` setup                          -1.955  -1.955             -1.995       -1.792       -1.827  +0.128
``axi_rst_n`` setup                      -2.022  -2.022             -2.130       -1.867       -1.967  +0.055
``mpdu_*``, latest                       4.551   4.538              4.608        4.765        4.838   +0.288
``bmp_*``, latest                        4.195   4.179              4.249        4.388        4.462   +0.267
``s_axi_rdata``, latest                  4.507   4.489              4.630        4.714        4.862   +0.355
other AXI outputs and ``irq``, latest    4.224   4.207              4.348        4.418        4.565   +0.342
``scan_out``, latest                     4.276   4.260              4.330        4.473        4.546   +0.271
``mpdu_*``, earliest                     3.112   3.101              3.171        2.946        3.012   +0.100
``bmp_*``, earliest                      3.430   3.418              3.488        3.247        3.314   +0.116
``s_axi_rdata``, earliest                3.583   3.572              3.713        3.394        3.527   +0.056
other AXI outputs and ``irq``, earliest  3.819   3.806              3.947        3.616        3.749   +0.069
``scan_out``, earliest                   3.640   3.628              3.699        3.447        3.514   +0.126
=======================================  ======  =================  ===========  ===========  ======  ==========

The base revision, fast corner:

=======================================  ======  =================  ===========  ===========  ======  ==========
Arc                                      View    Block as modelled  Driver only  Derate only  Full    Difference
=======================================  ======  =================  ===========  ===========  ======  ==========
``clk`` latency, earliest                0.970   0.970              0.994        0.921        0.944   +0.026
``clk`` latency, latest                  1.425   1.425              1.449        1.496        1.521   +0.097
``clk_axi`` latency, earliest            1.117   1.117              1.159        1.062        1.101   +0.016
``clk_axi`` latency, latest              1.181   1.181              1.222        1.240        1.283   +0.103
``phy_*`` setup                          -0.672  -0.672             -0.689       -0.601       -0.615  +0.057
``phy_*`` hold                           0.971   0.971              0.988        1.030        1.049   +0.078
``s_axi_*`` inputs, setup                0.786   0.786              0.753        0.935        0.905   +0.118
``s_axi_*`` inputs, hold                 0.899   0.899              0.932        0.966        1.002   +0.103
``scan_in`` setup                        -0.733  -0.733             -0.753       -0.660       -0.677  +0.056
``scan_in`` hold                         0.928   0.928              0.945        0.994        1.012   +0.084
``rst_n`` setup                          -0.871  -0.871             -0.885       -0.802       -0.814  +0.057
``axi_rst_n`` setup                      -0.889  -0.889             -0.920       -0.824       -0.852  +0.037
``mpdu_*``, latest                       1.890   1.885              1.909        1.979        2.004   +0.114
``bmp_*``, latest                        1.737   1.731              1.755        1.817        1.843   +0.106
``s_axi_rdata``, latest                  1.789   1.782              1.824        1.871        1.915   +0.126
other AXI outputs and ``irq``, latest    1.698   1.691              1.733        1.776        1.820   +0.122
``scan_out``, latest                     1.777   1.771              1.795        1.859        1.885   +0.108
``mpdu_*``, earliest                     1.349   1.344              1.368        1.277        1.300   +0.049
``bmp_*``, earliest                      1.477   1.472              1.496        1.398        1.421   +0.056
``s_axi_rdata``, earliest                1.501   1.496              1.538        1.421        1.461   +0.040
other AXI outputs and ``irq``, earliest  1.558   1.553              1.595        1.476        1.515   +0.044
``scan_out``, earliest                   1.566   1.561              1.585        1.483        1.506   +0.060
=======================================  ======  =================  ===========  ===========  ======  ==========

The ECO revision's figures differ from these by at most 9.4 ps (``mpdu_*`` latest at the slow corner), and every
difference between its columns agrees with the base's to 0.5 ps. Its tables are in
``build/probe/rxba_eco/probe.txt``, and the typical corner of both revisions, which lies between the two above, in
both files.

Shares
------

The shares below are taken in the same pessimistic direction, the worst of the two revisions. The driver's share is
the driver-only block less the block as modelled, the OCV's share the derate-only block less the block as modelled.
Left is the full block less the view timed at the wrapper with an ``sg13g2_buf_4`` on each input and the project's
derates, that is what remains when the level above times the view with such a driver and 5% OCV of its own.

=======================================  ==========  ======  ======  ======  ==========  ======  ======  ======
\                                        Slow                                Fast
---------------------------------------  ----------------------------------  ----------------------------------
Arc                                      Difference  Driver  OCV     Left    Difference  Driver  OCV     Left
=======================================  ==========  ======  ======  ======  ==========  ======  ======  ======
``clk`` latency, earliest                +0.048      -0.070  +0.115  +0.080  +0.026      -0.024  +0.048  +0.039
``clk`` latency, latest                  +0.230      +0.070  +0.156  +0.195  +0.097      +0.024  +0.071  +0.081
``clk_axi`` latency, earliest            -0.002      -0.141  +0.132  +0.072  +0.016      -0.042  +0.056  +0.042
``clk_axi`` latency, latest              +0.287      +0.141  +0.139  +0.205  +0.103      +0.042  +0.059  +0.075
``phy_*`` setup                          +0.121      -0.050  +0.167  +0.149  +0.057      -0.016  +0.072  +0.069
``phy_*`` hold                           +0.188      +0.048  +0.136  +0.159  +0.078      +0.017  +0.059  +0.065
``s_axi_*`` inputs, setup                +0.285      -0.114  +0.390  +0.349  +0.118      -0.033  +0.149  +0.140
``s_axi_*`` inputs, hold                 +0.284      +0.115  +0.160  +0.210  +0.103      +0.033  +0.067  +0.078
``scan_in`` setup                        +0.129      -0.052  +0.176  +0.158  +0.057      -0.019  +0.074  +0.071
``scan_in`` hold                         +0.207      +0.049  +0.154  +0.177  +0.084      +0.017  +0.066  +0.071
``rst_n`` setup                          +0.128      -0.040  +0.163  +0.152  +0.057      -0.014  +0.069  +0.067
``axi_rst_n`` setup                      +0.055      -0.108  +0.154  +0.119  +0.037      -0.031  +0.065  +0.058
``mpdu_*``, latest                       +0.288      +0.070  +0.227  +0.025  +0.114      +0.024  +0.094  +0.004
``bmp_*``, latest                        +0.267      +0.070  +0.209  +0.022  +0.106      +0.024  +0.087  +0.004
``s_axi_rdata``, latest                  +0.355      +0.141  +0.224  +0.048  +0.126      +0.042  +0.089  +0.009
other AXI outputs and ``irq``, latest    +0.342      +0.141  +0.210  +0.049  +0.122      +0.042  +0.085  +0.009
``scan_out``, latest                     +0.271      +0.070  +0.213  +0.021  +0.108      +0.024  +0.089  +0.004
``mpdu_*``, earliest                     +0.100      -0.070  +0.155  -0.023  +0.049      -0.024  +0.067  -0.005
``bmp_*``, earliest                      +0.116      -0.070  +0.171  -0.023  +0.056      -0.024  +0.074  -0.004
``s_axi_rdata``, earliest                +0.056      -0.141  +0.179  -0.049  +0.040      -0.042  +0.075  -0.010
other AXI outputs and ``irq``, earliest  +0.069      -0.141  +0.190  -0.048  +0.044      -0.042  +0.078  -0.009
``scan_out``, earliest                   +0.126      -0.070  +0.181  -0.023  +0.060      -0.024  +0.078  -0.005
=======================================  ==========  ======  ======  ======  ==========  ======  ======  ======

The driver's share is the buffer on the clock pins for the most part. It makes ``clk`` 0.070 ns and ``clk_axi``
0.141 ns later at the slow corner, its own delay into the pin and the slower edge at the root buffer, and every arc
launched or captured by that clock moves with it: the clock-to-output arcs later, the setup checks easier, the hold
checks harder. The buffers on the data pins add about 0.02 to 0.03 ns to the data delay, which is what the setup and
hold shares leave once the clock's is taken out. The OCV's share is 0.115 to 0.390 ns at the slow corner and 0.048 to
0.149 ns at the fast one. The full block less the block as modelled is the sum of the two shares within 8.7 ps, and
the view differs from the block as modelled by up to 17.5 ps, on the clock-to-output arcs, which are tables of load.

Timed at the wrapper with the project's derates, the view's clock-to-output arcs scale by exactly 1.05 and 0.95,
while its setup and hold arcs and its ``min_clock_tree_path`` and ``max_clock_tree_path`` do not move. A level above
that brings its own driver and 5% OCV is therefore left within 0.049 ns on the latest clock-to-output and already
pessimistic on the earliest, but still misses 0.119 to 0.349 ns on the input checks and about 0.2 ns on the latest
clock latency at the slow corner. The integration notes take these figures (Port budgets, Clocks, Known weaknesses).

The probe fails on a bad input. Run by hand with ``PROBE_CORNERS=slow`` on a copy of the base revision's views whose
slow timing view was cut at half its length, it stopped at the model side with exit 1 and wrote no ``probe.txt``::

   [ERROR STA-1866] build/probe/bad_views/rxba_slow.lib line 3923, unterminated string constant
   probe: FAIL rxba: the model side did not finish at the slow corner, see build/probe/bad/model_slow.log

Not timed or not tried:

- the capture and shift modes, which the timing views do not model either
- a driver other than ``sg13g2_buf_4`` at the level above
- the views in a reader other than OpenROAD, and whether another reader derates a model's check arcs
- derated views made by scaling the written Liberty
