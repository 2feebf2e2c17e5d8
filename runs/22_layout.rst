.. ======================================================================
.. 22_layout.rst : the one layout of the port and loop repairs
.. ======================================================================

==================================================
Run 22: the one layout of the port and loop repairs
==================================================

Run 22 is `make signoff SIGNOFF_ARGS=--record` in a clean clone with an
empty build/ and an empty HOME, one make from synthesis to the own checks,
at the pinned thread counts (placement 8, tree 4, routing 12). It lays out
the RTL of the five port repairs (b164872, 302dbe3, over 3169dce) and the
transfer-loop change (4018c64) once, with the flow changes of 33fc4d3 that
run 20's failures called for (runs/20_clean_build.rst).

The make began at 15:34 at 4018c64. The checkout was fast-forwarded while
it ran: to 8b3aa6b (the macro clock feed of flow/cts.tcl) during global
placement, before the tree stage, the first stage whose inputs differ,
and later to 21ee0e6, 5ca9822 and d908c11, which change only the bench,
the bench model, documents, the CI floorplan check, the views and
runs/signoff.csv, none of them an input of a flow stage. The sign-off run
of the make therefore ran the bench of 5ca9822 or later. A CI rehearsal
(signoff run --only lock,design,bench,coverage,mutants, three cores) and
bench trials shared the machine, so the stage times are not those of an
idle machine.

1 Flow
======

The floorplan now keeps the outline of the RTL freeze: core 95.580 x
124.200 um and die 100.980 x 131.220 um, starting utilization 52.54%
(run 20: 96.066 x 124.740 um at 52.09%).

==============  ========  ===================================================
Stage           Seconds   Result
==============  ========  ===================================================
4_3_shift       173       clock-check estimate on 4_cts: core_clk skew 57 ps
                          at SS (run 20: 89 ps)
5_1_grt         932       no overflow, +10.4 ps setup at SS after repair
5_2_trunks      1,861     24 trunk nets over the allowance
5_2_route       2,352     +27.0 ps setup at SS, +11.0 ps hold at FF
5_3_eco         1,509     28 misses, 150 buffers in 124 nets; route clean
5_4_eco         1,286     23 buffers in 16 nets; +27.0 / +11.3 ps after
5_5_eco         1,298     5 test-control misses, 22 buffers in 12 nets
5_6_keepout     2,215     16 iterations, 8 violations left (5 nets)
5_6_repair      1,280     0 violations, 24 of 324 trunks over
5_7_eco         1,598     9 slew misses, 24 buffers in 19 nets; route clean
6_finish        198
==============  ========  ===================================================

The keep-out pass counted 9,212, 646, 314, 24 and 8 violations in
iterations 0 to 4 and stayed at 8 to its last, iteration 16. It took
2,215 s against 6,590 s in run 20, and the fresh pass mended the 8.

The last ECO round (5_7_eco) read setup +21.9 ps at SS and hold +10.6 ps
at FF on the extraction of 5_6_repair, and 9 slew misses at SS that the
two DRC repair stages had made, up to 71.0 ps:

.. code-block:: text

   wire31248/A                            60.00   71.02  -11.02 (VIOLATED)
   u_tx_path/_1075_/A                     60.00   70.96  -10.96 (VIOLATED)
   u_tx_path/input_data[5]$_DFF_P_/QN     60.00   70.95  -10.95 (VIOLATED)
   u_rx_datapath/u_replay_feed/g_fifo_entry[0].u_entry_gate/g_wide.u_icg/ENA   60.00   60.18   -0.18 (VIOLATED)

It inserted 24 buffers in 19 nets, and its incremental route ended with 0
violations.

2 Sign-off
==========

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
   FAIL  electrical   11 of 13 items passed, 189 s
           fail slew/func/SS: 6 pins over; worst wire31280/A 0.06717 ns (at most 0.06), u_tx_path/_1075_/A 0.06712 ns (at most 0.06)
           fail slew/shift/SS: 6 pins over; worst wire31280/A 0.06717 ns (at most 0.06), u_tx_path/_1075_/A 0.06712 ns (at most 0.06)
   PASS  slack        39 of 39 items passed, 192 s
   PASS  routing      6 of 6 items passed, 725 s
   PASS  drc          3 of 3 items passed, 790 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL harq_engine (not signed off): 26 passed; failed: electrical, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

The rebuilt check compared the Liberty views of release 1.2 that views/
still held; `make copy-views` and d908c11 commit run 22's. The LEF is
unchanged, since the outline is.

