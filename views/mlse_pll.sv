// Behavioural model of the PLL for simulation; synthesis reads the port-only stub instead.
module mlse_pll #(
  parameter int LOCK_CYCLES = 40,   // reference cycles from a change of cfg to lock
  parameter int HOLD_CYCLES = 24    // cycles that an old lock flag stays high after a change
) (
  input  logic        ref_clk,
  input  logic [15:0] cfg,
  output logic        clk_out,
  output logic        lock
);

  timeunit 1ns;
  timeprecision 1ps;

  // The default HOLD_CYCLES is the slowest lock-flag response that the specification allows. At LOCK_CYCLES
  // or more the flag never falls on a change. cfg has no load strobe, so a rewrite of the same word is not seen
  // at all and lock stays high through it. A testbench makes the PLL lose lock by stopping ref_clk for two
  // periods or more.

  // Every delay below is one picosecond or more.
  // verilator lint_off ZERODLY

  localparam int LIMIT_PS    = 100000;  // longest reference period measured
  localparam int SLOW_CYCLES = 4;       // the oscillator starts at twice the reference frequency
  localparam int FAST_CYCLES = 20;      // then overshoots to 1.25 times the target until this cycle

  logic [15:0] cfg_seen;
  logic        held;
  logic        clock_q;
  logic        level;
  logic        rose;
  int          changes;
  int          measured;
  int          ref_edges;
  int          edges_seen;
  int          losses;
  int          losses_seen;
  int          cycles;
  int          ref_ps;
  int          count_ps;
  int          ratio;
  int          half_ps;

  // POWER-UP
  initial begin
    held        = 1'b0;
    clock_q     = 1'b0;
    changes     = 0;
    measured    = -1;
    ref_edges   = 0;
    losses      = 0;
    losses_seen = 0;
    cycles      = 0;
    ref_ps      = 0;
  end

  // ACQUISITION
  always @(posedge ref_clk) begin
    ref_edges <= ref_edges + 1;
    if (losses != losses_seen) begin
      losses_seen <= losses;
      held        <= 1'b0;
      changes     <= changes + 1;
      cycles      <= 0;
    end else if (cfg !== cfg_seen) begin
      cfg_seen <= cfg;
      held     <= lock;
      changes  <= changes + 1;
      cycles   <= 0;
    end else if (cycles < LOCK_CYCLES) begin
      cycles <= cycles + 1;
    end
  end

  assign lock = losses == losses_seen
                && ((ratio != 0 && ref_ps != 0 && cycles >= LOCK_CYCLES) || (held && cycles < HOLD_CYCLES));

  // REFERENCE LOSS
  // A window of one and a half reference periods without an edge drops lock at once. The output keeps its
  // frequency meanwhile, and the acquisition starts again from the slow start when the reference returns.
  always begin
    wait (ref_ps != 0);
    edges_seen = ref_edges;
    #((3 * ref_ps / 2) * 1ps);
    if (ref_edges == edges_seen) begin
      losses = losses + 1;
    end
  end

  // REFERENCE PERIOD
  // The period is counted in picoseconds between two rising edges, at power-up and after each change of cfg.
  // Rounding only lengthens it, so clk_out is never faster than the reference times the ratio.
  always begin
    wait (changes != measured);
    measured = changes;
    @(posedge ref_clk);
    count_ps = 0;
    level    = 1'b1;
    rose     = 1'b0;
    while (!rose && count_ps < LIMIT_PS) begin
      #1ps;
      count_ps = count_ps + 1;
      rose     = !level && ref_clk;
      level    = ref_clk;
    end
    ref_ps = rose ? count_ps : 0;
  end

  // OUTPUT PERIOD
  // The slow start does not depend on cfg, so that the first cycles after power-up, which pass a root gate
  // that is not yet reset, are never faster than the target whatever word the PLL holds. It covers the first
  // four reference cycles of output, from the second reference edge; the PLL control closes the root gate
  // within three reference edges of power-up while lock is low, and the interface allows pulses until the
  // fifth. It covers nothing after that: a root gate still open then would pass the power-up word's output.
  assign ratio = (^cfg_seen[5:0] === 1'bx) ? 0 : int'(cfg_seen[5:0]);

  always_comb begin
    if (ref_ps == 0) begin
      half_ps = 0;
    end else if (cycles < SLOW_CYCLES) begin
      half_ps = (ref_ps + 3) / 4;
    end else if (ratio == 0) begin
      half_ps = 0;
    end else if (cycles < FAST_CYCLES) begin
      half_ps = (2 * ref_ps + 5 * ratio - 1) / (5 * ratio);
    end else begin
      half_ps = (ref_ps + 2 * ratio - 1) / (2 * ratio);
    end
  end

  // OUTPUT CLOCK
  always begin
    if (half_ps == 0) begin
      clock_q = 1'b0;
      wait (half_ps != 0);
    end else begin
      #(half_ps * 1ps);
      clock_q = !clock_q;
    end
  end

  assign clk_out = clock_q;

endmodule
