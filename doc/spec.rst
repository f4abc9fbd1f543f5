Gargzdai-RXBA specification
===========================

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC. It takes
decoded PSDUs from the PHY, one 64-bit word per cycle, finds the A-MPDU delimiters, checks the FCS of every MPDU and
passes the MPDUs to the receive buffer writer at a constant latency of 6 cycles. In parallel it looks up the block-ack
agreement of every QoS data MPDU, records its sequence number in that agreement's 256-bit window, and after each PPDU
streams the windows that the PPDU touched to the transmit frame builder, starting 9 cycles after the PPDU's last word.
Software sets up agreements over AXI4-Lite.

The block is one flat hard macro in IHP SG13G2, with 12 single-port SRAM macros. It is signed off at 138 MHz (the
base revision) and raised to 143 MHz (the ECO revision) by a timing ECO on the frozen database. That is release 2.0.
Release 2.1 adds a lost-event interrupt to both revisions by a functional ECO on their signed-off databases, and the
change is the ECO's patch to the RTL in ``rtl/`` (see Release 2.1). Release 2.2 adds spare cell groups to both
revisions' base layers and makes the same interrupt again by a metal-only ECO on them (see Spare cells and Release
2.2).

What is seen at the ports and registers is given in the interface document, which you need for verification. This
document gives the structure that produces it, the budgets, and the floorplan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Clock
     - Use
   * - ``clk``
     - The datapath, the scoreboard, the 12 SRAMs, the counters and the core side of the command transfer. 7.246 ns
       (base) or 6.993 ns (ECO).
   * - ``clk_axi``
     - The AXI4-Lite slave and the register file. The SoC delivers it as ``clk`` divided by 2 on its own pin, rising
       with every other rising edge of ``clk``.

The SDC declares ``clk_axi`` as a clock generated from ``clk`` by a divide-by-2, on its own port. All paths between the
two clocks are synchronous and timed. The ``clk_axi`` tree is balanced to the mean register latency of ``clk`` within
100 ps at every corner, so the crossings need no exception.

Each reset has an ``rxba_reset_sync`` on its own clock. The wrapper gives two outputs:

- ``rst_async_n`` is cleared at once by the pin and set through two flip-flops. It resets the domain.
- ``rst_sync_n`` is the pin sampled through two flip-flops with no asynchronous reset, so it changes only on clock
  edges. It is the synchronous clear of every flip-flop that carries a transfer between the clocks.

The flip-flops that carry a transfer between the clocks have no asynchronous reset. Because their clear is
synchronous on both edges, an assertion close to a clock edge cannot clear some bits of a command and not others.
They are the command request and its fields, the timeout-pop request and the aging settings (``AGE_TICK`` and
``AGE_LIMIT``) on ``clk_axi``, and the command taken, done and result flags, the timeout queue head, the
initialization flag and the counters on ``clk``. In ``test_mode`` both outputs follow the pin, so scan controls every
reset.

The minimum reset length is 8 cycles of ``clk``. That covers the two synchronizer stages of ``clk_axi`` (4 cycles of
``clk``), one full ``clk_axi`` cycle for the command handshake to see the cleared flags, and margin.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Setting
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, both clocks at their functional periods
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0, both clock pins at 25 MHz
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1, both clock pins at 25 MHz

Every flip-flop is a scan flip-flop. There are 8 chains: 7 on ``clk`` and 1 on ``clk_axi``, so no chain mixes clocks.
The scan ports are declared in the RTL with ``scan_out`` tied low, and the flow stitches the chains after placement.
Clock gates are ``sg13g2_slgcp_1`` behind ``rxba_clock_gate``, with ``scan_en`` on the test enable. The gated groups
are the cache entries, the SRAM capture banks, the fill register, the write-back register, the shifter pipeline and
the stream buffer.

Pipeline
--------

MPDU path
~~~~~~~~~

The MPDU path has 6 register stages and a constant latency of 6 cycles. Every stage advances every cycle and carries
the word's valid bit, so gaps in ``phy_valid`` pass through unchanged.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Stage
     - Unit
     - Work
   * - 1
     - ``rxba_phy_rx``
     - Input registers at the west edge. PPDU framing by start, end and user tag.
   * - 2
     - ``rxba_delimiter_hunter``, ``rxba_header_parse``
     - Delimiter checks at both positions, MPDU byte marks, header field capture. A copy of the word with the bytes
       outside the MPDU zeroed is registered for the CRC engines.
   * - 3
     - ``rxba_fcs_check``
     - CRC-32 step over the zeroed copy of the word's 8 bytes in the engine that owns the MPDU.
   * - 4
     - ``rxba_fcs_check``
     - Carried.
   * - 5
     - ``rxba_fcs_check``
     - Residue compare, with the residue advanced by the zero bytes that follow the MPDU's end in its last word.
   * - 6
     - ``rxba_mpdu_out``
     - Output registers at the east edge, after a crossing of about 2.2 mm along the north band.

Two ``rxba_crc32`` engines alternate by MPDU. The last word of one MPDU and the first word of the next can be
adjacent, and the verdict of one is still being formed when the next takes its first step.

Tail steps of 4, 2 and 1 bytes in one stage form a chain of about 22 XOR levels, far beyond one cycle at the slow
corner. Every word therefore takes one balanced 8-byte step. Bytes outside the MPDU enter as zeros, so two
adjustments keep the result equal to the CRC of the MPDU alone:

- An MPDU that starts at byte 4 starts its engine at 0x9226F562, which four zero bytes turn into all ones.
- The verdict compares the engine with 0xDEBB20E3 advanced by k zero bytes, where k (0 to 7) is the number of bytes
  after the MPDU's end in its last word. The eight constants are computed in the RTL.

Bitmap path
~~~~~~~~~~~

The worst case for the bitmap path is a PPDU whose last MPDU is short and belongs to an agreement that is not cached,
because its header ends in the PPDU's last word. Cycle n below is the cycle after the n-th rising edge that follows
the one at which that word is sampled; each cycle ends with a register.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 1
     - Input register.
   * - 2
     - Header fields and the hash. The set index goes straight to the address pins of all 12 macros.
   * - 3
     - SRAM read of both ways of the agreement table, window state and bitmap rows.
   * - 4
     - Capture beside the macros, TA and TID compare, way select, cache hit. The start, size and last sequence number
       of both ways' windows and the sequence number are registered. The victim's window is copied into the
       write-back register beside the bitmap macros.
   * - 5
     - Window step from those registers on the way found: distance, new start and shift controls, registered. The
       way-selected bitmap row of a miss, or the hit entry's window, into the fill register. The verdict is ready in
       the west zone. A victim is written back from the write-back register.
   * - 6
     - The fill register crosses to the east zone, coarse shift. Commit of the identifier, start, size, age and rank
       if the FCS passed.
   * - 7
     - Fine shift and bit set, and the window is written into the entry under the enable registered at the commit.
       The stream reads word 0 of its first bitmap from the cache, taking that word from its shifter instance if
       its entry is being written, and selects and reads its first uncached row.
   * - 8
     - Stream registers. The cache word and the buffer word are staged apart, each near its source.
   * - 9
     - Output register at the east edge, which takes one of the two stage registers.

