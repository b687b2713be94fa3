// Free records of a slice, handed out in index order after reset and then in release order.
module cqe_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       pop,
  input  logic       push,
  input  logic [7:0] push_record,
  output logic       head_valid,
  output logic [7:0] head_record,
  output logic       free_next     // a record is still free after this cycle
);

  // INITIAL PASS
  logic [8:0] initial_record;      // next record never allocated since reset, 256 when done
  logic       initial_done;
  logic       pop_initial;

  assign initial_done = initial_record[8];
  assign pop_initial  = pop && !initial_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_record <= '0;
    end else if (pop_initial) begin
      initial_record <= initial_record + 9'd1;
    end
  end

  // RELEASED RECORDS
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  released_count;
  logic [8:0]  released_count_next;
  logic        pop_released;
  logic        read_current;       // read_record holds the entry at read_pointer
  logic [7:0]  read_record;
  logic [7:0]  entry_record [256];
  logic [15:0] write_row;
  logic [15:0] write_column;

  assign pop_released = pop && initial_done;

  always_comb begin
    released_count_next = released_count;
    if (push && !pop_released) begin
      released_count_next = released_count + 9'd1;
    end else if (pop_released && !push) begin
      released_count_next = released_count - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      released_count <= '0;
      read_current   <= 1'b0;
    end else begin
      released_count <= released_count_next;
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (pop_released) begin
        read_pointer <= read_pointer + 8'd1;
      end
      // The head register follows the memory one cycle late, so it is stale after a
      // pop and after a push into an empty list.
      read_current <= !(pop_released || (push && released_count == 9'd0));
    end
  end

  // write decode
  always_comb begin
    write_row    = '0;
    write_column = '0;
    write_row[write_pointer[7:4]]    = push;
    write_column[write_pointer[3:0]] = 1'b1;
  end

  // entries, one clock gate each
  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic       entry_clk;
    logic [7:0] stored_record;

    cqe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_row[entry / 16] && write_column[entry % 16]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_record <= push_record;
    end

    assign entry_record[entry] = stored_record;
  end

  // registered head
  always_ff @(posedge clk) begin
    read_record <= entry_record[read_pointer];
  end

  // OUTPUTS
  assign head_valid  = !initial_done || (released_count != 9'd0 && read_current);
  assign head_record = initial_done ? read_record : initial_record[7:0];
  // A pop always finds a released record, so the count stays nonzero unless its
  // last record leaves with no push beside it; this avoids the count's adder.
  assign free_next   = !(initial_done || (pop_initial && initial_record == 9'd255))
                       || push || released_count[8:1] != 8'd0
                       || (released_count[0] && !pop_released);

endmodule
