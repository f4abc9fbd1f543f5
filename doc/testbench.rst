Testbench
=========

The testbench ``rxba_tb`` checks ``rxba`` at its ports only, against a reference model written from the interface
document. It places the design once, as ``dut``, with default parameters, and reads the number of cache entries from
``CONFIG``. It uses no hierarchical reference, no DPI and no file output, so the same bench runs on the RTL and on the
synthesized and routed netlists.

This document describes the bench of release 2.1, which adds the lost-event interrupt (``IRQ_STATUS[2]``, LOST). The
bench in ``tb/`` is release 2.0's and stays frozen. Release 2.1's changes to it, the lost test included, are the patch
``eco/lostirq/tb.patch``, which ``make lostirq-src`` applies together with the RTL patch to a copy in
``build/lostirq/src``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tb/rxba_model_pkg.sv``
     - Reference model: delimiter CRC-8, FCS CRC-32, the A-MPDU generator, the delimiter hunter with its byte marks
       and verdicts, header fields and eligibility, the agreement table and its commands, the window update rule,
       touched lists, late PPDUs and the counters
   * - ``tb/rxba_tb.sv``
     - Clocks, resets, the PHY driver, the AXI4-Lite master, the monitors of the MPDU and bitmap links
   * - ``tb/rxba_tb_tests.svh``
     - The test sequences, one task for each run

Running the bench
-----------------

Build the bench with Verilator from the project's root, with the RTL files of ``design.json``, the kit's SRAM models
(``RM_IHPSG13_1P_256x64_c2_bm_bist.v``, ``RM_IHPSG13_1P_256x32_c2_bm_bist.v`` and
``RM_IHPSG13_1P_core_behavioral_bm_bist.v`` with ``+define+FUNCTIONAL``) and a model of ``sg13g2_slgcp_1``:

.. code-block:: sh

   verilator --binary --timing -Itb +define+FUNCTIONAL --top-module rxba_tb -Mdir build/tb/obj \
     SRAM_MODELS CLOCK_GATE_MODEL RTL_FILES tb/rxba_model_pkg.sv tb/rxba_tb.sv -o rxba_tb
   build/tb/obj/rxba_tb +test=framing +seed=1 +period_ns=7.246

For release 2.1, run ``make lostirq-src`` first and build from ``build/lostirq/src/rtl`` and ``build/lostirq/src/tb``,
the files that ``design_lostirq.json`` lists, in place of ``rtl`` and ``tb``.

``+test`` selects the test and ``+seed`` (default 1) its random choices. A comma-separated list of tests
(``+test=registers,lost``) runs them one after another in one simulation. The generator has its own random number
generator, so a seed gives the same traffic in every simulator. ``+period_ns`` sets the ``clk`` period (default
7.246 ns). ``clk_axi`` toggles at every rising edge of ``clk``, so it rises with every other one. A run passes when its
last line is ``BENCH PASS``. Every failed check prints a ``BENCH FAIL`` line with the cycle, and a run stops after 25
of them. A watchdog ends a run that has not finished after 400,000 cycles. Each run prints a line for each phase as it
goes.

Inputs change on the falling edge of ``clk`` and outputs are sampled a quarter period later, so that no check depends
on the order of events at a clock edge. Every input is driven from time 0. Both resets fall a quarter period after
time 0, before the first clock edge, and rise after 10 cycles. Outputs are judged from cycle 9 on, so random starting
states of flip-flops and SRAMs in a netlist do not matter.

