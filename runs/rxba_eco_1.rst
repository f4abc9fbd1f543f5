ECO attempt 1: buffers moved into their load groups
===================================================

The first version of the ECO round (``make eco-final``, 7 threads) on the base revision's final database, at
6.993 ns. The round moved every buffer on a path under +0.05 ns that stood more than 40 um from the centre of its
loads, buffered the long wires of weak drivers, upsized the chain buffers and then ran the repair with the tree held::

    flow: 119 fanout buffers moved to the centre of their loads
    flow: 54 long wires of weak drivers buffered
    flow: 94 chain buffers upsized
    flow: round_1 extracted: setup -0.567 ns, hold 0.037 ns
    eco_touch: added 60, removed 0, resized 129, moved 45
    eco_touch: touched 234 cells, 0.49% of the base (limit 5.0%)
    eco_touch: area added 2001.3 um2, 0.25% of the base (limit 3.0%)
    flow: eco round 1 reads no better than its input, and is dropped

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Hold (ns)
   * - base
     - -0.243
     - -4.171
     - 44
     - +0.036
   * - round 1
     - -0.567
     - -8.927
     - 34
     - +0.037

Cause
-----

The wires that the round buffered at their drivers met timing once routed: ``step_way_size_m1[9]`` went from -0.157
to +0.027 ns, where the new ``sg13g2_buf_8`` took the 280 um wire of an ``sg13g2_o21ai_1`` whose edge had been
0.98 ns. The SRAM address paths went from -0.139 to +0.240 ns.

The moves did the damage. 28 new failing endpoints run from ``u_stream.cache_select`` to ``stage_cache_data``::

    0.114    1.452    1.153    5.572 ^ ..._o21ai_1_A2_Y_sg13g2_nor2_1_B/Y (sg13g2_nor2_1)
    0.179    0.310    0.813    6.385 ^ wire9466/X (sg13g2_buf_4)

``wire9466`` is a buffer that the repair had placed along a long wire, beside its driver. The round moved it 321 um
to the centre of its loads, so the ``sg13g2_nor2_1`` in front of it took the wire and its edge rose to 1.45 ns.

Fix
---

Only the repair's fanout buffers (``fanout*``) move, and only where the move brings them no further from their own
driver. Buffers that stand along a long wire (``wire*``, ``max_length*``) stay. Attempt 2 runs with that rule.
