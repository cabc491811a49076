#!/usr/bin/env python3
"""Direction error against the exact reference: the derived bound, the case sets, stored clusters and a search."""

import argparse
import functools
import json
import math
import os
import random
import struct
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', 'model'))

import dmm_model as m  # noqa: E402
import gen_cases as cases  # noqa: E402

CANCELLATION = 0.5
SHAPE = 4
HEIGHT = 8192
WORST_BOUND = 2.0 ** -7
MEAN_BOUND = 2.0 ** -10
STORED = os.path.join(HERE, '..', 'tests', 'cases', 'direction', 'clusters.json')

EDGE_ROUNDING = math.sqrt(3) * 2.0 ** -12
UPDATES = 256
CUT = math.sqrt(3) * 2.0 ** -15
FP16_HALF_UNIT = 2.0 ** -12


# derived bound

@functools.lru_cache(maxsize=None)
def normalization_error():
    """Largest relative error of the table and Newton step over every T, taken per floor(T / 2^14)."""
    worst = 0.0
    for t in range(1 << 16, 1 << 18):
        y0 = m.inverse_sqrt_seed(t >> 10)
        q = (t * y0 * y0) >> 32
        y1 = (y0 * (3 * (1 << 16) - q)) >> 17
        for end in (t, t + 1):
            worst = max(worst, abs(y1 * math.sqrt(end * 2.0 ** 14) / 2.0 ** 31 - 1))
    return worst


def output_terms(relative):
    """Turn a relative error of the sum into a per-component error of the FP16 direction."""
    turned = (relative + CUT) * (1 + (relative + CUT) ** 2)
    return turned + normalization_error() + FP16_HALF_UNIT


def limit_terms(height, shape):
    """Snap and rounding bounds of a triangle at the given height and longest edge over height."""
    longest = shape * height
    snap = math.sqrt(3) * (1 / height + 1 / longest) + 3 / (longest * height)
    rounding = EDGE_ROUNDING * shape * (1 + math.sqrt(3) / longest) ** 2 * (2 + EDGE_ROUNDING)
    return snap, rounding


def print_derivation():
    snap, rounding = limit_terms(HEIGHT, SHAPE)
    triangle = snap + rounding
    summed = triangle / CANCELLATION
    accumulator = math.sqrt(3) * (UPDATES + 1) * 2.0 ** -24 * (1 + triangle) / CANCELLATION
    total = output_terms(summed + accumulator)
    turned = total - normalization_error() - FP16_HALF_UNIT
    rows = [
        ('grid snap, per triangle', snap),
        ('12-bit edge rounding, per triangle', rounding),
        ('both, over r = %g' % CANCELLATION, summed),
        ('conversion and alignment floors, %d updates, over r' % UPDATES, accumulator),
        ('cut to 16 bits', CUT),
        ('sum error turned into the direction, second order included', turned),
        ('reciprocal square root, every T', normalization_error()),
        ('FP16 rounding', FP16_HALF_UNIT),
        ('worst-case ED', total),
    ]
    print('derived bound at height %d steps, longest edge %g heights, r = %g' % (HEIGHT, SHAPE, CANCELLATION))
    for name, figure in rows:
        print('  %-60s %.3e' % (name, figure))
    print('  factor left to 2^-7: %.3f' % (WORST_BOUND / total))

    # the corner is the largest point of the conditions
    largest = 0.0
    for scale in range(0, 41):
        height = HEIGHT * 2 ** (scale / 4)
        for step in range(0, 101):
            shape = 2 / math.sqrt(3) + (SHAPE - 2 / math.sqrt(3)) * step / 100
            largest = max(largest, sum(limit_terms(height, shape)))
    print('  largest per-triangle term over heights from %d to %d steps and shapes from 1.15 to %g: %.3e'
          % (HEIGHT, HEIGHT * 1024, SHAPE, largest))
    return total <= WORST_BOUND and largest <= triangle * (1 + 1e-9)


def triangle_terms(points):
    """Snap plus rounding bound of one triangle's normal, relative to its exact length, in the block's order."""
    first = [points[1][a] - points[0][a] for a in range(3)]
    second = [points[2][a] - points[0][a] for a in range(3)]
    normal = m.cross(first, second)
    length = math.sqrt(sum(float(c) ** 2 for c in normal))
    if length == 0:
        return 0.0, 0.0
    edges = [math.sqrt(sum(float(points[i][a] - points[j][a]) ** 2 for a in range(3)))
             for i, j in ((0, 1), (1, 2), (2, 0))]
    snap = (math.sqrt(3) / 2 * sum(edges) + 3) / length
    rounding = EDGE_ROUNDING * (edges[0] + math.sqrt(3)) * (edges[2] + math.sqrt(3)) * (2 + EDGE_ROUNDING) / length
    return snap + rounding, length


