// Indirect table access from the AXI register file to the partitions.
module mlse_table_port
  import mlse_pkg::*;
(
  // AXI SIDE
  input  logic                clk_axi,
  input  logic                rst_axi,
  input  logic                start,       // one cycle, a TBL_CTRL write was taken
  input  logic [1:0]          op,          // TBL_CTRL fields, held until done
  input  logic [1:0]          dim,
  input  logic [INDEX_W-1:0]  index,
  input  logic [ENTRY_W-1:0]  wdata,       // TBL_WDATA, held until done
  output logic                done,        // one cycle, the write response may go
  output logic                error,       // with done, answer SLVERR
  output logic                core_ready,
  output logic [ENTRY_W-1:0]  rdata,       // last table read, a core-domain register

  // CORE SIDE
  input  logic                clk_core,
  input  logic                rst_core,
  input  logic [3:0]          stat_ready,
  output logic [3:0]          tbl_valid,
  output logic [1:0]          tbl_op,
  output logic [INDEX_W-1:0]  tbl_index,
  output logic [ENTRY_W-1:0]  tbl_wdata,
  input  logic [3:0]          tbl_done,
  input  logic [3:0][ENTRY_W-1:0] tbl_rdata
);

  // The two clocks are related (clk_axi is clk_core divided by two), so the request and the
  // acknowledge below are plain levels on timed paths. A four-phase handshake keeps both sides
  // safe against any phase and against a reset of either side alone.
  logic ready_all_q;
  logic core_busy_q;      // a request is being served or acknowledged
  logic core_ack_q;
  logic request_q;
  logic pending_q;
  logic [1:0] dim_q;
  logic read_q;

  // REQUEST FIELDS
  // The register file holds the fields from start to done, so they go to the spine as they are.
  assign tbl_op    = op;
  assign tbl_index = index;
  assign tbl_wdata = wdata;

  // CORE READY
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ready_all_q <= 1'b0;
    end else begin
      ready_all_q <= &stat_ready;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready_all_q & ~rst_core;
    end
  end

  // AXI SIDE
  always_ff @(posedge clk_axi) begin
    if (rst_axi) begin
      pending_q <= 1'b0;
      request_q <= 1'b0;
      done      <= 1'b0;
      error     <= 1'b0;
    end else begin
      done  <= 1'b0;
      error <= 1'b0;
      if (start) begin
        if (op == 2'd3 || !core_ready) begin
          done  <= 1'b1;
          error <= 1'b1;
        end else begin
          pending_q <= 1'b1;
        end
      end else if (pending_q) begin
        if (request_q && core_ack_q) begin
          pending_q <= 1'b0;
          request_q <= 1'b0;
          done      <= 1'b1;
        end else if (!core_ready) begin
          pending_q <= 1'b0;
          request_q <= 1'b0;
          done      <= 1'b1;
          error     <= 1'b1;
        end else if (!request_q && !core_busy_q) begin
          request_q <= 1'b1;
        end
      end
    end
  end

  // CORE SEQUENCER
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_busy_q <= 1'b0;
      core_ack_q  <= 1'b0;
      tbl_valid   <= '0;
    end else begin
      tbl_valid <= '0;
      if (!core_busy_q) begin
        if (request_q && ready_all_q && !rst_axi) begin
          core_busy_q    <= 1'b1;
          tbl_valid[dim] <= 1'b1;
        end
      end else if (!core_ack_q) begin
        if (tbl_done[dim_q]) begin
          core_ack_q <= 1'b1;
        end
      end else if (!request_q) begin
        core_busy_q <= 1'b0;
        core_ack_q  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_busy_q) begin
      dim_q  <= dim;
      read_q <= op == TBL_READ;
    end
  end

  // READ DATA
  // A read that an AXI reset abandoned still completes in its partition, but leaves TBL_RDATA as it was.
  always_ff @(posedge clk_core) begin
    if (core_busy_q && !core_ack_q && tbl_done[dim_q] && read_q && !rst_axi) begin
      rdata <= tbl_rdata[dim_q];
    end
  end

endmodule
