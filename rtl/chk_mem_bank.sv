// Data bank of one doubleword

module chk_mem_bank
  import chk_pkg::*;
#(
  parameter logic [2:0] DW = 3'd0
) (
  input  logic                   clk,

  // S1 accesses
  input  logic [PIPES-1:0]       s1_access,
  input  logic [PIPES-1:0]       s1_read,
  input  logic [PIPES-1:0]       s1_write,
  input  logic [PIPES-1:0][2:0]  s1_dw,
  input  logic [PIPES-1:0]       s1_pair,
  input  logic [PIPES-1:0][6:0]  s1_addr,
  input  logic [PIPES-1:0][63:0] s1_wdata,

  // S2 merged writes
  input  logic [PIPES-1:0]       s2_write,
  input  logic [PIPES-1:0][2:0]  s2_dw,
  input  logic [PIPES-1:0]       s2_pair,
  input  logic [PIPES-1:0][6:0]  s2_addr,
  input  logic [PIPES-1:0][63:0] s2_wdata,

  // fill beat
  input  logic                   fill_write,
  input  logic                   fill_beat,
  input  logic [5:0]             fill_set,
  input  logic [1:0]             fill_way,
  input  logic [63:0]            fill_data,

  output logic [1:0][63:0]       rdata
);

  // Steer the one access of this cycle, which the port and fill control keep apart
  logic [PIPES-1:0] s1_select;
  logic [PIPES-1:0] s2_select;
  logic             fill_select;
  logic [6:0]       addr;
  logic [63:0]      wdata;

  always_comb begin
    addr = '0;
    wdata = '0;
    for (int p = 0; p < PIPES; p++) begin
      s1_select[p] = s1_access[p] & (s1_dw[p] == DW);
      s2_select[p] = s2_write[p] & (s2_dw[p] == DW);
      addr = addr | (s1_addr[p] & {7{s1_select[p]}}) | (s2_addr[p] & {7{s2_select[p]}});
      wdata = wdata | (s1_wdata[p] & {64{s1_select[p]}}) | (s2_wdata[p] & {64{s2_select[p]}});
    end
    fill_select = fill_write & (fill_beat == DW[2]);
    addr = addr | ({fill_set, fill_way[0]} & {7{fill_select}});
    wdata = wdata | (fill_data & {64{fill_select}});
  end

  // Enable both macros for a read, one for a write
  for (genvar q = 0; q < 2; q++) begin : gen_pair
    logic enable;
    logic write;

    always_comb begin
      write = fill_select & (fill_way[1] == q[0]);
      for (int p = 0; p < PIPES; p++) begin
        write = write | (s1_select[p] & s1_write[p] & (s1_pair[p] == q[0]));
        write = write | (s2_select[p] & (s2_pair[p] == q[0]));
      end
      enable = write;
      for (int p = 0; p < PIPES; p++) begin
        enable = enable | (s1_select[p] & s1_read[p]);
      end
    end

    chk_sram_data u_sram (
      .clk(clk),
      .enable(enable),
      .write(write),
      .addr(addr),
      .wdata(wdata),
      .rdata(rdata[q])
    );
  end

endmodule
