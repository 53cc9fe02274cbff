Placed timing of the datapath and the queue
===========================================

Runs P3 to P6 followed the RTL changes made for the worst paths of the first placement. Each run is global placement at the slow corner with ideal clocks, before timing repair, so buffer trees on high-fanout nets are still made of sg13g2_buf_1 and a path's slack is pessimistic. The paths are read with ``report_checks`` on ``build/flow/placed.odb``.

Datapath
--------

Three groups were fixed in the RTL without changing any cycle or result bit:

- The stepper keeps the record-length margin L - s in a register, updated by one add when s or the record changes, so the 171-bit record load starts at flops.
- The solver and the stepper decode their multiplier operand selects from the next cycle's number into one-hot flops, so the path into the Booth recoder is flop, AND-OR, head multiplexer.
- The solver writes the second division's operands into the registers that held the first division's, so the divider reads fixed registers. Its leading-zero count is a tree instead of a 50-stage priority chain.

In P5 none of these groups appears among the failing paths: the worst path that does not start at the queue head has positive slack.

Queue
-----

P4 showed the scheduler's paths growing once the second oldest entry got registered copies for the new slot policy::

  -14.901 u_core.u_head1.u_scheduler.oldest_tag -> u_core.u_head1.u_scheduler.oldest_launch
  -14.819 u_core.u_head1.u_scheduler.oldest_tag -> u_core.u_head1.u_scheduler.second_launch
  -14.811 u_core.u_head1.u_scheduler.oldest_tag -> u_core.u_head1.u_scheduler.entry_launch   (208 endpoints)

P5 took the slot multiplexer of the fresh flags out of the fire decision, but got worse, at -23.29 ns. The path report shows why: about 15 gates of logic, NOR gates decoding the head pointer, head plus one and head plus two, each driving a few hundred multiplexer inputs through three or four levels of sg13g2_buf_1 at 0.5 to 1.2 ns a level::

  0.62    0.62 v u_core.u_head1.u_scheduler.oldest_tag[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
  ...
  0.52    5.98 v _222930_/Y (sg13g2_nor2_2)
  ...
  0.18    7.39 ^ _222933_/Y (sg13g2_nor2_1)
  ...
  0.19   31.16 v u_core.u_head1.u_scheduler.oldest_launch[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                -23.29   slack (VIOLATED)

The fix is structural: one-hot pointers kept in registers, used directly as multiplexer selects, with a select register for each field group so that no select drives more than a small tree. A lockstep simulation of the old and new queue over 800,000 random cycles showed no difference. P6 took the queue head out of the failing paths and improved the worst slack from -23.29 to -11.63 ns.

What remains
------------

P6's worst groups are all paths into wide register banks through high-fanout controls, still buffered with sg13g2_buf_1 trees::

  -11.627 u_core.u_head0.busy -> u_core.u_head0.u_scheduler.oldest_launch
  -10.526 u_core.u_time_base.now -> u_core.u_head1.u_scheduler.oldest_launch
  -10.340 u_core.u_time_base.now -> u_core.u_head0.u_scheduler.second_target_x
   -9.619 u_core.u_head0.u_solver.c0_high -> u_core.u_head0.gen_multiplier[0].u_multiplier.sum
   -9.373 u_core.u_reg_file.head_reset -> u_core.u_head1.u_stepper.tangent_shift

- The time base crosses the die to both schedulers and feeds the 26-bit compare whose fire decision pops the queue into about 200 flops in the same cycle. A registered copy of the time base in each head, one cycle ahead, would shorten the wire part, and the pop could select precomputed copy values.
- Busy and the soft reset clear or hold large banks in one cycle from a single flop. Duplicated registers near their loads would cut the trees.
- The solver's c0 register feeds a multiplier operand through the head's multiplexer.

None of these has been fixed yet.

A trial ``repair_timing`` on P6's database (three passes, slow corner) brought the worst slack to -5.52 ns and the total to -2,600 ns, and took every queue path off the list. What is left after repair::

  -5.523 u_core.u_head0.u_scheduler.fine -> head0_fine
  -3.998 u_core.u_head0.gen_multiplier[*].u_multiplier.carry -> u_core.u_head0.gen_multiplier[*].u_multiplier.product
  -3.953 u_core.u_head1.u_estimator.g_axis[*].phase -> u_core.u_head1.u_estimator.g_axis[*].p
  -3.834 u_core.u_head0.gen_multiplier[*].u_multiplier.product -> u_core.u_head0.gen_multiplier[*].u_multiplier.sum
  -3.417 u_core.u_head1.u_solver.accumulate -> u_core.u_head1.u_solver.c0_negated
  -2.774 u_core.u_head0.u_solver.c2_shift -> u_core.u_head0.u_solver.c2_scaled

These are carry chains: the multiplier's 40-bit final adder, the estimator's accumulators and the solver's wide sums. Synthesis maps adders as Kogge-Stone prefix trees, but the netlist's depth on these paths is close to that of ripple adders, so the next step is to keep the prefix structure through technology mapping or to split the widest adds over the spare cycles the schedule has. The ABC speed script (trial P6s in the run table) did not help. The fine code outputs are judged after the clock tree.

The fine code outputs show -5.7 ns in every run. They are timed against the forwarded strobe on the gate pin, which has no latency while ``clk`` is ideal, so these paths are judged after the clock tree.
