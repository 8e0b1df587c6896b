// Parked record scoreboard

module tlp_scoreboard (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [3:0][63:0]     park_entry,
  input  logic [3:0]           park_select,
  input  logic [3:0]           reissue_select,

  output logic [3:0]           group_not_empty,
  output logic [3:0]           group_full,
  output logic [3:0]           starved,
  output logic [1:0][7:0]      posted_record_valid,
  output logic [1:0][7:0][4:0] posted_record_bucket,
  output logic [1:0][11:0]     park_posted_stamp,
  output logic [3:0]           reissue_ready,
  output logic [3:0][8:0]      reissue_credit,

  output logic                 reissue_valid,
  output logic [63:0]          reissue_entry,
  output logic [2:0]           reissue_queue,
  output logic [4:0]           reissue_bucket,

  output logic [3:0]           park,
  output logic [3:0]           reissue
);

  localparam logic [3:0][2:0] GROUP_QUEUE = {3'd4, 3'd3, 3'd1, 3'd0};

  // Fold requester ID into a bucket
  function automatic logic [4:0] bucket_of(input logic [15:0] id);
    return id[4:0] ^ id[9:5] ^ id[14:10] ^ {4'd0, id[15]};
  endfunction

  logic [3:0][7:0]       record_valid;
  logic [3:0][7:0]       record_flight;
  logic [3:0][7:0]       record_written;
  logic [3:0][7:0][8:0]  record_credit;
  logic [1:0][7:0][11:0] record_stamp;
  logic [1:0][7:0][4:0]  record_bucket;
  logic [3:0][7:0]       record_load;
  logic [3:0][7:0]       valid_next;
  logic [3:0][7:0]       flight_next;
  logic [3:0][7:0]       written_next;
  logic [3:0][7:0]       record_clock;

  logic [3:0][2:0]       head_slot;
  logic [3:0][2:0]       tail_slot;
  logic [3:0][2:0]       next_head_slot;
  logic [3:0][8:0]       head_credit;
  logic [1:0][11:0]      head_stamp;
  logic [3:0][8:0]       wait_time;
  logic [3:0]            remove;
  logic [3:0][4:0]       park_bucket;

  logic                  write_enable;
  logic [4:0]            write_address;
  logic [71:0]           write_record;
  logic [71:0]           park_record;
  logic [4:0]            park_address;
  logic                  read_enable;
  logic [4:0]            read_address;
  logic [4:0]            select_address;
  logic                  read_done;
  logic [91:0]           read_record;

  // Decode the granted re-issue group
  assign remove[0] = reissue_valid && (reissue_queue == 3'd0);
  assign remove[1] = reissue_valid && (reissue_queue == 3'd1);
  assign remove[2] = reissue_valid && (reissue_queue == 3'd3);
  assign remove[3] = reissue_valid && (reissue_queue == 3'd4);

  // Summarize each group
  for (genvar g = 0; g < 4; g++) begin : g_group
    assign park_bucket[g] = bucket_of(park_entry[g][44:29]);
    assign group_not_empty[g] = record_valid[g] != 8'd0;
    assign group_full[g] = record_valid[g][tail_slot[g]];
    assign starved[g] = wait_time[g][8];
    assign reissue_credit[g] = head_credit[g];
    assign next_head_slot[g] = head_slot[g] + {2'd0, remove[g]};

    for (genvar r = 0; r < 8; r++) begin : g_record
      assign record_load[g][r] = park_select[g] && (tail_slot[g] == r);

      // Gate the record payload
      tlp_clock_gate u_record_gate (
        .clk       (clk),
        .enable    (record_load[g][r]),
        .scan_en   (scan_en),
        .gated_clk (record_clock[g][r])
      );

      logic [8:0] credit;

      always_ff @(posedge record_clock[g][r]) begin
        credit <= park_entry[g][28:20];
      end

      assign record_credit[g][r] = credit;

      if (g == 0 || g == 2) begin : g_posted
        logic [11:0] stamp;
        logic [4:0]  bucket;

        always_ff @(posedge record_clock[g][r]) begin
          stamp <= park_entry[g][63:52];
          bucket <= park_bucket[g];
        end

        assign record_stamp[g/2][r] = stamp;
        assign record_bucket[g/2][r] = bucket;
      end
    end
  end

  // Expose parked posted records per VC
  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    assign posted_record_valid[vc] = record_valid[2*vc];
    assign posted_record_bucket[vc] = record_bucket[vc];
    assign park_posted_stamp[vc] = head_stamp[vc];
  end

  // Track record flags
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int r = 0; r < 8; r++) begin
        logic leaving;
        leaving = remove[g] && (head_slot[g] == r[2:0]);
        valid_next[g][r] = record_load[g][r] || (record_valid[g][r] && !leaving);
        flight_next[g][r] = (reissue_select[g] && (head_slot[g] == r[2:0])) || (record_flight[g][r] && !leaving);
        written_next[g][r] = (write_enable && (write_address == {g[1:0], r[2:0]})) || (record_written[g][r] && !leaving);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= '0;
      record_flight <= '0;
      record_written <= '0;
    end else begin
      record_valid <= valid_next;
      record_flight <= flight_next;
      record_written <= written_next;
    end
  end

  // Register the re-issue readiness a cycle ahead
  // A written record is always valid, so the next head's written flag and the group's flight
  // flags decide.
  always_ff @(posedge clk) begin
    if (rst) begin
      reissue_ready <= 4'd0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        reissue_ready[g] <= written_next[g][next_head_slot[g]] && (flight_next[g] == 8'd0);
      end
    end
  end

  // Move group pointers and time the heads
  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= '0;
      tail_slot <= '0;
      wait_time <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        head_slot[g] <= next_head_slot[g];
        tail_slot[g] <= tail_slot[g] + {2'd0, park_select[g]};
        if (remove[g]) begin
          wait_time[g] <= 9'd0;
        end else if (record_valid[g][head_slot[g]] && !record_flight[g][head_slot[g]] && !wait_time[g][8]) begin
          wait_time[g] <= wait_time[g] + 9'd1;
        end
      end
    end
  end

  // Keep the head's credit and stamp in registers
  // The next head is a stored record when its slot is valid, else the entry parking now.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_credit <= '0;
      head_stamp <= '0;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (record_valid[g][next_head_slot[g]]) begin
          head_credit[g] <= record_credit[g][next_head_slot[g]];
        end else begin
          head_credit[g] <= park_entry[g][28:20];
        end
      end
      for (int vc = 0; vc < 2; vc++) begin
        if (record_valid[2*vc][next_head_slot[2*vc]]) begin
          head_stamp[vc] <= record_stamp[vc][next_head_slot[2*vc]];
        end else begin
          head_stamp[vc] <= park_entry[2*vc][63:52];
        end
      end
    end
  end

  // Form the parked record and its address
  always_comb begin
    park_record = '0;
    park_address = '0;
    for (int g = 0; g < 4; g++) begin
      park_record = park_record | ({72{park_select[g]}} & {park_bucket[g], GROUP_QUEUE[g], park_entry[g]});
      park_address = park_address | ({5{park_select[g]}} & {g[1:0], tail_slot[g]});
    end
  end

  // Form the re-issue read address
  always_comb begin
    select_address = '0;
    for (int g = 0; g < 4; g++) begin
      select_address = select_address | ({5{reissue_select[g]}} & {g[1:0], head_slot[g]});
    end
  end

  // Register the store inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      write_enable <= park_select != 4'd0;
      read_enable <= reissue_select != 4'd0;
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= park_address;
    write_record <= park_record;
    read_address <= select_address;
  end

  // Store records in two macros at one address
  tlp_sram_32x46 sb_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_enable),
    .raddr   (read_address),
    .rdata   (read_record[45:0]),
    .wen     (write_enable),
    .waddr   (write_address),
    .wdata   (write_record[45:0])
  );

  tlp_sram_32x46 sb_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (read_enable),
    .raddr   (read_address),
    .rdata   (read_record[91:46]),
    .wen     (write_enable),
    .waddr   (write_address),
    .wdata   ({20'd0, write_record[71:46]})
  );

  // Load the re-issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      reissue_valid <= 1'b0;
    end else begin
      reissue_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      reissue_entry <= read_record[63:0];
      reissue_queue <= read_record[66:64];
      reissue_bucket <= read_record[71:67];
    end
  end

  // Register park and re-issue events
  always_ff @(posedge clk) begin
    if (rst) begin
      park <= 4'd0;
      reissue <= 4'd0;
    end else begin
      park <= park_select;
      reissue <= remove;
    end
  end

  // Check one write, no repeated selection and the readiness copy
  write_single: assert property (@(posedge clk) disable iff (rst) (record_load & (record_load - 32'd1)) == 32'd0);

  for (genvar g = 0; g < 4; g++) begin : g_check
    select_once: assert property (@(posedge clk) disable iff (rst) !reissue_select[g] || (record_flight[g] == 8'd0));
    select_written: assert property (@(posedge clk) disable iff (rst) !reissue_select[g] || record_written[g][head_slot[g]]);
    ready_copy: assert property (@(posedge clk) disable iff (rst)
      reissue_ready[g] == (record_valid[g][head_slot[g]] && record_written[g][head_slot[g]] && (record_flight[g] == 8'd0)));
  end

endmodule
