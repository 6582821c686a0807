module control_unit
  import rx_pkg::*;
(
  input  logic                   clk_rng,
  input  logic                   rst_ring_n,
  input  logic                   rst_ring_core_n,
  input  logic                   ring_rx_frame,
  input  logic                   ring_rx_data,
  output logic                   ring_tx_frame,
  output logic                   ring_tx_data,
  output logic                   irq,
  output logic                   soft_core,
  output logic                   soft_sample,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  output logic                   search_en,
  output logic [2:0]             sample_shift,
  output logic [2:0]             frac_shift,
  output logic [3:0]             kp_shift,
  output logic [3:0]             ki_shift,
  output logic [MAG_BITS-1:0]    threshold,
  output logic [DILATIONS-1:0]   dil_mask,
  output logic                   rep_wr_valid,
  output logic [7:0]             rep_wr_row,
  output logic [2:0]             rep_wr_word,
  output logic [31:0]            rep_wr_data,
  output logic                   code_wr_valid,
  output logic [1:0]             code_wr_code,
  output logic [1:0]             code_wr_word,
  output logic [31:0]            code_wr_data,
  input  logic [31:0]            set_count,
  input  logic [7:0]             frame_errors,
  input  logic                   overrun,
  input  logic                   det_drop,
  input  logic                   stale,
  input  logic                   write_lost,
  input  logic                   hyp_done,
  input  logic                   rpt_valid,
  input  logic [REPORT_BITS-1:0] rpt_data
);

  // ring side
  logic        access_valid;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic        response_start;
  logic [33:0] response;
  logic        malformed;
  logic        core_request;
  logic        core_ready;
  logic        core_done;
  logic        core_refused;
  logic [31:0] core_read_data;
  logic        report_pop;
  logic [1:0]  report_word;
  logic [31:0] report_head_word;
  logic [3:0]  report_count;

  // core side
  logic        command_valid;
  logic        command_write;
  logic [13:0] command_address;
  logic [31:0] command_data;
  logic        command_refused;
  logic [31:0] command_read_data;
  logic        report_drop;

  ring_receiver u_receiver (
    .clk(clk_rng),
    .rst_n(rst_ring_n),
    .test_en(test_en),
    .rx_frame(ring_rx_frame),
    .rx_data(ring_rx_data),
    .tx_busy(ring_tx_frame),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_done(access_done),
    .access_status(access_status),
    .access_read_data(access_read_data),
    .response_start(response_start),
    .response(response),
    .malformed(malformed)
  );

  ring_transmitter u_transmitter (
    .clk(clk_rng),
    .rst_n(rst_ring_n),
    .start(response_start),
    .response(response),
    .tx_frame(ring_tx_frame),
    .tx_data(ring_tx_data)
  );

  ring_registers u_ring_registers (
    .clk(clk_rng),
    .rst_n(rst_ring_n),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data[1:0]),
    .access_done(access_done),
    .access_status(access_status),
    .access_read_data(access_read_data),
    .malformed(malformed),
    .soft_core(soft_core),
    .soft_sample(soft_sample),
    .irq(irq),
    .core_request(core_request),
    .core_ready(core_ready),
    .core_done(core_done),
    .core_refused(core_refused),
    .core_read_data(core_read_data),
    .report_pop(report_pop),
    .report_word(report_word),
    .report_head_word(report_head_word),
    .report_count(report_count)
  );

  register_bridge u_bridge (
    .clk_rng(clk_rng),
    .rst_ring_core_n(rst_ring_core_n),
    .request(core_request),
    .request_write(access_write),
    .request_address(access_address),
    .request_data(access_data),
    .ready(core_ready),
    .done(core_done),
    .done_refused(core_refused),
    .done_data(core_read_data),
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_refused(command_refused),
    .command_read_data(command_read_data)
  );

  core_registers u_core_registers (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_refused(command_refused),
    .command_read_data(command_read_data),
    .search_en(search_en),
    .sample_shift(sample_shift),
    .frac_shift(frac_shift),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .threshold(threshold),
    .dil_mask(dil_mask),
    .rep_wr_valid(rep_wr_valid),
    .rep_wr_row(rep_wr_row),
    .rep_wr_word(rep_wr_word),
    .rep_wr_data(rep_wr_data),
    .code_wr_valid(code_wr_valid),
    .code_wr_code(code_wr_code),
    .code_wr_word(code_wr_word),
    .code_wr_data(code_wr_data),
    .set_count(set_count),
    .frame_errors(frame_errors),
    .overrun(overrun),
    .det_drop(det_drop),
    .stale(stale),
    .write_lost(write_lost),
    .report_drop(report_drop),
    .hyp_done(hyp_done)
  );

  report_fifo u_report_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .push_valid(rpt_valid),
    .push_data(rpt_data),
    .drop(report_drop),
    .clk_rng(clk_rng),
    .rst_ring_core_n(rst_ring_core_n),
    .pop(report_pop),
    .word_select(report_word),
    .head_word(report_head_word),
    .count(report_count)
  );

endmodule
