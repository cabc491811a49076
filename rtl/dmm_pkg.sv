package dmm_pkg;

  // sizing
  // the two-lane derivative sets the lane count by the define DMM_SHELL_LANES
`ifdef DMM_SHELL_LANES
  parameter int SHELL_LANES = `DMM_SHELL_LANES;
`else
  parameter int SHELL_LANES = 1;
`endif
  parameter int SCAN_CHAINS = 16;

  // cluster limits
  parameter int MAX_VERTICES = 128;
  parameter int MAX_TRIANGLES = 256;
  parameter int LEAVES = 64;

  // grid
  parameter int GRID_BITS = 21;
  parameter int GRID_MAX = (1 << GRID_BITS) - 1;

  // accumulator word
  parameter int ACC_MANT = 26;
  parameter int ACC_EXP = 6;
  parameter int ACC_COUNT = 8;
  parameter int ACC_WORD = 3 * ACC_MANT + ACC_EXP + ACC_COUNT;
  parameter int ACC_BANKS = 4;

  // packed direction: sign, 4-bit exponent, 10-bit fraction per component
  parameter int PDIR_COMP = 15;
  parameter int PDIR_BITS = 3 * PDIR_COMP;

  // record types on res_data[127:126]
  parameter logic [1:0] REC_DIR = 2'd0;
  parameter logic [1:0] REC_LEAF = 2'd1;
  parameter logic [1:0] REC_LEAF_UNBOUNDED = 2'd2;
  parameter logic [1:0] REC_END = 2'd3;

  // vertex index to accumulator bank and word
  function automatic logic [1:0] acc_bank(input logic [6:0] index);
    acc_bank = index[1:0] ^ index[3:2] ^ index[5:4] ^ {1'b0, index[6]};
  endfunction

  function automatic logic [4:0] acc_word(input logic [6:0] index);
    acc_word = index[6:2];
  endfunction

endpackage
