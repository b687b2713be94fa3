// Transaction-level reference model of the engine: record table, allocation order and expected dispatch packets.
`timescale 1ns/1ps
package cqe_ref_model;

  import cqe_pkg::*;

  localparam int TAGS = SLICES * RECORDS;

  typedef logic [BEAT_BITS-1:0] beat_t;
  typedef beat_t beat_queue_t[$];
  typedef logic [31:0] register_file_t[CONTEXT_REGS];

  typedef enum int {
    RECORD_FREE,
    RECORD_WAITING,
    RECORD_READY,
    RECORD_DISPATCHING
  } record_state_t;

  // RANDOM SOURCE
  // Own generator, so that a run repeats exactly in every simulator and is
  // independent of how the simulator seeds $urandom.
  class cqe_random;

    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
      if (state == 0) begin
        state = 1;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[47:16];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function beat_t wide();
      return {next(), next(), next(), next()};
    endfunction

  endclass

  // PACKET OF A CORE
  // A PARK with its context, or a one-beat CONFIG. Bits that the header
  // ignores carry random values.
  class cqe_task;

    bit                is_config;
    logic [7:0]        dispatch_mask;
    logic [3:0]        slice_mask;
    bit                clear_error;
    logic [31:0]       pc;
    logic [15:0]       mask;
    int                count;
    register_file_t    values;
    logic [127:0]      header;
    beat_queue_t       beats;

    function new(logic [31:0] pc_value, logic [15:0] mask_value, int count_value, cqe_random rng);
      is_config = 1'b0;
      pc = pc_value;
      mask = mask_value;
      count = count_value;
      header = rng.wide();
      header[KIND_BIT] = 1'b0;
      header[COUNT_LSB +: 5] = count_value[4:0];
      header[MASK_LSB +: 16] = mask_value;
      header[PC_LSB +: 32] = pc_value;
      beats.push_back(header);
      for (int r = 0; r < CONTEXT_REGS; r++) begin
        values[r] = rng.next();
      end
      for (int b = 0; b < PARK_BEATS; b++) begin
        beat_t beat;
        for (int i = 0; i < 4; i++) begin
          beat[32*i +: 32] = values[4*b + i];
        end
        beats.push_back(beat);
      end
    endfunction

    function void make_config(logic [7:0] dispatch_value, logic [3:0] slice_value, bit clear_value, cqe_random rng);
      is_config = 1'b1;
      dispatch_mask = dispatch_value;
      slice_mask = slice_value;
      clear_error = clear_value;
      header = rng.wide();
      header[KIND_BIT] = 1'b1;
      header[DISP_MASK_LSB +: 8] = dispatch_value;
      header[SLICE_MASK_LSB +: 4] = slice_value;
      header[ERR_CLEAR_BIT] = clear_value;
      beats.delete();
      beats.push_back(header);
    endfunction

  endclass

  // RECORD TABLE
  class cqe_model;

    record_state_t  state [TAGS];
    logic [31:0]    pc [TAGS];
    logic [15:0]    mask [TAGS];
    int             count [TAGS];
    int             planned [TAGS];
    register_file_t values [TAGS];
    longint         ready_cycle [TAGS];
    int             generation [TAGS];
    int             free_order [SLICES][$];
    int             releasing [SLICES][$];
    int             open_tags [SLICES][$];
    int             in_use [SLICES];
    int             unfinished;

    function new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < TAGS; t++) begin
        state[t] = RECORD_FREE;
        count[t] = 0;
        planned[t] = 0;
        generation[t] = 0;
      end
      for (int s = 0; s < SLICES; s++) begin
        free_order[s].delete();
        releasing[s].delete();
        open_tags[s].delete();
        for (int r = 0; r < RECORDS; r++) begin
          free_order[s].push_back(r);
        end
        in_use[s] = 0;
      end
      unfinished = 0;
    endfunction

    // Records are allocated in release order, and every record whose
    // dispatch has started may already be free inside the slice.
    function int expected_record(int slice);
      if (free_order[slice].size() > 0) begin
        return free_order[slice][0];
      end
      if (releasing[slice].size() > 0) begin
        return releasing[slice][0];
      end
      return -1;
    endfunction

    // Position of a record in the allocation order, or -1 when it is not free
    function int free_position(int slice, int record);
      foreach (free_order[slice][i]) begin
        if (free_order[slice][i] == record) begin
          return i;
        end
      end
      return -1;
    endfunction

    function string park_returned(int tag, cqe_task task_value, longint cycle);
      int slice;
      int record;
      int expected;
      slice = tag / RECORDS;
      record = tag % RECORDS;
      expected = expected_record(slice);
      if (expected < 0) begin
        return $sformatf("tag %03h returned but slice %0d has no free record", tag, slice);
      end
      if (record != expected) begin
        return $sformatf("tag %03h returned, allocation order expects record %02h of slice %0d", tag, expected, slice);
      end
      if (free_order[slice].size() > 0) begin
        void'(free_order[slice].pop_front());
      end else begin
        void'(releasing[slice].pop_front());
        in_use[slice]--;
        unfinished--;
      end
      generation[tag]++;
      pc[tag] = task_value.pc;
      mask[tag] = task_value.mask;
      count[tag] = task_value.count;
      planned[tag] = task_value.count;
      values[tag] = task_value.values;
      in_use[slice]++;
      unfinished++;
      if (task_value.count == 0) begin
        state[tag] = RECORD_READY;
        ready_cycle[tag] = cycle;
      end else begin
        state[tag] = RECORD_WAITING;
        open_tags[slice].push_back(tag);
      end
      return "";
    endfunction

    // Applies a response at its acceptance; returns 0 when the engine must drop it
    function bit response(int tag, int number, logic [31:0] data, longint cycle);
      if (state[tag] != RECORD_WAITING || !mask[tag][number] || count[tag] == 0) begin
        return 1'b0;
      end
      values[tag][number] = data;
      count[tag]--;
      if (count[tag] == 0) begin
        state[tag] = RECORD_READY;
        ready_cycle[tag] = cycle;
      end
      return 1'b1;
    endfunction

    // Takes one planned response of a random open record of a slice
    function int take_open(int slice, cqe_random rng);
      int index;
      int tag;
      if (open_tags[slice].size() == 0) begin
        return -1;
      end
      index = rng.below(open_tags[slice].size());
      tag = open_tags[slice][index];
      planned[tag]--;
      if (planned[tag] == 0) begin
        open_tags[slice].delete(index);
      end
      return tag;
    endfunction

    // Takes one planned response of a given record, for directed responses
    function bit take_tag(int tag);
      int slice;
      slice = tag / RECORDS;
      if (state[tag] != RECORD_WAITING || planned[tag] == 0) begin
        return 1'b0;
      end
      planned[tag]--;
      if (planned[tag] == 0) begin
        foreach (open_tags[slice][i]) begin
          if (open_tags[slice][i] == tag) begin
            open_tags[slice].delete(i);
            break;
          end
        end
      end
      return 1'b1;
    endfunction

    function int random_live_register(int tag, int highest, cqe_random rng);
      int choices[$];
      for (int r = 0; r <= highest && r < CONTEXT_REGS; r++) begin
        if (mask[tag][r]) begin
          choices.push_back(r);
        end
      end
      if (choices.size() == 0) begin
        return -1;
      end
      return choices[rng.below(choices.size())];
    endfunction

    function beat_queue_t expected_packet(int tag);
      beat_queue_t packet;
      beat_t header;
      logic [31:0] slots[$];
      header = '0;
      header[TAG_LSB +: TAG_BITS] = tag[TAG_BITS-1:0];
      header[MASK_LSB +: 16] = mask[tag];
      header[PC_LSB +: 32] = pc[tag];
      packet.push_back(header);
      for (int r = 0; r < CONTEXT_REGS; r++) begin
        if (mask[tag][r]) begin
          slots.push_back(values[tag][r]);
        end
      end
      for (int k = 0; k < (slots.size() + 3) / 4; k++) begin
        beat_t beat;
        beat = '0;
        for (int i = 0; i < 4; i++) begin
          if (4*k + i < slots.size()) begin
            beat[32*i +: 32] = slots[4*k + i];
          end
        end
        packet.push_back(beat);
      end
      return packet;
    endfunction

    function void dispatch_started(int tag);
      state[tag] = RECORD_DISPATCHING;
      releasing[tag / RECORDS].push_back(tag % RECORDS);
    endfunction

    // The record may already have been allocated again from the releasing list
    function void dispatch_finished(int tag, int started_generation);
      int slice;
      slice = tag / RECORDS;
      if (generation[tag] != started_generation) begin
        return;
      end
      state[tag] = RECORD_FREE;
      in_use[slice]--;
      unfinished--;
      while (releasing[slice].size() > 0) begin
        int record;
        record = releasing[slice].pop_front();
        free_order[slice].push_back(record);
        if (record == tag % RECORDS) begin
          break;
        end
      end
    endfunction

    function int open_count();
      int total;
      total = 0;
      for (int s = 0; s < SLICES; s++) begin
        total += open_tags[s].size();
      end
      return total;
    endfunction

  endclass

endpackage
