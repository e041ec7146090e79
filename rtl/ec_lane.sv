// One lane of twelve taps. The taps circulate in a register ring that turns once per pass, in the twelve
// steps after pass_start, and both regressor windows turn with it. At every step the tap at the ring head is
// multiplied by its filter regressor into the accumulator and re-enters the ring with its whole LMS
// increment, or with a preload word from the tap chain. Canceller lanes visit taps q = 0..11 and take their
// newest regressors at step 0, feedback lanes visit q = 11..0 and take them at step 11.
module ec_lane #(
  parameter int FEEDBACK     = 0,
  parameter int LANE         = 0,
  parameter int CANCEL_LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_start,
  input  logic        pass_sample,
  output logic        pass_middle,

  input  logic [3:0]  filter_in,
  input  logic [3:0]  update_in,
  input  logic [3:0]  filter_fix,
  output logic [3:0]  filter_out,
  output logic [3:0]  update_out,

  input  logic        upd_enable,
  input  logic [3:0]  upd_step,
  input  logic [95:0] upd_products,

  input  logic        chain_in_valid,
  input  logic [4:0]  chain_in_lane,
  input  logic [3:0]  chain_in_q,
  input  logic [17:0] chain_in_word,
  output logic        chain_out_valid,
  output logic [4:0]  chain_out_lane,
  output logic [3:0]  chain_out_q,
  output logic [17:0] chain_out_word,
  input  logic        snap_active,
  input  logic [4:0]  snap_lane,

  output logic [25:0] lane_sum,
  output logic        sum_valid
);

  localparam int TAPS = 12;
  localparam logic [4:0] INDEX = 5'(LANE);
  localparam bit HOLD_UPDATE = (FEEDBACK != 0) && (LANE == CANCEL_LANES);

  // Pass clock and step count
  logic       pass_clk;
  logic       busy;
  logic       last;
  logic [3:0] step;
  logic       first;
  logic [3:0] head_q;

  assign first = !busy;
  assign pass_middle = busy && !last;
  assign head_q = (FEEDBACK != 0) ? 4'd11 - step : step;

  ec_clock_gate u_pass_gate (
    .clk     (clk),
    .enable  (pass_start | busy),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      last <= 1'b0;
      step <= 4'd0;
    end else begin
      busy <= !last;
      last <= busy && (step == 4'd10);
      step <= last ? 4'd0 : step + 4'd1;
    end
  end

  // Tap ring and regressor windows
  logic [17:0] taps [TAPS];
  logic [3:0]  filter_ring [TAPS];
  logic [3:0]  update_ring [TAPS];
  logic [17:0] head;
  logic [17:0] tap_next;
  logic [3:0]  filter_shift;
  logic [3:0]  update_shift;
  logic        fix_now;

  assign head = taps[0];

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        taps[i] <= '0;
        filter_ring[i] <= '0;
        update_ring[i] <= '0;
      end
    end else begin
      for (int i = 0; i < TAPS - 1; i++) begin
        taps[i] <= taps[i + 1];
        filter_ring[i] <= filter_ring[i + 1];
        update_ring[i] <= update_ring[i + 1];
      end
      taps[TAPS - 1] <= tap_next;
      filter_ring[TAPS - 1] <= pass_sample ? filter_shift : filter_ring[0];
      update_ring[TAPS - 1] <= pass_sample ? update_shift : update_ring[0];
      if (fix_now) begin
        filter_ring[TAPS - 2] <= filter_fix;
      end
    end
  end

  // Window shift. The product and the update take the shifted entries in every pass, so that
  // pass_sample, which crosses the die, only selects what is written back.
  if (FEEDBACK == 0) begin : g_forward
    logic [3:0] filter_carry;
    logic [3:0] update_carry;

    always_ff @(posedge pass_clk) begin
      filter_carry <= filter_ring[0];
      update_carry <= update_ring[0];
    end

    assign filter_shift = first ? filter_in : filter_carry;
    assign update_shift = first ? update_in : update_carry;
    assign filter_out = filter_ring[TAPS - 1];
    assign update_out = update_ring[TAPS - 1];
    assign fix_now = 1'b0;
  end else begin : g_reverse
    logic [3:0] filter_handoff;
    logic [3:0] update_handoff;
    logic [3:0] update_source;

    // Tap q = 11 leaves the window at step 0, and the next lane needs it at step 11
    always_ff @(posedge pass_clk) begin
      if (first && pass_sample) begin
        filter_handoff <= filter_ring[0];
        update_handoff <= update_ring[0];
      end
    end

    if (HOLD_UPDATE) begin : g_hold
      logic [3:0] update_hold;

      always_ff @(posedge pass_clk) begin
        if (first && pass_sample) begin
          update_hold <= update_in;
        end
      end

      assign update_source = update_hold;
    end else begin : g_direct
      assign update_source = update_in;
    end

    assign filter_shift = last ? filter_in : filter_ring[1];
    assign update_shift = last ? update_source : update_ring[1];
    assign filter_out = filter_handoff;
    assign update_out = update_handoff;

    // A late early decision replaces the old entry of q = 0 before q = 1 copies it
    assign fix_now = first && pass_sample && filter_fix[3];
  end

  // Product and accumulate. |o| = 1, 3, 5, 7 is w, 2w + w, 4w + w, 8w - w, and a negative
  // term is its one's complement plus a carry.
  logic        filter_valid;
  logic        filter_negative;
  logic [1:0]  filter_magnitude;
  logic        shift_on;
  logic        shift_invert;
  logic        plain_invert;
  logic [25:0] tap_wide;
  logic [25:0] shift_term;
  logic [25:0] plain_term;
  logic [25:0] acc;
  logic [25:0] acc_base;
  logic [25:0] save_sum;
  logic [24:0] save_carry;

  assign filter_valid = filter_shift[3];
  assign filter_negative = !filter_shift[2];
  assign filter_magnitude = filter_shift[2] ? filter_shift[1:0] : ~filter_shift[1:0];
  assign shift_on = filter_valid && (filter_magnitude != 2'd0);
  assign shift_invert = filter_negative;
  assign plain_invert = filter_negative ^ (filter_magnitude == 2'd3);
  assign tap_wide = {{8{head[17]}}, head};
  assign shift_term = shift_on ? ((tap_wide << filter_magnitude) ^ {26{shift_invert}}) : '0;
  assign plain_term = filter_valid ? (tap_wide ^ {26{plain_invert}}) : '0;
  assign acc_base = first ? '0 : acc;

  // Carry-save step so that the head path holds one carry-propagate adder
  assign save_sum = acc_base ^ shift_term ^ plain_term;
  assign save_carry = (acc_base[24:0] & shift_term[24:0]) | (acc_base[24:0] & plain_term[24:0]) |
                      (shift_term[24:0] & plain_term[24:0]);

  // The low bit of this sum only turns the second carry into a carry-in
  always_ff @(posedge pass_clk) begin
    acc <= 26'(({save_sum, 1'b1} + {save_carry, shift_on && shift_invert, filter_valid && plain_invert}) >> 1);
  end

  // LMS update. upd_products holds e10 * o(c) for the eight codes, so the head path selects, scales by
  // 64 / 2^step with the rounding bit below, and adds. |e10| <= 270 keeps every product in 12 bits.
  logic        update_on;
  logic [11:0] product;
  logic [18:0] scaled;
  logic [18:0] update_raw;
  logic [17:0] update_limited;

  assign update_on = upd_enable && update_shift[3];

  always_comb begin
    product = '0;
    if (update_on) begin
      case (update_shift[2:0])
        3'd0: product = upd_products[11:0];
        3'd1: product = upd_products[23:12];
        3'd2: product = upd_products[35:24];
        3'd3: product = upd_products[47:36];
        3'd4: product = upd_products[59:48];
        3'd5: product = upd_products[71:60];
        3'd6: product = upd_products[83:72];
        default: product = upd_products[95:84];
      endcase
    end
  end

  assign scaled = $unsigned($signed({product, 7'b0}) >>> upd_step);
  assign update_raw = 19'(({head[17], head, 1'b1} + {scaled[18], scaled}) >> 1);
  assign update_limited = (update_raw[18] == update_raw[17]) ? update_raw[17:0] :
                          {update_raw[18], {17{!update_raw[18]}}};

  // Tap chain stage
  logic        chain_valid;
  logic [4:0]  chain_lane;
  logic [3:0]  chain_q;
  logic [17:0] chain_word;
  logic        snap_here;
  logic        take;

  assign snap_here = snap_active && (snap_lane == INDEX);
  assign take = chain_valid && (chain_lane == INDEX) && (chain_q == head_q);
  assign tap_next = take ? chain_word : pass_sample ? update_limited : head;

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= snap_here || chain_in_valid;
    end
  end

  always_ff @(posedge pass_clk) begin
    if (snap_here) begin
      chain_lane <= INDEX;
      chain_q <= head_q;
      chain_word <= head;
    end else begin
      chain_lane <= chain_in_lane;
      chain_q <= chain_in_q;
      chain_word <= chain_in_word;
    end
  end

  assign chain_out_valid = chain_valid && !take;
  assign chain_out_lane = chain_lane;
  assign chain_out_q = chain_q;
  assign chain_out_word = chain_word;

  // Lane sum, loaded at the edge after the last step of a sample pass
  logic sum_load;
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_load <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      sum_load <= last && pass_sample;
      sum_valid <= sum_load;
    end
  end

  ec_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (sum_load),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    lane_sum <= acc;
  end

endmodule
