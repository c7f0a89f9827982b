// AXI ready gate

module chk_ready_gate (
  input  logic open,
  input  logic reset,
  output logic ready
);

  assign ready = open & !reset;

endmodule
