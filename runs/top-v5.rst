..
   ==========================================================================
   top-v5.rst : the core reset's launch clock, judged at global route
   ==========================================================================

===============================================
top-v5: an earlier clock for the reset's output
===============================================

Run top-f10 (commit ``65e8e43``, the top of the two-row tile outline) was
stopped in detailed routing in the last session, but its global-route
database stands. A study session on it (``5_1_grt.odb``, global-route
parasitics, SS) read the repair's worst endpoint, -120.9 ps after repair,
on the ``rst_n`` pin of tile 8, and all 16 tile ``rst_n`` pins between
-41.4 and -124.1 ps. No repair move reached them: the worst slack stood
within 0.6 ps from the first to the last iteration.

Cause
=====

The synchronized core reset leaves one register, the second stage of
``u_core_reset_sync``, placed by the ``rst_n`` pin in the north-west corner
(51.8, 418.2 um), and goes through the bypass gates and a buffer tree to
the tiles, which stand in two columns down to y = 11.4 um. The tile's
view asks for ``rst_n`` 398.9 ps before its clock at SS (349.4 ps in
top-f9's view, 318.9 ps in top-f7's, as the tile's netlist grew), the
register was clocked at 563.0 ps, 100 ps after the mean of the top's
registers, and its reset reached tile 8 at 1,019.3 ps against a required
895.2 ps. The routed sign-off of top-f9 read -18.8 ps on the same pin, on
the trimmed tile clocks.

Change
======

``flow/cfr_top/reset_clock.tcl``, run in the tree stage after the tile
and port distributions, gives that register a BUFx4 of its own, fed from
the ungated clock net within 60 um whose arrival, plus 20 ps for the new
stage, lies nearest ``RESET_CLOCK_ADVANCE`` (150 ps) before the register's
own. The first stage keeps its clock, so the step between the two stages
gains hold margin and gives up setup that it has to spare. Hold from the
second stage to the registers that the reset reaches shrinks by the
advance and is left to the hold repair of global routing.

Run top-v5 built the top of that change (branch commit ``c0d80f1`` on
``7d29afa``) from synthesis to global routing on the tile results of
top-f10, at 4 threads beside the closing run of ``7d29afa``. Top-f10 ran
at 8 threads, so the two placements differ beyond the change; the reset
paths are the part that the change explains.

Results
=======

The tree stage of top-v5 reported:

    u_core_reset_sync.second_stage$_DFF_P_ clocked from clknet_leaf_0_clk (arrival 326.2 ps) behind reset_clock_0: clock 506.2 to 366.2 ps (target 356.2).
    u_core_reset_sync.second_stage$_DFF_P_ output: setup -197.6 to -46.0 ps, hold +26.5 to -59.8 ps.

The figures of global routing are given in the following table, from the
logs of ``5_1_grt`` and a study session on each database (global-route
parasitics, SS).

==============================================  ==============  ==============
item                                            top-f10         top-v5
==============================================  ==============  ==============
threads                                         8               4
overflow                                        0               0
setup after repair, worst (ps)                  -120.9          -34.4
endpoints failing after repair                  152             30
endpoint TNS after repair (ps)                  -2,741.8        -221.5
hold buffers inserted                           1,815           532
hold after repair, worst (ps)                   +20.0           +20.0
``rst_n`` of tile 8, study (ps)                 -124.1          +7.7
``rst_n`` of tile 0, study (ps)                 -90.0           +63.9
worst endpoint, study (ps)                      -124.1          -48.8
==============================================  ==============  ==============

With the reset paths met, the worst endpoints of top-v5 are the classes
that the routed runs top-f7 and top-f9 closed or nearly closed: the
``scan_in`` bound into tiles 6 and 9 (-48.8 ps), the power monitor's
group sums (-40.2 ps), the loop filter's integrator (-34.4 ps), the
``bc_freq`` broadcast into tiles 8 and 9 (-28.9 ps) and ``link_in`` of
tile 0 (-19.2 ps), all before the tile clock trim.

The hold-buffer count differs with the placement too, so the drop from
1,815 to 532 is not credited to the change.

Routing
=======

After top-f11's routing had ended, top-v5 went on through detailed routing
and the trim and flavour stages (``make top-route top-clock-trim`` at 4
threads, with ``538e6a7``'s retry of the routed ECO's route cherry-picked
onto the branch). Its figures, with those of top-f11 for comparison, are
given in the following table, from the stages' logs and a study session on
top-v5's database after the flavour ECO with the trim's extracted SS
parasitics.

==============================================  ==============  ==============
item                                            top-f11         top-v5
==============================================  ==============  ==============
detailed routing, time and peak memory          41.9 min, 24.8  78.9 min, 22.8
                                                GB (8 threads)  GB (4 threads)
tile pins after trim, SS (ps)                   +21.2..+32.0    +13.8..+25.3
port registers after trim, SS (ps)              -9.5..+10.5     -14.4..+6.8
setup before the flavour ECO, flow (ps)         -71.0           -52.7
setup after the flavour ECO, flow (ps)          -71.0           -48.1
hold after the flavour ECO, flow / shift (ps)   +3.6 / -13.5    -10.5 / -19.6
``rst_n`` of tile 8, study (ps)                 -71.0 (sign-off) +93.2
setup misses, study                             n/a             2
==============================================  ==============  ==============

The two misses left after the flavour ECO are ``bc_dft_pol`` into tiles 8
(-48.1 ps) and 9 (-26.3 ps). The net from ``place11348`` (a BUFx16f)
carries 84.7 fF to five tile pins, and its edge reaches 953.6 ps at tile
8's pin with 317.5 ps of wire delay, far over the views' 320 ps limit.
The flow's repair at global routing left it unbuffered. The hold miss is
``u_eq_bank.e1_data[114]`` (-10.5 ps), which the routed ECO mends with
buffers.

The routed ECO of top-v5 put 5 hold buffers on the ``e1_data`` inputs
(``e1_data[125]`` and ``[120]`` kept none, each buffer having made their
hold worse in the ECO session) and 3 slew buffers, one of them a BUFx16f
that the stage made a BUFx12f (``2f81760`` keeps such a buffer now). Its
router was still in its second pass over the 193 nets (797 violations at
20%), 37 minutes after the stage began, when this record was written; the
stage's result was not read.

Not done: the sign-off of top-v5.
