// Unit testbench of sce_core against a reference computed from voxel lists.
module sce_core_tb;

  parameter int COLUMNS = 4;

  localparam int PASSES     = 16 / COLUMNS;
  localparam int MAX_BLOCKS = 16;
  localparam int ABSENT     = -1;

  localparam int SMALL     = 0;
  localparam int DENSE     = 1;
  localparam int HALO_ONLY = 2;
  localparam int EDGE_ROWS = 3;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic         blk_valid;
  logic [15:0]  blk_number;
  logic [3:0]   blk_flags;
  logic [8:0]   blk_out_count;
  logic [127:0] blk_rows;
  logic         blk_take;
  logic         blk_release;
  logic         km_bm_re;
  logic [7:0]   km_bm_addr;
  logic [63:0]  km_bm_rdata;
  logic         ar_ft_re;
  logic [7:0]   ar_ft_addr;
  logic [127:0] ar_ft_rdata;
  logic         wt_re;
  logic [7:0]   wt_raddr;
  logic [255:0] wt_rdata;
  logic         ps_ce;
  logic         ps_we;
  logic [7:0]   ps_addr;
  logic [127:0] ps_wdata;
  logic [127:0] ps_rdata;
  logic [127:0] out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready;
  logic         done_valid;
  logic [15:0]  done_number;
  logic [3:0]   done_flags;

  sce_core #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .blk_valid     (blk_valid),
    .blk_number    (blk_number),
    .blk_flags     (blk_flags),
    .blk_out_count (blk_out_count),
    .blk_rows      (blk_rows),
    .blk_take      (blk_take),
    .blk_release   (blk_release),
    .km_bm_re      (km_bm_re),
    .km_bm_addr    (km_bm_addr),
    .km_bm_rdata   (km_bm_rdata),
    .ar_ft_re      (ar_ft_re),
    .ar_ft_addr    (ar_ft_addr),
    .ar_ft_rdata   (ar_ft_rdata),
    .wt_re         (wt_re),
    .wt_raddr      (wt_raddr),
    .wt_rdata      (wt_rdata),
    .ps_ce         (ps_ce),
    .ps_we         (ps_we),
    .ps_addr       (ps_addr),
    .ps_wdata      (ps_wdata),
    .ps_rdata      (ps_rdata),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .done_valid    (done_valid),
    .done_number   (done_number),
    .done_flags    (done_flags)
  );

  // MACROS
  // As in the front, bitmap reads go to the block taken last and feature reads to the oldest block not
  // yet released, so the kernel map may run a block ahead of the array.
  logic         computing;        // buffer of the block taken last
  logic         oldest;           // buffer of the oldest block not yet released
  logic         bitmap_buffer;    // buffer that the last bitmap read went to
  logic         feature_buffer;   // buffer that the last feature read went to
  logic [1:0]   owned;            // buffers between take and release
  logic [63:0]  bitmap_rdata  [2];
  logic [127:0] feature_rdata [2];

  sce_sram_256x64 u_bitmap0 (
    .clk   (clk),
    .ce    (km_bm_re && computing == 1'b0),
    .we    (1'b0),
    .addr  (km_bm_addr),
    .wdata (64'd0),
    .rdata (bitmap_rdata[0])
  );

  sce_sram_256x64 u_bitmap1 (
    .clk   (clk),
    .ce    (km_bm_re && computing == 1'b1),
    .we    (1'b0),
    .addr  (km_bm_addr),
    .wdata (64'd0),
    .rdata (bitmap_rdata[1])
  );

  sce_sram_256x128 u_feature0 (
    .clk   (clk),
    .ce    (ar_ft_re && oldest == 1'b0),
    .we    (1'b0),
    .addr  (ar_ft_addr),
    .wdata (128'd0),
    .rdata (feature_rdata[0])
  );

  sce_sram_256x128 u_feature1 (
    .clk   (clk),
    .ce    (ar_ft_re && oldest == 1'b1),
    .we    (1'b0),
    .addr  (ar_ft_addr),
    .wdata (128'd0),
    .rdata (feature_rdata[1])
  );

  always @(posedge clk) begin
    bitmap_buffer  <= computing;
    feature_buffer <= oldest;
  end

  assign km_bm_rdata = bitmap_rdata[bitmap_buffer];
  assign ar_ft_rdata = feature_rdata[feature_buffer];

  for (genvar c = 0; c < 4; c++) begin : g_weight
    sce_sram_256x64 u_weight (
      .clk   (clk),
      .ce    (wt_re),
      .we    (1'b0),
      .addr  (wt_raddr),
      .wdata (64'd0),
      .rdata (wt_rdata[64*c+:64])
    );
  end

  sce_sram_256x128 u_psum (
    .clk   (clk),
    .ce    (ps_ce),
    .we    (ps_we),
    .addr  (ps_addr),
    .wdata (ps_wdata),
    .rdata (ps_rdata)
  );

  // SCENARIO DATA
  int           block_total;
  int           block_kind   [MAX_BLOCKS];
  int           grid         [MAX_BLOCKS][10][18][34];   // feature address, x stored at x+1
  logic [127:0] features     [MAX_BLOCKS][256];
  logic [63:0]  bitmap       [MAX_BLOCKS][256];
  logic [15:0]  numbers      [MAX_BLOCKS];
  logic [3:0]   flags        [MAX_BLOCKS];
  logic [8:0]   out_counts   [MAX_BLOCKS];
  logic [127:0] row_bits     [MAX_BLOCKS];
  int           pairs        [MAX_BLOCKS];
  byte          weights      [16][16][3][3][3];          // [o][i][dz+1][dy+1][dx+1]
  logic [128:0] expected     [MAX_BLOCKS][$];

  int stall_percent;
  int gap_percent;
  int reset_cycle;
  int restart = 0;     // first block offered after a reset
  int errors = 0;

  // Bench loops take their bounds from variables so that the simulator does not unroll them.
  int pass_total;
  int column_total;
  int offset_total;
  int channel_total;
  int row_total;
  int line_total;
  int x_total;
  int y_total;
  int z_total;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Draw into a variable first, because Verilator 5.046 gave a constant result for $urandom % 100 < n in a condition.
  function automatic bit chance(int percent);
    int draw;
    draw = int'($urandom % 100);
    return draw < percent;
  endfunction

  function automatic bit stored(int n, int x, int y, int z);
    return grid[n][z][y][x+1] != ABSENT;
  endfunction

  // Place the voxels of one block. Stream voxels get raster addresses and halo voxels 255 downward.
  task automatic place(int n, int kind, int voxels);
    int total;
    int address;
    int halo [$];
    for (int z = 0; z < z_total; z++)
      for (int y = 0; y < y_total; y++)
        for (int x = 0; x < x_total + 2; x++)
          grid[n][z][y][x] = ABSENT;

    case (kind)
      DENSE: begin
        for (int z = 3; z <= 7; z++)
          for (int y = 1; y <= 5; y++) begin
            for (int x = 0; x <= 7; x++)
              if (chance(74)) grid[n][z][y][x+1] = 1;
            if (chance(50)) grid[n][z][y][0] = 1;
          end
        for (int z = 3; z <= 7; z++)
          for (int x = 0; x <= 7; x++)
            if (chance(30)) grid[n][z][0][x+1] = 1;
      end
      HALO_ONLY: begin
        for (int i = 0; i < voxels; i++) begin
          grid[n][random_range(0, 1) * 9][random_range(0, 17)][random_range(0, 31) + 1] = 1;
          grid[n][random_range(0, 9)][random_range(0, 1) * 17][random_range(0, 31) + 1] = 1;
        end
        grid[n][4][5][0] = 1;
        grid[n][5][6][33] = 1;
      end
      EDGE_ROWS: begin
        // own voxels at x = 0 and 31 of row 78, halo voxels at x = -1 and 32 of row 79 alone
        grid[n][4][6][1]  = 1;
        grid[n][4][6][32] = 1;
        grid[n][4][7][0]  = 1;
        grid[n][4][7][33] = 1;
        grid[n][4][6][17] = 1;
      end
      default: begin
        for (int i = 0; i < voxels; i++) begin
          int x;
          x = (i % 5 == 0) ? 0 : (i % 5 == 1) ? 31 : random_range(0, 31);
          grid[n][random_range(1, 8)][random_range(1, 16)][x+1] = 1;
        end
        for (int i = 0; i < voxels / 5; i++) begin
          grid[n][random_range(0, 1) * 9][random_range(0, 17)][random_range(0, 31) + 1] = 1;
          grid[n][random_range(1, 8)][random_range(0, 1) * 17][random_range(0, 31) + 1] = 1;
        end
        for (int z = 1; z <= z_total - 2; z++)
          for (int y = 0; y < y_total; y++) begin
            if (grid[n][z][y][1] != ABSENT || (y > 0 && grid[n][z][y-1][1] != ABSENT))
              if (chance(60)) grid[n][z][y][0] = 1;
            if (grid[n][z][y][32] != ABSENT || (y < 17 && grid[n][z][y+1][32] != ABSENT))
              if (chance(60)) grid[n][z][y][33] = 1;
          end
      end
    endcase

    address = 0;
    for (int z = 0; z < z_total; z++)
      for (int y = 0; y < y_total; y++) begin
        for (int x = 0; x < x_total; x++)
          if (grid[n][z][y][x+1] != ABSENT) begin
            grid[n][z][y][x+1] = address;
            address++;
          end
        if (grid[n][z][y][0] != ABSENT) halo.push_back(z * 18 * 34 + y * 34);
        if (grid[n][z][y][33] != ABSENT) halo.push_back(z * 18 * 34 + y * 34 + 33);
      end
    halo.shuffle();
    total = address + halo.size();
    if (total > 256) begin
      $display("BENCH FAIL block %0d has %0d voxels", n, total);
      $fatal(1);
    end
    foreach (halo[i]) begin
      grid[n][halo[i] / (18 * 34)][(halo[i] / 34) % 18][halo[i] % 34] = 255 - i;
    end
  endtask

  function automatic int reference_sum(int n, int o, int x, int y, int z);
    int sum;
    sum = 0;
    for (int k = 0; k < offset_total; k++) begin
      int dx;
      int dy;
      int dz;
      dz = k / 9 - 1;
      dy = (k / 3) % 3 - 1;
      dx = k % 3 - 1;
      if (stored(n, x + dx, y + dy, z + dz)) begin
        logic [127:0] input_voxel;
        input_voxel = features[n][grid[n][z+dz][y+dy][x+dx+1]];
        for (int i = 0; i < channel_total; i++) begin
          sum += int'(weights[o][i][dz+1][dy+1][dx+1]) * int'($signed(input_voxel[8*i+:8]));
        end
      end
    end
    return sum;
  endfunction

  function automatic int neighbours(int n, int x, int y, int z);
    int total;
    total = 0;
    for (int k = 0; k < offset_total; k++) begin
      if (stored(n, x + k % 3 - 1, y + (k / 3) % 3 - 1, z + k / 9 - 1)) total++;
    end
    return total;
  endfunction

  // Buffer contents, descriptor and expected words of block n.
  task automatic prepare(int n, int kind, int voxels, logic [3:0] block_flags);
    int own;
    int count;
    logic [127:0] occupied;
    block_kind[n] = kind;
    place(n, kind, voxels);

    for (int a = 0; a < line_total; a++) begin
      features[n][a] = {$urandom, $urandom, $urandom, $urandom};
    end

    count = 0;
    own = 0;
    occupied = '0;
    for (int line = 0; line < line_total; line++) begin
      bitmap[n][line] = {$urandom, $urandom};
    end
    for (int z = 0; z < z_total; z++)
      for (int y = 0; y < y_total; y++) begin
        logic [63:0] word;
        word = '0;
        word[40:32] = 9'(count);
        for (int x = 0; x < x_total; x++)
          if (stored(n, x, y, z)) begin
            word[x] = 1'b1;
            count++;
            if (y >= 1 && y <= 16 && z >= 1 && z <= 8) begin
              own++;
              occupied[(z - 1) * 16 + (y - 1)] = 1'b1;
            end
          end
        if (stored(n, -1, y, z)) begin
          word[41] = 1'b1;
          word[49:42] = 8'(grid[n][z][y][0]);
        end
        if (stored(n, 32, y, z)) begin
          word[50] = 1'b1;
          word[58:51] = 8'(grid[n][z][y][33]);
        end
        bitmap[n][z * 18 + y] = word;
      end

    numbers[n]    = 16'hfffd + 16'(n);
    flags[n]      = block_flags;
    out_counts[n] = 9'(own);
    row_bits[n]   = occupied;
    pairs[n]      = 0;

    if (block_flags[1:0] == 2'b00) begin
      for (int p = 0; p < pass_total; p++)
        for (int z = 1; z <= z_total - 2; z++)
          for (int y = 1; y <= y_total - 2; y++)
            for (int x = 0; x < x_total; x++)
              if (stored(n, x, y, z)) begin
                logic [127:0] word;
                word = '0;
                for (int c = 0; c < column_total; c++) begin
                  word[32*c+:32] = reference_sum(n, p * column_total + c, x, y, z);
                end
                if (p == 0) pairs[n] += neighbours(n, x, y, z);
                expected[n].push_back({1'b0, word});
              end
    end
    expected[n].push_back({1'b1, 92'd0, block_flags, 7'd0,
                        (block_flags[1:0] == 2'b00) ? 9'(own) : 9'd0, numbers[n]});
  endtask

  // Weight store lines packed by tile for the column count.
  task automatic write_weights();
    for (int o = 0; o < channel_total; o++)
      for (int i = 0; i < channel_total; i++)
        for (int k = 0; k < offset_total; k++)
          weights[o][i][k/9][(k/3)%3][k%3] = byte'($urandom);
    for (int p = 0; p < pass_total; p++)
      for (int dz = -1; dz <= 1; dz++)
        for (int dy = -1; dy <= 1; dy++)
          for (int dx = -1; dx <= 1; dx++)
            for (int h = 0; h < 2; h++) begin
              int tile;
              int line;
              int first_byte;
              tile = p * 54 + ((dz + 1) * 3 + (dy + 1)) * 6 + (dx + 1) * 2 + h;
              line = (COLUMNS == 4) ? tile : tile / 2;
              first_byte = (COLUMNS == 4) ? 0 : 16 * (tile % 2);
              for (int c = 0; c < column_total; c++)
                for (int r = 0; r < row_total; r++) begin
                  int b;
                  b = first_byte + 8 * c + r;
                  case (b / 8)
                    0: g_weight[0].u_weight.u_ram.mem[line][8*(b%8)+:8] = weights[p*COLUMNS+c][8*h+r][dz+1][dy+1][dx+1];
                    1: g_weight[1].u_weight.u_ram.mem[line][8*(b%8)+:8] = weights[p*COLUMNS+c][8*h+r][dz+1][dy+1][dx+1];
                    2: g_weight[2].u_weight.u_ram.mem[line][8*(b%8)+:8] = weights[p*COLUMNS+c][8*h+r][dz+1][dy+1][dx+1];
                    default: g_weight[3].u_weight.u_ram.mem[line][8*(b%8)+:8] = weights[p*COLUMNS+c][8*h+r][dz+1][dy+1][dx+1];
                  endcase
                end
            end
  endtask

  task automatic load_buffer(int n, logic buffer);
    for (int a = 0; a < line_total; a++) begin
      if (buffer == 1'b0) begin
        u_feature0.u_ram.mem[a] = features[n][a];
        u_bitmap0.u_ram.mem[a]  = bitmap[n][a];
      end else begin
        u_feature1.u_ram.mem[a] = features[n][a];
        u_bitmap1.u_ram.mem[a]  = bitmap[n][a];
      end
    end
  endtask

  // FRONT MODEL
  // Block n sits in buffer n % 2 and is offered once its buffer is free and loaded.
  int   offered;
  int   taken;
  int   released;
  logic offer_ready;
  longint take_cycle    [MAX_BLOCKS];
  longint release_cycle [MAX_BLOCKS];
  longint trailer_cycle [MAX_BLOCKS];

  assign oldest = 1'(released % 2);

  always @(posedge clk) begin
    if (rst) begin
      blk_valid   <= 1'b0;
      computing   <= 1'b0;
      owned       <= 2'b00;
      offered     <= restart;
      taken       <= restart;
      released    <= restart;
      offer_ready <= 1'b0;
    end else begin
      if ((km_bm_re && !owned[computing]) || (ar_ft_re && !owned[oldest])) begin
        $display("BENCH FAIL cycle %0d: core reads a buffer that it does not hold", cycle);
        errors++;
      end

      if (blk_release) begin
        if (released >= taken) begin
          $display("BENCH FAIL cycle %0d: release without a block", cycle);
          errors++;
        end
        owned[released % 2] <= 1'b0;
        release_cycle[released] = cycle;
        released <= released + 1;
      end

      if (blk_take) begin
        if (!blk_valid) begin
          $display("BENCH FAIL cycle %0d: take without a valid block", cycle);
          errors++;
        end
        owned[taken % 2] <= 1'b1;
        computing <= 1'(taken % 2);
        take_cycle[taken] = cycle;
        taken <= taken + 1;
        blk_valid <= 1'b0;
        offer_ready <= 1'b0;
      end else if (!blk_valid && offered < block_total && offered == taken && !owned[offered % 2]) begin
        if (!offer_ready) begin
          load_buffer(offered, 1'(offered % 2));
          offer_ready <= 1'b1;
        end else if (!chance(gap_percent)) begin
          blk_valid     <= 1'b1;
          blk_number    <= numbers[offered];
          blk_flags     <= flags[offered];
          blk_out_count <= out_counts[offered];
          blk_rows      <= row_bits[offered];
          offered       <= offered + 1;
        end
      end
    end
  end

  // OUTPUT SINK
  int     sink_block = 0;
  int     sink_word = 0;
  int     words = 0;
  int     dones = 0;
  logic   held_valid = 1'b0;
  logic [128:0] held_word;

  always @(posedge clk) begin
    if (!rst) begin
      if (held_valid && (!out_valid || {out_last, out_data} != held_word)) begin
        $display("BENCH FAIL cycle %0d: output word changed before it moved", cycle);
        errors++;
      end
      held_valid <= out_valid && !out_ready;
      held_word  <= {out_last, out_data};

      if (out_valid && out_ready) begin
        if (sink_block >= block_total || sink_word >= expected[sink_block].size()) begin
          $display("BENCH FAIL cycle %0d: unexpected word %h", cycle, {out_last, out_data});
          errors++;
        end else if ({out_last, out_data} != expected[sink_block][sink_word]) begin
          $display("BENCH FAIL cycle %0d: block %0d word %0d is %h, expected %h", cycle, sink_block, sink_word,
                   {out_last, out_data}, expected[sink_block][sink_word]);
          errors++;
        end
        words++;
        sink_word++;
        if (out_last) begin
          trailer_cycle[sink_block] = cycle;
          sink_block++;
          sink_word = 0;
        end
      end

      if (done_valid) begin
        if (done_number != numbers[dones] || done_flags != flags[dones]) begin
          $display("BENCH FAIL cycle %0d: done %h/%h, expected %h/%h", cycle, done_number, done_flags,
                   numbers[dones], flags[dones]);
          errors++;
        end
        dones++;
      end
      out_ready <= !chance(stall_percent);
    end else begin
      if (out_valid) begin
        $display("BENCH FAIL cycle %0d: out_valid during reset", cycle);
        errors++;
      end
      held_valid <= 1'b0;
      out_ready  <= 1'b1;
    end
  end

  // FIFO LIMITS
  // The kernel map counts its tokens in flight, so neither of its FIFOs may be pushed while full.
  always @(posedge clk) begin
    if (!rst) begin
      if (dut.km_push && dut.pair_full) begin
        $display("BENCH FAIL cycle %0d: token pushed into a full pair FIFO", cycle);
        errors++;
      end
      if (dut.u_kernel_map.job_push && dut.u_kernel_map.job_full) begin
        $display("BENCH FAIL cycle %0d: job pushed into a full job FIFO", cycle);
        errors++;
      end
    end
  end

  // ARRAY RATE
  // The array must start a token whenever the pair FIFO holds one, apart from waits for an output slot.
  int fed_idle = 0;
  int slot_waits = 0;
  int starved = 0;
  int starved_block [MAX_BLOCKS];
  int pair_starts = 0;
  int pair_gaps_two = 0;
  int pair_gaps_more = 0;
  longint last_pair_start = 0;
  logic last_start_pair = 1'b0;

  always @(posedge clk) begin
    if (!rst) begin
      if (!dut.pair_empty && !dut.u_array.issue) begin
        if (dut.u_array.slots_used == 4'd8 || !dut.trailer_room) begin
          slot_waits++;
        end else begin
          fed_idle++;
        end
      end
      if (dut.pair_empty && dut.u_kernel_map.state != 0) begin
        starved++;
        starved_block[taken - 1]++;
      end
      if (dut.u_array.issue && !dut.u_array.second) begin
        if (dut.head_kind == 2'd1) begin
          if (last_start_pair) begin
            if (cycle - last_pair_start == 2) pair_gaps_two++;
            else pair_gaps_more++;
          end
          pair_starts++;
          last_pair_start = cycle;
        end
        last_start_pair = dut.head_kind == 2'd1;
      end
    end
  end

  // SCENARIO
  initial begin
    int seed;
    logic [3:0] block_flags [MAX_BLOCKS];
    int kinds [MAX_BLOCKS];
    int sizes [MAX_BLOCKS];

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("reset=%d", reset_cycle)) reset_cycle = 0;
    void'($urandom(seed));
    foreach (starved_block[n]) starved_block[n] = 0;
    pass_total    = PASSES;
    column_total  = COLUMNS;
    offset_total  = 27;
    channel_total = 16;
    row_total     = 8;
    line_total    = 256;
    x_total       = 32;
    y_total       = 18;
    z_total       = 10;

    block_total = 10;
    kinds = '{SMALL, HALO_ONLY, SMALL, EDGE_ROWS, DENSE, DENSE, SMALL, SMALL, SMALL, SMALL,
              SMALL, SMALL, SMALL, SMALL, SMALL, SMALL};
    sizes = '{40, 6, 30, 0, 0, 0, 35, 20, 8, 60, 0, 0, 0, 0, 0, 0};
    block_flags = '{4'b0000, 4'b0000, 4'b0001, 4'b0000, 4'b0000, 4'b0000, 4'b0100, 4'b0010, 4'b1000,
                    4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000};

    write_weights();
    for (int n = 0; n < block_total; n++) begin
      prepare(n, kinds[n], sizes[n], block_flags[n]);
    end
    for (int a = 0; a < line_total; a++) begin
      u_psum.u_ram.mem[a] = {$urandom, $urandom, $urandom, $urandom};
    end

    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    fork
      begin
        // Cut the block in hand and send it again with every block after it.
        if (reset_cycle > 0) begin
          wait (cycle == reset_cycle);
          #1;
          $display("reset at cycle %0d during block %0d, word %0d", reset_cycle, sink_block, sink_word);
          restart = sink_block;
          dones = sink_block;
          sink_word = 0;
          rst = 1'b1;
          repeat (5) @(posedge clk);
          #1;
          rst = 1'b0;
        end
      end
    join_none

    fork
      begin
        wait (sink_block == block_total);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        $display("BENCH FAIL watchdog: %0d of %0d trailers", sink_block, block_total);
        errors++;
      end
    join_any

    for (int n = 0; n < block_total; n++) begin
      longint span;
      span = trailer_cycle[n] - take_cycle[n];
      $display("block %0d kind %0d flags %b: %0d output voxels, %0d pairs, %0d cycles take to trailer, pair FIFO empty %0d%s",
               n, block_kind[n], flags[n], out_counts[n], pairs[n], span, starved_block[n],
               (pairs[n] > 0 && flags[n][1:0] == 2'b00)
                 ? $sformatf(", %.2f cycles a pair", real'(span) / real'(pairs[n])) : "");
    end
    if (block_kind[4] == DENSE && block_kind[5] == DENSE) begin
      longint between;
      between = trailer_cycle[5] - trailer_cycle[4];
      $display("FIGURE block_cycles %0d", between);
      $display("FIGURE block_pairs %0d", pairs[5]);
      $display("FIGURE columns %0d", COLUMNS);
      $display("goal figure %.2f (block_cycles x columns / block_pairs)",
               real'(between) * COLUMNS / real'(pairs[5]));
    end
    $display("array: %0d pair starts, %0d at 2 cycles after a pair, %0d later; %0d cycles idle while fed, %0d waiting for an output slot; pair FIFO empty %0d cycles while a block was walked",
             pair_starts, pair_gaps_two, pair_gaps_more, fed_idle, slot_waits, starved);
    if (fed_idle != 0) begin
      $display("BENCH FAIL array idle while the pair FIFO held a token");
      errors++;
    end
    if (stall_percent == 0 && slot_waits != 0) begin
      $display("BENCH FAIL array waited for an output slot with the sink always ready");
      errors++;
    end
    if (dut.u_array.slots_used != 0 || !dut.pair_empty || dut.u_kernel_map.state != 0) begin
      $display("BENCH FAIL core not idle at the end: %0d output slots reserved", dut.u_array.slots_used);
      errors++;
    end
    if (dones != block_total) begin
      $display("BENCH FAIL %0d done pulses for %0d blocks", dones, block_total);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("core unit bench failed");
    end
    $finish;
  end

endmodule
