Adjustment spacing ECO on the frozen base: GEN_CTRL bits 1:0 select a spacing of 4, 6, 8 or 16 frames between generated pointer adjustments.
Apply with patch -p1 to a copy of rtl/ and doc/interface.rst, as make eco-rtl does.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -264,7 +264,7 @@
    * - every other section overhead byte
      - 0x00
 
-The outgoing pointer of each channel starts with NDF (1001) at the offset where the channel's J1 byte leaves the store, and later frames carry NDF 0110. The generator compares each channel's fill at that channel's write-back of the state word (row 4, the H3 columns of the incoming frame) with fixed thresholds and decides at most one adjustment. A low fill gives an increment (the three bytes after the last H3 are stuff, 0x00), a high fill a decrement (the H3 bytes carry data). Adjustments of one channel are at least four outgoing frames apart, counted from the channel's last adjustment or NDF. When a J1 byte leaves the store at another offset than the generated pointer (after an incoming NDF, for example), the channel's next outgoing pointer carries the new offset with NDF enabled. Every J1 byte that leaves before that pointer goes out is compared too, so the pointer carries the offset of the last one. A J1 byte that is still in the store when the next J1 byte of its channel is written gives no NDF. An adjustment that the write-back has decided always goes out in full, with its three H3 or stuff bytes. A J1 byte that leaves the store between that write-back and the adjustment's last H3 or stuff byte is not compared, and the channel's next J1 byte, one frame later, is compared with the adjusted pointer instead. When a channel's store overflows or underflows at any byte, the channel's next write-back moves the read pointer by the multiple of three bytes that brings the fill nearest the nominal fill, so that the channel's J1 keeps a position that a pointer can express. This holds also when an adjustment has brought the fill back into range by that write-back. The next frame carries the resulting offset with NDF enabled, and an NDF event is reported.
+The outgoing pointer of each channel starts with NDF (1001) at the offset where the channel's J1 byte leaves the store, and later frames carry NDF 0110. The generator compares each channel's fill at that channel's write-back of the state word (row 4, the H3 columns of the incoming frame) with fixed thresholds and decides at most one adjustment. A low fill gives an increment (the three bytes after the last H3 are stuff, 0x00), a high fill a decrement (the H3 bytes carry data). Adjustments of one channel are at least as many outgoing frames apart as `adjustment_spacing` in `GEN_CTRL` selects (4, 6, 8 or 16 frames, and 4 after a reset), counted from the channel's last adjustment or NDF. An adjustment that falls due inside that spacing waits for the first frame after it, where the fill at the write-back decides again. A new setting applies to each channel from its next adjustment or NDF on. At a spacing of `s` frames the generator follows at most one upstream adjustment of one sign in `s` frames, so a faster upstream sequence makes the store overflow or underflow, and the channel is recentred as described below. When a J1 byte leaves the store at another offset than the generated pointer (after an incoming NDF, for example), the channel's next outgoing pointer carries the new offset with NDF enabled. Every J1 byte that leaves before that pointer goes out is compared too, so the pointer carries the offset of the last one. A J1 byte that is still in the store when the next J1 byte of its channel is written gives no NDF. An adjustment that the write-back has decided always goes out in full, with its three H3 or stuff bytes. A J1 byte that leaves the store between that write-back and the adjustment's last H3 or stuff byte is not compared, and the channel's next J1 byte, one frame later, is compared with the adjusted pointer instead. When a channel's store overflows or underflows at any byte, the channel's next write-back moves the read pointer by the multiple of three bytes that brings the fill nearest the nominal fill, so that the channel's J1 keeps a position that a pointer can express. This holds also when an adjustment has brought the fill back into range by that write-back. The next frame carries the resulting offset with NDF enabled, and an NDF event is reported.
 
 A channel in AIS or LOP, or every channel while `force_au_ais` is set or the port is out of frame, sends AU-AIS: every byte of the channel's AU-4 is all ones, the whole AU-4 pointer (H1, the two Y bytes, H2, the two fixed all-ones bytes and the three H3 bytes) included. The section overhead stays valid. When `force_au_ais` is cleared, each channel goes on with NDF 0110 at its offset. Every byte after the first row of section overhead is scrambled as on the input.
 
@@ -385,7 +385,7 @@
      - `GEN_CTRL`
      - RW
      - 0x00000000
-     - bit 8 `force_au_ais`. Bits 1:0 reserved for the adjustment spacing, read as 0 and ignored on write
+     - bit 8 `force_au_ais`. Bits 1:0 `adjustment_spacing`, the least number of outgoing frames between two adjustments of one channel: 0 for 4, 1 for 6, 2 for 8, 3 for 16
    * - 0x0002
      - `AMP_CTRL`
      - RW
