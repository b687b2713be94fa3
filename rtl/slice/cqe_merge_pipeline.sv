// Merges one response every two cycles into its packed register slot.
module cqe_merge_pipeline (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // response queue head
  input  logic                response_valid,
  input  logic [7:0]          response_record,
  input  logic [3:0]          response_register,
  input  logic [31:0]         response_data,
  output logic                response_take,
  input  logic                issue_allowed,     // completion queue has room

  // header memory
  output logic                header_request,
  output logic [7:0]          header_address,
  input  logic                header_grant,
  input  logic [15:0]         header_mask,       // read data, live mask field

  // tag table
  output logic [7:0]          count_record,
  input  logic [4:0]          count_value,
  output logic                count_claim,       // the write port is the merge's this cycle
  output logic                count_write,
  output logic [7:0]          count_write_record,
  output logic [4:0]          count_write_value,

  // payload banks
  output logic                bank_request,
  output logic                bank_write,
  output logic [1:0]          bank,
  output logic [7:0]          bank_address,
  output logic [127:0]        bank_write_data,
  input  logic                bank_grant,
  input  logic [3:0][127:0]   bank_read_data,

  // results
  output logic                ready_push,
  output logic [7:0]          ready_record,
  output logic                drop,
  output logic [1:0]          in_flight
);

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

  // Stages: issue (header and count read), check, bank read, bank write. The issue
  // cycle is spent at the head of the response buffer, whose record addresses the
  // header memory and the tag table. Merges enter at most every second cycle and all
  // stages move together, so two neighbouring stages never both hold a merge: reads
  // and writes alternate on the banks, and a merge reads its word only after the
  // merge ahead has written it.
  logic hold;

  // The hold comes late in the cycle from the arbiter, so the stage data registers
  // are clock gated rather than each given an enable.
  logic check_clk;
  logic read_clk;
  logic write_clk;
  logic result_clk;
  logic merged_clk;

  // STAGE REGISTERS
  logic         check_valid;
  logic [7:0]   check_record;
  logic [3:0]   check_register;
  logic [31:0]  check_data;
  logic [4:0]   check_count;
  logic         result_saved_use;
  logic [3:0]   slot_saved;
  logic         live_saved;
  logic         read_valid;
  logic         read_accept;
  logic         read_last;
  logic [7:0]   read_record;
  logic [3:0]   read_slot;
  logic [31:0]  read_data;
  logic         write_valid;
  logic         write_accept;
  logic         write_last;
  logic [7:0]   write_record;
  logic [1:0]   write_bank;
  logic [1:0]   write_lane;
  logic [31:0]  write_data;
  logic         merged_saved_use;
  logic [127:0] merged_saved;

  // ISSUE
  // The header read is requested only when the merge can enter the check stage, so
  // every header read is used and merges read the header at most every second cycle.
  assign header_request = response_valid && issue_allowed && !check_valid && !hold;
  assign header_address = response_record;
  assign count_record   = response_record;
  assign response_take  = header_request && header_grant;

  // CHECK STAGE
  logic [15:0] below_register;
  logic [3:0]  check_slot;
  logic        check_live;
  logic        check_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (!hold) begin
      check_valid <= response_take;
    end
  end

  cqe_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (response_take),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_record   <= response_record;
    check_register <= response_register;
    check_data     <= response_data;
    check_count    <= count_value;
  end

  // The header read data is only on the memory output in the first check cycle; a
  // hold keeps the slot and live bit found from it. Saving the results rather than
  // the mask keeps the selection behind the slot count, off the memory output.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_saved_use <= 1'b0;
    end else begin
      result_saved_use <= hold && check_valid;
    end
  end

  cqe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (check_valid && hold),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    slot_saved <= check_slot;
    live_saved <= check_live;
  end

  assign below_register = (16'd1 << check_register) - 16'd1;
  assign check_slot     = result_saved_use ? slot_saved : 4'(count_ones(header_mask & below_register));
  assign check_live     = result_saved_use ? live_saved : header_mask[check_register];
  assign check_accept   = check_live && check_count != 5'd0;

  // The count write and the drop pulse come once, in the first check cycle; the
  // saved-result flag marks the cycles after it. The tag table write port is claimed
  // from registers alone, so that a park count write does not wait on the mask.
  assign count_claim        = check_valid && !result_saved_use;
  assign count_write        = count_claim && check_accept;
  assign count_write_record = check_record;
  assign count_write_value  = check_count - 5'd1;
  assign drop               = check_valid && !check_accept && !result_saved_use;

  // READ STAGE

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (!hold) begin
      read_valid <= check_valid;
    end
  end

  cqe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (check_valid && !hold),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_accept <= check_accept;
    read_last   <= check_count == 5'd1;
    read_record <= check_record;
    read_slot   <= check_slot;
    read_data   <= check_data;
  end

  // WRITE STAGE
  logic [127:0] merged_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (!hold) begin
      write_valid <= read_valid;
    end
  end

  cqe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (read_valid && !hold),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_accept <= read_accept;
    write_last   <= read_last;
    write_record <= read_record;
    write_bank   <= read_slot[3:2];
    write_lane   <= read_slot[1:0];
    write_data   <= read_data;
  end

  // lane replace
  always_comb begin
    merged_word = bank_read_data[write_bank];
    // Constant lane indexes: a variable part-select on the left is flattened
    // into a negative indexed select that the simulator misplaces.
    for (int lane = 0; lane < 4; lane++) begin
      if (write_lane == 2'(lane)) begin
        merged_word[32*lane +: 32] = write_data;
      end
    end
    if (merged_saved_use) begin
      merged_word = merged_saved;
    end
  end

  // A refused write keeps its merged word, since the bank output changes with the
  // next access of any requester.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_saved_use <= 1'b0;
    end else begin
      merged_saved_use <= hold && write_valid;
    end
  end

  cqe_clock_gate u_merged_gate (
    .clk         (clk),
    .enable      (write_valid && hold),
    .test_enable (scan_en),
    .gated_clk   (merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_saved <= merged_word;
  end

  // BANK ACCESS
  logic read_access;
  logic write_access;

  assign read_access     = read_valid && read_accept;
  assign write_access    = write_valid && write_accept;
  assign bank_request    = read_access || write_access;
  assign bank_write      = write_valid;
  assign bank            = write_valid ? write_bank : read_slot[3:2];
  assign bank_address    = write_valid ? write_record : read_record;
  assign bank_write_data = merged_word;

  assign hold = bank_request && !bank_grant;

  // RESULTS
  assign ready_push   = write_access && write_last && !hold;
  assign ready_record = write_record;
  assign in_flight    = {1'b0, check_valid} + {1'b0, read_valid} + {1'b0, write_valid};

endmodule
