# ============================================================================
# test_model.py : checks of the Ixworth-CFR reference model
# ============================================================================

import cmath
import filecmp
import math
import os
import random
import re
import subprocess
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate_vectors as vectors
from cfr_model import (DEFAULT_DFT_BINS, GEAR_KI_RESET, GEAR_KP_RESET, CfrTop, Tile, TopInputs, rne, sat, usat, unpack_sample, phasor, SINE_TABLE, LANES,
                       LOOP_LATENCY, ADDRESS_ID, ADDRESS_CONTROL,
                       ADDRESS_GEAR_DWELL, ADDRESS_GEAR_KP, ADDRESS_GEAR_KI, ADDRESS_FREEZE,
                       ADDRESS_FREQ, ADDRESS_GEAR, ADDRESS_CTX_INDEX, ADDRESS_CTX_DATA,
                       FRACTION_BITS, FRACTION_HALF, integrator_step, to_signed,
                       to_unsigned)


_RUNS = {}


def top_run(name):
    if name not in _RUNS:
        _RUNS[name] = vectors.build_top(name)
    return _RUNS[name]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def reference_rne(value, shift):
    exact = Fraction(value, 1 << shift)
    low = math.floor(exact)
    rest = exact - low
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and low % 2):
        return low + 1
    return low


def test_rne_ties_go_to_even():
    assert rne(5, 1) == 2
    assert rne(7, 1) == 4
    assert rne(-5, 1) == -2
    assert rne(-7, 1) == -4
    assert rne(1, 1) == 0
    assert rne(-1, 1) == 0
    assert rne(-3, 1) == -2
    assert rne(10, 2) == 2
    assert rne(11, 2) == 3
    assert rne(9, 2) == 2
    assert rne(-9, 2) == -2
    assert rne(-11, 2) == -3
    assert rne(1234, 0) == 1234


def test_rne_matches_exact_rounding():
    rng = random.Random(5)
    for _ in range(5000):
        shift = rng.randint(0, 14)
        value = rng.randint(-(1 << 26), 1 << 26)
        assert rne(value, shift) == reference_rne(value, shift)


def test_saturation():
    assert sat(127, 8) == 127
    assert sat(128, 8) == 127
    assert sat(-128, 8) == -128
    assert sat(-129, 8) == -128
    assert sat(-5, 8) == -5
    assert sat(1 << 30, 22) == (1 << 21) - 1
    assert usat(-1, 12) == 0
    assert usat(4096, 12) == 4095
    assert usat(4095, 12) == 4095
    assert usat(70000, 16) == 65535


def test_sine_table_and_phasor_angle():
    assert SINE_TABLE[0] == 1
    assert SINE_TABLE[255] == 255
    tile = Tile()
    tile.edge(0, 0, 0, 0, 0, 0, 0, 0, 0, 0)
    for ph9 in (0, 100, 256, 511, 700, 1023):
        tile.ph9 = ph9
        tile.edge(1, 0, 0, 0, 0, 0, 0, 0, 0, 0)
        angle = cmath.phase(complex(tile.cos, tile.sin))
        expected = 2 * math.pi * (ph9 + 0.5) / 1024
        error = (angle - expected + math.pi) % (2 * math.pi) - math.pi
        assert abs(error) < 0.01


# ----------------------------------------------------------------------------
# Review findings
# ----------------------------------------------------------------------------

def residual_angles(bench, first_line):
    angles = {}
    valid_lines = []
    for line in range(first_line, bench.line):
        value = int(bench.out_lines[line], 16)
        if not (value >> 512) & 1:
            continue
        total = 0j
        for lane in range(LANES):
            xi, xq, yi, yq = unpack_sample(value >> (32 * lane))
            total += complex(xi, xq) ** 4 + complex(yi, yq) ** 4
        angles[line] = cmath.phase(total)
        valid_lines.append(line)
    return angles, valid_lines


def wrapped_degrees(difference):
    return math.degrees((difference + math.pi) % (2 * math.pi) - math.pi)


def test_phase_is_continuous_across_valid_gaps():
    bench = top_run('gaps')
    angles, valid_lines = residual_angles(bench, 300)
    gap_jumps = []
    for before, after in zip(valid_lines, valid_lines[1:]):
        if after - before > 1:
            gap_jumps.append((after - before - 1,
                              abs(wrapped_degrees(angles[after] - angles[before]))))
    assert len(gap_jumps) > 20
    assert max(length for length, _ in gap_jumps) >= 5
    assert max(jump for _, jump in gap_jumps) < 20.0


RESET_END = 120


def test_lane0_error_waits_for_wrap_register():
    bench = vectors.TopBench('wrap', 41)
    history = []
    bench.probes.append(lambda bench, line: history.append(
        (bench.model.tiles[0].red_err, bench.model.wrap_loaded, bench.model.wrap_z,
         bench.model.tiles[LANES - 1].v3, bench.model.tiles[1].red_err)))
    source = bench.source
    source.offset = 700
    source.valid_mode = 'gaps'
    bench.power_on(traffic=True)
    bench.run(150)
    bench.announce(0x01)
    bench.run(120)
    source.valid_mode = 'random'
    source.valid_probability = 0.3
    bench.announce(0x02)
    bench.run(200)

    starts = set(bench.events['burst_start']) | set(bench.events['reset'])
    blocked = 0
    lane0_errors = 0
    for line in range(RESET_END, len(history)):
        red_err, _, wrap_z, _, lane1_err = history[line]
        if red_err:
            lane0_errors += 1
            assert history[line - 2][1] == 1
        elif lane1_err and not history[line - 2][1]:
            blocked += 1
        previous = history[line - 1]
        if wrap_z != previous[2] or (history[line][1] and not previous[1]):
            assert previous[3] == 1
        if line in starts:
            assert history[line][1] == 0
    assert lane0_errors > 100
    assert blocked >= 2


