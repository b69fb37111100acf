// ============================================================================
// pnc_cmul_tree.sv
// Booth product pair reduced to carry-save form
// ============================================================================

module pnc_cmul_tree #(
  parameter int     DIGITS       = 8,
  parameter int     MULTIPLICAND = 16,
  parameter int     WIDTH        = 34,
  parameter longint CONSTANT     = 0,
  parameter int     FIRST        = 0,
  parameter int     LAST         = -1,
  parameter bit     KIT_ADDERS   = 1'b1
) (
  input  logic [3*DIGITS-1:0]     digits_a,
  input  logic [MULTIPLICAND-1:0] multiplicand_a,
  input  logic [3*DIGITS-1:0]     digits_b,
  input  logic [MULTIPLICAND-1:0] multiplicand_b,
  input  logic [3*WIDTH-1:0]      rows_in,
  output logic [3*WIDTH-1:0]      rows_out
);

  // A tree can be split over two stages: the first instance builds levels
  // 0 .. LAST-1 from the digits, the second levels FIRST .. LEVELS-1 from
  // the registered rows. Rows cross the cut in their held polarity.
  // Without KIT_ADDERS the levels are plain logic, so that synthesis can
  // buffer them and merge them with the adder that follows.

  // Rows: a0 b0 a1 b1 ... (Booth rows of digit d at bit 2d) and one
  // correction row. The negation bit of digit d sits at bit 2d of the rows
  // of digit d+1, which are empty there, and the last digit's two negation
  // bits are added into the constant. A six-digit pair then needs five
  // levels instead of six.
  localparam int ROWS = 2 * DIGITS + 1;

  // ==========================================================================
  // Elaboration-time shape of every row: live bits and constant values
  // ==========================================================================

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL  = (LAST < 0) ? LEVELS : LAST;
  localparam int START  = rows_at(FIRST);

  // Each row's sign bit is inverted and the matching -2^(M+2d) goes into
  // the constant row, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = WIDTH'(CONSTANT);
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (MULTIPLICAND + 2 * digit < WIDTH) begin
        total = total - (WIDTH'(2) << (MULTIPLICAND + 2 * digit));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ROW = constant_row();

  // Correction row for none, one or both last negation bits
  localparam int               LAST_NEGATE     = 2 * DIGITS - 2;
  localparam logic [WIDTH-1:0] CORRECTION_ONE  = CONSTANT_ROW + (WIDTH'(1) << LAST_NEGATE);
  localparam logic [WIDTH-1:0] CORRECTION_TWO  = CONSTANT_ROW + (WIDTH'(2) << LAST_NEGATE);
  localparam logic [WIDTH-1:0] CORRECTION_LIVE = (CONSTANT_ROW ^ CORRECTION_ONE)
                                               | (CONSTANT_ROW ^ CORRECTION_TWO);

  // Returns {live, value}; value holds the constant of every bit not live.
  // Rows are kept in flat vectors, row r at bits [r*WIDTH +: WIDTH].
  function automatic logic [2*WIDTH-1:0] shape(int level, int row);
    logic [ROWS*WIDTH-1:0] live;
    logic [ROWS*WIDTH-1:0] value;
    logic [ROWS*WIDTH-1:0] next_live;
    logic [ROWS*WIDTH-1:0] next_value;
    int                    present;
    int                    groups;
    int                    count;
    int                    base;
    int                    up;
    logic                  live_first;
    logic                  live_second;
    logic                  live_third;
    logic                  first;
    logic                  second;
    logic                  third;

    live  = '0;
    value = '0;
    for (int index = 0; index < 2 * DIGITS; index++) begin
      for (int bit_index = 0; bit_index <= MULTIPLICAND; bit_index++) begin
        if (bit_index + 2 * (index / 2) < WIDTH) begin
          live[index * WIDTH + bit_index + 2 * (index / 2)] = 1'b1;
        end
      end
    end
    for (int index = 2; index < 2 * DIGITS; index++) begin
      live[index * WIDTH + 2 * (index / 2) - 2] = 1'b1;
    end
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      live[2 * DIGITS * WIDTH + bit_index]  = CORRECTION_LIVE[bit_index];
      value[2 * DIGITS * WIDTH + bit_index] = CONSTANT_ROW[bit_index] & ~CORRECTION_LIVE[bit_index];
    end

    for (int step = 0; step < level; step++) begin
      present    = rows_at(step);
      groups     = present / 3;
      next_live  = '0;
      next_value = '0;
      for (int group = 0; group < groups; group++) begin
        base = 3 * group * WIDTH;
        up   = 2 * group * WIDTH;
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          live_first  = live[base + bit_index];
          live_second = live[base + WIDTH + bit_index];
          live_third  = live[base + 2 * WIDTH + bit_index];
          first       = value[base + bit_index];
          second      = value[base + WIDTH + bit_index];
          third       = value[base + 2 * WIDTH + bit_index];
          count       = int'(live_first) + int'(live_second) + int'(live_third);
          next_live[up + bit_index]  = (count > 0);
          next_value[up + bit_index] = first ^ second ^ third;
          if (bit_index + 1 < WIDTH) begin
            if (count == 0) begin
              next_value[up + WIDTH + bit_index + 1] = (first & second) | (first & third)
                                                     | (second & third);
            end else if (count == 1) begin
              // Carry follows the live bit when the two constants differ
              if (live_first) begin
                next_live[up + WIDTH + bit_index + 1]  = second ^ third;
                next_value[up + WIDTH + bit_index + 1] = second;
              end else if (live_second) begin
                next_live[up + WIDTH + bit_index + 1]  = first ^ third;
                next_value[up + WIDTH + bit_index + 1] = first;
              end else begin
                next_live[up + WIDTH + bit_index + 1]  = first ^ second;
                next_value[up + WIDTH + bit_index + 1] = first;
              end
            end else begin
              next_live[up + WIDTH + bit_index + 1] = 1'b1;
            end
          end
        end
      end
      for (int index = 0; index < present % 3; index++) begin
        for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
          next_live[(2 * groups + index) * WIDTH + bit_index] =
            live[(3 * groups + index) * WIDTH + bit_index];
          next_value[(2 * groups + index) * WIDTH + bit_index] =
            value[(3 * groups + index) * WIDTH + bit_index];
        end
      end
      live  = next_live;
      value = next_value;
    end

    return {live[row * WIDTH +: WIDTH], value[row * WIDTH +: WIDTH]};
  endfunction

  // ==========================================================================
  // Booth rows
  // ==========================================================================

  // Rows are held inverted on odd levels, because the kit's full adder
  // returns both outputs inverted. Level 0 is chosen so the result is true.
  function automatic logic inverted(int level);
    return 1'((LEVELS - level) % 2);
  endfunction

  logic [WIDTH-1:0] booth_rows [ROWS];
  logic [WIDTH-1:0] start_rows [START];

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [MULTIPLICAND:0] select_a;
    logic [MULTIPLICAND:0] select_b;
    logic [MULTIPLICAND:0] flip_a;
    logic [MULTIPLICAND:0] flip_b;

    assign select_a = ({(MULTIPLICAND+1){digits_a[3*digit]}}
                       & {multiplicand_a[MULTIPLICAND-1], multiplicand_a})
                    | ({(MULTIPLICAND+1){digits_a[3*digit+1]}}
                       & {multiplicand_a, 1'b0});
    assign select_b = ({(MULTIPLICAND+1){digits_b[3*digit]}}
                       & {multiplicand_b[MULTIPLICAND-1], multiplicand_b})
                    | ({(MULTIPLICAND+1){digits_b[3*digit+1]}}
                       & {multiplicand_b, 1'b0});

    assign flip_a = select_a ^ {(MULTIPLICAND+1){digits_a[3*digit+2]}};
    assign flip_b = select_b ^ {(MULTIPLICAND+1){digits_b[3*digit+2]}};

    logic [WIDTH-1:0] row_a;
    logic [WIDTH-1:0] row_b;

    assign row_a = WIDTH'({~flip_a[MULTIPLICAND], flip_a[MULTIPLICAND-1:0]}) << (2 * digit);
    assign row_b = WIDTH'({~flip_b[MULTIPLICAND], flip_b[MULTIPLICAND-1:0]}) << (2 * digit);

    if (digit == 0) begin : g_first
      assign booth_rows[2*digit]   = row_a;
      assign booth_rows[2*digit+1] = row_b;
    end else begin : g_negate
      assign booth_rows[2*digit]   = row_a | (WIDTH'(digits_a[3*digit-1]) << (2 * digit - 2));
      assign booth_rows[2*digit+1] = row_b | (WIDTH'(digits_b[3*digit-1]) << (2 * digit - 2));
    end
  end

  // Correction row
  logic negate_last_a;
  logic negate_last_b;

  assign negate_last_a = digits_a[3*DIGITS-1];
  assign negate_last_b = digits_b[3*DIGITS-1];

  always_comb begin
    case ({negate_last_a, negate_last_b})
      2'b00:   booth_rows[2*DIGITS] = CONSTANT_ROW;
      2'b11:   booth_rows[2*DIGITS] = CORRECTION_TWO;
      default: booth_rows[2*DIGITS] = CORRECTION_ONE;
    endcase
  end

  // Bits known to be constant are driven from the shape, not the logic
  for (genvar row = 0; row < START; row++) begin : g_row
    localparam logic [2*WIDTH-1:0] SHAPE = shape(FIRST, row);
    localparam logic [WIDTH-1:0]   LIVE  = SHAPE[2*WIDTH-1:WIDTH];
    localparam logic [WIDTH-1:0]   VALUE = SHAPE[WIDTH-1:0];

    if (FIRST == 0) begin : g_booth
      assign start_rows[row] = ((booth_rows[row] & LIVE) | (VALUE & ~LIVE))
                               ^ {WIDTH{inverted(0)}};
    end else begin : g_resume
      assign start_rows[row] = (rows_in[row*WIDTH +: WIDTH] & LIVE)
                             | ((VALUE ^ {WIDTH{inverted(FIRST)}}) & ~LIVE);
    end
  end

  // ==========================================================================
  // Full-adder levels
  // ==========================================================================

  for (genvar level = FIRST; level < FINAL; level++) begin : g_level
    localparam int   PRESENT = rows_at(level);
    localparam int   GROUPS  = PRESENT / 3;
    localparam int   NEXT    = rows_at(level + 1);
    localparam logic FLIP    = inverted(level);
    localparam logic FLIP_UP = inverted(level + 1);

    logic [WIDTH-1:0] level_in  [PRESENT];
    logic [WIDTH-1:0] level_out [NEXT];

    for (genvar row = 0; row < PRESENT; row++) begin : g_in
      if (level == FIRST) begin : g_start
        assign level_in[row] = start_rows[row];
      end else begin : g_previous
        assign level_in[row] = g_level[level-1].level_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam logic [2*WIDTH-1:0] SHAPE_0 = shape(level, 3 * group);
      localparam logic [2*WIDTH-1:0] SHAPE_1 = shape(level, 3 * group + 1);
      localparam logic [2*WIDTH-1:0] SHAPE_2 = shape(level, 3 * group + 2);
      localparam logic [WIDTH-1:0]   LIVE_0  = SHAPE_0[2*WIDTH-1:WIDTH];
      localparam logic [WIDTH-1:0]   LIVE_1  = SHAPE_1[2*WIDTH-1:WIDTH];
      localparam logic [WIDTH-1:0]   LIVE_2  = SHAPE_2[2*WIDTH-1:WIDTH];
      localparam logic [WIDTH-1:0]   VALUE_0 = SHAPE_0[WIDTH-1:0];
      localparam logic [WIDTH-1:0]   VALUE_1 = SHAPE_1[WIDTH-1:0];
      localparam logic [WIDTH-1:0]   VALUE_2 = SHAPE_2[WIDTH-1:0];

      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] sum_row;
      logic [WIDTH:0]   carry_row;

      assign first  = level_in[3*group];
      assign second = level_in[3*group+1];
      assign third  = level_in[3*group+2];

      assign carry_row[0] = FLIP_UP;

      for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
        if (KIT_ADDERS && LIVE_0[bit_index] && LIVE_1[bit_index] && LIVE_2[bit_index]) begin : g_adder
          FAx1_ASAP7_75t_L u_adder (
            .A   (first[bit_index]),
            .B   (second[bit_index]),
            .CI  (third[bit_index]),
            .CON (carry_row[bit_index+1]),
            .SN  (sum_row[bit_index])
          );
        end else begin : g_logic
          logic plain_first;
          logic plain_second;
          logic plain_third;

          assign plain_first  = LIVE_0[bit_index] ? first[bit_index] ^ FLIP : VALUE_0[bit_index];
          assign plain_second = LIVE_1[bit_index] ? second[bit_index] ^ FLIP : VALUE_1[bit_index];
          assign plain_third  = LIVE_2[bit_index] ? third[bit_index] ^ FLIP : VALUE_2[bit_index];

          assign sum_row[bit_index]     = plain_first ^ plain_second ^ plain_third ^ FLIP_UP;
          assign carry_row[bit_index+1] = ((plain_first & plain_second)
                                          | (plain_first & plain_third)
                                          | (plain_second & plain_third)) ^ FLIP_UP;
        end
      end

      assign level_out[2*group]   = sum_row;
      assign level_out[2*group+1] = carry_row[WIDTH-1:0];
    end

    for (genvar row = 0; row < PRESENT % 3; row++) begin : g_pass
      assign level_out[2*GROUPS+row] = level_in[3*GROUPS+row] ^ {WIDTH{FLIP ^ FLIP_UP}};
    end
  end

  // Up to three rows leave; after the last level they are true
  for (genvar row = 0; row < 3; row++) begin : g_output
    if (row < rows_at(FINAL)) begin : g_live
      assign rows_out[row*WIDTH +: WIDTH] = g_level[FINAL-1].level_out[row];
    end else begin : g_zero
      assign rows_out[row*WIDTH +: WIDTH] = '0;
    end
  end

endmodule
