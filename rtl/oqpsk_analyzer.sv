// Offset-QPSK modulation analyzer: lane receive, demodulation, measurement and storage.
module oqpsk_analyzer #(
  parameter int          MF_MACS      = 3,
  parameter logic [3:0]  RING_NODE_ID = 4'h1
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,

  input  logic                                lane0_clk,
  input  logic                                lane0_rst_n,
  input  logic [7:0]                          lane0_data,
  input  logic                                lane0_ctrl,
  input  logic                                lane0_valid,
  input  logic                                lane1_clk,
  input  logic                                lane1_rst_n,
  input  logic [7:0]                          lane1_data,
  input  logic                                lane1_ctrl,
  input  logic                                lane1_valid,
  input  logic                                lane2_clk,
  input  logic                                lane2_rst_n,
  input  logic [7:0]                          lane2_data,
  input  logic                                lane2_ctrl,
  input  logic                                lane2_valid,
  input  logic                                lane3_clk,
  input  logic                                lane3_rst_n,
  input  logic [7:0]                          lane3_data,
  input  logic                                lane3_ctrl,
  input  logic                                lane3_valid,

  output logic [31:0]                         result_data,
  output logic                                result_valid,
  output logic                                result_last,
  input  logic                                result_ready,
  input  logic                                trigger,

  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic [7:0]                          ring_in_data,
  input  logic                                ring_in_valid,
  output logic [7:0]                          ring_out_data,
  output logic                                ring_out_valid,

  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [oqpsk_pkg::SCAN_CHAINS-1:0]   scan_in,
  output logic [oqpsk_pkg::SCAN_CHAINS-1:0]   scan_out
);

  import oqpsk_pkg::*;

  localparam int MF_TAPS = 4 * MF_MACS;

  // CLOCK SELECTION
  logic lane0_clock;
  logic lane1_clock;
  logic lane2_clock;
  logic lane3_clock;
  logic ring_clock;

  clock_mux u_lane0_clock_mux (.clk_func(lane0_clk), .clk_test(core_clk), .test_mode(test_mode), .clk_out(lane0_clock));
  clock_mux u_lane1_clock_mux (.clk_func(lane1_clk), .clk_test(core_clk), .test_mode(test_mode), .clk_out(lane1_clock));
  clock_mux u_lane2_clock_mux (.clk_func(lane2_clk), .clk_test(core_clk), .test_mode(test_mode), .clk_out(lane2_clock));
  clock_mux u_lane3_clock_mux (.clk_func(lane3_clk), .clk_test(core_clk), .test_mode(test_mode), .clk_out(lane3_clock));
  clock_mux u_ring_clock_mux  (.clk_func(ring_clk),  .clk_test(core_clk), .test_mode(test_mode), .clk_out(ring_clock));

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic lane0_reset_n;
  logic lane1_reset_n;
  logic lane2_reset_n;
  logic lane3_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset  (.clk(core_clk),    .rst_pin_n(core_rst_n),  .test_mode(test_mode), .test_rst_n(core_rst_n), .rst_n(core_reset_n));
  reset_sync u_lane0_reset (.clk(lane0_clock), .rst_pin_n(lane0_rst_n), .test_mode(test_mode), .test_rst_n(core_rst_n), .rst_n(lane0_reset_n));
  reset_sync u_lane1_reset (.clk(lane1_clock), .rst_pin_n(lane1_rst_n), .test_mode(test_mode), .test_rst_n(core_rst_n), .rst_n(lane1_reset_n));
  reset_sync u_lane2_reset (.clk(lane2_clock), .rst_pin_n(lane2_rst_n), .test_mode(test_mode), .test_rst_n(core_rst_n), .rst_n(lane2_reset_n));
  reset_sync u_lane3_reset (.clk(lane3_clock), .rst_pin_n(lane3_rst_n), .test_mode(test_mode), .test_rst_n(core_rst_n), .rst_n(lane3_reset_n));
  reset_sync u_ring_reset  (.clk(ring_clock),  .rst_pin_n(ring_rst_n),  .test_mode(test_mode), .test_rst_n(core_rst_n), .rst_n(ring_reset_n));

  // SAMPLE SLOTS
  logic sample_en;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_en <= 1'b0;
    end else begin
      sample_en <= ~sample_en;
    end
  end

  // REGISTER FILE SIDE
  cfg_t                     cfg;
  cmd_t                     cmd;
  stat_t                    stat;
  event_t                   events;
  logic [MF_TAPS-1:0][15:0] mf_coef;

  // LANE RECEIVE
  logic [3:0][9:0] lane_word;
  logic [3:0]      lane_word_valid;
  logic [3:0]      lane_running;
  logic [3:0]      lane_fault;
  logic [3:0]      lane_in_reset;
  logic [3:0]      lane_restart;
  logic [3:0][4:0] occupancy_min;
  logic [3:0][4:0] occupancy_max;

  lane_rx u_lane0 (
    .lane_clk(lane0_clock), .lane_rst_n(lane0_reset_n), .lane_rst_pin_n(lane0_rst_n),
    .core_clk(core_clk), .core_rst_n(core_reset_n), .core_rst_pin_n(core_rst_n), .test_mode(test_mode),
    .lane_data(lane0_data), .lane_ctrl(lane0_ctrl), .lane_valid(lane0_valid),
    .sample_en(sample_en), .restart(lane_restart[0]), .occ_clear(cmd.occupancy_clear),
    .word(lane_word[0]), .word_valid(lane_word_valid[0]), .running(lane_running[0]), .fault(lane_fault[0]),
    .in_reset(lane_in_reset[0]), .occ_min(occupancy_min[0]), .occ_max(occupancy_max[0])
  );

  lane_rx u_lane1 (
    .lane_clk(lane1_clock), .lane_rst_n(lane1_reset_n), .lane_rst_pin_n(lane1_rst_n),
    .core_clk(core_clk), .core_rst_n(core_reset_n), .core_rst_pin_n(core_rst_n), .test_mode(test_mode),
    .lane_data(lane1_data), .lane_ctrl(lane1_ctrl), .lane_valid(lane1_valid),
    .sample_en(sample_en), .restart(lane_restart[1]), .occ_clear(cmd.occupancy_clear),
    .word(lane_word[1]), .word_valid(lane_word_valid[1]), .running(lane_running[1]), .fault(lane_fault[1]),
    .in_reset(lane_in_reset[1]), .occ_min(occupancy_min[1]), .occ_max(occupancy_max[1])
  );

  lane_rx u_lane2 (
    .lane_clk(lane2_clock), .lane_rst_n(lane2_reset_n), .lane_rst_pin_n(lane2_rst_n),
    .core_clk(core_clk), .core_rst_n(core_reset_n), .core_rst_pin_n(core_rst_n), .test_mode(test_mode),
    .lane_data(lane2_data), .lane_ctrl(lane2_ctrl), .lane_valid(lane2_valid),
    .sample_en(sample_en), .restart(lane_restart[2]), .occ_clear(cmd.occupancy_clear),
    .word(lane_word[2]), .word_valid(lane_word_valid[2]), .running(lane_running[2]), .fault(lane_fault[2]),
    .in_reset(lane_in_reset[2]), .occ_min(occupancy_min[2]), .occ_max(occupancy_max[2])
  );

  lane_rx u_lane3 (
    .lane_clk(lane3_clock), .lane_rst_n(lane3_reset_n), .lane_rst_pin_n(lane3_rst_n),
    .core_clk(core_clk), .core_rst_n(core_reset_n), .core_rst_pin_n(core_rst_n), .test_mode(test_mode),
    .lane_data(lane3_data), .lane_ctrl(lane3_ctrl), .lane_valid(lane3_valid),
    .sample_en(sample_en), .restart(lane_restart[3]), .occ_clear(cmd.occupancy_clear),
    .word(lane_word[3]), .word_valid(lane_word_valid[3]), .running(lane_running[3]), .fault(lane_fault[3]),
    .in_reset(lane_in_reset[3]), .occ_min(occupancy_min[3]), .occ_max(occupancy_max[3])
  );

  // DESKEW AND SAMPLE ASSEMBLY
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sample_valid;
  logic               sample_flag;
  logic               aligned;
  logic               realign_needed;
  logic [3:0][3:0]    lane_delay;

  lane_deskew u_deskew (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en),
    .word(lane_word), .word_valid(lane_word_valid), .running(lane_running),
    .lane_reset(lane_in_reset), .lane_fault(lane_fault), .realign(cmd.realign),
    .lane_restart(lane_restart),
    .sample_i(sample_i), .sample_q(sample_q), .sample_valid(sample_valid), .sample_flag(sample_flag),
    .aligned(aligned), .realign_needed(realign_needed), .lane_delay(lane_delay)
  );

  // Units after the deskew restart from their reset state whenever alignment drops or the host stops them.
  logic datapath_clear;
  logic datapath_valid;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      datapath_clear <= 1'b1;
    end else begin
      datapath_clear <= ~(cfg.run & aligned);
    end
  end

  assign datapath_valid = sample_valid & ~datapath_clear;

  logic [31:0] sample_count;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_count <= '0;
    end else if (datapath_valid) begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // CIC DECIMATORS
  logic               cic_valid;
  logic               cic_valid_q;
  logic signed [15:0] cic_i;
  logic signed [15:0] cic_q;

  cic_decimator u_cic_i (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear),
    .decimation(cfg.cic_decimation), .shift(cfg.cic_shift),
    .in_valid(datapath_valid), .in(sample_i), .out_valid(cic_valid), .out(cic_i)
  );

  cic_decimator u_cic_q (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear),
    .decimation(cfg.cic_decimation), .shift(cfg.cic_shift),
    .in_valid(datapath_valid), .in(sample_q), .out_valid(cic_valid_q), .out(cic_q)
  );

  // MATCHED FILTERS
  logic               mf_valid;
  logic               mf_valid_q;
  logic signed [15:0] mf_i;
  logic signed [15:0] mf_q;

  matched_filter #(.MACS(MF_MACS)) u_mf_i (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear), .coef(mf_coef),
    .in_valid(cic_valid), .in(cic_i), .out_valid(mf_valid), .out(mf_i)
  );

  matched_filter #(.MACS(MF_MACS)) u_mf_q (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear), .coef(mf_coef),
    .in_valid(cic_valid_q), .in(cic_q), .out_valid(mf_valid_q), .out(mf_q)
  );

  // TIMING RECOVERY
  logic               interp_req;
  logic [15:0]        interp_mu;
  logic               interp_label;
  logic               timing_locked;
  logic               label_flip;
  logic               timing_label_flip;
  logic               farrow_valid;
  logic               farrow_valid_q;
  logic               farrow_label;
  logic               farrow_label_q;
  logic signed [15:0] farrow_i;
  logic signed [15:0] farrow_q;
  logic               err_valid_i;
  logic               err_valid_q;
  logic signed [15:0] err_i;
  logic signed [15:0] err_q;

  timing_control u_timing (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear),
    .step(cfg.timing_step), .kp_shift(cfg.timing_kp_shift), .ki_shift(cfg.timing_ki_shift),
    .mf_valid(mf_valid),
    .err_valid_i(err_valid_i), .err_i(err_i), .err_valid_q(err_valid_q), .err_q(err_q),
    .label_flip(timing_label_flip),
    .req(interp_req), .mu(interp_mu), .label(interp_label), .locked(timing_locked)
  );

  farrow_interp u_farrow_i (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear),
    .in_valid(mf_valid), .in(mf_i),
    .req(interp_req), .mu(interp_mu), .req_label(interp_label),
    .out_valid(farrow_valid), .out(farrow_i), .out_label(farrow_label)
  );

  farrow_interp u_farrow_q (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear),
    .in_valid(mf_valid_q), .in(mf_q),
    .req(interp_req), .mu(interp_mu), .req_label(interp_label),
    .out_valid(farrow_valid_q), .out(farrow_q), .out_label(farrow_label_q)
  );

  // CARRIER LOOP
  logic [1:0]         rotation_fix;
  logic               rotation_fix_valid;
  logic [1:0]         rotation_found;
  logic [1:0]         rotation;
  logic               derotated_valid;
  logic signed [15:0] derotated_i;
  logic signed [15:0] derotated_q;
  logic               derotated_label;
  logic               dec_valid;
  logic               dec_rail;
  logic               dec_bit;
  logic               carrier_locked;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rotation_found <= 2'd0;
    end else if (datapath_clear) begin
      rotation_found <= 2'd0;
    end else if (rotation_fix_valid) begin
      rotation_found <= rotation_found + rotation_fix;
    end
  end

  assign rotation = cfg.rotation + rotation_found;

  // An odd quarter turn also exchanges the rails' on-time and mid instants, so the host's
  // rotation flips the timing labels in the same way as the despreader's correction.
  logic       host_rotation_odd;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      host_rotation_odd <= 1'b0;
    end else begin
      host_rotation_odd <= cfg.rotation[0];
    end
  end

  assign timing_label_flip = label_flip | (host_rotation_odd ^ cfg.rotation[0]);

  carrier_loop u_carrier (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear),
    .kp_shift(cfg.carrier_kp_shift), .ki_shift(cfg.carrier_ki_shift), .rotation(rotation),
    .in_valid(farrow_valid), .in_i(farrow_i), .in_q(farrow_q), .in_label(farrow_label),
    .out_valid(derotated_valid), .out_i(derotated_i), .out_q(derotated_q), .out_label(derotated_label),
    .dec_valid(dec_valid), .dec_rail(dec_rail), .dec_bit(dec_bit),
    .locked(carrier_locked)
  );

  gardner_loop #(.ONTIME_LABEL(1'b0)) u_gardner_i (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear),
    .in_valid(derotated_valid), .in(derotated_i), .in_label(derotated_label),
    .err_valid(err_valid_i), .err(err_i)
  );

  gardner_loop #(.ONTIME_LABEL(1'b1)) u_gardner_q (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear),
    .in_valid(derotated_valid), .in(derotated_q), .in_label(derotated_label),
    .err_valid(err_valid_q), .err(err_q)
  );

  // DESPREADER
  logic       sym_valid;
  logic [3:0] sym;
  logic [5:0] sym_score;
  logic       despreader_synced;

  chip_despreader u_despread (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .clear(datapath_clear), .enable(cfg.standard),
    .dec_valid(dec_valid), .dec_rail(dec_rail), .dec_bit(dec_bit),
    .sym_valid(sym_valid), .sym(sym), .sym_score(sym_score),
    .rotation_fix(rotation_fix), .rotation_valid(rotation_fix_valid), .label_flip(label_flip),
    .synced(despreader_synced)
  );

  // READOUT SIDE SIGNALS
  logic        readout_busy;
  logic        readout_dropped;
  logic [4:0]  sum_index;
  logic [63:0] sum_data;
  logic [4:0]  sum_count;
  logic        cap_rd_req;
  logic [10:0] cap_rd_addr;
  logic        cap_rd_valid;
  logic [31:0] cap_rd_data;
  logic [10:0] cap_start_addr;
  logic        sym_rd_req;
  logic [1:0]  sym_rd_mem;
  logic [9:0]  sym_rd_addr;
  logic        sym_rd_valid;
  logic [31:0] sym_rd_data;

  // MEASUREMENT
  logic measure_clock;
  logic measure_busy;
  logic measure_done;
  logic measure_clock_enable;

  assign measure_clock_enable = cmd.measure_start | measure_busy | readout_busy;

  clock_gate u_measure_clock_gate (.clk(core_clk), .enable(measure_clock_enable), .scan_en(scan_en), .gclk(measure_clock));

  measure u_measure (
    .clk(measure_clock), .rst_n(core_reset_n), .clear(datapath_clear),
    .start(cmd.measure_start), .symbols(cfg.measure_symbols),
    .ref_c1(cfg.ref_c1), .ref_c3(cfg.ref_c3),
    .in_valid(derotated_valid), .in_i(derotated_i), .in_q(derotated_q), .in_label(derotated_label),
    .dec_valid(dec_valid), .dec_rail(dec_rail), .dec_bit(dec_bit),
    .busy(measure_busy), .done(measure_done),
    .sum_index(sum_index), .sum_data(sum_data), .sum_count(sum_count)
  );

  // CAPTURE
  logic trigger_q;
  logic capture_clock;
  logic capture_busy;
  logic capture_done;
  logic capture_clock_enable;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= trigger;
    end
  end

  assign capture_clock_enable = cmd.capture_arm | cmd.capture_soft_trigger | capture_busy | readout_busy;

  clock_gate u_capture_clock_gate (.clk(core_clk), .enable(capture_clock_enable), .scan_en(scan_en), .gclk(capture_clock));

  capture u_capture (
    .clk(capture_clock), .rst_n(core_reset_n),
    .arm(cmd.capture_arm), .soft_trigger(cmd.capture_soft_trigger), .trigger_in(trigger_q),
    .pretrigger(cfg.capture_pretrigger),
    .sample_valid(sample_valid), .sample({sample_i, sample_q}),
    .busy(capture_busy), .done(capture_done), .start_addr(cap_start_addr),
    .rd_req(cap_rd_req), .rd_addr(cap_rd_addr), .rd_valid(cap_rd_valid), .rd_data(cap_rd_data)
  );

  // SYMBOL STORE
  logic store_busy;
  logic store_done;

  symbol_store u_symbols (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en), .start(cmd.store_start),
    .in_valid(derotated_valid), .in_i(derotated_i), .in_q(derotated_q), .in_label(derotated_label),
    .dec_valid(dec_valid), .dec_rail(dec_rail), .dec_bit(dec_bit),
    .sym_valid(sym_valid), .sym(sym),
    .busy(store_busy), .done(store_done),
    .rd_req(sym_rd_req), .rd_mem(sym_rd_mem), .rd_addr(sym_rd_addr), .rd_valid(sym_rd_valid), .rd_data(sym_rd_data)
  );

  // RESULT STREAM
  readout u_readout (
    .clk(core_clk), .rst_n(core_reset_n), .scan_en(scan_en),
    .request(cmd.readout_request), .record(cfg.readout_record),
    .busy(readout_busy), .dropped(readout_dropped),
    .sum_index(sum_index), .sum_data(sum_data), .sum_count(sum_count), .sums_busy(measure_busy),
    .cap_rd_req(cap_rd_req), .cap_rd_addr(cap_rd_addr), .cap_rd_valid(cap_rd_valid), .cap_rd_data(cap_rd_data),
    .cap_start_addr(cap_start_addr), .cap_busy(capture_busy),
    .sym_rd_req(sym_rd_req), .sym_rd_mem(sym_rd_mem), .sym_rd_addr(sym_rd_addr), .sym_rd_valid(sym_rd_valid),
    .sym_rd_data(sym_rd_data), .sym_busy(store_busy),
    .result_data(result_data), .result_valid(result_valid), .result_last(result_last), .result_ready(result_ready)
  );

  // REGISTER RING
  logic        ring_req;
  logic        req_write;
  logic [7:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ring_ack;
  logic [31:0] ack_rdata;
  logic [7:0]  ack_status;
  logic        core_ready;

  ring_node #(.NODE_ID(RING_NODE_ID)) u_ring (
    .clk(ring_clock), .rst_n(ring_reset_n), .test_mode(test_mode), .core_rst_pin_n(core_rst_n),
    .in_data(ring_in_data), .in_valid(ring_in_valid), .out_data(ring_out_data), .out_valid(ring_out_valid),
    .req(ring_req), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
    .ack(ring_ack), .ack_rdata(ack_rdata), .ack_status(ack_status), .core_ready(core_ready)
  );

  reg_file #(.MF_TAPS(MF_TAPS)) u_regs (
    .clk(core_clk), .rst_n(core_reset_n), .test_mode(test_mode), .scan_en(scan_en), .ring_rst_pin_n(ring_rst_n),
    .req(ring_req), .req_write(req_write), .req_addr(req_addr), .req_wdata(req_wdata),
    .ack(ring_ack), .ack_rdata(ack_rdata), .ack_status(ack_status), .core_ready(core_ready),
    .cfg(cfg), .cmd(cmd), .mf_coef(mf_coef), .stat(stat), .events(events)
  );

  // STATUS AND EVENTS
  assign stat.aligned           = aligned;
  assign stat.timing_locked     = timing_locked;
  assign stat.carrier_locked    = carrier_locked;
  assign stat.despreader_synced = despreader_synced;
  assign stat.rotation_found    = rotation_found;
  assign stat.capture_busy      = capture_busy;
  assign stat.capture_done      = capture_done;
  assign stat.measure_busy      = measure_busy;
  assign stat.measure_done      = measure_done;
  assign stat.store_busy        = store_busy;
  assign stat.store_done        = store_done;
  assign stat.readout_busy      = readout_busy;
  assign stat.lanes_in_reset    = lane_in_reset;
  assign stat.samples           = sample_count;
  assign stat.occupancy_min     = occupancy_min;
  assign stat.occupancy_max     = occupancy_max;
  assign stat.lane_delay        = lane_delay;

  assign events.realign_needed  = realign_needed;
  assign events.lane_fault      = lane_fault;
  assign events.sample_flagged  = sample_valid & sample_flag;
  assign events.record_dropped  = readout_dropped;

  // Scan chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
