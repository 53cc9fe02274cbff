P22: the base layout of the mended RTL
======================================

P22 is the base layout of the RTL of 7f2b725, built by ``make final`` from an empty ``build/`` on
12 threads with the flow and constraints of the same commit. The RTL changes two things that
mission mode could see.

Scan enable
-----------

``scan_en`` was the test enable of the segment FIFO's word gates, the segment writer's slot gates
and each head's datapath gate, and the flow connected the SCE pin of every scan flop and the select
of the four scan-out muxes to its pad. With ``test_mode`` low, a ``scan_en`` pulse during a record
transfer left damaged words in the ring at RTL, and in the netlist it made every flop take its scan
input, so the chip state moved along the chains while both gates stayed live.

The design now forms one scan enable, ``scan_en`` AND ``test_mode``, in a kit cell (``u_scan_gate``, an
sg13g2_and2_2) and uses it at every place ``scan_en`` acted: the three clock gate kinds in the RTL,
scan replacement (SCE) and scan stitching (mux select). Both flow steps check that the cell's
inputs are the two pads before they connect anything. The functional constraints hold
``test_mode`` alone at 0, so timing sees ``scan_en`` reach nothing in that mode, and the sign-off's
inserted test logic is held with ``test_mode`` alone.

The scan shift check gained two items: every SCE pin and scan-out mux select is traced through
buffers to the scan gate, and the netlist is simulated with ``test_mode`` low and ``scan_en`` high
while the scan inputs toggle, where each scan-out pin must hold 0. On P22's global placement
(``3_3_place_gp.odb``):

.. code-block:: text

   PASS scan enable qualified        11368 scan enable pins and mux selects on scan_en and test_mode
   PASS mission chain 0              scan-out pin held at 0 for 3108 cycles with scan_en high and test_mode low
   PASS shift chain 0                256 bits out unchanged after 2835 cycles (448 s simulated)

On a copy whose scan gate has its ``test_mode`` input tied high (``make check-scan-shift-bad``):

.. code-block:: text

   FAIL scan enable qualified        scan gate inputs are not the scan_en and test_mode pads
   FAIL mission chain 0              scan-out pin left 0 in 326 of 3108 cycles with scan_en high and test_mode low
   PASS mission chain 1              scan-out pin held at 0 for 3108 cycles with scan_en high and test_mode low

The mission simulation is a weak witness on its own. Only chain 0 showed the shift on the damaged
copy, because the reset synchronizers' own flops also take scan data in that copy and hold most of
the core in reset, so chains 1 to 3 stay at 0. The structural item is the one that names the fault.

Time base
---------

A ``TIME`` write loaded the time base that the heads compare queued pulse times with and stamp
frames by. After a load, the next start pulse of each axis predicted across the jump (up to 4095
cycles of velocity), and queued pulses became due at once or waited for the size of the jump. Each
of the three time base copies now keeps a free-running count for the heads and, beside it, the
host's time, which ``TIME`` writes load and which ``TIME`` reads and log entries show. The host's
view is unchanged: a read after a write advances from the written value by one a cycle, as before.

Bench
-----

Two bench runs fail on the RTL before the mends (0cf7960) and pass on 7f2b725, where the bench
passes 15 of 15 items in ten runs (``signoff run --only lock,design,bench``, 140 s). On 0cf7960:

.. code-block:: text

   test=scan_enable
   MISS 185374.3 ns: workload_peak_h0: busy still high at the end of the case
   MISS 185442.4 ns: workload_peak_h0 pulse count: expected 188 to 188, seen 54
   MISS 477718.4 ns: workload_peak_h0 pulse 13: fired at 1821.000 cycles, model 1795.000 to 1795.000
   BENCH FAIL: 387 misses
   test=time_load
   MISS 175724.0 ns: time_load_h0 pulse 5: fired at 10169.000 cycles, model 10499.016 to 10499.016
   MISS 303744.9 ns: time_load_h0 LATE late pulses: expected 0 to 0, seen 16
   BENCH FAIL: 148 misses

``time_load``'s log and ``TIME`` read checks cannot fail on 0cf7960, where all three counters load
together. They were seen to fail on spoiled copies of the mended RTL (a log written from the
heads' free-running count, a load landing 8 cycles late, ``TIME`` read from a head's copy). The
sign-off bench no longer reaches the heads' count wrapping at 2^26, which the timing run's
``wrap_h1`` reached by loading ``TIME``. The project's wrap check (``make check-wrap``, cc59ef0)
runs the same timing run with head 1's count set equal to the host's time after each load, so that
``wrap_h1``'s path crosses the count's wrap:

