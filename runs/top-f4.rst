..
   ==========================================================================
   top-f4.rst : both levels of the closing make signoff of ce54a39
   ==========================================================================

=======================================================
top-f4 and tile-f5: the closing ``make signoff``
=======================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit ``ce54a39`` with an empty ``build/`` folder. It adds to run top-f3
the port-band trim and the flavour ECO after routing (stage
``top-clock-trim``), port leaves of BUFx8 and up, an own leaf for registers
on upper tree nets, a slew margin of 20 and ``scan_in`` without a functional
budget. ``signoff run signoff/cfr_tile.toml --release`` also ran on the
same build.

Results
=======

The sign-off verdicts are:

    SIGNOFF PASS cfr_tile: 27 passed
    SIGNOFF PASS cfr_tile (--release): 28 passed
    SIGNOFF FAIL cfr_top (not signed off): 21 passed; failed: crossings,
    routing, drc, lvs, electrical; open: slack, clocks, goals

Crossings and electrical failed only on their stale pending rows: both
checks pass. The figures against run top-f3 are given in the following
table.

===========================  ===============  ===============
item                         top-f3           top-f4
===========================  ===============  ===============
setup, func, SS              -15.8 ps         +5.4 ps
hold, FF                     -28.4 ps         -7.6 ps (shift, 2 endpoints from ``rst_n``)
port-register skew, SS       56.1 ps          pass
clock slew, TT               243.0 ps         70.0 ps on 19 ``e0_data`` pins
data slew over 320 ps        5 pins           0
crossings                    32 unlisted      pass
routing rules                0                corner spacing and minimum area, M2 to M4
DRC, LVS                     pass             fail, 6 wires missing from the GDS
flat setup, SS               not recorded     -26.0 ps (T9 -25.3, T4 -17.4)
flat hold, FF                not recorded     +4.0 ps
cells in the layout          38,870           cell area 4,720.8 um2
===========================  ===============  ===============

The routed pins and port registers, in ps from their targets:

=====================  ==================  ==================
                       before the trim     after the trim
=====================  ==================  ==================
tile pins, SS          +29.6 to +40.8      +23.0 to +34.2
tile pins, FF          +8.3 to +16.5       +5.7 to +13.8
port registers, SS     -43.8 to +37.5      -9.4 to +7.8
port registers, FF     -36.4 to +9.7       -22.3 to -2.0
=====================  ==================  ==================

The flavour ECO made 60 cells faster on 8 setup paths and 2 slower on hold
paths; its own timing went from -29.1 ps to +5.4 ps of setup.

Regression
==========

The detailed router ended with 0 violations, but sign-off finds corner
spacing violations on M2 to M4, minimum-area violations on M2 and 6
database wires missing from the GDS. The trim and the ECO swap cell
flavours on the routed database. A later comparison of the kit's three standard-cell LEFs
found the pin shapes of all 212 cells equal across the low, regular and
super-low flavours, so the swaps do not change a pin. The cause is not
found; the write of the database by the stage's sessions is the next
suspect. The study run top-v1 did not run the routing, DRC or LVS checks,
so it did not show this.

Scan shift of both levels, stage balance, fanout, SLVT share, floorplan and
bench figures passed. Flat timing failed. No release was made, and
``make handoff`` was not run on these databases.
