// Buffer pair states, block descriptors and the ports of the feature and bitmap macros.
module sce_buffers (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // loader
  input  logic               load_buf,
  input  logic               load_start,
  input  logic [15:0]        load_number,
  input  logic               load_west,
  input  logic               load_east,
  input  logic               load_store,
  input  logic               load_own,
  input  logic [6:0]         load_own_row,
  input  logic               load_overflow,
  input  logic               load_format,
  input  logic               load_end,
  output logic               next_buf,
  output logic               next_free,
  output logic               blocks_pending,
  output logic               load_room,

  // halo store
  input  logic               halo_buf,
  input  logic               halo_store,
  input  logic               halo_overflow,
  input  logic               halo_busy,        // a read-modify-write on halo_buf is under way
  input  logic [1:0]         close,            // per side, 0 west and 1 east
  input  logic [1:0]         close_buf,
  input  logic [1:0]         close_lost,
  output logic               oldest_buf,
  output logic [1:0]         wait_west,        // per buffer
  output logic [1:0]         wait_east,
  output logic [1:0]         stream_done,
  output logic [1:0]         room,
  output logic [1:0][15:0]   number,
  output logic [1:0][7:0]    halo_addr,

  // loader port requests, on the loading buffer
  input  logic               ld_ft_we,
  input  logic [7:0]         ld_ft_addr,
  input  logic [127:0]       ld_ft_wdata,
  input  logic               ld_bm_we,
  input  logic [7:0]         ld_bm_addr,
  input  logic [63:0]        ld_bm_wdata,

  // halo store port requests, on halo_buf
  input  logic               hs_ft_we,
  input  logic [7:0]         hs_ft_addr,
  input  logic [127:0]       hs_ft_wdata,
  input  logic               hs_bm_ce,
  input  logic               hs_bm_we,
  input  logic [7:0]         hs_bm_addr,
  input  logic [63:0]        hs_bm_wdata,

  // core reads
  input  logic               km_bm_re,
  input  logic [7:0]         km_bm_addr,
  output logic [63:0]        km_bm_rdata,
  input  logic               ar_ft_re,
  input  logic [7:0]         ar_ft_addr,
  output logic [127:0]       ar_ft_rdata,

  // macros
  output logic               ft0_ce,
  output logic               ft0_we,
  output logic [7:0]         ft0_addr,
  output logic [127:0]       ft0_wdata,
  input  logic [127:0]       ft0_rdata,
  output logic               ft1_ce,
  output logic               ft1_we,
  output logic [7:0]         ft1_addr,
  output logic [127:0]       ft1_wdata,
  input  logic [127:0]       ft1_rdata,
  output logic               bm0_ce,
  output logic               bm0_we,
  output logic [7:0]         bm0_addr,
  output logic [63:0]        bm0_wdata,
  input  logic [63:0]        bm0_rdata,
  output logic               bm1_ce,
  output logic               bm1_we,
  output logic [7:0]         bm1_addr,
  output logic [63:0]        bm1_wdata,
  input  logic [63:0]        bm1_rdata,

  // block hand-over
  output logic               blk_valid,
  output logic [15:0]        blk_number,
  output logic [3:0]         blk_flags,
  output logic [8:0]         blk_out_count,
  output logic [127:0]       blk_rows,
  input  logic               blk_take,
  input  logic               blk_release
);

  localparam logic [8:0] BUDGET = 9'd256;

  // BUFFER STATES
  logic [1:0] busy;             // from block header to release
  logic [1:0] taken;            // from take to release
  logic       next_ptr;
  logic       take_ptr;
  logic       release_ptr;
  logic       last_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= '0;
      taken       <= '0;
      next_ptr    <= 1'b0;
      take_ptr    <= 1'b0;
      release_ptr <= 1'b0;
      last_taken  <= 1'b0;
    end else begin
      if (load_start) begin
        busy[next_ptr] <= 1'b1;
        next_ptr       <= ~next_ptr;
      end
      if (blk_take) begin
        taken[take_ptr] <= 1'b1;
        take_ptr        <= ~take_ptr;
        last_taken      <= take_ptr;
      end
      if (blk_release) begin
        busy[release_ptr]  <= 1'b0;
        taken[release_ptr] <= 1'b0;
        release_ptr        <= ~release_ptr;
      end
    end
  end

  assign next_buf       = next_ptr;
  assign next_free      = ~busy[next_ptr];
  assign blocks_pending = |busy;
  assign oldest_buf     = release_ptr;

  // DESCRIPTORS
  logic [15:0]  number_q [2];
  logic         done_q [2];
  logic         wait_west_q [2];
  logic         wait_east_q [2];
  logic [3:0]   flags_q [2];
  logic [8:0]   out_count_q [2];
  logic [8:0]   stored_q [2];
  logic [8:0]   halo_used_q [2];
  logic [127:0] rows_q [2];
  logic [1:0]   complete;

  for (genvar b = 0; b < 2; b++) begin : g_desc
    logic start_here;
    logic store_here;
    logic halo_here;
    logic overflow_here;

    assign start_here    = load_start & (next_ptr == 1'(b));
    assign store_here    = load_store & (load_buf == 1'(b));
    assign halo_here     = halo_store & (halo_buf == 1'(b));
    assign overflow_here = (load_overflow & (load_buf == 1'(b))) | (halo_overflow & (halo_buf == 1'(b)));

    always_ff @(posedge clk) begin
      if (rst) begin
        number_q[b]    <= '0;
        done_q[b]      <= 1'b0;
        wait_west_q[b] <= 1'b0;
        wait_east_q[b] <= 1'b0;
        flags_q[b]     <= '0;
        out_count_q[b] <= '0;
        stored_q[b]    <= '0;
        halo_used_q[b] <= '0;
      end else if (start_here) begin
        number_q[b]    <= load_number;
        done_q[b]      <= 1'b0;
        wait_west_q[b] <= load_west;
        wait_east_q[b] <= load_east;
        flags_q[b]     <= '0;
        out_count_q[b] <= '0;
        stored_q[b]    <= '0;
        halo_used_q[b] <= '0;
      end else begin
        if (load_end && load_buf == 1'(b)) begin
          done_q[b] <= 1'b1;
        end
        if (close[0] && close_buf[0] == 1'(b)) begin
          wait_west_q[b] <= 1'b0;
        end
        if (close[1] && close_buf[1] == 1'(b)) begin
          wait_east_q[b] <= 1'b0;
        end

        // flags
        if (overflow_here) begin
          flags_q[b][0] <= 1'b1;
        end
        if (load_format && load_buf == 1'(b)) begin
          flags_q[b][1] <= 1'b1;
        end
        if (close[0] && close_lost[0] && close_buf[0] == 1'(b)) begin
          flags_q[b][2] <= 1'b1;
        end
        if (close[1] && close_lost[1] && close_buf[1] == 1'(b)) begin
          flags_q[b][3] <= 1'b1;
        end

        // counts
        if (store_here && load_own) begin
          out_count_q[b] <= out_count_q[b] + 9'd1;
        end
        if (halo_here) begin
          halo_used_q[b] <= halo_used_q[b] + 9'd1;
        end

        // The loader is locked out of the buffer while the halo store checks
        // its budget, so a stream voxel and a halo voxel never count in one cycle.
        if (store_here || halo_here) begin
          stored_q[b] <= stored_q[b] + 9'd1;
        end
      end
    end

    // OCCUPIED ROWS
    // The row vector loads only while its block loads, so it sits behind a clock gate.
    logic         rows_clk;
    logic [127:0] rows_here;

    sce_clock_gate u_rows_gate (
      .clk         (clk),
      .enable      (start_here | (store_here & load_own) | rst),
      .test_enable (scan_en),
      .gated_clk   (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
      if (rst || start_here) begin
        rows_here <= '0;
      end else begin
        rows_here[load_own_row] <= 1'b1;
      end
    end

    assign rows_q[b] = rows_here;

    assign complete[b]    = done_q[b] & ~wait_west_q[b] & ~wait_east_q[b] & ~(halo_busy & (halo_buf == 1'(b)));
    assign room[b]        = ~flags_q[b][0] & (stored_q[b] != BUDGET);
    assign halo_addr[b]   = ~halo_used_q[b][7:0];
    assign number[b]      = number_q[b];
    assign wait_west[b]   = wait_west_q[b];
    assign wait_east[b]   = wait_east_q[b];
    assign stream_done[b] = done_q[b];
  end

  assign load_room   = room[load_buf];

  // HAND-OVER
  // The descriptor of a complete block no longer changes, so the outputs are
  // muxed from the descriptor registers and stay stable until the take.
  always_ff @(posedge clk) begin
    if (rst) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= busy[take_ptr] & ~taken[take_ptr] & complete[take_ptr] & ~blk_take;
    end
  end

  assign blk_number    = number_q[take_ptr];
  assign blk_flags     = flags_q[take_ptr];
  assign blk_out_count = out_count_q[take_ptr];
  assign blk_rows      = rows_q[take_ptr];

  // CORE READ ROUTING
  // The kernel map reads the block taken last and the array reads the oldest
  // block not yet released; the two differ while the kernel map runs ahead.
  // A take or release pulse already moves the read in its own cycle.
  logic bm_core_sel;
  logic ft_core_sel;
  logic bm_read_sel;
  logic ft_read_sel;

  assign bm_core_sel = blk_take ? take_ptr : last_taken;
  assign ft_core_sel = blk_release ? ~release_ptr : release_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      bm_read_sel <= 1'b0;
      ft_read_sel <= 1'b0;
    end else begin
      if (km_bm_re) begin
        bm_read_sel <= bm_core_sel;
      end
      if (ar_ft_re) begin
        ft_read_sel <= ft_core_sel;
      end
    end
  end

  assign km_bm_rdata = bm_read_sel ? bm1_rdata : bm0_rdata;
  assign ar_ft_rdata = ft_read_sel ? ft1_rdata : ft0_rdata;

  // MACRO PORTS
  // The core owns a buffer from take to release, the halo store its buffer
  // during a read-modify-write, and the loader the rest of the load, so the
  // front's accesses and the core's reads never meet on one macro. The muxes
  // therefore select on the front's requests, which leave registers, and the
  // core's late read enables reach only the chip enables.
  logic [1:0] core_bm;
  logic [1:0] core_ft;
  logic [1:0] halo_bm;
  logic [1:0] halo_ft;
  logic [1:0] load_bm;
  logic [1:0] load_ft;
  logic [1:0] front_bm;
  logic [1:0] front_ft;

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign core_bm[b]  = km_bm_re & (bm_core_sel == 1'(b));
    assign core_ft[b]  = ar_ft_re & (ft_core_sel == 1'(b));
    assign halo_bm[b]  = hs_bm_ce & (halo_buf == 1'(b));
    assign halo_ft[b]  = hs_ft_we & (halo_buf == 1'(b));
    assign load_bm[b]  = ld_bm_we & (load_buf == 1'(b));
    assign load_ft[b]  = ld_ft_we & (load_buf == 1'(b));
    assign front_bm[b] = halo_bm[b] | load_bm[b];
    assign front_ft[b] = halo_ft[b] | load_ft[b];
  end

  assign bm0_ce    = core_bm[0] | front_bm[0];
  assign bm0_we    = halo_bm[0] ? hs_bm_we : load_bm[0];
  assign bm0_addr  = front_bm[0] ? (halo_bm[0] ? hs_bm_addr : ld_bm_addr) : km_bm_addr;
  assign bm0_wdata = halo_bm[0] ? hs_bm_wdata : ld_bm_wdata;

  assign bm1_ce    = core_bm[1] | front_bm[1];
  assign bm1_we    = halo_bm[1] ? hs_bm_we : load_bm[1];
  assign bm1_addr  = front_bm[1] ? (halo_bm[1] ? hs_bm_addr : ld_bm_addr) : km_bm_addr;
  assign bm1_wdata = halo_bm[1] ? hs_bm_wdata : ld_bm_wdata;

  assign ft0_ce    = core_ft[0] | front_ft[0];
  assign ft0_we    = front_ft[0];
  assign ft0_addr  = front_ft[0] ? (halo_ft[0] ? hs_ft_addr : ld_ft_addr) : ar_ft_addr;
  assign ft0_wdata = halo_ft[0] ? hs_ft_wdata : ld_ft_wdata;

  assign ft1_ce    = core_ft[1] | front_ft[1];
  assign ft1_we    = front_ft[1];
  assign ft1_addr  = front_ft[1] ? (halo_ft[1] ? hs_ft_addr : ld_ft_addr) : ar_ft_addr;
  assign ft1_wdata = halo_ft[1] ? hs_ft_wdata : ld_ft_wdata;

endmodule
