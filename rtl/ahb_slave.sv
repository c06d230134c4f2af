// AHB-Lite slave with the bus-domain registers, forwarding core registers to the handshake.
module ahb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        hsel,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        core_ready,
  input  logic        core_idle,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  output logic        core_start,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h5254_0100;

  // ADDRESS PHASE
  // The capture flops have no reset. In the first cycle of a reset they load whatever the
  // master drives (IDLE, since it is in reset too), which flushes an access from before the
  // reset. After that they hold an access captured while the synchronised reset is still
  // asserted, and it runs once the slave leaves reset.
  logic        phase_valid;
  logic        phase_write;
  logic [11:0] phase_addr;
  logic        phase_word;             // word size, aligned
  logic        reset_seen;
  logic        flush;
  logic        capture;

  always_ff @(posedge clk) begin
    reset_seen <= reset;
  end

  assign flush = reset && !reset_seen;
  assign capture = hready || flush;

  always_ff @(posedge clk) begin
    if (capture) begin
      phase_valid <= hsel && hready && htrans[1];
      phase_write <= hwrite;
      phase_addr <= haddr;
      phase_word <= (hsize == 3'd2) && (haddr[1:0] == 2'b00);
    end
  end

  // DECODE
  logic select_id;
  logic select_scratch;
  logic select_status;
  logic select_core;
  logic bad_access;

  assign select_id = (phase_addr[11:2] == 10'h000);
  assign select_scratch = (phase_addr[11:2] == 10'h001);
  assign select_status = (phase_addr[11:2] == 10'h002);
  assign select_core = (phase_addr[11:8] == 4'h1);
  assign bad_access = !phase_word
                   || !(select_id || select_scratch || select_status || select_core)
                   || (phase_write && (select_id || select_status))
                   || (select_core && !core_ready);

  // RESPONSE STATE
  logic error_tail;                    // second cycle of an ERROR response
  logic core_started;
  logic active;
  logic error_first;

  assign active = !reset && phase_valid && !error_tail;
  assign error_first = active && (bad_access || (select_core && core_done && core_error));

  always_ff @(posedge clk) begin
    if (reset) begin
      error_tail <= 1'b0;
    end else begin
      error_tail <= error_first;
    end
  end

  assign core_start = active && phase_word && select_core && core_ready && !core_started && core_idle;
  assign core_write = phase_write;
  assign core_addr = phase_addr;
  assign core_wdata = hwdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_started <= 1'b0;
    end else if (core_start) begin
      core_started <= 1'b1;
    end else if (core_done || error_first) begin
      core_started <= 1'b0;
    end
  end

  // OUTPUTS
  always_comb begin
    if (reset) begin
      hreadyout = !phase_valid;
      hresp = 1'b0;
    end else if (error_tail) begin
      hreadyout = 1'b1;
      hresp = 1'b1;
    end else if (!phase_valid) begin
      hreadyout = 1'b1;
      hresp = 1'b0;
    end else if (error_first) begin
      hreadyout = 1'b0;
      hresp = 1'b1;
    end else if (select_core) begin
      hreadyout = core_done;
      hresp = 1'b0;
    end else begin
      hreadyout = 1'b1;
      hresp = 1'b0;
    end
  end

  // BUS REGISTERS
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (reset) begin
      scratch <= '0;
    end else if (active && !bad_access && select_scratch && phase_write) begin
      scratch <= hwdata;
    end
  end

  always_comb begin
    if (select_core) begin
      hrdata = core_rdata;
    end else if (select_scratch) begin
      hrdata = scratch;
    end else if (select_status) begin
      hrdata = {31'd0, core_ready};
    end else begin
      hrdata = ID_VALUE;
    end
  end

endmodule
