P15: the frozen RTL routed, filled and signed off
=================================================

P15 takes the RTL of commit a267418 (frozen) through the floorplan and placement of commit 1c192fa (band ends closed to placement), the tree stage of commit 5fd1e96 and the global-route, detailed-route and finish stages of commit 2297295 (``make route``, ``make final``, 12 threads). Its placement, tree and global route are in ``runs/route_p14.rst``; this record takes it from the global-route stage's repair to sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement with repair (4 threads)
     - 881 s global placement, about 60 min in all
     - slow WNS -0.116 ns, TNS -0.6 ns, fast hold -0.189 ns, 141,225 cells, 1.904 mm2
   * - clock tree, reset trees and repair (12 threads)
     - 2,437 s
     - 147,357 cells, slow WNS -0.594 ns, TNS -12.4 ns, hold -1.863 ns slow and -1.221 ns fast at the head pins' synchronizers
   * - global route, repair, decap, SRAM diodes and antenna repair
     - 5,815 s, 4,941 s of it in ``repair_timing``
     - 0 overflow; 150,931 cells (3,809 repair, 2,873 diodes), slow WNS -1.057 ns and TNS -149.6 ns at global-route parasitics, hold +0.183 ns slow and +0.056 ns fast, decap 11.8% of cell area
   * - detailed route with two rounds of antenna repair
     - 8,506 s; the first detailed route 5,709 s
     - 0 violations after 4 optimization iterations (69,503 after the first), then 79 antenna violations, 1 after the first repair round and 0 after the second; 151,095 cells, 3,037 diodes
   * - finish: fill cells, seal ring, GDS merge, metal and front-end fill
     - 1,920 s, 1,643 s of it in the metal and front-end fill
     - 151,095 cells (147,917 fill cells besides), decap 11.8% of cell area, 243 spare groups, farthest flop 125.2 um

The global-route stage's repair started from 1,751 endpoints short of setup at the global router's parasitics (-0.778 ns) and ended at -0.769 ns, TNS -97.0 ns, after 3,600 moves (619 buffers, 1,139 cells resized); the tree stage's -0.594 ns was at placement parasitics, so most of that difference is the estimate. The same repair met hold at the head pins' synchronizers that the tree stage had left short: head 1's start synchronizer got four more delay cells (five in all, 3.7 ns from its pin at the slow corner against a clock at 3.48 ns).

Detailed routing converged quickly at this size::

  [INFO DRT-0199]   Number of violations = 69503.
  [INFO DRT-0199]   Number of violations = 35725.
  [INFO DRT-0199]   Number of violations = 897.
  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 7975764 um (Metal2 2,824,650; Metal3 3,208,038; Metal4 1,292,647; Metal5 650,428; none above)

Synchronizer hold
-----------------

The tree stage's hold repair (``repair_timing`` in the flow's two-corner session) stopped on the first stages of the start, abort and feedback synchronizers after one delay cell each, with 5.9 ns of setup slack on the same pins (RSZ-0064, no progress after its 30th move). Those pins are timed from clk in scan mode too, where the tester drives them with no minimum delay, so their hold check is real there and a hold false path would serve functional mode only. The tree stage and the ECO now end with ``flow/scripts/hold_mend.tcl``: every register data pin still short of hold gets one delay cell a round while its setup slack stays above 1 ns. On P15's tree database it met hold at both corners with 90 delay cells on 29 pins in six rounds (+0.012 ns fast, +0.132 ns slow, setup unchanged at -0.594 ns).

ECO
---

``make eco FLOW_CORES=6`` ran on P15's routed database (commit 134a148: the ECO with hold mending). On the router's own extraction, in the flow's two-corner session, it started at slow setup -0.679 ns, TNS -15.7 ns, fast hold +0.011 ns and 83 slew and capacitance violators (sign-off's extraction puts the same layout at -1.078 ns). The window balance, at the slow corner alone, put 9 delay cells ahead of seven fine-code pads and none ahead of bits 1 of both heads, which miss the late edge (-0.030 and -0.055 ns) and which delay cannot help::

  eco: window of head1_fine[3], setup 0.744 hold -0.003 ns, with 2 delay cells 0.474 and 0.473 ns
  eco: window of head1_fine[4], setup 0.863 hold -0.061 ns, with 1 delay cells 0.319 and 0.594 ns
  eco: window of head1_fine[1], setup -0.055 hold 0.502 ns, with 0 delay cells -0.055 and 0.502 ns

