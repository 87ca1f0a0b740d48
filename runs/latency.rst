..
   ==========================================================================
   latency.rst : loop latency of every lane, after the R13 fix
   ==========================================================================

==========================================
latency: loop latency of every lane
==========================================

The latency probes of the workload run (*Ixworth-CFR verification plan*,
section 2.4) ran on the RTL of commit ``6201da0``, which carries the lane
phase ``P + (k + 1) * F`` of review finding R13, in Verilator 5.046. The
tables below are an excerpt of ``build/reports/latency.rst``, written by
``make latency-report`` on that commit (bench PASS). The bench check of
signoff run ``r13_top`` on the same commit gave the same figures (bench
PASS, 16 of 16 items). No layout has been built with this RTL.

The loop latency of each lane over the seven probes is given in the
following table, in cycles from T0 to the phasor register.

==========  ==========  ======  =========  =====
lane        continuous  gapped  data path  bound
==========  ==========  ======  =========  =====
0 to 15     11          11      4          met
==========  ==========  ======  =========  =====

The probes are listed in the following table. The invalid lines are counted
from the changed line, up to the last line on which a lane showed its
correction.

=====  ====  ==========  ==================  ======  =============
probe  line  traffic     invalid lines       lane 0  lanes 1 to 15
=====  ====  ==========  ==================  ======  =============
0      2870  continuous  none                11      11
1      3487  continuous  none                11      11
2      4078  gapped      1-3                 11      11
3      4681  gapped      11                  11      11
4      5275  gapped      11-13               11      11
5      5890  gapped      1-3,5-7,9-11,13-15  11      11
6      6472  gapped      11-16               11      11
=====  ====  ==========  ==================  ======  =============

The run printed ``FIGURE data_path_latency_cycles 4``,
``FIGURE loop_latency_worst_cycles 11`` and
``FIGURE loop_latency_spread_cycles 0``, and no miss. The phase steps of the
same run changed ``pr_data`` on lines 1476 and 1487, 1756 and 1767, and 2036
and 2047, so ``FIGURE loop_latency_cycles`` is 11. Every lane meets the
bound of 22 cycles, constant, and the goals on
``bench_loop_latency_worst_cycles`` and ``bench_loop_latency_spread_cycles``
pass in signoff run ``r13_top``.

Checks of the check
===================

Copies of the bench and the RTL were built with one change at a time, each
run on the vectors of commit ``6201da0``. Every one failed, as listed in the
following table.

================================================  ==============================================================
change                                            result
================================================  ==============================================================
every lane expected at 12                         ``line 2870 lane 0: loop latency 11 cycles, the specification
                                                  gives 12``, BENCH FAIL
data path 3 cycles                                ``line 2870 lane 0: data path 4 cycles, the specification
                                                  gives 3``, BENCH FAIL
T9 of commit ``15bfd71`` (lane phase              ``line 2870 lane 0: loop latency 12 cycles, the specification
``P + k * F``), with the vector comparison and    gives 11``, BENCH FAIL
the phase-step check switched off
the same T9 in run ``freq_step``, with the        ``freq steps: line 188 lane 1 pol 0 turns 6.140 degrees,
vector comparison switched off                    expected 0.000 within 1.825``, BENCH FAIL
================================================  ==============================================================

Not run: the gate-level runs, which repeat the longer workload run on both
netlists, since no netlist was built for this commit.
