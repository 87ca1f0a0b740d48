..
   ==========================================================================
   top-t1.rst : top placed on the routed tile's views and tighter budgets
   ==========================================================================

==================================================
top-t1: the top on the routed tile's views
==================================================

The top of commit ``7c75b99`` (with the held proportional term) was placed
on the views of run tile-r3, whose ``red_*`` and ``link_out`` registers
stand at their pins under the tighter output budgets. Neither replication
nor scan stitching was in the flow yet.

Placed, in the flow's mode at SS with ideal clocks, WNS was -21.2 ps and
TNS -438 ps, against -69.7 ps and -4,418 ps in run top-r5. The gate failed
only on ``scan_out[31:0]``, because the tile of run tile-r3 had no chains.

=============================  ===========  ===========
figure                         top-r5       top-t1
=============================  ===========  ===========
setup WNS, placed              -69.7 ps     -21.2 ps
setup TNS, placed              -4,418 ps    -438 ps
setup WNS after the tree       not built    -47.4 ps
hold buffers after the tree    not built    1,557
=============================  ===========  ===========

After the tree and repair (``make top-cts``), the flow's own report ends at
-47.4 ps on the T6 sum. The tile clock pins arrive 353 to 448 ps after the
clock port against about 375 ps wanted, and tile 8's pin is 110 ps late,
which sets T6.
