Bench change of the adjustment spacing ECO: GEN_CTRL bits 1:0 read back, the directed +test=spacing run (+spacing=0 to 3, +second_event) with an adjustment one spacing after an NDF to offset 781 or 782 and the double-NDF channels at each spacing, the spacing-slip channels that take an upstream increment in the frame of the first generated one (+spacing=1 to 3), and the directed +test=slip run (store slips at +spacing=3).
Apply with patch -p1 to a copy of tb/, as make eco-bench does.
--- a/tb/line_check.sv
+++ b/tb/line_check.sv
@@ -31,6 +31,7 @@
   localparam int FRAME_BYTES = 9 * ROW_BYTES;
   localparam int RESET_SETTLE = 20;
   localparam int INCREMENTS = 1;
+  localparam int DECREMENTS = 2;
   localparam int PATH_AIS = 4;
   localparam int POINTER_JUMP = 7;
   localparam int STEADY = 0;
@@ -104,6 +105,25 @@
   logic [15:0] y_bytes [256];
   logic [15:0] last_word [256];
 
+  // least spacing of generated adjustments, as GEN_CTRL selects it (+spacing=0 to 3)
+  int spacing_frames = 4;
+  bit slip_run = 0;
+
+  initial begin
+    int spacing_select;
+    int spacing_table [4] = '{4, 6, 8, 16};
+    if ($value$plusargs("spacing=%d", spacing_select)) spacing_frames = spacing_table[spacing_select % 4];
+    slip_run = $test$plusargs("test=slip");
+  end
+
+  // store slips, seen as VC-4 bytes out of place, and the NDF-enabled pointers after the restart
+  longint last_ndf [256];
+  bit ndf_due [256];
+  longint out_of_place_frame [256];
+  int restart_offset [256];
+  int recentred_offset [256];
+  longint recentred_frame [256];
+
   // VC-4 bytes that the source marks, {J1, value} in the order written, followed byte by byte on
   // the line from the J1 that the restart NDF points at. A J1 at window position 2343 or later
   // leaves after the write-back of the next frame, so it waits for that frame's pointer.
@@ -157,6 +177,12 @@
       need_ndf[c] = 1;
       after_ndf[c] = 0;
       ndf_count[c] = 0;
+      last_ndf[c] = -100;
+      ndf_due[c] = 0;
+      out_of_place_frame[c] = -1;
+      restart_offset[c] = -1;
+      recentred_offset[c] = -1;
+      recentred_frame[c] = -1;
       follow_due[c] = 0;
       followed[c] = 0;
       j1_late[c] = -1;
@@ -164,6 +190,21 @@
     end
   endfunction
 
+  // the slip run's record of one channel
+  function automatic void slip_record(int c, output int recentrings, output int restart, output int recentred, output longint slip_frame,
+                                      output longint ndf_frame, output longint adjust_after, output int pointer, output int increments,
+                                      output int decrements);
+    recentrings = ndf_count[c] - 1;
+    restart = restart_offset[c];
+    recentred = recentred_offset[c];
+    slip_frame = out_of_place_frame[c];
+    ndf_frame = recentred_frame[c];
+    adjust_after = (last_adjust[c] >= 0 && recentred_frame[c] >= 0) ? last_adjust[c] - recentred_frame[c] : -1;
+    pointer = out_pointer[c];
+    increments = increment_count[c];
+    decrements = decrement_count[c];
+  endfunction
+
   // Outgoing pointers that may pass between the first VC-4 byte out of place and its NDF. A pointer
   // jump waits for the third equal candidate. A double-NDF channel (increment kind, channels 64 to
   // 95, marked bytes) at offset 782 puts bytes out of place one window before its first upstream
@@ -247,6 +288,14 @@
     out_adjust[c] = 0;
     after_ndf[c] = 0;
 
