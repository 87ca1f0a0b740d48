..
   ==========================================================================
   top-f12.rst : the closing run of 31b26e3, and the routed ECO study top-v6
   ==========================================================================

=====================================================
tile-f13 and top-f12: ``make signoff`` of ``31b26e3``
=====================================================

A clean checkout of commit ``31b26e3`` ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record`` with an empty ``build/`` folder, from 01:42 to
05:14 (UTC, 3 h 32 min), and ended with make's exit status 2 (the project
checks). Beside it ran no other closing run, only study sessions that read
its databases or worked on copies of them, with 2 to 8 threads; the one
that routed had the kernel's highest kill priority. Against top-f11
(``7d29afa``) its inputs add:

* ``reset_clock.tcl`` (``5f3d778``): the core reset synchronizer's second
  stage is clocked early, from the ungated tree within 60 um;
* the routed ECO's retry on DRT-1231 (``538e6a7``) and its keeping of the
  stronger buffers that repair chose (``2f81760``);
* ``31b26e3``: ``u_csr.dft_pol`` is cloned like the other broadcast
  registers, and the routed ECO delays the reset bypass until shift-mode
  hold from the reset ports has 20 ps.

The tile's inputs are those of tile-f12.

Results
=======

The verdicts are:

    tile-f13   SIGNOFF PASS cfr_tile: 27 passed (setup +0.4 ps, hold +9.7 ps)
    top-f12    SIGNOFF OPEN cfr_top (not signed off): 27 passed; open: slack, electrical

The top's sign-off passed clocks (16 items), levels, goals, placement,
design, structure, bench, crossings, coverage, parasitics, corners,
equivalence, grid, macros, gate simulation, power, rtl, constraints,
exceptions, sdc, LVS, mutants, IR, routing and DRC.

===========================  ==============================  ==============================
item                         top-f11 (``7d29afa``)           top-f12 (``31b26e3``)
===========================  ==============================  ==============================
setup, func, SS              -71.0 ps, 18 endpoints (reset)  -6.3 ps, 3 endpoints, -9.7 ps
                                                             in all: ``wrap_z[1]`` to
                                                             ``link_in[1]`` of tile 0
                                                             (-6.3), ``u_nco.freq[16]_rep1``
                                                             to ``bc_freq[16]`` of tiles 8
                                                             (-3.0) and 9 (-0.5)
hold, func, FF               +3.6 ps                         -4.5 ps, 4 endpoints, -13.5 ps
                                                             in all: ``u_eq_bank.e0_data``
                                                             to ``e1_data`` bits 118, 113,
                                                             126, 123
hold, shift, FF              -19.2 ps (``rst_n`` to          -4.5 ps, 5 endpoints: the four
                             ``u_csr.acknowledge``)          above and ``rst_n`` to
                                                             ``u_csr.acknowledge`` (-4.3)
data slew, SS (limit 320)    4 pins, worst 331.6 ps          5 pins, worst 438.8 ps at
                                                             ``bc_freq[11]`` of tile 8
                                                             (434.9 ps at tile 9)
die area                     119,123.5 um2                   119,123 um2 (goal at most
                                                             120,300)
cell area                    4,853.6 um2                     4,851.3 um2
power                        237.3 mW                        237.4 mW (tiles 13.11 mW each)
bench goals                  loop latency 11, spread 0       loop latency 11, spread 0
===========================  ==============================  ==============================

The flow's own figures are given in the following table, from the logs of
the stages named.

===========================================  ====================  ==========================
item                                         top-f11               top-f12
===========================================  ====================  ==========================
setup at global routing, after repair (ps)   -120.9 (``rst_n`` of  -39.7 (``scan_in[0]`` of
                                             tile 8)               tile 9, a shift budget
                                                                   that the flow keeps at
                                                                   1 GHz)
hold buffers at global routing               1,815                 406
reset synchronizer's clock (CTS, ps)         n/a                   484.0 to 365.6 (target
                                                                   334.0), FLW-0957
``dft_pol`` clones                           none                  3; loads 2 (original), 4,
                                                                   4 and 8
detailed routing                             41 min 55 s, 24.8 GB  38 min 38 s, 24.7 GB
tile pins after trim, SS (ps from target)    +21.2..+32.0          +15.1..+25.4 (before trim
                                                                   +21.7..+32.0)
tile pins after trim, FF (ps from target)    +4.0..+11.6           +3.4..+12.3
port registers after trim, SS (ps)           -9.5..+10.5           -13.3..+10.1
setup after flavour ECO, flow (ps)           -71.0                 -29.1
hold after flavour ECO, flow / shift (ps)    +3.6 / -13.5          -4.5 / -4.5
routed ECO                                   route stopped on      14 cells, routed clean,
                                             DRT-1231, database    then discarded (below)
                                             kept
===========================================  ====================  ==========================

