.. ======================================================================
.. integration.rst : notes for chip integration
.. ======================================================================

=============================
harq_engine integration notes
=============================

1 Block
=======

harq_engine is one flat hard block on ASAP7 with seven fakeregfile macros
inside. The bridge SoC carries two copies, one for each optical head, and
each copy is independent: no signal passes between them. The ports, the
register map and the behaviour at the ports are given in the interface
document, and the internal design in the specification.

2 Outline and pins
==================

The following table gives the outline as built by the floorplan stage from
the synthesis of the frozen RTL (`make outline-check`, run 06).

====  ====================  ======
Item  Size                  Ratio
====  ====================  ======
Die   100.980 x 131.220 um  1.2995
Core  95.580 x 124.200 um   1.2994
====  ====================  ======

Pins are on the edges that the following table gives, in an order written
by the project (flow/pins.tcl) to follow the data flow. The east and west
edges alternate their pins between M4 and M6.

=====  ==================================================
Edge   Ports
=====  ==================================================
west   rx\_*, tx\_*, fbi\_*, fbo\_*
east   dec\_*, vrd\_*, enc\_*
north  apb\_*
south  core_clk (middle of the edge), core_rst_n, scan\_*
=====  ==================================================

3 Clocks and resets
===================

core_clk runs at 1.0 GHz and apb_clk at 100 MHz, asynchronous to each other.
Both resets are asserted asynchronously and released inside the block, so
they need no synchronizer outside. core_rst_n must be held low for at least
16 core_clk cycles and apb_rst_n for at least 8 apb_clk cycles. Either may
be asserted alone, and the interface document gives what each does.

The port budgets of the specification count from the mean clock arrival at
the block's registers. A neighbour that times against these ports should
take the block's insertion delay from the final timing report, which is not
yet available.

4 Decoder and far-end obligations
=================================

The following rules bind the blocks at the ports and are not checked
inside harq_engine.

- The demodulator sends beats at most one cycle in three, and the beats of
  a transmission in ascending beat order.
- The decoder returns dec_tag on vrd_tag and answers each replay that does
  not end with dec_abort before the fourth later replay of the same process
  starts, because the tag is 2 bits.
- The decoder discards every beat of a replay that ends with dec_abort.
- The far end's transmitter uses the same transmit table, and RX_TIMEOUT is
  set above the far end's TX_TIMEOUT plus the link's round trip.

5 Power and test
================

The grid runs M1 and M2 rails, M5, M6 and M7 straps and M8 and M9 straps for
the SoC connection. The block expects the SoC's bumps 50 um apart for each
rail, with the two rails offset by 25 um, on its M9 straps. The static drop
limit is 3% per rail, with 1.5 mW for each macro at full activity (an
estimate, because the macros have only a typical view).

Scan has 16 chains, 15 on core_clk flops and one on apb_clk flops. scan_mode
holds both resets inactive, and scan_en drives every clock gate's test
enable. SDFH scan flops have only an inverting output, so each chain inverts
once for every flop, and build/flow/scan_chains.txt gives each chain's
length and order.

6 Hand-off views
================

`make` (or `make views`) builds the following files under build/flow/. They
are built, not committed.

=========================================  ====================================================
File                                       Contents
=========================================  ====================================================
6_final.gds                                Layout, streamed with the platform's layer map; the
                                           fakeregfile macros are empty cells (the kit has no
                                           layout for them)
6_final.v                                  Final netlist, without tap, fill and decap cells
6_final.spef                               OpenRCX extraction; ASAP7 has one rule set, which
                                           serves both corners
views/harq_engine.lef                      Abstract, with the occupied layers blocked
views/harq_engine_slow.lib                 Timing model at SS, written in a session with only
                                           the slow Liberty loaded
views/harq_engine_fast.lib                 Timing model at FF, in a session of its own
views/harq_engine_func.sdc                 Constraints of the func mode, without input drivers
views/harq_engine_shift.sdc                Constraints of the shift mode, without input drivers
=========================================  ====================================================

The timing models are written with no driving cell on the inputs, since
write_timing_model would count one into every arc and the SoC level brings
its own drivers.
