// Register ring node, which passes frames on and performs its own accesses through a handshake with the core.
module ring_node #(
  parameter logic [3:0] NODE_ID = 4'h1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        core_rst_pin_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic [7:0]  ack_status,
  input  logic        core_ready
);

  import oqpsk_pkg::*;

  localparam logic [3:0] CMD_READ = 4'd1;
  localparam logic [3:0] CMD_WRITE = 4'd2;

  // CORE RESET EVENT
  // Set at once by the core reset pin, so that a reset shorter than a ring
  // cycle is still seen. It feeds only its synchronizer.
  logic core_reset_event;
  logic event_seen;
  logic ready_seen;
  logic ack_seen;
  logic core_down;

  always_ff @(posedge clk or negedge core_rst_pin_n) begin
    if (!core_rst_pin_n)
      core_reset_event <= 1'b1;
    else if (event_seen && ready_seen)
      core_reset_event <= 1'b0;
  end

  sync_bits #(.WIDTH(1), .STAGES(2)) u_event_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_event),
    .q     (event_seen)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign core_down = ~test_mode & (event_seen | ~ready_seen);

  // HANDSHAKE
  // req stays high until the core's own answer is seen, even after the frame
  // was answered early, so that the two sides always return to idle together.
  logic       releasing;
  logic [1:0] request_age;
  logic       answer_due;
  logic       handshake_idle;
  logic       start_request;
  logic       core_answer;
  logic       early_refusal;

  assign handshake_idle = ~req & ~releasing & ~ack_seen;
  assign core_answer = req & ack_seen & answer_due;

  // The core answers "not accepted" for any request it finds raised when it
  // comes out of reset. A ready level seen low two or more cycles after req
  // rose was sampled after req reached the core, so that answer is certain
  // and the frame need not wait for the core's reset to end.
  assign early_refusal = req & ~ack_seen & answer_due & ~test_mode & ~ready_seen & request_age[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      releasing <= 1'b0;
      request_age <= 2'd0;
      answer_due <= 1'b0;
    end else if (start_request) begin
      req <= 1'b1;
      request_age <= 2'd0;
      answer_due <= 1'b1;
    end else if (req) begin
      if (!request_age[1])
        request_age <= request_age + 2'd1;
      if (ack_seen) begin
        req <= 1'b0;
        releasing <= 1'b1;
        answer_due <= 1'b0;
      end else if (early_refusal) begin
        answer_due <= 1'b0;
      end
    end else if (releasing && !ack_seen) begin
      releasing <= 1'b0;
    end
  end

  // INPUT PORT REGISTERS
  logic [7:0] in_data_q;
  logic       in_valid_q;
  logic       valid_last;

  // Both valid flops start high, so that after a reset the node waits for a
  // gap it has really seen and never takes the tail of a frame as a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= 8'd0;
      in_valid_q <= 1'b1;
      valid_last <= 1'b1;
    end else begin
      in_data_q <= in_data;
      in_valid_q <= in_valid;
      valid_last <= in_valid_q;
    end
  end

  // FRAMES
  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_PASS,
    FRAME_RECEIVE,
    FRAME_WAIT,
    FRAME_SEND
  } frame_state_t;

  frame_state_t frame_state;
  logic [2:0]   position;
  logic         refused;         // own frame passed through with "not accepted"
  logic [3:0]   command;
  logic [7:0]   status;
  logic         frame_start;
  logic         own_access;
  logic         take;
  logic [7:0]   send_byte;

  assign frame_start = (frame_state == FRAME_IDLE) & in_valid_q & ~valid_last;
  assign own_access = (in_data_q[7:4] == NODE_ID) & ((in_data_q[3:0] == CMD_READ) | (in_data_q[3:0] == CMD_WRITE));
  assign take = own_access & handshake_idle & ~core_down;
  assign start_request = (frame_state == FRAME_RECEIVE) & in_valid_q & (position == 3'd6) & handshake_idle & ~core_down;

  always_comb begin
    case (position)
      3'd0:    send_byte = {NODE_ID, command};
      3'd1:    send_byte = req_addr;
      3'd2:    send_byte = req_wdata[31:24];
      3'd3:    send_byte = req_wdata[23:16];
      3'd4:    send_byte = req_wdata[15:8];
      3'd5:    send_byte = req_wdata[7:0];
      default: send_byte = status;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      position <= 3'd0;
      refused <= 1'b0;
      command <= 4'd0;
      status <= 8'd0;
      out_data <= 8'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;

      case (frame_state)
        FRAME_IDLE: begin
          if (frame_start) begin
            position <= 3'd1;
            if (take) begin
              frame_state <= FRAME_RECEIVE;
              command <= in_data_q[3:0];
            end else begin
              frame_state <= FRAME_PASS;
              refused <= own_access;
              out_data <= in_data_q;
              out_valid <= 1'b1;
            end
          end
        end

        FRAME_PASS: begin
          if (in_valid_q) begin
            out_data <= (refused && position == 3'd6) ? RING_NOT_ACCEPTED : in_data_q;
            out_valid <= 1'b1;
            if (position != 3'd7)
              position <= position + 3'd1;
          end else begin
            frame_state <= FRAME_IDLE;
          end
        end

        FRAME_RECEIVE: begin
          if (!in_valid_q) begin
            frame_state <= FRAME_IDLE;
          end else begin
            position <= position + 3'd1;
            if (position == 3'd6) begin
              position <= 3'd0;
              if (start_request) begin
                frame_state <= FRAME_WAIT;
              end else begin
                frame_state <= FRAME_SEND;
                status <= RING_NOT_ACCEPTED;
              end
            end
          end
        end

        FRAME_WAIT: begin
          if (core_answer) begin
            frame_state <= FRAME_SEND;
            status <= (ack_status == 8'd0) ? RING_NOT_ACCEPTED : ack_status;
          end else if (early_refusal) begin
            frame_state <= FRAME_SEND;
            status <= RING_NOT_ACCEPTED;
          end
        end

        default: begin
          out_data <= send_byte;
          out_valid <= 1'b1;
          position <= position + 3'd1;
          if (position == 3'd6)
            frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // These flops have no reset. The core may still be taking them when a ring
  // reset drops req, and a reset value appearing there at that moment would
  // turn into an access that the master never sent.
  always_ff @(posedge clk) begin
    if (frame_start && take)
      req_write <= (in_data_q[3:0] == CMD_WRITE);

    if (frame_state == FRAME_RECEIVE && in_valid_q) begin
      case (position)
        3'd1:    req_addr <= in_data_q;
        3'd2:    req_wdata[31:24] <= in_data_q;
        3'd3:    req_wdata[23:16] <= in_data_q;
        3'd4:    req_wdata[15:8] <= in_data_q;
        3'd5:    req_wdata[7:0] <= in_data_q;
        default: begin
        end
      endcase
    end

    if (frame_state == FRAME_WAIT && core_answer && !req_write && ack_status == RING_DONE)
      req_wdata <= ack_rdata;
  end

endmodule