The flow's setup after the flavour ECO, read on the same database and
parasitics in a study session, misses on four endpoints: ``scan_in[1]`` of
tile 7 (-29.1 ps, from ``scan_in[15]``), which the flow times with the shift
budget at the functional period and sign-off does not, then the three that
sign-off shows. The reset paths and ``bc_dft_pol`` no longer appear.

The project checks of the same ``make signoff`` gave:

======================  ==========================================================
check                   top-f12 (``make signoff`` of ``31b26e3``)
======================  ==========================================================
scan shift              PASS, 2 chains in the tile, 44 at the top
stage balance           FAIL, T9 and T0 differ by 268.7 ps (func); T9 -23.4 ps
                        (``u_nco.freq[16]_rep1`` into ``phase_high[8]`` of tile
                        8), T4 -10.2 ps (tile 7 into ``backward_t4`` of tile 8),
                        T0 +245.4 ps (``u_eq_bank.e1_valid`` into tile 15)
fanout, SLVT share      PASS
utilization, channels   PASS at both levels
flat timing             FAIL, setup -23.4 ps at SS (func, the T9 path above);
                        hold -4.5 ps at FF (func) and -5.2 ps (shift)
bench figures           PASS
======================  ==========================================================

The reset no longer limits any stage: T5 reads +30.2 ps (-68.4 ps in
top-f11). With the reset paths met, T0's worst path is now a data path
with 245.4 ps to spare, so the spread stays over 200 ps even where T9 and
T4 reach zero. Flat timing reads the T9 path 23.8 ps worse than the tile
alone (0.4 ps) and 20.4 ps worse than the top's sign-off reads it through
the tile's view (-3.0 ps): the view's setup checks hold for the edge of
the tile's own input driver, and the top delivers the ``bc_freq`` bits to
tiles 8 and 9 with edges of 435 to 439 ps at SS (the electrical item).

The top's picture ``runs/cfr_top_final.png`` is this run's ``6_final.png``,
scaled to 500 pixels wide with 256 colours (ImageMagick ``convert -resize
500x -colors 256``).

The routed ECO
==============

Two faults of ``route_eco.tcl`` left top-f12 without its routed ECO:

1. The shift-mode reset repair stopped at once with "list element in braces
   followed by ']'", caught by the stage and reported as FLW-0959. The stage
   called ``set_false_path`` inside a procedure, where OpenSTA's
   ``sdc_file_line`` reads the caller's frames and failed on one of them
   (study session: the Tcl stack ends in ``sdc_file_line``). Commit
   ``c6213be`` changes the constraints at the script's own level.
2. The stage's ``detailed_route`` ran in ``tee -variable``, with the
   command in braces. ``tee`` runs the words as given, so the report path
   kept the literal text ``$::env(REPORTS_DIR)``. The route completed with
   0 violations after 6 passes (1,143 violations after the first), and then stopped on ODB-0269 (unable to open
   that report), and the stage kept the database of the flavour ECO
   (FLW-0998). Commit ``1ad4170`` builds the command as a list; a test in
   ``openroad`` showed that a list is substituted and a braced word is not.

So the slews, the func hold of ``e1_data`` and the shift hold from
``rst_n`` in the table are those of the flavour ECO's database.

Study top-v6: the routed ECO of ``1ad4170`` on top-f12's database
=================================================================

After top-f12's ``make signoff`` ended, the routed ECO of ``1ad4170`` ran on
a copy of top-f12's database before that stage (the flavour ECO's
``5_route.odb`` with the trim's parasitics), with 8 threads, in a flow
variant of its own. Only ``route_eco.tcl`` differs between ``31b26e3`` and
``1ad4170``, so this is the stage that a ``make signoff`` of ``1ad4170``
would run on the same database, except for the thread count of the
route. ORFS's ``do-finish`` and ``do-gds`` followed, and ``signoff run
signoff/cfr_top.toml`` of a checkout of ``1ad4170`` read the result, with
the tile of tile-f13, without ``--record``. It is a study, not a clean
``make signoff``. A first attempt with 6 threads beside top-f12's sign-off
was ended by the kernel's memory killer (its router had the highest kill
priority) and restarted alone.

The stage's log gives:

* shift-mode hold from the reset ports -2.1 ps before, +29.7 ps after 3
  ``BUFx2_ASAP7_75t_R`` in front of ``_28375_/A``, the bypass
  multiplexer's port input (FLW-0947, FLW-0933, FLW-0952);
* 6 hold buffers kept (``e1_data`` bits 113, 123, 117, 121, 125, 115) and
  2 rejected: bit 118 read -4.5 ps before and -4.6 ps with its buffer,
  bit 126 -4.0 and -6.0 ps;
* 5 slew buffers, set to ``BUFx12f_ASAP7_75t_L``;
* 375 nets routed again, 0 violations after 6 passes (1,265 after the
  first), and the database written.