def test_pullin_loads_from_x_polarization_only():
    bench = vectors.TopBench('pullin', 13)
    sums = {'x': 0.0, 'both': 0.0, 'cycles': 0}

    def probe(bench, line):
        model = bench.model
        if model.hold and not model.control and model.zv:
            x_sum = 0j
            both = 0j
            for tile in model.tiles:
                zi_x, zq_x, zi_y, zq_y = tile.z
                x_sum += complex(zi_x, zq_x)
                both += complex(zi_x + zi_y, zq_x + zq_y)
            sums['x'] += abs(x_sum)
            sums['both'] += abs(both)
            sums['cycles'] += 1
            assert complex(model.zs_i, model.zs_q) != 0j

    bench.probes.append(probe)
    vectors.run_pullin(bench)
    assert sums['cycles'] > 400
    assert sums['x'] / sums['cycles'] > 5000
    assert sums['both'] < 0.15 * sums['x']

    # The residual of 300 lies at bin 2.3; bins beyond DFT_BINS/2-1 do not exist.
    first, second = bench.results['loads']
    expected_bin = min(bench.model.dft_bins // 2 - 1, round(300 / 128))
    for load in (first, second):
        assert load['integrator_before'] == 40000
        assert load['integrator'] == 40000 + 128 * expected_bin
        assert load['peak_bin'] == expected_bin
    settled = first['settled']
    assert abs(sum(settled) / len(settled) - 40300) < 100


def test_context_entries_need_a_load_in_their_burst():
    bench = vectors.TopBench('context', 42)
    source = bench.source
    source.offset = 200
    bench.power_on()
    bench.run(10)
    model = bench.model

    # first announcement after reset, nothing active
    bench.announce(0x0A)
    bench.run(12)
    assert 'context_write' not in bench.events
    assert model.hold and model.active_src == 0x0A

    # B before A has loaded: A is written but stays invalid
    bench.run(100)
    bench.announce(0x0B)
    bench.run(12)
    assert len(bench.events['context_write']) == 1
    assert model.context_valid[0x0A] == 0

    # A again is not restored
    bench.announce(0x0A)
    bench.run(12)
    assert 'restore' not in bench.events
    assert model.context_valid[0x0B] == 0
    assert model.hold

    # A loads, then B and A again: A is restored
    bench.run_until(lambda b: b.model.acquired, 900, 'DFT load')
    load_integrator = model.integrator
    bench.run(50)
    bench.announce(0x0B)
    bench.run(12)
    assert model.context_valid[0x0A] == 1
    bench.announce(0x0A)
    bench.run(12)
    assert len(bench.events['restore']) == 1
    assert model.acquired and not model.hold
    assert model.integrator != 0 and abs(model.integrator - load_integrator) < 3000


def test_loop_latency_is_the_specified_constant():
    specification = os.path.join(vectors.REPOSITORY, 'doc', 'specification.rst')
    with open(specification) as handle:
        assert 'The loop latency is %d cycles.' % LOOP_LATENCY in handle.read()
    steps = top_run('workload').results['steps']
    assert len(steps) == 3
    assert [step['latency'] for step in steps] == [LOOP_LATENCY] * 3
    for step in steps:
        assert step['first_change'] == step['step_line'] + 5


def test_phase_step_check_fails_with_the_constant_at_48():
    bench = vectors.TopBench('workload_at_48', 11)
    with pytest.raises(vectors.BenchError, match='phasor change at 1485 hidden until 1489'):
        vectors.run_workload(bench, 48)


def test_latency_probes_follow_the_lane_rules():
    # Every lane takes the correction at the loop latency, whatever the gaps
    probes = top_run('latency').results['probes']
    assert {probe['pattern'] for probe in probes} == {'always', 'quarter'}
    assert any(LOOP_LATENCY in probe['gaps'] for probe in probes)
    for probe in probes:
        assert probe['latencies'] == [LOOP_LATENCY] * LANES
    assert min(abs(probe['lane_0_turn']) for probe in probes) >= 4


def test_latency_probe_fails_with_the_turned_sample_at_48():
    bench = vectors.TopBench('latency_at_48', 23)
    with pytest.raises(vectors.BenchError, match='lane 0 phasor change at 244 hidden until 247'):
        vectors.run_latency(bench, vectors.LATENCY_AMPLITUDE)


def integrator_value(entry):
    return entry['integrator'], entry['fraction']


def updated_integrator(entry, ki):
    return integrator_step(entry['integrator'], entry['fraction'], entry['s6'], ki)


def test_freeze_zeroes_errors_from_the_sample_after_the_trip():
    bench = vectors.TopBench('freeze', 43)
    history = []

    def probe(bench, line):
        model = bench.model
        xi_x, xq_x, xi_y, xq_y = model.tiles[0].x
        history.append({'v0': model.tiles[0].v0,
                        'power': xi_x * xi_x + xq_x * xq_x + xi_y * xi_y + xq_y * xq_y,
                        'frozen': model.frozen,
                        'errors': [tile.red_err for tile in model.tiles],
                        's6': model.s6,
                        'v6': model.v6,
                        'hold': model.hold,
                        'gear': model.gear,
                        'dwell': model.dwell_count,
                        'integrator': model.integrator,
                        'fraction': model.integrator_fraction,
                        'prop': model.prop})

    bench.probes.append(probe)
    source = bench.source
    source.offset = 250
    bench.power_on()
    bench.write(vectors.ADDRESS_FREEZE, 0x0010_0003)
    bench.wait_host()
    bench.run(200)
    step_line = bench.line
    source.amplitude = 80
    bench.run(60)

    # first sample of the step in T0 at edge t
    t = next(line for line in range(step_line, len(history))
             if history[line]['v0'] and history[line]['power'] > 16000)
    assert all(entry['v0'] and entry['power'] < 14000 for entry in history[t - 20:t])
    assert [line for line in bench.events['trip'] if line > step_line - 100] == [t + 5]
    assert not any(entry['frozen'] for entry in history[t - 20:t + 5])
    assert history[t + 5]['frozen']

    # the tripping sample still reaches s6, the next one is zeroed
    assert any(history[t + 5]['errors'])
    assert history[t + 7]['s6'] == sum(history[t + 5]['errors'])
    for line in range(t + 6, t + 6 + 16):
        assert history[line - 1]['frozen']
        assert not any(history[line]['errors'])

    # the sample before the trip still updates the loop
    before_trip = history[t + 6]
    ki = (bench.model.gear_ki >> (4 * before_trip['gear'])) & 0xF
    assert before_trip['v6'] and not before_trip['hold']
    assert integrator_value(history[t + 7]) == updated_integrator(before_trip, ki)
    assert history[t + 7]['dwell'] == before_trip['dwell'] + 1

    # the loop ignores the error of the tripping sample
    trip_sample = history[t + 7]
    kp = (bench.model.gear_kp >> (4 * trip_sample['gear'])) & 0xF
    ki = (bench.model.gear_ki >> (4 * trip_sample['gear'])) & 0xF
    assert trip_sample['v6'] and not trip_sample['hold']
    assert rne(trip_sample['s6'], kp) != 0
    assert updated_integrator(trip_sample, ki) != integrator_value(trip_sample)
    assert integrator_value(history[t + 8]) == integrator_value(trip_sample)
    assert history[t + 8]['prop'] == 0

    # the loop stands still while frozen and resumes after the release
    release = next(line for line in range(t + 6, len(history)) if not history[line]['frozen'])
    assert release + 4 < len(history)
    dwell = trip_sample['dwell']
    assert trip_sample['gear'] < 7 and dwell + 2 < bench.model.gear_dwell
    for line in range(t + 8, release + 3):
        assert integrator_value(history[line]) == integrator_value(trip_sample)
        assert history[line]['prop'] == 0
        assert history[line]['dwell'] == dwell
    for line in range(release + 3, release + 5):
        before = history[line - 1]
        ki = (bench.model.gear_ki >> (4 * before['gear'])) & 0xF
        kp = (bench.model.gear_kp >> (4 * before['gear'])) & 0xF
        assert before['v6'] and not before['hold']
        assert integrator_value(history[line]) == updated_integrator(before, ki)
        assert history[line]['prop'] == rne(before['s6'], kp)
        assert history[line]['dwell'] == before['dwell'] + 1


def valid_symbols(bench):
    # Input and derotated symbol of every valid lane at the ports, in order
    for line in range(5, bench.line):
        value = int(bench.out_lines[line], 16)
        if not (value >> 572) & 1 or not (value >> 512) & 1:
            continue
        applied = int(bench.in_lines[line - 5], 16)
        for lane in range(LANES):
            yield (line, lane, unpack_sample(applied >> (32 * lane)),
                   unpack_sample(value >> (32 * lane)))


def phasor_turns(bench):
    # Turn of the phasor between consecutive symbols, as the input's turn less
    # the output's, with its bound from the table step, the table rounding and
    # the output rounding of both symbols
    table = max(abs(cmath.phase(complex(*phasor(ph9)) * cmath.exp(-2j * math.pi * (ph9 + 0.5) / 1024)))
                for ph9 in range(1024))
    table = 2 * (math.pi / 1024 + table)
    previous = None
    for line, lane, applied, derotated in valid_symbols(bench):
        if previous is not None:
            for pol in (0, 2):
                x_a = complex(*previous[2][pol:pol + 2])
                x_b = complex(*applied[pol:pol + 2])
                y_a = complex(*previous[3][pol:pol + 2])
                y_b = complex(*derotated[pol:pol + 2])
                turn = cmath.phase(x_b * x_a.conjugate()) - cmath.phase(y_b * y_a.conjugate())
                bound = table + math.asin(0.5 * math.sqrt(2) / abs(y_a)) + math.asin(
                    0.5 * math.sqrt(2) / abs(y_b))
                yield line, previous[1], wrapped_degrees(turn), math.degrees(bound)
        previous = (line, lane, applied, derotated)


def test_lane_phasors_step_by_the_registered_frequency():
    # After a FREQ write, the first group at the new word steps by it from
    # lane 15 of the group before. No symbol pair turns by anything else.
    bench = top_run('freq_step')
    words = [0, vectors.FREQ_STEP, -vectors.FREQ_STEP]
    steps = [360.0 * word / (1 << 22) for word in words]
    used = [0] * len(words)
    switches = []
    index = 0
    for line, lane_before, turn, bound in phasor_turns(bench):
        if abs(wrapped_degrees(math.radians(turn - steps[index]))) <= bound:
            used[index] += 1
            continue
        assert index + 1 < len(steps), 'line %d turns %.3f degrees' % (line, turn)
        assert abs(wrapped_degrees(math.radians(turn - steps[index + 1]))) <= bound, \
            'line %d lane %d turns %.3f degrees' % (line, (lane_before + 1) % LANES, turn)
        assert lane_before == LANES - 1
        index += 1
        used[index] += 1
        switches.append(line)
    assert len(switches) == 2
    assert min(used) > 64 * LANES
    assert switches == [line + 5 for line in bench.events['freq_write']]


def test_proportional_term_reaches_valid_groups_across_gaps():
    bench = top_run('gaps')
    stretches = bench.results['periodic']
    assert [period for period, _, _ in stretches] == [4, 3]
    valid = [(int(text, 16) >> 512) & 1 for text in bench.in_lines]
    fb_freq = [(int(text, 16) >> 513) & 0x3FFFFF for text in bench.out_lines]
    for period, start, end in stretches:
        groups = [line for line in range(start + 20, end) if valid[line]]
        assert len(groups) > 60
        assert all(later - earlier == period for earlier, later in zip(groups, groups[1:]))

        # The group applied on line M is derotated with F from edge M+1, and
        # that F holds the proportional term of the last valid error.
        with_prop = sum(bench.freq_history[line + 1] != bench.integrator_history[line]
                        for line in groups)
        assert with_prop > 0.8 * len(groups)

        # Each value of fb_freq reaches the group of a valid line
        used = set(line + 2 for line in groups)
        changes = [line for line in range(groups[0] + 13, groups[-1] + 3)
                   if fb_freq[line] != fb_freq[line - 1]]
        assert len(changes) > 40
        for first, following in zip(changes, changes[1:]):
            assert used & set(range(first, following)), 'fb_freq on line %d unused' % first


def test_peak_search_ties_go_to_the_lower_bin():
    bench = top_run('dft_peak')
    ties = bench.results['ties']
    assert len(ties) == 6
    for number, (magnitudes, peak) in enumerate(ties):
        lower = number // 2
        lead = number % 2
        assert magnitudes[lower + 1] - magnitudes[lower] == lead
        best = magnitudes.index(max(magnitudes))
        assert best == lower + lead
        assert peak == (best - bench.model.dft_bins // 2) & 0xF

    # A tone on lanes 6 to 9 alone at a residual of 100 loads bin 1, and one
    # midway between bins -1 and 0 loads either.
    first, second = bench.results['loads']
    assert first == 128
    assert second in (-128, 0)


def test_reset_repeats_the_held_access():
    bench = top_run('reset_core')
    accesses = bench.events['access']
    held_writes = [access for access in bench.host.log if access.hold]
    assert [(access.address, access.next_address, access.next_data) for access in held_writes] == [
        (0x0C, ADDRESS_FREQ, None), (ADDRESS_GEAR_DWELL, None, 0x0789)]
    for held in held_writes:
        reset = bench.first_event_line('reset', held.acknowledged)
        repeat = min(line for line in accesses if line > reset)
        assert repeat < held.finished

        # The host presents its next address or data while it holds reg_req
        pins = unpack_top_inputs(bench.in_lines[repeat - 3])
        assert pins.reg_req
        assert pins.reg_addr == (held.next_address if held.next_address is not None else held.address)
        assert pins.reg_wdata == (held.next_data if held.next_data is not None else held.data)
    assert 'freq_write' not in bench.events
    assert bench.host.log[-1].address == ADDRESS_GEAR_DWELL and not bench.host.log[-1].write
    assert bench.results['held_dwell'] == 0x0456


# ----------------------------------------------------------------------------
# Input level range
# ----------------------------------------------------------------------------

def test_reset_gear_table_matches_the_documents():
    with open(os.path.join(vectors.REPOSITORY, 'doc', 'specification.rst')) as handle:
        section = handle.read().split('3.6 Gear sequencer')[1].split('3.7 Power monitor')[0]
    rows = re.findall(r'^(\d)\s+(\d+)\s+(\d+)$', section, re.M)[:8]
    assert [int(gear) for gear, _, _ in rows] == list(range(8))
    assert sum(int(kp) << 4 * int(gear) for gear, kp, _ in rows) == GEAR_KP_RESET
    assert sum(int(ki) << 4 * int(gear) for gear, _, ki in rows) == GEAR_KI_RESET

    with open(os.path.join(vectors.REPOSITORY, 'doc', 'interface.rst')) as handle:
        register_map = handle.read()
    assert re.search(r'^0x03\s+GEAR_KP\s.*\s0x%08X$' % GEAR_KP_RESET, register_map, re.M)
    assert re.search(r'^0x04\s+GEAR_KI\s.*\s0x%08X$' % GEAR_KI_RESET, register_map, re.M)
    model = CfrTop()
    assert (model.gear_kp, model.gear_ki) == (GEAR_KP_RESET, GEAR_KI_RESET)


@pytest.mark.parametrize('index', [0, 1])
def test_level_range_settles_before_the_judged_lines(index):
    bench = top_run('power_step')
    results = bench.results['levels'][index]
    assert results['amplitude'] == vectors.LEVEL_RANGE[index][0]
    assert results['gear_0']['swing'] >= vectors.LEVEL_STEP
    first = results['step_line'] + 2
    assert results['settling'] is not None
    assert first + results['settling'] < results['gear_0_end'] - vectors.LEVEL_MEAN_LINES
    steps = [line for line in bench.events['gear_step']
             if results['gear_0_end'] < line <= results['end_line']]
    assert len(steps) == 7


def test_level_check_fails_on_the_former_gear_table():
    bench = vectors.TopBench('level_former_table', 24)
    bench.power_on()
    with pytest.raises(vectors.BenchError, match='not settled after the DFT load'):
        vectors.run_level(bench, 68, -180, 2048, 0x2B, gains=(0x55443321, 0xBA987654))


# ----------------------------------------------------------------------------
# Integrator resolution
# ----------------------------------------------------------------------------

def exact_integrator_step(integer, fraction, s6, ki):
    # The step in units of 2**-11, rounded half to even, then the 22-bit clamp
    value = Fraction(integer) + Fraction(fraction, 1 << FRACTION_BITS)
    step = Fraction(s6, 1 << ki) * (1 << FRACTION_BITS)
    units = math.floor(step)
    if step - units > Fraction(1, 2) or (step - units == Fraction(1, 2) and units % 2):
        units += 1
    value += Fraction(units, 1 << FRACTION_BITS)
    value = min(max(value, Fraction(-(1 << 21))), Fraction(1 << 21) - Fraction(1, 1 << FRACTION_BITS))
    scaled = value * (1 << FRACTION_BITS)
    assert scaled.denominator == 1
    return math.floor(value), int(scaled) % (1 << FRACTION_BITS)


def test_integrator_step_keeps_the_fraction():
    rng = random.Random(151)
    cases = [((1 << 21) - 1, 2047, 1, 0), (-(1 << 21), 0, -1, 0), (5, 0, 3, 12), (5, 0, 1, 12),
             (-3, 1024, -(1 << 19), 0), ((1 << 21) - 2, 1024, (1 << 19) - 1, 0)]
    for _ in range(4000):
        cases.append((rng.randint(-(1 << 21), (1 << 21) - 1), rng.randrange(1 << FRACTION_BITS),
                      rng.randint(-(1 << 19), (1 << 19) - 1), rng.randrange(16)))
    for integer, fraction, s6, ki in cases:
        assert integrator_step(integer, fraction, s6, ki) == exact_integrator_step(integer, fraction, s6, ki)

    # An error sum of 1 moves the fraction at every gear of the reset table
    for gear in range(8):
        ki = (GEAR_KI_RESET >> (4 * gear)) & 0xF
        assert integrator_step(0, FRACTION_HALF, 1, ki) != (0, FRACTION_HALF)


# Loop gain per LSB of residual frequency (specification, section 3.6), and
# the cycles after a step at which each level is judged
LOOP_GAIN = {34: 0.039, 48: 0.63}
SETTLE_CYCLES = {34: 8192, 48: 4096}
STEP = 384
MEAN_SPAN = 256


def qpsk_bench(name, seed, amplitude, offset, es_n0=None):
    bench = vectors.TopBench(name, seed)
    bench.source = vectors.QpskSource(seed, amplitude, offset, es_n0)
    bench.power_on()
    return bench


@pytest.mark.parametrize('amplitude, es_n0', [(34, 20), (48, 10), (48, 20)])
def test_noise_gives_the_requested_es_n0(amplitude, es_n0):
    # Measured against the clean source of the same seed, which carries the
    # same symbols and carrier
    clean = vectors.QpskSource(7, amplitude, 3000)
    noisy = vectors.QpskSource(7, amplitude, 3000, es_n0)
    signal = noise = 0.0
    for _ in range(2000):
        for clean_word, noisy_word in zip(clean.next()[1], noisy.next()[1]):
            for reference, sample in zip(unpack_sample(clean_word), unpack_sample(noisy_word)):
                signal += reference * reference
                noise += (sample - reference) ** 2
    assert abs(10 * math.log10(signal / noise) - es_n0) < 0.1

    first = vectors.QpskSource(7, amplitude, 3000, es_n0)
    second = vectors.QpskSource(7, amplitude, 3000, es_n0)
    assert [first.next() for _ in range(20)] == [second.next() for _ in range(20)]


def decay_cycles(amplitude, gear, gains=LOOP_GAIN):
    # Time constant of a residual under the gear's integral and proportional terms
    gain = gains[amplitude]
    kp = (GEAR_KP_RESET >> (4 * gear)) & 0xF
    ki = (GEAR_KI_RESET >> (4 * gear)) & 0xF
    return (1 << ki) * (1 + gain / (1 << kp)) / gain


def mean_residual(bench, offset, end):
    return sum(bench.freq_history[end - MEAN_SPAN:end]) / MEAN_SPAN - offset


def expected_residual(start, stretches, end):
    # Mean over the span before end of a residual that decays from start
    # through stretches of (first line, time constant)
    total = 0.0
    for line in range(end - MEAN_SPAN, end):
        exponent = 0.0
        for index, (first, cycles) in enumerate(stretches):
            last = stretches[index + 1][0] if index + 1 < len(stretches) else line
            exponent += max(0, min(line, last) - first) / cycles
        total += start * math.exp(-exponent)
    return total / MEAN_SPAN


def assert_decay(measured, start, expected):
    # Within 5% of the starting residual and 4 LSBs of the linear loop
    assert abs(measured - expected) <= 0.05 * abs(start) + 4, \
        'residual %.1f LSBs against %.1f' % (measured, expected)


def step_with_gear_held(amplitude, gear, es_n0=None, seed=None):
    offset = 180
    seed = 60 + gear if seed is None else seed
    bench = qpsk_bench('step_%d_%d' % (amplitude, gear), seed, amplitude, offset, es_n0)
    bench.write(ADDRESS_GEAR_DWELL, 0)
    bench.write(ADDRESS_GEAR, gear)
    bench.write(ADDRESS_FREQ, offset + STEP)
    bench.wait_host()
    step_line = bench.events['freq_write'][-1]
    end = step_line + 1 + SETTLE_CYCLES[amplitude]
    bench.run(end - bench.line)
    assert bench.freq_history[step_line + 1] == offset + STEP
    assert bench.model.gear == gear
    measured = mean_residual(bench, offset, end)
    expected = expected_residual(STEP, [(step_line + 1, decay_cycles(amplitude, gear))], end)
    return measured, expected


@pytest.mark.parametrize('amplitude', sorted(LOOP_GAIN))
@pytest.mark.parametrize('gear', range(8))
def test_step_settles_with_gear_held(amplitude, gear):
    measured, expected = step_with_gear_held(amplitude, gear)
    assert_decay(measured, STEP, expected)


def gear_7_restore(amplitude, es_n0=None, seed=70):
    # The context word holds the frequency of a source that has since moved by
    # the step, at gear 7
    stored = 180
    offset = stored + STEP
    bench = qpsk_bench('restore_%d' % amplitude, seed, amplitude, offset, es_n0)
    bench.write(ADDRESS_CTX_INDEX, 0x5C)
    bench.write(ADDRESS_CTX_DATA, 1 << 31 | 7 << 22 | stored)
    bench.wait_host()
    bench.announce(0x5C)
    bench.run_until(lambda b: 'restore' in b.events, 20, 'restore')
    restore_line = bench.events['restore'][-1]
    end = restore_line + 1 + SETTLE_CYCLES[amplitude]
    bench.run(end - bench.line)
    assert bench.freq_history[restore_line + 1] == stored
    assert bench.model.gear == 7 and not bench.model.hold
    measured = mean_residual(bench, offset, end)
    expected = expected_residual(-STEP, [(restore_line + 1, decay_cycles(amplitude, 7))], end)
    return measured, expected


@pytest.mark.parametrize('amplitude', sorted(LOOP_GAIN))
def test_gear_7_restore_corrects_a_moved_source(amplitude):
    measured, expected = gear_7_restore(amplitude)
    assert_decay(measured, STEP, expected)


PULLIN_TAIL = 16384


def pullin_at_34(es_n0=None, seed=71):
    # Bin 1 is the nearest to a residual of 192, and its load leaves -64
    amplitude = 34
    offset = 192
    bench = qpsk_bench('pullin_34', seed, amplitude, offset, es_n0)
    start = bench.line
    bench.write(ADDRESS_FREQ, 0, on_start=lambda b, line: b.announce(0x2C, line + 7))
    bench.wait_host()
    bench.run_until(lambda b: b.first_event_line('dft_load', start) is not None, 1500, 'DFT load')
    load_line = bench.first_event_line('dft_load', start)
    loaded = bench.integrator_history[load_line]
    bench.run_until(lambda b: b.model.gear == 7, 8 * bench.model.gear_dwell + 100, 'gear 7')
    end = bench.line + PULLIN_TAIL
    bench.run(end - bench.line)
    steps = [line for line in bench.events['gear_step'] if line > load_line]
    assert len(steps) == 7 and bench.model.gear_dwell == 256
    stretches = [(line + 1, decay_cycles(amplitude, gear))
                 for gear, line in enumerate([load_line] + steps)]
    start_residual = loaded - offset
    return mean_residual(bench, offset, end), expected_residual(start_residual, stretches, end), loaded


def test_pullin_residual_at_34_keeps_settling_through_the_gears():
    measured, expected, loaded = pullin_at_34()
    assert loaded == 128
    assert_decay(measured, 64, expected)
    assert abs(measured) < 0.6 * 64


# ----------------------------------------------------------------------------
# Noise
# ----------------------------------------------------------------------------

# Carrier of the gear-held runs, and the loop gain that sets their lengths,
# at 68 per component its mean over the carrier phase
NOISE_CARRIER = 10000
NOISE_LOOP_GAIN = {34: 0.039, 48: 0.63, 68: 2.0}
NOISE_SETTLE = 4096
NOISE_WINDOW = 8192


def held_cycles(amplitude, gear):
    # Settling and window lengths of a gear-held run, each at least two time
    # constants of the gear's linear loop
    span = 2 * decay_cycles(amplitude, gear, NOISE_LOOP_GAIN)
    return max(NOISE_SETTLE, int(span)), max(NOISE_WINDOW, int(span))


def gear_held_errors(amplitude, gear, es_n0, seed, settle, window):
    # F less the carrier over the window after settle cycles, with the gear
    # held and F started on the carrier, and the freezes after the start
    bench = qpsk_bench('held_%d_%d' % (amplitude, gear), seed, amplitude, NOISE_CARRIER, es_n0)
    bench.write(ADDRESS_GEAR_DWELL, 0)
    bench.write(ADDRESS_GEAR, gear)
    bench.write(ADDRESS_FREQ, NOISE_CARRIER)
    bench.wait_host()
    start = bench.events['freq_write'][-1] + 1
    first = start + settle
    bench.run(first + window - bench.line)
    assert bench.freq_history[start] == NOISE_CARRIER
    assert bench.model.gear == gear
    trips = [line for line in bench.events.get('trip', []) if line >= start]
    return [freq - NOISE_CARRIER for freq in bench.freq_history[first:first + window]], trips


def jitter(errors):
    # rms, peak and mean of F less the carrier
    count = len(errors)
    return (math.sqrt(sum(error * error for error in errors) / count),
            max(abs(error) for error in errors), sum(errors) / count)


def stated_noise_figures():
    # Design noise level, and the rms and peak of each gear held at it by level
    with open(os.path.join(vectors.REPOSITORY, 'doc', 'specification.rst')) as handle:
        section = handle.read().split('3.6 Gear sequencer')[1].split('3.7 Power monitor')[0]
    es_n0 = int(re.search(r'The design noise level is an Es/N0 of (\d+) dB', section).group(1))
    rows = re.findall(r'^(\d)' + r'\s+([\d,]+) \(([\d,]+)\)' * 3 + r'$', section, re.M)
    assert [int(row[0]) for row in rows] == list(range(8))
    figures = {}
    for row in rows:
        values = [int(field.replace(',', '')) for field in row[1:]]
        for index, amplitude in enumerate(sorted(NOISE_LOOP_GAIN)):
            figures[amplitude, int(row[0])] = values[2 * index], values[2 * index + 1]
    return es_n0, figures


# Seed 1 is one of the table's, and its run is measured over the first half of
# the table's window. The margins are about the pooled figure of five seeds.
NOISE_CHECK_SEED = 1
NOISE_CHECK_WINDOW = 4096
NOISE_RMS_MARGIN = (0.7, 1.25)


@pytest.mark.parametrize('amplitude, gear', [(48, gear) for gear in range(8)] + [(34, 0), (68, 0), (68, 7)])
def test_gear_jitter_at_the_design_noise_level(amplitude, gear):
    es_n0, figures = stated_noise_figures()
    stated_rms, stated_peak = figures[amplitude, gear]
    settle, window = held_cycles(amplitude, gear)
    assert window >= NOISE_CHECK_WINDOW
    errors, trips = gear_held_errors(amplitude, gear, es_n0, NOISE_CHECK_SEED, settle, NOISE_CHECK_WINDOW)
    rms, peak, _ = jitter(errors)
    assert trips == []
    low, high = NOISE_RMS_MARGIN
    assert low * stated_rms <= rms <= high * stated_rms, \
        'rms %.1f LSBs against %d stated' % (rms, stated_rms)
    assert peak <= stated_peak, 'peak %d LSBs against %d stated' % (peak, stated_peak)


def assert_decay_with_noise(measured, start, expected, rms):
    # The clean bound widened by twice the rms of F of the gear
    assert abs(measured - expected) <= 0.05 * abs(start) + 4 + 2 * rms, \
        'residual %.1f LSBs against %.1f' % (measured, expected)


@pytest.mark.parametrize('case', ['step_48', 'restore_34', 'restore_48', 'pullin_34'])
def test_gear_7_cases_at_the_design_noise_level(case):
    es_n0, figures = stated_noise_figures()
    kind, amplitude = case.split('_')
    amplitude = int(amplitude)
    rms = figures[amplitude, 7][0]
    if kind == 'step':
        measured, expected = step_with_gear_held(amplitude, 7, es_n0, NOISE_CHECK_SEED)
        assert_decay_with_noise(measured, STEP, expected, rms)
    elif kind == 'restore':
        measured, expected = gear_7_restore(amplitude, es_n0, NOISE_CHECK_SEED)
        assert_decay_with_noise(measured, STEP, expected, rms)
    else:
        measured, expected, loaded = pullin_at_34(es_n0, NOISE_CHECK_SEED)
        assert loaded == 128
        assert_decay_with_noise(measured, 64, expected, rms)


# Every rounding mode and clamp of the integral step, in the RTL against the
# model: loop_filter alone under random inputs, all 16 shifts included
LOOP_FILTER_CYCLES = 100000


def loop_filter_stimulus(rng):
    ki_table = GEAR_KI_RESET
    words = []
    for _ in range(LOOP_FILTER_CYCLES):
        if rng.random() < 0.001:
            ki_table = rng.getrandbits(32)
        kind = rng.randrange(4)
        if kind == 0:
            s6 = rng.randint(-(1 << 19), (1 << 19) - 1)
        elif kind == 1:
            s6 = rng.randint(-32, 31)
        elif kind == 2:
            s6 = rng.choice((-(1 << 19), (1 << 19) - 1))
        else:
            s6 = rng.randint(-(1 << 16), (1 << 16) - 1)
        entry = {'s6': s6,
                 'valid': int(rng.random() < 0.875),
                 'freq_write': int(rng.random() < 1 / 300),
                 'freq': rng.choice(((1 << 21) - 1 - rng.randrange(4), rng.getrandbits(22))),
                 'gear_write': int(rng.random() < 0.02),
                 'gear': rng.randrange(8),
                 'ki_table': ki_table}
        entry['word'] = (to_unsigned(s6, 20) | entry['valid'] << 20 | entry['freq_write'] << 21
                         | entry['freq'] << 22 | entry['gear_write'] << 44 | entry['gear'] << 45
                         | ki_table << 48)
        words.append(entry)
    return words


def test_rtl_integrator_matches_the_model(tmp_path):
    entries = loop_filter_stimulus(random.Random(1511))
    stimulus = tmp_path / 'stimulus.hex'
    stimulus.write_text(''.join('%020x\n' % entry['word'] for entry in entries))
    sources = [os.path.join(vectors.REPOSITORY, name) for name in
               ('tb/loop_filter_tb.sv', 'rtl/loop_filter.sv', 'rtl/cfr_round_sat.sv',
                'rtl/cfr_clock_gate.sv', 'scripts/checks/bench_cells.sv')]
    subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                    '-j', '2', '--top-module', 'loop_filter_tb', '-Mdir', str(tmp_path / 'obj')]
                   + sources, check=True, capture_output=True)
    run = subprocess.run([str(tmp_path / 'obj' / 'Vloop_filter_tb'), '+stimulus=' + str(stimulus)],
                         check=True, capture_output=True, text=True)
    assert 'BENCH PASS' in run.stdout
    trace = []
    for line in run.stdout.splitlines():
        if line.startswith('TRACE '):
            value, gear = (int(field) for field in line.split()[1:])
            trace.append((to_signed(value >> FRACTION_BITS, 22), value & ((1 << FRACTION_BITS) - 1), gear))
    assert len(trace) == LOOP_FILTER_CYCLES + 1
    assert trace[0] == (0, FRACTION_HALF, 0)

    mismatches = []
    ties = clamps = 0
    shifts = set()
    for line, entry in enumerate(entries):
        integer, fraction, gear = trace[line]
        ki = (entry['ki_table'] >> (4 * gear)) & 0xF
        if entry['freq_write']:
            expected = (to_signed(entry['freq'], 22), FRACTION_HALF)
        elif entry['valid']:
            expected = integrator_step(integer, fraction, entry['s6'], ki)
            shifts.add(ki)
            ties += ki > FRACTION_BITS and entry['s6'] % (1 << (ki - FRACTION_BITS)) == 1 << (ki - FRACTION_BITS - 1)
            clamps += expected[0] in (-(1 << 21), (1 << 21) - 1)
        else:
            expected = (integer, fraction)
        expected_gear = entry['gear'] if entry['gear_write'] else gear
        if trace[line + 1] != expected + (expected_gear,):
            mismatches.append((line, trace[line + 1], expected + (expected_gear,)))
    assert mismatches == []
    assert shifts == set(range(16))
    assert ties > 1000 and clamps > 1000


