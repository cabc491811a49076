Foulard-DMM unit interfaces
===========================

This document fixes the ports between the units of ``foulard_dmm``. The
function of each unit is in the specification (``doc/plan.rst``); the outside
view is in the interface specification (``doc/interface.rst``).

Conventions
-----------

* Every core unit has ``clk``, ``rst`` (its own registered reset copy, active
  high, synchronous) and ``test_mode`` (to the test enable of its clock gates).
  Every register bank of a unit sits behind a ``dmm_icg`` whose enable is
  ``rst | (unit condition)``, below the unit's own gate (specification,
  section "Clocks, resets and gating"). Registers with a reset value reset
  synchronously on ``rst``.
* ``dmm_intake``, ``dmm_tri_intake`` and ``dmm_result`` hold their unit gate
  inside, below the port registers, and take its enable as ``unit_enable``,
  whose default of 1 leaves the gate open where a unit bench does not connect
  it. The other units get a gated ``clk`` from their gate at the top.
* A valid/ready pair transfers when both are high at a rising edge of ``clk``.
  Data is held while valid is high and ready is low.
* A "pulse" is high for exactly one ``clk`` cycle.
* Vertex indices are 7 bits, triangle numbers 8 bits (0 to 255), triangle
  counts 9 bits (1 to 256), vertex counts 8 bits (1 to 128), leaf numbers 6
  bits, slots 1 bit.
* Memory ports use the wrapper's names below. A read presented in cycle k
  returns data in cycle k+1 for ``dmm_sram_256x64``, ``dmm_rf_32x46`` and
  ``dmm_rf_64x64``, and in cycle k+2 for ``dmm_sram_256x128``, whose read data
  is registered in the wrapper.

Memory wrappers
---------------

``dmm_sram_256x128`` (vertex-store replica) and ``dmm_sram_256x64`` (triangle
store)::

  input  logic          clk
  input  logic          test_mode    // dmm_sram_256x128 only: its gates' test enable
  input  logic          enable       // chip enable: read or write this cycle
  input  logic          write        // with enable: write, else read
  input  logic [7:0]    address
  input  logic [W-1:0]  write_data
  output logic [W-1:0]  read_data

``dmm_rf_32x46`` and ``dmm_rf_64x64`` (1R1W, one clock for both ports)::

  input  logic          clk
  input  logic          read_enable
  input  logic [A-1:0]  read_address
  output logic [W-1:0]  read_data
  input  logic          write_enable
  input  logic [A-1:0]  write_address
  input  logic [W-1:0]  write_data   // every bit written; the mask pins are tied to all ones

Each wrapper instantiates its macro as ``u_ram`` (single port) or ``u_rf``
(1R1W). ``dmm_sram_256x128`` clocks its macro through ``u_macro_gate``, enabled
by ``enable``, and ``read_pending`` through ``u_pending_gate``, enabled by
``enable`` or a pending read. Read data is undefined after a cycle without a read, and the units never
use it then. A single-port read in the cycle of a write to the same macro is
never made. The simulation model of each macro is the project's own
(``rtl/models/``), since the kit's register-file models have the wrong ports
and its RAM models OR the written word into the old one.

``foulard_dmm`` owns all 14 wrappers and multiplexes their inputs by the
sequencer's owner flags (one-hot, registered in ``dmm_seq``). Read data goes to
every consumer unmuxed.

dmm_intake
----------

::

  vtx_valid, vtx_ready, vtx_data[127:0]       port side, skid buffer inside
  input  rst_port          // undelayed core reset: drops vtx_ready first and releases it last
  input  enable            // CONTROL.enable, level
  input  flush             // pulse, only when idle and disabled
  input  load_slot         // slot to load next
  input  load_slot_free    // level: that slot may be loaded
  input  write_allow       // level: replicas may be written this cycle
  output vs_write          // write all three replicas this cycle
  output vs_address[7:0]   // {slot, index}
  output vs_write_data[127:0]
  output header_taken      // pulse: a header was taken into load_slot
  output header_cluster[2:0], header_count[7:0], header_error
  output load_busy         // level: a vertex cluster is part-way through loading (first vertex written, not done)
  output load_done         // pulse: the last vertex of the cluster was written
  output busy              // level: skid buffer, pipeline or status not empty, for the unit gate
  input  unit_enable       // unit gate enable, from dmm_seq (default 1)
  output load_off_grid     // pulse with load_done: some vertex was clamped
  output load_framing      // pulse with load_done: a vertex beat had bit 127 set
  output stray_beat        // pulse: a beat was discarded between clusters (ERRORS.framing)
  output skid_empty        // level, for STATUS.idle

