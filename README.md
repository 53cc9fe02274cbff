# Aubisque-PSO

Aubisque-PSO is a two-head pulse-on-position trigger controller for galvo micromachining, on IHP SG13G2 at 117.5 MHz. It sits between two galvo servo drives and a pulse-picked laser. For each head it reads X and Y position frames, estimates position, velocity and acceleration, steps a target along line and arc records held in SRAM, solves the time at which the spot crosses the target, and fires a gate with a 6-bit fine code for an external delay line, so the pulse pitch holds while the mirrors accelerate. The chip has eight SRAM macros in a 71-pad ring.

![Routed layout P22 after its sixth ECO round: segment memories along the north edge with their channels closed to placement, log memories in the south corners, head 0 cells red (east), head 1 cells green (west), other cells yellow, pads grey; fill and decap left out](runs/layout_routed.png)

The picture is P22 after its sixth ECO round and the finish, drawn from its final database by `scripts/layout_boxes.tcl` and `scripts/layout_picture.py` (the commands of `make picture FLOW_VARIANT=eco6`). The three channels between the segment memory pairs are closed to placement except a 15 um strip beside each memory's pins, which holds its tie cells, pin diodes and clock buffer, and so are the strips between the outer memories and the core's east and west edges. The timing ECO opens 20 um of each channel beside its strips for the cells it adds or sizes there.

## Status

**Not signed off: SIGNOFF OPEN on one pending row.** P22, the layout of RTL 7f2b725 after six rounds of the timing ECO, passes every check of the sign-off command except the electrical row of `spi_miso`'s pad pin, which is pending (10.25 pF against 10 pF; see Open). The RTL was changed at commit 7f2b725 for two mission-mode bugs:

- `scan_en` acted with `test_mode` low. It was the test enable of the segment FIFO's and segment writer's clock gates and of each head's datapath gate, and the flow hung the SCE pin of every scan flop and the select of the four scan-out muxes on its pad, so a `scan_en` pulse in mission mode damaged records in flight (RTL) and shifted every flop along the chains (netlist). One kit AND cell (`u_scan_gate`) now gives `scan_en` AND `test_mode` to all of them, scan replacement and stitching check its inputs, and the functional constraints hold `test_mode` alone at 0.
- A `TIME` write loaded the time base the heads schedule against, so queued pulse times and the estimators' stamps met a jump and pulses fired far from their targets. Each time base copy now keeps a free-running count for the heads and, beside it, the host's time, which `TIME` writes load and `TIME` reads and log entries show.

**P22** is the layout of this RTL: the base layout by the flow and constraints of 7f2b725 on 12 threads from an empty build folder, and rounds of the timing ECO on its routed database on 10 threads, the first three by the ECO stage of ab64971 (`make eco` to `make eco3`), the fourth by `flow/scripts/eco_split.tcl` of b855b8d with the settings of f6ac3b8 (`make eco4`), the fifth by `flow/scripts/eco_split_sized.tcl` of 263894c (`make eco5`) and the sixth by `flow/scripts/eco_capture.tcl` of e12f1b9 (`make eco6`); `runs/rebuild_p22.rst` records every stage. Placement read -0.013 ns (ideal clocks), the tree stage -0.187 ns and global route -0.779 ns (TNS -48.7 ns, overflow 0). Detailed routing reached 0 violations and, after two antenna repairs, 0 antenna nets (8,966 s). Every ECO round's reroute also ended with 0 router violations and 0 antenna nets.

Setup on the sign-off command's extraction of each layout (`--only parasitics,slack,electrical`, slow corner, functional mode) against the round's own session:

| layout | session | sign-off | failing endpoints |
|---|---|---|---|
| base | | -0.926 ns | TNS -103.6 ns |
| first round | -0.298 ns | -0.518 ns | TNS -11.3 ns |
| second round | +0.125 ns | -0.230 ns | 9 |
| third round | +0.097 ns | -0.216 ns | 17 |
| fourth round | +0.009 ns | -0.025 ns | 2 (TNS -0.037 ns) |
| fifth round | -0.004 ns | -0.015 ns | 2 (TNS -0.017 ns) |
| sixth round | +0.078 ns | +0.084 ns | 0 |

