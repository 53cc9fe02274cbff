# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Routed layout P17E, release 1.0: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 cells red (east), head 1 cells green (west), other cells yellow, pads grey; fill and decap left out](runs/layout_routed.png)

The picture is P17E, release 1.0, after its ECO and finish (`make picture FLOW_VARIANT=eco` on its final database). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer, and so are the strips between the outer memories and the core's east and west edges.

## Status

**Release 1.0: not signed off.** Release 1.0 is layout P17E: the frozen RTL (commit f42e9f7), P17's layout (flow of commit 105680c) and the timing ECO on its routed database (`make eco`, ECO stage of commit 8ff29e7), finished with the fill of e104028. Its figures come from one whole sign-off run, `signoff run signoff/aubisque.toml -D layout=eco -j 8 --record` with the configuration and pending rows of commit fe3f4e0 (`runs/eco_p17.rst`), and from the project's own checks on the same database and the run's SPEF. That run ended, after 50 minutes, with `SIGNOFF OPEN aubisque (not signed off): 26 passed; open: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record`: every failing item is on the pending list. The release bars (`signoff run --release`) were not run, since open rows remain:

- setup, func mode, slow corner: -0.744 ns, 136 of 23,163 endpoints, TNS -17.2 ns (P17 before the ECO: -0.939 ns, 308, -55.1 ns); the worst path is inside head 1's divider, through the radix-16 digit's compares and selection
- electrical: 29 pins over their slew limit at the slow corner (worst 2.877 ns against 2.507 ns, head 0's gate flop input), 44 over capacitance (20 typical, 15 fast): `spi_miso`'s pad pin at 10.25 pF, where every tristate pad of the kit has tables ending at 10 pF; a hold buffer at 362.5 fF against 300 fF; head 0's log memory outputs at 95.5 fF (typical) against 64 fF
- DRC: Metal2 under 25% in twelve 800 um windows over the datapath (21.66% to 24.94%); no other rule fails
- own check: decap spread, one tile of 159 at 0.5% against 5% (1570, 1871 um, in the channel beside a segment memory, filled with wire buffers and hold cells)

Everything else passes in that run: LVS, routing (0 router faults, port pins on Metal5), antenna, hold in both modes at every corner, the fine-code window at every corner, recovery and removal, clocks, power (121.9 mW on the workload at the typical corner) and IR (1.250% on VDD, 1.201% on VSS, limit 1.6%), the bench, mutants, coverage, equivalence, gate-level simulation, crossings and the rest. The own checks on P17E pass but for the decap spread: scan shift through all four chains, four-state reset, clock insertion 2.763 ns slow and 1.255 ns fast, skew 0.583 ns slow and 0.303 ns fast (limit 0.6 ns), utilization 52.4% at the floorplan and 63.0% at the end, decap share 11.8%, spares 124.0 um. Each own check failed, as it must, on its damaged copy of P17E's database (`make checks-bad`). `make views FLOW_VARIANT=eco` built the twelve hand-off views from P17E with the run's SPEF. Release 1.0 is tagged `release-1.0` on the commit that declares it.

RTL is frozen at commit f42e9f7, with two changes since a267418, each from a report: each head reads its own copy of the time base, which loads and counts with the registers' copy (P15's worst setup paths started at the one shared count), and the feedback receiver takes a start only after 26 cycles of idle line and holds off starts for 55 cycles after a repeated bad frame (a receiver woken inside a frame could stay out of step on a constant position). On 9c1809c the bench passes (13 of 13 items, eight runs, every pulse equal to the model), the mutants pass (29 of 30 caught, 19 of 20 in control logic) and coverage passes (99.77% of lines, 98.32% of branches), through the sign-off command.

