# each side in order of increasing x or y, core supplies spread along it
set west {
  gen_smp_data[0].u_pad.u_cell gen_smp_data[1].u_pad.u_cell gen_smp_data[2].u_pad.u_cell
  u_pad_vdd_west.u_cell
  gen_smp_data[3].u_pad.u_cell gen_smp_data[4].u_pad.u_cell
  u_pad_iovdd_west.u_cell u_pad_clk_sample.u_cell u_pad_smp_frame.u_cell u_pad_iovss_west.u_cell
  gen_smp_data[5].u_pad.u_cell gen_smp_data[6].u_pad.u_cell
  u_pad_vss_west.u_cell
  gen_smp_data[7].u_pad.u_cell
}
set east {
  u_pad_vdd_east.u_cell u_pad_iovdd_east.u_cell
  u_pad_clk_ring.u_cell u_pad_ring_rx_frame.u_cell u_pad_ring_rx_data.u_cell
  u_pad_ring_tx_frame.u_cell u_pad_ring_tx_data.u_cell u_pad_irq.u_cell
  u_pad_iovss_east.u_cell u_pad_vss_east.u_cell
}
set north {
  gen_scan_in[0].u_pad.u_cell gen_scan_in[1].u_pad.u_cell gen_scan_in[2].u_pad.u_cell
  u_pad_vdd_north.u_cell
  gen_scan_in[3].u_pad.u_cell
  u_pad_iovdd_north.u_cell u_pad_scan_en.u_cell gen_test_mode[0].u_pad.u_cell gen_test_mode[1].u_pad.u_cell u_pad_iovss_north.u_cell
  gen_scan_in[4].u_pad.u_cell
  u_pad_vss_north.u_cell
  gen_scan_in[5].u_pad.u_cell gen_scan_in[6].u_pad.u_cell gen_scan_in[7].u_pad.u_cell
}
set south {
  gen_scan_out[0].u_pad.u_cell gen_scan_out[1].u_pad.u_cell
  u_pad_vdd_south0.u_cell
  gen_scan_out[2].u_pad.u_cell
  u_pad_vss_south0.u_cell
  gen_scan_out[3].u_pad.u_cell
  u_pad_iovdd_south.u_cell u_pad_clk_core.u_cell u_pad_rst_n.u_cell u_pad_iovss_south.u_cell
  gen_scan_out[4].u_pad.u_cell
  u_pad_vdd_south1.u_cell
  gen_scan_out[5].u_pad.u_cell
  u_pad_vss_south1.u_cell
  gen_scan_out[6].u_pad.u_cell gen_scan_out[7].u_pad.u_cell
}
