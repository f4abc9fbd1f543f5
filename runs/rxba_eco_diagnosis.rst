Base layout at the ECO period
=============================

The base revision's final database (the layout signed off in ``signoff_5``) was timed at the 143 MHz revision's
periods, 6.993 ns for ``clk`` and 13.986 ns for ``clk_axi`` in ``func``, and at 40 ns in ``capture`` and ``shift``. Each
run loaded one corner only, with the base's own extraction of that corner, and read the mode's constraints as sign-off
does. The generator is ``flow/timing_classes.tcl``::

    CLASS_STAGE=final CLASS_CORNER=slow CLASS_MODE=func CLASS_CHECK=max CLK_PERIOD=6.993 \
      openroad -no_init -no_splash -threads 4 -exit flow/timing_classes.tcl

Worst slack
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Failing endpoints
     - TNS (ns)
     - Hold (ns)
   * - func
     - slow
     - -0.243
     - 44
     - -4.171
     - +0.071
   * - func
     - fast
     - +2.660
     - 0
     - 0
     - +0.036
   * - capture
     - slow
     - +14.487
     - 0
     - 0
     - +0.071
   * - capture
     - fast
     - +18.081
     - 0
     - 0
     - +0.036
   * - shift
     - slow
     - +14.487
     - 0
     - 0
     - +0.071
   * - shift
     - fast
     - +18.081
     - 0
     - 0
     - +0.036

Only setup in ``func`` at the slow corner fails. Hold does not change with the period, and the test modes keep more
than 14 ns of setup slack.

Failing endpoints by class
--------------------------

Each failing endpoint's worst path is named by its start and end register. The script's classes fall into three
groups. No port, no path from ``clk`` to ``clk_axi`` and no SRAM read path fails.

.. list-table::
   :header-rows: 1

   * - Group
     - Start to end
     - Endpoints
     - WNS (ns)
     - TNS (ns)
   * - Agreement lookup into the update step
     - ``u_lookup.compare_ta`` and ``compare_set`` to ``step_way_size_m1``, ``step_way_start``, ``step_way_last``,
       ``u_config.core_cmd_state``, ``gen_writeback_word.word_entry`` and ``update_entry``
     - 34
     - -0.243
     - -3.132
   * - Cache read into the stream capture
     - ``u_stream.cache_read``, ``cache_select``, ``word`` and ``gen_shifter.u_shifter.prepared_fine`` to
       ``u_stream.stage_cache_data``
     - 5
     - -0.160
     - -0.574
   * - SRAM inputs
     - ``u_header_parse.fe_hdr_ta`` to the address of ``u_agr_way0`` and ``u_agr_way1``, ``update_id`` to
       ``u_state_way0``
     - 5
     - -0.139
     - -0.466

The lines of the run for the first group::

    class:     5  WNS  -0.243  TNS    -0.723  u_scoreboard.u_lookup.compare_ta -> u_scoreboard.step_way_size_m1
    class:     8  WNS  -0.186  TNS    -0.886  u_scoreboard.u_lookup.compare_ta -> u_scoreboard.u_config.core_cmd_state
    class:     1  WNS  -0.157  TNS    -0.157  u_scoreboard.u_lookup.compare_set -> u_scoreboard.step_way_size_m1
    class:     3  WNS  -0.146  TNS    -0.300  u_scoreboard.u_lookup.compare_ta -> u_scoreboard.gen_writeback_word.word_entry
    class:     1  WNS  -0.108  TNS    -0.108  u_scoreboard.u_lookup.compare_ta -> u_scoreboard.update_entry
    class:    10  WNS  -0.100  TNS    -0.592  u_scoreboard.u_lookup.compare_ta -> u_scoreboard.step_way_start
    class:     6  WNS  -0.091  TNS    -0.366  u_scoreboard.u_lookup.compare_ta -> u_scoreboard.step_way_last

Derate on unshared clock branches
---------------------------------

The same worst path of each class was timed again with the clock network's derate at 1.0, early and late, and the data
path's derate kept. The difference is what the 5% derate costs on the branches that launch and capture do not share.
The tree splits at ``max_length13879`` and ``clk_spine_*``, a few hundred picoseconds from the pin, so almost the whole
2.5 to 3.0 ns of insertion on each side is unshared::

    derate: WNS  -0.243,   0.004 without clock derate (0.248 ns of derate), compare_ta[15] to step_way_size_m1[3]
    derate: WNS  -0.186,   0.061 without clock derate (0.247 ns of derate), compare_ta[15] to core_cmd_state[4]
    derate: WNS  -0.160,   0.047 without clock derate (0.208 ns of derate), cache_read[6] to stage_cache_data[27]
    derate: WNS  -0.139,   0.096 without clock derate (0.235 ns of derate), fe_hdr_ta[12] to u_agr_way0 A_ADDR[4]

Between 0.21 and 0.27 ns of each class's slack is this derate. The tree is frozen, so the ECO must win it back on the
data paths.

Cause on the worst path
-----------------------

The worst path runs from ``compare_ta[15]`` at x = 1,476 um west to the way compare at x = 690 to 850 um, east again
through ``found`` to x = 2,078 um, then down a chain of four fanout buffers (one ``sg13g2_buf_4``, three
``sg13g2_buf_2``) to the update step's registers. Three weak drivers carry long wires::

     Cap     Slew    Delay     Time   Description
    0.164    0.537    0.738    3.745 ^ u_lookup.compare_ta[15]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
    0.134    0.662    0.627    5.765 v u_lookup.found_way_..._nand2_2_Y/Y (sg13g2_nand2_2)
    0.066    0.653    0.560    9.080 v step_way_size_m1[3]$_DFFE_PP__D_..._o21ai_1_Y/Y (sg13g2_o21ai_1)

The register drives 630 um to the compare, the NAND drives 420 um to ``wire7746``, and the last ``sg13g2_o21ai_1``
drives 250 um to the register's input gate. ``fanout7744`` stands east of all three of its loads. The cache-read paths
show the same pattern: ``fanout11633`` (``sg13g2_buf_1``) at 0.576 ns of slew, and an ``sg13g2_a221oi_1`` driving
235 um at 1.06 ns.

The ECO therefore buffers the long wires at their weak drivers, moves fanout buffers to the centre of their loads,
strengthens the chain buffers, and leaves the rest to the repair on the extracted wires.
