(* techmap_celltype = "$lcu" *)
module _70_lcu_kogge_stone_cells (P, G, CI, CO);
  parameter WIDTH = 2;
  parameter _TECHMAP_CONSTMSK_P_ = 0;
  parameter _TECHMAP_CONSTMSK_G_ = 0;
  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;

  (* force_downto *)
  input [WIDTH-1:0] P;
  (* force_downto *)
  input [WIDTH-1:0] G;
  input CI;
  (* force_downto *)
  output [WIDTH-1:0] CO;

  // Narrow adders and those with constant bits, such as counters, are left
  // to the generic map, where ABC can fold the constants.
  wire _TECHMAP_FAIL_ = WIDTH < 8 || _TECHMAP_CONSTMSK_P_ != 0 || _TECHMAP_CONSTMSK_G_ != 0;

  localparam LEVELS = $clog2(WIDTH);

  (* force_downto *)
  wire [(LEVELS+1)*WIDTH-1:0] g;
  (* force_downto *)
  wire [(LEVELS+1)*WIDTH-1:0] p;

  // CARRY IN
  generate
    if (_TECHMAP_CONSTMSK_CI_ && _TECHMAP_CONSTVAL_CI_ == 0) begin : no_carry
      assign g[0] = G[0];
    end else if (_TECHMAP_CONSTMSK_CI_) begin : carry_set
      OR2x2_ASAP7_75t_L carry (.A(G[0]), .B(P[0]), .Y(g[0]));
    end else begin : carry
      AO21x1_ASAP7_75t_L carry (.A1(P[0]), .A2(CI), .B(G[0]), .Y(g[0]));
    end
  endgenerate

  assign p[WIDTH-1:0] = P;

  // PREFIX LEVELS
  genvar level;
  genvar bit_index;
  generate
    for (bit_index = 1; bit_index < WIDTH; bit_index = bit_index + 1) begin : input_generate
      assign g[bit_index] = G[bit_index];
    end

    for (level = 0; level < LEVELS; level = level + 1) begin : stage
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : node
        if (bit_index >= 2**level) begin : merge
          AO21x1_ASAP7_75t_L generate_cell (
            .A1(p[level*WIDTH + bit_index]),
            .A2(g[level*WIDTH + bit_index - 2**level]),
            .B(g[level*WIDTH + bit_index]),
            .Y(g[(level+1)*WIDTH + bit_index])
          );
          if (bit_index >= 2**(level+1)) begin : propagate
            AND2x2_ASAP7_75t_L propagate_cell (
              .A(p[level*WIDTH + bit_index]),
              .B(p[level*WIDTH + bit_index - 2**level]),
              .Y(p[(level+1)*WIDTH + bit_index])
            );
          end else begin : propagate_unused
            assign p[(level+1)*WIDTH + bit_index] = 1'b0;
          end
        end else begin : pass
          assign g[(level+1)*WIDTH + bit_index] = g[level*WIDTH + bit_index];
          assign p[(level+1)*WIDTH + bit_index] = 1'b0;
        end
      end
    end
  endgenerate

  assign CO = g[LEVELS*WIDTH +: WIDTH];
endmodule