What every run checks
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port group
     - Checks
   * - MPDU link
     - Each valid PHY word comes out exactly once, 6 cycles later, with the same latency in every run, and with the
       byte enables, first, last and FCS flags of the model. ``mpdu_data`` and ``mpdu_user`` follow the PHY 6 cycles
       later in every cycle except near a core reset, and the flags are 0 on invalid words.
   * - Bitmap link
     - Each PPDU that touches an agreement starts its stream exactly 9 cycles after its end word. The stream is
       gapless, sends each touched agreement (up to 16) exactly once in any order, with first and last on its words
       and the window start and bits of the model. No bitmap word appears otherwise.
   * - AXI4-Lite
     - Write address and data are taken together, responses stay until taken, no response comes without a request,
       no write or read is taken before the response to the previous one on its channel, readies and valids are low
       during an AXI reset, and results, read data and responses match the model. The master inverts the address,
       data and strobes of a request once it is taken, so a response built from a later sample of the bus fails.
   * - Control outputs
     - ``mpdu_valid``, ``bmp_valid``, ``irq`` and the AXI valids and readies are never unknown once judged.
       ``irq`` stays low while ``IRQ_ENABLE`` is 0.
   * - Counters
     - All six counters are read when the block is quiet and must equal the model's.

The model processes each PPDU whole when its first word is sent. That is exact because ADD and DELETE run only
between the updates of two PPDUs and a late PPDU makes no update. A READ during traffic may return the state before or after any
update of the PPDU in flight, so its start is checked against every state the agreement had in that PPDU. Aging is
checked with the loose bounds that the interface allows.

Runs
----

Give these plusargs to the sign-off configuration, one run each. Together they take about 256,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Plusargs
     - Covers
     - Review findings
   * - ``+test=workload``
     - Sustained traffic of 6 stations and a station with 5 TIDs, one word per cycle inside PPDUs, READ commands
       during traffic, then back-to-back minimum MPDUs of one agreement, of two alternating agreements and of
       four-address frames. About 40 us at 138 MHz. It prints the figures below and is the power workload.
     - none
   * - ``+test=framing``
     - MPDU lengths 1 to 40 at both 4-byte positions, a 4-byte MPDU that passes, corrupt delimiters of every kind
       with resynchronization, garbage between subframes, FCS errors on every frame kind, cut MPDUs, a delimiter in
       the last bytes of a PPDU, padding other than delimiters, ``phy_valid`` gaps, single-word PPDUs, valid words and
       end words outside PPDUs, MPDUs of 11,454 and 16,383 bytes, and a start without an end. Starts without an end
       also cut an eligible 400-byte MPDU after 4 to 12 words, and the new PPDU's two minimum MPDUs, at byte 4 or 8,
       must both update their window.
     - none
   * - ``+test=updates``
     - Window sizes 1 to 256, the update rule at d = 0, N - 1, N, N + 1, 2047, 2048 and 4095, back-to-back minimum
       MPDUs of one agreement, MPDUs that each move the window, frames that make no update (non-QoS, QoS null,
       management, control, too short, unknown TA or TID, FCS error), To DS and From DS variants, several TIDs of one
       TA.
     - none
   * - ``+test=cache``
     - PPDUs of 1 to 16 agreements and of 17 and 24 (``STREAM_OVERFLOW``), one more agreement than cache entries in
       order, then the first again (A to E, then A with 4 entries) with its FCS passing and failing, a miss followed
       by the victim's agreement and by another agreement of the victim's set, thrashing with minimum MPDUs.
     - R1, R2, S2, C2
   * - ``+test=late``
     - A second PPDU starting in each cycle from 1 to 73 after a PPDU of 16 agreements, and from 1 to 13 after one of
       a single agreement, a PPDU right after a PPDU without a stream, a PPDU of five words that starts 1 to 4 cycles
       after a PPDU without a stream, a PPDU of one short MPDU of an uncached agreement whose TID is in the last
       word, two short MPDUs of one agreement with the end word one word later, and two late PPDUs during one
       stream.
     - R6, C1, C3
   * - ``+test=commands``
     - ADD, EXISTS on a repeated ADD, SET_FULL, READ, DELETE, NOT_FOUND, 80 random adds with full sets, CMD with no
       operation or without ``wstrb[0]``, CMD while busy (SLVERR), DELETE of a cached agreement, DELETE and ADD posted
       in mid-PPDU, a PPDU that starts while a DELETE waits, READ during traffic, ``CMD_DONE`` and ``irq``.
     - R4, R10, S3
   * - ``+test=aging``
     - One agreement fewer than the cache entries kept busy and one idle cached agreement, reported at its timeout,
       idle uncached agreements, a miss that evicts an agreement of the same set and a long MPDU whose fill evicts
       one while aging runs, ``AGE_TICK`` below 1024, the timeout queue overflow and pops, ``AGE_LIMIT`` 0,
       ``AGE_TICK`` 0, an update that clears the age, an update of a cached agreement at age ``AGE_LIMIT`` - 1 in
       flight through a whole sweep, in each way of one set, two sweeps over idle agreements in both ways of 24
       sets under back-to-back lookups and READ commands, and DELETEs of cached agreements around the sweep's read of
       their sets, each followed by an ADD into the same row.
     - R3, C4, C5, C9
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic from random states, words of a cut PPDU and a PPDU started right after the
       release (both give no MPDU link word), an AXI access in the first cycle after the release, an ADD waiting for
       a stream when the reset comes (ABORTED or run after the sweep, never busy for ever), registers kept, an ADD
       posted during the initialization sweep whose fields are rewritten before the sweep ends, traffic after
       ``INIT_DONE``.
     - S4
   * - ``+test=reset_axi``
     - ``axi_rst_n`` alone in mid-traffic, traffic and streams unaffected, registers cleared, an ADD waiting in the
       core when the reset comes and a READ posted meanwhile that gets its own result, the first access after the
       release accepted within 4 ``clk_axi`` cycles.
     - S5
   * - ``+test=reset_cross``
     - Both resets together in mid-traffic, then each reset alone and both together asserted in each of the 28
       ``clk`` cycles after a CMD write is accepted, which covers the command's transfer to the core, its run and its
       response. A command runs whole or not at all, ends with its own result, ABORTED or the result of a run after
       the sweep, and a new ADD posted right after an AXI reset gets its own result.
     - R5, S1, C6
   * - ``+test=registers,lost``
     - Reset values, every read-write register with unused bits and byte strobes, read-only registers that ignore
       writes, SLVERR at unmapped addresses, ``IRQ_STATUS`` write-one-to-clear with strobes, ``irq`` with each enable
       alone, a timeout pop on an empty queue, write address before or after write data, slow response ready, a write
       or a read presented while the response to the previous one is held, and a read and a write of one register
       presented together. Then the lost test, described below.
     - none
   * - ``+test=random +seed=7``
     - Traffic, commands, READs during traffic and resets mixed by the seed.
     - none

