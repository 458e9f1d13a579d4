// User down link registers on dn_sclk.
module regs_dn #(
    parameter bit PAIR_RESET = 1'b1,
    parameter int LANES      = 2
) (
    input  logic               clk,
    input  logic               rst,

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

    // STATUS
    input  logic               dn_lock,
    input  logic               far_lock,
    input  logic               far_lock_stable,
    input  logic               far_train,
    input  logic               window_open,
    input  logic [3:0]         train_state,
    input  logic [15:0]        parity_errors,
    input  logic [15:0]        lost_blocks,      // blocks of indices sent on as zero
    input  logic [15:0]        windows,
    input  logic [15:0]        windows_cut,
    input  logic [15:0]        lock_losses,
    input  logic [15:0]        fifo_drops,
    input  logic [7*LANES-1:0] lane_tap,
    input  logic [2*LANES-1:0] lane_slip,
    input  logic [2*LANES-1:0] lane_word_delay,
    input  logic [LANES-1:0]   lane_at_end
);

  logic        bus_req, bus_ack;
  logic [31:0] bus_rdata;
  logic [1:0]  bus_status;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] bus_addr;        // bits 16:12 select the domain at the host
  logic        bus_we;          // every register here is read-only
  logic [31:0] bus_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  reg_link_target #(.PAIR_RESET(PAIR_RESET)) u_target (
      .clk, .rst,
      .link_req, .link_we, .link_addr, .link_wdata, .link_hold,
      .link_ack, .link_ready, .link_status, .link_rdata,
      .bus_req, .bus_we, .bus_addr, .bus_wdata, .bus_ack, .bus_status, .bus_rdata
  );

  // LANE WORDS
  logic [3:0]  lane;
  logic [31:0] lane_word;

  assign lane      = bus_addr[3:0];
  assign lane_word = 32'(lane) < LANES
                     ? {15'd0, lane_at_end[lane[0]], 2'd0, lane_word_delay[2*lane[0] +: 2],
                        2'd0, lane_slip[2*lane[0] +: 2], 1'b0, lane_tap[7*lane[0] +: 7]}
                     : '0;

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
        if (bus_addr[11:4] == 8'h01 && 32'(lane) < LANES) begin
          bus_rdata <= lane_word;
        end else begin
          case (bus_addr[11:0])
            12'h000: bus_rdata[8:0] <= {train_state, window_open, far_train, far_lock_stable,
                                        far_lock, dn_lock};
            12'h001: bus_rdata[15:0] <= lost_blocks;
            12'h002: bus_rdata[15:0] <= parity_errors;
            12'h003: bus_rdata[15:0] <= windows;
            12'h004: bus_rdata[15:0] <= windows_cut;
            12'h005: bus_rdata[15:0] <= lock_losses;
            12'h006: bus_rdata[15:0] <= fifo_drops;
            default: bus_status <= 2'd1;
          endcase
        end
      end
    end
  end

endmodule
