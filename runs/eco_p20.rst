Timing ECO on P20's routed database: P20G, P20H and P20I
========================================================

Each run below is the timing ECO (``make eco``) on the same routed database, P20's (RTL ff74f64,
flow of commit e2209d4), with the sign-off command's SPEF of P20's finished layout, 12 threads, and
the fill of ca23c80; only the ECO stage and the constraints changed between them. Figures are from
``signoff run signoff/aubisque.toml -D layout=eco --only parasitics,slack,electrical -j 8`` on each
finished database, and from the project's own checks with that run's SPEF. P20F (ECO of 277388c) is
the starting point (``runs/route_p20.rst``).

Stepper rotation: two cycles from rotate_shift
----------------------------------------------

P20F's worst path (-0.618 ns) ran from head 1's ``rotate_shift[1]`` through an eight-level buffer
tree, the sine term's shifter and the radius adder to ``radius_y[20]``. ``rotate_shift`` is
registered every cycle from sources that hold from the plan cycle to the radius update, so in each
cycle that loads ``radius_x``, ``radius_y`` or ``term_latched`` it holds the value it had a cycle
before. The constraints now give the paths from it to those registers two cycles in functional mode
(scan capture keeps one, since it follows the shift that loaded the register), and the stepper's
assertion ``rotate_shift_held`` checks that ground in every bench run (commit 0cf7960; simulation
only, no logic; the bench, coverage and the mutants pass as before). ``make bench-assert-bad``
shows the bench failing on that assertion, with the design check passing, on a copy whose
``rotate_shift`` moves to zero for one cycle inside a rotation; CI runs it.

On P20F's own database and SPEF the slack check then read -0.368 ns, head 1's cycle counter into
``radius_y[20]`` through ``buf_1`` fanout buffers on 70 to 148 fF, which the ECO had not reached
behind the rotation path.

P20G: window delay ahead of the pad driver, clock skew floor, 0.15 ns margin (ECO of 3fd5535)
---------------------------------------------------------------------------------------------

