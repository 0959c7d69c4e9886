`timescale 1ps/1ps

module sce_fabric_tb;

  parameter int COLUMNS = 4;

  localparam int FCLK_PS = 2500;
  localparam int CLK_PS  = 941;

  localparam logic [11:0] ID_ADDR           = 12'h000;
  localparam logic [11:0] CONFIG_ADDR       = 12'h004;
  localparam logic [11:0] CTRL_ADDR         = 12'h008;
  localparam logic [11:0] STATUS_ADDR       = 12'h00C;
  localparam logic [11:0] IRQ_STATUS_ADDR   = 12'h010;
  localparam logic [11:0] IRQ_ENABLE_ADDR   = 12'h014;
  localparam logic [11:0] BLOCK_COUNT_ADDR  = 12'h018;
  localparam logic [11:0] LAST_TRAILER_ADDR = 12'h01C;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b0;
  logic frst_n = 1'b0;
  logic rst;
  logic frst;
  logic compute_frst;

  int seed = 1;
  int errors = 0;

  // One generator for every process, so that +seed=N repeats a run in any
  // simulator.
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + random_state % (high - low + 1);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
  end

  initial begin
    #1;
    #(pick(1, FCLK_PS - 1));
    forever #(FCLK_PS / 2) fclk = ~fclk;
  end

  initial begin
    #1;
    #(pick(1, CLK_PS - 1));
    forever begin
      #(CLK_PS / 2) clk = ~clk;
      #(CLK_PS - CLK_PS / 2) clk = ~clk;
    end
  end

  sce_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  sce_reset_sync u_frst_sync (
    .clk       (fclk),
    .rst_n     (frst_n),
    .test_mode (1'b0),
    .rst       (frst)
  );

  sce_reset_sync u_compute_frst_sync (
    .clk       (clk),
    .rst_n     (frst_n),
    .test_mode (1'b0),
    .rst       (compute_frst)
  );

  // DEVICE UNDER TEST
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready_force = 1'b0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  // A single slave on the bus sees its own ready, unless a test plays another
  // slave that ends a data phase.
  assign ahb_hready = hready_force | ahb_hreadyout;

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

  logic        cfg_valid;
  logic        cfg_west_present;
  logic        cfg_east_present;
  logic        done_valid = 1'b0;
  logic [15:0] done_number = '0;
  logic [3:0]  done_flags = '0;

  sce_ahb #(
    .COLUMNS (COLUMNS)
  ) u_ahb (
    .fclk                (fclk),
    .frst                (frst),
    .ahb_hsel            (hsel),
    .ahb_haddr           (haddr),
    .ahb_htrans          (htrans),
    .ahb_hwrite          (hwrite),
    .ahb_hsize           (hsize),
    .ahb_hwdata          (hwdata),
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
    .cycles_read_data    (20'd0)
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
    .done_flags          (done_flags)
  );

  // HELPERS
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL t=%0t %s", $time, message);
    $error("%s", message);
  endtask

  task automatic fcycle(input int count = 1);
    repeat (count) begin
      @(posedge fclk);
      #200;
    end
  endtask

  task automatic ccycle(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #100;
    end
  endtask

  function automatic logic [15:0] number_of(input logic [15:0] index);
    return index * 16'd40503 + 16'd17;
  endfunction

  function automatic logic [3:0] flags_of(input logic [15:0] index);
    return index[3:0] ^ index[7:4];
  endfunction

  // BLOCK COMPLETIONS
  // Automatic completions number each block from its index since rst, so
  // that a status word can be checked as a whole.
  logic        done_auto = 1'b0;
  int          done_gap_max = 30;
  int          done_gap = 0;
  logic [15:0] done_count = '0;
  logic        manual_go = 1'b0;
  logic [15:0] manual_number;
  logic [3:0]  manual_flags;

  always @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_count <= '0;
      done_gap   <= 0;
    end else if (manual_go) begin
      done_valid  <= 1'b1;
      done_number <= manual_number;
      done_flags  <= manual_flags;
      done_count  <= done_count + 16'd1;
      manual_go   <= 1'b0;
    end else if (done_auto && done_gap == 0) begin
      done_valid  <= 1'b1;
      done_number <= number_of(done_count + 16'd1);
      done_flags  <= flags_of(done_count + 16'd1);
      done_count  <= done_count + 16'd1;
      done_gap    <= (pick(0, 3) == 0) ? 0 : pick(0, done_gap_max);
    end else begin
      done_valid <= 1'b0;
      if (done_gap != 0) begin
        done_gap <= done_gap - 1;
      end
    end
  end

  task automatic complete_block(input logic [15:0] number, input logic [3:0] flags);
    @(negedge clk);
    manual_number = number;
    manual_flags  = flags;
    manual_go     = 1'b1;
    wait (manual_go == 1'b0);
    ccycle();
  endtask

  // REGISTER MODEL
  logic [1:0] model_config = '0;
  logic       model_ctrl = 1'b0;
  logic [3:0] model_irq_enable = '0;
  logic [3:0] offered = '0;           // CONFIG values sent with configured set
  logic       offered_since_rst = 1'b0;

  always @(posedge fclk) begin
    if (frst) begin
      model_config     <= '0;
      model_ctrl       <= 1'b0;
      model_irq_enable <= '0;
    end
  end

  always @(posedge fclk) begin
    if (config_configured) begin
      offered[{config_east_present, config_west_present}] <= 1'b1;
      offered_since_rst <= 1'b1;
    end
  end

  always @(posedge rst) begin
    offered_since_rst = config_configured;
  end

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    if (addr[11:5] == 7'd0) begin
      case (addr[4:2])
        3'd1: model_config = data[1:0];
        3'd2: model_ctrl = data[0];
        3'd5: model_irq_enable = data[3:0];
        default: ;
      endcase
    end
  endtask

  // AHB MASTER
  // Transfers of a list go back to back, each address phase in the data
  // phase of the one before.
  localparam int LIST = 64;

  logic        xfer_write [LIST];
  logic [11:0] xfer_addr  [LIST];
  logic [31:0] xfer_wdata [LIST];
  logic [31:0] xfer_rdata [LIST];
  logic        xfer_error [LIST];
  int          xfer_waits [LIST];
  logic        xfer_reset [LIST];
  int          xfer_count = 0;

  task automatic list_clear();
    xfer_count = 0;
  endtask

  task automatic list_add(input logic write, input logic [11:0] addr, input logic [31:0] data);
    xfer_write[xfer_count] = write;
    xfer_addr[xfer_count]  = addr;
    xfer_wdata[xfer_count] = data;
    xfer_count++;
  endtask

  task automatic list_run();
    int issue;
    int pending;
    issue = 0;
    pending = -1;
    while (issue < xfer_count || pending >= 0) begin
      if (issue < xfer_count) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = xfer_addr[issue];
        hwrite = xfer_write[issue];
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = '0;
        hwrite = 1'b0;
      end
      if (pending >= 0) begin
        hwdata = xfer_wdata[pending];
        if (frst) begin
          xfer_reset[pending] = 1'b1;
        end
      end
      #1;
      if (ahb_hready) begin
        if (pending >= 0) begin
          xfer_rdata[pending] = ahb_hrdata;
          xfer_error[pending] = ahb_hresp;
          if (xfer_write[pending] && !ahb_hresp) begin
            model_write(xfer_addr[pending], xfer_wdata[pending]);
          end
        end
        if (issue < xfer_count) begin
          xfer_waits[issue] = 0;
          xfer_reset[issue] = 1'b0;
          pending = issue;
          issue++;
        end else begin
          pending = -1;
        end
      end else if (pending >= 0) begin
        xfer_waits[pending]++;
      end
      fcycle();
    end
    hwdata = '0;

    // A data phase cut by frst ends in ERROR, every other one in OKAY at once.
    for (int i = 0; i < xfer_count; i++) begin
      if (xfer_reset[i] && !xfer_error[i]) begin
        fail($sformatf("transfer %0d to %03h was in reset but got OKAY", i, xfer_addr[i]));
      end
      if (!xfer_reset[i] && (xfer_error[i] || xfer_waits[i] != 0)) begin
        fail($sformatf("transfer %0d to %03h got error %0b after %0d wait states", i, xfer_addr[i], xfer_error[i], xfer_waits[i]));
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    list_clear();
    list_add(1'b1, addr, data);
    list_run();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    list_clear();
    list_add(1'b0, addr, '0);
    list_run();
    data = xfer_rdata[0];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, addr, data, value, mask));
    end
  endtask

  task automatic wait_updates(input int count);
    repeat (count) begin
      @(posedge fclk);
      while (!status_update) begin
        @(posedge fclk);
      end
    end
    fcycle();
  endtask

  // PORT GATING AND ERROR RESPONSE
  logic monitors_on = 1'b0;
  int   since_frst = 100;
  logic first_error_taken = 1'b0;
  int   error_sequences = 0;

  always @(negedge fclk) begin
    if (frst) begin
      monitors_on = 1'b1;
      since_frst  = 0;
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b while frst", ahb_hreadyout, ahb_hresp));
      end
    end else if (monitors_on) begin
      if (since_frst < 100) begin
        since_frst++;
      end
      if (since_frst == 1) begin
        first_error_taken = hsel & htrans[1] & ahb_hready;
        if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
          fail($sformatf("first cycle after frst: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
      end else if (since_frst == 2) begin
        error_sequences++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== !first_error_taken) begin
          fail($sformatf("second cycle after frst: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
        end
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b in normal operation", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // KNOWN OUTPUTS
  // A four-state simulator shows here whether an unreset register leaks into
  // an output once both resets have acted.
  logic compute_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      compute_reset_seen <= 1'b1;
    end
  end

  always @(negedge fclk) begin
    if (monitors_on && !frst && (^{ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hrdata, status_update, status_configured, status_block_count, status_last_number, status_last_flags, status_done_seen, status_flags_seen}) === 1'bx) begin
      fail("unknown fabric side output after frst");
    end
  end

  always @(negedge clk) begin
    if (compute_reset_seen && !rst && (^{cfg_valid, cfg_west_present, cfg_east_present}) === 1'bx) begin
      fail("unknown configuration output after rst");
    end
  end

  // HELD DATA
  // Each side may capture the other's bus only if it has been stable for two
  // cycles of the capturing clock, and it must stay so for one more.
  realtime request_data_time = 0;
  realtime request_take_time = -1.0e9;
  realtime request_margin_before = 1.0e9;
  realtime request_margin_after = 1.0e9;
  realtime acknowledge_data_time = 0;
  realtime status_take_time = -1.0e9;
  realtime acknowledge_margin_before = 1.0e9;
  realtime acknowledge_margin_after = 1.0e9;

  always @(u_cdc.request_data) begin
    request_data_time = $realtime;
    if ($realtime - request_take_time < request_margin_after) begin
      request_margin_after = $realtime - request_take_time;
    end
    if ($realtime - request_take_time < CLK_PS) begin
      fail($sformatf("request data changed %0t ps after the compute side took it", $realtime - request_take_time));
    end
  end

  int stale_takes = 0;
  int cut_captures = 0;
  realtime rst_rise_time = -1.0e9;

  always @(posedge clk) begin
    if (!rst && u_cdc.take) begin
      if (!u_cdc.request) begin
        stale_takes++;
      end
      request_take_time = $realtime;
      if ($realtime - request_data_time < request_margin_before) begin
        request_margin_before = $realtime - request_data_time;
      end
      if ($realtime - request_data_time < 2 * CLK_PS) begin
        fail($sformatf("compute side took request data %0t ps after it changed", $realtime - request_data_time));
      end
    end
  end

  always @(u_cdc.acknowledge_data) begin
    acknowledge_data_time = $realtime;
    if ($realtime - status_take_time < acknowledge_margin_after) begin
      acknowledge_margin_after = $realtime - status_take_time;
    end
    if ($realtime - status_take_time < FCLK_PS) begin
      fail($sformatf("acknowledge data changed %0t ps after the fabric side took it", $realtime - status_take_time));
    end
  end

  always @(posedge fclk) begin
    if (!frst && u_cdc.request && u_cdc.acknowledge_synced) begin
      if (!u_cdc.acknowledge && $realtime - rst_rise_time < 20000) begin
        cut_captures++;
      end
      status_take_time = $realtime;
      if ($realtime - acknowledge_data_time < acknowledge_margin_before) begin
        acknowledge_margin_before = $realtime - acknowledge_data_time;
      end
      if ($realtime - acknowledge_data_time < 2 * FCLK_PS) begin
        fail($sformatf("fabric side took acknowledge data %0t ps after it changed", $realtime - acknowledge_data_time));
      end
    end
  end

  // COMPUTE SIDE CONFIGURATION
  logic cfg_check = 1'b1;
  logic cfg_valid_last = 1'b0;
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= rst;
  end

  always @(negedge clk) begin
    if (rst && rst_seen) begin
      if (cfg_valid !== 1'b0) begin
        fail("cfg_valid high in rst");
      end
    end else if (monitors_on && cfg_check) begin
      if (cfg_valid && !cfg_valid_last && !offered_since_rst) begin
        fail("cfg_valid rose without a configured request since rst");
      end
      if (cfg_valid && !offered[{cfg_east_present, cfg_west_present}]) begin
        fail($sformatf("compute side holds CONFIG %0d, which was never sent as configured", {cfg_east_present, cfg_west_present}));
      end
    end
    cfg_valid_last = cfg_valid;
  end

  // STATUS WORDS
  // In automatic mode every status word must be one that the compute side
  // held at one time, and the sticky bits must cover exactly the blocks
  // between two words.
  logic        snapshot_check = 1'b0;
  logic        snapshot_previous = 1'b0;
  logic [15:0] snapshot_count = '0;
  int          snapshots = 0;

  // A word taken within a few cycles of rst may come from before it.
  always @(posedge rst) begin
    snapshot_previous = 1'b0;
    rst_rise_time = $realtime;
  end

  // frst clears the events not yet sent, so no word is compared across it. A
  // word taken at the edge that starts frst is cleared at the next one and is
  // not checked.
  always @(posedge frst) begin
    snapshot_previous = 1'b0;
  end

  always @(negedge fclk) begin
    if (snapshot_check && status_update && !frst) begin
      logic [3:0] flags_expected;
      snapshots++;
      if (status_block_count == 16'd0) begin
        if (status_last_number !== 16'd0 || status_last_flags !== 4'd0) begin
          fail("status with no block has a trailer");
        end
      end else if (status_last_number !== number_of(status_block_count) || status_last_flags !== flags_of(status_block_count)) begin
        fail($sformatf("torn status: count %0d, trailer %04h/%0h", status_block_count, status_last_number, status_last_flags));
      end
      if ($realtime - rst_rise_time < 20000) begin
        snapshot_previous = 1'b0;
      end else if (snapshot_previous) begin
        flags_expected = '0;
        for (logic [15:0] k = snapshot_count + 16'd1; k != status_block_count + 16'd1; k++) begin
          flags_expected |= flags_of(k);
        end
        if (status_block_count - snapshot_count > 16'd1000) begin
          fail($sformatf("block count went back from %0d to %0d", snapshot_count, status_block_count));
        end
        if (status_done_seen !== (status_block_count != snapshot_count)) begin
          fail($sformatf("done seen %b for count %0d after %0d", status_done_seen, status_block_count, snapshot_count));
        end
        if (status_flags_seen !== flags_expected) begin
          fail($sformatf("flags seen %0h, expected %0h", status_flags_seen, flags_expected));
        end
      end
      if ($realtime - rst_rise_time >= 20000) begin
        snapshot_previous = 1'b1;
      end
      snapshot_count = status_block_count;
    end
  end

  // RESET PHASES
  int compute_phase [4] = '{0, 0, 0, 0};
  int fabric_phase [4] = '{0, 0, 0, 0};
  int compute_answer = 0;

  logic rst_last = 1'b0;
  logic compute_frst_last = 1'b0;

  always @(posedge clk) begin
    if (rst && !rst_last && monitors_on && u_cdc.request !== 1'bx) begin
      compute_phase[{u_cdc.request, u_cdc.acknowledge}]++;
      if (u_cdc.answer) begin
        compute_answer++;
      end
    end
    rst_last <= rst;
  end

  // The clk copy of frst resets the compute half of the handshake before frst
  // reaches the fabric half, so the phase is taken there.
  always @(posedge clk) begin
    if (compute_frst && !compute_frst_last && monitors_on && u_cdc.acknowledge !== 1'bx) begin
      fabric_phase[{u_cdc.request, u_cdc.acknowledge}]++;
    end
    compute_frst_last <= compute_frst;
  end

  // RESET DRIVERS
  task automatic pulse_rst(input int cycles);
    #(pick(0, CLK_PS - 1));
    rst_n = 1'b0;
    #(cycles * CLK_PS + pick(0, CLK_PS - 1));
    rst_n = 1'b1;
  endtask

  task automatic pulse_frst(input int cycles, input int spread = FCLK_PS - 1);
    #(pick(0, spread));
    frst_n = 1'b0;
    #(cycles * FCLK_PS + pick(0, FCLK_PS - 1));
    frst_n = 1'b1;
  endtask

  task automatic wait_phase(input logic request, input logic acknowledge);
    wait (u_cdc.request === request && u_cdc.acknowledge === acknowledge);
  endtask

  // frst follows its pin after two fclk edges, so the pin falls when the
  // acknowledge synchronizer shows the phase two edges ahead.
  task automatic wait_fabric_phase(input logic request, input logic acknowledge);
    case ({request, acknowledge})
      2'b01: wait (u_cdc.request && u_cdc.u_acknowledge_sync.stage1 && !u_cdc.acknowledge_synced);
      2'b10: wait (!u_cdc.request && !u_cdc.u_acknowledge_sync.stage1 && u_cdc.acknowledge_synced);
      2'b11: wait (u_cdc.request && u_cdc.acknowledge && !u_cdc.u_acknowledge_sync.stage1);
      default: wait_phase(request, acknowledge);
    endcase
    #50;
  endtask

  // TESTS
  logic [31:0] data;
  logic [15:0] count_before;
  int          latency;
  int          irq_cycles;

  task automatic test_reset_values();
    $display("test: reset values");
    expect_read(ID_ADDR, '1, {16'h5CE0, 8'h00, 4'(COLUMNS), 4'd4}, "ID");
    expect_read(CONFIG_ADDR, '1, 32'd0, "CONFIG after reset");
    expect_read(CTRL_ADDR, '1, 32'd0, "CTRL after reset");
    expect_read(STATUS_ADDR, 32'hFFFF_00FF, 32'd0, "STATUS after reset");
    expect_read(IRQ_STATUS_ADDR, '1, 32'd0, "IRQ_STATUS after reset");
    expect_read(IRQ_ENABLE_ADDR, '1, 32'd0, "IRQ_ENABLE after reset");
    expect_read(BLOCK_COUNT_ADDR, '1, 32'd0, "BLOCK_COUNT after reset");
    expect_read(LAST_TRAILER_ADDR, '1, 32'd0, "LAST_TRAILER after reset");
    if (ahb_irq !== 1'b0) begin
      fail("irq after reset");
    end
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    $display("test: register access");
    ahb_write(CONFIG_ADDR, 32'hFFFF_FFFF);
    expect_read(CONFIG_ADDR, '1, 32'h3, "CONFIG width");
    ahb_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFF5);
    expect_read(IRQ_ENABLE_ADDR, '1, 32'h5, "IRQ_ENABLE width");
    ahb_write(CONFIG_ADDR, 32'h0);
    ahb_write(CTRL_ADDR, 32'hFFFF_FFFE);
    expect_read(CTRL_ADDR, '1, 32'h0, "CTRL bit 0 only");

    // read-only registers
    ahb_write(ID_ADDR, 32'h0);
    ahb_write(STATUS_ADDR, 32'hFFFF_FFFF);
    ahb_write(BLOCK_COUNT_ADDR, 32'hFFFF_FFFF);
    ahb_write(LAST_TRAILER_ADDR, 32'hFFFF_FFFF);
    expect_read(ID_ADDR, '1, {16'h5CE0, 8'h00, 4'(COLUMNS), 4'd4}, "ID after write");
    expect_read(STATUS_ADDR, 32'hFFFF_00FF, 32'd0, "STATUS after write");
    expect_read(BLOCK_COUNT_ADDR, '1, 32'd0, "BLOCK_COUNT after write");
    expect_read(LAST_TRAILER_ADDR, '1, 32'd0, "LAST_TRAILER after write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], '1, 32'd0, "unmapped");
    end
    expect_read(CONFIG_ADDR, '1, 32'h0, "CONFIG after unmapped writes");
    expect_read(CTRL_ADDR, '1, 32'h0, "CTRL after unmapped writes");
    expect_read(IRQ_ENABLE_ADDR, '1, 32'h5, "IRQ_ENABLE after unmapped writes");
    expect_read(IRQ_STATUS_ADDR, '1, 32'h0, "IRQ_STATUS after unmapped writes");

    // address bits 1:0 and size are not decoded
    hsize = 3'd0;
    ahb_write(CONFIG_ADDR | 12'h3, 32'h2);
    hsize = 3'd1;
    expect_read(CONFIG_ADDR | 12'h1, '1, 32'h2, "byte address and size");
    hsize = 3'd2;

    // back to back: write then read of one register, then two writes
    list_clear();
    list_add(1'b1, IRQ_ENABLE_ADDR, 32'hA);
    list_add(1'b0, IRQ_ENABLE_ADDR, '0);
    list_add(1'b1, CONFIG_ADDR, 32'h1);
    list_add(1'b1, CONFIG_ADDR, 32'h3);
    list_add(1'b0, CONFIG_ADDR, '0);
    list_add(1'b0, ID_ADDR, '0);
    list_add(1'b0, IRQ_ENABLE_ADDR, '0);
    list_run();
    if (xfer_rdata[1] !== 32'hA || xfer_rdata[4] !== 32'h3 || xfer_rdata[5] !== {16'h5CE0, 8'h00, 4'(COLUMNS), 4'd4} || xfer_rdata[6] !== 32'hA) begin
      fail($sformatf("back-to-back reads gave %08h %08h %08h %08h", xfer_rdata[1], xfer_rdata[4], xfer_rdata[5], xfer_rdata[6]));
    end

    // idle, busy and unselected transfers do nothing
    fcycle();
    hsel = 1'b1;
    haddr = CONFIG_ADDR;
    hwrite = 1'b1;
    htrans = 2'b00;
    fcycle();
    hwdata = 32'h0;
    htrans = 2'b01;
    fcycle();
    hwdata = 32'h0;
    htrans = 2'b10;
    hsel = 1'b0;
    fcycle();
    hwdata = 32'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    fcycle();
    expect_read(CONFIG_ADDR, '1, 32'h3, "CONFIG after idle, busy and unselected transfers");

    // a SEQ transfer is served like NONSEQ
    fcycle();
    hsel = 1'b1;
    haddr = CONFIG_ADDR;
    hwrite = 1'b1;
    htrans = 2'b11;
    fcycle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h1;
    fcycle();
    hwdata = 32'h0;
    model_config = 2'd1;
    expect_read(CONFIG_ADDR, '1, 32'h1, "SEQ write");

    ahb_write(CONFIG_ADDR, 32'h0);
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  task automatic wait_cfg(input logic valid, input logic west, input logic east, input string what);
    int cycles;
    cycles = 0;
    while (!(cfg_valid === valid && cfg_west_present === west && cfg_east_present === east) && cycles < 200) begin
      ccycle();
      cycles++;
    end
    if (cycles >= 200) begin
      fail($sformatf("%s: compute side shows %b %b %b", what, cfg_valid, cfg_west_present, cfg_east_present));
    end
  endtask

  task automatic hold_cfg(input logic valid, input logic west, input logic east, input int cycles, input string what);
    repeat (cycles) begin
      ccycle();
      if (!(cfg_valid === valid && cfg_west_present === west && cfg_east_present === east)) begin
        fail($sformatf("%s: compute side shows %b %b %b", what, cfg_valid, cfg_west_present, cfg_east_present));
        break;
      end
    end
  endtask

  task automatic test_configuration();
    int start;
    $display("test: configuration crossing");
    ahb_write(CONFIG_ADDR, 32'h1);
    hold_cfg(1'b0, 1'b0, 1'b0, 100, "CONFIG without configured");
    ahb_write(CTRL_ADDR, 32'h1);
    wait_cfg(1'b1, 1'b1, 1'b0, "west present");
    wait_updates(2);
    expect_read(STATUS_ADDR, 32'h1, 32'h1, "STATUS configured");
    ahb_write(CONFIG_ADDR, 32'h2);
    wait_cfg(1'b1, 1'b0, 1'b1, "east present");
    ahb_write(CONFIG_ADDR, 32'h3);
    wait_cfg(1'b1, 1'b1, 1'b1, "both present");

    // configured cleared: the compute side keeps its copy
    ahb_write(CTRL_ADDR, 32'h0);
    ahb_write(CONFIG_ADDR, 32'h0);
    hold_cfg(1'b1, 1'b1, 1'b1, 200, "copy kept without configured");
    expect_read(STATUS_ADDR, 32'h1, 32'h1, "STATUS still configured");
    ahb_write(CTRL_ADDR, 32'h1);
    wait_cfg(1'b1, 1'b0, 1'b0, "no neighbor");

    // handshake count advances
    ahb_read(STATUS_ADDR, data);
    start = int'(data[15:8]);
    wait_updates(5);
    ahb_read(STATUS_ADDR, data);
    if (8'(data[15:8] - 8'(start)) < 8'd5) begin
      fail($sformatf("handshake count went from %0d to %0d", start, data[15:8]));
    end
    ahb_write(CONFIG_ADDR, 32'h1);
    wait_cfg(1'b1, 1'b1, 1'b0, "west present again");
  endtask

  task automatic measure_block_latency(output int cycles);
    count_before = status_block_count;
    @(posedge clk);
    cycles = 0;
    while (status_block_count == count_before) begin
      @(posedge fclk);
      cycles++;
    end
    fcycle();
  endtask

  int latency_max = 0;

  task automatic block_and_wait(input logic [15:0] number, input logic [3:0] flags);
    fork
      complete_block(number, flags);
      measure_block_latency(latency);
    join
    if (latency > latency_max) begin
      latency_max = latency;
    end
  endtask

  task automatic test_status();
    logic [15:0] base;
    $display("test: status crossing and interrupts");
    ahb_read(BLOCK_COUNT_ADDR, data);
    base = data[15:0];
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    expect_read(IRQ_STATUS_ADDR, '1, 32'h0, "IRQ_STATUS cleared");

    // block done
    block_and_wait(16'h1234, 4'h0);
    expect_read(BLOCK_COUNT_ADDR, '1, {16'd0, base + 16'd1}, "BLOCK_COUNT");
    expect_read(LAST_TRAILER_ADDR, '1, 32'h0_1234, "LAST_TRAILER");
    expect_read(IRQ_STATUS_ADDR, '1, 32'h1, "block done");
    if (ahb_irq !== 1'b0) begin
      fail("irq with no enable");
    end

    // level interrupt and enables
    ahb_write(IRQ_ENABLE_ADDR, 32'h2);
    fcycle();
    if (ahb_irq !== 1'b0) begin
      fail("irq from a disabled bit");
    end
    ahb_write(IRQ_ENABLE_ADDR, 32'h1);
    fcycle();
    if (ahb_irq !== 1'b1) begin
      fail("no irq for block done");
    end
    ahb_write(IRQ_STATUS_ADDR, 32'hE);
    fcycle();
    if (ahb_irq !== 1'b1) begin
      fail("W1C of other bits cleared block done");
    end
    ahb_write(IRQ_STATUS_ADDR, 32'h0);
    expect_read(IRQ_STATUS_ADDR, '1, 32'h1, "write of 0 clears nothing");
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);
    fcycle();
    if (ahb_irq !== 1'b0) begin
      fail("irq after enable cleared");
    end
    ahb_write(IRQ_ENABLE_ADDR, 32'h1);
    ahb_write(IRQ_STATUS_ADDR, 32'h1);
    fcycle();
    if (ahb_irq !== 1'b0) begin
      fail("irq after W1C");
    end
    expect_read(IRQ_STATUS_ADDR, '1, 32'h0, "W1C");

    // each flag, alone
    ahb_write(IRQ_ENABLE_ADDR, 32'hF);
    block_and_wait(16'hBEEF, 4'h1);
    expect_read(IRQ_STATUS_ADDR, '1, 32'h3, "overflow");
    expect_read(LAST_TRAILER_ADDR, '1, 32'h1_BEEF, "overflow trailer");
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    block_and_wait(16'h0002, 4'h2);
    expect_read(IRQ_STATUS_ADDR, '1, 32'h5, "format");
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    block_and_wait(16'h0003, 4'h4);
    expect_read(IRQ_STATUS_ADDR, '1, 32'h9, "west lost");
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    block_and_wait(16'hFFFF, 4'h8);
    expect_read(IRQ_STATUS_ADDR, '1, 32'h9, "east lost");
    expect_read(LAST_TRAILER_ADDR, '1, 32'h8_FFFF, "east lost trailer");
    if (ahb_irq !== 1'b1) begin
      fail("no irq for face lost");
    end
    ahb_write(IRQ_STATUS_ADDR, 32'hF);

    // two blocks back to back: flags add up, the trailer is the second one's
    complete_block(16'h0010, 4'h1);
    complete_block(16'h0011, 4'h2);
    wait_updates(3);
    expect_read(IRQ_STATUS_ADDR, '1, 32'h7, "two blocks");
    expect_read(LAST_TRAILER_ADDR, '1, 32'h2_0011, "two blocks trailer");
    expect_read(BLOCK_COUNT_ADDR, '1, {16'd0, base + 16'd7}, "two blocks count");
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    $display("  block completion to BLOCK_COUNT: at most %0d fclk cycles", latency_max);
  endtask

  // Every cycle of the list holds a W1C data phase, so the set of the block
  // done bit meets a clear. The interrupt shows the bit for one cycle only if
  // the set wins.
  task automatic test_set_wins();
    logic [3:0] clears;
    $display("test: set wins over W1C");
    ahb_write(IRQ_ENABLE_ADDR, 32'h1);
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    list_clear();
    for (int i = 0; i < 40; i++) begin
      list_add(1'b1, IRQ_STATUS_ADDR, 32'hF);
    end
    irq_cycles = 0;
    fork
      list_run();
      begin
        fcycle(6);
        complete_block(16'h0020, 4'h0);
      end
      begin
        repeat (44) begin
          @(negedge fclk);
          if (ahb_irq) begin
            irq_cycles++;
          end
        end
      end
    join
    if (irq_cycles != 1) begin
      fail($sformatf("irq high for %0d cycles under continuous W1C, expected 1", irq_cycles));
    end
    expect_read(IRQ_STATUS_ADDR, '1, 32'h0, "cleared after the list");
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  task automatic release_frst_idle(input int cycles);
    @(posedge fclk);
    #300;
    frst_n = 1'b0;
    fcycle(cycles);
    #(pick(0, 1000));
    frst_n = 1'b1;
    wait (frst == 1'b1);
    wait (frst == 1'b0);
    #200;
  endtask

  task automatic test_error_response();
    logic keep_valid;
    logic keep_west;
    logic keep_east;
    $display("test: ERROR response after frst");
    keep_valid = cfg_valid;
    keep_west = cfg_west_present;
    keep_east = cfg_east_present;

    // idle master, access in the first cycle after frst
    release_frst_idle(5);
    list_clear();
    list_add(1'b1, IRQ_ENABLE_ADDR, 32'h5);
    list_add(1'b0, IRQ_ENABLE_ADDR, '0);
    list_run();
    if (xfer_rdata[1] !== 32'h5) begin
      fail("access in the first cycle after frst was not served");
    end
    if (error_sequences == 0) begin
      fail("no ERROR response seen");
    end

    // data phase waiting through the reset
    ahb_write(CONFIG_ADDR, 32'h2);
    @(posedge fclk);
    #300;
    frst_n = 1'b0;
    fcycle();
    list_clear();
    list_add(1'b1, CONFIG_ADDR, 32'h3);
    fork
      begin
        fcycle(4);
        frst_n = 1'b1;
      end
      list_run();
    join
    if (!xfer_reset[0] || !xfer_error[0]) begin
      fail("write in data phase at frst did not get ERROR");
    end
    expect_read(CONFIG_ADDR, '1, 32'h0, "write cut by frst");

    // address phase taken during reset, while another slave ended a data phase
    @(posedge fclk);
    #300;
    frst_n = 1'b0;
    fcycle(4);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = CONFIG_ADDR;
    hwrite = 1'b1;
    hready_force = 1'b1;
    fcycle();
    hready_force = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'h3;
    frst_n = 1'b1;
    wait (frst == 1'b0);
    #200;
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
      fail("first ERROR cycle missing");
    end
    fcycle();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
      fail("second ERROR cycle missing");
    end
    fcycle();
    hwdata = 32'h0;
    expect_read(CONFIG_ADDR, '1, 32'h0, "address phase taken in reset");

    // address phase taken in the first cycle, with no data phase waiting
    release_frst_idle(4);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = IRQ_ENABLE_ADDR;
    hwrite = 1'b1;
    hready_force = 1'b1;
    fcycle();
    hready_force = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = 32'hA;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("transfer taken in the first cycle after frst not served");
    end
    fcycle();
    hwdata = 32'h0;
    model_irq_enable = 4'hA;
    expect_read(IRQ_ENABLE_ADDR, '1, 32'hA, "transfer taken in the first cycle after frst");

    // the compute side kept its configuration through all of them
    check_model("after the ERROR tests");
    hold_cfg(keep_valid, keep_west, keep_east, 50, "compute copy across frst");
    wait_updates(2);
    expect_read(STATUS_ADDR, 32'h1, {31'd0, keep_valid}, "STATUS after frst");
    expect_read(CONFIG_ADDR, '1, 32'h0, "CONFIG after frst");
    expect_read(CTRL_ADDR, '1, 32'h0, "CTRL after frst");
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);
  endtask

  task automatic test_compute_reset_directed();
    $display("test: rst alone");
    ahb_write(CONFIG_ADDR, 32'h2);
    ahb_write(CTRL_ADDR, 32'h1);
    wait_cfg(1'b1, 1'b0, 1'b1, "before rst");
    ahb_write(IRQ_STATUS_ADDR, 32'hF);
    pulse_rst(6);
    wait (rst == 1'b0);
    wait_cfg(1'b1, 1'b0, 1'b1, "configuration taken again after rst");
    wait_updates(3);
    expect_read(BLOCK_COUNT_ADDR, '1, 32'h0, "BLOCK_COUNT after rst");
    expect_read(LAST_TRAILER_ADDR, '1, 32'h0, "LAST_TRAILER after rst");
    expect_read(IRQ_STATUS_ADDR, '1, 32'h0, "no interrupt from rst");
    expect_read(STATUS_ADDR, 32'h1, 32'h1, "STATUS after rst");
    expect_read(CONFIG_ADDR, '1, 32'h2, "CONFIG kept over rst");

    // frst then rst with configured cleared: nothing is taken
    pulse_frst(5);
    wait (frst == 1'b0);
    fcycle(3);
    hold_cfg(1'b1, 1'b0, 1'b1, 100, "compute copy over frst");
    pulse_rst(5);
    wait (rst == 1'b0);
    hold_cfg(1'b0, 1'b0, 1'b0, 1000, "nothing taken with configured cleared");
    wait_updates(2);
    expect_read(STATUS_ADDR, 32'h1, 32'h0, "STATUS with no configuration");
    ahb_write(CONFIG_ADDR, 32'h3);
    ahb_write(CTRL_ADDR, 32'h1);
    wait_cfg(1'b1, 1'b1, 1'b1, "configured again");
  endtask

  // The fabric side keeps sending one of two configurations while the
  // compute side completes blocks, and resets of either side fall at random
  // phases of the handshake.
  logic traffic_on = 1'b0;
  logic [1:0] traffic_config = 2'd1;

  task automatic traffic();
    while (traffic_on) begin
      list_clear();
      traffic_config = (traffic_config == 2'd1) ? 2'd2 : 2'd1;
      list_add(1'b1, CONFIG_ADDR, {30'd0, traffic_config});
      list_add(1'b0, BLOCK_COUNT_ADDR, '0);
      list_add(1'b0, STATUS_ADDR, '0);
      list_add(1'b1, IRQ_STATUS_ADDR, 32'hF);
      list_run();
      fcycle(pick(0, 6));
    end
  endtask

  task automatic check_model(input string what);
    expect_read(CONFIG_ADDR, '1, {30'd0, model_config}, {what, ": CONFIG"});
    expect_read(CTRL_ADDR, '1, {31'd0, model_ctrl}, {what, ": CTRL"});
    expect_read(IRQ_ENABLE_ADDR, '1, {28'd0, model_irq_enable}, {what, ": IRQ_ENABLE"});
  endtask

  task automatic check_quiet(input string what);
    done_auto = 1'b0;
    ccycle(60);
    wait_updates(3);
    check_model(what);
    expect_read(BLOCK_COUNT_ADDR, '1, {16'd0, done_count}, {what, ": BLOCK_COUNT"});
    if (done_count == 16'd0) begin
      expect_read(LAST_TRAILER_ADDR, '1, 32'd0, {what, ": LAST_TRAILER"});
    end else begin
      expect_read(LAST_TRAILER_ADDR, '1, {12'd0, flags_of(done_count), number_of(done_count)}, {what, ": LAST_TRAILER"});
    end
    done_auto = 1'b1;
  endtask

  task automatic test_random_resets(input int rounds);
    int kind;
    logic request;
    logic acknowledge;
    logic keep_west;
    logic keep_east;
    $display("test: resets at random handshake phases");
    ahb_write(CONFIG_ADDR, 32'h1);
    ahb_write(CTRL_ADDR, 32'h1);
    wait_cfg(1'b1, 1'b1, 1'b0, "before random resets");
    wait_updates(2);
    offered = 4'b0010;
    pulse_rst(4);
    wait (rst == 1'b0);
    snapshot_check = 1'b1;
    done_auto = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      kind = round % 2;
      request = round[1];
      acknowledge = round[2] ^ round[1];
      traffic_on = 1'b1;
      fork
        traffic();
        begin
          ccycle(pick(20, 120));
          if (kind == 0) begin
            if (round % 4 < 2) begin
              wait_phase(request, acknowledge);
              #(pick(0, 2 * CLK_PS));
            end else begin
              #(pick(0, 30000));
            end
            pulse_rst(pick(4, 12));
          end else if (round % 4 < 2) begin
            wait_fabric_phase(request, acknowledge);
            pulse_frst(pick(4, 8), 0);
          end else begin
            #(pick(0, 30000));
            pulse_frst(pick(4, 8));
          end
          ccycle(pick(10, 60));
          traffic_on = 1'b0;
        end
      join

      // recovery
      if (kind == 0) begin
        wait_cfg(1'b1, traffic_config[0], traffic_config[1], "after rst");
      end else begin
        // The copy is the one from before frst, or the request that was in
        // flight at frst. Either way it must not move afterwards.
        ccycle(50);
        keep_west = cfg_west_present;
        keep_east = cfg_east_present;
        hold_cfg(1'b1, keep_west, keep_east, 200, "compute copy over frst");
        ahb_write(CONFIG_ADDR, {30'd0, traffic_config});
        ahb_write(CTRL_ADDR, 32'h1);
        wait_cfg(1'b1, traffic_config[0], traffic_config[1], "after frst");
      end
      check_quiet($sformatf("round %0d", round));
    end
    done_auto = 1'b0;
    snapshot_check = 1'b0;
  endtask

  // WATCHDOG
  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #1;
    #(pick(0, 3000));
    fork
      begin
        #(pick(6, 10) * CLK_PS);
        rst_n = 1'b1;
      end
      begin
        #(pick(5, 8) * FCLK_PS);
        frst_n = 1'b1;
      end
    join
    wait (frst == 1'b0 && rst == 1'b0);
    fcycle(3);

    test_reset_values();
    test_registers();
    test_configuration();
    test_status();
    test_set_wins();
    test_error_response();
    test_compute_reset_directed();
    test_random_resets(200);

    $display("rst phases (request, acknowledge) 00 %0d, 01 %0d, 10 %0d, 11 %0d; in answer %0d",
             compute_phase[0], compute_phase[1], compute_phase[2], compute_phase[3], compute_answer);
    $display("frst phases (request, acknowledge) 00 %0d, 01 %0d, 10 %0d, 11 %0d",
             fabric_phase[0], fabric_phase[1], fabric_phase[2], fabric_phase[3]);
    $display("request data stable %0t ps before and %0t ps after a take", request_margin_before, request_margin_after);
    $display("acknowledge data stable %0t ps before and %0t ps after a take", acknowledge_margin_before, acknowledge_margin_after);
    $display("status words checked %0d, ERROR responses %0d", snapshots, error_sequences);
    $display("requests taken after they fell %0d, acknowledges cut by rst and captured %0d", stale_takes, cut_captures);
    for (int i = 1; i < 4; i++) begin
      if (compute_phase[i] == 0) begin
        fail($sformatf("no rst met handshake phase %0d", i));
      end
      if (fabric_phase[i] == 0) begin
        fail($sformatf("no frst met handshake phase %0d", i));
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
