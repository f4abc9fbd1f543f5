Protocol models
===============

The scoreboard protocol is checked by two Murphi models in ``model/``. The message model follows the messages
between the front end, the scoreboard, the stream, the command transfer and the aging sweep, with every unit as a
state machine that treats a message it does not expect as an error. The pipeline model runs the update pipeline cycle
by cycle, with the cache entries, the write-back register, touched list, SRAM rows, window state, the aging sweep and
the posted ADD and DELETE, and only the stalls that the specification states. It follows the RTL. ``make model``
generates each verifier with Rumur (Debian package ``rumur``, installed by the target if missing), compiles it with
``cc -O2 -mcx16`` and runs it on 3 threads under a limit of 300 s (set ``MODEL_THREADS`` and ``MODEL_TIME_LIMIT`` to
change them, and ``MODEL_BUILD`` for another build folder). The target fails if a model finds an error or runs past
the limit. ``make model-bad`` runs the deliberately broken variants on one thread, so that each gives the same first
error and trace in every run, and fails if the checker does not report their faults. Neither target runs in CI.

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
     - At most one entry holds a row, and every cached row belongs to a valid agreement. An SRAM row of a cached
       agreement is written only by that entry's write-back. When an entry changes, its SRAM row is made undefined, so
       any later use of that stale row (fill, stream read, aging read, READ) is an error until the write-back restores
       it. Once a DELETE has written, no update may commit to its agreement, no stream may send it and no sweep step
       may advance it.
   * - Data
     - Every bitmap sent equals the reference window. The current copy of every agreement (entry if cached, else
       SRAM row) equals the reference in every state, age included. A failed FCS leaves the reference unchanged, so
       any visible change is caught. An ADD starts its agreement with an empty window at age 0. In the pipeline model
       the window prepared in cycle 5 must equal the reference at its commit, and an entry's window is undefined from
       its commit until it lands a cycle later, so a copy into the write-back or fill register in that cycle is an
       error.
   * - Order
     - No update commits in or after the cycle in which its stream reads its first bitmap. Every agreement touched
       by the PPDU is sent exactly once, and only touched agreements are sent. In the pipeline model, the most
       recently committed agreement is cached when the stream selects its first bitmap. Every lookup of one PPDU
       sees the agreement of an ADD or DELETE in the same state, from before the command or from after it. In the
       pipeline model an ADD or DELETE applies outside the quiet window only once a PPDU that started while it
       waited has begun its lookups.
   * - Deadlock and progress
     - The message model and the scripted pipeline run prove that the block can always return to quiet with no
       command left (Rumur ``liveness``). The free-running pipeline runs report as errors a lookup that would have to
       wait for the previous update (which covers a second update of one entry), a victim with an update in flight, a
       lookup or write-back that meets another SRAM request, a header that arrives while another waits, and a stream
       word with no bitmap ready. In the command runs, at most one PPDU that starts while an ADD or DELETE waits may
       begin its lookups before the command applies, and at most one PPDU may begin its lookups between a DELETE's
       boundary and its write. An ADD or DELETE that has decided and waits in the tail of a stream must apply in
       that cycle, because only late PPDUs can be open then.

Rumur's ``liveness`` property only asks that a state where it holds can be reached from every state. A path on which
no further PPDU arrives always reaches one, so that property cannot show that a command ends while PPDUs keep
arriving. The three bounds above are checked in every step, so they hold on every path, however closely the PPDUs
follow and however long a late PPDU runs.

Message model
-------------

``model/rxba_messages.m`` has one set of two ways, one cache entry and three keys (keys 0 and 1 are added at the
start). The front end sends PPDU start, lookup, verdict and PPDU end through a queue of one message. The verdict can
follow the PPDU end and the start of a late PPDU. The scoreboard serves lookup read, victim write-back, stream read,
command and aging through one arbiter in that order of priority. The command transfer is the four-phase level
handshake, with core reset and AXI reset possible in every state.

