// Detector and update registers of one dimension, placed at the south pins.
// Kept as a module of its own, so that synthesis cannot merge the equal registers of
// different partitions, which are placed apart.
(* keep_hierarchy *)
module mlse_south_pins (
  input  logic         clk,
  input  logic         rst,

  // DETECTOR SIDE
  input  logic         pin_det_valid,
  input  logic [127:0] pin_det_dec,
  input  logic [511:0] pin_det_sample,
  output logic [7:0]   pin_upd_valid,
  output logic [231:0] pin_upd_record,

  // SPINE SIDE
  output logic         det_valid,
  output logic [127:0] det_dec,
  output logic [511:0] det_sample,
  input  logic [7:0]   upd_valid,
  input  logic [231:0] upd_record
);

  logic reset_q;  // local copy of the core reset for the strip

  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // DETECTOR BEAT
  always_ff @(posedge clk) begin
    if (reset_q) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= pin_det_valid;
    end
  end

  always_ff @(posedge clk) begin
    det_dec    <= pin_det_dec;
    det_sample <= pin_det_sample;
  end

  // UPDATE RECORDS
  // The records clear with the valids so that every upd_ pin is low during a core reset.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pin_upd_valid  <= '0;
      pin_upd_record <= '0;
    end else begin
      pin_upd_valid  <= upd_valid;
      pin_upd_record <= upd_record;
    end
  end

endmodule
