// Four-state run of mlse_top from an unknown power-up state that watches the control outputs after reset.
`timescale 1ns/1ps
module mlse_tb_xcheck;

  localparam realtime REF_PERIOD = 4.70589;
  localparam int RESET_CYCLES = 16;               // the specification's minimum, in ref_clk cycles
  localparam int AXI_SETTLE = 8;                  // clk_axi cycles before the first access
  localparam int CORE_SETTLE = 16;                // clk_core cycles before the outputs are judged
  localparam int TIMEOUT_AXI = 2000;              // clk_axi cycles for one read
  localparam int START_LIMIT = 400;               // ref_clk cycles for the PLL to lock and the clocks to run

  // DUT PORTS
  logic         ref_clk;
  logic         rst_core_n;
  logic         rst_axi_n;
  logic         test_mode;
  logic         scan_clk;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         det_valid [4];
  logic [127:0] det_dec [4];
  logic [511:0] det_sample [4];
  wire  [7:0]   upd_valid [4];
  wire  [231:0] upd_record [4];
  wire          clk_core_out;
  wire          clk_axi_out;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;

  mlse_top dut (
    .ref_clk       (ref_clk),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .test_mode     (test_mode),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .det_xi_valid  (det_valid[0]),
    .det_xi_dec    (det_dec[0]),
    .det_xi_sample (det_sample[0]),
    .upd_xi_valid  (upd_valid[0]),
    .upd_xi_record (upd_record[0]),
    .det_xq_valid  (det_valid[1]),
    .det_xq_dec    (det_dec[1]),
    .det_xq_sample (det_sample[1]),
    .upd_xq_valid  (upd_valid[1]),
    .upd_xq_record (upd_record[1]),
    .det_yi_valid  (det_valid[2]),
    .det_yi_dec    (det_dec[2]),
    .det_yi_sample (det_sample[2]),
    .upd_yi_valid  (upd_valid[2]),
    .upd_yi_record (upd_record[2]),
    .det_yq_valid  (det_valid[3]),
    .det_yq_dec    (det_dec[3]),
    .det_yq_sample (det_sample[3]),
    .upd_yq_valid  (upd_valid[3]),
    .upd_yq_record (upd_record[3]),
    .clk_core_out  (clk_core_out),
    .clk_axi_out   (clk_axi_out),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (3'b000),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (4'hF),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (3'b000),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // REFERENCE CLOCK
  initial begin
    ref_clk = 1'b0;
    forever #(REF_PERIOD / 2) ref_clk = !ref_clk;
  end

  // CONTROL OUTPUTS
  // The handshake and response outputs of the AXI port, the record valids, the forwarded clocks, the
  // scan outputs, and the outputs of the PLL control towards the PLL, the root clock gate and the AXI side.
  wire [69:0] control = {
    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp,
    upd_valid[0], upd_valid[1], upd_valid[2], upd_valid[3],
    clk_core_out, clk_axi_out, scan_out,
    dut.u_clkgen.u_pll_ctrl.pll_cfg, dut.u_clkgen.u_pll_ctrl.clock_run, dut.u_clkgen.u_pll_ctrl.load_ack,
    dut.u_clkgen.u_pll_ctrl.lock_lost_toggle
  };

  bit judge;
  bit settled;
  int errors;

  function automatic string unknown_names();
    string names = "";
    if ($isunknown(s_axi_awready)) names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready)) names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_bresp)) names = {names, " s_axi_bresp"};
    if ($isunknown(s_axi_arready)) names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid)) names = {names, " s_axi_rvalid"};
    if ($isunknown(s_axi_rresp)) names = {names, " s_axi_rresp"};
    for (int dimension = 0; dimension < 4; dimension++) begin
      if ($isunknown(upd_valid[dimension])) names = {names, $sformatf(" upd_valid[%0d]", dimension)};
    end
    if ($isunknown(clk_core_out)) names = {names, " clk_core_out"};
    if ($isunknown(clk_axi_out)) names = {names, " clk_axi_out"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if ($isunknown(dut.u_clkgen.u_pll_ctrl.pll_cfg)) names = {names, " pll_cfg"};
    if ($isunknown(dut.u_clkgen.u_pll_ctrl.clock_run)) names = {names, " clock_run"};
    if ($isunknown(dut.u_clkgen.u_pll_ctrl.load_ack)) names = {names, " load_ack"};
    if ($isunknown(dut.u_clkgen.u_pll_ctrl.lock_lost_toggle)) names = {names, " lock_lost_toggle"};
    return names;
  endfunction

  always @(control or judge) begin
    if (judge && $isunknown(control)) begin
      errors++;
      if (errors <= 10) begin
        $display("%t ERROR unknown control output:%s", $realtime, unknown_names());
      end
    end
  end

  // AXI READS
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    @(posedge clk_axi_out);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_axi_out);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < TIMEOUT_AXI);
    #0.1;
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < TIMEOUT_AXI) begin
      @(posedge clk_axi_out);
      waited++;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    if (waited >= TIMEOUT_AXI) begin
      errors++;
      $display("%t ERROR read of 0x%03h had no response", $realtime, address);
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if ($isunknown(resp) || resp != 2'b00 || $isunknown(data & mask) || (data & mask) !== (expected & mask)) begin
      errors++;
      $display("%t ERROR read of 0x%03h gave %h (%b), expected %h under %h", $realtime, address, data, resp,
               expected, mask);
    end
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    logic [1:0] resp;
    for (int attempt = 0; attempt < 50; attempt++) begin
      axi_read(12'h008, data, resp);
      if (data[0] === 1'b1) begin
        return;
      end
    end
    errors++;
    $display("%t ERROR STATUS.core_ready never rose", $realtime);
  endtask

  task automatic read_registers();
    expect_read(12'h000, 32'h4D4C5345, 32'hFFFF_FFFF);
    expect_read(12'h004, 32'h0000_0064, 32'h0000_01FF);
    expect_read(12'h008, 32'h0000_0003, 32'h0000_0007);
    expect_read(12'h00C, 32'h0000_0005, 32'h0000_FFFF);
    for (int dimension = 0; dimension < 4; dimension++) begin
      for (int counter = 0; counter < 4; counter++) begin
        expect_read(12'h100 + 12'(16 * dimension + 4 * counter), 32'h0, 32'hFFFF_FFFF);
      end
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core_out);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(posedge clk_axi_out);
  endtask

  // SEQUENCE
  initial begin
    test_mode = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int dimension = 0; dimension < 4; dimension++) begin
      det_valid[dimension] = 1'b0;
      det_dec[dimension] = '0;
      det_sample[dimension] = '0;
    end
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    judge = 1'b0;
    errors = 0;

    // POWER-UP WITH BOTH RESETS
    // Skipping one reset at power-up is one of the check's failing cases.
`ifdef XCHECK_SKIP_CORE_RESET
    rst_core_n = 1'b1;
