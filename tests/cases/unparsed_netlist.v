// Netlist with a process that synthesis left unmapped

module unparsed_netlist (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk;
  wire d;
  reg q;
  wire d_n;
  INVx1_ASAP7_75t_L u_inv (
    .A(d),
    .Y(d_n)
  );
  always @(posedge clk) q <= d_n;
endmodule
