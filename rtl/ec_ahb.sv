// AHB-Lite slave on hclk. Window accesses go straight to the fabric ports of the tap memories (reads
// with two wait states, writes with none); register accesses are carried to the core over a four-phase
// request and acknowledge handshake whose address, data and direction registers have no reset. The
// core's ready, busy and acknowledge levels come through ec_sync, and for three cycles after hresetn
// every access that depends on them waits until they have passed the synchronizers. Only the bus
// outputs and the handshake request are cleared asynchronously by hresetn. The registers that drive
// port A of the preload memory, and the state that decides a window write, change only at hclk edges.
module ec_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  // NONSEQ and SEQ are served alike
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // register handshake
  output logic        reg_request,
  output logic [2:0]  reg_address,
  output logic        reg_write,
  output logic [9:0]  reg_write_data,
  input  logic        reg_ack,
  input  logic [15:0] reg_read_data,
  input  logic        reg_error,
  input  logic        core_ready,
  input  logic        core_busy,

  // preload memory port A
  output logic        preload_select,
  output logic        preload_write,
  output logic [7:0]  preload_address,
  output logic [31:0] preload_write_data,
  input  logic [31:0] preload_read_data,

  // snapshot memory port B
  output logic        snapshot_select,
  output logic [7:0]  snapshot_address,
  input  logic [31:0] snapshot_read_data
);

  localparam logic [1:0] REGION_REGISTERS = 2'b00;
  localparam logic [1:0] REGION_PRELOAD   = 2'b01;
  localparam logic [1:0] REGION_SNAPSHOT  = 2'b10;

  localparam logic [7:0] LAST_REGISTER = 8'd4;
  localparam logic [7:0] WORD_SAMPLES  = 8'd4;
  localparam logic [2:0] WORD_COMMAND  = 3'd2;

  localparam logic [2:0] S_IDLE      = 3'd0;
  localparam logic [2:0] S_HOLD      = 3'd1;
  localparam logic [2:0] S_REQUEST   = 3'd2;
  localparam logic [2:0] S_READ      = 3'd3;
  localparam logic [2:0] S_CAPTURE   = 3'd4;
  localparam logic [2:0] S_ERROR     = 3'd5;
  localparam logic [2:0] S_ERROR_END = 3'd6;

  logic [2:0]  state_q;
  logic [2:0]  state_d;
  logic [1:0]  region_q;
  logic        write_q;
  logic [7:0]  index_q;
  logic        write_now_q;
  logic        write_now_d;
  logic        request_q;
  logic        request_d;
  logic        start_request;
  logic        command_pending_q;
  logic [1:0]  settle_q;
  logic        settled;

  logic        bus_ready;
  logic        ack_sync;
  logic        ready_sync;
  logic        busy_sync;
  logic        handshake_free;
  logic        blocked;

  logic        accept;
  logic [1:0]  region_in;
  logic [7:0]  index_in;
  logic        static_error;
  logic        decide;
  logic [1:0]  candidate_region;
  logic        candidate_write;
  logic        capture_register;
  logic        capture_memory;

  // Core levels into hclk. Acknowledge and busy leave reset high, so after hresetn no request starts
  // before an old acknowledge has been seen low.
  ec_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .async_in (reg_ack),
    .sync_out (ack_sync)
  );

  ec_sync #(
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  ec_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk      (hclk),
    .reset_n  (hresetn),
    .async_in (core_busy),
    .sync_out (busy_sync)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      settle_q <= '0;
    else if (!settled)
      settle_q <= settle_q + 2'd1;
  end

  assign settled        = (settle_q == 2'd3);
  assign handshake_free = ~request_q & ~ack_sync;
  assign blocked        = command_pending_q | busy_sync;

  // address phase decode
  // bus_ready equals hreadyout outside reset, but it does not rise asynchronously with hresetn
  assign bus_ready = (state_q == S_IDLE) | (state_q == S_ERROR_END);
  assign accept    = hsel & hready & htrans[1] & bus_ready;
  assign region_in = haddr[11:10];
  assign index_in  = haddr[9:2];

  assign static_error = (hsize != 3'd2) || (haddr[1:0] != 2'b00) || (region_in == 2'b11) ||
                        (region_in == REGION_REGISTERS && index_in > LAST_REGISTER) ||
                        (region_in == REGION_REGISTERS && hwrite && index_in == WORD_SAMPLES) ||
                        (region_in == REGION_SNAPSHOT && hwrite);

  // A held transfer is decided again every cycle until the synchronizers have settled and, for a
  // register access, the previous handshake has ended
  assign decide           = (accept & ~static_error) | (state_q == S_HOLD);
  assign candidate_region = (state_q == S_HOLD) ? region_q : region_in;
  assign candidate_write  = (state_q == S_HOLD) ? write_q : hwrite;

  always_comb begin
    state_d          = state_q;
    write_now_d      = 1'b0;
    request_d        = request_q;
    start_request    = 1'b0;
    capture_register = 1'b0;
    capture_memory   = 1'b0;
    case (state_q)
      S_IDLE, S_ERROR_END, S_HOLD: begin
        if (state_q != S_HOLD)
          state_d = S_IDLE;
        if (accept && static_error) begin
          state_d = S_ERROR;
        end else if (decide) begin
          if (!settled) begin
            state_d = S_HOLD;
          end else if (candidate_region == REGION_REGISTERS) begin
            if (!ready_sync) begin
              state_d = S_ERROR;
            end else if (state_q == S_HOLD && handshake_free) begin
              state_d       = S_REQUEST;
              request_d     = 1'b1;
              start_request = 1'b1;
            end else begin
              state_d = S_HOLD;
            end
          end else if (candidate_region == REGION_PRELOAD && candidate_write) begin
            if (blocked) begin
              state_d = S_ERROR;
            end else begin
              state_d     = S_IDLE;
              write_now_d = 1'b1;
            end
          end else if (candidate_region == REGION_SNAPSHOT && blocked) begin
            state_d = S_ERROR;
          end else begin
            state_d = S_READ;
          end
        end
      end
      S_REQUEST: begin
        if (ack_sync) begin
          request_d        = 1'b0;
          capture_register = 1'b1;
          state_d          = reg_error ? S_ERROR : S_IDLE;
        end else if (!ready_sync) begin
          request_d = 1'b0;
          state_d   = S_ERROR;
        end
      end
      S_READ: begin
        state_d = S_CAPTURE;
      end
      S_CAPTURE: begin
        capture_memory = 1'b1;
        state_d        = S_IDLE;
      end
      default: begin
        state_d = S_ERROR_END;
      end
    endcase
  end

  // bus outputs and request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      request_q <= 1'b0;
    end else begin
      hreadyout <= (state_d == S_IDLE) || (state_d == S_ERROR_END);
      hresp     <= (state_d == S_ERROR) || (state_d == S_ERROR_END);
      request_q <= request_d;
    end
  end

  // State and window write are cleared at the first hclk edge in reset. An asynchronous clear would
  // change the preload memory's select and write enable inside its setup window, and an asynchronous
  // change of the state or of the pending command could open a window write that was never issued.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state_q           <= S_IDLE;
      write_now_q       <= 1'b0;
      command_pending_q <= 1'b0;
    end else begin
      state_q           <= state_d;
      write_now_q       <= write_now_d;
      command_pending_q <= (start_request & write_q & (index_q[2:0] == WORD_COMMAND)) |
                           (command_pending_q & ~handshake_free);
    end
  end

  // Address phase registers have no reset, because index_q addresses the preload memory
  always_ff @(posedge hclk) begin
    if (accept) begin
      region_q <= region_in;
      write_q  <= hwrite;
      index_q  <= index_in;
    end
  end

  // Handshake address, data and direction have no reset and change only when a request starts, so
  // a fabric reset during a request leaves them as issued
  always_ff @(posedge hclk) begin
    if (start_request) begin
      reg_address    <= index_q[2:0];
      reg_write      <= write_q;
      reg_write_data <= hwdata[9:0];
    end
  end

  assign reg_request = request_q;

  // read data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      hrdata <= '0;
    else if (capture_register)
      hrdata <= {16'd0, reg_read_data};
    else if (capture_memory)
      hrdata <= (region_q == REGION_PRELOAD) ? preload_read_data : snapshot_read_data;
  end

  // window ports
  assign preload_select     = write_now_q | (state_q == S_READ && region_q == REGION_PRELOAD);
  assign preload_write      = write_now_q;
  assign preload_address    = index_q;
  assign preload_write_data = hwdata;
  assign snapshot_select    = (state_q == S_READ) && (region_q == REGION_SNAPSHOT);
  assign snapshot_address   = index_q;

endmodule
