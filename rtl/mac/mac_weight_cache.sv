// Double-buffered cache of one block's 96 weights, read one antenna of all six users a cycle.
module mac_weight_cache #(
  parameter int WIDTH = 34
) (
  input  logic                 clk,
  input  logic                 rst,

  // LOAD
  input  logic                 load_buffer,
  input  logic [1:0]           ld_valid,
  input  logic [6:0]           ld_addr0,
  input  logic [6:0]           ld_addr1,
  input  logic [WIDTH-1:0]     ld_data0,
  input  logic [WIDTH-1:0]     ld_data1,

  // READ
  // User u reads at {read_buffer[u], read_antenna[4u+3:4u]}, so a reader can give each user
  // its own copy of the address.
  input  logic [5:0]           read_buffer,
  input  logic [23:0]          read_antenna,
  // One cycle after the address, user u's word is read_lane1[u] ? read_data1 : read_data0,
  // in bits WIDTH*u +: WIDTH. The reader makes that choice, so the RAM read ends at a register.
  output logic [6*WIDTH-1:0]   read_data0,
  output logic [6*WIDTH-1:0]   read_data1,
  output logic [5:0]           read_lane1
);

  for (genvar u = 0; u < 6; u++) begin : g_user
    logic [WIDTH-1:0] lane0 [32];
    logic [WIDTH-1:0] lane1 [32];

    // The two load words may hit the same user in one cycle, so each word lane writes its own
    // copy and a flag per entry remembers which copy holds the newest word. The flags are one
    // vector and not an array: Yosys would take an array as a memory, pull the users' address
    // registers into its read ports and merge the six reads into one.
    logic [31:0] from_lane1;              // entry {buffer, antenna}

    wire write0 = ld_valid[0] && ld_addr0[6:4] == 3'(u);
    wire write1 = ld_valid[1] && ld_addr1[6:4] == 3'(u);

    always_ff @(posedge clk) begin
      if (write0) lane0[{load_buffer, ld_addr0[3:0]}] <= ld_data0;
      if (write1) lane1[{load_buffer, ld_addr1[3:0]}] <= ld_data1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        from_lane1 <= '0;
      end else begin
        if (write0) from_lane1[{load_buffer, ld_addr0[3:0]}] <= 1'b0;
        if (write1) from_lane1[{load_buffer, ld_addr1[3:0]}] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      read_data0[WIDTH*u +: WIDTH] <= lane0[{read_buffer[u], read_antenna[4*u +: 4]}];
      read_data1[WIDTH*u +: WIDTH] <= lane1[{read_buffer[u], read_antenna[4*u +: 4]}];
      read_lane1[u]                <= from_lane1[{read_buffer[u], read_antenna[4*u +: 4]}];
    end
  end

endmodule
