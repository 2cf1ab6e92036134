diff -ruN a/rtl/accumulator_bank.sv b/rtl/accumulator_bank.sv
--- a/rtl/accumulator_bank.sv
+++ b/rtl/accumulator_bank.sv
@@ -23,7 +23,12 @@
     input  logic [31:0]      sums_read_data,
     output logic             sums_write_enable,
     output logic [7:0]       sums_write_address,
-    output logic [31:0]      sums_write_data
+    output logic [31:0]      sums_write_data,
+
+    // SATURATION FLAGS, ONE PER SLOT
+    input  logic             clear_toggle,      // from cfg_clk, flips once for each clear
+    input  logic [3:0]       clear_mask,
+    output logic [3:0]       saturated
 );
 
     // ARBITER
@@ -204,6 +209,35 @@
     assign sums_write_data = sum;
     assign dump_data = sum;
 
+    // SATURATION FLAGS
+    // The event takes the carry that clips the sum, so the loop gains one load.
+    // A first write adds to zero and a dump read adds zero, so neither clips.
+    // The flags are read from cfg_clk and reset synchronously, like the status
+    // counters. A clear acts in the one clk cycle in which the toggle differs
+    // from its copy, and a clip in that cycle wins.
+    logic [3:0] clip_event;
+    logic       clear_seen;
+    logic       clear_now;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_event <= '0;
+        end else begin
+            clip_event <= {4{data_write & total[32]}} & (4'b0001 << data_channel[7:6]);
+        end
+    end
+
+    assign clear_now = clear_toggle ^ clear_seen;
+
+    always_ff @(posedge clk) begin
+        clear_seen <= clear_toggle;
+        if (!rst_n) begin
+            saturated <= '0;
+        end else begin
+            saturated <= clip_event | (saturated & ~({4{clear_now}} & clear_mask));
+        end
+    end
+
     // WRITTEN STAGE
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/blumenau_spec.sv b/rtl/blumenau_spec.sv
--- a/rtl/blumenau_spec.sv
+++ b/rtl/blumenau_spec.sv
@@ -82,6 +82,9 @@
     logic [NUM_WINDOWS*32-1:0] status_drops;
     logic [NUM_WINDOWS*32-1:0] status_spectra;
     logic [1:0][15:0]          engine_cycles;
+    logic                      saturation_clear_toggle;
+    logic [7:0]                saturation_clear_mask;
+    logic [7:0]                saturated;
 
     config_regs #(
         .NUM_WINDOWS (NUM_WINDOWS)
@@ -116,7 +119,10 @@
         .status_drops   (status_drops),
         .status_spectra (status_spectra),
         .engine0_cycles (engine_cycles[0]),
-        .engine1_cycles (engine_cycles[1])
+        .engine1_cycles (engine_cycles[1]),
+        .saturated      (saturated),
+        .clear_toggle   (saturation_clear_toggle),
+        .clear_mask     (saturation_clear_mask)
     );
 
     // ADC INPUT REGISTER
@@ -466,7 +472,10 @@
             .sums_read_data     (sums_read_data),
             .sums_write_enable  (sums_write_enable),
             .sums_write_address (sums_write_address),
-            .sums_write_data    (sums_write_data)
+            .sums_write_data    (sums_write_data),
+            .clear_toggle       (saturation_clear_toggle),
+            .clear_mask         (saturation_clear_mask[4*bank +: 4]),
+            .saturated          (saturated[4*bank +: 4])
         );
 
         tpram_256x32 u_sums (
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -38,22 +38,36 @@
     input  logic [NUM_WINDOWS*32-1:0]   status_drops,
     input  logic [NUM_WINDOWS*32-1:0]   status_spectra,
     input  logic [15:0]                 engine0_cycles,
-    input  logic [15:0]                 engine1_cycles
+    input  logic [15:0]                 engine1_cycles,
+
+    // SATURATION FLAGS
+    input  logic [7:0]                  saturated,
+    output logic                        clear_toggle,       // flips once for each clear
+    output logic [7:0]                  clear_mask          // held until the next clear
 );
 
     localparam logic [31:0] ID_VALUE = 32'h4253_5043;
