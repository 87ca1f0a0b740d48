..
   ==========================================================================
   integration.rst : hand-off notes for the chip team
   ==========================================================================

=================================
Ixworth-CFR integration notes
=================================

Ixworth-CFR is handed over as one hard block, ``cfr_top``, built in two
levels. Sixteen instances of the lane tile ``cfr_tile`` (85.860 x 42.930 um,
run tile-f19) stand in two columns inside the top, together with two
``fakeram7_256x32`` macros and the top's own logic. The top's die is
282.096 x 422.280 um with a core of 279.936 x 420.120 um (run top-f19).
Signals route on M2 to M7 inside the top and on M2 to M6 inside the tile.
M8 and M9 carry only the top's power mesh.

The views of the following table are built by ``make handoff``.

================  ==============================================================
view              content
================  ==============================================================
GDS               layout of the top with the tile layouts merged, no SRAM layout
LEF               abstract with the signal pins on M4 and M5, supply pins on M9
Liberty           timing models at SS, TT and FF
netlists          routed Verilog of the top and of the tile
SPEF              extracted parasitics of each level
SDC               constraints of mode ``func`` and of mode ``shift``
================  ==============================================================

The corners are those of the kit's libraries, SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, and FF at 0.77 V and 0 C. Run tile-f19 wrote the
tile's LEF and its Liberty at all three corners. The top's LEF
and Liberty are written by ``make handoff`` from its routed database.

These notes describe the layouts of runs tile-f19 and top-f19, built from
commit ``010e0db`` (``runs/top-f19.rst``), and their figures come from those
runs unless a figure names another. Those layouts pass the sign-off command
at both levels (SIGNOFF PASS), the tile with 27 checks passed and the top
with 29, among them setup and hold in both modes at SS, TT and FF, clock
slew, port skew, the RTL comparison, equivalence, gate-level runs,
crossings, static IR drop, routing, DRC and LVS, but flat timing of both
levels misses setup at SS by 5.4 ps, so the block is not signed off. The
flow has changed since (section 7), and its layouts have not yet been
built to the end. No release has been cut after 1.0. The open items are
listed in section 7.

1 Pins and budgets
==================

1.1 Budgets
-----------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The chip's clock tree must therefore include the
block's insertion delay, which places that reference 409.1 ps after the
``clk`` pin and 88.1 ps after the ``reg_clk`` pin at SS (section 2.2, run
top-f19).

An input budget is the latest arrival of the input after the reference. An
output budget is the time that the block leaves to the receiver outside
it, so the output is valid at its pin one clock period, less the budget and
the setup uncertainty of 30 ps, after the reference. Every input must hold
until the reference, and no output changes before it (a minimum delay of
0 ps on both, with a hold uncertainty of 8 ps). These rules hold in both
modes.

1.2 Interfaces
--------------

The ports are grouped by interface as listed below. The pins are
0.024 x 0.24 um, on M4 at the west and east edges and on M5 at the north
edge. Positions are pin centres in run top-f16's layout, measured from the
die's south-west corner, as y along the west and east edges and as x along
the north edge. The budgets of mode ``func`` are those of the *Ixworth-CFR
interface specification*, section 1. In mode ``shift`` both clocks run at
10 ns and every port has half the period. The ``reg_addr`` and
``reg_wdata`` buses are 8 and 32 bits wide.

