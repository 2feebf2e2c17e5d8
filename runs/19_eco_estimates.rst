.. ======================================================================
.. 19_eco_estimates.rst : the ECO rounds' repair on extracted parasitics
.. ======================================================================

==========================================================
Run 19: the ECO rounds' repair on extracted parasitics
==========================================================

Run 18's second ECO round (5_4_eco) left a setup miss of -10.5 ps at SS
(runs/18_port_repairs.rst, section 2). Run 19 finds its cause and tries
the repair on the same database. It is a trial of one ECO round, not a
layout run: nothing was routed.

1 Cause
=======

flow/eco.tcl read the extraction of the round's input (read_spef for the
slow and the fast corner) and then ran repair_design and repair_timing.
The resizer estimates the parasitics of the nets that it makes or changes
only once a source of estimates has been set with estimate_parasitics.
None was set, so every new net was timed on wire-load models, which the
ASAP7 libraries leave empty (EST-0027, "no estimated parasitics. Using wire
load models"). The second round's slew repair put two buffers on the wire
to the read enable of soft-buffer macro 3, and the setup repair that
followed timed the new nets without wire and found no violation
(RSZ-0098).

2 Trial
=======

A scratch script (outside the repository, in the run 18 clone with its
flow files, four threads) read run 18's 5_3_eco database and extraction,
the round's input, and ran the round's repair with one change: before the
repair, estimate_parasitics -placement for every net, then read_spef for
both corners again over the estimates. The unchanged nets then keep their
extracted parasitics and the resizer estimates the nets that it changes.
The flow's timing summary (setup at SS, hold at FF, func mode) gave:

=============================  ==========  =========  ================================
Point                          Setup ps    Hold ps    Note
=============================  ==========  =========  ================================
extraction of 5_3_eco          +26.2       +11.9      as in run 18
placement estimates, all nets  +0.7        -3.7       not used; shows why not to
                                                      time all nets on estimates
extraction read again          +26.2       +11.9      the extraction is back in full
after repair_design            -10.6       +11.9      3 slew violations, 2 resized,
                                                      5 buffers in 3 nets
after repair_timing -setup     +18.0       +11.9      1 buffer removed, 1 inserted,
                                                      1 upsized
after repair_timing -hold      +18.0       +11.9      no hold violation
=============================  ==========  =========  ================================

After the slew repair the path from the receive timer of process 7 to the
read enable of macro 3 read 1,183.6 ps of arrival, through wire32054,
wire32075 and wire32074, and -10.6 ps of slack, where run 18's extraction
after routing read -10.5 ps. The read-enable pins left the slew list. The
slews that remained are on scan-enable and clock-gate SE pins, which the
test-control round (5_5_eco) repairs.

3 Change
========

flow/eco.tcl and flow/eco_test_controls.tcl set the placement estimates
and read the extraction again before their repair (a985e18). The figures
above are those of the scratch script before routing. What the change
gives after routing is in the next layout run.
