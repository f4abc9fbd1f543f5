Protocol models
===============

The scoreboard protocol is checked by two Murphi models in ``model/`` before its RTL is written. The message model
follows the messages between the front end, the scoreboard, the stream, the command transfer and the aging sweep,
with every unit as a state machine that treats a message it does not expect as an error. The pipeline model runs the
update pipeline cycle by cycle, with the cache entries, the write-back register, touched list, SRAM rows, window state
and the aging sweep, and only the stalls that the specification states. It follows the frozen RTL. ``make model``
generates each verifier with Rumur (Debian package ``rumur``, installed by the target if missing), compiles it with
``cc -O2 -mcx16`` and runs it on one thread under a limit of 300 s (set ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT``
to change them, and ``MODEL_BUILD`` for another build folder). The target fails if a model finds an error or runs
past the limit. ``make model-bad`` runs the deliberately broken variants and fails if the checker does not report
their faults. Neither target runs in CI.

What the models check
---------------------

Both models keep a reference window for every agreement, advanced by each update that passes its FCS check in the
order of arrival, and compare against it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - How it is checked
   * - Ownership
     - At most one entry holds a row. An SRAM row of a cached agreement is written only by that entry's write-back.
       When an entry changes, its SRAM row is made undefined, so any later use of that stale row (fill, stream read,
       aging read, READ) is an error until the write-back restores it.
   * - Data
     - Every bitmap sent equals the reference window. The current copy of every agreement (entry if cached, else
       SRAM row) equals the reference in every state, age included. A failed FCS leaves the reference unchanged, so
       any visible change is caught. In the pipeline model the window prepared in cycle 5 must equal the reference
       at its commit, and an entry's window is undefined from its commit until it lands a cycle later, so a copy
       into the write-back or fill register in that cycle is an error.
   * - Order
     - No update commits in or after the cycle in which its stream reads its first bitmap. Every agreement touched
       by the PPDU is sent exactly once, and only touched agreements are sent. In the pipeline model, the most
       recently committed agreement is cached when the stream selects its first bitmap.
   * - Deadlock
     - The message model and the scripted pipeline run prove that the block can always return to quiet (Rumur
       ``liveness``). The free-running pipeline runs report as errors a lookup that would have to wait for the
       previous update (which covers a second update of one entry), a victim with an update in flight, a lookup or
       command that meets another SRAM request, a header that arrives while another waits, and a stream word with no
       bitmap ready.

Message model
-------------

``model/rxba_messages.m`` has one set of two ways, one cache entry and three keys (keys 0 and 1 are added at the
start). The front end sends PPDU start, lookup, verdict and PPDU end through a queue of one message. The verdict can
follow the PPDU end and the start of a late PPDU. The scoreboard serves lookup read, victim write-back, stream read,
command and aging through one arbiter in that order of priority. The command transfer is the four-phase level
handshake, with core reset and AXI reset possible in every state.

An ADD or DELETE runs only in the command window. No update may be in flight and no PPDU that makes lookups may be
open, though the start message of one may still wait in the channel, which stands for the cycle of the PPDU start.
The stream must be idle, past its last bitmap, or settling with nothing touched. A command runs in one step here, so
the delay that it can give a PPDU's first lookup is checked only in the pipeline model.

It runs in two configurations. ``messages_traffic`` has the aging sweep and READ commands at any time.
``messages_commands`` has ADD, DELETE and READ on keys 0 and 2 and no aging. Both have traffic, the stream and both
resets.

Pipeline model
--------------

``model/rxba_pipeline.m`` advances all stages in one step per clock cycle, numbered as in the bitmap path table. A
lookup takes the SRAM port in cycle 2 with its header, and its row is captured in cycle 3. In cycle 4 it compares
against the entries, with the victim select taken in cycle 3, and a miss copies the victim's window into the
write-back register. In cycle 5 the update is in flight on its entry, the window step runs on the start registered
at the compare and on the bitmap row or the hit entry's window, and the victim is written back, its window from the
register and its start and age from the entry. The update commits in cycle 6 or later, once its verdict is there,
and its window lands in the entry in the next cycle, where the stream takes it from the shifter. Every decision in a
cycle reads the registers as they were at the start of the cycle. The next header comes at least 4 cycles after the
previous last word. The stream selects its first bitmap and reads its first uncached row in cycle 7 after the PPDU
end word, takes 4 cycles for each bitmap, and reads the next uncached row into the stream buffer while the previous
bitmap goes out.

