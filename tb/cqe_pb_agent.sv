// Packet-buffer source and pass-through checker on pb_clk.
`timescale 1ns/1ps
module cqe_pb_agent (
  input  logic         pb_clk,
  input  logic         pb_rst_n,
  input  logic [31:0]  seed,
  output logic [287:0] pb_in,
  input  logic [287:0] pb_out,
  output int           failures,
  output int           checked
);

  import cqe_ref_model::*;

  // HISTORY OF SAMPLED INPUTS
  // At the check, entry 0 holds what the previous edge sampled and entry n
  // what the edge n before it sampled.
  logic [287:0] input_history [5];
  logic         reset_history [5];
  int           edges;
  bit           armed;
  cqe_random    rng;

  function automatic logic [287:0] random_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++) begin
      word[32*i +: 32] = rng.next();
    end
    return word;
  endfunction

  initial begin
    rng = new(seed ^ 32'h5A5A_0001);
    failures = 0;
    checked = 0;
    edges = 0;
    armed = 0;
    pb_in = random_word();
    for (int i = 0; i < 5; i++) begin
      input_history[i] = '0;
      reset_history[i] = 1'b0;
    end
  end

  // CHECK AND DRIVE
  // pb_out sampled now is the value after the previous edge k. With two
  // synchroniser stages it is pb_in sampled at edge k-1 when the pin was high
  // at edges k-2 and k-3, else zero. Next to each edge of the reset the
  // checker also takes the neighbouring outcome, so only the stated windows
  // are strict: zero from the third edge after the fall, and pb_in again
  // from the fourth edge after the release.
  always @(posedge pb_clk) begin
    logic [287:0] expected;
    logic [287:0] alternative;
    bit           running;
    bit           tolerant;

    if (armed && edges >= 5) begin
      running = reset_history[2] && reset_history[3];
      expected = running ? input_history[1] : '0;
      alternative = expected;
      tolerant = 1'b0;
      if (running && (!reset_history[0] || !reset_history[1])) begin
        alternative = '0;
        tolerant = 1'b1;
      end
      if (!running && reset_history[0] && reset_history[1]) begin
        alternative = input_history[1];
        tolerant = 1'b1;
      end
      checked++;
      if (pb_out !== expected && !(tolerant && pb_out === alternative)) begin
        failures++;
        if (failures <= 10) begin
          $display("BENCH FAIL pass-through at pb_clk edge %0d: pb_out %h, expected %h (pb_rst_n at the last four edges %b%b%b%b)",
                   edges, pb_out, expected, reset_history[0], reset_history[1], reset_history[2], reset_history[3]);
        end
      end
    end

    for (int i = 4; i > 0; i--) begin
      input_history[i] = input_history[i-1];
      reset_history[i] = reset_history[i-1];
    end
    input_history[0] = pb_in;
    reset_history[0] = pb_rst_n;
    if (!pb_rst_n && !armed) begin
      armed = 1;
      edges = 0;
    end
    if (armed) begin
      edges++;
    end
    pb_in <= random_word();
  end

endmodule
