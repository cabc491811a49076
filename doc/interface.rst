Foulard-DMM interface specification
===================================

This document gives everything that is seen at the ports and at the APB
registers of ``foulard_dmm``, fully enough to verify the block from. Record and
beat formats and the arithmetic are in the specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge of the block
     - Function
   * - ``clk``
     - in
     - 1
     - -
     - south
     - Core clock, 1.000 ns or 1.111 ns by bin (see `Clock and bins`_)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     - -
     - south
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``vtx_valid``, ``vtx_ready``, ``vtx_data``
     - in, out, in
     - 1, 1, 128
     - ``clk``
     - west
     - Vertex stream
   * - ``tri_valid``, ``tri_ready``, ``tri_data``
     - in, out, in
     - 1, 1, 64
     - ``clk``
     - west
     - Triangle stream
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - east
     - Result stream
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB control
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - ``pclk``
     - south
     - APB address (bytes) and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - south
     - APB read data and response
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - south
     - Test controls, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk`` (0 to 14), ``pclk`` (15)
     - south
     - Scan chains

Every output is driven from a register. ``scan_out`` carries the last flop of
its chain; in functional mode its value has no meaning.

Clock and bins
~~~~~~~~~~~~~~

Release 2.0 comes in two bins from one layout, which differ only in the
period of ``clk``. The function, the registers, the ports and their timing
budgets in ns are the same in both, and ``pclk`` is 10 ns in both. Releases
1.0 to 1.4 run ``clk`` at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - Bin
     - ``clk`` period
     - Cluster period, full clusters at one lane
     - Measured on the workload
   * - 1 GHz
     - 1.000 ns
     - at most 1,207 cycles, 1.207 us
     - 1,194 cycles, 1.194 us
   * - 900 MHz
     - 1.111 ns
     - at most 1,207 cycles, 1.341 us
     - 1,194 cycles, 1.327 us

The cluster period is a count of ``clk`` cycles, the same in both bins (see
`Bench figures`_), so a cluster takes about 10% less time in the 1 GHz bin.

The two-lane derivative ``foulard_dmm_2l`` (release 2.1) has the
same ports, registers and port budgets at 1.000 ns only. Its two shell lanes
take a full cluster in at most 1.05 x 800 = 840 cycles, and the workload
measured 811 cycles (0.811 us) in the derivative's sign-off run
``signoff_2_2_2l``. ``STATUS`` bits 5:4 read 2 in the derivative, where
release 2.0 reads 1, and ``ID`` is 0x444D4D03 in both.
The measured figure is ``cluster_cycles`` of the workload run in sign-off's
bench group, at the period of each bin (runs ``signoff_2_2_1ghz`` and
``signoff_2_2_900``).

Streams
-------

A beat transfers at a rising edge of ``clk`` at which ``valid`` and ``ready``
are both high. A source holds ``valid`` and the data until the beat transfers.
``vtx_ready`` and ``tri_ready`` are driven from registers and may be low in any
cycle; the source must not wait for ``ready`` before raising ``valid``.
``res_valid`` and ``res_data`` come from registers and stay unchanged while
``res_valid`` is high and ``res_ready`` is low. Each port has a two-entry skid
buffer, so ``ready`` high means that the beat is taken, whatever the block does
in that cycle.

The two input streams are independent. The vertices of cluster N+1 may arrive
before, during or after the triangles of cluster N, and the order in which the
block takes beats from the two streams is free. Within a stream, beats are taken
in order.

Back-pressure
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Low when
   * - ``vtx_ready``
     - A header is next and no slot is free, or ``CONTROL.enable`` is 0; or
       the replicas are in use by the triangle or shell pass and the skid
       buffer is full; or in reset.
   * - ``tri_ready``
     - No triangle pass is running and the skid buffer holds a first beat; or
       the face-normal pipeline is stalled by a full accumulator queue or slot
       buffer; or in reset.
   * - ``res_valid``
     - No record is ready; or in reset.

Except in reset, ``ready`` falls only when both entries of the skid buffer are
full, so a port can take up to two beats after its condition arises.

