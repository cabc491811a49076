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


# name, builder, seed, end-record flags that every cluster of the set carries
SETS = [
    ('fan_run', set_fan_run, 61, ['count_saturated']),
    ('pair_run', set_pair_run, 62, ['count_saturated']),
    ('fan_eight', set_fan_eight, 63, []),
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
    print('%-10s %2d clusters, longest run of triangles on one vertex %s' % (name, len(pairs),
                                                                          ', '.join(str(r) for r in runs)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', default=os.path.join(ROOT, 'model'),
                        help='folder of the model')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    arguments = parser.parse_args()
    m, g = load_model(arguments.model)
    centres = eight_fans()[3]
    print('fan_eight  centres %s in banks %s' % (centres, [bank(c) for c in centres]))
    for name, builder, seed, flags_meant in SETS:
        build(name, builder, seed, flags_meant, m, g, arguments.out)


if __name__ == '__main__':
    main()
