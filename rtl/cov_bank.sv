// -----------------------------------------------------------------------------
// cov_bank.sv: covariance bank, 128 words of 64 bits
// -----------------------------------------------------------------------------

module cov_bank (
  input  logic        clk,

  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  // The lane drives every input from a register, so nothing is added here.
  // Every write covers the whole word, so the mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
