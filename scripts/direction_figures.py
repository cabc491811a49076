#!/usr/bin/env python3
"""Direction error against the exact reference over the vertices within the conditions of the bounds."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import dmm_model as m  # noqa: E402
import gen_cases as cases  # noqa: E402

CANCELLATION = 0.5
SHAPE = 8
WORST_BOUND = 2.0 ** -7
MEAN_BOUND = 2.0 ** -10

BANDS = range(1, 8)
LONGEST = 1 << 20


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


def triangle_shape(points):
    """Return (shortest edge, height, longest edge / height), or None for a triangle of zero area."""
    normal = m.cross([points[1][a] - points[0][a] for a in range(3)], [points[2][a] - points[0][a] for a in range(3)])
    if not any(normal):
        return None
    edges = [math.sqrt(sum(float(points[i][a] - points[j][a]) ** 2 for a in range(3)))
             for i, j in ((0, 1), (1, 2), (2, 0))]
    area2 = math.sqrt(sum(float(c) ** 2 for c in normal))
    height = area2 / max(edges)
    return min(edges), height, max(edges) / height


def on_axis_line(points):
    """True when the points lie on one line parallel to a grid axis."""
    return any(all(len({p[a] for p in points}) == 1 for a in range(3) if a != axis) for axis in range(3))


def cluster_within(result, triangles, shape_limit):
    """Every condition of the bounds that applies to a whole cluster."""
    if result['flags']['off_grid'] or result['flags']['header']:
        return False
    for triangle, ok in zip(triangles, result['valid']):
        if not ok:
            continue
        points = [result['exact'][i] for i in triangle['indices']]
        facts = triangle_shape(points)
        if facts is None:
            if not on_axis_line(points):
                return False
            continue
        shortest, height, shape = facts
        if shortest < cases.BOUND_EDGE or height < cases.BOUND_HEIGHT or shape > shape_limit:
            return False
    return True


def vertex_errors(result, triangles, count, vertices=None):
    """Per-component errors and ratios of the vertices with a non-zero reference."""
    reference = m.reference_directions(result['exact'], triangles, result['valid'], count)
    ratios = vertex_ratios(result, triangles, count)
    rows = []
    for i in range(count) if vertices is None else vertices:
        if reference[i] is None:
            continue
        errors = [abs(reference[i][a] - m.fp16_to_float(result['directions'][i][a])) for a in range(3)]
        rows.append((ratios[i], errors))
    return rows


# case sets

def set_figures(builder, seed, shape_limit):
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
        if not cluster_within(result, triangles, shape_limit):
            continue
        for ratio, vertex in vertex_errors(result, triangles, vertex_clusters[v]['count']):
            smallest = ratio if smallest is None else min(smallest, ratio)
            if ratio < CANCELLATION:
                outside += 1
                continue
            for axis in range(3):
                errors[axis].append(vertex[axis])
    return errors, smallest, outside


def print_sets(shape_limit):
    print('direction error per component over the vertices within the conditions: edges of at least %d steps, '
          'heights of at least %d, longest edge at most %g heights (zero area only on a grid-axis line), '
          'normal sum at least %g of the normals\' lengths'
          % (cases.BOUND_EDGE, cases.BOUND_HEIGHT, shape_limit, CANCELLATION))
    print('%-10s %8s %8s %9s  %-34s %-34s' % ('set', 'vertices', 'outside', 'smallest', 'worst ED x, y, z',
                                          'MED (= NED) x, y, z'))
    every = [[], [], []]
    for name, builder, seed in cases.SETS:
        if name in cases.ERROR_SETS:
            continue
        errors, smallest, outside = set_figures(builder, seed, shape_limit)
        if not errors[0]:
            print('%-10s %8d' % (name, 0))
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


# slivers and folds

def sharp_first(triangle, points):
    """Rotate a triangle's indices so that the vertex opposite its shortest edge comes first.

    The face-normal unit forms both edges from the first vertex, and two long
    edges give the 12-bit rounding its largest effect on a thin triangle.
    """
    lengths = [math.dist(points[triangle[(k + 1) % 3]], points[triangle[(k + 2) % 3]]) for k in range(3)]
    first = lengths.index(min(lengths))
    return tuple(triangle[(first + k) % 3] for k in range(3))


def turned(point, start, end, angle):
    """Point turned by angle about the line from start to end."""
    axis = [end[a] - start[a] for a in range(3)]
    norm = math.sqrt(sum(c * c for c in axis))
    axis = [c / norm for c in axis]
    offset = [point[a] - start[a] for a in range(3)]
    along = sum(axis[a] * offset[a] for a in range(3))
    across = m.cross(axis, offset)
    return [start[a] + offset[a] * math.cos(angle) + across[a] * math.sin(angle)
            + axis[a] * along * (1 - math.cos(angle)) for a in range(3)]


def sweep_trial(kind, band, rng):
    """A sliver with a shape in (2^(band-1), 2^band], alone or folded with its mirror image.

    The apex sits from 512 steps to half the base from one end, so the shortest
    edge ranges from a needle's short base to one along the sliver. The fold
    turns about that edge until the ratio at the shared vertices is just above
    CANCELLATION. Rounding turns a sliver's normal about its length, which lies
    across the sum of a fold about a short edge. Return the errors of the
    sliver's vertices or of the fold's shared vertices, or None when the trial
    falls outside the band or the other conditions.
    """
    shape = 2 ** rng.uniform(band - 1, band)
    height = 2 ** rng.uniform(math.log2(cases.BOUND_HEIGHT), math.log2(LONGEST / shape))
    length = shape * height
    reach = math.log2(length / 2)
    inset = 2 ** rng.uniform(min(math.log2(cases.BOUND_EDGE), reach), reach)
    points = [[0.0, 0.0, 0.0], [length, 0.0, 0.0], [length - inset, height, 0.0]]
    triangles = [(0, 1, 2)]
    vertices = [0, 1, 2]
    if kind == 'fold':
        start, end, apex = 1, 2, 0
        axis = [points[end][a] - points[start][a] for a in range(3)]
        offset = [points[apex][a] - points[start][a] for a in range(3)]
        along = sum(axis[a] * offset[a] for a in range(3)) / sum(c * c for c in axis)
        mirror = [2 * (points[start][a] + along * axis[a]) - points[apex][a] for a in range(3)]
        limit = 2 * math.acos(CANCELLATION)
        points.append(turned(mirror, points[start], points[end], rng.uniform(0.95 * limit, 0.999 * limit)))
        triangles.append((end, start, 3))
        vertices = [start, end]
    triangles = [sharp_first(t, points) for t in triangles]
    centre = [sum(p[a] for p in points) / len(points) for a in range(3)]
    points = [[p[a] - centre[a] for a in range(3)] for p in points]
    # small coordinates just off grid points, where the snap errs most
    cluster = cases.Cluster(points, triangles, [0] * len(triangles), rng, origin=[-(1 << 20)] * 3)
    cluster.grid_points = [[math.floor(c) + rng.choice((1 / 64, 63 / 64)) for c in p] for p in cluster.grid_points]
    vertex_clusters, _ = m.parse_vertex_stream(cluster.vertex_beats(0))
    triangle_clusters, _ = m.parse_triangle_stream(cluster.triangle_beats(0))
    result = m.run_cluster(vertex_clusters[0], triangle_clusters[0])
    triangles = triangle_clusters[0]['triangles']
    if not cluster_within(result, triangles, 2 ** band):
        return None
    shapes = [triangle_shape([result['exact'][i] for i in t['indices']])[2] for t in triangles]
    if max(shapes) <= 2 ** (band - 1):
        return None
    rows = vertex_errors(result, triangles, len(points), vertices)
    return [errors for ratio, errors in rows if ratio >= CANCELLATION]


# worst cases found by search, which random draws seldom reach
SEARCHED = [
    ('sliver', [(1048102.125, 1048605.375, 1046099.8125), (1048549.0625, 1048554.75, 1050774.0),
                (1048944.625, 1048670.125, 1051207.125)], [(0, 1, 2)], [0, 1, 2]),
    ('fold', [(131551.015625, 131783.984375, 130862.984375), (130824.015625, 131163.984375, 130995.984375),
              (130592.984375, 130360.015625, 131281.015625), (131028.984375, 131365.015625, 131207.015625)],
     [(0, 1, 2), (0, 2, 3)], [0, 2]),
]


def searched_case(points, triangles, vertices):
    """Return (band, largest shape, smallest ratio kept, worst ED) of a case at step 2^0 and origin 0."""
    beats = [m.header_beat([0, 0, 0], 0, len(points), 0)] + [m.vertex_beat([m.fp32_bits(c) for c in p]) for p in points]
    vertex_clusters, _ = m.parse_vertex_stream(beats)
    triangle_clusters, _ = m.parse_triangle_stream(
        [m.triangle_beat(t, 0, 0, 0, 0, int(n == 0), int(n == len(triangles) - 1)) for n, t in enumerate(triangles)])
    result = m.run_cluster(vertex_clusters[0], triangle_clusters[0])
    triangles = triangle_clusters[0]['triangles']
    shape = max(triangle_shape([result['exact'][i] for i in t['indices']])[2] for t in triangles)
    band = math.ceil(math.log2(shape))
    assert cluster_within(result, triangles, 2 ** band)
    rows = [(ratio, errors) for ratio, errors in vertex_errors(result, triangles, len(points), vertices)
            if ratio >= CANCELLATION]
    return band, shape, min(ratio for ratio, _ in rows), max(max(errors) for _, errors in rows)


def sweep(trials, seed):
    """Worst ED and MED per kind and shape band, over every component of the vertices kept."""
    figures = {}
    for number, kind in enumerate(('sliver', 'fold')):
        for band in BANDS:
            rng = random.Random(seed * 100 + 10 * number + band)
            values = []
            kept = 0
            while kept < trials:
                rows = sweep_trial(kind, band, rng)
                if not rows:
                    continue
                kept += 1
                for errors in rows:
                    values += errors
            figures[kind, band] = (len(values) // 3, max(values), sum(values) / len(values))
    return figures


def print_sweep(trials, seed):
    figures = sweep(trials, seed)
    searched = [(kind,) + searched_case(points, triangles, vertices) for kind, points, triangles, vertices in SEARCHED]
    print('slivers (one triangle, r = 1) and folds (a sliver and its mirror image turned about the shortest edge, '
          'shared vertices with r from %g to %.2f), sharp vertex first, %d of each per band, seed %d'
          % (CANCELLATION, math.cos(0.95 * math.acos(CANCELLATION)), trials, seed))
    print('%-14s %8s %10s %10s   %8s %10s %10s' % ('longest/height', 'slivers', 'worst ED', 'MED',
                                                   'folds', 'worst ED', 'MED'))
    limit = 0
    for band in BANDS:
        sliver = figures['sliver', band]
        fold = figures['fold', band]
        print('%4d to %-6d %8d %10.3e %10.3e   %8d %10.3e %10.3e'
              % (2 ** (band - 1), 2 ** band, sliver[0], sliver[1], sliver[2], fold[0], fold[1], fold[2]))
        worst = max([sliver[1], fold[1]] + [case[4] for case in searched if case[1] == band])
        if limit == band - 1 and worst <= WORST_BOUND and max(sliver[2], fold[2]) <= MEAN_BOUND:
            limit = band
    for kind, band, shape, ratio, worst in searched:
        print('searched %-6s longest/height %5.2f, r %.3f: worst ED %.3e' % (kind, shape, ratio, worst))
    if limit:
        print('largest K with every band up to K within worst ED 2^-7 and MED 2^-10: %d' % 2 ** limit)
    else:
        print('no band within worst ED 2^-7 and MED 2^-10')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--slivers', action='store_true', help='sweep slivers and folds by shape instead')
    parser.add_argument('--trials', type=int, default=2000)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--shape', type=float, default=SHAPE)
    arguments = parser.parse_args()
    if arguments.slivers:
        print_sweep(arguments.trials, arguments.seed)
    else:
        print_sets(arguments.shape)


if __name__ == '__main__':
    main()