The aging sweep is the RTL's: it reads a set, waits a cycle and decides in the next, and it reads the following set
in the decide cycle, a read that is wasted when the set needs an age write. The decision sees only the fills already
in flight from cycle 5. An age write waits while a lookup compares and takes the port only when it is free, and a
write-back, a command write, a compare or a fill of its row drops it. A sweep covers the sets in order and can start
in any idle cycle.

With ``COMMANDS`` set, a DELETE or an ADD of agreement A can start once after each PPDU, in any cycle of the command
window (``command_window``). The update pipeline must be empty, no header may be waiting, and no PPDU may be open
unless it is late. The stream must be idle, in its tail, or in settle and decision cycles while the touched list is
empty. The cycle of a PPDU start belongs to the window, and a PPDU can start while a command runs. In these runs a
PPDU's first header comes at least 3 cycles after its start, as from the front end, so it can arrive in the command's
write cycle at the earliest. A header that arrives while the command holds the memories waits one cycle, the headers
after it wait for the 4-cycle lookup spacing, and a verdict that comes while its update is still in cycle 5 is held
for it. The command reads, decides and writes in 4 cycles as ``rxba_config`` does, empties the write-back register
while it holds the memories, and an ADD writes A's bitmap rows from that register. The sweep does not use the port
from the read of an ADD or DELETE to its write, as in the RTL (``command_exclusive``). A sweep step on an agreement
deleted after the sweep read its set, or an age write to a row that is no longer valid, is an error.

The SRAM port ranks requests as the arbiter does: lookup read, write-back, stream read, command, aging. A lookup, a
write-back or a command that finds the port taken is an error, and the stream and aging wait.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Run
     - Covers
     - Leaves out
   * - ``pipeline_free``
     - 2 entries, A and B in set 0 and C in set 1. Free traffic: agreement, distance, MPDU length, spacing, FCS
       verdict, PPDU end and late PPDUs.
     - Aging and commands.
   * - ``pipeline_aging``
     - The traffic of ``pipeline_free`` with the aging sweep over both sets.
     - Every MPDU sets bit 0 of its window (distance 0), because aging never reads a window and the window step never
       reads an age. No commands.
   * - ``pipeline_commands_free``
     - The traffic of ``pipeline_free``, late PPDUs and long MPDUs included, with DELETE and ADD of A in the command
       window.
     - Aging.
   * - ``pipeline_commands``
     - The traffic and aging of ``pipeline_aging`` with DELETE and ADD of A in the command window.
     - Long MPDUs and late PPDUs. Both are covered with commands in ``pipeline_commands_free`` and with aging in
       ``pipeline_aging``.
   * - ``pipeline_script``
     - 4 entries and agreements A to E in three sets, with A, B, C, D, E, A in one PPDU, free length, spacing and
       verdicts, and the aging sweep. E evicts A, the final A misses and evicts B, and the stream then sends B from
       its SRAM row. Liveness is proved here.
     - Moving windows and commands.

What the reduction leaves out
-----------------------------

- Windows are 2 bits and sequence numbers are counted modulo 4. An MPDU is old at distance 3, not from half the
  sequence space, so the three cases of the window update (set, move forward, old) can all occur. Every window is
  stored relative to its own start, because no rule compares the starts of two agreements. The window step is one
  function of the registered start and the sequence number, so the coarse and fine shift stages are not modelled
  apart.
- Ages count 0 and 1. The timeout queue, ``AGE_LIMIT``, ``AGE_TICK`` and the report are not modelled, and a sweep
  can start in any idle cycle, also right after the previous one.
- The message model has one cache entry, so the LRU order is checked only in the pipeline model. Its lookups use
  distances 0 and 2 only (set and move forward, no old MPDU), commands never touch key 1, and the AXI side sees
  ``core_cmd_taken`` in the same step as the core takes the command. Aging and ADD or DELETE never run in the same
  message model configuration. In the pipeline model they do, in ``pipeline_commands``.
- In ``pipeline_free`` only agreement A moves its window or sends old MPDUs. B and C only set bit 0. The scripted run
  only sets bit 0. Late PPDUs carry no MPDUs in the pipeline model. The pipeline model has no READ command and no
  resets, and its commands touch agreement A only. The pipeline runs without commands let a PPDU's first header
  follow its start in the next cycle, which is more traffic than the front end sends.
- The pipeline model has no undecided PPDU. A PPDU that starts in the settle cycles is late and carries no MPDUs, so
  a command started in those cycles never meets the held headers of a PPDU that the decision finds not late.
