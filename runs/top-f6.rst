..
   ==========================================================================
   top-f6.rst : closing make signoff of 612e88d and of 84bcbef
   ==========================================================================

==================================================================
top-f6 and top-f7: two closing ``make signoff`` runs side by side
==================================================================

Two clean checkouts ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
side by side, each with an empty ``build/`` folder:

* Run top-f6 (tile-f7) on commit ``612e88d``: the flow of ``50e8d03`` (port
  leaves sized by register count, shift-aware flavour ECO) with the R15.1
  RTL. The top's slack and clock-slew rows were taken out of
  ``signoff/pending`` before it, as study run top-v2 had passed both.
* Run top-f7 (tile-f8) on commit ``84bcbef``: the same, and the tile's
  timing views carry the derates in their setup and hold arcs (``make
  tile-views``). ``write_timing_model`` leaves ``set_timing_derate`` out,
  so the top had read every path into a tile up to 49 ps early.

Both tiles are the same layout as tile-f6 (identical bare views), since
R15.1 does not touch the tile. The top's detailed routing of top-f6 was
held stopped for 10 minutes while top-f7's finished, because the two
routers took 45 of 47 GB together. Its result is unchanged by that.

Results
=======

The verdicts are:

    tile-f7, tile-f8   SIGNOFF PASS cfr_tile: 27 passed (setup +4.7 ps, hold +9.0 ps)
    top-f6             SIGNOFF FAIL cfr_top: 26 passed; failed: clocks, electrical; open: goals
    top-f7             SIGNOFF FAIL cfr_top: 25 passed; failed: slack, clocks, electrical; open: goals

The figures are given in the following table.

===========================  ==================  ==================  ==================
item                         top-f5              top-f6              top-f7
===========================  ==================  ==================  ==================
setup, func, SS              +5.4 ps             +5.1 ps             -0.6 ps (1 endpoint)
hold, func, FF               +4.0 ps             +3.2 ps             -10.1 ps (4)
hold, shift, FF              -7.8 ps             pass                -10.1 ps (5)
clock slew, TT (limit 60)    70.0 ps             224.2 ps (41 pins)  145.9 ps (11 pins)
port-register skew (50 ps)   pass                59.4 TT, 69.7 FF    pass
data slew, SS (limit 320)    pass                341.7 ps (1 pin)    332.5 ps (1 pin)
routing, DRC, LVS, IR        pass                pass                pass
power                        230.1 mW            231.2 mW            230.5 mW
cell area                    4,720.8 um2         5,140.7 um2         4,754.3 um2
flat setup, SS               -26.0 ps            -109.6 ps           -27.8 ps
flat hold, FF                +4.0 ps             +3.2 ps             -10.1 ps
stage balance                pass                pass                pass
===========================  ==================  ==================  ==================

The tile pins and port registers after the trim, in ps from their targets
at SS, from the flow's log ``5_4_clock_trim``:

=====================  ==================  ==================
                       top-f6              top-f7
=====================  ==================  ==================
tile pins              +36.9 to +45.3      +10.6 to +26.6
port registers         -17.7 to +56.6      -9.3 to +10.9
=====================  ==================  ==================

Causes
======

Clock slew. In top-f7 the 11 pins belong to one leaf of the register tree,
``clkbuf_leaf_114_clk_regs`` (BUFx8, at 119, 61 um), whose register
``u_nco.phase[5]_rep1`` stands at 126, 110 um, 49 um away. The register
has not moved since placement (same location in ``3_place`` to
``6_final``), so the tree builder clustered it with a far leaf; the wire
alone adds 48 ps and the slew at its pin is 146 ps. In top-f6 the worst
pins are ``u_pr_bank.pr_data`` registers on a port leaf, and the port skew
fails there as well. Top-v2 had passed both with the same flow. The
clustering is not steady from run to run, and the flow has no step that
checks a leaf's wire after the tree.

Hold in top-f7. ``u_eq_bank.e0_data`` to ``e1_data`` (registers 114 to
125) miss by up to 10.1 ps at FF. The flavour ECO found them and could not
slow the launch flops without a setup miss of 0.6 ps, so it kept no change.
A hold buffer is needed there.

Flat timing. With the derated views, the paths from the top into the
tiles no longer lead: flat setup went from -26.0 ps (top-f5) to -27.8 ps,
now on the tile 7 to tile 8 link (``share_t4`` in tile 8), which sign-off
reads at -0.6 ps. A gap of about 27 ps is left on tile-to-tile paths. The
top's derate may not reach the views' clock-to-output arcs as the flow
assumes. It was not measured in this session. In top-f6 flat setup is led by a
scan path (``fourth_power[6]/SI`` of tile 9, -109.6 ps in func), and the
worst functional path reads -18.2 ps (``e0_data[291]``).

Not done: the routed ECO for these misses, and a study of the clock-to-
output derate. Scan shift and the other project checks passed in both runs.

Correction
==========

The worst flat path of top-f7 runs from ``u_csr.dft_pol`` into
``share_t4`` of tile 8, not over the tile 7 to tile 8 link as written
above. Its cause, an edge of 643 ps at the tile's ``bc_dft_pol`` pin that
the view's checks do not follow, is given in ``top-v3.rst``.
