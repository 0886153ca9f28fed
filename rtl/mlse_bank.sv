// One table bank: read, error terms, forwarding and the one-cycle accumulate, P4 to P7.
module mlse_bank #(
  parameter int NUM_BANKS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               op_valid,
  input  mlse_pkg::bank_op_t op_kind,
  input  logic [9:0]         op_index,
  input  logic [7:0]         op_sample,
  input  logic [63:0]        op_wdata,
  input  logic [3:0]         cfg_level_shift,
  input  logic [3:0]         cfg_noise_shift,
  input  logic               sweep_valid,
  input  logic [6:0]         sweep_row,
  output logic               done_valid,
  output mlse_pkg::bank_op_t done_kind,
  output logic [9:0]         done_index,
  output logic [63:0]        done_entry,
  output logic               done_parity_error
);

  import mlse_pkg::*;

  localparam int MACROS_PER_BANK = 8 / NUM_BANKS;
  localparam int SLOT_LSB        = (MACROS_PER_BANK == 2) ? 2 : 3;  // index[9:SLOT_LSB] names one macro row

  // P4 REGISTER
  logic        p4_valid;
  bank_op_t    p4_kind;
  logic [9:0]  p4_index;
  logic [7:0]  p4_sample;
  logic [63:0] p4_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    p4_kind   <= op_kind;
    p4_index  <= op_index;
    p4_sample <= op_sample;
    p4_wdata  <= op_wdata;
  end

  // MACROS
  // The read row comes straight from the crossbar and the write word straight from the P7 logic.
  logic [63:0] read_data [MACROS_PER_BANK];
  logic        p6_write;
  logic [9:0]  p6_index;
  logic [63:0] new_entry;
  logic [6:0]  write_row;
  logic        op_macro;
  logic        p4_macro;
  logic        p6_macro;

  assign op_macro  = (MACROS_PER_BANK == 2) & op_index[2];
  assign p4_macro  = (MACROS_PER_BANK == 2) & p4_index[2];
  assign p6_macro  = (MACROS_PER_BANK == 2) & p6_index[2];
  assign write_row = sweep_valid ? sweep_row : p6_index[9:3];

  for (genvar macro = 0; macro < MACROS_PER_BANK; macro++) begin : g_macro
    logic read_enable;
    logic write_enable;

    assign read_enable  = op_valid & (op_macro == 1'(macro));
    assign write_enable = sweep_valid | (p6_write & (p6_macro == 1'(macro)));

    mlse_table_ram u_ram (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_row     (op_index[9:3]),
      .read_data    (read_data[macro]),
      .write_enable (write_enable),
      .write_row    (write_row),
      .write_data   (new_entry)
    );
  end

  // P5 SAME-EDGE BYPASS
  // The result register holds the word written at the P4 edge. When that write hit the row being
  // read, the macro output is X, so the written word is taken instead.
  logic        done_write;
  logic        bypass;
  logic [63:0] read_word;

  assign bypass    = done_write & (done_index[9:SLOT_LSB] == p4_index[9:SLOT_LSB]);
  assign read_word = bypass ? done_entry : read_data[p4_macro];

  // P5 REGISTER
  logic        p5_clk;
  logic        p5_valid;
  bank_op_t    p5_kind;
  logic [9:0]  p5_index;
  logic [7:0]  p5_sample;
  logic [63:0] p5_wdata;
  logic [63:0] p5_word;

  mlse_clock_gate u_p5_gate (
    .clk         (clk),
    .enable      (p4_valid),
    .test_enable (scan_en),
    .gated_clk   (p5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  always_ff @(posedge p5_clk) begin
    p5_kind   <= p4_kind;
    p5_index  <= p4_index;
    p5_sample <= p4_sample;
    p5_wdata  <= p4_wdata;
    p5_word   <= read_word;
  end

  // P6 ERROR TERMS
  // The noise error is formed for both signs of the level error at once, so that it does not wait
  // for the magnitude. In units of 2^-12 the positive case is sample - level - borrow - noise, the
  // borrow coming from the level's low four bits, and the negative case level - sample - noise.
  logic signed [24:0] sample_scaled;
  logic signed [24:0] read_level;
  logic signed [24:0] level_error;
  logic        [20:0] sample_coarse;
  logic        [20:0] level_coarse;
  logic        [20:0] noise_read;
  logic        [20:0] noise_if_positive;
  logic        [20:0] noise_if_negative;
  logic signed [20:0] noise_error;
  logic signed [24:0] level_step;
  logic signed [20:0] noise_step;

  assign sample_scaled     = {p5_sample[7], p5_sample, 16'd0};
  assign read_level        = {p5_word[23], p5_word[23:0]};
  assign level_error       = sample_scaled - read_level;
  assign sample_coarse     = {p5_sample[7], p5_sample, 12'd0};
  assign level_coarse      = read_level[24:4];
  assign noise_read        = {1'b0, p5_word[43:24]};
  assign noise_if_positive = sample_coarse - level_coarse - noise_read - 21'(|p5_word[3:0]);
  assign noise_if_negative = level_coarse - sample_coarse - noise_read;
  assign noise_error       = level_error[24] ? noise_if_negative : noise_if_positive;
  assign level_step        = level_error >>> cfg_level_shift;
  assign noise_step        = noise_error >>> cfg_noise_shift;

  // P6 FORWARDING
  // The base is chosen at the P6 edge, where both newer results exist: the op now in P7 as the
  // new entry, the one before it in the result register. The P7 loop then starts from a register
  // and ends in this mux, whose select is early. Table reads do not forward, because they leave
  // the entry as the macro holds it.
  logic p6_valid;
  logic uses_base;
  logic recent_match;
  logic older_match;
  logic forwarded;

  assign uses_base    = (p5_kind == OP_UPDATE) | (p5_kind == OP_READ);
  assign recent_match = p6_write & (p6_index[9:SLOT_LSB] == p5_index[9:SLOT_LSB]);
  assign older_match  = done_write & (done_index[9:SLOT_LSB] == p5_index[9:SLOT_LSB]);
  assign forwarded    = uses_base & (recent_match | older_match);

  // P6 WORD
  logic [63:0] stage_word;

  always_comb begin
    case (p5_kind)
      OP_WRITE: stage_word = with_parity(p5_wdata[DATA_W-1:0]);
      OP_RAW:   stage_word = p5_wdata;
      default:  stage_word = recent_match ? new_entry : older_match ? done_entry : p5_word;
    endcase
  end

  // P6 REGISTER
  // The update and keep flags are valid-qualified on the free clock. In an idle cycle the new
  // entry is then all zero, which is what the init sweep writes.
  logic               p6_clk;
  logic               p6_update;
  logic               p6_keep;
  logic               p6_from_read;
  bank_op_t           p6_kind;
  logic [63:0]        p6_word;
  logic signed [24:0] p6_level_step;
  logic signed [20:0] p6_noise_step;
  logic               p6_read_parity;

  mlse_clock_gate u_p6_gate (
    .clk         (clk),
    .enable      (p5_valid),
    .test_enable (scan_en),
    .gated_clk   (p6_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid       <= 1'b0;
      p6_update      <= 1'b0;
      p6_write       <= 1'b0;
      p6_keep        <= 1'b0;
      p6_from_read   <= 1'b0;
    end else begin
      p6_valid       <= p5_valid;
      p6_update      <= p5_valid & (p5_kind == OP_UPDATE);
      p6_write       <= p5_valid & (p5_kind != OP_READ);
      p6_keep        <= p5_valid & (p5_kind != OP_UPDATE);
      p6_from_read   <= p5_valid & ~forwarded;
    end
  end

  always_ff @(posedge p6_clk) begin
    p6_kind        <= p5_kind;
    p6_index       <= p5_index;
    p6_word        <= stage_word;
    p6_level_step  <= level_step;
    p6_noise_step  <= noise_step;
    p6_read_parity <= uses_base & parity_error(p5_word);
  end

  // P7 BASE
  logic [63:0] base;

  assign base = p6_word;

  // P7 LEVEL
  // Parity is formed per field beside each saturation, so the parity trees do not wait for the
  // overflow decision.
  logic signed [25:0] level_sum;
  logic               level_over;
  logic               level_under;
  logic        [23:0] level_next;
  logic        [7:0]  level_parity;

  assign level_sum  = 26'(signed'(base[23:0])) + 26'(p6_level_step);
  assign level_over  = ~level_sum[25] & (level_sum[24] | level_sum[23]);
  assign level_under = level_sum[25] & ~(level_sum[24] & level_sum[23]);

  always_comb begin
    if (level_over) begin
      level_next   = 24'h7FFFFF;
      level_parity = entry_parity(56'(24'h7FFFFF));
    end else if (level_under) begin
      level_next   = 24'h800000;
      level_parity = entry_parity(56'(24'h800000));
    end else begin
      level_next   = level_sum[23:0];
      level_parity = entry_parity(56'(level_sum[23:0]));
    end
  end

  // P7 NOISE SCALE
  logic signed [21:0] noise_sum;
  logic        [19:0] noise_next;
  logic        [7:0]  noise_parity;

  assign noise_sum = signed'({2'b00, base[43:24]}) + 22'(p6_noise_step);

  always_comb begin
    if (noise_sum[21]) begin
      noise_next   = 20'h00000;
      noise_parity = 8'h00;
    end else if (noise_sum[20]) begin
      noise_next   = 20'hFFFFF;
      noise_parity = entry_parity({12'd0, 20'hFFFFF, 24'd0});
    end else begin
      noise_next   = noise_sum[19:0];
      noise_parity = entry_parity({12'd0, noise_sum[19:0], 24'd0});
    end
  end

  // P7 HIT COUNT
  logic [11:0] hits_next;
  logic [7:0]  hits_parity;

  assign hits_next   = (&base[55:44]) ? base[55:44] : base[55:44] + 12'd1;
  assign hits_parity = entry_parity({hits_next, 44'd0});

  // P7 NEW ENTRY
  logic [63:0] update_entry;

  assign update_entry = {level_parity ^ noise_parity ^ hits_parity, hits_next, noise_next, level_next};
  assign new_entry    = ({64{p6_update}} & update_entry) | ({64{p6_keep}} & base);

  // RESULT REGISTER
  logic p7_clk;

  mlse_clock_gate u_p7_gate (
    .clk         (clk),
    .enable      (p6_valid),
    .test_enable (scan_en),
    .gated_clk   (p7_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid        <= 1'b0;
      done_write        <= 1'b0;
      done_parity_error <= 1'b0;
    end else begin
      done_valid        <= p6_valid;
      done_write        <= p6_write;
      done_parity_error <= p6_from_read & p6_read_parity;
    end
  end

  always_ff @(posedge p7_clk) begin
    done_kind  <= p6_kind;
    done_index <= p6_index;
    done_entry <= new_entry;
  end

endmodule
