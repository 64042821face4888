import math
import os
import random
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))
sys.path.insert(0, os.path.join(HERE, '..', 'cases'))

import gen_cases
import pbl_model as model
import vectors

DEPTH = gen_cases.rtl_ppl_depth()
PULSE_SIGMA = 3.5e-6 * 115e6 / (2 * math.sqrt(2 * math.log(2)))


# SCENARIO HELPERS

def quiet_ddc(cycles, seed=1, noise=3):
    generator = random.Random(seed)
    return [[generator.randint(-noise, noise) for _ in range(8)] for _ in range(cycles)]


def add_pulse(ddc, stream, centre, amplitude, frequency_mhz):
    sigma = PULSE_SIGMA * math.sqrt(2)
    for line in range(int(centre - 5 * sigma), int(centre + 5 * sigma) + 1):
        if 0 <= line < len(ddc):
            envelope = amplitude * math.exp(-(line - centre) ** 2 / (2 * sigma * sigma))
            phase = 2 * math.pi * frequency_mhz / 115.0 * line
            for offset, value in ((0, math.cos(phase)), (1, math.sin(phase))):
                sample = ddc[line][2 * stream + offset] + round(envelope * value)
                ddc[line][2 * stream + offset] = max(-128, min(127, sample))


def idle_ring(cycles):
    return [(0, 0, 0)] * cycles


def put_frame(ring, start, frame):
    for offset, byte in enumerate(frame):
        ring[start + offset] = (byte, 1, ring[start + offset][2])


def make_case(ddc, ring, smp_release_ps=50000, ring_release_ps=150000, resets=None):
    if resets is None:
        resets = sorted([(smp_release_ps, 'smp', 1), (ring_release_ps, 'ring', 1)])
    return {'smp_cycles': len(ddc), 'ring_cycles': len(ring), 'ddc': [tuple(v) for v in ddc],
            'ring': list(ring), 'resets': resets}


def ring_bytes(result, start, count=11):
    words = result.exp_ring[start:start + count]
    assert all(word >> 8 == 1 for word in words), 'ring_out_valid low inside a frame'
    return [word & 0xFF for word in words]


def ring_frame_starts(result):
    starts = []
    previous = 0
    for edge, word in enumerate(result.exp_ring):
        valid = word >> 8
        if valid and not previous:
            starts.append(edge)
        previous = valid
    return starts


def partition_at_reset(depth=16):
    partition = model.Partition(0, depth, [])
    partition.release = 0
    return partition


# CRC

def test_crc_known_values():
    assert model.crc32(b'123456789') == 0x0376E6E7
    assert model.crc32([0xFF] * 4) == 0
    assert model.crc32([0xFF] * 4 + [0, 0, 0, 1]) == 0x04C11DB7
    assert model.crc32([]) == 0xFFFFFFFF


def test_crc_residue_of_frame():
    frame = model.make_frame(3, 0x06, 0x12345678, write=1)
    assert len(frame) == 11
    assert model.crc32(frame) == 0
    assert model.frame_fields(frame)['crc_good']


# CARRIER-FREQUENCY ESTIMATE

def test_cordic_accuracy():
    worst = 0.0
    for step in range(720):
        angle = 2 * math.pi * step / 720
        for radius in (1000, 8000, 32000):
            cr = max(-32768, min(32767, round(radius * math.cos(angle))))
            ci = max(-32768, min(32767, round(radius * math.sin(angle))))
            reference = math.atan2(ci, cr) / (2 * math.pi) * 4096
            error = (model.cordic_angle(cr, ci) - reference + 2048) % 4096 - 2048
            worst = max(worst, abs(error))
    assert worst < 4, worst


def test_cordic_channel_of_pure_tones():
    for channel in (0, 1, 13, 56, 57, 58, 90, 113, 114):
        frequency = channel - 57
        partition = partition_at_reset()
        for line in range(16 * 40):
            phase = 2 * math.pi * frequency / 115.0 * line
            partition.edge(line + 1, round(50 * math.cos(phase)), round(50 * math.sin(phase)),
                           None, None)
        cr = sum(partition.lag_re[20:36])
        ci = sum(partition.lag_im[20:36])
        assert model.channel_of(cr, ci) == channel, (channel, cr, ci)


