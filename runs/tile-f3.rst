..
   ==========================================================================
   tile-f3.rst : the tile's output registers, and its first sign-off pass
   ==========================================================================

==================================================
tile-f3: output registers and the tile's sign-off
==================================================

``scripts/build_level.sh cfr_tile NUM_CORES=6`` built the tile of commit
``0047f87`` from synthesis to GDS and its views in 30 minutes. The RTL is
that of run tile-f2, and synthesis gave the same netlist (17,563 cells) and
outline. ``signoff run signoff/cfr_tile.toml`` then ended SIGNOFF PASS, 28
checks passed, and ``make tile-shift`` passed on both chains.

In run tile-f2 the ``red_err[10]`` register stood 34 um from its pin, where
global placement had put it, and its path ran through an x1 LVT scan flop, a
placement buffer, the inverter after the flop's QN and the port buffer: 125
ps from the clock pin to the port. Even the ``red_`` registers that stood at
their pins had only 1 to 4 ps left, because the x1 flop's clock to QN took
about 67 ps of the 110 ps that the 860 ps budget leaves. The ``out_data`` and
``link_out`` misses (-4.9 and -0.8 ps) lay on long nets from cloned registers
in the middle of the tile, which global routing read up to 29 ps faster than
extraction.

A tile step after the register cloning (``flow/cfr_tile/port_registers.tcl``)
now gives the register behind every output the SLVT flop of the same size,
which the resizer cannot do because ``SDF*`` are dont_use. A register that
drives only its port is moved with its inverter beside the pin, and the port
buffer and any placement buffer on that path are removed, so that the
inverter drives the port. This took 53 ``red_`` registers to the west edge
(``red_err[10]`` by 32.9 um) and removed 54 buffers. Once the tree is built,
the flow repairs the outputs to budgets 10 ps tighter, and 25 ps tighter on
``out_`` and ``link_out``. Sign-off reads the unchanged budgets. An RTL
variant that held the ``red_`` registers inverted was tried and dropped,
because its synthesis grew by 52 um2 and the derived outline by two rows,
to a die of 3,779 um2 against the goal of 3,725 um2.

The sign-off item of the worst output, and the ``red_err[10]`` path from an
OpenSTA session on sign-off's database and SS parasitics in func mode::

    pass output_setup/func/SS : 0.015134 ns (at least 0), u_freq_detector.error[8]$_SDFF_PN0_/QN to red_err[8]

    141.1  u_freq_detector.error[10]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_SL)
    193.0  u_freq_detector.error[10]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_SL)
    227.0  _17569_/Y (INVx1_ASAP7_75t_SL)
    227.9  red_err[10] (out), required 246.1, slack 18.2

The worst output of each class at SS, read the same way on each run's
sign-off database and parasitics, is given in the following table, in ps.

==================  ==========  ==========
outputs             tile-f2     tile-f3
==================  ==========  ==========
``red_err``         -18.3       +15.1
``red_z4``          -1.4        +18.6
``red_power``       +1.4        +18.6
``red_valid``       +0.9        +20.3
``out_data``        -4.9        +23.2
``out_valid``       +13.4       +46.1
``link_out``        -0.8        +20.1
``link_out_valid``  +8.0        +23.9
==================  ==========  ==========

The figures of both runs are given in the following table.

=================================  ==============  ==============
figure                             tile-f2         tile-f3
=================================  ==============  ==============
verdict                            SIGNOFF OPEN    SIGNOFF PASS
setup WNS, SS                      -18.3 ps        +4.7 ps
output setup WNS, SS               -18.3 ps        +15.1 ps
register setup WNS, SS             +7.8 ps         +4.7 ps
hold WNS, FF                       +7.9 ps         +9.0 ps
hold WNS, SS                       +28.9 ps        +25.5 ps
mean clock arrival, SS             127.4 ps        126.0 ps
mean clock arrival, FF             74.3 ps         73.5 ps
cells (layout)                     19,375          19,344
cell area                          2,336.2 um2     2,333.0 um2
utilization (cells, no taps)       69.90%          69.81%
SLVT share                         28.7%           29.4%
power (bench workload, TT)         12.74 mW        12.74 mW
static IR drop                     0.36%           0.32%
router and DRC violations          0               0
=================================  ==============  ==============

The tile's slow view gives a ``max_clock_tree_path`` of 125.4 ps (rise) and
132.6 ps (fall), and its fast view 75.5 and 77.7 ps. The register setup WNS
(``square_q`` to ``fourth_power`` in the T3 stage) fell by 3.1 ps, and the
utilization after routing stands 0.19 points under the 70% limit, so either
can be lost to a small change. The flat timing and the stage-slack checks
were not run, because this run built no top.
