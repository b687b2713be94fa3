module cqe_bank_arbiter(clk, merge_request, merge_write, merge_grant);
  input clk;
  input merge_request;
  input merge_write;
  output merge_grant;
  AND2x2_ASAP7_75t_R _01_ (
    .A(merge_request),
    .B(merge_write),
    .Y(merge_grant)
  );
endmodule

module cqe_slice(clk, valid, grant);
  input clk;
  input valid;
  output grant;
  wire _1_;
  BUFx2_ASAP7_75t_R _2_ (
    .A(valid),
    .Y(_1_)
  );
  cqe_bank_arbiter u_arbiter (
    .clk(clk),
    .merge_request(_1_),
    .merge_write(_1_),
    .merge_grant(grant)
  );
endmodule
