module stirc_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane_valid,
  output logic [3:0]       lane_ready,
  input  logic [3:0][31:0] lane_data,
  input  logic [3:0]       lane_first,
  input  logic [3:0]       lane_last,
  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [31:0]      dec_data,
  output logic             dec_first,
  output logic             dec_last,
  output logic             idle
);

  logic [3:0]  grant;
  logic [1:0]  served;

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_first;
  logic        out_last;

  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_first;
  logic        skid_last;

  logic        move;
  logic [31:0] word_data;
  logic        word_first;
  logic        word_last;
  logic        out_free;
  logic [1:0]  granted_index;
  logic [1:0]  start_index;
  logic [3:0]  candidates;
  logic [3:0]  pick;

  // selected lane word
  always_comb begin
    word_data = '0;
    word_first = 1'b0;
    word_last = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        word_data = word_data | lane_data[i];
        word_first = word_first | lane_first[i];
        word_last = word_last | lane_last[i];
      end
    end
  end

  assign lane_ready = grant & {4{~skid_valid}};
  assign move = |(lane_valid & lane_ready);

  // round robin
  always_comb begin
    granted_index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        granted_index = 2'(i);
      end
    end
  end

  // At the end of a burst the lane that sent it still shows its last word
  // as valid, so it is left out of the choice made in that cycle.
  assign start_index = (|grant) ? granted_index + 2'd1 : served + 2'd1;
  assign candidates = (|grant) ? lane_valid & ~grant : lane_valid;

  always_comb begin
    pick = 4'b0000;
    for (int k = 3; k >= 0; k--) begin
      if (candidates[2'(start_index + 2'(k))]) begin
        pick = 4'b0000;
        pick[2'(start_index + 2'(k))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 4'b0000;
      served <= 2'd3;
    end else if (|grant) begin
      if (move && word_last) begin
        grant <= pick;
        served <= granted_index;
      end
    end else begin
      grant <= pick;
    end
  end

  // output register with skid
  assign out_free = ~out_valid | dec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | move;
      skid_valid <= 1'b0;
    end else if (move) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (out_free && skid_valid) begin
      out_data <= skid_data;
      out_first <= skid_first;
      out_last <= skid_last;
    end else if (out_free && move) begin
      out_data <= word_data;
      out_first <= word_first;
      out_last <= word_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_first <= 1'b0;
      skid_last <= 1'b0;
    end else if (!out_free && move) begin
      skid_data <= word_data;
      skid_first <= word_first;
      skid_last <= word_last;
    end
  end

  assign dec_valid = out_valid;
  assign dec_data = out_data;
  assign dec_first = out_first;
  assign dec_last = out_last;
  assign idle = ~(|grant) & ~out_valid & ~skid_valid;

endmodule
