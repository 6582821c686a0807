`timescale 1ns / 1ps

module ring_host (
  input  logic clk,
  output logic rx_frame,
  output logic rx_data,
  input  logic tx_frame,
  input  logic tx_data
);

  localparam logic [1:0] OK = 2'b00;

  // how a packet is carried
  localparam int NORMAL = 0;
  localparam int IGNORED = 1;
  localparam int ATTEMPT = 2;
  localparam int COLLIDE_PENDING = 3;
  localparam int COLLIDE_DURING = 4;

  // what is checked of the response
  localparam int CHECK_NONE = 0;
  localparam int CHECK_STATUS = 1;
  localparam int CHECK_ALL = 2;

  // 12 cycles at the true ring period, looser while the ring runs fast
  int latency_limit = 12;
  int silence_cycles = 48;
  int faults = 0;
  bit checking = 0;
  bit in_transfer = 0;
  int max_latency = 0;
  int transfers = 0;

  // a transfer cut by a reset: no fault for a missing or short response
  bit tolerant = 0;

  initial begin
    rx_frame = 1'b0;
    rx_data = 1'b0;
  end

  function automatic void fault(string text);
    faults++;
    if (faults <= 30) $display("ERROR %0t ring: %s", $time, text);
  endfunction

  // a response that nobody asked for
  always @(negedge clk) begin
    if (checking && !in_transfer && tx_frame !== 1'b0) fault($sformatf("ring_tx_frame is %b outside a response", tx_frame));
  end

  // bits change on falling edges, so the chip takes each on the next rising edge; an
  // early packet starts at once
  task automatic send(input bit bits[$], input bit early);
    foreach (bits[i]) begin
      if (!(early && i == 0)) @(negedge clk);
      rx_frame = 1'b1;
      rx_data = bits[i];
      if (early && i == 0) @(posedge clk);
    end
    @(negedge clk);
    rx_frame = 1'b0;
    rx_data = 1'b0;
  endtask

  // samples the response on falling edges, from the one where the frame fell; returns
  // with no response after the limit
  task automatic receive(output bit responded, output logic [1:0] status, output logic [31:0] data, input int limit);
    logic [33:0] word;
    int cycles;
    responded = 0;
    status = 2'bxx;
    data = 'x;
    cycles = 0;
    while (tx_frame !== 1'b1 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (tx_frame !== 1'b1) return;
    responded = 1;
    if (cycles > max_latency) max_latency = cycles;
    if (cycles > latency_limit && !tolerant) fault($sformatf("response started %0d cycles after the packet, limit %0d", cycles, latency_limit));
    for (int i = 33; i >= 0; i--) begin
      if (tx_frame !== 1'b1) begin
        if (!tolerant) fault($sformatf("ring_tx_frame fell after %0d response bits", 33 - i));
        responded = 0;
      end
      word[i] = tx_data;
      if (i > 0) @(negedge clk);
    end
    @(negedge clk);
    if (tx_frame !== 1'b0 && !tolerant) fault("ring_tx_frame still high after 34 bits");
    status = word[33:32];
    data = word[31:0];
  endtask

  // one process carries every packet, so the callers stay small
  int          job_kind;
  bit          job_raw;
  bit          job_bits[$];
  bit          job_second[$];
  logic [1:0]  job_operation;
  logic [13:0] job_address;
  logic [31:0] job_words[$];
  bit          job_early;
  int          job_check;
  logic [1:0]  job_want_status;
  logic [31:0] job_want_data;
  string       job_what;
  bit          job_busy = 0;
  bit          job_responded;
  logic [1:0]  job_status;
  logic [31:0] job_data;

  initial begin
    forever begin
      bit bits[$];
      wait (job_busy);
      in_transfer = 1;
      if (job_raw) begin
        bits = job_bits;
      end else begin
        bits.delete();
        for (int i = 15; i >= 0; i--) bits.push_back(i > 13 ? job_operation[i - 14] : job_address[i]);
        foreach (job_words[w])
          for (int i = 31; i >= 0; i--) bits.push_back(job_words[w][i]);
      end
      case (job_kind)
        NORMAL: begin
          send(bits, job_early);
          receive(job_responded, job_status, job_data, latency_limit + 40);
          transfers++;
          if (!job_responded) begin
            fault($sformatf("%s: no response to a packet of %0d bits", job_what, bits.size()));
            job_status = 2'bxx;
          end
        end
        IGNORED: begin
          send(bits, job_early);
          receive(job_responded, job_status, job_data, silence_cycles);
          if (job_responded) fault($sformatf("%s: status %b data %h for a packet that must be ignored", job_what, job_status, job_data));
        end
        ATTEMPT: begin
          tolerant = 1;
          send(bits, 0);
          receive(job_responded, job_status, job_data, silence_cycles);
          tolerant = 0;
        end
        default: begin
          bit second_responded;
          logic [1:0] second_status;
          logic [31:0] second_data;
          send(bits, 0);
          fork
            receive(job_responded, job_status, job_data, latency_limit + 40);
            begin
              if (job_kind == COLLIDE_DURING) begin
                @(negedge clk iff tx_frame === 1'b1);
                repeat (3) @(negedge clk);
              end else begin
                @(negedge clk);
              end
              send(job_second, 0);
            end
          join
          if (!job_responded) fault($sformatf("%s: no response to the first of two colliding packets", job_what));
          receive(second_responded, second_status, second_data, silence_cycles);
          if (second_responded) fault($sformatf("%s: the colliding packet got a response", job_what));
        end
      endcase
      if (job_check != CHECK_NONE && job_responded && job_kind != IGNORED && job_kind != ATTEMPT) begin
        if (job_status !== job_want_status || (job_check == CHECK_ALL && job_data !== job_want_data))
          fault($sformatf("%s (%h): status %b data %h, expected status %b%s", job_what, job_address, job_status, job_data,
                          job_want_status, job_check == CHECK_ALL ? $sformatf(" data %h", job_want_data) : ""));
      end
      in_transfer = 0;
      job_busy = 0;
    end
  end

  // a register or memory access: operation, address and data words
  task automatic access(input logic [1:0] operation, input logic [13:0] address, input logic [31:0] words[$], input bit early,
                        input int check, input logic [1:0] want_status, input logic [31:0] want_data, input string what);
    job_raw = 0;
    job_kind = NORMAL;
    job_operation = operation;
    job_address = address;
    job_words = words;
    job_early = early;
    job_check = check;
    job_want_status = want_status;
    job_want_data = want_data;
    job_what = what;
    job_busy = 1;
    wait (!job_busy);
  endtask

  // any packet, given bit by bit
  task automatic raw(input int kind, input bit bits[$], input bit second[$], input bit early, input int check,
                     input logic [1:0] want_status, input logic [31:0] want_data, input string what);
    job_raw = 1;
    job_kind = kind;
    job_bits = bits;
    job_second = second;
    job_address = 'x;
    job_early = early;
    job_check = check;
    job_want_status = want_status;
    job_want_data = want_data;
    job_what = what;
    job_busy = 1;
    wait (!job_busy);
  endtask

endmodule
