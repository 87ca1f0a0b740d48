..
   ==========================================================================
   top-f9.rst : closing runs of 058bc22, a584881 and 65e8e43
   ==========================================================================

=====================================================
top-f8 to top-f10: three closing ``make signoff`` runs
=====================================================

Three clean checkouts ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record``, each with an empty ``build/`` folder, partly side
by side. All three carry the R13 lane term in T9 and the R15.1 integrator.

* Run tile-f9 / top-f8 on commit ``058bc22``: the flow of top-f7. It was
  stopped at the top's offset stage, after routing, trim and flavour ECO,
  because its outline broke both die goals (below), so that its cores went
  to the other two.
* Run tile-f10 / top-f9 on commit ``a584881``: the flow changes of
  ``top-v3.rst`` and ``top-v4.rst`` (compact port leaves, a driver of its
  own for a far register, the routed ECO stage, and a 320 ps transition
  limit on the tile views' data inputs). The checkout was moved from
  ``3234e8a`` to ``a584881`` while the top was in placement. The two differ
  only in ``flow/cfr_top/route_eco.tcl``, which runs after routing, so the
  top's input stamp carries the hash of ``3234e8a``.
* Run tile-f11 / top-f10 on commit ``65e8e43``: the same with the tile
  outline's margins at two rows. It ran at the lowest priority beside
  top-f9 and had reached the top's global routing when the session ended.
  The tile's sign-off was run on its own, with ``--record``.

Outline
=======

The R13 lane term grows the tile's scan netlist from 2,005 to 2,104 um2.
With the outline of 60% and four-row margins, the tile die became 88.0 x
44.0 um (3,874 um2, goal at most 3,725) and the top's die 288.6 x 432.0 um
(124,665 um2, goal at most 120,300). Both goals fail in top-f8 and top-f9.
With two-row margins the tile is 85.9 x 42.9 um (3,686 um2) at the same
utilization (59.98% planned), and the top's floorplan of top-f10 is
282.1 x 422.3 um (119,123 um2), both within their goals.

Results
=======

The verdicts are:

    tile-f11   SIGNOFF PASS cfr_tile: 27 passed (setup +0.4 ps, hold +9.7 ps), signoff run --record of 65e8e43
    tile-f10   SIGNOFF FAIL cfr_tile: 26 passed; failed: goals (die 3,873.8 um2, at most 3,725); setup +10.0 ps, hold +9.3 ps
    top-f9     SIGNOFF FAIL cfr_top: 24 passed; failed: clocks, levels, goals, record; open: slack, electrical

The flow's own figures are given in the following table, from the logs of
the stages named.

===========================================  ==============  ==============  ==============
item                                         top-f8          top-f9          top-f10
===========================================  ==============  ==============  ==============
tile die (um)                                88.0 x 44.0     88.0 x 44.0     85.9 x 42.9
top die (um)                                 288.6 x 432.0   288.6 x 432.0   282.1 x 422.3
port leaves, widest (um, ``4_1_cts``)        n/a             37.4            43.6
registers moved from a far leaf              n/a             9               n/a
tile pins balanced at global route (ps)      -0.6..+1.4      +0.2..+3.6      n/a
port registers balanced (ps)                 -22.2..+11.4    -17.1..+8.1     n/a
tile pins after trim, SS (ps)                +20.0..+34.7    +9.9..+21.5     n/a
port registers after trim, SS (ps)           -11.1..+8.3     -10.1..+7.9     n/a
setup after flavour ECO, flow (ps)           -43.6           -83.8           n/a
hold after flavour ECO, flow (ps)            +3.1            -10.8           n/a
routed ECO: hold buffers, slew buffers       none            16, 6           n/a
routed ECO: nets routed again, violations    none            490, 0          n/a
===========================================  ==============  ==============  ==============

The top's verdict above is from ``signoff run signoff/cfr_top.toml`` run
on the finished layout of top-f9 with its own ``--out`` and without
``--record``, beside the tile's sign-off of the same ``make signoff``, so
that its ``record`` item compares with the figures of top-f7 and its
``levels`` item found no passing tile run of this GDS. Its ``clocks``
check fails only on the open-items row, under which nothing fails any
more. The sign-off figures of top-f9 are given in the following table.

===========================  ====================================================
item                         top-f9
===========================  ====================================================
setup, func, SS              -115.7 ps, 57 endpoints, -3,208 ps in all
hold, func and shift, FF     +2.3 ps
clock slew, port skew        pass (all 17 items but the open-items row)
data slew, SS (limit 320)    16 tile input pins, worst 629.4 ps (``bc_phase[19]``)
capacitance (limit 23.04)    3 pins, worst ``wire21334/Y`` 33.7 fF
routing, DRC, LVS, IR        pass
die area                     124,664.8 um2 (goal at most 120,300)
cell area, cells             4,874.9 um2, 40,100
power                        27.7 mW
bench goals                  worst loop latency 11, spread 0
===========================  ====================================================

The power figure is an eighth of top-f7's 230.5 mW with the same power
set-up. Its cause was not read in this session.

The top's sign-off inside ``make signoff`` was killed by the kernel for
memory during its clocks check, with the separate top sign-off, the
detailed route of top-f10 and the tile's sign-off beside it. The rest of
the target ran on. Its results are given in the following table.

======================  ==========================================================
check                   top-f9 (``make signoff`` of ``a584881``)
======================  ==========================================================
scan shift              PASS, 2 chains in the tile, 44 at the top
stage balance           FAIL, T9 and T0 differ by 302.7 ps of setup slack (func)
fanout, SLVT share      PASS
utilization, channels   PASS at both levels
flat timing             FAIL, setup -157.8 ps at SS (``bc_phase`` into T9 of tile 8);
                        hold +2.3 ps (func) and +2.0 ps (shift) at FF
bench figures           PASS, 16 symbols a cycle, loop latency 11
======================  ==========================================================

The flat miss and the stage spread come from the same slow broadcast
edges as the sign-off's slew misses, on the larger die.

Causes
======

Setup after routing fell from the -0.6 ps of top-f7 to -43.6 ps (top-f8)
and -83.8 ps (top-f9) in the flow's own timing. Both runs have the larger
die, so the loop's top-level paths (``u_pwr_monitor.group_sum``,
``u_loop_filter.integrator_value``, ``u_burst_ctx.entry_valid``) and the
scan and broadcast nets to tiles 7 to 9 (``scan_in[1]``, ``bc_dft_pol``)
are longer. The flavour ECO mended the paths into the tiles in top-f9
(``bc_dft_pol`` of tile 8 from -45.6 to +10.8 ps) but not the worst one.
Top-f10 has the die of top-f7 again, and its routed timing was not reached.

The routed ECO of top-f9 read setup -83.8 ps and hold -10.8 ps, put 16
hold buffers in front of 11 capture pins, all of ``wrap_z`` registers (D,
SE and SI pins), and 6 slew buffers on 7 nets, routed 490 nets again and
ended with no violation after three iterations (38 minutes at 8 threads,
26.6 GB at its peak).

Not done: the routing, sign-off and project checks of top-f10, and a run
of ``65e8e43`` beside no other job.
