// Grants each payload bank and the header memory to one requester a cycle and drives their pins.
module cqe_bank_arbiter (
  input  logic              clk,
  input  logic              rst_n,

  // dispatch reads
  input  logic [3:0]        dispatch_request,
  input  logic [7:0]        dispatch_address,
  output logic              dispatch_grant,
  input  logic              dispatch_header_request,
  input  logic [7:0]        dispatch_header_address,
  output logic              dispatch_header_grant,

  // merge accesses
  input  logic              merge_request,
  input  logic              merge_write,
  input  logic [1:0]        merge_bank,
  input  logic [7:0]        merge_address,
  input  logic [127:0]      merge_write_data,
  output logic              merge_grant,
  input  logic              merge_header_request,
  input  logic [7:0]        merge_header_address,
  output logic              merge_header_grant,

  // park writes
  input  logic [3:0]        park_request,
  input  logic [7:0]        park_address,
  input  logic [1:0][127:0] park_write_data,   // word for the even and for the odd banks
  output logic [3:0]        park_grant,
  input  logic              park_header_request,
  input  logic [7:0]        park_header_address,
  input  logic [63:0]       park_header_data,
  output logic              park_header_grant,

  // payload bank pins
  output logic [3:0]        bank_enable,
  output logic [3:0]        bank_write,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][127:0] bank_write_data,

  // header memory pins
  output logic              header_enable,
  output logic              header_write,
  output logic [7:0]        header_address,
  output logic [63:0]       header_write_data
);

  // PAYLOAD REQUESTS PER BANK
  logic [3:0] merge_bank_request;
  logic [3:0] merge_bank_grant;
  logic [3:0] dispatch_bank_grant;
  logic       any_collision;
  logic       merge_turn;          // the merge wins the next dispatch collision
  logic       merge_refused;

  assign merge_bank_request = merge_request ? 4'(1) << merge_bank : 4'd0;
  assign any_collision      = merge_request && dispatch_request[merge_bank];

  // dispatch read against merge, alternating winners
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_turn <= 1'b0;
    end else if (any_collision) begin
      merge_turn <= !merge_turn;
    end
  end

  // A dispatch read gets all of its banks or none. The merge uses one bank, so a
  // collision is a test of that bank alone, which keeps the merge hold shallow.
  assign merge_refused       = any_collision && !merge_turn;
  assign merge_grant         = merge_request && !merge_refused;
  assign merge_bank_grant    = merge_grant ? merge_bank_request : 4'd0;
  assign dispatch_grant      = dispatch_request != 4'd0 && !(any_collision && merge_turn);
  assign dispatch_bank_grant = dispatch_grant ? dispatch_request : 4'd0;

  // park writes lose to both
  assign park_grant = park_request & ~merge_bank_request & ~dispatch_bank_grant;

  // PAYLOAD PINS
  for (genvar index = 0; index < 4; index++) begin : g_bank
    assign bank_enable[index] = dispatch_bank_grant[index] || merge_bank_grant[index]
                                || park_grant[index];
    assign bank_write[index]  = merge_bank_grant[index] ? merge_write : park_grant[index];

    always_comb begin
      if (dispatch_bank_grant[index]) begin
        bank_address[index] = dispatch_address;
      end else if (merge_bank_request[index]) begin
        bank_address[index] = merge_address;
      end else begin
        bank_address[index] = park_address;
      end
    end

    assign bank_write_data[index] = merge_bank_request[index] ? merge_write_data
                                                              : park_write_data[index % 2];
  end

  // HEADER MEMORY
  assign merge_header_grant    = merge_header_request;
  assign dispatch_header_grant = dispatch_header_request && !merge_header_request;
  assign park_header_grant     = park_header_request && !merge_header_request
                                 && !dispatch_header_request;

  assign header_enable     = merge_header_request || dispatch_header_request || park_header_request;
  assign header_write      = park_header_grant;
  assign header_write_data = park_header_data;

  always_comb begin
    if (merge_header_request) begin
      header_address = merge_header_address;
    end else if (dispatch_header_request) begin
      header_address = dispatch_header_address;
    end else begin
      header_address = park_header_address;
    end
  end

endmodule
