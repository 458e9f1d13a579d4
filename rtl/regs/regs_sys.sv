// Identity, fault, mute, address, host port and PHY management registers on sys_clk.
module regs_sys #(
    parameter logic [31:0] ID          = 32'h4D49_4D4F,    // "MIMO"
    parameter logic [31:0] VERSION     = 32'h0001_0000,
    parameter logic [47:0] MAC_RESET   = 48'h02_4D_49_52_00_01,
    parameter logic [31:0] IP_RESET    = 32'hC0A8_0A02,    // 192.168.10.2
    parameter logic [15:0] UDP_PORT    = 16'd50000,
    parameter int          CLOCKS      = 8,
    parameter int          WINDOW      = 2048,
    parameter int          ETH_RESET   = 64       // sys_clk cycles of the eth_rx_clk reset pulse
) (
    input  logic                  clk,
    input  logic                  rst,

    // BUS
    // The write enable and the address come one cycle ahead of bus_req, with bus_next.
    input  logic                  bus_next,       // bus_req follows in the next cycle
    input  logic                  bus_next_we,
    input  logic [16:0]           bus_next_addr,
    input  logic                  bus_req,
    input  logic [31:0]           bus_wdata,
    output logic                  bus_ack,
    output logic [1:0]            bus_status,
    output logic [31:0]           bus_rdata,

    // CONFIGURATION
    output logic [47:0]           mac_addr,
    output logic [31:0]           ip_addr,
    output logic                  force_mute,
    output logic                  host_mute,
    output logic [6:0]            domain_rst_req,

    // FAULTS
    input  logic [CLOCKS+5:0]     fault_live,
    input  logic [10*CLOCKS-1:0]  clock_count,
    input  logic                  hard_mute,
    input  logic                  sys_clk_lost,
    input  logic                  soft_mute,      // core_clk, asynchronous here
    input  logic [2:0]            soft_sources,   // core_clk, asynchronous here

    // HOST PORT EVENTS
    input  logic                  rx_frame,
    input  logic                  rx_crc_error,
    input  logic                  request,
    input  logic                  request_drop,
    input  logic                  timeout,
    input  logic                  aborted,
    input  logic                  arp_reply,

    // PHY MANAGEMENT
    output logic [4:0]            mdio_phy_address,
    output logic                  mdio_command,       // with bus_wdata
    output logic                  mdio_clear_ignored,
    input  logic [3:0]            mdio_status,        // {ignored, no_phy, done, busy}
    input  logic [15:0]           mdio_read_data
);

  // SOFT MUTE STATUS
  logic [3:0] soft_sync;

  sync_bit #(.WIDTH(4)) u_soft (
      .clk(clk), .rst(rst), .d({soft_sources, soft_mute}), .q(soft_sync)
  );

  // COUNTERS
  logic [31:0] frame_count, crc_count, request_count, drop_count;
  logic [31:0] timeout_count, abort_count, arp_count;

  reg_counter u_frames   (.clk, .rst, .event_in(rx_frame),     .count(frame_count));
  reg_counter u_crc      (.clk, .rst, .event_in(rx_crc_error), .count(crc_count));
  reg_counter u_requests (.clk, .rst, .event_in(request),      .count(request_count));
  reg_counter u_drops    (.clk, .rst, .event_in(request_drop), .count(drop_count));
  reg_counter u_timeouts (.clk, .rst, .event_in(timeout),      .count(timeout_count));
  reg_counter u_aborts   (.clk, .rst, .event_in(aborted),       .count(abort_count));
  reg_counter u_arp      (.clk, .rst, .event_in(arp_reply),    .count(arp_count));

  // FAULT WORDS
  // A source that is active in the cycle of a clearing write stays set.
  logic [31:0] live_word, sticky_word, sticky_events;
  logic [31:0] sticky, scratch;

  assign sticky_events = {12'd0, soft_sync[3:1], 1'b0, sys_clk_lost, 1'b0, 14'(fault_live)};
  assign live_word     = {12'd0, soft_sync[3:1], soft_sync[0], sys_clk_lost, hard_mute, 14'(fault_live)};
  assign sticky_word   = sticky;

  // ETH_RX_CLK RESET PULSE
  // The host's own requests arrive on eth_rx_clk, so a held reset of that domain could
  // never be cleared. Bit 6 therefore runs for ETH_RESET cycles and clears itself.
  logic [$clog2(ETH_RESET)-1:0] eth_reset_count;

  // ADDRESS DECODE
  // The address is decoded in the cycle before bus_req, so each register is written
  // through one registered strobe and no path from the address crosses the die. Writes
  // land and reads return in the same cycles as with a decode on bus_req.
  localparam int W_SCRATCH = 0, W_STICKY = 1, W_MUTE = 2, W_DOMAIN = 3, W_MAC_HIGH = 4;
  localparam int W_MAC_LOW = 5, W_IP = 6;
  localparam int W_MDIO_CTRL = 7, W_MDIO_CMD = 8, W_MDIO_STATUS = 9;

  logic [11:0] next_offset;
  logic [2:0]  next_clock;
  logic        next_local;
  logic [9:0]  write_hit;                // one strobe per writable register, with bus_req
  logic [3:0]  read_word;                // the word within a group of 16
  logic [1:0]  read_group;
  logic        read_bad;

  assign next_offset = bus_next_addr[11:0];
  assign next_clock  = bus_next_addr[2:0];
  assign next_local  = bus_next_addr[16:12] == 5'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_hit  <= '0;
      read_word  <= '0;
      read_group <= '0;
      read_bad   <= 1'b0;
    end else begin
      write_hit <= '0;
      if (bus_next) begin
        read_word  <= next_offset[3:0];
        read_group <= next_offset[5:4];

        case (next_offset)
          12'h000, 12'h001, 12'h002, 12'h004, 12'h005, 12'h006, 12'h007, 12'h008, 12'h009,
          12'h00A, 12'h00B, 12'h00C, 12'h00D, 12'h00E, 12'h00F, 12'h010, 12'h011, 12'h012,
          12'h013, 12'h014, 12'h015, 12'h016, 12'h028:
            read_bad <= !next_local;
          12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025, 12'h026, 12'h027:
            read_bad <= !next_local || 32'(next_clock) >= CLOCKS;
          default:
            read_bad <= 1'b1;
        endcase

        if (bus_next_we && next_local) begin
          case (next_offset)
            12'h002: write_hit[W_SCRATCH]  <= 1'b1;
            12'h005: write_hit[W_STICKY]   <= 1'b1;
            12'h006: write_hit[W_MUTE]     <= 1'b1;
            12'h007: write_hit[W_DOMAIN]   <= 1'b1;
            12'h008: write_hit[W_MAC_HIGH] <= 1'b1;
            12'h009: write_hit[W_MAC_LOW]  <= 1'b1;
            12'h00A: write_hit[W_IP]       <= 1'b1;
            12'h00C: write_hit[W_MDIO_CTRL]   <= 1'b1;
            12'h00D: write_hit[W_MDIO_CMD]    <= 1'b1;
            12'h00E: write_hit[W_MDIO_STATUS] <= 1'b1;
            default: ;
          endcase
        end
      end
    end
  end

  // REGISTERS
  logic read_step;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      mac_addr       <= MAC_RESET;
      ip_addr        <= IP_RESET;
      force_mute     <= 1'b0;
      host_mute      <= 1'b0;
      domain_rst_req <= '0;
      eth_reset_count <= '0;
      sticky         <= '0;
      scratch        <= '0;
      read_step      <= 1'b0;
      bus_ack        <= 1'b0;
      bus_status     <= 2'd0;
    end else begin
      read_step <= bus_req;
      bus_ack   <= read_step;
      sticky    <= sticky | (sticky_events & 32'h000E_BFFF);

      if (domain_rst_req[6]) begin
        eth_reset_count <= eth_reset_count + 1'b1;
        if (eth_reset_count == ($clog2(ETH_RESET))'(ETH_RESET - 1)) domain_rst_req[6] <= 1'b0;
      end

      if (write_hit[W_SCRATCH]) scratch <= bus_wdata;
      if (write_hit[W_STICKY]) sticky <= (sticky & ~bus_wdata) | (sticky_events & 32'h000E_BFFF);
      if (write_hit[W_MUTE]) {host_mute, force_mute} <= bus_wdata[1:0];
      if (write_hit[W_DOMAIN]) begin
        domain_rst_req[5:0] <= bus_wdata[5:0];
        if (bus_wdata[6]) begin
          domain_rst_req[6] <= 1'b1;
          eth_reset_count   <= '0;
        end
      end
      if (write_hit[W_MAC_HIGH]) mac_addr[47:32] <= bus_wdata[15:0];
      if (write_hit[W_MAC_LOW]) mac_addr[31:0] <= bus_wdata;
      if (write_hit[W_IP]) ip_addr <= bus_wdata;

      if (read_step) bus_status <= read_bad ? 2'd1 : 2'd0;
    end
  end

  // PHY MANAGEMENT
  always_ff @(posedge clk or posedge rst) begin
    if (rst) mdio_phy_address <= '0;
    else if (write_hit[W_MDIO_CTRL]) mdio_phy_address <= bus_wdata[4:0];
  end

  assign mdio_command       = write_hit[W_MDIO_CMD];
  assign mdio_clear_ignored = write_hit[W_MDIO_STATUS] && bus_wdata[3];

  // READ DATA
  // Reads take two cycles. The first picks a word in each group of 16 addresses, the
  // second picks the group.
  logic [31:0] group_config, group_count, group_clock;

  always_ff @(posedge clk) begin
    if (bus_req) begin
      group_config <= '0;
      group_count  <= '0;
      group_clock  <= '0;

      case (read_word)
        4'h0: group_config <= ID;
        4'h1: group_config <= VERSION;
        4'h2: group_config <= scratch;
        4'h4: group_config <= live_word;
        4'h5: group_config <= sticky_word;
        4'h6: group_config[1:0] <= {host_mute, force_mute};
        4'h7: group_config[6:0] <= domain_rst_req;
        4'h8: group_config[15:0] <= mac_addr[47:32];
        4'h9: group_config <= mac_addr[31:0];
        4'hA: group_config <= ip_addr;
        4'hB: group_config[15:0] <= UDP_PORT;
        4'hC: group_config[4:0] <= mdio_phy_address;
        4'hE: group_config[3:0] <= mdio_status;
        4'hF: group_config[15:0] <= mdio_read_data;
        default: ;
      endcase

      case (read_word)
        4'h0:    group_count <= frame_count;
        4'h1:    group_count <= crc_count;
        4'h2:    group_count <= request_count;
        4'h3:    group_count <= drop_count;
        4'h4:    group_count <= timeout_count;
        4'h5:    group_count <= abort_count;
        4'h6:    group_count <= arp_count;
        default: ;
      endcase

      if (read_word[3] == 1'b0 && 32'(read_word[2:0]) < CLOCKS)
        group_clock[9:0] <= clock_count[10*read_word[2:0] +: 10];
      else if (read_word == 4'h8)
        group_clock <= 32'(WINDOW);
    end

    if (read_step) begin
      case (read_group)
        2'd0:    bus_rdata <= read_bad ? '0 : group_config;
        2'd1:    bus_rdata <= read_bad ? '0 : group_count;
        default: bus_rdata <= read_bad ? '0 : group_clock;
      endcase
    end
  end

endmodule
