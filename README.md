# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite, and an interrupt reports commands, timeouts and lost work.
The base revision runs at 138 MHz, and a timing ECO raises it to 143 MHz.

![Base revision of the repaired RTL, signed off at 138 MHz, run repair_2](runs/repair_2.png)

## Releases

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 2.1 | 042b4b9 | Release 2.0 with the lost-event interrupt (`IRQ_STATUS[2]`), put into both routed revisions by a functional ECO (`runs/release_4.rst`) | `git checkout 042b4b9 && THREADS=7 make signoff` (5 h 25 min with other load) |
| 2.0 | d0e3b1a | Area and power recovery of flow revision 2, signed off at 138 and 143 MHz (`runs/release_3.rst`) | `git checkout d0e3b1a && THREADS=7 make signoff` (3 h 51 min) |
| 1.1 | ad5a4ee | Routable abstract, trial integration, timing views with margins (`runs/release_2.rst`) | `git checkout ad5a4ee && THREADS=7 make signoff` (3 h 42 min) |

Release 2.1 has two faults of its RTL, which `rtl/` now repairs (see Status): a posted ADD or DELETE can wait for as
long as PPDUs follow closely, and an AXI reset clears the aging settings between clock edges. The repaired RTL has
no release yet. Release 2.2 (spare cells and a metal-only ECO) is built again on the repaired layouts, and its
metal-only ECO does not close timing there (see Status).

Release 2.1 keeps release 2.0's RTL, testbench and flow as they were, and adds the lost-event interrupt by patches in
`eco/lostirq/` (RTL, testbench and hand-written gates), which make applies to a copy in `build/lostirq/src/`, and a
scripted ECO stage (`flow/lostirq_eco.tcl`) on each revision's final database. The specification (`doc/spec.rst`,
Release 2.1) and the interface (`doc/interface.rst`, Interrupt) describe the block with the interrupt and the
repairs.

## Targets and results

This table gives release 2.1's figures, before the repairs; those of the repaired layouts are in Status. The release
2.1 figures are those of the sign-off runs with `--record` of commit 1252699 (``lostirq_1``,
`runs/lostirq_1.rst`; `runs/signoff.csv`); the release run of commit 042b4b9 (``release_4``) rebuilt the same layouts
byte for byte and its four release sign-offs print the same figures. Release 2.0's (``route_7``, rebuilt by
``release_3`` and ``release_4``) stand beside them.

| Target | Specification | `rxba_lostirq`, 138 MHz | `rxba_eco_lostirq`, 143 MHz | Release 2.0, base / ECO | Run |
|---|---|---|---|---|---|
| Sustained rate | 1 word per cycle | 1.0 (RTL and final netlist) | 1.0 | 1.0 / 1.0 | bench `test=workload` in the sign-off runs, gate-level runs |
| PHY word to MPDU word | constant, at most 6 cycles | 6 | 6 | 6 / 6 | bench, all runs |
| End of PPDU to first bitmap word | at most 9 cycles, gapless | 9 | 9 | 9 / 9 | bench, all runs |
| Update rate | one update every 4 cycles | 4 | 4 | 4 / 4 | bench `test=workload` |
| Lost-event interrupt | every event sets LOST, in either phase; resets as specified | bench `test=registers,lost` passes on the RTL and the final netlist; the dropped lookup cannot be made at the ports | the same | | sign-off `bench`, `gatesim` |
| Equivalence | final netlist equals the patched RTL | `equiv` and `rtl` proved | proved | | sign-off runs |
| Size | about 31,000 cells | 30,152 logic cells | the same | 30,134 | sign-off runs |
| Outline, pins, placement | frozen since release 2.0 | unchanged (`frozen`) | unchanged | | sign-off `frozen` |
| Setup, slow corner | WNS >= 0 and not below release 2.0 | +0.0278 ns | +0.0580 ns | +0.0270 / +0.0577 ns | sign-off runs |
| Hold, every corner and mode | >= 0 | +0.0335 ns | +0.0440 ns | +0.0337 / +0.0440 ns | sign-off runs |
| Standard-cell area | at most 735,000 / 745,000 um2 | 708,452 um2 | 710,973 um2 | 707,772 / 710,292 um2 | sign-off `goals` |
| Power, typical corner, sign-off workload | at most 34.8 / 36.1 mW | 28.37 mW | 29.41 mW | 28.34 / 29.38 mW | sign-off `goals` |
| Functional ECO touch | at most 1% of release 2.0's cells | 39 cells, 0.094% | 39 cells, 0.093% | | sign-off `goals`, `scripts/eco_touch.py` |
| Functional ECO area | at most 0.5% added | 680 um2, 0.096% | 680 um2, 0.096% | | sign-off `goals`, `scripts/eco_touch.py` |
| Timing ECO (143 MHz) | at most 5% touched, 3% added | | release 2.0's, unchanged | 0.77%, 0.36% | `rxba_eco` |
| Scan | every flip-flop on a chain of its clock | 8 chains, longest 739 | 8 chains, longest 739 | longest 737 | `make scan-sim` |
| SRAM clock lead, `clk_axi` balance | about 0.5 ns; within 100 ps | 0.422 to 0.489 ns; +0.015, -0.015, -0.019 ns | 0.419 to 0.486 ns; +0.013, -0.016, -0.020 ns | 0.423 to 0.489 ns; +0.010, -0.018, -0.021 ns | clock report |
| Routing, antennas, DRC, LVS | clean | clean, with the kit's extra DRC rules | clean | clean | sign-off runs |
| Static IR drop | within 3% per rail | 0.088% | 0.091% | 0.07% / 0.09% VDD | sign-off runs |
| Abstract | routable from the level above | 382 of 382 pins routed, 0 violations; pins equal release 2.0's | 382 of 382, 0 violations | 382 of 382 pins | `make trial` |

