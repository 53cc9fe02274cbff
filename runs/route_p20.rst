P20 and P20E: the divider's digit path, the global-route repair and the fill
===========================================================================

P20 is RTL ff74f64 through the flow of commit e2209d4 on 12 threads, from synthesis to the filled
GDS; P20E is the timing ECO on its routed database (``make eco``, ECO stage unchanged since 8ff29e7,
10 threads), finished with the fill of ca23c80. Three changes went in, each from a report on P17E.

The divider's digit path
------------------------

P17E's worst setup path (-0.744 ns) ran inside head 1's divider, from ``divisor_mantissa[7]``
through the digit compares and then a chain of about 16 AND-OR cells to ``remainder[10]``: the
digit selection, written as an if-chain that ORs the chosen difference into the remainder, became
a serial chain in synthesis. The digit now subtracts each multiple once, takes the fit from the
subtraction's borrow, and picks the remainder by an AND-OR of the one-hot digit (commit ff74f64).
The function is unchanged: ``make equiv-divider`` proves the new divider equal to the frozen one of
f42e9f7 with Yosys's equivalence passes (754 points proven, ``equiv_simple`` and ``equiv_induct``
over two cycles), and ``make equiv-divider-bad`` sees the proof fail on a copy that never takes
digit 15. The bench passes (13 of 13 items), the mutants pass (29 of 30 caught, 19 of 20 in
control logic) and coverage passes (99.77% of lines, 98.31% of branches) on this RTL.

The divider also became an ABC group of its own. Synthesized netlists, timed at the slow corner
with no wires before placement (worst slack to the remainder registers, head 0 / head 1):

.. list-table::
   :header-rows: 1

   * - netlist
     - remainder slack (ns)
     - area with pads and SRAMs (um2)
   * - frozen RTL, divider in the solver's ABC group (P17's synthesis)
     - -0.559 / -0.455
     - 4,408,736
   * - frozen RTL, divider alone
     - -0.229 / -0.213
     - 4,338,486
   * - new RTL, divider in the solver's group
     - +1.009 / +1.474
     - 4,401,357
   * - new RTL, divider alone (P20)
     - +1.557 / +1.777
     - 4,331,915

Two trials with a delay target in ABC's mapper (``map -D 6000`` and ``-D 7000`` in place of the
area script's plain ``map``) relaxed paths further instead: the stepper's radius paths went from
+0.40 ns to -0.70 ns and -0.16 ns at the same reading, so the area script stays.

The global-route repair
-----------------------

P20's first global-route stage stopped in its setup repair with ``[ERROR GRT-0229] Vertical edge
usage exceeds the maximum allowed. (123, 245) usage=65535 limit=2800``, an edge count run below
zero in the router's incremental update. Setup and hold are now repaired on the routes as they
stand, and the design is routed again in full after each (80 seconds a route). Hold buffers,
inserted after the design repair, drove 330 to 362 fF against 300 fF on P17E, so their nets get a
second design repair (commit e2209d4).

The fill
--------

KLayout takes a fill pattern's reference point at the lower left of its shapes, so every metal
filler touched its footprint on one side and the 0.425 um keep-out carried the whole 0.42 um
spacing there, while the other side stood 0.64 um from routed wires. The patterns now start at their
cell's corner, so the 0.215 um margin stands on both sides, and the keep-out makes up the rest,
0.21 um (commit ca23c80). On P17's unfilled GDS the new fill gave every Metal2 800 um window 25.26%
or more (worst of the twelve failing windows 21.66% before), with no Metal2 filler under 1.0 um wide
or within 0.42 um of another filler or of routed Metal2 (own KLayout script). On P20 the sign-off
command's DRC (``signoff run --only drc``, 1,858 s) found no rule failing: the only failure was the
pending row for M2Fil.h, which no longer matched anything, and the row was removed.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - P20
     - P17
   * - synthesis
     - 192,448 cells with ABC buffers, 4,331,915 um2 with pads and SRAMs
     - 199,027 cells, 4,408,736 um2
   * - placement with repair (slow, ideal clocks)
     - -0.020 ns, TNS -0.0 ns; start utilization 52.2%
     - -0.142 ns, TNS -0.3 ns; 52.4%
   * - tree and repair (placement parasitics)
     - -0.411 ns, TNS -2.1 ns, 797 s
     - -0.579 ns, TNS -7.6 ns, 907 s
   * - global route and repair (global-route parasitics)
     - -0.777 ns, TNS -36.1 ns, 296 endpoints, overflow 0, fast hold 0.026 ns, 1,092 s
     - -0.826 ns, TNS -32.0 ns, overflow 0, 1,307 s
   * - detailed route
     - 0 violations, 0 antenna nets, 3,227 s on 12 threads
     - 0 violations, 0 antenna nets, 5,484 s on 12 threads
   * - finish (fill)
     - 928 s (fill 835 s)
     - 652 s (fill 559 s)

