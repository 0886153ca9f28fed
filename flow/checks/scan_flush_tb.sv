// Shifts one pattern row into every chain a cycle and records the chain outputs before each edge.
`timescale 1ns/1ps
module scan_flush_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 1000;

  logic              shift_clock;
  logic [CHAINS-1:0] chain_in;
  wire  [CHAINS-1:0] chain_out;
  logic [CHAINS-1:0] patterns [0:CYCLES-1];
  string             pattern_file;
  string             result_file;
  integer            results;

  scan_flush_dut dut (
    .shift_clock (shift_clock),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // SHIFT AT 250 MHZ
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("results=%s", result_file)) begin
      $display("FAIL no +patterns or +results");
      $finish;
    end
    $readmemb(pattern_file, patterns);
    results = $fopen(result_file, "w");
    shift_clock = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      chain_in = patterns[cycle];
      #1;
      $fdisplay(results, "%b", chain_out);
      shift_clock = 1'b1;
      #2;
      shift_clock = 1'b0;
      #1;
    end
    $fclose(results);
    $finish;
  end

endmodule
