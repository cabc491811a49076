Foulard-DMM design review
=========================

The architecture plan was reviewed before design work, by readers of the
requirements and the plan alone. Each finding below gives the failing case, its
severity, the fix taken into the specification (or the reason for none), and
the test or run that covers it. A finding counts as closed only when the named
test or run has passed, and the status column says where that stands. "Route 5
sign-off" is the whole sign-off run at commit be9be62 (``runs/signoff.rst``).

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Bank by index mod 4: a torus of 16 rings of 8 vertices sent strip by
       strip puts 48 updates on each of two banks per 32 triangles, and the
       triangle pass runs at 2/3 rate (period 928 at two lanes).
     - serious
     - Bank ``i[1:0] ^ i[3:2] ^ i[5:4] ^ {0, i[6]}``, word ``i[6:2]``.
     - Bench cases: torus in strip order and ring order, grid strides 4 and
       16; ``cluster_cycles`` within the goal.
     - closed: torus in strip and ring order and strides 4 and 16 all run at 1,191 cycles (bench run ``throughput``, whole sign-off of route 5)
   * - R2
     - Leaf merge without forwarding loses a box when two lanes deliver boxes
       of one leaf in consecutive cycles.
     - serious
     - One-cycle forwarding in ``dmm_leaf``, compare registered a cycle early;
       lanes fold consecutive boxes of one leaf.
     - Leaf-face cluster at 1, 2 and 3 lanes in the ``dmm_spass`` and
       ``dmm_leaf`` unit bench, and in the top bench.
     - closed at one lane in the top bench (leaf-face set); at 1, 2 and 3 lanes by the ``dmm_spass`` and ``dmm_leaf`` unit bench, which sign-off runs among its benches for coverage and mutants
   * - R3
     - A vertex at the grid edge with outward displacement has its outer shell
       point beyond the 21-bit grid; clamping hides it.
     - serious
     - Saturate to the grid edge and set the face's unbounded flag in the end
       record, leaf record type 2, and ``ERRORS``.
     - Grid-face cases: flags set, containment on every face not flagged.
     - closed: grid-face set, flags set and containment held (bench, route 5 sign-off)
   * - R4
     - Synchronous reset behind a closed gate leaves queue state random.
     - serious
     - Every reset copy forces its unit's gate enables open; the minimum reset
       length covers the reset pipeline and one gated edge.
     - Gate simulation from random starts and all ones (sign-off ``gatesim``),
       then a full cluster against the model.
     - closed: sign-off ``gatesim`` passed from three random starts and all ones (route 5)
   * - R5
     - Toggle handshake with one domain reset alone applies a phantom write, or
       a write after APB saw OKAY.
     - serious
     - Each reset synchronized into the other domain; both crossing ends held
       in reset while either is; an access in flight ends with
       ``apb_pslverr``.
     - ``dmm_cdc`` unit bench and the top bench's reset runs: each reset alone
       in every cycle of a write and a read handshake.
     - closed: ``dmm_cdc`` unit bench (540 trials) and the bench run ``apb_reset`` (route 5 sign-off)
   * - R6
     - Core reset alone in mid-traffic: ports keep taking beats while the
       logic behind them is in reset, and intake misframes.
     - serious
     - Port handshake registers drop first on the synchronized reset;
       first-beat bits; discard until a first beat.
     - Top bench: ``rst_n`` alone in each phase with source and sink running.
     - closed: bench run ``core_reset`` in T, D, S and L (route 5 sign-off)
   * - R7
     - 28-bit fixed-point sums cannot hold both a full-span fan and small
       triangles.
     - serious
     - Block floating point: three 26-bit mantissas, 6-bit shared exponent.
     - Precision cases (full-span fan, 2^9-step triangles, mix); error
       bounds; loop slack at placement.
     - closed: the bench holds the precision set to the figures of the direction bounds; the loop meets setup at sign-off (+46.0 ps worst at SS, route 5)
   * - R8
     - IR with one feed point per bump exceeds 2.5% with the locked macro
       powers.
     - serious
     - Feed every M9 strap under each bump's pad; spread the accumulator
       macros.
     - ``signoff run --only power,ir`` with the planned sources.
     - closed: static drop 1.86% on VDD and 2.24% on VSS (whole sign-off of route 5)
   * - R9
     - Core sized before scan and taps lands at 57 to 58%.
     - serious
     - Size the core from the placed netlist with scan flops and taps.
     - The utilization script on the globally placed database.
     - closed: 54.0% at the floorplan, 54.7% after global placement (``make check-floorplan``)
   * - R10
     - Port registers at unequal gate depth fall outside the port-skew window.
     - serious
     - One gate level everywhere; a stream's boundary registers share a gate.
     - Sign-off ``clocks`` item after the tree; port-register arrival report.
     - closed: sign-off ``clocks`` passed, port skew 20 ps (route 5)
   * - R11
     - Intake errors of cluster N+1 show in end(N).
     - minor
     - Flags and counts kept per slot.
     - Clean cluster followed by one with an off-grid vertex.
     - closed: off-grid set (bench, route 5 sign-off)
   * - R12
     - Intake has no window in S(N); the plan's period figures were off.
     - minor
     - Intake only in the drain of T(N), in D(N) and between clusters;
       period ``T + max(D(N), V(N+1)) + S``.
     - Alternating 32-vertex and full clusters: measured periods match the
       formula.
     - closed: alternating clusters run 1,192 and 398 cycles against the formula's 1,188 and 409 (bench run ``throughput``)
   * - R13
     - Containment along the exact directions fails correct boxes.
     - minor
     - Containment along the FP16 directions that the block emits.
     - The bench's containment check.
     - closed: the bench's containment check samples along the emitted FP16 directions

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - After a core reset in S(N) the vertex intake resumes at N+3 and the
       triangle intake at N+2, and every later cluster pairs vertices with the
       wrong triangles.
     - serious
     - A 3-bit cluster number in both first beats; the stream that is behind
       loses whole clusters until the numbers agree.
     - Top bench: reset with the streams at different clusters; mismatched
       numbers without reset.
     - closed: mismatch set and bench run ``reset_both`` with the streams resuming on different clusters
   * - C2
     - The header of N+2 shares N's slot and overwrites the counts and flags
       that end(N) still needs.
     - serious
     - The slot's cluster number, counts and flags are copied into an
       end-record register when S(N) ends.
     - Top bench: a one-triangle cluster N+1 between flagged clusters, and
       ``res_ready`` held low through T(N+1).
     - closed: mixed set, a one-triangle cluster between flagged clusters (bench)
   * - C3
     - Leaf partials keep the boxes of a cluster aborted by reset, and start
       with random contents.
     - serious
     - A 64-bit leaf-valid vector, cleared by reset and by readout.
     - Top bench: reset in S(N), then a cluster with empty leaves; gate
       simulation from random starts.
     - closed: bench run ``core_reset`` in S, and sign-off ``gatesim`` from random starts (route 5)
   * - C4
     - Asynchronous clock groups cancel the maximum-delay bounds on the
       crossings.
     - serious
     - No clock groups; each crossing has ``set_max_delay
       -ignore_clock_latency`` and ``set_false_path -hold``.
     - Sign-off ``constrained`` and ``exceptions`` in both modes.
     - closed: sign-off ``constrained`` and ``exceptions`` passed in both modes (route 5)
   * - C5
     - The asynchronous reset edge reaches ``vtx_ready``, ``tri_ready`` and
       ``res_valid`` between clock edges.
     - serious
     - Reset assertion synchronized too (plain-flop synchronizer); the port
       registers drop first, the units follow an edge later, and release in
       the opposite order.
     - Top bench reset runs: port outputs change only on ``clk`` edges.
     - closed: the bench checks that the port outputs change only on ``clk`` edges in every run

Review of the specification
---------------------------

