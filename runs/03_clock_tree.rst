.. ======================================================================
.. 03_clock_tree.rst : clock tree, slew repair and post-tree repair
.. ======================================================================

===================================
Run 03: clock tree and its repairs
===================================

The tree was built at SS on the placed database of run 02, with the macro
clock pins taken off before the tree and hung on the register tree after
it, each behind its own leaf buffer. The figures below are sink arrivals
and pin slews at SS with the long-life derates, on placement parasitics
with the clock wire estimated on M6 and M7.

The first trees took the buffers' Liberty limit as their slew bound. The
builder ends its H-tree with up to 15 buffers on one net, and with 12 leaf
buffers spread over 40 um such a net reached 77 to 93 ps of slew:

.. code-block:: text

   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.
   Net clknet_2_0_0_u_rx_datapath/u_combine_lanes/result_clk
    Total capacitance: 31.6-38.1
    Number of loads: 11

A slew bound for the characterization (configure_cts_characterization
-max_slew) made the slews worse, and a cap bound or more clustering levels
changed nothing. Dummy loads added up to 11 fF to such nets. Shorter buffer
spacing raised the insertion delay by 45 to 75 ps and left the slews.

The tree now uses SLVT buffers without dummy loads, clusters of 12 sinks
within 15 um, and a repair of its own after the builder: a clock net over
28 ps gets a BUFx24 driver, and one with four loads or more is then split
in two halves behind a BUFx16f each. A first version also split two-load
nets whose slew came from one long wire, which only stacked buffers on the
port's trunk, and was corrected. Strong buffers at the core_clk and apb_clk
pins drive the wire to the roots.

The following table gives the trials that decided the set-up.

=========================  =======  =======  ======  ==========  =========
Tree                       Min ps   Max ps   Skew    Worst slew  Over 35
=========================  =======  =======  ======  ==========  =========
LVT, no dummy loads        243.6    332.8    89.2    77.5        307 pins
SLVT, no dummy loads       215.7    295.6    79.9    76.3        229 pins
SLVT with slew repair      255.3    351.9    96.5    30.5        0 nets
=========================  =======  =======  ======  ==========  =========

The slew repair costs about 55 ps of insertion delay, since every split
adds a level and the builder then balances the other branches to it. The
latest sinks are the dec register at the east edge (395 flops over the
full height of the die, 286 to 352 ps), and the earliest the macros.

After the tree the SDC was read again with the built tree, and setup and
hold were repaired at both corners in func mode, then hold in shift mode:

.. code-block:: text

   timing: func before repair       slow setup wns    -30.9 tns      -39.3 hold wns   -65.7 tns -24448.2
   timing: func before repair       fast setup wns    157.0 tns        0.0 hold wns   -65.1 tns -39840.2
   [INFO RSZ-0046] Found 4171 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1953 hold buffers.
   timing: func after repair        slow setup wns      9.9 tns        0.0 hold wns    37.2 tns      0.0
   timing: func after repair        fast setup wns    177.9 tns        0.0 hold wns    14.0 tns      0.0
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 44 hold buffers.

Most hold misses were scan inputs fed straight from the previous flop's
QN, and the macro inputs with their 50 ps hold requirement. The hold
buffers took the area from 7,280 to 8,296 um2 (61% to 69%).

In shift mode OpenSTA passes no clock through a clock gate whose SE is
held at 1, so the hold repair runs with scan_en free. With scan_en free,
scan_en also starts paths into the apb_clk flops under the 1 ns bound
between the clocks (-1,825 ps), which no mode has, so shift setup is read
with scan_en held (+814.5 ps at SS).

Open: the insertion delay is 2 ps over the 350 ps limit and the skew 16 ps
over the 80 ps limit on this estimate. The routed figures are measured by
the project's clock check on the extracted layout.
