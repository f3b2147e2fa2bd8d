// -----------------------------------------------------------------------------
// rsqrt_seed.sv: reciprocal square root seed table
// -----------------------------------------------------------------------------

module rsqrt_seed (
  input  logic [5:0]  index,
  output logic [17:0] seed,
  output logic [18:0] square,
  output logic [17:0] seed_next,
  output logic [18:0] square_next
);

  // Seeds typed from the model's table (Q2.16). The square column is the
  // first Newton square satU(RNE(seed * seed, 16), 19), held here so that
  // the first step starts at its second multiply. The next columns repeat
  // the table one index on (63 stays at 63), so that a rounding carry into
  // the index selects an entry without an adder.
  always_comb begin
    case (index)
      6'd0  : {seed, square, seed_next, square_next} = {18'd130060, 19'd258112, 18'd128104, 19'd250406};
      6'd1  : {seed, square, seed_next, square_next} = {18'd128104, 19'd250406, 18'd126234, 19'd243149};
      6'd2  : {seed, square, seed_next, square_next} = {18'd126234, 19'd243149, 18'd124443, 19'd236299};
      6'd3  : {seed, square, seed_next, square_next} = {18'd124443, 19'd236299, 18'd122727, 19'd229827};
      6'd4  : {seed, square, seed_next, square_next} = {18'd122727, 19'd229827, 18'd121079, 19'd223696};
      6'd5  : {seed, square, seed_next, square_next} = {18'd121079, 19'd223696, 18'd119496, 19'd217885};
      6'd6  : {seed, square, seed_next, square_next} = {18'd119496, 19'd217885, 18'd117974, 19'd212370};
      6'd7  : {seed, square, seed_next, square_next} = {18'd117974, 19'd212370, 18'd116508, 19'd207125};
      6'd8  : {seed, square, seed_next, square_next} = {18'd116508, 19'd207125, 18'd115096, 19'd202135};
      6'd9  : {seed, square, seed_next, square_next} = {18'd115096, 19'd202135, 18'd113734, 19'd197379};
      6'd10 : {seed, square, seed_next, square_next} = {18'd113734, 19'd197379, 18'd112419, 19'd192841};
      6'd11 : {seed, square, seed_next, square_next} = {18'd112419, 19'd192841, 18'd111149, 19'd188509};
      6'd12 : {seed, square, seed_next, square_next} = {18'd111149, 19'd188509, 18'd109921, 19'd184366};
      6'd13 : {seed, square, seed_next, square_next} = {18'd109921, 19'd184366, 18'd108732, 19'd180399};
      6'd14 : {seed, square, seed_next, square_next} = {18'd108732, 19'd180399, 18'd107582, 19'd176603};
      6'd15 : {seed, square, seed_next, square_next} = {18'd107582, 19'd176603, 18'd106467, 19'd172962};
      6'd16 : {seed, square, seed_next, square_next} = {18'd106467, 19'd172962, 18'd105386, 19'd169467};
      6'd17 : {seed, square, seed_next, square_next} = {18'd105386, 19'd169467, 18'd104337, 19'd166110};
      6'd18 : {seed, square, seed_next, square_next} = {18'd104337, 19'd166110, 18'd103319, 19'd162885};
      6'd19 : {seed, square, seed_next, square_next} = {18'd103319, 19'd162885, 18'd102331, 19'd159784};
      6'd20 : {seed, square, seed_next, square_next} = {18'd102331, 19'd159784, 18'd101370, 19'd156797};
      6'd21 : {seed, square, seed_next, square_next} = {18'd101370, 19'd156797, 18'd100435, 19'd153918};
      6'd22 : {seed, square, seed_next, square_next} = {18'd100435, 19'd153918, 18'd99526 , 19'd151145};
      6'd23 : {seed, square, seed_next, square_next} = {18'd99526 , 19'd151145, 18'd98642 , 19'd148472};
      6'd24 : {seed, square, seed_next, square_next} = {18'd98642 , 19'd148472, 18'd97780 , 19'd145888};
      6'd25 : {seed, square, seed_next, square_next} = {18'd97780 , 19'd145888, 18'd96941 , 19'd143395};
      6'd26 : {seed, square, seed_next, square_next} = {18'd96941 , 19'd143395, 18'd96123 , 19'd140986};
      6'd27 : {seed, square, seed_next, square_next} = {18'd96123 , 19'd140986, 18'd95325 , 19'd138654};
      6'd28 : {seed, square, seed_next, square_next} = {18'd95325 , 19'd138654, 18'd94547 , 19'd136400};
      6'd29 : {seed, square, seed_next, square_next} = {18'd94547 , 19'd136400, 18'd93787 , 19'd134216};
      6'd30 : {seed, square, seed_next, square_next} = {18'd93787 , 19'd134216, 18'd93046 , 19'd132104};
      6'd31 : {seed, square, seed_next, square_next} = {18'd93046 , 19'd132104, 18'd91966 , 19'd129055};
      6'd32 : {seed, square, seed_next, square_next} = {18'd91966 , 19'd129055, 18'd90583 , 19'd125203};
      6'd33 : {seed, square, seed_next, square_next} = {18'd90583 , 19'd125203, 18'd89261 , 19'd121575};
      6'd34 : {seed, square, seed_next, square_next} = {18'd89261 , 19'd121575, 18'd87995 , 19'd118151};
      6'd35 : {seed, square, seed_next, square_next} = {18'd87995 , 19'd118151, 18'd86781 , 19'd114913};
      6'd36 : {seed, square, seed_next, square_next} = {18'd86781 , 19'd114913, 18'd85616 , 19'd111848};
      6'd37 : {seed, square, seed_next, square_next} = {18'd85616 , 19'd111848, 18'd84497 , 19'd108944};
      6'd38 : {seed, square, seed_next, square_next} = {18'd84497 , 19'd108944, 18'd83420 , 19'd106184};
      6'd39 : {seed, square, seed_next, square_next} = {18'd83420 , 19'd106184, 18'd82384 , 19'd103563};
      6'd40 : {seed, square, seed_next, square_next} = {18'd82384 , 19'd103563, 18'd81385 , 19'd101067};
      6'd41 : {seed, square, seed_next, square_next} = {18'd81385 , 19'd101067, 18'd80422 , 19'd98689 };
      6'd42 : {seed, square, seed_next, square_next} = {18'd80422 , 19'd98689 , 18'd79492 , 19'd96420 };
      6'd43 : {seed, square, seed_next, square_next} = {18'd79492 , 19'd96420 , 18'd78594 , 19'd94254 };
      6'd44 : {seed, square, seed_next, square_next} = {18'd78594 , 19'd94254 , 18'd77726 , 19'd92183 };
      6'd45 : {seed, square, seed_next, square_next} = {18'd77726 , 19'd92183 , 18'd76885 , 19'd90199 };
      6'd46 : {seed, square, seed_next, square_next} = {18'd76885 , 19'd90199 , 18'd76072 , 19'd88302 };
      6'd47 : {seed, square, seed_next, square_next} = {18'd76072 , 19'd88302 , 18'd75283 , 19'd86480 };
      6'd48 : {seed, square, seed_next, square_next} = {18'd75283 , 19'd86480 , 18'd74519 , 19'd84733 };
      6'd49 : {seed, square, seed_next, square_next} = {18'd74519 , 19'd84733 , 18'd73778 , 19'd83057 };
      6'd50 : {seed, square, seed_next, square_next} = {18'd73778 , 19'd83057 , 18'd73058 , 19'd81443 };
      6'd51 : {seed, square, seed_next, square_next} = {18'd73058 , 19'd81443 , 18'd72359 , 19'd79892 };
      6'd52 : {seed, square, seed_next, square_next} = {18'd72359 , 19'd79892 , 18'd71679 , 19'd78398 };
      6'd53 : {seed, square, seed_next, square_next} = {18'd71679 , 19'd78398 , 18'd71019 , 19'd76961 };
      6'd54 : {seed, square, seed_next, square_next} = {18'd71019 , 19'd76961 , 18'd70376 , 19'd75573 };
      6'd55 : {seed, square, seed_next, square_next} = {18'd70376 , 19'd75573 , 18'd69750 , 19'd74235 };
      6'd56 : {seed, square, seed_next, square_next} = {18'd69750 , 19'd74235 , 18'd69141 , 19'd72944 };
      6'd57 : {seed, square, seed_next, square_next} = {18'd69141 , 19'd72944 , 18'd68548 , 19'd71698 };
      6'd58 : {seed, square, seed_next, square_next} = {18'd68548 , 19'd71698 , 18'd67969 , 19'd70492 };
      6'd59 : {seed, square, seed_next, square_next} = {18'd67969 , 19'd70492 , 18'd67405 , 19'd69327 };
      6'd60 : {seed, square, seed_next, square_next} = {18'd67405 , 19'd69327 , 18'd66855 , 19'd68201 };
      6'd61 : {seed, square, seed_next, square_next} = {18'd66855 , 19'd68201 , 18'd66318 , 19'd67109 };
      6'd62 : {seed, square, seed_next, square_next} = {18'd66318 , 19'd67109 , 18'd65794 , 19'd66053 };
      6'd63 : {seed, square, seed_next, square_next} = {18'd65794 , 19'd66053 , 18'd65794 , 19'd66053 };
    endcase
  end

endmodule