## Status

The RTL in `rtl/` holds two repairs of release 2.1's RTL (commit 3250ed9), and both revisions of release 2.0's
flow are built again from it (run `repair_2`, `runs/repair_2.rst`, at 12 threads):
- A posted ADD or DELETE no longer waits for as long as PPDUs follow closely. It may start in the stream's tail
  cycles, in settle and decision cycles that find no stream, and in the cycle of a PPDU start (specification,
  Commands). `make command-gap` runs 18 cases: ADD and DELETE posted during 30 PPDUs at their first non-late starts
  after a stream, during PPDUs without a stream 0 to 5 idle cycles apart, and during a PPDU without a stream followed
  by one with a stream. 10 pass on `rtl/` and all 10 fail on the RTL before the repair (`make command-gap-test`).
- `AGE_TICK` and `AGE_LIMIT` are cleared by the synchronized AXI reset and have no asynchronous reset, as the command
  fields. `make reset-race` finds the nine `clk_axi` flip-flops that `clk` logic reads, none with an asynchronous
  reset, on `rtl/` and on the release 2.1 patch; its bad-input test (8 of 8) catches the RTL before the repair.
- The timing ECO now strengthens the slow drivers of the worst setup paths (commit c041ff4), which closed the base
  from -0.057 ns (`repair_1`) to +0.085 ns.
- The lock plans 31,000 cells. Sign-off's `size` passes on all eight configurations: 30,188 logic cells of 32,450
  (`rxba`, `rxba_eco`, `rxba_spares`, `rxba_eco_spares`) and 30,168 of 32,442 (the four configurations of the patched
  RTL), at most 46,500.
- The protocol models follow the repaired command window (`make model`, outside CI): 7 configurations pass and
  `make model-bad` reports all 9 known faults, among them a first lookup not held behind a command.
- CI passes on a clean clone with an empty home folder: commit c76941c, 22 of 22 steps at 3 threads; the later
  commits change records and the README only.

The figures below come from the sign-off runs of `repair_2` and `lostirq_4` (layouts of commits c041ff4 and
08945b7) and of `spares_2` and `metal_2` (the stages of commit 0e8555e), recorded in `runs/signoff.csv` unless
marked.

