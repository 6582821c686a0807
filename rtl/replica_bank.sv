module replica_bank
  import rx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      wr_valid,
  input  logic [7:0]                wr_row,
  input  logic [2:0]                wr_word,
  input  logic [31:0]               wr_data,
  input  logic                      rd_valid,
  input  logic [7:0]                rd_row,
  output logic [ROW_BITS-1:0]       rd_data,
  input  logic                      bist_en,
  input  logic                      bist_men,
  input  logic                      bist_wen,
  input  logic                      bist_ren,
  input  logic [8:0]                bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_check,
  input  logic                      bist_expect,
  output logic [REPLICA_MACROS-1:0] bist_mismatch
);

  logic [63:0]                    write_mask;
  logic [64*REPLICA_MACROS-1:0]   dout;
  logic                           bist_select;
  logic [1:0]                     bist_in_range;

  assign write_mask = wr_word[0] ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  // the memory test covers the low 256 addresses only
  assign bist_select = bist_men & !bist_addr[8];

  for (genvar macro = 0; macro < REPLICA_MACROS; macro++) begin : gen_macro
    localparam int LOW = 64 * macro;
    localparam int HIGH = (LOW + 64 < ROW_BITS) ? LOW + 64 : ROW_BITS;

    logic write;

    // a read and a write never meet, and the read would win
    assign write = wr_valid & (wr_word[2:1] == 2'(macro)) & !rd_valid;

    sram_256x64 u_sram (
      .clk(clk),
      .men(rd_valid | write),
      .wen(write),
      .ren(rd_valid),
      .addr(rd_valid ? rd_row : wr_row),
      .din({wr_data, wr_data}),
      .bm(write_mask),
      .dout(dout[LOW +: 64]),
      .bist_en(bist_en),
      .bist_men(bist_select),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr[7:0]),
      .bist_din({64{bist_data}}),
      .bist_bm('1)
    );

    // memory test compare over the bits in use
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_mismatch[macro] <= 1'b0;
      end else begin
        bist_mismatch[macro] <= bist_check & bist_in_range[1] & (rd_data[HIGH-1:LOW] != {(HIGH - LOW){bist_expect}});
      end
    end
  end

  // output register beside the macros
  always_ff @(posedge clk) begin
    rd_data <= dout[ROW_BITS-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_in_range <= 2'd0;
    end else begin
      bist_in_range <= {bist_in_range[0], bist_select & bist_ren};
    end
  end

  read_write_never_meet : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(wr_valid & rd_valid)
  );

endmodule
