# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite. The base revision targets 138 MHz, and a timing ECO raises it
to 143 MHz.

![Routed design](runs/route_5.png)

The design is **signed off at 138 MHz**: the full sign-off run ``signoff_5`` of the layout that the committed flow
builds ends in SIGNOFF PASS, with every check passed and nothing pending (`runs/signoff_5.rst`). The project's own
checks pass on the same layout. Setup meets by +0.010 ns at the slow corner and hold by +0.036 ns. The 143 MHz
timing ECO is not run: the same layout reads -0.243 ns of setup at 6.993 ns.

## RTL freeze

The RTL is frozen at commit 83ad33c, with this outline: die 2,551.7 by 1,277.6 um, core 2,531.5 by 1,255.0 um
(3.18 mm2), 51.9% utilization of the netlist entering the floorplan, west zone 300 um, east zone 582 um. An RTL
change from here on needs a reason from a report, a review finding or a failing test. The derivation and the table of
changes since the freeze are in `doc/spec.rst` (Floorplan, RTL freeze). The two changes (an end word in a stream
decision cycle, and the aging sweep held off the memories during ADD and DELETE) bring the netlist to 619,754 um2,
52.0% of the same core.

## Targets and results

Figures come from the runs named in `runs/runs.rst`. The layout figures are those of the committed flow at commit
3d0ba15 on the RTL of commit dab1f50: ``route_5b`` is its build through the repair rounds (`runs/route_5.rst`),
``eco_1`` its timing ECO (`runs/eco_1.rst`) and ``signoff_5`` its full sign-off run (`runs/signoff_5.rst`, figures
in `runs/signoff.csv`). Later commits change records, documents and the pending list only.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 1 word per cycle | 1.0 | bench `test=workload`, sign-off goals |
| PHY word to MPDU word | constant, at most 6 cycles | 6, constant in every run | bench, all 12 runs |
| End of PPDU to first bitmap word | at most 9 cycles, gapless | 9 | bench, all 12 runs |
| Update rate | one update every 4 cycles | 4 (shortest gap between back-to-back MPDUs of one agreement) | bench `test=workload` |
| Size | about 31,000 cells | 32,392 cells from synthesis, 30,134 logic cells | signoff_5 |
| Starting utilization | 52% | 52.0% | floorplan of route_5b, floorplan check |
| Setup at 138 MHz, slow corner | WNS >= 0 | +0.0097 ns; recovery met | signoff_5 |
| Setup at 143 MHz, slow corner | WNS >= 0 | -0.243 ns on the flow's extraction of the 138 MHz layout; the 143 MHz ECO is not run | views step of signoff_5 |
| Hold, every corner and mode | >= 0 | +0.036 ns; SRAM inputs +0.071 ns on the flow's extraction | signoff_5 |
| SRAM clock lead | about 0.5 ns at the slow corner | 0.463 to 0.502 ns at the slow corner, all 12 macros | signoff_5, clock report |
| `clk_axi` balance | within 100 ps at every corner | +0.034 ns slow, -0.022 ns typical, -0.038 ns fast | signoff_5, clock report |
| Port registers, slow corner | measured | insertion 2.73 ns (PHY), 2.75 ns (MPDU), 2.87 ns (bitmap), 2.91 ns (AXI); skew 0.28, 0.34, 0.24, 0.15 ns | signoff_5, clock report |
| Global routing | no overflow | 0 (30 iterations allowed) | route_5b |
| Detailed routing | no violation | 0, 4.01 m of wire, every net routed | route_5b, eco_1, signoff_5 |
| Antennas | none | 0 | signoff_5 |
| DRC, LVS | clean | 0 DRC violations; LVS clean | signoff_5 |
| Power | measured | 37.04 mW | signoff_5 |
| Static IR drop | within 3% per rail | 1.08 mV on VDD (0.09%), 1.63 mV on VSS (0.14%), with ideal supplies at the TopMetal2 pins | signoff_5 |
| Gate-level simulation | passes from random states and SRAM contents | 24 of 24 items | signoff_5 |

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
  leads on its own extraction), a data-path timing ECO on the routed database, the final database, the GDS and the
  hand-off views (`make final`, `make views`). The stages' own extraction reads the same slack as sign-off's (to
  0.03 ps on signoff_3 and signoff_4).
- A full sign-off run of the committed layout: SIGNOFF PASS (`runs/signoff_5.rst`).
- The project's own checks beside it, on the same layout: the scan shift simulation through all 8 chains of the
  routed netlist with its bad-input tests, the Icarus four-state check, the floorplan check and the clock report
  (`make signoff`).
- Hand-off views of each revision in `build/views/rxba/` and `build/views/rxba_eco/`: a Liberty timing view for each
  of the slow, typical and fast corners, each written in a session with only that corner loaded, the abstract LEF,
  the netlist, the GDS, each corner's SPEF and each mode's SDC with every value resolved. Each SDC reads in OpenSTA
  on the views' netlist and SPEF with the same worst slack as the project's constraints, and the read-back loads the
  abstract and timing views under a wrapper beside the block's own timing (`runs/views_1.rst`, base revision).
  `doc/integration.rst` holds the integration notes.
- CI (`make ci`) passes on a clean clone of commit 153cad3 in 21 minutes at 4 threads.

Open:
- 143 MHz: the 138 MHz layout reads -0.243 ns of setup at the slow corner at 6.993 ns on the flow's extraction.
  The timing ECO to 143 MHz is not run.
- Setup margin at 138 MHz is thin: +0.010 ns on the flow's extraction after the ECO's second round.
- Weakness: timing on global routes, even with the LEF's via resistance and the corner capacitance, read about
  0.37 ns better than the extraction of the same design routed without that repair (`runs/route_5.rst`), so the repair
  rounds after detailed routing still carry most of the closure.
- Weakness: the clock stage aims the `clk_axi` balance and the SRAM leads on placement estimates, which were off by
  up to 0.14 ns against the extraction; the repair rounds' trims on the extraction correct them, so the clock tree's
  last buffers change after detailed routing.
- Weakness: an ECO round's pin swaps read 0.045 ns worse once routed in one build (`runs/eco_1.rst`); the stage
  keeps a round only when its extraction reads no worse.
- The repair rounds still hold their own copy of the net-touch code that the ECO takes from `flow/edit_lib.tcl`; it
  moves there with the next change of the repair stage, since any such change rebuilds every round.
- The ECO revision's views are not yet built, because its layout does not exist yet.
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
| `make signoff` | Builds every result from the committed files through the GDS and the views, then runs `signoff run signoff/rxba.toml` and the project's own checks (hours; `RECORD=1` renews `runs/signoff.csv`) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair`, `make eco`, `make final` | Flow stages; each saves a database under `build/flow/` and is redone only when its inputs change |
| `make views`, `make views-rxba`, `make views-rxba_eco` | The hand-off views of both revisions or of one, into `build/views/REVISION/` (`-j2` writes two at a time) |
| `make views-readback`, `make views-readback-test` | Loads each revision's views as the level above does and writes `readback.txt` beside them; the test shows it failing on damaged views |
| `make scan-sim`, `make xcheck`, `make clock-report` | The scan shift simulation, the four-state check and the clock report; each has a `-test` target that shows it failing on a bad input |
| `signoff run signoff/rxba.toml --only bench` | The testbench on the RTL through sign-off |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files.
