.. ======================================================================
.. 15_shift_and_keepouts.rst : shift timing, trunk keep-outs, test items
.. ======================================================================

====================================================
Run 15: shift timing, trunk keep-outs and test items
====================================================

Run 15 holds the work of release 1.2 that was judged on run 12's layout
and ECO database before the clean-checkout run of release 1.2 (run 16).
It covers the shift section of the timing report, the last router stage
with keep-outs round the fixed trunks, the trunk nets that the trunk pass
leaves over the allowance, and two test items.

1 Shift timing in the timing report
===================================

The timing report's shift section as constrained clocked no gated
register and counted 6,312 unconstrained endpoints at each corner (run
12's excerpt). A netlist of one ICGx1_ASAP7_75t_L driving one
DFFHQNx1_ASAP7_75t_L, timed with OpenSTA 3.1.0 on the kit's SS Liberty,
shows the cause. With SE free the flop is timed (slack 985.46 ps at a 1 ns
period), and with SE or ENA cased to 1 the timer reports "No paths
found". report_disabled_edges then lists the gate's CLK to GCLK arc that
has no 'when' condition, the only one that carries the rise, as disabled
by the constant:

.. code-block:: text

   g CLK GCLK constant SE=1
   g CLK GCLK when: !ENA*!SE constant SE=1

A copy of the Liberty without 'when' and 'sdf_cond' in the GCLK timing
groups times the flop with SE or ENA cased, at the same slack. The
long-life set-up now writes such a copy of each sequential Liberty of the
kit at build time (flow/longlife/icg_liberty.tcl, specification section
7.2). It stops, and writes nothing, when a clock gate's conditions are not
the two that it expects, which its selftest shows on a kit copy with one
condition changed. The timing report and the clock-tree check read the
copy and keep scan_en cased in shift. The report's section with scan_en
free is dropped, and cts_shift.tcl no longer reports shift with scan_en
cased on the kit's Liberty.

The following table gives the report on run 12's final layout before and
after (`make timing-report`, FLOW_DIR of run 12's build). The func
sessions are unchanged apart from the Liberty line.

=======================  ===============================  ===============
Figure                   Before                           After
=======================  ===============================  ===============
Shift check_setup        6,312 unconstrained endpoints    clean
Shift setup at SS        +790.8 ps (gated flops untimed)  +595.9 ps
Shift setup at TT        +853.3 ps                        +718.2 ps
Shift hold at TT         +22.6 ps                         +20.6 ps
Shift hold at FF         +13.0 ps                         +9.7 ps
Func setup SS, hold FF   +14.2 ps, +9.7 ps                +14.2 ps, +9.7 ps
=======================  ===============================  ===============

On the same build, the release-bar sign-off at f527e69 (runs table, row
13b_release) gave shift setup of +595.9 ps at SS and +718.2 ps at TT, and
shift hold of +20.6 ps at TT and +9.7 ps at FF, so the report now gives
sign-off's figures.

2 Keep-outs round the fixed trunks
==================================

Runs 12 to 14 found that the last router pass moves trunks, because it
routes with no net held and restores the tree's doubled-spacing rule, and
that with the trunks held as FIXED wire the router misses corner-spacing
faults between a trunk and a net that it reroutes beside it (runs/14
record). The fourth method kept the trunks FIXED in the last stage and
gave the router obstructions that hold the other nets clear of each trunk
shape on M2 to M5, sized from the corner rule. It routed every net within
0.1 um of trunk wire again round them, removed them, and routed once more
without them, which had to end clean with no trunk moved. Each trial ran
at 12 router threads on run 12's ECO database (5_5_eco), as the flow
would.

==========================  ==============  ==============================  ==============================
Trial                       Keep-outs       Pass with keep-outs             Pass without keep-outs
==========================  ==============  ==============================  ==============================
15a, commit 67d7bef         M2, M3 14 nm;   8,713 to 4 violations in 58     8 violations from the first
                            M4, M5 24 nm    iterations, 0 trunks moved      iteration on, stopped after 11
15b, commit c98261f         M2, M3 8 nm;    8,695 to 5 violations in 55     26, then 9 to 24 for 54
                            M4, M5 24 nm    iterations, 0 trunks moved      iterations, stopped
==========================  ==============  ==============================  ==============================

Both keep-out passes kept all 328 trunks as routed, 25 of them over the
layer report's allowance. The faults left with the keep-outs stand at two
trunk stubs, where pins of other nets lie so close to the stub that no
access to them clears its keep-out:

.. code-block:: text

   violation type: Short
   	srcs: obstruction:  net:net18156
   	bbox = (85.9270, 123.3000) - (85.9640, 123.3180) on Layer M2
   violation type: Short
   	srcs: obstruction:  net:u_rx_datapath/u_rx_ingress/g_map_word\[2\].u_word_gate/gate_enable
   	bbox = (85.8550, 123.2280) - (85.9010, 123.2460) on Layer M2
   violation type: Lef58EolKeepOut
   	srcs: net:u_rx_datapath/u_llr_weight/net12822 net:u_rx_datapath/u_llr_weight/net11529
   	bbox = (5.8190, 69.3000) - (5.8450, 69.3180) on Layer M2

The first is beside the CLK pin of a clock gate of the ingress map
(trunk clknet_leaf_10_core_clk) and its own enable pin, the second beside
the root buffer of ingress_clk, where run 14's routing check found a
corner-spacing miss too. Trial 15b routed the four nets named in these
faults afresh in the pass without keep-outs, but that pass did not end
clean either. With the trunks fixed the router could not repair the
faults that were left, and the stage stops on them, so neither trial gave
a layout for sign-off. The flow went back to release 1.1's last pass
(commit 0c05cd5), and the fourth method has missed the target too.

A diagnostic run of trial 15b's stage, which wrote the database after the
keep-outs were deleted and reported the pass without them, found that
pass's faults at exactly the boxes of the keep-out pass, each with one net
as its only source:

.. code-block:: text

   violation type: Short
   	srcs: net:net18156
   	bbox = (85.9270, 123.3000) - (85.9640, 123.3180) on Layer M2
   violation type: Metal Spacing
   	srcs: net:net18156
   	bbox = (85.9270, 123.2820) - (85.9640, 123.2920) on Layer M2

The database held no obstruction by then, which points to the router's
second call in the same session still judging the keep-outs that its
first call had read. If so, the stage's second pass never saw the layout
without them, and the method was not judged as written. The same pass
was then run in a new openroad session on the saved database (12
threads, at most 10 iterations). It found 14 violations in its first
iteration and 0 in its second, and moved no trunk, which leaves 25 trunk
nets over the allowance:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   fresh: violations 0
   fresh: moved trunks 0

That result came at the end of the session. Sign-off's routing and DRC
checks were not run on it, and the flow was not changed. The next attempt
makes the pass without keep-outs a stage of its own, in a new session on
the saved database, and judges its layout with sign-off's routing check
and DRC at three seeds.

3 Trunk nets over the allowance after the trunk pass
====================================================

The trunk pass of run 12 (stage 5_2_trunks, equal in run 16) leaves 25 of
328 trunk nets over the layer report's allowance. A script read their
pins and wire on run 12's 5_2_trunks database and the M6 straps of the
power grid, whose VDD and VSS straps stand in 23 pairs 0.67 um across.

============================================  ======
Trunk nets over the allowance                 Nets
============================================  ======
All                                           25
Longest segment off M6/M7 of 1.04 to 1.62 um  23
Longest segment of 2.13 um (clknet_clone_46)  1
Over on total length only (0.82 um longest)   1
A pin under an M6 strap pair                  11
Two pins of the net within 2 um               18
============================================  ======

Most of them are small gated subtrees: a clock gate or root buffer with
two or three buffers within a few microns, often near the north edge where
the APB and process-timer gates stand. Both causes act where the tree is
placed, before any routing: pins close enough that their windows merge
below M6, and pins under a strap pair whose stub must step clear of it on
M5. The fixes that the issue names for them (keeping a driver and its
loads apart or merging such a pair into one buffer, and keeping trunk
buffers out from under the strap pairs) change the tree and the placement,
and so every stage from the clock tree on. They were not tried in this
run, because a trial needs a whole flow run from the clock tree, and the
session's time went to the release run of the last router stage.

4 Test items
============

test=reset_sweep stepped the core reset by 2 cycles over a count from
enc_ready and the APB reset by 3. A probe copy of the bench, which printed
the transfer loop's registers at each reset and was not kept, showed the
core sweep reaching 10 of the 14 states of a running loop and none of
cycles 40 to 51 of a long first loop. A 1-cycle step on a core_clk count
still missed 3 states, because the loop moves on apb_clk edges and a count
of core_clk cycles drifts against them. The core reset now lands at a set
time after an apb_clk edge, from one core_clk cycle before each of the
loop's six apb_clk edges to nine after, over the first loop after a
release and the loop after it (132 resets). With seeds 1 to 10 the probe
then reached all 14 states of a running loop and 11 of the first loop in
every seed. The APB reset waits for an apb_clk edge, so a step of one
apb_clk cycle reaches each of its six states, and it now steps so over two
loops. reset_sweep takes 0.56 s on RTL against 0.51 s, and the CI set of
checks 6 min 3 s against 5 min 45 s. A bench expectation broken on purpose
at one sweep point made the run fail ("BENCH FAIL at cycle 13036").

The protocol model started a replay only after its process's previous
verdict. It now starts a replay as replay_feed.sv does, whatever verdict
is outstanding, with the 2-bit tag, a decoder that holds two replays and
answers them in any order, and the decoder's obligation of the interface
document (section 4.3) as an assumption. The receive timer no longer
aborts a replay, as in the RTL. `make model` at 3 threads:

.. code-block:: text

   model harq_protocol
     exit 0 after 88 s
     4521160 states, 19495324 rules fired in 88s.
   model harq_pipeline
     exit 0 after 226 s
     4244678 states, 26543078 rules fired in 226s.

No counterexample appeared. With the assumption removed the model fails
on "verdict taken for an earlier replay", on the case of test=tag_wrap.
The same review found that the Python reference model still held a
replay back until the verdict, stepped the tag at the replay's start,
dropped a verdict while a replay was queued and aborted a replay at the
receive timer. It now follows the interface document on all four, and its
own check gains ten cases on them (38 passed; the old model fails six).
