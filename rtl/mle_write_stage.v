// synthesis dissolves a module without registers into its parent, so the border is kept to
// leave the instance path in the cell names for placement.
(* keep_hierarchy = "yes" *)
module mle_write_stage #(
  parameter WIDTH = 64
) (
  input  wire [WIDTH-1:0] partial,
  input  wire             select,
  input  wire [WIDTH-1:0] source,
  output wire [WIDTH-1:0] data
);

  assign data = partial | ({WIDTH{select}} & source);

endmodule
