..
   ==========================================================================
   verification.rst : model, vectors and testbenches of Ixworth-CFR
   ==========================================================================

===============================
Ixworth-CFR verification plan
===============================

1 Model and vectors
===================

The Python model in ``model/`` implements the *Ixworth-CFR functional and
physical specification* and the *Ixworth-CFR interface specification* cycle by
cycle at the ports of both levels. ``model/generate_vectors.py`` runs each
scenario on the model and writes its vectors to ``tests/cases/``. The vector
files are generated and are committed with their generator.

1.1 Timing of a vector line
---------------------------

Line n of a run describes clock cycle n. With the ``clk`` period P, ``clk``
rises at n*P for n = 1, 2 and so on. ``reg_clk`` has a period of 20P and rises
at n*P + P/4 for every n that is a multiple of 20.

* The inputs of line n are applied at n*P + P/2. Line 0 is applied at time
  zero. ``reg_``-side inputs change only on lines where n mod 20 is 10. The
  resets may change on any line.
* The outputs of line n are sampled at n*P + P/2, just before the inputs of
  line n are applied. They reflect ``clk`` edge n and, when n is a multiple
  of 20, the ``reg_clk`` edge that follows it.

1.2 Top-level files
-------------------

A top-level run NAME has three files in ``tests/cases/``.

=======================  ======================================================
file                     content
=======================  ======================================================
``top_NAME.len``         number of lines, one hexadecimal value
``top_NAME.in``          input lines, 142 hexadecimal digits each
``top_NAME.out``         expected output lines, 144 hexadecimal digits each
=======================  ======================================================

The input line holds these fields, from bit 0 upward.

==========  ===============
bits        field
==========  ===============
511:0       ``eq_data``
512         ``eq_valid``
544:513     ``reg_wdata``
552:545     ``reg_addr``
553         ``reg_we``
554         ``reg_req``
562:555     ``fr_source``
563         ``fr_burst``
564         ``reg_rst_n``
565         ``rst_n``
567:566     zero
==========  ===============

``scan_en`` and ``scan_mode`` are held at 0 and ``scan_in`` at zero. The output
line holds these fields.

==========  ========================================================
bits        field
==========  ========================================================
511:0       ``pr_data``
512         ``pr_valid``
534:513     ``fb_freq``
535         ``fb_valid``
567:536     ``reg_rdata``
568         ``reg_ack``
571:569     zero
572         check the ``clk`` outputs (bits 535:0) on this line
573         check the ``reg_clk`` outputs (bits 568:536) on this line
575:574     zero
==========  ========================================================

The check bits are clear until the model knows the outputs after a reset.
``scan_out`` is not checked, because the flow connects it to the chains.

1.3 Tile files
--------------

A tile run NAME has ``tile_NAME.len``, ``tile_NAME.in`` and ``tile_NAME.out``,
with 34 hexadecimal digits on every line. There is no ``reg_clk``.

Input line:

==========  ====================
bits        field
==========  ====================
31:0        ``in_data``
32          ``in_valid``
54:33       ``bc_phase``
76:55       ``bc_freq``
77          ``bc_freeze``
78          ``bc_dft_pol``
126:79      ``link_in``
127         ``link_in_valid``
131:128     ``lane_id``
132         ``rst_n``
135:133     zero
==========  ====================

Output line:

==========  ============================================
bits        field
==========  ============================================
31:0        ``out_data``
32          ``out_valid``
80:33       ``link_out``
81          ``link_out_valid``
97:82       ``red_err``
98          ``red_valid``
110:99      ``red_power``
134:111     ``red_z4``
135         check this line
==========  ============================================

2 Runs
======

2.1 Top-level runs
------------------

Each run starts with both resets asserted for at least 100 cycles. Symbols are
QPSK of amplitude 48 in each component, rotated by the carrier phase of their
lane and cycle, with a small noise, rounded and saturated to 8 bits. Only
valid cycles advance the carrier phase. Runs ``freq_step``, ``dft_peak`` and
``power_step`` differ where their entries say so. The top-level runs are listed
in the following table, each selected by ``+test=NAME``.

=============  ===============================================================
run            content
=============  ===============================================================
workload       sustained traffic (``eq_valid`` always set) with a carrier
               offset, an announcement of a new source and its pull-in, then
               tracking; then a latency probe: ``GEAR``, ``GEAR_DWELL`` and
               ``FREQ`` written to zero, constant symbols of 68 per component
               on every lane, and three phase steps of the input, each after
               at least 40 constant cycles; then the lane latency probes of
               ``top_latency`` (section 2.4)