- The pipeline model's stream has one tail cycle instead of four, the cycle after the last bitmap's fourth word, and
  a PPDU that starts after that cycle is not late. A command in the tail can therefore be followed by a PPDU with
  lookups sooner than in the RTL.
- The victim select takes the invalid entry first and then the least recently used entry. The RTL's exclusion of
  the entry of the latest listed commit is left out, because with 2 or more entries and at most 16 agreements that
  entry is the most recently used one.
- The touched list limit of 16, ``STREAM_OVERFLOW``, the drop counter of the lookup queue and the PPDU restart are
  not modelled, because no model reaches more touched agreements or lookups than they hold. In place of the queue of
  two entries, the pipeline model holds one waiting header, which is all that a command's delay needs. The capture
  banks are modelled as one capture per reader, so the rule that no stream read follows a lookup read (assertion
  ``no_stream_read_after_lookup``) rests on the RTL assertion and the testbench.
- The initialization sweep is one step, and the stream's 64-bit words exist only in the pipeline model.

Rules for the RTL
-----------------

The models hold only with these rules. Each one is a decision that the specification left open or stated loosely.

#. An agreement enters the touched list when an update that passed its FCS commits, written by the commit in the
   same cycle. An MPDU that fails its FCS touches nothing.
#. The fill data of a miss is the lookup read of cycle 2, captured in cycle 3. The row is never read again for that
   update.
#. The victim is an invalid entry if there is one, else the least recently used entry, selected in cycle 3. Its
   window is copied into the write-back register at the compare in cycle 4 and written from there in cycle 5, with
   its start and age read from the entry in cycle 5. No window lands in an entry in cycle 4 or 5 of a lookup,
   because the previous update commits by cycle 2, so the copy equals the entry. The victim stays valid and
   unchanged until the fill commits. If the FCS fails, it stays cached, clean. A write-back in cycle 6 meets the
   next lookup read (case C7).
#. An update is in flight on the entry that it hits or on the victim that it refills, from cycle 5 to the commit or
   drop. Aging skips that entry in both cases. Skipping only a hit entry loses an age step (case C4), and so does
   marking the entry only from cycle 6, because the write-back of cycle 5 then misses an aging step of that cycle
   (case C5). No aging decision falls in a compare cycle, because both come two cycles after their own read and the
   port serves one read a cycle.
#. Aging of an uncached row decides on the window state read two cycles before and writes the age field in a later
   port cycle. The decision skips a row with a fill in flight from cycle 5. The write waits while any lookup
   compares, and it is dropped if a compare finds the row, a fill of the row is in flight or commits, or a write-back
   or command writes the row. An age write in the capture cycle of a lookup of the same row is harmless, because a
   committed fill clears the age and a failed one leaves the row as written.
#. Only a write-back from the owning entry writes the SRAM rows of a cached agreement. DELETE drops the entry before
   it clears the valid bit, and ADD only writes a row whose valid bit is clear.
#. A READ of a cached agreement returns the entry. Only an uncached agreement is read from SRAM.
#. The verdict of the last MPDU can come after ``fe_ppdu_end`` and after a late PPDU's start. The prepared update
   waits in stage 6 for it, and the stream does not select anything before cycle 7 after the end word, which is
   after the last commit (cases C1 and C3).
#. The stream sends cached touched agreements first. The first bitmap is always cached, because the latest commit
   stays cached. Each uncached row is read into the stream buffer while the previous bitmap goes out, and the stream
   read ranks above commands and aging, so the stream has no gap.
#. A late PPDU makes no lookup at all, not only no update, so the stream's reads never wait for the port.
#. ADD and DELETE start only in the command window. No lookup may wait or be in flight, no PPDU that makes lookups
   may be open, and the stream must be idle, in its tail, or in settle and decision cycles with an empty touched
   list. A late PPDU may be open, and a PPDU may start in the same cycle. That PPDU's first header can then come
   while the command writes, so its lookup waits one cycle and the lookups after it wait for the 4-cycle spacing
   (case C10). The verdict of a short MPDU then comes while its update is in cycle 5, and it is held for that
   update. A command in the settle cycles of a PPDU that touched an agreement can drop the entry that the stream is
   about to send (case C11).
#. The AXI side raises a request only when ``core_cmd_taken`` and ``core_cmd_done`` are both low, also right after
   an AXI reset (case C6). A request seen taken that then sees ``core_cmd_taken`` low without ``core_cmd_done`` ends
   with ABORTED.
