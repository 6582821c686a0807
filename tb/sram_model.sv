module sram_model #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic                    read,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [BITS-1:0]         data,
  input  logic [BITS-1:0]         mask,
  output logic [BITS-1:0]         q
);

  import memory_fault_pkg::*;

  logic [BITS-1:0] memory [WORDS];
  int              number;
  bit              coupled;

  initial number = enrol(WORDS);

  // a planted fault acts on the word as it is read or written; the coupled victim bit is kept
  // apart until the victim is next written, so that the array takes one write a cycle
  always @(posedge clk) begin
    if (enable && (write || read)) begin
      logic [BITS-1:0] word;
      bit              here;
      word = memory[address];
      here = kind != NO_FAULT && words == WORDS && target == number;
      if (here && kind == COUPLED && int'(address) == victim && coupled) word[bit_index] = 1'b1;
      if (write) begin
        logic [BITS-1:0] stored;
        stored = (word & ~mask) | (data & mask);
        if (here && kind == STUCK_AT && int'(address) == victim) stored[bit_index] = value;
        if (here && kind == COUPLED && int'(address) == aggressor && !word[bit_index] && stored[bit_index]) coupled <= 1'b1;
        if (here && kind == COUPLED && int'(address) == victim) coupled <= 1'b0;
        memory[address] <= stored;
        word = stored;
      end
      if (here && kind == STUCK_AT && int'(address) == victim) word[bit_index] = value;
      if (read) q <= word;
    end
  end

endmodule
