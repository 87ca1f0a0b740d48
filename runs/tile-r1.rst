..
   ==========================================================================
   tile-r1.rst : first placement of the tile
   ==========================================================================

===================================
tile-r1: first tile placement
===================================

The tile went through synthesis, floorplan with scan flops and grid, and
timing-driven placement with setup repair before detailed placement
(``make tile-place``, 8 threads, 7 minutes). The flow's report after detailed
placement read::

    tns max -1597.76
    wns max -175.06

The worst paths by stage were:

=========================================================  =======  ========
path                                                       stage    slack ps
=========================================================  =======  ========
``bc_freq``, ``lane_id`` to ``u_phasor_gen.phase_index``   T9       -175
``link_in`` to ``u_freq_detector.difference``              T4       -51
``derotated`` register to register                         T1       -8
=========================================================  =======  ========

T9 took the 350 ps broadcast budget and then a 4 x 22 product of the lane
index and the frequency, plus a 22-bit add, into one register. T4 took the
150 ps link budget and then a 12 x 12 product and a subtraction. Neither is a
setting that the flow can repair, so both were moved in the RTL (run
tile-r2). The outline was 86.4 x 43.2 um with 60.2% utilization at the
floorplan and 66.5% after placement.