The crossing from the channels to the east zone starts and ends at a register (the fill register and the coarse
shift register), so no cycle carries both the wide way select and the long wire.

The window step (12-bit subtractions, a compare and the shift controls) does not fit behind the TA compare and the
way select of cycle 4, so it runs in cycle 5. The coarse shift needs its controls only in cycle 6 and the commit its
start no earlier than cycle 6. Both ways are matched against the cache entries while the TA compare runs, so the way
found only selects the hit entry. The last sequence number of a window (start plus size minus 1) is kept in each
entry and added for a memory row from the capture banks beside the TA compare, so the step has one subtraction in
series. The fill register takes the hit entry's window as well in cycle 5, so the shift stage of cycle 6 starts
from a register and no entry select reaches it.

The victim's window goes to the bitmap macros through the write-back register. Taken straight from the entries, the
write data pulled the cache entries toward the channels and out of the east zone. No window is written in the
compare cycle, so the copy equals the entry in the write-back cycle. Each 64-bit word of the write-back and fill
registers has its own copies of the victim and entry selects, under its own clock gates, so each select drives 64
bits and synthesis does not merge the copies. An ADD clears the bitmap rows from the write-back register, which is
loaded with zeros between compares while the ADD waits, so no gate sits between the register and the macro pins. The
write-back state (start, size and age) is still read from the entry in cycle 5, so an aging step of cycle 4 is
carried.

The shifter is four instances of ``rxba_window_shifter``, one for each 64-bit word of the window, each with its own
copy of the shift controls. The fine shift selects then fan out to 64 bits each, and the stream takes a window that
is still on its way to its entry from the output of the one word that it reads. The fine shift of a word also reads
the lowest 15 bits of the next word's coarse stage, which that instance passes down.

The stream selects its first uncached row in cycle 7 and not earlier, because the commit of cycle 6 can still change
which touched agreements are cached (a miss evicts a touched agreement). The most recently committed agreement is
always cached, so its four words hide that read.

Units
-----

One module per file. Unit names, places and functions are those of the plan below.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Unit
     - Place
     - Function
   * - ``rxba_phy_rx``
     - west zone
     - input registers, PPDU framing, ignores PPDUs that start before initialization ends
   * - ``rxba_delimiter_hunter``
     - west zone
     - delimiter checks at both positions, skip by MPDU length, 4-byte search after a corrupt delimiter, byte marks
   * - ``rxba_fcs_check``, ``rxba_crc32`` (two)
     - west zone
     - ping-pong CRC-32 engines, full, 4, 2 and 1-byte steps, residue compare
   * - ``rxba_header_parse``
     - west zone
     - frame control, TA, sequence number and TID from unaligned bytes, eligibility
   * - ``rxba_agreement_lookup``
     - channel C, west end
     - hash, read of both ways, TA and TID compare, agreement identifier ``{way, set}``
   * - ``rxba_mpdu_out``
     - north band to east edge
     - carries each word across the die with its byte enables and verdict, output registers at the east edge
   * - ``rxba_scoreboard``
     - east zone
     - window cache of ``CACHE_ENTRIES`` entries, update pipeline, fill, eviction, write-back, SRAM arbitration,
       initialization sweep
   * - ``rxba_window_shifter`` (four)
     - east zone
     - one 64-bit word of the window shift by a sequence-number distance, two stages
   * - ``rxba_bitmap_stream``
     - east zone
     - touched list of 16 identifiers, prefetch of uncached rows, gapless stream at the east edge
   * - ``rxba_aging``
     - north band
     - aging sweeps and the timeout queue
   * - ``rxba_axi_slave``, ``rxba_regs``
     - north band
     - AXI4-Lite slave and registers on ``clk_axi``
   * - ``rxba_config``
     - north band
     - the core's copy of the posted command, executed through the scoreboard's arbiter
   * - ``rxba_sram_256x64``, ``rxba_sram_256x32``
     - macro rows
     - wrappers around the kit macros; BIST inputs tied inactive, ``A_DLY`` tied to 1
   * - ``rxba_clock_gate``, ``rxba_reset_sync``
     - where used
     - wrappers around the kit clock gate and the reset synchronizer

Front end to core
~~~~~~~~~~~~~~~~~

These signals join the west-zone units to the scoreboard. All are registered in the front end.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Signal
     - Width
     - Meaning
   * - ``rx_start``
     - 1
     - Stage 1: ``fe_ppdu_start`` of the next cycle, so the lookup accept can be registered ahead
   * - ``fe_ppdu_start``
     - 1
     - The word in stage 2 is a PPDU's first word (and was accepted)
   * - ``fe_ppdu_end``
     - 1
     - The word in stage 2 is a PPDU's last word
   * - ``fe_hdr_valid``
     - 1
     - Stage 2: an eligible MPDU's TID has been received; one pulse per eligible MPDU
   * - ``fe_hdr_ta``, ``fe_hdr_tid``, ``fe_hdr_sn``
     - 48, 4, 12
     - The MPDU's TA, TID and sequence number, with ``fe_hdr_valid``
   * - ``fe_vrd_valid``
     - 1
     - Stage 5: an MPDU's last word (ordinary or cut); one pulse per MPDU
   * - ``fe_vrd_ok``
     - 1
     - The MPDU passed the FCS check
   * - ``fe_vrd_hdr``
     - 1
     - The MPDU gave ``fe_hdr_valid`` (its verdict commits the oldest prepared update)
   * - ``sb_init_done``
     - 1
     - From the scoreboard: the initialization sweep has ended. ``rxba_phy_rx`` ignores a PPDU that starts earlier

The verdict of an MPDU always comes at least one cycle before the next MPDU's ``fe_hdr_valid``, because the shortest
gap from an MPDU's last word to the next TID is 4 words. A new PPDU's ``fe_ppdu_start`` can come before the verdict
of the previous PPDU's last MPDU.

Command transfer
~~~~~~~~~~~~~~~~