The sessions of the second and third rounds read their results 0.3 ns better than sign-off did. A session on the second round showed why: a net whose pins are reconnected, as a pin swap does, loses its SPEF annotation and is timed with no wire (5.4 fF to 0 on the compare net `_076623_`, 0.071 ns on its stage), and those rounds swapped 32 and 27 pins on head 1's worst paths. After the third round every failing path started at head 1's `u_scheduler.second_launch[9]`, the kit's strongest scan flop, driving 214 fF to loads 238 to 280 um away in 0.85 ns. The fourth round repairs without pin swaps, after putting the far loads of such a launch register behind buffers beside it (a buf_8 for the three compare gates, a buf_1 for its scan successor) and giving the new nets an estimated wire; its session came within 0.034 ns of sign-off. Its two misses start at head 1's time base bit `now[10]` and join the same compare one gate earlier. The fifth round repeats the fourth on the fourth's extraction with the setup repair sizing cells alone (`flow/scripts/eco_split_sized.tcl`), since buffering stopped its first session (RSZ-0074) and buffer removal or cloning crashed its second (signal 11). Its session split no register, sized 2 cells up and ended at -0.004 ns, so sizing alone does not close the last paths; the sign-off command's extraction of the round read -0.015 ns on 2 endpoints, now from head 1's `second_launch[5]` into the solver's `selected_y[26]` and `[23]`, registers clocked through head 1's datapath gate 0.32 ns before that launch, whose own launches have 6.9 ns of setup slack and whose inputs 0.34 ns of hold slack at the fast corner. The sixth round runs the fifth's stage with a capture delay ahead of its setup repair (`flow/scripts/eco_capture.tcl`): each register whose data pin ends a path with less than 0.1 ns of setup slack gets up to two buf_2 delay cells on its own clock pin, and a cell is taken out again if the register's clock then arrives later than the latest register's (2.998 ns, judged on the session's late-derated arrivals), if its own launches fall under 0.2 ns of setup slack or its inputs under 0.05 ns of hold slack. Five registers took one cell each (a second broke the latest-arrival bound on three of them), the launch split moved `second_launch[5]`'s scan load behind a buf_1, and the sizing repair found no move; the session read +0.078 ns and the sign-off command's extraction +0.084 ns, on the path from `second_launch[6]` into `selected_y[24]`, the one register under the margin that kept no cell.

On the sixth round's database (153,491 cells, 2.161 mm2 of cells, site use 58.5%, decap 11.7%), the whole sign-off run (`signoff run signoff/aubisque.toml -j 6 --record`, configuration and pending rows of fa48a04, 122 minutes) ended with `SIGNOFF OPEN aubisque (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record`. Electrical is open on `spi_miso`'s pending row alone; record wrote the run's 21 figures to `runs/signoff.csv` (18 exceptions over 891 endpoints, where P20P2's row had 19 over 890, since functional mode now holds `test_mode` alone) and compared none. Everything else passes: setup +0.084 ns and hold 0.055 ns in both modes at every corner, the fine-code window, DRC (591 rules of the kit's decks and its density deck, 0 violations, extra rules left out as for a release above 10,000 cells), LVS (335,347 instances, 151,484 nets, 55 ports), routing, antenna, macros, grid, power (123.11 mW on the workload at the typical corner), IR (1.24% on VDD, 1.20% on VSS, limit 1.6%), clocks, constraints, the bench (15 of 15 items), mutants (29 of 30 caught, 18 of 20 in control logic; the survivors listed below), coverage (99.774% of lines, 98.317% of branches), equivalence, rtl (with `test_mode` alone held at 0), gate-level simulation (20 of 20 items), crossings, structure and placement. The own checks pass on the same database with the SPEF of the round's `--only parasitics,slack,electrical` run, the same extraction (`make checks FLOW_VARIANT=eco6`): scan shift through all four chains with no shift in mission mode, four-state reset, clock insertion 2.705 ns slow and 1.209 ns fast, skew 0.535 ns slow and 0.256 ns fast (the sixth round's capture delay made `u_head1.u_stepper.target_valid` the latest register, 0.005 ns past the latest arrival that the check read on the fourth round, 2.700 ns, since the delay's bound is judged on the session's late-derated arrivals and the check reads arrivals without the derate), utilization 52.6% at the floorplan and 61.9% at the end, decap 11.7% with the worst tile at 6.5%, 241 spare groups with the farthest flop 124.1 um away; and `make checks-bad` passes, every damaged copy failing as it must. The twelve hand-off views were built from the same database and SPEF (`make views FLOW_VARIANT=eco6`, 12 of 12 items, not committed). `make signoff` did not run as one target: its parts ran one by one as above.

Since commit 6c4aa1c the bench's `time_load` run holds each `TIME` read to the latency that `doc/interface.rst` now states: a read samples its register at most 6 `clk` cycles after the 8th rising edge of `spi_sclk`, which ends the command byte, and not before it. Before, the run allowed a sample in any cycle up to the falling edge that puts out the first data bit, about 100 cycles later. On 7f2b725 each of the run's seven reads shows the count of the third cycle after that edge. A copy of the sources whose SPI slave asks for the read again on every later edge of a read frame passed every test before; it now fails all seven reads, each taken 85 cycles after that edge (`make bench-read-bad`, in CI). With this bench, on 7f2b725, `make bench` passes 15 of 15 items, `make mutants` catches 29 of 30 (18 of 20 in control logic, the same three survivors) and `make coverage` reads 99.774% of lines and 98.317% of branches. The whole run above used the bench before this change; its gate-level simulation has not run with the new window, since it needs P22's final netlist, which was not built again for this change.

Parts of the sign-off command pass on P22's base layout (`-D layout=base`, configuration and pending rows of 7810c8f): structure, crossings, equivalence of the final netlist to the synthesized one and to the RTL with `test_mode` alone held at 0 (so `scan_en` is free in the proof), gate-level simulation of all ten bench runs on both netlists from four starts, size, placement, grid, macros, antenna, routing, and LVS (328,060 instances, 149,842 nets, 55 ports compared; 0 opens, 0 shorts). The scan shift check on P22's global placement passes, the new items included (11,368 scan enable pins and selects on the scan gate, no shift on any chain in 3,108 cycles with `test_mode` low and `scan_en` high).

**P20P2**, the last finished layout of the RTL before the mends: P20's layout (RTL ff74f64, flow of commit e2209d4) and two rounds of the timing ECO (ECO stage of commit ab64971), finished with the fill of ca23c80 and timed with the constraints of commit 0cf7960, which give the stepper's `rotate_shift` paths two cycles on the ground of the RTL assertion `rotate_shift_held` (`runs/eco_p20.rst`). Its whole run (`signoff run signoff/aubisque.toml -D layout=eco2 -j 8 --record`, configuration and pending rows of commit d84329c) ended after 41 minutes with `SIGNOFF OPEN aubisque (not signed off): 28 passed; open: electrical`, the `spi_miso` row alone: setup +0.029 ns and hold 0.051 ns in both modes at every corner, DRC and LVS clean (335,112 instances), power 124.3 mW, IR 1.274% on VDD and 1.226% on VSS, and the own checks passed on its database (clock skew 0.589 ns slow, decap 11.7%, 238 spare groups). The twelve hand-off views were built from it (`make views FLOW_VARIANT=eco2`, not committed).

**P21**, stopped: the base layout of 0cf7960 built again from an empty build folder on a new machine (`runs/rebuild_p21.rst`). Its placement read -0.022 ns, the tree stage -0.165 ns and global route -0.928 ns (TNS -71.5 ns, no overflow; P20: -0.777 ns), and detailed routing reached 0 violations; the session ended in its antenna repair rounds, its databases are gone, and the RTL it was laid from is no longer the design's. Stage times on this machine are 2.8 to 4.4 times P20's.

**Release 1.0** (tag `release-1.0`) is layout P17E, not signed off: the RTL of commit f42e9f7, P17's layout (flow of commit 105680c) and the timing ECO of 8ff29e7. Its whole run (configuration and pending rows of fe3f4e0, `runs/eco_p17.rst`) ended `SIGNOFF OPEN aubisque (not signed off): 26 passed; open: drc, slack, electrical`, with setup -0.744 ns, the Metal2 density under 25% in twelve windows, and 29 slew and 44 capacitance misses; the hand-off views, pad table, spare map, IR note and integration notes are P17E's.

RTL is frozen at commit 7f2b725, moved from 0cf7960 for the two mends above. Each has a bench run that fails on 0cf7960 and passes on 7f2b725. `scan_enable` streams the workload's peak three times with `test_mode` low while `scan_en` rises for 1 to 4 cycles every 300 to 3000 cycles, off the clock edges; on 0cf7960 head 0 stayed busy with 54 of 188 pulses and fired pulse 13 26 cycles from the model (387 misses). `time_load` writes `TIME` back by about 1822 cycles, forward to 14,000,000 and back by about 438 while both heads run; on 0cf7960 pulse 5 fired 330 cycles before its crossing and 16 pulses came late (148 misses). On 7f2b725 the bench passes, 15 of 15 items in ten runs (`signoff run --only lock,design,bench`, 140 s). The scan shift check gained the matching netlist items (`runs/rebuild_p22.rst`).

0cf7960 differs from ff74f64 by one assertion in the stepper and no logic: `rotate_shift_held` checks in every bench run that `rotate_shift` holds its previous value in each cycle that loads the radius registers or the latched rotation term, which is the ground for the constraints' two-cycle paths from it (P20F's worst path, -0.618 ns, ran from `rotate_shift` through an eight-level buffer tree into the sine term's shifter and the radius adder). `make bench-assert-bad` sees the bench fail on that assertion on a copy whose `rotate_shift` moves inside a rotation, and runs in CI. P20's netlist was synthesized from ff74f64 and is not this RTL's: synthesized on one machine with the same flow, ff74f64 gives P20's netlist exactly (192,448 cells, 4,331,915 um2) and 0cf7960 gives 192,228 cells and 4,340,511 um2 with the same 11,291 flops, so the assertion changes synthesis's mapping though it adds no register (`runs/rebuild_p21.rst`); P20's layouts were signed off against 0cf7960, and the equivalence check passed. ff74f64 differs from release 1.0's f42e9f7 in the divider's digit logic only, changed for P17E's worst setup path (-0.744 ns, inside head 1's divider): the if-chain that picked the digit's remainder had become a serial chain of about 20 cells in synthesis, so each multiple is now subtracted once, its borrow says whether it fits, and the one-hot digit picks the remainder by AND-OR. `make equiv-divider` proves the divider equal to f42e9f7's (754 points; `make equiv-divider-bad` sees the proof fail on a copy that never takes digit 15), and both run in CI. On 0cf7960 the bench passed (13 of 13 items, the eight runs of that time, every pulse equal to the model), the mutants pass (29 of 30 caught, 19 of 20 in control logic, the same two survivors as on ff74f64) and coverage passes, through the sign-off command.

Layouts of the RTL before the mends (`runs/runs.rst`):
- P20 (flow e2209d4): the divider in an ABC group of its own; the global-route repair routes the design again in full after setup and hold repair, since the router's incremental update stopped the first attempt with GRT-0229; 0 router violations, 0 antenna nets. Before the ECO: setup -0.774 ns (464 endpoints), DRC clean on the kit's decks (`runs/route_p20.rst`).
- P20E: the ECO of 8ff29e7 on P20, with 25 window delay cells and 397 capture registers delayed; whole run SIGNOFF OPEN (slack, electrical), setup -0.618 ns on 35 endpoints, window late edge -0.396 ns.
- P20F: the ECO above, which also sizes the window's drivers (six cells); whole run SIGNOFF FAIL (slack on an unlisted window row; electrical open), setup -0.618 ns on 31 endpoints.
- P20G to P20L: ECOs on P20 with the two-cycle rotation paths (`runs/eco_p20.rst`). P20G (ECO of 3fd5535) puts the window's delay ahead of the pad driver, floors the registers' clocks at 0.585 ns before the latest and repairs to a 0.15 ns margin: setup -0.254 ns (12), window met, skew 0.582 ns. P20H (8f9a7d9) adds the electrical mend: -0.236 ns (17), 11 slew and 13 capacitance misses. P20I (ac93b0e) buffers slow cells with no stronger master on paths under 0.5 ns of the session's slack and judges slew at 90% of the limit: -0.068 ns (9), 1 slew and 9 capacitance misses. P20J and P20K (earlier states of 09f0f52's stage) open room in the channels beside the pin strips, keep resized cells near their place, top up decap, and judge memory pins at 90% of their limits: -0.225 ns (13) and -0.265 ns (6), behind wire buffers that could not grow in place. P20L (09f0f52, 20 um of room): -0.017 ns (3), 0 slew and 2 capacitance misses, decap spread met.
- P20M to P20P2: the ECO in two rounds (`make eco2`), the second on the first's own sign-off extraction (`runs/eco_p20.rst`). P20M (second round of 6cf4dc9 on P20L): -0.003 ns (2), 1 capacitance miss. P20N2 (both rounds of 3ed7552, whose weak-driver mend pairs each output edge with the input edge that causes it): setup met (+0.036 ns), 3 capacitance misses, two of them memory outputs whose wire buffers the second round's repair had sized up. P20P2 (both rounds of ab64971, which runs the electrical mend again after repair): setup met (+0.029 ns), 1 capacitance miss (`spi_miso`).
- P17, P17E (release 1.0) and P19 were laid from RTL f42e9f7 (`runs/route_p17.rst`, `runs/eco_p17.rst`, `runs/route_p19.rst`).

