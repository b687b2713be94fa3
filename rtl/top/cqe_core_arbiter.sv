// Round-robin choice of one core among the requesting cores.
module cqe_core_arbiter
  import cqe_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [CORES-1:0] request,
  input  logic             advance,
  output logic [CORES-1:0] grant
);

  logic [CORES-1:0] priority_mask;  // cores after the last grant
  logic [CORES-1:0] masked_request;
  logic [CORES-1:0] masked_grant;
  logic [CORES-1:0] wrapped_grant;

  // LOWEST REQUEST AT OR AFTER THE POINTER
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign wrapped_grant = request & (~request + 1'b1);
  assign grant = (|masked_request) ? masked_grant : wrapped_grant;

  // POINTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_mask <= '1;
    end else if (advance) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
