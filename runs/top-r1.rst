..
   ==========================================================================
   top-r1.rst : first placement of the top
   ==========================================================================

==================================
top-r1: first top placement
==================================

The top was synthesized with ``DFT_BINS = 4`` (26,616 cells of its own),
floorplanned around the 16 tiles of run tile-r1 and both SRAMs, and placed
with timing-driven global placement at 6 threads (5 minutes 21 seconds). The
core came out at 281.2 x 421.7 um, 54.09% utilized, with 8.10 um horizontal
and 8.21 um vertical channels and margins of 9.45 um north and 9.99 um south.
Global routing of the placed database found no overflow on any layer, with
7.9% average use.

Setup at SS with placement parasitics and ideal clocks was WNS -441.6 ps and
TNS -61.8 ns. The worst paths were:

=====================================  ========  =================================
endpoint                               slack ps  cause
=====================================  ========  =================================
``u_pwr_monitor.power_sum``            -442      16-lane sum in one cycle
``u_dft_decim.sum_real``, ``imag``     -434      16-lane sum in one cycle
``u_err_reduce.error_sum`` (T6)        -361      16-lane sum in one cycle
``bc_freq`` into the tiles (T8)        -260      broadcast wire against the tile
=====================================  ========  =================================

Each sum gathers registers spread over the 420 um array and adds them in one
cycle. The power and DFT sums are outside the loop, so each got a stage of
four row-pair partial sums (the freeze latency became 1 sample and the model
follows). The setup repair at placement that the tile uses was not yet in the
top's flow, and synthesis mapped the sums to long carry chains. Both were
changed for the next run.

The flow's own mode also showed ``scan_mode`` through the reset bypass to the
tiles' ``rst_n`` at -471 ps. ``scan_mode`` is static, so this path does not
occur in either sign-off mode.
