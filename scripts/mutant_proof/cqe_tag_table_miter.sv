// Original and mutated tag table side by side, with the merge pipeline's rule on their inputs.
module miter (
  input logic       clk,
  input logic       rst_n,
  input logic       merge_claim,
  input logic       merge_write,
  input logic [7:0] merge_record,
  input logic [4:0] merge_count,
  input logic       park_write,
  input logic [7:0] park_record,
  input logic [4:0] park_count,
  input logic [7:0] read_record
);

  logic       gold_accept;
  logic       gate_accept;
  logic [4:0] gold_count;
  logic [4:0] gate_count;

  cqe_tag_table_gold gold (
    .clk, .rst_n, .scan_en (1'b0), .merge_claim, .merge_write, .merge_record, .merge_count,
    .park_write, .park_record, .park_count, .park_accept (gold_accept), .read_record, .read_count (gold_count)
  );

  cqe_tag_table_gate gate (
    .clk, .rst_n, .scan_en (1'b0), .merge_claim, .merge_write, .merge_record, .merge_count,
    .park_write, .park_record, .park_count, .park_accept (gate_accept), .read_record, .read_count (gate_count)
  );

  // The merge pipeline writes a count only in a cycle that it claims
  // (count_write = count_claim && check_accept).
  always @* assume (!merge_write || merge_claim);

  always @* assert (gold_accept == gate_accept && gold_count == gate_count);

endmodule
