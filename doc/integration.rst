.. ======================================================================
.. integration.rst : notes for chip integration
.. ======================================================================

=============================
harq_engine integration notes
=============================

1 Block
=======

harq_engine is one flat hard block on ASAP7 with seven fakeregfile macros
inside, six 128x64 macros for the soft buffer and one 64x64 macro for the
parity store. The bridge SoC carries two copies, one for each optical head.
Each copy has its own clocks, resets, APB window and scan chains, and no
signal passes between the two. Both copies return the same ID
(0x48415251), so software tells them apart by their APB address. The
ports, the register map and the behaviour at the ports are given in the
interface document, and the internal design in the specification.

The figures below come from run 22 unless a section names another run.
Run 22 is one `make signoff` from an empty build/ in a clean checkout. It
laid out the RTL with the port repairs and the change to the transfer
loop, so the replay queue is now part of the layout. Run 24 laid out the
same RTL again from an empty build/, at one commit (3669193), with the
last ECO round sizing up nine scan flip-flops whose outputs were slow and
three stages after it that check and repair faults against the clock
trunks; its Liberty views are the ones in views/. Its setup at SS is
+21.7 ps against +21.6 ps in run 22, hold at FF +11.1 ps against
+10.6 ps, and its clock insertion, skew and tree pin slew at SS (288, 56
and 29 ps) equal run 22's. Its sign-off passed every check once its views
were committed, and `signoff run --release` on its build gave SIGNOFF
PASS. The project's layer report of the clock trunks still fails.
Section 10 lists what is still open.

2 Outline and pins
==================

The following table gives the outline, which is fixed at RTL freeze and
was confirmed on the final layout of run 22 (`make outline-check`).

====  ====================  ============  ================
Item  Size                  Height/width  Origin
====  ====================  ============  ================
Die   100.980 x 131.220 um  1.2995        (0, 0)
Core  95.580 x 124.200 um   1.2994        (2.700, 3.510)
====  ====================  ============  ================

The abstract of section 6 blocks every layer from M1 to M9 over the whole
outline, so SoC wiring goes around the block.

Pins are placed by flow/pins.tcl in the order of the data flow. Every bus
runs in bit order, bit 0 first, from south to north on the west and east
edges and from west to east on the north and south edges. On the west and
east edges consecutive pins alternate between M4 and M6. The following
table gives the groups on each edge in order, with the span that each
took in the final layout of run 07, measured along the edge from the die's
south-west corner.

=====  ======================================================================  ==============  ======
Edge   Groups in order                                                         Span (um)       Layers
=====  ======================================================================  ==============  ======
west   tx_data, tx_beat, tx_rv, tx_pid, tx_ndi, tx_valid, level with the       4.5 to 31.5     M4, M6
       parity macro
west   rx_llr, rx_weight, rx_erased, rx_ndi, rx_beat, rx_rv, rx_pid, rx_valid  32.5 to 116.0   M4, M6
west   fbo_valid, fbo_pid, fbo_rv, fbo_nack, fbo_ndi, then fbi_valid,          117.0 to 126.7  M4, M6
       fbi_pid, fbi_rv, fbi_nack, fbi_ndi
east   enc_data, enc_beat, enc_valid, enc_ready                                4.5 to 14.2     M4, M6
east   dec_data bits 0 to 63, then 192 to 255, level with macros 0 and 3       15.7 to 48.3    M4, M6
east   dec_data bits 64 to 127, then 256 to 319, level with macros 1 and 4     49.3 to 81.9    M4, M6
east   dec_data bits 128 to 191, then 320 to 383, level with macros 2 and 5    82.9 to 115.5   M4, M6
east   dec_valid, dec_ready, dec_pid, dec_row, dec_tag, dec_last, dec_abort,   117.0 to 126.7  M4, M6
       then vrd_valid, vrd_pid, vrd_tag, vrd_pass
