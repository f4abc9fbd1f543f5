spares_3: spare databases with their tie wires copied in tree order
=================================================================

``spares_3`` builds the spare stage of both revisions again on the final databases of ``antenna_1`` (the RTL of
commit e887e0e), with the flow of commit 1b9698f, at the stage's 7 threads (``make build/spares/rxba/final.gds
build/spares/rxba_eco/final.gds NUM_CORES=12``). Only the spare stage ran: every stage before it was up to date.
``runs/spares_3/`` keeps the sign-off logs and the stricter antenna deck's reports.

Cause
-----

On ``antenna_1``'s 138 MHz spare database sign-off's ``parasitics`` read ``spare_50_tielo1_net`` (the tie
``spare_50_tielo1`` to 8 pins of its group) with no or partial parasitics at every corner, though its wire reached
every pin and LVS passed. In the extraction its resistor graph had two pieces: the tie with its stacked vias up to
Metal5 and back down to Metal2 at (2308.80, 276.78) um, and the 8 loads. The spare stage routes the tie nets in a
session of its own and copies their wires back path by path in the router's order, one path for each segment and
each via. The extractor orders such a wire itself by joining end points; at (2308.32, 274.26) um four Metal2 segment
ends and a pin's Via1 meet, and its ordering left the segment up to the tie's side unjoined there. The same database
with the same wire re-encoded in depth-first order from the tie's pin extracted with the net whole.

Fix
---

The stage now copies each wire back in depth-first order from the net's driver pin, every path starting on a point
that an earlier path reached, two-point segments turned round where needed (``tree_order`` in
``flow/hold_lib.tcl``); the operations stay the same as a multiset, which the procedure checks. The metal-only stage
copies its wires through the same procedure.

Result
------

The stage's lines match ``antenna_1``'s: 76 groups on each revision (15,996 um2, 2.23% and 2.22%), 304 tie nets
routed with every other wire held and 0 routing violations, no net of either revision rerouted
(``route_changes: 304 new nets, 0 removed, 0 nets with changed pins, 0 rerouted with the same pins``), and
``flow: spares extracted: setup 0.095 ns, hold 0.018 ns`` and ``setup 0.062 ns, hold 0.018 ns``.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 14 24

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Area
   * - ``rxba_spares``, 138 MHz, spare groups
     - SIGNOFF PASS, 30 passed
     - +0.095422 ns
     - +0.017532 ns
     - 734,667 um2; 2.23% spare area
   * - ``rxba_eco_spares``, 143 MHz, spare groups
     - SIGNOFF PASS, 30 passed
     - +0.062343 ns
     - +0.018314 ns
     - 737,202 um2; 2.22% spare area

Both ran with ``--record`` at 6 and 5 jobs beside each other and CI (``spares_3/*_signoff.txt``), in about 40 and
36 minutes. The row ``rxba_spares:parasitics`` left ``signoff/pending`` before them: a first run of ``rxba_spares``
with the row in place passed the three items of ``parasitics`` and failed the fourth, since nothing failed under the
row, and it was stopped, together with a first run of ``rxba_eco_spares`` in the same process group; both were run
again from the start. The setup, hold, area and power figures equal ``antenna_1``'s, and ``runs/signoff.csv`` did
not change.

Own checks
----------

Run and passed on these two databases: scan shift of both (8 chains, 3,048 shift cycles, reset capture), ``make
spare-check`` (farthest register 138.0 and 137.1 um from a group), and ``make diode-check`` on all six layouts (866
SRAM inputs each, 1,412 and 1,418 diodes on the spare databases, none without a diode within 100 um).

``make antenna-gds-rxba_spares`` and ``make antenna-gds-rxba_eco_spares`` (at 2 threads) report the same six gate
shapes as ``antenna_1`` and nothing else: 200.6, 200.4 and 200.3 on Metal4 against 200, in ``fanout11069``
(``sg13g2_buf_1``), an ``sg13g2_and3_1`` and an ``sg13g2_a221oi_1`` of the cache read logic; no SRAM input is over
the limit.

Not run on these databases: the trial of the waiting change (``make spares-trial``), the metal-only ECO and the
release run.