At global route the dividers' worst remainder path read -0.010 ns (P17: about -0.55 ns). The
leading paths were head 1's arc rotation in the stepper, from ``rotate_shift`` through an
eight-level buffer tree (about 0.9 ns), the shifter of the sine term and the radius adder to
``radius_y`` (-0.777 ns), then the time base into the solvers' target selection (-0.36 ns).

Sign-off reading of P20 before the ECO
--------------------------------------

``signoff run signoff/aubisque.toml --only parasitics,slack,electrical -j 8`` on P20's final
database (the same run gives the ECO its SPEF):

- setup, func, slow: -0.774 ns, 464 of 23,167 endpoints, TNS -73.0 ns. The failing endpoints spread
  over many groups: the stepper's radius registers from ``rotate_shift`` (-0.774), head 0's
  multiplier operands from the solver's operand selects (-0.753, 63 endpoints), the log memory
  address from ``log_count`` (-0.656), the stepper's registers from the register file's head reset
  (-0.573), the scheduler's entry times from ``count_zero`` (-0.447, 96 endpoints), the segment
  memories' data from ``ecc_armed`` (-0.480), and the time base into the target selection (-0.408).
- fine-code window: late edge -0.386 ns at head0_fine[0] (1 of 16); early edge -1.672 ns slow
  (6 of 13, head 1) and -0.568 ns typical.
- electrical: 23 slew misses at the slow corner (P17: 29), 19 capacitance misses (P17: 44), 11 at
  the typical and 7 at the fast corner (P17: 20 and 15). No hold buffer is among them; the worst
  core pin is head 0's segment memory 2 output ``A_DOUT[62]`` at 91.8 fF against 64 fF.

head0_fine[0] reaches its pad through an inv_1 and a nor2_1 that drive 69 and 64 fF of wire
(0.83 ns in the nor2_1 at 0.95 ns of slew) and the scan-out multiplexer. The flow's sessions bound
the fine code to a cycle and never see the window, and the ECO's window balance only adds delay,
so this late edge is left to an ECO that sizes the window's drivers, which does not exist yet.

The ECO: P20E
-------------

The ECO's own lines::

  eco: before slow setup WNS -0.774 ns TNS -73.0 ns, fast hold WNS 0.050 ns
  eco: before 77 slew and capacitance violators
  eco: 25 window delay cells
  skew_mend: latest register clock arrival 3.030 ns, the bound for every delayed register
  skew_mend: round 1, 398 failing registers clocked early, 397 delayed, 533 delay cells in all
  eco: 668 cells new, resized or moved, 1141 nets to route again
  eco: 2499 nets with extended points to route again
  eco: after slow setup WNS -0.338 ns TNS -0.3 ns, fast hold WNS 0.047 ns
  eco: after 52 slew and capacitance violators

The window of head0_fine[0] read setup -0.449 ns in the ECO's session, with no delay cell.

Whole run on P20E
-----------------

