First synthesis
===============

The first synthesis of the full design sets ``CACHE_ENTRIES`` and the outline. It was run with ``make synth`` on the
RTL of commit 06420ca (Yosys with ``read_slang``, the project's delay-oriented ABC script, slow-corner Liberty,
``CACHE_ENTRIES`` = 4). The counts are Yosys's own (``build/flow/reports/synth_units.txt`` and ``synth_stat.txt``),
before scan replacement.

.. list-table:: Cells and area by unit
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Instances
     - Cells
     - Area (um2)
   * - ``rxba_scoreboard`` (cache of 4 entries, arbiter, update pipeline)
     - 1
     - 12,152
     - 185,139
   * - ``rxba_window_shifter``
     - 1
     - 5,845
     - 63,255
   * - ``rxba_bitmap_stream``
     - 1
     - 3,182
     - 58,135
   * - ``rxba_fcs_check``
     - 1
     - 1,958
     - 31,073
   * - ``rxba_crc32``
     - 2
     - 1,846
     - 20,702
   * - ``rxba_aging``
     - 1
     - 1,428
     - 16,257
   * - ``rxba_regs``
     - 1
     - 1,366
     - 20,728
   * - ``rxba_config``
     - 1
     - 1,003
     - 14,908
   * - ``rxba_agreement_lookup``
     - 1
     - 778
     - 19,398
   * - ``rxba_delimiter_hunter``
     - 1
     - 602
     - 10,482
   * - ``rxba_header_parse``
     - 1
     - 597
     - 8,417
   * - ``rxba_axi_slave``, ``rxba_phy_rx``, ``rxba_mpdu_out``, reset synchronizers, clock gates, top
     - 18
     - 384
     - 11,914
   * - SRAM wrappers (12 macros and their tie cells)
     - 12
     - 72
     - 1,031,218
   * - Total
     - 
     - 31,213
     - 1,491,618

Of the 31,213 cells, 12 are macros, 2,223 are buffers and 44 are tie cells, so the logic is 28,934 cells. There are
4,472 flip-flops (14.7% of the area, before scan replacement).

Sizing
------

Each cache entry is about 296 flip-flops with its write and read multiplexers, about 1,000 cells. The rule is to pick
the entry count within 2 to 8 that comes nearest 31,000 cells. With 4 entries the count is 31,213 (213 over). With 3
it would be about 30,200 (800 under) and with 5 about 32,200, so ``CACHE_ENTRIES`` stays at 4. Ordinary PPDUs touch 3
agreements or fewer, so the update rate holds for them (review finding R11).

Outline
-------

After scan replacement and tie cells, the netlist enters the floorplan with 544,970 um2 of cells. With the macros'
1,030,782 um2, 52% utilization needs a core of about 3.03 mm2. The height is set by the macro rows and channels, so
the width gives way: an east zone of 362 um (the plan's 460 um assumed 600,000 um2 of cells). The flow's outline
script derives it, and the placed design reads 52.1%.

What was not checked here: the count per unit after scan replacement, and area after the tree and repair.
