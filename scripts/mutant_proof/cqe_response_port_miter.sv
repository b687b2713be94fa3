// Original and mutated response port side by side behind the engine's reset control, with the shortest reset of rst_n.
import cqe_pkg::*;

module miter (
  input logic                clk,
  input logic                rst_n,
  input logic                resp_valid,
  input logic [TAG_BITS-1:0] resp_tag,
  input logic [3:0]          resp_reg,
  input logic [31:0]         resp_data,
  input logic                main_pop,
  input logic                skid_pop
);

  logic                engine_reset_n;
  logic                ports_reset_n;
  logic                ports_open;
  logic                gold_ready, gate_ready;
  logic                gold_main_valid, gate_main_valid;
  logic                gold_skid_valid, gate_skid_valid;
  logic [TAG_BITS-1:0] gold_main_tag, gate_main_tag;
  logic [TAG_BITS-1:0] gold_skid_tag, gate_skid_tag;
  logic [3:0]          gold_main_reg, gate_main_reg;
  logic [3:0]          gold_skid_reg, gate_skid_reg;
  logic [31:0]         gold_main_data, gate_main_data;
  logic [31:0]         gold_skid_data, gate_skid_data;
  logic [2:0]          low_edges;

  cqe_reset_control u_reset_control (
    .clk, .rst_n, .pb_clk (clk), .pb_rst_n (1'b1), .engine_reset_n, .ports_reset_n, .ports_open,
    .pb_north_reset_n (), .pb_south_reset_n ()
  );

  cqe_response_port_gold gold (
    .clk, .reset_n (engine_reset_n), .ports_reset_n, .ports_open, .scan_en (1'b0), .resp_valid, .resp_ready (gold_ready), .resp_tag,
    .resp_reg, .resp_data, .main_valid (gold_main_valid), .skid_valid (gold_skid_valid), .main_tag (gold_main_tag),
    .skid_tag (gold_skid_tag), .main_reg (gold_main_reg), .skid_reg (gold_skid_reg), .main_data (gold_main_data),
    .skid_data (gold_skid_data), .main_pop, .skid_pop
  );

  cqe_response_port_gate gate (
    .clk, .reset_n (engine_reset_n), .ports_reset_n, .ports_open, .scan_en (1'b0), .resp_valid, .resp_ready (gate_ready), .resp_tag,
    .resp_reg, .resp_data, .main_valid (gate_main_valid), .skid_valid (gate_skid_valid), .main_tag (gate_main_tag),
    .skid_tag (gate_skid_tag), .main_reg (gate_main_reg), .skid_reg (gate_skid_reg), .main_data (gate_main_data),
    .skid_data (gate_skid_data), .main_pop, .skid_pop
  );

  // RESET LENGTH
  // Once sampled low, rst_n stays low for at least 4 clk edges.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_edges <= '0;
    end else if (low_edges != 3'd7) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  always @* assume (low_edges == 3'd0 || low_edges >= 3'd4 || !rst_n);

  // The steering pops the skid entry only while the main entry stays.
  always @* assume (!skid_pop || (gold_skid_valid && !main_pop));

  // The steering reads a main or skid register only while its valid is set.
  always @* assert (gold_ready == gate_ready && gold_main_valid == gate_main_valid && gold_skid_valid == gate_skid_valid);
  always @* assert (!gold_main_valid || {gold_main_tag, gold_main_reg, gold_main_data} == {gate_main_tag, gate_main_reg, gate_main_data});
  always @* assert (!gold_skid_valid || {gold_skid_tag, gold_skid_reg, gold_skid_data} == {gate_skid_tag, gate_skid_reg, gate_skid_data});

endmodule
