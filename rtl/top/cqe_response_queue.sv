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
  logic [DEPTH-1:0]                 first_position;
  logic [DEPTH-1:0]                 port1_slot;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_next;
  logic [DEPTH-1:0]                 entry_clk;
  logic                             pop;

  logic                             output_valid;  // twin of resp_valid for internal use
  logic                             output_load;
  logic                             spare_valid;
  logic                             spare_valid_next;
  logic [ENTRY_BITS-1:0]            output_entry;
  logic [ENTRY_BITS-1:0]            spare_entry;
  logic                             output_clk;
  logic                             spare_clk;

  // OCCUPANCY AFTER THIS CYCLE'S POP
  // The head moves on while the spare entry of the slice port is empty, so
  // the slice's ready reaches nothing but the port registers and their gates.
  assign pop = occupied[0] && !spare_valid;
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

  // The entry multiplexers are set from the occupancy alone, and the
  // steering decision only opens the gates, so it stays off the data path.
  // The first response of the cycle comes from port 1 only when it is older.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        first_position[i] = !kept[0];
      end else begin
        first_position[i] = kept[i-1] && !kept[i];
      end
      port1_slot[i] = first_position[i] ? first_from_port1 : !first_from_port1;
      if (shift_slot[i]) begin
        entry_next[i] = entry[(i + 1) % DEPTH];
      end else if (port1_slot[i]) begin
        entry_next[i] = {port_record[1], port_reg[1], port_data[1]};
      end else begin
        entry_next[i] = {port_record[0], port_reg[0], port_data[0]};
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
  assign output_load = !output_valid || resp_ready;
  assign spare_valid_next = !output_load && (spare_valid || pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      resp_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      output_valid <= !output_load || spare_valid || pop;
      resp_valid <= !output_load || spare_valid || pop;
      spare_valid <= spare_valid_next;
    end
  end

  cqe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load && (spare_valid || pop)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (spare_valid) begin
      output_entry <= spare_entry;
    end else begin
      output_entry <= entry[0];
    end
  end

  // The spare takes every head that meets a full output register, and is
  // marked valid only when that register did not move
  cqe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (pop && output_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_entry <= entry[0];
  end

  assign {resp_record, resp_reg, resp_data} = output_entry;

endmodule
