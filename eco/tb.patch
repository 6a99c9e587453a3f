--- a/sova_tb.sv
+++ b/sova_tb.sv
@@ -6,6 +6,10 @@
 `define SOVA_CASE_DIR "tests/cases/s16"
 `endif
 
+`ifndef SOVA_SCALE_CASE_DIR
+`define SOVA_SCALE_CASE_DIR "tests/cases/eco/s16"
+`endif
+
 module sova_tb;
 
   // Packet format
@@ -68,6 +72,16 @@
   localparam int VECTOR_PASS1B = 3;
   localparam int VECTOR_STRESS1 = 4;
   localparam int VECTOR_STRESS2 = 5;
+  localparam int VECTOR_WORKLOAD3 = 6;
+  localparam int VECTOR_WORKLOAD4 = 7;
+  localparam int VECTOR_WORKLOAD5 = 8;
+  localparam int VECTOR_COMMANDS_A = 9;
+  localparam int VECTOR_COMMANDS_B = 10;
+  localparam int VECTOR_COMMANDS_C = 11;
+
+  // Extrinsic scale
+  localparam int SCALED_PASSES = 3;
+  localparam int SCALE_WRITE_EDGE = 10000;
 
   // Sample source modes
   localparam int SAMPLES_QUIET = 0;
@@ -146,6 +160,12 @@
   logic [63:0] pass2_beats [0:SO_BEATS-1];
   logic [63:0] stress1_beats [0:SO_BEATS-1];
   logic [63:0] stress2_beats [0:SO_BEATS-1];
+  logic [63:0] workload3_beats [0:SO_BEATS-1];
+  logic [63:0] workload4_beats [0:SO_BEATS-1];
+  logic [63:0] workload5_beats [0:SO_BEATS-1];
+  logic [63:0] commands_a_beats [0:SO_BEATS-1];
+  logic [63:0] commands_b_beats [0:SO_BEATS-1];
+  logic [63:0] commands_c_beats [0:SO_BEATS-1];
   logic [31:0] packet_words [0:19];
 
   int zone;
@@ -172,6 +192,15 @@
   int so_ctrl_pass1b;
   int so_ctrl_stress2;
   int fit_ctrl_stress2;
+  logic [319:0] workload_scale_packets [SCALED_PASSES];
+  logic [319:0] workload_done_packets [SCALED_PASSES];
+  logic [319:0] commands_before_a_packet;
+  logic [319:0] commands_during_a_packet;
+  logic [319:0] commands_during_b_packet;
+  int so_ctrl_before_a;
+  int so_ctrl_during_a;
+  int so_ctrl_during_b;
+  string case_dir = `SOVA_CASE_DIR;
 
   // Port values before the coming edge
   logic seen_rst_n;
@@ -397,6 +426,12 @@
       VECTOR_PASS1B: return pass1b_beats[index];
       VECTOR_PASS2: return pass2_beats[index];
       VECTOR_STRESS1: return stress1_beats[index];
+      VECTOR_WORKLOAD3: return workload3_beats[index];
+      VECTOR_WORKLOAD4: return workload4_beats[index];
+      VECTOR_WORKLOAD5: return workload5_beats[index];
+      VECTOR_COMMANDS_A: return commands_a_beats[index];
+      VECTOR_COMMANDS_B: return commands_b_beats[index];
+      VECTOR_COMMANDS_C: return commands_c_beats[index];
       default: return stress2_beats[index];
     endcase
   endfunction
@@ -407,6 +442,12 @@
       VECTOR_PASS1B: return "pass1b_so";
       VECTOR_PASS2: return "pass2_so";
       VECTOR_STRESS1: return "stress1_so";
+      VECTOR_WORKLOAD3: return "workload_pass3_so";
+      VECTOR_WORKLOAD4: return "workload_pass4_so";
+      VECTOR_WORKLOAD5: return "workload_pass5_so";
+      VECTOR_COMMANDS_A: return "commands_a_so";
+      VECTOR_COMMANDS_B: return "commands_b_so";
+      VECTOR_COMMANDS_C: return "commands_c_so";
       default: return "stress2_so";
     endcase
   endfunction
