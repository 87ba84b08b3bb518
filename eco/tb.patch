--- a/tb/sca_top_tb.sv
+++ b/tb/sca_top_tb.sv
@@ -39,6 +39,7 @@
   localparam logic [31:0] ST_WRITE_IGNORED = 32'h80;
   localparam logic [31:0] ST_CORE_RESET = 32'h100;
   localparam logic [31:0] ST_CLEAR_ALL = 32'hBE;
+  localparam logic [31:0] ST_IRQ_SOURCES = ST_DONE | ST_ABORTED | ST_SETTINGS_ERROR;
 
   localparam int FIELD_CTRL = 0;
   localparam int FIELD_TAPS = 1;
@@ -209,6 +210,20 @@
 
   always @(posedge core_clk) core_cycle <= core_cycle + 1;
 
+  // Fabric edges and irq changes
+  // Both are sampled on falling edges, where irq is settled after the rising edge
+  // that fab_edge counts.
+  longint fab_edge = 0;
+  int irq_changes = 0;
+  logic irq_previous = 1'b0;
+
+  always @(posedge fab_clk) fab_edge <= fab_edge + 1;
+
+  always @(negedge fab_clk) begin
+    if (irq !== irq_previous) irq_changes++;
+    irq_previous = irq;
+  end
+
   // Result sink with optional back-pressure
   always @(posedge core_clk) begin
     if (stability_check && previous_stall) begin
