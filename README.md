# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite. The base revision targets 138 MHz, and a timing ECO raises it
to 143 MHz.

![Routed base revision of release 2.0](runs/route_7.png)

**Release 2.0** (commit d0e3b1a, run ``release_3``, `runs/release_3.rst`) is signed off at 138 MHz and at 143 MHz
with the release bars. It is flow revision 2, the default flow: it shares tie cells, builds a clock tree matched by
construction, recovers area after routing and closes both revisions above release 1.1's setup slack, with release
1.1's RTL, outline, pins, macro placement and power grid. Both revisions end in **SIGNOFF PASS** with the locked
area and power goals met: the base at 138 MHz has 707,772 um2 of standard cells (goal 735,000; release 1.1 789,669)
and draws 28.34 mW (goal 34.8; release 1.1 37.04), with setup +0.0270 ns and hold +0.0337 ns; the 143 MHz revision
has 710,292 um2 (goal 745,000; release 1.1 791,608) and draws 29.38 mW (goal 36.1; release 1.1 38.39), with setup
+0.0577 ns and hold +0.0440 ns. One uninterrupted `THREADS=7 RELEASE=1 make signoff` on a clean clone of d0e3b1a
passed all 16 steps in 13,861 s (3 h 51 min) and rebuilt both layouts byte for byte as ``route_7``
(`runs/route_7.rst`) had signed them off with `--record`; `runs/signoff.csv` holds their figures.

**Release 1.1**, the previous release (commit ad5a4ee, run ``release_2``, `runs/release_2.rst`), is signed off at
138 MHz and at 143 MHz. Rebuild it from its commit: `git checkout ad5a4ee && THREADS=7 make signoff` (3 h 42 min at
7 threads). At later commits `FLOW_REV=1` selects its flow stages, but its sign-off configurations and record are release 1.1's only at
that commit.

## RTL freeze

The RTL is frozen at commit 83ad33c, with this outline: die 2,551.7 by 1,277.6 um, core 2,531.5 by 1,255.0 um
(3.18 mm2), 51.9% utilization of the netlist entering the floorplan, west zone 300 um, east zone 582 um. An RTL
change from here on needs a reason from a report, a review finding or a failing test. The derivation and the table of
changes since the freeze are in `doc/spec.rst` (Floorplan, RTL freeze). The two changes (an end word in a stream
decision cycle, and the aging sweep held off the memories during ADD and DELETE) bring the netlist to 619,754 um2,
52.0% of the same core.

## Targets and results

The figures are those of release 2.0's layouts, signed off with ``--record`` in ``route_7`` (`runs/route_7.rst`)
and rebuilt byte for byte, with the same figures, by the release run ``release_3`` of commit d0e3b1a
(`runs/release_3.rst`). Release 1.1's figures (commit ad5a4ee, ``release_2``, `runs/release_2.rst`) stand beside
them. Every run is listed in `runs/runs.rst`.

