..
   ==========================================================================
   top-f24.rst : scan input buffers, the router's worker boundaries, and
   the tile reset pins; studies top-v21, top-v22 and top-v23
   ==========================================================================

==============================================================================
tile-f23 to top-f24: scan input buffers, worker-boundary pins, tile reset pins
==============================================================================

Two faults of run top-f22 and study top-v20 were traced and mended before
runs top-f23 and top-f24:

* Commit ``2b29937``: the top's own scan chains (ports 32 to 43) are
  stitched after global placement, straight from ``scan_in[N]`` to the
  serial input of the chain's first flop, so ORFS's port buffering never
  saw them. Placement repair and hold repair had added a buffer on eleven
  of those nets where the wire was long or hold was short, but not on
  ``scan_in[43]``, whose first flop ``u_reg_if.reg_rdata[29]`` stands by
  the port; sign-off's electrical check fails a port with no buffer. The
  top's hook after global placement (``flow/cfr_top/post_global_place.tcl``)
  now puts a buffer by each of the twelve ports. It was tried on top-f22's
  stitched database (12 buffers; a second call stops on FLW-1030, since
  each port then drives a buffer).
* Commit ``b9c546a``: the routed ECO's route stopped on DRT-1231 at
  ``u_burst_ctx.entry_valid[176]/SI`` and then ``u_eq_bank.e1_data[8]/SI``.
  Both pins had a preferred access point before and after ``pin_access``
  on top-f22's database after its flavour ECO (the access points stored in
  that database and those of a new ``pin_access`` on it are the same for
  all 119,791 signal pins), so the pins did not lose their access
  points. The M2 shape of each pin crosses a line of the
  570 nm gcell grid by a sliver on its right: gcell line 79 by 2 nm
  (x = 45.030 um, the shape spans 44.909 to 45.032 um) and line 86 by 8 nm
  (49.020 um, shape 48.905 to 49.028 um). The access points are on the wide
  side, and the vertical tracks of M1 and M3 nearest the slivers are at
  45.009 and 45.045 um, and 49.005 and 49.041 um, so neither sliver holds a
  track. Both lines are 7k+2, which fits the edges of workers seven gcells
  wide set five gcells back in the router's third iteration; this is read
  from the two pins, not from the router's source, which is not on this
  machine. 47 signal pins of that database have an M2 shape across a line
  7k+2 by at most 10 nm. The new step routes their nets again from the
  start, before the route.

How they ran
============

All runs below used 8 threads unless a count is given.

Run top-f23 (``2b29937``, stopped)
----------------------------------

A fresh clone ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from
an empty build folder at 14:57 UTC. The tile (run tile-f23) ended
``SIGNOFF PASS cfr_tile: 27 passed`` with tile-f22's figures (setup
+0.416 ps, hold +9.713 ps). The top's placement put the twelve buffers in::

    [INFO FLW-1031] Input buffers (BUFx2_ASAP7_75t_L) on 12 scan_in ports, scan_in[32] to scan_in[43].

The run was stopped by hand at 16:21 UTC, as its top began the detailed
route, to start run top-f24 with the step of ``b9c546a``.

Study top-v21: the worker-boundary step on study top-v20's ECO
--------------------------------------------------------------

A clone of ``9ed1812`` with the new step added by hand ran the routed ECO
on a copy of top-f22's database after its flavour ECO, which is what study
top-v20 had routed in three attempts::

    [INFO FLW-0995] 793 nets routed again.
    [INFO FLW-1033] 47 pins within 10 nm across a worker boundary of the third iteration; 45 of their nets routed again.

==========  ==========  ==========  ==========  ==========  ==========
iteration   0           1           2           3           4, 5
==========  ==========  ==========  ==========  ==========  ==========
violations  1,958       394         382         8           2, 0
==========  ==========  ==========  ==========  ==========  ==========

The route passed its third iteration in its first attempt and ended with
no violation after six iterations, in 33 min 39 s, against three attempts
of about 35 minutes each and 788 violations (10 shorts) in top-v20. The
study stopped there; its layout was not finished or signed off.

Study top-v22: main's routed ECO on top-f22's database
------------------------------------------------------

