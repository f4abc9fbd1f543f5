Gargzdai-RXBA interface
=======================

This document gives what is seen at the ports and registers of ``rxba``. It is written so that you can verify the
block from it alone. Internal structure is in the specification.

It describes the block built from the RTL in ``rtl/`` with the patch ``eco/lostirq/rtl.patch``, which adds the
lost-event interrupt (``IRQ_STATUS[2]``, LOST). make applies the patch to a copy, and the routed revisions get the
change by a functional ECO.

Ports
-----

All ports are synchronous to ``clk`` unless the table says otherwise. Buses are numbered from bit 0, and byte ``i``
of a 64-bit word is bits ``8*i+7`` down to ``8*i``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 138 MHz (base revision) or 143 MHz (ECO revision)
   * - ``clk_axi``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2, rising with every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion
   * - ``axi_rst_n``
     - in
     - 1
     - AXI reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - 1
     - Test mode. Bypasses the reset synchronizers. Hold low in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the test enable of every clock gate. Hold low in functional operation
   * - ``scan_in[7:0]``
     - in
     - 8
     - Scan chain inputs. Chains 0 to 6 are on ``clk``, chain 7 on ``clk_axi``
   * - ``scan_out[7:0]``
     - out
     - 8
     - Scan chain outputs
   * - ``phy_valid``
     - in
     - 1
     - PHY word valid
   * - ``phy_data[63:0]``
     - in
     - 64
     - PSDU bytes, byte 0 first in PSDU order
   * - ``phy_ppdu_start``
     - in
     - 1
     - Marks the first word of a PPDU (qualified by ``phy_valid``)
   * - ``phy_ppdu_end``
     - in
     - 1
     - Marks the last word of a PPDU (qualified by ``phy_valid``); may be on the same word as the start
   * - ``phy_user[7:0]``
     - in
     - 8
     - User tag, constant within a PPDU
   * - ``mpdu_valid``
     - out
     - 1
     - MPDU link word valid
   * - ``mpdu_data[63:0]``
     - out
     - 64
     - The PHY word, unchanged
   * - ``mpdu_be[7:0]``
     - out
     - 8
     - Byte ``i`` belongs to an MPDU (FCS included)
   * - ``mpdu_first``
     - out
     - 1
     - The word holds the first byte of an MPDU
   * - ``mpdu_last``
     - out
     - 1
     - The word holds the last byte of an MPDU
   * - ``mpdu_fcs_ok``
     - out
     - 1
     - With ``mpdu_last``: the MPDU passed its FCS check. Low on every other word
   * - ``mpdu_user[7:0]``
     - out
     - 8
     - The word's ``phy_user``
   * - ``bmp_valid``
     - out
     - 1
     - Bitmap link word valid
   * - ``bmp_data[63:0]``
     - out
     - 64
     - 64 bits of a 256-bit window bitmap
   * - ``bmp_first``
     - out
     - 1
     - First word (bits 63:0) of a bitmap
   * - ``bmp_last``
     - out
     - 1
     - Last word (bits 255:192) of a bitmap
   * - ``bmp_agreement[8:0]``
     - out
     - 9
     - Agreement identifier ``{way, set}``, constant over the four words
   * - ``bmp_ssn[11:0]``
     - out
     - 12
     - Window start sequence number, constant over the four words
   * - ``s_axi_*``
     - both
     - 
     - AXI4-Lite slave on ``clk_axi``: 12-bit addresses, 32-bit data, ``awprot`` and ``arprot`` are ignored
   * - ``irq``
     - out
     - 1
     - Interrupt, level, active high, on ``clk_axi``

Latency convention
~~~~~~~~~~~~~~~~~~

A latency of L cycles means that a word sampled by the block at rising edge ``k`` of ``clk`` is sampled by the
receiver at rising edge ``k+L``.

PHY link
--------

The PHY presents one word per cycle at most, qualified by ``phy_valid``. Cycles with ``phy_valid`` low may occur
anywhere, inside a PPDU too, and carry nothing. A PPDU is the words from the word with ``phy_ppdu_start`` to the word
with ``phy_ppdu_end``. Valid words outside a PPDU are passed to the MPDU link with no byte enabled and are otherwise
ignored. An end word outside a PPDU is such a word. Every word of a PSDU carries eight bytes. Bytes after the last
subframe must be padding delimiters (valid, length 0), as the EOF padding of the A-MPDU. Any other padding is checked
like an expected delimiter and advances the delimiter error counter once.

