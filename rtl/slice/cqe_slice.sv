// One slice of the engine: 256 parked records, their memories, merges and dispatch reads.
module cqe_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,           // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [1:0]   slice_index,

  // parks
  input  logic         park_valid,
  output logic         park_ready,
  input  logic [127:0] park_data,
  output logic         park_has_free,
  output logic         park_done_valid,
  output logic [7:0]   park_done_record,

  // responses
  input  logic         resp_valid,
  output logic         resp_ready,
  input  logic [7:0]   resp_record,
  input  logic [3:0]   resp_reg,
  input  logic [31:0]  resp_data,
  output logic         resp_drop,

  // ready records
  output logic         ready_valid,
  input  logic         ready_ready,
  output logic [7:0]   ready_record,

  // dispatch
  input  logic         disp_req_valid,
  output logic         disp_req_ready,
  input  logic [7:0]   disp_req_record,
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [127:0] disp_data,
  output logic         disp_last
);

  // SCAN
  assign scan_out = '0;

  // RESET
  // The readies take rst_n itself, one edge ahead of the slice's registers,
  // so that no port takes a transfer at the edge at which its logic enters
  // reset. They stay low until both have risen again.
  logic reset_n;
  logic port_reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign port_reset_n = rst_n && reset_n;

  // SLICE INDEX
  logic [1:0] index;

  always_ff @(posedge clk) begin
    index <= slice_index;
  end

  // PARK INPUT
  // The port registers valid and data, and a skid register keeps ready registered.
  // Each ready pin has a register of its own, and a twin drives the logic inside.
  logic         park_open;             // twin of park_ready
  logic         park_transfer;
  logic [2:0]   park_position;         // beat of the packet at the port, 0 for the header
  logic         park_capture_valid;
  logic         park_capture_header;
  logic [127:0] park_capture_data;
  logic         park_skid_valid;
  logic         park_skid_header;
  logic [127:0] park_skid_data;
  logic         park_head_valid;
  logic         park_head_header;
  logic [127:0] park_head_data;
  logic         park_take;
  logic         park_skid_next;
  logic         park_header_waiting;
  logic         disp_valid_next;
  logic         beat_take;

  assign park_transfer       = park_valid && park_open;
  assign park_head_valid     = park_skid_valid || park_capture_valid;
  assign park_head_header    = park_skid_valid ? park_skid_header : park_capture_header;
  assign park_head_data      = park_skid_valid ? park_skid_data : park_capture_data;
  assign park_skid_next      = park_head_valid && !park_take;
  assign park_header_waiting = (park_capture_valid && park_capture_header)
                               || (park_skid_valid && park_skid_header);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_position      <= '0;
      park_capture_valid <= 1'b0;
      park_skid_valid    <= 1'b0;
    end else begin
      if (park_transfer) begin
        park_position <= park_position == 3'(cqe_pkg::PARK_BEATS) ? 3'd0 : park_position + 3'd1;
      end
      park_capture_valid <= park_transfer || (park_skid_valid && park_capture_valid);
      park_skid_valid    <= park_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      park_open  <= 1'b0;
      park_ready <= 1'b0;
    end else begin
      // A park beat yields the cycle after a dispatch beat is loaded. A
      // dispatch beat that waits for its core holds no park.
      park_open  <= !park_skid_next && !beat_take;
      park_ready <= !park_skid_next && !beat_take;
    end
  end

  // Loading whenever ready is high keeps the data pins off the enable logic; a beat
  // left in the capture register moves to the skid register at that edge. Both
  // registers are gated, so that no enable fans out to 129 bits.
  logic park_capture_clk;
  logic park_skid_clk;

  cqe_clock_gate u_park_capture_gate (
    .clk         (clk),
    .enable      (park_open),
    .test_enable (scan_en),
    .gated_clk   (park_capture_clk)
  );

  cqe_clock_gate u_park_skid_gate (
    .clk         (clk),
    .enable      (!park_skid_valid),
    .test_enable (scan_en),
    .gated_clk   (park_skid_clk)
  );

  always_ff @(posedge park_capture_clk) begin
    park_capture_header <= park_position == 3'd0;
    park_capture_data   <= park_data;
  end

  always_ff @(posedge park_skid_clk) begin
    park_skid_header <= park_capture_header;
    park_skid_data   <= park_capture_data;
  end

  // RESPONSE INPUT
  // The head register addresses the header memory and the tag table directly, so
  // the merge issue starts from a register. A response that arrives while the head
  // is held waits in the skid register.
  logic        resp_open;              // twin of resp_ready
  logic        resp_transfer;
  logic        resp_head_valid;
  logic [43:0] resp_head;
  logic        resp_skid_valid;
  logic [43:0] resp_skid;
  logic        resp_take;
  logic        resp_advance;
  logic        resp_skid_next;

  assign resp_transfer  = resp_valid && resp_open;
  assign resp_advance   = !resp_head_valid || resp_take;
  assign resp_skid_next = !resp_advance && (resp_skid_valid || resp_transfer);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resp_head_valid <= 1'b0;
      resp_skid_valid <= 1'b0;
    end else begin
      if (resp_advance) begin
        resp_head_valid <= resp_skid_valid || resp_transfer;
      end
      resp_skid_valid <= resp_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      resp_open  <= 1'b0;
      resp_ready <= 1'b0;
    end else begin
      resp_open  <= !resp_skid_next;
      resp_ready <= !resp_skid_next;
    end
  end

  logic resp_head_clk;
  logic resp_skid_clk;

  cqe_clock_gate u_resp_head_gate (
    .clk         (clk),
    .enable      (resp_advance),
    .test_enable (scan_en),
    .gated_clk   (resp_head_clk)
  );

  cqe_clock_gate u_resp_skid_gate (
    .clk         (clk),
    .enable      (!resp_skid_valid),
    .test_enable (scan_en),
    .gated_clk   (resp_skid_clk)
  );

  always_ff @(posedge resp_head_clk) begin
    resp_head <= resp_skid_valid ? resp_skid : {resp_record, resp_reg, resp_data};
  end

  always_ff @(posedge resp_skid_clk) begin
    resp_skid <= {resp_record, resp_reg, resp_data};
  end

  // DISPATCH REQUEST INPUT
  logic       request_open;            // twin of disp_req_ready
  logic       request_transfer;
  logic       request_capture_valid;
  logic [7:0] request_capture;
  logic       request_skid_valid;
  logic [7:0] request_skid;
  logic       request_head_valid;
  logic [7:0] request_head;
  logic       request_take;
  logic       request_skid_next;

  assign request_transfer   = disp_req_valid && request_open;
  assign request_head_valid = request_skid_valid || request_capture_valid;
  assign request_head       = request_skid_valid ? request_skid : request_capture;
  assign request_skid_next  = request_head_valid && !request_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_capture_valid <= 1'b0;
      request_skid_valid    <= 1'b0;
    end else begin
      request_capture_valid <= request_transfer || (request_skid_valid && request_capture_valid);
      request_skid_valid    <= request_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      request_open   <= 1'b0;
      disp_req_ready <= 1'b0;
    end else begin
      request_open   <= !request_skid_next;
      disp_req_ready <= !request_skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (request_open) begin
      request_capture <= disp_req_record;
    end
    if (!request_skid_valid) begin
      request_skid <= request_capture;
    end
  end

  // MEMORIES
  logic [3:0]         bank_enable;
  logic [3:0]         bank_write;
  logic [3:0][7:0]    bank_address;
  logic [3:0][127:0]  bank_write_data;
  logic [3:0][127:0]  bank_read_data;
  logic               header_enable;
  logic               header_write;
  logic [7:0]         header_address;
  logic [63:0]        header_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        header_read_data;    // live count and reserved bits unread
  /* verilator lint_on UNUSEDSIGNAL */

  cqe_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  cqe_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  cqe_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  cqe_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  cqe_sram_256x64 u_header (
    .clk        (clk),
    .enable     (header_enable),
    .write      (header_write),
    .address    (header_address),
    .write_data (header_write_data),
    .read_data  (header_read_data)
  );

  // UNIT CONNECTIONS
  logic               free_valid;
  logic [7:0]         free_record;
  logic               free_pop;
  logic               free_push;
  logic [7:0]         free_push_record;
  logic               free_next;

  logic               park_header_request;
  logic [7:0]         park_header_address;
  logic [63:0]        park_header_data;
  logic               park_header_grant;
  logic [3:0]         park_bank_request;
  logic [7:0]         park_bank_address;
  logic [1:0][127:0]  park_bank_data;
  logic [3:0]         park_bank_grant;
  logic               park_count_write;
  logic [7:0]         park_count_record;
  logic [4:0]         park_count_value;
  logic               park_count_accept;
  logic               park_ready_push;
  logic [7:0]         park_ready_record;
  logic               park_ready_accept;
  logic               park_done;
  logic [7:0]         park_done_number;

  logic               merge_header_request;
  logic [7:0]         merge_header_address;
  logic               merge_header_grant;
  logic [7:0]         merge_count_record;
  logic [4:0]         merge_count_value;
  logic               merge_count_claim;
  logic               merge_count_write;
  logic [7:0]         merge_count_write_record;
  logic [4:0]         merge_count_write_value;
  logic               merge_bank_request;
  logic               merge_bank_write;
  logic [1:0]         merge_bank;
  logic [7:0]         merge_bank_address;
  logic [127:0]       merge_bank_write_data;
  logic               merge_bank_grant;
  logic               merge_ready_push;
  logic [7:0]         merge_ready_record;
  logic               merge_drop;
  logic [1:0]         merges_in_flight;
  logic               issue_allowed;

  logic               dispatch_header_request;
  logic [7:0]         dispatch_header_address;
  logic               dispatch_header_grant;
  logic [3:0]         dispatch_bank_request;
  logic [7:0]         dispatch_bank_address;
  logic               dispatch_bank_grant;
  logic [3:0]         dispatch_bank_claim;
  logic [3:0]         merge_bank_claim;
  logic               beat_valid;
  logic [127:0]       beat_data;
  logic               beat_last;

  logic               ready_head_valid;
  logic [7:0]         ready_head_record;
  logic               ready_pop;

  // UNITS
  cqe_free_list u_free_list (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .pop         (free_pop),
    .push        (free_push),
    .push_record (free_push_record),
    .head_valid  (free_valid),
    .head_record (free_record),
    .free_next   (free_next)
  );

  cqe_park_assembler u_park (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .beat_valid     (park_head_valid),
    .beat_header    (park_head_header),
    .beat_data      (park_head_data),
    .beat_take      (park_take),
    .header_waiting (park_header_waiting),
    .free_valid     (free_valid),
    .free_record    (free_record),
    .free_pop       (free_pop),
    .header_request (park_header_request),
    .header_address (park_header_address),
    .header_data    (park_header_data),
    .header_grant   (park_header_grant),
    .bank_request   (park_bank_request),
    .bank_address   (park_bank_address),
    .bank_data      (park_bank_data),
    .bank_grant     (park_bank_grant),
    .bank_busy      (dispatch_bank_claim | merge_bank_claim),
    .count_write    (park_count_write),
    .count_record   (park_count_record),
    .count_value    (park_count_value),
    .count_accept   (park_count_accept),
    .ready_push     (park_ready_push),
    .ready_record   (park_ready_record),
    .ready_accept   (park_ready_accept),
    .done           (park_done),
    .done_record    (park_done_number)
  );

  cqe_tag_table u_tag_table (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .merge_claim  (merge_count_claim),
    .merge_write  (merge_count_write),
    .merge_record (merge_count_write_record),
    .merge_count  (merge_count_write_value),
    .park_write   (park_count_write),
    .park_record  (park_count_record),
    .park_count   (park_count_value),
    .park_accept  (park_count_accept),
    .read_record  (merge_count_record),
    .read_count   (merge_count_value)
  );

  cqe_merge_pipeline u_merge (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .response_valid     (resp_head_valid),
    .response_record    (resp_head[43:36]),
    .response_register  (resp_head[35:32]),
    .response_data      (resp_head[31:0]),
    .response_take      (resp_take),
    .issue_allowed      (issue_allowed),
    .header_request     (merge_header_request),
    .header_address     (merge_header_address),
    .header_grant       (merge_header_grant),
    .header_mask        (header_read_data[31:16]),
    .count_record       (merge_count_record),
    .count_value        (merge_count_value),
    .count_claim        (merge_count_claim),
    .count_write        (merge_count_write),
    .count_write_record (merge_count_write_record),
    .count_write_value  (merge_count_write_value),
    .bank_request       (merge_bank_request),
    .bank_write         (merge_bank_write),
    .bank               (merge_bank),
    .bank_address       (merge_bank_address),
    .bank_write_data    (merge_bank_write_data),
    .bank_grant         (merge_bank_grant),
    .bank_read_data     (bank_read_data),
    .ready_push         (merge_ready_push),
    .ready_record       (merge_ready_record),
    .drop               (merge_drop),
    .in_flight          (merges_in_flight)
  );

  cqe_completion_queue u_completion_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .merge_push       (merge_ready_push),
    .merge_record     (merge_ready_record),
    .merges_in_flight (merges_in_flight),
    .issue_allowed    (issue_allowed),
    .park_push        (park_ready_push),
    .park_record      (park_ready_record),
    .park_accept      (park_ready_accept),
    .head_valid       (ready_head_valid),
    .head_record      (ready_head_record),
    .pop              (ready_pop)
  );

  cqe_dispatch_reader u_dispatch (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .slice_index       (index),
    .request_valid     (request_head_valid),
    .request_record    (request_head),
    .request_take      (request_take),
    .header_request    (dispatch_header_request),
    .header_address    (dispatch_header_address),
    .header_grant      (dispatch_header_grant),
    .header_pc         (header_read_data[63:32]),
    .header_mask       (header_read_data[31:16]),
    .header_banks      (header_read_data[3:0]),
    .bank_request      (dispatch_bank_request),
    .bank_address      (dispatch_bank_address),
    .bank_grant        (dispatch_bank_grant),
    .bank_claim        (dispatch_bank_claim),
    .bank_read_data    (bank_read_data),
    .free_push         (free_push),
    .free_record       (free_push_record),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_take         (beat_take)
  );

  cqe_bank_arbiter u_arbiter (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .dispatch_request        (dispatch_bank_request),
    .dispatch_address        (dispatch_bank_address),
    .dispatch_grant          (dispatch_bank_grant),
    .dispatch_header_request (dispatch_header_request),
    .dispatch_header_address (dispatch_header_address),
    .dispatch_header_grant   (dispatch_header_grant),
    .merge_request           (merge_bank_request),
    .merge_write             (merge_bank_write),
    .merge_bank              (merge_bank),
    .merge_address           (merge_bank_address),
    .merge_write_data        (merge_bank_write_data),
    .merge_grant             (merge_bank_grant),
    .merge_header_request    (merge_header_request),
    .merge_header_address    (merge_header_address),
    .merge_header_grant      (merge_header_grant),
    .park_request            (park_bank_request),
    .park_address            (park_bank_address),
    .park_write_data         (park_bank_data),
    .park_grant              (park_bank_grant),
    .park_header_request     (park_header_request),
    .park_header_address     (park_header_address),
    .park_header_data        (park_header_data),
    .park_header_grant       (park_header_grant),
    .bank_enable             (bank_enable),
    .bank_write              (bank_write),
    .bank_address            (bank_address),
    .bank_write_data         (bank_write_data),
    .header_enable           (header_enable),
    .header_write            (header_write),
    .header_address          (header_address),
    .header_write_data       (header_write_data)
  );

  assign merge_bank_claim = merge_bank_request ? 4'(1) << merge_bank : 4'd0;

  // OUTPUT REGISTERS
  logic ready_load;
  logic disp_load;

  assign ready_load      = !ready_valid || ready_ready;
  assign ready_pop       = ready_head_valid && ready_load;
  assign disp_load       = !disp_valid || disp_ready;
  assign beat_take       = beat_valid && disp_load;
  assign disp_valid_next = disp_load ? beat_valid : disp_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      park_has_free   <= 1'b0;
      park_done_valid <= 1'b0;
      resp_drop       <= 1'b0;
      ready_valid     <= 1'b0;
      disp_valid      <= 1'b0;
    end else begin
      park_has_free   <= free_next;
      park_done_valid <= park_done;
      resp_drop       <= merge_drop;
      ready_valid     <= ready_pop || (ready_valid && !ready_ready);
      disp_valid      <= disp_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (park_done) begin
      park_done_record <= park_done_number;
    end
    if (ready_pop) begin
      ready_record <= ready_head_record;
    end
  end

  // The dispatch beat register is gated, so that disp_ready drives one gate enable
  // instead of 129 register enables.
  logic disp_clk;

  cqe_clock_gate u_disp_gate (
    .clk         (clk),
    .enable      (beat_take),
    .test_enable (scan_en),
    .gated_clk   (disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_data <= beat_data;
  end

  // The last flag is a control output, so it is reset like disp_valid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      disp_last <= 1'b0;
    end else if (beat_take) begin
      disp_last <= beat_last;
    end
  end

endmodule