.. code-block:: text

   PASS bench: timing run passed with head 1's count on the host's time
   PASS wrap: head 1's count wrapped at 506780 ns while head 1 ran (1 loads followed)
   PASS case: wrap_h1: 31 pulses, farthest 0.000 cycles from the model, busy fell in cycle 10505, model done 10503

On a copy whose pulse scheduler compares a queued time with the count as plain numbers
(``make check-wrap-bad``):

.. code-block:: text

   FAIL bench: timing run did not pass (exit 0): BENCH FAIL: 8 misses, first: wrap_h1 pulse 10: fired at 6309.000 cycles, model 6493.719 to 6493.719
   FAIL case: wrap_h1: 31 pulses, farthest 1024.422 cycles from the model, busy fell in cycle 10505, model done 10503

Head 0's count is not run across its wrap.

Stages
------

Figures are the flow's stage notes (slow corner, parasitics of the stage).

.. list-table::
   :header-rows: 1

   * - stage
     - P22
     - P21 (RTL 0cf7960)
   * - synthesis
     - 193,075 cells with 50,811 ABC buffers, 4,338,282 um2 with pads and SRAMs, 3 min 39 s
     - 192,228 cells, 4,340,511 um2
   * - floorplan
     - 11,343 scan flops; start utilization 52.6%; 1,408 SRAM supply pin segments, 0 without a via
     - 11,291 scan flops; 52.4%
   * - placement with repair (ideal clocks)
     - -0.013 ns, TNS -0.0 ns, fast hold -0.204 ns, 142,598 cells, 722 s global placement
     - -0.022 ns, TNS -0.0 ns
   * - tree and repair
     - -0.187 ns, TNS -1.3 ns, insertion 1.668 to 3.409 ns, fast hold 0.050 ns, 241 spare groups (farthest flop 124.1 um), 2,839 s
     - -0.165 ns, TNS -1.9 ns, 3,469 s
   * - global route and repair
     - -0.779 ns, TNS -48.7 ns, overflow 0, fast hold 0.036 ns, 151,712 cells, site use 57.8%, decap 11.8% of cell area, 2,920 s
     - -0.928 ns, TNS -71.5 ns, overflow 0, fast hold 0.029 ns, 3,074 s
   * - detailed route
     - 0 violations after eight iterations (71,108, 36,505, 33,667, 1,061, 12, 6, 6, then 0 in the stubborn-tiles pass; 1 h 36 min after 10 min of pin access), then 66 antenna violations: repair and reroute (2,193, 237, 168, 1, 0; 12 min), 2 antenna violations, repair and reroute to 0 violations and 0 antenna nets; 151,803 cells, 2,979 diodes, site use 57.8%, decap 11.8% of cell area, 8,966 s in all. This is the second detailed route from the same global-route database: the first, an earlier run that was stopped, also reached 0 violations in eight iterations (52,796, 36,502, 33,662, 1,048, 12, 6, 6, 0), so the router on 12 threads does not repeat its counts exactly, and was stopped in its antenna repair
     - 0 violations after six iterations; 71 antenna violations

The 52 added scan flops are the heads' free-running counts (26 bits each); the registers' copy
keeps only the host's time, since nothing reads its free-running count.

At global route the setup repair ended at -0.654 ns on head 1's ``u_solver.selected_x[1]`` (1,597
violating endpoints before its last pass, 105 after), and the hold repair and the full reroute
after it left -0.779 ns. The ECO rounds take the rest, as on P20, whose global route read -0.777 ns.
Detailed routing from this database reached 0 violations; its antenna repair, the finish, the ECO
rounds and the sign-off have not run at the time of this record.

Finish and the base layout's sign-off
-------------------------------------

The finish (fill cells, seal ring, merge, metal fill) took 2,803 s, 2,582 s of it in the metal fill,
which ran on one thread although it was given twelve. The sign-off command's extraction of the
finished base layout, as the first ECO round read it: setup -0.926 ns (TNS -103.6 ns) at head 0's
log address registers (``u_scheduler.sram_address[5]``), fast hold 0.031 ns, 127 slew and
capacitance violators. P20 read -0.774 ns there.