R7, R8, R9 and R11 are covered by timing, synthesis and floorplan records, not by the bench. C1 to C6 and C9 are the
counterexamples of the protocol models, each turned into the traffic that the protocol model document gives for it.

The late run sends a PPDU of five words, one minimum MPDU at byte 4, 1 to 4 cycles after the end word of a PPDU
whose only MPDU fails its FCS check. At 1 cycle its end word comes in the cycle in which the block finds that the
first PPDU has no stream. Its lookup waits for that decision and commits in the last cycle before its own stream is
decided, so its stream must still start 9 cycles after its end word, and the PPDU that follows must not be late. A
shorter PPDU cannot carry an eligible MPDU, and a longer one ends after the decision.

The aging run uses an ``AGE_TICK`` of 4096 cycles, far longer than a sweep, so sweeps are periodic. An agreement
updated while aging runs must then be reported between ``AGE_LIMIT`` - 1 and ``AGE_LIMIT`` ticks after its last
update, within 256 cycles, and a lost age step (C4, C5) shows as a late report. Whether a sweep actually visits the
victim's row during the miss depends on the sweep's phase, which the ports do not show. The run therefore places two
C4 and two C5 scenarios in successive tick periods, each a quarter of a tick later in its period than the one before.

Sweeps start every ``AGE_TICK`` cycles, counted from the write that sets the tick, so the run can also place an MPDU
across a whole sweep. Two agreements of one set, one in each way, take turns over three sweeps with an 11,454-byte
MPDU that starts 400 cycles before the sweep and keeps its update in flight for about 1,430 cycles. With
``AGE_LIMIT`` 2, each of them is at age 1 during its own turn in the second or third sweep, so an age step taken while
its update is in flight shows as a report. Neither may be reported, and a READ afterwards must give ages of exactly 1
and 0.

