// Sparse 3D convolution engine, one abuttable block.
module sce #(
  parameter int COLUMNS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,

  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,

  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  output logic [143:0] halo_w_tx_data,
  output logic         halo_w_tx_valid,
  input  logic         halo_w_tx_credit,
  input  logic [143:0] halo_w_rx_data,
  input  logic         halo_w_rx_valid,
  output logic         halo_w_rx_credit,

  output logic [143:0] halo_e_tx_data,
  output logic         halo_e_tx_valid,
  input  logic         halo_e_tx_credit,
  input  logic [143:0] halo_e_rx_data,
  input  logic         halo_e_rx_valid,
  output logic         halo_e_rx_credit,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst;
  logic frst;
  logic compute_frst;                  // frst in the clk domain, for the crossing

  sce_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  sce_reset_sync u_frst_sync (
    .clk       (fclk),
    .rst_n     (frst_n),
    .test_mode (test_mode),
    .rst       (frst)
  );

  sce_reset_sync u_compute_frst_sync (
    .clk       (clk),
    .rst_n     (frst_n),
    .test_mode (test_mode),
    .rst       (compute_frst)
  );

  // Chains are stitched in the flow, which replaces these ties.
  assign scan_out = '0;

  // BLOCK TIMER NETS
  // Each net to the timer is named after the register that drives it, with
  // underscores for the dots. The name then sorts after the register's own,
  // so synthesis keeps the register's name and the layout finds it by that.
  logic       u_cdc_request;
  logic       u_cdc_acknowledge_synced;
  logic       u_cdc_answer;
  logic       u_front_edge_valid;
  logic       u_front_ready_seen;
  logic [3:0] u_front_edge_header;
  logic       u_core_port_valid;

  // CONFIGURATION AND STATUS
  logic        cfg_valid;
  logic        cfg_west_present;
  logic        cfg_east_present;
  logic        done_valid;
  logic [15:0] done_number;
  logic [3:0]  done_flags;

  logic        config_west_present;
  logic        config_east_present;
  logic        config_configured;
  logic        status_update;
  logic        status_configured;
  logic [15:0] status_block_count;
  logic [15:0] status_last_number;
  logic [3:0]  status_last_flags;
  logic        status_done_seen;
  logic [3:0]  status_flags_seen;
  logic [19:0] cycles_read_data;

  sce_ahb #(
    .COLUMNS (COLUMNS)
  ) u_ahb (
    .fclk                (fclk),
    .frst                (frst),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_irq             (ahb_irq),
    .config_west_present (config_west_present),
    .config_east_present (config_east_present),
    .config_configured   (config_configured),
    .status_update       (status_update),
    .status_configured   (status_configured),
    .status_block_count  (status_block_count),
    .status_last_number  (status_last_number),
    .status_last_flags   (status_last_flags),
    .status_done_seen    (status_done_seen),
    .status_flags_seen   (status_flags_seen),
    .cycles_read_data    (cycles_read_data)
  );

  sce_cdc u_cdc (
    .fclk                (fclk),
    .frst                (frst),
    .clk                 (clk),
    .rst                 (rst),
    .compute_frst        (compute_frst),
    .config_west_present (config_west_present),
    .config_east_present (config_east_present),
    .config_configured   (config_configured),
    .status_update       (status_update),
    .status_configured   (status_configured),
    .status_block_count  (status_block_count),
    .status_last_number  (status_last_number),
    .status_last_flags   (status_last_flags),
    .status_done_seen    (status_done_seen),
    .status_flags_seen   (status_flags_seen),
    .cfg_valid           (cfg_valid),
    .cfg_west_present    (cfg_west_present),
    .cfg_east_present    (cfg_east_present),
    .done_valid          (done_valid),
    .done_number         (done_number),
    .done_flags          (done_flags),
    .request             (u_cdc_request),
    .acknowledge_synced  (u_cdc_acknowledge_synced),
    .answer              (u_cdc_answer)
  );

  // HALO LINKS
  logic         w_tx_push;
  logic [143:0] w_tx_word;
  logic         w_tx_ready;
  logic         w_rx_valid;
  logic [143:0] w_rx_word;
  logic         w_rx_pop;
  logic         w_link_init;
  logic         w_link_up;
  logic         w_bound_load;
  logic [15:0]  w_bound_number;
  logic         e_tx_push;
  logic [143:0] e_tx_word;
  logic         e_tx_ready;
  logic         e_rx_valid;
  logic [143:0] e_rx_word;
  logic         e_rx_pop;
  logic         e_link_init;
  logic         e_link_up;
  logic         e_bound_load;
  logic [15:0]  e_bound_number;

  sce_halo_link u_halo_w (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tx_data      (halo_w_tx_data),
    .tx_valid     (halo_w_tx_valid),
    .tx_credit    (halo_w_tx_credit),
    .rx_data      (halo_w_rx_data),
    .rx_valid     (halo_w_rx_valid),
    .rx_credit    (halo_w_rx_credit),
    .push         (w_tx_push),
    .push_word    (w_tx_word),
    .push_ready   (w_tx_ready),
    .pop_valid    (w_rx_valid),
    .pop_word     (w_rx_word),
    .pop          (w_rx_pop),
    .link_init    (w_link_init),
    .link_up      (w_link_up),
    .bound_load   (w_bound_load),
    .bound_number (w_bound_number)
  );

  sce_halo_link u_halo_e (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .tx_data      (halo_e_tx_data),
    .tx_valid     (halo_e_tx_valid),
    .tx_credit    (halo_e_tx_credit),
    .rx_data      (halo_e_rx_data),
    .rx_valid     (halo_e_rx_valid),
    .rx_credit    (halo_e_rx_credit),
    .push         (e_tx_push),
    .push_word    (e_tx_word),
    .push_ready   (e_tx_ready),
    .pop_valid    (e_rx_valid),
    .pop_word     (e_rx_word),
    .pop          (e_rx_pop),
    .link_init    (e_link_init),
    .link_up      (e_link_up),
    .bound_load   (e_bound_load),
    .bound_number (e_bound_number)
  );

  // BUFFER MACROS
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

  sce_sram_256x128 u_feature0 (
    .clk   (clk),
    .ce    (ft0_ce),
    .we    (ft0_we),
    .addr  (ft0_addr),
    .wdata (ft0_wdata),
    .rdata (ft0_rdata)
  );

  sce_sram_256x128 u_feature1 (
    .clk   (clk),
    .ce    (ft1_ce),
    .we    (ft1_we),
    .addr  (ft1_addr),
    .wdata (ft1_wdata),
    .rdata (ft1_rdata)
  );

  sce_sram_256x64 u_bitmap0 (
    .clk   (clk),
    .ce    (bm0_ce),
    .we    (bm0_we),
    .addr  (bm0_addr),
    .wdata (bm0_wdata),
    .rdata (bm0_rdata)
  );

  sce_sram_256x64 u_bitmap1 (
    .clk   (clk),
    .ce    (bm1_ce),
    .we    (bm1_we),
    .addr  (bm1_addr),
    .wdata (bm1_wdata),
    .rdata (bm1_rdata)
  );

  // WEIGHT STORE
  // The loader writes only while no block of the previous layer is queued, so
  // the write and the core's tile reads never meet.
  logic         wt_we;
  logic [7:0]   wt_addr;
  logic [255:0] wt_wdata;
  logic         wt_re;
  logic [7:0]   wt_raddr;
  logic [255:0] wt_rdata;
  logic         wt_ce;
  logic [7:0]   wt_port_addr;

  assign wt_ce        = wt_we | wt_re;
  assign wt_port_addr = wt_we ? wt_addr : wt_raddr;

  sce_sram_256x64 u_weight0 (
    .clk   (clk),
    .ce    (wt_ce),
    .we    (wt_we),
    .addr  (wt_port_addr),
    .wdata (wt_wdata[63:0]),
    .rdata (wt_rdata[63:0])
  );

  sce_sram_256x64 u_weight1 (
    .clk   (clk),
    .ce    (wt_ce),
    .we    (wt_we),
    .addr  (wt_port_addr),
    .wdata (wt_wdata[127:64]),
    .rdata (wt_rdata[127:64])
  );

  sce_sram_256x64 u_weight2 (
    .clk   (clk),
    .ce    (wt_ce),
    .we    (wt_we),
    .addr  (wt_port_addr),
    .wdata (wt_wdata[191:128]),
    .rdata (wt_rdata[191:128])
  );

  sce_sram_256x64 u_weight3 (
    .clk   (clk),
    .ce    (wt_ce),
    .we    (wt_we),
    .addr  (wt_port_addr),
    .wdata (wt_wdata[255:192]),
    .rdata (wt_rdata[255:192])
  );

  // PSUM BANK
  logic         ps_ce;
  logic         ps_we;
  logic [7:0]   ps_addr;
  logic [127:0] ps_wdata;
  logic [127:0] ps_rdata;

  sce_sram_256x128 u_psum (
    .clk   (clk),
    .ce    (ps_ce),
    .we    (ps_we),
    .addr  (ps_addr),
    .wdata (ps_wdata),
    .rdata (ps_rdata)
  );

  // FRONT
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

  sce_front u_front (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_last          (in_last),
    .in_ready         (in_ready),
    .cfg_valid        (cfg_valid),
    .cfg_west_present (cfg_west_present),
    .cfg_east_present (cfg_east_present),
    .w_tx_push        (w_tx_push),
    .w_tx_word        (w_tx_word),
    .w_tx_ready       (w_tx_ready),
    .w_rx_valid       (w_rx_valid),
    .w_rx_word        (w_rx_word),
    .w_rx_pop         (w_rx_pop),
    .w_link_init      (w_link_init),
    .w_bound_load     (w_bound_load),
    .w_bound_number   (w_bound_number),
    .e_tx_push        (e_tx_push),
    .e_tx_word        (e_tx_word),
    .e_tx_ready       (e_tx_ready),
    .e_rx_valid       (e_rx_valid),
    .e_rx_word        (e_rx_word),
    .e_rx_pop         (e_rx_pop),
    .e_link_init      (e_link_init),
    .e_bound_load     (e_bound_load),
    .e_bound_number   (e_bound_number),
    .wt_we            (wt_we),
    .wt_addr          (wt_addr),
    .wt_wdata         (wt_wdata),
    .ft0_ce           (ft0_ce),
    .ft0_we           (ft0_we),
    .ft0_addr         (ft0_addr),
    .ft0_wdata        (ft0_wdata),
    .ft0_rdata        (ft0_rdata),
    .ft1_ce           (ft1_ce),
    .ft1_we           (ft1_we),
    .ft1_addr         (ft1_addr),
    .ft1_wdata        (ft1_wdata),
    .ft1_rdata        (ft1_rdata),
    .bm0_ce           (bm0_ce),
    .bm0_we           (bm0_we),
    .bm0_addr         (bm0_addr),
    .bm0_wdata        (bm0_wdata),
    .bm0_rdata        (bm0_rdata),
    .bm1_ce           (bm1_ce),
    .bm1_we           (bm1_we),
    .bm1_addr         (bm1_addr),
    .bm1_wdata        (bm1_wdata),
    .bm1_rdata        (bm1_rdata),
    .km_bm_re         (km_bm_re),
    .km_bm_addr       (km_bm_addr),
    .km_bm_rdata      (km_bm_rdata),
    .ar_ft_re         (ar_ft_re),
    .ar_ft_addr       (ar_ft_addr),
    .ar_ft_rdata      (ar_ft_rdata),
    .blk_valid        (blk_valid),
    .blk_number       (blk_number),
    .blk_flags        (blk_flags),
    .blk_out_count    (blk_out_count),
    .blk_rows         (blk_rows),
    .blk_take         (blk_take),
    .blk_release      (blk_release),
    .u_input_edge_valid  (u_front_edge_valid),
    .u_input_ready_seen  (u_front_ready_seen),
    .u_input_edge_header (u_front_edge_header)
  );

  // CORE
  sce_core #(
    .COLUMNS (COLUMNS)
  ) u_core (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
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
    .done_flags    (done_flags),
    .u_output_port_valid (u_core_port_valid)
  );

  // BLOCK TIMER
  sce_block_timer u_timer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .fclk               (fclk),
    .frst               (frst),
    .edge_valid         (u_front_edge_valid),
    .ready_seen         (u_front_ready_seen),
    .edge_header        (u_front_edge_header),
    .port_valid         (u_core_port_valid),
    .out_last           (out_last),
    .out_ready          (out_ready),
    .answer             (u_cdc_answer),
    .request            (u_cdc_request),
    .acknowledge_synced (u_cdc_acknowledge_synced),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hready         (ahb_hready),
    .cycles_read_data   (cycles_read_data)
  );

endmodule
