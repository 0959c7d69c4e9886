// Self-checking testbench of sce, driven by a case from the reference model.
module sce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int IN_WORDS = 16384;
  localparam int OUT_WORDS = 16384;
  localparam int BLOCKS = 1024;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] CTRL = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] BLOCK_COUNT = 12'h018;
  localparam logic [11:0] LAST_TRAILER = 12'h01C;
  localparam logic [11:0] LAST_CYCLES = 12'h020;
  localparam int IN_FLIGHT = 17;
  localparam longint SATURATED = 64'hF_FFFF;

  // RUN SETTINGS
  string test = "workload";
  string case_name = "";
  string case_folder = "";
  int unsigned seed = 1;
  real period_ns = 0.941;
  logic case_loaded = 1'b0;
  logic in_flight_run = 1'b0;        // +in_flight: empty blocks with the output held, up to the input's stop
  logic saturation_run = 1'b0;       // +saturation: a block held past 2^20 cycles and its neighbors in count
  logic irq_reset_run = 1'b0;        // +irq_reset: the irq_reset test after the named one

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;
  logic west_rst_n = 1'b0;
  logic east_rst_n = 1'b0;
  logic test_mode = 1'b0;
  longint cycle = 0;
  int reset_low_edges = 0;           // clk edges with rst_n low, kept until two edges after it rises
  int reset_high_edges = 0;
  int fabric_resets = 1;
  logic reset_seen = 1'b0;           // the compute reset has acted once

  // PORTS
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready;
  logic         out_ready_q = 1'b0;
  logic [143:0] halo_w_tx_data;
  logic         halo_w_tx_valid;
  logic         halo_w_tx_credit;
  logic [143:0] halo_w_rx_data;
  logic         halo_w_rx_valid;
  logic         halo_w_rx_credit;
  logic [143:0] halo_e_tx_data;
  logic         halo_e_tx_valid;
  logic         halo_e_tx_credit;
  logic [143:0] halo_e_rx_data;
  logic         halo_e_rx_valid;
  logic         halo_e_rx_credit;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [7:0]   scan_out;

  sce dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fclk             (fclk),
    .frst_n           (frst_n),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_last          (in_last),
    .in_ready         (in_ready),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_ready        (out_ready),
    .halo_w_tx_data   (halo_w_tx_data),
    .halo_w_tx_valid  (halo_w_tx_valid),
    .halo_w_tx_credit (halo_w_tx_credit),
    .halo_w_rx_data   (halo_w_rx_data),
    .halo_w_rx_valid  (halo_w_rx_valid),
    .halo_w_rx_credit (halo_w_rx_credit),
    .halo_e_tx_data   (halo_e_tx_data),
    .halo_e_tx_valid  (halo_e_tx_valid),
    .halo_e_tx_credit (halo_e_tx_credit),
    .halo_e_rx_data   (halo_e_rx_data),
    .halo_e_rx_valid  (halo_e_rx_valid),
    .halo_e_rx_credit (halo_e_rx_credit),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .test_mode        (test_mode),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // CASE
  logic [259:0] in_words [IN_WORDS];
  logic [131:0] out_words [OUT_WORDS];
  logic [31:0]  meta [16];
  int in_count = 0;
  int out_count = 0;
  int block_count = 0;
  int block_start [BLOCKS];          // in.hex index of each block header
  logic [15:0] block_number [BLOCKS];
  int block_output [BLOCKS];         // out.hex index of each block's first word
  logic [3:0] added_flags [BLOCKS] = '{default: '0};  // face-lost flags beyond the case's, from a compute reset
  logic [31:0] expected_id = '0;
  logic [3:0] expected_flags = '0;
  logic [19:0] expected_last_trailer = '0;
  logic [1:0] config_value = '0;

  // ERRORS
  int errors = 0;
  int total_errors = 0;
  logic failing = 1'b0;
  longint fail_cycle = 0;

  task automatic complain(input string text);
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    errors = errors + 1;
  endtask

  // RANDOM
  function automatic int unsigned draw(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // The stream states are stepped by assignment, not through draw's inout argument. Verilator (5.046, with split
  // functions) takes a module variable that is only passed as an inout argument for a local, and loses its state.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // SETTINGS AND CASE FILES
  function automatic string default_case(input string name);
    case (name)
      "workload", "edges", "layers", "budget", "faces": return name;
      default: return "mixed";
    endcase
  endfunction

  function automatic logic is_block_header(input logic [259:0] word);
    return word[255] && word[254:252] == 3'd1;
  endfunction

  task automatic load_case();
    int count;
    for (int i = 0; i < 16; i++) begin
      meta[i] = '1;
    end
    $readmemh({case_folder, "/meta.hex"}, meta);
    if (meta[0] == '1 || meta[0] == 0 || meta[0] > IN_WORDS || meta[1] > OUT_WORDS || meta[8] > BLOCKS) begin
      complain($sformatf("case %s is missing or too large (meta line 0 is %h)", case_folder, meta[0]));
      return;
    end
    $readmemh({case_folder, "/in.hex"}, in_words);
    $readmemh({case_folder, "/out.hex"}, out_words);
    in_count = int'(meta[0]);
    out_count = int'(meta[1]);
    config_value = meta[6][1:0];
    if (meta[7] != 2 && meta[7] != 4) begin
      complain($sformatf("case has COLUMNS %0d", meta[7]));
    end
    expected_id = 32'h5CE0_0004 | (meta[7] << 4);

    block_count = 0;
    for (int i = 0; i < in_count; i++) begin
      if (is_block_header(in_words[i]) && block_count < BLOCKS) begin
        block_start[block_count] = i;
        block_number[block_count] = in_words[i][15:0];
        block_count++;
      end
    end
    count = 0;
    block_output[0] = 0;
    for (int i = 0; i < out_count; i++) begin
      if (out_words[i][128]) begin
        expected_flags |= out_words[i][35:32];
        expected_last_trailer = {out_words[i][35:32], out_words[i][15:0]};
        count++;
        if (count < BLOCKS) begin
          block_output[count] = i + 1;
        end
      end
    end
    if (block_count != int'(meta[8]) || count != int'(meta[8])) begin
      complain($sformatf("case holds %0d block headers and %0d trailers, meta line 8 says %0d",
                         block_count, count, meta[8]));
    end
    case_loaded = 1'b1;
  endtask

  // NEIGHBORS
  logic [15:0] west_start_number;
  logic [15:0] east_start_number;
  logic        west_start_open;
  logic        east_start_open;
  logic        west_all_sent;
  logic        east_all_sent;
  logic        west_all_received;
  logic        east_all_received;
  int          west_credits;
  int          east_credits;
  logic        west_quiet;
  logic        east_quiet;
  logic        west_hold = 1'b0;
  logic        east_hold = 1'b0;
  int          west_errors;
  int          east_errors;
  int unsigned resends = 0;          // compute resets after which the neighbors resend faces
  int unsigned resend_index = 0;
  logic [16:0] west_acknowledged;
  logic [16:0] east_acknowledged;
  int          west_acks;
  int          east_acks;
  int unsigned west_drain_pause = 0;
  int unsigned east_drain_pause = 0;
  int unsigned west_send_gap = 0;
  int unsigned east_send_gap = 0;
  int unsigned west_start_delay = 0;
  int unsigned east_start_delay = 0;
  int unsigned west_reserved = 0;
  int unsigned east_reserved = 0;
  logic [7:5]  west_reserved_sent;
  logic [7:5]  east_reserved_sent;
  int          header_epoch [65536] = '{default: 0};   // epoch in which each block number's header moved
  int          epoch = 1;

  assign west_start_open = header_epoch[west_start_number] == epoch;
  assign east_start_open = header_epoch[east_start_number] == epoch;

  sce_tb_link #(.SIDE("w")) west (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .present         (config_value[0]),
    .block_rst_n     (rst_n),
    .case_folder     (case_folder),
    .load            (case_loaded),
    .send_data       (halo_w_rx_data),
    .send_valid      (halo_w_rx_valid),
    .send_credit     (halo_w_rx_credit),
    .receive_data    (halo_w_tx_data),
    .receive_valid   (halo_w_tx_valid),
    .receive_credit  (halo_w_tx_credit),
    .start_open      (west_start_open),
    .hold_starts     (west_hold),
    .start_number    (west_start_number),
    .resends         (resends),
    .resend_index    (resend_index),
    .drain_pause_pct (west_drain_pause),
    .send_gap_pct    (west_send_gap),
    .start_delay     (west_start_delay),
    .reserved_pct    (west_reserved),
    .seed            (seed),
    .all_sent        (west_all_sent),
    .all_received    (west_all_received),
    .credits_held    (west_credits),
    .acknowledged    (west_acknowledged),
    .acks_sent       (west_acks),
    .quiet           (west_quiet),
    .reserved_sent   (west_reserved_sent),
    .errors          (west_errors)
  );

  sce_tb_link #(.SIDE("e")) east (
    .clk             (clk),
    .rst_n           (east_rst_n),
    .present         (config_value[1]),
    .block_rst_n     (rst_n),
    .case_folder     (case_folder),
    .load            (case_loaded),
    .send_data       (halo_e_rx_data),
    .send_valid      (halo_e_rx_valid),
    .send_credit     (halo_e_rx_credit),
    .receive_data    (halo_e_tx_data),
    .receive_valid   (halo_e_tx_valid),
    .receive_credit  (halo_e_tx_credit),
    .start_open      (east_start_open),
    .hold_starts     (east_hold),
    .start_number    (east_start_number),
    .resends         (resends),
    .resend_index    (resend_index),
    .drain_pause_pct (east_drain_pause),
    .send_gap_pct    (east_send_gap),
    .start_delay     (east_start_delay),
    .reserved_pct    (east_reserved),
    .seed            (seed),
    .all_sent        (east_all_sent),
    .all_received    (east_all_received),
    .credits_held    (east_credits),
    .acknowledged    (east_acknowledged),
    .acks_sent       (east_acks),
    .quiet           (east_quiet),
    .reserved_sent   (east_reserved_sent),
    .errors          (east_errors)
  );

  // AHB MASTER
  int ahb_errors;

  sce_tb_ahb ahb (
    .fclk      (fclk),
    .frst_n    (frst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .errors    (ahb_errors)
  );

  task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [2:0] size = 3'b010);
    logic error;
    ahb.write(address, value, error, size);
    if (error) begin
      complain($sformatf("write of %h to %03h got an ERROR response", value, address));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb.read(address, value, error);
    if (error) begin
      complain($sformatf("read of %03h got an ERROR response", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      complain($sformatf("%s: register %03h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  task automatic configure();
    write_register(CONFIG, {30'b0, config_value});
    write_register(CTRL, 32'h1);
  endtask

  // INPUT SOURCE
  longint progress = 0;
  int source_index = 0;
  int source_stop = IN_WORDS;        // nothing from this index on is offered
  int source_gap = 0;
  logic source_cut = 1'b0;           // drop back to resend_from after the cut packet
  int resend_from = 0;
  logic [31:0] source_random = 32'h1;

  always @(posedge clk) begin
    if (!reset_seen) begin
      in_valid <= 1'b0;
    end else begin
      source_step();
    end
  end

  function automatic logic source_open();
    if (source_gap == 0) begin
      return 1'b1;
    end
    source_random = next_random(source_random);
    return source_random % 100 >= source_gap;
  endfunction

  task automatic source_step();
    if (in_valid && in_ready) begin
      if (is_block_header(in_words[source_index])) begin
        header_epoch[in_words[source_index][15:0]] <= epoch;
      end
      if (source_cut && in_words[source_index][256]) begin
        source_index = resend_from;
        source_cut = 1'b0;
      end else begin
        source_index = source_index + 1;
      end
      progress = cycle;
    end
    if (source_cut && !(in_valid && !in_ready) && source_index < in_count && in_words[source_index][255]) begin
      source_index = resend_from;
      source_cut = 1'b0;
    end

    if (in_valid && !in_ready) begin
      in_valid <= 1'b1;
    end else if (source_index < in_count && source_index < source_stop && source_open()) begin
      in_valid <= 1'b1;
      in_data <= in_words[source_index][255:0];
      in_last <= in_words[source_index][256];
    end else begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_last <= 1'b0;
    end
  endtask

  // OUTPUT SINK
  int sink_index = 0;
  int sink_stall = 0;
  int trailers = 0;
  int trailers_since_reset = 0;
  longint trailer_cycle [BLOCKS];
  logic [31:0] sink_random = 32'h2;
  logic [31:0] poll_random = 32'h3;
  logic held_valid = 1'b0;
  logic [128:0] held_word = '0;
  logic sink_hold = 1'b0;            // out_ready low except at the edges in release_edges
  longint release_edges [$];

  always @(posedge clk) begin
    if (reset_seen) begin
      sink_step();
    end
  end

  task automatic sink_step();
    logic ready;
    if (held_valid && rst_n && reset_high_edges > 3) begin
      if (out_valid !== 1'b1 || {out_last, out_data} !== held_word) begin
        complain("output word changed or was withdrawn before it moved");
      end
    end
    held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
    held_word = {out_last, out_data};

    if (out_valid && out_ready) begin
      if (sink_index >= out_count) begin
        complain($sformatf("output word beyond the %0d expected: last %b data %032h", out_count, out_last, out_data));
      end else begin
        logic [128:0] expected;
        expected = out_words[sink_index][128:0];
        if (trailers < BLOCKS && added_flags[trailers] != 0) begin
          // A face closed as lost by a compute reset leaves out its halo voxels, so only the word kinds and the
          // trailer are known.
          expected[35:32] = expected[35:32] | added_flags[trailers];
          if (!expected[128]) begin
            expected[127:0] = out_data;
          end
        end
        if ({out_last, out_data} !== expected) begin
          complain($sformatf("output word %0d is last %b data %032h, expected last %b data %032h", sink_index,
                             out_last, out_data, expected[128], expected[127:0]));
        end
        if (out_last) begin
          if (trailers < BLOCKS) begin
            trailer_cycle[trailers] = cycle;
          end
          trailers = trailers + 1;
          trailers_since_reset = trailers_since_reset + 1;
        end
        sink_index = sink_index + 1;
      end
      progress = cycle;
    end
    ready = 1'b1;
    if (sink_stall != 0) begin
      sink_random = next_random(sink_random);
      ready = sink_random % 100 >= sink_stall;
    end
    if (sink_hold) begin
      while (release_edges.size() != 0 && release_edges[0] <= edge_now()) begin
        void'(release_edges.pop_front());
      end
      ready = release_edges.size() != 0 && release_edges[0] == edge_now() + 1;
    end
    out_ready_q <= ready;
  endtask

  // LAST_CYCLES
  // The bench counts each block from the ports: a block header that moves pushes its edge, a trailer that moves
  // pops the oldest one. A read is judged only when the expected value has stood for the status lag (16 fclk
  // cycles, plus 4 clk cycles from the port to the compute side's register) before the slave took its address
  // phase. Until then the next trailer is held at the port, so every block's value is read.
  longint clk_period_ps = 941;
  longint clk_first_ps = 471;
  real status_lag_ns = 43.764;
  longint start_edges [$];           // header edges of the blocks in flight
  logic [31:0] compute_cycles = '0;  // the compute side's LAST_CYCLES, from the ports
  logic [31:0] previous_cycles = '0; // its value before the last trailer
  realtime cycles_changed = 0.0;     // last change of compute_cycles, or last edge of a compute reset
  realtime fabric_changed = 0.0;     // last release of frst_n
  realtime trailer_changed = -1.0;   // last trailer that moved
  int unsigned cycles_version = 0;
  int unsigned compute_resets = 0;
  int unsigned headers = 0;
  int unsigned ends = 0;             // trailers moved
  int unsigned headers_since_reset = 0;
  int unsigned ends_since_reset = 0;
  longint last_header_edge = 0;
  longint trailer_edges [$];
  int in_flight_peak = 0;
  int cycles_low_edges = 0;
  int cycles_high_edges = 0;

  logic cycles_check = 1'b1;         // read LAST_CYCLES after every block and every reset
  logic cycles_log = 1'b0;           // print every judged read
  int judge_pause = 0;
  logic judge_busy = 1'b0;
  int unsigned judged = 0;
  int unsigned judged_resets = 0;
  int judged_fabric = 1;
  int judged_reads = 0;
  int unsigned skipped_blocks = 0;
  int unsigned update_judged = 0;
  int unsigned update_either = 0;
  int unsigned update_behind = 0;
  int unsigned update_ahead = 0;
  int unsigned update_skipped = 0;
  logic hold_trailers = 1'b0;        // trailers stay at the port
  int burst_left = 0;                // trailers let through without a read between them
  logic trailer_hold_q = 1'b0;

  // The gate acts on trailers only, so data words keep their own stalls.
  assign out_ready = out_ready_q && !((trailer_hold_q || hold_trailers) && out_last === 1'b1);

  // Times go through a function argument, since Verilator scales $realtime wrongly inside a longer expression.
  function automatic longint ps_of(input realtime moment);
    return longint'($floor(moment * 1000.0 + 0.5));
  endfunction

  function automatic longint edge_now();
    return (ps_of($realtime) - clk_first_ps) / clk_period_ps;
  endfunction

  function automatic logic [31:0] block_cycles(input longint first, input longint last);
    longint count;
    count = last - first + 1;
    return count > SATURATED ? 32'(SATURATED) : 32'(count);
  endfunction

  function automatic realtime settle_time();
    realtime fabric_settle;
    fabric_settle = fabric_changed + 3 * 2.5;
    return (cycles_changed > fabric_settle ? cycles_changed : fabric_settle) + status_lag_ns;
  endfunction

  always @(posedge clk) begin
    longint now;
    now = edge_now();

    // COMPUTE RESET
    // Blocks in flight are lost, and the compute side's value is 0 from the third edge with rst_n low until the
    // reset ends at the second edge after it rises.
    if (!rst_n) begin
      cycles_low_edges = cycles_low_edges + 1;
      cycles_high_edges = 0;
    end else begin
      cycles_high_edges = cycles_high_edges + 1;
    end
    if (cycles_low_edges >= 3 && (!rst_n || cycles_high_edges <= 2)) begin
      if (cycles_low_edges == 3 && !rst_n) begin
        compute_resets = compute_resets + 1;
      end
      start_edges.delete();
      headers_since_reset = 0;
      ends_since_reset = 0;
      previous_cycles = '0;
      compute_cycles = '0;
      cycles_changed = $realtime;
      cycles_version = cycles_version + 1;
    end
    if (rst_n && cycles_high_edges > 2) begin
      cycles_low_edges = 0;
    end

    // PORT EVENTS
    if (in_valid === 1'b1 && in_ready === 1'b1 && in_data[255] && in_data[254:252] == 3'd1) begin
      start_edges.push_back(now);
      headers = headers + 1;
      headers_since_reset = headers_since_reset + 1;
      last_header_edge = now;
      if (start_edges.size() > in_flight_peak) begin
        in_flight_peak = start_edges.size();
      end
      if (start_edges.size() > IN_FLIGHT) begin
        complain($sformatf("%0d blocks in flight, over the %0d allowed", start_edges.size(), IN_FLIGHT));
      end
    end
    if (out_valid === 1'b1 && out_ready === 1'b1 && out_last === 1'b1) begin
      previous_cycles = compute_cycles;
      if (start_edges.size() == 0) begin
        complain($sformatf("trailer moved at edge %0d with no block header in flight", now));
        compute_cycles = '0;
      end else begin
        compute_cycles = block_cycles(start_edges.pop_front(), now);
      end
      cycles_changed = $realtime;
      trailer_changed = $realtime;
      cycles_version = cycles_version + 1;
      ends = ends + 1;
      ends_since_reset = ends_since_reset + 1;
      trailer_edges.push_back(now);
      if (burst_left > 0) begin
        burst_left = burst_left - 1;
      end
    end
    trailer_hold_q <= cycles_check && burst_left == 0 && ends > judged;
  end

  always @(posedge frst_n) begin
    fabric_changed = $realtime;
  end

  // JUDGED READS
  // LAST_CYCLES is read between two BLOCK_COUNT reads, and when both give one count it must belong to that count's
  // status update. BLOCK_COUNT takes a trailer as it enters the output FIFO and LAST_CYCLES once it has moved, so
  // the last block moved at the port is expected. Within the status lag of a trailer, a count without that trailer
  // must come with the block before it, and a count with it may come with either block.
  task automatic judge_update(input int unsigned before_id, input int unsigned after_id, input logic [31:0] value,
                              input int unsigned moved, input logic [31:0] previous, input logic [31:0] latest,
                              input logic early);
    int unsigned count;
    int unsigned lowest;
    logic [31:0] count_before;
    logic [31:0] count_after;
    count_before = ahb.result_data[before_id];
    count_after = ahb.result_data[after_id];
    count = count_before[15:0];
    lowest = early ? moved - 1 : moved;
    if (ahb.result_error[before_id] || ahb.result_error[after_id]) begin
      complain("BLOCK_COUNT read beside LAST_CYCLES got an ERROR response");
      return;
    end
    if (count_before[15:0] != count_after[15:0]) begin
      update_skipped++;
      return;
    end

    if (count < lowest || count > headers_since_reset) begin
      complain($sformatf("BLOCK_COUNT reads %0d on both sides of LAST_CYCLES, expected %0d to %0d from the trailers moved and the headers taken",
                         count, lowest, headers_since_reset));
    end else if (early && count < moved && value !== previous) begin
      complain($sformatf("LAST_CYCLES reads %h between BLOCK_COUNT reads of %0d, expected %h of block %0d since the compute reset",
                         value, count, previous, count));
    end else if (early && value !== previous && value !== latest) begin
      complain($sformatf("LAST_CYCLES reads %h between BLOCK_COUNT reads of %0d within the status lag of trailer %0d, expected %h or %h",
                         value, count, moved, previous, latest));
    end else if (!early && value !== latest) begin
      complain($sformatf("LAST_CYCLES reads %h between BLOCK_COUNT reads of %0d, expected %h of block %0d since the compute reset",
                         value, count, latest, moved));
    end
    update_judged++;
    if (early && count >= moved) begin
      update_either++;
    end
    if (count < moved) begin
      update_behind++;
    end
    if (count > moved) begin
      update_ahead++;
    end
  endtask

  task automatic judge_read();
    int unsigned id;
    int unsigned before_id;
    int unsigned after_id;
    int unsigned version;
    int unsigned target;
    int unsigned resets;
    int unsigned moved;
    int fabric;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] ignored;
    logic error;
    logic settled;
    expected = compute_cycles;
    version = cycles_version;
    moved = ends_since_reset;
    target = ends;
    resets = compute_resets;
    fabric = fabric_resets;
    before_id = ahb.queue_transfer(1'b0, BLOCK_COUNT, 32'h0);
    id = ahb.queue_transfer(1'b0, LAST_CYCLES, 32'h0);
    after_id = ahb.queue_transfer(1'b0, BLOCK_COUNT, 32'h0);
    ahb.wait_transfer(id, value, error);
    settled = 1'b0;
    if (error) begin
      complain("LAST_CYCLES read got an ERROR response");
    end else if (version != cycles_version || ahb.taken_time[id] < settle_time()) begin
      complain($sformatf("bench: LAST_CYCLES read after trailer %0d was overtaken by a port event or a reset", target));
    end else begin
      settled = 1'b1;
      if (value !== expected) begin
        complain($sformatf("LAST_CYCLES reads %h after trailer %0d and compute reset %0d, expected %h", value, target,
                           resets, expected));
      end else if (cycles_log) begin
        $display("INFO LAST_CYCLES %h after trailer %0d", value, target);
      end
    end
    ahb.wait_transfer(after_id, ignored, error);
    if (settled) begin
      judge_update(before_id, after_id, value, moved, expected, expected, 1'b0);
    end

    if (target > judged + 1) begin
      skipped_blocks = skipped_blocks + (target - judged - 1);
    end
    judged = target;
    judged_resets = resets;
    judged_fabric = fabric;
    judged_reads++;
  endtask

  // Samples while the last trailer is within the status lag. The trailer after it stays at the port until the
  // judged read, so only the last trailer can be in flight across the crossing.
  task automatic judge_early();
    int unsigned before_id;
    int unsigned id;
    int unsigned after_id;
    int unsigned version;
    int unsigned moved;
    logic [31:0] previous;
    logic [31:0] latest;
    logic [31:0] value;
    logic [31:0] ignored;
    logic error;
    version = cycles_version;
    moved = ends_since_reset;
    previous = previous_cycles;
    latest = compute_cycles;
    before_id = ahb.queue_transfer(1'b0, BLOCK_COUNT, 32'h0);
    id = ahb.queue_transfer(1'b0, LAST_CYCLES, 32'h0);
    after_id = ahb.queue_transfer(1'b0, BLOCK_COUNT, 32'h0);
    ahb.wait_transfer(after_id, ignored, error);
    value = ahb.result_data[id];
    if (version != cycles_version) begin
      complain("bench: BLOCK_COUNT and LAST_CYCLES reads after a trailer were overtaken by a port event or a reset");
    end else if (ahb.result_error[id]) begin
      complain("LAST_CYCLES read got an ERROR response");
    end else begin
      judge_update(before_id, after_id, value, moved, previous, latest, ahb.taken_time[id] < settle_time());
    end
  endtask

  function automatic logic trailer_pending();
    return ends == judged + 1 && compute_resets == judged_resets && fabric_resets == judged_fabric &&
           trailer_changed == cycles_changed && $realtime >= fabric_changed + 3 * 2.5 + status_lag_ns;
  endfunction

  task automatic judge_cycles();
    forever begin
      @(negedge fclk);
      if (cycles_check && judge_pause == 0 && burst_left == 0 && frst_n && rst_n && ahb.error_seen >= fabric_resets &&
          (ends != judged || compute_resets != judged_resets || fabric_resets != judged_fabric)) begin
        judge_busy = 1'b1;
        if ($realtime >= settle_time()) begin
          judge_read();
        end else if (trailer_pending()) begin
          judge_early();
        end
        judge_busy = 1'b0;
      end
    end
  endtask

  // The bench's own reads around a reset must not meet a judged read.
  task automatic pause_judge();
    judge_pause++;
    while (judge_busy) begin
      @(posedge fclk);
    end
  endtask

  task automatic resume_judge();
    judge_pause--;
  endtask

  // Holds trailers from the next clk edge on, once every earlier block has been read.
  task automatic hold_judged();
    @(negedge clk);
    hold_trailers = 1'b1;
    while (ends != judged || compute_resets != judged_resets || judge_busy) begin
      @(posedge fclk);
    end
    pause_judge();
  endtask

  task automatic wait_edge(input longint target);
    while (edge_now() + 20000 < target) begin
      #(period_ns * 10000.0);
      progress = cycle;
    end
    while (edge_now() < target) begin
      @(posedge clk);
    end
  endtask

  task automatic expect_last_cycles(input string what);
    while ($realtime < settle_time()) begin
      @(posedge fclk);
    end
    expect_register(LAST_CYCLES, compute_cycles, 32'hFFFF_FFFF, what);
  endtask

  // Every block read, at the end of a run.
  task automatic expect_cycles_judged();
    for (int i = 0; i < 200 && cycles_check && (ends != judged || compute_resets != judged_resets || judge_busy); i++) begin
      @(posedge fclk);
    end
    if (cycles_check && (ends != judged || compute_resets != judged_resets)) begin
      complain($sformatf("LAST_CYCLES was read after %0d of %0d trailers and %0d of %0d compute resets", judged, ends,
                         judged_resets, compute_resets));
    end
    $display("INFO LAST_CYCLES: %0d trailers, %0d judged reads, %0d blocks passed in bursts, at most %0d blocks in flight",
             ends, judged_reads, skipped_blocks, in_flight_peak);
    if (cycles_check && update_judged == 0) begin
      complain($sformatf("no BLOCK_COUNT, LAST_CYCLES, BLOCK_COUNT sample could be judged, %0d skipped", update_skipped));
    end
    $display("INFO same status update: %0d samples judged, %0d with BLOCK_COUNT behind the port, %0d ahead, %0d against either of two blocks within the status lag of a trailer, %0d skipped as BLOCK_COUNT moved between the reads",
             update_judged, update_behind, update_ahead, update_either, update_skipped);
  endtask

  // Empty blocks of the bench's own, for a case without neighbors: a header with in_last, answered by the trailer
  // alone with the block number.
  task automatic add_empty_block(input logic [15:0] number);
    logic [259:0] word;
    logic [131:0] trailer;
    if (config_value != 0) begin
      complain("empty blocks of the bench need a case without neighbors");
    end
    word = '0;
    word[256] = 1'b1;
    word[255] = 1'b1;
    word[254:252] = 3'd1;
    word[15:0] = number;
    trailer = '0;
    trailer[128] = 1'b1;
    trailer[15:0] = number;
    if (block_count < BLOCKS) begin
      block_start[block_count] = in_count;
      block_number[block_count] = number;
      block_output[block_count] = out_count;
    end
    in_words[in_count] = word;
    out_words[out_count] = trailer;
    in_count++;
    out_count++;
    block_count++;
    expected_last_trailer = {4'b0, number};
  endtask

  task automatic send_empty_block(input logic [15:0] number, output longint accepted);
    int unsigned headers_before;
    headers_before = headers;
    add_empty_block(number);
    while (headers == headers_before) begin
      @(posedge clk);
    end
    accepted = last_header_edge;
  endtask

  // PORTS IN RESET
  // The internal reset follows rst_n through two synchronizer edges, so the ports are judged from the third
  // edge after the pin falls until the second edge after it rises. Nothing is judged before the first reset
  // has acted, since the registers start from any value.

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      reset_low_edges = reset_low_edges + 1;
      reset_high_edges = 0;
    end else begin
      reset_high_edges = reset_high_edges + 1;
    end
    if (reset_low_edges >= 3 && (!rst_n || reset_high_edges <= 2)) begin
      reset_seen = 1'b1;
      if (in_ready !== 1'b0) begin
        complain("in_ready is not 0 during the compute reset");
      end
      if (out_valid !== 1'b0) begin
        complain("out_valid is not 0 during the compute reset");
      end
      if (halo_w_tx_valid !== 1'b0 || halo_e_tx_valid !== 1'b0) begin
        complain("a halo tx_valid is not 0 during the compute reset");
      end
      if (halo_w_rx_credit !== 1'b0 || halo_e_rx_credit !== 1'b0) begin
        complain("a halo rx_credit is not 0 during the compute reset");
      end
    end
    if (rst_n && reset_high_edges > 2) begin
      reset_low_edges = 0;
    end
    if (halo_w_tx_valid || halo_e_tx_valid || halo_w_rx_valid || halo_e_rx_valid) begin
      progress = cycle;
    end
  end

  // VERDICT
  task automatic finish_failed();
    total_errors = errors + ahb_errors + west_errors + east_errors;
    $display("BENCH FAIL test=%s case=%s: %0d errors (bench %0d, ahb %0d, west %0d, east %0d), the first ERROR line gives the cause",
             test, case_name, total_errors, errors, ahb_errors, west_errors, east_errors);
    $fatal(1, "bench failed");
  endtask

  always @(posedge clk) begin
    total_errors = errors + ahb_errors + west_errors + east_errors;
    if (total_errors != 0 && !failing) begin
      failing = 1'b1;
      fail_cycle = cycle + 30;
    end
    if (failing && cycle >= fail_cycle) begin
      finish_failed();
    end
  end

  // WATCHDOG
  longint cycle_limit = 400000;
  longint quiet_limit = 30000;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      complain($sformatf("watchdog: %0d cycles elapsed", cycle));
      finish_failed();
    end
    if (cycle - progress > quiet_limit) begin
      complain($sformatf("watchdog: nothing moved for %0d cycles (input %0d of %0d, output %0d of %0d)",
                         quiet_limit, source_index, in_count, sink_index, out_count));
      finish_failed();
    end
  end

  // STEPS
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fabric_clocks(input int count);
    repeat (count) @(posedge fclk);
  endtask

  // Resets are asserted at a random phase of their clock, never on an edge.
  task automatic assert_rst_n();
    logic [31:0] state;
    state = seed * 32'h2545_F491 + 32'h1;
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(draw(state) % 1000) / 1000.0));
    rst_n = 1'b0;
  endtask

  task automatic release_rst_n();
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_rst_n(input int length);
    assert_rst_n();
    clocks(length);
    release_rst_n();
  endtask

  task automatic pulse_frst_n(input int length);
    logic [31:0] state;
    state = seed * 32'h9E37_79B1 + 32'h7;
    pause_judge();
    @(posedge fclk);
    #(2.5 * (0.1 + 0.8 * real'(draw(state) % 1000) / 1000.0));
    frst_n = 1'b0;
    fabric_resets++;
    fabric_clocks(length);
    #0.6;
    frst_n = 1'b1;
    resume_judge();
  endtask

  task automatic await_fabric_ready();
    while (ahb.error_seen < fabric_resets) begin
      @(posedge fclk);
    end
    fabric_clocks(2);
  endtask

  task automatic await_done();
    while (!(source_index >= in_count && !source_cut && sink_index >= out_count && west_all_sent &&
             east_all_sent && west_all_received && east_all_received)) begin
      @(posedge clk);
    end
    clocks(300);
    if (config_value[0] && west_credits != 4) begin
      complain($sformatf("west link holds %0d credits at the end, not 4", west_credits));
    end
    if (config_value[1] && east_credits != 4) begin
      complain($sformatf("east link holds %0d credits at the end, not 4", east_credits));
    end
  endtask

  task automatic expect_block_count(input int expected);
    fabric_clocks(40);
    expect_register(BLOCK_COUNT, expected, 32'hFFFF, "BLOCK_COUNT");
    expect_register(LAST_TRAILER, {12'b0, expected_last_trailer}, 32'hF_FFFF, "LAST_TRAILER");
    expect_last_cycles("LAST_CYCLES with BLOCK_COUNT");
  endtask

  // Bit 0 is block done, then overflow, format and either face lost, as the case's trailers carry them.
  task automatic expect_irq_status();
    expect_register(IRQ_STATUS, {28'b0, expected_flags[3] | expected_flags[2], expected_flags[1], expected_flags[0],
                                 block_count != 0}, 32'hF, "IRQ_STATUS after the blocks");
  endtask

  // A run that has the neighbors send reserved link words must have sent every reserved type.
  task automatic expect_reserved_sent();
    if (config_value[0] && west_reserved != 0 && west_reserved_sent !== 3'b111) begin
      complain($sformatf("the west neighbor sent reserved types 7, 6, 5 as %b, not all three", west_reserved_sent));
    end
    if (config_value[1] && east_reserved != 0 && east_reserved_sent !== 3'b111) begin
      complain($sformatf("the east neighbor sent reserved types 7, 6, 5 as %b, not all three", east_reserved_sent));
    end
  endtask

  // In test mode the internal resets come straight from the pins, so the ports close from the first edge after
  // a reset pin falls, not the third. Scan shift stays off. Test mode ends while the pin is still low, so the
  // release takes the synchronizers' path that the other checks follow.
  task automatic test_mode_resets();
    logic [31:0] state;
    state = seed * 32'h6C07_8965 + 32'h3;

    // FABRIC RESET
    pause_judge();
    if (ahb_hreadyout !== 1'b1) begin
      complain("ahb_hreadyout is not 1 with the slave idle before the test mode reset");
    end
    test_mode = 1'b1;
    @(posedge fclk);
    #(2.5 * (0.1 + 0.8 * real'(draw(state) % 1000) / 1000.0));
    frst_n = 1'b0;
    fabric_resets++;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge fclk);
      #0.2;
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) begin
        complain($sformatf("test mode: hreadyout %b hresp %b after fclk edge %0d with frst_n low", ahb_hreadyout,
                           ahb_hresp, edge_count));
      end
    end
    test_mode = 1'b0;
    fabric_clocks(2);
    #0.6;
    frst_n = 1'b1;
    await_fabric_ready();

    // COMPUTE RESET
    // The compute side keeps its configuration through the fabric reset, so the idle block still takes words.
    clocks(2);
    if (in_ready !== 1'b1) begin
      complain("in_ready is not 1 with the block idle and configured before the test mode reset");
    end
    test_mode = 1'b1;
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(draw(state) % 1000) / 1000.0));
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      if (in_ready !== 1'b0 || out_valid !== 1'b0 || halo_w_tx_valid !== 1'b0 || halo_e_tx_valid !== 1'b0 ||
          halo_w_rx_credit !== 1'b0 || halo_e_rx_credit !== 1'b0) begin
        complain($sformatf("test mode: in_ready %b out_valid %b tx_valid %b%b rx_credit %b%b after clk edge %0d with rst_n low",
                           in_ready, out_valid, halo_w_tx_valid, halo_e_tx_valid, halo_w_rx_credit, halo_e_rx_credit,
                           edge_count));
      end
    end
    test_mode = 1'b0;
    clocks(2);
    release_rst_n();

    // RECOVERY
    configure();
    for (int i = 0; i < 2000 && in_ready !== 1'b1; i++) begin
      @(posedge clk);
    end
    if (in_ready !== 1'b1) begin
      complain("in_ready stays low after the test mode resets and a new configuration");
    end
    resume_judge();
    $display("INFO test mode resets checked at cycle %0d", cycle);
  endtask

  // READS AROUND A RESET
  int unsigned ids [$];
  logic [11:0] addresses [$];
  longint first_cycle_ps = 0;
  logic reads_stop = 1'b0;
  logic [31:0] old_value;

  // LAST_CYCLES ACROSS A COMPUTE RESET
  // Trailers stay at the port from the cut until the reset has acted, so the fabric side shows the value of the
  // last trailer, or 0 once a handshake has brought the reset's status. Reads run back to back, LAST_CYCLES
  // between two BLOCK_COUNT reads, one of them in the first fclk cycle after the reset ends. When both
  // BLOCK_COUNT reads agree, no status update fell between them, and LAST_CYCLES must match that update.
  task automatic reset_clk_reads(input int length);
    longint release_edge_ps;
    int paused;

    #(period_ns * 0.1);
    hold_trailers = 1'b1;
    pause_judge();
    paused = 0;
    if ($realtime < settle_time()) begin
      int stop_before;
      stop_before = source_stop;
      source_stop = source_index + 1;
      while ($realtime < settle_time()) begin
        @(posedge clk);
        paused++;
      end
      source_stop = stop_before;
    end
    old_value = compute_cycles;
    $display("INFO LAST_CYCLES %h before the compute reset, source paused %0d cycles for it to settle", old_value, paused);

    ids.delete();
    addresses.delete();
    first_cycle_ps = 0;
    reads_stop = 1'b0;
    fork
      begin
        while (!reads_stop) begin
          @(negedge fclk);
          if (ahb.waiting() == 0) begin
            longint next_ps;
            logic [11:0] address;
            next_ps = ps_of($realtime) + 1250;
            address = BLOCK_COUNT;
            if (first_cycle_ps != 0 && ((next_ps - first_cycle_ps) / 2500) % 2 == 0) begin
              address = LAST_CYCLES;
            end
            ids.push_back(ahb.queue_transfer(1'b0, address, 32'h0));
            addresses.push_back(address);
          end
        end
      end
    join_none

    assert_rst_n();
    clocks(length);
    // The pin rises 0.3 cycles after this edge, so the reset ends two clk edges from now. The first fclk cycle
    // after it starts at the next fclk edge (fclk rises at 1.62 ns and every 2.5 ns after).
    release_edge_ps = ps_of($realtime) + 2 * clk_period_ps;
    first_cycle_ps = 1620;
    while (first_cycle_ps < release_edge_ps) begin
      first_cycle_ps += 2500;
    end
    release_rst_n();
  endtask

  task automatic reset_clk_reads_finish();
    int first_index;
    logic zero_seen;
    while (ps_of($realtime) < first_cycle_ps + 40 * 2500) begin
      @(posedge fclk);
    end
    reads_stop = 1'b1;
    while (ahb.waiting() != 0 || ahb.completed < ids[ids.size() - 1] + 1) begin
      @(posedge fclk);
    end

    first_index = -1;
    zero_seen = 1'b0;
    for (int i = 0; i < ids.size(); i++) begin
      logic [31:0] value;
      value = ahb.result_data[ids[i]];
      if (ahb.result_error[ids[i]]) begin
        complain($sformatf("read of %03h around the compute reset got an ERROR response", addresses[i]));
      end else if (addresses[i] == BLOCK_COUNT) begin
        if (zero_seen && value[15:0] != 0) begin
          complain($sformatf("BLOCK_COUNT reads %0d after it read 0 across the compute reset", value[15:0]));
        end
        zero_seen = zero_seen || value[15:0] == 0;
      end else if (i == 0 || i + 1 >= ids.size() || addresses[i - 1] != BLOCK_COUNT || addresses[i + 1] != BLOCK_COUNT) begin
        complain("bench: LAST_CYCLES read around the compute reset without BLOCK_COUNT reads on both sides");
      end else begin
        logic [15:0] count_before;
        logic [15:0] count_after;
        count_before = ahb.result_data[ids[i - 1]][15:0];
        count_after = ahb.result_data[ids[i + 1]][15:0];
        if (count_before == count_after && value !== (count_before == 0 ? 32'h0 : old_value)) begin
          complain($sformatf("LAST_CYCLES reads %h between BLOCK_COUNT reads of %0d around the compute reset, expected %h",
                             value, count_before, count_before == 0 ? 32'h0 : old_value));
        end else if (count_before != count_after && value !== old_value && value !== 32'h0) begin
          complain($sformatf("LAST_CYCLES reads %h while BLOCK_COUNT goes from %0d to %0d around the compute reset, expected %h or 0",
                             value, count_before, count_after, old_value));
        end
        if (ps_of(ahb.taken_time[ids[i]]) == first_cycle_ps + 2500) begin
          first_index = i;
          $display("INFO LAST_CYCLES reads %h in the first fclk cycle after the compute reset, BLOCK_COUNT %0d before and %0d after",
                   value, count_before, count_after);
        end
      end
    end
    if (first_index < 0) begin
      complain("bench: no LAST_CYCLES read had its address phase in the first fclk cycle after the compute reset");
    end
    if (!zero_seen) begin
      complain("BLOCK_COUNT does not read 0 within 40 fclk cycles after the compute reset");
    end
    if (ahb.result_data[ids[ids.size() - 1]] !== 32'h0 || ahb.result_data[ids[ids.size() - 2]] !== 32'h0) begin
      complain("LAST_CYCLES or BLOCK_COUNT is not 0 40 fclk cycles after the compute reset");
    end
    @(negedge clk);
    hold_trailers = 1'b0;
    resume_judge();
  endtask

  // LAST_CYCLES ACROSS A FABRIC RESET
  // Trailers stay at the port except one, which moves while frst_n is low, so the compute side's value changes
  // under the reset. Reads of LAST_CYCLES run back to back into the reset, so the one whose address phase waits
  // through it is the first one served. From the ERROR response on, LAST_CYCLES and STATUS reads alternate. While
  // STATUS gives a handshake count of 0, LAST_CYCLES must read 0, and after a handshake the new value.
  task automatic reset_fclk_reads();
    logic [31:0] old_value;
    logic [31:0] new_value;
    int unsigned ends_before;
    int errors_before;
    realtime moved;
    realtime released;
    logic [31:0] state;
    int error_index;
    logic [31:0] last_value;
    logic new_seen;

    hold_judged();
    old_value = compute_cycles;
    while (!(out_valid === 1'b1 && out_last === 1'b1)) begin
      @(posedge clk);
    end
    ends_before = ends;
    errors_before = ahb.error_started;

    ids.delete();
    addresses.delete();
    reads_stop = 1'b0;
    fork
      begin
        logic status_next;
        status_next = 1'b1;
        while (!reads_stop) begin
          @(negedge fclk);
          if (ahb.waiting() == 0) begin
            logic [11:0] address;
            address = LAST_CYCLES;
            if (ahb.error_started > errors_before) begin
              address = status_next ? STATUS : LAST_CYCLES;
              status_next = !status_next;
            end
            ids.push_back(ahb.queue_transfer(1'b0, address, 32'h0));
            addresses.push_back(address);
          end
        end
      end
    join_none

    // FABRIC RESET WITH ONE TRAILER MOVING
    fabric_clocks(4);
    state = seed * 32'h2C1B_3C6D + 32'h5;
    @(posedge fclk);
    #(2.5 * (0.1 + 0.8 * real'(draw(state) % 1000) / 1000.0));
    frst_n = 1'b0;
    fabric_resets++;
    fabric_clocks(3);
    @(negedge clk);
    hold_trailers = 1'b0;
    while (ends == ends_before) begin
      @(negedge clk);
    end
    hold_trailers = 1'b1;
    moved = cycles_changed;
    new_value = compute_cycles;
    fabric_clocks(3);
    #0.6;
    frst_n = 1'b1;
    released = $realtime;
    if (released - moved < 4 * period_ns) begin
      complain("bench: the trailer moved less than 4 clk cycles before frst_n rose");
    end
    $display("INFO LAST_CYCLES %h before the fabric reset, %h from the trailer that moved %.1f ns before frst_n rose",
             old_value, new_value, released - moved);

    while (ahb.error_seen < fabric_resets) begin
      @(posedge fclk);
    end
    fabric_clocks(40);
    reads_stop = 1'b1;
    while (ahb.waiting() != 0 || ahb.completed < ids[ids.size() - 1] + 1) begin
      @(posedge fclk);
    end

    // The reads up to the ERROR give the old value, the served ones are judged by the STATUS reads around them.
    error_index = -1;
    for (int i = 0; i < ids.size(); i++) begin
      if (ahb.result_error[ids[i]]) begin
        if (error_index >= 0) begin
          complain($sformatf("second ERROR response across the fabric reset, at read %0d", i));
        end
        error_index = i;
      end else if (error_index < 0 && ahb.result_data[ids[i]] !== old_value) begin
        complain($sformatf("LAST_CYCLES reads %h before the fabric reset, expected %h", ahb.result_data[ids[i]], old_value));
      end
    end
    if (error_index < 0 || error_index + 4 >= ids.size() || addresses[error_index + 1] != LAST_CYCLES) begin
      complain("bench: no LAST_CYCLES read served first after the fabric reset's ERROR response");
      error_index = ids.size();
    end else if (ahb.taken_time[ids[error_index + 1]] != ahb.result_time[ids[error_index]]) begin
      complain("bench: the first LAST_CYCLES read after the fabric reset was not taken in the second ERROR cycle");
    end else begin
      $display("INFO LAST_CYCLES read %0d, the first served after the fabric reset, has its address phase taken at %.3f ns",
               error_index + 1, ahb.taken_time[ids[error_index + 1]]);
    end
    new_seen = 1'b0;
    for (int i = error_index + 1; i < ids.size(); i++) begin
      if (addresses[i] == LAST_CYCLES) begin
        int count_before;
        int count_after;
        logic [31:0] value;
        value = ahb.result_data[ids[i]];
        count_before = -1;
        count_after = -1;
        for (int j = i - 1; j > error_index && count_before < 0; j--) begin
          if (addresses[j] == STATUS) count_before = int'(ahb.result_data[ids[j]][15:8]);
        end
        for (int j = i + 1; j < ids.size() && count_after < 0; j++) begin
          if (addresses[j] == STATUS) count_after = int'(ahb.result_data[ids[j]][15:8]);
        end
        if (count_after == 0) begin
          if (value !== 32'h0) begin
            complain($sformatf("LAST_CYCLES reads %h after the fabric reset with no handshake completed, expected 0", value));
          end
        end else if (count_before >= 1 && ahb.taken_time[ids[i]] >= moved + status_lag_ns) begin
          if (value !== new_value) begin
            complain($sformatf("LAST_CYCLES reads %h after the fabric reset and %0d handshakes, expected %h", value,
                               count_before, new_value));
          end
        end else if (value !== 32'h0 && value !== new_value && !(count_before >= 1 && value === old_value)) begin
          complain($sformatf("LAST_CYCLES reads %h after the fabric reset, STATUS handshake count %0d before and %0d after, expected 0 or %h",
                             value, count_before, count_after, new_value));
        end
        if (new_seen && value === 32'h0 && new_value !== 32'h0) begin
          complain("LAST_CYCLES reads 0 again after the first handshake that followed the fabric reset");
        end
        new_seen = new_seen || (value === new_value && value !== 32'h0);
        if (i == error_index + 1) begin
          $display("INFO LAST_CYCLES reads %h in the first cycle served after the fabric reset, STATUS handshake count after it %0d",
                   value, count_after);
        end
        last_value = value;
      end
    end
    if (last_value !== new_value) begin
      complain($sformatf("LAST_CYCLES reads %h 40 fclk cycles after the fabric reset, expected %h", last_value, new_value));
    end

    configure();
    @(negedge clk);
    hold_trailers = 1'b0;
    resume_judge();
  endtask

  // TESTS
  task automatic run_plain();
    configure();
    await_done();
    expect_block_count(block_count);
    expect_irq_status();
  endtask

  task automatic run_workload();
    logic [31:0] id;
    int first;
    real block_cycles;
    real block_pairs;
    read_register(ID, id);
    configure();
    await_done();
    expect_block_count(block_count);
    expect_irq_status();

    first = 0;
    while (first < block_count && block_start[first] < int'(meta[10])) begin
      first++;
    end
    if (block_count - first < 2) begin
      complain($sformatf("workload measures %0d blocks, needs at least 2", block_count - first));
      return;
    end
    block_cycles = real'(trailer_cycle[block_count - 1] - trailer_cycle[first]) / real'(block_count - 1 - first);
    block_pairs = real'(meta[9]) / real'(meta[8]);
    if (id[7:4] != meta[7][3:0]) begin
      complain($sformatf("ID gives COLUMNS %0d, the case %0d", id[7:4], meta[7]));
    end
    $display("FIGURE block_cycles %.1f", block_cycles);
    $display("FIGURE block_pairs %.1f", block_pairs);
    $display("FIGURE columns %0d", id[7:4]);
    $display("INFO column cycles per pair %.2f", block_cycles * real'(id[7:4]) / block_pairs);
  endtask

  // A neighbor resets between its faces, with everything that it sent taken, so the block's outputs keep to the
  // case. The block must take the link init in mid-traffic and both sides must grant 4 credits again.
  task automatic reset_neighbor(input logic west_side);
    if (!config_value[west_side ? 0 : 1]) begin
      return;
    end
    if (west_side) west_hold = 1'b1; else east_hold = 1'b1;
    while (!(west_side ? west_quiet : east_quiet)) begin
      @(posedge clk);
      if (source_index >= in_count && sink_index >= out_count) begin
        complain($sformatf("the %s neighbor found no quiet moment for its reset", west_side ? "west" : "east"));
        break;
      end
    end
    #(period_ns * 0.4);
    if (west_side) west_rst_n = 1'b0; else east_rst_n = 1'b0;
    clocks(5);
    #(period_ns * 0.3);
    if (west_side) west_rst_n = 1'b1; else east_rst_n = 1'b1;
    if (west_side) west_hold = 1'b0; else east_hold = 1'b0;
    $display("INFO %s neighbor reset at cycle %0d", west_side ? "west" : "east", cycle);
  endtask

  task automatic run_stalls();
    logic [31:0] value;
    logic [15:0] last_count;
    source_gap = 30;
    sink_stall = 40;
    west_drain_pause = 8;
    east_drain_pause = 3;
    west_send_gap = 30;
    east_send_gap = 10;
    west_start_delay = 3;
    east_start_delay = 40;
    west_reserved = 2;
    east_reserved = 4;
    configure();
    last_count = 0;
    fork
      await_done();
      begin
        while (!(source_index >= in_count && sink_index >= out_count)) begin
          read_register(BLOCK_COUNT, value);
          if (value[15:0] < last_count || value[15:0] > 16'(block_count)) begin
            complain($sformatf("BLOCK_COUNT reads %0d after %0d", value[15:0], last_count));
          end
          last_count = value[15:0];
          poll_random = next_random(poll_random);
          fabric_clocks(1 + int'(poll_random % 20));
        end
      end
      begin
        while (trailers < block_count / 4) begin
          @(posedge clk);
        end
        reset_neighbor(1'b1);
        while (trailers < block_count / 2) begin
          @(posedge clk);
        end
        reset_neighbor(1'b0);
      end
    join
    expect_block_count(block_count);
    expect_irq_status();
    expect_reserved_sent();
  endtask

  // A neighbor's acknowledge of the block's link init names the last face start that it sent. The block closes
  // the faces of the resent blocks up to that number as lost, and the blocks after them take their faces as before.
  task automatic expect_lost_faces(input logic [16:0] acknowledged, input logic [3:0] flag, input string side);
    int first;
    int last;
    first = int'(resend_index);
    last = first - 1;
    if (acknowledged[16]) begin
      while (last + 1 < block_count && last + 1 < BLOCKS &&
             $signed(16'(block_number[last + 1] - acknowledged[15:0])) <= 0) begin
        last++;
        added_flags[last] = added_flags[last] | flag;
        if (last == block_count - 1) begin
          expected_last_trailer[19:16] = expected_last_trailer[19:16] | flag;
        end
      end
    end
    $display("INFO %s acknowledge names face start %b %04h, blocks %0d to %0d lose that face", side,
             acknowledged[16], acknowledged[15:0], first, last);
  endtask

  // Flags that the case's trailers already carry are left out, so those blocks are still compared word for word.
  task automatic drop_case_flags();
    for (int b = 0; b < block_count && b < BLOCKS; b++) begin
      int last_word;
      last_word = b + 1 < block_count ? block_output[b + 1] - 1 : out_count - 1;
      added_flags[b] = added_flags[b] & ~out_words[last_word][35:32];
    end
  endtask

  task automatic run_reset_clk();
    int cut;
    int best;
    int west_before;
    int east_before;
    configure();

    // Cut the longest block packet of the middle blocks, at a point that follows the seed.
    cut = block_count / 2;
    best = 0;
    for (int k = 1; k + 1 < block_count; k++) begin
      int length;
      length = 1;
      while (block_start[k] + length < in_count && !in_words[block_start[k] + length - 1][256] &&
             !in_words[block_start[k] + length][255]) begin
        length++;
      end
      if (length > best) begin
        best = length;
        cut = k;
      end
    end
    if (best < 12) begin
      complain("case has no block packet long enough to cut");
      return;
    end
    while (source_index < block_start[cut] + best * int'(1 + seed % 5) / 6) begin
      @(posedge clk);
    end
    west_before = west_acks;
    east_before = east_acks;
    reset_clk_reads(6);

    // Every block without a trailer is sent again, together with any weight packet between it and the last
    // completed block, since the reset may have cut that packet's writes.
    resend_index = trailers;
    resends++;
    resend_from = 0;
    if (trailers > 0) begin
      resend_from = block_start[trailers - 1] + 1;
      while (!in_words[resend_from][255]) begin
        resend_from++;
      end
    end
    sink_index = block_output[trailers];
    trailers_since_reset = 0;
    source_cut = 1'b1;
    epoch = epoch + 1;
    $display("INFO compute reset while offering word %0d of block %0d, resending from word %0d, block %0d",
             source_index, cut, resend_from, resend_index);

    // LOST FACES
    for (int i = 0; i < 40 && (config_value[0] && west_acks == west_before || config_value[1] && east_acks == east_before); i++) begin
      @(posedge clk);
    end
    if (config_value[0] && west_acks == west_before || config_value[1] && east_acks == east_before) begin
      complain("a present neighbor sent no link acknowledge within 40 cycles after the compute reset");
    end
    if (config_value[0]) begin
      expect_lost_faces(west_acknowledged, 4'b0100, "west");
    end
    if (config_value[1]) begin
      expect_lost_faces(east_acknowledged, 4'b1000, "east");
    end
    drop_case_flags();
    reset_clk_reads_finish();
    await_done();
    expect_block_count(trailers_since_reset);
  endtask

  task automatic run_reset_fclk();
    int unsigned ids [$];
    logic [31:0] data;
    logic error;
    int failures;
    int error_index;
    logic [31:0] enable_expected;
    configure();
    while (trailers < 2 && sink_index < out_count) begin
      @(posedge clk);
    end
    pause_judge();

    // Back-to-back transfers across the reset, so an address phase waits in the first cycle after it.
    for (int i = 0; i < 64; i++) begin
      if (i % 2 == 0) begin
        ids.push_back(ahb.queue_transfer(1'b0, ID, 32'h0));
      end else begin
        ids.push_back(ahb.queue_transfer(1'b1, IRQ_ENABLE, 32'(1 + i % 15)));
      end
    end
    fabric_clocks(12);
    pulse_frst_n(6);

    failures = 0;
    error_index = -1;
    enable_expected = 0;
    for (int i = 0; i < 64; i++) begin
      ahb.wait_transfer(ids[i], data, error);
      if (error) begin
        failures++;
        if (error_index < 0) begin
          error_index = i;
        end
      end else if (i % 2 == 0 && data !== expected_id) begin
        complain($sformatf("ID read %0d gave %h around the fabric reset", i, data));
      end else if (i % 2 == 1 && error_index >= 0) begin
        enable_expected = 32'(1 + i % 15);
      end
    end
    if (failures != 1) begin
      complain($sformatf("%0d transfers got the ERROR response around the fabric reset, expected 1", failures));
    end
    if (error_index < 0 || error_index > 60) begin
      complain("no transfer served after the ERROR response");
    end
    $display("INFO transfer %0d of 64 got the ERROR response", error_index);
    expect_register(IRQ_ENABLE, enable_expected, 32'hF, "IRQ_ENABLE after the fabric reset");
    write_register(IRQ_ENABLE, 32'h0);
    expect_register(CONFIG, 32'h0, 32'h3, "CONFIG after the fabric reset");
    expect_register(CTRL, 32'h0, 32'h1, "CTRL after the fabric reset");
    configure();
    expect_register(CONFIG, {30'b0, config_value}, 32'h3, "CONFIG written again");
    resume_judge();

    // A second fabric reset, with LAST_CYCLES read in the first cycle served after it.
    while (trailers < block_count / 2 && sink_index < out_count) begin
      @(posedge clk);
    end
    if (sink_index >= out_count) begin
      complain("no block left for the second fabric reset");
    end else begin
      reset_fclk_reads();
    end
    await_done();
    expect_block_count(block_count);
    expect_register(STATUS, 32'h1, 32'h1, "STATUS configured after the fabric reset");
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    logic [31:0] count;

    // RESET VALUES
    expect_register(ID, expected_id, 32'hFFFF_FFFF, "ID");
    expect_register(CONFIG, 32'h0, 32'hFFFF_FFFF, "CONFIG reset");
    expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset");
    expect_register(STATUS, 32'h0, 32'hFFFF_00FF, "STATUS reset");
    expect_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset");
    expect_register(IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset");
    expect_register(BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT reset");
    expect_register(LAST_TRAILER, 32'h0, 32'hFFFF_FFFF, "LAST_TRAILER reset");
    expect_register(LAST_CYCLES, 32'h0, 32'hFFFF_FFFF, "LAST_CYCLES reset");
    if (ahb_irq !== 1'b0) begin
      complain("ahb_irq is not 0 after reset");
    end
    if (in_ready !== 1'b0) begin
      complain("in_ready is high before a configuration was taken");
    end

    // READ AND WRITE
    write_register(CONFIG, 32'h3);
    expect_register(CONFIG, 32'h3, 32'h3, "CONFIG written");
    write_register(CONFIG, 32'h1, 3'b000);
    expect_register(CONFIG, 32'h1, 32'h3, "CONFIG written with a byte hsize");
    write_register(CONFIG, 32'h0);
    expect_register(CONFIG, 32'h0, 32'h3, "CONFIG cleared");
    write_register(IRQ_ENABLE, 32'hF);
    expect_register(IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE written");
    write_register(IRQ_ENABLE, 32'h0);
    expect_register(IRQ_ENABLE, 32'h0, 32'hF, "IRQ_ENABLE cleared");
    write_register(ID, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    write_register(BLOCK_COUNT, 32'hFFFF_FFFF);
    write_register(LAST_TRAILER, 32'hFFFF_FFFF);
    write_register(IRQ_STATUS, 32'hF);
    expect_register(ID, expected_id, 32'hFFFF_FFFF, "ID after a write");
    expect_register(STATUS, 32'h0, 32'hFFFF_00FF, "STATUS after a write");
    expect_register(BLOCK_COUNT, 32'h0, 32'hFFFF_FFFF, "BLOCK_COUNT after a write");
    expect_register(LAST_TRAILER, 32'h0, 32'hFFFF_FFFF, "LAST_TRAILER after a write");
    expect_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write of ones");

    // UNMAPPED ADDRESSES
    write_register(12'h020, 32'hFFFF_FFFF);
    write_register(12'h7FC, 32'hFFFF_FFFF);
    write_register(12'hFFC, 32'hFFFF_FFFF);
    expect_register(LAST_CYCLES, 32'h0, 32'hFFFF_FFFF, "LAST_CYCLES after a write of ones before any block");
    expect_register(12'h100, 32'h0, 32'hFFFF_FFFF, "unmapped 100");
    expect_register(12'h7FC, 32'h0, 32'hFFFF_FFFF, "unmapped 7FC");
    expect_register(12'hFFC, 32'h0, 32'hFFFF_FFFF, "unmapped FFC");
    expect_register(CONFIG, 32'h0, 32'h3, "CONFIG after unmapped writes");
    expect_register(CTRL, 32'h0, 32'h1, "CTRL after unmapped writes");

    // CONFIGURATION AND HANDSHAKE
    configure();
    expect_register(CTRL, 32'h1, 32'h1, "CTRL written");
    value = 0;
    for (int i = 0; i < 200 && !value[0]; i++) begin
      read_register(STATUS, value);
    end
    if (!value[0]) begin
      complain("STATUS never shows the configuration taken");
    end
    fabric_clocks(40);
    read_register(STATUS, count);
    if (count[15:8] == value[15:8]) begin
      complain($sformatf("STATUS handshake count stays at %0d", count[15:8]));
    end

    // TRAFFIC, INTERRUPT MASKED
    await_done();
    fabric_clocks(40);
    expect_irq_status();
    if (ahb_irq !== 1'b0) begin
      complain("ahb_irq is high with every enable clear");
    end
    expect_block_count(block_count);

    // INTERRUPT AND W1C
    write_register(IRQ_ENABLE, 32'h1);
    fabric_clocks(3);
    if (ahb_irq !== 1'b1) begin
      complain("ahb_irq is not high with block done set and enabled");
    end
    write_register(IRQ_STATUS, 32'h0);
    expect_register(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after a write of 0");
    write_register(IRQ_STATUS, 32'h1);
    expect_register(IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS after a write of 1");
    fabric_clocks(3);
    if (ahb_irq !== 1'b0) begin
      complain("ahb_irq stays high after block done was cleared");
    end
    write_register(IRQ_ENABLE, 32'hF);
    fabric_clocks(3);
    read_register(IRQ_STATUS, value);
    if (ahb_irq !== (value[3:0] != 0)) begin
      complain($sformatf("ahb_irq is %b with IRQ_STATUS %h and every enable set", ahb_irq, value));
    end
    write_register(IRQ_STATUS, 32'hF);
    expect_register(IRQ_STATUS, 32'h0, 32'hF, "IRQ_STATUS after clearing every bit");
    fabric_clocks(3);
    if (ahb_irq !== 1'b0) begin
      complain("ahb_irq stays high after every bit was cleared");
    end
    expect_register(BLOCK_COUNT, block_count, 32'hFFFF, "BLOCK_COUNT after the clears");

    // LAST_CYCLES IS READ ONLY
    if (compute_cycles == 0) begin
      complain("bench: the last block's LAST_CYCLES is 0, so a write of ones to it would go unseen in its low bits");
    end
    write_register(LAST_CYCLES, 32'hFFFF_FFFF);
    expect_last_cycles("LAST_CYCLES after a write of ones");
    write_register(LAST_CYCLES, 32'h0);
    expect_last_cycles("LAST_CYCLES after a write of 0");
  endtask

  task automatic run_config();
    int hold_edges;
    int first_block;

    // Weights first, then hold the first block header back.
    first_block = block_start[0];
    source_stop = first_block;
    configure();
    while (source_index < first_block) begin
      @(posedge clk);
    end
    clocks(200);

    // Fabric reset clears CTRL.configured, then the compute reset drops the compute side's copy.
    pulse_frst_n(6);
    await_fabric_ready();
    expect_register(CTRL, 32'h0, 32'h1, "CTRL after the fabric reset");
    assert_rst_n();
    clocks(3);
    #(period_ns * 0.2);
    source_stop = IN_WORDS;
    clocks(3);
    release_rst_n();
    hold_edges = 0;
    while (hold_edges < 600) begin
      @(posedge clk);
      hold_edges++;
      if (in_ready !== 1'b0) begin
        complain("in_ready rose after both resets before CTRL.configured was set again");
        break;
      end
    end
    expect_register(STATUS, 32'h0, 32'h1, "STATUS without a configuration");

    // The header has been offered all along, so it moves in the first cycle in_ready is high.
    configure();
    do begin
      @(posedge clk);
    end while (in_ready !== 1'b1);
    if (!(in_valid && is_block_header({4'b0, in_data}))) begin
      complain("block header not offered when in_ready rose");
    end
    await_done();
    expect_block_count(block_count);
    test_mode_resets();
  endtask

  // IRQ_STATUS ACROSS A COMPUTE RESET
  // A block with the format flag completes, and rst_n falls k cycles after its trailer has moved. The reset sets
  // nothing, but the completion and its flag must still reach IRQ_STATUS. The block holds one voxel out of raster
  // order and no edge voxel, so it sends and receives empty faces.
  logic irq_seen = 1'b0;

  always @(posedge fclk) begin
    if (ahb_irq === 1'b1) begin
      irq_seen = 1'b1;
    end
  end

  task automatic add_flagged_block(input logic [15:0] number);
    logic [259:0] word;
    logic [131:0] trailer;
    if (block_count < BLOCKS) begin
      block_start[block_count] = in_count;
      block_number[block_count] = number;
      block_output[block_count] = out_count;
    end
    word = '0;
    word[255] = 1'b1;
    word[254:252] = 3'd1;
    word[15:0] = number;
    in_words[in_count] = word;
    word = '0;
    word[127:0] = {16{8'h11}};
    word[132:128] = 5'd9;
    word[137:133] = 5'd4;
    word[141:138] = 4'd3;
    in_words[in_count + 1] = word;
    word[132:128] = 5'd8;
    word[256] = 1'b1;
    in_words[in_count + 2] = word;
    trailer = '0;
    trailer[128] = 1'b1;
    trailer[33] = 1'b1;
    trailer[15:0] = number;
    out_words[out_count] = trailer;
    if (config_value[0]) begin
      west.add_empty_face(number);
    end
    if (config_value[1]) begin
      east.add_empty_face(number);
    end
    in_count += 3;
    out_count++;
    block_count++;
  endtask

  task automatic run_irq_reset();
    logic [31:0] value;
    string failed;
    cycles_check = 1'b0;
    configure();
    await_done();
    write_register(IRQ_ENABLE, 32'hF);
    fabric_clocks(40);
    write_register(IRQ_STATUS, 32'hF);
    expect_register(IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS cleared before the compute resets");
    fabric_clocks(3);
    if (ahb_irq !== 1'b0) begin
      complain("ahb_irq is high with IRQ_STATUS cleared before the compute resets");
    end

    // Every k is tried before the verdict, so the report lists each one that fails. Each round offers the blocks
    // a few cycles later, so the trailers meet the free-running status handshake at other phases.
    failed = "";
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k <= 38; k += 2) begin
        int length;
        int moved;
        longint trailer_edge;
        logic [15:0] number;
        length = 4 + (k / 2 + round) % 2;
        number = 16'hC000 + 16'(round * 64 + k);
        moved = trailer_edges.size();
        irq_seen = 1'b0;
        clocks(4 * round);
        add_flagged_block(number);
        for (int i = 0; i < 20000 && trailer_edges.size() == moved; i++) begin
          @(posedge clk);
        end
        if (trailer_edges.size() == moved) begin
          complain($sformatf("trailer of block %04h did not move within 20000 cycles", number));
          return;
        end
        trailer_edge = trailer_edges[moved];
        wait_edge(trailer_edge + k);
        #(period_ns * 0.4);
        rst_n = 1'b0;
        clocks(length);
        release_rst_n();
        clocks(2);
        fabric_clocks(17);
        read_register(IRQ_STATUS, value);
        $display("INFO round %0d, rst_n low %0d cycles from %0d cycles after the trailer: IRQ_STATUS reads %h, ahb_irq rise %b",
                 round, length, k, value, irq_seen);
        if (value !== 32'h5 || !irq_seen) begin
          failed = {failed, $sformatf(" %0d in round %0d (%h, ahb_irq rise %b)", k, round, value, irq_seen)};
        end
        write_register(IRQ_STATUS, 32'hF);
        fabric_clocks(3);
        read_register(IRQ_STATUS, value);
        if (value !== 32'h0 || ahb_irq !== 1'b0) begin
          complain($sformatf("IRQ_STATUS reads %h and ahb_irq is %b after the clear", value, ahb_irq));
        end
      end
    end
    if (failed != "") begin
      complain($sformatf("IRQ_STATUS is not 5 or ahb_irq did not rise after the trailer of a block with the format flag and a compute reset k cycles later, at k =%s",
                         failed));
    end
    await_done();
  endtask

  // IN-FLIGHT LIMIT
  // Empty blocks back to back with the output held, until the input stops taking them. Then the trailers leave
  // one at a time with a read after each, except for one burst of 8 back to back.
  task automatic run_in_flight();
    int stalled;
    int unsigned ends_before;
    cycles_log = 1'b1;
    sink_hold = 1'b1;
    release_edges.delete();
    ends_before = ends;
    for (int i = 0; i < 40; i++) begin
      add_empty_block(16'hA000 + 16'(i));
    end
    stalled = 0;
    while (stalled < 300 && source_index < in_count) begin
      @(posedge clk);
      stalled = in_valid === 1'b1 && in_ready !== 1'b1 ? stalled + 1 : 0;
    end
    if (stalled < 300) begin
      complain("the input took all 40 empty blocks with the output held");
    end
    progress = cycle;
    $display("INFO input stopped with %0d blocks in flight and the output held", start_edges.size());
    sink_hold = 1'b0;
    while (ends < ends_before + 6) begin
      @(posedge clk);
    end
    while (ends != judged || judge_busy) begin
      @(posedge fclk);
    end
    @(negedge clk);
    burst_left = 8;
    while (burst_left != 0) begin
      @(posedge clk);
    end
    $display("INFO burst of 8 trailers ended at edge %0d", trailer_edges[trailer_edges.size() - 1]);
    await_done();
    expect_block_count(block_count);
    cycles_log = 1'b0;
  endtask

  // SATURATION
  // Block 0 is held past 2^20 cycles. Blocks 1 to 3 start behind it and leave at counts of 0xFFFFE, 0xFFFFF and
  // 0x100000. Blocks 4 to 6 start while block 0 waits, the last after block 0's count has passed 0xFFFFF.
  task automatic run_saturation();
    longint starts [7];
    longint plan [4];
    logic [31:0] targets [4];
    int unsigned ends_before;
    cycles_log = 1'b1;
    sink_hold = 1'b1;
    release_edges.delete();
    ends_before = ends;
    send_empty_block(16'hB000, starts[0]);
    wait_edge(starts[0] + 150);
    send_empty_block(16'hB001, starts[1]);
    wait_edge(starts[0] + 300);
    send_empty_block(16'hB002, starts[2]);
    wait_edge(starts[0] + 450);
    send_empty_block(16'hB003, starts[3]);
    plan[0] = starts[0] + 64'h10_0010;
    plan[1] = starts[1] + 64'hF_FFFD;
    plan[2] = starts[2] + 64'hF_FFFE;
    plan[3] = starts[3] + 64'hF_FFFF;
    for (int i = 0; i < 4; i++) begin
      release_edges.push_back(plan[i]);
      targets[i] = block_cycles(starts[i], plan[i]);
      if (i > 0 && plan[i] < plan[i - 1] + 100) begin
        complain("bench: saturation trailers planned less than 100 cycles apart");
      end
    end
    $display("INFO saturation: headers at edges %0d %0d %0d %0d, trailers planned at %0d %0d %0d %0d", starts[0],
             starts[1], starts[2], starts[3], plan[0], plan[1], plan[2], plan[3]);
    wait_edge(starts[0] + 64'h8_0000);
    send_empty_block(16'hB004, starts[4]);
    wait_edge(starts[0] + 64'hF_FF00);
    send_empty_block(16'hB005, starts[5]);
    wait_edge(starts[0] + 64'h10_0002);
    send_empty_block(16'hB006, starts[6]);
    if (starts[6] >= plan[0]) begin
      complain("bench: block 6 started after block 0 left");
    end
    wait_edge(plan[3] + 2);
    progress = cycle;
    for (int i = 0; i < 4; i++) begin
      if (trailer_edges.size() < ends_before + i + 1 || trailer_edges[ends_before + i] != plan[i]) begin
        complain($sformatf("bench: trailer %0d of the saturation run did not move at its planned edge %0d", i, plan[i]));
      end
    end
    $display("INFO saturation: counts %h %h %h %h expected as %h %h %h %h", plan[0] - starts[0] + 1,
             plan[1] - starts[1] + 1, plan[2] - starts[2] + 1, plan[3] - starts[3] + 1, targets[0], targets[1],
             targets[2], targets[3]);
    if (targets[0] != 32'hF_FFFF || targets[1] != 32'hF_FFFE || targets[2] != 32'hF_FFFF || targets[3] != 32'hF_FFFF) begin
      complain("bench: saturation targets are not 0xFFFFF, 0xFFFFE, 0xFFFFF, 0xFFFFF");
    end
    sink_hold = 1'b0;
    await_done();
    expect_block_count(block_count);
    cycles_log = 1'b0;
  endtask

  // MAIN
  initial begin
    int high_ps;
    int low_ps;

    void'($value$plusargs("test=%s", test));
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = default_case(test);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    in_flight_run = $test$plusargs("in_flight");
    saturation_run = $test$plusargs("saturation");
    irq_reset_run = $test$plusargs("irq_reset");
    case_folder = {"tests/cases/", case_name};
    for (int i = 0; i < case_name.len(); i++) begin
      if (case_name[i] == "/") begin
        case_folder = case_name;
      end
    end
    $display("INFO test=%s case=%s seed=%0d period %.3f ns", test, case_folder, seed, period_ns);
    load_case();
    source_random = 32'h1234_5678 ^ (seed * 32'h0101_0101);
    sink_random = 32'h8765_4321 ^ (seed * 32'h1010_1010);
    // A pair takes two cycles in each of 16 / COLUMNS passes; the limits allow for several times that.
    cycle_limit = 200000 + 4 * longint'(meta[0]) + 8 * longint'(meta[9]) * 16 / longint'(meta[7] == 2 ? 2 : 4);
    if (in_flight_run) begin
      cycle_limit += 100000;
    end
    if (saturation_run) begin
      cycle_limit += 1200000;
    end
    quiet_limit = 30000 + 4 * longint'(meta[9]) * 16 / longint'(meta[7] == 2 ? 2 : 4) / longint'(meta[8] == 0 ? 1 : meta[8]);

    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk_period_ps = high_ps + low_ps;
    clk_first_ps = low_ps;
    status_lag_ns = 16 * 2.5 + 4 * period_ns;
    fork
      forever begin
        #(real'(low_ps) / 1000.0);
        clk = 1'b1;
        #(real'(high_ps) / 1000.0);
        clk = 1'b0;
      end
      begin
        #0.37;
        forever begin
          #1.25;
          fclk = 1'b1;
          #1.25;
          fclk = 1'b0;
        end
      end
      judge_cycles();
    join_none

    // Neighbors come up on either side of the block's own release.
    fabric_clocks(6);
    #0.4;
    frst_n = 1'b1;
    clocks(4);
    #(period_ns * 0.5);
    west_rst_n = 1'b1;
    clocks(6);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    clocks(7);
    #(period_ns * 0.35);
    east_rst_n = 1'b1;
    await_fabric_ready();
    expect_register(ID, expected_id, 32'hFFFF_FFFF, "ID against the case's COLUMNS");

    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "reset_clk": run_reset_clk();
      "reset_fclk": run_reset_fclk();
      "ahb": run_ahb();
      "config": run_config();
      "irq_reset": run_irq_reset();
      "edges", "layers", "budget", "faces": begin
        // The east face runs ahead of the west face and the two interleave, and both receive sides pause.
        if (test == "faces") begin
          west_start_delay = 40;
          west_send_gap = 20;
          east_send_gap = 20;
          west_drain_pause = 4;
          east_drain_pause = 2;
          sink_stall = 20;
          west_reserved = 3;
          east_reserved = 3;
        end
        run_plain();
        expect_reserved_sent();
      end
      default: complain($sformatf("unknown test %s", test));
    endcase
    if (in_flight_run) begin
      run_in_flight();
    end
    if (saturation_run) begin
      run_saturation();
    end

    clocks(20);
    expect_cycles_judged();
    if (irq_reset_run) begin
      run_irq_reset();
    end
    total_errors = errors + ahb_errors + west_errors + east_errors;
    if (total_errors != 0) begin
      finish_failed();
    end
    $display("INFO %0d cycles, %0d blocks, %0d output words", cycle, trailers, sink_index);
    $display("BENCH PASS");
    $finish;
  end

endmodule