The sixth aging phase checks that every visit of a set reads and writes that set. It adds 48 idle agreements, both
ways of 24 sets, and sets ``AGE_TICK`` to 2048. From 300 cycles before each of the first two sweeps to 1,100 cycles
after it, PPDUs of back-to-back minimum MPDUs of the busy agreements make a lookup every 4 or 5 cycles, and READ
commands of an absent agreement follow each other on the AXI side. Aging is stopped 1,500 cycles after the second
sweep starts, and a READ of each idle agreement must then give an age of exactly 2. A sweep that took the data of a
lookup or a command read for its own set, or that counted an age write as made when it was not, leaves some of them
at another age.

The last aging phase covers case C9, a DELETE that meets the sweep's read of its set. No report may name an agreement
that has been deleted, so the phase builds agreements for which only a step taken after the DELETE can report. Each
agreement is added, aged by one sweep while it is not cached and then updated, so its SRAM row holds age 1 and its cache
entry age 0. With ``AGE_LIMIT`` 2, a step taken from the entry before the DELETE gives age 1 and no report, and a step
taken after the DELETE sees an invalid row. Only a step that reads the row before the DELETE's write but decides after
the DELETE has dropped the entry finds age 1, advances it to 2 and reports it. A report of a deleted
agreement is therefore always a fault, and the bench need not see when the sweep reads the set.

Two groups of up to 4 agreements, in free sets 20 apart, take turns with an ``AGE_TICK`` of 1536. While one group is
cached and deleted in a sweep, the other ages, and after the sweep the deleted group is added again and the other is
updated. The bench expects the sweep's read of a set from the sweep's start, 2 cycles a set and 3 or 4 more after a set
with one or two age writes, counting every valid agreement that is not cached. It writes each DELETE at an offset from
that read which moves by 2 cycles from one turn of its group to the next and by 1 cycle from one agreement to the next,
so that the 12 sweeps reach offsets over about 14 cycles. After each sweep it pops every report, adds each deleted
agreement again, checks that the ADD takes the same row, and checks with a READ that its age is 0. The phase prints the
offsets that the first DELETE of each sweep reached. At the end it reads every agreement back, and each start and size
must be the model's, because an age write granted between a command's read and its write would write the whole row.

The core reset run posts an ADD right after a release of ``rst_n``, and rewrites ``CMD_TA_LO``, ``CMD_TA_HI`` and
``CMD_WINDOW`` before ``INIT_DONE``. The ADD must run after the sweep with the TA, TID, SSN and size that were in the
registers when ``CMD`` was written, as a READ afterwards shows.

Lost-event interrupt
--------------------

The lost test checks LOST and ``irq`` at the exact ``clk_axi`` edge of each event. It runs after the registers test in
one simulation, because the sign-off bench check takes at most twelve runs and release 2.0 uses all of them. The
registers test runs first, with the same traffic as before.

