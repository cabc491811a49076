#!/usr/bin/env python3
"""Write the stop-on-error bench's case sets into tests/cases/ from the model.

Each set has the files of the top bench's case sets (vtx, tri, exp and idx,
written by the model's own generator) and stop.hex: the stop_on_error
value that the set is run with, the number of matched clusters, then for each
matched cluster whether the block stops after it and the CLUSTERS value and
ERRORS bits 8:0 read at that stop, as the model's stop_sequence gives them.
ERRORS bit 9 reads 1 at every stop and is left out, so the sets stay those of
release 1.3.
"""

import argparse
import os
import random
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..'))
COMMAND = 'python3 tests/bench/gen_stop_cases.py'


def load_model(model_dir):
    sys.path.insert(0, model_dir)
    import dmm_model  # noqa: E402
    import gen_cases  # noqa: E402
    if not hasattr(dmm_model, 'stop_sequence'):
        raise SystemExit('%s holds no stop_sequence' % model_dir)
    return dmm_model, gen_cases


# clusters

def full_clean(g, rng):
    return g.torus_cluster(rng)


def full_index_error(g, rng):
    """A torus with its last vertex left out: 127 vertices, the six triangles on vertex 127 skipped."""
    cluster = g.torus_cluster(rng)
    cluster.grid_points = cluster.grid_points[:127]
    return cluster


def full_off_grid(g, m, rng):
    cluster = g.torus_cluster(rng)
    target = rng.randrange(128)
    position = cluster.grid_points[target]
    bits = [m.fp32_bits((cluster.origin[k] + position[k]) * 2.0 ** cluster.step_exponent) for k in range(3)]
    bits[0] = m.fp32_bits((cluster.origin[0] - 7) * 2.0 ** cluster.step_exponent)
    cluster.position_override[target] = bits
    return cluster


def small_clean(g, rng):
    return g.patch_cluster(rng, 6, 4, 150000, 40000)


def small_index_error(g, rng):
    cluster = g.patch_cluster(rng, 6, 4, 150000, 40000)
    triangle = cluster.triangles[5]
    cluster.triangles[5] = (triangle[0], 30, triangle[2])
    return cluster


# sets

def set_stop_full(g, m, rng):
    """Full clusters back to back: clean, flagged, clean, flagged, clean, clean."""
    clusters = [full_clean(g, rng), full_index_error(g, rng), full_clean(g, rng), full_index_error(g, rng),
                full_clean(g, rng), full_clean(g, rng)]
    return g.streams_in_order(clusters)


def set_stop_resume(g, m, rng):
    """A flagged full cluster whose successor is flagged too, then a clean one."""
    clusters = [full_clean(g, rng), full_index_error(g, rng), full_off_grid(g, m, rng), full_clean(g, rng)]
    return g.streams_in_order(clusters)


def set_stop_stray(g, m, rng):
    """A stray triangle beat and a dropped vertex cluster before a flagged cluster."""
    first = g.patch_cluster(rng, 8, 6, 120000, 30000)
    dropped = g.patch_cluster(rng, 5, 4, 120000, 30000)
    flagged = full_index_error(g, rng)
    last = full_clean(g, rng)
    vertex_stream = first.vertex_beats(0) + dropped.vertex_beats(1) + flagged.vertex_beats(2) + last.vertex_beats(3)
    triangle_stream = first.triangle_beats(0)
    triangle_stream.append(m.triangle_beat((0, 1, 2), g.f16(1.0), g.f16(1.0), 3, 1, 0, 0))
    triangle_stream += flagged.triangle_beats(2) + last.triangle_beats(3)
    return vertex_stream, triangle_stream


def set_stop_edge(g, m, rng):
    """Eight small clusters, flagged and clean in turn, so that the set loops."""
    clusters = []
    for _ in range(4):
        clusters.append(small_index_error(g, rng))
        clusters.append(small_clean(g, rng))
    return g.streams_in_order(clusters)


