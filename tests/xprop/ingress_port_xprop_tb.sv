// Partition reset X check

`timescale 1ps/1ps

module ingress_port_xprop_tb;
  localparam int CORE_PERIOD = 640;
  localparam int RX_PERIOD = 1280;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RX_RESET_CYCLES = 2;
  localparam int RUN_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic         released = 1'b0;

  wire          credit_init;
  wire          credit_valid;
  wire  [3:0]   credit_vl;
  wire          eg_desc_valid;
  wire  [5:0]   eg_desc_cell;
  wire  [7:0]   eg_desc_words;
  wire  [3:0]   eg_desc_vl;
  wire  [4:0]   eg_desc_port;
  wire          eg_rd_ready;
  wire          lookup_req_valid;
  wire  [63:0]  lookup_req_prefix;
  wire          buf_wr_valid;
  wire  [8:0]   buf_wr_addr;
  wire  [255:0] buf_wr_data;
  wire          buf_rd_valid;
  wire  [8:0]   buf_rd_addr;
  wire  [5:0]   buf_rd_link;
  wire  [7:0]   stat_event;
  wire  [3:0]   scan_out;

  // Hold every data input idle
  ingress_port dut (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'b0),
    .scan_out          (scan_out),
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .rx_lane_data      (256'b0),
    .rx_lane_start     (4'b0),
    .rx_lane_marker    (4'b0),
    .credit_init       (credit_init),
    .credit_valid      (credit_valid),
    .credit_vl         (credit_vl),
    .eg_desc_valid     (eg_desc_valid),
    .eg_desc_ready     (1'b0),
    .eg_desc_cell      (eg_desc_cell),
    .eg_desc_words     (eg_desc_words),
    .eg_desc_vl        (eg_desc_vl),
    .eg_desc_port      (eg_desc_port),
    .eg_rd_valid       (1'b0),
    .eg_rd_ready       (eg_rd_ready),
    .eg_rd_cell        (6'b0),
    .eg_rd_word        (3'b0),
    .eg_rd_free        (1'b0),
    .lookup_req_valid  (lookup_req_valid),
    .lookup_req_prefix (lookup_req_prefix),
    .lookup_rsp_valid  (1'b0),
    .lookup_rsp_hit    (1'b0),
    .lookup_rsp_lid    (16'b0),
    .lookup_rsp_slid   (16'b0),
    .lookup_rsp_port   (5'b0),
    .buf_wr_valid      (buf_wr_valid),
    .buf_wr_addr       (buf_wr_addr),
    .buf_wr_data       (buf_wr_data),
    .buf_rd_valid      (buf_rd_valid),
    .buf_rd_addr       (buf_rd_addr),
    .buf_rd_link       (buf_rd_link),
    .cfg_sl2vl         (64'b0),
    .cfg_vl_reserve    ({9{7'd2}}),
    .stat_event        (stat_event)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  // Name the control outputs
  localparam int CONTROLS = 15;
  localparam string NAMES [CONTROLS] = '{
    "credit_init", "credit_valid", "eg_desc_valid", "eg_rd_ready", "lookup_req_valid",
    "buf_wr_valid", "buf_rd_valid", "stat_event[0]", "stat_event[1]", "stat_event[2]",
    "stat_event[3]", "stat_event[4]", "stat_event[5]", "stat_event[6]", "stat_event[7]"
  };
  wire [CONTROLS-1:0] controls = {stat_event[7:0], buf_rd_valid, buf_wr_valid, lookup_req_valid,
                                  eg_rd_ready, eg_desc_valid, credit_valid, credit_init};

  // Release each reset after its minimum length
  initial begin
    $display("xprop: rst_n low for %0d core_clk cycles, rx_rst_n low for %0d rx_clk cycles",
             CORE_RESET_CYCLES, RX_RESET_CYCLES);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) rst_n = 1'b1;
      end
      begin
        repeat (RX_RESET_CYCLES) @(posedge rx_clk);
        @(negedge rx_clk) rx_rst_n = 1'b1;
      end
    join
    released = 1'b1;
    $display("xprop: both resets released at %0t ps", $time);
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
            $display("xprop: %s is %b in cycle %0d after release", NAMES[index], controls[index], cycle);
          unknown[index]++;
        end
      if (cycle % 100 == 0) $display("xprop: cycle %0d of %0d", cycle, RUN_CYCLES);
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (unknown[index] != 0) begin
        $display("xprop: FAIL %s unknown in %0d of %0d cycles", NAMES[index], unknown[index], RUN_CYCLES);
        failures++;
      end
    if (failures != 0) $error("xprop: FAIL, %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    else $display("xprop: PASS, %0d control outputs known for %0d cycles after reset", CONTROLS, RUN_CYCLES);
    $finish;
  end
endmodule
