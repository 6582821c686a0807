module capture_unit
  import rx_pkg::*;
(
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic         rst_smp_core_n,
  input  logic         smp_frame,
  input  logic [7:0]   smp_data,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_core_smp_n,
  input  logic         test_en,
  output logic         set_valid,
  output logic [127:0] set_data,
  output logic [31:0]  set_count,
  output logic [7:0]   frame_errors
);

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int position = 6; position >= 0; position--) begin
      binary[position] = binary[position + 1] ^ gray[position];
    end
    return binary;
  endfunction

  function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // sample half
  logic [1:0]   settle;
  logic         ready;
  logic         open;
  logic [3:0]   received;
  logic         byte_taken;
  logic         set_done;
  logic         set_malformed;
  logic         request;
  logic [7:0]   error_gray;
  logic         assembly_clk;
  logic [119:0] assembly;
  logic [127:0] stream;
  logic         held_clk;
  logic [127:0] held;

  // frames are ignored for three sample cycles after the sample reset
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      settle <= 2'd0;
    end else if (!ready) begin
      settle <= settle + 2'd1;
    end
  end

  assign ready = settle == 2'd3;

  assign byte_taken = open | (smp_frame & ready);
  assign set_malformed = open & smp_frame;
  assign set_done = open & !smp_frame & (received == 4'd15);

  // the core reset also clears this half, so a set in flight is dropped
  always_ff @(posedge clk_smp or negedge rst_smp_core_n) begin
    if (!rst_smp_core_n) begin
      open <= 1'b0;
      received <= 4'd0;
      request <= 1'b0;
      error_gray <= 8'd0;
    end else begin
      if (smp_frame & ready) begin
        open <= 1'b1;
        received <= 4'd1;
      end else if (open) begin
        open <= !set_done;
        received <= received + 4'd1;
      end
      if (set_malformed) begin
        error_gray <= binary_to_gray(gray_to_binary(error_gray) + 8'd1);
      end
      if (set_done) begin
        request <= !request;
      end
    end
  end

  // byte assembly and held set
  clock_gate u_assembly_gate (
    .clk(clk_smp),
    .enable(byte_taken),
    .test_en(test_en),
    .gclk(assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    assembly <= {assembly[111:0], smp_data};
  end

  assign stream = {assembly, smp_data};

  clock_gate u_held_gate (
    .clk(clk_smp),
    .enable(set_done),
    .test_en(test_en),
    .gclk(held_clk)
  );

  // byte 0 arrives first, so channel 0 sits at the top of the stream
  always_ff @(posedge held_clk) begin
    held <= {stream[31:0], stream[63:32], stream[95:64], stream[127:96]};
  end

  // core half
  logic       request_synced;
  logic       seen;
  logic       arrived;
  logic       set_clk;
  logic [7:0] error_synced;

  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_core_smp_n),
    .d(request),
    .q(request_synced)
  );

  assign arrived = request_synced ^ seen;

  always_ff @(posedge clk or negedge rst_core_smp_n) begin
    if (!rst_core_smp_n) begin
      seen <= 1'b0;
      set_valid <= 1'b0;
    end else begin
      seen <= request_synced;
      set_valid <= arrived;
    end
  end

  clock_gate u_set_gate (
    .clk(clk),
    .enable(arrived),
    .test_en(test_en),
    .gclk(set_clk)
  );

  always_ff @(posedge set_clk) begin
    set_data <= held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count <= 32'd0;
    end else if (set_valid) begin
      set_count <= set_count + 32'd1;
    end
  end

  // malformed-set count crosses as a gray code, one synchronizer a bit
  for (genvar position = 0; position < 8; position++) begin : gen_error_sync
    sync_2ff u_error_sync (
      .clk(clk),
      .rst_n(rst_core_smp_n),
      .d(error_gray[position]),
      .q(error_synced[position])
    );
  end

  always_ff @(posedge clk or negedge rst_core_smp_n) begin
    if (!rst_core_smp_n) begin
      frame_errors <= 8'd0;
    end else begin
      frame_errors <= gray_to_binary(error_synced);
    end
  end

endmodule
