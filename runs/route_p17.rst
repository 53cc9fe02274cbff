P17: the RTL change set and the repair plan at global route
===========================================================

P17 is the first layout of RTL f42e9f7, which carries the change set since P15: each head reads its own copy of the time base (P15's worst paths started at the one shared count), and the feedback receiver's start rules (a receiver woken inside a frame could stay out of step on a constant position). Its flow is that of commit 105680c: the floorplan keeps the frozen 3030 um outline, the gate and fine-code flops stand beside their pads, early clock leaves are delayed, the tree stage and the global-route stage remove the rebuffer chains and repair without rebuffering, and hold on input paths is repaired to 0.2 ns. The run used 8 threads for placement and 12 for the later stages, beside other work.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - slow WNS (ns)
     - slow TNS (ns)
     - fast hold (ns)
     - cells
   * - synthesis, floorplan
     - 4 min
     - 
     - 
     - 
     - 125,527 (after scan replacement)
   * - global placement, legalized (the CI stop)
     - 6 min
     - -9.109
     - -24,300
     - -0.200
     - 141,398
   * - placement repair (three rounds, chains removed)
     - 21 min
     - -0.142
     - -0.3
     - -0.203
     - 141,794
   * - clock tree and repair
     - 15 min
     - -0.579
     - -7.6
     - 0.050
     - 147,590
   * - global route and repair
     - 22 min
     - -0.826
     - -32.0
     - 0.052
     - 150,655

The floorplan took the frozen outline: core 2309.76 x 2309.58 um, die 3030 um, start utilization 52.4% (the floorplan check's limit is 52% +/- 1). Without the frozen outline the derived core grew by one row and the die to 3034 um, since the time-base copies add 52 flops. Global routing has no overflow at 21.5% usage (Metal2 36.7%, Metal3 34.7%, Metal4 13.7%, Metal5 6.7%), and antenna repair left no violation.

The repair at global route (``flow/scripts/grt_repair.tcl``) took 983 s, against 4,941 s for the stock repair on P15:

.. code-block:: text

   grt_repair: before repair slow WNS -1.352 ns
   grt_repair: after design repair slow WNS -2.621 ns
   grt_repair: after setup repair slow WNS -0.826 ns
   grt_repair: after hold repair slow WNS -0.826 ns, fast hold 0.052 ns

Design repair with margins inserted 214 buffers on 207 nets and resized 18 cells (56 slew, 10 fanout and 163 capacitance violations at the margins), and its worst path got worse before setup repair recovered it. Setup repair by sizing and pin swaps then ended with 150 endpoints failing.

Paths at global route
---------------------

The time base no longer appears among the failing paths. Read again at the global-route parasitics (the route rebuilt in a session of its own, so the figures differ slightly from the stage's), the 309 failing endpoints are the solvers' selected and tangent registers of both heads, both dividers' remainder registers, head 0's launch times, and a few multiplier, stepper and FIFO registers. The worst runs inside head 1's divider, from the divisor mantissa through the 20-bit compares of the radix-16 digit and the 16-way selection to the remainder:

.. code-block:: text

   Startpoint: u_core.u_head1.u_solver.u_divider.divisor_mantissa[7]$_DFFE_PN0P_
   Endpoint: u_core.u_head1.u_solver.u_divider.remainder[10]$_DFFE_PN0P_
                            2.718    2.718   clock network delay (propagated)
                                    11.421   data arrival time
                            2.415   10.925   clock network delay (propagated)
                                    -0.833   slack (VIOLATED)

Every failing path but thirteen loses between 0.2 and 0.6 ns to its capture register being clocked earlier than its launch register (0.43 ns on average over the 309), so the tree, not the logic, decides most of them. The solvers' registers sit at 2.3 to 2.4 ns against launches at 2.7 ns and later.

Capture clock mend, a trial on the global-route database
--------------------------------------------------------

Each register that captures a failing path earlier than its launch gets delay cells (sg13g2_buf_2, 0.15 ns at the slow corner) on its own clock pin, up to the skew it loses and at most four, while the paths it launches keep 0.2 ns (``flow/scripts/skew_mend.tcl``). On P17's global-route database, in a session of its own and before any further repair:

.. list-table::
   :header-rows: 1

   * - 
     - slow WNS (ns)
     - slow TNS (ns)
     - fast hold (ns)
   * - before
     - -0.833
     - -71.3
     - 0.052
   * - after 509 delay cells on 261 registers
     - -0.833
     - -25.9
     - 0.052 (no hold repair after it)

The worst path does not move, because the divider's remainder registers launch failing paths themselves. The mend now runs in the tree stage (twice, legalizing between rounds), at global route ahead of setup repair, and in the ECO ahead of its repair. A version that also delayed registers whose failing launches end at registers delayed as much read -0.881 ns and -26.0 ns, and was dropped.

Detailed route and finish
-------------------------

Detailed routing reached 0 violations after four iterations (70,470, 36,713, 34,107, 812, then 0), and five antenna rounds left 0 nets (3,059 diodes), in 5,484 s on 12 threads. The finish (fill of e104028, seal ring, GDS merge) took about 20 minutes. Before the finish ran, the tree stage's scripts had changed (the capture clock mend), so ``make final`` would have built P17's tree again; the finish was made with ``make final -o build/flow/routed.odb``, which keeps the routed database as it is.

Sign-off on the routed layout
-----------------------------

``signoff run signoff/aubisque.toml --only parasitics,slack,electrical,routing,clocks,antenna -j 8`` on P17's final database (sign-off's own extraction at every corner):

.. list-table::
   :header-rows: 1

   * - check
     - P15 (whole run)
     - P17
   * - setup, func, slow
     - -1.078 ns, 579 endpoints, TNS -127.5 ns
     - -0.939 ns, 308 of 23,163 endpoints, TNS -55.1 ns
   * - window, late edge (output setup)
     - -0.041 ns, 2 endpoints
     - met
   * - window, early edge (output hold), slow / typical / fast
     - -0.058 ns / met / met
     - -2.253 ns (12 of 13) / -0.878 ns (10) / -0.045 ns (4)
   * - hold, scan, fast
     - -0.053 ns (``seg_data[0]``)
     - met
   * - routing
     - 51 port pins on TopMetal2
     - pass
   * - electrical, slow
     - 61 slew, 45 capacitance
     - 29 slew, 44 capacitance
   * - antenna, clocks
     - pass
     - pass

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.93878 ns (at least 0), u_core.u_reg_file.ecc_armed$_DFFE_PN0P_/Q
     to u_core.u_head1.u_seg_sram1.u_macro/A_DIN[33]; 308 of 23163 endpoints miss, by 55.12 ns in all
   fail output_hold/func/slow_1p08V_125C: -2.2527 ns (at least 0), u_core.u_head1.u_scheduler.fine[4]$_DFFE_PN0P_/Q
     to head1_fine[4]; 12 of 13 endpoints miss, by 18.31 ns in all

The window's early edge is a fault of P17's placement. The gate and fine-code flops were moved to the core edge beside their pads, but the gate flop and its inverter also feed the scheduler, so they drove 164 and 171 fF of wire back into the datapath at about 1 ns of slew, and the strobe reached its pad 3.7 ns after the fine code:

.. code-block:: text

     3  164.2920    1.0383    1.0253    3.9628 ^ u_core.u_head1.u_scheduler.gate$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     3  170.5874    1.0439    1.3001    5.2629 v _367146_/Y (sg13g2_inv_1)
     1   45.2492    0.7379    0.9400    6.2028 ^ _368134_/Y (sg13g2_nor2_1)
     2 10000.0000    3.7487    4.9308   11.1337 ^ u_pad_head1_gate/pad (sg13g2_IOPadOut16mA)

The worst slew miss, head 0's gate flop's data input at 2.873 ns, has the same cause. The flow places these flops with the datapath again (commit 490ac04). A group beside the pads needs output registers that drive only their pads; synthesis merges a plain copy register with its original, so the copies need a form that synthesis keeps.

The own checks on P17's final database (the clock check on sign-off's SPEF of each corner): scan shift through all four chains, four-state reset, utilization (52.4% and 62.8%), decap share (11.8%), spares (124.0 um) and the clock tree (insertion 2.762 and 1.254 ns, skew 0.584 and 0.303 ns, limit 0.6 ns) pass; decap spread fails with one tile at 0.5%, at 1570, 1871 um.

P18: the capture clock mend in the tree stage and at global route
-----------------------------------------------------------------

P18 takes P17's placement through the tree stage and global route with the mend (commit ad879d6):

.. list-table::
   :header-rows: 1

   * - stage
     - P17 WNS / TNS (ns)
     - P18 WNS / TNS (ns)
     - P18 delay cells
   * - tree and repair (placement parasitics)
     - -0.579 / -7.6
     - -0.088 / -0.2
     - 1,543 (915 registers, then 354)
   * - global route and repair (global-route parasitics)
     - -0.826 / -32.0
     - -0.839 / -16.0
     - 2,142 more

At global route the mend runs after design repair, whose buffers first take the worst slack from -1.651 to -2.670 ns, so it saw 1,650 failing registers and delayed 1,559 of them; running it after the first setup repair would judge fewer registers on truer slack. The worst path stays in head 1's divider, whose remainder registers launch failing paths themselves. P18 is not routed.

Whole run on P17
----------------

``signoff run signoff/aubisque.toml -j 6 --record`` on P17's final database and filled GDS, with the configuration and pending rows of commit 6ad0769, ran to its end in 71 minutes. Its last line::

  SIGNOFF FAIL aubisque (not signed off): 26 passed; failed: drc; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check (seconds)
     - result on P17
   * - lock, design, size (33), structure (37), bench (75), crossings (141), equiv (170), coverage (182), placement (225), antenna (234), parasitics (258), corners (272), grid (527), constrained (623), clocks (637), sdc (638), exceptions (639), power (749), routing (945), gatesim (1,092), macros (1,239), ir (1,312), mutants (1,577), rtl (1,600), lvs (2,357), goals
     - pass; LVS clean on the layout of the frozen RTL; power 120.8 mW; routing with every port pin on Metal5
   * - slack (260), electrical (259)
     - open, with the figures of the partial run above (setup -0.939 ns, window early edge -2.253 ns at the slow corner; 29 slew and 44 capacitance misses)
   * - drc (2,185)
     - fail: Metal2 under 25% in 12 windows of 800 um (pending), and six pending rows with nothing under them: the fill faults of P15 (off-grid fillers, TopMetal2 fillers at the seal ring's chamfer, Activ and GatPoly fillers near cells' wells and contacts) are gone with the fill of e104028, so their rows are removed
   * - record
     - 21 figures written to ``runs/signoff.csv``

The kit's density deck on P17's filled GDS: Metal2 37.33% over the die (limit 35% to 60%), TopMetal2 39.58%, and twelve of the 800 um windows over the datapath (400 to 2400 um in x and y) below 25%, from 21.66% at (800, 800)-(1600, 1600) to 24.94% at (400, 1200)-(1200, 2000); the worst window needs 21,349 um2 more Metal2. The kit's rules put a Metal2 filler at 1.0 um wide or more, 0.42 um from other fillers and 0.42 um from Metal2 (MFil.c in the kit's Metaln:filler table), so a gap between routed Metal2 wires takes a filler only if it is 1.84 um wide or more; over the datapath most gaps are narrower.

Not run
-------

The ECO on P17 and P18's detailed routing.
