.. ======================================================================
.. 16_release.rst : clean-checkout sign-off of release 1.2
.. ======================================================================

=========================================
Run 16: release 1.2 from a clean checkout
=========================================

Run 16 is `make signoff SIGNOFF_ARGS=--record` in a clean clone with an
empty build/ and an empty HOME, at the pinned thread counts (placement 8,
tree 4, routing 12). It began at 04:49 at commit 0014045, whose last
router stage was run 15a's keep-out stage. When run 15b showed that the
keep-out stage gives no clean route, the checkout was fast-forwarded to
0c05cd5, which returns that stage to release 1.1's pass and adds the test
and model changes of release 1.2. That happened at 07:00, while 5_5_eco
ran. The old make then stopped at the content stamp of 5_6_repair, whose
file list named the removed flow/trunk_fix.tcl, and make was started
again at 07:05 in the same checkout and build. No stage before 5_6_repair
ran again, since none of their inputs differ between the two commits
(git diff 0014045 0c05cd5 touches only the last stage and its stamp in
flow/flow.mk, the bench, the reference model, the excerpt script and
documents), and every stage from
5_6_repair on ran at 0c05cd5. Run 15's trial routers shared the machine
until 07:38, and CI ran beside it, so the stage times are longer than on
an idle machine.

1 Flow
======

Every stage log equals run 12's apart from times and memory, but for
4_3_shift, which no longer reports shift mode with scan_en cased on the
kit's Liberty (runs/15_shift_and_keepouts.rst, section 1) and whose HPWL
figure rounds to 213441.7 u against 213441.6 u, as in run 13. The layer
report's count after the trunk pass is 25 and after the last pass 82, as
in runs 12 and 13, and the hand-off views equal the committed ones byte
for byte.

==============  ==========  ===============================================
Stage           Time        Router violations by iteration
==============  ==========  ===============================================
5_2_trunks      1,015 s     201, 9, 3, 1, 1, 0
5_2_route       1,859 s     as run 12, ending at 0
5_3_eco         972 s       as run 12
5_4_eco         947 s       as run 12
5_5_eco         914 s       as run 12
5_6_repair      1,913 s     942, 943, 943, 105, 42, 0
==============  ==========  ===============================================

The stage times add up to 10,394 s.

2 Sign-off
==========

The sign-off run of `make signoff` ended as follows, and rewrote
runs/signoff.csv unchanged.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  routing      6 of 6 items passed, 564 s
   PASS  drc          3 of 3 items passed, 731 s
   PASS  rtl          6 of 6 items passed, 882 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harq_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Sign-off's DRC runs the deck on 36 of the die's 154 windows. It was run
again with `--only drc --seed 2` and `--seed 3`, each on its own --out,
and passed both times (3 of 3 items, 262 s and 260 s). The release bars,
`signoff run signoff/harq_engine.toml --release` at 0c05cd5 on run 16's
build in its own --out, ran beside the first sign-off run and ended with
"SIGNOFF PASS harq_engine: 29 passed", the rebuilt and record checks
among them. The lock check had nothing to compare in the clone's folder,
as in run 13.

The own checks all passed but the layer report, which failed as in runs
12 and 13, so `make signoff` exited with an error:

.. code-block:: text

   clock-check core_clk func SS insertion 0.303 ns (limit 0.350) skew 0.072 (0.080) slew 0.029 (0.035) PASS
   clock-check core_clk shift SS insertion 0.303 ns (limit 0.350) skew 0.072 (0.080) slew 0.029 (0.035) PASS
   layer-report 757 clock nets, 328 trunk: off-layer trunks 82 (limit 0), stubs 4.97 um per pin (1.00), signal nets on M8/M9 0 (0), report build/checks/layer_report.txt FAIL
   scan-sim 16 chains, 5252 flops, lengths 273 to 332, 0 failing PASS

The clock-tree check now times shift with scan_en cased on the long-life
set-up's Liberty copy, and its shift figures equal its func figures at
each corner, as they did with scan_en freed in run 12 (its build's SS
logs were read).

3 Figures
=========

The following table gives run 16's figures against run 13's, the
clean-checkout rebuild of release 1.1.

======================================  ========================  ========================
Figure                                  Run 13                    Run 16
======================================  ========================  ========================
Setup at SS, func                       +14.2 ps (+132.4 at TT)   +14.2 ps (+132.4 at TT)
Hold, worst corner                      +9.7 ps at FF             +9.7 ps at FF
Shift setup at SS, timing report        +790.8 ps, 6,312          +595.9 ps, check_setup
                                        endpoints unconstrained   clean
Worst data transition                   53.8 ps at SS             53.8 ps at SS
IR drop, VDD and VSS                    1.671%, 2.925%            1.671%, 2.925%
Power, test=workload at TT              59.49 mW                  59.49 mW
Cell area, wire length                  6,524.3 um2, 242,959 um   6,524.3 um2, 242,959 um
core_clk insertion, skew, pin slew      303 ps, 72 ps, 29 ps      303 ps, 72 ps, 29 ps
SLVT share                              11.90%                    11.90%
Trunk nets off M6/M7 (layer report)     82 of 328                 82 of 328
Scan, four-state                        all pass                  all pass
======================================  ========================  ========================

The timing report and the layer report of run 16 stand in
runs/16_timing_report.rst and runs/16_layer_report.rst.

4 What is left
==============

- The layer report still finds 82 of 328 trunk nets over the allowance.
  The fourth method, keep-outs round the fixed trunks (run 15), gave no
  clean route, and the item stays in signoff/pending. The 25 nets that
  the trunk pass leaves over were not attacked at the clock tree or the
  placement in this run.
- The first make of run 16 ran at 0014045 up to 5_5_eco, and the rest at
  0c05cd5 after the fast-forward described above. A single make at
  0c05cd5 from an empty build/ was not run.
- CI (.ci/run) ran green in a clean clone of 0c05cd5 with an empty HOME,
  beside run 16.
