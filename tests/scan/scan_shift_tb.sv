// Scan shift through the eight chains of a gavarnie_ec netlist

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int STREAM = 64;
  localparam int MARKER = 33;

  int length [CHAINS];
  bit [CHAINS-1:0] invert;
  int longest = 0;
  int errors = 0;
  int first_error [CHAINS];
  int mismatches [CHAINS];

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         eq_valid;
  wire  [13:0] eq_sample;
  wire  [2:0]  eq_decision;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;

  gavarnie_ec dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_valid         (1'b0),
    .rx_sample        (12'd0),
    .tx_valid         (1'b0),
    .tx_symbol        (3'd0),
    .dec_early_valid  (1'b0),
    .dec_early_symbol (3'd0),
    .dec_final_valid  (1'b0),
    .dec_final_symbol (3'd0),
    .eq_valid         (eq_valid),
    .eq_sample        (eq_sample),
    .eq_decision      (eq_decision),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (1'b0),
    .haddr            (12'd0),
    .htrans           (2'd0),
    .hwrite           (1'b0),
    .hsize            (3'd2),
    .hwdata           (32'd0),
    .hready           (1'b1),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Both clocks run at the shift period, in phase, so one edge shifts every chain
  always #HALF_PERIOD begin
    clk = ~clk;
    hclk = ~hclk;
  end

  // 0011 repeated, with bit MARKER set so that no other shift count matches
  function automatic logic stream_bit(int index);
    return (index == MARKER) || (index % 4 >= 2);
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      invert[chain] = $test$plusargs($sformatf("invert%0d", chain));
      if (length[chain] > longest) longest = length[chain];
      first_error[chain] = -1;
      mismatches[chain] = 0;
    end

    // Resets act and are released before the first shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (2) @(negedge clk);

    // Shift. After rising edge number p, chain c shows the bit that went in at edge p - length + 1.
    scan_in = {CHAINS{stream_bit(0)}};
    for (int edge_count = 0; edge_count < longest + STREAM; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_count - length[chain] + 1;
        if (index >= 0 && index < STREAM && scan_out[chain] !== (stream_bit(index) ^ invert[chain])) begin
          mismatches[chain]++;
          if (first_error[chain] < 0) first_error[chain] = index;
        end
      end
      scan_in = {CHAINS{stream_bit(edge_count + 1)}};
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out after %0d shifts", chain, length[chain], STREAM,
                 length[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain, length[chain],
                 mismatches[chain], STREAM, first_error[chain]);
        errors++;
      end
    end
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d chains", errors);
    $finish;
  end

endmodule
