--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
     "rtl/sce_psum.sv",
     "rtl/sce_output.sv",
     "rtl/sce_core.sv",
+    "rtl/sce_block_timer.sv",
     "rtl/sce.sv"
   ],
   "inc": [],
--- a/rtl/sce.sv
+++ b/rtl/sce.sv
@@ -70,6 +70,18 @@
   // Chains are stitched in the flow, which replaces these ties.
   assign scan_out = '0;
 
+  // BLOCK TIMER NETS
+  // Each net to the timer is named after the register that drives it, with
+  // underscores for the dots. The name then sorts after the register's own,
+  // so synthesis keeps the register's name and the layout finds it by that.
+  logic       u_cdc_request;
+  logic       u_cdc_acknowledge_synced;
+  logic       u_cdc_answer;
+  logic       u_front_edge_valid;
+  logic       u_front_ready_seen;
+  logic [3:0] u_front_edge_header;
+  logic       u_core_port_valid;
+
   // CONFIGURATION AND STATUS
   logic        cfg_valid;
   logic        cfg_west_present;
@@ -88,6 +100,7 @@
   logic [3:0]  status_last_flags;
   logic        status_done_seen;
   logic [3:0]  status_flags_seen;
+  logic [19:0] cycles_read_data;
 
   sce_ahb #(
     .COLUMNS (COLUMNS)
@@ -114,7 +127,8 @@
     .status_last_number  (status_last_number),
     .status_last_flags   (status_last_flags),
     .status_done_seen    (status_done_seen),
-    .status_flags_seen   (status_flags_seen)
+    .status_flags_seen   (status_flags_seen),
+    .cycles_read_data    (cycles_read_data)
   );
 
   sce_cdc u_cdc (
@@ -137,7 +151,10 @@
     .cfg_east_present    (cfg_east_present),
     .done_valid          (done_valid),
     .done_number         (done_number),
-    .done_flags          (done_flags)
+    .done_flags          (done_flags),
+    .request             (u_cdc_request),
+    .acknowledge_synced  (u_cdc_acknowledge_synced),
+    .answer              (u_cdc_answer)
   );
 
   // HALO LINKS
@@ -398,7 +415,10 @@
     .blk_out_count    (blk_out_count),
     .blk_rows         (blk_rows),
     .blk_take         (blk_take),
-    .blk_release      (blk_release)
+    .blk_release      (blk_release),
+    .u_input_edge_valid  (u_front_edge_valid),
+    .u_input_ready_seen  (u_front_ready_seen),
+    .u_input_edge_header (u_front_edge_header)
   );
 
   // CORE
@@ -435,7 +455,32 @@
     .out_ready     (out_ready),
     .done_valid    (done_valid),
     .done_number   (done_number),
-    .done_flags    (done_flags)
+    .done_flags    (done_flags),
+    .u_output_port_valid (u_core_port_valid)
+  );
+
+  // BLOCK TIMER
+  sce_block_timer u_timer (
+    .clk                (clk),
+    .rst                (rst),
+    .scan_en            (scan_en),
+    .fclk               (fclk),
+    .frst               (frst),
+    .edge_valid         (u_front_edge_valid),
+    .ready_seen         (u_front_ready_seen),
+    .edge_header        (u_front_edge_header),
+    .port_valid         (u_core_port_valid),
+    .out_last           (out_last),
+    .out_ready          (out_ready),
+    .answer             (u_cdc_answer),
+    .request            (u_cdc_request),
+    .acknowledge_synced (u_cdc_acknowledge_synced),
+    .ahb_hsel           (ahb_hsel),
+    .ahb_haddr          (ahb_haddr),
+    .ahb_htrans         (ahb_htrans),
+    .ahb_hwrite         (ahb_hwrite),
+    .ahb_hready         (ahb_hready),
+    .cycles_read_data   (cycles_read_data)
   );
 
 endmodule
--- a/rtl/sce_ahb.sv
+++ b/rtl/sce_ahb.sv
@@ -30,7 +30,10 @@
   input  logic [15:0] status_last_number,
   input  logic [3:0]  status_last_flags,
   input  logic        status_done_seen,
-  input  logic [3:0]  status_flags_seen
+  input  logic [3:0]  status_flags_seen,
+
+  // block timer, 0 unless LAST_CYCLES is read
+  input  logic [19:0] cycles_read_data
 );
 
   localparam logic [3:0]  LINK_FIFO_DEPTH = 4'd4;
