module report_fifo
  import rx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   push_valid,
  input  logic [REPORT_BITS-1:0] push_data,
  output logic                   drop,
  input  logic                   clk_rng,
  input  logic                   rst_ring_core_n,
  input  logic                   pop,
  input  logic [1:0]             word_select,
  output logic [31:0]            head_word,
  output logic [3:0]             count
);

  localparam int INDEX_BITS = $clog2(REPORT_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int STORED_BITS = REPORT_BITS - 21;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync;
  logic [POINTER_BITS-1:0] read_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_seen;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic                    full;
  logic                    push;
  logic [REPORT_DEPTH-1:0] entry_gclk;
  logic [STORED_BITS-1:0]  storage [REPORT_DEPTH];
  logic [REPORT_BITS-1:0]  head;

  function automatic logic [REPORT_BITS-1:0] unpack(input logic [STORED_BITS-1:0] stored);
    return {stored[106:98], 5'b0, stored[97:32], 16'b0, stored[31:0]};
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // write side, core clock
  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_read_sync
    sync_2ff u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(read_gray[i]),
      .q(read_gray_sync[i])
    );
  end

  assign read_seen = from_gray(read_gray_sync);
  assign full = write_pointer == (read_seen ^ POINTER_BITS'(REPORT_DEPTH));
  assign push = push_valid && !full;
  assign drop = push_valid && full;
  assign write_pointer_next = write_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      assert (push_data[118:114] == '0 && push_data[47:32] == '0);
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // storage, one gated bank an entry
  // entries need no reset because each is read only after it is written.
  // the report bits that are always 0 (word 1 bits 15:0, word 3 bits 22:18) are not stored.
  for (genvar i = 0; i < REPORT_DEPTH; i++) begin : gen_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(i)),
      .test_en(test_en),
      .gclk(entry_gclk[i])
    );

    logic [STORED_BITS-1:0] entry;

    always_ff @(posedge entry_gclk[i]) begin
      entry <= {push_data[127:119], push_data[113:48], push_data[31:0]};
    end

    assign storage[i] = entry;
  end

  // read side, ring clock
  for (genvar i = 0; i < POINTER_BITS; i++) begin : gen_write_sync
    sync_2ff u_sync (
      .clk(clk_rng),
      .rst_n(rst_ring_core_n),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  assign write_seen = from_gray(write_gray_sync);
  assign count = 4'(write_seen - read_pointer);
  assign read_pointer_next = read_pointer + POINTER_BITS'(1);

  always_ff @(posedge clk_rng or negedge rst_ring_core_n) begin
    if (!rst_ring_core_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      assert (count != 4'd0);
      read_pointer <= read_pointer_next;
      read_gray <= to_gray(read_pointer_next);
    end
  end

  assign head = unpack(storage[read_pointer[INDEX_BITS-1:0]]);
  assign head_word = head[32*word_select +: 32];

endmodule
