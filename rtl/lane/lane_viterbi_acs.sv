module lane_viterbi_acs #(
  parameter logic [12:0] START = 13'd512
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [12:0] metric0,
  input  logic [12:0] metric1,
  input  logic [8:0]  branch0,
  input  logic [8:0]  branch1,
  output logic [12:0] metric,
  output logic        survivor,
  output logic [2:0]  reliability
);

  logic [12:0] candidate0;
  logic [12:0] candidate1;
  logic [12:0] difference;
  logic [12:0] best;

  // add
  assign candidate0 = metric0 + {4'd0, branch0};
  assign candidate1 = metric1 + {4'd0, branch1};

  // compare
  assign difference = candidate0 - candidate1;

  lane_viterbi_compare u_compare (
    .difference  (difference),
    .pick        (survivor),
    .reliability (reliability)
  );

  // select
  assign best = survivor ? candidate1 : candidate0;

  // start metric at the burst start; the clock comes only for a load or a step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= START;
    end else if (load) begin
      metric <= START;
    end else begin
      metric <= best;
    end
  end

endmodule