| Target | Specification | Base `rxba`, 138 MHz | ECO `rxba_eco`, 143 MHz | Release 1.1, base / ECO | Run |
|---|---|---|---|---|---|
| Sustained rate | 1 word per cycle | 1.0 (RTL and netlist) | 1.0 (RTL and netlist) | 1.0 / 1.0 | bench `test=workload` in the sign-off runs, gate-level runs of the final netlists |
| PHY word to MPDU word | constant, at most 6 cycles | 6 | 6 | 6 / 6 | bench, all 12 runs; gate-level workload runs |
| End of PPDU to first bitmap word | at most 9 cycles, gapless | 9 | 9 | 9 / 9 | bench, all 12 runs; gate-level workload runs |
| Update rate | one update every 4 cycles | 4 | 4 | 4 / 4 | bench `test=workload` |
| Size | about 31,000 cells | 30,134 logic cells (32,392 from synthesis) | the same logic; 82 cells added | the same | sign-off runs |
| Starting utilization | 52% | 52.0% | frozen | 52.0% | floorplan check |
| Outline | fixed at RTL freeze | 2,551.68 by 1,277.64 um | unchanged (frozen check) | the same | sign-off runs |
| Setup, slow corner | WNS >= 0, and not below release 1.1 | +0.0270 ns at 7.246 ns | +0.0577 ns at 6.993 ns | +0.0097 / +0.0568 ns | sign-off runs |
| Hold, every corner and mode | >= 0 | +0.0337 ns | +0.0440 ns | +0.036 / +0.040 ns | sign-off runs |
| Standard-cell area | at most 735,000 / 745,000 um2 | 707,772 um2 | 710,292 um2 | 789,669 / 791,608 um2 | sign-off runs, `goals` |
| Power, typical corner, sign-off workload | at most 34.8 / 36.1 mW | 28.34 mW | 29.38 mW | 37.04 / 38.39 mW | sign-off runs, `goals` |
| Clock network | measured | 1,442 buffers and 32 gates, 38,736 um2, 10.38 mW | the same tree | 1,842 buffers and 32 gates, 69,734 um2, 18.74 mW | `scripts/power_groups.py`, `runs/route_7.rst`, `runs/power_1.rst` |
| Tie cells | measured | 1,362 cells, 9,885 um2 | the same | 7,095 cells, 51,493 um2 | `runs/route_7.rst`, `runs/power_1.rst` |
| ECO touch | at most 5% of standard cells | | 238 cells, 0.57% (sign-off counts 321 with the moved cells, 0.77%) | 186 cells, 0.39% | ECO sign-off `goals`, `scripts/eco_touch.py` |
| ECO area | at most 3% added | | 2,520.2 um2, 0.36% | 1,939.6 um2, 0.25% | ECO sign-off `goals`, `scripts/eco_touch.py` |
| ECO freeze | RTL, floorplan, pins, macros, clock tree | | logic, ports, pins, pin order, outline and clock tree unchanged | the same | ECO sign-off `frozen` |
| SRAM clock lead | about 0.5 ns at the slow corner | 0.423 to 0.489 ns | 0.419 to 0.486 ns | 0.463 to 0.502 ns | clock report |
| `clk_axi` balance | within 100 ps at every corner | +0.010, -0.018, -0.021 ns | +0.011, -0.018, -0.021 ns | +0.034, -0.022, -0.038 ns (base) | clock report (slow, typical, fast) |
| Port registers, slow corner | insertion at most 2.2 ns (aim) | 2.15 (PHY), 2.20 (MPDU), 2.20 (bitmap), 2.34 ns (AXI) | the same to 4 ps | 2.73, 2.75, 2.87, 2.91 ns (base) | clock report |
| Global routing | no overflow | 0 | 0 | 0 / 0 | route stage, ECO rounds |
| Detailed routing, antennas | no violation | 0, 3.97 m of wire | 0 | 0 / 0 | sign-off runs |
| DRC, LVS | clean | clean | clean | clean | sign-off runs, with the kit's extra DRC rules |
| Static IR drop | within 3% per rail | 0.07% VDD, 0.09% VSS | 0.08% VDD, 0.09% VSS | 0.09% VDD, 0.14% VSS | sign-off runs, ideal supplies at the TopMetal2 straps |
| Gate-level simulation | passes from random states | 24 of 24 | 24 of 24 | 24 of 24 | sign-off runs |
| Abstract | routable from the level above | 382 of 382 pins routed, 0 violations, 0 antenna violations | 382 of 382 pins routed, 0 violations | the same | ``trial_2``, `runs/trial_2.rst` |

## What is closed and what is open

Closed:
- Specification, interface, review table and protocol models (`doc/`, `model/`). `make model` passes both Murphi
  models in six configurations, each under five minutes on one thread, and `make model-bad` shows seven known faults
  reported, among them the aging sweep left free during ADD and DELETE.
- RTL of every unit of the plan, with all 12 macros, scan ports and clock gates (`rtl/`).
- Testbench and reference model (`tb/`): all 12 runs pass; coverage 98.4% of lines and 97.8% of branches; mutants
  28 of 30 and 18 of 20 caught. The four survivors are argued equivalent in `doc/testbench.rst`, by reasoning and
  simulation, not by proof.
