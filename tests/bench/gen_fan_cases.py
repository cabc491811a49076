#!/usr/bin/env python3
"""Write the shared-vertex bench's case sets into tests/cases/ from the model.

Each set has the files of the top bench's case sets (vtx, tri, exp, ref and
idx), written by the model's own generator. Every triangle names three
vertices of non-zero area, and every cluster has 128 vertices and 256
triangles.
"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
COMMAND = 'python3 tests/bench/gen_fan_cases.py'

RIM = 127
RING = 120
CENTRES = 8
FAN_TRIANGLES = 32
FAN_STRIDE = RING // CENTRES
EIGHT_CLUSTERS = 10
BIPYRAMID_RIM = 126
PERIOD_STEP = 5
PERIOD_CLUSTERS = 10
SAME_BANK_STEP = 17
SLOW_FAN_STEP = 122
SLOW_BIPYRAMID_STEP = 5
SLOW_B3_STEP = 10
# a centre in each bank, in bank order
BANK_CENTRES = [0, 1, 2, 3]


def load_model(model_dir):
    sys.path.insert(0, model_dir)
    import dmm_model  # noqa: E402
    import gen_cases  # noqa: E402
    return dmm_model, gen_cases


def bank(index):
    return (index & 3) ^ ((index >> 2) & 3) ^ ((index >> 4) & 3) ^ ((index >> 6) & 1)


def with_triangles(cluster, triangles):
    """The cluster's vertices and shells with another list of 256 triangles."""
    assert len(triangles) == len(cluster.triangles)
    cluster.triangles = list(triangles)
    return cluster


# clusters

def fan_run(g, rng):
    """(0, a, a + 1) around the rim of the fan geometry, twice round and two more."""
    cluster = g.fan_cluster(rng, 256)
    triangles = [(0, 1 + k % RIM, 1 + (k + 1) % RIM) for k in range(256)]
    return with_triangles(cluster, triangles)


def fan_step(g, rng, step):
    """(0, r(j), r(j + 1)) for j = 0 to 255, with r(j) = 1 + (step * j mod 127)."""
    cluster = g.fan_cluster(rng, 256)
    rim = [1 + (step * j) % RIM for j in range(257)]
    triangles = [(0, rim[j], rim[j + 1]) for j in range(256)]
    return with_triangles(cluster, triangles)


def fan_step_centred(g, rng, step, centre):
    """fan_step with its centre given the number centre: vertices 0 and centre
    trade numbers, so the geometry and the rim order stay those of fan_step."""
    cluster = fan_step(g, rng, step)
    trade = {0: centre, centre: 0}
    points = cluster.grid_points
    points[0], points[centre] = points[centre], points[0]
    cluster.triangles = [tuple(trade.get(v, v) for v in t) for t in cluster.triangles]
    return cluster


def bipyramid(g, rng, step, bottom=1, stand_in=None):
    """Two fans taken in turn round one rim of 126 vertices, (0, s(j), s(j + 1))
    then (bottom, s(j + 1), s(j)) for j = 0 to 127, with s(j) = 2 + (step * j mod
    126). Vertex 0 stands above the rim and bottom below it. A stand_in pair
    (vertex, rim vertex) puts the first in the place of the second on the rim."""
    unit = 1 << 21
    radius = 0.46 * unit
    rim = [2 + k for k in range(BIPYRAMID_RIM)]
    if stand_in is not None:
        rim[rim.index(stand_in[1])] = stand_in[0]
    points = [None] * 128
    points[0] = [0, 0, 0.30 * unit]
    points[bottom] = [0, 0, -0.30 * unit]
    for k, vertex in enumerate(rim):
        angle = 2 * math.pi * k / BIPYRAMID_RIM
        wobble = 1 + 0.02 * math.sin(5 * angle)
        points[vertex] = [radius * wobble * math.cos(angle), radius * wobble * math.sin(angle),
                          0.04 * unit * math.cos(3 * angle)]
    assert all(p is not None for p in points)
    order = [rim[(step * j) % BIPYRAMID_RIM] for j in range(129)]
    triangles = []
    for j in range(128):
        triangles.append((0, order[j], order[j + 1]))
        triangles.append((bottom, order[j + 1], order[j]))
    leaves = [t % 64 for t in range(len(triangles))]
    return g.Cluster(points, triangles, leaves, rng, rotate=False, bias=-300.0, scale=900.0)


def pair_random(g, rng):
    cluster = g.fan_cluster(rng, 256)
    others = [i for i in range(128) if i not in (5, 6)]
    triangles = [(5, 6, rng.choice(others)) for _ in range(256)]
    return with_triangles(cluster, triangles)


