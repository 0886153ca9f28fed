// Detector-side traffic and the scoreboard of the four dimensions.
module mlse_tb_score (
  input  logic              clk_core,
  input  logic              rst_core_n,
  output logic [3:0]        det_valid,
  output logic [3:0][127:0] det_dec,
  output logic [3:0][511:0] det_sample,
  input  logic [3:0][7:0]   upd_valid,
  input  logic [3:0][231:0] upd_record
);

  localparam int BANKS = 8;
  localparam int LATENCY = 12;
  localparam int RING = 64;
  localparam int COUNT_RING = 256;
  localparam int CUT_TICKS = 12;            // upd_ outputs low at most this long after rst_core_n falls
  localparam int SWEEP_START_TICKS = 48;    // first sweep record at most this long after rst_core_n rises
  localparam int SWEEP_HOLD_ROW = 40;       // traffic stops at this sweep row until core_ready is read

  // TRAFFIC MODES
  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_FULL = 2;
  localparam int MODE_CONST = 3;
  localparam int MODE_HOT = 4;
  localparam int MODE_VECTOR = 5;

  // PHASES OF A DIMENSION
  localparam int PHASE_CUT = 0;             // core reset seen, records in flight may be lost
  localparam int PHASE_WAIT = 1;            // reset, no record until the sweep
  localparam int PHASE_SWEEP = 2;
  localparam int PHASE_SWEPT = 3;           // sweep done, core_ready not read yet
  localparam int PHASE_READY = 4;

  // TABLE OPERATIONS
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_RAW = 2;

  int tick;
  int errors;
  int error_limit = 40;

  // TRAFFIC CONTROL
  int         mode [4];
  int         valid_percent [4];
  int         hot_percent [4];
  logic [1:0] const_decision [4];
  logic [7:0] const_sample [4];
  bit         const_sample_random [4];
  bit         hold;
  logic [1:0] generator_last [4];
  int         beats_sent [4];

  // VECTOR REPLAY
  logic [640:0] vector_stimulus [0:4095];
  logic [239:0] vector_expected [0:4095];
  int           vector_lines;
  int           vector_position;
  int           vector_start_tick;
  bit           vector_active;
  bit           vector_checking;
  int           vector_mismatches;

  // BEATS IN FLIGHT
  logic         beat_valid_ring [4][RING];
  logic [127:0] beat_dec_ring [4][RING];
  logic [511:0] beat_sample_ring [4][RING];

  // MODEL OF EACH DIMENSION
  logic [63:0] table_model [4][1024];
  int          rotate [4];
  int          pointer_a [4][8];          // frozen beats move the lane pointers
  int          pointer_b [4][8];          // frozen beats leave them
  bit          hypothesis_a [4];
  bit          hypothesis_b [4];
  logic [1:0]  previous_dec [4][4];
  int          level_shift;
  int          noise_shift;

  // writing operations of the last cycles, three per bank
  bit          history_valid [4][BANKS][3];
  int          history_slot [4][BANKS][3];
  logic [9:0]  history_index [4][BANKS][3];
  logic [63:0] history_old [4][BANKS][3];
  bit          history_raw_bad [4][BANKS][3];
  int          history_next [4][BANKS];

  // FREEZE
  bit freeze_now [4];
  bit freeze_next [4];
  bit freeze_window [4];
  int freeze_start;
  int freeze_end;

  // COUNTERS
  int unsigned count_accepted [4];
  int unsigned count_dropped [4];
  int unsigned count_frozen [4];
  int unsigned count_parity [4];
  int          parity_slack [4];
  int unsigned count_beats [4];
  int unsigned ring_accepted [4][COUNT_RING];
  int unsigned ring_dropped [4][COUNT_RING];
  int unsigned ring_frozen [4][COUNT_RING];
  int unsigned ring_parity [4][COUNT_RING];
  int          ready_slot [4];

  typedef struct {
    int          dim;
    int          which;
    int unsigned value;
    int          request_tick;
    int          response_tick;
    int          epoch;
  } counter_read_t;

  counter_read_t counter_reads[$];

  // PHASES AND RESETS
  int phase [4];
  int phase_before_cut [4];
  int sweep_row [4];
  bit cut_seen [4];
  int cut_tick;
  int rise_tick;
  bit in_core_reset;
  bit core_fall_event;
  bit core_rise_event;
  bit ready_seen;
  int reset_epoch;
  bit startup;
  bit sweep_late_reported [4];
  int sweep_end_tick [4];
  int sweep_count [4];

  // OBSERVED RECORDS
  longint observed_records [4];
  int     processed_slot;

  // TABLE ACCESS IN FLIGHT
  bit          access_active;
  int          access_dim;
  int          access_op;
  logic [9:0]  access_index;
  logic [63:0] access_wdata;
  int          access_low;
  bit          access_landed;
  int          access_slot;
  bit          access_answered;
  logic [1:0]  access_resp;
  int          access_response_tick;
  bit          access_resolved;
  bit          access_abandoned;
  int          access_deadline;
  logic [63:0] access_values [$];
  bit          access_counts [$];
  logic [63:0] access_value;
  int          access_epoch;

  initial begin
    tick = 0;
    errors = 0;
    hold = 1'b0;
    level_shift = 4;
    noise_shift = 6;
    freeze_start = 0;
    freeze_end = 0;
    cut_tick = 0;
    rise_tick = 0;
    in_core_reset = 1'b0;
    core_fall_event = 1'b0;
    core_rise_event = 1'b0;
    ready_seen = 1'b0;
    reset_epoch = 0;
    startup = 1'b1;
    processed_slot = -LATENCY;
    vector_lines = 0;
    vector_position = 0;
    vector_start_tick = 0;
    vector_active = 1'b0;
    vector_checking = 1'b0;
    vector_mismatches = 0;
    access_active = 1'b0;
    access_resolved = 1'b1;
    access_answered = 1'b0;
    access_abandoned = 1'b0;
    access_landed = 1'b0;
    access_epoch = 0;
    det_valid = '0;
    det_dec = '0;
    det_sample = '0;
    for (int d = 0; d < 4; d++) begin
      mode[d] = MODE_IDLE;
      valid_percent[d] = 100;
      hot_percent[d] = 50;
      const_decision[d] = '0;
      const_sample[d] = '0;
      const_sample_random[d] = 1'b0;
      generator_last[d] = '0;
      beats_sent[d] = 0;
      phase[d] = PHASE_WAIT;
      phase_before_cut[d] = PHASE_WAIT;
      sweep_row[d] = 0;
      cut_seen[d] = 1'b0;
      sweep_late_reported[d] = 1'b0;
      sweep_end_tick[d] = 0;
      sweep_count[d] = 0;
      observed_records[d] = 0;
      freeze_now[d] = 1'b0;
      freeze_next[d] = 1'b0;
      freeze_window[d] = 1'b0;
      for (int k = 0; k < RING; k++) begin
        beat_valid_ring[d][k] = 1'b0;
        beat_dec_ring[d][k] = '0;
        beat_sample_ring[d][k] = '0;
      end
      model_reset(d);
    end
  end

  function automatic void report_error(input string text);
    errors++;
    if (errors <= error_limit) begin
      $display("ERROR %0.1f ns tick %0d: %s", $realtime, tick, text);
    end
  endfunction

  // ARITHMETIC OF THE SPECIFICATION
  function automatic logic [7:0] parity_of(input logic [55:0] data);
    logic [7:0] parity;
    for (int slice = 0; slice < 8; slice++) begin
      parity[slice] = ^data[7*slice +: 7];
    end
    return parity;
  endfunction

  function automatic logic [63:0] with_parity(input logic [55:0] data);
    return {parity_of(data), data};
  endfunction

  function automatic bit parity_bad(input logic [63:0] entry);
    return parity_of(entry[55:0]) != entry[63:56];
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) begin
      return low;
    end
    if (value > high) begin
      return high;
    end
    return value;
  endfunction

  function automatic logic [28:0] record_of(input logic [9:0] index, input logic [23:0] level);
    longint rounded;
    rounded = (longint'($signed(level)) + 16) >>> 5;
    rounded = clamp(rounded, -(64'sd1 <<< 18), (64'sd1 <<< 18) - 1);
    return {index, rounded[18:0]};
  endfunction

  function automatic logic [63:0] updated_entry(input logic [63:0] base, input logic [63:0] read,
                                                input logic [7:0] sample, input int shift_level,
                                                input int shift_noise);
    longint error_level;
    longint error_noise;
    longint magnitude;
    longint level;
    longint noise;
    longint hits;
    error_level = (longint'($signed(sample)) <<< 16) - longint'($signed(read[23:0]));
    magnitude = (error_level < 0) ? -error_level : error_level;
    error_noise = (magnitude >>> 4) - longint'(read[43:24]);
    level = clamp(longint'($signed(base[23:0])) + (error_level >>> shift_level), -(64'sd1 <<< 23),
                  (64'sd1 <<< 23) - 1);
    noise = clamp(longint'(base[43:24]) + (error_noise >>> shift_noise), 0, (64'sd1 <<< 20) - 1);
    hits = longint'(base[55:44]) + 1;
    if (hits > 4095) begin
      hits = 4095;
    end
    return with_parity({hits[11:0], noise[19:0], level[23:0]});
  endfunction

  // ALLOCATION
  function automatic void beat_indices(input logic [127:0] dec, input logic [1:0] previous [4],
                                       output logic [9:0] index [64]);
    logic [1:0] decision [68];
    for (int k = 0; k < 4; k++) begin
      decision[k] = previous[k];
    end
    for (int n = 0; n < 64; n++) begin
      decision[n + 4] = dec[2*n +: 2];
    end
    for (int n = 0; n < 64; n++) begin
      index[n] = {decision[n], decision[n + 1], decision[n + 2], decision[n + 3], decision[n + 4]};
    end
  endfunction

  function automatic void allocate(input logic [9:0] index [64], input int rotation, output int grant [8]);
    logic [BANKS-1:0] reach [8];
    logic [BANKS-1:0] taken;
    int               request [8];
    int               group;
    int               bank;
    int               best;
    int               best_priority;
    int               priority_value;
    for (int g = 0; g < 8; g++) begin
      reach[g] = '0;
      grant[g] = -1;
      request[g] = -1;
      for (int o = 0; o < 8; o++) begin
        reach[g][int'(index[8*g + o]) % BANKS] = 1'b1;
      end
    end
    taken = '0;

    // first pass
    for (int b = 0; b < BANKS; b++) begin
      group = (b + rotation) % 8;
      if (reach[group][b]) begin
        grant[group] = b;
        taken[b] = 1'b1;
      end
    end

    // second pass
    for (int g = 0; g < 8; g++) begin
      if (grant[g] < 0) begin
        for (int k = 0; k < BANKS; k++) begin
          bank = (g + rotation + k) % BANKS;
          if (reach[g][bank] && !taken[bank]) begin
            request[g] = bank;
            break;
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      best = -1;
      best_priority = 8;
      for (int g = 0; g < 8; g++) begin
        if (request[g] == b) begin
          priority_value = ((g - rotation) % 8 + 8) % 8;
          if (priority_value < best_priority) begin
            best = g;
            best_priority = priority_value;
          end
        end
      end
      if (best >= 0) begin
        grant[best] = b;
      end
    end
  endfunction

  function automatic int pick_lane(input logic [9:0] index [64], input int group, input int bank,
                                   inout int pointer);
    int offset;
    for (int k = 0; k < 8; k++) begin
      offset = (pointer + k) % 8;
      if (int'(index[8*group + offset]) % BANKS == bank) begin
        pointer = (offset + 1) % 8;
        return 8*group + offset;
      end
    end
    return -1;
  endfunction

  // MODEL STATE
  function automatic void model_reset(input int d);
    for (int i = 0; i < 1024; i++) begin
      table_model[d][i] = '0;
    end
    rotate[d] = 0;
    hypothesis_a[d] = 1'b1;
    hypothesis_b[d] = 1'b1;
    for (int g = 0; g < 8; g++) begin
      pointer_a[d][g] = 0;
      pointer_b[d][g] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      previous_dec[d][k] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      history_next[d][b] = 0;
      for (int k = 0; k < 3; k++) begin
        history_valid[d][b][k] = 1'b0;
        history_slot[d][b][k] = 0;
        history_index[d][b][k] = '0;
        history_old[d][b][k] = '0;
        history_raw_bad[d][b][k] = 1'b0;
      end
    end
    count_accepted[d] = 0;
    count_dropped[d] = 0;
    count_frozen[d] = 0;
    count_parity[d] = 0;
    parity_slack[d] = 0;
    count_beats[d] = 0;
    for (int k = 0; k < COUNT_RING; k++) begin
      ring_accepted[d][k] = 0;
      ring_dropped[d][k] = 0;
      ring_frozen[d][k] = 0;
      ring_parity[d][k] = 0;
    end
    ready_slot[d] = tick;
  endfunction

  // The base is the exact entry. The read misses the writes that entered the
  // bank in the two slots before, so it is the value before the oldest of them
  // on the same entry. A raw write with bad parity three slots back lands on
  // the same edge as the read, where counting it or not are both taken.
  function automatic void stale_read(input int d, input int slot, input logic [9:0] index,
                                     output logic [63:0] read, output bit forwarded, output bit raw_edge);
    int bank;
    int oldest;
    bank = int'(index) % BANKS;
    read = table_model[d][index];
    forwarded = 1'b0;
    raw_edge = 1'b0;
    oldest = slot;
    for (int k = 0; k < 3; k++) begin
      if (history_valid[d][bank][k] && history_index[d][bank][k] == index) begin
        if (history_slot[d][bank][k] >= slot - 2 && history_slot[d][bank][k] < slot) begin
          forwarded = 1'b1;
          if (history_slot[d][bank][k] < oldest) begin
            oldest = history_slot[d][bank][k];
            read = history_old[d][bank][k];
          end
        end
        if (history_slot[d][bank][k] == slot - 3 && history_raw_bad[d][bank][k]) begin
          raw_edge = 1'b1;
        end
      end
    end
    if (forwarded) begin
      raw_edge = 1'b0;
    end
  endfunction

  function automatic void write_entry(input int d, input int slot, input logic [9:0] index,
                                      input logic [63:0] value, input bit raw_bad);
    int bank;
    int k;
    bank = int'(index) % BANKS;
    k = history_next[d][bank];
    history_valid[d][bank][k] = 1'b1;
    history_slot[d][bank][k] = slot;
    history_index[d][bank][k] = index;
    history_old[d][bank][k] = table_model[d][index];
    history_raw_bad[d][bank][k] = raw_bad;
    history_next[d][bank] = (k + 1) % 3;
    table_model[d][index] = value;
  endfunction

  // ONE SLOT OF ONE DIMENSION
  // Returns the records that the slot must show. The caller compares them.
  task automatic process_slot(input int d, input int slot, input logic [7:0] seen_valid,
                              input logic [231:0] seen_record, output logic [7:0] expect_valid,
                              output logic [231:0] expect_record);
    logic         valid;
    logic [127:0] dec;
    logic [511:0] sample;
    logic [9:0]   index [64];
    int           grant [8];
    int           lane_a [BANKS];
    int           lane_b [BANKS];
    int           next_a [8];
    int           next_b [8];
    bit           frozen;
    int           placed;
    bit           candidate [BANKS];
    int           access_bank;
    bit           access_here;
    logic [28:0]  write_record;
    logic [63:0]  read;
    bit           forwarded;
    bit           raw_edge;
    logic [7:0]   valid_a;
    logic [231:0] record_a;
    logic [7:0]   valid_b;
    logic [231:0] record_b;
    bit           use_b;
    bit           match_a;
    bit           match_b;
    int           ring_slot;

    ring_slot = slot & (RING - 1);
    valid = beat_valid_ring[d][ring_slot];
    dec = beat_dec_ring[d][ring_slot];
    sample = beat_sample_ring[d][ring_slot];
    expect_valid = '0;
    expect_record = '0;

    // freeze seen by this beat
    frozen = freeze_now[d];
    if (freeze_window[d] && slot >= freeze_start) begin
      if (slot > freeze_end) begin
        freeze_now[d] = freeze_next[d];
        freeze_window[d] = 1'b0;
        frozen = freeze_now[d];
      end else if (valid) begin
        frozen = (seen_valid == '0);
        if (frozen == freeze_next[d]) begin
          freeze_now[d] = freeze_next[d];
          freeze_window[d] = 1'b0;
        end
      end
    end

    // allocation
    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = 1'b0;
      lane_a[b] = -1;
      lane_b[b] = -1;
    end
    placed = 0;
    if (valid) begin
      beat_indices(dec, previous_dec[d], index);
      allocate(index, rotate[d], grant);
      for (int g = 0; g < 8; g++) begin
        next_a[g] = pointer_a[d][g];
        next_b[g] = pointer_b[d][g];
        if (grant[g] >= 0) begin
          placed++;
          lane_a[grant[g]] = pick_lane(index, g, grant[g], next_a[g]);
          lane_b[grant[g]] = pick_lane(index, g, grant[g], next_b[g]);
          if (!frozen) begin
            candidate[grant[g]] = 1'b1;
          end
        end
      end
    end

    // table access landing
    access_here = 1'b0;
    access_bank = -1;
    if (access_active && !access_landed && access_dim == d && slot >= access_low
        && !(access_answered && slot > access_response_tick) && access_op != 3) begin
      access_bank = int'(access_index) % BANKS;
      if (access_op == OP_WRITE || access_op == OP_RAW) begin
        write_record = record_of(access_index, access_wdata[23:0]);
        if (seen_valid[access_bank] && seen_record[29*access_bank +: 29] == write_record) begin
          access_here = 1'b1;
        end
      end else if (candidate[access_bank]) begin
        if (!seen_valid[access_bank]) begin
          access_here = 1'b1;
        end
      end else begin
        stale_read(d, slot, access_index, read, forwarded, raw_edge);
        access_values.push_back(table_model[d][access_index]);
        access_counts.push_back(!forwarded && parity_bad(table_model[d][access_index]));
      end
    end

    // predicted records
    // Whether a frozen beat moves the lane pointers is not specified, so both
    // readings are followed until a record tells them apart.
    predict(d, slot, candidate, lane_a, index, sample, access_here ? access_bank : -1, valid_a, record_a);
    use_b = 1'b0;
    if (valid && !frozen && hypothesis_b[d]) begin
      predict(d, slot, candidate, lane_b, index, sample, access_here ? access_bank : -1, valid_b, record_b);
      if (valid_b != valid_a || record_b != record_a || lane_a != lane_b) begin
        match_a = records_match(valid_a, record_a, seen_valid, seen_record);
        match_b = records_match(valid_b, record_b, seen_valid, seen_record);
        if (hypothesis_a[d] && match_a) begin
          hypothesis_b[d] = 1'b0;
        end else if (match_b) begin
          if (hypothesis_a[d]) begin
            $display("NOTE %0.1f ns dim %0d: lane pointers held during frozen beats", $realtime, d);
          end
          hypothesis_a[d] = 1'b0;
          use_b = 1'b1;
        end else if (!hypothesis_a[d]) begin
          use_b = 1'b1;
        end
      end
    end
    if (use_b) begin
      expect_valid = valid_b;
      expect_record = record_b;
    end else begin
      expect_valid = valid_a;
      expect_record = record_a;
    end

    // commit the table access
    if (access_here) begin
      access_landed = 1'b1;
      access_slot = slot;
      if (access_op == OP_READ) begin
        stale_read(d, slot, access_index, read, forwarded, raw_edge);
        access_value = table_model[d][access_index];
        if (!forwarded && !raw_edge && parity_bad(access_value)) begin
          count_parity[d]++;
        end
        if (raw_edge) begin
          parity_slack[d]++;
        end
      end else if (access_op == OP_WRITE) begin
        write_entry(d, slot, access_index, with_parity(access_wdata[55:0]), 1'b0);
        expect_valid[access_bank] = 1'b1;
        expect_record[29*access_bank +: 29] = record_of(access_index, access_wdata[23:0]);
      end else begin
        write_entry(d, slot, access_index, access_wdata, parity_bad(access_wdata));
        expect_valid[access_bank] = 1'b1;
        expect_record[29*access_bank +: 29] = record_of(access_index, access_wdata[23:0]);
      end
    end

    // commit the updates
    for (int b = 0; b < BANKS; b++) begin
      if (candidate[b] && b != (access_here ? access_bank : -1)) begin
        commit_update(d, slot, use_b ? lane_b[b] : lane_a[b], index, sample);
      end
    end

    // counters and rotating state
    if (valid) begin
      count_beats[d]++;
      if (frozen) begin
        count_frozen[d] += 8;
      end else begin
        count_accepted[d] += placed;
        count_dropped[d] += 8 - placed;
        if (access_here && candidate[access_bank]) begin
          count_accepted[d]--;
          count_dropped[d]++;
        end
      end
      rotate[d] = (rotate[d] + 1) % 8;
      for (int k = 0; k < 4; k++) begin
        previous_dec[d][k] = dec[2*(60 + k) +: 2];
      end
      for (int g = 0; g < 8; g++) begin
        pointer_a[d][g] = next_a[g];
        if (!frozen) begin
          pointer_b[d][g] = next_b[g];
        end
      end
      for (int g = 0; g < 8; g++) begin
        if (!hypothesis_b[d]) begin
          pointer_b[d][g] = pointer_a[d][g];
        end
        if (!hypothesis_a[d]) begin
          pointer_a[d][g] = pointer_b[d][g];
        end
      end
    end
  endtask

  function automatic bit records_match(input logic [7:0] expect_valid, input logic [231:0] expect_record,
                                       input logic [7:0] seen_valid, input logic [231:0] seen_record);
    if (expect_valid != seen_valid) begin
      return 1'b0;
    end
    for (int b = 0; b < 8; b++) begin
      if (expect_valid[b] && expect_record[29*b +: 29] != seen_record[29*b +: 29]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void predict(input int d, input int slot, input bit candidate [BANKS],
                                  input int lane [BANKS], input logic [9:0] index [64],
                                  input logic [511:0] sample, input int skip_bank,
                                  output logic [7:0] expect_valid, output logic [231:0] expect_record);
    logic [63:0] read;
    logic [63:0] entry;
    bit          forwarded;
    bit          raw_edge;
    expect_valid = '0;
    expect_record = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (candidate[b] && b != skip_bank) begin
        stale_read(d, slot, index[lane[b]], read, forwarded, raw_edge);
        entry = updated_entry(table_model[d][index[lane[b]]], read, sample[8*lane[b] +: 8], level_shift,
                              noise_shift);
        expect_valid[b] = 1'b1;
        expect_record[29*b +: 29] = record_of(index[lane[b]], entry[23:0]);
      end
    end
  endfunction

  function automatic void commit_update(input int d, input int slot, input int lane, input logic [9:0] index [64],
                                        input logic [511:0] sample);
    logic [63:0] read;
    logic [63:0] entry;
    bit          forwarded;
    bit          raw_edge;
    stale_read(d, slot, index[lane], read, forwarded, raw_edge);
    entry = updated_entry(table_model[d][index[lane]], read, sample[8*lane +: 8], level_shift, noise_shift);
    if (!forwarded && !raw_edge && parity_bad(read)) begin
      count_parity[d]++;
    end
    if (raw_edge) begin
      parity_slack[d]++;
    end
    write_entry(d, slot, index[lane], entry, 1'b0);
  endfunction

  function automatic string lanes_text(input logic [7:0] valid, input logic [231:0] record);
    string text;
    text = "";
    for (int b = 0; b < 8; b++) begin
      if (valid[b]) begin
        text = {text, $sformatf(" %0d:%03h/%05h", b, record[29*b + 19 +: 10], record[29*b +: 19])};
      end
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  // CHECK ONE TICK OF ONE DIMENSION
  task automatic check_dim(input int d);
    int           slot;
    logic [7:0]   seen_valid;
    logic [231:0] seen_record;
    logic [7:0]   expect_valid;
    logic [231:0] expect_record;
    bit           sweep_like;
    slot = tick - LATENCY;
    seen_valid = upd_valid[d];
    seen_record = upd_record[d];
    for (int b = 0; b < 8; b++) begin
      if (seen_valid[b]) begin
        observed_records[d]++;
      end
    end
    // Before the reset has acted the pins may hold anything but the first sweep row.
    if (startup) begin
      if (phase[d] == PHASE_SWEEP && !sweep_row_matches(d, seen_valid, seen_record)) begin
        phase[d] = PHASE_WAIT;
      end
      if (phase[d] == PHASE_WAIT) begin
        sweep_row[d] = 0;
        if (!sweep_row_matches(d, seen_valid, seen_record)) begin
          return;
        end
      end
    end

    case (phase[d])
      PHASE_READY: begin
        process_slot(d, slot, seen_valid, seen_record, expect_valid, expect_record);
        if (!records_match(expect_valid, expect_record, seen_valid, seen_record)) begin
          report_error($sformatf("dim %0d slot %0d: records%s, expected%s", d, slot,
                                 lanes_text(seen_valid, seen_record), lanes_text(expect_valid, expect_record)));
        end
      end
      PHASE_CUT: begin
        sweep_row[d] = 0;
        if (!in_core_reset && sweep_row_matches(d, seen_valid, seen_record)) begin
          phase[d] = PHASE_SWEEP;
          check_sweep_row(d, seen_valid, seen_record);
        end else if (phase_before_cut[d] == PHASE_READY || phase_before_cut[d] == PHASE_SWEPT) begin
          process_slot(d, slot, seen_valid, seen_record, expect_valid, expect_record);
          if (seen_valid == '0 && expect_valid != '0) begin
            cut_seen[d] = 1'b1;
          end else if (cut_seen[d] && seen_valid != '0) begin
            report_error($sformatf("dim %0d: records%s after the core reset had cut them", d,
                                   lanes_text(seen_valid, seen_record)));
          end else if (!records_match(expect_valid, expect_record, seen_valid, seen_record)) begin
            report_error($sformatf("dim %0d slot %0d (core reset): records%s, expected%s", d, slot,
                                   lanes_text(seen_valid, seen_record), lanes_text(expect_valid, expect_record)));
          end
        end else if (seen_valid != '0) begin
          sweep_like = (seen_valid == 8'hFF);
          for (int b = 0; b < 8; b++) begin
            if (seen_record[29*b +: 19] != '0 || seen_record[29*b + 19 +: 3] != 3'(b)) begin
              sweep_like = 1'b0;
            end
          end
          if (!sweep_like || cut_seen[d]) begin
            report_error($sformatf("dim %0d: records%s as a core reset cut the sweep", d,
                                   lanes_text(seen_valid, seen_record)));
          end
        end else begin
          cut_seen[d] = 1'b1;
        end
        if (phase[d] == PHASE_CUT && tick >= cut_tick + CUT_TICKS) begin
          phase[d] = PHASE_WAIT;
        end
      end
      PHASE_WAIT: begin
        if (seen_valid != '0) begin
          if (in_core_reset) begin
            report_error($sformatf("dim %0d: records%s during the core reset", d, lanes_text(seen_valid, seen_record)));
          end else begin
            phase[d] = PHASE_SWEEP;
            sweep_row[d] = 0;
            check_sweep_row(d, seen_valid, seen_record);
          end
        end else if (!in_core_reset && tick > rise_tick + SWEEP_START_TICKS && !sweep_late_reported[d]) begin
          sweep_late_reported[d] = 1'b1;
          report_error($sformatf("dim %0d: no sweep %0d core cycles after the core reset", d, SWEEP_START_TICKS));
        end
      end
      PHASE_SWEEP: begin
        check_sweep_row(d, seen_valid, seen_record);
      end
      PHASE_SWEPT: begin
        process_slot(d, slot, seen_valid, seen_record, expect_valid, expect_record);
        if (!records_match(expect_valid, expect_record, seen_valid, seen_record)) begin
          report_error($sformatf("dim %0d slot %0d (sweep done): records%s, expected%s", d, slot,
                                 lanes_text(seen_valid, seen_record), lanes_text(expect_valid, expect_record)));
        end
        if (ready_seen) begin
          phase[d] = PHASE_READY;
        end
      end
      default: begin
      end
    endcase
  endtask

  function automatic bit sweep_row_matches(input int d, input logic [7:0] seen_valid, input logic [231:0] seen_record);
    logic [231:0] expect_record;
    for (int m = 0; m < 8; m++) begin
      expect_record[29*m +: 29] = {10'(8*sweep_row[d] + m), 19'd0};
    end
    return records_match(8'hFF, expect_record, seen_valid, seen_record);
  endfunction

  task automatic check_sweep_row(input int d, input logic [7:0] seen_valid, input logic [231:0] seen_record);
    logic [7:0]   expect_valid;
    logic [231:0] expect_record;
    expect_valid = 8'hFF;
    for (int m = 0; m < 8; m++) begin
      expect_record[29*m +: 29] = {10'(8*sweep_row[d] + m), 19'd0};
    end
    if (!records_match(expect_valid, expect_record, seen_valid, seen_record)) begin
      report_error($sformatf("dim %0d sweep row %0d: records%s", d, sweep_row[d], lanes_text(seen_valid, seen_record)));
    end
    sweep_row[d]++;
    if (sweep_row[d] == 128) begin
      phase[d] = PHASE_SWEPT;
      sweep_end_tick[d] = tick;
      sweep_count[d]++;
      model_reset(d);
    end
  endtask

  // BEAT GENERATION
  function automatic logic [127:0] random_decisions();
    logic [127:0] value;
    for (int k = 0; k < 4; k++) begin
      value[32*k +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [511:0] random_samples();
    logic [511:0] value;
    for (int k = 0; k < 16; k++) begin
      value[32*k +: 32] = $urandom();
    end
    return value;
  endfunction

  // Every group of eight lanes must reach all eight banks. The bank of lane n
  // is {dec(n-1)[0], dec(n)}, so each group walks an Euler circuit of the graph
  // whose two nodes are the low bit of the last decision and whose eight edges
  // are the banks. It always returns to its starting node.
  function automatic logic [127:0] full_rate_decisions(input logic [1:0] last);
    logic [127:0] value;
    logic [7:0]   used;
    logic [1:0]   choice [4];
    int           choices;
    int           node;
    int           start;
    bit           done;
    logic [1:0]   step [8];
    start = int'(last[0]);
    for (int g = 0; g < 8; g++) begin
      done = 1'b0;
      for (int attempt = 0; attempt < 200 && !done; attempt++) begin
        used = '0;
        node = start;
        done = 1'b1;
        for (int k = 0; k < 8; k++) begin
          choices = 0;
          for (int symbol = 0; symbol < 4; symbol++) begin
            if (!used[4*node + symbol]) begin
              choice[choices] = 2'(symbol);
              choices++;
            end
          end
          if (choices == 0) begin
            done = 1'b0;
            break;
          end
          step[k] = choice[$urandom_range(choices - 1)];
          used[4*node + int'(step[k])] = 1'b1;
          node = int'(step[k][0]);
        end
      end
      if (!done) begin
        step = '{2'd0, 2'd1, 2'd3, 2'd2, 2'd1, 2'd2, 2'd0, 2'd3};
        if (start == 1) begin
          step = '{2'd0, 2'd2, 2'd1, 2'd3, 2'd3, 2'd2, 2'd0, 2'd1};
        end
      end
      for (int k = 0; k < 8; k++) begin
        value[2*(8*g + k) +: 2] = step[k];
      end
    end
    return value;
  endfunction

  task automatic drive_dim(input int d);
    logic         valid;
    logic [127:0] dec;
    logic [511:0] sample;
    bit           allowed;
    int           ring_slot;
    valid = 1'b0;
    dec = det_dec[d];
    sample = det_sample[d];
    allowed = !hold && phase[d] != PHASE_SWEPT && !(phase[d] == PHASE_SWEEP && sweep_row[d] >= SWEEP_HOLD_ROW);
    if (phase[d] != PHASE_READY) begin
      generator_last[d] = '0;
    end
    case (mode[d])
      MODE_RANDOM: begin
        dec = random_decisions();
        sample = random_samples();
        valid = allowed && ($urandom_range(99) < valid_percent[d]);
      end
      MODE_FULL: begin
        valid = allowed && ($urandom_range(99) < valid_percent[d]);
        if (valid) begin
          dec = full_rate_decisions(generator_last[d]);
          sample = random_samples();
        end
      end
      MODE_CONST, MODE_HOT: begin
        valid = allowed && ($urandom_range(99) < valid_percent[d]);
        if (mode[d] == MODE_HOT && $urandom_range(99) >= hot_percent[d]) begin
          dec = random_decisions();
          sample = random_samples();
        end else begin
          dec = {64{const_decision[d]}};
          if (const_sample_random[d]) begin
            sample = {64{8'($urandom())}};
          end else begin
            sample = {64{const_sample[d]}};
          end
        end
      end
      MODE_VECTOR: begin
        if (vector_active) begin
          {valid, dec, sample} = vector_stimulus[vector_position];
          if (valid && !allowed) begin
            report_error("vector replay blocked by a traffic hold");
          end
        end
      end
      default: begin
      end
    endcase
    det_valid[d] = valid;
    det_dec[d] = dec;
    det_sample[d] = sample;
    ring_slot = tick & (RING - 1);
    beat_valid_ring[d][ring_slot] = valid;
    beat_dec_ring[d][ring_slot] = dec;
    beat_sample_ring[d][ring_slot] = sample;
    if (valid) begin
      beats_sent[d]++;
      if (phase[d] == PHASE_READY) begin
        generator_last[d] = dec[127:126];
      end
    end
  endtask

  // VECTOR COMPARE
  // Expected line i is driven by the edge after stimulus line i is sampled,
  // so it is seen at falling edge start + i + 1.
  task automatic check_vectors();
    int           line;
    logic [7:0]   expect_valid;
    logic [231:0] expect_record;
    line = tick - vector_start_tick - 1;
    if (line < 0 || line >= vector_lines + 11) begin
      return;
    end
    {expect_valid, expect_record} = vector_expected[line];
    for (int d = 0; d < 4; d++) begin
      if (!records_match(expect_valid, expect_record, upd_valid[d], upd_record[d])) begin
        vector_mismatches++;
        report_error($sformatf("vector line %0d dim %0d: records%s, model%s", line, d,
                               lanes_text(upd_valid[d], upd_record[d]), lanes_text(expect_valid, expect_record)));
      end
    end
    if (line == vector_lines + 10) begin
      vector_checking = 1'b0;
    end
  endtask

  // COUNTER READS
  function automatic int unsigned ring_count(input int d, input int which, input int slot);
    int k;
    if (slot < ready_slot[d]) begin
      return 0;
    end
    k = slot & (COUNT_RING - 1);
    case (which)
      0: return ring_accepted[d][k];
      1: return ring_dropped[d][k];
      2: return ring_frozen[d][k];
      default: return ring_parity[d][k];
    endcase
  endfunction

  task automatic check_counter_reads();
    counter_read_t item;
    int unsigned   low;
    int unsigned   high;
    int            from;
    while (counter_reads.size() > 0 && counter_reads[0].response_tick <= processed_slot) begin
      item = counter_reads.pop_front();
      if (item.epoch != reset_epoch || phase[item.dim] != PHASE_READY) begin
        continue;
      end
      from = item.request_tick - 28;
      if (from < processed_slot - COUNT_RING + 2) begin
        from = processed_slot - COUNT_RING + 2;
      end
      low = ring_count(item.dim, item.which, from);
      high = ring_count(item.dim, item.which, item.response_tick);
      if (item.which == 3) begin
        high += parity_slack[item.dim];
      end
      if (item.value < low || item.value > high) begin
        report_error($sformatf("dim %0d counter %0d read %0d while counting, expected %0d to %0d", item.dim,
                               item.which, item.value, low, high));
      end
    end
  endtask

  // TABLE ACCESS RESOLUTION
  task automatic resolve_access();
    bit counts_equal;
    if (!access_active || access_resolved) begin
      return;
    end
    if (access_epoch != reset_epoch) begin
      if (processed_slot > cut_tick + CUT_TICKS) begin
        access_resolved = 1'b1;
        access_active = 1'b0;
      end
      return;
    end
    if (access_abandoned) begin
      if (processed_slot > access_deadline) begin
        access_resolved = 1'b1;
        access_active = 1'b0;
      end
      return;
    end
    if (!access_answered || processed_slot < access_response_tick) begin
      return;
    end
    access_resolved = 1'b1;
    access_active = 1'b0;
    if (access_resp != 2'b00) begin
      if (access_landed) begin
        report_error($sformatf("table access refused (BRESP %0d) but it reached the table at slot %0d",
                               access_resp, access_slot));
      end
      return;
    end
    if (access_op == 3) begin
      report_error("table access with op 3 answered OKAY");
      return;
    end
    if ((access_op == OP_WRITE || access_op == OP_RAW) && !access_landed) begin
      report_error($sformatf("table write of dim %0d entry 0x%03h answered without its record", access_dim,
                             access_index));
    end
    if (access_op == OP_READ && !access_landed) begin
      if (access_values.size() == 0) begin
        report_error($sformatf("table read of dim %0d entry 0x%03h answered but found no slot to land in",
                               access_dim, access_index));
      end else begin
        counts_equal = 1'b1;
        for (int k = 1; k < access_counts.size(); k++) begin
          if (access_counts[k] != access_counts[0]) begin
            counts_equal = 1'b0;
          end
        end
        if (counts_equal) begin
          if (access_counts[0]) begin
            count_parity[access_dim]++;
          end
        end else begin
          parity_slack[access_dim]++;
        end
      end
    end
  endtask

  // PINS IN RESET
  // Every upd_ pin is low during a core reset, the records as well as the valids.
  task automatic check_pins_in_reset();
    int high_bit;
    for (int d = 0; d < 4; d++) begin
      high_bit = -1;
      for (int k = 231; k >= 0; k--) begin
        if (upd_record[d][k]) begin
          high_bit = k;
        end
      end
      if (upd_valid[d] != '0 || high_bit >= 0) begin
        report_error($sformatf("dim %0d: upd_ pins not low during the core reset (valid %02h, record bit %0d high)",
                               d, upd_valid[d], high_bit));
      end
    end
  endtask

  // MAIN LOOP
  // Everything runs on the falling edge of the forwarded core clock. A beat set
  // up at falling edge t (slot t) is sampled at the next rising edge, and its
  // records must be on the upd_ pins at falling edge t + 12.
  always @(negedge clk_core) begin
    tick++;
    if (core_fall_event) begin
      core_fall_event = 1'b0;
      reset_epoch++;
      cut_tick = tick;
      ready_seen = 1'b0;
      counter_reads.delete();
      for (int d = 0; d < 4; d++) begin
        if (phase[d] != PHASE_CUT && phase[d] != PHASE_WAIT) begin
          phase_before_cut[d] = phase[d];
          phase[d] = PHASE_CUT;
          cut_seen[d] = 1'b0;
        end
        sweep_late_reported[d] = 1'b0;
      end
    end
    if (core_rise_event) begin
      core_rise_event = 1'b0;
      rise_tick = tick;
    end
    if (startup && tick > 16) begin
      startup = 1'b0;
      rise_tick = tick;
    end
    processed_slot = tick - LATENCY;
    if (in_core_reset && tick > cut_tick + CUT_TICKS) begin
      check_pins_in_reset();
    end
    for (int d = 0; d < 4; d++) begin
      check_dim(d);
      ring_accepted[d][processed_slot & (COUNT_RING - 1)] = count_accepted[d];
      ring_dropped[d][processed_slot & (COUNT_RING - 1)] = count_dropped[d];
      ring_frozen[d][processed_slot & (COUNT_RING - 1)] = count_frozen[d];
      ring_parity[d][processed_slot & (COUNT_RING - 1)] = count_parity[d];
    end
    if (vector_checking) begin
      check_vectors();
    end
    resolve_access();
    check_counter_reads();
    for (int d = 0; d < 4; d++) begin
      drive_dim(d);
    end
    if (vector_active) begin
      vector_position++;
      if (vector_position >= vector_lines) begin
        vector_active = 1'b0;
        for (int d = 0; d < 4; d++) begin
          mode[d] = MODE_IDLE;
        end
      end
    end
  end

  always @(negedge rst_core_n) begin
    core_fall_event = 1'b1;
    in_core_reset = 1'b1;
  end

  always @(posedge rst_core_n) begin
    core_rise_event = 1'b1;
    in_core_reset = 1'b0;
  end

  // CONTROL FROM THE TEST
  task automatic set_mode(input int d, input int new_mode, input int percent);
    for (int k = 0; k < 4; k++) begin
      if (d < 0 || d == k) begin
        mode[k] = new_mode;
        valid_percent[k] = percent;
      end
    end
  endtask

  task automatic set_const(input int d, input logic [1:0] decision, input logic [7:0] value, input bit random_value);
    for (int k = 0; k < 4; k++) begin
      if (d < 0 || d == k) begin
        const_decision[k] = decision;
        const_sample[k] = value;
        const_sample_random[k] = random_value;
      end
    end
  endtask

  // Stops new beats and waits until every beat sent has been checked.
  task automatic drain();
    hold = 1'b1;
    repeat (LATENCY + 4) begin
      @(negedge clk_core);
    end
  endtask

  task automatic resume();
    hold = 1'b0;
  endtask

  task automatic set_shifts(input int level, input int noise);
    level_shift = level;
    noise_shift = noise;
  endtask

  task automatic open_freeze_window(input bit value, input int start);
    freeze_start = start;
    freeze_end = 32'h7FFF_FFFF;
    for (int d = 0; d < 4; d++) begin
      if (freeze_window[d]) begin
        report_error("freeze change while the last one is still open");
      end
      if (value != freeze_now[d]) begin
        freeze_next[d] = value;
        freeze_window[d] = 1'b1;
      end
    end
  endtask

  task automatic close_freeze_window(input int last_slot);
    freeze_end = last_slot;
  endtask

  task automatic wait_freeze_settled();
    bit open;
    do begin
      @(negedge clk_core);
      open = 1'b0;
      for (int d = 0; d < 4; d++) begin
        if (freeze_window[d] && phase[d] == PHASE_READY) begin
          open = 1'b1;
        end
      end
    end while (open);
  endtask

  task automatic access_start(input int d, input int op, input logic [9:0] index, input logic [63:0] wdata,
                              input int handshake_tick);
    if (access_active) begin
      report_error("table access started while one is open");
    end
    access_active = 1'b1;
    access_dim = d;
    access_op = op;
    access_index = index;
    access_wdata = wdata;
    access_low = handshake_tick - 4;
    access_landed = 1'b0;
    access_answered = 1'b0;
    access_resolved = 1'b0;
    access_abandoned = 1'b0;
    access_values.delete();
    access_counts.delete();
    access_epoch = reset_epoch;
  endtask

  task automatic access_response(input logic [1:0] resp, input int response_tick);
    access_answered = 1'b1;
    access_resp = resp;
    access_response_tick = response_tick;
  endtask

  task automatic access_abandon();
    if (access_active && !access_resolved) begin
      access_abandoned = 1'b1;
      access_deadline = tick + 64;
    end
  endtask

  task automatic wait_access_resolved();
    while (access_active && !access_resolved) begin
      @(negedge clk_core);
    end
  endtask

  // Compares the read data with every value that the read may have found.
  task automatic check_read_data(input logic [63:0] value);
    bit found;
    wait_access_resolved();
    if (access_epoch != reset_epoch) begin
      return;
    end
    if (access_landed) begin
      if (value != access_value) begin
        report_error($sformatf("table read of dim %0d entry 0x%03h gave %016h, expected %016h", access_dim,
                               access_index, value, access_value));
      end
      return;
    end
    found = 1'b0;
    foreach (access_values[k]) begin
      if (access_values[k] == value) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      report_error($sformatf("table read of dim %0d entry 0x%03h gave %016h, expected one of %0d values from %016h",
                             access_dim, access_index, value, access_values.size(),
                             access_values.size() > 0 ? access_values[0] : 64'h0));
    end
  endtask

  task automatic counter_read(input int d, input int which, input int unsigned value, input int request_tick,
                              input int response_tick);
    counter_read_t item;
    item.dim = d;
    item.which = which;
    item.value = value;
    item.request_tick = request_tick;
    item.response_tick = response_tick;
    item.epoch = reset_epoch;
    counter_reads.push_back(item);
  endtask

  function automatic int unsigned model_count(input int d, input int which);
    case (which)
      0: return count_accepted[d];
      1: return count_dropped[d];
      2: return count_frozen[d];
      default: return count_parity[d];
    endcase
  endfunction

  task automatic start_vectors();
    vector_position = 0;
    vector_active = 1'b1;
    vector_checking = 1'b1;
    vector_start_tick = tick + 1;
    for (int d = 0; d < 4; d++) begin
      mode[d] = MODE_VECTOR;
    end
  endtask

endmodule
