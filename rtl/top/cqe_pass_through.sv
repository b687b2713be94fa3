// Two register stages carrying the packet-buffer bus across the engine on pb_clk.
module cqe_pass_through
  import cqe_pkg::*;
(
  input  logic                pb_clk,
  input  logic                pb_north_reset_n,
  input  logic                pb_south_reset_n,
  input  logic [PB_BITS-1:0]  pb_in,
  output logic [PB_BITS-1:0]  pb_out
);

  logic [PB_BITS-1:0] north_stage;
  logic [PB_BITS-1:0] south_stage;

  always_ff @(posedge pb_clk) begin
    if (!pb_north_reset_n) begin
      north_stage <= '0;
    end else begin
      north_stage <= pb_in;
    end
  end

  always_ff @(posedge pb_clk) begin
    if (!pb_south_reset_n) begin
      south_stage <= '0;
    end else begin
      south_stage <= north_stage;
    end
  end

  assign pb_out = south_stage;

endmodule
