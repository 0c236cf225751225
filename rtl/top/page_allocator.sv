// Page and descriptor allocator.
// Each free map holds a candidate in each of its two ways, and up to two ports
// a cycle take one each, every port from either way, while its grant queue has
// room and, for pages, its held pages are below its quota. The page map takes
// four whole FREEs a cycle, one from each pair of ports p and p + 4, beside
// the release engine's page and the reclaim engine's, and the descriptor map
// takes one free a cycle, the release engine's first. A FREE of a written
// descriptor and a section dropped at append only mark the descriptor in a
// reclaim set, one mark a cycle, the drop first. The reclaim engine takes
// marked descriptors one at a time, reads each, frees the pages it lists and
// then the descriptor, and follows the next link of a continued one.
module page_allocator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic [7:0]  page_used,
  input  logic [1:0]  desc_used [8],
  input  logic [10:0] quota [8],
  output logic [7:0]  grant_valid,
  output logic [7:0]  grant_kind,
  output logic [9:0]  grant_id [8],

  input  logic [7:0]  link_free_valid,
  input  logic [1:0]  link_free_type [8],
  input  logic [1:0]  link_free_last [8],
  input  logic [3:0][9:0] link_free_ids [8],
  output logic [7:0]  link_free_ack,

  input  logic        release_page_valid,
  input  logic [9:0]  release_page_id,
  input  logic [2:0]  release_page_port,
  input  logic        release_desc_valid,
  input  logic [7:0]  release_desc_id,

  input  logic        drop_valid,
  input  logic [7:0]  drop_desc,

  output logic        reclaim_read_valid,
  output logic [7:0]  reclaim_read_id,
  input  logic        reclaim_read_grant,
  input  logic        reclaim_read_done,
  input  logic [79:0] reclaim_read_pages,
  input  logic [2:0]  reclaim_read_last_page,
  input  logic        reclaim_read_continued,
  input  logic [7:0]  reclaim_read_next,
  input  logic [2:0]  reclaim_read_port,

  output logic [10:0] free_pages,
  output logic [8:0]  free_descs,
  output logic        buffer_empty
);

  import fhr_pkg::*;

  // reclaim set: FREEs of written descriptors from the ports in round robin,
  // and drops at append ahead of them
  logic [7:0]   written_request;
  logic [7:0]   written_winner;
  logic         written_take;
  logic [7:0]   written_id;
  logic [255:0] marked;
  logic [255:0] mark_now;
  logic         marked_any;
  logic [7:0]   marked_first;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      written_request[p] = link_free_valid[p] && (link_free_type[p] != FREE_PAGE);
    end
    written_id = '0;
    for (int p = 0; p < 8; p++) begin
      if (written_winner[p]) begin
        written_id = written_id | link_free_ids[p][0][7:0];
      end
    end
  end

  assign written_take = !drop_valid && (written_request != '0);

  round_robin #(
    .N (8)
  ) u_written_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (written_request),
    .advance (written_take),
    .grant   (written_winner)
  );

  always_comb begin
    for (int d = 0; d < 256; d++) begin
      mark_now[d] = (drop_valid && (drop_desc == 8'(d))) || (written_take && (written_id == 8'(d)));
    end
  end

  // lowest marked descriptor, found in two levels of sixteen
  logic [15:0] group_any;
  logic [3:0]  group_first;
  logic [3:0]  member_first;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = (marked[16 * g +: 16] != '0);
    end
    group_first = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_first = 4'(g);
      end
    end
    member_first = '0;
    for (int m = 15; m >= 0; m--) begin
      if (marked[16 * group_first + m]) begin
        member_first = 4'(m);
      end
    end
  end

  assign marked_any = (group_any != '0);
  assign marked_first = {group_first, member_first};

  // reclaim engine
  typedef enum logic [2:0] {
    RECLAIM_IDLE,
    RECLAIM_READ,
    RECLAIM_WAIT,
    RECLAIM_PAGES,
    RECLAIM_DESC
  } reclaim_state_t;

  reclaim_state_t reclaim_state;
  logic [7:0]     reclaim_id;
  logic [2:0]     reclaim_port;
  logic [79:0]    reclaim_pages;
  logic [3:0]     reclaim_left;
  logic           reclaim_continued;
  logic [7:0]     reclaim_next;
  logic           reclaim_page_valid;
  logic           reclaim_desc_valid;
  logic           reclaim_page_ack;
  logic           reclaim_desc_ack;
  logic           reclaim_start;

  assign reclaim_read_valid = (reclaim_state == RECLAIM_READ);
  assign reclaim_read_id = reclaim_id;
  assign reclaim_page_valid = (reclaim_state == RECLAIM_PAGES);
  assign reclaim_desc_valid = (reclaim_state == RECLAIM_DESC);
  assign reclaim_start = (reclaim_state == RECLAIM_IDLE) && marked_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marked <= '0;
    end else begin
      for (int d = 0; d < 256; d++) begin
        if (mark_now[d]) begin
          marked[d] <= 1'b1;
        end else if (reclaim_start && (marked_first == 8'(d))) begin
          marked[d] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reclaim_state <= RECLAIM_IDLE;
      reclaim_id <= '0;
      reclaim_port <= '0;
      reclaim_pages <= '0;
      reclaim_left <= '0;
      reclaim_continued <= 1'b0;
      reclaim_next <= '0;
    end else begin
      case (reclaim_state)
        RECLAIM_IDLE: begin
          if (reclaim_start) begin
            reclaim_id <= marked_first;
            reclaim_state <= RECLAIM_READ;
          end
        end
        RECLAIM_READ: begin
          if (reclaim_read_grant) begin
            reclaim_state <= RECLAIM_WAIT;
          end
        end
        RECLAIM_WAIT: begin
          if (reclaim_read_done) begin
            reclaim_pages <= reclaim_read_pages;
            reclaim_left <= {1'b0, reclaim_read_last_page} + 4'd1;
            reclaim_continued <= reclaim_read_continued;
            reclaim_next <= reclaim_read_next;
            reclaim_port <= reclaim_read_port;
            reclaim_state <= RECLAIM_PAGES;
          end
        end
        RECLAIM_PAGES: begin
          if (reclaim_page_ack) begin
            reclaim_pages <= reclaim_pages >> 10;
            reclaim_left <= reclaim_left - 4'd1;
            if (reclaim_left == 4'd1) begin
              reclaim_state <= RECLAIM_DESC;
            end
          end
        end
        RECLAIM_DESC: begin
          if (reclaim_desc_ack) begin
            if (reclaim_continued) begin
              reclaim_id <= reclaim_next;
              reclaim_state <= RECLAIM_READ;
            end else begin
              reclaim_state <= RECLAIM_IDLE;
            end
          end
        end
        default: begin
          reclaim_state <= RECLAIM_IDLE;
        end
      endcase
    end
  end

  // Page frees. Each of four lanes takes one whole FREE of up to four pages a
  // cycle, lane l from ports l and l + 4 in turn. A port's FREE register
  // fills at most every other cycle, so a FREE waits at most one cycle for its
  // lane. Beside the lanes the map takes the release engine's page and the
  // reclaim engine's page.
  localparam int LANES = 4;
  localparam int SHARE = 8 / LANES;

  logic [SHARE-1:0] lane_request [LANES];
  logic [SHARE-1:0] lane_winner [LANES];
  logic [LANES-1:0] lane_take;
  logic [7:0]      page_free_request;
  logic [7:0]      page_free_winner;
  // read by the testbench's link monitor alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic            page_free_link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][9:0] lane_pages [LANES];
  logic [1:0]      lane_last [LANES];
  logic [2:0]      lane_port [LANES];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      page_free_request[p] = link_free_valid[p] && (link_free_type[p] == FREE_PAGE);
    end
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < SHARE; i++) begin
        lane_request[l][i] = page_free_request[LANES * i + l];
      end
      lane_take[l] = (lane_request[l] != '0);
      lane_pages[l] = '0;
      lane_last[l] = '0;
      lane_port[l] = '0;
      for (int i = 0; i < SHARE; i++) begin
        if (lane_winner[l][i]) begin
          lane_pages[l] = lane_pages[l] | link_free_ids[LANES * i + l];
          lane_last[l] = lane_last[l] | link_free_last[LANES * i + l];
          lane_port[l] = lane_port[l] | 3'(LANES * i + l);
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      page_free_winner[p] = lane_winner[p % LANES][p / LANES];
    end
  end

  assign page_free_link = (lane_take != '0);
  assign reclaim_page_ack = reclaim_page_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_free_lane
    round_robin #(
      .N (SHARE)
    ) u_free_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (lane_request[l]),
      .advance (lane_take[l]),
      .grant   (lane_winner[l])
    );
  end

  // The frees are registered before the map and the held counts, so that the
  // decodes, the free count and the quota test start from flops. A page
  // reaches the map one cycle after it is taken.
  localparam int PAGE_FREES = 4 * LANES + 2;

  logic [PAGE_FREES-1:0] page_free_valid;
  logic [9:0]            page_free_id [PAGE_FREES];
  logic [2:0]            port_freed [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_free_valid <= '0;
      for (int k = 0; k < PAGE_FREES; k++) begin
        page_free_id[k] <= '0;
      end
      for (int p = 0; p < 8; p++) begin
        port_freed[p] <= '0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int j = 0; j < 4; j++) begin
          page_free_valid[4 * l + j] <= lane_take[l] && (2'(j) <= lane_last[l]);
          page_free_id[4 * l + j] <= lane_pages[l][j];
        end
      end
      page_free_valid[4 * LANES] <= release_page_valid;
      page_free_id[4 * LANES] <= release_page_id;
      page_free_valid[4 * LANES + 1] <= reclaim_page_valid;
      page_free_id[4 * LANES + 1] <= reclaim_pages[9:0];
      for (int p = 0; p < 8; p++) begin
        port_freed[p] <= ((lane_take[p % LANES] && (lane_port[p % LANES] == 3'(p))) ? {1'b0, lane_last[p % LANES]} + 3'd1 : 3'd0)
                       + 3'(release_page_valid && (release_page_port == 3'(p)))
                       + 3'(reclaim_page_valid && (reclaim_port == 3'(p)));
      end
    end
  end

  // descriptor free port: the release engine first, then the reclaim engine
  logic       desc_free_valid;
  logic [7:0] desc_free_id;

  assign reclaim_desc_ack = !release_desc_valid && reclaim_desc_valid;
  assign desc_free_valid = release_desc_valid || reclaim_desc_valid;
  assign desc_free_id = release_desc_valid ? release_desc_id : reclaim_id;

  assign link_free_ack = page_free_winner | ({8{written_take}} & written_winner);

  // free maps, each with a candidate in each of its two ways
  logic [1:0] page_candidate_valid;
  logic [9:0] page_candidate [2];
  logic [1:0] page_take;
  logic [1:0] desc_candidate_valid;
  logic [7:0] desc_candidate [2];
  logic [1:0] desc_take;
  logic [0:0] desc_free_valid_bus;
  logic [7:0] desc_free_id_bus [1];

  assign desc_free_valid_bus[0] = desc_free_valid;
  assign desc_free_id_bus[0] = desc_free_id;

  free_map #(
    .GROUPS (32),
    .WIDTH  (16),
    .FREES  (PAGE_FREES)
  ) u_page_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .free_valid      (page_free_valid),
    .free_id         (page_free_id),
    .take            (page_take),
    .candidate_valid (page_candidate_valid),
    .candidate_id    (page_candidate),
    .free_count      (free_pages)
  );

  free_map #(
    .GROUPS (8),
    .WIDTH  (16),
    .FREES  (1)
  ) u_desc_map (
    .clk             (clk),
    .rst_n           (rst_n),
    .free_valid      (desc_free_valid_bus),
    .free_id         (desc_free_id_bus),
    .take            (desc_take),
    .candidate_valid (desc_candidate_valid),
    .candidate_id    (desc_candidate),
    .free_count      (free_descs)
  );

  // Grants. Each kind has two winners a cycle from one round-robin pointer:
  // the first request at or after the pointer and the last one before it,
  // both found at once. The first winner takes the way that the kind prefers
  // and the second the other way, so any port can take either candidate. A
  // port that wins a page is left out of the descriptor requests.
  logic [3:0]  page_queue [8];
  logic [2:0]  desc_queue [8];
  logic [10:0] held [8];
  logic [10:0] held_kept [8];
  logic [10:0] held_granted [8];
  logic [7:0]  below_quota;
  logic [7:0]  page_request;
  logic [7:0]  page_first;
  logic [7:0]  page_second;
  logic [7:0]  page_winner;
  logic [7:0]  page_above;
  logic        page_prefer;
  logic        page_first_way;
  logic [7:0]  desc_request;
  logic [7:0]  desc_first;
  logic [7:0]  desc_second;
  logic [7:0]  desc_winner;
  logic [7:0]  desc_above;
  logic        desc_prefer;
  logic        desc_first_way;

  function automatic logic [7:0] lowest(input logic [7:0] value);
    return value & (~value + 8'd1);
  endfunction

  function automatic logic [7:0] highest(input logic [7:0] value);
    logic [7:0] reversed;
    logic [7:0] pick;
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      reversed[i] = value[7 - i];
    end
    pick = lowest(reversed);
    for (int i = 0; i < 8; i++) begin
      result[i] = pick[7 - i];
    end
    return result;
  endfunction

  function automatic logic [7:0] above_of(input logic [7:0] winner);
    return ~(winner | (winner - 8'd1));
  endfunction

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      page_request[p] = enable && (page_candidate_valid != '0) && (page_queue[p] < 4'(PAGE_QUEUE)) && below_quota[p];
    end
    page_first = lowest(((page_request & page_above) != '0) ? (page_request & page_above) : page_request);
    page_second = highest(((page_request & ~page_above) != '0) ? (page_request & ~page_above) : page_request);
    if ((page_candidate_valid != 2'b11) || ((page_request & (page_request - 8'd1)) == '0)) begin
      page_second = '0;
    end
    page_winner = page_first | page_second;
    page_first_way = page_candidate_valid[page_prefer] ? page_prefer : !page_prefer;
    page_take[0] = page_first_way ? (page_second != '0) : (page_first != '0);
    page_take[1] = page_first_way ? (page_first != '0) : (page_second != '0);

    for (int p = 0; p < 8; p++) begin
      desc_request[p] = enable && (desc_candidate_valid != '0) && (desc_queue[p] < 3'(DESC_QUEUE)) && !page_winner[p];
    end
    desc_first = lowest(((desc_request & desc_above) != '0) ? (desc_request & desc_above) : desc_request);
    desc_second = highest(((desc_request & ~desc_above) != '0) ? (desc_request & ~desc_above) : desc_request);
    if ((desc_candidate_valid != 2'b11) || ((desc_request & (desc_request - 8'd1)) == '0)) begin
      desc_second = '0;
    end
    desc_winner = desc_first | desc_second;
    desc_first_way = desc_candidate_valid[desc_prefer] ? desc_prefer : !desc_prefer;
    desc_take[0] = desc_first_way ? (desc_second != '0) : (desc_first != '0);
    desc_take[1] = desc_first_way ? (desc_first != '0) : (desc_second != '0);
  end

  // The quota test is registered for the next cycle, made ahead for both
  // outcomes of this cycle's grant, so that no compare lies between the held
  // count and the grant arbiter. It leaves out the pages freed in this cycle,
  // which can delay a grant by one cycle but never lets a port pass its quota.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      held_kept[p] = held[p] - 11'(port_freed[p]);
      held_granted[p] = held_kept[p] + 11'd1;
    end
  end

  // Pages and descriptors queued at a partition count as free for
  // buffer_empty, though not in the free counts.
  logic [6:0] queued_pages;
  logic [5:0] queued_descs;
  logic [5:0] desc_used_total;

  always_comb begin
    desc_used_total = '0;
    for (int p = 0; p < 8; p++) begin
      desc_used_total = desc_used_total + 6'(desc_used[p]);
    end
  end

  // Registered, so that the release engine's reload of N and the register
  // lock start from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_empty <= 1'b1;
    end else begin
      buffer_empty <= ({1'b0, free_pages} + 12'(queued_pages) == 12'd1024)
                      && ({1'b0, free_descs} + 10'(queued_descs) == 10'd256);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_pages <= '0;
      queued_descs <= '0;
      grant_valid <= '0;
      grant_kind <= '0;
      page_above <= '0;
      desc_above <= '0;
      page_prefer <= 1'b0;
      desc_prefer <= 1'b0;
      for (int p = 0; p < 8; p++) begin
        grant_id[p] <= '0;
        page_queue[p] <= '0;
        desc_queue[p] <= '0;
        held[p] <= '0;
        below_quota[p] <= 1'b1;
      end
    end else begin
      queued_pages <= queued_pages + 7'($countones(page_take)) - 7'($countones(page_used));
      queued_descs <= queued_descs + 6'($countones(desc_take)) - desc_used_total;
      grant_valid <= page_winner | desc_winner;
      grant_kind <= desc_winner;
      if (page_first != '0) begin
        page_above <= above_of(page_first);
      end
      if (desc_first != '0) begin
        desc_above <= above_of(desc_first);
      end
      // a single grant hands the other way the next one
      if ((page_first != '0) && (page_second == '0)) begin
        page_prefer <= !page_first_way;
      end
      if ((desc_first != '0) && (desc_second == '0)) begin
        desc_prefer <= !desc_first_way;
      end
      for (int p = 0; p < 8; p++) begin
        if (page_first[p]) begin
          grant_id[p] <= page_candidate[page_first_way];
        end else if (page_second[p]) begin
          grant_id[p] <= page_candidate[!page_first_way];
        end else if (desc_first[p]) begin
          grant_id[p] <= {2'b0, desc_candidate[desc_first_way]};
        end else begin
          grant_id[p] <= {2'b0, desc_candidate[!desc_first_way]};
        end
        page_queue[p] <= page_queue[p] + 4'(page_winner[p]) - 4'(page_used[p]);
        desc_queue[p] <= desc_queue[p] + 3'(desc_winner[p]) - 3'(desc_used[p]);
        held[p] <= page_winner[p] ? held_granted[p] : held_kept[p];
        below_quota[p] <= page_winner[p] ? (held[p] + 11'd1 < quota[p]) : (held[p] < quota[p]);
      end
    end
  end

endmodule
