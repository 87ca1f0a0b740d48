..
   ==========================================================================
   top-r3.rst : top with scan_mode held off in the flow's timing
   ==========================================================================

==================================================
top-r3: repair on the functional paths
==================================================

Run top-r2 was repeated with ``scan_mode`` held at 0 in the flow's own
constraints. The flow configuration also set ``ABC_CLOCK_PERIOD_IN_PS`` to
600, but the synthesis log shows the same 27,147 cells and 4,143 um2 as
before. ORFS passes ABC the period read from the SDC, and its speed script
ignores the delay target, so that setting had no effect and was taken out
again.

The setup repair before detailed placement now worked on functional paths.
Its log ended::

    final | 2 | 682 | 24 | 6 | 6 | +0.0% | -267.127 | -20045.0 | ... | u_err_reduce.error_sum\[18\]

Timed afterwards in functional mode at SS, with ideal clocks, before and
after:

===================================  ========  ========
group or endpoint                    top-r2    top-r3
===================================  ========  ========
T6 ``u_err_reduce.error_sum``        -402.7    -280.0
``u_sdft.peak_bin``                  -150.0    -112.2
DFT partial sums                     -119.8    -99.0
power partial sums                   -228.5    -93.9
tile ``bc_freq`` (T8 to T9)          -70.6     -69.9
tile ``link_in`` (lane 7 to 8)       -51.4     -51.1
T7 ``u_loop_filter.integrator``      -46.8     -45.0
``u_burst_ctx.entry_valid``          n/a       -27.8
tile ``bc_phase``                    -24.2     -24.3
``eq_`` inputs to E0                 +67.7     -20.9
tile ``rst_n``                       +86.3     -17.2
===================================  ========  ========

The T6 error sum remains the limit. Its path is the tile's clock-to-output of
165 ps, about 150 ps of wire from the far rows, and a 16-input sum that
synthesis maps to slow XNOR pairs and a final ripple chain. The broadcast into
tile 8, at the south end of the east column, is the next limit, and is what
the replication of the broadcast registers is for.
