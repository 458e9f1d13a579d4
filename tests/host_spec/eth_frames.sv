package eth_frames;

  typedef logic [7:0] octets_t[$];

  localparam logic [47:0] BROADCAST   = 48'hFFFF_FFFF_FFFF;
  localparam logic [31:0] FCS_RESIDUE = 32'h2144_DF1C;   // complement of 0xDEBB20E3

  // FIELD PACKING
  function automatic void put16(ref octets_t bytes, input logic [15:0] value);
    bytes.push_back(value[15:8]);
    bytes.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref octets_t bytes, input logic [31:0] value);
    put16(bytes, value[31:16]);
    put16(bytes, value[15:0]);
  endfunction

  function automatic void put48(ref octets_t bytes, input logic [47:0] value);
    put16(bytes, value[47:32]);
    put32(bytes, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(input octets_t bytes, input int at);
    return {bytes[at], bytes[at+1]};
  endfunction

  function automatic logic [31:0] get32(input octets_t bytes, input int at);
    return {bytes[at], bytes[at+1], bytes[at+2], bytes[at+3]};
  endfunction

  function automatic logic [47:0] get48(input octets_t bytes, input int at);
    return {get16(bytes, at), get32(bytes, at + 2)};
  endfunction

  // CHECKSUMS
  // Functions called from many places stay out of line (no_inline_task), which keeps
  // the Verilator model small enough to build in CI.
  function automatic logic [31:0] crc32(input octets_t bytes);
    /*verilator no_inline_task*/
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc ^= {24'h0, bytes[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void append_fcs(ref octets_t frame);
    logic [31:0] fcs = crc32(frame);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
  endfunction

  function automatic logic [15:0] ones_sum(input octets_t bytes, input int from, input int length);
    logic [31:0] sum = 0;
    for (int i = 0; i < length; i += 2)
      sum += {bytes[from+i], (i + 1 < length) ? bytes[from+i+1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // REQUEST DATAGRAM
  function automatic octets_t request(input logic [15:0] seq, input logic [7:0] opcode,
                                      input logic [31:0] address, input logic [15:0] count,
                                      input logic [31:0] data, input logic [7:0] reserved = 0);
    /*verilator no_inline_task*/
    octets_t bytes;
    put16(bytes, seq);
    bytes.push_back(opcode);
    bytes.push_back(reserved);
    put32(bytes, address);
    put16(bytes, count);
    put16(bytes, {reserved, reserved});
    put32(bytes, data);
    return bytes;
  endfunction

  // UDP FRAME
  typedef struct {
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [15:0] ethertype;
    logic [31:0] src_ip;
    logic [31:0] dst_ip;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  protocol;
    logic [15:0] fragment;       // flags and offset
    int          option_words;
    bit          bad_ip_checksum;
    logic [15:0] udp_checksum;
  } udp_header_t;

  function automatic octets_t udp_frame(input udp_header_t h, input octets_t payload);
    /*verilator no_inline_task*/
    octets_t     frame;
    int          ip_start, header_bytes;
    logic [15:0] checksum;

    put48(frame, h.dst_mac);
    put48(frame, h.src_mac);
    put16(frame, h.ethertype);

    ip_start     = frame.size();
    header_bytes = 20 + 4 * h.option_words;
    frame.push_back({4'd4, 4'(header_bytes / 4)});
    frame.push_back(8'h00);
    put16(frame, 16'(header_bytes + 8 + payload.size()));
    put16(frame, 16'h5A17);
    put16(frame, h.fragment);
    frame.push_back(8'd64);
    frame.push_back(h.protocol);
    put16(frame, 16'h0000);
    put32(frame, h.src_ip);
    put32(frame, h.dst_ip);
    repeat (4 * h.option_words) frame.push_back(8'h01);
    checksum = ~ones_sum(frame, ip_start, header_bytes);
    if (h.bad_ip_checksum) checksum ^= 16'h0100;
    frame[ip_start+10] = checksum[15:8];
    frame[ip_start+11] = checksum[7:0];

    put16(frame, h.src_port);
    put16(frame, h.dst_port);
    put16(frame, 16'(8 + payload.size()));
    put16(frame, h.udp_checksum);
    foreach (payload[i]) frame.push_back(payload[i]);

    while (frame.size() < 60) frame.push_back(8'h00);
    append_fcs(frame);
    return frame;
  endfunction

  // ARP FRAME
  function automatic octets_t arp_frame(input logic [47:0] dst_mac, input logic [47:0] src_mac,
                                        input logic [15:0] operation,
                                        input logic [31:0] sender_ip, input logic [31:0] target_ip,
                                        input bit pad = 1'b1);
    /*verilator no_inline_task*/
    octets_t frame;
    put48(frame, dst_mac);
    put48(frame, src_mac);
    put16(frame, 16'h0806);
    put16(frame, 16'd1);
    put16(frame, 16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(frame, operation);
    put48(frame, src_mac);
    put32(frame, sender_ip);
    put48(frame, 48'h0);
    put32(frame, target_ip);
    if (pad) while (frame.size() < 60) frame.push_back(8'h00);
    append_fcs(frame);
    return frame;
  endfunction

  // FRAMES SENT BY THE CARD
  typedef struct {
    logic [47:0] dst_mac;
    logic [47:0] src_mac;
    logic [15:0] ethertype;
    bit          is_arp;

    // ARP
    logic [15:0] arp_htype, arp_ptype, arp_operation;
    logic [7:0]  arp_hlen, arp_plen;
    logic [47:0] arp_sender_mac, arp_target_mac;
    logic [31:0] arp_sender_ip, arp_target_ip;

    // IPv4 and UDP
    logic [7:0]  ip_version_ihl, ip_protocol, ip_ttl;
    logic [15:0] ip_length, ip_fragment;
    bit          ip_checksum_ok;
    logic [31:0] src_ip, dst_ip;
    logic [15:0] src_port, dst_port, udp_length, udp_checksum;

    // reply datagram
    logic [15:0] seq;
    logic [7:0]  opcode, status;
    logic [31:0] address;
    logic [15:0] count, reserved;
  } reply_t;

  // Fills the header fields and words of a frame without preamble, and returns an empty
  // string or the first inconsistency of the frame's own fields.
  function automatic string parse(input octets_t frame, output reply_t r, output logic [31:0] words[$]);
    /*verilator no_inline_task*/
    int ip_start = 14, udp_start, payload_start, payload_bytes;
    words.delete();
    r = '{default: '0};
    if (frame.size() < 64) return $sformatf("%0d bytes, under the 64-byte minimum", frame.size());
    if (crc32(frame) != FCS_RESIDUE) return "bad FCS";
    r.dst_mac   = get48(frame, 0);
    r.src_mac   = get48(frame, 6);
    r.ethertype = get16(frame, 12);

    if (r.ethertype == 16'h0806) begin
      r.is_arp         = 1'b1;
      r.arp_htype      = get16(frame, 14);
      r.arp_ptype      = get16(frame, 16);
      r.arp_hlen       = frame[18];
      r.arp_plen       = frame[19];
      r.arp_operation  = get16(frame, 20);
      r.arp_sender_mac = get48(frame, 22);
      r.arp_sender_ip  = get32(frame, 28);
      r.arp_target_mac = get48(frame, 32);
      r.arp_target_ip  = get32(frame, 38);
      return "";
    end
    if (r.ethertype != 16'h0800) return $sformatf("ethertype %04h", r.ethertype);

    r.ip_version_ihl = frame[ip_start];
    r.ip_length      = get16(frame, ip_start + 2);
    r.ip_fragment    = get16(frame, ip_start + 6);
    r.ip_ttl         = frame[ip_start + 8];
    r.ip_protocol    = frame[ip_start + 9];
    r.src_ip         = get32(frame, ip_start + 12);
    r.dst_ip         = get32(frame, ip_start + 16);
    if (r.ip_version_ihl != 8'h45) return $sformatf("IP version and length %02h", r.ip_version_ihl);
    r.ip_checksum_ok = ones_sum(frame, ip_start, 20) == 16'hFFFF;

    udp_start      = ip_start + 20;
    r.src_port     = get16(frame, udp_start);
    r.dst_port     = get16(frame, udp_start + 2);
    r.udp_length   = get16(frame, udp_start + 4);
    r.udp_checksum = get16(frame, udp_start + 6);
    if (r.ip_length != r.udp_length + 20)
      return $sformatf("IP length %0d, UDP length %0d", r.ip_length, r.udp_length);
    if (ip_start + r.ip_length > frame.size() - 4)
      return $sformatf("IP length %0d beyond the %0d-byte frame", r.ip_length, frame.size());
    if (r.ip_length > 46 && ip_start + r.ip_length != frame.size() - 4)
      return $sformatf("IP length %0d with %0d bytes of frame", r.ip_length, frame.size());

    payload_start = udp_start + 8;
    payload_bytes = r.udp_length - 8;
    if (payload_bytes < 12 || payload_bytes % 4 != 0)
      return $sformatf("reply of %0d bytes", payload_bytes);
    r.seq      = get16(frame, payload_start);
    r.opcode   = frame[payload_start + 2];
    r.status   = frame[payload_start + 3];
    r.address  = get32(frame, payload_start + 4);
    r.count    = get16(frame, payload_start + 8);
    r.reserved = get16(frame, payload_start + 10);
    if (payload_bytes != 12 + 4 * r.count)
      return $sformatf("COUNT %0d with %0d bytes of reply", r.count, payload_bytes);
    for (int i = 0; i < r.count; i++) words.push_back(get32(frame, payload_start + 12 + 4 * i));
    return "";
  endfunction

  // FRAME AS RECEIVED FROM THE CARD
  class card_frame;
    octets_t bytes;
    realtime start_time;
    realtime end_time;
    int      preamble_bytes;
    bit      sfd_seen;
    bit      error_seen;
  endclass

endpackage
