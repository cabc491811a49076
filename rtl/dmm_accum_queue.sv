module dmm_accum_queue #(
  parameter int DEPTH = 11
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode,
  input  logic [2:0]      enqueue,
  input  logic [2:0][4:0] enqueue_word,
  input  logic [2:0]      enqueue_slot,
  input  logic            hot_valid,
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

  // Entries stay in arrival order from entry 0 and close up as updates leave. The hot path
  // takes the oldest entry of the hot vertex and the main path the oldest of any other vertex,
  // so each vertex keeps its own order.
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][4:0]  word;
  logic [DEPTH-1:0][2:0]  slot;
  logic [COUNT_BITS-1:0]  count;
  logic [DEPTH-1:0]       valid;
  logic [DEPTH-1:0]       hot;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign valid[i] = count > COUNT_BITS'(i);
    assign hot[i] = hot_valid & (word[i] == hot_word);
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
  logic [COUNT_BITS-1:0] kept_count;
  logic                  hot_leaves;

  assign hot_leaves = hot_waiting & ~acquire;
  assign removed = main_first | (hot_first & {DEPTH{hot_leaves}});
  assign kept = valid & ~removed;
  assign kept_count = count - COUNT_BITS'(main_valid) - COUNT_BITS'(hot_leaves);
  assign shift[0] = '0;

  for (genvar i = 1; i < DEPTH; i++) begin : g_shift
    assign shift[i] = shift[i - 1] + 2'(removed[i - 1]);
  end

  // entry of each port, in port order, behind the kept entries
  logic [DEPTH-1:0]      tail;
  logic [2:0][DEPTH-1:0] at_port;

  for (genvar k = 0; k < DEPTH; k++) begin : g_tail
    assign tail[k] = kept_count == COUNT_BITS'(k);
  end

  assign at_port[0] = tail;
  assign at_port[1] = enqueue[0] ? {tail[DEPTH-2:0], 1'b0} : tail;
  assign at_port[2] = enqueue[1] ? {at_port[1][DEPTH-2:0], 1'b0} : at_port[1];

  // updates of the hot vertex among those taken
  logic [2:0] port_named;

  for (genvar p = 0; p < 3; p++) begin : g_port
    assign port_named[p] = enqueue[p] & hot_valid & (enqueue_word[p] == hot_word);
  end

  assign hot_named = |port_named;

  // closed-up entries, then the new ones
  logic [DEPTH+1:0]      kept_wide;
  logic [DEPTH+1:0][1:0] shift_wide;
  logic [DEPTH+1:0][4:0] word_wide;
  logic [DEPTH+1:0][2:0] slot_wide;
  logic [DEPTH-1:0][4:0] next_word;
  logic [DEPTH-1:0][2:0] next_slot;

  assign kept_wide = {2'b00, kept};
  assign shift_wide = {4'b0000, shift};
  assign word_wide = {10'd0, word};
  assign slot_wide = {6'd0, slot};

  for (genvar k = 0; k < DEPTH; k++) begin : g_next
    logic [2:0] from_entry;
    logic [2:0] from_port;

    for (genvar d = 0; d < 3; d++) begin : g_source
      assign from_entry[d] = kept_wide[k + d] & (shift_wide[k + d] == 2'(d));
      assign from_port[d] = enqueue[d] & at_port[d][k];
    end

    assign next_word[k] = (word_wide[k] & {5{from_entry[0]}})
                        | (word_wide[k + 1] & {5{from_entry[1]}})
                        | (word_wide[k + 2] & {5{from_entry[2]}})
                        | (enqueue_word[0] & {5{from_port[0]}})
                        | (enqueue_word[1] & {5{from_port[1]}})
                        | (enqueue_word[2] & {5{from_port[2]}});
    assign next_slot[k] = (slot_wide[k] & {3{from_entry[0]}})
                        | (slot_wide[k + 1] & {3{from_entry[1]}})
                        | (slot_wide[k + 2] & {3{from_entry[2]}})
                        | (enqueue_slot & {3{|from_port}});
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
      count <= '0;
    end else begin
      count <= kept_count + COUNT_BITS'(enqueue[0]) + COUNT_BITS'(enqueue[1]) + COUNT_BITS'(enqueue[2]);
    end
  end

endmodule
