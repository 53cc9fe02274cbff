# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Routed layout P20F: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 cells red (east), head 1 cells green (west), other cells yellow, pads grey; fill and decap left out](runs/layout_routed.png)

The picture is P20F after its ECO and finish (`make picture FLOW_VARIANT=eco` on its final database, commit of this README). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer, and so are the strips between the outer memories and the core's east and west edges.

## Status

**Not signed off.** The latest layout is P20F: RTL ff74f64, P20's layout (flow of commit e2209d4) and the timing ECO on its routed database (`make eco`, ECO stage of commit 277388c, which also sizes the fine-code window's drivers), finished with the fill of ca23c80. Its figures come from one whole sign-off run, `signoff run signoff/aubisque.toml -D layout=eco -j 8 --record` with the configuration and pending rows of commit e6dac20 (`runs/route_p20.rst`), and from the project's own checks on the same database and the run's SPEF. That run ended, after 38 minutes, with `SIGNOFF FAIL aubisque (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record`. The slack check failed on the window's late edge at head1_fine[1], whose pending row had been taken out before the run on the ECO's own reading of that pin; the row is back with its figure, and every other failing item was on the pending list. The same layout with the ECO of 8ff29e7 (P20E, whole run with the pending rows of e24825a) ended `SIGNOFF OPEN aubisque (not signed off): 27 passed; open: slack, electrical`. Open on P20F:

- setup, func mode, slow corner: -0.618 ns, 31 of 23,167 endpoints, TNS -1.87 ns (P20E: 35, -2.28 ns; P20 before the ECO: -0.774 ns, 464, -73.0 ns; P17E: -0.744 ns, 136, -17.2 ns); the worst endpoint is head 1's stepper radius register, behind an eight-level buffer tree from `rotate_shift` and the sine term's shifter
- fine-code window, late edge at the slow corner: head1_fine[1] -0.162 ns (1 of 16 endpoints); the ECO's slow-corner balance session read it 0.41 ns better than sign-off and so sized nothing on it (P20E also missed head0_fine[0] by 0.396 ns, which P20F's sizing mended; P17E met the window); the early edge is met at every corner
- electrical: 20 pins over their slew limit at the slow corner (P17E: 29), 18 over capacitance (P17E: 44; 13 typical, 6 fast): `spi_miso`'s pad pin at 10.25 pF, where every tristate pad of the kit has tables ending at 10 pF; memory data outputs up to 90.5 fF against 64 fF
- own checks: clock skew 0.722 ns at the slow corner against 0.6 ns (P20's tree puts about twenty of head 0's solver registers on early leaves; P17E 0.583 ns); decap spread, one tile of 159 at 0.0% against 5% (1570, 1871 um, beside a segment memory)

Everything else passes in that run: DRC (591 rules of the kit's decks and its density deck, Metal2 now at 25% or more in every window), LVS (327,815 instances, 149,457 nets, 55 ports compared; 0 opens, 0 shorts), routing (0 router faults, port pins on Metal5), antenna, hold in both modes at every corner (worst 0.053 ns), recovery and removal, clocks, power (123.3 mW on the workload at the typical corner), IR (1.266% on VDD, 1.217% on VSS, limit 1.6%), the bench, mutants, coverage, equivalence, gate-level simulation, crossings and the rest. The own checks on P20F pass but for the clock skew and the decap spread: scan shift through all four chains, four-state reset, clock insertion 2.732 ns slow and 1.229 ns fast, skew 0.344 ns fast, utilization 52.2% at the floorplan and 62.7% at the end, decap share 11.8%, spares (238 groups, farthest flop 127.8 um). Each own check failed, as it must, on its damaged copy of P20E's database (`make checks-bad FLOW_VARIANT=eco`); the bad inputs were not run again on P20F. The hand-off views were not rebuilt from P20E or P20F.

**Release 1.0** (tag `release-1.0`) is layout P17E, not signed off: the RTL of commit f42e9f7, P17's layout (flow of commit 105680c) and the timing ECO of 8ff29e7. Its whole run (configuration and pending rows of fe3f4e0, `runs/eco_p17.rst`) ended `SIGNOFF OPEN aubisque (not signed off): 26 passed; open: drc, slack, electrical`, with setup -0.744 ns, the Metal2 density under 25% in twelve windows, and 29 slew and 44 capacitance misses; the hand-off views, pad table, spare map, IR note and integration notes are P17E's.

RTL is frozen at commit ff74f64. It differs from release 1.0's f42e9f7 in the divider's digit logic only, changed for P17E's worst setup path (-0.744 ns, inside head 1's divider): the if-chain that picked the digit's remainder had become a serial chain of about 20 cells in synthesis (or2, a21oi and nand2 repeating), so each multiple is now subtracted once, its borrow says whether it fits, and the one-hot digit picks the remainder by AND-OR. `make equiv-divider` proves the divider equal to f42e9f7's (754 points; `make equiv-divider-bad` sees the proof fail on a copy that never takes digit 15), and both run in CI. On ff74f64 the bench passes (13 of 13 items, eight runs, every pulse equal to the model), the mutants pass (29 of 30 caught, 19 of 20 in control logic) and coverage passes (99.77% of lines, 98.31% of branches), through the sign-off command, in P20E's and P20F's whole runs too.