def test_pulse_channel_through_partition():
    for channel in (5, 67, 110):
        ddc = quiet_ddc(6000, noise=0)
        add_pulse(ddc, 0, 3000, 50, channel - 57)
        partition = partition_at_reset()
        for line, values in enumerate(ddc):
            partition.edge(line + 1, values[0], values[1], None, None)
        peaks = [event for event in partition.events if event['type'] == 'peak'
                 and event['amplitude'] > 200]
        assert len(peaks) == 1 and peaks[0]['channel'] == channel, peaks


# MODE S PREAMBLE

def preamble_events(rule, flank=(), modes_edge=4):
    """Flat pulses of four decimated samples at pw = 100, so P = 400, whose last
    box ends at k = 100, with flat levels over the listed boxes. One sample in
    sixteen carries the power."""
    partition = model.Partition(0, DEPTH, [], rule)
    partition.release = 0
    partition.t_modes = 300
    partition.modes_edge = modes_edge
    power = [0] * 140
    for back in (32, 25, 7, 0):
        for k in range(97 - back, 101 - back):
            power[k] = 100
    for first, level in flank:
        for k in range(first, first + 4):
            power[k] = level
    for k, level in enumerate(power):
        for n in range(16):
            value = round(math.sqrt(16 * level)) if n == 0 else 0
            partition.edge(16 * k + n + 1, value, 0, None, None)
    return [event for event in partition.events if event['type'] == 'modes']


def test_modes_decision_edge_and_window():
    for rule, delay in (('edge', 88), ('released', 8)):
        found = preamble_events(rule)
        assert [event['k'] for event in found] == [100], (rule, found)
        assert found[0]['edge'] == 16 * 100 + 16 + delay, (rule, found)
        assert found[0]['window'] == (16 * 65 - 115, 16 * 65 + model.MODES_LENGTH + 115)


def test_modes_edge_term_needs_one_sharp_edge():
    def run(rule, flank, modes_edge=4):
        return [event['k'] for event in preamble_events(rule, flank, modes_edge)]

    after, before = 102, 60
    # both edge boxes high: the released rule fires, the edge rule does not
    assert run('released', [(after, 30), (before, 30)]) == [100]
    assert run('edge', [(after, 30), (before, 30)]) == []
    # one edge box quiet is enough
    assert run('edge', [(after, 30)]) == [100]
    assert run('edge', [(before, 30)]) == [100]
    # P = 400 against E = 4 * 6 = 24: 24 << 4 = 384 passes, 28 << 4 = 448 does not
    assert run('edge', [(after, 6), (before, 6)]) == [100]
    assert run('edge', [(after, 7), (before, 7)]) == []
    assert run('edge', [(after, 7), (before, 7)], modes_edge=3) == [100]


def test_modes_edge_register():
    partition = partition_at_reset()
    assert partition.read_register(0x07) == model.MODES_EDGE_RESET == 4
    partition.write_register(0x07, 0xFFFFFFFD)
    assert partition.read_register(0x07) == 5
    assert partition.registers()['MODES_EDGE'] == 5


def test_register_limits():
    partition = partition_at_reset()
    for address, reset, limit in ((0x05, 57, model.TOL_LIMIT), (0x06, 115, model.GUARD_LIMIT),
                                  (0x0C, 345, model.EXT_LIMIT)):
        assert partition.read_register(address) == reset
        for data, stored in ((limit, limit), (limit + 1, limit), (127, min(127, limit)),
                             (0x80 | 5, min(0x85, limit)), (0xFFFFFFFF, limit), (0, 0)):
            partition.write_register(address, data)
            assert partition.read_register(address) == stored, (address, data)
    assert model.TOL_LIMIT == 74


# MATCHED FILTER AND PEAK FIT

def test_taps():
    assert len(model.TAPS) == 41 and sum(model.TAPS) == 1601
    for index, tap in enumerate(model.TAPS):
        assert tap == round(63 * math.exp(-(index - 20) ** 2 / (2 * 10.683 ** 2)))


def test_peak_fit_by_hand():
    assert model.peak_fit(100, 200, 150) == (201, 2)
    assert model.peak_fit(150, 200, 100) == (201, -2)
    assert model.peak_fit(100, 200, 200) == (200 + (100 * 8 >> 6), 8)
    assert model.peak_fit(100, 200, 100) == (200, 0)