A header is taken only when ``enable`` is 1 and ``load_slot_free`` is 1. The
header's fields are reported with ``header_taken``; the sequencer records them
in the slot table. Vertices are written only when ``write_allow`` is 1, one a
cycle.

dmm_tri_intake
--------------

::

  tri_valid, tri_ready, tri_data[63:0]        port side, skid buffer inside
  input  rst_port
  input  unit_enable         // unit gate enable, from dmm_seq (default 1)
  input  flush
  output head_valid          // level: a first beat waits at the head, no pass running
  output head_cluster[2:0]
  input  head_drop           // pulse: discard the waiting cluster through its last beat
  input  pass_start          // pulse: start the triangle pass on the waiting cluster
  input  pass_slot           // vertex-store slot of the cluster
  input  pass_count[7:0]     // its vertex count
  output ts_write, ts_address[7:0], ts_write_data[63:0]   triangle store, one write a beat
  output vs_read             // read replicas A, B, C this cycle; equal to tri_valid_out & tri_ready_out
  output vs_address_a[7:0], vs_address_b[7:0], vs_address_c[7:0]   {slot, i0}, {slot, i1}, {slot, i2}
  output reads_done          // level from the cycle after the last beat of the pass until pass_start; 1 after reset
  output pass_end            // pulse: the cycle after the last beat of the pass was taken
  output pass_triangles[8:0] // triangles taken, valid with pass_end
  output pass_index_error, pass_overflow, pass_framing, pass_displacement   // valid with pass_end
  output stray_beat
  output skid_empty
  output tri_valid_out       // to dmm_fnorm: the head triangle is ready to be handed over
  input  tri_ready_out       // from dmm_fnorm: it can take the positions of one more triangle
  output tri_index0[6:0], tri_index1[6:0], tri_index2[6:0]

A triangle is handed over in the cycle in which ``tri_valid_out`` and
``tri_ready_out`` are both high, and its three position reads are issued in the
same cycle (``vs_read``). Its positions are on the replicas' read data two
cycles later, where ``dmm_fnorm`` takes them without a handshake. In the same
cycle the beat leaves the skid buffer and the triangle word is written to the
store (``ts_write``, ``ts_address`` is the triangle number).

The triangle word is written to the store as specified, with a non-finite bias
or scale replaced by zero and bit 59 set for a triangle with an index error;
bits 63:60 are zero. Triangles with an index error are written but not handed
over and issue no reads. Beats past the 256th are discarded without a write up
to the last beat. ``pass_end`` and ``reads_done`` follow the last beat of the
pass, whether that triangle was handed over, skipped or discarded.
``pass_displacement`` counts every stored triangle, those with an index error
included. After a reset or a flush, beats without the first-beat bit are
discarded without ``stray_beat``; after the first cluster, each such beat
between clusters gives one ``stray_beat`` pulse. Beats discarded by
``head_drop`` give none.

dmm_fnorm
---------

::

  input  tri_valid, output tri_ready       // tri_ready is a function of one register
  input  tri_index0..2[6:0]
  input  position_a[127:0], position_b[127:0], position_c[127:0]   vertex-store read data, replicas A, B, C
  output update_valid, input update_ready
  output update_index0..2[6:0]
  output update_mantissa_x, _y, _z[25:0]
  output update_exponent[5:0]
  output empty              // no triangle accepted and not yet sent on the update port

The unit holds the position buffer. A triangle accepted at a rising edge (its
reads were issued in the cycle before that edge) has its positions on
``position_a``, ``position_b`` and ``position_c`` in the second cycle after
that edge, and the unit captures the edge vectors then, whatever the state of
``update_ready``. The buffer has four entries. ``tri_ready`` is high while
fewer than four triangles are accepted and not yet taken into the rounding
stage, which allows one triangle a cycle with ``tri_ready`` taken straight
from a register.

Three stages follow the buffer: block rounding, the six products, and the two
differences with the conversion into the output register. Every stage holds
while ``update_valid`` is high and ``update_ready`` is low. With
``update_ready`` high, a triangle reaches the update port four cycles after
its positions arrive.

dmm_accum
---------

::

  input  pass_start         // pulse: clears the touched vector
  input  update_valid, output update_ready, update_index0..2, update_mantissa_x.._z, update_exponent
  output empty              // slot buffer, queues and bank pipelines empty
  output count_saturated    // level, sticky from pass_start
  output touched[127:0]
  // per bank b = 0..3, both macros of the bank get the same address and data
  output bank_read_enable[b], bank_read_address[b][4:0]
  input  bank_read_data_lo[b][45:0], bank_read_data_hi[b][45:0]
  output bank_write_enable[b], bank_write_address[b][4:0], bank_write_data[b][91:0]

dmm_dir
-------

