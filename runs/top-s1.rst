..
   ==========================================================================
   top-s1.rst : size of the top with 8 DFT bins
   ==========================================================================

=====================================
top-s1: top synthesis with 8 bins
=====================================

The top was synthesized with ``DFT_BINS = 8``, the planned value, on the flow
settings of ``flow/cfr_top/config.mk`` (LVT, RVT and SLVT, no full-adder map,
``-noabc``), with the tiles as black boxes. The synthesis statistics read::

    41590  5170 cells (top's own, DFT_BINS = 8)
    26616  3372 cells (top's own, DFT_BINS = 4)

Unit syntheses put the sliding DFT alone at 10,392 cells for 4 bins, 24,414
for 8 and 38,948 for 12. Each bin rotates its sum by an exact constant twiddle
at every decimated sample, so the bins cannot share one rotator without moving
the result in time.

The planned top was 19,000 cells, and the accepted range of the bin count is
4 to 12. Four bins come nearest, so ``DFT_BINS`` was set to 4 and the
specification's size section corrected. The pull-in test now expects the edge
bin for its residual of 300 LSBs, which lies beyond bin +1.

Not checked: timing of the 8-bin netlist, which was not placed.
