// Pending response count of every record, nonzero exactly while the record waits for responses.
module cqe_tag_table (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // merge write, first priority
  input  logic       merge_claim,        // the merge may write this cycle
  input  logic       merge_write,
  input  logic [7:0] merge_record,
  input  logic [4:0] merge_count,

  // park write
  input  logic       park_write,
  input  logic [7:0] park_record,
  input  logic [4:0] park_count,
  output logic       park_accept,

  // read port
  input  logic [7:0] read_record,
  output logic [4:0] read_count
);

  // WRITE REGISTER
  logic       write_valid;
  logic [7:0] write_record;
  logic [4:0] write_count;

  // A park yields to every merge claim, also to one that turns out to drop its
  // response, so that the choice does not depend on the header read data.
  assign park_accept = park_write && !merge_claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= merge_write || park_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_claim) begin
      write_record <= merge_record;
      write_count  <= merge_count;
    end else if (park_write) begin
      write_record <= park_record;
      write_count  <= park_count;
    end
  end

  // ENTRIES
  // Reset clears every entry through the write path: all gates open, data zero.
  logic [15:0] write_row;
  logic [15:0] write_column;
  logic [4:0]  entry_data;
  logic [4:0]  entry_count [256];

  always_comb begin
    write_row    = '0;
    write_column = '0;
    write_row[write_record[7:4]]    = write_valid;
    write_column[write_record[3:0]] = 1'b1;
  end

  assign entry_data = rst_n ? write_count : 5'd0;

  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic       entry_clk;
    logic [4:0] stored_count;

    cqe_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n || (write_row[entry / 16] && write_column[entry % 16])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_count <= entry_data;
    end

    assign entry_count[entry] = stored_count;
  end

  // PARKED RECORDS NOT YET RETURNED
  // A parked record reads as not waiting until its tag reaches the core, two
  // cycles after its count write, so that a stray response merged before the
  // tag return is dropped.
  logic [1:0]      returning_valid;
  logic [1:0][7:0] returning_record;
  logic            returning_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returning_valid <= '0;
    end else begin
      returning_valid <= {returning_valid[0], park_accept};
    end
  end

  always_ff @(posedge clk) begin
    returning_record <= {returning_record[0], park_record};
  end

  assign returning_hit = (returning_valid[0] && returning_record[0] == read_record)
                         || (returning_valid[1] && returning_record[1] == read_record);

  // READ WITH SAME-TAG BYPASS
  // A write still in the write register has not reached its entry yet; this is the
  // new count of the merge ahead when both target one record.
  assign read_count = returning_hit ? 5'd0
                    : (write_valid && write_record == read_record) ? write_count
                                                                   : entry_count[read_record];

endmodule
