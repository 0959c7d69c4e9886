// Four-state reset test of the sce netlist with idle inputs.
module sce_four_state_tb;

  timeunit 1ns;
  timeprecision 100fs;

  localparam int RESET_CYCLES = 32;     // clk cycles with rst_n low
  localparam int FRESET_CYCLES = 12;    // fclk cycles with frst_n low
  localparam int RUN_CYCLES = 400;      // clk cycles after rst_n rises
  localparam int SETTLE_CYCLES = 8;     // reset cycles before outputs are checked

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;

  always #0.4705 clk = ~clk;
  always #1.25 fclk = ~fclk;

  // PORTS
  logic [255:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  wire          in_ready;
  wire  [127:0] out_data;
  wire          out_valid;
  wire          out_last;
  logic         out_ready = 1'b1;
  wire  [143:0] halo_w_tx_data;
  wire          halo_w_tx_valid;
  logic         halo_w_tx_credit = 1'b0;
  logic [143:0] halo_w_rx_data = '0;
  logic         halo_w_rx_valid = 1'b0;
  wire          halo_w_rx_credit;
  wire  [143:0] halo_e_tx_data;
  wire          halo_e_tx_valid;
  logic         halo_e_tx_credit = 1'b0;
  logic [143:0] halo_e_rx_data = '0;
  logic         halo_e_rx_valid = 1'b0;
  wire          halo_e_rx_credit;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire          ahb_irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  sce dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fclk             (fclk),
    .frst_n           (frst_n),
    .in_data          (in_data),
    .in_valid         (in_valid),
    .in_last          (in_last),
    .in_ready         (in_ready),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_ready        (out_ready),
    .halo_w_tx_data   (halo_w_tx_data),
    .halo_w_tx_valid  (halo_w_tx_valid),
    .halo_w_tx_credit (halo_w_tx_credit),
    .halo_w_rx_data   (halo_w_rx_data),
    .halo_w_rx_valid  (halo_w_rx_valid),
    .halo_w_rx_credit (halo_w_rx_credit),
    .halo_e_tx_data   (halo_e_tx_data),
    .halo_e_tx_valid  (halo_e_tx_valid),
    .halo_e_tx_credit (halo_e_tx_credit),
    .halo_e_rx_data   (halo_e_rx_data),
    .halo_e_rx_valid  (halo_e_rx_valid),
    .halo_e_rx_credit (halo_e_rx_credit),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CHECKS
  int errors = 0;
  int samples = 0;
  int hrdata_unknown = 0;
  int scan_out_unknown = 0;
  int out_valid_high = 0;
  int halo_w_valid_high = 0;
  int halo_e_valid_high = 0;
  int clk_cycle = 0;
  int fclk_cycle = 0;
  logic clk_checked = 1'b0;
  logic fclk_checked = 1'b0;
  logic [15:0] reported = '0;           // ports whose first unknown sample is printed

  task automatic check_known(input int port_index, input string port, input logic [255:0] value, input int width,
                             input string phase);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 1);
    samples++;
    if ($isunknown(value & mask)) begin
      errors++;
      if (!reported[port_index]) begin
        reported[port_index] = 1'b1;
        $display("FOUR-STATE X %s %s at %0.3f ns: %0h", port, phase, $realtime, value & mask);
      end
    end
  endtask

  // Outputs change just after the rising edge, so they are sampled at the falling edge.
  always @(negedge clk) begin
    string phase;
    clk_cycle++;
    phase = rst_n ? "after reset" : "in reset";
    if (clk_checked) begin
      check_known(0, "in_ready", in_ready, 1, phase);
      check_known(1, "out_valid", out_valid, 1, phase);
      check_known(2, "out_last", out_last, 1, phase);
      check_known(3, "halo_w_tx_valid", halo_w_tx_valid, 1, phase);
      check_known(4, "halo_w_rx_credit", halo_w_rx_credit, 1, phase);
      check_known(5, "halo_e_tx_valid", halo_e_tx_valid, 1, phase);
      check_known(6, "halo_e_rx_credit", halo_e_rx_credit, 1, phase);
      if (out_valid === 1'b1) begin
        out_valid_high++;
        check_known(7, "out_data", out_data, 128, phase);
      end
      if (halo_w_tx_valid === 1'b1) begin
        halo_w_valid_high++;
        check_known(8, "halo_w_tx_data", halo_w_tx_data, 144, phase);
      end
      if (halo_e_tx_valid === 1'b1) begin
        halo_e_valid_high++;
        check_known(9, "halo_e_tx_data", halo_e_tx_data, 144, phase);
      end
      if ($isunknown(scan_out[6:0])) begin
        scan_out_unknown++;
      end
    end
  end

  always @(negedge fclk) begin
    string phase;
    fclk_cycle++;
    phase = frst_n ? "after reset" : "in reset";
    if (fclk_checked) begin
      check_known(10, "ahb_hreadyout", ahb_hreadyout, 1, phase);
      check_known(11, "ahb_hresp", ahb_hresp, 1, phase);
      check_known(12, "ahb_irq", ahb_irq, 1, phase);
      if ($isunknown(ahb_hrdata)) begin
        hrdata_unknown++;
      end
    end
  end

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (SETTLE_CYCLES) @(negedge clk);
        clk_checked = 1'b1;
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(negedge clk);
        #0.1;
        rst_n = 1'b1;
        $display("FOUR-STATE rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (SETTLE_CYCLES) @(negedge fclk);
        fclk_checked = 1'b1;
        repeat (FRESET_CYCLES - SETTLE_CYCLES) @(negedge fclk);
        #0.1;
        frst_n = 1'b1;
        $display("FOUR-STATE frst_n released at %0.3f ns", $realtime);
      end
    join
    repeat (RUN_CYCLES) @(negedge clk);
    $display("FOUR-STATE info: valid high at %0d clk samples on out, %0d on halo_w_tx, %0d on halo_e_tx",
             out_valid_high, halo_w_valid_high, halo_e_valid_high);
    $display("FOUR-STATE info: ahb_hrdata unknown at %0d fclk samples, scan_out[6:0] at %0d clk samples",
             hrdata_unknown, scan_out_unknown);
    $display("FOUR-STATE DONE samples=%0d errors=%0d clk_cycles=%0d fclk_cycles=%0d",
             samples, errors, clk_cycle, fclk_cycle);
    $finish;
  end

endmodule
