module cqe_slice(clk, resp_valid, resp_ready);
  input clk;
  input resp_valid;
  output resp_ready;
  wire _0002_;
  SDFHx1_ASAP7_75t_R \resp_ready$_DFF_P_  (
    .CLK(clk),
    .D(resp_valid),
    .QN(resp_ready)
  );
  INVx1_ASAP7_75t_R _0001_ (
    .A(resp_ready),
    .Y(_0002_)
  );
endmodule