====================================================  ===  =====  =====  ==================  ==========  =========
ports                                                 dir  edge   layer  position (um)       func        shift
====================================================  ===  =====  =====  ==================  ==========  =========
``eq_data[511:0]``                                    in   west   M4     13.164 to 409.692   650 ps      5 ns
``eq_valid``                                          in   west   M4     207.564             650 ps      5 ns
``fb_valid``, ``fb_freq[21:0]``                       out  west   M4     207.900 to 215.292  650 ps      5 ns
``pr_data[511:0]``                                    out  east   M4     13.164 to 409.692   450 ps      5 ns
``pr_valid``                                          out  east   M4     211.404             450 ps      5 ns
``fr_burst``, ``fr_source[7:0]``                      in   north  M5     67.596 to 74.124    500 ps      5 ns
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  in   north  M5     6.396 to 39.852     10 ns       5 ns
``reg_ack``, ``reg_rdata[31:0]``                      out  north  M5     40.668 to 66.780    10 ns       5 ns
``rst_n``, ``reg_rst_n``                              in   north  M5     3.948, 4.764        1 ns bound  5 ns
``scan_en``, ``scan_mode``                            in   north  M5     74.940, 75.756      held at 0   held at 1
``scan_in[42:0]``                                     in   north  M5     80.844 to 163.500   none        5 ns
``scan_in[43]``                                       in   north  M5     165.468             none        5 ns
``scan_out[43:0]``                                    out  north  M5     172.716 to 277.980  hold only   5 ns
``clk``                                               in   north  M5     168.636             clock       clock
``reg_clk``                                           in   north  M5     5.580               clock       clock
====================================================  ===  =====  =====  ==================  ==========  =========

The ``reg_`` ports and ``scan_in[43]``, ``scan_out[43]`` and ``reg_rst_n``
are timed against ``reg_clk``, whose 10 ns budget in mode ``func`` is half
its 20 ns period. Every other port is timed against ``clk``. The resets are
asynchronous, and in mode ``func`` only the wire from each pin to its
synchronizer is bounded, to one ``clk`` period, with no hold check.
``scan_in`` is a static input in mode ``func``, with its wire likewise
bounded to one ``clk`` period and no hold check. ``scan_out`` has no setup requirement in mode ``func``, where it is not
defined, and keeps its hold check. The ``scan_in`` pins lie west of
``clk`` and the ``scan_out`` pins east of it.

1.3 Lane pins
-------------

The data pins of each lane lie beside the tile row that takes the lane.
Row r carries lane r in its upper half and lane 15-r in its lower half.
``eq_data`` and ``pr_data`` of one lane are at the same heights on the
west and east edges, 32 pins at a pitch of 0.576 um with bit 0 lowest. The
heights in run top-f16's layout are given in the following table.

===  ==================  ==========  ==================  ==========
row  upper lane          y (um)      lower lane          y (um)
===  ==================  ==========  ==================  ==========
0    0                   391.836     15                  370.332
1    1                   340.812     14                  319.308
2    2                   289.740     13                  268.284
3    3                   238.716     12                  217.260
4    4                   187.692     11                  166.236
5    5                   136.668     10                  115.212
6    6                   85.644      9                   64.188
7    7                   34.620      8                   13.164
===  ==================  ==========  ==================  ==========

The y figure is the centre of the lane's bit 0, and bit 31 lies 17.856 um
above it.

2 Clocks
========

2.1 Clock entry
---------------

``clk`` (1.0 GHz) enters on the north edge at x = 168.636 um, above the
vertical channel between the tile columns. ``reg_clk`` (50 MHz) enters on
the north edge at x = 5.580 um, beside the register port above the west
band. The two clocks are asynchronous to each other in mode ``func``. In
mode ``shift`` both run at 10 ns.

2.2 Insertion delays
--------------------

The insertion delays of both levels are given in the following table, in
ps. The tile's figures are the rising clock tree paths of its Liberty views
and the mean arrival at its registers read by the sign-off command, both
from run tile-f19. The top's figures are the clock arrivals at its
registers read by the sign-off command, which times the tiles by their
views: the means from run top-f19, and the earliest and latest register
from run top-f16, whose figures were not read again.

=============================================  =======  =======  =======  =========
figure                                         SS       TT       FF       run
=============================================  =======  =======  =======  =========
tile, ``max_clock_tree_path`` of its view      125.1    93.4     75.4     tile-f19
tile, ``min_clock_tree_path`` of its view      108.4    80.1     64.1     tile-f19
tile, mean arrival at its registers            127.6    93.7     74.5     tile-f19
top, ``clk``, mean arrival at its registers    409.1    316.2    263.3    top-f19
top, ``clk``, earliest register                312.5    250.8    216.2    top-f16
top, ``clk``, latest register                  478.6    384.4    330.1    top-f16
top, ``reg_clk``, mean arrival                 88.1     64.1     50.4     top-f19
target at each tile ``clk`` pin                284.0    222.8    187.9    both
=============================================  =======  =======  =======  =========

