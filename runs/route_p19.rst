P19: the capture clock mend in the tree and global-route stages, routed
========================================================================

P19 is the frozen RTL (f42e9f7) through the flow of commit 1cc7bf3, on 8 threads: P17's floorplan,
the gate and fine-code flops placed with the datapath again (as on P15), and the capture clock mend
in the tree stage (two rounds) and at global route (one round), each bounded by the latest
register's clock arrival before it. It was built in a separate checkout of the same commits.

A first start of P19, with the mend still unbounded (commit 6ad0769), was stopped at global route:
its tree spread the registers' clocks over 1.1 ns (2.55 to 3.65 ns from the clock pad, at placement
parasitics; P17's tree 2.64 to 3.20 ns), since the skew a failing path reports carries the 5% derate
on both clock paths and so overstates what its capture register loses. The bound went in (commits
c361a7b and 1cc7bf3) and the tree stage ran again from the same placement.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - P19
     - P17
   * - placement with repair (slow, ideal clocks)
     - -0.133 ns, TNS -0.2 ns
     - -0.142 ns, TNS -0.3 ns
   * - tree and repair (placement parasitics)
     - -0.040 ns, TNS -0.1 ns; mend bound 3.723 ns, 1,358 then 777 registers delayed, 3,496 delay cells
     - -0.579 ns, TNS -7.6 ns
   * - global route and repair (global-route parasitics)
     - -0.721 ns, TNS -23.6 ns, overflow 0; mend bound 3.248 ns, 1,741 registers, 2,282 delay cells
     - -0.826 ns, TNS -32.0 ns, overflow 0
   * - detailed route
     - 0 violations, 0 antenna nets, 4,825 s on 8 threads
     - 0 violations, 0 antenna nets, 5,484 s on 12 threads

The finish was stopped in its fill, since the sign-off reading below had already settled P19.

Sign-off reading
----------------

``signoff run signoff/aubisque.toml -j 4 --only parasitics,slack,electrical,clocks`` on P19's
unfilled final database, then the own clock check on its SPEF:

.. list-table::
   :header-rows: 1

   * - item
     - P19
     - P17
   * - setup, func, slow
     - -0.883 ns, 309 endpoints, TNS -47.3 ns
     - -0.939 ns, 308 endpoints, TNS -55.1 ns
   * - window at the slow corner
     - early edge -0.328 ns (6 of 13), late edge -0.323 ns (1 of 16)
     - early edge -2.253 ns (12 of 13), late edge met
   * - hold and removal at the fast corner
     - hold -0.019 ns (4 endpoints, func), -0.019 ns (8, scan); removal -0.014 ns at the core reset synchronizer
     - met
   * - slew, capacitance misses (slow)
     - 16, 36
     - 29, 44
   * - clock skew (own check), slow / fast
     - 1.020 / 0.472 ns: FAIL
     - 0.584 / 0.303 ns
   * - clock insertion (own check), slow / fast
     - 3.052 / 1.354 ns
     - 2.762 / 1.254 ns

The mend's bound was the latest register of the tree before it, and P19's tree already had
registers at 3.46 ns from the pad (the segment FIFO's and writer's, near the segment port), 0.26 ns
later than P17's latest. The mend then clocked more than a thousand registers up to that bound,
while the earliest stayed at 2.03 ns (a divider register), so the skew came out at 1.02 ns against
the specification's 0.6 ns. A bound that keeps the skew must also hold the whole spread, the
earliest register included, within 0.6 ns less the extraction's spread; with P17's tree already at
0.58 ns, that leaves the mend almost nothing to give. The timing it bought (-0.883 against -0.939 ns)
does not pay for the skew, so the mend stays in the ECO only, where its bound held (P17E below), and
P19 is not taken further.
