// AXI ready gate cell for synthesis

module chk_ready_gate (
  input  open,
  input  reset,
  output ready
);

  // Map the gate by hand, because the core reset register reaches the pin in one clk_core cycle
  // less the AXI output budget, and synthesis folded the gate into an AND4 of every term
  AND2x2_ASAP7_75t_SL u_and (
    .A(open),
    .B(!reset),
    .Y(ready)
  );

endmodule
