module mbist_controller
  import rx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      mbist_mode,
  output logic                      bist_en,
  output logic                      bist_men,
  output logic                      bist_wen,
  output logic                      bist_ren,
  output logic [8:0]                bist_addr,
  output logic                      bist_data,
  output logic                      bist_check,
  output logic                      bist_expect,
  input  logic [RAW_MACROS-1:0]     raw_mismatch,
  input  logic [REPLICA_MACROS-1:0] replica_mismatch,
  output logic                      done,
  output logic                      fail
);

  // march c- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       issued;
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic       paired;
  logic       descending;
  logic       reading;
  logic       writing;
  logic       background;
  logic       element_end;
  logic       final_operation;
  logic       next_descending;

  assign paired = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign reading = paired ? !second : (element == LAST_ELEMENT);
  assign writing = paired ? second : (element == 3'd0);
  assign element_end = (descending ? (address == 9'd0) : (address == 9'd511)) & (second | !paired);
  assign final_operation = element_end & (element == LAST_ELEMENT);
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // solid backgrounds: reads of elements 2 and 4 expect 1, writes of elements 1 and 3 store 1
  always_comb begin
    if (reading) begin
      background = (element == 3'd2) | (element == 3'd4);
    end else begin
      background = (element == 3'd1) | (element == 3'd3);
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      issued <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 9'd0;
    end else if (!mbist_mode) begin
      running <= 1'b0;
    end else if (!running) begin
      running <= bist_en & !issued;
    end else begin
      if (paired & !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (final_operation) begin
          running <= 1'b0;
          issued <= 1'b1;
        end else if (element_end) begin
          element <= element + 3'd1;
          address <= next_descending ? 9'd511 : 9'd0;
        end else if (descending) begin
          address <= address - 9'd1;
        end else begin
          address <= address + 9'd1;
        end
      end
    end
  end

  // test port of every macro
  logic [1:0] read_stage;
  logic [1:0] expect_stage;
  logic [3:0] final_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 9'd0;
      bist_data <= 1'b0;
    end else begin
      bist_en <= mbist_mode;
      bist_men <= running;
      bist_wen <= running & writing;
      bist_ren <= running & reading;
      bist_addr <= address;
      bist_data <= background;
    end
  end

  // read data is checked two cycles after the read, and its mismatch comes back a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 2'd0;
      expect_stage <= 2'd0;
      final_stage <= 4'd0;
    end else begin
      read_stage <= {read_stage[0], bist_ren};
      expect_stage <= {expect_stage[0], bist_data};
      final_stage <= {final_stage[2:0], running & final_operation};
    end
  end

  assign bist_check = read_stage[1];
  assign bist_expect = expect_stage[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (final_stage[3]) begin
        done <= 1'b1;
      end
      if (|{raw_mismatch, replica_mismatch}) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
