// Top level of the continuation queue engine: four slices, their crossbars, response steering, ready queue and dispatcher.
module cqe_top
  import cqe_pkg::*;
(
  input  logic                          clk,
  input  logic                          pb_clk,
  input  logic                          rst_n,
  input  logic                          pb_rst_n,
  // park ports
  input  logic [CORES-1:0]              core_park_valid,
  output logic [CORES-1:0]              core_park_ready,
  input  logic [CORES*BEAT_BITS-1:0]    core_park_data,
  output logic [CORES-1:0]              core_park_tag_valid,
  output logic [CORES*TAG_BITS-1:0]     core_park_tag,
  output logic [CORES-1:0]              core_park_refused,
  // dispatch ports
  output logic [CORES-1:0]              core_disp_valid,
  input  logic [CORES-1:0]              core_disp_ready,
  output logic [CORES*BEAT_BITS-1:0]    core_disp_data,
  output logic [CORES-1:0]              core_disp_last,
  input  logic [CORES-1:0]              core_credit,
  // response ports
  input  logic [RESP_PORTS-1:0]         resp_valid,
  output logic [RESP_PORTS-1:0]         resp_ready,
  input  logic [RESP_PORTS*TAG_BITS-1:0] resp_tag,
  input  logic [RESP_PORTS*4-1:0]       resp_reg,
  input  logic [RESP_PORTS*32-1:0]      resp_data,
  output logic                          resp_err,
  // pass-through
  input  logic [PB_BITS-1:0]            pb_in,
  output logic [PB_BITS-1:0]            pb_out,
  // scan
  input  logic                          scan_en,
  // The top's own chain inputs are unused until the chains are stitched
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  localparam int SLICE_BITS = TAG_BITS - RECORD_BITS;

  logic                                 engine_reset_n;
  logic                                 ports_reset_n;
  logic                                 ports_open;
  logic                                 pb_north_reset_n;
  logic                                 pb_south_reset_n;

  // park ports to park crossbar
  logic [CORES-1:0]                     beat_valid;
  logic [CORES-1:0][BEAT_BITS-1:0]      beat_data;
  logic [CORES-1:0]                     park_waiting;
  logic [CORES-1:0]                     connected;
  logic                                 refuse;
  logic [CORES-1:0]                     beat_take;
  logic [CORES-1:0]                     tag_return_valid;
  logic [CORES-1:0][TAG_BITS-1:0]       tag_return;

  // configuration
  logic [CORES-1:0]                     config_valid;
  logic [CORES-1:0][CORES-1:0]          config_dispatch_mask;
  logic [CORES-1:0][SLICES-1:0]         config_slice_mask;
  logic [CORES-1:0]                     config_error_clear;
  logic [CORES-1:0]                     dispatch_enable;
  logic [SLICES-1:0]                    slice_enable;

  // ready queue and dispatch
  logic                                 head_valid;
  logic [TAG_BITS-1:0]                  head_tag;
  logic                                 pop;
  logic [SLICES-1:0]                    header_sent;
  logic [SLICES-1:0]                    binding_queued;
  logic [CORES-1:0]                     dispatch_done;
  logic [SLICES-1:0]                    bind_slice;
  logic [CORES-1:0]                     bind_core;

  // slice ports
  logic [SLICES-1:0]                    slice_park_valid;
  logic [SLICES-1:0]                    slice_park_ready;
  logic [SLICES-1:0][BEAT_BITS-1:0]     slice_park_data;
  logic [SLICES-1:0]                    slice_park_has_free;
  logic [SLICES-1:0]                    slice_park_done_valid;
  logic [SLICES-1:0][RECORD_BITS-1:0]   slice_park_done_record;
  logic [SLICES-1:0]                    slice_resp_valid;
  logic [SLICES-1:0]                    slice_resp_ready;
  logic [SLICES-1:0][RECORD_BITS-1:0]   slice_resp_record;
  logic [SLICES-1:0][3:0]               slice_resp_reg;
  logic [SLICES-1:0][31:0]              slice_resp_data;
  logic [SLICES-1:0]                    slice_resp_drop;
  logic [SLICES-1:0]                    slice_ready_valid;
  logic [SLICES-1:0]                    slice_ready_ready;
  logic [SLICES-1:0][RECORD_BITS-1:0]   slice_ready_record;
  logic [SLICES-1:0]                    slice_disp_req_valid;
  logic [SLICES-1:0]                    slice_disp_req_ready;
  logic [SLICES-1:0][RECORD_BITS-1:0]   slice_disp_req_record;
  logic [SLICES-1:0]                    slice_disp_valid;
  logic [SLICES-1:0]                    slice_disp_ready;
  logic [SLICES-1:0][BEAT_BITS-1:0]     slice_disp_data;
  logic [SLICES-1:0]                    slice_disp_last;

  // RESETS
  cqe_reset_control u_reset_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .pb_clk           (pb_clk),
    .pb_rst_n         (pb_rst_n),
    .engine_reset_n   (engine_reset_n),
    .ports_reset_n    (ports_reset_n),
    .ports_open       (ports_open),
    .pb_north_reset_n (pb_north_reset_n),
    .pb_south_reset_n (pb_south_reset_n)
  );

  // PARK PORTS
  for (genvar c = 0; c < CORES; c++) begin : g_core
    cqe_park_port u_park_port (
      .clk                  (clk),
      .reset_n              (engine_reset_n),
      .ports_reset_n        (ports_reset_n),
      .ports_open           (ports_open),
      .scan_en              (scan_en),
      .core_park_valid      (core_park_valid[c]),
      .core_park_ready      (core_park_ready[c]),
      .core_park_data       (core_park_data[c*BEAT_BITS +: BEAT_BITS]),
      .core_park_tag_valid  (core_park_tag_valid[c]),
      .core_park_tag        (core_park_tag[c*TAG_BITS +: TAG_BITS]),
      .core_park_refused    (core_park_refused[c]),
      .beat_valid           (beat_valid[c]),
      .beat_data            (beat_data[c]),
      .park_waiting         (park_waiting[c]),
      .connected            (connected[c]),
      .refuse               (refuse),
      .beat_take            (beat_take[c]),
      .tag_return_valid     (tag_return_valid[c]),
      .tag_return           (tag_return[c]),
      .config_valid         (config_valid[c]),
      .config_dispatch_mask (config_dispatch_mask[c]),
      .config_slice_mask    (config_slice_mask[c]),
      .config_error_clear   (config_error_clear[c])
    );
  end

  // PARK ALLOCATION
  cqe_park_crossbar u_park_crossbar (
    .clk              (clk),
    .reset_n          (engine_reset_n),
    .scan_en          (scan_en),
    .slice_enable     (slice_enable),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .park_waiting     (park_waiting),
    .connected        (connected),
    .refuse           (refuse),
    .beat_take        (beat_take),
    .tag_return_valid (tag_return_valid),
    .tag_return       (tag_return),
    .park_valid       (slice_park_valid),
    .park_ready       (slice_park_ready),
    .park_data        (slice_park_data),
    .park_has_free    (slice_park_has_free),
    .park_done_valid  (slice_park_done_valid),
    .park_done_record (slice_park_done_record)
  );

  // CONFIGURATION
  cqe_config_decoder u_config_decoder (
    .clk                  (clk),
    .reset_n              (engine_reset_n),
    .config_valid         (config_valid),
    .config_dispatch_mask (config_dispatch_mask),
    .config_slice_mask    (config_slice_mask),
    .config_error_clear   (config_error_clear),
    .resp_drop            (slice_resp_drop),
    .dispatch_enable      (dispatch_enable),
    .slice_enable         (slice_enable),
    .resp_err             (resp_err)
  );

  // RESPONSES
  cqe_response_steering u_response_steering (
    .clk               (clk),
    .reset_n           (engine_reset_n),
    .ports_reset_n     (ports_reset_n),
    .ports_open        (ports_open),
    .scan_en           (scan_en),
    .resp_valid        (resp_valid),
    .resp_ready        (resp_ready),
    .resp_tag          (resp_tag),
    .resp_reg          (resp_reg),
    .resp_data         (resp_data),
    .slice_resp_valid  (slice_resp_valid),
    .slice_resp_ready  (slice_resp_ready),
    .slice_resp_record (slice_resp_record),
    .slice_resp_reg    (slice_resp_reg),
    .slice_resp_data   (slice_resp_data)
  );

  // READY QUEUE
  cqe_ready_queue u_ready_queue (
    .clk           (clk),
    .reset_n       (engine_reset_n),
    .ports_reset_n (ports_reset_n),
    .ready_valid   (slice_ready_valid),
    .ready_ready   (slice_ready_ready),
    .ready_record  (slice_ready_record),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .pop           (pop)
  );

  // DISPATCH
  cqe_dispatcher u_dispatcher (
    .clk             (clk),
    .reset_n         (engine_reset_n),
    .core_credit     (core_credit),
    .dispatch_enable (dispatch_enable),
    .head_valid      (head_valid),
    .head_tag        (head_tag),
    .pop             (pop),
    .header_sent     (header_sent),
    .binding_queued  (binding_queued),
    .dispatch_done   (dispatch_done),
    .bind_slice      (bind_slice),
    .bind_core       (bind_core),
    .disp_req_valid  (slice_disp_req_valid),
    .disp_req_ready  (slice_disp_req_ready),
    .disp_req_record (slice_disp_req_record)
  );

  cqe_dispatch_crossbar u_dispatch_crossbar (
    .clk             (clk),
    .reset_n         (engine_reset_n),
    .ports_reset_n   (ports_reset_n),
    .scan_en         (scan_en),
    .disp_valid      (slice_disp_valid),
    .disp_ready      (slice_disp_ready),
    .disp_data       (slice_disp_data),
    .disp_last       (slice_disp_last),
    .bind_slice      (bind_slice),
    .bind_core       (bind_core),
    .header_sent     (header_sent),
    .binding_queued  (binding_queued),
    .dispatch_done   (dispatch_done),
    .core_disp_valid (core_disp_valid),
    .core_disp_ready (core_disp_ready),
    .core_disp_data  (core_disp_data),
    .core_disp_last  (core_disp_last)
  );

  // SLICES
  cqe_slice u_slice0 (
    .clk              (clk),
    .rst_n            (engine_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_index      (SLICE_BITS'(0)),
    .park_valid       (slice_park_valid[0]),
    .park_ready       (slice_park_ready[0]),
    .park_data        (slice_park_data[0]),
    .park_has_free    (slice_park_has_free[0]),
    .park_done_valid  (slice_park_done_valid[0]),
    .park_done_record (slice_park_done_record[0]),
    .resp_valid       (slice_resp_valid[0]),
    .resp_ready       (slice_resp_ready[0]),
    .resp_record      (slice_resp_record[0]),
    .resp_reg         (slice_resp_reg[0]),
    .resp_data        (slice_resp_data[0]),
    .resp_drop        (slice_resp_drop[0]),
    .ready_valid      (slice_ready_valid[0]),
    .ready_ready      (slice_ready_ready[0]),
    .ready_record     (slice_ready_record[0]),
    .disp_req_valid   (slice_disp_req_valid[0]),
    .disp_req_ready   (slice_disp_req_ready[0]),
    .disp_req_record  (slice_disp_req_record[0]),
    .disp_valid       (slice_disp_valid[0]),
    .disp_ready       (slice_disp_ready[0]),
    .disp_data        (slice_disp_data[0]),
    .disp_last        (slice_disp_last[0])
  );

  cqe_slice u_slice1 (
    .clk              (clk),
    .rst_n            (engine_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_index      (SLICE_BITS'(1)),
    .park_valid       (slice_park_valid[1]),
    .park_ready       (slice_park_ready[1]),
    .park_data        (slice_park_data[1]),
    .park_has_free    (slice_park_has_free[1]),
    .park_done_valid  (slice_park_done_valid[1]),
    .park_done_record (slice_park_done_record[1]),
    .resp_valid       (slice_resp_valid[1]),
    .resp_ready       (slice_resp_ready[1]),
    .resp_record      (slice_resp_record[1]),
    .resp_reg         (slice_resp_reg[1]),
    .resp_data        (slice_resp_data[1]),
    .resp_drop        (slice_resp_drop[1]),
    .ready_valid      (slice_ready_valid[1]),
    .ready_ready      (slice_ready_ready[1]),
    .ready_record     (slice_ready_record[1]),
    .disp_req_valid   (slice_disp_req_valid[1]),
    .disp_req_ready   (slice_disp_req_ready[1]),
    .disp_req_record  (slice_disp_req_record[1]),
    .disp_valid       (slice_disp_valid[1]),
    .disp_ready       (slice_disp_ready[1]),
    .disp_data        (slice_disp_data[1]),
    .disp_last        (slice_disp_last[1])
  );

  cqe_slice u_slice2 (
    .clk              (clk),
    .rst_n            (engine_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_index      (SLICE_BITS'(2)),
    .park_valid       (slice_park_valid[2]),
    .park_ready       (slice_park_ready[2]),
    .park_data        (slice_park_data[2]),
    .park_has_free    (slice_park_has_free[2]),
    .park_done_valid  (slice_park_done_valid[2]),
    .park_done_record (slice_park_done_record[2]),
    .resp_valid       (slice_resp_valid[2]),
    .resp_ready       (slice_resp_ready[2]),
    .resp_record      (slice_resp_record[2]),
    .resp_reg         (slice_resp_reg[2]),
    .resp_data        (slice_resp_data[2]),
    .resp_drop        (slice_resp_drop[2]),
    .ready_valid      (slice_ready_valid[2]),
    .ready_ready      (slice_ready_ready[2]),
    .ready_record     (slice_ready_record[2]),
    .disp_req_valid   (slice_disp_req_valid[2]),
    .disp_req_ready   (slice_disp_req_ready[2]),
    .disp_req_record  (slice_disp_req_record[2]),
    .disp_valid       (slice_disp_valid[2]),
    .disp_ready       (slice_disp_ready[2]),
    .disp_data        (slice_disp_data[2]),
    .disp_last        (slice_disp_last[2])
  );

  cqe_slice u_slice3 (
    .clk              (clk),
    .rst_n            (engine_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out         (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .slice_index      (SLICE_BITS'(3)),
    .park_valid       (slice_park_valid[3]),
    .park_ready       (slice_park_ready[3]),
    .park_data        (slice_park_data[3]),
    .park_has_free    (slice_park_has_free[3]),
    .park_done_valid  (slice_park_done_valid[3]),
    .park_done_record (slice_park_done_record[3]),
    .resp_valid       (slice_resp_valid[3]),
    .resp_ready       (slice_resp_ready[3]),
    .resp_record      (slice_resp_record[3]),
    .resp_reg         (slice_resp_reg[3]),
    .resp_data        (slice_resp_data[3]),
    .resp_drop        (slice_resp_drop[3]),
    .ready_valid      (slice_ready_valid[3]),
    .ready_ready      (slice_ready_ready[3]),
    .ready_record     (slice_ready_record[3]),
    .disp_req_valid   (slice_disp_req_valid[3]),
    .disp_req_ready   (slice_disp_req_ready[3]),
    .disp_req_record  (slice_disp_req_record[3]),
    .disp_valid       (slice_disp_valid[3]),
    .disp_ready       (slice_disp_ready[3]),
    .disp_data        (slice_disp_data[3]),
    .disp_last        (slice_disp_last[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // PASS-THROUGH
  cqe_pass_through u_pass_through (
    .pb_clk           (pb_clk),
    .pb_north_reset_n (pb_north_reset_n),
    .pb_south_reset_n (pb_south_reset_n),
    .pb_in            (pb_in),
    .pb_out           (pb_out)
  );

`ifndef SYNTHESIS
  // HEAD TO FIRST BEAT
  // Simulation only, and read by no synthesis. A tag's time starts in the
  // first cycle in which it is at the ready-queue head and a core is
  // eligible, and starts again if no core is eligible before its pop. It
  // follows the tag to the core that the pop binds, until the tag's header
  // beat is valid there. A window in which any core holds core_disp_ready
  // low is not judged. Each core keeps its popped tags in pop order, since a
  // core is eligible again while a last beat and a header-only packet of its
  // earlier dispatches still wait at its pins.
  localparam int HEAD_BOUND   = 12;
  localparam int WAIT_BITS    = 5;         // counts stop at 31
  localparam int POPPED_DEPTH = 4;

  logic                                head_timed;
  logic                                head_started;    // timed since an earlier cycle
  logic [WAIT_BITS-1:0]                head_wait;
  logic                                head_void;
  logic [WAIT_BITS-1:0]                head_elapsed;
  logic                                head_voided;
  logic                                all_ready;
  logic [TAG_BITS-1:0]                 popped_tag;
  logic [WAIT_BITS-1:0]                popped_wait;
  logic                                popped_void;
  logic [CORES-1:0]                    bound;           // the binding registers name the core
  int                                  popped_count  [CORES];
  logic [TAG_BITS-1:0]                 popped_tags   [CORES][POPPED_DEPTH];
  logic [WAIT_BITS-1:0]                popped_waits  [CORES][POPPED_DEPTH];
  logic                                popped_voids  [CORES][POPPED_DEPTH];
  logic [CORES-1:0]                    expect_header;   // the core's next beat is a header
  logic [CORES-1:0]                    core_pending;
  logic [CORES-1:0][TAG_BITS-1:0]      core_tag;
  logic [CORES-1:0][WAIT_BITS-1:0]     core_elapsed;
  logic [CORES-1:0]                    core_voided;
  logic [CORES-1:0]                    header_valid;    // a header beat is valid at the core's pins
  logic [CORES-1:0]                    header_held;     // that beat was valid and not taken a cycle ago
  logic [CORES-1:0]                    header_fresh;    // a header beat that was not at the pins before
  logic [CORES-1:0]                    measured;
  logic [WAIT_BITS-1:0]                head_worst;
  logic                                head_missed;     // the head's 13th cycle
  logic [CORES-1:0]                    core_missed;
  int                                  head_misses;

  assign all_ready    = &core_disp_ready;
  assign head_timed   = head_valid && (|u_dispatcher.eligible);
  assign head_elapsed = head_started ? head_wait : '0;
  assign head_voided  = (head_started && head_void) || !all_ready;

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      head_started <= 1'b0;
      head_wait <= '0;
      head_void <= 1'b0;
    end else begin
      head_started <= head_timed && !pop;
      head_wait <= head_elapsed + WAIT_BITS'(!(&head_elapsed));
      head_void <= head_voided;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      popped_tag <= head_tag;
      popped_wait <= head_elapsed + WAIT_BITS'(!(&head_elapsed));
      popped_void <= head_voided;
    end
  end

  // The oldest popped tag of each core is the one whose header comes next
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      bound[c] = (|bind_slice) && bind_core[c];
      core_pending[c] = popped_count[c] != 0;
      core_tag[c] = popped_tags[c][0];
      core_elapsed[c] = popped_waits[c][0];
      core_voided[c] = popped_voids[c][0] || !all_ready;
      header_valid[c] = core_disp_valid[c] && expect_header[c];
      header_fresh[c] = header_valid[c] && !header_held[c];
      measured[c] = header_fresh[c] && core_pending[c] && !core_voided[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      expect_header <= '1;
      header_held <= '0;
    end else begin
      header_held <= header_valid & ~core_disp_ready;
      for (int c = 0; c < CORES; c++) begin
        if (core_disp_valid[c] && core_disp_ready[c]) begin
          expect_header[c] <= core_disp_last[c];
        end
      end
    end
  end

  // POPPED TAGS OF EACH CORE
  // The binding registers carry the pop's core a cycle after the pop.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      automatic int count = popped_count[c];

      if (!engine_reset_n) begin
        popped_count[c] <= 0;
      end else begin
        for (int i = 0; i < POPPED_DEPTH; i++) begin
          popped_waits[c][i] <= popped_waits[c][i] + WAIT_BITS'(!(&popped_waits[c][i]));
          popped_voids[c][i] <= popped_voids[c][i] || !all_ready;
        end
        if (header_fresh[c] && count != 0) begin
          for (int i = 0; i < POPPED_DEPTH - 1; i++) begin
            popped_tags[c][i] <= popped_tags[c][i + 1];
            popped_waits[c][i] <= popped_waits[c][i + 1] + WAIT_BITS'(!(&popped_waits[c][i + 1]));
            popped_voids[c][i] <= popped_voids[c][i + 1] || !all_ready;
          end
          count = count - 1;
        end
        if (bound[c] && count < POPPED_DEPTH) begin
          popped_tags[c][count] <= popped_tag;
          popped_waits[c][count] <= popped_wait + WAIT_BITS'(!(&popped_wait));
          popped_voids[c][count] <= popped_void || !all_ready;
          count = count + 1;
        end
        popped_count[c] <= count;
      end
    end
  end

  // Worst latency of the run, printed whenever it grows
  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      head_worst <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (measured[c] && core_elapsed[c] > head_worst) begin
          head_worst <= core_elapsed[c];
          $display("cqe_top: head to first beat %0d cycles (tag %03h, core %0d, %0t), the worst so far",
                   core_elapsed[c], core_tag[c], c, $time);
        end
      end
    end
  end

  // Misses of the run, each tag counted once in its first cycle over the bound
  always_comb begin
    head_missed = head_timed && !head_voided && head_elapsed == WAIT_BITS'(HEAD_BOUND + 1);
    for (int c = 0; c < CORES; c++) begin
      core_missed[c] = core_pending[c] && !core_voided[c] && core_elapsed[c] == WAIT_BITS'(HEAD_BOUND + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      head_misses <= 0;
    end else if (head_missed || (|core_missed)) begin
      head_misses <= head_misses + int'(head_missed) + $countones(core_missed);
      $display("cqe_top: head to first beat over %0d cycles %0d times so far",
               HEAD_BOUND, head_misses + int'(head_missed) + $countones(core_missed));
    end
  end

  a_head_waits: assert property (@(posedge clk) disable iff (!engine_reset_n)
      head_timed && !head_voided |-> head_elapsed <= WAIT_BITS'(HEAD_BOUND))
    else $error("cqe_top: tag %03h at the ready-queue head for %0d cycles without a pop",
                $sampled(head_tag), $sampled(head_elapsed));

  for (genvar c = 0; c < CORES; c++) begin : g_head_to_beat
    a_head_to_beat: assert property (@(posedge clk) disable iff (!engine_reset_n)
        core_pending[c] && !core_voided[c] |-> core_elapsed[c] <= WAIT_BITS'(HEAD_BOUND))
      else $error("cqe_top: tag %03h has no first beat at core %0d %0d cycles after the head",
                  $sampled(core_tag[c]), c, $sampled(core_elapsed[c]));

    a_beat_tag: assert property (@(posedge clk) disable iff (!engine_reset_n)
        header_fresh[c] |-> core_disp_data[c*BEAT_BITS + TAG_LSB +: TAG_BITS] == core_tag[c])
      else $error("cqe_top: header beat at core %0d is not of the tag popped for it", c);

    a_beat_popped: assert property (@(posedge clk) disable iff (!engine_reset_n)
        header_fresh[c] |-> core_pending[c])
      else $error("cqe_top: header beat at core %0d without a pop for the core", c);

    a_popped_room: assert property (@(posedge clk) disable iff (!engine_reset_n)
        bound[c] && !header_fresh[c] |-> popped_count[c] < POPPED_DEPTH)
      else $error("cqe_top: more than %0d tags popped for core %0d before their headers", POPPED_DEPTH, c);
  end

  // MERGE BOUND
  // Simulation only. Counting both ports, port 0 first in a cycle, the k-th
  // response accepted for a slice must be taken by the slice's merge, which
  // reads its record's count in that cycle, no later than
  // m(k) = max(a(k) + MERGE_START, m(k-1) + MERGE_INTERVAL), a(k) being the
  // cycle of its acceptance at the pins.
  localparam int MERGE_START    = 5;
  localparam int MERGE_INTERVAL = 4;
  localparam int DUE_DEPTH      = 32;
  localparam int SLICE_LSB      = TAG_BITS - 2;

  int                                  merge_cycle;
  int                                  due_cycle [SLICES][DUE_DEPTH];
  int                                  due_count [SLICES];
  int                                  due_last  [SLICES];
  logic [SLICES-1:0]                   merge_take;

  assign merge_take = {u_slice3.resp_take, u_slice2.resp_take, u_slice1.resp_take, u_slice0.resp_take};

  always_ff @(posedge clk) begin
    if (!engine_reset_n) begin
      merge_cycle <= 0;
      for (int s = 0; s < SLICES; s++) begin
        due_count[s] <= 0;
        due_last[s] <= -MERGE_INTERVAL;
      end
    end else begin
      merge_cycle <= merge_cycle + 1;
      for (int s = 0; s < SLICES; s++) begin
        automatic int count = due_count[s];
        automatic int last = due_last[s];

        if (merge_take[s] && count != 0) begin
          for (int i = 0; i < DUE_DEPTH - 1; i++) begin
            due_cycle[s][i] <= due_cycle[s][i + 1];
          end
          count = count - 1;
        end
        for (int p = 0; p < RESP_PORTS; p++) begin
          if (resp_valid[p] && resp_ready[p] && int'(resp_tag[p*TAG_BITS + SLICE_LSB +: 2]) == s && count < DUE_DEPTH) begin
            last = (merge_cycle + MERGE_START > last + MERGE_INTERVAL) ? merge_cycle + MERGE_START
                                                                        : last + MERGE_INTERVAL;
            due_cycle[s][count] <= last;
            count = count + 1;
          end
        end
        due_count[s] <= count;
        due_last[s] <= last;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_merge_bound
    a_merge_bound: assert property (@(posedge clk) disable iff (!engine_reset_n)
        due_count[s] != 0 |-> merge_cycle <= due_cycle[s][0])
      else $error("cqe_top: slice %0d has not merged its response due in cycle %0d (cycle %0d)",
                  s, $sampled(due_cycle[s][0]), $sampled(merge_cycle));

    a_merge_accepted: assert property (@(posedge clk) disable iff (!engine_reset_n)
        merge_take[s] |-> due_count[s] != 0)
      else $error("cqe_top: slice %0d merged a response that the pins did not accept", s);

    a_due_room: assert property (@(posedge clk) disable iff (!engine_reset_n)
        due_count[s] < DUE_DEPTH)
      else $error("cqe_top: more than %0d responses for slice %0d between the pins and the merge", DUE_DEPTH, s);
  end

  // The top takes nothing from a slice at an edge at which its registers are
  // reset, since the slices enter reset an edge later (interface, Resets).
  a_slice_transfer_in_reset: assert property (@(posedge clk)
      !engine_reset_n |-> !(|(slice_ready_valid & slice_ready_ready)) && !(|(slice_disp_valid & slice_disp_ready)))
    else $error("cqe_top: a slice's ready record or dispatch beat taken while the top is in reset");
`endif

endmodule
