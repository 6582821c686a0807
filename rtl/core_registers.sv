module core_registers
  import rx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,
  input  logic                 command_valid,
  input  logic                 command_write,
  input  logic [13:0]          command_address,
  input  logic [31:0]          command_data,
  output logic                 command_refused,
  output logic [31:0]          command_read_data,
  output logic                 search_en,
  output logic [2:0]           sample_shift,
  output logic [2:0]           frac_shift,
  output logic [3:0]           kp_shift,
  output logic [3:0]           ki_shift,
  output logic [MAG_BITS-1:0]  threshold,
  output logic [DILATIONS-1:0] dil_mask,
  output logic                 rep_wr_valid,
  output logic [7:0]           rep_wr_row,
  output logic [2:0]           rep_wr_word,
  output logic [31:0]          rep_wr_data,
  output logic                 code_wr_valid,
  output logic [1:0]           code_wr_code,
  output logic [1:0]           code_wr_word,
  output logic [31:0]          code_wr_data,
  input  logic [31:0]          set_count,
  input  logic [7:0]           frame_errors,
  input  logic                 overrun,
  input  logic                 det_drop,
  input  logic                 stale,
  input  logic                 write_lost,
  input  logic                 report_drop,
  input  logic                 hyp_done
);

  logic [7:0]  overrun_count;
  logic [7:0]  detection_drop_count;
  logic [7:0]  report_drop_count;
  logic [7:0]  stale_count;
  logic        write_lost_seen;
  logic [31:0] hypothesis_count;
  logic        hypothesis_counted;
  logic        hypothesis_low_full;
  logic        cycle_low_full;
  logic [31:0] cycle_count;
  logic [31:0] hypothesis_time;

  logic hit_control;
  logic hit_threshold;
  logic hit_dil_mask;
  logic hit_readable;
  logic hit_code;
  logic hit_replica;
  logic load_allowed;
  logic write_config;
  logic write_memory;
  logic control_gclk;
  logic threshold_gclk;
  logic dil_mask_gclk;
  logic hypothesis_time_gclk;

  // address decode
  assign hit_control = command_address == ADDR_CONTROL;
  assign hit_threshold = command_address == ADDR_THRESHOLD;
  assign hit_dil_mask = command_address == ADDR_DIL_MASK;
  assign hit_readable = command_address[13:3] == ADDR_CONTROL[13:3];
  assign hit_code = command_address[13:4] == ADDR_CODE_BASE[13:4];
  assign hit_replica = command_address[13:11] == ADDR_REPLICA_BASE[13:11]
                       && int'(command_address[2:0]) < ROW_WORDS;
  assign load_allowed = !search_en;

  assign write_config = hit_control || hit_threshold || hit_dil_mask;
  assign write_memory = (hit_code || hit_replica) && load_allowed;
  assign command_refused = command_write ? !(write_config || write_memory) : !hit_readable;

  // configuration, one gated bank a register
  clock_gate u_control_gate (
    .clk(clk),
    .enable(command_valid && command_write && hit_control),
    .test_en(test_en),
    .gclk(control_gclk)
  );

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      search_en <= 1'b0;
      sample_shift <= 3'd0;
      frac_shift <= 3'd2;
      kp_shift <= 4'd2;
      ki_shift <= 4'd6;
    end else begin
      search_en <= command_data[0];
      sample_shift <= command_data[3:1];
      frac_shift <= command_data[6:4];
      kp_shift <= command_data[11:8];
      ki_shift <= command_data[15:12];
    end
  end

  clock_gate u_threshold_gate (
    .clk(clk),
    .enable(command_valid && command_write && hit_threshold),
    .test_en(test_en),
    .gclk(threshold_gclk)
  );

  always_ff @(posedge threshold_gclk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '1;
    end else begin
      threshold <= command_data[MAG_BITS-1:0];
    end
  end

  clock_gate u_dil_mask_gate (
    .clk(clk),
    .enable(command_valid && command_write && hit_dil_mask),
    .test_en(test_en),
    .gclk(dil_mask_gclk)
  );

  always_ff @(posedge dil_mask_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dil_mask <= '1;
    end else begin
      dil_mask <= command_data[DILATIONS-1:0];
    end
  end

  // memory loads, fields held by the bridge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_wr_valid <= 1'b0;
      code_wr_valid <= 1'b0;
    end else begin
      rep_wr_valid <= command_valid && command_write && hit_replica && load_allowed;
      code_wr_valid <= command_valid && command_write && hit_code && load_allowed;
    end
  end

  assign rep_wr_row = command_address[10:3];
  assign rep_wr_word = command_address[2:0];
  assign rep_wr_data = command_data;
  assign code_wr_code = command_address[3:2];
  assign code_wr_word = command_address[1:0];
  assign code_wr_data = command_data;

  // event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= '0;
      detection_drop_count <= '0;
      report_drop_count <= '0;
      stale_count <= '0;
      write_lost_seen <= 1'b0;
    end else begin
      overrun_count <= overrun_count + 8'(overrun);
      detection_drop_count <= detection_drop_count + 8'(det_drop);
      report_drop_count <= report_drop_count + 8'(report_drop);
      stale_count <= stale_count + 8'(stale);
      write_lost_seen <= write_lost_seen || write_lost;
    end
  end

  // 32-bit counts in two halves; a registered flag marks a low half of all ones, so no carry ripples through 32 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
      cycle_low_full <= 1'b0;
      hypothesis_counted <= 1'b0;
      hypothesis_count <= '0;
      hypothesis_low_full <= 1'b0;
    end else begin
      cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
      cycle_low_full <= cycle_count[15:0] == 16'hFFFE;
      if (cycle_low_full) begin
        cycle_count[31:16] <= cycle_count[31:16] + 16'd1;
      end

      // counted one cycle after hyp_done, to keep the count off the correlator's path
      hypothesis_counted <= hyp_done;
      if (hypothesis_counted) begin
        hypothesis_count[15:0] <= hypothesis_count[15:0] + 16'd1;
        hypothesis_low_full <= hypothesis_count[15:0] == 16'hFFFE;
        if (hypothesis_low_full) begin
          hypothesis_count[31:16] <= hypothesis_count[31:16] + 16'd1;
        end
      end
    end
  end

  clock_gate u_hypothesis_time_gate (
    .clk(clk),
    .enable(hyp_done),
    .test_en(test_en),
    .gclk(hypothesis_time_gclk)
  );

  always_ff @(posedge hypothesis_time_gclk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis_time <= '0;
    end else begin
      hypothesis_time <= cycle_count;
    end
  end

  // read data
  always_comb begin
    command_read_data = '0;
    if (!command_write) begin
      case (command_address)
        ADDR_CONTROL: command_read_data = {16'b0, ki_shift, kp_shift, 1'b0, frac_shift, sample_shift, search_en};
        ADDR_THRESHOLD: command_read_data = 32'(threshold);
        ADDR_DIL_MASK: command_read_data = 32'(dil_mask);
        ADDR_SET_COUNT: command_read_data = set_count;
        ADDR_COUNTERS: command_read_data = {stale_count, report_drop_count, detection_drop_count, overrun_count};
        ADDR_FRAME_ERRORS: command_read_data = {23'b0, write_lost_seen, frame_errors};
        ADDR_HYPOTHESES: command_read_data = hypothesis_count;
        ADDR_HYPOTHESIS_TIME: command_read_data = hypothesis_time;
        default: command_read_data = '0;
      endcase
    end
  end

endmodule
