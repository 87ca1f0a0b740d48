..
   ==========================================================================
   integration.rst : hand-off notes for the chip team
   ==========================================================================

=================================
Ixworth-CFR integration notes
=================================

Ixworth-CFR is handed over as one hard block, ``cfr_top``, built in two
levels. Sixteen instances of the lane tile ``cfr_tile`` (85.860 x 42.930 um,
run tile-f2) stand in two columns inside the top, together with two
``fakeram7_256x32`` macros and the top's own logic. The top's die is
282.096 x 422.280 um with a core of 279.936 x 420.120 um (run top-f2).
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
0.70 V and 25 C, and FF at 0.77 V and 0 C. Runs tile-f2 and top-f2 wrote
the tile's LEF and its Liberty at all three corners, but not the top's LEF
and Liberty.

The block is not signed off. The figures of these notes come from runs
tile-f2 and top-f2, one ``make signoff`` of commit ``65528b4``, and will be
renewed from the release run. The tile ends SIGNOFF OPEN. The second
sign-off of run top-f2's layout ends SIGNOFF OPEN with 26 checks passed,
among them the RTL comparison, equivalence, gate-level runs, crossings,
static IR drop, routing, DRC and LVS. The open items are listed in
section 7.

1 Pins and budgets
==================

1.1 Budgets
-----------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The chip's clock tree must therefore include the
block's insertion delay, which places that reference 448.2 ps after the
``clk`` pin and 97.0 ps after the ``reg_clk`` pin at SS (section 2.2, run
top-f2).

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
edge. Positions are pin centres in run top-f2's layout, measured from the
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
``scan_in[42:0]``                                     in   north  M5     80.844 to 163.500   500 ps      5 ns
``scan_in[43]``                                       in   north  M5     165.468             10 ns       5 ns
``scan_out[43:0]``                                    out  north  M5     172.716 to 277.980  hold only   5 ns
``clk``                                               in   north  M5     168.636             clock       clock
``reg_clk``                                           in   north  M5     5.580               clock       clock
====================================================  ===  =====  =====  ==================  ==========  =========

The ``reg_`` ports and ``scan_in[43]``, ``scan_out[43]`` and ``reg_rst_n``
are timed against ``reg_clk``, whose 10 ns budget in mode ``func`` is half
its 20 ns period. Every other port is timed against ``clk``. The resets are
asynchronous, and in mode ``func`` only the wire from each pin to its
synchronizer is bounded, to one ``clk`` period, with no hold check.
``scan_out`` has no setup requirement in mode ``func``, where it is not
defined, and keeps its hold check. The ``scan_in`` pins lie west of
``clk`` and the ``scan_out`` pins east of it.

1.3 Lane pins
-------------

The data pins of each lane lie beside the tile row that takes the lane.
Row r carries lane r in its upper half and lane 15-r in its lower half.
``eq_data`` and ``pr_data`` of one lane are at the same heights on the
west and east edges, 32 pins at a pitch of 0.576 um with bit 0 lowest. The
heights in run top-f2's layout are given in the following table.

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
ps. The tile's figures are the clock tree paths of its Liberty views and
the mean arrival at its registers read by the sign-off command, both from
run tile-f2. The top's figures are the clock latency figures of the
sign-off command on run top-f2's layout, which time the tiles by their
views.

=============================================  =======  =======  =======  =========
figure                                         SS       TT       FF       run
=============================================  =======  =======  =======  =========
tile, ``max_clock_tree_path`` of its view      126.8    94.3     76.0     tile-f2
tile, ``min_clock_tree_path`` of its view      108.9    80.5     64.2     tile-f2
tile, mean arrival at its registers            127.4    93.6     74.3     tile-f2
top, ``clk``, mean arrival at its registers    448.2    349.2    292.5    top-f2
top, ``clk``, earliest register                383.8    295.4    249.0    top-f2
top, ``clk``, latest register                  520.5    405.3    344.4    top-f2
top, ``reg_clk``, mean arrival                 97.0     70.5     55.3     top-f2
target at each tile ``clk`` pin                321.4    254.9    216.5    both
=============================================  =======  =======  =======  =========

The target is the top's mean less the tile's ``max_clock_tree_path``, from
runs tile-f2 and top-f2.

2.3 Tile clock pins
-------------------

