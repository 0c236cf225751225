// Partition configuration and counters on the cfg bus
module port_registers (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 cfg_req,
  input  logic                                 cfg_write,
  input  logic [7:0]                           cfg_addr,
  input  logic [15:0]                          cfg_wdata,
  output logic                                 cfg_ack,
  output logic [31:0]                          cfg_rdata,

  input  logic [fhr_pkg::COUNTERS-1:0][1:0]    increments,

  output logic                                 enable,
  output logic [7:0]                           hold,
  output logic [15:0]                          budget,
  output logic [10:0]                          page_cap,
  output logic [15:0]                          age_limit
);

  import fhr_pkg::*;

  logic [31:0] counter [COUNTERS];
  logic [31:0] read_value;
  logic [7:0]  counter_offset;
  logic [3:0]  counter_index;
  logic        counter_hit;

  assign counter_offset = cfg_addr - PORT_COUNTERS;
  assign counter_index = counter_offset[5:2];
  assign counter_hit = (cfg_addr >= PORT_COUNTERS) && (counter_offset[7:2] < 6'(COUNTERS)) && (counter_offset[1:0] == 2'b00);

  always_comb begin
    read_value = '0;
    case (cfg_addr)
      PORT_CTRL: read_value = {31'h0, enable};
      PORT_HOLD: read_value = {24'h0, hold};
      PORT_BUDGET: read_value = {16'h0, budget};
      PORT_PAGE_CAP: read_value = {21'h0, page_cap};
      PORT_AGE_LIMIT: read_value = {16'h0, age_limit};
      default: begin
        if (counter_hit) begin
          read_value = counter[counter_index];
        end
      end
    endcase
  end

  // configuration and bus answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      hold <= HOLD_DEFAULT;
      budget <= BUDGET_DEFAULT;
      page_cap <= PAGE_CAP_DEFAULT;
      age_limit <= AGE_LIMIT_DEFAULT;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= cfg_req;
      cfg_rdata <= (cfg_req && !cfg_write) ? read_value : 32'h0;
      if (cfg_req && cfg_write) begin
        case (cfg_addr)
          PORT_CTRL: enable <= cfg_wdata[0];
          PORT_HOLD: hold <= cfg_wdata[7:0];
          PORT_BUDGET: budget <= cfg_wdata[15:0];
          PORT_PAGE_CAP: page_cap <= cfg_wdata[10:0];
          PORT_AGE_LIMIT: age_limit <= cfg_wdata[15:0];
          default: begin
          end
        endcase
      end
    end
  end

  // counters wrap at 32 bits; events are registered before the adders
  logic [COUNTERS-1:0][1:0] increments_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increments_q <= '0;
    end else begin
      increments_q <= increments;
    end
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= counter[i] + 32'(increments_q[i]);
      end
    end
  end

endmodule