``signoff run signoff/aubisque.toml -D layout=eco -j 8 --record`` with the configuration and
pending rows of commit e24825a took 37 minutes::

  SIGNOFF OPEN aubisque (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - P20E
     - P17E (release 1.0)
   * - setup, func, slow
     - -0.618 ns, 35 of 23,167 endpoints, TNS -2.28 ns
     - -0.744 ns, 136 of 23,163, TNS -17.2 ns
   * - fine-code window, slow
     - late edge -0.396 ns (2 of 16, head0_fine[0] worst); early edge met at every corner
     - met at every corner
   * - hold, recovery, removal
     - met at every corner (worst hold 0.053 ns)
     - met (worst hold 0.054 ns)
   * - slew, capacitance misses
     - 18, 20 at the slow corner (13 typical, 7 fast)
     - 29, 44 (20 typical, 15 fast)
   * - DRC (591 rules and density)
     - pass
     - Metal2 under 25% in twelve windows
   * - LVS
     - pass: 327,819 instances, 149,457 nets, 55 ports; 0 opens, 0 shorts
     - pass: 326,914 instances, 149,111 nets, 55 ports
   * - routing, antenna
     - pass
     - pass
   * - power, IR
     - 123.3 mW; 1.266% VDD, 1.217% VSS
     - 121.9 mW; 1.250% VDD, 1.201% VSS
   * - bench, mutants, coverage
     - pass: 13 of 13; 29 of 30 and 19 of 20 caught; 99.77% lines, 98.31% branches
     - pass: 13 of 13; 29 of 30 and 19 of 20; 99.77%, 98.32%

The 35 failing setup endpoints: head 1's radius_y[20] from rotate_shift (-0.618 ns), head 1's
selected_y from the time base (12, -0.275 ns), head 0's radius_x from rotate_shift (-0.161 ns), and
21 others within 0.09 ns. The slew misses are two long nets of head 0 (driven by ``_274270_`` and
``_274275_``, 2.683 ns against 2.507 ns at the antenna diodes they reach) and head 0's segment memory
2 inputs (up to 0.747 ns against 0.595 ns); the capacitance misses are ``spi_miso``'s pad pin
(10.25 pF), memory data outputs up to 93.8 fF against 64 fF and one flop output at 320 fF.

The own checks on P20E's final database, the clock check on the run's SPEF: scan shift through all
four chains, four-state reset, clock insertion 2.732 ns slow and 1.229 ns fast, skew 0.344 ns fast,
utilization 52.2% and 62.7%, decap share 11.8% and spares (238 groups, 127.8 um) pass. Two fail:

- clock skew at the slow corner, 0.722 ns against 0.6 ns (P20 before the ECO: 0.727 ns). The tree
  stage put about twenty of head 0's solver and multiplier registers on early leaves, from 2.010 ns
  at ``u_core.u_head0.gen_multiplier[1].u_multiplier.product[15]``, against 2.732 ns at the segment
  FIFO's read registers; P17's tree gave 0.584 ns.
- decap spread, the tile at 1570, 1871 um at 0.0% (P17E: 0.5%).

P20F: the window's drivers sized in the ECO
-------------------------------------------

The ECO stage of commit 277388c sizes the drivers of a fine-code pin that its slow-corner balance
session finds nearer the late edge, before it adds delay cells. On P20's routed database, with the
same inputs as P20E, it sized six cells (head0_fine[0]'s inv_1, nor2_1 and scan-out mux2_1 to inv_4,
nor2_2 and mux2_2, and three on head0_fine[1] and [4]); everything else came out as on P20E (25
window delay cells, 674 cells new, resized or moved, the ECO's own closing line -0.338 ns).

Its whole run, with the configuration and pending rows of commit e6dac20, took 38 minutes::

  SIGNOFF FAIL aubisque (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, rebuilt, levels, faults, record


- setup, func, slow: -0.618 ns, 31 of 23,167 endpoints, TNS -1.87 ns (P20E: 35, -2.28 ns).
- window, late edge at the slow corner: head0_fine[0] now passes; head1_fine[1] misses by 0.162 ns
  (1 of 16), as on P20E (-0.163 ns). The balance session read that pin at +0.245 ns after its three
  delay cells, 0.41 ns better than sign-off, so it got no sizing. Its pending row had been taken
  out before the run on the strength of the session's figures, so the slack check failed on an
  unlisted item; the row is back with its figure.
- electrical: 20 slew and 18 capacitance misses at the slow corner (13 typical, 6 fast).
- everything else passes: DRC (591 rules and density), LVS (327,815 instances, 149,457 nets, 55
  ports), routing, antenna, hold (worst 0.053 ns), power 123.3 mW, IR 1.266% and 1.217%, bench,
  mutants, coverage and the rest.

The own checks on P20F give the same figures as on P20E: clock skew 0.722 ns at the slow corner
(fails) and the decap spread tile at 0.0% (fails); insertion, scan shift, reset state, utilization,
decap share and spares pass.

What P20 left, and where it went
--------------------------------

- The stepper's arc rotation: ``rotate_shift`` reaches the sine and versine shifters through an
  eight-level buffer tree. Its paths to the rotation registers are two-cycle paths by the
  stepper's schedule, now constrained so with the assertion ``rotate_shift_held`` as ground
  (``runs/eco_p20.rst``).
- The window's late edge: the balance session misread head1_fine[1] because the net from the
  scan-out multiplexer to the pad was routed again longer; the ECO now puts the delay ahead of the
  pad's driver (``runs/eco_p20.rst``, window met on P20G, P20H and P20I).
- The clock skew: the early leaves of head 0's solver are made in the tree stage; the ECO now
  delays the clocks of registers more than 0.585 ns before the latest (0.584 ns on P20I). The tree
  stage itself is unchanged.
