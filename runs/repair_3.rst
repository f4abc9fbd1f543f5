repair_3: both revisions and their ECOs built again from the RTL of the command boundary
========================================================================================

``repair_3`` builds every layout again from the RTL of commit 9f2d6a8, in which a posted ADD or DELETE applies at a
boundary between two PPDUs' lookups and no longer holds the memories for 4 cycles (specification, Commands). The
base runs at 12 threads (``make final NUM_CORES=12``), the other stages at the thread counts of their make rules.
Timing is at the slow corner, from the extraction.

Cause and fix
-------------

In ``repair_2`` a posted command still waited for as long as PPDUs without a stream followed within 3 idle cycles:
it could start only in a quiet window and then held every memory for 4 cycles, which cannot fit between two short
PPDUs without pushing the second PPDU's update past its own stream decision. The command now reads its set in any
free memory cycle and applies at a boundary: in the quiet window as before, or, once a PPDU that started while it
waited has begun its lookups, at the boundary after that PPDU. An ADD writes there; a DELETE arms a mask that hides
its agreement from the compares of later lookups, and writes and drops its cached copy once no update of it is in
flight and the stream is done. The command-gap runs pass 26 of 26 on ``rtl/`` and fail 26 of 26 before the repair.

Two layout runs were stopped and their causes mended before this one:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Run
     - What was seen
     - Cause and fix
   * - commit 1f1bad9
     - global route 62 overflows at the east mouths of channels a and b, -5.15 ns after 30 congestion iterations
       (-1.21 ns after 2)
     - The ADD's clear is now selected by the compare cycle, so synthesis names the write-back flip-flops
       ``$_SDFF_PN0_``. The fence rule matched only ``$_SDFF_PP0_``, and 128 flip-flops and their ties of each
       channel went to the east zone. The rule takes both names and stops unless it fences all 256 (commit 933d84d)
   * - commit 933d84d
     - placement -0.198 ns from the lookup accept through the command grant into the entry valid bits
     - A DELETE drops its cached copy one cycle after its write, from a register (commit 9f2d6a8)

Base revision
-------------

The fences now hold 1,862 cells in each of channels a and b, as in ``repair_2``. Global routing ended with no
overflow (4.95 m of wire) and read -1.21 ns, -0.13 ns after its repair.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - ``repair_2``
     - ``repair_3``
     - Note
   * - placement, 7.246 ns
     - -0.079 ns
     - +0.016 ns
     - estimate
   * - route, extracted
     - -0.393 ns
     - -0.633 ns
     - an ``sg13g2_xnor2_1`` of the set hash drives 0.131 pF into the SRAM address
   * - repair rounds
     - -0.163 ns
     - -1.098 ns, then -0.072 ns (kept)
     -
   * - ECO round
     - +0.085 ns after two rounds
     - +0.038 ns after one, hold +0.045 ns
     - 16 slow drivers strengthened
   * - recovery round
     - dropped at -0.082 ns
     - kept at +0.016 ns, hold +0.042 ns
     - 13,728 um2 saved; 718,833 um2

The flow's lines::

   flow: repair_2 extracted: setup -0.072 ns, hold 0.040 ns
   flow: 16 slow drivers strengthened on the worst setup paths
   flow: eco_1 extracted: setup 0.038 ns, hold 0.045 ns
   flow: recover_1 extracted: setup 0.016 ns, hold 0.042 ns
   flow: recover round 1 kept (setup 0.01594635579828979 ns, hold 0.042436610981948994 ns, 13728 um2 saved)

The repair stage first stopped at its clock trims on this layout: the antenna repair after detailed routing had put
an ``sg13g2_antennanp`` on the ``clk_axi`` port's net, and the walk along the AXI delay chain took it for a second
load. It now leaves antenna cells out (commit 61b2595) and finds the chain's 13 buffers.

143 MHz revision
----------------