| Configuration | Verdict | Setup, slow corner | Hold | Standard-cell area | Power, typical corner |
|---|---|---|---|---|---|
| `rxba`, 138 MHz | **SIGNOFF PASS**, 29 passed (`--record`) | +0.084979 ns | +0.039010 ns | 720,280 um2 (at most 735,000) | 28.96 mW (at most 34.8) |
| `rxba_eco`, 143 MHz | **SIGNOFF PASS**, 30 passed (`--record`) | +0.065136 ns | +0.034520 ns | 722,230 um2 (at most 745,000) | 30.02 mW (at most 36.1) |
| `rxba_lostirq`, 138 MHz, lost-event ECO | **SIGNOFF PASS**, 30 passed (`--record`) | +0.082747 ns | +0.039010 ns | 721,000 um2, 0.11% of the base's cells touched, 0.10% area added | 29.00 mW |
| `rxba_eco_lostirq`, 143 MHz, lost-event ECO | **SIGNOFF PASS**, 30 passed (`--record`) | +0.060198 ns | +0.034439 ns | 722,960 um2, 0.11% touched, 0.10% added | 30.05 mW |
| `rxba_spares`, 138 MHz, spare groups | **SIGNOFF PASS**, 30 passed (`--record`) | +0.085079 ns | +0.039042 ns | 734,807 um2 (at most 735,000); 2.02% spare area | 28.97 mW |
| `rxba_eco_spares`, 143 MHz, spare groups | **SIGNOFF PASS**, 30 passed (`--record`) | +0.065785 ns | +0.036247 ns | 738,227 um2; 2.21% spare area | 30.02 mW |
| `rxba_metal`, 138 MHz, metal-only ECO | not run: the metal-only stage stops at the antenna rule | | | | |
| `rxba_eco_metal`, 143 MHz, metal-only ECO | SIGNOFF OPEN, 28 passed, `slack` and `goals` listed open (`--record`) | -0.168786 ns | +0.037740 ns | 738,227 um2 | 30.07 mW |

