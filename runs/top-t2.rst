..
   ==========================================================================
   top-t2.rst : top with replication and scan, to global routing
   ==========================================================================

==================================================
top-t2: replication and scan at the top
==================================================

The top was placed on the stitched and routed tile of the same commit, with
the replication stage and the scan stitch after global placement. The stage
cloned 46 registers (41 of them broadcast) into 120 clones and inserted 333
buffers on their nets. The stitch then made 11 ``clk`` chains of 295 or 296
flops and one ``reg_clk`` chain of 83, 13.2 mm of chain wire in all.

=============================  ===========  ===========  ===========
figure                         top-t1       top-t2       top-t2
stage                          placed       placed       global route
=============================  ===========  ===========  ===========
setup WNS, functional mode     -21.2 ps     -15.8 ps     -422 ps
worst endpoint                 T6           T6           T6
setup TNS, functional mode     -438 ps      -228 ps      not read
=============================  ===========  ===========  ===========

With placement parasitics, only T6 (-15.8 ps) and T7 (-2.8 ps) missed, and
the broadcast into the tiles had +37 ps or more. After the tree the flow
read -71.2 ps on T6, and at global routing -422 ps: the macro tree's leaf
buffer ``clkbuf_leaf_6_clk`` drives four tiles over about 200 um of routed
clock wire, so tile 8's clock pin sees a slew of 589 ps and arrives 196 ps
after the buffer. The run was stopped in repair at global routing.

The tile clock pins were then given drivers of their own at their pins
(``tile_clocks.tcl``), fed from the macro tree ahead of its leaves, with the
long wires repaired and each pin padded to the registers' mean arrival less
the tile's insertion delay.
