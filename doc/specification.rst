..
   ==========================================================================
   specification.rst : Ixworth-CFR functional and physical specification
   ==========================================================================

=========================================
Ixworth-CFR carrier-frequency recovery
=========================================

1 Design
========

Ixworth-CFR recovers the carrier frequency of one wavelength channel of a
coherent optical receiver. Every 1 ns cycle the equalizer delivers 16
dual-polarization QPSK symbols, one per lane, on a 512-bit bus qualified by
``eq_valid``. There is no backpressure.

Sixteen identical hardened tiles (``cfr_tile``) each take one lane. A tile
builds its phasor from the broadcast base phase and frequency word, derotates
both polarizations, raises them to the fourth power, forms a gradient frequency
error against the preceding lane and measures the power of its input sample.
The top level (``cfr_top``) sums the 16 lane errors into a gear-shifting
proportional-integral loop filter and a 22-bit numerically controlled
oscillator (NCO), and broadcasts the next base phase and frequency word back to
every tile.

At the start of a burst the framer announces the source. When the context
memory holds a valid state for that source, the frequency and gear are
restored. Otherwise the loop is held while a 4-bin sliding DFT of the
decimated fourth-power stream fills one window, and the integrator is then
loaded from the peak bin. A power transient freezes the loop for a programmed
hold time. Derotated symbols leave on ``pr_data`` four cycles after they enter
on ``eq_data``, and the frequency word returns to the equalizer on ``fb_freq``.

The port and register behaviour is given in the *Ixworth-CFR interface
specification*. This document gives the arithmetic, the pipelines, the
floorplan and the clocking. The Python model in ``model/`` implements this
document bit for bit and cycle for cycle, and is the reference for the
testbenches.

2 Number formats and arithmetic
===============================

All values are two's complement unless marked unsigned. Two operations are
used throughout.

* ``rne(v, s)`` divides the integer ``v`` by ``2**s`` and rounds half to
  even. ``rne(v, 0)`` is ``v``.
* ``satN(v)`` clamps ``v`` to ``[-2**(N-1), 2**(N-1)-1]``. ``usatN(v)``
  clamps to ``[0, 2**N-1]``.

Intermediate sums and products are exact, with no overflow, before rounding
and saturation. Every rounding stage of the RTL rounds half to even, as
``rne`` does, except the integer part of the loop integrator, which rounds
half up (section 3.5).

The following table lists the working formats.

=====================  ======  ==========================================
quantity               bits    scale
=====================  ======  ==========================================
input symbol I, Q      8       equalizer units
phase, frequency       22      1 LSB = 2*pi / 2**22 rad
phasor cos, sin        9       256 = 1.0
derotated symbol       8       equalizer units
square                 10      ``rne(., 4)`` of the symbol square
fourth power           12      ``rne(., 6)`` of the square's square
lane error             16      ``rne(., 9)`` of the cross-product sum
error sum              20      sum of 16 lane errors
lane power             12      ``rne(., 5)`` of the sample power, unsigned
decimated DFT sample   16      ``rne(., 1)`` of 32 fourth powers
DFT bin                26      twiddles in Q14
=====================  ======  ==========================================

Lane k occupies ``eq_data[32k+31:32k]`` and ``pr_data[32k+31:32k]`` as four
bytes: X-I in bits 7:0, X-Q in 15:8, Y-I in 23:16 and Y-Q in 31:24.

3 Pipelines
===========

3.1 Edges and stages
--------------------

A register named at edge *n* holds its new value from edge *n* until edge
*n+1*. Every register listed below is reset to zero by the core reset unless a
different value is given. Registers load on every edge unless an enable is
given.

3.2 Data path
-------------

The data path latency is fixed at 4 cycles.

=======  =========  ==================================================
edge     register   content
=======  =========  ==================================================
t        E0         ``eq_valid``, ``eq_data`` captured beside the west pins
t+1      E1         copy of E0, placed at the tile's west edge
t+2      T0         tile input register ``x``, valid ``v0``
t+3      T1         derotated symbol ``y``, ``out_data``, ``out_valid``
t+4      PR         ``pr_data``, ``pr_valid`` beside the east pins
=======  =========  ==================================================

``pr_valid`` at edge t+4 equals ``eq_valid`` at edge t. ``pr_data`` carries
the derotated symbols of the sample whether or not it is valid.

3.3 Loop path
-------------

For the sample that enters the tile input register (T0) at edge t, stages T1
to T5 end in registers at edge t+n. The error sum takes two stages, T6a at
edge t+6 and T6b at t+7, and each later stage Tn ends at edge t+n+1.
The loop latency is 11 cycles. The correction formed from the sample in T0 at
edge t is in the phasor register of every lane at edge t+11, through the lane
term ``(k + 1) * F`` of T9, and derotates the sample in T0 at that edge, valid
or not. When that sample is invalid, ``I`` and ``prop`` keep the correction
and the next valid sample takes it. The bound is 22 cycles. At the ports the
latency is measured from the first derotated lane that changes, which gives
11.

The loop stages and their registers are given in the following table. The
eleven stages are the eleven cycles of the loop latency, and the stage balance
counts exactly these. A stage's figure is the worst setup slack over its
registers, and every stage must meet setup.

=====  =======  ==================================================================
stage  level    registers and work
=====  =======  ==================================================================
T1     tile     derotator, ``y``
T2     tile     complex square ``s`` of each polarization
T3     tile     second complex square ``z`` (fourth power), ``link_out``
T4     tile     the two cross products of each polarization
T4     top      lane 15 to lane 0 register ``wrap_z``
T5     tile     difference and polarization sum, lane error ``red_err``
T6a    top      error partial sums ``pe``
T6b    top      error sum ``s6``
T7     top      integrator ``A``, proportional term ``prop``, gear
T8     top      frequency ``F``, base phase ``P`` (broadcast registers)
T9     tile     lane phase in carry-select form
T10    tile     carry select, quarter-wave table, phasor ``c``, ``s``
=====  =======  ==================================================================

