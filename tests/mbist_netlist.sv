`timescale 1ns / 1ps

module mbist_netlist;

  localparam real CORE_HALF = 4.1665;
  localparam real RING_HALF = 50.0;
  localparam real RESET_NS = 400.0;
  localparam real TIMEOUT_NS = 100000.0;
  localparam int REPORT_LIMIT = 20;

  logic       clk_core = 1'b0;
  logic       clk_sample = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_n = 1'bx;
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

  bit running = 0;
  int faults = 0;
  longint core_cycles = 0;

  initial begin
    wait (running);
    forever begin
      #CORE_HALF clk_core = 1'b1;
      core_cycles++;
      #CORE_HALF clk_core = 1'b0;
    end
  end

  initial begin
    wait (running);
    #23.9;
    forever #RING_HALF clk_ring = !clk_ring;
  end

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) $display("ERROR %0t mbist: %s", $time, text);
  endfunction

  initial begin
    realtime release_time;
    longint start_cycles;
    longint test_cycles;
    bit done;
    logic [1:0] result;

    // mode set with every clock stopped, then the core and ring clocks run through the reset
    #10.0;
    test_mode = 2'b10;
    #50.0;
    running = 1;
    #1.0;
    rst_n = 1'b0;
    #RESET_NS;
    rst_n = 1'b1;
    release_time = $realtime;
    start_cycles = core_cycles;

    // done and fail are read on falling edges of clk_ring, between its rising edges
    done = 0;
    while (!done && $realtime - release_time < TIMEOUT_NS) begin
      @(negedge clk_ring);
      if ($isunknown(scan_out)) fault($sformatf("scan_out is %b", scan_out));
      else if (scan_out[7:2] !== 6'b0) fault($sformatf("scan_out[7:2] is %b", scan_out[7:2]));
      done = scan_out[0] === 1'b1;
    end
    test_cycles = core_cycles - start_cycles;
    if (!done) fault($sformatf("done did not rise within %0.0f ns", TIMEOUT_NS));
    else if (scan_out[1] !== 1'b0) fault("fail is high");

    // both stay as they are until the next core reset
    result = scan_out[1:0];
    repeat (20) begin
      @(negedge clk_ring);
      if (scan_out[1:0] !== result) fault($sformatf("done and fail changed from %b to %b after the end", result, scan_out[1:0]));
    end

    $display("FIGURE mbist_core_cycles %0d", test_cycles);
    $display("FIGURE mbist_done %0d fail %b", done, result[1]);
    $display("FIGURE mbist_netlist %s, %0d faults", faults == 0 ? "PASS" : "FAIL", faults);
    if (faults != 0) $error("memory test failed");
    $finish;
  end

endmodule