gaps           random ``eq_valid`` gaps during tracking with a carrier offset,
               then one valid cycle in four and one in three
freq_step      an unmodulated carrier without noise turning 5.625 degrees a
               symbol, the loop held from the first burst, ``FREQ`` written
               to that turn and then to its negative
pullin         ``FREQ`` written to 40000, then a new source whose carrier is at
               40300 and whose Y polarization is 45 degrees from X; pull-in
               with the DFT on X, then on Y (``CONTROL``)
restore        sources A and B announced and pulled in, then A again, restored
               from the context memory; an announcement during a sequence
power_step     a step of the input amplitude up and later down, freezing the
               loop, with a short ``FREEZE`` hold; then the two ends of the
               input level range, each a burst of its own: amplitude 34
               with a carrier offset of +180 and amplitude 68 with -180,
               each with ``GEAR_DWELL`` written to zero, a pull-in from a
               held frequency of zero, 1,024 lines at gear 0, a ``FREQ``
               write 384 LSBs further from zero than the offset, 6,144 lines
               (2,048 at 68) at gear 0 from its edge, then a
               ``GEAR_DWELL`` of 64 through gears 1 to 7 and 1,024 lines at
               gear 7
collide        ``CTX_DATA`` reads and writes against announcements, ``FREQ`` and
               ``GEAR`` writes against loop updates, restores and DFT loads
registers      every register written and read, unmapped addresses, the gear
               sequencer with a short ``GEAR_DWELL``
reset_core     ``rst_n`` alone for 80 ns in mid-traffic, asserted in each
               ``reg_clk`` cycle of a register transfer in turn, and an access
               in the first cycle after each reset ends; then a write held
               past ``reg_ack`` while the host already presents the ``FREQ``
               address, and a ``GEAR_DWELL`` write held while it presents
               new data, each with ``rst_n`` asserted during the hold, so the
               access repeated after the reset must be the held one
               (``GEAR_DWELL`` is read back)
reset_reg      the same for ``reg_rst_n`` alone
reset_both     both resets together for 80 ns from random traffic, with an
               access in the first cycle after they end
dft_peak       six single decimated samples, each after a DFT clear, that put
               two neighbouring bins level or one LSB apart, read back from
               ``STATUS``; a pull-in from a tone on lanes 6 to 9 alone; a
               pull-in with the residual midway between bins -1 and 0
=============  ===============================================================

The generator judges ``fb_freq`` in three stretches of each level-range burst
of ``power_step``, which together cover every line from the second after the
DFT load's edge to the end of the burst. The first ends on the second line
after the ``FREQ`` write's edge, and the second at the ``GEAR_DWELL`` write.
In each stretch the mean of ``fb_freq`` over its last 1,024 lines must lie
within 64 LSBs (half a DFT bin) of the carrier offset, and every line within
2,048. A loop that loses lock or does not settle therefore fails to generate
the run. The former reset gains (``GEAR_KP`` 0x55443321, ``GEAR_KI``
0xBA987654) fail this check at amplitude 68 on the stretch after the DFT load,
with a largest error of 314,363 LSBs (model test
``test_level_check_fails_on_the_former_gear_table``).

The settling of a residual with each gear held, a gear 7 restore onto a
source that has moved and a pull-in at 34 per component are judged in the
model alone, on a clean input, by the model tests named in section 3.6 of the
*Ixworth-CFR functional and physical specification*. Each residual must lie
within 5% of its starting value and 4 LSBs of the linear loop. The bench has
no run for them, because it already has the twelve runs that the sign-off
allows. With noise at the design noise level, the jitter of each gear held
and the gear 7 cases are judged in the model alone by the model tests named
in the same section, against its tables and with the margins it gives. The
small noise of the bench runs, 2 per component at amplitude 48, is an Es/N0
of 27.6 dB. The model test ``test_rtl_integrator_matches_the_model`` runs
``loop_filter`` alone in Verilator (``tb/loop_filter_tb.sv``) for 100,000
cycles of random error sums, ``FREQ`` writes, gears and ``GEAR_KI`` tables,
and compares the integrator with its fraction in every cycle with the model.
It requires every shift from 0 to 15, and more than 1,000 rounding ties and
1,000 clamps at the 22-bit bounds. With ties rounded up instead of to even it
fails.

