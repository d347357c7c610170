// Unit testbench of the sample port with a behavioural epoch bank port and engine model.
`timescale 1ns / 1fs

module sample_port_tb;
  import durazno_pkg::*;

  // CLOCKS
  localparam real CLK_HALF = 9.765625 / 2.0;
  localparam real SMP_HALF = 122.0703125 / 2.0;

  logic clk = 1'b0;
  logic smp_clk = 1'b0;

  initial forever #(CLK_HALF) clk = ~clk;

  initial begin
    #3.7;
    forever #(SMP_HALF) smp_clk = ~smp_clk;
  end

  // DUT
  logic rst_n_pin = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic smp_reset = 1'b0;
  logic [LEN_W-1:0] epoch_len = EPOCH_LEN_RESET;
  logic epoch_len_write = 1'b0;
  logic [SAMPLE_W-1:0] smp_sample = '0;
  logic epoch_stb;
  logic epoch_valid;
  logic epoch_pair;
  logic [LEN_W-1:0] epoch_length;
  logic [EPOCH_W-1:0] epoch_number;
  logic [NUM_ENGINES-1:0] engine_done = '0;
  logic [NUM_ENGINES-1:0] engine_done_pair = '0;
  logic epoch_open;
  logic epoch_drop;
  logic [31:0] epoch_count;
  logic [15:0] drop_count;
  logic [LEN_W-1:0] sample_index;
  logic req_valid;
  logic req_write;
  logic [BANK_W-1:0] req_bank;
  logic [ADDR_W-1:0] req_addr;
  logic [DATA_W-1:0] req_wdata;
  logic req_ready = 1'b1;

  sample_port dut (
    .smp_clk          (smp_clk),
    .rst_n_pin        (rst_n_pin),
    .test_mode        (1'b0),
    .smp_sample       (smp_sample),
    .epoch_stb        (epoch_stb),
    .clk              (clk),
    .scan_en          (1'b0),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .smp_reset        (smp_reset),
    .epoch_len        (epoch_len),
    .epoch_len_write  (epoch_len_write),
    .epoch_valid      (epoch_valid),
    .epoch_pair       (epoch_pair),
    .epoch_length     (epoch_length),
    .epoch_number     (epoch_number),
    .engine_done      (engine_done),
    .engine_done_pair (engine_done_pair),
    .epoch_open       (epoch_open),
    .epoch_drop       (epoch_drop),
    .epoch_count      (epoch_count),
    .drop_count       (drop_count),
    .sample_index     (sample_index),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_bank         (req_bank),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_ready        (req_ready)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
  endtask

  // SAMPLE SOURCE
  // Each sample carries the low bits of its own running number, so every bank word can be traced to its source.
  longint driven = 0;
  longint captured = -1;
  longint stb_sample[$];
  int stb_high = 0;
  int edges_since_release = 0;
  bit watch_release = 1'b0;
  int release_latency[$];

  always @(posedge smp_clk) begin
    if (epoch_stb) begin
      stb_sample.push_back(captured);
      stb_high++;
      if (stb_high > 1) fail("epoch_stb high for more than one sample period");
      if (watch_release) begin
        release_latency.push_back(edges_since_release);
        watch_release = 1'b0;
      end
    end else begin
      stb_high = 0;
    end
    if (watch_release) edges_since_release++;
    captured = rst_n_pin ? driven : -1;
    #20;
    driven++;
    smp_sample = driven[15:0];
  end

  // EPOCH BANKS
  logic [63:0] bank [4][1024];
  bit [1:0] tb_busy = 2'b00;
  bit tb_pair = 1'b0;
  int writes = 0;
  logic held_valid = 1'b0;
  logic [BANK_W-1:0] held_bank;
  logic [ADDR_W-1:0] held_addr;
  logic [DATA_W-1:0] held_data;

  always @(posedge clk) begin
    if (held_valid) begin
      if (!req_valid || req_bank != held_bank || req_addr != held_addr || req_wdata != held_data) begin
        fail("request changed before it was taken");
      end
    end
    held_valid = req_valid && !req_ready;
    held_bank = req_bank;
    held_addr = req_addr;
    held_data = req_wdata;

    if (req_valid && req_ready) begin
      if (!req_write) fail("sample port issued a read");
      if (req_bank > BANK_EB3) fail($sformatf("write to bank %0d", req_bank));
      else begin
        if (tb_busy[req_bank[1]]) fail($sformatf("write to bank %0d of a busy pair", req_bank));
        bank[req_bank[1:0]][req_addr] = req_wdata;
      end
      writes++;
    end

    if (!core_rst_n && req_valid) fail("request offered in core reset");
  end

  // Random refusals, or long refusals that outlast a sample period
  int stall_mode = 0;
  int stall_left = 0;

  always @(negedge clk) begin
    case (stall_mode)
      1: req_ready <= ($urandom_range(0, 9) > 2);
      2: begin
        if (stall_left > 0) stall_left--;
        else if ($urandom_range(0, 99) == 0) stall_left = $urandom_range(10, 40);
        req_ready <= (stall_left == 0);
      end
      default: req_ready <= 1'b1;
    endcase
  end

  // ENGINES
  // Every engine reports done for each announced epoch, in order, a set number of cycles after the announcement.
  // The pending reports sit in fixed rings, because Verilator 5.046 reads an element of an array of queues
  // indexed by a loop variable as zero. Only a free pair is announced, so an engine never owes more than two.
  localparam int DONE_SLOTS = 2;

  int done_delay [NUM_ENGINES];
  longint done_due [NUM_ENGINES][DONE_SLOTS];
  bit done_pair [NUM_ENGINES][DONE_SLOTS];
  int done_head [NUM_ENGINES];
  int done_count [NUM_ENGINES];
  int owed [2];
  longint cycle = 0;

  initial begin
    for (int e = 0; e < NUM_ENGINES; e++) done_delay[e] = 6000 + 1000 * e;
  end

  // ANNOUNCEMENTS
  typedef struct {
    longint first;
    int length;
  } epoch_record_t;

  epoch_record_t announced[$];
  int announcements = 0;
  int opens = 0;
  int drops = 0;
  int last_length = 0;
  int last_number = 0;
  bit [1:0] busy_before = 2'b00;

  task automatic check_epoch(input bit pair, input int length);
    logic [15:0] first;
    logic [15:0] value;
    int half;
    longint origin;
    epoch_record_t record;

    half = length / 2;
    first = bank[{pair, 1'b0}][0][15:0];
    for (int s = 0; s < length; s++) begin
      value = bank[{pair, s >= half}][(s % half) / 4][16 * (s % 4) +: 16];
      if (value != 16'(first + s)) begin
        fail($sformatf("epoch in pair %0d sample %0d is %h, expected %h", pair, s, value, 16'(first + s)));
        break;
      end
    end

    origin = -1;
    foreach (stb_sample[i]) begin
      if (stb_sample[i] >= 0 && stb_sample[i][15:0] == first) origin = stb_sample[i];
    end
    if (origin < 0) fail($sformatf("announced epoch starts at %h, which is no epoch_stb sample", first));
    record.first = origin;
    record.length = length;
    announced.push_back(record);
  endtask

  always @(posedge clk) begin
    cycle++;
    engine_done <= '0;
    if (!rst_n) opens = 0;
    if (!core_rst_n) begin
      tb_busy = 2'b00;
      busy_before = 2'b00;
      tb_pair = 1'b0;
      owed[0] = 0;
      owed[1] = 0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        done_head[e] = 0;
        done_count[e] = 0;
      end
    end else begin
      if (epoch_open) opens++;
      if (epoch_drop) begin
        drops++;
        if (!busy_before[tb_pair]) fail("epoch dropped although its pair was free");
      end
      busy_before = tb_busy;

      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (engine_done[e]) begin
          owed[engine_done_pair[e]]--;
          if (owed[engine_done_pair[e]] == 0) tb_busy[engine_done_pair[e]] = 1'b0;
        end
      end

      if (epoch_valid) begin
        announcements++;
        if (epoch_pair != tb_pair) fail($sformatf("epoch announced in pair %0d, expected %0d", epoch_pair, tb_pair));
        if (tb_busy[epoch_pair]) fail("epoch announced in a busy pair");
        if (epoch_number != epoch_count[15:0]) fail("epoch number differs from the epoch count");
        if (epoch_count != opens) fail($sformatf("epoch count %0d, tags taken %0d", epoch_count, opens));
        check_epoch(epoch_pair, epoch_length);
        last_length = epoch_length;
        last_number = epoch_number;
        tb_busy[epoch_pair] = 1'b1;
        tb_pair = ~tb_pair;
        owed[epoch_pair] = NUM_ENGINES;
        for (int e = 0; e < NUM_ENGINES; e++) begin
          int tail;
          if (done_count[e] == DONE_SLOTS) fail($sformatf("engine %0d owes more than %0d epochs", e, DONE_SLOTS));
          tail = (done_head[e] + done_count[e]) % DONE_SLOTS;
          done_due[e][tail] = cycle + done_delay[e];
          done_pair[e][tail] = epoch_pair;
          done_count[e]++;
        end
      end

      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (done_count[e] > 0 && done_due[e][done_head[e]] <= cycle) begin
          engine_done[e] <= 1'b1;
          engine_done_pair[e] <= done_pair[e][done_head[e]];
          done_head[e] = (done_head[e] + 1) % DONE_SLOTS;
          done_count[e]--;
        end
      end
    end
  end

  // HOST ACTIONS
  // Driven from the falling edge, because Verilator shows a register on a gated clock the value that a timed
  // process writes at the same rising edge.
  task automatic write_length(input int value);
    @(negedge clk);
    epoch_len <= LEN_W'(value);
    epoch_len_write <= 1'b1;
    @(negedge clk);
    epoch_len_write <= 1'b0;
  endtask

  task automatic wait_announcements(input int count);
    int target;
    target = announcements + count;
    while (announcements < target) @(posedge clk);
  endtask

  task automatic expect_next_length(input int value, input string step);
    wait_announcements(1);
    if (last_length != value) fail($sformatf("%s: epoch length %0d, expected %0d", step, last_length, value));
  endtask

  // FIFO CHECK
  // In core reset the read pointer must follow the write pointer and never move on its own.
  int reset_cycles = 0;
  logic [3:0] write_seen;
  int fill = 0;
  int fill_max = 0;

  always @(posedge clk) begin
    reset_cycles = core_rst_n ? 0 : reset_cycles + 1;
    if (rst_n && reset_cycles > 2 && dut.read_gray != write_seen) fail("read pointer not on the write pointer in core reset");
    if (rst_n && !core_rst_n && dut.take) fail("entry taken in core reset");
    write_seen = dut.write_gray_sync;
    fill = 4'(dut.write_sync_bin - dut.read_bin);
    if (core_rst_n && fill > fill_max) fill_max = fill;
    if (fill > 7) fail("FIFO full");
    if (dut.read_gray != (dut.read_bin ^ (dut.read_bin >> 1))) fail("read pointer halves disagree");
  end

  // SEQUENCE
  int drops_before;
  int number_before;

  initial begin
    #200;
    rst_n_pin = 1'b1;
    @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
    core_rst_n <= 1'b1;

    $display("first epoch at the reset length");
    expect_next_length(8192, "reset length");
    if (last_number != 1) fail($sformatf("first epoch number %0d", last_number));

    $display("length change to 1024 with bank stalls");
    stall_mode = 1;
    write_length(1024);
    expect_next_length(8192, "epoch open during the write");
    expect_next_length(1024, "after write");
    wait_announcements(2);
    if (last_length != 1024) fail("length 1024 not kept");

    $display("long bank refusals");
    stall_mode = 2;
    wait_announcements(2);
    stall_mode = 1;

    $display("two writes before the acknowledge");
    write_length(2048);
    write_length(1536);
    wait_announcements(1);
    expect_next_length(1536, "second write wins");
    write_length(1024);
    wait_announcements(1);
    expect_next_length(1024, "back to 1024");

    $display("drop on a busy pair");
    drops_before = drops;
    done_delay[0] = 19000;
    wait_announcements(2);
    done_delay[0] = 6000;
    wait_announcements(3);
    if (drops == drops_before) fail("no epoch was dropped");
    if (drop_count != 16'(drops)) fail($sformatf("drop count %0d, drops seen %0d", drop_count, drops));
    $display("  dropped %0d epochs", drops - drops_before);

    $display("SMP_RESET keeps EPOCH_LEN");
    repeat (3000) @(posedge clk);
    smp_reset <= 1'b1;
    repeat (300) @(posedge clk);
    smp_reset <= 1'b0;
    watch_release = 1'b1;
    edges_since_release = 0;
    expect_next_length(1024, "after SMP_RESET");

    $display("EPOCH_LEN written during SMP_RESET");
    repeat (5000) @(posedge clk);
    smp_reset <= 1'b1;
    repeat (100) @(posedge clk);
    write_length(2048);
    repeat (400) @(posedge clk);
    smp_reset <= 1'b0;
    watch_release = 1'b1;
    edges_since_release = 0;
    expect_next_length(2048, "write during SMP_RESET");
    write_length(1024);
    wait_announcements(1);
    expect_next_length(1024, "after 2048");

    $display("CORE_RESET in mid-epoch");
    repeat (4000) @(posedge clk);
    number_before = last_number;
    @(posedge clk);
    core_rst_n <= 1'b0;
    repeat (18) @(posedge clk);
    core_rst_n <= 1'b1;
    expect_next_length(1024, "after CORE_RESET");
    if (last_number != number_before + 2) fail($sformatf("first epoch after CORE_RESET has number %0d, the last before it %0d", last_number, number_before));
    wait_announcements(2);

    $display("CORE_RESET right at an epoch boundary");
    @(negedge clk iff epoch_open);
    @(negedge clk);
    core_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    core_rst_n <= 1'b1;
    wait_announcements(2);

    $display("rst_n in mid-epoch");
    repeat (5000) @(posedge clk);
    rst_n_pin = 1'b0;
    rst_n = 1'b0;
    core_rst_n = 1'b0;
    #1000;
    rst_n_pin = 1'b1;
    @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    expect_next_length(8192, "first epoch after rst_n");
    if (last_number != 1) fail($sformatf("first epoch after rst_n has number %0d", last_number));

    // END CHECKS
    repeat (2000) @(posedge clk);
    foreach (announced[i]) begin
      int k;
      k = -1;
      foreach (stb_sample[j]) if (stb_sample[j] == announced[i].first) k = j;
      if (k < 0 || k + 1 >= stb_sample.size()) begin
        fail($sformatf("announced epoch at sample %0d has no following epoch_stb", announced[i].first));
      end else if (stb_sample[k+1] - stb_sample[k] != announced[i].length) begin
        fail($sformatf("announced epoch at sample %0d is %0d long, epoch_stb spacing %0d",
                       announced[i].first, announced[i].length, stb_sample[k+1] - stb_sample[k]));
      end
    end
    foreach (release_latency[i]) begin
      if (release_latency[i] != 3) fail($sformatf("first epoch_stb %0d edges after SMP_RESET release", release_latency[i]));
    end

    $display("RESULT announcements=%0d drops=%0d writes=%0d stb=%0d release_edges=%p fifo_fill_max=%0d",
             announcements, drops, writes, stb_sample.size(), release_latency, fill_max);
    if (errors == 0) $display("PASS sample_port_tb");
    else $display("FAIL sample_port_tb errors=%0d", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL sample_port_tb time-out");
    $finish;
  end

endmodule
