..
   ==========================================================================
   top-f17.rst : the closing run of 964dab4
   ==========================================================================

=====================================================
tile-f18 and top-f17: ``make signoff`` of ``964dab4``
=====================================================

A clean checkout of commit ``964dab4`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty ``build/`` folder from 03:45 on
2026-12-26 (UTC) to 08:59 (5 h 14 min), and ended with make's exit status
0: both levels SIGNOFF PASS, scan shift and every project check passed. CI
(``.ci/run`` with an empty HOME) passed on the same commit beside it: 11
passed, 0 failed, in 20 min 27 s. Against the closing run before it
(tile-f17 and top-f16, commit ``e34d87b``, ``runs/top-f16.rst``) no input
of either level changed: ``scripts/level_inputs.sh`` gives the same hashes
(``9a9a6896`` for the tile, ``d69e7af1`` for the top). The commit changes
the stage-balance check and the specification's definition of the loop
stages, as follows.

Stage balance definition (R19)
==============================

In top-f16 the stage check counted T0 and failed on it alone (225.5 ps,
T0 +225.9 ps against T2 +0.3 ps, every stage at or above zero). A review
given only the statement of work, the specification and that run's stage
figures traced the registers of the feedback cycle and the edges of the
11-cycle loop latency, and found that no register of the cycle feeds the
tile input register ``x``, that the 11 cycles are the 11 paths ending in T1
to T10, and that the path into T0 starts at E1 on the data path and ends at
the edge where the count starts (finding R19 of the *Ixworth-CFR design
review*). The specification (section 3.3) now balances the eleven loop
stages T1 to T10 and lists T0 beside them, and ``scripts/checks/stage_slack.py``
follows it. The check also fails any stage, T0 included, below zero slack,
and any loop data pin without a setup check unless OpenSTA propagates a
constant to it, and it judges the spread in functional mode only, since
the loop does not run in shift mode. Its tests cover each of these on
report files and on a small synthetic design, and each was seen to fail on
a bad input (``tests/checks/test_stage_slack.py``, 25 passed).

The review also asked after the two T9 pins that top-f16's report counted
as untimed. A session of the check with the pins printed found both to be
``lower_group_generate`` of tiles 0 and 1 with a constant 0: the base phase
steps by 16 times the frequency, so its four low bits are tied off at the
top, and with lane terms 1 and 2 the lower carry group of those lanes cannot
generate. The report now counts such pins apart as constant.

Results
=======

The verdicts of the make's own sign-off runs are:

    tile-f18   SIGNOFF PASS cfr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    top-f17    SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure of both levels' ``report.json`` equals that of tile-f17 and
top-f16 except the RTL simulation time, so the table of
``runs/top-f16.rst`` stands for this run: tile setup +0.4 ps and hold
+9.7 ps; top setup +3.5 ps at SS (tile 7 ``link_out[38]`` to tile 8
``link_in[38]``), hold +3.5 ps at FF in both modes, worst data slew
303.0 ps, clock slew 51.9 ps at TT, port-register skew 20.3 ps, IR drop
12.6 mV, die 119,123 um2, cell area 4,906.0 um2, 40,458 placed cells,
power 237.4 mW. ``--record`` left ``runs/signoff.csv`` unchanged. The
tile's sign-off was also run with ``--release`` on its finished layout
(04:21 to 04:30, its own output folder): SIGNOFF PASS, 28 passed, the
record item included. The top's ``--release`` sign-off, started
beside the make's own top sign-off and project checks at 08:00, was killed
by the kernel for memory in its DRC step (11 GB resident, ``Out of memory:
Killed process 17273 (python3)``) after 22 items had passed, and gave no
verdict.

Against top-f16 the build is the same to the bit where it can be compared:
the tile's ``6_final.v`` and Liberty views and the top's ``6_final.v`` and
``6_final.sdc`` have the same checksums, and the routed ECO, trim and
offset logs carry the same lines. The routed ECO again stopped its first
attempt on DRT-1231 and ended with 422 router violations:

    [INFO FLW-0993] 9 cells added, 2 of them shift-mode reset hold buffers, 0 hold buffers, 5 slew buffers.
    [INFO FLW-0985] ECO route attempt 1 stopped (DRT-1231) at u_sdft.g_bin\[1\].u_bin.magnitude\[18\]$_SDFF_PP0_/SE; 4 nets on those cells cleared, routing again.

The run took longer than top-f16's (the routed ECO 84 min against 68 min,
with 2 h 34 min of processor time in its first detailed-route pass
against 1 h 44 min), so the release sign-off of the top and the project
checks were also run beside the make's own sign-off, each with an output
folder of its own, on the same layouts.

Project checks
==============

Scan shift passed at both levels in the make (2 chains in the tile, 44 at
the top). ``make check-project`` ran on the layouts with its own output
folder from 08:00 to 08:31, beside the make's sign-off, and every check
passed: stage balance, fanout, SLVT share, utilization and channels (tile
60.03% planned, top 54.03%), flat timing and the bench figures (16
symbols a cycle, loop latency 11 cycles). The make's own
``make check-project`` then ran from 08:35 to 08:59 and ended ``project
checks passed`` with the same figures.

The stage check of this commit gave the following figures in func mode at
SS, flat on both levels' routed netlists and extracted parasitics:

=====  =====  =========  =======  ========  ========  ==========================================
stage  level  endpoints  untimed  constant  slack ps  worst endpoint, from
=====  =====  =========  =======  ========  ========  ==========================================
T0     tile   3008       0        0         +225.9    tile 15 ``valid_t0``, from ``e1_valid``
T1     tile   2000       0        0         +7.6      tile 6 ``derotated[14]``
T2     tile   3248       0        0         +0.3      tile 11 ``square_q[1]_rep6``
T3     tile   1552       0        0         +18.0     tile 11 ``fourth_power[10]``
T4     tile   1568       0        0         +0.5      tile 8 ``backward_t4[0][45]``, from tile 7
T4     top    49         0        0         +182.2    ``wrap_z[0]``, from the reset
T5     tile   272        0        0         +35.8     tile 10 ``error[9]``
T6a    top    73         0        0         +36.9     ``group_sum[2][15]``
T6b    top    21         0        0         +57.7     ``error_sum[15]``
T7     top    64         0        0         +35.1     ``integrator_value[15]``
T8     top    179        0        0         +25.1     ``u_nco.freq[13]_rep3``
T9     tile   368        0        2         +18.6     tile 8 ``phase_high_plus[6]``
T10    tile   2560       0        0         +22.8     tile 7 ``sine[6]_rep3``
=====  =====  =========  =======  ========  ========  ==========================================

    tightest T2 0.3 ps, loosest T6b 57.7 ps, spread 57.4 ps, limit below 200 ps, T0 not in the spread
    STAGE SLACK PASS

Flat timing passed in both modes at all three corners, with the figures of
top-f16:

======  =======  ========  =======  ==========  =========
mode    corner   setup ps  hold ps  tile setup  tile hold
======  =======  ========  =======  ==========  =========
func    SS       +0.3      +25.4    +0.3        +25.4
func    TT       +106.3    +15.3    +247.2      +15.3
func    FF       +157.0    +3.5     +331.1      +9.7
shift   SS       +3,771.9  +25.4    +3,772.5    +25.4
shift   TT       +4,024.9  +15.3    +4,070.0    +15.3
shift   FF       +4,165.7  +3.5     +4,202.0    +9.7
======  =======  ========  =======  ==========  =========

The same checks of this commit also ran on top-f16's layouts
(``make check-project`` with ``WORK_HOME`` on that build, 07:46 to 08:11)
and passed, flat timing with the figures of ``runs/top-f16.rst`` (setup
+0.3 ps at SS, hold +3.5 ps at FF). The stage report of both modes on
those layouts is ``runs/stage_slack.rst``.
Study top-v16: the tile clock trim through the routed ECO and sign-off
======================================================================

Study top-v15 had run the tile clock trim of branch ``tile-trim``
(``182965d``) and the flavour passes on a copy of top-f16's routed
database, and stopped before the routed ECO. Study top-v16 carried that
same build folder (``/work/cr22``, 8 threads) on from 03:13 to 05:55:
the routed ECO, the last extraction and flavour pass, fill and GDS,
``signoff run signoff/cfr_top.toml`` and ``make check-project``. It ran
beside the closing run above and is not a clean ``make signoff``.

The routed ECO went as in top-f16: 9 cells added, 224 nets routed again,
the first attempt stopped on DRT-1231 at the same ``SE`` pin of
``u_sdft.g_bin[1].u_bin.magnitude[18]``, and the second ended at 422
violations after 64 iterations. The trim's own log reads:

    [INFO FLW-0982] 10 of 33 tile clock cells changed flavour, aim +8.0 ps.
    [INFO FLW-0983] Tile trim: setup without the scan inputs -11.34 ps (at least -14.02), link setup 3.00 ps (at least 2.90).

The tile pins on the final database (``5_5_offsets_5_route_*.log``)
against top-f16 are given in the following table, with the sign-off and
flat figures of both.

================================  ====================  ====================
figure                            top-f16               top-v16, with trim
================================  ====================  ====================
tile pins at SS                   +13.4 to +27.5 ps     +5.0 to +15.6 ps
tile pins at FF                   -0.4 to +10.2 ps      -2.7 to +4.8 ps
port registers at SS              -14.9 to +8.0 ps      -14.9 to +8.0 ps
sign-off setup, func, SS          +3.5 ps               +3.5 ps
sign-off hold, FF                 +3.51 ps              +3.53 ps
sign-off clock slew, TT           51.9 ps               51.9 ps
flat setup, func, SS              +0.3 ps               +0.3 ps
flat hold, func, FF               +3.5 ps               +3.5 ps
stage T9 / T6a / T0, SS           +18.6 / +36.9 /       +11.7 / +46.4 /
                                  +225.9 ps             +214.8 ps
stage spread T1 to T10            57.4 ps               57.4 ps
================================  ====================  ====================

Sign-off passed every layout and timing item of the top (slack 36 of 36,
electrical, clocks, routing, DRC, LVS, IR and the rest) and ended
SIGNOFF FAIL on two items of the study's folder alone: ``levels``, since
no tile sign-off had run in that folder, and ``record``, whose power
(27.7 mW) then leaves out the 16 tiles. Flat timing passed in both modes
at SS, TT and FF. Its stage check, of the checkout ``182965d``, still
counted T0 and failed at 214.5 ps; over T1 to T10 the spread is
57.4 ps. Tile 0 stays at +15.6 ps at SS, 0.6 ps over the aim of 15 ps,
where the link and setup guards stopped its branch.

The trim therefore holds through the routed ECO and sign-off on this
database. It is not in a ``make signoff`` and stays on its branch.
