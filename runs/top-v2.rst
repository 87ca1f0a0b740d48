..
   ==========================================================================
   top-v2.rst : study build of the top with the fixes of 50e8d03
   ==========================================================================

==================================================================
top-v2: port leaves by register count and the shift-aware ECO
==================================================================

The top was built again from synthesis to GDS with the flow of commit
``50e8d03`` on the RTL of release 1.0 and the tile of run tile-f6
(``scripts/build_level.sh cfr_top NUM_CORES=6``, beside other jobs, not
from a clean checkout). Against run top-f5 it sizes every port leaf within a
register count for its size, reads the SDC between two reads of the
parasitics in the flavour ECO, and leaves ``scan_en`` free in the ECO's
shift pass, so that registers behind the clock gates are timed there.

Every port leaf came out a BUFx12f, since each has 32 to 35 registers. The
ECO's shift pass now saw the reset path that sign-off had failed in run
top-f5, and mended it with one cell:

    u_csr.gear_ki[28]$_SDFF_PN1_/D: hold +0.7 to +4.2 ps, slower: input4113

``signoff run signoff/cfr_top.toml --only slack,clocks`` on this build gave
the following figures against run top-f5.

===============================  ==============  ==============
item                             top-f5          top-v2
===============================  ==============  ==============
setup, SS                        +5.4 ps         +4.6 ps
hold, every mode, FF             -7.8 ps         +0.2 ps
clock slew, TT                   70.0 ps         pass
port-register skew               pass            pass
tile pins after the trim, SS     +23.7 to +34.9  +15.4 to +27.2
===============================  ==============  ==============

Both checks failed only on their pending rows, which no longer had a miss
to cover. Routing, DRC, LVS, power, the project checks and flat timing were
not run on this build. The next closing run, with the R15.1 RTL, has to
show these results from a clean checkout.