def test_peak_fit_on_gaussian():
    sigma = 10.683 * 16
    peak_power = 3000.0
    for centre in range(2000, 2016):
        partition = partition_at_reset()
        amplitude = math.sqrt(peak_power)
        for line in range(4200):
            envelope = amplitude * math.exp(-(line - centre) ** 2 / (4 * sigma * sigma))
            partition.edge(line + 1, round(envelope), 0, None, None)
        peaks = [event for event in partition.events if event['type'] == 'peak'
                 and event['amplitude'] > 100]
        assert len(peaks) == 1, peaks
        peak = peaks[0]
        assert abs(((peak['tc'] - centre + 0x8000) & 0xFFFF) - 0x8000) <= 2, (centre, peak)
        expected = peak_power * sum(model.TAPS[tap] * math.exp(-(tap - 20) ** 2 / (2 * 10.683 ** 2))
                                    for tap in range(41)) / 2048
        assert abs(peak['amplitude'] - expected) < 0.02 * expected, (peak, expected)


# WINDOW LISTS

def test_window_merge_and_write():
    listing = model.WindowList()
    assert listing.insert(100, 200, 50)[:2] == ('written', False)
    assert listing.insert(201, 300, 50) == ('merged', False, 0)
    assert listing.entries() == [(0, 100, 300)]
    assert listing.insert(302, 400, 50) == ('written', False, 1)
    assert listing.insert(150, 180, 50) == ('written', False, 2)
    assert listing.insert(170, 310, 50) == ('merged', False, 2)
    assert listing.entries() == [(0, 100, 300), (1, 302, 400), (2, 150, 310)]


def test_window_cut_drop_and_expiry():
    listing = model.WindowList()
    assert listing.insert(10, 20, 30) == ('dropped', True, None)
    assert listing.insert(10, 40, 30) == ('written', True, 0)
    assert listing.entries() == [(0, 30, 40)]
    listing.insert(60, 70, 30)
    listing.expire(41)
    assert listing.entries() == [(1, 60, 70)]
    assert listing.insert(100, 110, 41) == ('written', False, 0)
    assert listing.covers(60) and listing.covers(70) and not listing.covers(71)


def test_window_full_list():
    listing = model.WindowList()
    for index in range(16):
        assert listing.insert(1000 + 100 * index, 1010 + 100 * index, 0)[0] == 'written'
    assert listing.insert(5000, 5010, 0) == ('full', False, 15)
    assert listing.entries()[-1] == (15, 2500, 5010)
    listing.expire(1011)
    assert listing.insert(6000, 6010, 1011) == ('written', False, 0)


def test_window_modulo_wrap():
    listing = model.WindowList()
    listing.insert(65530, 5, 65000)
    for sample in (65530, 65535, 0, 5):
        assert listing.covers(sample)
    for sample in (65529, 6, 30000):
        assert not listing.covers(sample)
    listing.expire(6)
    assert listing.entries() == []


def test_window_extent():
    ext = list(model.EXT_RESET)
    assert model.window_of(1000, 511, ext, 115) == (1000 - 58 - 115, 1000 + 58 + 115)
    assert model.window_of(1000, 512, ext, 115) == (1000 - 115 - 115, 1000 + 115 + 115)
    assert model.window_of(100, 65535, ext, 287) == ((100 - 736 - 287) & 0xFFFF, 100 + 736 + 287)


# PAIR TEST AND PENDING-PULSE LIST

def pending_entry(tc, channel=7, amplitude=1000, blanked=False, recorded=False):
    return model.PendingEntry(tc & 0xFFFF, channel, amplitude, blanked, recorded, 10 ** 9)


def test_pair_test_nearest_match():
    pending = model.PendingList(16)
    tc = 20000
    for offset in (-1380 - 10, -1380 + 5, -1380 - 5, -3450 + 57, -3450 - 58, -4140 + 1):
        pending.write(pending_entry(tc + offset), 0)
    pending.write(pending_entry(tc - 1380, channel=8), 0)
    assert pending.pair_test(tc, 7, 57, 0) == [(1, 1), (2, 3), (3, 5)]
    assert pending.pair_test(tc, 7, 4, 0) == [(3, 5)]
    assert pending.pair_test(tc, 8, 57, 0) == [(1, 6)]


def test_pair_test_modulo_and_expiry():
    pending = model.PendingList(8)
    pending.write(model.PendingEntry(65000, 3, 900, False, False, 500), 0)
    assert pending.pair_test((65000 + 4140) & 0xFFFF, 3, 57, 500) == [(3, 0)]
    assert pending.pair_test((65000 + 4140) & 0xFFFF, 3, 57, 501) == []


