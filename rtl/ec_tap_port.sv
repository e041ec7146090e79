// Core side of the tap memories. A command owns every pass that starts after it was taken, C + 6 of
// them: a preload reads one word per step and drives it into the head of the tap chain two steps later,
// lanes 0 upward, tagged with the tap that will be at the lane's ring head when the word reaches it. A
// snapshot selects one lane per pass from the tail end back to lane 0, because a selected lane drops what
// its upstream neighbour offers, and writes every word that arrives at the chain's tail.
module ec_tap_port #(
  parameter int CANCEL_LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        command_start,
  input  logic        command_snapshot,
  input  logic        pass_step,
  input  logic        pass_last,
  output logic        pass_request,
  output logic        busy,
  output logic        busy_next,

  // preload memory port B
  output logic        preload_select,
  output logic [7:0]  preload_address,
  // verilator lint_off UNUSEDSIGNAL
  // taps use bits 17:0 of a preload word
  input  logic [31:0] preload_read_data,
  // verilator lint_on UNUSEDSIGNAL

  // snapshot memory port A
  output logic        snapshot_select,
  output logic [7:0]  snapshot_address,
  output logic [31:0] snapshot_write_data,

  // tap chain
  output logic        load_valid,
  output logic [4:0]  load_lane,
  output logic [3:0]  load_q,
  output logic [17:0] load_word,
  output logic        snap_active,
  output logic [4:0]  snap_lane,
  input  logic        tail_valid,
  input  logic [4:0]  tail_lane,
  input  logic [3:0]  tail_q,
  input  logic [17:0] tail_word
);

  localparam int          LANES          = CANCEL_LANES + 4;
  localparam logic [4:0]  LAST_LANE      = 5'(LANES - 1);
  localparam logic [4:0]  FIRST_FEEDBACK = 5'(CANCEL_LANES);
  localparam logic [4:0]  LAST_PASS      = 5'(LANES + 1);

  // A word read at step g is driven at step g + 2 and is at lane L's ring head at step g + 3 + L, so the
  // head position of the first word of lane L is 3 + L.
  localparam logic [3:0]  FIRST_HEAD     = 4'd3;

  logic        busy_q;
  logic        snapshot_q;
  logic        owned_q;
  logic        command_step;
  logic        boundary;
  logic [3:0]  step_q;
  logic [4:0]  pass_index_q;
  logic        pass_wrap;
  logic [4:0]  pass_index_next;
  logic        ending;

  logic        issuing;
  logic [3:0]  issue_head_q;
  logic [3:0]  issue_tap;

  logic        flight_valid_q;
  logic [4:0]  flight_lane_q;
  logic [3:0]  flight_tap_q;
  logic        step_done_q;

  // A pass belongs to the command when the command was busy at the edge that started it
  assign boundary     = ~pass_step | pass_last;
  assign command_step = pass_step & owned_q;
  assign pass_wrap    = command_step & (step_q == 4'd11);

  assign pass_index_next = pass_index_q + {4'd0, pass_wrap};

  // BUSY falls at edge 11 of the last pass, so the next pass can already adapt
  assign ending    = command_step & (step_q == 4'd10) & (pass_index_q == LAST_PASS);
  assign busy_next = command_start | (busy_q & ~ending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      snapshot_q   <= 1'b0;
      owned_q      <= 1'b0;
      step_q       <= '0;
      pass_index_q <= '0;
      snap_active  <= 1'b0;
      snap_lane    <= '0;
    end else begin
      busy_q <= busy_next;
      if (command_start) begin
        snapshot_q   <= command_snapshot;
        step_q       <= '0;
        pass_index_q <= '0;
      end else if (command_step) begin
        step_q       <= pass_wrap ? 4'd0 : step_q + 4'd1;
        pass_index_q <= pass_index_next;
      end
      if (boundary) begin
        owned_q     <= busy_q;
        snap_active <= busy_q & snapshot_q & (pass_index_next <= LAST_LANE);
        snap_lane   <= LAST_LANE - pass_index_next;
      end
    end
  end

  assign busy         = busy_q;
  assign pass_request = busy_q & ~(owned_q & (pass_index_q == LAST_PASS));

  // Preload stream. Lane L is read in owned pass L, so the pass index and step count also address the
  // memory, and only the ring head position needs its own counter.
  assign issuing   = busy_q & ~snapshot_q & (pass_index_q <= LAST_LANE);
  assign issue_tap = (pass_index_q >= FIRST_FEEDBACK) ? 4'd11 - issue_head_q : issue_head_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      issue_head_q <= '0;
    else if (command_start)
      issue_head_q <= FIRST_HEAD;
    else if (command_step) begin
      if (pass_wrap)
        issue_head_q <= (issue_head_q >= 4'd10) ? issue_head_q - 4'd10 : issue_head_q + 4'd2;
      else
        issue_head_q <= (issue_head_q == 4'd11) ? 4'd0 : issue_head_q + 4'd1;
    end
  end

  assign preload_select  = command_step & issuing;
  assign preload_address = {pass_index_q, 3'd0} + {1'b0, pass_index_q, 2'd0} + {4'd0, issue_tap};

  // read data straight into the chain head register, tags alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q <= 1'b0;
      flight_lane_q  <= '0;
      flight_tap_q   <= '0;
      load_valid     <= 1'b0;
      load_lane      <= '0;
      load_q         <= '0;
      load_word      <= '0;
    end else if (command_step) begin
      flight_valid_q <= issuing;
      flight_lane_q  <= pass_index_q;
      flight_tap_q   <= issue_tap;
      load_valid     <= flight_valid_q;
      load_lane      <= flight_lane_q;
      load_q         <= flight_tap_q;
      load_word      <= preload_read_data[17:0];
    end
  end

  // snapshot words from the chain tail, one write after each step edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_done_q <= 1'b0;
    else
      step_done_q <= pass_step;
  end

  assign snapshot_select     = busy_q & snapshot_q & tail_valid & step_done_q;
  assign snapshot_address    = {tail_lane, 3'd0} + {1'b0, tail_lane, 2'd0} + {4'd0, tail_q};
  assign snapshot_write_data = {{14{tail_word[17]}}, tail_word};

endmodule
