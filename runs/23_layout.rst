.. ======================================================================
.. 23_layout.rst : the port and loop repairs laid out with scan flops sized
.. ======================================================================

=========================================================================
Run 23: the port and loop repairs laid out again, scan flops sized up
=========================================================================

Run 22 (runs/22_layout.rst) laid out the RTL of the five port repairs and
the transfer-loop change once and failed sign-off only on data transition:
six pins over 60 ps at SS, on the output nets of two SDFHx1 flip-flops of
u_tx_path. This record gives the cause, the change to the last ECO round
(5d8eb4e), its trial on run 22's database, and run 23, a `make signoff
SIGNOFF_ARGS=--record` from a clean clone with that change.

1 Cause
=======

A scratch session read run 22's 5_6_repair database on its extraction,
with the flow's corners and constraints, and listed the worst pin slew on
the output net of every scan flop. Nine SDFHx1 nets were over 48 ps (20%
below the limit) at SS, the worst u_tx_path/input_data[5] at 71.0 ps;
on run 22's final database the same session read 67.18 ps on that net,
equal to sign-off's 67.17 ps.

The scan flops are in the resizer's dont_use list (flow/optimization.tcl),
since the scan swap gives each flop the drive of the flop that synthesis
chose. repair_design therefore cannot size a flop up. In the last round it
buffered these wires instead (wire31280, 14 um west of its SDFHx1), and the
SDFHx1 still drove the stub to the buffer and an INVx1 beside it, so the
QN pin stayed over the limit.

2 Change
========

flow/eco.tcl (5d8eb4e): in the last round only (ECO_LAST=1), before
repair_design, each SDFH flop whose output net has a pin over 48 ps at SS
is sized up one drive step at a time (SDFHx1 to x2, x3, x4) until the net
meets 48 ps or the flop is SDFHx4. The sizing runs on the extraction
before the placement estimates are set; a first attempt that sized after
them stopped repair_design with EST-0104 (inconsistent parasitics state).
The sized flops are legalized and their nets rerouted like the repair's
own cells. The earlier rounds are unchanged.

3 Trial on run 22's database
============================

The last round, the finish stage and the four view sessions were rerun by
hand at 12 threads in a copy of run 22's build, on its 5_6_repair
database, with the flow of 5d8eb4e:

- 5_7_eco (1,578 s): 9 SDFHx1 sized up, 8 to SDFHx2 and
  u_tx_path/input_data[5] to SDFHx4 (71.0 to 29.5 ps); repair_design then
  put 10 buffers on 10 nets; 58 nets rerouted, 0 router violations.
- Finish: setup +21.9 ps at SS, hold +11.1 ps at FF on the extraction.
  On the final extraction no pin is over the slew or capacitance limit at
  SS, and the worst scan-flop output net is 48.2 ps.
- `signoff run --only` with every layout check (size, equiv, structure,
  crossings, placement, macros, grid, routing, antenna, power, ir, drc,
  lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions, gatesim, goals), -j 4: electrical 13 of 13 passed, and every
  other layout check passed but routing, with one fault:

  .. code-block:: text

     FAIL  routing      5 of 6 items passed, 1388 s
             fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt:
             clknet_0_u_tx_path/stage_clk and net22970 at 88.351 11.364 um

  goals failed only because the bench was not in the run and its four
  figures were missing.

The fault is a corner spacing between a clock trunk net and a net that
the last round rerouted. The router does not see this kind of fault
against a held trunk (flow/drc_repair.tcl); the DRC repair stages mend
it for the earlier rounds, but no stage follows the last round. Run 22's
last round happened to leave none.

A repair was tried on the trial's 5_7_eco database in a scratch session
(runs/23_trunk_corner_trial.patch, not in the flow): the router's checker
(drt::check_drc) over the areas of the rerouted nets found the one fault
in 9 s, and the net was unrouted and routed again round keep-outs on the
trunk wire beside the fault, with the trunks held. That second
detailed_route of the session stopped after 1,139 s with DRT-1231 (no
access point) on u_cdc_bridge/apb_counts[66]$_DFF_P_/SI at (8.5, 117.5) um,
far from every change. The repair was not adopted, and run 23 runs the
last round of 5d8eb4e, which has no check for this fault.

4 Run 23
========

Run 23 is `make signoff SIGNOFF_ARGS=--record` in a clean clone with an
empty build/ and an empty HOME, one make from synthesis to the own
checks, at the pinned thread counts (placement 8, tree 4, routing 12).
It began at 21:07 at e3da1ed and was fast-forwarded to 5d8eb4e during
5_2_trunks, before the ECO rounds, the first stage whose inputs differ.
The make was stopped (SIGSTOP) from 22:35 to 00:15 while the trial above
ran, so no stage started in that time. The trial's sign-off run, its
corner-repair session and bench-free probes shared the machine.

Every stage log up to 5_6_repair equals run 22's but for 4_2_repair, whose
mirroring step flipped 19,388 cells against 19,385 (HPWL 217,761.8 against
217,761.4 um). The 5_2_route logs are equal again, and the last round's
log and the final DEF equal the trial's byte for byte.

==============  ========  ===================================================
Stage           Seconds   Result
==============  ========  ===================================================
5_1_grt         1,208     no overflow
5_2_trunks      1,948     24 trunk nets over the allowance
5_2_route       2,198     +27.0 ps setup at SS, +11.0 ps hold at FF
5_3_eco         1,474     28 misses; route clean
5_4_eco         1,224     route clean
5_5_eco         1,385     test-control misses repaired
5_6_keepout     2,429     8 violations left in 5 nets
5_6_repair      1,216     0 violations
5_7_eco         1,442     9 scan flops sized up, 10 buffers; route clean
6_finish        146       +21.9 ps setup at SS, +11.1 ps hold at FF
==============  ========  ===================================================

The stage time records add up to 16,206 s from synthesis to the views.

5 Sign-off
==========

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
   PASS  electrical   13 of 13 items passed, 166 s
   FAIL  routing      5 of 6 items passed, 962 s
           fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt:
           clknet_0_u_tx_path/stage_clk and net22970 at 88.351 11.364 um
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL harq_engine (not signed off): 26 passed; failed: routing, rebuilt;
   not applicable: lock, frozen, antenna, levels, faults, record

The transition miss of run 22 is gone. The worst pin at SS is
u_tx_path/stage_data[5]$_DFF_P_/D at 57.0 ps in both modes, 40.1 ps at TT
and 37.6 ps at FF. The routing fault is the one of the trial. The rebuilt
check compared run 22's views, which views/ held until 973c9f9 committed
run 23's.

6 Figures
=========

The following table gives run 23's figures against run 22's.

====================================  ====================  =====================
Figure                                Run 22                Run 23
====================================  ====================  =====================
Setup at SS, func                     +21.6 ps              +21.7 ps
Hold at FF                            +10.6 ps              +11.1 ps
Data transition at SS                 6 over, 67.2 ps       0 over, 57.0 ps
Routing faults (sign-off)             0                     1 corner spacing, M4
Die area                              13,250.6 um2          13,250.6 um2
Cells after synthesis                 34,016                34,016
Cell area, wire length                6,544.8 um2,          6,544.0 um2,
                                      247,925 um            248,064 um
Power, test=workload at TT            59.57 mW              59.57 mW
IR drop, VDD and VSS                  1.88%, 2.93%          1.88%, 2.93%
core_clk at SS: insertion, skew,      288, 56, 29 ps        288, 56, 29 ps
pin slew
Trunk nets off M6/M7                  24 of 324             24 of 324
====================================  ====================  =====================

7 Own checks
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
clock-check apb_clk     SS 143/16/22 ps, TT 110/11/16 ps, FF 94/9/13 ps     PASS
layer-report            24 of 324 trunk nets off M6/M7 beyond allowance,    FAIL
                        stubs 1.31 um per pin against 1.00
slvt-share              12.05% of 54,074 logic cells                        PASS
outline-check           95.580 x 124.200 um, ratio 1.2994, starting         PASS
                        utilization 52.54% (52 +-2)
======================  ==================================================  ======

`make timing-report` on run 23's build after the make gave setup +21.7 ps
at SS and hold +11.1 ps at FF in func, +597.9 ps and +11.1 ps in shift
(runs/23_timing_report.rst). The layer report's excerpt is
runs/23_layer_report.rst, and its 24 nets are those of run 22.

8 What is left
==============

The corner-spacing fault between clknet_0_u_tx_path/stage_clk and
net22970 is open, and the block is not signed off. A repair must run in a
stage of its own after the last round, in a new session, since the second
route of the trial's session stopped with DRT-1231. It was not tried in a
new session. The layer report's item stays in signoff/pending. A single
make at one commit from an empty build/ was not run for this layout.

`signoff run signoff/harq_engine.toml --release` on run 23's build at
973c9f9, in its own --out, gave "SIGNOFF FAIL harq_engine (not signed
off): 28 passed; failed: routing", with the rebuilt and record checks
passing on the committed views and runs/signoff.csv.
