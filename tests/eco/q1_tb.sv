// Non-posted ido pass behind a parked write

`timescale 1ns/1ps

module q1_tb;

  `include "eco_bench.svh"

  localparam logic [4:0] WRITE_BUCKET = 5'd3;
  localparam logic [4:0] READ_BUCKET = 5'd17;
  localparam int LARGE_WRITE = 256;
  localparam int HELD_CYCLES = 40;

  // Counter of cycles in which an ordering rule holds the non-posted head of VC0
  localparam logic [11:0] HELD_NONPOSTED0 = ADDRESS_COUNTERS + 12'(4 * (4 * 1 + COUNTER_HELD_ORDER));

  localparam int WINDOW_WRITE = 1;
  localparam int WINDOW_READ_IDO = 2;
  localparam int WINDOW_READ = 3;
  localparam int OLDER_READ = 4;
  localparam int PARKED_WRITE_VC1 = 5;
  localparam int PARKED_WRITE = 6;
  localparam int PARKED_READ_IDO = 7;

  initial begin : q1_test
    int          beat;
    logic [31:0] held_before;
    logic [31:0] held_after;
    int          started;
    int          ended;

    test_name = "Q1";
    reset_block(1'b1);

    // Case 1: an ido read passes a posted write that waits in its window
    // Pool 0 has no header credit, so the write can neither go nor park.
    $display("Q1: case 1, ido read behind a posted write in the window");
    give_credit(1, 8, 64);
    send(TYPE_MEMORY_WRITE, 0, 1'b0, WRITE_BUCKET, 16, WINDOW_WRITE, beat);
    wait_cycles(12);
    check(!granted(WINDOW_WRITE), "case 1: write without header credit waits");
    expect_register(ADDRESS_STATUS, 32'h0000_0001, 32'h0000_3fff, "case 1: write in queue 0, nothing parked");
    send(TYPE_MEMORY_READ, 0, 1'b1, READ_BUCKET, 1, WINDOW_READ_IDO, beat);
    send(TYPE_MEMORY_READ, 0, 1'b0, READ_BUCKET, 1, WINDOW_READ, beat);
    wait_grant(WINDOW_READ_IDO, 12, "case 1: ido read of another bucket passes the write");
    wait_cycles(30);
    check(!granted(WINDOW_READ), "case 1: read without ido stays behind the write");
    give_credit(0, 1, 16);
    wait_grant(WINDOW_WRITE, 12, "case 1: write goes once credited");
    wait_grant(WINDOW_READ, 12, "case 1: read without ido follows the write");
    check(grant_edge[WINDOW_READ] > grant_edge[WINDOW_WRITE], "case 1: read without ido leaves after the write");

    // Case 2: a read older than a parked write still passes it
    $display("Q1: case 2, older read and a parked write of VC1");
    send(TYPE_MEMORY_READ, 1, 1'b0, READ_BUCKET, 1, OLDER_READ, beat);
    give_credit(3, 2, 0);
    send(TYPE_MEMORY_WRITE, 1, 1'b0, WRITE_BUCKET, LARGE_WRITE, PARKED_WRITE_VC1, beat);
    wait_cycles(12);
    expect_register(ADDRESS_STATUS, 32'h0000_0410, 32'h0000_3fff, "case 2: read in queue 4, write parked in group 2");
    give_credit(4, 2, 16);
    wait_grant(OLDER_READ, 12, "case 2: older read passes the parked write");
    check(!granted(PARKED_WRITE_VC1), "case 2: parked write waits for data credit");
    give_credit(3, 0, LARGE_WRITE);
    wait_grant(PARKED_WRITE_VC1, 20, "case 2: parked write re-issued once credited");

    // Case 3: an ido read younger than a parked write waits for it
    $display("Q1: case 3, ido read behind a parked posted write of VC0");
    give_credit(0, 2, 0);
    send(TYPE_MEMORY_WRITE, 0, 1'b0, WRITE_BUCKET, LARGE_WRITE, PARKED_WRITE, beat);
    wait_cycles(12);
    expect_register(ADDRESS_STATUS, 32'h0000_0100, 32'h0000_3fff, "case 3: write parked in group 0, queues empty");
    bus_read(HELD_NONPOSTED0, held_before, started, ended);
    send(TYPE_MEMORY_READ, 0, 1'b1, READ_BUCKET, 1, PARKED_READ_IDO, beat);
    wait_cycles(HELD_CYCLES);
    check(!granted(PARKED_READ_IDO), $sformatf("case 3: ido read held for %0d cycles behind the parked write",
                                               HELD_CYCLES));
    check(!granted(PARKED_WRITE), "case 3: parked write waits for data credit");
    bus_read(HELD_NONPOSTED0, held_after, started, ended);
    check(held_after - held_before >= 32'(HELD_CYCLES - 10),
          $sformatf("case 3: COUNTERS 6 counts the ordering hold, %0d cycles", held_after - held_before));
    give_credit(0, 0, LARGE_WRITE);
    wait_grant(PARKED_WRITE, 20, "case 3: parked write re-issued once credited");
    wait_grant(PARKED_READ_IDO, 12, "case 3: ido read follows the write");
    check(grant_edge[PARKED_READ_IDO] > grant_edge[PARKED_WRITE], "case 3: ido read leaves after the parked write");

    // Drain
    wait_cycles(20);
    expect_register(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_3fff, "queues and scoreboard empty at the end");
    expect_register(ADDRESS_ERROR, 32'h0000_0000, 32'hffff_ffff, "no error at the end");
    check_all_granted();
    finish_test();
  end

endmodule