The lane power ``red_power`` (T1), the DFT share (T4), the DFT partial sums
(T6a) and the DFT input sum (T6b) share stage indices with the loop but are
branches off it, and are not counted. The path into T0 starts at E1 on the
data path and carries wire only. Its slack is reported beside the loop stages
and must meet setup, but it is not part of the balance, because it ends at the
edge where the loop latency starts.

3.4 Tile equations
------------------

Lane index ``k`` is the tile input ``lane_id``. For each polarization (X and
Y), with ``xi``, ``xq`` the input bytes:

T0
   ``v0 <= in_valid``, ``x <= in_data``.

T9
   The lane phase index is
   ``ph9 = ((bc_phase + (k + 1) * bc_freq) mod 2**22) >> 12`` (10 bits).
   ``bc_freq`` is a sixth carry-save term beside ``bc_phase`` and the four
   partial products of ``k * bc_freq``, and the tree has three levels.
   T9 registers the index in carry-select form: both candidate sums of the
   upper 10 bits (with and without a carry from the lower 12 bits) and the
   group carries of the lower 12 bits.

T10
   The carry from the lower bits selects ``ph9``. With ``q = ph9[9:8]``, ``i = ph9[7:0]``, ``a = S[i]`` and
   ``b = S[255-i]``, the phasor ``(c, s)`` is ``(b, a)`` for q = 0,
   ``(-a, b)`` for q = 1, ``(-b, -a)`` for q = 2 and ``(a, -b)`` for q = 3.
   The quarter-wave table is
   ``S[i] = min(255, round(256 * sin(2*pi*(i + 0.5) / 1024)))``, so the
   phasor angle is ``2*pi*(ph9 + 0.5)/1024``.

T1
   ``yi <= sat8(rne(xi*c + xq*s, 8))``,
   ``yq <= sat8(rne(xq*c - xi*s, 8))``, ``v1 <= v0``.
   ``out_data`` and ``out_valid`` are ``y`` and ``v1``.
   ``red_power <= usat12(rne(xi_X**2 + xq_X**2 + xi_Y**2 + xq_Y**2, 5))``
   from the T0 sample of both polarizations.

T2
   ``si <= sat10(rne(yi**2 - yq**2, 4))``,
   ``sq <= sat10(rne(2*yi*yq, 4))``, ``v2 <= v1``.

T3
   ``zi <= sat12(rne(si**2 - sq**2, 6))``,
   ``zq <= sat12(rne(2*si*sq, 6))``, ``v3 <= v2``.
   ``link_out`` is ``{zq_Y, zi_Y, zq_X, zi_X}`` (12 bits each, X-I in bits
   11:0) and ``link_out_valid`` is ``v3``.

T4
   With ``zi'``, ``zq'`` from ``link_in`` (lane k-1), the cross products
   ``a <= zq*zi'`` and ``b <= zi*zq'`` of each polarization (24 bits each),
   ``v4 <= v3``, ``l4 <= link_in_valid``, and
   ``z4sel <= bc_dft_pol ? {zq_Y, zi_Y} : {zq_X, zi_X}``.

T5
   With ``d = a - b`` for each polarization,
   ``red_err <= (v4 and l4 and not bc_freeze) ? sat16(rne(d_X + d_Y, 9)) : 0``,
   ``red_valid <= v4``, ``red_z4 <= z4sel``.

The error is ``Im(z(k) * conj(z(k-1)))`` summed over both polarizations. It is
positive when the residual phase advances from lane to lane, and a positive
error raises the frequency word.

3.5 Top equations
-----------------

Lane 0 pairs with lane 15 of the last valid sample before it. The wrap
register in the north margin holds that value.

Wrap register (T4 endpoint)
   ``wrap_z <= link_out(15)`` when ``link_out_valid(15)``.
   ``wrap_loaded <= 1`` on the same condition, and ``wrap_loaded <= 0`` at a
   burst start (the APPLY edge of section 4.2), which wins.
   Tile 0 takes ``link_in = wrap_z`` and ``link_in_valid = wrap_loaded``.
   Tile k (k > 0) takes ``link_out`` and ``link_out_valid`` of tile k-1.

The lane errors are summed in two stages over the lane groups of the power
monitor (section 3.7), so that each partial sum is registered beside its two
tile rows.

T6a
   ``pe(j) <= red_err(2j) + red_err(2j+1) + red_err(14-2j) +
   red_err(15-2j)`` for j = 0 to 3 (18 bits, exact),
   ``v6a <= red_valid(0)``, ``frozen_t6a <= frozen``.
T6b
   ``s6 <= pe(0) + pe(1) + pe(2) + pe(3)`` (20 bits, exact),
   ``v6 <= v6a``, ``frozen_t6 <= frozen_t6a`` (section 3.7).

T7
   ``kp`` and ``ki`` are the 4-bit fields of the current gear in
   ``GEAR_KP`` and ``GEAR_KI``.
   The loop update is ``u = v6 and not hold and not frozen_t6``.
   The integrator ``A`` (33 bits) holds the frequency ``I`` in its upper 22
   bits over 11 fraction bits, so ``I = floor(A / 2**11)``. It takes the
   first that applies: reset to ``I = 0``; a context restore; a DFT load; a
   ``FREQ`` register write; ``u`` gives
   ``A <= sat33(A + rne(s6 * 2**11, ki))``; otherwise ``A`` is kept.
   Reset and every load set the fraction to one half
   (``A = I * 2**11 + 2**10``), so that ``I`` is the loaded frequency plus
   the integral steps since, rounded to the nearest integer. A sum that ends
   in exactly one half rounds up, not to even. This is the one exception to
   the rounding rule of section 2, and it is kept because rounding to even
   would need a rounder between ``A`` and every user of ``I`` (the T8 adder,
   the context word and the ``FREQ`` read). The error is at most half an LSB
   and only at such a tie. The sum is formed in 34 bits, and ``sat33`` keeps
   ``I`` within its 22-bit range. After ``A`` saturates, the half offset is
   lost, and ``I`` is not rounded to the nearest until the next load sets the
   fraction again.

   The step is exact for a ki of 11 or less. For a ki of 12 to 15 it equals
   ``rne(s6, ki - 11)`` and is zero while the magnitude of ``s6`` is at most
   ``2**(ki-12)``, so such a gear ignores a small residual. Written gains are
   therefore bounded to a ki of 11 (section 3.6).

   The proportional term ``prop`` (22 bits) takes the first row of the
   following table that applies, with ``hold`` as it is before the edge.

   ============================================  ==============================
   condition                                     ``prop`` after the edge
   ============================================  ==============================
   core reset                                    0
   context restore, DFT load or ``FREQ`` write   0
   ``hold`` set                                  0
   ``v6`` and ``frozen_t6`` set                  0
   ``v6`` set                                    ``sign-extend(rne(s6, kp))``
   none                                          kept
   ============================================  ==============================

   ``prop`` is kept through invalid cycles, so the proportional term of a
   valid error stays in ``F`` until the next valid error and reaches the next
   valid group whatever the gaps. The clear at a load makes ``F`` equal to the
   loaded frequency from the next edge. At the APPLY edge that sets ``hold``
   the term still follows ``v6``, and it is cleared one edge later.

