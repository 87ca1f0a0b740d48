..
   ==========================================================================
   top-f14.rst : the closing run of 77c6567, and studies top-v9 to top-v11
   ==========================================================================

=====================================================
tile-f15 and top-f14: ``make signoff`` of ``77c6567``
=====================================================

A clean checkout of commit ``77c6567`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty ``build/`` folder from 13:02 (UTC,
2026-12-25). Against top-f13 (``58b8448``) its inputs add the link
repeaters of ``51054f6`` (study top-v9 below) and the pending list and
documents of ``27dba82``. The setup margin of ``51054f6`` is taken out
again by ``77c6567`` (study top-v9). The tile's inputs did not change.

The machine that ran it was shut down at about 16:28, while the project
checks ran. Make's exit status was not seen, and the build folder with the
logs was lost with the machine. The figures below are those read from the
logs and reports before then; the flat timing and bench figures checks had
not ended and their results are lost. The top's rows of
``runs/signoff.csv`` are this run's (written by ``--record``), and the
picture of this run was not kept.

Results
=======

The verdicts are:

    tile-f15   SIGNOFF PASS cfr_tile: 27 passed (setup +0.4 ps, hold +9.7 ps)
    top-f14    SIGNOFF FAIL cfr_top (not signed off): 28 passed; failed: electrical

The tile's figures equal tile-f14's (cell area 2,432.1 um2). The top
passed all 36 timing items and failed on one data slew:
357.6 ps at SS (328.2 ps at TT, limit 320 ps) at ``_27754_/A``, an INVx1
input behind the placement buffer ``place11633`` (BUFx3), which drives
``net11631``: 109 um on M2, 4.6 kohm and 34.7 fF.

===========================  ==============================  ==============================
item                         top-f13 (``58b8448``)           top-f14 (``77c6567``)
===========================  ==============================  ==============================
setup, func, SS              +3.2 ps                         +0.03 ps (tile 7 to tile 8,
                                                             through the views)
next setup endpoint          n/a                             +0.2 ps (tile 3 into
                                                             ``u_pwr_monitor``)
hold, FF, func and shift     +7.3 ps                         +4.7 ps
data slew, SS (limit 320)    passes                          1 pin, 357.6 ps
electrical                   PASS                            FAIL
die area                     119,123 um2                     119,123 um2
cell area                    4,917.3 um2                     4,887.7 um2
power (TT)                   237.4 mW                        237.5 mW
wire length                  436,089 um                      435,654 um
===========================  ==============================  ==============================

The flow's own figures: after the tree the hold repair inserted 956
buffers on the tile and port clocks' stage, and 1,222 at global routing,
where setup read -23.4 ps on 26 endpoints. On extracted parasitics the
flavour ECO took setup from -25.3 ps to -2.3 ps (2 endpoints) with hold
at +4.0 ps. The routed ECO added 9 cells (4 shift-mode reset hold
buffers, 5 slew buffers) and routed 202 nets again; its route went from
1,076 violations to 436, 421, 1 and 0 and was kept.

``net11631`` was not among the nets that repair_design in the routed
ECO found over the limit, since repair_design judges a net on its own
wire estimate. Replayed on the same parasitics with the new slew check
(study top-v11 below), the pin reads 357.65 ps, as sign-off read it.

The offset stage read the tile clock pins +30.4 to +45.8 ps from their
target at SS and +12.6 to +24.0 ps at FF after the trim (top-f13: +20.0 to
+34.6 and +3.3 to +13.7), and the port registers -11.9 to +6.1 ps from
their mean at SS (-18.4 to -2.9 ps at FF).

Project checks
==============

Scan shift passed at both levels (2 chains in the tile, 44 at the top).
Fanout, SLVT share, utilization and channels passed. Stage balance failed
with a spread of 267.8 ps:

=====  =====  ========  ==========================================
stage  level  slack ps  worst endpoint
=====  =====  ========  ==========================================
T0     tile   +262.7    the reset path into the input register
T1     tile   +7.6
T2     tile   +0.3
T3     tile   +17.9
T4     tile   -5.1      tile 8 ``forward_t4[0][45]``, from tile 7's
                        ``fourth_power[9]``
T4     top    +142.8
T5     tile   +30.1
T6a    top    +18.2
T6b    top    +21.5
T7     top    +14.2
T8     top    +52.0
T9     tile   +34.8
T10    tile   +22.8
=====  =====  ========  ==========================================

The T4 link from tile 7 to tile 8 reads -5.1 ps flat (-8.2 ps in top-f13)
with the repeaters. Without T0 and the wrap register (T4 at the top),
whose paths carry no logic, the spread is 57.1 ps (T4 -5.1 ps to T8
+52.0 ps; 74.0 ps in top-f13). Whether T0 counts as a loop stage stays
the question that ``signoff/pending`` names. Flat timing, the check that reads the same
link, had not ended when the machine was shut down.

Study top-v9: link repeaters at placement
=========================================

Flat timing of top-f13 read the T4 link at -8.2 ps. Tile 7's output
inverter drives 29.9 fF of top wire to tile 8's ``link_in`` pins, and
the edges there were 170 to 180 ps at SS. The tile's views check an input
against the edge of the tile constraints' own input driver (a scalar
setup arc, 661.8 ps at ``link_in[45]``), so the top's sign-off through the
views read the same link at +42.0 ps. ``flow/cfr_top/link_repeaters.tcl``
(``51054f6``) places one BUFx4f halfway on each net from one tile's output
to other tiles' inputs longer than 40 um, in the band two rows under the
south row. In top-f13's design that is the 49 nets from tile 7 to tile 8.

The study ran placement to global routing of top-f13's netlist with the
repeaters and a setup margin of 10 ps for repair after the tree and at
global routing, at 7 threads. The edge at tile 8's ``link_in[45]`` was
58.5 ps at placement, and the worst tile 8 ``link_in`` slack through the
views +8.4 ps (+20.9 ps without repeaters, top-v8). The margin nearly
doubled the hold buffers: 6,250 after the tree (3,230 in top-f13) and
1,986 at global routing (87). Flat timing on the global-route estimate
(``scripts/checks/export_estimate.tcl``, then ``flat_timing.py`` at SS)
read T4 -1.6 ps, top registers -25.9 ps and T9 -17.1 ps. ``77c6567``
takes the margin out.

Study top-v10: the repeaters without the margin
===============================================

The same study without the margin gave 3,107 hold buffers after the tree
and 81 at global routing, and setup -13.6 ps (12 endpoints, ``scan_in``
of tile 9) at global routing. The flat estimate read T4 -10.0 ps, top
registers -27.7 ps, T9 -17.1 ps and hold -2.8 ps. The same estimate on
top-f13's global-route database read T4 -12.7 ps, top registers -28.0 ps
and T9 -35.2 ps, and top-f13 routed read T4 -8.2 ps. Along the worst T4
path the repeater takes 21.2 ps of wire before it, 44.8 ps in the BUFx4f,
15.5 ps of wire after it and 49.7 ps in tile 8's BUFx2 input buffer at a
64.5 ps edge: 131.2 ps from the inverter through the input buffer,
against 133.6 ps in top-f13. The repeater makes the edge at the tile
sharp, but its own delay takes most of what the wire gave back.

Four repeater choices were then set on the top-v10 database, each
legalized and read the same way:

==============================  ==========
repeater                        flat T4 ps
==============================  ==========
BUFx4f halfway (as built)       -10.2
BUFx6f at tile 7's pin          -8.2
BUFx12f halfway                 -3.3
BUFx12f at tile 7's pin         -3.0
==============================  ==========

A third variant ran placement to global routing with BUFx12f repeaters
(``LINK_REPEATER_CELL=BUFx12f``) at 6 threads: 1 hold buffer at global
routing, setup -8.9 ps (3 endpoints), and on the flat estimate T4
-3.25 ps, T9 +15.5 ps, top registers -16.1 ps and hold +3.35 ps. It was
not routed, and the committed flow keeps BUFx4f.

Study top-v11: the routed ECO's slew check replayed
===================================================

The routed ECO stage gained a check after repair_design
(``flow/cfr_top/route_eco.tcl``, ``ba90f24``): with the limit lowered to
0.95 of 320 ps for that session, each pin still over it whose driver is a
buffer weaker than BUFx12f gets that driver set to BUFx12f of its flavour,
legalized and routed with the stage's other cells. Replayed on a copy of
top-f14's routed database at 8 threads, it set four BUFx3 drivers to
BUFx12f:

    place11633  357.65 ps  (sign-off's miss, _27754_/A)
    place11532  318.14 ps
    place11542  314.27 ps
    place11549  305.71 ps

and the stage added 13 cells and routed 282 nets again. Two ports,
``scan_out[5]`` (323.3 ps) and ``scan_out[18]`` (312.9 ps), were left as
they were, since the check then looked for pins only. ``ba90f24``
looks for ports too, but by their escaped name, which finds no bus bit,
and left both in run top-f15 (``runs/top-f15.rst``). The replay's detailed route was running when the machine was
shut down, so the routed result and its sign-off were not seen. Run
top-f15 is the first route with the check.
