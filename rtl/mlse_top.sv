// Top level of the engine: PLL, clocking, AXI slave, spine pipeline and the four partitions.
module mlse_top
  import mlse_pkg::*;
(
  // CLOCKING, RESET AND TEST
  input  logic          ref_clk,
  input  logic          rst_core_n,
  input  logic          rst_axi_n,
  input  logic          test_mode,
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // DETECTOR
  input  logic          det_xi_valid,
  input  logic [127:0]  det_xi_dec,
  input  logic [511:0]  det_xi_sample,
  output logic [7:0]    upd_xi_valid,
  output logic [231:0]  upd_xi_record,
  input  logic          det_xq_valid,
  input  logic [127:0]  det_xq_dec,
  input  logic [511:0]  det_xq_sample,
  output logic [7:0]    upd_xq_valid,
  output logic [231:0]  upd_xq_record,
  input  logic          det_yi_valid,
  input  logic [127:0]  det_yi_dec,
  input  logic [511:0]  det_yi_sample,
  output logic [7:0]    upd_yi_valid,
  output logic [231:0]  upd_yi_record,
  input  logic          det_yq_valid,
  input  logic [127:0]  det_yq_dec,
  input  logic [511:0]  det_yq_sample,
  output logic [7:0]    upd_yq_valid,
  output logic [231:0]  upd_yq_record,

  // FORWARDED CLOCKS
  output logic          clk_core_out,
  output logic          clk_axi_out,

  // AXI4-LITE
  input  logic [11:0]   s_axi_awaddr,
  input  logic [2:0]    s_axi_awprot,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic [2:0]    s_axi_arprot,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready
);

  // CLOCKS AND RESETS
  logic        clk_core;
  logic        clk_axi;
  logic        rst_core;
  logic        rst_axi;
  logic        rst_pll_axi;
  logic        pll_clk;
  logic        pll_lock;
  logic [15:0] pll_cfg;
  logic        cfg_load;
  logic [15:0] cfg_word;
  logic        cfg_busy;
  logic        lock_status;
  logic        lock_lost_pulse;

  mlse_pll u_pll (
    .ref_clk (ref_clk),
    .cfg     (pll_cfg),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  mlse_clkgen u_clkgen (
    .ref_clk         (ref_clk),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .rst_core_n      (rst_core_n),
    .rst_axi_n       (rst_axi_n),
    .pll_cfg         (pll_cfg),
    .pll_clk         (pll_clk),
    .pll_lock        (pll_lock),
    .cfg_load        (cfg_load),
    .cfg_word        (cfg_word),
    .cfg_busy        (cfg_busy),
    .lock_status     (lock_status),
    .lock_lost_pulse (lock_lost_pulse),
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .rst_core        (rst_core),
    .rst_axi         (rst_axi),
    .rst_pll_axi     (rst_pll_axi)
  );

  assign clk_core_out = clk_core;
  assign clk_axi_out  = clk_axi;

  // SCAN
  // The chains are stitched in the layout; until then the scan outputs are held low.
  logic [3:0][7:0] dim_scan_out;
  logic            unused_inputs;

  assign scan_out      = '0;
  assign unused_inputs = &{1'b0, scan_in, s_axi_awprot, s_axi_arprot, s_axi_wstrb, dim_scan_out};

  // REGISTER FILE
  logic [3:0]                  cfg_level_shift;
  logic [3:0]                  cfg_noise_shift;
  logic                        cfg_freeze;
  logic                        table_start;
  logic [1:0]                  table_op;
  logic [1:0]                  table_dim;
  logic [INDEX_W-1:0]          table_index;
  logic [ENTRY_W-1:0]          table_wdata;
  logic                        table_done;
  logic                        table_error;
  logic                        core_ready;
  logic [ENTRY_W-1:0]          table_rdata;
  logic [3:0][3:0][COUNT_W-1:0] counters;  // dimension, then accepted, dropped, frozen, parity

  mlse_axi_slave u_axi (
    .clk             (clk_axi),
    .rst             (rst_axi),
    .rst_pll         (rst_pll_axi),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .cfg_level_shift (cfg_level_shift),
    .cfg_noise_shift (cfg_noise_shift),
    .cfg_freeze      (cfg_freeze),
    .cfg_load        (cfg_load),
    .cfg_word        (cfg_word),
    .cfg_busy        (cfg_busy),
    .lock_status     (lock_status),
    .lock_lost_pulse (lock_lost_pulse),
    .table_start     (table_start),
    .table_op        (table_op),
    .table_dim       (table_dim),
    .table_index     (table_index),
    .table_wdata     (table_wdata),
    .table_done      (table_done),
    .table_error     (table_error),
    .core_ready      (core_ready),
    .table_rdata     (table_rdata),
    .counters        (counters)
  );

  // TABLE PORT
  logic [3:0]                stat_ready;
  logic [3:0]                tbl_valid;
  logic [1:0]                tbl_op;
  logic [INDEX_W-1:0]        tbl_index;
  logic [ENTRY_W-1:0]        tbl_wdata;
  logic [3:0]                tbl_done;
  logic [3:0][ENTRY_W-1:0]   tbl_rdata;

  mlse_table_port u_table (
    .clk_axi    (clk_axi),
    .rst_axi    (rst_axi),
    .start      (table_start),
    .op         (table_op),
    .dim        (table_dim),
    .index      (table_index),
    .wdata      (table_wdata),
    .done       (table_done),
    .error      (table_error),
    .core_ready (core_ready),
    .rdata      (table_rdata),
    .clk_core   (clk_core),
    .rst_core   (rst_core),
    .stat_ready (stat_ready),
    .tbl_valid  (tbl_valid),
    .tbl_op     (tbl_op),
    .tbl_index  (tbl_index),
    .tbl_wdata  (tbl_wdata),
    .tbl_done   (tbl_done),
    .tbl_rdata  (tbl_rdata)
  );

  // SPINE BUSES
  // Index 0 to 3 is xi, xq, yi, yq throughout.
  logic [3:0]          south_det_valid;
  logic [3:0][127:0]   south_det_dec;
  logic [3:0][511:0]   south_det_sample;
  logic [3:0][7:0]     south_upd_valid;
  logic [3:0][231:0]   south_upd_record;
  logic [3:0]          dim_rst_n;
  logic [3:0]          dim_det_valid;
  logic [3:0][127:0]   dim_det_dec;
  logic [3:0][511:0]   dim_det_sample;
  logic [3:0][7:0]     dim_upd_valid;
  logic [3:0][231:0]   dim_upd_record;
  logic [3:0][3:0]     dim_level_shift;
  logic [3:0][3:0]     dim_noise_shift;
  logic [3:0]          dim_freeze;
  logic [3:0]          dim_tbl_valid;
  logic [3:0][1:0]     dim_tbl_op;
  logic [3:0][9:0]     dim_tbl_index;
  logic [3:0][63:0]    dim_tbl_wdata;
  logic [3:0]          dim_tbl_done;
  logic [3:0][63:0]    dim_tbl_rdata;
  logic [3:0]          dim_stat_ready;
  logic [3:0][3:0][31:0] dim_counters;

  // DIMENSION XI
  mlse_south_pins u_south_xi (
    .clk            (clk_core),
    .rst            (rst_core),
    .pin_det_valid  (det_xi_valid),
    .pin_det_dec    (det_xi_dec),
    .pin_det_sample (det_xi_sample),
    .pin_upd_valid  (upd_xi_valid),
    .pin_upd_record (upd_xi_record),
    .det_valid      (south_det_valid[0]),
    .det_dec        (south_det_dec[0]),
    .det_sample     (south_det_sample[0]),
    .upd_valid      (south_upd_valid[0]),
    .upd_record     (south_upd_record[0])
  );

  mlse_spine_stage #(.WIDTH(641), .RESET_BITS(1)) u_spine_det_xi (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({south_det_sample[0], south_det_dec[0], south_det_valid[0]}),
    .q   ({dim_det_sample[0], dim_det_dec[0], dim_det_valid[0]})
  );

  mlse_spine_stage #(.WIDTH(240), .RESET_BITS(8)) u_spine_upd_xi (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({dim_upd_record[0], dim_upd_valid[0]}),
    .q   ({south_upd_record[0], south_upd_valid[0]})
  );

  mlse_spine_stage #(.WIDTH(1)) u_spine_rst_xi (
    .clk (clk_core),
    .rst (rst_core),
    .d   (~rst_core),
    .q   (dim_rst_n[0])
  );

  mlse_spine_stage #(.WIDTH(86), .RESET_BITS(1)) u_spine_ctrl_xi (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({tbl_wdata, tbl_index, tbl_op, cfg_freeze, cfg_noise_shift, cfg_level_shift, tbl_valid[0]}),
    .q   ({dim_tbl_wdata[0], dim_tbl_index[0], dim_tbl_op[0], dim_freeze[0], dim_noise_shift[0],
           dim_level_shift[0], dim_tbl_valid[0]})
  );

  // The frozen count moves by eight, so its low three bits are zero and are not staged.
  mlse_spine_stage #(.WIDTH(191), .RESET_BITS(2)) u_spine_stat_xi (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({dim_tbl_rdata[0], dim_counters[0][3], dim_counters[0][2][31:3], dim_counters[0][1:0],
           dim_stat_ready[0], dim_tbl_done[0]}),
    .q   ({tbl_rdata[0], counters[0][3], counters[0][2][31:3], counters[0][1:0], stat_ready[0],
           tbl_done[0]})
  );

  assign counters[0][2][2:0] = 3'd0;

  mlse_dim u_dim_xi (
    .clk             (clk_core),
    .rst_n           (dim_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (dim_scan_out[0]),
    .det_valid       (dim_det_valid[0]),
    .det_dec         (dim_det_dec[0]),
    .det_sample      (dim_det_sample[0]),
    .upd_valid       (dim_upd_valid[0]),
    .upd_record      (dim_upd_record[0]),
    .cfg_level_shift (dim_level_shift[0]),
    .cfg_noise_shift (dim_noise_shift[0]),
    .cfg_freeze      (dim_freeze[0]),
    .tbl_valid       (dim_tbl_valid[0]),
    .tbl_op          (dim_tbl_op[0]),
    .tbl_index       (dim_tbl_index[0]),
    .tbl_wdata       (dim_tbl_wdata[0]),
    .tbl_done        (dim_tbl_done[0]),
    .tbl_rdata       (dim_tbl_rdata[0]),
    .stat_ready      (dim_stat_ready[0]),
    .stat_accepted   (dim_counters[0][0]),
    .stat_dropped    (dim_counters[0][1]),
    .stat_frozen     (dim_counters[0][2]),
    .stat_parity     (dim_counters[0][3])
  );

  // DIMENSION XQ
  mlse_south_pins u_south_xq (
    .clk            (clk_core),
    .rst            (rst_core),
    .pin_det_valid  (det_xq_valid),
    .pin_det_dec    (det_xq_dec),
    .pin_det_sample (det_xq_sample),
    .pin_upd_valid  (upd_xq_valid),
    .pin_upd_record (upd_xq_record),
    .det_valid      (south_det_valid[1]),
    .det_dec        (south_det_dec[1]),
    .det_sample     (south_det_sample[1]),
    .upd_valid      (south_upd_valid[1]),
    .upd_record     (south_upd_record[1])
  );

  mlse_spine_stage #(.WIDTH(641), .RESET_BITS(1)) u_spine_det_xq (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({south_det_sample[1], south_det_dec[1], south_det_valid[1]}),
    .q   ({dim_det_sample[1], dim_det_dec[1], dim_det_valid[1]})
  );

  mlse_spine_stage #(.WIDTH(240), .RESET_BITS(8)) u_spine_upd_xq (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({dim_upd_record[1], dim_upd_valid[1]}),
    .q   ({south_upd_record[1], south_upd_valid[1]})
  );

  mlse_spine_stage #(.WIDTH(1)) u_spine_rst_xq (
    .clk (clk_core),
    .rst (rst_core),
    .d   (~rst_core),
    .q   (dim_rst_n[1])
  );

  mlse_spine_stage #(.WIDTH(86), .RESET_BITS(1)) u_spine_ctrl_xq (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({tbl_wdata, tbl_index, tbl_op, cfg_freeze, cfg_noise_shift, cfg_level_shift, tbl_valid[1]}),
    .q   ({dim_tbl_wdata[1], dim_tbl_index[1], dim_tbl_op[1], dim_freeze[1], dim_noise_shift[1],
           dim_level_shift[1], dim_tbl_valid[1]})
  );

  // The frozen count moves by eight, so its low three bits are zero and are not staged.
  mlse_spine_stage #(.WIDTH(191), .RESET_BITS(2)) u_spine_stat_xq (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({dim_tbl_rdata[1], dim_counters[1][3], dim_counters[1][2][31:3], dim_counters[1][1:0],
           dim_stat_ready[1], dim_tbl_done[1]}),
    .q   ({tbl_rdata[1], counters[1][3], counters[1][2][31:3], counters[1][1:0], stat_ready[1],
           tbl_done[1]})
  );

  assign counters[1][2][2:0] = 3'd0;

  mlse_dim u_dim_xq (
    .clk             (clk_core),
    .rst_n           (dim_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (dim_scan_out[1]),
    .det_valid       (dim_det_valid[1]),
    .det_dec         (dim_det_dec[1]),
    .det_sample      (dim_det_sample[1]),
    .upd_valid       (dim_upd_valid[1]),
    .upd_record      (dim_upd_record[1]),
    .cfg_level_shift (dim_level_shift[1]),
    .cfg_noise_shift (dim_noise_shift[1]),
    .cfg_freeze      (dim_freeze[1]),
    .tbl_valid       (dim_tbl_valid[1]),
    .tbl_op          (dim_tbl_op[1]),
    .tbl_index       (dim_tbl_index[1]),
    .tbl_wdata       (dim_tbl_wdata[1]),
    .tbl_done        (dim_tbl_done[1]),
    .tbl_rdata       (dim_tbl_rdata[1]),
    .stat_ready      (dim_stat_ready[1]),
    .stat_accepted   (dim_counters[1][0]),
    .stat_dropped    (dim_counters[1][1]),
    .stat_frozen     (dim_counters[1][2]),
    .stat_parity     (dim_counters[1][3])
  );

  // DIMENSION YI
  mlse_south_pins u_south_yi (
    .clk            (clk_core),
    .rst            (rst_core),
    .pin_det_valid  (det_yi_valid),
    .pin_det_dec    (det_yi_dec),
    .pin_det_sample (det_yi_sample),
    .pin_upd_valid  (upd_yi_valid),
    .pin_upd_record (upd_yi_record),
    .det_valid      (south_det_valid[2]),
    .det_dec        (south_det_dec[2]),
    .det_sample     (south_det_sample[2]),
    .upd_valid      (south_upd_valid[2]),
    .upd_record     (south_upd_record[2])
  );

  mlse_spine_stage #(.WIDTH(641), .RESET_BITS(1)) u_spine_det_yi (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({south_det_sample[2], south_det_dec[2], south_det_valid[2]}),
    .q   ({dim_det_sample[2], dim_det_dec[2], dim_det_valid[2]})
  );

  mlse_spine_stage #(.WIDTH(240), .RESET_BITS(8)) u_spine_upd_yi (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({dim_upd_record[2], dim_upd_valid[2]}),
    .q   ({south_upd_record[2], south_upd_valid[2]})
  );

  mlse_spine_stage #(.WIDTH(1)) u_spine_rst_yi (
    .clk (clk_core),
    .rst (rst_core),
    .d   (~rst_core),
    .q   (dim_rst_n[2])
  );

  mlse_spine_stage #(.WIDTH(86), .RESET_BITS(1)) u_spine_ctrl_yi (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({tbl_wdata, tbl_index, tbl_op, cfg_freeze, cfg_noise_shift, cfg_level_shift, tbl_valid[2]}),
    .q   ({dim_tbl_wdata[2], dim_tbl_index[2], dim_tbl_op[2], dim_freeze[2], dim_noise_shift[2],
           dim_level_shift[2], dim_tbl_valid[2]})
  );

  // The frozen count moves by eight, so its low three bits are zero and are not staged.
  mlse_spine_stage #(.WIDTH(191), .RESET_BITS(2)) u_spine_stat_yi (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({dim_tbl_rdata[2], dim_counters[2][3], dim_counters[2][2][31:3], dim_counters[2][1:0],
           dim_stat_ready[2], dim_tbl_done[2]}),
    .q   ({tbl_rdata[2], counters[2][3], counters[2][2][31:3], counters[2][1:0], stat_ready[2],
           tbl_done[2]})
  );

  assign counters[2][2][2:0] = 3'd0;

  mlse_dim u_dim_yi (
    .clk             (clk_core),
    .rst_n           (dim_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (dim_scan_out[2]),
    .det_valid       (dim_det_valid[2]),
    .det_dec         (dim_det_dec[2]),
    .det_sample      (dim_det_sample[2]),
    .upd_valid       (dim_upd_valid[2]),
    .upd_record      (dim_upd_record[2]),
    .cfg_level_shift (dim_level_shift[2]),
    .cfg_noise_shift (dim_noise_shift[2]),
    .cfg_freeze      (dim_freeze[2]),
    .tbl_valid       (dim_tbl_valid[2]),
    .tbl_op          (dim_tbl_op[2]),
    .tbl_index       (dim_tbl_index[2]),
    .tbl_wdata       (dim_tbl_wdata[2]),
    .tbl_done        (dim_tbl_done[2]),
    .tbl_rdata       (dim_tbl_rdata[2]),
    .stat_ready      (dim_stat_ready[2]),
    .stat_accepted   (dim_counters[2][0]),
    .stat_dropped    (dim_counters[2][1]),
    .stat_frozen     (dim_counters[2][2]),
    .stat_parity     (dim_counters[2][3])
  );

  // DIMENSION YQ
  mlse_south_pins u_south_yq (
    .clk            (clk_core),
    .rst            (rst_core),
    .pin_det_valid  (det_yq_valid),
    .pin_det_dec    (det_yq_dec),
    .pin_det_sample (det_yq_sample),
    .pin_upd_valid  (upd_yq_valid),
    .pin_upd_record (upd_yq_record),
    .det_valid      (south_det_valid[3]),
    .det_dec        (south_det_dec[3]),
    .det_sample     (south_det_sample[3]),
    .upd_valid      (south_upd_valid[3]),
    .upd_record     (south_upd_record[3])
  );

  mlse_spine_stage #(.WIDTH(641), .RESET_BITS(1)) u_spine_det_yq (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({south_det_sample[3], south_det_dec[3], south_det_valid[3]}),
    .q   ({dim_det_sample[3], dim_det_dec[3], dim_det_valid[3]})
  );

  mlse_spine_stage #(.WIDTH(240), .RESET_BITS(8)) u_spine_upd_yq (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({dim_upd_record[3], dim_upd_valid[3]}),
    .q   ({south_upd_record[3], south_upd_valid[3]})
  );

  mlse_spine_stage #(.WIDTH(1)) u_spine_rst_yq (
    .clk (clk_core),
    .rst (rst_core),
    .d   (~rst_core),
    .q   (dim_rst_n[3])
  );

  mlse_spine_stage #(.WIDTH(86), .RESET_BITS(1)) u_spine_ctrl_yq (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({tbl_wdata, tbl_index, tbl_op, cfg_freeze, cfg_noise_shift, cfg_level_shift, tbl_valid[3]}),
    .q   ({dim_tbl_wdata[3], dim_tbl_index[3], dim_tbl_op[3], dim_freeze[3], dim_noise_shift[3],
           dim_level_shift[3], dim_tbl_valid[3]})
  );

  // The frozen count moves by eight, so its low three bits are zero and are not staged.
  mlse_spine_stage #(.WIDTH(191), .RESET_BITS(2)) u_spine_stat_yq (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({dim_tbl_rdata[3], dim_counters[3][3], dim_counters[3][2][31:3], dim_counters[3][1:0],
           dim_stat_ready[3], dim_tbl_done[3]}),
    .q   ({tbl_rdata[3], counters[3][3], counters[3][2][31:3], counters[3][1:0], stat_ready[3],
           tbl_done[3]})
  );

  assign counters[3][2][2:0] = 3'd0;

  mlse_dim u_dim_yq (
    .clk             (clk_core),
    .rst_n           (dim_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (8'd0),
    .scan_out        (dim_scan_out[3]),
    .det_valid       (dim_det_valid[3]),
    .det_dec         (dim_det_dec[3]),
    .det_sample      (dim_det_sample[3]),
    .upd_valid       (dim_upd_valid[3]),
    .upd_record      (dim_upd_record[3]),
    .cfg_level_shift (dim_level_shift[3]),
    .cfg_noise_shift (dim_noise_shift[3]),
    .cfg_freeze      (dim_freeze[3]),
    .tbl_valid       (dim_tbl_valid[3]),
    .tbl_op          (dim_tbl_op[3]),
    .tbl_index       (dim_tbl_index[3]),
    .tbl_wdata       (dim_tbl_wdata[3]),
    .tbl_done        (dim_tbl_done[3]),
    .tbl_rdata       (dim_tbl_rdata[3]),
    .stat_ready      (dim_stat_ready[3]),
    .stat_accepted   (dim_counters[3][0]),
    .stat_dropped    (dim_counters[3][1]),
    .stat_frozen     (dim_counters[3][2]),
    .stat_parity     (dim_counters[3][3])
  );

endmodule