T8
   ``F <= sat22(I + prop)``.
   ``P <= (P + (E0.valid ? 16 * F : 0)) mod 2**22``, where ``E0.valid`` and
   ``F`` are the register values before the edge. ``bc_phase`` is ``P`` and
   ``bc_freq`` is ``F``.

At edge e the NCO steps by 16 times the frequency only when the sample held in
E0 before the edge, which enters T0 at edge e+1, is valid. ``P`` from edge e
derotates the sample in T0 at edge e+2, which follows the one at e+1 in time
only when that one is valid, so the phase advances only across valid samples
and the symbols keep a continuous phase over gaps.

T9 takes ``P`` and ``F`` from the same edge, and ``P`` steps behind a valid
group by 16 times that same ``F``. Lane 15 of a group lies 16 ``F`` past its
``P``, where the next valid group's ``P`` lies, and lane 0 of that group lies
one of its own ``F`` beyond. Every symbol therefore turns from the one before it by
one value of ``F``, lane 0 included. After a change of ``F``, every lane of
the first group turns by the new value, lane 0 from lane 15 of the group
before.

Feedback
   ``fb_freq <= F``, ``fb_valid <= acquired`` (section 4).

A ``FREQ`` read returns ``F``, not ``I``, as the *Ixworth-CFR interface
specification* gives in section 3.2 with the edge at which it is sampled.

3.6 Gear sequencer
------------------

The gear ``g`` (3 bits) selects the loop gains. The dwell counter (16 bits)
counts the cycles with a loop update ``u`` (section 3.5) while ``g < 7`` and
``GEAR_DWELL`` is not zero, so it stops while the loop is held or frozen. On
such a cycle, when the counter equals ``GEAR_DWELL - 1``, the gear steps up by
one and the counter restarts at zero.
A ``GEAR_DWELL`` of zero stops the sequencer. The counter wraps at 16 bits, so a
``GEAR_DWELL`` written below the current count takes effect after the wrap. The gear takes
the first that applies: reset to 0; a context restore (stored gear); a DFT
load (0); a ``GEAR`` register write. Each of these also clears the counter.

The reset gains are listed in the following table.

====  ==================  ==================
gear  kp (proportional)   ki (integral)
====  ==================  ==================
0     4                   6
1     4                   7
2     5                   7
3     5                   8
4     6                   8
5     6                   9
6     7                   10
7     7                   11
====  ==================  ==================

The loop is stable at every gear for inputs from 34 to 68 per component,
3 dB either side of the nominal level of 48, and above. Each lane error is the
product of two fourth powers, so up to about 54 per component the error sum
for one LSB of residual frequency, the loop gain G, grows with the eighth power
of the amplitude, from 0.039 at 34 to 0.63 at 48. Above that the squares and
fourth powers saturate, and G stays near 2.0 on average. G also depends on the
carrier phase. Its peak in the level range is about 4.2, at 68 per component
and a carrier phase near 25 degrees, where ``zq`` clips at -2048. Between 100
and 112 per component the peak rises to 7.5 to 7.95. These peaks are
estimates, and no project run has measured G. Each is the largest local
gain, the mean error sum for a small residual over a few cycles, on a grid
of carrier phase in the loop models of the review of the gear table (the
*Ixworth-CFR design review*, section 4), whose window and grid are not
recorded. The independent review of the integrator change (the same
document, section 5) averaged 8 cycles at a residual of 100 LSBs on a grid
of 2.5 degrees. It puts the peak at 4.8, near 20 degrees, at 68 per
component, and at 8.0 to 8.95 between 100 and 112 per component, where G is
also negative (about -0.16) from 12.5 to 27.5 degrees.

The correction from a sample's error reaches the derotation of every lane 11
cycles later (section 3.3). With this delay the integral term alone is stable
up to a G of 9.6 at a ki of 6, and the proportional term alone up to 16 at a
kp of 4. Each limit doubles with each step of its shift. The integral term
therefore sets the limit for gears 0, 2 and 4, and the proportional term for
the other gears. The following table gives the limit of G for each gear with
both terms, from a linear model of the loop with this delay, and its margin
against the peak of 4.2. The model is that of the lane rule study of finding
R13 (the *Ixworth-CFR design review*, section 2). The linear models of both
reviews, which had lane 0 corrected one cycle later, agree with it to within
0.3%.

====  ==========  ======
gear  limit of G  margin
====  ==========  ======
0     9.8         2.3
1     13.6        3.2
2     19.7        4.7
3     27.2        6.5
4     39.4        9.4
5     54.4        13
6     109         26
7     121         29
====  ==========  ======

Gear 0 has the smallest margin, about 2.3, and takes the largest gains of the
table because it sets the settling time at burst start. At the peak of 4.8 its
margin is 2.0. From 34 to 68 per component every gear holds with the error
sum scaled by 1.25 in the models of both reviews. Between 100 and 112 per
component the margin of gear 0 is only 1.24 to 1.3, and 1.10 at a peak of
8.95.

