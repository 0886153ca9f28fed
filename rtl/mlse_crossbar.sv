// Crossbar from the lane groups' candidates and the table request to the banks' operation inputs.
module mlse_crossbar
  import mlse_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic [GROUPS-1:0][INDEX_W-1:0]      cand_index,
  input  logic [GROUPS-1:0][SAMPLE_W-1:0]     cand_sample,
  input  logic [NUM_BANKS-1:0][GROUPS-1:0]    bank_group,

  input  logic                                request_valid,
  input  logic [1:0]                          request_op,
  input  logic [INDEX_W-1:0]                  request_index,

  output logic [NUM_BANKS-1:0]                op_valid,
  output bank_op_t [NUM_BANKS-1:0]            op_kind,
  output logic [NUM_BANKS-1:0][INDEX_W-1:0]   op_index,
  output logic [NUM_BANKS-1:0][SAMPLE_W-1:0]  op_sample,
  output logic [NUM_BANKS-1:0]                request_bank   // bank taken by the table request
);

  localparam int BANK_W = $clog2(NUM_BANKS);

  bank_op_t request_kind;

  always_comb begin
    case (request_op)
      TBL_READ:  request_kind = OP_READ;
      TBL_WRITE: request_kind = OP_WRITE;
      default:   request_kind = OP_RAW;
    endcase
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    logic [GROUPS-1:0]   group;
    logic [INDEX_W-1:0]  update_index;
    logic [SAMPLE_W-1:0] update_sample;

    assign group = bank_group[bank];

    always_comb begin
      update_index  = '0;
      update_sample = '0;
      for (int g = 0; g < GROUPS; g++) begin
        update_index  |= group[g] ? cand_index[g] : '0;
        update_sample |= group[g] ? cand_sample[g] : '0;
      end
    end

    assign request_bank[bank] = request_valid & (request_index[BANK_W-1:0] == BANK_W'(bank));
    assign op_valid[bank]     = request_bank[bank] | (group != '0);
    assign op_kind[bank]      = request_bank[bank] ? request_kind : OP_UPDATE;
    assign op_index[bank]     = request_bank[bank] ? request_index : update_index;
    assign op_sample[bank]    = update_sample;
  end

endmodule
