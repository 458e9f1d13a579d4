`timescale 1ps / 1fs

module tb_host_driver;

  localparam logic [7:0] ST_OK = 8'd0, ST_TIMEOUT = 8'd1;

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // CLOCKS AND RESETS
  logic sys_clk = 1'b0, sys_rst = 1'b1, eth_rst = 1'b1;

  always #(4000.0) sys_clk = !sys_clk;

  // HOST AND PINS
  logic       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_rxd, rgmii_txd;

  rgmii_host u_host (.*);

  logic [3:0] rx_rise, rx_fall, tx_rise, tx_fall;
  logic       rx_ctl_r, rx_ctl_f, tx_ctl_r, tx_ctl_f;

  rgmii_io u_io (
      .eth_rx_clk(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
      .rx_nibble_rise(rx_rise), .rx_nibble_fall(rx_fall), .rx_ctl_rise(rx_ctl_r), .rx_ctl_fall(rx_ctl_f),
      .sys_clk(sys_clk), .tx_rst(sys_rst), .tx_nibble_rise(tx_rise), .tx_nibble_fall(tx_fall),
      .tx_ctl_rise(tx_ctl_r), .tx_ctl_fall(tx_ctl_f),
      .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // HOST PORT WITHOUT DOMAINS
  // No domain answers, so every access outside sys_clk times out.
  /* verilator lint_off PINCONNECTEMPTY */
  host_port u_port (
      .sys_clk(sys_clk), .sys_rst(sys_rst), .eth_rx_clk(rgmii_rxc), .eth_rx_rst(eth_rst),
      .rx_nibble_rise(rx_rise), .rx_nibble_fall(rx_fall), .rx_ctl_rise(rx_ctl_r), .rx_ctl_fall(rx_ctl_f),
      .tx_nibble_rise(tx_rise), .tx_nibble_fall(tx_fall), .tx_ctl_rise(tx_ctl_r), .tx_ctl_fall(tx_ctl_f),
      .link_req(), .link_we(), .link_addr(), .link_wdata(), .link_hold(),
      .link_ack(5'd0), .link_ready(5'd0), .link_status(10'd0), .link_rdata(160'd0),
      .clock_toggle(8'h00), .pll_a_lock(1'b1), .pll_b_lock(1'b1), .trig_missing(1'b0),
      .rx_lock(1'b1), .rx_far_lock(1'b1), .tx_watch_lost(1'b0), .soft_mute(1'b0), .soft_sources(3'b000),
      .hard_mute(), .host_mute(), .domain_rst_req()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  initial begin
    logic [7:0]  status;
    logic [31:0] value;
    #(200.0e3);
    @(posedge sys_clk);
    sys_rst = 1'b0;
    @(posedge rgmii_rxc);
    eth_rst = 1'b0;
    #(10.0e6);

    u_host.reg_read(32'h0000, status, value);
    check(status == ST_OK && value == 32'h4D49_4D4F, $sformatf("identity: status %0d value %h", status, value));
    u_host.reg_write(32'h0002, 32'hA5C3_0F96, status);
    check(status == ST_OK, $sformatf("scratch written: status %0d", status));
    u_host.reg_read(32'h0002, status, value);
    `ifdef TB_FAULT_HOST_VALUE
    value ^= 32'h1;
    `endif
    check(status == ST_OK && value == 32'hA5C3_0F96, $sformatf("scratch read back: status %0d value %h", status,
                                                              value));
    u_host.reg_read(32'h2001, status, value);
    check(status == ST_TIMEOUT, $sformatf("read of a domain that does not answer times out: status %0d", status));
    u_host.reg_read(32'h0012, status, value);
    // the count includes the read of the counter itself
    check(status == ST_OK && value == 32'd5, $sformatf("requests counted: status %0d value %0d", status, value));
    check(u_host.fcs_errors == 0 && u_host.bad_replies == 0, "replies well formed");

    // eth_rx_clk reset in the middle of a request frame: that frame is lost, and the
    // next two requests must be answered
    fork
      u_host.reg_read(32'h0000, status, value);
      begin
        #(300.0e3);
        eth_rst = 1'b1;
        #(3.0e6);
        @(posedge rgmii_rxc);
        eth_rst = 1'b0;
      end
    join
    check(status == 8'hFF, $sformatf("request cut by the eth_rx_clk reset gets no reply: status %0d", status));
    u_host.reg_read(32'h0000, status, value);
    check(status == ST_OK && value == 32'h4D49_4D4F,
          $sformatf("first request after the eth_rx_clk reset: status %0d value %h", status, value));
    u_host.reg_read(32'h0000, status, value);
    check(status == ST_OK && value == 32'h4D49_4D4F,
          $sformatf("second request after the eth_rx_clk reset: status %0d value %h", status, value));

    // the same with the whole frame inside the reset, as the top-level bench sends it
    fork
      begin
        #(1.5e6);
        u_host.reg_read(32'h0000, status, value);
      end
      begin
        eth_rst = 1'b1;
        #(3.0e6);
        @(posedge rgmii_rxc);
        eth_rst = 1'b0;
      end
    join
    check(status == 8'hFF, $sformatf("request inside the eth_rx_clk reset gets no reply: status %0d", status));
    u_host.reg_read(32'h0000, status, value);
    check(status == ST_OK && value == 32'h4D49_4D4F,
          $sformatf("first request after a reset that held a whole frame: status %0d value %h", status, value));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_host_driver failed");
    $finish;
  end

  initial begin
    #(8.0e9);
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_host_driver timed out");
  end

endmodule
