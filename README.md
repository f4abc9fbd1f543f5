# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite. The base revision targets 138 MHz, and a timing ECO raises it
to 143 MHz.

![Placed design](runs/place_2.png)

The design is **not signed off**. The RTL, testbench, protocol models, constraints and the flow through placement
exist; placed timing misses, and routing, GDS and the full sign-off run are still to come.

## Targets and results

Figures come from the runs named. The bench figures are from commit 8493467; synthesis and the first placement
(place_1) ran on commit 06420ca's RTL, and place_2 on commit 8493467's RTL with the repair of place_2.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 1 word per cycle | 1.0 | bench `test=workload`, sign-off function checks |
| PHY word to MPDU word | constant, at most 6 cycles | 6, constant in every run | bench, all 12 runs |
| End of PPDU to first bitmap word | at most 9 cycles, gapless | 9 | bench, all 12 runs |
| Update rate | one update every 4 cycles | 4 (shortest gap between back-to-back MPDUs of one agreement) | bench `test=workload` |
| Size | about 31,000 cells | 31,213 cells, `CACHE_ENTRIES` = 4 | `runs/synth_1.rst` |
| Starting utilization | 52% | 52.1% | `runs/synth_1.rst`, floorplan check |
| Setup at 138 MHz, slow corner | WNS >= 0 | -3.583 ns at placement (estimated parasitics); -2.140 ns after the clock tree on the earlier RTL and flow | `runs/place_2.rst`, `runs/place_1.rst` |
| Setup at 143 MHz, slow corner | WNS >= 0 | -3.836 ns at placement; -2.393 ns after the clock tree on the earlier RTL and flow | `runs/place_2.rst`, `runs/place_1.rst` |
| Hold, both corners | >= 0 | -0.03 ns at the slow corner; fast corner not run | `runs/place_1.rst` |
| Static IR drop | within 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed:
- Specification, interface, review table and protocol models (`doc/`, `model/`). `make model` passes both Murphi
  models in four configurations, and `make model-bad` shows three known faults reported.
- RTL of every unit of the plan, with all 12 macros, scan ports and clock gates (`rtl/`).
- Testbench and reference model (`tb/`): all 12 runs pass on the RTL; coverage and mutants pass sign-off's bars.
- Constraints for `func`, `capture` and `shift`; the flow through placement and clock tree; the floorplan check.

Open:
- Placed timing misses by 3.6 ns at placement (`runs/place_2.rst`). The worst paths now carry the fine-shift amount
  and the stream state across the die into the stream register and the SRAM enables; they need RTL registers near
  their loads, and setup repair at placement must fit the CI time.
- Global routing did not finish; no GDS, abstracts or timing models yet.
- The SRAM clock lead, the `clk_axi` balance, the hold delay on SRAM inputs and the IR-drop analysis.
- The full `signoff run`, the scan shift simulation, the four-state Icarus simulation and the skew script.
- Eight mutants survive in the CI run of commit 0d2e01c (within the bars) and want sharper tests.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` installs Debian's `rumur` if it is
missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement with its constraint checks, sign-off's early checks on the placed design, and the floorplan check's bad-input test |
| `make model` | Runs the two protocol models (outside CI, about 8 minutes) |
| `make synth`, `make floorplan`, `make place`, `make cts` | Flow stages; each saves a database under `build/flow/` and is redone only when its inputs change |
| `signoff run signoff/rxba.toml --only bench` | The testbench on the RTL through sign-off |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