The following table gives the frequency error of gear 0 held at 68 per
component on a clean input, from ``scripts/studies/clean_hold.py`` with its
default options, on the lane phase ``P + (k + 1) * F`` of section 3.3. The
carrier is at 10,000 LSBs and ``F`` starts on it. The carrier phase is that
of the derotated constellation at the start, and the error sum is scaled to
stand for a higher gain. Each entry is the rms of ``F`` less the carrier over
5,000 cycles after the first 1,000, with the peak in parentheses, in LSBs.

=====  ==========  ===========  =============  =============
phase  scale 1     scale 2.3    scale 2.6      scale 4
=====  ==========  ===========  =============  =============
20     76 (269)    236 (905)    425 (1,165)    808 (2,320)
25     83 (282)    243 (876)    471 (1,397)    908 (2,833)
=====  ==========  ===========  =============  =============

At 15 and 30 degrees the error sum is exactly zero with ``F`` on the
carrier, so the loop stays at rest at every scale, and the error depends
strongly on the phase. Scaled by 4, beyond the linear limit, the loop swings
by up to about 2,800 LSBs and stays bounded over the run.

The lane rule study of finding R13 (the *Ixworth-CFR design review*,
section 2) holds gear 0 in the same way over 18 carrier phases from 0 to 85
degrees, with the carrier phase taken at the input. The worst rms is 86.9,
109.5 and 254.6 LSBs with the lane rule of section 3.3 at scales 1, 1.25 and
2.3, against 85.7, 108.1 and 239.8 with the former rule, which corrected
lane 0 one cycle after the other lanes.

The level range and these margins hold for the reset gains. Written
``GEAR_KP`` and ``GEAR_KI`` values keep the margin of 1.25 at the peak of 4.2
only when every gear in use has a ki of 6 to 11 with a kp of at least 3, or
a kp of 4 with a ki of 5. Any gear with a kp of 2 or less or a ki of 4 or less
is unstable at the peak gain, and so is the former gear 0 (kp 1, ki 4). A ki
of 12 to 15 is stable, but the integral step is zero while the magnitude of
``s6`` is at most ``2**(ki-12)`` (section 3.5). That leaves a residual of up
to ``2**(ki-12) / G`` uncorrected, about 205 LSBs for a ki of 15 at 34 per
component. The RTL accepts every value.

Stability does not by itself make a gear correct a residual. Because the
integral step keeps 11 fraction bits (section 3.5), every error sum that is
not zero moves the integrator. At 34 per component a residual of 384 LSBs
gives a mean ``s6`` of about 15, and one of 64 LSBs about 2.6, which a step of
``rne(s6, ki)`` would round to zero at most gears. With the gear held, a
residual decays as ``exp(-t / tau)``, with ``tau = 2**ki * (1 + G / 2**kp) / G``
cycles.

Every residual below is ``F`` less the carrier offset, so a frequency word
above the carrier gives a positive residual. The following table gives tau
and the residual of a 384-LSB frequency step with the gear held on a clean
input, from the model test ``test_step_settles_with_gear_held``. The carrier
is at 180 LSBs, with a carrier phase drawn from the test's seed, and
``FREQ`` is written to 564, so the residual starts at +384. It is given as
its mean over the 256 cycles that end 8,192 cycles after the write at 34 per
component, and 4,096 cycles after it at 48. Beside it is the value of the
linear loop with a G of 0.039 and 0.63, which the test requires to within
23.2 LSBs (5% of the step and 4 LSBs).

====  ========  =========  ==========  ========  =========  ==========
gear  tau, 34   model, 34  linear, 34  tau, 48   model, 48  linear, 48
====  ========  =========  ==========  ========  =========  ==========
0     1,645     -0.2       2.9         106       0.0        0.0
1     3,290     29.5       33.1        211       0.0        0.0
2     3,286     29.4       33.0        207       -0.1       0.0
3     6,572     108.3      112.6       414       0.0        0.0
4     6,568     108.0      112.5       410       -0.2       0.0
5     13,136    204.5      207.9       821       1.4        3.1
6     26,264    280.5      282.5       1,633     33.1       33.9
7     52,529    328.1      329.4       3,267     113.0      114.0
====  ========  =========  ==========  ========  =========  ==========

Gear 7 is therefore slow at the low end of the level range. In the model
test ``test_gear_7_restore_corrects_a_moved_source`` a context word stores
180 LSBs at gear 7 and the source's carrier has moved up to 564, so the
restore starts at a residual of -384. It leaves -329.1 LSBs after 8,192
cycles at 34 per component (linear loop -329.4) and -114.1 LSBs after 4,096
cycles at 48 (linear loop -114.0). At 34 per component the linear loop takes
about 121,000 cycles to bring such a source within a tenth of the step, which
no model run has covered. In the model test
``test_pullin_residual_at_34_keeps_settling_through_the_gears`` the carrier
is at 192 LSBs and the held frequency at 0. The DFT loads 128, which leaves
-64 LSBs, and after the default ``GEAR_DWELL`` of 256 through gears 0 to 6
and 16,384 cycles at gear 7 the residual is -31.3 LSBs (linear loop -30.9).

Every settling figure above is for a clean input, on which the QPSK data
cancels exactly in the fourth power. With noise the error sum carries a
random part, and ``F`` jitters about the carrier. Noise is given as the ratio
Es/N0 of the symbol energy to the noise density in each polarization. It is
complex Gaussian and is added to the symbols before they are rounded and
saturated to 8 bits.

The design noise level is an Es/N0 of 20 dB. It is the lowest level of the
sweep of 8 to 25 dB below at which gear 7, in which the sequencer ends and whose integrator
a context word stores, holds ``F`` within the 64-LSB accuracy of a DFT load
in rms at every input level from 34 to 68 per component. At 15 dB gear 7
holds ``F`` only within 137 LSBs rms at 48 per component and 142 at 68.

