.. ======================================================================
.. 12_trunk_route.rst : clock trunks routed alone on M6 and M7
.. ======================================================================

====================================
Run 12: clock trunks routed alone
====================================

Run 10 signed off with 107 of 328 clock trunk nets keeping wire off M6
and M7 (runs/10_layer_report.rst). Run 08 had found the cause: the detailed
router takes the guides as a hint and has no layer range for a single
net, so with every net routed at once it joins close pins on M2 and M3 and
steps down to M4 or M5 beside the straps, however the guides are lifted.
This record holds the trials of a trunk pass of its own, and run 12, the
flow with that pass.

1 Trials of the trunk pass
==========================

Each trial read run 10's global route (5_1_grt.odb, the same database
that the flow rebuilds from a clean checkout), lifted the trunk guides as
the flow does, took every other net out of the router's sight and routed
the 328 trunk nets alone. The trials ran by hand at 4 to 12 router
threads, so their counts are not repeatable to the net. "Off" is the
count of the project's layer report (scripts/layer_report.tcl) on the
trial's database. A trial that stopped at a standing count of violations
was ended by hand and has no layer count.

===  ===========================================================  =================================  ==========
#    Set-up of the trunk pass                                     Router                             Off
===  ===========================================================  =================================  ==========
1    signal layers M6 and M7 only                                 stopped, DRT-0255: no path from    \-
                                                                  pins to M6
2    M2 to M7, no obstruction                                     0 violations                       65 of 328
3    M2 to M5 blocked outside a window of 0.4 um round each pin   16 after 5 iterations, M5          \-
                                                                  spacing to the obstructions
4    windows of 0.6 um                                            0 violations                       41 of 328
5    windows of 0.3 um, obstructions at minimum width             52 after 5 iterations, M6          \-
                                                                  spacing to the VDD/VSS straps
6    windows of 0.45 um, obstructions at minimum width            0 violations                       25 of 328
7    0.25 um along each layer's direction, 0.5 um across          70 after 4 iterations              \-
8    0.3 um along, 0.6 um across                                  45 after 5 iterations, mostly M6   \-
                                                                  spacing to the straps
9    trial 6, then its 25 off nets again in 0.25/0.5 um windows   13 after 6 iterations, M6          \-
     with the other trunks held                                   spacing to the straps
10   0.45 um, windows cut back to 0.1 um apart wherever they met  1,359 after the first iteration    \-
11   0.45 um, cut back only between pins of one net               11 after 5 iterations, M2 shorts   \-
                                                                  where a cut reached into a pin
===  ===========================================================  =================================  ==========

What the trials showed:

- The router cannot reach a pin through M2 to M5 when those layers are
  not routing layers (trial 1), and left to itself it still puts 65 trunk
  nets below M6 (trial 2). Obstructions on M2 to M5 with a window round
  each trunk pin are the only control that moved the count.
- The router keeps the spacing of wide metal from a large obstruction, so
  at 0.4 um it could not fit the via stack beside it (trial 3). With the
  obstructions at each layer's minimum width (the LEF's DESIGNRULEWIDTH,
  setEffectiveWidth in the database), 0.45 um was enough (trial 6).
- The M6 straps stand in VDD/VSS pairs 0.67 um across. A pin under a pair
  must step clear of it on M5, which windows of 0.3 um (trial 5) and
  windows short along M5 (trials 7 to 9) do not allow.
- In trial 6, 25 nets still broke the layer report's allowance, almost all
  by a longest segment of 1.04 to 1.7 um, on nets whose pins stand a
  micron or so apart: their windows merged into a channel on M2 to M5.
  Cutting back every meeting pair of windows left slivers that the router
  could not use (trial 10). Cutting only between pins of one net worked
  but for a few cuts that reached into a pin (trial 11). The flow cuts
  between pins of one net and never into a pin's box.

The hold of the routed trunks was tried on trial 2's database. With the
trunk nets special, their pins disconnected and their wires copied into
special wire, the router routed the other 54,929 nets with 0 violations
in 24 minutes, but dropped the regular wire of all 328 held nets when it
wrote its result. The flow therefore detaches each held net's wire while
the router runs and attaches it again after. A trial on trial 2's
database with one other net routed kept the trunk wire to the unit
(72,075 database units before and after).

2 The flow
==========

flow/trunk_route.tcl holds the procedures, flow/route_trunks.tcl is the
new stage 5_2_trunks, and flow/detail_route.tcl (5_2_route), flow/eco.tcl
(5_3_eco, 5_4_eco) and flow/eco_test_controls.tcl (5_5_eco) hold the
trunks while they route. Specification 9.1 states the method.

- 5_2_trunks: the trunk nets alone in windows of 0.45 um (the set-up of
  trial 6), at most 16 router iterations. A trunk pass that ends with
  violations stops the flow, since the router cannot mend a held net.
- 5_2_route: every other net, with the trunks held.
- Each ECO round holds every trunk net whose pins did not change. A
  changed trunk net would be routed with the other nets and named in the
  log.

The first attempt of run 12 (commit 65b71f7) cut the windows back to
0.1 um apart between pins of one net, never into a pin, and fell back to
uncut windows if that pass ended with violations. Its trunk pass stood at
233, 19, 13, 8, 8, 7 and 7 violations after its first seven router
iterations, at about four minutes an iteration, and was stopped. The
flow now runs the uncut set-up alone (commit 34dbf56). Its nets whose
pins stand a micron or so apart can still join below M6, as in trial 6.