def test_four_pulse_confirmation():
    partition = partition_at_reset()
    tc = 30000
    partition.pending.write(pending_entry(tc - 1380, amplitude=600), 0)
    partition.pending.write(pending_entry(tc - 3450, amplitude=700, blanked=True), 0)
    partition.pending.write(pending_entry(tc - 4140, amplitude=800, recorded=True, blanked=True), 0)
    partition.decide(40000, 0, tc, 5000, 7)
    windows = list(partition.window_queue)
    records = list(partition.record_queue)
    assert [edge for edge, _ in windows] == [40001, 40002]
    assert windows[0][1] == model.window_of(tc, 5000, partition.ext, partition.guard)
    assert windows[1][1] == model.window_of(tc - 1380, 600, partition.ext, partition.guard)
    assert records == [(40001, (7, 5000 >> 4, 1)), (40002, (7, 600 >> 4, 1)),
                       (40003, (7, 700 >> 4, 2))]
    assert all(entry is None for entry in partition.pending.entries)


def test_pending_list_overflow():
    for depth in (8, 16, 24):
        partition = partition_at_reset(depth)
        times = [10000 + 32 * index - 390 for index in range(depth + 1)]
        for index, tc in enumerate(times):
            partition.decide(tc + 390, 0, tc, 300, index)
            partition.count_events()
        assert partition.ppl_ovf == 1
        assert partition.pending.pointer == 1
        assert [entry.channel for entry in partition.pending.entries] == [depth] + list(range(1, depth))

        partition.decide(times[0] + 1380 + 390, 0, times[0] + 1380, 300, 0)
        assert not partition.window_queue
        assert partition.ppl_ovf == 1
        partition.count_events()
        assert partition.ppl_ovf == 2

        partition.decide(times[2] + 1380 + 390, 0, times[2] + 1380, 300, 2)
        partition.count_events()
        assert len(partition.window_queue) == 2
        assert partition.ppl_ovf == 2


def test_counter_edges():
    # a full pending list on another channel, so the pulse's write loses an entry
    ddc = quiet_ddc(6000, noise=0)
    add_pulse(ddc, 0, 3000, 50, 10)
    partition = partition_at_reset(8)
    for _ in range(8):
        partition.pending.write(pending_entry(100, channel=20), 0)
    counts = {}
    for line, values in enumerate(ddc):
        partition.edge(line + 1, values[0], values[1], None, None)
        counts[line + 1] = (partition.pulse_cnt, partition.ppl_ovf)
    peaks = [event for event in partition.events if event['type'] == 'peak' and event['amplitude'] > 200]
    assert len(peaks) == 1
    found = peaks[0]['edge']
    decided = [event['edge'] for event in partition.events if event['type'] == 'ppl_write']
    assert decided == [found + 47]
    assert counts[found + 28] == (0, 0) and counts[found + 29] == (1, 0)
    assert counts[found + 47] == (1, 0) and counts[found + 48] == (1, 1)
    assert counts[len(ddc)] == (1, 1)


# FULL MODEL: LATENCY, RING, TIME STAMP

def test_latency_5648():
    ddc = quiet_ddc(6400, seed=5)
    ring = idle_ring(40)
    result = model.simulate(make_case(ddc, ring, smp_release_ps=61000), DEPTH)
    release = result.meta['smp_releases'][0]
    first = release + model.LATENCY
    assert all(word == 0 for word in result.exp_smp[:first])
    for line in range(first, len(ddc)):
        assert result.exp_smp[line] == (1 << 68) | vectors.pack_ddc(ddc[line - model.LATENCY])
    assert result.exp_ring == [0] * len(ring)


def test_sample_reset_clears_outputs():
    ddc = quiet_ddc(13000, seed=6)
    ring = idle_ring(60)
    reset_at = 10000 + 8695 * 7000 + 3000
    resets = [(50000, 'smp', 1), (150000, 'ring', 1), (reset_at, 'smp', 0),
              (reset_at + 130000, 'smp', 1)]
    result = model.simulate(make_case(ddc, ring, resets=resets), DEPTH)
    first, second = result.meta['smp_releases']
    assert result.exp_smp[7000] >> 68 == 1
    assert all(word == 0 for word in result.exp_smp[7001:second + model.LATENCY])
    assert result.exp_smp[second + model.LATENCY] == \
        (1 << 68) | vectors.pack_ddc(ddc[second])


