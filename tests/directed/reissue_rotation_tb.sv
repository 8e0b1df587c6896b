// Re-issue priority over the groups

`timescale 1ns/1ps

module reissue_rotation_tb;

  `include "eco_bench.svh"

  localparam logic [4:0] BUCKET = 5'd9;
  localparam int NEED = 16;
  localparam int LAST_OFFSET = 4;

  // The record of the header taken at edge e parks in cycle e + 2 and is written at the end of e + 3. With the
  // two data updates taken at edges e + 2 and e + 3, both records can first be chosen in cycle e + 4.
  localparam int TIE_OFFSET = 2;

  localparam int SETTER = 1;
  localparam int FIRST = 2;
  localparam int SECOND = 3;

  // Groups 0 to 3 serve queues 0, 1, 3 and 4
  function automatic int group_queue(int group);
    return group < 2 ? group : group + 1;
  endfunction

  function automatic int group_kind(int group);
    return group == 0 || group == 2 ? TYPE_MEMORY_WRITE : TYPE_MEMORY_READ;
  endfunction

  function automatic logic [11:0] counter_address(int index);
    return ADDRESS_COUNTERS + 12'(4 * index);
  endfunction

  // Send the header of group 0 and the data updates of pools 0 and 3 at fixed edges after its beat
  // Pool 0's update is taken at edge beat + offset and pool 3's at the edge after it.
  task automatic send_with_updates(int tag, int offset, output int beat);
    logic [51:0] descriptor;
    descriptor = make_descriptor(TYPE_MEMORY_WRITE, 0, 1'b0, 1'b0, id_in_bucket(16'h2a40, BUCKET), NEED, tag);
    @(negedge clk_core);
    check(ing_ready === 1'b1 && egr_cu_ready === 1'b1, $sformatf("ing_ready and egr_cu_ready high for tag %0d", tag));
    beat = cycle + 1;
    sent[tag] = 1'b1;
    sent_descriptor[tag] = descriptor;
    sent_stamp[tag] = next_posted[0];
    next_posted[0]++;
    sent_edge[tag] = beat;
    $display("%s: tag %0d sent to posted0 at beat edge %0d, pool 0 paid at edge %0d and pool 3 at edge %0d",
             test_name, tag, beat, beat + offset, beat + offset + 1);
    for (int step = 0; step <= offset + 1; step++) begin
      ing_valid = step == 0 ? 2'b01 : 2'b00;
      ing_desc0 = step == 0 ? descriptor : '0;
      egr_cu_valid = step == offset || step == offset + 1;
      egr_cu_pool = step == offset ? 3'd0 : 3'd3;
      egr_cu_hdr = '0;
      egr_cu_data = egr_cu_valid ? 8'(NEED) : '0;
      @(negedge clk_core);
    end
    ing_valid = 2'b00;
    ing_desc0 = '0;
    egr_cu_valid = 1'b0;
    egr_cu_pool = '0;
    egr_cu_data = '0;
  endtask

  // Check a counter against the count of its events
  task automatic expect_counter(int index, int count, string what);
    expect_register(counter_address(index), 32'(count), 32'hffff_ffff, what);
  endtask

  // One run: choose a record of the setter group last, then meet records of groups 0 and 2
  task automatic run_case(int setter, int offset);
    int  beat;
    bit  tie;
    bit  second_first;
    bit  first_parks;
    int  parks [4];
    string name;

    name = $sformatf("group %0d chosen last, offset %0d", setter, offset);
    $display("REISSUE: case %s", name);
    reset_block(1'b0);

    // Re-issue a record of the setter group alone
    give_credit(group_queue(setter), 1, 0);
    send(group_kind(setter), setter / 2, 1'b0, BUCKET, NEED, SETTER, beat);
    wait_cycles(10);
    check(!granted(SETTER), $sformatf("%s: setter record waits for data credit", name));
    give_credit(group_queue(setter), 0, NEED);
    wait_grant(SETTER, 20, $sformatf("%s: setter record re-issued", name));

    // Park a record in group 2 and give both pools a header credit
    give_credit(3, 1, 0);
    send(TYPE_MEMORY_WRITE, 1, 1'b0, BUCKET, NEED, SECOND, beat);
    give_credit(0, 1, 0);
    wait_cycles(10);
    check(!granted(SECOND), $sformatf("%s: group 2 record waits for data credit", name));

    // Park a record in group 0 while both pools are paid
    send_with_updates(FIRST, offset, beat);
    wait_grant(FIRST, 30, $sformatf("%s: group 0 header granted", name));
    wait_grant(SECOND, 30, $sformatf("%s: group 2 record granted", name));

    // Give the first choice of a tie to the group after the one chosen last
    tie = offset == TIE_OFFSET;
    first_parks = offset >= TIE_OFFSET;
    second_first = tie && (setter == 0 || setter == 1);
    if (second_first) begin
      check(grant_edge[SECOND] < grant_edge[FIRST],
            $sformatf("%s: group 2 ahead of group 0 in a tie, edges %0d and %0d", name, grant_edge[SECOND],
                      grant_edge[FIRST]));
    end else begin
      check(grant_edge[FIRST] < grant_edge[SECOND],
            $sformatf("%s: group 0 ahead of group 2%s, edges %0d and %0d", name, tie ? " in a tie" : "",
                      grant_edge[FIRST], grant_edge[SECOND]));
    end

    // Count the parks and re-issues
    wait_cycles(10);
    for (int group = 0; group < 4; group++) begin
      parks[group] = (group == setter) + (group == 2) + (group == 0 && first_parks);
    end
    for (int group = 0; group < 4; group++) begin
      expect_counter(COUNTER_PARKS + group, parks[group], $sformatf("%s: parks of group %0d", name, group));
      expect_counter(COUNTER_REISSUES + group, parks[group], $sformatf("%s: re-issues of group %0d", name, group));
    end
    expect_register(ADDRESS_STATUS, 32'h0000_0000, 32'h0000_3fff, $sformatf("%s: queues and scoreboard empty", name));
    expect_register(ADDRESS_ERROR, 32'h0000_0000, 32'hffff_ffff, $sformatf("%s: no error", name));
    check_all_granted();
  endtask

  initial begin : reissue_test
    test_name = "REISSUE";
    reset_block(1'b1);
    for (int setter = 0; setter < 4; setter++) begin
      for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
        run_case(setter, offset);
      end
    end
    finish_test();
  end

endmodule
