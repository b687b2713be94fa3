// Pin register of one response port with a registered ready.
module cqe_response_port
  import cqe_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                ports_reset_n,
  input  logic                ports_open,
  input  logic                scan_en,
  // pins
  input  logic                resp_valid,
  output logic                resp_ready,
  input  logic [TAG_BITS-1:0] resp_tag,
  input  logic [3:0]          resp_reg,
  input  logic [31:0]         resp_data,
  // steering
  output logic                main_valid,
  output logic                skid_valid,
  output logic [TAG_BITS-1:0] main_tag,
  output logic [TAG_BITS-1:0] skid_tag,
  output logic [3:0]          main_reg,
  output logic [3:0]          skid_reg,
  output logic [31:0]         main_data,
  output logic [31:0]         skid_data,
  input  logic                main_pop,
  input  logic                skid_pop
);

  logic                accepting;       // twin of resp_ready for internal use
  logic                accepting_next;
  logic                arrival;
  logic                main_load;
  logic                skid_to_main;
  logic                pin_to_main;
  logic                pin_to_skid;
  logic                skid_kept;
  logic                skid_valid_next;
  logic                main_clk;
  logic                skid_clk;

  // SKID BUFFER
  // The skid entry may leave ahead of a main entry for another slice, so a
  // full slice queue holds no response for another slice. It leaves only
  // while the main entry stays.
  assign arrival = resp_valid && accepting;
  assign main_load = !main_valid || main_pop;
  assign skid_kept = skid_valid && !skid_pop;
  assign skid_to_main = main_load && skid_valid;
  assign pin_to_main = main_load && !skid_valid && arrival;
  assign pin_to_skid = !main_load && arrival;
  assign skid_valid_next = !main_load && (skid_kept || arrival);
  assign accepting_next = ports_open && !skid_valid_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= !main_load || skid_valid || arrival;
      skid_valid <= skid_valid_next;
    end
  end

  // READY
  // Reset one edge ahead of the port's logic: see cqe_reset_control.
  always_ff @(posedge clk) begin
    if (!ports_reset_n) begin
      accepting <= 1'b0;
      resp_ready <= 1'b0;
    end else begin
      accepting <= accepting_next;
      resp_ready <= accepting_next;
    end
  end

  cqe_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (skid_to_main || pin_to_main),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_tag <= skid_tag;
      main_reg <= skid_reg;
      main_data <= skid_data;
    end else begin
      main_tag <= resp_tag;
      main_reg <= resp_reg;
      main_data <= resp_data;
    end
  end

  cqe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pin_to_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag <= resp_tag;
    skid_reg <= resp_reg;
    skid_data <= resp_data;
  end

endmodule