The PSDU is an A-MPDU of subframes. Each subframe is a 4-byte delimiter, an MPDU of L bytes and padding up to the
next multiple of four bytes. Delimiters start on 4-byte boundaries of the PSDU, so each word holds two delimiter
positions: bytes 0 to 3 and bytes 4 to 7.

.. list-table:: Delimiter
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - bit 0 EOF (ignored), bit 1 reserved, bits 3:2 length[13:12], bits 7:4 length[3:0]
   * - 1
     - length[11:4]
   * - 2
     - CRC-8 of bytes 0 and 1
   * - 3
     - signature, 0x4E

The CRC-8 uses the generator x^8 + x^2 + x + 1. Take the 16 bits of bytes 0 and 1 in PSDU order (byte 0 bit 0 first,
byte 1 bit 7 last), start the register at all ones, shift each bit in at the high end (feedback is the register's
bit 7 exclusive-or the data bit, which then adds 0x07), invert the result and reverse its bit order into byte 2.
Examples: length 0 gives byte 2 = 0x14, length 30 (bytes 0xE0 0x01) gives 0x53, length 1500 (0xC0 0x5D) gives 0x1C.

A delimiter is valid when byte 3 is 0x4E and byte 2 is the CRC-8 of bytes 0 and 1.

Delimiter hunting
~~~~~~~~~~~~~~~~~

The first delimiter is expected at byte 0 of the PPDU. At each expected position the block checks the delimiter:

- Valid, length 0: a padding delimiter. The next delimiter is expected 4 bytes on.
- Valid, length L > 0: the MPDU is the next L bytes. The next delimiter is expected after the MPDU and its padding,
  at the next multiple of four bytes.
- Not valid: the delimiter error counter advances by one and the block searches. It checks every later 4-byte position
  until it finds a valid delimiter, which is then treated as above. Positions that fail during the search are not
  counted.

The PPDU's end ends the search and cuts an MPDU that is still open. A valid delimiter in bytes 4 to 7 of the PPDU's
last word opens no MPDU. A word with ``phy_ppdu_start`` always starts a new
PPDU at its byte 0. The PHY must end every PPDU with ``phy_ppdu_end``. After a start without an end, an MPDU that was
open in the old PPDU is never marked last.

MPDU link
---------

Every valid PHY word accepted by the block gives exactly one MPDU link word, 6 cycles later. ``mpdu_valid`` is the
delayed ``phy_valid``, and ``mpdu_data`` and ``mpdu_user`` are the word's own. ``mpdu_data`` and ``mpdu_user``
follow ``phy_data`` and ``phy_user`` 6 cycles later in every cycle, valid or not. ``mpdu_be``, ``mpdu_first``,
``mpdu_last`` and ``mpdu_fcs_ok`` are 0 on invalid words and on words outside a PPDU. The other outputs mark the MPDU bytes:

- ``mpdu_be[i]`` is high for each byte that lies inside one of the L bytes of an MPDU, FCS included. Delimiters and
  padding are not enabled.
- ``mpdu_first`` is high on the word with the MPDU's first byte, and ``mpdu_last`` on the word with its last byte.
- ``mpdu_fcs_ok`` is high on an ``mpdu_last`` word when the FCS check passed.

A 4-byte delimiter always separates two MPDUs, so a word never holds bytes of two MPDUs. The first and last flags of
one short MPDU can be on the same word.

An MPDU cut by the end of its PPDU ends on the PPDU's last word, with ``mpdu_last`` high and ``mpdu_fcs_ok`` low. Its
enabled bytes are those received.

The FCS check passes when the CRC-32 of IEEE 802.3 (reflected, generator 0x04C11DB7, register preset to all ones),
run over all L bytes of the MPDU with the FCS included, leaves the register at 0xDEBB20E3. This is the same as
comparing the inverted CRC-32 of the first L-4 bytes with the last four bytes read as a little-endian number. An MPDU
of fewer than 4 bytes fails.