# ----------------------------------------------------------------------------
# Register port and parameters
# ----------------------------------------------------------------------------

def test_register_readback():
    results = {(access.write, access.address): access.rdata
               for access in top_run('registers').results['accesses']}
    assert results[(False, ADDRESS_ID)] == 0x43465200 | DEFAULT_DFT_BINS
    assert results[(False, ADDRESS_CONTROL)] == 1
    assert results[(False, ADDRESS_GEAR_DWELL)] == 9
    assert results[(False, ADDRESS_GEAR_KP)] == 0x66554432
    assert results[(False, ADDRESS_GEAR_KI)] == 0xCBA98765
    assert results[(False, ADDRESS_FREEZE)] == 0x00200003
    assert results[(False, ADDRESS_CTX_INDEX)] == 0x5A
    assert results[(False, ADDRESS_CTX_DATA)] == 0x81C12345
    assert results[(False, 0xFF)] == 0
    assert all(rdata == 0 for (write, _), rdata in results.items() if write)


@pytest.mark.parametrize('dft_bins', [4, 6, 10, 12])
def test_dft_bins_parameter(dft_bins):
    bench = vectors.TopBench('bins', 50 + dft_bins, dft_bins)
    expected_bin = min(2, dft_bins // 2 - 1)
    source = bench.source
    source.offset = 128 * expected_bin + 40
    bench.power_on()
    bench.write(vectors.ADDRESS_FREQ, 0, on_start=lambda b, line: b.announce(0x20, line + 7))
    bench.wait_host()
    bench.run_until(lambda b: b.model.acquired, 900, 'DFT load')
    assert bench.model.peak_bin == expected_bin
    assert bench.model.integrator == 128 * expected_bin
    assert bench.model.register_value(ADDRESS_ID) & 0xFF == dft_bins


# ----------------------------------------------------------------------------
# Sliding DFT of 12 bins
# ----------------------------------------------------------------------------
# One window of a tone in bin +3, then a constant (bin 0) for 300,000
# decimated samples, checked every 1,000 samples once the stream has paused
# for the pipeline to drain. The exact DFT of a constant window is zero in
# every bin but bin 0, and the recursion of section 4.3 may differ from it by
# its rounding alone, which the margin bounds. Twiddles above unit magnitude
# made bin +3 grow by |W| a sample from what the tone left in it.

SDFT_BINS = 12
SDFT_AMPLITUDE = 8000
SDFT_AFTER = 300000
SDFT_BLOCK = 1000
SDFT_SETTLED = 100000
SDFT_MARGIN = 4096


def sdft_stimulus():
    words = []
    for n in range(256 + SDFT_AFTER):
        if n < 256:
            angle = 2 * math.pi * 3 * n / 256
            di, dq = round(SDFT_AMPLITUDE * math.cos(angle)), round(SDFT_AMPLITUDE * math.sin(angle))
        else:
            di, dq = SDFT_AMPLITUDE, 0
        words.append((di, dq))
    return words


def exact_window_magnitudes(words, end):
    # X = sum over the window of d(n-m) * W**(m+1), with the exact twiddles
    window = words[max(0, end - 256):end]
    magnitudes = []
    for b in range(SDFT_BINS):
        twiddle = cmath.exp(2j * math.pi * (b - SDFT_BINS // 2) / 256)
        total = sum(complex(di, dq) * twiddle ** (len(window) - m) for m, (di, dq) in enumerate(window))
        magnitudes.append(abs(total.real) + abs(total.imag))
    return magnitudes


def model_sdft_trace(words):
    top = CfrTop(SDFT_BINS)
    top.reset_dft()
    trace = []
    for n, (di, dq) in enumerate(words):
        # A pair of equal totals gives the decimated sample itself
        for _ in range(2):
            top.dft_step([di, 0, 0, 0], [dq, 0, 0, 0], 1)
        if (n + 1) % SDFT_BLOCK == 0 or n + 1 == len(words):
            for _ in range(8):
                top.dft_step([0, 0, 0, 0], [0, 0, 0, 0], 0)
            trace.append((n + 1, top.peak_bin, list(top.mag)))
    return trace


def sdft_misses(words, trace):
    misses = []
    for samples, peak, magnitudes in trace:
        if samples >= 512 and peak != 0:
            misses.append((samples, 'peak', peak))
        if samples >= 256 + SDFT_SETTLED:
            exact = exact_window_magnitudes(words, samples)
            for b in range(SDFT_BINS):
                if magnitudes[b] > exact[b] + SDFT_MARGIN:
                    misses.append((samples, 'bin %d' % (b - SDFT_BINS // 2), magnitudes[b], round(exact[b])))
    return misses


def test_dft_twiddles_are_the_nearest_within_unit_magnitude():
    table = CfrTop(SDFT_BINS).twiddle
    assert [k for k, _, _ in table] == list(range(-6, 6))
    for k, wc, ws in table:
        assert wc * wc + ws * ws <= 16384 * 16384
        exact = 16384 * cmath.exp(2j * math.pi * k / 256)
        error = abs(complex(wc, ws) - exact)
        for dc in range(-2, 3):
            for ds in range(-2, 3):
                c, s = wc + dc, ws + ds
                if (dc, ds) != (0, 0) and c * c + s * s <= 16384 * 16384:
                    assert abs(complex(c, s) - exact) > error
    assert [(wc, ws) for k, wc, ws in table if k in (-6, -5, -3, 3, 5)] == [
        (16206, -2404), (16260, -2006), (16339, -1205), (16339, 1205), (16260, 2006)]


def test_sliding_dft_of_12_bins_forgets_the_window():
    words = sdft_stimulus()
    trace = model_sdft_trace(words)
    assert len(trace) == (len(words) + SDFT_BLOCK - 1) // SDFT_BLOCK
    assert sdft_misses(words, trace) == []
    # bin 0 holds the constant's sum, exactly
    assert trace[-1][2][SDFT_BINS // 2] == 256 * SDFT_AMPLITUDE


def test_rtl_sliding_dft_of_12_bins_matches_the_model(tmp_path):
    words = sdft_stimulus()
    stimulus = tmp_path / 'stimulus.hex'
    stimulus.write_text(''.join('%08x\n' % (to_unsigned(dq, 16) << 16 | to_unsigned(di, 16))
                                for di, dq in words))
    sources = [os.path.join(vectors.REPOSITORY, name) for name in
               ('tb/sdft_tb.sv', 'rtl/sdft.sv', 'rtl/sdft_bin.sv', 'rtl/cfr_round_sat.sv',
                'rtl/cfr_clock_gate.sv', 'scripts/checks/bench_cells.sv')]
    subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                    '-j', '2', '--top-module', 'sdft_tb', '-Mdir', str(tmp_path / 'obj')]
                   + sources, check=True, capture_output=True)
    run = subprocess.run([str(tmp_path / 'obj' / 'Vsdft_tb'), '+stimulus=' + str(stimulus),
                          '+count=%d' % len(words)], check=True, capture_output=True, text=True)
    assert 'BENCH PASS' in run.stdout.splitlines() and 'BENCH FAIL' not in run.stdout
    rtl = []
    for line in run.stdout.splitlines():
        if line.startswith('TRACE '):
            fields = [int(field) for field in line.split()[1:]]
            rtl.append((fields[0], fields[1], fields[2:]))
    assert len(rtl) == (len(words) + SDFT_BLOCK - 1) // SDFT_BLOCK
    assert all(len(magnitudes) == SDFT_BINS for _, _, magnitudes in rtl)
    assert sdft_misses(words, rtl) == []
    assert rtl == model_sdft_trace(words)


# ----------------------------------------------------------------------------
# Register-port reset over a pending core access
# ----------------------------------------------------------------------------

def test_rtl_port_reset_keeps_the_held_fields(tmp_path):
    # tb/reg_port_reset_tb.sv asserts that the held request fields do not
    # change while the core's synchronized request is set, with the port
    # reset taking effect over a pending FREQ write and the core's first
    # normal edge from 1.5 ns before to 2.5 ns after it.
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    ram_model = os.path.join(flow_home, 'platforms', 'asap7', 'verilog', 'fakeram7_256x32.v')
    assert os.path.isfile(ram_model), ram_model + ' does not exist'
    rtl = sorted(os.path.join(vectors.REPOSITORY, 'rtl', name)
                 for name in os.listdir(os.path.join(vectors.REPOSITORY, 'rtl')) if name.endswith('.sv'))
    sources = ([os.path.join(vectors.REPOSITORY, 'tb', 'reg_port_reset_tb.sv')] + rtl
               + [os.path.join(vectors.REPOSITORY, 'scripts', 'checks', 'bench_cells.sv'), ram_model])
    subprocess.run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                    '-j', '2', '--top-module', 'reg_port_reset_tb', '-Mdir', str(tmp_path / 'obj')]
                   + sources, check=True, capture_output=True)
    run = subprocess.run([str(tmp_path / 'obj' / 'Vreg_port_reset_tb')], check=True,
                         capture_output=True, text=True)
    lines = run.stdout.splitlines()
    assert 'BENCH PASS' in lines and 'BENCH FAIL' not in run.stdout, run.stdout
    edges = [float(line.split()[-2]) - float(line.split()[5]) for line in lines
             if line.startswith('pass ') and 'port reset at' in line]
    assert edges == [-1.5, -0.5, 0.5, 1.5, 2.5]
    freq = [line.split()[-1] for line in lines if line.startswith('pass ') and 'FREQ reads' in line]
    assert len(freq) == 5 and set(freq) <= {'00123456', '00000000'}


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def unpack_top_inputs(text):
    value = int(text, 16)
    pins = TopInputs()
    pins.eq_data = [(value >> (32 * lane)) & 0xFFFFFFFF for lane in range(LANES)]
    pins.eq_valid = (value >> 512) & 1
    pins.reg_wdata = (value >> 513) & 0xFFFFFFFF
    pins.reg_addr = (value >> 545) & 0xFF
    pins.reg_we = (value >> 553) & 1
    pins.reg_req = (value >> 554) & 1
    pins.fr_source = (value >> 555) & 0xFF
    pins.fr_burst = (value >> 563) & 1
    pins.reg_rst_n = (value >> 564) & 1
    pins.rst_n = (value >> 565) & 1
    return pins


def replay_top(stem):
    with open(os.path.join(vectors.CASES, stem + '.len')) as handle:
        count = int(handle.read(), 16)
    with open(os.path.join(vectors.CASES, stem + '.in')) as handle:
        inputs = handle.read().split()
    with open(os.path.join(vectors.CASES, stem + '.out')) as handle:
        outputs = handle.read().split()
    assert len(inputs) == len(outputs) == count
    model = CfrTop()
    applied = None
    checked = 0
    for line in range(count):
        pins = unpack_top_inputs(inputs[line])
        if line == 0:
            model.reg_clock(pins)
        else:
            model.clock(applied)
            if line % 20 == 0:
                model.reg_clock(applied)
        applied = pins
        expected = outputs[line]
        actual = vectors.pack_top_outputs(model.outputs())
        assert actual == expected, '%s line %d' % (stem, line)
        checked += (int(expected[:2], 16) >> 4) & 3 == 3
    return checked


def replay_tile(stem):
    with open(os.path.join(vectors.CASES, stem + '.in')) as handle:
        inputs = handle.read().split()
    with open(os.path.join(vectors.CASES, stem + '.out')) as handle:
        outputs = handle.read().split()
    tile = Tile()
    checked = 0
    for line, (text_in, text_out) in enumerate(zip(inputs, outputs)):
        if line:
            value = applied
            tile.edge((value >> 132) & 1, (value >> 128) & 0xF, (value >> 32) & 1,
                      value & 0xFFFFFFFF, (value >> 33) & 0x3FFFFF, (value >> 55) & 0x3FFFFF,
                      (value >> 77) & 1, (value >> 78) & 1, (value >> 127) & 1,
                      (value >> 79) & ((1 << 48) - 1))
        applied = int(text_in, 16)
        assert vectors.pack_tile_outputs(tile) == text_out, '%s line %d' % (stem, line)
        checked += int(text_out[0], 16) >> 3
    return checked


@pytest.mark.parametrize('name', [name for name, _, _ in vectors.TOP_RUNS])
def test_top_vectors_replay(name):
    checked = replay_top('top_' + name)
    assert checked > 400


@pytest.mark.parametrize('name', [name for name, _, _ in vectors.TILE_RUNS])
def test_tile_vectors_replay(name):
    checked = replay_tile('tile_' + name)
    assert checked > 1500


def test_tile_runs_cover_every_lane():
    for name, _, _ in vectors.TILE_RUNS[:2]:
        assert vectors.build_tile(name).lanes_seen == set(range(LANES))


def test_generator_is_reproducible(tmp_path):
    first = tmp_path / 'first'
    first.mkdir()
    for name, _, _ in vectors.TOP_RUNS:
        top_run(name).write_files(str(first))
    for name, _, _ in vectors.TILE_RUNS:
        vectors.build_tile(name).write_files(str(first))
    second = vectors.build_top('collide')
    assert second.out_lines == top_run('collide').out_lines
    names = sorted(os.listdir(first))
    assert len(names) == 3 * (len(vectors.TOP_RUNS) + len(vectors.TILE_RUNS))
    match, mismatch, errors = filecmp.cmpfiles(str(first), vectors.CASES, names, shallow=False)
    assert mismatch == [] and errors == []
