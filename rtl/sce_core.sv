// Compute core from the block hand-over to the output stream pins.
module sce_core #(
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         blk_valid,
  input  logic [15:0]  blk_number,
  input  logic [3:0]   blk_flags,
  input  logic [8:0]   blk_out_count,
  input  logic [127:0] blk_rows,
  output logic         blk_take,
  output logic         blk_release,
  output logic         km_bm_re,
  output logic [7:0]   km_bm_addr,
  input  logic [63:0]  km_bm_rdata,
  output logic         ar_ft_re,
  output logic [7:0]   ar_ft_addr,
  input  logic [127:0] ar_ft_rdata,
  output logic         wt_re,
  output logic [7:0]   wt_raddr,
  input  logic [255:0] wt_rdata,
  output logic         ps_ce,
  output logic         ps_we,
  output logic [7:0]   ps_addr,
  output logic [127:0] ps_wdata,
  input  logic [127:0] ps_rdata,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,
  output logic         done_valid,
  output logic [15:0]  done_number,
  output logic [3:0]   done_flags,
  output logic         u_output_port_valid   // for the block timer
);

  // KERNEL MAP
  logic        km_push;
  logic [1:0]  km_kind;
  logic [7:0]  km_feature;
  logic [7:0]  km_psum;
  logic [1:0]  km_offset;
  logic        km_half;
  logic        km_first;
  logic        km_send;
  logic        trailer_room;
  logic        trailer_push;
  logic [15:0] trailer_number;
  logic [8:0]  trailer_count;
  logic [3:0]  trailer_flags;
  logic [4:0]  pair_count;

  sce_kernel_map #(
    .COLUMNS (COLUMNS)
  ) u_kernel_map (
    .clk            (clk),
    .rst            (rst),
    .blk_valid      (blk_valid),
    .blk_number     (blk_number),
    .blk_flags      (blk_flags),
    .blk_out_count  (blk_out_count),
    .blk_rows       (blk_rows),
    .blk_take       (blk_take),
    .km_bm_re       (km_bm_re),
    .km_bm_addr     (km_bm_addr),
    .km_bm_rdata    (km_bm_rdata),
    .pair_count     (pair_count),
    .tok_push       (km_push),
    .tok_kind       (km_kind),
    .tok_feature    (km_feature),
    .tok_psum       (km_psum),
    .tok_offset     (km_offset),
    .tok_half       (km_half),
    .tok_first      (km_first),
    .tok_send       (km_send),
    .trailer_room   (trailer_room),
    .trailer_push   (trailer_push),
    .trailer_number (trailer_number),
    .trailer_count  (trailer_count),
    .trailer_flags  (trailer_flags)
  );

  // PAIR FIFO
  logic       pair_empty;
  logic       pair_full;
  logic       pair_pop;
  logic [1:0] head_kind;
  logic [7:0] head_feature;
  logic [7:0] head_psum;
  logic [1:0] head_offset;
  logic       head_half;
  logic       head_first;
  logic       head_send;

  sce_fifo #(
    .WIDTH (23),
    .DEPTH (16)
  ) u_pairs (
    .clk       (clk),
    .rst       (rst),
    .push      (km_push),
    .push_data ({km_kind, km_feature, km_psum, km_offset, km_half, km_first, km_send}),
    .pop       (pair_pop),
    .pop_data  ({head_kind, head_feature, head_psum, head_offset, head_half, head_first, head_send}),
    .empty     (pair_empty),
    .full      (pair_full),
    .count     (pair_count)
  );

  // ARRAY
  logic                  word_freed;
  logic                  sum_valid;
  logic [1:0]            sum_kind;
  logic                  sum_last;
  logic                  sum_first;
  logic                  sum_send;
  logic [7:0]            sum_address;
  logic [COLUMNS*36-1:0] partial_sums;

  sce_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tok_valid     (!pair_empty),
    .tok_kind      (head_kind),
    .tok_feature   (head_feature),
    .tok_psum      (head_psum),
    .tok_offset    (head_offset),
    .tok_half      (head_half),
    .tok_first     (head_first),
    .tok_send      (head_send),
    .tok_pop       (pair_pop),
    .word_freed    (word_freed),
    .blk_release   (blk_release),
    .ar_ft_re      (ar_ft_re),
    .ar_ft_addr    (ar_ft_addr),
    .ar_ft_rdata   (ar_ft_rdata),
    .wt_re         (wt_re),
    .wt_raddr      (wt_raddr),
    .wt_rdata      (wt_rdata),
    .sum_valid     (sum_valid),
    .sum_kind      (sum_kind),
    .sum_last      (sum_last),
    .sum_first     (sum_first),
    .sum_send      (sum_send),
    .sum_address   (sum_address),
    .partial_sums  (partial_sums)
  );

  // PSUM
  logic         word_push;
  logic [127:0] word_data;
  logic         word_last;

  sce_psum #(
    .COLUMNS (COLUMNS)
  ) u_psum_path (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sum_valid      (sum_valid),
    .sum_kind       (sum_kind),
    .sum_last       (sum_last),
    .sum_first      (sum_first),
    .sum_send       (sum_send),
    .sum_address    (sum_address),
    .partial_sums   (partial_sums),
    .trailer_push   (trailer_push),
    .trailer_number (trailer_number),
    .trailer_count  (trailer_count),
    .trailer_flags  (trailer_flags),
    .trailer_room   (trailer_room),
    .ps_ce          (ps_ce),
    .ps_we          (ps_we),
    .ps_addr        (ps_addr),
    .ps_wdata       (ps_wdata),
    .ps_rdata       (ps_rdata),
    .word_push      (word_push),
    .word_data      (word_data),
    .word_last      (word_last),
    .done_valid     (done_valid),
    .done_number    (done_number),
    .done_flags     (done_flags)
  );

  // OUTPUT STREAM
  sce_output u_output (
    .clk        (clk),
    .rst        (rst),
    .word_push  (word_push),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_freed (word_freed),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_ready  (out_ready),
    .port_valid (u_output_port_valid)
  );

endmodule