`else
    rst_core_n = 1'b0;
`endif
`ifdef XCHECK_SKIP_AXI_RESET
    rst_axi_n = 1'b1;
`else
    rst_axi_n = 1'b0;
`endif
    repeat (RESET_CYCLES + 4) @(posedge ref_clk);
    #1;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;

    // The core clock starts once the PLL has locked.
    settled = 1'b0;
    fork
      begin
        fork
          core_cycles(CORE_SETTLE);
          axi_cycles(AXI_SETTLE);
        join
        settled = 1'b1;
      end
      repeat (START_LIMIT) @(posedge ref_clk);
    join_any
    disable fork;
    judge = 1'b1;
    $display("%t outputs judged from here", $realtime);
    if (!settled) begin
      #1;
      $display("%t ERROR the clocks did not run within %0d reference cycles of the reset", $realtime,
               START_LIMIT);
      $display("XCHECK FAIL %0d errors", errors + 1);
      $finish;
    end

    core_cycles(300);
`ifdef XCHECK_UNKNOWN_BVALID
    // An unknown value left in one response register is the check's other failing case.
    force dut.u_axi.b_valid_q = 1'bx;
    #1;
    release dut.u_axi.b_valid_q;
`endif
    wait_ready();
    read_registers();

    // CORE RESET ALONE
    @(posedge ref_clk);
    #1;
    rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ref_clk);
    #1;
    rst_core_n = 1'b1;
    core_cycles(200);
    wait_ready();
    read_registers();

    // AXI RESET ALONE
    @(posedge ref_clk);
    #1;
    rst_axi_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge ref_clk);
    #1;
    rst_axi_n = 1'b1;
    axi_cycles(AXI_SETTLE);
    read_registers();
    core_cycles(100);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200us;
    $display("XCHECK FAIL time-out");
    $finish;
  end

endmodule