def test_ring_forward_latency():
    ddc = quiet_ddc(2000)
    ring = idle_ring(200)
    frame = model.make_frame(7, 0x00, 0xCAFE0001)
    put_frame(ring, 40, frame)
    result = model.simulate(make_case(ddc, ring), DEPTH)
    starts = [event['start'] for event in result.select('frame_out')]
    assert starts == [40 + 13 + 14 * node for node in range(5)]
    assert ring_frame_starts(result) == [40 + 5 * 14]
    assert ring_bytes(result, 40 + 5 * 14) == frame


def test_ring_register_read_and_write():
    ddc = quiet_ddc(4000)
    ring = idle_ring(300)
    put_frame(ring, 40, model.make_frame(3, 0x02, 0x1234, write=1))
    put_frame(ring, 60, model.make_frame(3, 0x02))
    put_frame(ring, 80, model.make_frame(1, 0x00))
    put_frame(ring, 100, model.make_frame(4, 0x00))
    put_frame(ring, 120, model.make_frame(2, 0xF1))
    result = model.simulate(make_case(ddc, ring), DEPTH)
    starts = ring_frame_starts(result)
    assert starts == [start + 70 + 3 for start in (40, 60, 80, 100)] + [120 + 70]
    replies = [model.frame_fields(ring_bytes(result, start)) for start in starts]
    assert all(reply['crc_good'] and reply['status'] == model.STATUS_DONE for reply in replies)
    assert replies[0]['data'] == 0x1234 and replies[1]['data'] == 0x1234
    assert replies[2]['data'] == 0x50424C01
    assert replies[3]['data'] == 0x50424C54
    assert replies[4]['data'] == 0
    assert result.registers[3]['T_LOW'] == 0x1234


def test_ring_crc_error_marking():
    ddc = quiet_ddc(3000)
    ring = idle_ring(200)
    frame = model.make_frame(4, 0x00)
    frame[5] ^= 0x10
    put_frame(ring, 40, frame)
    result = model.simulate(make_case(ddc, ring), DEPTH)
    reply = ring_bytes(result, 40 + 70)
    fields = model.frame_fields(reply)
    assert fields['status'] == model.STATUS_ERROR
    assert fields['crc'] == model.crc32(reply[:7]) ^ 0xFFFFFFFF
    assert [result.registers[node]['CRC_ERR'] for node in range(5)] == [1, 0, 0, 0, 0]
    assert result.select('access') == []


def test_ring_not_ready_during_sample_reset():
    ddc = quiet_ddc(3000)
    ring = idle_ring(200)
    put_frame(ring, 40, model.make_frame(2, 0x00))
    resets = [(150000, 'ring', 1), (5000000, 'smp', 1)]
    result = model.simulate(make_case(ddc, ring, resets=resets), DEPTH)
    fields = model.frame_fields(ring_bytes(result, 40 + 70))
    assert fields['status'] == model.STATUS_NOT_READY and fields['crc_good']
    assert fields['data'] == 0


def test_sample_reset_reaches_node_after_two_ring_edges():
    # node 2 decides on a frame sent at ring edge 40 at edge 80
    decided = 40 + 12 + 14 * 2
    found = []
    for before in (3, 2):
        ddc = quiet_ddc(3000)
        ring = idle_ring(200)
        put_frame(ring, 40, model.make_frame(2, 0x00))
        asserted = 13001 + 40000 * (decided - before) + 20000
        resets = [(50000, 'smp', 1), (150000, 'ring', 1), (asserted, 'smp', 0),
                  (asserted + 130000, 'smp', 1)]
        result = model.simulate(make_case(ddc, ring, resets=resets), DEPTH)
        found.append([event['edge'] for event in result.select('not_ready', node=2)])
        assert not result.select('access', node=2)
        reply = model.frame_fields(ring_bytes(result, found[-1][0] + 2 + 2 * 14))
        assert reply['status'] == model.STATUS_NOT_READY and reply['crc_good']
    assert found == [[decided], [decided + 1]]


def test_ring_overrun_behind_acting_node():
    ddc = quiet_ddc(3000)
    ring = idle_ring(200)
    put_frame(ring, 40, model.make_frame(0, 0x00))
    put_frame(ring, 40 + 11 + 3, model.make_frame(7, 0x00))
    put_frame(ring, 100, model.make_frame(0, 0x00))
    put_frame(ring, 100 + 11 + 4, model.make_frame(7, 0x00))
    result = model.simulate(make_case(ddc, ring), DEPTH)
    assert result.registers[0]['OVR'] == 1
    assert len(ring_frame_starts(result)) == 3


