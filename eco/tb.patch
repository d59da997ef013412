--- a/tb/grebe_auth_tb.sv
+++ b/tb/grebe_auth_tb.sv
@@ -61,6 +61,46 @@
         end
     end
 
+    // Late fabric reset edge
+    // With +reset_late=1, a fall of fabric_rst_n within RESET_LATE_WINDOW_NS before a rising edge of fabric_clk
+    // reaches the DUT's pin just after that edge, so the reset synchronizer's first retiming flop takes the
+    // assertion one edge late, as a real flop may when the reset breaks its setup time. The pin feeds nothing but
+    // the synchronizer, so this is the same to the DUT, while the master and the checks keep the earlier fall.
+    localparam real RESET_LATE_WINDOW_NS = 0.05;
+    localparam int  RESET_LATE_STEPS = 50;
+    int     reset_late = 0;
+    int     reset_late_edges = 0;
+    bit     reset_late_taken = 1'b0;
+    logic   fabric_rst_pin_n = 1'b0;
+
+    initial void'($value$plusargs("reset_late=%d", reset_late));
+
+    always @(fabric_rst_n) begin
+        logic clock_before;
+        if (fabric_rst_n === 1'b0) begin
+            reset_late_taken = 1'b0;
+            if (reset_late != 0 && fabric_cycle > 0) begin
+                // Look for a rising edge inside the window, one picosecond at a time
+                for (int step = 0; step < RESET_LATE_STEPS; step++) begin
+                    clock_before = fabric_clk;
+                    #0.001;
+                    if (clock_before === 1'b0 && fabric_clk === 1'b1) begin
+                        reset_late_taken = 1'b1;
+                        break;
+                    end
+                end
+
+                // Release the pin clear of the edge
+                if (reset_late_taken) begin
+                    #0.01;
+                    reset_late_edges++;
+                    note($sformatf("fabric reset taken one edge late (%0d so far)", reset_late_edges));
+                end
+            end
+        end
+        fabric_rst_pin_n = fabric_rst_n;
+    end
+
     // Ports of the four partitions
     logic         rx_valid      [PORTS];
     logic         rx_ready      [PORTS];
@@ -119,7 +159,7 @@
         .core_clk          (core_clk),
         .fabric_clk        (fabric_clk),
         .core_rst_n        (core_rst_n),
-        .fabric_rst_n      (fabric_rst_n),
+        .fabric_rst_n      (fabric_rst_pin_n),
         .scan_en           (1'b0),
         .test_mode         (1'b0),
         .scan_in           (60'd0),
@@ -2661,15 +2701,19 @@
         end
         check_all_used();
         key_reset_sweep();
+        install_reset_sweep();
     endtask
 
     // Fabric reset across a KEY write
-    // The write may land only if its data phase ended before fabric_rst_n fell, and must land if it did; the key
-    // keeps its old value otherwise. A master that is reset at once drives junk on ahb_wdata from that moment, with
-    // its address and control changed to junk with HTRANS IDLE (pass 0), since AHB-Lite asks for IDLE in reset, or
-    // held until its next edge (pass 1).
-    localparam int KEY_RESET_POINTS = 22;
+    // The write may land only if its data phase ended before fabric_rst_n fell, and the key keeps its old value
+    // otherwise. A write whose data phase ended less than one fabric cycle before the fall may land or be dropped, as
+    // the interface allows, and one that ended earlier must land. A master that is reset at once drives junk on
+    // ahb_wdata from that moment, with its address and control changed to junk with HTRANS IDLE (pass 0), since
+    // AHB-Lite asks for IDLE in reset, or held until its next edge (pass 1). The points 10 ps before an edge are the
+    // ones that +reset_late=1 takes one edge late.
+    localparam int KEY_RESET_POINTS = 23;
     localparam real KEY_DATA_END_NS = 4.0;
+    localparam real KEY_FREE_END_NS = 6.0;
 
     task automatic key_reset_sweep();
         real         offsets [KEY_RESET_POINTS];
@@ -2682,13 +2726,17 @@
         int          status;
         int          taken;
         int          wrong;
+        int          dropped;
+        bit          late;
         string       phase;
+        string       timing;
         offsets = '{0.1, 1.0, 1.7, 1.8, 1.9, 1.99, 2.01, 2.1, 2.2, 2.3, 3.0, 3.7, 3.8, 3.9, 3.99, 4.01, 4.1, 4.2, 4.3,
-                    5.0, 5.9, 6.1};
+                    5.0, 5.9, 5.99, 6.1};
         for (int pass = 0; pass < 2; pass++) begin
             for (int k = 0; k < 4; k++) begin
                 taken = 0;
                 wrong = 0;
+                dropped = 0;
                 addr = ADDR_KEY + 16'(4 * k);
                 foreach (offsets[i]) begin
                     // Give every key a known value
@@ -2724,6 +2772,7 @@
                             ahb_size <= 3'd2;
                         end
                     join
+                    late = reset_late_taken;
                     fabric_settle();
 
                     // Read all four keys back
@@ -2731,19 +2780,28 @@
                         phase = "address phase";
                     else if (offsets[i] < KEY_DATA_END_NS)
                         phase = "data phase";
+                    else if (offsets[i] < KEY_FREE_END_NS)
+                        phase = "within a cycle after the data phase";
                     else
                         phase = "after the data phase";
+                    timing = late ? "taken one edge late" : "taken at the first edge";
                     expected = (status == AHB_OKAY) ? value : old_keys[k];
-                    if (status == AHB_OKAY)
-                        taken++;
                     if ((status == AHB_OKAY) != (offsets[i] > KEY_DATA_END_NS))
                         miss($sformatf("KEY%0d: the write ended with status %0d, a fabric reset %0.2f ns into it", k, status,
                                        offsets[i]));
                     read_expect_okay(addr, word);
+
+                    // A write cut within a cycle after its data phase may be dropped
+                    if (status == AHB_OKAY && offsets[i] < KEY_FREE_END_NS && word === old_keys[k]) begin
+                        expected = old_keys[k];
+                        dropped++;
+                    end else if (status == AHB_OKAY) begin
+                        taken++;
+                    end
                     if (word !== expected) begin
                         wrong++;
-                        miss($sformatf("KEY%0d pass %0d: fabric reset %0.2f ns into the write (%s): read %h, expected %h (old %h, written %h, junk %h)",
-                                       k, pass, offsets[i], phase, word, expected, old_keys[k], value, junk));
+                        miss($sformatf("KEY%0d pass %0d: fabric reset %0.2f ns into the write (%s, %s): read %h, expected %h (old %h, written %h, junk %h)",
+                                       k, pass, offsets[i], phase, timing, word, expected, old_keys[k], value, junk));
                     end
                     for (int j = 0; j < 4; j++) begin
                         if (j == k)
@@ -2754,9 +2812,120 @@
                                            j, word, k, offsets[i], old_keys[j]));
                     end
                 end
