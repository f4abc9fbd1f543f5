# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite. The base revision targets 138 MHz, and a timing ECO raises it
to 143 MHz.

![Routed design](runs/route_3.png)

The design is **not signed off**. The RTL is frozen (see below), with two changes since the freeze that failing bench
phases called for. The bench, coverage, mutants and the four-state check pass. The committed flow now builds a
routed layout with no global-routing overflow and no detailed-routing violation, and a trial layout passed sign-off's
DRC and LVS. Timing after routing is not closed, and no full sign-off run of the committed layout exists yet.

## RTL freeze

The RTL is frozen at commit 83ad33c, with this outline: die 2,551.7 by 1,277.6 um, core 2,531.5 by 1,255.0 um
(3.18 mm2), 51.9% utilization of the netlist entering the floorplan, west zone 300 um, east zone 582 um. An RTL
change from here on needs a reason from a report, a review finding or a failing test. The derivation and the table of
changes since the freeze are in `doc/spec.rst` (Floorplan, RTL freeze). The two changes (an end word in a stream
decision cycle, and the aging sweep held off the memories during ADD and DELETE) bring the netlist to 619,754 um2,
52.0% of the same core.

## Targets and results

Figures come from the runs named. Unless a row says otherwise they come from the committed flow on the RTL of commit
dab1f50 (the flow of commit bdadbb4), run ``route_3`` in `runs/runs.rst`; the trial layout is ``route_2``.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 1 word per cycle | 1.0 | bench `test=workload`, sign-off function checks |
| PHY word to MPDU word | constant, at most 6 cycles | 6, constant in every run | bench, all 12 runs |
| End of PPDU to first bitmap word | at most 9 cycles, gapless | 9 | bench, all 12 runs |
| Update rate | one update every 4 cycles | 4 (shortest gap between back-to-back MPDUs of one agreement) | bench `test=workload` |
| Size | about 31,000 cells | 32,404 cells, `CACHE_ENTRIES` = 4 | synthesis of route_3 |
| Starting utilization | 52% | 52.0% | floorplan of route_3, floorplan check |
| Setup at 138 MHz, slow corner | WNS >= 0 | -0.167 ns at placement; -1.62 ns extracted after routing, before repair; -0.15 ns after one repair round (nominal extraction) | route_3 |
| Setup at 143 MHz, slow corner | WNS >= 0 | -0.420 ns at placement | route_3 |
| Hold, both corners | >= 0 | +0.05 ns after the clock tree (placement parasitics); -0.10 ns extracted after routing, before repair; -0.01 ns after repair | route_3 |
| SRAM clock lead | about 0.5 ns at the slow corner | 0.54 to 0.64 ns in the clock stage's estimate, aimed 0.10 ns high for routing; 0.39 to 0.42 ns against global routing with a 0.50 ns aim | route_3, `runs/cts_3.rst` |
| `clk_axi` balance | within 100 ps at every corner | 114 ps later than `clk` in the clock stage's estimate (the last trim step overshot) | route_3, `runs/cts_3.rst` |
| Global routing | no overflow | 0 (30 iterations allowed) | route_3 |
| Detailed routing | no violation | 0, 4.00 mm of wire | route_3 |
| Antennas | none | 136 nets after the first detailed route, 6 after the second, 1 after the repair stage | route_3 |
| DRC, LVS | clean | clean on the trial layout (the kit decks through sign-off) | `runs/route_2.rst` |
| Static IR drop | within 3% per rail | not run (sign-off's power and IR checks stopped on the trial netlist's naming fault) | `runs/route_2.rst` |

## What is closed and what is open

Closed:
- Specification, interface, review table and protocol models (`doc/`, `model/`). `make model` passes both Murphi
  models in six configurations, each under five minutes on one thread, and `make model-bad` shows six known faults
  reported.
- RTL of every unit of the plan, with all 12 macros, scan ports and clock gates (`rtl/`).
- Testbench and reference model (`tb/`): all 12 runs pass; coverage 98.4% of lines and 97.8% of branches; mutants
  28 of 30 and 18 of 20 caught. The four survivors are argued equivalent in `doc/testbench.rst`, by reasoning and
  simulation, not by proof.
- Constraints for `func`, `capture` and `shift`; the flow from synthesis through placement fences, the clock tree,
  routing, a repair stage on the extracted layout, the final database and the GDS (`make final`).
- Global routing with no overflow and detailed routing with no violation on the committed flow
  (`runs/place_5.rst`, `runs/route_2.rst`).
- The project's own checks: the scan shift simulation through all 8 chains (`make scan-sim`), the Icarus four-state
  check (`make xcheck`), the clock report at every corner (`make clock-report`), each with a bad-input test.
  `make signoff` builds through the GDS and runs them with the sign-off command.
- CI (`make ci`) passes on a clean clone of commit cf2aa32 in 19 minutes at 4 threads.

Open:
- Timing after routing: one repair round leaves setup -0.15 ns and hold -0.01 ns on the committed layout (nominal extraction, `runs/route_3.rst`). On the trial layout it took setup from -1.70 to -0.28 ns and left
  -0.24 ns of hold on bitmap write data (`runs/route_2.rst`). The figures of the committed layout are in
  `runs/route_3.rst`.
- The full `signoff run` of the committed layout, with every miss listed in `signoff/pending`. The trial layout's
  misses are in `runs/route_2.rst`; `signoff/pending` lists what is known to fail.
- The `clk_axi` balance: its delay is mostly cells and the core tree's partly wire, so the two corners spread by about
  0.18 ns against global routing, and the trim step of `sg13g2_buf_1` before the root buffer adds 0.19 ns instead of
  the intended fraction of the chain's 0.13 ns. A delay with wire in it, as in the core tree, is not built.
- The SRAM lead and the AXI balance are set on the placement estimate with offsets measured against global routing;
  the extracted figures come from the clock report on the final layout.
- Hold on the SRAM inputs (review finding R7) is repaired in the repair stage but not reported apart yet.
- Weakness: the pipeline model does not yet hold the aging sweep off the memories during ADD and DELETE (the RTL
  change of commit dab1f50), so no model run covers that wait; the bench phase `aging` does.
- Weakness: the scan shift simulation and gate-level runs have not run on a routed netlist of the committed flow.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` installs Debian's `rumur` if it is
missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, coverage, mutants), the four-state check and its bad-input test, the flow through placement with its constraint checks, sign-off's early checks on the placed design, and the floorplan check's bad-input test |
| `make model` | Runs the two protocol models (outside CI, about 8 minutes) |
| `make signoff` | Builds every result from the committed files through the GDS, then runs `signoff run signoff/rxba.toml` and the project's own checks (hours; `RECORD=1` renews `runs/signoff.csv`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair`, `make final` | Flow stages; each saves a database under `build/flow/` and is redone only when its inputs change |
| `make scan-sim`, `make xcheck`, `make clock-report` | The scan shift simulation, the four-state check and the clock report; each has a `-test` target that shows it failing on a bad input |
| `signoff run signoff/rxba.toml --only bench` | The testbench on the RTL through sign-off |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
