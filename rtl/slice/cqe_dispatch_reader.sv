// Reads a requested record into one of two record buffers and streams it as dispatch beats.
module cqe_dispatch_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        slice_index,

  // request buffer head
  input  logic              request_valid,
  input  logic [7:0]        request_record,
  output logic              request_take,

  // header memory
  output logic              header_request,
  output logic [7:0]        header_address,
  input  logic              header_grant,
  input  logic [31:0]       header_pc,          // read data fields
  input  logic [15:0]       header_mask,
  input  logic [3:0]        header_banks,

  // payload banks
  output logic [3:0]        bank_request,
  output logic [7:0]        bank_address,
  input  logic              bank_grant,
  output logic [3:0]        bank_claim,         // banks this cycle's read takes if granted
  input  logic [3:0][127:0] bank_read_data,

  // free list
  output logic              free_push,
  output logic [7:0]        free_record,

  // beats
  output logic              beat_valid,
  output logic [127:0]      beat_data,
  output logic              beat_last,
  input  logic              beat_take
);

  typedef enum logic [1:0] {
    FRONT_IDLE,
    FRONT_HEADER,
    FRONT_HEADER_DATA,
    FRONT_BANKS
  } front_phase_t;

  front_phase_t front_phase;
  logic         front;            // buffer being filled
  logic         out;              // buffer being streamed
  logic [2:0]   out_beat;         // 0 is the header beat

  // RECORD BUFFERS
  logic [1:0]         used;
  logic [1:0]         header_ready;
  logic [1:0]         words_ready;
  logic [7:0]         buffer_record [2];
  logic [31:0]        buffer_pc [2];
  logic [15:0]        buffer_mask [2];
  logic [3:0]         buffer_banks [2];
  logic [3:0][127:0]  buffer_words [2];
  logic               capture_valid;     // bank read granted in the previous cycle
  logic               capture_buffer;

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    logic        header_clk;
    logic [31:0] stored_pc;
    logic [15:0] stored_mask;
    logic [3:0]  stored_banks;

    cqe_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (front_phase == FRONT_HEADER_DATA && front == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
      stored_pc    <= header_pc;
      stored_mask  <= header_mask;
      stored_banks <= header_banks;
    end

    assign buffer_pc[index]    = stored_pc;
    assign buffer_mask[index]  = stored_mask;
    assign buffer_banks[index] = stored_banks;

    for (genvar word = 0; word < 4; word++) begin : g_word
      logic         word_clk;
      logic [127:0] stored_word;

      cqe_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (capture_valid && capture_buffer == 1'(index) && stored_banks[word]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored_word <= bank_read_data[word];
      end

      assign buffer_words[index][word] = stored_word;
    end
  end

  // FRONT END
  // The live banks are read in the cycle of the header read data, straight from
  // the header memory's output, so that the first word follows the header beat
  // without a gap. A refused read retries from a register.
  logic [3:0] read_banks;
  logic       bank_done;
  logic       front_finish;

  assign request_take = front_phase == FRONT_IDLE && request_valid && !used[front];

  always_comb begin
    header_request = 1'b0;
    header_address = buffer_record[front];
    bank_request   = 4'd0;
    bank_claim     = 4'd0;
    case (front_phase)
      FRONT_IDLE: begin
        header_request = request_take;
        header_address = request_record;
      end
      FRONT_HEADER: begin
        header_request = 1'b1;
      end
      FRONT_HEADER_DATA: begin
        bank_request = header_banks;
        bank_claim   = header_banks;
      end
      FRONT_BANKS: begin
        bank_request = read_banks;
        bank_claim   = read_banks;
      end
      default: begin
      end
    endcase
  end

  assign bank_address = buffer_record[front];
  assign bank_done    = (front_phase == FRONT_BANKS || front_phase == FRONT_HEADER_DATA) && bank_grant;
  assign front_finish = bank_done || (front_phase == FRONT_HEADER_DATA && header_banks == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_phase <= FRONT_IDLE;
      front       <= 1'b0;
    end else begin
      case (front_phase)
        FRONT_IDLE: begin
          if (request_take) begin
            front_phase <= header_grant ? FRONT_HEADER_DATA : FRONT_HEADER;
          end
        end
        FRONT_HEADER: begin
          if (header_grant) begin
            front_phase <= FRONT_HEADER_DATA;
          end
        end
        default: begin
          if (front_finish) begin
            front_phase <= FRONT_IDLE;
          end else begin
            front_phase <= FRONT_BANKS;
          end
        end
      endcase
      if (front_finish) begin
        front <= !front;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_take) begin
      buffer_record[front] <= request_record;
    end
    if (front_phase == FRONT_HEADER_DATA) begin
      read_banks <= header_banks;
    end
  end

  // The record is released once its banks have been read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      free_push     <= 1'b0;
    end else begin
      capture_valid <= bank_done;
      free_push     <= front_finish;
    end
  end

  always_ff @(posedge clk) begin
    capture_buffer <= front;
    free_record    <= buffer_record[front];
  end

  // STREAMING
  // The header beat of a record that is next to stream goes straight from the
  // header memory's output to the beat register, and the first word of the bank
  // read follows it straight from the bank's output. A header beat that cannot
  // leave at once waits in its record buffer like every later one.
  logic         header_direct;
  logic         word_direct;
  logic [31:0]  out_pc;
  logic [15:0]  out_mask;
  logic [3:0]   out_banks;
  logic [2:0]   out_beats;
  logic [127:0] header_beat;

  assign header_direct = front_phase == FRONT_HEADER_DATA && front == out && out_beat == 3'd0;
  assign word_direct   = capture_valid && capture_buffer == out && out_beat == 3'd1;
  assign out_pc        = header_direct ? header_pc : buffer_pc[out];
  assign out_mask      = header_direct ? header_mask : buffer_mask[out];
  assign out_banks     = buffer_banks[out];
  assign out_beats     = 3'(out_banks[0]) + 3'(out_banks[1]) + 3'(out_banks[2]) + 3'(out_banks[3]);

  always_comb begin
    header_beat = '0;
    header_beat[cqe_pkg::PC_LSB +: 32]   = out_pc;
    header_beat[cqe_pkg::MASK_LSB +: 16] = out_mask;
    header_beat[cqe_pkg::TAG_LSB +: 10]  = {slice_index, buffer_record[out]};
  end

  always_comb begin
    if (out_beat == 3'd0) begin
      beat_valid = used[out] && (header_ready[out] || header_direct);
      beat_data  = header_beat;
    end else if (word_direct) begin
      beat_valid = used[out];
      beat_data  = bank_read_data[0];
    end else begin
      beat_valid = used[out] && words_ready[out];
      beat_data  = buffer_words[out][2'(out_beat - 3'd1)];
    end
  end

  assign beat_last = header_direct ? header_banks == 4'd0 : out_beat == out_beats;

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used         <= '0;
      header_ready <= '0;
      words_ready  <= '0;
      out          <= 1'b0;
      out_beat     <= '0;
    end else begin
      if (request_take) begin
        used[front] <= 1'b1;
      end
      if (front_phase == FRONT_HEADER_DATA) begin
        header_ready[front] <= 1'b1;
        if (header_banks == 4'd0) begin
          words_ready[front] <= 1'b1;
        end
      end
      if (capture_valid) begin
        words_ready[capture_buffer] <= 1'b1;
      end
      // a finished record clears its buffer, also over the sets above
      if (beat_take) begin
        if (beat_last) begin
          used[out]         <= 1'b0;
          header_ready[out] <= 1'b0;
          words_ready[out]  <= 1'b0;
          out               <= !out;
          out_beat          <= '0;
        end else begin
          out_beat <= out_beat + 3'd1;
        end
      end
    end
  end

endmodule
