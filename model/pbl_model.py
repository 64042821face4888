import collections

# CLOCKS AND PORT TIMING

SMP_FIRST_EDGE_PS = 10000
SMP_PERIOD_PS = 8695
RING_FIRST_EDGE_PS = 13001
RING_PERIOD_PS = 40000

LATENCY = 5648
JUDGE_OFFSET = 5644
OUTPUT_OFFSET = LATENCY - 1

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1
MASK38 = (1 << 38) - 1

# DETECTION CONSTANTS

HALF_TAPS = (11, 13, 15, 18, 21, 24, 27, 30, 34, 37, 41, 44, 48, 51, 54, 56, 59, 61, 62, 63)
TAPS = HALF_TAPS + (63,) + tuple(reversed(HALF_TAPS))
CORDIC_STEPS = (512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1)
SPACINGS = ((1380, 1), (3450, 2), (4140, 3))
PENDING_LIFETIME = 4800
MODES_HOLDOFF = 863
MODES_LENGTH = 13799
MODES_EDGE_RESET = 4
MODES_RULES = ('edge', 'released')
MODES_DELAY = {'edge': 5, 'released': 0}
WINDOW_ENTRIES = 16
QUEUE_DEPTH = 4
CHANNELS_PER_SUBBAND = 115
TRACKED_CHANNELS = 230

EXT_RESET = (58, 115, 173, 230, 345, 460, 575, 736)
TOL_LIMIT = 74
EXT_LIMIT = 736
GUARD_LIMIT = 287

PARTITION_ID = 0x50424C00
TOP_ID = 0x50424C54
TOP_NODE = 4

STATUS_ERROR = 0x01
STATUS_DONE = 0x02
STATUS_NOT_READY = 0x04


# MODULO COUNTER COMPARISONS

def le16(a, b):
    return ((b - a) & MASK16) < 0x8000


def lt16(a, b):
    return ((a - b) & MASK16) >= 0x8000


def saturate16(value):
    return value if value < MASK16 else MASK16


# ARITHMETIC

def crc32(data):
    crc = MASK32
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            if crc & 0x80000000:
                crc = ((crc << 1) ^ 0x04C11DB7) & MASK32
            else:
                crc = (crc << 1) & MASK32
    return crc


def make_frame(node, register, data=0, write=0, status=0, reserved=0):
    head = [((node & 7) << 5) | ((write & 1) << 4) | (reserved & 15),
            register & 0xFF, status & 0xFF]
    head += list((data & MASK32).to_bytes(4, 'big'))
    return head + list(crc32(head).to_bytes(4, 'big'))


def frame_fields(frame):
    return {
        'node': frame[0] >> 5,
        'write': (frame[0] >> 4) & 1,
        'register': frame[1],
        'status': frame[2],
        'data': int.from_bytes(bytes(frame[3:7]), 'big'),
        'crc': int.from_bytes(bytes(frame[7:11]), 'big'),
        'crc_good': crc32(frame[:7]) == int.from_bytes(bytes(frame[7:11]), 'big'),
    }


def cordic_angle(cr, ci):
    x, y, z = cr, ci, 0
    if x < 0:
        x, y, z = -x, -y, 2048
    for shift, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> shift), y - (x >> shift), z + step
        else:
            x, y, z = x - (y >> shift), y + (x >> shift), z - step
    z &= 0xFFF
    return z - 4096 if z >= 2048 else z


def channel_of(cr, ci):
    return ((cordic_angle(cr, ci) + 2048) * CHANNELS_PER_SUBBAND) >> 12


def peak_fit(y0, y1, y2):
    d = y2 - y0
    magnitude = abs(d)
    den = 2 * y1 - y0 - y2
    q = (8 * magnitude) // den
    frac = q if d >= 0 else -q
    amplitude = min(y1 + ((magnitude * q) >> 6), 65535)
    return amplitude, frac


def clamp12(value):
    return -2048 if value < -2048 else 2047 if value > 2047 else value


def window_of(tc, amplitude, ext, guard):
    octave = max(0, amplitude.bit_length() - 9)
    half = ext[octave] + guard
    return (tc - half) & MASK16, (tc + half) & MASK16


def hull(start_a, end_a, start_b, end_b):
    start = start_a if le16(start_a, start_b) else start_b
    end = end_b if le16(end_a, end_b) else end_a
    return start, end


# WINDOW LIST

class WindowList:

    def __init__(self, size=WINDOW_ENTRIES):
        self.size = size
        self.start = [0] * size
        self.end = [0] * size
        self.valid = [False] * size
        self.active = []
        self.last = 0

    def expire(self, judged):
        if not self.active:
            return
        keep = []
        for index in self.active:
            if ((self.end[index] - judged) & MASK16) >= 0x8000:
                self.valid[index] = False
            else:
                keep.append(index)
        self.active = keep

    def covers(self, sample):
        for index in self.active:
            if ((sample - self.start[index]) & MASK16) < 0x8000 and \
                    ((self.end[index] - sample) & MASK16) < 0x8000:
                return True
        return False

    def insert(self, start, end, judged):
        if lt16(end, judged):
            return 'dropped', True, None
        cut = lt16(start, judged)
        if cut:
            start = judged
        last = self.last
        if self.valid[last] and le16(start, (self.end[last] + 1) & MASK16) \
                and le16(self.start[last], (end + 1) & MASK16):
            self.start[last], self.end[last] = hull(self.start[last], self.end[last], start, end)
            return 'merged', cut, last
        for index in range(self.size):
            if not self.valid[index]:
                self.start[index] = start
                self.end[index] = end
                self.valid[index] = True
                self.active.append(index)
                self.last = index
                return 'written', cut, index
        if lt16(self.start[last], judged):
            self.start[last] = judged
        self.start[last], self.end[last] = hull(self.start[last], self.end[last], start, end)
        return 'full', cut, last

    def entries(self):
        return [(index, self.start[index], self.end[index]) for index in sorted(self.active)]


