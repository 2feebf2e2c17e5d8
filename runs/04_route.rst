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
