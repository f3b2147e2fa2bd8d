// -----------------------------------------------------------------------------
// phase_weight.sv: phase state to Q1.15 complex weight
// -----------------------------------------------------------------------------

module phase_weight (
  input  logic [95:0] phase_real,
  input  logic [95:0] phase_imag,
  output logic [15:0] weight_real,
  output logic [15:0] weight_imag
);

  // Quarter-wave table
  // Entry 16 is 32767 because +1.0 does not exist in Q1.15.
  function automatic logic [14:0] quarter_wave(input logic [4:0] index);
    case (index)
      5'd0:    quarter_wave = 15'd0;
      5'd1:    quarter_wave = 15'd3212;
      5'd2:    quarter_wave = 15'd6393;
      5'd3:    quarter_wave = 15'd9512;
      5'd4:    quarter_wave = 15'd12540;
      5'd5:    quarter_wave = 15'd15447;
      5'd6:    quarter_wave = 15'd18205;
      5'd7:    quarter_wave = 15'd20788;
      5'd8:    quarter_wave = 15'd23170;
      5'd9:    quarter_wave = 15'd25330;
      5'd10:   quarter_wave = 15'd27246;
      5'd11:   quarter_wave = 15'd28899;
      5'd12:   quarter_wave = 15'd30274;
      5'd13:   quarter_wave = 15'd31357;
      5'd14:   quarter_wave = 15'd32138;
      5'd15:   quarter_wave = 15'd32610;
      default: quarter_wave = 15'd32767;
    endcase
  endfunction

  // Sine by folding
  // States 0 to 31 are positive, 32 to 63 the negated stored values.
  function automatic logic [15:0] sine(input logic [5:0] state);
    logic [4:0]  half;
    logic [4:0]  index;
    logic [15:0] magnitude;
    half = state[4:0];
    index = (half <= 5'd16) ? half : 5'(6'd32 - {1'b0, half});
    magnitude = {1'b0, quarter_wave(index)};
    sine = state[5] ? 16'(-magnitude) : magnitude;
  endfunction

  // Each bit of a weight has its own copy of the phase, which keeps the
  // fanout of every copy under 24 loads.
  localparam int SLICES = 16;

  logic [SLICES-1:0][15:0] slice_real;
  logic [SLICES-1:0][15:0] slice_imag;

  for (genvar c = 0; c < SLICES; c++) begin : g_slice
    assign slice_real[c] = sine(6'(phase_real[6*c +: 6] + 6'd16));
    assign slice_imag[c] = sine(phase_imag[6*c +: 6]);
    assign weight_real[c] = slice_real[c][c];
    assign weight_imag[c] = slice_imag[c][c];
  end

endmodule