Layouts of the frozen RTL (`runs/runs.rst`):
- P20 (flow e2209d4): the divider in an ABC group of its own; the global-route repair routes the design again in full after setup and hold repair, since the router's incremental update stopped the first attempt with GRT-0229; 0 router violations, 0 antenna nets. Before the ECO: setup -0.774 ns (464 endpoints), DRC clean on the kit's decks (`runs/route_p20.rst`).
- P20E: the ECO of 8ff29e7 on P20, with 25 window delay cells and 397 capture registers delayed; whole run SIGNOFF OPEN (slack, electrical), setup -0.618 ns on 35 endpoints, window late edge -0.396 ns.
- P20F: the ECO above, which also sizes the window's drivers (six cells).
- P17, P17E (release 1.0) and P19 were laid from RTL f42e9f7 (`runs/route_p17.rst`, `runs/eco_p17.rst`, `runs/route_p19.rst`).

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`)
- bit-accurate reference model with its self-test (53 tests pass, 8 listed misses in `model/known_misses.txt`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head; frozen at commit ff74f64
- bench: eight runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle; a receiver run releases `rst_n` inside frames on constant positions and fails on the old receiver (no pulses, 16 to 17 bad frames against 0 to 2)
- mutants: 29 of 30 caught, 19 of 20 in control logic
- coverage and CI (15 minutes 15 seconds on a clean clone of e24825a with an empty HOME, 10 of 10 steps, stopping at the legalized global placement)
- floorplan in the frozen 3030 um outline, pad ring with a bond pad on every pad and port pins on Metal5, power grid, scan, placement with timing repair, tree stage with rebuffer chains removed and early leaves delayed, repair at global route without rebuffer chains and with a full reroute after setup and hold repair
- timing ECO on the routed database (`make eco`): window balance, bounded capture clock mend, setup and hold repair, reroute of the changed nets, decap and the router's patches kept
- DRC, including the Metal2 density (fill patterns centred in their footprints, keep-out 0.21 um), LVS, routing, antenna, hold, the fine-code window's early edge, clocks, power and IR on P20E and P20F
- hand-off: the twelve views from P17E (`make views FLOW_VARIANT=eco`), pad table, spare map (242 groups, farthest flop 124.0 um), IR note and integration notes, all of release 1.0

Open (each miss has its row in `signoff/pending`):
- setup: -0.618 ns on P20F, one endpoint beyond -0.28 ns. The divider's digit path is gone (-0.010 ns at global route, about -0.55 ns on P17). The stepper's arc rotation now leads: `rotate_shift` fans out through an eight-level buffer tree (about 0.9 ns) into the sine and versine shifters ahead of the radius adders, a path of 7.6 to 7.9 ns at the slow corner in the synthesized netlist with no wires; the time base into the solvers' target selection follows (-0.275 ns, 12 endpoints). Before the ECO 464 endpoints failed across many groups (multiplier operand selects, the log memory address, the register file's head reset, the scheduler's entry times), so the synthesis, whose ABC area script relaxes every path up to its longest in each group, leaves little margin anywhere; a delay target in ABC's mapper relaxed the paths further (`runs/route_p20.rst`)
- fine-code window, late edge: head1_fine[1] at -0.162 ns on P20F; the ECO's balance session reads that pin 0.41 ns better than sign-off, so it needs sign-off's figures to size its drivers
- electrical: 20 slew, 18 capacitance misses at the slow corner; `spi_miso`'s pad at 10.25 pF (no tristate pad in the kit takes 10 pF within its tables); memory data outputs up to 90.5 fF against 64 fF, since the registers that take them stand beyond the memories' halos
- clock skew: 0.722 ns at the slow corner on P20E and P20F (0.727 ns on P20; limit 0.6 ns), made in the tree stage
- decap spread: one tile at the band's south edge at 0.0%
- model misses: arc end point (6.7 counts after 256 steps), rounding build-up (1.02 counts), arc entry (7.6 times the bound), crossing time (1.4/64 and 1.9/64 cycle), Newton step far ahead at low speed, the dropped delta-squared term (3.3 counts), and a receiver that loses a third bad frame in a row to its hold-off (`test_receiver_rejects_bad_frames`); the specification states what the pins guarantee for each
- mutants, two survivors. The segment memory's read enable held on during writes: the macro then writes through to its data output, but the stepper registers that output only in the cycle after one of its own reads, and a read never shares a cycle with a write, so no pin or register can see it. The datapath clock enable with its queue term inverted (`queue_count != 4'd0` in `head.sv`), a survivor since the mutant sample changed with ff74f64's netlist: by reasoning, not by proof, the queue is never non-empty while the head is idle, since busy falls only with an empty queue and a stop or clear empties the queue in the same cycle, so the term is redundant and no test can see it
- the flow's stage stamps hold absolute paths, so a checkout at another path rebuilds from synthesis

