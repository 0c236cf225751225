// Link to the top: message arbiter, credit count and grant queues.
// Section words go ahead of section-end messages, which take the cycles
// between them: the port bus cannot be held, so the words must keep pace
// with it, while a section's descriptors, commit and frees can wait in their
// queue. Every message costs one credit; the top returns one per sec_credit
// pulse.
module link_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        credit_return,
  input  logic        grant_valid,
  input  logic        grant_kind,
  input  logic [9:0]  grant_id,

  input  logic        write_valid,
  input  logic [15:0] write_tag,
  input  logic [31:0] write_data,
  output logic        write_ready,

  input  logic        msg_valid,
  input  logic [1:0]  msg_kind,
  input  logic [15:0] msg_tag,
  input  logic [31:0] msg_data,
  output logic        msg_ready,

  output logic        page_available,
  output logic [9:0]  page_id,
  input  logic        page_take,
  output logic [2:0]  desc_count,
  output logic [7:0]  desc_id0,
  output logic [7:0]  desc_id1,
  input  logic        desc_take_two,
  input  logic        desc_take_one,

  output logic        sec_valid,
  output logic [1:0]  sec_kind,
  output logic [31:0] sec_data,
  output logic [15:0] sec_tag
);

  import fhr_pkg::*;

  localparam int PAGE_PTR_BITS = $clog2(PAGE_QUEUE);
  localparam int DESC_PTR_BITS = $clog2(DESC_QUEUE);

  // credits, with both counts made ahead of the late send decision
  logic [4:0] credits;
  logic [4:0] credits_kept;
  logic [4:0] credits_spent;
  logic       credit_ok;
  logic       send;

  assign credits_kept = credits + 5'(credit_return);
  assign credits_spent = credits_kept - 5'd1;

  assign credit_ok = (credits != 5'd0);
  assign write_ready = credit_ok;
  assign msg_ready = credit_ok && !write_valid;
  assign send = credit_ok && (msg_valid || write_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 5'(LINK_FIFO_DEPTH);
      sec_valid <= 1'b0;
      sec_kind <= MSG_WRITE;
      sec_data <= '0;
      sec_tag <= '0;
    end else begin
      credits <= send ? credits_spent : credits_kept;
      sec_valid <= send;
      if (write_valid) begin
        sec_kind <= MSG_WRITE;
        sec_data <= write_data;
        sec_tag <= write_tag;
      end else begin
        sec_kind <= msg_kind;
        sec_data <= msg_data;
        sec_tag <= msg_tag;
      end
    end
  end

  // page grants
  logic [9:0]               page_queue [PAGE_QUEUE];
  logic [PAGE_PTR_BITS-1:0] page_head;
  logic [PAGE_PTR_BITS-1:0] page_tail;
  logic [PAGE_PTR_BITS:0]   page_count;
  logic                     page_push;

  assign page_push = grant_valid && (grant_kind == GRANT_PAGE) && (page_count != (PAGE_PTR_BITS + 1)'(PAGE_QUEUE));
  assign page_available = (page_count != '0);
  assign page_id = page_queue[page_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PAGE_QUEUE; i++) begin
        page_queue[i] <= '0;
      end
      page_head <= '0;
      page_tail <= '0;
      page_count <= '0;
    end else begin
      if (page_push) begin
        page_queue[page_tail] <= grant_id;
        page_tail <= page_tail + 1'b1;
      end
      if (page_take) begin
        page_head <= page_head + 1'b1;
      end
      page_count <= page_count + (PAGE_PTR_BITS + 1)'(page_push) - (PAGE_PTR_BITS + 1)'(page_take);
    end
  end

  // descriptor grants
  logic [7:0]               desc_queue [DESC_QUEUE];
  logic [DESC_PTR_BITS-1:0] desc_head;
  logic [DESC_PTR_BITS-1:0] desc_tail;
  logic                     desc_push;
  logic [DESC_PTR_BITS:0]   desc_taken;

  assign desc_push = grant_valid && (grant_kind == GRANT_DESC) && (desc_count != 3'(DESC_QUEUE));
  assign desc_taken = desc_take_two ? (DESC_PTR_BITS + 1)'(2) : (DESC_PTR_BITS + 1)'(desc_take_one);
  assign desc_id0 = desc_queue[desc_head];
  assign desc_id1 = desc_queue[desc_head + 1'b1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DESC_QUEUE; i++) begin
        desc_queue[i] <= '0;
      end
      desc_head <= '0;
      desc_tail <= '0;
      desc_count <= '0;
    end else begin
      if (desc_push) begin
        desc_queue[desc_tail] <= grant_id[7:0];
        desc_tail <= desc_tail + 1'b1;
      end
      desc_head <= desc_head + DESC_PTR_BITS'(desc_taken);
      desc_count <= desc_count + 3'(desc_push) - 3'(desc_taken);
    end
  end

endmodule
