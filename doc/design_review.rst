..
   ==========================================================================
   design_review.rst : faults found in the plan and their cover
   ==========================================================================

==============================
Ixworth-CFR design review
==============================

1 Findings
==========

The plan was reviewed once before design work, against the statement of
requirements, by reviewers who had no part in it. Each reviewer worked
concrete cases through one kind of failure: ordinary operation, limits and
mode changes, and budgets. The findings below are carried by the
*Ixworth-CFR functional and physical specification*. The last column names the
test or run that covers each one. Bench runs are ``tb/cfr_top_tb.sv`` with
``+test=NAME``, and model tests are in ``model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R1
     - One invalid cycle at T0 edge 100. The NCO stepped on the error's valid
       bit, 8 cycles late, so the phase moved by 32F between cycles 99 and 101
       and cycles 101 to 107 were over-rotated by 16F (45 degrees at a
       125 MHz offset).
     - high
     - A second input register (E1) makes the data path 4 cycles, and the NCO
       steps at edge e on the valid bit of the sample in E0, which enters T0
       at e+2 (specification section 3.5).
     - run ``gaps``, bit-exact against the model; model test of phase
       continuity across gaps
   * - R2
     - Cycle g invalid. The lane 15 to lane 0 register loaded lane 15's
       non-symbol, so lane 0's error in cycle g+1 could be full scale, or
       unknown in a four-state run. The first valid cycle of a burst paired
       with the previous source's symbol.
     - medium
     - The wrap register loads on valid cycles only, and lane 0's error is
       zero until it has loaded once after reset or a burst start.
     - runs ``gaps`` and ``restore``; model test of the wrap register
   * - R3
     - Y equal to X times exp(j pi/4) gives a Y fourth power of minus the X
       fourth power, so a DFT of the polarization sum saw zero on every symbol
       and the peak loaded a random frequency.
     - high
     - The DFT takes one polarization, X unless ``CONTROL`` bit 0 selects Y.
     - run ``pullin`` (X and Y 45 degrees apart, DFT on X and then on Y);
       model test of the pull-in
   * - R4
     - Old frequency 40000, new source at 40300. The DFT sees the residual
       (+256, bin +2) and the plan loaded 256 as the absolute frequency, 40044
       off, so the burst never locked. A loop moving during the window also
       smeared the tone.
     - high
     - For a source without a valid context, the integrator and proportional
       path hold from burst start to the first full window, and the
       integrator is then loaded with F plus the peak bin's frequency,
       saturating.
     - run ``pullin``; model test of pull-in from a nonzero frequency
   * - R5
     - Gate-level simulation fills memories with ones, so the first burst of
       any source read valid = 1, F = 0x3FFFFF, gear 7, skipped the DFT and
       departed from the model. After reset the first announcement saved a
       phantom source 0 as valid.
     - high
     - 256 valid flops cleared by the core reset, no write-back without an
       active source, and an entry valid only if restored or DFT-loaded in
       that burst.
     - sign-off gate-level runs from random and all-ones starts; run
       ``restore``; model test of the first announcement
   * - R6
     - The stage ceiling at SS is about 828 ps within a level and 786 ps
       across levels, so a window of 750 to 950 ps failed setup by up to
       67 ps, and stages of 650 and 850 ps spread 210 ps of slack.
     - high
     - Stages are held to 620 to 780 ps, and T4 is split into the cross
       products and then the sum, rounding and saturation.
     - placed timing at SS; per-stage slack report
   * - R7
     - T6 held four chained adds of 20 to 22 bits and a 310 um wire to the
       farthest replica, about 1,250 ps.
     - high
     - T6 is split into T6 (sum), T7 (gear shift, integrator, proportional)
       and T8 (frequency, phase step, broadcast). The loop latency is 10
       cycles against 22, and 11 since the T6 split of R16.
     - placed timing; ``FIGURE loop_latency_cycles`` of run ``workload``
   * - R8
     - A 3:2 core at 54% is 308 x 462 um, but 8 rows of 48 um tiles with
       12 um channels are 468 um tall, leaving no margin for the lane 7 to 8
       and 15 to 0 links or the clock entry.
     - high
     - 8 um channels (limit 12), about 10 um north and south margins, the row
       pitch derived from the tile outline, and a west band of about 85 um.
     - ``scripts/check_top_floorplan.py`` after each top placement (run
       top-r4); first top placement and its congestion map (run top-r1)
   * - R9
     - The lane 15 to lane 0 register has no logic, so as a stage of its own
       it would show about 700 ps of slack against stages near zero.
     - medium
     - Not changed. Stages are counted by pipeline index, and a stage's
       figure is its worst endpoint. The register is a T4 endpoint beside the
       cross products, which set T4's figure. Pairing lane 0 with lane 1
       instead would count lane 1's difference twice and drop the lane 15 to
       0 one.
     - per-stage slack report, which names each stage's worst endpoint
   * - R10
     - A read acknowledged by the core at 4 ns and ``rst_n`` at 19 ns:
       ``reg_ack`` rose at about 40 ns inside the core reset with reset-state
       data, against the rule that nothing completes in reset.
     - medium
     - The interface specification states both outcomes. An access
       acknowledged before the reset took effect may complete up to two
       ``reg_clk`` periods into it with pre-reset data, and the core read
       data register is not cleared by ``rst_n``. Any other access is served
       after the reset.
     - run ``reset_core``, with ``rst_n`` asserted in each ``reg_clk`` cycle
       of a transfer

