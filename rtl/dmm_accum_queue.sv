module dmm_accum_queue #(
  parameter int DEPTH = 12
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode,
  input  logic [2:0]      enqueue,
  input  logic [2:0][4:0] enqueue_word,
  input  logic [2:0]      enqueue_slot,
  input  logic            hot_keep,
  input  logic [4:0]      hot_word,
  input  logic            acquire,
  output logic            room_two,
  output logic            room_three,
  output logic            backlog,
  output logic            hot_named,
  output logic            main_valid,
  output logic [4:0]      main_word,
  output logic [2:0]      main_slot,
  output logic            hot_waiting,
  output logic [2:0]      hot_slot
);

  // Entries stay in arrival order from entry 0 and close up as updates leave. An entry is
  // marked when it updates the hot vertex: the hot path takes the oldest marked entry and the
  // main path the oldest unmarked one, so each vertex keeps its own order.
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][4:0]  word;
  logic [DEPTH-1:0][2:0]  slot;
  logic [DEPTH-1:0]       hot;
  logic [COUNT_BITS-1:0]  count;
  logic [DEPTH-1:0]       valid;

  for (genvar i = 0; i < DEPTH; i++) begin : g_valid
    assign valid[i] = count > COUNT_BITS'(i);
  end

  // at least one entry leaves every cycle while the queue holds any
  assign room_two = count <= COUNT_BITS'(DEPTH - 1);
  assign room_three = count <= COUNT_BITS'(DEPTH - 2);
  assign backlog = count >= COUNT_BITS'(4);

  // oldest entry of each path
  logic [DEPTH-1:0] main_first;
  logic [DEPTH-1:0] hot_first;

  always_comb begin
    main_first = '0;
    hot_first = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (valid[i] && !hot[i]) begin
        main_first = DEPTH'(1) << i;
      end
      if (valid[i] && hot[i]) begin
        hot_first = DEPTH'(1) << i;
      end
    end
  end

  assign main_valid = |main_first;
  assign hot_waiting = |hot_first;

  always_comb begin
    main_word = '0;
    main_slot = '0;
    hot_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      main_word = main_word | (word[i] & {5{main_first[i]}});
      main_slot = main_slot | (slot[i] & {3{main_first[i]}});
      hot_slot = hot_slot | (slot[i] & {3{hot_first[i]}});
    end
  end

  // The main path's entry leaves every cycle, to the hot path when the vertex is acquired,
  // and the hot path's entry leaves unless the hot path takes the acquired one instead.
  logic [DEPTH-1:0]      removed;
  logic [DEPTH-1:0]      kept;
  logic [DEPTH-1:0][1:0] shift;

  assign removed = main_first | (hot_first & {DEPTH{~acquire}});
  assign kept = valid & ~removed;

  assign shift[0] = '0;

  for (genvar i = 1; i < DEPTH; i++) begin : g_shift
    assign shift[i] = shift[i - 1] + 2'(removed[i - 1]);
  end

  logic [COUNT_BITS-1:0] kept_count;

  always_comb begin
    kept_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      kept_count = kept_count + COUNT_BITS'(kept[i]);
    end
  end

  // entry of each port, in port order, behind the kept entries
  logic [2:0][COUNT_BITS-1:0] position;

  assign position[0] = kept_count;
  assign position[1] = kept_count + COUNT_BITS'(enqueue[0]);
  assign position[2] = position[1] + COUNT_BITS'(enqueue[1]);

  // marks of the next cycle
  logic [4:0] next_hot_word;
  logic       next_hot_valid;

  assign next_hot_word = acquire ? main_word : hot_word;
  assign next_hot_valid = acquire | hot_keep;

  logic [2:0] port_hot;
  logic [2:0] port_named;
  logic [DEPTH-1:0] entry_hot;

  for (genvar p = 0; p < 3; p++) begin : g_port
    assign port_hot[p] = next_hot_valid & (enqueue_word[p] == next_hot_word);
    assign port_named[p] = enqueue[p] & hot_keep & (enqueue_word[p] == hot_word);
  end

  assign hot_named = |port_named;

  for (genvar i = 0; i < DEPTH; i++) begin : g_mark
    assign entry_hot[i] = acquire ? (word[i] == main_word) : (hot[i] & hot_keep);
  end

  // closed-up entries, then the new ones
  logic [DEPTH+1:0]      kept_wide;
  logic [DEPTH+1:0][1:0] shift_wide;
  logic [DEPTH+1:0][4:0] word_wide;
  logic [DEPTH+1:0][2:0] slot_wide;
  logic [DEPTH+1:0]      hot_wide;

  assign kept_wide = {2'b00, kept};
  assign shift_wide = {4'b0000, shift};
  assign word_wide = {10'd0, word};
  assign slot_wide = {6'd0, slot};
  assign hot_wide = {2'b00, entry_hot};

  logic [DEPTH-1:0][4:0] next_word;
  logic [DEPTH-1:0][2:0] next_slot;
  logic [DEPTH-1:0]      next_hot;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      next_word[k] = word[k];
      next_slot[k] = slot[k];
      next_hot[k] = entry_hot[k];
      for (int p = 2; p >= 0; p--) begin
        if (enqueue[p] && position[p] == COUNT_BITS'(k)) begin
          next_word[k] = enqueue_word[p];
          next_slot[k] = enqueue_slot;
          next_hot[k] = port_hot[p];
        end
      end
      for (int d = 2; d >= 0; d--) begin
        if (kept_wide[k + d] && shift_wide[k + d] == 2'(d)) begin
          next_word[k] = word_wide[k + d];
          next_slot[k] = slot_wide[k + d];
          next_hot[k] = hot_wide[k + d];
        end
      end
    end
  end

  logic gated_clk;

  dmm_icg u_icg (
    .clk(clk),
    .enable(rst | (|enqueue) | (count != '0)),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    word <= next_word;
    slot <= next_slot;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hot <= '0;
      count <= '0;
    end else begin
      hot <= next_hot;
      count <= kept_count + COUNT_BITS'(enqueue[0]) + COUNT_BITS'(enqueue[1]) + COUNT_BITS'(enqueue[2]);
    end
  end

endmodule
