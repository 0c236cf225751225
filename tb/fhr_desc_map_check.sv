// Probe check of the descriptor store's long map against the descriptors that release reads return (RTL only)
`timescale 1ns/1ps

// Bound into the bench by the probe runner only, in every run. The store's
// long map is taken as each release read is issued and compared, as the read
// lands two cycles later, with the returned descriptor, which is long when its
// length field is 512 or more (more than 4 pages) or it is continued. Only a
// walk read takes its SRAMs by the map, but the map must agree at every
// release read, because it holds still while a descriptor can be read.
module fhr_desc_map_check;

  logic         clk;
  logic         rst_n;
  logic         read_valid;
  logic         read_walk;
  logic [7:0]   read_id;
  logic [7:0]   walk_id;
  logic         read_done;
  logic [127:0] read_data;
  logic [255:0] long_map;

  assign clk = fhr_tb.dut.u_desc_store.clk;
  assign rst_n = fhr_tb.dut.u_desc_store.rst_n;
  assign read_valid = fhr_tb.dut.u_desc_store.release_read_valid;
  assign read_walk = fhr_tb.dut.u_desc_store.release_read_walk;
  assign read_id = fhr_tb.dut.u_desc_store.release_read_id;
  assign walk_id = fhr_tb.dut.u_desc_store.release_walk_id;
  assign read_done = fhr_tb.dut.u_desc_store.release_read_done;
  assign read_data = fhr_tb.dut.u_desc_store.read_data;
  assign long_map = fhr_tb.dut.u_desc_store.long_place;

  // reads in flight
  typedef struct {
    bit         valid;
    bit         walk;
    logic [7:0] id;
    logic       map_long;
    longint     cycle;
  } pending_t;

  pending_t pending [2];
  longint   cycle;
  longint   issued;
  longint   walk_checks;
  longint   other_checks;
  longint   long_checks;
  longint   walk_mismatches;
  longint   other_mismatches;

  initial begin
    pending[0] = '{default: 0};
    pending[1] = '{default: 0};
    cycle = 0;
    issued = 0;
    walk_checks = 0;
    other_checks = 0;
    long_checks = 0;
    walk_mismatches = 0;
    other_mismatches = 0;
  end

  function automatic void mismatch(bit walk, string message);
    if (walk)
      walk_mismatches++;
    else
      other_mismatches++;
    fhr_tb.sb.fail($sformatf("descriptor long map: %s", message));
  endfunction

  function automatic void check_landing(pending_t read);
    logic [9:0] length;
    logic       continued;
    logic       long_read;
    string      kind;

    kind = read.walk ? "walk read" : "release read";
    length = read_data[89:80];
    continued = read_data[91];
    long_read = length[9] || continued;
    if (read_done !== 1'b1) begin
      mismatch(read.walk, $sformatf("%s of descriptor %0d issued at cycle %0d did not land two cycles later",
                         kind, read.id, read.cycle));
      return;
    end
    if ($isunknown({length[9], continued, read.map_long})) begin
      mismatch(read.walk, $sformatf("%s of descriptor %0d issued at cycle %0d: map %b, length field %b, continued %b",
                         kind, read.id, read.cycle, read.map_long, length, continued));
      return;
    end
    if (read.map_long != long_read)
      mismatch(read.walk, $sformatf("%s of descriptor %0d issued at cycle %0d: map says %s, descriptor has length field %0d and continued %0d",
                         kind, read.id, read.cycle, read.map_long ? "long" : "short", length, continued));
    if (read.walk)
      walk_checks++;
    else
      other_checks++;
    if (long_read)
      long_checks++;
  endfunction

  // The store looks a walk read up at the walk register and reads it at the
  // read address, so the two must name one descriptor.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      pending[0] = '{default: 0};
      pending[1] = '{default: 0};
    end else begin
      cycle++;
      if (pending[1].valid)
        check_landing(pending[1]);
      pending[1] = pending[0];
      pending[0] = '{default: 0};
      if (read_valid === 1'b1) begin
        issued++;
        pending[0].valid = 1'b1;
        pending[0].walk = (read_walk === 1'b1);
        pending[0].id = read_id;
        pending[0].map_long = pending[0].walk ? long_map[walk_id] : long_map[read_id];
        pending[0].cycle = cycle;
        if (pending[0].walk && (walk_id !== read_id))
          mismatch(1'b1, $sformatf("walk read at cycle %0d looks up descriptor %0d and reads %0d", cycle, walk_id, read_id));
      end
    end
  end

  // The bench's final block has printed its verdict by now, so a failure here
  // prints one of its own after it.
  final begin
    $display("desc_map_check: %0d release reads issued, %0d walk reads and %0d other release reads checked against the long map (%0d long descriptors), mismatches %0d and %0d",
             issued, walk_checks, other_checks, long_checks, walk_mismatches, other_mismatches);
    if (issued > 0 && walk_checks + other_checks == 0) begin
      fhr_tb.sb.fail("descriptor long map: the run read descriptors but checked none");
      $display("BENCH FAIL (%0d errors)", fhr_tb.sb.errors);
    end
  end

endmodule

bind fhr_tb fhr_desc_map_check u_desc_map_check();