2 Review of later changes
=========================

Four changes to the architecture were reviewed in the same way after the first
placements: the DFT reduced to 4 bins, an extra partial-sum stage in the lane
power sum and in the DFT input sum, and the carry-select T9 and split T4 in the
tile. The review also judged the two candidate fixes of the T6 error sum,
which misses by 280 ps after placement (run top-r3). Findings without a fault
are left out of the table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R11
     - With 4 bins a residual of +384 falls on nulls of every bin, so bin 0
       is loaded and the residual stays 384. With noise, a residual of +380
       can load bin -2 and grow to 636. The specification claimed that a
       residual beyond the range loads the nearest edge bin.
     - medium
     - The specification now states the acquisition range as -320 to +192
       LSBs and that a load outside it is not defined. ``DFT_BINS`` stays 4,
       the accepted value nearest the planned size. A wider range needs 8
       bins.
     - specification section 6; run ``pullin`` (residual 300 loads bin +1)
   * - R12
     - With the extra power-sum stage, a 3.5 times power burst trips the
       freeze on its first sample, but that sample's error, with a standard
       deviation of about 24,000, reaches the integrator and moves it by about
       1,500 LSBs at gear 0.
     - medium
     - The loop core registers the freeze once more and gates the T7 update
       with it, so the tripping sample's error is ignored.
     - run ``power_step``; model test of the freeze
   * - R13
     - Lane 0's phasor is the base phase alone, which takes the new frequency
       one edge after the other lanes. Its correction arrives 12 cycles after
       its sample, and later when the next sample is invalid.
     - medium
     - Fixed in the model, the RTL and the specification (sections 3.3 to
       3.6 and 4.2). The lane phase is ``P + (k + 1) * F``, so every symbol of a
       group turns from the one before it by one value of ``F``, lane 0
       included, and every lane takes a new ``F`` at the same edge. T9 adds
       ``F`` as a sixth carry-save term in a tree of three levels, two
       compressors wide in the first. Its gate depth in a generic Yosys
       mapping is 18, against 19 before, and 18 before and after without ABC
       (``scripts/studies/t9_depth.py``). ABC's figure moved from 18 to 22
       with the grouping of the six terms, so it shows only that the tree did
       not deepen. No layout has been built with this T9, so its setup slack
       is not known.

       The latency probes of run ``workload`` (the bench check of signoff
       run ``r13_top`` on commit ``6201da0``, and ``make latency-report`` on
       the same RTL) give a data path of 4 cycles and 11 cycles on all 16
       lanes in all seven probes, continuous and gapped. The goals read 11
       for ``loop_latency_worst_cycles`` and 0 for
       ``loop_latency_spread_cycles``. The phase steps of the same run read
       11, 11 and 11. They now turn a constant of 68 per component, because
       at 48 the first phasor change moved ``pr_data`` by less than its
       rounding and the steps read 13, 11 and 12, although the phasors
       changed at 11 in all three.

       The linear loop with its delay puts the limit of G at 9.84 for gear 0
       and within 0.3% of the former limits for every gear. Gear 0 held at
       68 per component on a clean input swings by up to 86.9, 109.5 and
       254.6 LSBs rms over 18 carrier phases with the error sum scaled by 1,
       1.25 and 2.3, against 85.7, 108.1 and 239.8 with the former rule.
       These figures are from the study's functions, run on commit
       ``6201da0`` for both rules. The restore window of section 4.2 keeps
       its 11 samples, of which the last is now measured against the
       restored frequency.

       A lane phase of ``P + (16 + k) * F`` also gives lane 0 the frequency
       term and was not taken. Lane 0 then turns from lane 15 of the group
       before by 16 times the new ``F`` less 15 times the old one, which is
       the false turn of R17. With this rule the model gives 11 cycles on
       every lane in all seven probes, but run ``freq_step`` turns lane 0 by
       90 degrees at the first write, against 5.6 for the new word. The turn
       acts as a derivative term in lane 0's error, and the linear loop puts
       the limit of G at 4.95 for gear 0 and 5.24 for gear 1, below the peak
       of 4.2 scaled by 1.25. Gear 0 held as above, scaled by 1.25, swings by
       up to 1,663 LSBs rms.
     - run ``workload``, latency probes and phase steps; model tests
       ``test_latency_probes_follow_the_lane_rules``,
       ``test_phase_step_check_fails_with_the_constant_at_48`` and
       ``test_lane_phasors_step_by_the_registered_frequency``; run
       ``freq_step``; ``make latency-report``; studies
       ``scripts/studies/lane_term.py`` for the three lane rules and
       ``scripts/studies/t9_depth.py``
   * - R14
     - The stage table puts the DFT partial sums in T6, so a per-stage report
       that counts every T6 endpoint would mix a branch outside the loop into
       the loop's stage balance.
     - medium
     - The specification lists the loop-path registers of each stage, and
       the stage report is to count only those.
     - per-stage slack report (open)
   * - R15
     - With the gear held at 0 and inputs near full scale (about 56 to 60
       per component), the loop gain reaches the stability limit and F swings
       by about 130,000 LSBs.
     - medium
     - The reset gear table is changed (``GEAR_KP`` 0x77665544, ``GEAR_KI``
       0xBA988776), and the loop data path is not. Gear 0 takes shifts of 4
       and 6, the later gears are no faster, and the tail keeps the former
       integral shifts of 10 and 11. In the model, with the gear held, gear
       0 of the former table loses lock above 54 per component and every
       gear of the new one stays in lock from 34 to 127 with the error sum
       scaled by 1.25. The candidate fix, a proportional shift of 2 with the
       integral shift of 4, loses lock at that margin. At 34 per component
       gears 5 to 7 keep the frequency word but correct no step, because
       their integral steps round to zero, as with the former table. The
       specification states the level range, 34 to 68 per component, and
       its derivation (section 3.6). The change was then reviewed
       independently, with only the statement of work, the specification
       and the interface specification given. Its findings are R15.1 to
       R15.3 (section 4), and those of a review of the R15.1 fix are R15.4
       to R15.12 (section 5).
     - run ``power_step``, its bursts at 34 per component (the 256-line
       mean comes within 64 LSBs 2,656 lines after a 384-LSB step) and at
       68 (within 256 lines), each at gear 0 from a DFT load and through
       gears 1 to 7; model tests
       ``test_level_range_settles_before_the_judged_lines`` and
       ``test_level_check_fails_on_the_former_gear_table``
   * - R16
     - The T6 error sum adds the 16 lane errors into one 20-bit register, and
       the tiles span about 420 um north-south. After placement it missed by
       16 to 70 ps, but with the parasitics of global routing by 364 to
       425 ps, because the nets of its adder tree cross 200 um and more. A
       single-cycle compressor tree does not shorten that wire. Splitting T6
       into registered row-pair sums adds a cycle and a stage.
     - high
     - T6 is split as the lane power sum is. T6a registers four 18-bit
       partial sums, each over the four lanes of two adjacent tile rows, and
       T6b registers their 20-bit total. The loop latency becomes 11 cycles
       against the bound of 22. ``frozen_t6`` is registered once more, so
       that it stays aligned with ``s6`` and the update still ignores the
       error of a sample that trips the freeze (specification sections 3.3,
       3.5 and 3.7). The stage names keep T0 to T10, with T6a and T6b in
       place of T6, and both count in the stage balance.
     - run ``workload``, ``FIGURE loop_latency_cycles``; run
       ``power_step`` and model test of the freeze; routed timing and
       per-stage slack report of the next top placement

