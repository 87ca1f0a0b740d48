..
   ==========================================================================
   top-f20.rst : the first layout run with the tile views' input tables
   ==========================================================================

==================================================================
tile-f20 and top-f20: input tables in the tile views, link feeds
==================================================================

Run top-f19's layouts passed sign-off but missed flat timing by 5.4 ps
(T9 into tile 8's ``bc_freq[18]``) and 5.3 ps (T4 from tile 7 to tile 8's
``link_in[34]``). Both misses were traced on top-f19's own netlists and
parasitics before this run:

* T9. The tile views' setup and hold checks were scalars, measured with
  the tile's own BUFx4 driver, an edge of 14 ps at the pin. The top
  delivered 146 ps to tile 8's ``bc_freq[18]``, and the tile's input
  buffer ``input388`` (BUFx2) then took 63.5 ps in the flat netlist
  against 37.8 ps at 14 ps. The views read the path at +10.8 ps, flat
  timing at -5.4 ps. The old patch also added the derate of the input
  delay's reference clock to every check, about 8 ps too pessimistic at a
  fast edge.
* T4. The view's clock-to-output arc of ``link_out[34]`` is measured into
  a lumped load at the pin. Tile 7's INVx3 sits behind 15 ps of its own
  wire and drove half the 94 um channel to the link repeater. Flat timing
  read the edge at the repeater at 118 ps (70 ps through the view) and the
  repeater's output 18.4 ps later than the top read it through the view.

Commit ``cfd9587`` writes each input check as a table of the input
transition (``flow/cfr_tile/view_checks.tcl``, ``flow/common/view_checks.py``).
On top-f19's layouts the top then read ``bc_freq[18]`` of tile 8 at -7.8 ps
through the new slow view, 2.4 ps below the flat -5.4 ps. Commit
``0fe5f1b`` moved the link repeater from halfway to beside tile 7's
``link_out`` pins, so that tile 7's cell drives the load its view was
measured with. Commit ``90c5ee4`` runs the tile's sign-off beside the top's
build and the top's sign-off beside the scan shifts and the project checks.

How it ran
==========

A fresh clone of ``90c5ee4`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from an empty build folder from 03:53 UTC on
2026-12-27. It was stopped by hand at 05:48, in the routed ECO's route,
once the trim stage and the flavour ECO had shown that the link could not
be met (below). The tile and its sign-off had ended.

The tile (run tile-f20)
-----------------------

The tile's layout is that of tile-f19: its inputs differ only in the
Makefile, and every stage repeats at the fixed thread count. The new view
step measured, at each corner:

    [INFO FLW-0941] 136 input ports, 544 checks measured at slow over 5, 10, 20, 40, 80, 160, 240, 320 ps; setup rises by 80.2 ps at most over the range; the constraints' driver gives edges of 11.1 to 38.1 ps
    [INFO FLW-0941] 136 input ports, 544 checks measured at fast over 5, 10, 20, 40, 80, 160, 240, 320 ps; setup rises by 54.0 ps at most over the range; the constraints' driver gives edges of 6.0 to 19.4 ps
    [INFO FLW-0941] 136 input ports, 544 checks measured at typical over 5, 10, 20, 40, 80, 160, 240, 320 ps; setup rises by 69.3 ps at most over the range; the constraints' driver gives edges of 7.7 to 25.9 ps

The tile's sign-off, run beside the top's build, ended ``SIGNOFF PASS
cfr_tile: 27 passed`` with tile-f19's figures (setup +0.4 ps, hold +9.7 ps).

The top (run top-f20)
---------------------

Global routing ended with no overflow and a worst setup of -32.7 ps at
tile 8's ``bc_freq[15]``: with the tables, the flow saw the slow edges of
the broadcast nets that the scalar views had hidden. After detailed
routing and the trim stage:

    [INFO FLW-0983] Tile trim: setup without the scan inputs -13.71 ps (at least -13.82), link setup -13.71 ps (at least -13.82).

The worst path was the link. With the repeater beside tile 7, one BUFx12f
drove the whole channel, 49.3 ps of wire, and tile 8's ``link_in[34]`` saw
a 150 ps edge, at which its table asks 683.1 ps against 664.7 ps at the
44 ps edge of the halfway repeater in top-f19 (OpenSTA on the trimmed
database with the trim stage's parasitics)::

    12.05   40.44  227.02  527.24 v g_tile[7].u_tile/link_out[34] (cfr_tile)
    23.67   12.02   23.10  550.57 v link_repeater_34_13033/Y (BUFx12f_ASAP7_75t_SL)
           150.12   49.34  599.91 v g_tile[8].u_tile/link_in[34] (cfr_tile)
                  -683.11  586.20   library setup time
                           -13.71   slack (VIOLATED)

The flavour ECO then made 36 cells faster on 15 paths, which took every
broadcast path into the tiles above zero (for example tile 7's
``bc_freq[15]`` from -12.7 to +13.0 ps and tile 8's ``bc_phase[12]`` from
-11.3 to +23.5 ps), but left the link, whose repeater was SLVT already:

    [INFO FLW-0974] After setup: 36 cells one flavour faster on 15 paths; setup -24.0 ps, hold -27.4 ps.
    [INFO FLW-1002] clkbuf_leaf_27_clk_regs: fed higher not kept (setup -13.7 to -13.7 ps, hold -15.7 to -17.0 ps).

(-24.0 ps counts the scan inputs, whose flow budget is the shift budget at
the ``clk`` period.) No later stage of the flow changes the link, so the
run was stopped, and commit ``32f98c2`` gives each link net a feed beside
tile 7's pin and the repeater halfway again (run top-f21).
