// Core registers on core_clk, with the capture memory read port.
module regs_core #(
    parameter bit          PAIR_RESET  = 1'b1,
    parameter logic [39:0] SCHED_RESET = 40'hAA_801A_A801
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
    input  logic        reader_error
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

  // REGISTER ACCESS
  // SCHED0 is staged and both words of the schedule change together on the SCHED1
  // write, so the frame timing never sees half a schedule.
  logic [31:0] sched_low;
  logic        capture_read, capture_in_range;

  assign capture_read     = bus_addr[16];
  assign capture_in_range = bus_addr[15:0] < 16'(CAPTURE_WORDS);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sched_type  <= SCHED_RESET;
      sched_low   <= SCHED_RESET[31:0];
      cal_request <= 1'b0;
      cap_source  <= 1'b0;
      cap_slot    <= '0;
      cap_symbol  <= '0;
      cap_frame   <= '0;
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
          cap_rd_addr <= bus_addr[14:0];
        end
      end

      if (cap_rd_ack) begin
        bus_ack    <= 1'b1;
        bus_status <= cap_rd_busy ? 2'd2 : 2'd0;
        bus_rdata  <= {8'd0, cap_rd_data};
      end

      if (bus_req && !capture_read) begin
        bus_ack    <= 1'b1;
        bus_status <= 2'd0;
        bus_rdata  <= '0;
        case (bus_addr[11:0])
          12'h000: begin
            bus_rdata <= sched_type[31:0];
            if (bus_we) sched_low <= bus_wdata;
          end
          12'h001: begin
            bus_rdata[7:0] <= sched_type[39:32];
            if (bus_we) sched_type <= {bus_wdata[7:0], sched_low};
          end
          12'h004: begin
            bus_rdata <= {8'd0, cap_frame, 1'b0, cap_symbol, 3'd0, cap_slot, 3'd0, cap_source};
            if (bus_we) begin
              cap_source <= bus_wdata[0];
              cap_slot   <= bus_wdata[8:4];
              cap_symbol <= bus_wdata[14:12];
              cap_frame  <= bus_wdata[23:16];
            end
          end
          12'h005: begin
            if (bus_we) begin
              cap_arm    <= bus_wdata[0];
              cap_cancel <= bus_wdata[1];
            end
          end
          12'h006: bus_rdata <= {3'd0, cap_words, 13'd0, cap_done, cap_writing, cap_armed};
          12'h008: if (bus_we) cal_request <= bus_wdata[0];
          12'h009: bus_rdata[4:0] <= {soft_mute, pre_set_valid, det_set_valid, cal_pending, coef_valid};
          12'h010: bus_rdata <= smp_count;
          12'h011: bus_rdata <= tx_count;
          12'h012: bus_rdata <= soft_count;
          12'h013: bus_rdata <= qam_count;
          12'h014: bus_rdata <= reader_count;
          default: bus_status <= 2'd1;
        endcase
      end
    end
  end

endmodule