def vertex_bounds(exact, triangles, valid, count):
    """The derived bound of each vertex from its own triangles, or None for a zero reference."""
    sums = [[m.Fraction(0)] * 3 for _ in range(count)]
    lengths = [0.0] * count
    weighted = [0.0] * count
    updates = [0] * count
    for triangle, ok in zip(triangles, valid):
        if not ok:
            continue
        points = [exact[i] for i in triangle['indices']]
        normal = m.cross([points[1][a] - points[0][a] for a in range(3)],
                         [points[2][a] - points[0][a] for a in range(3)])
        term, length = triangle_terms(points)
        for i in triangle['indices']:
            for a in range(3):
                sums[i][a] += normal[a]
            lengths[i] += length
            weighted[i] += term * length
            updates[i] += 1
    bounds = []
    for total, length, error, count_updates in zip(sums, lengths, weighted, updates):
        size = math.sqrt(sum(float(c) ** 2 for c in total))
        if size == 0:
            bounds.append(None)
            continue
        accumulator = math.sqrt(3) * (count_updates + 1) * 2.0 ** -24 * (length + error)
        bounds.append(output_terms((error + accumulator) / size))
    return bounds


# conditions and errors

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
    """Return (height, longest edge / height), or None for a triangle of zero area."""
    normal = m.cross([points[1][a] - points[0][a] for a in range(3)], [points[2][a] - points[0][a] for a in range(3)])
    if not any(normal):
        return None
    longest = max(math.sqrt(sum(float(points[i][a] - points[j][a]) ** 2 for a in range(3)))
                  for i, j in ((0, 1), (1, 2), (2, 0)))
    height = math.sqrt(sum(float(c) ** 2 for c in normal)) / longest
    return height, longest / height


def on_axis_line(points):
    """True when the points lie on one line parallel to a grid axis."""
    return any(all(len({p[a] for p in points}) == 1 for a in range(3) if a != axis) for axis in range(3))


def outside_reasons(result, triangles):
    """Every condition of the bounds that applies to a whole cluster and that it misses."""
    reasons = []
    if result['flags']['off_grid']:
        reasons.append('clamped vertex')
    if result['flags']['header']:
        reasons.append('header error')
    if reasons:
        return reasons
    for triangle, ok in zip(triangles, result['valid']):
        if not ok:
            continue
        points = [result['exact'][i] for i in triangle['indices']]
        facts = triangle_shape(points)
        if facts is None:
            if not on_axis_line(points):
                reasons.append('zero area off an axis line')
            continue
        height, shape = facts
        if height < HEIGHT:
            reasons.append('height %.1f' % height)
        if shape > SHAPE:
            reasons.append('shape %.2f' % shape)
    return reasons


def vertex_errors(result, triangles, count):
    """(index, ratio, per-component errors) of the vertices with a non-zero reference."""
    reference = m.reference_directions(result['exact'], triangles, result['valid'], count)
    ratios = vertex_ratios(result, triangles, count)
    rows = []
    for i in range(count):
        if reference[i] is None:
            continue
        errors = [abs(reference[i][a] - m.fp16_to_float(result['directions'][i][a])) for a in range(3)]
        rows.append((i, ratios[i], errors))
    return rows


# case sets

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
        if outside_reasons(result, triangles):
            continue
        for _, ratio, vertex in vertex_errors(result, triangles, vertex_clusters[v]['count']):
            smallest = ratio if smallest is None else min(smallest, ratio)
            if ratio < CANCELLATION:
                outside += 1
                continue
            for axis in range(3):
                errors[axis].append(vertex[axis])
    return errors, smallest, outside


