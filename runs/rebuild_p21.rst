P21: the layout rebuilt from an empty build folder
==================================================

P21 is the base layout built again by ``make final`` from an empty ``build/`` on a new machine of
the same kind (15 cores, Intel Xeon at 2.0 GHz), with the RTL of 0cf7960 (logic of ff74f64) and the
flow and constraints of ceb08ec, on 12 threads, as P20 was. It is not a repeat of P20: P20 was laid
with the constraints of e2209d4, and the two-cycle rotation paths of 0cf7960 reached only its ECO
rounds, while P21 has them from the floorplan on. The pad ring, the floorplan's figures and the
spare groups are P20's.

What changed in the flow
------------------------

- Threads are pinned in ``flow/flow.mk``: the base layout on ``FLOW_CORES`` (12 unless set) and the
  ECO rounds on ``ECO_CORES`` (10 unless set), the counts that made P20, P20P and P20P2, so that
  ``make signoff`` with no settings repeats a layout on the same machine (commit 34bdc2a). The
  flow ran on 4 threads by default before.
- Each stage stamp names its files from the checkout's root (``rtl/aubisque.sv``, not the absolute
  path), so that a checkout laid anew at another path keeps the stages whose inputs are unchanged
  (34bdc2a). P21's stamps were written before that change and were rewritten to the new form with
  their dates kept; the new recipe then wrote the same stamps, byte for byte, for every stage.
- ``signoff/aubisque.toml`` names ``eco2``, the signed-off layout, as its default layout (34bdc2a).

Stages
------

Figures are the flow's stage notes (slow corner, parasitics of the stage).

.. list-table::
   :header-rows: 1

   * - stage
     - P21
     - P20
   * - synthesis
     - 192,228 cells with 50,359 ABC buffers, 4,340,511 um2 with pads and SRAMs, 2 min 45 s
     - 192,448 cells, 4,331,915 um2
   * - floorplan
     - 11,291 scan flops; start utilization 52.4% of the core less macros, halos, channel and band-end keep-outs; 1,408 SRAM supply pin segments, 0 without a via
     - the same
   * - placement with repair (ideal clocks)
     - -0.022 ns, TNS -0.0 ns, fast hold -0.200 ns, 141,868 cells
     - -0.020 ns, TNS -0.0 ns
   * - tree and repair
     - -0.165 ns, TNS -1.9 ns, insertion 1.669 to 3.619 ns, fast hold 0.049 ns, 242 spare groups (farthest flop 127.0 um), 3,469 s
     - -0.411 ns, TNS -2.1 ns, 797 s
   * - global route and repair
     - -0.928 ns, TNS -71.5 ns, overflow 0, fast hold 0.029 ns, decap 11.8% of cell area, 3,074 s
     - -0.777 ns, TNS -36.1 ns, overflow 0, fast hold 0.026 ns, 1,092 s
   * - detailed route
     - 0 violations after six iterations (69,668, 35,264, 33,270, 915, 7, then 0 in the guides-tile pass), pin access 9 min and the iterations 35, 30, 30, 11 and 1 min; then 71 antenna violations, whose repair and reroute were running when this record was written
     - 0 violations, 0 antenna nets, 3,227 s

Synthesis repeats across the two machines: the RTL of ff74f64 synthesized here with the same flow
(``do-yosys`` in a folder of its own) gives P20's netlist exactly, 192,448 cells and 4,331,915 um2.
The frozen RTL of 0cf7960 gives 192,228 cells and 4,340,511 um2, with the same 11,291 flops: its one
change, the stepper's assertion ``rotate_shift_held`` with ``$past``, changes synthesis's mapping
though it adds no register. P20's netlist was therefore not the frozen RTL's; P20's layouts were
signed off against 0cf7960, and the equivalence check passed on them.

The tree stage took 4.4 times P20's time on this machine and global route 2.8 times; the tree
stage's session spent 2,002 s of its 3,469 s in the kernel.

At global route the repair left head 0's solver ``tangent_x[0]`` worst (-0.786 ns in the session,
196 endpoints under zero); the routed design read -0.928 ns after the full reroute. P20 reached
sign-off at -0.774 ns before its ECO, which the two rounds took to +0.029 ns (P20P2); whether they
close P21 is not yet known.

spi_miso's pad: trials prepared, not run
----------------------------------------

The one row left on P20P2 is ``spi_miso``'s pad pin at 10.25 pF: the board's 10 pF and the
sg13g2_IOPadTriOut16mA's own 0.249 pF pin, where the pad's delay tables end at 10 pF. From the
kit's slow-corner Liberty, every pad that can leave ``spi_miso`` undriven has tables that end at
10 pF and a pad pin of its own: sg13g2_IOPadTriOut4mA 0.166 pF, TriOut16mA 0.249 pF, TriOut30mA
0.345 pF, and the bidirectional sg13g2_IOPadInOut4mA, 16mA and 30mA 0.190, 0.272 and 0.366 pF.
Only the output-only pads reach further (sg13g2_IOPadOut16mA to 15 pF with a 0.037 pF pin), and they
cannot leave the line undriven, which the interface needs while ``spi_cs_n`` is high.

``scripts/miso_pad_swap.tcl`` writes a copy of a layout with another of these pads in
``u_pad_spi_miso`` (``SOURCE_DB``, ``PAD_MASTER``, ``TRIAL_DB``; a pad with other pins is placed
anew and joined pin by pin), so that the sign-off command's electrical check reads each pad's load::

    SOURCE_DB=.../base/5_2_route.odb PAD_MASTER=sg13g2_IOPadTriOut4mA \
      TRIAL_DB=.../trial_miso_TriOut4mA/6_final.odb openroad -exit -no_init scripts/miso_pad_swap.tcl
    signoff run signoff/aubisque.toml -D layout=trial_miso_TriOut4mA --only parasitics,electrical

On P21's placed database the command stops, as it must, with "extraction found no routed net", so
the trials wait for P21's routed database; they had not run when this record was written.
