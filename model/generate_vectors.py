#!/usr/bin/env python3
# ============================================================================
# generate_vectors.py : vector runs of Ixworth-CFR from the model
# ============================================================================

import argparse
import cmath
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cfr_model import (DEFAULT_DFT_BINS, ROW_PAIR_LANES, CfrTop, Tile, TopInputs, LANES,
                       LOOP_LATENCY, pack_sample, pack_link, phasor, rne, sat, to_unsigned, unpack_sample,
                       ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_GEAR_DWELL,
                       ADDRESS_GEAR_KP, ADDRESS_GEAR_KI, ADDRESS_FREEZE, ADDRESS_FREQ,
                       ADDRESS_GEAR, ADDRESS_STATUS, ADDRESS_CTX_INDEX, ADDRESS_CTX_DATA,
                       ADDRESS_POWER)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, 'tests', 'cases')

REG_PERIOD = 20
HOST_PHASE = 10
RESET_LINES = 110
MIN_RESET = 80


class BenchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Symbol source
# ----------------------------------------------------------------------------

class SymbolSource:
    def __init__(self, seed, offset=0, theta0=0.0, y_offset=0.0, amplitude=48, sigma=2.0):
        self.rng = random.Random(seed)
        self.offset = offset
        self.base = theta0
        self.y_offset = y_offset
        self.amplitude = amplitude
        self.sigma = sigma
        self.constant = None
        self.modulated = True
        self.lane_mask = None
        self.valid_mode = 'always'
        self.valid_probability = 1.0
        self.valid_period = 1
        self.gap_left = 0
        self.period_count = 0

    def set_constant(self, point):
        self.constant = point

    def rotate_constant(self, degrees):
        self.constant = self.constant * cmath.exp(1j * math.radians(degrees))

    def constant_word(self):
        point = self.constant
        real = sat(round(point.real), 8)
        imag = sat(round(point.imag), 8)
        return pack_sample(real, imag, real, imag)

    def next_valid(self):
        rng = self.rng
        if self.valid_mode == 'always':
            return 1
        if self.valid_mode == 'off':
            return 0
        if self.valid_mode == 'random':
            return int(rng.random() < self.valid_probability)
        if self.valid_mode == 'periodic':
            self.period_count = (self.period_count + 1) % self.valid_period
            return int(self.period_count == 0)
        if self.gap_left:
            self.gap_left -= 1
            return 0
        if rng.random() < 0.06:
            self.gap_left = rng.choice((1, 1, 2, 3, 4, 6, 9, 15)) - 1
            return 0
        return 1

    def next(self):
        valid = self.next_valid()
        if self.constant is not None:
            word = self.constant_word()
            return valid, [word] * LANES

        rng = self.rng
        step = 2 * math.pi * self.offset / (1 << 22)
        amplitude = self.amplitude
        sigma = self.sigma
        rotate_y = cmath.exp(1j * self.y_offset)
        lanes = []
        for k in range(LANES):
            carrier = cmath.exp(1j * (self.base + step * k))
            values = []
            for rotation in (carrier, carrier * rotate_y):
                if self.modulated:
                    symbol = complex(rng.choice((amplitude, -amplitude)),
                                     rng.choice((amplitude, -amplitude))) * rotation
                else:
                    symbol = complex(amplitude, amplitude) * rotation
                values.append(sat(round(symbol.real + rng.gauss(0.0, sigma)), 8))
                values.append(sat(round(symbol.imag + rng.gauss(0.0, sigma)), 8))
            lanes.append(pack_sample(*values))
        if self.lane_mask is not None:
            lanes = [word if k in self.lane_mask else 0 for k, word in enumerate(lanes)]
        if valid:
            self.base = math.fmod(self.base + 16 * step, 2 * math.pi)
        return valid, lanes


class QpskSource:
    # QPSK on both polarizations at one carrier, every sample valid. With
    # es_n0 in dB, complex Gaussian noise is added ahead of the input
    # rounding from a generator of its own, so the symbols and carrier of a
    # seed do not depend on the noise.
    def __init__(self, seed, amplitude, offset, es_n0=None):
        self.rng = random.Random(seed)
        self.noise = random.Random('noise %d' % seed)
        self.amplitude = amplitude
        self.offset = offset
        self.es_n0 = es_n0
        self.base = self.rng.uniform(0, 2 * math.pi)

    def sigma(self):
        # Es/N0 is 2 A**2 over 2 sigma**2, sigma per component
        if self.es_n0 is None:
            return 0.0
        return self.amplitude * 10 ** (-self.es_n0 / 20)

    def next(self):
        step = 2 * math.pi * self.offset / (1 << 22)
        sigma = self.sigma()
        gauss = self.noise.gauss
        words = []
        for lane in range(LANES):
            carrier = cmath.exp(1j * (self.base + step * lane))
            signs = self.rng.getrandbits(4)
            values = []
            for bit in range(4):
                values.append(self.amplitude if (signs >> bit) & 1 else -self.amplitude)
            x = complex(values[0], values[1]) * carrier
            y = complex(values[2], values[3]) * carrier
            if sigma:
                x += complex(gauss(0.0, sigma), gauss(0.0, sigma))
                y += complex(gauss(0.0, sigma), gauss(0.0, sigma))
            words.append(pack_sample(sat(round(x.real), 8), sat(round(x.imag), 8),
                                     sat(round(y.real), 8), sat(round(y.imag), 8)))
        self.base = math.fmod(self.base + 16 * step, 2 * math.pi)
        return 1, words


# ----------------------------------------------------------------------------
# Register-port host
# ----------------------------------------------------------------------------

class Access:
    def __init__(self, write, address, data=0, start_line=None, on_start=None, hold=0,
                 next_address=None, on_ack=None, next_data=None):
        self.write = write
        self.hold = hold
        self.next_address = next_address
        self.next_data = next_data
        self.on_ack = on_ack
        self.address = address
        self.data = data
        self.start_line = start_line
        self.on_start = on_start
        self.started = None
        self.acknowledged = None
        self.finished = None
        self.rdata = None

    def __repr__(self):
        kind = 'write' if self.write else 'read'
        return '%s 0x%02x 0x%08x -> %s at %s' % (kind, self.address, self.data,
                                                 None if self.rdata is None else hex(self.rdata),
                                                 self.acknowledged)


