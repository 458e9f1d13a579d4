// Ethernet host port with the sys_clk registers, handshakes, fault monitor and MDIO master.
module host_port #(
    parameter logic [15:0] UDP_PORT   = 16'd50000,
    parameter bit          PAIR_RESET = 1'b1,
    parameter int          TIMEOUT    = 4096,
    parameter int          CLOCKS     = 8
) (
    input  logic                  sys_clk,
    input  logic                  sys_rst,
    input  logic                  eth_rx_clk,
    input  logic                  eth_rx_rst,

    // RGMII CELLS
    input  logic [3:0]            rx_nibble_rise,
    input  logic [3:0]            rx_nibble_fall,
    input  logic                  rx_ctl_rise,
    input  logic                  rx_ctl_fall,
    output logic [3:0]            tx_nibble_rise,
    output logic [3:0]            tx_nibble_fall,
    output logic                  tx_ctl_rise,
    output logic                  tx_ctl_fall,

    // REGISTER HANDSHAKES, index 0 core, 1 qr, 2 lane, 3 rx, 4 dn
    output logic [4:0]            link_req,
    output logic [4:0]            link_we,
    output logic [5*17-1:0]       link_addr,
    output logic [5*32-1:0]       link_wdata,
    output logic [4:0]            link_hold,
    input  logic [4:0]            link_ack,
    input  logic [4:0]            link_ready,
    input  logic [5*2-1:0]        link_status,
    input  logic [5*32-1:0]       link_rdata,

    // FAULTS AND MUTE
    input  logic [CLOCKS-1:0]     clock_toggle,
    input  logic                  pll_a_lock,
    input  logic                  pll_b_lock,
    input  logic                  trig_missing,
    input  logic                  rx_lock,
    input  logic                  rx_far_lock,
    input  logic                  tx_watch_lost,    // lane_clk level
    input  logic                  soft_mute,
    input  logic [2:0]            soft_sources,
    output logic                  hard_mute,
    output logic [13:0]           hard_mute_lanes,  // copies of hard_mute, one a TX lane
    output logic                  host_mute,
    output logic [6:0]            domain_rst_req,

    // PHY MANAGEMENT
    output logic                  mdc,
    output logic                  mdio_out,
    output logic                  mdio_oe,
    input  logic                  mdio_in
);

  localparam logic [2:0] ST_OK      = 3'd0;
  localparam logic [2:0] ST_BADADDR = 3'd2;

  // RECEIVE
  logic       fifo_write, fifo_full, fifo_valid, fifo_empty, rx_flush;
  logic [9:0] fifo_wdata, fifo_rdata;

  eth_rx u_rx (
      .clk(eth_rx_clk), .rst(eth_rx_rst),
      .rx_nibble_rise, .rx_nibble_fall, .rx_ctl_rise, .rx_ctl_fall,
      .fifo_write, .fifo_data(fifo_wdata), .fifo_full
  );

  /* verilator lint_off PINCONNECTEMPTY */
  // RESET COPIES
  // The port's blocks take sys_rst from flip-flops of their own, which assert with it and
  // release one cycle after it, all in the same cycle, so that no one register drives the
  // resets of the whole port across the card.
  (* keep *) logic [12:0] rst_copy;  // FIFO, parser, executor, TX, five links, registers, access,
                                     // faults, MDIO

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) rst_copy <= '1;
    else rst_copy <= '0;
  end

  async_fifo #(.WIDTH(10), .DEPTH(16)) u_fifo (
      .wr_clk(eth_rx_clk), .wr_rst(eth_rx_rst), .wr_en(fifo_write), .wr_data(fifo_wdata),
      .wr_full(fifo_full), .wr_drop(), .wr_level(),
      .rd_clk(sys_clk), .rd_rst(rst_copy[0]), .rd_en(!fifo_empty), .rd_empty(fifo_empty),
      .rd_valid(fifo_valid), .rd_data(fifo_rdata), .rd_level()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A reset of eth_rx_clk alone empties the FIFO, so the parser drops its partial frame.
  sync_bit #(.RESET_VALUE(1'b1)) u_flush (
      .clk(sys_clk), .rst(eth_rx_rst), .d(1'b0), .q(rx_flush)
  );

  // PARSER
  logic [47:0] mac_addr, arp_mac, req_mac;
  logic [31:0] ip_addr, arp_ip, req_ip, req_addr, req_wdata;
  logic [15:0] req_port, req_seq, req_count;
  logic [7:0]  req_opcode;
  logic        arp_valid, req_valid, frame_ok, frame_bad;

  host_parse #(.UDP_PORT(UDP_PORT)) u_parse (
      .clk(sys_clk), .rst(rst_copy[1]), .flush(rx_flush),
      .mac_addr, .ip_addr,
      .byte_valid(fifo_valid), .byte_data(fifo_rdata),
      .arp_valid, .arp_mac, .arp_ip,
      .req_valid, .req_mac, .req_ip, .req_port, .req_seq, .req_opcode, .req_addr,
      .req_count, .req_wdata,
      .frame_ok, .frame_bad
  );

  // EXECUTION
  logic        req_drop, acc_we, acc_done, reply_valid, reply_done, sys_next, next_we;
  logic [16:0] acc_addr, next_addr;
  logic [31:0] acc_wdata, acc_rdata, reply_ip, reply_addr, buf_rd_data;
  logic [2:0]  acc_status;
  logic [5:0]  acc_select, acc_start;
  logic [47:0] reply_mac;
  logic [15:0] reply_port, reply_seq;
  logic [7:0]  reply_opcode, reply_status, buf_rd_addr;
  logic [8:0]  reply_words;
  logic        ev_request, ev_timeout, ev_aborted, arp_sent;

  host_exec u_exec (
      .clk(sys_clk), .rst(rst_copy[2]),
      .req_valid, .req_mac, .req_ip, .req_port, .req_seq, .req_opcode, .req_addr,
      .req_count, .req_wdata, .req_drop,
      .acc_start, .acc_we, .acc_addr, .acc_wdata, .acc_select,
      .sys_next, .next_we, .next_addr,
      .acc_done, .acc_status, .acc_rdata,
      .reply_valid, .reply_mac, .reply_ip, .reply_port, .reply_seq, .reply_opcode,
      .reply_status, .reply_addr, .reply_words, .reply_done, .buf_rd_addr, .buf_rd_data,
      .ev_request, .ev_timeout, .ev_aborted
  );

  // TRANSMIT
  eth_tx #(.UDP_PORT(UDP_PORT)) u_tx (
      .clk(sys_clk), .rst(rst_copy[3]),
      .mac_addr, .ip_addr,
      .arp_valid, .arp_mac, .arp_ip, .arp_sent,
      .reply_valid, .reply_mac, .reply_ip, .reply_port, .reply_seq, .reply_opcode,
      .reply_status, .reply_addr, .reply_words, .reply_done, .buf_rd_addr, .buf_rd_data,
      .tx_nibble_rise, .tx_nibble_fall, .tx_ctl_rise, .tx_ctl_fall
  );

  // DOMAIN HANDSHAKES
  logic [4:0]      link_done;
  logic [5*3-1:0]  link_result;
  logic [5*32-1:0] link_value;

  for (genvar d = 0; d < 5; d++) begin : g_link
    /* verilator lint_off PINCONNECTEMPTY */
    reg_link_host #(.TIMEOUT(TIMEOUT), .PAIR_RESET(PAIR_RESET)) u_link (
        .clk(sys_clk), .rst(rst_copy[4 + d]),
        .start(acc_start[d + 1]), .we(acc_we), .addr(acc_addr),
        .wdata(acc_wdata), .busy(), .done(link_done[d]), .status(link_result[3*d +: 3]),
        .rdata(link_value[32*d +: 32]),
        .link_req(link_req[d]), .link_we(link_we[d]), .link_addr(link_addr[17*d +: 17]),
        .link_wdata(link_wdata[32*d +: 32]), .link_hold(link_hold[d]),
        .link_ack(link_ack[d]), .link_ready(link_ready[d]),
        .link_status(link_status[2*d +: 2]), .link_rdata(link_rdata[32*d +: 32])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // SYS REGISTERS
  logic        sys_ack, force_mute;
  logic [1:0]  sys_status;
  logic [31:0] sys_rdata;
  logic [CLOCKS+5:0]    fault_live;
  logic [10*CLOCKS-1:0] clock_count;
  logic [4:0]  mdio_phy_address;
  logic        mdio_command, mdio_clear_ignored;
  logic [3:0]  mdio_status;
  logic [15:0] mdio_read_data;
  logic                 sys_clk_lost;

  regs_sys #(.UDP_PORT(UDP_PORT), .CLOCKS(CLOCKS)) u_regs (
      .clk(sys_clk), .rst(rst_copy[9]),
      .bus_next(sys_next), .bus_next_we(next_we), .bus_next_addr(next_addr),
      .bus_req(acc_start[0]), .bus_wdata(acc_wdata),
      .bus_ack(sys_ack), .bus_status(sys_status), .bus_rdata(sys_rdata),
      .mac_addr, .ip_addr, .force_mute, .host_mute, .domain_rst_req,
      .fault_live, .clock_count, .hard_mute, .sys_clk_lost, .soft_mute, .soft_sources,
      .rx_frame(frame_ok), .rx_crc_error(frame_bad), .request(ev_request),
      .request_drop(req_drop), .timeout(ev_timeout), .aborted(ev_aborted), .arp_reply(arp_sent),
      .mdio_phy_address, .mdio_command, .mdio_clear_ignored, .mdio_status, .mdio_read_data
  );

  // PHY MANAGEMENT
  mdio_master u_mdio (
      .clk(sys_clk), .rst(rst_copy[12]),
      .command(mdio_command), .command_op(acc_wdata[29:28]), .command_register(acc_wdata[20:16]),
      .command_data(acc_wdata[15:0]), .phy_address(mdio_phy_address),
      .clear_ignored(mdio_clear_ignored),
      .busy(mdio_status[0]), .done(mdio_status[1]), .no_phy(mdio_status[2]),
      .ignored(mdio_status[3]), .read_data(mdio_read_data),
      .mdc, .mdio_out, .mdio_oe, .mdio_in
  );

  // ACCESS RESULT
  // Registered once, which keeps the domain multiplexer out of the execution state. The
  // select is one-hot, so the multiplexer is an AND-OR of the six answers.
  logic [2:0]  result_mux;
  logic [31:0] value_mux;

  always_comb begin
    result_mux = acc_select[0] ? (sys_status == 2'd0 ? ST_OK : ST_BADADDR) : ST_OK;
    value_mux  = acc_select[0] ? sys_rdata : '0;
    for (int d = 0; d < 5; d++) begin
      result_mux = result_mux | (acc_select[d + 1] ? link_result[3*d +: 3] : 3'd0);
      value_mux  = value_mux | (acc_select[d + 1] ? link_value[32*d +: 32] : 32'd0);
    end
  end

  always_ff @(posedge sys_clk or posedge rst_copy[10]) begin
    if (rst_copy[10]) begin
      acc_done   <= 1'b0;
      acc_status <= ST_OK;
    end else begin
      acc_done   <= |(acc_select & {link_done, sys_ack});
      acc_status <= result_mux;
    end
  end

  always_ff @(posedge sys_clk) acc_rdata <= value_mux;

  // FAULT MONITOR
  fault_monitor #(.CLOCKS(CLOCKS)) u_faults (
      .clk(sys_clk), .rst(rst_copy[11]),
      .clock_toggle, .pll_a_lock, .pll_b_lock, .trig_missing, .rx_lock, .rx_far_lock,
      .force_mute, .tx_watch_lost, .clock_count, .fault_live, .sys_clk_lost, .hard_mute,
      .hard_mute_lanes
  );

endmodule
