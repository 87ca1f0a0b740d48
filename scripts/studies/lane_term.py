# ============================================================================
# lane_term.py : lane phase rules against latency and loop limits
# ============================================================================

import cmath
import math
import os
import random
import sys
import traceback

import numpy

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, 'model'))

import cfr_model
import generate_vectors as vectors
import test_model
from cfr_model import (ADDRESS_FREQ, ADDRESS_GEAR, ADDRESS_GEAR_DWELL, GEAR_KI_RESET,
                       GEAR_KP_RESET, LANES, pack_sample, sat)

# Lane phase P + (offset + k) * F for each rule
RULES = (('present', 0), ('block', 16), ('lane', 1))

GEARS = range(8)
HELD_AMPLITUDE = 68
HELD_SCALES = (1.0, 1.25, 2.3)
HELD_PHASES = range(0, 90, 5)
HELD_CARRIER = 10000
HELD_WARM = 1000
HELD_SPAN = 5000

present_tile_edge = cfr_model.Tile.edge
present_top_clock = cfr_model.CfrTop.clock


def gains(gear):
    return (GEAR_KP_RESET >> (4 * gear)) & 0xF, (GEAR_KI_RESET >> (4 * gear)) & 0xF


# ----------------------------------------------------------------------------
# Model with another lane rule
# ----------------------------------------------------------------------------

def use_rule(offset, scale=1.0):
    # The T9 index is written again after the model's own edge, and s6 is
    # scaled where the next T7 update reads it.
    def tile_edge(self, rst_n, lane_id, in_valid, in_data, bc_phase, bc_freq, *rest):
        present_tile_edge(self, rst_n, lane_id, in_valid, in_data, bc_phase, bc_freq, *rest)
        if rst_n and self.known:
            self.ph9 = ((bc_phase + (offset + lane_id) * bc_freq) & 0x3FFFFF) >> 12

    def top_clock(self, pins):
        present_top_clock(self, pins)
        self.s6 = round(scale * self.s6)

    cfr_model.Tile.edge = tile_edge
    cfr_model.CfrTop.clock = top_clock
    test_model._RUNS.clear()


# ----------------------------------------------------------------------------
# Linear loop
# ----------------------------------------------------------------------------

def detector(offset):
    # Weights of F from 2 and 3 edges before the sample's T0, over 16 lanes.
    # Lanes 1 to 15 turn by F(n-2). Lane 0 turns from lane 15 of the sample
    # before by offset * F(n-2) + (1 - offset) * F(n-3), since P stepped by
    # 16 * F(n-3) between them.
    return {2: (15 + offset) / 16, 3: (1 - offset) / 16}


def spectral_radius(gain, weights, kp, ki):
    # 1 + G H(z) z**-9 (2**-kp + 2**-ki / (1 - 1/z)) = 0, as a polynomial in 1/z
    coefficients = numpy.zeros(16)
    coefficients[0] += 1.0
    coefficients[1] -= 1.0
    for delay, weight in weights.items():
        coefficients[delay + 9] += gain * weight * (2.0 ** -kp + 2.0 ** -ki)
        coefficients[delay + 10] -= gain * weight * 2.0 ** -kp
    return max(abs(numpy.roots(coefficients)))


def gain_limit(weights, kp, ki):
    gain = 0.01
    while spectral_radius(gain, weights, kp, ki) < 1.0:
        gain *= 1.01
    low, high = gain / 1.01, gain
    for _ in range(50):
        middle = 0.5 * (low + high)
        if spectral_radius(middle, weights, kp, ki) < 1.0:
            low = middle
        else:
            high = middle
    return low


# ----------------------------------------------------------------------------
# Gear 0 held on a clean input
# ----------------------------------------------------------------------------

class HeldSource:
    def __init__(self, seed, amplitude, carrier, degrees):
        self.rng = random.Random(seed)
        self.amplitude = amplitude
        self.carrier = carrier
        self.base = math.radians(degrees)

    def next(self):
        step = 2 * math.pi * self.carrier / (1 << 22)
        words = []
        for lane in range(LANES):
            rotation = cmath.exp(1j * (self.base + step * lane))
            signs = self.rng.getrandbits(4)
            values = [self.amplitude if (signs >> bit) & 1 else -self.amplitude for bit in range(4)]
            x = complex(values[0], values[1]) * rotation
            y = complex(values[2], values[3]) * rotation
            words.append(pack_sample(sat(round(x.real), 8), sat(round(x.imag), 8),
                                     sat(round(y.real), 8), sat(round(y.imag), 8)))
        self.base = math.fmod(self.base + 16 * step, 2 * math.pi)
        return 1, words


def held_rms(degrees):
    bench = vectors.TopBench('held', 5)
    bench.source = HeldSource(5, HELD_AMPLITUDE, HELD_CARRIER, degrees)
    bench.power_on()
    bench.write(ADDRESS_GEAR_DWELL, 0)
    bench.write(ADDRESS_GEAR, 0)
    bench.write(ADDRESS_FREQ, HELD_CARRIER)
    bench.wait_host()
    first = bench.events['freq_write'][-1] + 1 + HELD_WARM
    bench.run(first + HELD_SPAN - bench.line)
    errors = [freq - HELD_CARRIER for freq in bench.freq_history[first:first + HELD_SPAN]]
    return math.sqrt(sum(error * error for error in errors) / HELD_SPAN)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    print('Limit of G, gears 0 to 7')
    for name, offset in RULES:
        limits = [gain_limit(detector(offset), *gains(gear)) for gear in GEARS]
        print('%-8s %s' % (name, '  '.join('%7.2f' % limit for limit in limits)))

    print('\nLatency probes, lanes 0 to 15, and the turn check of run freq_step')
    for name, offset in RULES:
        use_rule(offset)
        bench = vectors.build_top('latency')
        for probe in bench.results['probes']:
            print('%-8s line %4d %-9s gaps %-18s %s'
                  % (name, probe['sample_line'], probe['pattern'],
                     ','.join(str(gap) for gap in probe['gaps']) or 'none',
                     ' '.join(str(latency) for latency in probe['latencies'])))
        try:
            test_model.test_lane_phasors_step_by_the_registered_frequency()
            print('%-8s freq_step turns as the model test expects' % name)
        except AssertionError as error:
            detail = str(error).split('\n')[0] or traceback.extract_tb(error.__traceback__)[-1].line
            print('%-8s freq_step fails: %s' % (name, detail))

    print('\nGear 0 held at %d per component, rms of F less the carrier, worst of %d phases'
          % (HELD_AMPLITUDE, len(HELD_PHASES)))
    for name, offset in RULES:
        worst = []
        for scale in HELD_SCALES:
            use_rule(offset, scale)
            worst.append(max((held_rms(degrees), degrees) for degrees in HELD_PHASES))
        print('%-8s %s' % (name, '  '.join('scale %.2f %7.1f (%2d deg)' % (scale, rms, degrees)
                                           for scale, (rms, degrees) in zip(HELD_SCALES, worst))))


if __name__ == '__main__':
    main()