3 Second review of the plan
===========================

A second review of the plan worked two cases through the loop filter and the
NCO. Both were checked against the specification, the model and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R17
     - ``FREQ`` written from 0 to d. The plan's T8 formed ``F`` and added 16
       times it to ``P`` in the same stage, so the base phase of the next
       group stepped by the new ``F`` while lanes 1 to 15 of the group before
       had used the old one. Lane 0 then saw a false turn of about 15 times
       the change at every update, and the review proposed stepping ``P`` by
       the registered ``F``.
     - high
     - Not changed, because the fault is in the plan's rule only. The
       specification steps ``P`` by the ``F`` register before the edge
       (section 3.5, T8), and ``nco.sv`` and the model do the same. T9
       takes ``P`` and ``F`` from one edge, so a group and the step behind
       it use one ``F``. Since the fix of R13 lane 0 takes a new ``F`` at
       the same edge as lanes 1 to 15 (section 3.5).
     - run ``freq_step`` (turn of every symbol pair, lane 0 included,
       against the written words); model test
       ``test_lane_phasors_step_by_the_registered_frequency``
   * - R18
     - ``eq_valid`` set in one cycle of four. ``prop`` was loaded at T7 from
       a valid error and cleared at the next, invalid, cycle, so ``F``
       carried the proportional term for one cycle in which no valid group
       took it, through neither the lane slope nor the NCO step. On such gap
       patterns the loop filter acted as an integrator alone.
     - high
     - ``prop`` loads only from a valid error and is kept through invalid
       cycles, so the next valid group takes it. A frozen valid error and
       ``hold`` give zero, and a context restore, a DFT load or a ``FREQ``
       write clears it, so ``F`` equals the loaded frequency from the next
       edge (specification section 3.5, T7). The integrator rules are
       unchanged.
     - run ``gaps`` (one valid cycle in four, then in three, every value of
       ``fb_freq`` used by a valid group); model test
       ``test_proportional_term_reaches_valid_groups_across_gaps``