A READ runs at the command priority at any time. An ADD or DELETE reads its set at the same priority and decides its
result at once, because nothing but a command changes a valid bit. It then waits for a boundary: the scoreboard has
taken no lookup since the last PPDU start or end, the last lookup taken has read its set (in the RTL a lookup reads
in the cycle in which it is accepted), and the next message in the channel is not a lookup. The command applies at a
boundary in the quiet window, or once it has been overtaken, that is once the scoreboard has taken the first lookup
of a PPDU whose start it took while the command waited. In the quiet window no update is in flight, no PPDU that
makes lookups is open (though its start message may still wait in the channel), and the stream is idle, past its
last bitmap, or settling with nothing touched.

An ADD applies by writing its row at the command priority. A DELETE applies by arming its mask, which hides the
agreement from every later lookup. It then writes the row invalid and drops the entry, at the command priority, once
the stream is collecting with nothing touched and no update of the agreement is in flight. The sweep waits from the
read of an ADD or DELETE to its write.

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

A PPDU that starts in the settle cycles of a PPDU whose touched list is still empty is undecided. Its first header
comes at least 3 cycles after its start and waits for the stream decision. If the decision finds a stream, the PPDU
is late, the waiting header is dropped and a header that arrives in the decision cycle is ignored. Otherwise the
header is read in the decision cycle, and a header that follows within the 4-cycle lookup spacing waits for the
spacing. A verdict that comes while its lookup waits or has not yet reached cycle 6 is held for it, and a lookup
that finds nothing drops it. A PPDU can also end in the word that holds its last MPDU's header, when the PHY ends
the PPDU in that MPDU's TID word, and that MPDU then fails its FCS check.

The aging sweep is the RTL's: it reads a set, waits a cycle and decides in the next, and it reads the following set
in the decide cycle, a read that is wasted when the set needs an age write. The decision sees only the fills already
in flight from cycle 5. An age write waits while a lookup compares and takes the port only when it is free, and a
write-back, a command write, a compare or a fill of its row drops it. A sweep covers the sets in order and can start
in any idle cycle.

With ``COMMANDS`` set, a DELETE or an ADD of agreement A is posted in any cycle, once after each PPDU. The command
reads its set in the first cycle in which the port is free, decides two cycles later and then waits for a boundary.
A boundary is a cycle in which no header arrives or waits and none has arrived since the last PPDU start or end word
or the stream decision that found the PPDU late. The command applies at a boundary in the quiet window (``quiet``),
in which the stream is idle, in its tail or in settle and decision cycles with nothing touched, no PPDU that makes
lookups is open and no lookup waits or is in flight. An open late PPDU does not close the window, whatever MPDU it
carries. The command also applies at any boundary once ``overtaken`` or ``overtaken_held`` is set. The first header
of a PPDU that started while the command waited sets ``overtaken``, or ``overtaken_held`` when the header is held
for the stream decision. The decision clears ``overtaken_held`` when it finds the PPDU late, so a late PPDU never
keeps a waiting command from its boundary and never lets it apply in the middle of the stream. When the decision
finds the PPDU not late, the RTL moves the mark into ``overtaken``, where a later restart of the PPDU cannot clear
it. The model keeps it in ``overtaken_held`` until the command ends, which is the same as long as no restart comes.

- An ADD writes A's row, window state and empty bitmap rows in such a cycle, provided the write-back register holds
  zeros and no write-back or stream read takes the port. The register is loaded with zeros in every cycle of the ADD
  from its read on, except a compare cycle.
- A DELETE arms its mask in such a cycle. From two cycles later the compare no longer finds A. The DELETE then waits
  until no update of A is in cycle 5 or 6 and the stream is done (idle, or settling with nothing touched), and writes
  the row invalid and drops A's entry in a cycle with the port free. The mask stays set after the write, so a lookup
  read in the cycle before the write misses too.

