module correlator
  import rx_pkg::*;
(
  input  logic [3:0]          clk_group,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                search_en,
  input  logic [2:0]          sample_shift,
  input  logic [31:0]         set_count,
  output logic                raw_rd_valid,
  output logic [1:0]          raw_rd_channel,
  output logic [9:0]          raw_rd_index,
  input  logic [31:0]         raw_rd_data,
  output logic                rep_rd_valid,
  output logic [7:0]          rep_rd_row,
  input  logic [ROW_BITS-1:0] rep_rd_data,
  input  logic                ref_req,
  input  logic [1:0]          ref_channel,
  output logic                ref_grant,
  output logic                res_valid,
  output logic                res_first,
  output logic [ACC_BITS-1:0] res_a_i,
  output logic [ACC_BITS-1:0] res_a_q,
  output logic [ACC_BITS-1:0] res_b_i,
  output logic [ACC_BITS-1:0] res_b_q,
  output logic [1:0]          res_channel,
  output logic [31:0]         res_start,
  output logic                overrun
);

  // register stages of the sample fan-out, four copies per stage, the last driving four lanes each
  function automatic int tree_depth(input int lanes);
    int depth;
    int span;
    depth = 1;
    span = 4;
    while (span < lanes) begin
      depth++;
      span *= 4;
    end
    return depth;
  endfunction

  localparam int TREE_DEPTH = tree_depth(LANES);

  function automatic int stage_copies(input int stage);
    return ((LANES - 1) >> (2 * (TREE_DEPTH - stage))) + 1;
  endfunction

  function automatic int stage_base(input int stage);
    int base;
    base = 0;
    for (int earlier = 0; earlier < stage; earlier++) begin
      base += stage_copies(earlier);
    end
    return base;
  endfunction

  function automatic int parent_node(input int node);
    int parent;
    parent = 0;
    for (int stage = 1; stage < TREE_DEPTH; stage++) begin
      if (node >= stage_base(stage) && node < stage_base(stage + 1)) begin
        parent = stage_base(stage - 1) + (node - stage_base(stage)) / 4;
      end
    end
    return parent;
  endfunction

  function automatic int leaf_node(input int lane);
    return stage_base(TREE_DEPTH - 1) + lane / 4;
  endfunction

  localparam int NODES = stage_base(TREE_DEPTH);
  localparam int BRANCH_NODES = stage_base(TREE_DEPTH - 1);

  // cycles after a raw read issues: its data is held at INPUT_OFFSET, scaled at
  // ROOT_OFFSET and at the lanes at LANE_OFFSET, where the replica row meets it
  localparam int INPUT_OFFSET = RAW_READ_LATENCY + 1;
  localparam int ROOT_OFFSET = INPUT_OFFSET + 1;
  localparam int LANE_OFFSET = ROOT_OFFSET + TREE_DEPTH - 1;
  localparam int REPLICA_OFFSET = LANE_OFFSET - REPLICA_READ_LATENCY;
  localparam int FIRST_DEPTH = INPUT_OFFSET > REPLICA_OFFSET - 1 ? INPUT_OFFSET : REPLICA_OFFSET - 1;
  localparam int VALID_DEPTH = LANE_OFFSET;
  localparam int LAST_DEPTH = LANE_OFFSET + 1;

  // scheduling limits in sample sets
  localparam logic [31:0] WINDOW = 32'(2 * REPLICA_ROWS - 1);
  localparam logic [31:0] LAG_LIMIT = 32'd1008;
  localparam logic [7:0] LAST_ROW = 8'(REPLICA_ROWS - 1);
  localparam int RESULT_CYCLES = 2 * DILATIONS;

  logic clock;

  assign clock = clk_group[SEQUENCER_GROUP];

  // search enable edges, the start held off until the readiness pipeline has seen the restart
  logic [2:0] search_seen;
  logic       search_rise;
  logic       search_steady;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      search_seen <= '0;
    end else begin
      search_seen <= {search_seen[1:0], search_en};
    end
  end

  assign search_rise = search_en & !search_seen[0];
  assign search_steady = search_en & (&search_seen);

  // lag N - s >= limit, read as signed, from the two registered 16-bit halves
  // of the difference, so that no carry runs through all 32 bits in one cycle
  function automatic logic lag_reaches(input logic [15:0] high, input logic [16:0] low, input logic [15:0] limit);
    logic borrow;
    logic negative;
    logic zero;
    borrow = low[16];
    negative = borrow ? (high == '0 || (high[15] && high[14:0] != '0)) : high[15];
    zero = borrow ? high == 16'd1 : high == '0;
    return !negative && (!zero || low[15:0] >= limit);
  endfunction

  // channel readiness, from N three cycles back
  logic [31:0]         set_count_seen;
  logic [16:0]         lag_low [CHANNELS];
  logic [15:0]         lag_high [CHANNELS];
  logic [16:1]         restart_low_half;
  logic [15:0]         restart_high_half;
  logic                count_small;
  logic [31:0]         restart_start;
  logic                restart_low;
  logic [31:0]         next_start [CHANNELS];
  logic [CHANNELS-1:0] ready;
  logic [CHANNELS-1:0] behind;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      set_count_seen <= '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        lag_low[channel] <= '0;
        lag_high[channel] <= '0;
      end
      restart_low_half <= '0;
      restart_high_half <= '0;
      count_small <= 1'b1;
      restart_start <= '0;
      restart_low <= 1'b1;
      ready <= '0;
      behind <= '0;
    end else begin
      set_count_seen <= set_count;

      for (int channel = 0; channel < CHANNELS; channel++) begin
        lag_low[channel] <= {1'b0, set_count_seen[15:0]} - {1'b0, next_start[channel][15:0]};
        lag_high[channel] <= set_count_seen[31:16] - next_start[channel][31:16];
      end
      restart_low_half <= 16'(({1'b0, set_count_seen[15:0]} - 17'(WINDOW)) >> 1);
      restart_high_half <= set_count_seen[31:16];
      count_small <= set_count_seen < WINDOW;

      for (int channel = 0; channel < CHANNELS; channel++) begin
        ready[channel] <= lag_reaches(lag_high[channel], lag_low[channel], 16'(WINDOW));
        behind[channel] <= lag_reaches(lag_high[channel], lag_low[channel], 16'(LAG_LIMIT + 1));
      end
      restart_start <= {restart_high_half - 16'(restart_low_half[16]), restart_low_half[15:1], 1'b0};
      restart_low <= count_small;
    end
  end

  // round robin after the last channel served, skipping the refinement's channel
  logic [1:0]          last_served;
  logic [CHANNELS-1:0] eligible;
  logic                pick_found;
  logic [1:0]          pick;
  logic [1:0]          candidate;
  logic [7:0]          issue_row;
  logic                issue_first;
  logic                issue_last;
  logic                start;
  logic [31:0]         start_value;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      eligible[channel] = ready[channel] && !(ref_req && ref_channel == 2'(channel));
    end
    pick_found = 1'b0;
    pick = last_served;
    candidate = last_served;
    for (int step = 1; step <= CHANNELS; step++) begin
      candidate = last_served + 2'(step);
      if (!pick_found && eligible[candidate]) begin
        pick_found = 1'b1;
        pick = candidate;
      end
    end
  end

  assign issue_first = raw_rd_valid && issue_row == 8'd0;
  assign issue_last = raw_rd_valid && issue_row == LAST_ROW;
  assign start = search_steady && (!raw_rd_valid || issue_last) && pick_found;
  assign start_value = behind[pick] ? restart_start : next_start[pick];

  // raw reads, one sample set every cycle
  logic [31:0] current_start;
  logic        advance;
  logic        advance_high;
  logic        advance_carry;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      raw_rd_valid <= 1'b0;
      raw_rd_channel <= '0;
      raw_rd_index <= '0;
      issue_row <= '0;
      current_start <= '0;
      last_served <= 2'(CHANNELS - 1);
      advance <= 1'b0;
      advance_high <= 1'b0;
      advance_carry <= 1'b0;
      overrun <= 1'b0;
    end else begin
      advance <= start;
      advance_high <= advance;
      advance_carry <= &current_start[15:1];
      overrun <= start && behind[pick];
      if (!search_en) begin
        raw_rd_valid <= 1'b0;
      end else if (start) begin
        raw_rd_valid <= 1'b1;
        raw_rd_channel <= pick;
        raw_rd_index <= start_value[9:0];
        issue_row <= '0;
        current_start <= start_value;
        last_served <= pick;
      end else if (raw_rd_valid && !issue_last) begin
        raw_rd_index <= raw_rd_index + 10'd2;
        issue_row <= issue_row + 8'd1;
      end else begin
        raw_rd_valid <= 1'b0;
      end
    end
  end

  // next start of every channel, the upper half a cycle after the lower
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        next_start[channel] <= '0;
      end
    end else if (search_rise) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        next_start[channel] <= restart_low ? '0 : restart_start;
      end
    end else if (advance) begin
      next_start[raw_rd_channel][15:0] <= current_start[15:0] + 16'd2;
    end else if (advance_high) begin
      next_start[raw_rd_channel][31:16] <= current_start[31:16] + 16'(advance_carry);
    end
  end

  // hand-over to the refinement once no read of its channel is issued
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      ref_grant <= 1'b0;
    end else begin
      ref_grant <= ref_req && !(raw_rd_valid && raw_rd_channel == ref_channel);
    end
  end

  // read flags on their way to the lanes
  logic [VALID_DEPTH:1] pipe_valid;
  logic [FIRST_DEPTH:1] pipe_first;
  logic [LAST_DEPTH:1]  pipe_last;
  logic                 copy;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
    end else begin
      pipe_valid <= {pipe_valid[VALID_DEPTH-1:1], raw_rd_valid};
      pipe_first <= {pipe_first[FIRST_DEPTH-1:1], issue_first};
      pipe_last <= {pipe_last[LAST_DEPTH-1:1], issue_last};
    end
  end

  assign copy = pipe_last[LAST_DEPTH];

  // replica rows, issued so that row k reaches the lanes with sample k
  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      rep_rd_valid <= 1'b0;
      rep_rd_row <= '0;
    end else begin
      rep_rd_valid <= pipe_valid[REPLICA_OFFSET-1];
      if (pipe_valid[REPLICA_OFFSET-1]) begin
        rep_rd_row <= pipe_first[REPLICA_OFFSET-1] ? 8'd0 : rep_rd_row + 8'd1;
      end
    end
  end

  // sample scaling: x = clamp(v >>> (8 - s), -128, 127)
  logic [31:0] raw_held;
  logic [15:0] shifted_i;
  logic [15:0] shifted_q;
  logic [7:0]  scaled_i;
  logic [7:0]  scaled_q;

  function automatic logic [7:0] saturate(input logic [15:0] value);
    if (value[15:7] == '0 || value[15:7] == '1) begin
      return value[7:0];
    end
    return value[15] ? 8'h80 : 8'h7f;
  endfunction

  assign shifted_i = 16'(signed'(raw_held[31:16]) >>> (4'd8 - 4'(sample_shift)));
  assign shifted_q = 16'(signed'(raw_held[15:0]) >>> (4'd8 - 4'(sample_shift)));
  assign scaled_i = saturate(shifted_i);
  assign scaled_q = saturate(shifted_q);

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      raw_held <= '0;
    end else begin
      raw_held <= raw_rd_data;
    end
  end

  // sample fan-out tree, in which the start flag leaves as one copy per lane
  // because it clears all 34 accumulator bits of its lane
  logic [7:0]              node_i [NODES];
  logic [7:0]              node_q [NODES];
  logic [BRANCH_NODES-1:0] node_first;
  logic [NODES-1:0]        node_load;
  logic [LANES-1:0]        lane_first;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int node = 0; node < NODES; node++) begin
        node_i[node] <= '0;
        node_q[node] <= '0;
      end
      node_first <= '0;
      node_load <= '0;
      lane_first <= '0;
    end else begin
      node_i[0] <= scaled_i;
      node_q[0] <= scaled_q;
      node_first[0] <= pipe_first[INPUT_OFFSET];
      node_load[0] <= pipe_last[ROOT_OFFSET];
      for (int node = 1; node < NODES; node++) begin
        node_i[node] <= node_i[parent_node(node)];
        node_q[node] <= node_q[parent_node(node)];
        node_load[node] <= node_load[parent_node(node)];
      end
      for (int node = 1; node < BRANCH_NODES; node++) begin
        node_first[node] <= node_first[parent_node(node)];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_first[lane] <= node_first[parent_node(leaf_node(lane))];
      end
    end
  end

  // result chains toward the peak detector
  logic [5:0] result_count;

  always_ff @(posedge clock or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_first <= 1'b0;
      result_count <= '0;
      res_channel <= '0;
      res_start <= '0;
    end else begin
      if (copy) begin
        res_valid <= 1'b1;
        res_first <= 1'b1;
        result_count <= 6'(RESULT_CYCLES - 1);
      end else if (result_count != '0) begin
        res_valid <= 1'b1;
        res_first <= 1'b0;
        result_count <= result_count - 6'd1;
      end else begin
        res_valid <= 1'b0;
        res_first <= 1'b0;
      end
      if (issue_last) begin
        res_channel <= raw_rd_channel;
        res_start <= current_start;
      end
    end
  end

  // lane clocks, gated per group
  logic       accumulate_enable;
  logic       result_enable;
  logic [3:0] accumulate_clk;
  logic [3:0] result_clk;

  assign accumulate_enable = pipe_valid[LANE_OFFSET];
  assign result_enable = copy | res_valid;

  for (genvar group = 0; group < 4; group++) begin : gen_group
    clock_gate u_accumulate_gate (
      .clk(clk_group[group]),
      .enable(accumulate_enable),
      .test_en(test_en),
      .gclk(accumulate_clk[group])
    );

    clock_gate u_result_gate (
      .clk(clk_group[group]),
      .enable(result_enable),
      .test_en(test_en),
      .gclk(result_clk[group])
    );
  end

  // lanes
  logic [ACC_BITS-1:0] result_i [LANES];
  logic [ACC_BITS-1:0] result_q [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [ACC_BITS-1:0] chain_i;
    logic [ACC_BITS-1:0] chain_q;

    if (lane == RESULT_CYCLES - 1 || lane == LANES - 1) begin : gen_tail
      assign chain_i = '0;
      assign chain_q = '0;
    end else begin : gen_link
      assign chain_i = result_i[lane + 1];
      assign chain_q = result_q[lane + 1];
    end

    correlator_lane u_lane (
      .clk(accumulate_clk[lane_group(lane)]),
      .result_clk(result_clk[lane_group(lane)]),
      .rst_n(rst_n),
      .sample_i(node_i[leaf_node(lane)]),
      .sample_q(node_q[leaf_node(lane)]),
      .replica(rep_rd_data[2 * lane +: 2]),
      .first(lane_first[lane]),
      .load(node_load[leaf_node(lane)]),
      .chain_i(chain_i),
      .chain_q(chain_q),
      .result_i(result_i[lane]),
      .result_q(result_q[lane])
    );
  end

  assign res_a_i = result_i[0];
  assign res_a_q = result_q[0];
  assign res_b_i = result_i[RESULT_CYCLES];
  assign res_b_q = result_q[RESULT_CYCLES];

  // replica row k is read exactly REPLICA_OFFSET cycles after raw sample k
  replica_row_matches_sample : assert property (
    @(posedge clock) disable iff (!rst_n)
    rep_rd_valid == $past(raw_rd_valid, REPLICA_OFFSET) && (!rep_rd_valid || rep_rd_row == $past(issue_row, REPLICA_OFFSET))
  );

  // every lane sees the first sample in the cycle that replica row 0 arrives
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane_check
    lane_first_matches_row : assert property (
      @(posedge clock) disable iff (!rst_n)
      lane_first[lane] == ($past(rep_rd_valid, REPLICA_READ_LATENCY) && $past(rep_rd_row, REPLICA_READ_LATENCY) == 8'd0)
    );
  end

  channel_handed_over : assert property (
    @(posedge clock) disable iff (!rst_n)
    ref_grant |-> !(raw_rd_valid && raw_rd_channel == ref_channel)
  );

  results_apart : assert property (
    @(posedge clock) disable iff (!rst_n)
    copy |-> !res_valid
  );

endmodule
