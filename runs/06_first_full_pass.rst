.. ======================================================================
.. 06_first_full_pass.rst : first full pass of the current RTL
.. ======================================================================

=================================
Run 06: first full pass, sign-off
=================================

The RTL of commit cced4de (the frozen RTL) went from its placement (run
02b) through the clock tree of commit e5b0bae (drivers copied in place of
split loads), global route with the guides of trunk nets into clock gates
lifted to M6 and M7, and detailed route at 12 threads. The ECO stage was
left out: the routed database went straight to the finish stage, GDS and
views (flow/finish.tcl, flow/gds.py, flow/views.tcl, run by hand at 4
threads, since the make stamps of the tree stages had already moved on to
the tree of the next run). Then `signoff run signoff/harq_engine.toml` ran
every check in both modes, and `make -k checks` every own check.

Route
=====

Global route had no overflow. Detailed route ended with 0 violations in
2,240 s (peak 18 GB). The flow's timing on OpenRCX extraction:

.. code-block:: text

   timing: func global route repaired slow setup wns     11.9 tns        0.0 hold wns    32.1 tns      0.0
   timing: func global route repaired fast setup wns    182.4 tns        0.0 hold wns    -0.4 tns     -0.4
   [INFO DRT-0199]   Number of violations = 0.
   timing: func extracted           slow setup wns     28.5 tns        0.0 hold wns    34.8 tns      0.0
   timing: func extracted           fast setup wns    191.4 tns        0.0 hold wns     4.7 tns      0.0
   Design area 8638 um^2 73% utilization.

Sign-off
========

Every check but two passed on their own figures; the others failed only
because their pending rows no longer had anything under them. The verdict
line and the two real misses:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 128 s
           fail slew/func/SS: 133 pins over; worst u_rx_datapath/u_replay_feed/place14850/A 0.2496 ns (at most 0.06), ...
           fail slew/func/TT: 61 pins over; worst u_rx_datapath/u_replay_feed/_08244_/A1 0.2278 ns (at most 0.06), ...
           fail slew/func/FF: 51 pins over; ...
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for harq_engine: run once with --record, and commit it
   SIGNOFF FAIL harq_engine (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, structure, crossings,
   placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks; open:
   electrical, record; not applicable: frozen, rebuilt, levels, faults

The following table gives the main figures of the run.

==========================================  ==============================================
Figure                                      Value
==========================================  ==============================================
Setup slack, func, SS                       +27.8 ps (dec_ready to a FIFO entry's gate enable)
Hold slack, func, FF                        +4.7 ps (a scan input in the replay FIFO)
Router violations, DRC, LVS                 0, 0 judged markers, 0 shorts and 0 opens
IR drop                                     VDD 1.82% (12.8 mV), VSS 2.93% (20.5 mV), limit 3%
Power, test=workload at TT                  59.6 mW, 49.3 mW of it in the macros
Placed cells (with tap, fill, decap)        55,853; cell area 6,635.4 um2; utilization 72.8%
Wire                                        263,191 um, 508,132 vias
Bench, coverage, mutants                    passed; 99.7% of lines, 99.6% of branches
==========================================  ==============================================

Of the macros' 49.3 mW, the 1.5 mW for each macro that sign-off adds as
the specification's estimate is 10.5 mW, and the rest comes from their
Liberty.

Own checks
==========

Scan shift passed on all 16 chains (5,252 flops), the four-state
simulation passed on the RTL and on the final netlist, SLVT is 11.65% of
55,853 logic cells, and the outline equals the floorplan's (1.2994). Two
checks failed:

.. code-block:: text

   clock-check core_clk func SS insertion 0.294 ns (limit 0.350) skew 0.080 (0.080) slew 0.054 (0.035) FAIL
   clock-check core_clk func FF insertion 0.204 ns (limit 0.350) skew 0.060 (0.080) slew 0.049 (0.035) FAIL
   clock-check apb_clk func SS insertion 0.143 ns (limit 0.350) skew 0.016 (0.080) slew 0.022 (0.035) PASS
   layer-report 755 clock nets, 323 trunk: off-layer trunks 74 (limit 0), stubs 14.12 um per pin (1.00), ... FAIL

Causes and what the next run changes
====================================

- Clock slew: the root net of the register tree drove eight buffers at
  54 ps. The slew repair had added six of them in its last pass, and the
  same session did not see their load (commits 31f5491 and 6e67078: the
  repair now runs again in the two stages after the tree, and the trunk
  from the clock port gets a repeater).
- Layer report: only the trunk nets into clock gates had their guides
  lifted; 74 other trunk nets kept wire off M6 and M7, one of them 55.7 um
  on M5 (commit 882ce30 lifts the rest before detailed routing, and dddd962 does the same in the ECO).
- Data slew: 133 pins over 60 ps at SS, up to 250 ps, most in replay_feed.
  The ECO stage, left out here, repairs them on the extraction and routes
  again.
