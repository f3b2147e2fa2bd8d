// -----------------------------------------------------------------------------
// mac_lane.sv: complex multiply-accumulate lane
// -----------------------------------------------------------------------------

module mac_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         check_enable,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_mode,
  input  logic [6:0]   cmd_addr,
  input  logic         cmd_first,
  input  logic         cmd_clear,
  input  logic         cmd_last,
  input  logic         cmd_diag,
  input  logic [3:0]   cmd_elem,
  input  logic [5:0]   cmd_phase,
  input  logic [5:0]   shift,
  input  logic [31:0]  bcast,
  input  logic [23:0]  cov_a,

  input  logic         cw_load,
  input  logic [127:0] cw_data,
  input  logic         cw_swap,

  output logic         res_valid,
  output logic [79:0]  res_data,
  output logic [127:0] res_codeword,
  output logic         diag_valid,
  output logic [31:0]  diag_value,

  output logic         bank_ren,
  output logic [6:0]   bank_raddr,
  input  logic [63:0]  bank_rdata,
  output logic         bank_wen,
  output logic [6:0]   bank_waddr,
  output logic [63:0]  bank_wdata
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [2:0] MODE_COV    = 3'd1;
  localparam logic [2:0] MODE_ITER   = 3'd2;
  localparam logic [2:0] MODE_CORR   = 3'd3;
  localparam logic [2:0] MODE_SEARCH = 3'd4;

  // Cycles from a command at the ports to the event
  localparam int RESULT_LATENCY      = 7;
  localparam int ITER_READ_LATENCY   = 1;
  localparam int COV_READ_LATENCY    = 4;
  localparam int COV_WRITE_LATENCY   = 7;
  localparam int COV_ADDRESS_SPACING = COV_WRITE_LATENCY - COV_READ_LATENCY + 1;
  localparam int COV_TO_ITER_SPACING = COV_WRITE_LATENCY - ITER_READ_LATENCY + 1;

  localparam logic [5:0] SEARCH_STEP    = (LANE == 0) ? 6'd1 : ((LANE == 1) ? 6'd63 : 6'd0);
  localparam bit         SEARCH_ENABLED = (LANE < 3);

  // Sign-extension constant of 16 Booth rows, -2 * sum(2^(16+2k)) mod 2^33
  localparam logic [32:0] SIGN_CORRECTION = 33'h1_5556_0000;

  // ---------------------------------------------------------------------------
  // Arithmetic functions
  // ---------------------------------------------------------------------------

  // Radix-4 Booth digits, {negative, double, single} per digit
  function automatic logic [23:0] booth_digits(input logic [15:0] value, input logic negate);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      booth_digits[3*k]     = bits[2*k+1] ^ bits[2*k];
      booth_digits[3*k + 1] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k])
                            | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      booth_digits[3*k + 2] = bits[2*k+2] ^ negate;
    end
  endfunction

  // Booth rows of two products, sign extension folded into one constant row
  // Each product has two copies of its digits, one for the low nine bits of
  // every row and one for the high eight, to halve the digit fanout.
  function automatic logic [593:0] partial_products(
    input logic [31:0] first_a,
    input logic [47:0] first_digits,
    input logic [31:0] second_a,
    input logic [47:0] second_digits
  );
    logic [15:0] multiplicand;
    logic [47:0] digits;
    logic [2:0]  low_digit;
    logic [2:0]  high_digit;
    logic [16:0] low_selected;
    logic [16:0] high_selected;
    logic [16:0] selected;
    logic [32:0] row;
    partial_products = '0;
    for (int p = 0; p < 2; p++) begin
      digits = (p == 0) ? first_digits : second_digits;
      for (int k = 0; k < 8; k++) begin
        // Rows 0 to 3 take the low copy, rows 4 to 7 the high copy.
        if (p == 0) begin
          multiplicand = (k < 4) ? first_a[15:0] : first_a[31:16];
        end else begin
          multiplicand = (k < 4) ? second_a[15:0] : second_a[31:16];
        end
        low_digit = digits[3*k +: 3];
        high_digit = digits[24 + 3*k +: 3];
        low_selected = low_digit[0] ? {multiplicand[15], multiplicand}
                     : (low_digit[1] ? {multiplicand, 1'b0} : 17'd0);
        high_selected = high_digit[0] ? {multiplicand[15], multiplicand}
                      : (high_digit[1] ? {multiplicand, 1'b0} : 17'd0);
        selected = {high_selected[16:9] ^ {8{high_digit[2]}}, low_selected[8:0] ^ {9{low_digit[2]}}};
        row = 33'({~selected[16], selected[15:0]}) << (2*k);
        if (k > 0) begin
          row[2*k - 2] = digits[3*k - 1];
        end
        partial_products[33*(8*p + k) +: 33] = row;
      end
    end
    row = SIGN_CORRECTION;
    row[14] = first_digits[23];
    partial_products[33*16 +: 33] = row;
    row = '0;
    row[14] = second_digits[23];
    partial_products[33*17 +: 33] = row;
  endfunction

  // Brent-Kung adder
  // The prefix tree is written out because the mapped Kogge-Stone form takes
  // about twice the cells, and these adders have ample slack.
  function automatic logic [39:0] sum40(input logic [39:0] x, input logic [39:0] y);
    logic [39:0] half_sum;
    logic [39:0] carry_generate;
    logic [39:0] carry_propagate;
    half_sum = x ^ y;
    carry_generate = x & y;
    carry_propagate = half_sum;
    for (int d = 1; d < 40; d = 2 * d) begin
      for (int i = 2*d - 1; i < 40; i = i + 2*d) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - d]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - d];
      end
    end
    for (int d = 8; d >= 1; d = d / 2) begin
      for (int i = 3*d - 1; i < 40; i = i + 2*d) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - d]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - d];
      end
    end
    sum40 = half_sum ^ {carry_generate[38:0], 1'b0};
  endfunction

  // Carry-save adder, {carry, sum}
  function automatic logic [65:0] carry_save(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    logic [31:0] majority;
    majority = (x[31:0] & y[31:0]) | (x[31:0] & z[31:0]) | (y[31:0] & z[31:0]);
    carry_save = {majority, 1'b0, x ^ y ^ z};
  endfunction

  // Six carry-save levels, 18 rows to 2, rows packed 33 bits apart
  function automatic logic [65:0] reduce_rows(input logic [593:0] rows);
    logic [395:0] level1;
    logic [263:0] level2;
    logic [197:0] level3;
    logic [131:0] level4;
    logic [98:0]  level5;
    for (int g = 0; g < 6; g++) begin
      level1[66*g +: 66] = carry_save(rows[99*g +: 33], rows[99*g + 33 +: 33], rows[99*g + 66 +: 33]);
    end
    for (int g = 0; g < 4; g++) begin
      level2[66*g +: 66] = carry_save(level1[99*g +: 33], level1[99*g + 33 +: 33], level1[99*g + 66 +: 33]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[66*g +: 66] = carry_save(level2[99*g +: 33], level2[99*g + 33 +: 33], level2[99*g + 66 +: 33]);
    end
    level3[197:132] = level2[263:198];
    level4[65:0] = carry_save(level3[32:0], level3[65:33], level3[98:66]);
    level4[131:66] = carry_save(level3[131:99], level3[164:132], level3[197:165]);
    level5[65:0] = carry_save(level4[32:0], level4[65:33], level4[98:66]);
    level5[98:66] = level4[131:99];
    reduce_rows = carry_save(level5[32:0], level5[65:33], level5[98:66]);
  endfunction

  // Covariance narrowing: shift right by t - 14, round half even, saturate
  // The window comes from a logarithmic shifter on the binary amount t. Each
  // amount bit has six copies, one per sixth of a level, which keeps each
  // under 24 loads. The overflow and sticky masks come
  // from the thermometer code of t (bit k set when t >= k).
  function automatic logic [15:0] narrow(
    input logic [31:0] word,
    input logic [29:0] amount,
    input logic [29:0] reach
  );
    logic [46:0] window;
    logic [15:0] truncated;
    logic [31:0] differ;
    logic        overflow;
    logic        guard;
    logic        sticky;
    logic        round_up;
    window = {word, 15'd0};
    for (int level = 4; level >= 0; level--) begin
      for (int i = 0; i < 16 + (1 << level); i++) begin
        if (amount[5 * ((6*i) / (16 + (1 << level))) + level]) begin
          window[i] = window[i + (1 << level)];
        end
      end
    end
    guard = window[0];
    truncated = window[16:1];
    differ = word ^ {32{word[31]}};
    overflow = differ[30] | ((differ[29:0] & ~reach) != 30'd0);
    sticky = (word[13:0] & reach[29:16]) != 14'd0;
    round_up = guard & (sticky | truncated[0]);
    if (overflow) begin
      narrow = word[31] ? 16'h8000 : 16'h7fff;
    end else if (truncated == 16'h7fff) begin
      narrow = 16'h7fff;
    end else begin
      narrow = truncated + 16'(round_up);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Input copies
  // ---------------------------------------------------------------------------

  // Copies are kept by marking their processes, because Yosys merges registers
  // with equal inputs even when their wires are marked. A process holding
  // several copies would still lose them to wreduce, so each copy has its own.
  logic        in_cov;
  logic        in_iter;
  logic        in_corr;
  logic        in_accumulate;
  logic        in_first;
  logic        in_clear;
  logic        in_last;
  logic        in_diag;
  logic [6:0]  in_addr;
  logic [5:0]  in_phase;
  logic [5:0]  in_shift;
  logic [31:0] in_bcast;
  logic [23:0] in_cov_a;
  logic [15:0] in_element;
  logic [11:0] in_codeword_load;
  logic [11:0] in_codeword_swap;
  logic [11:0] in_codeword_score;

  logic command_cov;
  logic command_iter;
  logic command_corr;
  logic command_search;

  assign command_cov    = cmd_valid & (cmd_mode == MODE_COV);
  assign command_iter   = cmd_valid & (cmd_mode == MODE_ITER);
  assign command_corr   = cmd_valid & (cmd_mode == MODE_CORR);
  assign command_search = cmd_valid & (cmd_mode == MODE_SEARCH) & SEARCH_ENABLED;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      in_cov <= 1'b0;
      in_accumulate <= 1'b0;
    end else begin
      in_cov <= command_cov;
      in_accumulate <= command_iter | command_corr | command_search;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    in_iter <= command_iter;
    in_corr <= command_corr;
    in_first <= cmd_first;
    in_clear <= cmd_clear;
    in_last <= cmd_last;
    in_diag <= cmd_diag;
    in_addr <= cmd_addr;
    in_phase <= cmd_phase;
    in_shift <= shift;
    in_bcast <= bcast;
    in_cov_a <= cov_a;
  end

  // Element select, one-hot so that each bit drives one element's six gates
  for (genvar e = 0; e < 16; e++) begin : g_in_element
    (* keep *) always_ff @(posedge clk) begin
      in_element[e] <= (cmd_elem == 4'(e));
    end
  end

  for (genvar c = 0; c < 12; c++) begin : g_in_codeword
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        in_codeword_load[c] <= 1'b0;
        in_codeword_swap[c] <= 1'b0;
        in_codeword_score[c] <= 1'b0;
      end else begin
        in_codeword_load[c] <= cw_load;
        in_codeword_swap[c] <= cw_swap;
        in_codeword_score[c] <= command_corr & cmd_last;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Codeword registers
  // ---------------------------------------------------------------------------

  // Only the six phase bits of each element are held. cw_load leads cw_data by
  // one cycle, so the registered load copies line up with data arriving
  // straight from the codebook macro.
  logic [95:0] load_phases;
  logic [95:0] next_phases;
  logic [95:0] current_phases;
  logic [95:0] scored_phases;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      load_phases[6*e +: 6] = cw_data[8*e +: 6];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 12; c++) begin
      if (in_codeword_load[c]) begin
        next_phases[8*c +: 8] <= load_phases[8*c +: 8];
      end
      if (in_codeword_swap[c]) begin
        current_phases[8*c +: 8] <= next_phases[8*c +: 8];
      end
      if (in_codeword_score[c]) begin
        scored_phases[8*c +: 8] <= current_phases[8*c +: 8];
      end
    end
  end

  always_comb begin
    res_codeword = '0;
    for (int e = 0; e < 16; e++) begin
      res_codeword[8*e +: 6] = scored_phases[6*e +: 6];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: weight phase and operand delay
  // ---------------------------------------------------------------------------

  logic [5:0] element_phase;
  logic [5:0] weight_phase;

  always_comb begin
    element_phase = '0;
    for (int e = 0; e < 16; e++) begin
      element_phase = element_phase | (current_phases[6*e +: 6] & {6{in_element[e]}});
    end
  end

  // conj(w(p)) equals w(-p) for every entry of the table, so the lane looks up
  // the negated phase and multiplies without a conjugate.
  assign weight_phase = in_corr ? 6'(-element_phase) : 6'(-(in_phase + SEARCH_STEP));

  logic        stage2_cov;
  logic        stage2_accumulate;
  logic        stage2_iter;
  logic        stage2_first;
  logic        stage2_clear;
  logic        stage2_last;
  logic        stage2_diag;
  logic [6:0]  stage2_addr;
  logic [4:0]  stage2_amount;
  logic [29:0] stage2_reach;
  logic [31:0] stage2_bcast;
  logic [23:0] stage2_cov_a;
  logic [3:0]  stage2_select_cov;
  logic [191:0] lookup_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_cov <= 1'b0;
      stage2_accumulate <= 1'b0;
    end else begin
      stage2_cov <= in_cov;
      stage2_accumulate <= in_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    stage2_iter <= in_iter;
    stage2_first <= in_first;
    stage2_clear <= in_clear;
    stage2_last <= in_last;
    stage2_diag <= in_diag;
    stage2_addr <= in_addr;
    stage2_amount <= 5'(in_shift + 6'd14);
    for (int k = 0; k < 30; k++) begin
      stage2_reach[k] <= (5'(in_shift + 6'd14) >= 5'(k));
    end
    stage2_bcast <= in_bcast;
    stage2_cov_a <= in_cov_a;
  end

  for (genvar c = 0; c < 4; c++) begin : g_stage2_copy
    (* keep *) always_ff @(posedge clk) begin
      stage2_select_cov[c] <= in_cov;
    end
  end

  // Phase copies, one per bit of a weight, real half first
  for (genvar c = 0; c < 32; c++) begin : g_lookup_phase
    (* keep *) always_ff @(posedge clk) begin
      lookup_phase[6*c +: 6] <= weight_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: weight lookup, bank read data
  // ---------------------------------------------------------------------------

  logic [15:0] weight_real;
  logic [15:0] weight_imag;

  phase_weight u_weight (
    .phase_real  (lookup_phase[95:0]),
    .phase_imag  (lookup_phase[191:96]),
    .weight_real (weight_real),
    .weight_imag (weight_imag)
  );

  logic            stage3_accumulate;
  logic            stage3_first;
  logic            stage3_clear;
  logic            stage3_last;
  logic            stage3_diag;
  logic [6:0]      stage3_addr;
  logic [31:0]     stage3_bcast;
  logic [15:0]     early_real;
  logic [15:0]     early_imag;
  logic [63:0]     read_word;
  logic [1:0]      stage3_cov;
  logic [15:0]     stage3_iter;
  logic [59:0]     stage3_amount;
  logic [29:0]     stage3_reach;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_accumulate <= 1'b0;
    end else begin
      stage3_accumulate <= stage2_accumulate;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_stage3_cov
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        stage3_cov[c] <= 1'b0;
      end else begin
        stage3_cov[c] <= stage2_cov;
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_stage3_iter
    (* keep *) always_ff @(posedge clk) begin
      stage3_iter[c] <= stage2_iter;
    end
  end

  // Amount copies, six for the real part, then six for the imaginary
  for (genvar c = 0; c < 12; c++) begin : g_stage3_amount
    (* keep *) always_ff @(posedge clk) begin
      stage3_amount[5*c +: 5] <= stage2_amount;
    end
  end

  always_ff @(posedge clk) begin
    stage3_first <= stage2_first;
    stage3_clear <= stage2_clear;
    stage3_last <= stage2_last;
    stage3_diag <= stage2_diag;
    stage3_addr <= stage2_addr;
    stage3_bcast <= stage2_bcast;
    stage3_reach <= stage2_reach;
    early_real[7:0] <= stage2_select_cov[0] ? stage2_cov_a[7:0] : weight_real[7:0];
    early_real[15:8] <= stage2_select_cov[1] ? {{4{stage2_cov_a[11]}}, stage2_cov_a[11:8]} : weight_real[15:8];
    early_imag[7:0] <= stage2_select_cov[2] ? stage2_cov_a[19:12] : weight_imag[7:0];
    early_imag[15:8] <= stage2_select_cov[3] ? {{4{stage2_cov_a[23]}}, stage2_cov_a[23:20]} : weight_imag[15:8];
  end

  // Raw bank data
  always_ff @(posedge clk) begin
    read_word <= bank_rdata;
  end

  // ---------------------------------------------------------------------------
  // Bank read port
  // ---------------------------------------------------------------------------

  // A covariance read leaves three cycles after its command so that the bank
  // word and the product meet. The schedule keeps iteration commands clear of
  // that slot, so the covariance address wins without a check.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ren <= 1'b0;
    end else begin
      bank_ren <= stage3_cov[0] ? ~stage3_first : command_iter;
    end
  end

  always_ff @(posedge clk) begin
    bank_raddr <= stage3_cov[0] ? stage3_addr : cmd_addr;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: narrowing and operand registers
  // ---------------------------------------------------------------------------

  logic [15:0] narrowed_real;
  logic [15:0] narrowed_imag;

  assign narrowed_real = narrow(read_word[31:0], stage3_amount[29:0], stage3_reach);
  assign narrowed_imag = narrow(read_word[63:32], stage3_amount[59:30], stage3_reach);

  // Operand copies 0 and 1 feed the real tree, 2 and 3 the imaginary tree,
  // each for half of the tree's rows.
  logic        stage4_cov;
  logic        stage4_accumulate;
  logic        stage4_first;
  logic        stage4_clear;
  logic        stage4_last;
  logic        stage4_diag;
  logic [63:0] mul0_operand_real;
  logic [63:0] mul0_operand_imag;
  logic [95:0] mul0_digits_real;
  logic [95:0] mul0_digits_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_cov <= 1'b0;
      stage4_accumulate <= 1'b0;
    end else begin
      stage4_cov <= stage3_cov[1];
      stage4_accumulate <= stage3_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    stage4_first <= stage3_first;
    stage4_clear <= stage3_clear;
    stage4_last <= stage3_last;
    stage4_diag <= stage3_diag;
  end

  for (genvar c = 0; c < 4; c++) begin : g_operand
    (* keep *) always_ff @(posedge clk) begin
      mul0_operand_real[16*c +: 8] <= stage3_iter[4*c] ? narrowed_real[7:0] : early_real[7:0];
      mul0_operand_real[16*c + 8 +: 8] <= stage3_iter[4*c + 1] ? narrowed_real[15:8] : early_real[15:8];
      mul0_operand_imag[16*c +: 8] <= stage3_iter[4*c + 2] ? narrowed_imag[7:0] : early_imag[7:0];
      mul0_operand_imag[16*c + 8 +: 8] <= stage3_iter[4*c + 3] ? narrowed_imag[15:8] : early_imag[15:8];
    end
  end

  // Digit copies: tree (real, imaginary) by row half (low, high)
  // The real tree subtracts imag(A) * imag(B) for A * B, the imaginary tree
  // subtracts real(A) * imag(B) for A * conj(B), by negating Booth digits.
  for (genvar c = 0; c < 4; c++) begin : g_digits
    (* keep *) always_ff @(posedge clk) begin
      mul0_digits_real[24*c +: 24] <= booth_digits(stage3_bcast[15:0], 1'b0);
      mul0_digits_imag[24*c +: 24] <= booth_digits(stage3_bcast[31:16], (c < 2) ? ~stage3_cov[1] : stage3_cov[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: partial products and compression
  // ---------------------------------------------------------------------------

  logic        stage5_cov;
  logic        stage5_accumulate;
  logic        stage5_first;
  logic        stage5_clear;
  logic        stage5_last;
  logic        stage5_diag;
  logic [6:0]  stage5_addr;
  logic [65:0] mul1_real_rows;
  logic [65:0] mul1_imag_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_cov <= 1'b0;
      stage5_accumulate <= 1'b0;
    end else begin
      stage5_cov <= stage4_cov;
      stage5_accumulate <= stage4_accumulate;
    end
  end

  always_ff @(posedge clk) begin
    stage5_first <= stage4_first;
    stage5_clear <= stage4_clear;
    stage5_last <= stage4_last;
    stage5_diag <= stage4_diag;
    stage5_addr <= bank_raddr;
    mul1_real_rows <= reduce_rows(partial_products(mul0_operand_real[31:0], mul0_digits_real[47:0], mul0_operand_imag[31:0], mul0_digits_imag[47:0]));
    mul1_imag_rows <= reduce_rows(partial_products(mul0_operand_imag[63:32], mul0_digits_real[95:48], mul0_operand_real[63:32], mul0_digits_imag[95:48]));
  end

  // ---------------------------------------------------------------------------
  // Stage 6: final addition
  // ---------------------------------------------------------------------------

  logic        stage6_last;
  logic        stage6_diag;
  logic [6:0]  stage6_addr;
  logic [32:0] mul2_real;
  logic [32:0] mul2_imag;
  logic [7:0]  stage6_cov;
  logic [7:0]  stage6_add_word;
  logic [9:0]  stage6_accumulate;
  logic [19:0] stage6_add_acc;

  for (genvar c = 0; c < 8; c++) begin : g_stage6_cov
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        stage6_cov[c] <= 1'b0;
      end else begin
        stage6_cov[c] <= stage5_cov;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      stage6_add_word[c] <= stage5_cov & ~stage5_first;
    end
  end

  for (genvar c = 0; c < 10; c++) begin : g_stage6_accumulate
    (* keep *) always_ff @(posedge clk) begin
      if (rst) begin
        stage6_accumulate[c] <= 1'b0;
      end else begin
        stage6_accumulate[c] <= stage5_accumulate;
      end
    end

  end

  // Accumulator feedback enables, one per half byte
  for (genvar c = 0; c < 20; c++) begin : g_stage6_add_acc
    (* keep *) always_ff @(posedge clk) begin
      stage6_add_acc[c] <= stage5_accumulate & ~stage5_clear;
    end
  end

  always_ff @(posedge clk) begin
    stage6_last <= stage5_last;
    stage6_diag <= stage5_diag;
    stage6_addr <= stage5_addr;
    mul2_real <= 33'(sum40(40'(mul1_real_rows[32:0]), 40'(mul1_real_rows[65:33])));
    mul2_imag <= 33'(sum40(40'(mul1_imag_rows[32:0]), 40'(mul1_imag_rows[65:33])));
  end

  // ---------------------------------------------------------------------------
  // Stage 7: accumulator and covariance write-back
  // ---------------------------------------------------------------------------

  // One adder per half serves the accumulator and the covariance write-back.
  // A clear or a first write adds the product to zero.
  logic [79:0] acc1_value;
  logic [79:0] addend;
  logic [79:0] product;
  logic [79:0] acc_sum;

  always_comb begin
    for (int c = 0; c < 10; c++) begin
      addend[8*c +: 4] = acc1_value[8*c +: 4] & {4{stage6_add_acc[2*c]}};
      addend[8*c + 4 +: 4] = acc1_value[8*c + 4 +: 4] & {4{stage6_add_acc[2*c + 1]}};
    end
    for (int c = 0; c < 4; c++) begin
      addend[8*c +: 8] = addend[8*c +: 8] | (read_word[8*c +: 8] & {8{stage6_add_word[c]}});
      addend[40 + 8*c +: 8] = addend[40 + 8*c +: 8] | (read_word[32 + 8*c +: 8] & {8{stage6_add_word[4 + c]}});
    end
  end

  assign product = {{7{mul2_imag[32]}}, mul2_imag, {7{mul2_real[32]}}, mul2_real};
  assign acc_sum = {sum40(addend[79:40], product[79:40]), sum40(addend[39:0], product[39:0])};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 10; c++) begin
      if (stage6_accumulate[c]) begin
        acc1_value[8*c +: 8] <= acc_sum[8*c +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage6_accumulate[0] & stage6_last;
    end
  end

  assign res_data = acc1_value;

  // Covariance write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wen <= 1'b0;
      diag_valid <= 1'b0;
    end else begin
      bank_wen <= stage6_cov[0];
      diag_valid <= stage6_cov[0] & stage6_diag;
    end
  end

  always_ff @(posedge clk) begin
    bank_waddr <= stage6_addr;
    for (int c = 0; c < 4; c++) begin
      if (stage6_cov[c]) begin
        bank_wdata[8*c +: 8] <= acc_sum[8*c +: 8];
      end
      if (stage6_cov[4 + c]) begin
        bank_wdata[32 + 8*c +: 8] <= acc_sum[40 + 8*c +: 8];
      end
    end
  end

  assign diag_value = bank_wdata[31:0];

  // ---------------------------------------------------------------------------
  // Schedule checks
  // ---------------------------------------------------------------------------

  // A covariance word is written back COV_WRITE_LATENCY cycles after its
  // command, so the next read of that address must wait COV_ADDRESS_SPACING
  // cycles, and iteration reads COV_TO_ITER_SPACING cycles.
  logic cov_in_flight;
  logic cov_address_reused;

  assign cov_in_flight = in_cov | stage2_cov | stage3_cov[0] | stage4_cov | stage5_cov | stage6_cov[0];
  assign cov_address_reused = (in_cov & (in_addr == cmd_addr))
                            | (stage2_cov & (stage2_addr == cmd_addr))
                            | (stage3_cov[0] & (stage3_addr == cmd_addr));

  // Until the first reset has reached the lane its state, rst included, is
  // undefined, so the checks also wait for the reset pin to be released.
  always_ff @(posedge clk) begin
    if (!rst && check_enable) begin
      assert (!(command_iter && cov_in_flight));
      assert (!(command_cov && cov_address_reused));
    end
  end

endmodule