Each figure of the following two tables is from runs of
``model/noise_table.py held`` over seeds 1 to 5, on the lane phase
``P + (k + 1) * F`` of section 3.3, with the carrier at 10,000 LSBs,
``GEAR_DWELL`` zero and ``FREQ`` written to the carrier, so that ``F`` starts
on it. The gear is held for a settling time of two time constants of
the linear loop, at least 4,096 cycles, and the run is measured over a window
of the same two time constants, at least 8,192 cycles. The time constants
take G as 0.039, 0.63 and 2.0 at 34, 48 and 68 per component. Each entry is
the rms of ``F`` less the carrier over the five windows, with the largest
magnitude in any of them in parentheses, in LSBs. No run froze the loop.

The following table gives the figure of each gear at the design level.

====  ========  ===========  ===========
gear  34        48           68
====  ========  ===========  ===========
0     68 (231)  310 (1,169)  628 (2,436)
1     41 (145)  251 (1,011)  588 (2,111)
2     39 (118)  194 (765)    309 (1,212)
3     26 (86)   151 (608)    280 (1,059)
4     23 (75)   129 (542)    149 (572)
5     20 (61)   99 (416)     139 (532)
6     10 (32)   68 (268)     69 (286)
7     12 (40)   44 (170)     61 (268)
====  ========  ===========  ===========

At the design level gears 0 to 6 jitter by more than the 64 LSBs of a DFT
load at 48 and 68 per component, and so does gear 0 at 34. Gear 0 at 48
holds ``F`` within 310 LSBs rms, about five times that accuracy. No level of
the sweep brings every gear within 64 LSBs. At 25 dB gears 0 to 2 still
exceed it at 48 per component (118, 100 and 70 LSBs) and gears 0 to 5 at 68
(93 to 444 LSBs), where gear 0 jitters by 83 LSBs rms even on a clean input
(table above). The early gears are passed within the default dwell of 1,792
loop updates, so their jitter lasts only that long after a DFT load, but a
gear held at 0 to 6 by a ``GEAR_DWELL`` of zero keeps it.

The following table gives the figure of each gear at 48 per component over
the sweep, which the script also prints for 34 and 68. The design level lies
well above the noise of a QPSK receiver near its FEC threshold, about 8 to
10 dB, where gear 7 holds ``F`` only within 447 to 622 LSBs rms and gear 0
within 2,194 to 3,403. The jitter is the noise of the fourth-power error sum
passed by the gains of each gear, and the design is not changed for it.

====  ==============  =============  =============  ===========  ===========  =========
gear  8 dB            10 dB          12 dB          15 dB        20 dB        25 dB
====  ==============  =============  =============  ===========  ===========  =========
0     3,403 (14,427)  2,194 (9,442)  1,472 (6,153)  830 (3,560)  310 (1,169)  118 (485)
1     2,581 (11,728)  1,659 (7,658)  1,147 (5,447)  657 (2,906)  251 (1,011)  100 (399)
2     2,445 (10,108)  1,558 (6,912)  974 (4,471)    530 (2,249)  194 (765)    70 (284)
3     1,918 (7,542)   1,167 (5,527)  766 (3,384)    421 (2,045)  151 (608)    57 (240)
4     1,772 (6,757)   1,062 (4,589)  707 (3,161)    370 (1,675)  129 (542)    44 (176)
5     1,483 (5,499)   938 (3,874)    530 (2,256)    286 (1,345)  99 (416)     35 (139)
6     1,026 (2,990)   644 (2,115)    416 (1,447)    185 (766)    68 (268)     23 (86)
7     622 (1,782)     447 (1,404)    274 (895)      137 (446)    44 (170)     17 (62)
====  ==============  =============  =============  ===========  ===========  =========

The noise does not bias the loop. The mean of ``F`` less the carrier over the
five windows is within 8 LSBs of zero for every gear and level at the design
level, and within 120 LSBs at 48 per component down to 10 dB, against an rms
of 447 LSBs or more at 10 dB.

The following table gives the cases of this section with noise at the design
level, from ``model/noise_table.py cases --es-n0 20`` over seeds 1 to 5,
which set the symbols, the noise and the carrier phase. Each case is set up
as its clean model test, and its residual is the same 256-cycle mean. The
linear loop is that of the clean tables, and the mean, lowest and highest
are taken over the seeds. The pull-in loaded 128 (bin +1) with every seed.

=======  =====  ====  ======  ======  ======  =======
case     level  gear  linear  mean    lowest  highest
=======  =====  ====  ======  ======  ======  =======
step     34     0     2.9     -21.9   -90.0   31.1
step     34     1     33.1    20.6    -29.1   62.7
step     34     2     33.0    20.2    -39.5   52.2
step     34     3     112.6   106.2   74.3    134.3
step     34     4     112.5   106.1   77.6    127.2
step     34     5     207.9   203.1   181.7   224.1
step     34     6     282.5   281.2   268.6   292.4
step     34     7     329.4   327.2   319.4   334.3
step     48     0     0.0     178.5   -74.9   483.5
step     48     1     0.0     122.9   -66.4   445.7
step     48     2     0.0     120.5   -95.4   434.5
step     48     3     0.0     63.2    -115.9  371.9
step     48     4     0.0     69.6    -116.5  364.7
step     48     5     3.1     27.3    -123.0  237.7
step     48     6     33.9    47.0    -54.9   144.2
step     48     7     114.0   118.7   55.3    176.5
restore  34     7     -329.4  -329.3  -337.9  -324.0
restore  48     7     -114.0  -109.4  -158.7  -48.9
pullin   34     7     -30.9   -33.1   -48.0   -20.9
=======  =====  ====  ======  ======  ======  =======

At 34 per component every case and seed lies within twice the rms of its
gear of the linear loop. At 48 the step of gears 0 to 5 has settled long before the
mean is taken, and one 256-cycle mean lies up to 484 LSBs from zero, so a
single noisy run cannot show that settling. Gear 7 decays as the linear loop
does. In every gear 7 case and seed the residual differs from the linear
loop by less than 5% of the starting residual plus 4 LSBs plus twice the rms
of gear 7 at the level in the first table.

