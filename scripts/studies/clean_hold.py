# ============================================================================
# clean_hold.py : a gear held on a clean input, by phase and scale
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPOSITORY, 'model'))

import cfr_model
import generate_vectors as vectors
from cfr_model import ADDRESS_FREQ, ADDRESS_GEAR, ADDRESS_GEAR_DWELL, LANES, pack_sample, rne, sat

CARRIER = 10000
WARM = 1000
SPAN = 5000

model_top_clock = cfr_model.CfrTop.clock


def number_list(text, kind=float):
    return tuple(kind(field) for field in text.split(','))


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class PhasedSource:
    # QPSK on both polarizations, with the constellation turned by degrees
    # after derotation while F equals the carrier. The first group must meet
    # a base phase of zero, so the source starts after the FREQ write and
    # before any valid sample has stepped the NCO.
    def __init__(self, seed, amplitude, carrier, degrees):
        self.rng = random.Random(seed)
        self.amplitude = amplitude
        self.step = 2 * math.pi * carrier / (1 << 22)
        self.base = math.radians(degrees) + self.step

    def next(self):
        words = []
        for lane in range(LANES):
            rotation = cmath.exp(1j * (self.base + self.step * lane))
            signs = self.rng.getrandbits(4)
            values = [self.amplitude if (signs >> bit) & 1 else -self.amplitude for bit in range(4)]
            x = complex(values[0], values[1]) * rotation
            y = complex(values[2], values[3]) * rotation
            words.append(pack_sample(sat(round(x.real), 8), sat(round(x.imag), 8),
                                     sat(round(y.real), 8), sat(round(y.imag), 8)))
        self.base = math.fmod(self.base + 16 * self.step, 2 * math.pi)
        return 1, words


def scale_error_sum(scale):
    # s6 is scaled where the next T7 update reads it
    def top_clock(self, pins):
        model_top_clock(self, pins)
        self.s6 = round(scale * self.s6)

    cfr_model.CfrTop.clock = top_clock


def use_former_integrator():
    # Integral step rne(s6, ki) on the integer part, as before the fraction
    # bits, with the fraction left at its load value
    def integrator_step(integer, fraction, s6, ki):
        return sat(integer + rne(s6, ki), 22), fraction

    cfr_model.integrator_step = integrator_step


def derotated_degrees(bench):
    # Mean turn of the X symbols of every lane from the QPSK points, on the
    # first valid group out of T1
    turns = []
    for tile in bench.model.tiles:
        yi, yq = tile.y[0], tile.y[1]
        turns.append(math.degrees(cmath.phase(complex(yi, yq) ** 4 / -1)) / 4)
    return sum(turns) / len(turns)


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def held_run(gear, amplitude, degrees, scale, seed):
    scale_error_sum(scale)
    bench = vectors.TopBench('clean_hold', seed)
    bench.source = PhasedSource(seed, amplitude, CARRIER, degrees)
    bench.power_on()
    bench.traffic_on = False
    bench.write(ADDRESS_GEAR_DWELL, 0)
    bench.write(ADDRESS_GEAR, gear)
    bench.write(ADDRESS_FREQ, CARRIER)
    bench.wait_host()
    start = bench.events['freq_write'][-1] + 1
    bench.run(start + 4 - bench.line)
    assert bench.model.phase == 0 and bench.model.freq == CARRIER
    bench.traffic_on = True

    bench.run_until(lambda b: b.model.tiles[0].v1, 20, 'first valid group')
    turn = derotated_degrees(bench)
    first = start + WARM
    bench.run(first + SPAN - bench.line)
    assert bench.model.gear == gear
    errors = [freq - CARRIER for freq in bench.freq_history[first:first + SPAN]]
    rms = math.sqrt(sum(error * error for error in errors) / SPAN)
    return rms, max(abs(error) for error in errors), turn


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--gear', type=int, default=0)
    parser.add_argument('--amplitude', type=int, default=68)
    parser.add_argument('--phases', type=number_list, default=(15.0, 20.0, 25.0, 30.0))
    parser.add_argument('--scales', type=number_list, default=(1.0, 2.3, 2.6, 4.0))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--former-integrator', action='store_true')
    options = parser.parse_args()
    if options.former_integrator:
        use_former_integrator()

    print('Gear %d held at %d per component, carrier %d LSBs, cycles %d to %d after the FREQ write'
          % (options.gear, options.amplitude, CARRIER, WARM, WARM + SPAN))
    print('rms of F less the carrier (peak), LSBs, and the measured turn of the first group\n')
    for degrees in options.phases:
        cells = []
        for scale in options.scales:
            rms, peak, turn = held_run(options.gear, options.amplitude, degrees, scale, options.seed)
            cells.append('scale %-4g %7.1f (%5d)' % (scale, rms, peak))
        print('%5g deg  turn %5.1f  %s' % (degrees, turn, '  '.join(cells)), flush=True)


if __name__ == '__main__':
    main()
