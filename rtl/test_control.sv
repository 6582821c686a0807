module test_control
  import rx_pkg::*;
(
  input  logic       clk_core,
  input  logic       clk_sample,
  input  logic       clk_ring,
  input  logic       rst_n,
  input  logic [1:0] test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic       soft_core,
  input  logic       soft_sample,
  input  logic       mbist_done,
  input  logic       mbist_fail,
  output logic [3:0] clk_group,
  output logic       clk_smp,
  output logic       clk_rng,
  output logic       rst_core_n,
  output logic       rst_smp_n,
  output logic       rst_ring_n,
  output logic       rst_core_smp_n,
  output logic       rst_smp_core_n,
  output logic       rst_ring_core_n,
  output logic       test_en,
  output logic       mbist_mode
);

  logic       scan_mode;
  logic [1:0] stagger_slot;
  logic [3:0] group_enable;
  logic       core_reset_n;
  logic       sample_reset_n;
  logic       ring_reset_n;
  logic       core_sample_reset_n;
  logic       sample_core_reset_n;
  logic       ring_core_reset_n;
  logic       soft_either;
  logic       mbist_done_sync;
  logic       mbist_fail_sync;
  logic       mbist_done_result;
  logic       mbist_fail_result;
  logic [7:0] chain_head;
  logic [7:0] chain_tail;

  // mode decode
  assign scan_mode = test_mode == 2'b01;
  assign mbist_mode = test_mode == 2'b10;
  assign test_en = scan_en && scan_mode;

  // stagger sequencer, reset from the pad only and never scanned
  // slot 3 in reset puts slot 0 on the first clk_core edge after rst_n rises, as the test-mode note says
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stagger_slot <= 2'd3;
    end else begin
      stagger_slot <= stagger_slot + 2'd1;
    end
  end

  // in shift group g is enabled in the slot before slot g, in capture every group before slot 0
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      if (!scan_mode) begin
        group_enable[g] = 1'b1;
      end else if (scan_en) begin
        group_enable[g] = stagger_slot == 2'(g + 3);
      end else begin
        group_enable[g] = stagger_slot == 2'd3;
      end
    end
  end

  // group clock gates
  clock_gate u_group_gate0 (
    .clk(clk_core),
    .enable(group_enable[0]),
    .test_en(1'b0),
    .gclk(clk_group[0])
  );

  clock_gate u_group_gate1 (
    .clk(clk_core),
    .enable(group_enable[1]),
    .test_en(1'b0),
    .gclk(clk_group[1])
  );

  clock_gate u_group_gate2 (
    .clk(clk_core),
    .enable(group_enable[2]),
    .test_en(1'b0),
    .gclk(clk_group[2])
  );

  clock_gate u_group_gate3 (
    .clk(clk_core),
    .enable(group_enable[3]),
    .test_en(1'b0),
    .gclk(clk_group[3])
  );

  // sample and ring trees from a group clock in scan mode
  clock_mux u_sample_mux (
    .clk_func(clk_sample),
    .clk_test(clk_group[SAMPLE_GROUP]),
    .select_test(scan_mode),
    .clk_out(clk_smp)
  );

  clock_mux u_ring_mux (
    .clk_func(clk_ring),
    .clk_test(clk_group[RING_GROUP]),
    .select_test(scan_mode),
    .clk_out(clk_rng)
  );

  // domain resets
  // soft resets enter through the synchronizer flops, so they assert and release on the domain clock
  reset_sync u_core_reset_sync (
    .clk(clk_group[TEST_GROUP]),
    .arst_n(rst_n),
    .release_n(!soft_core),
    .rst_n(core_reset_n)
  );

  reset_sync u_sample_reset_sync (
    .clk(clk_smp),
    .arst_n(rst_n),
    .release_n(!soft_sample),
    .rst_n(sample_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(clk_rng),
    .arst_n(rst_n),
    .release_n(1'b1),
    .rst_n(ring_reset_n)
  );

  // crossing resets, both halves cleared by either domain's reset
  // the two soft bits are joined in a ring-domain flop, so a write that changes both cannot glitch
  always_ff @(posedge clk_rng or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      soft_either <= 1'b0;
    end else begin
      soft_either <= soft_core || soft_sample;
    end
  end

  reset_sync u_core_sample_reset_sync (
    .clk(clk_group[TEST_GROUP]),
    .arst_n(rst_n),
    .release_n(!soft_either),
    .rst_n(core_sample_reset_n)
  );

  reset_sync u_sample_core_reset_sync (
    .clk(clk_smp),
    .arst_n(rst_n),
    .release_n(!soft_either),
    .rst_n(sample_core_reset_n)
  );

  // the ring half of the core crossings leaves reset only after the core half
  reset_sync u_ring_core_reset_sync (
    .clk(clk_rng),
    .arst_n(rst_n),
    .release_n(!soft_core && core_reset_n),
    .rst_n(ring_core_reset_n)
  );

  // scanned synchronizers carry chain data in scan mode, so every domain reset follows rst_n there
  reset_mux u_core_reset_mux (
    .rst_func_n(core_reset_n),
    .rst_test_n(rst_n),
    .select_test(scan_mode),
    .rst_out_n(rst_core_n)
  );

  reset_mux u_sample_reset_mux (
    .rst_func_n(sample_reset_n),
    .rst_test_n(rst_n),
    .select_test(scan_mode),
    .rst_out_n(rst_smp_n)
  );

  reset_mux u_ring_reset_mux (
    .rst_func_n(ring_reset_n),
    .rst_test_n(rst_n),
    .select_test(scan_mode),
    .rst_out_n(rst_ring_n)
  );

  reset_mux u_core_sample_reset_mux (
    .rst_func_n(core_sample_reset_n),
    .rst_test_n(rst_n),
    .select_test(scan_mode),
    .rst_out_n(rst_core_smp_n)
  );

  reset_mux u_sample_core_reset_mux (
    .rst_func_n(sample_core_reset_n),
    .rst_test_n(rst_n),
    .select_test(scan_mode),
    .rst_out_n(rst_smp_core_n)
  );

  reset_mux u_ring_core_reset_mux (
    .rst_func_n(ring_core_reset_n),
    .rst_test_n(rst_n),
    .select_test(scan_mode),
    .rst_out_n(rst_ring_core_n)
  );

  // memory test result into the ring domain
  sync_2ff u_mbist_done_sync (
    .clk(clk_rng),
    .rst_n(rst_ring_n),
    .d(mbist_done),
    .q(mbist_done_sync)
  );

  sync_2ff u_mbist_fail_sync (
    .clk(clk_rng),
    .rst_n(rst_ring_n),
    .d(mbist_fail),
    .q(mbist_fail_sync)
  );

  always_ff @(posedge clk_rng or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      mbist_done_result <= 1'b0;
      mbist_fail_result <= 1'b0;
    end else begin
      mbist_done_result <= mbist_done_sync;
      mbist_fail_result <= mbist_fail_sync;
    end
  end

  // scan chain ends
  // the layout flow stitches each chain between its head and its tail
  assign chain_head = scan_in & {8{scan_mode}};

  scan_tail u_chain_tail0 (.a(chain_head[0]), .y(chain_tail[0]));
  scan_tail u_chain_tail1 (.a(chain_head[1]), .y(chain_tail[1]));
  scan_tail u_chain_tail2 (.a(chain_head[2]), .y(chain_tail[2]));
  scan_tail u_chain_tail3 (.a(chain_head[3]), .y(chain_tail[3]));
  scan_tail u_chain_tail4 (.a(chain_head[4]), .y(chain_tail[4]));
  scan_tail u_chain_tail5 (.a(chain_head[5]), .y(chain_tail[5]));
  scan_tail u_chain_tail6 (.a(chain_head[6]), .y(chain_tail[6]));
  scan_tail u_chain_tail7 (.a(chain_head[7]), .y(chain_tail[7]));

  always_comb begin
    if (scan_mode) begin
      scan_out = chain_tail;
    end else if (mbist_mode) begin
      scan_out = {6'b0, mbist_fail_result, mbist_done_result};
    end else begin
      scan_out = '0;
    end
  end

endmodule
