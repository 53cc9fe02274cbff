Timing ECO on P20's routed database: P20G to P20L
=================================================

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

P20J: room beside the pin strips, resized cells kept near their place, decap mend
----------------------------------------------------------------------------------

P20J and P20K ran earlier states of the ECO stage that commit 09f0f52 records; each section gives
the settings that differed. P20L is 09f0f52 itself.

P20I's capacitance misses on head 0's segment memory 2 were not the data outputs' own buffers: the
setup repair had sized 30 wire buffers in the pin strips beside the segment memories (``buf_4`` to
``buf_8`` or ``buf_16``), the strips were full, and legalization moved them 130 to 330 um (23 cells
over 200 um, all in the strips), so the nets from the memory pins to them grew to 110 fF. The ECO
now (P20J: a room of 10 um, a bound of 40 um, and the weak-driver mend of P20I reading ten paths an
endpoint with an output slew over 0.4 ns):

- opens ``ECO_CHANNEL_ROOM`` um of each channel keep-out along both its pin strips for this stage,
  so that new and resized cells near a strip land beside it; the middle of each channel stays
  closed;
- gives a resized cell that legalization moved further than ``ECO_MAX_DISPLACEMENT`` um its old
  master and place back, locked, and legalizes the new cells again around it;
- tops up decap (``flow/scripts/decap_mend.tcl``) in each tile of 151.2 um whose logic fills a
  tenth of it and whose decap is under half the share, to the share of 12%, in its free sites: the
  tile at 1570, 1871 um had 53 um2 of them before the room;
- judges the memories' own pin limits at 90% (inputs' slew against 0.595 ns, outputs' load against
  64 fF), and every cell's capacitance at 90% of its limit, which the kit gives as 0.3 pF per unit
  of drive.

P20J's partial sign-off: setup -0.225 ns on 13 endpoints, 0 slew misses, 3 capacitance misses at
slow (``spi_miso``; segment memory 2 ``A_DOUT[21]`` at 87.5 fF and ``A_DOUT[29]`` at 67.5 fF).
The worst path, segment memory 2 ``A_DOUT[22]`` to the stepper's ``read_data[150]``, ran through a
wire buffer that the repair had sized to ``buf_16`` and the 40 um bound had sent back to ``buf_4``
(it had moved 52 um), now on 322 fF. Head 1's time-base path still read -0.096 ns: its ``a22oi_1``
was on none of the ten paths an endpoint that the weak-driver mend read.

P20K: memory outputs by reach, weak drivers by output slack (bound 100 um)
--------------------------------------------------------------------------

- The ECO routes every net at a memory pin again (their wires end off the routing grid), so a
  memory output far from its loads can come out over its limit from under it: a memory output with
  a load more than 150 um away now gets a buffer beside its pin (147 memory pins in the session).
- The weak-driver mend reads every cell output, not a number of paths an endpoint: a cell with no
  stronger master whose output has under 1.0 ns of the session's setup slack, a slew over 0.4 ns (a
  stage slow from its load) and a delay over 0.35 ns from its latest input gets a ``buf_4`` (721 in
  the session). The session reads the time-base paths 0.4 to 0.6 ns better than sign-off, since
  the capture clocks' new delay cells have no parasitics there.
- The displacement bound is 100 um.

P20K's partial sign-off: setup -0.265 ns on 6 endpoints, 0 slew and 2 capacitance misses at slow
(``spi_miso`` and ``A_DOUT[21]`` at 67.8 fF). Head 1's time base met. The three worst paths, again
segment memory 2's read data, ran through wire buffers that the repair had sized to ``buf_16`` and
that legalization had moved 260 to 270 um, and the bound sent back to ``buf_4`` on 328 fF: a
``buf_16`` did not fit in 10 um of room.

P20L: room 20 um (ECO of 09f0f52)
---------------------------------

With 20 um of room no resized cell moved more than 100 um (none went back). The session ended at
+0.123 ns, TNS 0. Partial sign-off: setup -0.017 ns on 3 endpoints (TNS -0.024 ns), 0 slew misses,
2 capacitance misses at slow (``spi_miso``; segment memory 2 ``A_DOUT[20]`` at 65.13 fF against
64 fF), 1 at typical and fast (``spi_miso``); hold worst 0.037 ns. The decap mend placed 75 cells
(893 um2) in three tiles beside segment memory 2, and the own decap check passes (worst tile
9.6%).

