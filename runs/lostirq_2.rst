lostirq_2: holding the release's wires during the ECO's detailed route (experiment, not adopted)
=============================================================================================

Release 2.1's ECO stage (``lostirq_1``) routes the nets whose pins changed and lets the detailed router rip up any
net in its way. On the base revision the router rerouted 66 nets of release 2.0 whose pins did not change, 22 of them
clock nets. This experiment tried to keep those wires as released. It ran once, on the base revision only, at 4
threads, in a scratch folder from ``lostirq_1``'s start database, start extraction and patch. It was not signed off
and changes no committed layout.

What was changed
----------------

``runs/lostirq_2/hold.patch`` is the change to ``flow/lostirq_eco.tcl``; ``hold_lib.tcl`` and ``near_lib.tcl`` hold
its procedures. After the incremental global route and before the first detailed route:

- Every routed net of the release is rewritten as FIXED wiring (``rewrite_wire``), except the nets with a shape on
  Metal1 to Metal3 within 1 um of a new cell (``nets_near_boxes``), so that the new cells' pins can be reached. The
  router reads FIXED wiring as a fixed net and, with a fixed net in the design, keeps to incremental rip-up in every
  iteration (as the detailed router's public source reads; the installed build's source was not read).
- After the antenna loop, the held nets are written back as ROUTED wiring.

A first trial held every routed net. The router stayed at 34 to 37 violations from its fifth iteration on (shorts on
Metal2 at the new cells' pins), and was stopped. Releasing the nets that its report named and calling the router
again in the same session did not help (68 violations). In the router's public source a net that already has wires
is not read again on a second call, which would leave a net written back as ROUTED fixed for the router; this was
read, not traced in the run.

The rewrite was checked on its own first: on the base's start database, all 42,137 routed nets written as FIXED and
then as ROUTED gave a DEF equal to the start's DEF byte for byte.

Result
------

Log lines of the stage (``flow:`` lines beside ``lostirq_1``'s)::

   flow: 81 nets to route again
   flow: 39 new cells, 215 routed nets near them left free, 41882 held as fixed wiring
   detailed route: 390, 83, 79, 0 violations (iterations 0 to 3)
   flow: 3 antenna violations
   detailed route after the diodes: 26, 2, 0 violations
   flow: 0 antenna violations
   flow: 41882 held nets back to routed wiring

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure (base revision, flow's extraction)
     - ``lostirq_1``
     - ``lostirq_2``
   * - Nets of the release rerouted with the same pins (``scripts/route_changes.py``)
     - 66, 22 of them clock nets
     - 33, 2 of them clock nets
   * - Nets of the release left without any wire
     - 0
     - 9
   * - Detailed-route violations at the end
     - 0
     - 0
   * - Setup, worst slack (release 2.0 start: +0.026989 ns)
     - +0.027762 ns
     - +0.026648 ns
   * - Hold, worst slack
     - +0.033537 ns
     - +0.033654 ns

Why it was not adopted
----------------------

- Nine nets of the release lost their wires: ``clknet_leaf_19_clk_axi``, ``net10142``, ``net13237``, ``net13238``,
  ``net7192``, ``net7227`` and three nets of ``u_regs`` near the new register cells, with the router reporting no
  violation. They were held: the stage's list of free nets, written out in a second run, does not hold them. That
  second run, with DEF written before and after the first detailed route, ended with the same DEF as the first and
  shows their FIXED wires intact after the first detailed route. So they were lost in the antenna loop (the diode
  repair, the legalization of the diodes and the second detailed route); which step removed them was not traced,
  and the stage's write-back to ROUTED skipped them without a word because it did not check for a missing wire.
  Sign-off's LVS and connectivity checks would fail such a layout; none was run on it.
- Setup falls 0.34 ps below the start's at the flow's extraction. The worst path (``u_header_parse.fe_hdr_ta[18]``
  to ``u_scoreboard.u_agr_way0``'s address) is release 2.0's. The clock root net ``clk_root_out`` gains 1.73 fF of
  coupling to ``net7181``, a net of the release whose pins changed (it gained the input of the hand-patched clear
  gate), so its wire was dropped and routed again beside the root's trunk. On the worst path the launch clock comes
  0.7 ps later and the capture clock 0.6 ps later, both through the root, and the data path takes 0.3 ps more, most
  of it at the gate that drives ``u_scoreboard.lookup_set[2]``.

What would be needed: find which step of the antenna loop removes the nine wires (or hold nets only through the
first detailed route), stop on a held net without a wire, keep the old wire of a net that only gains a pin and route
just the new branch, and keep new wires off the clock trunks. None of these was tried.
