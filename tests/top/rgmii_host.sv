`timescale 1ps / 1fs

module rgmii_host #(
    parameter logic [47:0] CARD_MAC  = 48'h02_4D_49_52_00_01,
    parameter logic [31:0] CARD_IP   = 32'hC0A8_0A02,
    parameter logic [47:0] HOST_MAC  = 48'h00_11_22_33_44_55,
    parameter logic [31:0] HOST_IP   = 32'hC0A8_0A01,
    parameter logic [15:0] HOST_PORT = 16'd40000,
    parameter logic [15:0] CARD_PORT = 16'd50000
) (
    // PHY TO CARD, RXC 2 ns after the data as an RGMII-ID PHY sends it
    output logic       rgmii_rxc,
    output logic       rgmii_rx_ctl,
    output logic [3:0] rgmii_rxd,

    // CARD TO PHY
    input  logic       rgmii_txc,
    input  logic       rgmii_tx_ctl,
    input  logic [3:0] rgmii_txd
);

  localparam real PERIOD_PS = 8000.0;

  typedef byte unsigned bytes_t[$];

  localparam logic [7:0] OP_READ = 8'd1, OP_WRITE = 8'd2;

  // RECEIVE CLOCK
  initial begin
    rgmii_rxc    = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = '0;
    #(PERIOD_PS / 4.0 + 1100.0);
    forever begin
      rgmii_rxc = 1'b1;
      #(PERIOD_PS / 2.0);
      rgmii_rxc = 1'b0;
      #(PERIOD_PS / 2.0);
    end
  end

  // FRAMES
  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = '1;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int k = 0; k < 8; k++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'd0);
    end
    return ~crc;
  endfunction

  function automatic void put16(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic bytes_t request_frame(input logic [15:0] seq, input logic [7:0] opcode,
                                           input logic [31:0] addr, input logic [15:0] count,
                                           input logic [31:0] data);
    bytes_t f;
    logic [31:0] sum = 0;
    put48(f, CARD_MAC);
    put48(f, HOST_MAC);
    put16(f, 16'h0800);
    put16(f, 16'h4500);
    put16(f, 16'd44);
    put32(f, 32'h0000_4000);
    put16(f, 16'h4011);
    put16(f, 16'h0000);
    put32(f, HOST_IP);
    put32(f, CARD_IP);
    for (int i = 14; i < 34; i += 2) sum += {f[i], f[i+1]};
    sum = sum[15:0] + sum[31:16];
    sum = sum[15:0] + sum[31:16];
    f[24] = ~sum[15:8];
    f[25] = ~sum[7:0];
    put16(f, HOST_PORT);
    put16(f, CARD_PORT);
    put16(f, 16'd24);
    put16(f, 16'd0);
    put16(f, seq);
    f.push_back(opcode);
    f.push_back(8'd0);
    put32(f, addr);
    put16(f, count);
    put16(f, 16'd0);
    put32(f, data);
    while (f.size() < 60) f.push_back(8'd0);
    return f;
  endfunction

  // A byte's low nibble goes with the rising edge of RXC, and the data
  // leads each edge by a quarter period.
  semaphore line = new(1);

  task automatic send_frame(input bytes_t f);
    logic [31:0] fcs;
    bytes_t      wire_bytes;
    fcs = crc32(f);
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (f[i]) wire_bytes.push_back(f[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    foreach (wire_bytes[i]) begin
      @(negedge rgmii_rxc);
      #(PERIOD_PS / 4.0);
      rgmii_rxd    = wire_bytes[i][3:0];
      rgmii_rx_ctl = 1'b1;
      @(posedge rgmii_rxc);
      #(PERIOD_PS / 4.0);
      rgmii_rxd    = wire_bytes[i][7:4];
      rgmii_rx_ctl = 1'b1;
    end
    @(negedge rgmii_rxc);
    #(PERIOD_PS / 4.0);
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = '0;
    repeat (12) @(posedge rgmii_rxc);
  endtask

  // TRANSMIT MONITOR
  bytes_t replies [$];
  int     fcs_errors = 0;
  logic [3:0] low_nibble;
  logic       low_ctl;

  initial begin
    bytes_t current;
    bit     active;
    active = 0;
    forever begin
      @(posedge rgmii_txc);
      low_nibble = rgmii_txd;
      low_ctl    = rgmii_tx_ctl;
      @(negedge rgmii_txc);
      if (low_ctl) begin
        current.push_back({rgmii_txd, low_nibble});
        active = 1;
      end else if (active) begin
        bytes_t body;
        body.delete();
        active = 0;
        if (current.size() > 12 && current[7] == 8'hD5) begin
          for (int i = 8; i < current.size() - 4; i++) body.push_back(current[i]);
          if ({current[current.size()-1], current[current.size()-2], current[current.size()-3],
               current[current.size()-4]} != crc32(body)) fcs_errors++;
          replies.push_back(body);
        end else begin
          fcs_errors++;
        end
        current.delete();
      end
    end
  end

  // REGISTER ACCESS
  // Status 8'hFF stands for no reply within the limit.
  logic [15:0] seq_next = 16'h0100;
  int          bad_replies = 0;
  bit          log_accesses = 0;
  int          reply_limit = 100000;      // periods of RXC to wait for a reply

  initial log_accesses = $test$plusargs("host_log");

  task automatic request(input logic [7:0] opcode, input logic [31:0] addr, input logic [31:0] data,
                         output logic [7:0] status, output logic [31:0] value);
    bytes_t      f;
    logic [15:0] seq;
    int          waited;
    line.get(1);
    seq = seq_next;
    seq_next++;
    status = 8'hFF;
    value  = '0;
    replies.delete();
    send_frame(request_frame(seq, opcode, addr, 16'd1, data));
    waited = 0;
    while (replies.size() == 0 && waited < reply_limit) begin
      #(PERIOD_PS);
      waited++;
    end
    if (replies.size() != 0) begin
      f = replies.pop_front();
      if (f.size() < 54 || {f[42], f[43]} != seq) begin
        bad_replies++;
        $display("rgmii_host: reply of %0d bytes, sequence %h for %h", f.size(), {f[42], f[43]}, seq);
      end
      else begin
        status = f[45];
        if (opcode == OP_READ && {f[50], f[51]} >= 16'd1) value = {f[54], f[55], f[56], f[57]};
      end
    end
    if (log_accesses)
      $display("rgmii_host: %0.3f us opcode %0d address %h data %h: status %0d value %h", $realtime / 1.0e6, opcode,
               addr, data, status, value);
    line.put(1);
  endtask

  // A write and a read sent back to back, so that the card executes the read
  // straight after the write.
  task automatic write_then_read(input logic [31:0] write_addr, input logic [31:0] write_data,
                                 input logic [31:0] read_addr, output logic [7:0] write_status,
                                 output logic [7:0] read_status, output logic [31:0] value);
    bytes_t      f;
    logic [15:0] seq;
    int          waited;
    line.get(1);
    seq = seq_next;
    seq_next += 16'd2;
    write_status = 8'hFF;
    read_status  = 8'hFF;
    value        = '0;
    replies.delete();
    send_frame(request_frame(seq, OP_WRITE, write_addr, 16'd1, write_data));
    send_frame(request_frame(seq + 16'd1, OP_READ, read_addr, 16'd1, 32'd0));
    waited = 0;
    while (replies.size() < 2 && waited < reply_limit) begin
      #(PERIOD_PS);
      waited++;
    end
    while (replies.size() != 0) begin
      f = replies.pop_front();
      if (f.size() >= 54 && {f[42], f[43]} == seq) write_status = f[45];
      else if (f.size() >= 58 && {f[42], f[43]} == seq + 16'd1) begin
        read_status = f[45];
        if ({f[50], f[51]} >= 16'd1) value = {f[54], f[55], f[56], f[57]};
      end else bad_replies++;
    end
    if (log_accesses)
      $display("rgmii_host: %0.3f us write %h = %h then read %h: status %0d and %0d, value %h", $realtime / 1.0e6,
               write_addr, write_data, read_addr, write_status, read_status, value);
    line.put(1);
  endtask

  task automatic reg_read(input logic [31:0] addr, output logic [7:0] status, output logic [31:0] value);
    request(OP_READ, addr, 32'd0, status, value);
  endtask

  task automatic reg_write(input logic [31:0] addr, input logic [31:0] data, output logic [7:0] status);
    logic [31:0] unused;
    request(OP_WRITE, addr, data, status, unused);
  endtask

endmodule