A clone of ``b9c546a`` (6 threads) ran the routed ECO and the stages after
it on a copy of top-f22's database after its flavour ECO, as top-v20 had
run ``9ed1812``'s::

    [INFO FLW-1021] tile_clock_leaf_8 of g_tile\[8\].u_tile: BUFx12f_ASAP7_75t_L set to BUFx12f_ASAP7_75t_R (inputs -8.5 to -1.5 ps, outputs +16.8 to +8.6 ps, input hold +102.5 to +98.9 ps, design setup -8.5 to -1.5 ps).
    [INFO FLW-1016] u_nco.freq[7]_rep3$_SDFF_PN0_: clock moved above clkbuf_leaf_23_clk_regs to clknet_4_3_0_clk_regs, a stage of 39.3 ps; setup at g_tile[8].u_tile/bc_freq[7] -1.5 to +45.4 ps, D setup +132.6 to +92.7 ps, hold +34.4 to +7.3 ps.
    [INFO FLW-1016] u_nco.freq[15]_rep3$_SDFF_PN0_: clock moved above clkbuf_leaf_24_clk_regs to clknet_4_3_0_clk_regs, a stage of 38.3 ps; setup at g_tile[8].u_tile/bc_freq[15] -1.4 to +43.3 ps, D setup +118.8 to +81.5 ps, hold +29.2 to +3.3 ps.
    [INFO FLW-0995] 733 nets routed again.
    [INFO FLW-1033] 47 pins within 10 nm across a worker boundary of the third iteration; 45 of their nets routed again.

The route's first attempt ended with no violation after six iterations
(1,598, 395, 381, 2, 2, 0). The last flavour pass after the ECO read, in
the flow's merged mode with the scan inputs at the ``clk`` period::

    [INFO FLW-0972] Before: setup -35.7 ps, hold -11.3 ps.
    [INFO FLW-0978] After hold: 7 cells one flavour slower; setup -29.2 ps, hold -9.3 ps.

``make top-final`` in the clone first rebuilt the top's stages from
synthesis to CTS (17:14 to 17:27 UTC), because the copied results were
older than the clone's files, and was stopped at its global route. The
routed ECO's database was kept; its timestamps were renewed and the final
stages, ``top-final-image`` and ``make signoff`` (both input stamps
written) were run. The tile's sign-off ended ``SIGNOFF PASS cfr_tile: 28
passed``. The top's sign-off gave, among the items finished::

    FAIL  electrical   12 of 13 items passed, 83 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[43]
    OPEN  slack        34 of 36 items passed, 85 s
            fail hold/func/FF: -0.009252 ns (at least 0), u_eq_bank.e0_data[231]$_SDFF_PN0_/QN to u_eq_bank.e1_data[231]$_SDFF_PN0_/D; 2 of 8987 endpoints miss, by 0.01649 ns in all
            fail hold/shift/FF: -0.009252 ns (at least 0), u_eq_bank.e0_data[231]$_SDFF_PN0_/QN to u_eq_bank.e1_data[231]$_SDFF_PN0_/D; 2 of 9031 endpoints miss, by 0.01649 ns in all

