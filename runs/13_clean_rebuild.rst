.. ======================================================================
.. 13_clean_rebuild.rst : clean-checkout rebuild and fixed-trunk trials
.. ======================================================================

=============================================
Run 13: clean-checkout rebuild of release 1.1
=============================================

Run 13 rebuilt harq_engine from a clean clone of commit 406a686 with an
empty build/, by `make signoff SIGNOFF_ARGS=--record` with an empty HOME.
Its flow is that of release 1.1 (c51e6a7), since the commits between
change only documents. This record also holds the trials of a last router
pass with the clock trunks held as FIXED wire, which ran beside it on run
12's ECO database.

1 The run
=========

The run started at 20:08 UTC. At 21:31 the kernel's out-of-memory killer
ended the router of stage 5_3_eco, while two trial router runs (section 2)
shared the machine's 47 GB with it:

.. code-block:: text

   Out of memory: Killed process 896 (openroad.bin) total-vm:19554672kB, anon-rss:18320896kB

make was started again in the same checkout and build at 21:33, and only
5_3_eco was redone; no earlier stage reran, since none of their inputs
had changed. make was also held for about three minutes between 5_5_eco
and 5_6_repair. Neither event can change a result, because each stage
reads only the saved database of the one before it. The sign-off run
ended at 22:54 with SIGNOFF PASS, and the own checks at 23:01. Trial
runs at 3 to 12 threads shared the cores throughout, so the stage times
below are longer than on an idle machine.

Every stage log from the synthesis to 5_6_repair equals run 12's, apart
from times and memory and one rounded figure of detailed placement
(HPWL 213441.7 u against 213441.5 u in 4_2_repair and 4_3_shift), and the
synthesized netlist differs only in the checkout's path in its source
attributes. The
router violations by iteration are the same, the hand-off views equal the
committed ones byte for byte, and runs/signoff.csv was written again
unchanged.

==============  ==========  ===============================================
Stage           Time        Router violations by iteration
==============  ==========  ===============================================
5_2_trunks      726 s       201, 9, 3, 1, 1, 0
5_2_route       1,513 s     as run 12, ending at 0
5_3_eco         785 s       as run 12 (the rerun after the kill)
5_4_eco         709 s       as run 12
5_5_eco         613 s       as run 12
5_6_repair      1,685 s     942, 943, 943, 105, 42, 0
==============  ==========  ===============================================

The stage times add up to 8,037 s.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harq_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The figures of run 13 are those of run 12:

======================================  ======================================
Figure                                  Run 13
======================================  ======================================
Setup at SS, func                       +14.2 ps (+132.4 ps at TT)
Hold, worst corner                      +9.7 ps at FF, +20.6 ps at TT
Worst data transition                   53.8 ps at SS
IR drop, VDD and VSS                    1.671%, 2.925%
Power, test=workload at TT              59.49 mW
Cell area, wire length                  6,524.3 um2, 242,959 um
core_clk insertion, skew, pin slew      303 ps, 72 ps, 29 ps at SS
SLVT share                              11.90% of 54,412 logic cells
Scan                                    16 chains, 5,252 flops, all pass
Four-state                              0 of 9 control outputs unknown
Trunk nets off M6/M7                    82 of 328, worst 4.97 um a pin
======================================  ======================================

Every own check passed but the layer report (82 of 328 trunk nets over
the allowance, as in run 12), so `make signoff` ended with an error.

2 Trials: the trunks as FIXED wire in the last pass
===================================================

