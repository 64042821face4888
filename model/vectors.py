import os

SMP_FIRST_EDGE_PS = 10000
SMP_PERIOD_PS = 8695
RING_FIRST_EDGE_PS = 13001
RING_PERIOD_PS = 40000
RESET_CLEARANCE_PS = 200


def field(case, name, default=None):
    if isinstance(case, dict):
        return case.get(name, default)
    return getattr(case, name, default)


def pack_ddc(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_ddc(word):
    values = []
    for index in range(8):
        byte = (word >> (8 * index)) & 0xFF
        values.append(byte - 256 if byte >= 128 else byte)
    return tuple(values)


def pack_ring(entry):
    data, valid, ts_reset = entry
    return (data & 0xFF) | ((valid & 1) << 8) | ((ts_reset & 1) << 9)


def unpack_ring(word):
    return word & 0xFF, (word >> 8) & 1, (word >> 9) & 1


def check_resets(resets):
    previous = -1
    for time, domain, level in resets:
        if domain not in ('smp', 'ring') or level not in (0, 1):
            raise ValueError('bad reset event %r' % ((time, domain, level),))
        if time < previous:
            raise ValueError('reset events out of time order at %d ps' % time)
        previous = time
        for first, period in ((SMP_FIRST_EDGE_PS, SMP_PERIOD_PS),
                              (RING_FIRST_EDGE_PS, RING_PERIOD_PS)):
            offset = (time - first) % period
            if offset < RESET_CLEARANCE_PS or period - offset < RESET_CLEARANCE_PS:
                raise ValueError('reset event at %d ps is within %d ps of a clock edge'
                                 % (time, RESET_CLEARANCE_PS))


def write_lines(path, lines):
    with open(path, 'w') as handle:
        for line in lines:
            handle.write(line + '\n')


def write_case(folder, case, result):
    smp_cycles = field(case, 'smp_cycles')
    ring_cycles = field(case, 'ring_cycles')
    ddc = field(case, 'ddc')
    ring = field(case, 'ring')
    resets = list(field(case, 'resets', []))
    check_resets(resets)
    if len(result.exp_smp) != smp_cycles or len(result.exp_ring) != ring_cycles:
        raise ValueError('result does not match the case length')

    os.makedirs(folder, exist_ok=True)
    meta = ['smp_cycles %d' % smp_cycles, 'ring_cycles %d' % ring_cycles]
    for key, value in (field(case, 'meta', {}) or {}).items():
        meta.append('%s %s' % (key, value))
    write_lines(os.path.join(folder, 'meta.txt'), meta)
    write_lines(os.path.join(folder, 'ddc.hex'),
                ('%016x' % pack_ddc(ddc[line]) for line in range(smp_cycles)))
    write_lines(os.path.join(folder, 'ring.hex'),
                ('%03x' % pack_ring(ring[line]) for line in range(ring_cycles)))
    write_lines(os.path.join(folder, 'resets.txt'),
                ('%d %s %d' % (time, domain, level) for time, domain, level in resets))
    write_lines(os.path.join(folder, 'exp_smp.hex'), ('%018x' % word for word in result.exp_smp))
    write_lines(os.path.join(folder, 'exp_ring.hex'), ('%03x' % word for word in result.exp_ring))


def read_hex(path, digits):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if len(text) != digits:
                raise ValueError('%s line %d: expected %d hex digits' % (path, number, digits))
            words.append(int(text, 16))
    return words


def read_case(folder):
    meta = {}
    with open(os.path.join(folder, 'meta.txt')) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                meta[parts[0]] = parts[1]
    smp_cycles = int(meta.pop('smp_cycles'))
    ring_cycles = int(meta.pop('ring_cycles'))
    ddc = [unpack_ddc(word) for word in read_hex(os.path.join(folder, 'ddc.hex'), 16)]
    ring = [unpack_ring(word) for word in read_hex(os.path.join(folder, 'ring.hex'), 3)]
    resets = []
    with open(os.path.join(folder, 'resets.txt')) as handle:
        for line in handle:
            if line.strip():
                time, domain, level = line.split()
                resets.append((int(time), domain, int(level)))
    if len(ddc) != smp_cycles or len(ring) != ring_cycles:
        raise ValueError('%s: file lengths differ from meta.txt' % folder)
    case = {'smp_cycles': smp_cycles, 'ring_cycles': ring_cycles, 'ddc': ddc,
            'ring': ring, 'resets': resets, 'meta': meta}
    expected = {'exp_smp': read_hex(os.path.join(folder, 'exp_smp.hex'), 18),
                'exp_ring': read_hex(os.path.join(folder, 'exp_ring.hex'), 3)}
    return case, expected
