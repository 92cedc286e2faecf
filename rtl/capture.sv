// Circular capture of 2,048 raw samples around a trigger in four SRAM banks.
module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        arm,
  input  logic        soft_trigger,
  input  logic        trigger_in,
  input  logic [10:0] pretrigger,
  input  logic        sample_valid,
  input  logic [31:0] sample,
  output logic        busy,
  output logic        done,
  output logic [10:0] start_addr,
  input  logic        rd_req,
  input  logic [10:0] rd_addr,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  localparam logic [11:0] WINDOW = 12'd2048;

  // INPUT STAGE
  logic        sample_valid_q;
  logic [31:0] sample_q;
  logic        trigger_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      trigger_last <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      trigger_last <= trigger_in;
    end
  end

  always_ff @(posedge clk)
    sample_q <= sample;

  // WRITE CONTROL
  logic        triggered;
  logic        trigger_pending;
  logic [10:0] held_pretrigger;
  logic [11:0] samples_left;     // before the trigger counts, then to the end
  logic [10:0] write_addr;
  logic        write_now;
  logic        trigger_event;
  logic        trigger_accept;
  logic        arm_trigger;

  assign write_now = busy & sample_valid_q;
  assign trigger_event = soft_trigger | (trigger_in & ~trigger_last);
  assign trigger_accept = ~triggered & (samples_left == 12'd0) & (trigger_pending | trigger_event);

  // With no pre-trigger samples a soft trigger written with arm is accepted in the arm
  // cycle itself, so that the write of the arm cycle's sample is counted as word 0.
  assign arm_trigger = soft_trigger & (pretrigger == 11'd0);

  // The clock may have been gated before arm, so trigger_last is stale in
  // the arm cycle and an edge of trigger_in there is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      triggered <= 1'b0;
      trigger_pending <= 1'b0;
      held_pretrigger <= 11'd0;
      samples_left <= 12'd0;
      write_addr <= 11'd0;
    end else if (arm) begin
      busy <= 1'b1;
      done <= 1'b0;
      triggered <= arm_trigger;
      trigger_pending <= soft_trigger;
      held_pretrigger <= pretrigger;
      samples_left <= arm_trigger ? WINDOW : {1'b0, pretrigger};
      write_addr <= 11'd0;
    end else if (busy) begin
      if (write_now)
        write_addr <= write_addr + 11'd1;

      if (trigger_accept) begin
        triggered <= 1'b1;
        samples_left <= WINDOW - {1'b0, held_pretrigger};
      end else if (!triggered) begin
        if (trigger_event)
          trigger_pending <= 1'b1;
        if (write_now && samples_left != 12'd0)
          samples_left <= samples_left - 12'd1;
      end else if (write_now) begin
        samples_left <= samples_left - 12'd1;
        if (samples_left == 12'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // The next write position is the oldest sample once the capture is done.
  assign start_addr = write_addr;

  // READ PIPELINE
  logic       read_now;
  logic       read_stage;
  logic [1:0] read_bank;
  logic [1:0] data_bank;

  assign read_now = rd_req & ~busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      rd_valid <= 1'b0;
      read_bank <= 2'd0;
      data_bank <= 2'd0;
    end else begin
      read_stage <= read_now;
      rd_valid <= read_stage;
      read_bank <= rd_addr[10:9];
      data_bank <= read_bank;
    end
  end

  // BANKS
  logic [1:0]       bank_select;
  logic [8:0]       bank_addr;
  logic [3:0]       bank_cs;
  logic [3:0][31:0] bank_rdata;

  assign bank_select = write_now ? write_addr[10:9] : rd_addr[10:9];
  assign bank_addr = write_now ? write_addr[8:0] : rd_addr[8:0];
  assign bank_cs = (write_now | read_now) ? (4'b0001 << bank_select) : 4'b0000;

  sram_512x32 bank0 (
    .clk   (clk),
    .cs    (bank_cs[0]),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (sample_q),
    .rdata (bank_rdata[0])
  );

  sram_512x32 bank1 (
    .clk   (clk),
    .cs    (bank_cs[1]),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (sample_q),
    .rdata (bank_rdata[1])
  );

  sram_512x32 bank2 (
    .clk   (clk),
    .cs    (bank_cs[2]),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (sample_q),
    .rdata (bank_rdata[2])
  );

  sram_512x32 bank3 (
    .clk   (clk),
    .cs    (bank_cs[3]),
    .we    (write_now),
    .addr  (bank_addr),
    .wdata (sample_q),
    .rdata (bank_rdata[3])
  );

  assign rd_data = bank_rdata[data_bank];

endmodule
