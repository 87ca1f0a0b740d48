..
   ==========================================================================
   tile-r3.rst : first routed tile, with the tighter output budgets
   ==========================================================================

========================================
tile-r3: the tile routed to GDS
========================================

The tile of commit ``6752c95`` (the RTL of run tile-r2, with the clock tree,
routing and output budgets of that commit) was taken from synthesis to GDS
with ``make tile-final`` at 8 threads, in about 25 minutes. No scan chains
were stitched yet. Its views were written from ``6_final`` one corner a
session.

Detailed routing ended with no violation after its fourth pass, and the
antenna check found no net or pin over its ratio. The tree has 49 buffers
over 372 flops, three levels deep, and its insertion delay in the slow view
is 101.7 to 113.4 ps (``min_clock_tree_path`` and ``max_clock_tree_path``).

Timed on ``6_final`` with its SPEF in functional mode, the slow corner ends
at -16.8 ps of setup (TNS -248 ps), all of it on ``link_out`` against the
budget of 860 ps that this run tried. Hold is +9.0 ps at the fast corner.

=============================  ===========  ===========
figure                         tile-r2      tile-r3
=============================  ===========  ===========
stage                          placement    GDS
setup WNS, slow                -5.75 ps     -16.8 ps
worst endpoint                 T4           ``link_out``
hold WNS, fast                 +11.6 ps     +9.0 ps
cells                          18,229       18,484
SLVT share                     26.6%        28.5%
=============================  ===========  ===========

The fourth-power register feeds the tile's own T4 logic as well as the
south pins, so it cannot stand at both. The ``link_out`` budget was set to
845 ps for the next run, which gives back 15 ps to the tile and keeps most
of the gain at the top's lane 7 to 8 link. ``red_*`` met 860 ps.
