..
   ==========================================================================
   top-k1.rst : tile clock pins balanced on global-route parasitics
   ==========================================================================

===========================================================
top-k1: tile clock pins balanced on global-route parasitics
===========================================================

``flow/cfr_top/tile_clocks.tcl`` aims every tile clock pin at the mean
arrival of the top's registers less the tile's insertion delay (123.4 ps),
judged on placement parasitics right after the tree is built. Run top-g1
showed that these estimates miss by up to 160 ps on long clock wires. This
study measured run top-f1's tile pins three ways, each against its own
target. The first two used run top-f1's clock-tree database after a global
route, with the global-route parasitics as they are and with layer
capacitance scaled by 0.65. The third used the routed database with the
sign-off command's extracted SPEF at SS. The offsets are given in the
following table, in ps.

===========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
tile         0     1     2     3     4     5     6     7     8     9     10    11    12    13    14    15
===========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
global rt.   -55   +49   +39   +67   -74   +58   +33   +61   +172  +163  +35   +126  +92   -52   -21   +2
x 0.65       -34   +55   +48   +59   -49   +43   +35   +46   +117  +111  +36   +84   +72   -22   -7    +10
routed       -44   +47   +38   +50   -74   +31   +44   +30   +102  +95   +45   +64   +19   -45   -40   -13
===========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

In the routed top of run top-f1 the tile pins therefore spread from 74 ps
early to 102 ps late, and tiles 8 and 9, on one long shared leaf, are the
latest. Global-route parasitics read that leaf's wire at 57.6 fF against
33.1 fF extracted. With the 0.65 scale the registers' mean came within 9 ps
of the routed one, and the tiles within -10 to +52 ps (tile 12).

A script sourced before the flow's global routing
(``flow/cfr_top/tile_clocks_grt.tcl`` on the branch
``study-tile-clocks-grt``, not part of the flow) routes globally, measures
with the scaled parasitics, pads early pins and feeds late drivers from one
level higher in the tree, and repeats. On run top-f1's clock-tree database
it brought 14 pins within 11.5 ps of the target, tile 9 to +13.6 ps and
tile 8 to +47 ps, where every higher feed broke a 150 ps slew limit. The worst
setup slack at the clock-tree stage, with the scaled parasitics and no
repair, went from -59.0 ps to +8.6 ps on the T6a sums and from -58.9 ps to
+5.3 ps on the ``scan_out`` ports. The script took 529 s on 4 threads.

The scale factor is fitted to this one run, the flow's repair after the
script still reads unscaled parasitics, fast-corner hold was not checked,
and no layout with the script has been routed. It stays a study until a
routed top confirms it.

Run top-k2 then took run top-f2's clock-tree database, ran the script once
on it in a session of its own (sourced as the flow's hook, the flow's
repair right after it stopped with EST-0104), and continued the stock flow
from global routing to fill in a variant of its own. The script left 15
pins within 12.1 ps of the target and tile 8 at +47.6 ps. Detailed routing
ended with no violation. ``signoff run --only slack,clocks,electrical`` on
the filled database, with the configuration's files pointed at that
variant, read the figures of the following table, in ps.

==================================  ==========  ==========
figure at sign-off                  top-f2      top-k2
==================================  ==========  ==========
setup WNS, SS, register paths       -99.7       -11.3
failing register endpoints, SS      195         4
setup WNS, SS, ``scan_out``         -141.4      -99.1
hold WNS, FF                        -24.4       -6.1
port-register skew, SS              71.6        62.9
pins over the slew limit, SS        6           6
==================================  ==========  ==========

The other checks were not run on this layout, and the script is still not
part of the flow.
