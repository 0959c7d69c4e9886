// Configuration and status handshake between the fabric and compute clocks.
module sce_cdc (
  input  logic        fclk,
  input  logic        frst,
  input  logic        clk,
  input  logic        rst,
  input  logic        compute_frst,         // frst synchronized to clk

  // fabric side
  input  logic        config_west_present,
  input  logic        config_east_present,
  input  logic        config_configured,
  output logic        status_update,        // status_* replaced in the previous cycle
  output logic        status_configured,
  output logic [15:0] status_block_count,
  output logic [15:0] status_last_number,
  output logic [3:0]  status_last_flags,
  output logic        status_done_seen,
  output logic [3:0]  status_flags_seen,

  // compute side
  output logic        cfg_valid,
  output logic        cfg_west_present,
  output logic        cfg_east_present,
  input  logic        done_valid,
  input  logic [15:0] done_number,
  input  logic [3:0]  done_flags,

  // handshake registers for the block timer
  output logic        request,              // crosses to clk through u_request_sync
  output logic        acknowledge_synced,
  output logic        answer
);

  localparam int STATUS_WIDTH = 42;

  // FABRIC SIDE STATE
  logic [2:0]              request_data;         // held while request is high
  logic [STATUS_WIDTH-1:0] status_capture;

  // COMPUTE SIDE STATE
  logic                    acknowledge;          // crosses to fclk through u_acknowledge_sync
  logic                    request_synced;
  logic                    take;
  logic [2:0]              config_capture;
  logic                    configured_next;
  logic [STATUS_WIDTH-1:0] acknowledge_data;     // held while acknowledge is high
  logic [15:0]             block_count;
  logic [15:0]             last_number;
  logic [3:0]              last_flags;
  logic                    done_seen;
  logic [3:0]              flags_seen;

  // ACKNOWLEDGE SYNCHRONIZER
  sce_sync u_acknowledge_sync (
    .clk (fclk),
    .rst (frst),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // REQUEST PHASES
  // The fabric side asks again as soon as the last acknowledge has fallen.
  always_ff @(posedge fclk) begin
    if (frst) begin
      request <= 1'b0;
    end else begin
      request <= ~acknowledge_synced;
    end
  end

  // REQUEST DATA
  // Neither reset nor loaded in frst, so that frst never changes the bus
  // while the compute side may still take the request that it cut. It is
  // read only after a request has loaded it.
  always_ff @(posedge fclk) begin
    if (!frst && !request && !acknowledge_synced) begin
      request_data <= {config_configured, config_east_present, config_west_present};
    end
  end

  // STATUS CAPTURE
  always_ff @(posedge fclk) begin
    if (frst) begin
      status_capture <= '0;
    end else if (request && acknowledge_synced) begin
      status_capture <= acknowledge_data;
    end
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      status_update <= 1'b0;
    end else begin
      status_update <= request & acknowledge_synced;
    end
  end

  assign status_configured  = status_capture[0];
  assign status_block_count = status_capture[16:1];
  assign status_last_number = status_capture[32:17];
  assign status_last_flags  = status_capture[36:33];
  assign status_done_seen   = status_capture[37];
  assign status_flags_seen  = status_capture[41:38];

  // REQUEST SYNCHRONIZER
  // The compute side's half of the handshake and the events that it has not
  // yet sent are reset by frst, through its clk copy, and run through rst.
  // A reset of clk alone then neither cuts a handshake nor loses a completion.
  sce_sync u_request_sync (
    .clk (clk),
    .rst (compute_frst),
    .d   (request),
    .q   (request_synced)
  );

  // ACKNOWLEDGE PHASES
  assign take = request_synced & ~answer & ~acknowledge;

  always_ff @(posedge clk) begin
    if (compute_frst) begin
      answer      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      answer <= take;
      if (answer) begin
        acknowledge <= 1'b1;
      end else if (!request_synced) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CONFIGURATION CAPTURE
  always_ff @(posedge clk) begin
    if (take) begin
      config_capture <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid        <= 1'b0;
      cfg_west_present <= 1'b0;
      cfg_east_present <= 1'b0;
    end else if (answer && config_capture[2]) begin
      cfg_valid        <= 1'b1;
      cfg_west_present <= config_capture[0];
      cfg_east_present <= config_capture[1];
    end
  end

  // BLOCK STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      block_count <= '0;
      last_number <= '0;
      last_flags  <= '0;
    end else if (done_valid) begin
      block_count <= block_count + 16'd1;
      last_number <= done_number;
      last_flags  <= done_flags;
    end
  end

  // Events of the answer cycle itself go to the next handshake, together
  // with the block count that they advance.
  always_ff @(posedge clk) begin
    if (compute_frst) begin
      done_seen  <= 1'b0;
      flags_seen <= '0;
    end else if (answer) begin
      done_seen  <= done_valid;
      flags_seen <= done_valid ? done_flags : 4'd0;
    end else if (done_valid) begin
      done_seen  <= 1'b1;
      flags_seen <= flags_seen | done_flags;
    end
  end

  // ACKNOWLEDGE DATA
  // No reset, so that a reset never changes the bus under a capture on the
  // fclk side. It is read only after an acknowledge has loaded it. An answer
  // in rst reports the configuration as cleared, since rst keeps cfg_valid
  // low.
  assign configured_next = ~rst & (cfg_valid | config_capture[2]);

  always_ff @(posedge clk) begin
    if (answer) begin
      acknowledge_data <= {flags_seen, done_seen, last_flags, last_number, block_count, configured_next};
    end
  end

endmodule
