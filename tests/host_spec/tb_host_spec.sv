`timescale 1ps / 1fs

module tb_host_spec;

  import eth_frames::*;
  import register_map::*;

  `include "checks.svh"

  // CLOCKS
  // Card frequencies: core 92.16, qr 76.8, lane, rx and dn 122.88, ref 30.72 and
  // sys 125 MHz. lane, rx and dn are mesochronous with their own phases.
  localparam realtime SYS_PERIOD = 8000.0;
  localparam realtime REF_PERIOD = 32552.083;

  function automatic realtime domain_period(input int d);
    case (d)
      CORE:    return 10850.694;
      QR:      return 13020.833;
      default: return 8138.021;
    endcase
  endfunction

  logic               sys_clk = 1'b0, ref_clk = 1'b0;
  logic [DOMAINS-1:0] domain_clk = '0;
  bit   [DOMAINS-1:0] clock_stopped = '0, startup_stopped = '0;

  always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;
  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_clock
    initial begin
      #(1234.5 * (d + 1));
      forever begin
        #(domain_period(d) / 2);
        if (!clock_stopped[d] && !startup_stopped[d]) domain_clk[d] = ~domain_clk[d];
      end
    end
  end

  // RESETS
  // Each reset is asserted at once and released on the third rising edge of its
  // own clock, as the clock module does.
  logic               board_rst = 1'b1, sys_force = 1'b0, eth_force = 1'b0;
  logic [DOMAINS-1:0] domain_force = '0;
  logic               sys_rst, eth_rx_rst;
  logic [DOMAINS-1:0] domain_rst;
  logic [6:0]         domain_rst_req;
  logic               eth_rx_clk;

  bench_reset u_sys_reset (.clk(sys_clk), .arst(board_rst || sys_force), .rst(sys_rst));
  bench_reset u_eth_reset (.clk(eth_rx_clk), .arst(board_rst || domain_rst_req[6] || eth_force),
                           .rst(eth_rx_rst));

  for (genvar d = 0; d < DOMAINS; d++) begin : g_reset
    bench_reset u_reset (
        .clk (domain_clk[d]),
        .arst(board_rst || domain_rst_req[RESET_BIT[d]] || domain_force[d]),
        .rst (domain_rst[d])
    );

    // A reset request of lane_clk, rx_sclk or dn_sclk reruns the start-up sequence of
    // its gearboxes, which stops the clock for about 0.3 us.
    if (d >= LANE) begin : g_startup
      always @(posedge domain_rst_req[RESET_BIT[d]]) begin
        #100000;
        startup_stopped[d] = 1'b1;
        #300000;
        startup_stopped[d] = 1'b0;
      end
    end
  end

  // length of each eth_rx_clk reset request in sys_clk cycles
  int eth_request_pulses = 0, eth_request_cycles = 0, eth_request_run = 0;

  realtime eth_request_end = 0;

  always @(posedge sys_clk) begin
    if (domain_rst_req[6]) eth_request_run++;
    else if (eth_request_run != 0) begin
      eth_request_pulses++;
      eth_request_cycles = eth_request_run;
      eth_request_run    = 0;
      eth_request_end    = $realtime;
    end
  end

  // RGMII
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;
  logic [3:0] rx_nibble_rise, rx_nibble_fall, tx_nibble_rise, tx_nibble_fall;
  logic       rx_ctl_rise, rx_ctl_fall, tx_ctl_rise, tx_ctl_fall;

  assign eth_rx_clk = rgmii_rxc;

  rgmii_phy phy (
      .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
      .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

  rgmii_io u_io (
      .eth_rx_clk    (eth_rx_clk),
      .rgmii_rx_ctl  (rgmii_rx_ctl),
      .rgmii_rxd     (rgmii_rxd),
      .rx_nibble_rise(rx_nibble_rise),
      .rx_nibble_fall(rx_nibble_fall),
      .rx_ctl_rise   (rx_ctl_rise),
      .rx_ctl_fall   (rx_ctl_fall),
      .sys_clk       (sys_clk),
      .tx_rst        (sys_rst),
      .tx_nibble_rise(tx_nibble_rise),
      .tx_nibble_fall(tx_nibble_fall),
      .tx_ctl_rise   (tx_ctl_rise),
      .tx_ctl_fall   (tx_ctl_fall),
      .rgmii_txc     (rgmii_txc),
      .rgmii_tx_ctl  (rgmii_tx_ctl),
      .rgmii_txd     (rgmii_txd)
  );

  // FAULT MONITOR INPUTS
  // Toggles 6 and 7 stand for the TX edge clocks at twice lane_clk.
  logic [7:0] clock_toggle;
  logic [3:0] ref_count = '0;
  logic [2:0] eclk_count = '0;
  logic       pll_a_lock = 1'b1, pll_b_lock = 1'b1, trig_missing = 1'b0;
  logic       rx_lock = 1'b1, rx_far_lock = 1'b1, soft_mute = 1'b0;
  logic [2:0] soft_sources = 3'b000;
  logic       hard_mute, host_mute;

  logic [DOMAINS-1:0] domain_toggle;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_toggle
    logic [3:0] count = '0;
    always @(posedge domain_clk[d]) count <= count + 1'b1;
    assign domain_toggle[d] = count[3];
  end

  always @(posedge ref_clk) ref_count <= ref_count + 1'b1;
  always @(posedge domain_clk[LANE]) eclk_count <= eclk_count + 1'b1;

  assign clock_toggle = {eclk_count[2], eclk_count[2], domain_toggle[QR], domain_toggle[CORE],
                         domain_toggle[LANE], domain_toggle[DN], domain_toggle[RX], ref_count[3]};

  // HOST PORT
  logic [DOMAINS-1:0]      link_req, link_we, link_hold, link_ack, link_ready;
  logic [DOMAINS*17-1:0]   link_addr;
  logic [DOMAINS*32-1:0]   link_wdata, link_rdata;
  logic [DOMAINS*2-1:0]    link_status;
  logic                    mdc, mdio_out, mdio_oe;

  host_port u_host (
      .sys_clk       (sys_clk),
      .sys_rst       (sys_rst),
      .eth_rx_clk    (eth_rx_clk),
      .eth_rx_rst    (eth_rx_rst),
      .rx_nibble_rise(rx_nibble_rise),
      .rx_nibble_fall(rx_nibble_fall),
      .rx_ctl_rise   (rx_ctl_rise),
      .rx_ctl_fall   (rx_ctl_fall),
      .tx_nibble_rise(tx_nibble_rise),
      .tx_nibble_fall(tx_nibble_fall),
      .tx_ctl_rise   (tx_ctl_rise),
      .tx_ctl_fall   (tx_ctl_fall),
      .link_req      (link_req),
      .link_we       (link_we),
      .link_addr     (link_addr),
      .link_wdata    (link_wdata),
      .link_hold     (link_hold),
      .link_ack      (link_ack),
      .link_ready    (link_ready),
      .link_status   (link_status),
      .link_rdata    (link_rdata),
      .clock_toggle  (clock_toggle),
      .pll_a_lock    (pll_a_lock),
      .pll_b_lock    (pll_b_lock),
      .trig_missing  (trig_missing),
      .rx_lock       (rx_lock),
      .rx_far_lock   (rx_far_lock),
      .tx_watch_lost (1'b0),
      .soft_mute     (soft_mute),
      .soft_sources  (soft_sources),
      .hard_mute     (hard_mute),
      .host_mute     (host_mute),
      .domain_rst_req(domain_rst_req),
      .mdc           (mdc),
      .mdio_out      (mdio_out),
      .mdio_oe       (mdio_oe),
      .mdio_in       (1'b1)
  );

  // MDIO has only its pull-up here, so no PHY answers.
  int mdc_rises = 0;

  always @(posedge mdc) mdc_rises++;

  // STAND-IN REGISTER BLOCKS AND THEIR MONITORS
  typedef struct {
    int          domain;
    logic        we;
    logic [31:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [1:0]  status;
    realtime     at;
  } access_t;

  access_t     access_log[$];        // accesses that took effect, oldest first
  int          access_count [DOMAINS];
  int          take_count [DOMAINS];
  int          stall [DOMAINS];
  logic        capture_writing = 1'b0;
  logic [49:0] toggle_fields [DOMAINS];
  realtime     toggle_time [DOMAINS];
  int          hold_cycles [DOMAINS];
  bit          hold_in_reset [DOMAINS];
  realtime     reset_end [DOMAINS];
  bit          reset_end_valid [DOMAINS];
  realtime     ready_delay_max = 0;
  localparam int READY_LIMIT = 155;    // sys_clk cycles from a domain's reset end to a launch
  logic [DOMAINS-1:0] taken, done;

  initial
    for (int d = 0; d < DOMAINS; d++) begin
      access_count[d]    = 0;
      take_count[d]      = 0;
      stall[d]           = 0;
      hold_cycles[d]     = 0;
      reset_end_valid[d] = 1'b0;
      toggle_time[d]     = 0;
    end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    logic        done_we;
    logic [16:0] done_addr;
    logic [31:0] done_wdata, done_rdata;
    logic [1:0]  done_status;
    logic        last_req = 1'b0;

    domain_standin #(.DOMAIN(d)) u_standin (
        .clk            (domain_clk[d]),
        .rst            (domain_rst[d]),
        .link_req       (link_req[d]),
        .link_we        (link_we[d]),
        .link_addr      (link_addr[17*d +: 17]),
        .link_wdata     (link_wdata[32*d +: 32]),
        .link_hold      (link_hold[d]),
        .link_ack       (link_ack[d]),
        .link_ready     (link_ready[d]),
        .link_status    (link_status[2*d +: 2]),
        .link_rdata     (link_rdata[32*d +: 32]),
        .stall_cycles   (stall[d]),
        .capture_writing(capture_writing),
        .taken          (taken[d]),
        .done           (done[d]),
        .done_we        (done_we),
        .done_addr      (done_addr),
        .done_wdata     (done_wdata),
        .done_rdata     (done_rdata),
        .done_status    (done_status)
    );

    always @(posedge done[d]) begin
      access_t a;
      #1;
      a = '{d, done_we, {15'h0, done_addr}, done_wdata, done_rdata, done_status, $realtime};
      access_log.push_back(a);
      access_count[d]++;
    end

    // The bundled fields taken by the far end must be those of the last toggle.
    always @(posedge sys_clk) begin
      #1;
      if (link_req[d] != last_req) begin
        last_req         = link_req[d];
        toggle_fields[d] = {link_we[d], link_addr[17*d +: 17], link_wdata[32*d +: 32]};
        toggle_time[d]   = $realtime;
      end
    end

    always @(posedge taken[d]) begin
      #1;
      take_count[d]++;
      check("link.bundled", {u_standin.taken_we, u_standin.taken_addr, u_standin.taken_wdata}
                                == toggle_fields[d],
            $sformatf("%s took %013h, toggled with %013h", DOMAIN_NAME[d],
                      {u_standin.taken_we, u_standin.taken_addr, u_standin.taken_wdata},
                      toggle_fields[d]));
    end

    // Every hold that the host raises on its own lasts at least 16 cycles.
    always @(posedge sys_clk) begin
      if (link_hold[d]) begin
        if (hold_cycles[d] == 0) hold_in_reset[d] = sys_rst;
        hold_cycles[d]++;
      end else if (hold_cycles[d] > 0) begin
        if (!hold_in_reset[d] && !sys_rst)
          check("link.hold_length", hold_cycles[d] >= 16,
                $sformatf("%s hold of %0d cycles", DOMAIN_NAME[d], hold_cycles[d]));
        hold_cycles[d] = 0;
      end
    end

    // The far end is ready again within the launch limit of its reset.
    always @(negedge domain_rst[d]) begin
      reset_end[d]       = $realtime;
      reset_end_valid[d] = 1'b1;
    end

    always @(posedge link_ready[d]) begin
      if (reset_end_valid[d] && !sys_rst) begin
        realtime delay;
        delay = $realtime - reset_end[d];
        if (delay > ready_delay_max) ready_delay_max = delay;
        check("link.ready_after_reset", delay <= READY_LIMIT * SYS_PERIOD,
              $sformatf("%s ready %0.0f sys_clk cycles after its reset", DOMAIN_NAME[d],
                        delay / SYS_PERIOD));
      end
      reset_end_valid[d] = 1'b0;
    end
  end

  // CARD AND HOST ADDRESSES
  logic [47:0] card_mac = RESET_MAC;
  logic [31:0] card_ip  = RESET_IP;

  localparam int HOSTS = 4;
  logic [47:0] host_mac [HOSTS] = '{48'h0050_C2A1_0001, 48'h0250_C2A1_0B02, 48'h00E0_4C11_2233,
                                    48'h0A00_0000_00F4};
  logic [31:0] host_ip [HOSTS]  = '{32'hC0A8_0A01, 32'hC0A8_0A64, 32'h0A00_0001, 32'hC0A8_0AFE};
  logic [15:0] host_udp [HOSTS]  = '{16'd50000, 16'd1024, 16'd61234, 16'd50001};

  // SYS_CLK REGISTER MODEL
  logic [31:0] sys_model [int];

  task automatic reset_sys_model();
    sys_model.delete();
    sys_model[ID]           = 32'h4D49_4D4F;
    sys_model[VERSION]      = 32'h0001_0000;
    sys_model[SCRATCH]      = 32'h0;
    sys_model[MUTE_CTRL]    = 32'h0;
    sys_model[DOMAIN_RESET] = 32'h0;
    sys_model[MAC_HI]       = 32'h0000_024D;
    sys_model[MAC_LO]       = 32'h4952_0001;
    sys_model[IP_ADDR]      = 32'hC0A8_0A02;
    sys_model[UDP_PORT]     = 32'd50000;
    sys_model[CLK_WINDOW]   = 32'd2048;
    sys_model[MDIO_CTRL]    = 32'h0;
    sys_model[MDIO_CMD]     = 32'h0;
    sys_model[MDIO_STATUS]  = 32'h0;
    sys_model[MDIO_DATA]    = 32'h0;
    card_mac = RESET_MAC;
    card_ip  = RESET_IP;
  endtask

  function automatic void sys_write(input logic [31:0] address, input logic [31:0] data);
    case (address)
      SCRATCH:      sys_model[SCRATCH] = data;
      MUTE_CTRL:    sys_model[MUTE_CTRL] = data & 32'h3;
      DOMAIN_RESET: sys_model[DOMAIN_RESET] = data & 32'h3F;
      MAC_HI:       sys_model[MAC_HI] = data & 32'hFFFF;
      MAC_LO:       sys_model[MAC_LO] = data;
      IP_ADDR:      sys_model[IP_ADDR] = data;
      MDIO_CTRL:    sys_model[MDIO_CTRL] = data & 32'h1F;
      default: ;
    endcase
    card_mac = {sys_model[MAC_HI][15:0], sys_model[MAC_LO]};
    card_ip  = sys_model[IP_ADDR];
  endfunction

  // REQUESTS AND REPLIES
  typedef struct {
    logic [15:0] seq;
    logic [7:0]  opcode;
    logic [31:0] address;
    logic [15:0] count;
    logic [31:0] data;
    int          host;
    realtime     end_time;
  } request_t;

  class card_reply;
    reply_t      r;
    logic [31:0] words[$];
    realtime     start_time;
  endclass

  request_t    pending[$];
  card_reply   arp_replies[$];
  card_reply   udp_replies[$];
  logic [15:0] next_seq = 16'h0100;
  bit          allow_timeout [DOMAINS];
  bit          allow_abort [DOMAINS];
  int          missing_replies = 0;

  function automatic request_t make_request(input logic [7:0] opcode, input logic [31:0] address,
                                            input logic [15:0] count = 0, input logic [31:0] data = 0,
                                            input int host = 0);
    request_t q;
    q.seq      = next_seq;
    q.opcode   = opcode;
    q.address  = address;
    q.count    = count;
    q.data     = data;
    q.host     = host;
    q.end_time = 0;
    next_seq++;
    return q;
  endfunction

  function automatic udp_header_t request_header(input int host);
    udp_header_t h;
    h.dst_mac         = card_mac;
    h.src_mac         = host_mac[host];
    h.ethertype       = 16'h0800;
    h.src_ip          = host_ip[host];
    h.dst_ip          = card_ip;
    h.src_port        = host_udp[host];
    h.dst_port        = 16'd50000;
    h.protocol        = 8'd17;
    h.fragment        = 16'h0000;
    h.option_words    = 0;
    h.bad_ip_checksum = 1'b0;
    h.udp_checksum    = 16'h0000;
    return h;
  endfunction

  function automatic octets_t request_payload(input request_t q);
    return request(q.seq, q.opcode, q.address, q.count, q.data);
  endfunction

  // Sends a frame that must get no reply.
  task automatic send_frame(input octets_t frame, input int gap = 12, input int error_at = -1,
                            input int cut_at = -1);
    phy.send(frame, gap, error_at, cut_at);
  endtask

  task automatic send_request(inout request_t q, input int gap = 12);
    phy.send(udp_frame(request_header(q.host), request_payload(q)), gap);
    q.end_time = phy.last_end;
    pending.push_back(q);
  endtask

  // Takes the next frame from the card and checks its framing.
  task automatic next_frame(input int cycles, output card_reply c);
    string error;
    c = null;
    for (int i = 0; i < cycles && phy.received.size() == 0; i++) @(posedge sys_clk);
    if (phy.received.size() == 0) return;
    begin
      card_frame f = phy.received.pop_front();
      c = new();
      c.start_time = f.start_time;
      error = parse(f.bytes, c.r, c.words);
      check("eth.preamble", f.preamble_bytes == 7 && f.sfd_seen && !f.error_seen,
            $sformatf("%0d preamble bytes, SFD %0b, TX_ER %0b", f.preamble_bytes, f.sfd_seen,
                      f.error_seen));
      check("eth.frame", error == "", error);
      if (error != "") c = null;
    end
  endtask

  task automatic get_reply_body(input int cycles, input bit want_arp, output card_reply c);
    card_reply f;
    c = null;
    if (want_arp && arp_replies.size() != 0) begin
      c = arp_replies.pop_front();
      return;
    end
    if (!want_arp && udp_replies.size() != 0) begin
      c = udp_replies.pop_front();
      return;
    end
    for (int waited = 0; waited < cycles; waited += 16) begin
      next_frame(16, f);
      if (f == null) continue;
      if (f.r.is_arp == want_arp) begin
        c = f;
        return;
      end
      if (f.r.is_arp) arp_replies.push_back(f);
      else udp_replies.push_back(f);
    end
  endtask

  // Takes the oldest logged access if it matches.
  function automatic bit take_access(input int domain, input logic [31:0] address, input logic we,
                                     input logic [31:0] data, output access_t a);
    if (access_log.size() == 0) return 1'b0;
    a = access_log[0];
    if (a.domain != domain || a.address != address || a.we != we || (we && a.wdata != data))
      return 1'b0;
    void'(access_log.pop_front());
    return 1'b1;
  endfunction

  function automatic string access_text(input access_t a);
    return $sformatf("%s %s %05h data %08h", DOMAIN_NAME[a.domain], a.we ? "write" : "read",
                     a.address, a.we ? a.wdata : a.rdata);
  endfunction

  int status_seen [8];

  // Checks a reply against the request, the sys_clk model and the accesses that the
  // stand-in blocks saw. Words of a handshake domain take the value that the far end
  // answered. TIMEOUT and ABORTED are accepted only where the test allows them.
  function automatic void check_reply_body(input request_t q, input card_reply c);
    reply_t      r = c.r;
    logic [7:0]  want_status = OK;
    logic [31:0] want_words[$];
    bit          care[$];
    bit          stopped = 1'b0, busy = 1'b0, words_ok;
    int          n;
    logic        we = q.opcode == 8'd2;

    status_seen[r.status[2:0]]++;
    check("reply.destination",
          r.dst_mac == host_mac[q.host] && r.dst_ip == host_ip[q.host] && r.dst_port == host_udp[q.host],
          $sformatf("seq %04h to %012h %08h:%0d, host %0d", q.seq, r.dst_mac, r.dst_ip, r.dst_port, q.host));
    check("reply.echo",
          r.seq == q.seq && r.opcode == q.opcode && r.address == q.address && r.reserved == 0,
          $sformatf("seq %04h opcode %0d address %08h reserved %04h, sent %04h %0d %08h", r.seq,
                    r.opcode, r.address, r.reserved, q.seq, q.opcode, q.address));
    check("ip.header", r.ip_checksum_ok && r.ip_protocol == 8'd17 && r.ip_ttl != 0 &&
                       r.ip_fragment[13:0] == 0,
          $sformatf("checksum good %0b, protocol %0d, TTL %0d, fragment %04h", r.ip_checksum_ok,
                    r.ip_protocol, r.ip_ttl, r.ip_fragment));
    check("udp.checksum_zero", r.udp_checksum == 0, $sformatf("UDP checksum %04h", r.udp_checksum));

    if (!(q.opcode inside {8'd1, 8'd2, 8'd3})) begin
      check("req.bad_opcode", r.status == BAD_OPCODE && r.count == 0,
            $sformatf("opcode %0d: status %0d, COUNT %0d", q.opcode, r.status, r.count));
      n = 0;
    end else if (q.opcode == 8'd3 && (q.count == 0 || q.count > 256)) begin
      check("req.bad_count", r.status == BAD_COUNT && r.count == 0,
            $sformatf("COUNT %0d: status %0d, COUNT %0d", q.count, r.status, r.count));
      n = 0;
    end else begin
      n = q.opcode == 8'd3 ? q.count : 1;
    end
    for (int k = 0; k < n && !stopped; k++) begin
      logic [31:0] address = q.address + k;
      int          domain  = domain_of(address);
      access_t     a;

      if (domain == -1) begin
        if (!sys_exists(address)) begin
          want_status = BAD_ADDR;
          stopped     = 1'b1;
        end else if (we) begin
          sys_write(address, q.data);
        end else begin
          want_words.push_back(sys_model.exists(address) ? sys_model[address] : 32'h0);
          care.push_back(!sys_volatile(address));
        end
        continue;
      end
      if (domain == -2) begin
        want_status = BAD_ADDR;
        stopped     = 1'b1;
        continue;
      end

      // the far end may fail the word where the reply ends
      if (want_words.size() == r.count &&
          ((r.status == TIMEOUT && allow_timeout[domain]) || (r.status == ABORTED && allow_abort[domain]))) begin
        if (r.status == ABORTED) void'(take_access(domain, address, we, q.data, a));
        want_status = r.status;
        stopped     = 1'b1;
        continue;
      end

      if (!take_access(domain, address, we, q.data, a)) begin
        if (!far_register(address).exists || (we && is_capture(address))) begin
          want_status = BAD_ADDR;
        end else begin
          check("link.exactly_once", 1'b0,
                $sformatf("seq %04h word %0d: no %s access to %05h, next logged %s", q.seq, k,
                          DOMAIN_NAME[domain], address,
                          access_log.size() != 0 ? access_text(access_log[0]) : "none"));
          want_status = 8'hFF;
        end
        stopped = 1'b1;
        continue;
      end
      check("link.exactly_once", 1'b1, "");
      if (a.status == 2'd1) begin
        want_status = BAD_ADDR;
        stopped     = 1'b1;
      end else begin
        if (a.status == 2'd2) busy = 1'b1;
        if (!we) begin
          want_words.push_back(a.rdata);
          care.push_back(1'b1);
        end
      end
    end
    if (!stopped && busy) want_status = BUSY;

    if (n > 0) begin
      check("reply.status", r.status == want_status,
            $sformatf("seq %04h opcode %0d address %08h count %0d: status %0d, expected %0d", q.seq,
                      q.opcode, q.address, q.count, r.status, want_status));
      words_ok = c.words.size() == want_words.size();
      if (words_ok)
        foreach (want_words[i]) if (care[i] && c.words[i] != want_words[i]) words_ok = 1'b0;
      check("reply.data", words_ok,
            $sformatf("seq %04h address %08h: %0d words (first %08h), expected %0d (first %08h)",
                      q.seq, q.address, c.words.size(), c.words.size() ? c.words[0] : 0,
                      want_words.size(), want_words.size() ? want_words[0] : 0));
    end

    // the reply to an address change already comes from the new address
    check("reply.source", r.src_mac == card_mac && r.src_ip == card_ip && r.src_port == 16'd50000,
          $sformatf("from %012h %08h:%0d, card is %012h %08h", r.src_mac, r.src_ip, r.src_port,
                    card_mac, card_ip));

    if (pending.size() == 0) begin
      check("link.no_stray_access", access_log.size() == 0,
            $sformatf("%0d accesses left after seq %04h, first %s", access_log.size(), q.seq,
                      access_log.size() ? access_text(access_log[0]) : ""));
      access_log.delete();
    end
  endfunction

  // Waits for the reply to the oldest pending request and checks it.
  task automatic finish_request_body(output card_reply c, input int cycles);
    request_t q = pending.pop_front();
    get_reply_body(cycles, 1'b0, c);
    if (c == null) begin
      check("reply.arrived", 1'b0, $sformatf("no reply to seq %04h opcode %0d address %08h", q.seq,
                                             q.opcode, q.address));
      missing_replies++;
      if (missing_replies >= 12) begin
        $display("too many missing replies, stopping");
        finish_checks();
      end
      return;
    end
    check("reply.arrived", c.r.seq == q.seq,
          $sformatf("reply seq %04h, oldest request %04h", c.r.seq, q.seq));
    if (c.r.seq != q.seq) begin
      // resynchronize on the request that was answered
      while (pending.size() != 0 && pending[0].seq != c.r.seq) void'(pending.pop_front());
      if (pending.size() == 0) return;
      q = pending.pop_front();
    end
    check_reply_body(q, c);
  endtask

  // REPLY ENGINE
  // Replies are taken and checked in this one process, because Verilator inlines
  // every task at each of its call sites.
  localparam int FINISH = 0, GET = 1, CHECK = 2;

  int        engine_calls = 0, engine_done = 0;
  int        engine_op, engine_cycles;
  bit        engine_arp;
  request_t  engine_request;
  card_reply engine_reply;

  always begin
    wait (engine_calls != engine_done);
    case (engine_op)
      FINISH:  finish_request_body(engine_reply, engine_cycles);
      GET:     get_reply_body(engine_cycles, engine_arp, engine_reply);
      default: check_reply_body(engine_request, engine_reply);
    endcase
    engine_done++;
  end

  task automatic run_engine(input int op);
    engine_op = op;
    engine_calls++;
    wait (engine_done == engine_calls);
  endtask

  task automatic finish_request(output card_reply c, input int cycles = 12000);
    engine_cycles = cycles;
    run_engine(FINISH);
    c = engine_reply;
  endtask

  task automatic get_reply(input int cycles, input bit want_arp, output card_reply c);
    engine_cycles = cycles;
    engine_arp    = want_arp;
    run_engine(GET);
    c = engine_reply;
  endtask

  task automatic check_reply(input request_t q, input card_reply c);
    engine_request = q;
    engine_reply   = c;
    run_engine(CHECK);
  endtask

  task automatic transact(input logic [7:0] opcode, input logic [31:0] address,
                          input logic [15:0] count, input logic [31:0] data, output card_reply c,
                          input int host = 0);
    request_t q = make_request(opcode, address, count, data, host);
    send_request(q);
    finish_request(c);
  endtask

  task automatic read_register(input logic [31:0] address, output logic [31:0] value);
    card_reply c;
    transact(8'd1, address, 0, 0, c);
    value = (c != null && c.words.size() == 1) ? c.words[0] : 32'hDEAD_DEAD;
  endtask

  task automatic write_register(input logic [31:0] address, input logic [31:0] data);
    card_reply c;
    transact(8'd2, address, 0, data, c);
  endtask

  // Sends a frame that must be dropped, then a probe that must be the next reply.
  task automatic expect_dropped(input string name, input octets_t frame, input int error_at = -1,
                                input int cut_at = -1);
    card_reply c;
    request_t  probe = make_request(8'd1, ID, 0, 0, 1);
    send_frame(frame, 12, error_at, cut_at);
    send_request(probe);
    get_reply(12000, 1'b0, c);
    void'(pending.pop_front());
    check(name, c != null && c.r.seq == probe.seq,
          c == null ? "no reply to the probe" : $sformatf("reply seq %04h before the probe %04h",
                                                         c.r.seq, probe.seq));
    if (c != null && c.r.seq == probe.seq) check_reply(probe, c);
  endtask

  task automatic expect_answered(input string name, input octets_t frame, input request_t q);
    card_reply c;
    phy.send(frame);
    q.end_time = phy.last_end;
    pending.push_back(q);
    get_reply(12000, 1'b0, c);
    void'(pending.pop_front());
    check(name, c != null && c.r.seq == q.seq, c == null ? "no reply" : "another reply");
    if (c != null && c.r.seq == q.seq) check_reply(q, c);
  endtask

  task automatic wait_sys(input int cycles);
    repeat (cycles) @(posedge sys_clk);
  endtask

  task automatic expect_no_access(input string name, input string what);
    check(name, access_log.size() == 0,
          $sformatf("%s: %0d accesses, first %s", what, access_log.size(),
                    access_log.size() ? access_text(access_log[0]) : ""));
    access_log.delete();
  endtask

  // A write that the far end can log: RW where the domain has one, else read-only.
  function automatic logic [31:0] probe_address(input int d);
    case (d)
      CORE:    return 32'h1004;
      QR:      return 32'h2001;
      LANE:    return 32'h3000;
      RX:      return 32'h4002;
      default: return 32'h5003;
    endcase
  endfunction

  logic [31:0] unique_data = 32'h1357_0000;

  function automatic logic [31:0] next_data();
    unique_data += 32'h0001_0003;
    return unique_data;
  endfunction

  // START-UP AND SYS_CLK REGISTERS
  task automatic test_startup();
    card_reply   c;
    logic [31:0] value;

    for (int d = 0; d < DOMAINS; d++) begin
      transact(8'd1, probe_address(d), 0, 0, c);
      check("start.links_up", c != null && c.r.status == OK,
            $sformatf("%s after start-up: %s", DOMAIN_NAME[d],
                      c == null ? "no reply" : $sformatf("status %0d", c.r.status)));
    end

    foreach (sys_model[address]) begin
      read_register(address, value);
      check("sys.reset_values", value == sys_model[address],
            $sformatf("%04h reads %08h, reset value %08h", address, value, sys_model[address]));
    end

    // every other register written with its complement, read and restored
    foreach (sys_model[address]) begin
      logic [31:0] value_before = sys_model[address];
      if (address inside {MAC_HI, MAC_LO, IP_ADDR, DOMAIN_RESET}) continue;
      write_register(address, ~value_before);
      read_register(address, value);
      write_register(address, value_before);
    end

    // unused bits, without moving the card's address
    write_register(MAC_HI, 32'hABCD_024D);
    read_register(MAC_HI, value);
    check("sys.masks", value == 32'h0000_024D, $sformatf("MAC_HI reads %08h", value));
    write_register(DOMAIN_RESET, 32'hFFFF_FF80);
    read_register(DOMAIN_RESET, value);
    check("sys.masks", value == 0 && domain_rst_req == 0,
          $sformatf("DOMAIN_RESET reads %08h, request %07b", value, domain_rst_req));

    foreach (host_mac[h]) begin
      transact(8'd1, SCRATCH, 0, 0, c, h);
      check("reply.every_host", c != null, $sformatf("host %0d", h));
    end
  endtask

  // PHY MANAGEMENT
  // A read at PHY address 7 with no PHY on the wire runs one whole frame and reads all ones.
  task automatic test_mdio();
    logic [31:0] value;
    int          rises_before = mdc_rises, polls = 0;

    write_register(MDIO_CTRL, 32'h0000_0007);
    write_register(MDIO_CMD, 32'h2002_0000);
    read_register(MDIO_STATUS, value);
    check("mdio.ignored", value == 32'h1,
          $sformatf("MDIO_STATUS %08h right after a read command", value));
    write_register(MDIO_CMD, 32'h1003_1234);
    do begin
      read_register(MDIO_STATUS, value);
      polls++;
    end while (value[0] && polls < 200);
    check("mdio.ignored", value == 32'hE,
          $sformatf("MDIO_STATUS %08h after a command while busy", value));
    write_register(MDIO_STATUS, 32'h0000_0008);
    read_register(MDIO_STATUS, value);
    check("mdio.ignored", value == 32'h6,
          $sformatf("MDIO_STATUS %08h after clearing IGNORED", value));

    read_register(MDIO_DATA, value);
    check("mdio.read_empty",
          value == 32'hFFFF && mdc_rises - rises_before == 64 && !mdc && !mdio_oe,
          $sformatf("MDIO_DATA %08h after %0d MDC rising edges", value, mdc_rises - rises_before));
    write_register(MDIO_CMD, 32'h3000_0000);
    read_register(MDIO_STATUS, value);
    check("mdio.read_empty", value == 32'h6 && mdc_rises - rises_before == 64,
          $sformatf("MDIO_STATUS %08h after OP 3", value));
    write_register(MDIO_CTRL, 32'h0);
  endtask

  // FAULT REGISTERS
  task automatic test_faults();
    logic [31:0] value;
    real         nominal [8] = '{62.9, 251.7, 251.7, 251.7, 188.7, 157.3, 503.3, 503.3};

    while ($realtime < 45.0e6) wait_sys(64);
    read_register(FAULT_LIVE, value);
    check("fault.live_clear", value[19:0] == 0, $sformatf("FAULT_LIVE %08h with every source good", value));
    write_register(FAULT_STICKY, 32'hFFFF_FFFF);
    read_register(FAULT_STICKY, value);
    check("fault.sticky_clear", value[19:0] == 0, $sformatf("FAULT_STICKY %08h after its clear", value));
    check("fault.hard_mute", !hard_mute, "hard_mute high with every source good");

    for (int i = 0; i < 8; i++) begin
      read_register(CLK_COUNT + i, value);
      check("fault.clock_counts", value[31:10] == 0 && $itor(value) > nominal[i] - 2.0 &&
                                  $itor(value) < nominal[i] + 2.0,
            $sformatf("CLK_COUNT%0d %0d, nominal %0.1f", i, value, nominal[i]));
    end

    write_register(MUTE_CTRL, 32'h1);
    wait_sys(8);
    read_register(FAULT_LIVE, value);
    check("fault.force_hard", value[13] && value[14] && hard_mute,
          $sformatf("FAULT_LIVE %08h, hard_mute %0b with FORCE_HARD", value, hard_mute));
    write_register(FAULT_STICKY, 32'h0000_2000);
    read_register(FAULT_STICKY, value);
    check("fault.sticky_active_source", value[13],
          $sformatf("FAULT_STICKY %08h after clearing bit 13 with FORCE_HARD still set", value));
    write_register(MUTE_CTRL, 32'h2);
    wait_sys(8);
    check("fault.host_mute", host_mute, "host_mute low with HOST_MUTE set");
    read_register(FAULT_LIVE, value);
    check("fault.force_hard", !value[13] && !value[14] && !hard_mute,
          $sformatf("FAULT_LIVE %08h, hard_mute %0b after FORCE_HARD cleared", value, hard_mute));
    read_register(FAULT_STICKY, value);
    check("fault.sticky_set", value[13] && value[12:0] == 0, $sformatf("FAULT_STICKY %08h", value));
    write_register(FAULT_STICKY, 32'h0000_2000);
    read_register(FAULT_STICKY, value);
    check("fault.sticky_clear", value[19:0] == 0, $sformatf("FAULT_STICKY %08h after W1C", value));
    write_register(MUTE_CTRL, 32'h0);
    wait_sys(8);
    check("fault.host_mute", !host_mute, "host_mute high after HOST_MUTE cleared");

    soft_mute    = 1'b1;
    soft_sources = 3'b101;
    wait_sys(8);
    read_register(FAULT_LIVE, value);
    check("fault.soft_sources", value[16] && value[19:17] == 3'b101 && !value[14],
          $sformatf("FAULT_LIVE %08h with soft mute from sources 17 and 19", value));
    soft_mute    = 1'b0;
    soft_sources = 3'b000;
    wait_sys(8);
    read_register(FAULT_STICKY, value);
    check("fault.soft_sources", value[19:17] == 3'b101, $sformatf("FAULT_STICKY %08h", value));
    write_register(FAULT_STICKY, 32'hFFFF_FFFF);
    read_register(FAULT_STICKY, value);
    check("fault.sticky_clear", value[19:0] == 0, $sformatf("FAULT_STICKY %08h after W1C", value));
  endtask

  // RECEIVE FILTERS
  task automatic test_filters();
    udp_header_t h;
    request_t    q;
    octets_t     frame;
    logic [31:0] frames_before, errors_before, requests_before, value;

    // bad FCS and cut short, both counted, then RX_ER and a runt
    read_register(RX_FCS_ERRORS, errors_before);
    q = make_request(8'd1, SCRATCH);
    frame = udp_frame(request_header(0), request_payload(q));
    frame[63] ^= 8'h40;
    expect_dropped("rx.bad_fcs", frame);
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.cut_short", udp_frame(request_header(0), request_payload(q)), -1, 50);
    read_register(RX_FCS_ERRORS, value);
    check("rx.fcs_error_count", value - errors_before == 2,
          $sformatf("RX_FCS_ERRORS rose by %0d for 2 bad frames", value - errors_before));
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.rx_error", udp_frame(request_header(0), request_payload(q)), 40);
    expect_dropped("rx.runt", arp_frame(BROADCAST, host_mac[0], 16'd1, host_ip[0], card_ip, 1'b0));
    read_register(RX_FCS_ERRORS, errors_before);
    $display("RX_FCS_ERRORS rose by %0d for a frame with RX_ER and a 46-byte frame",
             errors_before - value);
    read_register(RX_FRAMES, frames_before);

    // header fields that must drop the frame
    h = request_header(0);
    h.dst_mac = 48'h024D_4952_0002;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.wrong_mac", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.dst_mac = BROADCAST;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.broadcast_ipv4", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.dst_ip = card_ip ^ 32'h0000_0100;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.wrong_ip", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.dst_port = 16'd50001;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.wrong_port", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.option_words = 1;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.ip_options", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.fragment = 16'h2000;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.fragment", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.fragment = 16'h0010;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.fragment", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.protocol = 8'd6;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.protocol", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.bad_ip_checksum = 1'b1;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.ip_checksum", udp_frame(h, request_payload(q)));

    h = request_header(0);
    h.ethertype = 16'h86DD;
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.ethertype", udp_frame(h, request_payload(q)));

    // a 15-byte datagram, whose frame padding must not count as data
    begin
      octets_t payload;
      q = make_request(8'd1, SCRATCH);
      payload = request_payload(q);
      void'(payload.pop_back());
      expect_dropped("rx.short_datagram", udp_frame(request_header(0), payload));
    end

    // frames that must be answered
    q = make_request(8'd1, VERSION, 0, 0, 2);
    h = request_header(2);
    h.fragment = 16'h4000;
    expect_answered("rx.dont_fragment", udp_frame(h, request_payload(q)), q);

    q = make_request(8'd1, VERSION, 0, 0, 3);
    h = request_header(3);
    h.udp_checksum = 16'hBEEF;
    expect_answered("rx.udp_checksum_ignored", udp_frame(h, request_payload(q)), q);

    begin
      octets_t payload;
      q = make_request(8'd1, SCRATCH, 0, 0, 1);
      payload = request(q.seq, q.opcode, q.address, q.count, q.data, 8'hA5);
      expect_answered("rx.reserved_ignored", udp_frame(request_header(1), payload), q);

      q = make_request(8'd2, SCRATCH, 0, 32'h600D_F00D, 2);
      payload = request_payload(q);
      repeat (4) payload.push_back(8'hEE);
      expect_answered("rx.trailing_bytes", udp_frame(request_header(2), payload), q);

      q = make_request(8'd1, SCRATCH, 0, 0, 0);
      payload = request_payload(q);
      repeat (1400) payload.push_back(8'h3C);
      expect_answered("rx.long_frame", udp_frame(request_header(0), payload), q);
    end

    // two requests at the minimum gap, both answered in order
    begin
      card_reply c;
      request_t  first = make_request(8'd1, ID, 0, 0, 1);
      request_t  second = make_request(8'd1, probe_address(QR), 0, 0, 2);
      send_request(first);
      send_request(second);
      finish_request(c);
      check("rx.back_to_back", c != null && c.r.seq == first.seq, "first of two");
      finish_request(c);
      check("rx.back_to_back", c != null && c.r.seq == second.seq, "second of two");
    end

    // 29 frames went by since the last read, and this read's own frame makes 30
    read_register(RX_FRAMES, value);
    check("rx.frame_count", value - frames_before == 30,
          $sformatf("RX_FRAMES rose by %0d for 30 good frames", value - frames_before));
    read_register(REQUESTS, requests_before);
    for (int i = 0; i < 3; i++) read_register(ID, value);
    read_register(REQUESTS, value);
    check("rx.request_count", value - requests_before == 4,
          $sformatf("REQUESTS rose by %0d over 4 requests", value - requests_before));

    // IPv4 version 6 with header length 5 and a good checksum
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.ip_version", with_ip_version(udp_frame(request_header(0), request_payload(q)), 4'd6));

    // RX_ER in a frame is an FCS error, RX_ER without RX_DV (false carrier) is no frame
    read_register(RX_FCS_ERRORS, errors_before);
    read_register(RX_FRAMES, frames_before);
    q = make_request(8'd1, SCRATCH);
    expect_dropped("rx.rx_error", udp_frame(request_header(0), request_payload(q)), 20);
    repeat (8) phy.line_queue.push_back({2'b01, 8'h0E});
    repeat (12) phy.line_queue.push_back(10'h000);
    q = make_request(8'd1, VERSION, 0, 0, 2);
    expect_answered("rx.false_carrier", udp_frame(request_header(2), request_payload(q)), q);
    read_register(RX_FCS_ERRORS, value);
    check("rx.rx_error_count", value - errors_before == 1,
          $sformatf("RX_FCS_ERRORS rose by %0d for one frame with RX_ER and one false carrier",
                    value - errors_before));
    read_register(RX_FRAMES, value);
    check("rx.false_carrier_count", value - frames_before == 4,
          $sformatf("RX_FRAMES rose by %0d for 4 good frames and one false carrier", value - frames_before));
  endtask

  function automatic octets_t with_ip_version(input octets_t frame, input logic [3:0] version);
    logic [15:0] checksum;
    repeat (4) void'(frame.pop_back());
    frame[14] = {version, frame[14][3:0]};
    frame[24] = 8'h00;
    frame[25] = 8'h00;
    checksum  = ~ones_sum(frame, 14, 20);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    append_fcs(frame);
    return frame;
  endfunction

  // ARP
  task automatic check_arp_reply(input string name, input card_reply c, input int host);
    reply_t r;
    if (c == null) begin
      check(name, 1'b0, "no ARP reply");
      return;
    end
    r = c.r;
    check(name, r.dst_mac == host_mac[host] && r.src_mac == card_mac && r.arp_htype == 1 &&
                r.arp_ptype == 16'h0800 && r.arp_hlen == 6 && r.arp_plen == 4 &&
                r.arp_operation == 2 && r.arp_sender_mac == card_mac && r.arp_sender_ip == card_ip &&
                r.arp_target_mac == host_mac[host] && r.arp_target_ip == host_ip[host],
          $sformatf("to %012h from %012h, operation %0d, sender %012h %08h, target %012h %08h",
                    r.dst_mac, r.src_mac, r.arp_operation, r.arp_sender_mac, r.arp_sender_ip,
                    r.arp_target_mac, r.arp_target_ip));
  endtask

  task automatic test_arp();
    card_reply   c;
    logic [31:0] replies_before, value;

    read_register(ARP_REPLIES, replies_before);
    phy.send(arp_frame(BROADCAST, host_mac[1], 16'd1, host_ip[1], card_ip));
    get_reply(4000, 1'b1, c);
    check_arp_reply("arp.broadcast", c, 1);
    phy.send(arp_frame(card_mac, host_mac[2], 16'd1, host_ip[2], card_ip));
    get_reply(4000, 1'b1, c);
    check_arp_reply("arp.unicast", c, 2);

    phy.send(arp_frame(BROADCAST, host_mac[1], 16'd1, host_ip[1], card_ip ^ 32'h1));
    phy.send(arp_frame(BROADCAST, host_mac[1], 16'd2, host_ip[1], card_ip));
    phy.send(arp_frame(48'h024D_4952_0009, host_mac[1], 16'd1, host_ip[1], card_ip));
    read_register(ARP_REPLIES, value);
    get_reply(200, 1'b1, c);
    check("arp.ignored", c == null, "ARP reply to another IP, a reply or another MAC");
    check("arp.count", value - replies_before == 2,
          $sformatf("ARP_REPLIES rose by %0d for 2 replies", value - replies_before));

    // Three ARP requests meet the 1,078-byte reply of a capture burst. One waits and
    // may be joined by one in progress, and the rest are dropped.
    begin
      request_t q = make_request(8'd3, CAPTURE_BASE, 256, 0, 0);
      int       answered = 0;
      read_register(ARP_REPLIES, replies_before);
      send_request(q);
      for (int i = 0; i < 20000 && phy.current == null; i++) @(posedge sys_clk);
      for (int i = 0; i < 3; i++) phy.send(arp_frame(BROADCAST, host_mac[i], 16'd1, host_ip[i], card_ip));
      finish_request(c);
      for (int i = 0; i < 3; i++) begin
        get_reply(1000, 1'b1, c);
        if (c != null) answered++;
      end
      read_register(ARP_REPLIES, value);
      $display("%0d of 3 ARP requests answered during a long reply", answered);
      check("arp.one_deep", answered inside {[1 : 2]} && value - replies_before == answered,
            $sformatf("%0d of 3 ARP requests answered during a long reply, ARP_REPLIES rose by %0d",
                      answered, value - replies_before));
    end
  endtask

  // REQUEST FORMAT
  task automatic test_requests();
    card_reply   c;
    logic [31:0] bad_addresses [$] = '{32'h3, 32'h18, 32'h17, 32'h1F, 32'h29, 32'hFFF, 32'h1002,
                                       32'h1FFF, 32'h2003, 32'h3001, 32'h401E, 32'h5012, 32'h6000,
                                       32'hF000, 32'h14B00, 32'h1FFFF, 32'h20000, 32'h21000,
                                       32'h80001000, 32'hFFFF_FFFF, 32'h0001_8000};
    logic [7:0]  bad_opcodes [5] = '{8'd0, 8'd4, 8'd5, 8'h80, 8'hFF};
    logic [15:0] bad_counts [3] = '{16'd0, 16'd257, 16'hFFFF};

    foreach (bad_addresses[i]) begin
      transact(8'd1, bad_addresses[i], 0, 0, c);
      check("req.bad_addr", c != null && c.r.status == BAD_ADDR,
            $sformatf("read of %08h", bad_addresses[i]));
    end
    transact(8'd2, 32'h0001_8000, 0, next_data(), c);
    transact(8'd2, CAPTURE_BASE + 5, 0, next_data(), c);
    check("req.capture_write", c != null && c.r.status == BAD_ADDR, "write to the capture memory");
    transact(8'd2, 32'h4000, 0, next_data(), c);
    check("req.write_read_only", c != null && c.r.status == OK, "write to RX_STATUS");

    foreach (bad_opcodes[i]) transact(bad_opcodes[i], SCRATCH, 1, 0, c);
    foreach (bad_counts[i]) transact(8'd3, ID, bad_counts[i], 0, c);
    transact(8'd1, VERSION, 16'd300, 0, c);
    check("req.read_ignores_count", c != null && c.r.count == 1, "read with COUNT 300");
    transact(8'd2, SCRATCH, 16'd7, next_data(), c);
    check("req.write_count_zero", c != null && c.r.count == 0, "write with COUNT 7");

    // bursts that stop at the first missing register
    transact(8'd3, ID, 8, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 3, "ID + 8");
    transact(8'd3, RX_FRAMES, 8, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 7, "RX_FRAMES + 8");
    transact(8'd3, 32'h2004, 4, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 3, "SET_COUNT + 4");
    transact(8'd3, 32'h4010, 16, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 14, "RX_LANE0 + 16");
    transact(8'd3, 32'h1018, 8, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 4, "EST_PILOTS + 8");
    transact(8'd3, 32'h1020, 8, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 5, "DET_OVERRUNS + 8");
    transact(8'd3, 32'h1028, 8, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 5, "TX_FIFO_DROPS + 8");
    transact(8'd3, 32'h4000, 8, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 6, "RX_STATUS + 8");
    transact(8'd3, CAPTURE_BASE + CAPTURE_WORDS - 2, 4, 0, c);
    check("req.burst_stop", c != null && c.r.status == BAD_ADDR && c.r.count == 2, "end of capture");

    // whole bursts in every domain
    transact(8'd3, CLK_COUNT, 9, 0, c);
    transact(8'd3, 32'h1009, 12, 0, c);
    transact(8'd3, 32'h2000, 3, 0, c);
    transact(8'd3, 32'h3008, 4, 0, c);
    transact(8'd3, 32'h4000, 6, 0, c);
    transact(8'd3, 32'h5000, 7, 0, c);
    transact(8'd3, 32'h5010, 2, 0, c);
    transact(8'd3, CAPTURE_BASE, 256, 0, c);
    check("req.capture_burst", c != null && c.r.status == OK && c.r.count == 256, "first 256 words");
    transact(8'd3, CAPTURE_BASE + CAPTURE_WORDS - 256, 256, 0, c);
    check("req.capture_burst", c != null && c.r.status == OK && c.r.count == 256, "last 256 words");

    capture_writing = 1'b1;
    transact(8'd3, CAPTURE_BASE + 1000, 16, 0, c);
    check("req.capture_busy", c != null && c.r.status == BUSY && c.r.count == 16,
          "burst read during a capture");
    transact(8'd1, CAPTURE_BASE + 77, 0, 0, c);
    check("req.capture_single_busy", c != null && c.r.status == BUSY && c.r.count == 1,
          c == null ? "no reply" : $sformatf("single read during a capture: status %0d, %0d words",
                                             c.r.status, c.r.count));
    capture_writing = 1'b0;

    // far registers at their reset values, then written and read back
    for (int d = 0; d < DOMAINS; d++)
      for (int i = 0; i < 64; i++) begin
        logic [31:0]   address = 32'h1000 * (d + 1) + i;
        far_register_t f = far_register(address);
        logic [31:0]   value, data;
        if (!f.writable || address == 32'h1000) continue;
        read_register(address, value);
        check("far.reset_values", value == (f.reset & f.mask),
              $sformatf("%05h reads %08h, reset value %08h", address, value, f.reset));
        data = next_data();
        write_register(address, data);
        read_register(address, value);
        check("far.write_read", value == (data & f.mask),
              $sformatf("%05h reads %08h after writing %08h", address, value, data));
      end
  endtask

  // QUEUE OF ONE
  task automatic test_queue();
    card_reply   c;
    request_t    first, second, third;
    logic [31:0] dropped_before, value;

    read_register(REQ_DROPPED, dropped_before);
    clock_stopped[QR]  = 1'b1;
    allow_timeout[QR] = 1'b1;
    first  = make_request(8'd1, 32'h2001, 0, 0, 0);
    second = make_request(8'd1, ID, 0, 0, 1);
    third  = make_request(8'd1, VERSION, 0, 0, 2);
    send_request(first);
    send_request(second);
    send_request(third);

    // the ARP request has its own wait
    phy.send(arp_frame(BROADCAST, host_mac[3], 16'd1, host_ip[3], card_ip));
    get_reply(6000, 1'b1, c);
    check_arp_reply("arp.during_request", c, 3);

    finish_request(c);
    check("queue.timeout_first", c != null && c.r.seq == first.seq && c.r.status == TIMEOUT,
          "first of three");
    finish_request(c);
    check("queue.second_answered", c != null && c.r.seq == second.seq && c.r.status == OK,
          "second of three");
    void'(pending.pop_front());
    get_reply(2000, 1'b0, c);
    check("queue.third_dropped", c == null, "reply to the third of three");
    clock_stopped[QR]  = 1'b0;
    wait_sys(400);
    allow_timeout[QR] = 1'b0;
    expect_no_access("timeout.no_effect", "after the qr_clk clock came back");
    read_register(REQ_DROPPED, value);
    check("queue.dropped_count", value - dropped_before == 1,
          $sformatf("REQ_DROPPED rose by %0d", value - dropped_before));

    // Two requests arrive while a 1,078-byte reply is sent. The first waits and the second
    // is dropped, because the request being answered still executes.
    begin
      request_t long_burst = make_request(8'd3, CAPTURE_BASE, 256, 0, 0);
      bit       in_reply;
      read_register(REQ_DROPPED, dropped_before);
      first  = make_request(8'd1, ID, 0, 0, 1);
      second = make_request(8'd1, VERSION, 0, 0, 2);
      send_request(long_burst);
      for (int i = 0; i < 20000 && phy.current == null; i++) @(posedge sys_clk);
      send_request(first);
      send_frame(udp_frame(request_header(2), request_payload(second)));
      in_reply = phy.current != null;
      finish_request(c);
      check("queue.during_reply", in_reply && c != null && c.r.seq == long_burst.seq,
            $sformatf("reply still being sent after both requests: %0b", in_reply));
      finish_request(c);
      check("queue.during_reply", c != null && c.r.seq == first.seq && c.r.status == OK,
            c == null ? "no reply to the first request" : $sformatf("reply seq %04h status %0d, first %04h",
                                                                  c.r.seq, c.r.status, first.seq));
      get_reply(2000, 1'b0, c);
      check("queue.during_reply", c == null, "reply to the second request");
      read_register(REQ_DROPPED, value);
      check("queue.during_reply_count", value - dropped_before == 1,
            $sformatf("REQ_DROPPED rose by %0d", value - dropped_before));
    end
  endtask

  // TIMEOUT
  realtime timeout_latency_min = 1.0e9, timeout_latency_max = 0;

  task automatic timed_access(input int d, input string name, output card_reply c);
    request_t q = make_request(8'd2, probe_address(d), 0, next_data(), 1);
    send_request(q);
    finish_request(c);
    check(name, c != null && c.r.status == TIMEOUT,
          $sformatf("%s: %s", DOMAIN_NAME[d], c == null ? "no reply" : $sformatf("status %0d", c.r.status)));
    if (c != null) begin
      realtime latency = (c.start_time - q.end_time) / SYS_PERIOD;
      if (latency < timeout_latency_min) timeout_latency_min = latency;
      if (latency > timeout_latency_max) timeout_latency_max = latency;
      check("timeout.latency", latency >= 4096 && latency <= 4096 + 600,
            $sformatf("%s: reply %0.0f sys_clk cycles after the request", DOMAIN_NAME[d], latency));
    end
  endtask

  task automatic test_timeouts();
    card_reply   c;
    logic [31:0] timeouts_before, value;

    read_register(TIMEOUTS, timeouts_before);
    for (int d = 0; d < DOMAINS; d++) begin
      // clock stopped, then back
      allow_timeout[d] = 1'b1;
      clock_stopped[d] = 1'b1;
      timed_access(d, "timeout.stopped_clock", c);
      clock_stopped[d] = 1'b0;
      wait_sys(400);
      expect_no_access("timeout.no_effect", $sformatf("%s clock back", DOMAIN_NAME[d]));
      allow_timeout[d] = 1'b0;
      transact(8'd1, probe_address(d), 0, 0, c);
      check("timeout.recovery", c != null && c.r.status == OK, DOMAIN_NAME[d]);

      // held in reset by request
      write_register(DOMAIN_RESET, 32'h1 << RESET_BIT[d]);
      check("reset.request_bit", domain_rst_req == 7'(1 << RESET_BIT[d]),
            $sformatf("domain_rst_req %07b for %s", domain_rst_req, DOMAIN_NAME[d]));
      wait_sys(100);
      allow_timeout[d] = 1'b1;
      timed_access(d, "timeout.held_in_reset", c);
      allow_timeout[d] = 1'b0;

      // the access right behind the release waits for the link
      begin
        request_t release_write = make_request(8'd2, DOMAIN_RESET, 0, 0, 0);
        request_t access = make_request(8'd1, probe_address(d), 0, 0, 2);
        send_request(release_write);
        send_request(access);
        finish_request(c);
        finish_request(c);
        check("reset.request_then_access", c != null && c.r.status == OK,
              $sformatf("%s: %s", DOMAIN_NAME[d], c == null ? "no reply" : $sformatf("status %0d", c.r.status)));
      end
      wait_sys(200);
      expect_no_access("timeout.no_effect", $sformatf("%s out of reset", DOMAIN_NAME[d]));
      if (far_register(probe_address(d)).writable) begin
        read_register(probe_address(d), value);
        check("reset.values", value == far_register(probe_address(d)).reset,
              $sformatf("%s %05h reads %08h after its reset", DOMAIN_NAME[d], probe_address(d), value));
      end
    end
    // a reset of 2,000 cycles, during which an access waits and then completes
    for (int d = 0; d < DOMAINS; d++) begin
      request_t q = make_request(8'd2, probe_address(d), 0, next_data(), 0);
      domain_force[d] = 1'b1;
      arm(d, WATCH_TIME, 0, 2000 * SYS_PERIOD, DO_RELEASE);
      send_request(q);
      finish_request(c);
      check("reset.access_waits", c != null && c.r.status == OK &&
                                  c.start_time - q.end_time > 1500 * SYS_PERIOD,
            $sformatf("%s: %s", DOMAIN_NAME[d], c == null ? "no reply" :
                      $sformatf("status %0d after %0.0f cycles", c.r.status,
                                (c.start_time - q.end_time) / SYS_PERIOD)));
    end

    read_register(TIMEOUTS, value);
    check("timeout.count", value - timeouts_before == 10,
          $sformatf("TIMEOUTS rose by %0d for 10", value - timeouts_before));

    // burst of the capture memory whose clock stops after 20 words
    allow_timeout[CORE] = 1'b1;
    begin
      request_t q = make_request(8'd3, CAPTURE_BASE + 3000, 64, 0, 0);
      int       start = access_count[CORE];
      arm(CORE, WATCH_ACCESSES, start + 20, 0, DO_STOP_CLOCK);
      send_request(q);
      finish_request(c);
      watch_kind[CORE] = WATCH_OFF;
      check("timeout.burst", c != null && c.r.status == TIMEOUT && c.r.count == 20,
            c == null ? "no reply" : $sformatf("status %0d after %0d words", c.r.status, c.r.count));
      clock_stopped[CORE] = 1'b0;
      wait_sys(400);
      expect_no_access("timeout.no_effect", "capture burst, clock back");
    end
    allow_timeout[CORE] = 1'b0;
    transact(8'd3, CAPTURE_BASE + 3000, 64, 0, c);
    check("timeout.recovery", c != null && c.r.status == OK && c.r.count == 64, "capture burst");
  endtask

  // ABORTED
  task automatic reset_pulse(input int d, input int cycles);
    domain_force[d] = 1'b1;
    repeat (cycles) @(posedge domain_clk[d]);
    #(domain_period(d) / 3);
    domain_force[d] = 1'b0;
  endtask

  // ACTIONS DURING A REQUEST
  // A test arms one action for a domain, which fires while the test waits for its
  // reply: after a count of takes or accesses, after a request toggle, or after a
  // delay. An action that has not fired by the reply is disarmed.
  localparam int WATCH_OFF = 0, WATCH_TAKES = 1, WATCH_ACCESSES = 2, WATCH_TOGGLE = 3, WATCH_TIME = 4;
  localparam int DO_RESET = 0, DO_STOP_CLOCK = 1, DO_RELEASE = 2;

  int      watch_kind [DOMAINS];
  int      watch_target [DOMAINS];
  realtime watch_delay [DOMAINS];
  int      watch_action [DOMAINS];
  int      watch_cycles [DOMAINS];
  int      watch_armed [DOMAINS];      // counts arms, so a late end leaves a new one alone

  initial
    foreach (watch_kind[d]) begin
      watch_kind[d]  = WATCH_OFF;
      watch_armed[d] = 0;
    end

  for (genvar d = 0; d < DOMAINS; d++) begin : g_watch
    always begin
      logic start;
      int   armed;
      wait (watch_kind[d] != WATCH_OFF);
      start = link_req[d];
      armed = watch_armed[d];
      case (watch_kind[d])
        WATCH_TAKES:    wait (take_count[d] >= watch_target[d] || watch_kind[d] == WATCH_OFF);
        WATCH_ACCESSES: wait (access_count[d] >= watch_target[d] || watch_kind[d] == WATCH_OFF);
        WATCH_TOGGLE:   wait (link_req[d] != start || watch_kind[d] == WATCH_OFF);
        default: ;
      endcase
      if (watch_kind[d] != WATCH_OFF) begin
        #(watch_delay[d]);
        case (watch_action[d])
          DO_RESET:      reset_pulse(d, watch_cycles[d]);
          DO_STOP_CLOCK: clock_stopped[d] = 1'b1;
          default:       domain_force[d] = 1'b0;
        endcase
      end
      if (watch_armed[d] == armed) watch_kind[d] = WATCH_OFF;
    end
  end

  task automatic arm(input int d, input int kind, input int target, input realtime delay,
                     input int action, input int cycles = 0);
    watch_target[d] = target;
    watch_delay[d]  = delay;
    watch_action[d] = action;
    watch_cycles[d] = cycles;
    watch_kind[d]   = kind;
    watch_armed[d]++;
    #1;
  endtask

  // Resets one domain four times while random traffic runs, each time shortly after
  // the far end takes an access. Two of the resets fall before that access can end.
  int storm_domain = -1, storm_resets = 0;

  always begin
    wait (storm_domain >= 0);
    storm_resets = 0;
    for (int i = 0; i < 4; i++) begin
      int takes;
      wait_sys($urandom_range(300, 1500));
      takes = take_count[storm_domain];
      for (int k = 0; k < 20000 && take_count[storm_domain] == takes; k++) @(posedge sys_clk);
      if (i % 2 == 0) #(domain_period(storm_domain) * 0.3);
      else #(domain_period(storm_domain) * $urandom_range(0, 6));
      reset_pulse(storm_domain, $urandom_range(2, 60));
      storm_resets++;
    end
    storm_domain = -1;
  end

  // Resets eth_rx_clk a number of its cycles after being armed, for a number of
  // cycles or until the test releases it.
  int eth_watch_cycles = -1, eth_watch_length = 0, eth_takes_at_reset, eth_accesses_at_reset;

  always begin
    wait (eth_watch_cycles >= 0);
    repeat (eth_watch_cycles) @(posedge rgmii_rxc);
    eth_force             = 1'b1;
    eth_takes_at_reset    = take_count[DN];
    eth_accesses_at_reset = access_log.size();
    if (eth_watch_length > 0) begin
      repeat (eth_watch_length) @(posedge rgmii_rxc);
      eth_force = 1'b0;
    end
    eth_watch_cycles = -1;
  end

  task automatic test_aborts();
    card_reply   c;
    logic [31:0] aborts_before, value;

    read_register(ABORTS, aborts_before);
    for (int d = 0; d < DOMAINS; d++) begin
      request_t q;

      // reset after the far end took the request
      allow_abort[d] = 1'b1;
      stall[d] = 400;
      q = make_request(8'd2, probe_address(d), 0, next_data(), 3);
      arm(d, WATCH_TAKES, take_count[d] + 1, domain_period(d) * 3.4, DO_RESET, 20);
      send_request(q);
      finish_request(c);
      watch_kind[d] = WATCH_OFF;
      check("abort.after_take", c != null && c.r.status == ABORTED,
            $sformatf("%s: %s", DOMAIN_NAME[d], c == null ? "no reply" : $sformatf("status %0d", c.r.status)));
      stall[d] = 0;

      // reset in the cycle after the request toggle
      q = make_request(8'd2, probe_address(d), 0, next_data(), 2);
      arm(d, WATCH_TOGGLE, 0, SYS_PERIOD / 2, DO_RESET, 20);
      send_request(q);
      finish_request(c);
      watch_kind[d] = WATCH_OFF;
      check("abort.before_take", c != null && c.r.status == ABORTED,
            $sformatf("%s: %s", DOMAIN_NAME[d], c == null ? "no reply" : $sformatf("status %0d", c.r.status)));
      allow_abort[d] = 1'b0;
      wait_sys(300);
      expect_no_access("abort.no_repeat", $sformatf("%s after two aborts", DOMAIN_NAME[d]));

      transact(8'd1, probe_address(d), 0, 0, c);
      check("abort.recovery", c != null && c.r.status == OK, DOMAIN_NAME[d]);
      if (far_register(probe_address(d)).writable)
        check("abort.reset_value", c != null && c.words.size() == 1 &&
                                   c.words[0] == far_register(probe_address(d)).reset,
              $sformatf("%s register after the resets", DOMAIN_NAME[d]));
    end

    // burst of the capture memory cut by a core_clk reset during its 51st read
    allow_abort[CORE] = 1'b1;
    begin
      request_t q = make_request(8'd3, CAPTURE_BASE + 9000, 200, 0, 0);
      int       start = take_count[CORE];
      arm(CORE, WATCH_TAKES, start + 51, domain_period(CORE) * 2.5, DO_RESET, 12);
      send_request(q);
      finish_request(c);
      watch_kind[CORE] = WATCH_OFF;
      check("abort.burst", c != null && c.r.status == ABORTED && c.r.count == 50,
            c == null ? "no reply" : $sformatf("status %0d after %0d words", c.r.status, c.r.count));
    end
    allow_abort[CORE] = 1'b0;
    wait_sys(300);
    expect_no_access("abort.no_repeat", "capture burst");

    read_register(ABORTS, value);
    check("abort.count", value - aborts_before == 11,
          $sformatf("ABORTS rose by %0d for 11", value - aborts_before));
  endtask

  // TOGGLE REPLAY
  // After an odd number of accesses since the pair was last reset together, a plain
  // toggle handshake repeats the last access when the far domain alone is reset.
  task automatic test_replay();
    card_reply c;
    int        counts [3] = '{3, 4, 1};

    for (int d = 0; d < DOMAINS; d++) begin
      reset_pulse(d, 10);
      wait_sys(300);
      foreach (counts[i]) begin
        for (int k = 0; k < counts[i]; k++) begin
          transact(k == counts[i] - 1 ? 8'd2 : 8'd1, probe_address(d), 0, next_data(), c);
          check("replay.access", c != null && c.r.status == OK, DOMAIN_NAME[d]);
        end
        reset_pulse(d, 10);
        wait_sys(400);
        expect_no_access("replay.domain_reset",
                         $sformatf("%s reset alone after %0d accesses", DOMAIN_NAME[d], counts[i]));
      end
    end

    // the same with a sys_clk reset, which holds every pair
    for (int d = 0; d < DOMAINS; d++)
      for (int k = 0; k < 3; k++) write_register(probe_address(d), next_data());
    sys_force = 1'b1;
    wait_sys(5);
    sys_force = 1'b0;
    reset_sys_model();
    wait_sys(600);
    expect_no_access("replay.sys_reset", "sys_clk reset alone after 3 accesses to each domain");
    for (int d = 0; d < DOMAINS; d++) begin
      transact(8'd1, probe_address(d), 0, 0, c);
      check("replay.access", c != null && c.r.status == OK, DOMAIN_NAME[d]);
    end
  endtask

  // FIRST CYCLE AFTER A DOMAIN RESET
  // The launch delay from the end of a frame to the request toggle is measured first,
  // then each request is timed to launch from four cycles before to four cycles after
  // the reset ends.
  realtime first_cycle_min = 1.0e9, first_cycle_max = -1.0e9;

  task automatic test_first_cycle();
    card_reply c;

    for (int d = 0; d < DOMAINS; d++) begin
      realtime  launch_delay;
      request_t q = make_request(8'd1, probe_address(d), 0, 0, 0);
      send_request(q);
      finish_request(c);
      launch_delay = toggle_time[d] - q.end_time;

      for (int offset = -4; offset <= 4; offset++) begin
        octets_t frame;
        realtime frame_end, release_at;
        logic    we = offset % 2 != 0;
        q = make_request(we ? 8'd2 : 8'd1, probe_address(d), 0, next_data(), offset & 3);
        frame = udp_frame(request_header(q.host), request_payload(q));

        domain_force[d] = 1'b1;
        repeat (20) @(posedge domain_clk[d]);
        @(negedge rgmii_rxc);
        #1000;
        frame_end  = $realtime - 1000 + (9 + frame.size()) * 2 * phy.half_period;
        release_at = frame_end + launch_delay + (offset + 1) * SYS_PERIOD - 2.5 * domain_period(d);
        arm(d, WATCH_TIME, 0, release_at - $realtime, DO_RELEASE);
        phy.send(frame);
        q.end_time = phy.last_end;
        pending.push_back(q);
        finish_request(c);
        begin
          realtime lead = (reset_end[d] - (frame_end + launch_delay)) / SYS_PERIOD;
          if (lead < first_cycle_min) first_cycle_min = lead;
          if (lead > first_cycle_max) first_cycle_max = lead;
        end
        check("first_cycle.access", c != null && c.r.status == OK,
              $sformatf("%s offset %0d: %s", DOMAIN_NAME[d], offset,
                        c == null ? "no reply" : $sformatf("status %0d", c.r.status)));
        if (we && far_register(q.address).writable) begin
          logic [31:0] value;
          read_register(q.address, value);
          check("first_cycle.write_kept", value == (q.data & far_register(q.address).mask),
                $sformatf("%s offset %0d reads %08h", DOMAIN_NAME[d], offset, value));
        end
      end
    end
  endtask

  // READY TIME AFTER A DOMAIN RESET
  // A request waits while its domain is held in reset. The reset is released so that it
  // ends on the last edge of the domain's clock before a host hold ends, which the far end
  // then misses, so it waits for the next hold. The phase of the two clocks differs from
  // one try to the next.
  realtime ready_launch_max [DOMAINS];

  task automatic test_ready_limit();
    for (int d = 0; d < DOMAINS; d++) begin
      ready_launch_max[d] = 0;
      for (int attempt = 0; attempt < 16; attempt++) begin
        card_reply c;
        request_t  q = make_request(8'd1, probe_address(d), 0, 0, attempt % HOSTS);
        realtime   hold_end, launch;
        domain_force[d] = 1'b1;
        wait_sys(300 + attempt);
        send_request(q);
        @(posedge link_hold[d]);
        hold_end = $realtime + 16 * SYS_PERIOD;
        do @(posedge domain_clk[d]); while ($realtime <= hold_end - 4 * domain_period(d));
        #1;
        domain_force[d] = 1'b0;
        wait (!domain_rst[d]);
        @(link_req[d]);
        launch = $realtime - reset_end[d];
        if (launch > ready_launch_max[d]) ready_launch_max[d] = launch;
        finish_request(c);
        check("ready.access", c != null && c.r.status == OK,
              $sformatf("%s try %0d: %s", DOMAIN_NAME[d], attempt,
                        c == null ? "no reply" : $sformatf("status %0d", c.r.status)));
        check("ready.launch_limit", launch <= READY_LIMIT * SYS_PERIOD && reset_end[d] < hold_end,
              $sformatf("%s try %0d: reset ended %0.1f ns before the hold, access launched %0.1f sys_clk cycles after it",
                        DOMAIN_NAME[d], attempt, (hold_end - reset_end[d]) / 1000.0, launch / SYS_PERIOD));
      end
      $display("%s: longest launch after a reset %0.1f sys_clk cycles", DOMAIN_NAME[d],
               ready_launch_max[d] / SYS_PERIOD);
    end
    check("ready.limit_reached", ready_launch_max[QR] >= (READY_LIMIT - 2) * SYS_PERIOD,
          $sformatf("longest launch after a qr_clk reset %0.1f sys_clk cycles, limit %0d",
                    ready_launch_max[QR] / SYS_PERIOD, READY_LIMIT));
  endtask

  // SYS_CLK RESET ALONE
  task automatic sys_reset_pulse();
    sys_force = 1'b1;
    wait_sys(3);
    check("sys_reset.hard_mute", hard_mute, "hard_mute low during the sys_clk reset");
    sys_force = 1'b0;
    @(negedge sys_rst);
    reset_sys_model();
  endtask

  task automatic test_sys_reset();
    card_reply   c;
    request_t    lost_first, lost_second;
    logic [31:0] kept, value;

    kept = next_data();
    write_register(probe_address(LANE), kept);
    write_register(SCRATCH, 32'hC0FF_EE00);
    write_register(IP_ADDR, 32'hC0A8_0A37);

    // the request in progress and the waiting one are lost
    stall[QR] = 2000;
    lost_first  = make_request(8'd2, probe_address(QR), 0, next_data(), 1);
    lost_second = make_request(8'd1, VERSION, 0, 0, 2);
    send_request(lost_first);
    send_request(lost_second);
    wait_sys(300);

    // Each reset is followed by a request that starts 0, 1 or 2 eth_rx_clk cycles
    // after it ends, sent to the reset address.
    for (int offset = 0; offset < 3; offset++) begin
      request_t q = make_request(8'd1, ID, 0, 0, 3);
      octets_t  frame;
      if (offset > 0) wait_sys(2000);
      sys_reset_pulse();
      stall[QR] = 0;
      pending.delete();
      frame = udp_frame(request_header(3), request_payload(q));
      repeat (offset + 1) @(negedge rgmii_rxc);
      phy.send(frame);
      q.end_time = phy.last_end;
      pending.push_back(q);
      get_reply(8000, 1'b0, c);
      if (c != null && (c.r.seq == lost_first.seq || c.r.seq == lost_second.seq)) begin
        check("sys_reset.lost", 1'b0, $sformatf("reply to seq %04h from before the reset", c.r.seq));
        get_reply(8000, 1'b0, c);
      end else begin
        check("sys_reset.lost", 1'b1, "");
      end
      check("sys_reset.first_frame", c != null && c.r.seq == q.seq,
            $sformatf("request %0d eth_rx_clk cycles after the reset: %s", offset,
                      c == null ? "no reply" : $sformatf("reply seq %04h", c.r.seq)));
      if (c != null && c.r.seq == q.seq) check_reply(pending.pop_front(), c);
      pending.delete();
    end
    while (access_log.size() != 0 && access_log[0].domain == QR && access_log[0].we)
      void'(access_log.pop_front());
    expect_no_access("sys_reset.lost", "after the sys_clk reset");

    read_register(SCRATCH, value);
    check("sys_reset.registers", value == 0, $sformatf("SCRATCH %08h after the sys_clk reset", value));
    read_register(IP_ADDR, value);
    check("sys_reset.registers", value == RESET_IP, $sformatf("IP_ADDR %08h after the sys_clk reset", value));
    read_register(probe_address(LANE), value);
    check("sys_reset.far_kept", value == (kept & 32'hFFFF),
          $sformatf("L_TX %08h after the sys_clk reset, written %08h", value, kept));
  endtask

  // ETH_RX_CLK RESET ALONE
  task automatic test_eth_reset();
    card_reply c;
    request_t  executing, waiting, cut, after;
    int        takes_before = take_count[DN];

    // One request executes and one waits while a third is cut by the reset after 30
    // bytes. The reset lasts to the end of the gap after the cut frame, and the next
    // request starts in the first cycle after it.
    stall[DN] = 100;
    executing = make_request(8'd1, probe_address(DN), 0, 0, 0);
    waiting   = make_request(8'd1, ID, 0, 0, 1);
    cut       = make_request(8'd1, VERSION, 0, 0, 2);
    after     = make_request(8'd1, SCRATCH, 0, 0, 3);
    send_request(executing, 2);
    send_request(waiting, 2);
    eth_watch_length = 0;
    eth_watch_cycles = 30;
    send_frame(udp_frame(request_header(2), request_payload(cut)), 12);
    eth_force = 1'b0;
    check("eth_reset.during_execution", eth_takes_at_reset == takes_before + 1 && eth_accesses_at_reset == 0,
          "the first request was not executing at the reset");
    @(negedge eth_rx_rst);
    send_request(after);

    finish_request(c);
    check("eth_reset.parsed_answered", c != null && c.r.seq == executing.seq && c.r.status == OK,
          "request executing during the reset");
    finish_request(c);
    check("eth_reset.parsed_answered", c != null && c.r.seq == waiting.seq && c.r.status == OK,
          "request waiting during the reset");
    finish_request(c);
    check("eth_reset.first_frame", c != null && c.r.seq == after.seq,
          "request in the first cycle after the reset");
    stall[DN] = 0;

    // requests that start 0 to 3 cycles after the end of a reset at idle
    for (int offset = 0; offset < 4; offset++) begin
      request_t q = make_request(8'd1, SCRATCH, 0, 0, offset);
      octets_t  frame = udp_frame(request_header(offset), request_payload(q));
      wait_sys(100);
      eth_force = 1'b1;
      repeat (10) @(posedge rgmii_rxc);
      eth_force = 1'b0;
      @(negedge eth_rx_rst);
      repeat (offset) @(posedge rgmii_rxc);
      phy.send(frame);
      q.end_time = phy.last_end;
      pending.push_back(q);
      finish_request(c);
      check("eth_reset.first_frame", c != null && c.r.seq == q.seq,
            $sformatf("request %0d eth_rx_clk cycles after the reset at idle", offset));
    end

    // a reset that ends inside a frame drops the rest of that frame only
    begin
      request_t q = make_request(8'd1, SCRATCH, 0, 0, 0);
      eth_watch_length = 4;
      eth_watch_cycles = 25;
      send_frame(udp_frame(request_header(2), request_payload(cut)));
      send_request(q);
      finish_request(c);
      check("eth_reset.mid_frame", c != null && c.r.seq == q.seq, "request after a cut frame");
    end

    // DOMAIN_RESET bit 6 is a pulse of 64 sys_clk cycles. The domain must be out of reset
    // before the reply to the write has ended, so the next request is answered.
    begin
      int pulses_before = eth_request_pulses;
      transact(8'd2, DOMAIN_RESET, 0, 32'h40, c);
      check("eth_reset.register_pulse", c != null && c.r.status == OK &&
                                        eth_request_pulses == pulses_before + 1 &&
                                        eth_request_cycles == 64 && !eth_rx_rst,
            $sformatf("reply %s, %0d pulses of %0d cycles, eth_rx_rst %0b at the reply's end",
                      c == null ? "missing" : "seen", eth_request_pulses - pulses_before,
                      eth_request_cycles, eth_rx_rst));
      transact(8'd1, DOMAIN_RESET, 0, 0, c);
      check("eth_reset.register_then_access", c != null && c.r.status == OK && c.words.size() == 1 &&
                                              c.words[0] == 32'h0,
            c == null ? "no reply to the read after the pulse" :
                        $sformatf("status %0d, DOMAIN_RESET reads %08h", c.r.status,
                                  c.words.size() ? c.words[0] : 32'hDEAD_DEAD));
    end

    // A frame sent at the 12-byte gap behind the write of bit 6 meets the pulse and is lost.
    begin
      request_t    pulse, lost;
      logic [31:0] frames_before, value;
      realtime     lost_start;
      read_register(RX_FRAMES, frames_before);
      pulse = make_request(8'd2, DOMAIN_RESET, 0, 32'h40, 1);
      lost  = make_request(8'd1, ID, 0, 0, 2);
      send_request(pulse);
      lost_start = $realtime;
      send_frame(udp_frame(request_header(2), request_payload(lost)));
      finish_request(c);
      check("eth_reset.pulse_frame_lost", c != null && c.r.seq == pulse.seq && eth_request_end > lost_start,
            $sformatf("reply to the write %s, pulse ended %0.0f ns after the next frame started",
                      c == null ? "missing" : "seen", (eth_request_end - lost_start) / 1000.0));
      get_reply(2000, 1'b0, c);
      check("eth_reset.pulse_frame_lost", c == null, "reply to the frame sent during the pulse");
      read_register(RX_FRAMES, value);
      check("eth_reset.pulse_frame_lost", value - frames_before == 2,
            $sformatf("RX_FRAMES rose by %0d for the write and this read", value - frames_before));
    end
  endtask

  // ADDRESS CHANGE
  task automatic test_address_change();
    card_reply   c;
    request_t    q;
    logic [31:0] new_ip = 32'hC0A8_0A63;
    logic [47:0] old_mac = card_mac;
    logic [31:0] old_ip = card_ip;
    udp_header_t h;

    write_register(IP_ADDR, new_ip);
    check("addr.ip_change", card_ip == new_ip, "model");
    h = request_header(0);
    h.dst_ip = old_ip;
    q = make_request(8'd1, ID);
    expect_dropped("addr.old_ip_dropped", udp_frame(h, request_payload(q)));
    transact(8'd1, IP_ADDR, 0, 0, c);
    check("addr.ip_change", c != null && c.words.size() == 1 && c.words[0] == new_ip, "new IP answers");
    phy.send(arp_frame(BROADCAST, host_mac[1], 16'd1, host_ip[1], new_ip));
    get_reply(4000, 1'b1, c);
    check_arp_reply("addr.arp_new_ip", c, 1);
    phy.send(arp_frame(BROADCAST, host_mac[1], 16'd1, host_ip[1], old_ip));
    transact(8'd1, ID, 0, 0, c);
    get_reply(200, 1'b1, c);
    check("addr.arp_old_ip", c == null, "ARP reply for the old IP");

    // A write of IP_ADDR waits behind a slow access. A request to the old address that
    // arrives meanwhile is accepted and dropped by the full queue, and one to the new
    // address is not accepted, so REQ_DROPPED rises by one.
    begin
      request_t    slow, change, to_old, to_new;
      logic [31:0] dropped_before, value, waiting_ip = 32'hC0A8_0A71;
      int          slow_done;
      read_register(REQ_DROPPED, dropped_before);
      slow_done = access_count[QR] + 1;
      stall[QR] = 1500;
      slow   = make_request(8'd1, probe_address(QR), 0, 0, 1);
      change = make_request(8'd2, IP_ADDR, 0, waiting_ip, 0);
      to_old = make_request(8'd1, ID, 0, 0, 2);
      to_new = make_request(8'd1, VERSION, 0, 0, 3);
      send_request(slow);
      send_request(change);
      send_frame(udp_frame(request_header(2), request_payload(to_old)));
      h = request_header(3);
      h.dst_ip = waiting_ip;
      send_frame(udp_frame(h, request_payload(to_new)));
      check("addr.waiting_change", access_count[QR] < slow_done,
            "the slow access ended before the frames were sent");
      finish_request(c);
      finish_request(c);
      stall[QR] = 0;
      get_reply(2000, 1'b0, c);
      check("addr.waiting_change", c == null, "a reply to a frame sent while the change waited");
      read_register(REQ_DROPPED, value);
      check("addr.waiting_change", card_ip == waiting_ip && value - dropped_before == 1,
            $sformatf("REQ_DROPPED rose by %0d, one expected for the request to the old address",
                      value - dropped_before));
    end

    write_register(MAC_LO, 32'h4952_00A7);
    h = request_header(0);
    h.dst_mac = old_mac;
    q = make_request(8'd1, ID);
    expect_dropped("addr.old_mac_dropped", udp_frame(h, request_payload(q)));
    write_register(MAC_HI, 32'h0000_0A4D);
    transact(8'd1, MAC_LO, 0, 0, c);
    check("addr.mac_change", c != null && c.r.dst_mac == host_mac[0] && card_mac == 48'h0A4D_4952_00A7,
          "request to the new MAC");

    write_register(MAC_HI, old_mac[47:32]);
    write_register(MAC_LO, old_mac[31:0]);
    write_register(IP_ADDR, old_ip);
    transact(8'd1, ID, 0, 0, c);
    check("addr.restored", c != null && c.r.status == OK, "back at the reset address");
  endtask

  // RANDOM TRAFFIC
  // Requests to every domain with up to two outstanding, from four hosts. A domain
  // named in reset_domain is reset alone several times in mid-traffic.
  function automatic logic [31:0] random_address();
    int pick = $urandom_range(0, 99);
    if (pick < 25) return $urandom_range(0, 40);
    if (pick < 35) return CAPTURE_BASE + $urandom_range(0, CAPTURE_WORDS + 20);
    if (pick < 95) return 32'h1000 * $urandom_range(1, 5) + $urandom_range(0, 32);
    if (pick < 98) return 32'h1000 * $urandom_range(6, 15) + $urandom_range(0, 7);
    return {15'($urandom_range(1, 32767)), 17'($urandom)};
  endfunction

  task automatic random_traffic(input int requests, input int reset_domain = -1);
    card_reply c;
    int        aborts_before = status_seen[4];

    if (reset_domain >= 0) begin
      allow_abort[reset_domain] = 1'b1;
      storm_domain = reset_domain;
    end

    for (int i = 0; i < requests || storm_domain >= 0; i++) begin
      request_t    q;
      int          pick = $urandom_range(0, 99);
      logic [31:0] address = random_address();
      logic [7:0]  opcode;
      logic [15:0] count = 0;
      logic [31:0] data = next_data();

      // half of the requests go to the domain that is reset
      if (reset_domain >= 0 && $urandom_range(0, 1) == 0)
        address = reset_domain == CORE && $urandom_range(0, 2) == 0 ?
                  CAPTURE_BASE + $urandom_range(0, CAPTURE_WORDS - 1) :
                  32'h1000 * (reset_domain + 1) + $urandom_range(0, 32);

      if (pick < 40) opcode = 8'd1;
      else if (pick < 70) opcode = 8'd2;
      else if (pick < 96) opcode = 8'd3;
      else opcode = 8'($urandom_range(4, 255));
      if (opcode == 8'd3) count = 16'($urandom_range(1, is_capture(address) ? 96 : 12));
      if (pick >= 94 && pick < 96) count = 16'($urandom_range(257, 400));

      // writes to the sys_clk block only where they leave the card's address and resets alone
      if (opcode == 8'd2 && domain_of(address) == -1 && !(address inside {SCRATCH, ID, VERSION,
          UDP_PORT, CLK_WINDOW, 32'h3, 32'h1F}))
        address = SCRATCH;

      q = make_request(opcode, address, count, data, $urandom_range(0, HOSTS - 1));
      send_request(q, $urandom_range(12, 40));
      if (pending.size() >= 2 || $urandom_range(0, 2) != 0) finish_request(c);
      while (pending.size() >= 2) finish_request(c);
    end
    while (pending.size() != 0) finish_request(c);

    if (reset_domain >= 0) begin
      while (storm_domain >= 0) wait_sys(50);
      wait_sys(400);
      allow_abort[reset_domain] = 1'b0;
      check("traffic.reset_alone", storm_resets == 4, DOMAIN_NAME[reset_domain]);
      check("traffic.abort_seen", status_seen[4] - aborts_before >= 2,
            $sformatf("%0d ABORTED replies in traffic with 4 resets of %s", status_seen[4] - aborts_before,
                      DOMAIN_NAME[reset_domain]));
      expect_no_access("traffic.no_repeat", $sformatf("after resets of %s", DOMAIN_NAME[reset_domain]));
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    void'($urandom(seed));
    for (int d = 0; d < DOMAINS; d++) begin
      allow_timeout[d] = 1'b0;
      allow_abort[d]   = 1'b0;
    end
    reset_sys_model();

    // RXC runs 100 ppm slow against sys_clk, and 100 ppm fast in the last traffic
    phy.half_period = 4000.0 * (1.0 + 100.0e-6);
    #200000;
    board_rst = 1'b0;
    wait_sys(400);

    test_startup();
    test_filters();
    test_arp();
    test_requests();
    test_mdio();
    test_faults();
    test_queue();
    test_timeouts();
    test_aborts();
    test_replay();
    test_first_cycle();
    test_ready_limit();
    test_sys_reset();
    test_eth_reset();
    test_address_change();

    for (int d = 0; d < DOMAINS; d++) random_traffic(40, d);
    random_traffic(150);
    phy.half_period = 4000.0 * (1.0 - 100.0e-6);
    random_traffic(150);

    check("eth.gap", phy.gap_violations == 0 && phy.min_gap >= 12,
          $sformatf("%0d gaps under 12 bytes, shortest %0d", phy.gap_violations, phy.min_gap));
    $display("longest wait for link_ready after a reset: %0.0f sys_clk cycles",
             ready_delay_max / SYS_PERIOD);
    $display("TIMEOUT replies %0.0f to %0.0f sys_clk cycles after their request",
             timeout_latency_min, timeout_latency_max);
    $display("first-cycle requests ready %0.1f to %0.1f sys_clk cycles after their domain reset ended",
             -first_cycle_max, -first_cycle_min);
    $display("replies by status: OK %0d, TIMEOUT %0d, BAD_ADDR %0d, BAD_OPCODE %0d, ABORTED %0d, BAD_COUNT %0d, BUSY %0d",
             status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4],
             status_seen[5], status_seen[6]);
    $display("simulated %0.3f ms", $realtime / 1.0e9);
    finish_checks();
  end

  // The whole sequence must end in 20 ms of simulated time.
  initial begin
    #20.0e9;
    check("bench.finished", 1'b0, "sequence still running at 20 ms");
    finish_checks();
  end

endmodule

// Reset synchronizer of the bench's clock module.
module bench_reset (
    input  logic clk,
    input  logic arst,
    output logic rst
);

  logic [2:0] stages = 3'b111;

  always @(posedge clk or posedge arst)
    if (arst) stages <= 3'b111;
    else stages <= {stages[1:0], 1'b0};

  assign rst = stages[2];

endmodule