# PENDING-PULSE LIST

class PendingEntry:
    __slots__ = ('tc', 'channel', 'amplitude', 'blanked', 'recorded', 'expiry')

    def __init__(self, tc, channel, amplitude, blanked, recorded, expiry):
        self.tc = tc
        self.channel = channel
        self.amplitude = amplitude
        self.blanked = blanked
        self.recorded = recorded
        self.expiry = expiry


class PendingList:

    def __init__(self, depth):
        self.depth = depth
        self.entries = [None] * depth
        self.pointer = 0

    # An entry still counts as valid at its expiry edge, so a write at that edge
    # reports it as lost.
    def is_valid(self, index, edge):
        entry = self.entries[index]
        return entry is not None and edge <= entry.expiry

    def pair_test(self, tc, channel, tolerance, edge):
        best = {}
        for index in range(self.depth):
            entry = self.entries[index]
            if entry is None or edge > entry.expiry or entry.channel != channel:
                continue
            distance = (tc - entry.tc) & MASK16
            for spacing, code in SPACINGS:
                error = abs(distance - spacing)
                if error <= tolerance and (code not in best or error < best[code][0]):
                    best[code] = (error, index)
        return [(code, best[code][1]) for _, code in SPACINGS if code in best]

    def write(self, entry, edge):
        index = self.pointer
        lost = self.is_valid(index, edge)
        self.entries[index] = entry
        self.pointer = (index + 1) % self.depth
        return index, lost


# PARTITION

