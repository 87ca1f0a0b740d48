..
   ==========================================================================
   top-f21.rst : link feeds and halfway repeaters, and study top-v19
   ==========================================================================

=====================================================================
tile-f21 and top-f21: link feeds, and study top-v19 (tile pin splits)
=====================================================================

Commit ``32f98c2`` gives each of the 49 link nets from tile 7 to tile 8 a
feed beside tile 7's ``link_out`` pin and the repeater halfway, after run
top-f20 (``runs/top-f20.rst``) had left the link at -13.7 ps with the
repeater beside the pin alone. Everything else is the flow of top-f20,
with the tile views' input tables of ``cfd9587``.

How it ran
==========

A fresh clone of ``32f98c2`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from an empty build folder from 05:32 UTC. At
07:14 the kernel's out-of-memory killer stopped the top's routed ECO route
(26.3 GB resident), because the route of study top-v19 (below), started by
hand at 07:10 on a copy of this run's database, took as much beside it on
the machine's 47 GB. The make ended with status 2 in the stage
``top-clock-trim``. Two ECO routes of the top do not fit side by side.

The tile (run tile-f21)
-----------------------

The tile's layout, views and figures are those of tile-f20. Its sign-off,
run beside the top's build, ended ``SIGNOFF PASS cfr_tile: 27 passed``.

The top (run top-f21)
---------------------

The log gave, in order:

    [INFO FLW-0963] 49 link feeds and repeaters inserted (BUFx12f_ASAP7_75t_L), on nets from tile to tile up to 94.2 um long.
    [INFO FLW-0937] balanced: tile pins -0.9 to +0.1 ps from the target of 373.4 ps.
    [INFO FLW-0983] Tile trim: setup without the scan inputs -25.16 ps (at least -25.29), link setup -0.85 ps (at least -0.95).
    [INFO FLW-0937] after trim slow: tile pins +4.5 to +9.3 ps from the target of 309.8 ps.
    [INFO FLW-0951] after trim slow: port registers -8.8 to +3.9 ps from the mean of 441.1 ps.
    [INFO FLW-0974] After setup: 67 cells one flavour faster on 9 paths; setup -63.5 ps, hold -27.4 ps.

Global routing ended with no overflow. After the trim stage the link's
worst pin read -0.85 ps, against -13.7 ps in top-f20. The flavour ECO took
the worst path (``u_pwr_monitor.group_sum[0][13]``, -25.2 ps) to +65.8 ps,
tile 8's ``link_in[37]`` from -0.9 to +9.2 ps and its ``bc_freq[6]`` from
-2.0 to +14.7 ps. (-63.5 ps counts the scan inputs, whose flow budget is
the shift budget at the ``clk`` period.)

OpenSTA on the database after the flavour ECO, with the tile's slow view
and the trim stage's parasitics in mode ``func`` at SS, read three tile
pins below zero:

============================  ========  =======================================
pin                           setup ps  path
============================  ========  =======================================
tile 8 ``bc_freq[7]``         -8.52     ``u_nco.freq[7]_rep3``, two BUFx16f,
                                        55.3 ps of wire and a 167.6 ps edge at
                                        the pin
tile 8 ``bc_freq[15]``        -8.37     ``u_nco.freq[15]_rep3``, a BUFx10 over
                                        59.9 ps of wire, a 183.7 ps edge
tile 8 ``link_in[40]``        -0.09     tile 7 through the feed and repeater
============================  ========  =======================================

Both broadcast pins are the far ends of nets that also feed tile 9, and
both launch registers sit on register-tree leaves whose registers have too
little setup at their D pins for the routed ECO to feed them one stage
higher:

    [INFO FLW-1001] clkbuf_leaf_23_clk_regs: not fed higher, D setup 51.3 ps against a stage of 43.4 ps.
    [INFO FLW-1001] clkbuf_leaf_24_clk_regs: not fed higher, D setup 44.5 ps against a stage of 43.5 ps.

No step of the flow of ``32f98c2`` mends such a pin: the routed ECO splits
a net only for an edge over the 320 ps limit. The run's routed ECO added 42
cells (31 hold buffers, 4 slew buffers) and was routing them when it was
stopped.

Study top-v19: a split buffer for tile pins that miss setup behind a slow edge
==============================================================================

Branch ``tile-pin-split`` (commit ``07702ef``) adds a step to the routed
ECO (``flow/cfr_top/route_eco.tcl``): a tile input pin, other than a scan
input, that misses setup by less than the ECO's 3 ps margin behind an edge
over 100 ps, and whose driver is a BUFx10, BUFx12f, BUFx16f or BUFx24,
gets the split buffer that the slew step gives a far tile pin (a BUFx12f
of the driver's flavour in front of the net's pins within 60 um of it, at
their centre), kept only if the pin's setup improves by 1 ps at least.

A clone of the branch was given a copy of run top-f21's build folder, with
the top's database as the flavour ECO passes before the routed ECO had
left it, and ran the routed ECO and the stages after it by hand (the
Makefile's ``top-clock-trim`` from ``5_4_route_eco`` on, then
``top-clock-offsets``, ``top-final`` and ``top-final-image``). The new step
gave, before the new nets were routed:

    [INFO FLW-1009] g_tile[8].u_tile/bc_freq[15] (edge 186.5 ps): 2 pins of net19502 behind setup_split_021363 at (172.9, 49.4), setup -8.4 to +63.2 ps.
    [INFO FLW-1009] g_tile[8].u_tile/bc_freq[7] (edge 168.3 ps): 2 pins of net13311 behind setup_split_121364 at (172.9, 51.3), setup -8.5 to +59.5 ps.
    [INFO FLW-1010] 2 tile pins with setup misses behind slow edges given a split buffer.

The ECO route's first two attempts stopped on DRT-1231 (a scan input pin
without an access point, on nets that the ECO had not touched), and the
step's handling cleared the nets on those cells and routed again:

    [INFO FLW-0985] ECO route attempt 1 stopped (DRT-1231) at u_burst_ctx.entry_valid\[176\]$_SDFFE_PN0P_/SI; 4 nets on those cells cleared, routing again.
    [INFO FLW-0985] ECO route attempt 2 stopped (DRT-1231) at u_eq_bank.e1_data\[8\]$_SDFF_PN0_/SI; 4 nets on those cells cleared, routing again.

The third attempt was in its second iteration at 08:20 UTC, with 2,405
violations after its first, when the results of this session were written
down; the session's end stops it. The study therefore has no timing after
the route of its new nets, and its only figures are the step's own
readings above. The branch stays outside main until a run shows that the
split buffers hold their setup once routed.
