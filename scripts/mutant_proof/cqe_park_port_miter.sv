// Original and mutated park port side by side, with the park crossbar's rule on the tag return.
import cqe_pkg::*;

module miter (
  input logic                 clk,
  input logic                 reset_n,
  input logic                 ports_open,
  input logic                 core_park_valid,
  input logic [BEAT_BITS-1:0] core_park_data,
  input logic                 connected,
  input logic                 refuse,
  input logic                 beat_take,
  input logic                 tag_return_valid,
  input logic [TAG_BITS-1:0]  tag_return
);

  logic                 gold_ready, gate_ready;
  logic                 gold_tag_valid, gate_tag_valid;
  logic [TAG_BITS-1:0]  gold_tag, gate_tag;
  logic                 gold_refused, gate_refused;
  logic                 gold_beat_valid, gate_beat_valid;
  logic [BEAT_BITS-1:0] gold_beat_data, gate_beat_data;
  logic                 gold_waiting, gate_waiting;
  logic                 gold_config, gate_config;
  logic [CORES-1:0]     gold_dispatch_mask, gate_dispatch_mask;
  logic [SLICES-1:0]    gold_slice_mask, gate_slice_mask;
  logic                 gold_clear, gate_clear;

  cqe_park_port_gold gold (
    .clk, .reset_n, .ports_reset_n (reset_n), .ports_open, .scan_en (1'b0), .core_park_valid, .core_park_ready (gold_ready), .core_park_data,
    .core_park_tag_valid (gold_tag_valid), .core_park_tag (gold_tag), .core_park_refused (gold_refused),
    .beat_valid (gold_beat_valid), .beat_data (gold_beat_data), .park_waiting (gold_waiting), .connected, .refuse,
    .beat_take, .tag_return_valid, .tag_return, .config_valid (gold_config), .config_dispatch_mask (gold_dispatch_mask),
    .config_slice_mask (gold_slice_mask), .config_error_clear (gold_clear)
  );

  cqe_park_port_gate gate (
    .clk, .reset_n, .ports_reset_n (reset_n), .ports_open, .scan_en (1'b0), .core_park_valid, .core_park_ready (gate_ready), .core_park_data,
    .core_park_tag_valid (gate_tag_valid), .core_park_tag (gate_tag), .core_park_refused (gate_refused),
    .beat_valid (gate_beat_valid), .beat_data (gate_beat_data), .park_waiting (gate_waiting), .connected, .refuse,
    .beat_take, .tag_return_valid, .tag_return, .config_valid (gate_config), .config_dispatch_mask (gate_dispatch_mask),
    .config_slice_mask (gate_slice_mask), .config_error_clear (gate_clear)
  );

  // A tag returns only once the slice has written the whole park, so every
  // beat of it has left the port (done_valid of the linked slice).
  always @* assume (!tag_return_valid || !gold_beat_valid);

  always @* assert ({gold_ready, gold_tag_valid, gold_tag, gold_refused, gold_beat_valid, gold_beat_data, gold_waiting,
                     gold_config, gold_dispatch_mask, gold_slice_mask, gold_clear} ==
                    {gate_ready, gate_tag_valid, gate_tag, gate_refused, gate_beat_valid, gate_beat_data, gate_waiting,
                     gate_config, gate_dispatch_mask, gate_slice_mask, gate_clear});

endmodule