## Targets and results

Bench figures are from P20F's whole run on RTL ff74f64 (the same as on 9c1809c). Flow figures name their run in `runs/runs.rst`; placed timing is at the slow corner with ideal clocks, after the flow's repair. Routed figures are those of P20F (RTL ff74f64, P20's layout of flow e2209d4, ECO of 277388c, fill of ca23c80), from its whole sign-off run and the own checks on its final database, except where named; release 1.0 (P17E) is given beside them.

| target | limit | measured | status |
|---|---|---|---|
| solve interval times multipliers | at most 72 | 26 x 2 = 52 | met |
| feedback latency beyond two solve intervals | at most 16 cycles | 63 - 52 = 11 | met |
| multipliers | 2 to 4 | 2 | met |
| logic cells | at most 245,000 | 122,522 (flat netlist of RTL 8b70dd6; P15: 122,440) | met |
| die area | at most 9,180,900 um2 (3030 um square) | 3030 x 3030 um | met |
| start utilization | 52% on the scan-inserted netlist | 52.2% of the core less macros, halos, channel and band-end keep-outs, in the frozen outline (P17: 52.4%) | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.020 ns, TNS -0.0 ns (P20; P17: -0.142 ns) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 2.732 ns slow, 1.229 ns fast; skew 0.722 ns slow, 0.344 ns fast, with the three status-output flops that are clocked early on purpose set apart (sign-off's SPEF; P17E: skew 0.583 ns slow) | insertion met, skew open |
| static IR drop at peak | 1.6% | 1.266% on VDD, 1.217% on VSS at 123.3 mW, fed from the pads (P17E: 1.250% and 1.201% at 121.9 mW, `doc/ir_result.rst`) | met |
| decap | at least 10% of cell area, spread | 11.8%; 1 of 159 tiles of 151.2 um under 5% (0.0%; P17E 0.5%) | share met, spread open |
| spares within 150 um of every flop | yes | 238 groups, farthest flop 127.8 um (P17E: 242, 124.0 um) | met |
| global route overflow | none | 0 (P20) | met |
| routed setup and hold, slow and fast | no negative slack | setup -0.618 ns, TNS -1.87 ns, 31 endpoints (func, slow; P17E -0.744 ns, 136); the fine-code window's late edge -0.162 ns (slow); hold (worst 0.053 ns), the window's early edge and every other check met at every corner | setup and window open |
| router violations, antenna | none | 0 and 0 (P20; routing and antenna checks pass on P20F) | met |
| port pins | Metal5 and below | every port pin on its pad's Metal5 pad pin (routing check) | met |
| density | kit's rules | every layer in range (P17E: Metal2 under 25% in 12 windows of 800 um, 21.66% to 24.94%) | met |
| DRC, LVS | clean | LVS clean (327,815 instances, 149,457 nets, 55 ports); DRC clean: 591 rules of the kit's decks and its density deck, the extra rules left out as for a release above 10,000 cells | met |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench, the divider's equivalence proof against release 1.0's divider (RTL f42e9f7) and its bad input, the mutants and coverage through the sign-off command, synthesis through the legalized global placement (no timing repair), the early sign-off on that database, and the floorplan check with its bad-input cases, and ends with a line of passed and failed steps. It took 15 minutes 15 seconds on a clean clone of commit e24825a with an empty HOME, beside P20E's whole sign-off run, with 10 steps passed and none failed (model 13 s, bench 46 s, equivalence 1 s and 2 s, mutants 207 s, coverage 54 s, global placement 492 s, early sign-off 62 s, floorplan check 12 s, bad inputs 26 s). The flow runs on 4 threads unless `FLOW_CORES` says otherwise. Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants`, `make coverage` | mutant and coverage runs |
| `make equiv-divider` | proves the divider equal to release 1.0's divider (RTL f42e9f7) with Yosys's equivalence passes; `make equiv-divider-bad` runs it on a copy that never takes digit 15, where it must fail |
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
