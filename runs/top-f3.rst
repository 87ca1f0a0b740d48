..
   ==========================================================================
   top-f3.rst : both levels of the closing make signoff
   ==========================================================================

=======================================================
top-f3 and tile-f4: the closing ``make signoff``
=======================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit ``c536c7f`` with an empty ``build/`` folder. Before its sign-off
step the checkout was brought to commit ``0738826``, which changes only
documents, run records and ``signoff/pending``; the input hash of both
levels (``scripts/level_inputs.sh``) is the same at both commits. The tile
(run tile-f4) is the flow of run tile-f3, and the top (run top-f3) is the
first full build with the tile and port clock distributions of run top-h1
and the new reset gear table (review finding R15).

Tile
====

``signoff run signoff/cfr_tile.toml --record`` ended::

    SIGNOFF PASS cfr_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

Every figure equals run tile-f3's: setup +4.7 ps at SS, hold +9.0 ps at FF,
19,344 cells, 12.74 mW, static drop 0.32%.

Top
===

The tile and port clock distributions took the following offsets, in ps,
from their targets (port registers from the mean register arrival).

=========================  =============================  ===============================
estimate                   16 tile pins                   1,058 port registers
=========================  =============================  ===============================
placement, after the tree  +52.2 to +52.6                 -9.2 to +14.8
global route, measured     +25.2 to +26.5                 n/a
global route, balanced     +9.2 to +10.5                  -21.2 to +11.7
routed, extracted, SS      +22.8 to +37.1                 -51.1 to +28.8
routed, extracted, FF      +3.7 to +14.7                  -41.6 to +5.5
=========================  =============================  ===============================

The tile pins spread by 14.3 ps at SS and 11.0 ps at FF, against 151.7 ps
at SS in run top-f2. Their mean is late at SS, and no pad stage was left to
remove after the tree, because the distribution's long nets, now with double
spacing only, read about 40 ps slower on placement parasitics than with
double width in run top-h1. The routed pins per tile, in ps, are given in
the following table.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
tile   0      1      2      3      4      5      6      7      8      9      10     11     12     13     14     15
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
SS     +32.1  +33.4  +36.0  +37.1  +30.3  +26.6  +25.8  +23.4  +25.2  +22.8  +24.3  +24.7  +34.6  +34.6  +29.5  +32.0
FF     +11.0  +12.5  +14.0  +14.7  +9.7   +7.0   +6.3   +4.2   +5.8   +3.7   +4.9   +4.7   +12.5  +12.7  +9.1   +10.8
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Repair after the tree inserted 5,949 hold buffers and the repair at global
routing 58 (6,445 in all in run top-f2). Detailed routing ended with no
violation. ``signoff run signoff/cfr_top.toml --record`` read, among its
checks::

    OPEN  slack   fail setup/func/SS: -0.015755 ns, eq_data[481] to
          u_eq_bank.e0_data[481]; 15 of 8899 endpoints miss, 0.1055 ns in all
          fail hold/func/FF: -0.028366 ns, u_eq_bank.e0_data[508]/QN to
          u_eq_bank.e1_data[508]/D; 215 of 8937 endpoints miss, 1.161 ns in all
    FAIL  clocks  fail port_skew/func/SS/clk: 0.056126 ns (at most 0.05),
          u_eq_bank.e0_data[318]/CLK at 0.3412, mean 0.3973
          fail slew/func/TT: 243.04 ps (at most 60), wrap_loaded/CLK;
          136 of 3408 pins over
    OPEN  electrical  fail slew/func/SS: 5 pins over, worst
          u_nco.phase[13]_rep1/D 0.3623 ns (at most 0.32)
    FAIL  crossings  fail unlisted/func: 32 crossings with no [[crossing]]
          entry: scan_in[19] (asynchronous) to g_tile[9].u_tile.scan_in[1]

The main figures against run top-f2 are given in the following table.

===================================  ===================  ===================
figure                               top-f2               top-f3
===================================  ===================  ===================
register setup, SS                   -99.7 ps             -15.8 ps (port input)
endpoints under 0 at SS              195                  15
hold, FF                             -24.4 ps, 38 ends    -28.4 ps, 215 ends
port-register skew, SS               71.6 ps              56.1 ps
tile pins, routed, SS                -43.0 to +108.7 ps   +22.8 to +37.1 ps
clock pins over 60 ps slew, TT       0                    136
slew over 320 ps, SS                 6 pins               5 pins
hold buffers                         6,445                6,007
cells (layout, without taps, fill)   37,451               38,870
cell area                            4,606.3 um2          4,674.8 um2
detailed-route violations            0                    0
===================================  ===================  ===================

Causes
======

Setup is now limited by the equalizer inputs, whose registers stand in the
west band's own tree up to 56 ps ahead of the mean (51.1 ps in the flow's
own reading), so their 650 ps budget leaves less than the path. The same
early band gives the port-register skew. Hold at FF fails between the
equalizer's two banks, ``e0_data`` to ``e1_data``, which stand on different
leaves of that tree. The clock slews over 60 ps are on both kinds of tree.
The worst, ``wrap_loaded``, hangs on a net of the tree builder's fourth
level (``clknet_4_12_0_clk_regs``, 9 loads), which drives a register
directly. The port trees' 32 leaf drivers were sized for arrival alone,
and 16 of them ended as BUFx4 for groups of up to 35 registers.
The crossings check fails because ``scan_in`` has no
setup requirement in mode ``func`` since commit ``561e2d6``, so it reads as
an asynchronous input there; the scan ports' functional budget should be
kept for ``scan_in`` and only ``scan_out`` released. The five slews are on
the replicated NCO phase registers' placement buffers, as in run top-f2.

The top's verdict was::

    SIGNOFF FAIL cfr_top (not signed off): 24 passed; failed: crossings,
    clocks; open: slack, electrical, goals

The clocks and crossings checks failed because ``signoff/pending`` held no
row for them; rows are added since. DRC, LVS, routing, static IR drop
(1.77%), equivalence, gate-level runs, bench, coverage and mutants passed.
The scan shift passed at both levels (2 tile chains of 947 flops, 44 top
chains of 18,560). The project checks read stage balance PASS (spread
136.5 ps, T9 -49.3 ps and T4 -31.9 ps from the top into tiles 9 and 0),
fanout PASS, SLVT PASS and utilization PASS. The flat timing check was
still running when this record was written. The routed ECO stage is not in
the flow (run top-h1).
