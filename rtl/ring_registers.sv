module ring_registers
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [13:0] access_address,
  input  logic [1:0]  access_data,
  output logic        access_done,
  output logic [1:0]  access_status,
  output logic [31:0] access_read_data,
  input  logic        malformed,
  output logic        soft_core,
  output logic        soft_sample,
  output logic        irq,
  output logic        core_request,
  input  logic        core_ready,
  input  logic        core_done,
  input  logic        core_refused,
  input  logic [31:0] core_read_data,
  output logic        report_pop,
  output logic [1:0]  report_word,
  input  logic [31:0] report_head_word,
  input  logic [3:0]  report_count
);

  localparam logic [31:0] ID_VALUE = {16'h4D52, 8'(DILATIONS), DEVICE_VERSION};

  logic        irq_enable;
  logic [7:0]  malformed_count;
  logic        core_pending;
  logic        ring_access;
  logic        report_waiting;
  logic        local_refused;
  logic [31:0] local_read_data;

  assign ring_access = access_address < ADDR_CONTROL;
  assign core_request = access_valid && !ring_access && core_ready;
  assign report_waiting = report_count != 4'd0;
  assign report_word = access_address[1:0];
  assign report_pop = access_valid && !access_write && access_address == ADDR_REPORT0 + 14'd3
                      && report_waiting;

  // ring register decode
  always_comb begin
    local_refused = 1'b0;
    local_read_data = '0;
    if (access_write) begin
      local_refused = access_address != ADDR_RESET && access_address != ADDR_IRQ_ENABLE;
    end else begin
      case (access_address)
        ADDR_ID: local_read_data = ID_VALUE;
        ADDR_RESET: local_read_data = {30'b0, soft_sample, soft_core};
        ADDR_IRQ_ENABLE: local_read_data = {31'b0, irq_enable};
        ADDR_RING_STATUS: local_read_data = {19'b0, !core_ready, report_count, malformed_count};
        ADDR_REPORT0,
        ADDR_REPORT0 + 14'd1,
        ADDR_REPORT0 + 14'd2,
        ADDR_REPORT0 + 14'd3: begin
          local_refused = !report_waiting;
          local_read_data = report_waiting ? report_head_word : 32'd0;
        end
        default: local_refused = 1'b1;
      endcase
    end
  end

  // writable ring registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_core <= 1'b0;
      soft_sample <= 1'b0;
      irq_enable <= 1'b0;
    end else if (access_valid && access_write) begin
      if (access_address == ADDR_RESET) begin
        soft_core <= access_data[0];
        soft_sample <= access_data[1];
      end
      if (access_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= access_data[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      malformed_count <= '0;
      irq <= 1'b0;
    end else begin
      malformed_count <= malformed_count + 8'(malformed);
      irq <= irq_enable && report_waiting;
    end
  end

  // access results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pending <= 1'b0;
      access_done <= 1'b0;
      access_status <= STATUS_OK;
      access_read_data <= '0;
    end else begin
      access_done <= 1'b0;
      if (access_valid && ring_access) begin
        access_done <= 1'b1;
        access_status <= local_refused ? STATUS_REFUSED : STATUS_OK;
        access_read_data <= local_read_data;
      end else if (access_valid && !core_ready) begin
        access_done <= 1'b1;
        access_status <= STATUS_NOT_READY;
        access_read_data <= '0;
      end else if (core_request) begin
        core_pending <= 1'b1;
      end else if (core_pending && core_done) begin
        core_pending <= 1'b0;
        access_done <= 1'b1;
        access_status <= core_refused ? STATUS_REFUSED : STATUS_OK;
        access_read_data <= core_refused ? 32'd0 : core_read_data;
      end else if (core_pending && !core_ready) begin
        core_pending <= 1'b0;
        access_done <= 1'b1;
        access_status <= STATUS_NOT_READY;
        access_read_data <= '0;
      end
    end
  end

endmodule