The command crosses between ``rxba_regs`` on ``clk_axi`` and ``rxba_config`` on ``clk`` by a four-phase handshake of
levels. The request and its fields are held until the core answers, so neither side depends on the phase of
``clk_axi``.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Signal
     - Clock
     - Meaning
   * - ``cfg_cmd_req``, ``cfg_cmd_op``, ``cfg_cmd_ta``, ``cfg_cmd_tid``, ``cfg_cmd_ssn``, ``cfg_cmd_size_m1``
     - ``clk_axi``
     - request and fields, held until ``core_cmd_done``
   * - ``core_cmd_taken``
     - ``clk``
     - the core has copied the command
   * - ``core_cmd_done``, ``core_cmd_result``, ``core_cmd_agreement``, ``core_cmd_state``
     - ``clk``
     - the command has ended, with its result; held until the request falls, then cleared with ``core_cmd_taken``
   * - ``core_init_done``
     - ``clk``
     - the core is out of reset and initialized
   * - ``cfg_timeout_pop_req``, ``core_timeout_pop_ack``
     - both
     - four-phase handshake that removes the head of the timeout queue
   * - ``core_timeout_valid``, ``core_timeout_overflow``, ``core_timeout_id``
     - ``clk``
     - head of the timeout queue
   * - ``cfg_age_tick``, ``cfg_age_limit``
     - ``clk_axi``
     - aging settings
   * - ``core_lost_event``
     - ``clk``
     - a lost event, held for two cycles (release 2.1)

The register side raises the request only when ``core_cmd_taken`` and ``core_cmd_done`` are both low. After an AXI
reset this makes it wait until a command that the core still runs has finished and its response has been cleared. A
request seen to be taken, followed by ``core_init_done`` low, ends with ABORTED and the request falls. A request not
yet taken stays up through a core reset and runs after the sweep. The ``CMD`` write response is given at once. The
``TIMEOUT_POP`` write response is given after the pop handshake completes, so a following read of ``TIMEOUT`` sees
the new head.

Lost events
~~~~~~~~~~~

Release 2.1 reports lost work in ``IRQ_STATUS[2]`` (LOST). Each unit gives its event as a pulse in the cycle in which
its counter advances or its report is lost: ``rxba_scoreboard`` a lookup dropped on a full queue,
``rxba_bitmap_stream`` a late PPDU (``late_event``, a start found late or a decision that finds waiting PPDUs late) and
an update beyond the touched list (``overflow_event``), and ``rxba_aging`` every report that does not fit in the
timeout queue (``report_lost``), whatever ``core_timeout_overflow`` holds and also in the cycle of a pop. The pulses
come from the conditions that advance the counters, not from their values, so an advance of two is one event and a
counter cleared by ``rst_n`` is none.

The scoreboard takes the OR of the four pulses, gated by its ``rst_sync_n``, into a flip-flop and copies that into a
second one. ``core_lost_event`` is the OR of the two, so it is high for two ``clk`` cycles after each event. Neither
flip-flop has a reset, so an event in the last cycles before ``rst_n`` is asserted still reaches the register side.
The gate is a guard: the pulses are already low in every cycle where ``rst_sync_n`` is low, once the pin has been
sampled on two edges, which ``make lostirq-gate-proof`` proves, so the gate never changes the flip-flop's input.

In ``rxba_regs``, LOST is a ``clk_axi`` flip-flop that ``core_lost_event`` sets and that a write of 1 to bit 2 of
``IRQ_STATUS`` with ``wstrb[0]`` clears. The set wins over a clear at the same edge. ``IRQ_ENABLE`` grows to three
bits, and ``irq`` takes the OR of the three enabled status bits. LOST and the enable bit are reset by the AXI side's
``rst_async_n`` only, so a core reset leaves them as they are.

``core_lost_event`` reaches LOST without a synchronizer, in the same way as the counters are sampled, because
``clk_axi`` is ``clk`` divided by 2 and rises with ``clk``. The path is timed as a single-cycle path between the two
clocks. A pulse of one ``clk`` cycle would be missed whenever it fell between two ``clk_axi`` edges. Held for two
cycles it spans exactly one ``clk_axi`` edge, so every event is sampled once in either phase, and LOST is set 1 or 2
``clk`` cycles after the counter advances. The interface document gives this latency in ``clk_axi`` cycles.

Memories
--------

Every row index is the set index, so one address reaches all 12 macros.

.. list-table::
   :header-rows: 1
   :widths: 30 8 22 40

   * - Macro
     - Count
     - Instances
     - Row
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - ``u_agr_way0``, ``u_agr_way1``
     - [47:0] TA, [51:48] TID, [52] valid, [63:53] 0
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 8
     - ``u_bitmap_wayW_wordK``
     - window bits 64K+63 to 64K of the agreement in way W
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 2
     - ``u_state_way0``, ``u_state_way1``
     - [11:0] start, [19:12] size minus 1, [27:20] age, [31:28] 0

The read access is 5.2 ns at the slow corner, which leaves about 1.3 ns at 143 MHz after uncertainty and derates.
Every ``A_DOUT`` bit therefore goes straight into a capture flip-flop beside its pin. The SRAM clock pins are fed
from a higher level of the tree so that they lead the registers by about 0.5 ns. That lead does not cover the macros'
input hold times (1.03 to 1.09 ns on ``A_DIN`` and up to 1.02 ns on ``A_ADDR`` at the slow corner), so every SRAM
input net gets at least 0.35 ns of minimum delay, ahead of the split to the two ways, and the flow repairs hold at
both corners. Bit masks are used only for the age field of the window state and are tied high elsewhere.

Scoreboard
----------

The scoreboard is the single owner of every agreement row. The lookup, the stream, the commands and the aging sweep
reach the SRAMs through its arbiter, in this order of priority: lookup read, victim write-back, stream read,
command, aging.

The address and enables of all 12 macros must cross the die, so every request but the lookup's comes from registers.
The write-back, the stream read (decided in the word before it), the command steps and the aging steps are arbitrated
among themselves, and the lookup joins at the last gate. The lookup's accept is itself registered a cycle ahead from
the next values of its conditions (initialization, a modifying command, the 4-cycle spacing, the previous update,
the stream decision, a PPDU restart known from ``rx_start``). Only the header and the queue head act in the accept
cycle.

Lookups and the cache
~~~~~~~~~~~~~~~~~~~~~

A lookup reads both ways of the set, in all 12 macros at once. If the agreement is cached, the update uses the cache
entry and the SRAM data is not used. Otherwise the least recently used entry with no update in flight is the victim,
whether or not the PPDU touched it. The victim is written back in the cycle after the miss is known (its window
through the write-back register, its state from the entry), which can never hold a lookup read because lookups are
at least 4 cycles apart, and the entry stays valid until the fill commits. A failed FCS therefore leaves a clean
copy in the cache and changes nothing that can be seen.

Each entry holds the agreement identifier, the 256-bit window, start, last sequence number, size, age, a valid bit,
an in-flight bit and its LRU rank. A second update of the same entry waits until the first has committed. No result
is forwarded. An update is prepared before its verdict and committed by it: the window waits in the coarse shift
register until ``fe_vrd_valid`` with ``fe_vrd_hdr``, and is written into the entry one cycle after the commit, which
is at least 3 cycles before the next update of that entry reads it.

