..
   ==========================================================================
   top-f13.rst : the closing run of 58b8448, and the placement study top-v8
   ==========================================================================

=====================================================
tile-f14 and top-f13: ``make signoff`` of ``58b8448``
=====================================================

A clean checkout of commit ``58b8448`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty ``build/`` folder, from 08:03 to
11:56 (UTC, 3 h 53 min), and ended with make's exit status 2 (the project
checks). Beside it ran the global-route study top-v8 at 7 threads until
08:43, and CI. Against top-f12 (``31b26e3``) its inputs add the three
fixes of the routed ECO stage (``c6213be``, ``1ad4170``, ``1ca6965``),
the wrap register places and the column-first clone groups of
``9572f89`` (study top-v8 below), and a pending list without the
electrical row. The tile's flow changed only where the tile has nothing
to act on (a hook that its settings leave unset, and a rule for tile
pins, which it has none of), and its figures equal tile-f13's.

Results
=======

The verdicts are:

    tile-f14   SIGNOFF PASS cfr_tile: 27 passed (setup +0.4 ps, hold +9.7 ps)
    top-f13    SIGNOFF FAIL cfr_top (not signed off): 28 passed; failed: slack

The only failure at the top was the pending list itself:

    FAIL  slack        36 of 37 items passed, 93 s
            fail pending/*: nothing fails under the pending row cfr_top:slack: remove the row

Every timing item passed. Commit ``27dba82`` removes the row and changes
nothing else. Sign-off of the top was then run again from a checkout of
``27dba82`` on the same build folder (layouts, views and the tile's
sign-off of top-f13), with ``--record`` and its own ``--out``:

    SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

That run took 25 min (11:31 to 11:56) and wrote the top's rows of
``runs/signoff.csv``. Its figures equal those of top-f13's own sign-off.

The table compares the top's sign-off figures with top-f12.

===========================  ==============================  ==============================
item                         top-f12 (``31b26e3``)           top-f13 (``58b8448``)
===========================  ==============================  ==============================
setup, func, SS              -6.3 ps, 3 endpoints            +3.2 ps (tile 5 into
                                                             ``u_pwr_monitor.group_sum``)
hold, func, FF               -4.5 ps, 4 endpoints            +7.3 ps
hold, shift, FF              -4.5 ps (``rst_n`` -4.3 ps)     +7.3 ps
data slew, SS (limit 320)    5 pins, worst 438.8 ps          passes
electrical                   FAIL                            PASS
die area                     119,123 um2                     119,123 um2
cell area                    4,851.3 um2                     4,917.3 um2
power (TT)                   237.4 mW                        237.4 mW
===========================  ==============================  ==============================

The flow's own figures agree. After the flavour ECO the merged mode
read setup +1.6 ps and hold +7.3 ps on extracted parasitics, and the
routed ECO (``5_4_route_eco.log``) added 8 cells:

    [INFO FLW-0952] Shift-mode hold from the reset ports after 4 buffers: +22.0 ps.
    [INFO FLW-0993] 8 cells added, 4 of them shift-mode reset hold buffers, 0 hold buffers, 4 slew buffers.
    [INFO FLW-0995] 161 nets routed again.

Its route ended with 0 violations after four passes and was kept.

The flow's offset stage (``5_5_offsets_5_route_*.log``) read the tile
clock pins +20.0 to +34.6 ps from their target at SS and +3.3 to
+13.7 ps at FF after the trim (top-f12: +15.1 to +25.4 and +3.4 to
+12.3), and the port registers -13.5 to +8.9 ps from their mean at SS
(-21.0 to +0.8 ps at FF). The tile pins at SS are further from the aim
of 15 ps than in top-f12.

Project checks
==============

Scan shift passed at both levels (2 chains in the tile, 44 at the top,
18,987 flops). Fanout, SLVT share, utilization and channels passed
(top 54.9% placed). Stage balance and flat timing failed.

The stage balance in func mode, flat, from the routed databases:

=====  =====  =========  ========  ==========================================
stage  level  endpoints  slack ps  worst endpoint
=====  =====  =========  ========  ==========================================
T0     tile   3008       +242.6    tile 7 ``sample[5]_rep5``, from the reset
T1     tile   2000       +7.6      tile 5 ``derotated[14]``
T2     tile   3248       +0.3      tile 11 ``square_q[1]_rep6``
T3     tile   1552       +18.0     tile 11 ``fourth_power[10]``
T4     tile   1568       -8.2      tile 8 ``forward_t4[0][45]``, from tile 7
T4     top    49         +142.4    ``wrap_z[0]``, from the reset
T5     tile   272        +9.7      tile 8 ``error[15]``
T6a    top    73         +34.5     ``group_sum[0][17]``
T6b    top    21         +63.3     ``error_sum[15]``
T7     top    64         +24.9     ``integrator_value[16]``
T8     top    179        +65.8     ``u_nco.phase[18]_rep3``
T9     tile   368        +30.8     tile 8 ``phase_high_plus[6]``
T10    tile   2560       +22.8     tile 7 ``sine[6]_rep3``
=====  =====  =========  ========  ==========================================

T9 went from -23.4 ps to +30.8 ps with the column groups. The spread is
250.7 ps (268.7 ps in top-f12). Without T0 and the wrap register, whose
paths carry no logic, it would be 74.0 ps (T4 tile -8.2 ps to T8
+65.8 ps). T0 holds only the input register that the equalizer bank
feeds, and its worst path is the reset, so no layout change brings it
within 200 ps of the other stages. Where T0 counts as a loop stage
(the plan's table of checks counts T0 to T10, the requirements speak of
the loop path's register-to-register stages) is for the specification
to settle, and the check is left as it is. T4 in the tile fails flat by
8.2 ps on the link from tile 7 to tile 8 across the vertical channel,
which the top's sign-off, through the tile's view, passes.

Flat timing (``make check-flat-timing``, both netlists with their
extracted parasitics, one corner a session) gives:

==========  ==============================  ==============================
mode        setup, SS                       hold, FF
==========  ==============================  ==============================
func        -8.2 ps (T4, tile 7 to tile 8)  +7.3 ps
shift       +3,671.2 ps                     +7.3 ps
==========  ==============================  ==============================

In top-f12 flat timing read setup -23.4 ps (T9) and hold -4.5 ps (func)
and -5.2 ps (shift). The remaining miss is the link from tile 7's
``link_out`` to tile 8's ``link_in`` across the bottom of the vertical
channel. Tile 7's output inverter (INVx3) drives 29.9 fF of top-level
wire with no repeater, and flat timing reads 133.6 ps from that
inverter's output through tile 8's input buffer (BUFx2 on 6.3 fF). A repeater in the south
band on each of those 48 nets, placed the way the wrap registers now
are, is the next step. It was not tried in this session.

The four-state reset run (``make reset-x``) is of the RTL, which this
commit does not change, and passed in CI on ``58b8448``. The hand-off
views (``make handoff``) were not written from this layout.

Study top-v8: wrap registers and broadcast groups at placement
==============================================================

The two setup misses that top-f12 and the routed ECO studies left were
both wire on the T4 and T9 side of a register whose other side had slack
to give. The database of top-f12 gives the places:

* All 48 ``wrap_z`` registers stood within 20 um of tile 15's
  ``link_out`` pins (x 149 to 171 um, north band), so the wire to tile 0's
  ``link_in`` pins, at x 84 to 158 um, was up to 83 um long
  (``wrap_z[1]``: 43.8 ps of wire and a 133.5 ps edge at the pin). Their D
  side, from tile 15, had +218.2 ps in flat timing.
* ``u_nco.freq[16]_rep1`` fed tiles 6 and 7 (west column, pins on the
  west band) and tiles 8 and 9 (east column, pins on the vertical
  channel) as one group. The east pins were reached across tile 7 by one
  BUFx16f on 40.4 fF, with 73.7 ps of wire and a 224 ps edge.

``9572f89`` changes two things at placement, right after global
placement and ahead of cloning:

* ``flow/cfr_top/wrap_register.tcl`` puts each ``wrap_z`` register, the
  inverter behind it and the private gates of its load enable in the north
  band above its own ``link_in`` pin on tile 0. The legalizer settles them.
* ``replicate.tcl`` cuts a group of tile pins that spans both tile
  columns between the columns first, unless its pins have 100 ps of
  slack, and keeps a clone's place off the tiles.

The study ran global placement to global routing of top-f12's netlist
(the same RTL and synthesis) with these scripts at 7 threads, in a copy
of top-f12's build folder, and read the timing at global routing with
the flow's constraints. Its placement equals that of the clean run
top-f13 (same database checksum after detailed placement). The table
gives the worst setup slack at SS on global-route parasitics.

=================================  ==================  ==================
endpoint                           top-f12             top-v8
=================================  ==================  ==================
``bc_freq[16]`` of tile 8          -23.5 ps            +53.2 ps
``bc_freq[16]`` of tile 9          -19.4 ps            +61.9 ps
``link_in[1]`` of tile 0           -19.1 ps            +19.5 ps
worst ``bc_*`` pin of any tile     -23.5 ps            +2.5 ps
worst ``link_in`` pin              -19.1 ps            +7.8 ps
worst ``wrap_z`` D                 +192.8 ps           +129.7 ps
worst ``u_nco`` register D (T8)    +13.7 ps            +24.5 ps
worst of the design                -31.2 ps            -21.2 ps
=================================  ==================  ==================

The worst of the design in top-v8 is ``scan_in[18]`` into tile 9, whose
functional budget the flow keeps for the shift paths' sake. The study
was not routed.
