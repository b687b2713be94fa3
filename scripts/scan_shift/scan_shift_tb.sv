// Shift bench: every chain must return its input stream after exactly its length.
module scan_shift_tb;

  import scan_chains::*;

  localparam int FLUSH = LONGEST + 8;
  localparam int CYCLES = FLUSH + CHAINS + LONGEST + 8;
  localparam int REPORTED = 20;

  logic clk = 1'b0;
  logic pb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];
  int errors = 0;
  int compared = 0;

  scan_harness harness (
    .clk     (clk),
    .pb_clk  (pb_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // SHIFT CLOCKS
  // Both clocks run at the 10 ns shift period.
  always #5ns clk = ~clk;
  always #5ns pb_clk = ~pb_clk;

  // STREAMS
  // A 0011 sequence, shifted by chain, fills every chain first. Then each chain
  // gets a single 1 in a cycle of its own, so an off-by-one length or two
  // crossed chains cannot match.
  function automatic logic stream_bit(int chain, int cycle);
    if (cycle < FLUSH) begin
      return 1'((cycle + chain) >> 1);
    end
    return cycle == FLUSH + chain;
  endfunction

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[cycle][chain] = stream_bit(chain, cycle);
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stream[cycle];
      @(posedge clk);
      @(negedge clk);

      // The bit shifted in at cycle C leaves a chain of length L after edge C + L.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int origin;
        logic expected;
        origin = cycle + 1 - LENGTH[chain];
        if (origin < 0) begin
          continue;
        end
        expected = stream[origin][chain] ^ INVERTED[chain];
        compared++;
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= REPORTED) begin
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle + 1, scan_out[chain], expected);
          end
        end
      end
    end

    $display("scan shift: %0d chains, longest %0d, %0d cycles, %0d bits compared, %0d mismatches",
             CHAINS, LONGEST, CYCLES, compared, errors);
    if (errors != 0 || compared == 0) begin
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
