// Frame timing, TX link and user up link registers on lane_clk.
module regs_lane #(
    parameter bit          PAIR_RESET = 1'b1,
    parameter logic [15:0] L_TX_RESET = 16'd9830        // 80 us in lane_clk cycles
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        config_rst,      // L_TX, without the lock sources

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

  // READ SELECT
  // The host holds the address from before its request toggle, so the address decode is
  // registered here. That takes the crossing out of the read path and leaves the read word
  // an AND-OR of one-hot flags.
  localparam int R_L_TX = 0, R_TRIG = 1, R_TRIG_COUNTS = 2, R_TX = 3, R_TX_LATE = 4;
  localparam int R_TX_MISSING = 5, R_TX_STRAY = 6, R_UP = 7, R_UP_WINDOWS = 8, R_UP_LATE = 9;
  localparam int R_UP_MISSING = 10, REGISTERS = 11;
  // register r answers at OFFSETS[12r+11:12r]
  localparam logic [12*REGISTERS-1:0] OFFSETS = {
      12'h013, 12'h012, 12'h011, 12'h010, 12'h00B, 12'h00A, 12'h009, 12'h008, 12'h005, 12'h004,
      12'h000};

  logic [REGISTERS-1:0] select;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) select <= '0;
    else for (int r = 0; r < REGISTERS; r++) select[r] <= bus_addr[11:0] == OFFSETS[12*r +: 12];
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (select[R_L_TX]) read_word |= {16'd0, l_tx};
    if (select[R_TRIG]) read_word |= {28'd0, event_overrun, frame_valid, trig_missing_seen, trig_synced};
    if (select[R_TRIG_COUNTS]) read_word |= {tx_jumps, realigns, trig_misses, trig_resyncs};
    if (select[R_TX]) read_word |= {30'd0, tx_muted, tx_training};
    if (select[R_TX_LATE]) read_word |= {16'd0, tx_late_words};
    if (select[R_TX_MISSING]) read_word |= {16'd0, tx_missing_words};
    if (select[R_TX_STRAY]) read_word |= {16'd0, tx_stray_words};
    if (select[R_UP]) read_word |= {19'd0, up_window_slot, 6'd0, up_window_open, up_training};
    if (select[R_UP_WINDOWS]) read_word |= {16'd0, up_windows};
    if (select[R_UP_LATE]) read_word |= {16'd0, up_late_vectors};
    if (select[R_UP_MISSING]) read_word |= {16'd0, up_missing_vectors};
  end

  // HOST SETTING
  // L_TX keeps what the host wrote while a loss of PLL A lock holds the domain in reset.
  // bus_req is low for the whole domain reset, so no write lands here then.
  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst) l_tx <= L_TX_RESET;
    else if (bus_req && bus_we && select[R_L_TX]) l_tx <= bus_wdata[15:0];
  end

  // REGISTER ACCESS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      bus_ack    <= 1'b0;
      bus_status <= 2'd0;
      bus_rdata  <= '0;
    end else begin
      bus_ack <= bus_req;
      if (bus_req) begin
        bus_status <= (select == '0) ? 2'd1 : 2'd0;
        bus_rdata  <= read_word;
      end
    end
  end

endmodule
