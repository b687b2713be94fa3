// Response pin registers and steering of each response into its slice's queue, in arrival order.
module cqe_response_steering
  import cqe_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                ports_reset_n,
  input  logic                                ports_open,
  input  logic                                scan_en,
  // response pins
  input  logic [RESP_PORTS-1:0]               resp_valid,
  output logic [RESP_PORTS-1:0]               resp_ready,
  input  logic [RESP_PORTS-1:0][TAG_BITS-1:0] resp_tag,
  input  logic [RESP_PORTS-1:0][3:0]          resp_reg,
  input  logic [RESP_PORTS-1:0][31:0]         resp_data,
  // slices
  output logic [SLICES-1:0]                   slice_resp_valid,
  input  logic [SLICES-1:0]                   slice_resp_ready,
  output logic [SLICES-1:0][RECORD_BITS-1:0]  slice_resp_record,
  output logic [SLICES-1:0][3:0]              slice_resp_reg,
  output logic [SLICES-1:0][31:0]             slice_resp_data
);

  localparam int SLICE_BITS = TAG_BITS - RECORD_BITS;
  localparam int MAIN = 0;
  localparam int SKID = 1;

  logic [RESP_PORTS-1:0]                main_valid;
  logic [RESP_PORTS-1:0]                skid_valid;
  logic [RESP_PORTS-1:0][TAG_BITS-1:0]  main_tag;
  logic [RESP_PORTS-1:0][TAG_BITS-1:0]  skid_tag;
  logic [RESP_PORTS-1:0][3:0]           main_reg;
  logic [RESP_PORTS-1:0][3:0]           skid_reg;
  logic [RESP_PORTS-1:0][31:0]          main_data;
  logic [RESP_PORTS-1:0][31:0]          skid_data;
  logic [RESP_PORTS-1:0]                main_pop;
  logic [RESP_PORTS-1:0]                skid_pop;
  logic [RESP_PORTS-1:0]                main_load;
  logic [RESP_PORTS-1:0][SLICE_BITS-1:0] main_target;
  logic [RESP_PORTS-1:0][SLICE_BITS-1:0] skid_target;
  logic [RESP_PORTS-1:0]                main_waits;      // main entry held behind the other port's skid
  logic                                 main_same_slice;
  logic                                 main_port1_first;
  logic [RESP_PORTS-1:0]                main_moves;      // the main entry would move if both ports offered it
  logic [RESP_PORTS-1:0]                skid_first;      // the skid entry is the port's offer
  logic [RESP_PORTS-1:0]                offer_valid;
  logic [RESP_PORTS-1:0][SLICE_BITS-1:0] target;
  logic [RESP_PORTS-1:0][TAG_BITS-1:0]  offer_tag;
  logic [RESP_PORTS-1:0][3:0]           offer_reg;
  logic [RESP_PORTS-1:0][31:0]          offer_data;
  logic [RESP_PORTS-1:0]                rest_valid;      // the entry that is not offered
  logic [RESP_PORTS-1:0][SLICE_BITS-1:0] rest_target;
  logic [RESP_PORTS-1:0]                blocked;
  logic [RESP_PORTS-1:0]                pop;

  // Port 1's entry arrived before port 0's, index [port 0 entry][port 1 entry]
  logic [1:0][1:0]                      port1_older;
  logic [1:0][1:0]                      port1_older_next;
  logic [RESP_PORTS-1:0][1:0]           main_from_skid;  // [port][entry]: the entry's next content was in the skid
  logic [RESP_PORTS-1:0][1:0]           entry_new;       // [port][entry]: the entry's next content arrives now

  logic                                 same_slice;
  logic                                 port1_first;
  logic [SLICES-1:0]                    room_one;
  logic [SLICES-1:0]                    room_two;
  logic [SLICES-1:0]                    hit0;
  logic [SLICES-1:0]                    hit1;
  logic [SLICES-1:0]                    want1;
  logic [SLICES-1:0]                    swap;

  // PIN REGISTERS
  for (genvar p = 0; p < RESP_PORTS; p++) begin : g_port
    cqe_response_port u_port (
      .clk           (clk),
      .reset_n       (reset_n),
      .ports_reset_n (ports_reset_n),
      .ports_open    (ports_open),
      .scan_en       (scan_en),
      .resp_valid    (resp_valid[p]),
      .resp_ready    (resp_ready[p]),
      .resp_tag      (resp_tag[p]),
      .resp_reg      (resp_reg[p]),
      .resp_data     (resp_data[p]),
      .main_valid    (main_valid[p]),
      .skid_valid    (skid_valid[p]),
      .main_tag      (main_tag[p]),
      .skid_tag      (skid_tag[p]),
      .main_reg      (main_reg[p]),
      .skid_reg      (skid_reg[p]),
      .main_data     (main_data[p]),
      .skid_data     (skid_data[p]),
      .main_pop      (main_pop[p]),
      .skid_pop      (skid_pop[p])
    );

    assign main_target[p] = main_tag[p][TAG_BITS-1 -: SLICE_BITS];
    assign skid_target[p] = skid_tag[p][TAG_BITS-1 -: SLICE_BITS];
    assign main_load[p] = !main_valid[p] || main_pop[p];

    // Where each entry's next content comes from
    assign main_from_skid[p][MAIN] = main_load[p] && skid_valid[p];
    assign main_from_skid[p][SKID] = !main_load[p] && skid_valid[p];
    assign entry_new[p][MAIN] = main_load[p] && !skid_valid[p];
    assign entry_new[p][SKID] = !main_load[p] && !skid_valid[p];
  end

  // ARRIVAL ORDER
  // An entry that arrives now is younger than every held entry, and two that
  // arrive together go port 0's first.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      for (int y = 0; y < 2; y++) begin
        if (entry_new[1][y]) begin
          port1_older_next[x][y] = 1'b0;
        end else if (entry_new[0][x]) begin
          port1_older_next[x][y] = 1'b1;
        end else begin
          port1_older_next[x][y] = port1_older[main_from_skid[0][x]][main_from_skid[1][y]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    port1_older <= port1_older_next;
  end

  // OFFERS
  // Each port offers one entry a cycle. The skid entry goes ahead of its main
  // entry when that one targets another slice and cannot move, for its
  // slice's room or behind an older response for its slice, so that a
  // response never waits for another slice's queue. Whether a main entry
  // moves is decided as if both ports offered their main entries, the
  // steering's rule below.
  assign main_waits[0] = skid_valid[1] && (skid_target[1] == main_target[0]) && port1_older[MAIN][SKID];
  assign main_waits[1] = skid_valid[0] && (skid_target[0] == main_target[1]) && !port1_older[SKID][MAIN];
  assign main_same_slice = main_valid[0] && main_valid[1] && (main_target[0] == main_target[1]);
  assign main_port1_first = main_same_slice && port1_older[MAIN][MAIN];

  always_comb begin
    if (main_same_slice) begin
      main_moves[0] = room_one[main_target[0]]
                      && (!main_port1_first || (room_two[main_target[0]] && !main_waits[0]));
      main_moves[1] = room_one[main_target[0]]
                      && (main_port1_first || (room_two[main_target[0]] && !main_waits[1]));
    end else begin
      main_moves[0] = main_valid[0] && room_one[main_target[0]] && !main_waits[0];
      main_moves[1] = main_valid[1] && room_one[main_target[1]] && !main_waits[1];
    end
  end

  for (genvar p = 0; p < RESP_PORTS; p++) begin : g_offer
    assign skid_first[p] = skid_valid[p] && (skid_target[p] != main_target[p]) && !main_moves[p];
    assign offer_valid[p] = main_valid[p];
    assign target[p] = skid_first[p] ? skid_target[p] : main_target[p];
    assign offer_tag[p] = skid_first[p] ? skid_tag[p] : main_tag[p];
    assign offer_reg[p] = skid_first[p] ? skid_reg[p] : main_reg[p];
    assign offer_data[p] = skid_first[p] ? skid_data[p] : main_data[p];
    assign rest_valid[p] = skid_valid[p];
    assign rest_target[p] = skid_first[p] ? main_target[p] : skid_target[p];
    assign main_pop[p] = pop[p] && !skid_first[p];
    assign skid_pop[p] = pop[p] && skid_first[p];
  end

  // STEERING
  // Port 0 goes first unless port 1's offer arrived in an earlier cycle. An
  // offer also waits while the other port holds an older response for the
  // same slice that it does not offer.
  assign same_slice = offer_valid[0] && offer_valid[1] && (target[0] == target[1]);
  assign port1_first = same_slice && port1_older[skid_first[0]][skid_first[1]];
  assign blocked[0] = rest_valid[1] && (rest_target[1] == target[0]) && port1_older[skid_first[0]][!skid_first[1]];
  assign blocked[1] = rest_valid[0] && (rest_target[0] == target[1]) && !port1_older[!skid_first[0]][skid_first[1]];

  always_comb begin
    if (same_slice) begin
      pop[0] = room_one[target[0]] && (!port1_first || (room_two[target[0]] && !blocked[0]));
      pop[1] = room_one[target[0]] && (port1_first || (room_two[target[0]] && !blocked[1]));
    end else begin
      pop[0] = offer_valid[0] && room_one[target[0]] && !blocked[0];
      pop[1] = offer_valid[1] && room_one[target[1]] && !blocked[1];
    end
  end

  // SLICE QUEUES
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    assign hit0[s] = pop[0] && (target[0] == SLICE_BITS'(s));
    assign hit1[s] = pop[1] && (target[1] == SLICE_BITS'(s));
    // Taken from the targets rather than the pops: whenever the queue takes
    // a response, both give the same order
    assign want1[s] = offer_valid[1] && (target[1] == SLICE_BITS'(s));
    assign swap[s] = want1[s] && (!same_slice || port1_first);

    cqe_response_queue u_queue (
      .clk              (clk),
      .reset_n          (reset_n),
      .scan_en          (scan_en),
      .first_valid      (hit0[s] || hit1[s]),
      .second_valid     (hit0[s] && hit1[s]),
      .first_from_port1 (swap[s]),
      .port_record      ({offer_tag[1][RECORD_BITS-1:0], offer_tag[0][RECORD_BITS-1:0]}),
      .port_reg         (offer_reg),
      .port_data        (offer_data),
      .room_one         (room_one[s]),
      .room_two         (room_two[s]),
      .resp_valid       (slice_resp_valid[s]),
      .resp_ready       (slice_resp_ready[s]),
      .resp_record      (slice_resp_record[s]),
      .resp_reg         (slice_resp_reg[s]),
      .resp_data        (slice_resp_data[s])
    );
  end

endmodule
