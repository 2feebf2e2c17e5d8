.. ======================================================================
.. 20_clean_build.rst : first clean build of the port repairs
.. ======================================================================

==============================================
Run 20: first clean build of the port repairs
==============================================

Run 20 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of
a985e18 with an empty build/, one make from synthesis to the own checks
(12 routing threads, 8 placement, 4 tree). It laid out the RTL of the five
port repairs with the ECO rounds of run 19. It failed sign-off on three
items and two own checks, and its causes are mended in 33fc4d3 and
8b3aa6b. Its RTL is not the release's, which also carries the transfer
loop change of 4018c64.

1 Stages
========

The stages up to the detailed route repeated run 18's figures exactly
(setup +26.7 ps at SS and hold +11.9 ps at FF after 5_2_route). The ECO
rounds ended with no setup or hold miss, so run 18's -10.5 ps is gone.

==============  ========  =============================================
Stage           Seconds   Result
==============  ========  =============================================
5_1_grt         1,329     no overflow
5_2_trunks      1,638     331 trunk nets routed alone
5_2_route       2,200     +26.7 ps setup at SS, +11.9 ps hold at FF
5_3_eco         1,412     20 slew violations, 20 buffers in 19 nets
5_4_eco         1,212     1 slew violation, 2 buffers
5_5_eco         1,216     +26.7 ps setup, +11.9 ps hold
5_6_keepout     6,590     6 router violations left after 64 iterations
5_6_repair      1,347     0 violations, 24 of 331 trunks over
==============  ========  =============================================

The keep-out pass counted 9,857, 845, 448, 47, 11, 10, 8, 8 and 6
violations in router iterations 0 to 8, about 23 minutes, and then stayed
at 6 to iteration 64, 85 minutes more. The fresh pass mended the 6.

2 Sign-off
==========

The sign-off run gave SIGNOFF FAIL with 25 checks passed. Setup was
+22.8 ps at SS, hold +10.5 ps at FF, 59.7 mW, 33,976 cells after
synthesis and 6,595.9 um2 of cells. The three failures:

- rebuilt: views/ held release 1.2's abstract, as expected before
  `make copy-views`.
- electrical: one pin over the 60 ps slew limit at SS in both modes,
  u_rx_datapath/u_replay_feed/g_fifo_entry[0].u_entry_gate/g_wide.u_icg/ENA
  at 65.6 ps. Its net, from an OR2x6, measured 13.1 fF in 5_4_eco's
  extraction and 16.1 fF in the final one, because the two DRC repair
  stages rerouted 4,203 nets after the last ECO round. The ECO rounds
  repaired to a 10% margin (54 ps).
- goals: die area 13,369 um2 against 13,250 to 13,251 um2. The floorplan
  derived the outline from the netlist's area at 52% utilization, and the
  port repairs had added 0.8% of cell area, so the core came out at
  96.066 x 124.740 um against the 95.580 x 124.200 um fixed at the RTL
  freeze. The outline check passed, since it holds the aspect ratio and
  the starting utilization only.

3 Own checks
============

======================  ==================================================  ======
Check                   Result                                              Status
======================  ==================================================  ======
scan-sim                16 chains, 5,261 flops, 0 mismatches                PASS
four-state              0 of 9 control outputs unknown, RTL and netlist     PASS
clock-check core_clk    SS: 320 ps insertion, 90 ps skew, 33 ps slew        FAIL
clock-check, the rest   TT 253/72/29 ps, FF 219/64/29 ps, apb_clk at most  PASS
                        146/19/22 ps
layer-report            24 of 331 trunk nets off M6/M7 beyond allowance     FAIL
slvt-share              11.21% of 54,747 logic cells                        PASS
outline-check           ratio 1.2985, starting utilization 52.09%           PASS
======================  ==================================================  ======

The skew at SS is set by the macro clock pins. A scratch session on the
final extraction read the register leaf buffers' outputs at 269 to 281 ps
and the macro pins behind their BUFx24 at 306 to 320 ps, against register
clock pins from 229.4 to 286.8 ps. An estimate on the 4_cts database gave
89 ps, so the miss is already there after the tree stages.

4 Changes
=========

==============================  ==========================================
Change                          Commit
==============================  ==========================================
Outline fixed at 1,770 sites    33fc4d3, flow/floorplan.tcl
by 460 rows
Keep-out pass stops after 16    33fc4d3, flow/drc_repair.tcl
router iterations
ECO rounds repair to a 20%      33fc4d3, flow/eco.tcl and
slew margin                     flow/eco_test_controls.tcl
Last ECO round 5_7_eco on the   33fc4d3, flow/flow.mk, flow/eco.tcl,
repaired route                  flow/finish.tcl
Macro clock buffers fed from    8b3aa6b, flow/cts.tcl
the leaf buffer's input net
==============================  ==========================================

Whether these changes meet the targets is shown by the next layout run,
not by this one.
