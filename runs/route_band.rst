Global routing of P8
====================

P8's clock-tree database (commit 14c7bf9) went through the global-route stage of the flow: SRAM pin diodes, decap, then ``global_route`` with 30 extra iterations against overflow. After 57 minutes the router stopped::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          914619        465747           50.92%             2 /  6 / 4285
  Metal3         1115316        548314           49.16%             8 /  1 / 13414
  Metal4         1117049        285525           25.56%             1 /  8 / 15733
  Metal5         1367964        218858           16.00%             6 /  2 / 11475
  Total          4514948       1518444           33.63%            17 / 17 / 44907
  [ERROR GRT-0116] Global routing finished with congestion.

Usage is a third of the resources, so the chip is not short of wiring as a whole. The congestion report places the overflow. Summed over 100 um tiles (``#`` more than 200, ``+`` more than 50, ``.`` any), with x from 300 um at the left and y upwards::

  2700     ........++.....
  2600    .+++++++++#+++++.
  2500    ++++++++++++++++.  .
  2400    .++.++++++.+##++   .
  2300    .+##++####++###+   .
  2200    .+++++#####+#+#+   .
  2100    .++.++##+###++##   .
  2000    .#+.++##+##+++##   .
  1900    .++.++##+#++++#+   +
  1800    .+#+++####+##+#+   +
  1700    .+###+####+####+   .
  1600 .                     .
       34567890123456789012345

95% of it lies above y = 1700 um, in the band of the six segment SRAMs (x 690 to 2178 um, y 1720 to 2504 um) and between the band and the north pads. The rest of the core routes.

Cause
-----

- The SRAMs block Metal1 to Metal4. Turned by 90 degrees, each pair's pins face a 100 um channel, so about 300 address, data and control nets of two memories, with their antenna diodes, run 785 um down each of three channels on the two vertical layers.
- The placer fills those channels with standard cells too (``layout_placed.png``), whose own nets compete for the same tracks.
- Over the band only Metal5 is left, and the grid's TopMetal1 straps reach the memories' Metal4 supply pins through via stacks at 1408 places, which cut into Metal5 along every strap.
- The north pads' nets have to pass the band to reach the logic below it.

Next
----

The floorplan needs more vertical capacity at the band: wider channels between the pairs, the supply vias over the memories kept off Metal5 tracks where the pins allow, and the north pads' nets given a way round. Each change is to be judged at global route before detailed routing starts.

Wider channels (P10, P11)
-------------------------

Two runs from the same netlist as P9 (commit a4e6bff, RTL of 14c7bf9) widened the channels to 200 um (P10) and 240 um (P11), with the clock tree of commit d836668. Both placed close to P9 (WNS -0.066 ns and -0.312 ns) and went through the tree. Global routing still overflowed; after 10 of its 30 extra iterations the congestion reports summed to::

  run   channel   horizontal   of it at zero capacity   vertical
  P10   200 um    13,945       10,119                   2,538
  P11   240 um     9,805        7,448                     430

Vertical overflow, the channel mouths' problem in P8, fell to almost nothing at 240 um. What is left is horizontal, and it lies over the memories themselves, at every 20 um across each of them, not in the channels: the reports name nets such as head 0's ``read_word0`` bits and the solver's partial products crossing a memory from one channel to the next or to the strip of logic between the band and the core edge. Horizontal routing over a rotated memory has only Metal5, since its obstructions cover Metal1 to Metal4, and the memory's 200 Metal4 supply pins, 2.81 um wide and covering 72% of its length, each carry a via stack to TopMetal1 at every stripe, which cuts the Metal5 tracks above them. The router reports most of those gcells at zero horizontal capacity.

The placer filled every channel with logic of the whole design, and that logic is wired channel to channel across the memories. The next runs close each channel to placement except a 15 um strip beyond the halo along each pin edge, where the tie cells, pin diodes and SRAM clock buffers stand, so that the memories' nets leave their channel southwards and no logic sits between two memories. The core grows to keep the start utilization at 52% of the area that placement may use.

Closed channels (P12, P13)
--------------------------

P12 (150 um) and P13 (200 um) close each channel to placement with a hard blockage between two 15 um soft strips along the memories' pin edges. Global placement keeps off both; legalization does not see a soft blockage, so the memories' 1,242 tie cells, put back beside their pins before legalization, stay in the strips, as do the pin diodes and the memories' clock buffers that later scripts place there. The core grows so that cells stay at 52% of the area placement may use: 2227.7 x 2230.2 um and a 2952 um die for P13, against 2147.0 um and 2868 um for P9.

The first tries stopped at legalization, which cannot fit a flop in a 15 um strip: global placement had put logic into the strips while they were open (10 flops more than 100 rows from a legal site), the clock-tree stage's spare column down each channel fell in the keep-out (48 cells), and decap went into the rows under the keep-outs and then off the site grid beside them. Each is fixed in its script.

P13 (placed at commit 6d233eb, tree and global route at 87b2bd6) placed at -0.145 ns and routed globally with no overflow in 136 s::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          990366        402131           40.60%             0 /  0 /  0
  Metal3         1203242        434433           36.11%             0 /  0 /  0
  Metal4         1207606        214998           17.80%             0 /  0 /  0
  Metal5         1471661        105805            7.19%             0 /  0 /  0
  Total          4872875       1157367           23.75%             0 /  0 /  0

The stage then spent 36 minutes in the flow's timing repair with global-route parasitics, most of it on the fine-code outputs, whose window against the forwarded strobe the two-corner session misjudges, and its antenna repair, which counts a net within 30% of the ratio limit, went from 481 such nets to none with jumpers and diodes (``check_antennas``: 0 nets, 0 pins) before detailed routing.