Layouts of the frozen RTL (`runs/runs.rst`):
- P17 (flow 105680c): routed with 0 router violations and 0 antenna nets. Its own whole run (configuration of 6ad0769) ended SIGNOFF FAIL with 26 checks passed, LVS clean, setup -0.939 ns, the window's early edge missed by 2.253 ns at the slow corner (the gate flop had been moved beside its pad), and DRC failing only on the Metal2 density and on six pending rows of P15's fill faults, which no longer occur (`runs/route_p17.rst`).
- P17E: the ECO above. Its first two attempts showed three faults of the ECO stage, each fixed: the capture clock mend widened the clock skew to 0.676 ns until it was bounded by the latest register's clock, `remove_fillers` took every decap cell, and the extraction for the stage's own figures, run before the database was written, dropped the router's min-area patches (25,045 Metal2 min-area faults in the routing check).
- P19 (flow 1cc7bf3): the mend in the tree and global-route stages as well; routed with 0 violations, setup -0.883 ns, but its register clocks spread over 1.020 ns, so the tree and global-route stages no longer run the mend (commit fe3f4e0; `runs/route_p19.rst`).

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`)
- bit-accurate reference model with its self-test (53 tests pass, 8 listed misses in `model/known_misses.txt`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head; frozen at commit f42e9f7
- bench: eight runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle; a receiver run releases `rst_n` inside frames on constant positions and fails on the old receiver (no pulses, 16 to 17 bad frames against 0 to 2)
- mutants: 29 of 30 caught; the divider's leading-zero survivor is caught by a case with dividends of 1 to 31 (`lost_feedback_h0`)
- coverage and CI (14 minutes 51 seconds on a clean clone of 34bc0a6 with an empty HOME, stopping at the legalized global placement)
- floorplan in the frozen 3030 um outline, pad ring with a bond pad on every pad and port pins on Metal5, power grid, scan, placement with timing repair, tree stage with rebuffer chains removed and early leaves delayed, repair at global route without rebuffer chains
- timing ECO on the routed database (`make eco`): window balance, bounded capture clock mend, setup and hold repair, reroute of the changed nets, decap and the router's patches kept
- LVS, routing, antenna, hold, the fine-code window, clocks, power and IR on P17E; the fill faults of P15 are gone
- hand-off: the twelve views from P17E (`make views FLOW_VARIANT=eco`), pad table, spare map (242 groups, farthest flop 124.0 um), IR note and integration notes; release 1.0 declared above

Open (each miss has its row in `signoff/pending`):
- setup: -0.744 ns on P17E. The worst paths are the dividers' radix-16 digit paths (about -0.55 ns at global route with no skew against them, so neither the mend nor sizing reaches them); the rest lose 0.2 to 0.6 ns to capture clocks earlier than their launches, and the mend may take back only what the 0.6 ns skew limit leaves. A divider that takes fewer quotient bits a cycle (radix 4) is the fix at the cause, an RTL change with a path report as its reason, since the solve interval has room (26 cycles a solve, 52 against 72 with the multipliers)
- electrical: 29 slew, 44 capacitance misses at the slow corner; `spi_miso`'s pad at 10.25 pF (no tristate pad in the kit takes 10 pF within its tables); head 0's log memory outputs at 95.5 fF against 64 fF
- DRC: Metal2 density in twelve datapath windows (21.66% to 24.94% against 25%). The kit's Metal2 filler is at least 1.0 um wide with 0.42 um to wires and other fillers; in the worst window 20.9% of the area lies in room at least 1.0 um across, but the fill places 5.5%. Two trials of tighter filler footprints on P17's GDS gave 21.22% and 21.27% in that window, less than the 21.66% of the committed fill, and were not kept
- decap spread: one tile at the band's south edge at 0.5%
- model misses: arc end point (6.7 counts after 256 steps), rounding build-up (1.02 counts), arc entry (7.6 times the bound), crossing time (1.4/64 and 1.9/64 cycle), Newton step far ahead at low speed, the dropped delta-squared term (3.3 counts), and a receiver that loses a third bad frame in a row to its hold-off (`test_receiver_rejects_bad_frames`); the specification states what the pins guarantee for each
- mutants: the segment memory's read enable held on during writes survives; the macro then writes through to its data output, but the stepper registers that output only in the cycle after one of its own reads, and a read never shares a cycle with a write, so no pin or register can see it
- the flow's stage stamps hold absolute paths, so a checkout at another path rebuilds from synthesis

Gate and fine-code skew into 10 pF is judged by the sign-off command's timing check, which holds the fine code to a +/-1.5 ns window around the forwarded strobe at the pins, so the project has no script of its own for it. The design is one level, so flat timing is the sign-off's own.

## Targets and results

Bench figures are from commit 9c1809c. Flow figures name their run in `runs/runs.rst`; placed timing is at the slow corner with ideal clocks, after the flow's repair. Routed figures are those of release 1.0, P17E (RTL f42e9f7, P17's layout of flow 105680c, ECO of 8ff29e7), from its whole sign-off run and the own checks on its final database, except where named.

| target | limit | measured | status |
|---|---|---|---|
| solve interval times multipliers | at most 72 | 26 x 2 = 52 | met |
| feedback latency beyond two solve intervals | at most 16 cycles | 63 - 52 = 11 | met |
| multipliers | 2 to 4 | 2 | met |
| logic cells | at most 245,000 | 122,522 (flat netlist of RTL 8b70dd6; P15: 122,440) | met |
| die area | at most 9,180,900 um2 (3030 um square) | 3030 x 3030 um | met |
| start utilization | 52% on the scan-inserted netlist | 52.4% of the core less macros, halos, channel and band-end keep-outs, in the frozen outline | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.142 ns, TNS -0.3 ns (P17) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 2.763 ns slow, 1.255 ns fast; skew 0.583 ns slow, 0.303 ns fast, with the three status-output flops that are clocked early on purpose set apart (sign-off's SPEF) | met |
| static IR drop at peak | 1.6% | 1.250% on VDD, 1.201% on VSS at 121.9 mW, fed from the pads (`doc/ir_result.rst`) | met |
| decap | at least 10% of cell area, spread | 11.8%; 1 of 159 tiles of 151.2 um under 5% (0.5%) | share met, spread open |
| spares within 150 um of every flop | yes | 242 groups, farthest flop 124.0 um | met |
| global route overflow | none | 0 (P17) | met |
| routed setup and hold, slow and fast | no negative slack | setup -0.744 ns, TNS -17.2 ns, 136 endpoints (func, slow); hold, the fine-code window and every other check met at every corner | setup open |
| router violations, antenna | none | 0 and 0 (P17; routing and antenna checks pass on P17E) | met |
| port pins | Metal5 and below | every port pin on its pad's Metal5 pad pin (routing check) | met |
| density | kit's rules | Metal2 under 25% in 12 windows of 800 um over the datapath (21.66% to 24.94%), every other layer in range | open |
| DRC, LVS | clean | LVS clean (326,914 instances, 149,111 nets, 55 ports); DRC: 591 rules of the kit's decks, the extra rules left out as for a release above 10,000 cells, and only the Metal2 density above fails | LVS met, DRC open (density) |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench, the mutants and coverage through the sign-off command, synthesis through the legalized global placement (no timing repair), the early sign-off on that database, and the floorplan check with its bad-input cases, and ends with a line of passed and failed steps. It took 14 minutes 51 seconds on a clean clone of commit 34bc0a6 with an empty HOME, beside the own checks' bad inputs, with 8 steps passed and none failed (14 minutes 45 seconds at 904d4d9, beside a sign-off run and an ECO) (16 minutes at e7a46a4: model 13 s, bench 48 s, mutants 203 s, coverage 58 s, global placement 510 s, early sign-off 57 s, floorplan check 13 s, bad inputs 26 s). The flow runs on 4 threads unless `FLOW_CORES` says otherwise. Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants`, `make coverage` | mutant and coverage runs |
| `make cases` | regenerates the bench's expected values in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages, each saved under `build/flow/` and rerun when its inputs' content changes; `global-place` ends at the legalized global placement, `place` adds the timing repair |
| `make cts`, `make groute`, `make route`, `make final` | the layout stages after placement, to the filled GDS |
| `make eco` | the timing ECO variant of the routed layout, on the sign-off command's extraction of the finished base layout (`signoff run --only parasitics` first), finished to its own filled GDS under `build/flow/eco`; `signoff run signoff/aubisque.toml -D layout=eco` signs it off (`runs/eco_p17.rst`, `runs/eco_p15.rst`) |
| `make early` | `signoff run --early` on the legalized global placement |
| `make check-floorplan` | the floorplan and scan check on the legalized global placement |
| `make checks` | the project's own sign-off checks on the final database; `make checks-bad` (or `make check-NAME-bad` for one) runs each on its damaged copy, where it must fail |
| `make signoff` | builds to the filled GDS, then runs `signoff run signoff/aubisque.toml`, `make checks` and `make checks-bad`, and fails if any of them fails; when all pass it builds the views |
| `make views` | the hand-off views in `build/views/` from the final database (`FLOW_VARIANT=eco` for the ECO's): merged GDS, LEF abstract, Liberty at the three corners, netlist with supply pins, sign-off's SPEF at each corner, and the func and scan SDC; each view is checked for a body, and `make views-check-bad` shows the check failing |
| `make pad-table`, `make spare-map`, `make unit-cells` | regenerate `doc/pad_table.rst`, `doc/spare_map.rst` and the specification's cells-per-unit table from the database or a synthesis of their own |
| `make model-test` | the model's self-test, with its listed misses |
| `make picture` | the layout picture from the final database (`FLOW_VARIANT=eco` for the ECO's) |

`build/` may be a link to a cache folder; every result is rebuilt from the committed files.

## Tools

The project needs the `signoff` command (the sign-off, configured in `signoff/`), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` checks for them and installs the Debian packages it needs.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking
- `doc/interface.rst`: pins, registers, transfers and the measurement methods
- `doc/design_review.rst`: the review of the plan and what covers each finding
- `doc/integration.rst`: supplies, clocks, reset, test mode and scan, board loads, pin budgets, the fine-code window and the views
- `doc/pad_table.rst`, `doc/spare_map.rst` (generated), `doc/ir_result.rst`: the pads, the spare groups and the static drop
- `runs/`: the run table and the records of runs that decided something