The top's tree must drive each tile's ``clk`` pin earlier than the top's
registers by the tile's insertion delay, so that the registers of both
levels are clocked together at one mean arrival. A late tile pin moves the
whole tile late against the top, which costs setup on paths from the tile
to the top and hold on paths from the top into the tile. The flow aims
every pin at its target on placement parasitics right after the tree is
built (``flow/cfr_top/tile_clocks.tcl``), and in run top-f2 it read every
pin from 8.7 ps early to 41.0 ps late at that stage.

The routed pins were read in an OpenSTA session on run top-f2's routed
database with the sign-off SPEF and the constraints of mode ``func``. The
session takes the latest rising arrival with the constraints' derates, so
its figures lie above the sign-off command's (477.7 ps against 448.2 ps
for the top's registers at SS). Each offset is therefore taken against the
same session's own target, the top's mean less the mean arrival at the
tile's registers in a session of the same kind on run tile-f2 (137.6 ps at
SS, 79.9 ps at FF). The targets are 340.1 ps at SS and 231.6 ps at FF. The
arrivals and offsets are given in the following table, in ps, with a
positive offset for a late pin.

====  ========  ========  ========  ========
tile  SS        offset    FF        offset
====  ========  ========  ========  ========
0     334.7     -5.4      235.4     +3.8
1     448.6     +108.5    294.5     +62.9
2     432.6     +92.5     264.9     +33.3
3     448.8     +108.7    301.2     +69.6
4     297.1     -43.0     212.3     -19.3
5     382.0     +41.9     276.3     +44.7
6     373.0     +32.9     244.3     +12.7
7     376.6     +36.5     271.2     +39.6
8     409.8     +69.7     313.4     +81.8
9     403.9     +63.8     307.6     +76.0
10    372.1     +32.0     260.5     +28.9
11    386.0     +45.9     290.4     +58.8
12    405.6     +65.5     298.0     +66.4
13    315.1     -25.0     208.5     -23.1
14    340.0     -0.1      237.3     +5.7
15    366.6     +26.5     260.6     +29.0
====  ========  ========  ========  ========

In run top-f2 the routed pins therefore spread from 43.0 ps early to
108.7 ps late at SS, and 12 of the 16 pins are late. This drives the
worst setup and hold paths of section 7.

Note that the flow's target uses the tile's ``max_clock_tree_path``
(126.8 ps at SS), while the flow judges the top's registers with the
derates, as the session above does. On that basis the tile's registers sit
137.6 ps after its pin, so the flow aims every pin about 11 ps late at SS
before any error of the placement parasitics.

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
``reg_rst_n``  ``reg_clk``  the register-port state, so         the core, which keeps running
                            ``reg_ack`` and ``reg_rdata`` are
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
read from the stitch reports of runs tile-f2 and top-f2 are given in the
following table.

=====================  ===========  ==========  ============  ==========
chains                 clock        flops each  at scan_out   run
=====================  ===========  ==========  ============  ==========
0, 2, ... 30           ``clk``      474         true          tile-f2
1, 3, ... 31           ``clk``      473         inverted      tile-f2
32, 34, 36 to 40       ``clk``      303         inverted      top-f2
33, 35, 41, 42         ``clk``      302         true          top-f2
43                     ``reg_clk``  83          inverted      top-f2
=====================  ===========  ==========  ============  ==========

That makes 947 flops in each tile and 3,412 in the top's own logic, 18,564
in all. The top's chains are stitched again in every layout, so their
members and lengths must be taken from the release run's stitch report
(``3_3_scan_chains.rpt`` of each level).

4.2 Shift procedure
-------------------

Scan shift is specified at 100 MHz.

1. Hold ``rst_n`` and ``reg_rst_n`` high, and set ``scan_mode`` to 1. It
   is static, and bypasses the reset synchronizers.
2. Set ``scan_en`` to 1. It also enables every clock gate.
3. Run ``clk`` and ``reg_clk`` at 10 ns, in phase. Chain 43 shifts on
   ``reg_clk`` and the others on ``clk``.
4. Apply ``scan_in`` and sample ``scan_out`` with the 5 ns budgets of
   section 1.2, for 474 cycles to load or unload every chain.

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
stitched chain lengths. Both levels passed in runs tile-f2 (2 chains) and
top-f2 (44 chains). The routed netlists were not shifted.

