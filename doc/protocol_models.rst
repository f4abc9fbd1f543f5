Protocol models
===============

The scoreboard protocol is checked by two Murphi models in ``model/`` before its RTL is written. The message model
follows the messages between the front end, the scoreboard, the stream, the command transfer and the aging sweep,
with every unit as a state machine that treats a message it does not expect as an error. The pipeline model runs the
update pipeline cycle by cycle, with the cache entries, touched list, SRAM rows and window state, and only the stalls
that the specification states. ``make model`` generates each verifier with Rumur (Debian package ``rumur``, installed
by the target if missing), compiles it with ``cc -O2 -mcx16`` and runs it on 2 threads under a limit of 300 s. The
target fails if a model finds an error or runs past the limit. ``make model-bad`` runs the deliberately broken
variants and fails if the checker does not report their faults. Neither target runs in CI.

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
       any visible change is caught.
   * - Order
     - No update commits after its stream has started. Every agreement touched by the PPDU is sent exactly once,
       and only touched agreements are sent. In the pipeline model, the most recently committed agreement is cached
       when the stream selects its first bitmap.
   * - Deadlock
     - The message model and the scripted pipeline run prove that the block can always return to quiet (Rumur
       ``liveness``). The free-running pipeline run reports a stall of a second update, a miss with no victim and a
       stream word with no bitmap ready as errors.

Message model
-------------

``model/rxba_messages.m`` has one set of two ways, one cache entry and three keys (keys 0 and 1 are added at the
start). The front end sends PPDU start, lookup, verdict and PPDU end through a queue of one message. The verdict can
follow the PPDU end and the start of a late PPDU. The scoreboard serves lookup read, victim write-back, stream read,
command and aging through one arbiter in that order of priority. The command transfer is the four-phase level
handshake, with core reset and AXI reset possible in every state.

It runs in two configurations. ``messages_traffic`` has the aging sweep and READ commands at any time.
``messages_commands`` has ADD, DELETE and READ on keys 0 and 2 and no aging. Both have traffic, the stream and both
resets.

Pipeline model
--------------

``model/rxba_pipeline.m`` advances all stages in one step per clock cycle, in stage-2 time of the front end (a word's
header fields are in stage 2 in cycle 2 of the bitmap path table). A lookup reads the SRAMs in cycle 3, compares and
picks an entry in cycle 4, writes back a victim in cycle 5 and commits in cycle 6 once its verdict, registered 4
cycles after the MPDU's last word, is there. A long MPDU holds its update in stage 6. The next header comes at least
4 cycles after the previous last word. The stream selects its first bitmap and reads its first uncached row in cycle 7
after the PPDU end word, takes 4 cycles for each bitmap, and reads the next uncached row into the stream buffer while
the previous bitmap goes out. Aging may visit any row in any cycle that the port allows.

``pipeline_free`` has 2 entries and agreements A and B in set 0 and C in set 1, with free traffic (agreement, MPDU
length, spacing, FCS verdict, PPDU end, late PPDUs). ``pipeline_script`` has 4 entries and agreements A to E in three
sets, and sends A, B, C, D, E, A in one PPDU with free length, spacing and verdicts. E evicts A, the final A misses
and evicts B, and the stream then sends B from its SRAM row.

What the reduction leaves out
-----------------------------

- Windows are 2 bits and sequence numbers are counted modulo 4. An MPDU is old at distance 3, not from half the
  sequence space, so the three cases of the window update (set, move forward, old) can all occur. Every window is
  stored relative to its own start, because no rule compares the starts of two agreements.
- Ages count 0 and 1. The timeout queue, ``AGE_LIMIT`` and the report are not modelled.
- The message model has one cache entry, so the LRU order is checked only in the pipeline model. Its lookups use
  distances 0 and 2 only (set and move forward, no old MPDU), commands never touch key 1, and the AXI side sees
  ``core_cmd_taken`` in the same step as the core takes the command. Aging and ADD or DELETE never run in the same
  configuration, so an aging write that meets a command on the same row is covered only by rule 5, not by a run.