MPDU counters: each MPDU end that passes the FCS check advances ``MPDU_OK``. Each MPDU end that fails, a cut one
included, advances ``FCS_ERRORS``.

Header fields
~~~~~~~~~~~~~

The block reads the fields below from the MPDU's bytes, numbered from 0 at the MPDU's first byte.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bytes
     - Use
   * - Frame control
     - 0, 1
     - type = byte 0 bits 3:2, subtype = byte 0 bits 7:4, To DS = byte 1 bit 0, From DS = byte 1 bit 1
   * - Transmitter address (TA)
     - 10 to 15
     - TA[7:0] is byte 10, TA[47:40] is byte 15
   * - Sequence control
     - 22, 23
     - sequence number SN = {byte 23, byte 22 bits 7:4}
   * - QoS control
     - 24, 25 (30, 31 when To DS and From DS are both 1)
     - TID = first byte bits 3:0

An MPDU is eligible for a window update when its type is 2 (data), subtype bit 3 is 1 (QoS), subtype bit 2 is 0 (it
carries data) and L is at least the QoS control offset plus 6 (30 bytes, or 36 with four addresses). It updates a
window when it is eligible, passes its FCS check, and its TA and TID match a valid agreement.

Block-ack agreements
--------------------

The block holds up to 512 agreements in 256 sets of two ways. An agreement is identified by ``{way, set}`` (9 bits,
way in bit 8). Its set is a hash of TA and TID:

``set = TA[7:0] ^ TA[15:8] ^ TA[23:16] ^ TA[31:24] ^ TA[39:32] ^ TA[47:40] ^ {TID, TID}``

Each agreement has a window of ``size`` bits (1 to 256) starting at sequence number ``start``, and an age.

Window update
~~~~~~~~~~~~~

An updating MPDU with sequence number SN acts on its agreement's window as follows, with d = (SN - start) mod 4096
and N = size:

- d < N: bit d is set.
- N <= d < 2048: the window moves forward. The new start is (SN - N + 1) mod 4096, every bit moves down by
  d - N + 1 places (bits that fall below 0 are lost, new places are 0), and bit N - 1 is set.
- d >= 2048: the MPDU is old and the window is unchanged.

In each case the agreement's age is cleared to 0 and the agreement counts as touched by the PPDU. Bits at and above N
are always 0. An MPDU that fails its FCS check changes nothing, and does not make its agreement touched.

Updates are applied in MPDU order. Back-to-back MPDUs of one agreement are all applied, at any spacing that the PHY
link allows.

Bitmap stream
~~~~~~~~~~~~~

After each PPDU that touched at least one agreement, the block sends the window of each touched agreement on the
bitmap link. The first 16 distinct agreements that the PPDU touched, in the order of their first update, are sent.
Each later committed update of an agreement that is not among them, repeats included, advances ``STREAM_OVERFLOW``
and is applied but not sent.

- Each window is sent as four words, bits 63:0 first, with ``bmp_first`` on the first and ``bmp_last`` on the last.
  ``bmp_agreement`` and ``bmp_ssn`` give the agreement and its window start on all four words.
- The window sent is the state after all of the PPDU's updates.
- The stream is gapless: ``bmp_valid`` is high in every cycle from the first word to the last.
- The first word has a latency of exactly 9 cycles from the word with ``phy_ppdu_end``.
- The order of the windows within a stream is not specified. Each touched agreement (up to 16) appears exactly once.

A PPDU that touches no agreement gives no stream.

A PPDU is late when its first word is sampled after the end word of the last PPDU that was not late, and no later
than the edge at which the receiver samples the last word of that PPDU's stream. A late PPDU is passed to the MPDU link
as usual, makes no window update and no stream, and advances ``LATE_PPDUS``. A PPDU that follows a PPDU without a
stream is never late. Whether the previous PPDU has a stream is known only once its last update has settled, so the
first lookup of a PPDU that starts within a few words of the previous end can wait a cycle. That is not seen at the
ports.

While ``bmp_valid`` is low, every other bitmap output is 0.

Update capacity
~~~~~~~~~~~~~~~