===========================  ==============================  ==============================
item                         top-f12                         top-v6 (study)
===========================  ==============================  ==============================
setup, func, SS              -6.3 ps, 3 endpoints            -5.5 ps, 2 endpoints: ``wrap_z[1]``
                                                             to ``link_in[1]`` of tile 0
                                                             and ``bc_freq[16]`` of tile 8
                                                             (-2.2)
hold, func and shift, FF     -4.5 ps, 4 (func) and 5         -4.1 ps, 2 endpoints in each
                             (shift) endpoints               mode: ``e1_data`` bits 118 and
                                                             126 (-2.6); ``rst_n`` is not
                                                             among the misses
electrical                   5 slews, worst 438.8 ps         PASS
flat setup, SS (func)        -23.4 ps (T9)                   -22.6 ps
flat hold, FF, func / shift  -4.5 / -5.2 ps                  -4.1 / -4.1 ps
stage balance                268.7 ps, T9 -23.4, T4 -10.2    268.4 ps, T9 -22.6, T4 -10.0
===========================  ==============================  ==============================

Sign-off of the study's result gave ``SIGNOFF FAIL cfr_top``: 27 items
passed (clocks, levels, goals, routing, DRC, LVS, IR, power, crossings,
equivalence, mutants, bench and the rest), slack is open as above, and two
items failed on the bookkeeping of the ``1ad4170`` checkout that read it,
not on the layout: ``electrical`` because its ``signoff/pending`` still
held the slew row though no pin fails ("remove the row"), and ``record``
because its ``runs/signoff.csv`` held top-f11's setup slack (-71.0 ps)
and excepted endpoints (2,330), which the study moved past the
tolerance. The top's scan shift (44 chains) passed on the study's
database. Its T9 stage has 2 untimed endpoints, as in top-f12.

The two rejected hold buffers show a fault of the stage's own judgement:
after ``insert_buffer`` the split nets have no parasitics in the session
(the annotated SPEF belongs to the net before the split), so the slack
read with a buffer leaves out wire that the router will add, and a buffer
that adds about 8 ps at FF read as a loss. The stage should estimate the
new nets' parasitics before it compares, or place the buffer at the
driver's end of a long net.


Commit ``1ca6965``: the hold buffers' judgement
===============================================

Commit ``1ca6965`` reads a hold buffer's effect with the wire delay that
the split net loses in the session added back (the driver-to-pin wire
before the insertion, from the pins' minimum arrivals). Run in study
sessions on a second copy of top-f12's database before the routed ECO,
up to the insertion of its cells, the stage kept 10 hold buffers: two
each on ``e1_data`` bits 118 (-4.5 to +13.7 ps as the stage reads it,
7.1 ps of wire added back) and 126 (-4.0 to +12.9 ps), one each on bits
113, 123, 117, 121, 125 and 115, with the 3 reset-bypass and 5 slew
buffers as in top-v6. Its routed run (study top-v7, 8 threads, 379 nets
routed again, 0 violations after 6 passes), ORFS's ``do-finish`` and
``do-gds``, and ``signoff run signoff/cfr_top.toml --only
slack,electrical`` of a checkout of ``1ca6965`` (an ``--only`` run, so no
sign-off verdict) gave:

* hold at FF +3.5 ps in func and +3.7 ps in shift: no miss in either mode;
* setup at SS -5.6 ps on 2 endpoints, ``wrap_z[1]`` into ``link_in[1]`` of
  tile 0 and ``u_nco.freq[16]_rep1`` into ``bc_freq[16]`` of tile 8
  (-2.3 ps), -7.8 ps in all;
* no slew, capacitance or fanout miss; the electrical group failed only on
  the checkout's pending row, under which nothing fails.

Flat timing, stage balance and the other sign-off items were not run on
top-v7 (no time left in the session).

Causes and next steps
=====================

* Hold on ``u_eq_bank.e1_data`` bits 118 and 126 (-4.1 ps at FF, study
  top-v6): the routed ECO's judgement of a buffer on nets it has just
  split (above), changed in ``1ca6965``, with which hold is met (+3.5 ps,
  study top-v7).
* Setup on the T4 wrap link ``wrap_z[1]`` into tile 0's ``link_in[1]``
  (-5.5 ps) and on ``bc_freq[16]`` into tile 8 (-2.2 ps); flat timing reads
  the ``bc_freq`` path 20 ps worse than the view, because the tile's view
  holds for its own input driver's edge and the pin sees 225 ps. A
  ``bc_freq`` clone nearer tiles 8 and 9, or a buffer at their pins, would
  shorten that edge.
* Stage balance: with the reset met, T0 keeps +245.4 ps on
  ``u_eq_bank.e1_valid`` into tile 15, so the spread stays above 200 ps
  even with T9 and T4 at zero. That is a matter of where the stage
  boundaries lie, not of the layout.
* A clean ``make signoff`` of current main (``1ca6965`` or later), which
  has the three changes of the routed ECO stage.

