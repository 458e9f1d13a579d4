// Receive parser on sys_clk for ARP requests and register requests over UDP.
module host_parse #(
    parameter logic [15:0] UDP_PORT = 16'd50000
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,          // receive domain in reset

    input  logic [47:0] mac_addr,
    input  logic [31:0] ip_addr,

    // FIFO entry {last, good, byte}
    input  logic        byte_valid,
    input  logic [9:0]  byte_data,

    output logic        arp_valid,      // pulse
    output logic [47:0] arp_mac,
    output logic [31:0] arp_ip,

    output logic        req_valid,      // pulse
    output logic [47:0] req_mac,
    output logic [31:0] req_ip,
    output logic [15:0] req_port,
    output logic [15:0] req_seq,
    output logic [7:0]  req_opcode,
    output logic [31:0] req_addr,
    output logic [15:0] req_count,
    output logic [31:0] req_wdata,

    output logic        frame_ok,       // pulse per frame with a good CRC
    output logic        frame_bad       // pulse per frame with a bad CRC or a drop
);

  // INPUT STAGE
  // Each byte is registered once with its compares against the constants and the own
  // addresses, so the checks below start from flip-flops.
  logic [7:0] data;
  logic       valid, last, good, flushed;
  logic [5:0] mac_differs;
  logic [3:0] ip_differs;
  logic       is_00, is_01, is_04, is_06, is_08, is_11, is_45, is_ff, flags_clear;
  logic       port_high, port_low;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid   <= 1'b0;
      last    <= 1'b0;
      good    <= 1'b0;
      flushed <= 1'b1;
    end else begin
      valid   <= byte_valid;
      last    <= byte_data[9];
      good    <= byte_data[8];
      flushed <= flush;
    end
  end

  // the byte and its compares are used only with valid
  always_ff @(posedge clk) begin
    data        <= byte_data[7:0];
    for (int j = 0; j < 6; j++) mac_differs[j] <= byte_data[7:0] != mac_addr[47 - 8*j -: 8];
    for (int j = 0; j < 4; j++) ip_differs[j] <= byte_data[7:0] != ip_addr[31 - 8*j -: 8];
    is_00       <= byte_data[7:0] == 8'h00;
    is_01       <= byte_data[7:0] == 8'h01;
    is_04       <= byte_data[7:0] == 8'h04;
    is_06       <= byte_data[7:0] == 8'h06;
    is_08       <= byte_data[7:0] == 8'h08;
    is_11       <= byte_data[7:0] == 8'h11;
    is_45       <= byte_data[7:0] == 8'h45;
    is_ff       <= byte_data[7:0] == 8'hFF;
    flags_clear <= byte_data[5:0] == 6'd0;
    port_high   <= byte_data[7:0] == UDP_PORT[15:8];
    port_low    <= byte_data[7:0] == UDP_PORT[7:0];
  end

  logic [5:0] index;                    // saturates at 63, past every field

  // Each check clears its flag on a mismatch and the flags are judged at the frame end.
  logic        dst_mine, dst_broadcast, arp_ok, ip_ok, udp_ok;
  logic [15:0] ether_type;
  logic [15:0] udp_length, ip_length;
  logic [19:0] sum;
  logic [7:0]  prev;
  logic [47:0] src_mac;
  logic [31:0] src_ip, target_ip;

  // IP HEADER CHECKSUM
  // The second fold adds a single carry, so its result is 0xFFFF exactly when the low
  // half is 0xFFFF without a carry or 0xFFFE with one.
  logic [16:0] fold1;
  logic [16:0] fold1_held;

  assign fold1 = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};

  // HEADER VERDICTS
  // The header fields settle by byte 42, long before the frame ends, so these compares
  // are registered to keep them out of the frame-end decision.
  logic checksum_ok, lengths_ok, is_arp, is_ipv4, target_mine, arp_ready, request_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fold1_held    <= '0;
      checksum_ok   <= 1'b0;
      lengths_ok    <= 1'b0;
      is_arp        <= 1'b0;
      is_ipv4       <= 1'b0;
      target_mine   <= 1'b0;
      arp_ready     <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      fold1_held    <= fold1;
      checksum_ok   <= fold1_held[15:0] == (fold1_held[16] ? 16'hFFFE : 16'hFFFF);
      lengths_ok    <= ip_length >= 16'd44 && udp_length >= 16'd24;
      is_arp        <= ether_type == 16'h0806;
      is_ipv4       <= ether_type == 16'h0800;
      target_mine   <= target_ip == ip_addr;

      // every field behind these has arrived some bytes before the earliest frame end
      arp_ready     <= is_arp && arp_ok && (dst_mine || dst_broadcast) && target_mine;
      request_ready <= is_ipv4 && ip_ok && udp_ok && dst_mine && checksum_ok && lengths_ok;
    end
  end

  // BYTE POSITION FLAGS
  // The position decode of the next byte is registered with the index, so the checks
  // below see flags, not index compares. The decode takes the current index and a lead of
  // one, which moves every constant down by one instead of adding to the index. Nothing
  // tells 63 from 64 apart, so the saturated index needs no case of its own.
  localparam int P_MAC = 0, P_SRC = 1, P_TYPE = 2, P_SHA = 3, P_SPA = 4, P_TPA = 5;
  localparam int P_SUM = 6, P_SRC_IP = 7, P_IP_LEN = 9, P_SPORT = 10;
  localparam int P_DPORT_HI = 11, P_DPORT_LO = 12, P_UDP_LEN = 13, P_SEQ = 14, P_OP = 15;
  localparam int P_ADDR = 16, P_COUNT = 17, P_DATA = 18, P_ARP_END = 19, P_REQ_END = 20;
  localparam int P_14 = 21, P_15 = 22, P_16 = 23, P_17 = 24, P_18 = 25, P_19 = 26;
  localparam int P_20 = 27, P_21 = 28, P_23 = 29, P_MAC_BYTE = 30, P_IP_BYTE = 36;

  function automatic logic [39:0] position(input logic [5:0] i, input int lead);
    logic [39:0] p;
    p = '0;
    p[P_MAC]      = i < 6'(6 - lead);
    p[P_SRC]      = i >= 6'(6 - lead) && i < 6'(12 - lead);
    p[P_TYPE]     = i == 6'(12 - lead) || i == 6'(13 - lead);
    p[P_SHA]      = i >= 6'(22 - lead) && i < 6'(28 - lead);
    p[P_SPA]      = i >= 6'(28 - lead) && i < 6'(32 - lead);
    p[P_TPA]      = i >= 6'(38 - lead) && i < 6'(42 - lead);
    p[P_SUM]      = i >= 6'(14 - lead) && i < 6'(34 - lead) && (i[0] ^ lead[0]);
    p[P_SRC_IP]   = i >= 6'(26 - lead) && i < 6'(30 - lead);
    p[P_IP_LEN]   = i == 6'(16 - lead) || i == 6'(17 - lead);
    p[P_SPORT]    = i == 6'(34 - lead) || i == 6'(35 - lead);
    p[P_DPORT_HI] = i == 6'(36 - lead);
    p[P_DPORT_LO] = i == 6'(37 - lead);
    p[P_UDP_LEN]  = i == 6'(38 - lead) || i == 6'(39 - lead);
    p[P_SEQ]      = i == 6'(42 - lead) || i == 6'(43 - lead);
    p[P_OP]       = i == 6'(44 - lead);
    p[P_ADDR]     = i >= 6'(46 - lead) && i < 6'(50 - lead);
    p[P_COUNT]    = i == 6'(50 - lead) || i == 6'(51 - lead);
    p[P_DATA]     = i >= 6'(54 - lead) && i < 6'(58 - lead);
    p[P_ARP_END]  = i >= 6'(45 - lead);
    p[P_REQ_END]  = i >= 6'(61 - lead);
    p[P_14]       = i == 6'(14 - lead);
    p[P_15]       = i == 6'(15 - lead);
    p[P_16]       = i == 6'(16 - lead);
    p[P_17]       = i == 6'(17 - lead);
    p[P_18]       = i == 6'(18 - lead);
    p[P_19]       = i == 6'(19 - lead);
    p[P_20]       = i == 6'(20 - lead);
    p[P_21]       = i == 6'(21 - lead);
    p[P_23]       = i == 6'(23 - lead);
    for (int j = 0; j < 6; j++) p[P_MAC_BYTE + j] = j >= lead && i == 6'(j - lead);
    for (int j = 0; j < 4; j++) p[P_IP_BYTE + j] = i == 6'(30 + j - lead);
    return p;
  endfunction

  logic [39:0] at;
  logic [5:0]  index_next;

  assign index_next = index == '1 ? index : index + 6'd1;

  // PARSE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      index         <= '0;
      at            <= position(6'd0, 0);
      dst_mine      <= 1'b1;
      dst_broadcast <= 1'b1;
      arp_ok        <= 1'b1;
      ip_ok         <= 1'b1;
      udp_ok        <= 1'b1;
      sum           <= '0;
      arp_valid     <= 1'b0;
      req_valid     <= 1'b0;
      frame_ok      <= 1'b0;
      frame_bad     <= 1'b0;
    end else begin
      arp_valid <= 1'b0;
      req_valid <= 1'b0;
      frame_ok  <= 1'b0;
      frame_bad <= 1'b0;

      if (flushed) begin
        index         <= '0;
        at            <= position(6'd0, 0);
        dst_mine      <= 1'b1;
        dst_broadcast <= 1'b1;
        arp_ok        <= 1'b1;
        ip_ok         <= 1'b1;
        udp_ok        <= 1'b1;
        sum           <= '0;
      end else if (valid) begin
        index <= index_next;
        at    <= position(index, 1);

        // ETHERNET
        if ((at[P_MAC_BYTE +: 6] & mac_differs) != '0) dst_mine <= 1'b0;
        if (at[P_MAC] && !is_ff) dst_broadcast <= 1'b0;

        // ARP
        if ((at[P_14] || at[P_17] || at[P_20]) && !is_00) arp_ok <= 1'b0;
        if ((at[P_15] || at[P_21]) && !is_01) arp_ok <= 1'b0;
        if (at[P_16] && !is_08) arp_ok <= 1'b0;
        if (at[P_18] && !is_06) arp_ok <= 1'b0;
        if (at[P_19] && !is_04) arp_ok <= 1'b0;

        // IPV4
        if (at[P_SUM]) sum <= sum + {4'd0, prev, data};
        if (at[P_14] && !is_45) ip_ok <= 1'b0;
        if (at[P_20] && !flags_clear) ip_ok <= 1'b0;
        if (at[P_21] && !is_00) ip_ok <= 1'b0;
        if (at[P_23] && !is_11) ip_ok <= 1'b0;
        if ((at[P_IP_BYTE +: 4] & ip_differs) != '0) ip_ok <= 1'b0;

        // UDP AND REQUEST
        if (at[P_DPORT_HI] && !port_high) udp_ok <= 1'b0;
        if (at[P_DPORT_LO] && !port_low) udp_ok <= 1'b0;

        // FRAME END
        // A frame must reach its last request byte (index 57) and carry the FCS after it.
        if (last) begin
          index         <= '0;
          at            <= position(6'd0, 0);
          dst_mine      <= 1'b1;
          dst_broadcast <= 1'b1;
          arp_ok        <= 1'b1;
          ip_ok         <= 1'b1;
          udp_ok        <= 1'b1;
          sum           <= '0;
          frame_ok      <= good;
          frame_bad     <= !good;
          arp_valid <= good && arp_ready && at[P_ARP_END];
          req_valid <= good && request_ready && at[P_REQ_END];
        end
      end
    end
  end

  // FIELDS
  // A flush restarts the frame at byte 0, and every field is shifted in again before a
  // frame end uses it, so the fields follow the byte stream without the flush or a reset.
  always_ff @(posedge clk) begin
    if (valid) begin
      prev <= data;
      if (at[P_SRC]) src_mac <= {src_mac[39:0], data};
      if (at[P_TYPE]) ether_type <= {ether_type[7:0], data};
      if (at[P_SHA]) arp_mac <= {arp_mac[39:0], data};
      if (at[P_SPA]) arp_ip <= {arp_ip[23:0], data};
      if (at[P_TPA]) target_ip <= {target_ip[23:0], data};
      if (at[P_IP_LEN]) ip_length <= {ip_length[7:0], data};
      if (at[P_SRC_IP]) src_ip <= {src_ip[23:0], data};
      if (at[P_SPORT]) req_port <= {req_port[7:0], data};
      if (at[P_UDP_LEN]) udp_length <= {udp_length[7:0], data};
      if (at[P_SEQ]) req_seq <= {req_seq[7:0], data};
      if (at[P_OP]) req_opcode <= data;
      if (at[P_ADDR]) req_addr <= {req_addr[23:0], data};
      if (at[P_COUNT]) req_count <= {req_count[7:0], data};
      if (at[P_DATA]) req_wdata <= {req_wdata[23:0], data};
    end
  end

  assign req_mac = src_mac;
  assign req_ip  = src_ip;

endmodule
