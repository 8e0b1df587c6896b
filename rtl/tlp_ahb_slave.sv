// AHB-Lite register slave

module tlp_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // CTRL takes only the low five bits of a write.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic [4:0]  ctrl,

  output logic        read_req,
  output logic [6:0]  read_addr,
  input  logic        read_ack,
  input  logic [31:0] read_data,
  input  logic        core_reset
);

  localparam logic [4:0] CTRL_DEFAULT = 5'b00111;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t     state;
  logic       ack_seen;
  logic       core_in_reset;
  logic       write_pending;
  logic       answered;
  logic       started;
  logic       start;
  logic [6:0] held_addr;
  logic       access;
  logic       is_ctrl;
  logic       is_status;
  logic       is_error;
  logic       is_counter;
  logic       is_core;
  logic       bad_access;
  logic       core_read;

  // Synchronize acknowledge and core reset
  tlp_sync u_ack_sync (
    .clk (hclk),
    .d   (read_ack),
    .q   (ack_seen)
  );

  tlp_sync u_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // Decode the address phase
  assign access     = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);
  assign is_ctrl    = haddr[11:2] == 10'h000;
  assign is_status  = haddr[11:2] == 10'h001;
  assign is_error   = haddr[11:2] == 10'h002;
  assign is_counter = haddr[11:8] == 4'h1 && haddr[7:2] <= 6'd40;
  assign is_core    = is_status || is_error || is_counter;
  assign bad_access = hsize != 3'b010
                   || haddr[1:0] != 2'b00
                   || !(is_ctrl || is_core)
                   || (hwrite && !is_ctrl)
                   || (is_core && core_in_reset);
  assign core_read  = access && !bad_access && !is_ctrl;

  // Start a request only when the last one is answered
  // Each request toggles read_req and the core answers by bringing read_ack to the same level. A read cut by
  // hresetn leaves its request open, so the next read waits for that answer before it toggles the request.
  assign answered = read_req == ack_seen;
  assign start    = hresetn
                 && answered
                 && ((state == STATE_WAIT && !started && !core_in_reset)
                  || (state != STATE_WAIT && state != STATE_ERROR_FIRST && core_read));

  // Toggle the request
  // hresetn leaves the level alone, since a request still open must stay told apart from the next one. The core
  // clears its acknowledge level in reset, and the request follows it once the slave sees the core reset.
  always_ff @(posedge hclk) begin
    if (core_in_reset) begin
      read_req <= 1'b0;
    end else if (start) begin
      read_req <= !read_req;
    end
  end

  // Load the request address
  // The address crosses to the core, so it changes only with a new request and never while one is open.
  always_ff @(posedge hclk) begin
    if (start) begin
      read_addr <= state == STATE_WAIT ? held_addr : haddr[8:2];
    end
    if (state != STATE_WAIT && state != STATE_ERROR_FIRST && core_read) begin
      held_addr <= haddr[8:2];
    end
  end

  // Sequence transfers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state         <= STATE_IDLE;
      hreadyout     <= 1'b1;
      hresp         <= 1'b0;
      hrdata        <= '0;
      write_pending <= 1'b0;
      started       <= 1'b0;
    end else begin
      write_pending <= 1'b0;

      case (state)
        STATE_WAIT: begin
          if (core_in_reset) begin
            state   <= STATE_ERROR_FIRST;
            hresp   <= 1'b1;
            started <= 1'b0;
          end else if (started && answered) begin
            state     <= STATE_IDLE;
            hreadyout <= 1'b1;
            hrdata    <= read_data;
            started   <= 1'b0;
          end else if (answered) begin
            started <= 1'b1;
          end
        end

        STATE_ERROR_FIRST: begin
          state     <= STATE_ERROR_SECOND;
          hreadyout <= 1'b1;
        end

        default: begin
          state     <= STATE_IDLE;
          hreadyout <= 1'b1;
          hresp     <= 1'b0;

          if (access) begin
            if (bad_access) begin
              state     <= STATE_ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (is_ctrl && hwrite) begin
              write_pending <= 1'b1;
            end else if (is_ctrl) begin
              hrdata <= {27'd0, write_pending ? hwdata[4:0] : ctrl};
            end else begin
              state     <= STATE_WAIT;
              hreadyout <= 1'b0;
              started   <= answered;
            end
          end
        end
      endcase
    end
  end

  // Write CTRL in data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl <= CTRL_DEFAULT;
    end else if (write_pending) begin
      ctrl <= hwdata[4:0];
    end
  end

endmodule