With ``res_ready`` low the block keeps order: the direction pass of cluster N+1
does not start before end(N) has been sent, and the shell pass of N+1 does not
start before every leaf of N has been read out.

Framing
~~~~~~~

After a core reset or a flush, each input stream discards beats until a beat
with its first-beat bit set. These discards set no flag.

* Vertex stream: a header is followed by ``count`` vertex beats. A beat that is
  due to be a header and is not one is discarded and sets
  ``ERRORS.framing``. A vertex beat with the first-beat bit set is taken as a
  vertex and sets the cluster's framing flag.
* Triangle stream: beats from a first beat to a last beat form the cluster. A
  beat after a last beat that is not a first beat is discarded and sets
  ``ERRORS.framing``. A beat inside a cluster with the first-beat bit set is
  taken as a triangle of that cluster and sets its framing flag. Triangles past
  the 256th are discarded up to the last beat and set the overflow flag.
* A cluster starts only when the cluster numbers of the two streams agree; the
  stream that is behind loses whole clusters (specification, section "Cluster
  matching").

Results
~~~~~~~

For each cluster, in this order: ``count`` direction records in vertex order, 64
leaf records in leaf order, and one end record. Records of different clusters
never interleave. Formats are in the specification, section "Records on
res_data".

A triangle that names a vertex at or above the vertex count is skipped: it adds
to no normal, no count and no leaf, and it sets the index-error flag. A vertex
that no triangle names has a zero normal, a count of 0 and direction (+0, +0,
+0), and its shell points are its snapped position.

Errors
~~~~~~

.. list-table::
   :header-rows: 1

   * - Condition
     - End-record flag
     - ``ERRORS`` bit
   * - Vertex coordinate off the grid or not finite (clamped)
     - off-grid
     - 0
   * - Origin not a whole number of steps, not finite, or out of range
     - header error
     - 1
   * - Triangle index at or above the vertex count (triangle skipped)
     - index error
     - 2
   * - Neighbourhood count saturated at 255
     - count saturated
     - 3
   * - More than 256 triangles (rest dropped)
     - triangle overflow
     - 4
   * - First-beat bit inside a cluster, or a discarded beat between clusters
     - framing (inside a cluster only)
     - 5
   * - Bias or scale not finite (taken as zero)
     - displacement
     - 6
   * - Shell point beyond the grid on some face (saturated)
     - unbounded faces
     - 7
   * - Cluster dropped by cluster matching
     - -
     - 8

Every end-record flag also sets its ``ERRORS`` bit when the end record is sent.

APB
---

The slave follows the AMBA APB protocol (APB4 without ``PPROT`` and
``PSTRB``). Accesses use ``apb_paddr[11:2]``; bits 1:0 are ignored. An address
that is not in the table completes with ``apb_pslverr`` high, and a write to it
changes nothing. Local registers answer with no wait state. Core registers
cross to ``clk`` and back, and a core-register access completes within 8 wait
states unless a reset ends it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - local
     - 0x444D4D03 (releases 1.4 and 2.0); 0x444D4D02 (releases 1.2 and 1.3);
       0x444D4D01 (releases 1.0 and 1.1)
     - Block identification
   * - 0x004
     - ``CONTROL``
     - RW
     - core
     - 0x1
     - bit 0 ``enable``; bit 1 ``flush`` (write-only, reads 0); bit 2
       ``stop_on_error`` (release 1.2 on; reserved before)
   * - 0x008
     - ``STATUS``
     - RO
     - local
     - 0x4 + (``SHELL_LANES`` << 4) while the core is in reset
     - bit 0 ``busy``; bit 1 ``idle``; bit 2 ``core_in_reset``; bits 5:4
       ``SHELL_LANES``
   * - 0x00C
     - ``ERRORS``
     - W1C
     - core
     - 0x0
     - bits 8:0 as in the table above; bit 9 ``stopped`` (release 1.4
       on; reserved before, see `Stop record`_)
   * - 0x010
     - ``CLUSTERS``
     - RO
     - core
     - 0x0
     - End records sent, 32 bits, wrapping

``enable`` at 0 stops the block from starting new clusters: no new header is
taken, no cluster matching is done and no new triangle pass starts. Clusters
that have started run to their end record. ``flush`` written as 1 acts when the
written ``enable`` bit is 0 and ``busy`` is 0 before the ``clk`` edge at which
the core applies the write: both intakes then discard their partial input and
any vertex cluster loaded but not started, and wait for a first beat. The flush
also empties both ports' skid buffers, so every beat taken at or before the edge
at which the core applies the write is discarded. No cluster starts at the edge
at which a flush acts. In any other case the flush is ignored. A write of 0x3
therefore sets ``enable`` and ignores the flush. The ``enable`` that the
register holds after that edge does not enter the rule, so a flush written at a
stop edge (see `Stop on error`_) is judged on the written ``enable`` and on
``busy`` before the edge.

Writes to ``ID``, ``STATUS`` and ``CLUSTERS`` complete without error and change
nothing. Reserved bits read as 0 and ignore writes.

``busy`` is 1 while any cluster is between the start of its triangle pass and
the transfer of its end record on the result port. ``idle`` is 1 when ``busy``
is 0, no vertex cluster is loaded or being loaded, and the stream skid buffers
are empty. ``core_in_reset`` is 1 while the core reset, as seen in the ``pclk``
domain, is asserted. ``busy``, ``idle`` and ``core_in_reset`` are synchronized
into ``pclk`` one bit at a time, so for one ``pclk`` cycle while they change a
read may mix old and new values: ``busy`` and ``idle`` may both read 0 or both
read 1, and ``busy`` or ``idle`` may read 1 beside ``core_in_reset``.

Stop on error
~~~~~~~~~~~~~

Release 1.2 adds ``CONTROL.stop_on_error`` (bit 2, read-write, reset 0,
cleared by the core reset like the rest of ``CONTROL``). With it at 1, the
``clk`` edge at which the end-record register of a cluster is loaded (the end of
the cluster's shell pass) with any end-record flag set (bits 93 to 105 of the
end record: the flags of the table in `Errors`_, bits 0 to 7) also clears
``CONTROL.enable``. That edge is the last one before the next cluster's triangle
pass may start, so no cluster starts after the flagged one, and no cluster is
in flight behind it. The flagged cluster's leaf records and end record are still
sent; ``ERRORS`` and ``CLUSTERS`` still update when its end record is sent.
Release 1.3 has the same function in its RTL, and its ``ID`` reads 0x444D4D02
as in release 1.2, since the function has not changed. Release 1.4 keeps the
stop as it is and adds a record of it, ``ERRORS.stopped`` (see `Stop
record`_). Release 2.0 has the stop and its record in the RTL, with release
1.4's behaviour and ``ID``.

* What stops: a cluster whose end record carries a flag. What does not stop:
  ``ERRORS`` bits with no end record, that is a discarded beat between clusters
  (``ERRORS.framing``) and a cluster dropped by cluster matching (bit 8). They
  set their bits as before, so every stop belongs to the cluster that
  ``CLUSTERS`` counts last. ``ERRORS`` read at a stop may therefore also hold
  bits from discarded beats or dropped clusters since the last clear; the end
  record carries the cluster's own flags.
* Resume: software waits for ``STATUS.busy`` = 0, reads ``ERRORS`` and
  ``CLUSTERS``, clears ``ERRORS`` by writing 0x3FF (0x1FF in releases 1.2 and
  1.3), and writes ``CONTROL`` with ``enable`` = 1 (0x5 keeps
  ``stop_on_error`` set). A write of ``enable`` = 1 that the core applies after
  the stop edge is that resume.
* With ``stop_on_error`` at 0 the block behaves as in release 1.1.
* ``STATUS``, the streams, the records and the cluster period are as in release
  1.1.

.. list-table:: Behaviour by release
   :header-rows: 1

   * - Release
     - ``ID``
     - ``CONTROL`` bit 2
     - Flagged cluster
     - ``ERRORS`` bit 9
   * - 1.0, 1.1
     - 0x444D4D01
     - reserved: reads 0, writes ignored
     - the block goes on with the next cluster
     - reserved: reads 0, writes ignored
   * - 1.2, 1.3
     - 0x444D4D02
     - ``stop_on_error``
     - with ``stop_on_error`` at 1, ``enable`` is cleared when the cluster's
       end record is loaded
     - reserved: reads 0, writes ignored
   * - 1.4, 2.0
     - 0x444D4D03
     - ``stop_on_error``
     - as in releases 1.2 and 1.3
     - ``stopped``, set at the stop edge

Stop record
~~~~~~~~~~~

Release 1.4 adds ``ERRORS`` bit 9 ``stopped``. After a late read a driver
cannot tell a stop from its own pause, since both leave ``enable`` at 0, and
``ERRORS`` may hold bits of events that never stop the block. ``stopped`` is
set only by a stop. Release 1.4 made it by a change of the metal layers of
release 1.3's layout. Release 2.0 has it as a register of the RTL, with the
same behaviour and the same ``ID`` (0x444D4D03), since ``ID`` gives the
register set and not the bin.

* Set: at the stop edge, the ``clk`` edge at which ``stop_on_error`` at 1 and
  a flagged cluster's end-record load clear ``enable`` (see `Stop on
  error`_). With ``stop_on_error`` at 0 it is never set.
* Clear: a write to ``ERRORS`` with bit 9 at 1 clears it at the ``clk`` edge
  at which the core applies the write. A write with bit 9 at 0 leaves it.
* Reset: the core reset clears it with the rest of ``ERRORS``. ``presetn``
  alone leaves it.
* It has no effect on the block. A resume with bit 9 still set runs as usual,
  and a later stop leaves it set.

The stop edge comes before the flagged cluster's end record is sent, while the
cluster's own bits of ``ERRORS`` are set when the end record is sent. A read
between the two can return bit 9 set and the cluster's bits still clear. Once
``STATUS.busy`` reads 0 both are set.

A driver written for releases 1.2 and 1.3 clears ``ERRORS`` with 0x1FF. On
releases 1.4 and 2.0 that leaves bit 9 set, so after its resume ``ERRORS``
reads 0x200 where reserved bits read 0 before. ``ID`` tells a driver which
register set it has.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* APB write to ``CONTROL`` while a cluster runs: the new ``enable`` applies at
  the next cluster start; the running cluster is not affected.
* APB write to ``CONTROL`` applied at a stop edge (release 1.2 on): the
  stop wins for ``enable``, which reads 0 after the edge, so a stop is never lost;
  ``stop_on_error`` takes the written value. A flush in that write is judged on
  the written ``enable`` and on ``busy`` before the edge, which is 1 while the
  flagged cluster is in its shell pass, so it is ignored: a write of 0x7 at the
  stop edge leaves ``enable`` at 0, ``stop_on_error`` at 1 and a loaded cluster
  in place. The stop is judged on ``stop_on_error`` as held before the edge,
  so from release 1.4 on ``stopped`` is set at that edge whatever value the write
  gives ``stop_on_error``.
* ``ERRORS`` write-one-to-clear in the same ``clk`` cycle as a new error on
  that bit: the bit stays set (the new error wins). For bit 9 (release 1.4 on)
  the new error is a stop, so a clear of bit 9 applied at a stop edge leaves it
  set. A read straight after a clear returns the register with the cleared
  bits at 0 unless a new error set them again.
* Read of ``CLUSTERS`` or ``ERRORS`` while it changes: the value is the
  register's value at the ``clk`` edge at which the core takes the request,
  before any update at that edge. All 32 bits come from that edge.
* An acknowledge and the core reset seen at the same ``pclk`` edge: the access
  may end with OKAY or with ``apb_pslverr``. Either way the core reset then
  clears any effect of it.
* The two input streams: the source must be able to send all vertices of
  cluster N+1 while no triangle of N+1 is taken, and the two streams must stay
  within three clusters of each other, or cluster matching may drop the wrong
  one.
* Two accesses never overlap: APB issues one at a time, and the block holds
  ``apb_pready`` low until the core has answered.

Resets
------

Both resets are active low and may assert at any time. Both clocks must run
while either reset is asserted. The minimum length of each reset is 60 ns
(6 ``pclk`` cycles).

Derivation. A reset is sampled by a two-flop synchronizer, so it reaches the
logic two or three edges after it falls. One more edge passes it through the
per-unit reset copies, and one more clocks every unit once with its gates forced
open: five edges of the reset's own clock. For ``presetn`` that is 50 ns. For
``rst_n`` the core needs 5 ``clk`` cycles (5.6 ns), but the crossing's ``pclk``
end must also be held in reset: the core reset reaches the ``pclk`` domain
through a synchronizer in two or three ``pclk`` edges and holds the crossing
from the next edge, 40 ns. Both are rounded up by one ``pclk`` cycle to 60 ns.

Core reset (``rst_n``) alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* At most four rising ``clk`` edges after ``rst_n`` falls, ``vtx_ready``,
  ``tri_ready`` and ``res_valid`` are low, and they stay low until the core has
  left reset. They change only on ``clk`` edges. ``res_valid`` may fall while
  ``res_ready`` is low, and the record it held is lost. Beats taken in the last edges
  before ``ready`` fell are lost, as is all cluster state: the loaded slots, the
  accumulator, the leaf-valid vector and the records not yet sent.
* ``CONTROL``, ``ERRORS`` and ``CLUSTERS`` return to their reset values.
* An APB access to a core register that is in flight when the core reset is
  seen in ``pclk``, or that starts while it is seen, completes with
  ``apb_pslverr`` and changes nothing. One that starts while the core reset is
  seen ends with no wait state. Local registers answer as usual. The
  core reset is seen in ``pclk`` at most five ``pclk`` edges after ``rst_n``
  falls, so an access that ends earlier may still end with OKAY.
* After release, each input stream discards beats until a first beat, and
  cluster matching brings the two streams to the same cluster. ``ready`` rises
  no earlier than the edge after the units have left reset. Core-register accesses that start
  within four ``pclk`` cycles after ``rst_n`` rises may still see the core in
  reset and complete with ``apb_pslverr``; software reads ``STATUS`` until
  ``core_in_reset`` is 0.

APB reset (``presetn``) alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``apb_pready`` is low while the APB slave is in reset, and an access in flight
  is abandoned. The core's end of the crossing is held in reset too, so no
  half-finished request is applied, and no request is applied a second time. A
  request that the core had already applied stays applied. The ``pclk`` end
  returns its request toggle to 0 one ``pclk`` cycle after its reset has been
  sent to the ``clk`` end, so the order holds while the two synchronizers
  resolve fewer than nine ``clk`` edges apart (each crossing is bounded to
  1 ns).
* The core keeps running: streams, clusters and the core registers are not
  affected.
* After release, ``apb_pready`` stays low until the slave has left reset (at
  most five ``pclk`` cycles), so an access that starts in the first cycle after
  release completes normally once it rises.

Both resets together
~~~~~~~~~~~~~~~~~~~~

The block behaves as after both single resets: all state returns to reset
values. The order of release is free.

Bench figures
-------------

The workload run of the top-level bench streams full clusters (128 vertices,
256 triangles) back to back with the source and the sink always ready, and
prints ``FIGURE cluster_cycles N``: the cycles between consecutive end records
in the steady state (the median over the clusters after the first two). It also
prints ``FIGURE shell_lanes N``, read from ``STATUS``. It then leaves the block
idle for a stretch and prints the times in ns that bound the full-load window
and the idle window, from which the power figures are taken.

``cluster_cycles`` is counted in ``clk`` cycles and must be at most 1.05 x
1,150 cycles at one lane in either bin, and at most 1.05 x 800 cycles at two
lanes. The bench takes the period of ``clk``
from ``+period_ns``, which sign-off sets from the bin's design file, so the
times that it prints are those of the bin.