The specification changed the plan (synchronous reset assertion, cluster
numbers, end-record register, leaf-valid vector, bias and scale in grid steps,
the reset length). It was reviewed the same way, by a reader who had no part in
it, against the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A triangle that names a vertex twice (or is collinear) gives a zero or
       tiny addend at a large exponent; added to a vertex whose other
       triangles are small, it shifts the sum away: error distance 1.35 in a
       worked case.
     - serious
     - The addend is normalized to the left in the conversion; a zero addend
       has exponent 0.
     - Precision case with a degenerate triangle in a fan of small triangles.
     - closed: precision set with degenerate triangles; the unit bench fails with the shift taken out
   * - S2
     - The specification stated no error-distance bounds and no bench section.
     - serious
     - Bounds derived from the model's measurements and stated with their
       conditions; bench figures section added.
     - The bench's error check on every cluster.
     - closed: bounds in the specification, section "Direction precision", checked by every bench run
   * - S3
     - The stream port gate opened only on the unit's reset copy, so a beat
       could transfer into an intake that was already in reset.
     - serious
     - The port gate's enable takes the undelayed port reset and the port's
       valid; synchronizers and reset copies are not gated.
     - Top bench reset runs with the source raising valid at each edge after
       the reset.
     - closed: bench run ``core_reset`` raises valid at each edge after the reset
   * - S4
     - The period formula ignored that D(N) waits for end(N-1); small
       clusters run slower than the formula.
     - minor
     - Event rules stated; the formula is given for full clusters.
     - Mixed-size bench run.
     - closed: mixed-size and alternating runs
   * - S5
     - ``vtx_ready`` rule read literally deadlocks while N+1 loads.
     - minor
     - Reworded: a header is next and no slot is free.
     - Workload run.
     - closed: workload run
   * - S6
     - ``STATUS`` reset value left out ``SHELL_LANES``.
     - minor
     - Corrected.
     - APB register test.
     - closed: bench run ``core_reset`` reads ``STATUS``
   * - S7
     - End-record framing bit defined for vertex beats only.
     - minor
     - Defined for both streams.
     - Error run.
     - closed: errors set, framing clusters on both streams
   * - S8
     - Containment claimed for clamped vertices, which lie outside the grid.
     - minor
     - Claim limited to clusters without off-grid or header errors.
     - The bench's containment check.
     - closed: containment check skips clamped and header-error clusters
   * - S9
     - ``CONTROL`` write with flush and enable together had no stated
       outcome.
     - minor
     - The flush is judged against ``enable`` after the write.
     - APB register test.
     - closed: bench run ``apb``
   * - S10
     - One unbounded flag per leaf cannot tell the verifier which side to skip.
     - minor
     - A flagged side always reads as the grid edge; the checker skips those.
     - Grid-face cases.
     - closed: grid-face set
   * - S11
     - The origin after a header error was undefined.
     - minor
     - Stated: see the specification, section "Grid snap (intake)".
     - Error run.
     - closed: errors set, origins NaN, infinite and out of range

Changes after the RTL freeze
----------------------------

The RTL was frozen at commit 103ea8f. Each later change gives its reason, the
finding that raised it, and the runs that show it changed nothing else.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - F1
     - Reason: the equivalence job. The leaf unit's round-robin arbiter read
       ``box_valid[lane]`` and the selected box ``box_leaf[granted_lane]``
       with a two-bit index into a one-lane port. Reset never reaches a state
       where the index passes the port, but the reference for equivalence
       held x there, and the proof of the netlist needed x of the reference
       to be free (``golden_x: dont_care``).
     - minor
     - The arbiter tests ``lane < LANES`` before it reads ``box_valid``; the
       selected box is lane 0 unless another lane's number holds the grant,
       so no read passes the port at any lane count. The fold registers of the
       shell unit are declared before their first use (a warning of the same
       reference). The proof no longer treats x of the reference as free.
     - Synthesis of the changed RTL gives a netlist byte-identical to route
       5's (sha256 e6f6db4f), so the layout stands; the placed netlist is
       proved equal to the changed RTL with no freedom for x
       (``make equivalence``, 20 s); sign-off's bench group passes.
     - closed: commit 8e0d72d, ``make equivalence`` and sign-off's bench group

Review of release 1.1
---------------------

