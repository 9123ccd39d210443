// Top reset X check

`timescale 1ps/1ps

module ingress_cluster_xprop_tb;
  localparam int PORTS = 8;
  localparam int CORE_PERIOD = 640;
  localparam int RX_PERIOD = 1280;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 2;
  localparam int RX_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 600;

  logic             core_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic             rst_n = 1'b0;
  logic             cfg_rst_n = 1'b0;
  logic [PORTS-1:0] rx_rst_n = '0;
  logic             released = 1'b0;

  wire                    cfg_clk_out;
  wire  [31:0]            scan_out;
  wire  [PORTS-1:0]       credit_init;
  wire  [PORTS-1:0]       credit_valid;
  wire  [PORTS-1:0][3:0]  credit_vl;
  wire  [PORTS-1:0]       eg_desc_valid;
  wire  [PORTS-1:0][5:0]  eg_desc_cell;
  wire  [PORTS-1:0][7:0]  eg_desc_words;
  wire  [PORTS-1:0][3:0]  eg_desc_vl;
  wire  [PORTS-1:0][4:0]  eg_desc_port;
  wire  [PORTS-1:0]       eg_rd_ready;
  wire  [PORTS-1:0]       eg_rdata_valid;
  wire  [PORTS-1:0][255:0] eg_rdata;
  wire  [PORTS-1:0][5:0]  eg_rdata_link;
  wire                    axi_awready;
  wire                    axi_wready;
  wire                    axi_bvalid;
  wire  [1:0]             axi_bresp;
  wire                    axi_arready;
  wire                    axi_rvalid;
  wire  [31:0]            axi_rdata;
  wire  [1:0]             axi_rresp;

  // Connect one port with idle lanes and egress
`define XPROP_PORT(p) \
    .rx_clk``p          (rx_clk[p]), \
    .rx``p``_rst_n        (rx_rst_n[p]), \
    .rx``p``_lane_data    (256'b0), \
    .rx``p``_lane_start   (4'b0), \
    .rx``p``_lane_marker  (4'b0), \
    .credit``p``_init     (credit_init[p]), \
    .credit``p``_valid    (credit_valid[p]), \
    .credit``p``_vl       (credit_vl[p]), \
    .eg``p``_desc_valid   (eg_desc_valid[p]), \
    .eg``p``_desc_ready   (1'b0), \
    .eg``p``_desc_cell    (eg_desc_cell[p]), \
    .eg``p``_desc_words   (eg_desc_words[p]), \
    .eg``p``_desc_vl      (eg_desc_vl[p]), \
    .eg``p``_desc_port    (eg_desc_port[p]), \
    .eg``p``_rd_valid     (1'b0), \
    .eg``p``_rd_ready     (eg_rd_ready[p]), \
    .eg``p``_rd_cell      (6'b0), \
    .eg``p``_rd_word      (3'b0), \
    .eg``p``_rd_free      (1'b0), \
    .eg``p``_rdata_valid  (eg_rdata_valid[p]), \
    .eg``p``_rdata        (eg_rdata[p]), \
    .eg``p``_rdata_link   (eg_rdata_link[p]),

  // Hold every data input idle
  ingress_cluster dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_clk_out   (cfg_clk_out),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (32'b0),
    .scan_out      (scan_out),
    `XPROP_PORT(0)
    `XPROP_PORT(1)
    `XPROP_PORT(2)
    `XPROP_PORT(3)
    `XPROP_PORT(4)
    `XPROP_PORT(5)
    `XPROP_PORT(6)
    `XPROP_PORT(7)
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'b0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'b0),
    .axi_wstrb     (4'b0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'b0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );
`undef XPROP_PORT

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  // Name the control outputs
  localparam int TOP_CONTROLS = 10;
  localparam int PORT_CONTROLS = 5;
  localparam int CONTROLS = TOP_CONTROLS + PORTS * PORT_CONTROLS;
  localparam string TOP_NAMES [TOP_CONTROLS] = '{
    "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp[0]", "axi_bresp[1]",
    "axi_arready", "axi_rvalid", "axi_rresp[0]", "axi_rresp[1]", "cfg_clk_out"
  };
  localparam string PORT_NAMES [PORT_CONTROLS] = '{
    "credit%0d_init", "credit%0d_valid", "eg%0d_desc_valid", "eg%0d_rd_ready", "eg%0d_rdata_valid"
  };

  function automatic string name_of(int index);
    if (index < TOP_CONTROLS) return TOP_NAMES[index];
    index -= TOP_CONTROLS;
    return $sformatf(PORT_NAMES[index % PORT_CONTROLS], index / PORT_CONTROLS);
  endfunction

  wire [CONTROLS-1:0] controls;
  assign controls[TOP_CONTROLS-1:0] = {cfg_clk_out, axi_rresp, axi_rvalid, axi_arready,
                                       axi_bresp, axi_bvalid, axi_wready, axi_awready};
  for (genvar p = 0; p < PORTS; p++) begin : port_controls
    assign controls[TOP_CONTROLS + PORT_CONTROLS * p +: PORT_CONTROLS] =
      {eg_rdata_valid[p], eg_rd_ready[p], eg_desc_valid[p], credit_valid[p], credit_init[p]};
  end

  // Release each reset after its minimum length
  initial begin
    $display("xprop: rst_n low for %0d core_clk cycles, cfg_rst_n for %0d cfg_clk cycles, rx_rst_n for %0d rx_clk cycles",
             CORE_RESET_CYCLES, CFG_RESET_CYCLES, RX_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) rst_n = 1'b1;
        $display("xprop: rst_n released at %0t ps", $time);
      end
      begin
        // Count cfg_clk, which runs only after rst_n
        wait (rst_n && cfg_clk_out === 1'b0);
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk_out);
        @(negedge cfg_clk_out) cfg_rst_n = 1'b1;
        $display("xprop: cfg_rst_n released at %0t ps", $time);
      end
      begin
        repeat (RX_RESET_CYCLES) @(posedge rx_clk[0]);
        @(negedge rx_clk[0]) rx_rst_n = '1;
        $display("xprop: rx_rst_n of all %0d ports released at %0t ps", PORTS, $time);
      end
    join
    released = 1'b1;
    $display("xprop: every reset released at %0t ps", $time);
  end

  // Check every control output at each core_clk cycle after release
  initial begin
    int unknown [CONTROLS];
    int failures;

    // Confirm that the run starts from unknown state
    #1;
    failures = 0;
    for (int index = 0; index < CONTROLS; index++)
      if ($isunknown(controls[index])) failures++;
    $display("xprop: %0d of %0d control outputs unknown at the start", failures, CONTROLS);

    wait (released);
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0)
            $display("xprop: %s is %b in cycle %0d after release", name_of(index), controls[index], cycle);
          unknown[index]++;
        end
      if (cycle % 100 == 0) $display("xprop: cycle %0d of %0d", cycle, RUN_CYCLES);
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (unknown[index] != 0) begin
        $display("xprop: FAIL %s unknown in %0d of %0d cycles", name_of(index), unknown[index], RUN_CYCLES);
        failures++;
      end
    if (failures != 0) $error("xprop: FAIL, %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    else $display("xprop: PASS, %0d control outputs known for %0d cycles after reset", CONTROLS, RUN_CYCLES);
    $finish;
  end
endmodule
