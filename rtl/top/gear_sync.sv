// Start-up sequence of one x2 gearbox interface, run on the free clock.
module gear_sync #(
    parameter int STEP = 8            // clk cycles between steps
) (
    input  logic clk,
    input  logic rst,
    input  logic hold,                // level, restarts the sequence
    output logic eclk_stop,
    output logic gear_rst,
    output logic ready
);

  // The divider and the gearboxes leave reset while the edge clock is
  // stopped, so they all start on the same edge clock cycle.
  typedef enum logic [1:0] {
    STOPPING,
    RESETTING,
    RELEASING,
    RUNNING
  } state_t;

  localparam int COUNT_BITS = $clog2(STEP + 1);

  state_t                  state;
  logic   [COUNT_BITS-1:0] count;
  logic                    hold_near;

  // The hold comes from the register blocks across the die and is registered here first,
  // so the sequence and its outputs follow it one clk cycle later.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) hold_near <= 1'b1;
    else hold_near <= hold;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= STOPPING;
      count <= '0;
    end else if (hold_near) begin
      state <= STOPPING;
      count <= '0;
    end else if (state != RUNNING) begin
      if (count == COUNT_BITS'(STEP)) begin
        count <= '0;
        state <= state_t'(state + 2'd1);
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // OUTPUTS
  // Registered, because they drive asynchronous clock controls.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      eclk_stop <= 1'b1;
      gear_rst  <= 1'b1;
      ready     <= 1'b0;
    end else begin
      eclk_stop <= hold_near || (state != RUNNING);
      gear_rst  <= hold_near || (state == STOPPING) || (state == RESETTING);
      ready     <= !hold_near && (state == RUNNING);
    end
  end

endmodule