north  apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata, apb_rst_n     3.7 to 48.4     M5
north  apb_clk, in the middle of the edge                                      50.4            M7
north  apb_prdata, apb_pready, apb_pslverr, apb_irq                            52.5 to 97.3    M5
south  scan_in and scan_out of chains 0 to 6, one pair every 6.4 um            5.6 to 44.4     M5
south  core_rst_n, scan_mode                                                   49.0, 49.5      M5
south  core_clk, in the middle of the edge                                     50.4            M7
south  scan_en                                                                 51.5            M5
south  scan_in and scan_out of chains 7 to 14                                  53.1 to 95.4    M5
south  scan_in and scan_out of chain 15 (apb_clk)                              96.6, 97.3      M5
=====  ======================================================================  ==============  ======

3 Clocks
========

The following table lists the clocks. core_clk and apb_clk are
asynchronous, and the SoC needs no relation between them.

========  ============================  ========  ======
Clock     Pin                           func      shift
========  ============================  ========  ======
core_clk  south edge, middle, M7        1.0 ns    10 ns
apb_clk   north edge, middle, M7        10 ns     10 ns
========  ============================  ========  ======

The following table gives the insertion delay and skew of each clock tree
at each corner, from the project's clock check on the final layout of
run 22 (`make clock-check`, extracted parasitics and the long-life
derates). Insertion delay is the latest arrival at a clock sink after the
clock pin, and skew is the latest arrival less the earliest. The sinks
include the macros' clock pins. The latest core_clk sink is
u_rx_ingress/g_map_word[7].word[5] at SS, 1 ps after wclk of soft-buffer
macro 2, and wclk of soft-buffer macro 2 at TT and FF. The shift mode
gives the same figures.

======================  ==================  =============  =================  ============
Corner                  core_clk insertion  core_clk skew  apb_clk insertion  apb_clk skew
======================  ==================  =============  =================  ============
SS, 0.63 V, 100 C       288 ps              56 ps          143 ps             16 ps
TT, 0.70 V, 25 C        227 ps              45 ps          110 ps             11 ps
FF, 0.77 V, 0 C         197 ps              40 ps          94 ps              9 ps
Limit                   350 ps              80 ps          350 ps             80 ps
======================  ==================  =============  =================  ============

The port budgets of section 5 count from the mean clock arrival at the
block's registers. The following table gives that mean and the largest
distance of a port register from it, from the sign-off of run 22.

======  =============  =====================  ============  ====================
Corner  core_clk mean  core_clk ports within  apb_clk mean  apb_clk ports within
======  =============  =====================  ============  ====================
SS      230 ps         28.4 ps                124 ps        8.3 ps
TT      181 ps         24.3 ps                96 ps         5.6 ps
FF      156 ps         22.8 ps                82 ps         4.1 ps
======  =============  =====================  ============  ====================

4 Resets
========

Each domain has its own active-low reset input. The reset is asserted
asynchronously and released through a synchronizer inside the block, so
the SoC adds no synchronizer. rst_sync clears its stages at
once, and a last flip-flop without a clear passes the reset on, so every
register of a domain enters and leaves reset on the same edge. scan_mode
holds both resets inactive. The following table gives each reset's
minimum length (interface document, section 9) and the edges at which the
block acts on it.

==========  ========  ==================  ==================================  ==================================
Reset       Domain    Minimum length      Reset takes effect                  Domain released
==========  ========  ==================  ==================================  ==================================
core_rst_n  core_clk  16 core_clk cycles  at the second core_clk edge after   at the fourth core_clk edge after
                                          assertion                           core_rst_n rises
apb_rst_n   apb_clk   8 apb_clk cycles    at the second apb_clk edge after    at the third apb_clk edge after
                                          assertion                           apb_rst_n rises
==========  ========  ==================  ==================================  ==================================

The testbench applies each reset at its minimum length, alone and
together, in mid-traffic and at offsets across the transfer loop, with an
access in the first cycle after it (test=core_reset, test=apb_reset and
test=reset_sweep, all passing in the sign-off bench of run 22). The soft
buffer and the parity store keep their contents through a core reset, and
the cleared row-valid map makes their old rows unreadable. The following table gives what a
reset of one domain alone does.

