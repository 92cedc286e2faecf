// Store of a 512-symbol block of timed rail samples, decisions and despread symbols.
module symbol_store (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_label,
  input  logic               dec_valid,
  input  logic               dec_rail,
  input  logic               dec_bit,
  input  logic               sym_valid,
  input  logic [3:0]         sym,
  output logic               busy,
  output logic               done,
  input  logic               rd_req,
  input  logic [1:0]         rd_mem,
  input  logic [9:0]         rd_addr,
  output logic               rd_valid,
  output logic [31:0]        rd_data
);

  localparam logic [1:0] MEM_RAIL_I = 2'd0;
  localparam logic [1:0] MEM_RAIL_Q = 2'd1;
  localparam logic [1:0] MEM_DECISIONS = 2'd2;

  // INPUT STAGE
  logic        in_valid_q;
  logic        in_label_q;
  logic [15:0] in_i_q;
  logic [15:0] in_q_q;
  logic        dec_valid_q;
  logic        dec_rail_q;
  logic        dec_bit_q;
  logic        sym_valid_q;
  logic [3:0]  sym_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      dec_valid_q <= 1'b0;
      sym_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      dec_valid_q <= dec_valid;
      sym_valid_q <= sym_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_label_q <= in_label;
    in_i_q <= in_i;
    in_q_q <= in_q;
    dec_rail_q <= dec_rail;
    dec_bit_q <= dec_bit;
    sym_q <= sym;
  end

  // RAIL SAMPLES
  logic        have_i;           // I on-time held, waiting for the I mid sample
  logic        have_q;           // Q on-time held, waiting for the Q mid sample
  logic [15:0] i_ontime;
  logic [15:0] q_ontime;
  logic [9:0]  symbol_index;
  logic        rails_taking;
  logic        rail_i_write;
  logic        rail_q_write;
  logic        ontime_i_take;
  logic        rail_clock;

  assign rails_taking = busy & ~symbol_index[9];
  assign ontime_i_take = rails_taking & in_valid_q & ~in_label_q;
  assign rail_i_write = rails_taking & in_valid_q & in_label_q & have_i;
  assign rail_q_write = rails_taking & in_valid_q & ~in_label_q & have_q;

  // Reset opens the gate too. A simulation that starts in reset sees no falling reset edge, and
  // the gated flops would never take their reset values. The registers keep their own load
  // condition, because the gate then opens beyond it.
  clock_gate u_rail_clock_gate (.clk(clk), .enable(start | (rails_taking & in_valid_q) | ~rst_n), .scan_en(scan_en), .gclk(rail_clock));

  // Label 0 carries I on-time and Q mid, label 1 carries I mid and Q on-time.
  // A Q on-time sample is taken only with the I word of the same symbol, so
  // both rails stay on one index when a label repeats.
  always_ff @(posedge rail_clock or negedge rst_n) begin
    if (!rst_n) begin
      have_i <= 1'b0;
      have_q <= 1'b0;
      i_ontime <= 16'd0;
      q_ontime <= 16'd0;
      symbol_index <= 10'd0;
    end else if (start) begin
      have_i <= 1'b0;
      have_q <= 1'b0;
      symbol_index <= 10'd0;
    end else if (rails_taking && in_valid_q) begin
      if (!in_label_q) begin
        if (have_q)
          symbol_index <= symbol_index + 10'd1;
        have_q <= 1'b0;
        have_i <= 1'b1;
        i_ontime <= in_i_q;
      end else if (have_i) begin
        have_i <= 1'b0;
        have_q <= 1'b1;
        q_ontime <= in_q_q;
      end
    end
  end

  // DECISIONS
  logic       decisions_enabled;   // set by the first stored I on-time sample
  logic       have_dec_i;
  logic       dec_i;
  logic [9:0] decision_index;
  logic       decisions_taking;
  logic       decision_write;
  logic       symbol_write;
  logic       sym_seen;
  logic [3:0] sym_held;

  assign decisions_taking = busy & ~decision_index[9] & (decisions_enabled | ontime_i_take);
  assign decision_write = decisions_taking & dec_valid_q & dec_rail_q & have_dec_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions_enabled <= 1'b0;
      have_dec_i <= 1'b0;
      dec_i <= 1'b0;
      decision_index <= 10'd0;
      symbol_write <= 1'b0;
    end else if (start) begin
      decisions_enabled <= 1'b0;
      have_dec_i <= 1'b0;
      decision_index <= 10'd0;
      symbol_write <= 1'b0;
    end else begin
      if (ontime_i_take)
        decisions_enabled <= 1'b1;

      if (decisions_taking && dec_valid_q) begin
        if (!dec_rail_q) begin
          have_dec_i <= 1'b1;
          dec_i <= dec_bit_q;
        end else begin
          have_dec_i <= 1'b0;
        end
      end

      symbol_write <= decision_write;
      if (symbol_write)
        decision_index <= decision_index + 10'd1;
    end
  end

  // A despread symbol is filed with the rail symbol during which it arrived.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_seen <= 1'b0;
      sym_held <= 4'd0;
    end else if (start) begin
      sym_seen <= 1'b0;
      sym_held <= 4'd0;
    end else if (busy && sym_valid_q) begin
      sym_seen <= 1'b1;
      sym_held <= sym_q;
    end else if (symbol_write) begin
      sym_seen <= 1'b0;
      sym_held <= 4'd0;
    end
  end

  // BLOCK STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (busy && symbol_index[9] && decision_index[9]) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // READ PIPELINE
  logic       read_now;
  logic       read_stage;
  logic [1:0] read_mem;
  logic [1:0] data_mem;

  assign read_now = rd_req & ~busy & (rd_mem != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      rd_valid <= 1'b0;
      read_mem <= 2'd0;
      data_mem <= 2'd0;
    end else begin
      read_stage <= read_now;
      rd_valid <= read_stage;
      read_mem <= rd_mem;
      data_mem <= read_mem;
    end
  end

  // MEMORIES
  logic        rail_i_cs;
  logic        rail_q_cs;
  logic        decisions_cs;
  logic [8:0]  rail_addr;
  logic [9:0]  decisions_addr;
  logic [7:0]  decisions_wdata;
  logic [31:0] rail_i_rdata;
  logic [31:0] rail_q_rdata;
  logic [7:0]  decisions_rdata;

  assign rail_i_cs = rail_i_write | (read_now & (rd_mem == MEM_RAIL_I));
  assign rail_q_cs = rail_q_write | (read_now & (rd_mem == MEM_RAIL_Q));
  assign decisions_cs = decision_write | symbol_write | (read_now & (rd_mem == MEM_DECISIONS));
  assign rail_addr = busy ? symbol_index[8:0] : rd_addr[8:0];

  always_comb begin
    if (symbol_write) begin
      decisions_addr = {1'b1, decision_index[8:0]};
      decisions_wdata = {3'b000, sym_seen, sym_held};
    end else if (decision_write) begin
      decisions_addr = {1'b0, decision_index[8:0]};
      decisions_wdata = {6'b000000, dec_bit_q, dec_i};
    end else begin
      decisions_addr = rd_addr;
      decisions_wdata = 8'd0;
    end
  end

  sram_512x32 rail_i (
    .clk   (clk),
    .cs    (rail_i_cs),
    .we    (rail_i_write),
    .addr  (rail_addr),
    .wdata ({i_ontime, in_i_q}),
    .rdata (rail_i_rdata)
  );

  sram_512x32 rail_q (
    .clk   (clk),
    .cs    (rail_q_cs),
    .we    (rail_q_write),
    .addr  (rail_addr),
    .wdata ({q_ontime, in_q_q}),
    .rdata (rail_q_rdata)
  );

  sram_1024x8 decisions (
    .clk   (clk),
    .cs    (decisions_cs),
    .we    (decision_write | symbol_write),
    .addr  (decisions_addr),
    .wdata (decisions_wdata),
    .rdata (decisions_rdata)
  );

  always_comb begin
    case (data_mem)
      MEM_RAIL_I: rd_data = rail_i_rdata;
      MEM_RAIL_Q: rd_data = rail_q_rdata;
      default:    rd_data = {24'd0, decisions_rdata};
    endcase
  end

  // Decisions arrive at most one per two cycles, so the two writes of a
  // symbol never meet the next decision write.
  assert property (@(posedge clk) !(decision_write && symbol_write));

endmodule
