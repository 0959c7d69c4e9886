// Output FIFO and skid buffer of the output stream.
module sce_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_push,
  input  logic [127:0] word_data,
  input  logic         word_last,
  output logic         word_freed,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,
  output logic         port_valid
);

  // OUTPUT FIFO
  logic         fifo_empty;
  logic         fifo_full;
  logic [128:0] fifo_head;
  logic [3:0]   fifo_count;
  logic         take;

  sce_fifo #(
    .WIDTH (129),
    .DEPTH (8)
  ) u_words (
    .clk       (clk),
    .rst       (rst),
    .push      (word_push),
    .push_data ({word_last, word_data}),
    .pop       (take),
    .pop_data  (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // SKID BUFFER
  // Only the port and spare enables see out_ready. The FIFO pops on registered state alone.
  logic         spare_valid;
  logic [128:0] spare;
  logic         port_load;

  assign take       = !fifo_empty && !spare_valid;
  assign word_freed = take;
  assign port_load  = !port_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid  <= 1'b0;
      spare_valid <= 1'b0;
      out_last    <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= spare_valid || take;
        out_last   <= spare_valid ? spare[128] : take && fifo_head[128];
      end
      if (spare_valid) begin
        spare_valid <= !port_load;
      end else begin
        spare_valid <= take && !port_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      out_data <= spare_valid ? spare[127:0] : fifo_head[127:0];
    end
    if (take && !port_load) begin
      spare <= fifo_head;
    end
  end

  assign out_valid = port_valid && !rst;

endmodule
