`timescale 1ns / 1ps

module scan_shift;

  localparam real CORE_HALF = 4.1665;
  localparam int FLUSH_FRAMES = 200;
  localparam int REPORT_LIMIT = 20;

  logic       clk_core = 1'b0;
  logic       clk_sample = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_n = 1'b1;
  logic [1:0] test_mode = 2'b00;
  logic       scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  logic       smp_frame = 1'b0;
  logic [7:0] smp_data = 8'h00;
  logic       ring_rx_frame = 1'b0;
  logic       ring_rx_data = 1'b0;
  wire        ring_tx_frame;
  wire        ring_tx_data;
  wire        irq;

  mauchline_rx dut (
    .clk_core(clk_core),
    .clk_sample(clk_sample),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .ring_rx_frame(ring_rx_frame),
    .ring_rx_data(ring_rx_data),
    .ring_tx_frame(ring_tx_frame),
    .ring_tx_data(ring_tx_data),
    .irq(irq),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  `include "chain_map.svh"

  int first_slot = 0;
  int edges = 0;
  int faults = 0;
  int max_length;
  int chain_start [CHAINS];

  // every bit applied on scan_in, by chain and frame
  bit sent [CHAINS][$];

  // each strobe of scan_out, by chain and frame
  logic strobed [CHAINS][$];

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) $display("ERROR %0t scan: %s", $time, text);
  endfunction

  function automatic int slot_of_next_edge();
    return (edges + first_slot) % 4;
  endfunction

  logic [FLOPS-1:0] clocked [4];

  // one clk_core cycle: strobe before the edge, the edge, new bits 1 ns after it
  task automatic cycle(input bit strobe, input bit apply, input bit record);
    int slot;
    slot = slot_of_next_edge();
    #(CORE_HALF - 0.5);
    if (strobe) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (TAIL_GROUP[c] == slot) strobed[c].push_back(scan_out[c]);
      end
    end
    #0.5;
    clk_core = 1'b1;
    edges++;
    #1.0;
    if (record) clocked[slot] = read_clk();
    if (apply) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (HEAD_GROUP[c] == slot) begin
          sent[c].push_back(1'($urandom));
          scan_in[c] = sent[c][$];
        end
      end
    end
    #(CORE_HALF - 1.0);
    clk_core = 1'b0;
  endtask

  task automatic frame(input bit strobe, input bit apply);
    for (int slot = 0; slot < 4; slot++) cycle(strobe, apply, 1'b0);
  endtask

  // scan_en and test_mode change only with clk_core stopped after slot 3
  task automatic change_mode(input logic [1:0] mode, input logic enable);
    #20.0;
    test_mode = mode;
    scan_en = enable;
    #50.0;
  endtask

  // the latency at which a chain's strobes best match its input, for the message
  function automatic int best_latency(int c, int frames);
    int best = -1;
    int best_errors = frames + 1;
    for (int latency = REPORTED_LENGTH[c] - 8; latency <= REPORTED_LENGTH[c] + 8; latency++) begin
      int errors = 0;
      for (int f = max_length + 8; f < frames; f++) errors += strobed[c][f] !== sent[c][f - latency];
      if (errors < best_errors) begin
        best_errors = errors;
        best = latency;
      end
    end
    return best;
  endfunction

  logic [FLOPS-1:0] loaded_q;
  logic [FLOPS-1:0] before_d;
  logic [FLOPS-1:0] captured_q;

  initial begin
    int load_frames;
    int flush_bits;
    int unload_bits;
    int changed;
    int unknown;
    int position;
    int flop;
    int load_errors;
    int capture_errors;
    int unload_errors;
    int flush_errors [CHAINS];
    logic expected;
    bit pass;

    void'($value$plusargs("first_slot=%d", first_slot));
    max_length = 0;
    position = 0;
    for (int c = 0; c < CHAINS; c++) begin
      chain_start[c] = position;
      position += TRACED_LENGTH[c];
      if (REPORTED_LENGTH[c] > max_length) max_length = REPORTED_LENGTH[c];
      if (TRACED_LENGTH[c] != REPORTED_LENGTH[c])
        fault($sformatf("chain %0d: %0d flops traced in the netlist, %0d in the scan report", c, TRACED_LENGTH[c], REPORTED_LENGTH[c]));
    end
    if (TRACE_PROBLEMS != 0) fault($sformatf("%0d problems in the chain trace of the netlist", TRACE_PROBLEMS));
    load_frames = max_length + FLUSH_FRAMES;

    // slot alignment in func mode: rst_n low with clk_core running, raised with it stopped
    rst_n = 1'b0;
    repeat (60) begin
      #CORE_HALF clk_core = 1'b1;
      #CORE_HALF clk_core = 1'b0;
    end
    #20.0;
    rst_n = 1'b1;
    edges = 0;
    while (slot_of_next_edge() != 0) cycle(1'b0, 1'b0, 1'b0);
    change_mode(2'b01, 1'b1);

    // flush: random bits through every chain; its last frames are the load of the pattern
    for (int c = 0; c < CHAINS; c++) begin
      sent[c].push_back(1'($urandom));
      scan_in[c] = sent[c][0];
    end
    for (int f = 0; f < load_frames; f++) frame(1'b1, 1'b1);

    flush_bits = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flush_errors[c] = 0;
      for (int f = REPORTED_LENGTH[c]; f < load_frames; f++) begin
        flush_bits++;
        if (strobed[c][f] !== sent[c][f - REPORTED_LENGTH[c]]) flush_errors[c]++;
      end
      if (flush_errors[c] != 0)
        fault($sformatf("chain %0d: %0d of %0d flushed bits differ at the reported length %0d; it behaves as %0d flops long",
                        c, flush_errors[c], load_frames - REPORTED_LENGTH[c], REPORTED_LENGTH[c], best_latency(c, load_frames)));
    end

    // the load seen in the flops, in chain order
    loaded_q = read_q();
    load_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < TRACED_LENGTH[c]; p++) begin
        flop = chain_start[c] + p;
        expected = sent[c][load_frames - 1 - p] ^ flop_inverted[flop];
        if (loaded_q[flop] !== expected) begin
          load_errors++;
          if (load_errors <= 5) fault($sformatf("chain %0d flop %0d holds %b after the load, expected %b", c, p, loaded_q[flop], expected));
        end
      end
    end

    // capture: one frame with scan_en low, the other inputs random
    change_mode(2'b01, 1'b0);
    smp_frame = 1'($urandom);
    smp_data = 8'($urandom);
    ring_rx_frame = 1'($urandom);
    ring_rx_data = 1'($urandom);
    #1.0;
    before_d = read_d();
    for (int slot = 0; slot < 4; slot++) cycle(1'b0, 1'b1, 1'b1);
    change_mode(2'b01, 1'b1);
    captured_q = read_q();

    capture_errors = 0;
    changed = 0;
    unknown = 0;
    for (int i = 0; i < FLOPS; i++) begin
      expected = clocked[0][i] === 1'b1 ? before_d[i] : loaded_q[i];
      if (clocked[1][i] !== 1'b0 || clocked[2][i] !== 1'b0 || clocked[3][i] !== 1'b0 || clocked[0][i] === 1'bx) begin
        capture_errors++;
        if (capture_errors <= 5) fault($sformatf("flop %0d is clocked %b%b%b%b in the four slots of the capture frame", i,
                                                 clocked[0][i], clocked[1][i], clocked[2][i], clocked[3][i]));
      end else if (captured_q[i] !== expected) begin
        capture_errors++;
        if (capture_errors <= 5) fault($sformatf("flop %0d captured %b, expected %b", i, captured_q[i], expected));
      end
      if (captured_q[i] !== loaded_q[i]) changed++;
      if (captured_q[i] === 1'bx) unknown++;
    end

    // unload of the captured state, shifting in the next load
    for (int c = 0; c < CHAINS; c++) strobed[c].delete();
    for (int f = 0; f < max_length; f++) frame(1'b1, 1'b1);
    unload_bits = 0;
    unload_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < TRACED_LENGTH[c]; j++) begin
        flop = chain_start[c] + TRACED_LENGTH[c] - 1 - j;
        expected = captured_q[flop] ^ flop_inverted[flop];
        unload_bits++;
        if (strobed[c][j] !== expected) begin
          unload_errors++;
          if (unload_errors <= 5) fault($sformatf("chain %0d: unload bit %0d is %b, flop %0d captured %b (loaded %b)", c, j,
                                                  strobed[c][j], TRACED_LENGTH[c] - 1 - j, captured_q[flop], loaded_q[flop]));
        end
      end
    end

    pass = faults == 0;
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", FLOPS);
    $display("FIGURE scan_flush_bits %0d", flush_bits);
    $display("FIGURE scan_load_errors %0d", load_errors);
    $display("FIGURE scan_capture_changed_flops %0d", changed);
    $display("FIGURE scan_capture_unknown_flops %0d", unknown);
    $display("FIGURE scan_capture_errors %0d", capture_errors);
    $display("FIGURE scan_unload_bits %0d", unload_bits);
    $display("FIGURE scan_unload_errors %0d", unload_errors);
    $display("FIGURE scan_shift %s, %0d frames at 30 MHz, %0d faults, first slot %0d", pass ? "PASS" : "FAIL",
             load_frames + 1 + max_length, faults, first_slot);
    if (!pass) $error("scan shift failed");
    $finish;
  end

endmodule