The electrical miss is the one that the last ECO round was to mend. Its
buffers went on the nets of u_tx_path/input_data[5] and its neighbours,
and after routing the same pins read 67.1 to 67.2 ps at SS (45.2 ps at
TT, 0 pins over at TT and FF). The resizer times the nets that it changes
on placement estimates, and these nets were routed longer than estimated,
as in the DRC repair stages. A scratch session on the final database read the
net of the worst pins, u_tx_path/_0185_: its driver
u_tx_path/input_data[5] (a flip-flop's QN) stands at (96.8, 5.9) um in the
south-east corner, beside the enc_* pins of the east edge, and drives an
INVx1 at (97.4, 5.4) um and the BUFx2 wire31280 at (82.6, 5.4) um, 14 um
to the west. The buffer that the resizer put on the long wire thus ended
far from the driver, so the flip-flop still drives most of the wire. Why
it was placed or legalized there, and whether upsizing the flip-flop or
padding the corner would hold it, was not examined, and no further ECO
round was run. The miss stays open.

3 Figures
=========

The following table gives run 22's figures against run 16's (release 1.2)
and run 20's.

====================================  ====================  ====================  =====================
Figure                                Run 16                Run 20                Run 22
====================================  ====================  ====================  =====================
Setup at SS, func                     +14.2 ps              +22.8 ps              +21.6 ps
Hold at FF                            +9.7 ps               +10.5 ps              +10.6 ps
Data transition at SS                 0 over, 53.8 ps       1 over, 65.6 ps       6 over, 67.2 ps
Die area                              13,250.6 um2          13,369 um2            13,250.6 um2
Cells after synthesis                 33,595                33,976                34,016
Cell area, wire length                6,524.3 um2,          6,595.9 um2,          6,544.8 um2,
                                      242,959 um            250,550 um            247,925 um
Power, test=workload at TT            59.49 mW              59.72 mW              59.57 mW
IR drop, VDD and VSS                  1.67%, 2.93%          not read              1.88%, 2.93%
core_clk at SS: insertion, skew,      303, 72, 29 ps        320, 90, 33 ps        288, 56, 29 ps
pin slew
Trunk nets off M6/M7                  82 of 328             24 of 331             24 of 324
====================================  ====================  ====================  =====================

4 Own checks
============

`make -k checks` ran after the sign-off run in the same make, which
exited with status 2 because the sign-off run and the layer report failed.

======================  ==================================================  ======
Check                   Result                                              Status
======================  ==================================================  ======
scan-sim                16 chains, 5,261 flops, 273 to 333 each, 0 failing  PASS
four-state              0 of 9 control outputs unknown, RTL and netlist;    PASS
                        scan_out unknown in 57 of 400 netlist samples
                        (information)
clock-check core_clk    SS 288/56/29 ps, TT 227/45/26 ps, FF 197/40/25 ps   PASS
                        (insertion, skew, pin slew), func and shift alike
clock-check apb_clk     SS 143/16/22 ps, TT 110/11/16 ps                    PASS
layer-report            24 of 324 trunk nets off M6/M7 beyond allowance,    FAIL
                        stubs 1.31 um per pin against 1.00
slvt-share              12.05% of 54,088 logic cells                        PASS
outline-check           95.580 x 124.200 um, ratio 1.2994, starting         PASS
                        utilization 52.54% (52 +-2)
======================  ==================================================  ======

The latest core_clk sink at SS is now a register
(u_rx_datapath/u_rx_ingress/g_map_word[7].word[5], 287.5 ps) and the
earliest beat_llr[29] at 231.2 ps, so the macro clock pins no longer set
the skew.

5 What is left
==============

- The transition miss of section 2, 6 pins at SS, is open. A second last
  ECO round, or a larger margin for the nets that the last round changes,
  was not tried.
- The layer report finds 24 of 324 trunk nets over, and the item stays
  in signoff/pending.
- The make ran at several commits as described at the top; a single make
  at one commit from an empty build/ was not run for this layout.
- `signoff run signoff/harq_engine.toml --release` on run 22's build at
  d908c11, in its own --out, gave "SIGNOFF FAIL harq_engine (not signed
  off): 28 passed; failed: electrical", with the rebuilt and record checks
  passing on the committed views and runs/signoff.csv.
- `make timing-report` on run 22's build gave setup +21.6 ps at SS and
  hold +10.6 ps at FF in func, +597.9 ps and +10.6 ps in shift
  (runs/22_timing_report.rst); the layer report's excerpt is
  runs/22_layer_report.rst.