- Constraints for `func`, `capture` and `shift`. The reset pins' input delays count from the clock edge at the pin.
- The flow from synthesis through placement fences, the clock tree, global routing with repair on its routes,
  detailed routing, two repair rounds on the corner-scaled extraction (each trims the `clk_axi` balance and the SRAM
  leads on its own extraction), a data-path ECO stage on the routed database, the final database and the GDS
  (`make final`). The stages' own extraction reads the same slack as sign-off's (to 0.03 ps).
- Flow revision 2, the default (`FLOW_REV=2`, folders `build/flow2`, `build/eco2`, `build/views2`,
  `build/signoff2`): one tie cell serves up to 8 loads within 40 um (`flow/ties.tcl`, with its bad-input test
  `scripts/ties_test.sh`), and the clock stage (`flow/clock_tree.tcl`) lets the tree builder make H-trees matched
  by construction, with `sg13g2_buf_4` leaves, a repeater every 500 um of clock wire, the SRAM channel drivers on the
  tree net whose arrival gives their lead, and no balancing chain but the `clk_axi` root's. The structure, its
  stages and its insertion delay are derived in `doc/spec.rst` (Clock trees of flow revision 2); the experiments
  are in `runs/cts_4.rst` and `runs/cts_5.rst`. The base's ECO stage goes on for up to three rounds until setup reaches
  +0.015 ns, and the 143 MHz ECO until +0.062 ns, and one recovery round follows the base's ECO stage. Area and power by class of release 1.1 are in `runs/power_1.rst`, and of flow
  revision 2 in `runs/route_7.rst`.
- Recovery after routing (`flow/recover.sh`, `flow/recover.tcl`): one round on the ECO stage's database downsizes
  buffers, inverters and logic on paths with setup to spare, holds every cell on a net under 0.5 ns of slack, routes
  the touched nets again and is kept only if its own extraction keeps setup at release 1.1's +0.0097 ns or more,
  hold at zero or more and no new slew, capacitance or logic-fanout miss. On ``route_7``'s base it saved 14,972 um2
  (`runs/recover_2.rst`).
- Flow revision 2's sign-off runs with `--record` (``route_7``, `runs/route_7.rst`): SIGNOFF PASS on
  `signoff/rxba.toml` (29 passed) and `signoff/rxba_eco.toml` (30 passed), with the locked area and
  power goals met, `signoff/pending` empty and `runs/signoff.csv` renewed. The 143 MHz revision met 6.993 ns on the
  recovered base's final database (two rounds kept, +0.036 and +0.0577 ns; a third read +0.0588 ns with 2 ps less hold and was dropped), with the frozen check passing.
- The base revision's full sign-off runs: SIGNOFF PASS (`runs/signoff_5.rst`, and `runs/signoff_6.rst` with the
  update-rate and outline goals of the current limits).
- The 143 MHz timing ECO (`make eco-gds`, `flow/eco.mk`): rounds on the base's final database, each on its input's
  own extraction in a new session, with only changed cells legalized and only touched nets routed again, at a fixed
  7 threads. The diagnosis of the base at 6.993 ns is in `runs/rxba_eco_diagnosis.rst`. The first attempt moved
  buffers away from weak drivers and read -0.567 ns, so it was dropped (`runs/rxba_eco_1.rst`). The second met
  timing in one round (`runs/rxba_eco_2.rst`). `signoff run signoff/rxba_eco.toml`: SIGNOFF PASS, with the frozen
  check and the touch and area goals.
- The project's own checks on both layouts: the scan shift simulation through all 8 chains of each routed netlist
  (with its bad-input test on the base), the Icarus four-state check of the RTL, the floorplan check, the clock
  report, and for the ECO the touch count with its bad-input test (`make signoff`).
