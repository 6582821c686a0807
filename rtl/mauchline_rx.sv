module mauchline_rx (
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

  logic       core_clk_core;
  logic       core_rst_n;
  logic       core_clk_sample;
  logic       core_smp_frame;
  logic [7:0] core_smp_data;
  logic       core_clk_ring;
  logic       core_ring_rx_frame;
  logic       core_ring_rx_data;
  logic       core_ring_tx_frame;
  logic       core_ring_tx_data;
  logic       core_irq;
  logic [7:0] core_scan_in;
  logic       core_scan_en;
  logic [1:0] core_test_mode;
  logic [7:0] core_scan_out;

  // west: sample bus
  pad_in u_pad_clk_sample (.pad(clk_sample), .core(core_clk_sample));
  pad_in u_pad_smp_frame (.pad(smp_frame), .core(core_smp_frame));
  for (genvar i = 0; i < 8; i++) begin : gen_smp_data
    pad_in u_pad (.pad(smp_data[i]), .core(core_smp_data[i]));
  end

  // east: ring and interrupt
  pad_in u_pad_clk_ring (.pad(clk_ring), .core(core_clk_ring));
  pad_in u_pad_ring_rx_frame (.pad(ring_rx_frame), .core(core_ring_rx_frame));
  pad_in u_pad_ring_rx_data (.pad(ring_rx_data), .core(core_ring_rx_data));
  pad_out u_pad_ring_tx_frame (.core(core_ring_tx_frame), .pad(ring_tx_frame));
  pad_out u_pad_ring_tx_data (.core(core_ring_tx_data), .pad(ring_tx_data));
  pad_out u_pad_irq (.core(core_irq), .pad(irq));

  // north: scan inputs and test mode
  for (genvar i = 0; i < 8; i++) begin : gen_scan_in
    pad_in u_pad (.pad(scan_in[i]), .core(core_scan_in[i]));
  end
  pad_in u_pad_scan_en (.pad(scan_en), .core(core_scan_en));
  for (genvar i = 0; i < 2; i++) begin : gen_test_mode
    pad_in u_pad (.pad(test_mode[i]), .core(core_test_mode[i]));
  end

  // south: clock, reset, scan outputs
  pad_in u_pad_clk_core (.pad(clk_core), .core(core_clk_core));
  pad_in u_pad_rst_n (.pad(rst_n), .core(core_rst_n));
  for (genvar i = 0; i < 8; i++) begin : gen_scan_out
    pad_out u_pad (.core(core_scan_out[i]), .pad(scan_out[i]));
  end

  // supplies, one of each a side and a second core pair on the south
  pad_vdd u_pad_vdd_west ();
  pad_vss u_pad_vss_west ();
  pad_iovdd u_pad_iovdd_west ();
  pad_iovss u_pad_iovss_west ();
  pad_vdd u_pad_vdd_east ();
  pad_vss u_pad_vss_east ();
  pad_iovdd u_pad_iovdd_east ();
  pad_iovss u_pad_iovss_east ();
  pad_vdd u_pad_vdd_north ();
  pad_vss u_pad_vss_north ();
  pad_iovdd u_pad_iovdd_north ();
  pad_iovss u_pad_iovss_north ();
  pad_vdd u_pad_vdd_south0 ();
  pad_vss u_pad_vss_south0 ();
  pad_vdd u_pad_vdd_south1 ();
  pad_vss u_pad_vss_south1 ();
  pad_iovdd u_pad_iovdd_south ();
  pad_iovss u_pad_iovss_south ();

  rx_core u_core (
    .clk_core(core_clk_core),
    .rst_n(core_rst_n),
    .clk_sample(core_clk_sample),
    .smp_frame(core_smp_frame),
    .smp_data(core_smp_data),
    .clk_ring(core_clk_ring),
    .ring_rx_frame(core_ring_rx_frame),
    .ring_rx_data(core_ring_rx_data),
    .ring_tx_frame(core_ring_tx_frame),
    .ring_tx_data(core_ring_tx_data),
    .irq(core_irq),
    .scan_in(core_scan_in),
    .scan_en(core_scan_en),
    .test_mode(core_test_mode),
    .scan_out(core_scan_out)
  );

endmodule
