// Kernel map that walks the computing block's rows and issues tokens in order.
module sce_kernel_map #(
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         blk_valid,
  input  logic [15:0]  blk_number,
  input  logic [3:0]   blk_flags,
  input  logic [8:0]   blk_out_count,
  input  logic [127:0] blk_rows,
  output logic         blk_take,
  output logic         km_bm_re,
  output logic [7:0]   km_bm_addr,
  input  logic [63:0]  km_bm_rdata,
  input  logic [4:0]   pair_count,
  output logic         tok_push,
  output logic [1:0]   tok_kind,
  output logic [7:0]   tok_feature,
  output logic [7:0]   tok_psum,
  output logic [1:0]   tok_offset,
  output logic         tok_half,
  output logic         tok_first,
  output logic         tok_send,
  input  logic         trailer_room,
  output logic         trailer_push,
  output logic [15:0]  trailer_number,
  output logic [8:0]   trailer_count,
  output logic [3:0]   trailer_flags
);

  localparam int PASSES      = 16 / COLUMNS;
  localparam int PASS_WORDS  = 54 * COLUMNS / 4;
  localparam int GROUP_WORDS = 6 * COLUMNS / 4;
  localparam int JOB_DEPTH   = 4;
  localparam int PAIR_DEPTH  = 16;
  localparam int JOB_WIDTH   = 120;

  localparam logic [1:0] LOAD    = 2'd0;
  localparam logic [1:0] PAIR    = 2'd1;
  localparam logic [1:0] DRAIN   = 2'd2;
  localparam logic [1:0] TRAILER = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    LOADS,
    ROWS,
    DRAINS,
    FINISH
  } walk_state_t;

  // HELPERS

  // Bit i is set when any bit below i is set, built as a log-depth prefix.
  function automatic logic [127:0] any_below(input logic [127:0] bits);
    logic [127:0] prefix;
    prefix = {bits[126:0], 1'b0};
    for (int d = 1; d < 128; d = d * 2) begin
      prefix = prefix | (prefix << d);
    end
    return prefix;
  endfunction

  // Base plus the count of set bits, reduced by 3:2 adders to two words and added once at the end.
  // Folding the base into the tree keeps the index add off the end of the count.
  function automatic logic [7:0] base_plus_ones(input logic [7:0] base, input logic [31:0] bits);
    logic [7:0] operand [33];
    logic [7:0] sum;
    logic [7:0] carry;
    int         count;
    int         next;
    for (int i = 0; i < 32; i++) begin
      operand[i] = 8'(bits[i]);
    end
    operand[32] = base;
    count = 33;

    while (count > 2) begin
      next = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        sum   = operand[i] ^ operand[i+1] ^ operand[i+2];
        carry = (operand[i] & operand[i+1]) | (operand[i] & operand[i+2]) | (operand[i+1] & operand[i+2]);
        operand[next]   = sum;
        operand[next+1] = carry << 1;
        next += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        operand[next] = operand[i];
        next++;
      end
      count = next;
    end

    return operand[0] + operand[1];
  endfunction

  function automatic logic [5:0] ones32(input logic [31:0] bits);
    return 6'(base_plus_ones(8'd0, bits));
  endfunction

  // Masks in the order they are taken, dx = 0 in bits 31:0, dx = -1 in 63:32 and dx = +1 in 95:64.
  function automatic logic [95:0] job_mask(
    input logic [1:0]  kind,
    input logic [31:0] out_occupancy,
    input logic [31:0] in_occupancy,
    input logic        west,
    input logic        east
  );
    logic [95:0] mask;
    case (kind)
      PAIR: begin
        mask[31:0]  = out_occupancy & in_occupancy;
        mask[63:32] = out_occupancy & {in_occupancy[30:0], west};
        mask[95:64] = out_occupancy & {east, in_occupancy[31:1]};
      end
      DRAIN:   mask = {64'd0, out_occupancy};
      LOAD:    mask = 96'h3f;
      default: mask = 96'h1;
    endcase
    return mask;
  endfunction

  // Tile group ((dz+1)*3 + (dy+1)) of the g-th group taken, (0,0) first.
  function automatic logic [3:0] tile_group(input logic [3:0] group_index);
    logic [3:0] tile;
    case (group_index)
      4'd0:    tile = 4'd4;
      4'd1:    tile = 4'd0;
      4'd2:    tile = 4'd1;
      4'd3:    tile = 4'd2;
      4'd4:    tile = 4'd3;
      default: tile = group_index;
    endcase
    return tile;
  endfunction

  // Line offset dy + 18*dz of the g-th group, modulo 256.
  function automatic logic [7:0] line_offset(input logic [3:0] group_index);
    logic [7:0] offset;
    case (group_index)
      4'd1:    offset = 8'(-19);
      4'd2:    offset = 8'(-18);
      4'd3:    offset = 8'(-17);
      4'd4:    offset = 8'(-1);
      4'd5:    offset = 8'd1;
      4'd6:    offset = 8'd17;
      4'd7:    offset = 8'd18;
      4'd8:    offset = 8'd19;
      default: offset = 8'd0;
    endcase
    return offset;
  endfunction

  // BLOCK DESCRIPTOR
  walk_state_t  state;
  logic [127:0] rows;
  logic         blk_skip;

  assign blk_skip = blk_flags[0] | blk_flags[1] | ~|blk_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_number <= '0;
      trailer_count  <= '0;
      trailer_flags  <= '0;
    end else if (state == IDLE && blk_valid) begin
      trailer_number <= blk_number;
      trailer_count  <= blk_skip ? 9'd0 : blk_out_count;
      trailer_flags  <= blk_flags;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && blk_valid) begin
      rows <= blk_rows;
    end
  end

  // ROW PICK
  // Rows are picked one z layer at a time, a cycle before they are issued. Every walk visits all
  // occupied rows, so the picker wraps to the first layer after the last row of a walk.
  logic [7:0]  layers;             // layers with an occupied own row
  logic [2:0]  first_layer;
  logic        walk_init;          // the walk of a new block starts at its first layer
  logic [2:0]  layer;
  logic [15:0] layer_rows;         // rows of that layer not yet picked
  logic [7:0]  later_layers;       // occupied layers after that layer in this walk
  logic [15:0] first_rows;         // rows of the first layer, for the wrap
  logic [15:0] rows_below;
  logic [15:0] rest;
  logic [7:0]  next_onehot;
  logic [2:0]  next_layer;
  logic [15:0] next_rows;
  logic [7:0]  blk_layers;
  logic        picking;
  logic        pick_valid;
  logic        pick_last;          // the picked row ends its walk
  logic [2:0]  pick_layer;
  logic [3:0]  pick_row;
  logic [7:0]  pick_line;
  logic        pick_used;
  logic [7:0]  row;                // line of the row issued last
  logic        walk_last;          // that row ends its walk
  logic [2:0]  pass;
  logic [3:0]  group;
  logic        phase;
  logic        job_room;
  logic        issue;
  logic [2:0]  job_count;
  logic [3:0]  meta_valid;

  for (genvar z = 0; z < 8; z++) begin : g_layer
    assign blk_layers[z] = |blk_rows[16*z+:16];
  end

  assign rows_below   = 16'(any_below({112'd0, layer_rows}));
  assign rest         = layer_rows & rows_below;
  assign next_onehot  = later_layers & ~(later_layers - 8'd1);
  assign picking      = (state == LOADS || state == ROWS || state == DRAINS) && !walk_init && !pick_valid;
  assign pick_used    = issue && (state == ROWS || state == DRAINS);

  // The next layer selects its rows by a one-hot mux, so no encoded layer number sits in front of it.
  always_comb begin
    next_layer = '0;
    next_rows  = '0;
    for (int z = 0; z < 8; z++) begin
      next_layer = next_layer | (3'(z) & {3{next_onehot[z]}});
      next_rows  = next_rows | (rows[16*z+:16] & {16{next_onehot[z]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_init  <= 1'b0;
      pick_valid <= 1'b0;
      pick_last  <= 1'b0;
    end else if (state == IDLE && blk_valid) begin
      walk_init  <= 1'b1;
      pick_valid <= 1'b0;
    end else if (walk_init) begin
      walk_init <= 1'b0;
    end else if (picking) begin
      pick_valid <= 1'b1;
      pick_last  <= ~|rest && ~|later_layers;
    end else if (pick_used) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && blk_valid) begin
      layers <= blk_layers;
      first_layer <= '0;
      for (int z = 7; z >= 0; z--) begin
        if (blk_layers[z]) begin
          first_layer <= 3'(z);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_init) begin
      layer        <= first_layer;
      layer_rows   <= rows[16*first_layer+:16];
      first_rows   <= rows[16*first_layer+:16];
      later_layers <= layers & (layers - 8'd1);
    end else if (picking) begin
      pick_layer <= layer;
      pick_row   <= '0;
      for (int y = 15; y >= 0; y--) begin
        if (layer_rows[y] && !rows_below[y]) begin
          pick_row <= 4'(y);
        end
      end
      if (|rest) begin
        layer_rows <= rest;
      end else if (|later_layers) begin
        layer        <= next_layer;
        layer_rows   <= next_rows;
        later_layers <= later_layers & ~next_onehot;
      end else begin
        layer        <= first_layer;
        layer_rows   <= first_rows;
        later_layers <= layers & (layers - 8'd1);
      end
    end
  end

  // Line z*18 + y of own row (z-1)*16 + (y-1).
  assign pick_line = 8'(pick_layer) * 8'd18 + 8'd19 + 8'(pick_row);

  // ROW WALK
  // The trailer word leaves with the trailer job, so the next block can be taken while this one computes.
  assign job_room = 3'(job_count) + 3'(meta_valid[0]) + 3'(meta_valid[1]) + 3'(meta_valid[2])
                    + 3'(meta_valid[3]) < 3'(JOB_DEPTH);
  assign issue    = !phase && job_room
                    && (state == LOADS || (state == FINISH && trailer_room)
                        || ((state == ROWS || state == DRAINS) && pick_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      blk_take   <= 1'b0;
      pass       <= '0;
      group      <= '0;
      phase      <= 1'b0;
      row        <= '0;
      walk_last  <= 1'b0;
      km_bm_re   <= 1'b0;
      km_bm_addr <= '0;
    end else begin
      blk_take <= 1'b0;
      km_bm_re <= 1'b0;
      phase    <= issue;

      case (state)
        IDLE: begin
          if (blk_valid) begin
            blk_take <= 1'b1;
            if (blk_skip) begin
              state <= FINISH;
            end else begin
              state <= LOADS;
            end
            pass  <= '0;
            group <= '0;
          end
        end

        LOADS: begin
          if (phase) begin
            state <= ROWS;
          end
        end

        ROWS, DRAINS: begin
          if (issue) begin
            km_bm_re   <= 1'b1;
            km_bm_addr <= pick_line;
            row        <= pick_line;
            walk_last  <= pick_last;
          end
          if (phase && state == ROWS && group != 4'd0) begin
            km_bm_re   <= 1'b1;
            km_bm_addr <= row + line_offset(group);
          end
          if (phase && walk_last) begin
            if (state == DRAINS) begin
              state <= FINISH;
            end else if (group != 4'd8) begin
              group <= group + 4'd1;
              state <= LOADS;
            end else begin
              group <= '0;
              if (pass == 3'(PASSES - 1)) begin
                state <= DRAINS;
              end else begin
                pass  <= pass + 3'd1;
                state <= LOADS;
              end
            end
          end
        end

        default: begin
          if (issue) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign trailer_push = issue && state == FINISH;

  // JOB PIPELINE
  // A job issued in phase 0 reads its output line and then its input line, and is formed four cycles later.
  logic [1:0]  meta_kind   [4];
  logic        meta_center [4];   // group (0,0): both lines are the same
  logic        meta_later  [4];   // pass above 0
  logic [7:0]  meta_base   [4];   // first weight word of a load job
  logic [1:0]  issue_kind;
  logic [7:0]  issue_base;

  always_comb begin
    case (state)
      LOADS:   issue_kind = LOAD;
      ROWS:    issue_kind = PAIR;
      DRAINS:  issue_kind = DRAIN;
      default: issue_kind = TRAILER;
    endcase
  end

  assign issue_base = 8'(pass * PASS_WORDS) + 8'(tile_group(group) * GROUP_WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_valid <= '0;
    end else begin
      meta_valid <= {meta_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    meta_kind[0]   <= issue_kind;
    meta_center[0] <= group == 4'd0;
    meta_later[0]  <= pass != 3'd0;
    meta_base[0]   <= issue_base;
    for (int s = 1; s < 4; s++) begin
      meta_kind[s]   <= meta_kind[s-1];
      meta_center[s] <= meta_center[s-1];
      meta_later[s]  <= meta_later[s-1];
      meta_base[s]   <= meta_base[s-1];
    end
  end

  // BITMAP LINES
  // A group (0,0) job reads one line and keeps it as both lines.
  logic [39:0] out_line;
  logic [58:0] in_line;

  always_ff @(posedge clk) begin
    if (meta_valid[1] && (meta_kind[1] == PAIR || meta_kind[1] == DRAIN)) begin
      out_line <= km_bm_rdata[39:0];
    end
    if ((meta_valid[1] && meta_kind[1] == PAIR && meta_center[1])
        || (meta_valid[2] && meta_kind[2] == PAIR && !meta_center[2])) begin
      in_line <= km_bm_rdata[58:0];
    end
  end

  // JOB FORMATION
  // Each 32-bit segment of the pair mask is counted on its own, and the select stage adds the three
  // counts when it loads the job, because a 96-bit count did not fit in one cycle with the job FIFO
  // write. The masks are counted without the job kind, which selects only among finished counts.
  logic [1:0]           form_kind;
  logic [95:0]          pair_mask;
  logic [17:0]          pair_counts;
  logic [17:0]          form_counts;
  logic                 job_push;
  logic [JOB_WIDTH-1:0] job_word;

  assign form_kind   = meta_kind[3];
  assign pair_mask   = job_mask(PAIR, out_line[31:0], in_line[31:0], in_line[41], in_line[50]);
  assign pair_counts = {ones32(pair_mask[95:64]), ones32(pair_mask[63:32]), ones32(pair_mask[31:0])};

  always_comb begin
    case (form_kind)
      PAIR:    form_counts = pair_counts;
      DRAIN:   form_counts = {12'd0, ones32(out_line[31:0])};
      LOAD:    form_counts = {12'd0, 6'd6};
      default: form_counts = {12'd0, 6'd1};
    endcase
  end

  assign job_push = meta_valid[3] && (form_kind != PAIR || |pair_mask);
  assign job_word = {form_kind, meta_center[3], meta_later[3], form_counts,
                     out_line[31:0], out_line[39:32],
                     in_line[31:0], (form_kind == LOAD) ? meta_base[3] : in_line[39:32],
                     in_line[41], in_line[49:42], in_line[50], in_line[58:51]};

  // JOB FIFO
  logic                 job_empty;
  logic                 job_full;
  logic                 job_pop;
  logic [JOB_WIDTH-1:0] job_head;

  sce_fifo #(
    .WIDTH (JOB_WIDTH),
    .DEPTH (JOB_DEPTH)
  ) u_jobs (
    .clk       (clk),
    .rst       (rst),
    .push      (job_push),
    .push_data (job_word),
    .pop       (job_pop),
    .pop_data  (job_head),
    .empty     (job_empty),
    .full      (job_full),
    .count     (job_count)
  );

  logic [1:0]  head_kind;
  logic        head_center;
  logic        head_later;
  logic [17:0] head_counts;        // bits in the dx = +1, -1 and 0 segments
  logic [31:0] head_out_occupancy;
  logic [7:0]  head_out_base;
  logic [31:0] head_in_occupancy;
  logic [7:0]  head_in_base;
  logic        head_west;
  logic [7:0]  head_west_address;
  logic        head_east;
  logic [7:0]  head_east_address;

  assign {head_kind, head_center, head_later, head_counts,
          head_out_occupancy, head_out_base,
          head_in_occupancy, head_in_base,
          head_west, head_west_address, head_east, head_east_address} = job_head;

  // SELECT AND CLEAR
  // The mask loop closes through the prefix and one mux, so the last-bit test uses the count.
  logic        cur_valid;
  logic [95:0] cur_mask;
  logic [6:0]  cur_count;
  logic [1:0]  cur_kind;
  logic        cur_center;
  logic        cur_later;
  logic [31:0] cur_out_occupancy;
  logic [7:0]  cur_out_base;
  logic [31:0] cur_in_occupancy;
  logic [7:0]  cur_in_base;
  logic [7:0]  cur_west_address;
  logic [7:0]  cur_east_address;
  logic        sel_valid;
  logic        advance;
  logic        cur_free;
  logic        cur_load;
  logic [127:0] mask_prefix;
  logic [95:0] mask_below;
  logic [95:0] mask_onehot;
  logic [95:0] below_mask;
  logic        segment_0;
  logic        segment_1;
  logic [31:0] below_x;
  logic [31:0] below_in;
  logic        halo_west;
  logic        halo_east;
  logic [1:0]  select_offset;
  logic [2:0]  load_slot;

  assign advance  = cur_valid && (5'(pair_count) + 5'(sel_valid) + 5'(tok_push) < 5'(PAIR_DEPTH));
  assign cur_free = !cur_valid || (advance && cur_count == 7'd1);
  assign cur_load = cur_free && !job_empty;
  assign job_pop  = cur_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_count <= '0;
    end else if (cur_load) begin
      cur_valid <= 1'b1;
      cur_count <= 7'(head_counts[5:0]) + 7'(head_counts[11:6]) + 7'(head_counts[17:12]);
    end else if (cur_free) begin
      cur_valid <= 1'b0;
    end else if (advance) begin
      cur_count <= cur_count - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_mask <= job_mask(head_kind, head_out_occupancy, head_in_occupancy, head_west, head_east);
    end else if (advance) begin
      cur_mask <= cur_mask & mask_below;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_load) begin
      cur_kind          <= head_kind;
      cur_center        <= head_center;
      cur_later         <= head_later;
      cur_out_occupancy <= head_out_occupancy;
      cur_out_base      <= head_out_base;
      cur_in_occupancy  <= head_in_occupancy;
      cur_in_base       <= head_in_base;
      cur_west_address  <= head_west_address;
      cur_east_address  <= head_east_address;
    end
  end

  assign mask_prefix = any_below({32'd0, cur_mask});
  assign mask_below  = mask_prefix[95:0];
  assign mask_onehot = cur_mask & ~mask_below;
  assign below_mask  = ~(mask_below | cur_mask);
  assign segment_0   = |cur_mask[31:0];
  assign segment_1   = |cur_mask[63:32];

  always_comb begin
    if (segment_0) begin
      select_offset = 2'd1;
      below_x       = below_mask[31:0];
      below_in      = below_mask[31:0];
    end else if (segment_1) begin
      select_offset = 2'd0;
      below_x       = below_mask[63:32];
      below_in      = {1'b0, below_mask[63:33]};
    end else begin
      select_offset = 2'd2;
      below_x       = below_mask[95:64];
      below_in      = {below_mask[94:64], 1'b1};
    end
  end

  assign halo_west = !segment_0 && segment_1 && mask_onehot[32];
  assign halo_east = !segment_0 && !segment_1 && mask_onehot[95];

  always_comb begin
    load_slot = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (mask_onehot[i]) begin
        load_slot = 3'(i);
      end
    end
  end

  // SELECTED BIT
  logic [1:0]  sel_kind;
  logic [1:0]  sel_offset;
  logic        sel_first;
  logic        sel_send;
  logic        sel_halo;
  logic [7:0]  sel_halo_address;
  logic [31:0] sel_in_masked;
  logic [7:0]  sel_in_base;
  logic [31:0] sel_out_masked;
  logic [7:0]  sel_out_base;
  logic [2:0]  sel_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sel_kind         <= cur_kind;
      sel_offset       <= select_offset;
      sel_first        <= cur_kind == PAIR && cur_center && segment_0;
      sel_send         <= cur_kind == PAIR && cur_center && segment_0 && cur_later;
      sel_halo         <= halo_west || halo_east;
      sel_halo_address <= halo_west ? cur_west_address : cur_east_address;
      sel_in_masked    <= cur_in_occupancy & below_in;
      sel_in_base      <= cur_in_base;
      sel_out_masked   <= cur_out_occupancy & below_x;
      sel_out_base     <= cur_out_base;
      sel_slot         <= load_slot;
    end
  end

  // TOKEN
  // Popcounts and index adds take their own cycle, and the pair FIFO is written straight from these
  // registers, because the write fans out to all 16 entries.
  logic [7:0] load_address;
  logic [7:0] feature_address;

  if (COLUMNS == 4) begin : g_load_four
    assign load_address = sel_in_base + 8'(sel_slot);
  end else begin : g_load_two
    assign load_address = sel_in_base + 8'(sel_slot[2:1]);
  end

  always_comb begin
    if (sel_kind == LOAD) begin
      feature_address = load_address;
    end else if (sel_halo) begin
      feature_address = sel_halo_address;
    end else begin
      feature_address = base_plus_ones(sel_in_base, sel_in_masked);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_push <= 1'b0;
    end else begin
      tok_push <= sel_valid;
    end
  end

  always_ff @(posedge clk) begin
    tok_kind    <= sel_kind;
    tok_feature <= feature_address;
    tok_psum    <= base_plus_ones(sel_out_base, sel_out_masked);
    tok_offset  <= (sel_kind == LOAD) ? sel_slot[2:1] : sel_offset;
    tok_half    <= sel_slot[0];
    tok_first   <= sel_first;
    tok_send    <= sel_send;
  end

endmodule
