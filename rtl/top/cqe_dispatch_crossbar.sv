// Dispatch crossbar carrying dispatch beats from the four slices to the eight core ports.
module cqe_dispatch_crossbar
  import cqe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               ports_reset_n,
  input  logic                               scan_en,
  // slices
  input  logic [SLICES-1:0]                  disp_valid,
  output logic [SLICES-1:0]                  disp_ready,
  input  logic [SLICES-1:0][BEAT_BITS-1:0]   disp_data,
  input  logic [SLICES-1:0]                  disp_last,
  // dispatcher
  input  logic [SLICES-1:0]                  bind_slice,
  input  logic [CORES-1:0]                   bind_core,
  output logic [SLICES-1:0]                  header_sent,
  output logic [SLICES-1:0]                  binding_queued,
  output logic [CORES-1:0]                   dispatch_done,
  // core pins
  output logic [CORES-1:0]                   core_disp_valid,
  input  logic [CORES-1:0]                   core_disp_ready,
  output logic [CORES-1:0][BEAT_BITS-1:0]    core_disp_data,
  output logic [CORES-1:0]                   core_disp_last
);

  logic [SLICES-1:0]                  slice_fire;
  logic [SLICES-1:0]                  first_beat;   // the next beat from the slice is a header
  logic [SLICES-1:0]                  main_valid;
  logic [SLICES-1:0]                  main_last;
  logic [SLICES-1:0][BEAT_BITS-1:0]   main_data;
  logic [SLICES-1:0]                  skid_valid;
  logic [SLICES-1:0]                  main_pop;
  logic [SLICES-1:0]                  main_load;
  logic [SLICES-1:0]                  skid_valid_next;
  logic [SLICES-1:0]                  main_clk;
  logic [SLICES-1:0]                  skid_clk;
  logic [SLICES-1:0]                  last_moved;
  logic [CORES-1:0]                   core_done;

  logic [SLICES-1:0][CORES-1:0]       current;      // core receiving the slice's beats
  logic [SLICES-1:0][CORES-1:0]       queued;       // core of the slice's next record

  logic [CORES-1:0]                   core_room;    // the pin skid can take a beat
  logic [CORES-1:0]                   core_load;
  logic [CORES-1:0][BEAT_BITS-1:0]    core_selected;
  logic [CORES-1:0]                   core_selected_last;
  logic [CORES-1:0]                   output_valid; // twin of core_disp_valid for internal use
  logic [CORES-1:0]                   output_load;
  logic [CORES-1:0]                   spare_valid;
  logic [CORES-1:0]                   spare_valid_next;
  logic [CORES-1:0]                   output_enable;
  logic [CORES-1:0]                   spare_enable;
  logic [CORES-1:0]                   output_clk;
  logic [CORES-1:0]                   spare_clk;

  // SLICE SIDE REGISTERS
  assign slice_fire = disp_valid & disp_ready;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      main_pop[s] = main_valid[s] && |(current[s] & core_room);
    end
  end

  assign main_load = ~main_valid | main_pop;
  assign skid_valid_next = ~main_load & (skid_valid | slice_fire);
  assign last_moved = main_pop & main_last;

  // The dispatcher stands in the east column, so the header and last-beat
  // events reach it from registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_beat <= '1;
      header_sent <= '0;
      dispatch_done <= '0;
      main_valid <= '0;
      skid_valid <= '0;
    end else begin
      header_sent <= slice_fire & first_beat;
      dispatch_done <= core_done;
      for (int s = 0; s < SLICES; s++) begin
        if (slice_fire[s]) begin
          first_beat[s] <= disp_last[s];
        end
      end
      main_valid <= ~main_load | skid_valid | slice_fire;
      skid_valid <= skid_valid_next;
    end
  end

  // As the ready queue's ready: an edge ahead of the crossbar's reset.
  always_ff @(posedge clk) begin
    if (!ports_reset_n || !reset_n) begin
      disp_ready <= '0;
    end else begin
      disp_ready <= ~skid_valid_next;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    cqe_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load[s] && (skid_valid[s] || slice_fire[s])),
      .test_enable (scan_en),
      .gated_clk   (main_clk[s])
    );

    logic [BEAT_BITS-1:0] main_data_register;
    logic                 main_last_register;
    logic [BEAT_BITS-1:0] skid_data_register;
    logic                 skid_last_register;

    always_ff @(posedge main_clk[s]) begin
      if (skid_valid[s]) begin
        main_data_register <= skid_data_register;
        main_last_register <= skid_last_register;
      end else begin
        main_data_register <= disp_data[s];
        main_last_register <= disp_last[s];
      end
    end

    assign main_data[s] = main_data_register;
    assign main_last[s] = main_last_register;

    cqe_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (!main_load[s] && slice_fire[s]),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[s])
    );

    always_ff @(posedge skid_clk[s]) begin
      skid_data_register <= disp_data[s];
      skid_last_register <= disp_last[s];
    end
  end

  // BINDINGS
  // The dispatcher binds a slice only while its queued binding is empty.
  // Its binding registers arrive a cycle after the pop. The dispatcher reads
  // binding_queued in the cycle of its pop, so it comes from a register of its
  // own and not from the core bits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      current <= '0;
      queued <= '0;
      binding_queued <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (last_moved[s]) begin
          current[s] <= bind_slice[s] ? bind_core : queued[s];
          queued[s] <= '0;
          binding_queued[s] <= 1'b0;
        end else if (bind_slice[s]) begin
          if (|current[s]) begin
            queued[s] <= bind_core;
            binding_queued[s] <= 1'b1;
          end else begin
            current[s] <= bind_core;
          end
        end
      end
    end
  end

  // CORE PIN SKIDS
  // A beat leaves a slice only while the core's spare entry is empty, so
  // core_disp_ready reaches nothing but the pin registers and their gates.
  assign core_room = ~spare_valid;

  always_comb begin
    core_load = '0;
    core_selected = '0;
    core_selected_last = '0;
    core_done = '0;
    for (int c = 0; c < CORES; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (current[s][c]) begin
          core_load[c] = core_load[c] | (core_room[c] && main_valid[s]);
          core_selected[c] = core_selected[c] | main_data[s];
          core_selected_last[c] = core_selected_last[c] | main_last[s];
          core_done[c] = core_done[c] | last_moved[s];
        end
      end
    end
  end

  assign output_load = ~output_valid | core_disp_ready;
  assign spare_valid_next = ~output_load & (spare_valid | core_load);
  assign output_enable = output_load & (spare_valid | core_load);
  assign spare_enable = ~output_load & core_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= '0;
      core_disp_valid <= '0;
      spare_valid <= '0;
    end else begin
      output_valid <= ~output_load | spare_valid | core_load;
      core_disp_valid <= ~output_load | spare_valid | core_load;
      spare_valid <= spare_valid_next;
    end
  end

  for (genvar c = 0; c < CORES; c++) begin : g_core
    // The gate also opens in reset, to clear core_disp_last
    cqe_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_enable[c] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (output_clk[c])
    );

    logic [BEAT_BITS-1:0] output_data_register;
    logic                 output_last_register;
    logic [BEAT_BITS-1:0] spare_data_register;
    logic                 spare_last_register;

    always_ff @(posedge output_clk[c]) begin
      if (spare_valid[c]) begin
        output_data_register <= spare_data_register;
      end else begin
        output_data_register <= core_selected[c];
      end
    end

    always_ff @(posedge output_clk[c]) begin
      if (!reset_n) begin
        output_last_register <= 1'b0;
      end else if (spare_valid[c]) begin
        output_last_register <= spare_last_register;
      end else begin
        output_last_register <= core_selected_last[c];
      end
    end

    assign core_disp_data[c] = output_data_register;
    assign core_disp_last[c] = output_last_register;

    cqe_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_enable[c]),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[c])
    );

    always_ff @(posedge spare_clk[c]) begin
      spare_data_register <= core_selected[c];
      spare_last_register <= core_selected_last[c];
    end
  end

endmodule