class Partition:

    def __init__(self, index, depth, events, modes_rule='edge'):
        if modes_rule not in MODES_RULES:
            raise ValueError(f"unknown Mode S rule {modes_rule!r}")
        self.index = index
        self.depth = depth
        self.events = events
        self.modes_rule = modes_rule
        self.reset()

    def reset(self):
        self.det_en = 1
        self.t_low = 200
        self.t_high = 4000
        self.t_modes = 1000
        self.modes_edge = MODES_EDGE_RESET
        self.tol = 57
        self.guard = 115
        self.ext = list(EXT_RESET)
        self.ppl_ovf = 0
        self.win_full = 0
        self.win_cut = 0
        self.pulse_cnt = 0
        self.modes_cnt = 0
        self.pulse_found = False
        self.pulse_lost = False

        self.release = None
        self.prev_i = 0
        self.prev_q = 0
        self.sum_power = 0
        self.sum_lag_re = 0
        self.sum_lag_im = 0
        self.power = []
        self.lag_re = []
        self.lag_im = []
        self.level = []
        self.box = []
        self.holdoff = 0
        self.modes_due = collections.deque()
        self.decisions = collections.deque()
        self.found = collections.deque()
        self.pending = PendingList(self.depth)
        self.active_map = [0] * 128

        self.local = WindowList()
        self.partner = WindowList()
        self.window_queue = collections.deque()
        self.record_queue = collections.deque()

        self.rec_out = None
        self.xw_stage = None
        self.xw_out = None
        self.xw_in = None
        self.amap_in = None
        self.judged = 0
        self.blank_reg = 0
        self.out_blank = 0

    def log(self, kind, edge, **fields):
        fields.update(type=kind, clock='smp', edge=edge, stream=self.index)
        self.events.append(fields)

    # REGISTER FILE

    def read_register(self, address):
        if address == 0x00:
            return PARTITION_ID + self.index
        if address == 0x01:
            return self.det_en
        if address == 0x02:
            return self.t_low
        if address == 0x03:
            return self.t_high
        if address == 0x04:
            return self.t_modes
        if address == 0x05:
            return self.tol
        if address == 0x06:
            return self.guard
        if address == 0x07:
            return self.modes_edge
        if 0x08 <= address <= 0x0F:
            return self.ext[address - 0x08]
        counters = {0x10: self.ppl_ovf, 0x11: self.win_full, 0x12: self.win_cut,
                    0x13: self.pulse_cnt, 0x14: self.modes_cnt}
        return counters.get(address, 0)

    def write_register(self, address, data):
        if address == 0x01:
            self.det_en = data & 1
        elif address == 0x02:
            self.t_low = data & 0xFFFF
        elif address == 0x03:
            self.t_high = data & 0xFFFF
        elif address == 0x04:
            self.t_modes = data & 0x3FFFF
        elif address == 0x05:
            self.tol = min(data, TOL_LIMIT)
        elif address == 0x06:
            self.guard = min(data, GUARD_LIMIT)
        elif address == 0x07:
            self.modes_edge = data & 0x7
        elif 0x08 <= address <= 0x0F:
            self.ext[address - 0x08] = min(data, EXT_LIMIT)
        elif address == 0x10:
            self.ppl_ovf = 0
        elif address == 0x11:
            self.win_full = 0
        elif address == 0x12:
            self.win_cut = 0
        elif address == 0x13:
            self.pulse_cnt = 0
        elif address == 0x14:
            self.modes_cnt = 0

    def registers(self):
        names = {0x00: 'ID', 0x01: 'CTRL', 0x02: 'T_LOW', 0x03: 'T_HIGH', 0x04: 'T_MODES',
                 0x05: 'TOL', 0x06: 'GUARD', 0x07: 'MODES_EDGE', 0x10: 'PPL_OVF', 0x11: 'WIN_FULL',
                 0x12: 'WIN_CUT', 0x13: 'PULSE_CNT', 0x14: 'MODES_CNT'}
        table = {name: self.read_register(address) for address, name in names.items()}
        for octave in range(8):
            table['EXT%d' % octave] = self.ext[octave]
        return table

    # DECIMATED PIPELINE

    def decimate(self, edge, k):
        power = self.power
        power.append(self.sum_power >> 4)
        self.lag_re.append(clamp12(self.sum_lag_re >> 8))
        self.lag_im.append(clamp12(self.sum_lag_im >> 8))
        self.sum_power = 0
        self.sum_lag_re = 0
        self.sum_lag_im = 0

        filtered = 0
        for tap in range(min(41, k + 1)):
            filtered += TAPS[tap] * power[k - tap]
        level = min(filtered >> 11, 65535)
        self.level.append(level)

        box = power[k]
        for back in range(1, 4):
            if k >= back:
                box += power[k - back]
        self.box.append(box)
        boxes = self.box

        def box_at(index):
            return boxes[index] if index >= 0 else 0

        # The edge rule decides preamble j = k - 5 once its trailing edge box
        # B[j + 5] is complete.
        j = k - MODES_DELAY[self.modes_rule]
        score = min(box_at(j), box_at(j - 7), box_at(j - 25), box_at(j - 32))
        gap = max(box_at(j - 14), box_at(j - 20))
        edge_box = min(box_at(j - 37), box_at(j + 5)) if self.modes_rule == 'edge' else 0
        self.modes_due.append((edge + 8, j, score, gap, edge_box))

        if k >= 1:
            y0 = self.level[k - 2] if k >= 2 else 0
            y1 = self.level[k - 1]
            if y0 < y1 and y1 >= level:
                amplitude, frac = peak_fit(y0, y1, level)
                tc = (16 * k - 328 + frac) & MASK16
                first = max(0, k - 28)
                last = max(0, k - 12)
                cr = sum(self.lag_re[first:last])
                ci = sum(self.lag_im[first:last])
                channel = channel_of(cr, ci)
                self.log('peak', edge, k=k, levels=(y0, y1, level), amplitude=amplitude,
                         frac=frac, tc=tc, cr=cr, ci=ci, channel=channel)
                self.decisions.append((edge + 47, k, tc, amplitude, channel))
                self.found.append((edge + 28, amplitude))

    def mode_s(self, edge, k, score, gap, edge_box):
        if self.holdoff:
            self.holdoff -= 1
            return None
        if not (self.det_en and score > self.t_modes and score > 2 * gap):
            return None
        if self.modes_rule == 'edge' and not score > edge_box << self.modes_edge:
            return None
        self.holdoff = MODES_HOLDOFF
        self.modes_cnt = saturate16(self.modes_cnt + 1)
        base = 16 * (k - 35)
        window = ((base - self.guard) & MASK16, (base + MODES_LENGTH + self.guard) & MASK16)
        self.log('modes', edge, k=k, score=score, gap=gap, edge_box=edge_box, window=window)
        return window

    def decide(self, edge, k, tc, amplitude, channel):
        if not (self.det_en and amplitude > self.t_low):
            return
        ext, guard = self.ext, self.guard
        windows = []
        records = []
        matches = self.pending.pair_test(tc, channel, self.tol, edge)
        if matches:
            windows.append(window_of(tc, amplitude, ext, guard))
            records.append((channel, amplitude >> 4, matches[0][0]))
            matched = []
            for code, index in matches:
                entry = self.pending.entries[index]
                if not entry.blanked:
                    windows.append(window_of(entry.tc, entry.amplitude, ext, guard))
                if not entry.recorded:
                    records.append((channel, entry.amplitude >> 4, code))
                matched.append({'mode': code, 'index': index, 'tc': entry.tc,
                                'amplitude': entry.amplitude, 'blanked': entry.blanked,
                                'recorded': entry.recorded})
                self.pending.entries[index] = None
            outcome = 'confirmed'
        else:
            matched = []
            high = amplitude > self.t_high
            active = not high and self.active_map[channel] == 1
            age = (edge - self.release - 1 - tc) & MASK16
            entry = PendingEntry(tc, channel, amplitude, high or active, high,
                                 edge + max(0, PENDING_LIFETIME - age))
            index, lost = self.pending.write(entry, edge)
            self.pulse_lost = lost
            self.log('ppl_write', edge, index=index, tc=tc, channel=channel, lost=lost)
            if high:
                windows.append(window_of(tc, amplitude, ext, guard))
                records.append((channel, amplitude >> 4, 0))
                outcome = 'single'
            elif active:
                windows.append(window_of(tc, amplitude, ext, guard))
                outcome = 'active'
            else:
                outcome = 'pending'
        self.log('candidate', edge, k=k, tc=tc, amplitude=amplitude, channel=channel,
                 outcome=outcome, matches=matched)
        for offset, window in enumerate(windows):
            self.window_queue.append((edge + 1 + offset, window))
        for offset, record in enumerate(records):
            self.record_queue.append((edge + 1 + offset, record))

    # WINDOW LIST ENTRY

    def enter(self, listing, name, edge, window, judged):
        outcome, cut, index = listing.insert(window[0], window[1], judged)
        if cut:
            self.win_cut = saturate16(self.win_cut + 1)
        if outcome == 'full':
            self.win_full = saturate16(self.win_full + 1)
        entry = None if index is None else (listing.start[index], listing.end[index])
        self.log('window', edge, list=name, window=window, judged=judged, outcome=outcome,
                 cut=cut, index=index, entry=entry)

    # SAMPLE EDGE

    def count_events(self):
        if self.pulse_found:
            self.pulse_cnt = saturate16(self.pulse_cnt + 1)
        if self.pulse_lost:
            self.ppl_ovf = saturate16(self.ppl_ovf + 1)
        self.pulse_found = False
        self.pulse_lost = False

    def edge(self, edge, sample_i, sample_q, xw_in_next, amap_next):
        n = edge - self.release - 1

        # PULSE_CNT and PPL_OVF count from the registered candidate and the
        # registered overflow, one edge after e_k + 28 and e_k + 47.
        self.count_events()

        prev_i = self.prev_i
        prev_q = self.prev_q
        self.sum_power += sample_i * sample_i + sample_q * sample_q
        self.sum_lag_re += sample_i * prev_i + sample_q * prev_q
        self.sum_lag_im += sample_q * prev_i - sample_i * prev_q
        self.prev_i = sample_i
        self.prev_q = sample_q
        if n & 15 == 15:
            self.decimate(edge, n >> 4)

        local_window = None
        if self.modes_due and self.modes_due[0][0] == edge:
            _, k, score, gap, edge_box = self.modes_due.popleft()
            local_window = self.mode_s(edge, k, score, gap, edge_box)
        if self.found and self.found[0][0] == edge:
            _, amplitude = self.found.popleft()
            self.pulse_found = bool(self.det_en and amplitude > self.t_low)
        if self.decisions and self.decisions[0][0] == edge:
            _, k, tc, amplitude, channel = self.decisions.popleft()
            self.decide(edge, k, tc, amplitude, channel)
        if self.window_queue and self.window_queue[0][0] == edge:
            local_window = self.window_queue.popleft()[1]
        if self.record_queue and self.record_queue[0][0] == edge:
            record = self.record_queue.popleft()[1]
            self.rec_out = record
            self.log('record', edge, channel=record[0], amplitude=record[1], mode=record[2])
        else:
            self.rec_out = None

        judged = (edge - self.release - JUDGE_OFFSET) & MASK16
        local = self.local
        partner = self.partner
        local.expire(judged)
        partner.expire(judged)
        if local_window is not None:
            self.enter(local, 'local', edge, local_window, judged)
        partner_window = self.xw_in
        if partner_window is not None:
            self.enter(partner, 'partner', edge, partner_window, judged)
        blank = 0
        if (local.active and local.covers(judged)) or (partner.active and partner.covers(judged)):
            blank = 1

        self.xw_out = self.xw_stage
        self.xw_stage = local_window
        self.xw_in = xw_in_next

        if self.amap_in is not None:
            self.active_map[self.amap_in[0]] = self.amap_in[1]
        self.amap_in = amap_next

        self.out_blank = self.blank_reg
        self.blank_reg = self.judged
        self.judged = blank