==========  ====================================================  ====================================================
Reset       Core domain                                           APB domain
==========  ====================================================  ====================================================
core_rst_n  The process tables, the row-valid map, the six        Registers keep their values and accesses are
            counters, the configuration shadow and the control    answered. STATUS reads CORE_READY 0, and a counter
            flops of the pipelines are reset, while data and      access ends with PSLVERR, for every access whose
            address registers keep their contents. enc_ready,     response is registered on the second apb_clk edge
            dec_valid, tx_valid and fbo_valid are 0. After the    after assertion or later, until the first loop after
            release, rx, fbi, vrd and encoder beats are ignored   the release has completed. That loop copies the
            and enc_ready stays 0 until the first transfer loop   cleared counters, so the IRQ_STATUS bit of every
            has loaded the shadow from the APB registers,         counter that was not zero is set.
            whatever the fresh flag.
apb_rst_n   The core keeps running on its shadow, so the          Every register of the map, the counter copies and
            configuration in use before the reset stays in use.   the fresh flag return to their reset values, and
            The core's half of the transfer loop holds from the   apb_irq is 0. Every access whose response is
            second core_clk edge after assertion to the fourth    registered from the second apb_clk edge after
            core_clk edge after apb_rst_n rises, and the loop     assertion to the third apb_clk edge after apb_rst_n
            completes again once the APB domain is released.      rises ends with PSLVERR and changes nothing.
                                                                  CORE_READY reads 0 until a loop completes.
==========  ====================================================  ====================================================

After an APB reset alone the core keeps the old configuration while the
APB registers read their reset values. The next write to any one of
ROT_BASE, ROT_STEP, RX_TIMEOUT and TX_TIMEOUT sends all four to the core,
so software writes all four again, and one that it leaves out takes its
reset value in the core. The first refresh after an APB reset also sets
the IRQ_STATUS bit of every counter that is not zero, because the copies
restart from zero, so software clears IRQ_STATUS before it sets
IRQ_ENABLE.

At power-up both resets are applied together: apb_rst_n is asserted before
core_rst_n rises. In either order and at any skew within that rule, the
core's first transfer loop after its reset completes only after the APB
domain is released, and it loads what the registers read then. The
configuration can be written as soon as the APB domain is released, and the
core takes it at the end of the next complete loop (interface document,
section 7). An APB reset asserted after the core's first loop has completed
is an APB reset alone.

5 Port timing
=============

Every port is synchronous to core_clk except the APB3 group, which is on
apb_clk, and the two resets. The following table gives the external delay
that each interface may use in the functional mode, counted from the mean
register clock arrival of section 3, and what is left to the block after
the 30 ps setup uncertainty. The minimum delay is 0 ps on every port.

==================  ==================================  =====  ====  =========  =========
Interface           Ports                               Edge   Dir   External   In block
==================  ==================================  =====  ====  =========  =========
demodulator         rx_*                                west   in    450 ps     520 ps
modulator           tx_*                                west   out   400 ps     570 ps
far-end feedback    fbi_*                               west   in    500 ps     470 ps
feedback out        fbo_*                               west   out   400 ps     570 ps
decoder feed        dec_valid, dec_data, dec_pid,       east   out   500 ps     470 ps
                    dec_row, dec_tag, dec_last,
                    dec_abort
decoder feed        dec_ready                           east   in    550 ps     420 ps
verdict             vrd_*                               east   in    550 ps     420 ps
encoder             enc_valid, enc_data, enc_beat       east   in    400 ps     570 ps
encoder             enc_ready                           east   out   500 ps     470 ps
APB3 (apb_clk)      apb_paddr, apb_psel, apb_penable,   north  in    5,000 ps   4,970 ps
                    apb_pwrite, apb_pwdata