Parts of the sign-off command run on the base layout (``signoff run -D layout=base --only ...
-j 4``, beside the first ECO round), with the configuration and pending rows of 7810c8f:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 65 s
   PASS  crossings    12 of 12 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  gatesim      20 of 20 items passed, 1336 s
   PASS  rtl          6 of 6 items passed, 1663 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    3 of 3 items passed, 78 s
   PASS  grid         11 of 11 items passed, 175 s
   PASS  antenna      1 of 1 items passed, 203 s
   PASS  macros       11 of 11 items passed, 221 s
   PASS  routing      6 of 6 items passed, 1700 s
   PASS  lvs          26 of 26 items passed, 3789 s

equiv proves 11,343 of 11,343 registers' next states, clocks and resets, 18 outputs and 2,016
macro inputs of the final netlist equal to the synthesized one, and rtl proves 11,629 registers
equal to the RTL, both "compared only with test_mode = 0": with ``scan_en`` free, so the proof
covers what ``scan_en`` may do in mission mode. gatesim runs all ten bench runs, ``scan_enable``
and ``time_load`` among them, on the synthesized and the final netlist from three random starts
and from all ones. LVS compared 328,060 instances, 149,842 nets and 55 ports with 0 opens and 0
shorts, and routing found 0 of 147,040 signal nets open and 0 rule violations. DRC, slack,
electrical, power and IR were not run on the base layout.

First ECO round
---------------

The first round (``make eco``; ECO scripts of ab64971, unchanged since, in the flow of 7f2b725) on the base layout's sign-off extraction: 23
window delay cells, 78 core drivers mended for slew and capacitance and 58 memory outputs buffered,
338 registers delayed by the skew mend (509 delay cells), setup repair from -0.926 ns to -0.298 ns
(TNS -6.4 ns, 65 endpoints) in the session, 3 hold buffers, 1,968 cells new, resized or moved,
3,480 nets and 2,320 nets with off-grid wire ends routed again. P20P's first round ended its
session at -0.025 ns. After the reroute, the router's own extraction read -0.136 ns (TNS
-0.3 ns), fast hold 0.065 ns and 72 slew and capacitance violators; that extraction reads better
than the sign-off command's on the worst paths, so the second round's reading of this layout decides. The round's finish gave 153,416 cells, 2.159 mm2 of
cells, site use 58.4% and decap 11.7% of cell area (2,292 s, 2,113 s of it in the metal fill).

Second ECO round
----------------

The second round's session read the finished first round on the sign-off command's extraction
(``build/signoff/eco2_parasitics``) at -0.518 ns (TNS -11.3 ns), fast hold 0.059 ns and 38 slew
and capacitance violators, so the first session's -0.298 ns and the router's -0.136 ns were both
optimistic. It sized 8 window drivers up, added 4 window delay cells, delayed 16 registers, and its
setup repair ended at +0.125 ns in the session (worst endpoint head 1's
``u_solver.selected_y[24]``); 126 cells new, resized or moved, 310 nets and 2,508 nets with
off-grid wire ends to route again. That session stopped with the machine; the round was run again
from the same inputs (``make signoff FLOW_CORES=12``, which starts at the second round when the
first round's finish is saved) and its session gave the same figures. The reroute reached 0
violations in seven passes of the detailed router, the antenna repair found 3 nets and left 0, and
the router's extraction read setup +0.103 ns (TNS 0.0 ns), fast hold 0.053 ns and 72 slew and
capacitance violators. The finish gave 153,476 cells (2,946 repair, 3,024 diodes, 2,169 spares),
2.161 mm2 of cells, site use 58.5% and decap 11.7% (2,671 s, 2,440 s of it in the metal fill).

The sign-off command's extraction of the finished round (``signoff run -D layout=eco2 --only
parasitics,slack,electrical -j 4``) reads worse than both:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 602 s
   OPEN  electrical   13 of 19 items passed, 603 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04) [open: ...]
   FAIL  slack        41 of 42 items passed, 604 s
           fail setup/func/slow_1p08V_125C: -0.22978 ns (at least 0), u_core.u_head1.u_scheduler.second_launch[9]$_DFFE_PN0P_/Q
           to u_core.u_head1.u_solver.selected_y[24]$_DFFE_PN0P_/D; 9 of 23270 endpoints miss, by 0.9114 ns in all
   figures: period_ns=8.51 setup_slack_ns=-0.22978 hold_slack_ns=0.051349