# TOP SAMPLE DOMAIN

class TrackerOperation:
    __slots__ = ('kind', 'start', 'queue', 'record', 'channel', 'valid')

    def __init__(self, kind, start, queue, record, channel, valid):
        self.kind = kind
        self.start = start
        self.queue = queue
        self.record = record
        self.channel = channel
        self.valid = valid


class Top:

    def __init__(self, events, sram):
        self.events = events
        self.sram = sram
        self.reset()

    def reset(self):
        self.xchg_en = 1
        self.act_count = 4
        self.age_limit = 112305
        self.tsc = 0
        self.tsc_high = 0
        self.rec_drop = [0] * 4
        self.queues = [collections.deque() for _ in range(4)]
        self.last_served = 3
        self.entry_valid = [0] * 256
        self.map = [0] * 256
        self.operation = None
        self.sweep = 0
        self.hold_until = None
        self.flush_start = None
        self.probe_channel = 0
        self.probe_pending = 0
        self.probe_entry = 0
        self.amap_reg = [None, None]
        self.xchg = [None] * 4
        self.chn_word = 0

    def log(self, kind, edge, **fields):
        fields.update(type=kind, clock='smp', edge=edge)
        self.events.append(fields)

    # REGISTER FILE

    def read_register(self, address):
        if address == 0x00:
            return TOP_ID
        if address == 0x01:
            return self.xchg_en
        if address == 0x02:
            return self.act_count
        if address == 0x03:
            return self.age_limit
        if address == 0x04:
            return self.tsc & MASK32
        if address == 0x05:
            return self.tsc_high
        if address == 0x06:
            return (self.probe_pending << 8) | self.probe_channel
        if 0x08 <= address <= 0x0B:
            return self.rec_drop[address - 0x08]
        if address == 0x0C:
            return self.probe_entry & MASK32
        if address == 0x0D:
            return self.probe_entry >> 32
        if 0x10 <= address <= 0x17:
            base = 32 * (address - 0x10)
            word = 0
            for bit in range(32):
                word |= self.map[base + bit] << bit
            return word
        return 0

    def write_register(self, address, data):
        if address == 0x01:
            self.xchg_en = data & 1
        elif address == 0x02:
            self.act_count = data & 0xFF
        elif address == 0x03:
            self.age_limit = data & 0xFFFFF
        elif address == 0x06:
            self.probe_channel = data & 0xFF
            self.probe_pending = 1
        elif 0x08 <= address <= 0x0B:
            self.rec_drop[address - 0x08] = 0

    def registers(self):
        table = {'ID': TOP_ID, 'CTRL': self.xchg_en, 'ACT_COUNT': self.act_count,
                 'AGE_LIMIT': self.age_limit, 'TSC': self.tsc, 'TSC_HI': self.tsc_high,
                 'TRK_SEL': self.read_register(0x06), 'TRK_LO': self.read_register(0x0C),
                 'TRK_HI': self.read_register(0x0D)}
        for queue in range(4):
            table['REC_DROP%d' % queue] = self.rec_drop[queue]
        for word in range(8):
            table['MAP%d' % word] = self.read_register(0x10 + word)
        return table

    # TRACKER

    def map_change(self, edge, channel, bit, source, messages):
        self.map[channel] = bit
        subband = channel // CHANNELS_PER_SUBBAND
        messages[subband] = (channel - CHANNELS_PER_SUBBAND * subband, bit)
        self.log('map', edge, channel=channel, subband=subband, bit=bit, source=source)

    def tracker_edge(self, edge, timestamp_reset, tsc_before):
        messages = [None, None]
        operation = self.operation

        if timestamp_reset:
            if operation is not None and operation.kind == 'record':
                self.rec_drop[operation.queue] = saturate16(self.rec_drop[operation.queue] + 1)
                self.log('tracker_abandon', edge, queue=operation.queue, channel=operation.channel,
                         record=operation.record)
            elif operation is not None and operation.kind == 'probe':
                self.log('probe_abandon', edge, channel=operation.channel)
            self.operation = None
            self.entry_valid = [0] * 256
            self.map = [0] * 256
            self.hold_until = edge + 129
            self.flush_start = edge
            self.log('flush', edge)
            return messages

        if self.flush_start is not None:
            step = edge - self.flush_start
            if 1 <= step <= 128:
                messages = [(step - 1, 0), (step - 1, 0)]
            if step >= 128:
                self.flush_start = None

        if operation is not None:
            if edge == operation.start + 2:
                self.finish(edge, operation, tsc_before, messages)
                self.operation = None
            return messages

        if self.hold_until is not None and edge < self.hold_until:
            return messages
        self.hold_until = None

        for step in range(1, 5):
            queue = (self.last_served + step) & 3
            if self.queues[queue]:
                record = self.queues[queue].popleft()
                self.last_served = queue
                channel = CHANNELS_PER_SUBBAND * (queue >> 1) + record[0]
                self.operation = TrackerOperation('record', edge, queue, record, channel,
                                                  self.entry_valid[channel])
                return messages
        if self.probe_pending:
            channel = self.probe_channel
            self.operation = TrackerOperation('probe', edge, None, None, channel,
                                              self.entry_valid[channel])
            return messages
        channel = self.sweep
        self.sweep = (self.sweep + 1) % TRACKED_CHANNELS
        self.operation = TrackerOperation('age', edge, None, None, channel,
                                          self.entry_valid[channel])
        return messages

    def finish(self, edge, operation, tsc_before, messages):
        channel = operation.channel
        arrival_now = tsc_before >> 10
        if operation.kind == 'record':
            _, amplitude, mode = operation.record
            if operation.valid:
                _, count, mean, _ = self.sram[channel]
                count = min(count + 1, 2047)
                mean = mean + ((amplitude - mean) >> 3)
            else:
                count, mean = 1, amplitude
            self.sram[channel] = (arrival_now, count, mean, mode)
            self.entry_valid[channel] = 1
            bit = 1 if count >= self.act_count else 0
            self.log('tracker', edge, operation='record', queue=operation.queue, channel=channel,
                     was_valid=operation.valid, entry=self.sram[channel], active=bit)
            if bit != self.map[channel]:
                self.map_change(edge, channel, bit, 'record', messages)
            return
        if operation.kind == 'probe':
            if self.probe_channel != channel:
                self.log('probe_reselected', edge, channel=channel, selected=self.probe_channel)
                return
            self.probe_entry = pack_entry(*self.sram[channel]) if operation.valid else 0
            self.probe_pending = 0
            self.log('probe', edge, channel=channel, was_valid=operation.valid,
                     entry=self.probe_entry)
            return
        if not operation.valid:
            return
        arrival = self.sram[channel][0]
        if ((arrival_now - arrival) & MASK38) > self.age_limit:
            self.entry_valid[channel] = 0
            self.log('tracker', edge, operation='age', channel=channel, entry=self.sram[channel])
            if self.map[channel]:
                self.map_change(edge, channel, 0, 'age', messages)