APB3 (apb_clk)      apb_prdata, apb_pready,             north  out   5,000 ps   4,970 ps
                    apb_pslverr, apb_irq
test controls       scan_en, scan_mode, scan_in         south  in    550 ps     420 ps
test controls       scan_out                            south  out   500 ps     470 ps
==================  ==================================  =====  ====  =========  =========

Scan chain 15 runs on apb_clk, so its scan_in and scan_out take the same
budgets against apb_clk. core_rst_n and apb_rst_n have no port budget, and
the SoC may drive them from any clock. Inside the block each is bounded to
1,000 ps from its pin to the clears of its synchronizers, with no hold
check. In the shift mode both clocks run at 10 ns and every port has
2 ns. The constraints drive every input with a BUFx4_ASAP7_75t_L and load
every output with 5 fF, so a neighbour with a weaker driver or a larger
load is timed again with the Liberty views of section 6.

Every port path met its budget in the sign-off of run 22 at SS, TT and FF.
The least setup margin was +21.6 ps at SS on dec_ready, which passes logic
into the clock gates of the output FIFO before it reaches a register
(the slack check of sign-off).

6 Hand-off views
================

`make` (or `make views`) builds the following files under build/flow/. The
LEF and the three Liberty views are the block's abstract, and `make
copy-views` copies them into views/ at the top of the repository, where
they are committed. Each opens with a line that names flow/views.tcl as its
generator, and sign-off compares the committed copies with every rebuild.
The other files are built, not committed.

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
views/harq_engine_typical.lib              Timing model at TT, in a session of its own
views/harq_engine_fast.lib                 Timing model at FF, in a session of its own
views/harq_engine_func.sdc                 Constraints of the func mode, without input drivers
views/harq_engine_shift.sdc                Constraints of the shift mode, without input drivers
=========================================  ====================================================

The timing models are written with no driving cell on the inputs, since
write_timing_model would count one into every arc and the SoC level brings
its own drivers. Arcs that rest on the typical-only macro Liberty are
marked as estimates in each view (the core_clk arcs that reach the macro
clock pins). No port arc passes a macro pin.

6.1 Long-life set-up
--------------------

The long-life set-up is written at build time from the installed kit by
flow/longlife/longlife.tcl, and it only tightens what the kit gives. `make
longlife` runs it on $FLOW_HOME/platforms/asap7 (LONGLIFE_KIT names another
kit) and writes into build/longlife/. By hand it takes the kit's folder and
an output folder outside the kit:

.. code-block:: text

   tclsh flow/longlife/longlife.tcl $FLOW_HOME/platforms/asap7 build/longlife

It reads the kit's config.mk (TC_VOLTAGE, TECH_LEF, MIN_CLK_ROUTING_LAYER
and MAX_ROUTING_LAYER), the routing layers of the technology LEF, every
slow-corner Liberty under lib/NLDM, the typical views of the two fakeregfile
macros and the kit's derate.tcl where there is one. It writes longlife.sdc,
which the block's SDC sources, and longlife.tcl, which the clock-tree,
routing and ECO stages read.

The following table gives the three settings.

==================  ================================================  ==========================================
Setting             Requirement                                       Written as
==================  ================================================  ==========================================
Aging               1.05 late derate on every cell delay, data and    set_timing_derate -late -cell_delay
                    clock, on top of the 5% OCV (10% on the           1.1025, and 1.1550 on the macros; early
                    typical-only macros)                              0.95 and 0.90
Transition at SS    60 ps on data nets, 35 ps on clock nets           set_max_transition 60 on the design and
                                                                      35 -clock_path on every clock
Clock trunk layers  Clock nets above the leaf buffers on M6 and M7    ::longlife_clock_trunk_layers {M6 M7},
                    only                                              the clock layers of the tree and routing
                                                                      stages
==================  ================================================  ==========================================

The script stops with an error, and leaves no output, on any setting that
would loosen the kit: an aging derate below 1, a derate looser than one in
the kit's derate.tcl, a transition limit above the tightest max_transition
in the kit's slow-corner or macro Liberty (227 ps in fakeregfile_128x64 on
the installed kit), or trunk layers outside the kit's clock layers (M4 to
M7). `make longlife-selftest` runs it on a kit copy with a 50 ps limit in
one slow-corner library, on one with a late derate of 1.2, and as a copy
with an aging derate of 0.98, and passes only when each run stops.

7 Power and IR drop
===================

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9
straps for the SoC connection. The supply pins are the M9 straps, 18 for
each rail, 1.6 um wide at a 5.4 um pitch and running from y = 3.5 to
127.7 um, with VDD at x = 6.4 to 98.2 um and VSS at x = 3.7 to 95.5 um
(run 07).

The block is fed at the SoC's bumps, 50 um apart for each rail with the
two rails offset by 25 um. The IR-drop analysis takes VDD bumps at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um from the
die's south-west corner, which puts six VDD bumps and four VSS bumps over
the die. Each bump feeds the M9 straps of its rail under its 16 um pad, at
four points along each strap. flow/power_sources.tcl writes these points
from the floorplan (`make power-sources`) into the [power] table of
signoff/harq_engine.toml. Each copy must therefore be placed unrotated,
with a VDD bump 25 um east and 25 um north of its south-west corner. No
other placement was analysed.

The following table gives the static drop of run 22 against the limit of
3% of 0.70 V at TT.

====  =====  ===========  =================  ================================================
Rail  Bumps  Feed points  Worst drop         Where
====  =====  ===========  =================  ================================================
VDD   6      66           1.88% (13.1 mV)    wclk leaf buffer of soft-buffer macro 3, (67.0,
                                             50.2) um
VSS   4      32           2.93% (20.5 mV)    parity macro, (23.4, 17.5) um
====  =====  ===========  =================  ================================================

The drop was computed with ideal supplies at the feed points, at the
workload power below. Any drop in the bumps and the package adds to these
figures, because the 3% is the block's share of the SoC's budget. VSS is close to its
limit because it has four bumps against six for VDD, and the two at
x = 100 um lie on the die's east edge and feed only the strap at
x = 95.5 um.

The following table gives the power of one copy on the sustained workload
(test=workload) at TT in the functional mode, with core_clk at 1.0 ns and
extracted parasitics, from the sign-off of run 22. Sign-off adds the
specification's estimate of 1.5 mW for each macro at full activity to what
the macros' Liberty gives, so the macros take 49.3 mW of the 59.6 mW.
Leakage is 1.1 mW of the total, and the two copies take 119.1 mW.

==============================================================  ========
Part                                                            Power
==============================================================  ========
Soft-buffer and parity macros, from the kit's Liberty           38.8 mW
Soft-buffer and parity macros, 1.5 mW each added (estimate)     10.5 mW
Clock network                                                   3.7 mW
Registers                                                       2.5 mW
Combinational cells                                             4.1 mW
Total for one copy                                              59.6 mW
==============================================================  ========

8 Obligations at the ports
==========================

The following rules bind the blocks and the software around harq_engine.
The block does not check them.

- The decoder returns each replay's dec_tag on vrd_tag with its verdict,
  and answers each replay that does not end with dec_abort before the
  fourth later transmission of the same process completes, because the
  tag is 2 bits and also steps at empty and removed replays, which send
  nothing on dec_* (interface document, section 4.3). A verdict that comes
  later can be taken for the wrong replay (test=tag_wrap). A replay that
  ends with dec_abort needs no verdict.
- The decoder discards every beat of a replay that ends with dec_abort.
- The demodulator sends beats at most one cycle in three, and the beats
  of a transmission in ascending beat order. A closer beat gives an
  undefined result.
- The far end's transmitter uses the same transmit table, and RX_TIMEOUT
  is set above the far end's TX_TIMEOUT plus the link's round trip.
- TX_TIMEOUT is at least the longest time from a beat on tx_* to the far
  end's answer on fbi_*. The hold of a process after an aborted codeword
  rests on it (specification, section 5.2).
- A core reset returns every transmit process to NDI 0, so an answer to a
  codeword sent before the reset can match a codeword sent after it. The
  SoC keeps such answers off fbi_*, for example by discarding feedback for
  TX_TIMEOUT cycles after the core domain is released.
- At power-up apb_rst_n is asserted before core_rst_n rises (section 4).
- Software changes the configuration only while no codeword is arriving,
  because a change during an open codeword gives an undefined rotation for
  its beats. After an APB reset alone it writes all four configuration
  registers again (section 4).

9 Test
======

Scan has 16 chains, 15 on core_clk flops and one on apb_clk flops.
scan_mode holds both resets inactive, and scan_en drives every clock
gate's test enable. SDFH scan flops have only an inverting output, so each
chain inverts once for every flop, and build/flow/scan_chains.txt gives
each chain's length and order. In run 22 chains 0 to 14 held 332 or 333
flops and chain 15 held 273, 5,261 in all, and `make scan-sim` shifted
through every chain without a failure.

10 Estimates and open items
===========================

The following table lists the figures of these notes that rest on
estimates or on incomplete models.

======================  ======================================================================================
Figure                  Rests on
======================  ======================================================================================
Timing through the      The kit's fakeregfile Liberty, which is typical only. It serves SS and FF with a 10%
macros                  derate and the aging derate, so every path that starts or ends at a macro pin (the
                        soft-buffer read into the replay merge, for one) is an estimate.
Power of the macros     The same Liberty, which charges a fixed energy for every rclk and wclk edge (5.4 mW
                        for each macro at 1.0 GHz, whatever the access) and 0.13 mW of leakage, and the 1.5 mW
                        for each macro that sign-off adds. Each macro is therefore counted at about 7.0 mW,
                        against the specification's estimate of 1.5 mW at full activity, and the macros give
                        49.3 mW of the 59.6 mW in run 22.
Power of the cells      Activity from a simulation of the final netlist without cell delays, so glitch power
                        is left out.
IR drop                 The power above, the bump grid of section 7 taken as ideal supplies, and a static
                        analysis only. Current density was not judged.
Macro layout            The kit has no layout for the fakeregfile macros. DRC and LVS take them as their LEF
                        pins, and ASAP7 has no LVS deck, so the metal was traced to the cells' pins and no
                        device was extracted. In run 22 DRC ran on 36 of the die's 154 windows, and 32,744
                        markers in 17 rules that stock blocks also break were not judged.
Parasitics and aging    One ASAP7 RC rule set serves both corners. Aging is a flat 1.05 late derate on every
                        cell delay, not a model of each cell. The kit has no antenna rules, so none were
                        checked.
Protocol                The protocol model checks two processes with two faults on one of them, one message in
                        flight on each link, the 2-bit tag, and a decoder that holds two replays and answers
                        them in any order. It discards every path on which the decoder breaks its obligation
                        of section 8. Only process 0 has more than one replay awaiting a verdict, because a
                        later transmission before the verdict needs a fault (an early timer or an encoder
                        abort). The model leaves out the resets, the clock crossing and the cycle between an
                        empty replay and its failed verdict. A one-bit NDI can still alias when a codeword is
                        lost entirely and the next one loses its beat 0 (specification, section 5.4).
======================  ======================================================================================

The following table lists what run 24 leaves open. The trunk item
stands in signoff/pending with its figure.

==============================  ==============================================================  ==============
Item                            Run 24                                                          Limit
==============================  ==============================================================  ==============
Clock trunks on M6 and M7       24 of 324 trunk nets keep wire off M6 and M7 beyond the         none off
                                allowance, worst segment 2.79 um (the project's layer
                                report; 82 of 328 in release 1.2, runs/12_trunk_route.rst
                                and runs/17_trunk_cells.rst)
==============================  ==============================================================  ==============