class RegisterHost:
    def __init__(self):
        self.queue = []
        self.current = None
        self.phase = 'idle'
        self.log = []

    def busy(self):
        return bool(self.queue) or self.current is not None

    def update(self, bench, pins, line, reg_ack, reg_rdata, may_start):
        # A held request keeps reg_req high for some reg_clk periods after
        # reg_ack, so that the ACK state's wait is exercised.
        if self.phase == 'holding':
            self.remaining -= 1
            if self.remaining == 0:
                pins.reg_req = 0
                self.phase = 'release'
        if self.phase == 'request' and reg_ack:
            self.current.acknowledged = line
            self.current.rdata = reg_rdata
            if self.current.on_ack:
                self.current.on_ack(bench, line)
            if self.current.hold:
                self.remaining = self.current.hold
                self.phase = 'holding'

                # The fields need be stable only until reg_ack, so a host may
                # present its next address or data while it still holds reg_req.
                if self.current.next_address is not None:
                    pins.reg_addr = self.current.next_address
                if self.current.next_data is not None:
                    pins.reg_wdata = self.current.next_data
            else:
                pins.reg_req = 0
                self.phase = 'release'
        if self.phase == 'release' and not reg_ack:
            self.current.finished = line
            self.log.append(self.current)
            self.current = None
            self.phase = 'idle'
        if self.phase == 'idle' and self.queue and not reg_ack:
            access = self.queue[0]
            if access.start_line is None:
                if not may_start:
                    return
            elif access.start_line != line:
                if access.start_line < line:
                    raise BenchError('access missed its start line %d' % access.start_line)
                return
            self.queue.pop(0)
            self.current = access
            access.started = line
            pins.reg_req = 1
            pins.reg_we = int(access.write)
            pins.reg_addr = access.address
            pins.reg_wdata = access.data
            self.phase = 'request'
            if access.on_start:
                access.on_start(bench, line)


# ----------------------------------------------------------------------------
# Top-level bench
# ----------------------------------------------------------------------------

def pack_top_inputs(pins):
    value = 0
    for lane in range(LANES - 1, -1, -1):
        value = value << 32 | pins.eq_data[lane]
    value |= pins.eq_valid << 512
    value |= pins.reg_wdata << 513
    value |= pins.reg_addr << 545
    value |= pins.reg_we << 553
    value |= pins.reg_req << 554
    value |= pins.fr_source << 555
    value |= pins.fr_burst << 563
    value |= pins.reg_rst_n << 564
    value |= pins.rst_n << 565
    return '%0142x' % value


def pack_top_outputs(outputs):
    value = 0
    if outputs['clk_known']:
        for lane in range(LANES - 1, -1, -1):
            value = value << 32 | outputs['pr_data'][lane]
        value |= outputs['pr_valid'] << 512
        value |= outputs['fb_freq'] << 513
        value |= outputs['fb_valid'] << 535
        value |= 1 << 572
    if outputs['reg_known']:
        value |= outputs['reg_rdata'] << 536
        value |= outputs['reg_ack'] << 568
        value |= 1 << 573
    return '%0144x' % value


