// Slicer. The accepted sample is registered beside the slicer at edge 3, where it meets the total T of the
// previous slot, and S = (1024 r + 512) - T gives the rounded, saturated sample and the decision at edge 4.
module ec_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pass_start,
  input  logic        pass_sample,
  input  logic [11:0] sample_q,
  input  logic [30:0] total,
  output logic        eq_valid,
  output logic [13:0] eq_sample,
  output logic [2:0]  eq_decision
);

  // Slot edges 1 to 3
  logic [2:0]  slot_edge;
  logic [11:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_edge <= '0;
    end else begin
      slot_edge <= {slot_edge[1:0], pass_start && pass_sample};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_edge[1]) begin
      sample <= sample_q;
    end
  end

  // Subtract, round, saturate and slice. Only S >> 10 is kept, the low bits end in its borrow.
  logic [21:0] level;
  logic        eq_in_range;
  logic        decision_in_range;
  logic [13:0] eq_next;
  logic [2:0]  decision_next;

  assign level = 22'((32'($signed({sample, 10'b10_0000_0000})) - 32'($signed(total))) >> 10);
  assign eq_in_range = (level[21:13] == {9{level[13]}});
  assign decision_in_range = (level[21:9] == {13{level[9]}});
  assign eq_next = eq_in_range ? level[13:0] : {level[21], {13{!level[21]}}};
  assign decision_next = decision_in_range ? {!level[9], level[8:7]} : {3{!level[21]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
      eq_sample <= '0;
      eq_decision <= '0;
    end else begin
      eq_valid <= slot_edge[2];
      if (slot_edge[2]) begin
        eq_sample <= eq_next;
        eq_decision <= decision_next;
      end
    end
  end

endmodule
