// Received faces into the loading buffers, with halo fields set by read-modify-write.
module sce_halo_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // receive FIFO heads, per side: 0 west, 1 east
  input  logic [1:0]        rx_valid,
  input  logic [1:0][139:0] rx_word,
  output logic [1:0]        rx_pop,
  input  logic [1:0]        link_init,
  input  logic [1:0]        bound_load,       // acknowledge with a lost-face bound
  input  logic [1:0][15:0]  bound_number,

  // buffer state
  input  logic              oldest_buf,
  input  logic [1:0]        wait_west,
  input  logic [1:0]        wait_east,
  input  logic [1:0]        stream_done,
  input  logic [1:0]        room,
  input  logic [1:0][15:0]  number,
  input  logic              number_load,      // a block header writes a buffer's number
  input  logic [1:0][7:0]   halo_addr,
  input  logic              line_active,
  input  logic              line_buf,
  input  logic [4:0]        line_y,           // rows below line z*18 + y are written
  input  logic [3:0]        line_z,

  // buffer events
  output logic              halo_buf,
  output logic              halo_store,
  output logic              halo_overflow,
  output logic              halo_busy,
  output logic              halo_lock,
  output logic [1:0]        close,
  output logic [1:0]        close_buf,
  output logic [1:0]        close_lost,

  // macro port requests on halo_buf
  output logic              hs_ft_we,
  output logic [7:0]        hs_ft_addr,
  output logic [127:0]      hs_ft_wdata,
  output logic              hs_bm_ce,
  output logic              hs_bm_we,
  output logic [7:0]        hs_bm_addr,
  output logic [63:0]       hs_bm_wdata,
  input  logic [63:0]       bm0_rdata,
  input  logic [63:0]       bm1_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    STORE,
    DROP
  } side_state_t;

  localparam logic [2:0] LINK_DATA       = 3'd0;
  localparam logic [2:0] LINK_FACE_START = 3'd1;
  localparam logic [2:0] LINK_FACE_END   = 3'd2;

  // The read-modify-write runs CHECK, READ, CAPTURE and WRITE. The loader is
  // held off the buffer from CHECK to CAPTURE, because its writes are issued
  // a cycle ahead and the budget check needs a quiet count.
  typedef enum logic [2:0] {
    RMW_IDLE,
    RMW_CHECK,
    RMW_READ,
    RMW_CAPTURE,
    RMW_WRITE
  } rmw_step_t;

  // SIDE STATE
  side_state_t side_state [2];
  side_state_t side_next [2];
  logic [1:0]  side_buf;
  logic [1:0]  side_open;

  // WORD DECODE
  logic [2:0]  word_type [2];
  logic [7:0]  word_row [2];
  logic [1:0]  word_in_range;
  logic [1:0]  word_written;
  logic [1:0]  written_q;
  logic [1:0]  target_valid;
  logic [1:0]  target_buf;

  for (genvar s = 0; s < 2; s++) begin : g_decode
    logic [4:0] word_y;
    logic [3:0] word_z;
    logic [1:0] waits;

    assign word_type[s]     = rx_word[s][139:137];
    assign word_y           = rx_word[s][132:128];
    assign word_z           = rx_word[s][136:133];
    assign word_row[s]      = {word_z, 4'b0000} + {3'b000, word_z, 1'b0} + {3'b000, word_y};
    assign word_in_range[s] = (word_y <= 5'd17) & (word_z <= 4'd9);

    // A halo voxel waits until the loader has written its row's line. The
    // loader's position is compared as (z, y), which keeps the row adder off
    // this check.
    assign word_written[s] = stream_done[side_buf[s]] |
                             (line_active & (line_buf == side_buf[s]) &
                              ((line_z > word_z) | ((line_z == word_z) & (line_y > word_y))));

    // The awaited face belongs to the oldest block waiting for this side.
    assign waits           = (s == 0) ? wait_west : wait_east;
    assign target_valid[s] = |waits;
    assign target_buf[s]   = waits[oldest_buf] ? oldest_buf : ~oldest_buf;
  end

  // FACE START COMPARISON
  // The head word's block number is compared with the awaited block's number
  // one cycle ahead, so the face decision and the pop start from registers.
  // The result counts only when the same word was at the head in the cycle
  // before and the awaited block stayed the same: a block header writes a
  // number and sets wait bits, and a close clears one. A release changes
  // nothing here, because a released block waits for no face. A face start
  // therefore waits one cycle, or two after a newer face start closes a face.
  logic [1:0] start_equal_q;
  logic [1:0] start_older_q;
  logic [1:0] compared_q;

  for (genvar s = 0; s < 2; s++) begin : g_compare
    logic [15:0] difference [2];
    logic [1:0]  equal;
    logic [1:0]  older;

    // both buffers compared, then the awaited one picked
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign difference[b] = rx_word[s][15:0] - number[b];
      assign equal[b]      = (rx_word[s][15:0] == number[b]);
      assign older[b]      = difference[b][15];
    end

    always_ff @(posedge clk) begin
      start_equal_q[s] <= equal[target_buf[s]];
      start_older_q[s] <= older[target_buf[s]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compared_q <= '0;
    end else begin
      compared_q <= rx_valid & ~rx_pop & ~link_init & ~close & ~{2{number_load}};
    end
  end

  // LOST-FACE BOUND
  // Every awaited face of a block at or older than the bound was sent before
  // the neighbor's acknowledge and is closed as lost. The bound ends once the
  // awaited block is newer, so a wrap of the block number never reaches it.
  // It is compared one cycle ahead, like a face start.
  logic [1:0]  bound_valid_q;
  logic [15:0] bound_q [2];
  logic [1:0]  bound_covers_q;
  logic [1:0]  bound_compared_q;
  logic [1:0]  bound_check;
  logic [1:0]  bound_close;
  logic [1:0]  bound_clear;

  for (genvar s = 0; s < 2; s++) begin : g_bound
    logic [15:0] difference [2];
    logic [1:0]  covers;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
      assign difference[b] = number[b] - bound_q[s];
      assign covers[b]     = difference[b][15] | (difference[b] == 16'd0);
    end

    always_ff @(posedge clk) begin
      bound_covers_q[s] <= covers[target_buf[s]];
    end

    assign bound_check[s] = bound_valid_q[s] & bound_compared_q[s] & target_valid[s];
    assign bound_close[s] = bound_check[s] & bound_covers_q[s] & (side_state[s] != STORE);
    assign bound_clear[s] = bound_check[s] & ~bound_covers_q[s];

    always_ff @(posedge clk) begin
      if (rst) begin
        bound_valid_q[s] <= 1'b0;
        bound_q[s]       <= '0;
      end else if (bound_load[s]) begin
        bound_valid_q[s] <= 1'b1;
        bound_q[s]       <= bound_number[s];
      end else if (bound_clear[s]) begin
        bound_valid_q[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_compared_q <= '0;
    end else begin
      bound_compared_q <= bound_valid_q & ~bound_load & ~close & ~{2{number_load}};
    end
  end

  // LINE CHECK
  // The line check is registered the same way, which costs a data word one
  // cycle at the head. A stale result cannot be wrong: while a face is stored,
  // its block's buffer is not released, so the loader's line position there
  // only moves forward.
  always_ff @(posedge clk) begin
    if (rst) begin
      written_q <= '0;
    end else begin
      written_q <= word_written & rx_valid & ~rx_pop & ~link_init;
    end
  end

  // ENGINE GRANT
  rmw_step_t step;
  logic      engine_free;
  logic      last_side;
  logic      rmw_side;
  logic      rmw_buf;
  logic      start;
  logic      start_side;
  logic [1:0] request;
  logic [1:0] grant;

  assign engine_free = (step == RMW_IDLE) | (step == RMW_WRITE);

  for (genvar s = 0; s < 2; s++) begin : g_request
    assign request[s] = rx_valid[s] & ~link_init[s] & (side_state[s] == STORE) &
                        (word_type[s] == LINK_DATA) & word_in_range[s] & written_q[s];
  end

  assign grant[0]   = engine_free & request[0] & (~request[1] | last_side);
  assign grant[1]   = engine_free & request[1] & (~request[0] | ~last_side);
  assign start      = |grant;
  assign start_side = grant[1];

  // FACE MATCHING
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_next[s]  = side_state[s];
      side_open[s]  = 1'b0;
      rx_pop[s]     = 1'b0;
      close[s]      = 1'b0;
      close_lost[s] = 1'b0;
      close_buf[s]  = side_buf[s];

      // A link init closes the open face as lost; the link drops the rest.
      if (link_init[s]) begin
        close[s]      = (side_state[s] == STORE);
        close_lost[s] = 1'b1;
        side_next[s]  = IDLE;
      end else if (bound_close[s]) begin
        // A close by the bound takes the cycle alone, so it never meets a pop
        // or a face start decision.
        close[s]      = 1'b1;
        close_lost[s] = 1'b1;
        close_buf[s]  = target_buf[s];
      end else if (rx_valid[s]) begin
        case (side_state[s])

          // Face start: equal stores, older drops, newer closes the awaited face.
          IDLE: begin
            if (word_type[s] != LINK_FACE_START) begin
              rx_pop[s] = 1'b1;
            end else if (target_valid[s] && compared_q[s]) begin
              if (start_equal_q[s]) begin
                rx_pop[s]    = 1'b1;
                side_open[s] = 1'b1;
                side_next[s] = STORE;
              end else if (start_older_q[s]) begin
                rx_pop[s]    = 1'b1;
                side_next[s] = DROP;
              end else begin
                close[s]      = 1'b1;
                close_lost[s] = 1'b1;
                close_buf[s]  = target_buf[s];
              end
            end
          end

          STORE: begin
            if (word_type[s] == LINK_DATA) begin
              rx_pop[s] = grant[s] | ~word_in_range[s];
            end else if (word_type[s] == LINK_FACE_END) begin
              rx_pop[s]    = 1'b1;
              close[s]     = 1'b1;
              side_next[s] = IDLE;
            end else if (word_type[s] == LINK_FACE_START) begin
              close[s]      = 1'b1;
              close_lost[s] = 1'b1;
              side_next[s]  = IDLE;
            end else begin
              rx_pop[s] = 1'b1;
            end
          end

          DROP: begin
            if (word_type[s] == LINK_FACE_START) begin
              side_next[s] = IDLE;
            end else begin
              rx_pop[s] = 1'b1;
              if (word_type[s] == LINK_FACE_END) begin
                side_next[s] = IDLE;
              end
            end
          end

          default: begin
            side_next[s] = IDLE;
          end

        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      side_state[0] <= IDLE;
      side_state[1] <= IDLE;
      side_buf      <= '0;
    end else begin
      side_state[0] <= side_next[0];
      side_state[1] <= side_next[1];
      for (int s = 0; s < 2; s++) begin
        if (side_open[s]) begin
          side_buf[s] <= target_buf[s];
        end
      end
    end
  end

  // READ-MODIFY-WRITE ENGINE
  logic [7:0]        rmw_row;
  logic [7:0]        rmw_addr;
  logic [1:0][127:0] rmw_feature;     // per side
  logic [63:0]       rmw_line;
  logic [63:0]       merged_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      step      <= RMW_IDLE;
      last_side <= 1'b0;
      rmw_side  <= 1'b0;
      rmw_buf   <= 1'b0;
      rmw_row   <= '0;
      rmw_addr  <= '0;
    end else begin
      case (step)
        RMW_CHECK: begin
          if (room[rmw_buf]) begin
            step <= RMW_READ;
          end else begin
            step <= RMW_IDLE;
          end
          rmw_addr <= halo_addr[rmw_buf];
        end
        RMW_READ: begin
          step <= RMW_CAPTURE;
        end
        RMW_CAPTURE: begin
          step <= RMW_WRITE;
        end
        default: begin
          if (start) begin
            step <= RMW_CHECK;
          end else begin
            step <= RMW_IDLE;
          end
        end
      endcase

      if (start) begin
        last_side <= start_side;
        rmw_side  <= start_side;
        rmw_buf   <= side_buf[start_side];
        rmw_row   <= word_row[start_side];
      end
    end
  end

  // Each side captures its own feature word, so the grant only gates a clock
  // and never selects among 128 bits late in the cycle. The macro write
  // selects the side from rmw_side, a register.
  for (genvar s = 0; s < 2; s++) begin : g_feature
    logic         feature_clk;
    logic [127:0] feature;

    sce_clock_gate u_feature_gate (
      .clk         (clk),
      .enable      (grant[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (feature_clk)
    );

    always_ff @(posedge feature_clk) begin
      feature <= rx_word[s][127:0];
    end

    assign rmw_feature[s] = feature;
  end

  always_ff @(posedge clk) begin
    if (step == RMW_CAPTURE) begin
      rmw_line <= rmw_buf ? bm1_rdata : bm0_rdata;
    end
  end

  // Only this side's halo field changes; the other side's field and the
  // loader's occupancy and count are written back as read.
  always_comb begin
    merged_line = rmw_line;
    if (rmw_side) begin
      merged_line[50]    = 1'b1;
      merged_line[58:51] = rmw_addr;
    end else begin
      merged_line[41]    = 1'b1;
      merged_line[49:42] = rmw_addr;
    end
  end

  // BUFFER EVENTS AND PORTS
  assign halo_buf      = rmw_buf;
  assign halo_store    = (step == RMW_CHECK) & room[rmw_buf];
  assign halo_overflow = (step == RMW_CHECK) & ~room[rmw_buf];
  assign halo_busy     = (step != RMW_IDLE);
  assign halo_lock     = (step == RMW_CHECK) | (step == RMW_READ) | (step == RMW_CAPTURE);

  assign hs_ft_we    = (step == RMW_READ);
  assign hs_ft_addr  = rmw_addr;
  assign hs_ft_wdata = rmw_feature[rmw_side];
  assign hs_bm_ce    = (step == RMW_READ) | (step == RMW_WRITE);
  assign hs_bm_we    = (step == RMW_WRITE);
  assign hs_bm_addr  = rmw_row;
  assign hs_bm_wdata = merged_line;

endmodule
