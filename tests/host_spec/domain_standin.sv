`timescale 1ps / 1fs

module domain_standin #(
    parameter int DOMAIN = 0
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

    // TESTBENCH CONTROL
    input  int          stall_cycles,      // extra cycles before an answer
    input  logic        capture_writing,
    output logic        taken,             // pulse when an access is taken
    output logic        done,              // pulse when an access takes effect
    output logic        done_we,
    output logic [16:0] done_addr,
    output logic [31:0] done_wdata,
    output logic [31:0] done_rdata,
    output logic [1:0]  done_status
);

  import register_map::*;

  localparam logic [1:0] LINK_OK       = 2'd0;
  localparam logic [1:0] LINK_BAD_ADDR = 2'd1;
  localparam logic [1:0] LINK_BUSY     = 2'd2;

  // REGISTERS
  logic [31:0] values [64];
  logic [31:0] sched0_staged;
  logic        armed;

  function automatic logic [31:0] read_value(input logic [31:0] address);
    far_register_t r = far_register(address);
    if (is_capture(address)) return unit_value(address) & r.mask;
    if (r.writable) return values[address[5:0]] & r.mask;
    if (DOMAIN == CORE && address == 32'h1006) return {31'b0, armed};
    if (r.mask == 0) return 32'h0;
    if (r.reset != 0) return r.reset;
    return unit_value(address) & r.mask;
  endfunction

  task automatic reset_registers();
    for (int i = 0; i < 64; i++) begin
      far_register_t r = far_register({16'h0, 4'(DOMAIN + 1), 6'h0, 6'(i)});
      values[i] = r.reset;
    end
    sched0_staged = 32'h801A_A801;
    armed = 1'b0;
  endtask

  initial reset_registers();

  // TARGET END
  // A domain reset clears the target end and the registers. A hold clears only the
  // target end, and the end becomes ready on the third clock edge after its first hold
  // out of reset has ended.
  logic        seen_hold, req_meta, req_sync, busy;
  logic [1:0]  hold_gone;
  int          countdown;
  logic        taken_we;
  logic [16:0] taken_addr;
  logic [31:0] taken_wdata;

  always @(posedge clk or posedge rst or posedge link_hold) begin
    if (rst) begin
      seen_hold  <= 1'b0;
      hold_gone  <= '0;
      link_ready <= 1'b0;
      req_meta   <= 1'b0;
      req_sync   <= 1'b0;
      link_ack   <= 1'b0;
      busy       <= 1'b0;
      taken      <= 1'b0;
      done       <= 1'b0;
      reset_registers();
    end else if (link_hold) begin
      seen_hold  <= 1'b1;
      hold_gone  <= '0;
      link_ready <= 1'b0;
      req_meta   <= 1'b0;
      req_sync   <= 1'b0;
      link_ack   <= 1'b0;
      busy       <= 1'b0;
      taken      <= 1'b0;
      done       <= 1'b0;
    end else begin
      hold_gone  <= {hold_gone[0], seen_hold};
      link_ready <= hold_gone[1];
      req_meta   <= link_req;
      req_sync   <= req_meta;
      taken      <= 1'b0;
      done       <= 1'b0;

      if (busy) begin
        if (countdown > 0) begin
          countdown <= countdown - 1;
        end else begin
          logic [31:0]   address;
          far_register_t r;
          logic [1:0]    status;
          logic [31:0]   data;
          address = {15'h0, taken_addr};
          r       = far_register(address);
          status  = LINK_OK;
          data    = 32'h0;
          if (!r.exists || domain_of(address) != DOMAIN || (taken_we && is_capture(address))) begin
            status = LINK_BAD_ADDR;
          end else if (taken_we) begin
            if (DOMAIN == CORE && address == 32'h1000) sched0_staged = taken_wdata;
            else if (DOMAIN == CORE && address == 32'h1001) begin
              values[0] = sched0_staged;
              values[1] = taken_wdata;
            end else if (DOMAIN == CORE && address == 32'h1005) begin
              if (taken_wdata[0]) armed = 1'b1;
              if (taken_wdata[1]) armed = 1'b0;
            end else if (r.writable) values[address[5:0]] = taken_wdata;
          end else begin
            data = read_value(address);
            if (is_capture(address) && capture_writing) status = LINK_BUSY;
          end
          link_status <= status;
          link_rdata  <= data;
          link_ack    <= req_sync;
          busy        <= 1'b0;
          done        <= 1'b1;
          done_we     <= taken_we;
          done_addr   <= taken_addr;
          done_wdata  <= taken_wdata;
          done_rdata  <= data;
          done_status <= status;
        end
      end else if (link_ready && req_sync != link_ack) begin
        busy        <= 1'b1;
        taken       <= 1'b1;
        taken_we    <= link_we;
        taken_addr  <= link_addr;
        taken_wdata <= link_wdata;
        // A capture read takes six cycles on the register bus.
        countdown   <= stall_cycles + (is_capture({15'h0, link_addr}) && !link_we ? 5 : 0);
      end
    end
  end

endmodule
