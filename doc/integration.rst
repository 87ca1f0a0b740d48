..
   ==========================================================================
   integration.rst : hand-off notes for the chip team
   ==========================================================================

=================================
Ixworth-CFR integration notes
=================================

Ixworth-CFR is handed over as one hard block, ``cfr_top``, built in two
levels. Sixteen instances of the lane tile ``cfr_tile`` (85.860 x 42.930 um,
run tile-f6) stand in two columns inside the top, together with two
``fakeram7_256x32`` macros and the top's own logic. The top's die is
282.096 x 422.280 um with a core of 279.936 x 420.120 um (run top-f5).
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
0.70 V and 25 C, and FF at 0.77 V and 0 C. Runs tile-f6 and top-f5 wrote
the tile's LEF and its Liberty at all three corners, but not the top's LEF
and Liberty.

These notes describe release 1.0, the design of commit ``eda9bf2``. Their
figures come from its release build, runs tile-f6 and top-f5, one ``make
signoff`` on a clean checkout, unless a figure names another run. The tile
is signed off (SIGNOFF PASS, also with ``--release``). The top is not signed
off. Its sign-off ends SIGNOFF OPEN with 27 checks passed, among them setup,
the RTL comparison, equivalence, gate-level runs, crossings, static IR drop,
routing, DRC and LVS, and with clock slew, shift hold and two latency goals
open. The open items are listed in section 7. ``make handoff`` writes the
top's LEF and Liberty views from its routed database.

1 Pins and budgets
==================

1.1 Budgets
-----------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The chip's clock tree must therefore include the
block's insertion delay, which places that reference 395.3 ps after the
``clk`` pin and 94.3 ps after the ``reg_clk`` pin at SS (section 2.2, run
top-f5).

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
edge. Positions are pin centres in run top-f5's layout, measured from the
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
heights in run top-f5's layout are given in the following table.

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
from run tile-f6. The top's figures are the clock arrivals at its
registers read by the sign-off command on run top-f5's layout, which times
the tiles by their views.

=============================================  =======  =======  =======  =========
figure                                         SS       TT       FF       run
=============================================  =======  =======  =======  =========
tile, ``max_clock_tree_path`` of its view      125.4    93.5     75.5     tile-f6
tile, ``min_clock_tree_path`` of its view      107.9    79.9     63.8     tile-f6
tile, mean arrival at its registers            126.0    92.5     73.5     tile-f6
top, ``clk``, mean arrival at its registers    395.3    306.7    256.5    top-f5
top, ``clk``, earliest register                360.8    284.8    230.7    top-f5
top, ``clk``, latest register                  485.4    386.4    329.0    top-f5
top, ``reg_clk``, mean arrival                 94.3     68.6     53.9     top-f5
target at each tile ``clk`` pin                269.9    213.2    180.9    both
=============================================  =======  =======  =======  =========

The target is the top's mean less the tile's ``max_clock_tree_path``, from
runs tile-f6 and top-f5.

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
top-f5 the pins read 24.4 to 25.7 ps late at SS on global-route parasitics
before that balance and 4.5 to 5.9 ps late after it.

The flow's sessions time the clock with the constraints' late derate of
1.05, so their register mean lies above the sign-off command's (415.4 ps
against 395.3 ps at SS on the final layout of run top-f5). Their target is
that mean less the tile's ``max_clock_tree_path`` times the same derate,
that is less 131.7 ps at SS and 79.3 ps at FF. The routed pins were read
by the flow on extracted parasitics of run top-f5's routed database, at SS
and FF, before and after the trim stage. That stage trims the port registers'
bands and mends the last setup and hold misses by cell flavour, and it
does not trim the tile pins. The offsets from the target are given in the
following table, in ps, with a positive offset for a late pin.

====  ========  ========  ========  ========
tile  SS        SS        FF        FF
      before    after     before    after
====  ========  ========  ========  ========
0     +37.5     +31.6     +14.6     +12.1
1     +33.5     +27.7     +11.2     +8.8
2     +40.8     +34.9     +16.5     +14.1
3     +39.1     +33.2     +15.4     +12.9
4     +37.1     +31.2     +14.0     +11.6
5     +38.1     +32.2     +15.1     +12.7
6     +31.7     +25.8     +10.1     +7.7
7     +29.6     +23.7     +8.3      +5.9
8     +33.6     +27.7     +11.8     +9.4
9     +31.7     +25.9     +10.2     +7.8
10    +33.8     +28.0     +11.4     +9.0
11    +34.9     +29.0     +12.2     +9.7
12    +34.8     +29.0     +11.6     +9.2
13    +37.3     +31.4     +13.4     +11.0
14    +32.1     +26.3     +9.9      +7.5
15    +33.1     +27.2     +10.6     +8.2
====  ========  ========  ========  ========

Every pin is late. The arrivals at the pins moved by at most 0.2 ps in the
trim stage, and the offsets fell because the stage raised the register
mean from 409.7 to 415.4 ps at SS and from 266.3 to 268.6 ps at FF. After
the trim the pins lie 23.7 to 34.9 ps late at SS and 5.9 to 14.1 ps late at
FF. The port registers lie within -9.8 to +6.7 ps of the mean at SS and
-22.0 to -1.8 ps at FF, where they had spread from -43.8 to +37.5 ps and
-36.4 to +9.7 ps before the trim. The sign-off command passes setup and
hold in mode ``func`` on this layout (+5.4 ps at SS and +4.0 ps at FF).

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
read from the stitch reports of runs tile-f6 and top-f5 are given in the
following table.

