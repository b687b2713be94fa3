// Original and mutated dispatch reader side by side, with the slice's rules on the beat handshake and the grants.
module miter (
  input logic              clk,
  input logic              rst_n,
  input logic [1:0]        slice_index,
  input logic              request_valid,
  input logic [7:0]        request_record,
  input logic              header_grant,
  input logic [31:0]       header_pc,
  input logic [15:0]       header_mask,
  input logic [3:0]        header_banks,
  input logic              bank_grant,
  input logic [3:0][127:0] bank_read_data,
  input logic              beat_ready
);

  logic         gold_take, gate_take;
  logic         gold_header_request, gate_header_request;
  logic [7:0]   gold_header_address, gate_header_address;
  logic [3:0]   gold_bank_request, gate_bank_request;
  logic [7:0]   gold_bank_address, gate_bank_address;
  logic [3:0]   gold_claim, gate_claim;
  logic         gold_free, gate_free;
  logic [7:0]   gold_free_record, gate_free_record;
  logic         gold_valid, gate_valid;
  logic [127:0] gold_data, gate_data;
  logic         gold_last, gate_last;
  logic         beat_take;
  logic         header_granted;
  logic         bank_granted;

  // The slice takes a beat only while it is valid (beat_take = beat_valid && disp_load).
  assign beat_take = gold_valid && beat_ready;

  // The bank arbiter grants the header memory and the payload banks only to a
  // request (dispatch_header_grant, and dispatch_grant = dispatch_request != 0 && ...).
  assign header_granted = header_grant && gold_header_request;
  assign bank_granted   = bank_grant && gold_bank_request != 4'd0;

  cqe_dispatch_reader_gold gold (
    .clk, .rst_n, .scan_en (1'b0), .slice_index, .request_valid, .request_record, .request_take (gold_take),
    .header_request (gold_header_request), .header_address (gold_header_address), .header_grant (header_granted), .header_pc,
    .header_mask, .header_banks, .bank_request (gold_bank_request), .bank_address (gold_bank_address),
    .bank_grant (bank_granted), .bank_claim (gold_claim), .bank_read_data, .free_push (gold_free), .free_record (gold_free_record),
    .beat_valid (gold_valid), .beat_data (gold_data), .beat_last (gold_last), .beat_take
  );

  cqe_dispatch_reader_gate gate (
    .clk, .rst_n, .scan_en (1'b0), .slice_index, .request_valid, .request_record, .request_take (gate_take),
    .header_request (gate_header_request), .header_address (gate_header_address), .header_grant (header_granted), .header_pc,
    .header_mask, .header_banks, .bank_request (gate_bank_request), .bank_address (gate_bank_address),
    .bank_grant (bank_granted), .bank_claim (gate_claim), .bank_read_data, .free_push (gate_free), .free_record (gate_free_record),
    .beat_valid (gate_valid), .beat_data (gate_data), .beat_last (gate_last), .beat_take
  );

  always @* assert ({gold_take, gold_header_request, gold_header_address, gold_bank_request, gold_bank_address,
                     gold_claim, gold_free, gold_free_record, gold_valid, gold_data, gold_last} ==
                    {gate_take, gate_header_request, gate_header_address, gate_bank_request, gate_bank_address,
                     gate_claim, gate_free, gate_free_record, gate_valid, gate_data, gate_last});

endmodule