def set_stop_kinds(g, m, rng):
    """One flagged cluster for each end-record flag, each followed by a clean one."""
    flagged = []

    c = small_index_error(g, rng)
    flagged.append(('index', c, ()))

    c = g.torus_cluster(rng)
    c.triangles += c.triangles[:44]
    c.leaves += c.leaves[:44]
    c.bias_bits += c.bias_bits[:44]
    c.scale_bits += c.scale_bits[:44]
    flagged.append(('overflow', c, ()))

    c = small_clean(g, rng)
    c.scale_bits[2] = g.F16_INF
    flagged.append(('displacement', c, ()))

    # an extra vertex that no triangle names, so that its clamp adds no unbounded face
    c = small_clean(g, rng)
    c.grid_points.append(list(c.grid_points[0]))
    c.position_override[len(c.grid_points) - 1] = [g.F32_NAN, m.fp32_bits(0.0), m.fp32_bits(0.0)]
    flagged.append(('off_grid', c, ()))

    c = small_clean(g, rng)
    c.step_exponent = -4
    c.origin = [1000, -2000, 3000]
    bits = c.origin_bits()
    c.origin_bits_override = [m.fp32_bits(1000.3 * 2.0 ** -4), bits[1], bits[2]]
    flagged.append(('header', c, ()))

    c = small_clean(g, rng)
    c.vertex_first = {4}
    flagged.append(('framing', c, ()))

    c = small_clean(g, rng)
    flagged.append(('framing', c, (6,)))

    flagged.append(('count_saturated', g.fan_cluster(rng, 256), ()))

    c = g.octahedron(0, rng)
    c.bias_bits = [g.f16(0.0)] * 8
    c.scale_bits = [g.f16(200.0)] * 8
    flagged.append(('faces', c, ()))

    vertex_stream = []
    triangle_stream = []
    number = 0
    kinds = []
    for kind, cluster, first_inside in flagged:
        vertex_stream += cluster.vertex_beats(number)
        triangle_stream += cluster.triangle_beats(number, first_inside)
        clean = small_clean(g, rng)
        vertex_stream += clean.vertex_beats(number + 1)
        triangle_stream += clean.triangle_beats(number + 1)
        number = (number + 2) % 8
        kinds += [kind, None]
    return vertex_stream, triangle_stream, kinds


def set_stop_off(g, m, rng):
    """The top bench's error clusters with their stray beats, run with stop_on_error at 0."""
    return g.set_errors(rng)


# name, builder, seed, stop_on_error
SETS = [
    ('stop_full', set_stop_full, 41, 1),
    ('stop_resume', set_stop_resume, 42, 1),
    ('stop_stray', set_stop_stray, 43, 1),
    ('stop_edge', set_stop_edge, 44, 1),
    ('stop_off', set_stop_off, 45, 0),
    ('stop_kinds', set_stop_kinds, 46, 1),
]


def errors_between(m, vertex_stream, triangle_stream):
    """ERRORS bits of stray beats and dropped clusters before each matched cluster, by stream position."""
    vertex_clusters, _ = m.parse_vertex_stream(vertex_stream)
    triangle_clusters, _ = m.parse_triangle_stream(triangle_stream)
    pairs, _ = m.match_clusters([c['cluster'] for c in vertex_clusters], [c['cluster'] for c in triangle_clusters])
    vertex_covered = set()
    for c in vertex_clusters:
        vertex_covered.update(range(c['start'], c['start'] + c['beats']))
    triangle_covered = set()
    for c in triangle_clusters:
        triangle_covered.update(range(c['start'], c['start'] + c['beats']))
    paired_vertex = {v for v, _ in pairs}
    paired_triangle = {t for _, t in pairs}
    result = []
    vertex_from = 0
    triangle_from = 0
    for v, t in pairs:
        vertex_until = vertex_clusters[v]['start']
        triangle_until = triangle_clusters[t]['start']
        bits = 0
        if any(p not in vertex_covered for p in range(vertex_from, vertex_until)) or \
                any(p not in triangle_covered for p in range(triangle_from, triangle_until)):
            bits |= 1 << 5
        if any(c['start'] < vertex_until and c['start'] >= vertex_from for n, c in enumerate(vertex_clusters)
               if n not in paired_vertex) or \
                any(c['start'] < triangle_until and c['start'] >= triangle_from
                    for n, c in enumerate(triangle_clusters) if n not in paired_triangle):
            bits |= 1 << 8
        result.append(bits)
        vertex_from = vertex_until + vertex_clusters[v]['beats']
        triangle_from = triangle_until + triangle_clusters[t]['beats']
    trailing = len(vertex_stream) > vertex_from or len(triangle_stream) > triangle_from
    return pairs, vertex_clusters, triangle_clusters, result, trailing


