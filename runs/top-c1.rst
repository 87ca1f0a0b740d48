..
   ==========================================================================
   top-c1.rst : clock tree trials on the placed top of run top-r5
   ==========================================================================

============================================
top-c1: clock tree trials at the top
============================================

The placed top of run top-r5 was given a clock tree in scratch sessions of
the committed ``pre_cts.tcl`` and the tree builder, with the SRAM clock pins
taken off the tree. Each trial was timed with placement parasitics.

With the tile's placed views, the tile clock pin carries the input load of
all 372 flops, because that tile had no tree yet. The builder gave the 16
tile pins one leaf buffer, 423 ps of wire delay, and balanced the register
tree against it with a chain of 36 delay buffers ahead of its root. Setup
read -611 ps into tile 8's ``bc_freq``.

With the views of the routed tile (run tile-r3), the tile pins arrive at 353
to 448 ps and the top's registers at 485 ps on average, so the builder's
balance allows for the tile's 110 ps insertion delay. ``-no_insertion_delay``
instead left the tile pins 40 ps later and doubled the worst hold miss.

====================================  ==========  ==========  =============
trial                                 tile view   WNS ps      hold WNS ps
====================================  ==========  ==========  =============
stock (read during repair)            placed      -611        not read
``-no_insertion_delay``, diameter 20  placed      -803        -651
stock                                 routed      -128.6      -37.1
``-no_insertion_delay``               routed      -214.0      -68.4
====================================  ==========  ==========  =============

A macro clustering size of one crashed the builder (segmentation fault).
The top is therefore built only from a routed tile's views, with the stock
builder and its insertion-delay balance. The figures are before repair.