The seven that ran meet the bench figures (1 word per cycle, MPDU latency 6, bitmap latency 9, one update every 4
cycles), DRC with the kit's extra rules, LVS, antennas, IR drop, `equiv`, `rtl`, `gatesim`, `coverage` and `mutants`.
The 143 MHz ECO touches 0.71% of the base's cells and adds 0.27% of its area. On `rxba` and `rxba_eco`, the scan
shift (8 chains, longest 737), floorplan check and clock report (SRAM leads 0.438 to 0.517 ns, `clk_axi` balance
within 0.055 ns) pass, and their views pass read-back, the probe and the trial integration (382 of 382 nets routed,
0 violations). The spare map check passes on both spare databases (every register within 143.6 and
140.7 um of a group's cell) and its bad-input test catches 6 of 6 damaged copies.

Release 2.1's functional ECO on the repaired base takes hand-written gates traced again in the repaired netlist
(`eco/lostirq/patch_repaired.v`, `runs/lostirq_4.rst`): 52 cells added on each revision, none moved, resized or
removed. On the 143 MHz revision a rerouted net behind an `sg13g2_nand3_1` read -0.030 ns, and the stage's fix step
(`flow/lostirq_fix.tcl`) buffers that gate.
`eco/lostirq/patch.v` is release 2.0's, run by `make lostirq-gds LOSTIRQ_HAND=eco/lostirq/patch.v` at commit
930c6c5.

Release 2.2's spare stage on the repaired layouts (`runs/spares_2.rst`) puts a group only at the drivers of the
inputs of the waiting change that need one (6 of 36), gives each group one flip-flop and keeps the change's
flip-flops on two leaves of each clock, keeps a group's cells on one side of near-critical wires, and stops adding
groups below the revision's area limit: 69 and 76 groups (2.02% and 2.21%), 0 nets of the revisions rerouted, and
setup within 0.5 ps of each revision.

Open:
- 8 of the 18 command-gap cases fail: after a PPDU without a stream, a next PPDU that starts within 3 idle cycles of
  its end word is still processed first, so the command waits for as long as such PPDUs follow. With no idle cycle
  the scoreboard is busy in every cycle (lookup, read, compare and the update that waits for the FCS verdict), the
  last update retires 4 cycles after the end word and the next PPDU's first lookup can come one cycle later. The
  command's 4 cycles fit only by holding that lookup, and a short PPDU's last update would then miss its own stream
  decision (listed in `signoff/pending`).
- Release 2.2's metal-only ECO gives no usable layout (`runs/metal_2.rst`). On the base the stage stops with a
  release net over the antenna rule, the nearest free spare diode 452 um from its load. On the 143 MHz revision it
  routes clean but misses setup (-0.169 ns at sign-off) on the path into the lost event's register: its nearest
  spare flip-flop on a qualifying leaf lies 179 um (133 um on the base) from the driver of the lost timeout report,
  which arrives 0.21 ns (0.24 ns) before the register's required time. The leaves that gained a sink move their old
  sinks by up to 39.4 ps, against 5 ps (`make metal-leaf-arrivals`), and setup arcs of its views at the AXI ports
  grow by up to 1.69 ns (`make metal-view-arcs`). On the earlier siting with two flip-flops a group, both revisions
  routed and missed setup by 0.115 and 0.156 ns. A metal-only change on these layouts needs a spare flip-flop place
  on a qualifying leaf near that driver, which the spare stage's rules do not give. `runs/signoff.csv` still holds
  `rxba_metal`'s figures of release 2.2's first build (`runs/metal_1.rst`), on release 2.0's RTL.
- The release run has not been made. `make signoff` now also builds and signs off the two release 2.1 ECO
  configurations, a step that has not been run through `make signoff` yet.
- The protocol models leave out what their abstraction cannot show of the repaired command window: undecided PPDUs,
  and three of the stream's four tail cycles (`doc/protocol_models.rst`).

Release 2.2's first build stopped at commit 930c6c5 with the records `runs/spares_1.rst` and `runs/metal_1.rst`, on
release 2.0's RTL. Release 2.1 (`runs/release_4.rst`) is the last release. It has both faults above. Releases 2.0 and 1.1 are
recorded in `runs/runs.rst`; all three rebuild from their commits.

## Tools

The project needs the machine's `signoff` command (its sign-off: only SIGNOFF PASS is signed off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `make model`
installs Debian's `rumur` if it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks of releases 2.0, 2.1 and 2.2, the command-gap cases that pass and the reset race check with their bad-input tests, the four-state checks, the proof of the lost event's reset gate and its bad-input test, the flow through placement with its constraint checks, sign-off's early checks and the floorplan check's bad-input test |
| `make signoff` | Builds both revisions at 12 threads, release 2.1's two functional ECOs, release 2.2's two spare databases and two metal-only ECOs from the committed files through the GDS, runs `signoff run` on those eight configurations and the project's own checks, and writes the wall time by step to `build/signoff_times2.txt` (`RELEASE=1` applies the release bars, `RECORD=1` renews `runs/signoff.csv`) |
| `make synth` ... `make final`, `make eco-gds` | Release 2.0's flow stages into `build/flow2/` and its 143 MHz timing ECO into `build/eco2/`; each is redone only when its inputs change |
| `make lostirq-src`, `make lostirq-synth` | The patched copy of the RTL and testbench, and its synthesis |
| `make lostirq-gds` | Release 2.1's lost-event interrupt ECO on both revisions, into `build/lostirq/rxba/` and `build/lostirq/rxba_eco/` |
| `make spares`, `make spares-trial`, `make metal` | Release 2.2's spare groups on both revisions (`build/spares/`), the trial of the waiting change on them, and the metal-only ECO (`build/metal/`) |
| `make spare-check`, `make spare-check-test`, `make metal-leaf-arrivals`, `make metal-view-arcs` | The spare map check and its bad-input test, the arrivals of the leaves that gained a sink, and the view arcs against release 2.0's |
| `make views`, `make views-REVISION` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of `rxba`, `rxba_eco`, `rxba_lostirq` or `rxba_eco_lostirq`, into `build/views2/REVISION/` |
| `make views-readback`, `make views-probe`, `make trial`, `make trial-bad` | The views read back as the level above does, timed beside the block, and the trial integration of each abstract |
| `make scan-sim`, `make xcheck`, `make lostirq-xcheck`, `make clock-report`, `make lostirq-patch-test`, `make lostirq-gate-proof` | The project's own checks; each has a test that shows it failing on a bad input |
| `make command-gap`, `make command-gap-repaired`, `make command-gap-test` | The command-gap cases on `rtl/` (all 18, and the 10 that pass, as in CI), and the bad-input run on the RTL before the repair |
| `make reset-race`, `make reset-race-test` | The check that no `clk_axi` flip-flop read by `clk` logic has an asynchronous reset, and its bad-input test |
| `make model` | The two protocol models (outside CI) |
| `signoff run signoff/rxba_lostirq.toml --only bench` | The testbench of release 2.1 on the patched RTL through sign-off (after `make lostirq-src`) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files. The history of the
runs and releases is in `runs/runs.rst`.