- Release 1.1 (`runs/release_2.rst`): one uninterrupted `make signoff` with `RELEASE=1` on a clean clone of ad5a4ee
  beside the checkout passed all 16 steps in 13,335 s at 7 threads: base layout 9,585 s, ECO layout 1,523 s, the
  two release runs 1,016 s and 1,186 s beside the ECO layout and the views, the views 1,132 s. `signoff run
  --release` ended in SIGNOFF PASS on `signoff/rxba.toml` (30 passed) and `signoff/rxba_eco.toml` (31 passed), with
  release 1.0's figures to the last digit. Both revisions' databases and netlists equal release 1.0's byte for byte,
  and their GDS streams give release 1.0's digests (`scripts/gds_digest.py`). The step times include other work on
  the machine during the base layout.
- Release 2.0 (`runs/release_3.rst`): one uninterrupted `make signoff` with `RELEASE=1` on a clean clone of d0e3b1a
  beside the checkout, with an empty home folder, passed all 16 steps in 13,861 s at 7 threads: base layout 9,988 s
  (its recovery round at 4 threads), ECO layout 2,400 s, the two release runs 770 s and 823 s, the views 746 s.
  `signoff run --release` ended in SIGNOFF PASS on `signoff/rxba.toml` (30 passed) and `signoff/rxba_eco.toml`
  (31 passed), with ``route_7``'s figures and the area and power goals met. Both revisions' databases and netlists
  equal ``route_7``'s byte for byte, their GDS streams give the same digests (`scripts/gds_digest.py`), and the
  views equal ``views_5``'s but for dates and a folder name in comments.
  In the same clone afterwards, `make trial trial-bad`, `make views-readback` and `make views-probe` passed, with the
  read-back and probe figures of ``views_5``.
- Release 1.0 (`runs/release_1.rst`, commit 1243fd6) took two invocations: the first asked to record and release in
  one run, which the sign-off command refuses, and `scripts/signoff.sh` now refuses that combination at the start.
- Hand-off views of each revision in `build/views2/rxba/` and `build/views2/rxba_eco/` (`make views`; release 1.1's in
  `build/views/` with `FLOW_REV=1`), renewed for flow revision 2's layouts in ``views_5`` (`runs/views_5.rst`): a Liberty timing
  view for each of the slow, typical and fast corners, each written in a session with only that corner loaded, the
  abstract LEF, the netlist, the GDS, each corner's SPEF and each mode's SDC with every value resolved. Each SDC reads
  in OpenSTA on the views' netlist and SPEF with the same worst slack as the project's constraints, and the read-back
  loads the abstract and timing views under a wrapper beside the block's own timing (`runs/views_1.rst`,
  `runs/views_2.rst`). The timing views are written with ideal input drivers and stop unless every input's
  transition is zero; before commit c63f9d4 they carried the constraints' `sg13g2_buf_4` driver in every arc, which
  made the clock latency 70 ps (`clk`) and 141 ps (`clk_axi`) too late at the slow corner (`runs/views_3.rst`).
  `doc/integration.rst` holds the integration notes.
- The abstract (`flow/abstract.py`, `flow/abstract_lef.py`): the stock writer's abstract is opened on each pin's own
  layer by the layer's minimum spacing out to the die edge (the TopMetal2 straps out to both edges), the clock pins
  are marked `USE CLOCK`, and every signal pin that reaches a gate or a driver inside carries `ANTENNAGATEAREA` or
  `ANTENNADIFFAREA` summed from the cell and SRAM abstracts. `scripts/abstract_check.py` reads the block's GDS and
  stops `make views` on any metal in an opening that is not the pin's own, and on a used metal left unobstructed;
  `make abstract-test` shows both scripts failing on damaged inputs. The trial integration `trial_1`
  (`make trial`, `runs/trial_1.rst`) places each revision's abstract in a top of the project's own and routes all
  382 nets from the die edge with no open net, no router or antenna violation and no wire within spacing of an
  obstruction, with every strap joined at both ends on TopMetal2; `make trial-bad` shows the criterion failing on the
  stock abstract and on two damaged ones. On flow revision 2's layouts the trial ``trial_2`` (`runs/trial_2.rst`)
  routes all 382 nets of each revision with no violation, and `make trial-bad` rejects the three bad abstracts.