#. With the front end's spacing, no lookup has to wait for the previous update, so a second update of one entry
   never waits either. This also holds for lookups that a command has delayed by one cycle. The pipeline model
   holds that as an invariant, so the stall that the specification requires cannot be reached by a testbench.
#. An ADD writes the bitmap rows from the write-back register, so the register must be emptied while an ADD or
   DELETE holds the memories. Otherwise the new agreement starts with the window of the last victim (case C8).
#. The sweep does not use the port from the read of an ADD or DELETE to its write. A sweep that read a set in the
   access or decide cycle of a DELETE would decide on a row that is no longer valid, with an age that can be stale.
   Its write would land on that row, and the report of that step would name the deleted agreement, which the
   specification forbids (case C9). The pipeline model holds the sweep for those cycles as the RTL does, and treats a
   step or an age write of a deleted agreement as an error (``bad_unheld_aging``).

Results
-------

The runs below are from ``make model`` and ``make model-bad`` on the model of this commit's RTL, each verifier on
one thread. The run time includes the liveness search where there is one. Times are wall-clock seconds as the check
script prints them, and they vary with the load on the machine.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 12 20

   * - Run
     - Verdict
     - States
     - Time (s)
     - Error reported
   * - ``messages_traffic``
     - no error found
     - 2,710,316
     - 65
     -
   * - ``messages_commands``
     - no error found
     - 3,098,952
     - 72
     -
   * - ``pipeline_free``
     - no error found
     - 232,612
     - 18
     -
   * - ``pipeline_aging``
     - no error found
     - 1,792,100
     - 99
     -
   * - ``pipeline_commands_free``
     - no error found
     - 948,406
     - 71
     -
   * - ``pipeline_commands``
     - no error found
     - 3,838,152
     - 196
     -
   * - ``pipeline_script``
     - no error found
     - 292,902
     - 32
     -
   * - ``bad_early_stream_messages``
     - error, as intended
     - 5,906
     - 0
     - update committed while the stream runs
   * - ``bad_victim_buffer``
     - error, as intended
     - 16,561
     - 1
     - fill uses a stale SRAM row
   * - ``bad_early_stream_pipeline``
     - error, as intended
     - 375
     - 0
     - update commits after its stream has started
   * - ``bad_late_writeback``
     - error, as intended
     - 8,793
     - 1
     - lookup read meets the victim write-back
   * - ``bad_flight_from_commit``
     - error, as intended
     - 52,009
     - 2
     - data invariant: a current copy differs from the reference
   * - ``bad_unemptied_register``
     - error, as intended
     - 80,977
     - 3
     - data invariant: a current copy differs from the reference
   * - ``bad_unheld_aging``
     - error, as intended
     - 160
     - 0
     - aging steps an agreement deleted after its read
   * - ``bad_unheld_lookup``
     - error, as intended
     - 71
     - 0
     - command meets a lookup, write-back or stream read
   * - ``bad_settle_command``
     - error, as intended
     - 5,443
     - 1
     - stream gap: no bitmap ready

The command window changed the state counts of the runs with ADD and DELETE only. Both were run with the earlier
rule and with the command window on the same machine.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Earlier rule
     - Command window
   * - ``messages_commands``
     - 3,087,510 states, 71 s
     - 3,098,952 states, 72 s
   * - ``pipeline_commands``
     - 1,368,594 states, 63 s
     - 3,838,152 states, 196 s

``pipeline_commands`` is now the closest to the limit, because commands start in more cycles and PPDUs start while
they run. Cut its traffic before you add anything to it. With the earlier rule, aging with moving windows in one run
passed 3.5 million states in 400 s without finishing, and commands with aging, long MPDUs and late PPDUs passed 4.9
million in 7 minutes, which is why the runs are split as above.

Counterexamples and the bench runs that cover them
--------------------------------------------------

