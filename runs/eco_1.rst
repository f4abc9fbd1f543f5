Timing ECO on the routed database
=================================

The repair rounds of ``route_5b`` left one setup endpoint at -0.030 ns (``runs/signoff_3.rst``). The ECO stage
(``flow/eco.sh``, ``flow/eco.tcl``) repairs data paths only, on the repaired block's own extraction in a new
session: the clock tree is left as built and trimmed, only new and resized cells are legalized (every unchanged cell
is locked around the placer), and only the touched nets are routed again. A round is kept only if its extraction
reads no worse than its input's. Each build ran at 7 threads in a clean clone, from the same repaired database.

Commit d4dd7fd: repair as in the rounds, up to two rounds
---------------------------------------------------------

::

   flow: repair extracted: setup -0.030 ns, hold 0.028 ns
   flow: eco round 1 from repair (setup -0.030173198127408977 ns, hold 0.028030911718504276 ns)
   flow: 47267 cells held in place
   flow: 29 nets to route again
   flow: eco_1 extracted: setup -0.001 ns, hold 0.041 ns
   flow: eco round 2 from eco_1 (setup -0.0008384404519096336 ns, hold 0.040689452958683384 ns)
   flow: 10 nets to route again
   flow: eco_2 extracted: setup -0.046 ns, hold 0.041 ns
   flow: eco round 2 reads worse than its input, and is dropped
   flow: eco keeps eco_1 (setup -0.0008384404519096336 ns, hold 0.040689452958683384 ns)

Round 1 resized 4 cells and added 1 hold buffer; setup came to -0.8 ps. A first build of the stage with a single
round (commit 198e1e8) gave the same round to the last digit. Round 2 repaired one slew miss and swapped pins on 4
cells; once routed it read 0.045 ns worse, and was dropped. The worst path after round 1 still runs from the
shifter's ``prepared_fine[2]`` to ``u_stream.stage_cache_data[27]``, through six ``sg13g2_buf_1`` fanout buffers
that each drive 0.03 to 0.05 pF with 0.19 to 0.28 ns of slew. The full sign-off run of this layout is
``runs/signoff_4.rst``.

Commit 3d0ba15: the weakest buffers on the worst paths upsized first
--------------------------------------------------------------------

Each round now first turns every ``sg13g2_buf_1`` on the worst setup path of each endpoint within 0.05 ns of a
miss (up to 50 endpoints) into an ``sg13g2_buf_2``, clock buffers aside. A size change keeps the nets and their
extracted wires. The round's repair then runs as before.

::

   flow: eco round 1 from repair (setup -0.030173198127408977 ns, hold 0.028030911718504276 ns)
   flow: 7 buffers upsized on the worst setup paths
   worst slack max 0.01
   flow: 33 nets to route again
   flow: eco_1 extracted: setup -0.000 ns, hold 0.041 ns
   flow: eco round 2 from eco_1 (setup -0.0004991562859885742 ns, hold 0.04103117961532769 ns)
   flow: 0 buffers upsized on the worst setup paths
   flow: 6 nets to route again
   flow: eco_2 extracted: setup 0.010 ns, hold 0.036 ns
   flow: eco keeps eco_2 (setup 0.009663381479636456 ns, hold 0.035727644076699094 ns)

After the 7 upsizes, the round's own timing read +0.01 ns; the repair then resized 3 cells, swapped pins on 3 and
added 1 hold buffer, and the routed round read -0.5 ps. Round 2 found no ``sg13g2_buf_1`` left on those paths,
swapped pins on 2 cells, and met: setup +0.010 ns and hold +0.036 ns on the flow's extraction. Where pin swaps
helped here and hurt in d4dd7fd's second round, the stage keeps a round only when its extraction says so. The full
sign-off run of this layout is ``runs/signoff_5.rst``.
