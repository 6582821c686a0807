module ring_receiver
  import rx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        rx_frame,
  input  logic        rx_data,
  input  logic        tx_busy,
  output logic        access_valid,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data,
  output logic        response_start,
  output logic [33:0] response,
  output logic        malformed
);

  localparam logic [1:0] OPERATION_READ = 2'b00;
  localparam logic [1:0] OPERATION_WRITE = 2'b01;

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    FINISH
  } state_t;

  state_t      state;
  logic        frame_previous;
  logic        header_done;
  logic        data_seen;
  logic [4:0]  bit_index;
  logic [30:0] shift;
  logic [1:0]  operation;
  logic [13:0] address;
  logic        access_busy;
  logic        stopped;
  logic        bad_form;
  logic [1:0]  status;
  logic [31:0] response_data;

  logic        frame_start;
  logic        accept;
  logic        ignore;
  logic        frame_end;
  logic [31:0] word;
  logic        word_complete;
  logic        header_complete;
  logic        issue_write;
  logic        issue_read;
  logic        issue;
  logic        end_malformed;
  logic        finish;
  logic        access_gclk;

  // packet framing
  assign frame_start = rx_frame && !frame_previous;
  assign accept = frame_start && state == IDLE && !response_start && !tx_busy;
  assign ignore = frame_start && !accept;
  assign frame_end = state == RECEIVE && !rx_frame;
  assign word = {shift, rx_data};
  assign header_complete = state == RECEIVE && rx_frame && !header_done && bit_index == 5'd15;
  assign word_complete = state == RECEIVE && rx_frame && header_done && bit_index == 5'd31;

  // a packet must be exactly a header, or a write header and whole words
  assign end_malformed = frame_end
                         && (!header_done
                             || operation[1]
                             || (operation == OPERATION_READ && data_seen)
                             || (operation == OPERATION_WRITE && bit_index != 5'd0));

  assign issue_write = word_complete && operation == OPERATION_WRITE && !stopped;
  assign issue_read = frame_end && !end_malformed && operation == OPERATION_READ;
  assign issue = issue_write || issue_read;
  assign finish = state == FINISH && !access_busy;
  assign malformed = ignore || end_malformed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_previous <= 1'b1;
    end else begin
      frame_previous <= rx_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      header_done <= 1'b0;
      data_seen <= 1'b0;
      bit_index <= '0;
      shift <= '0;
      operation <= '0;
      address <= '0;
      bad_form <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= RECEIVE;
            header_done <= 1'b0;
            data_seen <= 1'b0;
            bit_index <= 5'd1;
            shift <= {30'b0, rx_data};
            bad_form <= 1'b0;
          end
        end
        RECEIVE: begin
          if (rx_frame) begin
            shift <= word[30:0];
            bit_index <= bit_index + 5'd1;
            if (header_complete) begin
              header_done <= 1'b1;
              bit_index <= '0;
              operation <= word[15:14];
              address <= word[13:0];
            end
            if (header_done) begin
              data_seen <= 1'b1;
            end
            if (issue_write) begin
              address <= address + 14'd1;
            end
          end else begin
            state <= FINISH;
            bad_form <= end_malformed;
          end
        end
        FINISH: begin
          if (finish) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // held access fields, stable until the next issue
  clock_gate u_access_gate (
    .clk(clk),
    .enable(issue),
    .test_en(test_en),
    .gclk(access_gclk)
  );

  always_ff @(posedge access_gclk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else begin
      access_write <= issue_write;
      access_address <= address;
      access_data <= word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      // a word completes every 32 clocks, far longer than any access
      if (issue) begin
        assert (!access_busy);
      end
      if (access_done) begin
        assert (access_busy);
      end
      access_valid <= issue;
      if (issue) begin
        access_busy <= 1'b1;
      end else if (access_done) begin
        access_busy <= 1'b0;
      end
    end
  end

  // response status and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
      status <= STATUS_OK;
      response_data <= '0;
      response_start <= 1'b0;
    end else begin
      response_start <= finish;
      if (accept) begin
        stopped <= 1'b0;
        status <= STATUS_OK;
        response_data <= '0;
      end else if (access_done) begin
        if (access_status != STATUS_OK) begin
          stopped <= 1'b1;
          status <= access_status;
        end
        if (!access_write) begin
          response_data <= access_read_data;
        end else if (access_status == STATUS_OK) begin
          response_data <= response_data + 32'd1;
        end
      end else if (finish && bad_form) begin
        status <= STATUS_MALFORMED;
      end
    end
  end

  assign response = {status, response_data};

endmodule