The last router pass (5_6_repair) moves 57 trunk nets off M6 and M7
(25 over the allowance before it, 82 after). These trials looked for a
last pass that keeps the trunks as routed. Each read run 12's ECO
database (5_5_eco.odb, which equals run 13's) and ran by hand.

2.1 Method
----------

The router never rips up a net whose wire is FIXED, and still checks the
other nets against it. The database has no call that changes a wire's
type, so the trial scripts decode each trunk wire and encode it again op
for op as FIXED. The op streams before and after were compared, and a
broken copy of the encoder that drops rectangle ops failed that compare
on net apb_clk, as it must.

2.2 Results
-----------

The following table gives each trial with its router result and what
sign-off's routing and DRC checks found on it.

===  ================================================  ===================  ==========  ===============================
#    Last pass                                         Router               Trunks off  Sign-off on the layout
===  ================================================  ===================  ==========  ===============================
A    trunks FIXED, every other net as routed           57, 57, 57, 0        25          routing: 15 corner-spacing
                                                       (1,818 s, 6                      misses; DRC: 3 M3.S.6 in 36 of
                                                       threads)                         154 windows; setup +13.1 ps,
                                                                                        hold +10.6 ps, slew, LVS pass
B    after A, every net as routed                      885 at the first     \-          not run (stopped)
                                                       iteration
C    after A, every net as routed, trunk NDR dropped   0, no net moved      25          as A, since no net moved
D    after A, trunks FIXED, NDR dropped, the 4,120     7,540, 254, 140, 9,  25          routing, DRC, LVS, slack and
     nets within 0.1 um of trunk wire on M2 to M5      0 (2,091 s, 3                    electrical pass; setup
     rerouted                                          threads)                         +14.3 ps, hold +10.2 ps
===  ================================================  ===================  ==========  ===============================

Trial A keeps every trunk as routed. The router's first check found
end-of-line, end-of-line keep-out and spacing misses on M2, M4 and M5
beside the trunks, which it repaired by moving the other nets. Sign-off
still found corner-spacing misses beside trunk via stacks, which the
router had not reported. The router's corner-spacing check passes over a
pair of shapes when neither belongs to a net that its worker is
rerouting, so a miss between a FIXED trunk and an untouched net, or a
macro pin, is never found.

The first pass of trial B shows what the present last pass repairs. The
tree builder gave the 149 upper trunk nets a rule of doubled spacing
(CTS_NDR_*), and the trunks were held as special wire, which carries no
rule, so the other nets were routed at the LEF's spacing beside them. The
router finds 885 such spacing misses on M1 to M7 once the trunks are plain
routed nets, and rips up trunk and neighbour alike to repair them. That is
how run 12 and run 13 reach 82 trunk nets off M6 and M7. Sign-off holds
every net to the LEF's spacing, and not to the tree's rule.

With the rule dropped (trial C), the router finds nothing to repair, and
the misses of trial A stand.

2.3 Trial D
-----------

Trial D reroutes, around the FIXED trunks, every net that comes within
0.1 um of trunk wire on M2 to M5, so that the router checks each of them
against the trunks. The layout was carried through the flow's finish and
GDS stages on a copy of run 12's build, and sign-off's routing, DRC, LVS,
slack and electrical checks were run on it in an output folder of their
own.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 104 s
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  slack        39 of 39 items passed, 111 s
   PASS  drc          3 of 3 items passed, 236 s
   PASS  routing      6 of 6 items passed, 295 s
   figures: wire_length_um=2.4282e+05 period_ns=1 setup_slack_ns=0.014345 hold_slack_ns=0.010177

A second DRC run with `--seed 2`, which draws another 36 windows, passed
as well. The layer report on that layout found 25 of 328 trunk nets over
the allowance, worst 1.34 um a pin, which are the nets that the trunk pass
left over it. The flow took trial D as its last stage (commit a3140f3),
and run 14 ran that flow. Its routing check found three corner-spacing
misses beside trunks, so the flow went back to the last pass of release
1.1 (commit ca8bf84, runs/14_fixed_trunks.rst).

3 What is left
==============

- Run 13 is the flow of release 1.1, with 82 of 328 trunk nets over the
  allowance. The trial scripts of section 2 are not part of the
  repository. Trial D's method was stage 5_6_repair at commit a3140f3
  only.
- The DRC of sign-off samples 36 of the die's 154 windows.