The sweep does not use the port from the read of an ADD or DELETE to its write, as in the RTL (``command_active``).
A sweep step on an agreement deleted after the sweep read its set, or an age write to a row that is no longer valid,
is an error. In the command runs every PPDU's first header comes at least 3 cycles after its start, as from the
front end.

The SRAM port ranks requests as the arbiter does: lookup read, write-back, stream read, command, aging. A lookup or a
write-back that finds the port taken is an error, and the stream, the command and aging wait.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Run
     - Covers
     - Leaves out
   * - ``pipeline_free``
     - 2 entries, A and B in set 0 and C in set 1. Free traffic: agreement, distance, MPDU length, spacing, FCS
       verdict, PPDU end, late and undecided PPDUs, and a failing last MPDU in the end word.
     - Aging and commands.
   * - ``pipeline_aging``
     - The traffic of ``pipeline_free`` with the aging sweep over both sets.
     - Every MPDU sets bit 0 of its window (distance 0), because aging never reads a window and the window step never
       reads an age. No commands.
   * - ``pipeline_commands_free``
     - The traffic of ``pipeline_free`` at distance 0, long MPDUs, late and undecided PPDUs and end-word MPDUs
       included, with DELETE and ADD of A.
     - Aging and moving windows.
   * - ``pipeline_commands``
     - DELETE of A with the aging sweep over both sets, in short MPDUs at distance 0.
     - ADD, long MPDUs, late and undecided PPDUs and end-word MPDUs. ADD with aging is run in
       ``pipeline_commands_add``, and the rest with commands in ``pipeline_commands_free``.
   * - ``pipeline_commands_add``
     - The traffic and aging of ``pipeline_commands``, with A deleted at the start and ADDs of A.
     - DELETE, and the traffic that ``pipeline_commands`` leaves out.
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
  message model configuration. In the pipeline model they do, one operation in each of ``pipeline_commands`` and
  ``pipeline_commands_add``. Both operations with aging in one run passed the limit (see the results).
- In ``pipeline_free`` only agreement A moves its window or sends old MPDUs. B and C only set bit 0. The scripted run
  and the command runs only set bit 0. A PPDU that is late from its start carries no MPDUs in the pipeline model,
  and an undecided PPDU found late carries only the MPDU whose header came by the decision. The pipeline model has
  no READ command and no resets, and its commands touch agreement A only. The pipeline runs without commands let
  the first header of a PPDU that is not undecided follow its start in the next cycle, which is more traffic than
  the front end sends.
- A short MPDU's header comes in its last word. Only a failing MPDU can have its header in the PPDU's end word,
  because the TID word of an eligible MPDU comes at least one word before its last word. An undecided PPDU ends in
  its decision cycle at the earliest, and it carries at most one header before the decision, which is all that the
  front end's spacing allows.
- The pipeline model's stream has one tail cycle instead of four, the cycle after the last bitmap's fourth word, and
  a PPDU that starts in that cycle or later is not late. A DELETE that waits for the stream can therefore meet the
  next PPDU's lookups sooner than in the RTL.
- In these runs a DELETE always writes before any lookup that read after its boundary compares, except a lookup read
  in the cycle before the write. The mask therefore hides a lookup only after the write, and the case of a DELETE
  that waits with its mask set while the lookups of the next PPDU compare is not reached.
- The victim select takes the invalid entry first and then the least recently used entry. The RTL's exclusion of
  the entry of the latest listed commit is left out, because with 2 or more entries and at most 16 agreements that
  entry is the most recently used one.
- The touched list limit of 16, ``STREAM_OVERFLOW``, the drop counter of the lookup queue and the PPDU restart are
  not modelled, because no model reaches more touched agreements or lookups than they hold. The flush that a
  restart makes, which also clears the boundary flag and a held mark whose PPDU is still undecided, is therefore