- Window. On P20F the balance session read head1_fine[1] at +0.245 ns and sign-off at -0.162 ns.
  The delay cells had gone between the scan-out multiplexer and the pad; that net was routed again
  with 134 fF of wire against the 86 fF that the session had read from P20's extraction. The cells
  now go ahead of the cell that drives the pad (the scan-out multiplexer's functional input or the
  wire buffer's input), beside it, so the long net keeps its wires; a flop-driven pad keeps the
  old place. Predictions for head 1's bits 0 and 1 fell to +0.084 and +0.069 ns, and sign-off met
  the window at every corner.
- Clock skew floor (``flow/scripts/clock_floor.tcl``). After the capture clock mend, every register
  on clk clocked more than 0.585 ns before the latest one gets a delay cell on its own clock pin,
  pass by pass, while the paths it launches keep a slack of zero or more: 292 registers, 297 cells,
  one left early for its launch slack. Skew at the slow corner 0.722 -> 0.582 ns.
- Setup margin 0.05 -> 0.15 ns: P20F's session had ended at -0.470 ns on 3 endpoints where
  sign-off read -0.618 ns on 31.

The session's repair ended at -0.079 ns; the ECO's own extraction read +0.123 ns. The first
attempt's session stopped after it had written the routed database, because ``eco.tcl`` was
edited while OpenROAD was still reading it (OpenROAD reads a script as it runs); the database was
finished by hand from that point (its constraints copied, the finish run), and the scripts are not
edited during a run since.

P20H: electrical mend (ECO of 8f9a7d9)
--------------------------------------

Before setup repair, each driver of a net over its slew or capacitance limit in the session (pads
aside) is taken two strengths up in its family, or gets a ``buf_4`` beside it to take its loads
where the family has no stronger master (memory data outputs, ``xnor2_1``): 32 drivers, 13 sized
and 19 buffered. After setup repair, the weak-driver mend was to buffer cells with no stronger
master whose stage takes over 0.35 ns on paths still under the repair's 0.15 ns margin; it found
none, since the session read head 1's time-base paths well above that margin (sign-off: -0.24 ns).

The memory outputs' buffers did not help: the 15 um strip beside each memory's pins is full (tie
cells, pin diodes, the memory's clock buffer), so the legalizer put them 290 to 480 um from the
pins, and the data-output nets stayed over 64 fF (worst 112.4 fF). That is a floorplan matter for
the next layout: room beside the pins for a buffer or the read register.

P20I: wider weak-driver bound, slew judged at 90% (ECO of ac93b0e)
------------------------------------------------------------------

The weak-driver mend takes paths with less than 0.5 ns of session slack, and the electrical mend
judges slew against 90% of the kit's 2.507 ns, since rerouted nets came out longer than P20's
extraction (an ``xnor2_1`` net at 2.76 ns on P20H). Two attempts stopped in the session on report
lines the mend could not use (``spi_miso``'s port, then its bond pad), each fixed before the next.

Figures
-------

.. list-table::
   :header-rows: 1

   * - layout
     - setup, func, slow (ns; endpoints; TNS)
     - window, slow
     - hold worst (ns)
     - slew / capacitance misses, slow (typ, fast)
     - clock skew slow / fast (ns)
   * - P20F
     - -0.618; 31; -1.87
     - late edge -0.162 (head1_fine[1])
     - 0.053
     - 20 / 18 (13, 6)
     - 0.722 / 0.344
   * - P20F with two-cycle rotation paths
     - -0.368; 27; -1.30
     - late edge -0.162
     - 0.053
     - 20 / 18
     - 0.722 / 0.344
   * - P20G
     - -0.254; 12; -0.67
     - met at every corner
     - 0.051
     - 19 / 23 (16, 12)
     - 0.582 / 0.286
   * - P20H
     - -0.236; 17; -0.61
     - met at every corner
     - 0.035
     - 11 / 13 (8, 5)
     - 0.584 / 0.287
   * - P20I
     - -0.068; 9; -0.33
     - met at every corner
     - 0.041
     - 1 / 9 (7, 5)
     - 0.584 / 0.286

P20I's session: electrical mend on 37 drivers (13 sized, 24 buffered), capture clock mend 385
registers (516 cells), clock floor 292 registers (297 cells), setup repair 197 resized and 117 pin
swaps, 337 weak drivers buffered, 1 hold buffer; 1,407 cells new, resized or moved, 2,427 nets
routed again.

P20I's whole run, ``signoff run signoff/aubisque.toml -D layout=eco -j 8 --record`` with the
configuration and pending rows of commit 4695a18, took 36 minutes::

  SIGNOFF OPEN aubisque (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

- setup, func, slow: -0.068 ns, 9 of 23,167 endpoints, TNS -0.33 ns. Seven are head 1's target
  selection from ``u_time_base_head1.now[1]``, through an ``a22oi_1`` on 69 fF (0.79 ns) that the
  weak-driver mend left alone: the session read those paths above its 0.5 ns bound. In sessions of
  one corner on P20G's database the path read 0.25 ns worse than sign-off, and in P20H's ECO
  session at least 0.39 ns better, so the bound is not a reliable filter for it.
- electrical: 1 slew miss (head 1's log memory ``A_DIN[4]``, 0.686 ns against 0.595 ns) and 9
  capacitance misses at the slow corner (``spi_miso``'s pad pin, six of head 0's segment memory 2
  data outputs up to 110.2 fF, head 1's log memory ``A_DOUT[9]`` at 65.3 fF, one fanout buffer at
  301.8 fF against 300 fF).
- passed: DRC, LVS (328,006 instances, 150,096 nets, 55 ports), routing, antenna, hold (worst
  0.041 ns), the window, clocks, exceptions, power 124.3 mW, IR 1.274% and 1.225%, bench, mutants
  (29 of 30, 19 of 20, the same survivors), coverage, gate-level simulation and the rest.

The own checks on P20I's final database with the run's SPEF pass but for the decap spread (the
tile at 1570, 1871 um at 0.0%): scan shift through four chains, reset state, clock insertion
2.734 / 1.232 ns and skew 0.584 / 0.286 ns (slow / fast), utilization 52.2% and 63.0%, decap share
11.7%, spares 238 groups at 127.8 um. ``make checks-bad`` failed every check on its damaged copy of
P20I's database, as it must.

What is left
------------

- Head 1's time-base paths into its target selection: the ``a22oi_1`` on 69 fF wants a buffer, or
  the target selection's logic a register stage; the ECO's slack bound missed it.
- Memory data outputs over 64 fF: the strip beside the memories' pins is full, so a buffer or the
  read register needs room there, which is a floorplan change for the next full layout.
- The decap spread tile, beside the same memory, is taken by wire and load buffers on that memory's
  long input nets.
