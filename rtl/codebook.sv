// -----------------------------------------------------------------------------
// codebook.sv: codebook of one chain, 256 words of 128 bits
// -----------------------------------------------------------------------------

module codebook (
  input  logic         clk,
  input  logic         rst,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Pin registers
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= enable;
      macro_write <= enable & write;
    end
  end

  always_ff @(posedge clk) begin
    macro_address <= address;
    macro_write_data <= write_data;
  end

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

endmodule
