// Register request execution on sys_clk, one request at a time with one waiting.
module host_exec #(
    parameter int MAX_BURST = 256
) (
    input  logic        clk,
    input  logic        rst,

    // REQUEST
    input  logic        req_valid,
    input  logic [47:0] req_mac,
    input  logic [31:0] req_ip,
    input  logic [15:0] req_port,
    input  logic [15:0] req_seq,
    input  logic [7:0]  req_opcode,
    input  logic [31:0] req_addr,
    input  logic [15:0] req_count,
    input  logic [31:0] req_wdata,
    output logic        req_drop,

    // ACCESS
    output logic [5:0]  acc_start,      // one strobe for each target, indexed as acc_select
    output logic        acc_we,
    output logic [16:0] acc_addr,
    output logic [31:0] acc_wdata,
    output logic [5:0]  acc_select,     // one-hot, 0 sys and d + 1 handshake d
    output logic        sys_next,       // acc_start[0] follows in the next cycle
    output logic        next_we,
    output logic [16:0] next_addr,
    input  logic        acc_done,
    input  logic [2:0]  acc_status,
    input  logic [31:0] acc_rdata,

    // REPLY
    output logic        reply_valid,
    output logic [47:0] reply_mac,
    output logic [31:0] reply_ip,
    output logic [15:0] reply_port,
    output logic [15:0] reply_seq,
    output logic [7:0]  reply_opcode,
    output logic [7:0]  reply_status,
    output logic [31:0] reply_addr,
    output logic [8:0]  reply_words,
    input  logic        reply_done,
    input  logic [7:0]  buf_rd_addr,
    output logic [31:0] buf_rd_data,

    // EVENTS
    output logic        ev_request,
    output logic        ev_timeout,
    output logic        ev_aborted
);

  localparam logic [7:0] OP_READ  = 8'd1;
  localparam logic [7:0] OP_WRITE = 8'd2;
  localparam logic [7:0] OP_BURST = 8'd3;

  localparam logic [2:0] ST_OK       = 3'd0;
  localparam logic [2:0] ST_TIMEOUT  = 3'd1;
  localparam logic [2:0] ST_BADADDR  = 3'd2;
  localparam logic [2:0] ST_BADOP    = 3'd3;
  localparam logic [2:0] ST_ABORTED  = 3'd4;
  localparam logic [2:0] ST_BADCOUNT = 3'd5;
  localparam logic [2:0] ST_BUSY     = 3'd6;

  // WAITING REQUEST
  logic        wait_full;
  logic [47:0] wait_mac;
  logic [31:0] wait_ip, wait_addr, wait_wdata;
  logic [15:0] wait_port, wait_seq, wait_count;
  logic [7:0]  wait_opcode;
  logic        take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wait_full <= 1'b0;
      req_drop  <= 1'b0;
    end else begin
      req_drop <= req_valid && wait_full && !take;
      if (take) wait_full <= 1'b0;
      if (req_valid && (!wait_full || take)) wait_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && (!wait_full || take)) begin
      wait_mac    <= req_mac;
      wait_ip     <= req_ip;
      wait_port   <= req_port;
      wait_seq    <= req_seq;
      wait_opcode <= req_opcode;
      wait_addr   <= req_addr;
      wait_count  <= req_count;
      wait_wdata  <= req_wdata;
    end
  end

  // REPLY BUFFER
  (* no_rw_check *) logic [31:0] reply_buffer [MAX_BURST];   // filled and sent in turn
  logic        buf_write;
  logic [7:0]  buf_wr_addr;
  logic [31:0] buf_wr_data;

  // Three read cycles. The register behind the block RAM feeds only the next one, so it
  // can be placed beside the RAM and take the RAM's 5 ns clock-to-output alone. Yosys does
  // not use the RAM's output register for this.
  logic [31:0] buf_rd_word, buf_rd_near;

  always_ff @(posedge clk) begin
    if (buf_write) reply_buffer[buf_wr_addr] <= buf_wr_data;
    buf_rd_word <= reply_buffer[buf_rd_addr];
    buf_rd_near <= buf_rd_word;
    buf_rd_data <= buf_rd_near;
  end

  // ACTIVE REQUEST
  // The opcode and count checks are made when the request is taken, so E_CHECK only selects.
  logic [31:0] active_wdata;
  logic        count_bad, op_single, op_burst, op_write;
  logic [8:0]  burst_last;

  always_ff @(posedge clk) begin
    if (take) begin
      reply_mac         <= wait_mac;
      reply_ip          <= wait_ip;
      reply_port        <= wait_port;
      reply_seq         <= wait_seq;
      reply_opcode      <= wait_opcode;
      reply_addr        <= wait_addr;
      active_wdata      <= wait_wdata;
      count_bad         <= wait_count == 16'd0 || wait_count > 16'(MAX_BURST);
      op_single         <= wait_opcode == OP_READ || wait_opcode == OP_WRITE;
      op_burst          <= wait_opcode == OP_BURST;
      op_write          <= wait_opcode == OP_WRITE;
      burst_last        <= 9'(wait_count - 16'd1);
    end
  end

  // EXECUTION
  typedef enum logic [2:0] {E_IDLE, E_CHECK, E_ACCESS, E_WAIT, E_NEXT, E_REPLY} state_t;

  state_t      state;
  logic [8:0]  done_words, last_word;
  logic [31:0] word_addr;
  logic        any_busy;
  logic [2:0]  domain;
  logic        domain_ok, last_now;

  assign take = state == E_IDLE && wait_full;

  logic [5:0] select_q;
  logic       domain_ok_q;

  always_comb begin
    domain    = 3'd1;
    domain_ok = word_addr[31:17] == '0;
    if (!word_addr[16]) begin
      domain = word_addr[14:12];
      if (word_addr[15] || word_addr[14:12] > 3'd5) domain_ok = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      select_q    <= '0;
      domain_ok_q <= 1'b0;
      last_now    <= 1'b0;
    end else begin
      select_q    <= 6'(1) << domain;
      domain_ok_q <= domain_ok;
      last_now    <= done_words == last_word;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= E_IDLE;
      reply_valid  <= 1'b0;
      reply_status <= '0;
      reply_words  <= '0;
      last_word    <= '0;
      done_words   <= '0;
      word_addr    <= '0;
      any_busy     <= 1'b0;
      acc_start    <= '0;
      acc_we       <= 1'b0;
      acc_select   <= '0;
      buf_write    <= 1'b0;
      ev_request   <= 1'b0;
      ev_timeout   <= 1'b0;
      ev_aborted   <= 1'b0;
    end else begin
      acc_start  <= '0;
      buf_write  <= 1'b0;
      ev_request <= 1'b0;
      ev_timeout <= 1'b0;
      ev_aborted <= 1'b0;

      case (state)
        E_IDLE: begin
          if (wait_full) begin
            state      <= E_CHECK;
            ev_request <= 1'b1;
            done_words <= '0;
            any_busy   <= 1'b0;
            word_addr  <= wait_addr;
          end
        end

        E_CHECK: begin
          state        <= E_ACCESS;
          reply_status <= {5'd0, ST_OK};
          if (op_single) begin
            last_word <= 9'd0;
          end else if (op_burst) begin
            last_word <= burst_last;
            if (count_bad) begin
              reply_status <= {5'd0, ST_BADCOUNT};
              state        <= E_REPLY;
            end
          end else begin
            reply_status <= {5'd0, ST_BADOP};
            state        <= E_REPLY;
          end
        end

        E_ACCESS: begin
          if (!domain_ok_q) begin
            reply_status <= {5'd0, ST_BADADDR};
            state        <= E_REPLY;
          end else begin
            acc_start  <= select_q;
            acc_we     <= op_write;
            acc_select <= select_q;
            state      <= E_WAIT;
          end
        end

        E_WAIT: begin
          if (acc_done) begin
            if (acc_status == ST_OK || acc_status == ST_BUSY) begin
              if (acc_status == ST_BUSY) any_busy <= 1'b1;
              buf_write   <= !op_write;
              done_words  <= done_words + 9'd1;
              word_addr   <= word_addr + 32'd1;
              state       <= state_t'(last_now ? E_REPLY : E_NEXT);
              if (last_now && (acc_status == ST_BUSY || any_busy))
                reply_status <= {5'd0, ST_BUSY};
            end else begin
              reply_status <= {5'd0, acc_status};
              ev_timeout   <= acc_status == ST_TIMEOUT;
              ev_aborted   <= acc_status == ST_ABORTED;
              state        <= E_REPLY;
            end
          end
        end

        // the decode of the next word's address and its last-word compare are registered here
        E_NEXT: state <= E_ACCESS;

        default: begin
          reply_words <= op_write ? 9'd0 : done_words;
          reply_valid <= 1'b1;
          if (reply_valid && reply_done) begin
            reply_valid <= 1'b0;
            state       <= E_IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS AND BUFFER DATA
  always_ff @(posedge clk) begin
    if (state == E_ACCESS && domain_ok_q) begin
      acc_addr  <= word_addr[16:0];
      acc_wdata <= active_wdata;
    end
    if (state == E_WAIT && acc_done) begin
      buf_wr_addr <= done_words[7:0];
      buf_wr_data <= acc_rdata;
    end
  end

  // The sys registers decode the address of the next access a cycle ahead.
  assign sys_next  = state == E_ACCESS && domain_ok_q && select_q[0];
  assign next_we   = op_write;
  assign next_addr = word_addr[16:0];

endmodule
