..
   ==========================================================================
   top-f18.rst : the make signoff of 8cb71f0, with the tile clock trim
   ==========================================================================

==================================================================
top-f18: ``make signoff`` of ``8cb71f0``, with the tile clock trim
==================================================================

Commit ``8cb71f0`` merges branch ``tile-trim`` (``182965d``): the top's
routed trim stage (``flow/cfr_top/clock_trim.tcl``) now also gives each
cell of the tile clock distribution, from the feed to the leaves, the
flavour that brings the mean of the tile pins it drives nearest 8 ps late
at SS, after the port bands. A swap stands only if the worst setup slack
(without the scan inputs, whose flow budget is the shift budget at the
``clk`` period) stays at or above its value before the trim, less 0.1 ps,
and the worst setup slack at the tiles' ``link_in`` pins does not fall by
more than 0.1 ps. Nothing else changed: the tile's inputs hash as before
(``9a9a6896``), and the top's differ only by that file.

How it ran
==========

A fresh clone of ``8cb71f0`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` from 09:17 on 2026-12-26 (UTC) to 13:22 (4 h
5 min), and make ended with exit status 0: both levels SIGNOFF PASS, scan
shift and every project check passed. The build folder was new, but held the tile's
results of run tile-f18 (the empty-folder ``make signoff`` of ``964dab4``,
``runs/top-f17.rst``), copied in before the start. Their stored input hash
equals this commit's, so ``scripts/build_level.sh`` kept them (``cfr_tile:
inputs unchanged since the last build, results kept``), and the make ran
the tile's sign-off again on that layout. The top was built from synthesis
(09:17 to 12:23: detailed route ended at 10:54, the trim stage ran from
10:55 to 10:58, the routed ECO from 11:01 to 12:13). This is therefore a
clean checkout, but not an empty build folder: the tile is the one that an
empty folder built in the run before, taken by its content hash.

The top's trim and routed ECO logs, its offset logs and its ``6_final.v``
equal those of study top-v16 (the replay of ``182965d`` on top-f16's routed
database, ``runs/top-f17.rst``) line for line and by checksum.

Tile clock pins before and after
================================

The trim stage's own log reads:

    [INFO FLW-0937] before trim slow: tile pins +20.7 to +34.6 ps from the target of 289.9 ps.
    [INFO FLW-0982] 10 of 33 tile clock cells changed flavour, aim +8.0 ps.
    [INFO FLW-0983] Tile trim: setup without the scan inputs -11.34 ps (at least -14.02), link setup 3.00 ps (at least 2.90).
    [INFO FLW-0937] after trim slow: tile pins +5.0 to +16.3 ps from the target of 296.5 ps.
    [INFO FLW-0966] Tile distribution flavours: SL 9 L 23 R 1.

