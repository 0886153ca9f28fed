// Pin registers of the partition: detector beat, table request and configuration.
module mlse_dim_input
  import mlse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      ready,  // sweep finished, beats and requests are taken

  input  logic                      det_valid,
  input  logic [2*LANES-1:0]        det_dec,
  input  logic [SAMPLE_W*LANES-1:0] det_sample,

  input  logic                      tbl_valid,
  input  logic [1:0]                tbl_op,
  input  logic [INDEX_W-1:0]        tbl_index,
  input  logic [ENTRY_W-1:0]        tbl_wdata,

  input  logic [3:0]                cfg_level_shift,
  input  logic [3:0]                cfg_noise_shift,
  input  logic                      cfg_freeze,

  output logic                      beat_valid,
  output logic [2*LANES-1:0]        beat_dec,
  output logic [SAMPLE_W*LANES-1:0] beat_sample,

  output logic                      request_valid,
  output logic [1:0]                request_op,
  output logic [INDEX_W-1:0]        request_index,
  output logic [ENTRY_W-1:0]        request_wdata,

  output logic [3:0]                level_shift,
  output logic [3:0]                noise_shift,
  output logic                      freeze
);

  // VALID BITS
  logic det_valid_q;
  logic tbl_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      det_valid_q <= 1'b0;
      tbl_valid_q <= 1'b0;
    end else begin
      det_valid_q <= det_valid;
      tbl_valid_q <= tbl_valid;
    end
  end

  // Op code 3 never reaches a bank. The top refuses it before it gets here.
  logic known_op;

  assign known_op      = (request_op == TBL_READ) | (request_op == TBL_WRITE) | (request_op == TBL_RAW);
  assign beat_valid    = det_valid_q & ready;
  assign request_valid = tbl_valid_q & ready & known_op;

  // BEAT DATA
  logic beat_clk;

  mlse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (det_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_dec    <= det_dec;
    beat_sample <= det_sample;
  end

  // TABLE REQUEST DATA
  logic request_clk;

  mlse_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (tbl_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_op    <= tbl_op;
    request_index <= tbl_index;
    request_wdata <= tbl_wdata;
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    level_shift <= cfg_level_shift;
    noise_shift <= cfg_noise_shift;
    freeze      <= cfg_freeze;
  end

endmodule