The bench numbers each ``clk`` cycle by the edge that ends it, so the counter of an event in cycle k advances at edge
k. ``clk_axi`` rises at the even edges. LOST takes the event at edge k + 1 when k is odd, where the event's cycle
begins at a ``clk_axi`` edge, and at edge k + 2 when k is even. The bench finds each event's cycle from its cause at
the ports through the constants below, which are in ``rxba_model_pkg.sv``. They were read from the RTL and measured in
simulation of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Constant
     - Cycles
     - From, to
   * - ``LATE_START_DELAY``
     - 2
     - The start word of a late PPDU, to its event
   * - ``LATE_DECISION_DELAY``
     - 7
     - The end word of a PPDU whose stream is still undecided, to the event of the PPDUs that started in its settle
       cycles and are found late by the decision
   * - ``OVERFLOW_DELAY``
     - 6
     - The last word of a minimum MPDU that is the last of its PPDU and updates a 17th agreement, to its event
   * - ``REPORT_DELAY``
     - 2
     - The sweep's read of a set, counted from the sweep's start as the aging run counts it, to the reports of that set
   * - ``POP_DELAY``
     - 3
     - The ``clk_axi`` edge that takes a write to ``TIMEOUT_POP``, to the cycle of the pop
   * - ``IRQ_DELAY``
     - 2
     - The edge that sets LOST, to the edge that raises ``irq``

The lost test prints the latencies that it measures, from the start of the event's ``clk`` cycle. LOST is measured
with reads of ``IRQ_STATUS`` at the planned edge, which must still find it clear, and one ``clk_axi`` edge later, which
must find it set. ``irq`` is measured at the port. The run ``test=registers,lost`` prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - The event's ``clk`` cycle begins
     - LOST set after
     - ``irq`` rises after
   * - At a rising edge of ``clk_axi``
     - 2 ``clk`` cycles
     - 4 ``clk`` cycles
   * - Half-way through a ``clk_axi`` cycle
     - 3 ``clk`` cycles
     - 5 ``clk`` cycles

The test has these phases. Unless the table says otherwise, only ``IRQ_ENABLE[2]`` is set, and ``irq`` must rise at the
edge that the event's cycle gives and change at no other time.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Phase
     - Checks
   * - Lost timeout reports
     - ``AGE_LIMIT`` 1 and agreements only in sets 10, 12, 14, 16, 60, 150 and both ways of 220, so one sweep gives
       each report in a known cycle. The first four fill the queue. Set 60's report is lost with LOST disabled, and
       ``irq`` stays low while LOST reads 1. LOST is cleared while ``OVERFLOW`` stays set, and set 150's lost report
       sets it again. The two reports of set 220 come in the cycle of a pop. LOST is set, ``OVERFLOW`` reads 1 after
       the pop, and the queue holds the three older reports and way 0's.
   * - A late PPDU alone
     - A PPDU of one word during a stream, in each phase, with LOST enabled and disabled (``IRQ_ENABLE`` 3, with
       ``CMD_DONE`` and ``TIMEOUT`` clear). Writes with bit 2 clear, or without ``wstrb[0]``, must leave LOST set.
       ``irq`` must fall one ``clk_axi`` cycle after the clear.
   * - A stream overflow alone
     - A PPDU of minimum MPDUs of 17 agreements, in each phase, with LOST enabled and disabled
   * - FCS and delimiter errors
     - FCS errors, corrupt delimiters of every kind and cut MPDUs advance their counters, and LOST stays clear
   * - Two late PPDUs in one cycle
     - Two PPDUs of one word start right after the end word of a PPDU whose only MPDU ends in its last word. Both
       wait for the stream decision, and ``LATE_PPDUS`` advances by two at the decision, in each phase.
   * - Close events
     - Late PPDUs in consecutive cycles, and a late start in the cycle of a stream overflow, in each phase
   * - Clear and event
     - LOST is set by one late PPDU. The write that clears it is taken at the edge that takes a second one's event, in
       each phase, and LOST stays set with ``irq`` high throughout. Taken one ``clk_axi`` edge earlier, ``irq`` falls
       and rises again. Taken one edge later, ``irq`` falls and LOST reads 0.
   * - ``axi_rst_n`` alone
     - 34 resets of 8 ``clk`` cycles in mid-traffic, asserted in each cycle from 12 before a late PPDU's event to 4
       after it, in each phase. LOST is 1 only when the event's edge comes after the edge at which the synchronizer
       releases, which holds for 5 of them. ``IRQ_STATUS`` is read in the first cycle after the release, with ready
       within 4 ``clk_axi`` cycles, and ``IRQ_ENABLE`` reads 0.
   * - ``rst_n`` alone
     - 10 resets of 8 cycles, asserted in each cycle from 1 before a late PPDU's event to 3 after it, in each phase,
       with the counters above 0. A reset in the event's cycle or before it stops the event, and a later one lets it
       set LOST at its edge. Clearing the counters sets nothing. ``IRQ_STATUS`` is read in the first cycle after the
       release.
   * - Resets from a random state
     - 9 rounds of ``rst_n`` alone, ``axi_rst_n`` alone and both, in mid-traffic, with LOST set in every other round and
       random enables. ``IRQ_STATUS`` is read in the first cycle after the release. ``rst_n`` alone keeps LOST, the
       enables and ``irq``. The others clear LOST and the enables.
   * - ``axi_rst_n`` in test mode
     - With ``test_mode`` high the reset bypasses its synchronizer. It clears LOST, and the first read after the
       release waits 1 ``clk_axi`` cycle for ready, as in normal operation, where the same read waits 3.

