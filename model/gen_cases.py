#!/usr/bin/env python3
"""Write the bench's test clusters into tests/cases/ and print the direction error figures."""

import argparse
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dmm_model as m  # noqa: E402

COMMAND = 'python3 model/gen_cases.py'
BOUND_EDGE = 512
BOUND_HEIGHT = 256

# idx flags per output cluster
FLAG_CONTAINMENT = 2
FLAG_BOUND = 4
FLAG_STATS = 8

F32_NAN = 0x7FC00000
F32_INF = 0x7F800000
F32_NEG_INF = 0xFF800000
F16_INF = 0x7C00
F16_NEG_INF = 0xFC00
F16_NAN = 0x7E00


def f16(value):
    """FP16 bits of the nearest FP16 value (round to nearest even)."""
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    fraction = abs(value)
    numerator, denominator = fraction.as_integer_ratio()
    return sign | m.fp16_round(numerator, denominator)


# geometry

def rotation(rng):
    a, b, c, d = (rng.gauss(0, 1) for _ in range(4))
    n = math.sqrt(a * a + b * b + c * c + d * d)
    a, b, c, d = a / n, b / n, c / n, d / n
    return [
        [a * a + b * b - c * c - d * d, 2 * (b * c - a * d), 2 * (b * d + a * c)],
        [2 * (b * c + a * d), a * a - b * b + c * c - d * d, 2 * (c * d - a * b)],
        [2 * (b * d - a * c), 2 * (c * d + a * b), a * a - b * b - c * c + d * d],
    ]


def transform(points, matrix, centre):
    return [[centre[r] + sum(matrix[r][k] * p[k] for k in range(3)) for r in range(3)] for p in points]


