.. ======================================================================
.. 04_route.rst : first global and detailed route
.. ======================================================================

===========================
Run 04: first routed layout
===========================

The clock-tree database of run 03 (RTL of commit 27887b2, before the
protocol fixes of cced4de) was routed with signals on M2 to M7 and the clock
trunk layers from the long-life set-up, 8 threads.

Global routing closed without overflow. The following lines are the tool's
final congestion report and the flow's timing after global-route repair,
with global-route parasitics:

.. code-block:: text

   M2              287759        122658           42.63%             0 /  0 /  0
   M3              394745        174195           44.13%             0 /  0 /  0
   M6              217881         33793           15.51%             0 /  0 /  0
   M7              220634          9835            4.46%             0 /  0 /  0
   Total          1728073        429897           24.88%             0 /  0 /  0
   timing: func global route repaired slow setup wns      2.5 tns        0.0 hold wns    39.2 tns      0.0
   timing: func global route repaired fast setup wns    171.0 tns        0.0 hold wns    14.5 tns      0.0

Detailed routing converged to no violation in about 36 minutes. The ECO
stage then extracted the routed layout with OpenRCX and timed both corners
in func mode:

.. code-block:: text

   Completing 100% with 0 violations.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 8365 um^2 70% utilization.
   timing: func routed              slow setup wns     16.3 tns        0.0 hold wns    36.9 tns      0.0
   timing: func routed              fast setup wns    180.2 tns        0.0 hold wns     8.9 tns      0.0

The following table gives the figures from placement to the routed layout.

==================  ==============  ===============  ===========
Figure              Placement (02)  Clock tree (03)  Routed (04)
==================  ==============  ===============  ===========
func setup WNS, SS  +70.6 ps        +9.9 ps          +16.3 ps
func hold WNS, FF   not timed       +14.0 ps         +8.9 ps
Overflow            not routed      not routed       0
Router violations   not routed      not routed       0
Cell area           7,280 um2       8,296 um2        8,365 um2
==================  ==============  ===============  ===========

The routed layout showed one cause for the next run: each macro's write
mask is tied high in the RTL through one tie cell with 64 loads, which
repair leaves alone as a constant net, and routed it reached 1.8 ns of
slew. The placement stage now gives every tie pin a tie cell of its own.

Not run on this layout: the sign-off command, the project's clock check on
extracted parasitics, the layer report, IR drop, GDS, DRC and LVS. Because
the RTL has changed since (cced4de), this layout is a trial of the flow,
not the design to sign off.

Later probe of this layout
==========================

In the session of 2026-12-26 the flow's finish, GDS and view stages
(flow/finish.tcl, flow/gds.py, flow/views.tcl) were run on this routed
database, to try them before the layout of the current RTL. The following
was then run on the result, with the sign-off configuration's files pointed
at it (a copy outside the repository):

- `signoff run --only placement,macros,grid,routing,antenna,drc,lvs`:
  placement, grid, macros, LVS, DRC and routing passed; antenna is not
  applicable on ASAP7. DRC ran on 36 of the die's 154 windows.
- `signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir`:
  slack, corners, parasitics, constrained, exceptions and sdc passed.
  Clocks failed on port skew: a port register of the decoder feed
  (dec_data[358]) was clocked 69.6 ps after the mean of 271.5 ps at SS,
  against 50 ps allowed, the same register that had three split buffers in
  its clock path (below). Electrical failed: 105 pins over
  60 ps at SS, most of them data nets of lane_rotator and the two leaf
  buffers of soft-buffer macro 0 (75.8 ps). Power and IR stopped, since this
  netlist predates the feedback NDI ports.
- The project's clock check on the extracted layout at SS in func: 373 ps
  insertion and 116 ps skew, both over. The latest register had three split
  buffers of the slew repair in its clock path, which is why the repair now
  copies drivers instead (commit e5b0bae).
- The layer report: 96 trunk nets off M6 and M7, which is why the route
  stage now lifts the guides of trunk nets into clock gates.
- Scan shift through all 16 chains (5,243 flops) passed on this netlist, as
  did the four-state simulation of the netlist and the SLVT share (11.24%).
  The outline check was not judged, since it compared this layout with the
  floorplan of the current RTL.
