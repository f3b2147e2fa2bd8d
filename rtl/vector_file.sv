// -----------------------------------------------------------------------------
// vector_file.sv: vector registers and lane broadcast
// -----------------------------------------------------------------------------

module vector_file
  import beam_refine_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            source,
  input  logic                            chain,
  input  logic [ELEM_W-1:0]               column,
  input  logic [1:0]                      group,
  input  logic [SNAPSHOT_W-1:0]           snapshot,

  input  logic                            init,
  input  logic                            init_chain,
  input  logic [ELEM_W-1:0]               init_index,

  input  logic                            write,
  input  logic                            write_chain,
  input  logic [ELEM_W-1:0]               write_index,
  input  logic [2*COMPLEX_W-1:0]          write_data,

  output logic [LANES-1:0][COMPLEX_W-1:0] bcast,
  output logic [LANES-1:0][2*SAMPLE_W-1:0] cov_a
);

  localparam int SAMPLE_PAIR_W = 2 * SAMPLE_W;

  // ---------------------------------------------------------------------------
  // Vector registers
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0][ELEMENTS-1:0][COMPLEX_W-1:0] vector;

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    for (genvar i = 0; i < ELEMENTS; i++) begin : g_element
      always_ff @(posedge clk) begin
        if (init && init_chain == 1'(c)) begin
          vector[c][i] <= init_index == ELEM_W'(i) ? COMPLEX_W'(VECTOR_ONE) : '0;
        end else if (write && write_chain == 1'(c) && write_index[ELEM_W-1:1] == (ELEM_W-1)'(i / 2)) begin
          vector[c][i] <= write_data[(i%2)*COMPLEX_W +: COMPLEX_W];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Select register
  // ---------------------------------------------------------------------------

  logic              select_source;
  logic              select_chain;
  logic [ELEM_W-1:0] select_column;
  logic [1:0]        select_group;

  always_ff @(posedge clk) begin
    select_source <= source;
    select_chain  <= chain;
    select_column <= column;
    select_group  <= group;
  end

  // ---------------------------------------------------------------------------
  // Broadcast and covariance operand copies
  // ---------------------------------------------------------------------------

  logic [ELEMENTS*COMPLEX_W-1:0] chain_vector;
  logic [COMPLEX_W-1:0]          element;
  logic [SAMPLE_PAIR_W-1:0]      sample;
  logic [COMPLEX_W-1:0]          sample_wide;
  logic [COMPLEX_W-1:0]          operand;

  assign chain_vector = select_chain ? vector[1] : vector[0];
  assign element      = chain_vector[COMPLEX_W*select_column +: COMPLEX_W];
  assign sample       = snapshot[SAMPLE_PAIR_W*{select_chain, select_column} +: SAMPLE_PAIR_W];
  assign sample_wide  = {{(VECTOR_W-SAMPLE_W){sample[SAMPLE_PAIR_W-1]}}, sample[SAMPLE_PAIR_W-1:SAMPLE_W],
                         {(VECTOR_W-SAMPLE_W){sample[SAMPLE_W-1]}}, sample[SAMPLE_W-1:0]};
  assign operand      = select_source == SOURCE_VECTOR ? element : sample_wide;

  // One register per lane, kept apart so that each drives only its own lane.
  (* keep *) logic [LANES-1:0][COMPLEX_W-1:0]     bcast_copy;
  (* keep *) logic [LANES-1:0][SAMPLE_PAIR_W-1:0] cov_copy;

  logic [LANES*SAMPLE_PAIR_W-1:0] samples;

  assign samples = snapshot[LANES*SAMPLE_PAIR_W*{select_chain, select_group} +: LANES*SAMPLE_PAIR_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_copy <= '0;
      cov_copy   <= '0;
    end else begin
      bcast_copy <= {LANES{operand}};
      cov_copy   <= samples;
    end
  end

  assign bcast = bcast_copy;
  assign cov_a = cov_copy;

endmodule
