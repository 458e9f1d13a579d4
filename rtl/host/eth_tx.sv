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
    output logic [7:0]  buf_rd_addr,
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

  state_t      state;
  logic        is_arp;
  logic [10:0] index, length, data_end;
  logic [3:0]  step;
  logic [31:0] crc, crc_next;
  logic [7:0]  frame_byte, tx_byte;
  logic        tx_en;
  logic        reply_taken;

  // LENGTHS AND CHECKSUM
  logic [15:0] ip_length, udp_length, checksum;
  logic [19:0] sum;
  logic [15:0] sum_term, sum_next;
  logic [16:0] fold1, fold_held;

  assign fold1 = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};

  // reply_words is valid with reply_valid and the lengths are first used two cycles
  // later, in the second checksum step
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      udp_length <= '0;
      ip_length  <= '0;
    end else begin
      udp_length <= 16'd20 + {5'd0, reply_words, 2'b00};
      ip_length  <= 16'd40 + {5'd0, reply_words, 2'b00};
    end
  end

  always_comb begin
    case (step)
      4'd0:    sum_term = 16'h4500;
      4'd1:    sum_term = ip_length;
      4'd2:    sum_term = 16'h4000;
      4'd3:    sum_term = 16'h4011;
      4'd4:    sum_term = ip_addr[31:16];
      4'd5:    sum_term = ip_addr[15:0];
      4'd6:    sum_term = reply_ip[31:16];
      4'd7:    sum_term = reply_ip[15:0];
      default: sum_term = 16'd0;
    endcase
  end

  // FRAME BYTES
  // The header is read eight bytes at a time. The group and the byte-class flags are
  // registered one byte ahead, so the output multiplexer has registered selects only.
  // The reply buffer has two cycles of read latency and is addressed two bytes ahead.
  logic [8*HEADER-1:0]      udp_header;
  logic [8*42-1:0]          arp_header;
  logic [8*64-1:0]          header;
  logic [63:0]              group;
  logic [10:0]              ahead;          // index of the byte after this one
  logic                     in_data, past_end;
  logic [1:0]               data_lane;
  logic [7:0]               header_byte, data_byte;

  assign udp_header = {reply_mac, mac_addr, 16'h0800, 16'h4500, ip_length, 16'h0000,
                       16'h4000, 16'h4011, checksum, ip_addr, reply_ip, UDP_PORT, reply_port,
                       udp_length, 16'h0000, reply_seq, reply_opcode, reply_status, reply_addr,
                       7'd0, reply_words, 16'h0000};
  assign arp_header = {arp_mac_held, mac_addr, 16'h0806, 16'h0001, 16'h0800, 16'h0604,
                       16'h0002, mac_addr, ip_addr, arp_mac_held, arp_ip_held};
  assign header     = is_arp ? {arp_header, 176'd0} : {udp_header, 80'd0};

  assign data_lane   = 2'(index - 11'(HEADER));
  assign buf_rd_addr = 8'((index + 11'd2 - 11'(HEADER)) >> 2);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group    <= '0;
      in_data  <= 1'b0;
      past_end <= 1'b0;
    end else begin
      case (ahead[5:3])
        3'd0:    group <= header[511:448];
        3'd1:    group <= header[447:384];
        3'd2:    group <= header[383:320];
        3'd3:    group <= header[319:256];
        3'd4:    group <= header[255:192];
        3'd5:    group <= header[191:128];
        3'd6:    group <= header[127:64];
        default: group <= header[63:0];
      endcase
      in_data  <= !is_arp && ahead >= 11'(HEADER);
      past_end <= ahead >= length;
    end
  end

  always_comb begin
    case (index[2:0])
      3'd0:    header_byte = group[63:56];
      3'd1:    header_byte = group[55:48];
      3'd2:    header_byte = group[47:40];
      3'd3:    header_byte = group[39:32];
      3'd4:    header_byte = group[31:24];
      3'd5:    header_byte = group[23:16];
      3'd6:    header_byte = group[15:8];
      default: header_byte = group[7:0];
    endcase
    case (data_lane)
      2'd0:    data_byte = buf_rd_data[31:24];
      2'd1:    data_byte = buf_rd_data[23:16];
      2'd2:    data_byte = buf_rd_data[15:8];
      default: data_byte = buf_rd_data[7:0];
    endcase
    if (past_end) frame_byte = 8'h00;
    else if (in_data) frame_byte = data_byte;
    else frame_byte = header_byte;
  end

  eth_crc32 u_crc (.crc_in(crc), .data(tx_byte), .crc_out(crc_next));

  // SEQUENCE

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= T_IDLE;
      is_arp       <= 1'b0;
      index        <= '0;
      ahead        <= '0;
      length       <= '0;
      data_end     <= '0;
      step         <= '0;
      sum          <= '0;
      sum_next     <= '0;
      fold_held    <= '0;
      checksum     <= '0;
      crc          <= '1;
      tx_byte      <= '0;
      tx_en        <= 1'b0;
      arp_pending  <= 1'b0;
      arp_mac_held <= '0;
      arp_ip_held  <= '0;
      arp_sent     <= 1'b0;
      reply_done   <= 1'b0;
      reply_taken  <= 1'b0;
    end else begin
      arp_sent   <= 1'b0;
      reply_done <= 1'b0;

      // a reply is sent once and the next one starts after reply_valid has dropped
      if (!reply_valid) reply_taken <= 1'b0;

      if (arp_valid && !arp_pending) begin
        arp_pending  <= 1'b1;
        arp_mac_held <= arp_mac;
        arp_ip_held  <= arp_ip;
      end

      case (state)
        T_IDLE: begin
          tx_en    <= 1'b0;
          step     <= '0;
          sum      <= '0;
          sum_next <= '0;
          if (arp_pending) begin
            is_arp <= 1'b1;
            length <= 11'd42;
            state  <= T_PREAMBLE;
          end else if (reply_valid && !reply_taken) begin
            is_arp      <= 1'b0;
            reply_taken <= 1'b1;
            length <= 11'(HEADER) + {reply_words, 2'b00};
            state  <= T_SUM;
          end
        end

        // The term is registered before it is added, so the sum runs one step behind,
        // and the end-around carry is folded in two registered steps.
        T_SUM: begin
          step     <= step + 4'd1;
          sum_next <= sum_term;
          sum      <= sum + {4'd0, sum_next};
          if (step == 4'd9) fold_held <= fold1;
          if (step == 4'd10) begin
            checksum <= ~(fold_held[15:0] + {15'd0, fold_held[16]});
            step     <= '0;
            state    <= T_PREAMBLE;
          end
        end

        T_PREAMBLE: begin
          data_end <= length < 11'(MIN_DATA) ? 11'(MIN_DATA - 1) : length - 11'd1;
          tx_en    <= 1'b1;
          tx_byte  <= step == 4'd7 ? 8'hD5 : 8'h55;
          step     <= step + 4'd1;
          index    <= '0;
          ahead    <= step == 4'd7 ? 11'd1 : 11'd0;
          crc      <= '1;
          if (step == 4'd7) state <= T_DATA;
        end

        T_DATA: begin
          // the CRC runs one byte behind the output register
          tx_byte <= frame_byte;
          index   <= index + 11'd1;
          ahead   <= ahead + 11'd1;
          if (index != '0) crc <= crc_next;
          if (index == data_end) begin
            state <= T_FCS;
            step  <= '0;
          end
        end

        T_FCS: begin
          step <= step + 4'd1;
          if (step == 4'd0) begin
            crc     <= crc_next;
            tx_byte <= ~crc_next[7:0];
          end else begin
            tx_byte <= ~crc[8*step[1:0] +: 8];
          end
          if (step == 4'd3) begin
            state <= T_GAP;
            step  <= '0;
          end
        end

        default: begin
          tx_en <= 1'b0;
          step  <= step + 4'd1;
          if (step == 4'(GAP - 1)) begin
            state <= T_IDLE;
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
