..
   ==========================================================================
   top-p1.rst : static drop of the top's grid, pads and grid candidates
   ==========================================================================

======================================================
top-p1: static drop with pad feed points and new grids
======================================================

Run top-f1 read 6.3% of drop on VDD and 5.8% on VSS against the top's share
of 2%, with each bump fed as one 1.6 um point on its M9 strap. This study
took the routed database of run top-f1, its instance powers and the sign-off
command's layer resistances, and ran OpenROAD's ``analyze_power_grid`` on
copies of it. Each candidate grid was built by removing the VDD and VSS
special wires and running pdngen again with an edited copy of
``flow/cfr_top/pdn.tcl``. The scripts were kept outside the repository.

The bump pads are 16 um wide, so ``scripts/power_sources.py`` now gives each
pad as 11 feed points along the strap under it. ``signoff run --only ir`` on
run top-f1's layout then read 4.53% (31.7 mV) on VDD and 4.43% (31.0 mV) on
VSS, equal to the study's own figures for the same case.

The hot spots sat each on one cell rail, the first full rail beside a tile,
about 1 um from its edge. pdngen had warned 64 times that it removed the M2
to M5 vias there (PDN-0195), because the via stacks did not fit between the
rows and the tiles' macro-grid halo of 1 um. Such a rail is fed only from its
ends, over the 86 um of the tile's width. The rest of the drop was mostly the
horizontal spread in the M8 mesh from the single M9 strap under each pad.

The drop of each grid is given in the following table (feed points on the
16 um pads).

==================================================  ==============  ==============
grid                                                VDD             VSS
==================================================  ==============  ==============
present, one point a bump (sign-off, run top-f1)    44.0 mV, 6.29%  40.7 mV, 5.82%
present                                             31.7 mV, 4.53%  31.0 mV, 4.43%
tiles' halo 0.5 um                                  13.4 mV, 1.92%  15.8 mV, 2.25%
halo 0.5 um, M8 and M9 2.0 um wide                  not run         14.9 mV, 2.13%
halo 0.5 um, M9 at a pitch of 10.8 um               not run         15.8 mV, 2.26%
halo 0.5 um, M8 at a pitch of 10.8 um (chosen)      10.7 mV, 1.54%  12.7 mV, 1.81%
halo 0.5 um, M8 and M9 at 10.8 um                   9.4 mV, 1.34%   12.5 mV, 1.79%
halo 0.5 um, M8 and M9 2.0 um wide at 10.8 um       8.7 mV, 1.24%   11.7 mV, 1.67%
==================================================  ==============  ==============

The grid of ``flow/cfr_top/pdn.tcl`` now has the 0.5 um halo and M8 at twice
M9's density. It leaves M2 to M7, where signals route, as they were, and
keeps the M9 straps and so the feed points. Rerun on the top's floorplan,
pdngen gave no PDN-0195 warning. The grid has not yet been through routing,
DRC or the sign-off command, and the margin on VSS is 1.3 mV. The tiles'
own drop is not part of these figures.