class TopBench:
    def __init__(self, name, seed, dft_bins=DEFAULT_DFT_BINS):
        self.name = name
        self.rng = random.Random(seed)
        self.model = CfrTop(dft_bins)
        self.source = SymbolSource(seed * 7919 + 1)
        self.traffic_on = False
        self.injected = []
        self.host = RegisterHost()
        self.pins = TopInputs()
        self.applied = None
        self.line = 0
        self.rst_n = 0
        self.reg_rst_n = 0
        self.bursts = {}
        self.reset_plan = {}
        self.in_lines = []
        self.out_lines = []
        self.pr_history = []
        self.freq_history = []
        self.integrator_history = []
        self.events = {}
        self.probes = []
        self.results = {}

    # ------------------------------------------------------------------------
    # One vector line
    # ------------------------------------------------------------------------

    def step(self):
        line = self.line
        model = self.model
        if line > 0:
            model.clock(self.applied)
            for name in model.events:
                self.events.setdefault(name, []).append(line)
            if line % REG_PERIOD == 0:
                model.reg_clock(self.applied)
        outputs = None if line == 0 else model.outputs()

        pins = self.pins.copy()
        self.pins = pins
        for probe in self.probes:
            probe(self, line)
        self.apply_reset_plan(line)
        if line % REG_PERIOD == HOST_PHASE:
            may_start = bool(self.rst_n and self.reg_rst_n)
            self.host.update(self, pins, line, model.reg_ack if model.reg_known else 0,
                             model.reg_rdata, may_start)
            self.apply_reset_plan(line)
        pins.rst_n = self.rst_n
        pins.reg_rst_n = self.reg_rst_n
        if line in self.bursts:
            pins.fr_burst = 1
            pins.fr_source = self.bursts.pop(line)
        else:
            pins.fr_burst = 0
        if self.injected:
            pins.eq_valid, pins.eq_data = self.injected.pop(0)
        elif self.traffic_on:
            pins.eq_valid, pins.eq_data = self.source.next()
        else:
            pins.eq_valid = 0

        self.applied = pins
        if line == 0:
            model.reg_clock(pins)
            outputs = model.outputs()
        self.in_lines.append(pack_top_inputs(pins))
        self.out_lines.append(pack_top_outputs(outputs))
        self.pr_history.append(model.pr_data)
        self.freq_history.append(model.freq)
        self.integrator_history.append(model.integrator)
        self.line = line + 1

    def apply_reset_plan(self, line):
        if line in self.reset_plan:
            self.rst_n, self.reg_rst_n = self.reset_plan.pop(line)

    def run(self, count):
        for _ in range(count):
            self.step()

    def run_until(self, predicate, limit, what='condition'):
        for _ in range(limit):
            if predicate(self):
                return
            self.step()
        if not predicate(self):
            raise BenchError('%s: %s not reached by line %d' % (self.name, what, self.line))

    def clone(self):
        names = ('in_lines', 'out_lines', 'pr_history', 'freq_history', 'integrator_history', 'events')
        kept = [getattr(self, name) for name in names]
        for name in names:
            setattr(self, name, type(getattr(self, name))())
        try:
            other = copy.deepcopy(self)
        finally:
            for name, value in zip(names, kept):
                setattr(self, name, value)
        return other

    # ------------------------------------------------------------------------
    # Stimulus helpers
    # ------------------------------------------------------------------------

    def power_on(self, lines=RESET_LINES, traffic=False):
        self.rst_n = 0
        self.reg_rst_n = 0
        self.traffic_on = traffic
        self.run(lines)
        self.rst_n = 1
        self.reg_rst_n = 1
        self.traffic_on = True

    def announce(self, source, line=None):
        line = self.line if line is None else line
        if line < self.line:
            raise BenchError('announcement line %d already passed' % line)
        self.bursts[line] = source

    def access(self, write, address, data=0, start_line=None, on_start=None, hold=0,
               next_address=None, on_ack=None, next_data=None):
        access = Access(write, address, data, start_line, on_start, hold, next_address, on_ack,
                        next_data)
        self.host.queue.append(access)
        return access

    def write(self, address, data, **options):
        return self.access(True, address, data, **options)

    def read(self, address, **options):
        return self.access(False, address, **options)

    def wait_host(self, limit=2000):
        self.run_until(lambda bench: not bench.host.busy(), limit, 'register access')

    def next_host_line(self, earliest=None):
        line = self.line if earliest is None else earliest
        return line + (HOST_PHASE - line) % REG_PERIOD

    def access_colliding(self, write, address, data, wanted, on_start=None, limit=400):
        # Try each host line in a copy of the bench and start the access for real at
        # the first line whose completing edge shows every wanted event.
        self.wait_host()
        for _ in range(limit // REG_PERIOD + 1):
            start = self.next_host_line()
            trial = self.clone()
            access = trial.access(write, address, data, start_line=start, on_start=on_start)
            trial.run_until(lambda bench: access.started is not None and 'access' in bench.model.events,
                            start - trial.line + 60, 'trial access')
            if wanted <= trial.model.events:
                real = self.access(write, address, data, start_line=start, on_start=on_start)
                self.run_until(lambda bench: real.started is not None and 'access' in bench.model.events,
                               start - self.line + 60, 'access')
                if not wanted <= self.model.events:
                    raise BenchError('%s: collision with %s lost' % (self.name, sorted(wanted)))
                self.wait_host()
                return real
            self.run(start - self.line + 1)
        raise BenchError('%s: no collision with %s found' % (self.name, sorted(wanted)))

    def first_event_line(self, name, after):
        for line in self.events.get(name, []):
            if line > after:
                return line
        return None

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def write_files(self, directory):
        write_case(directory, 'top_' + self.name, self.in_lines, self.out_lines)


def write_case(directory, stem, in_lines, out_lines):
    with open(os.path.join(directory, stem + '.len'), 'w') as handle:
        handle.write('%08x\n' % len(in_lines))
    with open(os.path.join(directory, stem + '.in'), 'w') as handle:
        handle.write('\n'.join(in_lines) + '\n')
    with open(os.path.join(directory, stem + '.out'), 'w') as handle:
        handle.write('\n'.join(out_lines) + '\n')


# ----------------------------------------------------------------------------
# Top-level runs
# ----------------------------------------------------------------------------

def settle_constant(bench, quiet=40, tries=8):
    # Rewrite FREQ until the loop rests at F = 0 and pr_data stops moving.
    for _ in range(tries):
        bench.write(ADDRESS_FREQ, 0)
        bench.wait_host()
        bench.run(quiet + 20)
        recent = bench.pr_history[-quiet:]
        if bench.model.freq == 0 and all(words == recent[0] for words in recent):
            return
    raise BenchError('%s: loop did not come to rest' % bench.name)


# The constant of the phase steps sits at the top of the input level range.
# At 48 per component the first correction can move a phasor by one table
# step, which the rounding of pr_data hides for a cycle or more.
STEP_AMPLITUDE = 68


def measure_step(bench, degrees):
    # The step is in T0 on line start + 3, and a phasor registered at edge e
    # reaches pr_data at e + 2.
    start = bench.line
    phasors = []

    def watch(bench, line):
        phasors.append([(tile.cos, tile.sin) for tile in bench.model.tiles])

    bench.source.rotate_constant(degrees)
    bench.probes.append(watch)
    bench.run(40)
    bench.probes.remove(watch)
    history = bench.pr_history
    changes = [line for line in range(start, bench.line) if history[line] != history[line - 1]]
    if len(changes) < 2:
        raise BenchError('%s: phase step gave no second change' % bench.name)
    first, second = changes[0], changes[1]
    if first != start + 5:
        raise BenchError('%s: step at line %d reached pr_data at line %d' % (bench.name, start, first))
    moved = [start + offset for offset in range(1, len(phasors)) if phasors[offset] != phasors[offset - 1]]
    if not moved:
        raise BenchError('%s: step at line %d moved no phasor' % (bench.name, start))
    if second != moved[0] + 2:
        raise BenchError('%s: phasor change at %d hidden until %d' % (bench.name, moved[0], second))
    return {'step_line': start, 'first_change': first, 'phasor_line': moved[0],
            'latency': moved[0] - (start + 3)}


def run_workload(bench, step_amplitude=STEP_AMPLITUDE):
    source = bench.source
    source.offset = 330
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(10)
    bench.power_on()
    bench.run(15)
    bench.announce(0x21)
    bench.run_until(lambda b: b.model.acquired, 900, 'DFT load')
    bench.run(260)
    bench.results['tracking_freq'] = bench.freq_history[-200:]

    # latency probe
    source.set_constant(complex(step_amplitude, step_amplitude))
    bench.run(10)
    bench.write(ADDRESS_GEAR, 0)
    bench.write(ADDRESS_GEAR_DWELL, 0)
    settle_constant(bench)
    steps = []
    for degrees in (22.0, 27.0, 24.0):
        steps.append(measure_step(bench, degrees))
        settle_constant(bench)
    if any(step['latency'] != LOOP_LATENCY for step in steps):
        raise BenchError('workload: loop latency %s' % [step['latency'] for step in steps])
    bench.results['steps'] = steps
    bench.run(20)


def run_gaps(bench):
    source = bench.source
    source.offset = 2000
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(-30)
    source.valid_mode = 'gaps'
    bench.power_on()
    bench.run(420)
    bench.announce(0x5C)
    bench.run_until(lambda b: b.model.acquired, 1200, 'DFT load')
    bench.run(200)

    # One valid cycle in four, then in three
    source.valid_mode = 'periodic'
    stretches = []
    for period in (4, 3):
        source.valid_period = period
        start = bench.line
        bench.run(320)
        stretches.append((period, start, bench.line))
    bench.results['periodic'] = stretches


# Input rotation per symbol of run freq_step, in frequency LSBs (5.625 degrees)
FREQ_STEP = 65536


def run_freq_step(bench):
    source = bench.source
    source.offset = FREQ_STEP
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(-60)
    source.modulated = False
    source.sigma = 0.0
    bench.power_on()
    bench.run(4)

    # The loop is held from the first burst, so F follows the FREQ writes alone.
    bench.announce(0x3A)
    bench.run(40)
    if bench.events.get('loop_update') or not bench.model.hold:
        raise BenchError('freq_step: the loop is not held')
    for count, word in enumerate((FREQ_STEP, -FREQ_STEP), 1):
        bench.write(ADDRESS_FREQ, to_unsigned(word, 22))
        bench.run_until(lambda b: len(b.events.get('freq_write', [])) == count, 400, 'FREQ write')
        bench.run(120)
    bench.wait_host()
    if not bench.model.hold or 'dft_load' in bench.events:
        raise BenchError('freq_step: the loop left hold')


def run_pullin(bench):
    source = bench.source
    source.offset = 40000
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(45)
    bench.power_on()
    bench.run(60)

    def announce_new(new_source):
        # APPLY lands one edge ahead of the FREQ write, so I holds exactly 40000.
        def on_start(bench, line):
            bench.announce(new_source, line + 7)
            bench.source.offset = 40300
        return on_start

    loads = []
    for polarization, new_source in ((0, 0x40), (1, 0x41)):
        if polarization:
            bench.write(ADDRESS_CONTROL, 1)
            bench.wait_host()
        bench.write(ADDRESS_FREQ, 40000, on_start=announce_new(new_source))
        bench.wait_host()
        hold_start = bench.first_event_line('hold', bench.line - 200)
        bench.run_until(lambda b: b.model.acquired, 900, 'DFT load')
        load_line = bench.events['dft_load'][-1]
        loads.append({'hold_line': hold_start, 'load_line': load_line,
                      'integrator_before': bench.integrator_history[load_line - 1],
                      'integrator': bench.integrator_history[load_line],
                      'peak_bin': bench.model.peak_bin})
        bench.run(300 if polarization == 0 else 220)
        loads[-1]['settled'] = bench.freq_history[-200:]
    bench.results['loads'] = loads


# ----------------------------------------------------------------------------
# Peak search and DFT input sum
# ----------------------------------------------------------------------------

def x_fourth_power(word, ph9, cache):
    # Fourth power of X after derotation, taken from the tile model
    key = (word, ph9)
    if key not in cache:
        tile = Tile()
        tile.reset()
        tile.x = unpack_sample(word)
        tile.cos, tile.sin = phasor(ph9)
        tile.ph9 = ph9
        for _ in range(3):
            tile.edge(1, 0, 0, word, ph9 << 12, 0, 0, 0, 0, 0)
        cache[key] = (tile.z[0], tile.z[1])
    return cache[key]


def first_sample_magnitudes(model, sum_i, sum_q):
    # Bin magnitudes after one decimated sample from a cleared DFT
    dn_i = sat(rne(sum_i, 1), 16)
    dn_q = sat(rne(sum_q, 1), 16)
    magnitudes = []
    for _, wc, ws in model.twiddle:
        real = sat(rne(dn_i * wc - dn_q * ws, 14), 26)
        imag = sat(rne(dn_i * ws + dn_q * wc, 14), 26)
        magnitudes.append(abs(real) + abs(imag))
    return magnitudes


def craft_tie(bench, lower, lead, cache, tries=20000):
    # Two samples whose decimated sum puts bins lower and lower+1 level
    # (lead 0) or one LSB apart (lead 1), both above every other bin. The L1
    # magnitude peaks at 45 degrees, so the sum is aimed half a bin step off it.
    # The lower bin's four low bits are all ones for a tie and all zeros for a
    # lead, so that an error in any of them changes the winner.
    model = bench.model
    bins = model.dft_bins
    k = lower - bins // 2
    symbol_angle = (math.pi / 4 - (k + 0.5) * 2 * math.pi / 256) / 4
    phase = model.phase
    freq = to_unsigned(model.freq, 22)
    candidates = []
    for sample in range(2):
        base = (phase + 16 * freq * sample) & 0x3FFFFF
        row = []
        for lane in range(LANES):
            ph9 = ((base + lane * freq) & 0x3FFFFF) >> 12
            angle = symbol_angle + 2 * math.pi * (ph9 + 0.5) / 1024
            words = set()
            for amplitude in (66, 67, 68, 69, 70):
                for offset in (-0.6, -0.3, 0.0, 0.3, 0.6):
                    point = amplitude * cmath.exp(1j * (angle + math.radians(offset)))
                    real = sat(round(point.real), 8)
                    imag = sat(round(point.imag), 8)
                    words.add(pack_sample(real, imag, real, imag))
            row.append((ph9, sorted(words)))
        candidates.append(row)

    rng = bench.rng
    for _ in range(tries):
        samples = []
        sum_i = 0
        sum_q = 0
        for row in candidates:
            words = []
            for ph9, choices in row:
                word = rng.choice(choices)
                z_i, z_q = x_fourth_power(word, ph9, cache)
                sum_i += z_i
                sum_q += z_q
                words.append(word)
            samples.append(words)
        magnitudes = first_sample_magnitudes(model, sum_i, sum_q)
        pair = magnitudes[lower:lower + 2]
        others = magnitudes[:lower] + magnitudes[lower + 2:]
        low_bits = 0 if lead else 15
        if pair[1] - pair[0] == lead and pair[0] & 15 == low_bits and max(others) < pair[0]:
            return samples, magnitudes
    raise BenchError('%s: no tie found for bins %d and %d' % (bench.name, lower, lower + 1))


def run_dft_peak(bench):
    source = bench.source
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(25)
    bench.power_on()
    bench.traffic_on = False
    bench.run(4)

    # Ties and one-LSB leads in the peak search, one decimated sample after a
    # DFT clear, read back from STATUS while no further sample arrives
    cache = {}
    ties = []
    for number, (lower, lead) in enumerate(((0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1))):
        bench.announce(0x60 + number)
        bench.run(8)
        if not bench.model.hold or bench.model.freq != 0:
            raise BenchError('dft_peak: the loop is not held at F = 0')
        samples, magnitudes = craft_tie(bench, lower, lead, cache)
        bench.injected = [(1, words) for words in samples]
        bench.run(20)
        expected = lower + lead - bench.model.dft_bins // 2
        if bench.model.mag != magnitudes or bench.model.peak_bin != expected:
            raise BenchError('dft_peak: tie for bins %d and %d not met' % (lower, lower + 1))
        status = bench.read(ADDRESS_STATUS)
        bench.wait_host()
        ties.append((magnitudes, status.rdata >> 16 & 0xF))
    bench.results['ties'] = ties

    # Pull-in from a tone on the lanes of one tile row pair alone
    source.offset = 100
    source.lane_mask = set(ROW_PAIR_LANES[3])
    bench.traffic_on = True
    bench.announce(0x70)
    bench.run_until(lambda b: b.model.acquired, 900, 'DFT load')
    loads = [bench.model.integrator]
    bench.run(100)

    # Pull-in with the residual midway between bins -1 and 0
    def announce_new(bench, line):
        bench.announce(0x71, line + 7)
        bench.source.offset = -64
        bench.source.lane_mask = None

    bench.write(ADDRESS_FREQ, 0, on_start=announce_new)
    bench.wait_host()
    bench.run_until(lambda b: b.model.acquired, 900, 'DFT load')
    loads.append(bench.model.integrator)
    bench.results['loads'] = loads
    bench.run(60)


def run_restore(bench):
    source = bench.source
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(20)
    offsets = {0x0A: 200, 0xB7: -150, 0x33: 60}
    bench.power_on()
    bench.run(10)
    source.offset = offsets[0x0A]
    bench.announce(0x0A)
    bench.run(10)
    bench.run_until(lambda b: b.model.acquired, 900, 'DFT load')
    bench.run(150)

    # B, with a GEAR write lost against its DFT load
    source.offset = offsets[0xB7]
    align_announcement(bench, 0xB7, LOAD_RESIDUE)
    bench.run(400)
    bench.access_colliding(True, ADDRESS_GEAR, 6, {'dft_load', 'gear_write'}, limit=300)
    bench.run(150)

    # A again, restored
    source.offset = offsets[0x0A]
    start = bench.line
    bench.announce(0x0A)
    bench.run(8)
    if bench.first_event_line('restore', start) is None:
        raise BenchError('restore: source A was not restored')
    bench.run(200)

    # announcements during a sequence, the newest pending one wins
    start = bench.line
    bench.announce(0x33, start)
    bench.announce(0x77, start + 2)
    bench.announce(0xB7, start + 3)
    source.offset = offsets[0xB7]
    bench.run(20)
    bench.run(300)


def run_power_step(bench):
    source = bench.source
    source.offset = 250
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(-15)
    bench.power_on()
    bench.write(ADDRESS_FREEZE, 0x0010_0002)
    bench.wait_host()
    bench.run(200)
    source.amplitude = 80
    bench.run(300)
    source.amplitude = 48
    bench.run(300)
    source.valid_mode = 'gaps'
    source.amplitude = 72
    bench.run(150)


def align_announcement(bench, source_name, residue, limit=1200):
    # Delay an announcement until its DFT load will land on a clk edge of the
    # given residue modulo the reg_clk period.
    trial = bench.clone()
    trial.announce(source_name)
    start = trial.line
    trial.run_until(lambda b: b.first_event_line('dft_load', start) is not None, limit, 'trial DFT load')
    load_line = trial.first_event_line('dft_load', start)
    bench.run((residue - load_line) % REG_PERIOD)
    bench.announce(source_name)


LOAD_RESIDUE = (HOST_PHASE + 13) % REG_PERIOD


def run_collide(bench):
    source = bench.source
    source.offset = 150
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(5)
    bench.power_on()
    bench.run(20)

    # FREQ write and DFT load
    align_announcement(bench, 0x11, LOAD_RESIDUE)
    bench.run(400)
    bench.access_colliding(True, ADDRESS_FREQ, 0x3FFF00, {'dft_load', 'freq_write'}, limit=300)
    bench.run(40)

    # FREQ write and loop update
    bench.access_colliding(True, ADDRESS_FREQ, 180, {'freq_write', 'loop_due'})

    # GEAR write and sequencer step
    bench.write(ADDRESS_GEAR_DWELL, 40)
    bench.write(ADDRESS_GEAR, 0)
    bench.access_colliding(True, ADDRESS_GEAR, 2, {'gear_write', 'step_due'}, limit=300)

    # FREQ and GEAR writes against a restore
    def announce_at(offset, *names):
        def on_start(bench, line):
            for index, name in enumerate(names):
                bench.announce(name, line + offset + 3 * index)
        return on_start

    bench.access_colliding(True, ADDRESS_FREQ, 0x00F00D, {'restore', 'freq_write'},
                           on_start=announce_at(8, 0x11))
    bench.access_colliding(True, ADDRESS_GEAR, 5, {'restore', 'gear_write'},
                           on_start=announce_at(8, 0x11))

    # CTX_DATA accesses against announcements
    bench.write(ADDRESS_CTX_INDEX, 0x11)
    waits = []
    for write, data, offset, names in ((False, 0, 8, (0x13,)),
                                       (True, 0x8050_0123, 10, (0x14,)),
                                       (True, 0x0123_4567, 11, (0x15,)),
                                       (False, 0, 9, (0x16, 0x11))):
        access = bench.access_colliding(write, ADDRESS_CTX_DATA, data, {'access'},
                                        on_start=announce_at(offset, *names))
        waited = [line for line in bench.events.get('ctx_wait', [])
                  if access.started < line <= access.acknowledged]
        if not waited:
            raise BenchError('collide: CTX_DATA access did not meet a sequence')
        waits.append(len(waited))
    bench.results['ctx_waits'] = waits
    bench.run(60)


REGISTER_SEQUENCE = (
    (False, ADDRESS_ID, 0),
    (True, ADDRESS_CONTROL, 0xFFFF_FFFF),
    (False, ADDRESS_CONTROL, 0),
    (True, ADDRESS_GEAR_DWELL, 0xABCD_0009),
    (False, ADDRESS_GEAR_DWELL, 0),
    (True, ADDRESS_GEAR, 0xFFFF_FFF9),
    (False, ADDRESS_GEAR, 0),
    (True, ADDRESS_GEAR_KP, 0x6655_4432),
    (False, ADDRESS_GEAR_KP, 0),
    (True, ADDRESS_GEAR_KI, 0xCBA9_8765),
    (False, ADDRESS_GEAR_KI, 0),
    (True, ADDRESS_FREEZE, 0x0020_FFF3),
    (False, ADDRESS_FREEZE, 0),
    (True, ADDRESS_FREQ, 0xFFE0_0123),
    (False, ADDRESS_FREQ, 0),
    (False, ADDRESS_STATUS, 0),
    (True, ADDRESS_CTX_INDEX, 0x0000_015A),
    (False, ADDRESS_CTX_INDEX, 0),
    (True, ADDRESS_CTX_DATA, 0xFFC1_2345),
    (False, ADDRESS_CTX_DATA, 0),
    (False, ADDRESS_POWER, 0),
    (True, 0x0C, 0x1234_5678),
    (False, 0xFF, 0),
)


def run_registers(bench):
    source = bench.source
    source.offset = -400
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(30)
    bench.power_on()
    for number, (write, address, data) in enumerate(REGISTER_SEQUENCE):
        bench.access(write, address, data, hold=number % 3)
    bench.wait_host(5000)
    bench.results['accesses'] = list(bench.host.log)
    bench.run(20)


def reset_sweep(bench, core, port):
    source = bench.source
    source.offset = 300
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(-40)
    source.valid_mode = 'random'
    source.valid_probability = 0.85
    bench.power_on(traffic=True)
    bench.write(ADDRESS_GEAR_DWELL, 0x0123)
    bench.wait_host()
    low = (0 if core else 1, 0 if port else 1)

    # Each read is raised in the first reg_clk cycle the host may use after the
    # previous reset, and its own reset follows k reg_clk cycles after it.
    def reset_after_start(k):
        def on_start(bench, line):
            bench.reset_plan[line + REG_PERIOD * k] = low
            bench.reset_plan[line + REG_PERIOD * k + MIN_RESET] = (1, 1)
        return on_start

    for k in range(7):
        address = ADDRESS_POWER if k % 2 == 0 else ADDRESS_FREQ
        access = bench.read(address, on_start=reset_after_start(k))
        bench.run_until(lambda b: access.started is not None, 600, 'read start')
        bench.run(REG_PERIOD * k + MIN_RESET - 1)
    bench.read(ADDRESS_GEAR_DWELL)
    bench.wait_host()
    bench.run(20)

    # A write held past reg_ack while the host presents the FREQ address, and
    # a reset in that hold: the access repeated after the reset is the held one.
    # The same with new write data presented to a GEAR_DWELL write, read back.
    if core:
        def reset_after_ack(bench, line):
            bench.reset_plan[line + 5] = low
            bench.reset_plan[line + 5 + MIN_RESET] = (1, 1)

        bench.write(0x0C, 0x0001_2345, hold=7, next_address=ADDRESS_FREQ, on_ack=reset_after_ack)
        bench.wait_host()
        bench.run(40)
        bench.write(ADDRESS_GEAR_DWELL, 0x0000_0456, hold=7, next_data=0x0000_0789,
                    on_ack=reset_after_ack)
        bench.wait_host()
        bench.read(ADDRESS_GEAR_DWELL)
        bench.wait_host()
        bench.results['held_dwell'] = bench.host.log[-1].rdata
        bench.run(40)


def run_reset_core(bench):
    reset_sweep(bench, core=True, port=False)


def run_reset_reg(bench):
    reset_sweep(bench, core=False, port=True)


def run_reset_both(bench):
    source = bench.source
    source.offset = -120
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.valid_mode = 'random'
    source.valid_probability = 0.7
    bench.power_on(traffic=True)
    rng = bench.rng
    writable = (ADDRESS_CONTROL, ADDRESS_GEAR_DWELL, ADDRESS_GEAR_KP, ADDRESS_GEAR_KI,
                ADDRESS_FREEZE, ADDRESS_FREQ, ADDRESS_GEAR, ADDRESS_CTX_INDEX, 0x3C)
    readable = writable + (ADDRESS_ID, ADDRESS_STATUS, ADDRESS_POWER)
    for round_index in range(3):
        source.offset = rng.randint(-500, 500)
        for _ in range(1):
            if rng.random() < 0.5:
                address = rng.choice(writable)
                bench.write(address, rng.getrandbits(32) if address != ADDRESS_FREQ
                            else rng.randint(-600, 600) & 0x3FFFFF)
            else:
                bench.read(rng.choice(readable))
        bench.announce(rng.randrange(256), bench.line + rng.randint(5, 60))
        bench.wait_host()
        if round_index == 1:
            bench.read(rng.choice(readable))
        bench.run(rng.randint(20, 80))
        assert_line = bench.line
        bench.reset_plan[assert_line] = (0, 0)
        bench.reset_plan[assert_line + MIN_RESET] = (1, 1)
        bench.read(ADDRESS_STATUS)
        bench.run(MIN_RESET + 1)
        bench.wait_host()
        bench.run(rng.randint(10, 40))


# ----------------------------------------------------------------------------
# Input level range
# ----------------------------------------------------------------------------

# Windows of the level runs around the carrier offset, in frequency LSBs: the
# mean of fb_freq over the last LEVEL_MEAN_LINES lines of a stretch, and every
# line of it
LEVEL_MEAN_WINDOW = 64
LEVEL_MEAN_LINES = 1024
LEVEL_SWING_WINDOW = 2048

# FREQ step away from the offset, three DFT bins
LEVEL_STEP = 384
LEVEL_TRACK_LINES = 1024
LEVEL_DWELL = 64


def fb_freq_error(bench, line, offset):
    # fb_freq shows F one edge after F takes the integrator, two after a load
    value = (int(bench.out_lines[line], 16) >> 513) & 0x3FFFFF
    return (value ^ 0x200000) - 0x200000 - offset


def check_level(bench, first, last, offset, what):
    # fb_freq on lines first to last - 1 must lie within both windows
    errors = [fb_freq_error(bench, line, offset) for line in range(first, last)]
    tail = errors[-LEVEL_MEAN_LINES:]
    mean = sum(tail) / len(tail)
    swing = max(abs(error) for error in errors)
    if len(tail) < LEVEL_MEAN_LINES or abs(mean) > LEVEL_MEAN_WINDOW or swing > LEVEL_SWING_WINDOW:
        raise BenchError('%s: fb_freq not settled %s, mean error %.1f over the last %d lines, '
                         'largest error %d from line %d' % (bench.name, what, mean, len(tail),
                                                            swing, first))
    return {'mean': mean, 'swing': swing}


def settling_lines(bench, first, last, offset, span=256):
    # Lines from first until the mean error over the preceding span lines
    # stays within the mean window up to line last
    errors = [fb_freq_error(bench, line, offset) for line in range(first, last)]
    settled = None
    for end in range(span, len(errors) + 1):
        if abs(sum(errors[end - span:end]) / span) > LEVEL_MEAN_WINDOW:
            settled = None
        elif settled is None:
            settled = end
    return settled


def run_level(bench, amplitude, offset, settle, source_name, gains=None):
    # A burst with gear 0 held from the DFT load, a FREQ step, then the
    # sequencer through every gear, each stretch judged against the level windows
    source = bench.source
    source.amplitude = amplitude
    source.offset = offset
    source.base = bench.rng.uniform(0, 2 * math.pi)
    source.y_offset = math.radians(35)
    source.valid_mode = 'always'
    direction = 1 if offset > 0 else -1
    if gains is not None:
        bench.write(ADDRESS_GEAR_KP, gains[0])
        bench.write(ADDRESS_GEAR_KI, gains[1])
    bench.write(ADDRESS_GEAR_DWELL, 0)
    bench.wait_host()
    bench.run(20)

    # Pull-in from a held frequency of zero; APPLY lands one edge ahead of the write
    start = bench.line
    bench.write(ADDRESS_FREQ, 0, on_start=lambda b, line: b.announce(source_name, line + 7))
    bench.wait_host()
    bench.run_until(lambda b: b.first_event_line('dft_load', start) is not None, 1500, 'DFT load')
    load_line = bench.first_event_line('dft_load', start)
    bench.run(load_line + 2 + LEVEL_TRACK_LINES - bench.line)

    # FREQ step at gear 0
    bench.write(ADDRESS_FREQ, to_unsigned(offset + direction * LEVEL_STEP, 22))
    bench.wait_host()
    step_line = bench.events['freq_write'][-1]
    bench.run(settle - (bench.line - step_line))
    gear_0_end = bench.line
    if bench.model.gear != 0:
        raise BenchError('%s: gear %d, not held at 0' % (bench.name, bench.model.gear))
    results = {'amplitude': amplitude,
               'load_line': load_line,
               'residual': bench.integrator_history[load_line] - offset,
               'burst_start': check_level(bench, load_line + 2, step_line + 2, offset,
                                          'after the DFT load'),
               'step_line': step_line,
               'gear_0_end': gear_0_end,
               'gear_0': check_level(bench, step_line + 2, gear_0_end, offset,
                                     'after the FREQ step'),
               'settling': settling_lines(bench, step_line + 2, gear_0_end, offset)}

    # Every gear in turn
    bench.write(ADDRESS_GEAR_DWELL, LEVEL_DWELL)
    bench.run_until(lambda b: b.model.gear == 7, 8 * LEVEL_DWELL + 300, 'gear 7')
    bench.run(LEVEL_MEAN_LINES)
    results['end_line'] = bench.line
    results['gears'] = check_level(bench, gear_0_end, bench.line, offset, 'through gears 1 to 7')
    return results


# Amplitude, carrier offset and lines from the FREQ write to the sequencer
LEVEL_RANGE = ((34, 180, 6144), (68, -180, 2048))


def run_level_range(bench):
    # Both ends of the level range, each a burst of its own, follow the
    # power steps; the bench allows no further run of its own.
    bench.results['levels'] = [run_level(bench, amplitude, offset, settle, 0x2B + index)
                               for index, (amplitude, offset, settle) in enumerate(LEVEL_RANGE)]


def run_power_step_and_level_range(bench):
    run_power_step(bench)
    run_level_range(bench)


# ----------------------------------------------------------------------------
# Loop latency of every lane
# ----------------------------------------------------------------------------

# Each probe is two passes of equal length from the same reset, the base
# traffic and then the same traffic with one sample turned. A probe gives the
# line of that sample after the reset, its traffic and the eq lines after it
# that carry eq_valid low.
LATENCY_PASS_LINES = 300
LATENCY_OFFSET = 200
LATENCY_AMPLITUDE = 48

# The turned sample is raised to the top of the input level range, where its
# fourth powers saturate. At 48 its error can turn lane 0's phasor by less
# than one table step under gear 0's reset gain, and the rounding of pr_data
# then hides that lane's first correction.
LATENCY_TURNED_AMPLITUDE = 68

LATENCY_PROBES = (
    (120, 'always', ()),
    (137, 'always', ()),
    (128, 'always', (1, 2, 3)),
    (131, 'always', (11,)),
    (125, 'always', (11, 12, 13)),
    (140, 'quarter', ()),
    (122, 'always', tuple(range(11, 23))),
)
LATENCY_WINDOW = 45


def latency_turn(lane):
    # Lane k turns by 22.5 degrees times k, so the fourth powers of every
    # neighbouring pair part by 90 degrees and the lane errors of lanes 1 to
    # 15 move together. Lane 0 turns by 90 degrees, which leaves its fourth
    # power alone but still changes its symbols.
    return math.radians(90.0 if lane == 0 else 22.5 * lane)


def latency_traffic(rng, lines, pattern, gaps, sample_line):
    base = rng.uniform(0, 2 * math.pi)
    step = 2 * math.pi * LATENCY_OFFSET / (1 << 22)
    y_offset = math.radians(20)
    traffic = []
    for line in range(lines):
        if pattern == 'quarter':
            valid = int((line - sample_line) % 4 == 0)
        else:
            valid = int(line - sample_line not in gaps)
        symbols = []
        for lane in range(LANES):
            carrier = cmath.exp(1j * (base + step * lane))
            for rotation in (carrier, carrier * cmath.exp(1j * y_offset)):
                point = complex(rng.choice((LATENCY_AMPLITUDE, -LATENCY_AMPLITUDE)),
                                rng.choice((LATENCY_AMPLITUDE, -LATENCY_AMPLITUDE))) * rotation
                symbols.append(point + complex(rng.gauss(0.0, 2.0), rng.gauss(0.0, 2.0)))
        traffic.append((valid, symbols))
        if valid:
            base = math.fmod(base + 16 * step, 2 * math.pi)
    return traffic


def latency_word(symbols, turn=0.0, gain=1.0):
    values = []
    for point in symbols:
        point *= gain * cmath.exp(1j * turn)
        values.append(sat(round(point.real), 8))
        values.append(sat(round(point.imag), 8))
    return pack_sample(*values)


def latency_pass(bench, traffic, turned_line=None, turned_amplitude=LATENCY_TURNED_AMPLITUDE):
    # Both resets for the whole reset stretch, then the traffic. Each pass
    # records the lane phasors and the freeze so that the probe can be judged.
    quiet = (0, [0] * LANES)
    bench.injected = [quiet] * RESET_LINES
    for line, (valid, symbols) in enumerate(traffic):
        words = []
        for lane in range(LANES):
            lane_symbols = symbols[2 * lane:2 * lane + 2]
            if line == turned_line:
                words.append(latency_word(lane_symbols, latency_turn(lane),
                                          turned_amplitude / LATENCY_AMPLITUDE))
            else:
                words.append(latency_word(lane_symbols))
        bench.injected.append((valid, words))
    record = {'start': bench.line + RESET_LINES, 'phasors': [], 'pr': [], 'loop': []}

    def watch(bench, line):
        model = bench.model
        record['phasors'].append([(tile.cos, tile.sin) for tile in model.tiles])
        record['pr'].append(list(model.pr_data))
        record['loop'].append((model.frozen, model.hold, model.gear, model.wrap_loaded))

    bench.reset_plan[bench.line] = (0, 0)
    bench.reset_plan[bench.line + RESET_LINES] = (1, 1)
    bench.probes.append(watch)
    bench.run(RESET_LINES + len(traffic))
    bench.probes.remove(watch)
    return record


def first_departure(reference, turned, lane, start):
    for line in range(start, len(reference)):
        if reference[line][lane] != turned[line][lane]:
            return line
    return None


def phasor_turn(reference, turned, line, lane):
    # In table steps of 360/1024 degrees
    cos_a, sin_a = reference[line][lane]
    cos_b, sin_b = turned[line][lane]
    angle = math.atan2(cos_a * sin_b - sin_a * cos_b, cos_a * cos_b + sin_a * sin_b)
    return round(angle * 1024 / (2 * math.pi))


def judge_latency_probe(name, reference, turned, sample_line):
    # The turned sample is in T0 at line sample_line + 3 of the record, and a
    # phasor registered at edge e reaches pr_data at e + 2.
    offset = RESET_LINES
    sample_t0 = offset + sample_line + 3
    last = offset + sample_line + LATENCY_WINDOW
    for line in range(sample_t0 - 3, last + 1):
        frozen, hold, gear, wrap_loaded = reference['loop'][line]
        if frozen or hold or gear != 0 or not wrap_loaded:
            raise BenchError('%s: loop not free at line %d of the pass' % (name, line))
    latencies = []
    for lane in range(LANES):
        data = first_departure(reference['pr'], turned['pr'], lane, offset)
        if data != sample_t0 + 2:
            raise BenchError('%s: lane %d sample shows on line %s' % (name, lane, data))
        phasor_line = first_departure(reference['phasors'], turned['phasors'], lane, offset)
        output_line = first_departure(reference['pr'], turned['pr'], lane, data + 1)
        if phasor_line is None or phasor_line > last:
            raise BenchError('%s: lane %d phasor unchanged' % (name, lane))
        if output_line != phasor_line + 2:
            raise BenchError('%s: lane %d phasor change at %d hidden until %s'
                             % (name, lane, phasor_line, output_line))
        latencies.append(phasor_line - sample_t0)
    return latencies


def run_latency(bench, turned_amplitude=LATENCY_TURNED_AMPLITUDE):
    bench.traffic_on = False
    probes = []
    for index, (sample_line, pattern, gaps) in enumerate(LATENCY_PROBES):
        traffic = latency_traffic(bench.rng, LATENCY_PASS_LINES - RESET_LINES, pattern, gaps,
                                  sample_line)
        if not traffic[sample_line][0]:
            raise BenchError('latency: probe %d turns an invalid sample' % index)
        reference = latency_pass(bench, traffic)
        turned = latency_pass(bench, traffic, sample_line, turned_amplitude)
        name = 'latency probe %d' % index
        latencies = judge_latency_probe(name, reference, turned, sample_line)
        lane_0_line = first_departure(reference['phasors'], turned['phasors'], 0, RESET_LINES)
        probes.append({'sample_line': turned['start'] + sample_line, 'pattern': pattern, 'gaps': gaps,
                       'latencies': latencies,
                       'lane_0_turn': phasor_turn(reference['phasors'], turned['phasors'],
                                                  lane_0_line, 0)})
    bench.results['probes'] = probes


TOP_RUNS = (
    ('workload', run_workload, 11),
    ('gaps', run_gaps, 12),
    ('freq_step', run_freq_step, 21),
    ('pullin', run_pullin, 13),
    ('restore', run_restore, 14),
    ('power_step', run_power_step_and_level_range, 15),
    ('collide', run_collide, 16),
    ('registers', run_registers, 17),
    ('reset_core', run_reset_core, 18),
    ('reset_reg', run_reset_reg, 19),
    ('reset_both', run_reset_both, 20),
    ('dft_peak', run_dft_peak, 22),
    ('latency', run_latency, 23),
)


def build_top(name):
    for run_name, function, seed in TOP_RUNS:
        if run_name == name:
            bench = TopBench(name, seed)
            function(bench)
            return bench
    raise KeyError(name)


# ----------------------------------------------------------------------------
# Tile bench
# ----------------------------------------------------------------------------

def pack_tile_inputs(inputs):
    return '%034x' % (inputs['in_data'] | inputs['in_valid'] << 32 | inputs['bc_phase'] << 33
                      | inputs['bc_freq'] << 55 | inputs['bc_freeze'] << 77
                      | inputs['bc_dft_pol'] << 78 | inputs['link_in'] << 79
                      | inputs['link_in_valid'] << 127 | inputs['lane_id'] << 128
                      | inputs['rst_n'] << 132)


def pack_tile_outputs(tile):
    if not tile.known:
        return '%034x' % 0
    return '%034x' % (tile.out_data | tile.v1 << 32 | tile.link_out << 33 | tile.v3 << 81
                      | to_unsigned(tile.red_err, 16) << 82 | tile.red_valid << 98
                      | tile.red_power << 99 | tile.red_z4 << 111 | 1 << 135)


class TileBench:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.tile = Tile()
        self.inputs = {'in_data': 0, 'in_valid': 0, 'bc_phase': 0, 'bc_freq': 0, 'bc_freeze': 0,
                       'bc_dft_pol': 0, 'link_in': 0, 'link_in_valid': 0, 'lane_id': 0, 'rst_n': 0}
        self.applied = None
        self.line = 0
        self.in_lines = []
        self.out_lines = []
        self.phase = 0
        self.freq = 0
        self.carrier = 0.0
        self.carrier_step = 0.0
        self.extreme = False
        self.valid_probability = 0.8
        self.freeze_left = 0
        self.lanes_seen = set()

    def step(self):
        if self.line > 0:
            applied = self.applied
            self.tile.edge(applied['rst_n'], applied['lane_id'], applied['in_valid'], applied['in_data'],
                           applied['bc_phase'], applied['bc_freq'], applied['bc_freeze'],
                           applied['bc_dft_pol'], applied['link_in_valid'], applied['link_in'])
        self.out_lines.append(pack_tile_outputs(self.tile))
        inputs = dict(self.inputs)
        self.drive(inputs)
        self.inputs = inputs
        self.applied = dict(inputs)
        self.in_lines.append(pack_tile_inputs(inputs))
        if inputs['rst_n']:
            self.lanes_seen.add(inputs['lane_id'])
        self.line += 1

    def drive(self, inputs):
        rng = self.rng
        valid = int(rng.random() < self.valid_probability)
        inputs['in_valid'] = valid

        # symbols
        if self.extreme:
            choices = (-128, 127, -127, 126, 0, -1, 1, -128, 127)
            inputs['in_data'] = pack_sample(*(rng.choice(choices) for _ in range(4)))
        elif rng.random() < 0.1:
            inputs['in_data'] = rng.getrandbits(32)
        else:
            values = []
            for pol in range(2):
                symbol = complex(rng.choice((48, -48)), rng.choice((48, -48)))
                symbol *= cmath.exp(1j * (self.carrier + pol * 0.7))
                values.append(sat(round(symbol.real + rng.gauss(0, 3)), 8))
                values.append(sat(round(symbol.imag + rng.gauss(0, 3)), 8))
            inputs['in_data'] = pack_sample(*values)
        if valid:
            self.carrier += self.carrier_step

        # broadcast phase and frequency walk
        if rng.random() < 0.05:
            if self.extreme:
                self.freq = rng.choice((0x1FFFFF, -0x200000, 0, 1, -1, rng.randint(-0x200000, 0x1FFFFF)))
            else:
                self.freq = rng.randint(-60000, 60000)
        elif rng.random() < 0.3:
            self.freq = max(-0x200000, min(0x1FFFFF, self.freq + rng.randint(-300, 300)))
        if valid:
            self.phase = (self.phase + 16 * self.freq) & 0x3FFFFF
        if rng.random() < 0.02:
            self.phase = rng.getrandbits(22)
        inputs['bc_phase'] = self.phase
        inputs['bc_freq'] = to_unsigned(self.freq, 22)

        # freeze and polarization stretches
        if self.freeze_left:
            self.freeze_left -= 1
        elif rng.random() < 0.03:
            self.freeze_left = rng.randint(1, 20)
        inputs['bc_freeze'] = int(self.freeze_left > 0)
        if rng.random() < 0.02:
            inputs['bc_dft_pol'] ^= 1

        # neighbouring lane
        if self.extreme:
            choices = (-2048, 2047, -2047, 0, 1, -1, 2046)
            inputs['link_in'] = pack_link(*(rng.choice(choices) for _ in range(4)))
        elif rng.random() < 0.15:
            inputs['link_in'] = rng.getrandbits(48)
        else:
            inputs['link_in'] = pack_link(*(rng.randint(-1400, 1400) for _ in range(4)))
        inputs['link_in_valid'] = int(rng.random() < 0.85)

    def reset(self, lines, lane_id=None):
        self.inputs['rst_n'] = 0
        for index in range(lines):
            if index == 0 and lane_id is not None:
                self.inputs['lane_id'] = lane_id
            self.step()
        self.inputs['rst_n'] = 1

    def run(self, count):
        for _ in range(count):
            self.step()

    def write_files(self, directory):
        write_case(directory, 'tile_' + self.name, self.in_lines, self.out_lines)


def run_tile_lanes(bench):
    rng = bench.rng
    for lane in range(LANES):
        bench.reset(rng.randint(2, 6), lane)
        bench.carrier_step = rng.uniform(-0.05, 0.05)
        bench.valid_probability = rng.choice((1.0, 0.9, 0.7))
        bench.run(rng.randint(170, 200))


def run_tile_extremes(bench):
    rng = bench.rng
    bench.extreme = True
    bench.valid_probability = 0.9
    for lane in rng.sample(range(LANES), LANES):
        bench.reset(rng.randint(1, 4), lane)
        bench.run(140)


def run_tile_reset(bench):
    rng = bench.rng
    bench.reset(5, 7)
    for _ in range(24):
        bench.carrier_step = rng.uniform(-0.1, 0.1)
        bench.run(rng.randint(20, 120))
        lane = rng.randrange(LANES) if rng.random() < 0.6 else None
        bench.reset(rng.randint(1, 12), lane)
    bench.run(60)


TILE_RUNS = (
    ('lanes', run_tile_lanes, 31),
    ('extremes', run_tile_extremes, 32),
    ('reset', run_tile_reset, 33),
)


def build_tile(name):
    for run_name, function, seed in TILE_RUNS:
        if run_name == name:
            bench = TileBench(name, seed)
            bench.inputs['lane_id'] = 0
            function(bench)
            return bench
    raise KeyError(name)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Write the Ixworth-CFR vector runs.')
    parser.add_argument('--out', default=CASES, help='output folder')
    parser.add_argument('runs', nargs='*', help='run names such as top_workload or tile_lanes')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    wanted = set(arguments.runs)
    total = 0
    for name, _, _ in TOP_RUNS:
        if wanted and 'top_' + name not in wanted:
            continue
        bench = build_top(name)
        bench.write_files(arguments.out)
        total += bench.line
        print('top_%-12s %6d lines' % (name, bench.line))
    for name, _, _ in TILE_RUNS:
        if wanted and 'tile_' + name not in wanted:
            continue
        bench = build_tile(name)
        bench.write_files(arguments.out)
        print('tile_%-11s %6d lines' % (name, bench.line))
    print('top lines in total: %d' % total)


if __name__ == '__main__':
    main()