Release 1.1 adds a second clock-gate level (section 8 of the architecture plan,
"Release 1.1: idle clock power and hold recovery"). Its review found the rows
below. The reason for the change after the freeze: on release 1.0's routed
netlist (route 6) idle standard-cell power is 1.055 of 8.021 mW at full load
(13.2%), 0.792 mW of it in the clock network (75.1%), and the three vertex-store
replicas draw 9.07 mW in the idle window, clocked on every edge (``make
check-power``, release 1.0). The RTL change is commit "RTL 1.1" on top of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - Idle, intake gate closed, the intake's first stage empty so its ready
       is 1: the header beat enters the skid buffer at edge 0 and is handed
       over at edge 1, but an enable register that rises only at edge 1 lets
       the gated intake miss the header and take vertex 0 as one. The same on
       the first beat after each reset, after a vertex-source pause in D and a
       triangle-source pause in T.
     - serious
     - The enable register of a stream-fed unit takes the port's valid with
       its transfer condition, so it is set at the edge that captures the
       beat; a gated unit offers ``ready`` to the registers before it only
       while its enable register is set. The port waveform is unchanged.
     - Wake-up bench ``tests/bench/dmm_wake_tb.sv`` at the ports, against the
       model: runs ``idle_start``, ``reset_first_beat``, ``vertex_pause``,
       ``triangle_pause`` and ``error_pauses`` (triangle pauses before
       triangles dropped for an index error, which take no face-normal
       ``ready``). ``make bench-wake`` passes all seven runs on the release
       1.1 RTL at commit 3bc7447. ``make test-bench-wake`` plants the hazard
       in copies of the RTL: the intake's enable register without the port's
       transfer together with its beat offered without the enable fails all
       seven runs, and the same in the triangle intake fails
       ``error_pauses``. Either half alone only delays the handover by one
       edge, which the ports do not show, and no run fails on it. Both make
       targets run in ``make ci``.
     - closed for the RTL
   * - P2
     - An APB read or a write-one-to-clear in idle: a crossing core end behind
       a gate that only stream beats open never acknowledges; ``presetn``
       alone in idle leaves the core end unreset and the next access completes
       on a stale acknowledge.
     - serious
     - The crossing's core end and the core-side registers it writes keep
       their release 1.0 gating at depth one and stay clocked in idle; either
       domain's reset clears both ends.
     - Wake-up bench runs ``apb_idle`` (register reads and write-one-to-clear
       in the idle stretch, each within 8 wait states) and ``apb_reset_idle``
       (``presetn`` alone in idle, then an access in its first cycle, with no
       stale acknowledge). Both pass in ``make bench-wake`` on the release 1.1
       RTL at commit 3bc7447. In ``make test-bench-wake`` the crossing's core
       end behind a gate that only a reset or a cluster pass opens fails
       ``apb_idle`` (and four other runs), and the APB end's acknowledge kept
       over an APB reset fails ``apb_reset_idle``.
     - closed for the RTL
   * - P3
     - Bank registers at depth two and the accumulator and leaf macros at
       depth one: the one-cycle loops into the macros' write pins lose the unit
       gate's delay at SS; an unbalanced tree moves the same time into hold at
       FF between the levels.
     - serious
     - The tree balances register arrivals across the two levels, the macro
       clock cells keep their 50 ps advance on the mean register arrival, the
       loops are timed from the first placement, and hold at the level
       boundary counts in the hold-cell target.
     - ``make loop-timing`` on route 9 at SS: accumulator loop +38.1 ps
       placed and +46.0 ps routed (read data into the bank registers; the
       registers into the write pins +425 ps), leaf loop +155.4 and +116.5 ps.
       ``make check-clocks`` on route 9: registers at depth 0, 1 and 2 within
       12 ps of the mean at SS, macro clock pins 44 to 65 ps ahead of it, port
       registers within 25.0 ps of their mean; passes at SS and FF. Hold
       cells by class in runs/clock_tree.rst.
     - closed: route 9
   * - P4
     - The idle target of 8% needs the idle clock network cut by about half,
       and the idle list left out the trunk up to the unit gates and those
       gates' clock pins.
     - minor
     - Target 9%, with the budget derived in the specification from release
       1.0's idle power by tree level; leakage recovered by threshold swap.
     - ``make power-levels`` on route 6 gave the budget (specification,
       section "Clocks, resets and gating"). ``make check-power`` on route 9:
       idle 0.776 over 7.679 mW, 10.1%, against 9%; the tap buffers that keep
       the macro and stream-input clock cells off the register nets switch in
       idle (trunk 0.499 mW against the budget's 0.41 mW).
     - missed (10.1% on route 9, 10.0% in release 1.4); the objective retired with the 1.x line in release 2.0 and stays in release 1.1's record
   * - P5
     - If scan enable forced a unit gate through its enable register, in shift
       that register's input is scan data and the gate follows it.
     - minor
     - ``test_mode`` opens every gate through the ICG's test-enable pin; no
       enable register sees it.
     - Scan flush on route 9's final netlist (``make check-scan``): 16 of 16
       chains return a random pattern.
     - closed: route 9
   * - P6
     - Scan hops between gate groups cannot all be avoided and need hold in
       shift.
     - minor
     - Counted in the hold-cell target.
     - Sign-off hold at FF in ``shift`` on route 9: +7.6 ps, the worst end a
       scan hop between two gate groups; 1,098 hold cells in all.
     - missed by 0.4 ps and 98 cells; the two objectives retired with the 1.x line in release 2.0 and stay in release 1.1's record
   * - P7
     - Removing about 2,900 hold cells raises the SLVT share by about 6% of
       itself.
     - minor
     - None needed: release 1.0 is at 9.3% of 28%.
     - ``make check-slvt`` on route 9: 12.3% of 51,109 standard cells.
     - closed: route 9
   * - P8
     - The throughput goal read as for two lanes.
     - minor
     - The block is built at one lane; the goal is 1.05 of 1,150 cycles at one
       lane.
     - Bench figure ``cluster_cycles``: 1,194 on commit "RTL 1.1" (sign-off's
       bench group), against 1,192 in release 1.0.
     - closed for the RTL; held at each later run

Review of release 1.2
---------------------

Release 1.2 adds ``CONTROL.stop_on_error`` (section 9 of the architecture plan,
"Release 1.2: stop on error, a functional ECO on the release 1.1 database"). It
is made as an ECO on release 1.1's routed database: the change is
``eco/release_1_2.patch`` on a copy of release 1.1's RTL, model and bench. Its
review found the rows below. The bench is ``eco/bench/dmm_stop_tb.sv`` (eight
runs against the patched model); ``make eco-bench`` runs it with release 1.1's
benches on the patched copy, and ``make test-eco-bench-faults`` plants four
faults in copies of the patched copy, each of which must fail its run. ``make
ci`` in a fresh clone of commit 72afc58 ran both (the stop bench's eight runs
in sign-off's coverage and mutants on the patched copy, and the four faults),
and they passed. Since release 1.3 the change is in the RTL, model and bench
themselves, and the stop-on-error bench (``tests/bench/dmm_stop_tb.sv``) runs
with the block's own configuration, with ``make bench-stop`` and with its
planted faults in ``make test-bench-stop``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - Full clusters back to back, ``stop_on_error`` at 1, cluster N with an
       index error. If the stop came when end(N) is sent (about 67 cycles
       after S(N) ends), T(N+1) would already have started and would run to
       end(N+1): ``CLUSTERS`` would read N+1 and ``ERRORS`` would hold the
       flags of both, or N if N+1's vertices came late.
     - serious
     - The stop clears ``enable`` at the edge that loads the end-record
       register (end of S(N)), from the same flag inputs: the last edge before
       T(N+1) may start. ``ERRORS`` and ``CLUSTERS`` update when end(N) is
       sent; software waits for ``STATUS.busy`` = 0. Holding T(N+1) until
       end(N) is sent was rejected: about 65 cycles a cluster, 1,257 against
       the goal of 1,207.5.
     - Runs ``back_to_back`` (the successor loaded, its first triangle beat
       offered: no record of N+1 and at most the two skid-buffer beats taken
       in 1,500 cycles after ``busy`` reads 0, ``CLUSTERS`` counting N last,
       records equal to the model) and ``late_vertices``. Fault
       ``stop_at_end_sent`` fails ``back_to_back``.
     - closed: commit 72afc58
   * - E2
     - With a late stop, software's clear and write of 0x5 could meet a stop
       of N+1 inside that window: the stop clears an ``enable`` that is
       already 0 and the write sets it, so N+1's stop is lost.
     - serious
     - With E1 no cluster is in flight after a stop. The specification states
       the resume sequence (wait for ``busy`` = 0, read, clear, write) and that
       a write of ``enable`` = 1 applied after the stop edge is the resume.
     - Run ``resume``: stop, the specified sequence, a second flagged
       cluster: two stops, each with ``CLUSTERS`` at its own cluster and the
       second ``ERRORS`` holding only the second cluster's flags.
     - closed: commit 72afc58
   * - E3
     - ``ERRORS.framing`` also carries discarded beats between clusters, which
       do not stop the block; at a later stop software may blame the stopped
       cluster for them.
     - minor
     - The specification states that ``ERRORS`` at a stop may hold bits of
       discarded beats or dropped clusters since the last clear, and that the
       end record carries the cluster's own flags.
     - Run ``stray_and_drop``: a stray triangle beat and a dropped vertex
       cluster do not stop the block; the next flagged cluster does, with
       ``ERRORS`` reading 0x124 (framing, dropped, index). Fault
       ``stop_on_stray`` fails it.
     - closed: commit 72afc58
   * - E4
     - A write of 0x3 or 0x7 at a stop edge: by the specification's old flush
       sentence ("after the write, ``enable`` 0 and ``busy`` 0") the flush
       acts; by its other sentence and the RTL (written ``enable``, ``busy``
       before the edge) it is ignored.
     - minor
     - The flush is judged on the written ``enable`` and on ``busy`` before
       the edge; the interface specification's sentence says so.
     - Run ``write_at_stop``: writes of 0x7, 0x6 and 0x1 land on the stop edge
       (found by a sweep and checked): ``enable`` reads 0, ``stop_on_error``
       the written value, the loaded cluster is not flushed and runs after the
       resume. Faults ``write_wins`` and ``flush_at_stop`` fail it.
     - closed: commit 72afc58
   * - E5
     - "Idle power within release 1.1's figure" cannot hold: the new flop is
       clocked in idle (about 1.13 uW for a depth-one clock pin) and its cone
       leaks. IR drop and full-load power had no tolerance.
     - minor
     - Idle and full-load power within 1% of release 1.1's, IR drop within
       0.05 percentage points per rail, with the flop's cost stated.
     - ``make check-power-against`` (idle and full-load standard-cell power
       of the ECO layout within 1% of release 1.1's, from the two power
       checks) and ``make check-against-release`` (IR drop per rail within
       0.05 points, from the two whole sign-off runs), both in ``make
       checks-eco``; figures in the release record (section "Release 1.2").
     - closed: release 1.2 run

Review of release 1.3
---------------------

Release 1.3 takes release 1.2's change into the RTL and places 48 groups of
spare cells, so that the next functional change can be made in the metal
layers alone (section 10 of the architecture plan, "Release 1.3: a new base
with spare cells, and release 1.2's change in the RTL"; specification,
section "Spare cells (release 1.3)"). One reviewer with no part in the change
read the requirements, the plan and the locked limits, with sign-off's help
and the kit's Liberty files for facts, and stopped after four findings when
its reading time ran out. The reviewer did not check release 1.2's own
figures, the floorplan geometry behind the 20 um distance, whether sign-off's
early run includes ``constrained``, or the kinds that the ``ID`` cone maps to.
Each row stays open until the test or run named in it has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - Each group's SDFHx1 with ``CLK`` on the tie net. The Liberty marks
       ``CLK`` as a clock pin, so the timer's setup check reports 48
       unclocked register pins in every mode and corner, and sign-off's
       ``constrained`` check fails. No ``[[allow]]`` kind covers an
       unclocked register, so ``SIGNOFF PASS`` cannot be reached.
     - serious
     - Each spare flop's ``CLK`` is connected before the clock tree to the
       nearest gated clock net below a unit gate, never the trunk or a
       depth-one net, with ``D``, ``SE`` and ``SI`` tied low. It is clocked
       only while that unit runs, counts as gated, and costs about 54 uW at
       full load for the 48 and none in idle.
     - Sign-off's ``constrained`` check on the first placed netlist with
       spares and in the release run; ``make check-gating`` (the 48 spare
       flops gated) and ``make check-idle-clocks`` (no spare flop clocked in
       the idle window) on the release layout.
     - closed: ``constrained`` PASS (19 of 19) in the release run of
       ``make signoff`` at commit 16abcc4, with each spare flop clocked below
       a unit gate (48 of 48, ``make check-spares``); 98.5% of 7,715 flops
       gated and no spare flop clocked in idle (118 clocked flops, all on the
       list of units clocked in idle). On the first placed netlist the check
       could not run (no routed net to extract); it passed on the first
       routed layout with spares (runs/spares_1_3.rst).
   * - S2
     - Trial patch (``ID`` low byte 0x03). The all-layer mode copies the
       whole changed cone (the ``apb_paddr`` decode and the read mux),
       mapped to kinds that the groups do not hold (NAND3, AO21, OA22, MAJ
       and others), and the old cone cannot be removed in a metal-only
       change. The first such cell finds no spare, and the trial cannot
       pass.
     - serious
     - In metal-only mode the patch is the logic difference only. Unchanged
       gates are kept, and the new logic is mapped with a do-not-use list
       that leaves only the groups' functions. The stage fails and names the
       function when a cell finds no spare.
     - ``make trial``: the trial patch laid in metal-only mode on release
       1.3's routed layout and judged by the trial configuration's
       ``[frozen]`` check with ``base_layers`` kept (``runs/trial_1_3.rst``);
       a planted patch with a function that no group holds fails the stage.
     - closed: ``make trial`` on release 1.3's layout (final DEF
       4cb76060190b): one spare OR2, 4 nets routed, ``frozen`` 7 of 7 with
       ``base_layers`` kept, the trial netlist equal to the trial RTL;
       a planted NAND3 patch fails the stage naming the function
       (runs/trial_1_3.rst)
   * - S3
     - A later change that uses a spare flop on a tied clock adds a clock
       sink and breaks the ``clock_tree`` keep. A scan check that leaves out
       spare flops by name passes a used spare flop that was never stitched.
     - minor
     - With S1 the spare flop already sits on its clock net, so using it
       adds no sink. The scan check leaves out only spare flops whose ``D``,
       ``SE`` and ``SI`` are still on a spare tie net, and fails on any
       other flop outside a chain.
     - ``make test-check-scan``: the scan check fails on a planted used
       spare flop left outside the chains.
     - closed: ``make test-check-scan`` fails the check on a used spare flop
       left outside the chains and passes; ``make test-check-floorplan`` does
       the same for the floorplan check, which names the flop
   * - S4
     - The group as listed is 16 cells, not 17 (119 sites), so a stage count
       of 17 a group fails on the first run. The leakage figure was an
       average over input states, not the figure with every input at 0.
     - minor
     - 16 cells a group, 768 instances, 83 um2. Leakage about 0.83 uW for
       all groups at TT with inputs at 0, from the kit's LVT tables.
     - The stage spare count (``flow/spare_check.tcl``) at every stage of
       the release run, and ``make check-spares``
       (``scripts/spare_figures.py``) on its layout: 48 groups of 16 cells.
     - closed: every stage of the release run printed ``48 groups, 768
       cells unchanged, ties intact``, and ``make check-spares`` passed on its
       layout (48 groups of 16 cells, 0 changed from the floorplan)

Review of release 1.4
---------------------

Release 1.4 adds ``ERRORS.stopped`` and ``ID`` 0x444D4D03 as a metal-only ECO
on release 1.3's routed layout (section 11 of the architecture plan, "Release
1.4: a record of the stop, as a metal-only ECO on the release 1.3 database";
specification, section "Stop record (release 1.4)"). One reviewer with no part
in the change read the requirements, the whole plan, the locked limits, the
block's configuration, the interface specification, the specification, the
integration notes and the sequencer, crossing, APB and top-level RTL, with
sign-off's help and the kit's Liberty files for facts. The reviewer found
sound the behaviour of ``stopped`` through a reset of either domain, a stop,
a clear and a ``CONTROL`` write at the stop edge, the read-data registers of
bit 9 in the base netlist, the inverted next state on an SDFHx1, and the
estimate of 20 to 32 nets rerouted. The reviewer did not check whether the
netlist has distinct stop and ``ERRORS``-write nets, whether the new nets
route on M2 and M3 alone in the band, how the shift constraints relate
``clk`` and ``pclk``, what the ``clock_tree`` item prints for the moved sink,
whether release 1.3's DEF rebuilds byte for byte, whether the proof matches a
spare register by its name, which DRC windows are sampled, or the trunk net's
slew with the new branch. Each row stays open until the test or run named in
it has passed. Release 2.0 holds the change in its RTL and retires the ECO
configuration ``foulard_dmm_eco``, the patched copy and their make targets,
so the rows name them as they ran at commit e16ff05.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - M1
     - The block's configuration keeps its four ``[[rebuilt]]`` items while
       the committed views become release 1.4's. The ``ID`` term moves the
       ``apb_pwrite`` setup arc by about 10 ps at SS on a 384 to 404 ps bound
       (2.6%, as release 1.2's change did), beyond the item's 1%, so
       ``rebuilt`` fails on ``foulard_dmm`` and the two configurations cannot
       both pass.
     - serious
     - The ``[[rebuilt]]`` items move to ``signoff/foulard_dmm_eco.toml`` with
       ``built`` on the ECO's views. The block's configuration signs the
       rebuilt release 1.3 layout off without them, and release 1.3's views
       are no longer committed.
     - Both sign-off runs of the clean-checkout ``make signoff``.
     - closed: in the clean-checkout make signoff of e16ff05 (and of e7e36d9), foulard_dmm signed off without its rebuilt items (SIGNOFF PASS, 29 passed) and foulard_dmm_eco with them on the ECO views (SIGNOFF PASS, 32 passed; rebuilt 4 of 4)
   * - M2
     - The chain whose hop passes nearest can be chain 15, the ``pclk``
       chain, whose ``u_apb`` and crossing flops lie at y 1 to 5 um beside
       the band groups ``b0_c1`` and ``b0_c2``. At FF ``pclk`` arrives at
       about 52 ps and ``clk`` at 130 to 154 ps, so the hop into the spare
       flop is about 65 ps short of hold, more than the groups' buffers can
       mend, and the clocks mix on one chain with no lockup latch.
     - serious
     - The flop is stitched only into a ``clk`` chain, at a hop between two
       trunk-clocked ``u_seq`` flops in the chain that holds
       ``control_enable``.
     - Hold at FF in ``shift`` on the ECO layout (sign-off of
       ``foulard_dmm_eco``); ``make check-scan`` (a flush through every chain
       of the ECO netlist) and the scan check's chain trace.
     - closed: chain 9 at the hop u_seq.errors[5] to u_seq.errors[7]; hold at FF in shift +6.9 ps (sign-off of foulard_dmm_eco); flush of 16 chains (make eco-checks)
   * - M3
     - The idle-clock check lists clocked flops by unit and fails on any
       other, and the gating check counts every spare flop as gated. The used
       flop keeps its top-level spare name, so ``make check-idle-clocks``
       fails and the gating figure counts it wrongly.
     - minor
     - Both checks name the used flop.
     - ``make check-idle-clocks`` and ``make check-gating`` on the ECO layout.
     - closed: make eco-checks names spare_b0_c2_sdfh_1 (119 flops clocked in idle, gating 98.5%)
   * - M4
     - "The depth-one net that clocks ``errors``": the integration notes
       count the trunk as depth 0 and call the nets behind the sequencer's
       and the crossing's gates depth one, which are closed in idle, so a
       script that follows the notes would hang the flop where it cannot
       clear in idle.
     - minor
     - The net is named by its sinks: the ungated trunk net that clocks
       ``u_seq.errors`` and ``u_seq.control_enable``.
     - ``make check-idle-clocks`` on the ECO layout, and the bench's run of a
       clear in idle with every unit gate closed, on the ECO netlist.
     - closed: make eco-checks (idle clocks); the clear in idle passes on the patched RTL and on the ECO netlist (make eco-bench-stop-netlist)
   * - M5
     - Idle power within 0.5% (3.9 uW) left out the new clock wire. The
       1.2 uW is the clock pin alone, and about 25 um of clock wire at 0.7 V
       and 900 MHz adds about 2.8 uW.
     - minor
     - The free spare flop nearest that net is taken. Idle power within 1% of
       release 1.3's and full load within 0.5%, with the wire counted.
     - ``make check-power`` on the ECO layout against release 1.3's figures.
     - closed: idle +0.13% and full load +0.01% of release 1.3's, idle 10.01% (make eco-checks)
   * - M6
     - "No surviving mutant in the new logic" cannot be measured: sign-off
       draws 30 and 20 mutants over the whole RTL, which seldom land in a few
       new lines.
     - minor
     - ``[[fault]]`` entries in the ECO configuration plant a stuck set, a
       stuck clear and a stuck read term of ``stopped``, each of which must
       fail the bench.
     - Sign-off's ``faults`` check of ``foulard_dmm_eco``.
     - closed: faults 3 of 3 (sign-off of foulard_dmm_eco)
   * - M7
     - A release 1.2 or 1.3 driver that clears with 0x1FF leaves bit 9 set, so
       ``ERRORS`` reads 0x200 after its resume where reserved bits read 0
       before.
     - minor
     - The interface specification says so (section "Stop record"), and
       ``ID`` (0x444D4D03) tells the driver the release.
     - Bench runs on the patched RTL and the ECO netlist: a clear with 0x1FF
       after a stop reads 0x200, and a clear with 0x3FF reads 0.
     - closed: the resume runs of the stop bench on the patched RTL and the ECO netlist
   * - M8
     - "No DRC marker that release 1.3 lacks" is judged on sampled windows,
       which the ECO's wires may miss.
     - minor
     - The release targets say so, and sign-off's ``routing`` check judges
       every changed wire by the LEF's rules.
     - Sign-off's ``drc`` and ``routing`` checks of ``foulard_dmm_eco``.
     - closed: drc 0 violations and the same 64,772 stock markers as release 1.3, routing PASS (sign-off of foulard_dmm_eco); make eco-drc-windows names windows 0, 24, 26 and 33 of 56, which hold 232 of the ECO's 411 new wire and via pieces, and 179 lie in none (clean-checkout make signoff)

Review of release 2.0
---------------------

Release 2.0 is the 1 GHz speed grade of the block, one layout signed off at
1.000 ns and at 1.111 ns (section 12 of the architecture plan, "Release 2.0:
the 1 GHz speed grade"; specification, section "1 GHz speed grade (release
2.0)"). One reviewer with no part in the change read the requirements, the
whole plan, both limits files, the block's configuration, the specification,
the interface specification, the accumulator, leaf, sequencer and package
RTL, the locked top testbench, the constraints, release 1.4's patch and the
records of the loop timing, the releases, the power by tree level and the
spares, with sign-off's help and the kit's Liberty files for facts. G1 to G3
were checked against the records, the RTL and the Liberty files, G4 against
sign-off's help, and G5 is reasoning from the bench source. The timing plan
was also put in a new order after the review: implementation first (SLVT,
useful skew at the macro clock pins, placement and sizing), and the RTL only
for a path still more than 3% short at placement, because that adds neither
area nor cycles. The reviewer did not check the timing of the direction unit
or of the bank queues, how many paths
lie between +47 and +131 ps at 1.111 ns (which sets the SLVT share), or
whether useful skew at the macro clock pins keeps hold at FF on the write
side. Each row stays open until the test or run named in it has passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - Release 1.4 starts placement at 54.8% of the 24,776 um2 core (spare
       cells aside) against the floorplan check's 54% within 1 point. A
       registered bank read adds 4 x 92 = 368 SDFHx1 (134 um2, +0.54 points),
       and the 500 flops first planned +0.7 points, so placement would start
       at 55.3 to 55.5% and the floorplan check would fail in CI and in
       ``make signoff``, while the die-area goal keeps the outline frozen.
     - serious
     - Implementation first, since a threshold swap costs no area. Synthesis
       is set so that the placed netlist stays inside the window, with timing
       taken at placement, and any flop added to the RTL is paid for by area
       recovery on logic with slack before the clock tree.
     - The floorplan check on every placed layout of release 2.0; starting
       utilization among the release targets.
     - closed: placed at 54.6% of the core without the spare cells (55.0%
       with them) in run ``route_2_0_d``, ``make check-floorplan`` PASS; the
       same check runs on every placement of ``make ci``. Synthesis at the
       900 MHz bin's period and a placer that keeps none of its own repair
       hold the placed netlist inside the window. The two runs that kept the
       placer's repair placed at 55.2% and failed (``place_2_0_a`` and
       ``place_2_0_b``, ``runs/grade_2_0.rst``). No flop was added to the
       RTL.
   * - G2
     - The plan took the macros' IR power as fixed by the limits. Sign-off
       adds ``macro_mw`` to each macro's own Liberty power, and
       ``fakeregfile_32x46`` carries internal power on each clock edge: the
       workload drew 64.18 mW with 58.20 mW in the macros. At 1.000 ns the
       total rises about 9% (about 69.8 mW), so ``VSS`` goes from 2.24% to
       about 2.44% and ``VDD`` from 1.81% to about 1.97%, over the 2.35%
       target and 0.06 points under the 2.5% limit.
     - serious
     - The estimate redone with the macros' power scaled by the clock. The
       ``VSS`` straps on M8 and M9 are widened or doubled in the first
       floorplan, within the layers that carry power only, and the abstract's
       power pins follow, as the integration notes say.
     - Sign-off ``ir`` of both configurations, and the first IR run on the
       placed layout with the new grid.
     - closed: sign-off ``ir`` reads ``VDD`` 1.72% and ``VSS`` 2.02% at
       1.000 ns and 1.59% and 1.87% at 1.111 ns on the final layout of run
       ``route_2_0_d``, with the M8 and M9 straps of both rails 2.0 um wide
       (1.6 um in release 1.4) and no feed point added. The 2.44% for
       ``VSS`` on release 1.4's grid is an estimate that no run measured, and
       no IR figure of the placed layout is recorded.
   * - G3
     - With the bank's read data registered, an update is written four edges
       after its head. Head A (word w) at edge k, C (word x) at k+1, D (word
       y) at k+2 and B (word w) at k+3: B's read is sampled at A's write edge
       and returns the old word, and in B's add cycle the sum register holds
       D and the previous sum C, so A's cross product is lost and the
       direction record differs from the model. ``previous_mantissa`` shifts
       only on a new sum, so an entry's age depends on bubbles, and
       ``dmm_leaf`` has only its write and written registers.
     - serious
     - If the read is registered, three history values (the sum, the previous
       sum and the one before, each with its word, base and carry), selected
       by age at the head compare, in both units.
     - A directed bench under ``tests/`` that updates one word 0, 1, 2 and 3
       slots apart, with bubbles and across queue stalls, against the model.
       It runs only if the RTL gains the stage.
     - not needed: the first placement at 1.000 ns (run ``place_2_0_a``)
       left no path short, the accumulator read path at +26.0 ps, and the
       same path routed at +44.6 ps in the 1 GHz sign-off. The RTL gains no
       stage, so the history values are not built and no directed bench is
       written.
   * - G4
     - Sign-off runs every bench with ``+period_ns`` of its design file's
       first clock, and the power workload at the period of the constraints
       within 1%. With one ``design.json`` at 1.000 ns and the 900 MHz bin's
       period only a mode variable, the 900 MHz configuration takes its power
       and IR from a workload 10% off its 1.111 ns constraints and its
       ``sdc`` check fails. With ``design.json`` at 1.111 ns the 1 GHz
       configuration fails alike.
     - serious
     - Each configuration names its own design file
       (``designs/foulard_dmm_1ghz.json`` at 1.000 ns,
       ``designs/foulard_dmm.json`` at 1.111 ns) and passes the same period
       to the constraints as ``CLK_PERIOD``.
     - Both sign-off runs of the clean-checkout ``make signoff``.
     - closed: on the final layout of run ``route_2_0_d``,
       ``foulard_dmm_1ghz`` with ``designs/foulard_dmm_1ghz.json``
       (``SIGNOFF PASS``, 29 passed, the workload at 1.000 ns) and
       ``foulard_dmm`` with ``designs/foulard_dmm.json`` (``SIGNOFF PASS``,
       28 passed, the workload at 1.111 ns), each ``sdc`` check meeting its
       own period. The clean-checkout ``make signoff`` of fcfc154 signed the
       rebuilt layout off in both bins (``foulard_dmm_1ghz`` 30 passed,
       ``foulard_dmm`` 29 passed, each with ``record`` 22 of 22; release
       record, section "Release 2.0").
   * - G5
     - The budget of 8 cycles for an added stage came from the workload's
       median (1,194 cycles against the formula's 1,188). The locked bench
       holds every cluster of the alternating and torus runs within 16 cycles
       of the formula and each torus cluster within 1.05 x 1,150 cycles, so a
       torus cluster that already deviates more leaves less than 8 cycles for
       the stage.
     - serious
     - The budget of an added stage is the smaller margin that release 1.4's
       per-cluster figures of those runs show. Implementation first adds no
       cycle.
     - The locked bench's period checks on the RTL of release 2.0.
     - closed: no stage was added, so the budget was not spent. The locked
       bench's per-cluster checks pass in sign-off's bench group of both
       runs, and the workload takes 1,194 cycles, 1.038 of the plan's 1,150.
   * - G6
     - "About 110 ps short": the routed read path of the accumulator has
       +41.3 ps at 1.111 ns, so it is about 70 ps short at 1.000 ns.
     - minor
     - About 70 ps short, 90 ps against the +20 ps target.
     - Placed timing at 1.000 ns, first run.
     - closed: the path is +44.6 ps routed at 1.000 ns
       (``u_accum.g_bank[3].u_bank.sum_mantissa[60]``, 1 GHz sign-off), not
       70 ps short, because the tree stage's repair took it by sizing and
       SLVT (11.1% of the final cells are SLVT). It was +26.0 ps in run
       ``place_2_0_a``, synthesized for 1.000 ns with the placer's repair
       kept. The release flow synthesizes for 1.111 ns and keeps none of the
       placer's repair, so its placement reads -157.8 ps with ideal clocks
       and the timing is taken at the tree stage. The 70 ps was an estimate
       from release 1.3's routed path at 1.111 ns.

Rows G1, G2, G4, G5 and G6 are closed, and G3's fix was not needed, since
no path was short at placement and the RTL keeps release 1.4's pipeline. The
runs are those of the final layout of run ``route_2_0_d`` (flow inputs of
commit 355fb86): the whole sign-off run of each configuration, recorded in
``runs/signoff.csv``, and the project checks at 1.000 ns.

Review of release 2.1
---------------------

Release 2.1 adds the two-lane derivative ``foulard_dmm_2l`` (section 13 of
the architecture plan, "Release 2.1: the two-lane derivative
``foulard_dmm_2l``"; specification, section "Two-lane derivative (release
2.1)"). The review of the plan for it read the requirements, the whole plan
and the three limits files, with sign-off's help and the kit's Liberty files
for facts. It found two serious and two minor faults. D1 was checked against
release 2.0's sign-off figures and kept, and D2 was checked against the RTL
and the interface specification and rejected. The rows below give the test or
run of each for the derivative's first full pass and its release layout.
All four rows are closed or rejected at release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - D1
     - The plan carried release 2.0's grid and IR target to the derivative.
       Everything that follows the work rises by up to 1.48 at two lanes
       (replica B about triples its accesses), so the derivative draws about
       93 mW on a core about 9% larger, about 23% more power density, and
       release 2.0's ``VSS`` drop of 2.02% becomes about 2.5%. The 3.1 mW cap
       a bump cell covered only the accumulator macros at one-lane rates.
     - serious
     - Full-load power estimated first from release 2.0's per-instance
       power, scaled by each macro's and unit's two-lane rate; the M8 and M9
       straps closer in pitch, no M1 to M7 strap over the lanes unless the
       estimate shows the need; the cap recomputed for all 14 macros.
     - The power estimate in the specification (section "Power estimate and
       grid"); sign-off ``ir`` and ``power`` of ``foulard_dmm_2l`` on the
       first routed layout and on the release layout; the full-load drop of
       the release layout by ``make grid-final``.
     - closed on the release layout (final DEF e11c4b2b1e7c). The grid came
       first, not the estimate. The derivative's floorplan drew the M8 and
       M9 straps of 2.0 um at 6.0 um a rail pair, the least pitch that the
       deck allows, and the first layout was placed and routed on it (runs
       ``place_2l_a`` and ``route_2l_a``) before the estimate was complete.
       The estimate then gave 90.1 mW at full load and 66.6 mW on the
       workload, because the accumulator macros are clocked through every
       cluster at either lane count. On release 2.0's layout stretched to
       the new core it put the 6.0 um pitch at 1.68% and 1.65% at full load,
       level with the 7.144 um pitch that centres straps on every pad, so
       the pitch was kept rather than set by the estimate, and no M1 to M7
       strap was added. The cap of 16.7 mW a bump cell for all 14 macros was
       set after the floorplan, which carries 14.10 mW. On the release layout
       sign-off reads 1.284% on ``VDD`` and 1.290% on ``VSS`` on its
       workload (66.696 mW, run ``signoff_2l_close``). The layout's own
       power scaled to full load (90.246 mW, an estimate) and solved on its
       own grid gives 1.78% and 1.79%, and the same solve with the workload
       power gives sign-off's figures. Both are within the 2.35% target.
   * - D2
     - "``STATUS.SHELL_LANES`` is a new field: release 2.0's read mux and its
       DEF change, the locked benches fail on the first ``STATUS`` read and
       ``ID`` must change."
     - rejected
     - None needed. ``STATUS`` bits 5:4 already carry ``SHELL_LANES`` and
       read 1 in release 2.0 (interface specification, section "APB"), and
       the locked bench reads the lane count from them.
     - The locked bench's ``STATUS`` checks at two lanes.
     - rejected: the locked bench passes 13 of 13 runs at two lanes and
       prints ``shell_lanes`` 2 from ``STATUS`` (runs ``signoff_2l_first``
       and ``signoff_2l_close``, group ``bench``, and the release run
       ``release_2_1``), and release 2.0's RTL and final DEF de5c7bf27151
       are unchanged in that run.
   * - D3
     - Each macro has its pins on one edge and the accumulator columns face
       each other across the bank logic, so a lane east of the ``_hi``
       column reads 184 direction bits from the column's far side, and a
       lane reading the ``_lo`` column crosses the bank logic and the other
       column. These reads are not registered and load the macro outputs
       that start the accumulator loop.
     - minor
     - Each lane's read paths reported at placement with lengths and slack;
       a short one fixed by the floorplan first, then by a register at the
       column's pin edge inside the lane-count generate, its fill cycle
       inside the 840-cycle goal, the one-lane netlist unchanged.
     - The derivative's placement report of the lane read paths; release
       2.0's final DEF rebuilt unchanged.
     - closed: ``make lane-paths`` on the first placement (run
       ``place_2l_a``) gives at least +446.3 ps on every column read into a
       lane and +117.4 ps on the tightest path, lane 0's read address into
       the low column over 103.1 um, so nothing was added. The release
       layout meets setup with +39.9 ps at SS (run ``signoff_2l_close``).
       Each lane's direction-word select takes the outputs of all eight
       accumulator macros, because the lane's column choice is a register
       that synthesis keeps, so the reads load both columns
       (specification, derivative's floorplan). Release 2.0 was rebuilt
       from fresh clones of 3cf767d and ae70521, and in the release run
       ``release_2_1``, to final DEF de5c7bf27151.
   * - D4
     - "CI covers both designs' function groups" would run sign-off checks
       that need a routed layout, and a check that cannot run fails on every
       landing.
     - minor
     - CI named per design: sign-off's lock, design and bench groups with
       coverage and mutants, the flow through global placement with its
       floorplan and scan check, the placed netlist's proof and the early
       run.
     - ``make ci`` of the first landing with the derivative.
     - closed: ``make ci`` runs both designs' steps side by side within 15
       cores, the derivative's being those named here with its pin sides,
       lane read paths and cell list. From a fresh clone of ae70521 with an
       empty build folder and an empty ``HOME`` it passed 29 of 29 steps in
       988 s, and from a fresh clone of the release commit f66f47c in 1,076
       s, beside the release run's layout.

Review of release 2.3
---------------------

Release 2.3 gives each accumulator bank a second add path, the hot path, so
that a vertex named by a run of triangles no longer stalls the triangle
stream (specification, section "Pipeline and hazards"). The change was
reviewed against the requirements, that section and the RTL at commit
d9adda2, with a unit bench and eight planted faults of the review's own
(kept outside the repository) and the locked unit bench. It found one
serious fault, four minor ones and four points that need no change. The
rows below give the fix taken and the test or run of each.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - H1
     - The locked unit bench of the accumulator (``dmm_accum_tb``) models one
       dequeue a bank a cycle. On the two-path banks its readiness, read
       enable and read address checks fail (2,603 mismatches at seed 1),
       while every word check passes. It was an extra bench of all three
       sign-off configurations, so coverage and mutants would fail.
     - serious
     - In release 2.3 the sign-off configurations ran
       ``tests/bench/dmm_accum_paths_tb.sv`` in its place: the same
       stimulus and word checks with a cycle model of both paths. In
       release 2.4 the unit bench is no longer locked and has the cycle
       model of both paths as well, and it runs again among the extra
       benches.
     - ``make bench-accum`` and ``make bench-accum-paths`` with their
       planted faults (``make test-bench-accum``, ``make
       test-bench-accum-paths``); sign-off ``coverage`` and ``mutants``.
     - closed in release 2.4
   * - H2
     - At d9adda2 the specification still described the one-path bank and
       the interface specification the stalled periods.
     - minor
     - The hot path's specification landed (37b4be0, 0700e27), with this
       review.
     - Review of the specification at the release commit.
     - closed
   * - H3
     - The mend adds about 1,040 um2 of placed cells, against the 600 um2 on
       which the die-area goals were set, so the outline at 54% may pass
       the goal.
     - minor
     - Starting utilization measured on each placement and the outline
       sized from it (specification, section "Area budget"). Release 2.0's
       54% outline is 27,630 um2 of die, over its goal of 27,500 um2; the
       derivative's is 29,872 of 30,000 um2.
     - ``make check-floorplan`` on each placement; sign-off ``goals``.
     - open: release 2.0's die is 27,630 um2, and its ``goals`` check
       fails in both bins (runs ``signoff_2_3_1ghz`` and ``signoff_2_3_900``)
   * - H4
     - The specification said that the hot path gives up its vertex once its
       sum is written back; the RTL gives it up once the give-back is
       issued, two cycles before the write.
     - none
     - Wording changed to "given back". The write in flight holds the
       accumulator busy and the main path forwards it.
     - The paths bench's release passes (reuse at once after a give-back).
     - closed
   * - H5
     - A fan in which every triangle also names one other vertex of the
       centre's bank takes 264 cycles for 256 triangles: the hot path takes
       the centre only after the queue has backed up.
     - minor
     - The specification states the bound as two updates a bank a cycle and
       gives this case's 264 cycles.
     - The review's own bench (case ``fan_own_all``); not in the project's
       benches.
     - closed in the specification; not covered by a project bench
   * - H6
     - An acquire cycle still reads both macros of the bank for the head,
       whose sum the hot path takes from the main path.
     - none
     - None: acquires are rare, and the read enable would otherwise depend
       on the late acquire decision.
     - Workload power (sign-off ``power``).
     - kept
   * - H7
     - The stage gates' enables and the hot plan now pass through the
       hot-word compare, the candidate select and the match compare.
     - minor
     - The main path keeps its own plan and shifters, and the hot path no
       longer takes the main path's carry into its plan register
       (b0d4b6c).
     - Routed timing at SS.
     - closed: setup +41.6 ps (release 2.0's design) and +28.0 ps
       (derivative) at SS in sign-off
   * - H8
     - A vertex replaced by an acquire cannot be taken again in the next
       cycle, since it would be the entry behind the head, which blocks the
       acquire.
     - none
     - None, structural.
     - None.
     - no case
   * - H9
     - A planted fault that releases the vertex without the clean bit leaves
       the function unchanged, since the give-back fires in the same cycle.
     - none
     - None: an equivalent change.
     - None.
     - no case

Review of release 2.4
---------------------

Release 2.4 lets each accumulator bank keep its hot vertex until two
triangles in a row have not named it, and issue the hot vertex's updates from
anywhere in a 12-entry queue that closes up as entries leave, while the main
path takes the oldest entry of any other vertex (specification, section
"Pipeline and hazards"). The change was reviewed at commit 472c077 against the
requirements, that section and section "Cluster period", and the RTL of
``dmm_accum_queue``, ``dmm_accum_bank`` and ``dmm_accum``. The review ran
``make bench-fan`` at one and two lanes, ``make bench-accum-paths`` (seeds 1
to 3), sign-off's ``bench`` and ``mutants`` groups of ``foulard_dmm_1ghz``,
and a unit bench and fifteen planted faults of its own, kept outside the
repository. It found no functional error. It found one serious fault, which
fails sign-off and ``make ci``, five minor ones, and four hazards of the
change that are sound.

``make bench-fan`` gives the figures that the specification states, with
every record equal to the model's. A fan and the triangles (5, 6, r) take 260
cycles, as the strips do. Rim steps 5, 10, 112, 117 and 122 take 261 to 265
cycles, 10 of the 36 bipyramids take 262 to 270, and the same-bank pair takes
288. The periods are 1,195 cycles for ``fan_period`` and ``fan_five_period``
and 1,194 for ``torus_period`` at one lane, and 812, 812 and 811 at two.
Sign-off's ``bench`` group passed with 13 of 13 items and ``cluster_cycles``
at 1,194.

The review's bench drives ``dmm_accum`` with the stimulus of the paths bench,
three rate orders and a stress set of six vertices, each named up to three
times in a triangle. It keeps a cycle model of the release 2.4 rules and
checks in every cycle ``update_ready``, ``empty``, each bank's read enable and
address, each queue's count, and each write by address and whole word against
the sequential reference after that add. Every word is read back after each
pass. Seeds 1 to 30 pass. Over them the model counted these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Count
   * - Acquire while the old hot vertex has updates waiting
     - 2,643
   * - Old hot vertex on the main path in the cycle after its give-back
     - 2,228
   * - The same two cycles after, and three or four cycles after from the
       macros
     - 423 and 1,299
   * - Release in the cycle in which a triangle names the released vertex
     - 570
   * - Acquire of an update whose triangle names the vertex again
     - 4,652
   * - Triangle naming the hot vertex three times
     - 5,282
   * - Acquire meeting the sum stage behind an idle main path
     - 373
   * - Queue holding 12 updates
     - 12,851
   * - Triangle taken with three updates at 10 queued, two at 11
     - 9,594 and 13,633

Each planted fault, a one-line change to a copy of the RTL, failed seeds 1
and 2 of the review's bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - File
     - First failing check
   * - The old hot vertex's oldest update also leaves in an acquire cycle
     - queue
     - read address
   * - Three updates taken at 11 queued
     - queue
     - ``update_ready``
   * - The main path takes the youngest entry
     - queue
     - read address
   * - An entry behind two leaving ones moves up by one
     - queue
     - read address
   * - Port 2 placed behind port 0 alone
     - queue
     - read address
   * - Port 2 does not name the hot vertex for the run counter
     - queue
     - queue count
   * - Acquire at 3 queued
     - queue
     - write
   * - Give-back only in idle cycles
     - bank
     - write
   * - Run counter not cleared by an acquire
     - bank
     - read address
   * - Run over after one triangle
     - bank
     - read address
   * - Release with the slot buffer not empty
     - bank
     - read enable
   * - The main path never takes its previous sum
     - bank
     - write word
   * - The hot path's first operand behind an idle main path is the previous sum
     - bank
     - write word
   * - A give-back keeps the queue's word in the operand stage
     - bank
     - write address
   * - The hot path's first plan ignores the main path's carry
     - bank
     - write word

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - Q1
     - Sign-off runs ``dmm_accum_paths_tb`` and ``dmm_fan_tb`` among the
       extra benches of all three configurations. On this RTL the paths
       bench fails at every seed (9,189 mismatches at seed 1 in readiness,
       reads and writes), because its cycle model takes updates from the
       head of an 8-entry queue. Its final word checks all pass. Since
       81c70ce the configurations also run ``fan_steps_intake`` and
       ``bipyramid_intake``, which fail with 5 of 126 rim steps and 10 of 36
       bipyramids over the strips' 260 cycles. Sign-off's ``mutants`` check
       needs every run to pass with no mutant on, and ``make ci`` runs both
       benches, so both fail.
     - serious
     - The paths bench's model takes the release 2.4 rules (the oldest
       update of each path, the run counter, room for 12) and counts the
       cases above, and its planted faults are renewed. The two rim-step
       runs leave the extra benches and ``make ci`` as a listed miss until
       they pass.
     - ``make bench-accum-paths``, ``make test-bench-accum-paths``, ``make
       bench-fan`` and sign-off ``mutants`` in each configuration.
     - closed in release 2.4: both accumulator benches model the 11-entry
       queue of 0d47822 and pass (ec792df); the rim-step runs run by ``make
       bench-fan-orders`` as a listed miss; sign-off ``mutants`` in runs
       ``signoff_2_4_1ghz``, ``signoff_2_4_900`` and ``signoff_2_4_2l``
   * - Q2
     - A vertex made hot and then named in every other triangle stays hot,
       because its run never ends. A vertex of its bank named in every
       triangle then shares the main path with the bank's other vertices at
       1.5 updates a cycle. After 16 triangles that make vertex h hot, 240
       triangles (c, h, z) and (c, x, z) in turn, with c, h and the x in one
       bank, take 369 cycles with ``update_ready`` low in 113. The same 240
       triangles with no run before them take 240 cycles, because c is
       acquired. The order is not a manifold, since edge (c, h) lies in 120
       triangles, but the interface accepts it and the specification does
       not list it among the orders that stall.
     - minor
     - The specification lists the order. A run rule that weighs the main
       path's next vertex against the hot one would take it at one a cycle.
       None of the bench-fan sets needs that.
     - The review's bench, case ``kept hot``, the same figures at seeds 1
       to 30.
     - open: listed among the orders that stall in the specification,
       section "Pipeline and hazards"
   * - Q3
     - The specification says that a bank takes one update a cycle of its
       hot vertex and one of its other vertices. In an acquire cycle it
       takes one, since the main path takes none and the old hot vertex's
       next update waits. The run counter restarts at an acquire and does
       not count a triangle taken in that cycle, so a run ends with the
       second triangle taken after the acquire cycle.
     - minor
     - The specification states both.
     - The review's bench, whose model follows the RTL here.
     - closed: the specification, section "Pipeline and hazards", states
       both
   * - Q4
     - Project checks, sections "Shared-vertex bench" and "Accumulator
       paths bench", still describe release 2.3. They say that sign-off runs
       only the first five runs of ``dmm_fan_tb``, give the failures of
       b0d4b6c (``fan_five_period`` among them, which now passes) as the
       present state, and describe a model that takes up to two updates from
       the head of the queue.
     - minor
     - Both sections rewritten with the fix of Q1.
     - Review of the document with Q1.
     - closed: project checks, sections "Shared-vertex bench" and
       "Accumulator benches", rewritten (f406cf8, 19a6485, b4c52d9)
   * - Q5
     - The main path's word and slot now come from twelve compares with the
       hot word, a find-first over 12 entries and a 12-way select. They
       feed the macros' read address, the slot buffer's exponent read and
       the alignment plan into the operand stage. The acquire decision,
       through the match compare on that word, also selects the hot path's
       slot and removes entries, which sets the close-up shifts into all 12
       entries. In release 2.3 the word and slot came from an 8-way pointer
       read, two compares and a 2-way select. These paths were not timed in
       this review.
     - minor
     - Placed timing at SS of the queue's registers to the read address
       pins, the plan registers and the queue's entries, against the +20 ps
       target. A path that is short can take back the mark per entry of
       51617f7, which moves the compares off it at 35.6 um2 a queue (that
       commit's estimate).
     - Placed and routed timing at 1.000 ns.
     - closed: with every path in, the final layouts meet setup at SS
       with +39.1 ps (release 2.0's design, ``layout_2_4_b``) and +37.8 ps
       (derivative, ``layout_2l_2_4_b``) in the flow
   * - Q6
     - The change adds 112 flops: 26 a queue (12 entries of 8 bits and a
       count, in place of 8 entries, two pointers and a count) and a 2-bit
       run counter a bank. A generic mapping of ``dmm_accum`` alone onto the
       LVT library at SS, without the restricted list, gives 3,310 um2
       against 3,160 um2 at 8139274, about 150 um2 more (an estimate).
     - minor
     - Starting utilization measured on the first placement of each design
       against the outlines of 81c70ce and the die-area goals.
     - ``make check-floorplan`` on each placement; sign-off ``goals``.
     - closed: at 11 entries the placed netlists start at 54.3% (500 rows
       by 3,750 sites, 28,071 um2 of die, goal 28,200) and 54.4% (520 by
       3,900, 30,331 um2, goal 30,500) (``layout_2_4_b``,
       ``layout_2l_2_4_b``)
   * - Q7
     - Order of one vertex's updates. An acquire while the old hot vertex
       has updates waiting, a release in the cycle in which a triangle names
       that vertex, the old vertex's next update on the main path one, two
       or more cycles after its give-back, and triangles that name a vertex
       two or three times, also on the acquired update. A vertex is on one
       path at a time, and the give-back enters the main path in the acquire
       cycle, in which the main path issues nothing. The old vertex's later
       updates are forwarded from the give-back or read after its write.
     - none
     - None needed.
     - The review's bench (seeds 1 to 30) and its faults on the oldest
       entry, the acquire cycle and the give-back.
     - no case
   * - Q8
     - The hot path's first operand on an acquire. It is the main path's
       newer sum when the update met the operand stage, the previous sum
       when it met the sum stage behind another update, and the sum
       register when the main path was idle in between. The last case can
       now occur behind updates of the hot vertex (373 times). A give-back
       is never the first operand, because the run counter holds the next
       acquire at least two triangles after the last.
     - none
     - None needed.
     - The review's bench and its faults on the first operand and the
       first plan.
     - no case
   * - Q9
     - Capacity. In every cycle in which a queue holds updates, the main
       path's oldest entry leaves, or else the hot path's. The room rule
       (two updates at 11 queued, three at 10) therefore never takes a
       queue past 12, and no update is lost.
     - none
     - None needed.
     - The review's bench, which checks each queue's count every cycle,
       and its faults on the room rule, the close-up and the port places.
     - no case
   * - Q10
     - Run counter, pass start, reset, drain and ``empty``. The counter is
       not cleared at pass start, which is harmless because every bank gives
       up its hot vertex before ``empty`` rises. A reset clears it. Because
       an acquire restarts it, a vertex given back by an acquire cannot be
       taken again within two triangles, which row H8 held by structure in
       release 2.3.
     - none
     - None needed.
     - The review's bench (``empty`` every cycle, a pass from the first
       cycle after a drain, a reset in mid-traffic with a dirty hot vertex)
       and its faults on the run counter and the release.
     - no case

After the review the queue was cut to 11 entries (0d47822), so that the
derivative's placed netlist starts within half a point of 54% on an outline
within its die-area goal. The room rule became two updates at 10 queued and
three at 9. The review's bench, with its model set to 11 entries, passed
seeds 1 to 10 on 0d47822. ``make bench-fan`` on 0d47822 gives the figures
that the specification states: the rim steps over the strips are 5, 10, 110,
112, 117 and 122 (261 to 265 cycles), 10 of the 36 bipyramids take 262 to
271, and the same-bank pair takes 290. Around vertex 3 (bank 3) rim steps 5,
10, 117 and 122 take 262 to 267 cycles. Full clusters of the slowest fans
(step 122 around vertex 0, step 10 around vertex 3) and bipyramid (step 5)
take 1,202, 1,203 and 1,205 cycles at one lane and 819, 820 and 822 at two,
within the cluster-period bound.
