// Self-checking top-level testbench of the continuation queue engine.
`timescale 1ns/1ps
module cqe_tb;

  import cqe_pkg::*;
  import cqe_ref_model::*;

  // LIMITS OF THE SPECIFICATION
  localparam int DISPATCH_BOUND = 12;    // queue head to first beat
  localparam int READY_DELAY    = 8;     // last merge to queue entry
  localparam int MERGE_START    = 5;     // acceptance to latest merge
  localparam int MERGE_INTERVAL = 4;     // latest spacing of merges in one slice
  localparam int RESET_EDGES    = 5;     // outputs low after this many edges
  localparam int READY_RISE     = 8;     // ready back within this many cycles
  localparam int SYNC_EDGES     = 2;     // synchroniser stages
  localparam int ENTRY_RESET_EDGE = 4;   // engine registers in reset from this edge after the fall
  localparam int THROUGHPUT_GOAL = 1900;  // responses per 1000 cycles, locked goal
  localparam int CREDIT_LIMIT   = 255;

  // BENCH ALLOWANCES
  // The specification bounds neither flag latency; these cover the pin,
  // queue and merge stages with margin.
  localparam int DROP_LATENCY   = 32;
  localparam int CLEAR_LATENCY  = 4;
  localparam int CREDIT_SETTLE  = 3;
  localparam int ENABLE_SETTLE  = 24;
  localparam int PARK_TIMEOUT   = 4000;
  localparam int DRAIN_TIMEOUT  = 20000;
  localparam int HELD_BEAT_PARK = 30;    // header to tag beside a held dispatch beat, twice an idle park
  localparam int HELD_CORE_WINDOW = 800; // 56 first beats at most DISPATCH_BOUND apart, with margin
  localparam int HELD_CORE_RELEASE = 20; // a five-beat record once the core takes beats, with margin
  localparam int PAIRED_WINDOW  = 1000;
  localparam int RUN_LIMIT      = 30000;
  localparam int FAILURE_LIMIT  = 40;
  localparam int SAFE_FREE_DEPTH = 24;   // stray targets stay this deep in the allocation order
  // Round-robin passes an eligible core over at most CORES-1 times; twice
  // that covers the dispatches already decided when it became eligible.
  localparam int PASS_OVER_LIMIT = 2 * CORES;

  typedef enum int {
    PROFILE_FULL,
    PROFILE_RANDOM,
    PROFILE_LOW,
    PROFILE_ONE,
    PROFILE_EMPTY
  } profile_t;

  typedef enum int {
    FABRIC_OFF,
    FABRIC_PAIRED,
    FABRIC_BUSY_SLICE,
    FABRIC_ROTATION,
    FABRIC_RANDOM_SLICE,
    FABRIC_MIXED,
    FABRIC_LOW
  } fabric_mode_t;

  typedef struct {
    int          tag;
    int          number;
    logic [31:0] data;
  } response_t;

  // CLOCKS
  real  period_ns;
  real  pb_period_ns;
  logic clk;
  logic pb_clk;
  logic rst_n;
  logic pb_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    pb_period_ns = 0.833333;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    pb_clk = 1'b0;
    #0.21;
    forever begin
      #(pb_period_ns / 2.0);
      pb_clk = ~pb_clk;
    end
  end

  // DESIGN UNDER TEST
  logic [CORES-1:0]             core_park_valid;
  logic [CORES-1:0]             core_park_ready;
  logic [CORES*BEAT_BITS-1:0]   core_park_data;
  logic [CORES-1:0]             core_park_tag_valid;
  logic [CORES*TAG_BITS-1:0]    core_park_tag;
  logic [CORES-1:0]             core_park_refused;
  logic [CORES-1:0]             core_disp_valid;
  logic [CORES-1:0]             core_disp_ready;
  logic [CORES*BEAT_BITS-1:0]   core_disp_data;
  logic [CORES-1:0]             core_disp_last;
  logic [CORES-1:0]             core_credit;
  logic [RESP_PORTS-1:0]        resp_valid;
  logic [RESP_PORTS-1:0]        resp_ready;
  logic [RESP_PORTS*TAG_BITS-1:0] resp_tag;
  logic [RESP_PORTS*4-1:0]      resp_reg;
  logic [RESP_PORTS*32-1:0]     resp_data;
  logic                         resp_err;
  logic [PB_BITS-1:0]           pb_in;
  logic [PB_BITS-1:0]           pb_out;
  logic                         scan_en;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

  cqe_top dut (
    .clk                 (clk),
    .pb_clk              (pb_clk),
    .rst_n               (rst_n),
    .pb_rst_n            (pb_rst_n),
    .core_park_valid     (core_park_valid),
    .core_park_ready     (core_park_ready),
    .core_park_data      (core_park_data),
    .core_park_tag_valid (core_park_tag_valid),
    .core_park_tag       (core_park_tag),
    .core_park_refused   (core_park_refused),
    .core_disp_valid     (core_disp_valid),
    .core_disp_ready     (core_disp_ready),
    .core_disp_data      (core_disp_data),
    .core_disp_last      (core_disp_last),
    .core_credit         (core_credit),
    .resp_valid          (resp_valid),
    .resp_ready          (resp_ready),
    .resp_tag            (resp_tag),
    .resp_reg            (resp_reg),
    .resp_data           (resp_data),
    .resp_err            (resp_err),
    .pb_in               (pb_in),
    .pb_out              (pb_out),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // PASS-THROUGH
  int unsigned seed;
  int          pb_failures;
  int          pb_checked;

  cqe_pb_agent u_pb_agent (
    .pb_clk   (pb_clk),
    .pb_rst_n (pb_rst_n),
    .seed     (seed),
    .pb_in    (pb_in),
    .pb_out   (pb_out),
    .failures (pb_failures),
    .checked  (pb_checked)
  );

  // DRIVEN BY THE CORE AND FABRIC MODELS
  // The models reset with rst_n, so their outputs drop with the pin. In the
  // reset runs every park and response port is offered a transfer instead
  // while rst_n is low, to see which edges of reset entry still take one.
  logic [CORES-1:0]               park_valid_drive;
  logic [CORES*BEAT_BITS-1:0]     park_data_drive;
  logic [CORES-1:0]               disp_ready_drive;
  logic [CORES-1:0]               credit_drive;
  logic [RESP_PORTS-1:0]          resp_valid_drive;

  bit                             entry_offer;

  assign core_park_valid = rst_n ? park_valid_drive : {CORES{entry_offer}};
  assign core_park_data = park_data_drive;
  assign core_disp_ready = disp_ready_drive & {CORES{rst_n}};
  assign core_credit = credit_drive & {CORES{rst_n}};
  assign resp_valid = rst_n ? resp_valid_drive : {RESP_PORTS{entry_offer}};

  // BENCH STATE
  string        test_name;
  cqe_random    rng;
  cqe_model     model;
  longint       sample;
  int           failures;

  // knobs set by the test sequence
  bit           auto_park;
  profile_t     park_profile;
  int           pool_target;
  int           use_limit;
  int           gap_percent;
  int           eager_percent;
  int           credit_target [CORES];
  int           credit_percent;
  int           disp_ready_percent;
  fabric_mode_t fabric_mode;
  int           offer_percent;
  int           error_percent;
  int           stall_beat [CORES];
  bit           disp_stall [CORES];
  bit           credit_unlimited [CORES];
  bit           disp_hold [CORES];
  int           disp_stall_percent [CORES];
  int           busy_slice;

  // core models
  cqe_task      core_queue [CORES][$];
  cqe_task      sending [CORES];
  int           send_index [CORES];
  bit           park_open [CORES];
  bit           park_all_sent [CORES];
  cqe_task      park_task [CORES];
  longint       park_header_cycle [CORES];
  bit           park_refusal_ok [CORES];
  logic [3:0]   park_slices_ok [CORES];
  bit           park_timeout_reported [CORES];
  int           credits_given [CORES];
  int           dispatch_count [CORES];
  logic [CREDIT_SETTLE-1:0] credit_recent [CORES];
  bit           saw_park_ready [CORES];

  // dispatch receivers
  bit           disp_active [CORES];
  beat_queue_t  disp_expected [CORES];
  int           disp_index [CORES];
  int           disp_tag [CORES];
  int           disp_generation [CORES];
  bit           disp_broken [CORES];
  longint       disp_end_cycle [CORES];
  logic [CORES-1:0]           previous_disp_valid;
  logic [CORES-1:0]           previous_disp_ready;
  logic [CORES-1:0]           previous_disp_last;
  logic [CORES*BEAT_BITS-1:0] previous_disp_data;

  // fabric model
  response_t    resp_queue [RESP_PORTS][$];
  response_t    resp_current [RESP_PORTS];
  int           rotation [RESP_PORTS];
  int           pair_slice;
  int           recent_ready [$];
  int           returned_log [$];
  int           same_cycle_pairs;
  int           same_slice_pairs;
  longint       accepted_at [RESP_PORTS];
  longint       accepted_bound [RESP_PORTS];

  // directed phases
  int           watch_tag;
  beat_queue_t  watch_beats;
  longint       watch_first_beat;
  int           header_only_dispatches;
  int           stall_left [CORES];

  // configuration as the engine must see it
  logic [7:0]   dispatch_mask_history [4];
  logic [3:0]   slice_mask_history [4];
  longint       enable_seen [CORES];

  // error flag
  longint       last_drop;
  longint       last_clear;
  bit           previous_err;

  // resets
  bit           engine_was_low;
  longint       fall_sample;
  longint       rise_sample;
  logic [CORES-1:0]      park_ready_seen;
  logic [RESP_PORTS-1:0] resp_ready_seen;
  int           entry_legal;
  int           entry_late;

  // dispatch latency
  longint       precondition_broken;
  longint       previous_first_beat;
  int           latency_checked;
  int           latency_worst;

  // round-robin fairness
  bit           surely_eligible [CORES];
  int           passed_over [CORES];
  int           passed_over_worst;

  // statistics and throughput window
  longint       window_start;
  longint       window_end;
  int           window_accepted;
  int           window_idle_offers;
  int           responses_accepted;
  int           parks_returned;
  int           parks_refused;
  int           dispatches_done;
  int           drops_expected;
  int           configs_taken;
  bit           verbose;

  // FAILURE REPORT
  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", sample, message);
    end
  endfunction

  // CONFIGURATION HISTORY
  // Entry 1 holds the masks after the configuration packets taken up to the
  // previous edge. A decision is allowed the masks of entries 1 to 3, so the
  // stated switch-over (second cycle after the beat) is inside the window.
  function automatic logic [3:0] slices_possible();
    return slice_mask_history[1] | slice_mask_history[2] | slice_mask_history[3];
  endfunction

  function automatic logic [7:0] dispatch_possible();
    return dispatch_mask_history[1] | dispatch_mask_history[2] | dispatch_mask_history[3];
  endfunction

  function automatic logic [7:0] dispatch_sure();
    return dispatch_mask_history[1] & dispatch_mask_history[2] & dispatch_mask_history[3];
  endfunction

  function automatic int parks_undecided();
    int total;
    total = 0;
    for (int i = 0; i < CORES; i++) begin
      total += park_open[i];
    end
    return total;
  endfunction

  // A refusal is legal only while every enabled slice may be full
  function automatic bit refusal_possible();
    logic [3:0] masks [3];
    int         upper;
    bit         possible;
    masks[0] = slice_mask_history[1];
    masks[1] = slice_mask_history[2];
    masks[2] = slice_mask_history[3];
    possible = 1'b0;
    for (int m = 0; m < 3; m++) begin
      bit all_full;
      all_full = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        upper = model.in_use[s] + parks_undecided();
        if (masks[m][s] && upper < RECORDS) begin
          all_full = 1'b0;
        end
      end
      possible |= all_full;
    end
    return possible;
  endfunction

  // RESET OF THE BENCH MODELS
  // Cores and fabric share rst_n with the engine: packets in flight, credits
  // and every record are lost, and all restart at a packet boundary.
  function automatic void reset_models();
    model.reset();
    for (int i = 0; i < CORES; i++) begin
      core_queue[i].delete();
      sending[i] = null;
      send_index[i] = 0;
      park_open[i] = 0;
      park_all_sent[i] = 0;
      park_task[i] = null;
      park_refusal_ok[i] = 0;
      park_slices_ok[i] = '0;
      park_timeout_reported[i] = 0;
      credits_given[i] = 0;
      dispatch_count[i] = 0;
      credit_recent[i] = '0;
      saw_park_ready[i] = 0;
      disp_active[i] = 0;
      disp_broken[i] = 0;
      disp_end_cycle[i] = sample;
      enable_seen[i] = sample;
      surely_eligible[i] = 0;
      passed_over[i] = 0;
    end
    for (int p = 0; p < RESP_PORTS; p++) begin
      resp_queue[p].delete();
      resp_current[p].tag = -1;
    end
    recent_ready.delete();
    for (int h = 0; h < 4; h++) begin
      dispatch_mask_history[h] = 8'hFF;
      slice_mask_history[h] = 4'hF;
    end
    last_drop = -1000;
    previous_err = 1'b0;
    previous_disp_valid = '0;
    previous_first_beat = -1000;
    precondition_broken = sample;
  endfunction

  // TASK GENERATION
  function automatic cqe_task new_task(profile_t profile);
    logic [15:0] mask;
    int          count;
    int          choice;
    cqe_task     task_value;
    case (profile)
      PROFILE_FULL: begin
        mask = 16'hFFFF;
        count = 16;
      end
      PROFILE_LOW: begin
        mask = rng.next() | 16'h000F;
        count = 1 + rng.below(16);
      end
      PROFILE_ONE: begin
        mask = rng.next();
        if (mask == 0) begin
          mask = 16'h8000;
        end
        count = 1;
      end
      PROFILE_EMPTY: begin
        mask = 16'h0000;
        count = 0;
      end
      default: begin
        choice = rng.below(10);
        if (choice == 0) begin
          mask = 16'h0000;
        end else if (choice < 3) begin
          mask = 16'hFFFF;
        end else if (choice < 5) begin
          mask = 16'h0001 << rng.below(16);
        end else begin
          mask = rng.next();
        end
        choice = rng.below(10);
        if (mask == 0 || choice == 0) begin
          count = 0;
        end else if (choice < 3) begin
          count = 17 + rng.below(15);
        end else begin
          count = 1 + rng.below(8);
        end
      end
    endcase
    task_value = new(rng.next(), mask, count, rng);
    return task_value;
  endfunction

  function automatic cqe_task new_config(logic [7:0] dispatch_value, logic [3:0] slice_value, bit clear_value);
    cqe_task task_value;
    task_value = new(0, 0, 0, rng);
    task_value.make_config(dispatch_value, slice_value, clear_value, rng);
    return task_value;
  endfunction

  function automatic int queued_parks();
    int total;
    total = 0;
    for (int i = 0; i < CORES; i++) begin
      total += core_queue[i].size() + (sending[i] != null) + park_open[i];
    end
    return total;
  endfunction

  // RESPONSE GENERATION
  function automatic response_t valid_response(int slice, bit low_registers);
    response_t response;
    response.tag = model.take_open(slice, rng);
    if (response.tag >= 0) begin
      response.number = model.random_live_register(response.tag, low_registers ? 3 : CONTEXT_REGS - 1, rng);
      if (response.number < 0) begin
        response.number = model.random_live_register(response.tag, CONTEXT_REGS - 1, rng);
      end
      response.data = rng.next();
    end
    return response;
  endfunction

  function automatic int random_open_slice();
    int slices[$];
    for (int s = 0; s < SLICES; s++) begin
      if (model.open_tags[s].size() > 0) begin
        slices.push_back(s);
      end
    end
    if (slices.size() == 0) begin
      return -1;
    end
    return slices[rng.below(slices.size())];
  endfunction

  // A response that the engine must drop, whatever the timing of its merge
  function automatic response_t error_response();
    response_t response;
    int        kind;
    int        slice;
    int        record;
    int        position;
    response.tag = -1;
    response.data = rng.next();
    response.number = rng.below(CONTEXT_REGS);
    kind = rng.below(3);
    if (kind == 1) begin
      while (recent_ready.size() > 0) begin
        int tag;
        tag = recent_ready.pop_front();
        if (model.state[tag] == RECORD_READY || model.state[tag] == RECORD_DISPATCHING) begin
          response.tag = tag;
          break;
        end
      end
    end else if (kind == 2) begin
      slice = random_open_slice();
      if (slice >= 0) begin
        int tag;
        tag = model.open_tags[slice][rng.below(model.open_tags[slice].size())];
        if (model.mask[tag] != 16'hFFFF) begin
          do begin
            response.number = rng.below(CONTEXT_REGS);
          end while (model.mask[tag][response.number]);
          response.tag = tag;
        end
      end
    end
    if (response.tag < 0) begin
      slice = rng.below(SLICES);
      if (model.free_order[slice].size() > SAFE_FREE_DEPTH + 1) begin
        position = SAFE_FREE_DEPTH + rng.below(model.free_order[slice].size() - SAFE_FREE_DEPTH);
        record = model.free_order[slice][position];
        response.tag = slice * RECORDS + record;
      end
    end
    return response;
  endfunction

  // ENGINE RESET OUTPUTS
  // From the fourth edge after the fall until the synchronised reset has let
  // go, every ready and valid output and the error flag must be low.
  function automatic void check_reset_outputs();
    if (core_park_ready !== '0) fail($sformatf("core_park_ready %b during engine reset", core_park_ready));
    if (resp_ready !== '0) fail($sformatf("resp_ready %b during engine reset", resp_ready));
    if (core_disp_valid !== '0) fail($sformatf("core_disp_valid %b during engine reset", core_disp_valid));
    if (core_park_tag_valid !== '0) fail($sformatf("core_park_tag_valid %b during engine reset", core_park_tag_valid));
    if (core_park_refused !== '0) fail($sformatf("core_park_refused %b during engine reset", core_park_refused));
    if (resp_err !== 1'b0) fail("resp_err high during engine reset");
  endfunction

  // RESET ENTRY
  // Edge 1 is the first rising edge after rst_n falls. A transfer is legal
  // up to edge 3 and lost with the engine's state; from edge 4 on the logic
  // behind the port is in reset, and no port may take one.
  function automatic void check_reset_entry();
    longint edge_number;
    edge_number = sample - fall_sample + 1;
    for (int i = 0; i < CORES; i++) begin
      if (core_park_valid[i] !== 1'b1) begin
        fail($sformatf("bench: core %0d offered no park beat at reset entry edge %0d", i, edge_number));
      end else if (edge_number < ENTRY_RESET_EDGE) begin
        entry_legal += core_park_ready[i] === 1'b1;
      end else if (core_park_ready[i] !== 1'b0) begin
        fail($sformatf("core %0d: park beat taken at reset entry edge %0d, where the port's logic is in reset from edge %0d",
                       i, edge_number, ENTRY_RESET_EDGE));
        entry_late++;
      end
    end
    for (int p = 0; p < RESP_PORTS; p++) begin
      if (resp_valid[p] !== 1'b1) begin
        fail($sformatf("bench: response port %0d offered nothing at reset entry edge %0d", p, edge_number));
      end else if (edge_number < ENTRY_RESET_EDGE) begin
        entry_legal += resp_ready[p] === 1'b1;
      end else if (resp_ready[p] !== 1'b0) begin
        fail($sformatf("response port %0d: response taken at reset entry edge %0d, where the port's logic is in reset from edge %0d",
                       p, edge_number, ENTRY_RESET_EDGE));
        entry_late++;
      end
    end
  endfunction

  // OBSERVE RESPONSES
  // Each accepted response gets the latest cycle in which the specification
  // lets its slice merge it, and a record is ready from its last one.
  longint merge_bound [SLICES];

  function automatic void observe_responses();
    if (resp_valid === 2'b11 && resp_ready === 2'b11 && resp_tag[0 +: TAG_BITS] == resp_tag[TAG_BITS +: TAG_BITS] &&
        resp_reg[3:0] == resp_reg[7:4]) begin
      same_cycle_pairs++;
    end
    if (resp_valid === 2'b11 && resp_ready === 2'b11 && resp_tag[TAG_BITS-1 -: 2] == resp_tag[2*TAG_BITS-1 -: 2]) begin
      same_slice_pairs++;
    end
    for (int p = 0; p < RESP_PORTS; p++) begin
      if (resp_valid[p] === 1'b1 && resp_ready[p] === 1'b1) begin
        int   tag;
        int   number;
        logic [31:0] data;
        longint accepted_merge;
        tag = resp_tag[TAG_BITS*p +: TAG_BITS];
        number = resp_reg[4*p +: 4];
        data = resp_data[32*p +: 32];
        responses_accepted++;
        if (sample >= window_start && sample < window_end) begin
          window_accepted++;
        end
        begin
          int     slice;
          longint merge;
          slice = tag >> RECORD_BITS;
          merge = sample + MERGE_START;
          if (merge_bound[slice] + MERGE_INTERVAL > merge) begin
            merge = merge_bound[slice] + MERGE_INTERVAL;
          end
          merge_bound[slice] = merge;
          accepted_merge = merge;
        end
        accepted_at[p] = sample;
        accepted_bound[p] = accepted_merge;
        if (!model.response(tag, number, data, accepted_merge)) begin
          last_drop = sample;
          drops_expected++;
        end else if (model.state[tag] == RECORD_READY) begin
          recent_ready.push_back(tag);
        end
        resp_current[p].tag = -1;
      end else if (resp_valid[p] !== 1'b1 && sample >= window_start && sample < window_end) begin
        window_idle_offers++;
      end
    end
  endfunction

  // OBSERVE PARK BEATS
  function automatic void observe_park_beats();
    for (int i = 0; i < CORES; i++) begin
      if (core_park_valid[i] === 1'b1 && core_park_ready[i] === 1'b1) begin
        cqe_task task_value;
        task_value = sending[i];
        if (send_index[i] == 0) begin
          if (park_open[i]) begin
            fail($sformatf("core %0d: packet taken before the return of its previous park", i));
          end
          if (verbose) begin
            $display("trace %0d: core %0d %s header taken %h", sample, i, task_value.is_config ? "CONFIG" : "PARK", task_value.header);
          end
          if (task_value.is_config) begin
            dispatch_mask_history[0] = task_value.dispatch_mask;
            slice_mask_history[0] = task_value.slice_mask;
            if (task_value.clear_error) begin
              last_clear = sample;
            end
            configs_taken++;
          end else begin
            park_open[i] = 1;
            park_all_sent[i] = 0;
            park_task[i] = task_value;
            park_header_cycle[i] = sample;
            park_refusal_ok[i] = 0;
            park_slices_ok[i] = '0;
            park_timeout_reported[i] = 0;
          end
        end
        send_index[i]++;
        if (send_index[i] == task_value.beats.size()) begin
          if (!task_value.is_config) begin
            park_all_sent[i] = 1;
          end
          sending[i] = null;
          send_index[i] = 0;
        end
      end
    end
  endfunction

  // PARK DECISION WINDOWS
  // The allocation is decided somewhere between the header and the tag
  // return, so a slice counts as enabled, and a refusal as legal, when it
  // was so in any cycle of that window.
  function automatic void update_park_windows();
    bit         refusable;
    logic [3:0] slices;
    refusable = refusal_possible();
    slices = slices_possible();
    for (int i = 0; i < CORES; i++) begin
      if (park_open[i]) begin
        park_refusal_ok[i] |= refusable;
        park_slices_ok[i] |= slices;
      end
      if (park_open[i] && !park_timeout_reported[i] && sample - park_header_cycle[i] > PARK_TIMEOUT) begin
        fail($sformatf("core %0d: park taken at cycle %0d has neither tag nor refusal", i, park_header_cycle[i]));
        park_timeout_reported[i] = 1;
      end
    end
  endfunction

  // OBSERVE TAG RETURNS AND REFUSALS
  function automatic void observe_park_pulses();
    for (int i = 0; i < CORES; i++) begin
      bit returned;
      bit refused;
      returned = core_park_tag_valid[i] === 1'b1;
      refused = core_park_refused[i] === 1'b1;
      if (core_park_tag_valid[i] === 1'bx || core_park_refused[i] === 1'bx) begin
        fail($sformatf("core %0d: unknown tag valid or refusal", i));
      end
      if (returned && refused) begin
        fail($sformatf("core %0d: tag return and refusal in one cycle", i));
      end else if (returned || refused) begin
        if (!park_open[i] || !park_all_sent[i]) begin
          fail($sformatf("core %0d: %s with no completed park outstanding", i, returned ? "tag return" : "refusal"));
        end else if (returned) begin
          int    tag;
          string message;
          tag = core_park_tag[TAG_BITS*i +: TAG_BITS];
          if (verbose) begin
            $display("trace %0d: core %0d tag %03h returned", sample, i, tag);
          end
          if (!park_slices_ok[i][tag / RECORDS]) begin
            fail($sformatf("core %0d: tag %03h from slice %0d, which was disabled (enabled %b)", i, tag, tag / RECORDS, park_slices_ok[i]));
          end
          message = model.park_returned(tag, park_task[i], sample);
          if (message != "") begin
            fail($sformatf("core %0d: %s", i, message));
          end else if (park_task[i].count == 0) begin
            recent_ready.push_back(tag);
          end
          park_open[i] = 0;
          parks_returned++;
          returned_log.push_back(tag);
        end else begin
          if (!park_refusal_ok[i]) begin
            fail($sformatf("core %0d: park taken at cycle %0d refused while an enabled slice had a free record (in use %0d %0d %0d %0d)",
                           i, park_header_cycle[i], model.in_use[0], model.in_use[1], model.in_use[2], model.in_use[3]));
          end
          park_open[i] = 0;
          parks_refused++;
        end
      end
    end
  endfunction

  // OBSERVE DISPATCH BEATS
  function automatic void observe_dispatch();
    for (int i = 0; i < CORES; i++) begin
      logic [BEAT_BITS-1:0] data;
      bit                   last;
      data = core_disp_data[BEAT_BITS*i +: BEAT_BITS];
      last = core_disp_last[i];
      if (core_disp_valid[i] === 1'bx) begin
        fail($sformatf("core %0d: core_disp_valid unknown", i));
      end

      // valid held and data stable until taken
      if (previous_disp_valid[i] && !previous_disp_ready[i]) begin
        if (core_disp_valid[i] !== 1'b1) begin
          fail($sformatf("core %0d: dispatch beat withdrawn before it was taken", i));
        end else if (data !== previous_disp_data[BEAT_BITS*i +: BEAT_BITS] || last !== previous_disp_last[i]) begin
          fail($sformatf("core %0d: dispatch beat changed while core_disp_ready was low", i));
        end
      end

      if (core_disp_valid[i] === 1'b1 && core_disp_ready[i] === 1'b1) begin
        if (!disp_active[i]) begin
          start_dispatch(i, data, last);
        end else begin
          if (!disp_broken[i] && data !== disp_expected[i][disp_index[i]]) begin
            fail($sformatf("core %0d: tag %03h beat %0d is %h, expected %h", i, disp_tag[i], disp_index[i], data, disp_expected[i][disp_index[i]]));
            disp_broken[i] = 1;
          end
          disp_index[i]++;
          check_last(i, last);
        end
        if (disp_index[i] == 1 && last === 1'b1) begin
          header_only_dispatches++;
        end
        if (disp_tag[i] == watch_tag) begin
          if (watch_beats.size() == 0) begin
            watch_first_beat = sample;
          end
          watch_beats.push_back(data);
        end
      end
    end
    previous_disp_valid = core_disp_valid;
    previous_disp_ready = core_disp_ready;
    previous_disp_data = core_disp_data;
    previous_disp_last = core_disp_last;
  endfunction

  function automatic void check_last(int core, bit last);
    bit expected_last;
    expected_last = disp_index[core] >= disp_expected[core].size();
    if (last !== expected_last) begin
      fail($sformatf("core %0d: tag %03h beat %0d has last %b, expected %b", core, disp_tag[core], disp_index[core] - 1, last, expected_last));
    end
    if (expected_last || last) begin
      model.dispatch_finished(disp_tag[core], disp_generation[core]);
      disp_active[core] = 0;
      disp_end_cycle[core] = sample;
      dispatches_done++;
    end
  endfunction

  function automatic void start_dispatch(int core, logic [BEAT_BITS-1:0] header, bit last);
    int     tag;
    longint start;
    tag = header[TAG_LSB +: TAG_BITS];
    if (verbose) begin
      $display("trace %0d: core %0d first beat of tag %03h, ready at %0d", sample, core, tag, model.ready_cycle[tag]);
    end
    disp_tag[core] = tag;
    disp_broken[core] = 0;
    disp_active[core] = 1;
    disp_index[core] = 1;
    dispatch_count[core]++;

    if (credits_given[core] < dispatch_count[core]) begin
      fail($sformatf("core %0d: dispatch of tag %03h without a credit (%0d credits, %0d dispatches)", core, tag, credits_given[core], dispatch_count[core]));
    end
    if (sample - enable_seen[core] > ENABLE_SETTLE) begin
      fail($sformatf("core %0d: dispatch of tag %03h while its dispatch enable bit is clear", core, tag));
    end

    if (model.state[tag] != RECORD_READY) begin
      fail($sformatf("core %0d: dispatch of tag %03h, whose record is %s", core, tag, model.state[tag].name()));
      disp_expected[core].delete();
      disp_expected[core].push_back(header);
      for (int k = 0; k < ($countones(header[MASK_LSB +: 16]) + 3) / 4; k++) begin
        disp_expected[core].push_back('0);
      end
      disp_broken[core] = 1;
      disp_generation[core] = -1;
    end else begin
      disp_expected[core] = model.expected_packet(tag);
      if (header !== disp_expected[core][0]) begin
        fail($sformatf("core %0d: header of tag %03h is %h, expected %h", core, tag, header, disp_expected[core][0]));
        disp_broken[core] = 1;
      end

      // latency, measured where an eligible core existed and every core was ready throughout
      start = model.ready_cycle[tag] + READY_DELAY;
      if (previous_first_beat > start) begin
        start = previous_first_beat;
      end
      if (precondition_broken < start) begin
        latency_checked++;
        if (sample - start > latency_worst) begin
          latency_worst = sample - start;
        end
        if (sample - start > DISPATCH_BOUND) begin
          fail($sformatf("core %0d: first beat of tag %03h at %0d, bound %0d (ready at %0d, previous first beat at %0d)",
                         core, tag, sample, start + DISPATCH_BOUND, model.ready_cycle[tag], previous_first_beat));
        end
      end
      model.dispatch_started(tag);
      disp_generation[core] = model.generation[tag];
    end
    previous_first_beat = sample;
    check_fairness(core, tag);
    check_last(core, last);
  endfunction

  // ROUND-ROBIN FAIRNESS
  // A core that stays surely eligible must not be passed over by more than
  // PASS_OVER_LIMIT first beats to other cores.
  function automatic void check_fairness(int core, int tag);
    passed_over[core] = 0;
    for (int i = 0; i < CORES; i++) begin
      if (i != core && surely_eligible[i]) begin
        passed_over[i]++;
        if (passed_over[i] > passed_over_worst) begin
          passed_over_worst = passed_over[i];
        end
        if (passed_over[i] == PASS_OVER_LIMIT + 1) begin
          fail($sformatf("core %0d eligible throughout %0d dispatches to other cores (the last tag %03h to core %0d)",
                         i, passed_over[i], tag, core));
        end
      end
    end
  endfunction

  // DISPATCH LATENCY PRECONDITION
  // A core counts as eligible only when the engine must see it so: enable
  // bit stable, a settled credit not yet used, and its last packet done two
  // cycles ago.
  function automatic void update_precondition();
    bit         eligible;
    logic [7:0] enabled;
    enabled = dispatch_sure();
    eligible = 1'b0;
    for (int i = 0; i < CORES; i++) begin
      int settled;
      settled = credits_given[i] - $countones(credit_recent[i]);
      if (enabled[i] && settled > dispatch_count[i] && !disp_active[i] && sample >= disp_end_cycle[i] + 2) begin
        eligible = 1'b1;
        surely_eligible[i] = 1'b1;
      end else begin
        surely_eligible[i] = 1'b0;
        passed_over[i] = 0;
      end
    end
    if (!eligible || core_disp_ready !== '1) begin
      precondition_broken = sample;
    end
    enabled = dispatch_possible();
    for (int i = 0; i < CORES; i++) begin
      if (enabled[i]) begin
        enable_seen[i] = sample;
      end
    end
  endfunction

  // ERROR FLAG
  // The flag may rise only within DROP_LATENCY of a dropped response, may
  // fall only within CLEAR_LATENCY of a clear, must be set once a drop well
  // after the last clear has had time to land, and must be clear once a
  // clear with no drop near it has had time to act.
  function automatic void check_error_flag();
    if (resp_err === 1'bx) begin
      fail("resp_err unknown");
    end
    if (resp_err === 1'b1 && !previous_err && sample - last_drop > DROP_LATENCY) begin
      fail($sformatf("resp_err rose with no dropped response (last drop at %0d)", last_drop));
    end
    if (resp_err === 1'b0 && previous_err && sample - last_clear > CLEAR_LATENCY) begin
      fail($sformatf("resp_err fell with no clear (last clear at %0d)", last_clear));
    end
    if (resp_err !== 1'b1 && last_drop > last_clear + CLEAR_LATENCY && sample >= last_drop + DROP_LATENCY) begin
      fail($sformatf("resp_err low although the response accepted at %0d had to be dropped", last_drop));
      last_drop = -1000;
    end
    if (resp_err !== 1'b0 && last_drop < last_clear - DROP_LATENCY && sample >= last_clear + CLEAR_LATENCY) begin
      fail($sformatf("resp_err still high after the clear at %0d", last_clear));
      last_clear = -1000;
    end
    previous_err = resp_err === 1'b1;
  endfunction

  // DRIVE THE CORES
  logic [CORES-1:0]               valid_next;
  logic [CORES*BEAT_BITS-1:0]     data_next;
  logic [CORES-1:0]               credit_next;
  logic [CORES-1:0]               ready_next;
  logic [RESP_PORTS-1:0]          resp_valid_next;
  logic [RESP_PORTS*TAG_BITS-1:0] resp_tag_next;
  logic [RESP_PORTS*4-1:0]        resp_number_next;
  logic [RESP_PORTS*32-1:0]       resp_data_next;

  function automatic void drive_cores();
    valid_next = '0;
    data_next = park_data_drive;
    credit_next = '0;
    ready_next = '0;
    for (int i = 0; i < CORES; i++) begin
      bit present;
      if (core_park_ready[i] === 1'b1) begin
        saw_park_ready[i] = 1;
      end

      // credits, sent only once core_park_ready has been seen
      credit_recent[i] = credit_recent[i] << 1;
      if (saw_park_ready[i] && credits_given[i] - dispatch_count[i] < credit_target[i] &&
          (credits_given[i] - dispatch_count[i] < CREDIT_LIMIT || credit_unlimited[i]) && rng.chance(credit_percent)) begin
        credit_next[i] = 1'b1;
        if (credits_given[i] - dispatch_count[i] < CREDIT_LIMIT) begin
          credits_given[i]++;
          credit_recent[i][0] = 1'b1;
        end else begin
          credit_target[i]--;
        end
      end

      // new tasks
      if (auto_park && core_queue[i].size() == 0 && sending[i] == null && !park_open[i] &&
          model.open_count() + queued_parks() < pool_target &&
          model.unfinished + queued_parks() < use_limit) begin
        core_queue[i].push_back(new_task(park_profile));
      end

      // park beats: a presented beat stays until taken
      present = 1'b0;
      if (sending[i] != null && park_valid_drive[i] && core_park_ready[i] !== 1'b1) begin
        present = 1'b1;
      end else if (sending[i] != null) begin
        present = send_index[i] != stall_beat[i] && !rng.chance(gap_percent);
      end else if (core_queue[i].size() > 0 && (!park_open[i] || rng.chance(eager_percent))) begin
        sending[i] = core_queue[i].pop_front();
        send_index[i] = 0;
        present = stall_beat[i] != 0 && !rng.chance(gap_percent);
      end
      if (present) begin
        valid_next[i] = 1'b1;
        data_next[BEAT_BITS*i +: BEAT_BITS] = sending[i].beats[send_index[i]];
      end
      ready_next[i] = rng.chance(disp_ready_percent) && !(disp_stall[i] && disp_active[i]) && !disp_hold[i];

      // random stalls of 1 to 12 cycles
      if (stall_left[i] == 0 && disp_stall_percent[i] > 0 && rng.chance(disp_stall_percent[i])) begin
        stall_left[i] = 1 + rng.below(12);
      end
      if (stall_left[i] > 0) begin
        ready_next[i] = 1'b0;
        stall_left[i]--;
      end
    end
  endfunction

  // DRIVE THE RESPONSE PORTS
  function automatic void drive_fabric();
    resp_valid_next = '0;
    resp_tag_next = resp_tag;
    resp_number_next = resp_reg;
    resp_data_next = resp_data;
    for (int p = 0; p < RESP_PORTS; p++) begin
      if (resp_current[p].tag < 0) begin
        if (resp_queue[p].size() > 0) begin
          resp_current[p] = resp_queue[p].pop_front();
        end else if (fabric_mode != FABRIC_OFF && rng.chance(offer_percent)) begin
          response_t response;
          int        slice;
          response.tag = -1;
          case (fabric_mode)
            FABRIC_ROTATION: begin
              response = valid_response(rotation[p], 1'b0);
              if (response.tag >= 0) begin
                rotation[p] = (rotation[p] + 1) % SLICES;
              end
            end
            FABRIC_RANDOM_SLICE: begin
              slice = rng.below(SLICES);
              if (model.open_tags[slice].size() == 0) begin
                slice = random_open_slice();
              end
              if (slice >= 0) begin
                response = valid_response(slice, 1'b0);
              end
            end
            // Port 0 draws both responses of a pair once both ports are
            // free, so that the two always reach one slice in one cycle
            FABRIC_PAIRED: begin
              if (p == 0 && resp_current[1].tag < 0) begin
                response = valid_response(pair_slice, 1'b0);
                if (response.tag >= 0) begin
                  resp_current[1] = valid_response(pair_slice, 1'b0);
                  pair_slice = (pair_slice + 1) % SLICES;
                end
              end
            end
            FABRIC_BUSY_SLICE: begin
              if (p == 0) begin
                response = valid_response(busy_slice, 1'b0);
              end
            end
            FABRIC_LOW: begin
              slice = random_open_slice();
              if (slice >= 0) begin
                response = valid_response(slice, 1'b1);
              end
            end
            default: begin
              if (rng.chance(error_percent)) begin
                response = error_response();
              end else begin
                slice = random_open_slice();
                if (slice >= 0) begin
                  response = valid_response(slice, 1'b0);
                end
              end
            end
          endcase
          resp_current[p] = response;
        end
      end
      if (resp_current[p].tag >= 0) begin
        resp_valid_next[p] = 1'b1;
        resp_tag_next[TAG_BITS*p +: TAG_BITS] = resp_current[p].tag;
        resp_number_next[4*p +: 4] = resp_current[p].number;
        resp_data_next[32*p +: 32] = resp_current[p].data;
      end
    end
  endfunction

  // ONE ENGINE CYCLE OF THE BENCH
  always @(posedge clk) begin
    sample++;
    if (sample > RUN_LIMIT || failures > FAILURE_LIMIT) begin
      if (sample > RUN_LIMIT) begin
        fail("watchdog: run limit reached");
      end
      finish_run();
    end
    if (rst_n !== 1'b1) begin
      if (!engine_was_low) begin
        engine_was_low = 1;
        fall_sample = sample;
        reset_models();
      end
      if (sample >= fall_sample + RESET_EDGES) begin
        check_reset_outputs();
      end
      if (entry_offer) begin
        check_reset_entry();
      end
      valid_next = '0;
      data_next = '0;
      ready_next = '0;
      credit_next = '0;
      resp_valid_next = '0;
      resp_tag_next = '0;
      resp_number_next = '0;
      resp_data_next = '0;
    end else begin
      if (engine_was_low) begin
        engine_was_low = 0;
        rise_sample = sample;
        last_clear = sample;
        park_ready_seen = '0;
        resp_ready_seen = '0;
        for (int i = 0; i < CORES; i++) begin
          disp_end_cycle[i] = sample;
        end
      end
      if (sample <= rise_sample + SYNC_EDGES && fall_sample + RESET_EDGES <= sample) begin
        check_reset_outputs();
      end
      if (sample > rise_sample + SYNC_EDGES) begin
        park_ready_seen |= core_park_ready;
        resp_ready_seen |= resp_ready;
      end
      if (sample == rise_sample + READY_RISE) begin
        if (park_ready_seen !== '1 || resp_ready_seen !== '1) begin
          fail($sformatf("ready not back within %0d cycles of the reset release (core_park_ready seen %b, resp_ready seen %b)",
                         READY_RISE, park_ready_seen, resp_ready_seen));
        end
      end
      for (int h = 3; h > 0; h--) begin
        dispatch_mask_history[h] = dispatch_mask_history[h-1];
        slice_mask_history[h] = slice_mask_history[h-1];
      end
      observe_responses();
      observe_park_pulses();
      observe_park_beats();
      update_park_windows();
      observe_dispatch();
      update_precondition();
      check_error_flag();
      drive_cores();
      drive_fabric();
    end
  end

  // The models change their outputs on the falling edge, half a cycle
  // before the engine samples them.
  always @(negedge clk) begin
    park_valid_drive <= valid_next;
    park_data_drive <= data_next;
    credit_drive <= credit_next;
    disp_ready_drive <= ready_next;
    resp_valid_drive <= resp_valid_next;
    resp_tag <= resp_tag_next;
    resp_reg <= resp_number_next;
    resp_data <= resp_data_next;
  end

  // TEST SEQUENCE HELPERS
  task automatic cycles(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic set_defaults();
    auto_park = 0;
    park_profile = PROFILE_RANDOM;
    pool_target = 32;
    use_limit = 600;
    gap_percent = 0;
    eager_percent = 0;
    credit_percent = 100;
    disp_ready_percent = 100;
    fabric_mode = FABRIC_OFF;
    offer_percent = 100;
    error_percent = 0;
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = 4;
      stall_beat[i] = -1;
      disp_stall[i] = 0;
      credit_unlimited[i] = 0;
      disp_hold[i] = 0;
      disp_stall_percent[i] = 0;
      stall_left[i] = 0;
    end
  endtask

  task automatic engine_reset(int low_cycles, real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    #(period_ns * low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic pb_reset(int low_cycles, real phase);
    @(posedge pb_clk);
    #(pb_period_ns * phase);
    pb_rst_n = 1'b0;
    #(pb_period_ns * low_cycles);
    pb_rst_n = 1'b1;
  endtask

  task automatic both_resets(real phase);
    @(posedge clk);
    #(period_ns * phase);
    rst_n = 1'b0;
    pb_rst_n = 1'b0;
    fork
      begin
        #(period_ns * RESET_EDGES);
        rst_n = 1'b1;
      end
      begin
        #(pb_period_ns * RESET_EDGES);
        pb_rst_n = 1'b1;
      end
    join
  endtask

  task automatic push_config(int core, logic [7:0] dispatch_value, logic [3:0] slice_value, bit clear_value);
    core_queue[core].push_back(new_config(dispatch_value, slice_value, clear_value));
  endtask

  // waits until a core has sent everything queued and has no park outstanding
  task automatic wait_core_idle(int core, int limit);
    int waited;
    waited = 0;
    while ((core_queue[core].size() > 0 || sending[core] != null || park_open[core]) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("core %0d still busy after %0d cycles", core, limit));
      finish_run();
    end
  endtask

  task automatic wait_cores_idle(int limit);
    for (int i = 0; i < CORES; i++) begin
      wait_core_idle(i, limit);
    end
  endtask

  // a configuration packet must be taken within a few cycles whatever the engine state
  task automatic send_config(int core, logic [7:0] dispatch_value, logic [3:0] slice_value, bit clear_value);
    int baseline;
    int waited;
    wait_core_idle(core, PARK_TIMEOUT);
    baseline = configs_taken;
    push_config(core, dispatch_value, slice_value, clear_value);
    waited = 0;
    while (configs_taken == baseline && waited < 12) begin
      cycles(1);
      waited++;
    end
    if (configs_taken == baseline) begin
      fail($sformatf("core %0d: configuration packet not taken within 12 cycles", core));
    end
    cycles(3);
  endtask

  task automatic park_tasks(int core, int count, profile_t profile);
    repeat (count) begin
      core_queue[core].push_back(new_task(profile));
    end
  endtask

  task automatic send_response(int port, int tag, int number, logic [31:0] data);
    response_t response;
    response.tag = tag;
    response.number = number;
    response.data = data;
    resp_queue[port].push_back(response);
  endtask

  task automatic wait_responses_sent(int limit);
    int waited;
    waited = 0;
    while ((resp_queue[0].size() > 0 || resp_queue[1].size() > 0 || resp_current[0].tag >= 0 || resp_current[1].tag >= 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail("responses not taken in time");
      finish_run();
    end
  endtask

  // Stops new work, restores the masks, answers every open record and waits
  // until every parked task has been dispatched.
  task automatic drain();
    int waited;
    auto_park = 0;
    wait_cores_idle(PARK_TIMEOUT);
    send_config(0, 8'hFF, 4'hF, 1'b0);
    stall_beat = '{default: -1};
    disp_stall = '{default: 0};
    disp_ready_percent = 100;
    for (int i = 0; i < CORES; i++) begin
      if (credit_target[i] < 2) begin
        credit_target[i] = 2;
      end
    end
    credit_percent = 100;
    error_percent = 0;
    offer_percent = 100;
    fabric_mode = FABRIC_MIXED;
    waited = 0;
    while ((model.unfinished > 0 || queued_parks() > 0) && waited < DRAIN_TIMEOUT) begin
      cycles(1);
      waited++;
    end
    wait_responses_sent(100);
    if (model.unfinished > 0) begin
      int shown;
      fail($sformatf("drain: %0d parked tasks never dispatched", model.unfinished));
      shown = 0;
      for (int t = 0; t < TAGS && shown < 8; t++) begin
        if (model.state[t] != RECORD_FREE) begin
          $display("  tag %03h %s count %0d ready at %0d", t, model.state[t].name(), model.count[t], model.ready_cycle[t]);
          shown++;
        end
      end
    end
    fabric_mode = FABRIC_OFF;
    cycles(DROP_LATENCY + 4);
  endtask

  task automatic finish_run();
    $display("bench: %0d cycles, %0d parks returned, %0d refused, %0d configs, %0d responses (%0d dropped), %0d dispatches",
             sample, parks_returned, parks_refused, configs_taken, responses_accepted, drops_expected, dispatches_done);
    $display("bench: %0d dispatch latencies checked, worst %0d of %0d; %0d pass-through edges checked",
             latency_checked, latency_worst, DISPATCH_BOUND, pb_checked);
    $display("bench: an eligible core passed over by at most %0d dispatches, limit %0d", passed_over_worst, PASS_OVER_LIMIT);
    $display("FIGURE cycles %0d", sample);
    if (pb_checked == 0) begin
      fail("pass-through never checked");
    end
    if (failures == 0 && pb_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d engine and %0d pass-through failures", failures, pb_failures);
    end
    $finish;
  endtask

  task automatic start_up();
    @(negedge clk);
    cycles(8);
    rst_n = 1'b1;
    cycles(2);
    pb_rst_n = 1'b1;
    cycles(READY_RISE + 2);
  endtask

  // TESTS
  task automatic run_test();
    case (test_name)
      "workload": test_workload(1'b0);
      "random_targets": test_workload(1'b1);
      "reset_engine": test_resets(0);
      "reset_pb": test_resets(1);
      "reset_both": test_resets(2);
      "errors": test_errors();
      "exhaustion": test_exhaustion();
      "dispatch": test_dispatch();
      "banks": test_banks();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
  endtask

  task automatic wait_dispatched(int limit);
    int waited;
    waited = 0;
    while ((model.unfinished > 0 || queued_parks() > 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // a directed response that the model plans as valid
  task automatic answer(int port, int tag, int number);
    if (!model.take_tag(tag)) begin
      fail($sformatf("bench: tag %03h has no planned response left", tag));
    end
    send_response(port, tag, number, rng.next());
  endtask

  task automatic expect_drops(int baseline, int count, string what);
    if (drops_expected - baseline != count) begin
      fail($sformatf("bench: %s gave %0d dropped responses, intended %0d", what, drops_expected - baseline, count));
    end
  endtask

  // random traffic used by the reset and random runs
  task automatic random_traffic();
    auto_park = 1;
    park_profile = PROFILE_RANDOM;
    pool_target = 40;
    use_limit = 300;
    gap_percent = 10;
    eager_percent = 20;
    credit_percent = 60;
    disp_ready_percent = 85;
    fabric_mode = FABRIC_MIXED;
    offer_percent = 75;
    error_percent = 3;
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = rng.below(6);
    end
    credit_target[rng.below(CORES)] = 4;
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload(bit random_targets);
    int waited;
    int smallest;
    int figure;
    park_profile = PROFILE_FULL;
    pool_target = 96;
    use_limit = 400;
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = 6;
    end
    auto_park = 1;
    waited = 0;
    smallest = 0;
    while (smallest < 16 && waited < 600) begin
      cycles(1);
      waited++;
      smallest = model.open_tags[0].size();
      for (int s = 1; s < SLICES; s++) begin
        if (model.open_tags[s].size() < smallest) begin
          smallest = model.open_tags[s].size();
        end
      end
    end
    fabric_mode = random_targets ? FABRIC_RANDOM_SLICE : FABRIC_ROTATION;
    cycles(100);
    window_start = sample + 1;
    window_end = window_start + 2000;
    cycles(2002);
    figure = window_accepted * 1000 / 2000;
    $display("bench: window of 2000 cycles from %0d, %0d responses, %0d port-cycles without an offer",
             window_start, window_accepted, window_idle_offers);
    if (random_targets) begin
      $display("FIGURE merges_per_kcycle_random %0d", figure);
    end else begin
      $display("FIGURE merges_per_kcycle %0d", figure);
    end
    if (window_idle_offers > 0) begin
      fail($sformatf("bench: the fabric missed %0d offers in the window", window_idle_offers));
    end
    if (random_targets) begin
      paired_window();
      drain();
      stray_behind_busy_slice();
    end
  endtask

  // Both ports send to one slice in every cycle, visiting the slices in turn.
  // Each slice is still offered one response every two cycles, and its queue
  // must take both of a cycle's responses at once, so the locked throughput
  // goal holds here too.
  task automatic paired_window();
    int figure;
    fabric_mode = FABRIC_PAIRED;
    pair_slice = 0;
    cycles(100);
    window_start = sample + 1;
    window_end = window_start + PAIRED_WINDOW;
    window_accepted = 0;
    window_idle_offers = 0;
    cycles(PAIRED_WINDOW + 2);
    figure = window_accepted * 1000 / PAIRED_WINDOW;
    $display("bench: paired window of %0d cycles from %0d, %0d responses, %0d same-slice pairs in all",
             PAIRED_WINDOW, window_start, window_accepted, same_slice_pairs);
    $display("FIGURE merges_per_kcycle_paired %0d", figure);
    if (figure < THROUGHPUT_GOAL) begin
      fail($sformatf("%0d responses per 1000 cycles with both ports on one slice in each cycle, goal %0d", figure, THROUGHPUT_GOAL));
    end
  endtask

  // RESETS IN MID-TRAFFIC
  task automatic test_resets(int kind);
    random_traffic();
    entry_offer = kind != 1;
    for (int round = 0; round < 3; round++) begin
      real phase;
      cycles(200 + rng.below(300));
      phase = 0.1 + 0.008 * rng.below(100);
      $display("bench: reset %0d at cycle %0d, phase %0.3f", round, sample, phase);
      case (kind)
        0: engine_reset(RESET_EDGES, phase);
        1: pb_reset(RESET_EDGES, phase);
        default: both_resets(phase);
      endcase
      if (kind != 1) begin
        // Every record is free after the reset, so these must be dropped.
        // One round sends them later, so that the flag is first seen clear.
        for (int i = 0; i < CORES; i++) begin
          core_queue[i].push_back(new_task(PROFILE_RANDOM));
        end
        if (round == 1) begin
          fabric_mode = FABRIC_OFF;
          cycles(READY_RISE + DROP_LATENCY + 8);
          fabric_mode = FABRIC_MIXED;
        end
        send_response(0, rng.below(TAGS), rng.below(CONTEXT_REGS), rng.next());
        send_response(1, rng.below(TAGS), rng.below(CONTEXT_REGS), rng.next());
      end
    end
    cycles(300);
    if (kind != 1) begin
      $display("bench: reset entry, %0d transfers taken up to edge %0d, %0d from edge %0d on",
               entry_legal, ENTRY_RESET_EDGE - 1, entry_late, ENTRY_RESET_EDGE);
    end
  endtask

  // ERROR CASES
  task automatic test_errors();
    int baseline;
    int tag;
    int first_tag;
    int ready_tag;
    int busy_tag;
    int slice;
    int waited;
    cqe_task task_value;

    // a record being parked, and free records of every slice
    stall_beat[0] = 2;
    park_tasks(0, 1, PROFILE_ONE);
    waited = 0;
    while (!(park_open[0] && send_index[0] == 2) && waited < 100) begin
      cycles(1);
      waited++;
    end
    baseline = drops_expected;
    for (int s = 0; s < SLICES; s++) begin
      send_response(s % 2, s * RECORDS, rng.below(CONTEXT_REGS), rng.next());
    end
    wait_responses_sent(100);
    cycles(DROP_LATENCY + 8);
    expect_drops(baseline, 4, "responses to parking and free records");
    stall_beat[0] = -1;
    wait_core_idle(0, PARK_TIMEOUT);
    send_config(0, 8'hFF, 4'hF, 1'b0);
    cycles(20);

    // register outside the mask, and a response after the count reached zero
    for (int k = 0; k < 4; k++) begin
      task_value = new(rng.next(), 16'h00F0, 3, rng);
      core_queue[1].push_back(task_value);
    end
    wait_core_idle(1, PARK_TIMEOUT);
    first_tag = returned_log[returned_log.size() - 4];
    baseline = drops_expected;
    send_response(0, first_tag, 0, rng.next());
    send_response(0, first_tag, 11, rng.next());
    answer(0, first_tag, 4);
    answer(0, first_tag, 4);
    answer(0, first_tag, 5);
    wait_responses_sent(100);
    send_response(0, first_tag, 6, rng.next());
    wait_responses_sent(100);
    cycles(DROP_LATENCY + 8);
    expect_drops(baseline, 3, "outside the mask and after the count");

    // same cycle on both ports: port 0 takes the last count, port 1 is dropped
    tag = returned_log[returned_log.size() - 3];
    answer(0, tag, 4);
    answer(0, tag, 5);
    wait_responses_sent(100);
    baseline = drops_expected;
    answer(0, tag, 6);
    send_response(1, tag, 7, rng.next());
    wait_responses_sent(100);
    cycles(DROP_LATENCY + 8);
    expect_drops(baseline, 1, "count reached zero between the ports");

    // stray response for a dispatched and freed record
    wait_dispatched(2000);
    baseline = drops_expected;
    send_response(1, first_tag, 5, rng.next());
    wait_responses_sent(100);
    cycles(DROP_LATENCY + 8);
    expect_drops(baseline, 1, "stray response after dispatch");

    // sticky flag: a CONFIG without the clear bit keeps it, one with it clears it
    send_config(2, 8'hFF, 4'hF, 1'b0);
    cycles(DROP_LATENCY);
    if (resp_err !== 1'b1) begin
      fail("resp_err not set after the dropped responses");
    end
    send_config(2, 8'hFF, 4'hF, 1'b1);
    cycles(CLEAR_LATENCY + 2);
    if (resp_err !== 1'b0) begin
      fail("resp_err not cleared by CONFIG bit 24");
    end

    // a ready record, held by a zero dispatch mask
    ready_tag = returned_log[returned_log.size() - 2];
    send_config(3, 8'h00, 4'hF, 1'b0);
    answer(1, ready_tag, 4);
    answer(1, ready_tag, 6);
    answer(1, ready_tag, 7);
    wait_responses_sent(100);
    cycles(READY_DELAY + 4);
    baseline = drops_expected;
    send_response(0, ready_tag, 4, rng.next());
    wait_responses_sent(100);
    cycles(DROP_LATENCY + 8);
    expect_drops(baseline, 1, "response to a ready record");

    // a record being dispatched, held by a core that stops taking beats
    busy_tag = returned_log[returned_log.size() - 1];
    send_config(3, 8'hFF, 4'hF, 1'b1);
    wait_dispatched(200);
    send_config(3, 8'h20, 4'hF, 1'b0);
    disp_stall[5] = 1;
    answer(1, busy_tag, 4);
    answer(1, busy_tag, 5);
    answer(1, busy_tag, 6);
    waited = 0;
    while (!disp_active[5] && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (!disp_active[5]) begin
      fail("bench: the held dispatch never started");
    end
    baseline = drops_expected;
    send_response(0, busy_tag, 7, rng.next());
    wait_responses_sent(100);
    cycles(DROP_LATENCY + 8);
    expect_drops(baseline, 1, "response to a record being dispatched");
    disp_stall[5] = 0;
    send_config(3, 8'hFF, 4'hF, 1'b0);
    wait_dispatched(500);

    // the stray window lasts until the record is allocated again
    slice = first_tag / RECORDS;
    park_profile = PROFILE_EMPTY;
    pool_target = 16;
    auto_park = 1;
    waited = 0;
    while (model.free_position(slice, first_tag % RECORDS) > 8 && waited < 6000) begin
      cycles(1);
      waited++;
    end
    auto_park = 0;
    wait_cores_idle(PARK_TIMEOUT);
    wait_dispatched(500);
    $display("bench: record %03h is %0d allocations from reuse", first_tag, model.free_position(slice, first_tag % RECORDS));
    if (model.free_position(slice, first_tag % RECORDS) < 0) begin
      fail("bench: the freed record was reused baseline the stray test");
    end
    baseline = drops_expected;
    send_response(0, first_tag, 5, rng.next());
    wait_responses_sent(100);
    cycles(DROP_LATENCY + 8);
    expect_drops(baseline, 1, "stray response just baseline reuse");

    // reuse: parks until the record is taken again, then a normal response
    park_profile = PROFILE_ONE;
    fabric_mode = FABRIC_MIXED;
    auto_park = 1;
    waited = 0;
    while (model.state[first_tag] == RECORD_FREE && waited < 2000) begin
      cycles(1);
      waited++;
    end
    auto_park = 0;
    if (model.state[first_tag] == RECORD_FREE) begin
      fail("bench: the freed record was never allocated again");
    end
    wait_cores_idle(PARK_TIMEOUT);
    wait_dispatched(2000);

    // an error after the clear sets the flag again
    baseline = drops_expected;
    error_percent = 100;
    auto_park = 1;
    park_profile = PROFILE_RANDOM;
    cycles(300);
    auto_park = 0;
    error_percent = 0;
    if (drops_expected == baseline) begin
      fail("bench: no random error response was sent");
    end
    send_config(4, 8'hFF, 4'hF, 1'b1);

    // a stray merged just before the tag return
    drain();
    stray_before_return();
  endtask

  // TAG EXHAUSTION AND CONFIGURATION
  task automatic test_exhaustion();
    int baseline;
    int waited;
    cqe_task task_value;

    // every tag in use with dispatch disabled
    send_config(0, 8'h00, 4'hF, 1'b0);
    park_profile = PROFILE_ONE;
    pool_target = 2 * TAGS;
    use_limit = TAGS;
    auto_park = 1;
    waited = 0;
    while (model.unfinished < TAGS && waited < 5000) begin
      cycles(1);
      waited++;
    end
    auto_park = 0;
    wait_cores_idle(PARK_TIMEOUT);
    if (model.unfinished != TAGS) begin
      fail($sformatf("bench: %0d tags in use, expected all", model.unfinished));
    end

    // fill the ready queue, then parks from two cores are refused
    fabric_mode = FABRIC_MIXED;
    waited = 0;
    while (model.open_count() > 0 && waited < 3000) begin
      cycles(1);
      waited++;
    end
    wait_responses_sent(100);
    fabric_mode = FABRIC_OFF;
    cycles(READY_DELAY + 4);
    baseline = parks_refused;
    park_tasks(1, 1, PROFILE_ONE);
    park_tasks(2, 1, PROFILE_FULL);
    wait_core_idle(1, PARK_TIMEOUT);
    wait_core_idle(2, PARK_TIMEOUT);
    if (parks_refused - baseline != 2) begin
      fail($sformatf("%0d of 2 parks refused with every tag in use", parks_refused - baseline));
    end

    // the refused core recovers the engine with a CONFIG
    send_config(1, 8'hFF, 4'hF, 1'b0);
    wait_dispatched(4000);

    // every slice disabled
    send_config(2, 8'hFF, 4'h0, 1'b0);
    baseline = parks_refused;
    park_tasks(3, 2, PROFILE_RANDOM);
    park_tasks(4, 1, PROFILE_RANDOM);
    wait_core_idle(3, PARK_TIMEOUT);
    wait_core_idle(4, PARK_TIMEOUT);
    if (parks_refused - baseline != 3) begin
      fail($sformatf("%0d of 3 parks refused with every slice disabled", parks_refused - baseline));
    end
    send_config(3, 8'hFF, 4'hF, 1'b0);
    baseline = parks_returned;
    park_tasks(3, 1, PROFILE_RANDOM);
    wait_core_idle(3, PARK_TIMEOUT);
    if (parks_returned == baseline) begin
      fail("park after the recovering CONFIG not returned");
    end

    // single slices enabled in turn
    for (int s = 0; s < SLICES; s++) begin
      send_config(s, 8'hFF, 4'h1 << s, 1'b0);
      park_tasks(s, 3, PROFILE_RANDOM);
      park_tasks(s + 4, 3, PROFILE_RANDOM);
      wait_cores_idle(PARK_TIMEOUT);
    end

    // count-zero parks, with and without live registers
    send_config(0, 8'hFF, 4'hF, 1'b0);
    fabric_mode = FABRIC_MIXED;
    for (int i = 0; i < CORES; i++) begin
      park_tasks(i, 2, PROFILE_EMPTY);
      task_value = new(rng.next(), rng.next(), 0, rng);
      core_queue[i].push_back(task_value);
      task_value = new(rng.next(), 16'hFFFF, 0, rng);
      core_queue[i].push_back(task_value);
    end
    wait_cores_idle(PARK_TIMEOUT);
    wait_dispatched(2000);

    // configuration changes in mid-traffic
    random_traffic();
    error_percent = 0;
    for (int step = 0; step < 24; step++) begin
      logic [7:0] dispatch_value;
      logic [3:0] slice_value;
      cycles(40 + rng.below(40));
      dispatch_value = rng.chance(10) ? 8'h00 : rng.next();
      slice_value = rng.chance(15) ? 4'h0 : rng.next();
      push_config(rng.below(CORES), dispatch_value, slice_value, rng.chance(30));
    end
    cycles(100);

    // one core with random stalls
    drain();
    one_core_stalls();
  endtask

  // DISPATCH
  task automatic test_dispatch();
    int tags [SLICES][$];
    int waited;
    int baseline;
    cqe_task task_value;

    // one core holds every credit
    fabric_mode = FABRIC_MIXED;
    for (int i = 0; i < 5; i++) begin
      park_tasks(i, 4, PROFILE_RANDOM);
      park_tasks(i, 2, PROFILE_EMPTY);
      park_tasks(i, 2, PROFILE_FULL);
    end
    wait_cores_idle(PARK_TIMEOUT);
    wait_dispatched(3000);
    if (dispatch_count[5] != dispatches_done) begin
      fail($sformatf("%0d dispatches, %0d of them to the core with credits", dispatches_done, dispatch_count[5]));
    end

    // three full records of one slice in a row, with every core eligible
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = 3;
    end
    fabric_mode = FABRIC_OFF;
    for (int k = 0; k < 16; k++) begin
      task_value = new(rng.next(), 16'hFFFF, 1, rng);
      core_queue[k % 4].push_back(task_value);
    end
    wait_cores_idle(PARK_TIMEOUT);
    cycles(20);
    for (int k = returned_log.size() - 16; k < returned_log.size(); k++) begin
      tags[returned_log[k] / RECORDS].push_back(returned_log[k]);
    end
    for (int s = 0; s < SLICES; s++) begin
      if (tags[s].size() >= 3) begin
        for (int k = 0; k < 3; k++) begin
          answer(0, tags[s][k], rng.below(CONTEXT_REGS));
        end
        wait_responses_sent(100);
        cycles(40);
      end
    end
    fabric_mode = FABRIC_MIXED;
    wait_dispatched(1000);

    // disabled cores get no new dispatch
    random_traffic();
    error_percent = 0;
    disp_ready_percent = 100;
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = 3;
    end
    send_config(0, 8'h0F, 4'hF, 1'b0);
    cycles(300);
    send_config(1, 8'hA5, 4'hF, 1'b0);
    cycles(300);
    send_config(2, 8'hFF, 4'hF, 1'b0);

    // backpressure on the dispatch ports
    disp_ready_percent = 50;
    cycles(400);
    disp_ready_percent = 100;
    auto_park = 0;
    wait_cores_idle(PARK_TIMEOUT);
    wait_dispatched(3000);

    // credits past the counter limit are lost
    send_config(0, 8'h40, 4'hF, 1'b0);
    credit_percent = 100;
    credit_unlimited[6] = 1;
    credit_target[6] = CREDIT_LIMIT + 20;
    cycles(CREDIT_LIMIT + 40);
    credit_unlimited[6] = 0;
    credit_target[6] = 0;
    baseline = dispatch_count[6];
    fabric_mode = FABRIC_MIXED;
    for (int i = 0; i < CORES; i++) begin
      park_tasks(i, (CREDIT_LIMIT + 1) / CORES, PROFILE_EMPTY);
    end
    wait_cores_idle(PARK_TIMEOUT);
    waited = 0;
    while (dispatch_count[6] - baseline < CREDIT_LIMIT && waited < 3000) begin
      cycles(1);
      waited++;
    end
    cycles(40);
    if (dispatch_count[6] - baseline != CREDIT_LIMIT || model.unfinished != 1) begin
      fail($sformatf("%0d dispatches on %0d credits, %0d tasks left, expected %0d and 1",
                     dispatch_count[6] - baseline, CREDIT_LIMIT, model.unfinished, CREDIT_LIMIT));
    end
    send_config(0, 8'hFF, 4'hF, 1'b0);
    wait_dispatched(200);

    // several credits on each core alone, used up one by one
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = 0;
    end
    for (int core = 0; core < CORES; core++) begin
      credit_exhaustion(core);
    end

    // a park beside a held dispatch beat
    drain();
    park_beside_held_beat();

    // one core holds its header beat, a known miss run on its own
    if ($test$plusargs("held_core")) begin
      drain();
      held_core_dispatch();
    end
  endtask

  // The core alone is enabled and holds a known number of credits: exactly
  // that many of the ready tasks go to it, the rest wait for new credits.
  task automatic credit_exhaustion(int core);
    int held;
    int baseline;
    int waiting;
    int waited;
    send_config(core, 8'h01 << core, 4'hF, 1'b0);
    held = credits_given[core] - dispatch_count[core];
    if (held < 3) begin
      held = 3;
    end
    credit_target[core] = held;
    waited = 0;
    while (credits_given[core] - dispatch_count[core] < held && waited < 100) begin
      cycles(1);
      waited++;
    end
    credit_target[core] = 0;
    cycles(CREDIT_SETTLE + 2);
    baseline = dispatch_count[core];
    waiting = model.unfinished + 2;
    park_tasks((core + 3) % CORES, held + 2, PROFILE_EMPTY);
    wait_cores_idle(PARK_TIMEOUT);
    waited = 0;
    while (dispatch_count[core] - baseline < held && waited < 500) begin
      cycles(1);
      waited++;
    end
    cycles(40);
    if (dispatch_count[core] - baseline != held || model.unfinished != waiting) begin
      fail($sformatf("core %0d: %0d dispatches on %0d credits, %0d tasks left, expected %0d",
                     core, dispatch_count[core] - baseline, held, model.unfinished, waiting));
    end
    credit_target[core] = 2;
    wait_dispatched(500);
    credit_target[core] = 0;
  endtask

  // BANK CONFLICTS
  task automatic test_banks();
    int tag;
    cqe_task task_value;

    // one record, one bank: back-to-back responses, many to one register
    task_value = new(rng.next(), 16'hFFFF, 31, rng);
    core_queue[0].push_back(task_value);
    wait_core_idle(0, PARK_TIMEOUT);
    tag = returned_log[returned_log.size() - 1];
    for (int k = 0; k < 16; k++) begin
      answer(k % 2, tag, 5);
    end
    for (int k = 0; k < 15; k++) begin
      answer(k % 2, tag, 4 + k % 4);
    end
    wait_responses_sent(400);
    wait_dispatched(200);

    // two records of one slice on the same bank, interleaved
    for (int k = 0; k < 8; k++) begin
      task_value = new(rng.next(), 16'hFFFF, 8, rng);
      core_queue[1].push_back(task_value);
    end
    wait_core_idle(1, PARK_TIMEOUT);
    for (int k = 0; k < 8; k++) begin
      answer(0, returned_log[returned_log.size() - 8], 8 + k % 4);
      answer(1, returned_log[returned_log.size() - 4], 8 + (k + 1) % 4);
    end
    wait_responses_sent(400);

    // same tag and register on both ports in one cycle: port 1's data stands
    for (int k = 0; k < 8; k++) begin
      task_value = new(rng.next(), rng.next() | 16'h0100, 2, rng);
      core_queue[2 + k % 4].push_back(task_value);
    end
    wait_cores_idle(PARK_TIMEOUT);
    cycles(4);
    for (int k = returned_log.size() - 8; k < returned_log.size(); k++) begin
      answer(0, returned_log[k], 8);
      answer(1, returned_log[k], 8);
      wait_responses_sent(100);
      cycles(2);
    end
    if (same_cycle_pairs == 0) begin
      fail("bench: no pair of responses for one register was taken in one cycle");
    end
    fabric_mode = FABRIC_MIXED;
    wait_dispatched(1000);

    // every response on registers 0 to 3, with dispatches going on
    park_profile = PROFILE_LOW;
    pool_target = 48;
    auto_park = 1;
    fabric_mode = FABRIC_LOW;
    cycles(900);

    // dispatch reads of full records against merges
    park_profile = PROFILE_FULL;
    fabric_mode = FABRIC_RANDOM_SLICE;
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = 6;
    end
    for (int round = 0; round < 40; round++) begin
      cycles(15);
      task_value = new(rng.next(), 16'hFFFF, 0, rng);
      core_queue[rng.below(CORES)].push_back(task_value);
    end
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    random_traffic();
    for (int step = 0; step < 50; step++) begin
      cycles(40 + rng.below(40));
      case (rng.below(8))
        0: push_config(rng.below(CORES), rng.chance(10) ? 8'h00 : rng.next(), rng.chance(10) ? 4'h0 : rng.next(), rng.chance(40));
        1: disp_ready_percent = 40 + rng.below(61);
        2: credit_target[rng.below(CORES)] = rng.below(8);
        3: stall_beat[rng.below(CORES)] = rng.chance(50) ? -1 : rng.below(PARK_BEATS + 1);
        4: offer_percent = 30 + rng.below(71);
        5: park_profile = profile_t'(rng.below(5));
        6: gap_percent = rng.below(30);
        default: error_percent = rng.below(8);
      endcase
    end
    stall_beat = '{default: -1};
  endtask

  // DIRECTED PHASES
  function automatic void rule_error(string message);
    failures++;
    $error("cycle %0d: %s", sample, message);
  endfunction

  // Register of the watched full-mask record, as dispatched
  function automatic logic [31:0] watched_register(int number);
    return watch_beats[1 + number / 4][32 * (number % 4) +: 32];
  endfunction

  task automatic wait_port_idle(int port, int limit);
    int waited;
    waited = 0;
    while ((resp_queue[port].size() > 0 || resp_current[port].tag >= 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
  endtask

  // After a burst of responses the merge bound of a slice runs far ahead of
  // real time. A directed stray needs m(k) = a(k) + MERGE_START, so the
  // slice must first go quiet.
  task automatic wait_merge_bound(int slice);
    int waited;
    waited = 0;
    while (merge_bound[slice] >= sample && waited < DRAIN_TIMEOUT) begin
      cycles(1);
      waited++;
    end
  endtask

  // Header to tag return of a 16-register park from core 0 into the only
  // enabled slice; the record then completes on one response.
  task automatic idle_park_latency(output int latency);
    cqe_task task_value;
    longint  pushed_at;
    longint  returned_at;
    task_value = new(rng.next(), 16'hFFFF, 1, rng);
    core_queue[0].push_back(task_value);
    pushed_at = sample;
    returned_at = -1;
    while (returned_at < 0 && sample < pushed_at + PARK_TIMEOUT) begin
      cycles(1);
      if (core_queue[0].size() == 0 && sending[0] == null && !park_open[0]) begin
        returned_at = sample;
      end
    end
    latency = int'(returned_at - park_header_cycle[0]);
    answer(1, returned_log[returned_log.size() - 1], 9);
    wait_port_idle(1, 100);
    wait_dispatched(300);
  endtask

  // A park of 16 live registers and a count of one from core 0 into the only
  // enabled slice, and a stray response to register 3 of the record that it
  // takes, accepted so that its merge bound falls margin cycles before the
  // tag return. With a busy slice, a response to that slice goes on the same
  // port just ahead of the stray. The stray must be dropped with resp_err,
  // and the record must complete on its own response with register 3 as
  // parked. The timing assumes an idle port and an idle slice.
  task automatic stray_trial(int slice, int latency, int margin, int port, int busy);
    cqe_task     task_value;
    response_t   ahead;
    int          tag;
    int          offer_lead;
    longint      header_at;
    longint      stray_at;
    longint      returned_at;
    longint      own_at;
    logic [31:0] stray_data;
    logic [31:0] own_data;
    bit          park_pushed;
    bit          stray_pushed;
    string       what;
    string       seen;

    tag = slice * RECORDS + model.expected_record(slice);
    task_value = new(rng.next(), 16'hFFFF, 1, rng);
    stray_data = 32'hDEAD0000 | margin;
    own_data = rng.next();
    offer_lead = busy >= 0 ? 3 : 2;
    header_at = sample + 40;
    stray_at = header_at + latency - MERGE_START - margin;
    watch_tag = tag;
    watch_beats.delete();

    // header and stray, each offered two cycles before its planned transfer
    park_pushed = 0;
    stray_pushed = 0;
    while (!park_pushed || !stray_pushed) begin
      if (!park_pushed && sample >= header_at - 2) begin
        core_queue[0].push_back(task_value);
        park_pushed = 1;
      end
      if (!stray_pushed && sample >= stray_at - offer_lead) begin
        if (busy >= 0) begin
          ahead = valid_response(busy, 1'b0);
          if (ahead.tag < 0) begin
            fail($sformatf("bench: slice %0d has no open record for the response ahead of the stray", busy));
          end else begin
            resp_queue[port].push_back(ahead);
          end
        end
        send_response(port, tag, 3, stray_data);
        stray_pushed = 1;
      end
      cycles(1);
    end
    returned_at = -1;
    while (returned_at < 0 && sample < header_at + PARK_TIMEOUT) begin
      cycles(1);
      if (core_queue[0].size() == 0 && sending[0] == null && !park_open[0]) begin
        returned_at = sample;
      end
    end
    if (returned_at < 0 || resp_queue[port].size() > 0 || resp_current[port].tag >= 0) begin
      fail($sformatf("bench: stray for tag %03h not taken before the tag return", tag));
      return;
    end
    what = $sformatf("stray for tag %03h accepted at %0d on port %0d (planned %0d), merge bound %0d, header at %0d, tag returned at %0d",
                     tag, accepted_at[port], port, stray_at, accepted_bound[port], park_header_cycle[0], returned_at);
    $display("bench: %s", what);
    if (returned_at <= accepted_bound[port]) begin
      fail($sformatf("bench: %s, so its outcome is free", what));
    end

    // dropped: the flag rises and the record waits for its own response
    while (resp_err !== 1'b1 && sample < accepted_at[port] + DROP_LATENCY) begin
      cycles(1);
    end
    seen = "";
    if (resp_err !== 1'b1) begin
      seen = $sformatf("%s resp_err low %0d cycles after it;", seen, DROP_LATENCY);
    end
    if (watch_beats.size() > 0) begin
      seen = $sformatf("%s record dispatched at %0d before its own response, register 3 = %h;", seen, watch_first_beat,
                       watch_beats.size() > 1 ? watched_register(3) : 32'hx);
    end
    if (seen != "") begin
      rule_error($sformatf("Allocation and stray responses: a stray whose merge bound m(k) = max(a(k) + %0d, m(k-1) + %0d) comes before the tag return must be dropped; %s:%s",
                           MERGE_START, MERGE_INTERVAL, what, seen));
    end

    // own response, then the record as dispatched
    if (!model.take_tag(tag)) begin
      fail($sformatf("bench: tag %03h has no planned response left", tag));
    end
    send_response(1, tag, 9, own_data);
    wait_port_idle(1, 100);
    own_at = accepted_at[1];
    while (watch_beats.size() < 1 + PARK_BEATS && sample < own_at + 300) begin
      cycles(1);
    end
    if (watch_beats.size() < 1 + PARK_BEATS) begin
      rule_error($sformatf("Allocation and stray responses: tag %03h not dispatched within 300 cycles of its own response at %0d", tag, own_at));
    end else if (watch_first_beat <= own_at || watched_register(3) !== task_value.values[3] || watched_register(9) !== own_data) begin
      rule_error($sformatf("Allocation and stray responses: %s; the record must complete on its own response (accepted at %0d, first beat at %0d) with register 3 = %h as parked and register 9 = %h, dispatched %h and %h",
                           what, own_at, watch_first_beat, task_value.values[3], own_data, watched_register(3), watched_register(9)));
    end
    watch_tag = -1;
  endtask

  // Slice 2 alone, idle; the stray's merge bound one cycle before the tag return
  task automatic stray_before_return();
    int latency;
    send_config(7, 8'hFF, 4'h4, 1'b1);
    wait_merge_bound(2);
    idle_park_latency(latency);
    $display("bench: 16-register park into idle slice 2, %0d cycles from header to tag return", latency);
    stray_trial(2, latency, 1, 0, -1);
  endtask

  // Slice 3 alone takes the parks while port 0 keeps slice 0's queue full.
  // Each stray waits on port 1 behind a response to slice 0.
  task automatic stray_behind_busy_slice();
    int latency;
    int margins [$];
    fabric_mode = FABRIC_OFF;
    wait_merge_bound(3);
    send_config(7, 8'hFF, 4'h1, 1'b1);
    for (int k = 0; k < 16; k++) begin
      cqe_task task_value;
      task_value = new(rng.next(), 16'hFFFF, 31, rng);
      core_queue[1 + k % 4].push_back(task_value);
    end
    wait_cores_idle(PARK_TIMEOUT);
    send_config(7, 8'hFF, 4'h8, 1'b1);
    busy_slice = 0;
    fabric_mode = FABRIC_BUSY_SLICE;
    cycles(40);
    idle_park_latency(latency);
    $display("bench: 16-register park into slice 3 beside a busy slice 0, %0d cycles from header to tag return", latency);
    margins = '{4, 2, 3, 5, 6};
    foreach (margins[k]) begin
      send_config(7, 8'hFF, 4'h8, 1'b1);
      stray_trial(3, latency, margins[k], 1, 0);
    end
    fabric_mode = FABRIC_OFF;
  endtask

  // PARK BESIDE A HELD DISPATCH BEAT
  // Core 0 alone may take dispatches and holds core_disp_ready low, so the
  // header beat of a ready record waits at its pins. A park from core 5 into
  // that record's slice, 0 to 20 cycles later, must still return its tag
  // within HELD_BEAT_PARK.
  task automatic park_beside_held_beat();
    cqe_task task_value;
    int      slice;
    int      waited;
    int      worst;
    longint  header_at;
    worst = 0;
    for (int trial = 0; trial < 2 * SLICES; trial++) begin
      slice = trial % SLICES;
      send_config(7, 8'h01, 4'h1 << slice, 1'b0);
      disp_hold[0] = 1;
      task_value = new(rng.next(), 16'hFFFF, 0, rng);
      core_queue[1].push_back(task_value);
      wait_core_idle(1, PARK_TIMEOUT);
      waited = 0;
      while (core_disp_valid[0] !== 1'b1 && waited < 100) begin
        cycles(1);
        waited++;
      end
      if (core_disp_valid[0] !== 1'b1) begin
        fail("bench: no dispatch beat waits at core 0");
      end
      cycles(rng.below(21));
      core_queue[5].push_back(new_task(PROFILE_RANDOM));
      waited = 0;
      while (!park_open[5] && waited < 100) begin
        cycles(1);
        waited++;
      end
      header_at = park_header_cycle[5];
      while (park_open[5] && sample - header_at <= HELD_BEAT_PARK) begin
        cycles(1);
      end
      if (park_open[5]) begin
        rule_error($sformatf("Parking: the slice moves one beat a cycle except when it sends a dispatch beat; core 5's park into slice %0d, header taken at %0d, has no tag after %0d cycles while core 0 holds core_disp_ready low",
                             slice, header_at, sample - header_at));
      end else if (sample - header_at > worst) begin
        worst = int'(sample - header_at);
      end
      disp_hold[0] = 0;
      fabric_mode = FABRIC_MIXED;
      wait_cores_idle(PARK_TIMEOUT);
      wait_dispatched(1000);
      fabric_mode = FABRIC_OFF;
    end
    $display("bench: parks beside a held dispatch beat, at most %0d cycles from header to tag, allowance %0d", worst, HELD_BEAT_PARK);
  endtask

  // ONE CORE HOLDS ITS HEADER BEAT
  // 64 count-zero records of 16 live registers become ready while no core
  // holds a credit. Core 0 then takes one credit and holds core_disp_ready
  // low with its header beat at the pins, and cores 1 to 7 take 8 credits
  // each. Core 0 may delay only its own dispatch, so the first beats of the
  // other 56 must follow each other within DISPATCH_BOUND.
  task automatic held_core_dispatch();
    localparam int RECORDS_READY = 64;
    localparam int CREDITS_EACH  = 8;
    localparam int OTHERS_TOTAL  = (CORES - 1) * CREDITS_EACH;
    cqe_task task_value;
    int      leftover;
    int      waited;
    int      received;
    int      late_gaps;
    int      gap_worst;
    int      other_base;
    int      credit_base [CORES];
    int      held_base;
    bit      credits_open;
    longint  credits_at;
    longint  previous_beat;

    // use up every credit
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = 0;
    end
    cycles(CREDIT_SETTLE + 2);
    leftover = 0;
    for (int i = 0; i < CORES; i++) begin
      leftover += credits_given[i] - dispatch_count[i];
    end
    park_tasks(1, leftover, PROFILE_EMPTY);
    wait_core_idle(1, PARK_TIMEOUT);
    wait_dispatched(1000);
    for (int i = 0; i < CORES; i++) begin
      if (credits_given[i] != dispatch_count[i]) begin
        fail($sformatf("bench: core %0d still holds %0d credits", i, credits_given[i] - dispatch_count[i]));
      end
    end

    // ready records, no credit anywhere
    for (int k = 0; k < RECORDS_READY; k++) begin
      task_value = new(rng.next(), 16'hFFFF, 0, rng);
      core_queue[1 + k % (CORES - 1)].push_back(task_value);
    end
    wait_cores_idle(PARK_TIMEOUT);
    cycles(READY_DELAY + 4);

    // core 0: one credit, header held
    disp_hold[0] = 1;
    held_base = dispatch_count[0];
    credit_base[0] = credits_given[0];
    credit_target[0] = 1;
    waited = 0;
    while ((credits_given[0] == credit_base[0] || core_disp_valid[0] !== 1'b1) && waited < 100) begin
      cycles(1);
      waited++;
      if (credits_given[0] != credit_base[0]) begin
        credit_target[0] = 0;
      end
    end
    if (core_disp_valid[0] !== 1'b1) begin
      fail("bench: no header beat waits at core 0");
    end

    // cores 1 to 7: 8 credits each
    other_base = 0;
    for (int i = 1; i < CORES; i++) begin
      other_base += dispatch_count[i];
      credit_base[i] = credits_given[i];
      credit_target[i] = CREDITS_EACH;
    end
    cycles(1);
    credits_at = sample;
    previous_beat = credits_at + CREDIT_SETTLE;
    received = 0;
    late_gaps = 0;
    gap_worst = 0;
    credits_open = 1;
    while (received < OTHERS_TOTAL && sample < credits_at + HELD_CORE_WINDOW) begin
      int total;
      if (credits_open) begin
        credits_open = 0;
        for (int i = 1; i < CORES; i++) begin
          if (credits_given[i] - credit_base[i] >= CREDITS_EACH) begin
            credit_target[i] = 0;
          end else begin
            credits_open = 1;
          end
        end
      end
      total = -other_base;
      for (int i = 1; i < CORES; i++) begin
        total += dispatch_count[i];
      end
      if (total > received) begin
        received = total;
        if (sample - previous_beat > gap_worst) begin
          gap_worst = int'(sample - previous_beat);
        end
        previous_beat = sample;
      end else if (sample - previous_beat == DISPATCH_BOUND + 1) begin
        late_gaps++;
      end
      cycles(1);
    end
    $display("bench: core 0 holding its header beat, cores 1 to 7 received %0d of %0d dispatches in %0d cycles, first beats at most %0d cycles apart, %0d gaps over %0d",
             received, OTHERS_TOTAL, sample - credits_at, gap_worst, late_gaps, DISPATCH_BOUND);
    if (late_gaps != 0) begin
      rule_error($sformatf("Ready queue and dispatch: from the head to the first beat at most %0d cycles; cores 1 to 7 had %0d gaps over %0d cycles between first beats while core 0 held core_disp_ready low",
                           DISPATCH_BOUND, late_gaps, DISPATCH_BOUND));
    end
    if (received < OTHERS_TOTAL) begin
      rule_error($sformatf("Ready queue and dispatch: a core that holds core_disp_ready low delays only its own dispatches; cores 1 to 7 received %0d of %0d dispatches in %0d cycles, allowance %0d",
                           received, OTHERS_TOTAL, sample - credits_at, HELD_CORE_WINDOW));
    end
    if (dispatch_count[0] != held_base || core_disp_valid[0] !== 1'b1) begin
      fail("bench: core 0's header beat did not wait at its pins");
    end

    // core 0 takes its beats
    disp_hold[0] = 0;
    waited = 0;
    while ((dispatch_count[0] == held_base || disp_active[0]) && waited < HELD_CORE_RELEASE) begin
      cycles(1);
      waited++;
    end
    if (dispatch_count[0] == held_base || disp_active[0]) begin
      rule_error($sformatf("Ready queue and dispatch: core 0 has not received its dispatch %0d cycles after it started to take beats",
                           HELD_CORE_RELEASE));
    end
  endtask

  // ONE CORE WITH RANDOM STALLS
  // Core 3 alone is enabled for dispatch and starts a stall of 1 to 12
  // cycles in 30 percent of the cycles, while every core parks, many records
  // with no live register, and keeps two credits.
  task automatic one_core_stalls();
    int dispatched;
    int to_core;
    int header_only;
    send_config(0, 8'h08, 4'hF, 1'b0);
    for (int i = 0; i < CORES; i++) begin
      credit_target[i] = 2;
    end
    credit_percent = 100;
    disp_stall_percent[3] = 30;
    pool_target = 32;
    use_limit = 64;
    gap_percent = 0;
    eager_percent = 0;
    error_percent = 0;
    offer_percent = 100;
    fabric_mode = FABRIC_MIXED;
    dispatched = dispatches_done;
    to_core = dispatch_count[3];
    header_only = header_only_dispatches;
    auto_park = 1;
    for (int step = 0; step < 30; step++) begin
      park_profile = rng.chance(40) ? PROFILE_EMPTY : PROFILE_RANDOM;
      cycles(50);
    end
    auto_park = 0;
    wait_cores_idle(PARK_TIMEOUT);
    wait_dispatched(DRAIN_TIMEOUT);
    disp_stall_percent[3] = 0;
    $display("bench: core 3 alone with stalls, %0d dispatches, %0d of them header-only",
             dispatches_done - dispatched, header_only_dispatches - header_only);
    if (model.unfinished > 0) begin
      fail($sformatf("%0d tasks not dispatched to core 3", model.unfinished));
    end
    if (dispatch_count[3] - to_core != dispatches_done - dispatched) begin
      fail("a dispatch went to a core other than core 3");
    end
    if (header_only_dispatches == header_only) begin
      fail("bench: no header-only record was dispatched");
    end
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    pb_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(seed);
    model = new();
    sample = 0;
    failures = 0;
    engine_was_low = 0;
    entry_offer = 0;
    entry_legal = 0;
    entry_late = 0;
    rise_sample = -100;
    fall_sample = 0;
    last_clear = 0;
    window_start = -1;
    window_end = -1;
    window_accepted = 0;
    window_idle_offers = 0;
    latency_checked = 0;
    latency_worst = 0;
    passed_over_worst = 0;
    for (int i = 0; i < SLICES; i++) begin
      merge_bound[i] = 0;
    end
    responses_accepted = 0;
    parks_returned = 0;
    parks_refused = 0;
    dispatches_done = 0;
    drops_expected = 0;
    configs_taken = 0;
    same_cycle_pairs = 0;
    same_slice_pairs = 0;
    watch_tag = -1;
    header_only_dispatches = 0;
    set_defaults();
    if (test_name == "dispatch") begin
      // only core 5 gets credits from the reset on
      for (int i = 0; i < CORES; i++) begin
        credit_target[i] = i == 5 ? 6 : 0;
      end
    end
    for (int p = 0; p < RESP_PORTS; p++) begin
      resp_current[p].tag = -1;
      rotation[p] = 2 * p;
    end
    start_up();
    run_test();
    finish_run();
  end

endmodule
