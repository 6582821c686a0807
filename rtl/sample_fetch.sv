module sample_fetch
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        enable,
  input  logic [9:0]  base_index,
  input  logic [9:0]  low,
  input  logic [2:0]  sample_shift,
  output logic        raw_rd_valid,
  output logic [9:0]  raw_rd_index,
  input  logic [31:0] raw_rd_data,
  output logic        wr_valid,
  output logic [3:0]  wr_slot,
  output logic [15:0] wr_data,
  output logic [9:0]  fetched,
  output logic [2:0]  pending
);

  logic        issue;
  logic [3:0]  issue_slot;
  logic [RAW_READ_LATENCY:1]      tag_valid;
  logic [RAW_READ_LATENCY:1][3:0] tag_slot;
  logic        land_valid;
  logic [3:0]  land_slot;
  logic [31:0] land_data;

  function automatic logic [7:0] narrow(input logic [15:0] value, input logic [2:0] shift);
    logic signed [15:0] shifted;
    shifted = $signed(value) >>> (4'd8 - {1'b0, shift});
    if (shifted > 16'sd127) begin
      return 8'h7f;
    end
    if (shifted < -16'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  // issue while the window has room ahead of the oldest sample in use
  assign issue = enable && fetched - low < 10'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched <= '0;
      raw_rd_valid <= 1'b0;
      raw_rd_index <= '0;
      issue_slot <= '0;
    end else begin
      raw_rd_valid <= issue && !restart;
      raw_rd_index <= base_index + fetched;
      issue_slot <= fetched[3:0];
      if (restart) begin
        fetched <= '0;
      end else if (issue) begin
        fetched <= fetched + 10'd1;
      end
    end
  end

  // follow each read through the buffer's latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_slot <= '0;
    end else begin
      tag_valid[1] <= raw_rd_valid;
      tag_slot[1] <= issue_slot;
      for (int k = 2; k <= RAW_READ_LATENCY; k++) begin
        tag_valid[k] <= tag_valid[k-1];
        tag_slot[k] <= tag_slot[k-1];
      end
    end
  end

  // register the read data before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_slot <= '0;
      land_data <= '0;
    end else begin
      land_valid <= tag_valid[RAW_READ_LATENCY];
      land_slot <= tag_slot[RAW_READ_LATENCY];
      land_data <= raw_rd_data;
    end
  end

  assign wr_valid = land_valid;
  assign wr_slot = land_slot;
  assign wr_data = {narrow(land_data[31:16], sample_shift), narrow(land_data[15:0], sample_shift)};

  always_comb begin
    pending = 3'(raw_rd_valid) + 3'(land_valid);
    for (int k = 1; k <= RAW_READ_LATENCY; k++) begin
      pending = pending + 3'(tag_valid[k]);
    end
  end

endmodule