The block takes one word every cycle, always. Each eligible MPDU needs one lookup. Lookups are queued in a queue of
two entries in front of the scoreboard. A lookup that finds the queue full is dropped and advances ``UPDATE_DROPS``.
The shortest eligible subframe takes 36 bytes, more than 4 cycles, and the scoreboard accepts one lookup every 4
cycles, so the queue does not fill with traffic that follows these rules. A PPDU that touches more agreements than
the block has cache entries is still updated in full. Its stream then reads some windows from memory, at no cost
seen at the ports.

Agreement commands
------------------

Software sets up agreements with posted commands. It writes the command fields, writes the operation to ``CMD``, and
polls ``CMD_STATUS`` until ``BUSY`` is clear. One command is in progress at a time.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Command
     - Action and results
   * - ADD
     - Reads both ways of the set of (TA, TID). If a valid way holds the same TA and TID, the result is EXISTS and
       nothing is written. Else, if way 0 is free it is used, else way 1 if free. The agreement is written with
       ``start`` = SSN, ``size`` = SIZE_M1 + 1, age 0 and an all-zero window, and the result is OK with its
       identifier. If both ways are valid, the result is SET_FULL and nothing is written.
   * - DELETE
     - Finds (TA, TID). If found, the agreement becomes invalid (a cached copy is dropped without being written
       back) and the result is OK with the identifier. Else the result is NOT_FOUND.
   * - READ
     - Finds (TA, TID). If found, the result is OK with the identifier, and ``READ_STATE`` gives its current start,
       size and age. Else the result is NOT_FOUND.

ADD and DELETE take effect between the lookups of two PPDUs, so every MPDU of a PPDU is judged against the same
agreements. After a PPDU with a stream, a waiting command runs during the stream's last words, before the next PPDU
can start without being late. A late PPDU makes no lookup, so it never delays a command, however long it runs. After a
PPDU without a stream it runs before the next PPDU when that PPDU's start word follows the end word by at least 4 idle
cycles. A PPDU that starts sooner can be processed first (which of the two is not specified), and the command then
runs once that PPDU's lookups are done, before the first lookup of the PPDU after it, however closely that one
follows. A command therefore never waits for idle cycles, nor for more than one PPDU after the one in progress. An ADD
that finds EXISTS or SET_FULL and a DELETE that finds NOT_FOUND write nothing and end once they have read their set,
without waiting.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Command
     - End, in cycles after the PPDU that it follows
   * - ADD
     - At most 8 after its end word. When that PPDU has a stream, at most 2 after its last bitmap word
   * - DELETE
     - At most 12 after its end word. When that PPDU has a stream, after its last bitmap word and at most 5 later

A DELETE waits until the stream has sent its last bitmap word, so a stream that carries the agreement's window is
complete before the DELETE ends. READ runs at any time. A READ that meets an update of the same agreement returns the
state before or after that update (the order is free).

With one hash over 256 sets of two ways, adds begin to fail on a full set long before 512 agreements. With n
agreements on random addresses, the expected number of failed adds is 256 * E[max(X - 2, 0)] for X ~ Poisson(n/256):
about 0.5 at n = 64, 1.5 at n = 90, 4 at n = 128 and 14 at n = 200. Software must handle SET_FULL at any load from 3
agreements on, because three agreements can share a set.

Registers
---------

