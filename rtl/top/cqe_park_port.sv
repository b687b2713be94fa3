// Park pin register of one core with packet framing, refusal and tag return.
module cqe_park_port
  import cqe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 ports_reset_n,
  input  logic                 ports_open,
  input  logic                 scan_en,
  // core pins
  input  logic                 core_park_valid,
  output logic                 core_park_ready,
  input  logic [BEAT_BITS-1:0] core_park_data,
  output logic                 core_park_tag_valid,
  output logic [TAG_BITS-1:0]  core_park_tag,
  output logic                 core_park_refused,
  // park crossbar
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic                 park_waiting,
  input  logic                 connected,
  input  logic                 refuse,
  input  logic                 beat_take,
  input  logic                 tag_return_valid,
  input  logic [TAG_BITS-1:0]  tag_return,
  // configuration decoder
  output logic                 config_valid,
  output logic [CORES-1:0]     config_dispatch_mask,
  output logic [SLICES-1:0]    config_slice_mask,
  output logic                 config_error_clear
);

  localparam int COUNT_BITS = $clog2(PARK_BEATS + 1);

  logic                  accepting;        // twin of core_park_ready for internal use
  logic                  accepting_next;
  logic                  input_fire;
  logic                  input_header;
  logic                  input_last;
  logic [COUNT_BITS-1:0] beats_left;       // register beats still to arrive at the pin
  logic                  waiting_return;
  logic                  waiting_return_next;

  logic                  main_valid;
  logic                  main_header;
  logic                  main_last;
  logic [BEAT_BITS-1:0]  main_data;
  logic                  skid_valid;
  logic                  skid_header;
  logic                  skid_last;
  logic [BEAT_BITS-1:0]  skid_data;
  logic                  main_pop;
  logic                  main_load;
  logic                  skid_to_main;
  logic                  pin_to_main;
  logic                  pin_to_skid;
  logic                  main_valid_next;
  logic                  skid_valid_next;
  logic                  main_clk;
  logic                  skid_clk;
  logic                  tag_clk;

  logic                  config_take;
  logic                  discarding;
  logic                  discard_start;
  logic                  discard_take;
  logic                  discard_end;

  // INPUT FRAMING
  assign input_fire = core_park_valid && accepting;
  assign input_header = (beats_left == '0);
  assign input_last = (beats_left == COUNT_BITS'(1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left <= '0;
    end else if (input_fire) begin
      if (input_header && !core_park_data[KIND_BIT]) begin
        beats_left <= COUNT_BITS'(PARK_BEATS);
      end else if (!input_header) begin
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  // A core's next packet waits for the return or refusal of its park
  assign waiting_return_next = (input_fire && input_last)
                             || (waiting_return && !tag_return_valid && !discard_end);

  // SKID BUFFER
  assign main_pop = main_valid && (beat_take || config_take || discard_take);
  assign main_load = !main_valid || main_pop;
  assign skid_to_main = main_load && skid_valid;
  assign pin_to_main = main_load && !skid_valid && input_fire;
  assign pin_to_skid = !main_load && input_fire;
  assign main_valid_next = !main_load || skid_valid || input_fire;
  assign skid_valid_next = !main_load && (skid_valid || input_fire);
  assign accepting_next = ports_open && !skid_valid_next && !waiting_return_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      waiting_return <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
      waiting_return <= waiting_return_next;
    end
  end

  // READY
  // Reset one edge ahead of the port's logic: see cqe_reset_control.
  always_ff @(posedge clk) begin
    if (!ports_reset_n) begin
      accepting <= 1'b0;
      core_park_ready <= 1'b0;
    end else begin
      accepting <= accepting_next;
      core_park_ready <= accepting_next;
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
      main_data <= skid_data;
      main_header <= skid_header;
      main_last <= skid_last;
    end else begin
      main_data <= core_park_data;
      main_header <= input_header;
      main_last <= input_last;
    end
  end

  cqe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (pin_to_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= core_park_data;
    skid_header <= input_header;
    skid_last <= input_last;
  end

  // HEADER DECODE
  assign config_take = main_valid && main_header && main_data[KIND_BIT];
  assign park_waiting = main_valid && main_header && !main_data[KIND_BIT] && !connected;

  assign beat_valid = main_valid;
  assign beat_data = main_data;

  assign config_valid = config_take;
  assign config_dispatch_mask = main_data[DISP_MASK_LSB +: CORES];
  assign config_slice_mask = main_data[SLICE_MASK_LSB +: SLICES];
  assign config_error_clear = main_data[ERR_CLEAR_BIT];

  // REFUSAL
  assign discard_start = park_waiting && refuse;
  assign discard_take = discard_start || (discarding && main_valid);
  assign discard_end = discarding && main_valid && main_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      discarding <= 1'b0;
    end else if (discard_start) begin
      discarding <= 1'b1;
    end else if (discard_end) begin
      discarding <= 1'b0;
    end
  end

  // RETURN PINS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_park_tag_valid <= 1'b0;
      core_park_refused <= 1'b0;
    end else begin
      core_park_tag_valid <= tag_return_valid;
      core_park_refused <= discard_end;
    end
  end

  cqe_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_return_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    core_park_tag <= tag_return;
  end

endmodule
