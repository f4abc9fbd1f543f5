# Gargzdai-RXBA

Gargzdai-RXBA is the receive A-MPDU de-aggregator and block-ack scoreboard of a Wi-Fi 6 access-point MAC, built as
one flat hard macro in IHP SG13G2 with 12 single-port SRAMs. It takes decoded PSDUs from the PHY one 64-bit word per
cycle, finds the A-MPDU delimiters, checks every MPDU's FCS and passes the MPDUs on at a constant latency of 6
cycles. It records every QoS data MPDU in the 256-bit window of its block-ack agreement (512 agreements, a window
cache of 4 entries) and, after each PPDU, streams the touched windows to the transmit frame builder 9 cycles after the
PPDU's end. Software sets up agreements over AXI4-Lite, and an interrupt reports commands, timeouts and lost work.
The base revision runs at 138 MHz, and a timing ECO raises it to 143 MHz.

![Base revision of the RTL in rtl/ with its SRAM input diodes, signed off at 138 MHz, run antenna_1](runs/antenna_1.png)

## Releases

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 2.1 | 042b4b9 | Release 2.0 with the lost-event interrupt (`IRQ_STATUS[2]`), put into both routed revisions by a functional ECO (`runs/release_4.rst`) | `git checkout 042b4b9 && THREADS=7 make signoff` (5 h 25 min with other load) |
| 2.0 | d0e3b1a | Area and power recovery of flow revision 2, signed off at 138 and 143 MHz (`runs/release_3.rst`) | `git checkout d0e3b1a && THREADS=7 make signoff` (3 h 51 min) |
| 1.1 | ad5a4ee | Routable abstract, trial integration, timing views with margins (`runs/release_2.rst`) | `git checkout ad5a4ee && THREADS=7 make signoff` (3 h 42 min) |

Release 2.1 has two faults of its RTL, which `rtl/` repairs (see Status): a posted ADD or DELETE can wait for as
long as PPDUs follow closely, and an AXI reset clears the aging settings between clock edges. The RTL in `rtl/` has
no release yet. make builds both revisions from it, adds the lost-event interrupt by the patches in `eco/lostirq/`
(RTL, testbench and hand-written gates, applied to a copy in `build/lostirq/src/`) and a scripted functional ECO on
each revision's final database, and builds release 2.2's spare databases and metal-only ECO on those layouts. The
specification (`doc/spec.rst`) and the interface (`doc/interface.rst`) describe the block built from `rtl/` with the
lost-event patch.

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

The RTL in `rtl/` repairs two faults of release 2.1's RTL, and every layout is built from it with an antenna diode
beside each SRAM input that logic drives (run `antenna_1`, `runs/antenna_1.rst`: the RTL of commit e887e0e with the
flow of commit 52cec81 and the configurations of commit 2926473, base at 12 threads; the two spare databases again
in run `spares_3`, `runs/spares_3.rst`, with the flow of commit 1b9698f):
- A posted ADD or DELETE no longer holds every memory for 4 cycles. It reads its set in a free memory cycle and
  applies at a boundary between the lookups of two PPDUs: in the quiet window after the PPDU in progress, or, once a
  PPDU that started while it waited has begun its lookups, at the end of that PPDU's lookups however closely the next
  one follows. A late PPDU, or one abandoned by a restart, makes no lookup and never delays it: the flush of its
  held first header clears the flag that marks a PPDU's lookups as begun, and a held header marks its PPDU as
  overtaken only once the stream decision finds it not late. A DELETE hides its agreement from later lookups at the
  boundary and ends once no update of it is in flight and the stream has sent its last word (specification,
  Commands; interface, Agreement commands, with the bounds on its end). `make command-gap` runs 40 cases (ADD and
  DELETE during PPDUs with a stream, during PPDUs without a stream 0 to 5 idle cycles apart, between a failing and a
  good PPDU, with a second PPDU that carries the command's agreement, with a late PPDU after a PPDU whose one update
  commits at its end word, and with a PPDU abandoned by a restart 0 to 3 idle cycles after a failing one): all 40
  pass on `rtl/`. `make command-gap-test` runs them on three bad inputs: all 40 fail on the RTL before the command
  boundary, the 6 `late*` cases on the RTL before the flush clears the flag, and 2 `restart0` cases on the RTL
  before a restart keeps the mark.
- `AGE_TICK` and `AGE_LIMIT` are cleared by the synchronized AXI reset and have no asynchronous reset, as the command
  fields. `make reset-race` finds the nine `clk_axi` flip-flops that `clk` logic reads, none with an asynchronous
  reset, on `rtl/` and on the release 2.1 patch; its bad-input test (8 of 8) catches the RTL before the repair.
