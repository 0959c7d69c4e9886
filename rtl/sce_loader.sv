// Packet decoder that writes the weight store, loads blocks and sends faces.
module sce_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // stream head
  input  logic         head_valid,
  input  logic [141:0] head_data,
  input  logic         head_header,
  input  logic [2:0]   head_kind,
  input  logic         head_last,
  input  logic [7:0]   head_row,
  input  logic         head_in_range,
  input  logic         head_own,
  input  logic [6:0]   head_own_row,
  output logic         head_pop,

  input  logic         cfg_west_present,
  input  logic         cfg_east_present,

  // buffer state
  input  logic         next_buf,
  input  logic         next_free,
  input  logic         blocks_pending,
  input  logic         load_room,
  input  logic         load_locked,       // halo store holds the loading buffer

  // buffer events
  output logic         load_buf,
  output logic         load_start,
  output logic [15:0]  load_number,
  output logic         load_west,
  output logic         load_east,
  output logic         load_store,
  output logic         load_own,
  output logic [6:0]   load_own_row,
  output logic         load_overflow,
  output logic         load_format,
  output logic         load_end,
  output logic         line_active,
  output logic [4:0]   line_y,            // rows below line z*18 + y are written
  output logic [3:0]   line_z,

  // loading buffer writes
  output logic         ld_ft_we,
  output logic [7:0]   ld_ft_addr,
  output logic [127:0] ld_ft_wdata,
  output logic         ld_bm_we,
  output logic [7:0]   ld_bm_addr,
  output logic [63:0]  ld_bm_wdata,

  // weight store writes
  output logic         wt_we,
  output logic [7:0]   wt_addr,
  output logic [255:0] wt_wdata,

  // faces
  output logic         w_tx_push,
  output logic [143:0] w_tx_word,
  input  logic         w_tx_ready,
  output logic         e_tx_push,
  output logic [143:0] e_tx_word,
  input  logic         e_tx_ready
);

  typedef enum logic [2:0] {
    OUTSIDE,
    WEIGHTS,
    BLOCK,
    RESERVED,
    FLUSH
  } state_t;

  localparam logic [8:0] WEIGHT_WORDS = 9'd432;
  localparam logic [7:0] ROWS         = 8'd180;

  localparam logic [2:0] KIND_WEIGHTS = 3'd0;
  localparam logic [2:0] KIND_BLOCK   = 3'd1;

  localparam logic [2:0] LINK_DATA       = 3'd0;
  localparam logic [2:0] LINK_FACE_START = 3'd1;
  localparam logic [2:0] LINK_FACE_END   = 3'd2;

  // STATE
  state_t      state;
  state_t      next_state;
  logic [8:0]  weight_index;           // words of the weight packet so far
  logic        load_buf_q;
  logic [15:0] number_q;
  logic        west_q;
  logic        east_q;
  logic        end_west;              // face end still to send
  logic        end_east;
  logic [7:0]  line_row_q;
  logic [4:0]  line_y_q;
  logic [3:0]  line_z_q;
  logic [31:0] line_bits;
  logic [8:0]  line_count;
  logic [8:0]  stream_count;
  logic        have_prev;
  logic [7:0]  prev_row;
  logic [4:0]  prev_x;

  // HEAD DECODE
  logic        is_header;
  logic [2:0]  kind;
  logic [4:0]  head_x;
  logic        in_order;
  logic        voxel_ok;
  logic        edge_west;
  logic        edge_east;

  assign is_header = head_header;
  assign kind      = head_kind;
  assign head_x    = head_data[132:128];
  assign in_order  = ~have_prev | ({head_row, head_x} > {prev_row, prev_x});
  assign voxel_ok  = head_in_range & in_order;
  assign edge_west = west_q & (head_x == 5'd0);
  assign edge_east = east_q & (head_x == 5'd31);

  // FACE REGISTER ROOM
  logic w_face_valid;
  logic e_face_valid;
  logic w_free;
  logic e_free;

  assign w_free = ~w_face_valid | w_tx_ready;
  assign e_free = ~e_face_valid | e_tx_ready;

  // DECISION
  logic pop;
  logic weight_start;
  logic weight_low;
  logic weight_write;
  logic block_start;
  logic line_write;
  logic store;
  logic overflow;
  logic format;
  logic finish;
  logic w_start;
  logic e_start;
  logic w_data;
  logic e_data;
  logic w_end;
  logic e_end;

  always_comb begin
    next_state   = state;
    pop          = 1'b0;
    weight_start = 1'b0;
    weight_low   = 1'b0;
    weight_write = 1'b0;
    block_start  = 1'b0;
    line_write   = 1'b0;
    store        = 1'b0;
    overflow     = 1'b0;
    format       = 1'b0;
    finish       = 1'b0;
    w_start      = 1'b0;
    e_start      = 1'b0;
    w_data       = 1'b0;
    e_data       = 1'b0;
    w_end        = 1'b0;
    e_end        = 1'b0;

    case (state)

      // Words outside a packet are dropped up to the next header.
      OUTSIDE: begin
        if (head_valid) begin
          if (!is_header) begin
            pop = 1'b1;
          end else if (kind == KIND_WEIGHTS) begin
            if (!blocks_pending) begin
              pop          = 1'b1;
              weight_start = 1'b1;
              if (!head_last) begin
                next_state = WEIGHTS;
              end
            end
          end else if (kind == KIND_BLOCK) begin
            if (next_free && (w_free || !cfg_west_present) && (e_free || !cfg_east_present)) begin
              pop         = 1'b1;
              block_start = 1'b1;
              w_start     = cfg_west_present;
              e_start     = cfg_east_present;
              if (head_last) begin
                next_state = FLUSH;
              end else begin
                next_state = BLOCK;
              end
            end
          end else begin
            pop = 1'b1;
            if (!head_last) begin
              next_state = RESERVED;
            end
          end
        end
      end

      // An even word holds the low half of a line and the odd word after it
      // writes the whole line, so a line without its second word is not written.
      WEIGHTS: begin
        if (head_valid) begin
          if (is_header) begin
            next_state = OUTSIDE;
          end else begin
            pop          = 1'b1;
            weight_low   = (weight_index != WEIGHT_WORDS) & ~weight_index[0];
            weight_write = (weight_index != WEIGHT_WORDS) & weight_index[0];
            if (head_last) begin
              next_state = OUTSIDE;
            end
          end
        end
      end

      RESERVED: begin
        if (head_valid) begin
          if (is_header) begin
            next_state = OUTSIDE;
          end else begin
            pop = 1'b1;
            if (head_last) begin
              next_state = OUTSIDE;
            end
          end
        end
      end

      BLOCK: begin
        if (head_valid && !load_locked) begin
          if (is_header) begin
            format     = 1'b1;
            next_state = FLUSH;
          end else if (!voxel_ok) begin
            pop    = 1'b1;
            format = 1'b1;
            if (head_last) begin
              next_state = FLUSH;
            end
          end else if (head_row != line_row_q) begin
            line_write = 1'b1;
          end else if ((!edge_west || w_free) && (!edge_east || e_free)) begin
            pop      = 1'b1;
            store    = load_room;
            overflow = ~load_room;
            w_data   = edge_west;
            e_data   = edge_east;
            if (head_last) begin
              next_state = FLUSH;
            end
          end
        end
      end

      FLUSH: begin
        line_write = ~load_locked & (line_row_q != ROWS);
        w_end      = end_west & w_free;
        e_end      = end_east & e_free;
        if (line_row_q == ROWS && !end_west && !end_east) begin
          finish     = 1'b1;
          next_state = OUTSIDE;
        end
      end

      default: begin
        next_state = OUTSIDE;
      end

    endcase
  end

  assign head_pop = pop;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= OUTSIDE;
      weight_index <= '0;
      load_buf_q   <= 1'b0;
      number_q     <= '0;
      west_q       <= 1'b0;
      east_q       <= 1'b0;
      end_west     <= 1'b0;
      end_east     <= 1'b0;
    end else begin
      state <= next_state;

      if (weight_start) begin
        weight_index <= '0;
      end else if (weight_low || weight_write) begin
        weight_index <= weight_index + 9'd1;
      end

      if (block_start) begin
        load_buf_q <= next_buf;
        number_q   <= head_data[15:0];
        west_q     <= cfg_west_present;
        east_q     <= cfg_east_present;
        end_west   <= cfg_west_present;
        end_east   <= cfg_east_present;
      end else begin
        if (w_end) begin
          end_west <= 1'b0;
        end
        if (e_end) begin
          end_east <= 1'b0;
        end
      end
    end
  end

  // LINE BUILDER
  always_ff @(posedge clk) begin
    if (rst) begin
      line_row_q   <= '0;
      line_y_q     <= '0;
      line_z_q     <= '0;
      line_bits    <= '0;
      line_count   <= '0;
      stream_count <= '0;
      have_prev    <= 1'b0;
      prev_row     <= '0;
      prev_x       <= '0;
    end else begin
      if (block_start) begin
        line_row_q   <= '0;
        line_y_q     <= '0;
        line_z_q     <= '0;
        line_bits    <= '0;
        line_count   <= '0;
        stream_count <= '0;
        have_prev    <= 1'b0;
      end else if (line_write) begin
        line_row_q <= line_row_q + 8'd1;
        line_y_q   <= (line_y_q == 5'd17) ? 5'd0 : line_y_q + 5'd1;
        line_z_q   <= (line_y_q == 5'd17) ? line_z_q + 4'd1 : line_z_q;
        line_bits  <= '0;
        line_count <= stream_count;
      end else if (store) begin
        line_bits[head_x] <= 1'b1;
        stream_count      <= stream_count + 9'd1;
      end

      if (store || overflow) begin
        have_prev <= 1'b1;
        prev_row  <= head_row;
        prev_x    <= head_x;
      end
    end
  end

  // BUFFER EVENTS
  assign load_buf      = load_buf_q;
  assign load_start    = block_start;
  assign load_number   = head_data[15:0];
  assign load_west     = cfg_west_present;
  assign load_east     = cfg_east_present;
  assign load_store    = store;
  assign load_own      = head_own;
  assign load_own_row  = head_own_row;
  assign load_overflow = overflow;
  assign load_format   = format;
  assign load_end      = finish;
  assign line_active   = (state == BLOCK) | (state == FLUSH);
  assign line_y        = line_y_q;
  assign line_z        = line_z_q;

  // BITMAP WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      ld_bm_we <= 1'b0;
    end else begin
      ld_bm_we <= line_write;
    end
  end

  always_ff @(posedge clk) begin
    if (line_write) begin
      ld_bm_addr  <= line_row_q;
      ld_bm_wdata <= {23'd0, line_count, line_bits};
    end
  end

  // FEATURE WRITE
  // The feature and weight copies of the input word are separate registers,
  // one placed by the feature macros and one by the weight macros.
  logic         ft_clk;
  logic         wt_low_clk;
  logic         wt_high_clk;
  logic [127:0] wt_low_half;
  logic [127:0] wt_high_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_ft_we <= 1'b0;
      wt_we    <= 1'b0;
    end else begin
      ld_ft_we <= store;
      wt_we    <= weight_write;
    end
  end

  sce_clock_gate u_ft_gate (
    .clk         (clk),
    .enable      (store | rst),
    .test_enable (scan_en),
    .gated_clk   (ft_clk)
  );

  always_ff @(posedge ft_clk) begin
    ld_ft_addr  <= stream_count[7:0];
    ld_ft_wdata <= head_data[127:0];
  end

  // WEIGHT WRITE
  sce_clock_gate u_wt_low_gate (
    .clk         (clk),
    .enable      (weight_low | rst),
    .test_enable (scan_en),
    .gated_clk   (wt_low_clk)
  );

  always_ff @(posedge wt_low_clk) begin
    wt_low_half <= head_data[127:0];
  end

  sce_clock_gate u_wt_high_gate (
    .clk         (clk),
    .enable      (weight_write | rst),
    .test_enable (scan_en),
    .gated_clk   (wt_high_clk)
  );

  always_ff @(posedge wt_high_clk) begin
    wt_addr      <= weight_index[8:1];
    wt_high_half <= head_data[127:0];
  end

  assign wt_wdata = {wt_high_half, wt_low_half};

  // FACE WORDS
  logic         w_load;
  logic         e_load;
  logic         w_face_clk;
  logic         e_face_clk;
  logic [143:0] start_word;
  logic [143:0] data_word;
  logic [143:0] end_word;

  assign w_load     = w_start | w_data | w_end;
  assign e_load     = e_start | e_data | e_end;
  assign start_word = {4'd0, LINK_FACE_START, 121'd0, head_data[15:0]};
  assign data_word  = {4'd0, LINK_DATA, head_data[141:138], head_data[137:133], head_data[127:0]};
  assign end_word   = {4'd0, LINK_FACE_END, 121'd0, number_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      w_face_valid <= 1'b0;
      e_face_valid <= 1'b0;
    end else begin
      w_face_valid <= w_load | (w_face_valid & ~w_tx_ready);
      e_face_valid <= e_load | (e_face_valid & ~e_tx_ready);
    end
  end

  sce_clock_gate u_w_face_gate (
    .clk         (clk),
    .enable      (w_load | rst),
    .test_enable (scan_en),
    .gated_clk   (w_face_clk)
  );

  always_ff @(posedge w_face_clk) begin
    w_tx_word <= w_start ? start_word : (w_end ? end_word : data_word);
  end

  sce_clock_gate u_e_face_gate (
    .clk         (clk),
    .enable      (e_load | rst),
    .test_enable (scan_en),
    .gated_clk   (e_face_clk)
  );

  always_ff @(posedge e_face_clk) begin
    e_tx_word <= e_start ? start_word : (e_end ? end_word : data_word);
  end

  assign w_tx_push = w_face_valid;
  assign e_tx_push = e_face_valid;

endmodule
