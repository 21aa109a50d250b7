// Register models of the nine memory access ports, one per die, turning data accesses into commands.
module ap_bank
  import sines_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // ACCESS FROM THE DEBUG PORT
  input  logic acc_valid,
  input  logic [3:0] acc_ap,
  input  logic [7:0] acc_addr,
  input  logic acc_write,
  input  logic [31:0] acc_wdata,
  input  logic acc_rdbuff,
  output logic acc_done,
  output logic [31:0] acc_rdata,
  output logic acc_err,

  // SECURITY CONTROLS
  input  logic sdevice_en,
  input  logic dbg_en,
  input  logic ctrl_load,            // CTRL written, reloads DbgSwEnable from dbg_en

  // DEBUG COMMAND QUEUE
  output logic q_wr_valid,
  output logic [FLIT_W-1:0] q_wr_flit,
  input  logic [7:0] q_free,

  // RETIREMENT
  input  logic ret_valid,
  input  logic [1:0] ret_status,
  input  logic [FLIT_W-1:0] ret_data,
  output logic busy
);

  // AP REGISTER OFFSETS
  localparam logic [7:0] REG_CSW = 8'h00;
  localparam logic [7:0] REG_TAR_LOW = 8'h04;
  localparam logic [7:0] REG_TAR_HIGH = 8'h08;
  localparam logic [7:0] REG_DRW = 8'h0C;
  localparam logic [7:0] REG_BASE_HIGH = 8'hF0;
  localparam logic [7:0] REG_CFG = 8'hF4;
  localparam logic [7:0] REG_BASE_LOW = 8'hF8;
  localparam logic [7:0] REG_IDR = 8'hFC;

  // CONSTANT REGISTERS
  localparam logic [31:0] CFG_VALUE = 32'h0000_0002;
  localparam logic [31:0] BASE_LOW_VALUE = 32'h0000_0002;
  localparam logic [31:0] IDR_VALUE = 32'h0477_0028;
  localparam logic [6:0] PROT_RESET = 7'h43;
  localparam logic [1:0] SIZE_WORD = 2'd2;

  typedef enum logic [2:0] {
    A_IDLE,
    A_SELECT,
    A_EXECUTE,
    A_WAIT_SPACE,
    A_SEND,
    A_WAIT_RETIRE,
    A_DONE
  } bank_state_t;

  bank_state_t state;

  // AP REGISTERS
  logic debug_enable [NUM_DIES];     // CSW.DbgSwEnable
  logic [6:0] prot [NUM_DIES];       // CSW.Prot
  logic addr_inc [NUM_DIES];         // CSW.AddrInc single
  logic [1:0] size [NUM_DIES];       // CSW.Size
  logic [63:0] tar [NUM_DIES];

  // ACCESS IN SERVICE
  logic [3:0] req_ap;
  logic [7:0] req_addr;
  logic req_write;
  logic [31:0] req_wdata;
  logic req_present;
  logic sel_debug_enable;
  logic [6:0] sel_prot;
  logic sel_addr_inc;
  logic [1:0] sel_size;
  logic [63:0] sel_tar;
  logic [31:0] sel_csw;
  logic is_drw;
  logic is_banked;
  logic is_data;
  logic refused;
  logic [63:0] access_addr;
  logic [1:0] access_size;
  logic [7:0] strobes;
  logic [3:0] packet_type;
  logic [FLIT_W-1:0] header;
  logic [FLIT_W-1:0] data_flit;
  logic [7:0] packet_flits;
  logic [1:0] flit_index;
  logic [9:0] tar_step;

  // DECODE
  assign is_drw = (req_addr == REG_DRW);
  assign is_banked = (req_addr[7:4] == 4'h1);
  assign is_data = req_present & (is_drw | is_banked);
  assign refused = !sel_debug_enable | (!sel_prot[6] & !sdevice_en);

  // TrInProg reads 0 because the bank serves one access at a time.
  assign sel_csw = {sel_debug_enable, sel_prot, sdevice_en, 15'd0, 1'b0, 1'b1,
                    1'b0, sel_addr_inc, 1'b0, 1'b0, sel_size};

  // PACKET
  assign access_addr = is_banked ? {sel_tar[63:4], req_addr[3:2], 2'b00} : sel_tar;
  assign access_size = is_banked ? SIZE_WORD : sel_size;

  always_comb begin
    case (access_size)
      2'd0: strobes = 8'b0000_0001 << access_addr[2:0];
      2'd1: strobes = 8'b0000_0011 << {access_addr[2:1], 1'b0};
      default: strobes = 8'b0000_1111 << {access_addr[2], 2'b00};
    endcase
  end

  assign packet_type = req_write ? TYPE_AP_WRITE : TYPE_AP_READ;

  always_comb begin
    header = '0;
    header[HDR_TYPE_MSB:HDR_TYPE_LSB] = packet_type;
    header[HDR_CLASS] = CLASS_CMD;
    header[HDR_DEST_MSB:HDR_DEST_LSB] = req_ap;
    header[HDR_SRC_MSB:HDR_SRC_LSB] = DIE_HOST;
    header[HDR_LEN_MSB:HDR_LEN_LSB] = body_flits(packet_type);
    header[HDR_SIZE_MSB:HDR_SIZE_LSB] = {1'b0, access_size};
    header[HDR_PROT_MSB:HDR_PROT_LSB] = sel_prot;
    if (req_write) begin
      header[HDR_STRB_MSB:HDR_STRB_LSB] = strobes;
    end
  end

  logic [FLIT_W-1:0] placed_data;
  logic [FLIT_W-1:0] strobe_mask;

  // Bytes outside the strobes are sent as zero.
  assign placed_data = access_addr[2] ? {req_wdata, 32'd0} : {32'd0, req_wdata};
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign strobe_mask[8*lane +: 8] = {8{strobes[lane]}};
  end
  assign data_flit = placed_data & strobe_mask;
  assign packet_flits = 8'(body_flits(packet_type)) + 8'd1;

  // Auto-increment wraps within the 1 KB block.
  assign tar_step = 10'd1 << sel_size;

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= A_IDLE;
      req_ap <= '0;
      req_addr <= '0;
      req_write <= 1'b0;
      req_wdata <= '0;
      req_present <= 1'b0;
      sel_debug_enable <= 1'b0;
      sel_prot <= '0;
      sel_addr_inc <= 1'b0;
      sel_size <= '0;
      sel_tar <= '0;
      flit_index <= '0;
      q_wr_valid <= 1'b0;
      q_wr_flit <= '0;
      acc_rdata <= '0;
      acc_err <= 1'b0;
    end else begin
      case (state)
        A_IDLE: begin
          if (acc_valid) begin
            req_ap <= acc_ap;
            req_addr <= acc_addr;
            req_write <= acc_write;
            req_wdata <= acc_wdata;
            req_present <= acc_ap < 4'(NUM_DIES);
            state <= A_SELECT;
          end
        end

        A_SELECT: begin
          for (int ap = 0; ap < NUM_DIES; ap++) begin
            if (req_ap == 4'(ap)) begin
              sel_debug_enable <= debug_enable[ap];
              sel_prot <= prot[ap];
              sel_addr_inc <= addr_inc[ap];
              sel_size <= size[ap];
              sel_tar <= tar[ap];
            end
          end
          state <= A_EXECUTE;
        end

        A_EXECUTE: begin
          acc_rdata <= '0;
          acc_err <= 1'b0;
          state <= A_DONE;
          if (is_data) begin
            if (refused) begin
              acc_err <= 1'b1;
            end else begin
              state <= A_WAIT_SPACE;
            end
          end else if (req_present && !req_write) begin
            case (req_addr)
              REG_CSW: acc_rdata <= sel_csw;
              REG_TAR_LOW: acc_rdata <= sel_tar[31:0];
              REG_TAR_HIGH: acc_rdata <= sel_tar[63:32];
              REG_BASE_HIGH: acc_rdata <= '0;
              REG_CFG: acc_rdata <= CFG_VALUE;
              REG_BASE_LOW: acc_rdata <= BASE_LOW_VALUE;
              REG_IDR: acc_rdata <= IDR_VALUE;
              default: acc_rdata <= '0;
            endcase
          end
        end

        A_WAIT_SPACE: begin
          if (q_free >= packet_flits) begin
            q_wr_valid <= 1'b1;
            q_wr_flit <= header;
            flit_index <= 2'd1;
            state <= A_SEND;
          end
        end

        A_SEND: begin
          flit_index <= flit_index + 1'b1;
          if (flit_index == 2'd1) begin
            q_wr_flit <= access_addr;
            if (!req_write) begin
              state <= A_WAIT_RETIRE;
            end
          end else begin
            q_wr_flit <= data_flit;
            state <= A_WAIT_RETIRE;
          end
        end

        A_WAIT_RETIRE: begin
          q_wr_valid <= 1'b0;
          if (ret_valid) begin
            acc_rdata <= access_addr[2] ? ret_data[63:32] : ret_data[31:0];
            acc_err <= (ret_status != STATUS_OK);
            state <= A_DONE;
          end
        end

        default: begin
          state <= A_IDLE;
        end
      endcase
    end
  end

  assign acc_done = (state == A_DONE);
  assign busy = (state != A_IDLE);

  // AP REGISTER WRITES
  always_ff @(posedge clk) begin
    for (int ap = 0; ap < NUM_DIES; ap++) begin
      if (rst) begin
        debug_enable[ap] <= dbg_en;
        prot[ap] <= PROT_RESET;
        addr_inc[ap] <= 1'b0;
        size[ap] <= SIZE_WORD;
        tar[ap] <= '0;
      end else begin
        if (ctrl_load) begin
          debug_enable[ap] <= dbg_en;
        end
        if (req_ap == 4'(ap) && state == A_EXECUTE && req_write) begin
          case (req_addr)
            REG_CSW: begin
              debug_enable[ap] <= req_wdata[31];
              prot[ap] <= req_wdata[30:24];
              addr_inc[ap] <= (req_wdata[5:4] == 2'b01);
              size[ap] <= (req_wdata[2:0] > 3'd2) ? SIZE_WORD : req_wdata[1:0];
            end
            REG_TAR_LOW: tar[ap][31:0] <= req_wdata;
            REG_TAR_HIGH: tar[ap][63:32] <= req_wdata;
            default: begin
            end
          endcase
        end
        if (req_ap == 4'(ap) && state == A_WAIT_RETIRE && ret_valid && is_drw && sel_addr_inc) begin
          tar[ap][9:0] <= sel_tar[9:0] + tar_step;
        end
      end
    end
  end

  // CHECKS
  // The debug port keeps the posted read buffer itself and never asks the bank for it.
  assert property (@(posedge clk) disable iff (rst) acc_valid |-> !acc_rdbuff);
  assert property (@(posedge clk) disable iff (rst) ret_valid |-> state == A_WAIT_RETIRE);

endmodule
