// Self-checking top-level testbench of mlse_top.
module mlse_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PLL_CFG = 12'h00C;
  localparam logic [11:0] ADDR_TBL_CTRL = 12'h010;
  localparam logic [11:0] ADDR_TBL_WDATA_LO = 12'h014;
  localparam logic [11:0] ADDR_TBL_WDATA_HI = 12'h018;
  localparam logic [11:0] ADDR_TBL_RDATA_LO = 12'h01C;
  localparam logic [11:0] ADDR_TBL_RDATA_HI = 12'h020;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h4D4C5345;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0064;
  localparam logic [31:0] CTRL_MASK = 32'h0000_01FF;
  localparam logic [31:0] TBL_CTRL_MASK = 32'h0003_33FF;
  localparam logic [15:0] PLL_CFG_RESET = 16'h0005;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ANY = 2'b11;

  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_RAW = 2;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_FULL = 2;
  localparam int MODE_CONST = 3;
  localparam int MODE_HOT = 4;

  localparam int RESET_MIN_REF_CYCLES = 16;
  localparam real SCAN_PERIOD = 4.0;

  // CLOCKS AND RESETS
  real  period_ns = 4.70589;
  real  ref_period;
  real  core_nominal;
  real  core_min_period;
  logic ref_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_axi_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic clk_core_out;
  logic clk_axi_out;

  // DETECTOR AND UPDATE BUSES
  logic [3:0]        det_valid;
  logic [3:0][127:0] det_dec;
  logic [3:0][511:0] det_sample;
  logic [3:0][7:0]   upd_valid;
  logic [3:0][231:0] upd_record;

  // AXI
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;

  mlse_top dut (
    .ref_clk           (ref_clk),
    .rst_core_n        (rst_core_n),
    .rst_axi_n         (rst_axi_n),
    .test_mode         (test_mode),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .det_xi_valid      (det_valid[0]),
    .det_xi_dec        (det_dec[0]),
    .det_xi_sample     (det_sample[0]),
    .det_xq_valid      (det_valid[1]),
    .det_xq_dec        (det_dec[1]),
    .det_xq_sample     (det_sample[1]),
    .det_yi_valid      (det_valid[2]),
    .det_yi_dec        (det_dec[2]),
    .det_yi_sample     (det_sample[2]),
    .det_yq_valid      (det_valid[3]),
    .det_yq_dec        (det_dec[3]),
    .det_yq_sample     (det_sample[3]),
    .upd_xi_valid      (upd_valid[0]),
    .upd_xi_record     (upd_record[0]),
    .upd_xq_valid      (upd_valid[1]),
    .upd_xq_record     (upd_record[1]),
    .upd_yi_valid      (upd_valid[2]),
    .upd_yi_record     (upd_record[2]),
    .upd_yq_valid      (upd_valid[3]),
    .upd_yq_record     (upd_record[3]),
    .clk_core_out      (clk_core_out),
    .clk_axi_out       (clk_axi_out),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready)
  );

  mlse_tb_score score (
    .clk_core   (clk_core_out),
    .rst_core_n (rst_core_n),
    .det_valid  (det_valid),
    .det_dec    (det_dec),
    .det_sample (det_sample),
    .upd_valid  (upd_valid),
    .upd_record (upd_record)
  );

  mlse_tb_axi axi (
    .clk_core  (clk_core_out),
    .clk_axi   (clk_axi_out),
    .rst_axi_n (rst_axi_n),
    .tick      (score.tick),
    .awaddr    (s_axi_awaddr),
    .awprot    (s_axi_awprot),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arprot    (s_axi_arprot),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  int    errors = 0;
  string test_name = "workload";
  string reset_kind = "core";
  int    seed = 1;

  function automatic void report_error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns tick %0d: %s", $realtime, score.tick, text);
    end
  endfunction

  // REFERENCE CLOCK
  // A period under 2 ns is the core clock of the partition's sign-off, so the
  // reference then runs five times slower. ref_stopped holds it low.
  bit ref_stopped = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    ref_period = (period_ns < 2.0) ? 5.0 * period_ns : period_ns;
    core_nominal = ref_period / 5.0;
    core_min_period = 0.99 * core_nominal;
    forever begin
      #(ref_period / 2.0);
      if (!ref_stopped || ref_clk) begin
        ref_clk = ~ref_clk;
      end
    end
  end

  // SCAN CLOCK
  bit scan_running = 1'b0;

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      if (scan_running || scan_clk) begin
        scan_clk = ~scan_clk;
      end
    end
  end

  // CLOCK MONITOR
  // Periods in test mode are measured by the test itself, and core_skip and
  // axi_skip leave out the first periods after it.
  realtime core_rise = 0.0;
  realtime axi_rise = 0.0;
  int      core_stops = 0;
  int      core_rises = 0;
  int      axi_rises = 0;
  int      core_skip = 0;
  int      axi_skip = 0;

  always @(posedge clk_core_out) begin
    realtime period;
    if (core_skip > 0) begin
      core_skip--;
    end else if (core_rises > 0 && !test_mode) begin
      period = $realtime - core_rise;
      if (period < core_min_period) begin
        report_error($sformatf("clk_core_out period %0.4f ns, under %0.4f ns", period, core_min_period));
      end
      if (period > 4.0 * core_nominal) begin
        core_stops++;
      end
    end
    core_rise = $realtime;
    core_rises++;
  end

  always @(posedge clk_axi_out) begin
    realtime period;
    if (axi_skip > 0) begin
      axi_skip--;
    end else if (axi_rises > 0 && !test_mode) begin
      period = $realtime - axi_rise;
      if (period < 2.0 * core_min_period) begin
        report_error($sformatf("clk_axi_out period %0.4f ns, under %0.4f ns", period, 2.0 * core_min_period));
      end
    end
    axi_rise = $realtime;
    axi_rises++;
  end

  // LONGEST CORE CLOCK GAP
  bit      gap_watch = 1'b0;
  realtime gap_rise = 0.0;
  realtime gap_longest = 0.0;

  always @(posedge clk_core_out) begin
    if (gap_watch && $realtime - gap_rise > gap_longest) begin
      gap_longest = $realtime - gap_rise;
    end
    gap_rise = $realtime;
  end

  task automatic gap_start();
    gap_longest = 0.0;
    gap_watch = 1'b1;
  endtask

  // A clock that is still stopped at the end counts as well.
  task automatic gap_stop();
    gap_watch = 1'b0;
    if ($realtime - gap_rise > gap_longest) begin
      gap_longest = $realtime - gap_rise;
    end
  endtask

  // clk_axi rises with clk_core
  always @(negedge clk_core_out) begin
    if (axi_rises > 0 && axi_rise > core_rise) begin
      report_error("clk_axi_out rose away from a clk_core_out rising edge");
    end
  end

  // AXI PORTS IN RESET
  // clk_axi stops while its divider is held, so the four clk_axi cycles of the
  // synchronous assertion are counted as eight core cycles.
  localparam int AXI_ASSERT_TICKS = 8;

  bit axi_in_reset = 1'b0;
  int axi_fall_tick = 0;

  always @(negedge rst_axi_n) begin
    axi_in_reset = 1'b1;
    axi_fall_tick = score.tick;
  end

  always @(posedge rst_axi_n) begin
    axi_in_reset = 1'b0;
  end

  always @(negedge clk_core_out) begin
    if (axi_in_reset && score.tick > axi_fall_tick + AXI_ASSERT_TICKS) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        report_error($sformatf("AXI handshake signals high in reset: awready %0b wready %0b arready %0b bvalid %0b rvalid %0b",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
    end
  end

  // WATCHDOG
  initial begin
    #(200_000.0);
    report_error("watchdog: 200 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  always @(negedge clk_core_out) begin
    if (errors + score.errors + axi.errors > 60) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // POWER-UP CLOCKS
  // The root gate and its synchronizer start in an unknown state, so clk_core_out may carry the PLL's start-up
  // output until POWER_UP_REF_EDGES rising edges of ref_clk have passed. From then no edge may come until the
  // PLL has locked on the reset word, so the edges after the window form one run at that word: no stop
  // between them (the clock monitor judges their period).
  localparam int POWER_UP_REF_EDGES = 5;

  int      power_up_ref_edges = 0;
  int      power_up_early = 0;
  int      power_up_late = 0;
  int      power_up_stops = 0;
  realtime power_up_last_early = 0.0;
  realtime power_up_last_late = 0.0;
  realtime power_up_first_stop = 0.0;
  bit      power_up_watch = 1'b1;

  always @(posedge ref_clk) begin
    if (power_up_ref_edges < POWER_UP_REF_EDGES) begin
      power_up_ref_edges++;
    end
  end

  always @(posedge clk_core_out) begin
    if (power_up_watch) begin
      if (power_up_ref_edges < POWER_UP_REF_EDGES) begin
        power_up_early++;
        power_up_last_early = $realtime;
      end else begin
        if (power_up_late > 0 && $realtime - power_up_last_late > 4.0 * core_nominal) begin
          if (power_up_stops == 0) begin
            power_up_first_stop = power_up_last_late;
          end
          power_up_stops++;
        end
        power_up_late++;
        power_up_last_late = $realtime;
      end
    end
  end

  // SMALL HELPERS
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge clk_core_out);
    end
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) begin
      @(posedge clk_axi_out);
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] resp;
    axi.write(address, data, resp);
    if (expected != ANY && resp != expected) begin
      report_error($sformatf("write of 0x%08h to 0x%03h answered %0d, expected %0d", data, address, resp, expected));
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi.read(address, data, resp);
    if (resp != OKAY) begin
      report_error($sformatf("read of 0x%03h answered %0d", address, resp));
    end
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask)) begin
      report_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data,
                             value, mask));
    end
  endtask

  function automatic logic [63:0] random_entry();
    logic [55:0] data;
    data = {$urandom(), $urandom()};
    return score.with_parity(data);
  endfunction

  // POWER-UP
  task automatic power_up();
    #5.0;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    #(24.0 * ref_period);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    axi_cycles(8);
    wait_core_ready();
    $display("NOTE power-up: %0d clk_core_out edges before ref_clk edge %0d, the last at %0.2f ns", power_up_early,
             POWER_UP_REF_EDGES, power_up_last_early);
    power_up_watch = 1'b0;
    if (power_up_stops != 0) begin
      report_error($sformatf("power-up: clk_core_out ran and stopped %0d times after ref_clk edge %0d, the first stop after %0.2f ns",
                             power_up_stops, POWER_UP_REF_EDGES, power_up_first_stop));
    end
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(ADDR_CTRL, CTRL_MASK, CTRL_RESET);
    reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'(PLL_CFG_RESET));
    reg_expect(ADDR_STATUS, 32'hF, 32'h3);
    reg_expect(ADDR_TBL_CTRL, TBL_CTRL_MASK, 32'h0);
    reg_expect(ADDR_TBL_WDATA_LO, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_TBL_WDATA_HI, 32'hFFFF_FFFF, 32'h0);
    for (int d = 0; d < 4; d++) begin
      for (int which = 0; which < 4; which++) begin
        reg_expect(ADDR_COUNTERS + 12'(16*d + 4*which), 32'hFFFF_FFFF, 32'h0);
      end
    end
  endtask

  // Waits for the sweep of every dimension, then for STATUS.core_ready.
  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;
    bit          swept;
    int          waited;
    waited = 0;
    do begin
      @(negedge clk_core_out);
      swept = 1'b1;
      for (int d = 0; d < 4; d++) begin
        if (score.phase[d] != score.PHASE_SWEPT && score.phase[d] != score.PHASE_READY) begin
          swept = 1'b0;
        end
      end
      waited++;
    end while (!swept && waited < 2000);
    if (!swept) begin
      report_error("no complete sweep after the core reset");
    end
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (!status[0] && polls < 200);
    if (!status[0]) begin
      report_error("STATUS.core_ready never rose after the sweep");
    end
    score.ready_seen = 1'b1;
    core_cycles(2);
  endtask

  // CTRL
  int  ctrl_level = 4;
  int  ctrl_noise = 6;
  bit  ctrl_freeze = 1'b0;

  // A change of a shift is written with no beat in flight, because its first
  // beat is free. A change of freeze is written in traffic and every beat of
  // its window may take either value.
  task automatic write_ctrl(input int level, input int noise, input bit freeze);
    bit          shifts_change;
    bit          was_held;
    int          id;
    int          response_tick;
    bit          aborted;
    logic [1:0]  resp;
    shifts_change = (level != ctrl_level) || (noise != ctrl_noise);
    was_held = score.hold;
    if (shifts_change && !was_held) begin
      score.drain();
    end
    if (shifts_change) begin
      score.set_shifts(level, noise);
    end
    if (freeze != ctrl_freeze) begin
      score.open_freeze_window(freeze, score.tick - 10);
    end
    id = axi.submit(axi.COMMAND_WRITE, ADDR_CTRL, {23'd0, freeze, 4'(noise), 4'(level)}, int'($urandom_range(2)));
    axi.wait_done(id);
    aborted = axi.result_aborted[id % axi.SLOTS];
    resp = axi.result_resp[id % axi.SLOTS];
    response_tick = axi.result_response_tick[id % axi.SLOTS];
    if (aborted || resp != OKAY) begin
      report_error("write of CTRL failed");
    end
    if (freeze != ctrl_freeze) begin
      score.close_freeze_window(response_tick + 8);
    end
    ctrl_level = level;
    ctrl_noise = noise;
    ctrl_freeze = freeze;
    if (shifts_change) begin
      core_cycles(10);
      if (!was_held) begin
        score.resume();
      end
    end
  endtask

  // TABLE ACCESS
  int last_access_tick = 0;

  function automatic logic [31:0] table_command(input int dim, input int op, input logic [9:0] index);
    return {14'd0, 2'(op), 2'd0, 2'(dim), 2'd0, index};
  endfunction

  // Starts a table access and returns once the slave has taken it.
  task automatic table_start(input int dim, input int op, input logic [9:0] index, input logic [63:0] wdata,
                             output int id);
    id = axi.submit(axi.COMMAND_WRITE, ADDR_TBL_CTRL, table_command(dim, op, index), 0);
    axi.wait_taken(id);
    if (!axi.result_aborted[id % axi.SLOTS]) begin
      score.access_start(dim, op, index, wdata, axi.result_request_tick[id % axi.SLOTS]);
    end
  endtask

  task automatic table_access(input int dim, input int op, input logic [9:0] index, input logic [63:0] wdata,
                              input logic [1:0] expected, output logic [1:0] resp, output logic [63:0] rdata);
    int          id;
    int          response_tick;
    bit          aborted;
    logic [31:0] low;
    logic [31:0] high;
    rdata = '0;
    resp = ANY;
    if (op == OP_WRITE || op == OP_RAW) begin
      reg_write(ADDR_TBL_WDATA_LO, wdata[31:0]);
      reg_write(ADDR_TBL_WDATA_HI, wdata[63:32]);
    end
    id = axi.submit(axi.COMMAND_WRITE, ADDR_TBL_CTRL, table_command(dim, op, index), int'($urandom_range(2)));
    axi.wait_taken(id);
    if (!axi.result_aborted[id % axi.SLOTS]) begin
      score.access_start(dim, op, index, wdata, axi.result_request_tick[id % axi.SLOTS]);
    end
    last_access_tick = axi.result_request_tick[id % axi.SLOTS];
    axi.wait_done(id);
    aborted = axi.result_aborted[id % axi.SLOTS];
    resp = axi.result_resp[id % axi.SLOTS];
    response_tick = axi.result_response_tick[id % axi.SLOTS];
    if (aborted) begin
      score.access_abandon();
      return;
    end
    score.access_response(resp, response_tick);
    if (expected != ANY && resp != expected) begin
      report_error($sformatf("table access op %0d dim %0d entry 0x%03h answered %0d, expected %0d", op, dim, index,
                             resp, expected));
    end
    if (expected != SLVERR) begin
      reg_expect(ADDR_TBL_CTRL, TBL_CTRL_MASK, table_command(dim, op, index));
    end
    if (op == OP_READ && resp == OKAY) begin
      reg_read(ADDR_TBL_RDATA_LO, low);
      reg_read(ADDR_TBL_RDATA_HI, high);
      rdata = {high, low};
      score.check_read_data(rdata);
    end
    score.wait_access_resolved();
  endtask

  task automatic table_read(input int dim, input logic [9:0] index, output logic [63:0] rdata);
    logic [1:0] resp;
    table_access(dim, OP_READ, index, '0, OKAY, resp, rdata);
  endtask

  task automatic table_write(input int dim, input int op, input logic [9:0] index, input logic [63:0] wdata);
    logic [1:0]  resp;
    logic [63:0] rdata;
    table_access(dim, op, index, wdata, OKAY, resp, rdata);
  endtask

  task automatic random_table_access();
    int          op;
    logic [63:0] wdata;
    logic [1:0]  resp;
    logic [63:0] rdata;
    int          dim;
    dim = int'($urandom_range(3));
    op = int'($urandom_range(9));
    wdata = random_entry();
    if (op < 4) begin
      table_access(dim, OP_READ, 10'($urandom()), wdata, OKAY, resp, rdata);
    end else if (op < 7) begin
      table_access(dim, OP_WRITE, 10'($urandom()), {8'($urandom()), wdata[55:0]}, OKAY, resp, rdata);
    end else if (op < 9) begin
      table_access(dim, OP_RAW, 10'($urandom()), wdata, OKAY, resp, rdata);
    end else begin
      table_access(dim, 3, 10'($urandom()), wdata, SLVERR, resp, rdata);
    end
  endtask

  // COUNTERS
  // Exact, with no beat in flight.
  task automatic check_counters();
    logic [31:0] value;
    int unsigned expected;
    bit          was_held;
    was_held = score.hold;
    if (!was_held) begin
      score.drain();
    end
    core_cycles(12);
    for (int d = 0; d < 4; d++) begin
      for (int which = 0; which < 4; which++) begin
        reg_read(ADDR_COUNTERS + 12'(16*d + 4*which), value);
        expected = score.model_count(d, which);
        if (which == 3 && value >= expected && value <= expected + 32'(score.parity_slack[d])) begin
          continue;
        end
        if (value != expected) begin
          report_error($sformatf("dim %0d counter %0d reads %0d, expected %0d", d, which, value, expected));
        end
      end
      if (score.count_accepted[d] + score.count_dropped[d] + score.count_frozen[d] != 8 * score.count_beats[d]) begin
        report_error($sformatf("dim %0d: model counters do not add up to 8 per beat", d));
      end
    end
    if (!was_held) begin
      score.resume();
    end
  endtask

  // While the counters move, each read must fall between two of their past values.
  task automatic read_counters_in_traffic();
    logic [31:0] value;
    int          dim;
    for (int which = 0; which < 4; which++) begin
      dim = int'($urandom_range(3));
      reg_read(ADDR_COUNTERS + 12'(16*dim + 4*which), value);
      score.counter_read(dim, which, value, axi.last_request_tick, score.tick);
    end
  endtask

  // VECTOR REPLAY
  logic [31:0] config_words [0:255];
  logic [31:0] count_words [0:3];
  logic [63:0] table_words [0:4095];

  function automatic int data_lines(input string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic replay(input string name);
    string       folder;
    int          lines;
    int          expected_lines;
    int          table_lines;
    int          config_count;
    int          change_line;
    logic [31:0] value;
    logic [63:0] rdata;
    int          id;
    bit          aborted;
    logic [1:0]  resp;
    int          step;
    folder = {"tests/cases/", name, "/"};
    lines = data_lines({folder, "stimulus.hex"});
    expected_lines = data_lines({folder, "expected.hex"});
    table_lines = data_lines({folder, "table.hex"});
    if (lines <= 0 || expected_lines != lines + 11 || table_lines < 0 || data_lines({folder, "config.hex"}) < 2
        || data_lines({folder, "counts.hex"}) != 4) begin
      report_error($sformatf("vector case %s missing or malformed (%0d stimulus, %0d expected lines)", name, lines,
                             expected_lines));
      return;
    end
    for (int k = 0; k < 256; k++) begin
      config_words[k] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "stimulus.hex"}, score.vector_stimulus, 0, lines - 1);
    $readmemh({folder, "expected.hex"}, score.vector_expected, 0, expected_lines - 1);
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "counts.hex"}, count_words);
    if (table_lines > 0) begin
      $readmemh({folder, "table.hex"}, table_words, 0, 2 * table_lines - 1);
    end
    score.vector_lines = lines;
    config_count = 0;
    while (config_count < 80 && config_words[2 + 3*config_count] != 32'hFFFF_FFFF) begin
      config_count++;
    end

    // case start: shifts of line 0, counters from zero
    write_ctrl(int'(config_words[0]), int'(config_words[1]), 1'b0);
    core_cycles(20);
    score.start_vectors();
    for (int k = 0; k < config_count; k++) begin
      change_line = int'(config_words[2 + 3*k]);
      while (score.vector_position < change_line) begin
        @(negedge clk_core_out);
      end
      score.set_shifts(int'(config_words[3 + 3*k]), int'(config_words[4 + 3*k]));
      id = axi.submit(axi.COMMAND_WRITE, ADDR_CTRL, {24'd0, 4'(config_words[4 + 3*k]), 4'(config_words[3 + 3*k])});
      axi.wait_done(id);
      aborted = axi.result_aborted[id % axi.SLOTS];
      resp = axi.result_resp[id % axi.SLOTS];
      ctrl_level = int'(config_words[3 + 3*k]);
      ctrl_noise = int'(config_words[4 + 3*k]);
      if (aborted || resp != OKAY || score.vector_position > change_line + 48) begin
        report_error($sformatf("CTRL write of vector line %0d late or refused", change_line));
      end
    end
    while (score.vector_checking) begin
      @(negedge clk_core_out);
    end
    core_cycles(4);
    if (score.vector_mismatches == 0) begin
      $display("NOTE %0.1f ns vector case %s: %0d lines match on all four dimensions", $realtime, name, lines);
    end

    // final counters
    for (int d = 0; d < 4; d++) begin
      for (int which = 0; which < 4; which++) begin
        reg_read(ADDR_COUNTERS + 12'(16*d + 4*which), value);
        if (value != count_words[which]) begin
          report_error($sformatf("vector case %s dim %0d counter %0d reads %0d, the model %0d", name, d, which,
                                 value, count_words[which]));
        end
      end
    end
    check_counters();

    // sample of the final table
    step = (table_lines > 24) ? table_lines / 24 : 1;
    for (int k = 0; k < table_lines; k += step) begin
      table_read(k % 4, table_words[2*k][9:0], rdata);
      if (rdata != table_words[2*k + 1]) begin
        report_error($sformatf("vector case %s dim %0d entry 0x%03h reads %016h, the model %016h", name, k % 4,
                               table_words[2*k][9:0], rdata, table_words[2*k + 1]));
      end
    end
  endtask

  // PLL CONFIGURATION
  task automatic wait_pll_idle();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] && polls < 400);
    if (status[2]) begin
      report_error("STATUS.busy stuck high");
    end
    if (!status[1]) begin
      report_error("STATUS.lock low after a load");
    end
  endtask

  task automatic measure_core_period(output realtime period);
    realtime start;
    @(posedge clk_core_out);
    start = $realtime;
    repeat (16) begin
      @(posedge clk_core_out);
    end
    period = ($realtime - start) / 16.0;
  endtask

  task automatic check_core_period(input int multiplier);
    realtime period;
    realtime expected;
    measure_core_period(period);
    expected = ref_period / real'(multiplier);
    if (period < 0.99 * expected || period > 1.01 * expected) begin
      report_error($sformatf("core period %0.4f ns, expected %0.4f ns for multiplier %0d", period, expected,
                             multiplier));
    end
  endtask

  // One PLL_CFG write, answered at once, then one clock stop.
  task automatic pll_load(input logic [15:0] word);
    int          id;
    int          stops_before;
    int          handshake_tick;
    int          response_tick;
    bit          aborted;
    logic [1:0]  resp;
    logic [31:0] status;
    stops_before = core_stops;
    id = axi.submit(axi.COMMAND_WRITE, ADDR_PLL_CFG, {16'd0, word});
    axi.wait_done(id);
    aborted = axi.result_aborted[id % axi.SLOTS];
    resp = axi.result_resp[id % axi.SLOTS];
    handshake_tick = axi.result_request_tick[id % axi.SLOTS];
    response_tick = axi.result_response_tick[id % axi.SLOTS];
    if (aborted || resp != OKAY) begin
      report_error("PLL_CFG write failed");
    end
    if (core_stops != stops_before || response_tick > handshake_tick + 8) begin
      report_error("PLL_CFG write not answered at once");
    end
    reg_read(ADDR_STATUS, status);
    if (core_stops == stops_before && !status[2]) begin
      report_error("STATUS.busy low right after a PLL_CFG write");
    end
    wait_pll_idle();
    if (core_stops != stops_before + 1) begin
      report_error($sformatf("%0d clock stops for one PLL_CFG write", core_stops - stops_before));
    end
    reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'(word));
    reg_expect(ADDR_STATUS, 32'hE, 32'h2);
    check_core_period(int'(word[5:0]));
  endtask

  // Two PLL_CFG writes, the second offered `spacing` AXI cycles after the first is taken.
  task automatic pll_back_to_back(input int spacing, input logic [15:0] first, input logic [15:0] second);
    int          id;
    int          stops_before;
    int          stops_at_second;
    stops_before = core_stops;
    id = axi.submit(axi.COMMAND_PAIR, ADDR_PLL_CFG, {16'd0, first}, 0, ADDR_PLL_CFG, {16'd0, second}, spacing);
    axi.wait_second_taken(id);
    stops_at_second = core_stops;
    axi.wait_done(id);
    if (axi.result_aborted[id % axi.SLOTS] || axi.result_resp[id % axi.SLOTS] != OKAY
        || axi.result_second_resp[id % axi.SLOTS] != OKAY) begin
      report_error("back-to-back PLL_CFG writes failed");
    end
    if (stops_at_second == stops_before) begin
      report_error($sformatf("spacing %0d: second PLL_CFG write taken before the first load ended", spacing));
    end
    wait_pll_idle();
    if (core_stops != stops_before + 2) begin
      report_error($sformatf("spacing %0d: %0d clock stops for two PLL_CFG writes", spacing,
                             core_stops - stops_before));
    end
    reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'(second));
    reg_expect(ADDR_STATUS, 32'hE, 32'h2);
    check_core_period(int'(second[5:0]));
  endtask

  // RESETS
  task automatic pulse_reset(input bit core, input bit axi_domain, input int ref_cycles);
    if (core) begin
      rst_core_n = 1'b0;
    end
    if (axi_domain) begin
      rst_axi_n = 1'b0;
    end
    #(real'(ref_cycles) * ref_period);
    if (core) begin
      rst_core_n = 1'b1;
    end
    if (axi_domain) begin
      rst_axi_n = 1'b1;
    end
  endtask

  // A table access with the chosen resets pulsed `offset` core cycles after the slave took it.
  task automatic access_with_reset(input int dim, input int op, input logic [9:0] index, input int offset,
                                   input bit core, input bit axi_domain, output logic [1:0] resp, output bit aborted,
                                   output int handshake_tick, output int response_tick);
    int          id;
    logic [63:0] wdata;
    wdata = random_entry();
    if (op != OP_READ) begin
      reg_write(ADDR_TBL_WDATA_LO, wdata[31:0]);
      reg_write(ADDR_TBL_WDATA_HI, wdata[63:32]);
    end
    table_start(dim, op, index, wdata, id);
    fork
      begin
        core_cycles(offset);
        pulse_reset(core, axi_domain, RESET_MIN_REF_CYCLES);
      end
      axi.wait_done(id);
    join
    aborted = axi.result_aborted[id % axi.SLOTS];
    resp = axi.result_resp[id % axi.SLOTS];
    handshake_tick = axi.result_request_tick[id % axi.SLOTS];
    response_tick = axi.result_response_tick[id % axi.SLOTS];
    if (aborted) begin
      score.access_abandon();
    end else begin
      score.access_response(resp, response_tick);
    end
    score.wait_access_resolved();
  endtask

  // After a reset: the sweep for a core reset, the first access 8 AXI cycles
  // after an AXI reset, and the registers that the reset must or must not touch.
  task automatic recover(input bit core, input bit axi_domain, input logic [31:0] ctrl_before,
                         input logic [15:0] pll_before);
    logic [31:0] value;
    if (axi_domain) begin
      axi_cycles(7);
      reg_read(ADDR_CTRL, value);
      if ((value & CTRL_MASK) != CTRL_RESET) begin
        report_error($sformatf("CTRL reads 0x%08h after an AXI reset", value));
      end
      ctrl_level = 4;
      ctrl_noise = 6;
      ctrl_freeze = 1'b0;
      score.set_shifts(4, 6);
    end
    if (core) begin
      wait_core_ready();
    end
    if (core && axi_domain) begin
      wait_pll_idle();
      reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'(PLL_CFG_RESET));
    end else begin
      reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'(pll_before));
      wait_pll_idle();
      reg_expect(ADDR_STATUS, 32'h8, 32'h0);
    end
    if (!axi_domain) begin
      reg_expect(ADDR_CTRL, CTRL_MASK, ctrl_before);
    end else begin
      reg_expect(ADDR_TBL_CTRL, TBL_CTRL_MASK, 32'h0);
      reg_expect(ADDR_TBL_WDATA_LO, 32'hFFFF_FFFF, 32'h0);
      reg_expect(ADDR_TBL_WDATA_HI, 32'hFFFF_FFFF, 32'h0);
    end
    reg_expect(ADDR_STATUS, 32'h3, 32'h3);
  endtask

  // An AXI reset returns the shifts to 4 and 6 at a free time, so beats stop
  // over it when the shifts in force differ.
  task automatic hold_for_shifts(input bit axi_domain);
    if (axi_domain && (ctrl_level != 4 || ctrl_noise != 6)) begin
      score.drain();
    end
  endtask

  // Random traffic, shifts and table contents before a reset.
  task automatic random_state();
    score.set_mode(-1, MODE_RANDOM, 50 + int'($urandom_range(50)));
    if ($urandom_range(1)) begin
      write_ctrl(int'($urandom_range(15)), int'($urandom_range(15)), 1'b0);
    end
    repeat (1 + $urandom_range(3)) begin
      random_table_access();
    end
    core_cycles(int'($urandom_range(200)));
  endtask

  // A write and a read raised inside an AXI reset wait for its end and then complete.
  task automatic held_over_axi_reset(input int offset);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    data = $urandom();
    fork
      begin
        core_cycles(offset);
        pulse_reset(1'b0, 1'b1, RESET_MIN_REF_CYCLES);
      end
      axi.offer_in_reset(ADDR_TBL_WDATA_LO, data, ADDR_ID, write_resp, read_resp, value);
    join
    ctrl_level = 4;
    ctrl_noise = 6;
    ctrl_freeze = 1'b0;
    score.set_shifts(4, 6);
    if (write_resp != OKAY || read_resp != OKAY || value != ID_VALUE) begin
      report_error($sformatf("transfers held over an AXI reset answered %0d and %0d with 0x%08h", write_resp,
                             read_resp, value));
    end
    reg_expect(ADDR_TBL_WDATA_LO, 32'hFFFF_FFFF, data);
    reg_expect(ADDR_TBL_WDATA_HI, 32'hFFFF_FFFF, 32'h0);
    reg_expect(ADDR_CTRL, CTRL_MASK, CTRL_RESET);
  endtask

  // The PLL loses lock when its reference stops for two periods or more. The
  // control then relocks on its own and sets STATUS.lock_lost, which stays set
  // through a reset of either domain alone until a write of 1 clears it.
  task automatic reference_loss();
    int          stops_before;
    int          waited;
    reg_expect(ADDR_STATUS, 32'hF, 32'h3);
    stops_before = core_stops;
    @(negedge ref_clk);
    ref_stopped = 1'b1;
    #(3.0 * ref_period);
    ref_stopped = 1'b0;
    waited = 0;
    while (core_stops == stops_before && waited < 2000) begin
      @(negedge ref_clk);
      waited++;
    end
    if (core_stops == stops_before) begin
      report_error("the core clock kept running after the PLL lost lock");
    end
    axi_cycles(4);
    reg_expect(ADDR_STATUS, 32'hF, 32'hB);
    if (core_stops != stops_before + 1) begin
      report_error($sformatf("%0d clock stops for one loss of lock", core_stops - stops_before));
    end
    check_core_period(5);
    reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'(PLL_CFG_RESET));

    // sticky
    reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
    reg_expect(ADDR_STATUS, 32'hF, 32'hB);
    pulse_reset(1'b1, 1'b0, RESET_MIN_REF_CYCLES);
    wait_core_ready();
    reg_expect(ADDR_STATUS, 32'hF, 32'hB);
    pulse_reset(1'b0, 1'b1, RESET_MIN_REF_CYCLES);
    axi_cycles(8);
    reg_expect(ADDR_STATUS, 32'hF, 32'hB);
    reg_expect(ADDR_CTRL, CTRL_MASK, CTRL_RESET);

    // write 1 to clear
    reg_write(ADDR_STATUS, 32'h0000_0008);
    reg_expect(ADDR_STATUS, 32'hF, 32'h3);
  endtask

  // RESET PAIRS
  // Each case reports one line that names every check it failed.
  function automatic void report_findings(input string label, input string findings [$]);
    string text;
    if (findings.size() == 0) begin
      return;
    end
    text = label;
    foreach (findings[k]) begin
      text = {text, (k == 0) ? ": " : "; ", findings[k]};
    end
    report_error(text);
  endfunction

  task automatic check_period(input int multiplier, inout string findings [$]);
    realtime period;
    realtime expected;
    measure_core_period(period);
    expected = ref_period / real'(multiplier);
    if (period < 0.99 * expected || period > 1.01 * expected) begin
      findings.push_back($sformatf("core period %0.4f ns, expected %0.4f ns for x%0d", period, expected, multiplier));
    end
  endtask

  task automatic check_pll_cfg(input logic [15:0] word, inout string findings [$]);
    logic [31:0] value;
    reg_read(ADDR_PLL_CFG, value);
    if (value[15:0] != word) begin
      findings.push_back($sformatf("PLL_CFG reads 0x%04h, expected 0x%04h", value[15:0], word));
    end
  endtask

  task automatic check_status(input logic [3:0] expected, inout string findings [$]);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[3] && !expected[3]) begin
      findings.push_back($sformatf("STATUS.lock_lost set (STATUS 0x%01h)", status[3:0]));
    end else if (!status[3] && expected[3]) begin
      findings.push_back($sformatf("STATUS.lock_lost clear (STATUS 0x%01h)", status[3:0]));
    end
    if (status[2:0] != expected[2:0]) begin
      findings.push_back($sformatf("STATUS reads 0x%01h, expected 0x%01h", status[3:0], expected));
    end
  endtask

  task automatic drive_reset(input bit core, input logic value);
    if (core) begin
      rst_core_n = value;
    end else begin
      rst_axi_n = value;
    end
  endtask

  task automatic clear_lock_lost(input string label);
    string findings [$];
    reg_write(ADDR_STATUS, 32'h0000_0008);
    check_status(4'h3, findings);
    report_findings({label, ", write of 1 to STATUS.lock_lost"}, findings);
  endtask

  // Ten stopped reference periods outside a load. The PLL relocks on the word
  // in force and STATUS.lock_lost stays set.
  task automatic lose_lock(input string label, input logic [15:0] word);
    string findings [$];
    int    stops_before;
    int    waited;
    stops_before = core_stops;
    @(negedge ref_clk);
    ref_stopped = 1'b1;
    #(10.0 * ref_period);
    ref_stopped = 1'b0;
    waited = 0;
    while (core_stops == stops_before && waited < 2000) begin
      @(negedge ref_clk);
      waited++;
    end
    if (core_stops == stops_before) begin
      findings.push_back("the core clock kept running");
    end
    axi_cycles(4);
    wait_pll_idle();
    check_status(4'hB, findings);
    check_pll_cfg(word, findings);
    check_period(int'(word[5:0]), findings);
    report_findings({label, ", loss of lock"}, findings);
  endtask

  // The second pin falls `gap` reference cycles after the first rises, so the
  // two are never low together. With no gap both edges fall in one time step.
  // Every edge lies `phase` after a ref_clk rising edge.
  task automatic reset_pair(input string label, input bit core_first, input int gap, input realtime phase,
                            input logic [15:0] word);
    string findings [$];
    @(posedge ref_clk);
    #(phase);
    gap_start();
    drive_reset(core_first, 1'b0);
    #(real'(RESET_MIN_REF_CYCLES) * ref_period);
    drive_reset(core_first, 1'b1);
    if (gap > 0) begin
      #(real'(gap) * ref_period);
    end
    drive_reset(!core_first, 1'b0);
    #(real'(RESET_MIN_REF_CYCLES) * ref_period);
    drive_reset(!core_first, 1'b1);
    axi_cycles(8);
    wait_core_ready();
    gap_stop();

    // a reload stops the clocks for about 60 reference cycles
    if (gap_longest > 3.0 * ref_period / real'(word[5:0])) begin
      findings.push_back($sformatf("clk_core_out stopped for %0.1f ns (%0.1f reference cycles)%s", gap_longest,
                                   gap_longest / ref_period,
                                   (gap_longest > 20.0 * ref_period) ? ", a PLL reload" : ""));
    end
    check_period(int'(word[5:0]), findings);
    check_pll_cfg(word, findings);
    check_status(4'h3, findings);
    report_findings(label, findings);
  endtask

  // Both pins low together for exactly 16 reference cycles, the second falling
  // `offset` cycles after the first and rising `offset` cycles after it.
  task automatic reset_both(input string label, input bit core_first, input int offset);
    string findings [$];
    gap_start();
    drive_reset(core_first, 1'b0);
    if (offset > 0) begin
      #(real'(offset) * ref_period);
    end
    drive_reset(!core_first, 1'b0);
    #(real'(RESET_MIN_REF_CYCLES) * ref_period);
    drive_reset(core_first, 1'b1);
    if (offset > 0) begin
      #(real'(offset) * ref_period);
    end
    drive_reset(!core_first, 1'b1);
    axi_cycles(8);
    wait_core_ready();
    wait_pll_idle();
    gap_stop();
    if (gap_longest <= 3.0 * core_nominal) begin
      findings.push_back($sformatf("no clock stop for a relock (longest clk_core_out gap %0.2f ns)", gap_longest));
    end
    check_period(int'(PLL_CFG_RESET[5:0]), findings);
    check_pll_cfg(PLL_CFG_RESET, findings);
    check_status(4'h3, findings);
    report_findings(label, findings);
  endtask

  // The AXI pin falls first and rises first, low together with the core pin for `overlap` reference cycles,
  // and each pin is low for at least 16. A PLL_CFG write of `word` is offered at about the `nth` clk_axi
  // edge after rst_axi_n rises (never before the eighth). Whichever way the overlap is taken, the write that
  // the slave answers must take effect: PLL_CFG holds the word afterwards, and outside test mode the PLL
  // runs on it.
  task automatic reset_overlap(input string label, input int overlap, input int nth, input logic [15:0] word,
                               input bit scan);
    string       findings [$];
    int          axi_low;
    int          core_low;
    int          core_start;
    int          id;
    logic [1:0]  resp;
    axi_low = (overlap < RESET_MIN_REF_CYCLES) ? RESET_MIN_REF_CYCLES : overlap + 1;
    core_low = (overlap < RESET_MIN_REF_CYCLES) ? RESET_MIN_REF_CYCLES : overlap + 1;
    core_start = axi_low - overlap;
    @(posedge ref_clk);
    #(0.3 * ref_period);
    fork
      begin
        rst_axi_n = 1'b0;
        #(real'(axi_low) * ref_period);
        rst_axi_n = 1'b1;
      end
      begin
        #(real'(core_start) * ref_period);
        rst_core_n = 1'b0;
        #(real'(core_low) * ref_period);
        rst_core_n = 1'b1;
      end
      begin
        #(1.0 * ref_period);
        @(posedge rst_axi_n);
        while (axi.since_reset < nth - 1) begin
          @(negedge clk_core_out);
        end
        id = axi.submit(axi.COMMAND_WRITE, ADDR_PLL_CFG, {16'hA500, word});
      end
    join
    axi.wait_done(id);
    resp = axi.result_resp[id % axi.SLOTS];
    if (axi.result_aborted[id % axi.SLOTS] || resp != OKAY) begin
      findings.push_back($sformatf("the PLL_CFG write was answered %0d%s", resp,
                                   axi.result_aborted[id % axi.SLOTS] ? ", aborted" : ""));
    end
    wait_core_ready();
    wait_pll_idle();
    check_pll_cfg(word, findings);
    if (!scan) begin
      check_period(int'(word[5:0]), findings);
    end
    report_findings(label, findings);
  endtask

  // An AXI reset that overlaps a core reset by 0 to 18 reference cycles, with a PLL_CFG write at the first
  // access allowed after it and, where the overlap is near the both-resets decision, at later ones. The words
  // alternate between x6 and x7, so a write lost to a reset of the PLL word shows as 0x0005.
  task automatic run_reset_overlap();
    logic [15:0] word;
    int          count;
    // The clock monitor takes x5 as the fastest clock, and this run uses x7.
    core_min_period = 0.99 * ref_period / 7.0;
    count = 0;
    for (int overlap = 0; overlap <= 18; overlap++) begin
      for (int nth = 8; nth <= ((overlap >= 5 && overlap <= 10) ? 14 : 8); nth += 2) begin
        word = (count % 2 == 0) ? 16'h0006 : 16'h0007;
        count++;
        reset_overlap($sformatf("AXI reset first, overlap %0d reference cycles, PLL_CFG write at clk_axi edge %0d",
                                overlap, nth), overlap, nth, word, 1'b0);
      end
    end
    pll_load(PLL_CFG_RESET);
    core_min_period = 0.99 * core_nominal;
  endtask

  // TESTS
  task automatic run_workload();
    longint  first [4];
    longint  last [4];
    int      start_tick;
    int      window;
    realtime start_time;
    real     rate;
    real     worst;
    power_up();
    replay("fullrate");

    score.set_mode(-1, MODE_FULL, 100);
    core_cycles(40);
    window = 2000;
    start_tick = score.tick;
    start_time = $realtime;
    for (int d = 0; d < 4; d++) begin
      first[d] = score.observed_records[d];
    end
    core_cycles(window);
    worst = 8.0;
    for (int d = 0; d < 4; d++) begin
      last[d] = score.observed_records[d];
      rate = real'(last[d] - first[d]) / real'(score.tick - start_tick);
      if (rate < worst) begin
        worst = rate;
      end
    end
    $display("FIGURE workload_start_ns %0.1f", start_time);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE updates_per_cycle %0.3f", worst);
    if (worst < 8.0) begin
      report_error($sformatf("full-rate workload placed %0.3f updates per cycle, not 8", worst));
    end
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
  endtask

  task automatic run_random();
    logic [31:0] value;
    power_up();
    replay("random");

    write_ctrl(int'($urandom_range(15)), int'($urandom_range(15)), 1'b0);
    score.set_mode(-1, MODE_RANDOM, 75);
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < 20; k++) begin
        core_cycles(int'($urandom_range(60)));
        case ($urandom_range(4))
          0: read_counters_in_traffic();
          1: begin
            reg_write(ADDR_STATUS, 32'hFFFF_FFF7);
            reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
            reg_expect(ADDR_STATUS, 32'hF, 32'h3);
            reg_expect(ADDR_CTRL, CTRL_MASK, {23'd0, ctrl_freeze, 4'(ctrl_noise), 4'(ctrl_level)});
            reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
            reg_expect(12'h024 + 12'(4*$urandom_range(55)), 32'hFFFF_FFFF, 32'h0);
            reg_write(12'h140 + 12'(4*$urandom_range(700)), $urandom());
            reg_write(ADDR_ID, $urandom());
            reg_write(ADDR_TBL_RDATA_LO, $urandom());
            reg_write(ADDR_COUNTERS + 12'(4*$urandom_range(15)), $urandom());
            reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
          end
          default: random_table_access();
        endcase
      end
      write_ctrl(int'($urandom_range(15)), int'($urandom_range(15)), 1'b0);
    end
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
    value = score.count_accepted[0] + score.count_dropped[0];
    $display("FIGURE random_accepted %0d", score.count_accepted[0]);
    $display("FIGURE random_dropped %0d", score.count_dropped[0]);
    $display("FIGURE random_updates_per_beat %0.3f", 8.0 * real'(score.count_accepted[0]) / real'(value));
  endtask

  task automatic run_saturate();
    logic [63:0] rdata;
    logic [9:0]  entry;
    longint      level;
    longint      noise;
    longint      error_level;
    power_up();
    replay("saturate");

    // full-scale hits at every level shift
    entry = 10'h3FF;
    score.drain();
    for (int shift = 0; shift < 16; shift++) begin
      for (int sign = 0; sign < 2; sign++) begin
        table_write(shift % 4, OP_WRITE, entry, 64'h0);
        write_ctrl(shift, 6, 1'b0);
        score.set_const(-1, 2'd3, sign ? 8'h80 : 8'h7F, 1'b0);
        score.set_mode(-1, MODE_CONST, 100);
        score.resume();
        core_cycles(14);
        score.drain();
        score.set_mode(-1, MODE_IDLE, 0);
        table_read(shift % 4, entry, rdata);
        level = longint'($signed(rdata[23:0]));
        if ((sign == 0 && level <= 0) || (sign == 1 && level >= 0)) begin
          report_error($sformatf("level shift %0d: full-scale hits left the level at %0d", shift, level));
        end
      end
    end

    // constant error, noise scale settles
    table_write(1, OP_WRITE, 10'h2AA, 64'h0);
    write_ctrl(15, 4, 1'b0);
    score.set_const(-1, 2'd2, 8'd40, 1'b0);
    score.set_mode(-1, MODE_CONST, 100);
    score.resume();
    core_cycles(330);
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    table_read(1, 10'h2AA, rdata);
    level = longint'($signed(rdata[23:0]));
    noise = longint'(rdata[43:24]);
    error_level = ((longint'(40) <<< 16) - level) >>> 4;
    if (noise < error_level - error_level / 50 || noise > error_level + error_level / 50) begin
      report_error($sformatf("noise scale %0d did not settle at the error %0d", noise, error_level));
    end else begin
      $display("NOTE %0.1f ns noise scale %0d settled at the error %0d", $realtime, noise, error_level);
    end
    score.resume();
    check_counters();
  endtask

  task automatic run_collide();
    logic [63:0] rdata;
    logic [63:0] word;
    logic [1:0]  resp;
    logic [1:0]  second_resp;
    int          parity_before [4];
    int          id;
    int          second_tick;
    int          response_tick;
    power_up();

    // one entry hit on every beat, accesses to the same entry
    score.set_const(-1, 2'd1, 8'd0, 1'b1);
    score.set_mode(-1, MODE_CONST, 100);
    for (int k = 0; k < 24; k++) begin
      core_cycles(int'($urandom_range(7)));
      case ($urandom_range(2))
        0: table_read(k % 4, 10'h155, rdata);
        1: table_write(k % 4, OP_WRITE, 10'h155, random_entry());
        default: table_write(k % 4, OP_RAW, 10'h155, random_entry());
      endcase
    end

    // the entry hit with gaps, accesses to it and to its bank
    score.set_mode(-1, MODE_HOT, 80);
    for (int k = 0; k < 32; k++) begin
      core_cycles(int'($urandom_range(7)));
      case ($urandom_range(3))
        0: table_read(k % 4, 10'h155, rdata);
        1: table_write(k % 4, OP_WRITE, 10'h155, random_entry());
        2: table_read(k % 4, {7'($urandom()), 3'd5}, rdata);
        default: table_write(k % 4, OP_WRITE, {7'($urandom()), 3'd5}, random_entry());
      endcase
    end

    // random traffic, accesses anywhere
    score.set_mode(-1, MODE_RANDOM, 90);
    for (int k = 0; k < 24; k++) begin
      core_cycles(int'($urandom_range(5)));
      random_table_access();
    end

    // parity upset planted by a raw write, counted once by a read and once by the updates
    score.drain();
    for (int d = 0; d < 4; d++) begin
      word = random_entry();
      word[56 + d] = ~word[56 + d];
      table_write(d, OP_RAW, 10'h2AA, word);
    end
    check_counters();
    for (int d = 0; d < 4; d++) begin
      parity_before[d] = int'(score.count_parity[d]);
      table_read(d, 10'h2AA, rdata);
      if (score.parity_bad(rdata) == 1'b0) begin
        report_error($sformatf("dim %0d: raw write of bad parity read back consistent", d));
      end
    end
    score.set_const(-1, 2'd2, 8'd0, 1'b1);
    score.set_mode(-1, MODE_CONST, 100);
    score.resume();
    core_cycles(10);
    score.drain();
    score.set_mode(-1, MODE_HOT, 70);
    score.resume();
    core_cycles(30);
    score.drain();
    check_counters();
    for (int d = 0; d < 4; d++) begin
      if (int'(score.count_parity[d]) != parity_before[d] + 2) begin
        report_error($sformatf("dim %0d: one parity upset counted %0d times", d,
                               int'(score.count_parity[d]) - parity_before[d]));
      end
      table_read(d, 10'h2AA, rdata);
      if (score.parity_bad(rdata)) begin
        report_error($sformatf("dim %0d: update did not restore parity", d));
      end
    end

    // a raw upset in the middle of back-to-back hits
    score.set_const(-1, 2'd2, 8'd0, 1'b1);
    score.set_mode(-1, MODE_CONST, 100);
    score.resume();
    for (int d = 0; d < 4; d++) begin
      word = random_entry();
      word[63] = ~word[63];
      table_write(d, OP_RAW, 10'h2AA, word);
      core_cycles(int'($urandom_range(3)));
    end

    // op 3, and a second TBL_CTRL write offered before the first response
    score.set_mode(-1, MODE_RANDOM, 90);
    table_access(2, 3, 10'h0F0, 64'h0, SLVERR, resp, rdata);
    id = axi.submit(axi.COMMAND_PAIR, ADDR_TBL_CTRL, table_command(1, OP_READ, 10'h1C3), 0, ADDR_TBL_CTRL,
                    table_command(0, 3, 10'h1C3), 1);
    axi.wait_taken(id);
    score.access_start(1, OP_READ, 10'h1C3, 64'h0, axi.result_request_tick[id % axi.SLOTS]);
    axi.wait_done(id);
    resp = axi.result_resp[id % axi.SLOTS];
    second_resp = axi.result_second_resp[id % axi.SLOTS];
    response_tick = axi.result_response_tick[id % axi.SLOTS];
    second_tick = axi.result_second_tick[id % axi.SLOTS];
    score.access_response(resp, response_tick);
    if (resp != OKAY || second_resp != SLVERR) begin
      report_error($sformatf("overlapping TBL_CTRL writes answered %0d and %0d", resp, second_resp));
    end
    if (second_tick < response_tick) begin
      report_error("second TBL_CTRL write taken before the first had its response");
    end
    score.wait_access_resolved();

    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
  endtask

  task automatic run_freeze();
    logic [63:0] rdata;
    bit          freeze;
    power_up();
    score.set_mode(-1, MODE_RANDOM, 90);
    freeze = 1'b0;
    for (int k = 0; k < 12; k++) begin
      core_cycles(60 + int'($urandom_range(120)));
      freeze = !freeze;
      write_ctrl(ctrl_level, ctrl_noise, freeze);
      score.wait_freeze_settled();
      if (freeze) begin
        table_write(k % 4, OP_WRITE, 10'($urandom()), random_entry());
        table_read(k % 4, 10'($urandom()), rdata);
      end
    end
    core_cycles(50);
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
    for (int d = 0; d < 4; d++) begin
      if (score.count_frozen[d] == 0) begin
        report_error($sformatf("dim %0d: no frozen beat", d));
      end
    end
  endtask

  task automatic run_pllcfg();
    logic [15:0] first;
    logic [15:0] second;
    power_up();
    score.set_mode(-1, MODE_RANDOM, 80);
    core_cycles(100);
    pll_load(16'h0105);
    for (int spacing = 1; spacing <= 8; spacing++) begin
      core_cycles(int'($urandom_range(40)));
      first = {8'(spacing), 8'h04};
      second = {8'(spacing + 16), 8'h05};
      if (spacing % 2 == 0) begin
        first[5:0] = 6'd5;
        second[5:0] = 6'd4;
      end
      pll_back_to_back(spacing, first, second);
    end
    pll_load(PLL_CFG_RESET);
    core_cycles(50);
    reference_loss();
    core_cycles(50);
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
  endtask

  task automatic run_core_reset();
    logic [31:0] ctrl_before;
    logic [31:0] status;
    logic [63:0] rdata;
    logic [1:0]  resp;
    int          stops_before;
    bit          late;
    int          axi_before;
    int          handshake_tick;
    int          response_tick;
    bit          aborted;
    power_up();
    write_ctrl(5, 7, 1'b0);
    ctrl_before = 32'h0000_0075;
    reg_write(ADDR_TBL_WDATA_LO, 32'h1234_5678);
    reg_write(ADDR_TBL_WDATA_HI, 32'h9ABC_DEF0);
    score.set_mode(-1, MODE_RANDOM, 80);

    for (int round = 0; round < 4; round++) begin
      core_cycles(150 + int'($urandom_range(100)));
      stops_before = core_stops;
      axi_before = axi_rises;
      fork
        pulse_reset(1'b1, 1'b0, (round == 0) ? 60 : RESET_MIN_REF_CYCLES);
        begin
          core_cycles(20);
          table_access(int'($urandom_range(3)), OP_READ, 10'($urandom()), '0, SLVERR, resp, rdata);
          reg_read(ADDR_STATUS, status);
          if (status[0]) begin
            report_error("STATUS.core_ready high during a core reset");
          end
          reg_expect(ADDR_COUNTERS + 12'(16*$urandom_range(3) + 4*$urandom_range(2)), 32'hFFFF_FFFF, 32'h0);
        end
      join
      if (axi_rises < axi_before + 30) begin
        report_error("clk_axi_out stopped during a core reset");
      end

      // first AXI cycle after the reset, then the whole sweep, offset by the round
      table_access(int'($urandom_range(3)), OP_READ, 10'($urandom()), '0, SLVERR, resp, rdata);
      reg_expect(ADDR_TBL_WDATA_LO, 32'hFFFF_FFFF, 32'h1234_5678);
      reg_expect(ADDR_TBL_WDATA_HI, 32'hFFFF_FFFF, 32'h9ABC_DEF0);
      axi_cycles(round);
      while (score.phase[0] != score.PHASE_SWEPT && score.phase[0] != score.PHASE_READY) begin
        table_access(int'($urandom_range(3)), OP_WRITE, 10'($urandom()), random_entry(), ANY, resp, rdata);
        late = (score.phase[0] == score.PHASE_SWEPT || score.phase[0] == score.PHASE_READY)
               && last_access_tick >= score.sweep_end_tick[0] - 4;
        if (resp != SLVERR && !late) begin
          report_error($sformatf("table write taken at tick %0d during the sweep answered %0d", last_access_tick,
                                 resp));
        end
        if (score.phase[0] == score.PHASE_SWEEP && score.sweep_row[0] < 100) begin
          reg_read(ADDR_STATUS, status);
          if (status[0]) begin
            report_error("STATUS.core_ready high during the sweep");
          end
        end
      end
      wait_core_ready();
      if (core_stops != stops_before) begin
        report_error("a core reset alone stopped the core clock");
      end
      reg_expect(ADDR_CTRL, CTRL_MASK, ctrl_before);
      reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'(PLL_CFG_RESET));
      reg_expect(ADDR_STATUS, 32'hF, 32'h3);
      for (int k = 0; k < 3; k++) begin
        table_read(k, 10'($urandom()), rdata);
      end
      core_cycles(100);
      check_counters();
      reg_write(ADDR_TBL_WDATA_LO, 32'h1234_5678);
      reg_write(ADDR_TBL_WDATA_HI, 32'h9ABC_DEF0);
    end

    // core reset while a table read is in flight
    for (int offset = 0; offset < 8; offset++) begin
      core_cycles(50);
      access_with_reset(offset % 4, OP_READ, 10'($urandom()), offset, 1'b1, 1'b0, resp, aborted, handshake_tick,
                        response_tick);
      if (aborted) begin
        report_error("table read hung over a core reset");
      end else if (resp != SLVERR && offset < 2) begin
        report_error($sformatf("table read with a core reset %0d cycles after it answered %0d", offset, resp));
      end
      wait_core_ready();
      reg_write(ADDR_TBL_WDATA_LO, 32'h1234_5678);
      reg_write(ADDR_TBL_WDATA_HI, 32'h9ABC_DEF0);
    end
    core_cycles(100);
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
  endtask

  task automatic run_axi_reset();
    logic [31:0] value;
    logic [63:0] rdata;
    logic [1:0]  resp;
    int          stops_before;
    int          handshake_tick;
    int          response_tick;
    bit          aborted;
    power_up();
    pll_load(16'h0105);
    score.set_mode(-1, MODE_RANDOM, 80);

    // traffic goes on through an AXI reset
    core_cycles(200);
    stops_before = core_stops;
    pulse_reset(1'b0, 1'b1, 40);
    recover(1'b0, 1'b1, CTRL_RESET, 16'h0105);
    if (core_stops != stops_before) begin
      report_error("an AXI reset alone stopped the core clock");
    end
    reg_expect(ADDR_STATUS, 32'hF, 32'h3);

    // CTRL returns to its reset value: freeze falls in traffic
    write_ctrl(4, 6, 1'b1);
    table_read(1, 10'h123, rdata);
    reg_write(ADDR_TBL_WDATA_LO, 32'hCAFE_0001);
    reg_write(ADDR_TBL_WDATA_HI, 32'hCAFE_0002);
    core_cycles(100);
    score.open_freeze_window(1'b0, score.tick - 10);
    pulse_reset(1'b0, 1'b1, 40);
    score.close_freeze_window(score.tick + 40);
    recover(1'b0, 1'b1, CTRL_RESET, 16'h0105);
    score.wait_freeze_settled();

    // reset with a table read and a register read in flight
    for (int offset = 0; offset < 6; offset++) begin
      core_cycles(40);
      access_with_reset(offset % 4, OP_READ, 10'($urandom()), offset, 1'b0, 1'b1, resp, aborted, handshake_tick,
                        response_tick);
      recover(1'b0, 1'b1, CTRL_RESET, 16'h0105);
    end
    for (int offset = 0; offset < 4; offset++) begin
      core_cycles(40);
      fork
        begin
          core_cycles(offset);
          pulse_reset(1'b0, 1'b1, RESET_MIN_REF_CYCLES);
        end
        axi.read(ADDR_ID, value, resp);
      join
      recover(1'b0, 1'b1, CTRL_RESET, 16'h0105);
    end

    // a write and a read held over the reset
    for (int offset = 0; offset < 4; offset++) begin
      core_cycles(40);
      held_over_axi_reset(offset);
    end
    core_cycles(50);
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
  endtask

  task automatic run_reset_min();
    bit          core;
    bit          axi_domain;
    logic [31:0] ctrl_before;
    logic [15:0] pll_before;
    logic [15:0] word;
    int          stops_before;
    int          handshake_tick;
    int          response_tick;
    bit          aborted;
    logic [1:0]  resp;
    core = (reset_kind == "core" || reset_kind == "both");
    axi_domain = (reset_kind == "axi" || reset_kind == "both");
    if (!core && !axi_domain) begin
      report_error($sformatf("unknown +reset=%s", reset_kind));
      return;
    end
    power_up();
    pll_before = PLL_CFG_RESET;

    // from a random state
    // Before both resets the PLL runs at x4, so that their reload to x5 shows in the core period.
    for (int round = 0; round < 3; round++) begin
      random_state();
      if (core && axi_domain) begin
        pll_load(16'h0004);
      end
      ctrl_before = {23'd0, ctrl_freeze, 4'(ctrl_noise), 4'(ctrl_level)};
      hold_for_shifts(axi_domain);
      stops_before = core_stops;
      pulse_reset(core, axi_domain, RESET_MIN_REF_CYCLES);
      if (axi_domain) begin
        score.open_freeze_window(1'b0, score.tick);
        score.close_freeze_window(score.tick + 40);
      end
      recover(core, axi_domain, ctrl_before, pll_before);
      score.resume();
      if (core && axi_domain) begin
        if (core_stops == stops_before) begin
          report_error("both resets together did not stop the core clock for a relock");
        end
        check_core_period(5);
        pll_before = PLL_CFG_RESET;
      end
      core_cycles(60);
      check_counters();
    end

    // in each cycle of a table access
    for (int offset = 0; offset < 16; offset++) begin
      score.set_mode(-1, MODE_RANDOM, 80);
      core_cycles(30 + int'($urandom_range(20)));
      ctrl_before = {23'd0, ctrl_freeze, 4'(ctrl_noise), 4'(ctrl_level)};
      hold_for_shifts(axi_domain);
      access_with_reset(offset % 4, OP_WRITE, 10'($urandom()), offset, core, axi_domain, resp, aborted,
                        handshake_tick, response_tick);
      if (!axi_domain && aborted) begin
        report_error($sformatf("table write hung over a core reset %0d cycles after it", offset));
      end
      if (!axi_domain && !aborted && resp != SLVERR && response_tick > handshake_tick + offset + 8) begin
        report_error($sformatf("table write in flight at a core reset answered %0d", resp));
      end
      recover(core, axi_domain, ctrl_before, pll_before);
      score.resume();
      core_cycles(30);
      check_counters();
    end

    // in each reference cycle of a PLL_CFG load, and of its acknowledge
    for (int offset = 0; offset < 12; offset++) begin
      score.set_mode(-1, MODE_RANDOM, 80);
      core_cycles(30);
      ctrl_before = {23'd0, ctrl_freeze, 4'(ctrl_noise), 4'(ctrl_level)};
      word = {8'(offset), (offset % 2 == 0) ? 8'h04 : 8'h05};
      stops_before = core_stops;
      reg_write(ADDR_PLL_CFG, {16'd0, word});
      if (offset < 8) begin
        repeat (offset) begin
          @(posedge ref_clk);
        end
      end else begin
        while (core_stops == stops_before) begin
          @(posedge ref_clk);
        end
        axi_cycles(offset - 8);
      end
      hold_for_shifts(axi_domain);
      pulse_reset(core, axi_domain, RESET_MIN_REF_CYCLES);
      if (axi_domain) begin
        score.open_freeze_window(1'b0, score.tick);
        score.close_freeze_window(score.tick + 40);
      end
      recover(core, axi_domain, ctrl_before, (core && axi_domain) ? PLL_CFG_RESET : word);
      score.resume();
      if (!(core && axi_domain) && core_stops != stops_before + 1) begin
        report_error($sformatf("reset at offset %0d of a PLL load: %0d clock stops", offset,
                               core_stops - stops_before));
      end
      pll_before = (core && axi_domain) ? PLL_CFG_RESET : word;
      check_core_period((core && axi_domain) ? 5 : int'(word[5:0]));
      core_cycles(30);
      check_counters();
    end
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
  endtask

  task automatic run_reset_pair();
    localparam logic [15:0] WORD = 16'h0006;
    string   label;
    string   order;
    realtime phase;
    power_up();

    // The clock monitor takes x5 as the fastest clock, and this run uses x6.
    core_min_period = 0.99 * ref_period / 6.0;

    // one domain after the other, the edges in each quarter of the reference period
    for (int first = 0; first < 2; first++) begin
      order = (first == 0) ? "core reset, then AXI reset" : "AXI reset, then core reset";
      for (int gap = 0; gap <= 2; gap++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          label = $sformatf("%s, gap %0d, quarter %0d", order, gap, quarter);
          phase = (real'(quarter) + 0.3) * ref_period / 4.0;
          clear_lock_lost(label);
          pll_load(WORD);
          reset_pair(label, first == 0, gap, phase, WORD);
        end
      end
    end

    // the same after a loss of lock that was cleared
    for (int first = 0; first < 2; first++) begin
      order = (first == 0) ? "core reset, then AXI reset" : "AXI reset, then core reset";
      for (int gap = 0; gap <= 2; gap++) begin
        for (int quarter = 0; quarter < 4; quarter += 2) begin
          label = $sformatf("%s, gap %0d, quarter %0d, lock_lost cleared", order, gap, quarter);
          phase = (real'(quarter) + 0.3) * ref_period / 4.0;
          clear_lock_lost(label);
          pll_load(WORD);
          lose_lock(label, WORD);
          clear_lock_lost(label);
          reset_pair(label, first == 0, gap, phase, WORD);
        end
      end
    end

    // both together, after a loss of lock left set
    for (int offset = 0; offset <= 2; offset += 2) begin
      label = $sformatf("both resets, the AXI reset %0d reference cycles after the core reset", offset);
      clear_lock_lost(label);
      pll_load(WORD);
      lose_lock(label, WORD);
      reset_both(label, 1'b1, offset);
    end
  endtask

  // TEST MODE
  // In test mode clk_core_out is scan_clk and clk_axi_out is the same clock.
  task automatic check_scan_clocks();
    realtime start;
    realtime period;
    realtime last;
    @(posedge clk_core_out);
    start = $realtime;
    last = start;
    repeat (16) begin
      @(posedge scan_clk);
      last = $realtime;
      #(SCAN_PERIOD / 8.0);
      if (clk_core_out !== 1'b1 || clk_axi_out !== 1'b1) begin
        report_error($sformatf("test mode: clk_core_out %0b and clk_axi_out %0b after a scan_clk rise", clk_core_out,
                               clk_axi_out));
      end
      @(negedge scan_clk);
      #(SCAN_PERIOD / 8.0);
      if (clk_core_out !== 1'b0 || clk_axi_out !== 1'b0) begin
        report_error($sformatf("test mode: clk_core_out %0b and clk_axi_out %0b after a scan_clk fall", clk_core_out,
                               clk_axi_out));
      end
    end
    period = (last - start) / 16.0;
    if (period < 0.99 * SCAN_PERIOD || period > 1.01 * SCAN_PERIOD) begin
      report_error($sformatf("test mode: core period %0.4f ns, expected %0.4f ns", period, SCAN_PERIOD));
    end
  endtask

  // Test mode is entered just after a fall of both clocks, so that the bypass
  // mux makes no short pulse. The PLL clock cannot be seen at the pins in test
  // mode, so the exit can cut one of its pulses short, and the first two
  // periods after it are not judged.
  task automatic set_test_mode(input bit value);
    @(negedge scan_clk);
    if (value) begin
      @(negedge clk_core_out);
    end else begin
      core_skip = 2;
      axi_skip = 2;
    end
    #(SCAN_PERIOD / 64.0);
    test_mode = value;
  endtask

  task automatic run_testmode();
    int          id;
    int          stops_before;
    int          handshake_tick;
    int          response_tick;
    logic [1:0]  resp;

    // scan_clk runs throughout and must not reach the core clock outside test mode
    scan_running = 1'b1;
    power_up();
    check_core_period(5);
    score.set_mode(-1, MODE_RANDOM, 80);
    core_cycles(200);
    score.drain();

    // bypass: the core clock is scan_clk and the divider is passed by
    set_test_mode(1'b1);
    check_scan_clocks();
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE);
    reg_expect(ADDR_STATUS, 32'hF, 32'h3);

    // a PLL_CFG write is answered and kept, and no load starts
    repeat (4) begin
      @(posedge ref_clk);
    end
    stops_before = core_stops;
    id = axi.submit(axi.COMMAND_WRITE, ADDR_PLL_CFG, 32'h0000_0004);
    axi.wait_done(id);
    resp = axi.result_resp[id % axi.SLOTS];
    handshake_tick = axi.result_request_tick[id % axi.SLOTS];
    response_tick = axi.result_response_tick[id % axi.SLOTS];
    if (axi.result_aborted[id % axi.SLOTS] || resp != OKAY || response_tick > handshake_tick + 8) begin
      report_error("PLL_CFG write in test mode not answered at once");
    end
    wait_pll_idle();
    reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'h0000_0004);
    reg_expect(ADDR_STATUS, 32'hF, 32'h3);
    check_scan_clocks();

    // both resets together for 16 reference cycles, the AXI pin released one cycle first, and a PLL_CFG write
    // soon after: no load starts, and the word is kept
    for (int nth = 8; nth <= 12; nth += 2) begin
      reset_overlap($sformatf("test mode, both resets together, the AXI reset released first, PLL_CFG write at clk_axi edge %0d",
                              nth), RESET_MIN_REF_CYCLES, nth, (nth == 12) ? 16'h0004 : 16'(nth / 2 + 2), 1'b1);
    end
    reg_expect(ADDR_STATUS, 32'hF, 32'h3);
    check_scan_clocks();

    // back to the PLL, still at x5
    set_test_mode(1'b0);
    repeat (4) begin
      @(posedge ref_clk);
    end
    check_core_period(5);
    if (core_stops != stops_before) begin
      report_error("the core clock stopped for a PLL_CFG write in test mode");
    end
    reg_expect(ADDR_STATUS, 32'hF, 32'h3);
    reg_expect(ADDR_PLL_CFG, 32'h0000_FFFF, 32'h0000_0004);

    // loads work again
    score.resume();
    core_cycles(100);
    pll_load(16'h0004);
    core_cycles(100);
    pll_load(PLL_CFG_RESET);
    core_cycles(100);
    score.drain();
    score.set_mode(-1, MODE_IDLE, 0);
    score.resume();
    check_counters();
  endtask

  // RUN
  // +then names a second test that runs after the first in the same simulation.
  task automatic run_test(input string name);
    case (name)
      "workload": run_workload();
      "random": run_random();
      "saturate": run_saturate();
      "collide": run_collide();
      "freeze": run_freeze();
      "pllcfg": run_pllcfg();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "reset_min": run_reset_min();
      "reset_pair": run_reset_pair();
      "reset_overlap": run_reset_overlap();
      "testmode": run_testmode();
      default: report_error($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string next_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("NOTE test %s, seed %0d, reference period %0.5f ns", test_name, seed, period_ns < 2.0 ? 5.0 * period_ns :
             period_ns);
    run_test(test_name);
    if ($value$plusargs("then=%s", next_name)) begin
      $display("NOTE then test %s", next_name);
      run_test(next_name);
    end
    core_cycles(20);
    $display("FIGURE cycles %0d", score.tick);
    if (errors + score.errors + axi.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors + score.errors + axi.errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
