`timescale 1ps / 1fs

package tb_link_pkg;

  // RATES
  localparam real BIT_PS    = 1.0e6 / 491.52;       // 2,034.505 ps
  localparam real BLOCK_PS  = 64.0 * BIT_PS;        // 130.208 ns
  // A bench built with TB_SLOTS runs short frames of that many full-length slots.
  `ifdef TB_SLOTS
  localparam int  SLOTS     = `TB_SLOTS;
  `else
  localparam int  SLOTS     = 20;
  `endif
  localparam real SLOT_PS   = 500.0e6;
  localparam real FRAME_PS  = real'(SLOTS) * SLOT_PS;
  localparam real REF_PS    = 1.0e6 / 30.72;
  localparam int  BLOCKS    = 3840;
  localparam int  SAMPLES   = 134400;
  localparam int  SYMBOLS_UP = 50400;               // user symbols a window
  localparam real PILOT_END_PS = 2208.0 * REF_PS;   // 71.875 us

  // LINK KINDS
  localparam int KIND_RADIO = 0;
  localparam int KIND_UP    = 1;
  localparam int KIND_DOWN  = 2;

  localparam logic [59:0] TRAIN_PAYLOAD = 60'hCCC_CCCC_CCCC_CCCC;

  // CRC-4, x^4 + x + 1, initial value 0, top bit first
  function automatic logic [3:0] crc4(input logic [23:0] bits, input int width);
    logic [3:0] crc = '0;
    logic       feedback;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[3] ^ bits[i];
      crc      = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
    end
    return crc;
  endfunction

  function automatic logic [27:0] radio_field(input int block, input int slot, input bit train,
                                              input bit lock, input bit mute,
                                              input logic [1:0] epoch, input logic [1:0] cal);
    logic [23:0] f;
    f = {cal, epoch, mute, lock, train, 5'(slot), 12'(block)};
    return {crc4(f, 24), f};
  endfunction

  function automatic logic [7:0] up_field(input logic [1:0] kind, input bit lock, input bit spare);
    logic [3:0] f;
    f = {spare, lock, kind};
    return {crc4(24'(f), 4), f};
  endfunction

  function automatic logic [3:0] down_field(input logic [1:0] kind, input bit lock);
    logic [2:0] f;
    f = {lock, kind};
    return {^f, f};
  endfunction

  // Field check and training flag of a received block, by link kind.
  function automatic bit field_ok(input int kind, input logic [27:0] f);
    case (kind)
      KIND_RADIO: return crc4(f[23:0], 24) == f[27:24];
      KIND_UP:    return crc4(24'(f[3:0]), 4) == f[7:4];
      default:    return ^f[3:0] == 1'b0;
    endcase
  endfunction

  function automatic bit field_training(input int kind, input logic [27:0] f);
    return kind == KIND_RADIO ? f[17] : f[1:0] == 2'd3;
  endfunction

  // Slot and block of a global block number, which counts from block 0 of
  // slot 0 of the first frame and may be negative before it.
  function automatic int slot_of(input longint global);
    return int'(((global + 64'(BLOCKS * SLOTS) * 1000) / BLOCKS) % SLOTS);
  endfunction

  function automatic int block_of(input longint global);
    return int'((global + 64'(BLOCKS * SLOTS) * 1000) % BLOCKS);
  endfunction

  function automatic int frame_of(input longint global);
    return int'((global + 64'(BLOCKS * SLOTS) * 1000) / (BLOCKS * SLOTS)) - 1000;
  endfunction

endpackage
