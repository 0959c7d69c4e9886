// Cycle count of the last completed block and its status crossing.
module sce_block_timer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        fclk,
  input  logic        frst,

  // input stream edge registers
  input  logic        edge_valid,
  input  logic        ready_seen,
  input  logic [3:0]  edge_header,      // bit 255 and kind of the word

  // output stream port register
  input  logic        port_valid,
  input  logic        out_last,
  input  logic        out_ready,

  // crossing
  input  logic        answer,
  input  logic        request,
  input  logic        acknowledge_synced,

  // AHB-Lite address phase
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,        // bits 1:0 are not decoded
  input  logic [1:0]  ahb_htrans,       // bit 0 is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  output logic [19:0] cycles_read_data
);

  localparam int DEPTH = 17;
  localparam int PTR   = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  localparam logic [3:0]  BLOCK_HEADER   = 4'b1001;
  localparam logic [9:0]  CYCLES_INDEX   = 10'h008;    // 0x020
  localparam logic [19:0] CYCLES_MAXIMUM = 20'hFFFFF;

  // START AND END
  // Both events are taken one cycle after the word moved at its port, so the
  // count is exact.
  logic start;
  logic trailer_taken;

  assign start = edge_valid & ready_seen & (edge_header == BLOCK_HEADER);

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_taken <= 1'b0;
    end else begin
      trailer_taken <= port_valid & out_last & out_ready;
    end
  end

  // CYCLE COUNTER
  // Two copies one apart, so that the stamps take cycle_count and the
  // comparator and the subtractor take cycle_next, each straight from flops.
  // They agree from the first edge after power-up.
  logic [19:0] cycle_count;
  logic [19:0] cycle_next;

  always_ff @(posedge clk) begin
    cycle_count <= cycle_next;
    cycle_next  <= cycle_next + 20'd1;
  end

  // START STAMPS
  logic [DEPTH-1:0][19:0] stamps;
  logic [PTR-1:0]         write_ptr;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        stamp_clk;
    logic [19:0] stamp;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      ((start & (write_ptr == PTR'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp <= cycle_count;
    end

    assign stamps[i] = stamp;
  end

  // SATURATION
  // An entry turns old in the cycle in which the next counter value equals its
  // stamp, when an end would read 0x100000. Stamps rise in start order, so
  // entries turn old in that order and the old ones are always the oldest: one
  // pointer to the oldest entry that is not old and one comparator serve them
  // all. An end that pops an old entry reads 0xFFFFF, so an end reads a stamp
  // only when no entry is old, and the same pointer then names the oldest entry.
  logic [PTR-1:0]   young_ptr;
  logic [PTR-1:0]   young_next_ptr;   // young_ptr + 1, wrapped
  logic [COUNT-1:0] held_count;
  logic [COUNT-1:0] old_count;
  logic [19:0]      head_stamp;       // stamp of the entry at young_ptr
  logic             young;
  logic             turns_old;
  logic             pop_old;
  logic             pop_young;
  logic             advance;

  assign young     = (held_count != old_count);
  assign turns_old = young & (head_stamp == cycle_next);
  assign pop_old   = trailer_taken & (old_count != '0);
  assign pop_young = trailer_taken & (old_count == '0);
  assign advance   = turns_old | pop_young;

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr      <= '0;
      young_ptr      <= '0;
      young_next_ptr <= PTR'(1);
      held_count     <= '0;
      old_count      <= '0;
    end else begin
      if (start) begin
        write_ptr <= (write_ptr == PTR'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (advance) begin
        young_ptr      <= young_next_ptr;
        young_next_ptr <= (young_next_ptr == PTR'(DEPTH - 1)) ? '0 : young_next_ptr + 1'b1;
      end
      if (start && !trailer_taken) begin
        held_count <= held_count + 1'b1;
      end else if (!start && trailer_taken) begin
        held_count <= held_count - 1'b1;
      end
      if (turns_old) begin
        if (!trailer_taken) begin
          old_count <= old_count + 1'b1;
        end
      end else if (pop_old) begin
        old_count <= old_count - 1'b1;
      end
    end
  end

  // HEAD STAMP
  // Copy of the stamp at young_ptr, so that the read multiplexer feeds only
  // this register and never the comparator or the subtractor. A start that
  // writes the entry that is the head after the edge loads the counter
  // instead. The stamps load the counter during rst as well, so the copy holds
  // from the first cycle after it.
  logic        head_clk;
  logic        write_head;
  logic        write_next;
  logic [19:0] next_stamp;

  assign write_head = start & (write_ptr == young_ptr);
  assign write_next = start & (write_ptr == young_next_ptr);
  assign next_stamp = (write_next || rst) ? cycle_count : stamps[young_next_ptr];

  sce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (advance | write_head | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_stamp <= advance ? next_stamp : cycle_count;
  end

  // LAST BLOCK
  // An end in the cycle in which its own entry turns old saturates as well.
  logic        last_clk;
  logic [19:0] last_cycles;
  logic [19:0] elapsed;

  assign elapsed = cycle_next - head_stamp;

  sce_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (trailer_taken | rst),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (rst) begin
      last_cycles <= '0;
    end else begin
      last_cycles <= (pop_old || turns_old) ? CYCLES_MAXIMUM : elapsed;
    end
  end

  // CROSSING
  // The acknowledge copy is loaded in the answer cycle with the acknowledge
  // data and, like that data, has no reset, so that rst never changes it under
  // a capture on the fclk side.
  logic [19:0] acknowledge_cycles;
  logic [19:0] status_cycles;

  always_ff @(posedge clk) begin
    if (answer) begin
      acknowledge_cycles <= last_cycles;
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      status_cycles <= '0;
    end else if (request && acknowledge_synced) begin
      status_cycles <= acknowledge_cycles;
    end
  end

  // READ SELECT
  logic address_taken;
  logic read_cycles;

  assign address_taken = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge fclk) begin
    if (frst) begin
      read_cycles <= 1'b0;
    end else if (address_taken) begin
      read_cycles <= ~ahb_hwrite & (ahb_haddr[11:2] == CYCLES_INDEX);
    end
  end

  assign cycles_read_data = status_cycles & {20{read_cycles}};

  // FIFO CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    assert (rst || !start || held_count != COUNT'(DEPTH))
      else $error("sce_block_timer: block start with %0d starts held", DEPTH);
    assert (rst || !trailer_taken || held_count != '0)
      else $error("sce_block_timer: block end with no start held");
  end
`endif

endmodule
