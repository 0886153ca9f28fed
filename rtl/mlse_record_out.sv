// Output registers of the update records and of the table access completion.
module mlse_record_out
  import mlse_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [NUM_BANKS-1:0]               done_valid,
  input  bank_op_t [NUM_BANKS-1:0]           done_kind,
  input  logic [NUM_BANKS-1:0][INDEX_W-1:0]  done_index,
  input  logic [NUM_BANKS-1:0][ENTRY_W-1:0]  done_entry,

  input  logic                               sweep_valid,
  input  logic [ROW_W-1:0]                   sweep_row,

  output logic [MACROS-1:0]                  upd_valid,
  output logic [RECORD_W*MACROS-1:0]         upd_record,
  output logic                               tbl_done,
  output logic [ENTRY_W-1:0]                 tbl_rdata
);

  // RECORDS
  // Sweep records never meet bank results, since no operation enters a bank before the sweep ends.
  logic [MACROS-1:0]                 record_valid;
  logic [MACROS-1:0][RECORD_W-1:0]   record;
  logic [NUM_BANKS-1:0][LEVEL_W-1:0] done_level;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_level
    assign done_level[bank] = done_entry[bank][LEVEL_W-1:0];
  end

  always_comb begin
    for (int lane = 0; lane < MACROS; lane++) begin
      record_valid[lane] = sweep_valid;
      record[lane]       = {sweep_row, 3'(lane), RLEVEL_W'(0)};
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (!sweep_valid) begin
        record_valid[bank] = done_valid[bank] & (done_kind[bank] != OP_READ);
        record[bank]       = {done_index[bank], record_level(done_level[bank])};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= '0;
    end else begin
      upd_valid <= record_valid;
    end
  end

  for (genvar lane = 0; lane < MACROS; lane++) begin : g_lane
    logic                lane_clk;
    logic [RECORD_W-1:0] lane_record;

    mlse_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_record <= record[lane];
    end

    assign upd_record[RECORD_W*lane +: RECORD_W] = lane_record;
  end

  // TABLE ACCESS
  // Requests enter at most one per cycle, so no two banks finish one in the same cycle.
  logic               access_done;
  logic [ENTRY_W-1:0] access_data;

  always_comb begin
    access_done = 1'b0;
    access_data = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (done_valid[bank] && done_kind[bank] != OP_UPDATE) begin
        access_done = 1'b1;
        access_data |= done_entry[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done <= 1'b0;
    end else begin
      tbl_done <= access_done;
    end
  end

  logic access_clk;

  mlse_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_done),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    tbl_rdata <= access_data;
  end

endmodule
