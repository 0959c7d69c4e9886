// Input stream edge registers and skid buffer.
module sce_input (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] in_data,         // bits 251:142 carry no field
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_valid,
  input  logic         in_last,
  output logic         in_ready,
  input  logic         cfg_valid,

  output logic         head_valid,
  output logic [141:0] head_data,
  output logic         head_header,
  output logic [2:0]   head_kind,
  output logic         head_last,
  output logic [7:0]   head_row,        // z*18 + y
  output logic         head_in_range,   // y <= 17 and z <= 9
  output logic         head_own,        // y in 1..16 and z in 1..8
  output logic [6:0]   head_own_row,    // (z-1)*16 + (y-1)
  input  logic         head_pop,

  // edge registers for the block timer
  output logic         edge_valid,
  output logic         ready_seen,
  output logic [3:0]   edge_header
);

  localparam int DEPTH = 4;
  localparam int WIDTH = 164;

  // EDGE REGISTERS
  // The pin flops take no reset, so that nothing but buffers sits between pin
  // and flop. ready_seen, which is reset, qualifies the captured word.
  // Bits 251:142 are zero in headers and voxels and ignored in weights, so
  // they get no flop.
  logic [141:0] edge_data;
  logic         edge_last;
  logic         ready_q;

  always_ff @(posedge clk) begin
    edge_data   <= in_data[141:0];
    edge_header <= in_data[255:252];
    edge_last   <= in_last;
    edge_valid  <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_q;
    end
  end

  assign in_ready = ready_q & ~rst;

  // WORD DECODE
  logic [4:0]       edge_y;
  logic [3:0]       edge_z;
  logic [7:0]       edge_row;
  logic             edge_in_range;
  logic             edge_own;
  logic [6:0]       edge_own_row;
  logic [WIDTH-1:0] edge_entry;

  assign edge_y        = edge_data[137:133];
  assign edge_z        = edge_data[141:138];
  assign edge_row      = {edge_z, 4'b0000} + {3'b000, edge_z, 1'b0} + {3'b000, edge_y};
  assign edge_in_range = (edge_y <= 5'd17) & (edge_z <= 4'd9);
  assign edge_own      = (edge_y != 5'd0) & (edge_y <= 5'd16) & (edge_z != 4'd0) & (edge_z <= 4'd8);
  assign edge_own_row  = {edge_z[2:0] - 3'd1, edge_y[3:0] - 4'd1};
  assign edge_entry    = {edge_in_range, edge_own, edge_own_row, edge_row, edge_last, edge_header, edge_data};

  // SKID BUFFER
  logic             push;
  logic             pop;
  logic [1:0]       write_ptr;
  logic [1:0]       read_ptr;
  logic [2:0]       count;
  logic [3:0]       committed;
  logic [WIDTH-1:0] entry_word [DEPTH];
  logic             head_valid_q;
  logic [WIDTH-1:0] head_entry;

  assign push = edge_valid & ready_seen;
  assign pop  = (count != 3'd0) & (~head_valid_q | head_pop);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_ptr == 2'(i))) | rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= edge_entry;
    end

    assign entry_word[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // READY
  // Ready leaves a flop, so it has to promise room two edges ahead: a word may
  // already sit in the edge register and another may be taken at the next edge.
  // Pops are left out to keep the loader's decision off this path.
  assign committed = {1'b0, count} + {3'b000, push} + {3'b000, ready_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= cfg_valid & (committed <= 4'(DEPTH - 1));
    end
  end

  // HEAD REGISTER
  // The loader decides on a word held in a register, and the wide read mux of
  // the skid buffer feeds only this register. The mux select has a fanout of
  // several hundred, and the word goes on to registers by the feature and
  // weight macros, so the two did not fit in one cycle after placement.
  logic head_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= pop | (head_valid_q & ~head_pop);
    end
  end

  sce_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (pop | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= entry_word[read_ptr];
  end

  assign head_valid    = head_valid_q;
  assign head_data     = head_entry[141:0];
  assign head_kind     = head_entry[144:142];
  assign head_header   = head_entry[145];
  assign head_last     = head_entry[146];
  assign head_row      = head_entry[154:147];
  assign head_own_row  = head_entry[161:155];
  assign head_own      = head_entry[162];
  assign head_in_range = head_entry[163];

endmodule