- CI (`make ci`) passes on a clean clone with an empty home folder: on commit 7c5c3b9, 8 of 8 steps in 896 s at 4
  threads, with flow revision 2's placement (shared ties) in its flow step, and on commit 986b09b, release 2.0's
  records, 8 of 8 in 679 s at 8 threads. Later commits change the README only.

Open (release 2.0):
- The recovery stage keeps its round only on a base with setup to spare: on bases at their floor every round read
  below it once routed and extracted, by 0.02 to 0.13 ns, since rerouting moves the wires of nets whose cells it
  holds (295 endpoints lost over 50 ps against the session in one round), and ECO rounds after it did not converge
  (`runs/recover_1.rst`, `runs/recover_2.rst`). On ``route_7``'s base, at +0.0327 ns, it kept +0.0270 ns. It runs
  one round; a second was not tried.
- The port registers' insertion delay misses the 2.2 ns aim at the slow corner on the AXI port (2.336 ns) and on the
  bitmap port by 4 ps (2.204 ns). The AXI registers follow the mean latency of `clk`, to which `clk_axi` is
  balanced, and the tree builder's five level-balancing buffers at the root of the free registers' tree (about
  0.62 ns) stand; no tree without them has been built (`runs/cts_4.rst`).
- The two aggregate SRAMs' clock leads are 0.423 and 0.429 ns on the recovered base, 23 to 29 ps over the clock
  report's 0.40 ns floor. The repair stage trims them to 0.45 ns, since their address paths bound the base's setup
  in ``route_6``, and the ECO and recovery rounds moved them by up to 35 ps after that.
- `signoff/rxba_eco.toml` writes the ECO's touch and area goals against the base's 41,656 cells and 707,772.0 um2,
  so a change of the base needs them renewed with it; `scripts/eco_touch.py` counts from the base itself.
- At this commit `FLOW_REV=1` rebuilds release 1.1's flow stages, but the sign-off configurations and record are
  flow revision 2's; release 1.1 is rebuilt from its own commit.

Open:
- The release runs leave out the kit's extra DRC rules, as the sign-off command does at a release of over 10,000
  cells; ``signoff_6`` and ``signoff_eco_1`` ran them on the same layouts and passed.
- Setup margin at 138 MHz is +0.027 ns, and at 143 MHz +0.058 ns, 0.9 ps over release 1.1's +0.0568 ns.
- The timing views carry no OCV and no input driver, since `write_timing_model` sets the session's derates aside
  (a view written with 5%, 50% or no derate is the same file). Against the block timed with the project's
  constraints they read up to 0.347 ns early at the slow corner on the latest clock-to-output and 0.268 ns short on
  the AXI inputs' checks; the integrator's own `sg13g2_buf_4` and 5% OCV cover the clock-to-output arcs to within
  0.051 ns but leave the input checks as they are. `doc/integration.rst` (Margins on the timing views) gives the
  margin to add for each arc class (`runs/views_4.rst`, `runs/views_5.rst`).
- The abstract gives no partial metal area on its pins, so the level above's antenna check counts only its own
  wire into the block's gates. The trial integration used OpenROAD's router only, read no timing, and ran the kit's
  metal and top-metal DRC tables but not LVS on the merged layout (`runs/trial_1.rst`); on flow revision 2's
  layouts it ran no DRC on the merged layout (`runs/trial_2.rst`).
- Weakness: the trial's supply joint is the project's own choice, not one the notes prescribe, and the trial's
  open-net check has been seen to fail only on unrouted nets, never on a routed net that misses its block pin. The
  views probe timed the `func` mode only, with an `sg13g2_buf_4` as the level above's driver (`runs/views_4.rst`).
- OpenROAD's router also routes to release 1.0's stock abstract without a violation: it lands each wire on the
  covered pin at the block edge. Only the trial's own clearance check, which wants every top wire the layer's
  spacing away from an obstruction, fails that abstract (`runs/trial_1.rst`).
