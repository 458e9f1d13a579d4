// Soft mute on core_clk for the downlink correction.
module mute_soft (
    input  logic       clk,          // core_clk
    input  logic       rst,
    input  logic       host_mute,    // sys_clk register, asynchronous here
    input  logic       coef_valid,
    input  logic       set_valid,    // precoder weight set active
    output logic       soft_mute,
    output logic       host_mute_core,
    output logic [2:0] soft_sources  // host, no weight set, coefficients invalid
);

  logic host_sync;

  sync_bit u_host (.clk(clk), .rst(rst), .d(host_mute), .q(host_sync));

  assign host_mute_core = host_sync;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      soft_sources <= 3'b111;
      soft_mute    <= 1'b1;
    end else begin
      soft_sources <= {host_sync, ~set_valid, ~coef_valid};
      soft_mute    <= host_sync | ~set_valid | ~coef_valid;
    end
  end

endmodule
