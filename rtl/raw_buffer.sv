module raw_buffer
  import rx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  set_valid,
  input  logic [127:0]          set_data,
  input  logic [9:0]            set_index,
  input  logic                  cor_rd_valid,
  input  logic [1:0]            cor_rd_channel,
  input  logic [9:0]            cor_rd_index,
  output logic [31:0]           cor_rd_data,
  input  logic                  ref_rd_valid,
  input  logic [1:0]            ref_rd_channel,
  input  logic [9:0]            ref_rd_index,
  output logic [31:0]           ref_rd_data,
  output logic                  write_lost,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_check,
  input  logic                  bist_expect,
  output logic [RAW_MACROS-1:0] bist_mismatch
);

  // holding register of each channel
  logic                hold_clk;
  logic [9:0]          hold_index;
  logic [31:0]         hold_data [CHANNELS];
  logic [CHANNELS-1:0] hold_full;
  logic [CHANNELS-1:0] hold_write;

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(set_valid),
    .test_en(test_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_index <= set_index;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      hold_data[channel] <= set_data[32 * channel +: 32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_full <= '0;
      write_lost <= 1'b0;
    end else begin
      write_lost <= set_valid & |(hold_full & ~hold_write);
      if (set_valid) begin
        hold_full <= '1;
      end else begin
        hold_full <= hold_full & ~hold_write;
      end
    end
  end

  // read requests
  logic [8:0]            cor_address;
  logic [8:0]            ref_address;
  logic [8:0]            hold_address;
  logic [RAW_MACROS-1:0] cor_hit;
  logic [RAW_MACROS-1:0] ref_hit;
  logic [RAW_MACROS-1:0] bank_read;

  assign cor_address = {cor_rd_index[9:2], cor_rd_index[0]};
  assign ref_address = {ref_rd_index[9:2], ref_rd_index[0]};
  assign hold_address = {hold_index[9:2], hold_index[0]};

  always_comb begin
    for (int macro = 0; macro < RAW_MACROS; macro++) begin
      cor_hit[macro] = cor_rd_valid & (cor_rd_channel == 2'(macro / 2)) & (cor_rd_index[1] == macro[0]);
      ref_hit[macro] = ref_rd_valid & (ref_rd_channel == 2'(macro / 2)) & (ref_rd_index[1] == macro[0]);
    end
  end

  assign bank_read = cor_hit | ref_hit;

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      hold_write[channel] = hold_full[channel] & !bank_read[2 * channel + int'(hold_index[1])];
    end
  end

  // macros, each with its output register
  logic [RAW_MACROS-1:0] read_issued;
  logic [31:0]           bank_data [RAW_MACROS];

  for (genvar macro = 0; macro < RAW_MACROS; macro++) begin : gen_macro
    localparam int CHANNEL = macro / 2;
    localparam logic BANK = 1'(macro % 2);

    logic        write;
    logic [8:0]  address;
    logic [31:0] dout;
    logic        data_clk;
    logic [31:0] data;

    assign write = hold_full[CHANNEL] & (hold_index[1] == BANK) & !bank_read[macro];

    always_comb begin
      if (ref_hit[macro]) begin
        address = ref_address;
      end else if (cor_hit[macro]) begin
        address = cor_address;
      end else begin
        address = hold_address;
      end
    end

    sram_512x32 u_sram (
      .clk(clk),
      .men(bank_read[macro] | write),
      .wen(write),
      .ren(bank_read[macro]),
      .addr(address),
      .din(hold_data[CHANNEL]),
      .bm('1),
      .dout(dout),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_din({32{bist_data}}),
      .bist_bm('1)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued[macro] <= 1'b0;
      end else if (bist_en) begin
        read_issued[macro] <= bist_men & bist_ren;
      end else begin
        read_issued[macro] <= bank_read[macro];
      end
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(read_issued[macro]),
      .test_en(test_en),
      .gclk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= dout;
    end

    assign bank_data[macro] = data;

    // memory test compare
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_mismatch[macro] <= 1'b0;
      end else begin
        bist_mismatch[macro] <= bist_check & (data != {32{bist_expect}});
      end
    end

    read_never_shared : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(cor_hit[macro] & ref_hit[macro])
    );
  end

  // channel and bank select, two cycles behind the request
  logic [2:0] cor_select [2];
  logic [2:0] ref_select [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_select[0] <= 3'd0;
      cor_select[1] <= 3'd0;
      ref_select[0] <= 3'd0;
      ref_select[1] <= 3'd0;
    end else begin
      cor_select[0] <= {cor_rd_channel, cor_rd_index[1]};
      cor_select[1] <= cor_select[0];
      ref_select[0] <= {ref_rd_channel, ref_rd_index[1]};
      ref_select[1] <= ref_select[0];
    end
  end

  always_ff @(posedge clk) begin
    cor_rd_data <= bank_data[cor_select[1]];
    ref_rd_data <= bank_data[ref_select[1]];
  end

  channel_never_shared : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(cor_rd_valid & ref_rd_valid & (cor_rd_channel == ref_rd_channel))
  );

endmodule