P20M: a second ECO round on P20L's own extraction (``make eco2``, commit 6cf4dc9)
--------------------------------------------------------------------------------

The first round times the cells it adds without parasitics (EST-0027) and ended P20L at +0.123 ns
on its own extraction, against -0.017 ns at sign-off. The ECO is now a make template of rounds: the
second (``make eco2``) takes P20L's routed database and the sign-off command's extraction of P20L
finished (``signoff run -D layout=eco --only parasitics``), and runs the same stage. The channel
room recognizes the keep-outs that the first round opened, and the decap mend numbers past the
first round's cells. The session read -0.017 ns before repair, as sign-off had; it buffered
``A_DOUT[20]`` of head 0's segment memory 2 (65.13 fF), sized 17 cells, swapped pins on 13,
buffered 53 weak drivers, delayed 60 registers by one clock floor cell each and 3 by the capture
clock mend; 165 cells new, resized or moved, 260 nets and 2,512 nets with off-grid wire ends routed
again. Session end: +0.217 ns.

Partial sign-off (``--only parasitics,slack,electrical``, 3 min): setup -0.003 ns on 2 of 23,167
endpoints (TNS -0.003 ns), hold 0.051 ns, no slew miss, one capacitance miss at every corner
(``spi_miso``). The worst path is the same time-base path into ``selected_x[0]``, through the
``nor3_2`` on 43 fF (0.53 ns). The weak-driver mend had passed over it: it took a stage's delay
as the output's latest arrival less the inputs' latest, rise and fall mixed. The output's latest
edge is a fall caused by a late input rise (0.26 ns), while the path runs through an input fall
that raises the output 0.53 ns later. Commit 3ed7552 pairs each output edge with the input edge
that causes it (opposite behind a ``Y`` output, same behind an ``X``). On P20M's database and
extraction the corrected mend buffers 82 weak drivers, the ``nor3_2`` among them.

P20N and P20N2: both rounds with the corrected weak-driver measure (commit 3ed7552)
-----------------------------------------------------------------------------------

``make eco2`` rebuilt both rounds, since the first round's stage changed too. P20N, the first
round on P20: 826 weak drivers buffered (P20L: 721), session end +0.018 ns. The second round's
session read P20N at -0.079 ns (TNS -0.2 ns) on its sign-off extraction, buffered 23 weak drivers,
sized 23 cells, delayed 187 registers by one clock floor cell each, and changed 267 cells; 362
nets and 2,508 nets with off-grid wire ends routed again. Session end +0.201 ns.

P20N2's partial sign-off (3 min): setup met, worst +0.036 ns; hold 0.051 ns; no slew miss; three
capacitance misses at the slow and typical corners, one at the fast: ``spi_miso``'s pad, and head 0's
segment memory 2 ``A_DOUT[21]`` and ``A_DOUT[23]`` at 71.5 and 69.8 fF against 64 fF. The setup
repair of the second round had sized their wire buffers from ``buf_8`` to ``buf_16``, which moved
17 um, after the electrical mend had judged those pins. Commit ab64971 runs the electrical mend
again after the setup repair and the weak-driver buffers.

P20P and P20P2: the electrical mend again after repair (commit ab64971)
---------------------------------------------------------------------

``make eco2`` rebuilt both rounds once more. P20P, the first round on P20: the second electrical
mend, after setup repair and 826 weak-driver buffers, judged 12 more memory pins near their limits
and buffered 27 drivers; session end -0.025 ns. The second round's session read P20P at -0.135 ns
(TNS -0.3 ns) on its sign-off extraction, sized 38 cells, buffered 27 weak drivers, and its second
mend buffered one memory output; 73 cells new, resized or moved, 160 nets and 2,508 nets with
off-grid wire ends routed again. Session end +0.140 ns.

