// Placeholder core that loads every I/O path and clock of the card.
module standin_core (
    // CLOCKS AND RESETS
    input  logic         ref_clk,
    input  logic         ref_rst,
    input  logic         lane_clk,
    input  logic         lane_rst,
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         qr_clk,
    input  logic         qr_rst,
    input  logic         rx_sclk,
    input  logic         rx_rst,
    input  logic         dn_sclk,
    input  logic         dn_rst,
    input  logic         eth_rx_clk,
    input  logic         eth_rx_rst,
    input  logic         sys_clk,
    input  logic         sys_rst,
    input  logic         pll_a_lock,
    input  logic         pll_b_lock,

    // RADIO RX LANES
    input  logic [55:0]  rx_q,
    input  logic [13:0]  rx_cflag,
    output logic [13:0]  rx_alignwd,
    output logic         rx_delay_loadn,
    output logic         rx_delay_move,
    output logic         rx_delay_direction,

    // USER DOWN LANES
    input  logic [7:0]   dn_q,
    input  logic [1:0]   dn_cflag,
    output logic [1:0]   dn_alignwd,
    output logic         dn_delay_loadn,
    output logic         dn_delay_move,
    output logic         dn_delay_direction,

    // TX LANES
    output logic [55:0]  tx_d,
    output logic [15:0]  up_d,

    // REFERENCE
    input  logic         frame_trig,

    // HOST PORT
    input  logic [3:0]   rx_nibble_rise,
    input  logic [3:0]   rx_nibble_fall,
    input  logic         rx_ctl_rise,
    input  logic         rx_ctl_fall,
    output logic [3:0]   tx_nibble_rise,
    output logic [3:0]   tx_nibble_fall,
    output logic         tx_ctl_rise,
    output logic         tx_ctl_fall,
    output logic         mdc,
    output logic         mdio_out,
    output logic         mdio_oe,
    input  logic         mdio_in,
    output logic         phy_rst_n,
    output logic [3:0]   led
);

  // RADIO RX
  // A lane slips until its top two bits show the sync pattern, once per 16 cycles.
  logic [55:0] rx_word;
  logic [3:0]  rx_phase;
  logic [13:0] rx_flags;

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_word    <= '0;
      rx_phase   <= '0;
      rx_flags   <= '0;
      rx_alignwd <= '0;
    end else begin
      rx_word  <= rx_q;
      rx_phase <= rx_phase + 1'b1;
      rx_flags <= rx_cflag;
      for (int lane = 0; lane < 14; lane++) begin
        rx_alignwd[lane] <= (rx_phase == 4'd0) && (rx_word[4*lane+3 -: 2] != 2'b10);
      end
    end
  end

  always_ff @(posedge rx_sclk or posedge rx_rst) begin
    if (rx_rst) begin
      rx_delay_loadn     <= 1'b0;
      rx_delay_move      <= 1'b0;
      rx_delay_direction <= 1'b0;
    end else begin
      rx_delay_loadn     <= 1'b1;
      rx_delay_move      <= rx_phase[3] && (rx_flags == '0);
      rx_delay_direction <= rx_word[0];
    end
  end

  // USER DOWN
  logic [7:0] dn_word;
  logic [3:0] dn_phase;
  logic [1:0] dn_flags;

  always_ff @(posedge dn_sclk or posedge dn_rst) begin
    if (dn_rst) begin
      dn_word    <= '0;
      dn_phase   <= '0;
      dn_flags   <= '0;
      dn_alignwd <= '0;
    end else begin
      dn_word  <= dn_q;
      dn_phase <= dn_phase + 1'b1;
      dn_flags <= dn_cflag;
      for (int lane = 0; lane < 2; lane++) begin
        dn_alignwd[lane] <= (dn_phase == 4'd0) && (dn_word[4*lane+3 -: 2] != 2'b10);
      end
    end
  end

  always_ff @(posedge dn_sclk or posedge dn_rst) begin
    if (dn_rst) begin
      dn_delay_loadn     <= 1'b0;
      dn_delay_move      <= 1'b0;
      dn_delay_direction <= 1'b0;
    end else begin
      dn_delay_loadn     <= 1'b1;
      dn_delay_move      <= dn_phase[3] && (dn_flags == '0);
      dn_delay_direction <= dn_word[0];
    end
  end

  // CROSSINGS TO LANE_CLK
  // Levels and flags of the FIFOs are not needed here.
  /* verilator lint_off PINCONNECTEMPTY */
  logic        rx_valid, dn_valid, core_valid;
  logic [55:0] rx_lane_word;
  logic [7:0]  dn_lane_word;
  logic [15:0] core_lane_word;
  logic [15:0] core_pattern;

  async_fifo #(.WIDTH(56), .DEPTH(16)) u_rx_fifo (
      .wr_clk(rx_sclk), .wr_rst(rx_rst), .wr_en(1'b1), .wr_data(rx_word ^ {42'd0, rx_flags}),
      .wr_full(), .wr_drop(), .wr_level(),
      .rd_clk(lane_clk), .rd_rst(lane_rst), .rd_en(1'b1), .rd_empty(),
      .rd_valid(rx_valid), .rd_data(rx_lane_word), .rd_level()
  );

  async_fifo #(.WIDTH(8), .DEPTH(16)) u_dn_fifo (
      .wr_clk(dn_sclk), .wr_rst(dn_rst), .wr_en(1'b1), .wr_data(dn_word ^ {6'd0, dn_flags}),
      .wr_full(), .wr_drop(), .wr_level(),
      .rd_clk(lane_clk), .rd_rst(lane_rst), .rd_en(1'b1), .rd_empty(),
      .rd_valid(dn_valid), .rd_data(dn_lane_word), .rd_level()
  );

  async_fifo #(.WIDTH(16), .DEPTH(16)) u_core_fifo (
      .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(1'b1), .wr_data(core_pattern),
      .wr_full(), .wr_drop(), .wr_level(),
      .rd_clk(lane_clk), .rd_rst(lane_rst), .rd_en(1'b1), .rd_empty(),
      .rd_valid(core_valid), .rd_data(core_lane_word), .rd_level()
  );

  // CORE AND QR PATTERNS
  logic [15:0] qr_count;
  logic        qr_beat;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) core_pattern <= 16'h0001;
    else core_pattern <= {core_pattern[14:0], core_pattern[15] ^ core_pattern[13]
                          ^ core_pattern[12] ^ core_pattern[10]};
  end

  always_ff @(posedge qr_clk or posedge qr_rst) begin
    if (qr_rst) qr_count <= '0;
    else qr_count <= qr_count + 1'b1;
  end

  sync_bit u_qr_beat (.clk(sys_clk), .rst(sys_rst), .d(qr_count[15]), .q(qr_beat));

  // TX LANES
  logic [55:0] tx_hold;
  logic [15:0] up_hold;

  always_ff @(posedge lane_clk or posedge lane_rst) begin
    if (lane_rst) begin
      tx_hold <= '0;
      up_hold <= '0;
    end else begin
      if (rx_valid) tx_hold <= rx_lane_word;
      if (dn_valid) up_hold[7:0] <= dn_lane_word;
      if (core_valid) up_hold[15:8] <= core_lane_word[15:8] ^ core_lane_word[7:0];
    end
  end

  assign tx_d = tx_hold;
  assign up_d = up_hold;

  // REFERENCE
  logic [1:0]  trig_meta;
  logic [24:0] ref_count;
  logic        ref_beat;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      trig_meta <= '0;
      ref_count <= '0;
    end else begin
      trig_meta <= {trig_meta[0], frame_trig};
      if (trig_meta == 2'b01) ref_count <= '0;
      else ref_count <= ref_count + 1'b1;
    end
  end

  sync_bit u_ref_beat (.clk(sys_clk), .rst(sys_rst), .d(ref_count[24]), .q(ref_beat));

  // ETHERNET LOOPBACK
  logic       eth_valid;
  logic [9:0] eth_word;

  async_fifo #(.WIDTH(10), .DEPTH(16)) u_eth_fifo (
      .wr_clk(eth_rx_clk), .wr_rst(eth_rx_rst), .wr_en(1'b1),
      .wr_data({rx_ctl_fall, rx_ctl_rise, rx_nibble_fall, rx_nibble_rise}),
      .wr_full(), .wr_drop(), .wr_level(),
      .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_en(1'b1), .rd_empty(),
      .rd_valid(eth_valid), .rd_data(eth_word), .rd_level()
  );

  logic [7:0] mdio_count;
  logic       mdio_seen;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      {tx_ctl_fall, tx_ctl_rise, tx_nibble_fall, tx_nibble_rise} <= '0;
      mdio_count <= '0;
      mdio_seen  <= 1'b0;
    end else begin
      if (eth_valid) {tx_ctl_fall, tx_ctl_rise, tx_nibble_fall, tx_nibble_rise} <= eth_word;
      mdio_count <= mdio_count + 1'b1;
      if (mdio_count == 8'd0) mdio_seen <= mdio_in;
    end
  end

  assign mdc       = mdio_count[5];
  assign mdio_out  = 1'b0;
  assign mdio_oe   = mdio_count[7] && !mdio_seen;
  assign phy_rst_n = !sys_rst;

  // STATUS LEDS
  assign led = {ref_beat, qr_beat, pll_b_lock, pll_a_lock};

endmodule