``make eco-gds`` first stopped in its repair with RSZ-3006 on ``net13263``, a scan-enable net that carries one of the
base's antenna diodes. The ECO round now holds every net with a diode, as it holds the clock nets (commit 5f5196a),
and took the base from -0.237 ns at 6.993 ns to +0.065 ns in two rounds, hold +0.042 ns::

   flow: round_1 extracted: setup 0.032 ns, hold 0.042 ns
   flow: round_2 extracted: setup 0.065 ns, hold 0.042 ns
   eco_touch: base 42469 standard cells, 718832.6 um2
   eco_touch: added 65, removed 0, resized 132, moved 1
   eco_touch: touched 198 cells, 0.47% of the base (limit 5.0%)
   eco_touch: area added 1925.1 um2, 0.27% of the base (limit 3.0%)

Lost-event ECO and spare groups
-------------------------------

The hand patch of ``repair_2`` named eight nets of that base. ``flow/remap_hand_patch.py`` found seven again in the
new base by their function on ``patch_cones.py``'s vectors, and the dropped lookup only inverted, so
``eco/lostirq/patch_commands.v`` takes it through one ``sg13g2_inv_1``. On both revisions::

   patch: hand patch of u_scoreboard.lost_event$_DFF_P_ agrees with the synthesis on 262144 vectors
   patch: hand patch of u_axi_slave.s_axi_rdata[2]$_DFFE_PN0P_ agrees with the synthesis on 262144 vectors
   patch: hand patch of u_regs.irq$_DFF_PN0_ agrees with the synthesis on 262144 vectors
   patch: 4 registers, 31 gates to add, 2 D pins to reconnect, 0 gates to remove

On the base the ECO kept +0.016 ns (``no failing path (setup 0.016 ns), lostirq kept``). The spare stage put 76
groups on the base (15,996 um2, 2.23%, farthest register 144.9 um, 304 new tie nets and no net of the revision
rerouted) at +0.016 ns and hold +0.042 ns.

Sign-off
--------

Every configuration but the metal-only ECO's was run through sign-off with ``--record`` (``repair_3/*_signoff.txt``),
at 4 to 8 threads beside the other stages, and ``runs/signoff.csv`` holds their figures.

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 14 24

   * - Configuration
     - Verdict
     - Setup
     - Hold
     - Area
   * - ``rxba``, 138 MHz
     - SIGNOFF PASS, 29 passed
     - +0.015946 ns
     - +0.042437 ns
     - 718,833 um2
   * - ``rxba_eco``, 143 MHz
     - SIGNOFF PASS, 30 passed
     - +0.065397 ns
     - +0.042442 ns
     - 720,919 um2, 0.72% of the base's cells touched, 0.29% area added
   * - ``rxba_lostirq``, 138 MHz, lost-event ECO
     - SIGNOFF PASS, 30 passed
     - +0.016140 ns
     - +0.042239 ns
     - 719,767 um2, 0.15% of the base's cells touched, 0.13% area added
   * - ``rxba_eco_lostirq``, 143 MHz, lost-event ECO
     - SIGNOFF FAIL, 29 passed; failed: clocks (listed in ``signoff/pending``)
     - +0.026484 ns
     - +0.042347 ns
     - 721,875 um2, 0.15% of the base's cells touched, 0.13% area added
   * - ``rxba_spares``, 138 MHz, spare groups
     - SIGNOFF PASS, 30 passed
     - +0.015993 ns
     - +0.042442 ns
     - 734,828 um2; 2.23% spare area
   * - ``rxba_eco_spares``, 143 MHz, spare groups
     - SIGNOFF PASS, 30 passed
     - +0.065190 ns
     - +0.042447 ns
     - 736,915 um2; 2.22% spare area

``rxba_eco_lostirq`` fails ``clocks``: the slew at the clock pin of ``irq_enable[2]`` and 4 more pins is 185.63 ps at
the typical corner, against 150 ps. The ECO hung that flip-flop on the nearest ``clk_axi`` leaf with room and
slack, whose sinks lie 647 um away (605 um on the base, where the check passes). It is listed in ``signoff/pending``.

Not run on these layouts: release 2.2's metal-only ECO, the views and their checks, the scan shift, floorplan and
clock report checks, the spare map check and the release bars.
