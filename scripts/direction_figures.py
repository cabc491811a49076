#!/usr/bin/env python3
"""Direction error of the case sets over the vertices within every condition of the bounds."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import dmm_model as m  # noqa: E402
import gen_cases as cases  # noqa: E402

CANCELLATION = 0.5


def vertex_ratios(result, triangles, count):
    """Length of each vertex's exact normal sum over the sum of its triangles' exact normal lengths."""
    sums = [[m.Fraction(0)] * 3 for _ in range(count)]
    lengths = [0.0] * count
    for triangle, ok in zip(triangles, result['valid']):
        if not ok:
            continue
        p = [result['exact'][i] for i in triangle['indices']]
        normal = m.cross([p[1][a] - p[0][a] for a in range(3)], [p[2][a] - p[0][a] for a in range(3)])
        length = math.sqrt(sum(float(c * c) for c in normal))
        for i in triangle['indices']:
            for a in range(3):
                sums[i][a] += normal[a]
            lengths[i] += length
    return [math.sqrt(sum(float(c * c) for c in total)) / length if length else None
            for total, length in zip(sums, lengths)]


def set_figures(builder, seed):
    vertex_stream, triangle_stream = builder(random.Random(seed))
    vertex_clusters, _ = m.parse_vertex_stream(vertex_stream)
    triangle_clusters, _ = m.parse_triangle_stream(triangle_stream)
    pairs, _ = m.match_clusters([c['cluster'] for c in vertex_clusters], [c['cluster'] for c in triangle_clusters])
    errors = [[], [], []]
    smallest = None
    outside = 0
    for v, t in pairs:
        result = m.run_cluster(vertex_clusters[v], triangle_clusters[t])
        triangles = triangle_clusters[t]['triangles']
        if result['flags']['off_grid'] or result['flags']['header']:
            continue
        if cases.min_edge(result, triangles) < cases.BOUND_EDGE or cases.min_height(result, triangles) < cases.BOUND_HEIGHT:
            continue
        count = vertex_clusters[v]['count']
        reference = m.reference_directions(result['exact'], triangles, result['valid'], count)
        ratios = vertex_ratios(result, triangles, count)
        for i in range(count):
            if reference[i] is None:
                continue
            smallest = ratios[i] if smallest is None else min(smallest, ratios[i])
            if ratios[i] < CANCELLATION:
                outside += 1
                continue
            for axis in range(3):
                errors[axis].append(abs(reference[i][axis] - m.fp16_to_float(result['directions'][i][axis])))
    return errors, smallest, outside


def main():
    print('direction error per component over the vertices within the conditions: edges of at least %d steps, '
          'heights of at least %d, normal sum at least %g of the normals\' lengths'
          % (cases.BOUND_EDGE, cases.BOUND_HEIGHT, CANCELLATION))
    print('%-10s %8s %8s %9s  %-34s %-34s' % ('set', 'vertices', 'outside', 'smallest', 'worst ED x, y, z',
                                          'MED (= NED) x, y, z'))
    every = [[], [], []]
    for name, builder, seed in cases.SETS:
        if name in cases.ERROR_SETS:
            continue
        errors, smallest, outside = set_figures(builder, seed)
        if not errors[0]:
            continue
        worst = ' '.join('%.3e' % max(values) for values in errors)
        mean = ' '.join('%.3e' % (sum(values) / len(values)) for values in errors)
        print('%-10s %8d %8d %9.4f  %-34s %-34s' % (name, len(errors[0]), outside, smallest, worst, mean))
        for axis in range(3):
            every[axis] += errors[axis]
    worst = max(max(values) for values in every)
    mean = max(sum(values) / len(values) for values in every)
    print('every set: worst ED %.3e (2^%.2f), largest per-component MED %.3e (2^%.2f)'
          % (worst, math.log2(worst), mean, math.log2(mean)))


if __name__ == '__main__':
    main()
