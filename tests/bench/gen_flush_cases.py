#!/usr/bin/env python3
"""Write the flush bench's case sets into tests/cases/ from the model.

Each set has the files of the top bench's case sets (vtx, tri, exp and idx,
written by the model's own generator) for the clusters sent after the flush,
and stale.hex: beats that the sources offer before the flush and that the
flush must discard. Its first word holds the number of stale vertex beats in
bits 31:0 and of stale triangle beats in bits 63:32; the vertex beats follow,
then the triangle beats in bits 63:0 of their words.
"""

import argparse
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
COMMAND = 'python3 tests/bench/gen_flush_cases.py'


def load_model(model_dir):
    sys.path.insert(0, model_dir)
    import dmm_model  # noqa: E402
    import gen_cases  # noqa: E402
    return dmm_model, gen_cases


# clusters

def single_triangle(g, rng):
    """Four vertices and one triangle, so the fourth vertex is named by none."""
    points = [[-90000, -60000, 0], [110000, -40000, 20000], [-10000, 120000, -15000], [60000, 70000, 90000]]
    return g.Cluster(points, [(0, 1, 2)], [5], rng)


def pyramid(g, rng):
    """Closed square pyramid: five vertices, six triangles."""
    points = [[0, 0, 110000], [-80000, -80000, -40000], [80000, -80000, -40000], [80000, 80000, -40000],
              [-80000, 80000, -40000]]
    triangles = [(0, 1, 2), (0, 2, 3), (0, 3, 4), (0, 4, 1), (1, 3, 2), (1, 4, 3)]
    return g.Cluster(points, triangles, [0, 1, 2, 3, 4, 4], rng)


def open_octahedron(g, rng):
    """Octahedron with one face left out: six vertices, seven triangles."""
    points = [[-100000, 0, 0], [100000, 0, 0], [0, -100000, 0], [0, 100000, 0], [0, 0, -100000], [0, 0, 100000]]
    triangles = [(0, 4, 2), (0, 2, 5), (0, 5, 3), (0, 3, 4), (1, 2, 4), (1, 5, 2), (1, 3, 5)]
    return g.Cluster(points, triangles, [9, 9, 10, 10, 11, 11, 12], rng)


# sets: each returns the clean streams and the stale vertex and triangle beats

def set_flush_edge(g, m, rng):
    """A cluster of one triangle whose start meets the flush, then the cluster that follows it."""
    first = single_triangle(g, rng)
    second = g.patch_cluster(rng, 3, 3, 150000, 40000)
    vertex_stream = first.vertex_beats(1) + second.vertex_beats(2)
    triangle_stream = first.triangle_beats(1) + second.triangle_beats(2)
    return vertex_stream, triangle_stream, [], []


def set_flush_triangles(g, m, rng):
    """Three beats of a triangle cluster before the flush, then a new cluster of the same number."""
    stale = g.patch_cluster(rng, 4, 3, 120000, 30000)
    fresh = open_octahedron(g, rng)
    return fresh.vertex_beats(4), fresh.triangle_beats(4), [], stale.triangle_beats(4)[:3]


def set_flush_vertices(g, m, rng):
    """A header and two vertices of a six-vertex cluster before the flush, then a new cluster of the same number."""
    stale = g.patch_cluster(rng, 3, 2, 120000, 30000)
    fresh = pyramid(g, rng)
    return fresh.vertex_beats(3), fresh.triangle_beats(3), stale.vertex_beats(3)[:3], []


# name, builder, seed
SETS = [
    ('flush_edge', set_flush_edge, 61),
    ('flush_triangles', set_flush_triangles, 62),
    ('flush_vertices', set_flush_vertices, 63),
]


def records(m, vertex_stream, triangle_stream):
    """Records and ERRORS bits that the model gives for two streams taken whole."""
    vertex_clusters, vertex_stray = m.parse_vertex_stream(vertex_stream)
    triangle_clusters, triangle_stray = m.parse_triangle_stream(triangle_stream)
    pairs, drops = m.match_clusters([c['cluster'] for c in vertex_clusters], [c['cluster'] for c in triangle_clusters])
    result = []
    errors = (1 << 5 if vertex_stray or triangle_stray else 0) | (1 << 8 if drops else 0)
    for v, t in pairs:
        cluster = m.run_cluster(vertex_clusters[v], triangle_clusters[t])
        result += cluster['records']
        errors |= m.errors_bits(cluster['records'][-1])
    return result, errors, len(pairs)


def build(name, builder, seed, m, g, out_dir):
    rng = random.Random(seed)
    vertex_stream, triangle_stream, stale_vertices, stale_triangles = builder(g, m, rng)

    # the clusters after the flush pair in order, with no flag
    clean, errors, pairs = records(m, vertex_stream, triangle_stream)
    if errors or pairs != len(m.parse_vertex_stream(vertex_stream)[0]):
        raise SystemExit('%s: the clusters after the flush raise ERRORS 0x%03x or do not pair' % (name, errors))

    # stale beats that a flush kept would change the records or ERRORS
    if stale_vertices or stale_triangles:
        kept, kept_errors, _ = records(m, stale_vertices + vertex_stream, stale_triangles + triangle_stream)
        if kept == clean and kept_errors == errors:
            raise SystemExit('%s: the stale beats change nothing' % name)

    figures = []
    g.build_set(name, lambda _: (vertex_stream, triangle_stream), seed, out_dir, figures)
    first = len(stale_vertices) | (len(stale_triangles) << 32)
    g.write_hex(os.path.join(out_dir, name, 'stale.hex'), [first] + stale_vertices + stale_triangles, 128)

    # the flush bench checks records, not direction error, so the references are left out
    os.remove(os.path.join(out_dir, name, 'ref.hex'))
    for path in ('vtx.hex', 'tri.hex', 'exp.hex', 'idx.hex', 'stale.hex'):
        full = os.path.join(out_dir, name, path)
        lines = open(full).read().split('\n', 1)
        open(full, 'w').write('// generated by %s; do not edit\n' % COMMAND + lines[1])
    print('%-16s %d clusters, %3d records, %d stale vertex beats, %d stale triangle beats' % (
        name, pairs, len(clean), len(stale_vertices), len(stale_triangles)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', default=os.path.join(ROOT, 'model'),
                        help='folder of the model')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    arguments = parser.parse_args()
    m, g = load_model(arguments.model)
    for name, builder, seed in SETS:
        build(name, builder, seed, m, g, arguments.out)


if __name__ == '__main__':
    main()