The target is the top's mean less the tile's ``max_clock_tree_path``, from
runs tile-f19 and top-f19. The earliest ``clk`` register at every corner is
the second stage of the core reset synchronizer
(``u_core_reset_sync.second_stage``). The next earliest is at 377.9 ps at SS.

2.3 Tile clock pins
-------------------

The top's tree must drive each tile's ``clk`` pin earlier than the top's
registers by the tile's insertion delay, so that the registers of both
levels are clocked together at one mean arrival. A late tile pin moves the
whole tile late against the top, which costs setup on paths from the tile
to the top and hold on paths from the top into the tile. The tile pins get
a distribution of their own after the tree is built
(``flow/cfr_top/tile_clocks.tcl``), which is balanced again on
global-route parasitics (``flow/cfr_top/tile_clocks_grt.tcl``). In run
top-f19 the pins read 14.9 to 17.8 ps late at SS on global-route
parasitics after that balance.

The flow's sessions time the clock with the constraints' late derate of
1.05, so their register mean lies above the sign-off command's (428.6 ps
against 409.1 ps at SS on the final database of run top-f19). Their target
is that mean less the tile's ``max_clock_tree_path`` times the same derate,
that is less 131.3 ps at SS and 79.2 ps at FF.

The trim stage starts from the routed database. Its first step
(``flow/cfr_top/clock_trim.tcl``) trims the three port-register bands and
their leaves at SS towards the register mean by cell flavour, which moves
no cell and no wire. In run top-f19 it brought the band means from -40.1,
+26.9 and -11.1 ps to within 1.9 ps of the register mean. Its second step
(commit ``8cb71f0``) gives each cell of the tile distribution, from the
feed to the leaves, the flavour that brings the mean of the tile pins that
it drives nearest 8 ps late at SS. The aim is late rather than on target
because the paths from the top into the tiles (T9) hold the tiles'
lateness as slack. A swap is kept only if the worst setup slack, without
the scan inputs, and the worst setup at the tiles' ``link_in`` pins do not
fall by more than 0.1 ps. The flavour passes and the routed ECO that follow
in the same stage mend the last setup, hold and slew misses. The routed ECO
also feeds a leaf of the register tree from the node above it when its
registers launch setup misses into tile pins and have the setup to spare
at their D pins. In run top-f19 that moved the eight ``u_nco.freq``
``_rep3`` clones' leaf 37.3 ps earlier, for the broadcast paths into
tiles 8 and 9. Since commit ``9ed1812`` the routed ECO first sets the
clock leaf of a tile whose inputs miss setup one flavour slower, while the
tile's outputs and its inputs' hold keep their margin; where a whole leaf
cannot move, it clocks a single launch register from its leaf's input when
that register's D pin has the stage to spare. In study top-v22, the
routed ECO of commit ``b9c546a`` on run top-f22's database run to a
finished layout, this closed every setup check of sign-off through the
views and left flat setup at +0.4 ps at SS (``runs/top-f24.rst``).

The pins were read by the flow on extracted parasitics at SS and FF, on the
routed database before the trim stage and on the final one after it, in
run top-f19. The offsets from the target are given in the following table,
in ps, with a positive offset for a late pin.

====  ========  ========  ========  ========
tile  SS        SS        FF        FF
      before    after     before    after
====  ========  ========  ========  ========
0     +34.7     +8.3      +16.5     +7.7
1     +34.3     +8.0      +17.6     +8.8
2     +34.0     +8.6      +15.6     +7.4
3     +35.4     +10.1     +16.8     +9.0
4     +24.5     +6.0      +9.8      +3.8
5     +27.6     +9.8      +12.6     +7.1
6     +23.0     +10.1     +8.8      +4.8
7     +23.8     +6.6      +9.5      +4.4
8     +21.6     +9.0      +7.5      +3.8
9     +22.2     +9.4      +8.1      +4.1
10    +23.0     +4.8      +8.2      +2.6
11    +23.1     +4.8      +8.6      +2.7
12    +32.0     +6.5      +13.7     +5.6
13    +31.5     +6.5      +13.5     +5.7
14    +30.3     +11.8     +13.9     +8.5
15    +32.4     +5.9      +15.8     +6.8
====  ========  ========  ========  ========

