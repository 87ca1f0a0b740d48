..
   ==========================================================================
   top-v1.rst : study of the port-band trim on the routed database of top-f3
   ==========================================================================

=========================================================
top-v1: port bands trimmed by cell flavour, after routing
=========================================================

A study on a copy of the routed database of run top-f3 (``5_route.odb``),
with the tile of run tile-f4, before the stage went into the flow as
``make top-clock-trim`` (``flow/cfr_top/clock_trim.tcl``, commit
``f370542``). No cell moved and no wire changed: only the masters of the
port distribution's buffers were swapped between the low, regular and
super-low threshold flavours, which share one footprint and one set of pin
shapes in the kit's LEF (only the implant layer of the obstruction
differs).

Cause
=====

On the routed database the port bands stood 21 to 41 ps off the register
mean at SS, where global-route parasitics had them within 9 ps. Read from
sign-off's SS parasitics of top-f3, the 120 um feed net
``port_clock_0_feed_1_clk`` has 10.5 fF and 2,368 ohm; the platform's layer
values give about 20.6 fF and 2,316 ohm for the same length on M5. The
estimate does not see the double spacing of the distribution's nets, so it
reads them about twice as loaded as they are, and the bands with the longest
nets (the west band, 545 registers along the whole west edge) come out
earliest. On placement parasitics of the routed database the register mean
reads 546.9 ps against 417.5 ps extracted.

Result
======

Offsets in ps, from the stage's own extraction of the routed database
(``extract_parasitics`` with the platform's rules, one corner a session).

=====================================  ================  ================
                                       before the trim   after the trim
=====================================  ================  ================
band 0 (west, 545 registers), SS       -41.3             -0.1
band 1 (257 registers), SS             +21.3             +0.8
band 2 (256 registers), SS             -23.3             -0.6
port registers, SS                     -51.1 to +28.8    -9.7 to +10.8
port registers, FF                     -41.6 to +5.5     -25.5 to +0.8
tile pins, SS                          +22.8 to +37.1    +13.0 to +27.4
tile pins, FF                          +3.7 to +14.7     -0.2 to +10.8
=====================================  ================  ================

The stage made 9 stage swaps over the three bands and changed the flavour
of 12 of the 32 leaves; the distribution ended with 22 regular, 51 low and
5 super-low cells. It took 2 min 26 s on 4 threads. The tile pins were not
trimmed: the register mean rose by 9.7 ps with the bands, which moved them
nearer their target.

Timing read by the project's own STA session on the same parasitics
(``report_checks``, not sign-off):

- hold at FF: -11.4 ps on 7 endpoints, ``e0_data`` to ``e1_data`` (was
  -28.4 ps at sign-off of top-f3). The path has 103 ps of clock skew at FF:
  ``e0_data[480]`` at 227.6 ps on the west band, ``e1_data[480]`` at
  330.3 ps on the register tree. Its data cells are already the slowest
  flavour but one, so a flavour swap cannot mend it;
- setup at SS: -13.2 ps on 3 endpoints, ``u_nco.phase[19]_rep1`` into the
  ``bc_phase[19]`` input of tiles 8 and 9 through three regular-flavour
  ``BUFx16f`` repeaters (47.7, 107.2 and 138.8 ps), and
  ``u_pwr_monitor.group_sum[2][13]`` (-10.1 ps).

Not run: the final stage and sign-off on this database. The figures of the
full flow with the stage in place are those of run top-f4.