Each case below was reported by a checker, either in a broken variant kept for ``make model-bad`` or while a rule
above was left out. The spacing is the minimum unless stated: the next MPDU's TID 4 words after the previous MPDU's
last word. Scale the agreement count to ``CACHE_ENTRIES`` where a case says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Case
     - Fault shown
     - Traffic for the bench run
   * - C1
     - The stream starts at the PPDU end, before the last update settles (``bad_early_stream_messages``).
     - One PPDU with one short MPDU of an uncached agreement whose header ends in the PPDU's last word, FCS pass.
       Check that the stream carries the agreement with its bit set, with the first word 9 cycles after the end word.
   * - C2
     - The victim is written back through a buffer in the next lookup's read cycle, review finding R2
       (``bad_victim_buffer``).
     - One PPDU with ``CACHE_ENTRIES`` + 1 distinct agreements and then the first again, as short MPDUs at the
       minimum spacing (with 4 entries A, B, C, D, E, A). The miss of E evicts A, and the final A reads A's row in
       the cycle after that write-back. Run it with the final FCS passing and failing, and check that the window of A
       holds the bits of both A updates.
   * - C3
     - The stream selects its first bitmap in cycle 4 instead of 7 (``bad_early_stream_pipeline``).
     - One PPDU with two short MPDUs of one agreement at the minimum spacing, FCS pass, and the PPDU end word one word
       after the second MPDU's last word. The streamed window must hold both bits.
   * - C4
     - Aging advances the victim entry after its write-back, and the fill then replaces the entry, so the age step
       is lost (message model, rule 4 left out).
     - Agreements A and B in one set, one PPDU with A then B, FCS pass, with ``AGE_TICK`` set so that a sweep
       reaches A during B's miss. A must be reported after exactly ``AGE_LIMIT`` sweeps without an update.
   * - C5
     - The same fault in the pipeline. With the entry in flight only from cycle 6, the sweep decides in cycle 5 of
       a miss and advances the victim, the write-back of that cycle takes the old age, and the fill then replaces
       the entry, so the age step is lost (``bad_flight_from_commit``).
     - With 4 entries A, B, C, D and then a short MPDU of E that evicts A, with aging running at a tick of 1. Check
       A's age and timeout report as in C4.
   * - C6
     - After an AXI reset, the AXI side posts a new command while the core still runs the old one, and would take
       the old result as the new one's (message model, rule 12 left out).
     - Post an ADD, assert ``axi_rst_n`` for the minimum length in the cycle after the core takes it, then post a
       new ADD in the first cycle allowed. The second command's status must be its own result, and the first
       command's result must not appear.
   * - C7
     - The victim is written back from its entry in cycle 6 instead of from the write-back register in cycle 5, and
       meets the next lookup read (``bad_late_writeback``).
     - The traffic of C2 with the final MPDU 4 words after the previous one. The window of A must hold the bits of
       both A updates.
   * - C8
     - An ADD writes the bitmap rows from a write-back register that was not emptied, and the new agreement starts
       with the last victim's window (``bad_unemptied_register``).
     - One PPDU whose last miss evicts an agreement with bits set, then DELETE and ADD of another agreement. Its first
       bitmap must hold only the bits of its own MPDUs.
   * - C9
     - The sweep reads A's set in the access cycle of a DELETE of A and decides after the DELETE has dropped A's
       entry, on a stale age. The timeout report of that step names the deleted agreement (``bad_unheld_aging``).
     - Agreements whose SRAM row holds age 1 and whose cache entry holds age 0, with ``AGE_LIMIT`` 2, each deleted
       by a DELETE written at offsets that step through about 14 cycles around the sweep's read of its set, then
       added again into the same row. No report may name a deleted agreement, and a READ after the ADD must give
       age 0. The RTL holds the sweep from the DELETE's read to its write (assertion ``memories_held_by_command``).
       The aging run's C9 phase fails five times on the RTL without that wait, and passes with it.
   * - C10
     - A DELETE of A starts in the cycle of a PPDU start, and the PPDU's first lookup (a short MPDU of A, 3 cycles
       after the start) is read in the DELETE's write cycle instead of waiting a cycle (``bad_unheld_lookup``).
     - After an idle gap, post an ADD of a new agreement so that the core takes it in the cycle of a PPDU start,
       with that agreement's TID 3 cycles after the start and further short MPDUs of it at the minimum spacing, FCS
       pass and fail. The stream must carry the new agreement with the bits of every passing MPDU. Repeat with a
       DELETE of a cached agreement that the PPDU carries, none of whose MPDUs may then update it.
   * - C11
     - A DELETE of A starts in a settle cycle after A's update has committed and drops A's entry, so the stream finds
       no bitmap for A (``bad_settle_command``).
     - One PPDU with one passing short MPDU of A, with a DELETE of A posted to reach the core in the settle cycles.
       The DELETE must wait for the stream's tail, and the stream must carry A with its bit set.

C10 and C11 have no bench run yet. The traffic above is what those runs need.