A lookup is accepted at most every 4 cycles, and only once the previous update has committed or been dropped. A
registered verdict goes to the update waiting in the last stage. Otherwise it is held for the oldest lookup in flight,
and a lookup that finds no agreement consumes it. An entry is marked in flight from cycle 5. An aging step made in
cycle 4 lands before the write-back reads the entry in cycle 5, so no step is lost.

A PPDU start while a PPDU is open (a restart) abandons the old PPDU. An update still waiting 3 cycles after the
restart is dropped, because the last verdict of a closed MPDU of the old PPDU is registered by then. An MPDU that the
restart cut after its TID gets a failing verdict, registered 4 cycles after the restart. That verdict is discarded
and never held for a lookup, because the lookups then in flight belong to the new PPDU.

The victim is never the entry of the most recent commit of an agreement on the touched list. With 16 or fewer
agreements that entry is the most recently used one anyway. With more, the latest commits can be of agreements that
are not listed, and without this rule no listed agreement might stay cached for the first four words of the stream.

Touched list and stream
~~~~~~~~~~~~~~~~~~~~~~~

The touched list keeps the identifiers of the PPDU's first 16 distinct agreements, including those evicted since.
After the PPDU, the stream sends the touched agreements that are cached first, then the others from their SRAM rows.
Each uncached row is read into a 256-bit stream buffer while the previous bitmap streams. The buffer shifts down one
word in every cycle of the stream, so the word sent is always its lowest and the buffer can stay near the capture
banks. The cache read selects, one per entry and word, and the choice between cache and buffer are registered from
the next values of the schedule. A late PPDU makes no lookups.

The end word of a PPDU that is not late starts 4 settle cycles, which cover the commit of its last update, and the
stream is decided in the cycle after them. A PPDU that starts in the settle cycles while the list is still empty is
undecided. Its headers wait for the decision, and it is late if the decision finds a stream. When the decision finds
none, an end word in that same cycle starts the settle cycles again, because the PPDU that it ends has just been found
not late. A PPDU of five words that starts in the first settle cycle ends in the decision cycle, and its one lookup,
held until the decision, commits in the last of its own settle cycles.

Commands
~~~~~~~~

An ADD or DELETE reads both ways of its set in a free memory cycle, at the command priority, and decides its result
two cycles later from the compare stage, as a lookup does. It never holds the memories, so lookups, write-backs and
stream reads go on around it. Its effect is placed at a boundary between the lookups of two PPDUs: a cycle after the
last lookup of one PPDU and before the first header of the next, with no header queued. Every header of a PPDU
reaches the scoreboard by its end word, so a flag that the first header of a PPDU sets and its start and end words
clear marks the boundaries. The flush that drops the held headers of a PPDU found late, or abandoned by a restart,
clears the flag too, because such a PPDU makes no lookup. Nothing but a command changes a row's valid bit, so the
result read before the boundary still holds there.

The command applies at a boundary in one of two cases. The first is the quiet window after the PPDU in progress: no
lookup, read, compare or update in flight, and the stream idle, in its tail cycles, or in settle and decision cycles
whose touched list is empty, with no PPDU open that makes lookups. After a PPDU with a stream that is the stream's
tail, before any PPDU that is not late can start. After a PPDU without a stream, its last update retires up to 4
cycles after the end word (stage 2), so the window comes when the next start word follows the end word by 4 or more
idle cycles. The second case is the boundary after a PPDU that started while the command waited and has begun its
lookups. A header held for the stream decision counts as that beginning once the decision finds its PPDU not late, and
a later restart of that PPDU does not undo it. A late PPDU therefore never delays a command, and after a PPDU with a
stream the command applies in the stream's tail however long a late PPDU that follows it runs. A PPDU that starts
within 3 idle cycles of a PPDU without a stream can be processed first (which of the two is not specified),
and the command then applies at the end of its lookups however closely the next PPDU follows. Between two minimum
PPDUs at 0 idle cycles that boundary lasts 3 cycles, and its write-back cycle takes at most one of them.

An ADD writes the agreement row, the window state row and the four bitmap rows of the free way at the boundary, in a
cycle without a write-back or stream read. The bitmap rows come from the write-back register, which is loaded with
zeros in every cycle from the command's read on except a compare cycle, so an ADD writes in a cycle where the
register has not been loaded by a compare since. No lookup reads at a boundary, so the write enables need no gate
from the late accept.

A DELETE arms a mask at the boundary. Two cycles later, when the lookups that read before the boundary have compared,
the mask clears the match of its way and set in the compare stage, so the lookups of the next PPDU no longer find the
agreement. The DELETE then waits until no update of the agreement is in flight and the stream is done (touched list
empty and not in the tail), and writes the row's valid bit low and drops the cached entry without write-back in a
cycle with no lookup read, write-back or stream read. A stream that carries the agreement is therefore sent whole,
and no update of the agreement meets the DELETE. The mask stays set until the command's response is taken, after the
row is invalid.

READ runs at any time, at the command priority. An ADD compares TA and TID with both valid ways of the set, so a
repeated ADD gives EXISTS, picks a free way, writes the agreement and window state rows and clears the four bitmap
rows of that way.

An ADD that finds EXISTS or SET_FULL and a DELETE that finds NOT_FOUND write nothing and end once they have read
their set, without waiting.

Aging
~~~~~

Aging advances the age of every agreement once per sweep. For a cached agreement it advances the age held in the
entry, unless an update is in flight, and the write-back carries the age to SRAM. For the others it reads the window
state row and writes only the age field, under its bit mask, and skips rows with a fill in flight. Every committed
update clears the age.

A sweep reads one set, waits a cycle and decides. It reads the next set in the decide cycle itself, and when the set
needs a write that read is wasted and repeated after the write. The requests therefore do not wait for the decision.
A row counts as filling from the compare of any lookup that finds it, hit or not, because a cached row is judged by
its entry anyway. An age write waits while a lookup compares, and a write-back or a command write takes its cycle in
any case, so the write request leaves from registers and only its cancellation, which goes to a register, comes late.

A timeout report names only an agreement that is valid when the sweep decides its step, and the step uses the age of
the agreement's current copy. A DELETE is complete for aging once ``CMD_STATUS`` shows it done: no report of the
deleted agreement is added after that, and an ADD that reuses the row starts at age 0. A report added before the DELETE
ran stays in the timeout queue, so you can still pop a report of an agreement that you have just deleted. Compare its
identifier with your own table before you act on it.

To keep this rule, the sweep waits from an ADD or DELETE's read to its write. A sweep that read the set in those
cycles would decide after the DELETE had dropped the cached entry, on the row's old valid bit and age, and could
report the agreement that was just deleted. The wait lasts until the command's boundary, and for a DELETE until its
stream is done.

