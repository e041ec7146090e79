// Transmit history. Every transmit strobe, and every level-0 symbol inserted after 20 quiet cycles, is
// written as one nibble at index t, and at each slot start t is pulled back to sigma when the two differ
// by more than one. In the two cycles after a slot start the filter and update symbols for the next slot
// are read, one word each, and held on filter_symbol and update_symbol until the following slot start.
module ec_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tx_valid,
  input  logic [2:0]  tx_symbol,
  input  logic        slot_start,
  input  logic        sigma_step,
  input  logic [11:0] sigma,
  input  logic [9:0]  delay,
  output logic [3:0]  filter_symbol,
  output logic [3:0]  update_symbol,
  output logic        tx_gap,
  output logic        tx_slip
);

  localparam logic [4:0]  GAP_EDGES   = 5'd20;
  localparam logic [11:0] FILTER_LEAD = 12'd2;
  localparam logic [11:0] UPDATE_LAG  = 12'd193;

  logic        tx_valid_q;
  logic [2:0]  tx_symbol_q;
  logic        started_q;
  logic [4:0]  quiet_q;
  logic        event_now;
  logic [3:0]  event_data;

  logic [10:0] t_q;
  logic signed [5:0] lead_q;
  logic signed [5:0] lead_before;
  logic signed [5:0] lead_next;
  logic [10:0] write_index;
  logic        slip;
  logic        forward;
  logic [11:0] floor_q;
  logic        floor_active_q;
  logic        floor_expired;

  logic [11:0] filter_index_q;
  logic [11:0] update_index_q;
  logic        read_filter_q;
  logic        read_update_q;
  logic        select_filter_q;
  logic        select_update_q;
  logic [31:0] read_q;
  logic        filter_missing;
  logic        update_missing;

  logic        head_valid_q;
  logic [10:0] head_index_q;
  logic [3:0]  head_data_q;
  logic        tail_valid_q;
  logic [10:0] tail_index_q;
  logic [3:0]  tail_data_q;
  logic        port_busy;
  logic        pop;

  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_mask;
  logic [31:0] ram_read_data;

  // transmit strobe flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid_q  <= 1'b0;
      tx_symbol_q <= '0;
    end else begin
      tx_valid_q  <= tx_valid;
      tx_symbol_q <= tx_symbol;
    end
  end

  // Gap insertion. quiet_q counts the edges since the last written symbol, so the 20th quiet edge is
  // judged when it holds 19.
  assign tx_gap     = started_q & ~tx_valid_q & (quiet_q == GAP_EDGES - 5'd1);
  assign event_now  = tx_valid_q | tx_gap;
  assign event_data = {tx_valid_q, tx_valid_q ? tx_symbol_q : 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      quiet_q   <= '0;
    end else begin
      if (tx_valid_q)
        started_q <= 1'b1;
      if (event_now)
        quiet_q <= '0;
      else if (started_q)
        quiet_q <= quiet_q + 5'd1;
    end
  end

  // Lead of t over sigma. A slot start compares t as it stood before its edge, and a symbol of that
  // same edge is written after the comparison, at the corrected t. The lead only saturates upward:
  // between two slot starts sigma moves by at most 12, so it stays above -14.
  always_comb begin
    lead_before = lead_q;
    if (sigma_step)
      lead_before = lead_before - 6'sd1;
    lead_next = lead_before;
    if (event_now && lead_before != 6'sd31)
      lead_next = lead_next + 6'sd1;
  end

  assign forward     = lead_before < -6'sd1;
  assign slip        = slot_start & (forward | (lead_before > 6'sd1));
  assign tx_slip     = slip;
  assign write_index = slip ? sigma[10:0] : t_q;

  // The floor stops mattering once sigma is 2,048 past it, before the 12-bit distance could wrap
  assign floor_expired = ((sigma - floor_q) >> 10) == 12'd2;

  // After reset sigma is -1, so the lead starts at 1. The floor starts active at 0, which also makes
  // every negative index read as missing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_q            <= '0;
      lead_q         <= 6'sd1;
      floor_q        <= '0;
      floor_active_q <= 1'b1;
    end else begin
      t_q <= write_index + {10'd0, event_now};
      if (slip)
        lead_q <= {5'd0, event_now};
      else
        lead_q <= lead_next;
      if (slip && forward) begin
        floor_q        <= sigma;
        floor_active_q <= 1'b1;
      end else if (floor_expired) begin
        floor_active_q <= 1'b0;
      end
    end
  end

  // read schedule: addresses at the slot start, reads in the next two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_index_q  <= '0;
      update_index_q  <= '0;
      read_filter_q   <= 1'b0;
      read_update_q   <= 1'b0;
      select_filter_q <= 1'b0;
      select_update_q <= 1'b0;
    end else begin
      if (slot_start) begin
        filter_index_q <= sigma + FILTER_LEAD - {2'd0, delay};
        update_index_q <= sigma - UPDATE_LAG - {2'd0, delay};
      end
      read_filter_q   <= slot_start;
      read_update_q   <= read_filter_q;
      select_filter_q <= read_update_q;
      select_update_q <= select_filter_q;
    end
  end

  // read data straight into a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_q <= '0;
    else if (read_update_q | select_filter_q)
      read_q <= ram_read_data;
  end

  // below the floor or below zero reads as missing
  assign filter_missing = floor_active_q & ((filter_index_q - floor_q) >= 12'd2048);
  assign update_missing = floor_active_q & ((update_index_q - floor_q) >= 12'd2048);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_symbol <= '0;
      update_symbol <= '0;
    end else begin
      if (select_filter_q)
        filter_symbol <= filter_missing ? 4'd0 : read_q[{filter_index_q[2:0], 2'b00} +: 4];
      if (select_update_q)
        update_symbol <= update_missing ? 4'd0 : read_q[{update_index_q[2:0], 2'b00} +: 4];
    end
  end

  // Write queue of two. Symbols wait while the two reads hold the port, and transmit strobes at least
  // 12 cycles apart never leave more than two waiting.
  assign port_busy = read_filter_q | read_update_q;
  assign pop       = head_valid_q & ~port_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_index_q <= '0;
      head_data_q  <= '0;
      tail_valid_q <= 1'b0;
      tail_index_q <= '0;
      tail_data_q  <= '0;
    end else if (head_valid_q && !pop) begin
      if (event_now) begin
        tail_valid_q <= 1'b1;
        tail_index_q <= write_index;
        tail_data_q  <= event_data;
      end
    end else if (tail_valid_q) begin
      head_valid_q <= 1'b1;
      head_index_q <= tail_index_q;
      head_data_q  <= tail_data_q;
      tail_valid_q <= event_now;
      tail_index_q <= write_index;
      tail_data_q  <= event_data;
    end else begin
      head_valid_q <= event_now;
      head_index_q <= write_index;
      head_data_q  <= event_data;
    end
  end

  // memory port
  assign ram_select     = port_busy | head_valid_q;
  assign ram_write      = ~port_busy;
  assign ram_address    = read_filter_q ? filter_index_q[10:3] :
                          read_update_q ? update_index_q[10:3] : head_index_q[10:3];
  assign ram_write_mask = {28'd0, 4'hF} << {head_index_q[2:0], 2'b00};

  ec_sram_sp u_ram (
    .clk        (clk),
    .select     (ram_select),
    .write      (ram_write),
    .address    (ram_address),
    .write_data ({8{head_data_q}}),
    .write_mask (ram_write_mask),
    .read_data  (ram_read_data)
  );

endmodule