``repair_design`` then fixed 11 slew, 31 fanout and 19 capacitance violations with 61 buffers, and ``repair_timing`` took setup from 182 violating endpoints to -0.365 ns, TNS -9.9 ns (67 buffers, 67 cells resized; 1,001 RSZ-0075 warnings, makeBufferedNet failing on the time base's ``now[13]`` and the rebuffer chains behind it). Hold repair added 3 buffers and the mending found nothing left. 137 cells were new, resized or moved and 530 nets lost their wires; the detailed route then stopped on 67 errors of one kind::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2017.2, 2128.365) end=(2019.36, 2128.98), layer Metal3 on net net242
  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(404.98, 610.79) end=(405.12, 612.78), layer Metal2 on net net2802

Every one lies at an SRAM's pin row (x 2017.2 and 2217.12 um at the band memories' pin edges, y 610.79 um at the log memories'), on nets that the ECO did not touch: the router reads back the routed database's short jogs onto off-grid macro pins as diagonal segments. The next step is the remedy that ``signoff help closing`` gives for an ECO's router that stops on untouched nets (DRT-1231 there): destroy those nets' wires too, so that they are routed again with the rest. No repaired layout exists yet, so P15's sign-off figures are the base layout's.

Sign-off
--------

``signoff run signoff/aubisque.toml -j 6 --record`` (configuration of commit dc9df18, which lists the three status-output flops as clocked apart for pin timing) ran on the final database and filled GDS in both modes at the slow, typical and fast corners, beside ``make -k checks`` and ``make -k checks-bad``. Each check's result, with the time from the run's start at which it ended:

.. list-table::
   :header-rows: 1

   * - check
     - result on P15
   * - lock, design, bench (120 s), coverage (364 s), structure, crossings, equiv (420 s)
     - pass
   * - gatesim (1,601 s)
     - pass on the synthesized and the final netlist; the pending row left from P13 is to be removed
   * - size
     - open: 122,440 cells against 102,000, buffers and ties aside
   * - placement, macros, antenna, power, corners, parasitics, clocks, sdc, constrained, exceptions
     - pass; clocks with the status-output flops as listed offsets
   * - grid (574 s)
     - pass; the pending row left from P13 is to be removed
   * - ir (2,592 s)
     - pass: 1.27% on VDD and 1.23% on VSS at the peak window, fed at the pads (limit 1.6%); the pending row left from P13 is to be removed
   * - routing (2,210 s)
     - open: 51 port nets above Metal5, each port's pin on its TopMetal2 bond pad; no open or short
   * - slack (768 s)
     - fail: setup -1.078 ns in func mode at the slow corner (579 of 22,962 endpoints, TNS -127.5 ns); fine-code window: bits 1 of both heads 0.026 and 0.041 ns past the late edge, head 1's bit 4 0.058 ns before the early edge, at the slow corner; hold in scan mode at the fast corner -0.053 ns (``seg_data[0]``, 1 of 34,131 endpoints); recovery and scan-mode ``spi_miso`` now pass, and their rows are to be removed
   * - electrical (761 s)
     - open: at the slow corner 61 pins over slew (worst 4.25 ns against 2.51 ns on a wire buffer's input) and 45 over capacitance (``spi_miso``'s pad at 10.25 pF against 10 pF; worst core pin 336 fF against 300 fF); one SRAM input 0.496 ns against 0.476 ns at the typical corner; the output pads' slew into the board load is no longer judged
   * - drc, lvs
     - not ended when this record was committed: at 61 minutes into the run the kit's main deck had run for 5 minutes, its extra rules (five parts) for 16 to 27 minutes and the density deck for 30, and Magic's extraction for LVS for 31
   * - mutants, rtl, goals, faults, levels, record
     - queued behind the decks (six jobs) and not run when this record was committed

The worst setup path (func, slow)::

  u_core.u_time_base.now[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)     2.9416
  fanout14517/X (sg13g2_buf_16)   ...   _269050_/Y (sg13g2_nor2_2)  5.6862
  rebuffer20298 ... rebuffer20293 (six sg13g2_buf_1 in a row)        6.3316
  fanout3185/X (sg13g2_buf_16)                                       9.1519
  _204471_/Y (sg13g2_o21ai_1)   153.5 fF, slew 2.2946   delay 1.7729  10.9248
  _326541_/X (sg13g2_mux2_1)                                        11.5154
  u_core.u_head0.u_solver.selected_x[2]$_DFFE_PN0P_/D                -1.0784 slack (VIOLATED)

A weak gate on a long wire and a chain of single-drive rebuffer cells, both left by the global-route stage's repair: the first is what the ECO's ``repair_design`` is for, and the second is the pattern that ``signoff help closing`` advises removing.

Whole run to its end
--------------------

The first run above was stopped unfinished. A second one, ``signoff run signoff/aubisque.toml -j 10 --record`` with the configuration of commit 80d6c09, ran on the same final database and GDS to its end in 3 h 13 min, beside the ECO runs of ``runs/eco_p15.rst``. The command reads ``signoff/pending`` when it starts, so its rows are those of 80d6c09. Its last line::

  SIGNOFF FAIL aubisque (not signed off): 23 passed; failed: lvs, record; open: size, routing, drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check (seconds from the start at which it ended)
     - result on P15
   * - lock, design, structure (108), placement (123), bench (151), antenna (279), coverage (287), grid (300), crossings (369), macros (468), equiv (517), parasitics (635), corners (689), exceptions, sdc, constrained, clocks (908), mutants (915), gatesim (1,278), power (1,743), ir (2,301), rtl (2,742), goals
     - pass; the same figures as in the first run where both ended (ir 1.27% and 1.23%); power 125.5 mW at the typical corner on the workload run
   * - size (84), slack (682), electrical (661), routing (2,324)
     - open, with the figures of the first run
   * - lvs (4,706)
     - every item passed: 0 opens, 0 shorts, 0 port faults, 0 devices outside the netlist's cells, 327,648 instances, 149,080 nets and 55 ports compared; failed only because the row ``lvs:run`` still said it had not finished (row removed)
   * - drc (11,642)
     - open: the sixth part of the kit's extra rules (flat front-end rules) had printed no rule after 2 h 41 min and was stopped, which the command reports as the deck not run (``run``, matched by the old row); it then judges no rule item, so the figures below are read from the decks' own reports
   * - record
     - 21 figures written to ``runs/signoff.csv``; failed only because the row ``record:run`` said the file was missing (row removed)

The kit's decks on P15's filled GDS, each ended but for the sixth part of the extra rules:

.. list-table::
   :header-rows: 1

   * - deck
     - minutes
     - markers
   * - main deck, well tables
     - 14
     - none
   * - main deck, front end
     - 21
     - AFil.c 1,747, AFil.d 579, GFil.d 142, GFil.e 99: Activ and GatPoly fillers within 1.0 to 1.1 um of the cells' contacts, wells and edge devices, which reach up to 0.39 um beyond their outlines, along the SRAMs and the band's south edge
   * - main deck, back end
     - 33
     - 1,491,156 metal fillers off the 5 nm grid (Metal5 825,796, Metal4 558,648, Metal3 58,084, Metal1 38,860, TopMetal2 9,768); TM2Fil.c 2, at the seal ring's chamfer; Pad.fR 872, the kit's bond pad against its I/O cell, which the command notes and does not count
   * - density
     - 59
     - M2Fil.h: Metal2 under 25% in 12 windows of 800 um over the datapath
   * - extra rules, parts 1 to 5
     - 20 to 60
     - none
   * - extra rules, part 0
     - stopped at 161
     - none printed

All but M2Fil.h come from the project's fill script, which commit e104028 changes: fill cells on the 5 nm grid, with keep-outs and pitches 5 nm wider; the front-end fill 1.55 um from the cells' outlines instead of 1.1 um, since the standard cells' NWell reaches 0.39 um, their pSD 0.3 um and their contacts 0.08 um beyond them; the TopMetal fill 3.1 um from TopMetal. The configuration now leaves the extra rules out, as a release does above 10,000 cells.

P15's unfilled GDS, filled again with that script (1,686 s, 481,107 fill instances, 74,014 of them moved to the grid) and put through ``signoff run --only drc`` with the extra rules left out (5,342 s), keeps one miss::

  fail rule/M2Fil.h: 12 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in aubisque, (1600.00, 800.00) in aubisque, (800.00, 800.00) in aubisque and 9 more
  note: not counted: 872 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The well, front-end and back-end tables found nothing else. That refilled GDS was made by hand from P15's unfilled GDS for this check and is not the layout of the whole run.

Per mode and corner (worst slack; TNS is 0 where the slack is positive):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - output window late edge (ns)
     - hold (ns)
     - output window early edge (ns)
   * - func, slow
     - -1.078, TNS -127.5
     - -0.041 (2 endpoints, -0.067 in all)
     - +0.178
     - -0.058 (1 endpoint)
   * - func, typical
     - +2.637
     - +0.503
     - +0.087
     - +0.323
   * - func, fast
     - +4.675
     - +0.802
     - +0.039
     - +0.584
   * - scan, slow
     - +3.514
     - +6.519
     - +0.178
     - +2.990
   * - scan, typical
     - +5.315
     - +10.173
     - +0.087
     - +1.691
   * - scan, fast
     - +6.246
     - +12.055
     - -0.053 (1 endpoint)
     - +1.125

Own checks on the final database (``make -k checks``, flow's extraction read at both corners)::

  FAIL chain from head1_fb_y        2 scan loads on net u_core.u_spi_slave.transmit_shift\[31\]
  FAIL chains cover every flop      8393 of 11191 scan flops on traced chains, 486 spare flops left out
  PASS head0_gate ... spi_miso      every control output known from rst_n on; spi_miso floats
  PASS clock insertion at slow      2.695 ns at u_core.u_head1.u_scheduler.target_y[1][47]$_DFFE_PP_/CLK (limit 3.5 ns)
  FAIL clock skew at slow           1.348 ns, 1.347 ns at u_core.u_reg_file.irq$_DFF_PN0_/CLK to 2.695 ns (limit 0.6 ns)
  PASS clock insertion at fast      1.276 ns
  FAIL clock skew at fast           0.651 ns, 0.625 ns at u_core.u_reg_file.irq$_DFF_PN0_/CLK to 1.276 ns (limit 0.6 ns)
  PASS utilization at floorplan     52.0% of 3396517 um2 with 11191 scan flops (target 52% +/- 1.0)
  PASS utilization at the end       62.7% of 3396517 um2 (limit 74%)
  PASS decap share                  251391 um2 of decap, 11.8% of 2130380 um2 of logic cells (at least 10%)
  FAIL decap spread                 1 of 159 tiles of 151.2 um below 5%, worst 2.2% in the tile at 1570, 1871 um
  PASS spare distance               0 of 11191 flops beyond 150 um of a complete group, worst 125.2 um

The scan-chain failure was the check's: the tracer took ``spi_miso``'s test-mode mux, which since commit a267418 reads the shift register's top bit, for a scan-out mux. With only the stitcher's four scan-out muxes ending a chain (commit 07913fa) it passes on the same database::

  PASS chain from head1_fb_y        2798 flops (1 on the falling edge), 2 lock-up latches, out at head1_fine[1], 2797 cycles
  PASS chains cover every flop      11191 of 11191 scan flops on traced chains, 486 spare flops left out
  PASS shift chain 0 ... 3          256 bits out unchanged after 2797 and 2798 cycles

The skew misses of that run are the status-output flops, clocked 1.3 ns ahead of the register mean on purpose (the tree stage's ``STATUS_CLOCK_ADVANCE``). The clock-tree check now sets the registers listed under ``[[timing.offset]]`` apart (commit 6ec3765); on the same database it reads::

  FAIL clock skew at slow           0.675 ns, 2.020 ns at u_core.u_head0.u_solver.partial_negated[38]$_DFFE_PN0P_/CLK to 2.695 ns (limit 0.6 ns), 3 listed offsets set apart
  PASS listed offsets at slow       3 of 3 listed registers found on clk; lead on the earliest other: u_core.u_head0.busy$_DFFE_PN0P_/CLK 0.284 ns, u_core.u_head1.busy$_DFFE_PN0P_/CLK 0.650 ns, u_core.u_reg_file.irq$_DFF_PN0_/CLK 0.672 ns
  PASS clock skew at fast           0.331 ns, 0.945 ns at u_core.u_head0.u_solver.partial_negated[38]$_DFFE_PN0P_/CLK to 1.276 ns (limit 0.6 ns), 3 listed offsets set apart

so the tree itself spreads the other registers by 0.675 ns at the slow corner, over the 0.6 ns limit. Its bad inputs both fail: the clock detour on skew (2.133 ns) and a configuration copy that lists a register the design lacks on the listed offsets (2 of 3 found). The decap spread miss is one tile in dense logic. ``make -k checks-bad`` passed: each check failed on its damaged copy.

