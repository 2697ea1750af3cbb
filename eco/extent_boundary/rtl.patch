diff -ru a/rtl/sandpiper_vws.sv b/rtl/sandpiper_vws.sv
--- a/rtl/sandpiper_vws.sv
+++ b/rtl/sandpiper_vws.sv
@@ -145,6 +145,7 @@
     logic [4:0]                  drain_runs;
     logic [15:0]                 drain_age;
     logic [9:0]                  store_limit;
+    logic [2:0]                  extent_boundary;
     logic                        flush;
     logic                        inject_store_armed;
     logic                        inject_runbuf_armed;
@@ -295,6 +296,7 @@
         .drain_runs              (drain_runs),
         .drain_age               (drain_age),
         .store_limit             (store_limit),
+        .extent_boundary         (extent_boundary),
         .flush                   (flush),
         .inject_store_armed      (inject_store_armed),
         .inject_runbuf_armed     (inject_runbuf_armed),
@@ -414,6 +416,7 @@
     vws_coalesce coalesce (
         .clock                    (core_clock),
         .reset                    (reset),
+        .extent_boundary          (extent_boundary),
         .page_valid               (page_valid),
         .page_address             (page_address),
         .page_slot                (page_slot),
diff -ru a/rtl/vws_coalesce.sv b/rtl/vws_coalesce.sv
--- a/rtl/vws_coalesce.sv
+++ b/rtl/vws_coalesce.sv
@@ -7,6 +7,7 @@
 (
     input  logic                       clock,
     input  logic                       reset,
+    input  logic [2:0]                 extent_boundary,
 
     input  logic                       page_valid,
     input  logic [ADDRESS_BITS-1:0]    page_address,
@@ -96,11 +97,23 @@
     assign arrival_good      = store_read_data_valid && !store_read_uncorrectable;
     assign arrival_dropped   = store_read_data_valid && store_read_uncorrectable;
 
-    // A page whose offset in the granule is the last one ends its extent
+    // Offset bits inside the aligned range of the boundary in force
+    logic [GRANULE_SHIFT-1:0] boundary_mask;
+
+    always_comb begin
+        for (int position = 0; position < GRANULE_SHIFT; position++) begin
+            boundary_mask[position] = (extent_boundary > 3'(position));
+        end
+    end
+
+    // A page whose offset in its range is the last one ends its extent
     // whatever follows, so the following page is compared in the offset only.
-    assign arrival_terminal  = (arrival_address[GRANULE_SHIFT-1:0] == '1) || arrival_drain_end;
+    // A page that starts a range never continues one, which ends an extent
+    // under way at a boundary written after its earlier pages arrived.
+    assign arrival_terminal  = ((arrival_address[GRANULE_SHIFT-1:0] | ~boundary_mask) == '1) || arrival_drain_end;
     assign arrival_continues = (arrival_address[ADDRESS_BITS-1:GRANULE_SHIFT] == previous_address[ADDRESS_BITS-1:GRANULE_SHIFT])
-                            && (arrival_address[GRANULE_SHIFT-1:0] == previous_address[GRANULE_SHIFT-1:0] + 1'b1);
+                            && (arrival_address[GRANULE_SHIFT-1:0] == previous_address[GRANULE_SHIFT-1:0] + 1'b1)
+                            && ((arrival_address[GRANULE_SHIFT-1:0] & boundary_mask) != '0);
 
     always_ff @(posedge clock) begin
         if (arrival_good) begin
diff -ru a/rtl/vws_config.sv b/rtl/vws_config.sv
--- a/rtl/vws_config.sv
+++ b/rtl/vws_config.sv
@@ -20,6 +20,7 @@
     output logic [4:0]    drain_runs,
     output logic [15:0]   drain_age,
     output logic [9:0]    store_limit,
+    output logic [2:0]    extent_boundary,
     output logic          flush,
 
     output logic          inject_store_armed,
@@ -76,8 +77,9 @@
     localparam logic [7:0] INDEX_INFLIGHT_OCCUPANCY     = 8'h0D;
     localparam logic [7:0] INDEX_WATERMARK_LOW          = 8'h0E;
     localparam logic [7:0] INDEX_WATERMARK_HIGH         = 8'h0F;
+    localparam logic [7:0] INDEX_EXTENT_BOUNDARY        = 8'h10;
 
-    localparam logic [31:0] IDENT_VALUE = {16'h5657, 8'(NUM_BINS), 8'h01};
+    localparam logic [31:0] IDENT_VALUE = {16'h5657, 8'(NUM_BINS), 8'h02};
 
     // Bits 2 and 6 of ERROR_STATUS are cleared only by reset
     localparam logic [6:0] ERROR_CLEARABLE = 7'b0111011;
@@ -133,20 +135,23 @@
     logic write_store_limit;
     logic write_error_status;
     logic write_error_inject;
+    logic write_extent_boundary;
     logic write_settings;
 
     assign request_read  = request_opcode == OPCODE_READ;
     assign request_write = request_opcode == OPCODE_WRITE;
     assign request_flush = request_opcode == OPCODE_FLUSH;
 
-    assign register_known    = request_register <= INDEX_WATERMARK_HIGH;
-    assign register_writable = (request_register >= INDEX_DRAIN_RUNS) && (request_register <= INDEX_ERROR_INJECT);
+    assign register_known    = request_register <= INDEX_EXTENT_BOUNDARY;
+    assign register_writable = ((request_register >= INDEX_DRAIN_RUNS) && (request_register <= INDEX_ERROR_INJECT))
+                            || (request_register == INDEX_EXTENT_BOUNDARY);
 
     assign write_drain_runs   = request_valid && request_write && (request_register == INDEX_DRAIN_RUNS);
     assign write_drain_age    = request_valid && request_write && (request_register == INDEX_DRAIN_AGE);
     assign write_store_limit  = request_valid && request_write && (request_register == INDEX_STORE_LIMIT);
     assign write_error_status = request_valid && request_write && (request_register == INDEX_ERROR_STATUS);
     assign write_error_inject = request_valid && request_write && (request_register == INDEX_ERROR_INJECT);
+    assign write_extent_boundary = request_valid && request_write && (request_register == INDEX_EXTENT_BOUNDARY);
     assign write_settings     = write_drain_runs || write_drain_age || write_store_limit || write_error_inject;
 
     // ========================================================================
@@ -189,6 +194,20 @@
     end
 
     // ========================================================================
+    // Extent boundary
+    // ========================================================================
+
+    // Off the settings gate, so that its three bits need no gate of their own
+    always_ff @(posedge clock) begin
+        if (reset) begin
+            extent_boundary <= 3'd5;
+        end
+        else if (write_extent_boundary) begin
+            extent_boundary <= request_value[2:0];
+        end
+    end
+
+    // ========================================================================
     // Error injection
     // ========================================================================
 
@@ -400,6 +419,7 @@
             INDEX_INFLIGHT_OCCUPANCY:     register_value = 32'(inflight_occupancy);
             INDEX_WATERMARK_LOW:          register_value = watermark[31:0];
             INDEX_WATERMARK_HIGH:         register_value = watermark[63:32];
+            INDEX_EXTENT_BOUNDARY:        register_value = 32'(extent_boundary);
             default:                      register_value = 32'h0;
         endcase
     end
