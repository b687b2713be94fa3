module cqe_slice(clk, valid, grant);
  input clk;
  input valid;
  output grant;
  wire _1_;
  BUFx2_ASAP7_75t_R _2_ (
    .A(valid),
    .Y(_1_)
  );
  AND2x2_ASAP7_75t_R \u_arbiter._01_  (
    .A(_1_),
    .B(_1_),
    .Y(grant)
  );
endmodule
