// Adder tree of the lane sums. Each group of up to four neighbouring lanes is added into a group register
// at the edge after the lane sums are loaded, and the group sums into the total one edge later. Both
// stages reduce their operands in carry-save form, so each holds a single carry-propagate adder.
module ec_tree #(
  parameter int CANCEL_LANES = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [26*(CANCEL_LANES+4)-1:0]  lane_sums,
  input  logic [(CANCEL_LANES+3)/4:0]     sums_valid,
  output logic [30:0]                     total
);

  localparam int GROUPS = (CANCEL_LANES + 3) / 4 + 1;

  // Group adders, the feedback lanes being the last group
  logic [27:0] group_sums [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = (g == GROUPS - 1) ? CANCEL_LANES : 4 * g;
    localparam int COUNT = (g == GROUPS - 1) ? 4 : ((CANCEL_LANES - FIRST < 4) ? CANCEL_LANES - FIRST : 4);

    logic [27:0] save_sum;
    logic [27:0] save_carry;
    logic [27:0] addend;
    logic [27:0] group_sum;
    logic        group_clk;

    always_comb begin
      save_sum = 28'($signed(lane_sums[26*FIRST +: 26]));
      save_carry = (COUNT > 1) ? 28'($signed(lane_sums[26*(FIRST+1) +: 26])) : '0;
      addend = '0;
      for (int i = 2; i < COUNT; i++) begin
        addend = 28'($signed(lane_sums[26*(FIRST+i) +: 26]));
        {save_sum, save_carry} = {save_sum ^ save_carry ^ addend,
                                  ((save_sum & save_carry) | (save_sum & addend) | (save_carry & addend)) << 1};
      end
    end

    ec_clock_gate u_gate (
      .clk     (clk),
      .enable  (sums_valid[g]),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_sum <= save_sum + save_carry;
    end

    assign group_sums[g] = group_sum;
  end

  // Final adder, loaded one edge after the group registers
  logic        total_load;
  logic        total_clk;
  logic [30:0] total_sum;
  logic [30:0] total_carry;
  logic [30:0] total_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_load <= 1'b0;
    end else begin
      total_load <= sums_valid[GROUPS-1];
    end
  end

  always_comb begin
    total_sum = 31'($signed(group_sums[0]));
    total_carry = 31'($signed(group_sums[1]));
    for (int g = 2; g < GROUPS; g++) begin
      total_addend = 31'($signed(group_sums[g]));
      {total_sum, total_carry} = {total_sum ^ total_carry ^ total_addend,
                                  ((total_sum & total_carry) | (total_sum & total_addend) |
                                   (total_carry & total_addend)) << 1};
    end
  end

  ec_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (total_load),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  // T is 0 until the first sample pass after a core reset
  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= total_sum + total_carry;
    end
  end

endmodule
