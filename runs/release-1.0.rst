..
   ==========================================================================
   release-1.0.rst : release note of Ixworth-CFR 1.0
   ==========================================================================

==========================
Ixworth-CFR 1.0
==========================

Release 1.0 is the design, constraints and flow of commit ``eda9bf2``. It
was built by ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from a clean
checkout with an empty build folder (runs tile-f6 and top-f5,
``runs/top-f5.rst``). The sign-off verdicts were taken again on the same
build with the list of open items of commit ``d3d84bf``. Sign-off reads no
flow script, so the flow changes of commit ``50e8d03``, which that checkout
also holds, did not enter them.

Verdicts
========

The verdicts of the release build are given in the following table.

=========================================  =====================================
run                                        verdict
=========================================  =====================================
``signoff run signoff/cfr_tile.toml``      SIGNOFF PASS, 27 passed
the same with ``--release``                SIGNOFF PASS, 28 passed
``signoff run signoff/cfr_top.toml``       SIGNOFF OPEN (slack, clocks, goals)
the same with ``--release``                SIGNOFF FAIL (slack, clocks, goals)
=========================================  =====================================

The tile is signed off. The top is not signed off, and this release goes out
from its best routed database with the following items open:

* clock slew 70.0 ps at TT (limit 60) on the 19 registers of one port leaf;
* hold -7.8 ps at FF in shift, ``rst_n`` to ``u_csr.gear_ki[28]`` and
  ``gear_kp[28]``;
* the loop-latency goals of review finding R13 (lane 0: 12 cycles, up to
  24 behind gaps, against a constant latency of at most 22);
* flat timing across the levels: setup -26.0 ps at SS on paths from the top
  into the tiles (``make check-flat-timing``), because the tile's timing views
  carry no on-chip-variation derate.

Figures
=======

The main figures of the release build are given in the following table.

==============================  ====================  ====================
figure                          tile (tile-f6)        top (top-f5)
==============================  ====================  ====================
setup, SS                       +4.7 ps               +5.4 ps
hold, FF                        +9.0 ps               +4.0 ps func, -7.8 ps shift
die                             85.86 x 42.93 um      282.10 x 422.28 um
cells in the layout             19,344                39,180
cell area                       2,333.0 um2           4,720.8 um2
power, bench workload, TT       12.74 mW              230.1 mW with the tiles
static IR drop                  0.32%                 1.77%
routing, DRC, LVS               clean                 clean
scan chains shifted             2                     44
==============================  ====================  ====================

Hand-off
========

``make handoff RUN=top-f5 TILE_RUN=tile-f6`` ran on the release build and
wrote 29 files into ``build/handoff`` with a ``MANIFEST`` of sizes, checksums,
commit and run (HANDOFF PASS, 164 s): the GDS of the tile and of the top with
the tiles merged (the SRAMs stay abstracts, as the kit gives them), LEF
abstracts and Liberty views at SS, TT and FF of both levels, each view
written in a session of its own, the final netlists with and without
physical-only cells, the SPEF of sign-off's extraction (the kit has one set
of extraction rules, so one SPEF serves every corner), and the SDC of both
modes at each corner as sign-off read them. The manifest names commit
``d3d84bf`` with a dirty tree, because ``--record`` had renewed
``runs/signoff.csv`` in that checkout. The stage-slack report in the hand-off
gives STAGE SLACK FAIL on the shift mode's spread (``runs/stage_slack.rst``).

What was not run
================

The SRAM views are typical only, so paths touching the SRAMs are estimates.
No timing view includes the tile's on-chip-variation derate (see the flat
timing item). The scan shift of ``make signoff`` runs on the placed
netlists; it was also run on the final databases of both levels
(``scripts/scan_shift.py LEVEL --netlist .../6_final.odb``, PASS, 2 and 44
chains), without timing. The R15.1
integrator change, merged after the release, and the flow fixes of commit
``50e8d03`` are not part of this release.
