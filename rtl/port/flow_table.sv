// eAxC flow table: CAM on PC_ID with the next expected SEQ_ID of each flow
module flow_table #(
  parameter int ENTRIES = fhr_pkg::CONTEXTS
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic [15:0]                   lookup_pc_id,
  output logic                          hit,
  output logic [fhr_pkg::FLOW_BITS-1:0] hit_index,
  output logic [7:0]                    hit_expected,
  output logic                          free_available,
  output logic [fhr_pkg::FLOW_BITS-1:0] free_index,

  input  logic                          update_valid,
  input  logic [fhr_pkg::FLOW_BITS-1:0] update_index,
  input  logic [15:0]                   update_pc_id,
  input  logic [7:0]                    update_expected
);

  import fhr_pkg::*;

  logic [ENTRIES-1:0] entry_valid;
  logic [15:0]        entry_pc_id [ENTRIES];
  logic [7:0]         entry_expected [ENTRIES];
  logic [ENTRIES-1:0] hit_vector;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] free_onehot;

  assign free_vector = ~entry_valid;
  assign free_onehot = free_vector & (~free_vector + ENTRIES'(1));
  assign free_available = |free_vector;
  assign hit = |hit_vector;

  always_comb begin
    hit_index = '0;
    hit_expected = '0;
    free_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_vector[i] = entry_valid[i] && (entry_pc_id[i] == lookup_pc_id);
      if (hit_vector[i]) begin
        hit_index = hit_index | FLOW_BITS'(i);
        hit_expected = hit_expected | entry_expected[i];
      end
      if (free_onehot[i]) begin
        free_index = free_index | FLOW_BITS'(i);
      end
    end
  end

  // entries are allocated once and kept until reset
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic        valid;
    logic [15:0] pc_id;
    logic [7:0]  expected;

    assign entry_enable = !rst_n || (update_valid && update_index == FLOW_BITS'(i));

    fhr_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_mode),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        pc_id <= '0;
        expected <= '0;
      end else begin
        valid <= 1'b1;
        pc_id <= update_pc_id;
        expected <= update_expected;
      end
    end

    assign entry_valid[i] = valid;
    assign entry_pc_id[i] = pc_id;
    assign entry_expected[i] = expected;
  end

endmodule