Where an earlier test reads ``IRQ_STATUS``, it also expects LOST: clear in the commands run, set in the aging run once
the timeout queue has overflowed.

Command-gap runs
----------------

``make command-gap`` builds the bench with ``tests/command_gap/tb.patch`` applied to a copy and runs
``+test=command_gap`` once for each case. The cases send PPDUs of five words, each a minimum MPDU of one agreement,
and post an ADD of a new agreement or a DELETE while the first PPDU runs. The model takes the command after the
first PPDU, or after the second when that one starts within 3 idle cycles of a first PPDU without a stream, so the
bench's own MPDU and stream checks fail if the block runs it anywhere else. The command's end is taken from ``irq``
(command interrupt enabled) and judged against the end word and last bitmap word of the PPDU that it follows, with
the bounds of the interface, and an ADD also against the next PPDU's earliest lookup, 5 cycles after its start word.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cases
     - Traffic
   * - ``stream_add``, ``stream_delete``
     - FCS good, each PPDU at its first start that is not late after the previous stream. The ADD's PPDUs from the
       second on also carry an MPDU of the new agreement, and the DELETE removes the traffic's own agreement.
   * - ``idle0_*`` to ``idle5_*``
     - FCS failing, no stream, 0 to 5 idle cycles between an end word and the next start word, 30 PPDUs
   * - ``good4_*``, ``good5_*``
     - The first PPDU with its FCS failing, the second 4 or 5 idle cycles later with its FCS good, and two more at
       their first starts that are not late. The DELETE removes a second agreement that one earlier PPDU has brought
       into the cache.
   * - ``next0_*`` to ``next3_*``
     - The first PPDU with its FCS failing, the second 0 to 3 idle cycles later with a good MPDU of the new agreement
       (ADD) or of the deleted one (DELETE). The second PPDU is processed first, so it has no stream after the ADD
       and a stream of the deleted agreement after the DELETE.
   * - ``late20_*``, ``late40_*``, ``late60_*``
     - Two PPDUs. The first carries an MPDU of the traffic's agreement with its FCS failing and a body of 20, 40 or
       60 bytes, then a minimum MPDU with its FCS good, so its one update commits at its end word. The second starts
       in the next cycle, during the first one's stream, and is late. It holds seven minimum MPDUs of the traffic's
       agreement in 32 words. The DELETE removes a second agreement that no PPDU carries.
   * - ``restart0_*`` to ``restart3_*``
     - Three PPDUs. The first has its FCS failing, the second starts 0 to 3 idle cycles later and holds the first 10
       words of a long MPDU of the traffic's agreement, and the third starts in the next cycle without an end word
       before it, with a good MPDU of the new agreement (ADD) or of the deleted one (DELETE). The command must end
       before the third PPDU's earliest lookup, and its bounds count from the second PPDU's last word.

