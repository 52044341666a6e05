// synthesis dissolves a module without registers into its parent, so the border is kept to
// leave the instance path in the cell names for placement.
(* keep_hierarchy = "yes" *)
module mle_xbar_select #(
  parameter WIDTH = 64
) (
  input  wire [6*WIDTH-1:0] bank_data,
  input  wire [5:0]         select,
  output wire [WIDTH-1:0]   data
);

  assign data = ({WIDTH{select[0]}} & bank_data[0*WIDTH +: WIDTH])
              | ({WIDTH{select[1]}} & bank_data[1*WIDTH +: WIDTH])
              | ({WIDTH{select[2]}} & bank_data[2*WIDTH +: WIDTH])
              | ({WIDTH{select[3]}} & bank_data[3*WIDTH +: WIDTH])
              | ({WIDTH{select[4]}} & bank_data[4*WIDTH +: WIDTH])
              | ({WIDTH{select[5]}} & bank_data[5*WIDTH +: WIDTH]);

endmodule