Every setup item of ``slack`` passed, so the leaf and the two moved launch
clocks closed tile 8's inputs through the views on this layout. The
``scan_in[43]`` miss is top-f22's placement, from before ``2b29937``. The
hold miss is new: ``e1_data[231]`` had no hold buffer in either study, and
study top-v20's routed layout met hold. Its capture leaf,
``clknet_leaf_138_clk_regs``, is not under the clock net that the moved
launch registers joined (``clknet_4_3_0_clk_regs``); the two branches meet
at ``clknet_1_0_1_clk_regs``. The cause is not traced; the nets around the ECO's new
cells are routed again (the clearing within 1.5 um), and a changed route of
``e1_data[231]``'s D net is the likeliest reason, not checked. Sign-off
passed design, structure, crossings, bench, coverage, parasitics, corners,
lock, size, placement, equiv, grid, gatesim, macros, rtl, power,
constrained, clocks, exceptions, sdc, mutants, lvs and ir. At 18:07 UTC the study's sign-off, scan shifts
and project checks were stopped by a memory guard (under 3 GB left as
run top-f24's detailed route ended), before routing, DRC, the rest of timing and flat timing
had results.

Run top-f24 (``b9c546a``, stopped)
----------------------------------

A fresh clone ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from
an empty build folder at 16:21 UTC. The tile (run tile-f24) ended
``SIGNOFF PASS cfr_tile: 27 passed``, tile-f22's figures again. The top
repeated top-f23 to the global route, then::

    [INFO FLW-0937] balanced: tile pins -1.8 to +2.0 ps from the target of 379.5 ps.
    [INFO FLW-0937] before trim slow: tile pins +30.3 to +46.2 ps from the target of 285.1 ps.
    [INFO FLW-0983] Tile trim: setup without the scan inputs -11.58 ps (at least -11.89), link setup 0.90 ps (at least -4.39).
    [INFO FLW-0937] after trim slow: tile pins +14.1 to +29.3 ps from the target of 287.0 ps.
    [INFO FLW-0974] After setup: 20 cells one flavour faster on 7 paths; setup -43.8 ps, hold -12.5 ps.
    [INFO FLW-0978] After hold: 25 cells one flavour slower; setup -43.8 ps, hold -0.2 ps.

The detailed route ended with no violation after five iterations (5,718,
506, 207, 13, 0). Top-f22's trim had left the tile pins +4.5 to +9.3 ps
late; this layout's trim stopped at the -11.58 ps floor, set by tile 8's
``rst_n`` (below). The routed ECO::

    [INFO FLW-1020] tile_clock_leaf_8 of g_tile\[8\].u_tile: BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_R not kept (inputs -11.6 to -3.4 ps, outputs +4.3 to -4.9 ps, input hold +96.4 to +92.5 ps, design setup -11.6 to -5.5 ps).
    [INFO FLW-1021] tile_clock_leaf_15 of g_tile\[15\].u_tile: BUFx4_ASAP7_75t_L set to BUFx4_ASAP7_75t_R (inputs -0.3 to +8.6 ps, outputs +62.0 to +52.1 ps, input hold +34.5 to +30.4 ps, design setup -11.6 to -11.6 ps).
    [INFO FLW-1021] tile_clock_leaf_9 of g_tile\[9\].u_tile: BUFx4_ASAP7_75t_L set to BUFx4_ASAP7_75t_R (inputs +2.8 to +11.4 ps, outputs +54.3 to +44.7 ps, input hold +60.9 to +57.1 ps, design setup -11.6 to -11.6 ps).
    [INFO FLW-1021] tile_clock_leaf_14 of g_tile\[14\].u_tile: BUFx8_ASAP7_75t_L set to BUFx8_ASAP7_75t_R (inputs +2.9 to +10.4 ps, outputs +19.1 to +10.7 ps, input hold +41.9 to +38.4 ps, design setup -11.6 to -11.6 ps).
    [INFO FLW-1017] 0 launch registers clocked one stage higher.
    [INFO FLW-0993] 15 cells added, 0 of them shift-mode reset hold buffers, 7 hold buffers, 5 slew buffers.
    [INFO FLW-0995] 440 nets routed again.
    [INFO FLW-1033] 47 pins within 10 nm across a worker boundary of the third iteration; 44 of their nets routed again.

(The leaves of tiles 15, 9 and 14 went two flavours, super-low to
regular, in two lines each; the first of each is left out above.) The
route's first attempt ended iterations 0 and 1 with 1,405 and 365
violations and stopped at the start of iteration 2, at 18:32::

    [ERROR DRT-1231] Pin u_eq_bank.e1_data\[215\]$_SDFF_PN0_/SE does not have access point

The pin's M2 shape crosses gcell line 121 (68.970 um) with 17 nm on its
left, where the nearest M1 track lies at 68.949 um, outside it. Commit
``5ac7ede`` therefore flags a pin by the missing track rather than by a
width of 10 nm: 130 pins and 96 nets on this database, the three pins
above among them. The run was stopped by hand at 18:34, in the second
attempt, since its sign-off could not pass with tile 8's ``rst_n`` open,
to route this database with ``5ac7ede`` instead (study top-v23).

The tile reset pins
-------------------

OpenSTA on top-f24's database after the flavour ECO, with the trim stage's
SPEF, the tile's slow view and the flow's constraints, the scan inputs
left out, at SS:

=========================  ==========
pin                        setup ps
=========================  ==========
tile 8 ``rst_n``           -11.58
tile 15 ``rst_n``          -5.54
tile 9 ``rst_n``           -2.25
tile 14 ``rst_n``          -1.37
tile 8 ``link_in[7]``      +5.87
tile 8 ``bc_freq[15]``     +6.94
=========================  ==========

Tile 8's path starts at ``u_core_reset_sync.second_stage`` (clock at
378.8 ps), runs through ``_28514_`` (OR2x6), two BUFx12f, ``_28516_``
(AND2x6), ``_28517_`` (INVx11), a BUFx12f, two BUFx6f and a last BUFx12f,
with 45.1, 42.4 and 44.6 ps of wire into three of the buffers (136 to 137 ps
edges), and reaches ``rst_n`` at 847.3 ps. The tile's view asks 409.8 ps
of setup there against a capture clock of 275.6 ps, so the required time
is 835.7 ps. The broadcast and link pins that missed in top-f22 meet
here before the ECO. No step of the routed ECO acts on this path.