def print_sets():
    print('direction error per component over the vertices within the conditions: heights of at least %d steps, '
          'longest edge at most %g heights (zero area only on a grid-axis line), normal sum at least %g of the '
          'normals\' lengths' % (HEIGHT, SHAPE, CANCELLATION))
    print('%-10s %8s %8s %9s  %-34s %-34s' % ('set', 'vertices', 'outside', 'smallest', 'worst ED x, y, z',
                                          'MED (= NED) x, y, z'))
    every = [[], [], []]
    largest_mean = 0.0
    for name, builder, seed in cases.SETS:
        if name in cases.ERROR_SETS:
            continue
        errors, smallest, outside = set_figures(builder, seed)
        if not errors[0]:
            print('%-10s %8d' % (name, 0))
            continue
        worst = ' '.join('%.3e' % max(values) for values in errors)
        means = [sum(values) / len(values) for values in errors]
        largest_mean = max([largest_mean] + means)
        print('%-10s %8d %8d %9.4f  %-34s %-34s' % (name, len(errors[0]), outside, smallest, worst,
                                                   ' '.join('%.3e' % mean for mean in means)))
        for axis in range(3):
            every[axis] += errors[axis]
    worst = max(max(values) for values in every)
    print('every set: %d vertices, worst ED %.3e (2^%.2f), factor %.1f to 2^-7; largest per-component MED of a set '
          '%.3e (2^%.2f), factor %.1f to 2^-10'
          % (len(every[0]), worst, math.log2(worst), WORST_BOUND / worst, largest_mean, math.log2(largest_mean),
             MEAN_BOUND / largest_mean))
    return worst <= WORST_BOUND and largest_mean <= MEAN_BOUND


# single clusters at step 2^0 and origin 0

def run_points(points, triangles):
    for point in points:
        for c in point:
            assert struct.unpack('<f', struct.pack('<f', c))[0] == c, 'coordinate %r is not an FP32 value' % c
    beats = [m.header_beat([0, 0, 0], 0, len(points), 0)] + [m.vertex_beat([m.fp32_bits(c) for c in p]) for p in points]
    vertex_clusters, _ = m.parse_vertex_stream(beats)
    triangle_clusters, _ = m.parse_triangle_stream(
        [m.triangle_beat(t, 0, 0, 0, 0, int(n == 0), int(n == len(triangles) - 1)) for n, t in enumerate(triangles)])
    return m.run_cluster(vertex_clusters[0], triangle_clusters[0]), triangle_clusters[0]['triangles']


def evaluate(points, triangles):
    """Facts of one cluster: conditions missed, smallest height, largest shape, and the vertices with r >= 1/2."""
    result, triangles = run_points(points, triangles)
    shapes = [triangle_shape([result['exact'][i] for i in t['indices']]) for t in triangles]
    shapes = [facts for facts in shapes if facts]
    bounds = vertex_bounds(result['exact'], triangles, result['valid'], len(points))
    kept = [(i, ratio, errors, bounds[i]) for i, ratio, errors in vertex_errors(result, triangles, len(points))
            if ratio >= CANCELLATION]
    reasons = outside_reasons(result, triangles)
    if not kept:
        reasons.append('r below %g' % CANCELLATION)
        kept = [(None, 0.0, [0.0] * 3, 1.0)]
    values = [e for _, _, errors, _ in kept for e in errors]
    return {
        'reasons': reasons,
        'height': min(facts[0] for facts in shapes),
        'shape': max(facts[1] for facts in shapes),
        'ratio': min(ratio for _, ratio, _, _ in kept),
        'worst': max(values),
        'mean': sum(values) / len(values),
        'own': max(max(errors) / bound for _, _, errors, bound in kept),
        'bound': max(bound for _, _, _, bound in kept),
    }


def print_facts(name, facts):
    where = 'outside (%s)' % ', '.join(sorted(set(facts['reasons']))) if facts['reasons'] else 'within'
    print('%-18s height %9.1f shape %5.2f r %.3f  worst ED %.3e  cluster MED %.3e  own bound %.3e (%.2f of it)  %s'
          % (name, facts['height'], facts['shape'], facts['ratio'], facts['worst'], facts['mean'], facts['bound'],
             facts['own'], where))


def print_stored():
    with open(STORED) as handle:
        stored = json.load(handle)
    assert stored['step_exponent'] == 0 and stored['origin'] == [0, 0, 0]
    print('stored clusters, errors over the vertices with r >= %g; within the conditions they must stay under '
          'worst ED 2^-7; the own bound is the derivation at the cluster\'s own triangles' % CANCELLATION)
    passed = True
    for cluster in stored['clusters']:
        facts = evaluate(cluster['points'], [tuple(t) for t in cluster['triangles']])
        print_facts(cluster['name'], facts)
        passed &= facts['own'] <= 1 and (bool(facts['reasons']) or facts['worst'] <= WORST_BOUND)
    return passed


# search near the corner of the conditions

