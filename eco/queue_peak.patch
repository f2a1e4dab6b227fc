QUEUE_PEAK, release 1.2: the register in core_stats and its read in
axi_regs, the testbench's QUEUE_PEAK checks and the four-state reset
check's read of it. Applied by eco/tree.sh to a copy of the frozen design.

diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index eaadd3a..f76c3cd 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -35,7 +35,8 @@ module axi_regs (
   input  logic [31:0] framing_errors,
   input  logic [31:0] unresolved,
   input  logic [31:0] step_max,
-  input  logic [31:0] stray_beats
+  input  logic [31:0] stray_beats,
+  input  logic [31:0] queue_peak
 );
 
   // Register map, word addresses
@@ -50,6 +51,7 @@ module axi_regs (
   localparam logic [5:0] ADDR_UNRESOLVED     = 6'h08;
   localparam logic [5:0] ADDR_STEP_MAX       = 6'h09;
   localparam logic [5:0] ADDR_STRAY_BEATS    = 6'h0A;
+  localparam logic [5:0] ADDR_QUEUE_PEAK     = 6'h0B;
 
   localparam logic [31:0] ID_VALUE          = 32'h5352_4445;
   localparam logic [1:0]  MAX_SOURCES_RESET = 2'd2;
@@ -162,6 +164,7 @@ module axi_regs (
       ADDR_UNRESOLVED:     read_value = unresolved;
       ADDR_STEP_MAX:       read_value = step_max;
       ADDR_STRAY_BEATS:    read_value = stray_beats;
+      ADDR_QUEUE_PEAK:     read_value = queue_peak;
       default:             read_value = '0;
     endcase
   end
diff --git a/rtl/core_stats.sv b/rtl/core_stats.sv
index e570d26..d6c4d81 100644
--- a/rtl/core_stats.sv
+++ b/rtl/core_stats.sv
@@ -26,12 +26,14 @@ module core_stats (
   output logic [31:0] unresolved,
   output logic [31:0] stray_beats,
   output logic [31:0] step_max,
+  output logic [31:0] queue_peak,
   output logic [31:0] status
 );
 
   logic       clear_seen;
   logic       clear;
   logic [6:0] step_longest;
+  logic [6:0] fill_peak;
 
   // Clear toggle, core half
   // Both halves of the toggle return to 0 while either reset is held, and
@@ -91,6 +93,16 @@ module core_stats (
 
   assign step_max = {25'd0, step_longest};
 
+  // Largest queue fill
+  always_ff @(posedge clk) begin
+    if (rst || clear)
+      fill_peak <= '0;
+    else if (queue_fill > fill_peak)
+      fill_peak <= queue_fill;
+  end
+
+  assign queue_peak = {25'd0, fill_peak};
+
   // Status word
   // The in-reset bit comes from the synchronizer itself, so it reads 1 for
   // the whole time the core logic is held, from kill through rst.
diff --git a/rtl/srde.sv b/rtl/srde.sv
index 725a448..88208c0 100644
--- a/rtl/srde.sv
+++ b/rtl/srde.sv
@@ -101,6 +101,7 @@ module srde #(
   logic [31:0] unresolved;
   logic [31:0] step_max;
   logic [31:0] stray_beats;
+  logic [31:0] queue_peak;
 
   axi_regs registers (
     .aclk           (aclk),
@@ -132,7 +133,8 @@ module srde #(
     .framing_errors (framing_errors),
     .unresolved     (unresolved),
     .step_max       (step_max),
-    .stray_beats    (stray_beats)
+    .stray_beats    (stray_beats),
+    .queue_peak     (queue_peak)
   );
 
   // Port handshakes drop with kill, a cycle before the logic resets
@@ -178,6 +180,7 @@ module srde #(
     .unresolved      (unresolved),
     .stray_beats     (stray_beats),
     .step_max        (step_max),
+    .queue_peak      (queue_peak),
     .status          (status)
   );
 
diff --git a/tb/srde_tb.sv b/tb/srde_tb.sv
index a30bc9f..f82f923 100644
--- a/tb/srde_tb.sv
+++ b/tb/srde_tb.sv
@@ -22,6 +22,8 @@ module srde_tb;
   localparam logic [7:0]  ADDR_UNRESOLVED  = 8'h20;
   localparam logic [7:0]  ADDR_STEP_MAX    = 8'h24;
   localparam logic [7:0]  ADDR_STRAY       = 8'h28;
+  localparam logic [7:0]  ADDR_QUEUE_PEAK  = 8'h2C;
+  localparam logic [7:0]  ADDR_UNLISTED    = 8'h30;
   localparam logic [31:0] ID_VALUE         = 32'h5352_4445;
 
   // vector memories
@@ -36,6 +38,7 @@ module srde_tb;
   localparam int CORE_RESET_MIN  = 9;
   localparam int AXI_RESET_MIN   = 4;
   localparam int READY_AFTER_MAX = 8;
+  localparam int FILL_SETTLE     = 8;
 
   // core cycles from a lone cell's last beat to a reset call that lands in
   // the front end's last subarray, and in the eigenvalue sort
@@ -245,6 +248,22 @@ module srde_tb;
   logic [31:0]  config_noise_floor;
   logic [31:0]  config_max_sources;
 
+  // queue fill and the QUEUE_PEAK bounds it gives
+  int           fill_window [0:FILL_SETTLE-1];
+  int           fill_slot;
+  int           peak_low;
+  int           peak_high;
+  logic         peak_high_restart;
+  longint       peak_low_from;
+  logic         clear_pending;
+  logic         clear_due;
+  longint       clear_cycle;
+  logic [7:0]   write_address;
+  logic [31:0]  write_data;
+  logic [3:0]   write_strobe;
+  logic         write_has_address;
+  logic         write_has_data;
+
   // reset synchronizer mirrors
   logic [2:0]   core_sync;
   logic         core_rst;
@@ -254,6 +273,8 @@ module srde_tb;
   wire          axi_dead  = ~axi_sync[1] | axi_rst;
   longint       core_release_cycle;
   longint       axi_release_cycle;
+  logic         axi_was_dead;
+  longint       axi_entry_cycle;
 
   // output hold checks
   logic         last_res_valid;
@@ -498,6 +519,44 @@ module srde_tb;
       unresolved++;
   endfunction
 
+  // A cell holds a slot from its first beat until its result is taken, so
+  // the port traffic bounds QUEUE_PEAK. A fill held for FILL_SETTLE cycles
+  // has reached the register, and a slot freed less than FILL_SETTLE cycles
+  // ago may still be counted there. First beats waiting in the skid
+  // register for a slot take the port count past 64, which no slot count
+  // can reach.
+  function automatic void track_fill();
+    int fill;
+    int settled;
+    int ceiling;
+    if (core_rst) begin
+      foreach (fill_window[index])
+        fill_window[index] = 0;
+      peak_low  = 0;
+      peak_high = 0;
+      return;
+    end
+    fill = scoreboard.size();
+    fill_window[fill_slot] = fill;
+    fill_slot = (fill_slot + 1) % FILL_SETTLE;
+    settled = fill;
+    foreach (fill_window[index])
+      if (fill_window[index] < settled)
+        settled = fill_window[index];
+    ceiling = fill;
+    for (int index = result_cycles.size() - 1; index >= 0 && cycle - result_cycles[index] < FILL_SETTLE; index--)
+      ceiling++;
+    if (settled > QUEUE_SLOTS)
+      settled = QUEUE_SLOTS;
+    if (ceiling > QUEUE_SLOTS)
+      ceiling = QUEUE_SLOTS;
+    if (cycle >= peak_low_from && settled > peak_low)
+      peak_low = settled;
+    if (peak_high_restart || ceiling > peak_high)
+      peak_high = ceiling;
+    peak_high_restart = 1'b0;
+  endfunction
+
   always @(negedge clk) begin
     logic hold_checkable;
     hold_checkable = armed && rst_n && core_sync == 3'b111 && !core_rst;
@@ -530,6 +589,7 @@ module srde_tb;
     last_res_valid = res_valid;
     last_res_ready = res_ready;
     last_res_data  = res_data;
+    track_fill();
   end
 
   // ────────────────────────────────────────────────────────────────────
@@ -548,13 +608,31 @@ module srde_tb;
         fail("an AXI response is valid while the AXI logic is in reset");
     end
     if (axi_dead) begin
+      if (!axi_was_dead)
+        axi_entry_cycle = axi_cycle;
       axi_aw_count = 0;
       axi_w_count  = 0;
       axi_b_count  = 0;
       axi_ar_count = 0;
       axi_r_count  = 0;
+      write_has_address = 1'b0;
+      write_has_data    = 1'b0;
+      clear_due         = 1'b0;
+      if (clear_pending) begin
+        peak_low = 0;
+        clear_pending = 1'b0;
+      end
     end
     else begin
+      // A CLEAR whose later transfer was at the previous edge takes place
+      // at this one. At the reset entry edge the branch above drops it.
+      if (clear_due) begin
+        clear_pending = 1'b1;
+        clear_cycle = cycle;
+        peak_high_restart = 1'b1;
+        clear_due = 1'b0;
+      end
+
       writes = axi_aw_count < axi_w_count ? axi_aw_count : axi_w_count;
       if (armed && axi_bvalid && axi_b_count >= writes)
         fail("bvalid with no write outstanding");
@@ -563,10 +641,25 @@ module srde_tb;
       if (axi_awvalid && axi_awready) begin
         axi_aw_count++;
         axi_aw_cycle = axi_cycle;
+        write_address = axi_awaddr;
+        write_has_address = 1'b1;
       end
       if (axi_wvalid && axi_wready) begin
         axi_w_count++;
         axi_w_cycle = axi_cycle;
+        write_data = axi_wdata;
+        write_strobe = axi_wstrb;
+        write_has_data = 1'b1;
+      end
+
+      // A CLEAR lands between the write and its response, so the peak
+      // after it is no more than the fill from the write on, and no less
+      // than the fill held after the response.
+      if (write_has_address && write_has_data) begin
+        if (write_address == ADDR_CONTROL && write_data[0] && write_strobe[0])
+          clear_due = 1'b1;
+        write_has_address = 1'b0;
+        write_has_data    = 1'b0;
       end
       if (axi_awvalid && axi_awready || axi_wvalid && axi_wready)
         strays_at_write = stray_beats;
@@ -577,6 +670,11 @@ module srde_tb;
       if (axi_bvalid && axi_bready) begin
         axi_b_count++;
         axi_b_cycle = axi_cycle;
+        if (clear_pending) begin
+          peak_low = 0;
+          peak_low_from = cycle + 2;
+          clear_pending = 1'b0;
+        end
         if (armed && axi_bresp !== 2'b00)
           fail($sformatf("write response %0d, expected OKAY", axi_bresp));
       end
@@ -597,6 +695,7 @@ module srde_tb;
     last_rvalid = axi_rvalid;
     last_rready = axi_rready;
     last_rdata  = axi_rdata;
+    axi_was_dead = axi_dead;
   endfunction
 
   always @(negedge clk) begin
@@ -742,6 +841,17 @@ module srde_tb;
     snap_last   = random_next(STREAM_GAPS) % 2 == 0;
   endtask
 
+  task automatic drive_beat(input beat_t word);
+    snap_valid  = 1'b1;
+    snap_data   = word.data;
+    snap_header = word.header;
+    snap_first  = word.first;
+    snap_last   = word.last;
+    driven_cell = word.cell_id;
+    do core_sample(); while (!snap_ready);
+    core_drive_point();
+  endtask
+
   task automatic wait_idle();
     while (scoreboard.size() != 0 || cell_open)
       @(posedge clk);
@@ -794,14 +904,7 @@ module srde_tb;
             core_drive_point();
           end
         end
-        snap_valid  = 1'b1;
-        snap_data   = word.data;
-        snap_header = word.header;
-        snap_first  = word.first;
-        snap_last   = word.last;
-        driven_cell = word.cell_id;
-        do core_sample(); while (!snap_ready);
-        core_drive_point();
+        drive_beat(word);
       end
     end
     snap_valid = 1'b0;
@@ -907,12 +1010,26 @@ module srde_tb;
       fail($sformatf("%s: STATUS reserved bits read 0x%08h", where, status));
   endtask
 
+  // the bounds are taken before and after the read, since the fill may move during it
+  task automatic check_queue_peak(input string where, output logic [31:0] value);
+    int low;
+    low = peak_low;
+    axi_read(ADDR_QUEUE_PEAK, value);
+    if ($isunknown(value) || value[31:7] != 0 || value > QUEUE_SLOTS)
+      fail($sformatf("%s: QUEUE_PEAK reads 0x%08h", where, value));
+    else if (value < low || value > peak_high)
+      fail($sformatf("%s: QUEUE_PEAK reads %0d, the fill seen at the ports gives %0d to %0d", where, value, low,
+                     peak_high));
+  endtask
+
   task automatic check_counters(input string where);
+    logic [31:0] peak;
     expect_register(ADDR_CELLS_IN,    cells_in,       {where, ": CELLS_IN"});
     expect_register(ADDR_CELLS_OUT,   cells_out,      {where, ": CELLS_OUT"});
     expect_register(ADDR_FRAMING,     framing_errors, {where, ": FRAMING_ERRORS"});
     expect_register(ADDR_UNRESOLVED,  unresolved,     {where, ": UNRESOLVED"});
     expect_register(ADDR_STRAY,       stray_beats,    {where, ": STRAY_BEATS"});
+    check_queue_peak(where, peak);
     check_status(where);
   endtask
 
@@ -922,7 +1039,8 @@ module srde_tb;
     expect_register(ADDR_NOISE_FLOOR, 32'd0,    {where, ": NOISE_FLOOR"});
     expect_register(ADDR_MAX_SOURCES, 32'd2,    {where, ": MAX_SOURCES"});
     expect_register(ADDR_STEP_MAX,    32'd0,    {where, ": STEP_MAX"});
-    expect_register(8'h2C,            32'd0,    {where, ": unlisted 0x2C"});
+    expect_register(ADDR_QUEUE_PEAK,  32'd0,    {where, ": QUEUE_PEAK"});
+    expect_register(ADDR_UNLISTED,    32'd0,    {where, ": unlisted 0x30"});
     expect_register(8'hFC,            32'd0,    {where, ": unlisted 0xFC"});
     check_counters(where);
   endtask
@@ -967,6 +1085,7 @@ module srde_tb;
     longint      interval;
     longint      longest;
     logic [31:0] step_max;
+    logic [31:0] peak;
     string       line;
     ready_level = 1'b1;
     send_segment(0);
@@ -989,6 +1108,8 @@ module srde_tb;
     $display("FIGURE step_cycles %0d", step_max);
     if (step_max == 0 || step_max > 127)
       fail($sformatf("STEP_MAX reads %0d after %0d cells", step_max, cells_out));
+    check_queue_peak("workload", peak);
+    $display("QUEUE_PEAK %0d, fill seen at the ports %0d to %0d", peak, peak_low, peak_high);
     check_counters("workload");
   endtask
 
@@ -1044,6 +1165,156 @@ module srde_tb;
     end
   endtask
 
+  // A first beat offered with every slot held goes to the skid register
+  // within READY_AFTER_MAX cycles.
+  task automatic park_first_beat(input beat_t word, input string what);
+    int waited;
+    core_drive_point();
+    snap_valid  = 1'b1;
+    snap_data   = word.data;
+    snap_header = word.header;
+    snap_first  = word.first;
+    snap_last   = word.last;
+    driven_cell = word.cell_id;
+    waited = 0;
+    do begin
+      core_sample();
+      waited++;
+    end while (!snap_ready && waited <= READY_AFTER_MAX);
+    core_drive_point();
+    snap_valid = 1'b0;
+    snap_scramble();
+    if (waited > READY_AFTER_MAX)
+      fail($sformatf("%s was not taken into the skid register", what));
+  endtask
+
+  // Every slot held and one-beat cells offered until the skid register is
+  // full. Once results free their slots, a 65th cell is parked alone. A
+  // long core reset drops it, and a first beat offered while the port is
+  // held opens a cell once the reset ends.
+  task automatic full_queue_core_reset();
+    logic [31:0] status;
+    logic [31:0] value;
+    beat_t       word;
+    beat_t       short_beat;
+    int          first_word;
+    int          end_word;
+    int          short_word;
+    int          waiting;
+    longint      overrun_cycle;
+    first_word = int'(segment_mem[1]);
+    end_word   = int'(segment_mem[2]);
+    short_word = first_word;
+    for (int index = first_word; index < end_word; index++) begin
+      word = beat_t'(beat_mem[index]);
+      if (word.first && word.last)
+        short_word = index;
+    end
+    short_beat = beat_t'(beat_mem[short_word]);
+
+    // fill every slot
+    ready_level = 1'b0;
+    while (scoreboard.size() < QUEUE_SLOTS)
+      send_segment(0);
+    repeat (40) @(posedge clk);
+    check_status("queue full before the 65th cell");
+    expect_register(ADDR_QUEUE_PEAK, QUEUE_SLOTS, "QUEUE_PEAK with the queue full before the 65th cell");
+
+    // 65th cell
+    park_first_beat(short_beat, "the 65th first beat");
+
+    // While one first beat waits, snap_ready may rise for a cycle to take
+    // one more. With two waiting it must stay low, or a third beat would
+    // have no entry. Beats are counted at the port, since no slot frees.
+    waiting    = 1;
+    overrun_cycle = -1;
+    fork
+      begin
+        snap_valid  = 1'b1;
+        snap_data   = short_beat.data;
+        snap_header = short_beat.header;
+        snap_first  = short_beat.first;
+        snap_last   = short_beat.last;
+        driven_cell = short_beat.cell_id;
+        for (int count = 0; count < 40; count++) begin
+          core_sample();
+          if (snap_ready && waiting >= 2 && overrun_cycle < 0)
+            overrun_cycle = cycle;
+          if (snap_ready)
+            waiting++;
+        end
+        core_drive_point();
+        snap_valid = 1'b0;
+        snap_scramble();
+      end
+      expect_register(ADDR_QUEUE_PEAK, QUEUE_SLOTS, "QUEUE_PEAK with a 65th first beat in the skid register");
+    join
+    $display("%0d first beats taken with every slot held", waiting);
+
+    // A lost waiting beat leaves a slot empty, and a duplicated one takes
+    // a slot too many, once three results have left.
+    repeat (3)
+      release_one_result();
+    repeat (40) @(posedge clk);
+    check_status("three results out after first beats waited in the skid register");
+    expect_register(ADDR_CELLS_IN, cells_in, "CELLS_IN after first beats waited in the skid register");
+
+    // every slot held again and a first beat parked
+    while (scoreboard.size() < QUEUE_SLOTS)
+      drive_beat(short_beat);
+    snap_valid = 1'b0;
+    snap_scramble();
+    repeat (40) @(posedge clk);
+    check_status("queue full again");
+    park_first_beat(short_beat, "the 65th first beat after the refill");
+
+    fork
+      begin
+        core_reset(80, -1);
+        check_queue_peak("first read after the core reset at a full queue", value);
+      end
+
+      // reads while the core is held
+      begin
+        wait (!rst_n);
+        repeat (6) @(posedge clk);
+        axi_read(ADDR_STATUS, status);
+        if (status[9] !== 1'b1)
+          fail($sformatf("STATUS reads 0x%08h with the core reset at a full queue", status));
+        expect_register(ADDR_QUEUE_PEAK, 32'd0, "QUEUE_PEAK while the core is in reset at a full queue");
+        axi_read(ADDR_STATUS, status);
+        if (status[9] !== 1'b1)
+          fail("the core left reset before QUEUE_PEAK was read");
+      end
+
+      // a cell offered while the port is held
+      begin
+        wait (core_dead);
+        core_drive_point();
+        word = beat_t'(beat_mem[first_word]);
+        drive_beat(word);
+        for (int index = first_word + 1; index < end_word; index++) begin
+          word = beat_t'(beat_mem[index]);
+          if (word.first)
+            break;
+          drive_beat(word);
+        end
+        snap_valid = 1'b0;
+        snap_scramble();
+      end
+    join
+
+    // the cell from the port runs through
+    ready_level = 1'b1;
+    drain();
+    check_counters("after the core reset at a full queue");
+
+    // reported last, so that the checks above still run
+    if (overrun_cycle >= 0)
+      fail($sformatf("snap_ready high at cycle %0d with every slot held and two beats in the skid register",
+                     overrun_cycle));
+  endtask
+
   task automatic test_backpressure();
     gap_percent = 30;
     gap_longest = 4;
@@ -1068,6 +1339,30 @@ module srde_tb;
     ready_level = 1'b1;
     drain();
     check_counters("backpressure");
+
+    // every slot held, then a CLEAR at a full queue and one slot below
+    ready_level = 1'b0;
+    while (scoreboard.size() < QUEUE_SLOTS)
+      send_segment(0);
+    repeat (40) @(posedge clk);
+    check_status("queue full");
+    expect_register(ADDR_QUEUE_PEAK, QUEUE_SLOTS, "QUEUE_PEAK with the queue full");
+    clear_counters();
+    expect_register(ADDR_QUEUE_PEAK, QUEUE_SLOTS, "QUEUE_PEAK after a CLEAR at a full queue");
+    release_one_result();
+    repeat (8) @(posedge clk);
+    expect_register(ADDR_QUEUE_PEAK, QUEUE_SLOTS, "QUEUE_PEAK after one slot was freed");
+    clear_counters();
+    expect_register(ADDR_QUEUE_PEAK, QUEUE_SLOTS - 1, "QUEUE_PEAK after a CLEAR one slot below full");
+
+    // a core reset drops the rest
+    core_reset(CORE_RESET_MIN, -1);
+    repeat (8) @(posedge clk);
+    expect_register(ADDR_QUEUE_PEAK, 32'd0, "QUEUE_PEAK after the full queue was dropped");
+    check_counters("after the full queue was dropped");
+
+    // a first beat in the skid register and one at the port
+    full_queue_core_reset();
   endtask
 
   // ────────────────────────────────────────────────────────────────────
@@ -1133,8 +1428,32 @@ module srde_tb;
       fail($sformatf("STRAY_BEATS read %0d, strays taken %0d before the read and %0d after", value, floor, stray_beats));
   endtask
 
+  // A CLEAR written while a one-beat cell raises the fill, with the beat
+  // offset core cycles after the write starts. Whichever cycle the two
+  // meet in, the register takes the fill again after the clear, and the
+  // fill stays up with res_ready low, so QUEUE_PEAK must read the new fill.
+  task automatic clear_against_rise(input int offset);
+    beat_t word;
+    word = beat_t'(beat_mem[segment_mem[1]]);
+    fork
+      axi_write(ADDR_CONTROL, 32'd1);
+      begin
+        axi_drive_point();
+        repeat (offset) core_drive_point();
+        drive_beat(word);
+        snap_valid = 1'b0;
+        snap_scramble();
+      end
+    join
+    $display("first beat taken %0d core cycles after the CLEAR write", last_beat_cycle - clear_cycle);
+    repeat (12) @(posedge clk);
+    expect_register(ADDR_QUEUE_PEAK, 32'(scoreboard.size()),
+                    $sformatf("QUEUE_PEAK after a CLEAR against a rise at offset %0d", offset));
+  endtask
+
   task automatic test_crossing();
     logic [31:0] value;
+    logic [31:0] peak;
     int unsigned after_write;
     logic        done;
     ready_level = 1'b0;
@@ -1188,6 +1507,21 @@ module srde_tb;
     join
     check_counters("after a clear in a stray burst");
 
+    // two slots freed below the peak, then CLEARs against rises of the fill
+    release_one_result();
+    release_one_result();
+    repeat (8) @(posedge clk);
+    check_queue_peak("after two results left", peak);
+    if (peak <= scoreboard.size())
+      fail($sformatf("QUEUE_PEAK reads %0d, no more than the fill %0d after two results left", peak,
+                     scoreboard.size()));
+    for (int offset = 0; offset < 12; offset++)
+      clear_against_rise(offset);
+
+    // the counters took some of those cells before their clear and some after
+    clear_counters();
+    check_counters("after CLEARs against rises of the fill");
+
     // core reset empties the queue and keeps the configuration
     write_config(32'h0000_0123, 32'd1);
     @(posedge clk);
@@ -1326,6 +1660,7 @@ module srde_tb;
     write_then_read(8'h30,            32'hFFFF_FFFF, 4'hF, 0, 0, 32'd0,         "unlisted 0x30");
     write_then_read(ADDR_CELLS_IN,    32'h0000_0055, 4'hF, 0, 0, 32'd0,         "write to CELLS_IN");
     write_then_read(ADDR_STRAY,       32'h0000_0055, 4'hF, 0, 0, 32'd0,         "write to STRAY_BEATS");
+    write_then_read(ADDR_QUEUE_PEAK,  32'hFFFF_FFFF, 4'hF, 0, 0, 32'd0,         "write to QUEUE_PEAK");
 
     // AW and W in both orders
     write_then_read(ADDR_NOISE_FLOOR, 32'h0000_0101, 4'hF, 0, 0, 32'h0000_0101, "AW with W");
@@ -1358,6 +1693,11 @@ module srde_tb;
     // configuration write against sampling at stage C entry
     config_against_sampling();
     check_counters("axi");
+
+    // QUEUE_PEAK above 0 is seen at its own address only, and writes leave it
+    write_then_read(ADDR_QUEUE_PEAK, 32'h0000_0000, 4'hF, 0, 0, 32'd1, "write of 0 to QUEUE_PEAK");
+    for (int address = ADDR_UNLISTED; address < 256; address += 4)
+      expect_register(8'(address), 32'd0, $sformatf("unlisted 0x%02h with QUEUE_PEAK at 1", address));
   endtask
 
   // ────────────────────────────────────────────────────────────────────
@@ -1419,6 +1759,7 @@ module srde_tb;
       repeat (8) @(posedge clk);
       expect_register(ADDR_STRAY, stray_beats, $sformatf("STRAY_BEATS after a reset at beat %0d", beats));
       expect_register(ADDR_CELLS_IN, 32'd0, $sformatf("CELLS_IN after a reset at beat %0d", beats));
+      expect_register(ADDR_QUEUE_PEAK, 32'd0, $sformatf("QUEUE_PEAK after a reset at beat %0d", beats));
       if (beats % 8 == 0) begin
         check_config($sformatf("reset at beat %0d", beats));
         check_status($sformatf("reset at beat %0d", beats));
@@ -1448,12 +1789,14 @@ module srde_tb;
     ready_level = 1'b0;
     send_segment(1);
     measure_latency(latency);
+    expect_register(ADDR_QUEUE_PEAK, 32'd1, "QUEUE_PEAK with a result held at the port");
     repeat (5) @(posedge clk);
     core_reset(CORE_RESET_MIN, -1);
     ready_level = 1'b1;
     repeat (200) @(posedge clk);
     if (results_seen != results_before)
       fail("a result held at the port survived the core reset");
+    expect_register(ADDR_QUEUE_PEAK, 32'd0, "QUEUE_PEAK after the core reset dropped the held result");
 
     // reset falling in the cycles around the one that takes the result
     for (int offset = -4; offset <= 0; offset++) begin
@@ -1485,6 +1828,12 @@ module srde_tb;
     reset_in_late_stages();
     check_config("core_reset");
     check_counters("core_reset");
+
+    // CLEAR with the queue empty
+    expect_register(ADDR_QUEUE_PEAK, 32'd1, "QUEUE_PEAK after one cell");
+    clear_counters();
+    expect_register(ADDR_QUEUE_PEAK, 32'd0, "QUEUE_PEAK after a CLEAR with the queue empty");
+    check_counters("after a CLEAR with the queue empty");
   endtask
 
   // ────────────────────────────────────────────────────────────────────
@@ -1522,9 +1871,150 @@ module srde_tb;
       fail($sformatf("the first read after an AXI reset waited %0d aclk cycles", axi_ar_cycle - axi_release_cycle));
   endtask
 
+  // aresetn falls the given count of aclk cycles after a QUEUE_PEAK read's
+  // address was taken. rready stays low, so the read is still waiting for
+  // its data when the reset drops it.
+  task automatic axi_reset_in_peak_read(input int delay);
+    logic [31:0] previous;
+    logic [31:0] value;
+    string       data_state;
+    string       where;
+    where = $sformatf("QUEUE_PEAK read dropped %0d aclk cycles after its address", delay);
+    check_queue_peak({where, ", read before"}, previous);
+    if (previous <= scoreboard.size())
+      fail($sformatf("%s: QUEUE_PEAK reads %0d with the fill at %0d", where, previous, scoreboard.size()));
+
+    // address only, no rready
+    axi_drive_point();
+    axi_arvalid = 1'b1;
+    axi_araddr  = ADDR_QUEUE_PEAK;
+    do axi_sample(); while (!axi_arready);
+    fork
+      begin
+        axi_drive_point();
+        axi_arvalid = 1'b0;
+        axi_araddr  = 8'(random_next(STREAM_AXI));
+      end
+      begin
+        repeat (delay) @(posedge aclk);
+        axi_reset(AXI_RESET_MIN, 0);
+
+        // first read after the release
+        check_queue_peak({where, ", first read after"}, value);
+        if (value < previous)
+          fail($sformatf("%s: QUEUE_PEAK fell from %0d to %0d across the AXI reset", where, previous, value));
+        if (axi_ar_cycle > axi_release_cycle + READY_AFTER_MAX)
+          fail($sformatf("%s: the first read waited %0d aclk cycles", where, axi_ar_cycle - axi_release_cycle));
+      end
+      begin
+        wait (!aresetn);
+        data_state = axi_rvalid ? "waiting" : "not yet valid";
+      end
+    join
+    $display("%s: data %s when aresetn fell, peak %0d before and %0d after", where, data_state, previous, value);
+  endtask
+
+  // A CLEAR write started lead aclk cycles after aresetn is scheduled to
+  // fall after the third edge. Returns how many aclk edges before the AXI
+  // logic entered reset the later of its AW and W transfers was taken, or 0
+  // if the reset stopped a channel first.
+  task automatic clear_before_axi_reset(input int lead, output int edges_before);
+    logic [31:0] count;
+    logic [31:0] peak;
+    logic [31:0] peak_before;
+    longint      aw_before;
+    longint      w_before;
+    longint      b_before;
+    longint      write_cycle;
+    logic        taken;
+    logic        written;
+    logic        count_cleared;
+    logic        peak_cleared;
+    int          fill;
+    string       where;
+
+    // one result out, so the peak stands above the fill
+    send_segment(1);
+    release_one_result();
+    repeat (FILL_SETTLE + 4) @(posedge clk);
+    fill = scoreboard.size();
+    expect_register(ADDR_CELLS_IN, cells_in, $sformatf("CELLS_IN before the CLEAR at lead %0d", lead));
+    check_queue_peak($sformatf("before the CLEAR at lead %0d", lead), peak_before);
+    if (peak_before <= fill)
+      fail($sformatf("QUEUE_PEAK reads %0d with the fill at %0d before the CLEAR at lead %0d", peak_before, fill,
+                     lead));
+
+    // CLEAR write against aresetn
+    aw_before = axi_aw_cycle;
+    w_before  = axi_w_cycle;
+    b_before  = axi_b_cycle;
+    @(posedge aclk);
+    fork
+      begin
+        repeat (lead) @(posedge aclk);
+        axi_write(ADDR_CONTROL, 32'd1);
+      end
+      begin
+        repeat (2) @(posedge aclk);
+        fork
+          axi_reset(AXI_RESET_MIN, 0);
+          begin
+            wait (!aresetn);
+            axi_abort = 1'b1;
+          end
+        join
+      end
+    join
+    axi_abort = 1'b0;
+
+    // The write takes place one edge after its later transfer. The entry
+    // edge is the first one with the handshakes low, and a write that
+    // would fall there or later is dropped.
+    taken = axi_aw_cycle != aw_before && axi_w_cycle != w_before;
+    write_cycle = axi_aw_cycle > axi_w_cycle ? axi_aw_cycle : axi_w_cycle;
+    edges_before = taken ? int'(axi_entry_cycle - write_cycle) : 0;
+    written = taken && write_cycle + 1 < axi_entry_cycle;
+    if (!taken)
+      where = "CLEAR stopped by the AXI reset before both transfers";
+    else
+      where = $sformatf("CLEAR taken %0d aclk edges before the AXI logic entered reset, %s", edges_before,
+                        written ? "written" : "dropped");
+    $display("lead %0d: %s", lead, where);
+    if (!written && axi_b_cycle != b_before)
+      fail($sformatf("%s: a write response came for it", where));
+
+    // both registers share the clear
+    repeat (8) @(posedge clk);
+    axi_read(ADDR_CELLS_IN, count);
+    check_queue_peak(where, peak);
+    count_cleared = count == 0;
+    peak_cleared  = peak == fill;
+    if (count_cleared != peak_cleared)
+      fail($sformatf("%s: CELLS_IN reads %0d and QUEUE_PEAK %0d, so only one of them was cleared", where, count,
+                     peak));
+    else if (written && !count_cleared)
+      fail($sformatf("%s: CELLS_IN reads %0d and QUEUE_PEAK %0d, the CLEAR was lost", where, count, peak));
+    else if (!written && count_cleared)
+      fail($sformatf("%s: CELLS_IN and QUEUE_PEAK were cleared by a write that never took place", where));
+    else if (!count_cleared && (count != cells_in || peak != peak_before))
+      fail($sformatf("%s: CELLS_IN reads %0d and QUEUE_PEAK %0d, expected %0d and %0d kept", where, count, peak,
+                     cells_in, peak_before));
+
+    if (written) begin
+      cells_in       = 0;
+      cells_out      = 0;
+      framing_errors = 0;
+      unresolved     = 0;
+      stray_beats    = 0;
+    end
+  endtask
+
   task automatic test_axi_reset();
     logic [31:0] value;
+    logic [31:0] peak;
     longint      start;
+    int          edges;
+    logic [7:0]  edges_seen;
     ready_level = 1'b1;
 
     // an odd count of clears leaves the CLEAR toggle set
@@ -1533,6 +2023,9 @@ module srde_tb;
 
     // two cells in flight, the first already past stage C entry
     send_segment(0);
+    axi_read(ADDR_QUEUE_PEAK, peak);
+    if (peak != segment_cells(0))
+      fail($sformatf("QUEUE_PEAK reads %0d with %0d cells in flight", peak, segment_cells(0)));
     start = last_beat_cycle - 32;
     while (cycle < start + 2000)
       @(posedge clk);
@@ -1544,6 +2037,7 @@ module srde_tb;
       fail("the first read after the AXI reset waited too long");
     check_defaults_config("after the AXI reset in traffic");
     expect_register(ADDR_CELLS_IN, value, "CELLS_IN across the AXI reset");
+    expect_register(ADDR_QUEUE_PEAK, peak, "QUEUE_PEAK across the AXI reset");
     drain();
     check_counters("after cells finished across the AXI reset");
 
@@ -1572,12 +2066,38 @@ module srde_tb;
       end
     join
     check_defaults_config("after the AXI reset sweep");
+    expect_register(ADDR_QUEUE_PEAK, peak, "QUEUE_PEAK across the AXI reset sweep");
     check_counters("after the AXI reset sweep");
 
     // cells after all that
     send_segment(1);
     drain();
     check_counters("axi_reset");
+
+    // two cells and one result out, so an AXI reset that lost the peak would show
+    ready_level = 1'b0;
+    send_segment(1);
+    send_segment(1);
+    release_one_result();
+    repeat (FILL_SETTLE + 4) @(posedge clk);
+
+    // reset in each cycle of a QUEUE_PEAK read
+    for (int delay = 0; delay < 4; delay++)
+      axi_reset_in_peak_read(delay);
+
+    // CLEAR taken in each of the last aclk cycles before the AXI reset
+    edges_seen = '0;
+    for (int lead = 0; lead < 5; lead++) begin
+      clear_before_axi_reset(lead, edges);
+      if (edges < 8)
+        edges_seen[edges] = 1'b1;
+    end
+    for (int edge_count = 1; edge_count <= 3; edge_count++)
+      if (!edges_seen[edge_count])
+        fail($sformatf("no CLEAR write was taken %0d aclk edges before the AXI logic entered reset", edge_count));
+    ready_level = 1'b1;
+    drain();
+    check_counters("after CLEARs against the AXI reset");
   endtask
 
   task automatic check_defaults_config(input string where);
@@ -1645,6 +2165,7 @@ module srde_tb;
     repeat (8) @(posedge clk);
     if (which == 1) begin
       expect_register(ADDR_CELLS_IN, cells_in, {what, ": CELLS_IN kept across the AXI reset"});
+      check_queue_peak({what, ": QUEUE_PEAK kept across the AXI reset"}, value);
       check_defaults_config(what);
       write_config(32'd1, 32'd2);
     end
@@ -1837,6 +2358,8 @@ module srde_tb;
     strays_at_write   = 0;
     core_release_cycle = 0;
     axi_release_cycle  = 0;
+    axi_was_dead       = 1'b0;
+    axi_entry_cycle    = 0;
     last_res_valid    = 1'b0;
     last_res_ready    = 1'b0;
     last_res_data     = 128'd0;
@@ -1846,6 +2369,21 @@ module srde_tb;
     last_rvalid       = 1'b0;
     last_rready       = 1'b0;
     last_rdata        = 32'd0;
+    foreach (fill_window[index])
+      fill_window[index] = 0;
+    fill_slot         = 0;
+    peak_low          = 0;
+    peak_high         = 0;
+    peak_high_restart = 1'b0;
+    peak_low_from     = 0;
+    clear_pending     = 1'b0;
+    clear_due         = 1'b0;
+    clear_cycle       = 0;
+    write_address     = 8'd0;
+    write_data        = 32'd0;
+    write_strobe      = 4'd0;
+    write_has_address = 1'b0;
+    write_has_data    = 1'b0;
     config_noise_floor = 32'd0;
     config_max_sources = 32'd2;
     flush_core();
diff --git a/tests/reset_x_tb.sv b/tests/reset_x_tb.sv
index 6ffd56a..eb9316d 100644
--- a/tests/reset_x_tb.sv
+++ b/tests/reset_x_tb.sv
@@ -14,6 +14,8 @@ module reset_x_tb;
   localparam int      CORE_RESET    = 8;
   localparam int      ARMED_EDGE    = 3;
   localparam int      RUN_CYCLES    = 200;
+  localparam int      PEAK_READ     = 20;
+  localparam [7:0]    QUEUE_PEAK    = 8'h2C;
 
   // ────────────────────────────────────────────────────────────────────
   //  Ports
@@ -202,6 +204,31 @@ module reset_x_tb;
     end
   end
 
+  // ────────────────────────────────────────────────────────────────────
+  //  QUEUE_PEAK read
+  // ────────────────────────────────────────────────────────────────────
+
+  logic        peak_read;
+  logic [31:0] peak_value;
+
+  // Handshakes are sampled at the falling clk edge ahead of an aclk rising edge
+  initial begin
+    peak_read  = 1'b0;
+    peak_value = 'x;
+    repeat (CORE_RESET + PEAK_READ)
+      @(posedge clk);
+    do @(negedge clk); while (aclk);
+    axi_araddr  = QUEUE_PEAK;
+    axi_arvalid = 1'b1;
+    do @(negedge clk); while (aclk || axi_arready !== 1'b1);
+    @(negedge clk);
+    axi_arvalid = 1'b0;
+    do @(negedge clk); while (aclk || axi_rvalid !== 1'b1);
+    peak_value = axi_rdata;
+    peak_read  = 1'b1;
+    $display("reset_x_tb: QUEUE_PEAK reads %h after reset", peak_value);
+  end
+
   // ────────────────────────────────────────────────────────────────────
   //  Verdict
   // ────────────────────────────────────────────────────────────────────
@@ -214,11 +241,16 @@ module reset_x_tb;
       @(posedge clk);
     @(negedge clk);
     #0.1;
-    if (core_unknown == 0 && axi_unknown == 0) begin
-      $display("reset_x_tb: PASS, every control output known over %0d clk cycles", samples);
+    if (core_unknown == 0 && axi_unknown == 0 && peak_read && peak_value === 32'd0) begin
+      $display("reset_x_tb: PASS, every control output known over %0d clk cycles, QUEUE_PEAK 0", samples);
       $finish;
     end
-    $display("reset_x_tb: FAIL, %0d core and %0d AXI samples held X or Z", core_unknown, axi_unknown);
+    if (!peak_read)
+      $display("reset_x_tb: FAIL, the QUEUE_PEAK read did not complete");
+    else if (peak_value !== 32'd0)
+      $display("reset_x_tb: FAIL, QUEUE_PEAK reads %h after reset, expected 0", peak_value);
+    if (core_unknown != 0 || axi_unknown != 0)
+      $display("reset_x_tb: FAIL, %0d core and %0d AXI samples held X or Z", core_unknown, axi_unknown);
     $fatal(1);
   end
 