The model tests repeat part of these runs with seed 1 and check them against
the two tables of the design level.
``test_gear_jitter_at_the_design_noise_level`` holds every gear at 48 per
component, gear 0 at 34 and gears 0 and 7 at 68, and measures the first
4,096 cycles of the window. Each rms must lie between 0.7 and 1.25 times the
figure of the first table, and each peak must not exceed it.
``test_gear_7_cases_at_the_design_noise_level`` runs the step of gear 7 at
48 per component, both restores and the pull-in, which must load bin +1. Each
residual must lie within the bound of the previous paragraph.

3.7 Power monitor and freeze
----------------------------

The power monitor sums the 16 lane powers and keeps a short and a long
average. The lane registers span the full height of the tile array, so the sum
is formed in two stages. Tile row r holds lanes r and 15-r, and each partial
sum ``pp(j)`` covers the four lanes of rows 2j and 2j+1.

M1
   ``pp(j) <= red_power(2j) + red_power(2j+1) + red_power(14-2j) +
   red_power(15-2j)`` for j = 0 to 3 (14 bits unsigned),
   ``pv1 <= out_valid(0)``.
M2
   ``psum <= pp(0) + pp(1) + pp(2) + pp(3)`` (16 bits unsigned),
   ``pv <= pv1``.
M3
   When ``pv``: ``S <= usat16(S + rne(psum - S, 3))``.

The threshold ``h = L >> FREEZE.THRESHOLD`` is formed from the long average
``L`` (16 bits unsigned). The detector trips when the threshold field is not
zero, the monitor is not frozen, and ``S > L + h`` or ``S + h < L``. Then:

* on a trip, ``frozen <= 1`` and ``count <= FREEZE.HOLD``;
* while frozen with ``count`` not zero, ``count <= count - 1``;
* while frozen with ``count`` zero, ``frozen <= 0`` and ``L <= S``;
* otherwise, when ``pv``, ``L <= usat16(L + rne(S - L, 6))``.

``bc_freeze`` is ``frozen``. The tiles zero their error at T5 while it is set,
and ``frozen_t6`` blocks the loop update at T7 (section 3.5).

A sample in T0 at edge t reaches ``S`` at t+4, and a trip on that ``S`` sets
``frozen`` at t+5. The tiles register the error of that sample at the same
edge from ``frozen`` before it, so the error is not zeroed and reaches ``pe``
at t+6 and ``s6`` at t+7. ``frozen_t6`` follows ``frozen`` two edges later
and is set at t+7 with that ``s6``, so the update at t+8 ignores the error.
The tiles zero the error of the sample in T0 at edge t+1 and of every later
sample until ``frozen`` clears. No sample of a transient that trips the
detector on its first sample therefore reaches the integrator or ``prop``.
Each earlier sample of a slower transient whose ``S`` did not trip still
reaches the loop, because ``frozen_t6`` is still clear at t+6, when the error
of the sample in T0 at t-1 is in ``s6``.

When ``frozen`` clears at edge r, ``frozen_t6`` clears at r+2. The update
at r+3 therefore takes the zeroed error of the sample registered at r. It
leaves ``A`` unchanged and ``prop`` at zero, but it is a loop update ``u``, and
the dwell counter counts it when ``v6`` is set. The first error that is not
zeroed is registered at r+1 and updates the loop at r+4.
Register writes, context restores and DFT loads act on the integrator and
gear while the loop is frozen, with the priorities of sections 3.5 and 3.6.

After the core reset ``L`` is zero, so with the threshold field not zero the
first valid sample trips the detector. For that sample in T0 at edge t,
``frozen`` is set at t+5 and clears at t+6+``FREEZE.HOLD`` (65 cycles with
the reset value), and ``L`` then starts from ``S``. The loop ignores the
errors of the first valid samples after reset for that time.

4 Burst start and pull-in
=========================

4.1 Context memory
------------------

The context memory is a 256x32 SRAM with one word for each source. A word
holds the integrator frequency ``I`` in bits 21:0 and the gear in bits 24:22.
The fraction of the integrator is not stored, and a restore sets it to one
half (section 3.5). The SRAM is not reset, so each entry has a valid flop,
cleared by the core reset.

4.2 Announcement sequence
-------------------------

``fr_burst`` and ``fr_source`` are registered beside the north pins (F0). A
registered announcement starts a sequence of four states, each one cycle long.

=======  ===============================================================
state    action at the closing edge of the state
=======  ===============================================================
IDLE     on an announcement, latch the new source and go to WRITE
WRITE    if a source is active, write ``{gear, I}`` to its word and set its
         valid flop to ``loaded``
READ     read the new source's word
APPLY    restore or start pull-in, make the new source active
=======  ===============================================================

At the APPLY edge, when the new source's valid flop is set, ``I`` and ``g`` are
loaded from the word, ``acquired <= 1``, ``loaded <= 1`` and ``hold <= 0``.
Otherwise ``hold <= 1``, ``acquired <= 0`` and ``loaded <= 0``, and ``I`` is
not loaded (it still takes the loop update of that edge). In both cases the
DFT is cleared and ``wrap_loaded`` is cleared. After reset, when no source is
active, WRITE writes nothing and still takes its cycle.

A restore does not clear the errors already in the loop. The error of a
valid sample in T0 at edge t updates ``A`` at t+8, and the restored
frequency derotates every lane of the sample in T0 at APPLY+3. The samples
in T0 from APPLY-7 to APPLY+2 are therefore measured against the previous
frequency, and their errors update the restored integrator at APPLY+1 to
APPLY+10. To keep them out, ``eq_valid`` must be low for these samples and
for the one at APPLY+3, 11 samples in all. The sample at APPLY+3 is measured
against the restored frequency, and it is kept out to leave one sample of
margin on the window. When the announcement
finds the sequence in IDLE, they are the samples on the ``eq_`` pins from 5
cycles before the cycle in which ``fr_burst`` is high to 5 cycles after it,
and the new burst's first valid sample may follow 6 cycles after
``fr_burst``. A pending announcement moves the window with its APPLY edge.
Without a restore the rule is not needed, because ``hold`` blocks every loop
update from APPLY+1.

