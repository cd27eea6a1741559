// West stimulus: QPSK carriers with root-raised-cosine shaping, and their slot weights
package chan_stimulus_pkg;

  localparam real PI = 3.14159265358979323846;
  localparam real ROTATOR_GAIN = 1.64676;
  localparam int UNIT_WEIGHT = 2487;
  localparam int SPECTRUM_POINTS = 1024;

  // xorshift64*, so that runs repeat whatever the simulator does with $urandom
  class chan_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    // integer in [low, high]
    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  // root-raised-cosine pulse, t in symbols, unit energy per symbol
  function automatic real rrc_pulse(real t, real rolloff);
    real x;
    real denominator;
    x = t;
    if (x < 0.0) x = -x;
    if (x < 1.0e-9) return 1.0 + rolloff * (4.0 / PI - 1.0);
    if ((4.0 * rolloff * x - 1.0) < 1.0e-9 && (4.0 * rolloff * x - 1.0) > -1.0e-9)
      return (rolloff / $sqrt(2.0)) * ((1.0 + 2.0 / PI) * $sin(PI / (4.0 * rolloff)) +
                                       (1.0 - 2.0 / PI) * $cos(PI / (4.0 * rolloff)));
    denominator = PI * x * (1.0 - (4.0 * rolloff * x) * (4.0 * rolloff * x));
    return ($sin(PI * x * (1.0 - rolloff)) + 4.0 * rolloff * x * $cos(PI * x * (1.0 + rolloff))) /
           denominator;
  endfunction

  // root-raised-cosine amplitude response, f in symbol rates
  function automatic real rrc_response(real f, real rolloff);
    real x;
    x = (f < 0.0) ? -f : f;
    if (x <= (1.0 - rolloff) / 2.0) return 1.0;
    if (x >= (1.0 + rolloff) / 2.0) return 0.0;
    return $sqrt(0.5 * (1.0 + $cos(PI / rolloff * (x - (1.0 - rolloff) / 2.0))));
  endfunction

  // weight entry of a carrier's slot at bin offset o: passband over the rotator gain
  function automatic bit [15:0] weight_entry(int carrier, int points, int offset, real rolloff,
                                             real scale);
    real response;
    int weight;
    response = rrc_response(2.0 * real'(offset) / real'(points), rolloff);
    weight = int'($floor(scale * real'(UNIT_WEIGHT) * response + 0.5));
    if (weight > 8191) weight = 8191;
    return {carrier[2:0], weight[12:0]};
  endfunction

  // one QPSK carrier at its centre bin, sampled at the west rate
  class chan_carrier_wave;
    int points;
    int centre;
    real amplitude;
    real rolloff;
    real symbol_period;
    real rate_offset;
    real next_symbol_time;
    int span;
    chan_random rng;
    real symbol_time[$];
    real symbol_i[$];
    real symbol_q[$];
    bit sent_i[$];
    bit sent_q[$];

    // delay in subband samples; symbol rate = 531.25 MHz * points / 2048
    function new(int size, int centre_bin, real level, real delay, longint seed);
      points = size;
      centre = centre_bin;
      amplitude = level;
      rolloff = 0.25;
      symbol_period = 2048.0 / real'(size);
      rate_offset = 0.0;
      span = 8;
      rng = new(seed);
      next_symbol_time = delay * symbol_period / 2.0 - real'(span + 2) * symbol_period;
    endfunction

    // symbols generated from now on come at the period times (1 + offset)
    function void set_rate_offset(real offset);
      rate_offset = offset;
    endfunction

    // later symbols move by this many subband samples
    function void step_delay(real delta);
      next_symbol_time += delta * symbol_period / 2.0;
    endfunction

    function void value(int n, output real re, output real im);
      real horizon;
      real pulse;
      real sum_i;
      real sum_q;
      real angle;
      horizon = real'(span) * symbol_period;
      while (next_symbol_time < real'(n) + horizon) begin
        symbol_time.push_back(next_symbol_time);
        symbol_i.push_back(rng.next() % 2 == 0 ? 1.0 : -1.0);
        symbol_q.push_back(rng.next() % 2 == 0 ? 1.0 : -1.0);
        sent_i.push_back(symbol_i[$] < 0.0);
        sent_q.push_back(symbol_q[$] < 0.0);
        next_symbol_time += symbol_period * (1.0 + rate_offset);
      end
      while (symbol_time.size() > 0 && symbol_time[0] < real'(n) - horizon) begin
        void'(symbol_time.pop_front());
        void'(symbol_i.pop_front());
        void'(symbol_q.pop_front());
      end
      sum_i = 0.0;
      sum_q = 0.0;
      foreach (symbol_time[k]) begin
        pulse = rrc_pulse((real'(n) - symbol_time[k]) / symbol_period, rolloff);
        sum_i += pulse * symbol_i[k];
        sum_q += pulse * symbol_q[k];
      end
      sum_i = sum_i * amplitude / $sqrt(2.0);
      sum_q = sum_q * amplitude / $sqrt(2.0);
      angle = 2.0 * PI * real'((longint'(centre) * longint'(n)) % SPECTRUM_POINTS) / real'(SPECTRUM_POINTS);
      re = sum_i * $cos(angle) - sum_q * $sin(angle);
      im = sum_i * $sin(angle) + sum_q * $cos(angle);
    endfunction
  endclass

  // decided symbols of one carrier against the symbols its wave sent
  class chan_symbol_stream;
    chan_carrier_wave wave;
    bit decided_i[$];
    bit decided_q[$];
    int block[$];
    int start;
    int stop;
    int checked;
    int deleted;
    int inserted;
    int errors;
    int deleted_block[$];
    int inserted_block[$];
    int error_block[$];

    function new(chan_carrier_wave source_wave);
      wave = source_wave;
    endfunction

    // the on-time sample of one beat, quadrant by its signs
    function void decide(int on_i, int on_q, int block_number);
      decided_i.push_back(on_i < 0);
      decided_q.push_back(on_q < 0);
      block.push_back(block_number);
    endfunction

    function bit same(int k, int p);
      return p >= 0 && p < wave.sent_i.size() && k < decided_i.size() &&
             decided_i[k] == wave.sent_i[p] && decided_q[k] == wave.sent_q[p];
    endfunction

    function bit run_from(int k, int p, int length);
      int compared;
      compared = 0;
      while (compared < length && k + compared < decided_i.size()) begin
        if (!same(k + compared, p + compared)) return 0;
        compared++;
      end
      return compared > 0;
    endfunction

    // Align the first decisions with the sent symbols, then walk both. A decision that does not
    // follow on is classed by the next twelve: one sent symbol missing, one decided twice, or a
    // wrong decision. Returns 0 when no alignment is found. The decisions cover sent symbols
    // start to stop - 1.
    function bit compare();
      int alignments;
      int k;
      int p;
      checked = 0;
      deleted = 0;
      inserted = 0;
      errors = 0;
      deleted_block.delete();
      inserted_block.delete();
      error_block.delete();
      if (decided_i.size() < 32) return 0;
      alignments = 0;
      for (int j = 0; j + 32 <= wave.sent_i.size(); j++)
        if (run_from(0, j, 32)) begin
          if (alignments == 0) start = j;
          alignments++;
        end
      if (alignments != 1) return 0;
      k = 0;
      p = start;
      while (k < decided_i.size() && p < wave.sent_i.size()) begin
        if (same(k, p)) begin
          checked++;
          k++;
          p++;
        end else if (run_from(k, p + 1, 12)) begin
          deleted++;
          deleted_block.push_back(block[k]);
          p++;
        end else if (run_from(k + 1, p, 12)) begin
          inserted++;
          inserted_block.push_back(block[k]);
          k++;
        end else begin
          errors++;
          error_block.push_back(block[k]);
          k++;
          p++;
        end
      end
      stop = p;
      return 1;
    endfunction
  endclass

  // the sum of the carriers, rounded and saturated to 16 bits
  class chan_west_source;
    chan_carrier_wave carriers[$];
    int produced;

    function new();
      produced = 0;
    endfunction

    function void add(chan_carrier_wave wave);
      carriers.push_back(wave);
    endfunction

    function void next(output int sample_i, output int sample_q);
      real re;
      real im;
      real sum_re;
      real sum_im;
      sum_re = 0.0;
      sum_im = 0.0;
      foreach (carriers[k]) begin
        carriers[k].value(produced, re, im);
        sum_re += re;
        sum_im += im;
      end
      sample_i = saturate(sum_re);
      sample_q = saturate(sum_im);
      produced++;
    endfunction

    function int saturate(real value);
      int rounded;
      rounded = int'($floor(value + 0.5));
      if (rounded > 32767) return 32767;
      if (rounded < -32768) return -32768;
      return rounded;
    endfunction
  endclass

endpackage
