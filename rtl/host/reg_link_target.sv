// Far end of the register handshake, driving a register bus in its own clock domain.
module reg_link_target #(
    parameter bit PAIR_RESET = 1'b1     // 0 only in the directed reset test
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        link_req,
    input  logic        link_we,
    input  logic [16:0] link_addr,
    input  logic [31:0] link_wdata,
    input  logic        link_hold,
    output logic        link_ack,
    output logic        link_ready,
    output logic [1:0]  link_status,
    output logic [31:0] link_rdata,

    output logic        bus_req,
    output logic        bus_we,
    output logic [16:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_ack,
    input  logic [1:0]  bus_status,
    input  logic [31:0] bus_rdata
);

  // PAIR RESET
  // link_hold resets this end asynchronously, so a pending toggle is dropped even while
  // the clock is stopped. After a reset of this domain the end stays not ready until it
  // has seen one hold from the host, which clears the host's toggle first.
  logic pair_reset, hold_seen, own_reset;

  sync_bit #(.RESET_VALUE(1'b1)) u_pair (
      .clk(clk), .rst(rst | (PAIR_RESET & link_hold)), .d(1'b0), .q(pair_reset)
  );
  sync_bit u_hold (.clk(clk), .rst(rst), .d(link_hold), .q(hold_seen));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) own_reset <= PAIR_RESET;
    else if (hold_seen) own_reset <= 1'b0;
  end

  // REQUEST EDGE
  logic req_sync, seen, pending;

  sync_bit u_req (.clk(clk), .rst(pair_reset), .d(link_req), .q(req_sync));

  always_ff @(posedge clk or posedge pair_reset) begin
    if (pair_reset) begin
      link_ready  <= 1'b0;
      seen        <= 1'b0;
      pending     <= 1'b0;
      bus_req     <= 1'b0;
      link_ack    <= 1'b0;
      link_status <= 2'd0;
      link_rdata  <= '0;
    end else begin
      link_ready <= !own_reset;
      bus_req    <= 1'b0;

      if (link_ready && !pending && req_sync != seen) begin
        seen    <= req_sync;
        pending <= 1'b1;
        bus_req <= 1'b1;
      end

      if (pending && bus_ack) begin
        pending     <= 1'b0;
        link_status <= bus_status;
        link_rdata  <= bus_rdata;
      end

      if (!pending && !bus_req) link_ack <= seen;
    end
  end

  // The host holds these for the whole access.
  assign bus_we    = link_we;
  assign bus_addr  = link_addr;
  assign bus_wdata = link_wdata;

endmodule
