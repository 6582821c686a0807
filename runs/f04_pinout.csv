# pad order and pinout of run f04 (commit 2465df2), written by make handoff-views (flow/handoff.tcl) from the final database
side,order,pad,cell,port,pad_x_um,pad_y_um,bond_x_um,bond_y_um
west,1,gen_smp_data[0].u_pad.u_cell,sg13g2_IOPadIn,smp_data[0],230.00,412.00,105.00,412.00
west,2,gen_smp_data[1].u_pad.u_cell,sg13g2_IOPadIn,smp_data[1],230.00,544.00,105.00,544.00
west,3,gen_smp_data[2].u_pad.u_cell,sg13g2_IOPadIn,smp_data[2],230.00,676.00,105.00,676.00
west,4,u_pad_vdd_west.u_cell,sg13g2_IOPadVdd,VDD,230.00,808.00,105.00,808.00
west,5,gen_smp_data[3].u_pad.u_cell,sg13g2_IOPadIn,smp_data[3],230.00,940.00,105.00,940.00
west,6,gen_smp_data[4].u_pad.u_cell,sg13g2_IOPadIn,smp_data[4],230.00,1072.00,105.00,1072.00
west,7,u_pad_iovdd_west.u_cell,sg13g2_IOPadIOVdd,IOVDD,230.00,1204.00,105.00,1204.00
west,8,u_pad_clk_sample.u_cell,sg13g2_IOPadIn,clk_sample,230.00,1336.00,105.00,1336.00
west,9,u_pad_smp_frame.u_cell,sg13g2_IOPadIn,smp_frame,230.00,1468.00,105.00,1468.00
west,10,u_pad_iovss_west.u_cell,sg13g2_IOPadIOVss,IOVSS,230.00,1600.00,105.00,1600.00
west,11,gen_smp_data[5].u_pad.u_cell,sg13g2_IOPadIn,smp_data[5],230.00,1732.00,105.00,1732.00
west,12,gen_smp_data[6].u_pad.u_cell,sg13g2_IOPadIn,smp_data[6],230.00,1864.00,105.00,1864.00
west,13,u_pad_vss_west.u_cell,sg13g2_IOPadVss,VSS,230.00,1996.00,105.00,1996.00
west,14,gen_smp_data[7].u_pad.u_cell,sg13g2_IOPadIn,smp_data[7],230.00,2128.00,105.00,2128.00
north,1,gen_scan_in[0].u_pad.u_cell,sg13g2_IOPadIn,scan_in[0],403.00,2310.00,403.00,2435.00
north,2,gen_scan_in[1].u_pad.u_cell,sg13g2_IOPadIn,scan_in[1],526.00,2310.00,526.00,2435.00
north,3,gen_scan_in[2].u_pad.u_cell,sg13g2_IOPadIn,scan_in[2],649.00,2310.00,649.00,2435.00
north,4,u_pad_vdd_north.u_cell,sg13g2_IOPadVdd,VDD,772.00,2310.00,772.00,2435.00
north,5,gen_scan_in[3].u_pad.u_cell,sg13g2_IOPadIn,scan_in[3],895.00,2310.00,895.00,2435.00
north,6,u_pad_iovdd_north.u_cell,sg13g2_IOPadIOVdd,IOVDD,1018.00,2310.00,1018.00,2435.00
north,7,u_pad_scan_en.u_cell,sg13g2_IOPadIn,scan_en,1141.00,2310.00,1141.00,2435.00
north,8,gen_test_mode[0].u_pad.u_cell,sg13g2_IOPadIn,test_mode[0],1264.00,2310.00,1264.00,2435.00
north,9,gen_test_mode[1].u_pad.u_cell,sg13g2_IOPadIn,test_mode[1],1387.00,2310.00,1387.00,2435.00
north,10,u_pad_iovss_north.u_cell,sg13g2_IOPadIOVss,IOVSS,1510.00,2310.00,1510.00,2435.00
north,11,gen_scan_in[4].u_pad.u_cell,sg13g2_IOPadIn,scan_in[4],1633.00,2310.00,1633.00,2435.00
north,12,u_pad_vss_north.u_cell,sg13g2_IOPadVss,VSS,1756.00,2310.00,1756.00,2435.00
north,13,gen_scan_in[5].u_pad.u_cell,sg13g2_IOPadIn,scan_in[5],1879.00,2310.00,1879.00,2435.00
north,14,gen_scan_in[6].u_pad.u_cell,sg13g2_IOPadIn,scan_in[6],2002.00,2310.00,2002.00,2435.00
north,15,gen_scan_in[7].u_pad.u_cell,sg13g2_IOPadIn,scan_in[7],2125.00,2310.00,2125.00,2435.00
east,1,u_pad_vdd_east.u_cell,sg13g2_IOPadVdd,VDD,2303.00,460.00,2428.00,460.00
east,2,u_pad_iovdd_east.u_cell,sg13g2_IOPadIOVdd,IOVDD,2303.00,640.00,2428.00,640.00
east,3,u_pad_clk_ring.u_cell,sg13g2_IOPadIn,clk_ring,2303.00,820.00,2428.00,820.00
east,4,u_pad_ring_rx_frame.u_cell,sg13g2_IOPadIn,ring_rx_frame,2303.00,1000.00,2428.00,1000.00
east,5,u_pad_ring_rx_data.u_cell,sg13g2_IOPadIn,ring_rx_data,2303.00,1180.00,2428.00,1180.00
east,6,u_pad_ring_tx_frame.u_cell,sg13g2_IOPadOut16mA,ring_tx_frame,2303.00,1360.00,2428.00,1360.00
east,7,u_pad_ring_tx_data.u_cell,sg13g2_IOPadOut16mA,ring_tx_data,2303.00,1540.00,2428.00,1540.00
east,8,u_pad_irq.u_cell,sg13g2_IOPadOut16mA,irq,2303.00,1720.00,2428.00,1720.00
east,9,u_pad_iovss_east.u_cell,sg13g2_IOPadIOVss,IOVSS,2303.00,1900.00,2428.00,1900.00
east,10,u_pad_vss_east.u_cell,sg13g2_IOPadVss,VSS,2303.00,2080.00,2428.00,2080.00
south,1,gen_scan_out[0].u_pad.u_cell,sg13g2_IOPadOut16mA,scan_out[0],396.00,230.00,396.00,105.00
south,2,gen_scan_out[1].u_pad.u_cell,sg13g2_IOPadOut16mA,scan_out[1],512.00,230.00,512.00,105.00
south,3,u_pad_vdd_south0.u_cell,sg13g2_IOPadVdd,VDD,628.00,230.00,628.00,105.00
south,4,gen_scan_out[2].u_pad.u_cell,sg13g2_IOPadOut16mA,scan_out[2],744.00,230.00,744.00,105.00
south,5,u_pad_vss_south0.u_cell,sg13g2_IOPadVss,VSS,860.00,230.00,860.00,105.00
south,6,gen_scan_out[3].u_pad.u_cell,sg13g2_IOPadOut16mA,scan_out[3],976.00,230.00,976.00,105.00
south,7,u_pad_iovdd_south.u_cell,sg13g2_IOPadIOVdd,IOVDD,1092.00,230.00,1092.00,105.00
south,8,u_pad_clk_core.u_cell,sg13g2_IOPadIn,clk_core,1208.00,230.00,1208.00,105.00
south,9,u_pad_rst_n.u_cell,sg13g2_IOPadIn,rst_n,1324.00,230.00,1324.00,105.00
south,10,u_pad_iovss_south.u_cell,sg13g2_IOPadIOVss,IOVSS,1440.00,230.00,1440.00,105.00
south,11,gen_scan_out[4].u_pad.u_cell,sg13g2_IOPadOut16mA,scan_out[4],1556.00,230.00,1556.00,105.00
south,12,u_pad_vdd_south1.u_cell,sg13g2_IOPadVdd,VDD,1672.00,230.00,1672.00,105.00
south,13,gen_scan_out[5].u_pad.u_cell,sg13g2_IOPadOut16mA,scan_out[5],1788.00,230.00,1788.00,105.00
south,14,u_pad_vss_south1.u_cell,sg13g2_IOPadVss,VSS,1904.00,230.00,1904.00,105.00
south,15,gen_scan_out[6].u_pad.u_cell,sg13g2_IOPadOut16mA,scan_out[6],2020.00,230.00,2020.00,105.00
south,16,gen_scan_out[7].u_pad.u_cell,sg13g2_IOPadOut16mA,scan_out[7],2136.00,230.00,2136.00,105.00
north-west,1,IO_CORNER_NORTH_WEST_INST,sg13g2_Corner,,230.00,2310.00,,
north-east,1,IO_CORNER_NORTH_EAST_INST,sg13g2_Corner,,2303.00,2310.00,,
south-east,1,IO_CORNER_SOUTH_EAST_INST,sg13g2_Corner,,2303.00,230.00,,
south-west,1,IO_CORNER_SOUTH_WEST_INST,sg13g2_Corner,,230.00,230.00,,