Electrical is down to ``spi_miso``'s pending row at every corner. The worst path starts at head 1's
``second_launch[9]`` (sg13g2_sdfrbpq_2, the kit's strongest scan flop), whose output carries
214 fF to five loads: three gates of the horizon compare 238 um south of it, its own enable mux
beside it, and the scan input of ``second_state[0]`` 280 um to the north-east. Its stage takes
0.850 ns with a 0.689 ns slew. The path then crosses head 1's area four times (a buf_16 that the
weak-driver mend put beside its driver drives 115 fF to a gate 420 um away, and a fanout tree runs
400 um and back), and ends at a flop clocked through head 1's datapath gate at 2.527 ns with two
skew-mend cells, against 2.849 ns at the launch. The router's extraction read this round 0.333 ns
better than the sign-off command's. The repair could not buffer the compare's nets (RSZ-0075 on
``_247714_`` and its neighbours, as in the first round).

Third ECO round
---------------

A third round (``make eco3``, the same ECO stage) repairs the second on the second's own sign-off
extraction. It was started by hand with the commands of its make recipe, on the SPEF of the run
above copied to ``build/signoff/eco3_parasitics`` (the same finished database), to save the
extraction's ten minutes; ``make eco3`` then finished it. Its session read -0.230 ns before repair
(the sign-off figure), delayed one register's clock, and repaired to +0.097 ns with 18 cells
sized up and 27 pin swaps; 26 cells new, resized or moved, 113 nets and 2,510 nets with off-grid
wire ends routed again. The router's extraction read +0.130 ns, and the sign-off command's
extraction of the routed round (``--only parasitics,slack,electrical -j 4``) read -0.216 ns on 17
endpoints (TNS -1.5 ns), every one of them launched by the same ``second_launch[9]``, with fast
hold 0.055 ns and electrical open on ``spi_miso`` alone. A repair that gains 0.3 ns in the session
and 0.014 ns at sign-off points at the session's timing, not at the extraction.

Why the session reads better than sign-off
------------------------------------------

In an OpenROAD session on the second round with the sign-off command's slow SPEF (``report_net``
and ``report_checks`` through ``_247714_/Y``):

