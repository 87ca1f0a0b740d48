..
   ==========================================================================
   tile-r2.rst : tile with T9 and T4 moved across stage boundaries
   ==========================================================================

==========================================
tile-r2: carry-select T9 and split T4
==========================================

Two RTL changes followed run tile-r1, with the tile's ports unchanged cycle
for cycle, so the bench vectors stayed valid bit for bit.

* T9 registers the lane phase in carry-select form: both candidate sums of the
  upper 10 bits and the group carries of the lower 12. T10 selects the sum
  with one gate and a multiplexer before the table.
* T4 registers the four cross products, and T5 forms their differences.

The report after detailed placement read::

    tns max -14.41
    wns max -5.75

The stage figures before and after, worst setup slack in ps at SS:

=====  ===========  ==========
stage  tile-r1      tile-r2
=====  ===========  ==========
T9     -175.1       -0.75
T10    +64.2        +74.1
T1     -8.1         +0.7
T2     +5.5         +23.7
T3     -0.1         +14.6
T4     -50.8        -5.75
T5     +28.1        +31.8
=====  ===========  ==========

Cells fell from 20,655 to 18,229 and the area from 2,240.8 to 2,033.5 um2.
SLVT is 26.6% of the placed cells. Synthesis alone gives 35.0% SLVT, before
repair swaps flavours, so the flow now enforces the 32% limit from placement
on. T4 moved between -3.4 and -5.75 ps across runs with no change to it. The
constraint gate passed in all three modes and the floorplan check passed.

Open: setup is not yet met (WNS -5.75 ps), and no clock tree is built.
