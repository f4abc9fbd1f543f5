Design review
=============

The plan's review findings are listed below, the later ones (S1 to S5) from a second reading of the plan against
the requirements. Each fault was shown with a failing case worked through the plan. The table gives the fix, or the
reason for none, and the test or run that covers it. Bench runs are named as in the testbench document.

Parts that were worked through and held: the 6-stage MPDU path, the update spacing (the next MPDU's TID arrives 4
words after the previous MPDU's last word, so its compare comes 2 cycles after the previous commit), the SRAM read
budget (1.3 ns left at 143 MHz without the clock lead), the 9-cycle bitmap path, the cross-die paths, the pin counts
(west 75, east 172, north 119, south 16) and static IR drop with TopMetal2 supply pins.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four entries and a PPDU that touches agreements A to E. Every entry is touched, so E's miss finds no victim,
       its updates stall and are lost from the bitmaps.
     - high
     - Any committed entry can be evicted, touched or not. The touched list keeps the identifier, and the stream
       sends cached entries first and reads the others from their SRAM rows.
     - Bench run ``cache`` (5 and 16 agreements in a PPDU, and a last fill that evicts the first-touched entry, each
       checking every bitmap and the 9-cycle bound); pipeline model.
   * - R2
     - A victim written back through a one-entry buffer in the next free cycle collides with the next MPDU's lookup
       read: a stale row if the lookup goes first, a late bitmap if it waits.
     - medium
     - The victim is written back from its entry in the cycle after the miss is known, which never holds a lookup
       read, and stays valid until the fill commits. No victim buffer.
     - Pipeline model; bench run ``cache`` (next MPDU in the victim's set, and of the victim's own agreement).
   * - R3
     - Three busy agreements and one idle one in a 4-entry cache. The idle one is never aged because it stays cached,
       so it never times out and its way stays taken.
     - medium
     - The age is kept in the cache entry and advanced by the sweep unless an update is in flight. The write-back
       carries it to SRAM.
     - Bench run ``aging`` (three busy and one idle agreement; the idle one is reported at its timeout).
   * - R4
     - DELETE and ADD of a touched agreement in mid-PPDU: the stream sends an empty window under the old identifier,
       and a delete can meet an update waiting for a long MPDU's verdict.
     - medium
     - ADD and DELETE take effect only between two PPDUs' lookups. A DELETE hides its agreement from later lookups
       there and ends only once no update of it is in flight and the stream has sent its last word. READ runs at
       any time.
     - Bench run ``commands`` (delete and add posted in mid-PPDU wait; the bitmaps are the PPDU's); message model.
   * - R5
     - ``axi_rst_n`` asserts just before the ``clk`` edge that takes a posted command, so the command bits clear at
       different times and the core takes a mixed command.
     - medium
     - The flip-flops that carry a transfer between the clocks have no asynchronous reset and take a synchronous
       clear (see S1).
     - Bench run ``reset_cross`` (each reset asserted in each cycle of a command transfer and of a response).
   * - R6
     - PPDU 2 starts one cycle after PPDU 1 ends. Its updates reach windows that PPDU 1's stream has not yet sent,
       mixing two PPDUs under one start sequence number.
     - medium
     - A PPDU that starts before the previous stream's last word makes no update, is passed to the MPDU link and is
       counted.
     - Bench run ``late`` (a second PPDU starting in each cycle from 1 to 73 after the first ends).
   * - R7
     - A write-data register beside an SRAM pin with 0.5 ns of clock lead has -0.31 ns of hold slack at the slow
       corner (``A_DIN`` hold 1.06 ns).
     - medium
     - At least 0.35 ns of minimum delay on every SRAM input net, ahead of the split to the two ways, and hold repair
       at both corners.
     - Routed timing at every corner. The repair rounds and the timing ECO repair hold at every input on the
       corner-scaled extraction, and every extraction reports the SRAM inputs' worst hold and setup slack apart. On
       the committed layout the SRAM inputs' worst hold is +0.071 ns (``A_DIN[29]`` of ``u_bitmap_way1_word0``) on
       the flow's extraction (``runs/eco_1.rst``), and sign-off's hold over every endpoint is met
       (``runs/signoff_5.rst``). The clock lead is measured by ``scripts/clock_report.sh``.
   * - R8
     - With 8 entries the east zone of 390 um is 77 to 80% full of the most wire-heavy logic.
     - medium
     - The east zone grows by about 50 um an entry and is set with the outline. At 362 um (the first synthesis) the
       cache, shifter and stream spilled into the west zone and the channels, so the west zone gave 100 um to it.
       The re-pipelined RTL enters the floorplan with 619,507 um2 of cells, and 52% utilization sets the east zone at
       582 um for 4 entries.
     - First synthesis record (``runs/synth_1.rst``); placement records ``runs/place_3.rst``; the congestion of the
       first global route by region and net (``runs/route_1.rst``). That congestion lay over the macro rows, not in
       the east zone; every global route since ``route_3`` ends with no overflow (``runs/route_5.rst``).
   * - R9
     - 52% utilization holds only before scan and tie cells; with them the placed design reads about 55%.
     - low
     - Utilization is counted on the netlist that enters the floorplan, scan and ties included. The core grows to
       about 3.14 mm2.
     - The floorplan check in CI, seen to fail once on a bad input.
   * - R10
     - Adds fail once a set holds two agreements; at 128 agreements about 4 adds fail, and the plan gave no outcome.
     - low
     - A failed add returns SET_FULL and writes nothing. The interface document gives the load at which adds begin to
       fail.
     - Bench run ``commands`` (a third agreement in one set).
   * - R11
     - The sizing rule can pick 2 entries if the first synthesis reads 33,300 cells, below the 3-agreement PPDUs of
       ordinary traffic.
     - medium
     - Kept. The requirements set the range (2 to 8) and the rule, and limit the update rate to PPDUs that touch no
       more agreements than there are entries. The choice and the count are in the first synthesis record.
     - First synthesis record.
   * - S1
     - The synchronous clears of the crossing flip-flops were driven by a reset that asserts asynchronously, so an
       assertion inside the setup window clears some command bits and not others.
     - medium
     - ``rxba_reset_sync`` gives a second output sampled through two flip-flops with no asynchronous reset. It alone
       clears the crossing flip-flops, which have no asynchronous reset.
     - Bench run ``reset_cross``; the crossing check of sign-off.
   * - S2
     - A, B, C, D, E, A with 4 entries. The stream read A's old row in cycle 4 as the only uncached agreement, then
       A's commit in cycle 6 evicted B: A is sent twice, once stale, and B is missing.
     - medium
     - The first uncached row is selected and read in cycle 7, after the last commit. The most recently committed
       agreement is always cached, and its four words hide the read.
     - Bench run ``cache``; pipeline model.
   * - S3
     - An ADD of a TA and TID that already exist takes the free way, so two rows match and lookups merge or ignore
       windows.
     - medium
     - ADD compares TA and TID with both valid ways and answers EXISTS without writing.
     - Bench run ``commands``.
   * - S4
     - A core reset alone clears the core's copy of an accepted command. The register side still shows it busy, so
       software polls forever.
     - medium
     - The register side ends a command that the core had taken with ABORTED when the core reports that it is not
       initialized. A command not yet taken waits for the sweep.
     - Bench run ``reset_core``.
   * - S5
     - After an AXI reset alone, the old command's response arrives while the register side waits for a new one, and
       is taken as its answer.
     - medium
     - The register side raises a new request only when the core's taken and done flags are both low, so the old
       command has finished and its response is gone.
     - Bench run ``reset_axi``.

Release 2.1
-----------

The plan of release 2.1, a lost-event interrupt added to both revisions by a functional ECO, was reviewed in the same
way. E0 is the fault of release 2.0 that the release fixes, and E1 to E5 are faults of the first plan. The bench runs
below are phases of the run ``test=registers,lost`` of the testbench with the test patch of release 2.1.

Parts that were worked through and held: equivalence pairs renamed registers, and release 2.0's databases are rebuilt
byte for byte from the RTL, so the frozen design needs no committed netlist. Whether a clock leaf near each new
flip-flop has a sink to spare was not counted beforehand. The ECO stage finds out, and stops with an error when a
clock has no such leaf.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E0
     - The block loses work in four ways: a lookup dropped on a full queue, a late PPDU, an update beyond the 16
       streamed agreements and a timeout report lost on a full queue. Release 2.0 shows them only in counters and
       ``TIMEOUT.OVERFLOW``, which software must poll, so a loss between two polls is seen late or not at all.
     - medium
     - The LOST interrupt, ``IRQ_STATUS[2]`` with its enable ``IRQ_ENABLE[2]``, set in every ``clk`` cycle that
       holds one of the four events.
     - The lost test's phases of E1 to E3, one for each event that the ports can make (the dropped lookup cannot
       be made at the ports, so its path rests on the sign-off command's ``equiv``).
   * - E1
     - ``TIMEOUT.OVERFLOW`` stays set until a pop. A fifth timeout report is lost, LOST is set and cleared, and a
       sixth is lost while the flag is still high. A LOST that follows the flag's rising edge misses the sixth, and
       one that follows its level cannot be cleared, so ``irq`` stays high.
     - high
     - The event is each lost report, whatever the flag holds.
     - Lost test, phase of lost timeout reports: a second lost report after LOST is cleared while OVERFLOW is still
       set, and a report lost in the cycle of a pop.
   * - E2
     - ``LATE_PPDUS`` can advance by two in one cycle, late PPDUs can come in consecutive cycles, and events of
       several kinds can meet in one cycle. A scheme that takes an event from a change in a counter's lowest bit sees
       none for an advance of two, or for two advances within one ``clk_axi`` period, and takes the clear of a
       counter by ``rst_n`` for an event.
     - high
     - The event is the cycle in which a counter advances or a report is lost, not a change of a register, so a
       counter cleared by ``rst_n`` is no event. The event is also gated by the core's reset sample.
     - Lost test, phases of two in one cycle, close events and ``rst_n`` alone: an advance of two, events in
       consecutive cycles, two kinds of event in one cycle, and ``rst_n`` alone with counters above zero. The
       gate is not seen at the ports; ``make lostirq-gate-proof`` shows that the events are already low in every
       cycle where the reset sample is low, so the gate never changes the event (Testbench, section Mutants
       without a test).
   * - E3
     - LOST is a ``clk_axi`` register, and ``clk_axi`` rises with every other ``clk`` edge, so the latency from an
       event on ``clk`` is one or two ``clk`` cycles by phase. A latency fixed in ``clk`` cycles fails the bench in
       one phase.
     - medium
     - The interface document gives the latency in ``clk_axi`` cycles and how it depends on the phase.
     - Lost test: every event is run in each phase of ``clk`` against ``clk_axi``, and the clear against the event.
   * - E4
     - The 143 MHz revision was to be made again from the changed base by the timing ECO stage, which picks its
       cells afresh. Its setup slack of +0.0577 ns (``route_7``) would then rest on chance, and the touch goals
       would count against the wrong database.
     - medium
     - The same functional ECO stage runs on each revision's own routed database, in place. Each revision keeps its
       own slack and is counted against its own release 2.0 database.
     - Records of the ECO stage on both revisions, with figures before and after (``runs/lostirq_1.rst``). Both
       keep their release 2.0 setup slack.
   * - E5
     - The plan committed release 2.0's netlist, changed ``rtl/`` and ``tb/`` in place and put the ECO's checks in
       the base configuration, so make would no longer rebuild release 2.0 from its own sources.
     - high
     - ``rtl/``, ``tb/`` and the flow stay at release 2.0. The patches in ``eco/lostirq/`` are applied by make to a
       copy under ``build/``. Two new sign-off configurations, ``rxba_lostirq`` and ``rxba_eco_lostirq``, have the
       limits of ``rxba`` and ``rxba_eco``, a ``[frozen]`` table against each revision's release 2.0 database, and
       their own touch and area goals.
     - The sign-off runs of both new configurations, with their ``frozen``, ``equiv`` and ``rtl`` checks.

Release 2.2
-----------

The plan of release 2.2, spare cell groups in both revisions' base layers and the lost-event interrupt made again by
a metal-only ECO on them, was reviewed against the specification's floorplan, clock tree and release 2.1 sections,
release 2.1's ECO stage and records, the SRAM and technology LEFs, and sign-off's rules for frozen designs. P1 to P7
are its findings.

Not settled by reading: what sign-off's checks make of unused spare flip-flops with a tied clock pin. The first
sign-off runs of the spare databases show it (``runs/spares_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Channels A, B and C are 111.8 um tall between SRAM edges whose signal pins run along most of each 784.48 um
       edge, so the whole of each channel lies in front of an SRAM's pins. A rule that kept groups out of it would
       leave the capture banks, way select and write-back registers about 412 um from a group.
     - high
     - A group may sit in a channel, but not within 10 um of an SRAM's pin edge, and never in a macro halo.
     - The spare map check's reach over every register (``make spare-check``), the channel registers included.
   * - P2
     - Release 2.0's recorded setup at 143 MHz is +0.057653 ns, under a floor of +0.0577 ns, so a spare
       configuration would fail with no change to timing.
     - high
     - Each new configuration's goal on ``setup_slack_ns`` is its revision's recorded figure less 1 ps. On the
       layouts of the repaired RTL that is +0.0943 ns at 138 MHz and +0.0613 ns at 143 MHz.
     - The goals in the sign-off runs with ``--record`` of the four configurations.
   * - P3
     - A clock leaf that gains a sink cannot keep its wires and gain a branch, since the router routes a changed net
       whole.
     - high
     - A leaf that gains a sink may be rerouted if every sink that it had keeps its clock arrival within 5 ps of the
       spare database's at every corner.
     - ``make metal-leaf-arrivals`` on both metal-only databases, with the arrivals before and after.
   * - P4
     - The nearest leaf with fewer than 8 sinks can be behind a clock gate, and a leaf without slack to spare lost
       35 ps of launch in release 2.1's third attempt.
     - medium
     - Each group records its nearest ungated leaf of ``clk`` and ``clk_axi`` with room, 0.2 ns of setup and 0.1 ns of
       hold slack on its registers, within the stub that the leaf buffer's delay per fF allows.
     - The spare stage's record of leaves per group; ``equiv`` in the metal-only sign-off runs.
   * - P5
     - The lost timeout report arrives less than 0.5 ns before the clock edge, and a spare gate 150 um away puts 14 to
       22 fF on its net, which the metal-only stage can neither size nor buffer away.
     - medium
     - The patch is mapped onto the spare database and timed before the base is fixed (the spare stage's trial), and
       a group goes at the driver of each input of the patch that arrives within 2.0 ns of its clock period or whose
       driver has less than 0.5 ns of setup slack.
     - The trial in the spare stage's record; setup of the metal-only sign-off runs.
   * - P6
     - Sharing the release's tie cells would give their nets new loads, so those nets would be rerouted.
     - low
     - Each group has its own tie cells, and no tie net of the release gains a load.
     - ``scripts/route_changes.py`` on the spare databases; the spare map check.
   * - P7
     - A mix without a delay cell leaves a hold miss of the metal-only ECO with no fix.
     - low
     - Each group holds an ``sg13g2_dlygate4sd3_1``.
     - Hold figures of the metal-only sign-off runs.

Command window and aging reset
------------------------------

Faults of release 2.1's RTL repaired in ``rtl/``, from which every layout is built again. The rows give the failing
case, the repair and the checks that fail on the RTL before the repair.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 5-word PPDUs with a stream, each starting at the first edge at which it is not late. A posted ADD or DELETE
       needs the stream idle and no PPDU open or starting, and the next start reaches stage 2 in the first cycle after
       the stream's tail, so the command waits for as long as the PPDUs follow.
     - high
     - The command applies in the stream's tail cycles, at a boundary between the two PPDUs' lookups, without holding
       the memories (Commands in the specification).
     - ``make command-gap``, case A (ADD of a new agreement that the following PPDUs carry, DELETE of the agreement
       that they carry); ``make command-gap-test`` shows the cases failing on the RTL before the repair.
   * - C2
     - The same PPDUs with the FCS failing, 0 to 5 idle cycles apart. The next PPDU is open when the settle and
       decision cycles end, so the command waits for the whole run.
     - high
     - The command no longer holds every memory for 4 cycles. It reads in a free cycle and applies at a boundary
       between two PPDUs' lookups: in the quiet window when the next start follows by 4 or more idle cycles, else at
       the boundary after the PPDU that started while it waited (Commands in the specification).
     - ``make command-gap``, case B with 0 to 5 idle cycles, and the cases ``next0`` to ``next3``, whose second PPDU
       carries the command's agreement and shows the order; ``make command-gap-test`` shows all 40 cases failing on
       the RTL before the repair.
   * - C3
     - ``axi_rst_n`` falls within the setup and hold window of a ``clk`` edge that reads ``cfg_age_limit`` or
       ``cfg_age_tick``. Their asynchronous clear reaches the timeout queue and the sweep between edges, so the queue
       count can take a value that is neither the old nor the new one.
     - high
     - ``AGE_TICK`` and ``AGE_LIMIT`` have no asynchronous reset and are cleared by ``rst_sync_n``, as the command
       fields are. The specification's list of flip-flops under the rule holds them.
     - ``make reset-race``: no ``clk_axi`` flip-flop read by ``clk`` logic has an asynchronous reset, on the RTL and
       on the release 2.1 patch; ``make reset-race-test`` catches the RTL before the repair.
   * - C4
     - A PPDU whose one update commits at its end word, then in the next cycle a late PPDU whose first subframe is an
       eligible MPDU. That MPDU's header is held for the stream decision and sets the boundary flag, which only a
       start or end word cleared, so a waiting ADD or DELETE waits until the late PPDU's end word. The same header
       marks the command as overtaken.
     - high
     - The flush that drops the held headers of a late or abandoned PPDU also clears the boundary flag, and a held
       header marks the command as overtaken only once its PPDU is found not late (Commands in the specification).
     - ``make command-gap``, cases ``late20`` to ``late60``, which also require an ADD to end no earlier than the
       stream's last bitmap, and ``restart0`` to ``restart3``, whose second PPDU is abandoned after its lookup;
       ``make command-gap-test`` shows the ``late`` cases failing on the RTL before this fix, and ``restart0`` on
       RTL whose restart drops the mark of a PPDU found not late.
