Foulard-DMM specification
=========================

Foulard-DMM rebuilds the per-vertex directions and the leaf bounds of one
displacement-micromapped cluster of a skinned mesh. It takes skinned vertices
and triangles on two input streams, forms an area-weighted normal for every
vertex, normalizes it to FP16, places every vertex on an inner and an outer
shell, and merges each triangle's prism box into the bounds of its leaf. The
results leave on one output stream. The block is flat, runs at 1 GHz on
ASAP7 with a 900 MHz bin from the same layout, and holds 14 SRAM macros.

This document is the specification. It refines the Foulard-DMM architecture
plan, and where the two differ it says why. Everything seen at the ports and at
the APB registers is specified in the interface specification
(``doc/interface.rst``).

Units and data flow
-------------------

One cluster holds up to 128 vertices, 256 triangles and 64 leaves. It passes
four phases in order. The next cluster's vertices load while the current one is
in its direction phase, and the leaf readout of one cluster runs under the
triangle pass of the next.

.. list-table::
   :header-rows: 1

   * - Phase
     - Unit
     - Work
     - Cycles for a full cluster
   * - V, vertex intake of cluster N+1
     - ``dmm_intake``
     - Snaps each FP32 coordinate outward onto the 21-bit grid and writes the
       three vertex-store replicas in one cycle.
     - 128 + header
   * - T, triangle pass
     - ``dmm_tri_intake``, ``dmm_fnorm``, ``dmm_accum``
     - Writes the triangle store, reads the three positions, forms the cross
       product and adds it into the three vertices.
     - 256 + fill
   * - D, direction pass
     - ``dmm_dir``
     - Normalizes each vertex sum to three FP16 components, sends a direction
       record and writes the packed direction back in place.
     - vertex count + fill
   * - S, shell pass
     - ``dmm_spass``, ``dmm_shell`` (``SHELL_LANES`` lanes), ``dmm_leaf``
     - Places each (triangle, vertex) pair on both shells and merges each
       triangle's prism box into its leaf.
     - 3 x ceil(triangle count / ``SHELL_LANES``) + fill
   * - L, leaf readout of N
     - ``dmm_leaf``, ``dmm_result``
     - Sends the 64 leaf records, clears each leaf, then sends the end record.
     - 64 + 1

``dmm_seq`` runs the phases, owns the two vertex-store slots and the per-slot
counts and flags, holds the core-side registers, and drives every unit-level
clock-gate enable. ``dmm_apb`` is the APB slave in the ``pclk`` domain.
``dmm_cdc`` carries register accesses between the two clocks.

Module list
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Instance in ``foulard_dmm``
     - Function
   * - ``dmm_pkg``
     - (package)
     - Sizes, record types, bank map.
   * - ``dmm_intake``
     - ``u_intake``
     - Vertex stream skid buffer, header decode, grid snap, vertex-store write.
   * - ``dmm_tri_intake``
     - ``u_tri_intake``
     - Triangle stream skid buffer, framing, triangle-store write, position
       reads.
   * - ``dmm_fnorm``
     - ``u_fnorm``
     - Edge vectors, 12-bit rounding, cross product, conversion.
   * - ``dmm_accum``
     - ``u_accum``
     - Slot buffer, bank queues, four read-modify-write bank pipelines,
       touched vector.
   * - ``dmm_dir``
     - ``u_dir``
     - Normalization to FP16, direction records, packed write-back.
   * - ``dmm_spass``
     - ``u_spass``
     - Shell-pass scheduling of the lanes and their memory reads.
   * - ``dmm_shell``
     - ``u_spass.g_lane[N].u_lane``
     - One shell lane: shell points, prism box, fold by leaf.
   * - ``dmm_leaf``
     - ``u_leaf``
     - Leaf merge with forwarding, leaf-valid vector, leaf readout.
   * - ``dmm_result``
     - ``u_result``
     - Record selection and the result skid buffer.
   * - ``dmm_seq``
     - ``u_seq``
     - Phases, slots, end record, core-side registers, gate enables.
   * - ``dmm_apb``
     - ``u_apb``
     - APB slave, local registers, access abort on core reset.
   * - ``dmm_cdc``
     - ``u_cdc``
     - Toggle handshake for register accesses between ``pclk`` and ``clk``.
   * - ``dmm_sram_256x128``
     - ``u_vstore_a``, ``u_vstore_b``, ``u_vstore_c``
     - Vertex-store replica with its read-data register bank.
   * - ``dmm_sram_256x64``
     - ``u_tstore``
     - Triangle store.
   * - ``dmm_rf_32x46``
     - ``u_accmem_b0_lo`` ... ``u_accmem_b3_hi``
     - Accumulator macros, two per bank.
   * - ``dmm_rf_64x64``
     - ``u_leafmem_min``, ``u_leafmem_max``
     - Leaf partials, minimum and maximum corners.
   * - ``dmm_icg``
     - (in every unit)
     - Clock gate wrapper around the kit's LVT ICG cell.
   * - ``dmm_sync``
     - (in ``dmm_cdc``, ``dmm_apb``, top)
     - Two-flop level synchronizer.
   * - ``dmm_rst_sync``
     - ``u_rst_sync_core``, ``u_rst_sync_apb``
     - Two-flop reset synchronizer with test bypass.

Size and lane count
-------------------

