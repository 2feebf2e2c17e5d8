.. ======================================================================
.. 08_closure_trials.rst : closure trials on the tree of run 07
.. ======================================================================

=============================
Run 08: closure trials
=============================

Run 08 holds the trials that closed the misses of run 07. Each trial starts
from the clock tree of run 07 (4_cts.odb), which a clean checkout of
d01e462 rebuilt byte for byte (the rehearsal below). The trials ran the
stage scripts by hand into build/flow_t1 to build/flow_t3, and the
rehearsal ran `make signoff` in a clean clone.

1 Hold repaired on a route that detailed routing did not get
=============================================================

In run 07 the global-route stage repaired hold to +15.0 ps at FF, and its
last report read -13.6 ps on about 700 endpoints, almost all scan inputs
between replay FIFO entries. The legalizer after each repair moved clock
buffers and registers, the incremental route gave their nets signal
layers, and the repair timed that tree. A full route after the repair
then put the trunks back on M6 and M7 and changed the skew between gated
branches. The worst path had 60 ps between the launch and capture clocks
of neighbouring FIFO entries, 39 ps of it in one detoured clone buffer
net (section 2).

.. code-block:: text

   timing: func global route repaired fast setup wns    183.6 tns        0.0 hold wns   -13.6 tns  -1000.8
   timing: func routed              fast setup wns    183.8 tns        0.0 hold wns   -13.8 tns  -1079.9

Every repair is now legalized with all unchanged cells locked
(legalize_repair in flow/repair.tcl), so the incremental route changes
only the nets of new and resized cells, and the full route after the
repairs is gone. The first trial (build/flow_t1) stopped after its second
incremental route with a Tcl error in the session ('wrong # args' at line
108 of route.tcl, in the trunk guide lift) and left no database. The same
code ran clean in the next trial, and the error was not looked into
further.

2 Detours round the east macro column
=====================================

M6 and M7 are the only layers over the macros, which block M1 to M4, and
the straps take 32% of them. With the global route's 25% reserve on top,
two clock trunk nets and most of the worst data nets went round the east
macro column instead of over it. clknet_clone_1 had 125 um of guide for
20 um of pin spread and gave the 75.5 ps clock-pin transition at
clkbuf_clone_3/A. net12211, a BUFx3 at x = 67 um feeding five FIFO flops at
x = 94 um, was routed on 142 um of M2 to M4 and gave the worst data
transition, 264 ps. A probe of run 07's 43 nets over 60 ps at SS found 19
driven by repair buffers (most across the column), 11 by hold buffers at
the macro inputs, 1 clock net and 12 others.

The reserve on M6 and M7 is now 10%. On the trial build/flow_t2 no clock
net has guides over twice its pin spread plus 10 um (run 07 had two), and
the total wire fell from 327,920 um to 319,775 um.

3 The ECO
=========

eco.tcl replaces the full reroute of run 07. It reads the extraction of a
session of its own (extract.tcl), repairs slew, setup and hold, locks every
unchanged cell while the new and resized cells are legalized, keeps one
site clear on each side of those cells, drops the wires of the nets whose
pins changed or moved, and routes them incrementally. In the rehearsal it
added 238 cells, rerouted 471 nets and ended with 0 violations in 24.6
minutes, with no DRT-1231.

Of those cells, 216 were hold buffers that took 215 endpoints from their
routed slack (+10.6 ps at worst) back to the 15 ps margin of global
route. The ECO now keeps only the 6 ps allowance for flat timing at the
SoC level (specification, section 9.2), so on this route it repairs the 18
slew nets alone.

4 Results
=========

The following table compares run 07 with the trial and the rehearsal. The
routed figures are from the flow's extraction, which is the same as
sign-off's.

==========================================  ===============  ===============================
Figure                                      Run 07           Trial build/flow_t2, rehearsal
==========================================  ===============  ===============================
Setup at SS, global route before repair     -10.2 ps         -10.5 ps
Hold at FF, global route before repair      -13.6 ps         +11.9 ps
Slew repair at global route                 1,962 buffers    1,740 buffers
Hold buffers at global route                269              170
Setup / hold at global route, repaired      +10.8 / -13.6    +11.1 / +15.0 ps
Routed setup at SS, before the ECO          +16.1 ps         +22.9 ps
Routed hold at FF, before the ECO           -13.8 ps         +10.6 ps
Data pins over 60 ps at SS, before the ECO  not counted      29 pins on 3 nets, worst 73.9 ps
Slew nets repaired by the ECO (margin 10%)  31               18
Clock-pin transition at SS, routed          75.5 ps          28.5 ps
Clock insertion / skew at SS, routed        299 / 68 ps      300 / 70 ps
Trunk nets off M6/M7, routed                66 of 328        66 of 328
ECO                                         1,414 buffers,   238 cells, 471 nets rerouted
                                            full reroute     (216 of them hold buffers)
==========================================  ===============  ===============================

The clock figures of the trial are from the project's clock check at SS in
the func mode on the route before the ECO. The other corners and the shift
mode were not run on the trial.

5 Clock trunk layers
====================

The layer report on the trial's route still finds 66 of 328 trunk nets
with wire off M6 and M7. Their guides are on M6 and M7, with the via stack
in each pin's gcell, but the detailed router does not keep to the guides'
layers.

- In 35 nets most of the off-layer wire is on M4 or M5, in the direction of
  M6 or M7, where a strap covers the guide's gcell column. clknet_clone_117
  has its M7 guide at x = 85.5 to 86.1 um under the M7 strap at x = 85.7 um
  and runs 10.7 um on M5 beside it.
- In 22 nets with pins a few um apart no wire is on M6 or M7 at all. The
  router joins the pins on M2 and M3, outside the guides, rather than
  stack five vias at each pin.
- 9 nets leave mostly M2 and M3 stubs over the allowance.

Three fixes were tried: the guides of the trunks into clock gates lifted
at global route (run 04), every other trunk's guides lifted before
detailed routing (run 07), and the larger M6 and M7 capacity of section 2
(this run). None changed the count. A fourth trial (build/flow_t3) widens
every trunk guide on M6 and M7 by one gcell on each side across its
direction, so that the router can step past a strap, and its result is
given below. The router has no per-net layer control, so the short nets
would need their trunks routed by a script of the project's own.
