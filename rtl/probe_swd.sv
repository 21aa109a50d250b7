// Serial-wire line protocol of the debug port, one bit per probe clock.
module probe_swd (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic swdio_in,
  output logic swdio_out,
  output logic swdio_oe,
  input  logic pending,
  input  logic fault,
  input  logic [31:0] read_data,
  output logic cmd_valid,
  output logic cmd_ap,
  output logic cmd_read,
  output logic [1:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic wdata_error,
  output logic wait_answer
);

  localparam logic [2:0] ACK_OK = 3'b001;
  localparam logic [2:0] ACK_WAIT = 3'b010;
  localparam logic [2:0] ACK_FAULT = 3'b100;
  localparam logic [1:0] DP_DPIDR = 2'd0;
  localparam logic [1:0] DP_ABORT = 2'd0;
  localparam logic [1:0] DP_CTRL_STAT = 2'd1;
  localparam int LINE_RESET_ONES = 50;

  typedef enum logic [3:0] {
    S_LOCKED,
    S_RESET,
    S_IDLE,
    S_REQUEST,
    S_TURN,
    S_ACK,
    S_READ,
    S_PARITY_OUT,
    S_RELEASE,
    S_TURN_BACK,
    S_WRITE,
    S_PARITY_IN
  } swd_state_t;

  swd_state_t state;
  logic [5:0] count;
  logic [5:0] ones;
  logic [5:0] request_bits;
  logic [6:0] next_bits;
  logic request_good;
  logic [2:0] ack;
  logic [1:0] ack_rest;
  logic ack_ok;
  logic [31:0] shift;
  logic data_parity;
  logic host_drives;
  logic line_reset;
  logic always_taken;

  // REQUEST DECODE
  // Bits after the start bit: APnDP, RnW, A[2], A[3], parity, stop, park.
  assign next_bits = {swdio_in, request_bits};
  assign request_good = (next_bits[4] == ^next_bits[3:0]) & !next_bits[5] & next_bits[6];

  // ACKNOWLEDGE
  // DPIDR and CTRL/STAT reads and ABORT writes are answered even while an access is pending or
  // a sticky flag is set, so that the host can always recover.
  assign always_taken = !cmd_ap & (cmd_read ? (cmd_addr == DP_DPIDR) | (cmd_addr == DP_CTRL_STAT)
                                            : (cmd_addr == DP_ABORT));

  always_comb begin
    if (pending && !always_taken) begin
      ack = ACK_WAIT;
    end else if (fault && !always_taken) begin
      ack = ACK_FAULT;
    end else begin
      ack = ACK_OK;
    end
  end

  // LINE RESET
  // Fifty ones while the host drives the line reset the protocol from any state. The port then
  // waits for an idle bit before it takes a request.
  assign host_drives = (state == S_LOCKED) | (state == S_RESET) | (state == S_IDLE)
                     | (state == S_REQUEST) | (state == S_WRITE) | (state == S_PARITY_IN);
  assign line_reset = host_drives & swdio_in & (ones == 6'(LINE_RESET_ONES - 1));

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      ones <= '0;
    end else if (host_drives && swdio_in && ones != 6'(LINE_RESET_ONES - 1)) begin
      ones <= ones + 1'b1;
    end else if (!(host_drives && swdio_in)) begin
      ones <= '0;
    end
  end

  // PACKET STATE MACHINE
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      state <= S_IDLE;
      count <= '0;
      request_bits <= '0;
      ack_rest <= '0;
      ack_ok <= 1'b0;
      shift <= '0;
      data_parity <= 1'b0;
      swdio_out <= 1'b0;
      swdio_oe <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_ap <= 1'b0;
      cmd_read <= 1'b0;
      cmd_addr <= '0;
      wdata_error <= 1'b0;
      wait_answer <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      wdata_error <= 1'b0;
      wait_answer <= 1'b0;

      if (line_reset) begin
        state <= S_RESET;
      end else begin
        case (state)
          // Left only through a line reset
          S_LOCKED: begin
          end

          S_RESET: begin
            if (!swdio_in) begin
              state <= S_IDLE;
            end
          end

          S_IDLE: begin
            if (swdio_in) begin
              count <= 6'd1;
              state <= S_REQUEST;
            end
          end

          S_REQUEST: begin
            request_bits <= next_bits[6:1];
            count <= count + 1'b1;
            if (count == 6'd7) begin
              cmd_ap <= next_bits[0];
              cmd_read <= next_bits[1];
              cmd_addr <= next_bits[3:2];
              // A malformed request is not answered, and the host must reset the line.
              state <= request_good ? S_TURN : S_LOCKED;
            end
          end

          S_TURN: begin
            swdio_out <= ack[0];
            swdio_oe <= 1'b1;
            ack_rest <= ack[2:1];
            ack_ok <= (ack == ACK_OK);
            wait_answer <= (ack == ACK_WAIT);
            if (ack == ACK_OK && cmd_read) begin
              shift <= read_data;
              data_parity <= ^read_data;
              cmd_valid <= 1'b1;
            end
            count <= '0;
            state <= S_ACK;
          end

          S_ACK: begin
            count <= count + 1'b1;
            if (count == 6'd0) begin
              swdio_out <= ack_rest[0];
            end else begin
              swdio_out <= ack_rest[1];
              count <= '0;
              state <= (ack_ok && cmd_read) ? S_READ : S_RELEASE;
            end
          end

          S_READ: begin
            swdio_out <= shift[0];
            shift <= {1'b0, shift[31:1]};
            count <= count + 1'b1;
            if (count == 6'd31) begin
              state <= S_PARITY_OUT;
            end
          end

          S_PARITY_OUT: begin
            swdio_out <= data_parity;
            state <= S_RELEASE;
          end

          S_RELEASE: begin
            swdio_oe <= 1'b0;
            swdio_out <= 1'b0;
            state <= S_TURN_BACK;
          end

          S_TURN_BACK: begin
            count <= '0;
            state <= (ack_ok && !cmd_read) ? S_WRITE : S_IDLE;
          end

          S_WRITE: begin
            shift <= {swdio_in, shift[31:1]};
            count <= count + 1'b1;
            if (count == 6'd31) begin
              state <= S_PARITY_IN;
            end
          end

          default: begin
            if (swdio_in == ^shift) begin
              cmd_valid <= 1'b1;
            end else begin
              wdata_error <= 1'b1;
            end
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  assign cmd_wdata = shift;

endmodule