After the trim stage the pins lie +4.8 to +11.8 ps from the target at SS and
+2.6 to +9.0 ps at FF, every one within 15 ps. The port registers lie within
-12.8 to +11.4 ps of the mean at SS and -24.8 to -1.9 ps at FF, where they had spread
from -51.7 to +31.6 ps and -40.1 to +7.6 ps before the trim stage. The
sign-off command passes setup and hold in both modes on this layout
(+3.1 ps at SS and +3.7 ps at FF).

3 Resets
========

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer into its own domain, after which every reset is
synchronous. Either reset can be asserted alone, or both together, and
each must stay asserted for at least 4 ``reg_clk`` periods (80 ns) in
every case, which covers both synchronizers and a full register handshake
(the *Ixworth-CFR interface specification*, section 4). The effect of each
reset is given in the following table.

=============  ===========  ==================================  ===============================
reset          domain       clears                              keeps
=============  ===========  ==================================  ===============================
``rst_n``      ``clk``      every ``clk`` register, the tiles'  the core read data register and
                            registers and the context valid     the context SRAM's contents
                            flops included, so ``pr_valid``,
                            ``pr_data``, ``fb_valid`` and
                            ``fb_freq`` are zero
``reg_rst_n``  ``reg_clk``  the register-port state, so         the core, which keeps running,
                            ``reg_ack`` and ``reg_rdata`` are   and the held request fields
                            zero and ``reg_req`` is ignored
=============  ===========  ==================================  ===============================

The core reset takes effect from the third ``clk`` edge after ``rst_n``
falls, and the third edge after it rises is the first normal edge. While it
is in force, announcements and ``eq_`` samples are ignored and the
register port completes no new transfer. An access that the core
acknowledged before the reset took effect may still complete, up to two
``reg_clk`` periods into the reset, with its pre-reset read data.

The register-port reset takes effect from the third ``reg_clk`` edge after
``reg_rst_n`` falls. A core access in flight is finished and its result
dropped. After the reset ends, a request that is already raised is
accepted in the first ``reg_clk`` cycle.

With both resets together, both domains reset as above, and an access in
the first cycle after both end is served. The bench runs ``reset_core``,
``reset_reg`` and ``reset_both`` cover the three cases.

In mode ``shift``, ``scan_mode`` bypasses both synchronizers, so the resets
act on the registers directly from the pins. Both must be held deasserted
while shifting.

4 Scan
======

4.1 Chains
----------

Every flop is a scan flop, and the block has 44 chains. Chains 0 to 31
are the tiles' own, two for each tile (tile t on chains 2t and 2t+1), and
chains 32 to 43 are the top's, stitched by location after placement. The
scan flops have only an inverting output, so the data inverts at every
stage, and a chain of odd length delivers its input inverted. The lengths
read from the stitch reports of runs tile-f19 and top-f19 are given in the
following table.

============================  ===========  ==========  ============  ==========
chains                        clock        flops each  at scan_out   run
============================  ===========  ==========  ============  ==========
0, 2, ... 30                  ``clk``      486         true          tile-f19
1, 3, ... 31                  ``clk``      485         inverted      tile-f19
32 to 35, 37, 38, 40 to 42    ``clk``      306         true          top-f19
36, 39                        ``clk``      307         inverted      top-f19
43                            ``reg_clk``  83          inverted      top-f19
============================  ===========  ==========  ============  ==========

That makes 971 flops in each tile and 3,451 in the top's own logic, 18,987
in all. The chains of both levels are stitched again in every layout, so
their members and lengths must be taken from the stitch report of the
build that is handed over (``3_3_scan_chains.rpt`` of each level).

4.2 Shift procedure
-------------------

