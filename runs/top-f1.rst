..
   ==========================================================================
   top-f1.rst : the top with the two-stage error sum, to GDS and sign-off
   ==========================================================================

=========================================================
top-f1: the two-stage error sum through sign-off
=========================================================

The top with the RTL of commit ``8fc5883`` and the flow of commit ``5df3c0c`` (T6a row-pair partial sums, T6b total, loop
latency 11) was built on the views of run tile-f1 with the flow of run
top-f0, at 6 to 12 threads. Detailed routing was killed once by the kernel's
out-of-memory handler (24 GB) while a sign-off run and flat timing shared the
machine, and was run again from the global-routing database alone. The
layout has 34,445 cells of the top's own (13.4% SLVT) and 3,417 flops, with
132 register clones and 12 stitched chains.

=================================  ==============  ==============
figure                             top-f0          top-f1
=================================  ==============  ==============
setup WNS, global routing (flow)   -353.9 ps       -142.5 ps
setup WNS, sign-off, SS            -382.0 ps       -56.5 ps
worst setup endpoint               T6 sum          T6a sum
failing setup endpoints, SS        158             127    
hold WNS, sign-off, FF             -17.1 ps        -13.8 ps
cells (top's own)                  35,179          34,445
=================================  ==============  ==============

``signoff run signoff/cfr_top.toml --record`` on this layout passed, among
others, design, structure, size, parasitics, corners, grid, LVS by trace,
coverage, routing, power, mutants and the register-port crossings. It
failed the RTL comparison and the equivalence check on one macro input
(``u_dft_decim.u_window_ram.u_ram/clk``) and the gate-level ``registers``
run (a wrong peak bin read from STATUS): ``post_cts.tcl`` had hung the window
SRAM's clock pin on a leaf of the sdft rotation bank's gated clock. The
script now accepts only leaves fed through buffers from the SRAM's own clock
net; the top has not been rebuilt with it.

The worst setup paths are the T6a partial sums (-56.5 ps at SS, 127
endpoints, 3.0 ns in all), whose adders sit between tiles up to 100 um apart
on routed M2 and M3, and the tiles' ``scan_out`` paths to the north-edge
ports (-90.7 ps against half the functional period). Hold misses by 13.8 ps
at FF on 58 scan serial inputs and tile inputs. Static drop with bumps on a
50 um grid is 6.3% on VDD and 5.8% on VSS.

The project checks on runs tile-f1 and top-f1: stage balance passed with a
spread of 187.3 ps (T4 -110.9 ps to T0 +76.5 ps, flat timing of both levels);
SLVT passed (whole design 27.2%); utilization and channels passed (top 54.5%
final); the fanout check found one tile clone with 17 loads; the scan shift
through all 44 chains of the placed top (18,569 flops) passed.

Flat timing of both levels failed: setup -110.9 ps at SS on the link
inside the tiles, hold -25.6 ps at FF inside the tiles, and 196 ps of clock
skew across the levels.

The sign-off run ended SIGNOFF FAIL. Its DRC check (41 minutes) passed,
and its figures are the ``cfr_top`` rows of ``runs/signoff.csv``. Its
setup figure there (-90.7 ps) is the worst of all path groups, the
``scan_out`` ports included. The report also shows two causes that this
record had not named. Of the 47 pins over the slew limit at SS, 33
(1.2 to 1.6 ns) are the loads of one net, a NAND2x1 that gates a signal
with ``scan_mode``. The flow holds ``scan_mode`` at 0, so that net is
constant there and repair left it alone. The other 14 are up to 352 ps,
mostly on NCO register inputs. Tile 9's clock pin shared a leaf with three other tiles, with 300 ps
of slew, and reached the tile 50 ps later than tile 10's own driver did,
which adds to the ``scan_out`` miss.
