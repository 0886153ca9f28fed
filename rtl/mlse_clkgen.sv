// Clock and reset generation of the top level, with the reference-clock control of the PLL.
module mlse_clkgen (
  input  logic        ref_clk,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  output logic [15:0] pll_cfg,
  input  logic        pll_clk,
  input  logic        pll_lock,
  input  logic        cfg_load,           // clk_axi, one cycle
  input  logic [15:0] cfg_word,           // clk_axi, stable from cfg_load until cfg_busy falls
  output logic        cfg_busy,
  output logic        lock_status,
  output logic        lock_lost_pulse,
  output logic        clk_core,
  output logic        clk_axi,
  output logic        rst_core,
  output logic        rst_axi,
  output logic        rst_pll_axi
);

  logic       pll_mux_clk;
  logic       clock_run;
  logic       run_synced;
  logic       core_reset;
  logic       axi_reset;
  logic [6:0] axi_reset_history;
  logic       axi_reset_hold;
  logic       axi_reset_next;
  logic       divider_reset;
  logic       axi_divider;
  logic       ref_core_reset;
  logic       ref_axi_reset;
  logic [7:0] both_history;
  logic       both_seen;
  logic       both_synced;
  logic       ctrl_reset;
  logic       pll_reset;
  logic [6:0] pll_reset_history;
  logic       load_request;
  logic       load_ack;
  logic       ack_synced;
  logic       lock_lost_toggle;
  logic       lost_synced;
  logic       lost_seen;
  logic       lock_synced;

  // ROOT CLOCK
  mlse_clock_mux u_pll_mux (
    .in0    (pll_clk),
    .in1    (scan_clk),
    .select (test_mode),
    .out    (pll_mux_clk)
  );

  mlse_sync u_run_sync (
    .clk (pll_mux_clk),
    .d   (clock_run),
    .q   (run_synced)
  );

  mlse_clock_gate u_root_gate (
    .clk         (pll_mux_clk),
    .enable      (run_synced),
    .test_enable (test_mode),
    .gated_clk   (clk_core)
  );

  // CORE CLOCK RESETS
  mlse_reset_sync u_core_reset (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (core_reset)
  );

  mlse_reset_sync u_axi_reset (
    .clk   (clk_core),
    .rst_n (rst_axi_n),
    .rst   (axi_reset)
  );

  assign rst_core = core_reset;

  // AXI RESET SEQUENCE
  // rst_axi asserts a cycle after the synchronized reset and falls eight cycles after the reset's hold ends.
  // The divider is held from four cycles after the assertion to three after the release, so the AXI logic
  // takes two clk_axi edges in reset before its clock stops and two after it restarts.
  //
  // Once asserted, the AXI reset is held while the reference domain sees both resets (both_synced) and while
  // the PLL word copy's reset is under way. A both-resets decision is taken only after eight reference
  // cycles in which both_seen is high, and both_seen falls a reference cycle after the last edge on which
  // the decision can come, so every effect of the decision reaches the AXI side while its logic is still in
  // reset. The hold acts only while rst_axi is high, so a reset of the core alone never asserts it.
  assign axi_reset_hold = axi_reset || (rst_axi && (both_synced || pll_reset || (|pll_reset_history)));
  assign axi_reset_next = axi_reset_hold || (|axi_reset_history);

  always_ff @(posedge clk_core) begin
    axi_reset_history <= {axi_reset_history[5:0], axi_reset_hold};
    rst_axi           <= axi_reset_next;
    divider_reset     <= axi_reset_history[1] && axi_reset_history[2];
  end

  mlse_sync u_both_sync (
    .clk (clk_core),
    .d   (both_seen),
    .q   (both_synced)
  );

  // PLL WORD COPY RESET
  // The PLL control's reset decision sets this synchronizer's capture at once, so a core clock that the
  // reset has stopped still sees it when it starts again. rst_pll_axi falls with rst_axi, which the hold
  // above keeps high for eight cycles after it, so that clk_axi, stopped or not, takes it and the lock-lost
  // synchronizer has passed the control's cleared toggle before lost_seen is free.
  mlse_reset_sync u_pll_reset (
    .clk   (clk_core),
    .rst_n (!ctrl_reset),
    .rst   (pll_reset)
  );

  always_ff @(posedge clk_core) begin
    pll_reset_history <= {pll_reset_history[5:0], pll_reset};
    if (pll_reset) begin
      rst_pll_axi <= 1'b1;
    end else if (!axi_reset_next && !(|pll_reset_history)) begin
      rst_pll_axi <= 1'b0;
    end
  end

  // AXI CLOCK
  // The divider passes every other pulse of the core clock through a clock gate rather than driving clk_axi
  // from its own output. clk_axi then rises in the same simulation step as clk_core, and a core-to-AXI path
  // takes one clock edge in RTL simulation as it does in silicon.
  always_ff @(posedge clk_core) begin
    if (divider_reset) begin
      axi_divider <= 1'b0;
    end else begin
      axi_divider <= !axi_divider;
    end
  end

  mlse_clock_gate u_axi_gate (
    .clk         (clk_core),
    .enable      (axi_divider),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

  // PLL CONTROL
  mlse_reset_sync u_ref_core_reset (
    .clk   (ref_clk),
    .rst_n (rst_core_n),
    .rst   (ref_core_reset)
  );

  mlse_reset_sync u_ref_axi_reset (
    .clk   (ref_clk),
    .rst_n (rst_axi_n),
    .rst   (ref_axi_reset)
  );

  // BOTH RESETS
  // Both resets are taken together once their synchronizers have both been asserted for eight reference
  // cycles. A reset stays asserted up to four edges after its pin rises, so two resets one after the other
  // never overlap that long, and 16 cycles together always do. This one decision resets the PLL control
  // here and, through u_pll_reset, the AXI copy of its word and the lock-lost state. both_seen is high from
  // the first cycle of an overlap to one cycle after it ends, and holds the AXI reset meanwhile.
  always_ff @(posedge ref_clk) begin
    both_history <= {both_history[6:0], ref_core_reset && ref_axi_reset};
    both_seen    <= (ref_core_reset && ref_axi_reset) || both_history[0];
    ctrl_reset   <= &both_history;
  end

  mlse_pll_ctrl u_pll_ctrl (
    .clk              (ref_clk),
    .reset            (ctrl_reset),
    .test_mode        (test_mode),
    .load_request     (load_request),
    .copy_reset       (rst_pll_axi),
    .load_word        (cfg_word),
    .lock             (pll_lock),
    .pll_cfg          (pll_cfg),
    .clock_run        (clock_run),
    .load_ack         (load_ack),
    .lock_lost_toggle (lock_lost_toggle),
    .lock_synced      (lock_synced)
  );

  // LOAD HANDSHAKE
  // Request and acknowledge are levels that both return to zero, so a reset that reaches the two ends at
  // different times cannot start a load.
  mlse_sync u_ack_sync (
    .clk (clk_axi),
    .d   (load_ack),
    .q   (ack_synced)
  );

  always_ff @(posedge clk_axi) begin
    if (rst_pll_axi) begin
      load_request <= 1'b0;
    end else if (cfg_load) begin
      load_request <= 1'b1;
    end else if (ack_synced) begin
      load_request <= 1'b0;
    end
  end

  assign cfg_busy = load_request || ack_synced;

  // LOCK STATUS
  mlse_sync u_status_sync (
    .clk (clk_axi),
    .d   (lock_synced),
    .q   (lock_status)
  );

  mlse_sync u_lost_sync (
    .clk (clk_axi),
    .d   (lock_lost_toggle),
    .q   (lost_synced)
  );

  always_ff @(posedge clk_axi) begin
    if (rst_pll_axi) begin
      lost_seen <= 1'b0;
    end else begin
      lost_seen <= lost_synced;
    end
  end

  assign lock_lost_pulse = lost_synced != lost_seen;

endmodule