That second mend buffered head 0's segment memory 2 ``A_DOUT[21]`` twice: the first mend had moved
its loads to a new buffer beside the pin, but the net that the pin still drives kept its old
extraction in the session (60.7 fF), so the second mend read it over 90% of the limit and put a
second buffer behind the first. Sign-off passes, at the cost of one extra stage on that read path.

P20P2's partial sign-off (3 min): slack met in both modes at every corner (setup +0.029 ns, hold
0.051 ns), no slew miss, one capacitance miss at every corner (``spi_miso``'s pad).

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
   * - P20J
     - -0.225; 13; -0.99
     - met
     - 0.041
     - 0 / 3 (2, 2)
     - 
   * - P20K
     - -0.265; 6; -0.68
     - met
     - 0.036
     - 0 / 2 (1, 1)
     - 
   * - P20L
     - -0.017; 3; -0.02
     - met at every corner
     - 0.037
     - 0 / 2 (1, 1)
     - 0.587 / 0.289
   * - P20M
     - -0.003; 2; -0.003
     - met at every corner
     - 0.051
     - 0 / 1 (1, 1)
     - 0.584 / 0.287
   * - P20N2
     - +0.036 (met); 0; 0
     - met at every corner
     - 0.051
     - 0 / 3 (3, 1)
     - 0.584 / 0.290
   * - P20P2
     - +0.029 (met); 0; 0
     - met at every corner
     - 0.051
     - 0 / 1 (1, 1)
     - 0.589 / 0.290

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

P20L's session: electrical mend on 190 drivers (18 sized, 172 buffered; 147 of them memory pins
near their limits or far from their loads), capture clock mend 385 registers (516 cells), clock
floor 292 registers (297 cells), 721 weak drivers buffered, no resized cell moved over 100 um, 75
decap cells (893 um2) in three tiles; 2,034 cells new, resized or moved, 3,522 nets routed again,
and 2,328 nets with wires ending off the grid at memory and pad pins routed again.