Initialization
~~~~~~~~~~~~~~

After ``rst_n`` is released, the scoreboard writes every one of the 256 rows of both agreement-table macros with the
valid bit clear (256 cycles). The other rows are left as they are: an ADD writes them before they are used.

Protocol models
~~~~~~~~~~~~~~~

The scoreboard protocol was checked by two Murphi models before its RTL was written (the protocol model document
gives their sizes, what they leave out, the rules below in full and their counterexamples). The rules that bind the
RTL most:

- An agreement is touched only by a commit, in the commit's own cycle. A failed MPDU touches nothing.
- The fill data of a miss is the lookup read of cycle 3, never a later read of the row.
- An update in flight covers the entry that it hits and the victim that it refills, until it commits or is dropped.
  Aging skips both.
- Aging of an uncached row drops its write if a fill of that row starts or commits, or a command writes the row,
  between its read and its write.
- A READ of a cached agreement returns the entry.
- A late PPDU makes no lookup at all.
- At the front end's spacing, a second update of one entry never has to wait. The stall is kept for safety and
  cannot be reached from the ports.

Floorplan
---------

The block is a rectangle of about 2:1, long east to west. The core follows from a utilization of 52%, counted as the
standard-cell area of the netlist that enters the floorplan (scan flip-flops and tie cells included, before tree and
repair buffers) plus the macro area (1,030,782 um2), over the core area. The re-pipelined RTL with 4 cache entries
enters the floorplan with 619,507 um2 of cells, so the core is 2,531.5 by 1,255.0 um (3.18 mm2, 51.9%) and the die,
with the core 10.08 um in from the west and east edges and 11.34 um from the south and north edges, is 2,551.7 by
1,277.6 um. The outline is fixed at RTL freeze.

The width is the west zone (300 um), the two macro columns with the passage and their halos, and an east zone of
582 um. The front end fills about a quarter of the west zone, so 100 um of the plan's 400 um went east. The cache,
shifter, stream and write-back registers hold about 400,000 um2 after scan replacement, which fills about two thirds
of the east zone before the tree and repair. At 362 um they spilled into the west zone and the channels, and their
paths crossed the die twice. Each cache entry above 4 adds about 26,000 um2 and 50 um of east zone.

Positions count from the core's south-west corner. Macro rows snap to the 3.78 um row grid, so the channels are
111.8 um, the gaps 9.74 um and the north band 187.4 um.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Rows from the south edge
     - Contents
     - Orientation
   * - row 1, at the core edge
     - way 1 bitmap words 2 and 3
     - MX (pins up)
   * - channel B, 110 um
     - capture banks and way select for words 2 and 3
     - 
   * - row 2
     - way 0 bitmap words 2 and 3
     - R0 (pins down)
   * - gap, 10 um, hard blockage
     - 
     - 
   * - row 3
     - way 1 bitmap words 0 and 1
     - MX
   * - channel A, 110 um
     - capture banks and way select for words 0 and 1
     - 
   * - row 4
     - way 0 bitmap words 0 and 1
     - R0
   * - gap, 10 um
     - 
     - 
   * - row 5
     - way 1 agreement table and window state
     - MX
   * - channel C, 110 um
     - lookup capture and compare
     - 
   * - row 6
     - way 0 agreement table and window state
     - R0
   * - north band, about 190 um
     - AXI slave, registers, configuration, aging, MPDU crossing
     - 

Each macro row has its pin edge facing a routing channel, and the two ways of each bitmap word face each other across
the channel with the same x origin, so bit j of way 0 and way 1 meet in the middle of the channel. In x, the west zone
is 300 um wide and holds the front end. The macro field starts at x = 320 um with two macros a row and a 40 um
passage between them (x = 1,104.6 to 1,144.8 um) that carries clock and control wiring north and south. The east zone
holds the cache, shifter and stream. Rows 5 and 6 end at x = 1,561 um, so channel C opens east into the east zone.
Macro halos are 20 um, and the channels get soft blockages at their mouths.

The rows stack to 6 x 118.78 + 3 x 111.8 + 2 x 9.74 + 187.4 = 1,255.0 um, the core height. Two macros of 784.48 um
and the passage take x = 320.2 to 1,929.3 um, and a 20 um halo brings the east zone's west edge to 1,949.3 um.

Global placement runs inside exclusive fences, because the placer does not see that the macros block Metal1 to
Metal4. Channels A and B hold only the capture flip-flops of their two words in both ways, the way select, the
write-back register with the gate ahead of each of its flip-flops, and the macros' ties. Channel C holds the lookup
unit, the west zone the front end, and the east zone the rest of the scoreboard with the shifter, the stream and the
MPDU output stage. The AXI side, the configuration and the aging are free in the north band and in the pocket east
of rows 5 and 6. Without the fences, cells between two channels needed vertical tracks over the macro rows, and global
routing overflowed by 12,397 units. The fences are dropped before timing repair, so repair buffers go wherever their
nets run.

Scan chains 0 to 6 run on ``clk`` in bands from south to north, with ``scan_in[n]`` and ``scan_out[n]``. Chain 7
runs on ``clk_axi``.

Pins: the PHY link on the west edge, the MPDU link on the east edge (north half) and the bitmap link on the east edge
(middle), AXI4-Lite, the interrupt, clocks, resets and test controls on the north edge, ``scan_in`` on the south edge
in the west zone and ``scan_out`` on the south edge in the east zone.

The power grid uses Metal1 follow-pins, Metal5 horizontal straps over every macro row that cross the macros' Metal4
supply pins, TopMetal1 vertical straps and TopMetal2 horizontal straps. The block's supply pins are the TopMetal2
straps. Signals route on Metal1 to Metal5 only. The clock root is the ``clk`` pin at the middle of the north edge. A
trunk runs along the north band, with spines down the west zone, the central passage and the east zone, and branches
into each channel from both ends.

Antenna diodes at the SRAMs
---------------------------

The router's antenna check (``check_antennas``) and its repair know of an SRAM only the figures of its LEF. The wires
inside an SRAM take up to 41% of the antenna limit of an input, and the kit's rule counts a driver's or a diode's
diffusion only from the lowest metal that joins it to the gate. A net whose route into an SRAM input climbs above the
metal that joins its driver can so break the rule in the GDS while the check passes.

