// Ready queue, a FIFO of 1,024 tags in four SRAM banks with its head prefetched into registers.
module cqe_ready_queue
  import cqe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 ports_reset_n,
  // slices
  input  logic [SLICES-1:0]                    ready_valid,
  output logic [SLICES-1:0]                    ready_ready,
  input  logic [SLICES-1:0][RECORD_BITS-1:0]   ready_record,
  // dispatcher
  output logic                                 head_valid,
  output logic [TAG_BITS-1:0]                  head_tag,
  input  logic                                 pop
);

  localparam int BANKS = 4;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ADDRESS_BITS = 8;
  localparam int POINTER_BITS = BANK_BITS + ADDRESS_BITS + 1;  // top bit tells full from empty
  localparam int PREFETCH = 3;
  localparam int SLICE_BITS = TAG_BITS - RECORD_BITS;
  localparam int WORD_BITS = 32;

  logic [SLICES-1:0]                     stage_valid;
  logic [SLICES-1:0][RECORD_BITS-1:0]    stage_record;
  logic [SLICES-1:0][BANK_BITS-1:0]      stage_rank;   // place among the tags staged this cycle
  logic [SLICES-1:0][BANK_BITS-1:0]      stage_bank;
  logic [SLICES-1:0]                     to_prefetch;
  logic [SLICES-1:0]                     to_bank;
  logic [BANK_BITS:0]                    bank_count;
  logic [BANK_BITS:0]                    bypass_count;
  logic                                  queue_empty;

  logic [POINTER_BITS-1:0]               write_pointer;
  logic [POINTER_BITS-1:0]               read_pointer;
  logic [BANKS-1:0]                      bank_write;
  logic [BANKS-1:0][TAG_BITS-1:0]        bank_write_tag;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]    bank_write_address;
  logic [BANKS-1:0]                      bank_enable;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]    bank_address;
  logic [BANKS-1:0][WORD_BITS-1:0]       bank_read_data;
  logic [BANK_BITS-1:0]                  read_bank;
  logic                                  read_room;
  logic                                  read_go;
  logic                                  in_flight;
  logic [BANK_BITS-1:0]                  in_flight_bank;
  logic [TAG_BITS-1:0]                   arriving_tag;

  logic [PREFETCH-1:0]                   occupied;    // thermometer, entry 0 is the head
  logic [PREFETCH-1:0]                   kept;
  logic [PREFETCH-1:0]                   arrival_slot;
  logic [PREFETCH-1:0][TAG_BITS-1:0]     arrival_tag;
  logic [PREFETCH-1:0][TAG_BITS-1:0]     prefetch;
  logic                                  pop_pending;  // the entry at the head was popped last cycle
  logic                                  head_pop;

  // STAGING
  // Every staged tag moves on in the next cycle, so the slices are never held.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= ready_valid & ready_ready;
    end
  end

  // The slices leave reset an edge after the top and enter it an edge
  // later, so the ready falls an edge ahead of the queue's reset and rises
  // only once the queue is out of it.
  always_ff @(posedge clk) begin
    if (!ports_reset_n || !reset_n) begin
      ready_ready <= '0;
    end else begin
      ready_ready <= '1;
    end
  end

  always_ff @(posedge clk) begin
    stage_record <= ready_record;
  end

  // BYPASS
  // When the queue is empty, up to three staged tags go straight to the
  // prefetch registers and the rest to the banks.
  assign queue_empty = (read_pointer == write_pointer) && !in_flight && !kept[0];

  always_comb begin
    bypass_count = '0;
    bank_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      stage_rank[s] = bypass_count[BANK_BITS-1:0] + bank_count[BANK_BITS-1:0];
      to_prefetch[s] = stage_valid[s] && queue_empty && (stage_rank[s] < BANK_BITS'(PREFETCH));
      to_bank[s] = stage_valid[s] && !to_prefetch[s];
      // Tags staged in one cycle take consecutive positions in slice order,
      // which always fall in different banks
      stage_bank[s] = write_pointer[BANK_BITS-1:0] + bank_count[BANK_BITS-1:0];
      bypass_count = bypass_count + (BANK_BITS + 1)'(to_prefetch[s]);
      bank_count = bank_count + (BANK_BITS + 1)'(to_bank[s]);
    end
  end

  // WRITE POSITIONS
  always_comb begin
    bank_write = '0;
    bank_write_tag = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (to_bank[s] && stage_bank[s] == BANK_BITS'(b)) begin
          bank_write[b] = 1'b1;
          bank_write_tag[b] = bank_write_tag[b] | {SLICE_BITS'(s), stage_record[s]};
        end
      end
      if (BANK_BITS'(b) < write_pointer[BANK_BITS-1:0]) begin
        bank_write_address[b] = write_pointer[BANK_BITS +: ADDRESS_BITS] + 1'b1;
      end else begin
        bank_write_address[b] = write_pointer[BANK_BITS +: ADDRESS_BITS];
      end
    end
  end

  // READ AHEAD
  // A write takes the bank, and the read waits a cycle.
  assign read_bank = read_pointer[BANK_BITS-1:0];
  assign read_room = in_flight ? !kept[PREFETCH-2] : !kept[PREFETCH-1];
  assign read_go = (read_pointer != write_pointer) && read_room && !bank_write[read_bank];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      in_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(bank_count);
      read_pointer <= read_pointer + POINTER_BITS'(read_go);
      in_flight <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    in_flight_bank <= read_bank;
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_enable[b] = bank_write[b] || (read_go && read_bank == BANK_BITS'(b));
    assign bank_address[b] = bank_write[b] ? bank_write_address[b]
                                           : read_pointer[BANK_BITS +: ADDRESS_BITS];

    cqe_sram_256x32 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (WORD_BITS'(bank_write_tag[b])),
      .read_data  (bank_read_data[b])
    );
  end

  assign arriving_tag = bank_read_data[in_flight_bank][TAG_BITS-1:0];

  // PREFETCHED HEAD
  // A pop takes effect in the next cycle, so the dispatcher's decision never
  // reaches back into the prefetch registers. Meanwhile the entry behind the
  // popped one is shown as the head. A cycle brings either one tag from the
  // banks or bypassed tags into an empty prefetch, never both.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_pending <= 1'b0;
    end else begin
      pop_pending <= pop;
    end
  end

  assign head_pop = pop_pending;
  assign kept = head_pop ? (occupied >> 1) : occupied;

  always_comb begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (i == 0) begin
        arrival_slot[i] = (in_flight && !kept[0]) || to_prefetch != '0;
      end else begin
        arrival_slot[i] = (in_flight && kept[i-1] && !kept[i]) || (bypass_count > (BANK_BITS + 1)'(i));
      end
      arrival_tag[i] = in_flight ? arriving_tag : '0;
      for (int s = 0; s < SLICES; s++) begin
        if (to_prefetch[s] && stage_rank[s] == BANK_BITS'(i)) begin
          arrival_tag[i] = arrival_tag[i] | {SLICE_BITS'(s), stage_record[s]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
    end else begin
      occupied <= kept | arrival_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PREFETCH; i++) begin
      if (arrival_slot[i]) begin
        prefetch[i] <= arrival_tag[i];
      end else if (head_pop && i < PREFETCH - 1) begin
        prefetch[i] <= prefetch[(i + 1) % PREFETCH];
      end
    end
  end

  assign head_valid = pop_pending ? occupied[1] : occupied[0];
  assign head_tag = pop_pending ? prefetch[1] : prefetch[0];

endmodule
