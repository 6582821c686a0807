module register_bridge (
  input  logic        clk_rng,
  input  logic        rst_ring_core_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_data,
  output logic        ready,
  output logic        done,
  output logic        done_refused,
  output logic [31:0] done_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  output logic        command_valid,
  output logic        command_write,
  output logic [13:0] command_address,
  output logic [31:0] command_data,
  input  logic        command_refused,
  input  logic [31:0] command_read_data
);

  logic request_toggle;
  logic pending;
  logic acknowledge_sync;
  logic request_sync;
  logic request_seen;
  logic acknowledge_toggle;
  logic capture;
  logic command_gclk;
  logic answer_gclk;

  // ring half, request fields held by the receiver until done
  always_ff @(posedge clk_rng or negedge rst_ring_core_n) begin
    if (!rst_ring_core_n) begin
      ready <= 1'b0;
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else begin
      ready <= 1'b1;
      if (request) begin
        assert (ready && !pending);
        request_toggle <= !request_toggle;
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(clk_rng),
    .rst_n(rst_ring_core_n),
    .d(acknowledge_toggle),
    .q(acknowledge_sync)
  );

  assign done = pending && acknowledge_sync == request_toggle;

  // core half
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_toggle),
    .q(request_sync)
  );

  assign capture = request_sync != request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      command_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_sync;
      command_valid <= capture;
      if (command_valid) begin
        acknowledge_toggle <= request_seen;
      end
    end
  end

  clock_gate u_command_gate (
    .clk(clk),
    .enable(capture),
    .test_en(test_en),
    .gclk(command_gclk)
  );

  always_ff @(posedge command_gclk or negedge rst_n) begin
    if (!rst_n) begin
      command_write <= 1'b0;
      command_address <= '0;
      command_data <= '0;
    end else begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  clock_gate u_answer_gate (
    .clk(clk),
    .enable(command_valid),
    .test_en(test_en),
    .gclk(answer_gclk)
  );

  always_ff @(posedge answer_gclk or negedge rst_n) begin
    if (!rst_n) begin
      done_refused <= 1'b0;
      done_data <= '0;
    end else begin
      done_refused <= command_refused;
      done_data <= command_read_data;
    end
  end

endmodule