Closed:
- specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table (`doc/design_review.rst`) and integration notes (`doc/integration.rst`)
- bit-accurate reference model with its self-test (53 tests pass, 8 listed misses in `model/known_misses.txt`), and the generated expected values (`tests/cases/`)
- RTL of every unit, two multipliers a head; frozen at commit 7f2b725
- bench: ten runs through `signoff run --only lock,design,bench`; every pulse matches the model to 1/64 cycle; a receiver run releases `rst_n` inside frames on constant positions and fails on the old receiver (no pulses, 16 to 17 bad frames against 0 to 2); `scan_enable` and `time_load` fail on the RTL before the mends; `time_load` holds each `TIME` read to a sample 1 to 6 `clk` cycles after the command byte ends, and fails on a copy that samples again on later edges (`make bench-read-bad`)
- wrap check on 7f2b725 (`make check-wrap`): head 1's path crosses its count's wrap at 2^26 with every pulse equal to the model, and the check fails on its bad input
- mutants on 7f2b725: 29 of 30 caught, 18 of 20 in control logic (bars 26 and 14; `make mutants` with the bench of 6c4aa1c); coverage 99.774% of lines and 98.317% of branches (`make coverage`, same bench)
- CI (32 minutes 6 seconds on a clean clone of b9a57e9 with an empty HOME, 14 of 14 steps, stopping at the legalized global placement)
- floorplan in the frozen 3030 um outline, pad ring with a bond pad on every pad and port pins on Metal5, power grid, scan, placement with timing repair, tree stage with rebuffer chains removed and early leaves delayed, repair at global route without rebuffer chains and with a full reroute after setup and hold repair
- timing ECO on the routed database, in rounds (`make eco` to `make eco6`, each on the sign-off extraction of the round before it): window balance ahead of the pad drivers, electrical mend (memory pins at 90% of their limits, memory outputs far from their loads buffered), bounded capture clock mend, clock skew floor, setup repair, weak-driver buffers, hold repair, room beside the memories' pin strips, resized cells kept within 100 um, decap top-up, reroute of the changed nets, decap and the router's patches kept, the electrical mend again after repair; from the fourth round on, setup repair without pin swaps after the far loads of slow launch registers on failing paths go behind buffers; from the fifth on, by sizing alone; in the sixth, delay cells first on the clock pins of registers that capture paths with under 0.1 ns of setup slack, kept within the latest register's arrival, their own launches' 0.2 ns and their inputs' hold margin
- on P20P2, the layout of the RTL before the mends: setup and hold in both modes at every corner (+0.029 ns and 0.051 ns), the fine-code window at every corner, the clock skew (0.589 ns slow, 0.290 ns fast) and the decap spread
- on P22's sixth round, in its whole run (SIGNOFF OPEN on `spi_miso`'s pending row alone, figures recorded in `runs/signoff.csv`): setup and hold in both modes at every corner (+0.084 ns and 0.055 ns), the fine-code window, DRC including the Metal2 density (fill patterns centred in their footprints, keep-out 0.21 um), LVS, routing, antenna, clocks, power, IR, the bench, mutants, coverage, equivalence, rtl and gate-level simulation; the own checks and their bad inputs on its database
- hand-off: the twelve views from P22's sixth round (`make views FLOW_VARIANT=eco6` with the SPEF of its sign-off extraction, 12 of 12 items, not committed), from P20P2 (`make views FLOW_VARIANT=eco2`, not committed) and from P17E (`make views FLOW_VARIANT=eco`); the pad table (unchanged since P17) and spare map (241 groups, farthest flop 124.1 um) regenerated from P22's floorplan and clock-tree databases; IR note and integration notes of release 1.0

