// APB3 bridge from pclk into core_clk, and the cfg bus to the partitions.
// The pclk side holds the access and raises a request level; the core side
// sees it through a synchronizer, performs the access on the top registers or
// a partition, and answers with an acknowledge level that holds its result. A
// new request waits until the previous acknowledge has fallen, so a side that
// was reset alone finds the handshake idle again.
module apb_bridge (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        core_reset_pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,

  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [10:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error,
  input  logic        config_locked,
  output logic        port_enable_update,
  output logic [2:0]  port_enable_index,
  output logic        port_enable_value,

  output logic [7:0]  cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [7:0]  cfg_ack,
  input  logic [31:0] cfg_rdata [8]
);

  import fhr_pkg::*;

  // pclk side
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_WAIT,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        apb_ok;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_pclk;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [31:0] answer_data;
  logic        answer_error;
  logic [31:0] response_data;
  logic        response_error;

  assign apb_ok = presetn_sync && core_reset_pclk;

  fhr_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk        (pclk),
    .rst_n_sync (apb_ok),
    .d          (acknowledge),
    .q          (acknowledge_pclk)
  );

  // The answer registers drive the APB outputs. Their reset values answer
  // every access with PSLVERR while either reset is in force.
  logic answer_ready;

  always_ff @(posedge pclk) begin
    if (!apb_ok) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      held_write <= 1'b0;
      held_address <= '0;
      held_data <= '0;
      answer_ready <= 1'b1;
      answer_data <= '0;
      answer_error <= 1'b1;
    end else begin
      answer_ready <= 1'b0;
      answer_data <= '0;
      answer_error <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && !apb_penable) begin
            held_write <= apb_pwrite;
            held_address <= apb_paddr;
            held_data <= apb_pwdata;
            apb_state <= APB_REQUEST;
          end else if (apb_psel && apb_penable && !answer_ready) begin
            // an access whose setup phase fell in reset
            answer_ready <= 1'b1;
            answer_error <= 1'b1;
            apb_state <= APB_DONE;
          end
        end
        APB_REQUEST: begin
          if (!acknowledge_pclk) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (acknowledge_pclk) begin
            request <= 1'b0;
            answer_ready <= 1'b1;
            answer_data <= response_data;
            answer_error <= response_error;
            apb_state <= APB_DONE;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  assign apb_pready = answer_ready;
  assign apb_pslverr = answer_error;
  assign apb_prdata = answer_data;

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_PARTITION,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state;
  logic        request_core;
  logic        start;
  logic        aligned;
  logic        top_range;
  logic        partition_range;
  logic [2:0]  partition;
  logic [7:0]  offset;
  logic        offset_known;
  logic        offset_locked;
  logic        hold_bad;
  logic        partition_error;
  logic        partition_access;
  logic [2:0]  pending_partition;

  fhr_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk        (clk),
    .rst_n_sync (rst_n),
    .d          (request),
    .q          (request_core)
  );

  // The held access is stable while the request is high, so the core side
  // reads it directly.
  assign start = (core_state == CORE_IDLE) && request_core && !acknowledge;
  assign aligned = (held_address[1:0] == 2'b00);
  assign top_range = (held_address[11:8] == 4'h0);
  assign partition_range = held_address[11];
  assign partition = held_address[10:8];
  assign offset = held_address[7:0];
  assign offset_known = (offset <= PORT_AGE_LIMIT)
                     || ((offset >= PORT_COUNTERS) && (offset < PORT_COUNTERS + 8'(4 * COUNTERS)));
  assign offset_locked = held_write && ((offset == PORT_HOLD) || (offset == PORT_BUDGET)) && config_locked;
  assign hold_bad = held_write && (offset == PORT_HOLD) && ((held_data[7:0] < 8'd2) || (held_data[7:0] > 8'd192));
  assign partition_error = !offset_known || offset_locked || hold_bad;
  assign partition_access = aligned && partition_range && !partition_error;

  assign reg_access = start && aligned && top_range;
  assign port_enable_index = pending_partition;
  assign reg_write = held_write;
  assign reg_address = held_address[7:0];
  assign reg_write_data = held_data[10:0];

  // The answers of each arm's partitions are combined and registered before
  // the bridge uses them, because the far partitions' read data spends most
  // of a cycle on the wire. Only the partition with the one outstanding
  // request answers, and the others drive zero, so an OR makes the select.
  logic [1:0]  arm_ack;
  logic [31:0] arm_rdata [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_ack <= '0;
      arm_rdata[0] <= '0;
      arm_rdata[1] <= '0;
    end else begin
      arm_ack <= {cfg_ack[7:4] != 4'd0, cfg_ack[3:0] != 4'd0};
      arm_rdata[0] <= cfg_rdata[0] | cfg_rdata[1] | cfg_rdata[2] | cfg_rdata[3];
      arm_rdata[1] <= cfg_rdata[4] | cfg_rdata[5] | cfg_rdata[6] | cfg_rdata[7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      cfg_req <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      port_enable_update <= 1'b0;
      port_enable_value <= 1'b0;
      pending_partition <= '0;
    end else begin
      cfg_req <= '0;
      port_enable_update <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (start) begin
            core_state <= CORE_ANSWER;
            if (partition_access) begin
              cfg_req[partition] <= 1'b1;
              cfg_write <= held_write;
              cfg_addr <= offset;
              cfg_wdata <= held_data;
              port_enable_update <= held_write && (offset == PORT_CTRL);
              port_enable_value <= held_data[0];
              pending_partition <= partition;
              core_state <= CORE_PARTITION;
            end
          end
        end
        CORE_PARTITION: begin
          if (arm_ack != 2'b00) begin
            core_state <= CORE_ANSWER;
          end
        end
        default: begin
          acknowledge <= 1'b1;
          if (acknowledge && !request_core) begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The response changes only in a cycle that answers an access, and has no
  // reset. A core reset can act while the acknowledge of an answered access
  // is still crossing into pclk, and the pclk side then takes the response,
  // which must be whole.
  logic answering;

  assign answering = rst_n && ((start && !partition_access) || ((core_state == CORE_PARTITION) && (arm_ack != 2'b00)));

  always_ff @(posedge clk) begin
    if (answering) begin
      if (core_state == CORE_PARTITION) begin
        response_data <= cfg_write ? '0 : (arm_rdata[0] | arm_rdata[1]);
        response_error <= 1'b0;
      end else if (aligned && top_range) begin
        response_data <= reg_read_data;
        response_error <= reg_error;
      end else begin
        response_data <= '0;
        response_error <= 1'b1;
      end
    end
  end

  // The check stays on in reset, and compares four-state values, so that it
  // also holds while the response is unknown after power-up.
  assert property (@(posedge clk) !answering |=> (response_data === $past(response_data)) && (response_error === $past(response_error)));

endmodule
