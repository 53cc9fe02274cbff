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

Not run on P17
--------------

P18 takes P17's placement through the tree and global route with the mend; its figures are in the run table. P17's detailed routing was started from its global route as it stands, so that the routed database, the ECO and a whole sign-off run can follow from it.
