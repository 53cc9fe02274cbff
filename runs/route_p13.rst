First routed layout (P13)
=========================

P13 takes the netlist of commit a4e6bff (RTL of 14c7bf9) through the floorplan of commit 6d233eb (200 um channels closed to placement but for the pin strips), the clock tree and global route of commit 87b2bd6, detailed routing, fill, seal ring and GDS merge, in the build area of variant ``b200``. The sign-off command then ran on it as seven ``--only`` runs side by side (timing; layout; function with goals; logic; drc; lvs; lock and record), each with its own ``--out``, to finish inside the session; a single whole run has not been made.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - placement with repair
     - about 42 min (CI: 56 min with synthesis)
     - WNS -0.145 ns, TNS -1.0 ns (slow, ideal clocks), 141,662 cells, 1.920 mm2
   * - clock tree and repair
     - 904 s
     - 148,199 cells (3,422 clock, 3,089 repair, 2,241 spare), 249 spare groups
   * - global route with repair and antenna repair
     - 3,113 s, of it 2,186 s in repair
     - overflow 0 at 23.8% usage; ``check_antennas`` 0 nets, 0 pins
   * - detailed route with antenna repair
     - 6,198 s on 11 threads
     - 73,441 violations after the first pass, 37,407 after the second, 0 at the end (4,010 s); three antenna rounds added 165 diodes; 0 violations, 0 antenna nets; 152,401 cells, 150,297 fillers
   * - fill, report, seal ring, GDS merge, metal fill
     - 17 min
     - ``6_final.gds`` with the density fill of ``flow/scripts/fill.drc``

Own checks on the final database
--------------------------------

``make checks`` and ``make checks-bad`` on ``6_final.odb`` with the flow's extracted SPEF (one extraction, read at both corners)::

  PASS chain from head0_fb_x ... head1_fb_y   2797/2798 flops a chain, 4 lock-up latches, every scan flop on a chain
  PASS reset state                            every control output known from rst_n on; spi_miso floats
  PASS clock insertion at slow                2.520 ns (limit 3.5 ns)
  PASS clock skew at slow                     0.483 ns (limit 0.6 ns)
  PASS clock insertion at fast                1.214 ns
  PASS clock skew at fast                     0.269 ns
  PASS utilization at floorplan               51.9%; at the end 62.6% (limit 74%)
  PASS decap share                            11.7% of the logic cell area
  FAIL decap spread                           5 of 170 tiles of 151.2 um below 5%, worst 2.1% at 513, 510 um
  PASS spare distance                         worst 129.8 um (limit 150 um), 249 complete groups

Every bad input failed its check as it must (``make checks-bad``). The decap spread miss lies in dense logic near head 1's log memory, where the decap script, which spreads decap by free sites, found little room.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result on P13
   * - design, bench, coverage, mutants, goals
     - pass
   * - gatesim
     - fail: final netlist in test mode, fine-code bits 0 and 1 follow the scan chain where the RTL drives 0
   * - size
     - open (pending): 122,760 cells against 102,000
   * - equiv, rtl, structure, crossings
     - pass
   * - placement, macros, antenna, power
     - pass
   * - grid
     - fail: one spare group added after the supplies were connected
   * - ir
     - error: that group's cells have no supply net, so no drop figure
   * - routing
     - fail: 23 port nets with TopMetal2 wire between pad and die edge
   * - corners, parasitics, clocks, sdc, constrained, exceptions
     - pass
   * - slack
     - fail: setup -1.52 ns (func, slow, 634 endpoints, TNS -123.9 ns); recovery -0.44 ns (35 endpoints); fine-code window -0.46 ns (slow) and -0.07 ns (typical); spi_miso in scan mode -1.21 ns; hold passes in both modes at every corner
   * - electrical
     - fail: 132 pins over slew at slow (18 of them the output pads into 10 pF), capacitance over on up to 80 pins
   * - lock
     - pass
   * - record
     - fail: no runs/signoff.csv, since no whole run has completed
   * - drc
     - density deck: global densities in range (Activ 41.1%, GatPoly 16.2%, Metal1 46.0%, Metal2 36.0%, Metal3 45.4%, Metal4 50.2%, Metal5 52.2%, TopMetal1 42.7%, TopMetal2 39.1%), eight 800 um windows with Metal2 under 25% (M2Fil.h); extra rules parts 1 to 4 and the well rules with no marker; the main deck and the fifth part still running when this record was written
   * - lvs
     - Magic's extraction still running when this record was written
