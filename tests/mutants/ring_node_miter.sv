// Ring node against a copy with one change, every output compared at every step.
module ring_node_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_rst_pin_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic [7:0]  ack_status,
  input  logic        core_ready
);

  logic [7:0]  out_data [2];
  logic        out_valid [2];
  logic        req [2];
  logic        req_write [2];
  logic [7:0]  req_addr [2];
  logic [31:0] req_wdata [2];

  ring_node_gold gold (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .core_rst_pin_n(core_rst_pin_n),
    .in_data(in_data), .in_valid(in_valid), .out_data(out_data[0]), .out_valid(out_valid[0]),
    .req(req[0]), .req_write(req_write[0]), .req_addr(req_addr[0]), .req_wdata(req_wdata[0]),
    .ack(ack), .ack_rdata(ack_rdata), .ack_status(ack_status), .core_ready(core_ready)
  );

  ring_node_mutant mutant (
    .clk(clk), .rst_n(rst_n), .test_mode(test_mode), .core_rst_pin_n(core_rst_pin_n),
    .in_data(in_data), .in_valid(in_valid), .out_data(out_data[1]), .out_valid(out_valid[1]),
    .req(req[1]), .req_write(req_write[1]), .req_addr(req_addr[1]), .req_wdata(req_wdata[1]),
    .ack(ack), .ack_rdata(ack_rdata), .ack_status(ack_status), .core_ready(core_ready)
  );

`ifdef FUNCTIONAL_MODE
  always_comb
    assume (!test_mode);
`endif

  always_comb begin
    assert (out_data[0] == out_data[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (req[0] == req[1]);
    assert (req_write[0] == req_write[1]);
    assert (req_addr[0] == req_addr[1]);
    assert (req_wdata[0] == req_wdata[1]);
  end

endmodule
