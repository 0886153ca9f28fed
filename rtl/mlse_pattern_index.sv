// Five-symbol pattern index of every lane, continued across beats.
module mlse_pattern_index
  import mlse_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            beat_valid,
  input  logic [2*LANES-1:0]              beat_dec,
  input  logic [SAMPLE_W*LANES-1:0]       beat_sample,
  output logic [LANES-1:0][INDEX_W-1:0]   beat_index,    // the beat still in P1, for the allocation offers

  output logic                            index_valid,
  output logic [LANES-1:0][INDEX_W-1:0]   lane_index,
  output logic [LANES-1:0][SAMPLE_W-1:0]  lane_sample
);

  localparam int HISTORY_W = 2 * (LANES + 4);

  // Symbol k of a history sits at bits [2k+9:2k+8]. Symbols -4 to -1 are the last four of the beat before.
  function automatic logic [INDEX_W-1:0] index_of(input logic [HISTORY_W-1:0] history, input int lane);
    logic [INDEX_W-1:0] index;
    for (int age = 0; age < 5; age++) begin
      index[2*age +: 2] = history[2*(lane+4-age) +: 2];
    end
    return index;
  endfunction

  // PREVIOUS DECISIONS
  logic [7:0]           previous;
  logic [HISTORY_W-1:0] beat_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous <= '0;
    end else if (beat_valid) begin
      previous <= beat_dec[2*LANES-1 -: 8];
    end
  end

  assign beat_history = {beat_dec, previous};

  // P2 REGISTER
  logic                 history_clk;
  logic [HISTORY_W-1:0] history;

  mlse_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= beat_valid;
    end
  end

  always_ff @(posedge history_clk) begin
    history     <= beat_history;
    lane_sample <= beat_sample;
  end

  // INDICES
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_index[lane] = index_of(beat_history, lane);
      lane_index[lane] = index_of(history, lane);
    end
  end

endmodule