All registers are 32 bits wide, at word addresses. Address bits 1:0 are ignored. Byte strobes apply to every
read-write register. Unused bits read as 0. Reads have no side effects.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52584241
     - block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - CACHE_ENTRIES
     - [3:0] number of cache entries
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] INIT_DONE: the core is out of reset and its initialization sweep has ended. [1] CMD_BUSY, as
       ``CMD_STATUS`` [0]. [2] TIMEOUT_PENDING, as ``TIMEOUT`` [31]
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C / RO
     - 0
     - [0] CMD_DONE, set when a command ends, write 1 to clear. [1] TIMEOUT, high while the timeout queue is not
       empty (read-only). [2] LOST, set by a lost event (see Interrupt), write 1 to clear
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] enables for the ``IRQ_STATUS`` bits. ``irq`` is the OR of the enabled status bits
   * - 0x018
     - ``AGE_TICK``
     - RW
     - 0
     - [19:0] clk cycles between aging sweeps, 0 stops aging. Values below 1024 act as 1024
   * - 0x01C
     - ``AGE_LIMIT``
     - RW
     - 0
     - [7:0] age at which an agreement is reported, 0 reports none
   * - 0x020
     - ``CMD_TA_LO``
     - RW
     - 0
     - [31:0] TA[31:0]
   * - 0x024
     - ``CMD_TA_HI``
     - RW
     - 0
     - [15:0] TA[47:32], [19:16] TID
   * - 0x028
     - ``CMD_WINDOW``
     - RW
     - 0
     - [11:0] SSN, [23:16] SIZE_M1 (window size minus 1)
   * - 0x02C
     - ``CMD``
     - WO
     - 
     - [1:0] operation: 1 ADD, 2 DELETE, 3 READ, 0 no action. Needs ``wstrb[0]``. Without it the write starts
       nothing and is answered OKAY, or SLVERR while busy. A write while busy is ignored and answered with SLVERR
   * - 0x030
     - ``CMD_STATUS``
     - RO
     - 0
     - [0] BUSY, [6:4] RESULT (0 OK, 1 NOT_FOUND, 2 SET_FULL, 3 EXISTS, 4 ABORTED), [24:16] AGREEMENT identifier
       (0 unless RESULT is OK). While BUSY is set, RESULT and AGREEMENT keep the previous command's values.
       Operation 0 is not a command: the write is accepted and nothing starts
   * - 0x034
     - ``READ_STATE``
     - RO
     - 0
     - of the last READ with result OK: [11:0] start, [19:12] size minus 1, [27:20] age
   * - 0x040
     - ``TIMEOUT``
     - RO
     - 0
     - [31] VALID, [30] OVERFLOW (a report was lost because the queue was full), [8:0] identifier of the oldest
       unread report
   * - 0x044
     - ``TIMEOUT_POP``
     - WO
     - 
     - writing 1 to bit 0 removes the oldest report and clears OVERFLOW. Needs ``wstrb[0]``. A pop of an empty queue
       changes nothing
   * - 0x080
     - ``MPDU_OK``
     - RO
     - 0
     - [15:0] MPDUs that passed the FCS check, wrapping
   * - 0x084
     - ``FCS_ERRORS``
     - RO
     - 0
     - [15:0] MPDUs that failed, cut ones included, wrapping
   * - 0x088
     - ``DELIM_ERRORS``
     - RO
     - 0
     - [15:0] expected delimiters that were not valid, wrapping
   * - 0x08C
     - ``UPDATE_DROPS``
     - RO
     - 0
     - [15:0] lookups dropped on a full queue, wrapping
   * - 0x090
     - ``LATE_PPDUS``
     - RO
     - 0
     - [15:0] PPDUs that started during the previous stream, wrapping
   * - 0x094
     - ``STREAM_OVERFLOW``
     - RO
     - 0
     - [15:0] updates of agreements beyond the 16 streamed ones, wrapping

Any other address answers SLVERR, with read data 0. A read of ``CMD`` or ``TIMEOUT_POP`` answers OKAY with data 0.
A write to a read-only register is ignored and answered OKAY. The counters, ``TIMEOUT``, ``STATUS.INIT_DONE``,
``STATUS.TIMEOUT_PENDING`` and ``IRQ_STATUS.TIMEOUT`` are in the ``clk`` domain and are reset by ``rst_n``. Every
other register, ``CMD_STATUS`` and ``READ_STATE`` included, is reset by ``axi_rst_n``.

AXI4-Lite
~~~~~~~~~

The slave takes one write and one read at a time. It accepts a write when both ``awvalid`` and ``wvalid`` are high,
raising ``awready`` and ``wready`` together, and gives the response in a later cycle. It accepts a read when
``arvalid`` is high and gives the data in a later cycle. Ready outputs are low while the AXI side is in reset and for
the cycles in which the reset synchronizer is still releasing. A read and a write accepted in the same cycle on one
register: the read returns the value before the write.

Interrupt
~~~~~~~~~

``irq`` is registered on ``clk_axi`` and is ``|(IRQ_STATUS[2:0] & IRQ_ENABLE[2:0])``.

