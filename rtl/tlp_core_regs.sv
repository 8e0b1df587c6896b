// Core-domain registers

module tlp_core_regs (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [4:0]            ctrl,
  output logic                  ro_en,
  output logic                  ido_en,
  output logic                  park_en,
  output logic                  cnt_clear,

  input  logic                  read_req,
  input  logic [6:0]            read_addr,
  output logic                  read_ack,
  output logic [31:0]           read_data,

  input  logic [7:0]            queue_not_empty,
  input  logic [3:0]            group_not_empty,
  input  logic [1:0]            holdback,

  input  logic                  err_full,
  input  logic                  err_type,
  input  logic                  err_overflow,

  input  logic [40:0][31:0]     count
);

  typedef enum logic {
    STATE_IDLE,
    STATE_LOOKUP
  } state_t;

  state_t      state;
  logic [4:0]  ctrl_core;
  logic        err_clear;
  logic        req_seen;
  logic        requested;
  logic [6:0]  addr_core;
  logic [2:0]  error;
  logic [31:0] status;
  logic [31:0] selected;

  // Synchronize each CTRL bit alone
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_ctrl_sync
    tlp_sync u_sync (
      .clk (clk),
      .d   (ctrl[bit_index]),
      .q   (ctrl_core[bit_index])
    );
  end

  assign ro_en     = ctrl_core[0];
  assign ido_en    = ctrl_core[1];
  assign park_en   = ctrl_core[2];
  assign cnt_clear = ctrl_core[3];
  assign err_clear = ctrl_core[4];

  // Collect sticky errors
  always_ff @(posedge clk) begin
    if (rst || err_clear) begin
      error <= '0;
    end else begin
      error <= error | {err_overflow, err_type, err_full};
    end
  end

  // Assemble STATUS
  assign status = {15'd0, 1'b1, 2'd0, holdback, group_not_empty, queue_not_empty};

  // Select the register read
  always_comb begin
    selected = '0;
    if (addr_core[6]) begin
      for (int index = 0; index < 41; index++) begin
        if (addr_core[5:0] == 6'(index)) begin
          selected = count[index];
        end
      end
    end else if (addr_core[1:0] == 2'd1) begin
      selected = status;
    end else if (addr_core[1:0] == 2'd2) begin
      selected = {29'd0, error};
    end
  end

  // Synchronize the read request
  tlp_sync u_req_sync (
    .clk (clk),
    .d   (read_req),
    .q   (req_seen)
  );

  // Answer each request toggle
  // A request is open while its synchronized level differs from the acknowledge. The address from hclk is
  // stable while it is open, so it is taken once the toggle is seen and decoded a cycle later, and the
  // acknowledge follows with the data.
  assign requested = req_seen != read_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= STATE_IDLE;
      read_ack <= 1'b0;
    end else if (state == STATE_LOOKUP) begin
      state    <= STATE_IDLE;
      read_ack <= !read_ack;
    end else if (requested) begin
      state <= STATE_LOOKUP;
    end
  end

  // Hold crossing address and data
  // Reset leaves both alone, because hclk can still take read_data on an
  // acknowledge that it synchronized before the core reset dropped it.
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && requested) begin
      addr_core <= read_addr;
    end
    if (state == STATE_LOOKUP) begin
      read_data <= selected;
    end
  end

endmodule
