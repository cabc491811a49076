"""Bit-accurate model of foulard_dmm, written from the specification.

Every function works on plain integers and fractions.Fraction, so the
arithmetic is exact wherever the specification says it is.
"""

import math
import struct
from fractions import Fraction

GRID_BITS = 21
GRID_MAX = (1 << GRID_BITS) - 1
MAX_VERTICES = 128
MAX_TRIANGLES = 256
LEAVES = 64

REC_DIR = 0
REC_LEAF = 1
REC_LEAF_UNBOUNDED = 2
REC_END = 3

EMPTY_MIN = (GRID_MAX, GRID_MAX, GRID_MAX)
EMPTY_MAX = (0, 0, 0)


# floating-point fields

def fp32_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def fp32_value(bits):
    """Return (kind, value) with kind 'num', 'inf' or 'nan'; value is exact."""
    sign = -1 if bits >> 31 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction:
            return 'nan', None
        return 'inf', sign
    if exponent == 0:
        return 'num', sign * Fraction(fraction, 1 << 149)
    return 'num', sign * Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)


def fp16_value(bits):
    sign = -1 if bits >> 15 else 1
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0x1F:
        return None
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 24)
    return sign * Fraction((1 << 10) | fraction) * Fraction(2) ** (exponent - 25)


def fp16_bits(value):
    """Exact FP16 encoding of a value that FP16 holds exactly."""
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    bits = fp16_round(abs(value).numerator, abs(value).denominator)
    if fp16_value(bits) != abs(value):
        raise ValueError('not an FP16 value: %s' % value)
    return sign | bits


def fp16_to_float(bits):
    value = fp16_value(bits)
    return float('nan') if value is None else float(value)


def round_nearest_even(numerator, denominator):
    quotient, remainder = divmod(numerator, denominator)
    if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
        quotient += 1
    return quotient


def fp16_round(numerator, denominator):
    """FP16 bits of the positive value numerator / denominator, round to nearest even."""
    if numerator == 0:
        return 0
    if numerator * (1 << 14) < denominator:
        mantissa = round_nearest_even(numerator << 24, denominator)
        return mantissa
    exponent = numerator.bit_length() - denominator.bit_length()
    if Fraction(numerator, denominator) < Fraction(2) ** exponent:
        exponent -= 1
    if exponent >= 10:
        scaled_num, scaled_den = numerator, denominator << (exponent - 10)
    else:
        scaled_num, scaled_den = numerator << (10 - exponent), denominator
    mantissa = round_nearest_even(scaled_num, scaled_den)
    if mantissa == 2048:
        mantissa = 1024
        exponent += 1
    biased = exponent + 15
    if biased >= 31:
        return 0x7C00
    return (biased << 10) | (mantissa - 1024)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# beats

def header_beat(origin_bits, step_exponent, count, cluster, reserved=0):
    return ((1 << 127) | ((cluster & 7) << 124) | ((reserved & 0x1FFF) << 111)
            | (((count - 1) & 0x7F) << 104) | ((step_exponent & 0xFF) << 96)
            | (origin_bits[2] << 64) | (origin_bits[1] << 32) | origin_bits[0])


def vertex_beat(position_bits, first=0, reserved=0):
    return ((first & 1) << 127) | ((reserved & 0x7FFFFFFF) << 96) | (position_bits[2] << 64) \
        | (position_bits[1] << 32) | position_bits[0]


def triangle_beat(indices, bias_bits, scale_bits, leaf, cluster, first, last):
    return ((first & 1) << 63) | ((last & 1) << 62) | ((cluster & 7) << 59) | ((leaf & 63) << 53) \
        | ((scale_bits & 0xFFFF) << 37) | ((bias_bits & 0xFFFF) << 21) \
        | ((indices[2] & 0x7F) << 14) | ((indices[1] & 0x7F) << 7) | (indices[0] & 0x7F)


def decode_header(beat):
    return {
        'origin_bits': [(beat >> (32 * axis)) & 0xFFFFFFFF for axis in range(3)],
        'step_exponent': signed(beat >> 96, 8),
        'count': ((beat >> 104) & 0x7F) + 1,
        'cluster': (beat >> 124) & 7,
    }


def decode_triangle(beat):
    return {
        'indices': [beat & 0x7F, (beat >> 7) & 0x7F, (beat >> 14) & 0x7F],
        'bias_bits': (beat >> 21) & 0xFFFF,
        'scale_bits': (beat >> 37) & 0xFFFF,
        'leaf': (beat >> 53) & 63,
        'cluster': (beat >> 59) & 7,
        'last': (beat >> 62) & 1,
        'first': (beat >> 63) & 1,
    }