P20L's whole run, ``signoff run signoff/aubisque.toml -D layout=eco -j 8 --record`` with the
configuration and pending rows of commit 22ee8c4, took 38 minutes::

  SIGNOFF OPEN aubisque (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

- setup, func, slow: -0.017 ns, 3 of 23,167 endpoints, TNS -0.024 ns: head 0's time base
  (``u_time_base_head0.now[1]``) into ``selected_y[15]`` (-0.017 ns), ``tangent_x[14]``
  (-0.005 ns) and ``tangent_x[10]`` (-0.002 ns), through a ``nor3_2`` on 42 fF (0.51 ns). Head 1's
  time-base paths, P20I's worst, meet.
- electrical: no slew miss; 2 capacitance misses at the slow corner (``spi_miso``'s pad pin at
  10.25 pF; head 0's segment memory 2 ``A_DOUT[20]`` at 65.13 fF against 64 fF), 1 at the typical
  and fast corners (``spi_miso``).
- passed: DRC, LVS (335,154 instances, 150,628 nets, 55 ports), routing, antenna, hold (worst
  0.037 ns), the window, clocks, exceptions, power 124.3 mW, IR 1.274% and 1.225%, bench, mutants,
  coverage, gate-level simulation and the rest.

The own checks on P20L's final database with the run's SPEF all pass: scan shift through four
chains, reset state, clock insertion 2.737 / 1.234 ns and skew 0.587 / 0.289 ns (slow / fast),
utilization 52.2% at the floorplan and 61.5% at the end (the free area now counts the 20 um that
the ECO opens beside each strip), decap share 11.7% and spread (0 of 161 tiles under 5%, worst
9.6%), spares 238 groups at 127.8 um. ``make checks-bad`` failed every check on its damaged copy of
P20L's database, as it must.

P20M's whole run, ``signoff run signoff/aubisque.toml -D layout=p20m -j 4 --record`` (a copy of
``make eco2``'s final database and GDS under that layout name) with the configuration and pending
rows of commit 4b34f0e, took 48 minutes at four threads, beside the next ECO::

  SIGNOFF OPEN aubisque (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

- setup, func, slow: -0.003 ns, 2 of 23,167 endpoints, TNS -0.003 ns, both head 0's time base into
  its target selection (``selected_x[0]`` -0.003 ns) through the ``nor3_2`` on 43 fF.
- electrical: no slew miss; 1 capacitance miss at every corner, ``spi_miso``'s pad pin at 10.25 pF
  (10.24 pF at typical and fast).
- passed: DRC, LVS (335,180 instances, 150,748 nets, 55 ports), routing (0 router faults),
  antenna, hold (worst 0.051 ns), the window at every corner, clocks, exceptions, power 124.5 mW,
  IR 1.276% on VDD and 1.227% on VSS, bench, mutants, coverage, gate-level simulation and the rest.

The own checks on P20M's final database with the run's SPEF all pass: scan shift through four
chains, reset state, clock insertion 2.736 / 1.234 ns and skew 0.584 / 0.287 ns (slow / fast),
utilization 52.2% and 61.5%, decap share 11.7% and spread (0 of 162 tiles under 5%, worst 9.6%),
spares 238 groups at 127.8 um.

P20N2's whole run, ``signoff run signoff/aubisque.toml -D layout=p20n2 -j 4 --record`` (a copy of
that ``make eco2``'s final database and GDS) with the configuration and pending rows of commit
3beb614, took 49 minutes at four threads, beside the next ECO::

  SIGNOFF OPEN aubisque (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

- slack passes in both modes at every corner: setup worst +0.036 ns (head 1's ``fine[2]`` to its
  pad, the window's late edge; register to register +0.041 ns, head 0's time base into
  ``tangent_x[15]``), hold worst 0.051 ns.
- electrical: no slew miss; 3 capacitance misses at the slow and typical corners (``spi_miso``'s
  pad pin at 10.25 pF; head 0's segment memory 2 ``A_DOUT[21]`` at 71.52 fF and ``A_DOUT[23]`` at
  69.80 fF against 64 fF), 1 at the fast corner (``spi_miso``).
- passed: DRC, LVS (335,239 instances, 150,946 nets, 55 ports), routing, antenna, the window at
  every corner, clocks, exceptions, power 124.9 mW, IR 1.280% on VDD and 1.231% on VSS, bench,
  mutants, coverage, gate-level simulation and the rest.

P20P2's whole run, ``signoff run signoff/aubisque.toml -D layout=eco2 -j 8 --record`` with the
configuration and pending rows of commit d84329c, took 41 minutes::

  SIGNOFF OPEN aubisque (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

- slack passes in both modes at every corner: setup worst +0.029 ns, hold worst 0.051 ns.
- electrical: no slew miss; 1 capacitance miss at every corner, ``spi_miso``'s pad pin at
  10.25 pF (10.24 pF at typical and fast).
- passed: DRC, LVS (335,112 instances, 150,790 nets, 55 ports), routing (0 router faults),
  antenna, the window at every corner, clocks, exceptions, power 124.3 mW, IR 1.274% on VDD and
  1.226% on VSS, bench, mutants (29 of 30, 19 of 20, the same survivors), coverage, gate-level
  simulation and the rest.

The own checks on P20P2's final database with the partial run's SPEF (the same extraction) all
pass: scan shift through four chains, reset state, clock insertion 2.740 / 1.236 ns and skew
0.589 / 0.290 ns (slow / fast), utilization 52.2% and 61.6%, decap share 11.7% and spread (0 of
163 tiles under 5%, worst 7.2%), spares 238 groups at 127.8 um. ``make checks-bad
FLOW_VARIANT=eco2`` failed every check on its damaged copy of P20P2's database, as it must.

What is left
------------

- ``spi_miso``: no tristate pad of the kit takes the 10 pF board load within its tables; the pad's
  own 0.249 pF brings its pin to 10.25 pF.
- The second round reads a net whose loads an earlier mend of the same session moved to a new
  buffer with that net's old extraction, so it can buffer a memory output twice (``A_DOUT[21]`` on
  P20P2).
- Each round routes again every net whose wire ends off the grid at memory and pad pins (2,508 on
  P20P2), so memory pin loads move from round to round; the 90% margin and the second round
  covered them on P20P2, not by construction.
- ``make signoff`` from a clean checkout (the base layout, both rounds, sign-off, own checks and
  views) was not run.
