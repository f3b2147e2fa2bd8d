// -----------------------------------------------------------------------------
// normalizer_bound.sv: sum-of-squares bound of the normalizer
// -----------------------------------------------------------------------------

module normalizer_bound
  import beam_refine_pkg::*;
#(
  parameter int T_LIMIT    = 2097151,
  parameter int PROOF      = 1,
  parameter int SUM_LOG2   = 47
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           lane_valid,
  input  logic                           lane_chain,
  input  logic                           lane_last,
  input  logic [LANES-1:0][RESULT_W-1:0] lane_data
);

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int               Y_SHIFT     = 12;
  localparam int               SUM_W       = 52;
  localparam logic [ACC_W-1:0] Y_LIMIT     = ACC_W'(T_LIMIT) << Y_SHIFT;
  localparam logic [SUM_W-1:0] GROUP_LIMIT = SUM_W'(8) * SUM_W'(T_LIMIT) * SUM_W'(T_LIMIT);
  localparam logic [SUM_W-1:0] SUM_LIMIT   = SUM_W'(1) << SUM_LOG2;
  localparam logic [ACC_W-1:0] SATURATE    = (ACC_W'(1) << (ACC_W - 5)) - (ACC_W'(1) << (Y_SHIFT - 1));

  // ---------------------------------------------------------------------------
  // Reset and arrival spacing
  // ---------------------------------------------------------------------------

  logic       started = 1'b0;
  logic [4:0] idle    = 5'd31;
  logic       rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (lane_valid) begin
      idle <= 5'd0;
    end else if (idle != 5'd31) begin
      idle <= idle + 5'd1;
    end
  end

  assign rst = !started || reset;

  // Each lane returns one row sum per 16 dispatch cycles (specification,
  // section 3.3), and nothing while in reset.
  always_comb begin
    if (lane_valid) begin
      assume (!rst && idle >= 5'd15);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane result range
  // ---------------------------------------------------------------------------

  // Each part is within T_LIMIT * 2^12. The proof takes 2^21 - 1, the bound
  // that scale_bound.py derives for a vector of unit length from the formats
  // of the specification, sections 2.3 to 2.5. The reach task takes 2^23,
  // the range of 2^35 that section 2.4 states.
  logic [LANES-1:0][1:0][ACC_W-1:0] y;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar p = 0; p < 2; p++) begin : g_part
      assign y[l][p] = lane_data[l][p*ACC_W +: ACC_W];

      always_comb begin
        assume ($signed(y[l][p]) <= $signed(Y_LIMIT));
        assume ($signed(y[l][p]) >= -$signed(Y_LIMIT));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic                   write;
  logic                   write_chain;
  logic [ELEM_W-1:0]      write_index;
  logic [2*COMPLEX_W-1:0] write_data;
  logic [CHAINS-1:0]      done;

  // The schedule checks need the timing of whole iterations, which the
  // harness leaves free, so they are off. Chain and last flags are free.
  normalizer u_normalizer (
    .clk          (clk),
    .rst          (rst),
    .check_enable (1'b0),
    .lane_valid   ({TAKE_COPIES{lane_valid}}),
    .lane_chain   (lane_chain),
    .lane_last    (lane_last),
    .lane_data    (lane_data),
    .write        (write),
    .write_chain  (write_chain),
    .write_index  (write_index),
    .write_data   (write_data),
    .done         (done)
  );

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  logic             busy;
  logic [SUM_W-1:0] total;

  assign busy  = u_normalizer.narrow_valid | u_normalizer.square_run | u_normalizer.red1_valid;
  assign total = u_normalizer.red2_total;

  if (PROOF) begin : g_proof
    // sum of squares at the normalize stage
    always_comb begin
      if (started && u_normalizer.red2_final) begin
        assert (total < SUM_LIMIT);
      end
    end

    // narrowing without saturation
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      for (genvar p = 0; p < 2; p++) begin : g_part
        always_comb begin
          if (lane_valid) begin
            assert ($signed(u_normalizer.g_narrow_lane[l].g_part[p].t) <= $signed(T_LIMIT));
            assert ($signed(u_normalizer.g_narrow_lane[l].g_part[p].t) >= -$signed(T_LIMIT));
          end
        end
      end
    end

    // Each chain's partial sum holds at most eight squares per row group
    // taken, which makes the bound inductive across idle cycles.
    for (genvar c = 0; c < CHAINS; c++) begin : g_chain
      always_comb begin
        if (started && !rst && u_normalizer.group_count[c] != 2'd0
            && !(busy && u_normalizer.narrow_chain == 1'(c))) begin
          assert (u_normalizer.red2_sum[c] <= SUM_W'(u_normalizer.group_count[c]) * GROUP_LIMIT);
        end
      end
    end
  end else begin : g_reach
    always_comb begin
      if (started) begin
        cover (u_normalizer.red2_final && total >= SUM_LIMIT);
      end
    end

    if (T_LIMIT >= (1 << 23)) begin : g_saturate
      for (genvar p = 0; p < 2; p++) begin : g_part
        always_comb begin
          cover (lane_valid && $signed(y[0][p]) >= $signed(SATURATE)
                 && u_normalizer.g_narrow_lane[0].g_part[p].t == {1'b0, {23{1'b1}}});
          cover (lane_valid && $signed(y[0][p]) <= -$signed(SATURATE)
                 && u_normalizer.g_narrow_lane[0].g_part[p].t == {1'b1, {23{1'b0}}});
        end
      end
    end
  end

endmodule
