// Reference-clock control of the PLL: configuration loads, the lock filter and the root clock enable.
module mlse_pll_ctrl (
  input  logic        clk,               // ref_clk
  input  logic        reset,             // both resets, decided on clk
  input  logic        test_mode,
  input  logic        load_request,      // clk_axi domain, high until the acknowledge returns
  input  logic        copy_reset,        // clk_core domain: the reset of the AXI copy of the word (rst_pll_axi)
  input  logic [15:0] load_word,         // stable while load_request is high
  input  logic        lock,
  output logic [15:0] pll_cfg,
  output logic        clock_run,
  output logic        load_ack,
  output logic        lock_lost_toggle,
  output logic        lock_synced
);

  localparam logic [15:0] CFG_RESET = 16'h0005;   // multiply by five
  localparam logic [4:0]  BLANK_LAST  = 5'd31;    // lock filter cleared for 32 cycles
  localparam logic [4:0]  STABLE_LAST = 5'd15;    // lock high for 16 cycles in a row
  localparam logic [4:0]  CLOSE_LAST  = 5'd3;     // root gate closed after 4 cycles

  typedef enum logic [1:0] {
    BLANK,
    SETTLE,
    RUN,
    CLOSE
  } state_t;

  state_t      state;
  logic [4:0]  count;
  logic        loading;
  logic        request_taken;
  logic        copy_reset_synced;
  logic        copy_reset_seen;
  logic        armed;
  logic        request_synced;
  logic        request_new;
  logic        test_synced;
  logic [15:0] word_held;

  // SYNCHRONIZERS
  mlse_sync u_lock_sync (
    .clk (clk),
    .d   (lock),
    .q   (lock_synced)
  );

  mlse_sync u_request_sync (
    .clk (clk),
    .d   (load_request),
    .q   (request_synced)
  );

  mlse_sync u_copy_reset_sync (
    .clk (clk),
    .d   (copy_reset),
    .q   (copy_reset_synced)
  );

  mlse_sync u_test_sync (
    .clk (clk),
    .d   (test_mode),
    .q   (test_synced)
  );

  // A request counts once it has been seen low since the last one was taken, and only once the AXI copy of
  // the word has been reset since this control's reset. Until then the AXI side has not been reset: at
  // power-up its clock stays stopped until the lock, and its first edges run from the state it powered up
  // in, which can raise a request. Its reset clears the request before it ends, and armed rises a
  // reference cycle after the end is seen, so that a request from before has passed the synchronizer.
  assign request_new = request_synced && !request_taken && armed;

  // WORD CAPTURE
  always_ff @(posedge clk) begin
    if (request_new) begin
      word_held <= load_word;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state            <= BLANK;
      count            <= '0;
      clock_run        <= 1'b0;
      pll_cfg          <= CFG_RESET;
      loading          <= 1'b0;
      request_taken    <= 1'b0;
      copy_reset_seen  <= 1'b0;
      armed            <= 1'b0;
      load_ack         <= 1'b0;
      lock_lost_toggle <= 1'b0;
    end else begin
      if (!request_synced) begin
        request_taken <= 1'b0;
        load_ack      <= 1'b0;
      end
      if (copy_reset_synced) begin
        copy_reset_seen <= 1'b1;
      end
      armed <= copy_reset_seen && !copy_reset_synced;

      case (state)
        BLANK: begin
          count <= count + 5'd1;
          if (count == BLANK_LAST) begin
            state <= SETTLE;
            count <= '0;
          end
        end

        SETTLE: begin
          if (!lock_synced) begin
            count <= '0;
          end else if (count == STABLE_LAST) begin
            state     <= RUN;
            count     <= '0;
            clock_run <= 1'b1;
            loading   <= 1'b0;
            if (loading) begin
              load_ack <= 1'b1;
            end
          end else begin
            count <= count + 5'd1;
          end
        end

        RUN: begin
          if (!lock_synced) begin
            state            <= BLANK;
            clock_run        <= 1'b0;
            lock_lost_toggle <= !lock_lost_toggle;
          end else if (request_new) begin
            request_taken <= 1'b1;
            if (test_synced) begin
              load_ack <= 1'b1;
            end else begin
              state     <= CLOSE;
              clock_run <= 1'b0;
              loading   <= 1'b1;
            end
          end
        end

        CLOSE: begin
          count <= count + 5'd1;
          if (count == CLOSE_LAST) begin
            state   <= BLANK;
            count   <= '0;
            pll_cfg <= word_held;
          end
        end
      endcase

      // The root gate is open only while the PLL is locked. From reset on this changes nothing, since
      // clock_run rises only on a lock and falls when it is lost; at power-up it closes the gate within
      // three reference edges, before the control's reset, whatever state the control starts in.
      if (!lock_synced) begin
        clock_run <= 1'b0;
      end
    end
  end

endmodule
