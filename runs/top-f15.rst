..
   ==========================================================================
   top-f15.rst : the closing run of ba90f24
   ==========================================================================

=====================================================
tile-f16 and top-f15: ``make signoff`` of ``ba90f24``
=====================================================

A clean checkout of commit ``ba90f24`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty ``build/`` folder, from 16:38 to 20:42 (UTC,
2026-12-25; 4 h 4 min), and ended with make's exit status 2 (the project
checks). Beside it
ran CI on the same commit (``.ci/run`` with an empty HOME: 11 passed,
0 failed, 1,119 s) and, after the sign-off runs, ``make handoff``.
Against top-f14 (``77c6567``) its inputs change only the top's routed ECO:
the slew check with stronger drivers in ``route_eco.tcl`` and a last
extraction and flavour pass after the ECO route (``ba90f24``).

Results
=======

The verdicts are:

    tile-f16   SIGNOFF PASS cfr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    top-f15    SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first ``make signoff`` from a clean checkout in which both
levels are SIGNOFF PASS. Sign-off was run again on the same layouts and build
folder, without ``--record`` and each level with its own ``--out``, with
the pending list of commit ``64979ce`` (the electrical row gone, the flat
timing row renewed) copied into that checkout:

    SIGNOFF PASS cfr_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cfr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

(20:48 to 21:15), the record item included, since ``runs/signoff.csv``
there held this run's figures. The tile's figures equal tile-f15's (setup
+0.4 ps, hold +9.7 ps, cell area 2,432.1 um2). The top's, from
``build/signoff/cfr_top/report.json``:

===========================  ==============================  ==============================
item                         top-f14 (``77c6567``)           top-f15 (``ba90f24``)
===========================  ==============================  ==============================
setup, func, SS              +0.03 ps                        +0.03 ps (tile 7 ``link_out[2]``
                                                             to tile 8 ``link_in[2]``)
setup, func, TT / FF         n/a                             +110.8 ps / +158.3 ps
hold, func, FF               +4.7 ps                         +4.7 ps (``e0_data[126]`` to
                                                             ``e1_data[126]``)
hold, shift, FF              +4.7 ps                         +4.7 ps
data slew, SS (limit 320)    1 pin, 357.6 ps                 passes, worst 304.1 ps at
                                                             ``_27853_/A``
capacitance (limit 23.04)    passes                          passes, worst 13.2 fF at SS
clock slew, TT (limit 60)    passes                          46.8 ps
port-register skew, SS       passes                          16.9 ps (limit 50)
electrical                   FAIL                            PASS
IR drop                      passes                          12.6 mV (1.80%)
DRC                          0                               0
die area                     119,123 um2                     119,123 um2
cell area                    4,887.7 um2                     4,888.4 um2
power (TT)                   237.5 mW                        237.5 mW
wire length                  435,654 um                      435,656 um
===========================  ==============================  ==============================

The flow repeats top-f14 up to the routed ECO: 956 hold buffers after
the tree, 1,222 at global routing, and the flavour ECO's setup -2.3 ps
and hold +4.0 ps on extracted parasitics. The routed ECO
(``5_4_route_eco.log``) then mended shift-mode hold from the reset ports
from -17.7 ps to +26.1 ps with 4 buffers, set repair_design's 5 slew
buffers to BUFx12f, and set the drivers of four pins still over 304 ps to
BUFx12f:

    [INFO FLW-0953] _27754_/A at 357.65 ps: driver place11633 BUFx3_ASAP7_75t_L set to BUFx12f_ASAP7_75t_L.
    [INFO FLW-0953] _27855_/A at 318.14 ps: driver place11532 BUFx3_ASAP7_75t_L set to BUFx12f_ASAP7_75t_L.
    [INFO FLW-0953] _27845_/A at 314.27 ps: driver place11542 BUFx3_ASAP7_75t_L set to BUFx12f_ASAP7_75t_L.
    [INFO FLW-0953] _27838_/A at 305.71 ps: driver place11549 BUFx3_ASAP7_75t_L set to BUFx12f_ASAP7_75t_L.
    [INFO FLW-0993] 13 cells added, 4 of them shift-mode reset hold buffers, 0 hold buffers, 5 slew buffers.
    [INFO FLW-0995] 282 nets routed again.

Its route went from 1,205 violations to 436, 421, 1 and 0 and was kept.
The last flavour pass on the parasitics extracted after it
(``5_4_vt_eco_after_eco.log``) read setup -0.9 ps and hold +4.7 ps, made
one path faster (15 cells, ``u_pwr_monitor.group_sum[1][13]`` from +0.1
to +41.8 ps) and left two endpoints at -0.9 ps in the flow's own timing,
which sign-off reads at +0.03 ps.

The check missed two ports: ``scan_out[5]`` (323.3 ps) and
``scan_out[18]`` (312.9 ps) gave ``FLW-0957 ... neither a pin nor a
port``. The stage looks a port up by its escaped name, which finds no
bus bit; ``get_ports`` by the plain name finds it (tried on this run's
floorplan database). Sign-off does not count these ports over the limit
(its worst slew is 304.1 ps), and the flow of ``ba90f24`` is left as it
was, so that main builds what was signed off.

The offset stage read the tile clock pins +30.4 to +45.8 ps from their
target at SS and +12.6 to +24.0 ps at FF after the trim, the same as in
top-f14, against the aim of 15 ps; the port registers lie -11.8 to
+6.1 ps from their mean at SS (-18.3 to -2.9 ps at FF).

Project checks
==============

Scan shift passed at both levels (2 chains in the tile; 44 chains and
18,987 flops at the top). Fanout, SLVT share, utilization and channels
passed. Stage balance failed with a spread of 268.1 ps in func mode:

=====  =====  =========  =======  ========  ==========================================
stage  level  endpoints  untimed  slack ps  worst endpoint, from
=====  =====  =========  =======  ========  ==========================================
T0     tile   3008       0        +263.0    tile 8 ``sample[5]_rep5``, from the reset
T1     tile   2000       0        +7.6      tile 7 ``derotated[14]``
T2     tile   3248       0        +0.3      tile 11 ``square_q[1]_rep6``
T3     tile   1552       0        +17.9     tile 10 ``fourth_power[10]``
T4     tile   1568       0        -5.1      tile 8 ``forward_t4[0][45]``, from tile 7
T4     top    49         0        +142.8    ``wrap_z[0]``, from the reset
T5     tile   272        0        +30.4     tile 8 ``error[15]``, from the reset
T6a    top    73         0        +18.3     ``group_sum[2][15]``
T6b    top    21         0        +21.5     ``error_sum[15]``
T7     top    64         0        +14.3     ``gear[1]_rep2``
T8     top    179        0        +51.9     ``u_nco.freq[18]_rep3``
T9     tile   368        2        +34.2     tile 8 ``phase_high[9]``
T10    tile   2560       0        +22.8     tile 7 ``sine[6]_rep3``
=====  =====  =========  =======  ========  ==========================================

Without T0 and the wrap register (T4 at the top) the spread is 57.0 ps
(T4 -5.1 ps to T8 +51.9 ps). T4 in the tile misses flat by 5.1 ps on
the link from tile 7 to tile 8, which the top's sign-off through the
tile's views passes by 0.03 ps.

Flat timing (``make check-flat-timing``, both netlists with the flow's
extracted parasitics, one corner a session) failed on setup at SS in
func mode:

======  =======  ========  =======  ==========  =========
mode    corner   setup ps  hold ps  tile setup  tile hold
======  =======  ========  =======  ==========  =========
func    SS       -5.1      +25.4    -5.1        +25.4
func    TT       +96.0     +15.3    +230.7      +15.3
func    FF       +149.9    +4.7     +311.9      +9.7
shift   SS       +3,694.9  +25.4    +3,694.9    +25.4
shift   TT       +3,994.0  +15.3    +4,008.6    +15.3
shift   FF       +4,141.6  +4.7     +4,155.4    +9.7
======  =======  ========  =======  ==========  =========

Three endpoints miss at SS (TNS -7.34 ps): tile 8's
``forward_t4[0][45]`` (-5.11 ps) and ``forward_t4[0][46]`` (-1.25 ps),
both from tile 7 over the link nets, and the top's input register
``u_eq_bank.e0_data[347]`` from the port ``eq_data[347]`` (-0.98 ps).
Sign-off passes the last one at SS on its own extraction (its worst setup
at SS is +0.03 ps); the flat check reads the flow's SPEF. The tile alone
passes (+0.4 ps). Flat hold is met in both modes (+4.7 ps at FF).

The bench figures check passed (16 symbols a cycle, loop latency 11
cycles against the goal of at most 22).

Hand-off
========

After the sign-off runs, ``make handoff RUN=top-f15 TILE_RUN=tile-f16``
in the same checkout wrote 29 views of both levels with their
``MANIFEST`` (GDS, LEF, Liberty at SS, TT and FF written one corner a
session, netlists with and without physical-only cells, SPEF, and the SDC
of each mode and corner as sign-off read it) and ended ``HANDOFF PASS``
in 615 s (20:30 to 20:40). The manifest names commit ``ba90f24`` with a
dirty tree: ``--record`` had rewritten ``runs/signoff.csv`` in that
checkout. Its stage-slack report fails in both modes, as the check above
(func 268.1 ps, shift 272.5 ps, T4 against T0), and the manifest says so.
The views stay in the build folder and are not committed.

Study top-v12: BUFx12f link repeaters on top-f15's routed netlist
=================================================================

The 49 link repeaters of top-f15 (35 BUFx4f of the low and 14 of the
super-low flavour, ``link_repeater_*``) were set to BUFx12f of the same
flavour in a copy of the top's ``6_final.v`` (a ``sed`` on the cell
names), and ``scripts/checks/flat_timing.py --modes func --corners slow``
timed it flat with the unchanged ``6_final.spef`` of both levels. The
wires are top-f15's: the wider cells were neither legalized nor routed
again, so the figure leaves out what a legal place and new pin access
would change.

==========================  ==============  ==============
figure, func, SS            top-f15         top-v12
==========================  ==============  ==============
flat setup                  -5.11 ps        -0.98 ps
flat setup TNS              -7.34 ps        -0.98 ps
T4 in the tile              -5.11 ps        +3.20 ps
tile registers, worst       -5.11 ps        +0.30 ps
top registers, worst        -0.98 ps        -0.98 ps
flat hold (SS)              +25.4 ps        +25.4 ps
==========================  ==============  ==============

With the stronger repeaters the T4 link passes flat (+3.2 ps), and the
only flat miss left is the top's input register ``e0_data[347]`` from the
port ``eq_data[347]`` on the flow's SPEF (-0.98 ps), which sign-off passes
on its own extraction. This agrees with the global-route estimate of study
top-v10 (BUFx12f halfway: -3.3 ps against -10.2 ps for BUFx4f). The next
closing run can set ``LINK_REPEATER_CELL=BUFx12f``; the committed flow keeps
BUFx4f, as signed off in top-f15. Hold at FF was not timed in this study.
