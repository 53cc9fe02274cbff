Timing ECO on P15's routed database
===================================

The ECO (``flow/scripts/eco.tcl``, ``make eco``) repairs the routed database of the base layout and
routes again only the nets that it touched. Its first attempt on P15, in the previous record, stopped
in its detailed route on DRT-1010. The runs below take P15's routed database (layout of commit
2297295) through three more attempts, each with 4 threads, on the sign-off command's own
extraction of P15's finished layout.

What changed after the first attempt
------------------------------------

Parasitics. The first attempt read the router's own extraction, which put the worst setup path at
-0.679 ns where sign-off read -1.078 ns. The ECO now reads the sign-off command's SPEF of each
corner from a ``signoff run --only parasitics`` on the base layout (``read_spef -corner``). With it
the ECO's opening figures equal sign-off's::

  eco: before slow setup WNS -1.078 ns TNS -127.7 ns, fast hold WNS -0.053 ns

against -1.078 ns and -127.5 ns in P15's whole sign-off run, and -0.053 ns of scan-mode hold at
the fast corner.

Wires the router cannot read back. DRT-1010 named 62 nets whose wires, read back from the routed
database, gave a non-orthogonal segment, all at off-grid SRAM or pad pins (for example
``scan_out_3`` from 1598.4, 318.78 to 1873.44, 319.855 um on Metal3). Decoded from the database,
three of them (``net825``, ``scan_out_3``, ``net14616``) hold only orthogonal paths, and each has a
path that starts or ends in an extended point (``POINT_EXT`` of the wire encoding) at the point
that the router pairs wrongly. The ECO now destroys the
wire of every net holding such a point, 2,494 of them on P15, and routes them again.

ECO-1: sign-off parasitics, design repair, setup and hold repair
----------------------------------------------------------------

The ECO of commit 1c89c7d with its ``repair_design`` still in, on 4 threads.

