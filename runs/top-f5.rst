..
   ==========================================================================
   top-f5.rst : both levels of the closing make signoff of eda9bf2
   ==========================================================================

=======================================================
top-f5 and tile-f6: the closing ``make signoff``
=======================================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit ``eda9bf2`` with an empty ``build/`` folder. The tile reached GDS
in 23 minutes and the top 107 minutes later. Against run top-f4 the run
changes only the post-route stage ``top-clock-trim``:

* The routed database is extracted in a session of its own that writes no
  database (``flow/cfr_top/route_extract.tcl``). In run top-f4 the trim had
  extracted and then written its database in one session, and extraction
  drops the router's patches (the small pieces of metal that it adds for
  minimum area and corner spacing) from the database in memory. That was
  the cause of top-f4's routing, DRC and LVS failures.
* Port leaves keep the low and super-low flavours.
* The flavour ECO runs again in shift mode for paths from the reset ports,
  and once more in the merged mode after it.

Results
=======

The sign-off verdicts are:

    SIGNOFF PASS cfr_tile: 27 passed
    SIGNOFF PASS cfr_tile (--release, same build): 28 passed
    SIGNOFF FAIL cfr_top (not signed off): 26 passed; failed: clocks;
    open: slack, goals

The clock-slew row had been taken out of ``signoff/pending`` before the
run, on the guess that the leaves' flavours caused it. They do not, so the
row went back with its cause in commit ``d3d84bf``. That checkout also holds
the flow changes of commit ``50e8d03``, which sign-off does not read, and the
build was not redone. ``signoff run signoff/cfr_top.toml`` on the same build then gave
SIGNOFF OPEN, with the same figures (output ``build/signoff/cfr_top_open``).

The figures against run top-f4 are given in the following table.

===========================  ==================  ==================
item                         top-f4              top-f5
===========================  ==================  ==================
setup, func, SS              +5.4 ps             +5.4 ps
hold, func, FF               +4.0 ps             +4.0 ps
hold, shift, FF              -7.6 ps             -7.8 ps (2 endpoints)
clock slew, TT               70.0 ps             70.0 ps (19 pins)
routing rules                fail                pass
DRC                          fail                pass
LVS                          fail                pass
static IR drop               1.77%               1.77%
power, bench workload        230.1 mW            230.1 mW
cell area                    4,720.8 um2         4,720.8 um2
flat setup, SS               -26.0 ps            -26.0 ps (T9 -25.2, T4 -17.4)
flat hold, FF                +4.0 ps             +4.0 ps
===========================  ==================  ==================

The routed tile pins and port registers, in ps from their targets, from
``make top-clock-offsets``:

=====================  ==================  ==================
                       before the trim     after the trim
=====================  ==================  ==================
tile pins, SS          +29.6 to +40.8      +23.7 to +34.9
tile pins, FF          +8.3 to +16.5       +5.9 to +14.1
port registers, SS     -43.8 to +37.5      -9.8 to +6.7
port registers, FF     -36.4 to +9.7       -22.0 to -1.8
=====================  ==================  ==================

The flavour ECO's own timing went from -22.9 ps to +5.4 ps of setup, with
59 cells made faster on 7 paths and 2 made slower for hold. Its shift pass
found no miss.

What is still open
==================

Clock slew. The 19 registers belong to one port leaf,
``port_clock_0_leaf_1101``, a BUFx8 with 34 registers, in the super-low
flavour. Run top-f4 gave exactly the same 70.018 ps, so the flavour is not
the cause. The leaf is too small for its load: leaf sizing chose sizes for
arrival alone. Commit ``50e8d03`` bounds each size's register count. It
has not been built yet.

Shift hold. Sign-off reads:

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_csr.gear_ki[28]$_SDFF_PN1_
    ... u_sdft.g_bin[1].u_bin.magnitude[20]$_SDFF_PP0_/CLK   0.2384  (budget reference)
    ... input4113/Y (BUFx2) -> _27845_/Y (NAND2, with scan_mode) -> _28016_/Y (AO21)
    ... u_csr.gear_ki[28]$_SDFF_PN1_/CLK                     0.2893
    -0.0078   slack (VIOLATED)

The reset bypass (a NAND with ``scan_mode``) passes ``rst_n`` in shift
straight into the CSR registers, whose clock comes through the CSR clock
gate 51 ps after the register that the port budgets count from. The flow's
own shift session did not see it: with ``scan_en`` held at 1, OpenSTA
passes no clock edge through a clock gate whose test enable is held, so
those registers are untimed there. Commit ``50e8d03`` leaves ``scan_en``
free in that session. The path has three cells, and one flavour step on
each gives only a few ps, so a hold buffer will probably be needed.

The two loop-latency goals (R13) stay open as listed.

Project checks: scan shift of both levels (on the placed netlists, and
also run afterwards on the final databases), stage balance (spread
117.8 ps), fanout, SLVT share, utilization and the floorplan checks passed.
Flat timing failed as in run top-f4, with setup -26.0 ps at SS on paths from
the top into the tiles and hold +4.0 ps at FF:

    mode   corner      setup     hold  tile setup  tile hold  alone setup  alone hold
    func   slow        -26.0     25.5       -26.0       25.5          4.7        25.5
    func   fast        157.5      4.0       237.9        9.0        285.9         9.0

An OpenSTA session on the routed tile (``scripts/studies/derate_gap.tcl``),
timing each input port with and without the SDC's derates at SS, found that the derates take 22 to 38 ps
from the ``bc_phase`` inputs, 28 to 39 ps from ``bc_freq`` and 46 to 49 ps
from ``link_in``. The tile's views, written by ``write_timing_model``, carry
none of it, which accounts for the 31 ps between the top's sign-off
(+5.4 ps) and flat timing (-26.0 ps).

The make ended 198 minutes after it started, on 8 threads beside other jobs.
