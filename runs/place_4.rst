Re-pipelined scoreboard, frozen outline
=======================================

Placement of the RTL of commit 83ad33c on the outline that the RTL freeze fixes: die 2,551.7 by 1,277.6 um, west
zone 300 um, east zone 582 um, 51.9% utilization. Synthesis gives 32,380 cells (12 macros, 2,214 buffers and 47
ties among them) and 5,424 flip-flops.

Cause and fix
-------------

``place_3.rst`` left paths of 20 to 37 gate levels inside the scoreboard: the sequence-number step, the hit compare
feeding the aging decision and the SRAM arbitration, and the fine shift into the stream register. The scoreboard now
takes each of them from registers. The step arithmetic runs a cycle later on registered starts and sizes, both ways
are checked against the cache in parallel, the low-priority SRAM requests are arbitrated a cycle ahead with the
lookup joining at the last gate, the victim window goes through a write-back register beside the bitmap macros, and
the shifter is split into one instance per 64-bit word. The latencies at the ports are unchanged, and the bench,
coverage and mutants pass on this RTL. The new RTL needed 50,000 um2 more cells, so the east zone grew from 462 to
582 um to keep 52% utilization.

Results
-------

WNS and TNS (ns) at the slow corner after placement, from ``flow/report_timing.tcl``.

=========================================  =====================  =====================
Run                                        7.246 ns               6.993 ns
=========================================  =====================  =====================
place_3 flow, RTL of 4938e8e (run 1)       -5.313, -2057.2        -5.566, -2448.9
This run, RTL of 83ad33c                   -0.196, -0.2           -0.449, -6.3
=========================================  =====================  =====================

At 7.246 ns the miss is 2.7% of the period, inside the 5% that placement may leave, and 3 endpoints fail. At
6.993 ns 86 endpoints fail, by at most 6.4% of the period. The worst groups::

    7.246 ns   -0.20  u_scoreboard.u_stream.stage_cache_data[*]          (1 endpoint)
               -0.01  u_scoreboard.u_aging.queue_id[*]                   (2)
    6.993 ns   -0.45  u_scoreboard.u_stream.stage_cache_data[*]          (8)
               -0.27  u_scoreboard.u_aging.queue_id[*]                   (23)
               -0.18  u_scoreboard.gen_shifter[*].u_shifter.prepared_fine[*]
               -0.13  u_scoreboard.u_config.core_cmd_state[*]
               -0.11  u_scoreboard.u_stream.list_id[*]                   (28)

The stream's cache stage still reads a word of an entry, or of the shifter output being written, across the east
zone. The placement picture (``place_4.png``) shows the cache, shifter and stream held in the east zone and the
north band, and the channels nearly empty apart from the capture banks.

The same run went on to the clock tree (``cts_2.rst``). A global-route probe on this placement still overflows over
the macro rows (``route_1.rst``).
