// ============================================================================
// delta_order.sv
// Merge order restore of the two engines' completions
// ============================================================================

module delta_order
  import cda_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic [1:0]          comp_valid,
  output logic [1:0]          comp_ready,
  input  completion_t         comp [2],

  input  logic                hold,

  output logic                beat_valid,
  output completion_t         beat
);

  localparam int BUFFER_ADDR = 4;
  localparam int READY_LIMIT = 12;

  typedef struct packed {
    logic         first;
    logic         follows;
    completion_t  beat;
  } entry_t;

  function automatic logic needs_state(input op_kind_e kind, input read_origin_e origin);
    return !(kind == OP_FENCE || (kind == OP_READ && origin == READ_HOST));
  endfunction

  // ==========================================================================
  // Input registers and buffers
  // ==========================================================================

  // Every beat is registered before its merge number is compared. The first
  // and follows flags are worked out on the way into the buffer: a beat
  // follows when its number is one above the previous op of its stream.
  logic [1:0]               input_valid;
  completion_t              input_beat [2];
  logic [SEQ_W-1:0]         next_written [2];
  logic [1:0]               last_written;

  logic [1:0]               buffer_valid;
  logic [1:0]               buffer_pop;
  entry_t                   buffer_head [2];
  logic [BUFFER_ADDR:0]     buffer_used [2];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    entry_t entry;

    assign entry.first   = last_written[s];
    assign entry.follows = input_beat[s].merge_seq == next_written[s];
    assign entry.beat    = input_beat[s];

    always_ff @(posedge clk) begin
      if (comp_valid[s] && comp_ready[s]) input_beat[s] <= comp[s];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        input_valid[s]  <= 1'b0;
        next_written[s] <= '0;
        last_written[s] <= 1'b1;
      end else begin
        input_valid[s] <= comp_valid[s] && comp_ready[s];
        if (input_valid[s]) begin
          next_written[s] <= input_beat[s].merge_seq + 1'b1;
          last_written[s] <= input_beat[s].last;
        end
      end
    end

    delta_fifo #(
      .WIDTH      ($bits(entry_t)),
      .ADDR_WIDTH (BUFFER_ADDR)
    ) buffer (
      .clk         (clk),
      .rst         (rst),
      .write_valid (input_valid[s]),
      .write_data  (entry),
      .read_valid  (buffer_valid[s]),
      .read_ready  (buffer_pop[s]),
      .read_data   (buffer_head[s]),
      .used        (buffer_used[s])
    );

    // An engine is only held off while its buffer is nearly full, which
    // cannot happen while it holds the expected number, because the buffer
    // then holds at most nine beats of that op.
    always_ff @(posedge clk) begin
      if (rst) comp_ready[s] <= 1'b0;
      else     comp_ready[s] <= {1'b0, buffer_used[s]} + (BUFFER_ADDR + 2)'(input_valid[s])
                                - (BUFFER_ADDR + 2)'(buffer_pop[s]) <= (BUFFER_ADDR + 2)'(READY_LIMIT);
    end
  end

  // ==========================================================================
  // Heads
  // ==========================================================================

  // head_next says that the head beat belongs to the expected op. It is
  // decided a cycle ahead from registered compares, so the take decision
  // needs no compare.
  logic [SEQ_W-1:0]         expected;
  logic [SEQ_W-1:0]         expected_plus;
  logic                     owner;
  logic [1:0]               head_valid;
  logic [1:0]               head_next;
  completion_t              head [2];
  logic [1:0]               take;
  logic [1:0]               step;
  logic [1:0]               load;
  logic [1:0]               match;
  logic [1:0]               match_plus;

  always_comb begin
    take[0] = head_valid[0] && head_next[0] && !(hold && needs_state(head[0].kind, head[0].origin));
    take[1] = head_valid[1] && head_next[1] && !take[0] && !(hold && needs_state(head[1].kind, head[1].origin));
    for (int s = 0; s < 2; s++) begin
      step[s]       = take[s] && head[s].last;
      load[s]       = take[s] || !head_valid[s];
      buffer_pop[s] = load[s] && buffer_valid[s];
      match[s]      = head[s].merge_seq == expected;
      match_plus[s] = head[s].merge_seq == expected_plus;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_head
    always_ff @(posedge clk) begin
      if (rst) begin
        head_valid[s] <= 1'b0;
        head_next[s]  <= 1'b0;
      end else if (load[s]) begin
        head_valid[s] <= buffer_valid[s];
        if (take[s] && !head[s].last) head_next[s] <= 1'b1;
        else if (take[s])             head_next[s] <= buffer_head[s].follows;
        else                          head_next[s] <= !buffer_head[s].first
                                                      || (buffer_head[s].follows && owner == s[0]
                                                          && !step[1 - s]);
      end else begin
        head_next[s] <= step[1 - s] ? match_plus[s] : match[s];
      end
    end

    always_ff @(posedge clk) begin
      if (load[s]) head[s] <= buffer_head[s].beat;
    end
  end

  // Stream 0 owns the number before op 0, which matches next_written
  always_ff @(posedge clk) begin
    if (rst) begin
      expected      <= '0;
      expected_plus <= SEQ_W'(1);
      owner         <= 1'b0;
    end else if (step != '0) begin
      expected      <= expected_plus;
      expected_plus <= expected_plus + 1'b1;
      owner         <= step[1];
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) beat_valid <= 1'b0;
    else     beat_valid <= take != '0;
  end

  always_ff @(posedge clk) begin
    beat <= take[0] ? head[0] : head[1];
  end

endmodule
