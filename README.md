# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite. The base revision targets 138 MHz, and a timing ECO raises it
to 143 MHz.

![Routed design of the 143 MHz revision](runs/rxba_eco_2.png)

**Release 1.1** (commit ad5a4ee, run ``release_2``, `runs/release_2.rst`): the design is **signed off at 138 MHz
and at 143 MHz**. One uninterrupted `make signoff` with the release bars on a clean clone rebuilt both revisions
byte for byte as release 1.0 (commit 1243fd6, `runs/release_1.rst`) signed them off, wrote their views and ran the
project's own checks: 16 of 16 steps in 3 h 42 min at 7 threads, and SIGNOFF PASS on both configurations with
nothing pending. Release 1.1 adds an abstract that the level above can route to: each pin sits in an opening of the
obstructions on its own layer, the clock pins are marked, and every pin carries antenna figures. A trial
integration of each revision routes all 382 pins and joins every supply strap with no violation (`runs/trial_1.rst`).
The base revision ``rxba`` is the layout of the committed flow, and its full sign-off runs end in SIGNOFF PASS
(``signoff_6``, `runs/signoff_6.rst`; ``release_2``). The 143 MHz revision ``rxba_eco`` is a timing ECO on that
database. One round buffers 54 long wires at their weak drivers, upsizes the chain buffers on the failing paths and
repairs the rest with the clock tree, registers and SRAMs held. It touches 186 of the base's 47,292 standard cells
(0.39%) and adds 1,939.6 um2 (0.25%), and its full sign-off runs end in SIGNOFF PASS (``signoff_eco_1``,
`runs/rxba_eco_2.rst`; ``release_2``). The project's own checks pass on both layouts.

**Release 2.0 in work: area and power recovery** (flow revision 2, `FLOW_REV=2`, kept out of the default `make
signoff` until both revisions end with nothing failing). The default flow still builds release 1.1's layouts, and
release 1.1 is rebuilt from its commit: `git checkout ad5a4ee && THREADS=7 make signoff`. Flow revision 2 shares
each tie cell among up to 8 loads within 40 um (1,362 ties in place of 7,095) and lets the tree builder match the
clock branches by construction, with `sg13g2_buf_4` leaves and no balancing chain but the `clk_axi` root's
(`doc/spec.rst`, Clock trees of flow revision 2). Its base layout ``flow2`` (flow of commit 57362f2,
`runs/route_6.rst`) meets both locked goals of the 138 MHz revision, 719,342 um2 of standard cells (goal 735,000;
release 1.1 789,669) and 28.31 mW (goal 34.8; release 1.1 37.04), with setup +0.0044 ns and hold +0.041 ns, and its
port registers sit 2.15 to 2.26 ns behind the clock pin at the slow corner (release 1.1: 2.73 to 2.91). It is not
signed off: four clock pins reach 158.6 ps of slew at the typical corner against 150, and its sign-off run also
flags the record of release 1.1's figures and the two goal rows it no longer needs. Its 143 MHz revision ``eco2``
meets both of its goals too, 722,173 um2 (goal 745,000) and 29.34 mW (goal 36.1), with setup +0.088 ns, and
touches 0.58% of the cells; it fails on the same four clock pins. Power and area by cell class of
release 1.1 are in `runs/power_1.rst`, and the recovery stage after routing, which has not yet kept a round, in
`runs/recover_1.rst`.

## RTL freeze

The RTL is frozen at commit 83ad33c, with this outline: die 2,551.7 by 1,277.6 um, core 2,531.5 by 1,255.0 um
(3.18 mm2), 51.9% utilization of the netlist entering the floorplan, west zone 300 um, east zone 582 um. An RTL
change from here on needs a reason from a report, a review finding or a failing test. The derivation and the table of
changes since the freeze are in `doc/spec.rst` (Floorplan, RTL freeze). The two changes (an end word in a stream
decision cycle, and the aging sweep held off the memories during ADD and DELETE) bring the netlist to 619,754 um2,
52.0% of the same core.

## Targets and results

The figures in the table are those of release 1.1, commit ad5a4ee: ``release_2`` rebuilt both layouts from a clean
clone, and they are the same files as those of release 1.0 (``release_1``, commit 1243fd6) and of the runs below
(`runs/release_2.rst`). Later commits add records, documents, the views probe and changes to the read-back, trial
and test scripts, none of them an input of a layout or a view.
The base revision's layout was first built by the committed flow at commit 3d0ba15 on the RTL of commit dab1f50:
``route_5b`` is its build through the repair rounds (`runs/route_5.rst`), ``eco_1`` its data-path ECO stage
(`runs/eco_1.rst`), and ``signoff_5`` and ``signoff_6`` its full sign-off runs (`runs/signoff_5.rst`,
`runs/signoff_6.rst`). No later commit changes an input of the base's stages, so `make final` rebuilds nothing.
The 143 MHz revision's figures come from ``make eco-gds`` of commit 11e8645 on that database and its full sign-off
run ``signoff_eco_1`` (`runs/rxba_eco_2.rst`). Every run is listed in `runs/runs.rst`.