Each SRAM input that logic drives therefore has an ``sg13g2_antennanp`` on its net beside its pin
(``flow/diode_lib.tcl``). The base flow adds them in a stage of its own after the recovery round, the last change to
the netlist, and every later stage that changes nets (the 143 MHz ECO rounds and the lost-event ECO) adds them again
where a new buffer parts a pin from its diode. A new diode starts 4 um outside the SRAM's edge under its pin, and only
the new diodes are legalized, into the first free sites below the 20 um halo; pins of one net less than 20 um apart
share one. Only the diodes' nets are routed again. Inputs held by a tie cell get none: the tie's diffusion lies
within 40 um of each of its pins, and no stage routes those nets again. The gates that an SRAM drives get none
either: its LEF gives each output its driver's diffusion on Metal2, the pin's layer, so ``check_antennas`` judges those
nets whole.

``make diode-check`` finds on each revision's final database a diode within 100 um of every SRAM input that logic
drives, and ``make diode-check-test`` shows that it fails once a diode is taken off. ``make antenna-gds`` reads each
revision's GDS, SRAMs included, with the kit's antenna deck made stricter, as written into the build folder at run
time: a driver's or a diode's diffusion protects a gate only from the lowest metal that joins them, and a gate with a
diode gets no higher limit. It fails on any gate over a limit. ``make antenna-gds-test`` shows that it fails on a gate
with a 300 um wire and passes with a diode on the same wire.

Clock trees
-----------

``clk`` enters at the middle of the north edge. A root buffer beside the pin drives three spine heads in the north
band, over the west zone, the central passage and the east zone. Each spine runs south with a tap in the north band
and in channels C, A and B, so every channel is fed from its west end, from the passage and from its east end. Each
register takes the nearest of the 12 taps, and the tree builder makes the leaf trees below the taps, with at most 8
sinks a cluster (the kit's fanout limit) and a buffer every 300 um of wire.

The clock gates hang on their spine through a driver at the nearest tap, with at most 8 gates a driver, so each gate's
feed runs down a spine and along a channel. Chains of ``sg13g2_buf_4`` then delay every tap and every gate until its
registers' mean latency is within 60 ps of the latest group's. The capture gates, whose trees span channels A and B
from the east zone, set that latency.

The SRAM clock pins hang on a branch of the root. One driver in the passage beside each channel feeds that channel's
macros, with one buffer beside each pin, so no SRAM clock net has to cross a macro row. The branch is delayed until
the pins lead the mean register latency by 0.50 ns at the slow corner, the lead that the read path needs at
143 MHz. The ECO may not touch the tree, so the base revision carries the same lead. The clock stage works on the
placement estimate of the wires, which puts the registers about 0.10 ns later against the SRAM pins than global
routing does, so it aims at 0.60 ns.

``clk_axi`` enters beside ``clk`` and gets its own tree. Buffers at its root delay it to the mean register latency of
``clk``, which must hold within 100 ps at every corner. Its delay is mostly cells and the core tree's partly wire, so
the two move apart between corners. Against global routing the AXI clock came out 0.12 ns later than the estimate at
the slow corner and 0.05 ns earlier at the fast one, so the clock stage aims it 35 ps ahead of ``clk`` in the
estimate, which centres the two corners. ``scripts/clock_report.sh`` measures the lead, the balance and
the latency and skew of the port registers at the slow, typical and fast corners.

Clock trees of flow revision 2
------------------------------

Flow revision 2 (``FLOW_REV=2``) drops the spines, taps and balancing chains of release 1.1 and lets the tree
builder match the branches by construction. A ``sg13g2_buf_16`` beside the ``clk`` pin drives the roots. The builder
then makes one H-tree over the free registers and one over the 32 clock gates, with the trees behind the gates built
first. Leaves are ``sg13g2_buf_4`` over clusters of at most 8 registers within 60 um (about 20 to 40 fF each), and
branches are ``sg13g2_buf_8`` or ``sg13g2_buf_16`` as the builder's wire characterization picks them, with a buffer at
least every 300 um. Level balancing gives every path from the pin the same number of stages, which puts five
``sg13g2_buf_16`` at the root of the free registers' tree and two to four at the gates' tree, since a gate and its
tree are deeper than the free registers' leaves. These are the builder's own; no chain is added to balance a group.

The insertion delay follows from the stages. In the clock stage's estimate at the slow corner a stage of the tree
takes 0.11 to 0.29 ns, and the free registers sit behind 15 of them:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Stages to a free register of mean latency
     - Stages
     - ns
   * - Pin buffer
     - 1
     - 0.15
   * - Level-balancing buffers
     - 5
     - 0.62
   * - Root and H-tree branches
     - 8
     - 1.41
   * - Leaf
     - 1
     - 0.19
   * - Total
     - 15
     - 2.38

A gated register sits behind the pin buffer, the gates' tree (three to seven stages with its balancing buffers, and a
repeater that repair puts on the 300 um from the pin to its root), the gate (0.31 ns) and two or three stages below
it. The 5,157 ``clk`` registers then range from 1.93 to 2.80 ns around a mean of 2.35 ns, against 3.17 ns for
release 1.1's balanced groups. On global routes the mean rose to 2.77 ns (``runs/cts_4.rst``). On the signed-off
layout the port registers sit at 2.148 (PHY), 2.200 (MPDU), 2.204 (bitmap) and 2.336 ns (AXI) at the slow corner,
against 2.73 to 2.91 ns in release 1.1 (``runs/route_7.rst``).

The SRAM clock pins keep release 1.1's branch: one driver in the passage beside each channel, which hangs on the
ungated tree net near it whose arrival gives the lead, and one buffer beside each pin. The driver's net is chosen
again until it no longer moves, since the delay from the driver to its pins depends on the net it hangs on, and the
driver is then sized to the mean lead of its pins, and each pin's buffer to its own lead, each size judged on a new
estimate of the wires. The estimate aims at 0.55 ns, since the repair stage can delay an early pin on the extraction
but not advance a late one. Up to ``route_6`` the sizes were judged on the estimate from before each swap, which read
the leads up to 0.29 ns longer than a new session did, and the leads came out 0.38 to 0.47 ns after repair
(``runs/cts_5.rst``). The repair stage trims each pin to 0.50 ns on its extraction, and the two aggregate SRAMs to
0.45 ns, since their address paths from the header parser bound the base's setup slack in ``route_6`` while their
read paths kept 1.69 ns. ``clk_axi`` gets its own H-tree, and the only chain of the network delays its root to the
mean register latency of ``clk``. It aims 0.10 ns behind ``clk`` in the estimate, since on ``route_6``'s extraction
it came out 0.056 ns later against ``clk`` than in a new session's estimate at the slow corner and 0.10 ns earlier
at the fast corner than at the slow one.

RTL freeze
----------

The RTL is frozen at the re-pipelined scoreboard, with this outline: die 2,551.7 by 1,277.6 um, core 2,531.5 by
1,255.0 um (3.18 mm2), utilization 51.9% of the netlist that enters the floorplan (619,507 um2 of cells and
1,030,782 um2 of macros), west zone 300 um and east zone 582 um. From here on, an RTL change needs a reason from a
report, a review finding or a failing test.