# stream parsing

def parse_vertex_stream(beats):
    """Split a vertex stream into clusters as the intake takes them.

    Returns (clusters, stray_count); each cluster holds its header fields,
    its vertex beats, its framing flag and the index of its header beat.
    """
    clusters = []
    stray = 0
    position = 0
    while position < len(beats):
        beat = beats[position]
        if not beat >> 127:
            stray += 1
            position += 1
            continue
        header = decode_header(beat)
        vertices = beats[position + 1:position + 1 + header['count']]
        if len(vertices) < header['count']:
            raise ValueError('vertex stream ends inside a cluster')
        header['start'] = position
        header['beats'] = 1 + header['count']
        header['vertex_beats'] = vertices
        header['framing'] = any(v >> 127 for v in vertices)
        clusters.append(header)
        position += 1 + header['count']
    return clusters, stray


def parse_triangle_stream(beats):
    """Split a triangle stream into clusters as the triangle intake takes them."""
    clusters = []
    stray = 0
    position = 0
    while position < len(beats):
        fields = decode_triangle(beats[position])
        if not fields['first']:
            stray += 1
            position += 1
            continue
        start = position
        triangles = []
        framing = False
        overflow = False
        while True:
            fields = decode_triangle(beats[position])
            if position != start and fields['first']:
                framing = True
            if len(triangles) < MAX_TRIANGLES:
                triangles.append(fields)
            else:
                overflow = True
            position += 1
            if fields['last']:
                break
            if position >= len(beats):
                raise ValueError('triangle stream ends inside a cluster')
        clusters.append({
            'start': start, 'beats': position - start, 'cluster': decode_triangle(beats[start])['cluster'],
            'triangles': triangles, 'framing': framing, 'overflow': overflow,
        })
    return clusters, stray


def match_clusters(vertex_numbers, triangle_numbers):
    """Pair stream clusters by number; return (pairs, drops)."""
    pairs = []
    drops = 0
    v = 0
    t = 0
    while v < len(vertex_numbers) and t < len(triangle_numbers):
        if vertex_numbers[v] == triangle_numbers[t]:
            pairs.append((v, t))
            v += 1
            t += 1
            continue
        drops += 1
        distance = (triangle_numbers[t] - vertex_numbers[v]) % 8
        if 1 <= distance <= 4:
            v += 1
        else:
            t += 1
    return pairs, drops


# intake

def grid_origin(origin_bits, step_exponent):
    """Return (O as three integers, header_error).

    An axis whose origin is not a whole number of steps keeps the floor; one
    that is not finite or does not fit in 32 bits signed is taken as 0.
    """
    origin = []
    error = False
    for bits in origin_bits:
        kind, value = fp32_value(bits)
        if kind != 'num':
            error = True
            origin.append(0)
            continue
        scaled = value / Fraction(2) ** step_exponent
        whole = math.floor(scaled)
        if whole != scaled:
            error = True
        if not fits_signed(whole, 32):
            error = True
            whole = 0
        origin.append(whole)
    return origin, error


def snap_coordinate(bits, step_exponent, origin):
    """Return (G, X, clamped) for one FP32 coordinate."""
    kind, value = fp32_value(bits)
    if kind == 'nan':
        return 0, 0, True
    if kind == 'inf':
        return (GRID_MAX, 0, True) if value > 0 else (0, 0, True)
    g = value / Fraction(2) ** step_exponent - origin
    whole = math.floor(g)
    inexact = int(g != whole)
    if whole < 0:
        return 0, 0, True
    if whole + inexact > GRID_MAX:
        return GRID_MAX, 0, True
    return whole, inexact, False


def exact_position(bits, step_exponent, origin):
    kind, value = fp32_value(bits)
    if kind != 'num':
        return None
    return value / Fraction(2) ** step_exponent - origin


def position_bits(beat):
    return [(beat >> (32 * axis)) & 0xFFFFFFFF for axis in range(3)]


# face normal