def build(name, builder, seed, stop_on_error, m, g, out_dir):
    rng = random.Random(seed)
    streams = builder(g, m, rng)
    vertex_stream, triangle_stream = streams[:2]
    kinds = streams[2] if len(streams) > 2 else None

    # the model's generator writes the records and the index as for the top bench
    figures = []
    g.build_set(name, lambda _: (vertex_stream, triangle_stream), seed, out_dir, figures)

    pairs, vertex_clusters, triangle_clusters, before, trailing = errors_between(m, vertex_stream, triangle_stream)
    if trailing:
        raise SystemExit('%s: beats after the last matched cluster' % name)
    end_records = [m.run_cluster(vertex_clusters[v], triangle_clusters[t])['records'][-1] for v, t in pairs]
    stops = m.stop_sequence(end_records, before, stop_on_error)

    # each cluster carries the flag that the set means it to carry, and no other
    if kinds is not None:
        for n, (kind, record) in enumerate(zip(kinds, end_records)):
            flags = m.run_cluster(vertex_clusters[pairs[n][0]], triangle_clusters[pairs[n][1]])['flags']
            faces = (record >> 100) & 0x3F
            raised = sorted([k for k, v in flags.items() if v] + (['faces'] if faces else []))
            if raised != ([] if kind is None else [kind]):
                raise SystemExit('%s: cluster %d raises %s, meant to raise %s' % (name, n, raised, kind))

    # a stray beat or a drop right after a stop would land in either stop's ERRORS
    for n in range(1, len(pairs)):
        if stops[n - 1] is not None and before[n]:
            raise SystemExit('%s: stray beats or drops right after the stop at cluster %d' % (name, n - 1))

    words = [stop_on_error, len(pairs)]
    for stop in stops:
        words += [0, 0, 0] if stop is None else [1, stop[0], stop[1]]
    g.write_hex(os.path.join(out_dir, name, 'stop.hex'), words, 32)
    # the stop bench checks records, not direction error, so the references are left out
    os.remove(os.path.join(out_dir, name, 'ref.hex'))
    for path in ('vtx.hex', 'tri.hex', 'exp.hex', 'idx.hex', 'stop.hex'):
        full = os.path.join(out_dir, name, path)
        lines = open(full).read().split('\n', 1)
        open(full, 'w').write('// generated by %s; do not edit\n' % COMMAND + lines[1])
    summary = ', '.join('%d' % n for n, stop in enumerate(stops) if stop is not None)
    print('%-12s %2d clusters, stop_on_error %d, stops after clusters [%s]' % (name, len(pairs), stop_on_error,
                                                                             summary))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--model', default=os.path.join(ROOT, 'model'),
                        help='folder of the model')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    arguments = parser.parse_args()
    m, g = load_model(arguments.model)
    for name, builder, seed, stop_on_error in SETS:
        build(name, builder, seed, stop_on_error, m, g, arguments.out)


if __name__ == '__main__':
    main()