Changes since the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Change and reason
   * - ``rxba_bitmap_stream``
     - An end word in a decision cycle that finds no stream starts the settle cycles. A bench phase (PPDU starting
       one cycle after an end word) failed: the PPDU's stream came a PPDU late.
   * - ``rxba_scoreboard``
     - The aging sweep waits from an ADD or DELETE's read to its write. A bench phase failed: a sweep that read a
       set while a DELETE held the memories reported the deleted agreement and wrote a stale age into its row (found
       first by the pipeline model, case C9).
   * - ``rxba_scoreboard``, ``rxba_bitmap_stream``, ``rxba_aging``, ``rxba_regs``, ``rxba``
     - Release 2.1, the lost-event interrupt (``IRQ_STATUS[2]`` and ``IRQ_ENABLE[2]``), as the patch
       ``eco/lostirq/rtl.patch``. The block lost work in four ways (dropped lookups, late PPDUs, updates beyond the
       streamed agreements and lost timeout reports) that only registers polled by software showed (design review,
       Release 2.1, finding E0).

Release 2.1
-----------

Release 2.1 is a functional ECO on both signed-off databases, the base at 138 MHz and the ECO revision at 143 MHz.
The RTL and test changes are the patches ``eco/lostirq/rtl.patch`` and ``eco/lostirq/tb.patch``, which
``make lostirq-src`` applies to a copy in ``build/lostirq/src/``. The patched RTL is synthesized with the base's
script and settings.

The ECO stage (``make lostirq``) runs on each revision's own routed database in place. The 143 MHz revision is not
made again from the changed base, because the timing ECO stage picks its cells afresh and its slack would then rest on
chance. ``flow/patch_cones.py`` compares the synthesis of the patched RTL with the release netlist on random vectors
and gives the new registers and the changed next states. The next states of ``irq_enable[2]`` and ``irq_lost`` are
copied from the synthesis back to the nets that the release already has. The other three (the first hold flip-flop,
read data bit 2 and ``irq``) take hand-written gates, which the script checks against that synthesis. The gates name
nets of the base's netlist, so each base has its own file: ``eco/lostirq/patch_boundary.v`` for the RTL in ``rtl/``;
the README's Status names the commits at which the older files in ``eco/lostirq/`` run. The lost timeout report
reaches the hold flip-flop through one gate, from the net that already carries it to ``TIMEOUT.OVERFLOW``, because
the aging queue's count leaves it less than 0.5 ns before the clock edge.

The new cells are added by script in free sites, in place of fill cells, and no cell of release 2.0 moves or changes
size. Each new flip-flop is a scan flip-flop placed at the driver of its latest input, hung on the nearest leaf of its
clock that has room for one more sink (at most 8) and whose registers have 0.2 ns of setup and 0.1 ns of hold slack to
spare, and threaded into a scan chain of its clock in front of the nearest flip-flop of that clock. A gate that reads
nets of the release sits at their drivers, so that those nets gain only a short stub. The resizer then buffers the new
nets that run long and sizes the new cells, with every cell and net of the release held, and the nets whose pins
changed are routed again.

Each revision therefore keeps the cells on which its release 2.0 setup slack rests (+0.0577 ns at 143 MHz in
``route_7``), and its changes are counted against its own release 2.0 database. The sign-off configurations
``rxba_lostirq`` and ``rxba_eco_lostirq`` have the limits of ``rxba`` and ``rxba_eco``, a ``[frozen]`` table against
the revision's release 2.0 database (ports, pins, pin order, outline and placement), and their own goals: at most 1%
of the release's standard cells touched and at most 0.5% of its standard-cell area added.

Spare cells
-----------

Each revision's base layers carry spare cell groups, so that a late change needs new metal and via masks only.
The groups go into free sites of the revision's routed final database, and no cell of the revision moves, changes size
or is removed. A group holds the cells below, all ``dont_touch`` and fixed in place.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - A new register or a register stage, of the kind that the design uses
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - Most of any remapped cone, and a term added to an enable
   * - ``sg13g2_inv_1``
     - 2
     - An inverted condition
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - A term added to an enable or a clear without a second level
   * - ``sg13g2_mux2_1``
     - 1
     - A register's hold path or a read-data select
   * - ``sg13g2_buf_4``
     - 1
     - A long new net, which a drive-1 gate cannot take within the slew limit
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - A hold fix
   * - ``sg13g2_antennanp``
     - 2
     - A diode for a new net that breaks the antenna rule
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 2 each
     - The group's own ties

The mix comes from release 2.1's patch. Remapped onto the mix by ABC, the patch as traced in the repaired netlist
takes 45 gates (15 NAND, 13 NOR, 10 inverters, 3 OAI, 2 multiplexers and 2 AOI) and 4 flip-flops, and every next
state still agrees with the patched RTL's synthesis. The NAND and NOR gates therefore come in pairs. A group holds
one flip-flop, so that the groups stay under 2.5% of the revision's standard-cell area. A group is 210.5 um2.

Every spare input is tied to the group's own tie cells, at most 8 pins on each. A spare flip-flop has CLK, D, SCD
and SCE tied low and RESET_B tied high, so it holds still, and it is on no scan chain. Every spare output is open.
No tie net of the release gains a load, so only the new tie nets are routed.

A metal-only change cannot add a cell, so the antenna rule is met by the groups' diodes. The router of the
metal-only stage holds every other wire, so it cannot change a new net's layers near the gate at will, while a
spare diode near the gate can be joined by metal alone.

Spread
~~~~~~

Every register of the release lies within 150 um, in a straight line, of a cell of a group. The groups are sited by
script (``flow/spare_sites.py``), which counts reach within 145 um of a group's centre, since the nearest cell can lie
a few um from it, and puts no centre in the keep-out below. The steps are, in order:

1. A group goes at the driver of each input of the waiting change that needs one, one for the inputs within 80 um
   of each other, so that the change's gates sit beside the release's nets that they read. An input needs one when
   it arrives within 2.0 ns of the period of a clock that it reaches through the change, or when its driver has
   less than 0.5 ns of setup slack, which a long wire's load would take. On the repaired base 6 of the 36 inputs need
   one (the lost timeout report, the AXI read data and four inputs of the lost event on ``clk``), in 5 groups, and 7
   on the 143 MHz revision, also in 5 groups.
2. For each clock of the change's registers, groups go at the places on that clock's leaves nearest the driver of
   the change's latest input, until two flip-flops on two different leaves have such a place. These places are
   kept for the change's flip-flops.
3. Groups go where a clock leaf with room also reaches at least 60 registers that no group reaches yet, then
   wherever they reach the most registers not yet reached. A group that others cover is dropped.