+    // a store slip puts VC-4 bytes out of place, and the next frame carries the NDF
+    if (ndf_due[c] && flag == 4'b1001) begin
+      ndf_due[c] = 0;
+    end else if (ndf_due[c] && stm_frames > out_of_place_frame[c]) begin
+      frame_fail($sformatf("channel %0d: VC-4 bytes out of place in the previous frame, and pointer %h has no NDF", c, word));
+      ndf_due[c] = 0;
+    end
+
     // A late J1 is compared unless this pointer is the adjustment that its write-back decided
     if (followed[c]) begin
       bit adjusts;
@@ -287,7 +336,8 @@
 
     // increment and decrement, with the I or D bits inverted
     if (flag == 4'b0110 && out_pointer[c] >= 0 && !need_ndf[c] && (offset == (current ^ 10'h2AA) || offset == (current ^ 10'h155))) begin
-      if (stm_frames - last_adjust[c] < 4) frame_fail($sformatf("channel %0d: adjustments %0d frames apart", c, stm_frames - last_adjust[c]));
+      if (stm_frames - last_adjust[c] < spacing_frames) frame_fail($sformatf("channel %0d: adjustments %0d frames apart", c, stm_frames - last_adjust[c]));
+      if (stm_frames - last_ndf[c] < spacing_frames) frame_fail($sformatf("channel %0d: adjustment %0d frames after an NDF", c, stm_frames - last_ndf[c]));
       last_adjust[c] = stm_frames;
       if (offset == (current ^ 10'h2AA)) begin
         out_adjust[c] = 1;
@@ -308,7 +358,14 @@
     end
     if (flag == 4'b1001) begin
       if (ndf_count[c] == 0 && written[c].size() > 0) follow_due[c] = 1;
+      if (ndf_count[c] == 0) begin
+        restart_offset[c] = offset;
+      end else begin
+        recentred_offset[c] = offset;
+        recentred_frame[c] = stm_frames;
+      end
       out_pointer[c] = offset;
+      last_ndf[c] = stm_frames;
       ndf_count[c]++;
       need_ndf[c] = 0;
       after_ndf[c] = 1;
@@ -355,6 +412,10 @@
       after_ndf[c] = 0;
     end
     if (value != expected) begin
+      if (mismatch_age[c] == 0 && slip_run && (scenario_of(c) == INCREMENTS || scenario_of(c) == DECREMENTS)) begin
+        ndf_due[c] = 1;
+        out_of_place_frame[c] = stm_frames;
+      end
       if (mismatch_age[c] == 0) mismatch_age[c] = 1;
     end
   endfunction
--- a/tb/mapper_tb.sv
+++ b/tb/mapper_tb.sv
@@ -1335,7 +1335,7 @@
     expect_read(0, TICK_PERIOD, STATUS_OK, 32'd123456789);
     for (int hop = 1; hop <= 4; hop++) begin
       expect_write(hop, GEN_CTRL, 32'hFFFF_FFFF, STATUS_OK);
-      expect_read(hop, GEN_CTRL, STATUS_OK, 32'h0000_0100);
+      expect_read(hop, GEN_CTRL, STATUS_OK, 32'h0000_0103);
       expect_write(hop, GEN_CTRL, 32'h0, STATUS_OK);
       payload_type_other[hop - 1] = payload_type[hop - 1];
       payload_type[hop - 1] = 8'h40 + 8'(hop);
@@ -1714,6 +1714,365 @@
     end
   endtask
 
+  // Adjustment spacing from GEN_CTRL on every port (+spacing=0 to 3). The generated adjustments are
+  // counted after the pointers of the frame before each one is due and of the frame in which it is
+  // due, so each must come exactly in its frame. The channels with upstream events are also checked
+  // frame by frame, so an adjustment one spacing after an NDF to offset 781 or 782 must not be late.
+  task automatic spacing_test();
+    int spacing_select;
+    int due [4];
+    spacing_select = 0;
+    void'($value$plusargs("spacing=%d", spacing_select));
+    for (int p = 0; p < 4; p++) expect_write(p + 1, GEN_CTRL, 32'(spacing_select), STATUS_OK);
+    for (int p = 0; p < 4; p++) expect_read(p + 1, GEN_CTRL, STATUS_OK, 32'(spacing_select));
+    wait_locked();
+    relock_allowed = '{0, 0, 0, 0};
+    due[0] = g_port[0].u_source.adjust_frame(1) - 1;
+    due[1] = due[0] + 1;
+    due[2] = g_port[0].u_source.adjust_frame(2) - 1;
+    due[3] = due[2] + 1;
+    fork
+      check_event_frames(due[3], -1);
+      foreach (due[i]) begin
+        int seen;
+        seen = 0;
+        for (int p = 0; p < 4; p++) wait_frame(p, base_frame[p] + due[i] + 1);
+        for (int p = 0; p < 4; p++) begin
+          for (int c = 0; c < 256; c++) begin
+            int increments;
+            int decrements;
+            int want_increments;
+            int want_decrements;
+            increments = adjusts_seen(p, c, 1);
+            decrements = adjusts_seen(p, c, 0);
+            want_increments = adjusts_expected(p, c, base_frame[p] + due[i], 1);
+            want_decrements = adjusts_expected(p, c, base_frame[p] + due[i], 0);
+            seen += increments + decrements;
+            if (increments != want_increments || decrements != want_decrements)
+              fail($sformatf("port %0d channel %0d: %0d increments and %0d decrements generated up to frame %0d, %0d and %0d expected",
+                             p, c, increments, decrements, base_frame[p] + due[i], want_increments, want_decrements));
+          end
+        end
+        $display("spacing %0d frames: %0d adjustments generated on the four ports up to frame %0d of port 0",
+                 g_port[0].u_source.spacing_frames, seen, base_frame[0] + due[i]);
+      end
+    join
+    double_ndf_records();
+    if (g_port[0].u_source.spacing_frames > 4) spacing_slip_records();
+  endtask
+
+  function automatic bit channel_followed(int p, int channel);
+    case (p)
+      0: return g_port[0].u_check.followed[channel];
+      1: return g_port[1].u_check.followed[channel];
+      2: return g_port[2].u_check.followed[channel];
+      default: return g_port[3].u_check.followed[channel];
+    endcase
+  endfunction
+
+  // VC-4 bytes of the double-NDF channels, followed to the end of the run
+  task automatic double_ndf_records();
+    for (int p = 0; p < 4; p++) begin
+      int doubles;
+      int followed;
+      doubles = 0;
+      followed = 0;
+      for (int c = 0; c < 256; c++) begin
+        if (!double_ndf(p, c)) continue;
+        doubles++;
+        if (channel_followed(p, c)) followed++;
+        else fail($sformatf("port %0d channel %0d: VC-4 bytes not followed in order to the end of the run after the upstream %s", p, c, events_of(p, c)));
+      end
+      if (doubles == 0) fail($sformatf("port %0d: no double-NDF channel in the spacing run", p));
+      $display("spacing %0d frames: port %0d: VC-4 bytes followed in order to the end of the run on %0d of %0d double-NDF channels",
+               g_port[0].u_source.spacing_frames, p, followed, doubles);
+    end
+  endtask
+
+  // The spacing-slip channels: the store underflows before the generated increment's stuff bytes,
+  // and the write-back after that increment recentres it although its fill is back in range. The
+  // next frame carries one NDF at the restart offset moved by both upstream increments, and the
+  // NDF event is counted with the two received increments in the running second.
+  task automatic spacing_slip_records();
+    int spacing;
+    int increment_frame;
+    spacing = g_port[0].u_source.spacing_frames;
+    // first generated increment, one spacing after the restart NDF of frame 2
+    increment_frame = 2 + spacing;
+    for (int p = 0; p < 4; p++) begin
+      int good;
+      int channels;
+      good = 0;
+      channels = 0;
+      for (int c = 128; c < 192; c++) begin
+        logic [63:0] word;
+        int recentrings;
+        int restart;
+        int recentred;
+        longint slip_frame;
+        longint ndf_frame;
+        longint adjust_after;
+        int pointer;
+        int increments;
+        int decrements;
+        int errors_before;
+        if (scenario_of(p, c) != 1) continue;
+        channels++;
+        errors_before = errors;
+        channel_slips(p, c, recentrings, restart, recentred, slip_frame, ndf_frame, adjust_after, pointer, increments, decrements);
+        if (recentrings != 1 || ndf_frame != increment_frame + 1 || recentred != (restart + 2) % 783)
+          fail($sformatf("port %0d channel %0d: %0d store recentrings%s, one in frame %0d at offset %0d expected (restart offset %0d, underflow before the increment of frame %0d)",
+                         p, c, recentrings, (recentrings > 0) ? $sformatf(", the last in frame %0d at offset %0d", base_frame[p] + ndf_frame, recentred) : "",
+                         base_frame[p] + increment_frame + 1, (restart + 2) % 783, restart, base_frame[p] + increment_frame));
+        counter_word(p, c, 1, word);
+        if (int'(word[15:0]) != 2 || word[31:16] != 0 || word[47:32] != 1)
+          fail($sformatf("port %0d channel %0d: counted %0d increments, %0d decrements and %0d NDF, 2, 0 and 1 (the recentring) expected",
+                         p, c, word[15:0], word[31:16], word[47:32]));
+        if (errors == errors_before) good++;
+      end
+      $display("spacing %0d frames: port %0d: %0d of %0d channels recentred as expected after an upstream increment in the frame of the first generated one",
+               spacing, p, good, channels);
+    end
+  endtask
+
+  // Store slips at a spacing of 16 frames (+test=slip +spacing=3). The increment and decrement
+  // channels of every port get three upstream adjustments of their sign, four frames apart. The
+  // store holds one adjustment that is not followed (plan, elastic store budget), and the spacing
+  // started by the restart NDF holds back the generator, so the second one underflows or overflows
+  // the store in its own frame. The third must wait for the spacing counted from the recentring NDF,
+  // and is then followed. The checker sees a slip as the first VC-4 byte out of place.
+  int slip_failures = 0;
+
+  function automatic void slip_fail(string text);
+    errors++;
+    slip_failures++;
+    if (slip_failures <= 40) $display("BENCH FAIL cycle %0d: %s", cycle, text);
+  endfunction
+
+  // frames counted by the checker from the first written frame
+  function automatic void channel_slips(int p, int c, output int recentrings, output int restart, output int recentred, output longint slip_frame,
+                                        output longint ndf_frame, output longint adjust_after, output int pointer, output int increments,
+                                        output int decrements);
+    case (p)
+      0: g_port[0].u_check.slip_record(c, recentrings, restart, recentred, slip_frame, ndf_frame, adjust_after, pointer, increments, decrements);
+      1: g_port[1].u_check.slip_record(c, recentrings, restart, recentred, slip_frame, ndf_frame, adjust_after, pointer, increments, decrements);
+      2: g_port[2].u_check.slip_record(c, recentrings, restart, recentred, slip_frame, ndf_frame, adjust_after, pointer, increments, decrements);
+      default: g_port[3].u_check.slip_record(c, recentrings, restart, recentred, slip_frame, ndf_frame, adjust_after, pointer, increments, decrements);
+    endcase
+  endfunction
+
+  function automatic int source_pointer(int p, int c);
+    case (p)
+      0: return g_port[0].u_source.pointer[c];
+      1: return g_port[1].u_source.pointer[c];
+      2: return g_port[2].u_source.pointer[c];
+      default: return g_port[3].u_source.pointer[c];
+    endcase
+  endfunction
+
+  function automatic int upstream_count(int p, int frame);
+    case (p)
+      0: return g_port[0].u_source.upstream_count(frame);
+      1: return g_port[1].u_source.upstream_count(frame);
+      2: return g_port[2].u_source.upstream_count(frame);
+      default: return g_port[3].u_source.upstream_count(frame);
+    endcase
+  endfunction
+
+  // The slip and its NDF as the line shows them. The VC-4 bytes go out of place first in the frame
+  // of the second upstream adjustment, and the next frame carries one recentring NDF at the offset
+  // of the nominal fill, which is the restart offset moved by every upstream adjustment so far.
+  task automatic slip_records();
+    int second;
+    second = g_port[0].u_source.slip_event_frame(1);
+    for (int p = 0; p < 4; p++) begin
+      while (h3_cycle(p, base_frame[p] + second + 2) == 0) core_cycles(500);
+    end
+    for (int p = 0; p < 4; p++) begin
+      int good;
+      int slip_first [2];
+      int slip_last [2];
+      string slip_frames [2];
+      good = 0;
+      slip_first = '{1000, 1000};
+      slip_last = '{-1, -1};
+      for (int c = 0; c < 256; c++) begin
+        int sign;
+        int recentrings;
+        int restart;
+        int recentred;
+        longint slip_frame;
+        longint ndf_frame;
+        longint adjust_after;
+        int pointer;
+        int increments;
+        int decrements;
+        int want_recentred;
+        int errors_before;
+        if (scenario_of(p, c) == 1) sign = 1;
+        else if (scenario_of(p, c) == 2) sign = -1;
+        else continue;
+        errors_before = errors;
+        channel_slips(p, c, recentrings, restart, recentred, slip_frame, ndf_frame, adjust_after, pointer, increments, decrements);
+        if (recentrings != 1) begin
+          slip_fail($sformatf("port %0d channel %0d: %0d store recentrings after the restart by frame %0d, 1 expected",
+                              p, c, recentrings, base_frame[p] + second + 2));
+          continue;
+        end
+        if (slip_frame < slip_first[sign < 0]) slip_first[sign < 0] = int'(slip_frame);
+        if (slip_frame > slip_last[sign < 0]) slip_last[sign < 0] = int'(slip_frame);
+        want_recentred = (restart + 783 + sign * upstream_count(p, base_frame[p] + int'(ndf_frame))) % 783;
+        if (slip_frame != second)
+          slip_fail($sformatf("port %0d channel %0d: VC-4 bytes first out of place in frame %0d, in frame %0d of the second upstream adjustment expected",
+                              p, c, base_frame[p] + slip_frame, base_frame[p] + second));
+        if (ndf_frame != slip_frame + 1)
+          slip_fail($sformatf("port %0d channel %0d: recentring NDF in frame %0d, the frame after the slip in frame %0d expected",
+                              p, c, base_frame[p] + ndf_frame, base_frame[p] + slip_frame));
+        if (recentred != want_recentred)
+          slip_fail($sformatf("port %0d channel %0d: recentred at offset %0d, %0d expected from restart offset %0d", p, c, recentred, want_recentred, restart));
+        if (errors == errors_before) good++;
+      end
+      for (int kind = 0; kind < 2; kind++) begin
+        slip_frames[kind] = (slip_last[kind] < 0) ? "no frame" : $sformatf("frames %0d to %0d", base_frame[p] + slip_first[kind], base_frame[p] + slip_last[kind]);
+      end
+      $display("slip: port %0d: %0d of 64 channels recentred as expected, VC-4 bytes first out of place in %s for underflows and %s for overflows",
+               p, good, slip_frames[0], slip_frames[1]);
+    end
+  endtask
+
+  // CHANNEL_STATUS of every channel after the write-back of a frame, relative to the first written
+  // one. The steady channels give the nominal fill. A slip channel with `waiting` upstream
+  // adjustments not yet followed is 3 bytes per adjustment off it, and its generated pointer is as
+  // many steps behind the restart offset moved by every upstream adjustment so far. No adjustment is
+  // generated before the last pass, and by then exactly one, a whole spacing after the recentring NDF.
+  task automatic slip_status(int relative, int waiting, bit last);
+    logic [31:0] values [4];
+    logic [31:0] status [4][256];
+    int spacing;
+    spacing = g_port[0].u_source.spacing_frames;
+    for (int p = 0; p < 4; p++) begin
+      while (h3_cycle(p, base_frame[p] + relative) == 0) core_cycles(500);
+    end
+    core_cycles(2000);
+    for (int c = 0; c < 256; c++) begin
+      channel_status_all(c, values);
+      for (int p = 0; p < 4; p++) status[p][c] = values[p];
+    end
+    for (int p = 0; p < 4; p++) begin
+      if (h3_cycle(p, base_frame[p] + relative + 1) != 0) slip_fail($sformatf("port %0d: channel reads ran past the write-back of frame %0d", p, base_frame[p] + relative + 1));
+    end
+
+    for (int p = 0; p < 4; p++) begin
+      int good;
+      int nominal;
+      int fill_low;
+      int fill_high;
+      nominal = -1;
+      for (int c = 0; c < 256; c++) begin
+        if (scenario_of(p, c) != 0) continue;
+        if (nominal < 0) nominal = int'(status[p][c][31:28]);
+        else if (int'(status[p][c][31:28]) != nominal) slip_fail($sformatf("port %0d channel %0d: steady fill %0d, %0d on the first steady channel", p, c, status[p][c][31:28], nominal));
+      end
+
+      good = 0;
+      fill_low = 16;
+      fill_high = -1;
+      for (int c = 0; c < 256; c++) begin
+        int sign;
+        int recentrings;
+        int restart;
+        int recentred;
+        longint slip_frame;
+        longint ndf_frame;
+        longint adjust_after;
+        int pointer;
+        int increments;
+        int decrements;
+        int want_fill;
+        int want_pointer;
+        int errors_before;
+        if (scenario_of(p, c) == 1) sign = 1;
+        else if (scenario_of(p, c) == 2) sign = -1;
+        else continue;
+        errors_before = errors;
+        channel_slips(p, c, recentrings, restart, recentred, slip_frame, ndf_frame, adjust_after, pointer, increments, decrements);
+        want_pointer = (restart + 2 * 783 + sign * (upstream_count(p, base_frame[p] + relative) - waiting)) % 783;
+        want_fill = nominal - 3 * sign * waiting;
+        if (int'(status[p][c][31:28]) < fill_low) fill_low = int'(status[p][c][31:28]);
+        if (int'(status[p][c][31:28]) > fill_high) fill_high = int'(status[p][c][31:28]);
+        if (status[p][c][11:10] != 2'd0 || int'(status[p][c][9:0]) != source_pointer(p, c))
+          slip_fail($sformatf("port %0d channel %0d: state %0d received pointer %0d, NORM and %0d expected", p, c, status[p][c][11:10], status[p][c][9:0], source_pointer(p, c)));
+        if (int'(status[p][c][31:28]) != want_fill)
+          slip_fail($sformatf("port %0d channel %0d: store fill %0d after the write-back of frame %0d, %0d expected (steady fill %0d)",
+                              p, c, status[p][c][31:28], base_frame[p] + relative, want_fill, nominal));
+        if (int'(status[p][c][25:16]) != pointer || pointer != want_pointer)
+          slip_fail($sformatf("port %0d channel %0d: generated pointer %0d, %0d on the line, %0d expected", p, c, status[p][c][25:16], pointer, want_pointer));
+        if (recentrings > 1)
+          slip_fail($sformatf("port %0d channel %0d: %0d store recentrings after the restart by frame %0d, 1 expected", p, c, recentrings, base_frame[p] + relative));
+        if (!last && increments + decrements != 0)
+          slip_fail($sformatf("port %0d channel %0d: %0d increments and %0d decrements generated by frame %0d, none expected", p, c, increments, decrements, base_frame[p] + relative));
+        if (last && (increments != int'(sign > 0) || decrements != int'(sign < 0) || adjust_after != spacing))
+          slip_fail($sformatf("port %0d channel %0d: %0d increments and %0d decrements generated, the last %0d frames after the recentring NDF, one %s %0d frames after it expected",
+                              p, c, increments, decrements, adjust_after, sign > 0 ? "increment" : "decrement", spacing));
+        if (errors == errors_before) good++;
+      end
+      $display("slip: port %0d after the write-back of frame %0d: %0d of 64 channels as expected, fills %0d to %0d, steady fill %0d",
+               p, base_frame[p] + relative, good, fill_low, fill_high, nominal);
+    end
+  endtask
+
+  task automatic slip_test();
+    int spacing_select;
+    int spacing;
+    int second;
+    int third;
+    int last_frame;
+    spacing_select = 3;
+    void'($value$plusargs("spacing=%d", spacing_select));
+    for (int p = 0; p < 4; p++) expect_write(p + 1, GEN_CTRL, 32'(spacing_select), STATUS_OK);
+    for (int p = 0; p < 4; p++) expect_read(p + 1, GEN_CTRL, STATUS_OK, 32'(spacing_select));
+    wait_locked();
+    relock_allowed = '{0, 0, 0, 0};
+    spacing = g_port[0].u_source.spacing_frames;
+    second = g_port[0].u_source.slip_event_frame(1);
+    third = g_port[0].u_source.slip_event_frame(2);
+    last_frame = second + 2 + spacing;
+    if (last_frame <= third + 2) last_frame = third + 3;
+
+    // recentred, then the third adjustment waiting, then followed
+    slip_records();
+    slip_status(second + 2, 0, 0);
+    slip_status(third + 2, 1, 0);
+    slip_status(last_frame, 0, 1);
+
+    // an NDF event for each recentring, counted in the running second with the received adjustments
+    for (int p = 0; p < 4; p++) begin
+      int good;
+      good = 0;
+      for (int c = 0; c < 256; c++) begin
+        logic [63:0] word;
+        int recentrings;
+        int restart;
+        int recentred;
+        longint slip_frame;
+        longint ndf_frame;
+        longint adjust_after;
+        int pointer;
+        int increments;
+        int decrements;
+        if (scenario_of(p, c) != 1 && scenario_of(p, c) != 2) continue;
+        channel_slips(p, c, recentrings, restart, recentred, slip_frame, ndf_frame, adjust_after, pointer, increments, decrements);
+        counter_word(p, c, 1, word);
+        if (int'(word[15:0]) != events_sent(p, c, 0) || int'(word[31:16]) != events_sent(p, c, 1) || int'(word[47:32]) != recentrings)
+          slip_fail($sformatf("port %0d channel %0d: counted %0d increments, %0d decrements and %0d NDF, %0d, %0d and %0d expected",
+                              p, c, word[15:0], word[31:16], word[47:32], events_sent(p, c, 0), events_sent(p, c, 1), recentrings));
+        else if (recentrings > 0) good++;
+      end
+      $display("slip: port %0d: %0d of 64 channels count their recentring NDF and upstream adjustments", p, good);
+    end
+    if (slip_failures > 40) $display("BENCH FAIL %0d slip checks failed, the first 40 are shown", slip_failures);
+  endtask
+
   // Two frames in frame with the client as set: payload continuity, B1, B2 and the restart NDF
   // show whether the word buffer keeps the stream whole.
   task automatic jitter_test();
@@ -1887,6 +2246,8 @@
     else if (test == "ring") ring_test();
     else if (test == "resets") resets_test();
     else if (test == "jitter") jitter_test();
+    else if (test == "spacing") spacing_test();
+    else if (test == "slip") slip_test();
     else fail($sformatf("unknown test %s", test));
 
     // summary
--- a/tb/stm_source.sv
+++ b/tb/stm_source.sv
@@ -80,13 +80,15 @@
   localparam int DECIDED_SECOND_INCREMENT = NORM_FRAME + 8;
   localparam int DECIDED_OUT_ADJUST = NORM_FRAME + 4;
 
-  // With decided_events set, channels 64 to 95 of the increment kind take an increment one frame
-  // after the restart NDF, an NDF to offset 781 or 782 two frames later and an NDF to offset 0 in
-  // the next frame, the frame of the first generated increment. The store still holds the upstream
-  // increment, so both J1 bytes leave in one outgoing window, the second at offset 782. At offset
-  // 781 the first J1 leaves before the write-back and its NDF holds back the generated increment,
-  // so the outgoing NDF must carry the offset of the second J1. At offset 782 both leave after the
-  // write-back that decides the increment, and neither is compared.
+  // With decided_events set, and in the spacing run, channels 64 to 95 of the increment kind take
+  // an increment one frame after the restart NDF, an NDF to offset 781 or 782 two frames later and
+  // an NDF to offset 0 in the next frame, which at a spacing of 4 frames is the frame of the first
+  // generated increment. The store still holds the upstream increment, so both J1 bytes leave in
+  // one outgoing window, the second at offset 782. At offset 781 the first J1 leaves before the
+  // write-back and its NDF holds back the generated increment, so the outgoing NDF must carry the
+  // offset of the second J1. At offset 782 both leave after the write-back that decides the
+  // increment, and neither is compared. At a longer spacing that write-back decides nothing, so at
+  // both offsets both J1 bytes are compared.
   localparam int DOUBLE_FIRST = 64;
   localparam int DOUBLE_LAST = 95;
   localparam int DOUBLE_INCREMENT = NORM_FRAME + 1;
@@ -166,12 +168,75 @@
     return 0;
   endfunction
 
+  // Spacing of generated adjustments as GEN_CTRL selects it (+spacing=0 to 3), and the frame of the
+  // second upstream adjustment (+second_event). The spacing counts from the NDF at NORM_FRAME and
+  // from each generated adjustment, and an adjustment that falls due inside it waits.
+  int spacing_frames = 4;
+  int second_event = SECOND_EVENT;
+  bit slip_run = 0;
+  bit spacing_run = 0;
+
+  initial begin
+    int spacing_select;
+    int spacing_table [4] = '{4, 6, 8, 16};
+    if ($value$plusargs("spacing=%d", spacing_select)) spacing_frames = spacing_table[spacing_select % 4];
+    void'($value$plusargs("second_event=%d", second_event));
+    slip_run = $test$plusargs("test=slip");
+    spacing_run = $test$plusargs("test=spacing");
+    end_adjust = FIRST_EVENT + spacing_frames;
+  end
+
+  // In the slip run (+test=slip) the increment and decrement channels get SLIP_EVENTS upstream
+  // adjustments of their sign, four frames apart from FIRST_EVENT, the fastest that G.707 allows.
+  localparam int SLIP_EVENTS = 3;
+
+  function automatic int slip_event_frame(int number);
+    return FIRST_EVENT + 4 * number;
+  endfunction
+
+  // whether the increment and decrement channels adjust in a frame, relative to the first written one
+  function automatic bit upstream_adjusts(int relative);
+    if (slip_run) return relative >= FIRST_EVENT && relative < slip_event_frame(SLIP_EVENTS) && (relative - FIRST_EVENT) % 4 == 0;
+    return relative == FIRST_EVENT || relative == second_event;
+  endfunction
+
+  // upstream adjustments of the increment and decrement channels up to frame f
+  function automatic int upstream_count(int f);
+    int count;
+    count = 0;
+    for (int relative = 0; relative <= f - base_frame; relative++) count += int'(upstream_adjusts(relative));
+    return count;
+  endfunction
+
+  // frame of the first or second generated adjustment, relative to the first written frame
+  function automatic int adjust_frame(int number);
+    int first;
+    first = (FIRST_EVENT + 1 > NORM_FRAME + spacing_frames) ? FIRST_EVENT + 1 : NORM_FRAME + spacing_frames;
+    if (number == 1) return first;
+    return (second_event + 1 > first + spacing_frames) ? second_event + 1 : first + spacing_frames;
+  endfunction
+
+  // The channels with close events keep their plain sequences at spacings above 4 frames, where
+  // an NDF would hold back an adjustment that waits for the spacing, apart from the increment kind,
+  // which takes the spacing slip below. Both sets keep their plain sequences in the slip run. The NDF to offset 781 or 782 comes one spacing before the adjustment.
   function automatic bit close_events(int c);
-    return c >= CLOSE_FIRST && c < END_FIRST;
+    return c >= CLOSE_FIRST && c < END_FIRST && spacing_frames == 4 && !slip_run;
+  endfunction
+
+  // Above 4 frames, channels 128 to 191 of the increment kind take a second upstream increment in
+  // the frame of the first generated one, which the restart NDF holds back until then. The store
+  // underflows in the last bytes of the window before the generated increment's stuff bytes, and
+  // the write-back after that increment must recentre it.
+  function automatic bit spacing_slip(int c);
+    return c >= CLOSE_FIRST && c < END_FIRST && scenario_of(c) == INCREMENTS && spacing_frames > 4 && !slip_run;
+  endfunction
+
+  function automatic bit spacing_slip_adjusts(int relative);
+    return relative == NORM_FRAME + spacing_frames - 5 || relative == NORM_FRAME + spacing_frames;
   endfunction
 
   function automatic bit end_offset(int c);
-    return c >= END_FIRST && (scenario_of(c) == INCREMENTS || scenario_of(c) == DECREMENTS);
+    return c >= END_FIRST && (scenario_of(c) == INCREMENTS || scenario_of(c) == DECREMENTS) && !slip_run;
   endfunction
 
   function automatic bit decided(int c);
@@ -179,22 +244,27 @@
   endfunction
 
   function automatic bit double_ndf(int c);
-    return decided_events && c >= DOUBLE_FIRST && c <= DOUBLE_LAST && scenario_of(c) == INCREMENTS;
+    return (decided_events || spacing_run) && c >= DOUBLE_FIRST && c <= DOUBLE_LAST && scenario_of(c) == INCREMENTS;
   endfunction
 
   function automatic int double_far_offset(int c);
     return 781 + (c / 8) % 2;
   endfunction
 
-  // Outgoing NDF and generated increment of a double-NDF channel. At offset 781 the NDF goes out in
-  // the frame of the second upstream NDF, and the increment one spacing after it. At offset 782 the
-  // increment goes out in that frame, and the next J1, at offset 0, gives the NDF two frames later.
+  // Outgoing NDF and generated increment of a double-NDF channel. At offset 781, or at a spacing
+  // above 4 frames, the NDF goes out in the frame of the second upstream NDF, and the increment one
+  // spacing after it. At offset 782 and 4 frames the increment goes out in that frame, and the next
+  // J1, at offset 0, gives the NDF two frames later.
+  function automatic bit double_ndf_first(int c);
+    return double_far_offset(c) == 781 || spacing_frames > 4;
+  endfunction
+
   function automatic int double_ndf_frame(int c);
-    return (double_far_offset(c) == 781) ? DOUBLE_ZERO_NDF : DOUBLE_ZERO_NDF + 2;
+    return double_ndf_first(c) ? DOUBLE_ZERO_NDF : DOUBLE_ZERO_NDF + 2;
   endfunction
 
   function automatic int double_increment_frame(int c);
-    return (double_far_offset(c) == 781) ? DOUBLE_ZERO_NDF + 4 : DOUBLE_ZERO_NDF;
+    return double_ndf_first(c) ? DOUBLE_ZERO_NDF + spacing_frames : DOUBLE_ZERO_NDF;
   endfunction
 
   // Outgoing pointer word of a double-NDF channel in frame f, from the restart NDF on. The J1 at
@@ -206,7 +276,7 @@
     word = {4'b1001, 2'b10, 10'(offset)};
     for (int relative = NORM_FRAME + 1; relative <= f - base_frame; relative++) begin
       if (relative == double_ndf_frame(c)) begin
-        offset = (double_far_offset(c) == 781) ? 782 : 0;
+        offset = double_ndf_first(c) ? 782 : 0;
         word = {4'b1001, 2'b10, 10'(offset)};
       end else if (relative == double_increment_frame(c)) begin
         word = {4'b0110, 2'b10, 10'(offset) ^ 10'h2AA};
@@ -249,15 +319,16 @@
     case (scenario_of(c))
       INCREMENTS: begin
         if (decided(c)) count = increment ? int'(relative >= DECIDED_OUT_ADJUST) + int'(relative >= decided_second_frame(c)) : 0;
+        else if (spacing_slip(c)) count = increment ? int'(relative >= NORM_FRAME + spacing_frames) : 0;
         else if (increment && end_offset(c)) count = int'(relative >= end_adjust_frame() + 1);
-        else if (increment) count = int'(relative >= FIRST_EVENT + 1) + int'(relative >= SECOND_EVENT + 1);
+        else if (increment) count = int'(relative >= adjust_frame(1)) + int'(relative >= adjust_frame(2));
       end
       DECREMENTS: begin
         if (decided(c)) count = increment ? 0 : int'(relative >= DECIDED_OUT_ADJUST);
         else if (!increment && end_offset(c)) count = int'(relative >= end_adjust_frame() + 1);
-        else if (!increment) count = int'(relative >= FIRST_EVENT + 1) + int'(!close_events(c) && relative >= SECOND_EVENT + 1);
+        else if (!increment) count = int'(relative >= adjust_frame(1)) + int'(!close_events(c) && relative >= adjust_frame(2));
       end
-      OPPOSITE: count = increment ? int'(relative >= FIRST_EVENT + 1) : int'(!close_events(c) && relative >= SECOND_EVENT + 1);
+      OPPOSITE: count = increment ? int'(relative >= adjust_frame(1)) : int'(!close_events(c) && relative >= adjust_frame(2));
       default: ;
     endcase
     return count;
@@ -271,6 +342,7 @@
     count = int'(relative >= NORM_FRAME);
     if (decided(c)) return count + int'(relative >= decided_ndf_frame(c));
     if (double_ndf(c)) return count + int'(relative >= double_ndf_frame(c));
+    if (spacing_slip(c)) return count + int'(relative >= NORM_FRAME + spacing_frames + 1);
     case (scenario_of(c))
       INCREMENTS: if (end_offset(c)) count += int'(relative >= end_ndf_frame() + 1);
       DECREMENTS: begin
@@ -295,16 +367,19 @@
     if (double_ndf(c))
       return $sformatf("increment in frame %0d, NDF to offset %0d in frame %0d, NDF to offset 0 in frame %0d", base_frame + DOUBLE_INCREMENT,
                        double_far_offset(c), base_frame + DOUBLE_FAR_NDF, base_frame + DOUBLE_ZERO_NDF);
+    if (spacing_slip(c))
+      return $sformatf("increments in frames %0d and %0d, the second in the frame of the first generated one", base_frame + NORM_FRAME + spacing_frames - 5,
+                       base_frame + NORM_FRAME + spacing_frames);
     case (scenario_of(c))
       INCREMENTS: begin
         if (end_offset(c)) return $sformatf("NDF to offset %0d in frame %0d, increment in frame %0d", 781 + (c / 8) % 2, base_frame + end_ndf_frame(), base_frame + end_adjust_frame());
-        if (close_events(c)) return $sformatf("increments in frames %0d and %0d, offset above 782 in frame %0d", first, base_frame + SECOND_EVENT, base_frame + CLOSE_BAD_OFFSET);
-        return $sformatf("increments in frames %0d and %0d", first, base_frame + SECOND_EVENT);
+        if (close_events(c)) return $sformatf("increments in frames %0d and %0d, offset above 782 in frame %0d", first, base_frame + second_event, base_frame + CLOSE_BAD_OFFSET);
+        return $sformatf("increments in frames %0d and %0d", first, base_frame + second_event);
       end
       DECREMENTS: begin
         if (end_offset(c)) return $sformatf("NDF to offset %0d in frame %0d, decrement in frame %0d", 781 + (c / 8) % 2, base_frame + end_ndf_frame(), base_frame + end_adjust_frame());
         if (close_events(c)) return $sformatf("decrement in frame %0d, NDF in frame %0d", first, base_frame + CLOSE_NDF_AFTER_DECREMENT);
-        return $sformatf("decrements in frames %0d and %0d", first, base_frame + SECOND_EVENT);
+        return $sformatf("decrements in frames %0d and %0d", first, base_frame + second_event);
       end
       NEW_DATA_FLAG: begin
         if (close_events(c)) return $sformatf("NDFs in frames %0d and %0d", first, base_frame + CLOSE_SECOND_NDF);
@@ -312,7 +387,7 @@
       end
       OPPOSITE: begin
         if (close_events(c)) return $sformatf("increment in frame %0d, NDF in frame %0d", first, base_frame + CLOSE_NDF_AFTER_INCREMENT);
-        return $sformatf("increment in frame %0d, decrement in frame %0d", first, base_frame + SECOND_EVENT);
+        return $sformatf("increment in frame %0d, decrement in frame %0d", first, base_frame + second_event);
       end
       default: return "no event";
     endcase
@@ -415,11 +490,13 @@
           end else if (double_ndf(c)) begin
             if (relative == DOUBLE_INCREMENT) action[c] = SEND_INCREMENT;
             else if (relative == DOUBLE_FAR_NDF || relative == DOUBLE_ZERO_NDF) action[c] = SEND_NDF;
+          end else if (spacing_slip(c)) begin
+            if (spacing_slip_adjusts(relative)) action[c] = SEND_INCREMENT;
           end else if (end_offset(c)) begin
             if (relative == end_ndf_frame()) action[c] = SEND_NDF;
             else if (relative == end_adjust_frame()) action[c] = SEND_INCREMENT;
           end else begin
-            if (relative == FIRST_EVENT || relative == SECOND_EVENT) action[c] = SEND_INCREMENT;
+            if (upstream_adjusts(relative)) action[c] = SEND_INCREMENT;
             else if (close_events(c) && relative == CLOSE_BAD_OFFSET) action[c] = SEND_BAD_OFFSET;
           end
         end
@@ -434,7 +511,7 @@
             if (relative == FIRST_EVENT) action[c] = SEND_DECREMENT;
             else if (relative == CLOSE_NDF_AFTER_DECREMENT) action[c] = SEND_NDF;
           end else begin
-            if (relative == FIRST_EVENT || relative == SECOND_EVENT) action[c] = SEND_DECREMENT;
+            if (upstream_adjusts(relative)) action[c] = SEND_DECREMENT;
           end
         end
         NEW_DATA_FLAG: begin
@@ -450,7 +527,7 @@
         OPPOSITE: begin
           if (relative == FIRST_EVENT) action[c] = SEND_INCREMENT;
           else if (close_events(c) && relative == CLOSE_NDF_AFTER_INCREMENT) action[c] = SEND_NDF;
-          else if (!close_events(c) && relative == SECOND_EVENT) action[c] = SEND_DECREMENT;
+          else if (!close_events(c) && relative == second_event) action[c] = SEND_DECREMENT;
         end
         POINTER_JUMP: if (relative == FIRST_EVENT) action[c] = SEND_JUMP;
         default: ;
@@ -489,7 +566,7 @@
       // The last normal pointer before the first increment has the flag 0111, which still counts
       // as normal, or the increment is refused.
       default: begin
-        if (scenario_of(c) == INCREMENTS && relative == FIRST_EVENT - 1 && !decided(c)) pointer_word[c] = {4'b0111, 2'b10, 10'(pointer[c])};
+        if (scenario_of(c) == INCREMENTS && relative == FIRST_EVENT - 1 && !decided(c) && !spacing_slip(c)) pointer_word[c] = {4'b0111, 2'b10, 10'(pointer[c])};
         else pointer_word[c] = {4'b0110, 2'b10, 10'(pointer[c])};
       end
     endcase