The statement of work plans about 50,000 cell instances and accepts one to
three shell lanes. Synthesis at the slow corner on the restricted cell list
(the flow's ``make synth``) gave these counts; the lane figures are from the
same synthesis of ``dmm_spass`` alone at one, two and three lanes.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (one lane)
     - Area (um2)
   * - ``u_accum``
     - 14,278
     - 1,971
   * - ``u_dir``
     - 8,608
     - 1,092
   * - ``u_spass`` (one lane)
     - 7,914
     - 1,028
   * - ``u_fnorm``
     - 6,928
     - 997
   * - ``u_intake``
     - 3,336
     - 488
   * - ``u_leaf``
     - 2,171
     - 323
   * - ``u_result``
     - 930
     - 134
   * - ``u_vstore_a``, ``_b``, ``_c`` (read-data registers)
     - 783
     - 131
   * - ``u_seq``
     - 720
     - 94
   * - ``u_tri_intake``
     - 709
     - 97
   * - ``u_cdc``, ``u_apb``
     - 555
     - 82
   * - top and reset copies
     - 595
     - 71
   * - Total
     - 47,527
     - 6,508

``dmm_spass`` alone takes 7,999 cells at one lane, 15,975 at two and 24,216 at
three, so the block takes about 47,500, 55,500 and 63,800 cells. One lane comes
nearest the planned 50,000, and its cluster period (1,192 cycles in the
workload run, against the goal of 1,150 x 1.05) meets the throughput goal, so
``SHELL_LANES`` is 1. The figures come from the synthesis of the RTL at the
commit that set the parameter, before scan and placement; after scan swap and
global placement the block holds 49,194 logic cells.

Input formats
-------------

Bit 127 of ``vtx_data`` and bit 63 of ``tri_data`` are first-beat bits. Every
cluster starts with a first beat on each stream. The first beats carry a 3-bit
cluster number, and a cluster is processed only when the numbers on the two
streams agree (see `Cluster matching`_).

Vertex header beat (first beat of a cluster on ``vtx_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - Grid origin x, FP32
   * - 63:32
     - Grid origin y, FP32
   * - 95:64
     - Grid origin z, FP32
   * - 103:96
     - Grid step exponent ``e``, signed: the step is 2^e
   * - 110:104
     - Vertex count minus one (1 to 128 vertices)
   * - 123:111
     - Reserved, ignored
   * - 126:124
     - Cluster number
   * - 127
     - First-beat bit, 1

Vertex beat (the ``count`` beats after the header, vertex index 0 first):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0, 63:32, 95:64
     - Position x, y, z, FP32
   * - 126:96
     - Reserved, ignored
   * - 127
     - First-beat bit, 0

Triangle beat (one beat per triangle, up to 256 per cluster):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0, 13:7, 20:14
     - Vertex indices i0, i1, i2
   * - 36:21
     - Shell bias ``b``, FP16, in grid steps
   * - 52:37
     - Shell scale ``s``, FP16, in grid steps
   * - 58:53
     - Leaf number (0 to 63)
   * - 61:59
     - Cluster number (read on the first beat only)
   * - 62
     - Last-beat bit: the last triangle of the cluster
   * - 63
     - First-beat bit: the first triangle of the cluster

The bias and scale are in grid steps, so that the front end, which knows the
step, scales them once per cluster and the block needs no conversion. A triangle
with the first-beat and last-beat bits both set is a cluster of one triangle.

Grid snap (intake)
------------------

Each FP32 coordinate ``c`` is placed on the cluster's grid as
``g = c / 2^e - O``, where ``O = origin / 2^e``. The origin must be a whole
number of steps. The intake computes it at the header as ``floor(origin / 2^e)``
per axis, held as a signed 32-bit integer, and sets the header error flag when
the origin is not a whole number of steps, is not finite, or does not fit. An
origin that is not a whole number of steps keeps the floor; an origin that is
not finite or does not fit is taken as ``O = 0``. Each axis is treated on its
own.

Each coordinate is stored as its lower grid corner ``G = floor(g)`` (21 bits,
unsigned) and an inexact bit ``X = (g != G)``. The exact position lies in
``[G, G + X]``, so the snap is outward. All of this is exact: ``floor(c / 2^e)``
is a shift of the FP32 significand with the shifted-out bits giving ``X``, and
subnormal inputs are taken at their value.

A coordinate is off the grid when ``G < 0``, when ``G + X > 2^21 - 1``, or when
``c`` is not finite. It is then clamped (to ``G = 0, X = 0`` below the grid or
for a NaN, to ``G = 2^21 - 1, X = 0`` above it), and the cluster's off-grid flag
is set.

Vertex-store word (replicas A, B and C hold the same word; address
``slot x 128 + index``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 20:0, 41:21, 62:42
     - ``G`` for x, y, z
   * - 63, 64, 65
     - ``X`` for x, y, z
   * - 66
     - Vertex clamped (off the grid)
   * - 127:67
     - Zero

Face normal (dmm_fnorm)
-----------------------

Positions enter in half steps, ``Q = 2G + X`` (22 bits), the centre of the
snapped interval. For a triangle (v0, v1, v2) the edge vectors are
``E1 = Q1 - Q0`` and ``E2 = Q2 - Q0`` (23-bit signed components).

Each edge vector is rounded to 12 significant bits as a block: with ``L`` the
bit length of the largest component magnitude, the shift is
``k = max(0, L - 12)`` and each component becomes
``m = sign(c) x floor((|c| + 2^(k-1)) / 2^k)`` for ``k > 0`` (round half away
from zero), or ``m = c`` for ``k = 0``. Magnitudes are at most 4096.

The cross product of the rounded vectors ``(m1, k1)`` and ``(m2, k2)`` is exact:
``N = m1 x m2``, with exponent ``K = k1 + k2``, and its value is ``N x 2^K``
in quarter steps squared. Each component is a difference of two products of
magnitudes up to 4096, so ``|N| <= 2^25``. Six products are formed, pipelined.

Conversion to the accumulator format: a component needs at most 27 bits signed.
If some component does not fit in 26 bits signed, every component is shifted
right by one place (arithmetic shift, that is floor) and the exponent is
``K + 1``. Otherwise the addend is normalized to the left: with ``B`` the bit
length of the largest component magnitude, every component is shifted left by
``z = max(0, min(K, 25 - B))`` places and the exponent is ``K - z``. The left shift is
exact. A zero addend gets exponent 0. Without it, a degenerate or nearly
collinear triangle, whose cross product is zero or tiny at a large exponent,
would force the vertex sum to that exponent and shift its small terms away.

Accumulator (dmm_accum)
-----------------------

Word format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 25:0, 51:26, 77:52
     - Mantissas ``Mx``, ``My``, ``Mz``, 26-bit two's complement
   * - 83:78
     - Shared exponent ``S`` (value = mantissa x 2^S)
   * - 91:84
     - Neighbourhood count, saturating at 255

The low macro of a bank holds bits 45:0, the high macro bits 91:46. A 128-bit
touched vector replaces clearing: it is cleared when a triangle pass starts,
and a word whose bit is clear reads as zero (mantissas, exponent and count).

Bank map
~~~~~~~~

Vertex ``i`` lives in bank ``i[1:0] ^ i[3:2] ^ i[5:4] ^ {0, i[6]}`` at word
``i[6:2]``. The map is one-to-one, and strips of 4, 8 or 16 vertices spread
over all four banks.

Add
~~~

An update adds ``(A, Sa)`` into ``(B, Sb)``: the result exponent is
``max(Sa, Sb)``, the operand with the smaller exponent is shifted right
(arithmetic, floor) by the difference (a shift of 26 or more leaves 0 or -1),
the three mantissas are added, and when any sum does not fit in 26 bits signed
all three are shifted right by one place (floor) and the exponent grows by one.
The count grows by one, saturating at 255; the first update that would take it
past 255 sets the cluster's count-saturated flag. The exponent cannot pass 63:
a conversion gives at most 23 and 768 additions at most 10 more.

Because the alignment rounds down, the result depends on the order of the adds.
Updates to one vertex are applied in triangle order, and the three updates of
one triangle in index order 0, 1, 2.

A triangle adds its addend into each of its three vertices. A triangle that
names one vertex twice adds into it twice.

Pipeline and hazards
~~~~~~~~~~~~~~~~~~~~

A triangle's addend enters an 8-entry slot buffer, and each of its three
updates enters the queue of its bank (three enqueue ports, 11 entries). The
face-normal pipeline stalls only when a queue or the slot buffer is full. A
slot is freed when its third update has been issued. An update reads its
slot's exponent when it is issued and the mantissas a cycle later, in its
operand stage. A freed slot is written again no sooner than the end of that
cycle.

Each bank has two add paths. The main path reads and writes the bank's
macros. The hot path holds one vertex of the bank, the hot vertex, in a sum
register of its own. The bank's queue holds 11 updates in arrival order and
closes up as they leave. In each cycle the hot path takes the oldest update
of the hot vertex and the main path the oldest update of any other vertex,
wherever they stand in the queue.

The main path runs read-modify-write: the read address is presented in cycle
k, the macro's read data is valid in cycle k+1, and in k+1 the operand is
selected, aligned and added, and the sum is registered. The registered sum is
written to both macros of the bank in cycle k+2. A read sampled at the edge of
a write returns the old word, so the operand is forwarded from the path's
previous sum (update k-1) or the one before (update k-2) when the word
matches, the newer first. The match flags are computed and registered a cycle
early. The loop from the sum register through select, align, add and
renormalize back to the sum register is one cycle, local to one bank, so
consecutive updates of one vertex never stall.

The hot path takes a vertex when the bank's queue holds 4 or more updates,
the main path's next update matches the main path's previous sum or the one
before, and the bank either has no hot vertex or its hot vertex's run is over.
A run is over once two triangles in a row have been taken without naming the
hot vertex, counted from the cycle after the last acquire. In that cycle the
update goes to the hot path, whose first operand is the sum that the main path
would have forwarded, and the main path takes no update from the queue, so the
bank takes one update in an acquire cycle. Later updates of the hot vertex add into the hot sum in
a one-cycle loop like the main path's. The hot sum goes back to the macros
through the main path, which adds zero to it, keeps its count and writes it.
This happens in the cycle in which the hot path takes another vertex, and in
any cycle in which neither path has an update while the hot sum is not yet
given back. The hot path gives up its vertex once its sum has been given back,
the slot buffer is empty and the bank's queue is empty; the main path's write
of the sum follows and holds the accumulator busy. A vertex is on one path at
a time and each path takes its updates in arrival order, so the updates of a
vertex are applied in triangle order.

A bank takes one update a cycle of its hot vertex and one of all its other
vertices together. The queue and the slot buffer absorb short runs above that
rate. A fan of 256 triangles around a vertex of any bank whose rim runs in
index order, 120 of the 126 rim steps below around vertex 0 and 122 around
vertex 3, 26 of the 36 pairs of fans in turn and the triangles (5, 6, r) are
taken at one a cycle after the fill, as strips are.
Orders that name the other vertices of one bank more than once a cycle for
longer than the queue absorbs stall (``make bench-fan``, at one and at two
lanes):

* Fans (0, r(j), r(j+1)) with r(j) = 1 + (mj mod 127) whose rim crosses one
  bank in long runs. Around vertex 0, steps 5, 10, 110, 112, 117 and 122 of
  the 126 take 261 to 265 cycles for 256 triangles; around vertex 3 (bank 3),
  steps 5, 10, 117 and 122 take 262 to 267.
* Two fans taken in turn around one rim, for 10 of the 36 rim steps that are
  coprime to 126, take 262 to 271 cycles. The hot path takes one pole, and the
  rim's runs through that pole's bank go to the main path.
* Two fans in turn whose poles lie in one bank take 290 cycles at rim step 17,
  since only one pole can be the hot vertex.
* A vertex that is hot and is then named by every second triangle stays hot,
  so another vertex of its bank named by every triangle shares the main path
  with the bank's other vertices. The design review's case of 240 such
  triangles took 369 cycles on the 12-entry queue of commit 472c077 (design
  review, row Q2).
* A run that names one vertex twice in every triangle.

The stalls of the fans and of the pairs of fans in turn stay within the
cluster period. Full clusters sent back to back in the slowest of those
orders, the fan of rim step 122 around vertex 0, that of step 10 around
vertex 3 and the pair of fans of rim step 5, take 1,202, 1,203 and 1,205
cycles a cluster at one lane and 819, 820 and 822 at two, against at most
1,207 and 840 (``make bench-fan`` on 0d47822's RTL).

The triangle pass ends when the triangle intake has sent its last triangle and
the slot buffer, every queue and both paths of every bank are empty and no
bank holds a hot vertex.

Direction (dmm_dir)
-------------------

The direction pass reads each vertex ``i < count`` in order, one a cycle, from
both macros of its bank, and computes three FP16 components of ``M / |M|``. The
exponent ``S`` does not enter. The steps are exact integer operations:

1. ``a = |M|`` per component (26-bit unsigned), with the signs kept. If all
   three are zero the vertex has a zero normal: the components are +0 and the
   zero-normal flag is set.
2. ``L`` is the index of the leading one of ``max(a)``. Each component is
   aligned and cut to 16 bits: ``b = floor(a x 2^(25 - L) / 2^10)``. The
   largest ``b`` lies in [2^15, 2^16].
3. ``P = bx^2 + by^2 + bz^2`` (at most 34 bits).
4. ``T = P`` when ``P < 2^32``, with ``j = 15``; otherwise ``T = floor(P / 4)``,
   with ``j = 16``. ``T`` lies in [2^30, 2^32) and stands for ``T / 2^30`` in
   [1, 4).
5. Table: ``n = floor(T / 2^24)`` (64 to 255) and
   ``Y0 = round(2^16 / sqrt((n + 0.5) / 64))`` (ties away from zero, 16 bits).
6. One Newton step: ``Q = floor(floor(T / 2^14) x Y0^2 / 2^32)``,
   ``D = 3 x 2^16 - Q``, ``Y1 = floor(Y0 x D / 2^17)``.
7. Each component: ``Z = b x Y1``, and its value is ``Z / 2^(16 + j)``. It is
   rounded to FP16 with round to nearest, ties to even, subnormals included.
   ``Y1`` is at most about 1.3e-5 above the exact reciprocal square root, so
   no component rounds above 1.0 and no clamp is needed. The sign is the mantissa's sign; a zero
   component is +0.

Packed direction, written to both macros of the vertex's bank after the pass:
bit 45 is 1, bits 44:0 hold the three components as sign, 4-bit exponent and
10-bit fraction (x in 14:0, y in 29:15, z in 44:30). Every component is at most
1.0, so its FP16 exponent fits in 4 bits and the packing is lossless.

Direction precision
~~~~~~~~~~~~~~~~~~~

Direction error is measured against the exact reference: the sum of the exact
cross products of each vertex's triangles, formed from the FP32 input
positions, normalized in double precision. Error distance, mean error distance
and normalized error distance are as defined in "Error Analysis of Approximate
Array Multipliers", section "Accuracy Metrics": ED is the absolute difference of
one component, MED its mean, and NED the MED over the largest exact value, which
is 1 for a unit vector, so NED equals MED here.

Let ``S`` be the exact normal sum at a vertex, ``T`` the sum of its triangles'
exact normal lengths and ``r = |S| / T``. The bounds hold per component at every
vertex with ``r >= 1/2``, in a cluster in which no vertex is clamped, the header
is free of errors and every triangle either has its three vertices on one line
parallel to a grid axis (it then adds exactly zero) or has a height of at least
8,192 grid steps and a longest edge of at most 4 times its height. Because the
grid spans 2^21 steps, the height condition can hold only in a cluster whose
extent is at most 256 times its smallest triangle height. The MED is taken per
component over the vertices within these conditions of one case set in
``tests/cases``, as ``python3 model/gen_cases.py`` writes them. A vertex with a
zero normal whose reference is not zero counts with components of 0.

.. list-table::
   :header-rows: 1

   * - Metric
     - Bound
     - Derived
     - Measured by the model
   * - Worst-case ED, every vertex within the conditions
     - 2^-7 (7.8e-3)
     - 7.68e-3
     - 4.2e-4
   * - MED (= NED), per case set
     - 2^-10 (9.8e-4)
     - none
     - 1.5e-4 (``leafface`` set)

The measured figures cover the 3,631 vertices of the case sets that lie within
the conditions, printed by ``python3 scripts/direction_figures.py``. They leave
a factor of 18 to the worst-case bound and 6.6 to the MED bound. The precision
set has no cluster within the conditions.

The bench checks both bounds on every run over a wider set: every vertex of
each case set's clusters that are free of position errors and have edges of at
least 512 steps and heights of at least 256, whatever their shape and ratio.
Over that set the model gives a worst ED of 2.69e-3 and a largest MED of 2.8e-4
(precision set).

The worst-case bound is derived term by term below, with ``l`` the longest edge
and ``h`` the height of a triangle. A relative error ``e`` of every triangle's
normal gives the vertex sum an error of at most ``e T = e |S| / r``, and a sum
error of ``d |S|`` moves each component of the unit vector by at most
``d (1 + d^2)``. The two triangle terms are largest together at a height of
8,192 steps and a longest edge of 4 heights, so the figures are taken there,
with ``r = 1/2`` and second-order terms included
(``python3 scripts/direction_figures.py --derivation``).

.. list-table::
   :header-rows: 1

   * - Term
     - Reasoning
     - Bound
     - At the limit
   * - Grid snap
     - Every coordinate moves by at most half a step. The normal moves by each
       vertex's move crossed with its opposite edge, and the perimeter is at
       most ``2l + 2h``.
     - ``sqrt(3) (1/h + 1/l)`` of the normal
     - 2.64e-4
   * - Edge rounding
     - Every component of an edge moves by at most 2^-12 of the edge's largest
       component. Both edges start at the triangle's first vertex and are at
       most ``l`` long, and ``l^2`` is ``l/h`` times the normal's length.
     - ``2 sqrt(3) 2^-12 l/h`` of the normal
     - 3.38e-3
   * - Both, over ``r``
     -
     - ``e / r``
     - 7.30e-3
   * - Accumulator floors
     - The alignment and the renormalization lose less than one unit of the
       word's last exponent per component at each of up to 256 updates, and
       the conversion less than 2^-24 of each addend. That unit is at most
       2^-24 of the sum of the addends' lengths, ``(1 + e) T``.
     - ``sqrt(3) x 257 x 2^-24 (1 + e) T / |S|``
     - 5.3e-5
   * - Cut to 16 bits
     - The largest component is at least 2^15 after the cut.
     - ``sqrt(3) 2^-15``
     - 5.3e-5
   * - Reciprocal square root
     - Table and Newton step (steps 5 and 6), evaluated over every input.
     -
     - 3.7e-5
   * - FP16 rounding
     - Half a unit in the last place of a component of at most 1.
     - 2^-12
     - 2.44e-4
   * - Worst-case ED
     -
     -
     - 7.68e-3

The derivation leaves 1.7% to the worst-case bound. It gives no MED figure
below the worst case, so the MED bound holds for the case sets, where it is
measured. The mean of another set of meshes, or of one cluster, is bounded only
by the worst-case figure, and a single cluster within the conditions can have a
mean above 2^-10. ``python3 scripts/direction_figures.py --stored`` evaluates the
clusters kept in ``tests/cases/direction`` against the conditions, the bound and
the derivation at each cluster's own triangles.

Shell lanes (dmm_shell)
-----------------------

For each triangle and each of its vertices, with ``d`` the FP16 direction that
the block emitted for that vertex, ``G`` and ``X`` the snapped position, and
``h`` taken as ``b`` and as ``b + s`` (exact, not rounded), per axis:

* ``lo = G + floor(min(b x d, (b + s) x d))``
* ``hi = G + X + ceil(max(b x d, (b + s) x d))``

The products and the sum ``b + s`` are exact. The triangle's prism box is the
minimum of ``lo`` and the maximum of ``hi`` over its three vertices. Any value
below 0 is raised to 0 and sets the unbounded flag of that axis's low face; any
value above 2^21 - 1 is lowered to 2^21 - 1 and sets the flag of the high face.
A bias or scale that is not finite is taken as zero and sets the cluster's
displacement flag; the triangle intake replaces it with zero before it is
stored.

Every displaced point ``sum(w_i (p_i + h d_i))`` with barycentric weights
``w_i``, ``h`` in ``[b, b + s]`` and ``p_i`` the exact position, is a convex
combination of the six shell points, so it lies inside the prism box unless a
face was flagged, a vertex was clamped (off-grid flag) or the header was in
error. A flagged face always reads as the grid edge (0 or 2^21 - 1), so a
checker skips exactly the sides that sit on the grid edge of a flagged leaf.

Each lane takes one (triangle, vertex) pair a cycle, folds the three pairs of a
triangle into its box, and folds consecutive boxes of one leaf in a register. It
sends a box to ``dmm_leaf`` when the leaf changes and after its last triangle.
Lane ``k`` of ``n`` takes the contiguous run of triangles
``[k x ceil(t / n), (k + 1) x ceil(t / n))`` for a cluster of ``t`` triangles,
reads vertex-store replica ``k`` (A, B, C), and reads the low (lane 0) or high
(lane 1) accumulator macro of the vertex's bank. A third lane reads whichever
macro of the bank the other two leave free, and waits when both are busy with
that bank. The triangle store is single-port: lane ``k`` reads it in cycles
``k`` mod 3 of a three-cycle schedule. Triangles with an index error are skipped.

Leaf partials (dmm_leaf)
------------------------

The minimum macro holds the minimum corner (x in 20:0, y in 41:21, z in 62:42)
and, in bit 63, the leaf's unbounded flag. The maximum macro holds the maximum
corner in the same layout. A 64-bit leaf-valid vector is cleared by core reset
and by readout; a leaf whose bit is clear reads as the empty box (minimum
``2^21 - 1`` on every axis, maximum 0, flag 0), which is the identity of the
merge.

Boxes from the lanes are merged by read-modify-write, one a cycle, with the
same forwarding as the accumulator from the previous merge and the one before,
since a read sampled at the edge of the previous write returns the old word. The merge takes the minimum of the
minimum corners, the maximum of the maximum corners and the OR of the flags.

The readout sends the 64 leaves in order and clears each leaf-valid bit. The
shell pass of the next cluster does not start before the readout has cleared
every leaf.

Records on res_data
-------------------

The record type is in bits 127:126. Per cluster the block sends one direction
record per vertex (``count`` records, vertex index order), then 64 leaf records
(leaf order), then one end record.

Direction record (type 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0, 31:16, 47:32
     - Direction x, y, z, FP16
   * - 106:48
     - Zero
   * - 107
     - Zero-normal flag
   * - 115:108
     - Neighbourhood count
   * - 122:116
     - Vertex index
   * - 125:123
     - Cluster number

Leaf record (type 1, or type 2 when the leaf's unbounded flag is set):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 20:0, 41:21, 62:42
     - Minimum corner x, y, z
   * - 83:63, 104:84, 125:105
     - Maximum corner x, y, z

An empty leaf is sent as the empty box. The leaf number is the record's place
in the cluster.

End record (type 3):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 92:0
     - Zero
   * - 93
     - Displacement flag: a bias or scale was not finite
   * - 94
     - Framing flag: a vertex or triangle beat inside this cluster had its
       first-beat bit set
   * - 95
     - Triangle overflow: more than 256 triangles, the rest dropped
   * - 96
     - Count saturated: a neighbourhood count reached 255 and stopped
   * - 97
     - Index error: a triangle named a vertex at or above the count, and was
       skipped
   * - 98
     - Header error (see `Grid snap (intake)`_)
   * - 99
     - Off-grid: a vertex coordinate was clamped
   * - 105:100
     - Unbounded faces, bit 100 first: x low, x high, y low, y high, z low,
       z high
   * - 114:106
     - Triangle count (triangle beats taken, 1 to 256, skipped triangles
       included)
   * - 122:115
     - Vertex count (1 to 128)
   * - 125:123
     - Cluster number

Phases and sequencing
---------------------

``dmm_seq`` starts each phase when its memories are free:

* T(N) starts when slot N is loaded, the first triangle beat of N is at the
  triangle intake and the cluster numbers agree, S(N-1) has finished, and
  ``CONTROL.enable`` is 1.
* D(N) starts when T(N) has ended and end(N-1) has been sent.
* S(N) starts when D(N) has ended, L(N-1) has cleared every leaf, and V(N+1)
  is not part-way through.
* L(N) starts when S(N) has ended. At that point the slot's cluster number,
  counts and flags are copied into the end-record register, so that a later
  header in the same slot cannot change them.

The intake writes the vertex store only in the drain of T(N) after its last
position read, in D(N), and between clusters (no triangle or shell pass
running). Once V(N+1) has written its first vertex, S(N) waits for it to
finish. Matching and starts happen only while ``CONTROL.enable`` is 1. The two
slots are used in turn, and the older loaded slot is the one compared with the
triangle stream.

Cluster period
~~~~~~~~~~~~~~

For back-to-back clusters with the source and sink always ready, the period is
``T + max(D(N), V(N+1)) + S``, where T is the triangle count plus the pipeline
fill, D is the vertex count plus fill, V is the next cluster's vertex count
plus one, and S is ``3 x ceil(t / SHELL_LANES)`` plus fill. For full clusters at
``SHELL_LANES`` = 2 this is about 268 + 140 + 396 = 804 cycles; with one lane
about 1,188 and with three about 676. Two more rules bound small clusters: D(N)
starts no earlier than end(N-1) is sent, which is at least 65 records after
L(N-1) starts, and V(N+1) may start in the drain of T(N). A cluster of three
vertices and one triangle therefore takes about 100 cycles, set by the 68
records on the result port, not by the formula. The bench measures the period
of full clusters as ``cluster_cycles`` (interface specification, section
"Bench figures"). T holds for every triangle order that the banks take at
one triangle a cycle (section `Pipeline and hazards`_).

Cluster matching
~~~~~~~~~~~~~~~~

When a loaded vertex cluster with number ``nv`` meets a triangle cluster with
number ``nt`` and the two differ, the cluster that is behind is dropped whole:
with ``d = (nt - nv) mod 8``, a ``d`` of 1 to 4 drops the vertex cluster (its
slot is freed and the intake loads the next one), and a ``d`` of 5 to 7 drops
the triangle cluster (its beats are discarded through its last beat). Each drop
sets ``ERRORS.cluster_dropped``. After a core reset both streams resume on the
same cluster this way.

Stop on error (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software that finds an ``ERRORS`` bit set cannot tell which cluster raised it
once later clusters have run. Release 1.2 adds ``CONTROL.stop_on_error`` (bit
2, read-write, reset 0, cleared by the core reset). It is one register in
``dmm_seq`` beside ``control_enable``, at gate depth one and clocked in idle like
the other core-side registers that the crossing writes (see `Clocks, resets and
gating`_).

* The stop. With ``stop_on_error`` at 1, the edge that loads the end-record
  register of a cluster (the end of S(N), when its counts and flags are copied)
  with any flag set also clears ``control_enable``, from the same flag inputs:
  the active cluster's off-grid, header-error, framing, overflow and
  displacement flags, the triangle pass's index-error flag, the accumulator's
  count-saturated flag and the shell pass's unbounded faces. T(N+1) needs S(N)
  ended and ``enable`` at 1, so that edge is the last before T(N+1) may start:
  no cluster starts after the flagged one and none is in flight behind it.
  Holding T(N+1) until end(N) is sent was not chosen: it costs about 65 cycles
  a cluster (1,257 cycles against the goal of 1,150 x 1.05).
* The flagged cluster runs to its end: its leaf records and end record are sent,
  and ``ERRORS`` and ``CLUSTERS`` update when the end record is sent, as in
  release 1.1.
* No stop without an end record. A discarded beat between clusters and a
  cluster dropped by matching set their ``ERRORS`` bits and do not stop the
  block, so every stop belongs to the cluster that ``CLUSTERS`` counts last.
  ``ERRORS`` read at a stop may hold bits of such events since the last clear;
  the end record carries the cluster's own flags.
* A ``CONTROL`` write that the core applies at a stop edge: the stop wins for
  ``enable`` (it reads 0 after the edge), so a stop is never lost;
  ``stop_on_error`` takes the written value. The flush is judged on the written
  ``enable`` and on ``busy`` before the edge, as in release 1.1; ``busy`` is 1
  in S(N), so a flush written at a stop edge is ignored.
* Resume: wait for ``STATUS.busy`` = 0, read ``ERRORS`` and ``CLUSTERS``, clear
  ``ERRORS``, write ``CONTROL`` with ``enable`` = 1. A write of ``enable`` = 1
  applied after the stop edge is the resume.
* ``ID`` reads 0x444D4D02. ``STATUS``, the streams, the records and the cluster
  period are unchanged; with ``stop_on_error`` at 0 the block behaves as
  release 1.1.

Release 1.2 was made as a functional change on release 1.1's routed layout
(statement of work, section "Verification and sign-off"). Release 1.1's RTL,
model, bench, constraints and flow stayed as they were, and the change was a
patch applied to a copy of them. Release 1.3 holds the change in its RTL,
model and bench, taken from that patch unchanged, so the function and ``ID``
(0x444D4D02) are release 1.2's and no patch is applied. The stop-on-error
bench runs with the block's other benches. Release 1.2 stays buildable from
its commit, de92b41. The interface specification, section "Stop on error",
gives the register view and the behaviour of each release.

Memories and port schedule
--------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - T(N)
     - D(N)
     - S(N)
     - L(N-1)
   * - Vertex store replica 256x128 single port, two slots
     - 3
     - read v0 (A), v1 (B), v2 (C)
     - intake of N+1 writes all three
     - lane k reads replica k
     - -
   * - Triangle store 256x64 single port
     - 1
     - one write a cycle
     - idle
     - lanes read in turn
     - -
   * - Accumulator 32x46 1R1W
     - 8
     - read-modify-write
     - read sum, write packed direction
     - lane direction reads
     - -
   * - Leaf partials 64x64 1R1W
     - 2
     - -
     - -
     - merge
     - readout and clear

The directions are kept in the accumulator words and not in the vertex store,
because the three single-port replicas have no port-cycles to spare for the
direction writes: at two lanes they have 2,400 port-cycles per cluster, and
intake, the triangle pass and the shell pass already need 1,920 of them, with
the direction pass's 384 more leaving the intake no window. Vertex-store read
data is registered at each replica's pins (read latency two cycles), and the
register drives every consumer.

Clocks, resets and gating
-------------------------

``clk`` runs the core, at 1.000 ns in the 1 GHz bin and at 1.111 ns in the
900 MHz bin (section `Bins`_), and ``pclk`` (10 ns) runs the APB slave. The
two are asynchronous. Register accesses cross by a toggle handshake with held data
(see the interface specification).

Each reset enters through a two-flop synchronizer in its own domain
(``dmm_rst_sync``), whose flops are plain scan flops, so that both the assertion
and the release of the reset reach the logic on a clock edge. The synchronizer
has no test bypass: the only test mode is scan shift, in which every flop takes
its scan input and the synchronous resets have no effect. The synchronized core reset goes first to the
stream-port handshake registers and, one edge later, through a registered copy
per unit to the units. On release the order is reversed. Every reset copy also
forces its unit's clock-gate enables open. Each reset is also synchronized into
the other domain, and both ends of the register crossing are held in reset
while either domain is.

Clock gating uses ``dmm_icg``, which wraps the kit's LVT ICG cell. Gates sit
at two levels (release 1.1; release 1.0 had one).

* Unit gates. Each unit has one gate on the trunk: intake, triangle intake,
  face normal, accumulator logic, direction, the shell lane, leaf and result
  (``u_unit_gate_fnorm``, ``u_unit_gate_accum``, ``u_unit_gate_dir``,
  ``u_unit_gate_spass``, ``u_unit_gate_leaf`` at the top; ``u_unit_gate``
  inside ``dmm_intake``, ``dmm_tri_intake`` and ``dmm_result``, below their
  port registers). The sequencer owns the enables: each is one register,
  ``unit_enable_<unit>``, that drives only gate enables.
* Bank gates. Every register bank in a unit sits behind one gate whose enable
  is the bank's own activity (a stage valid, a beat taken, a queue write) or the
  unit's reset, below its unit's gate (gate depth two).

A unit-gate enable is set from the cycle before the unit's first gated edge is
needed until the unit has drained, and while the unit's reset copy is asserted.
Its register takes the reset copies' own input (the synchronized core reset),
so the enable and the reset copy rise at the same edge and every flop sees its
reset on the same edge as in release 1.0. The terms of each enable:

====================  ===========================================================
unit                  enable register's input, besides the core reset
====================  ===========================================================
intake                beat taken at ``vtx``; flush request; skid buffer not empty,
                      any pipeline valid, header pending or reported, load done
triangle intake       beat taken at ``tri``; flush request; triangle-pass start or
                      header drop decided; skid buffer not empty; pass end; stray
                      beat
face normal           triangle offered by the triangle intake; not empty
accumulator           triangle-pass start decided; update offered by the face
                      normal; not empty (slots, queues, bank pipelines)
direction             next phase state is D
shell lane            next phase state is S
leaf                  next phase state is S, the wait for L, or L
result                next phase state is D or L; end record valid next; a
                      direction, leaf or end record offered; port or spare
                      register full; end record sent
====================  ===========================================================

A stream-fed unit wakes from the valid it is offered. For the two port streams
the enable register takes the port's valid with its transfer condition, so it
is set at the edge that captures the beat into the skid buffer, and the unit
takes the beat from the skid buffer at the next edge, as in release 1.0; the
port waveform is unchanged. A gated unit offers ``ready`` to the registers
before it only while its enable register is set (the skid buffer's head, the
face normal's triangle input, the accumulator's update input, the leaf's box
input, the result's three sources), so no beat is handed to a sleeping unit
after a reset or a pause. A record or update offered to a sleeping unit inside
the core waits one cycle.

Depth one, on the trunk, and clocked in idle as in release 1.0: the sequencer
with its own gates, the synchronizers, the reset copies, the unit-gate enable
registers, the crossing's core end with its own gates and the core-side
registers it writes (so an APB access in idle completes, and a reset of either
domain in idle clears both ends), the stream port registers with their shared
transfer-enabled gates (so the port registers keep one clock arrival), and the
memory-group gates (triangle store, accumulator macros, leaf macros), which
follow the sequencer's owner flags. The vertex-store replicas have gates of
their own in ``dmm_sram_256x128``: the macro's clock is enabled by its own
access (a write of the intake or a read of a consumer at that edge), and
``read_pending`` by an access or a pending read, so no macro is clocked in idle.

``test_mode`` opens every gate through the ICG's test-enable pin. The enable
registers are scan flops like any other, so in shift their input is scan data
and no gate follows it.

In idle only the sequencer, the synchronizers, the reset copies, the unit-gate
enable registers and the APB register file are clocked; the trunk runs up to
the unit gates and the depth-one gates, which are closed.

Idle power by tree level
~~~~~~~~~~~~~~~~~~~~~~~~

The idle budget of release 1.1 is derived from release 1.0's power by level of
the clock trees. The figures come from ``make power-levels`` on route 6 (the
layout of commit 4984104, final DEF sha256 b44fc624ffc3), run at commit
82dcab5. It reads what ``make check-power`` reads: the routed netlist, the
views' extracted wires, the typical corner and the two dumps of the workload
run (full load 4,369 to 16,288 ns, idle 16,890 to 21,334 ns).

``scripts/power_levels.tcl`` traces each clock from its port through buffers
and inverters. A trace stops at a clock gate, which starts a trace one gate
deeper, and at a flop or macro clock pin. The trunk is every buffer with its
output net between the port and the gates and depth-one sinks. A gate's own
row is its internal power, and its output net counts below the gates. The
clock-pin power of a flop is its internal power with every other pin held
still at its own duty, so that only the clock pin's energy tables count. The
rest of a flop's internal power and its output net are logic. Leakage of
every standard cell is one row. The rows add up to the power check's totals
(1.0553 and 8.0205 mW, within the report's 1 uW), and the traced trees, leakage
included, equal the analysis's clock group (0.7923 and 1.8282 mW).

.. list-table:: Release 1.0 standard-cell power by tree level (typical corner)
   :header-rows: 1

   * - Level
     - Cells
     - Idle (mW)
     - Idle (%)
     - Full load (mW)
     - Full load (%)
   * - ``clk`` root and trunk
     - 86 buffers
     - 0.714
     - 67.7
     - 0.714
     - 8.9
   * - Memory group gates and macro copies
     - 11
     - 0.011
     - 1.1
     - 0.048
     - 0.6
   * - Port-register transfer gates
     - 3
     - 0.002
     - 0.2
     - 0.004
     - 0.05
   * - Sequencer and crossing gates
     - 6
     - 0.004
     - 0.4
     - 0.004
     - 0.05
   * - Bank and stage gates
     - 96
     - 0.053
     - 5.0
     - 0.110
     - 1.4
   * - Below the gates (gate output nets, buffers)
     - 457 buffers
     - 0.000
     - 0.03
     - 0.941
     - 11.7
   * - Flop clock pins below the gates
     - 7,438 flops
     - 0.001
     - 0.05
     - 1.337
     - 16.7
   * - Depth-one flops' clock pins
     - 95 flops
     - 0.107
     - 10.1
     - 0.106
     - 1.3
   * - ``pclk`` tree (trunk, 3 gates, 108 gated and 17 depth-one flops)
     - 19 cells, 125 flops
     - 0.007
     - 0.7
     - 0.007
     - 0.1
   * - Logic
     - 
     - 0.009
     - 0.8
     - 4.649
     - 58.0
   * - Leakage
     - 
     - 0.148
     - 14.0
     - 0.102
     - 1.3
   * - Standard cells
     - 
     - 1.055
     - 100
     - 8.021
     - 100

The trunk switches on every edge in both windows, so it alone is 67.7% of the
idle power. Its 86 buffers sit at five levels under the port (0.016, 0.133,
0.377, 0.127 and 0.061 mW from the root down). Of them, 36 reach only bank and
stage gates (0.261 mW), and 50 reach a depth-one sink or another gate (0.453
mW), among them the three buffers that clock the vertex-store replicas (0.045
mW). The output nets of these 50 carry 0.123 mW of switching in proportion to
the bank and stage gates and branches among their loads. The 95 depth-one
flops are the sequencer (72 flops, 0.081 mW), the reset copies (10, 0.011 mW),
the crossing's core end (8, 0.009 mW), the core reset synchronizer (2, 0.002
mW) and the ``read_pending`` flop of each replica wrapper (3, 0.003 mW). On
``pclk`` the APB slave (7), the crossing's APB end (8) and the reset
synchronizer (2) are at depth one. Leakage reads higher in idle than at full
load because the Liberty leakage depends on the state in which the nets rest.

The macros carry Liberty power that the standard-cell figures leave out. In
the idle window the three replicas, hung on the trunk through buffers, take
2.550 mW each, and the eleven gated macros 0.129 mW each, their leakage: 9.072
mW in all (56.603 mW at full load).

Idle budget of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 must hold idle standard-cell power to 9% of full load, 0.72 mW of
release 1.0's 8.021 mW. In idle it keeps switching the trunk up to the eight
unit gates and the depth-one gates and flops, the clock pins of the gates on
it, the depth-one flops, the ``pclk`` tree and leakage. Each item is estimated
from the table above.

* Trunk. The 36 buffers that reach only bank and stage gates leave the trunk
  (-0.261 mW), because those gates move below their unit's gate. The three
  replica buffers become replica gates (-0.045 mW), whose output nets switch
  only on accesses. The 50 buffers that stay lose the bank and stage loads
  from their nets. Half of the 0.123 mW in proportion to those loads is
  taken (-0.061 mW), since the wires to the loads that stay keep most of
  their length. Each unit gate takes a branch of the mean power of the
  removed buffers (8 x 0.0073 = +0.058 mW). The estimate is 0.405 mW, within
  0.344 mW (the whole 0.123 mW saved) and 0.466 mW (none saved).
* Gates clocked in idle, at gate depth one: 8 unit gates and 3 replica macro
  gates at 1.0 uW each (the memory group gates' figure), 3 replica pending
  gates at 0.6 uW, and the 11 memory group gates, 3 port gates and 6
  sequencer and crossing gates as measured: 0.030 mW. The bank and stage
  gates at depth two get no clock edge in idle (0.053 mW in 1.0).
* Below the gates and gated flop clock pins: 0.001 mW, as in 1.0, since
  every gate is closed.
* Depth-one flops: 1.0's 0.107 mW less the three ``read_pending`` flops,
  which move behind the pending gates (-0.003 mW), and with the eight new
  unit-enable registers of the sequencer at 1.13 uW each (+0.009 mW): 0.113
  mW.
* ``pclk`` tree: 0.007 mW, unchanged.
* Logic: 0.010 mW, 1.0's 0.009 mW and the unit-enable logic.
* Leakage: 1.0's 0.148 mW less the hold cells removed (3,904 cells leak
  0.0066 mW, and at most 1,000 remain: -0.005 mW): 0.143 mW. The threshold
  swap is not counted.

.. list-table:: Idle budget of release 1.1 (typical corner)
   :header-rows: 1

   * - Item
     - Release 1.0 (mW)
     - Release 1.1 estimate (mW)
     - Budget (mW)
   * - ``clk`` trunk to the unit gates and depth-one sinks
     - 0.714
     - 0.405
     - 0.410
   * - Gates at gate depth one (34 on ``clk``)
     - 0.070 (116 gates)
     - 0.030
     - 0.030
   * - Below the gates and gated flop clock pins
     - 0.001
     - 0.001
     - 0.002
   * - Depth-one flops' clock pins (100 flops)
     - 0.107
     - 0.113
     - 0.115
   * - ``pclk`` tree
     - 0.007
     - 0.007
     - 0.008
   * - Logic
     - 0.009
     - 0.010
     - 0.012
   * - Leakage
     - 0.148
     - 0.143
     - 0.143
   * - Idle standard cells
     - 1.055 (13.2%)
     - 0.709 (8.8%)
     - 0.720 (9.0%)

The margin is small, and the trunk carries nearly all of the uncertainty.
The ratio is taken against release 1.1's own full load, which the trunk cut
also lowers: with the moved branches switching only while their unit runs,
full load is estimated at about 7.9 mW, against which 9% is about 0.71 mW and
the estimate of 0.709 mW just holds. If the tree does not lighten the nets
that stay, idle power reaches about 0.77 mW (9.6%). Two steps then remain:
the threshold swap on the leakage (14% of idle power in 1.0), and a gate for
the sequencer registers that hold their value in idle (the 72 sequencer flops
take 0.081 mW). ``make power-levels`` on the first routed layout of release
1.1 checks each row against this budget. With the replica gates, the idle
macro power falls from 9.072 mW to about 1.81 mW (14 x 0.129 mW of leakage).
``make check-idle-clocks`` reports the three replicas clocked in the idle
window of route 6 and fails on them with ``IDLE_MACROS=must-idle``, which
release 1.1 uses.

Scan
----

Flops are swapped to the kit's scan flops after the floorplan and stitched by
location after global placement. Chains 0 to 14 are on ``clk`` and chain 15 is
on ``pclk``. No chain ends on a synchronizer's first stage. In the ``shift``
mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns. The scan
ports stand in the RTL, with the outputs tied low until stitching.
After the clock tree the chains are stitched again along the tree's leaves,
each chain keeping its flops and both ends, so that a shift path seldom crosses
between leaves and needs fewer hold cells.

Floorplan and clock tree
------------------------

The core is a 3:2 rectangle of 202.50 x 135.00 um (500 rows of 0.27 um, 3,750
sites of 0.054 um), sized for 54% utilization of the placed netlist with scan
flops, taps and macros (section `Area budget`_). The vertex and
triangle streams enter on the west edge and the results leave on the east,
with APB, clocks, resets and test on the south, as the data flows: the three
vertex-store replicas stand side by side in the west half beside the intake and
the face-normal logic, the accumulator macros form two facing columns around
the accumulator logic at the centre, spread so that no 50 um bump cell carries
more than 3.1 mW of macro power, the triangle store sits between the triangle
intake and the lane with its pins west toward the triangle intake that writes
it, and the leaf macros stand by the result stage near the east edge. Every macro's pins face its logic. Every switching port has a buffer
beside its pin.

``make unit-picture`` draws the placement of the final DEF by unit
(``runs/placement_units.png``). Each unit's standard cells have one colour, the
unit being the first level of the instance name. Clock-tree cells, hold cells,
port buffers and spare cells are drawn apart, and so are the top level's own
cells with the repair cells, which carry no unit name. Fill and taps are left
out, and the 14 macros are outlined. The picture and the figures below are
those of release 2.0's layout in release 2.2, the layout of the mended RTL
with the triangle store's pins west (run ``layout_2_2_c``, final DEF sha256
061cfe01e8eb). ``make unit-picture`` drew them from that DEF in a tree at
commit fa69027, with its log in
``build/flow/final/placement_units.png.log``. The derivative's picture
(``make unit-picture DESIGN_FILE=designs/foulard_dmm_2l.json``, written to
``runs/placement_units_2l.png``) is shown in section "Two-lane derivative
(release 2.1)".

.. figure:: ../runs/placement_units.png
   :width: 100%

   Placement of release 2.0 by unit (run ``layout_2_2_c``). The soft
   blockage at the mouth of the replica channel is outlined in blue.

The units lie along the data flow from the stream inputs on the west edge to
the results on the east. Each span is the 10th to 90th percentile of the
class's cell centres, in die coordinates. The classes add up to the 53,566
standard cells of the final netlist, taps and fill aside. Counts of a class's
cells by region are taken from the component places of the same DEF.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - x (um)
     - y (um)
     - Against the data flow and the macros
   * - ``u_intake``
     - 3,248
     - 4 to 30
     - 22 to 70
     - At the ``vtx_*`` pins (west edge, y 15 to 41) and up the channel between
       replicas A and B, whose pin edges face it.
   * - ``u_tri_intake``
     - 689
     - 68 to 100
     - 7 to 32
     - About 610 cells in the south band at x 60 to 100, at the east end of
       the face-normal logic and about 60 um from the ``tri_*`` pins (west
       edge, y 2 to 14). About 60 more sit at the pin edge of the triangle
       store (x 150, y 30 to 45), which it writes.
   * - ``u_fnorm``
     - 6,461
     - 35 to 73
     - 9 to 40
     - Below replicas B and C, between the intake and the accumulator logic.
   * - ``u_accum``
     - 13,809
     - 82 to 120
     - 17 to 106
     - Between the two accumulator macro columns (x 87 to 94 and 126 to 132),
       whose pin edges face it, with 11,099 cells. Another 2,215 lie west of
       the low column and 495 east of the high one.
   * - ``u_dir``
     - 8,196
     - 107 to 148
     - 60 to 101
     - In the north half around bank 2 of the high column (y 73 to 90), with
       3,302 cells between the columns and 4,894 east of the high column.
   * - ``u_spass`` (the lane)
     - 7,574
     - 147 to 176
     - 45 to 90
     - East of the high accumulator column, north of the triangle store (x 150
       to 166, y 1 to 43) and south and west of the leaf macros. About 220
       cells lie in the channel at the store's pin edge (x 140 to 150) and
       about 350 east of the store.
   * - ``u_leaf``
     - 2,181
     - 173 to 188
     - 53 to 105
     - Against the pin edges of the two leaf macros (x 185 to 194, y 73 to
       130), mostly along their lower half and below them.
   * - ``u_result``
     - 1,081
     - 183 to 193
     - 28 to 52
     - At the ``res_*`` pins (east edge, y 2 to 66), below the leaf macros.
   * - ``u_seq``
     - 674
     - 82 to 177
     - 8 to 43
     - Spread over the south half, since it drives the gate enables of every
       unit.
   * - ``u_apb``, ``u_cdc``, reset synchronizers
     - 544
     - 118 to 141
     - 1 to 8
     - Along the south edge at the APB and clock pins (x 95 to 145).
   * - Memory wrappers
     - 1,241
     - 25 to 183
     - 40 to 119
     - The replicas' read-data banks in the channel between A and B (468
       cells) and beside C (131), and the other wrappers' cells at their
       macros.
   * - Clock tree and unit gates
     - 678
     - 29 to 177
     - 14 to 94
     - Among the registers that they clock.
   * - Hold cells
     - 1,133
     - 4 to 183
     - 7 to 101
     - Over the south three quarters of the core. By class, 539 of them are on
       port paths and 273 at macro inputs (``make hold-classes``).
   * - Port buffers
     - 394
     - 1 to 194
     - 1 to 47
     - Beside their pins on the west, south and east edges.
   * - Spare cells
     - 768
     - 28 to 177
     - 12 to 119
     - 48 groups of 16, in the places that section "Spare cells (release
       1.3)" gives them.
   * - Top level and repair
     - 4,895
     - 41 to 169
     - 19 to 97
     - Among the units whose paths they repair.

The largest empty rectangle of rows lies along the north edge of the
north-east quarter, at x 133.6 to 180.6 and y 119.1 to 129.6 um (47.0 x 10.5
um, 494 um2, 2.0% of the core). It holds no standard cell, taps and fill
aside, and it is neither a keep-out nor a halo. The only placement blockage is
the soft one at the mouth of the replica channel, and the 2 um halo of
``u_accmem_b3_hi`` ends at x 133.6, where the rectangle begins. Global
placement left the area empty (49.5 x 10.5 um in the placed DEF of the same
run, from ``flow/unit_picture.py`` run on that DEF, log
``build/flow/place/placement_units.png.log``), and no later stage filled it.
The standard cells take 43.7% of the row area after placement and 46.6% at
the end, while global placement packs them to its target density of 62%, so at
that density they need only about 71% of the rows. The placer leaves the rest
where no net pulls. No pin is on the north edge, the high accumulator macros
turn their pin edges away from the area, and the leaf logic gathers at the
lower half of the leaf macros' pin edge, toward the lane and the result stage.
The north-east quarter as a whole holds 46.6%, the core's figure. The
north-west quarter, mostly replicas, holds 29.9% of its rows. The next largest
empty rectangle, 11.0 x 31.0 um (341 um2), lies along the south edge east of
the triangle store, at x 168.6 to 179.6 um, where no pin edge faces since the
store's pins face west. The others are less than half the largest: 12.5 x
18.5 um at the north end of the replica channel and 14.5 x 15.5 um at the
south-west corner below the intake.

The README's picture of the routed layout (``runs/layout.png``) is drawn by
``make layout-picture`` from the final DEF, 400 pixels wide. It shows the
macros as dark blue blocks, the cell rows in a light fill, the signal wiring of
M4 to M7 in orange, green, blue and magenta, and the spare groups in red. The
supply straps are left out, since the M8 and M9 straps (2.0 um for each rail at
an 8 um pitch) cover half of the die on each layer. A wire is a tenth of a
pixel wide or less, so each wiring layer is drawn with four times its coverage
of a pixel, up to 0.8, and the rows show through it. The present picture is
that of release 2.0's layout in release 2.2 (run ``layout_2_2_c``, final DEF
sha256 061cfe01e8eb), committed at fa69027 with its log in
``build/flow/final/layout.png.log``. With ``DESIGN_FILE`` set to
``designs/foulard_dmm_2l.json`` the target draws the derivative's final DEF
into ``runs/layout_2l.png``, now that of run ``layout_2l_2_2`` (final DEF
1338f97790b6).

The power grid runs from the M1 rails through straps on M2 to M9; M8 and M9
carry only supply. Sign-off feeds each rail at the pads of a 50 um bump grid on
M9, the two rails' bumps 25 um apart, each bump feeding every M9 strap under
its 16 um pad.

``clk`` enters at the south pin and drives a buffered trunk (a BUFx12 root,
BUFx8 and BUFx4 below it), with clock wires estimated on M5. The 24 macro clock
pins are taken off before the tree is built and hung on it afterwards, each
through a cell beside the macro (a buffer for the ungated replicas, a copy of
its group's clock gate for the gated macros) joined to the tree net that clocks
the macro about 50 ps ahead of the mean register arrival. The early macro clock
gives the macros' read data to the accumulator loop sooner and covers most of
the macros' 50 ps input hold, so that few hold cells sit at the macro inputs.
The routed figures are in ``runs/clock_tree.rst``.

The project's clock check (``make check-clocks``) holds the tree to these
budgets at SS and FF: skew over the registers at most 10% of the period (100
ps at 1.000 ns), insertion delay at most 40% (400 ps), every macro clock pin within the
skew budget of the registers' mean, and every register on a port path within
30 ps of the mean arrival of the port registers, inside sign-off's window of 5%
of the period.

Spare cells (release 1.3)
-------------------------

Release 1.2's change had to be made in every layer, because release 1.1's
layout holds no spare cells. Release 1.3 is the next base. It has release
1.2's function in its RTL, and the flow places 48 groups of spare cells in it,
so that the next functional change can be made in the metal layers alone.
Function, ports, pins, outline, macros and their places, clocks, constraints
and limits are those of release 1.2.

Group
~~~~~

A group is 16 LVT cells in one run of 119 sites in one row (6.426 x 0.27 um,
1.735 um2), in the order of the table from west to east. Every master is
LVT (``NAME_ASAP7_75t_L``) and on the restricted cell list: none is below
x1, none is an AND-OR or OR-AND cell with a three-input stack, and the flop
is not SLVT.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Sites
     - Use in a change
   * - ``tielo_1``
     - TIELOx1
     - 3
     - Drives the group's tie net, which holds every input of the group at 0.
   * - ``tiehi_1``
     - TIEHIx1
     - 3
     - A constant 1 for a change that needs one.
   * - ``inv2_1``, ``inv2_2``
     - INVx2
     - 4 each
     - The inverse of an enable, a select or a flag.
   * - ``buf4_1``
     - BUFx4
     - 7
     - A new net with a long wire or many loads, or delay on a hold path.
   * - ``nand2_1``, ``nand2_2``
     - NAND2x1
     - 6 each
     - Two-input terms. NAND or NOR gates alone can build a function that
       has no cell of its own, so the group holds two of each.
   * - ``nor2_1``, ``nor2_2``
     - NOR2x1
     - 6 each
     - As the NAND gates.
   * - ``and2_1``
     - AND2x2
     - 6
     - An enable term in one cell.
   * - ``or2_1``
     - OR2x2
     - 6
     - One more term into a flag, a condition or a read-data bit.
   * - ``xor2_1``
     - XOR2x1
     - 12
     - A compare or a toggle.
   * - ``aoi21_1``
     - AOI21x1
     - 8
     - An AND term ORed with a third input, inverted, in one cell (a load
       with a clear, for example).
   * - ``oai21_1``
     - OAI21x1
     - 8
     - An OR term ANDed with a third input, inverted, in one cell.
   * - ``ao22_1``
     - AO22x1
     - 9
     - A two-way select of a read-data or next-state bit.
   * - ``sdfh_1``
     - SDFHx1
     - 25
     - A new register. It is the design's scan flop, so it can be stitched
       into a chain like every other flop.

A small change in control logic adds an enable or select term, an inversion, a
set or clear condition, a select of two values, or one register bit. The
group holds one cell for each of these needs and two of the plain two-input
gates, which serve any function that has no cell of its own. Wider gates are
left out, since a change can build them from two cells, and each cell added
to a group is added 48 times.

Ties
~~~~

Each group has one tie net, ``spare_<group>_tie_low``, driven by the output
``L`` of its ``tielo_1``. It reaches every input of the group's gates and the
flop's ``D``, ``SE`` and ``SI``. The inputs are tied so that they rest at a
known level. A floating input can sit midway and draw current through both
halves of a gate. The output ``H`` of ``tiehi_1``, every gate output and the
flop's ``QN`` are left open, with no net. The flop's ``CLK`` is not tied (see
`Clock of the spare flop`_).

A change that uses a gate cuts the gate's inputs from the tie net and joins
them to its own nets. A change that needs a constant 1 takes it from the
output of ``tiehi_1``.

Count and placement
~~~~~~~~~~~~~~~~~~~

Every standard cell must lie within 20 um of a group's centre, so that the new
wires of a change stay short. A group's centre is the centre of its run. The
groups stand on a grid over the core, with more in the south band, where the
control logic lies.

* Main grid. The core of 200.88 x 133.92 um divides into 9 columns and 6 rows
  of squares of 22.32 um, so the grid covers the core exactly. Its points are
  the squares' centres, at ``x = 1.08 + 22.32 (C + 0.5)`` and
  ``y = 1.08 + 22.32 (R + 0.5)`` um, with column C = 0 to 8 from the west and
  row R = 0 to 5 from the south: 54 points.
* Points in macros. 10 points lie inside a macro or its 2 um halo and are
  left out: rows 2 to 5 of column 0 (replica A), rows 2 to 5 of column 2
  (replica C), and rows 0 and 2 of column 5 (the high accumulator macros).
  Six more move beside their macro: rows 2 to 5 of column 1, in replica B's
  halo, to x 26.9 um in the channel between replicas A and B, and rows 3 and 5
  of column 5 to x 120.7 um, west of the high accumulator macros.
* South band. The sequencer, the APB slave, the crossing and the reset logic
  lie in the south of the core between x 42 and 179 um, below y 57 um
  (section `Floorplan and clock tree`_). Functional changes fall mostly in
  control logic, so the band gets 8 groups of its own, on a lattice of 4
  columns and 2 rows over x 41.66 to 179.15 um and y 0 to 57.27 um (release
  1.3's band scaled with the south edge), at x 58.85, 93.22, 127.59 and
  161.96 um and y 14.32 and 42.96 um. Three of its points fall in a macro
  and move: b0_c2 to (119.0, 14.0) and b1_c2 to (120.7, 50.0), west of the
  first two high accumulator macros, and b0_c3 to (139.0, 13.75), in the
  channel west of the triangle store, whose pins face west.
* The band takes the place of 4 grid points, which lie close to its groups
  and would add little: r0_c2, r0_c4 and r0_c6 of the first row and r1_c7 of
  the second. That leaves 40 grid groups and 8 band groups, 48 in all.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Groups
     - 48 (40 on the grid, 8 in the band)
   * - Spare instances
     - 768, 1.5% of release 1.2's 51,118 standard cells
   * - Area
     - 83.3 um2, 1.1% of release 1.2's standard-cell area (7,513.1 um2)
   * - Utilization
     - about 0.31 points more on the same core (83.3 of 26,902 um2)

Each group goes to the legal run nearest its point: 119 free sites in one row,
with no tap and no other group on them, clear of every keep-out. The
keep-outs are:

* each macro with its 2 um halo,
* the strip in front of each macro's pin edge, 3 um beyond the halo (5 um from
  the macro's edge), over the macro's height and its halo,
* the soft placement blockage at the mouth of the replica channel,
* the first 5 um inside each core edge that holds block pins (west, east and
  south).

The 20 um follows from the grid. A point of the core lies at most half a
square's diagonal from the centre of its square, 21.42 x sqrt(2) / 2 = 15.1
um. The other 4.9 um is left for the shift of a group from its point to a
legal run, and for the cells beside a keep-out or a point that was left out.
The floorplan stage checks the rule at insertion on every placeable site (a
row site outside the macros and halos) and fails if a site lies more than 20
um from every group centre. ``make check-spares`` checks it on every standard
cell of a layout. On release 1.3's layout (``make signoff`` at commit
16abcc4) the farthest placeable site lies 18.34 um from a group centre and
the farthest standard cell 18.23 um. On release 2.2's layout (run
``layout_2_2_c``, with ``b0_c3`` west of the triangle store) the check finds
the farthest site 18.07 um from group ``r0_c8``, at (168.45, 1.22) um east
of the store, and the farthest standard cell 17.85 um.

The groups are placed by the floorplan stage after the macros, the taps and
the power grid, and before global placement, with status ``FIRM``, so the
placer places the logic round them.

Names
~~~~~

Names are stable from run to run, so that a patch can name the cells.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
     - Example
   * - Group on the main grid, row R from the south, column C from the west
     - ``r<R>_c<C>``
     - ``r2_c5``
   * - Group in the south band, lattice row R, column C
     - ``b<R>_c<C>``
     - ``b0_c3``
   * - Cell
     - ``spare_<group>_<cell>``, with the cell names of the table above
     - ``spare_r2_c5_nand2_1``, ``spare_b0_c3_sdfh_1``
   * - Tie net
     - ``spare_<group>_tie_low``
     - ``spare_r2_c5_tie_low``

No later step changes a spare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No step after insertion changes a spare cell or its tie: no repair, resizing,
buffer removal, tie duplication, threshold swap (the leakage swap included),
scan swap, scan stitching or hold step. The clock tree only drives the spare
flops' clock pins. ``dont_touch`` is set on every spare cell, the flop
included, and on each tie net. The tool notes warn that the tree builder
stops (ODB-0370) on a register so marked; that was checked against the tree
step first: ``make spare-probe`` marks the 48 spare flops of the first placed
database and runs the flow's tree step, which took them as sinks and ran
(runs/spares_1_3.rst, section "The spare flops and the tree builder"). A cell
so marked takes no new connection (ODB-0369), so the place stage lifts the
mark while it connects the flop's clock pin and sets it again. The scan
stitching, the leakage swap and the hold repair leave out every spare, the
flop included.

Every stage counts the spares (``flow/spare_check.tcl``, read by each stage)
and fails if the count of groups or cells, a master, a place or a tie
connection has changed since insertion.

Clock of the spare flop
~~~~~~~~~~~~~~~~~~~~~~~

The flop's ``CLK`` is a clock pin in the kit's Liberty. With ``CLK`` on the
tie net, the timer's setup check would report 48 unclocked registers in
every mode and corner, and sign-off's ``constrained`` check would fail, since
no ``[[allow]]`` kind covers an unclocked register.

Each spare flop's ``CLK`` is therefore connected, in the placement stage after
global placement and before the clock tree, to the nearest gated clock net
below a unit gate: a net that the output of a unit gate (an instance named
``*u_unit_gate*``) reaches through buffers and further gates. It is never the
trunk and never a net of the depth-one gates that stay clocked in idle. The
tree then takes the flop as one of its sinks. The spare flop is clocked only
while that unit runs, counts as a gated flop, and gets no clock edge in idle.
A change whose function runs with that unit keeps the flop's clock net, so the
tree's sinks do not change. Release 1.4 moves one flop's clock pin, since its
register must be clocked in idle (section `Clock of the used flop`_).

A flop clock pin clocked on every edge costs about 1.13 uW, the figure of
release 1.0's 95 depth-one flops (0.107 mW, section `Idle power by tree
level`_). The 48 spare clock pins cost at most about 54 uW at full load,
0.7% of release 1.2's full-load standard-cell power (7.681 mW), and nothing
in idle. The groups' leakage is about 0.83 uW at TT with every input at 0,
from the kit's LVT Liberty tables.

The project's checks and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The checks count the spares as the cells that they are.

.. list-table::
   :header-rows: 1

   * - Check
     - Spares
   * - Off-list instances (``make check-celllist-final``)
     - Counted. Every spare master is on the list.
   * - SLVT share (``make check-slvt``)
     - Counted among the standard cells, all as LVT.
   * - Flops behind clock gates (``make check-gating``)
     - The 48 spare flops count as gated, behind their unit gate.
   * - Idle clocks and idle power (``make check-idle-clocks``, ``make
       check-power``)
     - Counted. The spare flops get no clock edge in the idle window.
   * - Scan (``make check-scan`` and the chain trace of ``make
       check-floorplan``)
     - A spare flop whose ``D``, ``SE`` and ``SI`` are all still on a spare
       tie net is left out. Any other flop outside a chain fails, so a spare
       flop put to use must be stitched into a chain or the check fails.
       ``make test-check-scan`` plants a used spare flop left outside the
       chains.
   * - Spares (``flow/spare_check.tcl`` at every stage, ``make check-spares``
       on a layout)
     - 48 groups of 16 cells with their masters, places and tie connections
       unchanged since insertion, every standard cell within 20 um of a
       group's centre, and every spare flop on a gated clock net below a unit
       gate.

Sign-off judges the spares like any other cells. The block's configuration
lists them under ``[[allow]]``, by name pattern and with a reason, only where
one of sign-off's checks shows the need. None does: on the first placed
netlist with spares (``make spare-probe``) sign-off's ``structure``,
``equiv`` and ``rtl`` checks passed with no finding on the spares, whose
outputs have no net, and the project's proof (``make equivalence``) was
equal with its count of dropped candidate instances unchanged from
release 1.2's placed netlist, so the spares leave the proof before it counts.
``constrained`` needs a routed layout; it passed on the first routed layout
with spares and in the release run, since each spare flop is clocked. The
block's configuration has no ``[[allow]]`` entry for the spares
(runs/spares_1_3.rst, section "The first placed netlist with spares").

Metal-only mode of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage gains a metal-only mode for the next functional change. The
all-layer mode of release 1.2 cannot serve, because it copies the whole
changed cone into the layout. Synthesis maps that cone to kinds that the
groups do not hold (NAND3, AO21, OA22 and others), and the old cone cannot be
removed in a change of the metal layers. In metal-only mode:

* The patch is the logic difference only. Every gate whose function is
  unchanged is kept.
* The new logic is mapped with a do-not-use list that leaves only the groups'
  functions.
* Each new cell is mapped to the nearest unused spare of its function. Its
  inputs are cut from the tie net, and only the changed nets are routed.
* No cell is added, moved, resized or removed, and the fill stays, so that
  sign-off's ``[frozen]`` check with ``base_layers`` kept holds.
* Hold and antenna faults are fixed by wiring and spares alone (a spare
  buffer, a change of layer), never by a new cell.
* When a cell finds no spare of its function within the stage's distance
  limit, the stage fails and names the function.

Release 1.3 tried the mode on its own routed layout with a trial patch that
raised ``ID``'s low byte to 0x03 (one OR of the ``ID`` select into read-data
bit 0), judged by a trial configuration of sign-off with ``[frozen]`` keeping
``base_layers`` and proved against the trial's RTL. The trial was not a
release. It was retired with its patch, make target and configuration when
release 1.4 took ``ID`` 0x444D4D03 for a real change, and its record is
``runs/trial_1_3.rst``.

Stop record (release 1.4)
-------------------------

Release 1.4 adds ``ERRORS`` bit 9 ``stopped``, a record of a stop on error,
and raises ``ID`` to 0x444D4D03 (interface specification, section "Stop
record"). Release 1.3 (commit 16abcc4, final DEF sha256 4cb76060190b) was the
frozen design. Its RTL, model, benches, constraints, design file, synthesis
script, cell list and the flow's stage and block scripts stayed as they were,
so that make rebuilt its database byte for byte. The change was a patch in
``eco/`` that make applied to a copy of the sources, laid on release 1.3's
routed layout as a metal-only ECO: only wires and vias changed, and spare
cells were put to use.

Release 2.0 holds the change in its RTL, model and benches, as the patch
stated it. The patch, its copy, the ECO configuration and their make targets
are retired, and release 1.4 is built by ``make signoff`` in a checkout of
commit e16ff05. The rules below are release 1.4's. In release 2.0
``stopped`` is an ordinary register of ``u_seq``, synthesized and placed with
the rest, on the ungated trunk like ``errors``.

Logic
~~~~~

``stopped`` is one register in ``dmm_seq`` beside ``errors``, in the same
process on the ungated ``clk``.

* Next state: not core reset, and (``stop``, or (``stopped`` and not the
  clear)). ``stop`` is the term that clears ``control_enable`` (section `Stop
  on error (release 1.2)`_). The clear is the existing ``ERRORS`` write term
  with write-data bit 9. A stop therefore wins over a clear at the same edge.
* Read: ``stopped`` is ORed, under the ``ERRORS`` address select, into core
  read-data bit 9. ``CLUSTERS`` already uses that bit, so the crossing's held
  read-data register and the APB read-data register of bit 9 exist in release
  1.3's netlist and need no spare flop.
* ``ID``: the APB slave's constant rises to 0x444D4D03, one more term of the
  ``ID`` select into read-data bit 0.

A spare SDFHx1 has no reset pin and drives ``QN`` only. The core reset enters
its ``D`` as a synchronous clear, as it does for every other core register,
which is sound because ``clk`` runs while either reset is asserted (interface
specification, section "Resets"). With ``SE`` at 0 the flop stores ``D`` and
drives its inverse, so the generator maps the inverted next state into ``D``
or follows ``QN`` with a spare inverter. About five to eight spare gates and
one spare flop are expected, all from the south band's groups, where
``u_seq`` lies.

Clock of the used flop
~~~~~~~~~~~~~~~~~~~~~~

Every spare flop hangs on a gated net below a unit gate (section `Clock of the
spare flop`_), and every unit gate is closed in idle. ``stopped`` must clear
at a core reset and at an APB write in idle, like ``errors``. The used flop's
``CLK`` is therefore cut from its unit net and joined, by wiring alone, to the
ungated trunk net that clocks ``u_seq.errors`` and ``u_seq.control_enable``.
The net is named by these sinks because the integration notes count the trunk
as gate depth 0 and call the nets behind the sequencer's and the crossing's
own gates depth one, and those are closed in idle. Of the free spare flops the
one nearest that net is taken, so that the new clock wire stays short.

The flop is then clocked in idle like the registers beside it. That is one
more flop clocked in idle (at most 119), about 1.2 uW of clock-pin power, and
about 0.1 uW for each um of new clock wire at 0.7 V and 900 MHz (an
estimate). The moved sink changes two clock nets, the unit net that loses it
and the trunk net that gains it, and no clock cell. Whether sign-off's
``[frozen]`` ``clock_tree`` item reports it is found on the first ECO layout.
If it does, the ECO configuration's ``except`` names that one flop with its
reason and nothing else.

Scan chain of the used flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A used spare flop must be on a chain (section `The project's checks and
sign-off`_). The flop is stitched by wiring into the ``clk`` chain that holds
``control_enable``, at a hop between two trunk-clocked ``u_seq`` flops, as
release 1.2's flop was. ``SE`` joins the scan-enable net, ``SI`` takes the
hop's driver, and the flop's output drives the hop's receiver, through a spare
inverter where the polarity of ``QN`` needs one. The scan flush expects the
chain as traced. That chain grows by one flop, and the 16 chains stay.

The ``pclk`` chain (chain 15) is never used, although its ``u_apb`` and
crossing flops lie a few um away in the same band. A hop there would mix the
two clocks on one chain with no lockup latch. At FF ``pclk`` arrives at about
52 ps and ``clk`` at 130 to 154 ps, so the hop into the flop would be about
65 ps short of hold, more than the groups' buffers can mend. Shift hold on the
two new hops is fixed by wiring and spare buffers only.

Limits of the metal-only mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage runs in the mode of section `Metal-only mode of the ECO stage`_,
with these settings.

* Each new cell goes to the nearest free spare of its function within 40 um,
  measured Manhattan from the centroid of the pins that its nets reach. The
  nearest group lies within 20 um of every standard cell (about 28 um
  Manhattan), so 40 um reaches it and most of its neighbours.
* Only the changed nets are routed, with every other net held. Changed signal
  nets keep to M2 and M3 apart from the ways into pins, because new wires on
  M4 and above put line ends and vias beside the start's wiring that the DRC
  deck marks (run record "Release 1.2 ECO on the route 9 database"). The
  moved clock pin's branch is routed under the clock nets' own rule and
  layers.
* No cell is added, moved, resized or removed, and the fill stays.
* Setup and hold on the touched paths are fixed by wiring and spare buffers
  only. The touched paths must keep 20 ps of setup and 8 ps of hold at both
  corners (the hold margin to which the flow repairs the routed layout). A
  path short of hold gets spare BUFx4 buffers in front of its endpoint, and
  the stage runs again. The first repair round adds one buffer, which
  measures what a buffer gains on that path, and the next adds as many as
  that gain asks for, because each group holds one BUFx4. A setup miss, or a
  hold miss after three repair rounds, fails the stage.

The mode cannot serve a change that needs a function that no group holds, more
spares of one function than lie within 40 um, a new clock gate, a flop with a
reset or set pin, a new port, or timing that wiring and spare buffers cannot
mend. The stage fails and names the function when a cell finds no spare, and
such a change needs every layer again. The stage's planted faults (a function
that no group holds, a filler taken out, a moved wire, and a wrong or a
dropped gate in the patch, a register taken off its clock net) run outside
CI on release 2.0's database with a test patch under ``tests/cases/``, and
each must fail. The kit has no antenna rules, so
antennas on the new wires go unchecked. Sign-off's DRC deck samples windows,
which the new wires may miss, so sign-off's ``routing`` check judges every
changed wire by the LEF's rules.

Spares in the checks
~~~~~~~~~~~~~~~~~~~~

A used spare is one that the patch names, and every other spare is free. On
the ECO layout the checks tell them apart.

.. list-table::
   :header-rows: 1

   * - Check
     - Used spares
     - Free spares
   * - Off-list instances and SLVT share
     - Counted, all as LVT.
     - Counted, all as LVT.
   * - Flops behind clock gates (``make check-gating``)
     - The used flop is named and counted by its clock, on the trunk like
       ``errors``, so it is not gated.
     - Counted as gated, behind their unit gate.
   * - Idle clocks (``make check-idle-clocks``)
     - The used flop keeps its top-level spare name, so it is named among the
       flops that may be clocked in idle. Any other clocked flop outside the
       list fails.
     - No clock edge in the idle window.
   * - Idle and full-load power (``make check-power``)
     - Counted, with the new clock wire.
     - Counted.
   * - Scan (``make check-scan`` and the chain trace of ``make
       check-floorplan``)
     - The used flop must be on the chain that holds ``control_enable``.
     - Left out while ``D``, ``SE`` and ``SI`` are on a spare tie net.
   * - Spares (``make check-spares``)
     - Named with their places. Masters and places unchanged, inputs off
       the tie net, and the used flop's clock on the trunk net.
     - Unchanged since insertion and on their tie net, every free flop below
       a unit gate.

Sign-off
~~~~~~~~

The ECO had its own configuration (``signoff/foulard_dmm_eco.toml``, name
``foulard_dmm_eco``), retired in release 2.0. It included the block's locked
limits and read the patched copy and the ECO layout. Its ``[frozen]`` table
started from release 1.3's final DEF and kept ``ports``, ``pins``,
``pin_order``, ``outline``, ``placement``, ``clock_tree`` and
``base_layers``. Its goals were no cell added, removed, resized or moved, and
at most 40 nets rerouted. The committed views were release 1.4's, so its
``[[rebuilt]]`` items held them, and the block's configuration signed the
rebuilt release 1.3 layout off without them. The new logic was a few lines in
sign-off's mutant draw, which seldom lands in them, so the configuration
planted three faults of ``stopped`` (a stuck set, a stuck clear and a stuck
read term), each of which had to fail the bench.

1 GHz speed grade (release 2.0)
-------------------------------

Release 2.0 is a faster speed grade of the block. It has release 1.4's
function, registers, ports, pins, pin order and outline, and it is closed at
1.000 ns on ``clk`` at SS 0.63 V 100 C with the same OCV derates, the same
clock uncertainties (setup 30 ps, hold 10 ps) and hold at FF. ``pclk``, the
``shift`` mode and the port budgets are unchanged. The port budgets stay in
ns, because they are the neighbours' logic and wire delays and not shares of
the period. The block drops into the cluster floorplan where release 1.4
sits, and release 1.4 stays buildable from its commit, e16ff05.

Release 1.4's change is in the RTL, the model and the benches as its patch
stated it (section `Stop record (release 1.4)`_), and ``ID`` stays
0x444D4D03. ``ID`` tells a driver the register set, and the register set
does not change with the clock.

The measured figures of this section come from the final layout of run
``route_2_0_d`` (flow inputs of commit 355fb86; run record "Release 2.0:
timing at 1.000 ns"). "1 GHz sign-off" and "900 MHz sign-off" are the whole
sign-off runs of ``signoff/foulard_dmm_1ghz.toml`` and
``signoff/foulard_dmm.toml`` on that layout, whose figures stand in
``runs/signoff.csv``. The project checks ran on the same layout at
1.000 ns. Figures from earlier placements name their run, and figures that
no run measured are marked as estimates. Release 2.2's layout of this design
has its own figures in subsection `Layout of the mended RTL (release 2.2)`_.

Bins
~~~~

One layout serves two bins. Sign-off judges it at each period with a
configuration and a design file of its own.

.. list-table::
   :header-rows: 1

   * - Bin
     - ``clk`` period
     - Sign-off configuration (name)
     - Limits
     - Design file
     - ``CLK_PERIOD``
   * - 1 GHz
     - 1.000 ns
     - ``signoff/foulard_dmm_1ghz.toml`` (``foulard_dmm_1ghz``)
     - ``signoff/foulard_dmm_1ghz.limits.toml``
     - ``designs/foulard_dmm_1ghz.json``
     - 1000
   * - 900 MHz
     - 1.111 ns
     - ``signoff/foulard_dmm.toml`` (``foulard_dmm``)
     - ``signoff/foulard_dmm.limits.toml``
     - ``designs/foulard_dmm.json``
     - 1111

The two limits files differ only in the period of ``clk`` in ``func``.
Sign-off runs every bench with ``+period_ns`` of its design file's first
clock and runs the power workload at the period of the constraints, so a
configuration, its design file and its constraints must agree. Each
configuration therefore names its own design file and passes the same period
to the constraints as the mode variable ``CLK_PERIOD`` (ps), which
``constraints/functional.sdc`` reads for ``clk``. The flow builds the layout
at the period of ``DESIGN_FILE``, which is the 1 GHz design file unless it is
set. The committed views are those of the 1.000 ns layout, held by the
``[[rebuilt]]`` items of ``signoff/foulard_dmm_1ghz.toml``.

The cluster period is a count of ``clk`` cycles and does not change with the
bin. Its goal stays at 1.05 x 1,150 cycles for full clusters at one lane
(section `Cluster period`_), so a full cluster takes at most 1.21 us at
1.000 ns and at most 1.34 us at 1.111 ns. Release 1.4 takes 1,194 cycles,
1.33 us at 1.111 ns. Release 2.0 keeps release 1.4's pipeline and takes the
same 1,194 cycles on the workload in both sign-off runs (1.038 of the plan's
1,150), 1.194 us at 1.000 ns.

Timing plan
~~~~~~~~~~~

The worst path at 1.111 ns is the accumulator bank's read-modify-write: the
macro's read data (218 ps from the clock, with the 10% derate of the typical
macro view) through the alignment plan, the shifts and the three adds into
the sum register. The leaf merge's read path is the next loop through a
macro. The routed figures are the project's loop timing at 1.111 ns (run
record "Accumulator and leaf loops through the macros"). The figures at
1.000 ns are estimates, the same paths with the period 111 ps shorter. Every
macro figure rests on the typical-only SRAM model and is an estimate too.

.. list-table:: Loops through the macros at SS, slack in ps
   :header-rows: 1

   * - Path
     - Routed at 1.111 ns
     - At 1.000 ns (estimate)
   * - Accumulator, macro read data to the bank registers
     - +41.3 (1,060 ps of data)
     - about -70, so 90 short of the +20 ps target
   * - Leaf merge, macro read data to the ``u_leaf`` registers
     - +215.6
     - about +100
   * - Accumulator, bank registers to the macro write pins
     - +466.8
     - about +356
   * - Leaf merge, ``u_leaf`` registers to the macro write pins
     - +717.5
     - about +606

The grade is closed by implementation first, because that adds neither area
nor cycles:

#. SLVT on the paths that need it. At SS an SLVT cell is about 15% faster
   than the LVT cell of the same footprint (an estimate from the kit's
   Liberty tables). The restricted list holds no SLVT flop or clock gate, so
   the registers at both ends of each loop stay LVT.
#. Useful skew at the clock pins of the accumulator and leaf macros. An
   earlier macro clock brings the read data to the loop sooner, and the write
   side pays for it out of its slack, which is more than 450 ps at 1.111 ns.
   Hold at FF is checked on the registers that take the read data and at the
   macros' write pins after the move.
#. Placement of each bank's logic against its macro pins.
#. Sizing.

The RTL changes only when placed timing at 1.000 ns, with these in and with
scan flops, clock gates, OCV and uncertainty, still leaves a path more than
3% of the period (30 ps) short, and then only for that path, named by its
report. No function, record format, queue depth, bank map or unit port
changes, because the locked unit benches instantiate the units.

If the bank's read data is registered, an update is written four edges after
its head and is still in flight when a later update of the same word reads
it. Each bank then keeps three history values (the sum, the previous sum and
the one before, each with its word, base and carry), selected by age at the
head compare, and the leaf merge does the same (design review, row G3). A
directed bench under ``tests/`` drives one bank with updates of one word 0, 1,
2 and 3 slots apart, with bubbles between them and across queue stalls,
against the model. The cycles of an added stage come out of the margin that
the locked bench leaves: it holds each cluster of the alternating and torus
runs within 16 cycles of ``T + max(D(N), V(N+1)) + S`` and each torus cluster
within 1.05 x 1,150 cycles, and the stage may take no more than the smaller
margin that release 1.4's per-cluster figures of those runs show (row G5).

Setup at SS in ``func`` must be at least +20 ps at 1.000 ns.

The first placement at 1.000 ns (run ``place_2_0_a``, tree 8c61c32)
synthesized and placed release 1.4's RTL for 1.000 ns, with scan flops,
clock gates, OCV derates, 30 ps of setup uncertainty, ideal clocks and the
placer's own sizing and buffering kept. It left no path short:

.. list-table:: Worst path by unit at the first placement at 1.000 ns (run ``place_2_0_a``)
   :header-rows: 1

   * - Unit
     - Slack at SS (ps)
     - Endpoint
   * - ``u_fnorm``
     - +17.5
     - ``u_fnorm.product[74]``
   * - ``u_dir``
     - +23.0
     - ``u_dir.stage8_product[2][26]``
   * - ``u_spass``
     - +25.8
     - ``u_spass.g_lane[0].u_lane.context_outer[27]``
   * - ``u_accum``
     - +26.0
     - ``u_accum.g_bank[1].u_bank.sum_mantissa[72]``
   * - ``u_intake``
     - +61.4
     - ``u_intake.offset_value[68]``
   * - ``u_seq``
     - +101.5
     - ``u_seq.clusters[31]``
   * - ``u_leaf``
     - +178.7
     - ``u_leaf.write_max[47]``

The RTL therefore keeps release 1.4's pipeline. The bank read is not
registered, the history values and their directed bench are not built, and
no cycle is added (design review, rows G3 and G5). The estimate of about
-70 ps on the accumulator's read path took release 1.3's routed path with the
period 111 ps shorter, while a netlist synthesized and repaired for 1.000 ns
makes the path itself faster (row G6).

The release flow takes its timing at the tree stage (section `Area
budget`_ gives the reason). Its placement reads -157.8 ps with ideal clocks,
and the tree stage's repair, by sizing and SLVT, brings setup to +32.7 ps in
the flow's own timing. The flow's macro clock advance of 50 ps is kept: the
macro clock pins arrive 31.8 to 58.6 ps ahead of the registers' mean at SS
(``make integration-figures``). No further useful skew was needed.

.. list-table:: Worst setup at SS and hold at FF (sign-off runs)
   :header-rows: 1

   * - Figure
     - 1 GHz sign-off (1.000 ns)
     - 900 MHz sign-off (1.111 ns)
     - Target
   * - Setup, SS, ``func``
     - +40.3 ps at ``u_intake.grid_offset[77]``
     - +151.3 ps at the same end
     - at least +20 ps at 1.000 ns
   * - Accumulator read path, SS
     - +44.6 ps at ``u_accum.g_bank[3].u_bank.sum_mantissa[60]``
     - 
     - 
   * - Hold, FF, ``func`` and ``shift``
     - +6.4 ps, a scan hop into ``u_intake.unpack_address[2]``
     - +6.4 ps, the same hop
     - at least +5 ps

Area budget
~~~~~~~~~~~

The outline is a 3:2 core at 54% starting utilization of the placed netlist,
without the spare cells. A 3:2 core is 2k rows of 0.27 um by 15k sites of
0.054 um. Release 2.4's accumulator, with its hot paths and 11-entry bank
queues, places 8,638.9 um2 of standard cells without the spares (on k = 250)
beside 6,201.0 um2 of macros, so the core takes 14,839.9 / 0.54 = 27,481 um2,
and k = 250 gives 500 rows by 3,750 sites: a core of 202.50 x 135.00 um
(27,337.5 um2, 54.3%) and a die of 204.66 x 137.16 um (28,071 um2), inside the
die-area goal of 28,200 um2 in both limits files. The next smaller 3:2 core,
k = 249, starts at 54.7%. The pins keep release 1.4's sides and
order, their rows spread over each edge in proportion to its length. The
macros keep their places from the west and south edges, so the core's growth
widens the region east of the triangle store. The 48 spare groups are placed
by the floorplan and stay unchanged through the final stage.

The floorplan check holds starting utilization, without the spare cells, to
54% within 1 point. Release 1.4 starts at 54.8% of the 24,776 um2 core, so
the grade has about 0.2 points, about 50 um2, to spend. A threshold swap keeps
the footprint and costs nothing. Synthesis is set so that the placed netlist
stays inside the window, and timing is then taken after placement by
sizing, SLVT and skew. A flop added to the RTL is paid for by area recovery on logic
with slack before the clock tree. A registered bank read alone is 4 x 92 =
368 flops, about 134 um2 or 0.54 points (an estimate), more than the budget.

The first placement at 1.000 ns (run ``place_2_0_a``) took 55.2% without
the spare cells and failed the floorplan check. Synthesis for 1.000 ns builds
larger logic, and the timing-driven placer keeps its own sizing and
buffering. Two more placements separated the two settings:

.. list-table:: Starting utilization by flow setting (run record "Release 2.0: timing at 1.000 ns")
   :header-rows: 1

   * - Run
     - Synthesis period
     - Placer's repair
     - Placed cells (um2)
     - Utilization without spares
   * - ``place_2_0_a``
     - 1.000 ns
     - kept
     - 7,547.0
     - 55.2% (FAIL)
   * - ``place_2_0_b``
     - 1.111 ns
     - kept
     - 7,546.8
     - 55.2% (FAIL)
   * - ``place_2_0_c``
     - 1.000 ns
     - not kept
     - 7,506.9
     - 54.9% (PASS)
   * - ``route_2_0_d``
     - 1.111 ns
     - not kept
     - 7,415.7
     - 54.6% (PASS)

The placer repairs toward the clock whatever synthesis gives it, so the
synthesis period alone changed nothing. The flow therefore synthesizes at the
900 MHz bin's period (``SYNTH_CLK_PERIOD`` in the Makefile), keeps none of the
placer's repair (``flow/place.tcl``), and leaves the grade to the tree
stage's repair. Run ``route_2_0_d`` placed at 54.6% of the core without the
spare cells and 55.0% with them (``make check-floorplan``, PASS). The tree,
hold and repair cells then bring the final layout to 7,926.4 um2, 57.0% of
the core. No flop was added to the RTL, so no area recovery was needed.

Threshold plan
~~~~~~~~~~~~~~

LVT stays the base flavour. SLVT goes only on paths that need it, up to 20%
of the standard-cell instances against the statement of work's 28%, because
SLVT leakage enters the idle power. The leakage recovery step returns SLVT
cells to LVT where slack allows. Release 1.4 holds 6.5% SLVT. No off-list
instance is allowed.

Release 2.0's final layout holds 11.1% SLVT (``make check-slvt``): 6,021 of
54,011 standard-cell instances, with 21,044 LVT and 26,946 RVT. No instance
is off the restricted list (``make check-celllist-final``).

IR drop and the power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power and IR analysis adds each macro's own Liberty power to the
macro figures of the limits, and the internal power of the macros scales with
the clock. On the workload at 1.111 ns the block draws 64.18 mW at TT, 58.20
mW of it in the macros (release record, section "Release 1.1"; releases 1.3
and 1.4 read 64.28 mW). At 1.000 ns the total rises by about 9%, to about
69.8 mW, and the static drop rises with it. Release 2.0 draws 69.288 mW at
1.000 ns and 64.396 mW at 1.111 ns, 62.41 and 58.20 mW of it in the macros
(sign-off ``power`` on the workload at TT, 1 GHz and 900 MHz sign-off), so
the rise is 7.6%.

.. list-table:: Static drop per rail
   :header-rows: 1

   * - Rail
     - Release 1.4 at 1.111 ns
     - 1.000 ns on release 1.4's grid (estimate)
     - Release 2.0 at 1.000 ns (1 GHz sign-off)
     - Release 2.0 at 1.111 ns (900 MHz sign-off)
     - Release 2.0 target
   * - ``VDD``
     - 1.81%
     - about 1.97%
     - 1.72%
     - 1.59%
     - at most 2.35%
   * - ``VSS``
     - 2.24%
     - about 2.44%
     - 2.02%
     - 1.87%
     - at most 2.35%

The bump map is the chip's 50 um grid, with three ``VSS`` bump columns over
the block against four of ``VDD``, so no feed point can be added. The
``VSS`` straps on M8 and M9 are widened or doubled in the first floorplan,
within the layers that carry power only. No strap is added on M1 to M7 over
the accumulator columns. The abstract's power pins change with the straps
(integration notes, section "Release 2.0: the 1 GHz speed grade").

The first floorplan of run ``route_2_0_d`` widened the M8 and M9 straps of
both rails from 1.6 to 2.0 um, at the same 8 um pitch and centres, with the
bumps and feed points unchanged (``make integration-figures``). The drops of
release 2.0 in the table are those of this grid. No recorded run measured
release 1.4's grid at 1.000 ns, so that column stays an estimate. Every drop
rests on estimated macro power (integration notes, section "What the views
leave out").

Hold and power
~~~~~~~~~~~~~~

Hold at FF must be at least +5 ps in both modes, and the hold cells are
reported by class. Idle standard-cell power must be at most 11% of full load,
with both figures taken at 1.000 ns. At least 98% of the flops sit behind
clock gates. At most 119 flops clock in idle, ``stopped`` among them as an
RTL register of ``u_seq`` on the trunk, and no macro clocks in idle.

The clock check's budgets follow the period (section `Floorplan and clock
tree`_): skew at most 100 ps and insertion delay at most 400 ps at 1.000 ns.
The port registers stay within 30 ps of their mean arrival.

Hold at FF is +6.4 ps in both modes in both sign-off runs. The hold cells of
the final layout, 1,025 of them, are reported by the class of the endpoint
they serve (``make hold-classes``):

.. list-table:: Hold cells by class (``make hold-classes``)
   :header-rows: 1

   * - Class
     - Cells
     - Share
   * - Port path
     - 646
     - 63.0%
   * - Other register (``D``, ``SE``, ``ENA``)
     - 203
     - 19.8%
   * - Scan input (``SI``)
     - 102
     - 10.0%
   * - Macro input
     - 74
     - 7.2%
   * - All
     - 1,025
     - 100%

.. list-table:: Power, gating and clocks at 1.000 ns (project checks)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Target
   * - Idle and full-load standard-cell power, TT (``make check-power``)
     - 0.876 and 8.846 mW, 9.9% (release 1.4: 0.781 and 7.805 mW, 10.0%)
     - idle at most 11% of full load
   * - Flops behind clock gates (``make check-gating``)
     - 98.5% of 7,716
     - at least 98%
   * - Flops clocked in idle (``make check-idle-clocks``)
     - 119, and 0 of 14 macros
     - at most 119, no macro
   * - Clock skew and insertion delay at SS (``make check-clocks``)
     - 23.8 ps, 208.5 to 285.8 ps
     - at most 100 ps and 400 ps
   * - Port registers at SS (``make check-clocks``)
     - 497 registers, farthest +10.8 ps from their mean
     - within 30 ps

The macros draw 58.790 mW at full load in the power check, which the ratio
leaves out.

Sign-off
~~~~~~~~

``make signoff`` builds release 2.0 from a clean checkout, signs the layout
off with both configurations and runs every project check at 1.000 ns. Both
must give ``SIGNOFF PASS``. The placed and routed netlists must be proved
equal to the RTL, coverage and mutant scores must not fall below release
1.4's, the 16 scan chains must each pass a scan flush, and sign-off's
``routing`` check must pass, with the DRC markers of the sampled windows
reported against release 1.4's. The views are renewed, and their change
against release 1.4's is listed for integration. Release 1.1's three own
objectives retire with the 1.x line and stay in its record.

On the final layout of run ``route_2_0_d`` the 1 GHz sign-off gave
``SIGNOFF PASS foulard_dmm_1ghz: 29 passed``, with ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` not applicable, and the 900 MHz
sign-off gave ``SIGNOFF PASS foulard_dmm: 28 passed``, with ``rebuilt`` not
applicable as well. Coverage is 100% of 1,137 lines and 99.4% of 317 branches, and the
mutant scores are 96.7% (29 of 30) and 85.0% in control logic (17 of 20), as
in release 1.4. The DRC deck finds 0 violations and 75,100 stock markers in
14 rules on 56 of the 280 windows, against release 1.4's 64,772 in 13. Most
of the rise is ``V7.M8.AUX.2`` (34,153 to 42,580), from the V7 cuts under
the wider M8 straps. ``routing`` passes with 0 violations, opens and shorts.
The project checks at 1.000 ns all passed, the scan flush among them (16 of
16 chains over 567 shifts), and the placed netlist is proved equal to the
RTL (``make equivalence``). The final netlist's proof and the clean-checkout
``make signoff`` are recorded in the release record (section "Release 2.0").

Layout of the mended RTL (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 lays this design out again from the mended RTL, with the
triangle store's pins turned west (section `Floorplan and clock tree`_). Its
layout is run ``layout_2_2_c`` (flow inputs of commit 4ded98c, final DEF
sha256 061cfe01e8eb). The project checks ran on it at 1.000 ns, and the whole
sign-off runs ``signoff_2_2_1ghz`` and ``signoff_2_2_900`` judged it at
1.000 and 1.111 ns. Its figures stand beside those of the layout above, and
each target of this section holds.

.. list-table:: Release 2.0's design in releases 2.0 and 2.2
   :header-rows: 1

   * - Figure
     - Release 2.0 (``route_2_0_d``)
     - Release 2.2 (``layout_2_2_c``)
     - Target
   * - Starting utilization without the spares (with them), ``make
       check-floorplan``
     - 54.6% (55.0%)
     - 54.6% (54.9%)
     - 54% within 1 point
   * - Setup at SS in ``func``, 1 GHz sign-off
     - +40.3 ps at ``u_intake.grid_offset[77]``
     - +45.5 ps at ``u_fnorm.g_entry[0].first_magnitude_held[20]``, from
       ``u_vstore_a.read_data[0]``
     - at least +20 ps
   * - Accumulator read path at SS, 1 GHz sign-off
     - +44.6 ps
     - +51.9 ps at ``u_accum.g_bank[3].u_bank.sum_mantissa[39]``
     - 
   * - Setup at SS in ``func``, 900 MHz sign-off
     - +151.3 ps
     - +156.5 ps at the same end
     - 
   * - Hold at FF in ``func`` and ``shift``
     - +6.4 ps in both sign-off runs
     - +6.6 ps in both sign-off runs, a scan hop into
       ``u_vstore_b.read_pending``
     - at least +5 ps
   * - SLVT share (``make check-slvt``)
     - 11.1% of 54,011
     - 10.9% of 53,566 (5,816)
     - at most 20%
   * - Static drop at 1.000 ns (``VDD``, ``VSS``)
     - 1.72%, 2.02%
     - 1.72%, 2.03%
     - at most 2.35%
   * - Static drop at 1.111 ns (``VDD``, ``VSS``)
     - 1.59%, 1.87%
     - 1.59%, 1.88%
     - at most 2.35%
   * - Power on the workload at TT, 1.000 and 1.111 ns
     - 69.288 and 64.396 mW
     - 69.235 and 64.347 mW
     - 
   * - Hold cells (``make hold-classes``): port path, macro input, other
       register, scan input
     - 1,025: 646, 74, 203, 102
     - 1,133: 539, 273, 189, 132
     - 
   * - Idle and full-load standard-cell power at TT (``make check-power``)
     - 0.876 and 8.846 mW, 9.9%
     - 0.841 and 8.774 mW, 9.6%
     - idle at most 11% of full load
   * - Flops behind clock gates (``make check-gating``)
     - 98.5% of 7,716
     - 98.5% of 7,716
     - at least 98%
   * - Flops clocked in idle (``make check-idle-clocks``)
     - 119, and 0 of 14 macros
     - 119, and 0 of 14 macros
     - at most 119, no macro
   * - Clock skew and insertion delay at SS (``make check-clocks``)
     - 23.8 ps, 208.5 to 285.8 ps
     - 36.9 ps, 196.2 to 278.4 ps
     - at most 100 ps and 400 ps
   * - Port registers at SS (``make check-clocks``)
     - 497 registers, farthest +10.8 ps from their mean
     - 497 registers, farthest -8.3 ps from their mean
     - within 30 ps
   * - Sign-off
     - ``SIGNOFF PASS`` of both runs, 29 and 28 passed
     - ``SIGNOFF PASS`` of both runs, 29 and 28 passed
     - ``SIGNOFF PASS`` of both

On release 2.2's layout the macro clock pins arrive 33.2 to 56.1 ps ahead of
the registers' mean at SS (``make integration-figures``). The hold cells at
macro inputs rose from 74 to 273, and the cause was not analysed further.
The worst hold path at FF starts at ``u_intake.write_grid[53]``. Coverage is
100% of 1,145 lines and 99.4% of 320 branches, and the mutant scores are
96.7% (29 of 30) and 85.0% in control logic (17 of 20), as in release 2.0
(run ``signoff_2_2_1ghz``). The scan flush passes on 16 of 16 chains over 567
shifts, and the placed netlist is proved equal to the RTL (``make
equivalence``). The macros draw 58.802 mW at full load in the power check,
which the ratio leaves out.

Two-lane derivative (release 2.1)
---------------------------------

Release 2.1 adds the derivative ``foulard_dmm_2l``, release 2.0's RTL with
``SHELL_LANES`` at 2 (the define ``DMM_SHELL_LANES=2``) on an outline of its
own, closed at 1.000 ns. Function, registers, ports, clocks and modes are
release 2.0's. The bench's workload takes 811 cycles a full cluster at two
lanes (``make power-rates``) against release 2.0's 1,194.

Size and outline
~~~~~~~~~~~~~~~~

The derivative is synthesized at its own period of 1.000 ns, since no frozen
outline constrains it. Its trial synthesis (run ``trial_2l``, commit 97714d7,
``build/foulard_dmm_2l/flow/synth/units.txt``) gives 57,442 cells, 14 of them
macros, and 7,694.3 um2 of standard cells. The estimate of section "Size and
lane count" was about 55,500 cells, so the count is 3.5% over it. The second
lane adds what the estimate expected (8,177 cells in ``u_spass``). The rest
comes from the shorter synthesis period: release 2.0's netlist is
synthesized at 1.111 ns, and its accumulator, direction, face-normal and leaf
units grow by 1,796 cells at 1.000 ns.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 2.0 at 1.111 ns (cells, um2)
     - Derivative at 1.000 ns (cells, um2)
   * - ``u_spass``
     - 7,923, 1,026.4
     - 16,100, 2,078.7
   * - ``u_accum``
     - 14,378, 1,975.3
     - 15,142, 2,024.5
   * - ``u_dir``
     - 8,500, 1,083.7
     - 8,888, 1,117.5
   * - ``u_fnorm``
     - 6,769, 985.9
     - 7,143, 1,015.4
   * - ``u_intake``
     - 3,327, 488.0
     - 3,349, 490.6
   * - ``u_leaf``
     - 2,184, 324.5
     - 2,420, 344.5
   * - ``u_result``
     - 928, 134.6
     - 929, 134.6
   * - memory wrappers and gates
     - 810, 135.3
     - 810, 135.3
   * - ``u_seq``
     - 774, 100.4
     - 772, 100.4
   * - ``u_tri_intake``
     - 730, 98.6
     - 730, 98.5
   * - top level
     - 566, 69.3
     - 577, 70.3
   * - ``u_apb``, ``u_cdc``, reset synchronizers
     - 566, 83.5
     - 568, 83.6
   * - standard cells
     - 47,455, 6,505.7
     - 57,428, 7,694.3
   * - macros
     - 14, 6,200.7
     - 14, 6,200.7

The outline is a 3:2 core at 54% starting utilization of the derivative's
placed netlist, measured as the floorplan check measures release 2.0:
standard cells with scan flops, taps and port buffers, and the macros, over
the core, with the spare cells aside. A 3:2 core is 2k rows of 0.27 um by 15k
sites of 0.054 um, and each outline takes the smallest k at which the placed
netlist starts within half a point of 54%. With release 2.4's accumulator
the derivative places 9,877.8 um2 of standard cells without the spares and
6,201.0 um2 of macros, so k = 260: 520 rows by 3,900 sites. On k = 259 it
would start at 54.8%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Derivative
   * - Core
     - 202.50 x 135.00 um, 27,337.5 um2
     - 210.60 x 140.40 um, 29,568.2 um2
   * - Die (1.08 um margin)
     - 204.66 x 137.16 um, 28,071.2 um2
     - 212.76 x 142.56 um, 30,331.1 um2
   * - Standard cells at placement, spares aside
     - 8,638.9 um2
     - 9,877.8 um2
   * - Starting utilization, spares aside (with them)
     - 54.3% (54.6%)
     - 54.4% (54.7%)
   * - Die-area goal
     - 28,200 um2
     - 30,500 um2

Power estimate and grid
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's power grid is sized before its first layout, from an
estimate of its power at 1.000 ns. The estimate scales release 2.0's power
instance by instance: the per-instance power of the 1 GHz sign-off (run
``signoff_2_0_1ghz`` at commit 1b6eb47, the file ``power/instances.tsv`` of
its folder) and its cluster period of 1,194 cycles, against the two-lane
period of 811 cycles. ``make power-estimate POWER_RUN=FOLDER`` runs
``scripts/power_estimate.py`` on that folder. Every figure of this section
that no sign-off run measured is an estimate, and every macro figure rests on
the kit's typical-only macro views.

Macro power in sign-off
^^^^^^^^^^^^^^^^^^^^^^^

Of the 69.288 mW that the 1 GHz sign-off reports, 62.412 mW is macro power
and 6.876 mW standard cells. The macro power is each macro's own Liberty
power (44.412 mW in ``instances.tsv``) plus the specification's figures of
2 mW for each 256-word macro and 1 mW for each 1R1W macro (18.0 mW), which
sign-off adds to each instance as they stand. The kit's macro views charge
1.345 pJ on every edge of every clock pin and 0.129 mW of leakage, and almost
nothing on the enable and data pins. A macro's Liberty power therefore
follows the clock edges that its gate passes, not its accesses.

The accumulator macros sit behind one group gate, which is open for the whole
triangle, direction and shell passes. The leaf macros sit behind one that is
open for the shell pass and the leaf readout, and the triangle store behind
one that is open for the triangle and shell passes. Each vertex-store replica
is clocked only at its own accesses. The clock edges of a full cluster follow
from the phase lengths of section `Cluster period`_ (T 268, D 140, S 780 at
one lane and 396 at two, readout 65 cycles) and from the port schedule
(section `Memories and port schedule`_).

.. list-table:: Clock edges of each macro in one full cluster
   :header-rows: 1

   * - Macros
     - Gate open in
     - One lane
     - Two lanes
     - Workload run, one and two lanes (``make power-rates`` at commit 2d79352)
   * - Accumulator, 8
     - T, D, S
     - 1,188
     - 804
     - 14,291 and 9,695
   * - Leaf partials, 2
     - S, readout
     - 845
     - 461
     - 10,164 and 5,568
   * - Triangle store
     - T, S
     - 1,048
     - 664
     - 12,611 and 8,015
   * - Replica A
     - its accesses: 128 writes, 256 reads in T, lane 0's reads in S
     - 1,152
     - 768
     - 13,824 and 9,216
   * - Replica B
     - its accesses: 128 writes, 256 reads in T, lane 1's reads in S
     - 384
     - 768
     - 4,608 and 9,216
   * - Replica C
     - its accesses: 128 writes, 256 reads in T
     - 384
     - 384
     - 4,608 and 4,608

``make power-rates`` runs the bench's workload on the RTL with a probe
(``tests/cases/power_rates/probe.sv``) that counts the cycles in which each
gate is enabled, at the lane count of ``DESIGN_FILE``. Over its 12 clusters
the counts agree with the table within 4 cycles a cluster, and at one lane
they equal the clock activity of the macros in the 1 GHz sign-off. At two
lanes replica B is clocked twice as often in a cluster, which is 2.9 times as
often per cycle. Lane 1's direction reads move only the read enables of the
``_hi`` accumulator macros, which are clocked through the whole cluster in
any case.

Workload and full load
^^^^^^^^^^^^^^^^^^^^^^

Sign-off's power is the average over the bench's workload run: 12 full
clusters back to back, then 4,000 idle cycles and the register reads around
them. The run takes 19,308 cycles at one lane and 14,708 at two (``make
power-rates``), and the estimate takes 19,308 - 12 x (1,194 - 811) = 14,712,
so the fixed idle stretch weighs more in the derivative's average. The
estimate gives each design's power at steady full load, clusters back to
back, and on sign-off's workload, which sign-off's ``power`` and ``ir``
checks will judge. The grid is sized for full load.

The estimate scales each instance by these rules:

* Logic that follows the cluster (every unit, the ports, the repair and hold
  cells, and each unit's branch of the clock tree) does the same work in a
  cluster at either lane count, so its energy per cluster is release 2.0's.
* The shell pass places the same 768 (triangle, vertex) pairs in half the
  cycles with two lanes. Each lane works as the single lane did, so the
  unit's energy per cluster is also unchanged.
* Release 2.0's per-instance figures are workload averages. Logic that
  follows the cluster draws 19,308 / (12 x 1,194) = 1.348 times its average
  at full load, and 1,194 / 811 = 1.472 times more at two lanes.
* The sequencer, the APB slave, the crossing, the reset logic and the clock
  trunk run on every cycle, so their power does not change.
* A macro's Liberty power, its wrapper's registers and its clock cells scale
  with the macro's clock edges per cycle from the table above. The macros'
  leakage and the specification's figures do not change.
* Leakage scales with the standard-cell area of the trial synthesis at two
  lanes and 1.000 ns against release 2.0's synthesis at 1.111 ns
  (``u_spass`` 2,078.7 against 1,026.4 um2, ``u_accum`` 2,024.5 against
  1,975.3 um2, the rest 3,590.8 against 3,503.7 um2), and the clock trunk
  with the cell count (57,442 against 47,469).
* Spatial spread, data-dependent switching and glitches are release 2.0's.

For release 2.0 the same rules give 8.99 mW of standard cells at full load,
1.6% above the 8.846 mW that ``make check-power`` measured in the load window
of its final layout.

.. list-table:: Power at 1.000 ns, typical corner, in mW (``make power-estimate`` at commit 2d79352)
   :header-rows: 1

   * - Part
     - Release 2.0, workload (1 GHz sign-off)
     - Release 2.0, full load (estimate)
     - Release 2.1, full load (estimate)
     - Release 2.1, workload (estimate)
   * - Accumulator macros, 8
     - 32.968
     - 44.068
     - 43.912
     - 29.397
   * - Leaf macros, 2
     - 5.942
     - 7.918
     - 6.410
     - 4.328
   * - Triangle store
     - 1.891
     - 2.503
     - 2.344
     - 1.594
   * - Replica A
     - 2.063
     - 2.736
     - 2.687
     - 1.821
   * - Replica B
     - 0.773
     - 0.997
     - 2.684
     - 1.819
   * - Replica C
     - 0.776
     - 1.001
     - 1.413
     - 0.978
   * - Specification's macro figures
     - 18.000
     - 18.000
     - 18.000
     - 18.000
   * - ``u_spass``
     - 1.488
     - 2.002
     - 2.953
     - 1.961
   * - ``u_accum``
     - 0.920
     - 1.232
     - 1.803
     - 1.201
   * - ``u_fnorm``
     - 0.769
     - 1.033
     - 1.517
     - 1.006
   * - ``u_dir``
     - 0.438
     - 0.586
     - 0.857
     - 0.571
   * - ``u_intake``, ``u_tri_intake``, ``u_leaf``, ``u_result``
     - 0.500
     - 0.669
     - 0.982
     - 0.653
   * - Memory wrappers
     - 0.323
     - 0.434
     - 0.587
     - 0.389
   * - Top level (ports, repair and hold cells)
     - 0.789
     - 1.054
     - 1.540
     - 1.028
   * - Sequencer, APB, crossing, resets, spares
     - 0.143
     - 0.143
     - 0.143
     - 0.143
   * - Clock tree
     - 1.506
     - 1.837
     - 2.314
     - 1.758
   * - Total
     - 69.288
     - 86.213
     - 90.146
     - 66.646

At full load the derivative draws about 90.1 mW, 4.6% more than release 2.0
at full load. The accumulator macros, which take half of it, are clocked
through every cluster at either lane count, so their power stays. The
standard cells rise by 1.47 with the work and the leaf macros and the
triangle store fall with their shorter gated phases, while replica B gains
1.7 mW. On sign-off's workload the derivative draws about 66.6 mW, 3.8% less
than release 2.0's 69.288 mW, because the same 12 clusters take about 4,600
fewer cycles while the idle stretch stays. Release 2.0's 69.288 mW is a workload
average, and its own full load is about 86.2 mW.

Drop on release 2.0's grid
^^^^^^^^^^^^^^^^^^^^^^^^^^

``make grid-estimate`` solves the static drop of each net with
``scripts/grid_estimate.tcl``. It reads release 2.0's final DEF, redraws the
grid of ``flow/foulard_dmm/pdn.tcl`` (at another M8 and M9 pitch where
asked), feeds each net at the bumps as the sign-off configuration does (each
bump feeding every M9 strap of its rail under its 16 um pad), gives every
instance the power of the estimate, and takes the kit's sheet and via
resistances as sign-off's ``ir`` check takes them. With release 2.0's own
power it gives 1.72% on ``VDD`` and 2.02% on ``VSS``, the figures of the
1 GHz sign-off, so the same solver is used for the changes below. The
figures of this subsection and the next come from ``make -j 2
grid-estimate`` at commit 61798f4, which also prints the largest macro power
of a bump cell in each case.

The drop splits as follows at release 2.0's worst points. With M8 and M9
taken as lossless, what remains is the lower grid: the vias from M9 down, the
M1 to M7 straps between the 8 um M9 pitch, and each macro's M4 pins and M5
straps. With M1 to M7 taken as lossless, M8 and M9 alone give 0.4 mV on
``VDD`` and 0.8 mV on ``VSS``, because the lossless lower layers then carry
the spread from the bumps.

.. list-table:: Static drop at release 2.0's worst points, release 2.0's power, in mV
   :header-rows: 1

   * - Point
     - Drop
     - M8 and M9 lossless (lower grid)
     - Spreading from the bumps (the rest)
   * - ``VDD`` at ``u_accmem_b3_lo`` (90.5, 113.7)
     - 12.07
     - 5.63
     - 6.44
   * - ``VSS`` at ``u_leafmem_min`` (189.6, 115.5)
     - 14.13
     - 2.61
     - 11.52
   * - ``VSS`` at ``u_accmem_b0_hi`` (128.6, 16.6)
     - 13.44
     - 5.82
     - 7.62

The drop map of the 1 GHz sign-off (``ir/VSS.voltage.csv``) shows the same.
The standard cells sit at 4.8 mV on ``VSS`` at the median, rising from about
3.5 mV in the west to 8 to 11 mV east of x = 160 um, beyond the last ``VSS``
bump column at x = 145 um. The worst point is the leaf macro at the east
edge, 45 um from that column, where spreading takes 11.5 of its 14.1 mV. On
``VDD`` the field is 3.1 mV at the median and 4 to 7 mV between the bump
columns. The accumulator macros stand 5 to 6 mV above the field around them,
and that local part lies in the lower grid and does not depend on the M8 and
M9 pitch.

Release 2.0's layout and grid with the derivative's power give 2.21% on
``VDD`` and 2.45% on ``VSS`` at full load, and 1.70% and 1.78% on the
derivative's workload. At full load ``VSS`` exceeds the target of 2.35% and
``VDD`` is 0.14 points short of it, so the grid is not carried over as it is.

Grid of the derivative
^^^^^^^^^^^^^^^^^^^^^^

The derivative's core is taken as 203.04 x 136.08 um (3,760 sites of
0.054 um, 504 rows of 0.27 um; die 205.20 x 138.24 um), 11.5% larger than
release 2.0's. Its power density at full load is 3.26 W/mm2 against release
2.0's 3.48 W/mm2 (2.41 against 2.80 W/mm2 on the workloads). Of the
3.26 W/mm2 the standard cells take 0.46 W/mm2 (12.7 mW), which spreads with
the core if the outline moves, while the macros' 77.4 mW do not. The chip's
50 um bump grid puts ``VDD`` columns at x = 20, 70, 120 and 170 um and
``VSS`` columns at 45, 95, 145 and 195 um over rows at y = 14, 64 and
114 um, so ``VSS`` gains a fourth column (12 bumps of each rail, against 12
``VDD`` and 9 ``VSS``). Scaled by density alone, release 2.0's grid would
give 1.98% on ``VDD`` and 2.20% on ``VSS`` at full load. The estimate below
places release 2.0's final layout stretched onto the derivative's core
(every cell and macro moved in proportion, 1.053 in x and 1.059 in y) with
each instance at its two-lane power. It keeps release 2.0's macro columns and
unit spans, so the first placed layout replaces it.

.. list-table:: Static drop on the derivative's core at two-lane power
   :header-rows: 1

   * - M8 and M9 straps of 2.0 um, pitch of a rail pair
     - M9 straps fed under each pad (``VDD``, ``VSS``)
     - ``VDD``
     - ``VSS``
   * - 8.0 um (release 2.0's), full load
     - 2, 2
     - 2.12%
     - 1.99%
   * - 8.0 um, workload
     - 2, 2
     - 1.53%
     - 1.44%
   * - 6.25 um, ``VSS`` straps centred on their pads, full load
     - 2, 3
     - 2.11%
     - 1.50%
   * - 6.25 um, ``VDD`` straps centred on their pads, full load
     - 3, 2
     - 1.58%
     - 2.00%
   * - 6.0 um, full load
     - 2 or 3, 2 or 3
     - 1.68%
     - 1.65%
   * - 7.144 um, full load
     - 3, 3
     - 1.66%
     - 1.73%
   * - 7.144 um, workload
     - 3, 3
     - 1.19%
     - 1.25%
   * - 7.144 um with M8 and M9 lossless, full load
     - 3, 3
     - 1.08%
     - 1.06%

On the derivative's core the worst points of every case are accumulator
macros. The drop is set mostly by how many straps each pad feeds. A rail with
two straps under each pad stays at 2.0 to 2.1% whether the pitch is 8 or
6.25 um, and one with three falls to 1.5 to 1.7%. The deck's M8.S.8 and
M9.S.8 rules (and the LEF's spacing table) ask 1.0 um between 2.0 um straps,
so a rail pair takes at least 6.0 um. A uniform pitch ``p`` centres a strap of
each rail on every pad of its rail only if the 25 um between the two rails'
pads is an odd number of half pitches, ``p`` = 50 / (2k + 1) um. Of these,
50 / 7 um is the only one between 6.0 and 8 um, and with a strap 7.14 um to
each side of the centre one it puts three straps under every 16 um pad.
pdngen takes 7.144 um, the least pitch for 2.0 um straps at a spacing of
1.572 um.

Both pitches that feed three straps under most pads meet the target with
about 0.6 points to spare at full load: 6.0 um (1.68% and 1.65%) and
7.144 um (1.66% and 1.73%). At 6.0 um the straps fall under the pads unevenly, two or three a pad, but
each layer carries a third more metal, and the estimate does not tell the two
apart. The first floorplan was drawn at 6.0 um while the estimate ran, and
the estimate keeps it: the derivative's grid takes 6.0 um, the least pitch
that the deck allows (``flow/foulard_dmm_2l/pdn.tcl``, 2.0 um straps at 1.0 um spacing,
offset 2.0 um from the core origin on both layers), with 7.144 um as the
alternative should a later layout need straps centred on every pad. The
first routed layout read 1.29% on ``VDD`` and 1.29% on ``VSS`` on sign-off's
workload (run ``signoff_2l_first``), against the estimate's 1.19% and 1.25%
for the workload at 7.144 um.

No strap on M1 to M7 is added over the lanes. With M8 and M9 taken as
lossless the derivative still shows 1.08% on ``VDD`` and 1.06% on ``VSS`` at
full load, at the accumulator macros. That part lies in the lower grid at the
macros and in their own pins, which straps over the lanes would not reach,
and the power-only layers carry the rest within the target.

Macro power by bump cell
^^^^^^^^^^^^^^^^^^^^^^^^

``flow/bump_power.tcl`` spreads each macro's figure over its area and sums
it over each 50 um square centred on a bump. Release 2.0's figures were the
specification's alone (1 or 2 mW a macro), under a cap of 4.0 mW, and its
final floorplan carries at most 3.45 mW at the ``VDD`` bump at (70, 64). With
each macro's Liberty power added at release 2.0's workload rates, the same
bump cell carries 12.1 mW, and the grid measured 1.72% with it. For the
derivative every macro takes its two-lane figure at full load, the
specification's figure included:

.. list-table:: Two-lane full-load figure of each macro for the bump-cell check (estimate)
   :header-rows: 1

   * - Master (instances)
     - Release 2.0, workload
     - Release 2.1, full load
     - Figure for the check
   * - ``fakeregfile_32x46`` (8 accumulator macros)
     - 5.12 mW
     - 6.48 to 6.50 mW
     - 6.50 mW
   * - ``fakeregfile_64x64`` (2 leaf macros)
     - 3.97 mW
     - 4.21 mW
     - 4.21 mW
   * - ``fakeram_256x64`` (triangle store)
     - 3.89 mW
     - 4.34 mW
     - 4.34 mW
   * - ``fakeram_256x128`` (replicas A, B, C)
     - 4.06, 2.77, 2.78 mW
     - 4.69, 4.68, 3.41 mW
     - 4.69 mW

With these figures the stretched floorplan of the grid estimate carries at
most 16.7 mW in one bump cell (the ``VDD`` bump at (120, 64), over the two
accumulator columns) and met the target with 0.62 points to spare.
Release 2.0's own floorplan would carry 15.5 mW. The derivative's floorplan
must hold every bump cell to at most 16.7 mW by these figures. Since
``flow/bump_power.tcl`` allows 5% over its limit, that is a
``bump_cell_limit_mw`` of 15.92 with ``macro_power_mw`` set to the figures
above (``flow/foulard_dmm_2l/bumps.tcl``). The figure for
``fakeram_256x128`` is replica A's, which overstates replica C by 1.3 mW. The
derivative's floorplan carries at most 14.10 mW, at the ``VDD`` bump at
(70, 64).

Drop on the final layout
^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off's ``power`` and ``ir`` checks measure the derivative's final layout
on the workload only, so the drop at full load is estimated on that layout.
``make grid-final`` runs the same solver on the final DEF with the
derivative's own grid (``flow/foulard_dmm_2l/pdn.tcl`` at its own pitch) and
gives every instance its power in the sign-off run of that DEF, once as
measured on the workload and once scaled to full load
(``scripts/power_estimate.py --two-lane-run``). The scaling follows section
`Workload and full load`_ with both sides at two lanes. The logic that
follows the cluster and the macros draw their workload average times the
run's 14,708 cycles over its 12 clusters of 811 cycles (1.511). The clock
trunk, the always-on logic, leakage and the specification's macro figures
stay as measured. With the measured power the solver reproduces sign-off's
drop on both rails at the same macros, which calibrates it on this layout.

.. list-table:: Static drop of the derivative's layout in release 2.2 (run ``layout_2l_2_2``, final DEF 1338f97790b6; sign-off run ``signoff_2_2_2l``; ``make grid-final``, run ``grid_final_2_2``)
   :header-rows: 1

   * - Rail
     - Sign-off, workload (66.617 mW)
     - Solver, workload (66.617 mW)
     - Solver, full load (90.119 mW, estimate)
     - Worst point
   * - ``VDD``
     - 1.284% (8.99 mV)
     - 1.284% (8.99 mV)
     - 1.78% (12.46 mV)
     - ``u_accmem_b1_lo`` (90.5, 51.9)
   * - ``VSS``
     - 1.294% (9.05 mV)
     - 1.294% (9.06 mV)
     - 1.80% (12.57 mV)
     - ``u_accmem_b3_hi`` (128.6, 118.6)

Both rails stay under the target of 2.35% at full load, with at least 0.55
points to spare. Release 2.1's closing layout (final DEF e11c4b2b1e7c, run
``signoff_2l_close``, ``make grid-final`` at commit 7a8559b, run
``grid_final_2l``) read 1.284% and 1.290% on its workload of 66.696 mW and
1.78% and 1.79% at 90.246 mW of full load, at the same macros, and the first
layout (final DEF ccac6c09092e, run ``signoff_2l_first``, 90.302 mW at full
load) 1.78% and 1.79%. On each layout the solver gives sign-off's figures on
the workload within 0.01 mV. Release 2.2's layout draws 90.119 mW at full
load by this scaling, 0.03 mW below the estimate of section `Workload and
full load`_. The macros draw 0.24 mW more, because their gates pass slightly
more edges than the port schedule counts (9,695 edges of each accumulator
macro in the workload against 12 x 804, ``make power-rates``). The standard
cells draw 0.27 mW less. The shell pass and the accumulator, measured in
their own netlist, draw 0.33 mW more than scaled from release 2.0, and the
top level with the ports, repair and hold cells draws 0.61 mW less, since the
layout has 701 hold cells against release 2.0's 1,025. Every macro figure
still rests on the kit's typical-only macro views.

Floorplan
~~~~~~~~~

The derivative keeps release 2.0's floorplan scripts, which place every macro
and pin row from the core edges and find the macros by their master names, so
the larger core widens the east half and lengthens the edges. The replicas,
the accumulator columns, the triangle store and the leaf macros keep their
edges, orientations, channels and halos. The replicas stand in the north-west
with the read-data banks of A and B in the channel between them, so both lanes'
position reads start at a replica's pin edge. Both lanes lie east of the high
accumulator column, between the columns and the leaf macros, around the
triangle store, and the leaf merge with its arbitration lies beside the leaf
macros on the east edge (``runs/placement_units_2l.png``). The pin rows keep
release 2.0's sides and order and are spread over the longer edges in
proportion (``pin_scale_x`` and ``pin_scale_y`` of the block's setup).

The spare groups keep release 2.0's density: 48 groups on 24,776 um2 make
53.0 groups on 27,338 um2. An 11 x 6 grid of 18.4 x 22.5 um squares with the
control band scaled to the core gives 53 groups. Two grid points fall in the
leaf macros, and the sites below and in front of those macros would lie more
than 20 um from a group, so each moves beside the macros, which makes 55
groups of 16 cells. The 16 scan chains are stitched by location as in release
2.0, 551 or 552 flops on each ``clk`` chain and 125 on the ``pclk`` chain.
The project's spare check measures one site of the top rows, in front of the
upper leaf macro, 20.43 um from its nearest group (``make check-spares`` on
the first layout), while the floorplan's own measure read at most 19.36 um.
The grid point ``r4_c10`` therefore stands at (186, 122) um instead of (187,
110) um. On release 2.1's closing layout (run ``route_2l_c``) and on the
layout of the mended RTL in release 2.2 (run ``layout_2l_2_2``) the check
reads 19.93 um at most, at a site of the south band, and the farthest
standard cell of release 2.2's layout lies 19.71 um from a group centre.

.. figure:: ../runs/placement_units_2l.png
   :width: 100%

   Placement of the derivative by unit in release 2.2 (run
   ``layout_2l_2_2``, final DEF 1338f97790b6; ``make unit-picture
   DESIGN_FILE=designs/foulard_dmm_2l.json`` at commit fa69027). Each shell
   lane has a colour of its own.

When the DEF holds more than one lane, ``make unit-picture`` draws each lane
(``u_spass.g_lane[N]``) apart from the shell pass's shared logic (the
triangle ranges, the triangle-store schedule and the accumulator read
addresses) and draws the leaf arbitration apart from the rest of ``u_leaf``.
The arbitration's cells carry no names after flattening, so the script finds
them by the DEF's nets. They are the ``u_leaf`` cells reached from the lanes'
outputs and from ``first_lane`` up to the first registers (the round-robin
grant, the lane select, the leaf read address and the merge stage's
compares), with ``first_lane`` and its clock gate. The figures below are
those of the derivative's layout in release 2.2 (run ``layout_2l_2_2``, final
DEF sha256 1338f97790b6) and the picture's log
(``build/foulard_dmm_2l/flow/final/placement_units.png.log``). Spans are the 10th to 90th percentile of cell centres, and
counts by region are taken from the component places of the same DEF.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - x (um)
     - y (um)
   * - Lane 0 (replica A, low column)
     - 7,904
     - 169.3 to 193.0
     - 23.6 to 72.2
   * - Lane 1 (replica B, high column)
     - 7,875
     - 134.9 to 163.1
     - 25.5 to 82.8
   * - ``u_spass``, shared
     - 91
     - 120.7 to 169.4
     - 49.0 to 72.0
   * - ``u_leaf``, arbitration
     - 235
     - 170.9 to 184.2
     - 67.9 to 101.7
   * - ``u_leaf``, the rest
     - 2,166
     - 178.2 to 192.4
     - 76.8 to 110.6

The lanes stand east of the accumulator columns, in the opposite order to
their columns. Lane 1 lies east of the high column (x 125.6 to 131.6 um),
west of and above the triangle store (x 149.7 to 166.4 um, y 1.1 to 43.1
um). The high column that it reads faces west at x 125.6 um, so lane 1
reads it from the far side, about 9 um away. Lane 0 lies between the
triangle store's pin edge (x 166.4 um) and the leaf macros' pin edge (x 195.2
um), below the leaf macros (y 79.9 to 136.0 um). The low column that it reads
faces east at x 93.5 um, so lane 0 lies about 76 um from those pins, across
the bank logic, the high column and lane 1. The direction-word select of each
lane stays between the columns. Its cells take the outputs of all eight
accumulator macros, because the lane's column choice is a register
(``stage1_hi``) that synthesis keeps rather than a constant. From the macros'
outputs to the lane's first registers these are 237 cells of each lane,
mostly AO22 and OR4 gates, at x 119.0 to 126.9 um and y 61.2 to 74.4 um,
west of the high column's pin edge between ``u_accmem_b1_hi`` and
``u_accmem_b2_hi``.

Each replica's read-data bank stands at the replica's pin edge. Of the 128
registers of replica A's bank, 95 lie in the channel between replicas A and B
(x 17.8 to 35.9 um, above y 52.1 um) and 30 just below the replicas. Of
replica B's, 104 lie in the channel and 8 below. The other 19 registers of
the two banks stand east of replica C. The position words therefore cross
about 135 um of the core to lane 0 and about 100 um to lane 1, in the cycle
after the bank's register. The leaf arbitration lies among the rest of
``u_leaf``, west of the leaf macros' pin edge, north of lane 0 and east of
lane 1's upper end.

On release 2.1's closing layout (run ``route_2l_c``, final DEF e11c4b2b1e7c)
the lanes stood the other way round, lane 0 west of the triangle store and
lane 1 east of it. No floorplan constraint places the lanes, so the order is
the placer's. The triangle store's pins face east in both
of the derivative's layouts (``make check-floorplan``: 274 connected cells,
96 beyond the pin edge and 161 beyond the west edge in release 2.2, PASS).
The derivative's setup keeps the store in that orientation
(``tstore_orientation``), where release 2.0's turns it west.

Timing at placement and the lane read paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage keeps none of the placer's own sizing and buffering, so
that the floorplan check reads the synthesized netlist, and its timing is
that of the synthesized cells with ideal clocks. Every unit then misses by 40
to 70 ps (``u_accum`` -70.9 ps), and after the tree stage's repair every unit
has at least +41.2 ps, as in release 2.0 (run record "Two-lane derivative:
the first full pass"). No path is short at a structural cause.

Each lane reads its replica, its accumulator column and the triangle store.
``make lane-paths`` reports each of these read paths at placement, with the
lane's read addresses into the macros, and fails on a path more than 3% of the
period short. At the first placement the read data reaches the lanes with at
least +446.3 ps, because each read lands in a register of the lane, and the
tightest lane path is lane 0's read address into the low column, +117.4 ps
over a span of 103.1 um. Lane 0 reads the low column across the bank logic,
as design review row D3 expected, but no lane path is short, so no register
is added at a column's pin edge and the one-lane netlist is untouched.
