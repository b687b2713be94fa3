// Records whose count reached zero, in completion order.
module cqe_completion_queue (
  input  logic       clk,
  input  logic       rst_n,

  // merge completions, first priority
  input  logic       merge_push,
  input  logic [7:0] merge_record,
  input  logic [1:0] merges_in_flight,
  output logic       issue_allowed,

  // parks with a count of zero
  input  logic       park_push,
  input  logic [7:0] park_record,
  output logic       park_accept,

  // head
  output logic       head_valid,
  output logic [7:0] head_record,
  input  logic       pop
);

  // Every merge in the pipeline holds a place, because a merge that completes a record
  // cannot wait for room. A park push also leaves room for a merge issued beside it.
  localparam int DEPTH = 4;

  logic [7:0] entries [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] reserved;
  logic       push;
  logic [7:0] push_record;

  assign reserved      = count + {1'b0, merges_in_flight};
  assign issue_allowed = reserved < 3'(DEPTH);
  assign park_accept   = park_push && !merge_push && reserved < 3'(DEPTH - 1);
  assign push          = merge_push || park_accept;
  assign push_record   = merge_push ? merge_record : park_record;

  // An empty queue passes a push straight to its head. The count steps are formed
  // from the register alone, since push arrives late through the merge hold.
  logic       empty;
  logic       store;
  logic       unload;
  logic [2:0] count_up;
  logic [2:0] count_down;

  assign count_up   = count + 3'd1;
  assign count_down = count - 3'd1;

  assign empty  = count == 3'd0;
  assign store  = push && !(empty && pop);
  assign unload = pop && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (store && !unload) begin
        count <= count_up;
      end else if (unload && !store) begin
        count <= count_down;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_pointer] <= push_record;
    end
  end

  assign head_valid  = !empty || push;
  assign head_record = empty ? push_record : entries[read_pointer];

endmodule
