# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite. The base revision targets 138 MHz, and a timing ECO raises it
to 143 MHz.

![Routed design](runs/route_4.png)

The design is **not signed off**. The RTL is frozen (see below), with two changes since the freeze that failing bench
phases called for. The committed flow builds the routed layout and its GDS from a clean checkout, and a full
sign-off run of it (``signoff_2``) passes DRC, LVS, routing, parasitics, antennas, gate-level simulation, power and
IR drop. Timing is not closed: setup misses by 0.219 ns at the slow corner and hold by 0.011 ns, and four SRAM
address pins break their slew limit.

## RTL freeze

The RTL is frozen at commit 83ad33c, with this outline: die 2,551.7 by 1,277.6 um, core 2,531.5 by 1,255.0 um
(3.18 mm2), 51.9% utilization of the netlist entering the floorplan, west zone 300 um, east zone 582 um. An RTL
change from here on needs a reason from a report, a review finding or a failing test. The derivation and the table of
changes since the freeze are in `doc/spec.rst` (Floorplan, RTL freeze). The two changes (an end word in a stream
decision cycle, and the aging sweep held off the memories during ADD and DELETE) bring the netlist to 619,754 um2,
52.0% of the same core.

## Targets and results

Figures come from the runs named in `runs/runs.rst`. The layout figures are those of the committed flow at commit
f7fad81 on the RTL of commit dab1f50: ``route_4`` is its build and ``signoff_2`` its full sign-off run
(`runs/signoff_2.rst`, figures in `runs/signoff.csv`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 1 word per cycle | 1.0 | bench `test=workload`, sign-off goals |
| PHY word to MPDU word | constant, at most 6 cycles | 6, constant in every run | bench, all 12 runs |
| End of PPDU to first bitmap word | at most 9 cycles, gapless | 9 | bench, all 12 runs |
| Update rate | one update every 4 cycles | 4 (shortest gap between back-to-back MPDUs of one agreement) | bench `test=workload` |
| Size | about 31,000 cells | 32,392 cells from synthesis, 30,134 logic cells | signoff_2 |
| Starting utilization | 52% | 52.0% | floorplan of route_3, floorplan check |
| Setup at 138 MHz, slow corner | WNS >= 0 | -0.219 ns (55 endpoints, TNS -3.71 ns), mostly SRAM address paths; recovery -0.068 ns from `axi_rst_n` | signoff_2 |
| Setup at 143 MHz, slow corner | WNS >= 0 | -0.420 ns at placement; not run on the layout | route_3 |
| Hold, every corner and mode | >= 0 | -0.011 ns at the fast corner (4 endpoints), -0.009 ns at an SRAM data input at the slow corner | signoff_2 |
| SRAM clock lead | about 0.5 ns at the slow corner | 0.466 to 0.623 ns at the slow corner; 4 of 12 macros over 0.60 ns by up to 0.023 ns | signoff_2, clock report |
| `clk_axi` balance | within 100 ps at every corner | 0.209 ns late at the slow corner, 0.091 ns typical, 0.037 ns fast (sign-off's mean register arrivals and the clock report alike) | signoff_2, clock report |
| Global routing | no overflow | 0 (30 iterations allowed) | route_3 |
| Detailed routing | no violation | 0, 4.00 m of wire, every net routed | route_4, signoff_2 |
| Antennas | none | 0 | signoff_2 |
| DRC, LVS | clean | 0 DRC violations; LVS clean | signoff_2 |
| Static IR drop | within 3% per rail | 1.65 mV (0.14%) static, with ideal supplies at the TopMetal2 pins | signoff_2 |
| Gate-level simulation | passes from random states and SRAM contents | 24 of 24 items | signoff_2 |

## What is closed and what is open

Closed:
- Specification, interface, review table and protocol models (`doc/`, `model/`). `make model` passes both Murphi
  models in six configurations, each under five minutes on one thread, and `make model-bad` shows seven known faults
  reported, among them the aging sweep left free during ADD and DELETE.
- RTL of every unit of the plan, with all 12 macros, scan ports and clock gates (`rtl/`).
- Testbench and reference model (`tb/`): all 12 runs pass; coverage 98.4% of lines and 97.8% of branches; mutants
  28 of 30 and 18 of 20 caught. The four survivors are argued equivalent in `doc/testbench.rst`, by reasoning and
  simulation, not by proof.
- Constraints for `func`, `capture` and `shift`; the flow from synthesis through placement fences, the clock tree,
  routing, repair rounds on the corner-scaled extraction, the final database and the GDS (`make final`). The repair
  stage's own timing of its result equals sign-off's (-0.219 ns both).
- A full sign-off run of the committed layout: every check passes but slack, electrical, and two stale rows of the pending list
  that the run showed had nothing left to excuse (`runs/signoff_2.rst`).
- The project's own checks beside it: the scan shift simulation through all 8 chains of the routed netlist, with its
  bad-input tests, the Icarus four-state check and the floorplan check (`make signoff`).
- CI (`make ci`) passes on a clean clone of commit cf2aa32 in 19 minutes at 4 threads.

Open (each is a row of `signoff/pending`):
- Setup, -0.219 ns: one repair round sizes its new nets on wire load models, since a placement source for the
  resizer stopped it or left it worse (`runs/route_4.rst`). A second round is not run yet.
- Recovery, -0.068 ns: the reset pins' input delay counts from the mean register latency, so the half-period bound
  leaves each pin about 0.4 ns to its synchronizer. The fix changes the constraints and so rebuilds the layout from
  the floorplan; it is not run yet.
- Hold, -0.011 ns on scan data inputs and an SRAM data input (review finding R7). The SRAM inputs are not yet
  reported apart.
- Slew at `A_ADDR[5]` of both `u_bitmap_way*_word3` macros, 1.14 ns against 0.60 ns: its driver sits about 200 um
  from the pins.
- The `clk_axi` balance, 0.209 ns late at the slow corner: the clock stage's last trim buffer, one `sg13g2_buf_1`
  ahead of the root buffer, overshot. Its fix changes the clock stage and is not run yet.
- The SRAM clock lead: 4 of the 12 macros (the bitmap words 0 and 1 of both ways) lead by 0.617 to 0.623 ns at
  the slow corner, over the 0.50 +- 0.10 ns that the clock report allows.
- Weakness: timing read in the session that made the changes disagreed with a new session by 1 ns, so each repair
  round is judged by a new extraction; a round's own repair still works on its in-session view.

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
