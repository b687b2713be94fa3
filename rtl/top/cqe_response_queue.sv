// Four-entry response queue in front of one slice, taking up to two responses a cycle in order.
module cqe_response_queue
  import cqe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_en,
  // steering
  input  logic                                  first_valid,
  input  logic                                  second_valid,
  input  logic                                  first_from_port1,
  input  logic [RESP_PORTS-1:0][RECORD_BITS-1:0] port_record,
  input  logic [RESP_PORTS-1:0][3:0]            port_reg,
  input  logic [RESP_PORTS-1:0][31:0]           port_data,
  output logic                                  room_one,
  output logic                                  room_two,
  // slice
  output logic                                  resp_valid,
  input  logic                                  resp_ready,
  output logic [RECORD_BITS-1:0]                resp_record,
  output logic [3:0]                            resp_reg,
  output logic [31:0]                           resp_data
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = RECORD_BITS + 4 + 32;

  logic [DEPTH-1:0]                 occupied;   // thermometer, entry 0 is the head
  logic [DEPTH-1:0]                 kept;
  logic [DEPTH-1:0]                 first_slot;
  logic [DEPTH-1:0]                 second_slot;
  logic [DEPTH-1:0]                 shift_slot;
  logic [DEPTH-1:0]                 port1_slot;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_next;
  logic [DEPTH-1:0]                 entry_clk;
  logic                             pop;

  // OCCUPANCY AFTER THIS CYCLE'S POP
  assign pop = occupied[0] && resp_ready;
  assign kept = pop ? (occupied >> 1) : occupied;
  assign room_one = !kept[DEPTH-1];
  assign room_two = !kept[DEPTH-2];

  // WRITE POSITIONS
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        first_slot[i] = first_valid && !kept[0];
        second_slot[i] = 1'b0;
      end else begin
        first_slot[i] = first_valid && kept[i-1] && !kept[i];
        second_slot[i] = second_valid && first_slot[i-1];
      end
      shift_slot[i] = pop && kept[i];
    end
  end

  // The first response of the cycle comes from port 1 only when it is older
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      port1_slot[i] = (first_slot[i] && first_from_port1) || (second_slot[i] && !first_from_port1);
      if (first_slot[i] || second_slot[i] || i == DEPTH - 1) begin
        entry_next[i] = port1_slot[i] ? {port_record[1], port_reg[1], port_data[1]}
                                      : {port_record[0], port_reg[0], port_data[0]};
      end else begin
        entry_next[i] = entry[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= '0;
    end else begin
      occupied <= kept | first_slot | second_slot;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    cqe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (first_slot[i] || second_slot[i] || shift_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] entry_register;

    always_ff @(posedge entry_clk[i]) begin
      entry_register <= entry_next[i];
    end

    assign entry[i] = entry_register;
  end

  // SLICE PORT
  assign resp_valid = occupied[0];
  assign {resp_record, resp_reg, resp_data} = entry[0];

endmodule
