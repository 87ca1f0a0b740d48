..
   ==========================================================================
   top-f0.rst : the top with the one-stage error sum, to GDS and sign-off
   ==========================================================================

=========================================================
top-f0: the one-stage error sum through sign-off
=========================================================

``scripts/build_level.sh cfr_top`` built the top of commit ``5df3c0c`` on
the views of run tile-f1, at 8 threads in about 70 minutes. Replication and
the scan stitch ran after global placement, the tile clock pins were driven
early by ``tile_clocks.tcl`` after the tree, and detailed routing ended with
no violation. The layout has 35,179 cells of the top's own (15.5% SLVT) and
3,345 flops.

The flow's repair at global routing stopped at -353.9 ps on the T6 sum, and
``signoff run signoff/cfr_top.toml`` read the final layout at:

    fail setup/func/SS: -0.38195 ns (at least 0),
      g_tile[8].u_tile/red_err[1] to u_err_reduce.error_sum[10]$_SDFF_PN0_/D;
      158 of 8817 endpoints miss, by 9.416 ns in all

The sum adds 16 lanes from tiles up to 200 um away in one cycle, and its
nets run on M2 and M3 once routed. The placed estimate (-15.8 ps in run
top-t2) hid most of this. Equivalence of the cloned netlist, the RTL check,
gate-level simulation, bench, coverage, mutants, LVS by trace, routing,
placement and DRC (no judged violation over 250 sampled windows) passed.
Power on the bench workload was 228.3 mW, the tiles counted at 12.7 mW each. Clock skew at the port registers (110 ps at the pr bank),
slew, static IR drop (6.8% with the straps as sources) and the unlisted
register-port crossings failed or stayed open. The project checks read a
stage spread of 455.5 ps (T6 against T0).

This run decided the RTL change of the next one: the error sum is
registered in two stages, and the loop latency becomes 11 (review finding
R16).
