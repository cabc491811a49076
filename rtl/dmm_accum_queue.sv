module dmm_accum_queue (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode,
  input  logic [2:0]      enqueue,
  input  logic [2:0][4:0] enqueue_word,
  input  logic [2:0]      enqueue_slot,
  input  logic            take_second,
  output logic            room_two,
  output logic            room_three,
  output logic            backlog,
  output logic            head_valid,
  output logic [4:0]      head_word,
  output logic [2:0]      head_slot,
  output logic            second_valid,
  output logic [4:0]      second_word,
  output logic [2:0]      second_slot
);

  logic [7:0][7:0] entry;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [2:0]      second_pointer;
  logic [3:0]      count;
  logic [1:0]      removed;

  // the bank takes its head every cycle, so a full queue still frees one entry at the edge
  assign head_valid = count != 4'd0;
  assign second_valid = count > 4'd1;
  assign room_two = ~count[3];
  assign room_three = count <= 4'd6;

  // the hot path may take a vertex only while the queue holds half its depth
  assign backlog = count >= 4'd4;

  assign second_pointer = read_pointer + 3'd1;
  assign head_word = entry[read_pointer][4:0];
  assign head_slot = entry[read_pointer][7:5];
  assign second_word = entry[second_pointer][4:0];
  assign second_slot = entry[second_pointer][7:5];
  assign removed = 2'(head_valid) + 2'(take_second);

  // entry of each port, in port order
  logic [2:0][2:0] position;
  logic [1:0]      added;

  assign position[0] = write_pointer;
  assign position[1] = write_pointer + 3'(enqueue[0]);
  assign position[2] = position[1] + 3'(enqueue[1]);
  assign added = 2'(enqueue[0]) + 2'(enqueue[1]) + 2'(enqueue[2]);

  logic gated_clk;

  dmm_icg u_icg (
    .clk(clk),
    .enable(rst | (|enqueue) | head_valid),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // entries
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (enqueue[0] && position[0] == 3'(i)) begin
        entry[i] <= {enqueue_slot, enqueue_word[0]};
      end else if (enqueue[1] && position[1] == 3'(i)) begin
        entry[i] <= {enqueue_slot, enqueue_word[1]};
      end else if (enqueue[2] && position[2] == 3'(i)) begin
        entry[i] <= {enqueue_slot, enqueue_word[2]};
      end
    end
  end

  // pointers
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(added);
      read_pointer <= read_pointer + 3'(removed);
      count <= count + 4'(added) - 4'(removed);
    end
  end

endmodule