- Weakness: timing on global routes, even with the LEF's via resistance and the corner capacitance, read about
  0.37 ns better than the extraction of the same design routed without that repair (`runs/route_5.rst`), so the repair
  rounds after detailed routing still carry most of the closure.
- Weakness: the clock stage aims the `clk_axi` balance and the SRAM leads on placement estimates, which were off by
  up to 0.14 ns against the extraction; the repair rounds' trims on the extraction correct them, so the clock tree's
  last buffers change after detailed routing.
- Weakness: in-session timing after an ECO's edits is not a guide. The kept round read -0.32 ns after its own fixes
  and +0.04 ns after its repair in the session, and +0.057 ns once routed and extracted. Only the extraction of each
  round decides.
- The repair rounds still hold their own copy of the net-touch code that the ECO takes from `flow/edit_lib.tcl`; it
  moves there with the next change of the repair stage, since any such change rebuilds every round.
- `flow/clock_tree.tcl` repeats 25 lines of `flow/cts.tcl` (the `clk_axi` chain's balance and sizing loop), and
  `flow/eco.tcl` and `flow/rxba_eco.tcl` share their 17-line session preamble (`duplicates` lists both pairs).
  Release 1.1's stage is kept as released; moving the loop into `flow/clock_lib.tcl` would change both revisions'
  clock-stage inputs and rebuild their layouts.
- The size bar in `signoff/rxba.limits.toml` is 62,000 cells, twice the specification's "about 31,000 cells"; it
  only loosens the size check, which the design meets at 30,134 logic cells either way.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` installs Debian's `rumur` if it is
missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, coverage, mutants), the four-state check and its bad-input test, the flow through placement with its constraint checks, sign-off's early checks on the placed design, and the floorplan check's bad-input test |
| `make model` | Runs the two protocol models (outside CI, about 8 minutes) |
| `make signoff` | Builds both revisions from the committed files through the GDS and the views, runs `signoff run` on `signoff/rxba.toml` and `signoff/rxba_eco.toml` (two at a time at most, beside the ECO rounds and the views) and the project's own checks on both, and writes the wall time by step to `build/signoff_times2.txt` (release 2.0's took 3 h 51 min at 7 threads in ``release_3``, release 1.1's 3 h 42 min in ``release_2``; `RELEASE=1` applies the release bars, `RECORD=1` renews `runs/signoff.csv`, not both in one run) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair`, `make eco`, `make recover`, `make final` | Flow stages; each saves a database under `build/flow2/` and is redone only when its inputs change |
| `FLOW_REV=1 make ...` | Any flow target with release 1.1's stages, into `build/flow/`, `build/eco/` and `build/signoff/` (the sign-off configurations and record stay flow revision 2's) |
| `make eco-final`, `make eco-gds` | The 143 MHz timing ECO on the base's final database, into `build/eco2/` (7 threads, fixed) |
| `make views`, `make views-rxba`, `make views-rxba_eco` | The hand-off views of both revisions or of one, into `build/views2/REVISION/` (`-j2` writes two at a time) |
| `make abstract-test` | Shows the abstract writer and its check against the layout failing on damaged inputs |
| `make trial`, `make trial-rxba`, `make trial-rxba_eco`, `make trial-bad` | The trial integration of each revision's abstract in a top of the project's own, into `build/trial2/`; `trial-bad` passes only if the stock abstract and two damaged ones fail (outside CI, under a minute each) |
| `make views-probe` | Times each revision's timing views beside the block with the input driver and the derates apart, into `build/probe2/` |
| `make views-readback`, `make views-readback-test` | Loads each revision's views as the level above does and writes `readback.txt` beside them; the test shows it failing on damaged views |
| `make scan-sim`, `make xcheck`, `make clock-report` | The scan shift simulation, the four-state check and the clock report; each has a `-test` target that shows it failing on a bad input |
| `signoff run signoff/rxba.toml --only bench` | The testbench on the RTL through sign-off |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
