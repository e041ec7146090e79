// Register reads of gavarnie_ec overtaken by a core reset

module reset_read_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_HALF_NS = 3.571;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_PHASE_NS = 3.1;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real CLK_DRIVE_DELAY_NS = 0.5;

  // An OKAY to a read that rst_n overtook must complete within this many hclk periods of the assertion
  localparam int OKAY_WINDOW_HCLK = 3;

  localparam real OFFSET_STEP_NS = 3.571;
  localparam real OFFSET_LAST_NS = 240.0;
  localparam real RESET_WIDTH_NS = 60.0;
  localparam int RESET_CLK_CYCLES = 4;
  localparam int SETTLE_HCLK_CYCLES = 40;
  localparam int WAIT_LIMIT = 100;
  localparam int SAMPLE_COUNT = 36;
  localparam int SAMPLE_SPACING = 12;

  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] SAMPLES_ADDRESS = 12'h010;
  localparam logic [31:0] CONTROL_VALUE = 32'h0000_00F3;
  localparam logic [31:0] CORE_RESET_FLAG = 32'h0000_0100;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [11:0] rx_sample = '0;
  wire         eq_valid;
  wire  [13:0] eq_sample;
  wire  [2:0]  eq_decision;

  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [7:0]  scan_out;

  // Single slave, so hready is its own hreadyout
  gavarnie_ec dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_valid         (rx_valid),
    .rx_sample        (rx_sample),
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

  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  int errors = 0;

  // Bus transfers
  task automatic address_phase(bit write, logic [11:0] address, output realtime address_edge,
                               output bit stalled);
    int waited = 0;
    @(posedge hclk);
    #(DRIVE_DELAY_NS);
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    stalled = (hreadyout !== 1'b1);
    address_edge = $realtime;
    if (stalled) begin
      hsel = 1'b0;
      htrans = IDLE;
    end
  endtask

  // The first cycle of an ERROR must be followed at once by the second, and an OKAY must not follow it
  task automatic data_phase(logic [31:0] write_data, output bit completed, output bit error_response,
                            output bit protocol_fault, output logic [31:0] read_data,
                            output realtime finish);
    bit error_started = 1'b0;
    int waited = 0;
    completed = 1'b0;
    error_response = 1'b0;
    protocol_fault = 1'b0;
    read_data = 'x;
    finish = 0.0;
    #(DRIVE_DELAY_NS);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write_data;
    while (!completed && waited < WAIT_LIMIT) begin
      @(posedge hclk);
      waited++;
      if ((^{hreadyout, hresp}) === 1'bx) begin
        protocol_fault = 1'b1;
      end else if (hreadyout) begin
        completed = 1'b1;
        error_response = hresp;
        read_data = hrdata;
        finish = $realtime;
        if (hresp != error_started) protocol_fault = 1'b1;
      end else if (error_started) begin
        protocol_fault = 1'b1;
      end else begin
        error_started = hresp;
      end
    end
  endtask

  task automatic transfer(bit write, logic [11:0] address, logic [31:0] write_data, output bit okay,
                          output logic [31:0] read_data);
    realtime address_edge, finish;
    bit stalled, completed, error_response, protocol_fault;
    address_phase(write, address, address_edge, stalled);
    if (stalled) begin
      $display("%0.3f ns: transfer at 0x%03h never leaves its address phase", $realtime, address);
      okay = 1'b0;
      return;
    end
    data_phase(write_data, completed, error_response, protocol_fault, read_data, finish);
    okay = completed && !protocol_fault && !error_response;
    if (!okay) begin
      $display("%0.3f ns: %s at 0x%03h: completed %0b, ERROR %0b, protocol fault %0b", $realtime,
               write ? "write" : "read", address, completed, error_response, protocol_fault);
    end
  endtask

  // Core reset
  task automatic core_reset();
    realtime start = $realtime;
    rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    while ($realtime - start < RESET_WIDTH_NS) @(posedge clk);
    #(CLK_DRIVE_DELAY_NS);
    rst_n = 1'b1;
  endtask

  task automatic send_samples(int count);
    for (int sample = 0; sample < count; sample++) begin
      @(posedge clk);
      #(CLK_DRIVE_DELAY_NS);
      rx_valid = 1'b1;
      rx_sample = 12'(37 * sample + 5);
      @(posedge clk);
      #(CLK_DRIVE_DELAY_NS);
      rx_valid = 1'b0;
      repeat (SAMPLE_SPACING - 2) @(posedge clk);
    end
    repeat (2 * SAMPLE_SPACING) @(posedge clk);
  endtask

  // Known value for each register
  task automatic set_up(string name, output bit okay, output logic [31:0] held);
    logic [31:0] ignored;
    bit written = 1'b1;
    if (name == "CONTROL") begin
      transfer(1'b1, CONTROL_ADDRESS, CONTROL_VALUE, written, ignored);
      transfer(1'b0, CONTROL_ADDRESS, '0, okay, held);
      okay = okay && written && held === CONTROL_VALUE;
    end else if (name == "STATUS") begin
      transfer(1'b0, STATUS_ADDRESS, '0, okay, held);
      okay = okay && (held & CORE_RESET_FLAG) != 0;
    end else begin
      send_samples(SAMPLE_COUNT);
      transfer(1'b0, SAMPLES_ADDRESS, '0, okay, held);
      okay = okay && held === 32'(SAMPLE_COUNT);
    end
    if (!okay) $display("%0.3f ns: %s set-up failed, read %08h", $realtime, name, held);
  endtask

  // Sweep results
  int raced_errors;
  int raced_okays;
  int early_okays;

  task automatic raced_read(string name, logic [11:0] address, logic [31:0] held, real offset);
    realtime address_edge, asserted, finish;
    bit stalled, completed, error_response, protocol_fault;
    logic [31:0] read_data;
    string outcome;
    string remark = "";
    bit failed = 1'b0;

    address_phase(1'b0, address, address_edge, stalled);
    if (stalled) begin
      $display("%-8s offset %7.3f ns  address phase never taken", name, offset);
      errors++;
      core_reset();
      return;
    end

    fork
      begin
        #(offset);
        asserted = $realtime;
        core_reset();
      end
      data_phase('0, completed, error_response, protocol_fault, read_data, finish);
    join

    if (!completed) begin
      outcome = "NONE";
      remark = "  no completion";
      failed = 1'b1;
    end else if (finish < asserted) begin
      // The read ended before rst_n fell, so it was not overtaken and has no window to meet
      outcome = error_response ? "ERROR" : "OKAY before";
      if (error_response) begin
        remark = "  ERROR before the reset";
        failed = 1'b1;
      end else if (read_data !== held) begin
        remark = $sformatf("  expected %08h", held);
        failed = 1'b1;
      end else begin
        early_okays++;
      end
    end else if (error_response) begin
      outcome = "ERROR";
      raced_errors++;
    end else begin
      outcome = "OKAY";
      raced_okays++;
      if (read_data !== held) begin
        remark = $sformatf("  expected %08h", held);
        failed = 1'b1;
      end
      if (finish - asserted >= OKAY_WINDOW_HCLK * HCLK_PERIOD_NS) begin
        remark = {remark, $sformatf("  OKAY later than %0d hclk periods after rst_n", OKAY_WINDOW_HCLK)};
        failed = 1'b1;
      end
    end
    if (protocol_fault) begin
      remark = {remark, "  not a valid AHB-Lite response"};
      failed = 1'b1;
    end
    if (failed) errors++;

    $display("%-8s offset %7.3f ns  %-11s data %08h  rst_n to completion %8.3f ns%s", name, offset,
             outcome, read_data, completed ? finish - asserted : 0.0, remark);
  endtask

  task automatic sweep(string name, logic [11:0] address);
    bit okay;
    logic [31:0] held;
    raced_errors = 0;
    raced_okays = 0;
    early_okays = 0;

    for (int step = 0; step * OFFSET_STEP_NS <= OFFSET_LAST_NS + 0.001; step++) begin
      set_up(name, okay, held);
      if (!okay) begin
        errors++;
        core_reset();
      end else begin
        raced_read(name, address, held, step * OFFSET_STEP_NS);
      end
      repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);
    end

    $display("%-8s %0d ERROR, %0d OKAY after rst_n, %0d OKAY before rst_n", name, raced_errors,
             raced_okays, early_okays);
    if (raced_errors == 0 || raced_okays == 0) begin
      $display("%-8s sweep misses the window: both ERROR and OKAY after rst_n are needed", name);
      errors++;
    end
  endtask

  initial begin
    fork
      core_reset();
      begin
        repeat (4) @(posedge hclk);
        #(DRIVE_DELAY_NS);
        hresetn = 1'b1;
      end
    join
    repeat (SETTLE_HCLK_CYCLES) @(posedge hclk);

    sweep("CONTROL", CONTROL_ADDRESS);
    sweep("STATUS", STATUS_ADDRESS);
    sweep("SAMPLES", SAMPLES_ADDRESS);

    if (errors == 0) $display("RESET READ PASS");
    else $display("RESET READ FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("RESET READ FAIL: %0d errors, watchdog expired", errors + 1);
    $finish;
  end

endmodule
