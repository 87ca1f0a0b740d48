# ============================================================================
# cfr_model.py : bit-exact cycle model of cfr_tile and cfr_top
# ============================================================================

import math


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    low = -(1 << (bits - 1))
    if value < low:
        return low
    return value


def usat(value, bits):
    high = (1 << bits) - 1
    if value > high:
        return high
    if value < 0:
        return 0
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def round_half_up(value):
    return int(math.floor(value + 0.5))


SINE_TABLE = [min(255, round_half_up(256 * math.sin(2 * math.pi * (i + 0.5) / 1024)))
              for i in range(256)]


def phasor(ph9):
    quadrant = ph9 >> 8
    index = ph9 & 0xFF
    a = SINE_TABLE[index]
    b = SINE_TABLE[255 - index]
    if quadrant == 0:
        return b, a
    if quadrant == 1:
        return -a, b
    if quadrant == 2:
        return -b, -a
    return a, -b


# Bin count of cfr_top, the parameter DFT_BINS
DEFAULT_DFT_BINS = 4


def twiddle(k):
    # The Q14 pair nearest to the exact twiddle whose magnitude does not
    # exceed one (specification, section 4.3)
    angle = 2 * math.pi * k / 256
    exact_c = 16384 * math.cos(angle)
    exact_s = 16384 * math.sin(angle)
    rounded_c = round_half_up(exact_c)
    rounded_s = round_half_up(exact_s)
    candidates = [(c, s) for c in range(rounded_c - 2, rounded_c + 3)
                  for s in range(rounded_s - 2, rounded_s + 3) if c * c + s * s <= 16384 * 16384]
    return min(candidates, key=lambda pair: (pair[0] - exact_c) ** 2 + (pair[1] - exact_s) ** 2)


def twiddles(dft_bins):
    table = []
    for b in range(dft_bins):
        k = b - dft_bins // 2
        table.append((k, *twiddle(k)))
    return table


# ----------------------------------------------------------------------------
# Field packing
# ----------------------------------------------------------------------------

def unpack_sample(word):
    return (to_signed(word, 8), to_signed(word >> 8, 8),
            to_signed(word >> 16, 8), to_signed(word >> 24, 8))


def pack_sample(xi, xq, yi, yq):
    return (to_unsigned(xi, 8) | to_unsigned(xq, 8) << 8
            | to_unsigned(yi, 8) << 16 | to_unsigned(yq, 8) << 24)


def unpack_link(word):
    return (to_signed(word, 12), to_signed(word >> 12, 12),
            to_signed(word >> 24, 12), to_signed(word >> 36, 12))


