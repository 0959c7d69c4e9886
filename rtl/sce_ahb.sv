// AHB-Lite slave with the configuration, status and interrupt registers.
module sce_ahb #(
  parameter int COLUMNS = 4
) (
  input  logic        fclk,
  input  logic        frst,

  // AHB-Lite
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,            // bits 1:0 are not decoded
  input  logic [1:0]  ahb_htrans,           // bit 0 tells SEQ from NONSEQ, which is not needed
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,            // every access is taken as 32 bits
  input  logic [31:0] ahb_hwdata,           // only the register fields are read
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // crossing, fabric side
  output logic        config_west_present,
  output logic        config_east_present,
  output logic        config_configured,
  input  logic        status_update,
  input  logic        status_configured,
  input  logic [15:0] status_block_count,
  input  logic [15:0] status_last_number,
  input  logic [3:0]  status_last_flags,
  input  logic        status_done_seen,
  input  logic [3:0]  status_flags_seen,

  // block timer, 0 unless LAST_CYCLES is read
  input  logic [19:0] cycles_read_data
);

  localparam logic [3:0]  LINK_FIFO_DEPTH = 4'd4;
  localparam logic [31:0] ID_VALUE        = {16'h5CE0, 8'h00, 4'(COLUMNS), LINK_FIFO_DEPTH};

  // REGISTER MAP (ahb_haddr[4:2], with ahb_haddr[11:5] zero)
  localparam logic [2:0] ID_INDEX           = 3'd0;
  localparam logic [2:0] CONFIG_INDEX       = 3'd1;
  localparam logic [2:0] CTRL_INDEX         = 3'd2;
  localparam logic [2:0] STATUS_INDEX       = 3'd3;
  localparam logic [2:0] IRQ_STATUS_INDEX   = 3'd4;
  localparam logic [2:0] IRQ_ENABLE_INDEX   = 3'd5;
  localparam logic [2:0] BLOCK_COUNT_INDEX  = 3'd6;
  localparam logic [2:0] LAST_TRAILER_INDEX = 3'd7;

  logic       address_taken;
  logic       address_mapped;
  logic       address_write;
  logic [2:0] read_index;
  logic       read_mapped;
  logic       write_config;
  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       slave_ready;
  logic       error_second;
  logic [7:0] handshake_count;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  // ADDRESS PHASE
  assign address_taken  = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_mapped = (ahb_haddr[11:5] == 7'd0);
  assign address_write  = address_taken & ahb_hwrite & address_mapped;

  always_ff @(posedge fclk) begin
    if (frst) begin
      read_index  <= ID_INDEX;
      read_mapped <= 1'b0;
    end else if (address_taken) begin
      read_index  <= ahb_haddr[4:2];
      read_mapped <= address_mapped;
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      write_config     <= 1'b0;
      write_ctrl       <= 1'b0;
      write_irq_status <= 1'b0;
      write_irq_enable <= 1'b0;
    end else begin
      write_config     <= address_write & (ahb_haddr[4:2] == CONFIG_INDEX);
      write_ctrl       <= address_write & (ahb_haddr[4:2] == CTRL_INDEX);
      write_irq_status <= address_write & (ahb_haddr[4:2] == IRQ_STATUS_INDEX);
      write_irq_enable <= address_write & (ahb_haddr[4:2] == IRQ_ENABLE_INDEX);
    end
  end

  // ERROR RESPONSE AFTER RESET
  // The first cycle after frst drives the first half of an ERROR. The bus can
  // only take an address phase in that cycle if no data phase waits on this
  // slave, so that transfer is served at once and the second half is dropped.
  always_ff @(posedge fclk) begin
    if (frst) begin
      slave_ready  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      slave_ready  <= 1'b1;
      error_second <= ~slave_ready & ~address_taken;
    end
  end

  assign ahb_hreadyout = slave_ready & ~frst;
  assign ahb_hresp     = (~slave_ready | error_second) & ~frst;

  // CONFIGURATION REGISTERS
  always_ff @(posedge fclk) begin
    if (frst) begin
      config_west_present <= 1'b0;
      config_east_present <= 1'b0;
    end else if (write_config) begin
      config_west_present <= ahb_hwdata[0];
      config_east_present <= ahb_hwdata[1];
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      config_configured <= 1'b0;
    end else if (write_ctrl) begin
      config_configured <= ahb_hwdata[0];
    end
  end

  // HANDSHAKE COUNT
  always_ff @(posedge fclk) begin
    if (frst) begin
      handshake_count <= '0;
    end else if (status_update) begin
      handshake_count <= handshake_count + 8'd1;
    end
  end

  // INTERRUPTS
  assign irq_set   = status_update ? {status_flags_seen[3] | status_flags_seen[2], status_flags_seen[1:0], status_done_seen} : 4'd0;
  assign irq_clear = write_irq_status ? ahb_hwdata[3:0] : 4'd0;

  always_ff @(posedge fclk) begin
    if (frst) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= ahb_hwdata[3:0];
    end
  end

  assign ahb_irq = |(irq_status & irq_enable);

  // READ DATA
  always_comb begin
    ahb_hrdata = '0;
    if (read_mapped) begin
      case (read_index)
        ID_INDEX:           ahb_hrdata = ID_VALUE;
        CONFIG_INDEX:       ahb_hrdata[1:0] = {config_east_present, config_west_present};
        CTRL_INDEX:         ahb_hrdata[0] = config_configured;
        STATUS_INDEX:       ahb_hrdata[15:0] = {handshake_count, 7'd0, status_configured};
        IRQ_STATUS_INDEX:   ahb_hrdata[3:0] = irq_status;
        IRQ_ENABLE_INDEX:   ahb_hrdata[3:0] = irq_enable;
        BLOCK_COUNT_INDEX:  ahb_hrdata[15:0] = status_block_count;
        LAST_TRAILER_INDEX: ahb_hrdata[19:0] = {status_last_flags, status_last_number};
      endcase
    end

    // LAST_CYCLES at 0x020, outside the range decoded above
    ahb_hrdata[19:0] = ahb_hrdata[19:0] | cycles_read_data;
  end

endmodule
