..
   ==========================================================================
   top-r2.rst : top with pipelined side sums and setup repair at placement
   ==========================================================================

=========================================================
top-r2: pipelined power and DFT sums, repair at placement
=========================================================

After run top-r1 the lane power and DFT input sums each got a stage of four
row-pair partial sums, the top's flow got the tile's setup repair before
detailed placement, and the tiles of run tile-r2 replaced those of tile-r1.
The top's own logic synthesized to 27,129 cells (3,210 flops), 16.5% SLVT.

The repair ran in the flow's own mode, and its log ended on a path that no
sign-off mode has::

    final |  0 | 332 | 14 | 6 | 0 | +0.0% | -417.318 | ... | g_tile\[8\].u_tile/rst_n
    [WARNING RSZ-0062] Unable to repair all setup violations.

The path ran from the free ``scan_mode`` port through the reset bypass to
every tile's ``rst_n``. ``scan_mode`` is static, so the flow's constraints now
hold it at 0, as functional mode does.

Timed afterwards in functional mode at SS, with ideal clocks:

===================================  ========
group or endpoint                    slack ps
===================================  ========
T6 ``u_err_reduce.error_sum``        -402.7
power partial sums                   -228.5
``u_sdft.peak_bin``                  -150.0
DFT partial sums                     -119.8
tile ``bc_freq`` (T8 to T9)          -70.6
tile ``link_in`` (lane 7 to 8)       -51.4
T7 ``u_loop_filter.integrator``      -46.8
tile ``bc_phase``                    -24.2
``fb_freq``, ``pr_data`` outputs     +120.2, +263.0
``eq_`` inputs to E0                 +67.7
===================================  ========

WNS was -402.7 ps and TNS -15,967 ps. The T6 path shows the cause. After the
tile's 165 ps clock-to-output it runs through three levels of RVT XNOR pairs
of about 100 ps each, and then a ripple chain of MAJ cells. ABC had mapped the
cone against its delay target of 1000 ps, which ignores the clock-to-output,
the wires, the setup time and the uncertainty. The next run gives ABC 600 ps.