4 Review of the gear table change
=================================

The review of the R15 change built its own bit- and cycle-level model of the
loop from the equations of the specification, and a linear model of the loop
with its delay. It confirmed the reset values of ``GEAR_KP`` and ``GEAR_KI``,
the loop gain at 34 and 48 per component, the saturation near 54 and the
average gain of 2.0 above it. It also confirmed stability at every gear from
34 to 68 per component with the error sum scaled by 1.25, the settling at 68
per component and at 48 for gears 0 to 5 on a clean input, the widths and
saturation of the loop path, and the stop of the dwell counter and clear of
``prop`` under freeze and hold. Its three findings are listed in the following
table. The figures of the failing cases are those of the review's models, not
of a project run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R15.1
     - Gear held, clean input, a 384-LSB step, 32 runs. The integral step
       ``rne(s6, ki)`` is zero while the magnitude of ``s6`` is at most
       ``2**(ki-1)``. At 34 per component the mean ``s6`` is about 15, and
       after a 64-LSB pull-in residual about 2.6. Gear 0 reaches a tenth of
       the step in 3,834 cycles, gears 1 and 2 stall near 193 LSBs and gears
       3 to 7 stay at 384. At 48, gear 6 stalls near 55 LSBs and gear 7 is
       at 381 after 10,000 cycles. A restore at gear 7 onto a source moved
       by 384 LSBs leaves 380 LSBs after 20,000 cycles at 48. The settling
       table did not state its noise level, which changes these results
       (with noise of standard deviation 5, gear 7 at 48 settles in 8,058
       cycles).
     - high
     - Fixed in the model, the RTL and the specification (sections 3.5 and
       3.6). The integrator has 11 fraction bits below its 22-bit integer
       part (33 bits), and the integral step is ``rne(s6 * 2**11, ki)``,
       rounded half to even in the RTL as in the model. ``F``, the ``FREQ``
       read and the context word take the integer part, and reset and every
       load set the fraction to one half. The T7 adder is 34 bits wide
       instead of 23, and the pipeline and the loop latency are unchanged.
       Every gear now corrects a residual at the rate of the linear loop,
       which for gear 7 at 34 per component is a time constant of about
       52,500 cycles.
     - model tests ``test_step_settles_with_gear_held`` (every gear at 34
       and 48 per component), ``test_gear_7_restore_corrects_a_moved_source``
       (34 and 48), ``test_pullin_residual_at_34_keeps_settling_through_the_gears``
       and ``test_integrator_step_keeps_the_fraction``, 13 of which fail on
       the former model, and ``test_rtl_integrator_matches_the_model``, which
       compares the RTL's integrator with the model's at every shift. The twelve top bench runs replay the renewed
       vectors, in which the integrator carries its fraction through every
       loop update, and run ``power_step`` judges the level range at 34 and
       68. No bench run holds a gear through a 384-LSB step, and settling
       with noise is run in the model only (R15.4). Gear 0 at 68 per component
       has been rerun only outside the model tests (R15.5). No layout has
       been built with the wider T7 adder, so its setup slack is not known.
   * - R15.2
     - The derivation gave a peak gain of 3.6 per LSB, a gear 0 margin of 4
       and the proportional term as the limit. At 68 per component the peak
       is about 4.2 (carrier phase near 25 degrees, where ``zq`` clips at
       -2048), and 3.6 is the peak near 66. With the delay of 11 cycles (12
       on lane 0 under the lane rule of that time), gear 0 is stable up to a
       gain of 9.82, a margin of about 2.3. The integral term alone limits
       gears 0, 2 and 4 (9.5, 19 and 38), below the proportional term alone
       (16, 32 and 64). Gear 0 held at 68
       and 25 degrees on a clean input gives 56 LSBs rms, 155 with the error
       sum scaled by 2.3, 290 at 2.6 and a sustained limit cycle at 4 (638
       rms, peaks of 3,610). From 100 to 112 per component the peak is 7.5
       to 7.95, a margin of 1.24 to 1.3.
     - medium
     - Fixed in the specification (section 3.6), which gives the peak of
       4.2, the limit of each gear from the integral term and the delay, and
       a gear 0 margin of 2.3. The reset table is kept. Shifts of 5 and 7
       for gear 0 would raise its margin to 4.7, but gear 2, which has them,
       settles in 451 cycles against gear 0's 211 at 48 per component on a
       clean input, so the settling at burst start would suffer. Since the
       fix of R13 every lane has the delay of 11 cycles, which puts gear 0's
       limit at 9.84 and keeps its margin at 2.3.
     - run ``power_step`` at 68 per component, at the actual gain only;
       model test ``test_level_check_fails_on_the_former_gear_table``
   * - R15.3
     - ``GEAR_KP`` and ``GEAR_KI`` are writable without a stated bound.
       Against the peak gain of 4.2 scaled by 1.25 (5.25), every gear with a
       kp of 2 or less is unstable, and so is a kp of 3 with a ki of 5 or
       less. Writing the former gear 0 (kp 1, ki 4) brings back R15. The
       review proposed a bound of a kp of at least 4 with a ki of at least 5,
       or a kp of 3 with a ki of at least 6.
     - low
     - Fixed in the specification (section 3.6) and in the interface
       specification at ``GEAR_KP``. Written values must give every gear in
       use a ki of at least 6 with a kp of at least 3, or a kp of 4 with a
       ki of 5. This is narrower than the proposal, because the review's
       linear model, swept over every pair of 4-bit shifts, also puts a kp
       of 5 or more with a ki of 5 below 5.25 (limits of 4.76 to 5.11), and
       every ki of 4 or less far below it. The RTL accepts every value.
     - none

