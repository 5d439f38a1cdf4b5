// Buffer as an OR with zero, which opt_expr folds again
(* techmap_celltype = "$buf" *)
module alias_or (A, Y);
  parameter WIDTH = 1;
  input  [WIDTH-1:0] A;
  output [WIDTH-1:0] Y;

  \$or #(.A_SIGNED(0), .B_SIGNED(0), .A_WIDTH(WIDTH), .B_WIDTH(WIDTH), .Y_WIDTH(WIDTH))
    _TECHMAP_REPLACE_ (.A(A), .B({WIDTH{1'b0}}), .Y(Y));
endmodule
