..
   ==========================================================================
   latency.rst : loop latency of every lane, release 1.0
   ==========================================================================

==========================================
latency: loop latency of every lane
==========================================

The latency probes of the workload run (*Ixworth-CFR verification plan*,
section 2.4) ran on the RTL of release 1.0 (commit ``eda9bf2``) in Verilator
5.046, in the bench check of the top's sign-off on run top-f5 (output folder
``build/signoff/cfr_top_open``, bench PASS, 16 of 16 items). The tables below
are an excerpt of ``build/reports/latency.rst``, written from that run's
workload log by ``make latency-report LATENCY_SIGNOFF=build/signoff/cfr_top_open``.
The bench run of commit ``293d09b`` had given the same tables.

The loop latency of each lane over the seven probes is given in the
following table, in cycles from T0 to the phasor register.

==========  ==========  ========  =========  ======
lane        continuous  gapped    data path  bound
==========  ==========  ========  =========  ======
0           12          12 to 24  4          missed
1 to 15     11          11        4          met
==========  ==========  ========  =========  ======

The probes are listed in the following table. The invalid lines are counted
from the changed line.

=====  ====  ==========  ========================  ======  =============
probe  line  traffic     invalid lines             lane 0  lanes 1 to 15
=====  ====  ==========  ========================  ======  =============
0      2870  continuous  none                      12      11
1      3487  continuous  none                      12      11
2      4078  gapped      1-3                       12      11
3      4681  gapped      11                        13      11
4      5275  gapped      11-13                     15      11
5      5890  gapped      1-3,5-7,9-11,13-15,17-18  13      11
6      6472  gapped      11-22                     24      11
=====  ====  ==========  ========================  ======  =============

The run printed ``FIGURE data_path_latency_cycles 4``,
``FIGURE loop_latency_worst_cycles 24`` and
``FIGURE loop_latency_spread_cycles 12``, and the earlier phase-step figure
``loop_latency_cycles`` stayed at 11. Every lane matched the specification's
rule, so the run passed, and lane 0 was printed as a miss:

    LATENCY MISS lane 0: 12 to 24 cycles over 7 probes, against at most 22
    and constant; lane 0 follows the base phase, which steps only behind a
    valid sample

Lanes 1 to 15 meet the bound of 22 cycles, constant. Lane 0 does not. Its
phasor is the base phase ``P``, which takes a new ``F`` only in the NCO step
behind a valid sample, so its latency is 12 cycles plus the number of
invalid samples from the 11th after its own, and it has no bound while
``eq_valid`` stays low. The goals on ``bench_loop_latency_worst_cycles`` and
``bench_loop_latency_spread_cycles`` fail on these figures and are listed as
open in ``signoff/pending``.

Checks of the check
===================

The bench was rebuilt with one expectation wrong at a time, each run on
the workload vectors. Every one failed, as listed in the following table.

================================================  ==============================================================
change to the bench                               result
================================================  ==============================================================
lane 0 expected at 12 whatever the gaps           ``line 4681 lane 0: loop latency 13 cycles, the specification
                                                  gives 12``, BENCH FAIL
lanes 1 to 15 expected at 12                      ``line 2870 lane 1: loop latency 11 cycles, the specification
                                                  gives 12``, BENCH FAIL
loop latency constant 10                          ``line 2870 lane 0: loop latency 12 cycles, the specification
                                                  gives 11``, BENCH FAIL
data path 3 cycles                                ``line 2870 lane 0: data path 4 cycles, the specification
                                                  gives 3``, BENCH FAIL
================================================  ==============================================================

A copy of the RTL that registers ``F`` once more on its way into the tiles
was run with the vector comparison and the phase-step check switched off, so
that only the probes judged it. The bench measured 12 cycles on lane 1 and
failed (``line 2870 lane 1: loop latency 12 cycles, the specification gives
11``). The tests of ``scripts/latency_report.py`` show it failing on a
missing log, a failed run, an unread line, a probe short of a lane, and
figures or misses that disagree with the lane lines.

Not run: the gate-level runs, which repeat the longer workload run on both
netlists, since no netlist was built for this commit.