def torus(rings, segments, major, minor, bump, rng, layout='ring', order='strip'):
    """Closed torus: rings x segments vertices, 2 x rings x segments triangles."""
    phase = [rng.uniform(0, 2 * math.pi) for _ in range(3)]

    def index(u, v):
        u %= rings
        v %= segments
        return u * segments + v if layout == 'ring' else v * rings + u

    points = [None] * (rings * segments)
    for u in range(rings):
        for v in range(segments):
            theta = 2 * math.pi * u / rings
            phi = 2 * math.pi * v / segments
            radius = minor * (1 + bump * math.sin(3 * theta + phase[0]) * math.cos(2 * phi + phase[1]))
            ring_radius = major * (1 + 0.5 * bump * math.sin(2 * theta + phase[2]))
            points[index(u, v)] = [(ring_radius + radius * math.cos(phi)) * math.cos(theta),
                                   (ring_radius + radius * math.cos(phi)) * math.sin(theta),
                                   radius * math.sin(phi)]
    quads = [(u, v) for u in range(rings) for v in range(segments)] if order == 'strip' else \
        [(u, v) for v in range(segments) for u in range(rings)]
    triangles = []
    leaves = []
    for u, v in quads:
        a, b, c, d = index(u, v), index(u + 1, v), index(u + 1, v + 1), index(u, v + 1)
        leaf = ((u * segments + v) // 2) % m.LEAVES
        triangles += [(a, b, c), (a, c, d)]
        leaves += [leaf, leaf]
    return points, triangles, leaves


def patch(columns, rows, spacing, height, rng, jitter=0.0):
    """Displaced grid patch in strip order, leaves of 2 x 2 quads."""
    phase = [rng.uniform(0, 2 * math.pi) for _ in range(2)]
    points = []
    for r in range(rows):
        for c in range(columns):
            x = c * spacing + rng.uniform(-jitter, jitter) * spacing
            y = r * spacing + rng.uniform(-jitter, jitter) * spacing
            z = height * math.sin(2.1 * c / columns * math.pi + phase[0]) * math.cos(1.7 * r / rows * math.pi + phase[1])
            points.append([x, y, z])
    triangles = []
    leaves = []
    for r in range(rows - 1):
        for c in range(columns - 1):
            a, b, cc, d = r * columns + c, r * columns + c + 1, (r + 1) * columns + c + 1, (r + 1) * columns + c
            leaf = ((r // 2) * ((columns + 1) // 2) + c // 2) % m.LEAVES
            triangles += [(a, b, cc), (a, cc, d)]
            leaves += [leaf, leaf]
    centre = [(columns - 1) * spacing / 2, (rows - 1) * spacing / 2, 0]
    points = [[p[k] - centre[k] for k in range(3)] for p in points]
    return points, triangles, leaves


class Cluster:
    """One cluster's input: grid-unit positions and triangles."""

    def __init__(self, points, triangles, leaves, rng, step_exponent=None, origin=None, bias=None, scale=None,
                 centre=None, rotate=True, exact_grid=False):
        self.rng = rng
        self.step_exponent = rng.randint(-20, 4) if step_exponent is None else step_exponent
        assert -128 <= self.step_exponent <= 127, 'the step exponent is an 8-bit field'
        self.origin = [rng.randint(-(1 << 22), 1 << 22) for _ in range(3)] if origin is None else origin
        if rotate:
            points = transform(points, rotation(rng), [0, 0, 0])
        centre = [1 << 20] * 3 if centre is None else centre
        self.grid_points = [[p[k] + centre[k] for k in range(3)] for p in points]
        if exact_grid:
            self.grid_points = [[round(c) for c in p] for p in self.grid_points]
        self.triangles = list(triangles)
        self.leaves = list(leaves)
        bias = -1500.0 if bias is None else bias
        scale = 3000.0 if scale is None else scale
        self.bias_bits = [f16(bias * rng.uniform(0.5, 1.0)) for _ in triangles]
        self.scale_bits = [f16(scale * rng.uniform(0.5, 1.0)) for _ in triangles]
        self.position_override = {}
        self.origin_bits_override = None
        self.vertex_first = set()
        self.junk = False

    def origin_bits(self):
        if self.origin_bits_override is not None:
            return self.origin_bits_override
        return [m.fp32_bits(o * 2.0 ** self.step_exponent) for o in self.origin]

    def check_origin(self):
        for o, bits in zip(self.origin, self.origin_bits()):
            kind, value = m.fp32_value(bits)
            assert kind == 'num' and value == o * m.Fraction(2) ** self.step_exponent, 'origin not exact'

    def vertex_beats(self, number):
        if self.origin_bits_override is None:
            self.check_origin()
        reserved = self.rng.getrandbits(13) if self.junk else 0
        beats = [m.header_beat(self.origin_bits(), self.step_exponent, len(self.grid_points), number, reserved)]
        for i, p in enumerate(self.grid_points):
            if i in self.position_override:
                bits = self.position_override[i]
            else:
                bits = [m.fp32_bits((self.origin[k] + p[k]) * 2.0 ** self.step_exponent) for k in range(3)]
            reserved = self.rng.getrandbits(31) if self.junk else 0
            beats.append(m.vertex_beat(bits, int(i in self.vertex_first), reserved))
        return beats

    def triangle_beats(self, number, first_inside=()):
        beats = []
        total = len(self.triangles)
        for n, triangle in enumerate(self.triangles):
            tag = number if n == 0 or not self.junk else self.rng.getrandbits(3)
            first = int(n == 0 or n in first_inside)
            beats.append(m.triangle_beat(triangle, self.bias_bits[n], self.scale_bits[n], self.leaves[n], tag,
                                         first, int(n == total - 1)))
        return beats


def random_shells(cluster, rng):
    """Bias and scale of either sign from 2^-20 (FP16 subnormals) to 2^14 steps."""
    def value():
        return rng.choice((-1, 1)) * 2.0 ** rng.uniform(-20, 14)
    cluster.bias_bits = [f16(value()) for _ in cluster.triangles]
    cluster.scale_bits = [f16(value()) for _ in cluster.triangles]


def torus_cluster(rng, rings=16, segments=8, layout='ring', order='strip', permute=False, **options):
    points, triangles, leaves = torus(rings, segments, 0.27 * (1 << 21), 0.1 * (1 << 21), 0.15, rng, layout, order)
    if permute:
        mapping = list(range(len(points)))
        rng.shuffle(mapping)
        moved = [None] * len(points)
        for old, new in enumerate(mapping):
            moved[new] = points[old]
        points = moved
        triangles = [tuple(mapping[i] for i in t) for t in triangles]
        order_list = list(range(len(triangles)))
        rng.shuffle(order_list)
        triangles = [triangles[i] for i in order_list]
        leaves = [leaves[i] for i in order_list]
    return Cluster(points, triangles, leaves, rng, **options)


def patch_cluster(rng, columns, rows, spacing, height, jitter=0.15, **options):
    points, triangles, leaves = patch(columns, rows, spacing, height, rng, jitter=jitter)
    return Cluster(points, triangles, leaves, rng, **options)


# case sets

def set_full(rng):
    clusters = []
    shapes = [('ring', 'strip', False), ('column', 'ring', False), ('ring', 'strip', True), ('column', 'strip', False),
              ('ring', 'ring', False), ('ring', 'strip', True), ('column', 'ring', True), ('ring', 'strip', False)]
    for layout, order, permute in shapes:
        clusters.append(torus_cluster(rng, layout=layout, order=order, permute=permute))
    return streams_in_order(clusters)


def set_torus(rng):
    clusters = []
    for _ in range(2):
        clusters.append(torus_cluster(rng, 16, 8, 'ring', 'strip'))
        clusters.append(torus_cluster(rng, 16, 8, 'column', 'ring'))
        clusters.append(torus_cluster(rng, 32, 4, 'ring', 'strip'))
        clusters.append(torus_cluster(rng, 8, 16, 'ring', 'strip'))
    return streams_in_order(clusters)


def set_alternate(rng):
    clusters = []
    for _ in range(4):
        clusters.append(torus_cluster(rng, 8, 4, 'ring', 'strip'))
        clusters.append(torus_cluster(rng, 16, 8, 'ring', 'strip'))
    return streams_in_order(clusters)


def set_mixed(rng):
    clusters = []

    # random patch sizes, some with unused vertices and junk in reserved fields
    for columns, rows in [(5, 3), (11, 9), (16, 8), (7, 2), (3, 3), (12, 10)]:
        cluster = patch_cluster(rng, columns, rows, (1 << 21) / max(columns, rows) / 2, 40000)
        order_list = list(range(len(cluster.triangles)))
        rng.shuffle(order_list)
        keep = order_list[:rng.randint(max(1, len(order_list) // 2), len(order_list))]
        cluster.triangles = [cluster.triangles[i] for i in keep]
        cluster.leaves = [rng.randrange(m.LEAVES) for _ in keep]
        cluster.bias_bits = [cluster.bias_bits[i] for i in keep]
        cluster.scale_bits = [cluster.scale_bits[i] for i in keep]
        cluster.junk = True
        random_shells(cluster, rng)
        clusters.append(cluster)

    # shells thinner than a step: floor and ceil of products just below and above zero
    thin = patch_cluster(rng, 10, 8, 90000, 30000)
    thin.bias_bits = [f16(-2.0 ** -10) if n % 3 else f16(2.0 ** -10) for n in range(len(thin.triangles))]
    thin.scale_bits = [f16(2.0 ** -12) if n % 2 else f16(-2.0 ** -14) for n in range(len(thin.triangles))]
    clusters.append(thin)

    # one vertex named three times
    single = Cluster([[0, 0, 0]], [(0, 0, 0)], [5], rng, bias=100.0, scale=50.0)
    clusters.append(single)

    # C2: a one-triangle cluster between two flagged clusters
    flagged = patch_cluster(rng, 6, 5, 90000, 30000)
    flagged.position_override[3] = [F32_NAN, m.fp32_bits(0.0), m.fp32_bits(0.0)]
    clusters.append(flagged)
    clusters.append(Cluster([[0, 0, 0], [300000, 0, 0], [0, 250000, 0]], [(0, 1, 2)], [63], rng))
    flagged = patch_cluster(rng, 5, 5, 90000, 30000)
    flagged.triangles.append((0, 1, 100))
    flagged.leaves.append(0)
    flagged.bias_bits.append(f16(10.0))
    flagged.scale_bits.append(f16(10.0))
    clusters.append(flagged)

    # the smallest step, 2^-128, with the grid origin at 0: coordinates below 4 steps are FP32 subnormals
    tiny = patch_cluster(rng, 8, 6, 150000, 50000, step_exponent=-128, origin=[0, 0, 0], rotate=False,
                         centre=[530000, 380000, 300000])
    tiny.position_override[0] = [m.fp32_bits(1.5 * 2.0 ** -128), m.fp32_bits(2.25 * 2.0 ** -128),
                                 m.fp32_bits(0.75 * 2.0 ** -128)]
    tiny.position_override[1] = [m.fp32_bits(tiny.grid_points[1][0] * 2.0 ** -128), m.fp32_bits(0.5 * 2.0 ** -128),
                                 0x80000000]
    clusters.append(tiny)

    # a large step, 2^100
    clusters.append(patch_cluster(rng, 9, 7, 100000, 30000, step_exponent=100))

    # full cluster with a large step
    clusters.append(torus_cluster(rng, step_exponent=20))
    return streams_in_order(clusters)


def set_offgrid_after_clean(rng):
    clusters = []
    for n in range(2):
        clusters.append(torus_cluster(rng))
        bad = torus_cluster(rng)
        target = rng.randrange(128)
        position = bad.grid_points[target]
        if n == 0:
            bits = [m.fp32_bits((bad.origin[k] + position[k]) * 2.0 ** bad.step_exponent) for k in range(3)]
            bits[1] = m.fp32_bits((bad.origin[1] - 5) * 2.0 ** bad.step_exponent)
        else:
            bits = [m.fp32_bits((bad.origin[k] + position[k]) * 2.0 ** bad.step_exponent) for k in range(3)]
            bits[2] = m.fp32_bits((bad.origin[2] + (1 << 21) + 3) * 2.0 ** bad.step_exponent)
        bad.position_override[target] = bits
        clusters.append(bad)
    return streams_in_order(clusters)


def leafface_cluster(rng, leaves_used, order):
    """Four triangles a leaf; each triangle alone sets one face of its leaf box."""
    points = []
    triangles = []
    leaves = []
    span = (1 << 21) / 9
    offsets = [(-1, 0, -1), (1, 0, 1), (0, -1, 0), (0, 1, 0)]
    for leaf in range(leaves_used):
        centre = [(leaf % 8 - 3.5) * span / 1.0, (leaf // 8 - 3.5) * span / 1.0, 0]
        for offset in offsets:
            base = len(points)
            reach = 0.3 * span
            corner = [centre[k] + offset[k] * reach for k in range(3)]
            size = 0.08 * span
            points += [corner, [corner[0] + size, corner[1], corner[2]], [corner[0], corner[1] + size, corner[2] + size / 3]]
            triangles.append((base, base + 1, base + 2))
            leaves.append(leaf)
    return reorder_leafface(Cluster(points, triangles, leaves, rng, rotate=False, bias=-600.0, scale=1800.0),
                            leaves_used, order, rng)


def reorder_leafface(cluster, leaves_used, order, rng):
    count = len(cluster.triangles)
    if order == 'round':
        # same face of every leaf in a row, so both lanes send boxes of one leaf together
        sequence = [leaf * 4 + face for face in range(4) for leaf in range(leaves_used)]
    elif order == 'consecutive':
        sequence = list(range(count))
    else:
        sequence = list(range(count))
        rng.shuffle(sequence)
    cluster.triangles = [cluster.triangles[i] for i in sequence]
    cluster.leaves = [cluster.leaves[i] for i in sequence]
    cluster.bias_bits = [cluster.bias_bits[i] for i in sequence]
    cluster.scale_bits = [cluster.scale_bits[i] for i in sequence]
    return cluster


def leafface_full(rng):
    """A full torus with its triangles sent round-robin over the 64 leaves."""
    cluster = torus_cluster(rng, bias=-800.0, scale=2500.0)
    by_leaf = {}
    for n, leaf in enumerate(cluster.leaves):
        by_leaf.setdefault(leaf, []).append(n)
    sequence = []
    for turn in range(max(len(v) for v in by_leaf.values())):
        for leaf in sorted(by_leaf):
            if turn < len(by_leaf[leaf]):
                sequence.append(by_leaf[leaf][turn])
    cluster.triangles = [cluster.triangles[i] for i in sequence]
    cluster.leaves = [cluster.leaves[i] for i in sequence]
    cluster.bias_bits = [cluster.bias_bits[i] for i in sequence]
    cluster.scale_bits = [cluster.scale_bits[i] for i in sequence]
    return cluster


def set_leafface(rng):
    clusters = [leafface_cluster(rng, 10, 'round'), leafface_cluster(rng, 10, 'consecutive'),
                leafface_cluster(rng, 10, 'random'), leafface_full(rng)]
    return streams_in_order(clusters)


def octahedron(inset, rng, step_exponent=None):
    top = m.GRID_MAX - inset
    middle = 1 << 20
    points = [[inset, middle, middle], [top, middle, middle], [middle, inset, middle],
              [middle, top, middle], [middle, middle, inset], [middle, middle, top]]
    triangles = []
    for xs in (0, 1):
        for ys in (2, 3):
            for zs in (4, 5):
                t = (xs, ys, zs)
                # outward winding
                sign = (1 if xs else -1) * (1 if ys == 3 else -1) * (1 if zs == 5 else -1)
                triangles.append(t if sign > 0 else (t[0], t[2], t[1]))
    leaves = list(range(8))
    return Cluster(points, triangles, leaves, rng, rotate=False, centre=[0, 0, 0], exact_grid=True,
                   step_exponent=step_exponent, origin=[0, 0, 0] if step_exponent is not None else None)


def set_gridface(rng):
    clusters = []

    # tips on the faces, outward shells
    c = octahedron(0, rng)
    c.bias_bits = [f16(0.0)] * 8
    c.scale_bits = [f16(200.0)] * 8
    clusters.append(c)

    # tips 100 steps inside, shells reach 200 steps out
    c = octahedron(100, rng)
    c.bias_bits = [f16(0.0)] * 8
    c.scale_bits = [f16(200.0)] * 8
    clusters.append(c)

    # tips 100 steps inside, shells stay inside
    c = octahedron(100, rng)
    c.bias_bits = [f16(-50.0)] * 8
    c.scale_bits = [f16(90.0)] * 8
    clusters.append(c)

    # only some faces: larger scale on the triangles at x high and z low
    c = octahedron(100, rng)
    c.bias_bits = [f16(0.0)] * 8
    c.scale_bits = [f16(400.0 if (t[0] == 1 and 4 in t) else 40.0) for t in c.triangles]
    clusters.append(c)

    # inside-out winding and a negative shell: the tips move outward past every face
    c = octahedron(30, rng)
    c.triangles = [(t[0], t[2], t[1]) for t in c.triangles]
    c.bias_bits = [f16(-80.0)] * 8
    c.scale_bits = [f16(-20.0)] * 8
    clusters.append(c)
    return streams_in_order(clusters)


def fan_cluster(rng, triangles_wanted):
    rim = 127
    radius = 0.46 * (1 << 21)
    points = [[0, 0, 0.2 * (1 << 21)]]
    for k in range(rim):
        angle = 2 * math.pi * k / rim
        wobble = 1 + 0.02 * math.sin(5 * angle)
        points.append([radius * wobble * math.cos(angle), radius * wobble * math.sin(angle),
                       -0.25 * (1 << 21) + 0.05 * (1 << 21) * math.cos(3 * angle)])
    triangles = []
    for step in (1, 2, 3):
        for k in range(rim):
            if len(triangles) < triangles_wanted:
                triangles.append((0, 1 + k, 1 + (k + step) % rim))
    leaves = [t % 64 for t in range(len(triangles))]
    return Cluster(points, triangles, leaves, rng, rotate=False, bias=-300.0, scale=900.0)


def set_precision(rng):
    clusters = [fan_cluster(rng, 256)]

    # 2^9-step triangles
    clusters.append(patch_cluster(rng, 16, 8, 512, 150, jitter=0.0, step_exponent=-10))

    # mix: a fan at full span and a small patch in one cluster
    fan = fan_cluster(rng, 64)
    fan_points = fan.grid_points[:65]
    small = patch(9, 7, 512, 150, rng, jitter=0.0)
    offset = [1 << 20, 1 << 20, 0.6 * (1 << 21)]
    base = len(fan_points)
    points = [[p[k] - (1 << 20) for k in range(3)] for p in fan_points] + \
        [[p[k] + offset[k] - (1 << 20) for k in range(3)] for p in small[0]]
    triangles = [t for t in fan.triangles if max(t) < 65] + [tuple(base + i for i in t) for t in small[1]]
    leaves = [t % 64 for t in range(len(triangles))]
    clusters.append(Cluster(points, triangles, leaves, rng, rotate=False, bias=-200.0, scale=600.0))

    # a fan whose centre gets exactly 255 triangles
    clusters.append(fan_cluster(rng, 255))

    # degenerate and exactly collinear triangles with long edges among small triangles: zero addends
    points, triangles, leaves = patch(9, 7, 600, 150, rng, jitter=0.0)
    centre = 31
    base = len(points)
    points += [[points[centre][0] + 900000, points[centre][1], points[centre][2]],
               [points[centre][0] - 900000, points[centre][1], points[centre][2]]]
    triangles = [(centre, centre, base)] + triangles[:40] + [(centre, base, base + 1)] + triangles[40:] \
        + [(base + 1, centre, base)]
    leaves = [rng.randrange(m.LEAVES) for _ in triangles]
    clusters.append(Cluster(points, triangles, leaves, rng, rotate=False, exact_grid=True, bias=-100.0, scale=300.0))

    # edges of 16 to 40 steps: outside the bound's condition, measured only
    clusters.append(patch_cluster(rng, 16, 8, 24, 10, step_exponent=-6))
    return streams_in_order(clusters)


def set_errors(rng):
    """Error clusters, with stray beats between some of them."""
    vertex_stream = []
    triangle_stream = []
    number = 0

    def small():
        return patch_cluster(rng, 6, 4, 150000, 40000)

    def add(cluster, first_inside=()):
        nonlocal number
        vertex_stream.extend(cluster.vertex_beats(number))
        triangle_stream.extend(cluster.triangle_beats(number, first_inside))
        number = (number + 1) % 8

    # index out of range
    c = small()
    c.triangles[3] = (c.triangles[3][0], 24, c.triangles[3][2])
    c.triangles[7] = (127, 0, 1)
    add(c)

    # more than 256 triangles
    c = torus_cluster(rng)
    extra = c.triangles[:44]
    c.triangles += extra
    c.leaves += c.leaves[:44]
    c.bias_bits += c.bias_bits[:44]
    c.scale_bits += c.scale_bits[:44]
    add(c)

    # non-finite bias and scale
    c = small()
    c.bias_bits[0] = F16_INF
    c.scale_bits[2] = F16_NAN
    c.bias_bits[5] = F16_NEG_INF
    c.scale_bits[5] = F16_INF
    add(c)

    # vertices off the grid: below, above, NaN, +inf, -inf
    c = small()
    c.position_override[0] = [m.fp32_bits((c.origin[0] - 1) * 2.0 ** c.step_exponent),
                              m.fp32_bits((c.origin[1] + 1000) * 2.0 ** c.step_exponent),
                              m.fp32_bits((c.origin[2] + 1000) * 2.0 ** c.step_exponent)]
    c.position_override[5] = [m.fp32_bits((c.origin[0] + (1 << 21) - 0.5) * 2.0 ** c.step_exponent),
                              m.fp32_bits((c.origin[1] + 1000) * 2.0 ** c.step_exponent),
                              m.fp32_bits((c.origin[2] + 1000) * 2.0 ** c.step_exponent)]
    c.position_override[9] = [F32_NAN, F32_INF, F32_NEG_INF]
    add(c)

    # stray vertex beats before the next header
    vertex_stream.append(m.vertex_beat([m.fp32_bits(1.0)] * 3))
    vertex_stream.append(m.vertex_beat([m.fp32_bits(2.0)] * 3, reserved=0x1234))

    # origin not a whole number of steps
    c = small()
    c.step_exponent = -4
    c.origin = [1000, -2000, 3000]
    bits = c.origin_bits()
    c.origin_bits_override = [m.fp32_bits(1000.3 * 2.0 ** -4), bits[1], bits[2]]
    add(c)

    # stray triangle beats between clusters
    triangle_stream.append(m.triangle_beat((0, 1, 2), f16(1.0), f16(1.0), 3, 0, 0, 0))
    triangle_stream.append(m.triangle_beat((0, 1, 2), f16(1.0), f16(1.0), 3, 0, 0, 1))

    # origin not finite
    c = small()
    bits = c.origin_bits()
    c.origin_bits_override = [bits[0], F32_NAN, bits[2]]
    add(c)

    # origin out of range
    c = small()
    c.step_exponent = -20
    bits = c.origin_bits()
    c.origin_bits_override = [bits[0], bits[1], m.fp32_bits(3.0e9 * 2.0 ** -20)]
    add(c)

    # origin infinite on one axis
    c = small()
    bits = c.origin_bits()
    c.origin_bits_override = [F32_NEG_INF, bits[1], bits[2]]
    add(c)

    # vertex framing: a first-beat bit inside the vertex cluster
    c = small()
    c.vertex_first = {4}
    add(c)

    # triangle framing: a first-beat bit inside the triangle cluster
    c = small()
    add(c, first_inside=(6,))

    # clean cluster after the errors
    add(torus_cluster(rng))
    return vertex_stream, triangle_stream


def set_mismatch(rng):
    """Streams whose cluster numbers disagree: each side loses whole clusters."""
    vertex_numbers = [0, 1, 2, 3, 4, 6, 7, 0, 1, 6, 7, 2, 6]
    triangle_numbers = [0, 2, 3, 4, 5, 6, 7, 5, 0, 1, 4, 7, 6]
    pairs, _ = m.match_clusters(vertex_numbers, triangle_numbers)
    clusters = {}
    vertex_stream = []
    triangle_stream = []
    for v, n in enumerate(vertex_numbers):
        clusters[('v', v)] = patch_cluster(rng, rng.randint(3, 9), rng.randint(3, 7), 120000, 30000)
    paired = {t: v for v, t in pairs}
    for v, n in enumerate(vertex_numbers):
        vertex_stream.extend(clusters[('v', v)].vertex_beats(n))
    for t, n in enumerate(triangle_numbers):
        if t in paired:
            source = clusters[('v', paired[t])]
        else:
            source = patch_cluster(rng, 4, 3, 120000, 30000)
        triangle_stream.extend(source.triangle_beats(n))
    return vertex_stream, triangle_stream


def streams_in_order(clusters):
    vertex_stream = []
    triangle_stream = []
    for n, cluster in enumerate(clusters):
        vertex_stream.extend(cluster.vertex_beats(n % 8))
        triangle_stream.extend(cluster.triangle_beats(n % 8))
    return vertex_stream, triangle_stream


SETS = [
    ('full', set_full, 11),
    ('torus', set_torus, 12),
    ('alternate', set_alternate, 13),
    ('mixed', set_mixed, 14),
    ('offgrid', set_offgrid_after_clean, 15),
    ('leafface', set_leafface, 16),
    ('gridface', set_gridface, 17),
    ('precision', set_precision, 18),
    ('errors', set_errors, 19),
    ('mismatch', set_mismatch, 20),
]

ERROR_SETS = ('errors', 'mismatch')


# evaluation

def min_edge(result, cluster_triangles):
    shortest = None
    for triangle, ok in zip(cluster_triangles, result['valid']):
        if not ok:
            continue
        p = [result['exact'][i] for i in triangle['indices']]
        for a, b in ((0, 1), (1, 2), (2, 0)):
            if p[a] is None or p[b] is None:
                continue
            length = math.sqrt(sum(float(p[a][k] - p[b][k]) ** 2 for k in range(3)))
            if length == 0:
                continue
            shortest = length if shortest is None else min(shortest, length)
    return 0 if shortest is None else shortest


def min_height(result, cluster_triangles):
    """Smallest height of a triangle of non-zero area; zero-area triangles add nothing to the sums."""
    lowest = None
    for triangle, ok in zip(cluster_triangles, result['valid']):
        if not ok:
            continue
        p = [result['exact'][i] for i in triangle['indices']]
        if any(point is None for point in p):
            continue
        edge1 = [float(p[1][k] - p[0][k]) for k in range(3)]
        edge2 = [float(p[2][k] - p[0][k]) for k in range(3)]
        normal = [edge1[1] * edge2[2] - edge1[2] * edge2[1],
                  edge1[2] * edge2[0] - edge1[0] * edge2[2],
                  edge1[0] * edge2[1] - edge1[1] * edge2[0]]
        area2 = math.sqrt(sum(c * c for c in normal))
        if area2 == 0:
            continue
        longest = max(math.sqrt(sum(float(p[a][k] - p[b][k]) ** 2 for k in range(3)))
                      for a, b in ((0, 1), (1, 2), (2, 0)))
        height = area2 / longest
        lowest = height if lowest is None else min(lowest, height)
    return 0 if lowest is None else lowest


def containment_self_check(result, triangles, rng):
    """The model's boxes hold sampled displaced points (exact arithmetic, model directions)."""
    failures = 0
    for triangle, ok in zip(triangles, result['valid']):
        if not ok:
            continue
        if any(result['exact'][i] is None for i in triangle['indices']):
            continue
        if any(any(a[2] for a in result['snapped'][i]) for i in triangle['indices']):
            continue
        bias = m.fp16_value(triangle['bias_bits']) or m.Fraction(0)
        scale = m.fp16_value(triangle['scale_bits']) or m.Fraction(0)
        leaf = triangle['leaf']
        for _ in range(3):
            weights = [m.Fraction(rng.randint(0, 1000)) for _ in range(3)]
            total = sum(weights) or m.Fraction(1)
            weights = [w / total for w in weights]
            h = bias + scale * m.Fraction(rng.randint(0, 64), 64)
            for axis in range(3):
                point = sum(weights[k] * (result['exact'][i][axis]
                                          + h * m.fp16_value(result['directions'][i][axis]))
                            for k, i in enumerate(triangle['indices']))
                if result['faces'][2 * axis] or result['faces'][2 * axis + 1]:
                    continue
                if not (result['leaf_min'][leaf][axis] <= point <= result['leaf_max'][leaf][axis]):
                    failures += 1
    return failures


def hex_lines(words, width):
    digits = width // 4
    return ['%0*x' % (digits, w) for w in words]


def write_hex(path, words, width):
    with open(path, 'w') as handle:
        handle.write('// generated by %s; do not edit\n' % COMMAND)
        for line in hex_lines(words, width):
            handle.write(line + '\n')


def build_set(name, builder, seed, out_dir, figures):
    rng = random.Random(seed)
    vertex_stream, triangle_stream = builder(rng)
    vertex_clusters, vertex_stray = m.parse_vertex_stream(vertex_stream)
    triangle_clusters, triangle_stray = m.parse_triangle_stream(triangle_stream)
    pairs, drops = m.match_clusters([c['cluster'] for c in vertex_clusters], [c['cluster'] for c in triangle_clusters])

    expected = []
    references = []
    outputs = []
    errors = 0
    if vertex_stray or triangle_stray:
        errors |= 1 << 5
    if drops:
        errors |= 1 << 8
    check_rng = random.Random(seed + 1000)
    stats = {'all': [[], [], []], 'bound': [[], [], []]}
    for v, t in pairs:
        result = m.run_cluster(vertex_clusters[v], triangle_clusters[t])
        errors |= m.errors_bits(result['records'][-1])
        count = vertex_clusters[v]['count']
        flags = 0
        shortest = min_edge(result, triangle_clusters[t]['triangles'])
        position_errors = result['flags']['off_grid'] or result['flags']['header']
        if not result['flags']['header']:
            flags |= FLAG_CONTAINMENT
            failures = containment_self_check(result, triangle_clusters[t]['triangles'], check_rng)
            if failures:
                raise SystemExit('%s: model boxes miss %d sampled points' % (name, failures))
        reference = [None] * count
        if not position_errors:
            reference = m.reference_directions(result['exact'], triangle_clusters[t]['triangles'], result['valid'], count)
            if name not in ERROR_SETS:
                flags |= FLAG_STATS
                if shortest >= BOUND_EDGE and min_height(result, triangle_clusters[t]['triangles']) >= BOUND_HEIGHT:
                    flags |= FLAG_BOUND
        reference_start = len(references)
        for i in range(count):
            if reference[i] is None:
                references += [0, 0, 0]
            else:
                references += [struct.unpack('<Q', struct.pack('<d', c))[0] for c in reference[i]]
            if flags & FLAG_STATS and reference[i] is not None:
                for axis in range(3):
                    error = abs(reference[i][axis] - m.fp16_to_float(result['directions'][i][axis]))
                    stats['all'][axis].append(error)
                    if flags & FLAG_BOUND:
                        stats['bound'][axis].append(error)
        outputs.append([v, t, len(expected), len(result['records']), reference_start, flags,
                        min(int(shortest), 0xFFFFFFFF), 0])
        expected += result['records']
    figures.append((name, stats, len(pairs)))

    if out_dir is None:
        return
    directory = os.path.join(out_dir, name)
    os.makedirs(directory, exist_ok=True)
    loopable = int(len(vertex_clusters) == len(triangle_clusters) == len(pairs) and len(pairs) % 8 == 0
                   and all(v == t for v, t in pairs) and not vertex_stray and not triangle_stray)
    index = [len(vertex_clusters), len(triangle_clusters), len(pairs), len(vertex_stream), len(triangle_stream),
             len(expected), len(references), errors, loopable, 0, 0, 0, 0, 0, 0, 0]
    for c in vertex_clusters:
        origin, _ = m.grid_origin(c['origin_bits'], c['step_exponent'])
        index += [c['start'], c['beats'], c['cluster'], c['count'], c['step_exponent'] & 0xFFFFFFFF] + \
            [o & 0xFFFFFFFF for o in origin]
    for c in triangle_clusters:
        index += [c['start'], c['beats'], c['cluster'], len(c['triangles'])]
    for entry in outputs:
        index += entry
    write_hex(os.path.join(directory, 'vtx.hex'), vertex_stream, 128)
    write_hex(os.path.join(directory, 'tri.hex'), triangle_stream, 64)
    write_hex(os.path.join(directory, 'exp.hex'), expected, 128)
    write_hex(os.path.join(directory, 'ref.hex'), references, 64)
    write_hex(os.path.join(directory, 'idx.hex'), index, 32)


def print_figures(figures):
    print('direction error against the exact reference, per component (ED = |P - P\'|, Pmax = 1)')
    print('%-10s %-8s %5s %7s  %-34s %-34s' % ('set', 'subset', 'pairs', 'values', 'worst ED x, y, z',
                                             'MED (= NED) x, y, z'))
    for name, stats, pairs in figures:
        for subset in ('all', 'bound'):
            values = stats[subset]
            if not values[0]:
                continue
            worst = ['%.3e' % max(v) for v in values]
            mean = ['%.3e' % (sum(v) / len(v)) for v in values]
            print('%-10s %-8s %5d %7d  %-34s %-34s' % (name, subset, pairs, len(values[0]), ' '.join(worst),
                                                     ' '.join(mean)))
    every = [[], [], []]
    for _, stats, _ in figures:
        for axis in range(3):
            every[axis] += stats['bound'][axis]
    if every[0]:
        worst = max(max(v) for v in every)
        mean = max(sum(v) / len(v) for v in every)
        print('every set, edges of at least %d steps and heights of at least %d: worst ED %.3e (2^%.2f), largest per-component MED %.3e (2^%.2f)'
              % (BOUND_EDGE, BOUND_HEIGHT, worst, math.log2(worst), mean, math.log2(mean)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases'))
    parser.add_argument('--figures-only', action='store_true')
    parser.add_argument('--only', nargs='*')
    arguments = parser.parse_args()
    figures = []
    for name, builder, seed in SETS:
        if arguments.only and name not in arguments.only:
            continue
        build_set(name, builder, seed, None if arguments.figures_only else os.path.normpath(arguments.out), figures)
    print_figures(figures)


if __name__ == '__main__':
    main()