def pack_link(zi_x, zq_x, zi_y, zq_y):
    return (to_unsigned(zi_x, 12) | to_unsigned(zq_x, 12) << 12
            | to_unsigned(zi_y, 12) << 24 | to_unsigned(zq_y, 12) << 36)


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class Tile:
    def __init__(self):
        self.known = False
        self.reset()
        self.known = False

    def reset(self):
        self.known = True
        self.v0 = 0
        self.x = (0, 0, 0, 0)
        self.ph9 = 0
        self.cos = 0
        self.sin = 0
        self.v1 = 0
        self.y = (0, 0, 0, 0)
        self.red_power = 0
        self.v2 = 0
        self.square = (0, 0, 0, 0)
        self.v3 = 0
        self.z = (0, 0, 0, 0)
        self.v4 = 0
        self.l4 = 0
        self.d_x = 0
        self.d_y = 0
        self.z4sel = 0
        self.red_valid = 0
        self.red_err = 0
        self.red_z4 = 0

    # outputs
    @property
    def out_data(self):
        return pack_sample(*self.y)

    @property
    def out_valid(self):
        return self.v1

    @property
    def link_out(self):
        return pack_link(*self.z)

    @property
    def link_out_valid(self):
        return self.v3

    def edge(self, rst_n, lane_id, in_valid, in_data, bc_phase, bc_freq, bc_freeze, bc_dft_pol,
             link_in_valid, link_in):
        if not rst_n:
            self.reset()
            return
        if not self.known:
            return

        # T5
        if self.v4 and self.l4 and not bc_freeze:
            red_err = sat(rne(self.d_x + self.d_y, 9), 16)
        else:
            red_err = 0
        self.red_err = red_err
        self.red_valid = self.v4
        self.red_z4 = self.z4sel

        # T4
        zi_x, zq_x, zi_y, zq_y = self.z
        link_zi_x, link_zq_x, link_zi_y, link_zq_y = unpack_link(link_in)
        self.d_x = zq_x * link_zi_x - zi_x * link_zq_x
        self.d_y = zq_y * link_zi_y - zi_y * link_zq_y
        self.v4 = self.v3
        self.l4 = link_in_valid
        if bc_dft_pol:
            self.z4sel = to_unsigned(zi_y, 12) | to_unsigned(zq_y, 12) << 12
        else:
            self.z4sel = to_unsigned(zi_x, 12) | to_unsigned(zq_x, 12) << 12

        # T3
        si_x, sq_x, si_y, sq_y = self.square
        self.z = (sat(rne(si_x * si_x - sq_x * sq_x, 6), 12), sat(rne(2 * si_x * sq_x, 6), 12),
                  sat(rne(si_y * si_y - sq_y * sq_y, 6), 12), sat(rne(2 * si_y * sq_y, 6), 12))
        self.v3 = self.v2

        # T2
        yi_x, yq_x, yi_y, yq_y = self.y
        self.square = (sat(rne(yi_x * yi_x - yq_x * yq_x, 4), 10), sat(rne(2 * yi_x * yq_x, 4), 10),
                       sat(rne(yi_y * yi_y - yq_y * yq_y, 4), 10), sat(rne(2 * yi_y * yq_y, 4), 10))
        self.v2 = self.v1

        # T1
        xi_x, xq_x, xi_y, xq_y = self.x
        c = self.cos
        s = self.sin
        self.y = (sat(rne(xi_x * c + xq_x * s, 8), 8), sat(rne(xq_x * c - xi_x * s, 8), 8),
                  sat(rne(xi_y * c + xq_y * s, 8), 8), sat(rne(xq_y * c - xi_y * s, 8), 8))
        self.v1 = self.v0
        self.red_power = usat(rne(xi_x * xi_x + xq_x * xq_x + xi_y * xi_y + xq_y * xq_y, 5), 12)

        # T10
        self.cos, self.sin = phasor(self.ph9)

        # T9
        # Lane k takes (k + 1) * F, so lane 0 takes a new F at the same edge
        # as the other lanes (review finding R13).
        self.ph9 = ((bc_phase + (lane_id + 1) * bc_freq) & 0x3FFFFF) >> 12

        # T0
        self.v0 = in_valid
        self.x = unpack_sample(in_data)

    def outputs(self):
        return {
            'known': self.known,
            'out_data': self.out_data,
            'out_valid': self.v1,
            'link_out': self.link_out,
            'link_out_valid': self.v3,
            'red_err': to_unsigned(self.red_err, 16),
            'red_valid': self.red_valid,
            'red_power': self.red_power,
            'red_z4': self.red_z4,
        }


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

LANES = 16

# cycles from the first derotated lane that changes to the loop's correction
LOOP_LATENCY = 11

# partial sums over two adjacent tile rows (row r holds lanes r and 15-r)
ROW_PAIR_LANES = ((0, 1, 14, 15), (2, 3, 12, 13), (4, 5, 10, 11), (6, 7, 8, 9))

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_GEAR_DWELL = 0x02
ADDRESS_GEAR_KP = 0x03
ADDRESS_GEAR_KI = 0x04
ADDRESS_FREEZE = 0x05
ADDRESS_FREQ = 0x06
ADDRESS_GEAR = 0x07
ADDRESS_STATUS = 0x08
ADDRESS_CTX_INDEX = 0x09
ADDRESS_CTX_DATA = 0x0A
ADDRESS_POWER = 0x0B

# Gear table after reset, gear g in bits 4g+3:4g
GEAR_KP_RESET = 0x77665544
GEAR_KI_RESET = 0xBA988776

# Integrator fraction below the 22-bit frequency, and its value after a load
FRACTION_BITS = 11
FRACTION_HALF = 1 << (FRACTION_BITS - 1)
INTEGRATOR_BITS = 22 + FRACTION_BITS

STATE_IDLE = 0
STATE_WRITE = 1
STATE_READ = 2
STATE_APPLY = 3

PORT_IDLE = 0
PORT_REQUEST = 1
PORT_ACK = 2
PORT_DONE = 3


