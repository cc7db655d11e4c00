// Scan shift through every chain of a routed netlist
`timescale 1ns/1ps

module scan_tb;

  parameter int CHAINS = 8;
  parameter int SHIFTS = 1000;
  parameter int SEED = 1;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [SHIFTS];
  logic [CHAINS-1:0] observed [SHIFTS + 1];

  // Every other input floats. With scan_en high the flops take SI only, and the aclk gate is
  // held open by its SE pin.
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #2.5 clk = ~clk;

  // Shift: new bits at each falling edge, output sampled just before them
  initial begin
    int seed;
    seed = SEED;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[shift][chain] = $random(seed);
      end
    end
    scan_in = pattern[0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      observed[shift] = scan_out;
      if (shift < SHIFTS) begin
        scan_in = pattern[shift];
      end
    end
    report();
    $display("scan shift done");
    $finish;
  end

  // The chain length is the number of edges before the first known bit. From then on every bit
  // must be the input of that many edges before, or its complement throughout.
  task automatic report();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int mismatches;
      logic inverted;
      length = 0;
      for (int shift = 1; shift <= SHIFTS && length == 0; shift++) begin
        if (!$isunknown(observed[shift][chain])) begin
          length = shift;
        end
      end
      if (length == 0) begin
        $display("scan chain %0d: no pattern", chain);
        continue;
      end
      inverted = observed[length][chain] ^ pattern[0][chain];
      mismatches = 0;
      for (int shift = length; shift <= SHIFTS; shift++) begin
        if (observed[shift][chain] !== (pattern[shift - length][chain] ^ inverted)) begin
          mismatches++;
        end
      end
      $display("scan chain %0d: length %0d inverted %0d mismatches %0d", chain, length, inverted, mismatches);
    end
  endtask

endmodule