not checked here. The command-gap cases ``restart0`` to ``restart3`` of the testbench cover it. In place
  of the queue of two entries, the pipeline model holds one waiting header, which is all that the stream decision
  and the lookup spacing after it need. The capture banks are modelled as one capture per reader, so the rule that
  no stream read follows a lookup read (assertion ``no_stream_read_after_lookup``) rests on the RTL assertion and
  the testbench.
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
#. Only a write-back from the owning entry writes the SRAM rows of a cached agreement. The model's DELETE drops the
   entry in the cycle in which it clears the valid bit. The RTL drops it one cycle later, from a register, when no
   lookup can find the agreement any more (the row is invalid and the mask still set) and an entry that a fill has
   just taken no longer matches, so the models leave that cycle out. ADD only writes a row whose valid bit is clear.
#. A READ of a cached agreement returns the entry. Only an uncached agreement is read from SRAM.
#. The verdict of the last MPDU can come after ``fe_ppdu_end`` and after a late PPDU's start. The prepared update
   waits in stage 6 for it, and the stream does not select anything before cycle 7 after the end word, which is
   after the last commit (cases C1 and C3).
#. The stream sends cached touched agreements first. The first bitmap is always cached, because the latest commit
   stays cached. Each uncached row is read into the stream buffer while the previous bitmap goes out, and the stream
   read ranks above commands and aging, so the stream has no gap.
#. A late PPDU makes no lookup at all, not only no update, so the stream's reads never wait for the port.
#. The first header of an undecided PPDU is read in the decision cycle, and a header that follows it within the
   lookup spacing waits for the spacing, so its update commits up to a cycle later than usual. It still commits
   before its own PPDU's stream decision only because an eligible MPDU's last word, and so the PPDU's end word, comes
   at least one word after its TID word. With a passing MPDU whose header is in the end word, the checker reports
   that update committing in the decision cycle ("update commits after its stream has started"), where the RTL's
   decision would clear the touched list over it.
#. With the front end's spacing, no lookup has to wait for the previous update, so a second update of one entry
   never waits either. This also holds for lookups held for a stream decision and for the spacing after it. The
   pipeline model holds that as an invariant, so the stall that the specification requires cannot be reached by a
   testbench.
#. An ADD writes, and a DELETE arms its mask, only at a boundary: after the last lookup of one PPDU and before the
   first header of the next, with no header queued. Every lookup of one PPDU then finds the agreement as it was
   before the command or as it is after it (case C15).
#. The command applies at a boundary in the quiet window, or at any boundary once a PPDU that started while it
   waited has begun its lookups. With the quiet window alone, a PPDU that starts within 3 idle cycles of a PPDU
   without a stream closes the window, and the command waits for as long as such PPDUs follow (case C14). With both,
   at most one PPDU that started while the command waited begins its lookups before the command applies.
#. The held first header of an undecided PPDU sets the boundary flag, and the flush that drops it when the decision
   finds the PPDU late clears the flag again. Without that, a waiting command waits until the late PPDU's end word,
   however long the PPDU runs (case C16). The held header overtakes the command only once its PPDU is found not
   late. A late PPDU that overtakes it lets the command apply at the first boundary after the flush, in the middle
   of the stream and outside the quiet window (case C17).
#. The mask reaches the compare two cycles after the arm, so a lookup read in the cycle before the boundary is
   spared. Such a lookup exists when a PPDU ends in its last MPDU's TID word, or when its last header waited for the
   lookup spacing (case C13).
#. The mask stays set after the DELETE's write until the response is taken, because a lookup that read the valid row
   in the cycle before the write compares after it (case C10).
#. A DELETE writes only when no update of its agreement is in flight and the stream is done. An update read before
   the boundary can still wait in cycle 6 for its verdict when the mask is set (case C12), and the stream of the
   PPDU before the boundary can still have to send the agreement (case C11). A stream that carries the agreement is
   therefore sent whole, and the DELETE writes before a second PPDU after its boundary begins its lookups.