@@ -1065,6 +1080,298 @@
     run_layer(3, 1'b0);
   endtask
 
+  // Interrupt checks
+  // irq must equal IRQ_EN (as irq_enable holds it) and any of DONE, ABORTED and
+  // SETTINGS_ERROR after every edge. STATUS is read back to back, so the read whose
+  // address phase ends at edge n shows the register after edge n, and irq is sampled
+  // at the falling edge that follows.
+  task automatic check_irq(input longint at_edge, input logic sampled, input logic [31:0] status,
+                           input string what);
+    logic expected;
+    expected = irq_enable && (status & ST_IRQ_SOURCES) != 0;
+    if (sampled !== expected)
+      fail($sformatf("%s: irq %b after fab_clk edge %0d, expected %b with STATUS %08h and IRQ_EN %0d", what,
+                     sampled, at_edge, expected, status, irq_enable));
+  endtask
+
+  // Read STATUS once a cycle, with its address phase already driven
+  task automatic read_status_stream(input logic [31:0] wanted, input int limit, input string what,
+                                    output logic [31:0] first_status, output logic [31:0] status,
+                                    output longint hit_edge, output int reads);
+    longint read_edge;
+    logic sampled;
+    hit_edge = -1;
+    first_status = 32'h0;
+    status = 32'h0;
+    for (reads = 0; reads < limit; reads++) begin
+      @(negedge fab_clk);
+      read_edge = fab_edge;
+      sampled = irq;
+      @(posedge fab_clk);
+      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
+        fail($sformatf("%s: STATUS read after fab_clk edge %0d got a wait state or an ERROR response", what,
+                       read_edge));
+        break;
+      end
+      status = ahb_hrdata;
+      if (reads == 0) first_status = status;
+      check_irq(read_edge, sampled, status, what);
+      if ((status & wanted) != 0) begin
+        hit_edge = read_edge;
+        break;
+      end
+    end
+
+    // Finish the read still in its data phase
+    @(negedge fab_clk);
+    drive_idle();
+    @(posedge fab_clk);
+  endtask
+
+  // Watch STATUS until a bit of wanted is set, which must happen after the first read
+  task automatic watch_status(input logic [31:0] wanted, input int limit, input string what,
+                              output logic [31:0] status, output longint hit_edge);
+    logic [31:0] first_status;
+    int reads;
+    @(negedge fab_clk);
+    seq_set(0, REG_STATUS, 1'b0, 32'h0);
+    drive_address(0);
+    @(posedge fab_clk);
+    read_status_stream(wanted, limit, what, first_status, status, hit_edge, reads);
+    if (hit_edge < 0) fail($sformatf("%s: STATUS stayed %08h, waiting for %08h", what, status, wanted));
+    else if (reads == 0) fail($sformatf("%s: STATUS %08h already set when the watch began", what, status));
+  endtask
+
+  // Read STATUS, write a register, then read STATUS from the edge that ends the write
+  // The write takes effect at edge_written, and status is STATUS after that edge. irq is
+  // checked after it, the two edges before and the three after, so a change of irq at
+  // any other edge fails.
+  task automatic write_watched(input logic [11:0] address, input logic [31:0] data, input string what,
+                               output logic [31:0] status, output longint edge_written);
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    longint read_edge;
+    longint hit_edge;
+    logic sampled;
+    int reads;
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
+    // Address phase of the write
+    seq_set(1, address, 1'b1, data);
+    drive_address(1);
+    if (address == REG_CTRL) pe_clocks_stopped = 1'b0;
+    @(posedge fab_clk);
+    status_before = ahb_hrdata;
+    check_irq(read_edge, sampled, status_before, {what, ", before the write"});
+    @(negedge fab_clk);
+    read_edge = fab_edge;
+    sampled = irq;
+
+    // Data phase of the write, with the next STATUS read in its address phase
+    ahb_hwdata = data;
+    drive_address(0);
+    @(posedge fab_clk);
+    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+      fail($sformatf("%s: write of %03h got a wait state or an ERROR response", what, address));
+    check_irq(read_edge, sampled, status_before, {what, ", in the write's address phase"});
+    if (address == REG_CTRL) irq_enable = (data & CTRL_IRQ_EN) != 0;
+    edge_written = read_edge + 1;
+    read_status_stream(32'h0, 4, what, status, status_after, hit_edge, reads);
+    if (status_after !== status)
+      fail($sformatf("%s: STATUS %08h after the write, then %08h", what, status, status_after));
+  endtask
+
+  // START refused during a core reset, with nothing changed
+  task automatic refused_start(input logic [31:0] data, input logic [31:0] ctrl, input logic [31:0] status,
+                               input string what);
+    logic [31:0] value;
+    logic resp;
+    int changes;
+
+    // Count from a rising edge, after the last falling edge's sample is taken
+    @(posedge fab_clk);
+    changes = irq_changes;
+    reg_access(REG_CTRL, 1'b1, data, 3'b010, value, resp);
+    if (!resp) fail({what, ": START during CORE_RESET did not get an ERROR response"});
+    if (seq_wait_cycles[0] != 1)
+      fail($sformatf("%s: START during CORE_RESET took %0d wait states, not one", what, seq_wait_cycles[0]));
+    @(negedge fab_clk);
+    if (irq_changes != changes) fail({what, ": irq changed on a refused START"});
+    expect_reg(REG_CTRL, ctrl, {what, ": CTRL"});
+    expect_reg(REG_STATUS, status, {what, ": STATUS"});
+    if (irq_changes != changes) fail({what, ": irq changed after a refused START"});
+  endtask
+
+  // Start layer 1 and abort it with a core reset in mid-layer
+  task automatic abort_layer(input string what, output logic [31:0] status, output longint hit_edge);
+    write_settings(1);
+    reg_write(REG_STATUS, ST_CLEAR_ALL);
+    start_layer(1);
+    repeat (300) @(posedge core_clk);
+    fork
+      core_reset_pulse();
+      watch_status(ST_ABORTED, 200, what, status, hit_edge);
+    join
+    wait_core_reset_clear();
+    expect_reg(REG_STATUS, ST_ABORTED, {what, ": STATUS after the core reset"});
+  endtask
+
+  task automatic test_interrupt();
+    logic [31:0] status;
+    longint edge_set;
+    longint edge_written;
+    load_case("registers");
+    load_layer(0);
+    if (irq !== 1'b0) fail("irq high after reset");
+    expect_reg(REG_TAPS, 32'h0, "TAPS after reset");
+
+    // SETTINGS_ERROR with IRQ_EN 0
+    irq_enable = 1'b0;
+    write_watched(REG_CTRL, CTRL_START, "START with TAPS 0 and IRQ_EN 0", status, edge_written);
+    if (status !== ST_SETTINGS_ERROR) fail($sformatf("STATUS %08h after START with TAPS 0", status));
+    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN set with SETTINGS_ERROR", status, edge_written);
+    write_watched(REG_CTRL, 32'h0, "IRQ_EN cleared with SETTINGS_ERROR", status, edge_written);
+    write_watched(REG_STATUS, ST_SETTINGS_ERROR, "W1C of SETTINGS_ERROR with IRQ_EN 0", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of SETTINGS_ERROR", status));
+    $display("interrupt: SETTINGS_ERROR with IRQ_EN 0 left irq low, IRQ_EN raised and lowered it");
+
+    // SETTINGS_ERROR with IRQ_EN 1, set by the same write
+    write_watched(REG_CTRL, CTRL_START | CTRL_IRQ_EN, "START with TAPS 0 and IRQ_EN 1", status, edge_written);
+    if (status !== ST_SETTINGS_ERROR) fail($sformatf("STATUS %08h after START with TAPS 0 and IRQ_EN", status));
+    if (irq !== 1'b1) fail("irq low after START with TAPS 0 and IRQ_EN");
+    expect_reg(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN taken from a refused START");
+    $display("interrupt: SETTINGS_ERROR and irq set at fab_clk edge %0d by START with TAPS 0", edge_written);
+    write_watched(REG_STATUS, ST_SETTINGS_ERROR, "W1C of SETTINGS_ERROR with IRQ_EN 1", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of SETTINGS_ERROR", status));
+    $display("interrupt: W1C of SETTINGS_ERROR lowered irq at fab_clk edge %0d", edge_written);
+
+    // DONE with IRQ_EN 0
+    irq_enable = 1'b0;
+    write_settings(0);
+    start_layer(0);
+    watch_status(ST_DONE | ST_ABORTED, 2000, "layer 0 with IRQ_EN 0", status, edge_set);
+    check_layer(0, status);
+    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN set with DONE", status, edge_written);
+    write_watched(REG_CTRL, 32'h0, "IRQ_EN cleared with DONE", status, edge_written);
+    write_watched(REG_STATUS, ST_DONE, "W1C of DONE with IRQ_EN 0", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of DONE", status));
+    $display("interrupt: DONE at fab_clk edge %0d with IRQ_EN 0 left irq low, IRQ_EN raised and lowered it",
+             edge_set);
+
+    // DONE with IRQ_EN 1
+    irq_enable = 1'b1;
+    write_settings(0);
+    start_layer(0);
+    watch_status(ST_DONE | ST_ABORTED, 2000, "layer 0 with IRQ_EN 1", status, edge_set);
+    check_layer(0, status);
+    $display("interrupt: DONE and irq set at fab_clk edge %0d", edge_set);
+    write_watched(REG_STATUS, ST_DONE, "W1C of DONE with IRQ_EN 1", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of DONE", status));
+    $display("interrupt: W1C of DONE lowered irq at fab_clk edge %0d", edge_written);
+
+    // DONE and SETTINGS_ERROR together, DONE cleared first
+    start_layer(0);
+    watch_status(ST_DONE | ST_ABORTED, 2000, "layer 0 before a second source", status, edge_set);
+    check_layer(0, status);
+    reg_write(REG_TAPS, 32'h0);
+    write_watched(REG_CTRL, CTRL_START | CTRL_IRQ_EN, "START with TAPS 0 after DONE", status, edge_written);
+    if (status !== (ST_DONE | ST_SETTINGS_ERROR))
+      fail($sformatf("STATUS %08h with DONE and SETTINGS_ERROR", status));
+    write_watched(REG_STATUS, ST_DONE, "W1C of DONE with SETTINGS_ERROR set", status, edge_written);
+    if (status !== ST_SETTINGS_ERROR) fail($sformatf("STATUS %08h after W1C of DONE", status));
+    if (irq !== 1'b1) fail("irq low with SETTINGS_ERROR left after W1C of DONE");
+    write_watched(REG_STATUS, ST_SETTINGS_ERROR, "W1C of SETTINGS_ERROR after DONE", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of both sources", status));
+    $display("interrupt: DONE and SETTINGS_ERROR, irq held after W1C of DONE, lowered at edge %0d",
+             edge_written);
+
+    // ABORTED with IRQ_EN 0
+    irq_enable = 1'b0;
+    abort_layer("core reset in layer 1 with IRQ_EN 0", status, edge_set);
+    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN set with ABORTED", status, edge_written);
+    write_watched(REG_CTRL, 32'h0, "IRQ_EN cleared with ABORTED", status, edge_written);
+    write_watched(REG_STATUS, ST_ABORTED, "W1C of ABORTED with IRQ_EN 0", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of ABORTED", status));
+    $display("interrupt: ABORTED at fab_clk edge %0d with IRQ_EN 0 left irq low, IRQ_EN raised and lowered it",
+             edge_set);
+
+    // ABORTED with IRQ_EN 1
+    irq_enable = 1'b1;
+    abort_layer("core reset in layer 1 with IRQ_EN 1", status, edge_set);
+    $display("interrupt: ABORTED and irq set at fab_clk edge %0d", edge_set);
+    write_watched(REG_STATUS, ST_ABORTED, "W1C of ABORTED with IRQ_EN 1", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of ABORTED", status));
+    $display("interrupt: W1C of ABORTED lowered irq at fab_clk edge %0d", edge_written);
+
+    // ABORTED and SETTINGS_ERROR together, SETTINGS_ERROR cleared first
+    abort_layer("core reset in layer 1 before a second source", status, edge_set);
+    reg_write(REG_TAPS, 32'h0);
+    write_watched(REG_CTRL, CTRL_START | CTRL_IRQ_EN, "START with TAPS 0 after ABORTED", status, edge_written);
+    if (status !== (ST_ABORTED | ST_SETTINGS_ERROR))
+      fail($sformatf("STATUS %08h with ABORTED and SETTINGS_ERROR", status));
+    write_watched(REG_STATUS, ST_SETTINGS_ERROR, "W1C of SETTINGS_ERROR with ABORTED set", status, edge_written);
+    if (status !== ST_ABORTED) fail($sformatf("STATUS %08h after W1C of SETTINGS_ERROR", status));
+    if (irq !== 1'b1) fail("irq low with ABORTED left after W1C of SETTINGS_ERROR");
+    write_watched(REG_STATUS, ST_ABORTED, "W1C of ABORTED after SETTINGS_ERROR", status, edge_written);
+    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of both sources", status));
+    $display("interrupt: ABORTED and SETTINGS_ERROR, irq held after W1C of SETTINGS_ERROR, lowered at edge %0d",
+             edge_written);
+
+    // START refused during a core reset, TAPS 0 and ABORTED set
+    // The reset is long enough for every access below to see CORE_RESET.
+    irq_enable = 1'b0;
+    write_settings(1);
+    reg_write(REG_STATUS, ST_CLEAR_ALL);
+    start_layer(1);
+    repeat (300) @(posedge core_clk);
+    fork
+      core_reset_pulse(300);
+      begin
+        wait_status(ST_CORE_RESET, 100, status);
+        reg_write(REG_TAPS, 32'h0);
+        expect_reg(REG_STATUS, ST_ABORTED | ST_CORE_RESET, "STATUS during core reset in mid-layer");
+        refused_start(CTRL_START | CTRL_IRQ_EN, field(1, FIELD_CTRL), ST_ABORTED | ST_CORE_RESET,
+                      "START with IRQ_EN, IRQ_EN 0 and ABORTED set");
+        if (irq !== 1'b0) fail("irq high after a refused START with IRQ_EN 0");
+
+        // IRQ_EN set without START, which is carried out
+        reg_write(REG_CTRL, CTRL_IRQ_EN);
+        irq_enable = 1'b1;
+        @(negedge fab_clk);
+        if (irq !== 1'b1) fail("irq low with IRQ_EN and ABORTED during core reset");
+        refused_start(CTRL_START, CTRL_IRQ_EN, ST_ABORTED | ST_CORE_RESET,
+                      "START without IRQ_EN, IRQ_EN 1 and ABORTED set");
+        if (irq !== 1'b1) fail("irq low after a refused START with ABORTED set");
+
+        // No source left, so a SETTINGS_ERROR would show on irq
+        reg_write(REG_STATUS, ST_ABORTED);
+        @(negedge fab_clk);
+        if (irq !== 1'b0) fail("irq high after W1C of ABORTED during core reset");
+        refused_start(CTRL_START | CTRL_IRQ_EN, CTRL_IRQ_EN, ST_CORE_RESET, "START with IRQ_EN 1 and no source");
+        if (irq !== 1'b0) fail("irq high after a refused START with no source");
+        reg_read(REG_STATUS, status);
+        if (!status[8]) fail("core reset ended before the refused STARTs were checked");
+      end
+    join
+    wait_core_reset_clear();
+    expect_reg(REG_STATUS, 32'h0, "STATUS after the core reset with refused STARTs");
+    expect_reg(REG_TAPS, 32'h0, "TAPS after the core reset with refused STARTs");
+    if (irq !== 1'b0) fail("irq high after the core reset with refused STARTs");
+    $display("interrupt: START refused during a core reset left STATUS, CTRL and irq unchanged");
+
+    // A clean layer to end with
+    irq_enable = 1'b0;
+    run_layer(0, 1'b0);
+  endtask
+
   // Watchdog
   initial begin
     #2ms;
@@ -1095,6 +1402,7 @@
       "stress": test_stress();
       "resets": test_resets();
       "registers": test_registers();
+      "interrupt": test_interrupt();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     repeat (10) @(posedge core_clk);