Open (each miss has its row in `signoff/pending`):
- electrical: `spi_miso`'s pad pin at 10.25 pF at every corner (no tristate or bidirectional pad in the kit takes 10 pF within its tables, each adding its own 0.17 to 0.37 pF pin). `scripts/miso_pad_swap.tcl` put the kit's tristate pad with the smallest pin, sg13g2_IOPadTriOut4mA, in a copy of P22's finished base layout, and the sign-off command read 10.17 pF there (10.16 pF at the fast corner), so no pad swap clears the row (`runs/rebuild_p22.rst`)
- `make signoff` has not run as one target on P22's sixth round: its parts ran one by one on the same database (the whole run with `--record`, `make checks` and `make checks-bad` with the SPEF of the round's `--only parasitics,slack,electrical` run, which is the same extraction, and `make views`)
- the sign-off bench no longer reaches the heads' time base wrap: the timing run's `wrap_h1` loads `TIME` to bring the count near 2^26, and a load now moves only the host's time, so the heads' count would need 2^26 cycles (0.57 s) of simulation to wrap, and the sign-off bench may not reach inside the design. The project's wrap check (`make check-wrap`, in CI since cc59ef0) puts the wrap back for head 1 alone: it runs the bench's timing run with head 1's count set equal to the host's time after each `TIME` load (`scripts/wrap_tb.sv`), so `wrap_h1`'s path crosses the count's wrap; it passes on 7f2b725 (31 pulses, 0.000 cycles from the model) and fails on a copy whose scheduler compares pulse times as plain numbers (`make check-wrap-bad`: 8 misses, pulse 10 fired 185 cycles early). Head 0's count is not run across its wrap, and the check sets a register from outside the design, which the chip never does
- the scan shift check's mission items see a shift on one chain only: on the copy whose scan gate ignores `test_mode` (`tests/cases/scan_enable_unqualified.tcl`), mission chain 0 leaves 0 in 326 of 3,108 cycles while chains 1 to 3 stay at 0 (P22's fourth and sixth rounds). The reason given at P22's global placement, that the reset synchronizers' own flops take scan data and hold most of the core in reset, was not traced. Only the structural item names the fault on every enable pin. Until 1d0b4de the case tied the scan gate's `scan_en` input instead of its `test_mode` input, so its copy's scan enable followed `test_mode` and its mission items could not fail; on P22's fourth round `make checks-bad` therefore missed the case's mission expectation
- `scan_enable`: only 6 to 8 of about 75 `scan_en` pulses land on a segment transfer, since SPI traffic fills most of the run; the run fails if fewer than 5 do
- the bad-input copy of `make bench-read-bad` also asks for a read on the last edge of each write frame's command byte. No test sees that request, and by reasoning, not by proof, no pin can show it: a read's only side effect, the log pop, waits for the 16th clock of a read frame, whose own read request comes first and replaces any pop that the extra request left pending
- a later ECO round reads a net whose loads an earlier mend moved to a new buffer with its old extraction, so it buffered head 0's segment memory 2 `A_DOUT[21]` twice on P20P2 (one extra stage, sign-off passes); and each round routes again every net whose wire ends off the grid at memory and pad pins (2,508 to 2,513 nets on P22), so memory pin loads move from round to round. In every round the cells that a session adds have no extraction: the launch split gives its new nets 0.35 fF of wire for each um to the farthest load, a figure taken from the one net it was made for. The comment in `flow/scripts/eco_split.tcl` puts the stage that lost its wire at 0.09 ns faster; the session measured 0.071 ns on that stage and 0.092 ns on the path one gate on. The comment in `flow/scripts/eco_capture.tcl` says its bound keeps the clock insertion and the spread of register arrivals from growing; that holds for the session's late-derated arrivals, while the own check, which reads arrivals without the derate, found 0.005 ns more insertion and 0.006 ns more skew on the sixth round than on the fourth. Each comment is part of its round's stamp, so it is left as it ran
- model misses: arc end point (6.7 counts after 256 steps), rounding build-up (1.02 counts), arc entry (7.6 times the bound), crossing time (1.4/64 and 1.9/64 cycle), Newton step far ahead at low speed, the dropped delta-squared term (3.3 counts), and a receiver that loses a third bad frame in a row to its hold-off (`test_receiver_rejects_bad_frames`); the specification states what the pins guarantee for each
- mutants, three survivors. The heads' free-running count with its reset lost (`time_base.sv`, `u_time_base_head1.now`), new with the mend: by reasoning, not by proof, no pin or register shows that count's value, since every use is a difference modulo 2^26 against a stamp or pulse time taken from the same count after reset, and `TIME` and the log show the host's time, so no test can see where the count starts. The segment memory's read enable held on during writes: the macro then writes through to its data output, but the stepper registers that output only in the cycle after one of its own reads, and a read never shares a cycle with a write, so no pin or register can see it. The datapath clock enable with its queue term inverted (`queue_count != 4'd0` in `head.sv`), a survivor since the mutant sample changed with ff74f64's netlist: by reasoning, not by proof, the queue is never non-empty while the head is idle, since busy falls only with an empty queue and a stop or clear empties the queue in the same cycle, so the term is redundant and no test can see it