def pack_entry(arrival, count, mean, mode):
    return ((arrival & MASK38) << 26) | ((count & 0x7FF) << 15) | ((mean & 0xFFF) << 3) | (mode & 7)


def unpack_entry(word):
    return word >> 26, (word >> 15) & 0x7FF, (word >> 3) & 0xFFF, word & 7


# RING NODE

class RingNode:

    def __init__(self, node_id, events):
        self.node_id = node_id
        self.events = events
        self.held_register = 0
        self.held_write = 0
        self.held_data = 0
        self.read_data = 0
        self.reset_ring()
        self.reset_sample()

    def reset_ring(self):
        self.in_data = 0
        self.in_valid = 0
        self.receiving = False
        self.received = []
        self.frame_start = None
        self.due = collections.deque()
        self.out_data = 0
        self.out_valid = 0
        self.send_frame = None
        self.send_start = None
        self.access = None
        self.access_frame = None
        self.request = 0
        self.ack_sync1 = 0
        self.ack_sync2 = 0
        self.ready_sync1 = 0
        self.ready_sync2 = 0
        self.crc_err = 0
        self.ovr = 0

    def reset_sample(self):
        self.request_sync1 = 0
        self.request_sync2 = 0
        self.ack = 0

    def log(self, kind, edge, **fields):
        fields.update(type=kind, clock='ring', edge=edge, node=self.node_id)
        self.events.append(fields)

    def respond(self, edge, frame, status_bits, data=None):
        frame = list(frame)
        frame[2] |= status_bits
        if data is not None:
            frame[3:7] = list((data & MASK32).to_bytes(4, 'big'))
        frame[7:11] = list(crc32(frame[:7]).to_bytes(4, 'big'))
        self.send(edge + 1, frame)

    def send(self, start, frame):
        self.send_frame = frame
        self.send_start = start
        self.log('frame_out', start - 1, start=start, frame=list(frame))

    def busy(self, edge):
        if self.access is not None:
            return True
        return self.send_start is not None and edge <= self.send_start + 10

    def decide(self, edge, frame):
        if self.busy(edge):
            self.ovr = saturate16(self.ovr + 1)
            self.log('frame_in', edge, frame=list(frame), outcome='overrun')
            return None
        expected = crc32(frame[:7])
        received = int.from_bytes(bytes(frame[7:11]), 'big')
        if received == expected ^ MASK32:
            self.log('frame_in', edge, frame=list(frame), outcome='marked')
            self.send(edge + 1, frame)
            return None
        if received != expected:
            self.crc_err = saturate16(self.crc_err + 1)
            marked = list(frame)
            marked[2] |= STATUS_ERROR
            marked[7:11] = list((crc32(marked[:7]) ^ MASK32).to_bytes(4, 'big'))
            self.log('frame_in', edge, frame=list(frame), outcome='crc_error')
            self.send(edge + 1, marked)
            return None
        if frame[0] >> 5 != self.node_id:
            self.log('frame_in', edge, frame=list(frame), outcome='forward')
            self.send(edge + 1, frame)
            return None

        register = frame[1]
        write = (frame[0] >> 4) & 1
        data = int.from_bytes(bytes(frame[3:7]), 'big')
        if register >= 0xF0:
            value = {0xF0: self.crc_err, 0xF1: self.ovr}.get(register, 0)
            self.log('frame_in', edge, frame=list(frame), outcome='ring_register')
            self.log('access', edge, register=register, write=write, data=data, read=value)
            self.respond(edge, frame, STATUS_DONE, None if write else value)
            if write and register in (0xF0, 0xF1):
                return register
            return None
        self.log('frame_in', edge, frame=list(frame), outcome='act')
        self.access_frame = frame
        if not self.ready_sync2:
            self.not_ready(edge)
        elif self.ack_sync2:
            self.access = 'wait_ack_low'
        else:
            self.raise_request(frame)
        return None

    def raise_request(self, frame):
        self.held_register = frame[1]
        self.held_write = (frame[0] >> 4) & 1
        self.held_data = int.from_bytes(bytes(frame[3:7]), 'big')
        self.request = 1
        self.access = 'wait_ack'

    def not_ready(self, edge):
        self.request = 0
        self.access = None
        self.log('not_ready', edge)
        self.respond(edge, self.access_frame, STATUS_NOT_READY)

    def ring_edge(self, edge, data_in, valid_in, sample_ready, sample_ack):
        ack_synced = self.ack_sync2
        ready_synced = self.ready_sync2

        if self.access == 'wait_ack':
            if ack_synced:
                self.request = 0
                self.access = None
                frame = self.access_frame
                self.respond(edge, frame, STATUS_DONE,
                             None if (frame[0] >> 4) & 1 else self.read_data)
            elif not ready_synced:
                self.not_ready(edge)
        elif self.access == 'wait_ack_low':
            if not ready_synced:
                self.not_ready(edge)
            elif not ack_synced:
                self.raise_request(self.access_frame)

        counter_write = None
        if self.due and self.due[0][0] == edge:
            counter_write = self.decide(edge, self.due.popleft()[1])

        if self.send_start is not None and self.send_start <= edge <= self.send_start + 10:
            self.out_data = self.send_frame[edge - self.send_start]
            self.out_valid = 1
        else:
            self.out_data = 0
            self.out_valid = 0
            if self.send_start is not None and edge > self.send_start + 10:
                self.send_start = None
                self.send_frame = None

        was_valid = self.in_valid
        self.in_data = data_in
        self.in_valid = valid_in
        if valid_in and not was_valid:
            self.receiving = True
            self.received = [data_in]
            self.frame_start = edge
        elif self.receiving:
            if valid_in:
                self.received.append(data_in)
                if len(self.received) == 11:
                    self.due.append((self.frame_start + 12, self.received))
                    self.receiving = False
            else:
                self.crc_err = saturate16(self.crc_err + 1)
                self.log('short_frame', edge, frame=list(self.received))
                self.receiving = False

        if counter_write == 0xF0:
            self.crc_err = 0
        elif counter_write == 0xF1:
            self.ovr = 0

        self.ack_sync2 = self.ack_sync1
        self.ack_sync1 = sample_ack
        # The sample reset's level is data here, and only the ring reset clears
        # these flops, so its assertion also reaches the node two edges later.
        self.ready_sync2 = self.ready_sync1
        self.ready_sync1 = sample_ready


