// -----------------------------------------------------------------------------
// quantizer.sv: codeword gains, best codeword and local search
// -----------------------------------------------------------------------------

module quantizer
  import beam_refine_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  // Sequencer
  input  logic                                corr_start,
  input  logic                                corr_chain,
  input  logic                                search_start,
  output logic                                corr_done,
  output logic                                step_done,
  output logic                                search_more,
  output logic [PHASES_W-1:0]                 search_phase,

  // Lane results
  input  logic                                lane_res_valid,
  input  logic [LANES-1:0][RESULT_W-1:0]      lane_res_data,
  input  logic [LANES-1:0][CODEWORD_W-1:0]    lane_res_codeword,

  // Result
  output logic                                result_valid,
  output logic                                result_chain,
  output logic [INDEX_W-1:0]                  result_index,
  output logic [PHASES_W-1:0]                 result_phase,
  output logic [GAIN_W-1:0]                   result_gain
);

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  localparam int CORR_Q_W = ACC_W - CORR_SHIFT + 1;
  localparam int GAIN_Q_W = ACC_W - GAIN_SHIFT + 1;

  function automatic logic signed [CORR_W-1:0] corr_narrow(input logic signed [ACC_W-1:0] x);
    logic signed [CORR_Q_W-1:0] q;
    logic                       up;
    q  = CORR_Q_W'(x >>> CORR_SHIFT);
    up = x[CORR_SHIFT-1] & ((|x[CORR_SHIFT-2:0]) | x[CORR_SHIFT]);
    q  = q + CORR_Q_W'(up);
    if (q > CORR_Q_W'(2**(CORR_W-1) - 1)) begin
      return CORR_W'(2**(CORR_W-1) - 1);
    end else if (q < -CORR_Q_W'(2**(CORR_W-1))) begin
      return CORR_W'(-(2**(CORR_W-1)));
    end else begin
      return q[CORR_W-1:0];
    end
  endfunction

  function automatic logic [GAIN_W-1:0] gain_saturate(input logic [GAIN_Q_W-2:0] q);
    if (|q[GAIN_Q_W-2:GAIN_W]) begin
      return {GAIN_W{1'b1}};
    end else begin
      return q[GAIN_W-1:0];
    end
  endfunction

  // Square with each cross product a_i a_j (i < j) taken once at double
  // weight, about half the partial products of a multiplier
  function automatic logic [ACC_W-2:0] square(input logic [CORR_W-1:0] a);
    logic [ACC_W-2:0] total;
    total = '0;
    for (int i = 0; i < CORR_W; i++) begin
      total[2*i] = a[i];
    end
    for (int i = 0; i < CORR_W - 1; i++) begin
      total = total + (((ACC_W-1)'(a & {CORR_W{a[i]}}) >> (i + 1)) << (2*i + 2));
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Phase of the refinement
  // ---------------------------------------------------------------------------

  logic               corr_active;
  logic               search_active;
  logic               chain;
  logic [5:0]         group_count;
  logic               feeding;
  logic [1:0]         feed_slot;
  logic               split_first;
  logic               split_second;
  logic [ELEM_W-1:0]  elem_count;
  logic               decide;
  logic [4:0]         step_count;

  logic               take_corr;
  logic               take_search;

  assign take_corr   = corr_active & lane_res_valid;
  assign take_search = search_active & lane_res_valid;

  // ---------------------------------------------------------------------------
  // Capture of the lane results
  // ---------------------------------------------------------------------------

  // The lanes sit far from here, so their results are registered before any
  // arithmetic. A correlation group gives four codewords at once, a search
  // element gives its products with w(p+1), w(p-1) and w(p) on lanes 0, 1 and 2.
  logic [LANES-1:0][RESULT_W-1:0]  capture;

  always_ff @(posedge clk) begin
    if (lane_res_valid) begin
      capture <= lane_res_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Search candidates
  // ---------------------------------------------------------------------------

  // Each element is split into its +1 and -1 candidates in two cycles, as
  // the difference to the product it replaces and then the moved sum.
  logic                  diff_valid;
  logic                  diff_first;
  logic                  diff_last;
  logic                  diff_down;
  logic [ELEM_W-1:0]     diff_elem;
  logic [RESULT_W-1:0]   diff_c;
  logic [RESULT_W-1:0]   replacing;

  logic                  cand_valid;
  logic                  cand_first;
  logic                  cand_last;
  logic [INDEX_W-1:0]    cand_tag;
  logic [RESULT_W-1:0]   cand_c;

  logic [RESULT_W-1:0]   best_c;

  assign replacing = split_second ? capture[1] : capture[0];

  always_ff @(posedge clk) begin
    diff_c[ACC_W-1:0]        <= replacing[ACC_W-1:0] - capture[2][ACC_W-1:0];
    diff_c[RESULT_W-1:ACC_W] <= replacing[RESULT_W-1:ACC_W] - capture[2][RESULT_W-1:ACC_W];
    diff_first               <= (elem_count == 4'd0) & split_first;
    diff_last                <= (elem_count == 4'd15) & split_second;
    diff_down                <= split_second;
    diff_elem                <= elem_count;

    cand_c[ACC_W-1:0]        <= best_c[ACC_W-1:0] + diff_c[ACC_W-1:0];
    cand_c[RESULT_W-1:ACC_W] <= best_c[RESULT_W-1:ACC_W] + diff_c[RESULT_W-1:ACC_W];
    cand_first               <= diff_first;
    cand_last                <= diff_last;
    cand_tag                 <= {3'd0, diff_elem, diff_down};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      diff_valid <= split_first | split_second;
      cand_valid <= diff_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Magnitude pipeline
  // ---------------------------------------------------------------------------

  // Correlation codewords enter straight from the capture register, one per
  // cycle in lane order, search candidates from the candidate register.
  logic                  entry_valid;
  logic                  entry_first;
  logic                  entry_last;
  logic [INDEX_W-1:0]    entry_tag;
  logic [RESULT_W-1:0]   entry_c;

  always_comb begin
    if (feeding) begin
      entry_valid = 1'b1;
      entry_first = (group_count == 6'd1) & (feed_slot == 2'd0);
      entry_last  = (group_count == 6'd0) & (feed_slot == 2'd3);
      entry_tag   = {group_count - 6'd1, feed_slot};
      entry_c     = capture[feed_slot];
    end else begin
      entry_valid = cand_valid;
      entry_first = cand_first;
      entry_last  = cand_last;
      entry_tag   = cand_tag;
      entry_c     = cand_c;
    end
  end

  logic                       mag1_valid;
  logic                       mag1_first;
  logic                       mag1_last;
  logic [INDEX_W-1:0]         mag1_tag;
  logic [RESULT_W-1:0]        mag1_c;
  logic signed [CORR_W-1:0]   mag1_re;
  logic signed [CORR_W-1:0]   mag1_im;

  logic                       mag2_valid;
  logic                       mag2_first;
  logic                       mag2_last;
  logic [INDEX_W-1:0]         mag2_tag;
  logic [RESULT_W-1:0]        mag2_c;
  logic [CORR_W-1:0]          mag2_re;
  logic [CORR_W-1:0]          mag2_im;

  logic                       mag3_valid;
  logic                       mag3_first;
  logic                       mag3_last;
  logic [INDEX_W-1:0]         mag3_tag;
  logic [RESULT_W-1:0]        mag3_c;
  logic [ACC_W-2:0]           mag3_re;
  logic [ACC_W-2:0]           mag3_im;

  logic                       mag4_valid;
  logic                       mag4_first;
  logic                       mag4_last;
  logic [INDEX_W-1:0]         mag4_tag;
  logic [RESULT_W-1:0]        mag4_c;
  logic [GAIN_Q_W-2:0]        mag4_gain;
  logic [GAIN_SHIFT:0]        low_sum;
  logic                       sum_bit;
  logic [ACC_W-1:0]           rounded_sum;

  // Round half to even as x + 2^12 - 1 + x[13], then drop 13 bits
  assign low_sum     = {1'b0, mag3_re[GAIN_SHIFT-1:0]} + {1'b0, mag3_im[GAIN_SHIFT-1:0]};
  assign sum_bit     = mag3_re[GAIN_SHIFT] ^ mag3_im[GAIN_SHIFT] ^ low_sum[GAIN_SHIFT];
  assign rounded_sum = {1'b0, mag3_re} + {1'b0, mag3_im} + ACC_W'(2**(GAIN_SHIFT-1) - 1) + ACC_W'(sum_bit);

  always_ff @(posedge clk) begin
    if (rst) begin
      mag1_valid <= 1'b0;
      mag2_valid <= 1'b0;
      mag3_valid <= 1'b0;
      mag4_valid <= 1'b0;
    end else begin
      mag1_valid <= entry_valid;
      mag2_valid <= mag1_valid;
      mag3_valid <= mag2_valid;
      mag4_valid <= mag3_valid;
    end
  end

  always_ff @(posedge clk) begin
    mag1_first <= entry_first;
    mag1_last  <= entry_last;
    mag1_tag   <= entry_tag;
    mag1_c     <= entry_c;
    mag1_re    <= corr_narrow(entry_c[ACC_W-1:0]);
    mag1_im    <= corr_narrow(entry_c[RESULT_W-1:ACC_W]);

    mag2_first <= mag1_first;
    mag2_last  <= mag1_last;
    mag2_tag   <= mag1_tag;
    mag2_c     <= mag1_c;
    mag2_re    <= mag1_re[CORR_W-1] ? CORR_W'(-mag1_re) : mag1_re;
    mag2_im    <= mag1_im[CORR_W-1] ? CORR_W'(-mag1_im) : mag1_im;

    mag3_first <= mag2_first;
    mag3_last  <= mag2_last;
    mag3_tag   <= mag2_tag;
    mag3_c     <= mag2_c;
    mag3_re    <= square(mag2_re);
    mag3_im    <= square(mag2_im);

    mag4_first <= mag3_first;
    mag4_last  <= mag3_last;
    mag4_tag   <= mag3_tag;
    mag4_c     <= mag3_c;
    mag4_gain  <= rounded_sum[ACC_W-1:GAIN_SHIFT];
  end

  // ---------------------------------------------------------------------------
  // Best codeword and search state
  // ---------------------------------------------------------------------------

  // The lane holds its scored codeword until it scores its next group, 16
  // cycles after the result, so the winner's phases are taken from the lane
  // when its gain has been compared, at most 8 cycles after the result.
  logic [GAIN_W-1:0]    gain;
  logic [CODEWORD_W-1:0] winner_codeword;
  logic [PHASES_W-1:0]  winner_phase;

  logic [GAIN_W-1:0]    best_gain;
  logic [INDEX_W-1:0]   best_index;
  logic [PHASES_W-1:0]  best_phase;

  logic [GAIN_W-1:0]    step_gain;
  logic [RESULT_W-1:0]  step_c;
  logic [ELEM_W-1:0]    step_elem;
  logic                 step_down;

  logic                 corr_update;
  logic                 step_update;
  logic                 improve;
  logic                 step_final;
  logic [PHASE_W-1:0]   moved_phase;
  logic [PHASES_W-1:0]  moved_phases;

  assign gain            = gain_saturate(mag4_gain);
  assign winner_codeword = lane_res_codeword[mag4_tag[1:0]];

  always_comb begin
    for (int i = 0; i < ELEMENTS; i++) begin
      winner_phase[PHASE_W*i +: PHASE_W] = winner_codeword[8*i +: PHASE_W];
    end
  end

  assign corr_update = corr_active & mag4_valid & (mag4_first | (gain > best_gain));
  assign step_update = search_active & mag4_valid & (mag4_first | (gain > step_gain));
  assign improve     = step_gain > best_gain;
  assign step_final  = ~improve | (step_count == 5'(SEARCH_STEPS - 1));
  assign moved_phase = step_down ? best_phase[PHASE_W*step_elem +: PHASE_W] - 6'd1
                                 : best_phase[PHASE_W*step_elem +: PHASE_W] + 6'd1;

  // Element select by compare, not by a variable part-select on the left:
  // Yosys lowers that to a select with a negative base, which Verilator
  // reads as zero.
  always_comb begin
    for (int i = 0; i < ELEMENTS; i++) begin
      moved_phases[PHASE_W*i +: PHASE_W] = best_phase[PHASE_W*i +: PHASE_W];
      if (step_elem == ELEM_W'(i)) begin
        moved_phases[PHASE_W*i +: PHASE_W] = moved_phase;
      end
    end
  end

  // The search works on the best codeword's registers in place.
  always_ff @(posedge clk) begin
    if (corr_update) begin
      best_gain  <= gain;
      best_c     <= mag4_c;
      best_index <= mag4_tag;
      best_phase <= winner_phase;
    end else if (decide & improve) begin
      best_gain  <= step_gain;
      best_c     <= step_c;
      best_phase <= moved_phases;
    end
  end

  always_ff @(posedge clk) begin
    if (step_update) begin
      step_gain <= gain;
      step_c    <= mag4_c;
      step_elem <= mag4_tag[ELEM_W:1];
      step_down <= mag4_tag[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_active   <= 1'b0;
      search_active <= 1'b0;
      chain         <= 1'b0;
      group_count   <= 6'd0;
      feeding       <= 1'b0;
      feed_slot     <= 2'd0;
      split_first   <= 1'b0;
      split_second  <= 1'b0;
      elem_count    <= 4'd0;
      decide        <= 1'b0;
      step_count    <= 5'd0;
      corr_done     <= 1'b0;
      step_done     <= 1'b0;
      search_more   <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      decide       <= search_active & mag4_valid & mag4_last;
      corr_done    <= corr_active & mag4_valid & mag4_last;
      step_done    <= decide;
      search_more  <= decide & ~step_final;
      result_valid <= decide & step_final;
      split_first  <= take_search;
      split_second <= split_first;

      if (take_corr) begin
        feeding   <= 1'b1;
        feed_slot <= 2'd0;
      end else if (feeding) begin
        feeding   <= feed_slot != 2'd3;
        feed_slot <= feed_slot + 2'd1;
      end

      if (corr_start) begin
        corr_active <= 1'b1;
        chain       <= corr_chain;
        group_count <= 6'd0;
      end else if (corr_active & mag4_valid & mag4_last) begin
        corr_active <= 1'b0;
      end else if (take_corr) begin
        group_count <= group_count + 6'd1;
      end

      if (search_start) begin
        search_active <= 1'b1;
        elem_count    <= 4'd0;
        step_count    <= 5'd0;
      end else if (decide) begin
        search_active <= ~step_final;
        step_count    <= step_count + 5'(improve);
      end else if (split_second) begin
        elem_count <= elem_count + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign search_phase = best_phase;
  assign result_chain = chain;
  assign result_index = best_index;
  assign result_phase = best_phase;
  assign result_gain  = best_gain;

endmodule
