// Two-bank download buffer that turns AXI write beats into download write packets.
module download
  import sines_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // AXI FIFO
  input  logic fifo_valid,
  input  logic [1:0] fifo_kind,
  input  logic fifo_last,
  input  logic fifo_err,
  input  logic [FLIT_W-1:0] fifo_payload,
  output logic fifo_pop,
  output logic burst_done,

  // DOWNLOAD QUEUE
  output logic q_wr_valid,
  output logic [FLIT_W-1:0] q_wr_flit,
  input  logic [7:0] q_free,
  output logic draining,

  // RETIREMENT
  input  logic ret_valid,
  input  logic [1:0] ret_status,
  output logic [15:0] errors,
  output logic [31:0] status,         // DL_STATUS bits 31:0
  output logic busy
);

  localparam logic [1:0] KIND_ADDR = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_COMMIT = 2'd2;
  localparam int WORD_W = 43;         // target address bits 45:3
  localparam int LINE_W = 40;         // target address bits 45:6
  localparam int BANK_WORDS = 256;

  // BANK STATE
  logic fill_bank;
  logic drain_bank;
  logic [1:0] started;
  logic [1:0] closed;
  logic [DIE_W-1:0] bank_die [2];
  logic [LINE_W-1:0] bank_line [2];
  logic [2:0] bank_first [2];         // first word offset within the first line
  logic [8:0] bank_count [2];         // next word index

  // BURST AND FILL TRACKING
  logic [WORD_W-1:0] burst_word;
  logic [DIE_W-1:0] burst_die;
  logic [WORD_W-1:0] expected_word;

  // BEAT DECISION
  logic beat;
  logic beat_good;
  logic fill_ready;
  logic beat_continues;
  logic beat_starts;
  logic beat_breaks;
  logic store;
  logic close_fill;
  logic commit;
  logic [1:0] bank_write;

  assign beat = fifo_valid & fifo_kind == KIND_DATA;
  assign beat_good = beat & ~fifo_err;
  assign fill_ready = ~closed[fill_bank];
  assign beat_continues = started[fill_bank] & burst_die == bank_die[fill_bank] & burst_word == expected_word;
  assign beat_starts = beat_good & fill_ready & ~started[fill_bank];
  assign beat_breaks = beat_good & fill_ready & started[fill_bank] & ~beat_continues;
  assign store = beat_starts | (beat_good & fill_ready & beat_continues);
  assign commit = fifo_valid & fifo_kind == KIND_COMMIT;

  // A breaking beat closes the bank first and is stored from the next cycle on.
  assign close_fill = beat_breaks
                    | (commit & fill_ready & started[fill_bank])
                    | (store & bank_count[fill_bank] == 9'(BANK_WORDS - 1) & ~beat_starts);

  always_comb begin
    fifo_pop = 1'b0;
    if (fifo_valid) begin
      case (fifo_kind)
        KIND_DATA: fifo_pop = fifo_err | store;
        default: fifo_pop = 1'b1;
      endcase
    end
  end

  assign burst_done = fifo_pop & fifo_last;

  // BANKS
  logic drain_read;
  logic [7:0] drain_addr;
  logic [FLIT_W-1:0] bank_rdata [2];
  logic [7:0] fill_addr;

  assign fill_addr = beat_starts ? {5'd0, burst_word[2:0]} : bank_count[fill_bank][7:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = store & fill_bank == 1'(bank);
    if (bank == 0) begin : g_bank0
      sram_sp_256x64 u_dl_bank0 (
        .clk(clk),
        .ce(bank_write[0] | (drain_read & drain_bank == 1'b0)),
        .we(bank_write[0]),
        .addr(bank_write[0] ? fill_addr : drain_addr),
        .wdata(fifo_payload),
        .rdata(bank_rdata[0])
      );
    end else begin : g_bank1
      sram_sp_256x64 u_dl_bank1 (
        .clk(clk),
        .ce(bank_write[1] | (drain_read & drain_bank == 1'b1)),
        .we(bank_write[1]),
        .addr(bank_write[1] ? fill_addr : drain_addr),
        .wdata(fifo_payload),
        .rdata(bank_rdata[1])
      );
    end
  end

  // FILL
  always_ff @(posedge clk) begin
    if (rst) begin
      burst_word <= '0;
      burst_die <= '0;
      expected_word <= '0;
    end else begin
      if (fifo_pop && fifo_kind == KIND_ADDR) begin
        burst_word <= fifo_payload[45:3];
        burst_die <= fifo_payload[49:46];
      end else if (fifo_pop && fifo_kind == KIND_DATA) begin
        burst_word <= burst_word + 1'b1;
      end
      if (store) begin
        expected_word <= burst_word + 1'b1;
      end
    end
  end

  // DRAIN
  logic drain_issue;
  logic drain_header;
  logic drain_end;
  logic [4:0] drain_line;
  logic [3:0] drain_phase;            // 0 header, 1 to 8 data words
  logic [4:0] last_line;
  logic [7:0] word_index;
  logic word_zero;
  logic [1:0] in_flight;
  logic stage_valid;
  logic stage_header;
  logic stage_zero;
  logic stage_bank;
  logic [FLIT_W-1:0] stage_flit;

  assign last_line = 5'((bank_count[drain_bank] - 9'd1) >> 3);
  assign drain_header = drain_phase == 4'd0;
  assign word_index = {drain_line, 3'(drain_phase - 4'd1)};
  assign word_zero = (drain_line == 5'd0 & word_index[2:0] < bank_first[drain_bank])
                   | {1'b0, word_index} >= bank_count[drain_bank];
  assign in_flight = 2'(stage_valid) + 2'(q_wr_valid);

  // A flit is issued only when the queue has room for it and for the two ahead of it.
  assign drain_issue = closed[drain_bank] & q_free > {6'd0, in_flight};
  assign drain_read = drain_issue & ~drain_header;
  assign drain_addr = word_index;
  assign drain_end = drain_issue & drain_phase == 4'd8 & drain_line == last_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_line <= '0;
      drain_phase <= '0;
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
      stage_zero <= 1'b0;
      stage_bank <= 1'b0;
      stage_flit <= '0;
      q_wr_valid <= 1'b0;
      q_wr_flit <= '0;
    end else begin
      if (drain_issue) begin
        if (drain_phase == 4'd8) begin
          drain_phase <= '0;
          drain_line <= drain_end ? 5'd0 : drain_line + 1'b1;
        end else begin
          drain_phase <= drain_phase + 1'b1;
        end
      end
      stage_valid <= drain_issue;
      stage_header <= drain_header;
      stage_zero <= word_zero;
      stage_bank <= drain_bank;
      stage_flit <= '0;
      stage_flit[HDR_TYPE_MSB:HDR_TYPE_LSB] <= TYPE_DL_WRITE;
      stage_flit[HDR_CLASS] <= CLASS_CMD;
      stage_flit[HDR_DEST_MSB:HDR_DEST_LSB] <= bank_die[drain_bank];
      stage_flit[HDR_SRC_MSB:HDR_SRC_LSB] <= DIE_HOST;
      stage_flit[HDR_LEN_MSB:HDR_LEN_LSB] <= 4'd8;
      stage_flit[HDR_LINE_MSB:HDR_LINE_LSB] <= bank_line[drain_bank] + LINE_W'(drain_line);
      q_wr_valid <= stage_valid;
      if (stage_header) begin
        q_wr_flit <= stage_flit;
      end else if (stage_zero) begin
        q_wr_flit <= '0;
      end else begin
        q_wr_flit <= bank_rdata[stage_bank];
      end
    end
  end

  // BANK CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_bank <= 1'b0;
      drain_bank <= 1'b0;
      started <= '0;
      closed <= '0;
      for (int bank = 0; bank < 2; bank++) begin
        bank_die[bank] <= '0;
        bank_line[bank] <= '0;
        bank_first[bank] <= '0;
        bank_count[bank] <= '0;
      end
    end else begin
      if (beat_starts) begin
        started[fill_bank] <= 1'b1;
        bank_die[fill_bank] <= burst_die;
        bank_line[fill_bank] <= burst_word[WORD_W-1:3];
        bank_first[fill_bank] <= burst_word[2:0];
        bank_count[fill_bank] <= {6'd0, burst_word[2:0]} + 9'd1;
      end else if (store) begin
        bank_count[fill_bank] <= bank_count[fill_bank] + 9'd1;
      end
      if (close_fill) begin
        closed[fill_bank] <= 1'b1;
        fill_bank <= ~fill_bank;
      end
      if (drain_end) begin
        closed[drain_bank] <= 1'b0;
        started[drain_bank] <= 1'b0;
        drain_bank <= ~drain_bank;
      end
    end
  end

  assign draining = |closed;

  // ERROR COUNTS
  logic [7:0] remote_errors;
  logic [7:0] beat_errors;

  always_ff @(posedge clk) begin
    if (rst) begin
      remote_errors <= '0;
      beat_errors <= '0;
    end else begin
      if (ret_valid && ret_status != STATUS_OK && remote_errors != '1) begin
        remote_errors <= remote_errors + 1'b1;
      end
      if (beat && fifo_err && beat_errors != '1) begin
        beat_errors <= beat_errors + 1'b1;
      end
    end
  end

  assign errors = {beat_errors, remote_errors};

  // STATUS
  logic [7:0] fill_lines;

  assign fill_lines = (started[fill_bank] & ~closed[fill_bank]) ? 8'((bank_count[fill_bank] + 9'd7) >> 3) : 8'd0;
  assign status = {fill_lines, 6'd0, closed, errors};

  // A partly filled bank waits for beats or a commit from the FIFO, whose own wake covers it.
  assign busy = |closed | stage_valid | q_wr_valid;

endmodule
