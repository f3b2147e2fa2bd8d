// -----------------------------------------------------------------------------
// icg_kit_alias.v: LVT clock gate name on the kit's RVT model
// -----------------------------------------------------------------------------

// The kit ships Verilog for its RVT cells only; the LVT gate has the same
// function, so it is simulated through the RVT model.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
