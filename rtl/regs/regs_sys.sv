// Identity, fault, mute, address and host port registers on sys_clk.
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
    input  logic                  bus_req,
    input  logic                  bus_we,
    input  logic [16:0]           bus_addr,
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
    input  logic                  soft_mute,      // core_clk, asynchronous here
    input  logic [2:0]            soft_sources,   // core_clk, asynchronous here

    // HOST PORT EVENTS
    input  logic                  rx_frame,
    input  logic                  rx_crc_error,
    input  logic                  request,
    input  logic                  request_drop,
    input  logic                  timeout,
    input  logic                  aborted,
    input  logic                  arp_reply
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

  assign sticky_events = {12'd0, soft_sync[3:1], 1'b0, 16'(fault_live)};
  assign live_word     = {12'd0, soft_sync[3:1], soft_sync[0], 1'b0, hard_mute, 14'(fault_live)};
  assign sticky_word   = sticky;

  // ETH_RX_CLK RESET PULSE
  // The host's own requests arrive on eth_rx_clk, so a held reset of that domain could
  // never be cleared. Bit 6 therefore runs for ETH_RESET cycles and clears itself.
  logic [$clog2(ETH_RESET)-1:0] eth_reset_count;

  // REGISTER ACCESS
  // Reads take two cycles. The first picks a word in each group of 16 addresses, the
  // second picks the group, which keeps either step within a sys_clk cycle.
  logic [11:0] offset;
  logic [2:0]  clock_index;
  logic        read_step, read_bad;
  logic [1:0]  read_group;
  logic [31:0] group_config, group_count, group_clock;

  assign offset      = bus_addr[11:0];
  assign clock_index = bus_addr[2:0];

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
      read_bad       <= 1'b0;
      read_group     <= '0;
      group_config   <= '0;
      group_count    <= '0;
      group_clock    <= '0;
      bus_ack        <= 1'b0;
      bus_status     <= 2'd0;
      bus_rdata      <= '0;
    end else begin
      read_step <= bus_req;
      bus_ack   <= read_step;
      sticky    <= sticky | (sticky_events & 32'h000E_3FFF);

      if (domain_rst_req[6]) begin
        eth_reset_count <= eth_reset_count + 1'b1;
        if (eth_reset_count == ($clog2(ETH_RESET))'(ETH_RESET - 1)) domain_rst_req[6] <= 1'b0;
      end

      // FIRST STEP AND WRITES
      if (bus_req) begin
        read_group   <= offset[5:4];
        group_config <= '0;
        group_count  <= '0;
        group_clock  <= '0;

        case (offset[3:0])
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
          default: ;
        endcase

        case (offset[3:0])
          4'h0:    group_count <= frame_count;
          4'h1:    group_count <= crc_count;
          4'h2:    group_count <= request_count;
          4'h3:    group_count <= drop_count;
          4'h4:    group_count <= timeout_count;
          4'h5:    group_count <= abort_count;
          4'h6:    group_count <= arp_count;
          default: ;
        endcase

        if (offset[3] == 1'b0 && 32'(clock_index) < CLOCKS)
          group_clock[9:0] <= clock_count[10*clock_index +: 10];
        else if (offset[3:0] == 4'h8)
          group_clock <= 32'(WINDOW);

        case (offset)
          12'h000, 12'h001, 12'h002, 12'h004, 12'h005, 12'h006, 12'h007, 12'h008, 12'h009,
          12'h00A, 12'h00B, 12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h016,
          12'h028:
            read_bad <= bus_addr[16:12] != 5'd0;
          12'h020, 12'h021, 12'h022, 12'h023, 12'h024, 12'h025, 12'h026, 12'h027:
            read_bad <= bus_addr[16:12] != 5'd0 || 32'(clock_index) >= CLOCKS;
          default:
            read_bad <= 1'b1;
        endcase

        if (bus_we && bus_addr[16:12] == 5'd0) begin
          case (offset)
            12'h002: scratch <= bus_wdata;
            12'h005: sticky <= (sticky & ~bus_wdata) | (sticky_events & 32'h000E_3FFF);
            12'h006: {host_mute, force_mute} <= bus_wdata[1:0];
            12'h007: begin
              domain_rst_req[5:0] <= bus_wdata[5:0];
              if (bus_wdata[6]) begin
                domain_rst_req[6] <= 1'b1;
                eth_reset_count   <= '0;
              end
            end
            12'h008: mac_addr[47:32] <= bus_wdata[15:0];
            12'h009: mac_addr[31:0] <= bus_wdata;
            12'h00A: ip_addr <= bus_wdata;
            default: ;
          endcase
        end
      end

      // SECOND STEP
      if (read_step) begin
        bus_status <= read_bad ? 2'd1 : 2'd0;
        case (read_group)
          2'd0:    bus_rdata <= read_bad ? '0 : group_config;
          2'd1:    bus_rdata <= read_bad ? '0 : group_count;
          default: bus_rdata <= read_bad ? '0 : group_clock;
        endcase
      end
    end
  end

endmodule
