..
   ==========================================================================
   tile-f2.rst : the tile of make signoff, from a clean checkout
   ==========================================================================

==============================================
tile-f2: the tile of one make signoff run
==============================================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran on a clean checkout
of commit ``65528b4`` with an empty ``build/`` folder. It built the tile
first, from synthesis to GDS and its views, one corner a session. The tile's
RTL is that of run tile-f1. The flow differs by one setting: repair no
longer clones gates, because a cloned gate had given a replicated flop a
17th load in run tile-f1.

``signoff run signoff/cfr_tile.toml --record`` ended SIGNOFF OPEN, 25 checks
passed and one open, as in run tile-f1::

    OPEN  slack        29 of 30 items passed
      fail output_setup/func/SS: -0.018316 ns (at least 0),
      u_freq_detector.error[10]$_SDFF_PN0_/QN to red_err[10];
      4 of 137 endpoints miss, by 0.02539 ns in all

The figures of both runs are given in the following table.

=================================  ==============  ==============
figure                             tile-f1         tile-f2
=================================  ==============  ==============
setup WNS, SS                      -17.7 ps        -18.3 ps (output)
hold WNS, FF                       +7.4 ps         +7.9 ps
cells (layout)                     19,362          19,375
cell area                          2,334.2 um2     2,336.2 um2
SLVT share                         28.7%           28.7%
power (bench workload, TT)         12.70 mW        12.74 mW
static IR drop                     0.32%           0.36%
router and DRC violations          0               0
most loads on a loop flop          17              16
=================================  ==============  ==============

The ``red_err[10]`` path runs from the error register's QN through a
placement buffer, an inverter (the scan flop has no Q) and the port buffer,
127 ps after the clock, against 110 ps that the 860 ps budget leaves. The
tile's own scan shift passed on its routed netlist.
