Hand-off views of the base revision and their read-back
=======================================================

``make views-rxba NUM_CORES=4 -j2`` at commit d6b1545 on the signed-off layout of ``signoff_5``, then
``make views-readback-rxba NUM_CORES=4`` and ``make views-readback-test NUM_CORES=4``. The views went to
``build/views/rxba/``. The ECO revision has no layout yet, so its views were neither written nor read.

Constraints
-----------

The project's constraints source the sign-off tool's ``sdc.tcl`` to place the port budgets against the layout's
mean clock arrival, so they did not load on a machine without it. ``flow/views_sdc.tcl`` now reads each mode's own
constraints on the final database at both sign-off corners and writes them out with ``write_sdc``. Every port delay
then names the clock pin of the chosen register with ``-reference_pin``. ``scripts/check_sdc.tcl`` reads each written
file in OpenSTA on the views' netlist and three SPEF files, refuses any ``/opt/signoff`` or ``source`` line and any
warning of ``read_sdc``, and compares the worst slack with the project's constraints on the database.

The first check stopped at ``invalid command name "suppress_message"``, an OpenROAD command that OpenSTA lacks. It
now uses ``suppress_msg``. Worst slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Mode
     - Corner
     - Setup, project
     - Setup, written
     - Hold, project
     - Hold, written
   * - ``func``
     - slow
     - 0.009663
     - 0.009663
     - 0.071314
     - 0.071314
   * - ``func``
     - fast
     - 2.779616
     - 2.779616
     - 0.035741
     - 0.035741
   * - ``capture``
     - slow
     - 14.486528
     - 14.486528
     - 0.071314
     - 0.071314
   * - ``capture``
     - fast
     - 18.081180
     - 18.081180
     - 0.035741
     - 0.035741
   * - ``shift``
     - slow
     - 14.486528
     - 14.486528
     - 0.071229
     - 0.071229
   * - ``shift``
     - fast
     - 18.081180
     - 18.081180
     - 0.035728
     - 0.035728

At the typical corner, which the project's constraints were not timed at, the written files read 2.468292 and
0.071970 ns (``func``), 16.779954 and 0.071970 ns (``capture``) and 16.779954 and 0.071936 ns (``shift``).

Timing views
------------

Each corner was written in its own session on its own extraction, with the flow's constraints::

   flow: slow corner at 7.246 ns: setup 0.010 ns, hold 0.071 ns
   flow: typical corner at 7.246 ns: setup 2.474 ns, hold 0.072 ns
   flow: fast corner at 7.246 ns: setup 2.786 ns, hold 0.036 ns
   flow: slow corner at 6.993 ns: setup -0.243 ns, hold 0.071 ns
   flow: fast corner at 6.993 ns: setup 2.660 ns, hold 0.036 ns

Read-back
---------

``scripts/views_readback.sh`` opened the GDS in KLayout (top cell ``rxba``, 2,551.68 by 1,277.64 um), then loaded
the abstract and each corner's timing view under ``tests/cases/rxba_wrapper.v`` in a session of its own. The
abstract's 384 pins matched the ports of all three timing views. Slow corner figures in ns, from the clock edge at
the pin and worst over each bus (``readback.txt`` has all three corners):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - View
     - Block, no derating
     - Block, project constraints
   * - ``clk`` latency, earliest to latest
     - 2.368 to 3.198
     - 2.368 to 3.198
     - 2.250 to 3.358
   * - ``clk_axi`` latency, earliest to latest
     - 2.775 to 2.920
     - 2.775 to 2.920
     - 2.637 to 3.066
   * - ``phy_data`` setup, hold
     - -1.568, 2.273
     - -1.568, 2.273
     - -1.396, 2.415
   * - ``s_axi_wdata`` setup, hold
     - 0.769, 2.118
     - 0.769, 2.118
     - 1.079, 2.292
   * - ``mpdu_data`` clock to output, latest
     - 4.152
     - 4.136
     - 4.342
   * - ``bmp_data`` clock to output, latest
     - 4.265
     - 4.249
     - 4.462
   * - ``s_axi_rdata`` clock to output, latest
     - 4.648
     - 4.630
     - 4.862

The views reproduce the block timed as ``write_timing_model`` makes them (derating and port loads set aside, ideal
input drivers): latency and checks exactly, clock-to-output within 18 ps, the difference of the views' load tables
at 0.010 pF. The project's 5% OCV moves the block's own figures by up to 0.31 ns (``s_axi_wdata`` setup), which the
views do not carry. Worst slack between the clocks at the slow, typical and fast corners: ``clk`` to ``clk_axi``
2.017, 2.514, 2.798 ns setup and 0.215, 0.129, 0.080 ns hold; ``clk_axi`` to ``clk`` 0.516, 2.646, 2.955 ns setup
and 0.506, 0.275, 0.135 ns hold.

``make views-readback-test`` passed its 4 cases, each failing on its own item::

   readback: FAIL rxba: the views of the typical corner were not read, see .../truncated_lib/work/model_typical.log
   Error: views_readback.tcl, 152 timing view port clk_axi has no pin in .../missing_pin/rxba.lef
   check_sdc: FAIL rxba_capture.sdc: names /opt/signoff
   check_sdc: FAIL rxba_func.sdc: worst slack differs from the project's constraints by more than 0.0005 ns

The truncated view stopped at ``[ERROR STA-1866] ... unterminated string constant``, and the ``func`` file set to
6.993 ns read -0.243337 ns of setup at the slow corner.

Run times at 4 threads: ``make views-rxba`` 5 min 51 s with the final extraction and two sessions at a time, the
read-back 89 s and its bad-input test 90 s.

Not checked: the ECO revision, which has no layout yet; the written SDC, LEF, Liberty and SPEF files in any reader
other than OpenROAD, OpenSTA and KLayout; a top-level router against the abstract, whose obstructions cover the
pins; the GDS beyond its top cell and extent.