def integrator_step(integer, fraction, s6, ki):
    # One loop update, returning the new integer part and fraction
    step = rne(s6 << FRACTION_BITS, ki)
    total = sat((integer << FRACTION_BITS) + fraction + step, INTEGRATOR_BITS)
    return total >> FRACTION_BITS, total & ((1 << FRACTION_BITS) - 1)


class TopInputs:
    __slots__ = ('rst_n', 'reg_rst_n', 'eq_valid', 'eq_data', 'fr_burst', 'fr_source',
                 'reg_req', 'reg_we', 'reg_addr', 'reg_wdata')

    def __init__(self):
        self.rst_n = 0
        self.reg_rst_n = 0
        self.eq_valid = 0
        self.eq_data = [0] * LANES
        self.fr_burst = 0
        self.fr_source = 0
        self.reg_req = 0
        self.reg_we = 0
        self.reg_addr = 0
        self.reg_wdata = 0

    def copy(self):
        other = TopInputs()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        other.eq_data = list(self.eq_data)
        return other


class CfrTop:
    def __init__(self, dft_bins=DEFAULT_DFT_BINS):
        if dft_bins % 2 or not 4 <= dft_bins <= 12:
            raise ValueError('DFT_BINS must be even, 4 to 12')
        self.dft_bins = dft_bins
        self.twiddle = twiddles(dft_bins)
        self.tiles = [Tile() for _ in range(LANES)]

        # synchronizers, no reset
        self.rst_sync = [None, None]
        self.reg_rst_sync = [None, None]
        self.req_sync = [None, None]
        self.ack_sync = [None, None]

        # storage without reset
        self.read_data = None
        self.context_ram = [None] * 256
        self.window_ram = [None] * 256

        self.core_known = False
        self.reg_known = False
        self.reset_core()
        # held request fields, loaded in IDLE and not reset
        self.held_we = None
        self.held_addr = None
        self.held_wdata = None
        self.reset_port()
        self.core_known = False
        self.reg_known = False
        self.events = set()

    # ------------------------------------------------------------------------
    # Reset values
    # ------------------------------------------------------------------------

    def reset_core(self):
        self.core_known = True
        for tile in self.tiles:
            tile.reset()

        # eq_bank and pr_bank
        self.e0_valid = 0
        self.e0_data = [0] * LANES
        self.e1_valid = 0
        self.e1_data = [0] * LANES
        self.pr_valid = 0
        self.pr_data = [0] * LANES

        # wrap register
        self.wrap_z = 0
        self.wrap_loaded = 0

        # err_reduce
        self.error_groups = [0] * 4
        self.error_groups_valid = 0
        self.s6 = 0
        self.v6 = 0

        # loop_filter
        self.integrator = 0
        self.integrator_fraction = FRACTION_HALF
        self.prop = 0
        self.gear = 0
        self.dwell_count = 0
        self.frozen_t6a = 0
        self.frozen_t6 = 0
        self.hold = 0
        self.acquired = 0
        self.loaded = 0

        # nco
        self.freq = 0
        self.phase = 0
        self.fb_freq = 0
        self.fb_valid = 0

        # pwr_monitor
        self.power_groups = [0] * 4
        self.power_groups_valid = 0
        self.psum = 0
        self.pv = 0
        self.short_avg = 0
        self.long_avg = 0
        self.frozen = 0
        self.freeze_count = 0

        # burst_ctx
        self.f0_burst = 0
        self.f0_source = 0
        self.state = STATE_IDLE
        self.target = 0
        self.pending_valid = 0
        self.pending_source = 0
        self.active_src = 0
        self.active_valid = 0
        self.context_valid = [0] * 256
        self.context_read_word = None
        self.ctx_read_busy = 0

        # dft_decim and sdft
        self.reset_dft()

        # csr
        self.ack = 0
        self.control = 0
        self.gear_dwell = 0x0100
        self.gear_kp = GEAR_KP_RESET
        self.gear_ki = GEAR_KI_RESET
        self.freeze_threshold = 2
        self.freeze_hold = 0x0040
        self.ctx_index = 0

    def reset_dft(self):
        self.z4_groups_i = [0] * 4
        self.z4_groups_q = [0] * 4
        self.z4_groups_valid = 0
        self.zs_i = 0
        self.zs_q = 0
        self.zv = 0
        self.pair_phase = 0
        self.acc_i = 0
        self.acc_q = 0
        self.old_word = 0
        self.window_addr = 0
        self.fill = 0
        self.dn_i = 0
        self.dn_q = 0
        self.dold_i = 0
        self.dold_q = 0
        self.dv = 0
        self.d_full = 0
        self.u = [(0, 0)] * self.dft_bins
        self.av = 0
        self.a_full = 0
        self.bins = [(0, 0)] * self.dft_bins
        self.bv = 0
        self.b_full = 0
        self.mag = [0] * self.dft_bins
        self.mv = 0
        self.m_full = 0
        self.peak_bin = 0
        self.cv = 0
        self.c_full = 0

    def reset_port(self):
        self.reg_known = True
        self.port_state = PORT_IDLE
        self.request = 0
        self.reg_ack = 0
        self.reg_rdata = 0

    # ------------------------------------------------------------------------
    # Register reads
    # ------------------------------------------------------------------------

    def status_word(self):
        return (to_unsigned(self.peak_bin, 4) << 16 | self.active_src << 8 | self.active_valid << 7
                | self.hold << 6 | (self.state != STATE_IDLE) << 5 | self.frozen << 4
                | self.acquired << 3 | self.gear)

    def register_value(self, address):
        if address == ADDRESS_ID:
            return 0x43465200 | self.dft_bins
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_GEAR_DWELL:
            return self.gear_dwell
        if address == ADDRESS_GEAR_KP:
            return self.gear_kp
        if address == ADDRESS_GEAR_KI:
            return self.gear_ki
        if address == ADDRESS_FREEZE:
            return self.freeze_hold << 16 | self.freeze_threshold
        if address == ADDRESS_FREQ:
            return to_unsigned(self.freq, 32)
        if address == ADDRESS_GEAR:
            return self.gear
        if address == ADDRESS_STATUS:
            return self.status_word()
        if address == ADDRESS_CTX_INDEX:
            return self.ctx_index
        if address == ADDRESS_POWER:
            return self.long_avg << 16 | self.short_avg
        return 0

    # ------------------------------------------------------------------------
    # clk edge
    # ------------------------------------------------------------------------

    def clock(self, pins):
        self.events = set()
        reset_before = self.rst_sync[1]
        request_before = self.req_sync[1]
        self.rst_sync = [pins.rst_n, self.rst_sync[0]]
        self.req_sync = [self.request if self.reg_known else None, self.req_sync[0]]

        if reset_before is None:
            self.core_known = False
            return
        if reset_before == 0:
            self.reset_core()
            self.events.add('reset')
            return
        if not self.core_known:
            return
        self.core_step(pins, request_before)

    def core_step(self, pins, request):
        tiles = self.tiles
        tile0 = tiles[0]
        tile15 = tiles[LANES - 1]
        events = self.events

        # csr access decision
        if request is None:
            raise ModelError('unknown register request reaches the running core')
        access = bool(request) and not self.ack
        address = self.held_addr
        write = self.held_we
        wdata = self.held_wdata
        ctx_access = access and address == ADDRESS_CTX_DATA

        # burst_ctx decisions
        idle = self.state == STATE_IDLE
        apply_now = self.state == STATE_APPLY
        restore = apply_now and self.context_valid[self.target]
        peak_valid = self.cv and self.c_full
        dft_load = self.hold and peak_valid and not apply_now
        serve = (ctx_access and idle and not self.f0_burst and not self.pending_valid
                 and not self.ctx_read_busy)

        ctx_done = False
        ctx_rdata = 0
        if self.ctx_read_busy:
            ctx_done = True
            word = self.context_read_word
            if word is None:
                ctx_rdata = None
            else:
                ctx_rdata = self.context_valid[self.ctx_index] << 31 | (word & 0x1FFFFFF)
        elif serve and write:
            ctx_done = True

        complete = access and (not ctx_access or ctx_done)
        freq_write = complete and write and address == ADDRESS_FREQ
        gear_write = complete and write and address == ADDRESS_GEAR

        # csr registers
        if not request:
            next_ack = 0
        elif complete:
            next_ack = 1
            events.add('access')
            if write:
                self.read_data = 0
            elif ctx_access:
                self.read_data = ctx_rdata
            else:
                self.read_data = self.register_value(address)
        else:
            next_ack = self.ack
        next_control = self.control
        next_dwell = self.gear_dwell
        next_kp = self.gear_kp
        next_ki = self.gear_ki
        next_threshold = self.freeze_threshold
        next_hold_cycles = self.freeze_hold
        next_ctx_index = self.ctx_index
        if complete and write:
            if address == ADDRESS_CONTROL:
                next_control = wdata & 1
            elif address == ADDRESS_GEAR_DWELL:
                next_dwell = wdata & 0xFFFF
            elif address == ADDRESS_GEAR_KP:
                next_kp = wdata
            elif address == ADDRESS_GEAR_KI:
                next_ki = wdata
            elif address == ADDRESS_FREEZE:
                next_threshold = wdata & 0xF
                next_hold_cycles = wdata >> 16
            elif address == ADDRESS_CTX_INDEX:
                next_ctx_index = wdata & 0xFF

        # tile reductions, before the edge
        error_groups = []
        z4_groups_i = []
        z4_groups_q = []
        power_groups = []
        for lanes in ROW_PAIR_LANES:
            error_groups.append(sum(tiles[lane].red_err for lane in lanes))
            z4_groups_i.append(sum(to_signed(tiles[lane].red_z4, 12) for lane in lanes))
            z4_groups_q.append(sum(to_signed(tiles[lane].red_z4 >> 12, 12) for lane in lanes))
            power_groups.append(sum(tiles[lane].red_power for lane in lanes))
        link15 = tile15.link_out
        link15_valid = tile15.v3
        out_words = [tile.out_data for tile in tiles]
        out_valid0 = tile0.v1
        red_valid0 = tile0.red_valid

        # tiles
        phase = self.phase
        freq = to_unsigned(self.freq, 22)
        frozen = self.frozen
        dft_pol = self.control
        link_valid = self.wrap_loaded
        link = self.wrap_z
        e1_valid = self.e1_valid
        e1_data = self.e1_data
        for lane, tile in enumerate(tiles):
            next_link_valid = tile.v3
            next_link = tile.link_out
            tile.edge(1, lane, e1_valid, e1_data[lane], phase, freq, frozen, dft_pol,
                      link_valid, link)
            link_valid = next_link_valid
            link = next_link

        # pr_bank, eq_bank
        self.pr_valid = out_valid0
        self.pr_data = out_words
        self.e1_valid = self.e0_valid
        self.e1_data = self.e0_data
        e0_valid = self.e0_valid
        self.e0_valid = pins.eq_valid
        self.e0_data = list(pins.eq_data)

        # wrap register
        if link15_valid:
            self.wrap_z = link15
        if apply_now:
            self.wrap_loaded = 0
        elif link15_valid:
            self.wrap_loaded = 1

        # pwr_monitor
        short_avg = self.short_avg
        long_avg = self.long_avg
        threshold = long_avg >> self.freeze_threshold
        trip = (self.freeze_threshold != 0 and not self.frozen
                and (short_avg > long_avg + threshold or short_avg + threshold < long_avg))
        if trip:
            self.frozen = 1
            self.freeze_count = self.freeze_hold
            events.add('trip')
        elif self.frozen and self.freeze_count != 0:
            self.freeze_count -= 1
        elif self.frozen:
            self.frozen = 0
            self.long_avg = short_avg
            events.add('thaw')
        elif self.pv:
            self.long_avg = usat(long_avg + rne(short_avg - long_avg, 6), 16)
        if self.pv:
            self.short_avg = usat(short_avg + rne(self.psum - short_avg, 3), 16)
        self.psum = sum(self.power_groups)
        self.pv = self.power_groups_valid
        self.power_groups = power_groups
        self.power_groups_valid = out_valid0

        # loop_filter and nco
        s6 = self.s6
        v6 = self.v6
        hold = self.hold
        frozen_t6 = self.frozen_t6
        update = v6 and not hold and not frozen_t6
        self.frozen_t6 = self.frozen_t6a
        self.frozen_t6a = frozen
        gear = self.gear
        kp = (self.gear_kp >> (4 * gear)) & 0xF
        ki = (self.gear_ki >> (4 * gear)) & 0xF
        integrator = self.integrator
        loaded = self.loaded
        word = self.context_read_word if restore else 0
        if restore and word is None:
            raise ModelError('restore from an unwritten context word')

        self.freq = sat(integrator + self.prop, 22)
        self.phase = (phase + (freq << 4 if e0_valid else 0)) & 0x3FFFFF
        self.fb_freq = freq
        self.fb_valid = self.acquired

        # prop is held through invalid cycles, so the next valid group uses it
        if restore or dft_load or freq_write or hold:
            self.prop = 0
        elif v6:
            self.prop = 0 if frozen_t6 else rne(s6, kp)

        # The loop uses the integer part, which is a floor, so every load sets
        # the fraction to one half to make the floor round.
        if restore or dft_load or freq_write:
            self.integrator_fraction = FRACTION_HALF
        if restore:
            self.integrator = to_signed(word, 22)
            events.add('restore')
        elif dft_load:
            self.integrator = sat(integrator + 128 * self.peak_bin, 22)
            events.add('dft_load')
        elif freq_write:
            self.integrator = to_signed(wdata, 22)
        elif update:
            self.integrator, self.integrator_fraction = integrator_step(
                integrator, self.integrator_fraction, s6, ki)
            events.add('loop_update')
        if freq_write:
            events.add('freq_write')
        if update:
            events.add('loop_due')

        counting = update and gear < 7 and self.gear_dwell != 0
        step_due = counting and self.dwell_count == self.gear_dwell - 1
        if restore:
            self.gear = (word >> 22) & 7
            self.dwell_count = 0
        elif dft_load:
            self.gear = 0
            self.dwell_count = 0
        elif gear_write:
            self.gear = wdata & 7
            self.dwell_count = 0
        elif counting:
            if step_due:
                self.gear = gear + 1
                self.dwell_count = 0
                events.add('gear_step')
            else:
                self.dwell_count = (self.dwell_count + 1) & 0xFFFF
        if gear_write:
            events.add('gear_write')
        if step_due:
            events.add('step_due')

        if apply_now:
            if restore:
                self.acquired = 1
                self.loaded = 1
                self.hold = 0
            else:
                self.hold = 1
                self.acquired = 0
                self.loaded = 0
                events.add('hold')
        elif dft_load:
            self.hold = 0
            self.acquired = 1
            self.loaded = 1

        # err_reduce
        self.s6 = sum(self.error_groups)
        self.v6 = self.error_groups_valid
        self.error_groups = error_groups
        self.error_groups_valid = red_valid0

        # burst_ctx
        state = self.state
        if state == STATE_IDLE:
            if self.f0_burst:
                if self.pending_valid:
                    events.add('pending_dropped')
                self.target = self.f0_source
                self.pending_valid = 0
                self.state = STATE_WRITE
            elif self.pending_valid:
                self.target = self.pending_source
                self.pending_valid = 0
                self.state = STATE_WRITE
                events.add('pending_started')
        else:
            if self.f0_burst:
                self.pending_valid = 1
                self.pending_source = self.f0_source
                events.add('pending_set')
            if state == STATE_WRITE:
                if self.active_valid:
                    self.context_ram[self.active_src] = gear << 22 | to_unsigned(integrator, 22)
                    self.context_valid[self.active_src] = loaded
                    events.add('context_write')
                self.state = STATE_READ
            elif state == STATE_READ:
                self.context_read_word = self.context_ram[self.target]
                self.state = STATE_APPLY
            else:
                self.active_src = self.target
                self.active_valid = 1
                self.state = STATE_IDLE
                events.add('burst_start')
        if self.f0_burst:
            events.add('announcement')

        if self.ctx_read_busy:
            self.ctx_read_busy = 0
        elif serve:
            events.add('ctx_serve')
            if write:
                self.context_ram[self.ctx_index] = wdata & 0x1FFFFFF
                self.context_valid[self.ctx_index] = wdata >> 31
            else:
                self.context_read_word = self.context_ram[self.ctx_index]
                self.ctx_read_busy = 1
        if ctx_access and not serve and not self.ctx_read_busy and not ctx_done:
            events.add('ctx_wait')

        self.f0_burst = pins.fr_burst
        self.f0_source = pins.fr_source

        # dft_decim and sdft
        if apply_now:
            self.reset_dft()
        else:
            self.dft_step(z4_groups_i, z4_groups_q, red_valid0)

        # csr commit
        self.ack = next_ack
        self.control = next_control
        self.gear_dwell = next_dwell
        self.gear_kp = next_kp
        self.gear_ki = next_ki
        self.freeze_threshold = next_threshold
        self.freeze_hold = next_hold_cycles
        self.ctx_index = next_ctx_index

    def dft_step(self, z4_groups_i, z4_groups_q, red_valid0):
        bins = self.dft_bins

        # peak stage C
        self.cv = self.mv
        self.c_full = self.m_full
        if self.mv:
            best = 0
            for b in range(1, bins):
                if self.mag[b] > self.mag[best]:
                    best = b
            self.peak_bin = best - bins // 2

        # magnitude stage M
        self.mv = self.bv
        self.m_full = self.b_full
        if self.bv:
            self.mag = [abs(real) + abs(imag) for real, imag in self.bins]

        # rotation stage B
        self.bv = self.av
        self.b_full = self.a_full
        if self.av:
            rotated = []
            for (real, imag), (_, wc, ws) in zip(self.u, self.twiddle):
                rotated.append((sat(rne(real * wc - imag * ws, 14), 26),
                                sat(rne(real * ws + imag * wc, 14), 26)))
            self.bins = rotated

        # input stage A
        self.av = self.dv
        self.a_full = self.d_full
        if self.dv:
            delta_i = self.dn_i - self.dold_i
            delta_q = self.dn_q - self.dold_q
            self.u = [(sat(real + delta_i, 26), sat(imag + delta_q, 26)) for real, imag in self.bins]

        # decimator pairing
        self.dv = 0
        if self.zv:
            if self.pair_phase == 0:
                self.acc_i = self.zs_i
                self.acc_q = self.zs_q
                self.old_word = self.window_ram[self.window_addr]
                self.pair_phase = 1
            else:
                dn_i = sat(rne(self.acc_i + self.zs_i, 1), 16)
                dn_q = sat(rne(self.acc_q + self.zs_q, 1), 16)
                if self.fill == 256:
                    if self.old_word is None:
                        raise ModelError('unwritten window word used')
                    self.dold_i = to_signed(self.old_word, 16)
                    self.dold_q = to_signed(self.old_word >> 16, 16)
                else:
                    self.dold_i = 0
                    self.dold_q = 0
                self.dn_i = dn_i
                self.dn_q = dn_q
                self.dv = 1
                self.window_ram[self.window_addr] = to_unsigned(dn_i, 16) | to_unsigned(dn_q, 16) << 16
                self.window_addr = (self.window_addr + 1) & 0xFF
                self.fill = min(self.fill + 1, 256)
                self.d_full = int(self.fill == 256)
                self.pair_phase = 0

        # decimator input sum
        self.zs_i = sum(self.z4_groups_i)
        self.zs_q = sum(self.z4_groups_q)
        self.zv = self.z4_groups_valid
        self.z4_groups_i = z4_groups_i
        self.z4_groups_q = z4_groups_q
        self.z4_groups_valid = red_valid0

    # ------------------------------------------------------------------------
    # reg_clk edge
    # ------------------------------------------------------------------------

    def reg_clock(self, pins):
        reset_before = self.reg_rst_sync[1]
        ack_before = self.ack_sync[1]
        self.reg_rst_sync = [pins.reg_rst_n, self.reg_rst_sync[0]]
        self.ack_sync = [self.ack if self.core_known else None, self.ack_sync[0]]

        if reset_before is None:
            self.reg_known = False
            return
        if reset_before == 0:
            self.reset_port()
            return
        if not self.reg_known:
            return

        state = self.port_state
        if state == PORT_IDLE:
            if pins.reg_req:
                if ack_before is None:
                    raise ModelError('unknown acknowledge reaches the register port')
                if not ack_before:
                    self.held_we = pins.reg_we
                    self.held_addr = pins.reg_addr
                    self.held_wdata = pins.reg_wdata
                    self.request = 1
                    self.port_state = PORT_REQUEST
        elif state == PORT_REQUEST:
            if ack_before is None:
                raise ModelError('unknown acknowledge reaches the register port')
            if ack_before:
                self.reg_rdata = self.read_data
                self.reg_ack = 1
                self.port_state = PORT_ACK
        elif state == PORT_ACK:
            if not pins.reg_req:
                self.request = 0
                self.port_state = PORT_DONE
        else:
            if ack_before is None:
                raise ModelError('unknown acknowledge reaches the register port')
            if not ack_before:
                self.reg_ack = 0
                self.port_state = PORT_IDLE

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    def outputs(self):
        return {
            'clk_known': self.core_known,
            'pr_data': self.pr_data,
            'pr_valid': self.pr_valid,
            'fb_freq': to_unsigned(self.fb_freq, 22),
            'fb_valid': self.fb_valid,
            'reg_known': self.reg_known and self.reg_rdata is not None,
            'reg_ack': self.reg_ack,
            'reg_rdata': self.reg_rdata if self.reg_rdata is not None else 0,
        }