--- a/rtl/mapper_port.sv
+++ b/rtl/mapper_port.sv
@@ -65,10 +65,7 @@
   // Configuration and status
   logic        config_loaded;
   logic        force_au_ais;
-  // The spacing field has kept capture flops but no user in this revision
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [1:0]  spacing_select;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic [7:0]  payload_type;
   logic [31:0] port_status;
   logic        channel_query_valid;
@@ -204,6 +201,7 @@
     .scan_en               (scan_en),
     .in_frame              (in_frame),
     .force_au_ais          (force_au_ais),
+    .spacing_select        (spacing_select),
     .free_run_demand       (free_run_demand),
     .write_valid           (write_valid),
     .write_row             (write_row),
--- a/rtl/pointer_generator.sv
+++ b/rtl/pointer_generator.sv
@@ -11,6 +11,7 @@
 
   input  logic        in_frame,
   input  logic        force_au_ais,
+  input  logic [1:0]  spacing_select,
   input  logic        free_run_demand,
 
   input  logic        write_valid,
@@ -372,10 +373,18 @@
     query_lane <= query_select[2:0];
   end
 
-  // Spacing count load for the fixed spacing of 4 outgoing frames
+  // Spacing count load for 4, 6, 8 or 16 outgoing frames: the state of the count 3, 5, 7 or 15
+  // steps before it ends
   logic [3:0] spacing_load;
 
-  assign spacing_load = 4'b1110;
+  always_comb begin
+    case (spacing_select)
+      2'd0:    spacing_load = 4'b1110;
+      2'd1:    spacing_load = 4'b0111;
+      2'd2:    spacing_load = 4'b0101;
+      default: spacing_load = 4'b0001;
+    endcase
+  end
 
   // Lanes
   logic [7:0] lane_byte [8];
--- a/rtl/ring_segment.sv
+++ b/rtl/ring_segment.sv
@@ -133,6 +133,7 @@
 
   // Registers
   logic        ring_force_au_ais;
+  logic [1:0]  ring_spacing_select;
   logic [7:0]  ring_payload_type;
   logic [31:0] status_copy;
   logic [7:0]  select_index;
@@ -165,7 +166,7 @@
   always_comb begin
     case (address)
       ADDRESS_PORT_ID:        read_value = PORT_ID;
-      ADDRESS_GEN_CTRL:       read_value = {23'd0, ring_force_au_ais, 8'd0};
+      ADDRESS_GEN_CTRL:       read_value = {23'd0, ring_force_au_ais, 6'd0, ring_spacing_select};
       ADDRESS_AMP_CTRL:       read_value = {24'd0, ring_payload_type};
       ADDRESS_PORT_STATUS:    read_value = status_copy;
       ADDRESS_CHANNEL_STATUS: read_value = result_data;
@@ -303,18 +304,24 @@
     end
   end
 
-  // Configuration crossing, source side. The shadow holds the set steady while the request is
-  // up. GEN_CTRL bits 1:0 are reserved in this revision and travel as constant zero bits through
-  // registers of their own hierarchy, so that synthesis keeps them for a later field.
+  // The spacing field and its crossing are registers of their own hierarchy, so that the field's
+  // flops are found by name on the frozen netlist.
+  spacing_register u_spacing_field (
+    .clk      (ring_clk),
+    .rst_n    (ring_rst_n),
+    .load     (commit_gen_ctrl),
+    .data_in  (write_word[1:0]),
+    .data_out (ring_spacing_select)
+  );
+
+  // Configuration crossing, source side. The shadow holds the set steady while the request is up.
   logic       config_request;
   logic       config_dirty;
   logic       config_start;
   logic       shadow_force_au_ais;
   logic [7:0] shadow_payload_type;
-  logic [1:0] spacing_field;
   logic [1:0] shadow_spacing_select;
 
-  assign spacing_field = 2'b00;
   assign config_start = !config_request & !config_ack_ring & (config_dirty | !core_ready_ring);
 
   always_ff @(posedge ring_clk) begin
@@ -343,7 +350,7 @@
     .clk      (ring_clk),
     .rst_n    (ring_rst_n),
     .load     (config_start),
-    .data_in  (spacing_field),
+    .data_in  (ring_spacing_select),
     .data_out (shadow_spacing_select)
   );
 
--- a/rtl/spacing_register.sv
+++ b/rtl/spacing_register.sv
@@ -1,4 +1,4 @@
-// Kept register for the reserved adjustment spacing field
+// Kept register of the adjustment spacing field
 (* keep_hierarchy *)
 module spacing_register (
   input  logic       clk,
