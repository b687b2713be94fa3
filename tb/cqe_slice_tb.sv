// Self-checking testbench of one slice, driven and checked at the slice's own ports.
`timescale 1ns/1ps
module cqe_slice_tb;

  import cqe_pkg::*;
  import cqe_ref_model::*;

  // LIMITS OF THE SPECIFICATION
  localparam int MERGE_START    = 5;     // acceptance to latest merge
  localparam int MERGE_INTERVAL = 4;     // latest spacing of merges
  localparam int READY_DELAY    = 8;     // last merge, or park done for a count of zero, to ready_valid
  localparam int FREE_FALL      = 2;     // park_has_free after the header that takes the last record
  localparam int RESET_LOW      = 4;     // shortest rst_n pulse
  localparam int RESET_EDGES    = 3;     // outputs low from this edge with rst_n low
  localparam int ENTRY_RESET_EDGE = 2;   // registers in reset from this edge with rst_n low
  localparam int READY_RISE     = 8;     // ready outputs back after the release

  // BENCH ALLOWANCES
  // park_has_free has no stated rise time; a freed record must show within
  // a few cycles of its last dispatch beat.
  localparam int FREE_RISE      = 4;
  localparam int DROP_SLACK     = 2;     // drop pulse after the merge bound of its response
  localparam int SETTLED        = 128;   // ready_ready high this long before a deadline is judged
  localparam int PARK_TIMEOUT   = 3000;
  localparam int DRAIN_TIMEOUT  = 8000;
  localparam int RUN_LIMIT      = 20000;
  localparam int FAILURE_LIMIT  = 40;
  localparam int SAFE_FREE_DEPTH = 24;   // stray targets stay this deep in the allocation order
  localparam int LOAD_CYCLES    = 600;   // merges kept on bank 0

  typedef enum int {
    PROFILE_FULL,
    PROFILE_RANDOM,
    PROFILE_ONE,
    PROFILE_EMPTY,
    PROFILE_DEEP
  } profile_t;

  typedef struct {
    int          record;
    int          number;
    logic [31:0] data;
  } response_t;

  typedef struct {
    int     record;
    longint accepted;
    longint deadline;
  } expectation_t;

  // a requested record and the packet it must stream
  class dispatch_record;
    int          tag;
    int          generation;
    beat_queue_t beats;
    int          index;
  endclass

  // a park whose header has entered the slice
  class park_record;
    cqe_task task_value;
    longint  header_cycle;
    bit      all_sent;
    bit      timeout_reported;
  endclass

  // CLOCK
  real  period_ns;
  logic clk;
  logic rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DESIGN UNDER TEST
  logic [1:0]           slice_index;
  logic                 park_valid;
  logic                 park_ready;
  logic [BEAT_BITS-1:0] park_data;
  logic                 park_has_free;
  logic                 park_done_valid;
  logic [7:0]           park_done_record;
  logic                 resp_valid;
  logic                 resp_ready;
  logic [7:0]           resp_record;
  logic [3:0]           resp_reg;
  logic [31:0]          resp_data;
  logic                 resp_drop;
  logic                 ready_valid;
  logic                 ready_ready;
  logic [7:0]           ready_record;
  logic                 disp_req_valid;
  logic                 disp_req_ready;
  logic [7:0]           disp_req_record;
  logic                 disp_valid;
  logic                 disp_ready;
  logic [BEAT_BITS-1:0] disp_data;
  logic                 disp_last;
  logic                 scan_en;
  logic [7:0]           scan_in;
  logic [7:0]           scan_out;

  cqe_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .slice_index      (slice_index),
    .park_valid       (park_valid),
    .park_ready       (park_ready),
    .park_data        (park_data),
    .park_has_free    (park_has_free),
    .park_done_valid  (park_done_valid),
    .park_done_record (park_done_record),
    .resp_valid       (resp_valid),
    .resp_ready       (resp_ready),
    .resp_record      (resp_record),
    .resp_reg         (resp_reg),
    .resp_data        (resp_data),
    .resp_drop        (resp_drop),
    .ready_valid      (ready_valid),
    .ready_ready      (ready_ready),
    .ready_record     (ready_record),
    .disp_req_valid   (disp_req_valid),
    .disp_req_ready   (disp_req_ready),
    .disp_req_record  (disp_req_record),
    .disp_valid       (disp_valid),
    .disp_ready       (disp_ready),
    .disp_data        (disp_data),
    .disp_last        (disp_last)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // INPUT VALIDS
  // In the reset run every input port with a ready is offered a transfer
  // while rst_n is low, to see which edges of reset entry still take one.
  logic                 park_valid_drive;
  logic                 resp_valid_drive;
  logic                 disp_req_valid_drive;
  bit                   entry_offer;

  assign park_valid = rst_n ? park_valid_drive : entry_offer;
  assign resp_valid = rst_n ? resp_valid_drive : entry_offer;
  assign disp_req_valid = rst_n ? disp_req_valid_drive : entry_offer;

  // BENCH STATE
  string     test_name;
  int        seed;
  bit        verbose;
  cqe_random rng;
  cqe_model  model;
  longint    sample;
  int        failures;
  int        slice;

  // knobs set by the test sequence
  bit        auto_park;
  profile_t  park_profile;
  int        pool_target;        // open records with responses still to send
  int        use_limit;          // records in use, parks on their way included
  int        gap_percent;        // park beats held back
  int        eager_percent;      // packets sent before the previous park is done
  int        blind_percent;      // headers sent whatever park_has_free says
  bit        fabric_on;
  int        offer_percent;
  int        error_percent;
  bit        low_registers;      // responses to registers 0 to 3, all in bank 0
  int        ready_percent;      // ready_ready high
  int        request_percent;
  int        disp_ready_percent;
  int        stall_beat;         // park beat held back until released, -1 for none

  // park driver
  cqe_task       park_queue[$];
  cqe_task       sending;
  int            send_index;
  bit            park_offer;
  bit            packet_eager;
  park_record    open_parks[$];
  int            headers_taken;
  int            requests_taken;
  int            dispatches_done;
  int            free_upper [4];     // history, entry 0 is this cycle
  int            free_lower [4];
  int            park_latency_last;
  longint        last_dispatch_done;

  // response driver
  response_t     resp_queue[$];
  response_t     resp_current;
  bit            resp_offer;
  longint        merge_bound;
  expectation_t  drop_expected[$];
  expectation_t  merge_ready_expected[$];
  expectation_t  zero_ready_expected[$];
  int            recent_ready[$];

  // ready records and requests
  int            request_list[$];
  bit            request_offer;
  bit            request_eager;
  int            request_current;
  dispatch_record dispatch_expected[$];
  longint        last_ready_low;

  // previous outputs for the hold rules
  logic          previous_ready_valid;
  logic          previous_ready_ready;
  logic [7:0]    previous_ready_record;
  logic          previous_disp_valid;
  logic          previous_disp_ready;
  logic [BEAT_BITS-1:0] previous_disp_data;
  logic          previous_disp_last;

  // reset
  bit            engine_was_low;
  longint        fall_sample;
  longint        rise_sample;
  bit            park_ready_seen;
  bit            resp_ready_seen;
  bit            request_ready_seen;
  int            entry_legal;
  int            entry_late;

  // statistics
  int            parks_done;
  int            responses_accepted;
  int            drops_expected;
  int            drops_seen;
  int            readies_seen;
  int            beats_seen;
  int            deadlines_checked;
  int            eager_headers;
  int            waiting_headers;
  int            held_requests;
  longint        window_start;
  longint        window_end;
  int            window_accepted;

  // FAILURE REPORT
  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT) begin
      $display("BENCH FAIL cycle %0d: %s", sample, message);
    end
  endfunction

  function automatic int tag_of(int record);
    return slice * RECORDS + record;
  endfunction

  // RESET OF THE BENCH MODELS
  // The top resets with the slice, so every record, packet and request is lost.
  function automatic void reset_models();
    model.reset();
    park_queue.delete();
    sending = null;
    send_index = 0;
    park_offer = 0;
    open_parks.delete();
    headers_taken = 0;
    requests_taken = 0;
    dispatches_done = 0;
    for (int h = 0; h < 4; h++) begin
      free_upper[h] = RECORDS;
      free_lower[h] = RECORDS;
    end
    resp_queue.delete();
    resp_current.record = -1;
    resp_offer = 0;
    merge_bound = 0;
    drop_expected.delete();
    merge_ready_expected.delete();
    zero_ready_expected.delete();
    recent_ready.delete();
    request_list.delete();
    request_offer = 0;
    request_current = -1;
    dispatch_expected.delete();
    last_ready_low = sample;
    previous_ready_valid = 1'b0;
    previous_disp_valid = 1'b0;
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
      PROFILE_ONE: begin
        mask = rng.next();
        if (mask == 0) begin
          mask = 16'h0001 << rng.below(16);
        end
        count = 1;
      end
      PROFILE_EMPTY: begin
        mask = rng.chance(50) ? 16'h0000 : 16'(rng.next());
        count = 0;
      end
      PROFILE_DEEP: begin
        mask = 16'hFFFF;
        count = 31;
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

  function automatic int parks_on_way();
    return park_queue.size() + (sending != null) + open_parks.size();
  endfunction

  // RESPONSE GENERATION
  function automatic response_t valid_response();
    response_t response;
    int        tag;
    response.record = -1;
    tag = model.take_open(slice, rng);
    if (tag >= 0) begin
      response.number = model.random_live_register(tag, low_registers ? 3 : CONTEXT_REGS - 1, rng);
      if (response.number < 0) begin
        response.number = model.random_live_register(tag, CONTEXT_REGS - 1, rng);
      end
      response.record = tag % RECORDS;
      response.data = rng.next();
    end
    return response;
  endfunction

  // A response that the slice must drop, whatever the timing of its merge:
  // a dead register of a record that still waits for a later response, a
  // record that is ready or being dispatched, or a free record deep in the
  // allocation order.
  function automatic response_t error_response();
    response_t response;
    int        kind;
    int        position;
    response.record = -1;
    response.data = rng.next();
    response.number = rng.below(CONTEXT_REGS);
    kind = rng.below(3);
    if (kind == 0 && model.open_tags[slice].size() > 0) begin
      int tag;
      tag = model.open_tags[slice][rng.below(model.open_tags[slice].size())];
      if (model.mask[tag] != 16'hFFFF) begin
        do begin
          response.number = rng.below(CONTEXT_REGS);
        end while (model.mask[tag][response.number]);
        response.record = tag % RECORDS;
      end
    end else if (kind == 1 && model.free_order[slice].size() > SAFE_FREE_DEPTH) begin
      while (recent_ready.size() > 0) begin
        int tag;
        tag = recent_ready.pop_front();
        if (model.state[tag] == RECORD_READY || model.state[tag] == RECORD_DISPATCHING) begin
          response.record = tag % RECORDS;
          break;
        end
      end
    end
    if (response.record < 0 && model.free_order[slice].size() > SAFE_FREE_DEPTH + 1) begin
      position = SAFE_FREE_DEPTH + rng.below(model.free_order[slice].size() - SAFE_FREE_DEPTH);
      response.record = model.free_order[slice][position];
    end
    return response;
  endfunction

  // OUTPUT RULES DURING RESET
  function automatic void check_reset_outputs();
    if (park_ready !== 1'b0) fail("park_ready high during reset");
    if (resp_ready !== 1'b0) fail("resp_ready high during reset");
    if (disp_req_ready !== 1'b0) fail("disp_req_ready high during reset");
    if (park_done_valid !== 1'b0) fail("park_done_valid high during reset");
    if (resp_drop !== 1'b0) fail("resp_drop high during reset");
    if (ready_valid !== 1'b0) fail("ready_valid high during reset");
    if (disp_valid !== 1'b0) fail("disp_valid high during reset");
  endfunction

  // RESET ENTRY
  // Edge 1 is the first rising edge at which rst_n is low. A transfer is
  // legal there and lost with the slice's state; from edge 2 on the
  // registers behind the port are in reset, and no port may take one.
  function automatic void entry_port(string name, logic valid, logic ready, longint edge_number);
    if (valid !== 1'b1) begin
      fail($sformatf("bench: %s offered nothing at reset entry edge %0d", name, edge_number));
    end else if (edge_number < ENTRY_RESET_EDGE) begin
      entry_legal += ready === 1'b1;
    end else if (ready !== 1'b0) begin
      fail($sformatf("%s: transfer taken at reset entry edge %0d, where the slice is in reset from edge %0d",
                     name, edge_number, ENTRY_RESET_EDGE));
      entry_late++;
    end
  endfunction

  function automatic void check_reset_entry();
    longint edge_number;
    edge_number = sample - fall_sample + 1;
    entry_port("park", park_valid, park_ready, edge_number);
    entry_port("resp", resp_valid, resp_ready, edge_number);
    entry_port("disp_req", disp_req_valid, disp_req_ready, edge_number);
  endfunction

  function automatic void check_known();
    if ($isunknown({park_ready, resp_ready, disp_req_ready, park_done_valid, resp_drop, ready_valid, disp_valid, park_has_free})) begin
      fail($sformatf("unknown control output: park_ready %b resp_ready %b disp_req_ready %b park_done_valid %b resp_drop %b ready_valid %b disp_valid %b park_has_free %b",
                     park_ready, resp_ready, disp_req_ready, park_done_valid, resp_drop, ready_valid, disp_valid, park_has_free));
    end
  endfunction

  // OBSERVE PARK BEATS
  function automatic void observe_park_beats();
    if (!(park_offer && park_ready === 1'b1)) begin
      return;
    end
    if (send_index == 0) begin
      park_record park;
      park = new();
      park.task_value = sending;
      park.header_cycle = sample;
      park.all_sent = 0;
      park.timeout_reported = 0;
      if (open_parks.size() > 0) begin
        eager_headers++;
      end
      if (free_upper[0] <= 0) begin
        waiting_headers++;
      end
      open_parks.push_back(park);
      headers_taken++;
      if (verbose) begin
        $display("trace %0d: header taken, count %0d mask %h", sample, sending.count, sending.mask);
      end
    end
    send_index++;
    park_offer = 0;
    if (send_index == sending.beats.size()) begin
      open_parks[open_parks.size() - 1].all_sent = 1;
      sending = null;
      send_index = 0;
    end
  endfunction

  // OBSERVE PARK COMPLETIONS
  function automatic void observe_park_done();
    park_record park;
    int         tag;
    string      message;
    if (park_done_valid !== 1'b1) begin
      return;
    end
    if (open_parks.size() == 0) begin
      fail("park_done_valid with no park in the slice");
      return;
    end
    park = open_parks.pop_front();
    if (!park.all_sent) begin
      fail("park_done_valid before the last beat of its packet was taken");
    end
    tag = tag_of(park_done_record);
    message = model.park_returned(tag, park.task_value, sample);
    if (message != "") begin
      fail(message);
    end else if (park.task_value.count == 0) begin
      expectation_t entry;
      entry.record = park_done_record;
      entry.accepted = sample;
      entry.deadline = sample + READY_DELAY;
      zero_ready_expected.push_back(entry);
      recent_ready.push_back(tag);
    end
    park_latency_last = int'(sample - park.header_cycle);
    parks_done++;
    if (verbose) begin
      $display("trace %0d: record %02h done after %0d cycles", sample, park_done_record, park_latency_last);
    end
  endfunction

  // FREE RECORD FLAG
  // A record is free from its request at the earliest and from its last
  // dispatch beat at the latest; a header takes one when it enters. A record
  // freed for a waiting header may show for two cycles, which ends before
  // its last beat has settled.
  function automatic void check_free_flag();
    for (int h = 3; h > 0; h--) begin
      free_upper[h] = free_upper[h-1];
      free_lower[h] = free_lower[h-1];
    end
    free_upper[0] = RECORDS - headers_taken + requests_taken;
    free_lower[0] = RECORDS - headers_taken + dispatches_done;
    if (park_has_free === 1'b1 && requests_taken == dispatches_done && sample > last_dispatch_done + FREE_FALL) begin
      bit possible;
      possible = 0;
      for (int h = 0; h <= FREE_FALL; h++) begin
        possible |= free_upper[h] > 0;
      end
      if (!possible) begin
        fail($sformatf("park_has_free high with every record taken (%0d headers, %0d dispatches)", headers_taken, dispatches_done));
      end
    end
    if (park_has_free === 1'b0) begin
      bit sure;
      sure = 1;
      for (int h = 0; h < FREE_RISE; h++) begin
        sure &= free_lower[h] > 0;
      end
      if (sure) begin
        fail($sformatf("park_has_free low with %0d records surely free", free_lower[0]));
      end
    end
  endfunction

  // OBSERVE RESPONSES
  // Each accepted response gets the latest cycle in which the specification
  // lets the slice merge it.
  function automatic void observe_responses();
    int          tag;
    longint      merge;
    expectation_t entry;
    if (!(resp_offer && resp_ready === 1'b1)) begin
      return;
    end
    tag = tag_of(resp_current.record);
    responses_accepted++;
    if (sample >= window_start && sample < window_end) begin
      window_accepted++;
    end
    merge = sample + MERGE_START;
    if (merge_bound + MERGE_INTERVAL > merge) begin
      merge = merge_bound + MERGE_INTERVAL;
    end
    merge_bound = merge;
    entry.record = resp_current.record;
    entry.accepted = sample;
    if (!model.response(tag, resp_current.number, resp_current.data, merge)) begin
      entry.deadline = merge + DROP_SLACK;
      drop_expected.push_back(entry);
      drops_expected++;
    end else if (model.state[tag] == RECORD_READY) begin
      entry.deadline = merge + READY_DELAY;
      merge_ready_expected.push_back(entry);
      recent_ready.push_back(tag);
    end
    resp_current.record = -1;
    resp_offer = 0;
  endfunction

  function automatic void observe_drops();
    if (resp_drop === 1'bx) begin
      fail("resp_drop unknown");
    end
    if (resp_drop !== 1'b1) begin
      return;
    end
    drops_seen++;
    if (drop_expected.size() == 0) begin
      fail("resp_drop with no response that had to be dropped");
    end else if (drop_expected[0].accepted >= sample - 1) begin
      fail($sformatf("resp_drop for the response to record %02h accepted at %0d, too early", drop_expected[0].record, drop_expected[0].accepted));
      void'(drop_expected.pop_front());
    end else begin
      if (last_ready_low < drop_expected[0].accepted - SETTLED) begin
        deadlines_checked++;
      end
      void'(drop_expected.pop_front());
    end
  endfunction

  // DEADLINES
  // Judged only where ready_ready has been high since well before the
  // response or park, so that no merge has waited for room.
  function automatic bit overdue(expectation_t entry);
    if (sample <= entry.deadline || last_ready_low >= entry.accepted - SETTLED) begin
      return 0;
    end
    fail($sformatf("record %02h (response or park at %0d) not resolved by its bound %0d", entry.record, entry.accepted, entry.deadline));
    return 1;
  endfunction

  // each late expectation is reported once
  function automatic void check_deadlines();
    if (drop_expected.size() > 0 && overdue(drop_expected[0])) begin
      drop_expected[0].deadline = RUN_LIMIT;
    end
    if (merge_ready_expected.size() > 0 && overdue(merge_ready_expected[0])) begin
      merge_ready_expected[0].deadline = RUN_LIMIT;
    end
    foreach (zero_ready_expected[i]) begin
      if (overdue(zero_ready_expected[i])) begin
        zero_ready_expected[i].deadline = RUN_LIMIT;
      end
    end
  endfunction

  // OBSERVE READY RECORDS
  function automatic void observe_ready();
    if (previous_ready_valid === 1'b1 && previous_ready_ready !== 1'b1) begin
      if (ready_valid !== 1'b1) begin
        fail("ready_valid withdrawn before ready_ready took it");
      end else if (ready_record !== previous_ready_record) begin
        fail($sformatf("ready_record changed from %02h to %02h while ready_ready was low", previous_ready_record, ready_record));
      end
    end
    if (ready_valid === 1'b1 && ready_ready === 1'b1) begin
      int  tag;
      bit  found;
      tag = tag_of(ready_record);
      readies_seen++;
      found = 0;
      if (merge_ready_expected.size() > 0 && merge_ready_expected[0].record == ready_record) begin
        if (last_ready_low < merge_ready_expected[0].accepted - SETTLED) begin
          deadlines_checked++;
        end
        void'(merge_ready_expected.pop_front());
        found = 1;
      end else begin
        foreach (zero_ready_expected[i]) begin
          if (zero_ready_expected[i].record == ready_record) begin
            zero_ready_expected.delete(i);
            found = 1;
            break;
          end
        end
      end
      if (!found) begin
        fail($sformatf("record %02h on ready_record, expected %s", ready_record,
                       merge_ready_expected.size() > 0 ? $sformatf("%02h", merge_ready_expected[0].record) : "none by a merge"));
      end else if (model.state[tag] != RECORD_READY) begin
        fail($sformatf("record %02h on ready_record is %s", ready_record, model.state[tag].name()));
      end else begin
        request_list.push_back(ready_record);
      end
    end
    if (ready_ready !== 1'b1) begin
      last_ready_low = sample;
    end
    previous_ready_valid = ready_valid;
    previous_ready_ready = ready_ready;
    previous_ready_record = ready_record;
  endfunction

  // OBSERVE DISPATCH REQUESTS
  function automatic void observe_requests();
    dispatch_record entry;
    int             tag;
    if (!(request_offer && disp_req_ready === 1'b1)) begin
      return;
    end
    tag = tag_of(request_current);
    if (model.state[tag] != RECORD_READY) begin
      fail($sformatf("bench: request for record %02h, which is %s", request_current, model.state[tag].name()));
    end
    entry = new();
    entry.tag = tag;
    entry.beats = model.expected_packet(tag);
    entry.index = 0;
    model.dispatch_started(tag);
    entry.generation = model.generation[tag];
    dispatch_expected.push_back(entry);
    requests_taken++;
    if (dispatch_expected.size() > 1) begin
      if (dispatch_expected[dispatch_expected.size() - 2].index == 0) begin
        held_requests++;
      end
    end
    request_offer = 0;
    request_current = -1;
  endfunction

  // OBSERVE DISPATCH BEATS
  function automatic void observe_dispatch();
    if (disp_valid === 1'bx) begin
      fail("disp_valid unknown");
    end
    if (previous_disp_valid === 1'b1 && previous_disp_ready !== 1'b1) begin
      if (disp_valid !== 1'b1) begin
        fail("dispatch beat withdrawn before it was taken");
      end else if (disp_data !== previous_disp_data || disp_last !== previous_disp_last) begin
        fail("dispatch beat changed while disp_ready was low");
      end
    end
    if (disp_valid === 1'b1 && disp_ready === 1'b1) begin
      dispatch_record entry;
      bit             expected_last;
      beats_seen++;
      if (dispatch_expected.size() == 0) begin
        fail($sformatf("dispatch beat %h with no request", disp_data));
      end else begin
        entry = dispatch_expected[0];
        if (disp_data !== entry.beats[entry.index]) begin
          fail($sformatf("tag %03h beat %0d is %h, expected %h", entry.tag, entry.index, disp_data, entry.beats[entry.index]));
        end
        entry.index++;
        expected_last = entry.index == entry.beats.size();
        if (disp_last !== expected_last) begin
          fail($sformatf("tag %03h beat %0d has last %b, expected %b", entry.tag, entry.index - 1, disp_last, expected_last));
        end
        if (expected_last || disp_last === 1'b1) begin
          model.dispatch_finished(entry.tag, entry.generation);
          void'(dispatch_expected.pop_front());
          dispatches_done++;
          last_dispatch_done = sample;
        end
      end
    end
    previous_disp_valid = disp_valid;
    previous_disp_ready = disp_ready;
    previous_disp_data = disp_data;
    previous_disp_last = disp_last;
  endfunction

  function automatic void check_park_timeouts();
    foreach (open_parks[i]) begin
      if (!open_parks[i].timeout_reported && sample - open_parks[i].header_cycle > PARK_TIMEOUT) begin
        fail($sformatf("park taken at %0d not done", open_parks[i].header_cycle));
        open_parks[i].timeout_reported = 1;
      end
    end
  endfunction

  // DRIVERS
  // Computed at the rising edge, applied at the next falling edge. Every
  // field without a valid carries random bits.
  logic                 park_valid_next;
  logic [BEAT_BITS-1:0] park_data_next;
  logic                 resp_valid_next;
  logic [7:0]           resp_record_next;
  logic [3:0]           resp_reg_next;
  logic [31:0]          resp_data_next;
  logic                 ready_ready_next;
  logic                 disp_req_valid_next;
  logic [7:0]           disp_req_record_next;
  logic                 disp_ready_next;

  function automatic bit header_allowed();
    bit free_seen;
    free_seen = park_has_free === 1'b1 || rng.chance(blind_percent);
    if (open_parks.size() == 0) begin
      return free_seen;
    end
    return packet_eager && open_parks.size() == 1 && free_seen;
  endfunction

  function automatic void drive_park();
    park_valid_next = 1'b0;
    park_data_next = rng.wide();
    if (sending == null) begin
      if (park_queue.size() == 0 && auto_park && model.open_count() + parks_on_way() < pool_target &&
          model.unfinished + parks_on_way() < use_limit) begin
        park_queue.push_back(new_task(park_profile));
      end
      if (park_queue.size() > 0) begin
        packet_eager = rng.chance(eager_percent);
        if (header_allowed()) begin
          sending = park_queue.pop_front();
          send_index = 0;
        end
      end
    end
    if (sending != null && !park_offer && send_index != stall_beat && !rng.chance(gap_percent)) begin
      park_offer = 1;
    end
    if (park_offer) begin
      park_valid_next = 1'b1;
      park_data_next = sending.beats[send_index];
    end
  endfunction

  function automatic void drive_responses();
    resp_valid_next = 1'b0;
    resp_record_next = 8'(rng.next());
    resp_reg_next = 4'(rng.next());
    resp_data_next = rng.next();
    if (!resp_offer) begin
      if (resp_queue.size() > 0) begin
        resp_current = resp_queue.pop_front();
        resp_offer = 1;
      end else if (fabric_on && rng.chance(offer_percent)) begin
        response_t response;
        if (rng.chance(error_percent)) begin
          response = error_response();
        end else begin
          response = valid_response();
        end
        if (response.record >= 0) begin
          resp_current = response;
          resp_offer = 1;
        end
      end
    end
    if (resp_offer) begin
      resp_valid_next = 1'b1;
      resp_record_next = 8'(resp_current.record);
      resp_reg_next = 4'(resp_current.number);
      resp_data_next = resp_current.data;
    end
  endfunction

  // As the top, a record is requested only once the slice streams the
  // previous one; an eager request goes whenever the port is ready.
  function automatic void drive_requests();
    disp_req_valid_next = 1'b0;
    disp_req_record_next = 8'(rng.next());
    if (!request_offer && request_list.size() > 0 && rng.chance(request_percent)) begin
      bit streaming;
      streaming = 1;
      if (dispatch_expected.size() > 0) begin
        streaming = dispatch_expected[dispatch_expected.size() - 1].index > 0;
      end
      if (streaming || request_eager) begin
        request_current = request_list.pop_front();
        request_offer = 1;
      end
    end
    if (request_offer) begin
      disp_req_valid_next = 1'b1;
      disp_req_record_next = 8'(request_current);
    end
  endfunction

  // ONE CYCLE OF THE BENCH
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
      park_valid_next = 1'b0;
      park_data_next = rng.wide();
      resp_valid_next = 1'b0;
      resp_record_next = 8'(rng.next());
      resp_reg_next = 4'(rng.next());
      resp_data_next = rng.next();
      ready_ready_next = 1'b0;
      disp_req_valid_next = 1'b0;
      disp_req_record_next = 8'(rng.next());
      disp_ready_next = 1'b0;
      last_ready_low = sample;
    end else begin
      if (engine_was_low) begin
        engine_was_low = 0;
        rise_sample = sample;
        park_ready_seen = 0;
        resp_ready_seen = 0;
        request_ready_seen = 0;
      end
      if (sample <= rise_sample + 1 && fall_sample + RESET_EDGES <= sample) begin
        check_reset_outputs();
      end else begin
        check_known();
      end
      park_ready_seen |= park_ready === 1'b1;
      resp_ready_seen |= resp_ready === 1'b1;
      request_ready_seen |= disp_req_ready === 1'b1;
      if (sample == rise_sample + READY_RISE && !(park_ready_seen && resp_ready_seen && request_ready_seen)) begin
        fail($sformatf("ready outputs not back within %0d cycles of the release (park %b, resp %b, request %b)",
                       READY_RISE, park_ready_seen, resp_ready_seen, request_ready_seen));
      end
      observe_park_done();
      observe_park_beats();
      observe_responses();
      observe_drops();
      observe_ready();
      observe_requests();
      observe_dispatch();
      if (sample > rise_sample + READY_RISE) begin
        check_free_flag();
      end
      check_deadlines();
      check_park_timeouts();
      drive_park();
      drive_responses();
      drive_requests();
      ready_ready_next = rng.chance(ready_percent);
      disp_ready_next = rng.chance(disp_ready_percent);
    end
  end

  always @(negedge clk) begin
    park_valid_drive <= park_valid_next;
    park_data <= park_data_next;
    resp_valid_drive <= resp_valid_next;
    resp_record <= resp_record_next;
    resp_reg <= resp_reg_next;
    resp_data <= resp_data_next;
    ready_ready <= ready_ready_next;
    disp_req_valid_drive <= disp_req_valid_next;
    disp_req_record <= disp_req_record_next;
    disp_ready <= disp_ready_next;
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
    pool_target = 16;
    use_limit = 200;
    gap_percent = 0;
    eager_percent = 0;
    blind_percent = 0;
    fabric_on = 0;
    offer_percent = 100;
    error_percent = 0;
    low_registers = 0;
    ready_percent = 100;
    request_percent = 100;
    request_eager = 0;
    disp_ready_percent = 100;
    stall_beat = -1;
  endtask

  // A pulse of low_cycles, starting at a falling edge
  task automatic slice_reset(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic park(profile_t profile);
    park_queue.push_back(new_task(profile));
  endtask

  task automatic park_task(cqe_task task_value);
    park_queue.push_back(task_value);
  endtask

  task automatic send_response(int record, int number, logic [31:0] data);
    response_t response;
    response.record = record;
    response.number = number;
    response.data = data;
    resp_queue.push_back(response);
  endtask

  // a directed response that the model plans as valid
  task automatic answer(int record, int number);
    if (!model.take_tag(tag_of(record))) begin
      fail($sformatf("bench: record %02h has no planned response left", record));
    end
    send_response(record, number, rng.next());
  endtask

  // answers every planned response of a record
  task automatic answer_all(int record);
    int tag;
    tag = tag_of(record);
    while (model.state[tag] == RECORD_WAITING && model.planned[tag] > 0) begin
      answer(record, model.random_live_register(tag, CONTEXT_REGS - 1, rng));
    end
  endtask

  task automatic wait_parks_done(int limit);
    int waited;
    waited = 0;
    while ((park_queue.size() > 0 || sending != null || open_parks.size() > 0) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("parks not done within %0d cycles", limit));
      finish_run();
    end
  endtask

  task automatic wait_responses_sent(int limit);
    int waited;
    waited = 0;
    while ((resp_queue.size() > 0 || resp_offer) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail("responses not taken in time");
      finish_run();
    end
  endtask

  // waits until the model holds no record in a state
  task automatic wait_state_empty(record_state_t state, int limit);
    int waited;
    bit any;
    waited = 0;
    do begin
      any = 0;
      for (int r = 0; r < RECORDS; r++) begin
        any |= model.state[tag_of(r)] == state;
      end
      if (any) begin
        cycles(1);
        waited++;
      end
    end while (any && waited < limit);
    if (any) begin
      fail($sformatf("records still %s after %0d cycles", state.name(), limit));
    end
  endtask

  // Stops new work, answers every open record and waits until every parked
  // record has been dispatched and every expectation met.
  task automatic drain();
    int waited;
    auto_park = 0;
    stall_beat = -1;
    blind_percent = 0;
    gap_percent = 0;
    fabric_on = 1;
    error_percent = 0;
    offer_percent = 100;
    ready_percent = 100;
    request_percent = 100;
    disp_ready_percent = 100;
    waited = 0;
    while ((model.unfinished > 0 || parks_on_way() > 0 || resp_offer || resp_queue.size() > 0 ||
            dispatch_expected.size() > 0) && waited < DRAIN_TIMEOUT) begin
      cycles(1);
      waited++;
    end
    fabric_on = 0;
    cycles(SETTLED / 4);
    if (parks_on_way() > 0) begin
      fail($sformatf("drain: %0d parks not done", parks_on_way()));
    end
    if (model.unfinished > 0) begin
      int shown;
      fail($sformatf("drain: %0d parked records never dispatched", model.unfinished));
      shown = 0;
      for (int r = 0; r < RECORDS && shown < 8; r++) begin
        if (model.state[tag_of(r)] != RECORD_FREE) begin
          $display("  record %02h %s count %0d", r, model.state[tag_of(r)].name(), model.count[tag_of(r)]);
          shown++;
        end
      end
    end
    if (drop_expected.size() > 0) begin
      fail($sformatf("drain: %0d dropped responses never reported", drop_expected.size()));
    end
    if (merge_ready_expected.size() + zero_ready_expected.size() > 0) begin
      fail($sformatf("drain: %0d ready records never offered", merge_ready_expected.size() + zero_ready_expected.size()));
    end
    if (park_has_free !== 1'b1) begin
      fail("drain: park_has_free low with every record free");
    end
  endtask

  task automatic finish_run();
    $display("bench: slice %0d, %0d cycles, %0d parks done (%0d headers behind an open park, %0d with no record free), %0d responses (%0d dropped, %0d drop pulses)",
             slice, sample, parks_done, eager_headers, waiting_headers, responses_accepted, drops_expected, drops_seen);
    $display("bench: %0d ready records, %0d requests (%0d behind a request not yet streaming), %0d dispatches, %0d beats, %0d deadlines judged",
             readies_seen, requests_taken, held_requests, dispatches_done, beats_seen, deadlines_checked);
    $display("FIGURE cycles %0d", sample);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", failures);
    end
    $finish;
  endtask

  // TESTS
  // Sustained traffic at the merge rate: parks of 16 live registers with 16
  // responses each, a response offered every cycle, and dispatch as the top
  // does it. This run gives the activity for power.
  task automatic test_workload();
    auto_park = 1;
    park_profile = PROFILE_FULL;
    pool_target = 24;
    fabric_on = 1;
    cycles(400);
    window_start = sample;
    window_end = sample + 2000;
    cycles(2000);
    $display("FIGURE slice_merges_per_kcycle %0d", window_accepted / 2);
  endtask

  // Random traffic in phases, each with its own knobs
  task automatic random_phase();
    auto_park = 1;
    fabric_on = 1;
    park_profile = profile_t'(rng.chance(70) ? PROFILE_RANDOM : rng.below(5));
    pool_target = 4 + rng.below(40);
    use_limit = rng.chance(20) ? 256 : 8 + rng.below(120);
    gap_percent = rng.below(4) * 10;
    eager_percent = rng.below(3) * 40;
    blind_percent = rng.chance(30) ? rng.below(3) * 20 : 0;
    offer_percent = 20 + rng.below(81);
    error_percent = rng.below(9);
    low_registers = rng.chance(20);
    ready_percent = rng.chance(30) ? 100 : 20 + rng.below(81);
    request_percent = 30 + rng.below(71);
    request_eager = rng.chance(50);
    disp_ready_percent = rng.chance(30) ? 100 : 20 + rng.below(81);
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 6; phase++) begin
      random_phase();
      cycles(350 + rng.below(200));
    end
  endtask

  // Three pulses of the shortest length at random cycles in random traffic.
  // A header and a response wait at the ports when the readies rise, and the
  // response, to a record that the reset freed, must be dropped.
  task automatic test_reset();
    entry_offer = 1;
    for (int round = 0; round < 3; round++) begin
      random_phase();
      error_percent = 0;
      cycles(150 + rng.below(250));
      slice_reset(RESET_LOW);
      park(PROFILE_RANDOM);
      send_response(rng.below(8), rng.below(16), rng.next());
      cycles(READY_RISE + 40);
    end
    random_phase();
    cycles(300);
    $display("bench: reset entry, %0d transfers taken at edge 1, %0d from edge %0d on",
             entry_legal, entry_late, ENTRY_RESET_EDGE);
  endtask

  // Each case of a dropped response, alone and back to back
  task automatic test_errors();
    cqe_task task_value;
    int      baseline;
    int      record;

    // registers outside the mask, the count reaching zero, and a ready record held back
    request_percent = 0;
    task_value = new(rng.next(), 16'h0F0F, 2, rng);
    park_task(task_value);
    wait_parks_done(200);
    record = model.open_tags[slice][0] % RECORDS;
    baseline = drops_expected;
    send_response(record, 4, rng.next());
    send_response(record, 15, rng.next());
    answer(record, 0);
    answer(record, 8);
    // right behind the last one, so that its count comes through the bypass
    send_response(record, 0, rng.next());
    send_response(record, 8, rng.next());
    wait_responses_sent(100);
    cycles(30);
    send_response(record, 1, rng.next());
    send_response(record, 9, rng.next());
    wait_responses_sent(100);
    cycles(30);
    if (drops_expected - baseline != 6) begin
      fail($sformatf("bench: %0d drops planned, expected 6", drops_expected - baseline));
    end
    request_percent = 100;
    cycles(30);

    // a record being dispatched to a stalled port
    disp_ready_percent = 0;
    park(PROFILE_EMPTY);
    wait_parks_done(200);
    cycles(20);
    foreach (dispatch_expected[i]) begin
      send_response(dispatch_expected[i].tag % RECORDS, rng.below(16), rng.next());
    end
    cycles(30);
    disp_ready_percent = 100;
    cycles(30);

    // a record being parked, with its last beat held back
    stall_beat = PARK_BEATS;
    task_value = new(rng.next(), 16'hFFFF, 1, rng);
    park_task(task_value);
    cycles(30);
    record = model.expected_record(slice);
    send_response(record, 3, rng.next());
    send_response(record, 3, rng.next());
    cycles(30);
    stall_beat = -1;
    wait_parks_done(200);
    answer_all(record);
    cycles(40);

    // free records, and a stray response after dispatch
    for (int i = 0; i < 6; i++) begin
      send_response(model.free_order[slice][SAFE_FREE_DEPTH + rng.below(100)], rng.below(16), rng.next());
    end
    send_response(record, 5, rng.next());
    cycles(60);

    // random traffic with errors
    auto_park = 1;
    fabric_on = 1;
    error_percent = 25;
    ready_percent = 60;
    disp_ready_percent = 60;
    cycles(1200);
  endtask

  // Every record in use, headers waiting for a record, and records freed
  // into an empty free list while a header waits.
  task automatic test_exhaustion();
    // all records of the slice, none answered
    eager_percent = 50;
    for (int i = 0; i < RECORDS; i++) begin
      park(PROFILE_ONE);
    end
    wait_parks_done(RECORDS * 12);
    cycles(8);
    if (park_has_free !== 1'b0) fail("park_has_free high with every record in use");

    // a header with no record free waits until one is dispatched
    for (int round = 0; round < 6; round++) begin
      int target;
      blind_percent = 100;
      eager_percent = round >= 3 ? 100 : 0;
      park(round % 2 == 0 ? PROFILE_ONE : PROFILE_EMPTY);
      if (round >= 3) begin
        park(PROFILE_ONE);
      end
      cycles(12 + rng.below(6));
      target = model.open_tags[slice][rng.below(model.open_tags[slice].size())] % RECORDS;
      answer_all(target);
      if (round >= 3) begin
        answer_all(model.open_tags[slice][rng.below(model.open_tags[slice].size())] % RECORDS);
      end
      request_eager = round >= 3;
      wait_parks_done(400);
      blind_percent = 0;
      cycles(6);
    end

    // count-zero parks as records are freed, then all answered
    park_profile = PROFILE_EMPTY;
    fabric_on = 1;
    ready_percent = 70;
    request_eager = 1;
    disp_ready_percent = 70;
    blind_percent = 30;
    eager_percent = 50;
    auto_park = 1;
    use_limit = RECORDS + 2;
    pool_target = RECORDS;
    cycles(700);
  endtask

  // Single-response records answered back to back, so that a merge completes
  // a record every second cycle, and count-zero parks done between those
  // merges, all with ready_ready held high. Records then become ready faster
  // than one every second cycle, and each must still be offered within
  // READY_DELAY of its last merge or its pulse.
  task automatic ready_burst();
    int records [$];
    int parks_before;
    int parks_between;
    auto_park = 0;
    fabric_on = 0;
    request_percent = 0;
    eager_percent = 100;
    for (int i = 0; i < 40; i++) begin
      park(PROFILE_ONE);
    end
    wait_parks_done(600);
    foreach (model.open_tags[slice][i]) begin
      records.push_back(model.open_tags[slice][i] % RECORDS);
    end
    cycles(SETTLED);

    parks_before = parks_done;
    foreach (records[i]) begin
      answer_all(records[i]);
    end
    for (int i = 0; i < 12; i++) begin
      park(PROFILE_EMPTY);
    end
    wait_responses_sent(300);
    parks_between = parks_done - parks_before;
    wait_parks_done(200);
    cycles(20);
    $display("bench: ready burst, %0d records by merges, %0d count-zero parks done while they were answered",
             records.size(), parks_between);
    // With fewer parks between the merges the burst stays within half the port's rate.
    if (parks_between < 4) begin
      fail($sformatf("bench: %0d count-zero parks done during the ready burst, expected at least 4", parks_between));
    end
    request_percent = 100;
    eager_percent = 0;
  endtask

  // Requests sent back to back while the port is stalled, random record
  // fields between them, merges meeting dispatch reads, and ready records
  // held back so that completions queue up inside the slice.
  task automatic test_dispatch();
    auto_park = 1;
    fabric_on = 1;
    park_profile = PROFILE_RANDOM;
    pool_target = 24;
    request_eager = 1;
    for (int phase = 0; phase < 4; phase++) begin
      disp_ready_percent = 30 + 20 * phase;
      ready_percent = 100 - 20 * phase;
      park_profile = phase % 2 == 0 ? PROFILE_ONE : PROFILE_RANDOM;
      cycles(400);
    end

    // full records made ready back to back, requested while the port is stalled
    // A dispatch beat that waits at the port holds the park beats, so the
    // records are parked and answered before the port stalls.
    auto_park = 0;
    ready_percent = 100;
    disp_ready_percent = 100;
    wait_parks_done(400);
    request_percent = 0;
    for (int i = 0; i < 6; i++) begin
      park(PROFILE_FULL);
    end
    wait_parks_done(200);
    wait_state_empty(RECORD_WAITING, 2000);
    disp_ready_percent = 0;
    request_percent = 100;
    cycles(20);
    disp_ready_percent = 100;
    cycles(100);
    ready_burst();

    // bursts of single-response records with ready_ready toggling
    for (int round = 0; round < 4; round++) begin
      fabric_on = 0;
      for (int i = 0; i < 12; i++) begin
        park(PROFILE_ONE);
      end
      park(PROFILE_EMPTY);
      wait_parks_done(400);
      ready_percent = 40;
      disp_ready_percent = 50;
      fabric_on = 1;
      cycles(150);
    end
  endtask

  // Merges that keep bank 0 busy, from records that take 31 responses on
  // registers 0 to 3, and a park of 16 registers offered meanwhile. With
  // dispatch, the records that complete are read against the merges.
  task automatic bank_zero_load(bit with_dispatch, int idle_latency);
    longint load_end;
    for (int i = 0; i < 14; i++) begin
      park(PROFILE_DEEP);
    end
    wait_parks_done(400);
    low_registers = 1;
    fabric_on = 1;
    request_percent = with_dispatch ? 100 : 0;
    cycles(40);
    park(PROFILE_FULL);
    cycles(LOAD_CYCLES);
    load_end = sample;
    // The base revision gives every payload bank to merges and dispatch
    // reads first, so merges that keep bank 0 busy hold the park until they stop.
    if (open_parks.size() != 1) begin
      fail($sformatf("a park completed while merges kept bank 0 busy (idle latency %0d)", idle_latency));
    end
    fabric_on = 0;
    wait_parks_done(200);
    if (with_dispatch) begin
      $display("bench: park under load on bank 0 with dispatch done %0d cycles after the load", sample - load_end);
    end else begin
      $display("bench: park under load on bank 0 done %0d cycles after the load", sample - load_end);
    end
    low_registers = 0;
    request_percent = 100;
  endtask

  // Merges on one bank, one record and one register, dispatch reads against
  // merges, and parks under merges that keep bank 0 busy.
  task automatic test_banks();
    cqe_task task_value;
    int      record;
    int      other;
    int      idle_latency;

    // 31 responses to one record, 16 of them to register 2, all in bank 0,
    // and then 20 to a second record on bank 1
    task_value = new(rng.next(), 16'hFFFF, 31, rng);
    park_task(task_value);
    task_value = new(rng.next(), 16'hFFFF, 20, rng);
    park_task(task_value);
    wait_parks_done(200);
    record = model.open_tags[slice][0] % RECORDS;
    other = model.open_tags[slice][1] % RECORDS;
    for (int i = 0; i < 31; i++) begin
      answer(record, i < 16 ? 2 : rng.below(4));
    end
    for (int i = 0; i < 20; i++) begin
      answer(other, 4 + rng.below(4));
    end
    wait_responses_sent(400);
    cycles(60);

    // every response on registers 0 to 3 while dispatches go on
    auto_park = 1;
    fabric_on = 1;
    low_registers = 1;
    park_profile = PROFILE_RANDOM;
    pool_target = 24;
    cycles(500);
    park_profile = PROFILE_FULL;
    low_registers = 0;
    disp_ready_percent = 70;
    cycles(400);

    // idle park latency, then the loads
    drain();
    idle_latency = 0;
    for (int i = 0; i < 4; i++) begin
      park(PROFILE_FULL);
      wait_parks_done(200);
      if (park_latency_last > idle_latency) begin
        idle_latency = park_latency_last;
      end
    end
    $display("bench: idle park latency %0d cycles", idle_latency);
    bank_zero_load(1'b0, idle_latency);
    drain();
    bank_zero_load(1'b1, idle_latency);
  endtask

  // Packets back to back, headers entering while the previous park is
  // written, beat gaps, and masks of every shape.
  task automatic test_parks();
    logic [15:0] masks [$];
    masks = '{16'h0000, 16'hFFFF, 16'h0001, 16'h8000, 16'h000F, 16'hF000, 16'h5555, 16'hAAAA,
              16'h0F0F, 16'hF0F0, 16'h1248, 16'h8421, 16'h7FFF, 16'hFFFE, 16'h0110, 16'h8001};
    for (int i = 0; i < 16; i++) begin
      masks.push_back(16'h0001 << i);
      masks.push_back(~(16'h0001 << i));
    end
    fabric_on = 1;
    eager_percent = 100;
    foreach (masks[i]) begin
      cqe_task task_value;
      int      count;
      count = masks[i] == 0 ? 0 : (i % 5 == 0 ? 0 : 1 + rng.below(20));
      task_value = new(rng.next(), masks[i], count, rng);
      park_task(task_value);
    end
    wait_parks_done(2000);
    cycles(50);

    gap_percent = 30;
    auto_park = 1;
    park_profile = PROFILE_RANDOM;
    pool_target = 30;
    ready_percent = 70;
    disp_ready_percent = 70;
    request_eager = 1;
    cycles(800);
    gap_percent = 0;
    blind_percent = 20;
    park_profile = PROFILE_EMPTY;
    cycles(400);
  endtask

  // Every record parked with a count of zero and held ready, so that all
  // 256 are in use before any is requested
  task automatic hold_every_record();
    int waited;
    request_percent = 0;
    for (int i = 0; i < RECORDS; i++) begin
      park(PROFILE_EMPTY);
    end
    wait_parks_done(RECORDS * 12);
    waited = 0;
    while (request_list.size() < RECORDS && waited < 200) begin
      cycles(1);
      waited++;
    end
    if (request_list.size() != RECORDS) begin
      fail($sformatf("bench: %0d of %0d records ready", request_list.size(), RECORDS));
    end
    if (park_has_free !== 1'b0) fail("park_has_free high with every record in use");
  endtask

  // every record requested in record order, then freed
  task automatic release_every_record(bit descending);
    int waited;
    if (descending) begin
      request_list.rsort();
    end else begin
      request_list.sort();
    end
    request_percent = 100;
    waited = 0;
    while ((model.unfinished > 0 || dispatch_expected.size() > 0) && waited < DRAIN_TIMEOUT) begin
      cycles(1);
      waited++;
    end
    if (model.unfinished > 0) begin
      fail($sformatf("bench: %0d records not dispatched", model.unfinished));
    end
  endtask

  // The free list's storage as a memory. Records are allocated in release
  // order, so 256 releases in a row pass through every place that keeps that
  // order once. Releasing every record in ascending and then in descending
  // order puts each record number and then its complement in every place,
  // and each is checked when it is allocated again.
  task automatic test_free_list();
    eager_percent = 100;
    hold_every_record();
    release_every_record(1'b0);
    hold_every_record();
    release_every_record(1'b1);
    hold_every_record();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "reset": test_reset();
      "errors": test_errors();
      "exhaustion": test_exhaustion();
      "dispatch": test_dispatch();
      "banks": test_banks();
      "parks": test_parks();
      "free_list": test_free_list();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    verbose = $test$plusargs("verbose");
    rng = new(seed);
    model = new();
    sample = 0;
    failures = 0;
    slice = test_name == "workload" ? 0 : rng.below(SLICES);
    slice_index = 2'(slice);
    rst_n = 1'b0;
    engine_was_low = 0;
    fall_sample = 0;
    rise_sample = 0;
    parks_done = 0;
    responses_accepted = 0;
    drops_expected = 0;
    drops_seen = 0;
    readies_seen = 0;
    beats_seen = 0;
    deadlines_checked = 0;
    eager_headers = 0;
    waiting_headers = 0;
    held_requests = 0;
    window_start = -1;
    window_end = -1;
    window_accepted = 0;
    park_latency_last = 0;
    last_dispatch_done = 0;
    packet_eager = 0;
    park_ready_seen = 0;
    resp_ready_seen = 0;
    request_ready_seen = 0;
    entry_offer = 0;
    entry_legal = 0;
    entry_late = 0;
    park_valid_next = 1'b0;
    park_data_next = '0;
    resp_valid_next = 1'b0;
    resp_record_next = '0;
    resp_reg_next = '0;
    resp_data_next = '0;
    ready_ready_next = 1'b0;
    disp_req_valid_next = 1'b0;
    disp_req_record_next = '0;
    disp_ready_next = 1'b0;
    park_valid_drive = 1'b0;
    park_data = '0;
    resp_valid_drive = 1'b0;
    resp_record = '0;
    resp_reg = '0;
    resp_data = '0;
    ready_ready = 1'b0;
    disp_req_valid_drive = 1'b0;
    disp_req_record = '0;
    disp_ready = 1'b0;
    set_defaults();
    reset_models();
    @(negedge clk);
    cycles(8);
    rst_n = 1'b1;
    cycles(READY_RISE + 2);
    run_test();
    finish_run();
  end

endmodule
