// ----------------------------------------------------------------------
// txg_csum.sv : ones-complement partial checksum, 64 bytes per cycle
// ----------------------------------------------------------------------

module txg_csum (
  input  logic                clk,
  input  logic                rst,
  input  logic                pipe_hold,

  input  logic                beat_valid,
  input  logic                beat_first,
  input  logic [75:0][7:0]    beat_data,

  output logic [15:0]         csum
);

  // Carry-save step modulo 2^16 - 1: the carry out of bit 15 wraps to
  // bit 0, so the vectors never grow.
  function automatic logic [1:0][15:0] compress(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c);
    logic [15:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    compress[0] = a ^ b ^ c;
    compress[1] = {carry[14:0], carry[15]};
  endfunction

  // --------------------------------------------------------------------
  // Byte mask from csum_start
  // --------------------------------------------------------------------

  logic [15:0] start_new;
  logic [5:0]  start_low;
  logic [10:0] distance;
  logic        start_here;
  logic        start_past;
  logic        swap_packet;
  logic [63:0] counted;
  logic        take;

  assign take = beat_valid & ~pipe_hold;
  assign start_new = {beat_data[7], beat_data[6]};

  // distance counts beats from the next beat to the one holding
  // csum_start; start_here and start_past say whether the next beat
  // holds it or comes after it
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (beat_first) begin
        counted[i] = (start_new[15:6] == 10'd0) & (6'(i) >= start_new[5:0]);
      end else begin
        counted[i] = start_past | (start_here & (6'(i) >= start_low));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_low <= '0;
      distance <= '0;
      start_here <= 1'b0;
      start_past <= 1'b0;
      swap_packet <= 1'b0;
    end else if (take) begin
      if (beat_first) begin
        start_low <= start_new[5:0];
        distance <= {1'b0, start_new[15:6]} - 11'd1;
        start_here <= start_new[15:6] == 10'd1;
        start_past <= start_new[15:6] == 10'd0;
        swap_packet <= start_new[0];
      end else begin
        distance <= distance - 11'd1;
        start_here <= distance == 11'd1;
        start_past <= start_past | start_here;
      end
    end
  end

  // --------------------------------------------------------------------
  // Stage 1: 32 big-endian words to 15 vectors
  // --------------------------------------------------------------------

  // Only two carry-save levels fit behind the byte mask in this cycle; the
  // rest of the tree runs in stage 2.
  logic [31:0][15:0] words;
  logic [21:0][15:0] level1;
  logic [14:0][15:0] level2;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      words[k][15:8] = beat_data[12 + 2*k] & {8{counted[2*k]}};
      words[k][7:0] = beat_data[13 + 2*k] & {8{counted[2*k + 1]}};
    end
    for (int g = 0; g < 10; g++) begin
      level1[2*g +: 2] = compress(words[3*g], words[3*g + 1], words[3*g + 2]);
    end
    level1[21:20] = words[31:30];
    for (int g = 0; g < 7; g++) begin
      level2[2*g +: 2] = compress(level1[3*g], level1[3*g + 1], level1[3*g + 2]);
    end
    level2[14] = level1[21];
  end

  logic              part_valid;
  logic              part_first;
  logic              part_swap;
  logic [14:0][15:0] part;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
      part_swap <= 1'b0;
      part <= '0;
    end else if (~pipe_hold) begin
      part_valid <= beat_valid;
      if (beat_valid) begin
        part_first <= beat_first;
        part_swap <= beat_first ? start_new[0] : swap_packet;
        part <= level2;
      end
    end
  end

  // --------------------------------------------------------------------
  // Stage 2: add into the packet sum, kept in carry-save form
  // --------------------------------------------------------------------

  // An odd csum_start shifts every word by one byte. Rotating a word by
  // 8 bits multiplies it by 2^8 modulo 2^16 - 1, so each packet's words
  // are turned here and the sum comes out already swapped.
  logic [16:0][15:0] level5;
  logic [11:0][15:0] level6;
  logic [7:0][15:0]  level7;
  logic [5:0][15:0]  level8;
  logic [3:0][15:0]  level9;
  logic [2:0][15:0]  level10;
  logic [1:0][15:0]  level11;
  logic [1:0][15:0]  total;

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      level5[k] = part_swap ? {part[k][7:0], part[k][15:8]} : part[k];
    end
    level5[16:15] = part_first ? '0 : total;
    for (int g = 0; g < 5; g++) begin
      level6[2*g +: 2] = compress(level5[3*g], level5[3*g + 1], level5[3*g + 2]);
    end
    level6[11:10] = level5[16:15];
    for (int g = 0; g < 4; g++) begin
      level7[2*g +: 2] = compress(level6[3*g], level6[3*g + 1], level6[3*g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      level8[2*g +: 2] = compress(level7[3*g], level7[3*g + 1], level7[3*g + 2]);
    end
    level8[5:4] = level7[7:6];
    for (int g = 0; g < 2; g++) begin
      level9[2*g +: 2] = compress(level8[3*g], level8[3*g + 1], level8[3*g + 2]);
    end
    level10[1:0] = compress(level9[0], level9[1], level9[2]);
    level10[2] = level9[3];
    level11 = compress(level10[0], level10[1], level10[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total <= '0;
    end else if (part_valid & ~pipe_hold) begin
      total <= level11;
    end
  end

  // --------------------------------------------------------------------
  // End-around carry add
  // --------------------------------------------------------------------

  // Prefix adder whose carry out feeds back as the carry in
  logic [15:0] generate_bit;
  logic [15:0] propagate_bit;
  logic [15:0] group_generate;
  logic [15:0] group_propagate;
  logic [15:0] carry_in;

  always_comb begin
    generate_bit = total[0] & total[1];
    propagate_bit = total[0] ^ total[1];
    group_generate = generate_bit;
    group_propagate = propagate_bit;
    for (int span = 1; span < 16; span = span * 2) begin
      logic [15:0] next_generate;
      logic [15:0] next_propagate;
      next_generate = group_generate;
      next_propagate = group_propagate;
      for (int i = span; i < 16; i++) begin
        next_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - span]);
        next_propagate[i] = group_propagate[i] & group_propagate[i - span];
      end
      group_generate = next_generate;
      group_propagate = next_propagate;
    end
    carry_in[0] = group_generate[15];
    for (int i = 1; i < 16; i++) begin
      carry_in[i] = group_generate[i - 1] | (group_propagate[i - 1] & group_generate[15]);
    end
  end

  assign csum = propagate_bit ^ carry_in;

  logic unused;
  assign unused = ^{beat_data[11:8], beat_data[5:0]};

endmodule