Study top-v23: the routed ECO of ``5ac7ede`` on top-f24's database
------------------------------------------------------------------

A clone of ``5ac7ede`` was given top-f24's build folder as the run had
left it (the top's database after the flavour ECO, not yet changed by the
stopped ECO route), with every result's timestamp renewed in its order, and
ran the routed ECO and the stages after it on 8 threads from 18:34 UTC,
then ``make signoff`` with both input stamps written, so that it built
nothing (the Makefile's ``top-clock-trim`` from ``5_4_route_eco`` on,
``top-clock-offsets``, ``top-final``, ``top-final-image``; the commands are
those of study top-v20). The flow up to the ECO is that of ``5ac7ede``,
which differs from ``b9c546a`` only in the routed ECO, so the study's
layout is what a ``make signoff`` of ``5ac7ede`` would route on 8
threads; it was not built so in one command. The ECO made the choices of
top-f24 above, then::

    [INFO FLW-1033] 130 M2 pins across a worker boundary of the third iteration with no M1 track on one side; 93 of their nets routed again.

==========  ==========  ==========  ==========  ==========  ==========
iteration   0           1           2           3           4, 5
==========  ==========  ==========  ==========  ==========  ==========
violations  1,691       387         362         10          4, 0
==========  ==========  ==========  ==========  ==========  ==========

The route passed its third iteration in one attempt and ended with no
violation; the ECO stage took 33 minutes. The last flavour pass read
``setup -29.9 ps, hold 2.3 ps`` before and ``hold 3.0 ps`` after one cell
one flavour slower. The tile's sign-off ended ``SIGNOFF PASS cfr_tile:
28 passed``. The top's sign-off ended::

    SIGNOFF FAIL cfr_top (not signed off): 28 passed; failed: record; open: slack; not applicable: frozen, antenna, rebuilt, faults
    OPEN  slack        35 of 36 items passed, 55 s
            fail setup/func/SS: -0.011713 ns (at least 0), u_core_reset_sync.second_stage$_DFF_P_/QN to g_tile[8].u_tile/rst_n; 1 of 9037 endpoints miss, by 0.01171 ns in all
    FAIL  record       19 of 20 items passed, 0 s
            fail excepted_endpoints: 2338, recorded as 2334 (within 0.02)

Electrical passed, 13 of 13, so the scan input buffers mend the port
check; routing (6 of 6) and DRC (3 of 3) passed on the ECO route with no
violation; hold passed in both modes (+3.0 ps at FF). The study ran
without ``--record``, so the record check compared its figures with
``runs/signoff.csv``, whose last top row is top-f19's (2,334 excepted
endpoints). Figures: setup -11.7 ps, hold +3.0 ps, 19,254 timed endpoints,
cell area 4,861.8 um2, wire 434,410 um, power 237.1 mW.

The scan shift passed at both levels (the top's 44 chains). The project
checks::

    FLAT TIMING FAIL: flat_func_slow: worst setup slack -8.28 ps
    STAGE SLACK FAIL: stage T5 misses setup by 8.3 ps in func mode

Flat setup at SS in ``func`` is -8.3 ps, hold +3.0 ps at FF. The flat miss
is the reset path into tile 8, from ``u_core_reset_sync.second_stage`` to
``u_freq_detector.error[15]``, which the stage check counts in T5. Stage
slack flat: T1 +7.6, T2 +0.3, T3 +17.9, T4 +1.8, T5 -8.3, T6a +32.9,
T6b +60.5, T7 +23.7, T8 +24.7, T9 +10.3, T10 +22.8 ps, spread 68.8 ps,
T0 +231.7 ps. T4 and T9, the misses of top-f19, meet. Fanout, SLVT share,
both floorplan checks and the bench figures passed.

What is left
============

On the layout of main's flow the only setup miss, through the views and
flat, is the reset path into tile 8 (and, before the ECO, into tiles 15,
9 and 14). It needs a change to the reset distribution; none is made.
Main's routed ECO has not yet run in one ``make signoff`` from an empty
build folder. The hold miss of study top-v22 into ``e1_data[231]`` did
not appear in top-v23, and its cause is not traced.

The top's picture ``runs/cfr_top_final.png`` is study top-v23's
``6_final.png``, reduced to 500 by 748 pixels and 256 colours with
ImageMagick's ``convert``.
