`timescale 1ps / 1ps

// Smoke test of the host port: ARP, register requests over UDP and a capture read-back.
module tb_host_port;

  import "DPI-C" function void exit(input int code);

  localparam int SYS_PERIOD  = 8000;
  localparam int ETH_PERIOD  = 8001;
  localparam int CORE_PERIOD = 10851;
  localparam int QR_PERIOD   = 13021;

  localparam logic [47:0] CARD_MAC = 48'h02_4D_49_52_00_01;
  localparam logic [31:0] CARD_IP  = 32'hC0A8_0A02;
  localparam logic [47:0] HOST_MAC = 48'h00_11_22_33_44_55;
  localparam logic [31:0] HOST_IP  = 32'hC0A8_0A01;
  localparam logic [15:0] HOST_PORT = 16'd40000;

  localparam logic [7:0] ST_OK = 8'd0, ST_TIMEOUT = 8'd1, ST_BADADDR = 8'd2;
  localparam logic [7:0] ST_BADOP = 8'd3, ST_BADCOUNT = 8'd5, ST_BUSY = 8'd6;

  // CLOCKS AND RESETS
  logic sys_clk = 0, eth_clk = 0, core_clk = 0, qr_clk = 0;
  logic sys_rst = 1, eth_hold = 1, core_rst = 1, qr_rst = 1;
  logic eth_rst;

  always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
  always #(ETH_PERIOD / 2) eth_clk = ~eth_clk;
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(QR_PERIOD / 2) qr_clk = ~qr_clk;

  // The eth_rx_clk reset request of DOMAIN_RESET passes a three-flop synchronizer, as in
  // the clock module. eth_hold is the bench's own direct reset.
  logic [6:0] domain_rst_req;
  logic [2:0] eth_request_sync = '1;

  always @(posedge eth_clk or posedge domain_rst_req[6])
    if (domain_rst_req[6]) eth_request_sync <= '1;
    else eth_request_sync <= {eth_request_sync[1:0], 1'b0};

  assign eth_rst = eth_hold || eth_request_sync[2];

  // DUT
  logic [3:0]  rx_rise = 0, rx_fall = 0, tx_rise, tx_fall;
  logic        rx_ctl_r = 0, rx_ctl_f = 0, tx_ctl_r, tx_ctl_f;
  logic [4:0]  link_req, link_we, link_hold, link_ack, link_ready;
  logic [84:0] link_addr;
  logic [159:0] link_wdata, link_rdata;
  logic [9:0]  link_status;
  logic        hard_mute, host_mute;
  logic        mdc, mdio_out, mdio_oe, mdio;

  host_port u_dut (
      .sys_clk, .sys_rst, .eth_rx_clk(eth_clk), .eth_rx_rst(eth_rst),
      .rx_nibble_rise(rx_rise), .rx_nibble_fall(rx_fall), .rx_ctl_rise(rx_ctl_r),
      .rx_ctl_fall(rx_ctl_f), .tx_nibble_rise(tx_rise), .tx_nibble_fall(tx_fall),
      .tx_ctl_rise(tx_ctl_r), .tx_ctl_fall(tx_ctl_f),
      .link_req, .link_we, .link_addr, .link_wdata, .link_hold,
      .link_ack, .link_ready, .link_status, .link_rdata,
      .clock_toggle(8'h00), .pll_a_lock(1'b1), .pll_b_lock(1'b1), .trig_missing(1'b0),
      .rx_lock(1'b1), .rx_far_lock(1'b1), .tx_watch_lost(1'b0), .soft_mute(1'b0), .soft_sources(3'b000),
      .hard_mute, .host_mute, .domain_rst_req,
      .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio)
  );

  // PHY MANAGEMENT
  mdio_phy #(.ADDRESS(5'd5)) u_phy (
      .reset(sys_rst), .mdc, .master_out(mdio_out), .master_oe(mdio_oe), .mdio
  );

  // CORE DOMAIN
  logic        smp_valid = 0;
  logic [71:0] smp_data = 0;
  logic [17:0] smp_index = 0;
  logic [4:0]  smp_slot = 0;
  logic        cap_source, cap_arm, cap_cancel, cap_armed, cap_writing, cap_done;
  logic [4:0]  cap_slot;
  logic [2:0]  cap_symbol;
  logic [7:0]  cap_frame;
  logic [12:0] cap_words;
  logic        cap_rd_req, cap_rd_ack, cap_rd_busy;
  logic [14:0] cap_rd_addr;
  logic [23:0] cap_rd_data;

  /* verilator lint_off PINCONNECTEMPTY */
  regs_core u_core (
      .clk(core_clk), .rst(core_rst), .config_rst(core_rst),
      .link_req(link_req[0]), .link_we(link_we[0]), .link_addr(link_addr[16:0]),
      .link_wdata(link_wdata[31:0]), .link_hold(link_hold[0]), .link_ack(link_ack[0]),
      .link_ready(link_ready[0]), .link_status(link_status[1:0]), .link_rdata(link_rdata[31:0]),
      .sched_type(), .cal_request(), .cal_pending(1'b0), .coef_valid(1'b1),
      .det_set_valid(1'b1), .pre_set_valid(1'b1), .soft_mute(1'b0),
      .cap_source, .cap_slot, .cap_symbol, .cap_frame, .cap_arm, .cap_cancel,
      .cap_armed, .cap_writing, .cap_done, .cap_words,
      .cap_rd_req, .cap_rd_addr, .cap_rd_ack, .cap_rd_data, .cap_rd_busy,
      .smp_valid, .tx_valid(1'b0), .soft_valid(1'b0), .qam_valid(1'b0), .reader_error(1'b0)
  );

  capture u_capture (
      .clk(core_clk), .rst(core_rst),
      .smp_valid, .smp_data, .smp_index, .smp_slot,
      .tx_valid(1'b0), .tx_data(72'd0), .tx_index(18'd0), .tx_slot(5'd0),
      .cap_source, .cap_slot, .cap_symbol, .cap_frame, .cap_arm, .cap_cancel,
      .cap_armed, .cap_writing, .cap_done, .cap_words,
      .rd_req(cap_rd_req), .rd_addr(cap_rd_addr), .rd_ack(cap_rd_ack),
      .rd_data(cap_rd_data), .rd_busy(cap_rd_busy)
  );

  regs_qr u_qr (
      .clk(qr_clk), .rst(qr_rst), .config_rst(qr_rst),
      .link_req(link_req[1]), .link_we(link_we[1]), .link_addr(link_addr[33:17]),
      .link_wdata(link_wdata[63:32]), .link_hold(link_hold[1]), .link_ack(link_ack[1]),
      .link_ready(link_ready[1]), .link_status(link_status[3:2]), .link_rdata(link_rdata[63:32]),
      .qr_mode(), .qr_sigma2(), .qr_gain(), .qr_start(1'b0), .qr_done(1'b0), .qr_busy(1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // lane, rx and dn have no register block here, so their accesses time out
  assign link_ack[4:2]       = '0;
  assign link_ready[4:2]     = '0;
  assign link_status[9:4]    = '0;
  assign link_rdata[159:64]  = '0;

  // CHECKS
  int passed = 0, failed = 0;

  // length of each eth_rx_clk reset request in sys_clk cycles
  int eth_pulses = 0, eth_pulse_cycles = 0, eth_pulse_run = 0;

  always @(posedge sys_clk) begin
    if (domain_rst_req[6]) eth_pulse_run++;
    else if (eth_pulse_run != 0) begin
      eth_pulses++;
      eth_pulse_cycles = eth_pulse_run;
      eth_pulse_run    = 0;
    end
  end

  // core_clk cycles from each capture read request to its acknowledge
  int cap_reads = 0, cap_latency_min = 1000, cap_latency_max = 0, cap_cycles = 0;

  always @(posedge core_clk) begin
    cap_cycles++;
    if (cap_rd_req) cap_cycles = 0;
    if (cap_rd_ack) begin
      cap_reads++;
      if (cap_cycles < cap_latency_min) cap_latency_min = cap_cycles;
      if (cap_cycles > cap_latency_max) cap_latency_max = cap_cycles;
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL  %s", what);
    end
  endtask

  // FRAME BUILDING
  typedef byte unsigned bytes_t[$];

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
    put16(f, 16'd50000);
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

  function automatic bytes_t arp_frame();
    bytes_t f;
    put48(f, 48'hFFFF_FFFF_FFFF);
    put48(f, HOST_MAC);
    put16(f, 16'h0806);
    put32(f, 32'h0001_0800);
    put32(f, 32'h0604_0001);
    put48(f, HOST_MAC);
    put32(f, HOST_IP);
    put48(f, 48'd0);
    put32(f, CARD_IP);
    while (f.size() < 60) f.push_back(8'd0);
    return f;
  endfunction

  // RGMII RECEIVE DRIVER
  task automatic send_frame(input bytes_t f, input bit corrupt = 0);
    logic [31:0] fcs = crc32(f);
    bytes_t wire_bytes;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (f[i]) wire_bytes.push_back(f[i]);
    if (corrupt) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    foreach (wire_bytes[i]) begin
      @(posedge eth_clk);
      rx_rise  <= wire_bytes[i][3:0];
      rx_fall  <= wire_bytes[i][7:4];
      rx_ctl_r <= 1'b1;
      rx_ctl_f <= 1'b1;
    end
    @(posedge eth_clk);
    rx_ctl_r <= 1'b0;
    rx_ctl_f <= 1'b0;
    repeat (12) @(posedge eth_clk);
  endtask

  // A frame cut after some bytes, as when the receive side is reset under it.
  task automatic send_cut_frame(input bytes_t f, input int bytes);
    for (int i = 0; i < 8 + bytes; i++) begin
      @(posedge eth_clk);
      rx_rise  <= i < 7 ? 4'h5 : i == 7 ? 4'h5 : f[i-8][3:0];
      rx_fall  <= i < 7 ? 4'h5 : i == 7 ? 4'hD : f[i-8][7:4];
      rx_ctl_r <= 1'b1;
      rx_ctl_f <= 1'b1;
    end
  endtask

  // RGMII TRANSMIT MONITOR
  bytes_t replies[$];
  int     fcs_errors = 0;

  initial begin
    bytes_t current;
    bit     active = 0;
    forever begin
      @(posedge sys_clk);
      if (tx_ctl_r) begin
        current.push_back({tx_fall, tx_rise});
        active = 1;
      end else if (active) begin
        automatic bytes_t body = {};
        active = 0;
        if (current.size() > 12 && current[7] == 8'hD5) begin
          for (int i = 8; i < current.size() - 4; i++) body.push_back(current[i]);
          begin
            automatic logic [31:0] fcs = crc32(body);
            automatic int n = current.size();
            if ({current[n-1], current[n-2], current[n-3], current[n-4]} != fcs) fcs_errors++;
          end
          replies.push_back(body);
        end else begin
          fcs_errors++;
        end
        current.delete();
      end
    end
  end

  // REQUEST TASKS
  logic [15:0] seq_next = 16'h100;

  task automatic wait_reply(output bytes_t f, input int limit = 20000);
    int waited = 0;
    while (replies.size() == 0 && waited < limit) begin
      @(posedge sys_clk);
      waited++;
    end
    if (replies.size() == 0) f = {};
    else f = replies.pop_front();
  endtask

  task automatic request(input logic [7:0] opcode, input logic [31:0] addr,
                         input logic [15:0] count, input logic [31:0] data,
                         output logic [7:0] status, output logic [31:0] words[$]);
    bytes_t f;
    logic [15:0] seq = seq_next;
    seq_next++;
    words = {};
    status = 8'hFF;
    send_frame(request_frame(seq, opcode, addr, count, data));
    wait_reply(f);
    if (f.size() < 54) begin
      $display("FAIL  no reply to opcode %0d at %h", opcode, addr);
      failed++;
      return;
    end
    check({f[0], f[1], f[2], f[3], f[4], f[5]} == HOST_MAC, "reply goes to the host MAC");
    check({f[26], f[27], f[28], f[29]} == CARD_IP && {f[30], f[31], f[32], f[33]} == HOST_IP,
          "reply IP addresses");
    check({f[36], f[37]} == HOST_PORT && {f[34], f[35]} == 16'd50000, "reply UDP ports");
    check({f[42], f[43]} == seq, "reply echoes the sequence number");
    begin
      logic [31:0] sum = 0;
      for (int i = 14; i < 34; i += 2) sum += {f[i], f[i+1]};
      sum = sum[15:0] + sum[31:16];
      sum = sum[15:0] + sum[31:16];
      check(sum[15:0] == 16'hFFFF, "reply IP header checksum");
    end
    status = f[45];
    for (int i = 0; i < {f[50], f[51]}; i++) begin
      words.push_back({f[54+4*i], f[55+4*i], f[56+4*i], f[57+4*i]});
    end
  endtask

  // CORE STREAM
  // Sample n of slot s carries {s, n} so that every captured word can be checked.
  function automatic logic [23:0] sample_value(input int slot, input int n);
    return 24'((slot << 18) ^ n ^ 24'h5A5A5A);
  endfunction

  task automatic stream_slot(input int slot, input int first_word, input int words);
    for (int w = first_word; w < first_word + words; w++) begin
      @(posedge core_clk);
      smp_valid <= 1'b1;
      smp_slot  <= 5'(slot);
      smp_index <= 18'(3 * w);
      smp_data  <= {sample_value(slot, 3*w+2), sample_value(slot, 3*w+1), sample_value(slot, 3*w)};
    end
    @(posedge core_clk);
    smp_valid <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    logic [7:0]  status;
    logic [31:0] words[$];
    bytes_t      f;
    int          t0, mismatches;

    repeat (20) @(posedge sys_clk);
    sys_rst = 0;
    eth_hold = 0;
    core_rst = 0;
    qr_rst = 0;
    repeat (500) @(posedge sys_clk);

    // ARP
    send_frame(arp_frame());
    wait_reply(f);
    check(f.size() >= 42 && {f[12], f[13]} == 16'h0806 && {f[20], f[21]} == 16'h0002,
          "ARP reply");
    if (f.size() >= 42) begin
      check({f[22], f[23], f[24], f[25], f[26], f[27]} == CARD_MAC, "ARP reply carries the card MAC");
      check({f[38], f[39], f[40], f[41]} == HOST_IP, "ARP reply target IP");
    end

    // SYS REGISTERS
    request(8'd1, 32'h0000, 16'd1, 32'd0, status, words);
    check(status == ST_OK && words.size() == 1 && words[0] == 32'h4D49_4D4F, "read ID");
    request(8'd3, 32'h0000, 16'd2, 32'd0, status, words);
    check(status == ST_OK && words.size() == 2 && words[1] == 32'h0001_0000, "burst read ID and version");
    request(8'd2, 32'h0006, 16'd1, 32'd2, status, words);
    check(status == ST_OK && words.size() == 0 && host_mute, "write host mute");

    // PHY MANAGEMENT
    // Commands go to MDIO_CMD with OP in bits 29:28, REG_ADDR in 20:16 and DATA in 15:0.
    begin
      int polls;

      foreach (u_phy.registers[i]) u_phy.registers[i] = 16'(i * 16'h0101);
      request(8'd3, 32'h000C, 16'd4, 32'd0, status, words);
      check(status == ST_OK && words.size() == 4 && words[0] == 0 && words[1] == 0 &&
            words[2] == 0 && words[3] == 0, "MDIO registers read 0 after reset");
      request(8'd2, 32'h000C, 16'd1, 32'hFFFF_FFE5, status, words);
      request(8'd1, 32'h000C, 16'd1, 32'd0, status, words);
      check(status == ST_OK && words.size() == 1 && words[0] == 32'h05, "PHY_ADDR set to 5");

      request(8'd2, 32'h000D, 16'd1, {2'b00, 2'b01, 7'd0, 5'd4, 16'h01E1}, status, words);
      check(status == ST_OK, "MDIO write command answered");
      polls = 0;
      do begin
        request(8'd1, 32'h000E, 16'd1, 32'd0, status, words);
        polls++;
      end while (status == ST_OK && words.size() == 1 && words[0][1:0] != 2'b10 && polls < 100);
      check(words.size() == 1 && words[0] == 32'h2 && u_phy.registers[4] == 16'h01E1,
            $sformatf("MDIO write of register 4 done after %0d polls, PHY holds %04h",
                      polls, u_phy.registers[4]));

      request(8'd2, 32'h000D, 16'd1, {2'b00, 2'b10, 7'd0, 5'd3, 16'h0}, status, words);
      request(8'd1, 32'h000E, 16'd1, 32'd0, status, words);
      check(words.size() == 1 && words[0] == 32'h1, "MDIO read busy, done cleared");
      request(8'd2, 32'h000D, 16'd1, {2'b00, 2'b01, 7'd0, 5'd3, 16'hDEAD}, status, words);
      polls = 0;
      do begin
        request(8'd1, 32'h000E, 16'd1, 32'd0, status, words);
        polls++;
      end while (status == ST_OK && words.size() == 1 && words[0][1:0] != 2'b10 && polls < 100);
      check(words.size() == 1 && words[0] == 32'hA && u_phy.registers[3] == 16'h0303,
            $sformatf("a command while busy is ignored and flagged: status %h", words[0]));
      request(8'd3, 32'h000D, 16'd3, 32'd0, status, words);
      check(status == ST_OK && words.size() == 3 && words[0] == 0 && words[2] == 32'h0303,
            "MDIO_CMD reads 0 and MDIO_DATA holds register 3");
      request(8'd2, 32'h000E, 16'd1, 32'h8, status, words);
      request(8'd1, 32'h000E, 16'd1, 32'd0, status, words);
      check(words.size() == 1 && words[0] == 32'h2, "IGNORED cleared by writing 1");

      request(8'd2, 32'h000C, 16'd1, 32'd6, status, words);
      request(8'd2, 32'h000D, 16'd1, {2'b00, 2'b10, 7'd0, 5'd3, 16'h0}, status, words);
      polls = 0;
      do begin
        request(8'd1, 32'h000E, 16'd1, 32'd0, status, words);
        polls++;
      end while (status == ST_OK && words.size() == 1 && words[0][1:0] != 2'b10 && polls < 100);
      request(8'd1, 32'h000F, 16'd1, 32'd0, status, words);
      check(words.size() == 1 && words[0] == 32'hFFFF && u_phy.foreign == 1,
            "a read at an empty PHY address returns 0xFFFF");
      request(8'd1, 32'h000E, 16'd1, 32'd0, status, words);
      check(words.size() == 1 && words[0] == 32'h6, "NO_PHY set after the read at an empty address");
      check(u_phy.errors == 0 && u_phy.frames == 3, $sformatf("PHY model: %0d frames, %0d errors",
                                                               u_phy.frames, u_phy.errors));
    end

    // QR REGISTERS THROUGH THE HANDSHAKE
    request(8'd1, 32'h2001, 16'd1, 32'd0, status, words);
    check(status == ST_OK && words.size() == 1 && words[0] == 32'd295, "sigma2 reset value");
    request(8'd2, 32'h2001, 16'd1, 32'h155, status, words);
    check(status == ST_OK, "write sigma2");
    request(8'd1, 32'h2001, 16'd1, 32'd0, status, words);
    check(status == ST_OK && words.size() == 1 && words[0] == 32'h155, "read sigma2 back");
    request(8'd1, 32'h1000, 16'd1, 32'd0, status, words);
    check(status == ST_OK && words.size() == 1 && words[0] == 32'h801A_A801, "schedule reset value");

    // ERRORS
    request(8'd7, 32'h0000, 16'd1, 32'd0, status, words);
    check(status == ST_BADOP, "unknown opcode");
    request(8'd3, 32'h0000, 16'd0, 32'd0, status, words);
    check(status == ST_BADCOUNT, "burst of zero words");
    request(8'd3, 32'h0000, 16'd257, 32'd0, status, words);
    check(status == ST_BADCOUNT, "burst of 257 words");
    request(8'd1, 32'h7000, 16'd1, 32'd0, status, words);
    check(status == ST_BADADDR, "read of an unmapped domain");
    request(8'd1, 32'h1FFF, 16'd1, 32'd0, status, words);
    check(status == ST_BADADDR, "read of an unmapped core register");
    request(8'd3, 32'h0001, 16'd3, 32'd0, status, words);
    check(status == ST_BADADDR && words.size() == 2, "burst that runs into an unmapped word");
    t0 = $time / SYS_PERIOD;
    request(8'd1, 32'h3000, 16'd1, 32'd0, status, words);
    check(status == ST_TIMEOUT, "read of a domain without a register block times out");
    send_frame(request_frame(16'h55, 8'd1, 32'h0, 16'd1, 32'd0), 1);
    wait_reply(f, 2000);
    check(f.size() == 0, "no reply to a frame with a bad FCS");
    request(8'd1, 32'h0011, 16'd1, 32'd0, status, words);
    check(status == ST_OK && words.size() == 1 && words[0] == 32'd1, "FCS error counted");

    // RECEIVE DOMAIN RESET
    // eth_rx_clk is reset in the middle of a frame and the next request starts on the
    // first eth_rx_clk cycle after the reset ends. Only the second one is answered.
    begin
      int replies_before;
      replies_before = replies.size();
      send_cut_frame(request_frame(16'h0AAA, 8'd1, 32'h0, 16'd1, 32'd0), 30);
      eth_hold = 1'b1;
      repeat (8) @(posedge eth_clk);
      #1 eth_hold = 1'b0;
      send_frame(request_frame(16'h0BBB, 8'd1, 32'h0001, 16'd1, 32'd0));
      wait_reply(f);
      check(f.size() >= 58 && {f[42], f[43]} == 16'h0BBB && f[45] == ST_OK
            && {f[54], f[55], f[56], f[57]} == 32'h0001_0000,
            "request in the first cycle after an eth_rx_clk reset is answered");
      wait_reply(f, 3000);
      check(f.size() == 0 && replies.size() == 0, "the frame cut by the reset gets no reply");
    end

    // ETH_RX_CLK RESET BY REGISTER
    // Bit 6 must clear itself, or no later request could reach the card. Bit 0 rides
    // along to show that the other bits still hold.
    begin
      request(8'd2, 32'h0007, 16'd1, 32'h41, status, words);
      check(status == ST_OK && !eth_rst && domain_rst_req == 7'h01,
            $sformatf("DOMAIN_RESET 0x41 answered after the eth_rx_clk pulse: status %0d, request %07b",
                      status, domain_rst_req));
      check(eth_pulses == 1 && eth_pulse_cycles == 64,
            $sformatf("eth_rx_clk reset request lasts 64 sys_clk cycles: %0d pulses, last %0d cycles",
                      eth_pulses, eth_pulse_cycles));
      request(8'd1, 32'h0007, 16'd1, 32'd0, status, words);
      check(status == ST_OK && words.size() == 1 && words[0] == 32'h01,
            $sformatf("request after the eth_rx_clk pulse answered, DOMAIN_RESET reads %h",
                      words.size() ? words[0] : 32'hX));
      request(8'd2, 32'h0007, 16'd1, 32'd0, status, words);
      check(status == ST_OK && domain_rst_req == 7'h00, "DOMAIN_RESET cleared");
    end

    // CAPTURE
    request(8'd2, 32'h1004, 16'd1, {8'd0, 8'd0, 4'd0, 4'd1, 3'd0, 5'd2, 4'd0}, status, words);
    check(status == ST_OK, "capture set to slot 2 symbol 1");
    request(8'd2, 32'h1005, 16'd1, 32'd1, status, words);
    check(status == ST_OK, "capture armed");
    fork
      begin
        stream_slot(2, 0, 6400 * 2 + 100);
      end
      begin
        // a burst read while the symbol is being written reports BUSY
        wait (cap_writing);
        request(8'd3, 32'h10000, 16'd16, 32'd0, status, words);
        check(status == ST_BUSY, $sformatf("capture read during writing returns BUSY (%0d)", status));
      end
    join
    request(8'd1, 32'h1006, 16'd1, 32'd0, status, words);
    check(status == ST_OK && words[0][2] && words[0][28:16] == 13'd6400,
          $sformatf("capture done with 6400 words (%h)", words[0]));
    mismatches = 0;
    t0 = $time / SYS_PERIOD;
    for (int b = 0; b < 75; b++) begin
      request(8'd3, 32'h10000 + 256 * b, 16'd256, 32'd0, status, words);
      if (status != ST_OK || words.size() != 256) mismatches++;
      else begin
        for (int i = 0; i < 256; i++) begin
          if (words[i] != {8'd0, sample_value(2, 19200 + 256 * b + i)}) mismatches++;
        end
      end
    end
    check(mismatches == 0, $sformatf("capture read back, %0d mismatches in 19,200 samples", mismatches));
    check(cap_reads >= 19200 && cap_latency_min == 6 && cap_latency_max == 6,
          $sformatf("capture reads acknowledged in 6 core_clk cycles (%0d reads, %0d to %0d cycles)",
                    cap_reads, cap_latency_min, cap_latency_max));
    $display("capture read-back: 75 bursts of 256 words in %0d sys_clk cycles", $time / SYS_PERIOD - t0);
    request(8'd1, 32'h14B00, 16'd1, 32'd0, status, words);
    check(status == ST_BADADDR, "capture read past the last sample");

    check(fcs_errors == 0, "every reply frame has a good FCS");
    $display("%0d passed, %0d failed", passed, failed);
    $fflush();
    exit(failed == 0 ? 0 : 1);
  end

  initial begin
    #200ms;
    $display("FAIL  bench time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fflush();
    exit(1);
  end

endmodule
