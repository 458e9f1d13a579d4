// Dual-clock FIFO with gray-coded pointers and a reset shared by both sides.
module async_fifo #(
    parameter int WIDTH = 72,
    parameter int DEPTH = 16,
    parameter bit OUTPUT_REG = 1'b0,   // block RAM with its output register, data a read cycle after rd_valid
    localparam int ADDR = $clog2(DEPTH)
) (
    input  logic             wr_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  logic             wr_rst,      // asynchronous assert, also synchronized to the read side
    /* verilator lint_on SYNCASYNCNET */
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    output logic             wr_drop,     // write refused, one cycle later
    output logic [ADDR:0]    wr_level,

    input  logic             rd_clk,
    input  logic             rd_rst,      // asynchronous assert
    input  logic             rd_en,
    output logic             rd_empty,
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data,
    output logic [ADDR:0]    rd_level
);

  function automatic logic [ADDR:0] to_gray(input logic [ADDR:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR:0] from_gray(input logic [ADDR:0] value);
    logic [ADDR:0] result;
    result[ADDR] = value[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  if (DEPTH < 2 || DEPTH != 1 << ADDR) begin : g_depth_check
    $error("async_fifo: DEPTH must be a power of two");
  end

  // SHARED RESET
  // Either reset holds both sides. The write side takes the read side's reset
  // asynchronously, so that its pointer drops even while its clock is stopped. The read
  // side takes the write side's reset through a synchronizer, so the read side changes
  // only at its own edges. A write pointer cleared by a write reset reaches the read
  // flags at the fourth read edge at the earliest, and the read side is cleared by the third.
  /* verilator lint_off SYNCASYNCNET */
  logic wr_reset;            // also loaded into wr_full and wr_drop
  /* verilator lint_on SYNCASYNCNET */
  logic rd_reset;

  sync_bit #(.RESET_VALUE(1'b1)) u_wr_reset (
      .clk(wr_clk), .rst(wr_rst | rd_rst), .d(1'b0), .q(wr_reset)
  );
  sync_bit #(.RESET_VALUE(1'b1)) u_rd_reset (
      .clk(rd_clk), .rst(rd_rst), .d(wr_rst), .q(rd_reset)
  );

  // STORAGE
  // The inferred memory is declared outside the generate branch, so that its cells
  // keep the name u_fifo.mem that the crossing check's storage rules match.
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off UNDRIVEN */
  logic [WIDTH-1:0] mem [DEPTH];
  /* verilator lint_on UNDRIVEN */
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ADDR:0]    wr_bin, wr_gray, rd_bin, rd_gray;
  logic             wr_accept, rd_fire;

  if (OUTPUT_REG) begin : g_ebr
    ebr_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_ram (
        .wr_clk (wr_clk),
        .wr_en  (wr_accept),
        .wr_addr(wr_bin[ADDR-1:0]),
        .wr_data(wr_data),
        .rd_clk (rd_clk),
        .rd_en  (rd_fire),
        .rd_addr(rd_bin[ADDR-1:0]),
        .rd_data(rd_data)
    );
  end else begin : g_inferred
    always_ff @(posedge wr_clk) begin
      if (wr_accept) mem[wr_bin[ADDR-1:0]] <= wr_data;
    end

    always_ff @(posedge rd_clk) begin
      if (rd_fire) rd_data <= mem[rd_bin[ADDR-1:0]];
    end
  end

  // Each side keeps its pointer and the pointer's successor in binary and Gray
  // code and compares both with the other side's pointer, so the enable only
  // selects between two finished results. The flags compare Gray codes, which
  // keeps the Gray-to-binary conversion off their path. A full FIFO differs
  // from the read pointer in the two top Gray bits.
  localparam logic [ADDR:0] FULL_MASK = (ADDR + 1)'(3) << (ADDR - 1);

  // WRITE SIDE
  logic [ADDR:0] wr_bin_plus1, wr_gray_plus1, rd_gray_sync, rd_bin_sync;
  logic [ADDR:0] rd_gray_held;   // rd_gray_sync a cycle later, in step with rd_bin_sync

  assign wr_accept = wr_en && !wr_full;

  sync_bit #(.WIDTH(ADDR + 1)) u_rd_gray (
      .clk(wr_clk), .rst(wr_reset), .d(rd_gray), .q(rd_gray_sync)
  );

  always_ff @(posedge wr_clk or posedge wr_reset) begin
    if (wr_reset) begin
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_bin_plus1  <= (ADDR + 1)'(1);
      wr_gray_plus1 <= to_gray((ADDR + 1)'(1));
      rd_gray_held  <= '0;
      rd_bin_sync   <= '0;
      wr_level      <= '0;
    end else begin
      if (wr_accept) begin
        wr_bin        <= wr_bin_plus1;
        wr_gray       <= wr_gray_plus1;
        wr_bin_plus1  <= wr_bin_plus1 + 1'b1;
        wr_gray_plus1 <= to_gray(wr_bin_plus1 + 1'b1);
      end
      rd_gray_held <= rd_gray_sync;
      rd_bin_sync  <= from_gray(rd_gray_sync);
      wr_level     <= wr_accept ? wr_bin_plus1 - rd_bin_sync : wr_bin - rd_bin_sync;
    end
  end

  // The writer's flags are cleared by the write reset alone and take the read side's
  // reset at a write edge, so they change only at write edges. A write accepted in the
  // cycle that the read reset arrives is lost with the rest of the contents.
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_full <= 1'b1;
      wr_drop <= 1'b0;
    end else begin
      wr_full <= wr_reset || (wr_accept ? wr_gray_plus1 == (rd_gray_held ^ FULL_MASK)
                                        : wr_gray == (rd_gray_held ^ FULL_MASK));
      wr_drop <= wr_en && !wr_accept && !wr_reset;
    end
  end

  // READ SIDE
  logic [ADDR:0] rd_bin_plus1, rd_gray_plus1, wr_gray_sync, wr_bin_sync;
  logic [ADDR:0] wr_gray_held;   // wr_gray_sync a cycle later, in step with wr_bin_sync

  assign rd_fire = rd_en && !rd_empty;

  sync_bit #(.WIDTH(ADDR + 1)) u_wr_gray (
      .clk(rd_clk), .rst(rd_reset), .d(wr_gray), .q(wr_gray_sync)
  );

  always_ff @(posedge rd_clk or posedge rd_reset) begin
    if (rd_reset) begin
      rd_bin        <= '0;
      rd_gray       <= '0;
      rd_bin_plus1  <= (ADDR + 1)'(1);
      rd_gray_plus1 <= to_gray((ADDR + 1)'(1));
      wr_gray_held  <= '0;
      wr_bin_sync   <= '0;
      rd_empty      <= 1'b1;
      rd_valid      <= 1'b0;
      rd_level      <= '0;
    end else begin
      if (rd_fire) begin
        rd_bin        <= rd_bin_plus1;
        rd_gray       <= rd_gray_plus1;
        rd_bin_plus1  <= rd_bin_plus1 + 1'b1;
        rd_gray_plus1 <= to_gray(rd_bin_plus1 + 1'b1);
      end
      wr_gray_held <= wr_gray_sync;
      wr_bin_sync  <= from_gray(wr_gray_sync);
      rd_empty     <= rd_fire ? wr_gray_held == rd_gray_plus1 : wr_gray_held == rd_gray;
      rd_valid     <= rd_fire;
      rd_level     <= rd_fire ? wr_bin_sync - rd_bin_plus1 : wr_bin_sync - rd_bin;
    end
  end

endmodule
