// Header queue

module tlp_queue #(
  parameter int HEAD_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [1:0]  wr_valid,
  input  logic [63:0] wr_entry0,
  input  logic [63:0] wr_entry1,

  input  logic [1:0]  pop,

  output logic [1:0]  head_valid,
  output logic [63:0] head_entry0,
  output logic [63:0] head_entry1,

  output logic        not_empty,
  output logic [1:0]  enq_count
);

  localparam int STAGE_DEPTH = 8 - HEAD_DEPTH;
  localparam int SEQUENCE_DEPTH = HEAD_DEPTH + 2;
  localparam logic [3:0] FLOP_ENTRIES = 4'd8;
  localparam logic [2:0] STAGE_LAST = 3'(STAGE_DEPTH - 1);

  // Window registers, entry 0 oldest
  logic [HEAD_DEPTH-1:0]        window_valid;
  logic [HEAD_DEPTH-1:0][63:0]  window_entry;
  logic [1:0]                   window_count;

  // Staging ring
  logic [STAGE_DEPTH-1:0][63:0] stage_entry;
  logic [STAGE_DEPTH-1:0]       stage_clock;
  logic [STAGE_DEPTH-1:0]       stage_load;
  logic [STAGE_DEPTH-1:0][63:0] stage_data;
  logic [2:0]                   stage_read;
  logic [2:0]                   stage_write;
  logic [2:0]                   stage_write_next;
  logic [2:0]                   stage_count;
  logic [1:0][63:0]             stage_head;

  // Bank pointers
  logic [6:0]                   bank_write_pointer;
  logic [6:0]                   bank_read_pointer;
  logic [7:0]                   bank_count;

  // Read pipeline and write delay
  logic [1:0]                   fetch_count;
  logic                         fetch_first;
  logic [1:0]                   return_count;
  logic                         return_first;
  logic [1:0]                   delay_count;
  logic                         delay_first;

  // Macro input registers
  logic [1:0]                   bank_ren;
  logic [1:0][5:0]              bank_raddr;
  logic [1:0][63:0]             bank_rdata;
  logic [1:0]                   bank_wen;
  logic [1:0][5:0]              bank_waddr;
  logic [1:0][63:0]             bank_wdata;

  // Occupancy and write routing, one outcome per pop count
  logic [1:0]                   write_count;
  logic [3:0]                   occupancy;
  logic [3:0]                   room;
  logic [2:0]                   write_fits;
  logic [2:0]                   write_direct;
  logic [2:0]                   direct_fits;
  logic [2:0]                   write_delay;
  logic [2:0][1:0]              bank_write_count;
  logic                         wdata_load;
  logic [2:0][1:0]              fetch;
  logic [8:0]                   held_count;
  logic [2:0][3:0]              bank_low_sum;
  logic [5:0]                   bank_high_up;
  logic [5:0]                   bank_high_down;
  logic [2:0][7:0]              bank_count_option;
  logic [2:0][1:0]              bank_wen_option;
  logic [2:0][1:0]              bank_ren_option;
  logic [2:0][6:0]              bank_write_pointer_option;
  logic [2:0][6:0]              bank_read_pointer_option;
  logic [2:0][1:0]              delay_count_option;
  logic [7:0]                   bank_count_next;
  logic [1:0]                   bank_wen_next;
  logic [1:0]                   bank_ren_next;
  logic [6:0]                   bank_write_pointer_next;
  logic [6:0]                   bank_read_pointer_next;
  logic [1:0]                   fetch_next;
  logic [1:0]                   delay_count_next;

  // Arrivals in sequence order
  logic [63:0]                  return_older;
  logic [63:0]                  return_younger;
  logic [63:0]                  late_older;
  logic [63:0]                  late_younger;
  logic [3:0][63:0]             arrival_entry;

  // Decoded counts
  logic [15:0]                  window_decoded;
  logic [15:0]                  stage_decoded;
  logic [15:0]                  return_decoded;
  logic [15:0]                  direct_occupancy_decoded;
  logic [15:0]                  direct_arrival_decoded;
  logic [15:0]                  delayed_arrival_decoded;
  logic [2:0][15:0]             arrival_decoded;
  logic [15:0]                  free_decoded;

  // Window candidates
  logic [SEQUENCE_DEPTH-1:0][63:0] sequence_entry;
  logic [2:0][15:0]             sequence_decoded;
  logic [15:0]                  fill_decoded;
  logic [2:0][15:0]             ring_in_decoded;
  logic [2:0][15:0]             ring_total_decoded;
  logic [2:0][2:0]              moved_decoded;
  logic [2:0][2:0]              stage_read_step;
  logic [2:0][HEAD_DEPTH-1:0][63:0] window_entry_option;
  logic [2:0][HEAD_DEPTH-1:0]   window_valid_option;
  logic [2:0][2:0]              stage_read_option;
  logic [2:0][2:0]              stage_count_option;
  logic [HEAD_DEPTH-1:0][63:0]  window_entry_next;
  logic [HEAD_DEPTH-1:0]        window_valid_next;
  logic [2:0]                   stage_read_next;
  logic [2:0]                   stage_count_next;
  logic [2:0][STAGE_DEPTH-1:0]  stage_load_option;
  logic [2:0][2:0]              stage_write_option;
  logic                         pop_none;
  logic                         pop_one;
  logic                         pop_two;

  // Advance a ring index
  function automatic logic [2:0] ring_add(input logic [2:0] base, input logic [2:0] step);
    logic [3:0] sum;
    sum = {1'b0, base} + {1'b0, step};
    if (sum > {1'b0, STAGE_LAST}) begin
      sum = sum - 4'(STAGE_DEPTH);
    end
    return sum[2:0];
  endfunction

  // Measure distance between ring indices
  function automatic logic [2:0] ring_distance(input logic [2:0] from, input logic [2:0] to);
    logic [3:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (to < from) begin
      difference = difference + 4'(STAGE_DEPTH);
    end
    return difference[2:0];
  endfunction

  // Decode a count
  function automatic logic [15:0] decode(input logic [3:0] count);
    logic [15:0] decoded;
    decoded = '0;
    decoded[count] = 1'b1;
    return decoded;
  endfunction

  // Encode a decoded count in three bits
  function automatic logic [2:0] encode(input logic [15:0] decoded);
    logic [2:0] count;
    count = 3'd0;
    for (int k = 0; k < 16; k++) begin
      count = count | ({3{decoded[k]}} & 3'(k));
    end
    return count;
  endfunction

  // Add decoded counts
  // The sum wraps at 16, as the four-bit sums that it replaces do.
  function automatic logic [15:0] decoded_sum(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        sum[(i + j) % 16] = sum[(i + j) % 16] | (left[i] && right[j]);
      end
    end
    return sum;
  endfunction

  // Take the lesser of two decoded counts
  function automatic logic [15:0] decoded_least(input logic [15:0] left, input logic [15:0] right);
    logic [15:0] least;
    least = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        least[i < j ? i : j] = least[i < j ? i : j] | (left[i] && right[j]);
      end
    end
    return least;
  endfunction

  // Subtract a decoded count, stopping at zero
  function automatic logic [15:0] decoded_excess(input logic [15:0] count, input logic [15:0] taken);
    logic [15:0] excess;
    excess = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if (i > j) begin
          excess[i - j] = excess[i - j] | (count[i] && taken[j]);
        end else begin
          excess[0] = excess[0] | (count[i] && taken[j]);
        end
      end
    end
    return excess;
  endfunction

  // Mark occupancies that leave room for a write count once a pop count has left
  function automatic logic [15:0] room_mask(input logic [1:0] count, input int pops);
    logic [15:0] mask;
    for (int v = 0; v < 16; v++) begin
      mask[v] = int'(count) + v <= int'(FLOP_ENTRIES) + pops;
    end
    return mask;
  endfunction

  // Count window entries
  always_comb begin
    window_count = 2'd0;
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      window_count = window_count + {1'b0, window_valid[i]};
    end
  end

  // Count flop part and read pipeline
  assign write_count = {1'b0, wr_valid[0]} + {1'b0, wr_valid[1]};
  assign occupancy = {2'b00, window_count} + {1'b0, stage_count} + {2'b00, fetch_count} + {2'b00, return_count} + {2'b00, delay_count};
  assign room = FLOP_ENTRIES - occupancy;
  assign held_count = {1'b0, bank_count} + {5'd0, occupancy};

  // Decode window, staging and return counts
  assign window_decoded = decode({2'b00, window_count});
  assign stage_decoded = decode({1'b0, stage_count});
  assign return_decoded = decode({2'b00, return_count});
  assign direct_occupancy_decoded = decoded_sum(decoded_sum(window_decoded, stage_decoded), return_decoded);

  // Route writes for each pop count
  // A write goes to the flops only while the banks are empty. While a read is in flight it waits
  // one cycle in the write data registers, so that it lands behind the read and no bank round trip
  // can leave the window empty. A direct write needs an empty read pipeline, so its room test is a
  // table of the window, staging and return counts alone, and the staging results do not wait for
  // the occupancy sum. The entries granted in this cycle leave the flops at its end, so room is
  // judged once for each pop count, and the pop count picks the outcome at the end of the cycle.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      direct_fits[p] = (direct_occupancy_decoded & room_mask(write_count, p)) != 16'd0;
      write_fits[p] = {2'b00, write_count} <= room + 4'(p);
      write_direct[p] = bank_count == 8'd0 && fetch_count == 2'd0 && delay_count == 2'd0 && direct_fits[p];
      write_delay[p] = bank_count == 8'd0 && (fetch_count != 2'd0 || delay_count != 2'd0) && write_fits[p];
      bank_write_count[p] = (write_direct[p] || write_delay[p]) ? 2'd0 : write_count;
      delay_count_option[p] = write_delay[p] ? write_count : 2'd0;
    end
  end

  // Load the write data registers for every write
  // A direct write leaves them unused, and a bank write in flight has been sampled by the macro at the
  // same edge, so the load needs no pop count.
  assign wdata_load = write_count != 2'd0;

  // Decide fetch for each pop count
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      fetch[p] = 2'd0;
      if (bank_count != 8'd0 && room + 4'(p) != 4'd0) begin
        fetch[p] = 2'd1;
      end
      if (bank_count > 8'd1 && room + 4'(p) > 4'd1) begin
        fetch[p] = 2'd2;
      end
    end
  end

  // Step bank count by writes less fetches
  // Both counts settle late, so the upper six bits are prepared for a carry, a borrow and neither,
  // and the sum of the two low bits picks one.
  assign bank_high_up = bank_count[7:2] + 6'd1;
  assign bank_high_down = bank_count[7:2] - 6'd1;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      bank_low_sum[p] = {2'b00, bank_count[1:0]} + {2'b00, bank_write_count[p]} - {2'b00, fetch[p]};
      case (bank_low_sum[p][3:2])
        2'b01: bank_count_option[p] = {bank_high_up, bank_low_sum[p][1:0]};
        2'b11: bank_count_option[p] = {bank_high_down, bank_low_sum[p][1:0]};
        default: bank_count_option[p] = {bank_count[7:2], bank_low_sum[p][1:0]};
      endcase
    end
  end

  // Prepare bank enables and pointers for each pop count
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      bank_wen_option[p][0] = bank_write_count[p] == 2'd2 || (bank_write_count[p] == 2'd1 && !bank_write_pointer[0]);
      bank_wen_option[p][1] = bank_write_count[p] == 2'd2 || (bank_write_count[p] == 2'd1 && bank_write_pointer[0]);
      bank_ren_option[p][0] = fetch[p] == 2'd2 || (fetch[p] == 2'd1 && !bank_read_pointer[0]);
      bank_ren_option[p][1] = fetch[p] == 2'd2 || (fetch[p] == 2'd1 && bank_read_pointer[0]);
      bank_write_pointer_option[p] = bank_write_pointer + {5'd0, bank_write_count[p]};
      bank_read_pointer_option[p] = bank_read_pointer + {5'd0, fetch[p]};
    end
  end

  // Register bank write inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wen <= 2'b00;
    end else begin
      bank_wen <= bank_wen_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_count != 2'd0) begin
      bank_waddr[0] <= bank_write_pointer[6:1] + {5'd0, bank_write_pointer[0]};
      bank_waddr[1] <= bank_write_pointer[6:1];
    end
  end

  always_ff @(posedge clk) begin
    if (wdata_load) begin
      bank_wdata[0] <= bank_write_pointer[0] ? wr_entry1 : wr_entry0;
      bank_wdata[1] <= bank_write_pointer[0] ? wr_entry0 : wr_entry1;
    end
  end

  // Register bank read inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ren <= 2'b00;
    end else begin
      bank_ren <= bank_ren_next;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_count != 8'd0) begin
      bank_raddr[0] <= bank_read_pointer[6:1] + {5'd0, bank_read_pointer[0]};
      bank_raddr[1] <= bank_read_pointer[6:1];
    end
  end

  // Track pointers, reads in flight and delayed writes
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_write_pointer <= 7'd0;
      bank_read_pointer <= 7'd0;
      bank_count <= 8'd0;
      fetch_count <= 2'd0;
      fetch_first <= 1'b0;
      return_count <= 2'd0;
      return_first <= 1'b0;
      delay_count <= 2'd0;
      delay_first <= 1'b0;
    end else begin
      bank_write_pointer <= bank_write_pointer_next;
      bank_read_pointer <= bank_read_pointer_next;
      bank_count <= bank_count_next;
      fetch_count <= fetch_next;
      fetch_first <= bank_read_pointer[0];
      return_count <= fetch_count;
      return_first <= fetch_first;
      delay_count <= delay_count_next;
      delay_first <= bank_write_pointer[0];
    end
  end

  // Instantiate even and odd banks
  for (genvar b = 0; b < 2; b++) begin : bank
    tlp_sram_64x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ren     (bank_ren[b]),
      .raddr   (bank_raddr[b]),
      .rdata   (bank_rdata[b]),
      .wen     (bank_wen[b]),
      .waddr   (bank_waddr[b]),
      .wdata   (bank_wdata[b])
    );
  end

  // Order arrivals
  assign return_older = return_first ? bank_rdata[1] : bank_rdata[0];
  assign return_younger = return_first ? bank_rdata[0] : bank_rdata[1];
  assign late_older = delay_count != 2'd0 ? bank_wdata[delay_first] : wr_entry0;
  assign late_younger = delay_count != 2'd0 ? bank_wdata[!delay_first] : wr_entry1;

  // Count arrivals of each write case
  assign direct_arrival_decoded = decoded_sum(return_decoded, decode({2'b00, write_count}));
  assign delayed_arrival_decoded = decoded_sum(return_decoded, decode({2'b00, delay_count}));

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      arrival_decoded[p] = write_direct[p] ? direct_arrival_decoded : delayed_arrival_decoded;
    end
  end

  always_comb begin
    arrival_entry[0] = late_older;
    arrival_entry[1] = late_younger;
    arrival_entry[2] = late_younger;
    arrival_entry[3] = late_younger;
    if (return_count == 2'd1) begin
      arrival_entry[0] = return_older;
      arrival_entry[1] = late_older;
    end
    if (return_count == 2'd2) begin
      arrival_entry[0] = return_older;
      arrival_entry[1] = return_younger;
      arrival_entry[2] = late_older;
    end
  end

  // Read staging heads
  always_comb begin
    logic [2:0] second;
    second = ring_add(stage_read, 3'd1);
    stage_head = '0;
    for (int s = 0; s < STAGE_DEPTH; s++) begin
      stage_head[0] = stage_head[0] | ({64{stage_read == 3'(s)}} & stage_entry[s]);
      stage_head[1] = stage_head[1] | ({64{second == 3'(s)}} & stage_entry[s]);
    end
  end

  // Prepare sequence candidates
  // Staging holds entries only while the window is full, so the window, the two staging heads
  // and the arrivals give the first HEAD_DEPTH + 2 entries of the queue.
  always_comb begin
    logic [1:0] arrival_index;
    for (int j = 0; j < SEQUENCE_DEPTH; j++) begin
      arrival_index = 2'(4'(j) - {2'b00, window_count} - {1'b0, stage_count});
      sequence_entry[j] = arrival_entry[arrival_index];
    end
    for (int j = HEAD_DEPTH; j < SEQUENCE_DEPTH; j++) begin
      if (4'(j - HEAD_DEPTH) < {1'b0, stage_count}) begin
        sequence_entry[j] = stage_head[j - HEAD_DEPTH];
      end
    end
    for (int j = 0; j < HEAD_DEPTH; j++) begin
      if (window_valid[j]) begin
        sequence_entry[j] = window_entry[j];
      end
    end
  end

  // Split arrivals between window and staging
  // The window takes arrivals only while staging is empty. The pop counts differ in their arrivals
  // only when the flop part holds seven or eight entries, so staging is then full behind a full
  // window, the window takes none, and one fill count serves all three.
  assign free_decoded = stage_count == 3'd0 ? decode(4'(HEAD_DEPTH) - {2'b00, window_count}) : decode(4'd0);
  assign fill_decoded = decoded_least(arrival_decoded[0], free_decoded);

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      sequence_decoded[p] = decoded_sum(decoded_sum(window_decoded, stage_decoded), arrival_decoded[p]);
      ring_in_decoded[p] = decoded_excess(arrival_decoded[p], free_decoded);
      ring_total_decoded[p] = decoded_sum(stage_decoded, ring_in_decoded[p]);
    end
  end

  // Write arrivals into staging
  // Every arrival that the window cannot take without a pop is written here. A pop then takes it
  // from the arrival itself and steps the read index past its slot. The slots past the staging
  // entries are loaded for each pop count, and with one or two pops they may be the staging heads
  // that move into the window at the same edge.
  always_comb begin
    logic [2:0]  offset;
    logic [15:0] above;
    for (int s = 0; s < STAGE_DEPTH; s++) begin
      offset = ring_distance(stage_write, 3'(s));
      above = 16'hfffe << offset;
      for (int p = 0; p < 3; p++) begin
        stage_load_option[p][s] = (ring_in_decoded[p] & above) != 16'd0;
      end
      stage_data[s] = '0;
      for (int j = 0; j < 4; j++) begin
        stage_data[s] = stage_data[s] | ({64{fill_decoded[2'(3'(j) - offset)]}} & arrival_entry[j]);
      end
    end
  end

  for (genvar s = 0; s < STAGE_DEPTH; s++) begin : stage_slot
    tlp_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[s]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock[s])
    );

    logic [63:0] slot_entry;

    always_ff @(posedge stage_clock[s]) begin
      slot_entry <= stage_data[s];
    end

    assign stage_entry[s] = slot_entry;
  end

  // Step the write index past the staged arrivals
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      stage_write_option[p] = 3'd0;
      for (int k = 0; k < 8; k++) begin
        stage_write_option[p] = stage_write_option[p] | ({3{ring_in_decoded[p][k]}} & ring_add(stage_write, 3'(k)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_write <= 3'd0;
    end else begin
      stage_write <= stage_write_next;
    end
  end

  // Clamp each pop count at the staging total
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int m = 0; m < 3; m++) begin
        if (m < p) begin
          moved_decoded[p][m] = ring_total_decoded[p][m];
        end else if (m == p) begin
          moved_decoded[p][m] = (ring_total_decoded[p] & (16'hffff << p)) != 16'd0;
        end else begin
          moved_decoded[p][m] = 1'b0;
        end
      end
    end
  end

  // Prepare one next state per pop count
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      stage_read_step[m] = ring_add(stage_read, 3'(m));
    end
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        window_entry_option[p][i] = sequence_entry[i + p];
        window_valid_option[p][i] = (sequence_decoded[p] >> (i + p + 1)) != 16'd0;
      end
      stage_read_option[p] = 3'd0;
      for (int m = 0; m < 3; m++) begin
        stage_read_option[p] = stage_read_option[p] | ({3{moved_decoded[p][m]}} & stage_read_step[m]);
      end
      stage_count_option[p] = encode(decoded_excess(ring_total_decoded[p], decode(4'(p))));
    end
  end

  // Select by the late pop count
  // The pop count arrives at the end of the arbitration loop, so it only drives this last AND-OR level,
  // for the window and staging, the bank enables, pointers and count, and the reads and writes in flight.
  assign pop_none = pop == 2'd0;
  assign pop_one = pop == 2'd1;
  assign pop_two = pop == 2'd2;

  always_comb begin
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      window_entry_next[i] = ({64{pop_none}} & window_entry_option[0][i]) | ({64{pop_one}} & window_entry_option[1][i]) | ({64{pop_two}} & window_entry_option[2][i]);
    end
    window_valid_next = ({HEAD_DEPTH{pop_none}} & window_valid_option[0]) | ({HEAD_DEPTH{pop_one}} & window_valid_option[1]) | ({HEAD_DEPTH{pop_two}} & window_valid_option[2]);
    stage_read_next = ({3{pop_none}} & stage_read_option[0]) | ({3{pop_one}} & stage_read_option[1]) | ({3{pop_two}} & stage_read_option[2]);
    stage_count_next = ({3{pop_none}} & stage_count_option[0]) | ({3{pop_one}} & stage_count_option[1]) | ({3{pop_two}} & stage_count_option[2]);
    stage_write_next = ({3{pop_none}} & stage_write_option[0]) | ({3{pop_one}} & stage_write_option[1]) | ({3{pop_two}} & stage_write_option[2]);
    stage_load = ({STAGE_DEPTH{pop_none}} & stage_load_option[0]) | ({STAGE_DEPTH{pop_one}} & stage_load_option[1]) | ({STAGE_DEPTH{pop_two}} & stage_load_option[2]);
    bank_count_next = ({8{pop_none}} & bank_count_option[0]) | ({8{pop_one}} & bank_count_option[1]) | ({8{pop_two}} & bank_count_option[2]);
    bank_wen_next = ({2{pop_none}} & bank_wen_option[0]) | ({2{pop_one}} & bank_wen_option[1]) | ({2{pop_two}} & bank_wen_option[2]);
    bank_ren_next = ({2{pop_none}} & bank_ren_option[0]) | ({2{pop_one}} & bank_ren_option[1]) | ({2{pop_two}} & bank_ren_option[2]);
    bank_write_pointer_next = ({7{pop_none}} & bank_write_pointer_option[0]) | ({7{pop_one}} & bank_write_pointer_option[1]) | ({7{pop_two}} & bank_write_pointer_option[2]);
    bank_read_pointer_next = ({7{pop_none}} & bank_read_pointer_option[0]) | ({7{pop_one}} & bank_read_pointer_option[1]) | ({7{pop_two}} & bank_read_pointer_option[2]);
    fetch_next = ({2{pop_none}} & fetch[0]) | ({2{pop_one}} & fetch[1]) | ({2{pop_two}} & fetch[2]);
    delay_count_next = ({2{pop_none}} & delay_count_option[0]) | ({2{pop_one}} & delay_count_option[1]) | ({2{pop_two}} & delay_count_option[2]);
  end

  always_ff @(posedge clk) begin
    window_entry <= window_entry_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= '0;
      stage_read <= 3'd0;
      stage_count <= 3'd0;
    end else begin
      window_valid <= window_valid_next;
      stage_read <= stage_read_next;
      stage_count <= stage_count_next;
    end
  end

  // Count enqueued entries
  always_ff @(posedge clk) begin
    if (rst) begin
      enq_count <= 2'd0;
    end else begin
      enq_count <= write_count;
    end
  end

  // Drive heads
  assign head_valid = window_valid[1:0];
  assign head_entry0 = window_entry[0];
  assign head_entry1 = window_entry[1];
  assign not_empty = held_count != 9'd0;

  // Check queue invariants
  window_head_valid: assert property (@(posedge clk) disable iff (rst) held_count == 9'd0 || window_valid[0]);
  pop_within_window: assert property (@(posedge clk) disable iff (rst) pop <= window_count && pop != 2'd3);
  write_lanes_ordered: assert property (@(posedge clk) disable iff (rst) !wr_valid[1] || wr_valid[0]);
  staging_behind_window: assert property (@(posedge clk) disable iff (rst) stage_count == 3'd0 || window_valid[HEAD_DEPTH-1]);
  capacity_kept: assert property (@(posedge clk) disable iff (rst) held_count + {7'd0, write_count} <= 9'd128);
  flops_kept: assert property (@(posedge clk) disable iff (rst) occupancy <= FLOP_ENTRIES);
  fill_shared: assert property (@(posedge clk) disable iff (rst) decoded_least(arrival_decoded[2], free_decoded) == fill_decoded);

endmodule
