..
   ==========================================================================
   top-f16.rst : the closing run of e34d87b
   ==========================================================================

=====================================================
tile-f17 and top-f16: ``make signoff`` of ``e34d87b``
=====================================================

A clean checkout of commit ``e34d87b`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty ``build/`` folder, from 21:58 on
2026-12-25 to 02:03 on 2026-12-26 (UTC, 4 h 5 min), and ended with make's
exit status 2 (the stage-balance check). Beside it ran CI on the same
commit (``.ci/run`` with an empty HOME: 11 passed, 0 failed, about 14 min
30 s) and the studies below. Against top-f15 (``ba90f24``) its inputs
change in two places:

* The 49 link repeaters from tile 7 to tile 8 are BUFx12f
  (``LINK_REPEATER_CELL`` in ``flow/cfr_top/config.mk``), after study
  top-v12 read flat T4 at +3.2 ps with BUFx12f against -5.1 ps with BUFx4f.
* The routed ECO's slew check looks a port up by its plain name, so that a
  bus bit is found (``FLW-0957`` at ``scan_out[5]`` and ``scan_out[18]`` in
  top-f15).

Results
=======

The verdicts are:

    tile-f17   SIGNOFF PASS cfr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    top-f16    SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile repeats tile-f16 (setup +0.4 ps, hold +9.7 ps, cell area
2,432.1 um2). The top's figures, from ``build/signoff/cfr_top/report.json``:

===========================  ==============================  ==============================
item                         top-f15 (``ba90f24``)           top-f16 (``e34d87b``)
===========================  ==============================  ==============================
setup, func, SS              +0.03 ps (tile 7                +3.5 ps (tile 7
                             ``link_out[2]`` to tile 8       ``link_out[38]`` to tile 8
                             ``link_in[2]``)                 ``link_in[38]``)
setup, func, TT / FF         +110.8 ps / +158.3 ps           +107.5 ps / +155.0 ps
hold, func, FF               +4.7 ps (``e0_data[126]`` to    +3.5 ps (``e0_data[120]`` to
                             ``e1_data[126]``)               ``e1_data[120]``)
hold, shift, FF              +4.7 ps                         +3.5 ps
data slew, SS (limit 320)    304.1 ps at ``_27853_/A``       303.0 ps at ``_27842_/A``
capacitance (limit 23.04)    13.2 fF                         14.3 fF at SS
clock slew, TT (limit 60)    46.8 ps                         51.9 ps
port-register skew, SS       16.9 ps (limit 50)              20.3 ps (limit 50)
routing rules (sign-off)     0 violations                    0 violations
DRC deck                     passes                          passes
IR drop                      12.6 mV (1.80%)                 12.6 mV (1.80%)
die area                     119,123 um2                     119,123 um2
cell area                    4,888.4 um2                     4,906.0 um2
placed cells                 40,326                          40,458
power (TT)                   237.5 mW                        237.4 mW
wire length                  435,656 um                      435,663 um
===========================  ==============================  ==============================

The placement stage logged the new repeaters:

    [INFO FLW-0963] 49 link repeaters inserted (BUFx12f_ASAP7_75t_L), on nets from tile to tile up to 94.2 um long.

The tree stage reported 6,102 hold buffers and global routing 1 (956 and
1,222 in top-f15); the final netlist holds 8,271 cells named ``hold*``
against 8,167 in top-f15. After the trim stage the tile clock pins lay
+13.4 to +27.5 ps from their target at SS and -0.4 to +10.2 ps at FF
(``5_5_offsets_5_route_*.log``; +30.4 to +45.8 and +12.6 to +24.0 ps in
top-f15), and the port registers -14.9 to +8.0 ps from their mean at SS.

The routed ECO (``5_4_route_eco.log``) mended shift-mode hold from the
reset ports from +1.7 to +23.2 ps with 2 buffers and set two drivers to
BUFx12f; no port was missed this time:

    [INFO FLW-0953] _27881_/A at 312.06 ps: driver place11506 BUFx3_ASAP7_75t_L set to BUFx12f_ASAP7_75t_L.
    [INFO FLW-0953] _27741_/A at 309.39 ps: driver place11646 BUFx3_ASAP7_75t_L set to BUFx12f_ASAP7_75t_L.
    [INFO FLW-0993] 9 cells added, 2 of them shift-mode reset hold buffers, 0 hold buffers, 5 slew buffers.
    [INFO FLW-0985] ECO route attempt 1 stopped (DRT-1231) at u_sdft.g_bin\[1\].u_bin.magnitude\[18\]$_SDFF_PP0_/SE; 4 nets on those cells cleared, routing again.

The second attempt went from 1,660 violations to 422 by its fourth
iteration and stayed there to the 64th, and the stage kept that route.
Of the 422 (``5_4_route_eco_drc.rpt``), 418 are metal spacing on M1 and
M2, nearly all between clock nets that carry the spaced non-default rule
(``port_clock_*``, ``clknet_*``, ``tile_clock_*``) and the rails. Sign-off
holds those nets to the LEF's spacing and reads 0 routing violations and
a passing DRC deck, so the top passes, but the router's count is a
weakness of this layout: in top-f15 the same stage ended at 0. The cause
was not traced in this session.

Project checks
==============

Scan shift passed at both levels (2 chains in the tile; 44 at the top).
Fanout, SLVT share (tile 29.17%, top 12.58%, both levels 27.31%),
utilization and channels and the bench figures (16 symbols a cycle, loop
latency 11 cycles) passed. Flat timing passed in both modes at all three
corners:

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

The worst flat setup is inside tile 11 (T2, +0.32 ps; the tile alone
reads +0.4 ps), the T4 link from tile 7 to tile 8 reads +0.5 ps, and the
top's registers +1.5 ps. Stage balance failed with a spread of 225.5 ps in
func mode, every stage at or above zero:

=====  =====  =========  =======  ========  ==========================================
stage  level  endpoints  untimed  slack ps  worst endpoint, from
=====  =====  =========  =======  ========  ==========================================
T0     tile   3008       0        +225.9    tile 15 ``valid_t0``, from ``e1_valid``
T1     tile   2000       0        +7.6      tile 6 ``derotated[14]``
T2     tile   3248       0        +0.3      tile 11 ``square_q[1]_rep6``
T3     tile   1552       0        +18.0     tile 11 ``fourth_power[10]``
T4     tile   1568       0        +0.5      tile 8 ``backward_t4[0][45]``, from tile 7
T4     top    49         0        +182.2    ``wrap_z[0]``, from the reset
T5     tile   272        0        +35.8     tile 10 ``error[9]``
T6a    top    73         0        +36.9     ``group_sum[2][15]``
T6b    top    21         0        +57.7     ``error_sum[15]``
T7     top    64         0        +35.1     ``integrator_value[15]``
T8     top    179        0        +25.1     ``u_nco.freq[13]_rep3``
T9     tile   368        2        +18.6     tile 8 ``phase_high_plus[6]``
T10    tile   2560       0        +22.8     tile 7 ``sine[6]_rep3``
=====  =====  =========  =======  ========  ==========================================

Without T0 and the wrap register the spread is 57.4 ps (T2 +0.3 ps to
T6b +57.7 ps). T0 ends in the tile input register, which the top's second
input register feeds by wire alone, so its worst path (now the valid bit
broadcast to the 16 tiles, no longer the reset) keeps some 220 ps of slack
in any layout. Whether T0 counts as a loop stage is left to the
specification (``signoff/pending``).

Sign-off with the new pending list
==================================

Sign-off was run again on the same layouts and build folder, without
``--record`` and each level with its own ``--out``, with the pending list
of commit ``15527b7`` (the flat-timing row gone, a stage-balance row in
its place) copied into that checkout, from 02:04 to 02:36:

    SIGNOFF PASS cfr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record item passed at both levels (20 of 20 at the top), since
``runs/signoff.csv`` there held this run's figures. CI on ``15527b7``
(records only after ``e34d87b``) gave 11 passed, 0 failed in 16 min 4 s.

Hand-off
========

After the sign-off runs, ``make handoff RUN=top-f16 TILE_RUN=tile-f17``
in the same checkout (``signoff/pending`` and ``runs/signoff.csv`` set back
to the commit's) wrote 29 views of both levels with their ``MANIFEST``,
which names ``e34d87b`` with a clean tree, and ended ``HANDOFF PASS`` in
677 s. Its stage-slack report fails in both modes, as the check above
(225.5 ps in func and in shift, T2 against T0), and the manifest says so.
The views stay in the build folder and are not committed.

Study top-v13: the tile clock pins trimmed on top-f15's final database
======================================================================

The tile clock pins of top-f15 lay +30.4 to +45.8 ps from their target
at SS after routing, where global-route parasitics had put them within
2.2 ps (``4_2_tile_clocks.log``). Swapping the flavour of one group of
the distribution's cells at a time on top-f15's ``6_final.odb`` with its
``6_final.spef`` (no cell or wire moves) gave these offsets at SS, and
showed that the trunk carries most of the lever:

==============================  ==================  ================
cells set to super-low (SL)     SS offsets ps       FF offsets ps
==============================  ==================  ================
none (as routed)                +30.4 to +45.8      +12.6 to +24.0
feed (2)                        +16.2 to +31.6      +8.0 to +19.4
feed and root (3)               +8.4 to +23.8       +5.4 to +16.8
feed, root and nodes (9)        -3.5 to +10.9       +1.5 to +12.6
all 33                          -12.3 to +1.1       -1.4 to +9.1
==============================  ==================  ================

A trim was then written into the trim stage (``flow/cfr_top/clock_trim.tcl``,
commit ``182965d`` on branch ``tile-trim``): each cell of the tile
distribution, from the feed to the leaves, takes the flavour that brings
the mean of the tile pins below it nearest an aim of +8 ps at SS, which
leaves the top-to-tile paths (T9) part of the slack that the lateness gave
them. Three trials on the same database, each flat-timed in func mode at
SS and FF with ``scripts/checks/flat_timing.py``:

* Without guards, 13 of 33 cells changed and the pins came to +5.2 to
  +9.3 ps, but flat T4 fell from -5.1 to -9.0 ps: tile 8's leaf went
  faster alone, so the link from tile 7 to tile 8 lost the skew it had.
* With a guard on the link setup at the tiles' ``link_in`` pins and on
  the worst setup, the flow's merged-mode budget on ``scan_in`` (the shift
  budget at the clk period, so that the chains get hold repair) stopped
  the trim at +9.7 to +24.4 ps: ``scan_in[15]`` into tile 7 had +22 ps.
  Sign-off times ``scan_in`` by a max delay in func and at 100 MHz in
  shift, so that budget binds the flow only.
* With the link guard and the setup guard without the scan inputs (as
  committed on the branch), 12 cells changed, the pins came to +5.2 to
  +10.9 ps, and flat timing read T4 -5.12 ps (unchanged), the top's
  registers +9.99 ps (-0.98 ps before, on the ``eq_data[347]`` port path),
  T5 +12.0, T6a +47.6 and T9 +10.7 ps at SS, hold +4.7 ps at FF.

The port budgets are set against the mean clock arrival of the registers.
At the top that mean is over the top's own registers; in the flat netlist
it takes in every tile register too, so late tiles move it later and
tighten the flat port budgets by about the tiles' lateness. That is why
the port path passes once the tiles are trimmed.

Study top-v14 replayed the trim stage and the routed ECO on top-f15's
routed database at 4 threads in a variant folder. It was stopped in the
ECO route (24 GB), so that the closing run's detailed route would not meet
it in memory, and gave no result.

Study top-v15: the trim on top-f16's routed database
====================================================

A copy of top-f16's build folder after its detailed route ran the trim
stage of ``182965d`` and the three flavour passes that follow it (clone at
``/work/cr22``, 8 threads). The ECO route, fill and sign-off were not run:
the replay was stopped before its ECO route, which would have met the
closing run's in memory. The netlist after the flavour passes was written
and timed flat on the trim stage's extracted parasitics, against the same
point of the closing run without the tile trim:

=================================  ====================  ====================
figure                             top-f16, same point   top-v15, with trim
=================================  ====================  ====================
tile pins at SS                    +13.9 to +27.9 ps     +4.9 to +16.2 ps
tile pins at FF                    +0.2 to +10.5 ps      -2.2 to +5.2 ps
flat setup, func, SS               +0.32 ps (T2)         +0.32 ps (T2)
flat T4 (tile 7 to tile 8)         +0.37 ps              +0.37 ps
flat top registers, SS             +0.86 ps              +2.48 ps
flat T6a, SS                       +37.6 ps              +46.0 ps
flat T9, SS                        +19.7 ps              +12.9 ps
flat T0, SS                        +226.4 ps             +215.3 ps
flat hold, func, FF                not run               +3.5 ps
=================================  ====================  ====================

Both netlists are those after the flavour passes and before the routed
ECO, so hold is before that stage's repair.

The trim's log (``5_4_clock_trim.log``): ``10 of 33 tile clock cells
changed flavour, aim +8.0 ps`` and ``setup without the scan inputs
-11.34 ps (at least -14.02), link setup 3.00 ps (at least 2.90)``. Tile 0
stays at +16.2 ps at SS, 1.2 ps over the aim of 15 ps, where the guards
stopped its branch. The flow's merged mode at SS then reads ``scan_in``
into tile 7 at -10.4 ps, against -3.5 ps at the same point without the
trim, on the budget that sign-off does not apply. The trim is not in a
``make signoff`` yet and stays on its branch.