def pair_cycle(g, rng):
    cluster = g.fan_cluster(rng, 256)
    triangles = [(10, 11, 12 + j % 100) for j in range(256)]
    return with_triangles(cluster, triangles)


def eight_fans():
    """Eight centres above a ring of 120 vertices, each centre fanned over 33 ring
    vertices, so that neighbouring fans share ring vertices. Vertices are numbered
    in the order that the triangles first name them, as a vertex-cache order
    numbers them."""
    unit = 1 << 21
    radius = 0.40 * unit
    ring = []
    for k in range(RING):
        angle = 2 * math.pi * k / RING
        wobble = 1 + 0.03 * math.sin(7 * angle)
        ring.append([radius * wobble * math.cos(angle), radius * wobble * math.sin(angle),
                     -0.06 * unit + 0.03 * unit * math.cos(3 * angle)])
    centres = []
    for j in range(CENTRES):
        angle = 2 * math.pi * (FAN_STRIDE * j + FAN_TRIANGLES / 2) / RING
        centres.append([0.6 * radius * math.cos(angle), 0.6 * radius * math.sin(angle), 0.12 * unit])

    # fans in turn, each as one run of triangles
    named = []
    for j in range(CENTRES):
        for k in range(FAN_TRIANGLES):
            first = (FAN_STRIDE * j + k) % RING
            named.append((('centre', j), ('ring', first), ('ring', (first + 1) % RING)))

    # numbered by first use
    number = {}
    for triangle in named:
        for vertex in triangle:
            if vertex not in number:
                number[vertex] = len(number)
    assert len(number) == CENTRES + RING
    points = [None] * len(number)
    for (kind, k), index in number.items():
        points[index] = centres[k] if kind == 'centre' else ring[k]
    triangles = [tuple(number[v] for v in t) for t in named]
    leaves = [t // 4 for t in range(len(triangles))]
    centre_indices = [number[('centre', j)] for j in range(CENTRES)]
    return points, triangles, leaves, centre_indices


# sets

def set_fan_run(g, rng):
    return g.streams_in_order([fan_run(g, rng)])


def set_pair_run(g, rng):
    return g.streams_in_order([pair_random(g, rng), pair_cycle(g, rng)])


def set_fan_eight(g, rng):
    points, triangles, leaves, _ = eight_fans()
    clusters = [g.Cluster(points, triangles, leaves, rng, bias=-300.0, scale=900.0) for _ in range(EIGHT_CLUSTERS)]
    return g.streams_in_order(clusters)


def set_fan_steps(g, rng):
    return g.streams_in_order([fan_step(g, rng, step) for step in FAN_STEPS])


def set_bipyramid(g, rng):
    return g.streams_in_order([bipyramid(g, rng, step) for step in BIPYRAMID_STEPS])


def set_same_bank(g, rng):
    return g.streams_in_order([bipyramid(g, rng, SAME_BANK_STEP, bottom=5, stand_in=(1, 5))])


def set_fan_five(g, rng):
    return g.streams_in_order([fan_step(g, rng, PERIOD_STEP) for _ in range(PERIOD_CLUSTERS)])


def set_fan_step122(g, rng):
    return g.streams_in_order([fan_step(g, rng, SLOW_FAN_STEP) for _ in range(PERIOD_CLUSTERS)])


def set_bipyramid_step5(g, rng):
    return g.streams_in_order([bipyramid(g, rng, SLOW_BIPYRAMID_STEP) for _ in range(PERIOD_CLUSTERS)])


def set_fan_banks(g, rng):
    return g.streams_in_order([fan_step_centred(g, rng, 1, centre) for centre in BANK_CENTRES])


def set_fan_step10_b3(g, rng):
    return g.streams_in_order([fan_step_centred(g, rng, SLOW_B3_STEP, 3) for _ in range(PERIOD_CLUSTERS)])


def set_fan_steps_b3(g, rng):
    return g.streams_in_order([fan_step_centred(g, rng, step, 3) for step in FAN_STEPS])


# rim steps of the clusters in order, for the sets that have them
FAN_STEPS = list(range(1, RIM))
BIPYRAMID_STEPS = [step for step in range(1, BIPYRAMID_RIM) if math.gcd(step, BIPYRAMID_RIM) == 1]
STEPS = {
    'fan_steps': FAN_STEPS,
    'bipyramid': BIPYRAMID_STEPS,
    'same_bank': [SAME_BANK_STEP],
    'fan_steps_b3': FAN_STEPS,
}

# name, builder, seed, end-record flags that every cluster of the set carries
SETS = [
    ('fan_run', set_fan_run, 61, ['count_saturated']),
    ('pair_run', set_pair_run, 62, ['count_saturated']),
    ('fan_eight', set_fan_eight, 63, []),
    ('fan_steps', set_fan_steps, 64, ['count_saturated']),
    ('bipyramid', set_bipyramid, 65, []),
    ('same_bank', set_same_bank, 66, []),
    ('fan_five', set_fan_five, 67, ['count_saturated']),
    ('fan_step122', set_fan_step122, 68, ['count_saturated']),
    ('bipyramid_step5', set_bipyramid_step5, 69, []),
    ('fan_steps_b3', set_fan_steps_b3, 70, ['count_saturated']),
    ('fan_banks', set_fan_banks, 71, ['count_saturated']),
    ('fan_step10_b3', set_fan_step10_b3, 72, ['count_saturated']),
]


def nonzero_area(m, result, triangles):
    for n, triangle in enumerate(triangles):
        p = [result['exact'][i] for i in triangle['indices']]
        edge1 = [p[1][k] - p[0][k] for k in range(3)]
        edge2 = [p[2][k] - p[0][k] for k in range(3)]
        if all(c == 0 for c in m.cross(edge1, edge2)):
            return n
    return None


def longest_run(triangles):
    """The largest number of consecutive triangles that all name one vertex."""
    best = 0
    runs = {}
    for triangle in triangles:
        named = set(triangle['indices'])
        runs = {i: runs.get(i, 0) + 1 for i in named}
        best = max([best] + list(runs.values()))
    return best


def build(name, builder, seed, flags_meant, m, g, out_dir):
    rng = random.Random(seed)
    vertex_stream, triangle_stream = builder(g, rng)
    figures = []
    g.build_set(name, lambda _: (vertex_stream, triangle_stream), seed, out_dir, figures)

    # each cluster is full, clean but for the flags meant, and every triangle has area
    vertex_clusters, _ = m.parse_vertex_stream(vertex_stream)
    triangle_clusters, _ = m.parse_triangle_stream(triangle_stream)
    pairs, drops = m.match_clusters([c['cluster'] for c in vertex_clusters], [c['cluster'] for c in triangle_clusters])
    if drops or len(pairs) != len(vertex_clusters) or len(pairs) != len(triangle_clusters):
        raise SystemExit('%s: clusters do not pair in order' % name)
    runs = []
    for n, (v, t) in enumerate(pairs):
        if vertex_clusters[v]['count'] != 128 or len(triangle_clusters[t]['triangles']) != 256:
            raise SystemExit('%s: cluster %d is not full' % name)
        result = m.run_cluster(vertex_clusters[v], triangle_clusters[t])
        raised = sorted(k for k, value in result['flags'].items() if value) + (['faces'] if any(result['faces']) else [])
        if raised != sorted(flags_meant):
            raise SystemExit('%s: cluster %d raises %s, meant to raise %s' % (name, n, raised, flags_meant))
        flat = nonzero_area(m, result, triangle_clusters[t]['triangles'])
        if flat is not None:
            raise SystemExit('%s: cluster %d triangle %d has no area' % (name, n, flat))
        runs.append(longest_run(triangle_clusters[t]['triangles']))

    for path in ('vtx.hex', 'tri.hex', 'exp.hex', 'ref.hex', 'idx.hex'):
        full = os.path.join(out_dir, name, path)
        lines = open(full).read().split('\n', 1)
        open(full, 'w').write('// generated by %s; do not edit\n' % COMMAND + lines[1])
    if name in STEPS:
        with open(os.path.join(out_dir, name, 'step.hex'), 'w') as handle:
            handle.write('// generated by %s; do not edit\n' % COMMAND)
            handle.writelines('%08x\n' % step for step in STEPS[name])
    print('%-10s %3d clusters, longest run of triangles on one vertex %s' % (name, len(pairs),
                                                                          ', '.join(str(r) for r in sorted(set(runs)))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', default=os.path.join(ROOT, 'model'),
                        help='folder of the model')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    arguments = parser.parse_args()
    m, g = load_model(arguments.model)
    centres = eight_fans()[3]
    print('fan_eight  centres %s in banks %s' % (centres, [bank(c) for c in centres]))
    print('fan_banks  centres %s in banks %s' % (BANK_CENTRES, [bank(c) for c in BANK_CENTRES]))
    print('bipyramid  poles 0 and 1 in banks %d and %d, same_bank poles 0 and 5 in banks %d and %d'
          % (bank(0), bank(1), bank(0), bank(5)))
    for name, builder, seed, flags_meant in SETS:
        build(name, builder, seed, flags_meant, m, g, arguments.out)


if __name__ == '__main__':
    main()