============================  ===========  ==========  ============  ==========
chains                        clock        flops each  at scan_out   run
============================  ===========  ==========  ============  ==========
0, 2, ... 30                  ``clk``      474         true          tile-f6
1, 3, ... 31                  ``clk``      473         inverted      tile-f6
32 to 34, 36, 37, 39 to 42    ``clk``      303         inverted      top-f5
35, 38                        ``clk``      304         true          top-f5
43                            ``reg_clk``  83          inverted      top-f5
============================  ===========  ==========  ============  ==========

That makes 947 flops in each tile and 3,418 in the top's own logic, 18,570
in all. The top's chains are stitched again in every layout, so their
members and lengths must be taken from the release build's stitch report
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
stitched chain lengths. Both levels passed in runs tile-f6 (2 chains) and
top-f5 (44 chains). The routed netlists were not shifted.

Shift timing is covered by the sign-off command in mode ``shift``. At SS
the setup slack was +4.16 ns in the tile (run tile-f6) and +3.97 ns at the
top (run top-f5). The top's hold at FF misses by 7.8 ps on two endpoints,
from ``rst_n`` to ``u_csr.gear_ki[28]`` and ``u_csr.gear_kp[28]``
(section 7).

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
configuration of run top-f5 gives 48 VDD pads and 40 VSS pads, each as 11
feed points along its strap.

5.3 Static drop
---------------

The static drop may reach 3% of the supply on each rail, shared as 1.0%
inside a tile and 2.0% at the top. Each SRAM is counted at 3 mW. The
analysis is static at 0.70 V, with the power of the bench workload at TT
(12.7 mW for a tile in run tile-f6 and 230.1 mW for the block in run
top-f5). The measured drops are given in the following table.

=======  =====  ===========  ==========  ==========  ==========
level    rail   worst (mV)   drop        budget      run
=======  =====  ===========  ==========  ==========  ==========
tile     VDD    2.21         0.32%       1.0%        tile-f6
tile     VSS    2.20         0.31%       1.0%        tile-f6
top      VDD    10.8         1.55%       2.0%        top-f5
top      VSS    12.4         1.77%       2.0%        top-f5
=======  =====  ===========  ==========  ==========  ==========

The tile's drop is not part of the top's analysis. Added, the worst drops
are 1.86% on VDD and 2.09% on VSS against 3%.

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

The items open after runs tile-f6 and top-f5 are given in the following
table. Each sign-off item follows a row of the sign-off configuration's
pending list, and each figure is read at sign-off unless the row says
otherwise. Setup, routing, DRC, LVS, crossings, static IR drop and the
other checks pass.

===========================  =========================================  ==========================================  ===============
item                         figure                                     cause                                       run
===========================  =========================================  ==========================================  ===============
top clock slew, TT           70.0 ps against 60 ps on 19 of 3,418       one port leaf, a BUFx8 that drives 34       top-f5
                             clock pins, all ``e0_data`` registers of   registers. Its flavour is not the cause,
                             one port leaf                              as the leaf is super-low in this run
top hold in ``shift``, FF    -7.8 ps, 2 endpoints, 15.0 ps in all,      the path runs through the reset bypass      top-f5
                             from ``rst_n`` to ``u_csr.gear_ki[28]``    into registers behind the CSR clock gate,
                             and ``u_csr.gear_kp[28]``                  and the flow times ``shift`` with
                                                                        ``scan_en`` held, which stops that clock
top goal, worst loop         24 cycles against at most 22, on lane 0    review finding R13, lane 0's phasor is the  top-f5
latency                      after a gap in the bench run ``workload``  base phase, which steps only behind a
                                                                        valid sample
top goal, loop latency       12 cycles against 0, lane 0 from 12 to 24  the same as above, lanes 1 to 15 take a     top-f5
spread                       cycles over the 7 probes of the workload   correction after 11 cycles in every probe
                             run
top verdict                  SIGNOFF FAIL, and OPEN with the clock      the clock slew item had been taken out of   top-f5
                             slew item pending                          the pending list before the run
flat timing of both levels   setup -26.0 ps at SS on top-to-tile        the tile's views leave out the 5% derate    tile-f6, top-f5
                             paths, T9 -25.2 ps and T4 -17.4 ps in the  inside the tile, so the top times these
                             stage-slack check, hold +4.0 ps at FF,     paths without it
                             116.8 ps of clock skew across the levels
                             at SS
review finding R15.1         the integral step is zero for small        the integrator of release 1.0 has no        none
                             errors, so at 34 per component gears 1     fraction bits; 11 of them are on the main
                             to 7 correct a residual only in part or    line after the release, not yet built
                             not at all                                 through the layout
SRAM views                   typical only                               the kit's ``fakeram7_256x32`` (section 6)   all runs
===========================  =========================================  ==========================================  ===============

Findings R13 and R15.1 are those of the *Ixworth-CFR design review*. The
flat timing check is the only project check of the closing run that
failed.

R13 has since been fixed in the model and the RTL. Every lane takes 11
cycles in every probe, and the two latency goals read 11 and 0 in the bench
check of signoff run r13_top, which judged the RTL alone. T9 now takes
``F`` as a sixth carry-save term, and no layout has been built with it, so
the T9 figure of the flat timing row is that of the former T9.
