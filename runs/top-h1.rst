..
   ==========================================================================
   top-h1.rst : tile and port clock distributions on run top-f2's placement
   ==========================================================================

=====================================================================
top-h1: tile and port clock distributions on run top-f2's placement
=====================================================================

In run top-f2 the tile clock pins hung on the tree builder's macro tree and
were padded towards their target on placement parasitics. Routed, they
landed up to 124 ps off it, and the registers of the port banks came up to
72 ps from the mean arrival. This study replaced both with distributions of
their own (``flow/cfr_top/tile_clocks.tcl``, ``port_clocks.tcl`` and the
procedures in ``tile_clock_tree.tcl``), built after the register tree on run
top-f2's placed database (commit ``65528b4``) and the tile views of run
tile-f2. Variants x1 to x6 of the flow's work folder hold its steps.

Tile pins
=========

The tile pins are reached from the port down the vertical channel, through a
binary tree of three levels to one tap in each row and a driver beside each
pin. Variant x1 took that distribution through the new stage on global-route
parasitics, the stock global and detailed routing, and a measurement on
extracted parasitics (``make top-clock-offsets``, one corner a session). The
offsets of the 16 pins from their targets are given in the following table,
in ps. Each target is the mean register arrival of that estimate less the
tile's ``max_clock_tree_path`` (times 1.05 from the global-route row on).

==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
tile            0      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
placement       -8.4   -8.3   -8.4   -8.4   -8.4   -8.5   -8.4   -8.5   -8.6   -8.5   -8.6   -8.6   -8.6   -8.6   -8.5   -8.6
global rt.      -2.0   +1.7   -1.7   -1.1   +1.7   -2.0   +1.2   +1.6   +1.8   +1.2   -1.8   +1.7   -1.2   -1.7   +2.0   +1.8
routed, SS      +29.8  +36.4  +34.1  +35.6  +29.5  +29.2  +29.3  +29.4  +30.3  +28.9  +24.0  +27.6  +30.0  +31.6  +35.0  +33.9
routed, FF      -0.3   +3.9   +3.1   +4.8   -1.6   -0.2   -1.6   -1.5   -0.7   -1.8   -4.9   -3.3   -0.3   +0.9   +2.8   +1.5
==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The distribution is balanced by construction: the pins spread over 0.3 ps on
placement parasitics, 4 ps on global-route parasitics, and 12.4 ps (SS) and
9.7 ps (FF) routed, against 176 ps in run top-k1's routed top. Its mean is
the remaining error. The register tree's mean read 463 ps on placement
parasitics, 497 ps on global-route parasitics and 445 ps extracted at SS,
while the distribution moved much less, so the pins came 24 to 36 ps late at
SS and within 5 ps at FF. The routed top had 6 violations left after
detailed routing, all "Rect Only" on M5 of one distribution net, where the
rule of double width made wide wires bend. The rule is now double spacing
only.

A routed ECO stage (``flow/cfr_top/eco.tcl`` on the branch
``study-routed-eco``) set the pad and the pin drivers again on extracted
parasitics. Removing the one pad stage and resizing the drivers brought the
SS offsets to -10.0 to +1.3 ps. Its slew, setup and hold repair inserted
1,948 hold buffers (540 endpoints under 5 ps at FF, -20.0 ps left). The
detailed route that followed started over on every net (326,504 guides) and
read 533,059 violations half-way through its first pass, and with the
repair off, 7 changed cells and 11 rerouted nets gave the same (552,786).
Both were stopped, so the stage is not in the flow and the pins are balanced
on global-route parasitics only.

Port registers
==============

The 1,058 registers of the equalizer, feedback, recovery and framer ports
first got one tree over both sides of the die, whose branches crossed the
tile columns. On global-route parasitics its slews reached 205 ps and the
registers spread from -57 to +208 ps. They now get a tree in each of three
bands, along the west edge (545), in the vertical channel (257) and along
the east edge (256), each band's registers halved along the band the same
number of times. Their offsets from the mean register arrival are given in
the following table, in ps (variants x2, x6).

===================================  ==============  ===============
estimate                             tree builder    own bands
===================================  ==============  ===============
placement                            -22.9 to +69.3  -5.3 to +11.3
global route, before the pads        n/a             -23.1 to -4.5
global route, after the pads         n/a             -12.6 to +5.0
===================================  ==============  ===============

Hold repair after the tree still inserted 6,079 buffers at a margin of 20 ps
(variant x5). Most serve the equalizer inputs, whose minimum input delay of
0 counts from the mean arrival, and the scan paths between neighbouring
registers. Variant x6 was not routed, so its port offsets after routing were
first seen in the closing run.