::

  input  pass_start          // pulse
  input  pass_count[7:0]
  input  pass_cluster[2:0]
  input  touched[127:0]
  output bank_read_enable[b], bank_read_address[b][4:0]
  input  bank_read_data_lo[b][45:0], bank_read_data_hi[b][45:0]
  output bank_write_enable[b], bank_write_address[b][4:0], bank_write_data[b][45:0]   same word into both macros
  output record_valid, input record_ready, output record_data[127:0]
  output pass_end            // pulse: last record handed to dmm_result and last write done

dmm_spass and dmm_shell
-----------------------

``dmm_spass`` instantiates ``SHELL_LANES`` lanes (``g_lane[k].u_lane``) of
``dmm_shell`` and schedules their reads.

::

  input  pass_start, pass_slot, pass_triangles[8:0]
  output ts_read, ts_address[7:0];  input ts_read_data[63:0]
  output vs_read[r], vs_address[r][7:0];  input vs_read_data[r][127:0]     r = lane (replica A, B, C)
  output bank_read_enable_lo[b], bank_read_address_lo[b][4:0], bank_read_enable_hi[b], bank_read_address_hi[b][4:0]
  input  bank_read_data_lo[b][45:0], bank_read_data_hi[b][45:0]
  output box_valid[l], input box_ready[l], output box_leaf[l][5:0], box_min[l][62:0], box_max[l][62:0], box_faces[l][5:0]
  output pass_end            // pulse: every lane has sent its last box and dmm_leaf has merged it (box_ready handshake done)
  output pass_faces[5:0]     // OR of all face flags of the pass, valid with pass_end

``box_faces`` bits are x low, x high, y low, y high, z low, z high.

dmm_leaf
--------

::

  input  box_valid[l], output box_ready[l], box_leaf[l], box_min[l], box_max[l], box_faces[l]
  output merge_idle          // no box in flight
  input  readout_start       // pulse
  output record_valid, input record_ready, output record_data[127:0]
  output readout_end         // pulse: the 64th leaf record was handed on and every leaf-valid bit is clear
  output leaf_read_enable, leaf_read_address[5:0]     // both macros read the same word
  input  leaf_read_data_min[63:0], leaf_read_data_max[63:0]
  output leaf_write_enable, leaf_write_address[5:0]
  output leaf_write_data_min[63:0], leaf_write_data_max[63:0]

``dmm_leaf`` takes the parameter ``LANES`` (default ``SHELL_LANES``) for the
width of its box ports, as ``dmm_spass`` does.

dmm_result
----------

::

  input  rst_port
  input  unit_enable         // unit gate enable, from dmm_seq (default 1)
  input  dir_valid, output dir_ready, input dir_data[127:0]
  input  leaf_valid, output leaf_ready, input leaf_data[127:0]
  input  end_valid, output end_ready, input end_data[127:0]
  output res_valid, input res_ready, output res_data[127:0]
  output end_sent            // pulse: an end record left on the port
  output empty

At most one source is valid at a time, because the sequencer orders the
phases; the unit takes the sources in the order direction, leaf, end.

dmm_seq
-------

Owns the phases, the slot table (per slot: loaded, cluster number, vertex count,
off-grid, header-error and framing flags), the end-record register, the
core-side registers and every unit enable. It drives:

::

  phase_t, phase_d, phase_s, phase_l           // registered phase flags
  vs_owner_intake, vs_owner_tri, vs_owner_shell   // one-hot, replica input mux
  ts_owner_tri, ts_owner_shell
  acc_owner_accum, acc_owner_dir, acc_owner_shell
  memory-group gate enables (triangle store, accumulator macros, leaf macros)
  unit-gate enables unit_enable_intake, _tri_intake, _fnorm, _accum, _dir, _spass, _leaf, _result
  end_valid, end_data[127:0] to dmm_result
  creg_* (core register access from dmm_cdc): creg_valid, creg_write, creg_address[9:0], creg_write_data[31:0], creg_read_data[31:0], creg_error
  status_busy, status_idle (to dmm_cdc for synchronization into pclk)

dmm_cdc, dmm_apb
----------------

``dmm_apb`` (``pclk``) decodes the address, answers ``ID`` and ``STATUS``
itself, and passes core-register accesses to ``dmm_cdc``. ``dmm_cdc`` holds the
request (write flag, address, write data) stable in ``pclk`` registers, flips a
request toggle, and the core end, after a ``dmm_sync``, presents
``creg_valid`` for one ``clk`` cycle, captures ``creg_read_data`` and
``creg_error``, and flips the acknowledge toggle, which returns through a
``dmm_sync``. Both ends are held in reset while either domain is in reset.
``dmm_apb`` ends an access with ``apb_pslverr`` when the core is seen in reset
before the acknowledge arrives.