-                note($sformatf("KEY%0d pass %0d: write taken at %0d of %0d fabric reset points, wrong value at %0d", k, pass, taken,
-                               KEY_RESET_POINTS, wrong));
+                note($sformatf("KEY%0d pass %0d: write taken at %0d of %0d fabric reset points, dropped after its data phase at %0d, wrong value at %0d",
+                               k, pass, taken, KEY_RESET_POINTS, dropped, wrong));
+            end
+        end
+    endtask
+
+    // Fabric reset across an INSTALL write
+    // The slave takes the write's port and index at the edge that ends its first data cycle. A reset that falls
+    // before that edge must start no install, and one that falls later may let the install of the word written run
+    // or start none. The master drives junk on ahb_wdata from the reset on, and the junk names the next port's
+    // association 12, which an install would clear. The points 10 ps before an edge are the ones that
+    // +reset_late=1 takes one edge late.
+    localparam int INSTALL_RESET_POINTS = 6;
+    localparam real INSTALL_SAMPLE_NS = 4.0;
+
+    task automatic install_reset_sweep();
+        real          offsets [INSTALL_RESET_POINTS];
+        logic [127:0] old_key;
+        logic [127:0] new_key;
+        logic [31:0]  highest;
+        logic [31:0]  second;
+        logic [31:0]  other_highest;
+        logic [31:0]  other_second;
+        logic [31:0]  junk;
+        int           status;
+        int           q;
+        int           ran;
+        int           wrong;
+        bit           late;
+        string        timing;
+        offsets = '{1.99, 3.9, 3.99, 4.01, 5.99, 7.99};
+        for (int p = 0; p < PORTS; p++) begin
+            q = (p + 1) % PORTS;
+            ran = 0;
+            wrong = 0;
+            foreach (offsets[i]) begin
+                // Give both associations a count word that an install would clear
+                template_defaults();
+                push_next(p, 12, 1'b1);
+                push_next(q, 12, 1'b1);
+                drain(2000);
+                old_key = key_cur[p][12];
+                new_key = rand128();
+                for (int w = 0; w < 4; w++)
+                    write_expect(ADDR_KEY + 16'(4 * w), new_key[127 - 32 * w -: 32], AHB_OKAY);
+                junk = {22'd0, 2'(q), 8'd12};
+
+                // Start the install and reset the fabric side part way through its write
+                fork
+                    begin
+                        install_begins(p, 12, new_key);
+                        ahb_write_word(ADDR_INSTALL, {22'd0, 2'(p), 8'd12}, status);
+                    end
+                    begin
+                        wait (ahb_sel === 1'b1 && ahb_trans === 2'b10 && ahb_write === 1'b1 && ahb_addr === ADDR_INSTALL);
+                        #(offsets[i]);
+                        fabric_rst_n = 1'b0;
+                        ahb_wdata = junk;
+                        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
+                        fabric_rst_n <= 1'b1;
+                        ahb_sel <= 1'b0;
+                        ahb_trans <= 2'b00;
+                        ahb_write <= 1'b0;
+                    end
+                join
+                late = reset_late_taken;
+                timing = late ? "taken one edge late" : "taken at the first edge";
+                fabric_settle();
+                core_wait(300);
+
+                // The junk word must never start an install
+                read_expect_okay(counts_addr(q, 12), other_highest);
+                read_expect_okay(counts_addr(q, 12) + 16'd4, other_second);
+                if (other_highest == 32'd0 && other_second == 32'd0) begin
+                    wrong++;
+                    miss($sformatf("INSTALL port %0d: fabric reset %0.2f ns into the write (%s): junk %h started an install of port %0d assoc 12, its COUNTS read %h %h, expected %h",
+                                   p, offsets[i], timing, junk, q, other_highest, other_second, count_word(cands[q][12][0])));
+                    install_begins(q, 12, new_key);
+                    install_ends(q, 12);
+                end
+
+                // The install written runs only if the slave took its word before the reset
+                read_expect_okay(counts_addr(p, 12), highest);
+                read_expect_okay(counts_addr(p, 12) + 16'd4, second);
+                if (highest == 32'd0 && second == 32'd0) begin
+                    if (offsets[i] < INSTALL_SAMPLE_NS) begin
+                        wrong++;
+                        miss($sformatf("INSTALL port %0d: fabric reset %0.2f ns into the write (%s), before the slave took its word: the install of port %0d assoc 12 ran",
+                                       p, offsets[i], timing, p));
+                    end else begin
+                        ran++;
+                    end
+                    install_ends(p, 12);
+                end else if ({highest, second} == count_word(cands[p][12][0]) && ncand[p][12] == 1) begin
+                    install_not_taken(p, 12, old_key);
+                end else begin
+                    wrong++;
+                    miss($sformatf("INSTALL port %0d: fabric reset %0.2f ns into the write (%s): COUNTS port %0d assoc 12 read %h %h, neither cleared nor %h",
+                                   p, offsets[i], timing, p, highest, second, count_word(cands[p][12][0])));
+                    install_not_taken(p, 12, old_key);
+                end
+
+                // Both associations still verify with the keys that the model holds
+                template_defaults();
+                expect_verdict(1'b1, 0);
+                push_next(p, 12, 1'b1);
+                push_next(q, 12, 1'b1);
+                drain(2000);
+                wait_install_idle();
+                check_counts(p, 12, 1'b0);
+                check_counts(q, 12, 1'b0);
             end
+            note($sformatf("INSTALL port %0d: install ran at %0d of %0d fabric reset points, wrong outcome at %0d", p, ran,
+                           INSTALL_RESET_POINTS, wrong));
         end
     endtask
 
