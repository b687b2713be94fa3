// Dispatcher: pops ready tags in order, picks a core with a credit and requests the record from its slice.
module cqe_dispatcher
  import cqe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  // core pins
  input  logic [CORES-1:0]                    core_credit,
  // configuration
  input  logic [CORES-1:0]                    dispatch_enable,
  // ready queue
  input  logic                                head_valid,
  input  logic [TAG_BITS-1:0]                 head_tag,
  output logic                                pop,
  // dispatch crossbar
  input  logic [SLICES-1:0]                   header_sent,
  input  logic [SLICES-1:0]                   binding_queued,
  input  logic [CORES-1:0]                    dispatch_done,
  output logic [SLICES-1:0]                   bind_slice,
  output logic [CORES-1:0]                    bind_core,
  // slices
  output logic [SLICES-1:0]                   disp_req_valid,
  input  logic [SLICES-1:0]                   disp_req_ready,
  output logic [SLICES-1:0][RECORD_BITS-1:0]  disp_req_record
);

  localparam int CREDIT_BITS = 8;
  localparam int SLICE_BITS = TAG_BITS - RECORD_BITS;

  logic [CORES-1:0]                    credit_pulse;
  logic [CORES-1:0][CREDIT_BITS-1:0]   credit;
  logic [CORES-1:0]                    has_credit;  // credit is not zero
  logic [CORES-1:0]                    spend;
  logic [CORES-1:0]                    busy;        // a dispatch to the core has not moved its last beat
  logic [CORES-1:0]                    eligible;
  logic [CORES-1:0]                    core_grant;
  logic [SLICES-1:0]                   outstanding; // a request whose header beat has not left the slice
  logic [SLICES-1:0]                   head_slice;
  logic                                slice_open;
  logic [SLICES-1:0]                   bind_now;

  // CREDIT PIN REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_pulse <= '0;
    end else begin
      credit_pulse <= core_credit;
    end
  end

  // ELIGIBILITY
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      eligible[c] = dispatch_enable[c] && has_credit[c] && !busy[c];
    end
  end

  always_comb begin
    head_slice = '0;
    head_slice[head_tag[TAG_BITS-1 -: SLICE_BITS]] = 1'b1;
  end

  // The head waits until its slice has sent the header of the record it was
  // given before, so one slice never holds more than two records in flight.
  // Both events come straight from the crossbar's registers, a cycle after the
  // header beat leaves the slice. A binding reaches the crossbar two cycles
  // after its pop, and the outstanding request covers it until then.
  assign slice_open = !(|(head_slice & ((outstanding & ~header_sent) | binding_queued)));
  assign pop = head_valid && (|eligible) && slice_open;

  cqe_core_arbiter u_core_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (eligible),
    .advance (pop),
    .grant   (core_grant)
  );

  assign bind_now = pop ? head_slice : '0;

  // BINDING REGISTERS
  // They drive the dispatch crossbar in the south strip a cycle after the
  // pop, still ahead of the header beat.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bind_slice <= '0;
    end else begin
      bind_slice <= bind_now;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      bind_core <= core_grant;
    end
  end

  // CREDITS
  // The zero test is kept in a register of its own, so the grant does not
  // wait for a comparison of the count.
  assign spend = pop ? core_grant : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= '0;
      has_credit <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (spend[c] && !credit_pulse[c]) begin
          credit[c] <= credit[c] - 1'b1;
          has_credit[c] <= (credit[c][CREDIT_BITS-1:1] != '0);
        end else if (credit_pulse[c] && !spend[c]) begin
          if (credit[c] != '1) begin
            credit[c] <= credit[c] + 1'b1;
          end
          has_credit[c] <= 1'b1;
        end
      end
    end
  end

  // DISPATCH STATE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
      outstanding <= '0;
      disp_req_valid <= '0;
    end else begin
      busy <= (busy & ~dispatch_done) | spend;
      outstanding <= (outstanding & ~header_sent) | bind_now;
      disp_req_valid <= (disp_req_valid & ~disp_req_ready) | bind_now;
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (bind_now[s]) begin
        disp_req_record[s] <= head_tag[RECORD_BITS-1:0];
      end
    end
  end

endmodule