4. Groups are added where the logic per group is densest while the spares stay under 2.2% of the revision's
   standard-cell area and the revision stays under its area limit (735,000 um2 at 138 MHz, 745,000 um2 at
   143 MHz). The stage stops above 2.5% or at the limit.
5. Once the cells are placed, a group is added where registers lie beyond 150 um of every placed spare cell, at the
   place that reaches most of them, since a group's cells can lie farther than 5 um from its centre where free sites
   near it are few. The stage stops after 10 such groups.

A group may sit in a routing channel, but not within 10 um of an SRAM's pin edge, and never in a macro halo. Each
spare pin sits under Metal2 tracks that no wire of the release takes, since the router holds those wires. Spares
other than those of step 1 keep 10 um from the cells of paths with less than 0.15 ns of setup slack, and 5 um from
their output wires and from the clock trunks (the nets with a non-default rule). A tie wire beside such a net adds
its coupling to that path, which cost up to 4 ps of setup in the first sitings (``runs/spares_1.rst``). A group's
cells also stay on the side of every such wire on which its first cell lies, unless no place on that side is free
within 80 um, because a tie wire that crosses one adds its crossing capacitance (1.5 ps on one path of the repaired
base, ``runs/spares_2.rst``). The flip-flops' places on the leaves are claimed before any other cell, and each tie
cell sits at the centre of the pins that it holds.

Clock leaves
~~~~~~~~~~~~

A used spare flip-flop hangs on a leaf of its clock by metal alone. A leaf qualifies when it is not behind a clock
gate, has fewer than 8 sinks, and its registers have at least 0.2 ns of setup and 0.1 ns of hold slack. The leaf
buffers are ``sg13g2_buf_4``, whose delay grows by 1.27 ps per fF at the slow corner at their load, so the 5 ps that
a leaf's sinks may move take 3.94 fF. The flip-flop's CLK pin takes 2.75 fF, which leaves 1.19 fF of wire, or
6.3 um at 0.189 fF/um. That is the longest stub, measured from the leaf's wires to the CLK pin.

Most leaves of the core clock are behind clock gates, and the capture banks in channels A and B have only gated
leaves, so not every group can have a qualifying leaf within its stub. The spare stage's record gives each group's
nearest qualifying leaf of ``clk`` and of ``clk_axi`` and its distance.

Using the spares
~~~~~~~~~~~~~~~~

A metal-only change follows these rules.

- Only spares are used. A gate takes its pins off the ties and joins the change's nets. Unused inputs of a used cell
  do not exist in a remap onto the mix, and the other spares stay as they are.
- A new register takes a spare flip-flop whose CLK pin lies within the stub of a qualifying leaf of its clock. It is
  threaded into a scan chain of that clock in front of the nearest flip-flop of the clock, with the nearest scan
  enable net that is under the fanout limit.
- A gate that reads nets of the release takes the free spare of its master nearest the centre of those nets' pins,
  and each net's pin nearest the spare, among the net and its equivalents with room under the fanout limit, so that
  a release net gains only a stub and the new nets carry the distance. Other gates sit at the centre of the pins
  that they connect.
- A new net longer than 300 um, or longer than 100 um with less than 1.0 ns of setup slack at its driver on
  estimated wires, is driven through a free spare buffer within 150 um of its driver, chosen near the driver and on
  the way to the loads. The nets with the least slack choose first.
- A hold miss takes a spare delay cell, and a new net over the antenna rule takes the free spare diode nearest its
  loads.
- Only nets whose pins change are routed, with every other wire held (``flow/hold_route.tcl``), together with the
  tie nets of spare groups whose pins' box covers a spare that the change takes, since their held wires may run over
  that spare's pins.

Release 2.2
-----------

Release 2.2 ships the lost-event interrupt of release 2.1 as a metal-only change. Each revision's base layers are
fixed first, as the cells of the repaired RTL's layout with spare groups added (see Spare cells), and the interrupt
then goes in by changing metal and vias only. The function, the RTL and testbench patches in ``eco/lostirq/``, the interface and
the tests stay as in release 2.1. Release 2.2 replaces release 2.1 as the block that ships, and release 2.1 rebuilds
from its own commit.

The spare stage (``make spares``, ``flow/spares.tcl``) runs on a copy of each revision's final database.
It sites and adds the groups, routes only their tie nets, and writes a record of the groups, their leaves and the
trial of the waiting change (``make spares-trial``). The metal-only stage (``make metal``, ``flow/metal_eco.tcl``)
runs on a copy of each revision's spare database. Its patch is release 2.1's as traced in the repaired netlist
(``eco/lostirq/patch_boundary.v``), remapped onto the spare mix by
``flow/spare_remap.sh`` and checked against the patched RTL's synthesis by ``flow/patch_cones.py``. The stage adds,
moves, resizes and removes no cell, fill and diodes included.

Both stages route in a session of their own, read from the edited design's DEF, in which every net that is not to
be routed is held as special wiring that the router cannot move (``flow/hold_route.tcl``). Held clock nets with a
non-default rule keep their wider spacing. The session stops with an error on any routing violation, on a listed
net that ends open and on any held net whose wiring changes, and the wires of the routed nets are then copied into
the database. The copy writes each wire's segments and vias in depth-first order from the net's driver, each starting
at a point that an earlier one reached: the extractor orders a wire by joining end points, and on the router's own
order it left a spare tie net whose four segment ends and a pin's via meet at one point in two pieces
(``flow/hold_lib.tcl``). The shapes stay as the router drew them.

The sign-off configurations are ``rxba_spares`` and ``rxba_eco_spares`` for the base layers, against the RTL and the
revisions' final databases, and ``rxba_metal`` and ``rxba_eco_metal`` for the metal-only ECO, against the patched RTL
and the spare databases, with ``base_layers`` frozen. All four have the limits of ``rxba`` and ``rxba_eco`` and hold
setup at the revision's recorded figure less 1 ps: +0.0943 ns at 138 MHz and +0.0613 ns at 143 MHz.

Budgets
-------

Port budgets are the shares of the clock period given below, counted from the mean clock arrival at the registers.
They are the figures at 143 MHz, so the same shares hold at 138 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Interface
     - Clock
     - Outside delay
     - At 143 MHz
   * - PHY link, input
     - ``clk``
     - 45.76%
     - 3.2 ns
   * - MPDU link, output
     - ``clk``
     - 40.04%
     - 2.8 ns
   * - Bitmap link, output
     - ``clk``
     - 50.05%
     - 3.5 ns
   * - AXI4-Lite, both ways, and ``irq``
     - ``clk_axi``
     - 45.04%
     - 6.3 ns

The PHY input therefore leaves 6.993 - 3.2 - 0.2 = 3.6 ns inside the block at 143 MHz, less derates, for the input
register alone. The bitmap output leaves 3.3 ns for the clock-to-output of the output register and the wire to the
pin.
