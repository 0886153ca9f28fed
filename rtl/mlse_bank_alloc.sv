// Bank allocation of the eight lane groups and the lane pick inside each group.
module mlse_bank_alloc
  import mlse_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  beat_valid,     // beat in P1
  input  logic [LANES-1:0][INDEX_W-1:0]         beat_index,

  input  logic                                  index_valid,    // same beat in P2
  input  logic [LANES-1:0][INDEX_W-1:0]         lane_index,
  input  logic [LANES-1:0][SAMPLE_W-1:0]        lane_sample,
  input  logic                                  freeze,

  output logic [GROUPS-1:0][INDEX_W-1:0]        cand_index,
  output logic [GROUPS-1:0][SAMPLE_W-1:0]       cand_sample,
  output logic [NUM_BANKS-1:0][GROUPS-1:0]      bank_group,     // one-hot group placed on each bank
  output logic                                  beat_open,
  output logic                                  beat_frozen
);

  localparam int BANK_W      = $clog2(NUM_BANKS);
  localparam int GROUP_LANES = LANES / GROUPS;

  // First set bit at or after a start, given as the mask of the positions from the start upwards
  function automatic logic [7:0] first_from(input logic [7:0] bits, input logic [7:0] from_start);
    logic [7:0] pool;
    logic [7:0] below;
    pool = bits & from_start;
    if (pool == '0) begin
      pool = bits;
    end
    below[0] = 1'b0;
    for (int i = 1; i < 8; i++) begin
      below[i] = below[i-1] | pool[i-1];
    end
    return pool & ~below;
  endfunction

  function automatic logic [NUM_BANKS-1:0] lowest_bank(input logic [NUM_BANKS-1:0] banks);
    logic [NUM_BANKS-1:0] lowest;
    for (int i = 0; i < NUM_BANKS; i++) begin
      lowest[i] = banks[i] & ((banks & ((NUM_BANKS'(1) << i) - 1'b1)) == '0);
    end
    return lowest;
  endfunction

  typedef struct packed {
    logic [INDEX_W-1:0]  index;
    logic [SAMPLE_W-1:0] sample;
    logic [2:0]          next;     // lane pointer after this lane is taken
  } lane_t;

  // Lowest valid leaf, as a tree of 2:1 muxes so that the data and the pointer come out together
  function automatic lane_t first_leaf(input logic [15:0] valid, input lane_t [15:0] leaf);
    logic  [7:0] valid_2;
    logic  [3:0] valid_4;
    lane_t [7:0] leaf_2;
    lane_t [3:0] leaf_4;
    lane_t [1:0] leaf_8;
    for (int i = 0; i < 8; i++) begin
      valid_2[i] = valid[2*i] | valid[2*i+1];
      leaf_2[i]  = valid[2*i] ? leaf[2*i] : leaf[2*i+1];
    end
    for (int i = 0; i < 4; i++) begin
      valid_4[i] = valid_2[2*i] | valid_2[2*i+1];
      leaf_4[i]  = valid_2[2*i] ? leaf_2[2*i] : leaf_2[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      leaf_8[i] = valid_4[2*i] ? leaf_4[2*i] : leaf_4[2*i+1];
    end
    return (valid_4[0] | valid_4[1]) ? leaf_8[0] : leaf_8[1];
  endfunction

  // ROTATION
  // Counted at the P2 edge, so the beat in P1 sees its own r.
  logic [2:0] rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (beat_valid) begin
      rotation <= rotation + 3'd1;
    end
  end

  // REACH AND FIRST PASS
  // Bank b is offered to group b + r, so group g can only take bank g - r.
  logic [GROUPS-1:0][NUM_BANKS-1:0]   reach;
  logic [GROUPS-1:0]                  first;
  logic [GROUPS-1:0][GROUP_LANES-1:0] first_lanes;    // lanes of the group's diagonal bank

  for (genvar group = 0; group < GROUPS; group++) begin : g_offer
    logic [GROUP_LANES-1:0][BANK_W-1:0] lane_bank;
    logic [2:0]                         diagonal;
    logic [NUM_BANKS-1:0]               banks;
    logic [GROUP_LANES-1:0]             diagonal_lanes;

    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
      assign lane_bank[lane] = beat_index[GROUP_LANES*group+lane][BANK_W-1:0];
    end

    assign diagonal = 3'(group) - rotation;

    always_comb begin
      banks = '0;
      for (int lane = 0; lane < GROUP_LANES; lane++) begin
        banks |= NUM_BANKS'(1) << lane_bank[lane];
        diagonal_lanes[lane] = 3'(lane_bank[lane]) == diagonal;
      end
    end

    assign reach[group]       = banks;
    assign first_lanes[group] = diagonal_lanes;
    assign first[group]       = (int'(diagonal) < NUM_BANKS) && banks[BANK_W'(diagonal)];
  end

  logic [NUM_BANKS-1:0] taken;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [NUM_BANKS-1:0] offered;
      offered     = reach[3'(bank) + rotation];
      taken[bank] = offered[bank];
    end
  end

  // SECOND PASS REQUESTS
  // The search from (g + r) mod B takes the first free bank at or after the start, else the first
  // free bank. Both are found at once and then merged, which is shorter than masking first.
  logic [GROUPS-1:0][NUM_BANKS-1:0] request;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [BANK_W-1:0]    start;
      logic [NUM_BANKS-1:0] free;
      logic [NUM_BANKS-1:0] after;
      start = BANK_W'(3'(group) + rotation);
      free  = reach[group] & ~taken;
      after = free & ({NUM_BANKS{1'b1}} << start);
      request[group] = lowest_bank(after) | ((after != '0) ? '0 : lowest_bank(free));
    end
  end

  // P2 REGISTER OF THE OFFERS
  logic                               offer_clk;
  logic [GROUPS-1:0]                  offer_first;
  logic [GROUPS-1:0][GROUP_LANES-1:0] offer_first_lanes;
  logic [GROUPS-1:0][NUM_BANKS-1:0]   offer_request;    // not valid for groups with a first pass
  logic [2:0]                         offer_rotation;
  logic [GROUPS-1:0]                  offer_from_r;     // groups r and up

  mlse_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_first       <= first;
    offer_first_lanes <= first_lanes;
    offer_request     <= request;
    offer_rotation    <= rotation;
    offer_from_r      <= 8'hFF << rotation;
  end

  // SECOND PASS GRANTS
  // A bank asked for by several groups goes to the first of them at or after group r.
  logic [NUM_BANKS-1:0][GROUPS-1:0] winner;

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      logic [GROUPS-1:0] asking;
      for (int group = 0; group < GROUPS; group++) begin
        logic [NUM_BANKS-1:0] wanted;
        wanted        = offer_request[group];
        asking[group] = wanted[bank] & ~offer_first[group];
      end
      winner[bank] = first_from(asking, offer_from_r);
    end
  end

  logic [NUM_BANKS-1:0][GROUPS-1:0] placed;
  logic [GROUPS-1:0]                assigned;

  for (genvar group = 0; group < GROUPS; group++) begin : g_grant
    logic [2:0]           diagonal;
    logic [NUM_BANKS-1:0] granted;

    assign diagonal = 3'(group) - offer_rotation;

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      assign granted[bank]       = winner[bank][group];
      assign placed[bank][group] = granted[bank] | (offer_first[group] & (diagonal == 3'(bank)));
    end

    assign assigned[group] = offer_first[group] | (granted != '0);
  end

  // LANE PICK
  // The lanes at or after the pointer come first in the tree, then every lane again for the wrap.
  // Frozen beats still move the pointers, so the allocation never depends on freeze.
  logic candidate_clk;

  mlse_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (index_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  for (genvar group = 0; group < GROUPS; group++) begin : g_pick
    logic [NUM_BANKS-1:0]               wanted;
    logic [GROUP_LANES-1:0]             diagonal_lanes;
    logic [GROUP_LANES-1:0][BANK_W-1:0] lane_bank;
    logic [GROUP_LANES-1:0]             match;
    lane_t [15:0]                       leaf;
    logic [15:0]                        valid;
    lane_t                              pick;
    logic [2:0]                         pointer;
    logic [INDEX_W-1:0]                 index_q;
    logic [SAMPLE_W-1:0]                sample_q;

    assign wanted         = offer_request[group];
    assign diagonal_lanes = offer_first_lanes[group];

    for (genvar lane = 0; lane < GROUP_LANES; lane++) begin : g_lane
      assign lane_bank[lane] = lane_index[GROUP_LANES*group+lane][BANK_W-1:0];
      assign match[lane]     = offer_first[group] ? diagonal_lanes[lane] : wanted[lane_bank[lane]];
      assign leaf[lane]      = {lane_index[GROUP_LANES*group+lane], lane_sample[GROUP_LANES*group+lane],
                                3'(lane + 1)};
      assign leaf[lane+8]    = leaf[lane];
    end

    assign valid = {match, match & (8'hFF << pointer)};
    assign pick  = first_leaf(valid, leaf);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (index_valid && assigned[group]) begin
        pointer <= pick.next;
      end
    end

    always_ff @(posedge candidate_clk) begin
      index_q  <= pick.index;
      sample_q <= pick.sample;
    end

    assign cand_index[group]  = index_q;
    assign cand_sample[group] = sample_q;
  end

  // P3 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_group  <= '0;
      beat_open   <= 1'b0;
      beat_frozen <= 1'b0;
    end else begin
      bank_group  <= (index_valid && !freeze) ? placed : '0;
      beat_open   <= index_valid & ~freeze;
      beat_frozen <= index_valid & freeze;
    end
  end

endmodule