An ADD that follows a PPDU with a stream must also end no earlier than the first word of the stream's last bitmap.

Every case passes on ``rtl/``. ``make command-gap-repaired`` runs them all, as CI does. ``make command-gap-test``
applies ``tests/cases/before_repair.patch`` to a copy of the RTL and passes only if every case fails there. It then
applies ``tests/cases/before_late_mend.patch``, the RTL in which a held header of a late PPDU still closed the
boundary, and passes only if every ``late`` case fails there too. Last it applies
``tests/cases/before_restart_mend.patch``, in which a restart also drops the mark of a held header whose PPDU has
been found not late, and passes only if ``restart0_add`` and ``restart0_delete`` fail there. Only at 0 idle cycles
does the second PPDU's first header arrive before the stream decision and wait for it.

Figures
-------

The workload prints four figures, measured in the run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Definition
   * - ``words_per_cycle``
     - MPDU link words checked, over the sum of the spans of the workload's PPDUs in cycles
   * - ``mpdu_latency_cycles``
     - Cycles from a PHY word to its MPDU link word, the same for every word
   * - ``bitmap_latency_cycles``
     - The largest number of cycles from a PPDU's end word to its first bitmap word
   * - ``cycles_per_update``
     - The smallest spacing in cycles between the last words of two consecutive eligible MPDUs of one agreement in
       the densest PPDU, all of whose updates reach the streamed window

The shortest eligible subframe is 36 bytes, so back-to-back minimum MPDUs end 4 and 5 words apart in turn, and
their mean spacing is 4.5 cycles.

Limits
------

The bench does not reach an age of 255, because that takes 261,120 cycles at the shortest tick. The bounds on the
end of an ADD or DELETE are judged only in the command-gap runs. The collision of
a command's end with a write that clears ``CMD_DONE`` happens only by chance. A timeout report meets a pop in its cycle
only in the lost test, where the queue is full.
Scan shift and capture are tested by their own simulation, not by this bench.

``UPDATE_DROPS`` is only checked to stay 0. Eligible MPDUs reach the scoreboard at least 4 cycles apart, and the
scoreboard takes a lookup every 4 cycles, so no traffic that the PHY link can carry fills the lookup queue. For the
same reason no run makes the lost event of a dropped lookup.

The ports show whether a pop came after a lost report, not whether it came in the report's own cycle or before it,
because both give the same queue. That the lost test's pop meets the reports in their own cycle rests on
``POP_DELAY`` and ``REPORT_DELAY``. ``OVERFLOW_DELAY`` holds for the MPDU that the lost test sends, and the bench uses
it for no other.

Mutants without a test
----------------------

