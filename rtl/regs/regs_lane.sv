// Frame timing, TX link and user up link registers on lane_clk.
module regs_lane #(
    parameter bit          PAIR_RESET = 1'b1,
    parameter logic [15:0] L_TX_RESET = 16'd9830        // 80 us in lane_clk cycles
) (
    input  logic        clk,
    input  logic        rst,

    // HANDSHAKE
    input  logic        link_req,
    input  logic        link_we,
    input  logic [16:0] link_addr,
    input  logic [31:0] link_wdata,
    input  logic        link_hold,
    output logic        link_ack,
    output logic        link_ready,
    output logic [1:0]  link_status,
    output logic [31:0] link_rdata,

    // FRAME TIMING
    output logic [15:0] l_tx,
    input  logic        trig_synced,
    input  logic        trig_missing_seen,
    input  logic        frame_valid,
    input  logic        event_overrun,
    input  logic [7:0]  trig_resyncs,
    input  logic [7:0]  trig_misses,
    input  logic [7:0]  realigns,
    input  logic [7:0]  tx_jumps,

    // TX LINK
    input  logic        tx_training,
    input  logic        tx_muted,
    input  logic [15:0] tx_late_words,
    input  logic [15:0] tx_missing_words,
    input  logic [15:0] tx_stray_words,

    // USER UP LINK
    input  logic        up_training,
    input  logic        up_window_open,
    input  logic [4:0]  up_window_slot,
    input  logic [15:0] up_windows,
    input  logic [15:0] up_late_vectors,
    input  logic [15:0] up_missing_vectors
);

  logic        bus_req, bus_we, bus_ack;
  logic [31:0] bus_rdata;
  logic [1:0]  bus_status;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] bus_addr;        // bits 16:12 select the domain at the host
  logic [31:0] bus_wdata;       // upper bits unused here
  /* verilator lint_on UNUSEDSIGNAL */

  reg_link_target #(.PAIR_RESET(PAIR_RESET)) u_target (
      .clk, .rst,
      .link_req, .link_we, .link_addr, .link_wdata, .link_hold,
      .link_ack, .link_ready, .link_status, .link_rdata,
      .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata
  );

  // REGISTER ACCESS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      l_tx       <= L_TX_RESET;
      bus_ack    <= 1'b0;
      bus_status <= 2'd0;
      bus_rdata  <= '0;
    end else begin
      bus_ack <= bus_req;
      if (bus_req) begin
        bus_status <= 2'd0;
        bus_rdata  <= '0;
        case (bus_addr[11:0])
          12'h000: begin
            bus_rdata[15:0] <= l_tx;
            if (bus_we) l_tx <= bus_wdata[15:0];
          end
          12'h004: bus_rdata[3:0] <= {event_overrun, frame_valid, trig_missing_seen, trig_synced};
          12'h005: bus_rdata <= {tx_jumps, realigns, trig_misses, trig_resyncs};
          12'h008: bus_rdata[1:0] <= {tx_muted, tx_training};
          12'h009: bus_rdata[15:0] <= tx_late_words;
          12'h00A: bus_rdata[15:0] <= tx_missing_words;
          12'h00B: bus_rdata[15:0] <= tx_stray_words;
          12'h010: bus_rdata[12:0] <= {up_window_slot, 6'd0, up_window_open, up_training};
          12'h011: bus_rdata[15:0] <= up_windows;
          12'h012: bus_rdata[15:0] <= up_late_vectors;
          12'h013: bus_rdata[15:0] <= up_missing_vectors;
          default: bus_status <= 2'd1;
        endcase
      end
    end
  end

endmodule
