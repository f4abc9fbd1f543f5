# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite, and an interrupt reports commands, timeouts and lost work.
The base revision runs at 138 MHz, and a timing ECO raises it to 143 MHz.

![Routed base revision of release 2.1](runs/lostirq_1_rxba.png)

## Releases

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 2.1 | 042b4b9 | Release 2.0 with the lost-event interrupt (`IRQ_STATUS[2]`), put into both routed revisions by a functional ECO (`runs/release_4.rst`) | `git checkout 042b4b9 && THREADS=7 make signoff` (5 h 25 min with other load) |
| 2.0 | d0e3b1a | Area and power recovery of flow revision 2, signed off at 138 and 143 MHz (`runs/release_3.rst`) | `git checkout d0e3b1a && THREADS=7 make signoff` (3 h 51 min) |
| 1.1 | ad5a4ee | Routable abstract, trial integration, timing views with margins (`runs/release_2.rst`) | `git checkout ad5a4ee && THREADS=7 make signoff` (3 h 42 min) |

Release 2.1 keeps release 2.0's RTL, testbench and flow as they are, so `make` still rebuilds release 2.0's
databases byte for byte. The change is a set of patches in `eco/lostirq/` (RTL, testbench and hand-written gates),
which make applies to a copy in `build/lostirq/src/`, and a scripted ECO stage (`flow/lostirq_eco.tcl`) on each
revision's final database. The specification (`doc/spec.rst`, Release 2.1) and the interface (`doc/interface.rst`,
Interrupt) describe the block of release 2.1.

## Targets and results

The release 2.1 figures are those of the sign-off runs with `--record` of commit 1252699 (``lostirq_1``,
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

Closed:
- Release 2.1 (`runs/release_4.rst`): one uninterrupted `THREADS=7 RELEASE=1 make signoff` on a clean clone of
  042b4b9 passed all 28 steps in 19,494 s. It rebuilt release 2.0's layouts and both ECOs byte for byte, and all four
  configurations end in **SIGNOFF PASS** with the release bars. Trial, read-back and probe of all four revisions
  passed in the same clone.
- Releases 2.0 and 1.1 as recorded in `runs/runs.rst`; both rebuild from their commits.
- Release 2.1's function: the RTL patch, the testbench patch with the lost-event test, and the specification,
  interface and review table (findings E0 to E5 in `doc/design_review.rst`). Coverage 98.4% of lines and 98.1% of
  branches, mutants 28 of 30 and 18 of 20 caught (the four survivors as in release 2.0).
- The functional ECO of both revisions (`make lostirq-gds`, `runs/lostirq_1.rst`): 4 scan flip-flops and 35 gates
  and buffers added in free sites, no cell of release 2.0 moved, resized or removed. Both end in **SIGNOFF PASS**
  with `--record` (`signoff/rxba_lostirq.toml`, `signoff/rxba_eco_lostirq.toml`): `frozen`, `equiv` and `rtl`
  against the patched RTL, the touch and area goals, setup at or above release 2.0's, hold positive at every corner.
- The project's own checks on both 2.1 layouts: scan shift through all 8 chains, floorplan check, clock report
  (pass), four-state check of the patched RTL, and the patch check's bad-input test (`make lostirq-patch-test`).
- The views of both 2.1 revisions (`make views-rxba_lostirq views-rxba_eco_lostirq`), their read-back and probe,
  and the trial integration of both abstracts; the abstracts equal release 2.0's byte for byte.
- CI (`make ci`) passes on a clean clone with an empty home folder: on commit 8a1f73f, 14 of 14 steps in 931 s at
  8 threads (and on 9cf894d at 4 threads). Later commits change records and documents only.
- The proof that the lost event's `rst_sync_n` gate never changes its flip-flop's input (`make lostirq-gate-proof`,
  7 SAT claims) with its bad-input test (6 of 6), added after the release commit; it runs in CI.

Open:
- The dropped-lookup event cannot be made at the ports (no legal traffic fills the lookup queue), so no bench test
  sets LOST by it. Its path to LOST rests on the equivalence proof. The `rst_sync_n` gate of the first hold flip-flop
  is not seen at the ports either: a hand mutant that removes it survives the bench. `make lostirq-gate-proof` shows
  with Yosys's SAT solver that the gate never changes the flip-flop's input once the reset pin has been sampled on
  two clock edges, so no test can catch that mutant; the model samples resets at clock steps (`async2sync`).
- The design check allows 12 bench runs and release 2.0 uses all 12, so the lost-event test runs in the same
  simulation as the registers test (`+test=registers,lost`).
- The ECO's detailed route also rerouted 66 and 57 nets of the release whose pins did not change, 22 and 17 of
  them clock nets, and an antenna diode on the rerouted output net of `s_axi_rdata[7]` lengthened the views'
  `s_axi_rdata` clock-to-output arc by 0.13 ns (`doc/integration.rst`). An experiment that held the other wires as
  fixed wiring (`runs/lostirq_2.rst`) halved the rerouted nets but left 9 nets of the release without wires and
  lost 0.34 ps of setup, so it was not adopted; the cause of the lost wires was not found.
- The port registers' insertion delay misses the 2.2 ns aim at the slow corner on the AXI port (2.342 ns) and the
  bitmap port (2.204 ns), as in release 2.0. The recovery stage ran one round; a second was not tried.
- The timing views carry no OCV and no input driver; `doc/integration.rst` (Margins on the timing views) gives the
  margin to add. The release runs leave out the kit's extra DRC rules, which the record runs ran and passed.
- Older weaknesses stay as listed in `runs/runs.rst` (History of the releases).

## Tools

The project needs the machine's `signoff` command (its sign-off: only SIGNOFF PASS is signed off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `make model`
installs Debian's `rumur` if it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks of release 2.0 and 2.1, the four-state checks, the proof of the lost event's reset gate and its bad-input test, the flow through placement with its constraint checks, sign-off's early checks and the floorplan check's bad-input test |
| `make signoff` | Builds release 2.0's two revisions and release 2.1's two ECOs from the committed files through the GDS, runs `signoff run` on all four configurations and the project's own checks, and writes the wall time by step to `build/signoff_times2.txt` (`RELEASE=1` applies the release bars, `RECORD=1` renews `runs/signoff.csv`) |
| `make synth` ... `make final`, `make eco-gds` | Release 2.0's flow stages into `build/flow2/` and its 143 MHz timing ECO into `build/eco2/`; each is redone only when its inputs change |
| `make lostirq-src`, `make lostirq-synth` | The patched copy of the RTL and testbench, and its synthesis |
| `make lostirq-gds` | The lost-event interrupt ECO on both revisions, into `build/lostirq/rxba/` and `build/lostirq/rxba_eco/` |
| `make views`, `make views-REVISION` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of `rxba`, `rxba_eco`, `rxba_lostirq` or `rxba_eco_lostirq`, into `build/views2/REVISION/` |
| `make views-readback`, `make views-probe`, `make trial`, `make trial-bad` | The views read back as the level above does, timed beside the block, and the trial integration of each abstract |
| `make scan-sim`, `make xcheck`, `make lostirq-xcheck`, `make clock-report`, `make lostirq-patch-test`, `make lostirq-gate-proof` | The project's own checks; each has a test that shows it failing on a bad input |
| `make model` | The two protocol models (outside CI) |
| `signoff run signoff/rxba_lostirq.toml --only bench` | The testbench of release 2.1 on the patched RTL through sign-off (after `make lostirq-src`) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files. The history of the
runs and releases is in `runs/runs.rst`.