@@ -887,7 +928,7 @@
 
   task automatic load_beats(input string name, output logic [63:0] beats [0:SO_BEATS-1]);
     string path;
-    path = {`SOVA_CASE_DIR, "/", name};
+    path = {case_dir, "/", name};
     require_file(path);
     beats[SO_BEATS-1] = 64'hDEAD_0BAD_DEAD_0BAD;
     $readmemh(path, beats);
@@ -897,7 +938,7 @@
 
   task automatic load_samples(input string name, output logic [31:0] beats [0:SAMPLE_BEATS-1]);
     string path;
-    path = {`SOVA_CASE_DIR, "/", name};
+    path = {case_dir, "/", name};
     require_file(path);
     beats[SAMPLE_BEATS-1] = 32'hDEAD_0BAD;
     $readmemh(path, beats);
@@ -909,7 +950,7 @@
   task automatic load_packet(input string name, input int first, output logic [319:0] packet);
     string path;
     int length;
-    path = {`SOVA_CASE_DIR, "/", name};
+    path = {case_dir, "/", name};
     require_file(path);
     for (int w = 0; w < 20; w++)
       packet_words[w] = 32'hDEAD_0BAD;
@@ -978,6 +1019,45 @@
       fail("a CONFIG_WRITE vector has a wrong header");
     if (config_pass2_so_packet[63:32] != 32'(SO_CTRL_RESET) || config_pass2_fit_packet[63:32] != 32'(FIT_CTRL_RESET))
       fail("pass 2 does not run at the reset configuration");
+    load_scale_vectors();
+  endtask
+
+  // Read the vectors of the extrinsic scale
+  task automatic load_scale_vectors();
+    case_dir = `SOVA_SCALE_CASE_DIR;
+    load_beats("workload_pass3_so.hex", workload3_beats);
+    load_beats("workload_pass4_so.hex", workload4_beats);
+    load_beats("workload_pass5_so.hex", workload5_beats);
+    load_beats("commands_a_so.hex", commands_a_beats);
+    load_beats("commands_b_so.hex", commands_b_beats);
+    load_beats("commands_c_so.hex", commands_c_beats);
+    for (int n = 0; n < SCALED_PASSES; n++) begin
+      load_packet("workload_config.hex", 2 * n, workload_scale_packets[n]);
+      load_packet($sformatf("workload_pass%0d_done.hex", n + 3), 0, workload_done_packets[n]);
+    end
+    load_packet("commands_config.hex", 0, commands_before_a_packet);
+    load_packet("commands_config.hex", 2, commands_during_a_packet);
+    load_packet("commands_config.hex", 4, commands_during_b_packet);
+    case_dir = `SOVA_CASE_DIR;
+    so_ctrl_before_a = int'(commands_before_a_packet[37:32]);
+    so_ctrl_during_a = int'(commands_during_a_packet[37:32]);
+    so_ctrl_during_b = int'(commands_during_b_packet[37:32]);
+
+    // Hold the vectors to the sequence that the runs below expect
+    for (int n = 0; n < SCALED_PASSES; n++) begin
+      if (workload_scale_packets[n][31:0] != make_header(OP_CONFIG_WRITE, 1, SO_CTRL)
+          || workload_scale_packets[n][63:32] != 32'(SO_CTRL_RESET + 16 * (n + 1)))
+        fail($sformatf("the CONFIG_WRITE before workload pass %0d does not set scale field %0d", n + 3, n + 1));
+      if (workload_done_packets[n][31:0] != make_header(ST_PASS_DONE, 2, 64 | zone))
+        fail($sformatf("the PASS_DONE vector of workload pass %0d has a wrong header", n + 3));
+    end
+    if (commands_before_a_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, SO_CTRL)
+        || commands_during_a_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, SO_CTRL)
+        || commands_during_b_packet[31:0] != make_header(OP_CONFIG_WRITE, 1, SO_CTRL))
+      fail("a CONFIG_WRITE vector of run commands has a wrong header");
+    if (so_ctrl_before_a[5:4] == so_ctrl_during_a[5:4] || so_ctrl_during_a[5:4] == so_ctrl_during_b[5:4]
+        || so_ctrl_during_a[3:0] == so_ctrl_before_a[3:0])
+      fail("the SO_CTRL writes of run commands do not change the scale and rel_shift between passes");
   endtask
 
   task automatic kernel_write_original();
@@ -1017,7 +1097,7 @@
   task automatic run_workload();
     longint header_edge;
     longint pass_cycles;
-    begin_run(110000);
+    begin_run(240000);
 
     say("capture");
     capture_sector(0);
@@ -1049,6 +1129,31 @@
     send_word(make_header(OP_KERNEL_READ, 0, zone), "KERNEL_READ");
     expect_packet("KERNEL_DATA after write-back", pass2_kernel_packet, response_limit);
     status_read(CAPTURED | DECISIONS, "STATUS after pass 2");
+
+    // Write the scale of each later pass while the pass before it detects
+    say("passes 3 to 5 with fit at scale fields 1, 2 and 3");
+    send_packet(workload_scale_packets[0], "CONFIG_WRITE of SO_CTRL before pass 3");
+    config_read(SO_CTRL, int'(workload_scale_packets[0][63:32]));
+    for (int n = 0; n < SCALED_PASSES; n++) begin
+      say($sformatf("pass %0d at SO_CTRL %02h", n + 3, workload_scale_packets[n][37:32]));
+      start_pass(zone, 1'b1, 1'b0, VECTOR_WORKLOAD3 + n);
+      header_edge = command_header_edge;
+      if (n + 1 < SCALED_PASSES) begin
+        wait_until_cycle(header_edge + SCALE_WRITE_EDGE);
+        send_packet(workload_scale_packets[n + 1], "CONFIG_WRITE of SO_CTRL during the pass");
+        config_read(SO_CTRL, int'(workload_scale_packets[n + 1][63:32]));
+      end
+      expect_pass_done(workload_done_packets[n], $sformatf("PASS_DONE of pass %0d", n + 3));
+      pass_cycles = last_packet_cycle - header_edge;
+      check_drain_end(n + 3, $sformatf("pass %0d", n + 3));
+      if (pass_cycles > PASS_LIMIT)
+        fail($sformatf("pass %0d took %0d cycles, over %0d", n + 3, pass_cycles, PASS_LIMIT));
+    end
+
+    say("kernel read after the passes without write-back");
+    send_word(make_header(OP_KERNEL_READ, 0, zone), "KERNEL_READ");
+    expect_packet("KERNEL_DATA after pass 5", pass2_kernel_packet, response_limit);
+    status_read(CAPTURED | DECISIONS, "STATUS after pass 5");
   endtask
 
   // The drain runs behind the detector and ends with the pass
@@ -1156,7 +1261,7 @@
     logic [251:0] set_y;
     logic [251:0] set_z;
     longint header_edge;
-    begin_run(120000);
+    begin_run(170000);
     other = (zone + 1) % 64;
     spare = (zone + 2) % 64;
     set_x = random_set();
@@ -1181,8 +1286,8 @@
     status_read(CAPTURING, "STATUS during capture");
     refused(pass_header(zone, 1'b0, 1'b0), ERR_NO_CAPTURE, "PASS during capture");
     refused(pass_header(zone, 1'b1, 1'b0), ERR_NO_CAPTURE, "PASS with fit during capture");
-    config_write(SO_CTRL, SO_CTRL_RESET);
-    config_read(SO_CTRL, SO_CTRL_RESET);
+    send_packet(commands_before_a_packet, "CONFIG_WRITE of SO_CTRL for pass A");
+    config_read(SO_CTRL, so_ctrl_before_a);
     kernel_write(spare, set_y);
     kernel_read(spare, set_y);
     kernel_read(other, set_x);
@@ -1194,9 +1299,9 @@
     status_read(CAPTURED, "STATUS after capture");
 
     say("pass A, SO_CTRL written as it starts");
-    start_pass(zone, 1'b0, 1'b0, VECTOR_PASS1);
+    start_pass(zone, 1'b0, 1'b0, VECTOR_COMMANDS_A);
     header_edge = command_header_edge;
-    send_packet(config_pass1b_packet, "CONFIG_WRITE of SO_CTRL during pass A");
+    send_packet(commands_during_a_packet, "CONFIG_WRITE of SO_CTRL during pass A");
     status_read_either(CAPTURED | RUNNING | DRAINING, CAPTURED | WAITING, "STATUS as pass A starts");
     refused(make_header(OP_CAPTURE, 0, 0), ERR_BUSY, "CAPTURE as pass A starts");
     refused(pass_header(zone, 1'b0, 1'b0), ERR_BUSY, "PASS as pass A starts");
@@ -1207,7 +1312,7 @@
     status_read(CAPTURED | RUNNING | DRAINING, "STATUS while pass A detects");
     refused(make_header(OP_CAPTURE, 0, 0), ERR_BUSY, "CAPTURE while pass A detects");
     refused(pass_header(zone, 1'b1, 1'b1), ERR_BUSY, "PASS while pass A detects");
-    config_read(SO_CTRL, so_ctrl_pass1b);
+    config_read(SO_CTRL, so_ctrl_during_a);
     config_write(FIT_CTRL, FIT_CTRL_RESET);
     kernel_write(zone, original_set);
     kernel_read(zone, original_set);
@@ -1221,20 +1326,20 @@
     expect_pass_done(pass1_done_packet, "PASS_DONE of pass A");
     status_read(CAPTURED | DECISIONS | DRAINING, "STATUS with drain A stalled");
     config_read(FIT_CTRL, FIT_CTRL_RESET);
-    config_read(SO_CTRL, so_ctrl_pass1b);
+    config_read(SO_CTRL, so_ctrl_during_a);
     kernel_read(zone, original_set);
     kernel_write(spare, set_x);
     kernel_read(spare, set_x);
-    send_packet(config_pass2_so_packet, "CONFIG_WRITE of SO_CTRL for pass B");
     send_packet(config_pass2_fit_packet, "CONFIG_WRITE of FIT_CTRL for pass B");
 
+    // Leave SO_CTRL as written during pass A, which pass B must take
     say("pass B, with fit and write-back, waits for drain A");
-    start_pass(zone, 1'b1, 1'b1, VECTOR_PASS2);
+    start_pass(zone, 1'b1, 1'b1, VECTOR_COMMANDS_B);
     status_read(CAPTURED | DECISIONS | WAITING | DRAINING, "STATUS with pass B waiting");
     refused(make_header(OP_CAPTURE, 0, 0), ERR_BUSY, "CAPTURE with pass B waiting");
     refused(pass_header(zone, 1'b0, 1'b0), ERR_BUSY, "PASS with pass B waiting");
-    send_packet(config_pass1b_packet, "CONFIG_WRITE of SO_CTRL with pass B waiting");
-    config_read(SO_CTRL, so_ctrl_pass1b);
+    send_packet(commands_during_b_packet, "CONFIG_WRITE of SO_CTRL with pass B waiting");
+    config_read(SO_CTRL, so_ctrl_during_b);
     kernel_read(other, set_z);
     kernel_write(other, set_x);
     kernel_read(other, set_x);
@@ -1261,7 +1366,7 @@
     wait_until_cycle(header_edge + 2100);
     say("commands around the table of pass B");
     status_read(CAPTURED | DECISIONS | RUNNING | DRAINING, "STATUS around the table");
-    config_read(SO_CTRL, so_ctrl_pass1b);
+    config_read(SO_CTRL, so_ctrl_during_b);
 
     wait_until_cycle(header_edge + 6000);
     say("commands while pass B detects");
@@ -1275,7 +1380,13 @@
     say("idle after the drain");
     status_read(CAPTURED | DECISIONS, "STATUS after pass B");
     config_read(FIT_CTRL, 5);
-    config_read(SO_CTRL, so_ctrl_pass1b);
+    config_read(SO_CTRL, so_ctrl_during_b);
+
+    say("pass C takes the SO_CTRL written while pass B waited");
+    start_pass(zone, 1'b0, 1'b0, VECTOR_COMMANDS_C);
+    expect_pass_done(pass1_done_packet, "PASS_DONE of pass C");
+    wait_drains(3, 400);
+    status_read(CAPTURED | DECISIONS, "STATUS after pass C");
   endtask
 
   // Framing and command errors
