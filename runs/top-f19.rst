..
   ==========================================================================
   top-f19.rst : the layout run of the DFT twiddle and register-port fixes
   ==========================================================================

=====================================================================
tile-f19 and top-f19: ``make signoff`` of the twiddle and port fixes
=====================================================================

Commit ``95fe34e`` changes two RTL files. ``rtl/sdft.sv`` bounds the
twiddles of bins -6, -5, -3, +3 and +5 to unit magnitude, and
``rtl/reg_if.sv`` takes the reset off the register port's held request
fields. The delivered build has 4 bins, whose twiddles (bins -2 to +1) did
not change, so only the register-port change reaches the netlist: the held
write flag, address and data are now enable flops without reset
(``u_reg_if.request_*$_DFFE_PP_``). Every RTL file is an input of both
levels (``scripts/level_inputs.sh``), so both were laid out again. No ECO
script or metal patch of an earlier layout exists outside the flow: the
routed trim and ECO stages of ``flow/cfr_top`` run on every build.

How it ran
==========

The build folder was empty, on a machine that held no earlier results. A
fresh clone ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from
21:19 on 2026-12-26 (UTC). The clone was moved to ``28fd24f`` (model,
tests, documents and the fanout check, no input of either level) at 21:25,
while the tile was in synthesis and before any sign-off step. The run then
met three faults of the flow, and each time it was restarted from the first
stage whose inputs the fix changed, with the stages before it kept. The
stages are deterministic at a fixed thread count, and the level hash is
written only when the whole sequence of ``scripts/build_level.sh`` has run.
A ``make signoff`` of ``010e0db`` from an empty folder was not run.

===========  ======================================================  ===========================
time (UTC)   event                                                   commit
===========  ======================================================  ===========================
21:19-21:36  tile from synthesis to its views (run tile-f19)          95fe34e, then 28fd24f
21:36-21:49  top synthesis and placement; the clock tree stage        28fd24f
             stopped (``invalid command name "NULL"``)
22:20-23:21  top restarted at the clock tree stage: tile clocks,      79cfe5a
             global and detailed routing, trim and flavour ECO
23:43        routed ECO stopped by hand: sign-off would miss setup
             by 25.1 ps (below)
23:44-00:49  top restarted at the routed trim stage, through fill     bfd1ec1
             and GDS
00:49-01:00  the make's sign-off of the tile (SIGNOFF PASS); the      bfd1ec1
             top's, run by hand beside it, stopped at 00:55 after
             its electrical check failed on one slew (below)
00:58-02:11  top restarted at the routed trim stage, through fill     010e0db
             and GDS; then the top's sign-off, the scan shifts and
             ``make check-project`` side by side
===========  ======================================================  ===========================

The clock tree fault
--------------------

``port_clocks.tcl`` sources ``tile_clock_tree.tcl`` again after
``post_cts.tcl`` has used it, which restarted the count of the far-sink
buffers. The new netlist's register tree put three registers behind
``far_sink_1`` to ``far_sink_3``, and the first port register far from every
leaf asked for ``far_sink_1`` again. ``dbInst_create`` returned NULL:

    [INFO FLW-0953] Band 2: 256 port registers on 16 leaf drivers, 4 levels below the root, leaves up to 23.1 um across.
    Error: cts.tcl, 90 invalid command name "NULL"

Commit ``79cfe5a`` steps past every name that exists. The restarted stage
logged ``moved behind far_sink_4`` at that register. Synthesis and
placement do not read the file, so their results stood.

The broadcast clones of tiles 8 and 9
-------------------------------------

Global routing ended with no overflow and a worst setup of -38.6 ps at SS
on the broadcast pins of tiles 8 and 9. After detailed routing, the trim
stage and the flavour ECO, seven endpoints still missed:

    [INFO FLW-0983] Tile trim: setup without the scan inputs -25.11 ps (at least -35.69), link setup 2.41 ps (at least -2.51).
    [INFO FLW-0978] After hold: 47 cells one flavour slower; setup -36.4 ps, hold -1.1 ps.

(-36.4 ps counts the scan inputs, whose flow budget is the shift budget at
the ``clk`` period; sign-off times them apart.) Sign-off's own timing of a
copy of that database (study top-v18, ``signoff run signoff/cfr_top.toml
--only timing``) read the same:

    fail setup/func/SS: -0.025111 ns (at least 0), u_nco.freq[10]_rep3$_SDFF_PN0_/QN to g_tile[8].u_tile/bc_freq[10]; 7 of 9029 endpoints miss, by 0.1237 ns in all

