..
   ==========================================================================
   top-g1.rst : repair settings and tile clock drivers, to global routing
   ==========================================================================

=========================================================
top-g1: repair settings and tile clocks at global routing
=========================================================

Run top-g1 restarted run top-f1's top from its global placement, on the views
of run tile-f1, and stopped after global routing. It tried the repair
settings of commit ``957b716`` together with a change to
``flow/cfr_top/tile_clocks.tcl`` that gave every tile clock pin a driver of
its own, where run top-f1 had given one only to pins that read late.

* The ``scan_mode``-gated net of 33 loads, released from its case analysis
  after placement, took 6 buffers, and the 1.6 ns slew was gone.
* With a hold margin of 20 ps, the repair after the tree inserted 4,714 hold
  buffers and reached +19.9 ps; the repair at global routing inserted 1,418
  more and ended 1.2 ps inside the margin. The two repairs took 103 s and
  559 s.
* Setup at global routing is compared with run top-f1 in the following
  table (the flow's report, slow corner).

==================================  ==================  ==================
figure at global routing            top-f1              top-g1
==================================  ==================  ==================
worst setup                         -142.5 ps           -90.7 ps
worst endpoint                      ``scan_out[17]``    ``scan_out[15]``
TNS, repair's StTNS column          -3,525.6 ps         -1,315.9 ps
violations, repair's Viol column    396                 292
==================================  ==================  ==================

The tile clock drivers did not work. The flow aimed every tile pin at
360.8 ps (the registers' mean of 484.1 ps less the tile's insertion delay)
and estimated the pins at -10.5 to +32.2 ps from that target. After global
routing the pins read 352 to 551 ps. Tiles 0, 4 and 12 stayed within 12 ps
of the estimate, but tiles 7, 8 and 9 were 116 to 158 ps later. Their
drivers hung on the trunk, 216 to 356 um away, behind two to four repeaters,
and such long chains were estimated far too early with the M5 wire setting
of the tree. A second trial put repeaters every 40 um on those wires and
read every pin 33 to 211 ps late already in the flow's own estimate. Both
trials were dropped, and ``tile_clocks.tcl`` is again run top-f1's.

The late tiles drive the worst paths. ``scan_out[15]`` leaves tile 7, whose
pin read 484 ps, 335 ps later at the tile's pin, and takes 300 ps through
four buffers to the north edge. The worst T6a sum (-31.0 ps) starts at
tile 8's pin at 551 ps. Other groups read, at global routing: the lane link
into tile 4 -53.9 ps, the DFT decimator -43.9 ps, the NCO -37.4 ps, the
reset into tile 12 -27.9 ps and the frequency broadcast -19.1 ps.

Setting each tile pin from routed figures, for example by moving buffers
on the routed database in a scripted ECO, is still open.