The review also noted a result that is not counted as a fault. At 68 per
component gear 0 holds ``fb_freq`` within 79 LSBs rms (peaks of 301) on a
clean input, which is wider than the 64-LSB accuracy of the DFT. A run of the
model replaces this figure with 85 LSBs rms for the former integrator and 83
with the fraction bits (R15.5).

5 Review of the integrator change
=================================

An independent review of the change, given only the statement of work and
the specification, built its own bit- and cycle-level model of the loop and
a linear model of the loop with its delay from the specification alone, and
ran them on clean dual-polarization QPSK and with added noise. The figures in
this section are those of the review's models, not of a project run, unless
a row says otherwise.

The following results held. The linear limits of G with both terms are 9.82,
13.60, 19.64, 27.19, 39.28, 54.38, 108.76 and 121.25 for gears 0 to 7, and
the single-term limits 9.52 at a ki of 6 and 15.7 at a kp of 4, which confirm
the margins and the rule for written gains. The linear loop leaves 2.8 to
329.2 LSBs of a 384-LSB step at 34 per component and 0 to 113.0 at 48, and
its gear 7 at 34 takes 120,912 cycles to a tenth of the step. The review's
bit-level step table at 34 and 48 lies within the tests' 23.2 LSBs of the
linear loop and within 6.4 LSBs of the project model's. G is 0.039 at 34 and
0.63 at 48, and every gear holds with the error sum scaled by 1.25 from 34 to
68 per component. A gear 7 restore onto a source moved by 384 LSBs leaves
-329.6 LSBs at 34 after 8,192 cycles and -114.5 at 48 after 4,096. The
pull-in at 34 loads bin +1 from a residual of +192 and ends at -35.0 (the
project model -31.3), and loads bin -2 from -320 and ends at +24.0. The
loop latency, the freeze timing, the widths of ``pe``, ``s6``, the
integrator sum and ``prop``, the saturation of ``A`` without wrap, the
rounding of ``rne`` and the store and restore of ``I`` within half an LSB
agree with the specification. Its nine findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R15.4
     - A 384-LSB step with the gear held, and gears 0, 4 and 7 held at a
       carrier phase of 25 degrees, with noise at an Es/N0 of 10 to 25 dB.
       The specification stated no noise level. At 48 per component the rms
       of ``F`` less the carrier is 847, 367 and 123 LSBs for gears 0, 4 and
       7 at 15 dB and 315, 134 and 40 at 20 dB. At about 12 dB the mean
       residual of the step table is +283 to +1,043 LSBs for gears 0 to 5,
       against 0 to -3 on a clean input. At 20 dB or less gears 0 to 4
       jitter by more than the 64-LSB accuracy of the DFT, and by more than
       the step at 48 to 68 per component.
     - medium
     - Fixed in the specification (section 3.6), and the design is not
       changed. The model's stimulus adds complex Gaussian noise at a given
       Es/N0 before the input rounding. Runs of ``model/noise_table.py``
       held each gear on the carrier at 34, 48 and 68 per component, at 8,
       10, 12, 15, 20 and 25 dB, over seeds 1 to 5 (720 runs, 2 h 3 min),
       with the lane phase ``P + (k + 1) * F`` of R13. At 48 they give 830,
       370 and 137 LSBs rms for gears 0, 4 and 7 at 15 dB, and 310, 129 and
       44 at 20 dB. Gears 0 and 4 reproduce the review's figures within 4%,
       but gear 7 lies 11% and 10% above them, and its five seeds spread
       from 105 to 196 LSBs at 15 dB. The design noise level is 20 dB, the
       lowest of the sweep at which gear 7 holds ``F`` within the 64 LSBs
       of a DFT load at every level (12, 44 and 61 LSBs rms at 34, 48 and
       68). The specification gives every gear's rms and peak at it, and
       the step, restore and pull-in cases with noise over the five seeds,
       in which gear 7 follows the linear loop and the pull-in loads bin +1
       each time. The jitter stays, and the specification says so. At 20 dB
       gears 0 to 6 exceed 64 LSBs at 48 and 68 per component (gear 0 310
       and 628), no level up to 25 dB brings every gear within it, and at 8
       to 10 dB, near a QPSK receiver's FEC threshold, gear 7 holds ``F``
       only within 447 to 622 LSBs at 48. No offset was found. The
       gear-held means are within 8 LSBs of zero at 20 dB and within 120 at
       48 per component at 10 dB. At 12 dB the step cases at 48 give
       five-seed means of +48 to +841 LSBs for gears 0 to 5, but single
       seeds range from -588 to +2,649, which is the jitter of those gears
       and not a bias.
     - model tests ``test_gear_jitter_at_the_design_noise_level`` (seed 1,
       every gear at 48, gear 0 at 34, gears 0 and 7 at 68),
       ``test_gear_7_cases_at_the_design_noise_level`` and
       ``test_noise_gives_the_requested_es_n0``; runs of
       ``model/noise_table.py held`` and ``cases`` at 20 and 12 dB
   * - R15.5
     - Gear 0 held at 68 per component and 25 degrees, clean input. Section
       3.6 gave 56 LSBs rms in one paragraph and 79 (peaks of 301) in
       another, both with the former integrator and without carrier, phase
       or run length. With a carrier of 10,000 LSBs and 5,000 cycles after
       1,000, the review's model gives 83.1 LSBs rms (peak 299) with the
       former integrator and 82.7 (peak 282) with the new one, 230 and 470
       with the error sum scaled by 2.3 and 2.6, and no error at 15 and 30
       degrees, where the local G is zero.
     - low to medium
     - Fixed in the specification (section 3.6), which gives one table
       with the fraction bits, its carrier, phases, scales and run length,
       from a run of the project model set up as the review's, on the lane
       rule of R13. It gives 83 LSBs rms (peak 282) at 25 degrees, 243 and
       471 scaled by 2.3 and 2.6, no error at 15 and 30 degrees, and scaled
       by 4 a bounded swing of 908 rms (peak 2,833) rather than a limit
       cycle of 638 rms with peaks of 3,610. The same run with the former
       integrator (option ``--former-integrator``) gives 85, 243, 483 and
       853, so neither 56 nor 79 is reproduced.
     - ``scripts/studies/clean_hold.py``, a run of the model outside the
       model tests
   * - R15.6
     - ``I`` loaded with 100, then one gear 0 update (ki 6) with ``s6`` of
       32. The step is 1,024 units of ``2**-11``, so ``A`` becomes ``101 *
       2**11`` and ``I`` 101, while 100.5 rounds half to even to 100.
       Section 2 said that every rounding stage rounds half to even. After
       ``A`` saturates, the half offset is lost.
     - low
     - Fixed in the specification (sections 2 and 3.5), which states the
       exception, its reason (rounding to even would need a rounder between
       ``A`` and every user of ``I``) and the loss of the offset after
       saturation until the next load. The design is not changed.
     - model tests ``test_integrator_step_keeps_the_fraction`` and
       ``test_rtl_integrator_matches_the_model``
   * - R15.7
     - ``GEAR_KI`` written with shifts of 12 to 15. The step
       ``rne(s6 * 2**11, ki)`` equals ``rne(s6, ki - 11)`` and is zero while
       the magnitude of ``s6`` is at most ``2**(ki-12)``. At 34 per
       component that leaves up to about 205 LSBs of residual at a ki of
       15, 100 at 14 and 51 at 13. The rule for written gains allowed these
       shifts. The review did not simulate the case.
     - low
     - Fixed in the specification (sections 3.5 and 3.6) and in the
       interface specification at ``GEAR_KI``. Written values must keep the
       ki of every gear in use at 11 or less, the largest of the reset
       table, and the dead zone of larger shifts is stated. The integrator
       keeps 11 fraction bits rather than 15, because the reset table needs
       no more. The RTL accepts every value.
     - none
   * - R15.8
     - The settling table gave +328.1 and +329.4 LSBs at gear 7 and 34 per
       component, and the restore text -329.0 and -329.4 for the same decay,
       without the direction of either step. The review's models give
       -329.2 and -329.1 for a carrier 384 LSBs above ``F``.
     - low
     - Fixed in the specification (section 3.6). Every residual is ``F``
       less the carrier. The step table's ``FREQ`` write puts ``F`` 384
       above the carrier, and the restored source's carrier is 384 above its
       stored frequency, so the two signs differ. Each figure names its
       carrier and its model test.
     - model tests ``test_step_settles_with_gear_held`` and
       ``test_gear_7_restore_corrects_a_moved_source``
   * - R15.9
     - A gear 7 restore of source B, stored at 20,000 LSBs with its carrier
       384 above, after source A at 50,000 LSBs from it, with B's first
       sample in T0 at APPLY-3. The samples in T0 from APPLY-3 to APPLY+2
       were derotated with A's frequency, and their errors update B's
       restored integrator at APPLY+5 to APPLY+10. At 48 per component
       ``I`` moves by 90 to 92 LSBs within 20 cycles, and the residual after
       4,096 cycles is -141.2 and -88.2 LSBs against -114.5. At 34 the move
       is about 6 LSBs. The specification gave no timing of ``fr_burst``
       against the burst's data.
     - medium where an announcement can meet the burst's first symbol,
       otherwise low
     - Fixed in the specification (section 4.2) and the interface
       specification (section 1.2) as a rule of use, and the design is not
       changed. ``eq_valid`` must be low for the 11 samples in T0 from
       APPLY-7 to APPLY+3, which from IDLE are the samples on the pins from
       5 cycles before ``fr_burst`` to 5 after it. A run of the project
       model reproduces the case (88 and 92 LSBs, residuals of -141.3 and
       -87.3). With the guard ``I`` moves by 1 LSB (residuals of -114.8 and
       -114.1). With the new burst held back by 6 cycles but the previous
       source's data running up to it, ``I`` still moves by up to 18. A DFT load or ``FREQ`` write takes errors of the same
       source, which the loop corrects.
     - a run of the model outside the model tests; no bench run
   * - R15.10
     - A ``FREQ`` read. Section 3.5 defined the write but not whether a
       read returns ``I`` or ``F``, nor when it is sampled.
     - low
     - The interface specification (section 3.2) already stated that a read
       returns ``F``. It now also states that ``F`` is sampled once, before
       the ``clk`` edge at which the core carries out the access, as the
       RTL does, and section 3.5 of the specification refers to it.
     - run ``registers``, bit-exact against the model
   * - R15.11
     - A freeze released at edge r gives one update at r+3 with a zeroed
       ``s6``, which the dwell counter counts and which keeps ``prop`` at
       zero. After reset ``L`` is zero, so the first valid sample trips the
       detector, and with a ``FREEZE.HOLD`` of 200 the loop was frozen from
       edge 7 to 207. Section 3.7 stated neither.
     - low
     - Fixed in the specification (section 3.7), which describes both as
       the RTL and the model do. In the model, with the reset ``FREEZE``, a
       first valid sample in T0 at edge t trips the detector at t+5 and
       releases it at t+70, and the update at r+3 has an ``s6`` of zero and
       steps the dwell counter. ``L`` is not started from the first ``S``,
       so that the design is not changed.
     - every top bench run, which starts from reset and follows the model
       through this freeze; run ``power_step``
   * - R15.12
     - Local G, the 8-cycle mean of ``s6`` at a residual of 100 LSBs on a
       grid of 2.5 degrees, peaks at 4.8 near 20 degrees at 68 per
       component against the 4.2 given, and at 8.0 to 8.95 between 100 and
       112 per component against 7.5 to 7.95. The gear 0 margin there falls
       to about 1.10. G is about -0.16 from 12.5 to 27.5 degrees at 100 to
       112. From 34 to 68 the margins stay above 1.25 (2.0 at 4.8).
     - low
     - Fixed in the specification (section 3.6), which marks the peaks as
       estimates, gives the method of each review as far as it is recorded
       and states the margins at 4.8 and 8.95. What the band of negative G
       does to a closed loop at 100 to 112 per component is not known.
     - none

