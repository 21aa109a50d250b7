// Shared flit, packet and link definitions of Sines-DTM.
package sines_pkg;

  // SIZES
  localparam int FLIT_W = 64;
  localparam int SEQ_W = 7;
  localparam int TAG_W = 5;
  localparam int DIE_W = 4;
  localparam int CREDIT_W = 8;
  localparam int NUM_DIES = 9;
  localparam int NUM_LINKS = 8;
  localparam int NUM_PORTS = 10;
  localparam int PORT_W = 4;
  localparam int RX_DEPTH = 9;        // receive buffer of each class, one longest packet

  // PORT NUMBERS
  localparam int PORT_HOST = 0;
  localparam int PORT_LAP = 1;
  localparam int PORT_LINK0 = 2;

  // REGIONS
  localparam int REGION_NORTH = 0;
  localparam int REGION_SOUTH = 1;
  localparam int REGION_SWITCH = 2;
  localparam int REGION_HOST = 3;
  localparam int REGION_DOWNLOAD = 4;
  localparam int NUM_REGIONS = 5;

  // DIE NUMBERS
  localparam logic [DIE_W-1:0] DIE_IO = 4'd0;
  localparam logic [DIE_W-1:0] DIE_HOST = 4'd15;

  // MESSAGE CLASSES
  localparam logic CLASS_CMD = 1'b0;
  localparam logic CLASS_RSP = 1'b1;

  // PACKET TYPES
  localparam logic [3:0] TYPE_AP_READ = 4'h1;
  localparam logic [3:0] TYPE_AP_WRITE = 4'h2;
  localparam logic [3:0] TYPE_DL_WRITE = 4'h3;
  localparam logic [3:0] TYPE_READ_RSP = 4'h8;
  localparam logic [3:0] TYPE_WRITE_RSP = 4'h9;

  // RESPONSE STATUS
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_SLVERR = 2'd1;
  localparam logic [1:0] STATUS_TIMEOUT = 2'd2;
  localparam logic [1:0] STATUS_LINK_DOWN = 2'd3;

  // HEADER FIELDS
  localparam int HDR_TYPE_MSB = 63;
  localparam int HDR_TYPE_LSB = 60;
  localparam int HDR_CLASS = 59;
  localparam int HDR_DEST_MSB = 58;
  localparam int HDR_DEST_LSB = 55;
  localparam int HDR_SRC_MSB = 54;
  localparam int HDR_SRC_LSB = 51;
  localparam int HDR_TAG_MSB = 50;
  localparam int HDR_TAG_LSB = 46;
  localparam int HDR_LEN_MSB = 45;
  localparam int HDR_LEN_LSB = 42;
  localparam int HDR_SIZE_MSB = 41;
  localparam int HDR_SIZE_LSB = 39;
  localparam int HDR_PROT_MSB = 38;
  localparam int HDR_PROT_LSB = 32;
  localparam int HDR_STRB_MSB = 7;
  localparam int HDR_STRB_LSB = 0;
  localparam int HDR_STATUS_MSB = 41;
  localparam int HDR_STATUS_LSB = 40;
  localparam int HDR_LINE_MSB = 39;
  localparam int HDR_LINE_LSB = 0;

  // Flit as it moves between the ports and the switch.
  typedef struct packed {
    logic aborted;                 // CRC-covered abort mark, discards the packet
    logic last;                    // last flit of its packet
    logic [FLIT_W-1:0] data;
  } flit_t;

  localparam int FLIT_T_W = FLIT_W + 2;

  // CRC-16, polynomial 0x1021, initial value 0xFFFF, message {seq, data} taken MSB first.
  function automatic logic [15:0] crc16(input logic [SEQ_W-1:0] seq, input logic [FLIT_W-1:0] data);
    logic [SEQ_W+FLIT_W-1:0] message;
    logic [15:0] crc;
    logic feedback;
    message = {seq, data};
    crc = 16'hFFFF;
    for (int i = SEQ_W + FLIT_W - 1; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // CRC-8, polynomial 0x07, initial value 0x00, message {init, nak, ack_seq, cmd_credits, rsp_credits} MSB first.
  function automatic logic [7:0] crc8(input logic [24:0] message);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 24; i >= 0; i--) begin
      feedback = crc[7] ^ message[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  // Flits that follow the header, by packet type.
  function automatic logic [3:0] body_flits(input logic [3:0] packet_type);
    case (packet_type)
      TYPE_AP_READ: return 4'd1;
      TYPE_AP_WRITE: return 4'd2;
      TYPE_DL_WRITE: return 4'd8;
      TYPE_READ_RSP: return 4'd1;
      default: return 4'd0;
    endcase
  endfunction

endpackage
