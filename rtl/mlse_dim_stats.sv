// Accepted, dropped, frozen and parity counters of the partition.
module mlse_dim_stats
  import mlse_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [NUM_BANKS-1:0] placed,          // update candidate on the bank in P4
  input  logic [NUM_BANKS-1:0] request_bank,    // bank taken by the table request in P4
  input  logic                 beat_open,
  input  logic                 beat_frozen,
  input  logic [NUM_BANKS-1:0] bad_parity,      // result edge

  output logic [COUNT_W-1:0]   stat_accepted,
  output logic [COUNT_W-1:0]   stat_dropped,
  output logic [COUNT_W-1:0]   stat_frozen,
  output logic [COUNT_W-1:0]   stat_parity
);

  function automatic logic [3:0] count_of(input logic [NUM_BANKS-1:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      count += 4'(bits[i]);
    end
    return count;
  endfunction

  // INCREMENTS
  logic [3:0] accepted_step;
  logic [3:0] dropped_step;
  logic [3:0] frozen_step;
  logic [3:0] parity_step;
  logic [3:0] accepted_now;

  assign accepted_now = count_of(placed & ~request_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_step <= '0;
      dropped_step  <= '0;
      frozen_step   <= '0;
      parity_step   <= '0;
    end else begin
      accepted_step <= accepted_now;
      dropped_step  <= beat_open ? 4'(GROUPS) - accepted_now : 4'd0;
      frozen_step   <= beat_frozen ? 4'(GROUPS) : 4'd0;
      parity_step   <= count_of(bad_parity);
    end
  end

  // COUNTERS
  // Each counter is split at bit 16 with the carry between the halves registered, so that no add
  // is longer than 16 bits. The low half is read one cycle late to stay aligned with the high half.
  localparam int HALF_W = COUNT_W / 2;

  logic [3:0][3:0]        step;
  logic [3:0][HALF_W-1:0] low;
  logic [3:0][HALF_W-1:0] low_seen;
  logic [3:0][HALF_W-1:0] high;
  logic [3:0]             carry;

  assign step = {parity_step, frozen_step, dropped_step, accepted_step};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low      <= '0;
      low_seen <= '0;
      high     <= '0;
      carry    <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        {carry[i], low[i]} <= {1'b0, low[i]} + (HALF_W+1)'(step[i]);
        low_seen[i]        <= low[i];
        high[i]            <= high[i] + HALF_W'(carry[i]);
      end
    end
  end

  assign stat_accepted = {high[0], low_seen[0]};
  assign stat_dropped  = {high[1], low_seen[1]};
  assign stat_frozen   = {high[2], low_seen[2]};
  assign stat_parity   = {high[3], low_seen[3]};

endmodule
