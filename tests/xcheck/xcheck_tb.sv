// Four-state check that no control output of gavarnie_ec is unknown once its reset has acted

module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 32;
  localparam int SPACING = 12;
  localparam int WAIT_LIMIT = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        rx_valid = 1'b0;
  logic [11:0] rx_sample = '0;
  logic        tx_valid = 1'b0;
  logic [2:0]  tx_symbol = '0;
  logic        dec_early_valid = 1'b0;
  logic [2:0]  dec_early_symbol = '0;
  logic        dec_final_valid = 1'b0;
  logic [2:0]  dec_final_symbol = '0;
  wire         eq_valid;
  wire  [13:0] eq_sample;
  wire  [2:0]  eq_decision;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;

  gavarnie_ec dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_valid         (rx_valid),
    .rx_sample        (rx_sample),
    .tx_valid         (tx_valid),
    .tx_symbol        (tx_symbol),
    .dec_early_valid  (dec_early_valid),
    .dec_early_symbol (dec_early_symbol),
    .dec_final_valid  (dec_final_valid),
    .dec_final_symbol (dec_final_symbol),
    .eq_valid         (eq_valid),
    .eq_sample        (eq_sample),
    .eq_decision      (eq_decision),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hreadyout),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  always #3.571 clk = ~clk;

  initial begin
    #3.1;
    forever #10 hclk = ~hclk;
  end

  // Checks
  localparam int OUTPUTS = 7;
  string names [OUTPUTS];

  initial begin
    names[0] = "eq_valid";
    names[1] = "eq_decision";
    names[2] = "eq_sample";
    names[3] = "scan_out";
    names[4] = "hreadyout";
    names[5] = "hresp";
    names[6] = "hrdata";
  end

  bit  core_armed = 1'b0;
  bit  fabric_armed = 1'b0;
  int  unknowns [OUTPUTS];
  real first_unknown [OUTPUTS];
  int  samples_seen = 0;
  int  reads_seen = 0;
  int  stalls = 0;
  int  errors;

  function automatic void check(int output_index, logic [31:0] value);
    if ((^value) === 1'bx) begin
      if (unknowns[output_index] == 0) first_unknown[output_index] = $realtime;
      unknowns[output_index]++;
    end
  endfunction

  // A reset counts from the first checking edge after it was seen low, so that it has acted
  always @(negedge clk) begin
    if (core_armed) begin
      check(0, 32'(eq_valid));
      check(1, 32'(eq_decision));
      check(3, 32'(scan_out));
      if (eq_valid === 1'b1) begin
        check(2, 32'(eq_sample));
        samples_seen++;
      end
    end
    if (!rst_n) core_armed = 1'b1;
  end

  always @(negedge hclk) begin
    if (fabric_armed) begin
      check(4, 32'(hreadyout));
      check(5, 32'(hresp));
    end
    if (!hresetn) fabric_armed = 1'b1;
  end

  // Core traffic. The second core reset falls in the middle of the slots.
  task automatic slots(int count);
    for (int slot = 0; slot < count; slot++) begin
      for (int cycle = 0; cycle < SPACING; cycle++) begin
        @(negedge clk);
        rx_valid = (cycle == 0);
        rx_sample = 12'($urandom);
        tx_valid = (cycle == 2);
        tx_symbol = 3'($urandom);
        dec_early_valid = (cycle == 7);
        dec_early_symbol = 3'($urandom);
        dec_final_valid = (cycle == 8);
        dec_final_symbol = 3'($urandom);
      end
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Fabric traffic
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data);
    int waited = 0;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    htrans = 2'b00;
    hwdata = data;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    if (waited == WAIT_LIMIT) begin
      stalls++;
      $display("%0.1f ns: transfer at 0x%03h never completes", $realtime, address);
    end else if (!write && hresp === 1'b0) begin
      check(6, hrdata);
      reads_seen++;
    end
  endtask

  task automatic fabric_reset(int cycles);
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (cycles) @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic bus_traffic();
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b00;
    repeat (3) @(negedge hclk);
    transfer(1'b0, 12'h000, '0);
    transfer(1'b1, 12'h004, 32'd40);
    transfer(1'b0, 12'h004, '0);
    transfer(1'b0, 12'h00C, '0);
    transfer(1'b1, 12'h400, 32'h0001_2345);
    transfer(1'b0, 12'h400, '0);
    transfer(1'b0, 12'h010, '0);
    @(negedge hclk);
    hsel = 1'b0;
  endtask

  initial begin
    fork
      begin
        core_reset(4);
        slots(SLOTS / 2);
        core_reset(3);
        slots(SLOTS / 2);
      end
      begin
        fabric_reset(3);
        bus_traffic();
        fabric_reset(2);
        bus_traffic();
      end
    join
    repeat (SPACING) @(negedge clk);

    errors = stalls;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknowns[index] != 0) begin
        $display("%s unknown at %0d checks, first at %0.1f ns", names[index], unknowns[index],
                 first_unknown[index]);
        errors++;
      end
    end
    if (!core_armed || !fabric_armed || samples_seen == 0 || reads_seen == 0) begin
      $display("XCHECK FAIL: the run did not reach its checks (%0d results, %0d reads)", samples_seen,
               reads_seen);
    end else if (errors != 0) begin
      $display("XCHECK FAIL: %0d outputs unknown or transfers stuck", errors);
    end else begin
      $display("XCHECK PASS: %0d results and %0d register reads known", samples_seen, reads_seen);
    end
    $finish;
  end

  initial begin
    #100us;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