- window balance: 8 delay cells in front of fine-code pads (the late edge of bit 1 of both heads,
  -0.095 and -0.109 ns on the slow corner's SPEF, cannot be mended by delay)
- ``repair_design``: 20 slew, 31 fanout and 45 capacitance violations, 68 buffers in 94 nets
- ``repair_timing -setup``: 758 endpoints at the 0.05 ns margin, -0.750 ns and TNS -43.7 ns
  in the session after 278 resized cells and 337 pin swaps; it could insert no buffer
  (RSZ-0075, makeBufferedNet failed), and its worst endpoint stayed head 0's ``selected_x[2]``
- ``repair_timing -hold``: 7 endpoints, 7 hold buffers, +0.065 ns; hold mending found nothing left
- 343 cells new, resized or moved, 1,354 nets with changed pins and 2,494 with extended points
  routed again
- detailed route: no DRT-1010; 8,243, 1,298, 1,035, 7 and 0 violations; then two antenna repair
  rounds (29 nets and 51 diodes, then 1 net) before the check found none, each round with a full
  pass of the router's pin access
- after, on the router's extraction::

    eco: after slow setup WNS -1.883 ns TNS -173.6 ns, fast hold WNS 0.062 ns
    eco: after 50 slew and capacitance violators

The worst path after it (single-corner STA on the ECO's database and its own extraction) runs from
head 0's ``write_pointer[1]`` to segment memory 2's ``A_MEN``, through ``fanout24051``, a buf_1
that ``repair_design`` had inserted to split a fanout of ten and that then drove 394 fF at 2.48 ns
of slew (1.80 ns of delay), slack -2.119 ns. In the ECO session new nets have no parasitics (the
SPEF knows only the old nets, EST-0027), so design repair sizes its buffers for no wire. The ECO
therefore no longer runs ``repair_design``; ECO-1's layout was not finished.

ECO-2: rebuffer chains removed
------------------------------

P15's worst path ran through six ``rebuffer*`` buf_1 in a row, each driving only the next (0.6 ns),
and 383 of P15's 1,639 rebuffer cells stand in such chains. ECO-2 removed them
(``remove_buffers`` with their names) ahead of repair. It stopped at once::

  eco: 383 rebuffer cells in chains removed
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

since the incremental global route, started for the window balance, cannot follow a net that
merges two routed nets. The chains are to be removed where the global-route stage's repair leaves
them, before detailed routing; the ECO does not try it.

ECO-3: setup and hold repair only
---------------------------------

The ECO of commit 1c89c7d: sign-off's SPEF, the window balance, ``repair_timing -setup`` and
``-hold``, hold mending, and the nets with extended points routed again.

- window balance: the same 8 delay cells as ECO-1
- ``repair_timing -setup``: 743 endpoints at the 0.05 ns margin; 264 cells resized, 338 pin
  swaps, one buffer; -0.750 ns and TNS -43.6 ns in the session, the worst endpoint still head 0's
  ``selected_x[2]``
- ``repair_timing -hold``: 7 endpoints, 7 hold buffers, +0.065 ns; hold mending found nothing left
- 266 cells new, resized or moved, 1,214 nets with changed pins and 2,504 with extended points
  routed again
- detailed route: no DRT-1010; 6,954, 1,145, 865, 13 and 0 violations; then one antenna repair
  round (22 nets, 25 diodes), after which the router went from 529 to 0 violations and the
  antenna check found none
- after, on the router's extraction (the flow's two-corner session)::

    eco: after slow setup WNS -0.602 ns TNS -11.9 ns, fast hold WNS 0.064 ns
    eco: after 78 slew and capacitance violators

  On the same extraction the base layout read -0.679 ns and TNS -15.7 ns (the first attempt, in
  ``runs/route_p15.rst``). The router's extraction reads the worst paths about 0.4 ns better than
  sign-off's, so this is no sign-off figure.

The ECO took 2 h 10 min at 4 threads beside other runs, most of it in the router: each antenna
round reruns its pin access over every cell (about 15 minutes here).

Sign-off's timing on ECO-3's database (``signoff run signoff/aubisque.toml -D layout=eco --only
parasitics,slack,electrical``, the database after the ECO's fill cells, ahead of its GDS; the
pending rows of commit 4ed5fb9)::

  fail setup/func/slow_1p08V_125C: -1.0045 ns (at least 0), u_core.u_time_base.now[2]$_DFF_PN0_/Q to u_core.u_head0.u_solver.selected_x[2]$_DFFE_PN0P_/D; 163 of 22964 endpoints miss, by 44.05 ns in all
  fail output_setup/func/slow_1p08V_125C: -0.038608 ns (at least 0), u_core.u_head1.u_scheduler.fine[1]$_DFFE_PN0P_/Q to head1_fine[1]; 1 of 16 endpoints miss, by 0.03861 ns in all
  fail pending/output_hold/func/slow_1p08V_125C: nothing fails under the pending row aubisque:slack:output_hold/func/slow_1p08V_125C: remove the row
  fail pending/hold/scan/fast_1p32V_m40C: nothing fails under the pending row aubisque:slack:hold/scan/fast_1p32V_m40C: remove the row
  figures: period_ns=8.51 setup_slack_ns=-1.0045 hold_slack_ns=0.06348

Against the base layout's whole run: setup -1.078 ns, 579 endpoints and TNS -127.5 ns become
-1.0045 ns, 163 endpoints and TNS -44.05 ns; the window's early edge (head 1's bit 4) and the
scan-mode hold of ``seg_data[0]`` now pass; one late-edge miss is left (-0.039 ns). Electrical:
57 pins over slew and 43 over capacitance at the slow corner, against 61 and 45. The worst path
is the base layout's, through the o21ai_1 into 153 fF, which resizing cannot mend. ECO-3's GDS
(fill, seal ring) had not been made when this was committed, so its DRC, LVS and the rest of a
whole run are not run.

Open
----

- The worst path's weak driver (an o21ai_1 into 153 fF; the kit has no stronger o21ai) needs a
  buffer, which this session cannot size; the global-route stage, where parasitics are estimated
  for every net, is the place for it and for removing the rebuffer chains.
- The late edge of the fine-code window (bits 1 of both heads) needs faster paths from the fine-code
  flops to their pads; the window balance can only add delay.
