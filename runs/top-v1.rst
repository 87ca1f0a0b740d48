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

Flavour ECO
===========

The second step of the stage (``flow/cfr_top/vt_eco.tcl``) ran on the
trimmed database with the same parasitics at both corners. It made 30
cells one flavour faster on three setup paths (the three ``BUFx16f``
repeaters and the inverter of ``u_nco.phase[19]_rep1`` among them) and 20
cells slower on hold paths (eleven ``e0_data`` registers, seven data
buffers, one port leaf and one ``e1_data`` register made faster), in
52 s. The project's timing went from setup -13.2 ps and hold -11.4 ps to
+4.2 ps and +3.4 ps.

Sign-off on the study database
==============================

The ORFS final stage (``do-finish do-gds``, 4 min 44 s) then ran on the
database, and ``signoff run signoff/cfr_top.toml --only`` judged it, with
the constraints of commit ``ce54a39`` (``scan_in`` without a functional
budget) for the second run:

==========================  ==============  ==============  ==============
item                        top-f3          top-v1          source
==========================  ==============  ==============  ==============
setup, func, SS             -15.8 ps        +4.2 ps         ``--only sdc,slack,constrained,crossings``
hold, func, FF              -28.4 ps        +3.4 ps         same
port-register skew, SS      56.1 ps         38.7 ps         ``--only timing``
clock slew, TT              243.0 ps        243.0 ps        same
data slew over 320 ps, SS   5 pins          5 pins          same
crossings                   32 unlisted     pass            ``--only sdc,slack,constrained,crossings``
==========================  ==============  ==============  ==============

``make check-flat-timing`` on the same database (with the tile of run
tile-f4) read flat setup at SS of -31.9 ps, against -49.3 ps on top-f3,
with T4 at -31.9 ps (``wrap_z[8]`` into tile 0's ``forward_t4``) and T9 at
-16.7 ps (``u_nco.freq[4]_rep1`` into tile 9's phasor generator). Flat hold
at FF was +3.4 ps. Both paths pass at the top against the tile's timing
views, so the views read these top-to-tile paths about 30 ps better than
flat timing does. The cause was not found in this run.

The clock slew and the data slews are those of the top-f3 layout, which
has the small port leaves, the register on an upper tree net and a slew
margin of 10. Their fixes are in the flow of run top-f4. The checks that
were not named with ``--only`` were not run on this database.
