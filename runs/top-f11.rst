..
   ==========================================================================
   top-f11.rst : the closing run of 7d29afa
   ==========================================================================

=====================================================
tile-f12 and top-f11: ``make signoff`` of ``7d29afa``
=====================================================

A clean checkout of commit ``7d29afa`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty ``build/`` folder, from 20:26 to
00:26 (UTC), beside no other closing run. Its layout inputs are those
of ``65e8e43`` (the two-row tile outline) with one change in the routed ECO
stage (below). It ended with make's exit status 1 (the project
checks). Only the top-v5 study ran beside it, with 4 threads: global
routing, then detailed routing while this run's sign-off ran. Its router
had the kernel's highest kill priority, so that a memory shortage would
end it first.

Causes read on top-f9
=====================

The worst setup path and the worst slews of top-f9 were made by the routed
ECO itself. ``load_design`` applies no dont_use list, and
``route_eco.tcl`` set none, so ``repair_design`` put ``HB1xp67``, a delay
cell that the list bars, on the three tile inputs of ``bc_phase[19]``
(``wire21334``, 33.7 fF of routed load). Its output read 563 ps and the
pin of tile 8 629 ps at SS, where the same net without it had read 465 ps.
The new net had no parasitics in the ECO session (EST-0027), so the repair
sized the buffer for almost no load. A study session on top-f9's routed
database before the trim (``5_3_fillcell.odb`` with its extracted SS
parasitics) read setup -83.6 ps, led by ``wrap_z`` into ``link_in`` of
tile 0, and 7 pins over the slew limit, the worst 464.5 ps at
``bc_phase[19]`` of tile 8 and 371.6 ps at ``scan_in[0]`` of tile 6.
Commit ``7d29afa`` applies the list in the stage and sets every buffer
that the repair adds to ``BUFx12f`` of the repair's flavour; on the same
database the stage then added 6 ``BUFx12f_ASAP7_75t_L`` (study session,
stopped before the route).

The power of top-f9, 27.7 mW against 230.5 mW in top-f7, lacks the tiles:
its macro share read 11.6 mW against 215.5 mW. Sign-off counts each
hardened block with its own run's power, and the top's sign-off of top-f9
found no passing tile run of that GDS (its ``levels`` item failed). In
top-f11, with the tile's run in place, sign-off notes that each tile counts
with the 13.11 mW of its own run, and the top reads 237.3 mW.

Results
=======

The verdicts are:

    tile-f12   SIGNOFF PASS cfr_tile: 27 passed (setup +0.4 ps, hold +9.7 ps)
    top-f11    SIGNOFF OPEN cfr_top (not signed off): 27 passed; open: slack, electrical

The top's sign-off passed clocks (16 items), levels, goals (5 items, die
119,123.5 um2), routing, DRC, LVS, IR, power, crossings, equivalence,
mutants and the bench. Its figures are given in the following table.

===========================  ====================================================
item                         top-f11
===========================  ====================================================
setup, func, SS              -71.0 ps, 18 endpoints, -640.6 ps in all, every one
                             from ``u_core_reset_sync.second_stage``: the 16
                             tile ``rst_n`` pins (-3.9 to -71.0 ps) and two
                             clock-gate enables of ``u_sdft`` (-22.1, -14.0 ps)
hold, func, FF               +3.6 ps
hold, shift, FF / TT         -19.2 / -3.0 ps, ``rst_n`` to ``u_csr.acknowledge``
                             (D), and -7.2 ps at FF into the context SRAM's
                             ``we_in``, both through the reset bypass
setup, shift, SS             +3,843.2 ps
data slew, SS (limit 320)    4 pins, worst 331.6 ps at ``scan_in[0]`` of tile 9,
                             327.1 ps at ``_30465_/C``
die area                     119,123.5 um2 (goal at most 120,300)
cell area, cells             4,853.6 um2, 39,872
power                        237.3 mW (tiles 13.11 mW each)
bench goals                  worst loop latency 11, spread 0
===========================  ====================================================

The flow's own figures are given in the following table, from the logs of
the stages named.

===========================================  ==============
item                                         top-f11
===========================================  ==============
setup at global routing, after repair (ps)   -120.9 (``rst_n`` of tile 8)
hold buffers at global routing               1,815
detailed routing                             41 min 55 s, 24.8 GB
tile pins after trim, SS / FF (ps)           +21.2..+32.0 / +4.0..+11.6
port registers after trim, SS / FF (ps)      -9.5..+10.5 / -19.0..-0.5
setup after flavour ECO, flow (ps)           -71.0
hold after flavour ECO, flow / shift (ps)    +3.6 / -13.5
routed ECO                                   4 slew buffers, 100 nets; route
                                             stopped on DRT-1231, database kept
===========================================  ==============

The routed ECO found 7 slews over its margin on the trim's parasitics and
added 4 ``BUFx12f_ASAP7_75t_L``, but its route stopped in the second repair
pass on DRT-1231 at ``u_burst_ctx.entry_valid[207]/SI``, a pin whose cell
lies 130 um from the nearest new buffer (study session on the same
database), so the stage kept the database of the flavour ECO and the 4
slews stayed. Commit ``538e6a7`` clears the wires of every signal net on
such a pin's cell and routes again, up to three times.

The project checks of the same ``make signoff`` gave:

======================  ==========================================================
check                   top-f11 (``make signoff`` of ``7d29afa``)
======================  ==========================================================
scan shift              PASS, 2 chains in the tile, 44 at the top
stage balance           FAIL, T5 and T0 differ by 225.6 ps (func); T5 -68.4 ps,
                        T4 -32.5 ps, T3 -21.0 ps, T9 -4.6 ps
fanout, SLVT share      PASS
utilization, channels   PASS at both levels
flat timing             FAIL, setup -68.4 ps at SS (func, reset into T5 of tile 8);
                        hold -19.6 ps at FF (shift, ``rst_n`` to ``u_csr.acknowledge``);
                        func hold +3.6 ps at FF
bench figures           PASS, 16 symbols a cycle, loop latency 11
======================  ==========================================================

The stage balance's worst T5, T3 and T0 endpoints start at
``u_core_reset_sync.second_stage`` as well: the reset reaches those tile
registers through the tile's own ``rst_n`` tree. T4's worst is the link
from tile 7 into tile 8 (``forward_t4``), the path that crosses between the
tile columns at the south edge.

The top's picture ``runs/cfr_top_final.png`` was this run's
``6_final.png``, scaled to 500 pixels wide with 256 colours, until
record ``top-f12.rst`` replaced it with that run's.

Next
====

Every setup miss of top-f11 starts at the reset synchronizer's output,
which ``reset_clock.tcl`` (commit ``5f3d778``, study top-v5) clocks 140 ps
earlier; the 4 slews wait for a routed ECO that completes (``538e6a7``); the
shift-mode hold from ``rst_n`` is mended only by the flavour ECO in shift
mode, which reached -13.5 ps in the flow and -19.2 ps at sign-off, and needs
delay in the reset port's own cone in a routed ECO of the shift mode.