LOST (``IRQ_STATUS[2]``) tells you that the block has lost work. It is set for every ``clk`` cycle that holds at
least one of the events below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Seen in
   * - A lookup is dropped on a full queue
     - ``UPDATE_DROPS`` advances
   * - A PPDU is late
     - ``LATE_PPDUS`` advances, by more than one in the cycle in which the PPDUs that waited for the stream decision
       are found late
   * - An agreement beyond the 16 streamed ones is updated
     - ``STREAM_OVERFLOW`` advances
   * - A timeout report is lost on a full queue
     - ``TIMEOUT.OVERFLOW`` is set, or stays set

The event is the cycle in which a counter advances or a report is lost, not a change in the value of a register.
Every lost report is an event, whatever ``OVERFLOW`` already holds, and so is a report lost in the cycle of a pop.
Several events in one cycle, or in consecutive cycles, set the bit as one. A counter cleared by ``rst_n`` is no event.
FCS and delimiter errors belong to the channel, not to the block, and do not set LOST.

You clear LOST by writing 1 to bit 2 of ``IRQ_STATUS`` with ``wstrb[0]``, as for ``CMD_DONE``. The counters and
``TIMEOUT`` show which events came.

The event's cycle is the ``clk`` cycle that ends at the edge at which the counter advances, or at which the lost
report would have entered the queue. A PPDU found late at its first word has its event in the cycle that begins at the
``clk`` edge after the one that samples that word. A PPDU that starts 1 to 4 cycles after the previous end word can
wait for the stream decision (see Bitmap stream), and is then found late in the cycle that begins 6 edges after that
end word is sampled. Which of the two cycles applies to such a PPDU is not specified. Each event reaches LOST at
exactly one ``clk_axi`` edge, and which edge depends on the phase of its cycle against ``clk_axi``:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - The event's ``clk`` cycle begins
     - LOST is set at
     - ``irq`` rises at
   * - At a rising edge of ``clk_axi``
     - The next ``clk_axi`` edge, one ``clk_axi`` cycle later
     - The edge after that, two ``clk_axi`` cycles later
   * - Half-way through a ``clk_axi`` cycle
     - The second ``clk_axi`` edge, one and a half ``clk_axi`` cycles later
     - The third ``clk_axi`` edge, two and a half ``clk_axi`` cycles later

Counted from the ``clk`` edge at which the counter advances, LOST is set 1 ``clk`` cycle later in the first phase and
2 in the second. ``irq`` rises only when ``IRQ_ENABLE[2]`` is set.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - CMD_DONE is set by a command's end in the cycle in which software clears it
     - The bit stays set
   * - LOST is set by an event at the ``clk_axi`` edge of the write that clears it
     - The bit stays set
   * - Several events in one ``clk`` cycle, of one kind or of several, or events in consecutive cycles
     - LOST is set as by one event. Each counter advances by its own count
   * - A timeout report is added in the cycle in which software removes one
     - Both take effect. A pop frees its place for a report of the same cycle, so a report is lost only when no place
       is free after the pop
   * - A timeout is found while the queue (4 entries) is full
     - The report is lost, and OVERFLOW and LOST are set
   * - A timeout report is lost while OVERFLOW is still set from an earlier loss
     - LOST is set again if you have cleared it. OVERFLOW stays set
   * - A timeout report is lost in the cycle of a pop
     - The pop takes effect, OVERFLOW is set after it, and LOST is set. Of two reports of one set that find one place,
       way 0's takes it
   * - A write to ``CMD`` while BUSY
     - Ignored, SLVERR
   * - ADD or DELETE posted during a PPDU or its stream
     - Waits, then runs before the next PPDU's first lookup (one that writes nothing ends at once); the stream
       carries the PPDU's own windows. Without a stream, a next PPDU that starts within 3 idle cycles of the end word
       can be processed first, and the command then runs before the first lookup of the PPDU after it (see Agreement
       commands)
   * - DELETE of a cached agreement
     - The cached copy is dropped, the row is made invalid
   * - DELETE of an agreement touched by the last PPDU
     - Cannot meet its stream, because DELETE waits until the stream has sent its last bitmap word
   * - ADD of a TA and TID that already exist
     - EXISTS, nothing written
   * - ADD to a set with both ways valid
     - SET_FULL, nothing written
   * - READ during traffic
     - Runs when the memories are free; returns the state before or after an update in flight
   * - Lookup, write-back, stream read, command and aging on the memories in one cycle
     - Served in that order of priority; aging waits, and skips an agreement with an update in flight
   * - DELETE while the aging sweep reaches the agreement
     - The sweep waits out the command, and no report of the agreement is added once the DELETE is done; a report
       queued before it stays in the queue
   * - A lookup when the queue is full
     - Dropped, ``UPDATE_DROPS`` advances, LOST is set
   * - A PPDU that starts during the previous stream
     - Late, see the bitmap stream. LOST is set
   * - ``rst_n`` clears counters that are above zero
     - No event. LOST keeps its value

