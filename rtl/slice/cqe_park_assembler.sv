// Allocates a record for each park, writes its header and packs its live registers into the payload banks.
module cqe_park_assembler (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // input buffer head
  input  logic              beat_valid,
  input  logic              beat_header,
  input  logic [127:0]      beat_data,
  output logic              beat_take,
  input  logic              header_waiting,   // a header beat is in the input buffer

  // free list
  input  logic              free_valid,
  input  logic [7:0]        free_record,
  output logic              free_pop,

  // header memory
  output logic              header_request,
  output logic [7:0]        header_address,
  output logic [63:0]       header_data,
  input  logic              header_grant,

  // payload banks
  output logic [3:0]        bank_request,
  output logic [7:0]        bank_address,
  output logic [1:0][127:0] bank_data,        // word for the even and for the odd banks
  input  logic [3:0]        bank_grant,
  input  logic [3:0]        bank_busy,        // banks that a merge or dispatch read may take

  // tag table
  output logic              count_write,
  output logic [7:0]        count_record,
  output logic [4:0]        count_value,
  input  logic              count_accept,

  // ready queue
  output logic              ready_push,
  output logic [7:0]        ready_record,
  input  logic              ready_accept,

  // completion
  output logic              done,
  output logic [7:0]        done_record
);

  localparam logic [15:0] CONTEXT_MASK = 16'((32'd1 << cqe_pkg::CONTEXT_REGS) - 1);
  localparam logic [1:0]  LAST_BEAT    = 2'(cqe_pkg::PARK_BEATS - 1);

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  typedef enum logic [2:0] {
    PARK_IDLE,
    PARK_BEATS,
    PARK_FLUSH,
    PARK_COUNT,
    PARK_READY
  } park_phase_t;

  park_phase_t phase;
  logic        header_take;
  logic        register_take;
  logic        last_beat;

  // ALLOCATION
  // A header is given its record as soon as it enters the slice, even while the
  // previous park is still being written, so that the free flag falls in time.
  logic       allocated_valid;
  logic [7:0] allocated_record;

  assign free_pop    = header_waiting && !allocated_valid && free_valid;
  assign header_take = phase == PARK_IDLE && beat_valid && beat_header
                       && (allocated_valid || free_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_valid <= 1'b0;
    end else if (header_take) begin
      allocated_valid <= 1'b0;
    end else if (free_pop) begin
      allocated_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (free_pop) begin
      allocated_record <= free_record;
    end
  end

  // PARK FIELDS
  logic [7:0]  record;
  logic [4:0]  pending_count;
  logic [15:0] live_mask;
  logic [31:0] resume_pc;
  logic [4:0]  live_count;
  logic        header_loaded;        // fields taken, live count formed next
  logic        header_pending;
  logic [15:0] beat_mask;

  assign beat_mask = beat_data[cqe_pkg::MASK_LSB +: 16] & CONTEXT_MASK;

  always_ff @(posedge clk) begin
    if (header_take) begin
      record        <= allocated_valid ? allocated_record : free_record;
      pending_count <= beat_data[cqe_pkg::COUNT_LSB +: 5];
      live_mask     <= beat_mask;
      resume_pc     <= beat_data[cqe_pkg::PC_LSB +: 32];
    end
  end

  // header write
  // The write waits one cycle for the live count, which is counted from the mask
  // register rather than from the input buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_loaded  <= 1'b0;
      header_pending <= 1'b0;
    end else begin
      header_loaded <= header_take;
      if (header_loaded) begin
        header_pending <= 1'b1;
      end else if (header_grant) begin
        header_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_loaded) begin
      live_count <= count_ones(live_mask);
    end
  end

  // The live banks are stored beside the live count, so that a dispatch read can be
  // requested from the header read data alone.
  logic [3:0] live_banks;

  assign live_banks[0] = live_count != 5'd0;
  assign live_banks[1] = live_count > 5'd4;
  assign live_banks[2] = live_count > 5'd8;
  assign live_banks[3] = live_count > 5'd12;

  assign header_request = header_pending;
  assign header_address = record;
  assign header_data    = {resume_pc, live_mask, 3'd0, live_count, 4'd0, live_banks};

  // REGISTER BEATS
  // The live bits of the beat at the head and their count are kept in registers,
  // loaded with the header and stepped with each register beat, so that the slot
  // gate enables start from registers.
  logic [1:0]  beat_index;
  logic [2:0]  beat_live;          // lane 3 is never chosen by count alone
  logic [2:0]  beat_live_count;
  logic [3:0]  next_live;
  logic [2:0]  fill;                // next accumulator slot, counted modulo 8
  logic [1:0]  rotation;            // copy of fill for the 128 lane multiplexers
  logic [2:0]  fill_sum;
  logic        word_full;
  logic [1:0]  word_index;          // next payload bank to write
  logic [31:0] lane [4];
  logic [31:0] compact [4];
  logic [31:0] rotated [4];

  // The beat index wraps, so the last beat never reads past the mask; that
  // value is only used after a new header reloads the registers.
  assign next_live = header_take ? beat_mask[3:0] : live_mask[4*2'(beat_index + 2'd1) +: 4];

  always_ff @(posedge clk) begin
    if (header_take || register_take) begin
      beat_live       <= next_live[2:0];
      beat_live_count <= 3'(next_live[0]) + 3'(next_live[1]) + 3'(next_live[2]) + 3'(next_live[3]);
    end
  end

  assign fill_sum        = {1'b0, fill[1:0]} + beat_live_count;
  assign word_full       = fill_sum[2];
  assign last_beat       = beat_index == LAST_BEAT;

  // compaction of the live lanes
  for (genvar i = 0; i < 4; i++) begin : g_lane
    assign lane[i] = beat_data[32*i +: 32];
  end

  always_comb begin
    if (beat_live[0]) begin
      compact[0] = lane[0];
    end else if (beat_live[1]) begin
      compact[0] = lane[1];
    end else if (beat_live[2]) begin
      compact[0] = lane[2];
    end else begin
      compact[0] = lane[3];
    end

    if (beat_live[0] && beat_live[1]) begin
      compact[1] = lane[1];
    end else if ((beat_live[0] ^ beat_live[1]) && beat_live[2]) begin
      compact[1] = lane[2];
    end else begin
      compact[1] = lane[3];
    end

    if (beat_live[0] && beat_live[1] && beat_live[2]) begin
      compact[2] = lane[2];
    end else begin
      compact[2] = lane[3];
    end

    compact[3] = lane[3];
  end

  // rotation to the fill position
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      rotated[position] = compact[2'(position) - rotation];
    end
  end

  // WRITE REGISTER
  logic       write_valid;
  logic [1:0] write_bank;
  logic [3:0] write_lanes;
  logic       write_granted;
  logic       write_free;
  logic       partial_pending;
  logic       partial_issue;

  // A beat that fills a word goes ahead of the pending write only when that write
  // is sure to be granted; the test uses registers alone, because the grant itself
  // depends on header read data through the dispatch request.
  assign write_granted = write_valid && bank_grant[write_bank];
  assign write_free    = !write_valid || !bank_busy[write_bank];
  assign register_take = phase == PARK_BEATS && beat_valid && (!word_full || write_free);
  assign partial_issue = phase == PARK_FLUSH && partial_pending && write_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if ((register_take && word_full) || partial_issue) begin
      write_valid <= 1'b1;
    end else if (write_granted) begin
      write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_take && word_full) begin
      write_bank  <= word_index;
      write_lanes <= 4'b1111;
    end else if (partial_issue) begin
      write_bank  <= word_index;
      write_lanes <= 4'b0111 >> (2'd3 - fill[1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      beat_index <= '0;
      fill       <= '0;
      rotation   <= '0;
      word_index <= '0;
    end else begin
      if (register_take) begin
        beat_index <= beat_index + 2'd1;
        fill       <= fill + beat_live_count;
        rotation   <= fill_sum[1:0];
      end
      if ((register_take && word_full) || partial_issue) begin
        word_index <= word_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_pending <= 1'b0;
    end else if (register_take && last_beat) begin
      partial_pending <= fill_sum[1:0] != 2'd0;
    end else if (partial_issue) begin
      partial_pending <= 1'b0;
    end
  end

  // ACCUMULATOR
  // Eight 32-bit slots hold two payload words. Slot s of the park goes to slot s mod 8,
  // so the even banks are written from slots 0 to 3 and the odd banks from 4 to 7.
  logic [31:0] slot [8];

  for (genvar index = 0; index < 8; index++) begin : g_slot
    logic        slot_clk;
    logic [2:0]  offset;
    logic [31:0] stored;

    assign offset = 3'(index) - fill;

    cqe_clock_gate u_gate (
      .clk         (clk),
      .enable      (register_take && offset < beat_live_count),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= rotated[index % 4];
    end

    assign slot[index] = stored;
  end

  // Lanes past the last live slot of a park are written as zero.
  for (genvar i = 0; i < 4; i++) begin : g_word_lane
    assign bank_data[0][32*i +: 32] = write_lanes[i] ? slot[i] : 32'd0;
    assign bank_data[1][32*i +: 32] = write_lanes[i] ? slot[4 + i] : 32'd0;
  end

  assign bank_request = write_valid ? 4'(1) << write_bank : 4'd0;
  assign bank_address = record;

  // PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PARK_IDLE;
    end else begin
      case (phase)
        PARK_IDLE: begin
          if (header_take) begin
            phase <= PARK_BEATS;
          end
        end
        PARK_BEATS: begin
          if (register_take && last_beat) begin
            phase <= PARK_FLUSH;
          end
        end
        PARK_FLUSH: begin
          if (!partial_pending && !write_valid && !header_loaded && !header_pending) begin
            phase <= PARK_COUNT;
          end
        end
        PARK_COUNT: begin
          if (count_accept) begin
            phase <= pending_count == 5'd0 ? PARK_READY : PARK_IDLE;
          end
        end
        default: begin
          if (ready_accept) begin
            phase <= PARK_IDLE;
          end
        end
      endcase
    end
  end

  // COMPLETION
  assign beat_take    = header_take || register_take;
  assign count_write  = phase == PARK_COUNT;
  assign count_record = record;
  assign count_value  = pending_count;
  assign done         = count_write && count_accept;
  assign done_record  = record;
  assign ready_push   = phase == PARK_READY;
  assign ready_record = record;

endmodule
