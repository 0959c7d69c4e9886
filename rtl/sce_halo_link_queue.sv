// Link word queue with a gated clock for each entry and a flush.
module sce_halo_link_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         push,          // never while full
  input  logic [143:0] push_word,
  input  logic         pop,           // never while empty
  output logic [143:0] head,
  output logic         empty,
  output logic         full
);

  localparam int PTR   = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][143:0] entry;
  logic [DEPTH-1:0]        entry_load;
  logic [DEPTH-1:0]        entry_clk;
  logic [PTR-1:0]          write_ptr;
  logic [PTR-1:0]          read_ptr;
  logic [COUNT-1:0]        count;

  assign empty = (count == '0);
  assign full  = (count == COUNT'(DEPTH));
  assign head  = entry[read_ptr];

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [143:0] word;

    assign entry_load[i] = (push & (write_ptr == PTR'(i))) | rst;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      word <= push_word;
    end

    assign entry[i] = word;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT'(push) - COUNT'(pop);
    end
  end

endmodule