Aging
-----

When ``AGE_TICK`` is not 0, a sweep starts every ``AGE_TICK`` cycles of ``clk``. A sweep visits every valid agreement
once and advances its age by one, up to 255. When an advance makes the age equal to ``AGE_LIMIT`` (not 0), the
agreement's identifier is added to the timeout queue. An agreement that is updated has its age cleared, so an
agreement is reported after ``AGE_LIMIT`` sweeps without an update, within one sweep. A tick that comes while a sweep
is still running is skipped. A sweep takes 512 to about 1,024 cycles, depending on traffic, so at an ``AGE_TICK`` near
1024 under heavy traffic a tick can be skipped. A sweep also waits while an ADD or DELETE waits for its boundary (see
Agreement commands). An agreement with an update in flight, or whose cache entry such an update refills, is not
advanced by that sweep. Both ways of one set can be reported together, way 0 first. Aging does not delete agreements.

Resets
------

Each reset is asserted asynchronously at its pin and is released inside the block through a two-stage synchronizer on
its own clock. Hold each reset low for at least 8 cycles of ``clk`` (4 cycles of ``clk_axi``), with both clocks
running. In ``test_mode`` the synchronizers are bypassed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the core: the pipeline, cache, touched list, counters, timeout queue and aging. After release, an
       initialization sweep of 256 cycles makes every agreement invalid. ``STATUS.INIT_DONE`` is low until it ends. A
       PPDU that starts before the sweep ends is ignored whole: no MPDU link word and no update. A PPDU is accepted
       when ``INIT_DONE`` is set at the edge that samples its first word. Until the first start or end word after the
       reset, valid words give no MPDU link word, because a PPDU may have been running through the reset. That end
       word gives none either. A command that the core had accepted ends with ABORTED. A command posted but not yet
       accepted runs after the sweep. The AXI side keeps its registers, LOST and ``IRQ_ENABLE`` included. An event
       in the last cycles before ``rst_n`` is asserted still sets LOST, at the edge given in Interrupt.
   * - ``axi_rst_n`` alone
     - Clears the AXI slave and every register on ``clk_axi`` (``AGE_TICK`` returns to 0, so aging stops, and LOST
       and ``IRQ_ENABLE`` return to 0). Traffic and the windows are not affected. A command already accepted by the
       core finishes there, its response is discarded, and the AXI side hands over no new command until the core is
       free and that response is gone. An event whose ``clk_axi`` edge (see Interrupt) comes while the AXI side is in
       reset, the edge at which the synchronizer releases it included, is not recorded. Events that reach LOST at
       later edges are recorded. The counters count every event through the reset.
   * - both
     - Both of the above. Every agreement is invalid after the sweep, and LOST and its enable are 0.

The first AXI access after ``axi_rst_n`` is released is accepted as soon as ready rises, within 4 cycles of
``clk_axi`` after the pin rises. The PHY must not start a PPDU until ``STATUS.INIT_DONE`` is set, which is at most 300
cycles of ``clk`` after ``rst_n`` rises.

A reset that is asserted in any cycle of a command transfer between the clocks never leaves a mixed command: the
command either runs whole or not at all, and its result is either given or replaced by ABORTED (core reset) or
discarded (AXI reset).

Test modes
----------

In ``shift`` mode (``test_mode`` and ``scan_en`` high) the eight chains shift one bit per test clock from
``scan_in[n]`` to ``scan_out[n]``. In ``capture`` mode (``test_mode`` high, ``scan_en`` low) the flip-flops load their
functional inputs. Both clock pins carry the test clock, 25 MHz at most. Chain lengths are given in the integration
notes.
