`timescale 1ns / 1ps

module sample_source (
  input  logic       clk,
  output logic       frame,
  output logic [7:0] data
);

  int sets_sent = 0;
  realtime last_begin = 0;
  realtime last_end = 0;

  initial begin
    frame = 1'b0;
    data = 8'h00;
  end

  function automatic logic [7:0] set_byte(logic [127:0] word, int b);
    return b[0] ? word[16 * (b / 2) +: 8] : word[16 * (b / 2) + 8 +: 8];
  endfunction

  // bus values change on falling edges, halfway between the chip's sampling edges
  task automatic drive(input logic frame_value, input logic [7:0] byte_value);
    @(negedge clk);
    frame = frame_value;
    data = byte_value;
  endtask

  // idle cycles carry random bytes, which the chip must ignore
  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 8'($urandom));
  endtask

  task automatic send_set(input logic [127:0] word, input int gap = 0, input bit early = 0);
    for (int b = 0; b < 16; b++) begin
      if (early && b == 0) begin
        frame = 1'b1;
        data = set_byte(word, 0);
        @(posedge clk);
      end else begin
        drive(b == 0, set_byte(word, b));
      end
      if (b == 0) last_begin = $realtime;
    end
    last_end = $realtime;
    sets_sent++;
    idle(gap);
  endtask

  // the first bytes of a set, then a new frame at byte count (a malformed set)
  task automatic send_cut(input logic [127:0] word, input int count);
    for (int b = 0; b < count; b++) drive(b == 0, set_byte(word, b));
  endtask

  // a set whose frame stays high on byte 1 as well: the set is dropped and a new one starts there
  task automatic send_double_frame(input logic [127:0] word);
    drive(1'b1, set_byte(word, 0));
  endtask

endmodule
