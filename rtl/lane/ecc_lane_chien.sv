module ecc_lane_chien
  import ecc_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  input  logic in_valid,
  input  gf_t in_sigma1,
  input  gf_t in_sigma2,
  input  gf_t in_sigma3,
  input  syndrome_t in_syndrome,
  input  logic [5:0] in_addr,
  output logic in_take,

  output logic out_valid,
  output syndrome_t out_syndrome,
  output logic [5:0] out_addr,
  output logic [1:0] out_count,
  output logic [2:0][7:0] out_positions,
  input  logic out_take,

  output logic empty
);

  localparam int BLOCKS = FRAME_SIZE / CHIEN_WIDTH;
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int OFFSET_BITS = $clog2(CHIEN_WIDTH);

  // alpha^k and alpha^2k for every offset k, and for a whole block at CHIEN_WIDTH
  typedef gf_t power_table_t [CHIEN_WIDTH+1];

  function automatic power_table_t build_powers(input gf_t base);
    power_table_t table_out;
    table_out[0] = 9'd1;
    for (int k = 1; k <= CHIEN_WIDTH; k++) begin
      table_out[k] = gf_mul(table_out[k-1], base);
    end
    return table_out;
  endfunction

  localparam power_table_t POWERS = build_powers(9'd2);
  localparam power_table_t SQUARES = build_powers(9'd4);

  // index of the single set bit of a one-hot vector
  function automatic logic [OFFSET_BITS-1:0] encode(input logic [CHIEN_WIDTH-1:0] onehot);
    logic [OFFSET_BITS-1:0] index;
    index = '0;
    for (int k = 0; k < CHIEN_WIDTH; k++) begin
      index = index | (onehot[k] ? OFFSET_BITS'(k) : '0);
    end
    return index;
  endfunction

  // alpha^(3i) of every position i
  typedef gf_t cube_table_t [FRAME_SIZE];

  function automatic cube_table_t build_cubes();
    cube_table_t table_out;
    table_out[0] = 9'd1;
    for (int i = 1; i < FRAME_SIZE; i++) begin
      table_out[i] = gf_mul(table_out[i-1], 9'd8);
    end
    return table_out;
  endfunction

  localparam cube_table_t CUBES = build_cubes();

  logic gate_enable;
  logic gated_clk;
  logic advance;

  // search state: z = alpha^(block * CHIEN_WIDTH + k) for offset k
  logic running;
  logic [BLOCK_BITS-1:0] block;
  gf_t term1;
  gf_t term2;
  gf_t constant;
  syndrome_t syndrome;
  logic [5:0] addr;
  logic last_block;
  logic load;
  logic [CHIEN_WIDTH-1:0] roots;

  // roots of one block
  logic block_valid;
  logic [CHIEN_WIDTH-1:0] block_roots;
  logic [BLOCK_BITS-1:0] block_index;
  logic [CHIEN_WIDTH-1:0] below;
  logic [CHIEN_WIDTH-1:0] above;
  logic [CHIEN_WIDTH-1:0] lowest;
  logic [CHIEN_WIDTH-1:0] highest;
  logic [CHIEN_WIDTH-1:0] middle;
  logic has_one;
  logic has_two;
  logic has_three;
  logic [2:0][7:0] block_positions;
  logic [1:0] block_count;

  // decoded block: up to three positions
  logic decoded_valid;
  logic [BLOCK_BITS-1:0] decoded_index;
  logic [1:0] decoded_count;
  logic [2:0][7:0] decoded_positions;

  // positions found in the word
  logic decoded_first;
  logic decoded_last;
  logic [1:0] base_count;
  logic [2:0][7:0] merged_positions;
  logic found_done;
  logic [1:0] found_count;
  logic [2:0][7:0] found_positions;
  syndrome_t found_syndrome;
  logic [5:0] found_addr;

  // a finished word that the verifier has not taken stops the search
  assign advance = !(found_done & !out_take & decoded_valid);
  assign last_block = block == BLOCK_BITS'(BLOCKS - 1);
  assign in_take = advance & (!running | last_block);
  assign load = in_take & in_valid;
  assign gate_enable = !reset_n | (advance & (running | block_valid | decoded_valid | in_valid));
  assign empty = !running & !block_valid & !decoded_valid & !found_done;

  ecc_clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // evaluation of z^3 + sigma1 z^2 + sigma2 z + sigma3
  always_comb begin
    for (int k = 0; k < CHIEN_WIDTH; k++) begin
      roots[k] = (CUBES[{block, OFFSET_BITS'(k)}] ^ gf_mul(term2, SQUARES[k]) ^ gf_mul(term1, POWERS[k])
                  ^ constant) == '0;
    end
  end

  // lowest, highest and middle root of the block; a cubic has at most three
  always_comb begin
    below = block_roots;
    above = block_roots;
    for (int step = 1; step < CHIEN_WIDTH; step = step * 2) begin
      below = below | (below << step);
      above = above | (above >> step);
    end
    lowest = block_roots & ~(below << 1);
    highest = block_roots & ~(above >> 1);
    middle = block_roots & ~lowest & ~highest;
    has_one = below[CHIEN_WIDTH-1];
    has_two = |(block_roots & ~lowest);
    has_three = |middle;
    block_positions[0] = {block_index, encode(lowest)};
    block_positions[1] = {block_index, encode(has_three ? middle : highest)};
    block_positions[2] = {block_index, encode(highest)};
    block_count = {1'b0, has_one} + {1'b0, has_two} + {1'b0, has_three};
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      block_valid <= 1'b0;
      decoded_valid <= 1'b0;
    end else begin
      running <= load | (running & !last_block);
      block_valid <= running;
      decoded_valid <= block_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    block_roots <= roots;
    block_index <= block;
    decoded_index <= block_index;
    decoded_count <= block_count;
    decoded_positions <= block_positions;
    if (load) begin
      block <= '0;
      term1 <= in_sigma2;
      term2 <= in_sigma1;
      constant <= in_sigma3;
      syndrome <= in_syndrome;
      addr <= in_addr;
    end else begin
      block <= block + BLOCK_BITS'(1);
      term1 <= gf_mul(term1, POWERS[CHIEN_WIDTH]);
      term2 <= gf_mul(term2, SQUARES[CHIEN_WIDTH]);
    end
  end

  assign decoded_first = decoded_index == '0;
  assign decoded_last = decoded_index == BLOCK_BITS'(BLOCKS - 1);
  assign base_count = decoded_first ? 2'd0 : found_count;

  // earlier blocks keep their places, this block's roots follow
  always_comb begin
    case (base_count)
      2'd0: merged_positions = decoded_positions;
      2'd1: merged_positions = {decoded_positions[1:0], found_positions[0]};
      2'd2: merged_positions = {decoded_positions[0], found_positions[1:0]};
      default: merged_positions = found_positions;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      found_done <= 1'b0;
    end else if (advance && decoded_valid) begin
      found_done <= decoded_last;
    end else if (out_take) begin
      found_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && decoded_valid) begin
      found_count <= base_count + decoded_count;
      found_positions <= merged_positions;
      // the search is two blocks ahead and still on the same word
      if (decoded_first) begin
        found_syndrome <= syndrome;
        found_addr <= addr;
      end
    end
  end

  assign out_valid = found_done;
  assign out_syndrome = found_syndrome;
  assign out_addr = found_addr;
  assign out_count = found_count;
  assign out_positions = found_positions;

endmodule
