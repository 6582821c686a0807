module rx_core
  import rx_pkg::*;
(
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       clk_sample,
  input  logic       smp_frame,
  input  logic [7:0] smp_data,
  input  logic       clk_ring,
  input  logic       ring_rx_frame,
  input  logic       ring_rx_data,
  output logic       ring_tx_frame,
  output logic       ring_tx_data,
  output logic       irq,
  input  logic [7:0] scan_in,
  input  logic       scan_en,
  input  logic [1:0] test_mode,
  output logic [7:0] scan_out
);

  // clocks and resets
  logic [3:0] clk_group;
  logic       clk_smp;
  logic       clk_rng;
  logic       rst_core_n;
  logic       rst_smp_n;
  logic       rst_ring_n;
  logic       rst_core_smp_n;
  logic       rst_smp_core_n;
  logic       rst_ring_core_n;
  logic       test_en;
  logic       mbist_mode;
  logic       soft_core;
  logic       soft_sample;
  logic       mbist_done;
  logic       mbist_fail;

  // configuration
  logic                 search_en;
  logic [2:0]           sample_shift;
  logic [2:0]           frac_shift;
  logic [3:0]           kp_shift;
  logic [3:0]           ki_shift;
  logic [MAG_BITS-1:0]  threshold;
  logic [DILATIONS-1:0] dil_mask;

  // memory loads
  logic        rep_wr_valid;
  logic [7:0]  rep_wr_row;
  logic [2:0]  rep_wr_word;
  logic [31:0] rep_wr_data;
  logic        code_wr_valid;
  logic [1:0]  code_wr_code;
  logic [1:0]  code_wr_word;
  logic [31:0] code_wr_data;

  // capture
  logic         set_valid;
  logic [127:0] set_data;
  logic [31:0]  set_count;
  logic [7:0]   frame_errors;
  logic         write_lost;

  // raw buffer reads
  logic        cor_rd_valid;
  logic [1:0]  cor_rd_channel;
  logic [9:0]  cor_rd_index;
  logic [31:0] cor_rd_data;
  logic        ref_rd_valid;
  logic [1:0]  ref_rd_channel;
  logic [9:0]  ref_rd_index;
  logic [31:0] ref_rd_data;

  // replica reads
  logic                rep_rd_valid;
  logic [7:0]          rep_rd_row;
  logic [ROW_BITS-1:0] rep_rd_data;

  // channel hand-over to refinement
  logic       ref_req;
  logic [1:0] ref_channel;
  logic       ref_grant;

  // lane results
  logic                res_valid;
  logic                res_first;
  logic [ACC_BITS-1:0] res_a_i;
  logic [ACC_BITS-1:0] res_a_q;
  logic [ACC_BITS-1:0] res_b_i;
  logic [ACC_BITS-1:0] res_b_q;
  logic [1:0]          res_channel;
  logic [31:0]         res_start;
  logic                overrun;

  // detections
  logic                det_valid;
  logic [1:0]          det_channel;
  logic [1:0]          det_code;
  logic [DIL_BITS-1:0] det_dilation;
  logic [31:0]         det_start;
  logic [MAG_BITS-1:0] det_magnitude;
  logic                det_pop;
  logic                det_drop;

  // reports
  logic                   rpt_valid;
  logic [REPORT_BITS-1:0] rpt_data;
  logic                   stale;

  // memory test
  logic                      bist_en;
  logic                      bist_men;
  logic                      bist_wen;
  logic                      bist_ren;
  logic [8:0]                bist_addr;
  logic                      bist_data;
  logic                      bist_check;
  logic                      bist_expect;
  logic [RAW_MACROS-1:0]     raw_mismatch;
  logic [REPLICA_MACROS-1:0] replica_mismatch;

  test_control u_test_control (
    .clk_core(clk_core),
    .clk_sample(clk_sample),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .soft_core(soft_core),
    .soft_sample(soft_sample),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .clk_group(clk_group),
    .clk_smp(clk_smp),
    .clk_rng(clk_rng),
    .rst_core_n(rst_core_n),
    .rst_smp_n(rst_smp_n),
    .rst_ring_n(rst_ring_n),
    .rst_core_smp_n(rst_core_smp_n),
    .rst_smp_core_n(rst_smp_core_n),
    .rst_ring_core_n(rst_ring_core_n),
    .test_en(test_en),
    .mbist_mode(mbist_mode)
  );

  capture_unit u_capture (
    .clk_smp(clk_smp),
    .rst_smp_n(rst_smp_n),
    .rst_smp_core_n(rst_smp_core_n),
    .smp_frame(smp_frame),
    .smp_data(smp_data),
    .clk(clk_group[CAPTURE_GROUP]),
    .rst_n(rst_core_n),
    .rst_core_smp_n(rst_core_smp_n),
    .test_en(test_en),
    .set_valid(set_valid),
    .set_data(set_data),
    .set_count(set_count),
    .frame_errors(frame_errors)
  );

  raw_buffer u_raw_buffer (
    .clk(clk_group[RAW_GROUP]),
    .rst_n(rst_core_n),
    .test_en(test_en),
    .set_valid(set_valid),
    .set_data(set_data),
    .set_index(set_count[9:0]),
    .cor_rd_valid(cor_rd_valid),
    .cor_rd_channel(cor_rd_channel),
    .cor_rd_index(cor_rd_index),
    .cor_rd_data(cor_rd_data),
    .ref_rd_valid(ref_rd_valid),
    .ref_rd_channel(ref_rd_channel),
    .ref_rd_index(ref_rd_index),
    .ref_rd_data(ref_rd_data),
    .write_lost(write_lost),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_mismatch(raw_mismatch)
  );

  replica_bank u_replica_bank (
    .clk(clk_group[REPLICA_GROUP]),
    .rst_n(rst_core_n),
    .wr_valid(rep_wr_valid),
    .wr_row(rep_wr_row),
    .wr_word(rep_wr_word),
    .wr_data(rep_wr_data),
    .rd_valid(rep_rd_valid),
    .rd_row(rep_rd_row),
    .rd_data(rep_rd_data),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .bist_mismatch(replica_mismatch)
  );

  correlator u_correlator (
    .clk_group(clk_group),
    .rst_n(rst_core_n),
    .test_en(test_en),
    .search_en(search_en),
    .sample_shift(sample_shift),
    .set_count(set_count),
    .raw_rd_valid(cor_rd_valid),
    .raw_rd_channel(cor_rd_channel),
    .raw_rd_index(cor_rd_index),
    .raw_rd_data(cor_rd_data),
    .rep_rd_valid(rep_rd_valid),
    .rep_rd_row(rep_rd_row),
    .rep_rd_data(rep_rd_data),
    .ref_req(ref_req),
    .ref_channel(ref_channel),
    .ref_grant(ref_grant),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_a_i(res_a_i),
    .res_a_q(res_a_q),
    .res_b_i(res_b_i),
    .res_b_q(res_b_q),
    .res_channel(res_channel),
    .res_start(res_start),
    .overrun(overrun)
  );

  peak_detector u_peak_detector (
    .clk(clk_group[PEAK_GROUP]),
    .rst_n(rst_core_n),
    .test_en(test_en),
    .threshold(threshold),
    .frac_shift(frac_shift),
    .dil_mask(dil_mask),
    .res_valid(res_valid),
    .res_first(res_first),
    .res_a_i(res_a_i),
    .res_a_q(res_a_q),
    .res_b_i(res_b_i),
    .res_b_q(res_b_q),
    .res_channel(res_channel),
    .res_start(res_start),
    .det_valid(det_valid),
    .det_channel(det_channel),
    .det_code(det_code),
    .det_dilation(det_dilation),
    .det_start(det_start),
    .det_magnitude(det_magnitude),
    .det_pop(det_pop),
    .det_drop(det_drop)
  );

  refinement_unit u_refinement (
    .clk(clk_group[REFINE_GROUP]),
    .rst_n(rst_core_n),
    .test_en(test_en),
    .sample_shift(sample_shift),
    .kp_shift(kp_shift),
    .ki_shift(ki_shift),
    .code_wr_valid(code_wr_valid),
    .code_wr_code(code_wr_code),
    .code_wr_word(code_wr_word),
    .code_wr_data(code_wr_data),
    .det_valid(det_valid),
    .det_channel(det_channel),
    .det_code(det_code),
    .det_dilation(det_dilation),
    .det_start(det_start),
    .det_magnitude(det_magnitude),
    .det_pop(det_pop),
    .ref_req(ref_req),
    .ref_channel(ref_channel),
    .ref_grant(ref_grant),
    .set_count(set_count),
    .raw_rd_valid(ref_rd_valid),
    .raw_rd_channel(ref_rd_channel),
    .raw_rd_index(ref_rd_index),
    .raw_rd_data(ref_rd_data),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .stale(stale)
  );

  control_unit u_control (
    .clk_rng(clk_rng),
    .rst_ring_n(rst_ring_n),
    .rst_ring_core_n(rst_ring_core_n),
    .ring_rx_frame(ring_rx_frame),
    .ring_rx_data(ring_rx_data),
    .ring_tx_frame(ring_tx_frame),
    .ring_tx_data(ring_tx_data),
    .irq(irq),
    .soft_core(soft_core),
    .soft_sample(soft_sample),
    .clk(clk_group[CONTROL_GROUP]),
    .rst_n(rst_core_n),
    .test_en(test_en),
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
    .hyp_done(res_first),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data)
  );

  mbist_controller u_mbist (
    .clk(clk_group[MBIST_GROUP]),
    .rst_n(rst_core_n),
    .mbist_mode(mbist_mode),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_expect(bist_expect),
    .raw_mismatch(raw_mismatch),
    .replica_mismatch(replica_mismatch),
    .done(mbist_done),
    .fail(mbist_fail)
  );

endmodule
