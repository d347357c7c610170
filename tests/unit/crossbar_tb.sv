// Unit testbench of the crossbar with the real bank wrappers and the kit SRAM models.
`timescale 1ns/1ps

module crossbar_tb;
  import durazno_pkg::*;

  localparam int UNCONTENDED = 5;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic [NUM_REQ-1:0] req_valid = '0;
  logic [NUM_REQ-1:0] req_write = '0;
  logic [NUM_REQ-1:0][BANK_W-1:0] req_bank = '0;
  logic [NUM_REQ-1:0][ADDR_W-1:0] req_addr = '0;
  logic [NUM_REQ-1:0][DATA_W-1:0] req_wdata = '0;
  logic [NUM_REQ-1:0] req_ready;
  logic [NUM_REQ-1:0] rsp_valid;
  logic [NUM_REQ-1:0][DATA_W-1:0] rsp_data;
  logic [NUM_BANKS-1:0] bank_access;
  logic [NUM_BANKS-1:0] bank_write;
  logic [NUM_BANKS-1:0][ADDR_W-1:0] bank_addr;
  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_wdata;
  logic [NUM_BANKS-1:0] bank_capture;
  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_rdata;
  logic [NUM_REQ-1:0][4*NUM_BANKS-1:0] read_latency;
  logic [NUM_REQ-1:0] read_latency_clear = '0;

  crossbar u_crossbar (
    .clk                (clk),
    .scan_en            (1'b0),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_bank           (req_bank),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_ready          (req_ready),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .bank_access        (bank_access),
    .bank_write         (bank_write),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_capture       (bank_capture),
    .bank_rdata         (bank_rdata),
    .read_latency       (read_latency),
    .read_latency_clear (read_latency_clear)
  );

  // BANKS
  for (genvar b = 0; b < 4; b++) begin : g_epoch_bank
    bank_1024x64 u_bank (
      .clk     (clk),
      .scan_en (1'b0),
      .capture (bank_capture[b]),
      .access  (bank_access[b]),
      .write   (bank_write[b]),
      .addr    (bank_addr[b]),
      .wdata   (bank_wdata[b]),
      .rdata   (bank_rdata[b])
    );
  end

  bank_256x64 u_bank_cm (
    .clk     (clk),
    .scan_en (1'b0),
    .capture (bank_capture[BANK_CM]),
    .access  (bank_access[BANK_CM]),
    .write   (bank_write[BANK_CM]),
    .addr    (bank_addr[BANK_CM][7:0]),
    .wdata   (bank_wdata[BANK_CM]),
    .rdata   (bank_rdata[BANK_CM])
  );

  for (genvar b = 0; b < 3; b++) begin : g_slave_bank
    bank_256x32 u_bank (
      .clk     (clk),
      .scan_en (1'b0),
      .capture (bank_capture[BANK_CS1+b]),
      .access  (bank_access[BANK_CS1+b]),
      .write   (bank_write[BANK_CS1+b]),
      .addr    (bank_addr[BANK_CS1+b][7:0]),
      .wdata   (bank_wdata[BANK_CS1+b][31:0]),
      .rdata   (bank_rdata[BANK_CS1+b][31:0])
    );

    // Ones here, where the core ties zeros, so the test shows that the crossbar drops these bits itself.
    assign bank_rdata[BANK_CS1+b][63:32] = '1;
  end

  bank_256x64 u_bank_at (
    .clk     (clk),
    .scan_en (1'b0),
    .capture (bank_capture[BANK_AT]),
    .access  (bank_access[BANK_AT]),
    .write   (bank_write[BANK_AT]),
    .addr    (bank_addr[BANK_AT][7:0]),
    .wdata   (bank_wdata[BANK_AT]),
    .rdata   (bank_rdata[BANK_AT])
  );

  // BANK RULES
  function automatic bit may_access(int r, int b);
    case (r)
      REQ_SAMPLE: return b < 4;
      REQ_LOOP, REQ_ATT: return b >= 4 && b < NUM_BANKS;
      REQ_HOST: return b < NUM_BANKS;
      default: return b < 8;
    endcase
  endfunction

  // the sample port only writes, its reads are stray
  function automatic bit may_read(int r, int b);
    return may_access(r, b) && r != REQ_SAMPLE;
  endfunction

  function automatic bit reaches(int r, int b, bit write);
    return write ? may_access(r, b) : may_read(r, b);
  endfunction

  function automatic int bank_words(int b);
    return b < 4 ? 1024 : 256;
  endfunction

  function automatic logic [63:0] bank_mask(int b);
    return (b >= 5 && b <= 7) ? 64'h0000_0000_FFFF_FFFF : '1;
  endfunction

  // RANDOM NUMBERS
  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int pick(int count);
    return int'(next_random() % count);
  endfunction

  // REQUESTER QUEUES
  localparam int OP_SLOTS = 8192;
  localparam int READ_SLOTS = 16;

  typedef struct packed {
    logic write;
    int bank;
    int addr;
    logic [63:0] data;
    int idle;                                           // cycles to wait before launching
  } op_t;

  typedef struct packed {
    int accept;
    int launch;
    logic first;
    logic stray;
    int bank;
    logic known;
    logic [63:0] data;
  } read_t;

  // Ring buffers rather than arrays of queues, which this Verilator version indexes wrongly.
  op_t op_ring[NUM_REQ][OP_SLOTS];
  int op_head[NUM_REQ];
  int op_count[NUM_REQ];
  read_t read_ring[NUM_REQ][READ_SLOTS];
  int read_head[NUM_REQ];
  int read_count[NUM_REQ];

  function automatic op_t op_front(int r);
    return op_ring[r][op_head[r]];
  endfunction

  function automatic void op_pop(int r);
    op_head[r] = (op_head[r] + 1) % OP_SLOTS;
    op_count[r]--;
  endfunction

  function automatic void op_push(int r, op_t op);
    op_ring[r][(op_head[r] + op_count[r]) % OP_SLOTS] = op;
    op_count[r]++;
  endfunction

  function automatic read_t read_front(int r);
    return read_ring[r][read_head[r]];
  endfunction

  function automatic void read_pop(int r);
    read_head[r] = (read_head[r] + 1) % READ_SLOTS;
    read_count[r]--;
  endfunction

  function automatic void read_push(int r, read_t read);
    read_ring[r][(read_head[r] + read_count[r]) % READ_SLOTS] = read;
    read_count[r]++;
  endfunction

  int idle_left[NUM_REQ];
  int launch_edge[NUM_REQ];
  int wait_cycles[NUM_REQ];

  // MODEL
  logic [63:0] memory[NUM_BANKS][1024];
  bit known[NUM_BANKS][1024];
  int last_winner[NUM_BANKS];
  int expected_latency[NUM_REQ][NUM_BANKS];
  int seen_min[NUM_REQ][NUM_BANKS];
  int seen_max[NUM_REQ][NUM_BANKS];
  int max_wait[NUM_REQ][NUM_BANKS];
  int edge_count = 0;
  int errors = 0;
  int checked_reads = 0;
  int lost_writes[$];

  // last read seen by each requester
  logic [63:0] last_data[NUM_REQ];
  int last_latency[NUM_REQ];

  logic [NUM_BANKS-1:0] expected_access = '0;
  logic [NUM_BANKS-1:0] expected_write = '0;
  int expected_addr[NUM_BANKS];
  logic [63:0] expected_wdata[NUM_BANKS];

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  function automatic void reset_model();
    for (int b = 0; b < NUM_BANKS; b++) begin
      last_winner[b] = NUM_REQ - 1;
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      read_head[r] = 0;
      read_count[r] = 0;
      wait_cycles[r] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        expected_latency[r][b] = 0;
      end
    end
    expected_access = '0;
  endfunction

  // reference arbiter on the values presented in this cycle
  function automatic logic [NUM_REQ-1:0] reference_grants(output int winner[NUM_BANKS]);
    logic [NUM_REQ-1:0] ready;
    int r;
    ready = '0;
    for (int r = 0; r < NUM_REQ; r++) begin
      if (req_valid[r] && !reaches(r, int'(req_bank[r]), req_write[r])) begin
        ready[r] = 1'b1;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      winner[b] = -1;
      if (b < 4 && req_valid[REQ_SAMPLE] && req_write[REQ_SAMPLE] && int'(req_bank[REQ_SAMPLE]) == b) begin
        winner[b] = REQ_SAMPLE;
      end else begin
        for (int k = 1; k < NUM_REQ && winner[b] < 0; k++) begin
          r = ((last_winner[b] - 1 + k) % (NUM_REQ - 1)) + 1;
          if (req_valid[r] && int'(req_bank[r]) == b && reaches(r, b, req_write[r])) begin
            winner[b] = r;
          end
        end
      end
      if (winner[b] >= 0) begin
        ready[winner[b]] = 1'b1;
      end
    end
    return ready;
  endfunction

  // DRIVER AND CHECKER
  always @(posedge clk) begin
    int winner[NUM_BANKS];
    logic [NUM_REQ-1:0] ready;
    logic [NUM_BANKS-1:0] access_next;
    logic [NUM_BANKS-1:0] write_next;
    read_t read;
    op_t op;
    int latency;
    int r;
    int b;
    int addr;

    edge_count++;
    lost_writes.delete();

    // bank pins
    if (rst_n) begin
      for (b = 0; b < NUM_BANKS; b++) begin
        if (bank_access[b] !== expected_access[b]) begin
          fail($sformatf("bank %0d access %b, expected %b", b, bank_access[b], expected_access[b]));
        end else if (expected_access[b]) begin
          if (bank_write[b] !== expected_write[b]) begin
            fail($sformatf("bank %0d write %b", b, bank_write[b]));
          end
          if (int'(bank_addr[b]) != expected_addr[b]) begin
            fail($sformatf("bank %0d address %0h, expected %0h", b, bank_addr[b], expected_addr[b]));
          end
          if (expected_write[b] && bank_wdata[b] !== expected_wdata[b]) begin
            fail($sformatf("bank %0d write data %h, expected %h", b, bank_wdata[b], expected_wdata[b]));
          end
        end
      end
    end

    // measurement register, before this edge's completions
    if (rst_n) begin
      for (r = 0; r < NUM_REQ; r++) begin
        for (b = 0; b < NUM_BANKS; b++) begin
          if (int'(read_latency[r][4*b +: 4]) != expected_latency[r][b]) begin
            fail($sformatf("read_latency[%0d] bank %0d is %0d, expected %0d", r, b,
                           read_latency[r][4*b +: 4], expected_latency[r][b]));
          end
        end
        if (read_latency_clear[r]) begin
          for (b = 0; b < NUM_BANKS; b++) begin
            expected_latency[r][b] = 0;
          end
        end
      end
    end

    // responses
    for (r = 0; r < NUM_REQ; r++) begin
      if (rsp_valid[r] === 1'b1) begin
        if (read_count[r] == 0) begin
          fail($sformatf("requester %0d response without a read", r));
        end else begin
          read = read_front(r);
          read_pop(r);
          latency = edge_count - read.launch;
          checked_reads++;
          if (edge_count != read.accept + 4) begin
            fail($sformatf("requester %0d response at edge %0d, accepted at %0d", r, edge_count, read.accept));
          end
          if (read.known && rsp_data[r] !== read.data) begin
            fail($sformatf("requester %0d bank %0d data %h, expected %h", r, read.bank, rsp_data[r], read.data));
          end
          if (read.first && latency != UNCONTENDED) begin
            fail($sformatf("requester %0d bank %0d uncontended latency %0d", r, read.bank, latency));
          end
          if (!read.stray) begin
            if (read.first && latency > expected_latency[r][read.bank]) begin
              expected_latency[r][read.bank] = latency;
            end
            if (read.first && latency < seen_min[r][read.bank]) begin
              seen_min[r][read.bank] = latency;
            end
            if (read.first && latency > seen_max[r][read.bank]) begin
              seen_max[r][read.bank] = latency;
            end
          end
          last_data[r] = rsp_data[r];
          last_latency[r] = latency;
        end
      end else if (rsp_valid[r] !== 1'b0) begin
        fail($sformatf("requester %0d rsp_valid unknown", r));
      end
      if (read_count[r] > 0 && read_front(r).accept + 4 < edge_count) begin
        fail($sformatf("requester %0d read accepted at %0d never returned", r, read_front(r).accept));
        read_pop(r);
      end
    end

    // grants
    ready = '0;
    access_next = '0;
    write_next = '0;
    if (rst_n) begin
      ready = reference_grants(winner);
      if (req_ready !== ready) begin
        fail($sformatf("req_ready %b, expected %b", req_ready, ready));
      end
      for (b = 0; b < NUM_BANKS; b++) begin
        if (winner[b] >= 0) begin
          r = winner[b];
          addr = int'(req_addr[r]) % bank_words(b);
          access_next[b] = 1'b1;
          write_next[b] = req_write[r];
          expected_addr[b] = addr;
          expected_wdata[b] = req_wdata[r] & bank_mask(b);
          if (r != REQ_SAMPLE) begin
            last_winner[b] = r;
          end
          if (req_write[r]) begin
            memory[b][addr] = req_wdata[r] & bank_mask(b);
            known[b][addr] = 1'b1;
            lost_writes.push_back(b * 1024 + addr);
          end
        end
      end
    end else if (req_ready !== '0) begin
      fail($sformatf("req_ready %b in reset", req_ready));
    end
    expected_access = access_next;
    expected_write = write_next;

    // accepted reads and next launches
    for (r = 0; r < NUM_REQ; r++) begin
      if (req_valid[r] && ready[r]) begin
        b = int'(req_bank[r]);
        if (wait_cycles[r] > max_wait[r][b % NUM_BANKS]) begin
          max_wait[r][b % NUM_BANKS] = wait_cycles[r];
        end
        if (!req_write[r]) begin
          read.accept = edge_count;
          read.launch = launch_edge[r];
          read.first = edge_count == launch_edge[r] + 1;
          read.stray = !may_read(r, b);
          read.bank = b;
          read.known = 1'b1;
          read.data = '0;
          if (!read.stray) begin
              addr = int'(req_addr[r]) % bank_words(b);
            read.known = known[b][addr];
            read.data = memory[b][addr];
          end
          read_push(r, read);
        end
        req_valid[r] <= 1'b0;
        wait_cycles[r] = 0;
      end else if (req_valid[r]) begin
        wait_cycles[r]++;
      end

      if (!req_valid[r] || ready[r]) begin
        if (op_count[r] > 0 && idle_left[r] > 0) begin
          idle_left[r]--;
        end else if (op_count[r] > 0) begin
          op = op_front(r);
          op_pop(r);
          req_valid[r] <= 1'b1;
          req_write[r] <= op.write;
          req_bank[r] <= BANK_W'(op.bank);
          req_addr[r] <= ADDR_W'(op.addr);
          req_wdata[r] <= op.data;
          launch_edge[r] = edge_count;
          idle_left[r] = op_count[r] > 0 ? op_front(r).idle : 0;
        end
      end
    end

  end

  always @(posedge clk) begin
    read_latency_clear <= '0;
  end

  // Clears during random traffic, so that a measurement below the running maximum shows.
  bit random_clears = 1'b0;

  initial begin
    forever begin
      @(negedge clk);
      if (random_clears && pick(30) == 0) begin
        read_latency_clear[pick(NUM_REQ)] = 1'b1;
      end
    end
  end

  // TEST HELPERS
  function automatic void queue_op(int r, bit write, int b, int addr, logic [63:0] data, int idle = 0);
    op_t op;
    op.write = write;
    op.bank = b;
    op.addr = addr;
    op.data = data;
    op.idle = idle;
    if (op_count[r] == 0 && !req_valid[r]) begin
      idle_left[r] = idle;
    end
    op_push(r, op);
  endfunction

  function automatic logic [63:0] pattern(int r, int b, int addr);
    return {8'(r), 8'(b), 16'(addr), 32'(next_random())};
  endfunction

  task automatic settle();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(negedge clk);
      busy = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        if (op_count[r] > 0 || req_valid[r] || read_count[r] > 0) begin
          busy = 1'b1;
        end
      end
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic expect_read(int r, int b, int addr, logic [63:0] value, int latency, string what);
    queue_op(r, 1'b0, b, addr, '0);
    settle();
    if (last_data[r] !== value) begin
      fail($sformatf("%s: read %h, expected %h", what, last_data[r], value));
    end
    if (last_latency[r] != latency) begin
      fail($sformatf("%s: latency %0d, expected %0d", what, last_latency[r], latency));
    end
  endtask

  task automatic clear_latency(int r);
    @(negedge clk);
    read_latency_clear[r] = 1'b1;
    @(negedge clk);
  endtask

  task automatic apply_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    req_valid <= '0;
    #1;
    if (rsp_valid !== '0 || bank_access !== '0 || read_latency !== '0 || req_ready !== '0) begin
      fail("outputs not cleared by reset");
    end
    foreach (lost_writes[i]) begin
      known[lost_writes[i] / 1024][lost_writes[i] % 1024] = 1'b0;
    end
    reset_model();
    for (int r = 0; r < NUM_REQ; r++) begin
      op_head[r] = 0;
      op_count[r] = 0;
    end
    repeat (cycles) @(posedge clk);
  endtask

  // Stimulus changes at the falling edge, so the release is seen first by the next rising edge.
  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
    #1;
  endtask

  string results[$];

  task automatic report(string name, int errors_before);
    string line;
    line = $sformatf("%-28s %s", name, errors == errors_before ? "pass" : "FAIL");
    results.push_back(line);
    $display("TEST %s", line);
  endtask

  // TESTS
  initial begin
    int start;
    reset_model();
    for (int r = 0; r < NUM_REQ; r++) begin
      idle_left[r] = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        seen_min[r][b] = 1000;
        seen_max[r][b] = 0;
        max_wait[r][b] = 0;
      end
    end

    // reset, then a request in the first cycle out of reset
    start = errors;
    repeat (3) @(posedge clk);
    queue_op(REQ_HOST, 1'b1, BANK_CM, 3, 64'h0123_4567_89AB_CDEF);
    queue_op(REQ_LOOP, 1'b1, BANK_AT, 4, 64'h1111_2222_3333_4444);
    repeat (3) @(negedge clk);
    if (req_ready !== '0 || bank_access !== '0 || rsp_valid !== '0) begin
      fail("activity while in reset");
    end
    release_reset();
    if (req_ready[REQ_HOST] !== 1'b1 || req_ready[REQ_LOOP] !== 1'b1) begin
      fail("first cycle after reset not taken");
    end
    settle();
    expect_read(REQ_ATT, BANK_CM, 3, 64'h0123_4567_89AB_CDEF, UNCONTENDED, "write in first cycle");
    report("reset_release", start);

    // every requester and bank, alone
    start = errors;
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (may_access(r, b)) begin
          int addr;
          logic [63:0] value;
          addr = pick(bank_words(b));
          value = pattern(r, b, addr);
          queue_op(REQ_HOST, 1'b1, b, addr, value);
          settle();
          if (!may_read(r, b)) begin
            value = '0;
          end
          expect_read(r, b, addr, value & bank_mask(b), UNCONTENDED, $sformatf("read r%0d b%0d", r, b));
          value = pattern(r, b, addr) | 64'hF000_0000_0000_0000;
          queue_op(r, 1'b1, b, addr, value);
          settle();
          expect_read(REQ_HOST, b, addr, value & bank_mask(b), UNCONTENDED, $sformatf("write r%0d b%0d", r, b));
        end
      end
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (int'(read_latency[r][4*b +: 4]) != (may_read(r, b) ? UNCONTENDED : 0)) begin
          fail($sformatf("read_latency[%0d] bank %0d after single reads", r, b));
        end
      end
    end
    report("uncontended_latency", start);

    // upper address bits of the small banks and the upper half of the slave banks
    start = errors;
    queue_op(REQ_HOST, 1'b1, BANK_CS2, 10'h305, 64'hAAAA_BBBB_CCCC_DDDD);
    settle();
    expect_read(REQ_LOOP, BANK_CS2, 10'h005, 64'h0000_0000_CCCC_DDDD, UNCONTENDED, "slave bank width");
    report("bank_widths", start);

    // measurement register
    start = errors;
    clear_latency(REQ_ENGINE0);
    if (read_latency[REQ_ENGINE0] !== '0) begin
      fail("clear did not clear");
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      if (r != REQ_ENGINE0 && may_read(r, BANK_CM) && int'(read_latency[r][4*BANK_CM +: 4]) != UNCONTENDED) begin
        fail($sformatf("clear reached requester %0d", r));
      end
    end
    queue_op(REQ_SAMPLE, 1'b1, BANK_EB0, 20, 64'h77);
    queue_op(REQ_SAMPLE, 1'b1, BANK_EB0, 21, 64'h78);
    queue_op(REQ_ENGINE0, 1'b0, BANK_EB0, 20, '0);
    settle();
    if (last_latency[REQ_ENGINE0] != UNCONTENDED + 2 || last_data[REQ_ENGINE0] !== 64'h77) begin
      fail($sformatf("read behind two sample writes took %0d cycles", last_latency[REQ_ENGINE0]));
    end
    if (read_latency[REQ_ENGINE0] !== '0) begin
      fail("a read that waited was measured");
    end
    queue_op(REQ_ENGINE0, 1'b0, 4'd12, 0, '0);
    queue_op(REQ_ENGINE0, 1'b0, BANK_AT, 0, '0);
    settle();
    if (read_latency[REQ_ENGINE0] !== '0) begin
      fail("a stray read was measured");
    end
    queue_op(REQ_ENGINE0, 1'b0, BANK_CS1, 1, '0);
    settle();
    queue_op(REQ_ENGINE0, 1'b0, BANK_CS1, 1, '0);
    repeat (5) @(negedge clk);
    read_latency_clear[REQ_ENGINE0] = 1'b1;
    settle();
    if (int'(read_latency[REQ_ENGINE0][4*BANK_CS1 +: 4]) != UNCONTENDED) begin
      fail("read completing with the clear was lost");
    end
    report("read_latency_register", start);

    // reads back to back, one per bank, so every field holds one measurement
    start = errors;
    clear_latency(REQ_HOST);
    clear_latency(REQ_ENGINE0);
    for (int b = 0; b < NUM_BANKS; b++) begin
      queue_op(REQ_HOST, 1'b0, b, b, '0);
      if (may_access(REQ_ENGINE0, b)) begin
        queue_op(REQ_ENGINE0, 1'b0, (b + 1) % 8, b, '0);
      end
    end
    settle();
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (int'(read_latency[REQ_HOST][4*b +: 4]) != UNCONTENDED) begin
        fail($sformatf("host burst: bank %0d field %0d", b, read_latency[REQ_HOST][4*b +: 4]));
      end
      if (may_access(REQ_ENGINE0, b) && int'(read_latency[REQ_ENGINE0][4*b +: 4]) != UNCONTENDED) begin
        fail($sformatf("engine burst: bank %0d field %0d", b, read_latency[REQ_ENGINE0][4*b +: 4]));
      end
    end
    report("latency_burst", start);

    // sample port at the epoch banks
    start = errors;
    for (int k = 0; k < 8; k++) begin
      queue_op(REQ_SAMPLE, 1'b1, BANK_EB1, k, 64'h5A5A_0000_0000_0000 | 64'(k));
    end
    for (int r = 0; r < NUM_REQ; r++) begin
      if (may_read(r, BANK_EB1)) begin
        max_wait[r][BANK_EB1] = 0;
        queue_op(r, 1'b0, BANK_EB1, r, '0);
      end
    end
    settle();
    for (int r = 0; r < NUM_REQ; r++) begin
      if (may_read(r, BANK_EB1) && max_wait[r][BANK_EB1] < 8) begin
        fail($sformatf("sample port did not hold the epoch bank against requester %0d", r));
      end
      if (may_read(r, BANK_EB1) && last_data[r] !== (64'h5A5A_0000_0000_0000 | 64'(r))) begin
        fail($sformatf("requester %0d read old data after the sample writes", r));
      end
    end
    report("sample_priority", start);

    // round-robin with every requester of a bank asking each cycle
    start = errors;
    for (int b = BANK_EB0; b < NUM_BANKS; b++) begin
      int users;
      users = 0;
      for (int r = 1; r < NUM_REQ; r++) begin
        if (may_access(r, b)) begin
          users++;
          max_wait[r][b] = 0;
          for (int k = 0; k < 20; k++) begin
            queue_op(r, k % 3 == 0, b, pick(16), pattern(r, b, k));
          end
        end
      end
      settle();
      for (int r = 1; r < NUM_REQ; r++) begin
        if (may_access(r, b) && max_wait[r][b] != users - 1) begin
          fail($sformatf("bank %0d requester %0d waited %0d cycles with %0d users", b, r, max_wait[r][b], users));
        end
      end
    end
    report("round_robin", start);

    // grant order on one address
    start = errors;
    queue_op(REQ_HOST, 1'b1, BANK_AT, 40, 64'hAAAA_0000_0000_0001);
    settle();
    queue_op(REQ_HOST, 1'b1, BANK_AT, 40, 64'hBBBB_0000_0000_0002);
    queue_op(REQ_LOOP, 1'b0, BANK_AT, 40, '0, 1);
    settle();
    if (last_data[REQ_LOOP] !== 64'hBBBB_0000_0000_0002) begin
      fail("read granted after a write returned old data");
    end
    queue_op(REQ_ATT, 1'b0, BANK_AT, 40, '0);
    queue_op(REQ_HOST, 1'b1, BANK_AT, 40, 64'hCCCC_0000_0000_0003, 1);
    settle();
    if (last_data[REQ_ATT] !== 64'hBBBB_0000_0000_0002) begin
      fail("read granted before a write returned new data");
    end
    // same cycle: the round-robin order decides
    queue_op(REQ_LOOP, 1'b1, BANK_AT, 40, 64'hDDDD_0000_0000_0004);
    queue_op(REQ_ATT, 1'b0, BANK_AT, 40, '0);
    settle();
    expect_read(REQ_HOST, BANK_AT, 40, 64'hDDDD_0000_0000_0004, UNCONTENDED, "grant order, final value");
    report("grant_order", start);

    // requests outside the masks
    start = errors;
    queue_op(REQ_HOST, 1'b1, BANK_EB0, 9, 64'h0000_0000_0000_0099);
    queue_op(REQ_HOST, 1'b1, BANK_AT, 9, 64'h0000_0000_0000_0088);
    settle();
    queue_op(REQ_LOOP, 1'b1, BANK_EB0, 9, 64'hDEAD);
    queue_op(REQ_ENGINE0, 1'b1, BANK_AT, 9, 64'hDEAD);
    queue_op(REQ_SAMPLE, 1'b1, BANK_CM, 9, 64'hDEAD);
    queue_op(REQ_ATT, 1'b1, 4'd13, 9, 64'hDEAD);
    settle();
    expect_read(REQ_HOST, BANK_EB0, 9, 64'h99, UNCONTENDED, "masked write to EB0 dropped");
    expect_read(REQ_HOST, BANK_AT, 9, 64'h88, UNCONTENDED, "masked write to AT dropped");
    expect_read(REQ_SAMPLE, BANK_CM, 3, '0, UNCONTENDED, "masked read");
    expect_read(REQ_ATT, BANK_EB2, 9, '0, UNCONTENDED, "masked read of an epoch bank");
    expect_read(REQ_HOST, 4'd9, 0, '0, UNCONTENDED, "read of bank 9");
    expect_read(REQ_HOST, 4'd15, 0, '0, UNCONTENDED, "read of bank 15");
    queue_op(REQ_LOOP, 1'b0, BANK_EB3, 0, '0);
    queue_op(REQ_ATT, 1'b0, 4'd11, 0, '0);
    queue_op(REQ_HOST, 1'b0, BANK_AT, 9, '0);
    settle();
    report("masked_requests", start);

    // random traffic with a reset in the middle
    start = errors;
    random_clears = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int k = 0; k < 3000; k++) begin
          int b;
          b = pick(NUM_BANKS);
          while (!may_access(r, b)) begin
            b = pick(NUM_BANKS);
          end
          if (pick(20) == 0) begin
            b = pick(16);
          end
          queue_op(r, pick(2) == 0, b, pick(8) + 256 * pick(4), pattern(r, b, k), pick(4) == 0 ? pick(3) : 0);
        end
      end
      if (round == 0) begin
        repeat (2000) @(negedge clk);
        for (int k = 0; k < 100 && (read_count[REQ_HOST] == 0 || read_count[REQ_ENGINE0] == 0); k++) begin
          @(negedge clk);
        end
        if (read_count[REQ_HOST] == 0 || read_count[REQ_ENGINE0] == 0) begin
          fail("no reads in flight when the reset came");
        end
        apply_reset(6);
        for (int r = 0; r < NUM_REQ; r++) begin
          queue_op(r, 1'b0, r == REQ_SAMPLE ? BANK_EB0 : BANK_CM, 1, '0);
        end
        release_reset();
        if (req_ready[REQ_SAMPLE] !== 1'b1 || req_ready[REQ_LOOP] !== 1'b1) begin
          fail("first cycle after the mid-traffic reset not taken");
        end
      end else begin
        settle();
      end
    end
    random_clears = 1'b0;
    report("random_traffic_and_reset", start);

    // SUMMARY
    $display("");
    $display("read latency without contention, launch to capture (min/max over the run)");
    for (int r = 0; r < NUM_REQ; r++) begin
      string line;
      line = $sformatf("  requester %0d:", r);
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (may_read(r, b)) begin
          line = {line, $sformatf(" %0d/%0d", seen_min[r][b], seen_max[r][b])};
        end else begin
          line = {line, "   - "};
        end
      end
      $display("%s", line);
    end
    begin
      int worst;
      worst = 0;
      for (int r = 0; r < NUM_REQ; r++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (may_read(r, b)) begin
            if (seen_max[r][b] == 0) begin
              fail($sformatf("pair %0d/%0d never measured", r, b));
            end
            if (seen_max[r][b] > worst) begin
              worst = seen_max[r][b];
            end
          end
        end
      end
      $display("FIGURE read_latency_max %0d", worst);
    end
    $display("reads checked: %0d", checked_reads);
    foreach (results[i]) begin
      $display("  %s", results[i]);
    end
    if (errors == 0) begin
      $display("PASS crossbar_tb");
    end else begin
      $display("FAIL crossbar_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL crossbar_tb: time-out");
    $finish;
  end

endmodule
