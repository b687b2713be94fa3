// Park allocator and crossbar carrying park beats from the eight cores to the four slices.
module cqe_park_crossbar
  import cqe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  input  logic [SLICES-1:0]                     slice_enable,
  // park ports
  input  logic [CORES-1:0]                      beat_valid,
  input  logic [CORES-1:0][BEAT_BITS-1:0]       beat_data,
  input  logic [CORES-1:0]                      park_waiting,
  output logic [CORES-1:0]                      connected,
  output logic                                  refuse,
  output logic [CORES-1:0]                      beat_take,
  output logic [CORES-1:0]                      tag_return_valid,
  output logic [CORES-1:0][TAG_BITS-1:0]        tag_return,
  // slices
  output logic [SLICES-1:0]                     park_valid,
  input  logic [SLICES-1:0]                     park_ready,
  output logic [SLICES-1:0][BEAT_BITS-1:0]      park_data,
  input  logic [SLICES-1:0]                     park_has_free,
  input  logic [SLICES-1:0]                     park_done_valid,
  input  logic [SLICES-1:0][RECORD_BITS-1:0]    park_done_record
);

  localparam int SLICE_BITS = TAG_BITS - RECORD_BITS;

  logic [SLICES-1:0]                    has_free;
  logic [SLICES-1:0]                    done_valid;
  logic [SLICES-1:0][RECORD_BITS-1:0]   done_record;
  logic [SLICES-1:0][CORES-1:0]         link;           // core c parks into slice s
  logic [SLICES-1:0]                    slice_busy;
  logic [SLICES-1:0]                    slice_free;
  logic [SLICES-1:0]                    slice_priority; // slices after the last grant
  logic [SLICES-1:0]                    masked_free;
  logic [SLICES-1:0]                    slice_grant;
  logic [CORES-1:0]                     core_request;
  logic [CORES-1:0]                     core_grant;
  logic                                 grant;

  logic [SLICES-1:0]                    beat_can_enter;
  logic [SLICES-1:0]                    beat_load;
  logic [SLICES-1:0][BEAT_BITS-1:0]     beat_selected;
  logic [SLICES-1:0]                    output_valid;  // twin of park_valid for internal use
  logic [SLICES-1:0]                    output_load;
  logic [SLICES-1:0]                    spare_valid;
  logic [SLICES-1:0]                    spare_valid_next;
  logic [SLICES-1:0]                    output_clk;
  logic [SLICES-1:0]                    spare_clk;

  // SLICE STATUS REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      has_free <= '0;
      done_valid <= '0;
    end else begin
      has_free <= park_has_free;
      done_valid <= park_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_record <= park_done_record;
  end

  // ALLOCATION
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_busy[s] = |link[s];
    end
  end

  assign slice_free = slice_enable & has_free & ~slice_busy;
  assign refuse = ~|(slice_enable & has_free);

  assign core_request = park_waiting & {CORES{|slice_free}};
  assign grant = |core_request;

  cqe_core_arbiter u_core_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (core_request),
    .advance (grant),
    .grant   (core_grant)
  );

  assign masked_free = slice_free & slice_priority;
  assign slice_grant = (|masked_free) ? (masked_free & (~masked_free + 1'b1))
                                      : (slice_free & (~slice_free + 1'b1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_priority <= '1;
    end else if (grant) begin
      slice_priority <= ~((slice_grant << 1) - 1'b1);
    end
  end

  // A connection holds from the grant to the slice's park_done
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (grant && slice_grant[s]) begin
          link[s] <= core_grant;
        end else if (done_valid[s]) begin
          link[s] <= '0;
        end
      end
    end
  end

  always_comb begin
    connected = '0;
    for (int s = 0; s < SLICES; s++) begin
      connected = connected | link[s];
    end
  end

  // BEAT CROSSBAR
  // A beat enters while the slice port's spare entry is empty, so the
  // slice's ready reaches nothing but the port registers and their gates.
  always_comb begin
    beat_take = '0;
    for (int s = 0; s < SLICES; s++) begin
      beat_can_enter[s] = !spare_valid[s];
      beat_load[s] = beat_can_enter[s] && |(link[s] & beat_valid);
      beat_selected[s] = '0;
      for (int c = 0; c < CORES; c++) begin
        if (link[s][c]) begin
          beat_selected[s] = beat_selected[s] | beat_data[c];
          beat_take[c] = beat_take[c] | beat_can_enter[s];
        end
      end
    end
  end

  // SLICE PORT REGISTERS
  assign output_load = ~output_valid | park_ready;
  assign spare_valid_next = ~output_load & (spare_valid | beat_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= '0;
      park_valid <= '0;
      spare_valid <= '0;
    end else begin
      output_valid <= ~output_load | spare_valid | beat_load;
      park_valid <= ~output_load | spare_valid | beat_load;
      spare_valid <= spare_valid_next;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    cqe_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load[s] && (spare_valid[s] || beat_load[s])),
      .test_enable (scan_en),
      .gated_clk   (output_clk[s])
    );

    logic [BEAT_BITS-1:0] output_data_register;
    logic [BEAT_BITS-1:0] spare_data_register;

    always_ff @(posedge output_clk[s]) begin
      if (spare_valid[s]) begin
        output_data_register <= spare_data_register;
      end else begin
        output_data_register <= beat_selected[s];
      end
    end

    assign park_data[s] = output_data_register;

    // The spare takes every beat that meets a full output register, and is
    // marked valid only when that register did not move
    cqe_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (beat_load[s] && output_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[s])
    );

    always_ff @(posedge spare_clk[s]) begin
      spare_data_register <= beat_selected[s];
    end
  end

  // TAG RETURN
  always_comb begin
    tag_return_valid = '0;
    tag_return = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < CORES; c++) begin
        if (done_valid[s] && link[s][c]) begin
          tag_return_valid[c] = 1'b1;
          tag_return[c] = tag_return[c] | {SLICE_BITS'(s), done_record[s]};
        end
      end
    end
  end

endmodule
