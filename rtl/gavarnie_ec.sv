// Gavarnie-EC echo canceller and decision-feedback equalizer
module gavarnie_ec #(
  parameter int CANCEL_LANES = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [11:0] rx_sample,
  input  logic        tx_valid,
  input  logic [2:0]  tx_symbol,
  input  logic        dec_early_valid,
  input  logic [2:0]  dec_early_symbol,
  input  logic        dec_final_valid,
  input  logic [2:0]  dec_final_symbol,
  output logic        eq_valid,
  output logic [13:0] eq_sample,
  output logic [2:0]  eq_decision,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the chains are stitched after placement
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  localparam int LANES = CANCEL_LANES + 4;
  localparam int GROUPS = (CANCEL_LANES + 3) / 4 + 1;

  assign scan_out = '0;

  // Control
  logic        pass_start;
  logic        pass_sample;
  logic [11:0] sample_q;
  logic [3:0]  early13;
  logic [3:0]  early_window;
  logic        upd_next_enable;
  logic        upd_next_enable_d;
  logic [3:0]  upd_next_step;
  logic [9:0]  upd_next_e10;
  logic        pass_step;
  logic        pass_last;
  logic        command_start;
  logic        command_snapshot;
  logic        pass_request;
  logic        busy;
  logic        busy_next;
  logic        slot_start;
  logic        sigma_step;
  logic [11:0] sigma;
  logic [9:0]  delay;
  logic        tx_gap;
  logic        tx_slip;
  logic        final_commit;
  logic        final_valid;
  logic [2:0]  final_code;
  logic [3:0]  filter_symbol;
  logic [3:0]  update_symbol;
  logic [3:0]  final_symbol;
  logic        reg_request;
  logic [2:0]  reg_address;
  logic        reg_write;
  logic [9:0]  reg_write_data;
  logic        reg_ack;
  logic [15:0] reg_read_data;
  logic        reg_error;
  logic        core_ready;

  ec_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_valid         (rx_valid),
    .rx_sample        (rx_sample),
    .dec_early_valid  (dec_early_valid),
    .dec_early_symbol (dec_early_symbol),
    .dec_final_valid  (dec_final_valid),
    .dec_final_symbol (dec_final_symbol),
    .pass_start       (pass_start),
    .pass_sample      (pass_sample),
    .sample_q         (sample_q),
    .early13          (early13),
    .early_window     (early_window),
    .upd_next_enable  (upd_next_enable),
    .upd_next_enable_d (upd_next_enable_d),
    .upd_next_step    (upd_next_step),
    .pass_step        (pass_step),
    .pass_last        (pass_last),
    .command_start    (command_start),
    .command_snapshot (command_snapshot),
    .pass_request     (pass_request),
    .busy             (busy),
    .busy_next        (busy_next),
    .slot_start       (slot_start),
    .sigma_step       (sigma_step),
    .sigma            (sigma),
    .delay            (delay),
    .tx_gap           (tx_gap),
    .tx_slip          (tx_slip),
    .final_commit     (final_commit),
    .final_valid      (final_valid),
    .final_code       (final_code),
    .reg_request      (reg_request),
    .reg_address      (reg_address),
    .reg_write        (reg_write),
    .reg_write_data   (reg_write_data),
    .reg_ack          (reg_ack),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .core_ready       (core_ready)
  );

  ec_history u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_valid      (tx_valid),
    .tx_symbol     (tx_symbol),
    .slot_start    (slot_start),
    .sigma_step    (sigma_step),
    .sigma         (sigma),
    .delay         (delay),
    .filter_symbol (filter_symbol),
    .update_symbol (update_symbol),
    .tx_gap        (tx_gap),
    .tx_slip       (tx_slip)
  );

  ec_error u_delay (
    .clk          (clk),
    .rst_n        (rst_n),
    .eq_valid     (eq_valid),
    .eq_sample    (eq_sample),
    .final_commit (final_commit),
    .final_valid  (final_valid),
    .final_code   (final_code),
    .upd_next_e10 (upd_next_e10),
    .final_symbol (final_symbol)
  );

  // Tap memories and their ports
  logic        tap_preload_select;
  logic [7:0]  tap_preload_address;
  logic [31:0] tap_preload_data;
  logic        tap_snapshot_select;
  logic [7:0]  tap_snapshot_address;
  logic [31:0] tap_snapshot_data;
  logic        bus_preload_select;
  logic        bus_preload_write;
  logic [7:0]  bus_preload_address;
  logic [31:0] bus_preload_write_data;
  logic [31:0] bus_preload_read_data;
  logic        bus_snapshot_select;
  logic [7:0]  bus_snapshot_address;
  logic [31:0] bus_snapshot_read_data;
  logic        load_valid;
  logic [4:0]  load_lane;
  logic [3:0]  load_q;
  logic [17:0] load_word;
  logic        snap_active;
  logic [4:0]  snap_lane;
  logic        tail_valid;
  logic [4:0]  tail_lane;
  logic [3:0]  tail_q;
  logic [17:0] tail_word;

  ec_tap_port #(
    .CANCEL_LANES (CANCEL_LANES)
  ) u_tap_port (
    .clk                 (clk),
    .rst_n               (rst_n),
    .command_start       (command_start),
    .command_snapshot    (command_snapshot),
    .pass_step           (pass_step),
    .pass_last           (pass_last),
    .pass_request        (pass_request),
    .busy                (busy),
    .busy_next           (busy_next),
    .preload_select      (tap_preload_select),
    .preload_address     (tap_preload_address),
    .preload_read_data   (tap_preload_data),
    .snapshot_select     (tap_snapshot_select),
    .snapshot_address    (tap_snapshot_address),
    .snapshot_write_data (tap_snapshot_data),
    .load_valid          (load_valid),
    .load_lane           (load_lane),
    .load_q              (load_q),
    .load_word           (load_word),
    .snap_active         (snap_active),
    .snap_lane           (snap_lane),
    .tail_valid          (tail_valid),
    .tail_lane           (tail_lane),
    .tail_q              (tail_q),
    .tail_word           (tail_word)
  );

  ec_ahb u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .reg_request        (reg_request),
    .reg_address        (reg_address),
    .reg_write          (reg_write),
    .reg_write_data     (reg_write_data),
    .reg_ack            (reg_ack),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .core_ready         (core_ready),
    .core_busy          (busy),
    .preload_select     (bus_preload_select),
    .preload_write      (bus_preload_write),
    .preload_address    (bus_preload_address),
    .preload_write_data (bus_preload_write_data),
    .preload_read_data  (bus_preload_read_data),
    .snapshot_select    (bus_snapshot_select),
    .snapshot_address   (bus_snapshot_address),
    .snapshot_read_data (bus_snapshot_read_data)
  );

  ec_sram_tp u_preload (
    .a_clk        (hclk),
    .a_select     (bus_preload_select),
    .a_write      (bus_preload_write),
    .a_address    (bus_preload_address),
    .a_write_data (bus_preload_write_data),
    .a_read_data  (bus_preload_read_data),
    .b_clk        (clk),
    .b_select     (tap_preload_select),
    .b_write      (1'b0),
    .b_address    (tap_preload_address),
    .b_write_data ('0),
    .b_read_data  (tap_preload_data)
  );

  // Port A of the snapshot memory only writes
  // verilator lint_off PINCONNECTEMPTY
  ec_sram_tp u_snapshot (
    .a_clk        (clk),
    .a_select     (tap_snapshot_select),
    .a_write      (1'b1),
    .a_address    (tap_snapshot_address),
    .a_write_data (tap_snapshot_data),
    .a_read_data  (),
    .b_clk        (hclk),
    .b_select     (bus_snapshot_select),
    .b_write      (1'b0),
    .b_address    (bus_snapshot_address),
    .b_write_data ('0),
    .b_read_data  (bus_snapshot_read_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Update registers, one per group of lanes. They load at every edge that performs no step and at the
  // last step, so a pass sees one value throughout. The increments of the eight codes are formed here,
  // once for all groups, as {e10 o(c), 7'b0} >>> step, so that a lane only selects one and adds it with its
  // lowest bit as the rounding carry. |e10| <= 270 keeps every product in 12 bits.
  //
  // The shifted increments pass one register of their own before the group registers, because STEP fans
  // out over the whole shifter. e10 settles at edge 7 of the slot that closes a window and STEP changes
  // only on a register write, so the register holds the next pass's increments from edge 8 on, well
  // before the group registers take them at the last step. They are masked by the next state of the
  // update flag, which the flag itself takes at the same edge, so that the flag's own net stays short.
  logic         update_exact;
  logic [75:0]  scaled_next;
  logic [75:0]  scaled_q;
  logic         exact_q;
  logic [151:0] update_increments;
  logic [151:0] group_increments [GROUPS];
  logic         group_middle [GROUPS];
  logic         group_sum_valid [GROUPS];

  // The shift drops no one bits of any product when it drops none of e10, because every o(c) is odd
  assign update_exact = (upd_next_step <= 4'd7) || ((upd_next_e10 & ~(10'h3ff << (upd_next_step - 4'd7))) == '0);

  for (genvar c = 4; c < 8; c++) begin : g_scale
    logic [11:0] product;

    assign product = 12'($signed(upd_next_e10) * (2 * c - 7));
    assign scaled_next[19*(c-4) +: 19] = $unsigned($signed({product, 7'b0}) >>> upd_next_step);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q <= '0;
      exact_q <= 1'b1;
    end else begin
      scaled_q <= scaled_next & {76{upd_next_enable_d}};
      exact_q <= update_exact;
    end
  end

  // Code 7 - c has the factor -o(c). Its value is the complement of that of code c, which is one below the
  // negated value unless the shift was exact, and setting the lowest bit then gives the same rounded
  // increment in the lane. Without an enabled update the codes hold 0 and -1, which both add nothing.
  for (genvar c = 4; c < 8; c++) begin : g_increment
    logic [18:0] scaled;

    assign scaled = scaled_q[19*(c-4) +: 19];
    assign update_increments[19*c +: 19] = scaled;
    assign update_increments[19*(7-c) +: 19] = {~scaled[18:1], ~scaled[0] | exact_q};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_update
    logic         load;
    logic         enable;
    logic [151:0] increments;
    logic         increments_clk;

    assign load = !(pass_start || group_middle[g]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
      end else if (load) begin
        enable <= upd_next_enable;
      end
    end

    // The gate opens for an enabled update, and once more when updates stop, to load zeros
    ec_clock_gate u_gate (
      .clk     (clk),
      .enable  (load && (upd_next_enable || enable)),
      .scan_en (scan_en),
      .gclk    (increments_clk)
    );

    always_ff @(posedge increments_clk or negedge rst_n) begin
      if (!rst_n) begin
        increments <= '0;
      end else begin
        increments <= update_increments;
      end
    end

    assign group_increments[g] = increments;
  end

  // Lane array in chain order: canceller lanes, then feedback lanes 0 to 3
  logic [3:0]  filter_link [LANES];
  logic [3:0]  update_link [LANES];
  logic [3:0]  filter_link_next [LANES];
  logic [3:0]  update_link_next [LANES];
  logic        chain_valid [LANES + 1];
  logic [4:0]  chain_lane [LANES + 1];
  logic [3:0]  chain_q [LANES + 1];
  logic [17:0] chain_word [LANES + 1];
  logic        lane_middle [LANES];
  logic        lane_sum_valid [LANES];
  logic [26*LANES-1:0] lane_sums;
  logic [GROUPS-1:0]   sums_valid;

  assign chain_valid[0] = load_valid;
  assign chain_lane[0] = load_lane;
  assign chain_q[0] = load_q;
  assign chain_word[0] = load_word;
  assign tail_valid = chain_valid[LANES];
  assign tail_lane = chain_lane[LANES];
  assign tail_q = chain_q[LANES];
  assign tail_word = chain_word[LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int GROUP = (l < CANCEL_LANES) ? l / 4 : GROUPS - 1;

    logic [3:0] filter_in;
    logic [3:0] update_in;
    logic [3:0] filter_in_next;
    logic [3:0] update_in_next;
    logic [3:0] filter_late;
    logic [3:0] filter_fix;

    // Window inputs. A canceller lane also sees, at its last step, the entries it takes at step 0 of the
    // next pass. ec_history changes its symbols only at edges 4 and 5 of a slot, in the middle of that
    // slot's pass, so they serve as both.
    if (l == 0) begin : g_first
      assign filter_in = filter_symbol;
      assign update_in = update_symbol;
      assign filter_in_next = filter_symbol;
      assign update_in_next = update_symbol;
      assign filter_late = '0;
      assign filter_fix = '0;
    end else if (l < CANCEL_LANES) begin : g_cancel
      assign filter_in = filter_link[l - 1];
      assign update_in = update_link[l - 1];
      assign filter_in_next = filter_link_next[l - 1];
      assign update_in_next = update_link_next[l - 1];
      assign filter_late = '0;
      assign filter_fix = '0;
    end else if (l == CANCEL_LANES) begin : g_own
      assign filter_in = {1'b1, eq_decision};
      assign update_in = final_symbol;
      assign filter_in_next = '0;
      assign update_in_next = '0;
      assign filter_late = '0;
      assign filter_fix = '0;
    end else if (l == CANCEL_LANES + 1) begin : g_early
      // tap 13 takes an on-time early decision, tap 14 any early decision taken
      assign filter_in = filter_link[l - 1];
      assign update_in = update_link[l - 1];
      assign filter_in_next = '0;
      assign update_in_next = '0;
      assign filter_late = early13;
      assign filter_fix = early_window;
    end else begin : g_feedback
      assign filter_in = filter_link[l - 1];
      assign update_in = update_link[l - 1];
      assign filter_in_next = '0;
      assign update_in_next = '0;
      assign filter_late = '0;
      assign filter_fix = '0;
    end

    ec_lane #(
      .FEEDBACK     ((l >= CANCEL_LANES) ? 1 : 0),
      .LANE         (l),
      .CANCEL_LANES (CANCEL_LANES)
    ) u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .pass_start      (pass_start),
      .pass_sample     (pass_sample),
      .pass_middle     (lane_middle[l]),
      .filter_in       (filter_in),
      .update_in       (update_in),
      .filter_in_next  (filter_in_next),
      .update_in_next  (update_in_next),
      .filter_late     (filter_late),
      .filter_fix      (filter_fix),
      .filter_out      (filter_link[l]),
      .update_out      (update_link[l]),
      .filter_out_next (filter_link_next[l]),
      .update_out_next (update_link_next[l]),
      .upd_increments  (group_increments[GROUP]),
      .chain_in_valid  (chain_valid[l]),
      .chain_in_lane   (chain_lane[l]),
      .chain_in_q      (chain_q[l]),
      .chain_in_word   (chain_word[l]),
      .chain_out_valid (chain_valid[l + 1]),
      .chain_out_lane  (chain_lane[l + 1]),
      .chain_out_q     (chain_q[l + 1]),
      .chain_out_word  (chain_word[l + 1]),
      .snap_active     (snap_active),
      .snap_lane       (snap_lane),
      .lane_sum        (lane_sums[26*l +: 26]),
      .sum_valid       (lane_sum_valid[l])
    );
  end

  // The first lane of each group times its group's registers
  for (genvar g = 0; g < GROUPS; g++) begin : g_leader
    localparam int LEADER = (g == GROUPS - 1) ? CANCEL_LANES : 4 * g;

    assign group_middle[g] = lane_middle[LEADER];
    assign group_sum_valid[g] = lane_sum_valid[LEADER];
  end

  // Adder tree and slicer
  logic [30:0] total;

  for (genvar g = 0; g < GROUPS; g++) begin : g_valid
    assign sums_valid[g] = group_sum_valid[g];
  end

  ec_tree #(
    .CANCEL_LANES (CANCEL_LANES)
  ) u_tree (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lane_sums  (lane_sums),
    .sums_valid (sums_valid),
    .total      (total)
  );

  ec_slicer u_slicer (
    .clk         (clk),
    .rst_n       (rst_n),
    .pass_start  (pass_start),
    .pass_sample (pass_sample),
    .sample_q    (sample_q),
    .total       (total),
    .eq_valid    (eq_valid),
    .eq_sample   (eq_sample),
    .eq_decision (eq_decision)
  );

endmodule
