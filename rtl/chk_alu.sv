// Lane integer ALU

module chk_alu (
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  input  logic        subtract,
  input  logic        word,
  input  logic [3:0]  alu_function,
  output logic [63:0] sum,
  output logic [63:0] result
);
  import chk_pkg::*;

  localparam logic [3:0] FN_ADD = 4'd0;
  localparam logic [3:0] FN_SLT = 4'd1;
  localparam logic [3:0] FN_SLTU = 4'd2;
  localparam logic [3:0] FN_XOR = 4'd3;
  localparam logic [3:0] FN_OR = 4'd4;
  localparam logic [3:0] FN_AND = 4'd5;
  localparam logic [3:0] FN_SLL = 4'd6;
  localparam logic [3:0] FN_SRL = 4'd7;
  localparam logic [3:0] FN_SRA = 4'd8;

  // Add or subtract
  logic [63:0] addend;
  logic [64:0] total;
  logic        less_signed;
  logic        less_unsigned;

  assign addend = subtract ? ~operand_b : operand_b;
  assign total = {1'b0, operand_a} + {1'b0, addend} + {64'd0, subtract};
  assign sum = total[63:0];
  assign less_signed = (operand_a[63] != operand_b[63]) ? operand_a[63] : total[63];
  assign less_unsigned = !total[64];

  // Shift through one right shifter. A left shift reverses the operand on
  // the way in and out, which saves a second shifter.
  logic               shift_left_select;
  logic [5:0]         amount;
  logic [63:0]        operand_reversed;
  logic [63:0]        right_source;
  logic               right_fill;
  logic [63:0]        shift_source;
  logic signed [64:0] shift_wide;
  logic [63:0]        shift_right;
  logic [63:0]        shift_left;

  assign shift_left_select = (alu_function == FN_SLL);
  assign amount = {operand_b[5] && !word, operand_b[4:0]};
  assign right_fill = (alu_function == FN_SRA) && (word ? operand_a[31] : operand_a[63]);
  assign right_source = word ? {{32{right_fill}}, operand_a[31:0]} : operand_a;
  assign shift_source = shift_left_select ? operand_reversed : right_source;
  assign shift_wide = $signed({right_fill, shift_source}) >>> amount;
  assign shift_right = shift_wide[63:0];

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      operand_reversed[k] = operand_a[63 - k];
      shift_left[k] = shift_right[63 - k];
    end
  end

  // Select the function
  logic [63:0] full;

  always_comb begin
    unique case (alu_function)
      FN_SLT: full = {63'd0, less_signed};
      FN_SLTU: full = {63'd0, less_unsigned};
      FN_XOR: full = operand_a ^ operand_b;
      FN_OR: full = operand_a | operand_b;
      FN_AND: full = operand_a & operand_b;
      FN_SLL: full = shift_left;
      FN_SRL: full = shift_right;
      FN_SRA: full = shift_right;
      FN_ADD: full = sum;
      default: full = sum;
    endcase
  end

  // Sign-extend word results
  assign result = word ? {{32{full[31]}}, full[31:0]} : full;

endmodule
