// Reply transmitter on sys_clk: ARP and UDP frames, preamble, padding, FCS and RGMII nibbles.
module eth_tx #(
    parameter logic [15:0] UDP_PORT = 16'd50000
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [47:0] mac_addr,
    input  logic [31:0] ip_addr,

    // ARP REQUESTS
    input  logic        arp_valid,
    input  logic [47:0] arp_mac,
    input  logic [31:0] arp_ip,
    output logic        arp_sent,

    // REGISTER REPLY
    input  logic        reply_valid,
    input  logic [47:0] reply_mac,
    input  logic [31:0] reply_ip,
    input  logic [15:0] reply_port,
    input  logic [15:0] reply_seq,
    input  logic [7:0]  reply_opcode,
    input  logic [7:0]  reply_status,
    input  logic [31:0] reply_addr,
    input  logic [8:0]  reply_words,
    output logic        reply_done,
    output logic [7:0]  buf_rd_addr,     // registered
    input  logic [31:0] buf_rd_data,

    // RGMII
    output logic [3:0]  tx_nibble_rise,
    output logic [3:0]  tx_nibble_fall,
    output logic        tx_ctl_rise,
    output logic        tx_ctl_fall
);

  localparam int HEADER   = 54;      // Ethernet, IPv4, UDP and reply header bytes
  localparam int MIN_DATA = 60;      // bytes before the FCS in a minimum frame
  localparam int GAP      = 12;

  // ARP HOLD
  // One ARP request waits here. A second one that arrives meanwhile is dropped.
  logic        arp_pending;
  logic [47:0] arp_mac_held;
  logic [31:0] arp_ip_held;

  // FRAME STATE
  typedef enum logic [2:0] {T_IDLE, T_SUM, T_PREAMBLE, T_DATA, T_FCS, T_GAP} state_t;

  state_t      state, state_next;
  logic        is_arp;
  logic [10:0] length, data_end;
  logic [3:0]  step;
  logic [31:0] crc, crc_shifted, crc_next, byte_term, byte_term_next;
  logic [23:0] fcs;
  logic [7:0]  frame_byte, tx_byte;
  logic        tx_en;
  logic        reply_taken;

  // LENGTHS AND CHECKSUM
  logic [15:0] ip_length, udp_length, checksum;
  logic [19:0] sum;
  logic [15:0] sum_term, sum_next;
  logic [7:0]  term_pick;               // one-hot, the term of this checksum step
  logic [16:0] fold1, fold_held;

  assign fold1 = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};

  // reply_words is valid with reply_valid and the lengths are first used two cycles
  // later, in the second checksum step
  always_ff @(posedge clk) begin
    udp_length <= 16'd20 + {5'd0, reply_words, 2'b00};
    ip_length  <= 16'd40 + {5'd0, reply_words, 2'b00};
  end

  always_comb begin
    sum_term = '0;
    if (term_pick[0]) sum_term = sum_term | 16'h4500;
    if (term_pick[1]) sum_term = sum_term | ip_length;
    if (term_pick[2]) sum_term = sum_term | 16'h4000;
    if (term_pick[3]) sum_term = sum_term | 16'h4011;
    if (term_pick[4]) sum_term = sum_term | ip_addr[31:16];
    if (term_pick[5]) sum_term = sum_term | ip_addr[15:0];
    if (term_pick[6]) sum_term = sum_term | reply_ip[31:16];
    if (term_pick[7]) sum_term = sum_term | reply_ip[15:0];
  end

  // FRAME BYTES
  // The header is read eight bytes at a time into a shift register, and the reply words
  // into a four-byte one, so the byte sent next is always the top byte of either.
  // The group is picked two bytes ahead with a one-hot select per frame type, and the
  // reply buffer, with three cycles of read latency, is addressed four bytes ahead.
  logic [8*HEADER-1:0] udp_header;
  logic [8*42-1:0]     arp_header;
  logic [8*64-1:0]     udp_groups, arp_groups;
  logic [63:0]         group, group_next, header_shift;
  logic [7:0]          udp_pick, arp_pick;
  logic [31:0]         data_shift;
  logic [10:0]         ahead;           // index of the byte after this one
  logic                group_load, data_load, in_data, past_end, last_byte;

  assign udp_header = {reply_mac, mac_addr, 16'h0800, 16'h4500, ip_length, 16'h0000,
                       16'h4000, 16'h4011, checksum, ip_addr, reply_ip, UDP_PORT, reply_port,
                       udp_length, 16'h0000, reply_seq, reply_opcode, reply_status, reply_addr,
                       7'd0, reply_words, 16'h0000};
  assign arp_header = {arp_mac_held, mac_addr, 16'h0806, 16'h0001, 16'h0800, 16'h0604,
                       16'h0002, mac_addr, ip_addr, arp_mac_held, arp_ip_held};
  assign udp_groups = {udp_header, 80'd0};
  assign arp_groups = {arp_header, 176'd0};

  always_comb begin
    group_next = '0;
    for (int k = 0; k < 8; k++) begin
      if (udp_pick[k]) group_next = group_next | udp_groups[511 - 64*k -: 64];
      if (arp_pick[k]) group_next = group_next | arp_groups[511 - 64*k -: 64];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      data_load <= 1'b0;
      in_data   <= 1'b0;
      past_end  <= 1'b0;
      last_byte <= 1'b0;
    end else begin
      data_load <= ahead[1:0] == 2'(HEADER - 1);   // the next byte starts a reply word
      in_data   <= !is_arp && ahead >= 11'(HEADER);
      past_end  <= ahead >= length;
      last_byte <= ahead == data_end;
    end
  end

  always_ff @(posedge clk) begin
    group        <= group_next;
    header_shift <= group_load ? group : {header_shift[55:0], 8'h00};
    data_shift   <= data_load ? buf_rd_data : {data_shift[23:0], 8'h00};
    buf_rd_addr  <= 8'((ahead + 11'd4 - 11'(HEADER)) >> 2);
  end

  always_comb begin
    if (past_end) frame_byte = 8'h00;
    else if (in_data) frame_byte = data_shift[31:24];
    else frame_byte = header_shift[63:56];
  end

  // The CRC step is linear, so the byte's own term is computed from frame_byte and
  // registered with tx_byte, and only the shift of the CRC register is left for the cycle
  // in which the byte is added.
  eth_crc32 u_crc_byte  (.crc_in(32'd0), .data(frame_byte), .crc_out(byte_term_next));
  eth_crc32 u_crc_shift (.crc_in(crc), .data(8'd0), .crc_out(crc_shifted));

  assign crc_next = crc_shifted ^ byte_term;

  // SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      T_IDLE: begin
        if (arp_pending) state_next = T_PREAMBLE;
        else if (reply_valid && !reply_taken) state_next = T_SUM;
      end
      T_SUM:      if (step == 4'd10) state_next = T_PREAMBLE;
      T_PREAMBLE: if (step == 4'd7) state_next = T_DATA;
      T_DATA:     if (last_byte) state_next = T_FCS;
      T_FCS:      if (step == 4'd3) state_next = T_GAP;
      default:    if (step == 4'(GAP - 1)) state_next = T_IDLE;
    endcase
  end

  // Copies of the state and the preamble step, registered with it, so the output byte
  // and the CRC select on single flip-flops.
  logic send_preamble, send_sfd, send_data, send_fcs, first_byte, fcs_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= T_IDLE;
      send_preamble <= 1'b0;
      send_sfd      <= 1'b0;
      send_data     <= 1'b0;
      send_fcs      <= 1'b0;
      first_byte    <= 1'b0;
      fcs_first     <= 1'b0;
      is_arp        <= 1'b0;
      udp_pick      <= '0;
      arp_pick      <= '0;
      ahead         <= '0;
      group_load    <= 1'b0;
      length        <= '0;
      data_end      <= '0;
      step          <= '0;
      term_pick     <= '0;
      tx_byte       <= '0;
      tx_en         <= 1'b0;
      arp_pending   <= 1'b0;
      arp_sent      <= 1'b0;
      reply_done    <= 1'b0;
      reply_taken   <= 1'b0;
    end else begin
      arp_sent      <= 1'b0;
      reply_done    <= 1'b0;
      state         <= state_next;
      send_preamble <= state_next == T_PREAMBLE;
      send_data     <= state_next == T_DATA;
      send_fcs      <= state_next == T_FCS;
      send_sfd      <= state == T_PREAMBLE && step == 4'd6;
      first_byte    <= state == T_PREAMBLE && step == 4'd7;
      fcs_first     <= state == T_DATA && last_byte;

      // a reply is sent once and the next one starts after reply_valid has dropped
      if (!reply_valid) reply_taken <= 1'b0;

      if (arp_valid && !arp_pending) arp_pending <= 1'b1;

      // output byte
      if (send_preamble) tx_byte <= {send_sfd, 7'h55};
      else if (send_data) tx_byte <= frame_byte;
      else if (fcs_first) tx_byte <= ~crc_next[7:0];
      else if (send_fcs) tx_byte <= fcs[7:0];

      case (state)
        T_IDLE: begin
          tx_en     <= 1'b0;
          step      <= '0;
          term_pick <= 8'd1;
          if (arp_pending) begin
            is_arp <= 1'b1;
            length <= 11'd42;
          end else if (reply_valid && !reply_taken) begin
            is_arp      <= 1'b0;
            reply_taken <= 1'b1;
            length      <= 11'(HEADER) + {reply_words, 2'b00};
          end
        end

        T_SUM: begin
          step      <= step + 4'd1;
          term_pick <= term_pick << 1;
          if (step == 4'd10) step <= '0;
        end

        T_PREAMBLE: begin
          data_end   <= length < 11'(MIN_DATA) ? 11'(MIN_DATA - 1) : length - 11'd1;
          tx_en      <= 1'b1;
          step       <= step + 4'd1;
          ahead      <= step == 4'd7 ? 11'd1 : 11'd0;
          udp_pick   <= {7'd0, !is_arp};
          arp_pick   <= {7'd0, is_arp};
          group_load <= step != 4'd7;
        end

        T_DATA: begin
          ahead      <= ahead + 11'd1;
          group_load <= ahead[2:0] == 3'd7;
          if (ahead[2:0] == 3'd6) begin
            udp_pick <= {udp_pick[6:0], udp_pick[7]};
            arp_pick <= {arp_pick[6:0], arp_pick[7]};
          end
          if (last_byte) step <= '0;
        end

        T_FCS: begin
          step <= step + 4'd1;
          if (step == 4'd3) step <= '0;
        end

        default: begin
          tx_en <= 1'b0;
          step  <= step + 4'd1;
          if (step == 4'(GAP - 1)) begin
            if (is_arp) begin
              arp_pending <= 1'b0;
              arp_sent    <= 1'b1;
            end else begin
              reply_done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // HELD FIELDS, CHECKSUM AND CRC
  always_ff @(posedge clk) begin
    if (arp_valid && !arp_pending) begin
      arp_mac_held <= arp_mac;
      arp_ip_held  <= arp_ip;
    end

    // The term is registered before it is added, so the sum runs one step behind,
    // and the end-around carry is folded in two registered steps.
    if (state == T_IDLE) begin
      sum      <= '0;
      sum_next <= '0;
    end else if (state == T_SUM) begin
      sum_next <= sum_term;
      sum      <= sum + {4'd0, sum_next};
      if (step == 4'd9) fold_held <= fold1;
      if (step == 4'd10) checksum <= ~(fold_held[15:0] + {15'd0, fold_held[16]});
    end

    // CRC one byte behind the output byte
    byte_term <= byte_term_next;
    if (send_preamble) crc <= '1;
    else if (send_data && !first_byte) crc <= crc_next;

    if (!send_preamble && !send_data) begin
      if (fcs_first) fcs <= ~crc_next[31:8];
      else if (send_fcs) fcs <= {8'h00, fcs[23:8]};
    end
  end

  // RGMII NIBBLES
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_nibble_rise <= '0;
      tx_nibble_fall <= '0;
      tx_ctl_rise    <= 1'b0;
      tx_ctl_fall    <= 1'b0;
    end else begin
      tx_nibble_rise <= tx_byte[3:0];
      tx_nibble_fall <= tx_byte[7:4];
      tx_ctl_rise    <= tx_en;
      tx_ctl_fall    <= tx_en;
    end
  end

endmodule
