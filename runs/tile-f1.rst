..
   ==========================================================================
   tile-f1.rst : the tile to GDS with clones and scan, and its sign-off
   ==========================================================================

===================================================
tile-f1: the tile to GDS and its whole sign-off run
===================================================

``scripts/build_level.sh cfr_tile`` built the tile of commit ``5df3c0c``
from synthesis to GDS at 8 threads in about 22 minutes, then wrote its views
one corner a session. After global placement the replication stage cloned
171 loop registers into 541 clones (15 loads at most), and the scan stitch
made two chains of 457 and 456 flops. Detailed routing ended with no
violation.

``signoff run signoff/cfr_tile.toml --record`` then ran every check:
SIGNOFF OPEN, 25 checks passed and one open. The open one is setup on the
``red_err[10]`` output:

    OPEN  slack        29 of 30 items passed
      fail output_setup/func/SS: -0.017675 ns (at least 0),
      u_freq_detector.error[10]$_SDFF_PN0_/QN to red_err[10];
      5 of 137 endpoints miss, by 0.02239 ns in all

The figures of the run are in ``runs/signoff.csv``.

=================================  ==============  ==============
figure                             tile-r2         tile-f1
=================================  ==============  ==============
stage                              placement       sign-off
setup WNS, SS                      -5.75 ps        -17.7 ps (output)
hold WNS, FF                       +11.6 ps        +7.4 ps
cells (layout)                     18,229          19,362
flops (layout)                     372             947
SLVT share                         26.6%           28.7%
utilization (cells, taps)          60.0%           70.3%
insertion delay, SS                not built       125.4 ps
clock skew                         not built       7.8 ps
power (bench workload, TT)         not run         12.70 mW
static IR drop                     not run         0.32%
DRC violations (judged)            not run         0
=================================  ==============  ==============

The miss is on the budget of 860 ps that ``red_*`` took this session, so
that the top's single-cycle T6 sum could meet. A scripted ECO (setup repair
on the routed database with incremental routing) was tried in scratch: at
global-routing parasitics it read the path at -19.9 ps and could not repair
it, so it was dropped. With the T6 sum split into two stages at the top
(the next RTL change), the output budget can go back toward
800 ps, which the tile met in run tile-r2.

The first whole run (without ``--record``) also failed ``sdc`` because the
``link_out`` range in ``signoff/cfr_tile.toml`` still said 0.85 ns while
the SDC gave 0.845 ns, and failed every check that had a pending row left
over from before routing. Both were corrected before the recorded run.
