// Core registers on core_clk, with the capture memory read port.
module regs_core #(
    parameter bit          PAIR_RESET  = 1'b1,
    parameter logic [39:0] SCHED_RESET = 40'hAA_801A_A801
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        config_rst,      // host settings, without the lock sources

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

    // SCHEDULE AND CALIBRATION
    output logic [39:0] sched_type,
    output logic        cal_request,     // pulse
    input  logic        cal_pending,
    input  logic        coef_valid,
    input  logic        det_set_valid,
    input  logic        pre_set_valid,
    input  logic        soft_mute,

    // CAPTURE CONTROL
    output logic        cap_source,      // 0 smp, 1 tx
    output logic [4:0]  cap_slot,
    output logic [2:0]  cap_symbol,
    output logic [7:0]  cap_frame,
    output logic        cap_arm,         // pulse
    output logic        cap_cancel,      // pulse
    input  logic        cap_armed,
    input  logic        cap_writing,
    input  logic        cap_done,
    input  logic [12:0] cap_words,

    // CAPTURE READ
    output logic        cap_rd_req,
    output logic [14:0] cap_rd_addr,
    input  logic        cap_rd_ack,
    input  logic [23:0] cap_rd_data,
    input  logic        cap_rd_busy,

    // STREAM EVENTS
    input  logic        smp_valid,
    input  logic        tx_valid,
    input  logic        soft_valid,
    input  logic        qam_valid,
    input  logic        reader_error,

    // UNIT EVENTS
    input  logic        det_overrun,     // pulses
    input  logic        pre_dropped,
    input  logic        pre_overflow,
    input  logic        tx_clipped,
    input  logic        cal_failed,
    input  logic [15:0] est_pilots,      // counts kept by the units
    input  logic [15:0] est_drops,
    input  logic [15:0] sets_published,
    input  logic [15:0] sets_discarded,
    input  logic [15:0] tx_fifo_drops,
    input  logic [15:0] up_fifo_drops,
    input  logic [15:0] dn_missing_vectors,
    input  logic [15:0] dn_late_vectors,
    input  logic [15:0] dn_unmatched_slots
);

  localparam int CAPTURE_WORDS = 19200;

  logic        bus_req, bus_we, bus_ack;
  logic [16:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic [1:0]  bus_status;

  reg_link_target #(.PAIR_RESET(PAIR_RESET)) u_target (
      .clk, .rst,
      .link_req, .link_we, .link_addr, .link_wdata, .link_hold,
      .link_ack, .link_ready, .link_status, .link_rdata,
      .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata
  );

  // COUNTERS
  logic [31:0] smp_count, tx_count, soft_count, qam_count, reader_count;

  reg_counter u_smp    (.clk, .rst, .event_in(smp_valid),    .count(smp_count));
  reg_counter u_tx     (.clk, .rst, .event_in(tx_valid),     .count(tx_count));
  reg_counter u_soft   (.clk, .rst, .event_in(soft_valid),   .count(soft_count));
  reg_counter u_qam    (.clk, .rst, .event_in(qam_valid),    .count(qam_count));
  reg_counter u_reader (.clk, .rst, .event_in(reader_error), .count(reader_count));

  logic [31:0] overrun_count, dropped_count, overflow_count, clipped_count, failed_count;

  reg_counter u_overrun  (.clk, .rst, .event_in(det_overrun),  .count(overrun_count));
  reg_counter u_dropped  (.clk, .rst, .event_in(pre_dropped),  .count(dropped_count));
  reg_counter u_overflow (.clk, .rst, .event_in(pre_overflow), .count(overflow_count));
  reg_counter u_clipped  (.clk, .rst, .event_in(tx_clipped),   .count(clipped_count));
  reg_counter u_failed   (.clk, .rst, .event_in(cal_failed),   .count(failed_count));

  // READ SELECT
  // The host holds the address from before its request toggle, so the address decode is
  // registered here. That takes the crossing out of the read path and leaves the read word
  // an AND-OR of one-hot flags.
  localparam int R_SCHED0 = 0, R_SCHED1 = 1, R_CAPTURE = 2, R_ARM = 3, R_CAP_STATUS = 4;
  localparam int R_CAL = 5, R_STATUS = 6, R_SMP = 7, R_TX = 8, R_SOFT = 9, R_QAM = 10;
  localparam int R_READER = 11, R_EST_PILOTS = 12, R_EST_DROPS = 13, R_SETS_PUBLISHED = 14;
  localparam int R_SETS_DISCARDED = 15, R_DET_OVERRUNS = 16, R_PRE_DROPPED = 17;
  localparam int R_PRE_OVERFLOWS = 18, R_TX_CLIPPED = 19, R_CAL_FAILURES = 20;
  localparam int R_TX_FIFO_DROPS = 21, R_UP_FIFO_DROPS = 22, R_QAM_MISSING = 23, R_QAM_LATE = 24;
  localparam int R_QAM_UNMATCHED = 25, REGISTERS = 26;
  // register r answers at OFFSETS[12r+11:12r]
  localparam logic [12*REGISTERS-1:0] OFFSETS = {
      12'h02C, 12'h02B, 12'h02A, 12'h029, 12'h028, 12'h024, 12'h023, 12'h022, 12'h021, 12'h020,
      12'h01B, 12'h01A, 12'h019, 12'h018,
      12'h014, 12'h013, 12'h012, 12'h011, 12'h010, 12'h009, 12'h008, 12'h006, 12'h005, 12'h004,
      12'h001, 12'h000};

  logic [REGISTERS-1:0] select;
  logic                 capture_read, capture_in_range;
  logic [14:0]          capture_addr;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select           <= '0;
      capture_read     <= 1'b0;
      capture_in_range <= 1'b0;
      capture_addr     <= '0;
    end else begin
      for (int r = 0; r < REGISTERS; r++) select[r] <= bus_addr[11:0] == OFFSETS[12*r +: 12];
      capture_read     <= bus_addr[16];
      capture_in_range <= bus_addr[15:0] < 16'(CAPTURE_WORDS);
      capture_addr     <= bus_addr[14:0];
    end
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (select[R_SCHED0]) read_word |= sched_type[31:0];
    if (select[R_SCHED1]) read_word |= {24'd0, sched_type[39:32]};
    if (select[R_CAPTURE])
      read_word |= {8'd0, cap_frame, 1'b0, cap_symbol, 3'd0, cap_slot, 3'd0, cap_source};
    if (select[R_CAP_STATUS]) read_word |= {3'd0, cap_words, 13'd0, cap_done, cap_writing, cap_armed};
    if (select[R_STATUS])
      read_word |= {27'd0, soft_mute, pre_set_valid, det_set_valid, cal_pending, coef_valid};
    if (select[R_SMP]) read_word |= smp_count;
    if (select[R_TX]) read_word |= tx_count;
    if (select[R_SOFT]) read_word |= soft_count;
    if (select[R_QAM]) read_word |= qam_count;
    if (select[R_READER]) read_word |= reader_count;
    if (select[R_EST_PILOTS]) read_word |= {16'd0, est_pilots};
    if (select[R_EST_DROPS]) read_word |= {16'd0, est_drops};
    if (select[R_SETS_PUBLISHED]) read_word |= {16'd0, sets_published};
    if (select[R_SETS_DISCARDED]) read_word |= {16'd0, sets_discarded};
    if (select[R_DET_OVERRUNS]) read_word |= overrun_count;
    if (select[R_PRE_DROPPED]) read_word |= dropped_count;
    if (select[R_PRE_OVERFLOWS]) read_word |= overflow_count;
    if (select[R_TX_CLIPPED]) read_word |= clipped_count;
    if (select[R_CAL_FAILURES]) read_word |= failed_count;
    if (select[R_TX_FIFO_DROPS]) read_word |= {16'd0, tx_fifo_drops};
    if (select[R_UP_FIFO_DROPS]) read_word |= {16'd0, up_fifo_drops};
    if (select[R_QAM_MISSING]) read_word |= {16'd0, dn_missing_vectors};
    if (select[R_QAM_LATE]) read_word |= {16'd0, dn_late_vectors};
    if (select[R_QAM_UNMATCHED]) read_word |= {16'd0, dn_unmatched_slots};
  end

  // HOST SETTINGS
  // These leave reset with the board or DOMAIN_RESET only, so they keep what the host
  // wrote while a loss of PLL lock holds the domain in reset. bus_req is low for the
  // whole domain reset, so no write lands here then.
  // SCHED0 is staged and both words of the schedule change together on the SCHED1
  // write, so the frame timing never sees half a schedule.
  logic [31:0] sched_low;

  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst) begin
      sched_type <= SCHED_RESET;
      sched_low  <= SCHED_RESET[31:0];
      cap_source <= 1'b0;
      cap_slot   <= '0;
      cap_symbol <= '0;
      cap_frame  <= '0;
    end else if (bus_req && bus_we && !capture_read) begin
      if (select[R_SCHED0]) sched_low <= bus_wdata;
      if (select[R_SCHED1]) sched_type <= {bus_wdata[7:0], sched_low};
      if (select[R_CAPTURE]) begin
        cap_source <= bus_wdata[0];
        cap_slot   <= bus_wdata[8:4];
        cap_symbol <= bus_wdata[14:12];
        cap_frame  <= bus_wdata[23:16];
      end
    end
  end

  // REGISTER ACCESS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cal_request <= 1'b0;
      cap_arm     <= 1'b0;
      cap_cancel  <= 1'b0;
      cap_rd_req  <= 1'b0;
      cap_rd_addr <= '0;
      bus_ack     <= 1'b0;
      bus_status  <= 2'd0;
      bus_rdata   <= '0;
    end else begin
      bus_ack     <= 1'b0;
      cal_request <= 1'b0;
      cap_arm     <= 1'b0;
      cap_cancel  <= 1'b0;
      cap_rd_req  <= 1'b0;

      if (bus_req && capture_read) begin
        if (bus_we || !capture_in_range) begin
          bus_ack    <= 1'b1;
          bus_status <= 2'd1;
          bus_rdata  <= '0;
        end else begin
          cap_rd_req  <= 1'b1;
          cap_rd_addr <= capture_addr;
        end
      end

      if (cap_rd_ack) begin
        bus_ack    <= 1'b1;
        bus_status <= cap_rd_busy ? 2'd2 : 2'd0;
        bus_rdata  <= {8'd0, cap_rd_data};
      end

      if (bus_req && !capture_read) begin
        bus_ack    <= 1'b1;
        bus_status <= (select == '0) ? 2'd1 : 2'd0;
        bus_rdata  <= read_word;
        if (bus_we) begin
          if (select[R_ARM]) begin
            cap_arm    <= bus_wdata[0];
            cap_cancel <= bus_wdata[1];
          end
          if (select[R_CAL]) cal_request <= bus_wdata[0];
        end
      end
    end
  end

endmodule