# SIMULATOR

class Result:

    def __init__(self, exp_smp, exp_ring, events, meta, registers):
        self.exp_smp = exp_smp
        self.exp_ring = exp_ring
        self.events = events
        self.meta = meta
        self.registers = registers

    def select(self, kind, **fields):
        return [event for event in self.events if event['type'] == kind and
                all(event.get(key) == value for key, value in fields.items())]


def case_field(case, name, default=None):
    if isinstance(case, dict):
        return case.get(name, default)
    return getattr(case, name, default)


class Simulator:

    def __init__(self, case, ppl_depth, modes_rule='edge'):
        self.smp_cycles = case_field(case, 'smp_cycles')
        self.ring_cycles = case_field(case, 'ring_cycles')
        self.ddc = [tuple(((value + 128) & 0xFF) - 128 for value in values)
                    for values in case_field(case, 'ddc')]
        self.ring = list(case_field(case, 'ring'))
        self.resets = sorted(case_field(case, 'resets', []), key=lambda event: event[0])
        if len(self.ddc) < self.smp_cycles or len(self.ring) < self.ring_cycles:
            raise ValueError('case is shorter than its cycle counts')
        self.ddc_words = [pack_ddc(values) for values in self.ddc[:self.smp_cycles]]

        self.events = []
        self.sram = {}
        self.partitions = [Partition(index, ppl_depth, self.events, modes_rule) for index in range(4)]
        self.top = Top(self.events, self.sram)
        self.nodes = [RingNode(index, self.events) for index in range(5)]

        self.smp_level = 0
        self.smp_sync1 = 0
        self.smp_sync2 = 0
        self.ring_level = 0
        self.ring_sync1 = 0
        self.ring_sync2 = 0
        self.release = None
        self.smp_releases = []
        self.ring_releases = []

        self.ts_sync1 = 0
        self.ts_sync2 = 0
        self.ts_ack = 0
        self.reset_ring_timestamp()

    def reset_ring_timestamp(self):
        self.ts_in = 0
        self.ts_prev = 0
        self.ts_request = 0
        self.ts_ack_sync1 = 0
        self.ts_ack_sync2 = 0

    # ASYNCHRONOUS RESETS

    def reset_event(self, time, domain, level):
        self.events.append({'type': 'reset', 'clock': domain, 'time': time, 'level': level})
        if domain == 'smp':
            self.smp_level = level
            if level:
                return
            self.smp_sync1 = 0
            self.smp_sync2 = 0
            for partition in self.partitions:
                partition.reset()
            self.top.reset()
            for node in self.nodes:
                node.reset_sample()
        else:
            self.ring_level = level
            if level:
                return
            self.ring_sync1 = 0
            self.ring_sync2 = 0
            for node in self.nodes:
                node.reset_ring()
            self.reset_ring_timestamp()

    # SAMPLE CLOCK EDGE

    def smp_edge(self, edge):
        functional = self.smp_sync2 == 1

        # The sample side of the time-stamp handshake is held in reset with the rest
        # of the domain, so a request still high after the reset is taken again.
        if functional:
            ts_fire = self.ts_sync2 and not self.ts_ack
            self.ts_ack = self.ts_sync2
            self.ts_sync2 = self.ts_sync1
            self.ts_sync1 = self.ts_request
            self.sample_domain_edge(edge, ts_fire)
        else:
            self.ts_sync1 = 0
            self.ts_sync2 = 0
            self.ts_ack = 0

        rising = self.smp_sync1 and not self.smp_sync2
        self.smp_sync2 = self.smp_sync1
        self.smp_sync1 = self.smp_level
        if rising:
            self.release = edge
            self.smp_releases.append(edge)
            for partition in self.partitions:
                partition.release = edge
            self.events.append({'type': 'release', 'clock': 'smp', 'edge': edge})

    def sample_domain_edge(self, edge, ts_fire):
        top = self.top
        partitions = self.partitions
        tsc_before = top.tsc

        writes = []
        for node in self.nodes:
            if node.request_sync2 and not node.ack:
                block = top if node.node_id == TOP_NODE else partitions[node.node_id]
                value = block.read_register(node.held_register)
                node.read_data = value
                if node.held_write:
                    writes.append((block, node.held_register, node.held_data))
                elif block is top and node.held_register == 0x04:
                    writes.append((top, 'latch', tsc_before >> 32))
                self.events.append({'type': 'access', 'clock': 'smp', 'edge': edge,
                                    'node': node.node_id, 'register': node.held_register,
                                    'write': node.held_write, 'data': node.held_data,
                                    'read': value})
            node.ack = node.request_sync2
            node.request_sync2 = node.request_sync1
            node.request_sync1 = node.request

        record_out = [partition.rec_out for partition in partitions]
        xw_out = [partition.xw_out for partition in partitions]
        blank_out = [partition.out_blank for partition in partitions]
        xchg = top.xchg
        amap = top.amap_reg

        source = edge - 1
        if 0 <= source < self.smp_cycles:
            values = self.ddc[source]
        else:
            values = (0,) * 8
        for index, partition in enumerate(partitions):
            partition.edge(edge, values[2 * index], values[2 * index + 1],
                           xchg[index ^ 1], amap[index >> 1])

        if ts_fire:
            self.events.append({'type': 'ts_reset', 'clock': 'smp', 'edge': edge, 'applied': True})
        queue_lengths = [len(queue) for queue in top.queues]
        top.amap_reg = top.tracker_edge(edge, ts_fire, tsc_before)
        for index, record in enumerate(record_out):
            if record is None:
                continue
            if queue_lengths[index] >= QUEUE_DEPTH:
                top.rec_drop[index] = saturate16(top.rec_drop[index] + 1)
                top.log('record_drop', edge, queue=index, record=record)
            else:
                top.queues[index].append(record)
        top.xchg = xw_out if top.xchg_en else [None] * 4
        top.tsc = 0 if ts_fire else (tsc_before + 1) & MASK48

        line = edge - OUTPUT_OFFSET
        if line >= self.release:
            word = self.ddc_words[line] if line < self.smp_cycles else 0
            blanks = 0
            for index in range(4):
                if blank_out[index]:
                    blanks |= 1 << index
                    word &= ~(0xFFFF << (16 * index))
            top.chn_word = word | (blanks << 64) | (1 << 68)
        else:
            top.chn_word = 0

        for block, register, data in writes:
            if register == 'latch':
                block.tsc_high = data
            else:
                block.write_register(register, data)

    # RING CLOCK EDGE

    def ring_edge(self, edge):
        if self.ring_sync2:
            if edge < self.ring_cycles:
                data, valid, ts_reset = self.ring[edge]
            else:
                data, valid, ts_reset = 0, 0, 0
            upstream = [(data & 0xFF, valid & 1)]
            upstream += [(node.out_data, node.out_valid) for node in self.nodes[:-1]]
            for node, (node_data, node_valid) in zip(self.nodes, upstream):
                node.ring_edge(edge, node_data, node_valid, self.smp_sync2, node.ack)

            rise = self.ts_in and not self.ts_prev
            if self.ts_request:
                if self.ts_ack_sync2:
                    self.ts_request = 0
            elif rise:
                if self.ts_ack_sync2:
                    self.events.append({'type': 'ts_ignored', 'clock': 'ring', 'edge': edge})
                else:
                    self.ts_request = 1
                    self.events.append({'type': 'ts_request', 'clock': 'ring', 'edge': edge})
            self.ts_prev = self.ts_in
            self.ts_in = ts_reset & 1
            self.ts_ack_sync2 = self.ts_ack_sync1
            self.ts_ack_sync1 = self.ts_ack

        rising = self.ring_sync1 and not self.ring_sync2
        self.ring_sync2 = self.ring_sync1
        self.ring_sync1 = self.ring_level
        if rising:
            self.ring_releases.append(edge)
            self.events.append({'type': 'release', 'clock': 'ring', 'edge': edge})

    # MAIN LOOP

    def run(self):
        smp_count = self.smp_cycles
        ring_count = self.ring_cycles
        exp_smp = [0] * smp_count
        exp_ring = [0] * ring_count
        end = max(SMP_FIRST_EDGE_PS + SMP_PERIOD_PS * (smp_count - 1) if smp_count else 0,
                  RING_FIRST_EDGE_PS + RING_PERIOD_PS * (ring_count - 1) if ring_count else 0)
        resets = self.resets
        reset_index = 0
        smp_edge = 0
        ring_edge = 0
        smp_time = SMP_FIRST_EDGE_PS
        ring_time = RING_FIRST_EDGE_PS
        top = self.top
        last_node = self.nodes[-1]
        while True:
            reset_time = resets[reset_index][0] if reset_index < len(resets) else None
            if reset_time is not None and reset_time < smp_time and reset_time < ring_time \
                    and reset_time <= end:
                _, domain, level = resets[reset_index]
                self.reset_event(reset_time, domain, level)
                reset_index += 1
                continue
            if smp_time < ring_time:
                if smp_time > end:
                    break
                if smp_edge < smp_count:
                    exp_smp[smp_edge] = top.chn_word
                self.smp_edge(smp_edge)
                smp_edge += 1
                smp_time += SMP_PERIOD_PS
            else:
                if ring_time > end:
                    break
                if ring_edge < ring_count:
                    exp_ring[ring_edge] = last_node.out_data | (last_node.out_valid << 8)
                self.ring_edge(ring_edge)
                ring_edge += 1
                ring_time += RING_PERIOD_PS

        registers = {index: partition.registers() for index, partition in enumerate(self.partitions)}
        registers[TOP_NODE] = top.registers()
        for node in self.nodes:
            registers[node.node_id].update(CRC_ERR=node.crc_err, OVR=node.ovr)
        meta = {'smp_releases': self.smp_releases, 'ring_releases': self.ring_releases}
        return Result(exp_smp, exp_ring, self.events, meta, registers)


def pack_ddc(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def simulate(case, ppl_depth, modes_rule='edge'):
    return Simulator(case, ppl_depth, modes_rule).run()
