..
   ==========================================================================
   top-r4.rst : top synthesized with ABC's area script
   ==========================================================================

==========================================
top-r4: ABC's area script at the top
==========================================

The top was synthesized with ``ABC_AREA = 1``, which selects ABC's area
script, which maps for delay in this flow. Synthesis gave 27,369 cells and
4,063 um2, slightly less area than the speed script's 27,147 cells and
4,143 um2. Placement, with setup repair before detailed placement, ended its
repair log on::

    final | 9 | 594 | 39 | 9 | 123 | +0.0% | -128.327 | -16634.4 | ... | g_tile\[8\].u_tile/scan_en

That figure is from the flow's own mode, in which ``scan_en`` is free. Timed
afterwards in functional mode at SS, with ideal clocks, WNS was -72.9 ps and
TNS -2,628 ps, against -280.0 ps and about -20 ns in run top-r3:

===================================  ========  ========
group or endpoint                    top-r3    top-r4
===================================  ========  ========
T6 ``u_err_reduce.error_sum``        -280.0    -72.9
tile ``bc_freq`` (T8 to T9)          -69.9     -58.7
tile ``link_in`` (lane 7 to 8)       -51.1     -54.7
power sums                           -93.9     -40.2
T7 ``u_loop_filter.integrator``      -45.0     -3.4
tile ``bc_phase``                    -24.3     -8.0
``u_sdft.peak_bin``                  -112.2    +33.8
DFT partial sums                     -99.0     +23.2
tile ``rst_n``                       -17.2     +26.4
``eq_`` inputs to E0                 -20.9     +108.3
``fb_freq``, ``pr_data`` outputs     +103.1    +56.4, +231.9
===================================  ========  ========

The placed top has 33,235 cells of its own, 3,210 flops, and 11.9% SLVT. The
constraint gate passed in the flow's mode and in functional mode. In shift
mode it reported the registers behind the clock gates as unconstrained,
because OpenSTA passes no edge through an ICG whose test enable is held at 1.
The gate now reads the top in the flow's and functional modes only, and the
shift constraints are judged by ``signoff --early``, which times them.

Remaining: T6 at -72.9 ps (the tiles' 165 ps clock-to-output and about 300 um
of wire from the corner lanes), the broadcast into tile 15 at the north end of
the east column (for the replicated broadcast registers), and the lane 7 to 8
link across the south margin (-54.7 ps), which the tile's 150 ps link budget
does not cover.
