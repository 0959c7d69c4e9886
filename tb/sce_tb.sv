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

  // RUN SETTINGS
  string test = "workload";
  string case_name = "";
  string case_folder = "";
  int unsigned seed = 1;
  real period_ns = 0.941;
  logic case_loaded = 1'b0;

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
  logic reset_seen = 1'b0;           // the compute reset has acted once

  // PORTS
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready = 1'b0;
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
  logic [15:0] resend_number = '0;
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
    .resend_number   (resend_number),
    .drain_pause_pct (west_drain_pause),
    .send_gap_pct    (west_send_gap),
    .start_delay     (west_start_delay),
    .reserved_pct    (west_reserved),
    .seed            (seed),
    .all_sent        (west_all_sent),
    .all_received    (west_all_received),
    .credits_held    (west_credits),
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
    .resend_number   (resend_number),
    .drain_pause_pct (east_drain_pause),
    .send_gap_pct    (east_send_gap),
    .start_delay     (east_start_delay),
    .reserved_pct    (east_reserved),
    .seed            (seed),
    .all_sent        (east_all_sent),
    .all_received    (east_all_received),
    .credits_held    (east_credits),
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
    end else if (source_index < in_count && source_index < source_stop &&
                 (source_gap == 0 || draw(source_random) % 100 >= source_gap)) begin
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

  always @(posedge clk) begin
    if (reset_seen) begin
      sink_step();
    end
  end

  task automatic sink_step();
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
        if ({out_last, out_data} !== out_words[sink_index][128:0]) begin
          complain($sformatf("output word %0d is last %b data %032h, expected last %b data %032h", sink_index,
                             out_last, out_data, out_words[sink_index][128], out_words[sink_index][127:0]));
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
    out_ready <= sink_stall == 0 || draw(sink_random) % 100 >= sink_stall;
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

  int fabric_resets = 1;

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
    @(posedge fclk);
    #(2.5 * (0.1 + 0.8 * real'(draw(state) % 1000) / 1000.0));
    frst_n = 1'b0;
    fabric_resets++;
    fabric_clocks(length);
    #0.6;
    frst_n = 1'b1;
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
    $display("INFO test mode resets checked at cycle %0d", cycle);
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
          fabric_clocks(1 + int'(draw(poll_random) % 20));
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

  task automatic run_reset_clk();
    int cut;
    int best;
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
    pulse_rst_n(6);

    // Every block without a trailer is sent again, together with any weight packet between it and the last
    // completed block, since the reset may have cut that packet's writes.
    resend_index = trailers;
    resend_number = block_number[trailers];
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
    expect_register(12'h020, 32'h0, 32'hFFFF_FFFF, "unmapped 020");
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
    quiet_limit = 30000 + 4 * longint'(meta[9]) * 16 / longint'(meta[7] == 2 ? 2 : 4) / longint'(meta[8] == 0 ? 1 : meta[8]);

    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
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

    clocks(20);
    total_errors = errors + ahb_errors + west_errors + east_errors;
    if (total_errors != 0) begin
      finish_failed();
    end
    $display("INFO %0d cycles, %0d blocks, %0d output words", cycle, trailers, sink_index);
    $display("BENCH PASS");
    $finish;
  end

endmodule
