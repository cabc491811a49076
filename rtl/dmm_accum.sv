module dmm_accum
  import dmm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                test_mode,
  input  logic                                pass_start,
  input  logic                                update_valid,
  output logic                                update_ready,
  input  logic [6:0]                          update_index0,
  input  logic [6:0]                          update_index1,
  input  logic [6:0]                          update_index2,
  input  logic [ACC_MANT-1:0]                 update_mantissa_x,
  input  logic [ACC_MANT-1:0]                 update_mantissa_y,
  input  logic [ACC_MANT-1:0]                 update_mantissa_z,
  input  logic [ACC_EXP-1:0]                  update_exponent,
  output logic                                empty,
  output logic                                count_saturated,
  output logic [MAX_VERTICES-1:0]             touched,
  output logic [ACC_BANKS-1:0]                bank_read_enable,
  output logic [ACC_BANKS-1:0][4:0]           bank_read_address,
  input  logic [ACC_BANKS-1:0][45:0]          bank_read_data_lo,
  input  logic [ACC_BANKS-1:0][45:0]          bank_read_data_hi,
  output logic [ACC_BANKS-1:0]                bank_write_enable,
  output logic [ACC_BANKS-1:0][4:0]           bank_write_address,
  output logic [ACC_BANKS-1:0][ACC_WORD-1:0]  bank_write_data
);

  // target bank of each update port
  logic [2:0][6:0] index;
  logic [2:0][1:0] target;

  assign index[0] = update_index0;
  assign index[1] = update_index1;
  assign index[2] = update_index2;

  for (genvar p = 0; p < 3; p++) begin : g_port
    assign target[p] = acc_bank(index[p]);
  end

  // room in every target queue
  logic [ACC_BANKS-1:0][2:0] hit;
  logic [ACC_BANKS-1:0]      room_two;
  logic [ACC_BANKS-1:0]      room_three;
  logic [ACC_BANKS-1:0]      bank_room;
  logic                      slot_available;
  logic                      accept;

  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_room
    logic need_two;
    logic need_three;

    for (genvar p = 0; p < 3; p++) begin : g_hit
      assign hit[b][p] = target[p] == 2'(b);
    end

    assign need_two = (hit[b][0] & hit[b][1]) | (hit[b][0] & hit[b][2]) | (hit[b][1] & hit[b][2]);
    assign need_three = &hit[b];
    assign bank_room[b] = (room_two[b] | ~need_two) & (room_three[b] | ~need_three);
  end

  // with no triangle offered, the ready does not depend on the index lines
  assign update_ready = ~rst & slot_available & (~update_valid | (&bank_room));
  assign accept = update_valid & update_ready;

  // slot buffer: a main and a hot read port per bank
  logic [2:0]                               write_slot;
  logic                                     slots_empty;
  logic [2*ACC_BANKS-1:0][2:0]              issue_slot;
  logic [2*ACC_BANKS-1:0][ACC_EXP-1:0]      issue_exponent;
  logic [2*ACC_BANKS-1:0]                   release_valid;
  logic [2*ACC_BANKS-1:0][2:0]              operand_slot;
  logic [2*ACC_BANKS-1:0][3*ACC_MANT-1:0]   operand_mantissa;

  dmm_accum_slots u_slots (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .write(accept),
    .write_addend({update_exponent, update_mantissa_z, update_mantissa_y, update_mantissa_x}),
    .available(slot_available),
    .write_slot(write_slot),
    .empty(slots_empty),
    .issue_slot(issue_slot),
    .issue_exponent(issue_exponent),
    .release_valid(release_valid),
    .operand_slot(operand_slot),
    .operand_mantissa(operand_mantissa)
  );

  // Bank queues and pipelines. A vertex lives in one bank and on one of its paths at a time, and
  // each path takes its updates in arrival order, with the ports of one triangle in order 0, 1,
  // 2: the updates of a vertex are applied in triangle order, and a triangle that names the
  // vertex twice adds in port order.
  logic [ACC_BANKS-1:0][31:0] bank_touched;
  logic [ACC_BANKS-1:0]       bank_saturated;
  logic [ACC_BANKS-1:0]       bank_busy;

  for (genvar b = 0; b < ACC_BANKS; b++) begin : g_bank
    logic       backlog;
    logic       hot_named;
    logic       main_offered;
    logic [4:0] main_word;
    logic       hot_waiting;
    logic [2:0] waiting_slot;
    logic       acquire;
    logic       hot_valid;
    logic [4:0] hot_word;

    dmm_accum_queue u_queue (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .enqueue(hit[b] & {3{accept}}),
      .enqueue_word({acc_word(index[2]), acc_word(index[1]), acc_word(index[0])}),
      .enqueue_slot(write_slot),
      .hot_valid(hot_valid),
      .hot_word(hot_word),
      .acquire(acquire),
      .room_two(room_two[b]),
      .room_three(room_three[b]),
      .backlog(backlog),
      .hot_named(hot_named),
      .main_valid(main_offered),
      .main_word(main_word),
      .main_slot(issue_slot[2 * b]),
      .hot_waiting(hot_waiting),
      .hot_slot(waiting_slot)
    );

    dmm_accum_bank u_bank (
      .clk(clk),
      .rst(rst),
      .test_mode(test_mode),
      .pass_start(pass_start),
      .drain(slots_empty),
      .taken(accept),
      .backlog(backlog),
      .hot_named(hot_named),
      .main_offered(main_offered),
      .main_word(main_word),
      .main_slot(issue_slot[2 * b]),
      .hot_waiting(hot_waiting),
      .waiting_slot(waiting_slot),
      .acquire(acquire),
      .hot_valid(hot_valid),
      .hot_word(hot_word),
      .hot_slot(issue_slot[2 * b + 1]),
      .main_release(release_valid[2 * b]),
      .hot_release(release_valid[2 * b + 1]),
      .main_exponent(issue_exponent[2 * b]),
      .hot_exponent(issue_exponent[2 * b + 1]),
      .main_operand_slot(operand_slot[2 * b]),
      .hot_operand_slot(operand_slot[2 * b + 1]),
      .main_mantissa(operand_mantissa[2 * b]),
      .hot_mantissa(operand_mantissa[2 * b + 1]),
      .read_enable(bank_read_enable[b]),
      .read_address(bank_read_address[b]),
      .read_data({bank_read_data_hi[b], bank_read_data_lo[b]}),
      .write_enable(bank_write_enable[b]),
      .write_address(bank_write_address[b]),
      .write_data(bank_write_data[b]),
      .touched(bank_touched[b]),
      .saturated(bank_saturated[b]),
      .busy(bank_busy[b])
    );
  end

  assign empty = slots_empty & ~(|bank_busy);

  // touched vector in vertex order
  for (genvar i = 0; i < MAX_VERTICES; i++) begin : g_touched
    assign touched[i] = bank_touched[acc_bank(7'(i))][acc_word(7'(i))];
  end

  // count saturation, sticky through the pass
  logic flag_clk;

  dmm_icg u_flag_icg (
    .clk(clk),
    .enable(rst | pass_start | (|bank_saturated)),
    .test_enable(test_mode),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst || pass_start) begin
      count_saturated <= 1'b0;
    end else if (|bank_saturated) begin
      count_saturated <= 1'b1;
    end
  end

endmodule
