// =============================================================================
// txps_fir_lane.sv: complex FIR sum of one sample
// =============================================================================

module txps_fir_lane #(
  parameter int TAPS = 24
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,

  input  logic                    window_valid,
  input  logic [TAPS/2-1:0][6:0]  decoded,
  input  logic [TAPS/2-1:0][15:0] taps,
  input  logic [TAPS/2-1:0][19:0] taps_triple,

  output logic                    sum_valid,
  output logic [14:0]             sum_real,
  output logic [14:0]             sum_imag
);

  // ===========================================================================
  // Tree shape
  // ===========================================================================

  localparam int K             = TAPS / 2;
  localparam int PRODUCTS      = TAPS;
  localparam int PRODUCT_WIDTH = 10;
  localparam int WIDTH         = 15;
  localparam int FIRST_LEVELS  = 4;

  // Products are kept in offset binary (sign bit inverted, so +512) to keep
  // every row unsigned. The offset row takes the sum of those biases back.
  localparam int               ROWS0  = PRODUCTS + 1;
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'((1 << WIDTH) - PRODUCTS * 512);

  // Rows entering level l
  function automatic int rows_at(int level);
    int count;
    count = ROWS0;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level = level + 1;
    end
    return level;
  endfunction

  // Bit 0 of the offset row and of every carry row is free. These PRODUCTS
  // slots take the +1 of each negated product, the offset row first and then
  // the carries in level order.
  function automatic int first_negation(int level);
    int index;
    index = 1;
    for (int l = 0; l < level; l++) begin
      index = index + rows_at(l) / 3;
    end
    return index;
  endfunction

  // Bits of a row entering a level that are known constants, and their
  // values. Registers hold only the other bits.
  localparam int ZERO     = 0;
  localparam int ONE      = 1;
  localparam int VARIABLE = 2;

  function automatic logic [WIDTH-1:0] row_bits(int level, int row, bit constants);
    int state [ROWS0*WIDTH];
    int next [ROWS0*WIDTH];
    int count;
    int groups;
    int variables;
    int ones;
    logic [WIDTH-1:0] found;
    found = '0;
    for (int r = 0; r < ROWS0; r++) begin
      for (int b = 0; b < WIDTH; b++) begin
        if (r == PRODUCTS) begin
          state[r*WIDTH+b] = (b == 0) ? VARIABLE : int'(OFFSET[b]);
        end else begin
          state[r*WIDTH+b] = (b < PRODUCT_WIDTH) ? VARIABLE : ZERO;
        end
      end
    end
    count = ROWS0;
    for (int l = 0; l < level; l++) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        next[(2*g+1)*WIDTH] = VARIABLE;
        for (int b = 0; b < WIDTH; b++) begin
          variables = 0;
          ones      = 0;
          for (int i = 0; i < 3; i++) begin
            variables = variables + ((state[(3*g+i)*WIDTH+b] == VARIABLE) ? 1 : 0);
            ones      = ones + ((state[(3*g+i)*WIDTH+b] == ONE) ? 1 : 0);
          end
          next[2*g*WIDTH+b] = (variables > 0) ? VARIABLE : ones % 2;
          if (b < WIDTH - 1) begin
            if (variables >= 2 || (variables == 1 && ones == 1)) begin
              next[(2*g+1)*WIDTH+b+1] = VARIABLE;
            end else begin
              next[(2*g+1)*WIDTH+b+1] = (ones >= 2) ? ONE : ZERO;
            end
          end
        end
      end
      for (int r = 3 * groups; r < count; r++) begin
        for (int b = 0; b < WIDTH; b++) begin
          next[(r-groups)*WIDTH+b] = state[r*WIDTH+b];
        end
      end
      count = count - groups;
      state = next;
    end
    for (int b = 0; b < WIDTH; b++) begin
      if (constants) begin
        found[b] = (state[row*WIDTH+b] == ONE);
      end else begin
        found[b] = (state[row*WIDTH+b] == VARIABLE);
      end
    end
    return found;
  endfunction

  localparam int LEVELS    = level_count();
  localparam int HELD_FROM = first_negation(FIRST_LEVELS);
  localparam int HELD_BITS = PRODUCTS - HELD_FROM;

  // ===========================================================================
  // Valid pipeline and stage clocks
  // ===========================================================================

  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk) begin
    stage1_valid <= reset_n & window_valid;
    stage2_valid <= reset_n & stage1_valid;
    sum_valid    <= reset_n & stage2_valid;
  end

  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  txps_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (window_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  txps_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  txps_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  // ===========================================================================
  // Partial products
  // ===========================================================================

  // Plus or minus h or 3h in offset binary, before the +1 of a negation.
  // Both selects are low for an absent symbol, which gives zero.
  function automatic logic [PRODUCT_WIDTH-1:0] product(
    input logic [7:0]               value,
    input logic [PRODUCT_WIDTH-1:0] triple,
    input logic                     select_one,
    input logic                     select_three,
    input logic                     negate
  );
    logic [PRODUCT_WIDTH-1:0] magnitude;
    magnitude = ({PRODUCT_WIDTH{select_one}} & {{2{value[7]}}, value}) | ({PRODUCT_WIDTH{select_three}} & triple);
    return magnitude ^ {~negate, {(PRODUCT_WIDTH-1){negate}}};
  endfunction

  logic [PRODUCT_WIDTH-1:0] products [2][PRODUCTS];
  logic [PRODUCTS-1:0]      negations [2];

  for (genvar k = 0; k < K; k++) begin : tap
    logic [7:0] tap_real;
    logic [7:0] tap_imag;
    logic [9:0] triple_real;
    logic [9:0] triple_imag;
    logic       real_one;
    logic       real_three;
    logic       real_negative;
    logic       imag_one;
    logic       imag_three;
    logic       imag_negative;
    logic       imag_positive;

    assign tap_real      = taps[k][7:0];
    assign tap_imag      = taps[k][15:8];
    assign triple_real   = taps_triple[k][9:0];
    assign triple_imag   = taps_triple[k][19:10];
    assign real_one      = decoded[k][0];
    assign real_three    = decoded[k][1];
    assign real_negative = decoded[k][2];
    assign imag_one      = decoded[k][3];
    assign imag_three    = decoded[k][4];
    assign imag_negative = decoded[k][5];
    assign imag_positive = decoded[k][6];

    // real part: hr*xr - hi*xi
    assign products[0][2*k]    = product(tap_real, triple_real, real_one, real_three, real_negative);
    assign products[0][2*k+1]  = product(tap_imag, triple_imag, imag_one, imag_three, imag_positive);
    assign negations[0][2*k]   = real_negative;
    assign negations[0][2*k+1] = imag_positive;

    // imaginary part: hr*xi + hi*xr
    assign products[1][2*k]    = product(tap_real, triple_real, imag_one, imag_three, imag_negative);
    assign products[1][2*k+1]  = product(tap_imag, triple_imag, real_one, real_three, real_negative);
    assign negations[1][2*k]   = imag_negative;
    assign negations[1][2*k+1] = real_negative;
  end

  // ===========================================================================
  // Carry-save tree and final adder
  // ===========================================================================

  for (genvar part = 0; part < 2; part++) begin : sum
    logic [HELD_BITS-1:0] held_negations;
    logic [WIDTH-1:0]     total;

    for (genvar l = 0; l <= LEVELS; l++) begin : level
      localparam int ROWS   = rows_at(l);
      localparam int GROUPS = ROWS / 3;
      localparam int FIRST  = first_negation(l);

      logic [WIDTH-1:0] rows [ROWS];

      // Level inputs, registered after the first stage and at the end
      if (l == 0) begin : products_in
        for (genvar r = 0; r < PRODUCTS; r++) begin : row
          assign rows[r] = WIDTH'(products[part][r]);
        end
        assign rows[PRODUCTS] = OFFSET | WIDTH'(negations[part][0]);
      end else if (l == FIRST_LEVELS || l == LEVELS) begin : held_in
        for (genvar r = 0; r < ROWS; r++) begin : row
          localparam logic [WIDTH-1:0] HELD  = row_bits(l, r, 1'b0);
          localparam logic [WIDTH-1:0] FIXED = row_bits(l, r, 1'b1);
          for (genvar b = 0; b < WIDTH; b++) begin : position
            if (!HELD[b]) begin : fixed
              assign rows[r][b] = FIXED[b];
            end else if (l == FIRST_LEVELS) begin : stage1
              logic held;
              always_ff @(posedge stage1_clk) begin
                held <= level[l-1].compress.next_rows[r][b];
              end
              assign rows[r][b] = held;
            end else begin : stage2
              logic held;
              always_ff @(posedge stage2_clk) begin
                held <= level[l-1].compress.next_rows[r][b];
              end
              assign rows[r][b] = held;
            end
          end
        end
      end else begin : chained_in
        assign rows = level[l-1].compress.next_rows;
      end

      // 3:2 compression into the next level
      if (l < LEVELS) begin : compress
        logic [WIDTH-1:0] next_rows [rows_at(l+1)];
        for (genvar g = 0; g < GROUPS; g++) begin : group
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;
          logic [WIDTH-2:0] carry;
          logic             negation;
          assign a = rows[3*g];
          assign b = rows[3*g+1];
          assign c = rows[3*g+2];
          if (FIRST + g < HELD_FROM) begin : early
            assign negation = negations[part][FIRST+g];
          end else begin : late
            assign negation = held_negations[FIRST+g-HELD_FROM];
          end
          assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
          assign next_rows[2*g]   = a ^ b ^ c;
          assign next_rows[2*g+1] = {carry, negation};
        end
        for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : pass
          assign next_rows[r-GROUPS] = rows[r];
        end
      end
    end

    // Negations that stage 2 takes
    always_ff @(posedge stage1_clk) begin
      held_negations <= negations[part][PRODUCTS-1:HELD_FROM];
    end

    // Final adder
    always_ff @(posedge stage3_clk) begin
      total <= level[LEVELS].rows[0] + level[LEVELS].rows[1];
    end
  end

  assign sum_real = sum[0].total;
  assign sum_imag = sum[1].total;

endmodule
