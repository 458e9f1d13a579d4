// One 512 x 36 block of the capture memory, with a read output that is zero when not selected.
module capture_bank (
    input  logic        clk,
    input  logic        write,
    input  logic [8:0]  write_addr,
    input  logic [35:0] write_data,
    input  logic        read_select,
    input  logic [8:0]  read_addr,
    output logic [35:0] read_data
);

  (* no_rw_check *) logic [35:0] mem [512];    // a read that meets a write is flagged BUSY
  logic [35:0] raw, beside;
  logic        selected;

  always_ff @(posedge clk) begin
    if (write) mem[write_addr] <= write_data;
  end

  // The block RAM output takes 5 ns, so it goes straight into a register that has no
  // other load and can sit beside the RAM. A second register carries the word to the OR of
  // the banks, which may be placed far off. Clearing the first register when the bank is
  // not selected lets the banks be ORed.
  always_ff @(posedge clk) begin
    raw       <= mem[read_addr];
    selected  <= read_select;
    beside    <= selected ? raw : '0;
    read_data <= beside;
  end

endmodule
