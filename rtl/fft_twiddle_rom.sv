// FFT twiddle table

// Keep the table out of the FFT until mapping. Flattened, the table becomes a
// ROM that absorbs emit_exponent as its read address register, and the
// flip-flops after it no longer match any RTL register.
(* keep_hierarchy *)
module fft_twiddle_rom (
  input  logic [6:0]  index,
  output logic [13:0] cosine,
  output logic [13:0] sine
);

  logic [27:0] entry;

  // Look up one quarter wave, 1.0 = 8192
  always_comb begin
    case (index)
      7'd0: entry = {14'd8192, 14'd0};
      7'd1: entry = {14'd8191, 14'd101};
      7'd2: entry = {14'd8190, 14'd201};
      7'd3: entry = {14'd8186, 14'd302};
      7'd4: entry = {14'd8182, 14'd402};
      7'd5: entry = {14'd8177, 14'd502};
      7'd6: entry = {14'd8170, 14'd603};
      7'd7: entry = {14'd8162, 14'd703};
      7'd8: entry = {14'd8153, 14'd803};
      7'd9: entry = {14'd8142, 14'd903};
      7'd10: entry = {14'd8130, 14'd1003};
      7'd11: entry = {14'd8117, 14'd1102};
      7'd12: entry = {14'd8103, 14'd1202};
      7'd13: entry = {14'd8088, 14'd1301};
      7'd14: entry = {14'd8071, 14'd1401};
      7'd15: entry = {14'd8054, 14'd1499};
      7'd16: entry = {14'd8035, 14'd1598};
      7'd17: entry = {14'd8014, 14'd1697};
      7'd18: entry = {14'd7993, 14'd1795};
      7'd19: entry = {14'd7970, 14'd1893};
      7'd20: entry = {14'd7946, 14'd1990};
      7'd21: entry = {14'd7921, 14'd2088};
      7'd22: entry = {14'd7895, 14'd2185};
      7'd23: entry = {14'd7868, 14'd2282};
      7'd24: entry = {14'd7839, 14'd2378};
      7'd25: entry = {14'd7809, 14'd2474};
      7'd26: entry = {14'd7779, 14'd2570};
      7'd27: entry = {14'd7746, 14'd2665};
      7'd28: entry = {14'd7713, 14'd2760};
      7'd29: entry = {14'd7679, 14'd2854};
      7'd30: entry = {14'd7643, 14'd2948};
      7'd31: entry = {14'd7606, 14'd3042};
      7'd32: entry = {14'd7568, 14'd3135};
      7'd33: entry = {14'd7529, 14'd3228};
      7'd34: entry = {14'd7489, 14'd3320};
      7'd35: entry = {14'd7448, 14'd3411};
      7'd36: entry = {14'd7405, 14'd3503};
      7'd37: entry = {14'd7362, 14'd3593};
      7'd38: entry = {14'd7317, 14'd3683};
      7'd39: entry = {14'd7272, 14'd3773};
      7'd40: entry = {14'd7225, 14'd3862};
      7'd41: entry = {14'd7177, 14'd3950};
      7'd42: entry = {14'd7128, 14'd4038};
      7'd43: entry = {14'd7078, 14'd4125};
      7'd44: entry = {14'd7027, 14'd4212};
      7'd45: entry = {14'd6974, 14'd4297};
      7'd46: entry = {14'd6921, 14'd4383};
      7'd47: entry = {14'd6867, 14'd4467};
      7'd48: entry = {14'd6811, 14'd4551};
      7'd49: entry = {14'd6755, 14'd4634};
      7'd50: entry = {14'd6698, 14'd4717};
      7'd51: entry = {14'd6639, 14'd4799};
      7'd52: entry = {14'd6580, 14'd4880};
      7'd53: entry = {14'd6519, 14'd4960};
      7'd54: entry = {14'd6458, 14'd5040};
      7'd55: entry = {14'd6396, 14'd5119};
      7'd56: entry = {14'd6333, 14'd5197};
      7'd57: entry = {14'd6268, 14'd5274};
      7'd58: entry = {14'd6203, 14'd5351};
      7'd59: entry = {14'd6137, 14'd5427};
      7'd60: entry = {14'd6070, 14'd5501};
      7'd61: entry = {14'd6002, 14'd5575};
      7'd62: entry = {14'd5933, 14'd5649};
      7'd63: entry = {14'd5863, 14'd5721};
      7'd64: entry = {14'd5793, 14'd5793};
      7'd65: entry = {14'd5721, 14'd5863};
      7'd66: entry = {14'd5649, 14'd5933};
      7'd67: entry = {14'd5575, 14'd6002};
      7'd68: entry = {14'd5501, 14'd6070};
      7'd69: entry = {14'd5427, 14'd6137};
      7'd70: entry = {14'd5351, 14'd6203};
      7'd71: entry = {14'd5274, 14'd6268};
      7'd72: entry = {14'd5197, 14'd6333};
      7'd73: entry = {14'd5119, 14'd6396};
      7'd74: entry = {14'd5040, 14'd6458};
      7'd75: entry = {14'd4960, 14'd6519};
      7'd76: entry = {14'd4880, 14'd6580};
      7'd77: entry = {14'd4799, 14'd6639};
      7'd78: entry = {14'd4717, 14'd6698};
      7'd79: entry = {14'd4634, 14'd6755};
      7'd80: entry = {14'd4551, 14'd6811};
      7'd81: entry = {14'd4467, 14'd6867};
      7'd82: entry = {14'd4383, 14'd6921};
      7'd83: entry = {14'd4297, 14'd6974};
      7'd84: entry = {14'd4212, 14'd7027};
      7'd85: entry = {14'd4125, 14'd7078};
      7'd86: entry = {14'd4038, 14'd7128};
      7'd87: entry = {14'd3950, 14'd7177};
      7'd88: entry = {14'd3862, 14'd7225};
      7'd89: entry = {14'd3773, 14'd7272};
      7'd90: entry = {14'd3683, 14'd7317};
      7'd91: entry = {14'd3593, 14'd7362};
      7'd92: entry = {14'd3503, 14'd7405};
      7'd93: entry = {14'd3411, 14'd7448};
      7'd94: entry = {14'd3320, 14'd7489};
      7'd95: entry = {14'd3228, 14'd7529};
      7'd96: entry = {14'd3135, 14'd7568};
      7'd97: entry = {14'd3042, 14'd7606};
      7'd98: entry = {14'd2948, 14'd7643};
      7'd99: entry = {14'd2854, 14'd7679};
      7'd100: entry = {14'd2760, 14'd7713};
      7'd101: entry = {14'd2665, 14'd7746};
      7'd102: entry = {14'd2570, 14'd7779};
      7'd103: entry = {14'd2474, 14'd7809};
      7'd104: entry = {14'd2378, 14'd7839};
      7'd105: entry = {14'd2282, 14'd7868};
      7'd106: entry = {14'd2185, 14'd7895};
      7'd107: entry = {14'd2088, 14'd7921};
      7'd108: entry = {14'd1990, 14'd7946};
      7'd109: entry = {14'd1893, 14'd7970};
      7'd110: entry = {14'd1795, 14'd7993};
      7'd111: entry = {14'd1697, 14'd8014};
      7'd112: entry = {14'd1598, 14'd8035};
      7'd113: entry = {14'd1499, 14'd8054};
      7'd114: entry = {14'd1401, 14'd8071};
      7'd115: entry = {14'd1301, 14'd8088};
      7'd116: entry = {14'd1202, 14'd8103};
      7'd117: entry = {14'd1102, 14'd8117};
      7'd118: entry = {14'd1003, 14'd8130};
      7'd119: entry = {14'd903, 14'd8142};
      7'd120: entry = {14'd803, 14'd8153};
      7'd121: entry = {14'd703, 14'd8162};
      7'd122: entry = {14'd603, 14'd8170};
      7'd123: entry = {14'd502, 14'd8177};
      7'd124: entry = {14'd402, 14'd8182};
      7'd125: entry = {14'd302, 14'd8186};
      7'd126: entry = {14'd201, 14'd8190};
      7'd127: entry = {14'd101, 14'd8191};
    endcase
  end

  assign cosine = entry[27:14];
  assign sine = entry[13:0];

endmodule