#. An ADD writes the bitmap rows from the write-back register, so it writes only in a cycle where the register holds
   zeros. The register is loaded with zeros in every cycle from the command's read on, except a compare cycle, which
   loads a victim's window. Otherwise the new agreement starts with the window of the last victim (case C8).
#. The sweep does not use the port from the read of an ADD or DELETE to its write. A sweep that read a set while a
   DELETE waited would decide after the DELETE's write, on a row that is no longer valid, with an age that can be
   stale. Its write would land on that row, and the report of that step would name the deleted agreement, which the
   specification forbids (case C9).
#. The AXI side raises a request only when ``core_cmd_taken`` and ``core_cmd_done`` are both low, also right after
   an AXI reset (case C6). A request seen taken that then sees ``core_cmd_taken`` low without ``core_cmd_done`` ends
   with ABORTED.

Results
-------

The runs below are from ``make model`` (3 threads) and ``make model-bad`` (one thread) on the models as they stand in
``model/``.
The run time includes the liveness search where there is one. Times are wall-clock seconds as the check script
prints them, and they vary with the load on the machine. ``make model`` took 11 min 1 s in all and ``make
model-bad`` 5 min 10 s, most of the latter in generating and compiling the verifiers.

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
     - 2,766,612
     - 38
     -
   * - ``messages_commands``
     - no error found
     - 6,894,672
     - 97
     -
   * - ``pipeline_free``
     - no error found
     - 598,334
     - 25
     -
   * - ``pipeline_aging``
     - no error found
     - 3,917,076
     - 100
     -
   * - ``pipeline_commands_free``
     - no error found
     - 3,856,217
     - 97
     -
   * - ``pipeline_commands``
     - no error found
     - 3,662,384
     - 85
     -
   * - ``pipeline_commands_add``
     - no error found
     - 3,389,636
     - 83
     -
   * - ``pipeline_script``
     - no error found
     - 292,902
     - 25
     -
   * - ``bad_early_stream_messages``
     - error, as intended
     - 6,051
     - 0
     - update committed while the stream runs
   * - ``bad_apply_outside_boundary``
     - error, as intended
     - 35,269
     - 1
     - one PPDU sees an agreement both before and after its command
   * - ``bad_delete_during_update_messages``
     - error, as intended
     - 35,335
     - 0
     - update commits to a deleted agreement
   * - ``bad_victim_buffer``
     - error, as intended
     - 23,461
     - 2
     - fill uses a stale SRAM row
   * - ``bad_early_stream_pipeline``
     - error, as intended
     - 431
     - 0
     - update commits after its stream has started
   * - ``bad_late_writeback``
     - error, as intended
     - 11,840
     - 1
     - lookup read meets the victim write-back
   * - ``bad_flight_from_commit``
     - error, as intended
     - 77,874
     - 3
     - data invariant: a current copy differs from the reference
   * - ``bad_unemptied_register``
     - error, as intended
     - 621,396
     - 43
     - data invariant: a current copy differs from the reference
   * - ``bad_unheld_aging``
     - error, as intended
     - 1,258
     - 0
     - aging steps an agreement deleted after its read
   * - ``bad_add_outside_boundary``
     - error, as intended
     - 123,289
     - 8
     - one PPDU sees agreement A both before and after its command
   * - ``bad_delete_during_stream``
     - error, as intended
     - 14,091
     - 1
     - stream gap: no bitmap ready
   * - ``bad_delete_during_update``
     - error, as intended
     - 8,342
     - 0
     - update commits to a deleted agreement
   * - ``bad_undelayed_mask``
     - error, as intended
     - 13,998
     - 1
     - one PPDU sees agreement A both before and after its command
   * - ``bad_never_overtaken``
     - error, as intended
     - 8,291
     - 1
     - a second PPDU begins its lookups before the command applies
   * - ``bad_mask_dropped_at_write``
     - error, as intended
     - 14,676
     - 1
     - update commits to a deleted agreement
   * - ``bad_held_header_of_late_ppdu``
     - error, as intended
     - 48,451
     - 2
     - a command waits past the tail of the stream
   * - ``bad_held_header_overtakes``
     - error, as intended
     - 18,095
     - 1
     - a command applies outside the quiet window before a later PPDU has begun its lookups