3 Run 12
========

Run 12 is `make signoff SIGNOFF_ARGS=--record` in a clean clone, on a copy
of run 10's build: the stages up to the global route were taken over
through their content stamps (no input of theirs changed), and every stage
from 5_2_trunks on ran anew at 12 router threads.

3.1 First layout (commit 34dbf56)
---------------------------------

=============  ========  ====================================================
Stage          Time      Router violations by iteration
=============  ========  ====================================================
5_2_trunks     782 s     201, 9, 3, 1, 1, 0
5_2_route      1,207 s   12,553, 2,225, 1,613, 66, 6, 3, 3, 0
5_3_eco        718 s     243, 23, 10, 0 (22 new or resized cells, 41 nets)
5_4_eco        829 s     46, 4, 6, 0 (6 cells, 10 nets)
5_5_eco        \-        5 cells, 7 nets (the test-control round)
=============  ========  ====================================================

The flow's own timing on each extraction, func mode, with the long-life
derates:

.. code-block:: text

   timing: func 5_2_route           slow setup wns     23.9 tns        0.0 hold wns    35.0 tns      0.0
   timing: func 5_2_route           fast setup wns    187.6 tns        0.0 hold wns    11.1 tns      0.0
   timing: func 5_3_eco             slow setup wns     -7.9 tns      -14.4 hold wns    35.6 tns      0.0
   timing: func 5_4_eco             slow setup wns     13.0 tns        0.0 hold wns    35.4 tns      0.0
   timing: func 5_4_eco             fast setup wns    187.5 tns        0.0 hold wns    10.8 tns      0.0

The trunk pass left the same 25 trunk nets over the allowance as trial 6,
and the ECO rounds kept all 328 trunks as routed: the layer report on
5_4_eco.odb found the same 25 nets (worst segment 2.13 um, worst 1.34 um a
pin), against 107 in run 10. 12 of them have no wire on M6 or M7; all of
their off-layer wire lies inside the windows of their pins.

Sign-off of that layout failed on two checks. Its routing check found 98
misses (corner spacing on M2 to M5, end-of-line keep-out and spacing on
M2, M4 and M5, and metal spacing on M4 and M5), each between a trunk net
and a signal net, and its DRC 16 in the 36 windows that it sampled (M3.S.6,
M4.S.2, M5.S.2), each beside a trunk's via stack. The router had reported
none: it does not judge those rules against special wire, so the signal
nets were routed too close to the held trunks. The rebuilt check failed
too, since the Liberty views differ from those of release 1.0.

3.2 Repair pass (commit eb340a2)
--------------------------------

flow/drc_repair.tcl (stage 5_6_repair) routes once more after the last
ECO round with every net plain, so that the router's own check sees the
trunks as well. It took 1,736 s, and its violations by iteration were 942,
943, 943, 105, 42 and 0. It reroutes trunk wire as well as signal wire,
with no layer control: the layer report on its database finds 82 of 328
trunk nets over the allowance (18 of them with no wire on M6 or M7,
longest off-layer segment 12.09 um, worst 4.97 um a pin), against 25
before it and 107 in run 10.

3.3 Sign-off of run 12
----------------------

The make signoff of run 12 on the repaired layout ended as follows. The
rebuilt check compared the committed abstract of release 1.0 with run
12's views, whose Liberty tables differ (1,260 to 1,437 entries a view);
every other check passed.

.. code-block:: text

   FAIL  rebuilt      1 of 4 items passed, 2 s
   PASS  drc          3 of 3 items passed, 448 s
   PASS  routing      6 of 6 items passed, 464 s
   SIGNOFF FAIL harq_engine (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

===========================================  ========================  ========================
Figure                                       Run 10                    Run 12
===========================================  ========================  ========================
Setup at SS, func                            +17.5 ps                  +14.2 ps
Setup at TT, func                            +131.6 ps                 +132.4 ps
Hold at FF, func and shift                   +10.5 ps                  +9.7 ps
Hold at TT                                   +19.9 ps                  +20.6 ps
Worst data transition, SS                    54.0 ps                   53.8 ps
IR drop, VDD and VSS                         1.67%, 2.92%              1.67%, 2.93%
Power, test=workload at TT                   59.49 mW                  59.49 mW
Cell area                                    6,524.2 um2               6,524.3 um2
Wire length                                  242,840 um                242,959 um
core_clk insertion and skew, SS              300 ps, 70 ps             303 ps, 72 ps
Clock-pin transition, worst                  29 ps                     29 ps
Trunk nets off M6/M7 (layer report)          107 of 328                82 of 328
===========================================  ========================  ========================

Run 12's views were then committed (c51e6a7), and `signoff run
signoff/harq_engine.toml --release` at that commit on run 12's build, in
an output folder of its own, ended as follows.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS harq_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

4 What is left
==============

- 82 trunk nets break the layer rule after the repair pass, 25 after the
  trunk pass. The repair pass is needed because the router does not judge
  corner and end-of-line spacing against held wire; it reroutes trunk wire
  with no layer control. A repair that keeps the trunks where they are
  (signal nets near each miss ripped up and routed again with the trunks
  held, then checked with none held) was not tried.
- The 25 nets of the trunk pass have pins about a micron apart, whose
  windows merge below M6. Windows cut back between such pins stood at a
  few violations in trial 11 and in the first attempt of run 12.
