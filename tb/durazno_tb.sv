`timescale 1ns/1ps

package durazno_tb_pkg;

  // TARGETS
  localparam logic [3:0] T_EB0 = 4'd0;
  localparam logic [3:0] T_EB1 = 4'd1;
  localparam logic [3:0] T_EB2 = 4'd2;
  localparam logic [3:0] T_EB3 = 4'd3;
  localparam logic [3:0] T_CM = 4'd4;
  localparam logic [3:0] T_CS1 = 4'd5;
  localparam logic [3:0] T_CS2 = 4'd6;
  localparam logic [3:0] T_CS3 = 4'd7;
  localparam logic [3:0] T_AT = 4'd8;
  localparam logic [3:0] T_REG = 4'd9;

  // REGISTERS
  localparam logic [15:0] R_ID = 16'h00;
  localparam logic [15:0] R_CONTROL = 16'h01;
  localparam logic [15:0] R_SLOT_ENABLE = 16'h02;
  localparam logic [15:0] R_EPOCH_LEN = 16'h03;
  localparam logic [15:0] R_FILTER_INTERVAL = 16'h04;
  localparam logic [15:0] R_IRQ_STATUS = 16'h05;
  localparam logic [15:0] R_IRQ_ENABLE = 16'h06;
  localparam logic [15:0] R_PPS_TIME = 16'h07;
  localparam logic [15:0] R_EPOCH_COUNT = 16'h08;
  localparam logic [15:0] R_SLOT_BUSY = 16'h09;
  localparam logic [15:0] R_LAST_EPOCH = 16'h0A;
  localparam logic [15:0] R_OVERRUN_SLOT = 16'h0B;
  localparam logic [15:0] R_LOOP_GAIN = 16'h0C;
  localparam logic [15:0] R_AIDING_GAIN = 16'h0D;
  localparam logic [15:0] R_ENGINE_STATS = 16'h10;
  localparam logic [15:0] R_ENGINE_SPARE = 16'h14;
  localparam logic [15:0] R_READ_LATENCY = 16'h18;

  localparam logic [63:0] CONTROL_SMP_RESET = 64'h1;
  localparam logic [63:0] CONTROL_CORE_RESET = 64'h2;
  localparam logic [63:0] CONTROL_ATT_ENABLE = 64'h4;
  localparam logic [63:0] CONTROL_PPS_FALLING = 64'h8;
  localparam logic [63:0] CONTROL_STORED = 64'hD;           // bits that read back

  localparam int IRQ_EPOCH_DONE = 0;
  localparam int IRQ_FILTER_DONE = 1;
  localparam int IRQ_PPS = 2;
  localparam int IRQ_EPOCH_DROP = 3;
  localparam int IRQ_LOOP_OVERRUN = 4;

  localparam int ATT_BUSY_BIT = 63;

  // REQUESTERS AND BANK ACCESS
  localparam int REQ_SAMPLE = 0;
  localparam int REQ_LOOP = 1;
  localparam int REQ_ATT = 2;
  localparam int REQ_HOST = 3;
  localparam int REQ_ENGINE0 = 4;

  // Bank b may be read by requester r when bit b of the mask is set.
  function automatic logic [8:0] read_banks(int requester);
    case (requester)
      REQ_SAMPLE: return 9'b0_0000_0000;
      REQ_LOOP: return 9'b1_1111_0000;
      REQ_ATT: return 9'b1_1111_0000;
      REQ_HOST: return 9'b1_1111_1111;
      default: return 9'b0_1111_1111;
    endcase
  endfunction

  // FIXED VALUES
  localparam logic [63:0] LOOP_GAIN_RESET = 64'h1004_7835_A4AD_24A4;
  localparam logic [63:0] AIDING_GAIN_RESET = 64'h4000;
  localparam logic [63:0] RESET_STATUS = 64'hDEAD_0000_0000_0001;
  localparam logic [31:0] CHIP_ID = 32'h4455_525A;
  localparam logic [7:0] CHIP_VERSION = 8'd3;
  localparam int SLOT_WORDS = 7;
  localparam int AT_SLOT_WORDS = 6;
  localparam int AT_GLOBAL = 216;

  // SPI COMMAND
  function automatic logic [7:0] command(bit write, logic [3:0] target);
    return {write, 3'b000, target};
  endfunction

  // SAMPLE VALUES
  function automatic int level(logic [1:0] code);
    case (code)
      2'b00: return 1;
      2'b01: return 3;
      2'b10: return -1;
      default: return -3;
    endcase
  endfunction

  function automatic int sample_i(logic [15:0] sample, int antenna);
    return level(sample[4*antenna+3 -: 2]);
  endfunction

  function automatic int sample_q(logic [15:0] sample, int antenna);
    return level(sample[4*antenna+1 -: 2]);
  endfunction

  // CARRIER TABLE
  function automatic int lo_cos(logic [2:0] sector);
    case (sector)
      3'd0: return 2;
      3'd1: return 1;
      3'd2: return -1;
      3'd3: return -2;
      3'd4: return -2;
      3'd5: return -1;
      3'd6: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int lo_sin(logic [2:0] sector);
    case (sector)
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 2;
      3'd3: return 1;
      3'd4: return -1;
      3'd5: return -2;
      3'd6: return -2;
      default: return -1;
    endcase
  endfunction

  // C/A GENERATOR
  function automatic logic ca_chip(logic [9:0] g1, logic [9:0] g2, logic [3:0] tap1, logic [3:0] tap2);
    return g1[9] ^ g2[tap1-1] ^ g2[tap2-1];
  endfunction

  function automatic logic [9:0] g1_step(logic [9:0] g1);
    return {g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic [9:0] g2_step(logic [9:0] g2);
    return {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
  endfunction

  // SLOT STATE
  typedef struct {
    logic [31:0] carrier_phase;
    logic [31:0] code_phase;
    logic [31:0] carrier_rate;
    logic [31:0] code_rate;
    logic [31:0] generator;
    logic [31:0] slave_phase[3];
    logic [31:0] slave_rate[3];
  } slot_state_t;

  typedef struct {
    logic [19:0] early_i;
    logic [19:0] early_q;
    logic [19:0] prompt_i;
    logic [19:0] prompt_q;
    logic [19:0] late_i;
    logic [19:0] late_q;
    logic [19:0] slave_i[3];
    logic [19:0] slave_q[3];
    logic [15:0] tangent_i;                         // master, tangent sum >>> 9
    logic [15:0] tangent_q;
    logic [11:0] slave_tangent_i[3];                // tangent sum >>> 13
    logic [11:0] slave_tangent_q[3];
  } slot_dumps_t;

  function automatic logic [63:0] dump_word(logic [19:0] i_value, logic [19:0] q_value);
    return {{12{q_value[19]}}, q_value, {12{i_value[19]}}, i_value};
  endfunction

  function automatic logic [63:0] slave_word(logic [19:0] value, logic [11:0] tangent);
    return {32'd0, tangent, value};
  endfunction

  // Phase against the table angle of its sector, in 2^-12 cycle
  function automatic int sector_offset(logic [31:0] phase);
    return int'(phase[28:20]) - (phase[29] ? 210 : 302);
  endfunction

  // round(256 tan(o)) of that offset; no value lies near a tie
  function automatic int tangent_weight(logic [31:0] phase);
    return int'(256.0 * $tan(2.0 * 3.141592653589793 * real'(sector_offset(phase)) / 4096.0));
  endfunction

  // REFERENCE CORRELATION
  // Runs one slot over one epoch exactly as the engine does and returns the state that it writes back.
  function automatic void correlate(input slot_state_t start, input logic [15:0] samples[$], input int first,
                                    input int length, output slot_state_t slot, output slot_dumps_t dumps);
    logic [9:0] g1;
    logic [9:0] g2;
    logic previous;
    logic [3:0] tap1;
    logic [3:0] tap2;
    logic [19:0] acc_ei, acc_eq, acc_pi, acc_pq, acc_li, acc_lq;
    logic [19:0] acc_si[3];
    logic [19:0] acc_sq[3];
    logic [24:0] acc_ti[4];
    logic [24:0] acc_tq[4];
    logic [32:0] code_sum;

    slot = start;
    g1 = slot.generator[9:0];
    g2 = slot.generator[19:10];
    previous = slot.generator[20];
    tap1 = slot.generator[27:24];
    tap2 = slot.generator[31:28];
    {acc_ei, acc_eq, acc_pi, acc_pq, acc_li, acc_lq} = '0;
    for (int k = 0; k < 3; k++) begin
      acc_si[k] = '0;
      acc_sq[k] = '0;
    end
    for (int a = 0; a < 4; a++) begin
      acc_ti[a] = '0;
      acc_tq[a] = '0;
    end

    for (int s = 0; s < length; s++) begin
      logic [15:0] sample;
      logic chip_now;
      logic chip_next;
      logic chip_early;
      logic chip_late;
      int wi;
      int wq;
      int c;
      int sn;
      int prompt;
      int weight;

      sample = samples[first + s];

      chip_now = ca_chip(g1, g2, tap1, tap2);
      chip_next = ca_chip(g1_step(g1), g2_step(g2), tap1, tap2);
      chip_early = slot.code_phase[31] ? chip_next : chip_now;
      chip_late = slot.code_phase[31] ? chip_now : previous;
      prompt = chip_now ? -1 : 1;

      // master antenna
      c = lo_cos(slot.carrier_phase[31:29]);
      sn = lo_sin(slot.carrier_phase[31:29]);
      wi = sample_i(sample, 0) * c + sample_q(sample, 0) * sn;
      wq = sample_q(sample, 0) * c - sample_i(sample, 0) * sn;
      acc_ei += 20'(chip_early ? -wi : wi);
      acc_eq += 20'(chip_early ? -wq : wq);
      acc_pi += 20'(prompt * wi);
      acc_pq += 20'(prompt * wq);
      acc_li += 20'(chip_late ? -wi : wi);
      acc_lq += 20'(chip_late ? -wq : wq);
      weight = tangent_weight(slot.carrier_phase);
      acc_ti[0] += 25'(prompt * wi * weight);
      acc_tq[0] += 25'(prompt * wq * weight);

      // slave antennas
      for (int k = 0; k < 3; k++) begin
        c = lo_cos(slot.slave_phase[k][31:29]);
        sn = lo_sin(slot.slave_phase[k][31:29]);
        wi = sample_i(sample, k + 1) * c + sample_q(sample, k + 1) * sn;
        wq = sample_q(sample, k + 1) * c - sample_i(sample, k + 1) * sn;
        acc_si[k] += 20'(prompt * wi);
        acc_sq[k] += 20'(prompt * wq);
        weight = tangent_weight(slot.slave_phase[k]);
        acc_ti[k + 1] += 25'(prompt * wi * weight);
        acc_tq[k + 1] += 25'(prompt * wq * weight);
        slot.slave_phase[k] += slot.slave_rate[k];
      end

      // NCO steps
      slot.carrier_phase += slot.carrier_rate;
      code_sum = {1'b0, slot.code_phase} + {1'b0, slot.code_rate};
      slot.code_phase = code_sum[31:0];
      if (code_sum[32]) begin
        previous = chip_now;
        g1 = g1_step(g1);
        g2 = g2_step(g2);
      end
    end

    slot.generator = {tap2, tap1, 3'b000, previous, g2, g1};
    dumps.early_i = acc_ei;
    dumps.early_q = acc_eq;
    dumps.prompt_i = acc_pi;
    dumps.prompt_q = acc_pq;
    dumps.late_i = acc_li;
    dumps.late_q = acc_lq;
    dumps.tangent_i = acc_ti[0][24:9];
    dumps.tangent_q = acc_tq[0][24:9];
    for (int k = 0; k < 3; k++) begin
      dumps.slave_i[k] = acc_si[k];
      dumps.slave_q[k] = acc_sq[k];
      dumps.slave_tangent_i[k] = acc_ti[k + 1][24:13];
      dumps.slave_tangent_q[k] = acc_tq[k + 1][24:13];
    end
  endfunction

  // ATTITUDE ARITHMETIC
  localparam int CORDIC_GAIN = 652032874;
  localparam int TWO_PI_Q28 = 1686629713;

  function automatic longint round_shift(longint total, int shift);
    if (shift == 0) return total;
    return (total + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic int saturate(longint value);
    if (value > longint'(32'sh7FFF_FFFF)) return 32'sh7FFF_FFFF;
    if (value < longint'(32'sh8000_0000)) return 32'sh8000_0000;
    return int'(value);
  endfunction

  function automatic int wrap(longint value);
    return int'(value[31:0]);
  endfunction

  function automatic longint product(int a, int b);
    return longint'(a) * longint'(b);
  endfunction

  function automatic int cordic_angle(int i);
    return int'(longint'($atan(2.0 ** (-i)) * 4294967296.0 / (2.0 * 3.14159265358979323846)));
  endfunction

  // Cosine and sine in Q1.30 of an angle in 2^-32 turn, iteration by iteration as the rotation CORDIC runs.
  function automatic void cos_sin(input int angle, output int cosine, output int sine);
    int x;
    int y;
    int z;
    int next_x;
    bit folded;
    bit up;
    folded = angle[31] ^ angle[30];
    z = folded ? (angle ^ 32'sh8000_0000) : angle;
    x = CORDIC_GAIN;
    y = 0;
    for (int i = 0; i < 30; i++) begin
      up = z >= 0;
      next_x = up ? x - (y >>> i) : x + (y >>> i);
      y = up ? y + (x >>> i) : y - (x >>> i);
      z = up ? z - cordic_angle(i) : z + cordic_angle(i);
      x = next_x;
    end
    cosine = folded ? -x : x;
    sine = folded ? -y : y;
  endfunction

  // Words 216 to 252 of AT as numbers
  typedef struct {
    int covariance[45];
    int state[9];
    int baseline[3][3];
    int noise[3];                                   // q_a, q_r, q_b
  } attitude_t;

  function automatic int element_number(int i, int j);
    return i >= j ? i * (i + 1) / 2 + j : j * (j + 1) / 2 + i;
  endfunction

  function automatic attitude_t unpack_attitude(logic [63:0] words[$]);
    attitude_t at;
    int halves[10];
    for (int n = 0; n < 45; n++) at.covariance[n] = int'(words[n / 2][32 * (n % 2) +: 32]);
    for (int n = 0; n < 10; n++) halves[n] = int'(words[23 + n / 2][32 * (n % 2) +: 32]);
    for (int n = 0; n < 9; n++) at.state[n] = halves[n];
    for (int n = 0; n < 9; n++) halves[n] = int'(words[28 + n / 2][32 * (n % 2) +: 32]);
    for (int k = 0; k < 3; k++) for (int c = 0; c < 3; c++) at.baseline[k][c] = halves[3 * k + c];
    at.noise[0] = int'(words[34][31:0]);
    at.noise[1] = int'(words[34][63:32]);
    at.noise[2] = int'(words[35][31:0]);
    return at;
  endfunction

  // Words 216 to 243 of a state, the unused halves taken from the words given
  function automatic void pack_attitude(input attitude_t at, inout logic [63:0] words[$]);
    for (int n = 0; n < 45; n++) words[n / 2][32 * (n % 2) +: 32] = at.covariance[n];
    for (int n = 0; n < 9; n++) words[23 + n / 2][32 * (n % 2) +: 32] = at.state[n];
  endfunction

  // Rate vector W_k of one baseline, in 2^-40 cycle per sample, north-east-down
  function automatic void rate_vector(input int trig[6], input int rates[3], input int b[3], output int w[3]);
    int cpsi, spsi, ctheta, stheta, cphi, sphi;
    int b1y, b1z, b2x, b2z, gx, gy, fy, fz, tx, tz, v1x, v1z, hx, hy, v2x, v2y;
    cpsi = trig[0];
    spsi = trig[1];
    ctheta = trig[2];
    stheta = trig[3];
    cphi = trig[4];
    sphi = trig[5];

    b1y = saturate(round_shift(product(cphi, b[1]) - product(sphi, b[2]), 30));
    b1z = saturate(round_shift(product(sphi, b[1]) + product(cphi, b[2]), 30));
    b2x = saturate(round_shift(product(ctheta, b[0]) + product(stheta, b1z), 30));
    b2z = saturate(round_shift(product(ctheta, b1z) - product(stheta, b[0]), 30));
    gx = saturate(round_shift(product(cpsi, b2x) - product(spsi, b1y), 30));
    gy = saturate(round_shift(product(spsi, b2x) + product(cpsi, b1y), 30));

    fy = saturate(round_shift(-product(rates[2], b1z), 24));
    fz = saturate(round_shift(product(rates[2], b1y), 24));
    tx = saturate(round_shift(product(rates[1], b2z), 24));
    tz = saturate(round_shift(-product(rates[1], b2x), 24));
    v1x = saturate(round_shift(product(stheta, fz) + (longint'(tx) <<< 30), 30));
    v1z = saturate(round_shift(product(ctheta, fz) + (longint'(tz) <<< 30), 30));
    hx = saturate(round_shift(-product(rates[0], gy), 24));
    hy = saturate(round_shift(product(rates[0], gx), 24));
    v2x = saturate(round_shift(product(cpsi, v1x) - product(spsi, fy) + (longint'(hx) <<< 30), 30));
    v2y = saturate(round_shift(product(spsi, v1x) + product(cpsi, fy) + (longint'(hy) <<< 30), 30));

    w[0] = saturate(round_shift(product(v2x, TWO_PI_Q28), 39));
    w[1] = saturate(round_shift(product(v2y, TWO_PI_Q28), 39));
    w[2] = saturate(round_shift(product(v1z, TWO_PI_Q28), 39));
  endfunction

  // Aided rates of one slot from a prediction pass with AIDING_GAIN = 0, so without the residual term
  function automatic void aided_rates(input attitude_t at, input logic [63:0] los, input int master_rate,
                                      output int rates[3]);
    int trig[6];
    int w[3];
    int north;
    int east;
    int down;
    for (int a = 0; a < 3; a++) cos_sin(at.state[a], trig[2 * a], trig[2 * a + 1]);
    east = int'(signed'(los[15:0]));
    north = int'(signed'(los[31:16]));
    down = -int'(signed'(los[47:32]));
    for (int k = 0; k < 3; k++) begin
      rate_vector(trig, '{at.state[3], at.state[4], at.state[5]}, at.baseline[k], w);
      rates[k] = wrap(round_shift((longint'(master_rate) <<< 22) + product(north, w[0]) + product(east, w[1])
                                  + product(down, w[2]), 22));
    end
  endfunction

  // Time update of a filter step over interval epochs of the given length
  function automatic attitude_t time_update(attitude_t at, int length, int interval);
    attitude_t next;
    int span;
    int span2;
    longint total;
    next = at;
    span = saturate(product(interval, saturate(longint'(length) <<< 6)));
    span2 = saturate(round_shift(product(span, span), 29));
    for (int i = 0; i < 3; i++)
      next.state[i] = wrap(round_shift((longint'(at.state[i]) <<< 29) + product(at.state[i + 3], span), 29));
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j <= i; j++) begin
        total = longint'(at.covariance[element_number(i, j)]) <<< 29;
        if (i <= 2) total += product(span, at.covariance[element_number(i + 3, j)]);
        if (j <= 2) total += product(span, at.covariance[element_number(i, j + 3)]);
        if (i <= 2 && j <= 2) total += product(span2, at.covariance[element_number(i + 3, j + 3)]);
        if (i == j) total += product(span, at.noise[i / 3]);
        next.covariance[element_number(i, j)] = saturate(round_shift(total, 29));
      end
    end
    return next;
  endfunction

endpackage

module durazno_tb;
  import durazno_tb_pkg::*;

  localparam real SMP_HALF_NS = 61.03515625;
  localparam real SMP_PHASE_NS = 37.3;              // smp_clk starts out of phase with clk
  localparam real SAMPLE_DELAY_NS = 20.0;           // inside the 2 to 55 ns input window
  localparam real SPI_HALF_NS = 40.0;
  localparam int STB_LAG = 2;                       // edges from the launch of sample 0 to the edge that sees epoch_stb
  localparam int MAX_SAMPLES = 1 << 20;

  // PINS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_clk = 1'b0;
  logic [15:0] smp_word = '0;                       // antenna 1 in the low nibble
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic pps = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_out;
  logic epoch_stb;
  logic spi_miso;
  logic irq;

  durazno_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (4'b0000),
    .smp_clk    (smp_clk),
    .smp_ant1_i (smp_word[3:2]),
    .smp_ant1_q (smp_word[1:0]),
    .smp_ant2_i (smp_word[7:6]),
    .smp_ant2_q (smp_word[5:4]),
    .smp_ant3_i (smp_word[11:10]),
    .smp_ant3_q (smp_word[9:8]),
    .smp_ant4_i (smp_word[15:14]),
    .smp_ant4_q (smp_word[13:12]),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .pps        (pps),
    .scan_out   (scan_out),
    .epoch_stb  (epoch_stb),
    .spi_miso   (spi_miso),
    .irq        (irq)
  );

  // RUN STATE
  int edge_index = 0;                               // smp_clk rising edges so far
  string test_name = "workload";
  string case_name = "";
  int errors = 0;
  int num_engines = 0;
  logic [63:0] control_shadow = '0;
  realtime run_start;

  // CLOCKS
  real clk_half_ns = 4.8828125;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) clk_half_ns = period / 2.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  int smp_stop_edge = -1;                          // no rising edge with a higher index while set

  initial begin
    #(SMP_PHASE_NS);
    forever begin
      while (smp_stop_edge >= 0 && edge_index > smp_stop_edge) #(SMP_HALF_NS);
      smp_clk = 1'b1;
      #(SMP_HALF_NS);
      smp_clk = 1'b0;
      #(SMP_HALF_NS);
    end
  end

  // REPORTING
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s @%0t: %s", test_name, $time, message);
  endtask

  task automatic check(string what, logic [63:0] seen, logic [63:0] expected);
    if (seen !== expected) fail($sformatf("%s: seen %h, expected %h", what, seen, expected));
  endtask

  function automatic bit near(int value, int target, int margin);
    return value >= target - margin && value <= target + margin;
  endfunction

  task automatic note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endtask

  // SAMPLE STREAM
  logic [15:0] samples_sent[$];                     // the sample launched after each smp_clk edge
  int stb_starts[$];                                // launch index of sample 0 for every epoch_stb pulse
  int stb_edges_high = 0;
  int edges_in_reset = 0;
  logic [31:0] noise_state = 32'h1234_5678;
  logic [15:0] file_samples[];
  int file_start = -1;                              // launch index of line 0 of a case

  function automatic logic [15:0] sample_source(int index);
    if (file_start >= 0 && index >= file_start && index - file_start < file_samples.size())
      return file_samples[index - file_start];
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[23:8];
  endfunction

  always @(posedge smp_clk) begin
    int index;
    index = edge_index;
    edge_index++;

    // epoch strobe, launched after the previous edge. The first edge in reset may still show a start-up
    // value, so only the later ones are judged.
    if (rst_n !== 1'b1) begin
      edges_in_reset++;
      if (edges_in_reset > 1 && epoch_stb === 1'b1) fail("epoch_stb high while rst_n is low");
    end else begin
      edges_in_reset = 0;
    end
    if (epoch_stb === 1'b1 && rst_n === 1'b1) begin
      stb_edges_high++;
      if (stb_edges_high == 1) stb_starts.push_back(index - STB_LAG);
      if (stb_edges_high == 2) fail("epoch_stb high for more than one sample period");
    end else begin
      stb_edges_high = 0;
    end

    #(SAMPLE_DELAY_NS);
    smp_word = sample_source(index);
    samples_sent.push_back(smp_word);
  end

  // TIMING HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_samples(int count);
    repeat (count) @(posedge smp_clk);
  endtask

  // Waits until the sample with launch index reaches the pins.
  task automatic wait_sample_index(int index);
    while (edge_index <= index) @(posedge smp_clk);
  endtask

  // Waits for the next epoch_stb and returns its position in stb_starts.
  task automatic wait_epoch(output int epoch);
    int seen;
    seen = stb_starts.size();
    while (stb_starts.size() == seen) @(posedge smp_clk);
    epoch = seen;
  endtask

  task automatic wait_epochs(int count);
    int epoch;
    repeat (count) wait_epoch(epoch);
  endtask

  function automatic int epoch_length(int epoch);
    return stb_starts[epoch + 1] - stb_starts[epoch];
  endfunction

  // SPI HOST
  int miso_errors = 0;

  task automatic spi_clock(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #(SPI_HALF_NS);
    spi_sck = 1'b1;
    in_bit = spi_miso;
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
  endtask

  // One process clocks every frame. Verilator copies a task into each of its callers, so the bit loops are
  // kept out of the tasks that the runs call.
  logic [7:0] frame_command;
  logic [15:0] frame_address;
  logic [63:0] frame_words[$];                      // data to write, or the words read
  int frame_reads;                                  // words to read, 0 for a write
  int frame_cut_at;                                 // clocks before spi_cs_n rises early, -1 for a whole frame
  real frame_gap_ns;
  bit frame_busy = 1'b0;

  initial begin
    forever begin
      logic bits_out[$];
      logic bits_in[$];
      logic in_bit;
      int data_from;
      wait (frame_busy);
      bits_out = {};
      for (int i = 7; i >= 0; i--) bits_out.push_back(frame_command[i]);
      for (int i = 15; i >= 0; i--) bits_out.push_back(frame_address[i]);
      if (frame_reads == 0) begin
        foreach (frame_words[w]) for (int i = 63; i >= 0; i--) bits_out.push_back(frame_words[w][i]);
        data_from = bits_out.size();
      end else begin
        repeat (16 + 64 * frame_reads) bits_out.push_back(1'b0);
        data_from = 40;
      end

      bits_in = {};
      spi_cs_n = 1'b0;
      for (int i = 0; i < bits_out.size(); i++) begin
        if (i == frame_cut_at) begin
          spi_mosi = bits_out[i];
          #(SPI_HALF_NS / 2.0);
          break;
        end
        spi_clock(bits_out[i], in_bit);
        if (i < data_from && in_bit !== 1'b0) begin
          miso_errors++;
          if (miso_errors <= 4) fail($sformatf("spi_miso is %b at clock %0d, before read data", in_bit, i));
        end
        if (i >= data_from) bits_in.push_back(in_bit);
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;

      if (frame_reads > 0) begin
        frame_words = {};
        for (int w = 0; w < frame_reads && 64 * w + 63 < bits_in.size(); w++) begin
          logic [63:0] value;
          for (int i = 0; i < 64; i++) value[63-i] = bits_in[64*w+i];
          frame_words.push_back(value);
        end
      end
      #(frame_gap_ns);
      if (spi_miso !== 1'b0) fail("spi_miso not 0 between frames");
      frame_busy = 1'b0;
    end
  end

  task automatic spi_write(logic [3:0] target, logic [15:0] address, logic [63:0] words[$],
                           int cut_at = -1, real gap_ns = 2.0 * SPI_HALF_NS);
    spi_write_command(command(1'b1, target), address, words, cut_at, gap_ns);
  endtask

  task automatic spi_write_command(logic [7:0] command_byte, logic [15:0] address, logic [63:0] words[$],
                                   int cut_at = -1, real gap_ns = 2.0 * SPI_HALF_NS);
    frame_command = command_byte;
    frame_address = address;
    frame_words = words;
    frame_reads = 0;
    frame_cut_at = cut_at;
    frame_gap_ns = gap_ns;
    frame_busy = 1'b1;
    wait (!frame_busy);
  endtask

  task automatic spi_read(input logic [3:0] target, input logic [15:0] address, input int count,
                          output logic [63:0] words[$], input real gap_ns = 2.0 * SPI_HALF_NS);
    spi_read_command(command(1'b0, target), address, count, words, gap_ns);
  endtask

  task automatic spi_read_command(input logic [7:0] command_byte, input logic [15:0] address, input int count,
                                  output logic [63:0] words[$], input real gap_ns = 2.0 * SPI_HALF_NS);
    frame_command = command_byte;
    frame_address = address;
    frame_reads = count;
    frame_cut_at = -1;
    frame_gap_ns = gap_ns;
    frame_busy = 1'b1;
    wait (!frame_busy);
    words = frame_words;
  endtask

  task automatic reg_write(logic [15:0] address, logic [63:0] value);
    spi_write(T_REG, address, '{value});
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [63:0] value);
    logic [63:0] words[$];
    spi_read(T_REG, address, 1, words);
    value = words[0];
  endtask

  task automatic bank_read(input logic [3:0] target, input logic [15:0] address, output logic [63:0] value);
    logic [63:0] words[$];
    spi_read(target, address, 1, words);
    value = words[0];
  endtask

  task automatic set_control(logic [63:0] value);
    control_shadow = value & CONTROL_STORED;
    reg_write(R_CONTROL, value);
  endtask

  // BRING-UP
  // A simulated flop with an asynchronous clear that is already low at the start is never cleared, and from a
  // random start a reset synchronizer may begin low. So rst_n is held high for four sample periods, which
  // fills every synchronizer with ones, and then falls. spi_cs_n gives the SPI clear a falling edge the
  // same way.
  task automatic chip_reset();
    rst_n = 1'b1;
    spi_cs_n = 1'b0;
    spi_sck = 1'b0;
    #(8.0 * SMP_HALF_NS);
    rst_n = 1'b0;
    #1;
    spi_cs_n = 1'b1;
    pps = 1'b0;
    control_shadow = '0;
    wait_cycles(10);
    #(3.3);
    rst_n = 1'b1;
  endtask

  task automatic read_id();
    logic [63:0] id;
    reg_read(R_ID, id);
    check("ID [63:32]", {32'd0, id[63:32]}, {32'd0, CHIP_ID});
    check("ID version", {56'd0, id[15:8]}, {56'd0, CHIP_VERSION});
    num_engines = int'(id[3:0]);
    if (num_engines < 1 || num_engines > 3) begin
      fail($sformatf("ID gives %0d engines", num_engines));
      num_engines = 1;
    end
  endtask

  // Holds the sample domain in reset while the length is written, so that the first epoch after the release
  // already has it. Returns the stb_starts position of that epoch.
  task automatic restart_epochs(input int length, output int epoch);
    set_control(control_shadow | CONTROL_SMP_RESET);
    reg_write(R_EPOCH_LEN, 64'(length));
    set_control(control_shadow & ~CONTROL_SMP_RESET);
    wait_epoch(epoch);
  endtask

  function automatic logic [63:0] slot_enable_mask(int per_engine, int first = 0);
    logic [63:0] mask = '0;
    for (int e = 0; e < num_engines; e++)
      for (int k = first; k < first + per_engine; k++) mask[12*e+k] = 1'b1;
    return mask;
  endfunction

  // SLOT PRESETS
  // Tap pairs of PRN 1 to 10.
  function automatic logic [7:0] prn_taps(int prn);
    case (prn % 10)
      0: return {4'd6, 4'd2};
      1: return {4'd7, 4'd3};
      2: return {4'd8, 4'd4};
      3: return {4'd9, 4'd5};
      4: return {4'd9, 4'd1};
      5: return {4'd10, 4'd2};
      6: return {4'd8, 4'd1};
      7: return {4'd9, 4'd2};
      8: return {4'd10, 4'd3};
      default: return {4'd3, 4'd2};
    endcase
  endfunction

  function automatic slot_state_t slot_preset(int slot, int variant);
    slot_state_t state;
    logic [31:0] mix;
    mix = 32'(slot * 32'h9E37_79B9 + variant * 32'h7F4A_7C15);
    state.carrier_phase = mix;
    state.code_phase = {mix[7:0], mix[31:8]};
    state.carrier_rate = 32'h0008_0000 + 32'(slot * 32'h0000_2345) - 32'(variant * 32'h0001_1111);
    state.code_rate = 32'h1FF8_0000 + 32'(slot * 3) - 32'(variant * 7);
    state.generator = {prn_taps(slot + variant), 3'b000, mix[20], 10'h3FF ^ mix[29:20], 10'h3FF};
    if (state.generator[19:10] == 10'd0) state.generator[19:10] = 10'h2A5;
    for (int k = 0; k < 3; k++) begin
      state.slave_phase[k] = state.carrier_phase + 32'(k + 1) * 32'h2900_0000;
      state.slave_rate[k] = state.carrier_rate + 32'(k + 1) * 32'h0000_0321 - 32'(variant * 32'h50);
    end
    return state;
  endfunction

  localparam logic [63:0] DUMP_MARK = 64'hA5A5_0F0F_5A5A_F0F0;

  // Writes every word of slot s. With zero loop gains the loop engine writes the rates back unchanged.
  task automatic write_slot(int slot, slot_state_t state, logic [15:0] tag_word = 16'h8000);
    logic [63:0] words[$];
    int base;
    base = SLOT_WORDS * slot;
    words = {};
    words.push_back({state.carrier_phase, state.code_phase});
    words.push_back({state.carrier_rate, state.code_rate});
    words.push_back({32'd0, state.generator});
    words.push_back(DUMP_MARK);
    words.push_back(DUMP_MARK ^ 64'h1);
    words.push_back(DUMP_MARK ^ 64'h2);
    words.push_back(64'd0);
    spi_write(T_CM, 16'(base), words);
    for (int k = 0; k < 3; k++) begin
      words = {};
      words.push_back({32'd0, state.slave_phase[k]});
      words.push_back({32'd0, DUMP_MARK[31:0]});
      words.push_back({32'd0, DUMP_MARK[63:32]});
      words.push_back({32'd0, state.slave_rate[k]});
      words.push_back({32'd0, state.slave_rate[k] ^ 32'h0F00_0000});
      words.push_back({32'd0, state.slave_rate[k] ^ 32'h00F0_0000});
      words.push_back({32'd0, tag_word, tag_word});
      spi_write(4'(T_CS1 + k), 16'(base), words);
    end
  endtask

  // REFERENCE TRACKING
  slot_state_t model_slot[36];
  slot_dumps_t model_dumps[36];
  logic model_valid[36];

  task automatic model_init(int slot, slot_state_t state);
    model_slot[slot] = state;
    model_valid[slot] = 1'b0;
  endtask

  task automatic preset_slots(int slots[$], int variant);
    foreach (slots[i]) begin
      slot_state_t state;
      state = slot_preset(slots[i], variant);
      write_slot(slots[i], state);
      model_init(slots[i], state);
    end
  endtask

  // Runs the model of a slot over a bench epoch. The rates stay as they are, which holds with zero loop
  // gains and the attitude engine disabled.
  task automatic model_epoch(int slot, int epoch);
    slot_state_t state;
    slot_dumps_t dumps;
    int first;
    int length;
    first = stb_starts[epoch];
    length = epoch_length(epoch);
    correlate(model_slot[slot], samples_sent, first, length, state, dumps);
    model_slot[slot] = state;
    model_dumps[slot] = dumps;
    model_valid[slot] = 1'b1;
  endtask

  function automatic logic [15:0] previous_prompt(logic [19:0] value);
    int v;
    v = int'(signed'(value));
    v = v / 4;
    if (v > 32767) v = 32767;
    if (v < -32767) v = -32767;
    return 16'(v);
  endfunction

  // Compares the words that the engine and loop write for a slot against the model.
  task automatic check_slot(int slot, string when);
    logic [63:0] words[$];
    slot_state_t state;
    slot_dumps_t dumps;
    int base;
    string tag;
    base = SLOT_WORDS * slot;
    state = model_slot[slot];
    dumps = model_dumps[slot];
    tag = $sformatf("%s slot %0d", when, slot);
    spi_read(T_CM, 16'(base), 7, words);
    check({tag, " CM phase"}, words[0], {state.carrier_phase, state.code_phase});
    check({tag, " CM rate"}, words[1], {state.carrier_rate, state.code_rate});
    if (model_valid[slot]) begin
      check({tag, " CM generator"}, words[2], {dumps.tangent_q, dumps.tangent_i, state.generator});
      check({tag, " CM early"}, words[3], dump_word(dumps.early_i, dumps.early_q));
      check({tag, " CM prompt"}, words[4], dump_word(dumps.prompt_i, dumps.prompt_q));
      check({tag, " CM late"}, words[5], dump_word(dumps.late_i, dumps.late_q));
      check({tag, " CM loop state prompt"}, {32'd0, words[6][63:32]},
            {32'd0, previous_prompt(dumps.prompt_q), previous_prompt(dumps.prompt_i)});
    end else begin
      check({tag, " CM generator"}, words[2], {32'd0, state.generator});
      check({tag, " CM early untouched"}, words[3], DUMP_MARK);
      check({tag, " CM prompt untouched"}, words[4], DUMP_MARK ^ 64'h1);
      check({tag, " CM late untouched"}, words[5], DUMP_MARK ^ 64'h2);
      check({tag, " CM loop state untouched"}, words[6], 64'd0);
    end
    for (int k = 0; k < 3; k++) begin
      spi_read(4'(T_CS1 + k), 16'(base), 4, words);
      check($sformatf("%s CS%0d phase", tag, k + 1), words[0], {32'd0, state.slave_phase[k]});
      if (model_valid[slot]) begin
        check($sformatf("%s CS%0d prompt I", tag, k + 1), words[1],
              slave_word(dumps.slave_i[k], dumps.slave_tangent_i[k]));
        check($sformatf("%s CS%0d prompt Q", tag, k + 1), words[2],
              slave_word(dumps.slave_q[k], dumps.slave_tangent_q[k]));
      end else begin
        check($sformatf("%s CS%0d prompt I untouched", tag, k + 1), words[1], {32'd0, DUMP_MARK[31:0]});
        check($sformatf("%s CS%0d prompt Q untouched", tag, k + 1), words[2], {32'd0, DUMP_MARK[63:32]});
      end
      check($sformatf("%s CS%0d rate", tag, k + 1), words[3], {32'd0, state.slave_rate[k]});
    end
  endtask

  // Polls SLOT_BUSY until every bit of the mask is clear.
  task automatic wait_not_busy(logic [63:0] mask, int polls, string what);
    logic [63:0] busy;
    for (int i = 0; i < polls; i++) begin
      reg_read(R_SLOT_BUSY, busy);
      if ((busy & mask) == 0) return;
    end
    fail($sformatf("%s: SLOT_BUSY %h still set under mask %h", what, busy, mask));
  endtask

  // RUNS
  // SPI, REGISTERS, IRQ AND PPS
  task automatic check_register_defaults(string when, logic [63:0] filter_interval, logic [63:0] host_latency);
    logic [63:0] words[$];
    logic [63:0] expected;
    spi_read(T_REG, 16'h0000, 32, words);
    for (int a = 0; a < 32; a++) begin
      expected = 64'd0;
      case (a)
        int'(R_ID): expected = {CHIP_ID, 16'd0, CHIP_VERSION, 4'd0, 4'(num_engines)};
        int'(R_EPOCH_LEN): expected = 64'd8192;
        int'(R_FILTER_INTERVAL): expected = filter_interval;
        int'(R_LOOP_GAIN): expected = LOOP_GAIN_RESET;
        int'(R_AIDING_GAIN): expected = AIDING_GAIN_RESET;
        default: ;
      endcase
      if (a >= int'(R_ENGINE_SPARE) && a < int'(R_ENGINE_SPARE) + num_engines) expected = {16'd0, 24'hFF_FFFF, 24'd0};
      if (a == int'(R_READ_LATENCY) + REQ_HOST) expected = host_latency;
      if (a == int'(R_EPOCH_COUNT)) begin
        // the first epoch after reset opens within a few samples
        if (words[a][63:32] != 0 || words[a][31:0] > 1) fail($sformatf("%s: EPOCH_COUNT %h", when, words[a]));
      end else begin
        check($sformatf("%s: register %02h", when, a), words[a], expected);
      end
    end
  endtask

  task automatic run_spi_irq_pps();
    logic [63:0] value;
    logic [63:0] words[$];
    logic [63:0] first_word;
    logic [63:0] latency;
    int epoch;
    int first;
    logic [63:0] pps_first;
    logic [63:0] pps_second;
    logic [63:0] pps_third;
    logic [63:0] count;
    int outcome[$];

    // FIRST FRAMES AFTER RESET
    first_word = 64'h8123_4567_89AB_CDE1;
    chip_reset();
    @(posedge clk);
    spi_write(T_AT, 16'd255, '{first_word});
    reg_write(R_FILTER_INTERVAL, 64'h8001);
    bank_read(T_AT, 16'd255, value);
    check("first frame after rst_n", value, first_word);
    read_id();

    // RESET VALUES
    check_register_defaults("after rst_n", 64'h8001, 64'd5 << 32);

    // WRITABLE BITS, sample domain held so that no epoch is announced
    set_control(CONTROL_SMP_RESET);
    reg_write(16'(R_READ_LATENCY + REQ_HOST), 64'd0);
    reg_write(R_CONTROL, 64'hFFFF_FFFF_FFFF_FFFD);
    reg_read(R_CONTROL, value);
    check("CONTROL writable bits", value, CONTROL_STORED);
    set_control(CONTROL_SMP_RESET);
    reg_write(R_SLOT_ENABLE, '1);
    reg_read(R_SLOT_ENABLE, value);
    check("SLOT_ENABLE writable bits", value, 64'h0000_000F_FFFF_FFFF);
    reg_write(R_SLOT_ENABLE, 64'd0);
    reg_write(R_FILTER_INTERVAL, '1);
    reg_write(R_IRQ_ENABLE, '1);
    reg_write(R_LOOP_GAIN, '1);
    reg_write(R_EPOCH_LEN, 64'hFFFF_FFFF_FFFF_C800);
    spi_read(T_REG, R_EPOCH_LEN, 4, words);
    check("EPOCH_LEN writable bits", words[0], 64'd2048);
    check("FILTER_INTERVAL writable bits", words[1], 64'hFFFF);
    check("IRQ_STATUS after writes", words[2], 64'd0);
    check("IRQ_ENABLE writable bits", words[3], 64'h1F);
    reg_write(R_AIDING_GAIN, '1);
    spi_read(T_REG, R_LOOP_GAIN, 2, words);
    check("LOOP_GAIN writable bits", words[0], '1);
    check("AIDING_GAIN writable bits", words[1], 64'hFFFF);
    spi_write(T_REG, R_LOOP_GAIN, '{LOOP_GAIN_RESET, AIDING_GAIN_RESET});
    reg_write(R_IRQ_ENABLE, 64'd0);
    reg_write(R_ID, 64'd0);
    reg_write(R_LAST_EPOCH, '1);
    reg_write(R_SLOT_BUSY, '1);
    spi_read(T_REG, R_ID, 1, words);
    check("ID after a write", words[0], {CHIP_ID, 16'd0, CHIP_VERSION, 4'd0, 4'(num_engines)});
    spi_read(T_REG, R_SLOT_BUSY, 2, words);
    check("SLOT_BUSY after a write", words[0], 64'd0);
    check("LAST_EPOCH after a write", words[1], 64'd0);

    // IGNORED COMMANDS
    reg_write(R_FILTER_INTERVAL, 64'h0123);
    spi_write_command(8'hC9, R_FILTER_INTERVAL, '{64'h0456});
    spi_write_command(8'h99, R_FILTER_INTERVAL, '{64'h0789});
    spi_write_command(8'h8A, R_FILTER_INTERVAL, '{64'h0ABC});
    reg_read(R_FILTER_INTERVAL, value);
    check("FILTER_INTERVAL after frames with reserved command bits", value, 64'h0123);
    spi_read_command(8'h49, R_FILTER_INTERVAL, 1, words);
    check("read with a reserved command bit", words[0], 64'd0);
    spi_read_command(8'h0A, 16'd0, 1, words);
    check("read of target 10", words[0], 64'd0);

    // 32-BIT BANKS
    spi_write(T_CS3, 16'd252, '{64'hFFFF_FFFF_1234_5678});
    bank_read(T_CS3, 16'd252, value);
    check("CS3 word written with its upper half set", value, 64'h0000_0000_1234_5678);

    // FRAMES CUT BY SPI_CS_N
    spi_write(T_AT, 16'd200, '{64'h1111_2222_3333_4444, 64'h5555_6666_7777_8888, 64'h9999_AAAA_BBBB_CCCC,
                               64'h0, 64'h3C3C_3C3C_C3C3_C3C3});
    spi_write(T_AT, 16'd200, '{64'hFEDC_BA98_7654_3210, 64'h0F1E_2D3C_4B5A_6978, 64'hDEAD_BEEF_DEAD_BEEF},
              24 + 128 + 20);
    spi_write(T_AT, 16'd201, '{64'h0000_0000_0000_0000}, 12);
    spi_write(T_AT, 16'd201, '{64'h0000_0000_0000_0000}, 3);
    spi_write(T_AT, 16'd203, '{64'h8000_0000_0000_0001, 64'h7FFF_FFFF_FFFF_FFFE}, 24 + 64);
    spi_read(T_AT, 16'd200, 5, words);
    check("AT 200 after a frame cut in its third word", words[0], 64'hFEDC_BA98_7654_3210);
    check("AT 201 after a frame cut in its third word", words[1], 64'h0F1E_2D3C_4B5A_6978);
    check("AT 202 after a frame cut in its third word", words[2], 64'h9999_AAAA_BBBB_CCCC);
    check("AT 203 written by a frame cut after its first word", words[3], 64'h8000_0000_0000_0001);
    check("AT 204 after a frame cut before its second word", words[4], 64'h3C3C_3C3C_C3C3_C3C3);

    // A phantom frame with a cleared command would read EB0 and leave its latency behind.
    reg_read(16'(R_READ_LATENCY + REQ_HOST), latency);
    check("host READ_LATENCY without EB0 to EB3 reads", {48'd0, latency[15:0]}, 64'd0);
    check("host READ_LATENCY of AT", {60'd0, latency[35:32]}, 64'd5);

    // EPOCH DONE
    reg_write(R_IRQ_ENABLE, 64'd0);
    reg_write(R_IRQ_STATUS, '1);
    restart_epochs(1024, epoch);
    wait_epochs(2);
    reg_read(R_IRQ_STATUS, value);
    check("IRQ_STATUS epoch done without slots", {63'd0, value[IRQ_EPOCH_DONE]}, 64'd1);
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE clear");

    first = stb_starts[$];
    wait_sample_index(first + 300);
    reg_write(R_IRQ_ENABLE, 64'd1 << IRQ_EPOCH_DONE);
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq low with epoch done enabled and set");
    reg_write(R_IRQ_STATUS, 64'd0);
    reg_read(R_IRQ_STATUS, value);
    check("IRQ_STATUS after writing 0", {63'd0, value[IRQ_EPOCH_DONE]}, 64'd1);
    reg_write(R_IRQ_STATUS, 64'd1 << IRQ_EPOCH_DONE);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq still high after the epoch done bit was cleared");
    reg_read(R_IRQ_STATUS, value);
    check("IRQ_STATUS after W1C", {63'd0, value[IRQ_EPOCH_DONE]}, 64'd0);
    wait_epoch(epoch);
    wait_samples(400);
    if (irq !== 1'b1) fail("irq not raised again by the next epoch done");
    reg_write(R_IRQ_ENABLE, 64'd0);
    wait_cycles(8);
    if (irq !== 1'b0) fail("irq high after IRQ_ENABLE was cleared");

    // PPS CAPTURE
    reg_write(R_IRQ_STATUS, '1);
    reg_write(R_IRQ_ENABLE, 64'd1 << IRQ_PPS);
    wait_epoch(epoch);
    first = stb_starts[epoch];
    wait_sample_index(first + 300);
    #(31.0);
    pps = 1'b1;
    wait_cycles(8);
    if (irq !== 1'b1) fail("irq not raised by pps");
    pps = 1'b0;
    reg_read(R_PPS_TIME, pps_first);
    reg_read(R_EPOCH_COUNT, count);
    check("PPS_TIME epoch count against EPOCH_COUNT", {32'd0, pps_first[47:16]}, {32'd0, count[31:0]});
    wait_sample_index(first + 817);
    #(31.0);
    pps = 1'b1;
    wait_cycles(8);
    pps = 1'b0;
    reg_read(R_PPS_TIME, pps_second);
    check("PPS_TIME epoch count within one epoch", {32'd0, pps_second[47:16]}, {32'd0, pps_first[47:16]});
    if (!near(int'(pps_second[13:0]) - int'(pps_first[13:0]), 517, 1))
      fail($sformatf("PPS_TIME sample index %0d then %0d, 517 samples apart at the pins",
                     pps_first[13:0], pps_second[13:0]));
    wait_epoch(epoch);
    first = stb_starts[epoch];
    wait_sample_index(first + 100);
    #(31.0);
    pps = 1'b1;
    wait_cycles(8);
    pps = 1'b0;
    reg_read(R_PPS_TIME, pps_third);
    check("PPS_TIME epoch count in the next epoch", {32'd0, pps_third[47:16]}, {32'd0, pps_first[47:16] + 32'd1});
    if (!near(int'(pps_first[13:0]) - 300, int'(pps_third[13:0]) - 100, 1))
      fail($sformatf("PPS_TIME sample index %0d at pin sample 300, %0d at pin sample 100",
                     pps_first[13:0], pps_third[13:0]));
    check("PPS_TIME unused bits", pps_third & 64'hFFFF_0000_0000_C000, 64'd0);

    // a pps held high captures once
    pps = 1'b1;
    wait_cycles(8);
    reg_read(R_PPS_TIME, pps_first);
    wait_samples(100);
    reg_read(R_PPS_TIME, pps_second);
    pps = 1'b0;
    check("PPS_TIME while pps stays high", pps_second, pps_first);

    // STATUS CLEAR AGAINST A NEW EVENT
    // The clearing write and a pps edge are moved past each other one core cycle at a time. An event after the
    // clear must leave the bit set, and the result may switch from cleared to set only once.
    outcome = {};
    for (int offset = -10; offset <= 24; offset++) begin
      if (irq !== 1'b1) begin
        pps = 1'b1;
        wait_cycles(8);
        pps = 1'b0;
        wait_cycles(8);
      end
      fork
        begin
          #(88.0 * 2.0 * SPI_HALF_NS + real'(offset) * 2.0 * clk_half_ns);
          pps = 1'b1;
          wait_cycles(8);
          pps = 1'b0;
        end
      join_none
      reg_write(R_IRQ_STATUS, 64'd1 << IRQ_PPS);
      wait_cycles(40);
      outcome.push_back(irq === 1'b1 ? 1 : 0);
    end
    if (outcome[0] != 0) fail("pps well before the clearing write still left the bit set");
    if (outcome[outcome.size()-1] != 1) fail("pps well after the clearing write was lost");
    for (int i = 1; i < outcome.size(); i++)
      if (outcome[i-1] == 1 && outcome[i] == 0) fail($sformatf("pps at offset %0d cycles was lost", i - 10));
    note($sformatf("clear against pps: %p", outcome));

    reg_read(16'(R_READ_LATENCY + REQ_HOST), latency);
    check("host READ_LATENCY without EB0 to EB3 reads at the end", {48'd0, latency[15:0]}, 64'd0);
  endtask

  // PPS EDGE SELECT
  // The first capture of a run fixes the offsets from pin position to sample index and from bench epoch to
  // epoch count. Every later capture must keep both, the sample index within one sample.
  int pps_first_epoch = -1;
  int pps_first_position;
  int pps_first_index;
  logic [31:0] pps_first_count;

  // Drives pps at a pin position of the current epoch, or of the next one once the position has passed.
  task automatic pps_at(input logic level, input int position, output int epoch);
    epoch = stb_starts.size() - 1;
    if (edge_index + 4 > stb_starts[epoch] + position) wait_epoch(epoch);
    wait_sample_index(stb_starts[epoch] + position);
    #(31.0);
    pps = level;
    wait_cycles(20);
  endtask

  // IRQ_STATUS to EPOCH_COUNT in one frame
  task automatic read_pps(output logic [63:0] status, output logic [63:0] captured, output logic [63:0] count);
    logic [63:0] words[$];
    spi_read(T_REG, R_IRQ_STATUS, 4, words);
    status = words[0];
    captured = words[2];
    count = words[3];
  endtask

  task automatic expect_capture(input string what, input int epoch, input int position, output logic [63:0] captured);
    logic [63:0] status;
    logic [63:0] count;
    int index;
    read_pps(status, captured, count);
    check({what, ": IRQ_STATUS[2]"}, {63'd0, status[IRQ_PPS]}, 64'd1);
    if (irq !== 1'b1) fail({what, ": irq low"});
    if (pps_first_epoch < 0) begin
      check({what, ": PPS_TIME epoch count against EPOCH_COUNT"}, {32'd0, captured[47:16]}, {32'd0, count[31:0]});
      pps_first_epoch = epoch;
      pps_first_position = position;
      pps_first_index = int'(captured[13:0]);
      pps_first_count = captured[47:16];
      note($sformatf("pps at pin position %0d of epoch %0d captured sample index %0d", position, epoch,
                     pps_first_index));
    end
    check({what, ": PPS_TIME epoch count"}, {32'd0, captured[47:16]},
          {32'd0, pps_first_count + 32'(epoch - pps_first_epoch)});
    index = pps_first_index + position - pps_first_position;
    if (!near(int'(captured[13:0]), index, 1))
      fail($sformatf("%s: PPS_TIME sample index %0d, expected %0d within one sample", what, captured[13:0], index));
    check({what, ": PPS_TIME unused bits"}, captured & 64'hFFFF_0000_0000_C000, 64'd0);
    reg_write(R_IRQ_STATUS, 64'd1 << IRQ_PPS);
  endtask

  task automatic expect_no_event(string what, logic [63:0] captured);
    logic [63:0] status;
    logic [63:0] seen;
    logic [63:0] count;
    read_pps(status, seen, count);
    check({what, ": IRQ_STATUS[2]"}, {63'd0, status[IRQ_PPS]}, 64'd0);
    check({what, ": PPS_TIME"}, seen, captured);
    if (irq !== 1'b0) fail({what, ": irq high"});
  endtask

  task automatic run_pps_edge();
    logic [63:0] value;
    logic [63:0] captured;
    logic [63:0] words[$];
    int epoch;

    chip_reset();
    read_id();
    reg_read(R_CONTROL, value);
    check("CONTROL after rst_n", value, 64'd0);
    reg_write(R_IRQ_ENABLE, 64'd1 << IRQ_PPS);
    restart_epochs(1024, epoch);

    // PPS_FALLING CLEAR
    pps_at(1'b1, 200, epoch);
    expect_capture("rising pps with PPS_FALLING clear", epoch, 200, captured);
    pps_at(1'b0, 450, epoch);
    expect_no_event("falling pps with PPS_FALLING clear", captured);
    pps_at(1'b1, 700, epoch);
    expect_capture("second rising pps with PPS_FALLING clear", epoch, 700, captured);

    // WRITES WITH PPS HIGH
    set_control(CONTROL_PPS_FALLING);
    expect_no_event("PPS_FALLING set with pps high", captured);
    reg_read(R_CONTROL, value);
    check("CONTROL with PPS_FALLING set", value, CONTROL_PPS_FALLING);
    set_control(64'd0);
    expect_no_event("PPS_FALLING cleared with pps high", captured);
    reg_read(R_CONTROL, value);
    check("CONTROL with PPS_FALLING cleared", value, 64'd0);
    set_control(CONTROL_PPS_FALLING);
    expect_no_event("PPS_FALLING set again with pps high", captured);

    // PPS_FALLING SET
    pps_at(1'b0, 300, epoch);
    expect_capture("falling pps with PPS_FALLING set", epoch, 300, captured);

    // WRITES WITH PPS LOW
    set_control(64'd0);
    expect_no_event("PPS_FALLING cleared with pps low", captured);
    set_control(CONTROL_PPS_FALLING);
    expect_no_event("PPS_FALLING set with pps low", captured);
    pps_at(1'b1, 500, epoch);
    expect_no_event("rising pps with PPS_FALLING set", captured);
    pps_at(1'b0, 750, epoch);
    expect_capture("second falling pps with PPS_FALLING set", epoch, 750, captured);

    // KEPT BY SMP_RESET AND CORE_RESET
    restart_epochs(1024, epoch);
    set_control(control_shadow | CONTROL_CORE_RESET);
    wait_cycles(40);
    reg_read(R_CONTROL, value);
    check("CONTROL after SMP_RESET and CORE_RESET", value, CONTROL_PPS_FALLING);
    expect_no_event("SMP_RESET and CORE_RESET with pps low", captured);

    // CLEARED BY RST_N
    // pps is high when rst_n ends, so the release makes one rising event.
    pps = 1'b1;
    wait_cycles(20);
    #(1.7);
    rst_n = 1'b0;
    control_shadow = '0;
    wait_cycles(20);
    #(2.9);
    rst_n = 1'b1;
    @(posedge clk);
    spi_read(T_REG, R_CONTROL, 5, words);
    check("CONTROL after rst_n with PPS_FALLING set", words[0], 64'd0);
    check("IRQ_STATUS[2] after rst_n with pps high", {63'd0, words[4][IRQ_PPS]}, 64'd1);
    pps = 1'b0;
  endtask

  // EPOCH BANK CONTENTS
  function automatic logic [63:0] packed_word(int first);
    return {samples_sent[first + 3], samples_sent[first + 2], samples_sent[first + 1], samples_sent[first]};
  endfunction

  // Reports where the driven stream does match a word, to tell a shifted epoch from a broken one.
  task automatic explain_word(string what, logic [63:0] seen, int expected_first);
    for (int shift = -8; shift <= 8; shift++)
      if (expected_first + shift >= 0 && packed_word(expected_first + shift) == seen)
        note($sformatf("%s matches the samples %0d later than expected", what, shift));
  endtask

  // Called while epoch+1 is being written, at least ten samples into it. One pair holds the whole of the
  // epoch, and the other already starts with the next one.
  task automatic check_epoch_banks(int epoch);
    logic [63:0] words[$];
    logic [63:0] first_a;
    logic [63:0] first_b;
    int length;
    int half;
    int last;
    int pair;
    int start;
    length = epoch_length(epoch);
    half = length / 2;
    last = half / 4 - 1;
    start = stb_starts[epoch];
    bank_read(T_EB0, 16'd0, first_a);
    bank_read(T_EB2, 16'd0, first_b);
    if (first_a == packed_word(start)) pair = 0;
    else if (first_b == packed_word(start)) pair = 2;
    else begin
      fail($sformatf("neither EB0 word 0 (%h) nor EB2 word 0 (%h) holds samples 0 to 3 of the last epoch (%h)",
                     first_a, first_b, packed_word(start)));
      explain_word("EB0 word 0", first_a, start);
      explain_word("EB2 word 0", first_b, start);
      return;
    end
    check("first word of the pair being written", pair == 0 ? first_b : first_a, packed_word(stb_starts[epoch + 1]));
    spi_read(4'(pair), 16'(last), 1, words);
    check("last word of the first half", words[0], packed_word(start + half - 4));
    spi_read(4'(pair + 1), 16'd0, 1, words);
    check("first word of the second half", words[0], packed_word(start + half));
    spi_read(4'(pair + 1), 16'(last), 1, words);
    check("last word of the epoch", words[0], packed_word(start + length - 4));
    spi_read(4'(2 - pair + 1), 16'd0, 1, words);
  endtask

  // READ LATENCY
  task automatic run_latency();
    logic [63:0] words[$];
    logic [63:0] value;
    logic [63:0] mask;
    int epoch;
    int worst;
    int nibble;

    chip_reset();
    read_id();
    for (int e = 0; e < num_engines; e++) write_slot(12 * e, slot_preset(12 * e, 0));
    mask = slot_enable_mask(1);
    restart_epochs(1024, epoch);
    for (int r = 0; r < 4 + num_engines; r++) reg_write(R_READ_LATENCY + 16'(r), 64'd0);

    // HOST READS OF EVERY BANK
    wait_epoch(epoch);
    wait_samples(10);
    check_epoch_banks(epoch - 1);
    for (int b = int'(T_CM); b <= int'(T_AT); b++) bank_read(4'(b), 16'd3, value);

    // TRAFFIC
    reg_write(R_SLOT_ENABLE, mask);
    set_control(CONTROL_ATT_ENABLE);
    wait_epochs(4);

    spi_read(T_REG, R_READ_LATENCY, 4 + num_engines, words);
    worst = 0;
    for (int r = 0; r < 4 + num_engines; r++) begin
      for (int b = 0; b < 9; b++) begin
        nibble = int'(words[r][4*b +: 4]);
        if (read_banks(r)[b]) begin
          if (nibble == 0) fail($sformatf("requester %0d never read bank %0d", r, b));
          else if (nibble != 5) fail($sformatf("requester %0d read bank %0d in %0d cycles", r, b, nibble));
          if (nibble > worst) worst = nibble;
        end else if (nibble != 0) begin
          fail($sformatf("requester %0d shows a read of bank %0d, which it has no path to", r, b));
        end
      end
      if (words[r][63:36] != 0) fail($sformatf("READ_LATENCY %0d unused bits %h", r, words[r]));
      note($sformatf("READ_LATENCY requester %0d: %h", r, words[r][35:0]));
    end
    $display("FIGURE read_latency_max %0d", worst);
  endtask

  // RESETS
  localparam logic [63:0] KEEP_A = 64'h0BAD_F00D_1234_5678;
  localparam logic [63:0] KEEP_B = 64'h7654_3210_FEED_C0DE;

  task automatic run_resets();
    logic [63:0] value;
    logic [63:0] words[$];
    logic [63:0] mask;
    int tracked[$];
    int processed[$];
    int epoch;
    int first;
    int restart;
    int release_edge;
    int seen;
    int after_reset;

    chip_reset();
    read_id();
    reg_write(R_LOOP_GAIN, 64'd0);
    spi_write(T_AT, 16'd230, '{KEEP_A, 64'd0});
    for (int e = 0; e < num_engines; e++) tracked.push_back(12 * e);
    preset_slots(tracked, 0);
    mask = slot_enable_mask(1);
    restart_epochs(1024, first);
    wait_sample_index(stb_starts[first] + 400);
    reg_write(R_SLOT_ENABLE, mask);
    processed = {first, first + 1};

    // SMP_RESET ALONE
    wait_epochs(2);
    wait_sample_index(stb_starts[first + 2] + 500);
    seen = stb_starts.size();
    set_control(CONTROL_SMP_RESET);
    wait_samples(700);
    if (stb_starts.size() != seen) fail("epoch_stb pulsed while SMP_RESET was set");
    set_control(64'd0);
    release_edge = edge_index;
    wait_epoch(restart);
    if (stb_starts[restart] < release_edge - 2 || stb_starts[restart] > release_edge + 6)
      fail($sformatf("first epoch after SMP_RESET starts %0d samples after the clearing write",
                     stb_starts[restart] - release_edge));
    wait_epochs(2);
    check("first epoch length after SMP_RESET", 64'(epoch_length(restart)), 64'd1024);
    check("second epoch length after SMP_RESET", 64'(epoch_length(restart + 1)), 64'd1024);
    processed.push_back(restart);
    processed.push_back(restart + 1);

    // EPOCH_LEN WRITTEN DURING SMP_RESET
    wait_sample_index(stb_starts[restart + 2] + 500);
    set_control(CONTROL_SMP_RESET);
    reg_write(R_EPOCH_LEN, 64'd1032);
    set_control(64'd0);
    wait_epoch(restart);
    wait_epoch(epoch);
    check("epoch length after a write during SMP_RESET", 64'(epoch_length(restart)), 64'd1032);
    processed.push_back(restart);

    // CORE_RESET IN THE MIDDLE OF A SLOT
    // The write lands about 40 samples after epoch restart+1 ends, while every engine streams its first slot
    // of that epoch. That epoch and the one being written are lost.
    bank_read(T_CM, 16'd3, value);
    wait_sample_index(stb_starts[restart + 1] + 1032 - 18);
    set_control(CONTROL_CORE_RESET);
    bank_read(T_AT, 16'd230, value);
    check("first bank read after CORE_RESET", value, KEEP_A);
    reg_read(16'(R_READ_LATENCY + REQ_HOST), value);
    check("host READ_LATENCY after CORE_RESET", {28'd0, value[35:0]}, 64'h5_0000_0000);
    spi_write(T_AT, 16'd231, '{KEEP_B});
    bank_read(T_AT, 16'd231, value);
    check("first bank write after CORE_RESET", value, KEEP_B);
    spi_read(T_REG, R_CONTROL, 3, words);
    check("CONTROL after CORE_RESET", words[0], 64'd0);
    check("SLOT_ENABLE kept by CORE_RESET", words[1], mask);
    check("EPOCH_LEN kept by CORE_RESET", words[2], 64'd1032);
    reg_read(R_LOOP_GAIN, value);
    check("LOOP_GAIN kept by CORE_RESET", value, 64'd0);
    while (stb_starts.size() < restart + 6) wait_samples(1);
    for (int i = restart; i < restart + 5; i++)
      check($sformatf("epoch %0d length around CORE_RESET", i - restart), 64'(epoch_length(i)), 64'd1032);
    processed.push_back(restart + 3);
    processed.push_back(restart + 4);
    wait_sample_index(stb_starts[restart + 5] + 300);
    reg_write(R_SLOT_ENABLE, 64'd0);
    wait_not_busy(mask, 40, "slots after SLOT_ENABLE cleared");
    foreach (tracked[i]) begin
      foreach (processed[p]) model_epoch(tracked[i], processed[p]);
      check_slot(tracked[i], "after SMP_RESET and CORE_RESET");
    end

    // SPI_CS_N IN MID-FRAME WITH SLOTS RUNNING
    reg_write(R_SLOT_ENABLE, mask);
    wait_epoch(epoch);
    spi_write(T_AT, 16'd232, '{KEEP_A ^ 64'hFF, KEEP_B ^ 64'hFF}, 24 + 64 + 30);
    spi_read(T_AT, 16'd230, 3, words);
    check("AT 230 after a cut frame", words[0], KEEP_A);
    check("AT 231 after a cut frame", words[1], KEEP_B);
    check("AT 232 written by a frame cut in its second word", words[2], KEEP_A ^ 64'hFF);
    bank_read(T_AT, 16'd233, value);
    if (value == (KEEP_B ^ 64'hFF)) fail("AT 233 written by a frame cut in the middle of its word");

    // RST_N WITH SLOTS RUNNING
    wait_epoch(epoch);
    wait_samples(200);
    #(1.7);
    rst_n = 1'b0;
    reg_write(R_IRQ_ENABLE, 64'h1F);
    wait_cycles(20);
    #(2.9);
    rst_n = 1'b1;
    after_reset = stb_starts.size();
    @(posedge clk);
    reg_write(R_FILTER_INTERVAL, 64'h00A5);
    check_register_defaults("after rst_n with slots running", 64'h00A5, 64'd0);
    spi_read(T_AT, 16'd230, 3, words);
    check("AT 230 kept by rst_n", words[0], KEEP_A);
    check("AT 231 kept by rst_n", words[1], KEEP_B);
    check("AT 232 kept by rst_n", words[2], KEEP_A ^ 64'hFF);

    // The sample domain last took 1,032, and rst_n must bring it back to the reset length.
    while (stb_starts.size() < after_reset + 2) wait_samples(1);
    check("first epoch length after rst_n", 64'(epoch_length(after_reset)), 64'd8192);
  endtask

  // EPOCH LENGTH
  task automatic run_epoch_len();
    logic [63:0] value;
    int written[$];
    int expected[$];
    int epoch;
    int first;
    int last;
    bit ok;

    // SHRINKING WITH EVERY SLOT ENABLED
    // The stream must run without a pause from the length write to the end, because the dropped epoch
    // depends on it, so only the first and the last epoch are compared.
    start_case("epoch_len", ok);
    if (!ok) return;
    last = last_expected_epoch();
    pause_after_line(meta(META_EPOCH_LEN) - 1);
    wait_epoch_finished(first_number);
    compare_epoch(first_number);
    reg_write(R_IRQ_STATUS, '1);
    reg_write(R_IRQ_ENABLE, 64'd1 << IRQ_EPOCH_DROP);
    reg_read(R_EPOCH_COUNT, value);
    check("epochs dropped before the length write", {48'd0, value[47:32]}, 64'd0);
    resume_samples();
    wait_sample_index(file_start + meta(META_NEW_EPOCH_LEN_AT));
    reg_write(R_EPOCH_LEN, 64'(meta(META_NEW_EPOCH_LEN)));
    pause_after_line(meta(META_SAMPLE_COUNT) - 1);
    wait_epoch_finished(last);
    compare_epoch(last);
    reg_read(R_IRQ_STATUS, value);
    check("EPOCH_DROP after shrinking with slots enabled", {63'd0, value[IRQ_EPOCH_DROP]}, 64'd1);
    if (irq !== 1'b1) fail("irq not raised by the dropped epoch");
    reg_read(R_EPOCH_COUNT, value);
    check("epochs dropped", {48'd0, value[47:32]}, 64'(meta(META_DROPPED_EPOCHS)));
    resume_samples();

    // LENGTHS TAKEN AT THE NEXT BOUNDARY
    // Every write is made in the middle of the epoch before the one it sets. The last is two writes back to
    // back, of which the second must win.
    chip_reset();
    file_start = -1;
    written = {100, 2047, 1031, 9000, 1040};
    expected = {1024, 2040, 1024, 8192, 1048};
    restart_epochs(1024, first);
    epoch = first;
    foreach (written[i]) begin
      wait_sample_index(stb_starts[epoch] + 300);
      reg_write(R_EPOCH_LEN, 64'(written[i]));
      if (written[i] == 1040) reg_write(R_EPOCH_LEN, 64'd1048);
      wait_epoch(epoch);
    end
    wait_epoch(epoch);
    check("length of the epoch before the writes", 64'(epoch_length(first)), 64'd1024);
    foreach (expected[i])
      check($sformatf("epoch length after writing %0d", written[i]), 64'(epoch_length(first + 1 + i)),
            64'(expected[i]));
    reg_read(R_EPOCH_LEN, value);
    check("EPOCH_LEN read back", value, 64'd1048);

    // WRITE BEFORE THE ACKNOWLEDGE
    // With smp_clk stopped the sample domain cannot take the first write, so the second one waits for the
    // acknowledge and must be the one that applies.
    wait_sample_index(stb_starts[epoch] + 300);
    smp_stop_edge = edge_index - 1;
    #(2.0 * SMP_HALF_NS);
    reg_write(R_EPOCH_LEN, 64'd1056);
    reg_write(R_EPOCH_LEN, 64'd1064);
    resume_samples();
    wait_epoch(first);
    wait_epoch(first);
    check("epoch length with smp_clk stopped", 64'(epoch_length(epoch)), 64'd1048);
    check("epoch length after a write before the acknowledge", 64'(epoch_length(epoch + 1)), 64'd1064);
  endtask

  // TEST MODE
  // In test mode the sample domain runs on clk, so with the reset length epoch_stb comes every 8,192 core
  // cycles. spi_sck is replaced by clk as well, so a frame is shifted at the core rate.
  task automatic stb_spacing(input int count, output int spacing[$]);
    int cycles;
    int high;
    spacing = {};
    repeat (count) begin
      cycles = 0;
      high = 0;
      while (epoch_stb !== 1'b1 && cycles < 20000) begin
        @(posedge clk);
        #1;
        cycles++;
      end
      while (epoch_stb === 1'b1) begin
        @(posedge clk);
        #1;
        high++;
      end
      spacing.push_back(cycles + high);
      if (high != 1) fail($sformatf("epoch_stb high for %0d core cycles in test mode", high));
    end
  endtask

  // spi_cs_n is held low across the release of rst_n, so the first rising clk edge after it takes the first
  // bit. Each word reaches the core a few cycles after its last bit, while the next bits are already
  // shifting in.
  task automatic test_mode_write(logic [3:0] target, logic [15:0] address, logic [63:0] word);
    logic [87:0] bits;
    bits = {command(1'b1, target), address, word};
    @(negedge clk);
    rst_n = 1'b0;
    spi_cs_n = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    spi_mosi = bits[87];
    #(clk_half_ns / 2.0);
    rst_n = 1'b1;
    for (int i = 86; i >= 0; i--) begin
      @(negedge clk);
      spi_mosi = bits[i];
    end
    @(negedge clk);
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
  endtask

  task automatic run_test_mode();
    int spacing[$];
    logic [63:0] value;

    test_mode = 1'b1;
    chip_reset();
    stb_spacing(3, spacing);
    for (int i = 1; i < spacing.size(); i++)
      check("epoch_stb spacing in test mode, core cycles", 64'(spacing[i]), 64'd8192);

    // scan shift opens every clock gate, and nothing else may change
    scan_en = 1'b1;
    wait_cycles(100);
    scan_en = 1'b0;

    // EPOCH_LEN WRITTEN AT THE CORE RATE
    // The epoch opened at the release still has the reset length, so only the later ones are measured.
    // spi_cs_n clears nothing in test mode, so the port goes on writing zero words to the registers after
    // EPOCH_LEN every 64 cycles. None of them is read before the reset below.
    test_mode_write(T_REG, R_EPOCH_LEN, 64'd2048);
    stb_spacing(3, spacing);
    for (int i = 1; i < spacing.size(); i++)
      check("epoch_stb spacing after an EPOCH_LEN write in test mode", 64'(spacing[i]), 64'd2048);

    test_mode = 1'b0;
    chip_reset();
    read_id();
    reg_read(R_EPOCH_LEN, value);
    check("EPOCH_LEN after leaving test mode", value, 64'd8192);
  endtask

  // FULL EPOCH LENGTH
  // Twelve slots of 8,192 samples take 98,304 of the 102,400 cycles of an epoch, and the epoch banks are used
  // up to their last word. Only the first and the last slot of each engine are followed by the reference,
  // the others only need a valid code generator.
  task automatic run_full_length();
    logic [63:0] words[$];
    logic [63:0] mask;
    int tracked[$];
    int first;
    int epoch;

    chip_reset();
    read_id();
    reg_write(R_LOOP_GAIN, 64'd0);
    for (int e = 0; e < num_engines; e++) begin
      for (int k = 1; k < 11; k++) begin
        slot_state_t state;
        state = slot_preset(12 * e + k, 2);
        spi_write(T_CM, 16'(SLOT_WORDS * (12 * e + k)),
                  '{{state.carrier_phase, state.code_phase}, {state.carrier_rate, state.code_rate},
                    {32'd0, state.generator}});
      end
      tracked.push_back(12 * e);
      tracked.push_back(12 * e + 11);
    end
    preset_slots(tracked, 3);
    mask = slot_enable_mask(12);
    restart_epochs(8192, first);
    wait_sample_index(stb_starts[first] + 1000);
    reg_write(R_SLOT_ENABLE, mask);

    // ONE EPOCH
    // SLOT_ENABLE is cleared after the last slot was loaded, about 90,200 cycles into the epoch's work.
    wait_epoch(epoch);
    wait_sample_index(stb_starts[epoch] + 7600);
    reg_write(R_SLOT_ENABLE, 64'd0);
    wait_epoch(epoch);
    wait_samples(10);
    check_epoch_banks(epoch - 1);
    wait_not_busy(mask, 20, "slots after SLOT_ENABLE cleared");
    spi_read(T_REG, R_ENGINE_STATS, 4 + num_engines, words);
    for (int e = 0; e < num_engines; e++) begin
      check($sformatf("engine %0d channel-samples at 8,192", e), {40'd0, words[e][47:24]}, 64'd98304);
      check($sformatf("engine %0d cycles at 8,192", e), {40'd0, words[e][23:0]}, 64'd98304);
      note($sformatf("engine %0d spare %0d cycles at 8,192", e, words[4 + e][23:0]));
      if (words[4 + e][23:0] < 24'd3000 || words[4 + e][23:0] > 24'd4096)
        fail($sformatf("engine %0d spare %0d cycles at 8,192, not about 4,000", e, words[4 + e][23:0]));
    end
    foreach (tracked[i]) begin
      model_epoch(tracked[i], first);
      check_slot(tracked[i], "after one epoch of 8,192");
    end
  endtask

  // SLOT AND ATTITUDE CONTROL
  task automatic run_slot_control();
    logic [63:0] value;
    logic [63:0] mask;
    logic [63:0] words[$];
    logic [63:0] earlier[$];
    logic [63:0] later[$];
    int tracked[$];
    int epoch;
    int first;

    chip_reset();
    read_id();
    reg_write(R_LOOP_GAIN, 64'd0);
    for (int e = 0; e < num_engines; e++) tracked.push_back(12 * e);
    preset_slots(tracked, 0);
    mask = slot_enable_mask(1);
    restart_epochs(1024, first);

    // NOTHING RUNS BEFORE SLOT_ENABLE
    wait_epochs(2);
    reg_read(R_SLOT_BUSY, value);
    check("SLOT_BUSY before SLOT_ENABLE", value, 64'd0);
    spi_read(T_REG, R_ENGINE_STATS, num_engines, words);
    foreach (words[e]) check($sformatf("engine %0d channel-samples before SLOT_ENABLE", e), {40'd0, words[e][47:24]}, 64'd0);
    foreach (tracked[i]) check_slot(tracked[i], "before SLOT_ENABLE");

    // TWO EPOCHS, THEN STOP
    wait_epoch(first);
    wait_sample_index(stb_starts[first] + 300);
    reg_write(R_SLOT_ENABLE, mask);
    while (stb_starts.size() < first + 3) wait_samples(1);
    wait_sample_index(stb_starts[first + 2] + 300);
    reg_write(R_SLOT_ENABLE, 64'd0);
    wait_not_busy(mask, 40, "slots after SLOT_ENABLE cleared");
    spi_read(T_REG, R_ENGINE_STATS, num_engines, words);
    foreach (words[e]) begin
      check($sformatf("engine %0d channel-samples with one slot", e), {40'd0, words[e][47:24]}, 64'd1024);
      check($sformatf("engine %0d cycles with one slot", e), {40'd0, words[e][23:0]}, 64'd1024);
    end
    foreach (tracked[i]) begin
      model_epoch(tracked[i], first);
      model_epoch(tracked[i], first + 1);
      check_slot(tracked[i], "two epochs after SLOT_ENABLE");
    end

    // HOST STATE WRITTEN AFTER THE SLOT STOPPED
    preset_slots(tracked, 1);
    wait_epochs(3);
    foreach (tracked[i]) check_slot(tracked[i], "host state written after SLOT_ENABLE was cleared");

    // ATTITUDE ENGINE STOPPED BY ATT_ENABLE
    reg_write(R_FILTER_INTERVAL, 64'd1);
    reg_write(R_SLOT_ENABLE, mask);
    set_control(CONTROL_ATT_ENABLE);
    wait_epochs(5);
    spi_read(T_CS1, 16'(SLOT_WORDS * tracked[0] + 3), 4, earlier);
    if (earlier[3][15:0] == 16'h8000 && earlier[3][31:16] == 16'h8000)
      fail("no aided rate tagged_rate after five epochs with ATT_ENABLE set");
    // ATT_ENABLE is cleared while a pass or a step is running
    for (int i = 0; i < 40; i++) begin
      reg_read(R_SLOT_BUSY, value);
      if (value[ATT_BUSY_BIT]) break;
    end
    if (!value[ATT_BUSY_BIT]) fail("attitude busy never seen with a filter step every epoch");
    set_control(64'd0);
    wait_not_busy(64'd1 << ATT_BUSY_BIT, 40, "attitude engine after ATT_ENABLE cleared");
    spi_write(T_AT, 16'(AT_GLOBAL), '{KEEP_A, KEEP_B, KEEP_A ^ KEEP_B});
    wait_epochs(3);
    spi_read(T_CS1, 16'(SLOT_WORDS * tracked[0] + 3), 4, earlier);
    if (earlier[0] != earlier[1] && earlier[0] != earlier[2])
      fail($sformatf("slave rate %h is neither aided rate (%h, %h) after aiding stopped", earlier[0], earlier[1],
                     earlier[2]));
    wait_epochs(2);
    spi_read(T_CS1, 16'(SLOT_WORDS * tracked[0] + 3), 4, later);
    check("running slave rate two epochs without new aiding", later[0], earlier[0]);
    check("even aided rate without ATT_ENABLE", later[1], earlier[1]);
    check("odd aided rate without ATT_ENABLE", later[2], earlier[2]);
    check("aiding tags without ATT_ENABLE", later[3], earlier[3]);
    spi_read(T_AT, 16'(AT_GLOBAL), 3, words);
    check("AT global word 0 written after ATT_ENABLE was cleared", words[0], KEEP_A);
    check("AT global word 1 written after ATT_ENABLE was cleared", words[1], KEEP_B);
    check("AT global word 2 written after ATT_ENABLE was cleared", words[2], KEEP_A ^ KEEP_B);

    run_attitude_cut(tracked[0]);
  endtask

  // ATTITUDE STATE FOR THE CUT CHECKS
  localparam logic [63:0] STATUS_MARK = 64'h5EED_0252_5EED_0252;
  localparam logic [63:0] SLOT_LOS = {16'd0, 16'd13271, 16'd8192, 16'd4915};        // up 0.81, north 0.5, east 0.3
  localparam logic [63:0] SLOT_AMBIGUITIES = {16'd0, 16'd3, 16'hFFFE, 16'd7};     // not fixed

  function automatic void attitude_seed(output logic [63:0] words[$]);
    attitude_t at;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j <= i; j++) begin
        if (i == j) at.covariance[element_number(i, j)] = i < 6 ? 16106127 : 5368709;
        else at.covariance[element_number(i, j)] = ((i * 7 + j * 3) % 11 - 5) * 262144;
      end
    end
    at.state = '{32'hA345_6789, 32'h0123_4567, 32'hF7E0_1234, 32'h1000_0000, 32'hFC00_0000, 32'h0200_0000,
                 32'h0000_8000, 32'hFFF0_0000, 32'h0012_3456};
    words = {};
    repeat (37) words.push_back(64'd0);
    words[22][63:32] = 32'h0238_5EED;
    words[27][63:32] = 32'h0243_5EED;
    pack_attitude(at, words);
    words[28] = {32'h0008_0000, 32'h0054_0000};
    words[29] = {32'hFFE8_0000, 32'hFFFE_0000};
    words[30] = {32'h0004_0000, 32'h0070_0000};
    words[31] = {32'hFFD4_0000, 32'h0030_0000};
    words[32] = {32'h0248_5EED, 32'h0001_0000};
    words[33] = {32'd262144, 32'd214748};
    words[34] = {32'd45600, 32'd1000};
    words[35] = {32'h0251_5EED, 32'd50};
    words[36] = STATUS_MARK;
  endfunction

  // Waits for irq to rise and returns the time
  task automatic wait_irq(input string what, output realtime seen);
    for (int c = 0; c < 20000 && irq !== 1'b1; c++) @(posedge clk);
    if (irq !== 1'b1) fail($sformatf("irq never rose for %s", what));
    seen = $realtime;
  endtask

  // Sets ATT_ENABLE late in an epoch, after the loop event of the one before, so that the next pass is the first,
  // and clears IRQ_STATUS. Returns the number of the epoch of that pass.
  task automatic enable_attitude(output int number);
    logic [63:0] value;
    int epoch;
    wait_epoch(epoch);
    wait_samples(400);
    set_control(CONTROL_ATT_ENABLE);
    reg_read(R_LAST_EPOCH, value);
    number = int'(value[15:0]) + 1;
    reg_write(R_IRQ_STATUS, '1);
  endtask

  task automatic read_aiding(int slot, output logic [63:0] words[$]);
    logic [63:0] part[$];
    words = {};
    for (int k = 0; k < 3; k++) begin
      spi_read(4'(T_CS1 + k), 16'(SLOT_WORDS * slot + 4), 3, part);
      words = {words, part};
    end
  endtask

  // Compares the aiding words of a slot with the pass for epoch number over the seeded state.
  task automatic check_aiding(int slot, int number, logic [63:0] prior[$], string when);
    logic [63:0] words[$];
    logic [63:0] seed[$];
    logic [63:0] master;
    logic [15:0] target;
    int rates[3];
    int parity;
    attitude_t at;
    attitude_seed(seed);
    at = unpack_attitude(seed);
    bank_read(T_CM, 16'(SLOT_WORDS * slot + 1), master);
    aided_rates(at, SLOT_LOS, int'(master[63:32]), rates);
    target = 16'(number + 2);
    parity = int'(target[0]);
    read_aiding(slot, words);
    for (int k = 0; k < 3; k++) begin
      logic [63:0] tags;
      tags = prior[3 * k + 2];
      tags[16 * parity +: 16] = target;
      check($sformatf("%s: CS%0d aided rate for epoch %0d", when, k + 1, target), words[3 * k + parity],
            {32'd0, rates[k]});
      check($sformatf("%s: CS%0d other aided rate", when, k + 1), words[3 * k + 1 - parity],
            prior[3 * k + 1 - parity]);
      check($sformatf("%s: CS%0d tags", when, k + 1), words[3 * k + 2], tags);
    end
  endtask

  // ATT_ENABLE CLEARED INSIDE A PASS AND A STEP
  // With one slot a pass lasts about 360 cycles and a step about 1,500. The CONTROL write is timed from the
  // ends of the pass and of the step, which irq shows to the cycle, and its own length is known to the
  // SPI clock. The slot part of the pass reads CM before it writes, so a cut that leaves CM unread has made
  // no aiding write.
  localparam real CONTROL_LANDS_NS = (2.0 * 88.0 - 1.0) * SPI_HALF_NS;    // last rising spi_sck of the frame
  localparam real PASS_CUT_NS = 2000.0;                                  // ahead of the end of the pass

  task automatic run_attitude_cut(int slot);
    logic [63:0] value;
    logic [63:0] seed[$];
    logic [63:0] words[$];
    logic [63:0] prior[$];
    logic [63:0] latency;
    realtime start;
    realtime seen;
    real pass_end;
    real step_end;
    int number;
    int epoch;
    int changed;
    attitude_t expected;

    // SEED
    attitude_seed(seed);
    reg_write(R_AIDING_GAIN, 64'd0);
    reg_write(R_FILTER_INTERVAL, 64'd1);
    spi_write(T_AT, 16'(AT_SLOT_WORDS * slot), '{SLOT_LOS, SLOT_AMBIGUITIES});
    spi_write(T_AT, 16'(AT_GLOBAL), seed);

    // CALIBRATION
    reg_write(R_IRQ_ENABLE, 64'd1 << IRQ_EPOCH_DONE);
    enable_attitude(number);
    wait_epoch(epoch);
    start = $realtime;
    wait_irq("the end of a pass", seen);
    pass_end = seen - start;
    wait_samples(400);
    reg_write(R_IRQ_ENABLE, 64'd1 << IRQ_FILTER_DONE);
    reg_write(R_IRQ_STATUS, '1);
    wait_epoch(epoch);
    start = $realtime;
    wait_irq("the end of a step", seen);
    step_end = seen - start;
    reg_write(R_IRQ_ENABLE, 64'd0);
    set_control(64'd0);
    note($sformatf("pass ends %0.0f ns and step %0.0f ns after epoch_stb", pass_end, step_end));
    if (pass_end < CONTROL_LANDS_NS + PASS_CUT_NS + 1000.0 || step_end - pass_end < 8000.0) begin
      fail($sformatf("pass end %0.0f ns and step end %0.0f ns leave no room to cut them", pass_end, step_end));
      return;
    end
    wait_not_busy(64'd1 << ATT_BUSY_BIT, 10, "attitude engine after calibration");

    // CUT INSIDE A PASS
    read_aiding(slot, prior);
    reg_write(16'(R_READ_LATENCY + REQ_ATT), 64'd0);
    enable_attitude(number);
    wait_epoch(epoch);
    start = $realtime;
    #(start + pass_end - PASS_CUT_NS - CONTROL_LANDS_NS - $realtime);
    set_control(64'd0);
    wait_not_busy((64'd1 << ATT_BUSY_BIT) | (64'd1 << slot), 4, "attitude engine and slot after a cut pass");
    reg_read(16'(R_READ_LATENCY + REQ_ATT), latency);
    if (latency[35:32] != 4'd5) fail("ATT_ENABLE cleared before the pass had read AT");
    if (latency[19:16] != 4'd0) fail("ATT_ENABLE cleared after the pass had read CM for its slot");
    spi_read(T_REG, R_IRQ_STATUS, 1, words);
    check("epoch done after a cut pass", {63'd0, words[0][IRQ_EPOCH_DONE]}, 64'd1);
    check("filter done after a cut pass", {63'd0, words[0][IRQ_FILTER_DONE]}, 64'd0);
    reg_read(R_LAST_EPOCH, value);
    check("LAST_EPOCH after a cut pass", {48'd0, value[15:0]}, 64'(number));
    wait_epochs(2);
    read_aiding(slot, words);
    foreach (words[i]) check($sformatf("CS%0d word %0d after a cut pass", i / 3 + 1, i % 3 + 4), words[i], prior[i]);
    spi_read(T_REG, R_IRQ_STATUS, 1, words);
    check("filter done two epochs after a cut pass", {63'd0, words[0][IRQ_FILTER_DONE]}, 64'd0);

    // CUT INSIDE A STEP
    // The pass ahead of the step finishes on the seeded state. A step cut short gives no status word and no
    // filter done, but its time update has already rewritten the first words.
    spi_write(T_AT, 16'(AT_GLOBAL), seed);
    enable_attitude(number);
    wait_epoch(epoch);
    start = $realtime;
    #(start + (pass_end + step_end) / 2.0 - CONTROL_LANDS_NS - $realtime);
    set_control(64'd0);
    wait_not_busy(64'd1 << ATT_BUSY_BIT, 4, "attitude engine after a cut step");
    spi_read(T_REG, R_IRQ_STATUS, 1, words);
    check("epoch done after a cut step", {63'd0, words[0][IRQ_EPOCH_DONE]}, 64'd1);
    check("filter done after a cut step", {63'd0, words[0][IRQ_FILTER_DONE]}, 64'd0);
    reg_read(R_LAST_EPOCH, value);
    check("LAST_EPOCH after a cut step", {48'd0, value[15:0]}, 64'(number));
    check_aiding(slot, number, prior, "pass ahead of a cut step");
    read_aiding(slot, prior);
    spi_read(T_AT, 16'(AT_GLOBAL), 37, words);
    check("AT word 252 after a cut step", words[36], STATUS_MARK);
    changed = 0;
    for (int i = 0; i < 36; i++) if (words[i] != seed[i]) changed++;
    note($sformatf("cut step rewrote %0d of AT words 216 to 251", changed));
    if (changed == 0) fail("ATT_ENABLE cleared before the step had written AT");

    // RESUMED
    // The samples stop once the next epoch is in, so that exactly one pass and one step follow.
    spi_write(T_AT, 16'(AT_GLOBAL), seed);
    enable_attitude(number);
    smp_stop_edge = stb_starts[$] + 1024 - 1 + 6;
    while (edge_index <= smp_stop_edge) #(SMP_HALF_NS);
    wait_not_busy('1, 20, "pass and step after ATT_ENABLE set again");
    reg_read(R_LAST_EPOCH, value);
    check("LAST_EPOCH after ATT_ENABLE set again", {48'd0, value[15:0]}, 64'(number));
    spi_read(T_REG, R_IRQ_STATUS, 1, words);
    check("epoch done after ATT_ENABLE set again", {63'd0, words[0][IRQ_EPOCH_DONE]}, 64'd1);
    check("filter done after ATT_ENABLE set again", {63'd0, words[0][IRQ_FILTER_DONE]}, 64'd1);
    check_aiding(slot, number, prior, "pass after ATT_ENABLE set again");
    expected = time_update(unpack_attitude(seed), 1024, 1);
    words = seed;
    pack_attitude(expected, words);
    words[36] = 64'(16'(number));
    spi_read(T_AT, 16'(AT_GLOBAL), 37, prior);
    foreach (words[i]) check($sformatf("AT word %0d after the step", AT_GLOBAL + i), prior[i], words[i]);
    resume_samples();
  endtask

  // CASE FILES
  localparam int MAX_CASE_SAMPLES = 65536;
  localparam int MAX_CASE_LINES = 8192;

  localparam int META_SAMPLE_COUNT = 0;
  localparam int META_EPOCH_LEN = 2;
  localparam int META_SLOT_ENABLE = 3;
  localparam int META_CONTROL = 5;
  localparam int META_NEW_EPOCH_LEN = 6;
  localparam int META_NEW_EPOCH_LEN_AT = 7;
  localparam int META_DROPPED_EPOCHS = 8;
  localparam int META_PROCESSED_EPOCHS = 9;
  localparam int META_SETUP_COUNT = 10;
  localparam int META_EXPECT_COUNT = 11;
  localparam int META_FIRST_EPOCH = 12;

  logic [16:0] case_samples[MAX_CASE_SAMPLES];      // bit 16 marks a line the file did not fill
  logic [88:0] case_setup[MAX_CASE_LINES];          // {target, address, data}
  logic [120:0] case_expect[MAX_CASE_LINES];        // {epoch, target, address, tolerance, data}
  logic [64:0] case_meta[16];
  int setup_count = 0;
  int expect_count = 0;
  int first_number = 0;

  function automatic int meta(int line);
    return int'(case_meta[line][31:0]);
  endfunction

  task automatic load_case(input string name, output bit ok);
    string folder;
    int count;
    folder = {"tests/cases/", name, "/"};
    foreach (case_samples[i]) case_samples[i] = '1;
    foreach (case_setup[i]) case_setup[i] = '1;
    foreach (case_expect[i]) case_expect[i] = '1;
    foreach (case_meta[i]) case_meta[i] = '1;
    $readmemh({folder, "samples.memh"}, case_samples);
    $readmemh({folder, "setup.memh"}, case_setup);
    $readmemh({folder, "expect.memh"}, case_expect);
    $readmemh({folder, "meta.memh"}, case_meta);
    count = 0;
    while (count < MAX_CASE_SAMPLES && !case_samples[count][16]) count++;
    file_samples = new[count];
    foreach (file_samples[i]) file_samples[i] = case_samples[i][15:0];
    setup_count = 0;
    while (setup_count < MAX_CASE_LINES && !case_setup[setup_count][88]) setup_count++;
    expect_count = 0;
    while (expect_count < MAX_CASE_LINES && !case_expect[expect_count][120]) expect_count++;
    ok = !case_meta[META_FIRST_EPOCH][64] && count > 0 && count == meta(META_SAMPLE_COUNT)
         && setup_count == meta(META_SETUP_COUNT) && expect_count == meta(META_EXPECT_COUNT);
    if (!ok) fail($sformatf("case %s not read: %0d samples, %0d setup lines, %0d expected words", name, count,
                            setup_count, expect_count));
    first_number = meta(META_FIRST_EPOCH);
  endtask

  // Writes the setup lines, joining runs of consecutive addresses of one target into one frame.
  task automatic apply_setup();
    logic [63:0] words[$];
    logic [3:0] target;
    logic [15:0] address;
    int i;
    i = 0;
    while (i < setup_count) begin
      target = case_setup[i][83:80];
      address = case_setup[i][79:64];
      words = {case_setup[i][63:0]};
      i++;
      while (i < setup_count && words.size() < 64 && case_setup[i][83:80] == target
             && case_setup[i][79:64] == address + 16'(words.size())) begin
        words.push_back(case_setup[i][63:0]);
        i++;
      end
      if (target == T_REG && address <= R_CONTROL && address + 16'(words.size()) > R_CONTROL)
        control_shadow = words[R_CONTROL - address] & CONTROL_STORED;
      spi_write(target, address, words);
    end
  endtask

  // Resets the chip, writes the case setup and releases SMP_RESET. The first epoch after the release is not
  // used, because its start is known only once epoch_stb has shown it, so line 0 becomes sample 0 of the
  // second. The slots are enabled once the unused epoch has been announced and finished.
  task automatic start_case(input string name, output bit ok);
    int unused;
    file_start = -1;
    chip_reset();
    read_id();
    load_case(name, ok);
    if (!ok) return;
    apply_setup();
    set_control(64'd0);
    wait_epoch(unused);
    file_start = stb_starts[unused] + meta(META_EPOCH_LEN);
    wait_sample_index(file_start + 100);
    if (stb_starts[$] != file_start) fail("the first epoch of the case does not start at line 0");
    reg_write(R_SLOT_ENABLE, case_meta[META_SLOT_ENABLE][63:0]);
    set_control(case_meta[META_CONTROL][63:0]);
  endtask

  // The last epoch number that has expectations.
  function automatic int last_expected_epoch();
    int last;
    last = 0;
    for (int i = 0; i < expect_count; i++) if (int'(case_expect[i][119:104]) > last) last = int'(case_expect[i][119:104]);
    return last;
  endfunction

  // Stops smp_clk once the chip has taken the line and a few more, enough to push the last word of an epoch
  // through capture and the FIFO. Nothing of the next epoch is complete, so no slot word is written.
  task automatic pause_after_line(int line);
    smp_stop_edge = file_start + line + 6;
    while (edge_index <= smp_stop_edge) #(SMP_HALF_NS);
  endtask

  task automatic resume_samples();
    smp_stop_edge = -1;
  endtask

  // Errors of the words compared within a tolerance, in units of bit 0
  longint tolerance_error_max = 0;
  longint tolerance_error_sum = 0;
  int tolerance_words = 0;

  localparam int TOLERANCE_STEP = 16;               // units of bit 0 per tolerance count

  // A tolerance compares bits [31:0] alone.
  function automatic bit close_enough(logic [63:0] seen, logic [63:0] expected, logic [15:0] tolerance);
    longint error;
    if (tolerance == 0) return seen == expected;
    error = longint'(int'(seen[31:0] - expected[31:0]));
    if (error < 0) error = -error;
    if (error > tolerance_error_max) tolerance_error_max = error;
    tolerance_error_sum += error;
    tolerance_words++;
    return error <= longint'(TOLERANCE_STEP) * longint'(tolerance);
  endfunction

  // Waits until every slot and the attitude engine are idle and LAST_EPOCH shows the epoch.
  task automatic wait_epoch_finished(int number);
    logic [63:0] value;
    wait_not_busy('1, 60, $sformatf("work of epoch %0d", number));
    reg_read(R_LAST_EPOCH, value);
    check($sformatf("LAST_EPOCH once epoch %0d is finished", number), {48'd0, value[15:0]}, 64'(number));
  endtask

  // Reads the expected words of one epoch, or of one target and address range, in runs of consecutive addresses.
  task automatic compare_epoch(int number, int only_target = -1, int first_address = 0, int last_address = 65535);
    logic [63:0] words[$];
    int i;
    int count;
    int compared;
    int mismatches;
    compared = 0;
    mismatches = 0;
    i = 0;
    while (i < expect_count) begin
      logic [3:0] target;
      logic [15:0] address;
      if (int'(case_expect[i][119:104]) != number
          || (only_target >= 0 && int'(case_expect[i][103:96]) != only_target)
          || int'(case_expect[i][95:80]) < first_address || int'(case_expect[i][95:80]) > last_address) begin
        i++;
        continue;
      end
      target = case_expect[i][99:96];
      address = case_expect[i][95:80];
      count = 1;
      while (i + count < expect_count && count < 64 && case_expect[i + count][99:96] == target
             && case_expect[i + count][95:80] == address + 16'(count)
             && int'(case_expect[i + count][119:104]) == number && int'(address) + count <= last_address)
        count++;
      spi_read(target, address, count, words);
      for (int k = 0; k < count; k++) begin
        logic [120:0] line;
        line = case_expect[i + k];
        compared++;
        if (!close_enough(words[k], line[63:0], line[79:64])) begin
          mismatches++;
          if (mismatches <= 12)
            fail($sformatf("epoch %0d target %0d word %0d: seen %h, model %h", number, target, address + 16'(k),
                           words[k], line[63:0]));
        end
      end
      i += count;
    end
    if (compared == 0) fail($sformatf("no expected words for epoch %0d", number));
    if (only_target < 0)
      note($sformatf("epoch %0d: %0d words compared with the model, %0d differ", number, compared, mismatches));
    else
      note($sformatf("epoch %0d, target %0d: %0d words compared with the model, %0d differ", number, only_target,
                     compared, mismatches));
  endtask

  // SMOKE CASE, every epoch compared
  task automatic run_smoke();
    bit ok;
    int length;
    start_case("smoke", ok);
    if (!ok) return;
    length = meta(META_EPOCH_LEN);
    for (int n = 0; n < meta(META_PROCESSED_EPOCHS); n++) begin
      pause_after_line((n + 1) * length - 1);
      wait_epoch_finished(first_number + n);
      compare_epoch(first_number + n);
      resume_samples();
    end
  endtask

  // SUSTAINED WORKLOAD
  // The stream runs without a pause until the third epoch of the file is complete, so the first two epochs
  // are correlated while the next one is written. The words of the third are compared, and they carry the
  // loop and aiding history of the first two.
  task automatic run_workload();
    logic [63:0] words[$];
    logic [63:0] stats[$];
    logic [63:0] spare[$];
    logic [63:0] aiding_words[int][$];
    int edge_slots[$];
    int last;
    int last_slot;
    real rate;
    real least_rate;
    int least_spare;
    int aiding;
    int worst_aiding;
    bit ok;

    start_case("workload", ok);
    if (!ok) return;
    if (case_meta[META_SLOT_ENABLE][63:0] != slot_enable_mask(12))
      fail($sformatf("case enables slots %h, not every slot of %0d engines", case_meta[META_SLOT_ENABLE][63:0],
                     num_engines));
    last = last_expected_epoch();
    last_slot = 12 * num_engines - 1;
    for (int e = 0; e < num_engines; e++) begin
      edge_slots.push_back(12 * e);
      edge_slots.push_back(12 * e + 11);
    end

    // STEADY EPOCHS
    // At 100 samples into stream epoch k the engines have finished epoch k-2.
    wait_sample_index(file_start + 1024 + 100);
    $display("FIGURE steady_from_ns %0d", longint'($realtime));

    // The last slot of an engine keeps its words of an epoch until late in the next, long enough for its
    // master words to be compared without a pause.
    wait_sample_index(file_start + 2 * 1024 + 100);
    reg_read(R_LAST_EPOCH, words[0]);
    if (int'(words[0][15:0]) < first_number) fail($sformatf("LAST_EPOCH %0d while the third epoch is written", words[0][15:0]));
    compare_epoch(first_number, T_CM, SLOT_WORDS * last_slot, SLOT_WORDS * last_slot + 6);

    // The rate built from the first epoch is tagged for the third. It is read while the third is written,
    // before the aiding of the third epoch replaces it.
    spi_read(T_REG, R_ENGINE_STATS, 4 + num_engines, words);
    for (int e = 0; e < num_engines; e++) begin
      stats.push_back(words[e]);
      spare.push_back(words[4 + e]);
    end
    foreach (edge_slots[i]) spi_read(T_CS1, 16'(SLOT_WORDS * edge_slots[i] + 3), 4, aiding_words[edge_slots[i]]);

    // THIRD EPOCH, compared while the samples wait
    // The last slot's words of the second epoch are read first, before the third epoch's write-back.
    pause_after_line(3 * 1024 - 1);
    $display("FIGURE steady_to_ns %0d", longint'($realtime));
    spi_read(T_REG, R_ENGINE_STATS, num_engines, words);
    foreach (words[e]) stats.push_back(words[e]);
    compare_epoch(first_number + 1, T_CM, SLOT_WORDS * last_slot, SLOT_WORDS * last_slot + 6);
    compare_epoch(first_number + 1, T_AT, AT_SLOT_WORDS * last_slot + 2, AT_SLOT_WORDS * last_slot + 5);
    wait_epoch_finished(last);
    spi_read(T_REG, R_ENGINE_STATS, 4 + num_engines, words);
    for (int e = 0; e < num_engines; e++) begin
      stats.push_back(words[e]);
      spare.push_back(words[4 + e]);
    end
    compare_epoch(last);

    // ENGINE RATE
    least_rate = 1.0e9;
    foreach (stats[i]) begin
      int engine;
      int number;
      int samples;
      int cycles;
      engine = i % num_engines;
      number = first_number + i / num_engines;
      samples = int'(stats[i][47:24]);
      cycles = int'(stats[i][23:0]);
      if (int'(stats[i][63:48]) != number)
        fail($sformatf("engine %0d statistics name epoch %0d, expected %0d", engine, stats[i][63:48], number));
      if (samples != 12 * 1024)
        fail($sformatf("engine %0d correlated %0d channel-samples in epoch %0d", engine, samples, number));
      rate = cycles == 0 ? 0.0 : real'(samples) / real'(cycles);
      if (rate < least_rate) least_rate = rate;
    end
    $display("FIGURE engine_rate %0.6f", least_rate);
    if (least_rate < 1.0) fail($sformatf("engine rate %0.6f below one channel-sample a cycle", least_rate));

    // AIDING DELAY
    // Word 3 holds the rate that the slave used. Read in the second epoch's window it shows the second
    // epoch for the first slot of an engine and the first epoch for its last slot.
    worst_aiding = 0;
    foreach (edge_slots[i]) begin
      int slot;
      int parity;
      logic [63:0] built;
      logic [63:0] used_third;
      logic [15:0] tag;
      slot = edge_slots[i];
      parity = (first_number + 2) % 2;
      built = aiding_words[slot][1 + parity];
      tag = parity == 0 ? aiding_words[slot][3][15:0] : aiding_words[slot][3][31:16];
      bank_read(T_CS1, 16'(SLOT_WORDS * slot + 3), used_third);
      aiding = 99;
      if (tag != 16'(first_number + 2))
        fail($sformatf("slot %0d: tag %0d while the third epoch is written, expected %0d", slot, tag, first_number + 2));
      else if (aiding_words[slot][0] == built)
        aiding = slot % 12 == 0 ? 1 : 0;
      else if (used_third == built)
        aiding = 2;
      else
        fail($sformatf("slot %0d: third epoch used rate %h, not the rate %h built from the first", slot, used_third,
                       built));
      if (aiding < 2) fail($sformatf("slot %0d used the rate built from the first epoch %0d epochs after it", slot, aiding));
      if (aiding > worst_aiding) worst_aiding = aiding;
    end
    if (worst_aiding < 99) $display("FIGURE aiding_epochs %0d", worst_aiding);

    // NO DROP OR OVERRUN
    spi_read(T_REG, R_IRQ_STATUS, 1, words);
    check("EPOCH_DROP and LOOP_OVERRUN in the workload", {62'd0, words[0][IRQ_LOOP_OVERRUN], words[0][IRQ_EPOCH_DROP]},
          64'd0);
    spi_read(T_REG, R_EPOCH_COUNT, 1, words);
    check("epochs dropped in the workload", {48'd0, words[0][47:32]}, 64'd0);

    // SPARE CYCLES
    // An engine records its spare at the announcements that end the first and the second epoch, and at no
    // earlier one because it had correlated nothing before, so the least must be the smaller of the two.
    least_spare = 1 << 24;
    for (int e = 0; e < num_engines; e++) begin
      int first_spare;
      int second_spare;
      first_spare = int'(spare[e][23:0]);
      second_spare = int'(spare[num_engines + e][23:0]);
      note($sformatf("engine %0d spare %0d and %0d cycles, least %0d", e, first_spare, second_spare,
                     spare[num_engines + e][47:24]));
      check($sformatf("engine %0d spare record epoch", e), {48'd0, spare[e][63:48]}, 64'(first_number));
      check($sformatf("engine %0d spare record epoch", e), {48'd0, spare[num_engines + e][63:48]}, 64'(first_number + 1));
      check($sformatf("engine %0d least spare", e), {40'd0, spare[num_engines + e][47:24]},
            64'(first_spare < second_spare ? first_spare : second_spare));
      if (int'(spare[num_engines + e][47:24]) < least_spare) least_spare = int'(spare[num_engines + e][47:24]);
    end
    $display("FIGURE epoch_spare_cycles %0d", least_spare);
  endtask

  // FILTER CASE
  task automatic run_filter();
    logic [63:0] value;
    int checked[$];
    int previous;
    bit stepped;
    bit ok;
    int length;
    checked = {1, 2, 3, 7};
    start_case("filter", ok);
    if (!ok) return;
    length = meta(META_EPOCH_LEN);
    reg_write(R_IRQ_STATUS, '1);
    reg_write(R_IRQ_ENABLE, 64'd1 << IRQ_FILTER_DONE);
    previous = -1;
    foreach (checked[i]) begin
      int n;
      n = checked[i];
      pause_after_line((n + 1) * length - 1);
      wait_epoch_finished(first_number + n);

      // a step follows every second epoch, at epochs 1, 3, 5 and 7
      stepped = 1'b0;
      for (int m = previous + 1; m <= n; m++) if (m % 2 == 1) stepped = 1'b1;
      previous = n;
      reg_read(R_IRQ_STATUS, value);
      check($sformatf("filter done after epoch %0d", n), {63'd0, value[IRQ_FILTER_DONE]}, {63'd0, stepped});
      if (irq !== value[IRQ_FILTER_DONE]) fail($sformatf("irq %b with filter done %b", irq, value[IRQ_FILTER_DONE]));
      reg_write(R_IRQ_STATUS, 64'd1 << IRQ_FILTER_DONE);
      compare_epoch(first_number + n);
      resume_samples();
    end
  endtask

  // BASELINE CASES
  localparam string BASELINE_CASES[3] = '{"baseline_0hz", "baseline_3khz", "bit_edge_low"};

  // The single differences of the last expected epoch are compared with the sky's true values within the
  // case's bound, and each compared slot must have written that epoch with the strong flag set.
  task automatic run_baseline(string name);
    logic [63:0] value;
    real largest;
    real mean;
    bit ok;
    int last;
    start_case(name, ok);
    if (!ok) return;
    last = last_expected_epoch();
    pause_after_line((last - first_number + 1) * meta(META_EPOCH_LEN) - 1);
    wait_epoch_finished(last);
    compare_epoch(last);
    if (tolerance_words == 0) begin
      fail("no word compared within a tolerance");
      return;
    end
    for (int i = 0; i < expect_count; i++) begin
      int address;
      address = int'(case_expect[i][95:80]);
      if (case_expect[i][99:96] != T_AT || address % AT_SLOT_WORDS != 2) continue;
      bank_read(T_AT, 16'(address + 3), value);
      if (!value[48]) fail($sformatf("%s: slot %0d not strong in epoch %0d", name, address / AT_SLOT_WORDS, last));
    end
    largest = real'(tolerance_error_max) / 1048576.0;
    mean = real'(tolerance_error_sum) / real'(tolerance_words) / 1048576.0;
    note($sformatf("%s: largest error %0.4f cycle, mean %0.4f cycle", name, largest, mean));

    // The bit edge case prints no figure, since sign-off has none for it.
    if (name != "bit_edge_low") begin
      $display("FIGURE %s_error_max %0.4f", name, largest);
      $display("FIGURE %s_error_mean %0.4f", name, mean);
    end
  endtask

  // The three cases in one run. The 3 kHz case gives the accuracy that the 0 Hz one must reach, and the bit edge
  // case a strong epoch with a data bit edge at -320 Hz.
  task automatic run_baselines();
    foreach (BASELINE_CASES[i]) begin
      tolerance_error_max = 0;
      tolerance_error_sum = 0;
      tolerance_words = 0;
      resume_samples();
      run_baseline(BASELINE_CASES[i]);
    end
  endtask

  // MAIN
  initial begin
    real watchdog_us;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    case (test_name)
      "workload", "filter": watchdog_us = 8000.0;
      "slot_control", "baseline_0hz", "baseline_3khz", "bit_edge_low": watchdog_us = 10000.0;
      "baseline": watchdog_us = 25000.0;
      "epoch_len": watchdog_us = 12000.0;
      default: watchdog_us = 6000.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    for (int s = 0; s < 36; s++) model_valid[s] = 1'b0;

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog after %0.0f us of simulated time", watchdog_us));
        $finish;
      end
    join_none

    run_start = $realtime;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "resets": run_resets();
      "spi_irq_pps": run_spi_irq_pps();
      "pps_edge": run_pps_edge();
      "epoch_len": run_epoch_len();
      "filter": run_filter();
      "smoke": run_smoke();
      "test_mode": run_test_mode();
      "full_length": run_full_length();
      "slot_control": run_slot_control();
      "baseline_0hz", "baseline_3khz", "bit_edge_low": run_baseline(test_name);
      "baseline": run_baselines();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0.1f us simulated", ($realtime - run_start) / 1000.0));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
