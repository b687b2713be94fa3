// Configuration state written by CONFIG packets and the sticky response error flag.
module cqe_config_decoder
  import cqe_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [CORES-1:0]              config_valid,
  input  logic [CORES-1:0][CORES-1:0]   config_dispatch_mask,
  input  logic [CORES-1:0][SLICES-1:0]  config_slice_mask,
  input  logic [CORES-1:0]              config_error_clear,
  input  logic [SLICES-1:0]             resp_drop,
  output logic [CORES-1:0]              dispatch_enable,
  output logic [SLICES-1:0]             slice_enable,
  output logic                          resp_err
);

  logic [SLICES-1:0] drop;
  logic [CORES-1:0]  dispatch_enable_next;
  logic [SLICES-1:0] slice_enable_next;
  logic              error_clear;
  logic              error_flag;       // copy of resp_err that holds the flag
  logic              error_flag_next;

  // Packets of one cycle apply in core order, so the highest core's masks stand
  always_comb begin
    dispatch_enable_next = dispatch_enable;
    slice_enable_next = slice_enable;
    for (int c = 0; c < CORES; c++) begin
      if (config_valid[c]) begin
        dispatch_enable_next = config_dispatch_mask[c];
        slice_enable_next = config_slice_mask[c];
      end
    end
  end

  assign error_clear = |(config_valid & config_error_clear);

  // MASKS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_enable <= '1;
      slice_enable <= '1;
    end else begin
      dispatch_enable <= dispatch_enable_next;
      slice_enable <= slice_enable_next;
    end
  end

  // ERROR FLAG
  assign error_flag_next = (|drop) || (error_flag && !error_clear);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop <= '0;
      error_flag <= 1'b0;
      resp_err <= 1'b0;
    end else begin
      drop <= resp_drop;
      error_flag <= error_flag_next;
      resp_err <= error_flag_next;
    end
  end

endmodule