- `check_antennas`, which sign-off runs, knows of an SRAM only its LEF's figures, and the kit's rule counts a
  driver's diffusion only from the lowest metal that joins it to the gate. A base stage after the recovery round puts
  an `sg13g2_antennanp` on the net of each of the 866 SRAM inputs that logic drives, 23.1 to 60.2 um from its pin,
  and a second stage buffers the 3 SRAM input nets whose slew the diodes took over 0.55 ns; the 143 MHz and
  lost-event ECOs add a diode wherever a new buffer parts a pin from its diodes (none on these layouts). Tied inputs
  and the gates that SRAMs drive get none (specification, Antenna diodes at the SRAMs). `make diode-check` finds a
  diode within 100 um of every such input on all six layouts, and its bad-input test catches a net without its
  diodes. `make antenna-gds` reads each layout's GDS, SRAMs included, with the kit's antenna deck made stricter at
  run time; no SRAM input is over the limit on any of the six (see Open for three standard cells).
- The lost-event ECO takes hand-written gates (`eco/lostirq/patch_boundary.v`) moved to this base's nets by
  `flow/remap_hand_patch.py`; `patch_cones.py` finds them equal to the synthesis of the patched RTL on 262,144
  vectors. It hangs each new flip-flop on a clock leaf whose sinks lie within 100 um of it.
- The spare stage adds a group wherever a register lies beyond 150 um of every placed spare cell, and `make
  spare-check` fails when either revision fails its check.
- The protocol models follow the command boundary (`make model`, outside CI, run at commit e887e0e): 8
  configurations pass and `make model-bad` reports all 17 known faults.
- The spare stage routes the tie nets in a session of its own and copies their wires back in depth-first order from
  each driver (`flow/hold_lib.tcl`), since the extractor, joining the router's separate paths by their end points,
  left one tie net of the 138 MHz spare database in two pieces on the router's order.
- CI passes on a clean clone with an empty home folder: commit 1b9698f, 23 of 23 steps at 3 threads in about 23
  minutes beside two sign-off runs; the later commits change the records, the README and `signoff/pending` only.

The figures below come from the sign-off runs with `--record` of `antenna_1` (`runs/antenna_1/*_signoff.txt`) and,
for the two spare databases, of `spares_3` (`runs/spares_3/*_signoff.txt`), whose figures equal `antenna_1`'s
(`runs/signoff.csv`).

| Configuration | Verdict | Setup, slow corner | Hold | Standard-cell area | Power, typical corner |
|---|---|---|---|---|---|
| `rxba`, 138 MHz | **SIGNOFF PASS**, 29 passed | +0.095397 ns | +0.017628 ns | 718,671 um2 | 28.55 mW |
| `rxba_eco`, 143 MHz | **SIGNOFF PASS**, 30 passed | +0.062343 ns | +0.018403 ns | 721,206 um2, 0.80% of the base's cells touched, 0.35% area added | 29.59 mW |
| `rxba_lostirq`, 138 MHz, lost-event ECO | **SIGNOFF PASS**, 30 passed | +0.095535 ns | +0.017977 ns | 719,580 um2, 0.14% of the base's cells touched, 0.13% area added | 28.58 mW |
| `rxba_eco_lostirq`, 143 MHz, lost-event ECO | **SIGNOFF PASS**, 30 passed | +0.061251 ns | +0.018054 ns | 722,115 um2, 0.14% of the base's cells touched, 0.13% area added | 29.62 mW |
| `rxba_spares`, 138 MHz, spare groups | **SIGNOFF PASS**, 30 passed | +0.095422 ns | +0.017532 ns | 734,667 um2; 2.23% spare area | 28.55 mW |
| `rxba_eco_spares`, 143 MHz, spare groups | **SIGNOFF PASS**, 30 passed | +0.062343 ns (goal +0.0613 ns) | +0.018314 ns | 737,202 um2; 2.22% spare area | 29.59 mW |