def round_edge(edge):
    length = max(abs(c) for c in edge).bit_length()
    shift = max(0, length - 12)
    if shift == 0:
        return list(edge), 0
    half = 1 << (shift - 1)
    rounded = []
    for c in edge:
        magnitude = (abs(c) + half) >> shift
        rounded.append(-magnitude if c < 0 else magnitude)
    return rounded, shift


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def face_addend(q0, q1, q2):
    edge1 = [q1[a] - q0[a] for a in range(3)]
    edge2 = [q2[a] - q0[a] for a in range(3)]
    m1, k1 = round_edge(edge1)
    m2, k2 = round_edge(edge2)
    normal = cross(m1, m2)
    exponent = k1 + k2
    assert all(abs(c) <= 1 << 25 for c in normal)
    if not all(fits_signed(c, 26) for c in normal):
        return [c >> 1 for c in normal], exponent + 1
    length = max(abs(c) for c in normal).bit_length()
    if length == 0:
        return [0, 0, 0], 0
    # a component of -2^25 has bit length 26 and is left as it is
    shift = max(0, min(exponent, 25 - length))
    return [c << shift for c in normal], exponent - shift


# accumulator

def accumulate(word, addend):
    """Add (mantissas, exponent) into word = [mantissas, exponent, count]; return (word, saturated)."""
    mantissas_b, exponent_b, count = word
    mantissas_a, exponent_a = addend
    exponent = max(exponent_a, exponent_b)
    aligned_a = [m >> (exponent - exponent_a) for m in mantissas_a]
    aligned_b = [m >> (exponent - exponent_b) for m in mantissas_b]
    total = [aligned_a[a] + aligned_b[a] for a in range(3)]
    if not all(fits_signed(c, 26) for c in total):
        total = [c >> 1 for c in total]
        exponent += 1
    assert exponent <= 63
    saturated = count == 255
    return [total, exponent, min(count + 1, 255)], saturated


# direction

def inverse_sqrt_seed(n):
    limit = (1 << 41) // (2 * n + 1)
    return (math.isqrt(limit) + 1) // 2


def direction(mantissas):
    """Steps 1 to 7: return (three FP16 bit patterns, zero_normal)."""
    magnitudes = [abs(m) for m in mantissas]
    if max(magnitudes) == 0:
        return [0, 0, 0], True
    lead = max(magnitudes).bit_length() - 1
    cut = [(a << (25 - lead)) >> 10 for a in magnitudes]
    power = sum(b * b for b in cut)
    if power < 1 << 32:
        t_value, j = power, 15
    else:
        t_value, j = power >> 2, 16
    n = t_value >> 24
    assert 64 <= n <= 255
    y0 = inverse_sqrt_seed(n)
    q = ((t_value >> 14) * y0 * y0) >> 32
    d = 3 * (1 << 16) - q
    y1 = (y0 * d) >> 17
    components = []
    for axis in range(3):
        z = cut[axis] * y1
        if z == 0:
            components.append(0)
            continue
        bits = fp16_round(z, 1 << (16 + j))
        assert bits <= 0x3C00, 'a direction component rounds above 1.0'
        if mantissas[axis] < 0:
            bits |= 0x8000
        components.append(bits)
    return components, False


# shell

def shell_interval(bias, scale, component):
    first = bias * component
    second = (bias + scale) * component
    return math.floor(min(first, second)), math.ceil(max(first, second))


# one cluster

