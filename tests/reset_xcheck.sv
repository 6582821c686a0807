`timescale 1ns / 1ps

module reset_xcheck;

  localparam real CORE_HALF = 4.1665;
  localparam real SAMPLE_HALF = 25.0;
  localparam real RING_HALF = 50.0;
  localparam int RESET_RING_CYCLES = 4;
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

  // the three clocks with unrelated phases
  initial begin
    #1.3;
    forever #CORE_HALF clk_core = !clk_core;
  end

  initial begin
    #7.9;
    forever #SAMPLE_HALF clk_sample = !clk_sample;
  end

  initial begin
    #31.7;
    forever #RING_HALF clk_ring = !clk_ring;
  end

  int faults = 0;
  bit checking = 0;
  realtime reset_fall;
  realtime known_at = -1.0;
  wire [10:0] controls = {ring_tx_frame, ring_tx_data, irq, scan_out};

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORT_LIMIT) $display("ERROR %0t xcheck: %s", $time, text);
  endfunction

  // control outputs on every change and at every clock edge once the reset has acted
  always @(controls or posedge clk_core or negedge clk_core or posedge clk_ring or negedge clk_ring) begin
    if (known_at < 0.0 && rst_n === 1'b0 && !$isunknown(controls)) known_at = $realtime - reset_fall;
    if (known_at >= 0.0 && rst_n === 1'b0 && $isunknown(controls)) known_at = -1.0;
    if (checking) begin
      if ($isunknown(controls))
        fault($sformatf("ring_tx_frame %b ring_tx_data %b irq %b scan_out %b", ring_tx_frame, ring_tx_data, irq, scan_out));
      else if (scan_out !== 8'h00)
        fault($sformatf("scan_out is %h in func mode", scan_out));
    end
  end

  // the host changes the ring inputs on falling edges and samples the response there
  task automatic read_register(input logic [13:0] address, output logic [1:0] status, output logic [31:0] data, output int latency);
    logic [33:0] word;
    logic [15:0] header;
    header = {2'b00, address};
    for (int i = 15; i >= 0; i--) begin
      @(negedge clk_ring);
      ring_rx_frame = 1'b1;
      ring_rx_data = header[i];
    end
    @(negedge clk_ring);
    ring_rx_frame = 1'b0;
    ring_rx_data = 1'b0;
    latency = 0;
    while (ring_tx_frame !== 1'b1 && latency < 40) begin
      @(negedge clk_ring);
      latency++;
    end
    for (int i = 33; i >= 0; i--) begin
      word[i] = ring_tx_data;
      if (ring_tx_frame !== 1'b1) word[i] = 1'bx;
      if (i > 0) @(negedge clk_ring);
    end
    status = word[33:32];
    data = word[31:0];
  endtask

  initial begin
    logic [1:0] status;
    logic [31:0] data;
    logic [31:0] expected;
    int latency;

    // power-up: every flop unknown, rst_n falls from unknown with all clocks running
    rst_n = 1'b0;
    reset_fall = $realtime;
    #(RESET_RING_CYCLES * 2.0 * RING_HALF);
    rst_n = 1'b1;
    checking = 1;

    // the ring takes a packet from the third clk_ring cycle after rst_n
    repeat (3) @(posedge clk_ring);
    read_register(14'h0000, status, data, latency);
    expected = {16'h4D52, 8'(rx_pkg::DILATIONS), 8'h01};
    if (status !== 2'b00 || data !== expected)
      fault($sformatf("ID read: status %b data %h, expected status 00 data %h", status, data, expected));
    repeat (20) @(posedge clk_ring);

    $display("FIGURE xcheck_controls_known_ns %0.1f", known_at);
    $display("FIGURE xcheck_id_read %h status %b after %0d ring cycles", data, status, latency);
    $display("FIGURE reset_xcheck %s, rst_n low for %0d ring cycles, %0d faults", faults == 0 ? "PASS" : "FAIL",
             RESET_RING_CYCLES, faults);
    if (faults != 0) $error("reset four-state check failed");
    $finish;
  end

endmodule
