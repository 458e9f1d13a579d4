`timescale 1ns / 1ps

module qr_standin #(
    parameter int PILOTS = 9
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    output logic        ch_rd_en,
    output logic [13:0] ch_rd_addr,
    input  logic [33:0] ch_rd_data,
    output logic        w_valid,
    output logic [13:0] w_addr,
    output logic [33:0] w_data,
    output logic        busy,
    output logic        done
);

  localparam int WORDS = 9600;
  localparam int PERIOD = 104;
  localparam int WRITE_OFFSET = 6 * PERIOD + 19;   // block b from edge 104 (b + 6) + 20
  localparam int LAST = 105 * PERIOD + 114;        // done taken at edge 11,035

  logic [33:0] estimates[PILOTS * WORDS];
  logic [33:0] weights[PILOTS * WORDS];

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = ".";
    $readmemh({path, "/est.hex"}, estimates);
    $readmemh({path, "/w.hex"}, weights);
  end

  // JOB STATE
  int     count;                 // edges since the start edge
  int     pilot;                 // identified from the first word read, -1 before
  int     read_mismatches;       // words read that differ from the identified pilot
  int     jobs, starts_while_busy;
  longint write_count;
  int     read_pipe[3];

  function automatic int read_address(input int n);
    int block = n / PERIOD, offset = n % PERIOD, user, k;
    if (block >= 100 || offset >= 96) return -1;
    user = offset / 16;
    k = offset % 16;
    return 96 * block + 16 * user + (k < 8 ? 2 * k : 2 * (k - 8) + 1);
  endfunction

  function automatic int match_pilot(input logic [33:0] word);
    for (int p = 0; p < PILOTS; p++)
      if (estimates[p * WORDS] == word) return p;
    return -1;
  endfunction

  always @(posedge clk) begin
    int address, n, block, offset;
    w_valid <= 1'b0;
    done <= 1'b0;
    ch_rd_en <= 1'b0;
    if (rst) begin
      busy <= 1'b0;
      count <= 0;
      read_pipe[0] <= -1;
      read_pipe[1] <= -1;
      read_pipe[2] <= -1;
    end else begin
      if (start && busy) starts_while_busy++;

      // channel word two cycles after its read
      if (read_pipe[2] >= 0) begin
        if (read_pipe[2] == 0) begin
          pilot <= match_pilot(ch_rd_data);
          if (match_pilot(ch_rd_data) < 0) read_mismatches++;
        end else if (pilot < 0 || ch_rd_data != estimates[pilot * WORDS + read_pipe[2]]) begin
          read_mismatches++;
        end
      end
      read_pipe[2] <= read_pipe[1];
      read_pipe[1] <= read_pipe[0];
      read_pipe[0] <= -1;

      if (start && !busy) begin
        busy <= 1'b1;
        count <= 1;
        pilot <= -1;
        read_mismatches <= 0;
        jobs++;
        address = read_address(0);
        ch_rd_en <= 1'b1;
        ch_rd_addr <= 14'(address);
        read_pipe[0] <= address;
      end else if (busy) begin
        n = count;
        count <= count + 1;
        address = read_address(n);
        if (address >= 0) begin
          ch_rd_en <= 1'b1;
          ch_rd_addr <= 14'(address);
          read_pipe[0] <= address;
        end
        if (n >= WRITE_OFFSET) begin
          block = (n - WRITE_OFFSET) / PERIOD;
          offset = (n - WRITE_OFFSET) % PERIOD;
          if (block < 100 && offset < 96) begin
            w_valid <= 1'b1;
            w_addr <= 14'(96 * block + offset);
            w_data <= pilot < 0 ? '0 : weights[pilot * WORDS + 96 * block + offset];
            write_count++;
          end
        end
        if (n == LAST) begin
          done <= 1'b1;
          busy <= 1'b0;
        end
      end
    end
  end

endmodule
