..
   ==========================================================================
   top-f2.rst : the top of make signoff, from a clean checkout
   ==========================================================================

=========================================
top-f2: the top of one make signoff run
=========================================

After run tile-f2, the same ``make signoff`` (commit ``65528b4``, clean
checkout, 8 threads) built the top on that tile's views and ran its whole
sign-off, the scan shift of both levels and the project checks. The whole
target took 142 minutes. Against run top-f1 the top has the window SRAM's
clock on an ungated leaf, the grid of run top-p1 (tile halo 0.5 um, M8 at
10.8 um) with feed points on 16 um pads, the ``scan_mode`` net repaired
after placement, a hold margin of 20 ps, a slew margin of 10% and no gate
cloning.

``signoff run signoff/cfr_top.toml --record`` ended SIGNOFF FAIL. Four of
its failures were rows of ``signoff/pending`` that named checks which now
pass::

    FAIL  equiv        6 of 7 items passed
      fail pending/*: nothing fails under the pending row cfr_top:equiv: remove the row

and likewise for ``rtl``, ``gatesim`` and ``ir``. The RTL comparison,
equivalence and every gate-level run passed with the SRAM clock fixed, and
the drop read 1.54% on VDD and 1.77% on VSS against 2%. Routing, DRC (19
minutes), LVS, crossings, power, bench, coverage and mutants passed. Setup,
hold, port-register skew, slew on six pins and the tile's verdict stay
open. The rows are updated since, and the layout was signed off again
without a rebuild (see below).

The figures of both runs are given in the following table.

=================================  ==============  ==============
figure                             top-f1          top-f2
=================================  ==============  ==============
setup WNS, SS, register paths      -56.5 ps        -99.7 ps
setup WNS, SS, ``scan_out``        -90.7 ps        -141.4 ps
failing register endpoints, SS     127             195
hold WNS, FF                       -13.8 ps        -24.4 ps
port-register skew, SS             66.2 ps         71.6 ps
pins over the slew limit, SS       47 (1.62 ns)    6 (383 ps)
static IR drop, VDD / VSS          6.29% / 5.82%   1.54% / 1.77%
cells (layout)                     34,445          37,451
cell area                          4,386.3 um2     4,606.3 um2
power (bench workload, TT)         226.8 mW        228.9 mW
=================================  ==============  ==============

Timing got worse although the repair settings read better at global
routing in run top-g1. The worst setup path starts at tile 1's
``red_power[1]`` and the worst hold path ends at tile 1's ``in_data[5]``.
Tile 1's clock pin, padded by two buffers after the tree because the tree
step's estimate read it early, arrives at 449 ps at SS, the mean of the
top's registers, instead of about 325 ps. The tile clock pins are judged on
placement parasitics, which run top-k1 showed to be up to 160 ps off on
long clock wires. The ``scan_out[15]`` path leaves tile 7 and crosses
about 400 um to the north edge. The hold repair inserted 6,445 buffers
(4,777 after the tree, 1,668 at global routing), against 3,261 in run
top-f0 with a margin of 10 ps.

The project checks of the same target passed stage balance (178.4 ps,
T4 -146.9 ps to T8 +31.5 ps), fanout (16 loads at most at both levels),
SLVT (whole design 26.9%), utilization and channels (top 54.7% final), the
bench figures and the scan shift of both levels (placed netlists). Flat
timing failed: setup -147.0 ps at SS on the lane link inside the tiles,
hold -30.7 ps at FF, and 169.3 ps of clock skew across the levels.

With the rows updated (commit ``2fd7e6e``), ``signoff run
signoff/cfr_top.toml`` ran again on the same layout, without a rebuild:
SIGNOFF OPEN, 26 checks passed, open slack, clocks, electrical and levels,
and the ``record`` check found every main figure within 2% of the recorded
ones.
