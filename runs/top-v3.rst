..
   ==========================================================================
   top-v3.rst : clock leaves and tile input edges, on the top-f7 database
   ==========================================================================

===================================================
top-v3: clock leaves and tile input edges (study)
===================================================

Two causes of the misses of runs top-f6 and top-f7 were read from their
databases, and the fix for the first was run through the tree stage and
the global-route balance on the placed database of top-f7 (commit
``3234e8a``, the flow's ``do-4_1_cts`` and ``tile_clocks_grt.tcl`` at 4
threads, work folder ``study/st1``).

Clock leaves
============

The leaves of both kinds of tree were listed from the final databases with
each register's distance from its leaf driver. The port bands had been
halved by count alone. Port registers stand in clusters near their data,
so one leaf of top-f6 held 32 ``pr_data`` registers spread over 180 um
(224.2 ps of clock slew at TT, against 60). The tree builder also
clustered a few registers with far leaves (``u_nco.phase[5]_rep1``, 55 um
from its driver, 145.9 ps in top-f7).

The port bands now halve deeper while a leaf spans more than 30 um and
keeps 8 registers, and cut at the widest gap of the middle third. A
register more than 30 um from its leaf moves to a leaf of the same tree
and depth that is 10 um nearer, or gets a driver of its own beside it, fed
from the net above its leaf. The results are given in the following table.

=====================================  ==============  ==============  ==============
item                                   top-f6          top-f7          top-v3
=====================================  ==============  ==============  ==============
port leaves                            32              32              112
port leaf span, largest (um)           180.7           120.3           37.5
port register to its leaf, worst (um)  96.5            84.7            24.8
tree registers over 30 um from leaf    14              16              3
port registers at global route (ps)    -87.3..+240.7   -54.8..-17.6    -50.8..+4.9
port registers balanced (ps)           -9.3..+184.4    -19.3..+17.0    -21.2..+11.5
tile pins balanced (ps)                n/a             -2.7..+2.8      -1.4..+0.3
=====================================  ==============  ==============  ==============

The three tree registers left over 30 um in top-v3 are those that the
first version of the step moved to a far leaf. The driver of their own was
added after this run and tried on its tree database alone, where
``u_nco.phase[5]_rep1``, ``wrap_loaded`` and two NCO phase replicas took
one each. It has not been through a routed run here.

Tile input edges
================

The flat check of top-f7 failed at -27.8 ps on ``u_csr.dft_pol`` into
``share_t4`` of tile 8, not on a tile-to-tile link as the run's record
said. Sign-off reads the same path at +18.2 ps. The edge at the tile's pin
``bc_dft_pol`` is 642.7 ps at SS. The view's checks are scalars measured
with the tile's own input driver, so the top's slow edge reaches only the
flat timing, where the tile's input buffer takes 127 ps for it. The derate
was ruled out as a cause: the view's clock-to-output arc of ``link_out[4]``
reads 254.4 ps with the derates and 242.3 ps without, so the top's 5%
reaches it.

At SS, 536 tile input pins had edges over 100 ps and 15 over the kit's
320 ps limit, which neither the flow nor sign-off checked at a view's pin.
The tile's views now give every data input a ``max_transition`` of
320 ps (``TILE_VIEW_MAX_TRANSITION``), so that the top's repair keeps these
edges within the limit less the flow's slew margin, and sign-off's
electrical check judges them. Sign-off still reads paths into the tiles
early by what the input buffers take for edges up to that limit. Flat
timing is the check of that.

Not done here: routing with these changes. Both are in the closing run of
commit ``3234e8a``.
