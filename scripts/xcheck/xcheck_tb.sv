// Reset bench: no control output may be unknown once both resets have acted.
module xcheck_tb;

  import xcheck_ports::*;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_EDGES = 5;
  localparam int CHECKED_CYCLES = 64;

  logic clk = 1'b0;
  logic pb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic pb_rst_n = 1'b0;
  logic [CONTROLS-1:0] control;
  logic [OTHERS-1:0] other;
  int unknown_cycles [CONTROLS];
  int failed = 0;

  xcheck_harness harness (
    .clk     (clk),
    .pb_clk  (pb_clk),
    .rst_n   (rst_n),
    .pb_rst_n(pb_rst_n),
    .control (control),
    .other   (other)
  );

  // CLOCKS
  always #500ps clk = ~clk;
  always #417ps pb_clk = ~pb_clk;

  // RESETS
  // Both resets are held low for their minimum of four cycles of their clock.
  initial begin
    repeat (RESET_CYCLES) @(posedge pb_clk);
    @(negedge pb_clk);
    pb_rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // CHECK
  // Outputs are held known from the fifth clk edge after rst_n falls, the
  // latest edge at which the interface lets them settle.
  initial begin
    repeat (SETTLE_EDGES) @(posedge clk);
    for (int cycle = SETTLE_EDGES; cycle < SETTLE_EDGES + CHECKED_CYCLES; cycle++) begin
      @(negedge clk);
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknown_cycles[bit_index] == 0) begin
            $display("UNKNOWN %s = %b after clk edge %0d", CONTROL_NAME[bit_index], control[bit_index], cycle);
          end
          unknown_cycles[bit_index]++;
        end
      end
      @(posedge clk);
    end

    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (unknown_cycles[bit_index] != 0) begin
        failed++;
        $display("%s unknown in %0d of %0d cycles", CONTROL_NAME[bit_index], unknown_cycles[bit_index], CHECKED_CYCLES);
      end
    end
    $display("reset check: %0d control output bits over %0d cycles, %0d unknown; other output bits unknown at the end: %0d of %0d",
             CONTROLS, CHECKED_CYCLES, failed, $countbits(other, 1'bx, 1'bz), OTHERS);
    if (failed != 0) begin
      $fatal(1, "reset check failed");
    end
    $display("RESET CHECK PASS");
    $finish;
  end

endmodule
