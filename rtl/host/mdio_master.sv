// Clause 22 MDIO master that runs one management frame per command.
module mdio_master #(
    parameter int HALF_PERIOD = 26    // sys_clk cycles of MDC low and of MDC high
) (
    input  logic        clk,
    input  logic        rst,

    // COMMAND
    input  logic        command,            // write strobe of MDIO_CMD
    input  logic [1:0]  command_op,         // clause 22 code, 1 write, 2 read
    input  logic [4:0]  command_register,
    input  logic [15:0] command_data,
    input  logic [4:0]  phy_address,
    input  logic        clear_ignored,

    // STATUS
    output logic        busy,
    output logic        done,
    output logic        no_phy,
    output logic        ignored,
    output logic [15:0] read_data,

    // PINS
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] TA_WRITE = 2'b10;
  localparam int         BITS     = 64;
  localparam int         PHASE_WIDTH = $clog2(2 * HALF_PERIOD);
  localparam logic [PHASE_WIDTH-1:0] LAST_PHASE = PHASE_WIDTH'(2 * HALF_PERIOD - 1);
  localparam logic [PHASE_WIDTH-1:0] RISE_PHASE = PHASE_WIDTH'(HALF_PERIOD);

  // COMMAND DECODE
  logic valid_op, accept;

  assign valid_op = command_op == OP_WRITE || command_op == OP_READ;
  assign accept   = command && !busy && valid_op;

  // INPUT REGISTER
  // The pin is taken on every sys_clk edge, and the frame uses the value taken one cycle
  // before MDC rises, so read data is sampled 8 ns ahead of the edge that the PHY sees.
  logic mdio_sample;

  always_ff @(posedge clk) mdio_sample <= mdio_in;

  // FRAME
  logic [BITS-1:0]        frame;
  logic [6:0]             bit_index;   // 64 is the released bit time after the frame
  logic [PHASE_WIDTH-1:0] phase;
  logic                   reading, fall_edge, rise_edge, released;
  logic                   ta_sample;
  logic [15:0]            shift;

  assign fall_edge   = busy && phase == '0;
  assign rise_edge   = busy && phase == RISE_PHASE && bit_index < 7'(BITS);
  assign released    = bit_index >= 7'(BITS) || (reading && bit_index >= 7'd46);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      no_phy    <= 1'b0;
      ignored   <= 1'b0;
      read_data <= '0;
      mdc       <= 1'b0;
      mdio_out  <= 1'b1;
      mdio_oe   <= 1'b0;
      reading   <= 1'b0;
      frame     <= '1;
      bit_index <= '0;
      phase     <= '0;
      ta_sample <= 1'b1;
      shift     <= '0;
    end else begin
      // A set in the cycle of the clearing write wins.
      if (clear_ignored) ignored <= 1'b0;
      if (command && busy && valid_op) ignored <= 1'b1;

      if (accept) begin
        busy      <= 1'b1;
        done      <= 1'b0;
        no_phy    <= 1'b0;
        reading   <= command_op == OP_READ;
        frame     <= {32'hFFFF_FFFF, 2'b01, command_op, phy_address, command_register,
                      command_op == OP_READ ? 2'b11 : TA_WRITE,
                      command_op == OP_READ ? 16'hFFFF : command_data};
        bit_index <= 7'd0;
        phase     <= '0;
      end else if (busy) begin
        phase <= phase == LAST_PHASE ? '0 : phase + 1'b1;

        // MDC falling, next bit
        if (fall_edge) begin
          mdc      <= 1'b0;
          mdio_out <= frame[BITS-1];
          mdio_oe  <= !released;
          frame    <= {frame[BITS-2:0], 1'b1};
        end

        // MDC rising
        if (rise_edge) mdc <= 1'b1;

        // read sample
        if (rise_edge) begin
          shift <= {shift[14:0], mdio_sample};
          if (bit_index == 7'd47) ta_sample <= mdio_sample;
        end

        // end of a bit time
        if (phase == LAST_PHASE) begin
          bit_index <= bit_index + 1'b1;
          if (bit_index == 7'(BITS)) begin
            busy <= 1'b0;
            done <= 1'b1;
            if (reading) begin
              read_data <= shift;
              no_phy    <= ta_sample;
            end
          end
        end
      end
    end
  end

endmodule
