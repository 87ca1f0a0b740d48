..
   ==========================================================================
   top-f22.rst : a repeater step, stopped in the routed ECO; study top-v20
   ==========================================================================

==============================================================================
tile-f22 and top-f22: repeaters on slow wires, and study top-v20 (clock moves)
==============================================================================

After the flavour ECO of run top-f21, tile 8's ``bc_freq[7]`` and
``bc_freq[15]`` read -8.5 and -8.4 ps of setup at SS through the tile views'
input tables, and ``link_in[40]`` -0.1 ps. Branch ``tile-pin-split`` of the
last session, whose split buffer at the far end of such a net read +59.5
and +63.2 ps before its nets were routed, did not land: its commit
``07702ef`` is not in this repository, and the machine that held its
database was replaced. Its reading also lacked the wire up to the new
buffer and the buffer's own delay behind the slow edge.

Commit ``3a60e92`` adds a step to the routed ECO
(``flow/cfr_top/route_eco.tcl``): a tile pin below the ECO's 3 ps margin
behind an edge over 100 ps and 20 ps of wire gets a BUFx12f part way
along the wire, at 35, 50 or 65% of the way from the driver to the pins
within 60 um of it. The nets that it changes are read on the placement
estimate, with the extracted parasitics of every other net: the session
estimates from placement first and reads the SPEF on top, after which
``insert_buffer`` and ``remove_buffers`` estimate the nets that they
touch. Seen on ORFS's ``gcd`` first: a buffer's new nets got a wire from
the estimate, a cell set aside by odb alone left its net with none, and
``remove_buffers`` estimated the joined net again. The pin's routed slack
is predicted as the extracted slack plus the difference of the estimates
with the repeater and with it taken out.

How it ran
==========

