package dmm_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_CLUSTERS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h444D4D03;

  localparam int GRID_MAX = (1 << 21) - 1;
  localparam int LEAVES = 64;

  // case files
  localparam int VTX_DEPTH = 2048;
  localparam int TRI_DEPTH = 4096;
  localparam int EXP_DEPTH = 4096;
  localparam int REF_DEPTH = 4096;
  localparam int IDX_DEPTH = 1024;
  localparam int MAX_STREAM_CLUSTERS = 32;

  // output-cluster flags written by the generator
  localparam int FLAG_MASK_BODY = 1;
  localparam int FLAG_CONTAINMENT = 2;
  localparam int FLAG_BOUND = 4;
  localparam int FLAG_STATS = 8;

  // provisional direction error bounds, edges of at least 512 steps
  localparam real BOUND_WORST_ED = 1.0 / 128.0;
  localparam real BOUND_MED = 1.0 / 1024.0;

  // containment slack against double rounding, in grid steps
  localparam real CONTAINMENT_SLACK = 1.0e-6;

  // stretches in which the bound gate monitors watch every clock gate
  typedef enum int {
    WATCH_NONE,
    WATCH_IDLE,
    WATCH_STARVED,
    WATCH_IDLE_ACCESS
  } gate_watch_t;

  gate_watch_t gate_watch = WATCH_NONE;
  int gates_watched = 0;
  int gates_clocked = 0;

  function automatic real fp16_to_real(logic [15:0] bits);
    real magnitude;
    int exponent;
    exponent = int'(bits[14:10]);
    if (exponent == 0)
      magnitude = real'(bits[9:0]) * (2.0 ** -24);
    else
      magnitude = (1.0 + real'(bits[9:0]) / 1024.0) * (2.0 ** (exponent - 15));
    return bits[15] ? -magnitude : magnitude;
  endfunction

  function automatic bit fp16_finite(logic [15:0] bits);
    return bits[14:10] != 5'h1F;
  endfunction

  // bias or scale as the block takes it: a value that is not finite counts as zero
  function automatic real shell_value(logic [15:0] bits);
    return fp16_finite(bits) ? fp16_to_real(bits) : 0.0;
  endfunction

  function automatic bit fp32_finite(logic [31:0] bits);
    return bits[30:23] != 8'hFF;
  endfunction

  function automatic real fp32_to_real(logic [31:0] bits);
    real magnitude;
    int exponent;
    exponent = int'(bits[30:23]);
    if (exponent == 0)
      magnitude = real'(bits[22:0]) * (2.0 ** -149);
    else
      magnitude = (1.0 + real'(bits[22:0]) / 8388608.0) * (2.0 ** (exponent - 127));
    return bits[31] ? -magnitude : magnitude;
  endfunction

  function automatic real abs_real(real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic string record_text(logic [127:0] record);
    case (record[127:126])
      2'd0: return $sformatf("direction v%0d n%0d count %0d zero %0d d (%04h %04h %04h)", record[122:116],
                             record[125:123], record[115:108], record[107], record[15:0], record[31:16], record[47:32]);
      2'd3: return $sformatf("end n%0d vertices %0d triangles %0d faces %06b flags %07b", record[125:123],
                             record[122:115], record[114:106], record[105:100], record[99:93]);
      default: return $sformatf("leaf type %0d min (%0d %0d %0d) max (%0d %0d %0d)", record[127:126],
                                record[20:0], record[41:21], record[62:42], record[83:63], record[104:84],
                                record[125:105]);
    endcase
  endfunction

endpackage
