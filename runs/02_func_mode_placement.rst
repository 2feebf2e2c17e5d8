.. ======================================================================
.. 02_func_mode_placement.rst : placement in func mode, scan_out fix
.. ======================================================================

===================================================
Run 02: placement in func mode and the scan_out fix
===================================================

Run 01 placed the design with SIGNOFF_MODE unset, so scan_en and scan_mode
were free and scan_en was timed at 1 GHz into every scan flop. No sign-off
mode has such a path, and the timing-driven placer buffered scan_en as one
chain along its Steiner route, 125 buffers deep. The placement stages now
set SIGNOFF_MODE to func before they read the SDC. Shift mode is read after
the clock tree, for its own hold repair and a setup check.

In func mode scan_en is held by case analysis, and both buffer_ports and
repair_design pass over such a net, which then kept all 5,308 of its pins
on the port. place.tcl lifts the case analysis on scan_en and scan_mode
for the port buffers and the electrical repair alone, and optimization.tcl
sets a fanout limit of 24, so repair_design builds scan_en as a tree.

The scan stitch had moved each scan_out port to its chain end but left the
RTL's tie-low buffers driving the old port nets, so the netlist gave each
scan_out two drivers. The scan simulation on the stitched database showed
it:

.. code-block:: text

   scan-sim: net u_apb_regs/_0037_ has two drivers, _17_/Y and u_apb_regs/irq_enable[0]$_SDFF_PP0_/QN
   scan-sim FAIL

scan_stitch.tcl now removes the 16 buffers and their tie cell before it
connects the chain ends. After the fix:

.. code-block:: text

   scan_stitch: scan_out tie buffers removed, 1 tie cells with them
   scan-sim 16 chains, 5243 flops, lengths 273 to 332, 0 failing PASS

The following table compares the placed design before and after, at SS
with the long-life derates and placement parasitics.

========================  ===============  ===============
Figure                    Run 01           Run 02
========================  ===============  ===============
Flow view WNS             -3,901.9 ps      +70.6 ps (func)
Flow view TNS             -6,177,298.5 ps  0.0 ps
func WNS                  +96.9 ps         +70.6 ps
shift WNS                 +839.2 ps        +814.5 ps
Cell area                 7,290 um2        7,280 um2
Utilization               61%              61%
scan_en depth, buffers    125 levels       14 levels, 801
Scan simulation           FAIL             PASS
========================  ===============  ===============

The check_floorplan script passed on the new placement. Hold was not
checked, since the clocks are still ideal here.