Scan shift is specified at 100 MHz.

1. Hold ``rst_n`` and ``reg_rst_n`` high, and set ``scan_mode`` to 1. It
   is static, and bypasses the reset synchronizers.
2. Set ``scan_en`` to 1. It also enables every clock gate.
3. Run ``clk`` and ``reg_clk`` at 10 ns, in phase. Chain 43 shifts on
   ``reg_clk`` and the others on ``clk``.
4. Apply ``scan_in`` and sample ``scan_out`` with the 5 ns budgets of
   section 1.2, for 486 cycles to load or unload every chain.

No capture procedure is specified, and no capture cycle has been timed or
simulated.

4.3 Shift test
--------------

``make tile-shift`` and ``make top-shift`` run ``scripts/scan_shift.py`` on
the placed netlist of each level, built with the kit's cell models in
Verilator at zero delay. The test flushes every chain with zeros, shifts
128 random bits through all chains at once, and passes when every chain
delivers the pattern after its stitched length, inverted when that length
is odd. At the top each tile is a scan-only stand-in with the tile's
stitched chain lengths. Both levels passed in runs tile-f19 (2 chains)
and top-f19 (44 chains). The routed netlists were not shifted.

Shift timing is covered by the sign-off command in mode ``shift``. At SS
the setup slack was +4.16 ns in the tile (run tile-f19) and +3.79 ns at
the top (run top-f19). Hold in mode ``shift`` is met at FF, by 9.7 ps in the
tile and 3.7 ps at the top.

5 Power
=======

5.1 Grid
--------

The block has one supply pair, VDD and VSS. The straps of each level are
given in the following table, with each width and spacing for one net and
the pitch of one VDD and VSS pair.

=====  ==========  ==========  ============  ==========  ====================================
layer  direction   width (um)  spacing (um)  pitch (um)  level
=====  ==========  ==========  ============  ==========  ====================================
M1     horizontal  0.018       n/a           0.54        tile and top, cell rails
M2     horizontal  0.018       n/a           0.54        tile and top, cell rails
M5     vertical    0.120       0.072         5.4         tile and top
M6     horizontal  0.288       0.096         5.4         tile and top, the tile's supply pins
M7     vertical    0.544       0.544         10.8        top, over the rows and the tiles
M8     horizontal  1.6         1.6           10.8        top
M9     vertical    1.6         1.6           21.6        top, the block's supply pins
=====  ==========  ==========  ============  ==========  ====================================

The tile's M6 straps run to its outline and meet the top's M7 straps above
them, with a halo of 0.5 um around each tile. The SRAMs' M4 supply pins
meet the M5 straps, with a halo of 1 um. M8 is placed at twice M9's
density to spread the current from the single M9 strap under each bump
pad. The grids are defined in ``flow/cfr_top/pdn.tcl`` and
``flow/cfr_tile/pdn.tcl``.

5.2 Bumps
---------

The block is fed through flip-chip bumps on a 50 um grid for each rail,
with the VSS grid offset by half a pitch in both directions (the
*Ixworth-CFR functional and physical specification*, section 8). Each
bump's 16 um pad lands on the nearest M9 strap of its rail. The sign-off
configuration gives 48 VDD pads and 40 VSS pads, each as 11
feed points along its strap.

5.3 Static drop
---------------

The static drop may reach 3% of the supply on each rail, shared as 1.0%
inside a tile and 2.0% at the top. Each SRAM is counted at 3 mW. The
analysis is static at 0.70 V, with the power of the bench workload at TT
(13.1 mW for a tile in run tile-f19 and 237.1 mW for the block in run
top-f19). The measured drops are given in the following table.

=======  =====  ===========  ==========  ==========  ==========
level    rail   worst (mV)   drop        budget      run
=======  =====  ===========  ==========  ==========  ==========
tile     VDD    2.28         0.33%       1.0%        tile-f19
tile     VSS    2.19         0.31%       1.0%        tile-f19
top      VDD    11.0         1.57%       2.0%        top-f19
top      VSS    12.6         1.80%       2.0%        top-f19
=======  =====  ===========  ==========  ==========  ==========

