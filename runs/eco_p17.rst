Timing ECO on P17's routed database (P17E)
==========================================

P17E is the timing ECO (``make eco``, ``flow/scripts/eco.tcl``) on P17's routed database: RTL
f42e9f7, P17's layout of flow 105680c, and the ECO stage of commit 8ff29e7. The ECO reads the sign-off
command's SPEF of P17's finished layout, balances the fine-code window with delay cells chosen in a
slow-corner session, delays the clock pins of registers that capture failing paths early (the
capture clock mend), repairs setup by sizing and pin swaps and then hold, and routes again only the
nets that changed, on 4 threads. It ran three times: the first attempt showed two faults of the ECO
stage and the second a third, each fixed before the next.

First attempt: the mend widened the skew and the decap was lost
---------------------------------------------------------------

With the ECO stage of commit 6ad0769, the ECO took 25 minutes (detailed route 7 minutes) and its
finish 10. ``signoff run -D layout=eco --only parasitics,slack,electrical,routing,clocks,antenna``
then read setup -0.721 ns (210 endpoints, TNS -24 ns) and the window met at every corner, but the
project's own checks failed two items that P17 had passed:

- clock skew at the slow corner 0.676 ns against 0.6 ns (P17: 0.584 ns): the mend delayed 237
  registers, one of them (``u_core.u_head1.u_scheduler.sram_address[8]``) to 2.855 ns, 0.093 ns
  after P17's latest register. The skew a path reports carries the 5% derate on both clock paths,
  so it overstates what the capture register loses, and the mend had no bound but that skew. On
  P19's tree the same unbounded mend spread the registers' clocks over 1.1 ns (2.55 to 3.65 ns at
  placement parasitics; P17's tree 2.64 to 3.20 ns).
- decap 0.0% at the finish (P17: 11.8%): ``remove_fillers``, run to free the fill cells' sites,
  also removes decap cells.

Its routing check also failed, with 25,030 Metal2 min-area faults, for the cause found after the
second attempt.

Fixes: the mend delays no register past the latest register's clock arrival before it started
(commits c361a7b and 1cc7bf3, the second also reading the paths out before any arrival query, which
freed them and crashed the tree stage with signal 11), and the ECO removes only the cells named in
``FILL_CELLS`` (commit 881413a).

Second attempt: the router's min-area patches were lost
--------------------------------------------------------

With those fixes (ECO stage of commit 881413a) the ECO's timing came out as below, but the
whole run on it stopped being worth finishing when its routing check failed: 25,045 Metal2, 3,523
Metal3 and 618 Metal4 min-area faults and 61 Metal2 spacing faults, on 19,191 nets all over the
core, where P17 itself has none. Decoded from the databases, P17's routed wires hold the router's
min-area patches (50,652 rectangles on 26,127 of the first 40,001 nets) and the ECO's hold none.
The ECO extracted the design for its closing figures before it wrote the database, and
``extract_parasitics`` orders the wires again and drops the patches: on P17's routed database, four
nets' 10 patches were 0 after it. The ECO now writes the database first (commit 8ff29e7); the
stock final report does the same.

Timing of the second attempt
----------------------------

The ECO's own lines::

  eco: before slow setup WNS -0.939 ns TNS -55.1 ns, fast hold WNS 0.024 ns
  eco: 147335 fill cells removed
  skew_mend: latest register clock arrival 3.059 ns, the bound for every delayed register
  skew_mend: round 1, 252 failing registers clocked early, 227 delayed, 317 delay cells in all
  eco: 46 window delay cells
  eco: 527 cells new, resized or moved, 1290 nets to route again
  eco: 2501 nets with extended points to route again
  eco: after slow setup WNS -0.489 ns TNS -1.2 ns, fast hold WNS 0.049 ns

Setup repair resized 163 cells and swapped pins on 205; hold repair inserted 7 buffers. The
detailed route of the changed nets took 9.5 minutes, the whole ECO about 37 minutes and its finish
(fill, seal ring, merge) 10. The ECO's figures after repair come from the router's extraction, which
reads better than sign-off's (below).

The window, balanced in the slow-corner session (fine code setup and hold against the strobe at the
pads before the delay cells, then after):

.. list-table::
   :header-rows: 1

   * - pin
     - setup, hold before (ns)
     - delay cells
     - setup, hold after (ns)
   * - head0_fine[0] to [5]
     - 1.327 to 2.438, -0.630 to -1.770
     - 2, 2, 5, 4, 4, 4
     - 0.154 to 0.378, 0.305 to 0.481
   * - head1_fine[0] to [5]
     - 1.808 to 2.482, -1.169 to -2.306
     - 4, 4, 4, 4, 5, 4
     - 0.112 to 0.264, 0.140 to 0.343

Sign-off on the second attempt (``signoff run -D layout=eco --only parasitics,slack,electrical,clocks``,
then the own clock and decap checks on its SPEF):

.. list-table::
   :header-rows: 1

   * - item
     - P17
     - second attempt
   * - setup, func, slow (ns)
     - -0.939, 308 endpoints, TNS -55.1
     - -0.744, 136 endpoints, TNS -17.2
   * - window early edge, slow / typical / fast (ns)
     - -2.253 / -0.878 / -0.045
     - met at every corner
   * - hold, every mode and corner
     - met
     - met (worst 0.054 ns)
   * - slew / capacitance misses, slow
     - 29 / 44
     - 29 / 44 (20 typical, 15 fast)
   * - clock insertion, skew (slow)
     - 2.762, 0.584 ns
     - 2.763, 0.583 ns
   * - clock insertion, skew (fast)
     - 1.254, 0.303 ns
     - 1.255, 0.303 ns
   * - decap share, spread
     - 11.8%, 1 tile at 0.5%
     - 11.8%, 1 tile at 0.5%

The worst path is unchanged: head 1's divider, from ``divisor_mantissa[7]`` through the radix-16
digit's compares and selection to ``remainder[10]``. Its registers launch failing paths themselves,
so the mend cannot delay them, and sizing had reached its limit on it.

Third attempt: P17E, release 1.0
--------------------------------

The ECO of commit 8ff29e7 on the same inputs gave the same lines as the second attempt (the same
cells, the same -0.489 ns in its own session), and its routed database holds the router's patches
again (50,672 rectangles on 26,151 of the first 40,001 nets). The whole run,
``signoff run signoff/aubisque.toml -D layout=eco -j 8 --record`` with the configuration and
pending rows of commit fe3f4e0, took 50 minutes::

  SIGNOFF OPEN aubisque (not signed off): 26 passed; open: drc, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check (seconds)
     - result on P17E
   * - routing (1,186)
     - pass: 0 router-checker faults, 0 opens of 146,337 signal nets, 0 shorts, no net above Metal5
   * - lvs (1,971)
     - pass: 0 opens, 0 shorts, 0 port faults; 326,914 instances, 149,111 nets and 55 ports compared
   * - drc (2,197)
     - open: 591 rules of the kit's decks and its density deck; only M2Fil.h fails, in the same twelve 800 um windows as P17
   * - slack (267)
     - open: setup -0.744 ns in func mode at the slow corner (136 of 23,163 endpoints, TNS -17.2 ns); every other item passes, the fine-code window at every corner, hold (worst 0.054 ns), recovery and removal included
   * - electrical
     - open: 29 slew and 44 capacitance misses at the slow corner, 20 and 15 capacitance misses at the typical and fast corners
   * - power (749), ir (996)
     - pass: 121.9 mW on the workload at the typical corner; 1.250% on VDD at 2237.0, 582.6 um and 1.201% on VSS at 1747.4, 835.0 um (limit 1.6%)
   * - lock, design, size, structure, bench, crossings, equiv, placement, coverage, parasitics, corners, antenna, grid, constrained, clocks, exceptions, sdc, gatesim, macros, mutants, rtl, goals
     - pass
   * - record
     - 21 figures written to ``runs/signoff.csv``

The own checks on P17E's final database, the clock check on that run's SPEF: scan shift through
all four chains, four-state reset, clock insertion 2.763 ns slow and 1.255 ns fast, skew 0.583 ns
slow and 0.303 ns fast, utilization 52.4% at the floorplan and 63.0% at the end, decap share 11.8%
and spares (242 groups, 124.0 um) pass; the decap spread fails with the tile at 1570, 1871 um at
0.5%. ``make views FLOW_VARIANT=eco`` with the run's SPEF built all twelve views, 0 of 12 failed.
