// Token issue, stationary tiles, multipliers and column sums of the array.
module sce_array #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  tok_valid,
  input  logic [1:0]            tok_kind,
  input  logic [7:0]            tok_feature,
  input  logic [7:0]            tok_psum,
  input  logic [1:0]            tok_offset,
  input  logic                  tok_half,
  input  logic                  tok_first,
  input  logic                  tok_send,
  output logic                  tok_pop,
  input  logic                  word_freed,
  output logic                  blk_release,
  output logic                  ar_ft_re,
  output logic [7:0]            ar_ft_addr,
  input  logic [127:0]          ar_ft_rdata,
  output logic                  wt_re,
  output logic [7:0]            wt_raddr,
  input  logic [255:0]          wt_rdata,
  output logic                  sum_valid,
  output logic [1:0]            sum_kind,
  output logic                  sum_last,
  output logic                  sum_first,
  output logic                  sum_send,
  output logic [7:0]            sum_address,
  output logic [COLUMNS*36-1:0] partial_sums    // two 18-bit sums of four rows a column
);

  localparam int TILE_BITS    = 64 * COLUMNS;
  localparam int OUTPUT_SLOTS = 8;

  localparam logic [1:0] LOAD    = 2'd0;
  localparam logic [1:0] PAIR    = 2'd1;
  localparam logic [1:0] DRAIN   = 2'd2;
  localparam logic [1:0] TRAILER = 2'd3;

  // S0 ISSUE
  // A token that sends a word starts only with a free output slot, so nothing stalls after S0.
  logic       second;       // second cycle of a pair or drain
  logic [3:0] slots_used;   // output words reserved and not yet taken from the output FIFO
  logic       two_cycle;
  logic       sends_word;
  logic       start_ok;
  logic       issue;
  logic       finishes;

  assign two_cycle  = tok_kind == PAIR || tok_kind == DRAIN;
  assign sends_word = (tok_kind == PAIR && tok_send) || tok_kind == DRAIN || tok_kind == TRAILER;
  assign start_ok   = !sends_word || slots_used != 4'(OUTPUT_SLOTS);
  assign issue      = tok_valid && (second || start_ok);
  assign finishes   = second || !two_cycle;
  assign tok_pop    = issue && finishes;

  always_ff @(posedge clk) begin
    if (rst) begin
      second      <= 1'b0;
      slots_used  <= '0;
      blk_release <= 1'b0;
    end else begin
      second      <= issue && two_cycle && !second;
      slots_used  <= slots_used + 4'(issue && !second && sends_word) - 4'(word_freed);
      blk_release <= issue && tok_kind == TRAILER;
    end
  end

  assign ar_ft_re   = issue && !second && tok_kind == PAIR;
  assign ar_ft_addr = tok_feature;
  assign wt_re      = issue && tok_kind == LOAD;
  assign wt_raddr   = tok_feature;

  // CONTROL PIPELINE
  // Stage s holds the micro-op that left S0 s cycles ago. The first cycle of a drain does nothing.
  logic [5:1] stage_valid;
  logic [1:0] stage_kind    [1:5];
  logic [5:1] stage_last;
  logic [5:1] stage_first;
  logic [5:1] stage_send;
  logic [7:0] stage_address [1:5];
  logic [2:0] stage_slot    [1:2];   // tile slot (dx+1)*2 + h

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= issue && (tok_kind != DRAIN || second);
      stage_valid[2] <= stage_valid[1] && stage_kind[1] != LOAD;
      stage_valid[5:3] <= stage_valid[4:2];
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[1]    <= tok_kind;
    stage_last[1]    <= finishes;
    stage_first[1]   <= tok_first;
    stage_send[1]    <= tok_send;
    stage_address[1] <= tok_psum;
    stage_slot[1]    <= {tok_offset, (tok_kind == LOAD) ? tok_half : second};
    stage_slot[2]    <= stage_slot[1];
    for (int s = 2; s <= 5; s++) begin
      stage_kind[s]    <= stage_kind[s-1];
      stage_last[s]    <= stage_last[s-1];
      stage_first[s]   <= stage_first[s-1];
      stage_send[s]    <= stage_send[s-1];
      stage_address[s] <= stage_address[s-1];
    end
  end

  // STATIONARY TILES
  logic [TILE_BITS-1:0] tile_word;
  logic [TILE_BITS-1:0] tiles [6];

  if (COLUMNS == 4) begin : g_word_four
    assign tile_word = wt_rdata;
  end else begin : g_word_two
    assign tile_word = stage_slot[1][0] ? wt_rdata[255:128] : wt_rdata[127:0];
  end

  for (genvar k = 0; k < 6; k++) begin : g_tile
    logic                 tile_clk;
    logic [TILE_BITS-1:0] tile;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (stage_valid[1] && stage_kind[1] == LOAD && stage_slot[1] == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile <= tile_word;
    end

    assign tiles[k] = tile;
  end

  // FEATURE LINE
  logic         line_clk;
  logic [127:0] feature_line;

  sce_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (rst || (stage_valid[1] && stage_kind[1] == PAIR && !stage_slot[1][0])),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    feature_line <= ar_ft_rdata;
  end

  // S3 OPERANDS
  logic                 operand_clk;
  logic [63:0]          operand_features;
  logic [TILE_BITS-1:0] operand_weights;

  sce_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (rst || (stage_valid[2] && stage_kind[2] == PAIR)),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_features <= stage_slot[2][0] ? feature_line[127:64] : feature_line[63:0];
    operand_weights  <= tiles[stage_slot[2]];
  end

  // S4 PRODUCTS
  logic               product_clk;
  logic signed [15:0] products [8*COLUMNS];

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst || (stage_valid[3] && stage_kind[3] == PAIR)),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // Tile byte 8c + r is column c, input row r.
  always_ff @(posedge product_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < 8; r++) begin
        products[8*c+r] <= $signed(operand_features[8*r+:8]) * $signed(operand_weights[8*(8*c+r)+:8]);
      end
    end
  end

  // S5 COLUMN SUMS
  // Two adder levels are taken here and the third is folded into the half-sum add of the psum path,
  // because all three did not fit in one cycle after placement.
  logic               column_clk;
  logic signed [16:0] level_1 [4*COLUMNS];
  logic signed [17:0] level_2 [2*COLUMNS];

  sce_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (rst || (stage_valid[4] && stage_kind[4] == PAIR)),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_comb begin
    for (int i = 0; i < 4 * COLUMNS; i++) begin
      level_1[i] = 17'(products[2*i]) + 17'(products[2*i+1]);
    end
    for (int i = 0; i < 2 * COLUMNS; i++) begin
      level_2[i] = 18'(level_1[2*i]) + 18'(level_1[2*i+1]);
    end
  end

  always_ff @(posedge column_clk) begin
    for (int i = 0; i < 2 * COLUMNS; i++) begin
      partial_sums[18*i+:18] <= level_2[i];
    end
  end

  assign sum_valid   = stage_valid[5];
  assign sum_kind    = stage_kind[5];
  assign sum_last    = stage_last[5];
  assign sum_first   = stage_first[5];
  assign sum_send    = stage_send[5];
  assign sum_address = stage_address[5];

endmodule
