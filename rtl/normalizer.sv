// -----------------------------------------------------------------------------
// normalizer.sv: power iteration vector normalization
// -----------------------------------------------------------------------------

module normalizer
  import beam_refine_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           check_enable,

  // One copy of the take strobe per TAKE_SLICE_W bits of nar1_t, in the
  // order of nar1_t's bits, and the last copy for the control registers
  input  logic [TAKE_COPIES-1:0]         lane_valid,
  input  logic                           lane_chain,
  input  logic                           lane_last,
  input  logic [LANES-1:0][RESULT_W-1:0] lane_data,

  output logic                           write,
  output logic                           write_chain,
  output logic [ELEM_W-1:0]              write_index,
  output logic [2*COMPLEX_W-1:0]         write_data,
  output logic [CHAINS-1:0]              done
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int T_W       = 24;
  localparam int Y_SHIFT   = 12;
  localparam int SUM_W     = 52;
  localparam int PAIRS     = SUM_W / 2;
  localparam int M_W       = 24;
  localparam int ALIGN_W   = 5;
  localparam int ROOT_W    = 18;
  localparam int VALUE_W   = 19;
  localparam int NEWTON_W  = 45;
  localparam int SCALED_W  = T_W + 3;
  localparam int PRODUCT_W = SCALED_W + ROOT_W;

  // Carry-save levels before the register in each two-stage tree, chosen so
  // that both halves of every tree take about the same time.
  localparam int RED_LEVELS    = 8;
  localparam int NEWTON_LEVELS = 5;

  localparam int RED_ROWS    = 2 * (T_W - 1) + 2;
  localparam int NEWTON_ROWS = VALUE_W + 1;
  localparam int SCALE_ROWS  = ROOT_W + 1;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int k = 0; k < levels; k++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int RED_KEPT     = rows_after(RED_ROWS, RED_LEVELS);
  localparam int RED_TAIL     = levels_to_two(RED_KEPT + 1);
  localparam int NEWTON_KEPT  = rows_after(NEWTON_ROWS, NEWTON_LEVELS);
  localparam int NEWTON_TAIL  = levels_to_two(NEWTON_KEPT);
  localparam int SCALE_LEVELS = levels_to_two(SCALE_ROWS);

  // ---------------------------------------------------------------------------
  // Narrowing of the lane results
  // ---------------------------------------------------------------------------

  function automatic logic [T_W-1:0] narrow(input logic [ACC_W-1:0] y);
    logic                     round_up;
    logic [ACC_W-Y_SHIFT:0]   rounded;
    logic [T_W-1:0]           result;
    round_up = y[Y_SHIFT-1] & ((|y[Y_SHIFT-2:0]) | y[Y_SHIFT]);
    rounded  = {y[ACC_W-1], y[ACC_W-1:Y_SHIFT]} + {{(ACC_W-Y_SHIFT){1'b0}}, round_up};
    if (!rounded[ACC_W-Y_SHIFT] && (|rounded[ACC_W-Y_SHIFT-1:T_W-1])) begin
      result = {1'b0, {(T_W-1){1'b1}}};
    end else if (rounded[ACC_W-Y_SHIFT] && !(&rounded[ACC_W-Y_SHIFT-1:T_W-1])) begin
      result = {1'b1, {(T_W-1){1'b0}}};
    end else begin
      result = rounded[T_W-1:0];
    end
    return result;
  endfunction

  // Each t is held as its sign and u = t ^ sign, so that the squarer starts
  // without an inverter level.
  logic [LANES-1:0][1:0][T_W-1:0] nar1_t;
  logic [LANES-1:0][1:0][T_W-1:0] narrow_next;
  logic [LANES-1:0][1:0][T_W-1:0] narrow_signed;
  logic                           square_run;
  logic [1:0]                     square_step;
  logic [1:0]                     square_element;
  logic                           square_valid;
  logic                           narrow_valid;
  logic                           narrow_chain;
  logic                           narrow_last;
  logic [1:0]                     narrow_group;
  logic [CHAINS-1:0][1:0]         group_count;

  for (genvar l = 0; l < LANES; l++) begin : g_narrow_lane
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [T_W-1:0] t;
      assign t                   = narrow(lane_data[l][p*ACC_W +: ACC_W]);
      assign narrow_next[l][p]   = t ^ {1'b0, {(T_W-1){t[T_W-1]}}};
      assign narrow_signed[l][p] = nar1_t[l][p] ^ {1'b0, {(T_W-1){nar1_t[l][p][T_W-1]}}};
    end
  end

  // The squarer reads lane 0; the group moves down one lane per element.
  // Each slice of nar1_t is taken by its own copy of the strobe.
  localparam int TAKE_CONTROL = TAKE_COPIES - 1;

  logic                           take;
  logic [LANES-1:0][1:0][T_W-1:0] narrow_shifted;

  assign take           = lane_valid[TAKE_CONTROL];
  assign narrow_shifted = nar1_t >> (2 * T_W);

  localparam int TAKE_SLICES = T_W / TAKE_SLICE_W;

  for (genvar l = 0; l < LANES; l++) begin : g_narrow_take
    for (genvar p = 0; p < 2; p++) begin : g_part
      for (genvar s = 0; s < TAKE_SLICES; s++) begin : g_slice
        localparam int K = (2 * l + p) * TAKE_SLICES + s;

        always_ff @(posedge clk) begin
          if (lane_valid[K]) begin
            nar1_t[l][p][s*TAKE_SLICE_W +: TAKE_SLICE_W] <= narrow_next[l][p][s*TAKE_SLICE_W +: TAKE_SLICE_W];
          end else if (narrow_valid || square_run) begin
            nar1_t[l][p][s*TAKE_SLICE_W +: TAKE_SLICE_W] <= narrow_shifted[l][p][s*TAKE_SLICE_W +: TAKE_SLICE_W];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      narrow_chain <= lane_chain;
      narrow_last  <= lane_last;
      narrow_group <= group_count[lane_chain];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      narrow_valid <= 1'b0;
      group_count  <= '0;
    end else begin
      narrow_valid <= take;
      for (int c = 0; c < CHAINS; c++) begin
        if (take && lane_chain == 1'(c)) begin
          group_count[c] <= lane_last ? 2'd0 : group_count[c] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Store of t, one per chain
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0][ELEMENTS-1:0][1:0][T_W-1:0] store;

  for (genvar c = 0; c < CHAINS; c++) begin : g_store_chain
    for (genvar g = 0; g < ROW_GROUPS; g++) begin : g_store_group
      always_ff @(posedge clk) begin
        if (narrow_valid && narrow_chain == 1'(c) && narrow_group == 2'(g)) begin
          store[c][LANES*g +: LANES] <= narrow_signed;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sum of squares, one element per cycle
  // ---------------------------------------------------------------------------

  assign square_valid   = narrow_valid | square_run;
  assign square_element = square_run ? square_step : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_run  <= 1'b0;
      square_step <= 2'd0;
    end else if (narrow_valid) begin
      square_run  <= 1'b1;
      square_step <= 2'd1;
    end else if (square_run) begin
      square_run  <= square_step != 2'd3;
      square_step <= square_step + 2'd1;
    end
  end

  // squarer rows
  // A negative t is squared as its complement u = ~t, then 2u + 1 is added.
  logic [RED_ROWS-1:0][SUM_W-1:0]               square_rows;
  logic [RED_LEVELS:0][RED_ROWS-1:0][SUM_W-1:0] red_tree;

  for (genvar p = 0; p < 2; p++) begin : g_square_part
    logic [T_W-2:0] u;
    logic           sign;

    assign u    = nar1_t[0][p][T_W-2:0];
    assign sign = nar1_t[0][p][T_W-1];

    for (genvar i = 0; i < T_W - 1; i++) begin : g_row
      assign square_rows[2*i+p] = ((SUM_W'(u & {(T_W-1){u[i]}}) >> (i + 1)) << (2 * i + 2)) | (SUM_W'(u[i]) << (2 * i));
    end

    assign square_rows[2*(T_W-1)+p] = SUM_W'({u, 1'b1} & {T_W{sign}});
  end

  assign red_tree[0] = square_rows;

  for (genvar k = 0; k < RED_LEVELS; k++) begin : g_red_level
    localparam int N = rows_after(RED_ROWS, k);
    localparam int G = N / 3;
    for (genvar g = 0; g < G; g++) begin : g_csa
      logic [SUM_W-1:0] a;
      logic [SUM_W-1:0] b;
      logic [SUM_W-1:0] c;
      assign a = red_tree[k][3*g];
      assign b = red_tree[k][3*g+1];
      assign c = red_tree[k][3*g+2];
      assign red_tree[k+1][2*g]   = a ^ b ^ c;
      assign red_tree[k+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar q = 3 * G; q < N; q++) begin : g_pass
      assign red_tree[k+1][q-G] = red_tree[k][q];
    end
    for (genvar q = N - G; q < RED_ROWS; q++) begin : g_unused
      assign red_tree[k+1][q] = '0;
    end
  end

  logic [RED_KEPT-1:0][SUM_W-1:0] red1_rows;
  logic [CHAINS-1:0][SUM_W-1:0]   red2_sum;
  logic [SUM_W-1:0]               red2_total;
  logic [SUM_W-1:0]               red1_start;
  logic                           red1_running;
  logic                           red1_valid;
  logic                           red1_chain;
  logic                           red1_final;

  always_ff @(posedge clk) begin
    red1_rows    <= red_tree[RED_LEVELS][RED_KEPT-1:0];
    red1_chain   <= narrow_chain;
    red1_running <= square_element != 2'd0;
    red1_start   <= narrow_group == 2'd0 ? '0 : red2_sum[narrow_chain];
    red1_final   <= narrow_last && square_element == 2'd3;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      red1_valid <= 1'b0;
    end else begin
      red1_valid <= square_valid;
    end
  end

  // accumulation
  logic                                             red2_final;
  logic                                             red2_chain;
  logic [RED_KEPT:0][SUM_W-1:0]                     sum_rows;
  logic [RED_TAIL:0][RED_KEPT:0][SUM_W-1:0]         sum_tree;
  logic [SUM_W-1:0]                                 sum_total;

  assign sum_rows = {red1_running ? red2_total : red1_start, red1_rows};

  assign sum_tree[0] = sum_rows;

  for (genvar k = 0; k < RED_TAIL; k++) begin : g_sum_level
    localparam int N = rows_after(RED_KEPT + 1, k);
    localparam int G = N / 3;
    for (genvar g = 0; g < G; g++) begin : g_csa
      logic [SUM_W-1:0] a;
      logic [SUM_W-1:0] b;
      logic [SUM_W-1:0] c;
      assign a = sum_tree[k][3*g];
      assign b = sum_tree[k][3*g+1];
      assign c = sum_tree[k][3*g+2];
      assign sum_tree[k+1][2*g]   = a ^ b ^ c;
      assign sum_tree[k+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar q = 3 * G; q < N; q++) begin : g_pass
      assign sum_tree[k+1][q-G] = sum_tree[k][q];
    end
    for (genvar q = N - G; q <= RED_KEPT; q++) begin : g_unused
      assign sum_tree[k+1][q] = '0;
    end
  end

  assign sum_total = sum_tree[RED_TAIL][0] + sum_tree[RED_TAIL][1];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (red1_valid && red1_chain == 1'(c)) begin
        red2_sum[c] <= sum_total;
      end
    end
    red2_chain <= red1_chain;
    red2_total <= sum_total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      red2_final <= 1'b0;
    end else begin
      red2_final <= red1_valid & red1_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Normalize
  // ---------------------------------------------------------------------------

  // count of zero pairs above the first nonzero pair, as a tree over 32 pairs
  // padded at the bottom with nonzero pairs
  localparam int LZ_LEVELS = 5;

  logic [SUM_W-1:0]                       norm_sum;
  logic [31:0]                            norm_pairs;
  logic [LZ_LEVELS-1:0][31:0]             lz_any;
  logic [LZ_LEVELS:0][31:0][LZ_LEVELS-1:0] lz_count;
  logic [ALIGN_W-1:0]                     norm_shift;
  logic [LZ_LEVELS:0][SUM_W-1:0]          norm_stage;
  logic [SUM_W-1:0]                       norm_aligned;
  logic                                   norm_round;
  logic [M_W-1:0]                         norm_top;
  logic [5:0]                             norm_index;
  logic [1:0][ROOT_W-1:0]                 norm_seeds;
  logic [1:0][VALUE_W-1:0]                norm_squares;
  logic [ROOT_W-1:0]                      norm_seed;
  logic [VALUE_W-1:0]                     norm_square;

  assign norm_sum = red2_total;

  assign norm_pairs[31-PAIRS:0] = '1;

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    assign norm_pairs[32-PAIRS+i] = norm_sum[2*i+1] | norm_sum[2*i];
  end

  assign lz_any[0]   = norm_pairs;
  assign lz_count[0] = '0;

  for (genvar k = 1; k <= LZ_LEVELS; k++) begin : g_lz_level
    for (genvar i = 0; i < (32 >> k); i++) begin : g_node
      assign lz_count[k][i] = lz_any[k-1][2*i+1] ? lz_count[k-1][2*i+1] : lz_count[k-1][2*i] | (LZ_LEVELS'(1) << (k - 1));
    end
    for (genvar i = 32 >> k; i < 32; i++) begin : g_unused
      assign lz_count[k][i] = '0;
    end
    if (k < LZ_LEVELS) begin : g_any
      for (genvar i = 0; i < (32 >> k); i++) begin : g_node
        assign lz_any[k][i] = lz_any[k-1][2*i+1] | lz_any[k-1][2*i];
      end
      for (genvar i = 32 >> k; i < 32; i++) begin : g_unused
        assign lz_any[k][i] = 1'b0;
      end
    end
  end

  assign norm_shift = lz_count[LZ_LEVELS][0];

  // The shift applies the upper count bits first, because the count tree
  // delivers them first.
  assign norm_stage[LZ_LEVELS] = norm_sum;

  for (genvar k = 0; k < LZ_LEVELS; k++) begin : g_align
    assign norm_stage[k] = norm_shift[k] ? norm_stage[k+1] << (2 << k) : norm_stage[k+1];
  end

  assign norm_aligned = norm_stage[0];
  assign norm_round   = norm_aligned[SUM_W-M_W-1]
                      & ((|norm_aligned[SUM_W-M_W-2:0]) | norm_aligned[SUM_W-M_W]);

  assign norm_top = norm_aligned[SUM_W-1:SUM_W-M_W];

  // The count and the shift take one cycle, and the rounding and the seed
  // lookup the next. Together they were 840 ps of logic (R2).
  logic [M_W-1:0]     nrm1_top;
  logic               nrm1_round;
  logic [ALIGN_W-1:0] nrm1_shift;
  logic               nrm1_zero;
  logic               nrm1_chain;
  logic               nrm1_final;

  always_ff @(posedge clk) begin
    if (red2_final) begin
      nrm1_top   <= norm_top;
      nrm1_round <= norm_round;
      nrm1_shift <= norm_shift;
      nrm1_zero  <= norm_sum == '0;
      nrm1_chain <= red2_chain;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      nrm1_final <= 1'b0;
    end else begin
      nrm1_final <= red2_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Seed
  // ---------------------------------------------------------------------------

  logic [M_W-1:0] seed_m;
  logic           seed_carry;

  always_comb begin
    if ((&nrm1_top) && nrm1_round) begin
      seed_m = '1;
    end else begin
      seed_m = nrm1_top + {{(M_W-1){1'b0}}, nrm1_round};
    end
  end

  // The table is read at the index of the unrounded M, and the rounding
  // carry picks that entry or the next, which keeps the 24-bit increment off
  // the table path.
  assign norm_index = nrm1_top[M_W-1] ? {1'b1, nrm1_top[M_W-2:M_W-6]} : {1'b0, nrm1_top[M_W-3:M_W-7]};
  assign seed_carry = nrm1_round & (nrm1_top[M_W-1] ? &nrm1_top[M_W-7:0] : &nrm1_top[M_W-8:0]);

  rsqrt_seed u_seed (
    .index       (norm_index),
    .seed        (norm_seeds[0]),
    .square      (norm_squares[0]),
    .seed_next   (norm_seeds[1]),
    .square_next (norm_squares[1])
  );

  assign norm_seed   = norm_seeds[seed_carry];
  assign norm_square = norm_squares[seed_carry];

  // ---------------------------------------------------------------------------
  // Newton steps
  // ---------------------------------------------------------------------------

  // Each step is c = 3 - M * r^2 followed by r * c. Operations, two cycles each:
  // 0 M * a0, 1 r0 * c, 2 r1 * r1, 3 M * a1, 4 r1 * c.
  localparam logic [1:0] OP_PRODUCT = 2'd0;
  localparam logic [1:0] OP_ROOT    = 2'd1;
  localparam logic [1:0] OP_SQUARE  = 2'd2;

  // Rounding adds half an LSB in the tree, and an exact tie then clears the
  // LSB of an odd result. M * a is formed as ~(M * a + D), which equals
  // 3.0 * 2^24 - M * a plus that half.
  localparam logic [NEWTON_W-1:0] PRODUCT_OFFSET = -(NEWTON_W'(196608) << 24) - NEWTON_W'(1) - (NEWTON_W'(1) << 23);
  localparam logic [NEWTON_W-1:0] ROOT_HALF      = NEWTON_W'(1) << 16;
  localparam logic [NEWTON_W-1:0] SQUARE_HALF    = NEWTON_W'(1) << 15;

  logic [M_W-1:0]      rsq1_m;
  logic [ROOT_W-1:0]   rsq1_root;
  logic [VALUE_W-1:0]  rsq1_square;
  logic [ALIGN_W-1:0]  rsq1_shift;
  logic                rsq1_zero;
  logic                rsq1_chain;
  logic [ROOT_W-1:0]   rsq3_root;
  logic [ROOT_W-1:0]   rsq3_c;
  logic [VALUE_W-1:0]  rsq3_square;
  logic                rsq_busy;
  logic [3:0]          rsq_count;
  logic [3:0]          rsq_count_next;
  logic [2:0]          rsq_step_next;
  logic [1:0]          rsq_op_next;
  logic [1:0]          rsq_op;
  logic [2:0]          newton_x_select;
  logic [3:0]          newton_y_select;

  always_ff @(posedge clk) begin
    if (nrm1_final) begin
      rsq1_m      <= seed_m;
      rsq1_root   <= norm_seed;
      rsq1_square <= norm_square;
      rsq1_shift  <= nrm1_shift;
      rsq1_zero   <= nrm1_zero;
      rsq1_chain  <= nrm1_chain;
    end
  end

  // step counter
  always_comb begin
    if (nrm1_final) begin
      rsq_count_next = 4'd0;
    end else if (rsq_busy) begin
      rsq_count_next = rsq_count + 4'd1;
    end else begin
      rsq_count_next = rsq_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsq_busy  <= 1'b0;
      rsq_count <= 4'd0;
    end else begin
      rsq_busy  <= nrm1_final | (rsq_busy & (rsq_count != 4'd9));
      rsq_count <= rsq_count_next;
    end
  end

  // The operation and the operand selects are decoded from the next count
  // and registered, so that the multiplier rows start from flops. Decoded
  // from the count register they cost 170 ps of the Newton stage (R2).
  assign rsq_step_next = rsq_count_next[3:1];

  always_comb begin
    case (rsq_step_next)
      3'd1:    rsq_op_next = OP_ROOT;
      3'd2:    rsq_op_next = OP_SQUARE;
      3'd4:    rsq_op_next = OP_ROOT;
      default: rsq_op_next = OP_PRODUCT;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsq_op          <= OP_PRODUCT;
      newton_x_select <= 3'b001;
      newton_y_select <= 4'b0001;
    end else begin
      rsq_op             <= rsq_op_next;
      newton_x_select[0] <= rsq_op_next == OP_PRODUCT;
      newton_x_select[1] <= rsq_op_next != OP_PRODUCT && rsq_step_next == 3'd1;
      newton_x_select[2] <= rsq_op_next != OP_PRODUCT && rsq_step_next != 3'd1;
      newton_y_select[0] <= rsq_step_next == 3'd0;
      newton_y_select[1] <= rsq_step_next != 3'd0 && rsq_op_next == OP_SQUARE;
      newton_y_select[2] <= rsq_step_next != 3'd0 && rsq_op_next == OP_ROOT;
      newton_y_select[3] <= rsq_step_next != 3'd0 && rsq_op_next == OP_PRODUCT;
    end
  end

  // multiplier operands and first half of the tree
  logic [M_W-1:0]                                       newton_x;
  logic [VALUE_W-1:0]                                   newton_y;
  logic [NEWTON_W-1:0]                                  newton_constant;
  logic [NEWTON_ROWS-1:0][NEWTON_W-1:0]                 newton_rows;
  logic [NEWTON_LEVELS:0][NEWTON_ROWS-1:0][NEWTON_W-1:0] newton_tree;

  always_comb begin
    newton_x = ({M_W{newton_x_select[0]}} & rsq1_m)
             | ({M_W{newton_x_select[1]}} & {{(M_W-ROOT_W){1'b0}}, rsq1_root})
             | ({M_W{newton_x_select[2]}} & {{(M_W-ROOT_W){1'b0}}, rsq3_root});
    newton_y = ({VALUE_W{newton_y_select[0]}} & rsq1_square)
             | ({VALUE_W{newton_y_select[1]}} & {1'b0, rsq3_root})
             | ({VALUE_W{newton_y_select[2]}} & {1'b0, rsq3_c})
             | ({VALUE_W{newton_y_select[3]}} & rsq3_square);
    case (rsq_op)
      OP_PRODUCT: newton_constant = PRODUCT_OFFSET;
      OP_ROOT:    newton_constant = ROOT_HALF;
      default:    newton_constant = SQUARE_HALF;
    endcase
  end

  for (genvar j = 0; j < VALUE_W; j++) begin : g_newton_row
    assign newton_rows[j] = NEWTON_W'(newton_x & {M_W{newton_y[j]}}) << j;
  end

  assign newton_rows[VALUE_W] = newton_constant;

  assign newton_tree[0] = newton_rows;

  for (genvar k = 0; k < NEWTON_LEVELS; k++) begin : g_newton_level
    localparam int N = rows_after(NEWTON_ROWS, k);
    localparam int G = N / 3;
    for (genvar g = 0; g < G; g++) begin : g_csa
      logic [NEWTON_W-1:0] a;
      logic [NEWTON_W-1:0] b;
      logic [NEWTON_W-1:0] c;
      assign a = newton_tree[k][3*g];
      assign b = newton_tree[k][3*g+1];
      assign c = newton_tree[k][3*g+2];
      assign newton_tree[k+1][2*g]   = a ^ b ^ c;
      assign newton_tree[k+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar q = 3 * G; q < N; q++) begin : g_pass
      assign newton_tree[k+1][q-G] = newton_tree[k][q];
    end
    for (genvar q = N - G; q < NEWTON_ROWS; q++) begin : g_unused
      assign newton_tree[k+1][q] = '0;
    end
  end

  logic [NEWTON_KEPT-1:0][NEWTON_W-1:0] rsq2_rows;
  logic [1:0]                           rsq2_op;

  always_ff @(posedge clk) begin
    rsq2_rows <= newton_tree[NEWTON_LEVELS][NEWTON_KEPT-1:0];
    rsq2_op   <= rsq_op;
  end

  // second half, rounding and saturation
  logic [NEWTON_TAIL:0][NEWTON_KEPT-1:0][NEWTON_W-1:0] result_tree;
  logic [NEWTON_W-1:0]                                 result_sum;
  logic [NEWTON_W-1:0]                                 result_full;
  logic                                                product_tie;
  logic [ROOT_W-1:0]                                   product_c;
  logic                                                root_tie;
  logic [ROOT_W+1:0]                                   root_rounded;
  logic [ROOT_W-1:0]                                   root_next;
  logic                                                square_tie;
  logic [VALUE_W:0]                                    square_rounded;
  logic [VALUE_W-1:0]                                  square_next;

  assign result_tree[0] = rsq2_rows;

  for (genvar k = 0; k < NEWTON_TAIL; k++) begin : g_result_level
    localparam int N = rows_after(NEWTON_KEPT, k);
    localparam int G = N / 3;
    for (genvar g = 0; g < G; g++) begin : g_csa
      logic [NEWTON_W-1:0] a;
      logic [NEWTON_W-1:0] b;
      logic [NEWTON_W-1:0] c;
      assign a = result_tree[k][3*g];
      assign b = result_tree[k][3*g+1];
      assign c = result_tree[k][3*g+2];
      assign result_tree[k+1][2*g]   = a ^ b ^ c;
      assign result_tree[k+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (genvar q = 3 * G; q < N; q++) begin : g_pass
      assign result_tree[k+1][q-G] = result_tree[k][q];
    end
    for (genvar q = N - G; q < NEWTON_KEPT; q++) begin : g_unused
      assign result_tree[k+1][q] = '0;
    end
  end

  assign result_sum  = result_tree[NEWTON_TAIL][0] + result_tree[NEWTON_TAIL][1];
  assign result_full = rsq2_op == OP_PRODUCT ? ~result_sum : result_sum;

  // c = max(0, RNE(3.0 * 2^24 - M * a, 24))
  assign product_tie = ~|result_full[23:0];
  assign product_c   = result_full[NEWTON_W-1] ? '0 : {result_full[41:25], result_full[24] & ~product_tie};

  // r = satU(RNE(r * c, 17), 18)
  assign root_tie     = ~|result_full[16:0];
  assign root_rounded = {result_full[36:18], result_full[17] & ~root_tie};
  assign root_next    = |root_rounded[ROOT_W+1:ROOT_W] ? '1 : root_rounded[ROOT_W-1:0];

  // a = satU(RNE(r * r, 16), 19)
  assign square_tie     = ~|result_full[15:0];
  assign square_rounded = {result_full[35:17], result_full[16] & ~square_tie};
  assign square_next    = square_rounded[VALUE_W] ? '1 : square_rounded[VALUE_W-1:0];

  always_ff @(posedge clk) begin
    if (rsq_busy && rsq_count[0] && rsq2_op == OP_ROOT) begin
      rsq3_root <= root_next;
    end
    if (rsq_busy && rsq_count[0] && rsq2_op == OP_PRODUCT) begin
      rsq3_c <= product_c;
    end
    if (rsq_busy && rsq_count[0] && rsq2_op == OP_SQUARE) begin
      rsq3_square <= square_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling, two elements per cycle
  // ---------------------------------------------------------------------------

  logic                                  scale_run;
  logic [2:0]                            scale_pair;
  logic                                  read_valid;
  logic                                  read_last;
  logic [2:0]                            read_index;
  logic [3:0][T_W-1:0]                   scr1_t;
  logic                                  scale_valid;
  logic                                  scale_last;
  logic [2:0]                            scale_index;
  logic [3:0][SCALED_W-1:0]              shf1_t;
  logic [3:0][ROOT_W-1:0]                scale_root;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_run   <= 1'b0;
      scale_pair  <= 3'd0;
      read_valid  <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      if (rsq_busy && rsq_count == 4'd9) begin
        scale_run  <= 1'b1;
        scale_pair <= 3'd0;
      end else if (scale_run) begin
        scale_run  <= scale_pair != 3'd7;
        scale_pair <= scale_pair + 3'd1;
      end
      read_valid  <= scale_run;
      scale_valid <= read_valid;
    end
  end

  // The store is read in one cycle and t is shifted left by 26 - e in the
  // next, so that every element scales by a fixed 2^-27 and the multiplier
  // rows start from flops. With the shift split over the read and the
  // multiplier cycles, the shift select fanned out to 49 loads ahead of the
  // tree (R2).
  logic [ELEMENTS*2*T_W-1:0] scale_store;
  logic [3:0][T_W-1:0]       scale_read;

  assign scale_store = rsq1_chain ? store[1] : store[0];
  assign scale_read  = scale_store[4*T_W*scale_pair +: 4*T_W];

  always_ff @(posedge clk) begin
    scr1_t     <= scale_read;
    read_index <= scale_pair;
    read_last  <= scale_pair == 3'd7;
  end

  // Each multiplier takes its own copy of r, which holds still while the
  // scaling runs.
  for (genvar m = 0; m < 4; m++) begin : g_scale_read
    always_ff @(posedge clk) begin
      shf1_t[m]    <= {{(SCALED_W-T_W){scr1_t[m][T_W-1]}}, scr1_t[m]} << rsq1_shift;
      scale_root[m] <= rsq3_root;
    end
  end

  always_ff @(posedge clk) begin
    scale_index <= read_index;
    scale_last  <= read_last;
  end

  // Rows of t * r carry the inverted sign bit of t. One constant row restores
  // the sign extension and adds half an LSB of v for the rounding.
  localparam logic [PRODUCT_W-1:0] SIGN_OFFSET = -(((PRODUCT_W'(1) << ROOT_W) - PRODUCT_W'(1)) << (SCALED_W - 1))
                                               + (PRODUCT_W'(1) << (SCALED_W - 1));

  logic [3:0][PRODUCT_W-1:0] scl1_sum;
  logic [3:0][PRODUCT_W-1:0] scl1_carry;
  logic                      scl1_valid;
  logic                      scl1_last;
  logic                      scl1_zero;
  logic                      scl1_chain;
  logic [2:0]                scl1_index;

  for (genvar m = 0; m < 4; m++) begin : g_scale
    logic [SCALED_W-1:0]                                  t;
    logic [SCALE_ROWS-1:0][PRODUCT_W-1:0]                 rows;
    logic [SCALE_LEVELS:0][SCALE_ROWS-1:0][PRODUCT_W-1:0] tree;

    assign t = shf1_t[m];

    for (genvar j = 0; j < ROOT_W; j++) begin : g_row
      assign rows[j] = PRODUCT_W'({~(scale_root[m][j] & t[SCALED_W-1]), t[SCALED_W-2:0] & {(SCALED_W-1){scale_root[m][j]}}}) << j;
    end

    assign rows[ROOT_W] = SIGN_OFFSET;

    assign tree[0] = rows;

    for (genvar k = 0; k < SCALE_LEVELS; k++) begin : g_level
      localparam int N = rows_after(SCALE_ROWS, k);
      localparam int G = N / 3;
      for (genvar g = 0; g < G; g++) begin : g_csa
        logic [PRODUCT_W-1:0] a;
        logic [PRODUCT_W-1:0] b;
        logic [PRODUCT_W-1:0] c;
        assign a = tree[k][3*g];
        assign b = tree[k][3*g+1];
        assign c = tree[k][3*g+2];
        assign tree[k+1][2*g]   = a ^ b ^ c;
        assign tree[k+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar q = 3 * G; q < N; q++) begin : g_pass
        assign tree[k+1][q-G] = tree[k][q];
      end
      for (genvar q = N - G; q < SCALE_ROWS; q++) begin : g_unused
        assign tree[k+1][q] = '0;
      end
    end

    always_ff @(posedge clk) begin
      scl1_sum[m]   <= tree[SCALE_LEVELS][0];
      scl1_carry[m] <= tree[SCALE_LEVELS][1];
    end
  end

  always_ff @(posedge clk) begin
    scl1_last  <= scale_last;
    scl1_zero  <= rsq1_zero;
    scl1_chain <= rsq1_chain;
    scl1_index <= scale_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scl1_valid <= 1'b0;
    end else begin
      scl1_valid <= scale_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding and write
  // ---------------------------------------------------------------------------

  // v = satS(RNE(t * r, e + 1), 16)
  localparam int V_SHIFT = SCALED_W;

  logic [3:0][PRODUCT_W-1:0]         scaled;
  logic [3:0]                        scaled_tie;
  logic [3:0][PRODUCT_W-V_SHIFT-1:0] scaled_rounded;
  logic [3:0][VECTOR_W-1:0]          scaled_v;

  for (genvar m = 0; m < 4; m++) begin : g_round
    assign scaled[m]         = scl1_sum[m] + scl1_carry[m];
    assign scaled_tie[m]     = ~|scaled[m][V_SHIFT-1:0];
    assign scaled_rounded[m] = {scaled[m][PRODUCT_W-1:V_SHIFT+1], scaled[m][V_SHIFT] & ~scaled_tie[m]};

    logic [PRODUCT_W-V_SHIFT-1:0] q;
    logic                         high;
    logic                         low;

    assign q           = scaled_rounded[m];
    assign high        = !q[PRODUCT_W-V_SHIFT-1] && (|q[PRODUCT_W-V_SHIFT-2:VECTOR_W-1]);
    assign low         = q[PRODUCT_W-V_SHIFT-1] && !(&q[PRODUCT_W-V_SHIFT-2:VECTOR_W-1]);
    assign scaled_v[m] = high ? {1'b0, {(VECTOR_W-1){1'b1}}} : low ? {1'b1, {(VECTOR_W-1){1'b0}}} : q[VECTOR_W-1:0];
  end

  // The result is registered here so that the vector file receives it
  // straight from flops; the two sit apart in the centre band.
  logic [3:0][VECTOR_W-1:0] scl2_v;
  logic                     scl2_valid;
  logic                     scl2_last;
  logic                     scl2_zero;
  logic                     scl2_chain;
  logic [2:0]               scl2_index;

  always_ff @(posedge clk) begin
    scl2_v     <= scaled_v;
    scl2_last  <= scl1_last;
    scl2_zero  <= scl1_zero;
    scl2_chain <= scl1_chain;
    scl2_index <= scl1_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scl2_valid <= 1'b0;
    end else begin
      scl2_valid <= scl1_valid;
    end
  end

  assign write       = scl2_valid & ~scl2_zero;
  assign write_chain = scl2_chain;
  assign write_index = {scl2_index, 1'b0};
  assign write_data  = scl2_v;

  assign done = {scl2_valid & scl2_last & scl2_chain, scl2_valid & scl2_last & ~scl2_chain};

  // ---------------------------------------------------------------------------
  // Schedule checks
  // ---------------------------------------------------------------------------

  // Until the first reset has reached the normalizer its state, rst
  // included, is undefined, so the checks also wait for the reset pin to be
  // released.
  always_ff @(posedge clk) begin
    if (!rst && check_enable && take) begin
      assert (!narrow_valid && !square_run);
    end
    // The copies of the take strobe agree in every cycle
    if (!rst && check_enable) begin
      assert (lane_valid == '0 || lane_valid == '1);
    end
    if (!rst && check_enable && nrm1_final) begin
      assert (!rsq_busy && !scale_run && !read_valid && !scale_valid && !scl1_valid);
    end
  end

endmodule
