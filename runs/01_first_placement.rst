.. ======================================================================
.. 01_first_placement.rst : first synthesis and placement
.. ======================================================================

=====================================
Run 01: first synthesis and placement
=====================================

The full RTL (LANES = 64) went through ORFS synthesis at the WC corner and
the project's floorplan, power-grid, scan and placement stages at commit
433d9e5, with 8 threads.

Synthesis gave 33,687 cells before scan, clock tree and repair, against the
planned 49,000. LANES is already at its planned maximum of 64, so the count
is reported as it stands and nothing was added. The following table gives
the cells per unit from the hierarchical synthesis statistics.

==============  =====  =====  ========
Unit            Cells  Flops  Area um2
==============  =====  =====  ========
replay_feed     7654   2074   1090.0
llr_weight      6115   384    679.6
combine_lanes   6049   392    671.9
lane_rotator    4820   400    596.4
proc_ctrl       2124   305    270.1
rx_ingress      1735   485    241.9
tx_table        1712   232    210.6
tx_path         1075   329    155.0
apb_regs        900    202    128.9
event_counters  623    109    81.4
cdc_bridge      472    225    84.7
soft_buffer     211    96     33.9
clk_gate (65)   130    0      36.1
others          67     17     9.2
total           33687  5250
==============  =====  =====  ========

replay_feed has 2,074 flops against the 2,000 of the plan (DR-13), with no
read-data register.

The floorplan stage sized the core from 4,293 um2 of cells and 1,920 um2 of
macros at 52%: a core of 95.85 by 124.74 um (1.301), 51.96% starting
utilization. The tool's lines:

.. code-block:: text

   floorplan: cells 4293.4 um2, macros 1919.5 um2, core 95.850 x 124.740 um, die 101.250 x 130.140 um
   floorplan: starting utilization 51.96%, aspect 1.3014
   Design area 7291 um^2 61% utilization.
   worst slack max 96.9
   tns max 0.0

Placement with repair reached 42,424 cells and 61% utilization (the central
channel at 59.2%), with 12.0% SLVT. Functional timing at SS with the
long-life derates, scan flops and clock gates, ideal clocks and placement
parasitics met with +96.9 ps. Shift mode met with +839 ps.

The flow had optimized with scan_en free and timed at 1 GHz, which no
sign-off mode does, and placement chased those paths (WNS -3,902 ps in that
view). The flow now optimizes in func mode and reads shift mode after the
clock tree (run 02). The die also had a uniform ten-row margin and a ratio
of 1.285, and now keeps 1.301 with a taller north and south margin.

Not checked in this run: clock tree, routing, IR drop and every sign-off
check beyond the early run (which passed 5 of 5 groups).