def fold_points(rng, fold):
    """A triangle near the height and shape limits, and for a fold its mirror image turned about one edge.

    The turn sets r at the shared vertices just above CANCELLATION. Each
    coordinate lies 1/64 step off a grid point, where the snap moves it by
    almost half a step, mostly on the side that aligns the snap errors.
    """
    height = HEIGHT * 2 ** rng.uniform(0, 0.1)
    longest = SHAPE * 2 ** rng.uniform(-0.15, 0) * height
    reach = math.sqrt(longest ** 2 - height ** 2)
    points = [[0.0, 0.0, 0.0], [longest, 0.0, 0.0], [rng.uniform(longest - reach, reach), height, 0.0]]
    triangles = [(0, 1, 2)]
    if fold is not None:
        start, end = fold, (fold + 1) % 3
        apex = 3 - start - end
        axis = [points[end][a] - points[start][a] for a in range(3)]
        offset = [points[apex][a] - points[start][a] for a in range(3)]
        along = sum(axis[a] * offset[a] for a in range(3)) / sum(c * c for c in axis)
        mirror = [2 * (points[start][a] + along * axis[a]) - points[apex][a] for a in range(3)]
        if rng.random() < 0.5:
            # the image's apex over the other end of the edge: the two slivers then point opposite ways
            mirror = [mirror[a] + (1 - 2 * along) * axis[a] for a in range(3)]
        angle = 2 * math.acos(rng.uniform(CANCELLATION, CANCELLATION + 0.03))
        points.append(turned(mirror, points[start], points[end], angle))
        triangles.append((end, start, 3))
    ordered = []
    for triangle in triangles:
        first = rng.randrange(3)
        ordered.append(tuple(triangle[(first + k) % 3] for k in range(3)))
    points = cases.transform(points, cases.rotation(rng), [98304 + rng.uniform(-4096, 4096) for _ in range(3)])
    if rng.random() < 0.25:
        return [[math.floor(c) + rng.choice((1 / 64, 63 / 64)) for c in p] for p in points], ordered
    return aligned_snap(points, ordered), ordered


def float_directions(points, triangles):
    sums = [[0.0] * 3 for _ in points]
    for triangle in triangles:
        p = [points[i] for i in triangle]
        normal = m.cross([p[1][a] - p[0][a] for a in range(3)], [p[2][a] - p[0][a] for a in range(3)])
        for i in triangle:
            for a in range(3):
                sums[i][a] += normal[a]
    return [[c / math.sqrt(sum(x * x for x in total)) for c in total] for total in sums]


def aligned_snap(points, triangles):
    """Put every coordinate on the side of its grid point that moves one component of one direction most.

    The block takes the centre of each snapped interval, so an exact
    coordinate 1/64 above a grid point lies almost half a step below the
    centre. Signs follow the gradient of the reference direction at the
    centres, the worst snap to first order.
    """
    centres = [[math.floor(c) + 0.5 for c in p] for p in points]
    reference = float_directions(centres, triangles)
    gradients = []
    for vertex in range(len(points)):
        for axis in range(3):
            gradients.append([])
    for moved in range(len(points)):
        for coordinate in range(3):
            shifted = [list(p) for p in centres]
            shifted[moved][coordinate] += 1e-3
            directions = float_directions(shifted, triangles)
            for vertex in range(len(points)):
                for axis in range(3):
                    gradients[3 * vertex + axis].append(directions[vertex][axis] - reference[vertex][axis])
    largest = max(gradients, key=lambda row: sum(abs(g) for g in row))
    return [[math.floor(centres[v][a]) + (1 / 64 if largest[3 * v + a] > 0 else 63 / 64) for a in range(3)]
            for v in range(len(points))]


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


def climb(points, triangles, facts, rng, steps, key):
    """Turn the cluster a little or move one vertex, with the snap aligned again, or move one coordinate across
    its grid point or by whole steps, while the worst ED or the mean grows."""
    for _ in range(steps):
        trial = [list(p) for p in points]
        move = rng.random()
        if move < 0.25:
            centre = [sum(p[a] for p in trial) / len(trial) for a in range(3)]
            axis = [rng.gauss(0, 1) for _ in range(3)]
            angle = rng.gauss(0, 0.03)
            trial = aligned_snap([turned(p, centre, [centre[a] + axis[a] for a in range(3)], angle) for p in trial],
                                 triangles)
        elif move < 0.5:
            vertex = rng.randrange(len(trial))
            trial[vertex] = [c + rng.gauss(0, 0.01 * HEIGHT) for c in trial[vertex]]
            trial = aligned_snap(trial, triangles)
        else:
            vertex = rng.randrange(len(trial))
            axis = rng.randrange(3)
            whole = math.floor(trial[vertex][axis])
            fraction = trial[vertex][axis] - whole
            if move < 0.65:
                trial[vertex][axis] = whole + 1 - fraction
            else:
                trial[vertex][axis] = whole + rng.choice((-1, 1)) * rng.randint(1, 16) + fraction
        candidate = evaluate(trial, triangles)
        if not candidate['reasons'] and candidate[key] > facts[key]:
            points, facts = trial, candidate
    return points, facts