- ``_076623_`` (the compare's xnor2 output, three loads) read 5.4 fF of wire. After
  ``disconnect_pin`` and ``connect_pin`` of one of its loads it read 0.0 fF, the xnor2 stage
  0.071 ns faster (0.495 to 0.424 ns) and the path 0.092 ns earlier one gate on: a reconnected net
  loses its SPEF annotation and is timed with no wire. A pin swap in the repair reconnects two nets in this way.
- ``replace_cell _247715_ sg13g2_nor2_1`` kept both nets' wire (5.4 and 3.9 fF) and the path
  read 0.057 ns worse, as it should.

The second and third rounds swapped 32 and 27 pins, most of them on head 1's worst paths, so
their sessions repaired against nets that had lost their wire.

Fourth ECO round
----------------

The fourth round (``make eco4``, ``flow/scripts/eco_split.tcl``) is the ECO stage with two
changes to its setup repair: no pin swaps, and a split of slow launch outputs first. Each
register that launches a failing path with an output stage slower than 0.6 ns gets its loads
further than 50 um behind buffers placed beside it (data loads behind a buf_8, scan loads behind a
buf_1), and the session gives each new net, and the register's own net, 0.35 fF of wire for each
um to its farthest load. In a trial session on the third round, the split alone left the
register's own net with its old 198 fF of annotated wire, which is why that net is reconnected
before it gets its estimate. The round was started by hand like the third, on the third's
sign-off SPEF. Its session read -0.216 ns before repair; the split put head 1's
``second_launch[9]`` three compare loads (up to 246 um) behind a buf_8 and its scan successor
(277 um) behind a buf_1; with one clock delay cell from the capture clock mend, the session then
read -0.017 ns, and the repair, with 13 cells sized
up and no swap, to +0.009 ns (it could not reach its 0.15 ns margin). The weak-driver mend
buffered one nand3. 16 cells new, resized or moved, 36 nets and 2,513 nets with off-grid wire ends
routed again; the detailed router reached 0 violations and the antenna check found 0 nets. The
router's extraction read +0.222 ns (TNS 0.0 ns) and fast hold 0.053 ns.

The sign-off command's extraction of the routed round (``signoff run -D layout=eco4 --only
parasitics,slack,electrical -j 4``, 450 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 448 s
   OPEN  electrical   13 of 19 items passed, 449 s
   FAIL  slack        41 of 42 items passed, 450 s
           fail setup/func/slow_1p08V_125C: -0.025108 ns (at least 0), u_core.u_time_base_head1.now[10]$_DFF_PN0_/Q
           to u_core.u_head1.u_solver.selected_y[26]$_DFFE_PN0P_/D; 2 of 23270 endpoints miss, by 0.03696 ns in all
   figures: period_ns=8.51 setup_slack_ns=-0.025108 hold_slack_ns=0.055374

The split took ``second_launch[9]``'s paths off the failing list, and the session's +0.009 ns
came out 0.034 ns better than sign-off, against 0.313 ns for the third round. The two misses
(``selected_y[26]`` at -0.025 ns and ``selected_y[23]`` at -0.012 ns) start at head 1's time base
bit ``now[10]`` and join the same compare (``_247712_``) one gate before the old path; electrical
is open on ``spi_miso`` alone.

The fourth round ran twice from the same inputs. The copy of the third round's SPEF for it was
stamped after the hand-started run had written its routed database, so ``make eco4`` took that
database for stale and ran the round again before finishing it. Both runs logged the same figures
(-0.216 ns before, 16 cells new, resized or moved, 36 nets routed again, +0.222 ns and 0.053 ns
after), as pinned threads should give. The finish gave 153,484 cells, 2.161 mm2 of cells, site use
58.5%, decap 11.7% (2,548 s, 2,349 s of it in the metal fill).

The own checks on the fourth round's database with that run's SPEF (``make -k checks
FLOW_VARIANT=eco4 CHECK_FLOORPLAN_DB=...base/2_floorplan.odb CHECK_SPEF_SLOW=... CHECK_SPEF_FAST=...``)
all pass:

.. code-block:: text

   PASS chains cover every flop      11343 of 11343 scan flops on traced chains, 482 spare flops left out
   PASS scan enable qualified        11368 scan enable pins and mux selects on scan_en and test_mode
   PASS mission chain 0..3           scan-out pin held at 0 for 3108 cycles with scan_en high and test_mode low
   PASS shift chain 0..3             256 bits out unchanged after 2835/2836 cycles (501 s simulated)
   PASS head0_gate ... spi_miso      every output known (or floating, spi_miso) from rst_n on
   PASS clock insertion at slow      2.700 ns (limit 3.5 ns); at fast 1.195 ns
   PASS clock skew at slow           0.529 ns (limit 0.6 ns), 3 listed offsets set apart; at fast 0.242 ns
   PASS utilization at floorplan     52.6% of 3397247 um2 with 11343 scan flops (target 52% +/- 1.0)
   PASS utilization at the end       61.9% of 3491385 um2 (limit 74%)
   PASS decap share                  11.7% of 2161377 um2 of logic cells (at least 10%)
   PASS decap spread                 0 of 163 tiles of 151.2 um below 5%, worst 6.5%
   PASS spare groups                 241 complete, 0 incomplete
   PASS spare distance               0 of 11343 flops beyond 150 um of a complete group, worst 124.1 um

``make -k checks-bad`` on the same database fails in one case. On the copy whose scan gate has its
``test_mode`` input tied high, ``scan enable qualified`` fails as it must, but all four mission
items pass (scan-out pins held at 0 for 3,108 cycles), so the expected ``FAIL mission chain`` line
is missing; at P22's global placement chain 0 showed the shift (326 of 3,108 cycles). Every other
damaged copy fails its check as it must: a scan enable cut (``FAIL shift chain 2``, 124 of 256
bits), the gate flop's reset cut, a clock detour (skew 2.001 ns), an unknown listed offset,
scan undone at the floorplan (47.8%), decap removed (20 tiles under 5%) and spares removed (770
flops beyond 150 um).

Fifth ECO round
---------------

A fifth round (``make eco5``) repairs the fourth on the fourth's sign-off extraction. Started by
hand with ``eco_split.tcl`` like the fourth, its session read -0.025 ns, split no launch register
(none slower than 0.6 ns on the failing paths), and stopped in the setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_247942_/Y' and net '_076843_'
   at grid (601200, 378000): found route to 1 pins, expected 2

In the fourth round every buffering attempt of the repair had failed (RSZ-0075) and it inserted no
buffer, so the fifth round runs ``eco_split_sized.tcl``, the same stage with buffering left out of
the setup repair too. Started again by hand on the same inputs, its repair (moves: unbuffer, size
up, clone) crashed on its first move:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove CloneMove
   ...
          0* | ... |   -0.025 | ... |     14 | u_core.u_head1.u_solver.selected_y\[26\]$_DFFE_PN0P_/D
   Signal 11 received

The fourth round's repair had only sized cells, so ``eco_split_sized.tcl`` now leaves buffer
removal and gate cloning out as well, and the round was started a third time by hand.

The session's worst endpoint is head 1's ``u_solver.selected_x[1]``, as at global route. On the base
layout's sign-off extraction its worst path starts at head 1's ``u_scheduler.second_launch[9]``
(scan flop sg13g2_sdfrbpq_2, clock at 2.869 ns, Q 0.833 ns into 0.21 pF), passes the queue's
second-entry horizon compare and the solver's entry select through a six-stage fanout tree (1.4 ns
of buffers), and ends at a flop clocked through head 1's datapath gate at 2.347 ns, 0.52 ns before
the launch. The repair could not buffer ``second_launch[9]``'s net (RSZ-0075 on every attempt).

