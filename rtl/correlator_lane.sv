module correlator_lane
  import rx_pkg::*;
(
  input  logic                clk,
  input  logic                result_clk,
  input  logic                rst_n,
  input  logic [7:0]          sample_i,
  input  logic [7:0]          sample_q,
  input  logic [1:0]          replica,
  input  logic                first,
  input  logic                load,
  input  logic [ACC_BITS-1:0] chain_i,
  input  logic [ACC_BITS-1:0] chain_q,
  output logic [ACC_BITS-1:0] result_i,
  output logic [ACC_BITS-1:0] result_q
);

  logic [7:0]          term_i;
  logic [7:0]          term_q;
  logic                negate_i;
  logic                negate_q;
  logic [ACC_BITS-1:0] addend_i;
  logic [ACC_BITS-1:0] addend_q;
  logic [ACC_BITS-1:0] base_i;
  logic [ACC_BITS-1:0] base_q;
  logic [ACC_BITS-1:0] sum_i;
  logic [ACC_BITS-1:0] sum_q;

  // product with +1, +j, -1, -j
  assign term_i = replica[0] ? sample_q : sample_i;
  assign term_q = replica[0] ? sample_i : sample_q;
  assign negate_i = replica[1] ^ replica[0];
  assign negate_q = replica[1];

  // negation is the inverted term plus a carry into the sum
  assign addend_i = {{(ACC_BITS - 8){term_i[7]}}, term_i} ^ {ACC_BITS{negate_i}};
  assign addend_q = {{(ACC_BITS - 8){term_q[7]}}, term_q} ^ {ACC_BITS{negate_q}};

  assign base_i = first ? '0 : sum_i;
  assign base_q = first ? '0 : sum_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= base_i + addend_i + ACC_BITS'(negate_i);
      sum_q <= base_q + addend_q + ACC_BITS'(negate_q);
    end
  end

  // result register, loaded once a hypothesis, then shifted toward the chain head
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_i <= '0;
      result_q <= '0;
    end else if (load) begin
      result_i <= sum_i;
      result_q <= sum_q;
    end else begin
      result_i <= chain_i;
      result_q <= chain_q;
    end
  end

endmodule