def test_time_stamp_reset():
    ddc = quiet_ddc(6000)
    ring = idle_ring(250)
    for edge in range(30, 40):
        ring[edge] = (0, 0, 1)
    put_frame(ring, 120, model.make_frame(4, 0x04))
    result = model.simulate(make_case(ddc, ring), DEPTH)
    requests = result.select('ts_request')
    resets = result.select('ts_reset')
    assert len(requests) == 1 and len(resets) == 1
    request_time = model.RING_FIRST_EDGE_PS + model.RING_PERIOD_PS * requests[0]['edge']
    third_edge = (request_time - model.SMP_FIRST_EDGE_PS) // model.SMP_PERIOD_PS + 3
    assert resets[0]['edge'] == third_edge
    assert result.select('map') == [] and len(result.select('flush')) == 1
    access = result.select('access', clock='smp', node=4)[0]
    assert access['read'] == access['edge'] - 1 - resets[0]['edge']
    reply = model.frame_fields(ring_bytes(result, 120 + 73))
    assert reply['data'] == access['read']


def test_pair_blanks_both_partners():
    ddc = quiet_ddc(24000, noise=2)
    add_pulse(ddc, 0, 6000, 25, -20)
    add_pulse(ddc, 0, 6000 + 1380, 25, -20)
    ring = idle_ring(60)
    case = make_case(ddc, ring)
    result = model.simulate(case, DEPTH)
    release = result.meta['smp_releases'][0]
    candidates = result.select('candidate', stream=0)
    assert [event['outcome'] for event in candidates] == ['pending', 'confirmed']
    windows = [event for event in result.select('window') if event['stream'] in (0, 1)]
    assert [(event['stream'], event['list']) for event in windows] == \
        [(0, 'local'), (0, 'local'), (1, 'partner'), (1, 'partner')]
    for stream in (0, 1):
        lines = [line for line, word in enumerate(result.exp_smp) if (word >> (64 + stream)) & 1]
        start, end = windows[1]['entry']
        assert lines[0] == release + model.LATENCY + start
        assert lines[-1] == release + model.LATENCY + windows[0]['entry'][1]
    assert not any((word >> 66) & 3 for word in result.exp_smp)
    assert len(result.select('tracker')) == 2


def ring_write_frames(ring, start, writes):
    for offset, (node, register, data) in enumerate(writes):
        put_frame(ring, start + 20 * offset, model.make_frame(node, register, data, write=1))


def candidate_outcomes(result, stream):
    return [(event['channel'], event['outcome']) for event in result.select('candidate', stream=stream)]


