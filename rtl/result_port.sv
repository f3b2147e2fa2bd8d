// -----------------------------------------------------------------------------
// result_port.sv: result output registers
// -----------------------------------------------------------------------------
module result_port (
  input  logic        clk,
  input  logic        rst,

  input  logic        result_valid,
  input  logic        result_chain,
  input  logic [7:0]  result_index,
  input  logic [95:0] result_phase,
  input  logic [23:0] result_gain,

  output logic        res_valid,
  output logic        res_chain,
  output logic [7:0]  res_index,
  output logic [95:0] res_phase,
  output logic [23:0] res_gain
);

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_chain <= 1'b0;
      res_index <= '0;
      res_phase <= '0;
      res_gain  <= '0;
    end else begin
      res_valid <= result_valid;
      if (result_valid) begin
        res_chain <= result_chain;
        res_index <= result_index;
        res_phase <= result_phase;
        res_gain  <= result_gain;
      end
    end
  end

endmodule
