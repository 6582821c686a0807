module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic release_n,
  output logic rst_n
);

  logic stage1;

  // asserted at once by arst_n; release_n is asserted and released on clk
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage1 <= release_n;
      rst_n <= stage1;
    end
  end

endmodule