def test_active_channel_map():
    ddc = quiet_ddc(26000, noise=2)
    frequency = 13
    for centre in (3000, 4380, 9000, 10380):
        add_pulse(ddc, 0, centre, 25, frequency)
    add_pulse(ddc, 1, 16000, 25, frequency)
    add_pulse(ddc, 2, 16000, 25, frequency)
    ring = idle_ring(5600)
    put_frame(ring, 5000, model.make_frame(4, 0x10 + (frequency + 57) // 32))
    result = model.simulate(make_case(ddc, ring), DEPTH)
    channel = frequency + 57
    assert candidate_outcomes(result, 0) == [(channel, 'pending'), (channel, 'confirmed')] * 2
    assert candidate_outcomes(result, 1) == [(channel, 'active')]
    assert candidate_outcomes(result, 2) == [(channel, 'pending')]
    changes = result.select('map')
    assert [(event['channel'], event['bit']) for event in changes] == [(channel, 1)]
    assert len(result.select('record', stream=1)) == 0
    assert len(result.select('window', stream=1, list='local')) == 1
    assert len(result.select('window', stream=0, list='partner')) == 1
    reply = model.frame_fields(ring_bytes(result, 5000 + 73))
    assert reply['data'] == 1 << (channel % 32)


def test_map_update_timing():
    partition = partition_at_reset()
    for edge in range(1, 10):
        partition.edge(edge, 0, 0, None, (9, 1) if edge == 4 else None)
        assert partition.active_map[9] == (1 if edge >= 5 else 0)


def test_ageing_and_time_stamp_flush():
    ddc = quiet_ddc(40000, noise=2)
    frequency = -40
    add_pulse(ddc, 2, 8000, 25, frequency)
    add_pulse(ddc, 2, 8000 + 1380, 25, frequency)
    add_pulse(ddc, 3, 20000, 25, frequency)
    add_pulse(ddc, 3, 20000 + 1380, 25, frequency)
    add_pulse(ddc, 2, 33000, 25, frequency)
    ring = idle_ring(9000)
    ring_write_frames(ring, 40, [(4, 0x02, 1), (4, 0x03, 1)])
    for edge in range(5000, 5010):
        ring[edge] = (0, 0, 1)
    result = model.simulate(make_case(ddc, ring), DEPTH)
    channel = 115 + frequency + 57
    changes = [(event['channel'], event['bit'], event['source']) for event in result.select('map')]
    assert changes == [(channel, 1, 'record'), (channel, 0, 'age'), (channel, 1, 'record')]
    set_edge, aged_edge, _ = [event['edge'] for event in result.select('map')]
    assert 1024 < aged_edge - set_edge <= 3072 + 3 * 230 + 3
    flush = result.select('ts_reset')[0]['edge']
    assert flush > result.select('map')[2]['edge']
    assert candidate_outcomes(result, 2)[-1] == (frequency + 57, 'pending')
    assert result.registers[4]['MAP3'] == 0


# TRACKER READOUT

def test_entry_layout():
    assert model.pack_entry(1, 2, 3, 4) == 0x401001C
    assert model.pack_entry((1 << 38) - 1, 2047, 4095, 7) == (1 << 64) - 1
    assert model.unpack_entry(0x401001C) == (1, 2, 3, 4)


def test_probe_reads_entry_without_ageing_step():
    top = model.Top([], {})
    top.sram[130] = (0x2ABCDEF01, 37, 1500, 3)
    top.entry_valid[130] = 1
    top.write_register(0x06, 0x300 | 130)
    assert top.read_register(0x06) == 0x100 | 130
    top.tracker_edge(0, False, 0)
    assert top.operation.kind == 'probe' and top.sweep == 0
    top.tracker_edge(1, False, 1)
    assert top.read_register(0x06) == 0x100 | 130 and top.read_register(0x0C) == 0
    top.tracker_edge(2, False, 2)
    word = (0x2ABCDEF01 << 26) | (37 << 15) | (1500 << 3) | 3
    assert top.read_register(0x0C) == word & 0xFFFFFFFF
    assert top.read_register(0x0D) == word >> 32
    assert top.read_register(0x06) == 130
    top.tracker_edge(3, False, 3)
    assert top.operation.kind == 'age' and top.sweep == 1
    assert top.sram[130] == (0x2ABCDEF01, 37, 1500, 3) and top.map[130] == 0


def test_probe_of_empty_entry_reads_zero():
    top = model.Top([], {})
    top.sram[5] = (9, 9, 9, 1)
    top.entry_valid[5] = 1
    top.write_register(0x06, 5)
    for edge in range(3):
        top.tracker_edge(edge, False, edge)
    assert top.read_register(0x0C) != 0
    top.sram[6] = (7, 7, 7, 2)
    top.write_register(0x06, 6)
    for edge in range(3, 6):
        top.tracker_edge(edge, False, edge)
    assert top.read_register(0x0C) == 0 and top.read_register(0x0D) == 0
    assert top.read_register(0x06) == 6


def test_probe_waits_for_records():
    top = model.Top([], {})
    top.queues[2].append((10, 100, 2))
    top.write_register(0x06, 125)
    top.tracker_edge(0, False, 0)
    assert top.operation.kind == 'record'
    top.queues[0].append((11, 200, 1))
    for edge in range(1, 4):
        top.tracker_edge(edge, False, edge)
    assert top.operation.kind == 'record' and top.operation.channel == 11
    for edge in range(4, 7):
        top.tracker_edge(edge, False, 5000 + edge)
    assert top.operation.kind == 'probe'
    for edge in range(7, 9):
        top.tracker_edge(edge, False, 5000 + edge)
    assert top.read_register(0x0C) == (1 << 15) | (100 << 3) | 2
    assert top.read_register(0x0D) == 0 and top.read_register(0x06) == 125


def test_probe_abandoned_at_time_stamp_reset():
    events = []
    top = model.Top(events, {})
    top.sram[40] = (3, 4, 5, 1)
    top.entry_valid[40] = 1
    top.write_register(0x06, 40)
    top.tracker_edge(0, False, 0)
    assert top.operation.kind == 'probe'
    top.tracker_edge(1, True, 1)
    assert top.operation is None and top.read_register(0x06) == 0x100 | 40
    assert [event['type'] for event in events if 'abandon' in event['type']] == ['probe_abandon']
    for edge in range(2, 130):
        top.tracker_edge(edge, False, edge - 1)
        assert top.operation is None
    top.tracker_edge(130, False, 129)
    assert top.operation.kind == 'probe' and not top.operation.valid
    top.tracker_edge(131, False, 130)
    top.tracker_edge(132, False, 131)
    assert top.read_register(0x06) == 40 and top.read_register(0x0C) == 0


def test_probe_over_the_ring():
    ddc = quiet_ddc(9000, noise=2)
    frequency = 13
    add_pulse(ddc, 0, 3000, 25, frequency)
    add_pulse(ddc, 0, 4380, 25, frequency)
    ring = idle_ring(1900)
    channel = frequency + 57
    put_frame(ring, 1200, model.make_frame(4, 0x06, channel, write=1))
    put_frame(ring, 1220, model.make_frame(4, 0x06))
    put_frame(ring, 1240, model.make_frame(4, 0x0C))
    put_frame(ring, 1260, model.make_frame(4, 0x0D))
    put_frame(ring, 1280, model.make_frame(4, 0x06, 229, write=1))
    put_frame(ring, 1300, model.make_frame(4, 0x0C))
    result = model.simulate(make_case(ddc, ring), DEPTH)
    updates = result.select('tracker', operation='record', channel=channel)
    assert [event['entry'][1] for event in updates] == [1, 2]
    arrival, count, mean, mode = updates[-1]['entry']
    assert mode == 1 and count == 2
    word = model.pack_entry(arrival, count, mean, mode)
    replies = [model.frame_fields(ring_bytes(result, start + 73)) for start in range(1220, 1320, 20)]
    assert all(reply['crc_good'] and reply['status'] == model.STATUS_DONE for reply in replies)
    assert replies[0]['data'] == channel
    assert replies[1]['data'] == word & 0xFFFFFFFF and replies[2]['data'] == word >> 32
    assert replies[4]['data'] == 0
    probes = result.select('probe')
    assert [(event['channel'], event['was_valid']) for event in probes] == [(channel, 1), (229, 0)]
    assert result.registers[4]['TRK_SEL'] == 229


def test_short_and_long_frames():
    ddc = quiet_ddc(3000)
    ring = idle_ring(200)
    frame = model.make_frame(7, 0x00)
    put_frame(ring, 30, frame[:5])
    put_frame(ring, 50, frame + [0x55])
    result = model.simulate(make_case(ddc, ring), DEPTH)
    assert [result.registers[node]['CRC_ERR'] for node in range(5)] == [1, 0, 0, 0, 0]
    assert ring_frame_starts(result) == [50 + 70]
    assert ring_bytes(result, 50 + 70) == frame
    assert result.exp_ring[120 + 11] == 0


def test_case_folder_round_trip():
    ddc = quiet_ddc(300)
    ring = idle_ring(70)
    put_frame(ring, 30, model.make_frame(0, 0x00))
    case = make_case(ddc, ring, smp_release_ps=21000, ring_release_ps=14000)
    case['meta'] = {'latency_marker_cycle': 12}
    result = model.simulate(case, DEPTH)
    with tempfile.TemporaryDirectory() as folder:
        vectors.write_case(folder, case, result)
        loaded, expected = vectors.read_case(folder)
    assert loaded['ddc'] == case['ddc'] and loaded['ring'] == case['ring']
    assert loaded['resets'] == case['resets'] and loaded['meta'] == {'latency_marker_cycle': '12'}
    assert expected['exp_smp'] == result.exp_smp and expected['exp_ring'] == result.exp_ring


def test_run_time_four_streams():
    cycles = 40000
    ddc = quiet_ddc(cycles, seed=9)
    generator = random.Random(9)
    for stream in range(4):
        for _ in range(12):
            add_pulse(ddc, stream, generator.randint(1000, cycles - 1000),
                      generator.randint(30, 90), generator.randint(-56, 56))
    ring = idle_ring(cycles * 8695 // 40000)
    started = time.time()
    result = model.simulate(make_case(ddc, ring), DEPTH)
    elapsed = time.time() - started
    assert len(result.exp_smp) == cycles
    assert elapsed < 20, elapsed


def main():
    names = [name for name in sorted(globals()) if name.startswith('test_')]
    failed = 0
    for name in names:
        started = time.time()
        try:
            globals()[name]()
            status = 'pass'
        except Exception as error:
            failed += 1
            status = 'FAIL %s: %s' % (type(error).__name__, error)
        print('%-40s %6.2f s  %s' % (name, time.time() - started, status))
    print('%d of %d passed' % (len(names) - failed, len(names)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
