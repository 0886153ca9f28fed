// AXI4-Lite slave and register file of the engine, on clk_axi.
module mlse_axi_slave
  import mlse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,              // AXI reset
  input  logic                 rst_pll,          // both resets together

  // AXI4-LITE
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,

  // STEP SIZES AND FREEZE
  output logic [3:0]           cfg_level_shift,
  output logic [3:0]           cfg_noise_shift,
  output logic                 cfg_freeze,

  // PLL CONTROL
  output logic                 cfg_load,
  output logic [15:0]          cfg_word,
  input  logic                 cfg_busy,
  input  logic                 lock_status,
  input  logic                 lock_lost_pulse,

  // TABLE ACCESS
  output logic                 table_start,
  output logic [1:0]           table_op,
  output logic [1:0]           table_dim,
  output logic [INDEX_W-1:0]   table_index,
  output logic [ENTRY_W-1:0]   table_wdata,
  input  logic                 table_done,
  input  logic                 table_error,
  input  logic                 core_ready,
  input  logic [ENTRY_W-1:0]   table_rdata,

  // COUNTERS, BY DIMENSION THEN ACCEPTED, DROPPED, FROZEN, PARITY
  input  logic [3:0][3:0][COUNT_W-1:0] counters
);

  // WORD ADDRESSES
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_PLL_CFG      = 10'h003;
  localparam logic [9:0] ADDR_TBL_CTRL     = 10'h004;
  localparam logic [9:0] ADDR_TBL_WDATA_LO = 10'h005;
  localparam logic [9:0] ADDR_TBL_WDATA_HI = 10'h006;
  localparam logic [9:0] ADDR_TBL_RDATA_LO = 10'h007;
  localparam logic [9:0] ADDR_TBL_RDATA_HI = 10'h008;
  localparam logic [5:0] ADDR_COUNTERS     = 6'h04;   // word address [9:4] of 0x100 to 0x13C

  localparam logic [31:0] ID_VALUE = 32'h4D4C5345;
  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_TABLE,
    WRITE_RESPONSE
  } write_state_t;

  write_state_t write_state;
  logic         aw_ready_q;
  logic         aw_full_q;
  logic [9:0]   aw_addr_q;
  logic         w_ready_q;
  logic         w_full_q;
  logic [31:0]  w_data_q;
  logic         b_valid_q;
  logic         b_error_q;
  logic         ar_ready_q;
  logic [9:0]   ar_addr_q;
  logic         r_valid_q;
  logic         lock_lost_q;
  logic         pll_busy;
  logic         write_go;
  logic         clear_lock_lost;
  logic         unused_byte_address;
  logic [16*COUNT_W-1:0] counter_bits;

  assign counter_bits = counters;

  // Byte offsets within a word are ignored.
  assign unused_byte_address = &{1'b0, s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // HANDSHAKE OUTPUTS
  // The reset reaches these registers through two clk_axi edges before the divider stops, so the
  // outputs come straight from them and meet the port budget against clk_axi.
  assign s_axi_awready = aw_ready_q;
  assign s_axi_wready  = w_ready_q;
  assign s_axi_bvalid  = b_valid_q;
  assign s_axi_arready = ar_ready_q;
  assign s_axi_rvalid  = r_valid_q;
  assign s_axi_bresp   = b_error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp   = RESP_OKAY;

  // WRITE ADDRESS AND DATA
  // A ready rises in the cycle after its valid is seen. The ready outputs are then registers, and
  // the PLL_CFG hold needs no path from awaddr to awready.
  assign pll_busy = cfg_busy | cfg_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready_q <= 1'b0;
      aw_full_q  <= 1'b0;
    end else if (aw_ready_q) begin
      aw_ready_q <= 1'b0;
      aw_full_q  <= s_axi_awvalid;
    end else if (write_go) begin
      aw_full_q <= 1'b0;
    end else if (s_axi_awvalid && !aw_full_q && write_state == WRITE_IDLE) begin
      aw_ready_q <= !(s_axi_awaddr[11:2] == ADDR_PLL_CFG && pll_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awvalid && !aw_ready_q && !aw_full_q) begin
      aw_addr_q <= s_axi_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_ready_q <= 1'b0;
      w_full_q  <= 1'b0;
    end else if (w_ready_q) begin
      w_ready_q <= 1'b0;
      w_full_q  <= s_axi_wvalid;
    end else if (write_go) begin
      w_full_q <= 1'b0;
    end else if (s_axi_wvalid && !w_full_q && write_state == WRITE_IDLE) begin
      w_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_wvalid && w_ready_q) begin
      w_data_q <= s_axi_wdata;
    end
  end

  // WRITE RESPONSE
  assign write_go = write_state == WRITE_IDLE && aw_full_q && w_full_q && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_state <= WRITE_IDLE;
      b_valid_q   <= 1'b0;
      b_error_q   <= 1'b0;
      table_start <= 1'b0;
    end else begin
      table_start <= 1'b0;
      case (write_state)
        WRITE_IDLE: begin
          if (write_go) begin
            if (aw_addr_q == ADDR_TBL_CTRL) begin
              write_state <= WRITE_TABLE;
              table_start <= 1'b1;
            end else begin
              write_state <= WRITE_RESPONSE;
              b_valid_q   <= 1'b1;
              b_error_q   <= 1'b0;
            end
          end
        end
        WRITE_TABLE: begin
          if (table_done) begin
            write_state <= WRITE_RESPONSE;
            b_valid_q   <= 1'b1;
            b_error_q   <= table_error;
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            write_state <= WRITE_IDLE;
            b_valid_q   <= 1'b0;
          end
        end
        default: begin
          write_state <= WRITE_IDLE;
          b_valid_q   <= 1'b0;
        end
      endcase
    end
  end

  // REGISTERS ON THE AXI RESET
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_level_shift <= 4'd4;
      cfg_noise_shift <= 4'd6;
      cfg_freeze      <= 1'b0;
      table_index     <= '0;
      table_dim       <= '0;
      table_op        <= '0;
      table_wdata     <= '0;
    end else if (write_go) begin
      case (aw_addr_q)
        ADDR_CTRL: begin
          cfg_level_shift <= w_data_q[3:0];
          cfg_noise_shift <= w_data_q[7:4];
          cfg_freeze      <= w_data_q[8];
        end
        ADDR_TBL_CTRL: begin
          table_index <= w_data_q[9:0];
          table_dim   <= w_data_q[13:12];
          table_op    <= w_data_q[17:16];
        end
        ADDR_TBL_WDATA_LO: begin
          table_wdata[31:0] <= w_data_q;
        end
        ADDR_TBL_WDATA_HI: begin
          table_wdata[63:32] <= w_data_q;
        end
        default: begin
        end
      endcase
    end
  end

  // REGISTERS ON BOTH RESETS
  assign clear_lock_lost = write_go && aw_addr_q == ADDR_STATUS && w_data_q[3];

  always_ff @(posedge clk) begin
    if (rst_pll) begin
      cfg_word    <= 16'h0005;
      cfg_load    <= 1'b0;
      lock_lost_q <= 1'b0;
    end else begin
      cfg_load <= 1'b0;
      if (write_go && aw_addr_q == ADDR_PLL_CFG) begin
        cfg_word <= w_data_q[15:0];
        cfg_load <= 1'b1;
      end
      if (lock_lost_pulse) begin
        lock_lost_q <= 1'b1;
      end else if (clear_lock_lost) begin
        lock_lost_q <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_ready_q <= 1'b0;
      r_valid_q  <= 1'b0;
    end else if (ar_ready_q) begin
      ar_ready_q <= 1'b0;
      r_valid_q  <= s_axi_arvalid;
    end else if (r_valid_q) begin
      r_valid_q <= !s_axi_rready;
    end else if (s_axi_arvalid) begin
      ar_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && !ar_ready_q) begin
      ar_addr_q <= s_axi_araddr[11:2];
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (ar_ready_q) begin
      s_axi_rdata <= '0;
      if (ar_addr_q[9:4] == ADDR_COUNTERS) begin
        s_axi_rdata <= counter_bits[{ar_addr_q[3:0], 5'd0} +: COUNT_W];
      end else begin
        case (ar_addr_q)
          ADDR_ID:           s_axi_rdata <= ID_VALUE;
          ADDR_CTRL:         s_axi_rdata <= {23'd0, cfg_freeze, cfg_noise_shift, cfg_level_shift};
          ADDR_STATUS:       s_axi_rdata <= {28'd0, lock_lost_q, pll_busy, lock_status, core_ready};
          ADDR_PLL_CFG:      s_axi_rdata <= {16'd0, cfg_word};
          ADDR_TBL_CTRL:     s_axi_rdata <= {14'd0, table_op, 2'd0, table_dim, 2'd0, table_index};
          ADDR_TBL_WDATA_LO: s_axi_rdata <= table_wdata[31:0];
          ADDR_TBL_WDATA_HI: s_axi_rdata <= table_wdata[63:32];
          ADDR_TBL_RDATA_LO: s_axi_rdata <= table_rdata[31:0];
          ADDR_TBL_RDATA_HI: s_axi_rdata <= table_rdata[63:32];
          default:           s_axi_rdata <= '0;
        endcase
      end
    end
  end

endmodule