All six meet the bench figures (1 word per cycle, MPDU latency 6, bitmap latency 9, one
update every 4 cycles), DRC with the kit's extra rules, LVS, antennas (`check_antennas`), IR drop, `equiv`, `rtl`,
`gatesim`, `coverage` and `mutants`. Sign-off's `size` passes with 33,178 synthesized cells (`rxba`). The 143 MHz ECO touches 0.80% of the
base's cells and adds 0.35% of its area by sign-off's count (0.58% and 0.35% by `eco_touch`). The spare stage adds 76
groups to each revision (15,996 um2), the farthest register 138.0 and 137.1 um from a spare cell by `make
spare-check`, and reroutes no net of either revision. On these layouts the own checks of the flow pass: `make
diode-check` and its bad-input test, `make antenna-gds-test`, scan shift of both revisions and both spare databases
(8 chains; the spare databases' on `spares_3`), the floorplan check of both revisions, `eco_touch`, the spare map check, and the clock report of both
revisions (SRAM clock lead 0.453 to 0.482 ns at 138 MHz and 0.451 to 0.480 ns at 143 MHz; `clk_axi` within 0.035 ns
of `clk`).

Open:
- `make antenna-gds` fails on all six layouts, on the same gates of three standard cells of the cache read logic,
  none at an SRAM: 200.6, 200.4 and 200.3 on Metal4 against 200, in `fanout11069` (`sg13g2_buf_1`) at (2447.2,
  636.9) um, an `sg13g2_and3_1` at (2191.6, 633.2) um and an `sg13g2_a221oi_1` at (2082.0, 546.3) um
  (`runs/antenna_1/*_antenna_gds.txt`; the spare databases' again on `spares_3`). `check_antennas` reads these nets
  under the limit, and the flow adds no diode for them.
- Not run on these layouts: the views and their read-back and probes, the abstract's test and the trial integration
  (`make views`, `make trial`), the trial of the waiting change on the spare databases (`make spares-trial`), the
  metal-only ECO and its views, and the release run (`THREADS=12 RELEASE=1 make signoff` on a clean checkout).
- Release 2.2's metal-only ECO is not built again on these layouts. On the layouts of commit 68a58ba
  (`runs/metal_2.rst`) the base's stage stopped with a release net over the antenna rule, and the 143 MHz revision
  routed clean but missed setup by 0.169 ns into the lost event's register, whose nearest qualifying spare
  flip-flop lay 179 um from the driver of its late input; leaf sinks moved by up to 39.4 ps against 5 ps and view
  arcs grew by up to 1.69 ns. Those rows stay in `signoff/pending`, and `runs/signoff.csv` still holds
  `rxba_metal`'s and `rxba_eco_metal`'s figures of those earlier builds. Their configurations now hold setup at
  +0.0943 and +0.0613 ns, the goals of these layouts.
- The protocol models leave out READ, resets and moving windows together with commands, and the pipeline model's
  stream tail is one cycle (`doc/protocol_models.rst`).

The hand patches that the current layouts no longer take stay in `eco/lostirq/`, outside the build and CI:
`patch_commands.v` runs at commit 5504982, `patch_repaired.v` at commit 68a58ba and `patch.v` at commit 930c6c5.

## Tools

The project needs the machine's `signoff` command (its sign-off: only SIGNOFF PASS is signed off), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `make model`
installs Debian's `rumur` if it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's function checks of releases 2.0, 2.1 and 2.2, the command-gap cases and the reset race check with their bad-input tests, the antenna deck's test on two small layouts, the four-state checks, the proof of the lost event's reset gate and its bad-input test, the flow through placement with its constraint checks, sign-off's early checks and the floorplan check's bad-input test |
| `make signoff` | Builds both revisions at 12 threads, release 2.1's two functional ECOs, release 2.2's two spare databases and two metal-only ECOs from the committed files through the GDS, runs `signoff run` on those eight configurations and the project's own checks, and writes the wall time by step to `build/signoff_times2.txt` (`RELEASE=1` applies the release bars, `RECORD=1` renews `runs/signoff.csv`) |
| `make synth` ... `make final`, `make eco-gds` | Release 2.0's flow stages into `build/flow2/` and its 143 MHz timing ECO into `build/eco2/`; each is redone only when its inputs change |
| `make lostirq-src`, `make lostirq-synth` | The patched copy of the RTL and testbench, and its synthesis |
| `make lostirq-gds` | Release 2.1's lost-event interrupt ECO on both revisions, into `build/lostirq/rxba/` and `build/lostirq/rxba_eco/` |
| `make spares`, `make spares-trial`, `make metal` | Release 2.2's spare groups on both revisions (`build/spares/`), the trial of the waiting change on them, and the metal-only ECO (`build/metal/`) |
| `make spare-check`, `make spare-check-test`, `make metal-leaf-arrivals`, `make metal-view-arcs` | The spare map check and its bad-input test, the arrivals of the leaves that gained a sink, and the view arcs against release 2.0's |
| `make diode-check`, `make diode-check-test`, `make antenna-gds`, `make antenna-gds-REVISION`, `make antenna-gds-test` | The SRAM input diodes of all six layouts and the bad-input test of that check; the kit's antenna deck made stricter, on the GDS of all six layouts or of one (about 15 to 30 minutes each at 4 threads), and its test on two small layouts |
| `make views`, `make views-REVISION` | Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of `rxba`, `rxba_eco`, `rxba_lostirq` or `rxba_eco_lostirq`, into `build/views2/REVISION/` |
| `make views-readback`, `make views-probe`, `make trial`, `make trial-bad` | The views read back as the level above does, timed beside the block, and the trial integration of each abstract |
| `make scan-sim`, `make xcheck`, `make lostirq-xcheck`, `make clock-report`, `make lostirq-patch-test`, `make lostirq-gate-proof` | The project's own checks; each has a test that shows it failing on a bad input |
| `make command-gap`, `make command-gap-repaired`, `make command-gap-test` | The 40 command-gap cases on `rtl/` (the second as CI runs them), and the bad-input runs on the RTL before the repair and before each of its two mends |
| `make reset-race`, `make reset-race-test` | The check that no `clk_axi` flip-flop read by `clk` logic has an asynchronous reset, and its bad-input test |
| `make model` | The two protocol models (outside CI) |
| `signoff run signoff/rxba_lostirq.toml --only bench` | The testbench of release 2.1 on the patched RTL through sign-off (after `make lostirq-src`) |

`build/` may be a link to a cache folder; everything in it is rebuilt from the committed files. The history of the
runs and releases is in `runs/runs.rst`.
