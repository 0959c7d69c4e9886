// Unit testbench of the front: stream, faces, buffer contents and hand-over.
`timescale 1ns/1ps

module sce_front_tb;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  // DUT PORTS
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_last;
  logic         in_ready;
  logic         cfg_valid;
  logic         cfg_west_present;
  logic         cfg_east_present;
  logic         w_tx_push;
  logic [143:0] w_tx_word;
  logic         w_tx_ready;
  logic         w_rx_valid;
  logic [143:0] w_rx_word;
  logic         w_rx_pop;
  logic         w_link_init;
  logic         e_tx_push;
  logic [143:0] e_tx_word;
  logic         e_tx_ready;
  logic         e_rx_valid;
  logic [143:0] e_rx_word;
  logic         e_rx_pop;
  logic         e_link_init;
  logic         wt_we;
  logic [7:0]   wt_addr;
  logic [255:0] wt_wdata;
  logic         ft0_ce;
  logic         ft0_we;
  logic [7:0]   ft0_addr;
  logic [127:0] ft0_wdata;
  logic [127:0] ft0_rdata;
  logic         ft1_ce;
  logic         ft1_we;
  logic [7:0]   ft1_addr;
  logic [127:0] ft1_wdata;
  logic [127:0] ft1_rdata;
  logic         bm0_ce;
  logic         bm0_we;
  logic [7:0]   bm0_addr;
  logic [63:0]  bm0_wdata;
  logic [63:0]  bm0_rdata;
  logic         bm1_ce;
  logic         bm1_we;
  logic [7:0]   bm1_addr;
  logic [63:0]  bm1_wdata;
  logic [63:0]  bm1_rdata;
  logic         km_bm_re;
  logic [7:0]   km_bm_addr;
  logic [63:0]  km_bm_rdata;
  logic         ar_ft_re;
  logic [7:0]   ar_ft_addr;
  logic [127:0] ar_ft_rdata;
  logic         blk_valid;
  logic [15:0]  blk_number;
  logic [3:0]   blk_flags;
  logic [8:0]   blk_out_count;
  logic [127:0] blk_rows;
  logic         blk_take;
  logic         blk_release;
  logic         scan_en = 1'b0;

  sce_front dut (.*);

  sce_sram_256x128 u_feature0 (.clk(clk), .ce(ft0_ce), .we(ft0_we), .addr(ft0_addr), .wdata(ft0_wdata), .rdata(ft0_rdata));
  sce_sram_256x128 u_feature1 (.clk(clk), .ce(ft1_ce), .we(ft1_we), .addr(ft1_addr), .wdata(ft1_wdata), .rdata(ft1_rdata));
  sce_sram_256x64  u_bitmap0  (.clk(clk), .ce(bm0_ce), .we(bm0_we), .addr(bm0_addr), .wdata(bm0_wdata), .rdata(bm0_rdata));
  sce_sram_256x64  u_bitmap1  (.clk(clk), .ce(bm1_ce), .we(bm1_we), .addr(bm1_addr), .wdata(bm1_wdata), .rdata(bm1_rdata));

  // SCENARIO TYPES
  typedef struct packed {
    logic [4:0]   x;
    logic [4:0]   y;
    logic [3:0]   z;
    logic [127:0] feature;
  } voxel_t;

  typedef struct packed {
    logic   side;
    voxel_t voxel;
  } halo_t;

  function automatic int row_of(voxel_t v);
    return int'(v.z) * 18 + int'(v.y);
  endfunction

  function automatic bit is_own(voxel_t v);
    return v.y >= 1 && v.y <= 16 && v.z >= 1 && v.z <= 8;
  endfunction

  class BlockExp;
    int     number;
    bit     west;
    bit     east;
    voxel_t words[$];          // voxel words as sent
    voxel_t stored[$];         // words that pass the format rules
    bit     format;
    bit     lost_west;
    bit     lost_east;
    halo_t  halo[$];           // halo voxels in the order the store takes them
    bit     overflow_expected;

    function void analyze();
      int prev;
      prev   = -1;
      format = 0;
      stored.delete();
      foreach (words[i]) begin
        int position;
        position = row_of(words[i]) * 32 + int'(words[i].x);
        if (words[i].y > 17 || words[i].z > 9 || position <= prev) begin
          format = 1;
        end else begin
          stored.push_back(words[i]);
          prev = position;
        end
      end
    endfunction

    function bit overflow();
      return overflow_expected || (stored.size() + halo.size() > 256);
    endfunction
  endclass

  // BENCH STATE
  int errors = 0;
  int cycle = 0;
  int gap_pct = 0;
  int tx_stall_pct = 0;
  int rx_gap_pct = 0;
  int release_hold = 0;
  int blocks_enqueued = 0;
  int releases = 0;
  int takes = 0;
  int weight_guard = 0;
  int blocks_checked = 0;
  int seed = 1;
  bit kernel_map_busy = 0;
  int take_delay = 3;
  bit awaiting_header = 1;

  logic [256:0] stream_q[$];
  logic [143:0] rx_q[2][$];
  BlockExp      rx_tag[2][$];
  logic [143:0] tx_expect[2][$];
  BlockExp      expect_q[$];
  BlockExp      array_q[$];
  logic [255:0] weight_mem [256];
  logic [255:0] weight_expect [256];
  logic [1:0]   owned;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    if (errors > 20) begin
      return;
    end
    errors++;
    $display("ERROR %0d at cycle %0d: %s", errors, cycle, message);
    if (errors > 20) begin
      $display("FRONT TB FAIL: too many errors");
      $finish;
    end
  endtask

  // STREAM SOURCE
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(stream_q.pop_front());
    end
    if (stream_q.size() > 0 && (in_valid && !in_ready || $urandom_range(99) >= gap_pct)) begin
      in_valid <= 1'b1;
      {in_last, in_data} <= stream_q[0];
    end else begin
      in_valid <= 1'b0;
      {in_last, in_data} <= '0;
    end
  end

  // NEIGHBOR RECEIVE FIFOS
  // A data word popped from a face that a block should store becomes that
  // block's next halo voxel, so the bench knows the address order.
  always @(posedge clk) begin
    logic popped [2];
    popped[0] = w_rx_valid && w_rx_pop;
    popped[1] = e_rx_valid && e_rx_pop;
    for (int s = 0; s < 2; s++) begin
      if (popped[s]) begin
        logic [143:0] word;
        BlockExp      tag;
        word = rx_q[s].pop_front();
        tag  = rx_tag[s].pop_front();
        if (word[139:137] == 3'd0 && tag != null) begin
          halo_t h;
          h.side          = s[0];
          h.voxel.x       = (s == 0) ? 5'd0 : 5'd31;
          h.voxel.y       = word[132:128];
          h.voxel.z       = word[136:133];
          h.voxel.feature = word[127:0];
          tag.halo.push_back(h);
        end
      end
    end
    w_rx_valid <= rx_q[0].size() > 0 && (w_rx_valid && !popped[0] || $urandom_range(99) >= rx_gap_pct);
    e_rx_valid <= rx_q[1].size() > 0 && (e_rx_valid && !popped[1] || $urandom_range(99) >= rx_gap_pct);
    w_rx_word  <= rx_q[0].size() > 0 ? rx_q[0][0] : '0;
    e_rx_word  <= rx_q[1].size() > 0 ? rx_q[1][0] : '0;
  end

  // NEIGHBOR SEND QUEUES
  always @(posedge clk) begin
    if (w_tx_push && w_tx_ready) begin
      if (tx_expect[0].size() == 0) begin
        fail($sformatf("unexpected west face word %h", w_tx_word));
      end else begin
        logic [143:0] want;
        want = tx_expect[0].pop_front();
        if (w_tx_word !== want) begin
          fail($sformatf("west face word %h, expected %h", w_tx_word, want));
        end
      end
    end
    if (e_tx_push && e_tx_ready) begin
      if (tx_expect[1].size() == 0) begin
        fail($sformatf("unexpected east face word %h", e_tx_word));
      end else begin
        logic [143:0] want;
        want = tx_expect[1].pop_front();
        if (e_tx_word !== want) begin
          fail($sformatf("east face word %h, expected %h", e_tx_word, want));
        end
      end
    end
    w_tx_ready <= $urandom_range(99) >= tx_stall_pct;
    e_tx_ready <= $urandom_range(99) >= tx_stall_pct;
  end

  // WEIGHT STORE
  always @(posedge clk) begin
    if (wt_we) begin
      weight_mem[wt_addr] <= wt_wdata;
      if (releases < weight_guard) begin
        fail($sformatf("weight line %0d written with %0d of %0d earlier blocks released", wt_addr, releases, weight_guard));
      end
    end
  end

  // COVERAGE COUNTS
  int both_owned = 0;
  int both_requests = 0;
  int halo_starts [2] = '{0, 0};
  int loader_locked = 0;
  int weight_held = 0;
  int face_stalls = 0;
  int input_stalls = 0;

  always @(posedge clk) begin
    if (!rst) begin
      both_owned    <= both_owned + int'(owned == 2'b11);
      both_requests <= both_requests + int'(dut.u_halo_store.request == 2'b11);
      loader_locked <= loader_locked + int'(dut.u_loader.load_locked && dut.u_loader.line_active);
      weight_held   <= weight_held + int'(dut.u_loader.state == 0 && dut.head_valid && dut.head_header &&
                                          dut.head_kind == 3'd0 && dut.blocks_pending);
      face_stalls   <= face_stalls + int'(w_tx_push && !w_tx_ready || e_tx_push && !e_tx_ready);
      input_stalls  <= input_stalls + int'(in_valid && !in_ready);
      if (dut.u_halo_store.start) begin
        halo_starts[dut.u_halo_store.start_side] <= halo_starts[dut.u_halo_store.start_side] + 1;
      end
    end
  end

  // PORT CHECKS
  logic         last_valid;
  logic         last_take;
  logic [155:0] last_descriptor;

  always @(posedge clk) begin
    logic [155:0] descriptor;
    descriptor = {blk_number, blk_flags, blk_out_count, blk_rows, 3'b000};
    if (rst && in_ready) begin
      fail("in_ready high in reset");
    end

    // After a reset nothing is written or sent before a header is taken.
    if (rst) begin
      awaiting_header <= 1'b1;
    end else if (in_valid && in_ready && in_data[255]) begin
      awaiting_header <= 1'b0;
    end
    if (!rst && awaiting_header && (ft0_we || ft1_we || bm0_we || bm1_we || wt_we || w_tx_push || e_tx_push)) begin
      fail("write or face word before the first header after reset");
    end
    if (!rst && last_valid && !last_take) begin
      if (!blk_valid) begin
        fail("blk_valid fell without a take");
      end else if (descriptor !== last_descriptor) begin
        fail("descriptor changed while blk_valid");
      end
    end
    last_valid      <= blk_valid;
    last_take       <= blk_take;
    last_descriptor <= descriptor;

    if (!rst && dut.u_input.push && dut.u_input.count == 3'd4) begin
      fail("skid buffer pushed while full");
    end
    if (!rst && dut.u_buffers.load_store && dut.u_buffers.halo_store &&
        dut.u_buffers.load_buf == dut.u_buffers.halo_buf) begin
      fail("stream voxel and halo voxel counted in one cycle");
    end
    for (int b = 0; b < 2; b++) begin
      logic users;
      users = dut.u_buffers.halo_bm[b] + dut.u_buffers.load_bm[b] + dut.u_buffers.core_bm[b] > 1 ||
              dut.u_buffers.halo_ft[b] + dut.u_buffers.load_ft[b] + dut.u_buffers.core_ft[b] > 1;
      if (!rst && users) begin
        fail($sformatf("two users on the ports of buffer %0d", b));
      end
    end
    if (owned[0] && (ft0_ce && ft0_we || bm0_ce && bm0_we)) begin
      fail("write to buffer 0 while the core owns it");
    end
    if (owned[1] && (ft1_ce && ft1_we || bm1_ce && bm1_we)) begin
      fail("write to buffer 1 while the core owns it");
    end
    if (rst) begin
      owned <= '0;
    end else begin
      if (blk_take) begin
        owned[takes % 2] <= 1'b1;
        takes <= takes + 1;
      end
      if (blk_release) begin
        owned[releases % 2] <= 1'b0;
        releases <= releases + 1;
      end
    end
  end

  // CORE: KERNEL MAP SIDE
  // Takes a block, checks its descriptor and bitmap lines, and passes it on.
  // It may take the next block while the array side still reads features.
  // The core threads drive and sample on the falling edge, away from the
  // rising edge at which the front acts.
  // The first read goes out in the cycle of the take.
  task automatic check_block_lines(BlockExp e);
    int           count;
    logic [63:0]  line;
    logic [63:0]  want;
    count = 0;
    for (int row = 0; row < 180; row++) begin
      logic [31:0] occupancy;
      occupancy = '0;
      foreach (e.stored[i]) begin
        if (row_of(e.stored[i]) == row) begin
          occupancy[e.stored[i].x] = 1'b1;
        end
      end
      want = {23'd0, 9'(count), occupancy};
      foreach (e.halo[k]) begin
        if (row_of(e.halo[k].voxel) == row) begin
          if (e.halo[k].side == 1'b0) begin
            want[41]    = 1'b1;
            want[49:42] = 8'(255 - k);
          end else begin
            want[50]    = 1'b1;
            want[58:51] = 8'(255 - k);
          end
        end
      end
      km_bm_re   = 1'b1;
      km_bm_addr = 8'(row);
      blk_take   = (row == 0);
      @(negedge clk);
      km_bm_re = 1'b0;
      blk_take = 1'b0;
      line     = km_bm_rdata;
      if (line !== want) begin
        fail($sformatf("block %0d line %0d is %h, expected %h", e.number, row, line, want));
      end
      count = count + $countones(occupancy);
    end
  endtask

  initial begin : core_kernel_map
    BlockExp e;
    blk_take   = 1'b0;
    km_bm_re   = 1'b0;
    km_bm_addr = '0;
    forever begin
      @(negedge clk);
      if (!rst && blk_valid) begin
        kernel_map_busy = 1'b1;
        repeat ($urandom_range(take_delay)) @(negedge clk);
        if (expect_q.size() == 0) begin
          fail($sformatf("block %0d presented but none expected", blk_number));
          e = null;
        end else begin
          e = expect_q.pop_front();
          check_descriptor(e);
        end
        if (e != null && !e.overflow()) begin
          check_block_lines(e);
        end else begin
          blk_take = 1'b1;
          @(negedge clk);
          blk_take = 1'b0;
        end
        array_q.push_back(e);
        kernel_map_busy = 1'b0;
      end
    end
  end

  task automatic check_descriptor(BlockExp e);
    logic [3:0]   flags;
    logic [127:0] rows;
    int           out_count;
    flags     = {e.lost_east, e.lost_west, e.format, e.overflow()};
    rows      = '0;
    out_count = 0;
    foreach (e.stored[i]) begin
      if (is_own(e.stored[i])) begin
        rows[(int'(e.stored[i].z) - 1) * 16 + int'(e.stored[i].y) - 1] = 1'b1;
        out_count++;
      end
    end
    if (blk_number !== 16'(e.number)) begin
      fail($sformatf("block number %0d, expected %0d", blk_number, e.number));
    end
    if (blk_flags !== flags) begin
      fail($sformatf("block %0d flags %b, expected %b", e.number, blk_flags, flags));
    end
    if (!e.overflow() && blk_out_count !== 9'(out_count)) begin
      fail($sformatf("block %0d output count %0d, expected %0d", e.number, blk_out_count, out_count));
    end
    if (!e.overflow() && blk_rows !== rows) begin
      fail($sformatf("block %0d rows %h, expected %h", e.number, blk_rows, rows));
    end
    blocks_checked++;
  endtask

  // CORE: ARRAY SIDE
  task automatic read_feature(input int address, input logic [127:0] want, input int number);
    ar_ft_re   = 1'b1;
    ar_ft_addr = 8'(address);
    @(negedge clk);
    ar_ft_re = 1'b0;
    if (ar_ft_rdata !== want) begin
      fail($sformatf("block %0d feature %0d is %h, expected %h", number, address, ar_ft_rdata, want));
    end
  endtask

  initial begin : core_array
    BlockExp e;
    blk_release = 1'b0;
    ar_ft_re    = 1'b0;
    ar_ft_addr  = '0;
    forever begin
      @(negedge clk);
      if (array_q.size() > 0) begin
        e = array_q[0];
        if ($urandom_range(1) == 1) begin
          repeat ($urandom_range(400)) @(negedge clk);
        end
        if (e != null && !e.overflow()) begin
          foreach (e.stored[i]) begin
            read_feature(i, e.stored[i].feature, e.number);
          end
          foreach (e.halo[k]) begin
            read_feature(255 - k, e.halo[k].voxel.feature, e.number);
          end
        end
        repeat (release_hold) @(negedge clk);
        blk_release = 1'b1;
        @(negedge clk);
        blk_release = 1'b0;
        void'(array_q.pop_front());
      end
    end
  end

  // SCENARIO BUILDERS
  function automatic logic [255:0] block_header(int number);
    return {1'b1, 3'd1, 236'd0, 16'(number)};
  endfunction

  function automatic logic [255:0] voxel_word(voxel_t v);
    return {114'd0, v.z, v.y, v.x, v.feature};
  endfunction

  function automatic logic [127:0] random_feature();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [143:0] face_start(int number);
    return {4'd0, 3'd1, 121'd0, 16'(number)};
  endfunction

  function automatic logic [143:0] face_end(int number);
    return {4'd0, 3'd2, 121'd0, 16'(number)};
  endfunction

  function automatic logic [143:0] face_data(voxel_t v);
    return {4'd0, 3'd0, v.z, v.y, v.feature};
  endfunction

  // Random voxels in raster order; edge_count extra voxels at x = 0 and 31.
  function automatic BlockExp random_block(int number, int count, int edge_count);
    BlockExp e;
    bit      occupied [180][32];
    int      placed;
    e        = new();
    e.number = number;
    placed   = 0;
    for (int r = 0; r < 180; r++) begin
      for (int x = 0; x < 32; x++) begin
        occupied[r][x] = 1'b0;
      end
    end
    while (placed < count) begin
      int r;
      int x;
      r = $urandom_range(179);
      x = (placed < edge_count) ? ((placed % 2 == 0) ? 0 : 31) : $urandom_range(31);
      if (!occupied[r][x]) begin
        occupied[r][x] = 1'b1;
        placed++;
      end
    end
    for (int r = 0; r < 180; r++) begin
      for (int x = 0; x < 32; x++) begin
        if (occupied[r][x]) begin
          voxel_t v;
          v.x       = 5'(x);
          v.y       = 5'(r % 18);
          v.z       = 4'(r / 18);
          v.feature = random_feature();
          e.words.push_back(v);
        end
      end
    end
    return e;
  endfunction

  // Queues a block packet and everything the block should send and present.
  task automatic send_block(BlockExp e, bit end_by_header);
    e.west = cfg_west_present;
    e.east = cfg_east_present;
    e.analyze();
    if (end_by_header) begin
      e.format = 1'b1;
    end
    stream_q.push_back({(e.words.size() == 0 && !end_by_header), block_header(e.number)});
    foreach (e.words[i]) begin
      stream_q.push_back({(i == e.words.size() - 1 && !end_by_header), voxel_word(e.words[i])});
    end
    if (e.west) begin
      tx_expect[0].push_back(face_start(e.number));
    end
    if (e.east) begin
      tx_expect[1].push_back(face_start(e.number));
    end
    foreach (e.stored[i]) begin
      if (e.west && e.stored[i].x == 5'd0) begin
        tx_expect[0].push_back(face_data(e.stored[i]));
      end
      if (e.east && e.stored[i].x == 5'd31) begin
        tx_expect[1].push_back(face_data(e.stored[i]));
      end
    end
    if (e.west) begin
      tx_expect[0].push_back(face_end(e.number));
    end
    if (e.east) begin
      tx_expect[1].push_back(face_end(e.number));
    end
    expect_q.push_back(e);
    blocks_enqueued++;
  endtask

  // Queues a face from a neighbor; tag is the block that should store it.
  task automatic send_face(int side, int number, int rows[$], BlockExp tag, bit with_end);
    rx_q[side].push_back(face_start(number));
    rx_tag[side].push_back(tag);
    foreach (rows[i]) begin
      voxel_t v;
      v.x       = (side == 0) ? 5'd31 : 5'd0;
      v.y       = 5'(rows[i] % 18);
      v.z       = 4'(rows[i] / 18);
      v.feature = random_feature();
      rx_q[side].push_back(face_data(v));
      rx_tag[side].push_back(tag);
    end
    if (with_end) begin
      rx_q[side].push_back(face_end(number));
      rx_tag[side].push_back(tag);
    end
  endtask

  function automatic void random_rows(int count, ref int rows[$]);
    bit used [180];
    rows.delete();
    for (int r = 0; r < 180; r++) begin
      used[r] = 1'b0;
    end
    while (rows.size() < count) begin
      int r;
      r = $urandom_range(179);
      if (!used[r]) begin
        used[r] = 1'b1;
        rows.push_back(r);
      end
    end
    rows.sort();
  endfunction

  // Weight packet of 16 weights a word; bits 254:128 carry noise that the
  // front must ignore. A packet cut by a header has no in_last.
  task automatic send_weights(int words, bit end_by_header);
    logic [127:0] low_half;
    weight_guard = blocks_enqueued;
    stream_q.push_back({(words == 0 && !end_by_header), 1'b1, 3'd0, 244'd0, 8'd7});
    for (int k = 0; k < words; k++) begin
      logic [255:0] w;
      w      = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      w[255] = 1'b0;
      if (k % 2 == 0) begin
        low_half = w[127:0];
      end else if (k / 2 < 216) begin
        weight_expect[k / 2] = {w[127:0], low_half};
      end
      stream_q.push_back({(k == words - 1 && !end_by_header), w});
    end
  endtask

  task automatic wait_idle(input string phase);
    int timeout;
    timeout = 0;
    while ((stream_q.size() > 0 || expect_q.size() > 0 || array_q.size() > 0 || kernel_map_busy ||
            rx_q[0].size() > 0 || rx_q[1].size() > 0 ||
            tx_expect[0].size() > 0 || tx_expect[1].size() > 0) && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000) begin
      fail($sformatf("%s did not finish: stream %0d, blocks %0d/%0d, rx %0d/%0d, tx %0d/%0d", phase,
                     stream_q.size(), expect_q.size(), array_q.size(), rx_q[0].size(), rx_q[1].size(),
                     tx_expect[0].size(), tx_expect[1].size()));
    end
    repeat (20) @(posedge clk);
    $display("phase %s done at cycle %0d, %0d blocks checked", phase, cycle, blocks_checked);
  endtask

  task automatic do_reset(int cycles);
    @(negedge clk);
    rst       = 1'b1;
    cfg_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rx_q[0].delete();
    rx_q[1].delete();
    rx_tag[0].delete();
    rx_tag[1].delete();
    tx_expect[0].delete();
    tx_expect[1].delete();
    blocks_enqueued = 0;
    weight_guard    = 0;
    releases        = 0;
    takes           = 0;
    rst = 1'b0;
    repeat (6) @(negedge clk);
    cfg_valid = 1'b1;
  endtask

  task automatic check_weights();
    for (int k = 0; k < 256; k++) begin
      logic [255:0] want;
      want = (k < 216) ? weight_expect[k] : '0;
      if (weight_mem[k] !== want) begin
        fail($sformatf("weight line %0d is %h, expected %h", k, weight_mem[k], want));
      end
    end
  endtask

  // SCENARIO
  initial begin : scenario
    BlockExp e;
    BlockExp f;
    int      rows_w[$];
    int      rows_e[$];
    int      no_rows[$];

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($test$plusargs("stalls")) begin
      gap_pct      = 30;
      tx_stall_pct = 40;
      rx_gap_pct   = 50;
    end
    for (int k = 0; k < 256; k++) begin
      weight_mem[k]    = '0;
      weight_expect[k] = '0;
    end
    in_valid         = 1'b0;
    in_last          = 1'b0;
    in_data          = '0;
    cfg_valid        = 1'b0;
    cfg_west_present = 1'b1;
    cfg_east_present = 1'b1;
    w_link_init      = 1'b0;
    e_link_init      = 1'b0;
    w_rx_valid       = 1'b0;
    e_rx_valid       = 1'b0;
    w_rx_word        = '0;
    e_rx_word        = '0;
    owned            = '0;
    do_reset(5);

    // weights, with words past the 432nd dropped
    send_weights(435, 0);
    wait_idle("weights");
    check_weights();

    // small blocks, faces from both sides interleaved
    for (int n = 1; n <= 4; n++) begin
      e = random_block(n, 10 + 15 * n, 6);
      send_block(e, 0);
      random_rows(2 + n, rows_w);
      random_rows(3 + n, rows_e);
      send_face(0, n, rows_w, e, 1);
      send_face(1, n, rows_e, e, 1);
    end
    wait_idle("small blocks");

    // faces after the stream has loaded, so both sides contend for the store
    e = random_block(22, 60, 10);
    send_block(e, 0);
    while (stream_q.size() > 0) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    random_rows(25, rows_w);
    random_rows(25, rows_e);
    send_face(0, 22, rows_w, e, 1);
    send_face(1, 22, rows_e, e, 1);
    wait_idle("late faces");

    // The last halo voxel's write must land before the block is handed over.
    take_delay = 0;
    e = random_block(23, 30, 4);
    send_block(e, 0);
    send_face(1, 23, no_rows, e, 1);
    while (stream_q.size() > 0 || rx_q[1].size() > 0) begin
      @(posedge clk);
    end
    repeat (200) @(posedge clk);
    rows_w = '{0};
    send_face(0, 23, rows_w, e, 1);
    wait_idle("last halo write");
    take_delay = 3;

    // empty block and a block without edge voxels
    e = new();
    e.number = 5;
    send_block(e, 0);
    send_face(0, 5, no_rows, e, 1);
    send_face(1, 5, no_rows, e, 1);
    e = random_block(6, 20, 0);
    for (int i = e.words.size() - 1; i >= 0; i--) begin
      if (e.words[i].x == 5'd0 || e.words[i].x == 5'd31) begin
        e.words.delete(i);
      end
    end
    send_block(e, 0);
    random_rows(4, rows_w);
    send_face(0, 6, rows_w, e, 1);
    send_face(1, 6, no_rows, e, 1);
    wait_idle("empty block");

    // weight header held behind two blocks that the core keeps a while
    release_hold = 300;
    for (int n = 7; n <= 8; n++) begin
      e = random_block(n, 30, 4);
      send_block(e, 0);
      send_face(0, n, no_rows, e, 1);
      send_face(1, n, no_rows, e, 1);
    end
    send_weights(432, 0);
    e = random_block(9, 12, 2);
    send_block(e, 0);
    send_face(0, 9, no_rows, e, 1);
    send_face(1, 9, no_rows, e, 1);
    wait_idle("weight hold");
    release_hold = 0;
    check_weights();

    // old face dropped on the west; east skips a face, so block 10 loses it
    e = random_block(10, 25, 4);
    send_block(e, 0);
    f = random_block(11, 25, 4);
    send_block(f, 0);
    random_rows(3, rows_w);
    send_face(0, 4, rows_w, null, 1);
    random_rows(5, rows_w);
    send_face(0, 10, rows_w, e, 1);
    random_rows(4, rows_w);
    send_face(0, 11, rows_w, f, 1);
    random_rows(6, rows_e);
    send_face(1, 11, rows_e, f, 1);
    e.lost_east = 1'b1;
    wait_idle("face numbers");

    // east skips a face while the next block already waits, so the newer face
    // start closes block 25's face and is then matched with block 26
    e = random_block(25, 25, 4);
    send_block(e, 0);
    f = random_block(26, 25, 4);
    send_block(f, 0);
    while (stream_q.size() > 0) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    random_rows(3, rows_w);
    send_face(0, 25, rows_w, e, 1);
    random_rows(4, rows_w);
    send_face(0, 26, rows_w, f, 1);
    random_rows(5, rows_e);
    send_face(1, 26, rows_e, f, 1);
    e.lost_east = 1'b1;
    wait_idle("newer face, two blocks waiting");

    // overflow by stream (257), by halo (256 + 1), and exactly 256 in all
    e = random_block(12, 257, 8);
    send_block(e, 0);
    send_face(0, 12, no_rows, e, 1);
    send_face(1, 12, no_rows, e, 1);
    e = random_block(13, 256, 8);
    send_block(e, 0);
    random_rows(1, rows_w);
    send_face(0, 13, rows_w, e, 1);
    send_face(1, 13, no_rows, e, 1);
    e = random_block(14, 250, 8);
    send_block(e, 0);
    random_rows(3, rows_w);
    random_rows(3, rows_e);
    send_face(0, 14, rows_w, e, 1);
    send_face(1, 14, rows_e, e, 1);
    wait_idle("budget");

    // a short weight packet leaves a line without its second word unwritten,
    // and a packet cut by a block header ends there
    send_weights(11, 0);
    wait_idle("short weights");
    check_weights();
    send_weights(7, 1);
    e = random_block(24, 15, 2);
    send_block(e, 0);
    send_face(0, 24, no_rows, e, 1);
    send_face(1, 24, no_rows, e, 1);
    wait_idle("cut weights");
    check_weights();

    // format errors: out of order, y over 17, a header inside a block, a reserved packet
    e = random_block(15, 20, 4);
    e.words[10].x = e.words[9].x;
    e.words[10].y = e.words[9].y;
    e.words[10].z = e.words[9].z;
    send_block(e, 0);
    send_face(0, 15, no_rows, e, 1);
    send_face(1, 15, no_rows, e, 1);
    e = random_block(16, 20, 4);
    e.words[5].y = 5'd20;
    send_block(e, 0);
    send_face(0, 16, no_rows, e, 1);
    send_face(1, 16, no_rows, e, 1);
    e = random_block(17, 20, 4);
    send_block(e, 1);
    send_face(0, 17, no_rows, e, 1);
    send_face(1, 17, no_rows, e, 1);
    stream_q.push_back({1'b0, 1'b1, 3'd5, 252'd0});
    stream_q.push_back({1'b0, 256'd1});
    stream_q.push_back({1'b1, 256'd2});
    e = random_block(18, 20, 4);
    send_block(e, 0);
    send_face(0, 18, no_rows, e, 1);
    send_face(1, 18, no_rows, e, 1);
    wait_idle("format");

    // a link init cuts the open west face
    e = random_block(19, 20, 4);
    send_block(e, 0);
    random_rows(3, rows_w);
    send_face(0, 19, rows_w, e, 0);
    send_face(1, 19, no_rows, e, 1);
    e.lost_west = 1'b1;
    while (rx_q[0].size() > 0) begin
      @(posedge clk);
    end
    repeat (30) @(posedge clk);
    @(negedge clk);
    w_link_init = 1'b1;
    @(negedge clk);
    w_link_init = 1'b0;
    wait_idle("link init");

    // west absent for one block
    cfg_west_present = 1'b0;
    e = random_block(20, 30, 6);
    send_block(e, 0);
    random_rows(3, rows_e);
    send_face(1, 20, rows_e, e, 1);
    wait_idle("west absent");
    cfg_west_present = 1'b1;

    // reset in mid-packet; the rest of the packet follows and is dropped
    e = random_block(21, 40, 6);
    stream_q.push_back({1'b0, block_header(21)});
    for (int i = 0; i < 20; i++) begin
      stream_q.push_back({1'b0, voxel_word(e.words[i])});
    end
    tx_expect[0].push_back(face_start(21));
    tx_expect[1].push_back(face_start(21));
    for (int i = 0; i < 20; i++) begin
      if (e.words[i].x == 5'd0) begin
        tx_expect[0].push_back(face_data(e.words[i]));
      end
      if (e.words[i].x == 5'd31) begin
        tx_expect[1].push_back(face_data(e.words[i]));
      end
    end
    random_rows(2, rows_w);
    send_face(0, 21, rows_w, null, 0);
    while (stream_q.size() > 0) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    for (int i = 20; i < 40; i++) begin
      stream_q.push_back({(i == 39), voxel_word(e.words[i])});
    end
    do_reset(8);
    while (stream_q.size() > 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    e = random_block(21, 40, 6);
    send_block(e, 0);
    random_rows(2, rows_w);
    random_rows(2, rows_e);
    send_face(0, 21, rows_w, e, 1);
    send_face(1, 21, rows_e, e, 1);
    wait_idle("reset");

    $display("coverage: both buffers owned %0d, both sides requesting %0d, halo voxels west %0d east %0d",
             both_owned, both_requests, halo_starts[0], halo_starts[1]);
    $display("coverage: loader locked %0d, weight header held %0d, face stalls %0d, input stalls %0d",
             loader_locked, weight_held, face_stalls, input_stalls);
    if (errors == 0 && blocks_checked == 26) begin
      $display("FRONT TB PASS: %0d blocks checked in %0d cycles", blocks_checked, cycle);
    end else begin
      $display("FRONT TB FAIL: %0d errors, %0d blocks checked", errors, blocks_checked);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #3000000;
    $display("FRONT TB FAIL: watchdog");
    $finish;
  end

endmodule
