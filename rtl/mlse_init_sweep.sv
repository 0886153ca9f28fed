// Clearing sweep of the table after a core reset, one row of every macro per cycle.
module mlse_init_sweep
  import mlse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             sweep_valid,
  output logic [ROW_W-1:0] sweep_row,
  output logic             ready
);

  logic pending;   // reset released, sweep not yet started
  logic last;      // records of the last row are at the outputs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= 1'b1;
      sweep_valid <= 1'b0;
      sweep_row   <= '0;
      last        <= 1'b0;
      ready       <= 1'b0;
    end else begin
      pending <= 1'b0;
      last    <= sweep_valid & (sweep_row == '1);

      if (pending) begin
        sweep_valid <= 1'b1;
      end else if (sweep_row == '1) begin
        sweep_valid <= 1'b0;
      end

      if (sweep_valid) begin
        sweep_row <= sweep_row + 1'b1;
      end

      if (last) begin
        ready <= 1'b1;
      end
    end
  end

endmodule
