// Sticky starvation bit in ERROR

`timescale 1ns/1ps

module q2_tb;

  `include "eco_bench.svh"

  localparam logic [4:0] WRITE_BUCKET = 5'd3;
  localparam int LARGE_WRITE = 256;
  localparam logic [31:0] STARVATION = 32'h0000_0008;
  localparam logic [31:0] ERROR_CLEAR = CTRL_DEFAULT | (32'd1 << CTRL_ERR_CLEAR);

  // Edges from a header's beat to the first edge at which its parked record is valid: stages I, C and Q, and
  // the park in stage A
  localparam int PARK_EDGES = 3;
  localparam int STARVED_AFTER = PARK_EDGES + STARVATION_CYCLES;
  localparam int POLL_START = STARVATION_CYCLES - 60;

  localparam int STARVED_WRITE = 1;
  localparam int RESET_WRITE = 2;

  initial begin : q2_test
    int          beat;
    int          set_edge;
    int          started;
    int          ended;
    logic [31:0] data;
    int          reads_before;
    int          reads_after;

    test_name = "Q2";
    reset_block(1'b1);
    expect_register(ADDRESS_ERROR, 32'h0, 32'hffff_ffff, "ERROR clear after reset");

    // Park a write that its pool cannot pay for
    give_credit(0, 2, 0);
    send(TYPE_MEMORY_WRITE, 0, 1'b0, WRITE_BUCKET, LARGE_WRITE, STARVED_WRITE, beat);
    wait_cycles(12);
    expect_register(ADDRESS_STATUS, 32'h0000_0100, 32'h0000_3fff, "write parked in group 0");

    // Watch the bit rise when the record starves
    // The wait count reaches 256 at edge PARK_EDGES + 256 after the beat, the queue is starved from there, and
    // ERROR takes the event at the next edge. A read that ends by that edge must show the bit clear, and a read
    // that starts at it or later must show it set.
    set_edge = beat + STARVED_AFTER + 1;
    $display("Q2: ERROR.starvation expected from edge %0d", set_edge);
    wait_until(beat + POLL_START);
    reads_before = 0;
    reads_after = 0;
    while (cycle < set_edge + 60) begin
      bus_read(ADDRESS_ERROR, data, started, ended);
      $display("Q2: ERROR read from edge %0d to %0d gives %h", started, ended, data);
      if (ended <= set_edge) begin
        reads_before++;
        check(data === 32'h0, $sformatf("ERROR clear in a read that ends by edge %0d", set_edge));
      end else if (started >= set_edge) begin
        reads_after++;
        check(data === STARVATION, $sformatf("ERROR.starvation alone set in a read that starts at edge %0d or later",
                                             set_edge));
      end else begin
        check(data === 32'h0 || data === STARVATION, "ERROR is 0 or the starvation bit in a read across the edge");
      end
    end
    check(reads_before > 0 && reads_after > 0,
          $sformatf("reads on both sides of the edge, %0d before and %0d after", reads_before, reads_after));
    check(!granted(STARVED_WRITE), "starved record still waits for data credit");

    // Clear while the record still starves
    write_ctrl(ERROR_CLEAR);
    expect_register(ADDRESS_ERROR, 32'h0, 32'hffff_ffff, "ERROR held at 0 while err_clear is set");
    write_ctrl(CTRL_DEFAULT);
    expect_register(ADDRESS_ERROR, STARVATION, 32'hffff_ffff, "ERROR.starvation set again while the record starves");

    // Pay for the record and clear the bit
    give_credit(0, 0, LARGE_WRITE);
    wait_grant(STARVED_WRITE, 20, "starved record re-issued once credited");
    wait_cycles(10);
    expect_register(ADDRESS_STATUS, 32'h0, 32'h0000_3fff, "scoreboard empty");
    expect_register(ADDRESS_ERROR, STARVATION, 32'hffff_ffff, "ERROR.starvation stays set after the record left");
    write_ctrl(ERROR_CLEAR);
    write_ctrl(CTRL_DEFAULT);
    expect_register(ADDRESS_ERROR, 32'h0, 32'hffff_ffff, "ERROR.starvation cleared by err_clear");
    wait_cycles(STARVATION_CYCLES + 40);
    expect_register(ADDRESS_ERROR, 32'h0, 32'hffff_ffff, "ERROR stays clear with nothing parked");
    check_all_granted();

    // Starve a second record and reset the core alone
    send(TYPE_MEMORY_WRITE, 0, 1'b0, WRITE_BUCKET, LARGE_WRITE, RESET_WRITE, beat);
    wait_until(beat + STARVED_AFTER + 20);
    expect_register(ADDRESS_ERROR, STARVATION, 32'hffff_ffff, "ERROR.starvation set by a second record");
    reset_block(1'b0);
    expect_register(ADDRESS_ERROR, 32'h0, 32'hffff_ffff, "ERROR.starvation cleared by a core reset");

    finish_test();
  end

endmodule
