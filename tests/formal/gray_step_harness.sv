// Formal harness for the deskew pointer Gray code

module gray_step_harness
  import ingress_pkg::*;
(
  input logic rx_clk,
  input logic rx_reset_n,
  input logic [NUM_LANES-1:0] lane_start,
  input logic [NUM_LANES-1:0] lane_marker,
  input logic core_clk,
  input logic rst_n,
  input logic rx_reset_core_n
);

  // Pointer codes from the specification, independent of the RTL
  localparam int BITS = 6;
  localparam logic [BITS-1:0] FIRST = BITS'(32 - DESKEW_ENTRIES);
  localparam logic [BITS-1:0] LAST = BITS'(31 + DESKEW_ENTRIES);

  function automatic logic [BITS-1:0] index_to_gray(logic [BITS-1:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [BITS-1:0] gray_to_index(logic [BITS-1:0] gray);
    logic [BITS-1:0] index;
    for (int i = 0; i < BITS; i++)
      index[i] = ^(gray >> i);
    return index;
  endfunction

  function automatic logic in_range(logic [BITS-1:0] index);
    return index >= FIRST && index <= LAST;
  endfunction

  // True when every bit of value matches one of the two others
  function automatic logic mix_of(logic [BITS-1:0] value, logic [BITS-1:0] first, logic [BITS-1:0] second);
    return ((value ^ first) & (value ^ second)) == '0;
  endfunction

  logic word_valid;
  logic word_start;
  logic [WORD_BITS-1:0] word_data;
  logic restart_request;
  logic abort;
  logic realign;

  // Device under proof, with free flags and zero data, which the pointers never look at
  lane_aligner dut (
    .rx_clk          (rx_clk),
    .rx_reset_n      (rx_reset_n),
    .rx_lane_data    ('0),
    .rx_lane_start   (lane_start),
    .rx_lane_marker  (lane_marker),
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .rx_reset_core_n (rx_reset_core_n),
    .word_valid      (word_valid),
    .word_start      (word_start),
    .word_data       (word_data),
    .restart_request (restart_request),
    .abort           (abort),
    .realign         (realign)
  );

  logic [BITS-1:0] write_gray;
  logic [BITS-1:0] write_index;
  logic [BITS-1:0] gray_seen;
  logic [BITS-1:0] binary_seen;
  logic flush;
  logic [NUM_LANES-1:0] pop;
  logic [NUM_LANES-1:0][BITS-1:0] read_index;
  logic [NUM_LANES-1:0][BITS-1:0] read_gray;
  assign write_gray = dut.write_gray;
  assign write_index = dut.write_index;
  assign gray_seen = dut.gray_seen;
  assign binary_seen = dut.binary_seen;
  assign flush = dut.flush;
  assign pop = dut.pop;
  assign read_index[0] = dut.g_lane[0].u_lane.read_index;
  assign read_index[1] = dut.g_lane[1].u_lane.read_index;
  assign read_index[2] = dut.g_lane[2].u_lane.read_index;
  assign read_index[3] = dut.g_lane[3].u_lane.read_index;
  assign read_gray[0] = dut.g_lane[0].u_lane.read_gray;
  assign read_gray[1] = dut.g_lane[1].u_lane.read_gray;
  assign read_gray[2] = dut.g_lane[2].u_lane.read_gray;
  assign read_gray[3] = dut.g_lane[3].u_lane.read_gray;

  // Writer state: reset edges seen, last code, and whether the last edge stepped
  logic [1:0] reset_edges = '0;
  logic writer_ready;
  logic stepped = 1'b0;
  logic [BITS-1:0] gray_before;
  logic [1:0] rx_edges = '0;

  assign writer_ready = reset_edges != '0;

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n && reset_edges != 2'd2)
      reset_edges <= reset_edges + 1'b1;
    stepped <= rx_reset_n && writer_ready;
    gray_before <= write_gray;
    rx_edges <= rx_edges + 1'b1;
  end

  // Reader state: writer codes at past core edges, and edges since the reset
  logic [3:0][BITS-1:0] history;
  logic [2:0] settled = '0;
  logic [1:0] rx_edges_seen = '0;
  logic read_ready = 1'b0;
  logic [NUM_LANES-1:0] popped = '0;
  logic [NUM_LANES-1:0][BITS-1:0] read_before;

  always_ff @(posedge core_clk) begin
    history <= {history[2:0], write_gray};
    if (writer_ready && settled != 3'd7)
      settled <= settled + 1'b1;
    rx_edges_seen <= rx_edges;
    if (flush && settled >= 3'd4)
      read_ready <= 1'b1;
    popped <= {NUM_LANES{read_ready && !flush}} & pop;
    read_before <= read_gray;
  end

  // Reset the writer for two edges, the specified minimum, and release it once
  logic released = 1'b0;
  always_ff @(posedge rx_clk)
    if (reset_edges == 2'd2 && rx_reset_n)
      released <= 1'b1;
  always_comb begin
    if (reset_edges != 2'd2)
      assume (!rx_reset_n);
    if (released)
      assume (rx_reset_n);
  end

  // Let the writer step at most once between core edges (core_clk is twice rx_clk)
  always_comb
    assume (2'(rx_edges - rx_edges_seen) <= 2'd1);

  // Writer pointer holds a code in range, Gray coded
  always_comb
    if (writer_ready) begin
      assert (in_range(write_index));
      assert (write_gray == index_to_gray(write_index));
    end

  // Every writer step changes exactly one bit, the wrap included
  always_ff @(posedge rx_clk)
    if (stepped)
      step_one_bit : assert ($countones(write_gray ^ gray_before) == 1);

  // Synchronizer output is a bitwise mix of two neighbouring writer codes
  always_comb
    if (settled >= 3'd4)
      assert (mix_of(gray_seen, history[2], history[3]));

  // Reader sees only codes that the writer held
  always_comb
    if (settled >= 3'd4) begin
      seen_was_held : assert (binary_seen == gray_to_index(history[2]) || binary_seen == gray_to_index(history[3]));
      assert (in_range(binary_seen));
    end

  // Read pointers stay in range, Gray coded, and step one bit per pop
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_read
    always_comb
      if (read_ready) begin
        assert (in_range(read_index[lane]));
        assert (read_gray[lane] == index_to_gray(read_index[lane]));
      end

    always_ff @(posedge core_clk)
      if (popped[lane])
        read_step_one_bit : assert ($countones(read_gray[lane] ^ read_before[lane]) == 1);
  end

endmodule