The sign-off bench cannot set ``DFT_BINS``, so builds of more than four bins
are judged in two model tests. ``test_sliding_dft_of_12_bins_forgets_the_window``
runs the model's DFT with 12 bins on one window of a tone in bin +3 and then
300,000 decimated samples of a constant (bin 0). Every 1,000 samples it
requires the peak at bin 0 from the second window on, and from 100,000
samples on no bin more than 4,096 above the exact DFT of the window, which is
zero in every bin but bin 0. ``test_rtl_sliding_dft_of_12_bins_matches_the_model``
runs ``sdft`` with 12 bins alone in Verilator (``tb/sdft_tb.sv``) on the same
stream, with the bench keeping the window, and requires the same of the RTL
and its peak and 12 magnitudes equal to the model's at every 1,000 samples.
With the rounded twiddles of magnitude above one, bin +3 reaches 206,062 at
101,000 samples and both tests fail.

The model test ``test_rtl_port_reset_keeps_the_held_fields`` runs the top's
RTL in Verilator with ``tb/reg_port_reset_tb.sv``, a project bench that reads
inside the design and is not a sign-off bench. A ``FREQ`` write is left
pending in the core reset, the register-port reset takes effect over it at a
``reg_clk`` edge, and the core's first normal edge falls from 1.5 ns before
to 2.5 ns after that edge, one pass for each 1 ns step. The bench asserts that
the held write flag, address and data do not change while the core's
synchronized request is set, and reads every configuration register back:
``FREQ`` must hold the pending write or zero, and every other register its
reset value. With the held fields cleared by the port reset the assertion
fails in the first pass. The bench does not cover a ``CTX_DATA`` access held
off by announcements over a port reset alone, and its zero-delay run does not
show the wire delays under which the fault wrote another register.

2.2 Tile runs
-------------

The tile runs drive every tile input with random values, in stretches with
valid gaps, freezes and both DFT polarizations.

=============  ===============================================================
run            content
=============  ===============================================================
lanes          all 16 ``lane_id`` values in turn, with a reset between them
extremes       full-scale symbols and fourth powers that saturate every stage,
               for all 16 ``lane_id`` values
reset          resets of random length in mid-traffic
=============  ===============================================================

2.3 Checks of the benches
-------------------------

Both benches compare every output with the vectors in every cycle whose check
bit is set, and stop with a failure at the first mismatch. A watchdog ends a
run that passes its last line by 1,000 cycles. The top-level bench also checks,
independently of the vectors:

* ``pr_valid`` follows ``eq_valid`` by exactly 5 lines outside reset;
* the register handshake order (``reg_ack`` rises only while ``reg_req`` is
  high, falls only after ``reg_req`` falls);
* in ``workload``, throughput as ``FIGURE symbols_per_cycle`` over the
  sustained part, and the loop latency of each phase step as the number of
  cycles from the first change of ``pr_data`` after the step to the next
  change, which must be equal for every step and at most 22, printed as
  ``FIGURE loop_latency_cycles``. The generator checks in the model that the
  second change is the first phasor change of the correction. At 48 per
  component the rounding of ``pr_data`` hid it for up to two lines, so the
  steps hold 68 (model test
  ``test_phase_step_check_fails_with_the_constant_at_48``);
* in ``workload``, the data path latency and the loop latency of every lane
  from the latency probes (section 2.4);
* in ``gaps``, that every value of ``fb_freq`` in a stretch of at least 40
  valid lines with one valid line in p (p of 2 or more) is used by a valid
  group, and that two such stretches of different p occur;
* in ``freq_step``, that every symbol turns from the one before it by the
  frequency word in force, with a new word first seen between lane 15 of a
  group and lane 0 of the next, and that each word is used by at least 32
  groups.

The group applied on ``eq_`` line M is derotated with the frequency shown on
``fb_freq`` on line M+2, and its error reaches ``fb_freq`` on line M+13, so a
stretch is judged from line M+13 of its first valid line. The phasor turn
between two symbols is the input's turn less the output's, taken on both
polarizations. It must lie within a bound of one table step (two half steps
of 360/1024 degrees), twice the largest angle error of the rounded table
entries (0.141 degrees), and the angle of half an LSB in each component of
each output symbol.

