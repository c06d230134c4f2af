// Rate transcoder top: four receive lanes, four port paths and the register interface.
module rate_transcoder #(
  parameter int FIFO_DEPTH = 10
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_fclk0,
  input  logic         rx_fclk1,
  input  logic         rx_fclk2,
  input  logic         rx_fclk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [131:0] rx_data0,
  input  logic [131:0] rx_data1,
  input  logic [131:0] rx_data2,
  input  logic [131:0] rx_data3,
  input  logic         rx_valid0,
  input  logic         rx_valid1,
  input  logic         rx_valid2,
  input  logic         rx_valid3,
  output logic [256:0] tx_data0,
  output logic [256:0] tx_data1,
  output logic [256:0] tx_data2,
  output logic [256:0] tx_data3,
  output logic         tx_stuff0,
  output logic         tx_stuff1,
  output logic         tx_stuff2,
  output logic         tx_stuff3,
  output logic         tx_valid0,
  output logic         tx_valid1,
  output logic         tx_valid2,
  output logic         tx_valid3,
  input  logic         tx_strobe0,
  input  logic         tx_strobe1,
  input  logic         tx_strobe2,
  input  logic         tx_strobe3,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic         hwrite,
  input  logic         hready,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [22:0]  scan_in,
  output logic [22:0]  scan_out
);

  // PIN GROUPS
  logic [3:0]         rx_clk;
  logic [3:0]         rx_rst_n;
  logic [3:0][131:0]  rx_data;
  logic [3:0]         rx_valid;
  logic [3:0]         tx_strobe;
  logic [3:0][256:0]  tx_data;
  logic [3:0]         tx_stuff;
  logic [3:0]         tx_valid;

  assign rx_clk = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign rx_valid = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};
  assign tx_strobe = {tx_strobe3, tx_strobe2, tx_strobe1, tx_strobe0};

  assign tx_data0 = tx_data[0];
  assign tx_data1 = tx_data[1];
  assign tx_data2 = tx_data[2];
  assign tx_data3 = tx_data[3];
  assign tx_stuff0 = tx_stuff[0];
  assign tx_stuff1 = tx_stuff[1];
  assign tx_stuff2 = tx_stuff[2];
  assign tx_stuff3 = tx_stuff[3];
  assign tx_valid0 = tx_valid[0];
  assign tx_valid1 = tx_valid[1];
  assign tx_valid2 = tx_valid[2];
  assign tx_valid3 = tx_valid[3];

  // Scan chains are stitched after synthesis.
  assign scan_out = 23'd0;

  // RESETS
  logic       core_reset;
  logic       bus_reset_core;       // hresetn in core_clk
  logic       bus_reset;
  logic       core_reset_bus;       // core_rst_n in hclk
  logic [3:0] rx_reset;
  logic [3:0] rx_reset_core;        // rx_rst_nL in core_clk

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  reset_sync u_bus_reset_core (
    .clk(core_clk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .reset(bus_reset_core)
  );

  reset_sync u_bus_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .reset(bus_reset)
  );

  reset_sync u_core_reset_bus (
    .clk(hclk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .reset(core_reset_bus)
  );

  for (genvar l = 0; l < 4; l++) begin : g_rx_reset
    reset_sync u_rx_reset (
      .clk(rx_clk[l]),
      .rst_n(rx_rst_n[l]),
      .test_mode(test_mode),
      .reset(rx_reset[l])
    );

    reset_sync u_rx_reset_core (
      .clk(core_clk),
      .rst_n(rx_rst_n[l]),
      .test_mode(test_mode),
      .reset(rx_reset_core[l])
    );
  end

  // LANES AND PORTS
  logic [3:0]        lane_ready;
  logic [3:0][15:0]  drop_count;
  logic [3:0]        drop_counting;
  logic [3:0][6:0]   cfg_p;
  logic [3:0][6:0]   cfg_ramp;
  logic [3:0]        cmd_go;
  logic [3:0][1:0]   cmd_mode;
  logic [3:0][6:0]   cmd_target;
  logic [3:0]        busy;
  logic [3:0]        at_target;
  logic [3:0][1:0]   mode;
  logic [3:0]        wbank;
  logic [3:0]        rbank;
  logic [3:0][6:0]   cm;
  logic [3:0][6:0]   cm_target;
  logic [3:0][6:0]   frame_pos;
  logic [3:0][6:0]   bank0_level;
  logic [3:0][6:0]   bank1_level;
  logic [3:0][17:0]  last_seq;
  logic [3:0][1:0]   last_mode;
  logic [3:0]        event_sent;
  logic [3:0]        event_stuffed;
  logic [3:0]        event_empty;
  logic [3:0]        event_strobe_error;
  logic [3:0]        event_change_done;
  logic [3:0][1:0]   event_errors;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic         fifo_valid;
    logic [131:0] fifo_data;
    logic         fifo_take;

    rx_lane #(
      .FIFO_DEPTH(FIFO_DEPTH)
    ) u_lane (
      .rx_clk(rx_clk[l]),
      .rx_reset(rx_reset[l]),
      .rx_data(rx_data[l]),
      .rx_valid(rx_valid[l]),
      .core_clk(core_clk),
      .core_reset(core_reset),
      .lane_reset(rx_reset_core[l]),
      .fifo_take(fifo_take),
      .scan_en(scan_en),
      .fifo_valid(fifo_valid),
      .fifo_data(fifo_data),
      .lane_ready(lane_ready[l]),
      .drop_count(drop_count[l]),
      .drop_counting(drop_counting[l])
    );

    port_path u_port (
      .clk(core_clk),
      .scan_en(scan_en),
      .reset(core_reset),
      .lane_reset(!lane_ready[l]),
      .fifo_valid(fifo_valid),
      .fifo_data(fifo_data),
      .fifo_take(fifo_take),
      .tx_strobe(tx_strobe[l]),
      .tx_data(tx_data[l]),
      .tx_stuff(tx_stuff[l]),
      .tx_valid(tx_valid[l]),
      .cfg_p(cfg_p[l]),
      .cfg_ramp(cfg_ramp[l]),
      .cmd_go(cmd_go[l]),
      .cmd_mode(cmd_mode[l]),
      .cmd_target(cmd_target[l]),
      .busy(busy[l]),
      .at_target(at_target[l]),
      .mode(mode[l]),
      .wbank(wbank[l]),
      .rbank(rbank[l]),
      .cm(cm[l]),
      .cm_target(cm_target[l]),
      .frame_pos(frame_pos[l]),
      .bank0_level(bank0_level[l]),
      .bank1_level(bank1_level[l]),
      .last_seq(last_seq[l]),
      .last_mode(last_mode[l]),
      .event_sent(event_sent[l]),
      .event_stuffed(event_stuffed[l]),
      .event_empty(event_empty[l]),
      .event_strobe_error(event_strobe_error[l]),
      .event_change_done(event_change_done[l]),
      .event_errors(event_errors[l])
    );
  end

  // BUS SLAVE
  logic        core_ready;
  logic        core_idle;
  logic        core_start;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;

  ahb_slave u_slave (
    .clk(hclk),
    .reset(bus_reset),
    .hsel(hsel),
    .hwrite(hwrite),
    .hready(hready),
    .haddr(haddr),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .core_ready(core_ready),
    .core_idle(core_idle),
    .core_done(core_done),
    .core_error(core_error),
    .core_rdata(core_rdata),
    .core_start(core_start),
    .core_write(core_write),
    .core_addr(core_addr),
    .core_wdata(core_wdata)
  );

  // REGISTER HANDSHAKE
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  reg_bridge_bus u_bridge_bus (
    .clk(hclk),
    .reset(bus_reset || core_reset_bus),
    .start(core_start),
    .start_write(core_write),
    .start_addr(core_addr),
    .start_wdata(core_wdata),
    .core_ready(core_ready),
    .idle(core_idle),
    .done(core_done),
    .done_error(core_error),
    .done_rdata(core_rdata),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata)
  );

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;

  reg_bridge_core u_bridge_core (
    .clk(core_clk),
    .reset(core_reset || bus_reset_core),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_error(ack_error),
    .ack_rdata(ack_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata)
  );

  // CORE REGISTERS
  reg_file u_reg_file (
    .clk(core_clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .busy(busy),
    .at_target(at_target),
    .mode(mode),
    .wbank(wbank),
    .rbank(rbank),
    .lane_ready(lane_ready),
    .cm(cm),
    .cm_target(cm_target),
    .frame_pos(frame_pos),
    .bank0_level(bank0_level),
    .bank1_level(bank1_level),
    .last_seq(last_seq),
    .last_mode(last_mode),
    .drop_count(drop_count),
    .drop_counting(drop_counting),
    .event_sent(event_sent),
    .event_stuffed(event_stuffed),
    .event_empty(event_empty),
    .event_strobe_error(event_strobe_error),
    .event_change_done(event_change_done),
    .event_errors(event_errors),
    .cfg_p(cfg_p),
    .cfg_ramp(cfg_ramp),
    .cmd_go(cmd_go),
    .cmd_mode(cmd_mode),
    .cmd_target(cmd_target)
  );

endmodule
