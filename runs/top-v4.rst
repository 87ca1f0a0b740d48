..
   ==========================================================================
   top-v4.rst : routed ECO with hold buffers, on the top-f7 database
   ==========================================================================

=================================================
top-v4: routed ECO with hold buffers (study)
=================================================

The flavour ECO of run top-f7 left hold at -10.1 ps at FF on four
``e0_data`` to ``e1_data`` registers, since it moves no cell, and one data
slew of 332.5 ps. ``flow/cfr_top/route_eco.tcl`` was run on the routed
database of top-f7 after its flavour ECO (``5_route.odb``, with the
parasitics of its trim stage) at 4 threads, work folder ``study/st2``.

It read setup -0.6 ps and hold -11.7 ps in the flow's merged mode, and put
12 buffers (``BUFx2_ASAP7_75t_R``) in front of 9 capture pins, each kept
only while the pin's setup stayed above the margin. The log gives, for
example::

    u_eq_bank.e1_data[120]$_SDFF_PN0_/D: hold -10.1 to +1.5 ps, setup +397.3 ps, behind hold_eco_220004.
    u_eq_bank.e1_data[120]$_SDFF_PN0_/D: hold +1.5 to +12.9 ps, setup +372.2 ps, behind hold_eco_320005.
    u_eq_bank.e1_data[117]$_SDFF_PN0_/D: buffer 0 not kept (hold +0.7 to -4.5 ps, setup +435.1 ps).

``repair_design`` found 4 slew violations and added 2 buffers. The first
run routed only the 25 nets of the new cells again. Its detailed route
took 418 violations into the first iteration and 213 into the second, at
24 GB, and stopped 55 minutes in on ``DRT-1231`` (no access point on
``u_eq_bank.e0_data[504]$_SDFF_PN0_/SI``, a neighbour of a new buffer).
The stage now also routes again the signal nets of every cell within
1.5 um of a new one (345 nets here), keeps the flavour ECO's database when
the route stops, and writes nothing when there is nothing to mend. The
second run was stopped in its first routing iteration, because with the
closing runs' detailed routes beside it the machine had 1 GB of memory
left. The stage has not routed to the end here, and its timing after
routing was not measured. It runs in the closing run of commit
``a584881``.

The timing of a hold buffer is judged in this session with the trim
stage's parasitics on the other nets and none on the new ones, which
``e1_data[117]`` shows: its first buffer read 5 ps worse. Sign-off
decides.