| Target | Specification | Base `rxba`, 138 MHz | ECO `rxba_eco`, 143 MHz | Run |
|---|---|---|---|---|
| Sustained rate | 1 word per cycle | 1.0 (RTL and netlist) | 1.0 (RTL and netlist) | bench `test=workload` in the sign-off runs, gate-level runs of the final netlists |
| PHY word to MPDU word | constant, at most 6 cycles | 6 (RTL and netlist) | 6 (RTL and netlist) | bench, all 12 runs; gate-level workload runs |
| End of PPDU to first bitmap word | at most 9 cycles, gapless | 9 (RTL and netlist) | 9 (RTL and netlist) | bench, all 12 runs; gate-level workload runs |
| Update rate | one update every 4 cycles | 4 | 4 | bench `test=workload` |
| Size | about 31,000 cells | 30,134 logic cells (32,392 from synthesis) | the same logic; 57 cells added | signoff_5, signoff_eco_1 |
| Starting utilization | 52% | 52.0% | frozen | floorplan check |
| Outline | fixed at RTL freeze | 2,551.68 by 1,277.64 um | unchanged (frozen check) | signoff_6, signoff_eco_1 |
| Setup, slow corner | WNS >= 0 | +0.0097 ns at 7.246 ns | +0.0568 ns at 6.993 ns | signoff_6, signoff_eco_1, release_1, release_2 |
| Hold, every corner and mode | >= 0 | +0.036 ns | +0.040 ns | signoff_6, signoff_eco_1, release_1, release_2 |
| ECO touch | at most 5% of standard cells | | 186 cells, 0.39% | signoff_eco_1 goals, `scripts/eco_touch.py` |
| ECO area | at most 3% added | | 1,939.6 um2, 0.25% | signoff_eco_1 goals, `scripts/eco_touch.py` |
| ECO freeze | RTL, floorplan, pins, macros, clock tree | | logic, ports, pins, pin order, outline and clock tree unchanged | signoff_eco_1 `frozen` |
| SRAM clock lead | about 0.5 ns at the slow corner | 0.463 to 0.502 ns | 0.463 to 0.502 ns | clock report |
| `clk_axi` balance | within 100 ps at every corner | +0.034, -0.022, -0.038 ns | +0.035, -0.020, -0.037 ns | clock report (slow, typical, fast) |
| Port registers, slow corner | measured | insertion 2.73 (PHY), 2.75 (MPDU), 2.87 (bitmap), 2.91 ns (AXI) | the same to 6 ps | clock report |
| Global routing | no overflow | 0 | 0 | route_5b, ECO round |
| Detailed routing, antennas | no violation | 0, 4.01 m of wire | 0 | sign-off runs |
| DRC, LVS | clean | clean | clean | sign-off runs (the release runs leave out the kit's extra DRC rules) |
| Power | measured | 37.04 mW | 38.39 mW | sign-off runs, typical corner |
| Static IR drop | within 3% per rail | 0.09% VDD, 0.14% VSS | 0.09% VDD, 0.14% VSS | sign-off runs, ideal supplies at the TopMetal2 straps |
| Gate-level simulation | passes from random states | 24 of 24 | 24 of 24 | sign-off runs |
| Abstract | routable from the level above | 382 of 382 pins routed, 0 violations, 0 antenna violations, 42 of 42 strap ends joined | the same abstract | trial_1, release_2 |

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
- Release 1.0 (`runs/release_1.rst`, commit 1243fd6) took two invocations: the first asked to record and release in
  one run, which the sign-off command refuses, and `scripts/signoff.sh` now refuses that combination at the start.
- Hand-off views of each revision in `build/views/rxba/` and `build/views/rxba_eco/` (`make views`): a Liberty timing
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
  stock abstract and on two damaged ones.
- CI (`make ci`) passes on a clean clone of commit 1686b0d with an empty home folder, 8 of 8 steps at 6 threads,
  among them the ECO configuration's lock, design and bench checks at 143 MHz and the abstract writer's bad-input
  test. Later commits change the README, the run records and the pending rows' reasons only.

Open (release 2.0, flow revision 2):
- The locked area and power goals stand in `signoff/pending` with release 1.1's figures, since the default flow
  builds release 1.1's layouts. Both revisions of flow revision 2 meet them (`runs/route_6.rst`).
- The ECO configuration's touch and area goals are written against release 1.1's base (47,292 cells,
  789,668.6 um2), so on flow revision 2 they pass with figures that do not describe its ECO; `scripts/eco_touch.py`
  counts 0.58% and 0.39% against its own base.
- Flow revision 2's base fails sign-off's clock slew check on four pins (158.6 ps at typical, limit 150), which a
  buffer of a gated tree drives from 650 um away. The clock stage now repeats clock wires every 500 um in place of
  800, which took the worst clock-pin slew of its estimate from 0.236 to 0.119 ns at the slow corner and the mean
  latency from 2.346 to 2.393 ns on the same placement. No full build has run with that change, so ``flow2`` is the
  flow of commit 57362f2.
- Setup at 138 MHz in flow revision 2 ends at +0.0044 ns, below release 1.1's +0.0097 ns, the least
  that release 2.0 may end with. Four SRAM leads are 0.383 to 0.392 ns against the clock report's 0.40 ns floor.
- The port registers' insertion delay is 2.207 to 2.263 ns on the MPDU, bitmap and AXI ports against the 2.2 ns aim.
  The tree builder's five level-balancing buffers at the root of the free registers' tree (about 0.62 ns) stand;
  no tree without them has been built (`runs/cts_4.rst`).
- The recovery stage after routing (`flow/recover.sh`) saved 15,000 to 21,000 um2 on release 1.1's base but fell
  below the setup floor in both rounds, which were dropped (`runs/recover_1.rst`). Flow revision 2 does not use it.
- Not yet done for release 2.0: the views, abstract, trial integration, views probe and integration notes of the
  recovered layouts, `runs/signoff.csv` renewed with `--record`, and the release run.

Open:
- The release runs leave out the kit's extra DRC rules, as the sign-off command does at a release of over 10,000
  cells; ``signoff_6`` and ``signoff_eco_1`` ran them on the same layouts and passed.
- Setup margin at 138 MHz is thin: +0.010 ns. At 143 MHz it is +0.057 ns.
- The timing views carry no OCV and no input driver, since `write_timing_model` sets the session's derates aside
  (a view written with 5%, 50% or no derate is the same file). Against the block timed with the project's
  constraints they read up to 0.355 ns early at the slow corner; with the integrator's own `sg13g2_buf_4` and 5% OCV
  the input checks still miss up to 0.349 ns. `doc/integration.rst` (Margins on the timing views) gives the margin
  to add for each arc class (`runs/views_4.rst`).
- The abstract gives no partial metal area on its pins, so the level above's antenna check counts only its own
  wire into the block's gates. The trial integration used OpenROAD's router only, read no timing, and ran the kit's
  metal and top-metal DRC tables but not LVS on the merged layout (`runs/trial_1.rst`).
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
| `make signoff` | Builds both revisions from the committed files through the GDS and the views, runs `signoff run` on `signoff/rxba.toml` and `signoff/rxba_eco.toml` (two at a time at most, beside the ECO rounds and the views) and the project's own checks on both, and writes the wall time by step to `build/signoff_times.txt` (3 h 42 min at 7 threads in ``release_2``; `RELEASE=1` applies the release bars, `RECORD=1` renews `runs/signoff.csv`, not both in one run) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair`, `make eco`, `make final` | Flow stages; each saves a database under `build/flow/` and is redone only when its inputs change |
| `FLOW_REV=2 make ...` | Any target with flow revision 2, into `build/flow2/`, `build/eco2/` and `build/signoff2/`; `make recover` runs the recovery stage on `build/flow2/eco.odb` |
| `make eco-final`, `make eco-gds` | The 143 MHz timing ECO on the base's final database, into `build/eco/` (7 threads, fixed) |
| `make views`, `make views-rxba`, `make views-rxba_eco` | The hand-off views of both revisions or of one, into `build/views/REVISION/` (`-j2` writes two at a time) |
| `make abstract-test` | Shows the abstract writer and its check against the layout failing on damaged inputs |
| `make trial`, `make trial-rxba`, `make trial-rxba_eco`, `make trial-bad` | The trial integration of each revision's abstract in a top of the project's own, into `build/trial/`; `trial-bad` passes only if the stock abstract and two damaged ones fail (outside CI, under a minute each) |
| `make views-probe` | Times each revision's timing views beside the block with the input driver and the derates apart, into `build/probe/` |
| `make views-readback`, `make views-readback-test` | Loads each revision's views as the level above does and writes `readback.txt` beside them; the test shows it failing on damaged views |
| `make scan-sim`, `make xcheck`, `make clock-report` | The scan shift simulation, the four-state check and the clock report; each has a `-test` target that shows it failing on a bad input |
| `signoff run signoff/rxba.toml --only bench` | The testbench on the RTL through sign-off |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
