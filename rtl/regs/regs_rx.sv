// Radio RX link registers on rx_sclk.
module regs_rx #(
    parameter bit PAIR_RESET = 1'b1,
    parameter int LANES      = 14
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
    input  logic               rx_lock,
    input  logic               far_lock,
    input  logic               far_lock_stable,
    input  logic               far_train,
    input  logic               far_mute,
    input  logic [1:0]         rf_epoch,
    input  logic [3:0]         train_state,
    input  logic [4:0]         last_slot,
    input  logic [11:0]        last_block,
    input  logic [15:0]        crc_errors,
    input  logic [15:0]        lock_losses,
    input  logic [15:0]        fifo_drops,
    input  logic               rf_relock,       // pulse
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

  // COUNTER
  logic [15:0] relock_count;

  reg_counter #(.WIDTH(16)) u_relock (.clk, .rst, .event_in(rf_relock), .count(relock_count));

  // READ SELECT
  // The host holds the address from before its request toggle, so the address decode is
  // registered here. That takes the crossing out of the read path and leaves the read word
  // an AND-OR of one-hot flags, one a register and one a lane.
  localparam int REGISTERS = 6;

  logic [REGISTERS-1:0] select;
  logic [LANES-1:0]     lane_select;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select      <= '0;
      lane_select <= '0;
    end else begin
      for (int r = 0; r < REGISTERS; r++) select[r] <= bus_addr[11:0] == 12'(r);
      for (int l = 0; l < LANES; l++) lane_select[l] <= bus_addr[11:0] == 12'(16 + l);
    end
  end

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (select[0]) read_word |= {16'd0, train_state, 2'd0, rf_epoch, 3'd0, far_mute, far_train, far_lock_stable, far_lock,
                           rx_lock};
    if (select[1]) read_word |= {11'd0, last_slot, 4'd0, last_block};
    if (select[2]) read_word |= {16'd0, crc_errors};
    if (select[3]) read_word |= {16'd0, lock_losses};
    if (select[4]) read_word |= {16'd0, fifo_drops};
    if (select[5]) read_word |= {16'd0, relock_count};
    for (int l = 0; l < LANES; l++)
      if (lane_select[l])
        read_word |= {15'd0, lane_at_end[l], 2'd0, lane_word_delay[2*l +: 2], 2'd0,
                      lane_slip[2*l +: 2], 1'b0, lane_tap[7*l +: 7]};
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
        bus_status <= (select == '0 && lane_select == '0) ? 2'd1 : 2'd0;
        bus_rdata  <= read_word;
      end
    end
  end

endmodule
