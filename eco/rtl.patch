diff -ru a/rtl/tlp_ahb_slave.sv b/rtl/tlp_ahb_slave.sv
--- a/rtl/tlp_ahb_slave.sv
+++ b/rtl/tlp_ahb_slave.sv
@@ -42,7 +42,10 @@
   logic       ack_seen;
   logic       core_in_reset;
   logic       write_pending;
-  logic       can_start;
+  logic       answered;
+  logic       started;
+  logic       start;
+  logic [6:0] held_addr;
   logic       access;
   logic       is_ctrl;
   logic       is_status;
@@ -50,6 +53,7 @@
   logic       is_counter;
   logic       is_core;
   logic       bad_access;
+  logic       core_read;
 
   // Synchronize acknowledge and core reset
   tlp_sync u_ack_sync (
@@ -76,12 +80,38 @@
                    || !(is_ctrl || is_core)
                    || (hwrite && !is_ctrl)
                    || (is_core && core_in_reset);
+  assign core_read  = access && !bad_access && !is_ctrl;
 
-  // Gate the request start
-  // A request never starts while the synchronized acknowledge is high. A read cut by
-  // hresetn can leave the core's acknowledge high for a few clk_core cycles, so hresetn
-  // lasts long enough for it to fall before the slave samples it again.
-  assign can_start = !read_req && !ack_seen;
+  // Start a request only when the last one is answered
+  // Each request toggles read_req and the core answers by bringing read_ack to the same level. A read cut by
+  // hresetn leaves its request open, so the next read waits for that answer before it toggles the request.
+  assign answered = read_req == ack_seen;
+  assign start    = hresetn
+                 && answered
+                 && ((state == STATE_WAIT && !started && !core_in_reset)
+                  || (state != STATE_WAIT && state != STATE_ERROR_FIRST && core_read));
+
+  // Toggle the request
+  // hresetn leaves the level alone, since a request still open must stay told apart from the next one. The core
+  // clears its acknowledge level in reset, and the request follows it once the slave sees the core reset.
+  always_ff @(posedge hclk) begin
+    if (core_in_reset) begin
+      read_req <= 1'b0;
+    end else if (start) begin
+      read_req <= !read_req;
+    end
+  end
+
+  // Load the request address
+  // The address crosses to the core, so it changes only with a new request and never while one is open.
+  always_ff @(posedge hclk) begin
+    if (start) begin
+      read_addr <= state == STATE_WAIT ? held_addr : haddr[8:2];
+    end
+    if (state != STATE_WAIT && state != STATE_ERROR_FIRST && core_read) begin
+      held_addr <= haddr[8:2];
+    end
+  end
 
   // Sequence transfers
   always_ff @(posedge hclk) begin
@@ -91,24 +121,23 @@
       hresp         <= 1'b0;
       hrdata        <= '0;
       write_pending <= 1'b0;
-      read_req      <= 1'b0;
-      read_addr     <= '0;
+      started       <= 1'b0;
     end else begin
       write_pending <= 1'b0;
 
       case (state)
         STATE_WAIT: begin
           if (core_in_reset) begin
-            state       <= STATE_ERROR_FIRST;
-            hresp       <= 1'b1;
-            read_req    <= 1'b0;
-          end else if (read_req && ack_seen) begin
+            state   <= STATE_ERROR_FIRST;
+            hresp   <= 1'b1;
+            started <= 1'b0;
+          end else if (started && answered) begin
             state     <= STATE_IDLE;
             hreadyout <= 1'b1;
             hrdata    <= read_data;
-            read_req  <= 1'b0;
-          end else if (can_start) begin
-            read_req <= 1'b1;
+            started   <= 1'b0;
+          end else if (answered) begin
+            started <= 1'b1;
           end
         end
 
@@ -134,8 +163,7 @@
             end else begin
               state     <= STATE_WAIT;
               hreadyout <= 1'b0;
-              read_addr <= haddr[8:2];
-              read_req  <= can_start;
+              started   <= answered;
             end
           end
         end
diff -ru a/rtl/tlp_core_regs.sv b/rtl/tlp_core_regs.sv
--- a/rtl/tlp_core_regs.sv
+++ b/rtl/tlp_core_regs.sv
@@ -26,16 +26,16 @@
   input  logic [40:0][31:0]     count
 );
 
-  typedef enum logic [1:0] {
+  typedef enum logic {
     STATE_IDLE,
-    STATE_LOOKUP,
-    STATE_HOLD
+    STATE_LOOKUP
   } state_t;
 
   state_t      state;
   logic [4:0]  ctrl_core;
   logic        err_clear;
   logic        req_seen;
+  logic        requested;
   logic [6:0]  addr_core;
   logic [2:0]  error;
   logic [31:0] status;
@@ -91,33 +91,21 @@
     .q   (req_seen)
   );
 
-  // Answer the four-phase read
-  // The address from hclk is stable while the request is high, so it is taken
-  // once the synchronized request is seen and decoded a cycle later.
+  // Answer each request toggle
+  // A request is open while its synchronized level differs from the acknowledge. The address from hclk is
+  // stable while it is open, so it is taken once the toggle is seen and decoded a cycle later, and the
+  // acknowledge follows with the data.
+  assign requested = req_seen != read_ack;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       state    <= STATE_IDLE;
       read_ack <= 1'b0;
-    end else begin
-      case (state)
-        STATE_IDLE: begin
-          if (req_seen) begin
-            state <= STATE_LOOKUP;
-          end
-        end
-
-        STATE_LOOKUP: begin
-          state    <= STATE_HOLD;
-          read_ack <= 1'b1;
-        end
-
-        default: begin
-          if (!req_seen) begin
-            state    <= STATE_IDLE;
-            read_ack <= 1'b0;
-          end
-        end
-      endcase
+    end else if (state == STATE_LOOKUP) begin
+      state    <= STATE_IDLE;
+      read_ack <= !read_ack;
+    end else if (requested) begin
+      state <= STATE_LOOKUP;
     end
   end
 
@@ -125,7 +113,7 @@
   // Reset leaves both alone, because hclk can still take read_data on an
   // acknowledge that it synchronized before the core reset dropped it.
   always_ff @(posedge clk) begin
-    if (state == STATE_IDLE && req_seen) begin
+    if (state == STATE_IDLE && requested) begin
       addr_core <= read_addr;
     end
     if (state == STATE_LOOKUP) begin
