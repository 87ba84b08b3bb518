--- a/tb/sca_top_tb.sv
+++ b/tb/sca_top_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [31:0] ST_WRITE_IGNORED = 32'h80;
   localparam logic [31:0] ST_CORE_RESET = 32'h100;
   localparam logic [31:0] ST_CLEAR_ALL = 32'hBE;
-  localparam logic [31:0] ST_IRQ_SOURCES = ST_DONE | ST_ABORTED | ST_SETTINGS_ERROR;
+  localparam logic [31:0] ST_IRQ_SOURCES = ST_DONE | ST_ABORTED | ST_SETTINGS_ERROR | ST_WRITE_IGNORED;
 
   localparam int FIELD_CTRL = 0;
   localparam int FIELD_TAPS = 1;
@@ -1056,7 +1056,7 @@
     reg_write(REG_STATUS, ST_DONE);
     @(posedge fab_clk);
     @(posedge fab_clk);
-    if (irq !== 1'b0) fail("irq high after DONE was cleared");
+    if (irq !== 1'b1) fail("irq low after DONE was cleared with WRITE_IGNORED left");
     expect_reg(REG_STATUS, ST_WRITE_IGNORED, "W1C of DONE keeps WRITE_IGNORED");
 
     // DONE without IRQ_EN, then IRQ_EN alone raises irq
@@ -1081,10 +1081,10 @@
   endtask
 
   // Interrupt checks
-  // irq must equal IRQ_EN (as irq_enable holds it) and any of DONE, ABORTED and
-  // SETTINGS_ERROR after every edge. STATUS is read back to back, so the read whose
-  // address phase ends at edge n shows the register after edge n, and irq is sampled
-  // at the falling edge that follows.
+  // irq must equal IRQ_EN (as irq_enable holds it) and any of DONE, ABORTED,
+  // SETTINGS_ERROR and WRITE_IGNORED after every edge. STATUS is read back to back,
+  // so the read whose address phase ends at edge n shows the register after edge n,
+  // and irq is sampled at the falling edge that follows.
   task automatic check_irq(input longint at_edge, input logic sampled, input logic [31:0] status,
                            input string what);
     logic expected;
@@ -1372,6 +1372,265 @@
     run_layer(0, 1'b0);
   endtask
 
+  // Start layer 0 and write START again as it ends
+  // The second START goes in delay cycles after the first beat. outcome is -1 if it met
+  // BUSY before DONE, 0 if it met the edge that set DONE and 1 if it came after that
+  // edge and started a layer. status is STATUS after the edge of the write.
+  task automatic start_against_done(input int delay, output int outcome, output logic [31:0] status,
+                                    output longint edge_written);
+    logic [31:0] data;
+    logic [31:0] status_before;
+    logic [31:0] status_between;
+    logic [31:0] status_after;
+    longint read_edge;
+    longint hit_edge;
+    logic sampled;
+    int reads;
+    data = field(0, FIELD_CTRL) | CTRL_START | CTRL_IRQ_EN;
+
+    // Wait for the first beat
+    start_layer(0);
+    wait (beat_count != 0);
+    repeat (delay) @(negedge fab_clk);
+
+    // Read STATUS
+    @(negedge fab_clk);
+    seq_set(0, REG_STATUS, 1'b0, 32'h0);
+    drive_address(0);
+    @(posedge fab_clk);
+    @(negedge fab_clk);
+    read_edge = fab_edge;
+    sampled = irq;
+
+    // Address phase of the START
+    seq_set(1, REG_CTRL, 1'b1, data);
+    drive_address(1);
+    pe_clocks_stopped = 1'b0;
+    @(posedge fab_clk);
+    status_before = ahb_hrdata;
+    check_irq(read_edge, sampled, status_before, "START against DONE, before the write");
+    @(negedge fab_clk);
+    read_edge = fab_edge;
+    sampled = irq;
+
+    // Data phase of the START, then STATUS from its edge on
+    ahb_hwdata = data;
+    drive_address(0);
+    @(posedge fab_clk);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+      fail("START against DONE got a wait state or an ERROR response");
+    edge_written = read_edge + 1;
+    read_status_stream(32'h0, 4, "START against DONE", status, status_after, hit_edge, reads);
+
+    // Classify the START
+    // A START that was taken found BUSY low at its edge, so DONE was set at the edge of
+    // its address phase if the read before it still saw BUSY.
+    status_between = status_before;
+    if (status === (ST_BUSY | ST_WRITE_IGNORED)) begin
+      outcome = -1;
+    end else if (status === (field(0, FIELD_STATUS) | ST_WRITE_IGNORED)) begin
+      outcome = 0;
+      if (status_after !== status) fail($sformatf("START against DONE: STATUS %08h, then %08h", status, status_after));
+    end else begin
+      outcome = 1;
+      if (status !== ST_BUSY) fail($sformatf("START against DONE: STATUS %08h after the write", status));
+      if (status_before[0]) status_between = field(0, FIELD_STATUS);
+    end
+    check_irq(edge_written - 1, sampled, status_between, "START against DONE, in the write's address phase");
+  endtask
+
+  task automatic test_ignored();
+    logic [31:0] status;
+    logic [31:0] ctrl;
+    longint edge_set;
+    longint edge_written;
+    int outcome;
+    int delay;
+    int attempt;
+    int changes;
+    string result;
+    load_case("registers");
+    load_layer(0);
+    ctrl = field(1, FIELD_CTRL);
+    if ((ctrl & CTRL_RELU) == 0) fail("layer 1 of the registers case runs without RELU");
+
+    // Hold the first beat of layer 1, so that BUSY stays 1
+    irq_enable = 1'b0;
+    write_settings(1);
+    reg_write(REG_STATUS, ST_CLEAR_ALL);
+    hold_ready = 1'b1;
+    start_layer(1);
+
+    // START while BUSY with IRQ_EN 0
+    write_watched(REG_CTRL, ctrl | CTRL_START, "START while BUSY with IRQ_EN 0", status, edge_written);
+    if (status !== (ST_BUSY | ST_WRITE_IGNORED)) fail($sformatf("STATUS %08h after START while BUSY", status));
+    write_watched(REG_CTRL, ctrl | CTRL_IRQ_EN, "IRQ_EN set with WRITE_IGNORED", status, edge_written);
+    if (irq !== 1'b1) fail("irq low after IRQ_EN was set with WRITE_IGNORED");
+    edge_set = edge_written;
+    write_watched(REG_CTRL, ctrl, "IRQ_EN cleared with WRITE_IGNORED", status, edge_written);
+    write_watched(REG_STATUS, ST_WRITE_IGNORED, "W1C of WRITE_IGNORED with IRQ_EN 0", status, edge_written);
+    if (status !== ST_BUSY) fail($sformatf("STATUS %08h after W1C of WRITE_IGNORED", status));
+    $display("ignored: WRITE_IGNORED with IRQ_EN 0 left irq low, IRQ_EN raised it at fab_clk edge %0d and lowered it",
+             edge_set);
+
+    // START while BUSY with IRQ_EN 1, taken by the same write
+    write_watched(REG_CTRL, ctrl | CTRL_START | CTRL_IRQ_EN, "START with IRQ_EN while BUSY", status, edge_written);
+    if (status !== (ST_BUSY | ST_WRITE_IGNORED))
+      fail($sformatf("STATUS %08h after START with IRQ_EN while BUSY", status));
+    if (irq !== 1'b1) fail("irq low after START with IRQ_EN while BUSY");
+    expect_reg(REG_CTRL, ctrl | CTRL_IRQ_EN, "IRQ_EN taken from a START while BUSY");
+    $display("ignored: START while BUSY set WRITE_IGNORED and irq at fab_clk edge %0d", edge_written);
+    write_watched(REG_STATUS, ST_WRITE_IGNORED, "W1C of WRITE_IGNORED with IRQ_EN 1", status, edge_written);
+    if (status !== ST_BUSY) fail($sformatf("STATUS %08h after W1C of WRITE_IGNORED", status));
+    $display("ignored: W1C of WRITE_IGNORED lowered irq at fab_clk edge %0d", edge_written);
+
+    // Settings while BUSY
+    for (int index = 0; index < 4; index++) begin
+      logic [11:0] address;
+      logic [31:0] kept;
+      string name;
+      case (index)
+        0: begin address = REG_TAPS; kept = field(1, FIELD_TAPS); name = "TAPS"; end
+        1: begin address = REG_WSTART + 12'h8; kept = field(1, FIELD_WSTART + 2); name = "WSTART[2]"; end
+        2: begin address = REG_ASTART + 12'h14; kept = field(1, FIELD_ASTART + 5); name = "ASTART[5]"; end
+        default: begin address = REG_SCALE + 12'h10; kept = field(1, FIELD_SCALE + 4); name = "SCALE[4]"; end
+      endcase
+      write_watched(address, kept ^ 32'h5A, {name, " written while BUSY"}, status, edge_written);
+      if (status !== (ST_BUSY | ST_WRITE_IGNORED))
+        fail($sformatf("STATUS %08h after %s was written while BUSY", status, name));
+      if (irq !== 1'b1) fail({"irq low after ", name, " was written while BUSY"});
+      edge_set = edge_written;
+      expect_reg(address, kept, {name, " kept while BUSY"});
+      write_watched(REG_STATUS, ST_WRITE_IGNORED, {"W1C of WRITE_IGNORED after ", name}, status, edge_written);
+      if (status !== ST_BUSY) fail($sformatf("STATUS %08h after W1C of WRITE_IGNORED", status));
+      $display("ignored: %s written while BUSY raised irq at fab_clk edge %0d, W1C lowered it at edge %0d", name,
+               edge_set, edge_written);
+    end
+
+    // IRQ_EN alone with RELU 0, in a layer started with RELU 1
+    write_watched(REG_CTRL, ctrl, "IRQ_EN cleared while BUSY", status, edge_written);
+    if (status !== ST_BUSY) fail($sformatf("STATUS %08h after IRQ_EN was cleared while BUSY", status));
+    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN alone while BUSY with RELU", status, edge_written);
+    if (status !== (ST_BUSY | ST_WRITE_IGNORED))
+      fail($sformatf("STATUS %08h after IRQ_EN alone while BUSY with RELU", status));
+    if (irq !== 1'b1) fail("irq low after IRQ_EN alone while BUSY with RELU");
+    expect_reg(REG_CTRL, ctrl | CTRL_IRQ_EN, "RELU kept and IRQ_EN taken while BUSY");
+    $display("ignored: IRQ_EN alone with RELU 0 set WRITE_IGNORED and irq at fab_clk edge %0d with BUSY 1",
+             edge_written);
+
+    // Let layer 1 end, then clear DONE and WRITE_IGNORED in turn
+    hold_ready = 1'b0;
+    watch_status(ST_DONE | ST_ABORTED, 2000, "layer 1 after the ignored writes", status, edge_set);
+    if (status !== (ST_DONE | ST_WRITE_IGNORED)) fail($sformatf("STATUS %08h at the end of layer 1", status));
+    check_layer(1, status & ~ST_WRITE_IGNORED);
+    write_watched(REG_STATUS, ST_DONE, "W1C of DONE with WRITE_IGNORED left", status, edge_written);
+    if (status !== ST_WRITE_IGNORED) fail($sformatf("STATUS %08h after W1C of DONE", status));
+    if (irq !== 1'b1) fail("irq low with WRITE_IGNORED left after W1C of DONE");
+    write_watched(REG_STATUS, ST_WRITE_IGNORED, "W1C of WRITE_IGNORED after DONE", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of both sources", status));
+    $display("ignored: layer 1 ended at fab_clk edge %0d, irq held after W1C of DONE, lowered at edge %0d", edge_set,
+             edge_written);
+
+    // START against the edge that sets DONE
+    // The distance from the first beat to DONE depends on the phase of the two clocks, so
+    // the START is moved a cycle later after one that met BUSY and a cycle earlier after
+    // one that started a layer.
+    irq_enable = 1'b1;
+    write_settings(0);
+    delay = 0;
+    outcome = -1;
+    for (attempt = 1; attempt <= 16 && outcome != 0; attempt++) begin
+      reg_write(REG_STATUS, ST_CLEAR_ALL);
+      start_against_done(delay, outcome, status, edge_written);
+      if (outcome < 0) result = "met BUSY";
+      else if (outcome > 0) result = "started a layer";
+      else result = "met the edge that set DONE";
+      $display("ignored: START at fab_clk edge %0d, delay %0d from the first beat, %s", edge_written, delay, result);
+      if (outcome != 0) begin
+        wait_status(ST_DONE | ST_ABORTED, 2000, status);
+        if (outcome < 0) delay++;
+        else if (delay > 0) delay--;
+      end
+    end
+    if (outcome != 0) begin
+      fail("no START met the edge that sets DONE");
+    end else begin
+      check_layer(0, status & ~ST_WRITE_IGNORED);
+      expect_reg(REG_CTRL, field(0, FIELD_CTRL) | CTRL_IRQ_EN, "CTRL after the START that met DONE");
+      write_watched(REG_STATUS, ST_DONE, "W1C of DONE after the START that met it", status, edge_set);
+      if (status !== ST_WRITE_IGNORED) fail($sformatf("STATUS %08h after W1C of DONE", status));
+      if (irq !== 1'b1) fail("irq low with WRITE_IGNORED left after W1C of DONE");
+      expect_quiet(100, ST_WRITE_IGNORED, "after the START that met DONE");
+      write_watched(REG_STATUS, ST_WRITE_IGNORED, "W1C of WRITE_IGNORED after the START that met DONE", status,
+                    edge_written);
+      if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of both sources", status));
+      $display("ignored: no layer followed, irq held after W1C of DONE at edge %0d, lowered at edge %0d", edge_set,
+               edge_written);
+
+      // Write START again
+      start_layer(0);
+      watch_status(ST_DONE | ST_ABORTED, 2000, "layer 0 started again", status, edge_set);
+      check_layer(0, status);
+      write_watched(REG_STATUS, ST_DONE, "W1C of DONE of the layer started again", status, edge_written);
+      if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of DONE", status));
+      $display("ignored: START written again ran layer 0, DONE and irq at fab_clk edge %0d", edge_set);
+    end
+
+    // Fabric reset with WRITE_IGNORED and irq set
+    write_settings(1);
+    reg_write(REG_STATUS, ST_CLEAR_ALL);
+    start_layer(1);
+    write_watched(REG_TAPS, 32'h0, "TAPS written before a fabric reset", status, edge_written);
+    if (status !== (ST_BUSY | ST_WRITE_IGNORED) || irq !== 1'b1)
+      fail($sformatf("STATUS %08h and irq %b before the fabric reset", status, irq));
+
+    // Fabric reset, irq sampled after every edge
+    // The pin reaches the registers through a two-flop synchronizer, so irq must fall
+    // at the third rising edge with the pin low and not before. fab_reset_pulse reads
+    // irq at the rising edges, before that edge has cleared it, so it is not used here.
+    @(negedge fab_clk);
+    changes = irq_changes;
+    pe_clocks_stopped = 1'b0;
+    fab_rst_n = 1'b0;
+    for (int cycle = 0; cycle < FAB_RESET_CYCLES; cycle++) begin
+      @(negedge fab_clk);
+      if (irq !== (cycle < 2))
+        fail($sformatf("irq %b after fab_clk edge %0d, edge %0d of the fabric reset", irq, fab_edge, cycle + 1));
+      if (cycle == 2) edge_set = fab_edge;
+    end
+    fab_rst_n = 1'b1;
+    irq_enable = 1'b0;
+    expect_quiet(200, 32'h0, "after a fabric reset with WRITE_IGNORED");
+    expect_registers_reset("after a fabric reset with WRITE_IGNORED");
+    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN set after the fabric reset", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after the fabric reset", status));
+    if (irq_changes - changes != 1)
+      fail($sformatf("irq changed %0d times over the fabric reset, expected one fall", irq_changes - changes));
+    $display("ignored: fabric reset lowered irq at fab_clk edge %0d, IRQ_EN set after it left irq low", edge_set);
+
+    // A clean layer to end with
+    irq_enable = 1'b0;
+    run_layer(0, 1'b0);
+  endtask
+
+  // Interrupt checks, then the WRITE_IGNORED checks
+  // A fabric reset between the two clears CTRL and STATUS, so test_ignored starts with
+  // IRQ_EN 0, no source set and irq low, as it does after startup.
+  task automatic test_interrupt_sources();
+    test_interrupt();
+
+    // Return the fabric side to its state after startup
+    fab_reset_pulse(1'b0);
+    irq_enable = 1'b0;
+    repeat (40) @(posedge core_clk);
+    expect_registers_reset("before the WRITE_IGNORED checks");
+    if (irq !== 1'b0) fail("irq high before the WRITE_IGNORED checks");
+    pe_clocks_stopped = 1'b1;
+    $display("interrupt: fabric reset at fab_clk edge %0d, WRITE_IGNORED checks follow", fab_edge);
+
+    test_ignored();
+  endtask
+
   // Watchdog
   initial begin
     #2ms;
@@ -1402,7 +1661,8 @@
       "stress": test_stress();
       "resets": test_resets();
       "registers": test_registers();
-      "interrupt": test_interrupt();
+      "interrupt": test_interrupt_sources();
+      "ignored": test_ignored();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (10) @(posedge core_clk);
