// Unit testbench of one correlator engine against a bank model and a golden correlation.
`timescale 1ns/1ps

module correlator_engine_tb;
  import durazno_pkg::*;

  parameter int ENGINE = 0;

  localparam int FIRST_SLOT = SLOTS_PER_ENGINE * ENGINE;

  // CLOCK, RESET AND CLOCK GATE
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic gate_open;
  logic gate_latch;
  logic engine_clk;

  always #5 clk = ~clk;

  always_latch begin
    if (!clk) begin
      gate_latch = gate_open;
    end
  end

  assign engine_clk = clk & gate_latch;

  // DUT
  logic [NUM_SLOTS-1:0] slot_enable = '0;
  logic epoch_valid = 1'b0;
  logic epoch_pair = 1'b0;
  logic [LEN_W-1:0] epoch_length = '0;
  logic [EPOCH_W-1:0] epoch_number = '0;
  logic epoch_done;
  logic epoch_done_pair;
  logic [EPOCH_W-1:0] epoch_done_number;
  logic load_valid;
  logic [SLOT_W-1:0] load_slot;
  logic dump_valid;
  logic [SLOT_W-1:0] dump_slot;
  logic [EPOCH_W-1:0] dump_epoch;
  logic [LEN_W-1:0] dump_length;
  logic [SLOTS_PER_ENGINE-1:0] slot_busy;
  logic [63:0] stats;
  logic [63:0] spare;
  logic active;
  logic req_valid;
  logic req_write;
  logic [BANK_W-1:0] req_bank;
  logic [ADDR_W-1:0] req_addr;
  logic [DATA_W-1:0] req_wdata;
  logic req_ready;
  logic rsp_valid = 1'b0;
  logic [DATA_W-1:0] rsp_data = '0;

  assign gate_open = active | epoch_valid;

  correlator_engine #(
    .ENGINE (ENGINE)
  ) u_engine (
    .clk               (engine_clk),
    .free_clk          (clk),
    .unit_enable       (gate_open),
    .scan_en           (1'b0),
    .rst_n             (rst_n),
    .slot_enable       (slot_enable),
    .epoch_valid       (epoch_valid),
    .epoch_pair        (epoch_pair),
    .epoch_length      (epoch_length),
    .epoch_number      (epoch_number),
    .epoch_done        (epoch_done),
    .epoch_done_pair   (epoch_done_pair),
    .epoch_done_number (epoch_done_number),
    .load_valid        (load_valid),
    .load_slot         (load_slot),
    .dump_valid        (dump_valid),
    .dump_slot         (dump_slot),
    .dump_epoch        (dump_epoch),
    .dump_length       (dump_length),
    .slot_busy         (slot_busy),
    .stats             (stats),
    .spare             (spare),
    .active            (active),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_bank          (req_bank),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_ready         (req_ready),
    .rsp_valid         (rsp_valid),
    .rsp_data          (rsp_data)
  );

  // BANKS AND GOLDEN COPIES
  logic [63:0] epoch_bank [4][1024];
  logic [63:0] cm [256];
  logic [31:0] cs [3][256];
  logic [63:0] golden_cm [256];
  logic [31:0] golden_cs [3][256];

  // BANK MODEL
  // A read granted at one edge is captured by the engine four edges later. The model changes the
  // engine's inputs on the falling edge, so the gated engine clock cannot race them.
  int stall_percent = 0;
  int outage = 0;
  bit forced_waits = 1'b0;                              // every request waits out the worst round-robin
  int waited = 0;
  logic grant_allowed = 1'b1;
  logic [3:0] read_pipe_valid = '0;
  logic [3:0][63:0] read_pipe_data;
  int errors = 0;
  int bad_writes = 0;
  logic held_valid = 1'b0;
  logic [BANK_W+ADDR_W:0] held_request;

  // With forced waits an epoch read loses to every other engine, and a slot access to every requester of CM or
  // CS but the sample port. The two-engine waits (1 and 4) are a floor, so a smaller build keeps the same margin.
  localparam int EPOCH_WAITS = NUM_ENGINES > 2 ? NUM_ENGINES - 1 : 1;
  localparam int SLOT_WAITS = NUM_REQ - 2 > 4 ? NUM_REQ - 2 : 4;

  assign req_ready = req_valid & (forced_waits ? waited >= ((req_bank <= BANK_EB3) ? EPOCH_WAITS : SLOT_WAITS)
                                               : grant_allowed);

  always @(negedge clk) begin
    grant_allowed <= (outage == 0) && ($urandom_range(99) >= stall_percent);
    if (outage > 0) begin
      outage <= outage - 1;
    end
    rsp_valid <= read_pipe_valid[3];
    rsp_data <= read_pipe_data[3];
  end

  function automatic logic write_allowed(logic [BANK_W-1:0] bank, logic [ADDR_W-1:0] addr);
    int word = int'(addr) % SLOT_WORDS;
    int slot = int'(addr) / SLOT_WORDS;

    if (slot < FIRST_SLOT || slot >= FIRST_SLOT + SLOTS_PER_ENGINE) return 1'b0;
    if (bank == BANK_CM) return word != CM_RATE && word != CM_LOOP;
    if (bank >= BANK_CS1 && bank <= BANK_CS3) return word <= CS_RATE_RUN;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [63:0] value;

    value = '0;
    if (req_valid && req_ready) begin
      if (req_write) begin
        if (!write_allowed(req_bank, req_addr)) begin
          bad_writes <= bad_writes + 1;
          $display("ERROR write to bank %0d word %0d", req_bank, req_addr);
        end else if (req_bank == BANK_CM) begin
          cm[req_addr[7:0]] <= req_wdata;
        end else begin
          cs[req_bank-BANK_CS1][req_addr[7:0]] <= req_wdata[31:0];
        end
      end else if (req_bank <= BANK_EB3) begin
        value = epoch_bank[req_bank[1:0]][req_addr];
      end else if (req_bank == BANK_CM) begin
        value = cm[req_addr[7:0]];
      end else if (req_bank >= BANK_CS1 && req_bank <= BANK_CS3) begin
        value = {32'd0, cs[req_bank-BANK_CS1][req_addr[7:0]]};
      end else begin
        errors <= errors + 1;
        $display("ERROR read of bank %0d", req_bank);
      end
    end
    read_pipe_valid <= {read_pipe_valid[2:0], req_valid & req_ready & ~req_write};
    read_pipe_data <= {read_pipe_data[2:0], value};

    // held requests must not move
    if (held_valid && (!req_valid || held_request != {req_write, req_bank, req_addr})) begin
      errors <= errors + 1;
      $display("ERROR request changed while waiting");
    end
    held_valid <= req_valid & ~req_ready;
    waited <= (req_valid && !req_ready) ? waited + 1 : 0;
    held_request <= {req_write, req_bank, req_addr};
  end

  // EVENT LOG
  int loads = 0;
  int dumps = 0;
  int done_count = 0;
  int load_log [$];
  logic [EPOCH_W-1:0] done_log [$];
  logic done_pair_log [$];
  logic [35:0] dump_log [$];                            // slot, epoch, length

  always @(posedge clk) begin
    if (load_valid) begin
      loads <= loads + 1;
      load_log.push_back(int'(load_slot));
    end
    if (dump_valid) begin
      dumps <= dumps + 1;
      dump_log.push_back({dump_slot, dump_epoch, dump_length});
    end
    if (epoch_done) begin
      done_count <= done_count + 1;
      done_log.push_back(epoch_done_number);
      done_pair_log.push_back(epoch_done_pair);
    end
  end

  // GOLDEN CORRELATION
  function automatic int sample_value(logic [1:0] code);
    case (code)
      2'b00: return 1;
      2'b01: return 3;
      2'b10: return -1;
      default: return -3;
    endcase
  endfunction

  function automatic logic tap_bit(logic [9:0] g2, logic [3:0] tap);
    if (tap >= 1 && tap <= 10) return g2[tap-1];
    return 1'b0;
  endfunction

  function automatic logic chip_of(logic [9:0] g1, logic [9:0] g2, logic [3:0] t1, logic [3:0] t2);
    return g1[9] ^ tap_bit(g2, t1) ^ tap_bit(g2, t2);
  endfunction

  function automatic logic [63:0] dump_pair(int in_phase, int quadrature);
    logic [19:0] i20 = 20'(in_phase);
    logic [19:0] q20 = 20'(quadrature);
    return {{12{q20[19]}}, q20, {12{i20[19]}}, i20};
  endfunction

  function automatic logic [31:0] dump_single(int value, int tangent);
    return {12'(tangent >>> 13), 20'(value)};
  endfunction

  function automatic int oscillator_offset(logic [31:0] phase);
    return int'(phase[28:20]) - (phase[29] ? 210 : 302);
  endfunction

  // round(256 tan(o)); no offset lies near a tie
  function automatic int tangent_weight(int offset);
    return int'(256.0 * $tan(2.0 * 3.141592653589793 * real'(offset) / 4096.0));
  endfunction

  task automatic golden_slot(int slot, int pair, int length, int number);
    int base = SLOT_WORDS * slot;
    int cos_table [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    int sin_table [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    logic [31:0] phase [4];
    logic [31:0] rate [4];
    logic [31:0] code_phase = golden_cm[base][31:0];
    logic [31:0] code_rate = golden_cm[base+1][31:0];
    logic [9:0] g1 = golden_cm[base+2][9:0];
    logic [9:0] g2 = golden_cm[base+2][19:10];
    logic previous = golden_cm[base+2][20];
    logic [3:0] t1 = golden_cm[base+2][27:24];
    logic [3:0] t2 = golden_cm[base+2][31:28];
    int master [6];
    int slave [3][2];
    int tangent [4][2];

    phase[0] = golden_cm[base][63:32];
    rate[0] = golden_cm[base+1][63:32];
    for (int k = 0; k < 3; k++) begin
      logic [31:0] tags = golden_cs[k][base+6];
      logic [15:0] tag = number[0] ? tags[31:16] : tags[15:0];
      phase[k+1] = golden_cs[k][base];
      rate[k+1] = (tag == 16'(number)) ? golden_cs[k][base+4+number%2] : golden_cs[k][base+3];
      slave[k][0] = 0;
      slave[k][1] = 0;
    end
    for (int e = 0; e < 6; e++) begin
      master[e] = 0;
    end
    for (int a = 0; a < 4; a++) begin
      tangent[a][0] = 0;
      tangent[a][1] = 0;
    end

    for (int s = 0; s < length; s++) begin
      logic [63:0] word = epoch_bank[2*pair + ((s >= length/2) ? 1 : 0)][(s % (length/2)) / 4];
      logic [15:0] sample = word[16*(s%4) +: 16];
      logic [9:0] g1_next = {g1[8:0], g1[2] ^ g1[9]};
      logic [9:0] g2_next = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
      logic now = chip_of(g1, g2, t1, t2);
      logic ahead = chip_of(g1_next, g2_next, t1, t2);
      int chip [3];
      logic [32:0] code_sum;

      chip[0] = 1 - 2 * int'(code_phase[31] ? ahead : now);
      chip[1] = 1 - 2 * int'(now);
      chip[2] = 1 - 2 * int'(code_phase[31] ? now : previous);
      for (int a = 0; a < 4; a++) begin
        int i_value = sample_value(sample[4*a+2 +: 2]);
        int q_value = sample_value(sample[4*a +: 2]);
        int c = cos_table[phase[a][31:29]];
        int n = sin_table[phase[a][31:29]];
        int wi = i_value * c + q_value * n;
        int wq = q_value * c - i_value * n;
        int weight = tangent_weight(oscillator_offset(phase[a]));

        tangent[a][0] += wi * chip[1] * weight;
        tangent[a][1] += wq * chip[1] * weight;
        if (a == 0) begin
          for (int e = 0; e < 3; e++) begin
            master[2*e] += wi * chip[e];
            master[2*e+1] += wq * chip[e];
          end
        end else begin
          slave[a-1][0] += wi * chip[1];
          slave[a-1][1] += wq * chip[1];
        end
        phase[a] += rate[a];
      end
      code_sum = {1'b0, code_phase} + {1'b0, code_rate};
      code_phase = code_sum[31:0];
      if (code_sum[32]) begin
        previous = now;
        g1 = g1_next;
        g2 = g2_next;
      end
    end

    golden_cm[base] = {phase[0], code_phase};
    golden_cm[base+2] = {16'(tangent[0][1] >>> 9), 16'(tangent[0][0] >>> 9), t2, t1, 3'd0, previous, g2, g1};
    for (int e = 0; e < 3; e++) begin
      golden_cm[base+3+e] = dump_pair(master[2*e], master[2*e+1]);
    end
    for (int k = 0; k < 3; k++) begin
      golden_cs[k][base] = phase[k+1];
      golden_cs[k][base+1] = dump_single(slave[k][0], tangent[k+1][0]);
      golden_cs[k][base+2] = dump_single(slave[k][1], tangent[k+1][1]);
      golden_cs[k][base+3] = rate[k+1];
    end
  endtask

  task automatic golden_epoch(int pair, int length, int number);
    for (int j = 0; j < SLOTS_PER_ENGINE; j++) begin
      if (slot_enable[FIRST_SLOT+j]) begin
        golden_slot(FIRST_SLOT + j, pair, length, number);
      end
    end
  endtask

  // STIMULUS
  task automatic tick(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic announce(int pair, int length, int number);
    epoch_valid = 1'b1;
    epoch_pair = pair[0];
    epoch_length = LEN_W'(length);
    epoch_number = EPOCH_W'(number);
    tick();
    epoch_valid = 1'b0;
  endtask

  task automatic wait_done(int count);
    int limit = 400000;

    while (done_count < count && limit > 0) begin
      tick();
      limit--;
    end
    if (limit == 0) begin
      errors++;
      $display("ERROR time-out waiting for epoch %0d", count);
    end
    tick(2);
  endtask

  task automatic compare_banks(string label);
    int mismatches = 0;

    for (int a = 0; a < 256; a++) begin
      if (cm[a] !== golden_cm[a]) begin
        mismatches++;
        if (mismatches <= 4) $display("  CM %0d: %h expected %h", a, cm[a], golden_cm[a]);
      end
      for (int k = 0; k < 3; k++) begin
        if (cs[k][a] !== golden_cs[k][a]) begin
          mismatches++;
          if (mismatches <= 4) $display("  CS%0d %0d: %h expected %h", k + 1, a, cs[k][a], golden_cs[k][a]);
        end
      end
    end
    if (mismatches != 0) begin
      errors++;
    end
    $display("%-34s %s (%0d words differ)", label, (mismatches == 0) ? "PASS" : "FAIL", mismatches);
  endtask

  task automatic check(string label, logic condition);
    if (!condition) errors++;
    $display("%-34s %s", label, condition ? "PASS" : "FAIL");
  endtask

  task automatic set_slots(logic [SLOTS_PER_ENGINE-1:0] local_slots);
    slot_enable = '0;
    slot_enable[FIRST_SLOT +: SLOTS_PER_ENGINE] = local_slots;
  endtask

  int seed;
  int slot;
  int word;
  logic [3:0] t1;
  logic [3:0] t2;
  int span;
  int samples;
  int loads_before;
  int done_before;
  int base;
  int weights [4];
  int prompt [4][2];
  int field [4][2];
  logic fields_match;

  initial begin
    if (ENGINE >= NUM_ENGINES) begin
      $fatal(1, "ENGINE=%0d, but the package builds %0d engines", ENGINE, NUM_ENGINES);
    end
    seed = 1234 + ENGINE;
    void'($urandom(seed));

    // random epochs and slot state
    for (int b = 0; b < 4; b++) begin
      for (int a = 0; a < 1024; a++) begin
        epoch_bank[b][a] = {$urandom, $urandom};
      end
    end
    for (int a = 0; a < 256; a++) begin
      slot = a / SLOT_WORDS;
      word = a % SLOT_WORDS;
      t1 = 4'($urandom_range(10, 1));
      t2 = 4'($urandom_range(10, 1));

      cm[a] = {$urandom, $urandom};
      if (word == CM_RATE) cm[a][31:0] = $urandom_range(32'h8000_0000, 32'h1000_0000);
      // the load must ignore the old tangent sums above the generator and bits 21 to 23
      if (word == CM_CODE_GEN) cm[a] = {$urandom, t2, t1, 3'($urandom), 1'($urandom), 20'($urandom)};
      for (int k = 0; k < 3; k++) begin
        cs[k][a] = $urandom;
      end
      // slave 1 matches both parities, slave 2 holds each tag in the other parity's half
      if (word == CS_TAGS) begin
        cs[0][a] = {16'd5, 16'd6};
        cs[1][a] = {16'd6, 16'd5};
        cs[2][a] = {16'(slot), 16'd9};
      end
    end
    for (int a = 0; a < 256; a++) begin
      golden_cm[a] = cm[a];
      for (int k = 0; k < 3; k++) begin
        golden_cs[k][a] = cs[k][a];
      end
    end

    // An explicit reset edge is needed, because the gated clock is stopped and a four-state run starts unknown.
    rst_n = 1'b0;
    tick(3);
    rst_n = 1'b1;
    tick(3);
    check("engine idle after reset", !active && slot_busy == '0
          && (^{req_valid, req_write, req_bank, req_addr, load_valid, load_slot, dump_valid, dump_slot, dump_epoch,
                dump_length, epoch_done, epoch_done_pair, epoch_done_number, stats, spare}) !== 1'bx);

    // two epochs with skipped slots, every grant at once
    set_slots(12'b1000_1000_1101);
    announce(0, 1024, 5);
    golden_epoch(0, 1024, 5);
    wait_done(1);
    compare_banks("epoch 5 slots 0,2,3,7,11");
    span = int'(stats[23:0]);
    samples = int'(stats[47:24]);
    check("epoch 5 rate 1.0 (5,120 samples)", span == 5 * 1024 && samples == 5 * 1024 && stats[63:48] == 16'd5);
    check("loads of enabled slots only", loads == 5 && load_log[0] == FIRST_SLOT && load_log[1] == FIRST_SLOT + 2
          && load_log[4] == FIRST_SLOT + 11);
    check("dumps and busy bits", dumps == 5 && slot_busy == '0 && done_log[0] == 16'd5 && done_pair_log[0] == 1'b0
          && dump_log[0] == {6'(FIRST_SLOT), 16'd5, 14'd1024} && dump_log[4] == {6'(FIRST_SLOT + 11), 16'd5, 14'd1024});

    tick(300);
    announce(1, 1024, 6);
    golden_epoch(1, 1024, 6);
    wait_done(2);
    compare_banks("epoch 6 pair B, even tags");
    $display("  spare %0d least %0d epoch %0d", spare[23:0], spare[47:24], spare[63:48]);
    check("spare after a 300-cycle gap", spare[23:0] > 24'd300 && spare[23:0] < 24'd400
          && spare[47:24] == spare[23:0] && spare[63:48] == 16'd5);
    check("epoch 6 rate 1.0", stats[23:0] == 24'(5 * 1024) && stats[47:24] == 24'(5 * 1024));

    // random lost grants and one long outage
    stall_percent = 30;
    set_slots(12'b0110_0101_0010);
    announce(0, 2048, 7);
    golden_epoch(0, 2048, 7);
    tick(3000);
    outage = 40;
    wait_done(3);
    compare_banks("epoch 7 L=2048 with lost grants");
    check("stall shows in the rate", stats[23:0] > stats[47:24] && stats[47:24] == 24'(5 * 2048));
    stall_percent = 0;

    // overrun: the next epoch is announced while one slot still runs
    set_slots(12'b0000_0001_0000);
    announce(1, 1024, 8);
    tick(20);
    announce(0, 1024, 9);
    golden_epoch(1, 1024, 8);
    golden_epoch(0, 1024, 9);
    wait_done(5);
    compare_banks("queued epoch, same slot reloaded");
    check("queued epochs finish in order", done_log[3] == 16'd8 && done_log[4] == 16'd9 && done_pair_log[3] == 1'b1
          && done_pair_log[4] == 1'b0 && dump_log[15] == {6'(FIRST_SLOT + 4), 16'd8, 14'd1024}
          && dump_log[16] == {6'(FIRST_SLOT + 4), 16'd9, 14'd1024});

    set_slots(12'b0010_0100_0010);
    announce(1, 1024, 10);
    tick(50);
    announce(0, 1024, 11);
    golden_epoch(1, 1024, 10);
    golden_epoch(0, 1024, 11);
    wait_done(7);
    compare_banks("queued epoch, three slots");
    check("queued epoch at rate 1.0", stats[23:0] == stats[47:24] && stats[63:48] == 16'd11);

    // nothing enabled
    set_slots('0);
    loads_before = loads;
    announce(1, 1024, 12);
    wait_done(8);
    check("empty epoch reported done", done_log[7] == 16'd12 && loads == loads_before);
    tick(5);
    check("clock gate closes when idle", !active);

    // every grant as late as the round-robin allows
    set_slots('1);
    forced_waits = 1'b1;
    announce(1, 1024, 13);
    golden_epoch(1, 1024, 13);
    wait_done(9);
    forced_waits = 1'b0;
    compare_banks("epoch 13, worst-case grants");
    check("rate 1.0 with worst-case grants", stats[23:0] == 24'(12 * 1024) && stats[47:24] == 24'(12 * 1024));

    // full length, every slot
    set_slots('1);
    announce(0, 8192, 14);
    golden_epoch(0, 8192, 14);
    wait_done(10);
    compare_banks("epoch 14 L=8192 twelve slots");
    check("98,304 samples in 98,304 cycles", stats[23:0] == 24'd98304 && stats[47:24] == 24'd98304);

    // a third announcement while one is queued is ignored
    set_slots(12'b0000_0001_0000);
    announce(1, 1024, 15);
    tick(20);
    announce(0, 1024, 16);
    tick(20);
    announce(1, 1024, 17);
    tick(20);
    announce(0, 1024, 18);
    golden_epoch(1, 1024, 15);
    golden_epoch(0, 1024, 16);
    golden_epoch(1, 1024, 17);
    wait_done(13);
    tick(4000);
    compare_banks("third announcement, queued epochs");
    check("epochs 15 to 17 done, 18 ignored", done_count == 13 && done_log[10] == 16'd15 && done_log[11] == 16'd16
          && done_log[12] == 16'd17);

    // Carrier rate 0 leaves every NCO in one place, so each tangent sum is its prompt times one weight. The
    // offsets are -262 (master, sector 0, position 40), 189, -110 and 209, whose weights are -109, 76, -44 and 85.
    slot = FIRST_SLOT + 5;
    base = SLOT_WORDS * slot;
    cm[base][63:32] = {3'd0, 9'd40, 20'h12345};
    cm[base+1][63:32] = '0;
    cs[0][base] = {3'd0, 9'd491, 20'h00000};
    cs[1][base] = {3'd1, 9'd100, 20'hFFFFF};
    cs[2][base] = {3'd6, 9'd511, 20'h0ABCD};
    for (int k = 0; k < 3; k++) begin
      for (int w = CS_RATE_RUN; w <= CS_RATE_ODD; w++) begin
        cs[k][base+w] = '0;
      end
    end
    golden_cm[base] = cm[base];
    golden_cm[base+1] = cm[base+1];
    for (int k = 0; k < 3; k++) begin
      for (int w = CS_PHASE; w <= CS_RATE_ODD; w++) begin
        golden_cs[k][base+w] = cs[k][base+w];
      end
    end
    set_slots(12'b0000_0010_0000);
    announce(1, 1024, 19);
    golden_epoch(1, 1024, 19);
    wait_done(14);
    compare_banks("epoch 19, carrier rate 0");
    weights = '{-109, 76, -44, 85};
    prompt[0][0] = int'($signed(cm[base+4][19:0]));
    prompt[0][1] = int'($signed(cm[base+4][51:32]));
    field[0][0] = int'($signed(cm[base+2][47:32]));
    field[0][1] = int'($signed(cm[base+2][63:48]));
    for (int k = 0; k < 3; k++) begin
      prompt[k+1][0] = int'($signed(cs[k][base+1][19:0]));
      prompt[k+1][1] = int'($signed(cs[k][base+2][19:0]));
      field[k+1][0] = int'($signed(cs[k][base+1][31:20]));
      field[k+1][1] = int'($signed(cs[k][base+2][31:20]));
    end
    fields_match = 1'b1;
    for (int a = 0; a < 4; a++) begin
      for (int c = 0; c < 2; c++) begin
        fields_match &= field[a][c] == (prompt[a][c] * weights[a]) >>> ((a == 0) ? 9 : 13);
      end
      $display("  antenna %0d prompt %0d %0d, tangent fields %0d %0d", a + 1, prompt[a][0], prompt[a][1], field[a][0],
               field[a][1]);
    end
    check("tangent sums at carrier rate 0", fields_match);

    check("no write outside the engine words", bad_writes == 0);
    $display("correlator_engine_tb ENGINE=%0d: %s", ENGINE, (errors == 0) ? "PASS" : "FAIL");
    $display("%s", (errors == 0) ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