def run_cluster(vertex_cluster, triangle_cluster):
    """Return the records of one matched cluster and facts for the checks."""
    header = vertex_cluster
    count = header['count']
    step = header['step_exponent']
    origin, header_error = grid_origin(header['origin_bits'], step)
    flags = {
        'displacement': False, 'framing': vertex_cluster['framing'] or triangle_cluster['framing'],
        'overflow': triangle_cluster['overflow'], 'count_saturated': False, 'index': False,
        'header': header_error, 'off_grid': False,
    }

    # intake snap
    snapped = []
    exact = []
    for beat in vertex_cluster['vertex_beats']:
        bits = position_bits(beat)
        axes = []
        for axis in range(3):
            axes.append(snap_coordinate(bits[axis], step, origin[axis]))
        if any(a[2] for a in axes):
            flags['off_grid'] = True
        snapped.append(axes)
        position = [exact_position(bits[a], step, origin[a]) for a in range(3)]
        exact.append(None if position is None or None in position else position)
    half_steps = [[2 * a[0] + a[1] for a in axes] for axes in snapped]

    # face normals and accumulation in triangle order
    words = [[[0, 0, 0], 0, 0] for _ in range(count)]
    valid = []
    for triangle in triangle_cluster['triangles']:
        indices = triangle['indices']
        if any(i >= count for i in indices):
            flags['index'] = True
            valid.append(False)
            continue
        valid.append(True)
        addend = face_addend(*[half_steps[i] for i in indices])
        for i in indices:
            words[i], saturated = accumulate(words[i], addend)
            if saturated:
                flags['count_saturated'] = True

    # directions
    records = []
    directions = []
    for i in range(count):
        components, zero = direction(words[i][0])
        directions.append(components)
        records.append((REC_DIR << 126) | (header['cluster'] << 123) | (i << 116)
                       | (words[i][2] << 108) | (int(zero) << 107)
                       | (components[2] << 32) | (components[1] << 16) | components[0])

    # shell boxes and leaf merge
    leaf_min = [list(EMPTY_MIN) for _ in range(LEAVES)]
    leaf_max = [list(EMPTY_MAX) for _ in range(LEAVES)]
    leaf_flag = [False] * LEAVES
    faces = [False] * 6
    for triangle, ok in zip(triangle_cluster['triangles'], valid):
        if not ok:
            continue
        bias = fp16_value(triangle['bias_bits'])
        scale = fp16_value(triangle['scale_bits'])
        if bias is None:
            bias = Fraction(0)
            flags['displacement'] = True
        if scale is None:
            scale = Fraction(0)
            flags['displacement'] = True
        box_min = [None] * 3
        box_max = [None] * 3
        for i in triangle['indices']:
            for axis in range(3):
                d = fp16_value(directions[i][axis])
                low, high = shell_interval(bias, scale, d)
                lo = snapped[i][axis][0] + low
                hi = snapped[i][axis][0] + snapped[i][axis][1] + high
                box_min[axis] = lo if box_min[axis] is None else min(box_min[axis], lo)
                box_max[axis] = hi if box_max[axis] is None else max(box_max[axis], hi)
        box_faces = [False] * 6
        for axis in range(3):
            if box_min[axis] < 0:
                box_faces[2 * axis] = True
            if box_max[axis] > GRID_MAX:
                box_faces[2 * axis + 1] = True
            box_min[axis] = min(max(box_min[axis], 0), GRID_MAX)
            box_max[axis] = min(max(box_max[axis], 0), GRID_MAX)
        leaf = triangle['leaf']
        for axis in range(3):
            leaf_min[leaf][axis] = min(leaf_min[leaf][axis], box_min[axis])
            leaf_max[leaf][axis] = max(leaf_max[leaf][axis], box_max[axis])
        if any(box_faces):
            leaf_flag[leaf] = True
        faces = [faces[f] or box_faces[f] for f in range(6)]

    for leaf in range(LEAVES):
        kind = REC_LEAF_UNBOUNDED if leaf_flag[leaf] else REC_LEAF
        record = kind << 126
        for axis in range(3):
            record |= leaf_min[leaf][axis] << (21 * axis)
            record |= leaf_max[leaf][axis] << (63 + 21 * axis)
        records.append(record)

    # end record
    end = (REC_END << 126) | (header['cluster'] << 123) | (count << 115) \
        | (len(triangle_cluster['triangles']) << 106)
    for f in range(6):
        end |= int(faces[f]) << (100 + f)
    end |= int(flags['off_grid']) << 99
    end |= int(flags['header']) << 98
    end |= int(flags['index']) << 97
    end |= int(flags['count_saturated']) << 96
    end |= int(flags['overflow']) << 95
    end |= int(flags['framing']) << 94
    end |= int(flags['displacement']) << 93
    records.append(end)

    return {
        'records': records, 'directions': directions, 'words': words, 'exact': exact,
        'snapped': snapped, 'valid': valid, 'flags': flags, 'faces': faces, 'origin': origin,
        'leaf_min': leaf_min, 'leaf_max': leaf_max, 'leaf_flag': leaf_flag,
    }


def errors_bits(end_record):
    """ERRORS bits 7:0 that an end record sets."""
    bits = 0
    mapping = [(99, 0), (98, 1), (97, 2), (96, 3), (95, 4), (94, 5), (93, 6)]
    for record_bit, error_bit in mapping:
        if (end_record >> record_bit) & 1:
            bits |= 1 << error_bit
    if (end_record >> 100) & 0x3F:
        bits |= 1 << 7
    return bits


# registers

