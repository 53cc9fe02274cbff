Runs
====

Every run of the flow on the full RTL, at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps setup uncertainty. P1 to P6 end at global placement with ideal clocks, before any timing repair. From P7 on, placement ends with the flow's timing repair, and the clock tree rows have propagated clocks with parasitics estimated from placement. Hold is at the fast corner. The commit is the one the RTL was taken from; runs marked "working tree" used uncommitted RTL edits made after that commit. DRC is not counted before routing.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - die (um)
   * - P1
     - 4ff4b33, working tree
     - global placement
     - -14.49
     - -28,317
     - -0.194
     - 0.100
     - not routed
     - 1.446
     - 2664
   * - P2
     - 874b47a, working tree
     - global placement
     - -12.56
     - -27,239
     - -0.177
     - 0.099
     - not routed
     - 1.529
     - 2702
   * - P3
     - ab9bfc9, working tree
     - global placement
     - -10.79
     - -29,843
     - -0.180
     - 0.099
     - not routed
     - 1.529
     - 2702
   * - P4
     - 0d19f60, working tree
     - global placement
     - -14.90
     - -30,697
     - -0.193
     - 0.099
     - not routed
     - 1.634
     - 2748
   * - P5
     - 96cfb01
     - global placement
     - -23.29
     - -34,012
     - -0.178
     - 0.099
     - not routed
     - 1.641
     - 2750
   * - P6
     - fc6ff9c
     - global placement
     - -11.63
     - -30,928
     - -0.124
     - 0.100
     - not routed
     - 1.642
     - 2750
   * - P7
     - 3f8a26f
     - placement, one repair round
     - -1.48
     - -1,076
     - -0.202
     - 0.099
     - not routed
     - 1.913
     - 2868
   * - P8
     - 14c7bf9
     - placement, three repair rounds
     - -0.91
     - -10.4
     - -0.182
     - 0.100
     - not routed
     - 1.919
     - 2868
   * - P9
     - a4e6bff
     - placement, three repair rounds and a last round by sizing
     - -0.149
     - -0.7
     - -0.182
     - 0.100
     - not routed
     - 1.918
     - 2868
   * - P8
     - 14c7bf9
     - clock tree and repair
     - -0.50
     - -7.8
     - 0.05 in func, -1.49 in scan (fast corner alone)
     - 
     - not routed
     - 2.113
     - 2868
   * - P10
     - a4e6bff
     - placement, open 200 um channels
     - -0.066
     - -0.2
     - -0.191
     - 0.099
     - not routed
     - 1.917
     - 2868
   * - P11
     - a4e6bff
     - placement, open 240 um channels
     - -0.312
     - -0.9
     - -0.209
     - 0.100
     - not routed
     - 1.917
     - 2868
   * - P11
     - a4e6bff
     - clock tree and repair (tree of d836668)
     - -0.83
     - -10.2
     - 0.044 fast alone; -0.616 slow alone (fine-code window)
     - 
     - not routed
     - 2.112
     - 2868
   * - P12
     - a4e6bff
     - placement, 150 um channels closed but for the pin strips
     - -0.464
     - -1.1
     - -0.199
     - 0.100
     - not routed
     - 1.919
     - 2924
   * - P13
     - a4e6bff
     - placement, 200 um channels closed but for the pin strips (6d233eb)
     - -0.145
     - -1.0
     - -0.205
     - 0.100
     - not routed
     - 1.920
     - 2952
   * - P13
     - a4e6bff
     - clock tree and repair (74a551a)
     - -0.64
     - -20.1
     - 0.050 fast alone; -0.699 slow alone (fine-code window)
     - 
     - not routed
     - 2.108
     - 2952
   * - P13
     - a4e6bff
     - global route with repair (87b2bd6)
     - -0.61
     - -13.5
     - 0.049 fast alone; -0.977 slow alone (fine-code window)
     - 0
     - not routed
     - 2.142
     - 2952
   * - P13
     - a4e6bff
     - detailed route, fill and GDS; sign-off timing on extracted parasitics
     - -1.52
     - -123.9
     - met in both modes at every corner
     - 0
     - 0 router violations, 0 antenna nets
     - 2.143
     - 2952
   * - P14
     - a267418
     - placement, every pad bonded, scan-out muxes on scan_en (5f20cc3)
     - -0.428
     - -2.0
     - -0.201
     - 0.099
     - not routed
     - 1.911
     - 2944
   * - P14
     - a267418
     - clock tree, reset trees and repair (2a0cd2a)
     - -0.724
     - -9.1
     - 0.049 fast; -0.55 slow alone (head 1's fine-code window, early edge)
     - 
     - not routed
     - 2.096
     - 2944
   * - P14
     - a267418
     - global route (98ce979): overflow at both band ends, stopped (``runs/route_p14.rst``)
     - 
     - 
     - 
     - about 630 to 830 gcells
     - not routed
     - 
     - 2944
   * - P15
     - a267418
     - placement, band ends closed to placement (1c192fa)
     - -0.116
     - -0.6
     - -0.189
     - 0.099
     - not routed
     - 1.904
     - 3030
   * - P15
     - a267418
     - clock tree, reset trees, early status-output clocks and repair (5fd1e96)
     - -0.594
     - -12.4
     - -1.221 fast, -1.863 slow (the start, abort and feedback synchronizers' first stages, from their input pads)
     - 
     - not routed
     - 2.101
     - 3030
   * - P15
     - a267418
     - global route (2297295), after its repair, decap, SRAM diodes and antenna repair; global-route parasitics
     - -1.057
     - -149.6
     - 0.056 fast, 0.183 slow
     - 0 after 7 extra iterations, 21.0% usage
     - not routed
     - 2.129
     - 3030
   * - P15
     - a267418
     - detailed route and two rounds of antenna repair (2297295), filled GDS; sign-off's extraction and timing (whole run)
     - -1.078
     - -127.5
     - -0.053 (scan mode, fast, ``seg_data[0]``); func mode met
     - 0
     - 0 router violations, 0 antenna nets, LVS clean; the kit's decks: 1,493,725 markers from the project's fill script (off-grid metal fillers, front-end fillers near cells, 2 TopMetal2 fillers) and 12 Metal2 density windows
     - 2.130
     - 3030
   * - P15 ECO-1
     - a267418
     - timing ECO on P15's routed database (sign-off SPEF, design repair, setup and hold repair: the ECO of commit 1c89c7d with its design repair still in); the router's extraction after its detailed route
     - -1.883
     - -173.6
     - 0.062 fast
     - 
     - 0 router violations, 0 antenna nets after two repair rounds; not finished
     - 
     - 3030
   * - P15 ECO-3
     - a267418
     - timing ECO on P15's routed database, setup and hold repair only (1c89c7d); the router's extraction after its detailed route
     - -0.602
     - -11.9
     - 0.064 fast
     - 
     - 0 router violations, 0 antenna nets after one repair round
     - 
     - 3030
   * - P15 ECO-3
     - a267418
     - the same database, sign-off's extraction and timing (``--only parasitics,slack,electrical``)
     - -1.0045
     - -44.05
     - 0.063 (every mode and corner met)
     - 
     - GDS not made
     - 
     - 3030
   * - P16
     - a267418
     - placement (02b4409: port pins on Metal5, func-mode hold false path at the head pins)
     - -0.116
     - -0.6
     - -0.189
     - 0.099
     - not routed
     - 1.904
     - 3030
   * - P16
     - a267418
     - clock tree and repair with hold mending (02f1e4f; 91 delay cells)
     - -0.594
     - -12.4
     - 0.018 fast, 0.132 slow
     - 
     - not routed
     - 2.103
     - 3030
   * - P16
     - a267418
     - global route with its repair (02f1e4f); global-route parasitics; detailed routing stopped unfinished
     - -1.155
     - -128.6
     - 0.059 fast, 0.183 slow
     - 0
     - not routed
     - 2.130
     - 3030
   * - P17
     - f42e9f7
     - placement with repair (105680c; frozen 3030 um outline, start utilization 52.4%, gate and fine-code flops beside their pads)
     - -0.142
     - -0.3
     - -0.203
     - 0.0996
     - not routed
     - 1.920
     - 3030
   * - P17
     - f42e9f7
     - clock tree and repair (105680c; rebuffer chains removed, early leaves delayed)
     - -0.579
     - -7.6
     - 0.050 fast, 0.076 slow
     - 
     - not routed
     - 2.108
     - 3030
   * - P17
     - f42e9f7
     - global route with its repair (105680c; design repair with margins, setup repair without rebuffering); global-route parasitics
     - -0.826
     - -32.0
     - 0.052 fast, 0.112 slow
     - 0
     - not routed
     - 2.134
     - 3030
   * - P18
     - f42e9f7
     - P17's placement; clock tree and repair with the capture clock mend (ad879d6; 1,543 delay cells, on 915 registers in its first round and 354 in its second)
     - -0.088
     - -0.2
     - 0.027 fast, 0.076 slow
     - 
     - not routed
     - 2.123
     - 3030
   * - P18
     - f42e9f7
     - global route with its repair and the capture clock mend (ad879d6; 2,142 more delay cells); global-route parasitics
     - -0.839
     - -16.0
     - 0.052 fast, 0.111 slow
     - 0
     - not routed
     - 2.166
     - 3030
   * - P17
     - f42e9f7
     - detailed route (0 violations after four iterations, then antenna rounds: 0 nets) and finish with the fill of e104028 (105680c); sign-off's extraction
     - -0.939
     - -55.1
     - -2.253 (window's early edge, slow); every other hold check met
     - 
     - 0 router violations; whole run (6ad0769): LVS clean, kit decks clean but Metal2 density in 12 windows (21.66% to 24.94%)
     - 2.135
     - 3030
   * - P17E
     - f42e9f7
     - timing ECO on P17's routed database (8ff29e7): capture clock mend bounded by the latest register, window delay cells, setup and hold repair, changed nets routed again; sign-off's extraction
     - -0.744
     - -17.2
     - 0.054 (window met at every corner)
     - 
     - 0 router faults; whole run (fe3f4e0): LVS clean, kit decks clean but Metal2 density in 12 windows
     - 2.139
     - 3030
   * - P19
     - f42e9f7
     - detailed route (1cc7bf3: capture clock mend in the tree and global-route stages); sign-off's extraction, unfilled
     - -0.883
     - -47.3
     - -0.019 (fast, func); window early edge -0.328, late edge -0.323 (slow); clock skew 1.020 ns
     - 0
     - 0 router violations
     - 2.185
     - 3030
   * - P20
     - ff74f64
     - global route with its repair (e2209d4: full reroute after setup and hold repair); global-route parasitics
     - -0.777
     - -36.1
     - 0.026 fast, 0.080 slow
     - 0
     - not routed
     - 2.124
     - 3030
   * - P20
     - ff74f64
     - detailed route (0 violations, 0 antenna nets, 3,227 s) and finish with the fill of ca23c80; sign-off's extraction
     - -0.774
     - -73.0
     - -1.672 (window's early edge, slow); window's late edge -0.386 (slow)
     - 
     - 0 router violations; sign-off's DRC: every rule passes
     - 2.124
     - 3030
   * - P20E
     - ff74f64
     - timing ECO on P20's routed database (ECO stage of 8ff29e7); sign-off's extraction
     - -0.618
     - -2.28
     - 0.053 (window's early edge met at every corner; late edge -0.396, slow)
     - 
     - 0 router faults; whole run (e24825a): LVS clean, DRC clean
     - 2.130
     - 3030
   * - P20F
     - ff74f64
     - timing ECO on P20's routed database (277388c: the window's drivers sized); sign-off's extraction
     - -0.618
     - -1.87
     - 0.053 (window's early edge met at every corner; late edge -0.162, slow)
     - 
     - 0 router faults; whole run (e6dac20): LVS clean, DRC clean
     - 2.130
     - 3030
   * - P20G
     - ff74f64 (constraints of 0cf7960)
     - timing ECO on P20's routed database (3fd5535: window delay ahead of the pad driver, clock skew floor, 0.15 ns margin); sign-off's extraction
     - -0.254
     - -0.67
     - 0.051 (window met at every corner)
     - 
     - partial sign-off (parasitics, slack, electrical)
     - 
     - 3030
   * - P20H
     - ff74f64 (constraints of 0cf7960)
     - timing ECO on P20's routed database (8f9a7d9: electrical mend); sign-off's extraction
     - -0.236
     - -0.61
     - 0.035 (window met at every corner)
     - 
     - partial sign-off (parasitics, slack, electrical)
     - 
     - 3030
   * - P20I
     - ff74f64 (constraints of 0cf7960)
     - timing ECO on P20's routed database (ac93b0e: weak-driver buffers, slew judged at 90%); sign-off's extraction
     - -0.068
     - -0.33
     - 0.041 (window met at every corner)
     - 
     - 0 router faults; whole run (4695a18): LVS clean, DRC clean
     - 2.139
     - 3030
   * - P20J
     - ff74f64 (constraints of 0cf7960)
     - timing ECO on P20's routed database (stage of 09f0f52 with 10 um of channel room, a 40 um displacement bound, ten paths an endpoint for weak drivers); sign-off's extraction
     - -0.225
     - -0.99
     - 0.041
     - 
     - partial sign-off (parasitics, slack, electrical)
     - 
     - 3030
   * - P20K
     - ff74f64 (constraints of 0cf7960)
     - timing ECO on P20's routed database (stage of 09f0f52 with 10 um of channel room: memory outputs by reach, weak drivers by output slack); sign-off's extraction
     - -0.265
     - -0.68
     - 0.036
     - 
     - partial sign-off (parasitics, slack, electrical)
     - 
     - 3030
   * - P20L
     - ff74f64 (constraints of 0cf7960)
     - timing ECO on P20's routed database (09f0f52: 20 um of channel room beside the pin strips, resized cells kept within 100 um, decap mend, memory pins at 90% of their limits, weak drivers by output slack); sign-off's extraction
     - -0.017
     - -0.02
     - 0.037 (window met at every corner)
     - 
     - 0 router faults; whole run (22ee8c4): LVS clean, DRC clean
     - 2.147
     - 3030
   * - P20M
     - ff74f64 (constraints of 0cf7960)
     - second timing ECO round on P20L's routed database and P20L's own sign-off extraction (``make eco2``, 6cf4dc9)
     - -0.003
     - -0.003
     - 0.051 (window met at every corner)
     - 
     - 0 router faults; whole run (4b34f0e): LVS clean, DRC clean
     - 2.148
     - 3030
   * - P20N2
     - ff74f64 (constraints of 0cf7960)
     - both timing ECO rounds on P20 with stage delays paired by edge in the weak-driver mend (``make eco2``, 3ed7552); sign-off's extraction of each round
     - +0.036
     - 0
     - 0.051 (window met at every corner)
     - 
     - 0 router faults; whole run (3beb614): LVS clean, DRC clean
     - 2.151
     - 3030
   * - P20P2
     - ff74f64 (constraints of 0cf7960)
     - both timing ECO rounds on P20 with the electrical mend again after repair (``make eco2``, ab64971); sign-off's extraction of each round
     - +0.029
     - 0
     - 0.051 (window met at every corner)
     - 
     - 0 router faults; whole run (d84329c): LVS clean, DRC clean
     - 2.150
     - 3030
   * - P21
     - 0cf7960 (logic of ff74f64)
     - placement with repair, from an empty build folder on a new machine (flow and constraints of ceb08ec, 12 threads; ``runs/rebuild_p21.rst``)
     - -0.022
     - -0.0
     - -0.200
     - 0.099
     - not routed
     - 1.914
     - 3030
   * - P21
     - 0cf7960 (logic of ff74f64)
     - clock tree and its repair; placement parasitics
     - -0.165
     - -1.9
     - 0.049
     - 
     - not routed
     - 2.104
     - 3030
   * - P21
     - 0cf7960 (logic of ff74f64)
     - global route with its repair; global-route parasitics
     - -0.928
     - -71.5
     - 0.029
     - 0
     - not routed
     - 2.128
     - 3030
   * - P22
     - 7f2b725
     - placement with repair, from an empty build folder (flow and constraints of 7f2b725, 12 threads; ``runs/rebuild_p22.rst``)
     - -0.013
     - -0.0
     - -0.204
     - 0.099
     - not routed
     - 1.921
     - 3030
   * - P22
     - 7f2b725
     - clock tree and its repair; placement parasitics
     - -0.187
     - -1.3
     - 0.050
     - 
     - not routed
     - 2.111
     - 3030
   * - P22
     - 7f2b725
     - global route with its repair; global-route parasitics
     - -0.779
     - -48.7
     - 0.036
     - 0
     - not routed
     - 2.137
     - 3030
   * - P22
     - 7f2b725
     - detailed route (0 violations, two antenna repairs to 0 antenna nets, 8,966 s) and finish; sign-off's extraction as the first ECO round read it
     - -0.926
     - -103.6
     - 0.031 fast
     - 
     - 0 router violations; sign-off's routing, antenna and LVS checks pass (DRC not run)
     - 2.137
     - 3030
   * - P22 eco
     - 7f2b725
     - first timing ECO round on P22 (``make eco``, ECO scripts of ab64971) and its finish; the session's reading, the router's extraction after the reroute, and sign-off's extraction of the finished round as the second round read it
     - -0.298 in the session (65 endpoints); -0.136 after the reroute; -0.518 on sign-off's extraction
     - -6.4; -0.3; -11.3
     - 0.050 in the session; 0.065 fast after the reroute; 0.059 fast on sign-off's extraction
     - 
     - router's faults not counted; no sign-off check run
     - 2.159
     - 3030
   * - P22 eco2
     - 7f2b725
     - second timing ECO round on P22 eco (``make eco2``) and its finish; the session's reading, the router's extraction after the reroute, and sign-off's extraction of the finished round (``--only parasitics,slack,electrical``)
     - +0.125 in the session; +0.103 after the reroute; -0.230 on sign-off's extraction (9 endpoints)
     - 0.0; 0.0; -0.9
     - 0.053 fast after the reroute; 0.051 on sign-off's extraction
     - 
     - 0 router violations, 0 antenna nets; electrical open on ``spi_miso`` alone
     - 2.161
     - 3030
   * - P22 eco3
     - 7f2b725
     - third timing ECO round on P22 eco2 (the same ECO stage) and its finish; the session's reading, the router's extraction after the reroute, and sign-off's extraction of the routed round (``--only parasitics,slack,electrical``)
     - +0.097 in the session; +0.130 after the reroute; -0.216 on sign-off's extraction (17 endpoints)
     - 0.0; 0.0; -1.5
     - 0.053 fast after the reroute; 0.055 on sign-off's extraction
     - 
     - router's faults not counted; electrical open on ``spi_miso`` alone
     - 2.161
     - 3030
   * - P22 eco4
     - 7f2b725
     - fourth timing ECO round on P22 eco3 (``eco_split.tcl``: no pin swaps, slow launch outputs split) and its finish; the session's reading, the router's extraction after the reroute, and sign-off's extraction of the round (``--only parasitics,slack,electrical``)
     - +0.009 in the session; +0.222 after the reroute; -0.025 on sign-off's extraction (2 endpoints)
     - 0.0; 0.0; -0.04
     - 0.053 fast after the reroute; 0.055 on sign-off's extraction
     - 
     - 0 router violations, 0 antenna nets; electrical open on ``spi_miso`` alone; own checks pass; whole run: DRC and LVS pass, SIGNOFF FAIL on slack and record
     - 2.161
     - 3030
   * - P22 eco5
     - 7f2b725
     - fifth timing ECO round on P22 eco4 (``eco_split_sized.tcl``: sizing alone) and its finish; the session's reading, the router's extraction after the reroute, and sign-off's extraction of the round
     - -0.004 in the session; +0.221 after the reroute; -0.015 on sign-off's extraction (2 endpoints)
     - 0.0; 0.0; -0.02
     - 0.053 fast after the reroute; 0.055 on sign-off's extraction
     - 
     - 0 router violations, 0 antenna nets; finished (153,485 cells); no other sign-off check run
     - 2.161
     - 3030
   * - P22 eco6
     - 7f2b725
     - sixth timing ECO round on P22 eco5 (``eco_capture.tcl``: capture clocks of registers under 0.1 ns delayed, then the fifth round's stage) and its finish; the session's reading, the router's extraction after the reroute, and sign-off's extraction of the round
     - +0.078 in the session; +0.219 after the reroute; +0.084 on sign-off's extraction
     - 0.0; 0.0; 0.0
     - 0.053 fast after the reroute; 0.055 on sign-off's extraction
     - 
     - 0 router violations, 0 antenna nets; electrical open on ``spi_miso`` alone; own checks and their bad inputs pass; whole run: SIGNOFF OPEN on ``spi_miso``'s pending row alone, DRC and LVS pass
     - 2.161
     - 3030

Two trials on P6's database are not flow stages but decided the next step. Each ran ``repair_timing -setup`` for three passes on the placed database at the slow corner (``build/lead``, not part of the flow).

.. list-table::
   :header-rows: 1

   * - trial
     - synthesis
     - WNS before (ns)
     - TNS before (ns)
     - WNS after repair (ns)
     - TNS after repair (ns)
     - cell area (mm2)
   * - P6
     - ABC area script (``ABC_AREA = 1``)
     - -11.63
     - -27,998
     - -5.52
     - -2,600
     - 1.642
   * - P6s
     - ABC speed script (``ABC_AREA = 0``)
     - -10.56
     - -20,304
     - -5.67
     - -8,412
     - 1.700

The speed script gave no better slack after repair and more negative slack in total, for 3.5% more area, so the flow keeps the area script.

Records of the runs that decided something:

- ``place_first.rst``: P1 to P3, the first placements of the full RTL, and the size of the design
- ``place_timing.rst``: P3 to P6, the paths fixed in the RTL and what remains
- ``synthesis_depth.rst``: P6 to P9, why the adders came out at ripple depth, the synthesis script that keeps them fast, and the repair rounds at placement
- ``route_p13.rst``: P13, the first routed layout: stage times, the own checks on the final database and the sign-off's findings
- ``route_p14.rst``: P14, rebuilt from the committed files, which overflowed at the band ends, and P15's placement, tree and global route with the band ends closed
- ``route_p15.rst``: P15, the frozen RTL routed, filled and taken through a whole sign-off run
- ``route_p17.rst``: P17, the RTL change set with the repair plan at global route, the skew that its failing paths lose, and the capture clock mend
- ``eco_p17.rst``: P17E, the timing ECO on P17's routed database: the skew bound of the capture clock mend, decap kept, and the min-area patches that the extraction dropped
- ``route_p19.rst``: P19, the capture clock mend in the tree and global-route stages, and the skew it cost
- ``route_p20.rst``: P20 and P20E, the divider's digit path mended in the RTL, the global-route repair without the router's incremental update, and the fill that brought Metal2 over 25%
- ``eco_p20.rst``: P20G to P20P2, the timing ECOs on P20's routed database, in one round and then in two
- ``rebuild_p22.rst``: P22, the base layout of the mended RTL: the scan enable qualified by ``test_mode`` and the heads' free-running time base
- ``rebuild_p21.rst``: P21, the layout rebuilt from an empty build folder with the two-cycle rotation paths from the floorplan on, threads pinned, and the trials of other pads for ``spi_miso``
- ``eco_p15.rst``: the timing ECO on P15's routed database: sign-off's SPEF, the router's misread wires, and why the ECO no longer runs design repair
- ``route_band.rst``: P8's global route, which overflows in the segment-memory band, the wider channels of P10 and P11, which still overflow over the memories, and the closed channels of P12 and P13