- In the free-running pipeline, only agreement A moves its window or sends old MPDUs. B and C only set bit 0. The
  scripted run only sets bit 0. Late PPDUs carry no MPDUs in the pipeline model. Neither pipeline run has commands
  or resets.
- The touched list limit of 16, ``STREAM_OVERFLOW``, the lookup queue of two entries and its drop counter are not
  modelled, because no model reaches more touched agreements or lookups than they hold.
- The initialization sweep is one step, and the stream's 64-bit words exist only in the pipeline model.

Rules for the RTL
-----------------

The models hold only with these rules. Each one is a decision that the specification left open or stated loosely.

#. An agreement enters the touched list when an update that passed its FCS commits, written by the commit in the
   same cycle. An MPDU that fails its FCS touches nothing.
#. The fill data of a miss is the lookup read of cycle 3. The row is never read again for that update.
#. The victim is an invalid entry if there is one, else the least recently used entry with no update in flight. It
   is written back from its entry in cycle 5 and stays valid and unchanged until the fill commits. If the FCS fails,
   it stays cached, clean.
#. An update is in flight on the entry that it hits or on the victim that it refills, from the compare in cycle 4
   to the commit or drop. Aging skips that entry in both cases. Skipping only a hit entry loses an age step (cases
   C4 and C5).
#. Aging of an uncached row reads the window state and writes the age field in a later port cycle. It skips a row
   that a lookup has read for a fill not yet committed, and drops its write if such a fill starts or commits, or a
   command writes the row, between its read and its write.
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
#. ADD and DELETE start only when no PPDU is open, no front-end message is pending, no update is in flight and no
   stream is owed or running.
#. The AXI side raises a request only when ``core_cmd_taken`` and ``core_cmd_done`` are both low, also right after
   an AXI reset (case C6). A request seen taken that then sees ``core_cmd_taken`` low without ``core_cmd_done`` ends
   with ABORTED.
#. With the front end's spacing, a second update of one entry never has to wait. The pipeline model holds that as an
   invariant, so the stall that the specification requires cannot be reached by a testbench.

Results
-------

The runs below are from ``make model`` and ``make model-bad``, each verifier on 2 threads. The run time includes
the liveness search where there is one. The state count of a broken variant changes from run to run, because the
two threads race to the first error.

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
     - 71
     -
   * - ``messages_commands``
     - no error found
     - 3,087,510
     - 84
     -
   * - ``pipeline_free``
     - no error found
     - 2,433,728
     - 184
     -
   * - ``pipeline_script``
     - no error found
     - 259,568
     - 92
     -
   * - ``bad_early_stream_messages``
     - error, as intended
     - 16,358
     - 0
     - update committed while the stream runs
   * - ``bad_victim_buffer``
     - error, as intended
     - 5,667
     - 0
     - fill uses a stale SRAM row
   * - ``bad_early_stream_pipeline``
     - error, as intended
     - 17,432
     - 1
     - update commits after its stream has started

``pipeline_free`` is the closest to the limit. Cut its traffic (``DISTANCES``) before you add anything to it.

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
     - The same fault in the pipeline: aging then reads the stale SRAM row of the evicted agreement (pipeline
       model, rule 4 left out).
     - With 4 entries A, B, C, D and then a long MPDU of E that evicts A, with aging running at a tick of 1. Check
       A's age and timeout report as in C4.
   * - C6
     - After an AXI reset, the AXI side posts a new command while the core still runs the old one, and would take
       the old result as the new one's (message model, rule 12 left out).
     - Post an ADD, assert ``axi_rst_n`` for the minimum length in the cycle after the core takes it, then post a
       new ADD in the first cycle allowed. The second command's status must be its own result, and the first
       command's result must not appear.