def search(trials, seed, climbs, steps, key):
    rng = random.Random(seed)
    kinds = [('sliver', None), ('fold, edge 0-1', 0), ('fold, edge 1-2', 1), ('fold, edge 2-0', 2)]
    found = []
    worst_mean = None
    largest_own = 0.0
    for number in range(trials):
        kind, fold = kinds[number % len(kinds)]
        points, triangles = fold_points(rng, fold)
        facts = evaluate(points, triangles)
        if facts['reasons']:
            continue
        largest_own = max(largest_own, facts['own'])
        found.append((facts['worst'], kind, points, triangles, facts))
        if worst_mean is None or facts['mean'] > worst_mean[0]:
            worst_mean = (facts['mean'], kind, facts, points, triangles)
    found.sort(key=lambda row: -row[4][key])
    climbed = []
    for _, kind, points, triangles, facts in found[:climbs]:
        points, facts = climb(points, triangles, facts, rng, steps, key)
        largest_own = max(largest_own, facts['own'])
        climbed.append((facts['worst'], kind, points, triangles, facts))
        if facts['mean'] > worst_mean[0]:
            worst_mean = (facts['mean'], kind, facts, points, triangles)
    found.sort(key=lambda row: -row[0])
    climbed.sort(key=lambda row: -row[0])
    print('search: %d trials (slivers and folds about each edge), seed %d, heights %d to %.0f steps, shape %.2f '
          'to %g, r at the shared vertices %g to %.2f, coordinates 1/64 step off grid points; %d within the '
          'conditions; the %d of the largest %s climbed %d steps each'
          % (trials, seed, HEIGHT, HEIGHT * 2 ** 0.1, SHAPE * 2 ** -0.15, SHAPE, CANCELLATION, CANCELLATION + 0.03,
             len(found), climbs, 'cluster MED' if key == 'mean' else 'worst ED', steps))
    for worst, kind, _, _, facts in found[:3]:
        print_facts('random ' + kind, facts)
    for worst, kind, _, _, facts in climbed[:3]:
        print_facts('climbed ' + kind, facts)
    best = climbed[0] if climbed and climbed[0][0] >= found[0][0] else found[0]
    print('worst ED found %.3e (2^%.2f), %.2f of 2^-7 and %.2f of its own bound %.3e; largest cluster MED %.3e (%s); '
          'largest share of a cluster\'s own bound %.2f'
          % (best[0], math.log2(best[0]), best[0] / WORST_BOUND, best[0] / best[4]['bound'], best[4]['bound'],
             worst_mean[0], worst_mean[1], largest_own))
    print('worst cluster: %s' % json.dumps({'name': 'search_worst', 'points': best[2],
                                           'triangles': [list(t) for t in best[3]]}))
    print('largest mean: %s' % json.dumps({'name': 'search_mean', 'points': worst_mean[3],
                                          'triangles': [list(t) for t in worst_mean[4]]}))
    return best[0] <= WORST_BOUND and largest_own <= 1


def main():
    global HEIGHT, SHAPE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--derivation', action='store_true', help='print the terms of the derived bound')
    parser.add_argument('--stored', action='store_true', help='evaluate the clusters in tests/cases/direction')
    parser.add_argument('--search', action='store_true', help='search near the corner of the conditions')
    parser.add_argument('--trials', type=int, default=20000)
    parser.add_argument('--climbs', type=int, default=20)
    parser.add_argument('--steps', type=int, default=400)
    parser.add_argument('--climb-on', choices=('worst', 'mean'), default='worst')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--height', type=float, default=HEIGHT, help='smallest height of the conditions, in steps')
    parser.add_argument('--shape', type=float, default=SHAPE, help='largest longest edge over height')
    arguments = parser.parse_args()
    HEIGHT, SHAPE = arguments.height, arguments.shape
    if arguments.derivation:
        passed = print_derivation()
    elif arguments.stored:
        passed = print_stored()
    elif arguments.search:
        passed = search(arguments.trials, arguments.seed, arguments.climbs, arguments.steps, arguments.climb_on)
    else:
        passed = print_sets()
    print('PASS' if passed else 'FAIL')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