-    localparam logic [31:0] PARAMS_VALUE = {20'd0, 4'd2, 4'd2, 4'(NUM_WINDOWS)};
+    localparam logic [31:0] PARAMS_VALUE = {16'd0, 4'd1, 4'd2, 4'd2, 4'(NUM_WINDOWS)};
 
     // CONFIG register fields that exist
     localparam logic [31:0] CONFIG_MASK = 32'h311F_0333;
 
     logic bus_ready;
+    logic clear_rst_n;
 
     // Either reset closes the bus, so no access reaches logic that is in
     // reset. The handshake registers take it as their asynchronous reset, so
     // the bus closes as the reset asserts, not at the next cfg_clk edge.
     assign bus_ready = cfg_rst_n & core_rst_n;
 
+    // CONFIGURATION RESET OF THE CLEARS
+    // Both clears take the configuration reset one cycle after the
+    // synchronizer, from this register. Its paths to a toggle and its mask
+    // are timed to cfg_clk, so the two always take the reset at one edge.
+    always_ff @(posedge cfg_clk) begin
+        clear_rst_n <= cfg_rst_n;
+    end
+
     // WRITE CHANNEL
     logic        write_address_held;
     logic [11:0] write_address;
@@ -65,9 +79,15 @@
     logic        write_now;
     logic        awready_next;
     logic        wready_next;
+    logic        clear_write;
 
     assign write_now = write_address_held & write_data_held & ~s_axil_bvalid & bus_ready;
 
+    // The clears decode a write under their own reset, so they depend on that
+    // version of the configuration reset alone. It equals write_now whenever
+    // a write is held.
+    assign clear_write = write_address_held & write_data_held & ~s_axil_bvalid & core_rst_n & clear_rst_n;
+
     clock_gate u_write_address_gate (
         .clk         (cfg_clk),
         .enable      (s_axil_awvalid & s_axil_awready),
@@ -210,6 +230,40 @@
         end
     end
 
+    // SATURATION CLEAR
+    // A write of ones to SATURATED flips the toggle and holds the bits in the
+    // mask. The banks act on the toggle's change in exactly one clk cycle, so
+    // the mask must stay until the next clear, which takes effect no sooner
+    // than two cfg_clk cycles later. A configuration reset clears the mask
+    // with the toggle, at one edge, so the change it may cause clears nothing.
+    logic clear_selected;
+    logic clear_clk;
+
+    assign clear_selected = clear_write & (write_address[11:2] == 10'h002);
+
+    clock_gate u_clear_gate (
+        .clk         (cfg_clk),
+        .enable      (~clear_rst_n | clear_selected),
+        .test_enable (scan_en),
+        .gated_clk   (clear_clk)
+    );
+
+    always_ff @(posedge clear_clk) begin
+        if (!clear_rst_n) begin
+            clear_mask <= '0;
+        end else if (clear_selected) begin
+            clear_mask <= write_data[7:0] & strobe_mask[7:0];
+        end
+    end
+
+    always_ff @(posedge cfg_clk) begin
+        if (!clear_rst_n) begin
+            clear_toggle <= 1'b0;
+        end else if (clear_selected) begin
+            clear_toggle <= ~clear_toggle;
+        end
+    end
+
     // READ CHANNEL
     logic        read_address_held;
     logic [11:0] read_address;
@@ -310,6 +364,7 @@
             case (read_address[7:2])
                 6'h00: read_value = ID_VALUE;
                 6'h01: read_value = PARAMS_VALUE;
+                6'h02: read_value = {24'd0, saturated};
                 6'h04: read_value = {16'd0, engine0_cycles};
                 6'h05: read_value = {16'd0, engine1_cycles};
                 default: read_value = '0;