All seven paths start at the ``_rep3`` clones of ``u_nco.freq[8]`` to
``[13]``, which share the register-tree leaf ``clkbuf_leaf_25_clk_regs``.
That leaf clocked them at 449 ps, 20 ps after the register mean of
429.4 ps, and each path runs three BUFx16f repeaters (SLVT) over about
360 um of wire, so no flavour or size was left to take. The clones' D pins
had 79 ps of setup or more. Commit ``bfd1ec1`` adds a step to the routed ECO
(``flow/cfr_top/route_eco.tcl``): the leaf of a register that launches a
setup miss into a tile pin is fed from the input of the node above it,
when every register on the leaf keeps the taken stage plus 10 ps at its D
pin, and the move stands only if the worst setup without the scan inputs
improves and hold does not fall. Both input nets of the leaf are routed
again with the stage's other nets. In the build:

    [INFO FLW-1003] clkbuf_leaf_25_clk_regs fed from clknet_3_7_0_clk_regs, one stage of 37.3 ps earlier, D setup 79.1 ps before; setup -25.1 to +3.5 ps, hold -1.1 to -1.1 ps.
    [INFO FLW-0993] 16 cells added, 0 of them shift-mode reset hold buffers, 9 hold buffers, 3 slew buffers.
    [INFO FLW-0995] 459 nets routed again.

The routed ECO route of ``bfd1ec1`` ran its second attempt to the router's
default of 64 iterations, at 360 violations from the fifth on (422 in runs
top-f16 to top-f18). Sign-off of that layout passed all 36 timing items,
crossings, equivalence, the RTL comparison, the gate-level runs and the
grid, and failed its electrical check on one pin:

    fail slew/func/SS: 1 pins over; worst g_tile[12].u_tile/bc_freq[18] 0.3347 ns (at most 0.32)

A BUFx16f drives ``bc_freq[18]`` of tiles 12 to 15 over 37.8 fF of wire,
and tile 12's pin is 144 um away, with 44.6 ps of setup. The routed ECO's
slew check had seen the miss but not the pin:

    [WARNING FLW-0957] Slew miss at g_tile[12].u_tile/bc_freq[18] (335.49 ps): neither a pin nor a port, left as it is.

The fully escaped name finds no bus pin of a tile instance. Commit
``010e0db`` escapes only the instance part of such a name, and gives a
miss at a tile pin whose driver is already BUFx12f or stronger a BUFx12f of
the driver's flavour in front of the net's pins within 60 um of it, at
their centre. It also stops the ECO route after 10 iterations instead of
64, on the iteration counts above. In the build:

    [INFO FLW-1006] g_tile[12].u_tile/bc_freq[18] at 335.49 ps: 2 pins of net13100 behind slew_split_021027 at (172.9, 252.8), setup +43.7 to +139.4 ps.
    [INFO FLW-0993] 17 cells added, 0 of them shift-mode reset hold buffers, 9 hold buffers, 3 slew buffers.

(The setup after the split is read without the new nets' wires, which the
route adds afterwards.)

The second attempt of the ECO route reached 362 violations and stopped at
its tenth iteration (02:04). The trim stage's offsets and the flavour pass
after the ECO route followed:

    [INFO FLW-0937] 5_route slow: tile pins +4.8 to +11.8 ps from the target of 298.2 ps.
    [INFO FLW-0937] 5_route fast: tile pins +2.6 to +9.0 ps from the target of 196.4 ps.
    [INFO FLW-0951] 5_route slow: port registers -12.8 to +11.4 ps from the mean of 429.5 ps.

The sign-off steps
------------------

The continuation script's ``make signoff`` was stopped once the top's level
hash was written, and the steps that it runs one after another were run
side by side: ``signoff run signoff/cfr_top.toml --record --out
build/signoff/cfr_top``, ``make tile-shift top-shift`` and ``make
check-project``. Stopping that make also stopped the tile's sign-off that
it had begun, which empties its output folder, so the tile's sign-off was
run again from 02:13 with ``--record --out build/signoff/cfr_tile``. The
tile's inputs did not change after 21:36, and both of its sign-off runs,
at 00:49 and 02:13, gave SIGNOFF PASS with 27 passed and the figures of
tile-f18 (setup +0.4 ps, hold +9.7 ps, IR 2.28 mV, 13.1 mW).

