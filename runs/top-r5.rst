..
   ==========================================================================
   top-r5.rst : top with the freeze gating, from the committed settings
   ==========================================================================

==============================================
top-r5: the committed top through placement
==============================================

The top of commit ``081992b``, which adds the freeze gating of the loop core
to run top-r4's RTL, was taken through ``make top-place`` with the committed
settings at 8 threads (18 minutes). The constraint gate passed in the flow's
mode and in functional mode, and ``scripts/check_top_floorplan.py`` passed.

Timed afterwards in functional mode at SS, with ideal clocks, WNS was
-69.7 ps and TNS -4,418 ps. The worst endpoints of each group:

===================================  ========  ========
group or endpoint                    top-r4    top-r5
===================================  ========  ========
T6 ``u_err_reduce.error_sum``        -72.9     -69.7
tile ``link_in`` (lane 7 to 8)       -54.7     -59.1
``u_eq_bank`` registers              +27.8     -52.9
power sums                           -40.2     -48.7
tile ``bc_freq`` (T8 to T9)          -58.7     -44.6
``u_pr_bank`` registers              +151.1    -19.5
T7 ``u_loop_filter.integrator``      -3.4      +12.7
``u_sdft.peak_bin``                  +33.8     +5.2
tile ``rst_n``                       +26.4     +1.7
===================================  ========  ========

The placed top has 33,036 cells of its own, 3,211 flops and 10.8% SLVT. The
limits are the same as in run top-r4, and the bank registers now show up
among them. T7, which the freeze gating touches, ends at +12.7 ps.
