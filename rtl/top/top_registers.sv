// Top registers and counters on the bridge's core-side register port
module top_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [10:0] write_data,
  output logic [31:0] read_data,
  output logic        error,

  input  logic        port_enable_update,
  input  logic [2:0]  port_enable_index,
  input  logic        port_enable_value,

  output logic        release_enable,
  output logic [3:0]  slot_shift,
  output logic [5:0]  grace,
  output logic [10:0] quota [8],
  output logic        config_locked,

  input  logic [10:0] free_pages,
  input  logic [8:0]  free_descs,
  input  logic        buffer_empty,
  input  logic        init_done,

  input  logic        count_released,
  input  logic        count_late,
  input  logic        count_append_drop,
  input  logic        count_gap,
  input  logic [3:0]  count_corrected,
  input  logic [3:0]  count_uncorrectable
);

  import fhr_pkg::*;

  logic [7:0]  port_enable;
  logic        released_event;
  logic        late_event;
  logic        gap_event;

  // The release engine's counts come late in its cycle, so they are
  // registered before the counters add them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_event <= 1'b0;
      late_event <= 1'b0;
      gap_event <= 1'b0;
    end else begin
      released_event <= count_released;
      late_event <= count_late;
      gap_event <= count_gap;
    end
  end
  logic [31:0] released;
  logic [31:0] late_drops;
  logic [31:0] append_drops;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic [31:0] gap_marks;

  assign config_locked = release_enable || (port_enable != 8'd0) || !buffer_empty;

  // read and check
  logic [31:0] status;
  logic        shift_bad;

  assign status = {6'b0, init_done, buffer_empty, 3'b0, free_descs, 1'b0, free_pages};
  assign shift_bad = (write_data[3:0] < 4'd6) || (write_data[3:0] > 4'd10) || config_locked;

  always_comb begin
    read_data = '0;
    error = 1'b0;
    case ({4'h0, address})
      TOP_ID: read_data = TOP_ID_VALUE;
      TOP_CTRL: read_data = {31'b0, release_enable};
      TOP_SLOT_SHIFT: begin
        read_data = {28'b0, slot_shift};
        error = write && shift_bad;
      end
      TOP_GRACE: read_data = {26'b0, grace};
      TOP_STATUS: read_data = status;
      TOP_PORT_EN: read_data = {24'b0, port_enable};
      TOP_RELEASED: read_data = released;
      TOP_LATE_DROP: read_data = late_drops;
      TOP_APPEND_DROP: read_data = append_drops;
      TOP_ECC_CORR: read_data = corrected;
      TOP_ECC_UNCORR: read_data = uncorrectable;
      TOP_GAP_MARKS: read_data = gap_marks;
      default: begin
        if (address[7:5] == 3'b001) begin
          read_data = {21'b0, quota[address[4:2]]};
        end else begin
          error = 1'b1;
        end
      end
    endcase
    if (write) begin
      read_data = '0;
    end
  end

  // writes
  logic write_now;

  assign write_now = access && write && !error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_enable <= 1'b0;
      slot_shift <= 4'd8;
      grace <= 6'd8;
      for (int p = 0; p < 8; p++) begin
        quota[p] <= 11'd128;
      end
      port_enable <= '0;
    end else begin
      if (write_now) begin
        case ({4'h0, address})
          TOP_CTRL: release_enable <= write_data[0];
          TOP_SLOT_SHIFT: slot_shift <= write_data[3:0];
          TOP_GRACE: grace <= write_data[5:0];
          default: begin
            if (address[7:5] == 3'b001) begin
              quota[address[4:2]] <= write_data[10:0];
            end
          end
        endcase
      end
      if (port_enable_update) begin
        port_enable[port_enable_index] <= port_enable_value;
      end
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= '0;
      late_drops <= '0;
      append_drops <= '0;
      corrected <= '0;
      uncorrectable <= '0;
      gap_marks <= '0;
    end else begin
      released <= released + 32'(released_event);
      late_drops <= late_drops + 32'(late_event);
      append_drops <= append_drops + 32'(count_append_drop);
      corrected <= corrected + 32'(count_corrected);
      uncorrectable <= uncorrectable + 32'(count_uncorrectable);
      gap_marks <= gap_marks + 32'(gap_event);
    end
  end

endmodule
