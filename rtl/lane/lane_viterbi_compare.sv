module lane_viterbi_compare (
  input  logic [12:0] difference,
  output logic        pick,
  output logic [2:0]  reliability
);

  logic        negative;
  logic [11:0] folded;
  logic        round_up;
  logic        saturate;

  // the second metric wins when the modulo difference lies in 1..4095
  assign negative = difference[12];
  assign pick = !negative && (|difference[11:0]);

  // |difference| >> 4 as the ones' complement plus a carry out of the low four bits
  assign folded = negative ? ~difference[11:0] : difference[11:0];
  assign round_up = negative && (&folded[3:0]);
  assign saturate = (|folded[11:7]) || (round_up && (&folded[6:4]));
  assign reliability = saturate ? 3'd7 : folded[6:4] + {2'd0, round_up};

endmodule
