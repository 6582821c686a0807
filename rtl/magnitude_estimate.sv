module magnitude_estimate #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic signed [WIDTH-1:0] re,
  input  logic signed [WIDTH-1:0] im,
  output logic        [WIDTH-1:0] magnitude
);

  logic [WIDTH-1:0] abs_re;
  logic [WIDTH-1:0] abs_im;
  logic [WIDTH-1:0] re_larger_sum;
  logic [WIDTH-1:0] im_larger_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_re <= '0;
      abs_im <= '0;
    end else begin
      abs_re <= re[WIDTH-1] ? WIDTH'(-re) : WIDTH'(re);
      abs_im <= im[WIDTH-1] ? WIDTH'(-im) : WIDTH'(im);
    end
  end

  // max plus half the min, both sums formed beside the compare
  assign re_larger_sum = abs_re + (abs_im >> 1);
  assign im_larger_sum = abs_im + (abs_re >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else begin
      magnitude <= (abs_re >= abs_im) ? re_larger_sum : im_larger_sum;
    end
  end

endmodule