ID_VALUE = 0x444D4D03
CONTROL_ENABLE = 1 << 0
CONTROL_FLUSH = 1 << 1
CONTROL_STOP_ON_ERROR = 1 << 2
CONTROL_RESET = CONTROL_ENABLE
END_RECORD_FLAGS = ((1 << 13) - 1) << 93
ERRORS_RECORDS = (1 << 9) - 1
ERRORS_STOPPED = 1 << 9
RESUME_CLEAR = ERRORS_RECORDS | ERRORS_STOPPED


def end_flagged(end_record):
    """True when an end record carries an unbounded face or any of its seven flags."""
    return bool(end_record & END_RECORD_FLAGS)


def control_edge(control, busy, end_loaded=None, write=None):
    """CONTROL after one clk edge: return (control, flush, stop).

    control is the register before the edge as read (enable, stop_on_error),
    busy is the core's busy before the edge, end_loaded the end record that the
    edge loads into the end-record register (None for none), and write the
    CONTROL value that the core applies at the edge (None for none). The stop
    wins over the written enable; stop_on_error takes the written value; the
    flush is judged on the written enable and on busy before the edge.
    """
    stop = bool(control & CONTROL_STOP_ON_ERROR) and end_loaded is not None and end_flagged(end_loaded)
    value = control & (CONTROL_ENABLE | CONTROL_STOP_ON_ERROR)
    flush = False
    if write is not None:
        value = write & (CONTROL_ENABLE | CONTROL_STOP_ON_ERROR)
        flush = bool(write & CONTROL_FLUSH) and not (write & CONTROL_ENABLE) and not busy
    if stop:
        value &= ~CONTROL_ENABLE
    return value, flush, stop


def errors_edge(errors, new=0, stop=False, clear=0):
    """ERRORS after one clk edge: return bits 9:0.

    errors is the register before the edge, new the bits 8:0 that the edge
    sets (an end record sent, a discarded beat, a dropped cluster), stop whether
    control_edge stops the block at the edge, and clear the data of an ERRORS
    write that the core applies at the edge (0 for none). A bit that is set and
    cleared at the same edge stays set, bit 9 stopped included, and reserved
    bits ignore the write. The core reset clears the register; the APB reset
    alone leaves it as it is.
    """
    value = errors & ~clear & (ERRORS_RECORDS | ERRORS_STOPPED)
    value |= new & ERRORS_RECORDS
    if stop:
        value |= ERRORS_STOPPED
    return value


def stop_sequence(end_records, errors_before, stop_on_error):
    """Where a run of matched clusters stops, with software that resumes after each stop.

    end_records holds each matched cluster's end record in order, and
    errors_before the ERRORS bits of stray beats and dropped clusters between
    the cluster before it and itself. At each stop software waits for busy 0,
    reads ERRORS and CLUSTERS, clears ERRORS with RESUME_CLEAR and writes
    enable 1. Return, for each cluster, None when the block goes on after it,
    else the pair (CLUSTERS, ERRORS bits 8:0) read at its stop, CLUSTERS counted
    from the first cluster. ERRORS bit 9 stopped reads 1 at every stop.
    """
    result = []
    errors = 0
    for number, (end_record, before) in enumerate(zip(end_records, errors_before)):
        stop = bool(stop_on_error) and end_flagged(end_record)

        # the stop edge loads the end record, which sets its bits when it is sent
        errors = errors_edge(errors, new=before)
        errors = errors_edge(errors, stop=stop)
        errors = errors_edge(errors, new=errors_bits(end_record))
        if stop:
            result.append((number + 1, errors & ERRORS_RECORDS))
            errors = errors_edge(errors, clear=RESUME_CLEAR)
        else:
            result.append(None)
    return result


# exact reference

def reference_directions(exact, triangles, valid, count):
    """Double-precision normalized sums of exact cross products, or None for a zero sum."""
    sums = [[Fraction(0)] * 3 for _ in range(count)]
    for triangle, ok in zip(triangles, valid):
        if not ok:
            continue
        p = [exact[i] for i in triangle['indices']]
        edge1 = [p[1][a] - p[0][a] for a in range(3)]
        edge2 = [p[2][a] - p[0][a] for a in range(3)]
        normal = cross(edge1, edge2)
        for i in triangle['indices']:
            for a in range(3):
                sums[i][a] += normal[a]
    result = []
    for total in sums:
        if all(c == 0 for c in total):
            result.append(None)
            continue
        vector = [float(c) for c in total]
        length = math.sqrt(sum(c * c for c in vector))
        result.append([c / length for c in vector])
    return result
