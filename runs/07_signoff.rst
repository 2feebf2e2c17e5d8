.. ======================================================================
.. 07_signoff.rst : make signoff on the tree of commit 6e67078
.. ======================================================================

=====================================
Run 07: full flow and make signoff
=====================================

The placement of run 02b (frozen RTL of cced4de) went through the clock
tree of commit 6e67078 (drivers copied, the trunk from the clock port
repeated, the slew repair in three sessions), global route, detailed route
with every trunk net's guides lifted to M6 and M7 (commit 882ce30), and the
ECO stage, which repaired and routed the whole block again. The tree stages
ran at 4 threads and the route stages at 12. Then `make signoff
SIGNOFF_ARGS=--record` made the GDS and views, ran `signoff run` on every
check in both modes, recorded runs/signoff.csv, and ran every own check.

Route and ECO
=============

.. code-block:: text

   timing: func global route repaired slow setup wns     10.8 tns        0.0 hold wns    11.8 tns      0.0
   timing: func global route repaired fast setup wns    183.6 tns        0.0 hold wns   -13.6 tns  -1000.8
   detail_route: guides of 303 further trunk nets lifted to M6 and M7
   timing: func routed              slow setup wns     16.1 tns        0.0 hold wns     9.1 tns      0.0
   timing: func routed              fast setup wns    183.8 tns        0.0 hold wns   -13.8 tns  -1079.9
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0046] Found 710 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1414 hold buffers.
   eco: wires of 55572 nets dropped
   timing: func routed after eco    slow setup wns    -18.2 tns      -34.8 hold wns    38.0 tns      0.0
   timing: func routed after eco    fast setup wns    182.7 tns        0.0 hold wns     11.1 tns      0.0
   eco: 128 slew, capacitance or fanout violations after the new route

Detailed routing took 2,244 s and the ECO stage 2,866 s (peak 19 GB); both
routes ended with 0 violations. The ECO closed hold but left setup 18.2 ps
short, since the whole block was routed again around 1,414 new buffers.

Sign-off
========

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 128 s
           fail slew/func/SS: 107 pins over; worst u_rx_datapath/u_replay_feed/_08262_/A1 0.2643 ns (at most 0.06), ...
   OPEN  slack        38 of 39 items passed, 130 s
           fail setup/func/SS: -0.018244 ns (at least 0), u_proc_ctrl/verdict_pid[1]$_DFF_P_/QN to
           u_rx_datapath/u_soft_buffer/g_macro[3].read_enable$_DFF_P_/D; 2 of 11131 endpoints miss, by 0.03482 ns in all
   record: 17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL harq_engine (not signed off): 9 passed; failed: gatesim, size, equiv, rtl, structure, crossings,
   placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, record; open:
   slack, electrical; not applicable: frozen, rebuilt, levels, faults

The checks listed as failed failed only on pending rows that had nothing
left under them; their own items all passed. The following table gives the
main figures.

==========================================  ==============================================
Figure                                      Value
==========================================  ==============================================
Setup slack, func, SS                       -18.2 ps (2 endpoints, TNS -34.8 ps)
Hold slack, func, FF                        +11.1 ps
Data slew over 60 ps                        107 pins at SS, 42 at TT, 37 at FF; worst 264 ps
Router violations, DRC, LVS                 0, 0 judged markers, 0 shorts and 0 opens
IR drop                                     VDD 1.69% (11.8 mV), VSS 2.93% (20.5 mV), limit 3%
Power, test=workload at TT                  59.7 mW, 49.3 mW of it in the macros
Placed cells (with tap, fill, decap)        56,136; cell area 6,657.3 um2; utilization 72.9%
Wire                                        263,823 um, 510,321 vias
==========================================  ==============================================

Of the macros' 49.3 mW, 38.8 mW comes from their Liberty and 10.5 mW from
the 1.5 mW for each macro that sign-off adds as the specification's
estimate.

Own checks
==========

.. code-block:: text

   scan-sim 16 chains, 5252 flops, lengths 273 to 332, 0 failing PASS
   four-state netlist 400 core_clk cycles from 82.0 ns: control outputs unknown 0 of 9 (limit 0), ... PASS
   clock-check core_clk func SS insertion 0.299 ns (limit 0.350) skew 0.068 (0.080) slew 0.075 (0.035) FAIL
   clock-check core_clk func TT insertion 0.237 ns (limit 0.350) skew 0.056 (0.080) slew 0.073 (0.035) FAIL
   clock-check core_clk func FF insertion 0.206 ns (limit 0.350) skew 0.051 (0.080) slew 0.073 (0.035) FAIL
   clock-check apb_clk func SS insertion 0.144 ns (limit 0.350) skew 0.016 (0.080) slew 0.022 (0.035) PASS
   layer-report 757 clock nets, 328 trunk: off-layer trunks 66 (limit 0), stubs 3.99 um per pin (1.00), ... FAIL
   slvt-share 6_final.odb: SLVT 11.61% of 56136 logic cells (limit 32.0%), ... PASS
   outline-check core 95.580 x 124.200 um height/width 1.2994 (limit 1.30 +-1%) starting utilization 52.00% (52 +-2) PASS

Shift mode gives the same clock figures as func. Insertion delay and skew
meet their targets at every corner; five tree pins are over 35 ps: the
input of clkbuf_clone_3 (75.5 ps at SS) and four leaf buffers of the replay
FIFO entries (42 to 51 ps). Of the 66 trunk nets off M6 and M7, 46 have
less than 4 um of wire off those layers and the worst has 12 um. The lift
leaves the guides of each pin's gcell on their own layers, which is where
that wire is expected; this was not checked net by net.

Own checks on broken copies
===========================

`make -k checks-selftest` on this layout: each own check failed its broken
copy, as it must (scan chain 3 cut and one flop held out of shift; reset
synchronizers that never assert; a core_clk buffer with 40 loads turned to
BUFx2; a trunk net rerouted on M3 and a signal net on M8; LVT cells swapped
to SLVT up to 40%; a core cut by a tenth).

Incremental ECO tried on this route
===================================

flow/eco_incr.tcl (commit of this session, not a stage of flow.mk) was run
by hand at 12 threads on this run's ECO database and its extraction. It
found the same -18.2 ps of setup at SS, repaired 83 slew and 4 setup
misses with 75 buffers and 23 resized cells, added 220 hold buffers for
the 15 ps margin, and changed 617 nets. Each detailed route of the changed
nets then stopped in its second optimization iteration with DRT-1231 on a
scan input pin whose net the repair had not touched:

.. code-block:: text

   eco_incr: 617 nets changed, their wires dropped
   [ERROR DRT-1231] Pin u_proc_ctrl/slot_nack\[1\]$_SDFFE_PP0P_/SI does not have access point
   eco_incr: route attempt 1 stopped with DRT-1231, wires of 1 more nets dropped
   [ERROR DRT-1231] Pin u_rx_datapath/u_lane_rotator/add_beat\[341\]$_DFF_P_/SI does not have access point
   eco_incr: route attempt 2 stopped with DRT-1231, wires of 1 more nets dropped

The run was stopped there, before its third attempt, to leave time for the
records. It gave no layout, and run 07 stays the layout of record.
