// QR engine registers on qr_clk.
module regs_qr #(
    parameter bit          PAIR_RESET   = 1'b1,
    parameter logic [17:0] SIGMA2_RESET = 18'd295,      // 30 dB at the nominal receive gain
    parameter logic [17:0] GAIN_RESET   = 18'd75527
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        config_rst,      // settings, without the lock sources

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

    // CONFIGURATION
    output logic [1:0]  qr_mode,
    output logic [17:0] qr_sigma2,
    output logic [17:0] qr_gain,

    // STATUS
    input  logic        qr_start,
    input  logic        qr_done,
    input  logic        qr_busy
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

  // SET COUNTERS
  logic [31:0] set_count, cycle_count, last_cycles;

  reg_counter u_sets (.clk, .rst, .event_in(qr_done), .count(set_count));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cycle_count <= '0;
      last_cycles <= '0;
    end else begin
      if (qr_start) cycle_count <= 32'd1;
      else if (qr_busy && cycle_count != '1) cycle_count <= cycle_count + 32'd1;
      if (qr_done) last_cycles <= cycle_count;
    end
  end

  // SETTINGS
  // These keep what the host wrote while a loss of PLL B lock holds the domain in reset.
  // bus_req is low for the whole domain reset, so no write lands here then.
  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst) begin
      qr_mode   <= 2'd0;
      qr_sigma2 <= SIGMA2_RESET;
      qr_gain   <= GAIN_RESET;
    end else if (bus_req && bus_we) begin
      case (bus_addr[11:0])
        12'h000: qr_mode <= bus_wdata[1:0];
        12'h001: qr_sigma2 <= bus_wdata[17:0];
        12'h002: qr_gain <= bus_wdata[17:0];
        default: ;
      endcase
    end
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
        bus_status <= 2'd0;
        bus_rdata  <= '0;
        case (bus_addr[11:0])
          12'h000: bus_rdata[1:0] <= qr_mode;
          12'h001: bus_rdata[17:0] <= qr_sigma2;
          12'h002: bus_rdata[17:0] <= qr_gain;
          12'h004: bus_rdata <= set_count;
          12'h005: bus_rdata <= last_cycles;
          12'h006: bus_rdata[0] <= qr_busy;
          default: bus_status <= 2'd1;
        endcase
      end
    end
  end

endmodule
