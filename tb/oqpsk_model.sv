package oqpsk_model;

  // LANE CHARACTERS
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam int MULTIFRAME = 32;

  // REGISTER MAP
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CONTROL    = 8'h01;
  localparam logic [7:0] REG_STATUS     = 8'h02;
  localparam logic [7:0] REG_EVENTS     = 8'h03;
  localparam logic [7:0] REG_CIC        = 8'h04;
  localparam logic [7:0] REG_TIMING     = 8'h05;
  localparam logic [7:0] REG_CARRIER    = 8'h06;
  localparam logic [7:0] REG_COEF_ADDR  = 8'h07;
  localparam logic [7:0] REG_COEF_DATA  = 8'h08;
  localparam logic [7:0] REG_CAPTURE    = 8'h09;
  localparam logic [7:0] REG_MEASURE    = 8'h0A;
  localparam logic [7:0] REG_REF_TAPS0  = 8'h0B;
  localparam logic [7:0] REG_REF_TAPS1  = 8'h0C;
  localparam logic [7:0] REG_STORE      = 8'h0D;
  localparam logic [7:0] REG_READOUT    = 8'h0E;
  localparam logic [7:0] REG_SAMPLES    = 8'h10;
  localparam logic [7:0] REG_OCCUPANCY  = 8'h11;
  localparam logic [7:0] REG_OCCUPANCY2 = 8'h12;
  localparam logic [7:0] REG_LANE_DELAY = 8'h13;

  localparam logic [31:0] ID_VALUE = 32'h0A5B_0200;

  // STATUS BITS
  localparam int ST_ALIGNED        = 0;
  localparam int ST_TIMING_LOCKED  = 1;
  localparam int ST_CARRIER_LOCKED = 2;
  localparam int ST_SYNCED         = 3;
  localparam int ST_CAPTURE_BUSY   = 6;
  localparam int ST_CAPTURE_DONE   = 7;
  localparam int ST_MEASURE_BUSY   = 8;
  localparam int ST_MEASURE_DONE   = 9;
  localparam int ST_STORE_BUSY     = 10;
  localparam int ST_STORE_DONE     = 11;
  localparam int ST_READOUT_BUSY   = 12;

  // EVENT BITS
  localparam int EV_REALIGN = 0;
  localparam int EV_FLAGGED = 8;
  localparam int EV_DROPPED = 9;
  localparam int EV_CARRIER_LOST = 10;
  localparam logic [31:0] EVENTS_LISTED = 32'h0000_07F1;

  // RING FRAMES
  localparam int FRAME_BYTES = 7;
  localparam logic [3:0] CMD_READ  = 4'd1;
  localparam logic [3:0] CMD_WRITE = 4'd2;
  localparam logic [7:0] RING_DONE         = 8'h01;
  localparam logic [7:0] RING_NOT_ACCEPTED = 8'h02;
  localparam logic [7:0] RING_BAD_ADDRESS  = 8'h03;

  // RESULT RECORDS
  localparam logic [7:0] RECORD_MARK = 8'hA5;
  localparam int RECORD_SUMS      = 0;
  localparam int RECORD_CAPTURE   = 1;
  localparam int RECORD_SYMBOLS   = 2;
  localparam int RECORD_DECISIONS = 3;
  localparam int CAPTURE_WORDS    = 2048;
  localparam int STORE_SYMBOLS    = 512;

  // IEEE 802.15.4 O-QPSK CHIP SEQUENCES
  // Chip c0 is bit 31 and is sent first, on I.
  localparam logic [31:0] CHIPS [16] = '{
    32'b11011001110000110101001000101110,
    32'b11101101100111000011010100100010,
    32'b00101110110110011100001101010010,
    32'b00100010111011011001110000110101,
    32'b01010010001011101101100111000011,
    32'b00110101001000101110110110011100,
    32'b11000011010100100010111011011001,
    32'b10011100001101010010001011101101,
    32'b10001100100101100000011101111011,
    32'b10111000110010010110000001110111,
    32'b01111011100011001001011000000111,
    32'b01110111101110001100100101100000,
    32'b00000111011110111000110010010110,
    32'b01100000011101111011100011001001,
    32'b10010110000001110111101110001100,
    32'b11001001011000000111011110111000
  };

  localparam logic [31:0] ODD_CHIPS = 32'h5555_5555;
  localparam int PREAMBLE_SYMBOLS = 8;
  localparam logic [7:0] SFD = 8'hA7;

  function automatic bit chip_of(int symbol, int index);
    return CHIPS[symbol][31 - index];
  endfunction

  // Symbols 1 to 7 rotate symbol 0 by four chips each; 8 to 15 invert the odd chips of 0 to 7.
  function automatic int chip_table_errors();
    int errors = 0;
    for (int s = 0; s < 8; s++) begin
      logic [31:0] rotated;
      rotated = (CHIPS[0] >> (4 * s)) | (CHIPS[0] << (32 - 4 * s));
      if (s == 0)
        rotated = CHIPS[0];
      if (CHIPS[s] != rotated)
        errors++;
      if (CHIPS[s + 8] != (CHIPS[s] ^ ODD_CHIPS))
        errors++;
    end
    return errors;
  endfunction

  // ARITHMETIC HELPERS
  function automatic real magnitude(real x);
    return (x < 0.0) ? -x : x;
  endfunction

  function automatic longint round_real(real x);
    if (x >= 0.0)
      return longint'($floor(x + 0.5));
    return -longint'($floor(-x + 0.5));
  endfunction

  function automatic logic signed [15:0] saturate16(longint x);
    if (x > 32767)
      return 16'sd32767;
    if (x < -32768)
      return -16'sd32768;
    return 16'(x);
  endfunction

  function automatic longint shift_round(longint x, int shift);
    if (shift <= 0)
      return x;
    return (x + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // PSEUDO-RANDOM SOURCE
  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function bit next_bit();
      return next() >> 31;
    endfunction

    function int below(int limit);
      return int'(next() % int'(limit));
    endfunction

  endclass

  // PULSE SHAPES
  // Time is in rail symbols. The root-raised-cosine has unit energy, the half-sine unit peak.
  function automatic real rrc(real t, real alpha);
    real pi = 3.14159265358979;
    real x;
    if (magnitude(t) < 1e-9)
      return 1.0 - alpha + 4.0 * alpha / pi;
    if (alpha > 0.0 && magnitude(magnitude(t) - 1.0 / (4.0 * alpha)) < 1e-9)
      return alpha / $sqrt(2.0) * ((1.0 + 2.0 / pi) * $sin(pi / (4.0 * alpha))
                                  + (1.0 - 2.0 / pi) * $cos(pi / (4.0 * alpha)));
    x = 4.0 * alpha * t;
    return ($sin(pi * t * (1.0 - alpha)) + 4.0 * alpha * t * $cos(pi * t * (1.0 + alpha)))
           / (pi * t * (1.0 - x * x));
  endfunction

  function automatic real half_sine(real t);
    if (magnitude(t) >= 0.5)
      return 0.0;
    return $cos(3.14159265358979 * t);
  endfunction

  class pulse_shape;
    bit  is_half_sine;
    real alpha;
    int  span;                  // symbols on each side
    int  steps = 1024;          // table points per symbol
    real values[];
    real peak;

    function new(bit half_sine_shape, real rolloff = 0.35, int half_span = 8);
      is_half_sine = half_sine_shape;
      alpha = rolloff;
      span = half_sine_shape ? 1 : half_span;
      values = new[2 * span * steps + 2];
      for (int n = 0; n < values.size(); n++) begin
        real t = real'(n) / steps - span;
        values[n] = is_half_sine ? half_sine(t) : rrc(t, alpha);
      end
      peak = is_half_sine ? 1.0 : rrc(0.0, alpha);
    endfunction

    function real at(real t);
      real position;
      int  index;
      real fraction;
      if (t <= -span || t >= span)
        return 0.0;
      position = (t + span) * steps;
      index = int'($floor(position));
      fraction = position - index;
      return (values[index] * (1.0 - fraction) + values[index + 1] * fraction) / peak;
    endfunction
  endclass

  // MATCHED FILTER TAPS
  // Taps of the receive pulse at the filter input rate, Q1.15, scaled so that an isolated
  // transmitted pulse of unit peak gives an output peak of 'gain'.
  function automatic void matched_taps(input bit half_sine_shape, input real samples_per_symbol,
                                       input int taps, input real gain, input real rolloff,
                                       output logic signed [15:0] coef []);
    pulse_shape shape = new(half_sine_shape, rolloff);
    real raw[];
    real best = 0.0;
    real centre = (taps - 1) / 2.0;
    raw = new[taps];
    coef = new[taps];
    for (int n = 0; n < taps; n++)
      raw[n] = shape.at((n - centre) / samples_per_symbol);
    for (int step = 0; step < 64; step++) begin
      real offset = step / 64.0;
      real response = 0.0;
      for (int n = 0; n < taps; n++)
        response += raw[n] * shape.at((n - centre + offset) / samples_per_symbol);
      if (response > best)
        best = response;
    end
    for (int n = 0; n < taps; n++)
      coef[n] = saturate16(round_real(raw[n] * gain / best * 32768.0));
  endfunction

  // SIGNAL SOURCE
  // I symbol k is centred at k*T, Q symbol k at k*T + T/2 plus the Q delay. Impairments are
  // applied in the transmitter's own frame, then the carrier rotation.
  class oqpsk_source;
    bit  zigbee;
    real symbol_rate   = 10.0e6;   // rail symbols per second
    real rate_ppm      = 0.0;
    real amplitude     = 8000.0;
    real phase_deg     = 0.0;
    real freq_hz       = 0.0;
    real gain_i        = 1.0;
    real gain_q        = 1.0;
    real quadrature_deg = 0.0;
    real q_delay_ns    = 0.0;
    real start_ns      = 400.0;    // first symbol's centre after the first sample
    real sample_rate   = 40.0e6;
    int  payload_symbols = 40;     // 802.15.4 payload per packet
    int  payload_head[$];          // first payload symbols of each packet, the rest as before
    longint quiet_first = -1;      // samples quiet_first to quiet_end - 1 are 0
    longint quiet_end   = -1;
    bit  same_rails;               // Q carries the I rail's samples
    bit  held;                     // every sample is held_i, held_q
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;
    int  held_period;              // if not 0, two held samples in each period and zeros between
    int  held_phase;               // sample count of a period's first held sample
    real noise_rms     = 0.0;      // Gaussian noise on each rail at the ADC, in LSB

    pulse_shape shape;
    prng        rng;
    prng        noise_rng;
    bit         i_bits[$];
    bit         q_bits[$];
    int         packet_symbols[$]; // 802.15.4 data symbols in order, as the despreader must decide them
    logic [31:0] packet_chips[$];  // the chips sent for each, c0 in bit 31
    bit         tie_symbols;       // three payload symbols in four tie two sequences
    int         packet_starts[$];  // index into packet_symbols of each preamble
    longint     count;             // samples produced
    real        carrier;           // radians

    function new(bit zigbee_mode, int unsigned seed, real rolloff = 0.35);
      zigbee = zigbee_mode;
      shape = new(zigbee_mode, rolloff);
      rng = new(seed);
      noise_rng = new(seed ^ 32'h4E01_5E00);
      tie_symbols = 1'b0;
      same_rails = 1'b0;
      held = 1'b0;
      held_period = 0;
      held_phase = 0;
      count = 0;
      carrier = 0.0;
      if (zigbee_mode) begin
        symbol_rate = 1.0e6;
        amplitude = 12000.0;
      end
    endfunction

    function void set_phase(real degrees);
      phase_deg = degrees;
      carrier = degrees * 3.14159265358979 / 180.0;
    endfunction

    function real period_ns();
      return 1.0e9 / (symbol_rate * (1.0 + rate_ppm * 1.0e-6));
    endfunction

    function void add_symbol(int symbol);
      packet_symbols.push_back(symbol);
      packet_chips.push_back(CHIPS[symbol]);
    endfunction

    // Chips that agree with sequences a and b (a < b) in the same number of places, more
    // than with any other sequence, and in at least 24: the despreader must decide a, the
    // lower number. The pairs 16 chips apart or less are taken in turn, and half of the
    // chips where they differ, chosen at random, take b's value.
    int tie_pairs [$];             // a * 16 + b
    int tie_count;

    function void add_tie();
      if (tie_pairs.size() == 0) begin
        for (int a = 0; a < 16; a++)
          for (int b = a + 1; b < 16; b++)
            if ($countones(CHIPS[a] ^ CHIPS[b]) <= 16)
              tie_pairs.push_back(a * 16 + b);
        tie_count = rng.below(tie_pairs.size());
      end
      forever begin
        int a = tie_pairs[tie_count % tie_pairs.size()] / 16;
        int b = tie_pairs[tie_count % tie_pairs.size()] % 16;
        logic [31:0] differ = CHIPS[a] ^ CHIPS[b];
        logic [31:0] chips = CHIPS[a];
        int distance = $countones(differ);
        int positions [$];
        int best = 0;
        int at_best = 0;
        for (int c = 0; c < 32; c++)
          if (differ[31 - c])
            positions.push_back(c);
        for (int n = positions.size() - 1; n > 0; n--) begin
          int m = rng.below(n + 1);
          int swap = positions[n];
          positions[n] = positions[m];
          positions[m] = swap;
        end
        for (int n = 0; n < distance / 2; n++)
          chips[31 - positions[n]] = CHIPS[b][31 - positions[n]];
        for (int k = 0; k < 16; k++) begin
          int score = 32 - $countones(chips ^ CHIPS[k]);
          if (score > best) begin
            best = score;
            at_best = 0;
          end
          if (score == best)
            at_best++;
        end
        if (at_best != 2 || 32 - $countones(chips ^ CHIPS[a]) != best || 32 - $countones(chips ^ CHIPS[b]) != best)
          continue;
        tie_count++;
        packet_symbols.push_back(a);
        packet_chips.push_back(chips);
        return;
      end
    endfunction

    function void add_packet();
      int first = packet_symbols.size();
      packet_starts.push_back(first);
      for (int n = 0; n < PREAMBLE_SYMBOLS; n++)
        add_symbol(0);
      add_symbol(SFD[3:0]);
      add_symbol(SFD[7:4]);
      for (int n = 0; n < payload_symbols; n++) begin
        if (n < payload_head.size())
          add_symbol(payload_head[n]);
        else if (tie_symbols && n % 4 != 0)
          add_tie();
        else
          add_symbol(rng.below(16));
      end
    endfunction

    // Drops the planned symbols that have not begun and returns the index of the next one.
    function int cut();
      int next_symbol = i_bits.size() / 16;
      while (packet_symbols.size() > next_symbol) begin
        void'(packet_symbols.pop_back());
        void'(packet_chips.pop_back());
      end
      while (packet_starts.size() > 0 && packet_starts[$] >= next_symbol)
        void'(packet_starts.pop_back());
      return next_symbol;
    endfunction

    function void extend(int symbols);
      while (i_bits.size() < symbols) begin
        if (zigbee) begin
          int index = i_bits.size() / 16;
          logic [31:0] chips;
          while (index >= packet_symbols.size())
            add_packet();
          chips = packet_chips[index];
          for (int c = 0; c < 32; c += 2) begin
            i_bits.push_back(chips[31 - c]);
            q_bits.push_back(chips[31 - (c + 1)]);
          end
        end else begin
          i_bits.push_back(rng.next_bit());
          q_bits.push_back(rng.next_bit());
        end
      end
    endfunction

    function real rail(bit q_rail, real position);
      int  first;
      real sum = 0.0;
      first = int'($floor(position)) - shape.span;
      if (first < 0)
        first = 0;
      extend(int'($floor(position)) + shape.span + 2);
      for (int k = first; k <= int'($floor(position)) + shape.span + 1; k++) begin
        bit value = q_rail ? q_bits[k] : i_bits[k];
        real weight = shape.at(position - k);
        sum += value ? weight : -weight;
      end
      return sum;
    endfunction

    // Box-Muller pair from its own generator, so the data bits do not depend on the noise.
    function void noise_pair(output real noise_i, output real noise_q);
      real radius = noise_rms * $sqrt(-2.0 * $ln((real'(longint'(noise_rng.next())) + 1.0) / 4294967296.0));
      real angle = 2.0 * 3.14159265358979 * real'(longint'(noise_rng.next())) / 4294967296.0;
      noise_i = radius * $cos(angle);
      noise_q = radius * $sin(angle);
    endfunction

    function void next(output logic signed [15:0] out_i, output logic signed [15:0] out_q);
      real t_ns = count * 1.0e9 / sample_rate - start_ns;
      real period = period_ns();
      real si;
      real sq;
      real psi = quadrature_deg * 3.14159265358979 / 180.0;
      real ti;
      real tq;
      real noise_i = 0.0;
      real noise_q = 0.0;
      si = amplitude * rail(0, t_ns / period);
      sq = amplitude * rail(1, (t_ns - q_delay_ns) / period - 0.5);
      ti = gain_i * si;
      tq = gain_q * (sq * $cos(psi) + si * $sin(psi));
      if (noise_rms > 0.0)
        noise_pair(noise_i, noise_q);
      out_i = saturate16(round_real(ti * $cos(carrier) - tq * $sin(carrier) + noise_i));
      out_q = saturate16(round_real(ti * $sin(carrier) + tq * $cos(carrier) + noise_q));
      if (same_rails)
        out_q = out_i;
      if (count >= quiet_first && count < quiet_end) begin
        out_i = 16'sd0;
        out_q = 16'sd0;
      end
      if (held) begin
        out_i = held_i;
        out_q = held_q;
        if (held_period > 0 && (count - held_phase) % held_period >= 2) begin
          out_i = 16'sd0;
          out_q = 16'sd0;
        end
      end
      carrier += 2.0 * 3.14159265358979 * freq_hz / sample_rate;
      if (carrier > 3.14159265358979)
        carrier -= 2.0 * 3.14159265358979;
      if (carrier < -3.14159265358979)
        carrier += 2.0 * 3.14159265358979;
      count++;
    endfunction

    // Sample index at which rail symbol k of I is centred.
    function real symbol_sample(int k);
      return (start_ns + k * period_ns()) * sample_rate / 1.0e9;
    endfunction
  endclass

  // LANE TRANSMITTER
  // One word per lane per sample. The stream is indexed by word; each lane plays it with its
  // own skew. An alignment sequence can be started at the next word not yet handed out.
  typedef struct {
    logic [3:0]  ctrl;
    logic [31:0] data;      // lane 0 in [31:24] .. lane 3 in [7:0]
    longint      sample;    // source sample index, -1 for alignment words
  } stream_word_t;

  class lane_transmitter;
    oqpsk_source  source;
    int           multiframes = 4;
    localparam int DEPTH = 8192;
    stream_word_t words [DEPTH];
    longint       produced;           // words generated so far
    int           align_left;         // alignment words still to send
    int           align_requests;
    longint       align_starts[$];    // word index of each alignment sequence
    logic signed [15:0] sent_i[$];
    logic signed [15:0] sent_q[$];

    function new(oqpsk_source signal_source);
      source = signal_source;
      produced = 0;
      align_left = 0;
      align_requests = 0;
    endfunction

    function void request_alignment();
      align_requests++;
    endfunction

    function void produce();
      stream_word_t w;
      if (align_left == 0 && align_requests > 0) begin
        align_requests = 0;
        align_left = multiframes * MULTIFRAME;
        align_starts.push_back(produced);
      end
      if (align_left > 0) begin
        logic [7:0] code = (align_left == 1 || (align_left - 1) % MULTIFRAME == 0) ? K28_3 : K28_0;
        w.ctrl = 4'hF;
        w.data = {code, code, code, code};
        w.sample = -1;
        align_left--;
      end else begin
        logic signed [15:0] si;
        logic signed [15:0] sq;
        w.sample = source.count;
        source.next(si, sq);
        sent_i.push_back(si);
        sent_q.push_back(sq);
        w.ctrl = 4'h0;
        w.data = {si, sq};
      end
      words[produced % DEPTH] = w;
      produced++;
    endfunction

    function stream_word_t word(longint index);
      stream_word_t idle;
      if (index < 0) begin
        idle.ctrl = 4'hF;
        idle.data = {4{K28_0}};
        idle.sample = -1;
        return idle;
      end
      while (produced <= index)
        produce();
      return words[index % DEPTH];
    endfunction

    function logic [7:0] lane_byte(stream_word_t w, int lane);
      return w.data[31 - 8 * lane -: 8];
    endfunction
  endclass

  // CIC DECIMATOR
  // Fourth order, wrapping 32-bit integrators and combs, rounded right shift, saturation.
  // Decimation 0 or 1 passes samples through and ignores the shift.
  class cic_model;
    int decimation;
    int shift;
    int phase;
    logic signed [31:0] integrator[4];
    logic signed [31:0] comb_delay[4];

    function new(int rate, int scale);
      decimation = rate;
      shift = scale;
      reset();
    endfunction

    function void reset();
      phase = 0;
      for (int n = 0; n < 4; n++) begin
        integrator[n] = 0;
        comb_delay[n] = 0;
      end
    endfunction

    function bit push(logic signed [15:0] in, output logic signed [15:0] out);
      logic signed [31:0] value;
      if (decimation <= 1) begin
        out = in;
        return 1;
      end
      integrator[0] = integrator[0] + 32'(in);
      for (int n = 1; n < 4; n++)
        integrator[n] = integrator[n] + integrator[n - 1];
      phase++;
      if (phase < decimation)
        return 0;
      phase = 0;
      value = integrator[3];
      for (int n = 0; n < 4; n++) begin
        logic signed [31:0] previous = comb_delay[n];
        comb_delay[n] = value;
        value = value - previous;
      end
      out = saturate16(shift_round(longint'(value), shift));
      return 1;
    endfunction
  endclass

  // MATCHED FILTER
  // Direct form, one output per two inputs, Q1.15 taps, 15-bit rounded shift, saturation.
  class fir_model;
    int taps;
    logic signed [15:0] coef[];
    logic signed [15:0] history[$];
    int phase;

    function new(logic signed [15:0] taps_in []);
      coef = taps_in;
      taps = taps_in.size();
      phase = 0;
    endfunction

    function bit push(logic signed [15:0] in, output logic signed [15:0] out);
      longint sum = 0;
      history.push_front(in);
      if (history.size() > taps)
        void'(history.pop_back());
      phase ^= 1;
      if (phase == 1)
        return 0;
      for (int n = 0; n < history.size(); n++)
        sum += longint'(coef[n]) * longint'(history[n]);
      out = saturate16(shift_round(sum, 15));
      return 1;
    endfunction
  endclass

  // RECEIVE CHAIN RESPONSE
  // The transmitted pulse through the CIC and the matched filter, in real arithmetic, with time
  // in rail symbols from the peak. It gives the reference taps and the slope at the mid instant.
  class chain_response;
    real    per_symbol;          // source samples per rail symbol
    int     decimation;
    real    gain;                // CIC gain after its shift
    real    coef[];
    pulse_shape shape;
    real    peak;
    real    centre;              // source samples from the pulse centre to the response peak

    function new(bit half_sine_shape, real samples_per_symbol, int cic_rate, int cic_scale,
                 logic signed [15:0] taps []);
      per_symbol = samples_per_symbol;
      decimation = (cic_rate < 1) ? 1 : cic_rate;
      shape = new(half_sine_shape);
      gain = 1.0;
      if (decimation > 1) begin
        for (int n = 0; n < 4; n++)
          gain = gain * decimation;
        gain = gain / (2.0 ** cic_scale);
      end
      coef = new[taps.size()];
      foreach (taps[n])
        coef[n] = real'(taps[n]) / 32768.0;
      centre = 0.0;
      peak = 1.0;
      build_impulse();
      locate_peak();
    endfunction

    // Combined CIC and filter impulse response at the source rate; the CIC is a fourth-order
    // boxcar of the decimation's length.
    real impulse[];

    function void build_impulse();
      real w[];
      real v[];
      int length = 4 * (decimation - 1) + 1;
      w = new[length];
      foreach (w[i])
        w[i] = (i == 0) ? 1.0 : 0.0;
      for (int stage = 0; stage < 4 && decimation > 1; stage++) begin
        v = new[length];
        for (int i = 0; i < length; i++) begin
          v[i] = 0.0;
          for (int j = 0; j < decimation; j++)
            if (i - j >= 0)
              v[i] += w[i - j];
        end
        w = v;
      end
      impulse = new[coef.size() * decimation + length];
      foreach (impulse[i])
        impulse[i] = 0.0;
      for (int n = 0; n < coef.size(); n++)
        for (int m = 0; m < length; m++)
          impulse[n * decimation + m] += coef[n] * w[m] / (decimation ** 4);
    endfunction

    // Response to one unit-peak pulse centred at source sample 0, seen t source samples later.
    function real raw(real t);
      real sum = 0.0;
      foreach (impulse[i])
        if (impulse[i] != 0.0)
          sum += impulse[i] * shape.at((t - i) / per_symbol);
      return sum * gain;
    endfunction

    function void locate_peak();
      real best = -1.0;
      real best_t = 0.0;
      for (real t = 0.0; t <= impulse.size(); t += 0.05) begin
        real value = raw(t);
        if (value > best) begin
          best = value;
          best_t = t;
        end
      end
      centre = best_t;
      peak = best;
    endfunction

    // Normalized response at t rail symbols from the peak.
    function real at(real t);
      return raw(centre + t * per_symbol) / peak;
    endfunction

    // Reference tap in Q1.15 with c0 = 0.5, so that 2 (|c1| + |c3|) stays below 1.0 and
    // the block's reference never saturates.
    function logic signed [15:0] tap(real t);
      return saturate16(round_real(16384.0 * at(t)));
    endfunction

    // Slope of the normalized response at t symbols, per nanosecond.
    function real slope_per_ns(real t, real symbol_ns);
      real h = 0.01;
      return (at(t + h) - at(t - h)) / (2.0 * h * symbol_ns);
    endfunction
  endclass

  // RECORD HEADER
  function automatic logic [31:0] record_header(int record_type, int length);
    return {RECORD_MARK, 6'h0, 2'(record_type), 4'h0, 12'(length)};
  endfunction

  // SYMBOL BLOCK
  // One stored block, parsed from the symbols and decisions records.
  class symbol_block;
    logic signed [15:0] i_on[STORE_SYMBOLS];
    logic signed [15:0] i_mid[STORE_SYMBOLS];
    logic signed [15:0] q_on[STORE_SYMBOLS];
    logic signed [15:0] q_mid[STORE_SYMBOLS];
    logic [7:0]         decision[STORE_SYMBOLS];
    logic [7:0]         despread[STORE_SYMBOLS];

    function int a(int k);
      return decision[k][0] ? 1 : -1;
    endfunction

    function int b(int k);
      return decision[k][1] ? 1 : -1;
    endfunction
  endclass

  localparam int SUM_COUNT = 17;

  function automatic longint sat16_long(longint x);
    if (x > 32767)
      return 32767;
    if (x < -32768)
      return -32768;
    return x;
  endfunction

  // The 17 sums (interface specification, section Sums) for the pairs of symbols first to
  // first+count-1 of a block. The label-0 pair of symbol k holds I on-time and the Q mid
  // sample stored with symbol k-1; its Q neighbours are the label-1 pairs of symbols k-2
  // to k+1. The label-1 pair holds Q on-time and I mid; its I neighbours are the label-0
  // pairs of symbols k-1 to k+2.
  function automatic void block_sums(symbol_block block, int first, int count, longint c1, longint c3,
                                     output longint sums [SUM_COUNT]);
    for (int n = 0; n < SUM_COUNT; n++)
      sums[n] = 0;
    for (int k = first; k < first + count; k++) begin
      for (int label = 0; label < 2; label++) begin
        longint y_on;
        longint y_mid;
        longint a;
        longint r;
        longint e;
        int on_bank;
        int mid_bank;
        if (label == 0) begin
          y_on = block.i_on[k];
          y_mid = block.q_mid[k - 1];
          a = block.a(k);
          r = sat16_long(c1 * (block.b(k - 1) + block.b(k)) + c3 * (block.b(k - 2) + block.b(k + 1)));
          e = (block.b(k) - block.b(k - 1)) / 2;
          on_bank = 1;
          mid_bank = 9;
        end else begin
          y_on = block.q_on[k];
          y_mid = block.i_mid[k];
          a = block.b(k);
          r = sat16_long(c1 * (block.a(k) + block.a(k + 1)) + c3 * (block.a(k - 1) + block.a(k + 2)));
          e = (block.a(k + 1) - block.a(k)) / 2;
          on_bank = 9;
          mid_bank = 1;
        end
        sums[0] += 1;
        sums[on_bank + 0] += y_on * a;
        sums[on_bank + 1] += y_on * r;
        sums[on_bank + 2] += a * r;
        sums[on_bank + 3] += r * r;
        sums[on_bank + 4] += y_on * y_on;
        sums[mid_bank + 5] += y_mid * e;
        sums[mid_bank + 6] += r * e;
        sums[mid_bank + 7] += e * e;
      end
    end
  endfunction

  // CARRIER LOCK DETECTOR
  // The lock rule of the specification (section Carrier loop) on the derotated pairs in the
  // order they leave the derotator. Each average holds 8 fraction bits and wraps at its own
  // width. The window test of a pair sees the error and magnitude averages that include it
  // and the deviation average that does not.
  class carrier_lock_model;
    logic signed [24:0] error_mean;
    logic [23:0]        magnitude_mean;
    logic [23:0]        deviation_mean;
    int                 count;
    bit                 locked;
    int                 pairs;
    int                 first_lock;     // pair that first set the lock, -1 before

    function new();
      error_mean = '0;
      magnitude_mean = '0;
      deviation_mean = '0;
      count = 0;
      locked = 1'b0;
      pairs = 0;
      first_lock = -1;
    endfunction

    // Label 0 carries the I on-time sample, label 1 the Q on-time sample.
    function bit push(logic signed [15:0] pair_i, logic signed [15:0] pair_q, bit label);
      logic signed [15:0] other = label ? pair_i : pair_q;
      logic signed [15:0] ontime = label ? pair_q : pair_i;
      bit                 negate = label ? (pair_q >= 0) : (pair_i < 0);
      logic signed [16:0] error;
      logic [15:0]        magnitude;
      logic [16:0]        difference;
      logic [15:0]        deviation;
      logic signed [17:0] error_step;
      logic signed [16:0] magnitude_step;
      logic signed [16:0] deviation_step;
      logic [23:0]        error_size;
      logic [23:0]        old_deviation;
      bit                 in_window;
      bit                 out_of_window;

      error = negate ? -17'(other) : 17'(other);
      magnitude = (ontime < 0) ? 16'(-17'(ontime)) : 16'(ontime);
      difference = 17'(magnitude) - 17'(magnitude_mean[23:8]);
      deviation = difference[16] ? 16'(-difference) : 16'(difference);
      error_step = 18'(error) - 18'(error_mean >>> 8);
      magnitude_step = 17'(magnitude) - 17'(magnitude_mean >> 8);
      deviation_step = 17'(deviation) - 17'(deviation_mean >> 8);

      error_mean = error_mean + 25'(error_step);
      magnitude_mean = magnitude_mean + 24'(magnitude_step);
      old_deviation = deviation_mean;
      deviation_mean = deviation_mean + 24'(deviation_step);

      error_size = error_mean[24] ? 24'(-error_mean) : 24'(error_mean);
      in_window = (error_size < (magnitude_mean >> 3))
            && (old_deviation < (magnitude_mean >> 2) + (magnitude_mean >> 3));
      out_of_window = (error_size > (magnitude_mean >> 2)) || (old_deviation > (magnitude_mean >> 1));
      if (out_of_window) begin
        count = 0;
        locked = 1'b0;
      end else if (in_window) begin
        if (count == 511)
          locked = 1'b1;
        else
          count++;
      end
      if (locked && first_lock < 0)
        first_lock = pairs;
      pairs++;
      return locked;
    endfunction
  endclass

  // HOST SOLVE
  // The solve of the specification (section Measurement), with s the pulse's normalized
  // slope at half a symbol and the rail symbol period in ns.
  typedef struct {
    real gain_i;                 // G_I
    real gain_q;                 // G_Q
    real leak_i;                 // C_I
    real leak_q;                 // C_Q
    real delta_i_ns;
    real delta_q_ns;
    real offset_skew_ns;         // positive when Q is late
    real gain_imbalance_db;
    real quadrature_rad;
    real evm;
  } solution_t;

  function automatic void solve_rail(longint sums [SUM_COUNT], int bank, real symbols, real c0, real slope,
                                     real period_ns, output real g, output real leak, output real error,
                                     output real delta_ns);
    real sya = real'(sums[bank + 0]);
    real syr = real'(sums[bank + 1]);
    real sar = real'(sums[bank + 2]);
    real srr = real'(sums[bank + 3]);
    real syy = real'(sums[bank + 4]);
    real sye = real'(sums[bank + 5]);
    real sre = real'(sums[bank + 6]);
    real see = real'(sums[bank + 7]);
    real det = symbols * srr - sar * sar;
    real u = (sya * srr - sar * syr) / det;
    real beta;
    leak = (symbols * syr - sar * sya) / det;
    g = u / c0;
    error = syy - u * sya - leak * syr;
    beta = (see != 0.0) ? (sye - g * sre) / see : 0.0;
    delta_ns = beta * period_ns / (u * slope);
  endfunction

  function automatic solution_t solve_sums(longint sums [SUM_COUNT], real c0, real slope, real period_ns);
    solution_t answer;
    real symbols = real'(sums[0]) / 2.0;
    real error_i;
    real error_q;
    real g_i;
    real g_q;
    solve_rail(sums, 1, symbols, c0, slope, period_ns, answer.gain_i, answer.leak_i, error_i, answer.delta_i_ns);
    solve_rail(sums, 9, symbols, c0, slope, period_ns, answer.gain_q, answer.leak_q, error_q, answer.delta_q_ns);
    g_i = $sqrt(answer.gain_i * answer.gain_i + answer.leak_q * answer.leak_q);
    g_q = $sqrt(answer.leak_i * answer.leak_i + answer.gain_q * answer.gain_q);
    answer.gain_imbalance_db = 20.0 * $log10(g_q / g_i);
    answer.quadrature_rad = $atan2(answer.leak_q, answer.gain_i) + $atan2(answer.leak_i, answer.gain_q);
    answer.offset_skew_ns = answer.delta_i_ns - answer.delta_q_ns;
    answer.evm = $sqrt((error_i + error_q) / symbols / (c0 * c0 * (g_i * g_i + g_q * g_q)));
    return answer;
  endfunction

endpackage
