// Mod-15 residue of one operand

module chk_lane_mod15 (
  input  logic [63:0] value,
  input  logic        low_word,
  input  logic        signed_value,
  output logic [3:0]  residue
);
  import chk_pkg::*;

  // Reduce three mod-15 words to two. The carry word is rotated, because
  // 2^4 is 1 modulo 15.
  function automatic logic [7:0] compress(input logic [3:0] x, input logic [3:0] y, input logic [3:0] z);
    logic [3:0] bit_sum;
    logic [3:0] bit_carry;
    bit_sum = x ^ y ^ z;
    bit_carry = (x & y) | (x & z) | (y & z);
    return {bit_carry[2:0], bit_carry[3], bit_sum};
  endfunction

  // Form the words
  logic [3:0]  words [17];
  logic        sign;

  assign sign = low_word ? value[31] : value[63];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      words[k] = value[4*k +: 4];
      words[k + 8] = low_word ? 4'h0 : value[32 + 4*k +: 4];
    end
    words[16] = (signed_value && sign) ? 4'he : 4'h0;
  end

  // Reduce 17 words to 2 in a carry-save tree
  logic [3:0] level1 [12];
  logic [3:0] level2 [8];
  logic [3:0] level3 [6];
  logic [3:0] level4 [4];
  logic [3:0] level5 [3];
  logic [3:0] level6 [2];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      {level1[2*k + 1], level1[2*k]} = compress(words[3*k], words[3*k + 1], words[3*k + 2]);
    end
    level1[10] = words[15];
    level1[11] = words[16];

    for (int k = 0; k < 4; k++) begin
      {level2[2*k + 1], level2[2*k]} = compress(level1[3*k], level1[3*k + 1], level1[3*k + 2]);
    end

    for (int k = 0; k < 2; k++) begin
      {level3[2*k + 1], level3[2*k]} = compress(level2[3*k], level2[3*k + 1], level2[3*k + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int k = 0; k < 2; k++) begin
      {level4[2*k + 1], level4[2*k]} = compress(level3[3*k], level3[3*k + 1], level3[3*k + 2]);
    end

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  // Add with end-around carry. The result 15 stands for 0.
  logic [4:0] total;

  assign total = {1'b0, level6[0]} + {1'b0, level6[1]};
  assign residue = total[3:0] + {3'b000, total[4]};

endmodule