An announcement that arrives while a sequence runs is kept in a one-entry
pending register, a later one replacing an earlier one. The pending
announcement starts a sequence from IDLE in the cycle after APPLY. An
announcement registered in F0 while IDLE takes precedence over a pending one,
which is then dropped.

4.3 Decimation and sliding DFT
------------------------------

``dft_decim`` sums the DFT share ``red_z4`` of the 16 lanes, I and Q
separately and exactly, in two stages. At T6a it registers four 14-bit partial
sums over the same lane groups as the power monitor of section 3.7, together
with ``red_valid(0)``. At T6b it registers their 16-bit total with the delayed
valid. Two valid totals are paired into one decimated sample,
``dn = sat16(rne(first + second, 1))``, one for each 32 symbols. A DFT clear
restarts the pairing.

The window SRAM holds the last 256 decimated samples, Q in bits 31:16 and I in
bits 15:0. The oldest sample is read from the write address when the first sum
of a pair arrives, and the new sample is written at the same address when the
second arrives, after which the address steps by one (modulo 256). The fill
count (0 to 256) counts decimated samples since the last clear. The old sample
``dold`` of a decimated sample is the word read for its pair when the fill
count before it is 256, and zero otherwise. The flag ``full`` of a decimated
sample is set when the fill count after it is 256.

The DFT has ``DFT_BINS`` bins (B). Bin b (0 to B-1) has index
``k = b - B/2`` and twiddle ``W = (Wc, Ws)``, the pair of integers nearest to
``16384*(cos(2*pi*k/256), sin(2*pi*k/256))`` with ``Wc^2 + Ws^2 <= 16384^2``.
A twiddle above unit magnitude would keep what an old sample left in a bin
after ``dold`` is taken out, and let it grow. For k = -6 to 5:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
k      -6     -5     -4     -3     -2     -1     0      1      2      3      4      5
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Wc     16206  16260  16305  16339  16364  16379  16384  16379  16364  16339  16305  16260
Ws     -2404  -2006  -1606  -1205  -804   -402   0      402    804    1205   1606   2006
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

For each decimated sample, in two stages,

* ``u <= sat26(X + dn - dold)`` for both components, then
* ``X <= (sat26(rne(ur*Wc - ui*Ws, 14)), sat26(rne(ur*Ws + ui*Wc, 14)))``.

``dn`` and ``dold`` are registered at the edge after the second total of the
pair, and the u stage runs in the next cycle. A magnitude stage then forms ``|Xr| + |Xi|`` (27 bits unsigned) for every
bin, and a peak stage registers the index ``k`` of the largest, the lowest bin
winning a tie. Each stage runs in the cycle after the previous one and carries
the sample's ``full`` flag. The DFT clear, which is the burst start of section
4.2, acts like the core reset on every register of the decimator and the DFT,
including the partial sums and the peak index. It does not change the window SRAM.

4.4 Pull-in
-----------

While ``hold`` is set, ``prop`` is zero and ``I`` is held, so the NCO runs at
the frequency held at burst start. The DFT sees the residual after
derotation. Bin k corresponds to a residual of 128k frequency LSBs. When the
peak stage registers a result whose ``full`` flag is set, and ``hold`` is set,
then at the next edge ``I <= sat22(I + 128*k)``, the gear and its counter are
cleared, ``hold <= 0``, ``acquired <= 1`` and ``loaded <= 1``. This is the DFT
load.

An APPLY edge wins over a DFT load at the same edge. The load is then dropped,
and APPLY acts as in section 4.2.

5 Clocks, resets and modes
==========================

``clk`` (1.0 GHz) clocks the whole data path, both SRAMs and the core side of
the register port. ``reg_clk`` (50 MHz) is asynchronous to ``clk`` and clocks
only the register-port state machine. Requests cross into ``clk`` through a
four-phase handshake with two-flop synchronizers. The held address, write data
and read data are qualified by the synchronized handshake.

Both resets are asynchronous at the pins and pass through a two-flop
synchronizer into their own domain, after which every reset is synchronous.
In mode ``shift``, ``scan_mode`` bypasses the synchronizers so that the
resets are controlled from the pins.

Mode ``shift`` holds ``scan_en`` and ``scan_mode`` at 1 and runs both clocks at
10 ns. Every flop is a scan flop. Chains never mix clocks, never end on a
synchronizer's first stage and hold at most 500 flops. Each tile has two
chains, brought to ``scan_in[2t+1:2t]`` and ``scan_out[2t+1:2t]`` of the top for
tile t. The top's own flops form eleven ``clk`` chains on bits 42:32 and one
``reg_clk`` chain on bit 43.

Clock gates are ICGx1 cells behind the ``cfr_clock_gate`` wrapper, with the
test enable driven by ``scan_en``. Registers behind a gate have the core reset
in their enable.

6 Size
======

The planned sizes were about 26,000 cells for a tile and 19,000 for the top's
own logic. The first syntheses, with scan flops swapped in after synthesis,
give the figures in the following table. Runs are described in ``runs/``.

===========================  ==========  ==========  ==================
netlist                      cells       flops       run
===========================  ==========  ==========  ==================
tile, synthesized            17,563      372         tile-r2
tile, placed                 18,229      372         tile-r2
top's own, DFT_BINS = 8      41,590      3,564       top-s1
top's own, DFT_BINS = 4      26,616      3,040       top-r1
top's own, placed            33,235      3,210       top-r4
===========================  ==========  ==========  ==================

The DFT bin count moves the top's size most, by about 3,700 cells for each
bin, because every bin rotates its sum by an exact constant twiddle in every
decimated sample. ``DFT_BINS`` is therefore set to 4, the value of the
accepted range (4 to 12) nearest the planned 19,000. With 4 bins the pull-in
range is bins -2 to +1, and a residual between -320 and +192 frequency LSBs
from the held frequency is loaded to within 64 LSBs. Outside that range the
load is not defined: a residual of 384 falls on nulls of every bin and loads
bin 0, and with noise a residual near the edge can load the wrong edge bin. A
wider acquisition range needs 8 bins. The planned sizes are corrected to about
18,000 cells for a tile and 27,000 synthesized (33,000 placed) for the top's
own logic, about 325,000 placed cells in all (runs tile-r2 and top-r4).

