// Port bus capture and word packing.
// Each pin is sampled on both clock edges, and the packer joins valid 16-bit
// halves into 32-bit words from the half that carries burst start. A word is
// passed on once the next half shows whether the burst goes on, so the last
// word of a burst is marked.
module rx_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_data,
  input  logic        rx_start,
  input  logic        rx_valid,
  output logic        word_valid,
  output logic [33:0] word
);

  // capture flops at the pins
  logic [17:0] rise_q;
  logic [17:0] fall_q;
  logic [17:0] rise_half;
  logic [17:0] fall_half;
  logic        fall_rst_n;

  // The falling-edge flops take their reset through one falling-edge stage,
  // so only that flop sits on a half-cycle path from the reset net. A further
  // stage would release capture later than the PHY's four idle cycles allow.
  always_ff @(negedge clk) begin
    fall_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_q <= '0;
    end else begin
      rise_q <= {rx_valid, rx_start, rx_data};
    end
  end

  always_ff @(negedge clk) begin
    if (!fall_rst_n) begin
      fall_q <= '0;
    end else begin
      fall_q <= {rx_valid, rx_start, rx_data};
    end
  end

  // the rising half precedes the falling half of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_half <= '0;
      fall_half <= '0;
    end else begin
      rise_half <= rise_q;
      fall_half <= fall_q;
    end
  end

  // packer state
  logic        in_burst;
  logic        pend_valid;
  logic        pend_first;
  logic [15:0] pend_data;
  logic        held_valid;
  logic        held_first;
  logic [31:0] held_data;
  logic        skid_valid;
  logic [33:0] skid;

  logic        in_burst_next;
  logic        pend_valid_next;
  logic        pend_first_next;
  logic [15:0] pend_data_next;
  logic        held_valid_next;
  logic        held_first_next;
  logic [31:0] held_data_next;
  logic [1:0]  emit_valid;
  logic [33:0] emit_word [2];
  logic [17:0] half;

  // two halves a cycle, in order
  always_comb begin
    in_burst_next = in_burst;
    pend_valid_next = pend_valid;
    pend_first_next = pend_first;
    pend_data_next = pend_data;
    held_valid_next = held_valid;
    held_first_next = held_first;
    held_data_next = held_data;
    emit_valid = '0;
    emit_word[0] = '0;
    emit_word[1] = '0;
    half = '0;

    for (int h = 0; h < 2; h++) begin
      half = (h == 0) ? rise_half : fall_half;
      emit_word[h] = {held_first_next, 1'b1, held_data_next};
      if (!half[17] || half[16]) begin
        // burst end or new start: the held word was the last of its burst
        emit_valid[h] = held_valid_next;
        held_valid_next = 1'b0;
        pend_valid_next = half[17];
        pend_first_next = 1'b1;
        pend_data_next = half[15:0];
        in_burst_next = half[17];
      end else if (in_burst_next && pend_valid_next) begin
        emit_word[h] = {held_first_next, 1'b0, held_data_next};
        emit_valid[h] = held_valid_next;
        held_valid_next = 1'b1;
        held_first_next = pend_first_next;
        held_data_next = {pend_data_next, half[15:0]};
        pend_valid_next = 1'b0;
      end else if (in_burst_next) begin
        pend_valid_next = 1'b1;
        pend_first_next = 1'b0;
        pend_data_next = half[15:0];
      end
    end
  end

  // A start on the falling half right after an odd-aligned burst ends two
  // words in one cycle; the second waits a cycle in the skid register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      pend_valid <= 1'b0;
      pend_first <= 1'b0;
      pend_data <= '0;
      held_valid <= 1'b0;
      held_first <= 1'b0;
      held_data <= '0;
      skid_valid <= 1'b0;
      skid <= '0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      in_burst <= in_burst_next;
      pend_valid <= pend_valid_next;
      pend_first <= pend_first_next;
      pend_data <= pend_data_next;
      held_valid <= held_valid_next;
      held_first <= held_first_next;
      held_data <= held_data_next;
      word_valid <= skid_valid || (|emit_valid);
      if (skid_valid) begin
        word <= skid;
      end else if (emit_valid[0]) begin
        word <= emit_word[0];
      end else begin
        word <= emit_word[1];
      end
      skid_valid <= (skid_valid && (|emit_valid)) || (&emit_valid);
      skid <= emit_valid[1] ? emit_word[1] : emit_word[0];
    end
  end

endmodule
