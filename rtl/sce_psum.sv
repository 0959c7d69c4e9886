// Psum read-add-write and capture of the output words.
module sce_psum #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  sum_valid,
  input  logic [1:0]            sum_kind,
  input  logic                  sum_last,
  input  logic                  sum_first,
  input  logic                  sum_send,
  input  logic [7:0]            sum_address,
  input  logic [COLUMNS*36-1:0] partial_sums,
  input  logic                  trailer_push,
  input  logic [15:0]           trailer_number,
  input  logic [8:0]            trailer_count,
  input  logic [3:0]            trailer_flags,
  output logic                  trailer_room,
  output logic                  ps_ce,
  output logic                  ps_we,
  output logic [7:0]            ps_addr,
  output logic [127:0]          ps_wdata,
  input  logic [127:0]          ps_rdata,
  output logic                  word_push,
  output logic [127:0]          word_data,
  output logic                  word_last,
  output logic                  done_valid,
  output logic [15:0]           done_number,
  output logic [3:0]            done_flags
);

  localparam int SUM_BITS = 32 * COLUMNS;

  localparam logic [1:0] PAIR    = 2'd1;
  localparam logic [1:0] DRAIN   = 2'd2;
  localparam logic [1:0] TRAILER = 2'd3;

  // S6 EAST COPY
  logic                  east_valid;
  logic [1:0]            east_kind;
  logic                  east_last;
  logic                  east_first;
  logic                  east_send;
  logic [7:0]            east_address;
  logic                  east_clk;
  logic [COLUMNS*36-1:0] east_sums;

  always_ff @(posedge clk) begin
    if (rst) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_kind    <= sum_kind;
    east_last    <= sum_last;
    east_first   <= sum_first;
    east_send    <= sum_send;
    east_address <= sum_address;
  end

  sce_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (rst || (sum_valid && sum_kind == PAIR)),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_sums <= partial_sums;
  end

  // S7 BOTH HALVES
  // Half 0 loads the sum of its two partial sums, and half 1 adds its own to it in the cycle that issues
  // the psum read.
  logic                  half_clk;
  logic [COLUMNS*20-1:0] half_sums;
  logic [19:0]           half_low   [COLUMNS];
  logic [19:0]           half_high  [COLUMNS];
  logic [19:0]           half_prior [COLUMNS];
  logic                  entry_write;
  logic                  entry_first;
  logic                  entry_capture;
  logic                  entry_trailer;
  logic [7:0]            entry_address;
  logic                  entry_read;

  sce_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (rst || (east_valid && east_kind == PAIR)),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      half_low[c]   = {{2{east_sums[36*c+17]}}, east_sums[36*c+:18]};
      half_high[c]  = {{2{east_sums[36*c+35]}}, east_sums[36*c+18+:18]};
      half_prior[c] = east_last ? half_sums[20*c+:20] : 20'd0;
    end
  end

  always_ff @(posedge half_clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      half_sums[20*c+:20] <= half_prior[c] + half_low[c] + half_high[c];
    end
  end

  assign entry_read = east_valid && east_last
                      && (east_kind == DRAIN || (east_kind == PAIR && (!east_first || east_send)));

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write   <= 1'b0;
      entry_capture <= 1'b0;
      entry_trailer <= 1'b0;
    end else begin
      entry_write   <= east_valid && east_last && east_kind == PAIR;
      entry_capture <= east_valid && east_last && (east_kind == DRAIN || (east_kind == PAIR && east_send));
      entry_trailer <= east_valid && east_kind == TRAILER;
    end
  end

  always_ff @(posedge clk) begin
    entry_first   <= east_first;
    entry_address <= east_address;
  end

  // PSUM PORT
  // Read data passes only the add and one 2:1 mux on its way to the write data. A first touch writes the sum alone.
  logic [SUM_BITS-1:0] entry_sums;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      if (entry_first) begin
        entry_sums[32*c+:32] = {{12{half_sums[20*c+19]}}, half_sums[20*c+:20]};
      end else begin
        entry_sums[32*c+:32] = ps_rdata[32*c+:32] + {{12{half_sums[20*c+19]}}, half_sums[20*c+:20]};
      end
    end
  end

  assign ps_ce    = entry_read || entry_write;
  assign ps_we    = entry_write;
  assign ps_addr  = entry_write ? entry_address : east_address;
  assign ps_wdata = 128'(entry_sums);

  // TRAILER WORDS
  // Each block's trailer word waits here from its trailer job until its trailer token reaches S7.
  logic        trailer_full;
  logic        trailer_empty;
  logic [28:0] trailer_head;
  logic [1:0]  trailer_level;

  sce_fifo #(
    .WIDTH (29),
    .DEPTH (2)
  ) u_trailers (
    .clk       (clk),
    .rst       (rst),
    .push      (trailer_push),
    .push_data ({trailer_flags, trailer_count, trailer_number}),
    .pop       (entry_trailer),
    .pop_data  (trailer_head),
    .empty     (trailer_empty),
    .full      (trailer_full),
    .count     (trailer_level)
  );

  assign trailer_room = !trailer_full;

  // S8 OUTPUT WORD
  logic         word_clk;
  logic [127:0] word_next;

  always_comb begin
    if (entry_trailer) begin
      word_next = {92'd0, trailer_head[28:25], 7'd0, trailer_head[24:0]};
    end else begin
      word_next = 128'(ps_rdata[SUM_BITS-1:0]);
    end
  end

  sce_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst || entry_capture || entry_trailer),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= word_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_push <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_push <= entry_capture || entry_trailer;
      word_last <= entry_trailer;
    end
  end

  assign done_valid  = word_push && word_last;
  assign done_number = word_data[15:0];
  assign done_flags  = word_data[35:32];

endmodule