7 Floorplan
===========

7.1 Tile
--------

The tile outline is derived from its synthesized area. With the flops counted
as scan flops (2,104 um2 with the lane term of R13), a core utilization of
60%, a 2:1 outline and a margin of two rows at the north and south edges,
the core is 83.8 x 41.9 um and the die 85.9 x 42.9 um, with the long side
east-west (``flow/common/outline.tcl``). The outline goal of 3,725 um2 sets
the margin, since four rows gave a die of 88.0 x 44.0 um with this netlist. The pins are grouped by interface on M4 (west and east) and M5
(north and south).

=========  =================================================================
edge       pins
=========  =================================================================
west       ``in_``, ``bc_``, ``red_``, ``lane_id``, ``rst_n``, ``scan_``
east       ``out_``
north      ``link_in``, ``clk`` near the middle
south      ``link_out``
=========  =================================================================

The tile routes on M2 to M6. Its supply pins are the M6 straps.

7.2 Top
-------

The top's core utilization counts its standard cells, both SRAMs and the 16
tile outlines over the core area. At 54% and 3:2 with the long side
north-south, ``flow/cfr_top/floorplan.tcl`` computes the core from the
synthesized areas. Run top-r1 gave a core of 281.2 x 421.7 um.

The tiles stand in two columns of eight. The row pitch is the tile height plus
the channel, rounded up to whole standard-cell rows, which gives channels of
8.1 um (the limit is 12 um). The north and south margins share the rest of the
core height, about 9.5 um each. West-column tiles are R0 and hold lanes 0 to 7
from north to south. East-column tiles are MX and hold lanes 8 to 15 from
south to north, so every link joins neighbouring tiles and the lane 7 to 8 and
15 to 0 links cross the south and north margins. Row r carries lanes r and
15-r, and the ``eq_`` and ``pr_`` pins of both lanes are placed at that row's
height.

A west band of about 78 um holds the equalizer registers beside the pins, the
loop core, the power monitor, the DFT, both SRAMs and the feedback registers,
with the register port, ``csr`` and burst context at its north end. The SRAMs
stand 12 um west of the tile column with their pins facing west, towards their
logic. An east band of about 22 um holds ``pr_bank``. M7 runs north-south, so
the top routes over the tiles only in that direction, and east-west traffic to
the east column uses the row channels and the margins.

8 Power grid
============

The supply is one VDD and VSS pair. The tile grid has the M1 and M2 rails and
straps on M5 and M6, and the M6 straps are its supply pins. The top adds M7
straps over the tiles and the rows, and an M8 and M9 mesh that carries power
only. The static drop is shared out as 1.0% inside a tile and 2.0% at the top,
so the sum stays within 3% per rail, with each SRAM counted at 3 mW. The top
is fed through flip-chip bumps on a 50 um grid for each rail, the VSS grid
offset by half a pitch in both directions. Each bump's 16 um pad lands on the
nearest M9 strap of its rail. The tile is fed over its M6 straps from the
top's grid.

9 Clock tree
============

``clk`` enters on the north edge above the vertical channel. Three kinds of
sinks are clocked in different ways, as listed in the following table.

=====================  ==================================================
sinks                  clock structure
=====================  ==================================================
top registers          the tree builder's tree, LVT buffers, wires
                       estimated on M5
port registers         a tree of their own in each band (``port_clocks.tcl``)
16 tile clock pins     a distribution of their own (``tile_clocks.tcl``)
SRAM clock pins        the nearest ungated leaf of the register tree
=====================  ==================================================

The tile clock pins sit in the horizontal channels beside the vertical
channel, one west and one east pin in each tile row. Their distribution runs
from the port down the vertical channel to the middle of the tile stack, then
as a binary tree along the channel to one tap in each tile row, and from each
tap over two equal branches to a driver beside each pin. Every pin is the
same number of stages and about the same wire from the port. The long nets
take a rule of twice the spacing. A pad of buffers ahead of the
root sets the common delay, so that each pin is earlier than the mean arrival
at the top's registers by the tile's insertion delay (``max_clock_tree_path``
of the tile's view, times the late derate of 1.05), and the size of each
pin's driver trims the pin. The tree builder never sees the tiles, so it
does not use that arc.

The registers of the equalizer, feedback, recovery and framer ports stand in
three bands, along the west edge, in the vertical channel and along the east
edge. Each band's registers are halved the same number of times, with a
leaf driver for every group and a buffer at every split, and a pad ahead of
each band's root brings the band's mean to the mean arrival of all
registers, from which the port budgets count. A group holds at most 40
registers. The halving goes deeper while a group spans more than 30 um and
still holds 8 or more, and each cut falls in the widest gap of the middle
third, because the registers stand in clusters near their data and a group
cut by count alone spread over 180 um.

A register more than 30 um from its leaf driver, on either kind of tree,
moves to the nearest leaf of the same tree and depth when that one is 10 um
nearer. Where there is none, it gets a driver of its own beside it, fed from
the net that feeds its leaf, so that its stage count stays the same. A
register that the tree builder hangs on an upper net moves to a leaf within
30 um or gets a driver of its own on that net.

The output stage of the core reset synchronizer is clocked early on
purpose (``reset_clock.tcl``). Its reset reaches the ``rst_n`` pins of all
16 tiles, which take it about 400 ps before their clock at SS, from the
north-west corner where the synchronizer stands by its pin. The register
gets a driver of its own, fed from the ungated net of the tree builder within
60 um whose arrival, with that driver, lies nearest 150 ps before its own
(``RESET_CLOCK_ADVANCE``). The first stage keeps its leaf, so the step
between the stages gains hold margin; the hold repair of global routing
mends the paths from the second stage that the advance makes short.

The pads and drivers are set twice: after the tree on placement parasitics,
and in a stage of their own on global-route parasitics, each time against
that stage's mean register arrival. The routed database is then measured on
extracted parasitics at SS and FF (``make top-clock-offsets``).
