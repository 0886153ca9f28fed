// Shared widths, table-entry layout and small functions of the engine.
package mlse_pkg;

  // WIDTHS
  localparam int LANES        = 64;
  localparam int GROUPS       = 8;
  localparam int MACROS       = 8;
  localparam int INDEX_W      = 10;
  localparam int ROW_W        = 7;
  localparam int SAMPLE_W     = 8;
  localparam int LEVEL_W      = 24;
  localparam int NOISE_W      = 20;
  localparam int HITS_W       = 12;
  localparam int ENTRY_W      = 64;
  localparam int DATA_W       = 56;
  localparam int RECORD_W     = 29;
  localparam int RLEVEL_W     = 19;
  localparam int COUNT_W      = 32;

  // ENTRY FIELDS
  localparam int LEVEL_LSB    = 0;
  localparam int NOISE_LSB    = 24;
  localparam int HITS_LSB     = 44;
  localparam int PARITY_LSB   = 56;

  // BANK OPERATIONS
  typedef enum logic [1:0] {
    OP_UPDATE = 2'd0,
    OP_READ   = 2'd1,
    OP_WRITE  = 2'd2,
    OP_RAW    = 2'd3
  } bank_op_t;

  // TABLE ACCESS CODES AT THE PINS
  localparam logic [1:0] TBL_READ  = 2'd0;
  localparam logic [1:0] TBL_WRITE = 2'd1;
  localparam logic [1:0] TBL_RAW   = 2'd2;

  // Even parity, one bit over each 7-bit slice of the data bits
  function automatic logic [7:0] entry_parity(input logic [DATA_W-1:0] data);
    logic [7:0] parity;
    for (int slice = 0; slice < 8; slice++) begin
      parity[slice] = ^data[7*slice +: 7];
    end
    return parity;
  endfunction

  function automatic logic [ENTRY_W-1:0] with_parity(input logic [DATA_W-1:0] data);
    return {entry_parity(data), data};
  endfunction

  function automatic logic parity_error(input logic [ENTRY_W-1:0] entry);
    return entry_parity(entry[DATA_W-1:0]) != entry[ENTRY_W-1:DATA_W];
  endfunction

  // Record level, Q8.16 rounded half up to Q8.11 and saturated
  function automatic logic [RLEVEL_W-1:0] record_level(input logic signed [LEVEL_W-1:0] level);
    logic signed [LEVEL_W:0] rounded;
    rounded = ($signed({level[LEVEL_W-1], level}) + 25'sd16) >>> 5;
    if (rounded > 25'sd262143) begin
      return 19'h3FFFF;
    end
    if (rounded < -25'sd262144) begin
      return 19'h40000;
    end
    return rounded[RLEVEL_W-1:0];
  endfunction

endpackage
