// Core-side control of Gavarnie-EC. The rx_valid edge flop accepts a sample when RUN is active and no
// pass is running, and its Q starts the lanes' pass with no further register; while RUN is off the tap
// port's requests start rotate-only passes instead. Decision strobes are attributed to the window from
// edge 6 of a slot to edge 5 of the next, and each closing window hands its final decision to ec_error,
// whose e10 is applied in the pass two slots after the decision was taken. The configuration and status
// registers live here and are served over the four-phase handshake from ec_ahb.
module ec_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  input  logic [11:0] rx_sample,
  input  logic        dec_early_valid,
  input  logic [2:0]  dec_early_symbol,
  input  logic        dec_final_valid,
  input  logic [2:0]  dec_final_symbol,

  // lane array
  output logic        pass_start,
  output logic        pass_sample,
  output logic [11:0] sample_q,
  output logic [3:0]  early13,
  output logic [3:0]  early_window,
  output logic        upd_next_enable,
  output logic        upd_next_enable_d,
  output logic [3:0]  upd_next_step,

  // tap port
  output logic        pass_step,
  output logic        pass_last,
  output logic        command_start,
  output logic        command_snapshot,
  input  logic        pass_request,
  input  logic        busy,
  input  logic        busy_next,

  // transmit history
  output logic        slot_start,
  output logic        sigma_step,
  output logic [11:0] sigma,
  output logic [9:0]  delay,
  input  logic        tx_gap,
  input  logic        tx_slip,

  // error
  output logic        final_commit,
  output logic        final_valid,
  output logic [2:0]  final_code,

  // register handshake
  input  logic        reg_request,
  input  logic [2:0]  reg_address,
  input  logic        reg_write,
  input  logic [9:0]  reg_write_data,
  output logic        reg_ack,
  output logic [15:0] reg_read_data,
  output logic        reg_error,
  output logic        core_ready
);

  localparam logic [2:0] ADDR_CONTROL = 3'd0;
  localparam logic [2:0] ADDR_DELAY   = 3'd1;
  localparam logic [2:0] ADDR_COMMAND = 3'd2;
  localparam logic [2:0] ADDR_STATUS  = 3'd3;
  localparam logic [2:0] ADDR_SAMPLES = 3'd4;

  localparam logic [15:0] EARLY_FIRST_SLOT = 16'd12;
  localparam logic [15:0] FINAL_FIRST_SLOT = 16'd192;

  // configuration and status
  logic        run_q;
  logic        adapt_q;
  logic [3:0]  step_q;
  logic [9:0]  delay_q;
  logic [8:1]  flags_q;
  logic [15:0] samples_q;

  // pass timing
  logic        accept_d;
  logic        accept_q;
  logic        rotate_d;
  logic        rotate_q;
  logic        drop_d;
  logic        drop_q;
  logic        pass_sample_q;
  logic        running_q;
  logic [3:0]  pass_step_q;
  logic        pass_free;
  logic        run_active_q;

  // slot timing and indices
  logic [3:0]  slot_edge_q;
  logic        early_ready_q;
  logic        final_ready_q;
  logic [11:0] sigma_q;

  // decision inputs and windows
  logic        early_in_valid_q;
  logic [2:0]  early_in_code_q;
  logic        final_in_valid_q;
  logic [2:0]  final_in_code_q;
  logic        rollover;
  logic        window_early_ok_q;
  logic        window_final_ok_q;
  logic        early_seen_q;
  logic        early_taken_q;
  logic        early_arrived_q;
  logic        early_on_time_q;
  logic [2:0]  early_code_q;
  logic        final_seen_q;
  logic [2:0]  final_code_q;
  logic        early_late_set;
  logic        early_missing_set;
  logic        final_missing_set;
  logic        extra_set;

  // update schedule
  logic        update_valid_q;
  logic        update_valid_d;
  logic        update_enable_q;

  // handshake
  logic        request_sync;
  logic        armed_q;
  logic        ack_q;
  logic        serve;
  logic        write_control;
  logic        write_delay;
  logic        write_command;
  logic        write_status;
  logic        command_legal;
  logic        command_error;
  logic [9:0]  delay_clamped;
  logic [15:0] read_value;
  logic [8:1]  flags_set;
  logic [8:1]  flags_clear;
  logic        adapt_d;

  // pass start
  assign pass_start = accept_q | rotate_q;
  assign pass_step  = pass_start | running_q;
  assign pass_last  = running_q & (pass_step_q == 4'd11);
  assign pass_free  = ~pass_start & (~running_q | pass_last);

  // RUN takes effect only between passes or at a pass's last step
  assign accept_d = rx_valid & pass_free & run_q;
  assign drop_d   = rx_valid & ~pass_free & run_active_q;
  assign rotate_d = pass_request & pass_free & ~run_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q      <= 1'b0;
      rotate_q      <= 1'b0;
      drop_q        <= 1'b0;
      pass_sample_q <= 1'b0;
      run_active_q  <= 1'b1;
    end else begin
      accept_q <= accept_d;
      rotate_q <= rotate_d;
      drop_q   <= drop_d;
      if (accept_d | rotate_d)
        pass_sample_q <= accept_d;
      if (pass_free)
        run_active_q <= run_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_q <= '0;
    else if (accept_d)
      sample_q <= rx_sample;
  end

  assign pass_sample = pass_sample_q;

  // step counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q   <= 1'b0;
      pass_step_q <= '0;
    end else if (pass_start) begin
      running_q   <= 1'b1;
      pass_step_q <= 4'd1;
    end else if (running_q) begin
      running_q   <= ~pass_last;
      pass_step_q <= pass_step_q + 4'd1;
    end
  end

  // Slot edge count saturates at 15, and it leaves reset at 15 so that no window opens before sample 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_edge_q <= 4'd15;
    else if (accept_d)
      slot_edge_q <= '0;
    else if (slot_edge_q != 4'd15)
      slot_edge_q <= slot_edge_q + 4'd1;
  end

  // Sample and symbol indices. The ready flags remember that slot 12 and slot 192 have been reached,
  // because the sample count wraps. sigma_q holds the index of the latest strobe taken, so it leaves reset
  // at -1 and holds sigma(n) in the cycle after sample n's edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_q     <= '0;
      early_ready_q <= 1'b0;
      final_ready_q <= 1'b0;
      sigma_q       <= '1;
    end else begin
      if (accept_d) begin
        samples_q <= samples_q + 16'd1;
        if (samples_q == EARLY_FIRST_SLOT)
          early_ready_q <= 1'b1;
        if (samples_q == FINAL_FIRST_SLOT)
          final_ready_q <= 1'b1;
      end
      if (accept_d | drop_d)
        sigma_q <= sigma_q + 12'd1;
    end
  end

  assign slot_start = accept_q;
  assign sigma_step = accept_q | drop_q;
  assign sigma      = sigma_q;
  assign delay      = delay_q;

  // decision input flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_in_valid_q <= 1'b0;
      early_in_code_q  <= '0;
      final_in_valid_q <= 1'b0;
      final_in_code_q  <= '0;
    end else begin
      early_in_valid_q <= dec_early_valid;
      early_in_code_q  <= dec_early_symbol;
      final_in_valid_q <= dec_final_valid;
      final_in_code_q  <= dec_final_symbol;
    end
  end

  // A strobe is judged in the cycle after its edge, when slot_edge_q holds that edge's number. The window
  // of slot n opens with the strobe sampled at edge 6 and runs to edge 5 of slot n + 1.
  assign rollover = (slot_edge_q == 4'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_early_ok_q <= 1'b0;
      window_final_ok_q <= 1'b0;
      early_seen_q      <= 1'b0;
      early_taken_q     <= 1'b0;
      early_arrived_q   <= 1'b0;
      early_on_time_q   <= 1'b0;
      early_code_q      <= '0;
      final_seen_q      <= 1'b0;
      final_code_q      <= '0;
    end else if (rollover) begin
      window_early_ok_q <= early_ready_q;
      window_final_ok_q <= final_ready_q;
      early_seen_q      <= early_in_valid_q;
      early_taken_q     <= early_in_valid_q;
      early_arrived_q   <= early_in_valid_q;
      early_on_time_q   <= early_in_valid_q;
      early_code_q      <= early_in_code_q;
      final_seen_q      <= final_in_valid_q;
      final_code_q      <= final_in_code_q;
    end else begin
      // A strobe sampled at the next sample's edge 0 is discarded but still counts as arrived
      if (early_in_valid_q && (slot_edge_q > 4'd6 || slot_edge_q == 4'd0))
        early_arrived_q <= 1'b1;
      if (early_in_valid_q && !early_seen_q) begin
        early_seen_q    <= 1'b1;
        early_taken_q   <= (slot_edge_q > 4'd6);
        early_on_time_q <= (slot_edge_q > 4'd6) && (slot_edge_q < 4'd11);
        early_code_q    <= early_in_code_q;
      end
      if (final_in_valid_q && !final_seen_q) begin
        final_seen_q <= 1'b1;
        final_code_q <= final_in_code_q;
      end
    end
  end

  // window flags, negative indices set nothing
  always_comb begin
    early_late_set    = 1'b0;
    early_missing_set = 1'b0;
    final_missing_set = 1'b0;
    extra_set         = 1'b0;
    if (rollover) begin
      early_missing_set = window_early_ok_q & ~early_arrived_q;
      final_missing_set = window_final_ok_q & ~final_seen_q;
    end else begin
      if (early_in_valid_q && window_early_ok_q) begin
        if (early_seen_q)
          extra_set = 1'b1;
        else if (slot_edge_q < 4'd6 || slot_edge_q > 4'd10)
          early_late_set = 1'b1;
      end
      if (final_in_valid_q && window_final_ok_q && final_seen_q)
        extra_set = 1'b1;
    end
  end

  assign early13      = {window_early_ok_q & early_on_time_q, early_code_q};
  assign early_window = {window_early_ok_q & early_taken_q, early_code_q};

  // closing window to ec_error
  assign final_commit = rollover;
  assign final_valid  = window_final_ok_q & final_seen_q;
  assign final_code   = final_code_q;

  // Update for the next pass. The lanes' group registers load these flops at every edge without a step,
  // so the D side already sees a command taken or ending at the same edge.
  assign update_valid_d = rollover ? final_valid : update_valid_q;
  assign adapt_d        = write_control ? reg_write_data[1] : adapt_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid_q  <= 1'b0;
      update_enable_q <= 1'b0;
    end else begin
      update_valid_q  <= update_valid_d;
      update_enable_q <= upd_next_enable_d;
    end
  end

  assign upd_next_enable_d = update_valid_d & adapt_d & ~busy_next;
  assign upd_next_enable   = update_enable_q;
  assign upd_next_step   = step_q;

  // Request synchronizer leaves reset high, so a request raised before the core left reset is never
  // served: the core arms only after it has seen the request low.
  ec_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .async_in (reg_request),
    .sync_out (request_sync)
  );

  // A command taken at the edge that starts a pass does not own that pass, which may still adapt
  assign serve = request_sync & armed_q & ~ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      ack_q   <= 1'b0;
    end else begin
      if (!request_sync)
        armed_q <= 1'b1;
      if (serve)
        ack_q <= 1'b1;
      else if (!request_sync)
        ack_q <= 1'b0;
    end
  end

  assign reg_ack    = ack_q;
  assign core_ready = armed_q;

  // register writes
  assign write_control = serve & reg_write & (reg_address == ADDR_CONTROL);
  assign write_delay   = serve & reg_write & (reg_address == ADDR_DELAY);
  assign write_command = serve & reg_write & (reg_address == ADDR_COMMAND);
  assign write_status  = serve & reg_write & (reg_address == ADDR_STATUS);

  assign command_legal    = (reg_write_data[0] ^ reg_write_data[1]) & ~busy;
  assign command_error    = write_command & (reg_write_data[1] | reg_write_data[0]) & ~command_legal;
  assign command_start    = write_command & command_legal;
  assign command_snapshot = reg_write_data[1];

  always_comb begin
    if (reg_write_data[9:0] < 10'd16)
      delay_clamped = 10'd16;
    else if (reg_write_data[9:0] > 10'd1000)
      delay_clamped = 10'd1000;
    else
      delay_clamped = reg_write_data[9:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q   <= 1'b1;
      adapt_q <= 1'b0;
      step_q  <= '0;
      delay_q <= 10'd16;
    end else begin
      if (write_control) begin
        run_q   <= reg_write_data[0];
        adapt_q <= reg_write_data[1];
        step_q  <= reg_write_data[7:4];
      end
      if (write_delay)
        delay_q <= delay_clamped;
    end
  end

  // sticky flags, a set wins over a clear in the same cycle
  assign flags_set   = {1'b0, extra_set, final_missing_set, early_missing_set, early_late_set,
                        tx_gap, tx_slip, drop_q};
  assign flags_clear = write_status ? reg_write_data[8:1] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flags_q <= 8'h80;
    else
      flags_q <= (flags_q & ~flags_clear) | flags_set;
  end

  // read data and response
  always_comb begin
    case (reg_address)
      ADDR_CONTROL: read_value = {8'd0, step_q, 2'd0, adapt_q, run_q};
      ADDR_DELAY:   read_value = {6'd0, delay_q};
      ADDR_STATUS:  read_value = {7'd0, flags_q, busy};
      ADDR_SAMPLES: read_value = samples_q;
      default:      read_value = '0;
    endcase
  end

  // No reset here. An acknowledge that is already in the bus side's synchronizer when rst_n falls
  // still completes the access, so the word it returns must stay as read until the request falls.
  always_ff @(posedge clk) begin
    if (serve) begin
      reg_read_data <= read_value;
      reg_error     <= command_error;
    end
  end

endmodule