6 Review of the stage balance definition
========================================

The stage balance check counted T0 as a loop stage, as the plan did, and in
run top-f16 it failed on T0 alone. A review of the definition was given only
the statement of work, the specification and the stage figures of that run.
It traced the registers of the feedback cycle from the derotator round to the
phasor, and the edges of the 11-cycle loop latency. Its finding is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - R19
     - Run top-f16 at SS: T1 to T10 lie between +0.3 ps (T2) and +57.7 ps
       (T6b), but T0 reads +225.9 ps on ``valid_t0`` of tile 15 from
       ``e1_valid``, so a balance over T0 to T10 spreads 225.6 ps. The path
       into T0 starts at E1 on the data path and holds wire only. No register
       of the feedback cycle feeds ``x``, and the 11 cycles of the loop
       latency are the 11 paths that end in T1 to T10, while the path into
       T0 ends at the edge where the count starts. Counted as a stage, a
       faster ``e1_valid`` net would widen the spread and a slower one would
       narrow it.
     - medium
     - The specification (section 3.3) counts the eleven stages T1 to T10,
       T6a and T6b included, which are the cycles of the loop latency. The
       slack into T0 is reported beside them and must meet setup. The loop
       table names only loop registers, with ``wrap_z`` under T4, and the
       branches are named below it. ``scripts/checks/stage_slack.py`` leaves
       T0 out of the spread and fails any stage, T0 included, below zero
       slack.
     - check tests ``test_entry_stage_is_listed_outside_the_spread`` and
       the bad reports ``stages_negative.rpt`` and
       ``stages_entry_negative.rpt``; per-stage slack report of the
       closing run

7 Noted risk
============

One further risk was noted and not counted as a fault. The freeze reaches the
tiles' error at T5, while the sample power, the sum across the array, the
comparison and the broadcast take four stages, so the first samples of a slow
transient can reach the integrator. The specification states the freeze
latency in section 3.7, and run ``power_step`` checks it against the model.
