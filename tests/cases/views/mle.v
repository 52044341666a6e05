module mle (clk, a, y);
  input clk;
  input a;
  output y;

  wire ck, n1, n2, n3, n4;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(ck));
  BUFx2_ASAP7_75t_R input_buffer (.A(a), .Y(n1));
  DFFHQNx1_ASAP7_75t_R first (.CLK(ck), .D(n1), .QN(n2));
  INVx1_ASAP7_75t_R inverter (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R second (.CLK(ck), .D(n3), .QN(n4));
  BUFx2_ASAP7_75t_R output_buffer (.A(n4), .Y(y));
endmodule