The tile's drop is not part of the top's analysis. Added, the worst drops
are 13.3 mV on VDD and 14.8 mV on VSS, 1.9% and 2.1% of the supply,
against 3%.

6 SRAMs
=======

The two ``fakeram7_256x32`` macros hold the burst contexts
(``u_burst_ctx.u_context_ram.u_ram``) and the DFT window
(``u_dft_decim.u_window_ram.u_ram``). Each is a block of 8.36 x 42.0 um in
the west band. The kit gives it a typical Liberty view only (0.70 V, 25 C)
and an abstract LEF, which leaves the following estimated or unchecked.

* Timing at SS and FF. The typical view is used at every corner, with
  twice the cell derate of the standard cells (0.90 early and 1.10 late
  against 0.95 and 1.05). The sign-off command marks every path that
  touches an SRAM as an estimate.
* Power. Each SRAM is counted at the 3 mW of section 5.3 in the power and
  drop analyses.
* Layout. The macro is an abstract, so the GDS holds no SRAM layout, and
  DRC and LVS do not check inside it. The chip team must merge the real
  macro's layout and check it.

7 Open items
============

The block is not signed off. On the layouts of top-f19, which pass the
sign-off command, flat timing of both levels misses setup at SS in mode
``func`` by 5.4 ps, on two stages into tile 8. The stage balance counts
the loop stages T1 to T10 (the *Ixworth-CFR functional and physical
specification*, section 3.3, and finding R19 of the *Ixworth-CFR design
review*).

Both misses came from the tile's timing views. Their input checks were
scalars, measured with the tile's own 14 ps input edge, while the top
delivers edges up to 300 ps, and the clock-to-output arc of a link pin was
measured into a lumped load while tile 7's output cell drove half the
channel behind its own wire. The flow now writes each input check as a
table of the input edge, with the tile's derates (``make tile-views``), and
gives each link net from tile 7 to tile 8 a feed beside tile 7's pin and a
repeater halfway. A chip team that times the top with the tile views of
this flow reads its paths into the tiles as the flat netlists do, within a
few ps (2.4 ps pessimistic on the path into tile 8's ``bc_freq[18]`` of
top-f19).

No layout of the present flow has been through a ``make signoff`` to its
end. Study top-v23 finished the layout that the present flow routes from
run top-f24's database and ran the sign-off and the project checks on it
(``runs/top-f24.rst``): T4 and T9 meet flat (+1.8 and +10.3 ps), and the
one setup miss, through the views (-11.7 ps) and flat (-8.3 ps, counted in
T5), is the reset path into tile 8. The stage spread over T1 to T10 is
68.8 ps there, below the check's limit of 200 ps, and T0 has +231.7 ps.

The items open are given in the following table.

===========================  =========================================  ==========================================  =================
item                         figure                                     cause                                       run
===========================  =========================================  ==========================================  =================
tile reset pins              -11.7 ps at SS through the views and       a reset tree of an OR2, an AND2, an         top-v23,
                             -8.3 ps flat from                          inverter and six buffers over long wires,   top-f24
                             ``u_core_reset_sync.second_stage`` to      against 409.8 ps of setup in the tile
                             tile 8's ``rst_n``; tiles 15, 9 and 14     view; no step of the flow mends it
                             -5.5 to -1.4 ps before the routed ECO
hold into ``e1_data[231]``   -9.25 ps at FF in both modes, flat and in  not traced; the pair met hold before the    top-v22
                             sign-off, from the port register           routed ECO and has no hold buffer; top-v23
                             ``e0_data[231]``, in study top-v22 only    met hold (+3.0 ps)
SRAM views                   typical only, so paths that touch an SRAM  the kit's ``fakeram7_256x32`` (section 6)   all runs
                             are estimates at SS and FF
hand-off views               not written from these layouts, and no     not run in the time of the layout runs;     top-f19
                             release has been cut after 1.0; their      ``scripts/handoff/timing_view.tcl`` still
                             input checks are scalars                   writes scalar checks
===========================  =========================================  ==========================================  =================

