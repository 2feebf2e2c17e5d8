.. ======================================================================
.. 10_release.rst : runs 09 and 10, the release of harq_engine 1.0
.. ======================================================================

=====================================
Runs 09 and 10: release 1.0
=====================================

Run 09 is `make signoff SIGNOFF_ARGS=--record` in a clean clone of
0b91290 with an empty build/. Run 10 is the release run. It is `make
signoff SIGNOFF_ARGS=--record` in a clone of 0c7fb33, which adds the
test-control ECO round, on a copy of run 09's build up to its second ECO
round. No input of those stages differs between the two commits, so their
content stamps held and run 10 redid the extraction of the second round,
the test-control round, the final database, the GDS, the views, sign-off
and the own checks. Before its sign-off step the clone was moved to
873dc62, which only removes the pending rows that run 09 had closed. Every
stage ran at the pinned thread counts (8, 4 and 12).

1 Rebuild from a clean checkout
===============================

Run 09 rebuilt run 07's placement (3_place.odb) and clock tree
(4_cts.odb) byte for byte. Its synthesized netlist differs from run 07's
only in the source paths of its attributes. Global route, detailed route
and the ECO then gave the figures of the trial build/flow_t2 of run 08,
whose stage scripts they share.

2 The ECO rounds
================

The following lines are from the logs of run 09 (rounds 1 and 2) and
run 10 (the test-control round).

.. code-block:: text

   timing: func 5_2_route           slow setup wns     22.9 tns        0.0 hold wns    34.2 tns      0.0
   timing: func 5_2_route           fast setup wns    186.5 tns        0.0 hold wns    10.6 tns      0.0
   eco: 22 new or resized cells
   eco: 40 nets changed, their wires dropped
   timing: func 5_3_eco             slow setup wns    -10.5 tns      -19.9 hold wns    34.1 tns      0.0
   eco: 4 new or resized cells
   eco: 7 nets changed, their wires dropped
   timing: func 5_4_eco             slow setup wns     17.5 tns        0.0 hold wns    34.3 tns      0.0
   eco_test_controls: 2 slew or capacitance violations with the test controls free
   eco_test_controls: 5 new or resized cells

The first round buffered the 18 slew nets and cost the soft-buffer read
enable 33 ps of setup once the new buffers were routed. The second round
timed the route and resized 4 cells, and the test-control round buffered
the scan_en net of the two clock gates. Each round's detailed route ended
with 0 violations and no DRT-1231. The rounds took 1,433 s, 1,395 s and
1,654 s.

3 Sign-off
==========

Run 09 ended SIGNOFF FAIL: slack failed only on the pending row that it
had closed, and electrical on the two SE pins (64.2 and 63.6 ps at SS).
Run 10 ended as follows.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 107 s
   PASS  slack        39 of 39 items passed, 109 s
   PASS  drc          3 of 3 items passed, 387 s
   SIGNOFF PASS harq_engine: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The following table gives the main figures of run 10 against run 07.

==========================================  ========================  ========================
Figure                                      Run 07                    Run 10
==========================================  ========================  ========================
Setup slack, func, SS                       -18.2 ps (2 endpoints)    +17.5 ps
Setup slack, func, TT                       not recorded              +131.6 ps
Hold slack, func, FF / TT                   +11.1 ps / not recorded   +10.5 ps / +19.9 ps
Data transition at SS                       107 pins over 60 ps       0 over, worst 54.0 ps
Router violations, DRC, LVS                 0, clean, clean           0, clean, clean
IR drop, VDD / VSS                          1.69% / 2.93%             1.67% / 2.92%
Power, test=workload at TT                  59.7 mW                   59.5 mW (49.3 mW macros)
Placed cells (logic, without fill)          56,136 with fill          54,410
Cell area, utilization                      6,657.3 um2, 72.9%        6,524.2 um2, 71.8%
Wire                                        263,823 um                242,840 um, 489,109 vias
ECO cells                                   1,414 and a full reroute  31 in three rounds
==========================================  ========================  ========================

Sign-off's rebuilt check was not applicable in run 10, because the
abstract was committed from its build afterwards (ac22060). `signoff run
signoff/harq_engine.toml --release` at ac22060 on run 10's build, in an
output folder of its own, then ended as follows.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS harq_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

4 Own checks
============

The following table gives the project's own checks on run 10 (`make -k
checks` at the end of `make signoff`).

=====================  ==============================================================  ======
Check                  Run 10                                                          Result
=====================  ==============================================================  ======
Scan shift             16 chains, 5,252 flops, 273 to 332 each, 0 failing              pass
Four-state             0 of 9 control outputs unknown on the RTL and on the netlist    pass
Clock tree, core_clk   insertion 300 / 239 / 207 ps, skew 70 / 59 / 54 ps, worst pin   pass
                       slew 29 / 25 / 25 ps at SS / TT / FF, func and shift alike
Clock tree, apb_clk    insertion 143 / 111 / 95 ps, skew 16 / 11 / 9 ps                pass
Trunk layers           107 of 328 trunk nets off M6/M7, worst 11.7 um                  fail
SLVT share             11.90% of 54,410 logic cells                                    pass
Outline                core 95.580 x 124.200 um (1.2994), utilization 52.00%           pass
=====================  ==============================================================  ======

The trunk count rose from 66 on the route before the ECO to 107, because
each ECO round's detailed route also moves untouched trunks that sit beside
changed nets. Of the 107, 31 run wholly on M2 to M5 between pins a few um
apart and 63 drop mostly to M4 or M5 beside a strap
(runs/10_layer_report.rst, generated). The row stays in signoff/pending.

5 Not done
==========

- Run 10 is not itself a run from an empty build/. Its stages up to the
  second ECO round are run 09's, reused through their content stamps.
- The widened-guide trial of the trunk layers (build/flow_t3, run 08) was
  stopped in its fourth detailed-route iteration to free memory for run
  09, and gave no result.
- The flow's own electrical count in the ECO rounds includes the fanout
  limit of 24, which sign-off does not judge. Some clock leaf buffers
  drive 25 pins, so every round finds misses to repair and runs its route.
