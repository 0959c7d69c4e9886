// Scan shift of the sce netlist, with both clocks at the 10 ns test period.
module sce_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 65536;

  // CLOCKS
  logic clk = 1'b0;
  logic fclk = 1'b0;

  // PORTS
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  [127:0] out_data;
  wire  [143:0] halo_w_tx_data;
  wire  [143:0] halo_e_tx_data;
  wire  [31:0] ahb_hrdata;
  wire  in_ready;
  wire  out_valid;
  wire  out_last;
  wire  halo_w_tx_valid;
  wire  halo_w_rx_credit;
  wire  halo_e_tx_valid;
  wire  halo_e_rx_credit;
  wire  ahb_hreadyout;
  wire  ahb_hresp;
  wire  ahb_irq;

  // Shift mode, with every other input held at 0 and the resets released.
  sce dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .fclk             (fclk),
    .frst_n           (1'b1),
    .in_data          (256'd0),
    .in_valid         (1'b0),
    .in_last          (1'b0),
    .in_ready         (in_ready),
    .out_data         (out_data),
    .out_valid        (out_valid),
    .out_last         (out_last),
    .out_ready        (1'b0),
    .halo_w_tx_data   (halo_w_tx_data),
    .halo_w_tx_valid  (halo_w_tx_valid),
    .halo_w_tx_credit (1'b0),
    .halo_w_rx_data   (144'd0),
    .halo_w_rx_valid  (1'b0),
    .halo_w_rx_credit (halo_w_rx_credit),
    .halo_e_tx_data   (halo_e_tx_data),
    .halo_e_tx_valid  (halo_e_tx_valid),
    .halo_e_tx_credit (1'b0),
    .halo_e_rx_data   (144'd0),
    .halo_e_rx_valid  (1'b0),
    .halo_e_rx_credit (halo_e_rx_credit),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd2),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SHIFT
  // Each cycle applies the next stimulus bits, gives one rising edge of both
  // clocks and records scan_out after it, at the falling edge.
  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string stimulus_file;
  string record_file;
  int cycles;
  int record;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("record=%s", record_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN TB ERROR: +stimulus, +record and +cycles are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN TB ERROR: %0d cycles is more than %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    record = $fopen(record_file, "w");

    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #5;
      clk = 1'b1;
      fclk = 1'b1;
      #5;
      clk = 1'b0;
      fclk = 1'b0;
      $fdisplay(record, "%b", scan_out);
    end
    $fdisplay(record, "end");
    $fclose(record);
    $display("SCAN TB DONE cycles=%0d", cycles);
    $finish;
  end

endmodule
