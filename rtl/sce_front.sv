// Front of the block: input stream, loader, buffer pair and halo store.
module sce_front (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // input stream pins
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,

  // configuration
  input  logic         cfg_valid,
  input  logic         cfg_west_present,
  input  logic         cfg_east_present,

  // west link
  output logic         w_tx_push,
  output logic [143:0] w_tx_word,
  input  logic         w_tx_ready,
  input  logic         w_rx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0] w_rx_word,         // bits 143:140 are always 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         w_rx_pop,
  input  logic         w_link_init,
  input  logic         w_bound_load,
  input  logic [15:0]  w_bound_number,

  // east link
  output logic         e_tx_push,
  output logic [143:0] e_tx_word,
  input  logic         e_tx_ready,
  input  logic         e_rx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [143:0] e_rx_word,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         e_rx_pop,
  input  logic         e_link_init,
  input  logic         e_bound_load,
  input  logic [15:0]  e_bound_number,

  // weight store write port
  output logic         wt_we,
  output logic [7:0]   wt_addr,
  output logic [255:0] wt_wdata,

  // feature macros
  output logic         ft0_ce,
  output logic         ft0_we,
  output logic [7:0]   ft0_addr,
  output logic [127:0] ft0_wdata,
  input  logic [127:0] ft0_rdata,
  output logic         ft1_ce,
  output logic         ft1_we,
  output logic [7:0]   ft1_addr,
  output logic [127:0] ft1_wdata,
  input  logic [127:0] ft1_rdata,

  // bitmap macros
  output logic         bm0_ce,
  output logic         bm0_we,
  output logic [7:0]   bm0_addr,
  output logic [63:0]  bm0_wdata,
  input  logic [63:0]  bm0_rdata,
  output logic         bm1_ce,
  output logic         bm1_we,
  output logic [7:0]   bm1_addr,
  output logic [63:0]  bm1_wdata,
  input  logic [63:0]  bm1_rdata,

  // core reads of the computing buffers
  input  logic         km_bm_re,
  input  logic [7:0]   km_bm_addr,
  output logic [63:0]  km_bm_rdata,
  input  logic         ar_ft_re,
  input  logic [7:0]   ar_ft_addr,
  output logic [127:0] ar_ft_rdata,

  // block hand-over
  output logic         blk_valid,
  output logic [15:0]  blk_number,
  output logic [3:0]   blk_flags,         // 0 overflow, 1 format, 2 west face lost, 3 east face lost
  output logic [8:0]   blk_out_count,
  output logic [127:0] blk_rows,          // bit (z-1)*16 + (y-1)
  input  logic         blk_take,
  input  logic         blk_release,

  // input edge registers for the block timer
  output logic         u_input_edge_valid,
  output logic         u_input_ready_seen,
  output logic [3:0]   u_input_edge_header
);

  // INPUT STREAM
  logic         head_valid;
  logic [141:0] head_data;
  logic         head_header;
  logic [2:0]   head_kind;
  logic         head_last;
  logic [7:0]   head_row;
  logic         head_in_range;
  logic         head_own;
  logic [6:0]   head_own_row;
  logic         head_pop;

  sce_input u_input (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_last       (in_last),
    .in_ready      (in_ready),
    .cfg_valid     (cfg_valid),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_header   (head_header),
    .head_kind     (head_kind),
    .head_last     (head_last),
    .head_row      (head_row),
    .head_in_range (head_in_range),
    .head_own      (head_own),
    .head_own_row  (head_own_row),
    .head_pop      (head_pop),
    .edge_valid    (u_input_edge_valid),
    .ready_seen    (u_input_ready_seen),
    .edge_header   (u_input_edge_header)
  );

  // LOADER
  logic         next_buf;
  logic         next_free;
  logic         blocks_pending;
  logic         load_room;
  logic         load_locked;
  logic         load_buf;
  logic         load_start;
  logic [15:0]  load_number;
  logic         load_west;
  logic         load_east;
  logic         load_store;
  logic         load_own;
  logic [6:0]   load_own_row;
  logic         load_overflow;
  logic         load_format;
  logic         load_end;
  logic         line_active;
  logic [4:0]   line_y;
  logic [3:0]   line_z;
  logic         ld_ft_we;
  logic [7:0]   ld_ft_addr;
  logic [127:0] ld_ft_wdata;
  logic         ld_bm_we;
  logic [7:0]   ld_bm_addr;
  logic [63:0]  ld_bm_wdata;

  sce_loader u_loader (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_header      (head_header),
    .head_kind        (head_kind),
    .head_last        (head_last),
    .head_row         (head_row),
    .head_in_range    (head_in_range),
    .head_own         (head_own),
    .head_own_row     (head_own_row),
    .head_pop         (head_pop),
    .cfg_west_present (cfg_west_present),
    .cfg_east_present (cfg_east_present),
    .next_buf         (next_buf),
    .next_free        (next_free),
    .blocks_pending   (blocks_pending),
    .load_room        (load_room),
    .load_locked      (load_locked),
    .load_buf         (load_buf),
    .load_start       (load_start),
    .load_number      (load_number),
    .load_west        (load_west),
    .load_east        (load_east),
    .load_store       (load_store),
    .load_own         (load_own),
    .load_own_row     (load_own_row),
    .load_overflow    (load_overflow),
    .load_format      (load_format),
    .load_end         (load_end),
    .line_active      (line_active),
    .line_y           (line_y),
    .line_z           (line_z),
    .ld_ft_we         (ld_ft_we),
    .ld_ft_addr       (ld_ft_addr),
    .ld_ft_wdata      (ld_ft_wdata),
    .ld_bm_we         (ld_bm_we),
    .ld_bm_addr       (ld_bm_addr),
    .ld_bm_wdata      (ld_bm_wdata),
    .wt_we            (wt_we),
    .wt_addr          (wt_addr),
    .wt_wdata         (wt_wdata),
    .w_tx_push        (w_tx_push),
    .w_tx_word        (w_tx_word),
    .w_tx_ready       (w_tx_ready),
    .e_tx_push        (e_tx_push),
    .e_tx_word        (e_tx_word),
    .e_tx_ready       (e_tx_ready)
  );

  // HALO STORE
  logic              oldest_buf;
  logic [1:0]        wait_west;
  logic [1:0]        wait_east;
  logic [1:0]        stream_done;
  logic [1:0]        room;
  logic [1:0][15:0]  number;
  logic [1:0][7:0]   halo_addr;
  logic              halo_buf;
  logic              halo_store;
  logic              halo_overflow;
  logic              halo_busy;
  logic              halo_lock;
  logic [1:0]        close;
  logic [1:0]        close_buf;
  logic [1:0]        close_lost;
  logic              hs_ft_we;
  logic [7:0]        hs_ft_addr;
  logic [127:0]      hs_ft_wdata;
  logic              hs_bm_ce;
  logic              hs_bm_we;
  logic [7:0]        hs_bm_addr;
  logic [63:0]       hs_bm_wdata;
  logic [1:0]        rx_pop;

  sce_halo_store u_halo_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rx_valid      ({e_rx_valid, w_rx_valid}),
    .rx_word       ({e_rx_word[139:0], w_rx_word[139:0]}),
    .rx_pop        (rx_pop),
    .link_init     ({e_link_init, w_link_init}),
    .bound_load    ({e_bound_load, w_bound_load}),
    .bound_number  ({e_bound_number, w_bound_number}),
    .oldest_buf    (oldest_buf),
    .wait_west     (wait_west),
    .wait_east     (wait_east),
    .stream_done   (stream_done),
    .room          (room),
    .number        (number),
    .number_load   (load_start),
    .halo_addr     (halo_addr),
    .line_active   (line_active),
    .line_buf      (load_buf),
    .line_y        (line_y),
    .line_z        (line_z),
    .halo_buf      (halo_buf),
    .halo_store    (halo_store),
    .halo_overflow (halo_overflow),
    .halo_busy     (halo_busy),
    .halo_lock     (halo_lock),
    .close         (close),
    .close_buf     (close_buf),
    .close_lost    (close_lost),
    .hs_ft_we      (hs_ft_we),
    .hs_ft_addr    (hs_ft_addr),
    .hs_ft_wdata   (hs_ft_wdata),
    .hs_bm_ce      (hs_bm_ce),
    .hs_bm_we      (hs_bm_we),
    .hs_bm_addr    (hs_bm_addr),
    .hs_bm_wdata   (hs_bm_wdata),
    .bm0_rdata     (bm0_rdata),
    .bm1_rdata     (bm1_rdata)
  );

  assign w_rx_pop    = rx_pop[0];
  assign e_rx_pop    = rx_pop[1];
  assign load_locked = halo_lock & (halo_buf == load_buf);

  // BUFFERS
  sce_buffers u_buffers (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .load_buf       (load_buf),
    .load_start     (load_start),
    .load_number    (load_number),
    .load_west      (load_west),
    .load_east      (load_east),
    .load_store     (load_store),
    .load_own       (load_own),
    .load_own_row   (load_own_row),
    .load_overflow  (load_overflow),
    .load_format    (load_format),
    .load_end       (load_end),
    .next_buf       (next_buf),
    .next_free      (next_free),
    .blocks_pending (blocks_pending),
    .load_room      (load_room),
    .halo_buf       (halo_buf),
    .halo_store     (halo_store),
    .halo_overflow  (halo_overflow),
    .halo_busy      (halo_busy),
    .close          (close),
    .close_buf      (close_buf),
    .close_lost     (close_lost),
    .oldest_buf     (oldest_buf),
    .wait_west      (wait_west),
    .wait_east      (wait_east),
    .stream_done    (stream_done),
    .room           (room),
    .number         (number),
    .halo_addr      (halo_addr),
    .ld_ft_we       (ld_ft_we),
    .ld_ft_addr     (ld_ft_addr),
    .ld_ft_wdata    (ld_ft_wdata),
    .ld_bm_we       (ld_bm_we),
    .ld_bm_addr     (ld_bm_addr),
    .ld_bm_wdata    (ld_bm_wdata),
    .hs_ft_we       (hs_ft_we),
    .hs_ft_addr     (hs_ft_addr),
    .hs_ft_wdata    (hs_ft_wdata),
    .hs_bm_ce       (hs_bm_ce),
    .hs_bm_we       (hs_bm_we),
    .hs_bm_addr     (hs_bm_addr),
    .hs_bm_wdata    (hs_bm_wdata),
    .km_bm_re       (km_bm_re),
    .km_bm_addr     (km_bm_addr),
    .km_bm_rdata    (km_bm_rdata),
    .ar_ft_re       (ar_ft_re),
    .ar_ft_addr     (ar_ft_addr),
    .ar_ft_rdata    (ar_ft_rdata),
    .ft0_ce         (ft0_ce),
    .ft0_we         (ft0_we),
    .ft0_addr       (ft0_addr),
    .ft0_wdata      (ft0_wdata),
    .ft0_rdata      (ft0_rdata),
    .ft1_ce         (ft1_ce),
    .ft1_we         (ft1_we),
    .ft1_addr       (ft1_addr),
    .ft1_wdata      (ft1_wdata),
    .ft1_rdata      (ft1_rdata),
    .bm0_ce         (bm0_ce),
    .bm0_we         (bm0_we),
    .bm0_addr       (bm0_addr),
    .bm0_wdata      (bm0_wdata),
    .bm0_rdata      (bm0_rdata),
    .bm1_ce         (bm1_ce),
    .bm1_we         (bm1_we),
    .bm1_addr       (bm1_addr),
    .bm1_wdata      (bm1_wdata),
    .bm1_rdata      (bm1_rdata),
    .blk_valid      (blk_valid),
    .blk_number     (blk_number),
    .blk_flags      (blk_flags),
    .blk_out_count  (blk_out_count),
    .blk_rows       (blk_rows),
    .blk_take       (blk_take),
    .blk_release    (blk_release)
  );

endmodule