spi_miso pad trial
------------------

``scripts/miso_pad_swap.tcl`` put sg13g2_IOPadTriOut4mA, the kit's tristate pad with the smallest
pad pin (0.166 pF in the slow-corner Liberty), in place of ``u_pad_spi_miso`` in a copy of P22's
finished base layout (``6_final.odb``, before the ECO rounds), and
``signoff run -D layout=trial_miso_TriOut4mA --only parasitics,electrical -j 4`` read its pad pin at
10.17 pF at the slow and typical corners and 10.16 pF at the fast one, against the limit of 10 pF
(in both modes). Every other tristate or bidirectional pad of the kit has a larger pad pin and the
same tables ending at 10 pF, so no pad of the kit clears the row; it stays open. The run's other
capacitance and slew misses are those of the base layout before the ECO rounds, which mend them
(42 capacitance and 50 slew misses at the slow corner, for example a log memory's ``A_DOUT[23]``
at 95.42 fF against 64 fF at the typical corner).

The third start's repair sized 2 cells up and ended at -0.004 ns in the session (it could not
reach its margin); 3 cells new, resized or moved, 6 nets and 2,512 nets with off-grid wire ends
routed again, 0 router violations, 0 antenna nets, router's extraction +0.221 ns. The sign-off
command's extraction of the routed round (``--only parasitics,slack,electrical -j 4``, 426 s):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 426 s
           fail setup/func/slow_1p08V_125C: -0.015172 ns (at least 0), u_core.u_head1.u_scheduler.second_launch[5]$_DFFE_PN0P_/Q
           to u_core.u_head1.u_solver.selected_y[26]$_DFFE_PN0P_/D; 2 of 23270 endpoints miss, by 0.01737 ns in all
   figures: period_ns=8.51 setup_slack_ns=-0.015172 hold_slack_ns=0.055374

The round's finish was running when this record was written; its own checks and whole run did not
run.

Whole run on the fourth round
-----------------------------

``signoff run signoff/aubisque.toml -D layout=eco4 -j 6 --out build/signoff/full_eco4``
(configuration and pending rows of f6ac3b8), beside the fifth round, 4,811 s:

