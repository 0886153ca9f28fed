// Reset synchronizer whose output asserts and releases on edges of its own clock.
module mlse_reset_sync (
  input  logic clk,
  input  logic rst_n,    // asynchronous, active low
  output logic rst       // active high
);

  logic [1:0] capture;

  // ASYNCHRONOUS CAPTURE
  // The capture holds the reset while the clock is stopped, so a domain whose clock starts late still sees it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 2'b11;
    end else begin
      capture <= {capture[0], 1'b0};
    end
  end

  // SYNCHRONOUS STAGES
  mlse_sync u_sync (
    .clk (clk),
    .d   (capture[1]),
    .q   (rst)
  );

endmodule