The 16 tile clock pins, in ps from their target (the mean clock arrival at
the top's registers less the tile view's ``max_clock_tree_path``), are
given in the following table. *f17* is the final database of top-f17 (no
tile trim); *routed* is this run's routed database before the trim stage
(``5_5_offsets_5_3_fillcell_*.log``); *trimmed* is the trim stage's own
report on the same parasitics; *final* is the finished database, after the
routed ECO, with extracted parasitics (``5_5_offsets_5_route_*.log``).
The table was printed by ``scripts/tile_offsets_table.py`` from those
logs (its tests, ``tests/checks/test_tile_offsets_table.py``, give it a
missing tile, a tile read twice, an empty log and a wrong report stem, and
each was seen to fail with the script's checks taken out).

======  ============  ============  ============  ============  ============  ============  ============
tile    f17 SS        SS routed     SS trimmed    SS final      f17 FF        FF routed     FF final
======  ============  ============  ============  ============  ============  ============  ============
0       +23.5         +30.9         +16.3         +15.6         +7.1          +10.1         +4.8
1       +23.7         +31.0         +6.4          +5.8          +7.0          +9.9          +1.2
2       +27.5         +34.6         +9.7          +9.1          +10.2         +13.1         +4.5
3       +26.6         +33.8         +8.7          +8.2          +9.3          +12.3         +3.6
4       +18.3         +25.0         +5.7          +5.7          +3.6          +6.2          -0.6
5       +22.5         +28.8         +9.2          +9.6          +6.9          +9.0          +3.0
6       +16.5         +23.0         +8.4          +8.5          +1.8          +4.2          -0.5
7       +13.5         +20.8         +6.2          +5.5          -0.3          +2.9          -2.6
8       +13.4         +20.7         +6.0          +5.4          -0.4          +2.8          -2.7
9       +16.5         +23.1         +8.5          +8.5          +1.8          +4.3          -0.5
10      +18.0         +24.6         +5.0          +5.0          +2.9          +5.4          -0.9
11      +15.3         +22.1         +7.5          +7.4          +0.9          +3.5          -1.4
12      +23.9         +30.5         +5.4          +5.4          +7.0          +9.4          +1.3
13      +22.2         +29.1         +11.5         +11.1         +5.4          +8.1          +3.0
14      +21.0         +27.9         +8.1          +8.0          +4.6          +7.2          +0.8
15      +20.2         +27.6         +8.3          +7.6          +4.2          +7.2          +0.1
range   +13.4..+27.5  +20.7..+34.6  +5.0..+16.3   +5.0..+15.6   -0.4..+10.2   +2.8..+13.1   -2.7..+4.8
======  ============  ============  ============  ============  ============  ============  ============

At SS the trim took the pins from +20.7..+34.6 ps to +5.0..+16.3 ps on
the routed parasitics, and the routed ECO left them at +5.0..+15.6 ps. At
FF they end at -2.7..+4.8 ps. Against top-f17, 31 of the 32 pin and corner
figures are within the aim of 15 ps, against 18 of 32 there (all 16 at
FF, 2 at SS). Tile 0 stays 0.6 ps over it at SS.

Why tile 0 stops at +15.6 ps
----------------------------

A copy of the trim stage that prints every trial (study top-v17 below)
shows the guard that holds tile 0. Its leaf ``tile_clock_leaf_0`` (BUFx6f,
LVT) and the tap and node above it stay LVT, because each step to SLVT on
that branch takes the worst link setup at the tiles' ``link_in`` pins from
3.00 ps (tile 8's ``link_in[5]``) to 0.3 to 0.6 ps, below the floor of
2.90 ps. The path that falls is ``wrap_z[9]`` to tile 0's ``link_in[9]``:
with the SLVT leaf its setup slack goes from 5.05 to 0.64 ps on the routed
parasitics (+4.1 ps at sign-off in top-v16 and here, with the LVT leaf).
The wrap registers launch behind their clock gate at 436 ps, and an
earlier tile 0 clock takes from that path. An SLVT leaf alone moves tile 0
by 5.0 ps (+16.3 to +11.3 ps before the ECO), and no size of the leaf or
of ``tile_clock_tap_000`` in any flavour lands between +11.3 and +16.3 ps
(BUFx4 to BUFx16f: +16.9 ps and more). The aim for tile 0 is therefore
traded against that path, and stays listed in ``signoff/pending`` with
this figure.

Results
=======

The verdicts of the make's own sign-off runs are:

    tile-f18   SIGNOFF PASS cfr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    top-f18    SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile's figures equal tile-f18's (setup +0.4 ps, hold +9.7 ps, die
85.86 x 42.93 um). The top's against top-f17 are given in the following
table, from both runs' ``report.json``.

===================================  ============  ============
figure                               top-f17       top-f18
===================================  ============  ============
setup, func, SS                      +3.5 ps       +3.5 ps
setup, func, TT / FF                 +107.5 /      +107.4 /
                                     +155.0 ps     +155.0 ps
hold, func and shift, FF             +3.509 ps     +3.532 ps
worst data slew, SS                  303.0 ps      303.0 ps
clock slew, TT (limit 60 ps)         51.9 ps       51.9 ps
port-register skew, SS (limit 50)    20.3 ps       20.3 ps
IR drop, VSS                         12.6 mV       12.6 mV
mean clock arrival at registers, SS  407.8 ps      408.0 ps
power, TT                            237.39 mW     237.40 mW
die / cell area                      119,123 /     119,123 /
                                     4,906.0 um2   4,906.0 um2
===================================  ============  ============

The worst setup path is again tile 7 ``link_out[38]`` to tile 8
``link_in[38]``, and the worst hold path ``u_eq_bank.e0_data[120]`` to
``e1_data[120]``. ``--record`` renewed the top's hold slack and power in
``runs/signoff.csv``. The router again ended the routed ECO with 422
violations after its second attempt, and sign-off's routing and DRC items
passed (0 violations, 0 shorts, 0 opens).

Project checks
==============

Scan shift passed at both levels (2 chains in the tile, 44 at the top).
``make check-project`` ran inside the make from 13:05 to 13:22 and every
check passed: stage balance, fanout, SLVT share (tile 29.17%, top 12.60%,
together 27.32%), utilization and channels (tile 60.03% planned, top
54.03%), flat timing and the bench figures (16 symbols a cycle, loop
latency 11 cycles). The stage figures in func mode at SS, flat on both
levels' routed netlists and extracted parasitics, are given in the following
table.

=====  =====  =========  =======  ========  ========  ==========================================
stage  level  endpoints  untimed  constant  slack ps  worst endpoint, from
=====  =====  =========  =======  ========  ========  ==========================================
T0     tile   3008       0        0         +214.8    tile 15 ``valid_t0``, from ``e1_valid``
T1     tile   2000       0        0         +7.6      tile 1 ``derotated[14]``
T2     tile   3248       0        0         +0.3      tile 11 ``square_q[1]_rep6``
T3     tile   1552       0        0         +18.0     tile 15 ``fourth_power[10]``
T4     tile   1568       0        0         +0.5      tile 8 ``backward_t4[0][45]``, from tile 7
T4     top    49         0        0         +182.2    ``wrap_z[0]``, from the reset
T5     tile   272        0        0         +35.8     tile 15 ``error[9]``
T6a    top    73         0        0         +46.4     ``group_sum[3][13]``, from tile 8
T6b    top    21         0        0         +57.7     ``error_sum[15]``
T7     top    64         0        0         +35.1     ``integrator_value[15]``
T8     top    179        0        0         +25.1     ``u_nco.freq[13]_rep3``
T9     tile   368        0        2         +11.7     tile 8 ``phase_high_plus[6]``
T10    tile   2560       0        0         +22.8     tile 7 ``sine[6]_rep3``
=====  =====  =========  =======  ========  ========  ==========================================

    tightest T2 0.3 ps, loosest T6b 57.7 ps, spread 57.4 ps, limit below 200 ps, T0 not in the spread
    STAGE SLACK PASS

Against top-f17, T9 (top to tile, +18.6 to +11.7 ps) and T0 (+225.9 to
+214.8 ps) lost what the earlier tile clocks took, and T6a (tile to top,
+36.9 to +46.4 ps) gained it. Flat timing passed in both modes at all
three corners:

======  =======  ========  =======  ==========  =========
mode    corner   setup ps  hold ps  tile setup  tile hold
======  =======  ========  =======  ==========  =========
func    SS       +0.3      +25.4    +0.3        +25.4
func    TT       +111.7    +15.3    +243.3      +15.3
func    FF       +159.9    +3.5     +329.1      +9.7
shift   SS       +3,776.6  +25.4    +3,776.6    +25.4
shift   TT       +4,031.3  +15.3    +4,072.5    +15.3
shift   FF       +4,169.1  +3.5     +4,203.3    +9.7
======  =======  ========  =======  ==========  =========

The clock arrivals that flat timing reads at SS put the tiles' registers at
399.0 to 417.8 ps (mean 406.9 ps) and the top's at 387.7 to 478.7 ps (mean
416.6 ps), as flat timing reports them (midway between early and late).
In top-f17 the tiles' were 406.6 to 428.9 ps (mean 418.2 ps) against the
top's mean of 416.4 ps. The tiles' registers thus moved 11.3 ps earlier,
from 1.8 ps after the top's mean to 9.7 ps before it, and their spread
went from 22.3 to 18.8 ps.

Study top-v17: what holds tile 0
================================

Four runs of the trim stage alone (4 threads, about 3 minutes each) on a
copy of top-f16's routed database before the trim (``5_3_fillcell.odb``),
with printing added to a copy of ``clock_trim.tcl`` outside the
repository:

- every trial of the tile trim with its tile mean, link setup and worst
  setup: the SLVT trials of ``tile_clock_leaf_0``, ``tile_clock_tap_000``
  and ``tile_clock_node_00`` give 0.62, 0.53 and 0.32 ps of link setup
  against the floor of 2.90 ps, and are refused;
- the same with the link floor lowered to 1.0 ps: the same 10 swaps and
  the same pins, since all three trials fall below 1.0 ps as well;
- after the trim, every size from BUFx4 to BUFx16f and each flavour on
  ``tile_clock_leaf_0`` and on ``tile_clock_tap_000``: tile 0 reads +16.3 ps
  with the chosen cells, +11.3 ps with an SLVT BUFx6f leaf (link setup
  0.64 ps), and +16.9 ps or more with any other choice;
- after the trim, the three worst link paths with tile 0's leaf LVT and
  SLVT, and the path into tile 0 with the SLVT leaf: tile 8's
  ``link_in[5]`` at 3.00 ps and ``link_in[38]`` at 3.34 ps either way, and
  ``wrap_z[9]`` to tile 0's ``link_in[9]`` at 5.05 ps, then 0.64 ps (the
  wrap register's clock at 435.9 ps, tile 0's at 268.3 ps plus the view's
  setup of 675.6 ps).

Nothing of this study is in the flow.

Runs beside it
==============

- CI (``.ci/run`` with an empty HOME) on ``8cb71f0``: 11 passed, 0 failed,
  in 15 min 16 s (09:48 to 10:04).
- ``signoff run signoff/cfr_top.toml --release`` on top-f17's layouts
  (commit ``964dab4``, its own output folder, 09:23 to 09:45, with the
  make at synthesis and placement): SIGNOFF PASS, 30 passed, the record
  item included. This is the verdict that the memory kill left out in
  ``runs/top-f17.rst``.
- After the make, on top-f18's layouts, each with its own output folder,
  from 13:28: ``signoff run signoff/cfr_tile.toml --release`` (to 13:38),
  SIGNOFF PASS with 28 passed; ``signoff run signoff/cfr_top.toml
  --release`` (to 13:55), SIGNOFF PASS with 30 passed; and ``make handoff
  RUN=top-f18 TILE_RUN=tile-f18`` (to 13:54), which wrote 29 views with
  their manifest and ended HANDOFF PASS, its stage report passing
  (``runs/stage_slack.rst``). No release was cut from them.
