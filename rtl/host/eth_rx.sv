// RGMII receive MAC on eth_rx_clk, writing checked frames into the crossing FIFO.
module eth_rx (
    input  logic       clk,          // eth_rx_clk
    input  logic       rst,

    input  logic [3:0] rx_nibble_rise,
    input  logic [3:0] rx_nibble_fall,
    input  logic       rx_ctl_rise,
    input  logic       rx_ctl_fall,

    // FIFO entry {last, good, byte}; good is meaningful with last only
    output logic       fifo_write,
    output logic [9:0] fifo_data,
    input  logic       fifo_full
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int          MIN_FRAME   = 64;

  // INPUT REGISTERS
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rx_byte <= '0;
      rx_dv   <= 1'b0;
      rx_er   <= 1'b0;
    end else begin
      rx_byte <= {rx_nibble_fall, rx_nibble_rise};
      rx_dv   <= rx_ctl_rise;
      rx_er   <= rx_ctl_rise ^ rx_ctl_fall;
    end
  end

  // CRC
  logic [31:0] crc, crc_next;

  eth_crc32 u_crc (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

  // FRAME STATE
  // S_GAP waits for the end of a frame that was already running, after reset or an error.
  typedef enum logic [2:0] {S_GAP, S_IDLE, S_PREAMBLE, S_DATA, S_END} state_t;

  state_t     state;
  logic [7:0] held;
  logic       have_held, bad, frame_good;
  logic [6:0] length;       // saturates at MIN_FRAME

  assign frame_good = crc == CRC_RESIDUE && !bad && length >= 7'(MIN_FRAME);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= S_GAP;
      held       <= '0;
      have_held  <= 1'b0;
      bad        <= 1'b0;
      length     <= '0;
      crc        <= '1;
      fifo_write <= 1'b0;
      fifo_data  <= '0;
    end else begin
      fifo_write <= 1'b0;

      case (state)
        S_GAP: if (!rx_dv) state <= S_IDLE;

        S_IDLE: if (rx_dv) state <= state_t'(rx_byte == 8'h55 ? S_PREAMBLE : S_GAP);

        S_PREAMBLE: begin
          crc       <= '1;
          have_held <= 1'b0;
          bad       <= 1'b0;
          length    <= '0;
          if (!rx_dv) state <= S_IDLE;
          else if (rx_byte == 8'hD5) state <= S_DATA;
          else if (rx_byte != 8'h55) state <= S_GAP;
        end

        S_DATA: begin
          if (rx_dv) begin
            crc       <= crc_next;
            held      <= rx_byte;
            have_held <= 1'b1;
            if (rx_er) bad <= 1'b1;
            if (length != 7'(MIN_FRAME)) length <= length + 7'd1;
            if (have_held) begin
              if (fifo_full) bad <= 1'b1;
              else if (!bad) begin
                fifo_write <= 1'b1;
                fifo_data  <= {2'b00, held};
              end
            end
          end else if (!have_held) begin
            state <= S_IDLE;
          end else begin
            state <= S_END;
          end
        end

        // The last byte carries the frame's verdict. A dropped byte turns the verdict
        // bad, and the marker waits here for room so that the reader always sees an end.
        default: begin
          if (!fifo_full) begin
            fifo_write <= 1'b1;
            fifo_data  <= {1'b1, frame_good, held};
            state      <= state_t'(rx_dv ? S_GAP : S_IDLE);
          end else if (rx_dv) begin
            bad <= 1'b1;
          end
        end
      endcase
    end
  end

endmodule
