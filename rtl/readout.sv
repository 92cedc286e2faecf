// Result-stream records of sums, captured samples, the symbol block and decisions.
module readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic [1:0]  record,
  output logic        busy,
  output logic        dropped,
  output logic [4:0]  sum_index,
  input  logic [63:0] sum_data,
  input  logic [4:0]  sum_count,
  input  logic        sums_busy,
  output logic        cap_rd_req,
  output logic [10:0] cap_rd_addr,
  input  logic        cap_rd_valid,
  input  logic [31:0] cap_rd_data,
  input  logic [10:0] cap_start_addr,
  input  logic        cap_busy,
  output logic        sym_rd_req,
  output logic [1:0]  sym_rd_mem,
  output logic [9:0]  sym_rd_addr,
  input  logic        sym_rd_valid,
  input  logic [31:0] sym_rd_data,
  input  logic        sym_busy,
  output logic [31:0] result_data,
  output logic        result_valid,
  output logic        result_last,
  input  logic        result_ready
);

  import oqpsk_pkg::*;

  // At most four words are held or on their way, counting the output
  // register, the FIFO and the two read stages together. Four is the least
  // that keeps one word per cycle while the issue decision does not depend on
  // result_ready, which arrives late from its pin.
  localparam logic [2:0] ENTRIES = 3'd4;

  typedef enum logic [2:0] {
    KIND_HEADER,
    KIND_CAPTURE,
    KIND_SYMBOL,
    KIND_DECISION,
    KIND_SUM_HIGH,
    KIND_SUM_LOW
  } kind_t;

  // REQUEST
  logic        source_busy;
  logic [11:0] record_length;
  logic        accept;

  always_comb begin
    case (record)
      RECORD_SUMS: begin
        source_busy = sums_busy;
        record_length = {6'd0, sum_count, 1'b0};
      end
      RECORD_CAPTURE: begin
        source_busy = cap_busy;
        record_length = 12'd2048;
      end
      RECORD_SYMBOLS: begin
        source_busy = sym_busy;
        record_length = 12'd1024;
      end
      default: begin
        source_busy = sym_busy;
        record_length = 12'd256;
      end
    endcase
  end

  assign accept = request & ~busy & ~source_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      dropped <= 1'b0;
    else
      dropped <= request & (busy | source_busy);
  end

  // ISSUE
  logic        issuing;          // words of the record remain to be issued
  logic [1:0]  record_q;
  logic [11:0] length_q;
  logic        header_due;
  logic [11:0] words_left;       // payload words not yet issued
  logic [10:0] address;
  logic        phase;            // rail Q word, or low half of a sum
  logic [1:0]  beat;             // byte of a decisions word
  logic        word_open;        // decisions word started, its last byte not issued
  logic        sum_gap;
  logic [2:0]  reserved;
  logic        room;
  logic        issue_header;
  logic        issue_payload;
  logic        issue_push;
  logic        issue_last;
  kind_t       issue_kind;

  logic        stage1_valid;
  logic        stage1_push;
  logic        stage1_last;
  kind_t       stage1_kind;
  logic        stage2_valid;
  logic        stage2_push;
  logic        stage2_last;
  kind_t       stage2_kind;
  logic        out_valid;
  logic [1:0]  fifo_count;

  assign reserved = {2'd0, out_valid} + {1'b0, fifo_count} + {2'd0, stage1_push} + {2'd0, stage2_push} + {2'd0, word_open};
  assign room = reserved < ENTRIES;

  assign issue_header = issuing & header_due & room;

  always_comb begin
    issue_payload = 1'b0;
    if (issuing && !header_due && words_left != 12'd0) begin
      case (record_q)
        RECORD_SUMS:      issue_payload = room & ~sum_gap;
        RECORD_DECISIONS: issue_payload = room | word_open;
        default:          issue_payload = room;
      endcase
    end
  end

  always_comb begin
    issue_push = 1'b1;
    issue_last = (words_left == 12'd1);
    case (record_q)
      RECORD_SUMS:      issue_kind = phase ? KIND_SUM_LOW : KIND_SUM_HIGH;
      RECORD_CAPTURE:   issue_kind = KIND_CAPTURE;
      RECORD_SYMBOLS:   issue_kind = KIND_SYMBOL;
      default: begin
        issue_kind = KIND_DECISION;
        issue_push = (beat == 2'd3);
        issue_last = (words_left == 12'd1) & (beat == 2'd3);
      end
    endcase
    if (header_due) begin
      issue_kind = KIND_HEADER;
      issue_push = 1'b1;
      issue_last = (length_q == 12'd0);
    end
  end

  // The gap flag is a one-cycle pulse and stays on the free clock. Behind the issue gate it
  // would keep its 1 and block every later sum issue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sum_gap <= 1'b0;
    else if (accept)
      sum_gap <= 1'b0;
    else
      sum_gap <= issue_payload & (record_q == RECORD_SUMS);
  end

  logic issue_clock;
  logic issue_clock_enable;

  // Reset opens the gates too. A simulation that starts in reset sees no falling reset edge, and
  // the gated flops would never take their reset values. The registers keep their own load
  // condition, because the gate then opens beyond it.
  assign issue_clock_enable = accept | issue_header | issue_payload | ~rst_n;

  clock_gate u_issue_clock_gate (.clk(clk), .enable(issue_clock_enable), .scan_en(scan_en), .gclk(issue_clock));

  always_ff @(posedge issue_clock or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      record_q <= 2'd0;
      length_q <= 12'd0;
      header_due <= 1'b0;
      words_left <= 12'd0;
      address <= 11'd0;
      phase <= 1'b0;
      beat <= 2'd0;
      word_open <= 1'b0;
      sum_index <= 5'd0;
    end else if (accept) begin
      issuing <= 1'b1;
      record_q <= record;
      length_q <= record_length;
      header_due <= 1'b1;
      words_left <= record_length;
      address <= (record == RECORD_CAPTURE) ? cap_start_addr : 11'd0;
      phase <= 1'b0;
      beat <= 2'd0;
      word_open <= 1'b0;
    end else begin
      if (issue_header) begin
        header_due <= 1'b0;
        if (length_q == 12'd0)
          issuing <= 1'b0;
      end

      if (issue_payload) begin
        if (issue_push) begin
          words_left <= words_left - 12'd1;
          if (words_left == 12'd1)
            issuing <= 1'b0;
        end

        case (record_q)
          RECORD_SUMS: begin
            sum_index <= address[4:0];
            phase <= ~phase;
            if (phase)
              address <= address + 11'd1;
          end
          RECORD_CAPTURE: begin
            address <= address + 11'd1;
          end
          RECORD_SYMBOLS: begin
            phase <= ~phase;
            if (phase)
              address <= address + 11'd1;
          end
          default: begin
            address <= address + 11'd1;
            beat <= beat + 2'd1;
            word_open <= (beat != 2'd3);
          end
        endcase
      end
    end
  end

  // SOURCE RESTART
  // A unit that is busy during its own record was started after the request. Its reads stay
  // off to the end of the record, since once done again the unit would serve its new contents.
  logic record_source_busy;
  logic restarted;

  always_comb begin
    case (record_q)
      RECORD_CAPTURE:   record_source_busy = cap_busy;
      RECORD_SYMBOLS:   record_source_busy = sym_busy;
      RECORD_DECISIONS: record_source_busy = sym_busy;
      default:          record_source_busy = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restarted <= 1'b0;
    else if (accept)
      restarted <= 1'b0;
    else if (busy && record_source_busy)
      restarted <= 1'b1;
  end

  // SOURCE READS
  assign cap_rd_req = issue_payload & (record_q == RECORD_CAPTURE) & ~restarted;
  assign cap_rd_addr = address;
  assign sym_rd_req = issue_payload & ((record_q == RECORD_SYMBOLS) | (record_q == RECORD_DECISIONS)) & ~restarted;
  assign sym_rd_mem = (record_q == RECORD_DECISIONS) ? 2'd2 : {1'b0, phase};
  assign sym_rd_addr = address[9:0];

  // RETURN PIPELINE
  // A sum index is written on the issue edge and held for at least two
  // cycles, so sum_data can come straight from its index or one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_push <= 1'b0;
      stage1_last <= 1'b0;
      stage1_kind <= KIND_HEADER;
      stage2_valid <= 1'b0;
      stage2_push <= 1'b0;
      stage2_last <= 1'b0;
      stage2_kind <= KIND_HEADER;
    end else begin
      stage1_valid <= issue_header | issue_payload;
      stage1_push <= (issue_header | issue_payload) & issue_push;
      stage1_last <= issue_last;
      stage1_kind <= issue_kind;
      stage2_valid <= stage1_valid;
      stage2_push <= stage1_push;
      stage2_last <= stage1_last;
      stage2_kind <= stage1_kind;
    end
  end

  // A read that was refused or not made, because the unit was started during
  // the record, returns zero.
  logic [31:0] capture_word;
  logic [31:0] symbol_word;
  logic [23:0] assembly;
  logic [33:0] return_word;

  assign capture_word = cap_rd_valid ? cap_rd_data : 32'd0;
  assign symbol_word = sym_rd_valid ? sym_rd_data : 32'd0;

  always_comb begin
    case (stage2_kind)
      KIND_HEADER:   return_word[31:0] = {RECORD_MARK, 6'd0, record_q, 4'd0, length_q};
      KIND_CAPTURE:  return_word[31:0] = capture_word;
      KIND_SYMBOL:   return_word[31:0] = symbol_word;
      KIND_DECISION: return_word[31:0] = {symbol_word[7:0], assembly};
      KIND_SUM_HIGH: return_word[31:0] = sum_data[63:32];
      default:       return_word[31:0] = sum_data[31:0];
    endcase
    return_word[32] = stage2_last;
    return_word[33] = (stage2_kind == KIND_CAPTURE) | (stage2_kind == KIND_SYMBOL) | (stage2_kind == KIND_DECISION);
  end

  logic assembly_clock;
  logic assembly_clock_enable;

  assign assembly_clock_enable = (stage2_valid & (stage2_kind == KIND_DECISION)) | ~rst_n;

  clock_gate u_assembly_clock_gate (.clk(clk), .enable(assembly_clock_enable), .scan_en(scan_en), .gclk(assembly_clock));

  always_ff @(posedge assembly_clock or negedge rst_n) begin
    if (!rst_n)
      assembly <= 24'd0;
    else if (stage2_valid && stage2_kind == KIND_DECISION)
      assembly <= {symbol_word[7:0], assembly[23:8]};
  end

  // OUTPUT REGISTER AND FIFO
  logic [2:0][33:0] fifo;
  logic [1:0]       fifo_head;
  logic [1:0]       fifo_tail;
  logic [32:0]      out_word;
  logic             push;
  logic             pop;
  logic             out_free;
  logic             fifo_read;
  logic             fifo_write;

  // SRAM words read before their unit started again enter the output register as 0. The word
  // that it already presents stays as it is until taken, as the stream requires.
  logic        blank;
  logic [32:0] fifo_out;
  logic [32:0] return_out;

  assign blank = restarted | record_source_busy;
  assign fifo_out = {fifo[fifo_head][32], (fifo[fifo_head][33] & blank) ? 32'd0 : fifo[fifo_head][31:0]};
  assign return_out = {return_word[32], (return_word[33] & blank) ? 32'd0 : return_word[31:0]};

  assign push = stage2_valid & stage2_push;
  assign pop = out_valid & result_ready;
  assign out_free = ~out_valid | pop;
  assign fifo_read = out_free & (fifo_count != 2'd0);
  assign fifo_write = push & ~(out_free & (fifo_count == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_word <= 33'd0;
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 2'd0;
    end else begin
      if (fifo_read) begin
        out_valid <= 1'b1;
        out_word <= fifo_out;
        fifo_head <= (fifo_head == 2'd2) ? 2'd0 : fifo_head + 2'd1;
      end else if (out_free) begin
        out_valid <= push;
        if (push)
          out_word <= return_out;
      end

      if (fifo_write)
        fifo_tail <= (fifo_tail == 2'd2) ? 2'd0 : fifo_tail + 2'd1;

      if (fifo_write && !fifo_read)
        fifo_count <= fifo_count + 2'd1;
      else if (fifo_read && !fifo_write)
        fifo_count <= fifo_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write)
      fifo[fifo_tail] <= return_word;
  end

  assign result_valid = out_valid;
  assign result_data = out_word[31:0];
  assign result_last = out_word[32];

  // BUSY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      busy <= 1'b0;
    else if (accept)
      busy <= 1'b1;
    else if (pop && out_word[32])
      busy <= 1'b0;
  end

  // The issue rule keeps every word somewhere to go.
  assert property (@(posedge clk) !(fifo_write && fifo_count == 2'd3 && !fifo_read));

endmodule