Every mutant that survived the sign-off runs got a sharper check, except the five below. Each changes nothing at the
ports of a block that is used as the interface document describes, for the reason given, so no test can catch it.
The runs also pass on a copy of the RTL with each of them applied, and the coverage report never reaches the second
slot of the lookup queue, a dropped lookup, a verdict held for a lookup in flight or a verdict in the window step
cycle, which the second, fourth and fifth rows rule out.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Place
     - Change
     - Why the ports cannot show it
   * - ``rxba_regs``, ``pop_complete``
     - ``core_timeout_pop_ack`` taken as 0
     - The core registers the acknowledge from the pop request at every ``clk`` edge. ``pop_acknowledged`` is set at
       a ``clk_axi`` edge where request and acknowledge are both high, and the request falls at that edge. Exactly
       one ``clk`` edge lies between two ``clk_axi`` edges, and it samples the request low, so the acknowledge is low
       at the next ``clk_axi`` edge, the only one at which ``pop_acknowledged`` is high. A core reset only forces the
       acknowledge low. The term is therefore 1 whenever it is used. With unrelated clocks it would not be.
   * - ``rxba_scoreboard``, ``UPDATE_DROPS``
     - bit 6 of the count taken as 1 in the increment
     - The counter only moves when a lookup finds the queue of two full. A header waits for one cycle at most: the first TID of a PPDU that starts in the 4 settle cycles after a PPDU without a stream waits for the stream
       decision, and a TID 4 cycles after a TID that waited waits for the lookup spacing. A command never holds a
       lookup. Eligible TIDs are at least 36
       bytes apart and each verdict comes at least one cycle before the next TID, so the queue never holds more than
       one header.
   * - ``rxba_bitmap_stream``, ``mode_count``
     - no reset
     - The count is read only in the settle and tail states of the stream. Every step into either state loads it
       with 0, or comes from the stream decision, where the wrap at the end of the settle cycles has left it at 0. The
       reset puts the stream in its idle state, so the count's reset value is never read.
   * - ``rxba_scoreboard``, ``update_retire``
     - ``update_valid && update_ready`` taken as 1
     - With no update pending the verdict term is 0, so nothing changes. With an update pending and not ready, the
       cycle is the window step, 3 cycles after the lookup's accept. An orphan discard there needs a restart in the
       accept cycle, which the registered accept excludes. A verdict there needs the MPDU's ``fe_vrd_valid`` at most
       2 cycles after the accept, while it comes 3 cycles after ``fe_hdr_valid`` when the TID is in the MPDU's last
       word and 4 or more otherwise. The lookup would have to wait 1 or 2 cycles. The one header that can wait, the
       first TID of a PPDU in the settle cycles (see ``UPDATE_DROPS``), is in word 3 with its MPDU ending in word 4
       and waits 1 cycle, and a first TID in the last word of its MPDU comes after the decision.
   * - ``rxba_scoreboard``, ``queue_ta``
     - bit 23 of the second slot inverted
     - The second slot is read only when the head leaves with two headers queued, so a header would have to arrive
       while another one waits. No command holds a lookup, so the one header that can wait is the first TID of a
       PPDU that starts in the settle cycles, until the stream decision (see ``UPDATE_DROPS``). Each later TID comes
       at least 4 cycles after the one before and waits at most 1 cycle for the lookup spacing. All 40 command-gap
       cases give the same results with the bit inverted as on ``rtl/``.

Release 2.1 adds one change that the ports cannot show: the ``rst_sync_n`` gate of the lost event's first hold flip-flop
in ``rxba_scoreboard`` taken out. With it taken out, the run ``test=registers,lost`` still passes with seeds 1, 2 and 3
under Verilator, as it does on the patched RTL; the other runs were not repeated on that copy. The gate differs from no
gate only in a cycle where ``rst_sync_n`` is low and one of the four events is high, and ``make lostirq-gate-proof``
(``scripts/lost_gate_proof.sh``) shows with Yosys's SAT solver that no such cycle exists once the reset pin has been
sampled on two ``clk`` edges:

- In ``rxba_reset_sync`` outside test mode, from any state, two edges later and from then on, ``rst_sync_n`` low means
  ``rst_async_n`` low. In test mode both follow the pin.
- In ``rxba_aging``, from any state, one edge later, the timeout queue holds at most four reports.
- In ``rxba_scoreboard`` with ``rst_async_n`` low, for any state of its flip-flops, any SRAM read data and any
  inputs, the dropped lookup, the late PPDU and the stream overflow are low, and so is the lost report while the
  queue holds at most four reports.

The model samples the pin and the asynchronous resets at clock steps (``async2sync``). A pulse of the pin between two
edges only clears the release stages of ``rxba_reset_sync``, which holds ``rst_async_n`` low and cannot break the
first claim. ``make lostirq-gate-proof-test`` runs the proof on damaged copies of the RTL and sees it fail on each: a
reset released one stage early, a queue count no longer held at four, a late PPDU taken from the front end's strobe
alone, the gate removed (the proof is refused, as it is about the gated register) and a missing file.