.. code-block:: text

   PASS  lock, design, size, structure, bench (15 of 15), placement, crossings, antenna, coverage,
         equiv, parasitics, grid, corners, constrained, clocks, sdc, macros, power, ir, routing,
         gatesim (20 of 20), lvs (26 of 26), mutants, rtl, drc (3 of 3), goals
   OPEN  electrical   13 of 19 items passed (spi_miso's pad pin, 10.25 pF, at every corner)
   FAIL  slack        41 of 42 items passed: setup/func/slow_1p08V_125C -0.025108 ns, 2 of 23270 endpoints
   FAIL  record       21 of 23 items passed
           fail excepted_endpoints: 891, recorded as 890 (within 0.02)
           fail exceptions: 18, recorded as 19 (within 0.02)
   SIGNOFF FAIL aubisque (not signed off): 27 passed; failed: slack, record; open: electrical;
   not applicable: frozen, rebuilt, levels, faults

Figures: power 123.09 mW, IR 1.24% on VDD (worst 14.9 mV) and 1.20% on VSS (14.4 mV), cell area
2.1614 mm2, wire length 8.10 m, 77,503 timed endpoints. The record item compares with P20P2's row
in ``runs/signoff.csv``; the mended constraints hold ``test_mode`` alone in functional mode, which
gives one exception less and one excepted endpoint more. The mutant survivors are the three the
README lists (the segment memory's read enable, the datapath enable's queue term, the heads'
count reset).

Sixth ECO round
---------------

On the fifth round's sign-off extraction the two misses end at head 1's ``u_solver.selected_y[26]``
and ``[23]``, launched by ``u_scheduler.second_launch[5]`` (clock at 2.847 ns, Q 0.674 ns into
131 fF) and captured through head 1's datapath gate at 2.527 ns, 0.32 ns before the launch; the
paths these registers launch have 6.9 ns of setup slack, and their data pins 0.34 ns of hold slack
at the fast corner. The skew mend of the fifth round's session had delayed none of them. The sixth
round (``make eco6``, ``flow/scripts/eco_capture.tcl`` of e12f1b9) runs the fifth round's stage
with a capture delay ahead of its setup repair: each register whose data pin ends a path with less
than 0.1 ns of setup slack gets up to two delay cells (buf_2) on its own clock pin, and a cell is
taken out again if the register's clock then arrives later than the latest register's (2.998 ns,
the arrival with the late derate), if its own launches fall under 0.2 ns, or if its inputs fall
under 0.05 ns of hold slack. A session on the fifth round's database and SPEF (slow corner only)
tried it first: -0.015 ns before, +0.059 ns after, one cell on five registers.

The round ran by hand from the fifth round's routed database and the SPEF of its
``--only parasitics,slack,electrical`` run, with the settings that ``make eco6`` gives it, on 10
threads (29 minutes to the reroute's end):

.. code-block:: text

   eco: before slow setup WNS -0.015 ns TNS -0.0 ns, fast hold WNS 0.055 ns
   launch_split: u_core.u_head1.u_scheduler.second_launch[5]$_DFFE_PN0P_/Q (0.674 ns) 1 loads up to 270 um behind sg13g2_buf_1
   capture_delay: latest register clock arrival 2.998 ns, the bound for every delayed register
   capture_delay: u_core.u_head1.u_solver.selected_y[26]$_DFFE_PN0P_ setup 0.004 ns, 1 cells, now 0.085 ns (latest arrival)
   capture_delay: u_core.u_head1.u_solver.selected_y[23]$_DFFE_PN0P_ setup 0.017 ns, 1 cells, now 0.095 ns (latest arrival)
   capture_delay: u_core.u_head1.u_solver.selected_y[28]$_DFFE_PN0P_ setup 0.054 ns, 1 cells, now 0.124 ns (margin reached)
   capture_delay: u_core.u_head1.u_stepper.target_valid$_DFF_PN0_ setup 0.080 ns, 1 cells, now 0.161 ns (margin reached)
   capture_delay: u_core.u_head1.u_solver.selected_y[24]$_DFFE_PN0P_ setup 0.083 ns, 0 cells, now 0.078 ns (latest arrival)
   capture_delay: u_core.u_head1.u_solver.selected_y[27]$_DFFE_PN0P_ setup 0.094 ns, 1 cells, now 0.172 ns (margin reached)
   capture_delay: 6 registers under the margin, 5 delayed, 5 delay cells
       final |       0 |       0 |        0 |      0 |     0 |    +0.0% |    0.078 | ...
   eco: 6 cells new, resized or moved, 12 nets to route again
   eco: 2513 nets with extended points to route again
   eco: after slow setup WNS 0.219 ns TNS 0.0 ns, fast hold WNS 0.053 ns

The launch split moved only ``second_launch[5]``'s scan load (its data loads lie within 50 um),
which took 0.02 ns off its paths before the capture delay. The setup repair, by sizing alone,
found no move. The reroute ended with 0 violations and 0 antenna nets. The sign-off command's
extraction of the round (``signoff run -D layout=eco6 --only parasitics,slack,electrical -j 4``,
433 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 430 s
   OPEN  electrical   13 of 19 items passed (spi_miso's pad pin, 10.25 pF, at every corner)
   PASS  slack        42 of 42 items passed, 431 s
   figures: period_ns=8.51 setup_slack_ns=0.084413 hold_slack_ns=0.055374

The worst setup path now runs from ``second_launch[6]`` to ``selected_y[24]`` (+0.084 ns), the one
register under the margin that kept no delay cell; hold is 0.055 ns at the fast corner, on the
path from ``u_solver.selected_tag[2]`` into ``selected_x[0]``'s scan data pin.

The round's finish (``make eco6``, after the fifth round's finish had run to its end): 153,491
cells (3,048 clock, 2,946 repair, 3,025 diodes, 2,169 spare), cell area 2,161,448 um2, site use
58.5%, 241 spare groups with the farthest flop 124.1 um from a spare, decap 11.7% of cell area;
the metal fill took 2,422 s of the finish's 2,643 s.

Whole run on the sixth round
----------------------------

``signoff run signoff/aubisque.toml -j 6 --record --out build/signoff/full`` (default layout
``eco6``, configuration and pending rows of fa48a04), beside the own checks and the views,
7,316 s:

.. code-block:: text

   PASS  lock, design, size, structure, bench (15 of 15), placement, coverage, crossings, antenna,
         equiv, grid, parasitics, slack (42 of 42), corners, macros, constrained, clocks,
         exceptions, sdc, power, ir, routing, gatesim (20 of 20), mutants, rtl, lvs (26 of 26),
         drc, goals
   OPEN  electrical   13 of 19 items passed (spi_miso's pad pin, 10.25 pF, at every corner)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN aubisque (not signed off): 28 passed; open: electrical; not applicable: frozen,
   rebuilt, levels, faults, record

Figures: setup +0.084 ns and hold 0.055 ns in both modes at every corner, power 123.11 mW, IR
1.2426% on VDD (14.9 mV) and 1.2035% on VSS (14.4 mV), cell area 2.1614 mm2, wire length 8.10 m,
77,503 timed endpoints, 18 exceptions over 891 endpoints, DRC 0 violations on 591 rules and the
density deck (7,294 s, the longest check), LVS on 335,347 instances, 151,484 nets and 55 ports,
mutants 29 of 30 (18 of 20 in control logic), coverage 99.774% of lines and 98.317% of branches.

Own checks on the sixth round
-----------------------------

``make -k checks`` and ``make -k checks-bad`` with ``FLOW_VARIANT=eco6``, the base layout's
floorplan database and the SPEF of the round's ``--only parasitics,slack,electrical`` run, all
items pass, and every damaged copy fails as its case expects:

.. code-block:: text

   PASS scan enable qualified        11368 scan enable pins and mux selects on scan_en and test_mode
   PASS mission chain 0 to 3         scan-out pin held at 0 for 3108 cycles with scan_en high and test_mode low
   PASS shift chain 0 to 3           256 bits out unchanged after 2835 to 2836 cycles (479 s simulated)
   PASS clock insertion at slow      2.705 ns at u_core.u_head1.u_stepper.target_valid$_DFF_PN0_/CLK (limit 3.5 ns)
   PASS clock skew at slow           0.535 ns, 2.171 ns at u_core.u_head1.u_stepper.margin[12]$_DFFE_PN0P_/CLK to 2.705 ns (limit 0.6 ns)
   PASS clock insertion at fast      1.209 ns
   PASS clock skew at fast           0.256 ns
   PASS utilization at floorplan     52.6%; at the end 61.9%
   PASS decap share                  11.7%; spread: 0 of 163 tiles below 5%, worst 6.5%
   PASS spare distance               0 of 11343 flops beyond 150 um, worst 124.1 um
   bad inputs: scan_enable_cut (shift chain 2: 124 of 256 bits differ),
   scan_enable_unqualified (scan enable qualified; mission chain 0: 326 of 3108 cycles),
   gate_reset_cut, clock_detour (skew 2.001 ns), offset_unknown, scan_undone (47.8%),
   decap_removed (20 tiles), spares_removed (770 flops)

The capture delay made head 1's ``u_stepper.target_valid`` the latest register (2.705 ns against
the fourth round's 2.700 ns): its bound holds the session's late-derated arrivals under the latest
register's, and the check reads arrivals without the derate, in which order the registers differ.

The unqualified scan enable case (``tests/cases/scan_enable_unqualified.tcl``) tied the scan gate's
input B high until 1d0b4de; B is the ``scan_en`` input, so its copy's scan enable followed
``test_mode`` and nothing shifted in mission mode, and ``make checks-bad`` on the fourth round
missed the case's mission expectation. The case now ties the input on the ``test_mode`` pad's net
and stops if there is none. Its mission items see the shift on chain 0 alone.

The twelve views came from the same database and SPEF (``make views FLOW_VARIANT=eco6
VIEWS_SPEF_DIR=build/signoff/eco6_timing/parasitics``, 284 s, 12 of 12 items); the fast
Liberty's arcs differ from the slow one's (``head0_gate``'s rise arc: 2.66 ns against 6.36 ns at
the smallest load). That arc names ``head0_gate`` itself as its related pin, since the constraints
define the head's strobe clock at that port; ``irq``'s arcs name ``clk``.
