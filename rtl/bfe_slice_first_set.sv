// Lowest set bit of a 256-bit vector, searched in parallel per byte and per 64-bit group.
module bfe_slice_first_set (
  input  logic [255:0] bits,
  input  logic [31:0]  byte_set,      // OR of each byte of bits
  output logic         found,
  output logic [7:0]   position
);

  logic [2:0]  bit_in_byte [32];
  logic [3:0]  group_set;
  logic [5:0]  bit_in_group [4];
  logic [1:0]  group;

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] value);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (value[i])
        index = 3'(i);
    end
    return index;
  endfunction

  function automatic logic [1:0] lowest_of_four(input logic [3:0] value);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (value[i])
        index = 2'(i);
    end
    return index;
  endfunction

  // BYTES
  always_comb begin
    for (int b = 0; b < 32; b++)
      bit_in_byte[b] = lowest_of_eight(bits[8*b +: 8]);
  end

  // GROUPS OF EIGHT BYTES
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [2:0] first_byte;
      first_byte = lowest_of_eight(byte_set[8*g +: 8]);
      group_set[g] = |byte_set[8*g +: 8];
      bit_in_group[g] = {first_byte, bit_in_byte[8*g + int'(first_byte)]};
    end
  end

  // FIRST GROUP
  assign group = lowest_of_four(group_set);
  assign found = |group_set;
  assign position = {group, bit_in_group[group]};

endmodule