2.4 Latency of every lane
-------------------------

The loop latency of a lane is counted from the edge at which a sample enters
the tile's input register T0 to the first edge at which that tile's phasor
register holds a correction containing the error of that sample. The data
path latency is counted from E0 to PR. Both are measured at the ports, by
changing one sample and comparing the outputs with those of the unchanged
traffic.

The vectors of ``top_latency`` follow the workload vectors in run
``workload``, from a ``reg_clk`` period boundary. They hold seven probes. A
probe is two passes of 190 traffic lines, each behind 110 lines with both
resets asserted. The second pass repeats the first except on one valid line,
on which lane k is turned by 22.5 degrees times k and lane 0 by 90 degrees.
The fourth powers of every two neighbouring lanes then part by 90 degrees, so
the error sum of that sample moves by about fifteen lane errors. Lane 0's turn
changes its symbols but not its fourth power. Invalid lines carry symbols
too, so a new phasor shows on a sample without ``eq_valid``. The generator
checks in the model that the loop is neither held nor frozen around the
changed sample, and that every change of a lane's phasor reaches ``pr_data``
on the first line that it can.

The changed line is also raised from 48 to 68 per component, the top of the
input level range, where the fourth powers saturate. No register is written,
so the loop runs with the reset gear table and gear 0 has a proportional
shift of 4. Lane 0 takes the smallest turn, one ``F`` (the *Ixworth-CFR
functional and physical specification*, section 3.4). With the changed line
at 48, the rounding of ``pr_data`` hides lane 0's first correction in probe 0
for one line, so the bench would count a latency of 12 for lane 0 (model test
``test_latency_probe_fails_with_the_turned_sample_at_48``). At 68 the first
correction turns lane 0's phasor by 5 to 10 table steps over the seven
probes, and ``test_latency_probes_follow_the_lane_rules`` requires at least
4.

The probes are listed in the following table, with the lines after the
changed one that carry ``eq_valid`` low.

=====  ===========================  ========================================
probe  traffic                      ``eq_valid`` low on lines after it
=====  ===========================  ========================================
0, 1   continuous                   none, at two positions in the pass
2      gapped                       1 to 3
3      gapped                       11
4      gapped                       11 to 13
5      one valid line in four       1 to 3, 5 to 7 and so on
6      gapped                       11 to 22
=====  ===========================  ========================================

The bench finds the passes at the rising edges of ``rst_n``, pairs them in
order and checks that each pair has equal inputs except for the ``eq_data``
of one valid line M, on which every lane differs. For each lane it finds the
first two ``pr_data`` lines, d and c, on which the passes differ. Line d
shows the changed sample and line c the first phasor with the correction.
The lines are converted to edges with the corrections in the following
table, so the data path latency is d - M - 1 and the loop latency is
c - M - 5.

==================  =====  ====================================================
step                lines  reason
==================  =====  ====================================================
line M to E0        1      E0 captures the inputs of line M at edge M+1
E0 to T0            2      E1, then T0
phasor to pr_data   2      the phasor registered at edge e derotates the sample
                           in T0 at e, which reaches PR at e+2
==================  =====  ====================================================

The expected values are those of the *Ixworth-CFR functional and physical
specification*, sections 3.2, 3.3 and 3.5. The data path takes 4 cycles, and
every lane takes 11 cycles whatever the traffic. The run fails on any other
figure, on a lane that does not differ twice, and when the probes lack either
continuous or gapped traffic.

The run prints a ``LATENCY PROBE`` line for each probe and a ``LATENCY LANE``
line for each lane of it, and the figures ``data_path_latency_cycles``,
``loop_latency_worst_cycles`` (the largest latency of any lane in any probe)
and ``loop_latency_spread_cycles`` (the widest range of one lane over the
probes). The sign-off goals of the top bound the worst figure at 22 and the
spread at 0.

``make latency-report`` runs the workload run in Verilator and writes the
table of every lane's latency to ``build/reports/latency.rst`` with
``scripts/latency_report.py``. With ``LATENCY_SIGNOFF`` set to a sign-off
output folder it reads that folder's workload log instead. The script fails
when the log is missing, when the run did not pass, on a ``LATENCY`` or
``FIGURE`` line that it cannot read, on a probe without all 16 lanes, and on
figures or misses that disagree with the lane lines.