Shift timing is covered by the sign-off command in mode ``shift``. At SS
the setup slack was +4.16 ns in the tile (run tile-f2) and +3.82 ns at the
top (run top-f2). The top's hold at FF misses by 24.4 ps on the same tile
inputs as in mode ``func`` (section 7).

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
configuration of run top-f2 gives 48 VDD pads and 40 VSS pads, each as 11
feed points along its strap.

5.3 Static drop
---------------

The static drop may reach 3% of the supply on each rail, shared as 1.0%
inside a tile and 2.0% at the top. Each SRAM is counted at 3 mW. The
analysis is static at 0.70 V, with the power of the bench workload at TT
(12.7 mW for a tile, 228.9 mW for the block). The measured drops are given
in the following table.

=======  =====  ===========  ==========  ==========  ==========
level    rail   worst (mV)   drop        budget      run
=======  =====  ===========  ==========  ==========  ==========
tile     VDD    2.25         0.32%       1.0%        tile-f2
tile     VSS    2.49         0.36%       1.0%        tile-f2
top      VDD    10.8         1.54%       2.0%        top-f2
top      VSS    12.4         1.77%       2.0%        top-f2
=======  =====  ===========  ==========  ==========  ==========

The tile's drop is not part of the top's analysis. Added, the worst drops
are 1.86% on VDD and 2.13% on VSS against 3%.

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

This section and section 2.3 still give runs tile-f2 and top-f2. The
closing run of this round (runs tile-f4 and top-f3) signed the tile off and
left the top open, as given in ``runs/top-f3.rst`` and the README.

The items open at this release are given in the following table. Each
follows a row of ``signoff/pending`` or the open list of the README, and
each figure is read at sign-off unless the row says otherwise.

===========================  =========================================  ==========================================  ===============
item                         figure                                     cause                                       run
===========================  =========================================  ==========================================  ===============
top register setup, SS       -99.7 ps, 195 endpoints, 6.16 ns in all,   tile clock pins land late after routing     top-f2
                             worst from tile 1's ``red_power[1]`` to a  (section 2.3), tile 1's by 108.5 ps
                             power-monitor partial sum
top hold, FF                 -24.4 ps, 38 endpoints in ``func`` and 39  the same late tile pins, worst tile 1,      top-f2
                             in ``shift``, on tile ``in_data`` inputs   whose capture clock is late
top ``scan_out`` setup, SS   -141.4 ps on 15 ports, worst               ``scan_out`` has had no setup requirement   top-f2
                             ``scan_out[15]`` from tile 7               in ``func`` since this run, and no
                                                                        sign-off has yet been run without it
top port-register skew       71.6 ps at SS (53 of 1,076 registers),     the wrap and equalizer registers land off   top-f2
                             56.1 ps at TT, 51.8 ps at FF, against      the mean of the top's registers
                             50 ps
top slew                     6 pins over 320 ps at SS, up to 383 ps     placement buffers' long nets into output    top-f2
                                                                        buffers and the equalizer bank
tile output ``red_err[10]``  -18.3 ps at SS against its 860 ps budget,  the scan flop has only QN, so an inverter,  tile-f2
                             4 endpoints, 25.4 ps in all                a placement buffer and the port buffer
                                                                        follow it
top verdict                  OPEN while the tile is OPEN                the tile's ``red_err[10]`` output           top-f2
flat timing of both levels   setup -147.0 ps at SS on the lane link,    the tile clock pins' spread                 tile-f2, top-f2
                             hold -30.7 ps at FF, 169.3 ps of clock
                             skew across the levels at SS
review finding R13           lane 0 corrected one cycle after the       by design                                   none
                             other lanes
review finding R15           loop stability limit at gear 0 near        loop gains set for the nominal input        none
                             full-scale input                           level
SRAM views                   typical only                               the kit's ``fakeram7_256x32`` (section 6)   all runs
===========================  =========================================  ==========================================  ===============

Findings R13 and R15 are those of the *Ixworth-CFR design review*. The
tile clock pins are the main open cause. A balancing step on
global-route parasitics, kept outside the flow, took run top-f2's clock
tree to a routed layout whose register setup read -11.3 ps, ``scan_out``
-99.1 ps and FF hold -6.1 ps at sign-off (run top-k2). Its other checks
were not run.
