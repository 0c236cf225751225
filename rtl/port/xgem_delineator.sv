// Burst and XGEM frame delineation.
// We take one word a cycle from the receive FIFO, check the burst header and
// each XGEM header by its HEC, and pass a header, its payload words and an end
// marker to reassembly for every fragment. Idle and encrypted frames are
// skipped, the rest of a burst is discarded after a header error, and the
// trailer is compared with the running BIP-32.
module xgem_delineator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_abort,
  input  logic        enable,
  input  logic [15:0] slot_time,

  input  logic        in_valid,
  input  logic [33:0] in_word,
  output logic        in_ready,

  output logic        ev_valid,
  output logic [1:0]  ev_kind,
  output logic [31:0] ev_data,
  output logic [2:0]  ev_bytes,
  output logic [15:0] ev_port_id,
  output logic        ev_lf,
  output logic        ev_key_bad,
  output logic        ev_bad,
  output logic [15:0] ev_slot,
  input  logic        ev_ready,

  output logic        count_burst,
  output logic        count_burst_hec,
  output logic        count_xgem_hec,
  output logic        count_bip
);

  import fhr_pkg::*;

  typedef enum logic [2:0] {
    S_IDLE,
    S_HEADER_A,
    S_HEADER_B,
    S_PAYLOAD,
    S_SKIP,
    S_DISCARD,
    S_END
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [31:0] header_a;
  logic [15:0] header_slot;
  logic [15:0] payload_slot;
  logic [11:0] header_a_bch;
  logic        header_a_parity;
  logic [12:0] remaining;
  logic [12:0] remaining_next;
  logic [1:0]  tail_bytes;
  logic [31:0] bip;
  logic [31:0] bip_next;
  logic        frag_open;
  logic        frag_open_next;

  logic        word_first;
  logic        word_last;
  logic [31:0] word;
  logic        out_free;
  logic        take;
  logic        emit;
  logic [1:0]  emit_kind;
  logic [2:0]  emit_bytes;
  logic        emit_key_bad;
  logic        emit_bad;

  assign word_first = in_word[33];
  assign word_last = in_word[32];
  assign word = in_word[31:0];
  assign out_free = !ev_valid || ev_ready;

  // header checks
  logic        burst_hec_ok;
  logic        xgem_hec_ok;
  logic [13:0] pli;
  logic [12:0] pli_words;
  logic [15:0] port_id;
  logic [1:0]  key_index;

  // The BCH remainder is linear in the data bits: check bit r is the parity
  // of the data bits under a fixed mask. Written so, each check bit is a
  // balanced parity tree rather than the long chain of the shift register.
  function automatic logic [12*51-1:0] bch_masks();
    logic [12*51-1:0] masks;
    logic [11:0]      remainder;
    masks = '0;
    for (int i = 0; i < 51; i++) begin
      remainder = hec_bch(51'(1) << i, 51);
      for (int r = 0; r < 12; r++) begin
        masks[51 * r + i] = remainder[r];
      end
    end
    return masks;
  endfunction

  localparam logic [12*51-1:0] BCH_MASKS = bch_masks();

  function automatic logic [11:0] bch_of(input logic [50:0] data);
    logic [11:0] remainder;
    for (int r = 0; r < 12; r++) begin
      remainder[r] = ^(data & BCH_MASKS[51 * r +: 51]);
    end
    return remainder;
  endfunction

  logic [11:0] word_b_bch;

  assign word_b_bch = bch_of({32'h0, word[31:13]});
  assign burst_hec_ok = (word[12:1] == word_b_bch) && !(^word);
  // Word A's share is computed when it arrives and only word B's share is
  // left for this cycle.
  assign xgem_hec_ok = (word[12:1] == (header_a_bch ^ word_b_bch)) && (header_a_parity == (^word));
  assign pli = header_a[31:18];
  assign pli_words = 13'(({1'b0, pli} + 15'd3) >> 2);
  assign key_index = header_a[17:16];
  assign port_id = header_a[15:0];

  always_comb begin
    state_next = state;
    remaining_next = remaining;
    bip_next = bip;
    frag_open_next = frag_open;
    take = 1'b0;
    emit = 1'b0;
    emit_kind = EV_DATA;
    emit_bytes = 3'd4;
    emit_key_bad = 1'b0;
    emit_bad = 1'b0;
    count_burst = 1'b0;
    count_burst_hec = 1'b0;
    count_xgem_hec = 1'b0;
    count_bip = 1'b0;

    if (rx_abort) begin
      // the rx side is in reset: close the open fragment as bad
      state_next = S_IDLE;
      if (frag_open && out_free) begin
        emit = 1'b1;
        emit_kind = EV_END;
        emit_bad = 1'b1;
        frag_open_next = 1'b0;
      end
    end else if (!out_free) begin
      state_next = state;
    end else if (state == S_END) begin
      emit = 1'b1;
      emit_kind = EV_END;
      frag_open_next = 1'b0;
      state_next = S_HEADER_A;
    end else if (in_valid && word_first && frag_open) begin
      // a new burst cut the fragment short; the word is taken next cycle
      emit = 1'b1;
      emit_kind = EV_END;
      emit_bad = 1'b1;
      frag_open_next = 1'b0;
      state_next = S_IDLE;
    end else if (in_valid && word_first) begin
      take = 1'b1;
      bip_next = word;
      if (!enable) begin
        state_next = S_DISCARD;
      end else if (!burst_hec_ok) begin
        count_burst = 1'b1;
        count_burst_hec = 1'b1;
        state_next = S_DISCARD;
      end else begin
        count_burst = 1'b1;
        state_next = word_last ? S_IDLE : S_HEADER_A;
      end
    end else if (in_valid) begin
      case (state)
        S_HEADER_A: begin
          take = 1'b1;
          if (word_last) begin
            count_bip = (bip != word);
            state_next = S_IDLE;
          end else begin
            bip_next = bip ^ word;
            state_next = S_HEADER_B;
          end
        end
        S_HEADER_B: begin
          take = 1'b1;
          if (word_last) begin
            // the header reaches the trailer: the rest of the burst is discarded
            state_next = S_IDLE;
          end else if (!xgem_hec_ok) begin
            count_xgem_hec = 1'b1;
            state_next = S_DISCARD;
          end else begin
            bip_next = bip ^ word;
            remaining_next = pli_words;
            if (port_id == PORT_ID_IDLE) begin
              state_next = (pli_words == '0) ? S_HEADER_A : S_SKIP;
            end else if (key_index != 2'd0) begin
              emit = 1'b1;
              emit_kind = EV_HDR;
              emit_key_bad = 1'b1;
              state_next = (pli_words == '0) ? S_HEADER_A : S_SKIP;
            end else begin
              emit = 1'b1;
              emit_kind = EV_HDR;
              frag_open_next = 1'b1;
              state_next = (pli_words == '0) ? S_END : S_PAYLOAD;
            end
          end
        end
        S_PAYLOAD: begin
          if (word_last) begin
            // the payload reaches the trailer: the fragment ends bad and the
            // trailer is discarded unchecked in the next cycle
            emit = 1'b1;
            emit_kind = EV_END;
            emit_bad = 1'b1;
            frag_open_next = 1'b0;
            state_next = S_DISCARD;
          end else begin
            take = 1'b1;
            emit = 1'b1;
            emit_kind = EV_DATA;
            if (remaining == 13'd1 && tail_bytes != 2'd0) begin
              emit_bytes = {1'b0, tail_bytes};
            end
            bip_next = bip ^ word;
            remaining_next = remaining - 13'd1;
            if (remaining == 13'd1) begin
              state_next = S_END;
            end
          end
        end
        S_SKIP: begin
          take = 1'b1;
          if (word_last) begin
            state_next = S_IDLE;
          end else begin
            bip_next = bip ^ word;
            remaining_next = remaining - 13'd1;
            if (remaining == 13'd1) begin
              state_next = S_HEADER_A;
            end
          end
        end
        S_DISCARD: begin
          take = 1'b1;
          if (word_last) begin
            state_next = S_IDLE;
          end
        end
        default: begin
          // words outside a burst are dropped
          take = 1'b1;
        end
      endcase
    end
  end

  assign in_ready = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      header_a <= '0;
      header_slot <= '0;
      payload_slot <= '0;
      header_a_bch <= '0;
      header_a_parity <= 1'b0;
      remaining <= '0;
      tail_bytes <= '0;
      bip <= '0;
      frag_open <= 1'b0;
    end else begin
      state <= state_next;
      remaining <= remaining_next;
      bip <= bip_next;
      frag_open <= frag_open_next;
      if (take && state == S_HEADER_A && !word_first) begin
        header_slot <= slot_time;
        header_a <= word;
        header_a_bch <= bch_of({word, 19'h0});
        header_a_parity <= ^word;
      end
      if (take && state == S_HEADER_B && !word_first) begin
        tail_bytes <= pli[1:0];
        payload_slot <= slot_time;
      end
      if (take && state == S_PAYLOAD && !word_first) begin
        payload_slot <= slot_time;
      end
    end
  end

  // event register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_kind <= EV_DATA;
      ev_data <= '0;
      ev_bytes <= '0;
      ev_port_id <= '0;
      ev_lf <= 1'b0;
      ev_key_bad <= 1'b0;
      ev_bad <= 1'b0;
      ev_slot <= '0;
    end else if (out_free) begin
      ev_valid <= emit;
      ev_kind <= emit_kind;
      ev_data <= word;
      ev_bytes <= emit_bytes;
      ev_port_id <= port_id;
      ev_lf <= word[13];
      ev_key_bad <= emit_key_bad;
      ev_bad <= emit_bad;
      ev_slot <= (emit_kind == EV_HDR) ? header_slot : payload_slot;
    end
  end

endmodule
