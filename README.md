# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite. The base revision targets 138 MHz, and a timing ECO raises it
to 143 MHz.

![Placed design](runs/place_4.png)

The design is **not signed off**. The RTL is frozen (see below), and the bench, coverage, mutants, the four-state
check and placement pass. Placed timing at the slow corner is within 3% of the 138 MHz period. Global routing does
not converge yet, so there is no routed database, GDS or full sign-off run.

## RTL freeze

The RTL is frozen at commit 83ad33c, with this outline: die 2,551.7 by 1,277.6 um, core 2,531.5 by 1,255.0 um
(3.18 mm2), 51.9% utilization of the netlist entering the floorplan, west zone 300 um, east zone 582 um. An RTL
change from here on needs a reason from a report, a review finding or a failing test. The derivation is in
`doc/spec.rst` (Floorplan, RTL freeze).

## Targets and results

Figures come from the runs named. The bench, coverage and mutant figures, place_4 and cts_2 come from the RTL of
commit 83ad33c (cts_2 with the clock stage of the commit that adds its per-pin SRAM lead); the first clock tree (cts_1) and the first global route come
from the RTL of commit 4938e8e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 1 word per cycle | 1.0 | bench `test=workload`, sign-off function checks |
| PHY word to MPDU word | constant, at most 6 cycles | 6, constant in every run | bench, all 12 runs |
| End of PPDU to first bitmap word | at most 9 cycles, gapless | 9 | bench, all 12 runs |
| Update rate | one update every 4 cycles | 4 (shortest gap between back-to-back MPDUs of one agreement) | bench `test=workload` |
| Size | about 31,000 cells | 32,380 cells, `CACHE_ENTRIES` = 4 | `runs/place_4.rst` |
| Starting utilization | 52% | 51.9% | `runs/place_4.rst`, floorplan check |
| Setup at 138 MHz, slow corner | WNS >= 0 | -0.196 ns at placement (estimated parasitics, 2.7% of the period) | `runs/place_4.rst` |
| Setup at 143 MHz, slow corner | WNS >= 0 | -0.449 ns at placement | `runs/place_4.rst` |
| Setup after the clock tree, 138 MHz | WNS >= 0 | -0.26 ns (placement parasitics) | `runs/cts_2.rst` |
| Hold, both corners | >= 0 | -0.03 ns after the clock tree (both corners loaded in one session); not routed | `runs/cts_2.rst` |
| SRAM clock lead | about 0.5 ns at the slow corner | 0.452 ns mean, 0.420 to 0.514 ns by pin, every pin within 0.50 +-0.10 | `runs/cts_2.rst`, `scripts/clock_report.sh` |
| `clk_axi` balance | within 100 ps at every corner | -15, -102 and -130 ps at slow, typical and fast | `runs/cts_2.rst` |
| Global routing | no overflow | 12,397 overflow units on the place_4 placement (2 iterations) | `runs/route_1.rst` |
| Static IR drop | within 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed:
- Specification, interface, review table and protocol models (`doc/`, `model/`). `make model` passes both Murphi
  models, and `make model-bad` shows three known faults reported.
- RTL of every unit of the plan, with all 12 macros, scan ports and clock gates (`rtl/`), re-pipelined so that
  placed timing is within 5% of the period at 138 MHz.
- Testbench and reference model (`tb/`): all 12 runs pass; coverage 98.4% of lines and 97.8% of branches; mutants
  28 of 30 and 15 of 20 caught (7 survivors, within the bars).
- Constraints for `func`, `capture` and `shift`; the flow through placement; the floorplan check; the clock stage
  with the plan's trunk, spines and taps, the SRAM clock lead and the `clk_axi` balance.
- The project's own checks: the scan shift simulation through all 8 chains (`make scan-sim`, passes on the placed
  netlist), the Icarus four-state check (`make xcheck`, passes), the clock report at every corner
  (`make clock-report`), each with a bad-input test. `make signoff` builds through the GDS and runs them with the
  sign-off command.
- Sign-off's gate-level simulation passes every bench run on the synthesized netlist of commit 83ad33c from three
  random start states and from all ones; the final netlist does not exist yet.
- Sign-off's structure and crossings checks pass on the placed design with the reset, related-clock and AXI field
  entries in `signoff/rxba.toml`.

Open:
- Global routing overflows over the macro rows, where the SRAMs block Metal1 to Metal4, on the window datapath
  between channels (`runs/route_1.rst`). A first fence of the channel logic by connectivity made it worse; the
  channel logic must be fenced by name. Detailed routing, antennas, fill, the GDS and the full `signoff run` wait for
  that, so their misses are not listed yet.
- The `clk_axi` balance holds at the slow corner only: -102 and -130 ps at the typical and fast corners
  (`runs/cts_2.rst`, `signoff/pending`).
- Hold on the SRAM inputs (review finding R7), IR drop, DRC, LVS and antennas have not been run.
- The Murphi pipeline model still follows the scoreboard before the re-pipelining: the age write that now also waits
  out a compare cycle, the aging decision that no longer waits on the compare, the write-back register and the window
  step in cycle 5 are not in it. `make model` passes on the committed models. A rewrite with those points ran past
  the five-minute limit in its free-traffic run (6.8 million states, no error found) and was not kept; the free run
  needs its aging choices cut down first.
- The scan shift simulation has not run on a routed netlist.

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` installs Debian's `rumur` if it is
missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks (lock, design, bench, coverage, mutants), the four-state check and its bad-input test, the flow through placement with its constraint checks, sign-off's early checks on the placed design, and the floorplan check's bad-input test |
| `make model` | Runs the two protocol models (outside CI, about 8 minutes) |
| `make signoff` | Builds every result from the committed files through the GDS, then runs `signoff run signoff/rxba.toml` and the project's own checks (hours) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each saves a database under `build/flow/` and is redone only when its inputs change |
| `make scan-sim`, `make xcheck`, `make clock-report` | The scan shift simulation, the four-state check and the clock report; each has a `-test` target that shows it failing on a bad input |
| `signoff run signoff/rxba.toml --only bench` | The testbench on the RTL through sign-off |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