@@ -174,6 +177,9 @@
         LAST_TRAILER_INDEX: ahb_hrdata[19:0] = {status_last_flags, status_last_number};
       endcase
     end
+
+    // LAST_CYCLES at 0x020, outside the range decoded above
+    ahb_hrdata[19:0] = ahb_hrdata[19:0] | cycles_read_data;
   end
 
 endmodule
--- a/rtl/sce_block_timer.sv
+++ b/rtl/sce_block_timer.sv
@@ -0,0 +1,244 @@
+// Cycle count of the last completed block and its status crossing.
+module sce_block_timer (
+  input  logic        clk,
+  input  logic        rst,
+  input  logic        scan_en,
+  input  logic        fclk,
+  input  logic        frst,
+
+  // input stream edge registers
+  input  logic        edge_valid,
+  input  logic        ready_seen,
+  input  logic [3:0]  edge_header,      // bit 255 and kind of the word
+
+  // output stream port register
+  input  logic        port_valid,
+  input  logic        out_last,
+  input  logic        out_ready,
+
+  // crossing
+  input  logic        answer,
+  input  logic        request,
+  input  logic        acknowledge_synced,
+
+  // AHB-Lite address phase
+  input  logic        ahb_hsel,
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [11:0] ahb_haddr,        // bits 1:0 are not decoded
+  input  logic [1:0]  ahb_htrans,       // bit 0 is not needed
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic        ahb_hwrite,
+  input  logic        ahb_hready,
+  output logic [19:0] cycles_read_data
+);
+
+  localparam int DEPTH = 17;
+  localparam int PTR   = $clog2(DEPTH);
+  localparam int COUNT = $clog2(DEPTH + 1);
+
+  localparam logic [3:0]  BLOCK_HEADER   = 4'b1001;
+  localparam logic [9:0]  CYCLES_INDEX   = 10'h008;    // 0x020
+  localparam logic [19:0] CYCLES_MAXIMUM = 20'hFFFFF;
+
+  // START AND END
+  // Both events are taken one cycle after the word moved at its port, so the
+  // count is exact.
+  logic start;
+  logic trailer_taken;
+
+  assign start = edge_valid & ready_seen & (edge_header == BLOCK_HEADER);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      trailer_taken <= 1'b0;
+    end else begin
+      trailer_taken <= port_valid & out_last & out_ready;
+    end
+  end
+
+  // CYCLE COUNTER
+  // Two copies one apart, so that the stamps take cycle_count and the
+  // comparator and the subtractor take cycle_next, each straight from flops.
+  // They agree from the first edge after power-up.
+  logic [19:0] cycle_count;
+  logic [19:0] cycle_next;
+
+  always_ff @(posedge clk) begin
+    cycle_count <= cycle_next;
+    cycle_next  <= cycle_next + 20'd1;
+  end
+
+  // START STAMPS
+  logic [DEPTH-1:0][19:0] stamps;
+  logic [PTR-1:0]         write_ptr;
+
+  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
+    logic        stamp_clk;
+    logic [19:0] stamp;
+
+    sce_clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((start & (write_ptr == PTR'(i))) | rst),
+      .test_enable (scan_en),
+      .gated_clk   (stamp_clk)
+    );
+
+    always_ff @(posedge stamp_clk) begin
+      stamp <= cycle_count;
+    end
+
+    assign stamps[i] = stamp;
+  end
+
+  // SATURATION
+  // An entry turns old in the cycle in which the next counter value equals its
+  // stamp, when an end would read 0x100000. Stamps rise in start order, so
+  // entries turn old in that order and the old ones are always the oldest: one
+  // pointer to the oldest entry that is not old and one comparator serve them
+  // all. An end that pops an old entry reads 0xFFFFF, so an end reads a stamp
+  // only when no entry is old, and the same pointer then names the oldest entry.
+  logic [PTR-1:0]   young_ptr;
+  logic [PTR-1:0]   young_next_ptr;   // young_ptr + 1, wrapped
+  logic [COUNT-1:0] held_count;
+  logic [COUNT-1:0] old_count;
+  logic [19:0]      head_stamp;       // stamp of the entry at young_ptr
+  logic             young;
+  logic             turns_old;
+  logic             pop_old;
+  logic             pop_young;
+  logic             advance;
+
+  assign young     = (held_count != old_count);
+  assign turns_old = young & (head_stamp == cycle_next);
+  assign pop_old   = trailer_taken & (old_count != '0);
+  assign pop_young = trailer_taken & (old_count == '0);
+  assign advance   = turns_old | pop_young;
+
+  // POINTERS
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      write_ptr      <= '0;
+      young_ptr      <= '0;
+      young_next_ptr <= PTR'(1);
+      held_count     <= '0;
+      old_count      <= '0;
+    end else begin
+      if (start) begin
+        write_ptr <= (write_ptr == PTR'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
+      end
+      if (advance) begin
+        young_ptr      <= young_next_ptr;
+        young_next_ptr <= (young_next_ptr == PTR'(DEPTH - 1)) ? '0 : young_next_ptr + 1'b1;
+      end
+      if (start && !trailer_taken) begin
+        held_count <= held_count + 1'b1;
+      end else if (!start && trailer_taken) begin
+        held_count <= held_count - 1'b1;
+      end
+      if (turns_old) begin
+        if (!trailer_taken) begin
+          old_count <= old_count + 1'b1;
+        end
+      end else if (pop_old) begin
+        old_count <= old_count - 1'b1;
+      end
+    end
+  end
+
+  // HEAD STAMP
+  // Copy of the stamp at young_ptr, so that the read multiplexer feeds only
+  // this register and never the comparator or the subtractor. A start that
+  // writes the entry that is the head after the edge loads the counter
+  // instead. The stamps load the counter during rst as well, so the copy holds
+  // from the first cycle after it.
+  logic        head_clk;
+  logic        write_head;
+  logic        write_next;
+  logic [19:0] next_stamp;
+
+  assign write_head = start & (write_ptr == young_ptr);
+  assign write_next = start & (write_ptr == young_next_ptr);
+  assign next_stamp = (write_next || rst) ? cycle_count : stamps[young_next_ptr];
+
+  sce_clock_gate u_head_gate (
+    .clk         (clk),
+    .enable      (advance | write_head | rst),
+    .test_enable (scan_en),
+    .gated_clk   (head_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
+    head_stamp <= advance ? next_stamp : cycle_count;
+  end
+
+  // LAST BLOCK
+  // An end in the cycle in which its own entry turns old saturates as well.
+  logic        last_clk;
+  logic [19:0] last_cycles;
+  logic [19:0] elapsed;
+
+  assign elapsed = cycle_next - head_stamp;
+
+  sce_clock_gate u_last_gate (
+    .clk         (clk),
+    .enable      (trailer_taken | rst),
+    .test_enable (scan_en),
+    .gated_clk   (last_clk)
+  );
+
+  always_ff @(posedge last_clk) begin
+    if (rst) begin
+      last_cycles <= '0;
+    end else begin
+      last_cycles <= (pop_old || turns_old) ? CYCLES_MAXIMUM : elapsed;
+    end
+  end
+
+  // CROSSING
+  // The acknowledge copy is loaded in the answer cycle with the acknowledge
+  // data and, like that data, has no reset, so that rst never changes it under
+  // a capture on the fclk side.
+  logic [19:0] acknowledge_cycles;
+  logic [19:0] status_cycles;
+
+  always_ff @(posedge clk) begin
+    if (answer) begin
+      acknowledge_cycles <= last_cycles;
+    end
+  end
+
+  always_ff @(posedge fclk) begin
+    if (frst) begin
+      status_cycles <= '0;
+    end else if (request && acknowledge_synced) begin
+      status_cycles <= acknowledge_cycles;
+    end
+  end
+
+  // READ SELECT
+  logic address_taken;
+  logic read_cycles;
+
+  assign address_taken = ahb_hsel & ahb_htrans[1] & ahb_hready;
+
+  always_ff @(posedge fclk) begin
+    if (frst) begin
+      read_cycles <= 1'b0;
+    end else if (address_taken) begin
+      read_cycles <= ~ahb_hwrite & (ahb_haddr[11:2] == CYCLES_INDEX);
+    end
+  end
+
+  assign cycles_read_data = status_cycles & {20{read_cycles}};
+
+  // FIFO CHECKS
+`ifndef SYNTHESIS
+  always_ff @(posedge clk) begin
+    assert (rst || !start || held_count != COUNT'(DEPTH))
+      else $error("sce_block_timer: block start with %0d starts held", DEPTH);
+    assert (rst || !trailer_taken || held_count != '0)
+      else $error("sce_block_timer: block end with no start held");
+  end
+`endif
+
+endmodule
--- a/rtl/sce_cdc.sv
+++ b/rtl/sce_cdc.sv
@@ -23,20 +23,22 @@
   output logic        cfg_east_present,
   input  logic        done_valid,
   input  logic [15:0] done_number,
-  input  logic [3:0]  done_flags
+  input  logic [3:0]  done_flags,
+
+  // handshake registers for the block timer
+  output logic        request,              // crosses to clk through u_request_sync
+  output logic        acknowledge_synced,
+  output logic        answer
 );
 
   localparam int STATUS_WIDTH = 42;
 
   // FABRIC SIDE STATE
-  logic                    request;              // crosses to clk through u_request_sync
   logic [2:0]              request_data;         // held while request is high
-  logic                    acknowledge_synced;
   logic [STATUS_WIDTH-1:0] status_capture;
 
   // COMPUTE SIDE STATE
   logic                    acknowledge;          // crosses to fclk through u_acknowledge_sync
-  logic                    answer;
   logic [2:0]              compute_wait;
   logic                    request_synced;
   logic                    take;
--- a/rtl/sce_core.sv
+++ b/rtl/sce_core.sv
@@ -32,7 +32,8 @@
   input  logic         out_ready,
   output logic         done_valid,
   output logic [15:0]  done_number,
-  output logic [3:0]   done_flags
+  output logic [3:0]   done_flags,
+  output logic         u_output_port_valid   // for the block timer
 );
 
   // KERNEL MAP
@@ -197,7 +198,8 @@
     .out_data   (out_data),
     .out_valid  (out_valid),
     .out_last   (out_last),
-    .out_ready  (out_ready)
+    .out_ready  (out_ready),
+    .port_valid (u_output_port_valid)
   );
 
 endmodule
--- a/rtl/sce_front.sv
+++ b/rtl/sce_front.sv
@@ -81,7 +81,12 @@
   output logic [8:0]   blk_out_count,
   output logic [127:0] blk_rows,          // bit (z-1)*16 + (y-1)
   input  logic         blk_take,
-  input  logic         blk_release
+  input  logic         blk_release,
+
+  // input edge registers for the block timer
+  output logic         u_input_edge_valid,
+  output logic         u_input_ready_seen,
+  output logic [3:0]   u_input_edge_header
 );
 
   // INPUT STREAM
@@ -114,7 +119,10 @@
     .head_in_range (head_in_range),
     .head_own      (head_own),
     .head_own_row  (head_own_row),
-    .head_pop      (head_pop)
+    .head_pop      (head_pop),
+    .edge_valid    (u_input_edge_valid),
+    .ready_seen    (u_input_ready_seen),
+    .edge_header   (u_input_edge_header)
   );
 
   // LOADER
--- a/rtl/sce_input.sv
+++ b/rtl/sce_input.sv
@@ -21,7 +21,12 @@
   output logic         head_in_range,   // y <= 17 and z <= 9
   output logic         head_own,        // y in 1..16 and z in 1..8
   output logic [6:0]   head_own_row,    // (z-1)*16 + (y-1)
-  input  logic         head_pop
+  input  logic         head_pop,
+
+  // edge registers for the block timer
+  output logic         edge_valid,
+  output logic         ready_seen,
+  output logic [3:0]   edge_header
 );
 
   localparam int DEPTH = 4;
@@ -33,11 +38,8 @@
   // Bits 251:142 are zero in headers and voxels and ignored in weights, so
   // they get no flop.
   logic [141:0] edge_data;
-  logic [3:0]   edge_header;
   logic         edge_last;
-  logic         edge_valid;
   logic         ready_q;
-  logic         ready_seen;
 
   always_ff @(posedge clk) begin
     edge_data   <= in_data[141:0];
--- a/rtl/sce_output.sv
+++ b/rtl/sce_output.sv
@@ -9,7 +9,8 @@
   output logic [127:0] out_data,
   output logic         out_valid,
   output logic         out_last,
-  input  logic         out_ready
+  input  logic         out_ready,
+  output logic         port_valid
 );
 
   // OUTPUT FIFO
@@ -36,7 +37,6 @@
 
   // SKID BUFFER
   // Only the port and spare enables see out_ready. The FIFO pops on registered state alone.
-  logic         port_valid;
   logic         spare_valid;
   logic [128:0] spare;
   logic         port_load;