A fresh clone of ``3a60e92`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from an empty build folder from 09:02 UTC on a
replaced machine. It was stopped by hand at 12:13, in the second attempt of
the top's ECO route, to free the memory for study top-v20 below.

The tile (run tile-f22)
-----------------------

The tile's layout and figures are those of tile-f21. Its sign-off, run
beside the top's build, ended ``SIGNOFF PASS cfr_tile: 27 passed`` (setup
+0.4 ps, hold +9.7 ps).

The top (run top-f22)
---------------------

Up to the flavour ECO the top repeated top-f21 figure for figure:

    [INFO FLW-0937] balanced: tile pins -0.9 to +0.1 ps from the target of 373.4 ps.
    [INFO FLW-0983] Tile trim: setup without the scan inputs -25.16 ps (at least -25.29), link setup -0.85 ps (at least -0.95).
    [INFO FLW-0937] after trim slow: tile pins +4.5 to +9.3 ps from the target of 309.8 ps.
    [INFO FLW-0974] After setup: 67 cells one flavour faster on 9 paths; setup -63.5 ps, hold -27.4 ps.
    [INFO FLW-0978] After hold: 110 cells one flavour slower; setup -63.5 ps, hold -15.8 ps.

The new step's readings in the routed ECO (setup at SS, predicted):

============================  ==========  =====================================
pin                           setup ps    repeater kept
============================  ==========  =====================================
tile 8 ``bc_freq[7]``         -8.5        BUFx12f at 65%, -4.9 ps predicted
tile 8 ``bc_freq[15]``        -8.4        BUFx12f at 65%, +4.6 ps predicted
tile 8 ``link_in[40]``        -0.1        none (42.6 ps edge, 12.8 ps of wire)
============================  ==========  =====================================

The ECO added 42 cells and two repeaters and cleared 825 nets. The route's
first attempt ended its iterations 0 and 1 with 1,893 and 392 violations
and stopped at the start of iteration 2, at 11:47:

    [ERROR DRT-1231] Pin u_burst_ctx.entry_valid\[176\]$_SDFFE_PN0P_/SI does not have access point

No new cell stood within 2 um of that flop. Study top-v19 had stopped on
the same pin, and in its second attempt on ``u_eq_bank.e1_data[8]/SI``.

Readings on the database after the flavour ECO
==============================================

A copy of the top's database after its flavour ECO, with the trim stage's
parasitics, was read in OpenROAD sessions that run the routed ECO up to its
placement and stop (no routing). At SS, through the tile's slow view:

* ``bc_freq[7]`` of tile 8 is launched by ``u_nco.freq[7]_rep3`` at
  463.2 ps of clock, through an INVx4 and two BUFx16f, over three nets with
  25.4, 41.9 and 55.3 ps of wire, to a 167.6 ps edge at the pin. The
  net's driver stands at y = 148 um in the channel between the tile
  columns, and feeds tiles 10, 9 and 8 on the way down to y = 25.8 um.
* The repeater step with more places on the last net predicted, for
  ``bc_freq[7]``, -6.7, -4.9, -6.5, -10.2 and -13.8 ps at 50, 65, 80, 90
  and 100% of the way to the pins, so a split buffer at the far end loses.
  With every net of the path tried (up to three repeaters),
  ``bc_freq[7]`` was predicted at -1.6 ps.
* Tile 8's clock leaf ``tile_clock_leaf_8`` drives only that tile's
  ``clk``. Set from the low to the regular flavour, it took
  ``link_in[40]`` from -0.1 to +6.9 ps and the tile's worst input from
  -8.5 to -1.5 ps, and the tile's worst output path from +16.8 to
  +8.6 ps; its inputs' worst hold at FF went from +102.5 to +98.9 ps. The
  super-low flavour took ``link_in[40]`` to -4.1 ps.
* Leaf 23 of the register tree has 39.3 ps from its input to its output.
  Its registers ``u_nco.freq[7]_rep3`` (+132.6 ps of setup at D) and
  ``u_nco.freq[17]_rep3`` (+51.3 ps) launch into the tiles; the step that
  feeds a whole leaf from the node above refused it, since 51.3 ps is
  less than the 43.4 ps stage plus 10 ps. Leaf 24 likewise, with
  ``u_nco.freq[15]_rep3`` at +118.8 ps and ``u_nco.freq[19]_rep3`` at
  +44.5 ps.

Commit ``955792b`` adds, before the hold buffers, the move of a launch
register's clock pin from its leaf's output to the leaf's input when the
register's own D pin has the stage plus 10 ps to spare, and lets the
repeater step try each net of the pin's worst data path. A trial of the
path's nets into the launch clock's network had read a buffer on a clock
net as a gain with hold made worse; the step stops at the path's
startpoint. A trial of buffer sizes on the path was dropped: an odb
``swapMaster`` on a cell whose nets had been estimated read a BUFx16f set
to BUFx12f as +72 ps, and the next ``insert_buffer`` stopped on EST-0104
(inconsistent parasitics state). Commit ``9ed1812`` adds, first in the
ECO, the tile clock leaf one flavour slower, keeps 6 ps of hold for a
moved launch clock, runs ``pin_access`` over every cell before the ECO
route, and clears the nets of the cells within 1.5 um of a DRT-1231 pin as
well as the pin's own cell before the next attempt.

Study top-v20: commit ``9ed1812`` from the routed ECO on
========================================================

A clone of ``9ed1812`` was given top-f22's build folder with the top's
database as the flavour ECO had left it, and ran the routed ECO and the
stages after it by hand (the Makefile's ``top-clock-trim`` from
``5_4_route_eco`` on, ``top-clock-offsets``, ``top-final`` and
``top-final-image``), then ``make signoff`` with both levels' input
stamps written, so that it built nothing. From 12:13 UTC:

    [INFO FLW-1021] tile_clock_leaf_8 of g_tile\[8\].u_tile: BUFx12f_ASAP7_75t_L set to BUFx12f_ASAP7_75t_R (inputs -8.5 to -1.5 ps, outputs +16.8 to +8.6 ps, input hold +102.5 to +98.9 ps, design setup -8.5 to -1.5 ps).
    [INFO FLW-1016] u_nco.freq[7]_rep3$_SDFF_PN0_: clock moved above clkbuf_leaf_23_clk_regs to clknet_4_3_0_clk_regs, a stage of 39.3 ps; setup at g_tile[8].u_tile/bc_freq[7] -1.5 to +45.4 ps, D setup +132.6 to +92.7 ps, hold +34.4 to +7.3 ps.
    [INFO FLW-1015] u_nco.freq[15]_rep3$_SDFF_PN0_: clock above clkbuf_leaf_24_clk_regs not kept (setup at g_tile[8].u_tile/bc_freq[15] -1.4 to +43.3 ps, D setup +81.5 ps, hold +29.2 to +3.3 ps).
    [INFO FLW-1010] g_tile[8].u_tile/bc_freq[15]: 2 pins of net19502 (59.9 ps of wire) behind wire_repeater_021375 (BUFx12f_ASAP7_75t_SL) at 65% (171.8, 94.1), gain +13.0 ps; setup -1.4 ps before, +11.8 ps predicted.
    [INFO FLW-0995] 793 nets routed again.

The readings above are the session's, before the new nets were routed.
``pin_access`` did not prevent DRT-1231: the first attempt stopped at the
same pin at the start of its iteration 2, at 12:55 (394 violations after
iteration 1). The second attempt, with 163 nets cleared on the cells
within 1.5 um of that flop, stopped at the start of its iteration 2 at
13:36 on ``u_eq_bank.e1_data[8]/SI``, 4 um away, as study top-v19's second
attempt had:

    [INFO FLW-0985] ECO route attempt 2 stopped (DRT-1231) at u_eq_bank.e1_data\[8\]$_SDFF_PN0_/SI; 143 nets on those cells cleared, routing again.

The third attempt, with 143 more nets cleared, passed its iteration 2 and
ended at 14:04 with 788 violations (745 of metal spacing on M1 and M2, 10
shorts on M2 and M3, 9 end-of-line keep-outs on M3, 3 cut spacings). Each
attempt took 35 minutes to reach the iteration where the first two
stopped. The extraction after the ECO and the last flavour pass then read,
in the flow's merged mode with the scan inputs at the ``clk`` period:

    [INFO FLW-0972] Before: setup -35.7 ps, hold 2.0 ps.
    [INFO FLW-0975] g_tile[9].u_tile/scan_in[1]: -35.7 to -29.1 ps, faster: wire21362
    [INFO FLW-0978] After hold: 3 cells one flavour slower; setup -29.1 ps, hold 3.0 ps.

OpenSTA on the study's final database with its own SPEF, the tile's slow
view and the flow's constraints, the scan inputs left out, at SS:

============================  ==========  ==========================================
pin                           setup ps    path
============================  ==========  ==========================================
tile 8 ``bc_freq[15]``        -8.69       the repeater: 30.4 ps of wire to it and a
                                          96.6 ps edge at its input, 32.9 ps in it,
                                          20.5 ps of wire and a 65.6 ps edge at the
                                          pin
tile 9 ``bc_freq[15]``        +2.62       behind the same repeater
tile 8 ``link_in[40]``        +6.94       tile 8's clock leaf one flavour slower
tile 8 ``bc_freq[7]``         above 21.4  launch clock one stage higher; not among
                                          the 60 worst endpoints
============================  ==========  ==========================================

The repeater, predicted at +11.8 ps from its placement estimate, lost
7.3 ps once routed: the wires on both sides of it took 50.9 ps where the
net alone had 59.9 ps, and the repeater itself 32.9 ps. The placement
estimate is therefore no basis for a repeater on these nets, and commit
``f227a4e`` takes the repeater step out of the routed ECO again (it
runs at ``9ed1812``) and sets the moved launch clocks' hold floor back to
the margin, which ``u_nco.freq[15]_rep3`` (+3.3 ps) meets. That commit was
read only in a session up to the ECO's placement on top-f22's database;
no layout of it has been routed.

The study's ``make signoff`` (``make signoff NUM_CORES=8`` with both input
stamps written, so that it built nothing) started at 14:12. The tile's
sign-off passed again. By 14:30 the top's sign-off had given:

    FAIL  electrical   12 of 13 items passed, 79 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[43]
    OPEN  slack        35 of 36 items passed, 80 s
            fail setup/func/SS: -0.008689 ns (at least 0), u_nco.freq[15]_rep3$_SDFF_PN0_/QN to g_tile[8].u_tile/bc_freq[15]; 1 of 9037 endpoints miss

with every other item so far passing, hold at FF in both modes among
them. ``scan_in[43]`` drives ``u_reg_if.reg_rdata[29]``'s SI pin with no
buffer between, in top-f22's database after the flavour ECO as well, so
the flow of ``3a60e92`` already left it so; its cause was not traced. The
rest of the top's sign-off, the scan shifts and the project checks (flat
timing among them) were running when this record was written, and their
results are not here.
