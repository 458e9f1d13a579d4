// Host end of the register handshake into one clock domain.
module reg_link_host #(
    parameter int TIMEOUT    = 4096,
    parameter bit PAIR_RESET = 1'b1     // 0 only in the directed reset test
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        we,
    input  logic [16:0] addr,
    input  logic [31:0] wdata,
    output logic        busy,
    output logic        done,
    output logic [2:0]  status,
    output logic [31:0] rdata,

    output logic        link_req,
    output logic        link_we,
    output logic [16:0] link_addr,
    output logic [31:0] link_wdata,
    output logic        link_hold,
    input  logic        link_ack,
    input  logic        link_ready,
    input  logic [1:0]  link_status,
    input  logic [31:0] link_rdata
);

  localparam logic [2:0] ST_OK      = 3'd0;
  localparam logic [2:0] ST_TIMEOUT = 3'd1;
  localparam logic [2:0] ST_BADADDR = 3'd2;
  localparam logic [2:0] ST_ABORTED = 3'd4;
  localparam logic [2:0] ST_BUSY    = 3'd6;

  localparam int HOLD_CYCLES = 16;
  localparam int WAIT_CYCLES = 128;

  // SYNCHRONIZERS
  // The acknowledge takes one flop more than the ready level. A far-end reset clears
  // both at once, so the ready drop is seen no later than the cleared toggle.
  logic ready_sync, ack_sync, ack_late;

  sync_bit u_ready (.clk(clk), .rst(rst), .d(link_ready), .q(ready_sync));
  sync_bit u_ack   (.clk(clk), .rst(rst), .d(link_ack),   .q(ack_sync));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ack_late <= 1'b0;
    else ack_late <= ack_sync;
  end

  // PAIR STATE
  // Every reset of either end passes through L_HOLD, which clears the request toggle
  // here and, through link_hold, the far end's copy, so neither end keeps a stale toggle.
  typedef enum logic [1:0] {L_HOLD, L_WAIT, L_RUN} link_state_t;

  link_state_t link_state;
  logic [7:0]  link_count;
  logic        force_hold;
  logic        link_up;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      link_state <= L_HOLD;
      link_count <= '0;
      link_hold  <= PAIR_RESET;
    end else if (!PAIR_RESET) begin
      link_state <= L_RUN;
      link_hold  <= 1'b0;
    end else begin
      case (link_state)
        L_HOLD: begin
          link_count <= link_count + 8'd1;
          if (link_count == 8'(HOLD_CYCLES - 1)) begin
            link_state <= L_WAIT;
            link_count <= '0;
            link_hold  <= 1'b0;
          end
        end
        L_WAIT: begin
          link_count <= link_count + 8'd1;
          if (ready_sync) begin
            link_state <= L_RUN;
          end else if (link_count == 8'(WAIT_CYCLES - 1)) begin
            link_state <= L_HOLD;
            link_count <= '0;
            link_hold  <= 1'b1;
          end
        end
        default: begin
          if (!ready_sync || force_hold) begin
            link_state <= L_HOLD;
            link_count <= '0;
            link_hold  <= 1'b1;
          end
        end
      endcase
    end
  end

  assign link_up = !PAIR_RESET || (link_state == L_RUN && ready_sync);

  // ACCESS
  typedef enum logic [1:0] {A_IDLE, A_WAIT, A_PEND} access_state_t;

  access_state_t state;
  logic [$clog2(TIMEOUT)-1:0] timer;
  logic timer_end;                      // timer is at TIMEOUT - 1, registered a cycle ahead

  assign busy = state != A_IDLE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= A_IDLE;
      timer      <= '0;
      timer_end  <= 1'b0;
      link_req   <= 1'b0;
      done       <= 1'b0;
      status     <= ST_OK;
      force_hold <= 1'b0;
    end else begin
      done       <= 1'b0;
      force_hold <= 1'b0;

      if (PAIR_RESET && link_state == L_HOLD) link_req <= 1'b0;

      case (state)
        A_IDLE: begin
          timer     <= '0;
          timer_end <= 1'b0;
          if (start) state <= A_WAIT;
        end

        A_WAIT: begin
          timer     <= timer + 1'b1;
          timer_end <= timer == ($clog2(TIMEOUT))'(TIMEOUT - 2);
          if (link_up && !force_hold) begin
            link_req <= ~link_req;
            state    <= A_PEND;
          end else if (timer_end) begin
            state  <= A_IDLE;
            done   <= 1'b1;
            status <= ST_TIMEOUT;
          end
        end

        default: begin
          timer     <= timer + 1'b1;
          timer_end <= timer == ($clog2(TIMEOUT))'(TIMEOUT - 2);
          if (PAIR_RESET && !link_up) begin
            state  <= A_IDLE;
            done   <= 1'b1;
            status <= ST_ABORTED;
          end else if (ack_late == link_req) begin
            state  <= A_IDLE;
            done   <= 1'b1;
            case (link_status)
              2'd0:    status <= ST_OK;
              2'd2:    status <= ST_BUSY;
              default: status <= ST_BADADDR;
            endcase
          end else if (timer_end) begin
            // The far clock may come back later, so the pending toggle is cleared at both
            // ends to keep the timed-out access from taking effect then.
            state      <= A_IDLE;
            done       <= 1'b1;
            status     <= ST_TIMEOUT;
            force_hold <= PAIR_RESET;
          end
        end
      endcase
    end
  end

  // REQUEST AND RESPONSE DATA
  // Both stay constant while a toggle is in flight, so they cross as bundled data.
  always_ff @(posedge clk) begin
    if (state == A_IDLE && start) begin
      link_we    <= we;
      link_addr  <= addr;
      link_wdata <= wdata;
    end
    if (state == A_PEND && ack_late == link_req) rdata <= link_rdata;
  end

endmodule
