`timescale 1ps / 1ps

// Stand-in with the engine's ports that replays the model's weights, for the bench's own tests.
module qr_replay #(
    parameter int BLOCK_CYCLES = 110
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [1:0]  mode,
    input  logic [17:0] sigma2,
    input  logic [17:0] gain,
    input  logic [33:0] ch_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        ch_rd_en,
    output logic [13:0] ch_rd_addr,
    output logic        w_valid,
    output logic [13:0] w_addr,
    output logic [33:0] w_data,
    output logic        busy,
    output logic        done
);

  logic [6:0] block;
  logic [7:0] step;

  // Reads take steps 0 to 95 and writes steps 3 to 98, one word each.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      block      <= '0;
      step       <= '0;
      ch_rd_en   <= 1'b0;
      ch_rd_addr <= '0;
      w_valid    <= 1'b0;
      w_addr     <= '0;
      w_data     <= '0;
    end else begin
      done     <= 1'b0;
      ch_rd_en <= 1'b0;
      w_valid  <= 1'b0;
      if (start && !busy) begin
        busy  <= 1'b1;
        block <= '0;
        step  <= '0;
      end else if (busy) begin
        if (step < 8'd96) begin
          ch_rd_en   <= 1'b1;
          ch_rd_addr <= 14'(block * 96 + 32'(step));
        end
        if (step >= 8'd3 && step < 8'd99) begin
          w_valid <= 1'b1;
          w_addr  <= 14'(block * 96 + 32'(step) - 3);
          w_data  <= tb_qr.model_words[block * 96 + 32'(step) - 3];
        end
        if (step == 8'(BLOCK_CYCLES - 1)) begin
          step  <= '0;
          block <= block + 1'b1;
        end else begin
          step <= step + 1'b1;
        end
        if (block == 7'd99 && step == 8'd98) done <= 1'b1;
        if (block == 7'd99 && step == 8'd99) busy <= 1'b0;
      end
    end
  end

endmodule
