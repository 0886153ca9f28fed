// One dimension of the engine: pattern index, bank allocation, table banks and update records.
module mlse_dim
  import mlse_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [7:0]                 scan_in,
  output logic [7:0]                 scan_out,

  input  logic                       det_valid,
  input  logic [2*LANES-1:0]         det_dec,
  input  logic [SAMPLE_W*LANES-1:0]  det_sample,
  output logic [MACROS-1:0]          upd_valid,
  output logic [RECORD_W*MACROS-1:0] upd_record,

  input  logic [3:0]                 cfg_level_shift,
  input  logic [3:0]                 cfg_noise_shift,
  input  logic                       cfg_freeze,

  input  logic                       tbl_valid,
  input  logic [1:0]                 tbl_op,
  input  logic [INDEX_W-1:0]         tbl_index,
  input  logic [ENTRY_W-1:0]         tbl_wdata,
  output logic                       tbl_done,
  output logic [ENTRY_W-1:0]         tbl_rdata,

  output logic                       stat_ready,
  output logic [COUNT_W-1:0]         stat_accepted,
  output logic [COUNT_W-1:0]         stat_dropped,
  output logic [COUNT_W-1:0]         stat_frozen,
  output logic [COUNT_W-1:0]         stat_parity
);

  // SCAN
  // The chains are stitched in the layout, so the RTL only holds the pins.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [7:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // INIT SWEEP
  logic             sweep_valid;
  logic [ROW_W-1:0] sweep_row;

  mlse_init_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep_valid (sweep_valid),
    .sweep_row   (sweep_row),
    .ready       (stat_ready)
  );

  // P1 PIN REGISTERS
  logic                      beat_valid;
  logic [2*LANES-1:0]        beat_dec;
  logic [SAMPLE_W*LANES-1:0] beat_sample;
  logic                      request_valid;
  logic [1:0]                request_op;
  logic [INDEX_W-1:0]        request_index;
  logic [ENTRY_W-1:0]        request_wdata;
  logic [3:0]                level_shift;
  logic [3:0]                noise_shift;
  logic                      freeze;

  mlse_dim_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .ready           (stat_ready),
    .det_valid       (det_valid),
    .det_dec         (det_dec),
    .det_sample      (det_sample),
    .tbl_valid       (tbl_valid),
    .tbl_op          (tbl_op),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .cfg_level_shift (cfg_level_shift),
    .cfg_noise_shift (cfg_noise_shift),
    .cfg_freeze      (cfg_freeze),
    .beat_valid      (beat_valid),
    .beat_dec        (beat_dec),
    .beat_sample     (beat_sample),
    .request_valid   (request_valid),
    .request_op      (request_op),
    .request_index   (request_index),
    .request_wdata   (request_wdata),
    .level_shift     (level_shift),
    .noise_shift     (noise_shift),
    .freeze          (freeze)
  );

  // P2 PATTERN INDEX
  logic [LANES-1:0][INDEX_W-1:0]  beat_index;
  logic                           index_valid;
  logic [LANES-1:0][INDEX_W-1:0]  lane_index;
  logic [LANES-1:0][SAMPLE_W-1:0] lane_sample;

  mlse_pattern_index u_index (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_dec    (beat_dec),
    .beat_sample (beat_sample),
    .beat_index  (beat_index),
    .index_valid (index_valid),
    .lane_index  (lane_index),
    .lane_sample (lane_sample)
  );

  // P2 AND P3 ALLOCATION
  logic [GROUPS-1:0][INDEX_W-1:0]   cand_index;
  logic [GROUPS-1:0][SAMPLE_W-1:0]  cand_sample;
  logic [NUM_BANKS-1:0][GROUPS-1:0] bank_group;
  logic                             beat_open;
  logic                             beat_frozen;

  mlse_bank_alloc #(
    .NUM_BANKS (NUM_BANKS)
  ) u_alloc (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_index  (beat_index),
    .index_valid (index_valid),
    .lane_index  (lane_index),
    .lane_sample (lane_sample),
    .freeze      (freeze),
    .cand_index  (cand_index),
    .cand_sample (cand_sample),
    .bank_group  (bank_group),
    .beat_open   (beat_open),
    .beat_frozen (beat_frozen)
  );

  // P4 CROSSBAR
  logic [NUM_BANKS-1:0]               op_valid;
  bank_op_t [NUM_BANKS-1:0]           op_kind;
  logic [NUM_BANKS-1:0][INDEX_W-1:0]  op_index;
  logic [NUM_BANKS-1:0][SAMPLE_W-1:0] op_sample;
  logic [NUM_BANKS-1:0]               request_bank;

  mlse_crossbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_crossbar (
    .cand_index    (cand_index),
    .cand_sample   (cand_sample),
    .bank_group    (bank_group),
    .request_valid (request_valid),
    .request_op    (request_op),
    .request_index (request_index),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_index      (op_index),
    .op_sample     (op_sample),
    .request_bank  (request_bank)
  );

  // P4 TO P7 BANKS
  logic [NUM_BANKS-1:0]              done_valid;
  bank_op_t [NUM_BANKS-1:0]          done_kind;
  logic [NUM_BANKS-1:0][INDEX_W-1:0] done_index;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0] done_entry;
  logic [NUM_BANKS-1:0]              done_parity_error;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    mlse_bank #(
      .NUM_BANKS (NUM_BANKS)
    ) u_bank (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .op_valid          (op_valid[bank]),
      .op_kind           (op_kind[bank]),
      .op_index          (op_index[bank]),
      .op_sample         (op_sample[bank]),
      .op_wdata          (request_wdata),
      .cfg_level_shift   (level_shift),
      .cfg_noise_shift   (noise_shift),
      .sweep_valid       (sweep_valid),
      .sweep_row         (sweep_row),
      .done_valid        (done_valid[bank]),
      .done_kind         (done_kind[bank]),
      .done_index        (done_index[bank]),
      .done_entry        (done_entry[bank]),
      .done_parity_error (done_parity_error[bank])
    );
  end

  // P8 OUTPUT REGISTERS
  mlse_record_out #(
    .NUM_BANKS (NUM_BANKS)
  ) u_record (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .done_valid  (done_valid),
    .done_kind   (done_kind),
    .done_index  (done_index),
    .done_entry  (done_entry),
    .sweep_valid (sweep_valid),
    .sweep_row   (sweep_row),
    .upd_valid   (upd_valid),
    .upd_record  (upd_record),
    .tbl_done    (tbl_done),
    .tbl_rdata   (tbl_rdata)
  );

  // COUNTERS
  logic [NUM_BANKS-1:0] placed;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      placed[bank] = bank_group[bank] != '0;
    end
  end

  mlse_dim_stats #(
    .NUM_BANKS (NUM_BANKS)
  ) u_stats (
    .clk           (clk),
    .rst_n         (rst_n),
    .placed        (placed),
    .request_bank  (request_bank),
    .beat_open     (beat_open),
    .beat_frozen   (beat_frozen),
    .bad_parity    (done_parity_error & done_valid),
    .stat_accepted (stat_accepted),
    .stat_dropped  (stat_dropped),
    .stat_frozen   (stat_frozen),
    .stat_parity   (stat_parity)
  );

endmodule