The faults of the message model are: 1 the stream starts at the PPDU end, 2 an ADD or DELETE applies outside a
boundary, 3 a DELETE writes while an update of its agreement is in flight. Those of the pipeline model are: 1 to 4 as
in the cases C2, C3, C7 and C5, 5 an ADD writes from a register that was not emptied, 6 the sweep uses the port while
a command is active, 7 an ADD writes in any free cycle after its decision, 8 a DELETE writes before the stream is
done, 9 a DELETE writes while an update of A is in flight, 10 the mask reaches the compare in the cycle after the arm,
11 ``overtaken`` is never set, 12 the mask is dropped with the DELETE's write, 13 the held first header of a PPDU
found late keeps the boundary closed until that PPDU's end word and sets ``overtaken``, 14 a held first header sets
``overtaken`` while the flush still clears the boundary flag.

DELETE and ADD with aging in one run (the configuration of ``pipeline_commands`` with both operations, run once with
a limit of 900 s) found no error in 17,176,270 states but took 419 s on 3 threads, past the limit, so that
configuration is run as ``pipeline_commands`` and ``pipeline_commands_add``. ``pipeline_aging`` and ``pipeline_commands_free`` are the closest to the limit. Cut their
traffic before you add anything to them.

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
       the old result as the new one's (message model, rule 20 left out).
     - Post an ADD, assert ``axi_rst_n`` for the minimum length in the cycle after the core takes it, then post a
       new ADD in the first cycle allowed. The second command's status must be its own result, and the first
       command's result must not appear.
   * - C7
     - The victim is written back from its entry in cycle 6 instead of from the write-back register in cycle 5, and
       meets the next lookup read (``bad_late_writeback``).
     - The traffic of C2 with the final MPDU 4 words after the previous one. The window of A must hold the bits of
       both A updates.
   * - C8
     - An ADD writes the bitmap rows from a write-back register that still holds the window of the last victim, and
       the new agreement starts with that window (``bad_unemptied_register``).
     - DELETE of one agreement, then a PPDU whose last MPDU misses and evicts an agreement with bits set, with an ADD
       of the deleted agreement taken in the cycles of that miss. The added agreement's first bitmap must hold only
       the bits of its own MPDUs.
   * - C9
     - The sweep reads A's set while a DELETE of A waits to write and decides in the DELETE's write cycle, on a row
       that is no longer valid. The timeout report of that step would name the deleted agreement
       (``bad_unheld_aging``).
     - Agreements whose SRAM row holds age 1 and whose cache entry holds age 0, with ``AGE_LIMIT`` 2, each deleted
       by a DELETE written at offsets that step through about 14 cycles around the sweep's read of its set, then
       added again into the same row. No report may name a deleted agreement, and a READ after the ADD must give
       age 0. The last phase of the aging run sends this traffic.
   * - C10
     - A DELETE of A arms in the start cycle of a PPDU whose first MPDU is of A. That lookup reads the valid row in
       the cycle before the DELETE's write, and with the mask dropped at the write it finds A and commits to the
       deleted agreement (``bad_mask_dropped_at_write``).
     - After an idle gap, post a DELETE of a cached agreement so that the core takes it 4 cycles before a PPDU's
       start word and arms it in the start cycle, with that agreement's TID 3 cycles after the start and further
       short MPDUs of it at the minimum spacing, FCS pass. None of them may update the agreement, and no stream may
       carry it. Repeat with an ADD of a new agreement, whose MPDUs in that PPDU must all update it.
   * - C11
     - A DELETE of A is overtaken by a PPDU that carries A and arms at the boundary after it. It writes before the
       stream of that PPDU is done and drops A's entry, so the stream finds no bitmap for A
       (``bad_delete_during_stream``).
     - The command-gap cases ``next0_delete`` to ``next3_delete`` send this traffic: the DELETE posted during a PPDU
       without a stream, the next PPDU 0 to 3 idle cycles later with a passing MPDU of the deleted agreement, whose
       stream must carry it.
   * - C12
     - The same PPDU with its MPDU of A ending in the end word. Its verdict comes 4 cycles after the end word, so the
       update still waits in cycle 6 when the mask is set, and a DELETE that ignores it writes before the update
       commits (``bad_delete_during_update``, ``bad_delete_during_update_messages``).
     - The traffic of C11, with the MPDU of the deleted agreement ending in the PPDU's end word, as the command-gap
       cases send it.
   * - C13
     - A DELETE is overtaken by a PPDU with two MPDUs of A, the second in the end word. The second lookup reads in the
       end word's cycle, and a mask that reaches the compare a cycle after the arm hides it, while the first found A
       (``bad_undelayed_mask``).
     - A first PPDU whose MPDU fails its FCS, with the DELETE taken during it, and a second PPDU 0 idle cycles later
       with two minimum MPDUs of the deleted agreement, FCS pass, the second ending in the end word. The first lookup
       waits for the stream decision, and the second waits for the lookup spacing and reads in the end word's cycle.
       Both bits must be in the second PPDU's stream.
   * - C14
     - With ``overtaken`` never set, a DELETE posted in the start cycle of a PPDU whose only MPDU fails waits for the
       quiet window. A next PPDU that starts one idle cycle after the end word opens before the last update of the
       first has retired, so the window never comes, and its first header arrives while the DELETE still waits
       (``bad_never_overtaken``).
     - The command-gap cases ``idle0_*`` to ``idle3_*`` send this traffic: PPDUs without a stream, 0 to 3 idle cycles
       apart, with the command taken during the first. It must apply at the boundary after the second.
   * - C15
     - An ADD of A, taken while a PPDU with MPDUs of A runs, writes between two of its lookups of A, so that the first
       finds no agreement and the later ones update the new one (``bad_add_outside_boundary``,
       ``bad_apply_outside_boundary``).
     - One PPDU with three short MPDUs of a deleted agreement at the minimum spacing, FCS pass, with an ADD of it
       taken between the first two. None of them may update it and the PPDU has no stream, and the MPDUs of the next
       PPDU must update it.
   * - C16
     - A PPDU with one passing short MPDU of A, whose update commits in its settle cycles, and a next PPDU that starts
       in the following cycle with a short MPDU of A 3 cycles later. That PPDU is undecided, its header is held and
       a DELETE is posted in the same cycle. The decision finds a stream, so the PPDU is late, but the held header
       keeps the boundary closed, and the DELETE still waits in the tail of the stream
       (``bad_held_header_of_late_ppdu``).
     - The command-gap cases ``late20_*`` to ``late60_*`` send this traffic, with the command taken during the first
       PPDU and a late PPDU of 32 words. The command must end within the bounds of the interface after the first
       PPDU's last bitmap word, long before the late PPDU's end word.
   * - C17
     - The PPDUs of C16, with the DELETE posted in the start cycle of the second PPDU. Its held header sets
       ``overtaken``, and once the decision finds the PPDU late and opens the boundary, the DELETE arms in the second
       word of the stream (``bad_held_header_overtakes``).
     - The cases ``late20_add`` to ``late60_add``, in which the ADD must end no earlier than the first word of the
       stream's last bitmap.

C10, C13 and C15 have no bench run yet. The traffic above is what those runs need.