## Targets and results

Bench figures are from the bench on RTL 7f2b725 (the same figures as P20P2's whole run on 0cf7960). Flow figures name their run in `runs/runs.rst`; placed timing is at the slow corner with ideal clocks, after the flow's repair. Routed figures are P22's sixth ECO round (RTL, flow and constraints of 7f2b725, ECO rounds as in the Status), from its whole sign-off run and the own checks on its database; P20P2 (RTL ff74f64 before the mends) and release 1.0 (P17E) are given beside them.

| target | limit | measured | status |
|---|---|---|---|
| solve interval times multipliers | at most 72 | 26 x 2 = 52 | met |
| feedback latency beyond two solve intervals | at most 16 cycles | 63 - 52 = 11 | met |
| multipliers | 2 to 4 | 2 | met |
| logic cells | at most 245,000 | 122,522 (flat netlist of RTL 8b70dd6; P15: 122,440) | met |
| die area | at most 9,180,900 um2 (3030 um square) | 3030 x 3030 um | met |
| start utilization | 52% on the scan-inserted netlist | 52.6% of the core less macros, halos, channel and band-end keep-outs, in the frozen outline (P22's floorplan, own check; P20: 52.2%; P17: 52.4%) | met |
| placed WNS, slow corner | no worse than -0.43 ns | -0.013 ns, TNS -0.0 ns (P22; P20: -0.020 ns; P17: -0.142 ns) | met |
| clock insertion, skew | 3.5 ns, 0.6 ns | insertion 2.705 ns slow, 1.209 ns fast; skew 0.535 ns slow, 0.256 ns fast, with the three status-output flops that are clocked early on purpose set apart (P22's sixth round on its sign-off SPEF; fourth round: 2.700 and 0.529 ns slow; P20P2: 0.589 ns slow; P17E: 0.583 ns slow) | met |
| static IR drop at peak | 1.6% | 1.24% on VDD, 1.20% on VSS at 123.11 mW, fed from the pads (P22's sixth round, whole run; P20P2: 1.274% and 1.226% at 124.3 mW; P17E: 1.250% and 1.201% at 121.9 mW, `doc/ir_result.rst`) | met |
| decap | at least 10% of cell area, spread | 11.7%; 0 of 163 tiles of 151.2 um under 5%, worst 6.5% (P22's sixth round; P20P2: worst 7.2%; P17E 0.5%) | met |
| spares within 150 um of every flop | yes | 241 groups, farthest flop 124.1 um (P22's sixth round; P20P2: 238, 127.8 um) | met |
| global route overflow | none | 0 (P22) | met |
| routed setup and hold, slow and fast | no negative slack | P22's sixth round: setup +0.084 ns, hold 0.055 ns, in both modes at every corner; the fine-code window met (fourth round: -0.025 ns on 2 endpoints; P20P2: +0.029 ns and 0.051 ns; P17E: -0.744 ns on 136) | met |
| router violations, antenna | none | 0 and 0 (P22's detailed route and every ECO round's reroute; routing and antenna checks pass on P22's sixth round, whole run) | met |
| port pins | Metal5 and below | every port pin on its pad's Metal5 pad pin (routing check on P22's sixth round) | met |
| density | kit's rules | every layer in range (P22's sixth round, whole run; P17E: Metal2 under 25% in 12 windows of 800 um, 21.66% to 24.94%) | met |
| DRC, LVS | clean | DRC clean on the kit's decks and its density deck, the extra rules left out as for a release above 10,000 cells, and LVS clean (P22's sixth round, whole run: 335,347 instances, 151,484 nets, 55 ports; P22's base layout: 328,060 instances, 149,842 nets, 55 ports; P20P2: 335,112 instances) | met |

## Use

The test command, which CI runs, is

    make ci

It runs the model's self-test, the bench, the rotation assertion's bad input, the bad input of the bench's read window, the wrap check and its bad input, the divider's equivalence proof against release 1.0's divider (RTL f42e9f7) and its bad input, the mutants and coverage through the sign-off command, synthesis through the legalized global placement (no timing repair), the early sign-off on that database, and the floorplan check with its bad-input cases, and ends with a line of passed and failed steps. It took 32 minutes 6 seconds on a clean clone of commit b9a57e9 with an empty HOME, with 14 steps passed and none failed (model 20 s, bench 107 s, rotation assertion's bad input 108 s, read window's bad input 107 s, wrap check 92 s and its bad input 91 s, equivalence 1 s and 5 s, mutants 307 s, coverage 112 s, global placement 811 s, early sign-off 102 s, floorplan check 20 s, bad inputs 43 s); on the machine before, ae209a4 took 16 minutes 26 seconds. Threads are pinned so that a layout repeats: the base layout, CI's global placement among it, runs on 12 (`FLOW_CORES`) and the ECO rounds on 10 (`ECO_CORES`). Other targets:

| target | what it does |
|---|---|
| `make bench` | bench runs on the RTL (`signoff run --only lock,design,bench`) |
| `make mutants`, `make coverage` | mutant and coverage runs |
| `make check-wrap` | runs the bench's timing run with head 1's free-running count kept on the host's time after each `TIME` load (`scripts/wrap_tb.sv`), so that the `wrap_h1` path crosses the count's wrap at 2^26; `make check-wrap-bad` runs it on a copy whose pulse scheduler compares times as plain numbers, where it must fail |
| `make equiv-divider` | proves the divider equal to release 1.0's divider (RTL f42e9f7) with Yosys's equivalence passes; `make equiv-divider-bad` runs it on a copy that never takes digit 15, where it must fail |
| `make bench-read-bad` | runs the bench on a copy of the sources whose SPI slave asks for the read again on every later edge of a read frame, where the `time_load` run must fail on its `TIME` reads, each sampled far past the 6 `clk` cycles after the command byte that the interface allows |
| `make bench-assert-bad` | runs the bench on a copy of the sources whose stepper `rotate_shift` moves inside a rotation, where the assertion `rotate_shift_held` (the ground of the constraints' two-cycle rotation paths) must fail the bench |
| `make cases` | regenerates the bench's expected values in `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages, each saved under `build/flow/` and rerun when its inputs' content changes (the stamps name files from the checkout's root); `global-place` ends at the legalized global placement, `place` adds the timing repair |
| `make cts`, `make groute`, `make route`, `make final` | the layout stages after placement, to the filled GDS |
| `make eco` to `make eco6` | the six rounds of the timing ECO on the routed layout, each finished to its own filled GDS under `build/flow/eco` to `build/flow/eco6`: the first on the sign-off command's extraction of the finished base layout, each later one on the extraction of the round before it finished (`signoff run --only parasitics` first, each); the fourth (`flow/scripts/eco_split.tcl`) repairs setup without pin swaps, after putting the far loads of slow launch registers on failing paths behind buffers, the fifth (`flow/scripts/eco_split_sized.tcl`) repairs by sizing alone, and the sixth (`flow/scripts/eco_capture.tcl`) first delays the clocks of registers that capture paths with under 0.1 ns of setup slack; `signoff run signoff/aubisque.toml` (whose default layout is `eco6`) signs off the sixth (`runs/rebuild_p22.rst`, `runs/eco_p20.rst`, `runs/eco_p17.rst`, `runs/eco_p15.rst`) |
| `make early` | `signoff run --early` on the legalized global placement |
| `make check-floorplan` | the floorplan and scan check on the legalized global placement |
| `make checks` | the project's own sign-off checks on the final database; `make checks-bad` (or `make check-NAME-bad` for one) runs each on its damaged copy, where it must fail |
| `make signoff` | builds the sixth ECO round's filled GDS (`SIGNOFF_LAYOUT`, `eco6` unless set), then runs `signoff run signoff/aubisque.toml -D layout=eco6`, and `make checks` and `make checks-bad` on the same database with that run's SPEF, and fails if any of them fails; when all pass it builds the views from it |
| `make views` | the hand-off views in `build/views/` from the final database (`FLOW_VARIANT=eco6` for the sixth ECO round's): merged GDS, LEF abstract, Liberty at the three corners, netlist with supply pins, sign-off's SPEF at each corner, and the func and scan SDC; each view is checked for a body, and `make views-check-bad` shows the check failing |
| `make pad-table`, `make spare-map`, `make unit-cells` | regenerate `doc/pad_table.rst`, `doc/spare_map.rst` and the specification's cells-per-unit table from the database or a synthesis of their own |
| `make model-test` | the model's self-test, with its listed misses |
| `make picture` | the layout picture from the final database (`FLOW_VARIANT=eco6` for the sixth ECO round's) |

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
