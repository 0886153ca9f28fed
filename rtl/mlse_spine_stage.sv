// One register stage on the spine between the south strip and a partition.
// Kept as a module of its own, so that synthesis cannot merge the equal registers of
// different partitions, which are placed apart.
(* keep_hierarchy *)
module mlse_spine_stage #(
  parameter int WIDTH      = 1,
  parameter int RESET_BITS = 0  // low bits that are control and clear on reset
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // CONTROL BITS
  if (RESET_BITS > 0) begin : g_control
    always_ff @(posedge clk) begin
      if (rst) begin
        q[RESET_BITS-1:0] <= '0;
      end else begin
        q[RESET_BITS-1:0] <= d[RESET_BITS-1:0];
      end
    end
  end else begin : g_no_control
    logic unused_rst;
    assign unused_rst = rst;
  end

  // DATA BITS
  if (WIDTH > RESET_BITS) begin : g_data
    always_ff @(posedge clk) begin
      q[WIDTH-1:RESET_BITS] <= d[WIDTH-1:RESET_BITS];
    end
  end

endmodule
