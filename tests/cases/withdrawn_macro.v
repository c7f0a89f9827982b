// Netlist with a withdrawn data macro

module withdrawn_macro (clk, addr, data);
  input clk;
  input [7:0] addr;
  output [63:0] data;
  wire clk;
  wire [7:0] addr;
  wire [63:0] data;
  wire ce;
  TIEHIx1_ASAP7_75t_L tie_ce (
    .H(ce)
  );
  fakeram_256x64 u_data_bank (
    .clk(clk),
    .ce_in(ce),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(64'b0),
    .rd_out(data)
  );
endmodule