Results
=======

The top's sign-off run beside the tile's second run read the tile's
report while that folder was empty, and failed only its ``levels`` item:

    SIGNOFF FAIL cfr_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

It was run again on the same layouts once the tile's report stood (from
02:37, ``--record``, same output folder):

    SIGNOFF PASS cfr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record


The tile's figures equal tile-f18's. The top's, from ``report.json``,
against top-f18 are given in the following table.

===================================  ============  ============
figure                               top-f18       top-f19
===================================  ============  ============
setup, func, SS                      +3.5 ps       +3.1 ps
setup, func, TT / FF                 +107.4 /      +104.0 /
                                     +155.0 ps     +154.0 ps
hold, func and shift, FF             +3.532 ps     +3.675 ps
setup, shift, SS                     +3.78 ns      +3.79 ns
worst data slew, SS                  303.0 ps      297.6 ps
clock slew, TT (limit 60 ps)         51.9 ps       43.5 ps
port-register skew, SS (limit 50)    20.3 ps       20.8 ps
IR drop, VDD / VSS                   11.5 /        11.0 /
                                     12.6 mV       12.6 mV
mean clock arrival at registers, SS  408.0 ps      409.1 ps
power, TT                            237.40 mW     237.14 mW
placed cells                         40,458        39,667
cell area                            4,906.0 um2   4,836.1 um2
===================================  ============  ============

The first top run, which read the tile's folder while it was empty, gave
27.44 mW and 8.97 mV: the tiles' power was missing from it. The table
gives the second run's figures.

Project checks
==============

``make tile-shift top-shift`` passed (2 chains in the tile, 44 at the top).
In ``make check-project``, fanout, SLVT share (tile 29.17%, top 13.01%,
together 27.39%), utilization and channels (tile 60.03% planned, top 54.04%)
passed. The fanout check now counts the freeze register and its clones::

    top: /work/cr25/build/orfs/results/asap7/cfr_top/base/6_final.odb
      stage  flops  over  most  flop with the most loads
      ...
      freeze     5     0    14  u_pwr_monitor.frozen_rep4$_SDFFE_PN0P_
    FANOUT CHECK PASS

The stage check failed, on two stages below zero in func mode at SS, flat
on both levels' routed netlists and extracted parasitics:

    T0 250.4 T1 7.6 T2 0.3 T3 17.9 T4 -5.3 T5 19.6 T6a 41.3 T6b 66.9 T7 36.8 T8 32.4 T9 -5.4 T10 22.8
    tightest T9 -5.4 ps, loosest T6b 66.9 ps, spread 72.3 ps, limit below 200 ps, T0 not in the spread
    STAGE SLACK FAIL: stage T4 misses setup by 5.3 ps in func mode
    STAGE SLACK FAIL: stage T9 misses setup by 5.4 ps in func mode

T4's worst path is tile 7's ``fourth_power[10]`` to tile 8's
``forward_t4[0][45]``, and T9's ``u_nco.freq[18]_rep3`` to tile 8's
``phase_high[9]``. Sign-off, through the tile views, passes both. The
spread of 72.3 ps meets requirement 3. The flat timing check failed on the
same setup and met hold:

    mode   corner      setup     hold  tile setup  tile hold  alone setup  alone hold  d setup   d hold
    func   slow         -5.4     25.4        -5.4       25.4          0.4        25.4     -5.8      0.0
    func   fast        155.8      3.7       331.1        9.7        243.2         9.7     87.8      0.0
    shift  fast       4204.5      1.7      4204.5        9.7       4515.9         9.7   -311.4      0.0
    FLAT TIMING FAIL: flat_func_slow: worst setup slack -5.40 ps

The bench figures check passed (16 symbols a cycle, loop latency 11
cycles). Both misses are listed in
``signoff/pending``; no fix was tried on this layout. The hand-off views were not
written.

Not run
=======

* No ``make signoff`` of ``010e0db`` from an empty build folder, and no
  ``--release`` sign-off or ``make handoff`` of these layouts.
* ``runs/stage_slack.rst`` was not renewed.

