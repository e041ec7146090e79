// Error path. Each eq(n) is written to the delay memory at n mod 256 in the cycle after eq_valid, and
// eq(n - 192) is read in the next cycle and held. When a decision window closes, e10 is formed from the
// held eq(m) and the final decision, and a two-deep line of final decisions feeds feedback lane 0.
module ec_error (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        eq_valid,
  input  logic [13:0] eq_sample,
  input  logic        final_commit,
  input  logic        final_valid,
  input  logic [2:0]  final_code,
  output logic [9:0]  upd_next_e10,
  output logic [3:0]  final_symbol
);

  localparam logic [7:0] READ_AHEAD = 8'd64;

  logic [7:0]  write_address_q;
  logic        read_pending_q;
  logic        capture_q;
  logic [13:0] eq_old_q;
  // verilator lint_off UNUSEDSIGNAL
  // Only bits 13:0 of the delay memory and the quotient bits of the rounded error are used
  logic [31:0] ram_read_data;
  logic [14:0] error_rounded;
  // verilator lint_on UNUSEDSIGNAL
  logic [14:0] level;
  logic [3:0]  final_line_q;

  // eq(n) written at n mod 256, then eq(n - 192) read at (n + 1) + 63
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      read_pending_q  <= 1'b0;
      capture_q       <= 1'b0;
    end else begin
      if (eq_valid)
        write_address_q <= write_address_q + 8'd1;
      read_pending_q <= eq_valid;
      capture_q      <= read_pending_q;
    end
  end

  ec_sram_sp u_ram (
    .clk        (clk),
    .select     (eq_valid | read_pending_q),
    .write      (eq_valid),
    .address    (eq_valid ? write_address_q : write_address_q + READ_AHEAD - 8'd1),
    .write_data ({18'd0, eq_sample}),
    .write_mask ({32{1'b1}}),
    .read_data  (ram_read_data)
  );

  // read data straight into a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      eq_old_q <= '0;
    else if (capture_q)
      eq_old_q <= ram_read_data[13:0];
  end

  // e10 = (eq(m) - L(f) + 16) >> 5, with L(f) = 128 f - 448
  assign level         = {5'd0, final_code, 7'd0} - 15'd448;
  assign error_rounded = {eq_old_q[13], eq_old_q} - level + 15'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      upd_next_e10 <= '0;
    else if (final_commit && final_valid)
      upd_next_e10 <= error_rounded[14:5];
  end

  // final decisions of the last two closed windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_line_q <= '0;
      final_symbol <= '0;
    end else if (final_commit) begin
      final_line_q <= {final_valid, final_code};
      final_symbol <= final_line_q;
    end
  end

endmodule
