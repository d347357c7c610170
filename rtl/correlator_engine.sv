// Correlates one sample of one slot on all four antennas per cycle.
module correlator_engine
  import durazno_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic clk,                                     // output of the unit clock gate
  input  logic free_clk,                                // clk ahead of the unit clock gate
  input  logic unit_enable,                             // enable of the unit clock gate
  input  logic scan_en,
  input  logic rst_n,                                   // core datapath reset

  // HOST CONTROLS
  input  logic [NUM_SLOTS-1:0] slot_enable,

  // EPOCHS
  input  logic epoch_valid,                             // pulse: an epoch is complete in its pair
  input  logic epoch_pair,
  input  logic [LEN_W-1:0] epoch_length,
  input  logic [EPOCH_W-1:0] epoch_number,
  output logic epoch_done,                              // pulse: every slot of the epoch written back
  output logic epoch_done_pair,
  output logic [EPOCH_W-1:0] epoch_done_number,

  // SLOT EVENTS
  output logic load_valid,                              // pulse: an enabled slot was loaded
  output logic [SLOT_W-1:0] load_slot,
  output logic dump_valid,                              // pulse: a slot's write-back was granted
  output logic [SLOT_W-1:0] dump_slot,
  output logic [EPOCH_W-1:0] dump_epoch,
  output logic [LEN_W-1:0] dump_length,
  output logic [SLOTS_PER_ENGINE-1:0] slot_busy,        // slots 12*ENGINE upwards

  // MEASUREMENT
  output logic [63:0] stats,                            // ENGINE_STATS register
  output logic [63:0] spare,                            // ENGINE_SPARE register
  output logic active,                                  // keeps the clock gate open

  // CROSSBAR
  output logic req_valid,
  output logic req_write,
  output logic [BANK_W-1:0] req_bank,
  output logic [ADDR_W-1:0] req_addr,
  output logic [DATA_W-1:0] req_wdata,
  input  logic req_ready,
  input  logic rsp_valid,
  input  logic [DATA_W-1:0] rsp_data
);

  localparam int ANTENNAS = 4;
  localparam int SLAVES = 3;
  localparam int ACC_W = 20;
  localparam int WIPE_W = 5;
  localparam int MULTIPLE_W = 10;                       // tangent weight times 1 or 3, signed
  localparam int WEIGHT_W = 12;                         // wiped value times the tangent weight
  localparam int TANGENT_W = 25;
  localparam int MASTER_SHIFT = 9;                      // tangent sums kept in the dump words
  localparam int SLAVE_SHIFT = 13;
  localparam int COUNT_W = 24;
  localparam int WORD_DEPTH = 5;                        // epoch words buffered or in flight
  localparam int TAG_DEPTH = 4;
  localparam int FILL_READS = 15;
  localparam int DRAIN_WRITES = 17;
  localparam int LOCAL_W = 4;
  localparam logic [3:0] TAG_EPOCH = 4'd15;

  typedef enum logic [2:0] {
    BUF_EMPTY,
    BUF_FILL,
    BUF_READY,
    BUF_DUMP,
    BUF_DRAIN
  } buffer_state_t;

  typedef enum logic [1:0] {
    RUN_IDLE,
    RUN_STREAM,
    RUN_DONE
  } stream_state_t;

  // SAMPLE AND OSCILLATOR TABLES
  function automatic logic signed [WIPE_W-1:0] sample_value(input logic [1:0] code);
    case (code)
      2'b00: return 5'sd1;
      2'b01: return 5'sd3;
      2'b10: return -5'sd1;
      default: return -5'sd3;
    endcase
  endfunction

  function automatic logic signed [WIPE_W-1:0] carrier_cos(input logic [2:0] sector);
    case (sector)
      3'd0: return 5'sd2;
      3'd1: return 5'sd1;
      3'd2: return -5'sd1;
      3'd3: return -5'sd2;
      3'd4: return -5'sd2;
      3'd5: return -5'sd1;
      3'd6: return 5'sd1;
      default: return 5'sd2;
    endcase
  endfunction

  function automatic logic signed [WIPE_W-1:0] carrier_sin(input logic [2:0] sector);
    case (sector)
      3'd0: return 5'sd1;
      3'd1: return 5'sd2;
      3'd2: return 5'sd2;
      3'd3: return 5'sd1;
      3'd4: return -5'sd1;
      3'd5: return -5'sd2;
      3'd6: return -5'sd2;
      default: return -5'sd1;
    endcase
  endfunction

  // I in the upper two bits of an antenna's sample, Q in the lower two
  function automatic logic [WIPE_W-1:0] wipe_in_phase(input logic [3:0] sample, input logic [2:0] sector);
    return sample_value(sample[3:2]) * carrier_cos(sector) + sample_value(sample[1:0]) * carrier_sin(sector);
  endfunction

  function automatic logic [WIPE_W-1:0] wipe_quadrature(input logic [3:0] sample, input logic [2:0] sector);
    return sample_value(sample[1:0]) * carrier_cos(sector) - sample_value(sample[3:2]) * carrier_sin(sector);
  endfunction

  // Tap numbers outside 1 to 10 select no stage and contribute 0.
  function automatic logic tap_bit(input logic [9:0] g2, input logic [3:0] tap);
    logic bit_value;

    bit_value = 1'b0;
    for (int i = 1; i <= 10; i++) begin
      if (tap == 4'(i)) begin
        bit_value = g2[i-1];
      end
    end
    return bit_value;
  endfunction

  function automatic logic [ACC_W-1:0] signed_term(input logic [WIPE_W-1:0] value, input logic chip);
    logic [ACC_W-1:0] extended;

    extended = {{(ACC_W-WIPE_W){value[WIPE_W-1]}}, value};
    return chip ? -extended : extended;
  endfunction

  function automatic logic [63:0] master_dump(input logic [ACC_W-1:0] in_phase, input logic [ACC_W-1:0] quadrature);
    return {{(32-ACC_W){quadrature[ACC_W-1]}}, quadrature, {(32-ACC_W){in_phase[ACC_W-1]}}, in_phase};
  endfunction

  // The slave banks keep 32 bits, so a slave's tangent sum takes the 12 bits above its dump.
  function automatic logic [63:0] slave_dump(input logic [ACC_W-1:0] value, input logic [11:0] tangent);
    return {32'd0, tangent, value};
  endfunction

  // A sample value times a carrier coefficient times the tangent weight t. The sample picks t or 3t with its sign,
  // and a coefficient of 2 doubles it, so the wipe-off of the tangent sums needs no multiplier.
  function automatic logic [WEIGHT_W-1:0] tangent_part(input logic [1:0] code, input logic [WIPE_W-1:0] coefficient,
                                                      input logic negate, input logic [3:0][MULTIPLE_W-1:0] multiple);
    logic [MULTIPLE_W-1:0] value;

    value = multiple[{code[1] ^ coefficient[WIPE_W-1] ^ negate, code[0]}];
    return coefficient[0] ? {{2{value[MULTIPLE_W-1]}}, value} : {value[MULTIPLE_W-1], value, 1'b0};
  endfunction

  // EPOCH QUEUE
  logic run_valid;                                      // epoch whose slots are being loaded
  logic run_pair;
  logic [LEN_W-1:0] run_length;
  logic [EPOCH_W-1:0] run_number;
  logic run_toggle;
  logic queue_valid;                                    // one announced epoch waiting behind it
  logic queue_pair;
  logic [LEN_W-1:0] queue_length;
  logic [EPOCH_W-1:0] queue_number;
  logic close_valid;                                    // fully loaded epoch still finishing
  logic close_pair;
  logic [EPOCH_W-1:0] close_number;
  logic close_toggle;
  logic [LOCAL_W-1:0] scan_slot;

  // LOADER
  logic [SLOTS_PER_ENGINE-1:0] local_enable;
  logic found;
  logic [LOCAL_W-1:0] found_slot;
  logic [SLOT_W-1:0] found_global;
  logic hazard;
  logic load;
  logic close;
  logic retire;
  logic swap;
  logic finish_epoch;

  // WORKING SLOT
  stream_state_t stream_state;
  logic [LOCAL_W-1:0] stream_slot;
  logic [7:0] stream_base;
  logic stream_pair;
  logic [LEN_W-1:0] stream_length;
  logic [EPOCH_W-1:0] stream_number;
  logic stream_toggle;
  logic stream_words;                                   // epoch reads for this slot started
  logic stream_pending;                                 // samples left to issue
  logic [LEN_W-1:0] sample_count;

  logic [ANTENNAS-1:0][31:0] carrier_phase;
  logic [ANTENNAS-1:0][31:0] carrier_rate;
  logic [31:0] code_phase;
  logic [31:0] code_rate;
  logic [9:0] g1;
  logic [9:0] g2;
  logic previous_chip;
  logic [3:0] tap1;
  logic [3:0] tap2;

  // SLOT BUFFER
  buffer_state_t buf_state;
  logic [LOCAL_W-1:0] buf_slot;
  logic [7:0] buf_base;
  logic buf_pair;
  logic [LEN_W-1:0] buf_length;
  logic [EPOCH_W-1:0] buf_number;
  logic buf_toggle;
  logic buf_words;
  logic [3:0] fill_index;
  logic [4:0] drain_index;

  logic [ANTENNAS-1:0][31:0] buf_carrier_phase;
  logic [ANTENNAS-1:0][31:0] buf_carrier_rate;
  logic [31:0] buf_code_phase;
  logic [31:0] buf_code_rate;
  logic [9:0] buf_g1;
  logic [9:0] buf_g2;
  logic buf_previous_chip;
  logic [3:0] buf_tap1;
  logic [3:0] buf_tap2;
  logic [SLAVES-1:0] buf_match;                         // aided rate tag equals the epoch
  logic [5:0][ACC_W-1:0] buf_master_dump;
  logic [2*SLAVES-1:0][ACC_W-1:0] buf_slave_dump;
  logic [1:0][15:0] buf_master_tangent;                 // tangent sums shifted down, I and Q
  logic [2*SLAVES-1:0][11:0] buf_slave_tangent;

  // CROSSBAR PORT
  logic [3:0] port_tag;
  logic port_read;
  logic port_last_write;
  logic accepted;
  logic epoch_launch;
  logic drain_launch;
  logic fill_launch;
  logic [BANK_W-1:0] fill_bank;
  logic [2:0] fill_word;
  logic [BANK_W-1:0] drain_bank;
  logic [2:0] drain_word;
  logic [DATA_W-1:0] drain_data;
  logic drain_done;

  // READ TAGS
  logic [TAG_DEPTH-1:0][3:0] tag_queue;
  logic [1:0] tag_head;
  logic [1:0] tag_tail;
  logic [3:0] rsp_tag;
  logic rsp_epoch;
  logic rsp_state;
  logic fill_done;

  // EPOCH READER
  logic reader_busy;
  logic reader_pair;
  logic reader_half;
  logic [ADDR_W-1:0] reader_addr;
  logic [ADDR_W-1:0] reader_last;
  logic reader_start_stream;
  logic reader_start_buf;
  logic [LEN_W-1:3] reader_length;                      // length in words of eight samples
  logic [2:0] word_credit;

  // WORD BUFFER
  logic [WORD_DEPTH-1:0][DATA_W-1:0] word_queue;
  logic [2:0] word_head;
  logic [2:0] word_tail;
  logic [2:0] word_count;
  logic [DATA_W-1:0] head_word;
  logic word_push;
  logic word_pop;

  // PIPELINE
  logic issue;
  logic a_valid;
  logic a_first;
  logic a_last;
  logic [SAMPLE_W-1:0] a_sample;
  logic stream_end;

  logic [ANTENNAS-1:0][31:0] carrier_sum;
  logic [32:0] code_sum;
  logic code_step;
  logic [9:0] g1_step;
  logic [9:0] g2_step;
  logic [9:0] g1_next;
  logic [9:0] g2_next;
  logic previous_next;
  logic chip_now;
  logic chip_ahead;
  logic chip_early;
  logic chip_late;

  logic b_valid;
  logic b_first;
  logic b_last;
  logic [ANTENNAS-1:0][3:0] b_sample;
  logic [ANTENNAS-1:0][2:0] b_sector;
  logic [ANTENNAS-1:0][7:0] tangent_weight;
  logic [ANTENNAS-1:0][7:0] b_tangent;                  // tangent of the NCO offset from the LO angle
  logic b_early;
  logic b_prompt;
  logic b_late;

  logic c_valid;
  logic c_first;
  logic c_last;
  logic [ANTENNAS-1:0][WIPE_W-1:0] c_wipe_i;
  logic [ANTENNAS-1:0][WIPE_W-1:0] c_wipe_q;
  logic c_early;
  logic c_late;
  logic [ANTENNAS-1:0] c_prompt;                        // one copy per antenna path
  logic [ANTENNAS-1:0][WEIGHT_W-1:0] c_weighted_i;      // wiped prompt times the tangent weight
  logic [ANTENNAS-1:0][WEIGHT_W-1:0] c_weighted_q;

  logic [5:0][ACC_W-1:0] master_acc;                    // EI, EQ, PI, PQ, LI, LQ
  logic [2*SLAVES-1:0][ACC_W-1:0] slave_acc;            // PI, PQ of each slave
  logic [2*ANTENNAS-1:0][TANGENT_W-1:0] tangent_acc;    // I and Q of each antenna
  logic acc_final;                                      // accumulators hold a finished slot

  // MEASUREMENT
  logic stats_valid;
  logic stats_toggle;
  logic [EPOCH_W-1:0] stats_number;
  logic [COUNT_W-1:0] stats_clock;                      // cycles since the epoch's first sample
  logic [COUNT_W-1:0] stats_span;
  logic [COUNT_W-1:0] stats_samples;
  logic stats_new;
  logic stats_publish;
  logic spare_armed;
  logic [COUNT_W-1:0] spare_count;
  logic [EPOCH_W-1:0] spare_number;
  logic [COUNT_W-1:0] spare_value;
  logic [COUNT_W-1:0] spare_last;
  logic [COUNT_W-1:0] spare_least_inverted;             // zero at reset reads as all ones
  logic [EPOCH_W-1:0] spare_epoch;

  // GATED CLOCKS
  // Register gates hang on free_clk and take unit_enable into their enables. Behind the unit gate they would
  // sit a gate deeper in the tree and clock their registers later than the rest.
  logic epoch_clk;
  logic busy_clk;
  logic write_clk;
  logic tag_clk;
  logic reader_clk;
  logic [WORD_DEPTH-1:0] word_clk;
  logic swap_clk;
  logic buffer_slot_clk;
  logic buffer_data_clk;
  logic dump_clk;
  logic stats_epoch_clk;
  logic publish_clk;
  logic spare_clk;

  // LOADER DECISIONS
  // SLOT_ENABLE comes from the far host register and is registered before the slot search.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_enable <= '0;
    end else begin
      local_enable <= slot_enable[SLOTS_PER_ENGINE*ENGINE +: SLOTS_PER_ENGINE];
    end
  end

  // other engines' enable bits
  logic unused_enable;

  assign unused_enable = ^slot_enable;

  always_comb begin
    found = 1'b0;
    found_slot = '0;
    for (int j = SLOTS_PER_ENGINE - 1; j >= 0; j--) begin
      if (local_enable[j] && LOCAL_W'(j) >= scan_slot) begin
        found = 1'b1;
        found_slot = LOCAL_W'(j);
      end
    end
  end

  assign found_global = SLOT_W'(SLOTS_PER_ENGINE * ENGINE) + SLOT_W'(found_slot);

  // A queued epoch can bring back the slot that is still streaming. Its load waits for that write-back.
  assign hazard = (stream_state != RUN_IDLE) && (stream_slot == found_slot);
  assign load = run_valid && found && !hazard && (buf_state == BUF_EMPTY);
  assign close = run_valid && !found && !close_valid;
  assign stream_end = a_valid & a_last;
  assign swap = (buf_state == BUF_READY) && (stream_state == RUN_IDLE || stream_state == RUN_DONE || stream_end);
  assign retire = (buf_state == BUF_EMPTY) && (stream_state == RUN_DONE) && !load;

  assign finish_epoch = close_valid
                        && !(stream_state != RUN_IDLE && stream_toggle == close_toggle)
                        && !(buf_state != BUF_EMPTY && buf_toggle == close_toggle);

  // EPOCH QUEUE AND LOADER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      queue_valid <= 1'b0;
      close_valid <= 1'b0;
      scan_slot <= '0;
    end else begin
      if (close) begin
        close_valid <= 1'b1;
        run_valid <= queue_valid;
        queue_valid <= 1'b0;
        scan_slot <= '0;
      end else if (load) begin
        scan_slot <= found_slot + 1'b1;
      end

      if (finish_epoch) begin
        close_valid <= 1'b0;
      end

      // A third announcement is ignored. The sample port cannot send one while the running pair is busy.
      if (epoch_valid) begin
        if (!run_valid || (close && !queue_valid)) begin
          run_valid <= 1'b1;
        end else if (!queue_valid || close) begin
          queue_valid <= 1'b1;
        end
      end
    end
  end

  // EPOCH FIELDS
  clock_gate u_epoch_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (close | epoch_valid)),
    .test_enable (scan_en),
    .gclk        (epoch_clk)
  );

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_pair <= 1'b0;
      run_length <= '0;
      run_number <= '0;
      run_toggle <= 1'b0;
      queue_pair <= 1'b0;
      queue_length <= '0;
      queue_number <= '0;
      close_pair <= 1'b0;
      close_number <= '0;
      close_toggle <= 1'b0;
    end else begin
      if (close) begin
        close_pair <= run_pair;
        close_number <= run_number;
        close_toggle <= run_toggle;
        run_pair <= queue_pair;
        run_length <= queue_length;
        run_number <= queue_number;
        run_toggle <= ~run_toggle;
      end

      if (epoch_valid) begin
        if (!run_valid || (close && !queue_valid)) begin
          run_pair <= epoch_pair;
          run_length <= epoch_length;
          run_number <= epoch_number;
        end else if (!queue_valid || close) begin
          queue_pair <= epoch_pair;
          queue_length <= epoch_length;
          queue_number <= epoch_number;
        end
      end
    end
  end

  // SLOT EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      dump_valid <= 1'b0;
      epoch_done <= 1'b0;
    end else begin
      load_valid <= load;
      dump_valid <= drain_done;
      epoch_done <= finish_epoch;
    end
  end

  clock_gate u_busy_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (load | drain_done)),
    .test_enable (scan_en),
    .gclk        (busy_clk)
  );

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      if (load) begin
        slot_busy[found_slot] <= 1'b1;
      end
      if (drain_done) begin
        slot_busy[buf_slot] <= 1'b0;
      end
    end
  end

  // The slot buffer and the closing epoch keep their values through the pulse that reports them.
  assign load_slot = SLOT_W'(SLOTS_PER_ENGINE * ENGINE) + SLOT_W'(buf_slot);
  assign dump_slot = load_slot;
  assign dump_epoch = buf_number;
  assign dump_length = buf_length;
  assign epoch_done_pair = close_pair;
  assign epoch_done_number = close_number;

  // CROSSBAR PORT
  // The port loads only when empty, which keeps req_ready on two flip-flops.
  assign epoch_launch = !req_valid && reader_busy && (word_credit < 3'(WORD_DEPTH));
  assign drain_launch = !req_valid && !epoch_launch && (buf_state == BUF_DRAIN) && (drain_index < 5'(DRAIN_WRITES));
  assign fill_launch = !req_valid && !epoch_launch && (buf_state == BUF_FILL) && (fill_index < 4'(FILL_READS));
  assign drain_done = accepted && !port_read && port_last_write;

  always_comb begin
    fill_bank = BANK_CM;
    fill_word = 3'(fill_index);
    if (fill_index >= 4'd3) begin
      fill_bank = BANK_CS1 + BANK_W'((fill_index - 4'd3) >> 2);
      case (2'(fill_index - 4'd3))
        2'd0: fill_word = 3'(CS_TAGS);
        2'd1: fill_word = 3'(CS_PHASE);
        2'd2: fill_word = 3'(CS_RATE_RUN);
        default: fill_word = 3'(CS_RATE_EVEN) + 3'(buf_number[0]);
      endcase
    end
  end

  always_comb begin
    drain_bank = BANK_CM;
    drain_data = '0;
    case (drain_index)
      5'd0: drain_word = 3'(CM_PHASE);
      5'd1: drain_word = 3'(CM_CODE_GEN);
      5'd2: drain_word = 3'(CM_DUMP_E);
      5'd3: drain_word = 3'(CM_DUMP_P);
      default: drain_word = 3'(CM_DUMP_L);
    endcase
    case (drain_index)
      5'd0: drain_data = {buf_carrier_phase[0], buf_code_phase};
      5'd1: drain_data = {buf_master_tangent, buf_tap2, buf_tap1, 3'd0, buf_previous_chip, buf_g2, buf_g1};
      5'd2: drain_data = master_dump(buf_master_dump[0], buf_master_dump[1]);
      5'd3: drain_data = master_dump(buf_master_dump[2], buf_master_dump[3]);
      5'd4: drain_data = master_dump(buf_master_dump[4], buf_master_dump[5]);
      default: drain_data = '0;
    endcase
    for (int k = 0; k < SLAVES; k++) begin
      if (drain_index >= 5'(5 + 4*k) && drain_index < 5'(9 + 4*k)) begin
        drain_bank = BANK_CS1 + BANK_W'(k);
        drain_word = 3'(drain_index - 5'(5 + 4*k));
        case (2'(drain_index - 5'(5 + 4*k)))
          2'd0: drain_data = {32'd0, buf_carrier_phase[k+1]};
          2'd1: drain_data = slave_dump(buf_slave_dump[2*k], buf_slave_tangent[2*k]);
          2'd2: drain_data = slave_dump(buf_slave_dump[2*k+1], buf_slave_tangent[2*k+1]);
          default: drain_data = {32'd0, buf_carrier_rate[k+1]};
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_bank <= '0;
      req_addr <= '0;
      port_tag <= '0;
      port_read <= 1'b0;
      port_last_write <= 1'b0;
      accepted <= 1'b0;
    end else begin
      accepted <= req_valid & req_ready;
      if (req_valid) begin
        req_valid <= !req_ready;
      end else if (epoch_launch) begin
        req_valid <= 1'b1;
        req_write <= 1'b0;
        req_bank <= {2'b00, reader_pair, reader_half};
        req_addr <= reader_addr;
        port_tag <= TAG_EPOCH;
        port_read <= 1'b1;
        port_last_write <= 1'b0;
      end else if (drain_launch) begin
        req_valid <= 1'b1;
        req_write <= 1'b1;
        req_bank <= drain_bank;
        req_addr <= ADDR_W'(buf_base + 8'(drain_word));
        port_read <= 1'b0;
        port_last_write <= drain_index == 5'(DRAIN_WRITES - 1);
      end else if (fill_launch) begin
        req_valid <= 1'b1;
        req_write <= 1'b0;
        req_bank <= fill_bank;
        req_addr <= ADDR_W'(buf_base + 8'(fill_word));
        port_tag <= fill_index;
        port_read <= 1'b1;
        port_last_write <= 1'b0;
      end
    end
  end

  clock_gate u_write_gate (
    .clk         (free_clk),
    .enable      (unit_enable & drain_launch),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!req_valid && drain_launch) begin
      req_wdata <= drain_data;
    end
  end

  // READ TAGS
  assign rsp_tag = tag_queue[tag_head];
  assign rsp_epoch = rsp_valid && rsp_tag == TAG_EPOCH;
  assign rsp_state = rsp_valid && rsp_tag != TAG_EPOCH;
  assign fill_done = rsp_state && rsp_tag == 4'(FILL_READS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_head <= '0;
      tag_tail <= '0;
    end else begin
      if (accepted && port_read) begin
        tag_tail <= tag_tail + 1'b1;
      end
      if (rsp_valid) begin
        tag_head <= tag_head + 1'b1;
      end
    end
  end

  clock_gate u_tag_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (accepted && port_read)),
    .test_enable (scan_en),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (accepted && port_read) begin
      tag_queue[tag_tail] <= port_tag;
    end
  end

  // EPOCH READER
  assign reader_start_stream = !reader_busy && stream_state == RUN_STREAM && !stream_words;
  assign reader_start_buf = !reader_busy && !reader_start_stream
                            && (buf_state == BUF_FILL || buf_state == BUF_READY) && !buf_words;
  assign reader_length = reader_start_stream ? stream_length[LEN_W-1:3] : buf_length[LEN_W-1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_credit <= '0;
    end else begin
      word_credit <= word_credit + 3'(epoch_launch) - 3'(word_pop);
    end
  end

  clock_gate u_reader_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (reader_start_stream | reader_start_buf | epoch_launch)),
    .test_enable (scan_en),
    .gclk        (reader_clk)
  );

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_busy <= 1'b0;
      reader_pair <= 1'b0;
      reader_half <= 1'b0;
      reader_addr <= '0;
      reader_last <= '0;
    end else begin
      if (reader_start_stream || reader_start_buf) begin
        reader_busy <= 1'b1;
        reader_pair <= reader_start_stream ? stream_pair : buf_pair;
        reader_half <= 1'b0;
        reader_addr <= '0;
        reader_last <= ADDR_W'(reader_length - 1'b1);
      end else if (epoch_launch) begin
        if (reader_addr == reader_last) begin
          reader_addr <= '0;
          reader_half <= 1'b1;
          reader_busy <= !reader_half;
        end else begin
          reader_addr <= reader_addr + 1'b1;
        end
      end
    end
  end

  // WORD BUFFER
  assign word_push = rsp_epoch;
  assign issue = (word_count != '0) && (swap || (stream_state == RUN_STREAM && stream_pending));
  assign word_pop = issue && sample_count[1:0] == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_head <= '0;
      word_tail <= '0;
      word_count <= '0;
    end else begin
      if (word_push) begin
        word_tail <= (word_tail == 3'(WORD_DEPTH - 1)) ? 3'd0 : word_tail + 1'b1;
      end
      if (word_pop) begin
        word_head <= (word_head == 3'(WORD_DEPTH - 1)) ? 3'd0 : word_head + 1'b1;
      end
      word_count <= word_count + 3'(word_push) - 3'(word_pop);
    end
  end

  // Each entry has its own gate and takes a clock edge only for its own push.
  for (genvar i = 0; i < WORD_DEPTH; i++) begin : g_word
    logic [DATA_W-1:0] entry;

    clock_gate u_word_gate (
      .clk         (free_clk),
      .enable      (unit_enable & (word_push && word_tail == 3'(i))),
      .test_enable (scan_en),
      .gclk        (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      if (word_push && word_tail == 3'(i)) begin
        entry <= rsp_data;
      end
    end

    assign word_queue[i] = entry;
  end

  // WORKING SLOT CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_state <= RUN_IDLE;
      stream_words <= 1'b0;
      stream_pending <= 1'b0;
      sample_count <= '0;
      a_valid <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= issue;
      a_first <= issue && (swap || sample_count == '0);
      a_last <= issue && !swap && sample_count == stream_length - 1'b1;

      if (swap) begin
        stream_state <= RUN_STREAM;
        stream_words <= buf_words || reader_start_buf;
        stream_pending <= 1'b1;
        sample_count <= issue ? LEN_W'(1) : '0;
      end else begin
        if (reader_start_stream) begin
          stream_words <= 1'b1;
        end
        if (issue) begin
          sample_count <= sample_count + 1'b1;
          if (sample_count == stream_length - 1'b1) begin
            stream_pending <= 1'b0;
          end
        end
        if (stream_end) begin
          stream_state <= RUN_DONE;
        end else if (retire) begin
          stream_state <= RUN_IDLE;
        end
      end
    end
  end

  // WORKING SLOT FIELDS
  clock_gate u_swap_gate (
    .clk         (free_clk),
    .enable      (unit_enable & swap),
    .test_enable (scan_en),
    .gclk        (swap_clk)
  );

  always_ff @(posedge swap_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_slot <= '0;
      stream_base <= '0;
      stream_pair <= 1'b0;
      stream_length <= '0;
      stream_number <= '0;
      stream_toggle <= 1'b0;
    end else begin
      if (swap) begin
        stream_slot <= buf_slot;
        stream_base <= buf_base;
        stream_pair <= buf_pair;
        stream_length <= buf_length;
        stream_number <= buf_number;
        stream_toggle <= buf_toggle;
      end
    end
  end

  always_ff @(posedge swap_clk) begin
    if (swap) begin
      carrier_rate <= buf_carrier_rate;
      code_rate <= buf_code_rate;
      tap1 <= buf_tap1;
      tap2 <= buf_tap2;
    end
  end

  assign head_word = word_queue[word_head];

  always_ff @(posedge clk) begin
    if (issue) begin
      a_sample <= head_word[SAMPLE_W*sample_count[1:0] +: SAMPLE_W];
    end
  end

  // NCO AND CODE STEP
  always_comb begin
    for (int k = 0; k < ANTENNAS; k++) begin
      carrier_sum[k] = carrier_phase[k] + (a_valid ? carrier_rate[k] : 32'd0);
    end
    code_sum = {1'b0, code_phase} + {1'b0, (a_valid ? code_rate : 32'd0)};
    code_step = code_sum[32];

    g1_step = {g1[8:0], g1[2] ^ g1[9]};
    g2_step = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    chip_now = g1[9] ^ tap_bit(g2, tap1) ^ tap_bit(g2, tap2);
    chip_ahead = g1_step[9] ^ tap_bit(g2_step, tap1) ^ tap_bit(g2_step, tap2);
    chip_early = code_phase[31] ? chip_ahead : chip_now;
    chip_late = code_phase[31] ? chip_now : previous_chip;

    g1_next = code_step ? g1_step : g1;
    g2_next = code_step ? g2_step : g2;
    previous_next = code_step ? chip_now : previous_chip;
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      carrier_phase <= buf_carrier_phase;
      code_phase <= buf_code_phase;
      g1 <= buf_g1;
      g2 <= buf_g2;
      previous_chip <= buf_previous_chip;
    end else begin
      carrier_phase <= carrier_sum;
      code_phase <= code_sum[31:0];
      g1 <= g1_next;
      g2 <= g2_next;
      previous_chip <= previous_next;
    end
  end

  // STAGE FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      b_last <= 1'b0;
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_last <= 1'b0;
      acc_final <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
      b_last <= a_last;
      c_valid <= b_valid;
      c_first <= b_first;
      c_last <= b_last;
      if (c_valid && c_last) begin
        acc_final <= 1'b1;
      end else if (c_valid) begin
        acc_final <= 1'b0;
      end
    end
  end

  // TANGENT WEIGHTS
  for (genvar k = 0; k < ANTENNAS; k++) begin : g_tangent
    oscillator_tangent u_tangent (
      .phase   (carrier_phase[k][29:20]),
      .tangent (tangent_weight[k])
    );
  end

  // Stage B keeps one sample field per antenna and a single copy of the three chips.
  always_ff @(posedge clk) begin
    for (int k = 0; k < ANTENNAS; k++) begin
      b_sample[k] <= a_sample[4*k +: 4];
      b_sector[k] <= 3'(carrier_phase[k] >> 29);
      b_tangent[k] <= tangent_weight[k];
    end
    b_early <= chip_early;
    b_prompt <= chip_now;
    b_late <= chip_late;
  end

  // CARRIER WIPE-OFF
  always_ff @(posedge clk) begin
    for (int k = 0; k < ANTENNAS; k++) begin
      c_wipe_i[k] <= wipe_in_phase(b_sample[k], b_sector[k]);
      c_wipe_q[k] <= wipe_quadrature(b_sample[k], b_sector[k]);
      c_prompt[k] <= b_prompt;
    end
    c_early <= b_early;
    c_late <= b_late;
  end

  // TANGENT WIPE-OFF
  // The prompt chip is applied here with the signs, so that the tangent sums only add.
  for (genvar k = 0; k < ANTENNAS; k++) begin : g_weighted
    logic [3:0][MULTIPLE_W-1:0] multiple;               // t, 3t, -t, -3t
    logic [WIPE_W-1:0] cosine;
    logic [WIPE_W-1:0] sine;

    assign multiple[0] = MULTIPLE_W'($signed(b_tangent[k]));
    assign multiple[1] = multiple[0] + {multiple[0][MULTIPLE_W-2:0], 1'b0};
    assign multiple[2] = -multiple[0];
    assign multiple[3] = -multiple[1];
    assign cosine = carrier_cos(b_sector[k]);
    assign sine = carrier_sin(b_sector[k]);

    always_ff @(posedge clk) begin
      c_weighted_i[k] <= tangent_part(b_sample[k][3:2], cosine, b_prompt, multiple)
                       + tangent_part(b_sample[k][1:0], sine, b_prompt, multiple);
      c_weighted_q[k] <= tangent_part(b_sample[k][1:0], cosine, b_prompt, multiple)
                       + tangent_part(b_sample[k][3:2], sine, !b_prompt, multiple);
    end
  end

  // CODE WIPE-OFF AND ACCUMULATE
  // A slot's first sample masks the old sum with an AND, the only gate in the loop besides the adder.
  always_ff @(posedge clk) begin
    if (c_valid) begin
      master_acc[0] <= (c_first ? '0 : master_acc[0]) + signed_term(c_wipe_i[0], c_early);
      master_acc[1] <= (c_first ? '0 : master_acc[1]) + signed_term(c_wipe_q[0], c_early);
      master_acc[2] <= (c_first ? '0 : master_acc[2]) + signed_term(c_wipe_i[0], c_prompt[0]);
      master_acc[3] <= (c_first ? '0 : master_acc[3]) + signed_term(c_wipe_q[0], c_prompt[0]);
      master_acc[4] <= (c_first ? '0 : master_acc[4]) + signed_term(c_wipe_i[0], c_late);
      master_acc[5] <= (c_first ? '0 : master_acc[5]) + signed_term(c_wipe_q[0], c_late);
      for (int k = 0; k < SLAVES; k++) begin
        slave_acc[2*k] <= (c_first ? '0 : slave_acc[2*k]) + signed_term(c_wipe_i[k+1], c_prompt[k+1]);
        slave_acc[2*k+1] <= (c_first ? '0 : slave_acc[2*k+1]) + signed_term(c_wipe_q[k+1], c_prompt[k+1]);
      end
      for (int k = 0; k < ANTENNAS; k++) begin
        tangent_acc[2*k] <= (c_first ? '0 : tangent_acc[2*k]) + TANGENT_W'($signed(c_weighted_i[k]));
        tangent_acc[2*k+1] <= (c_first ? '0 : tangent_acc[2*k+1]) + TANGENT_W'($signed(c_weighted_q[k]));
      end
    end
  end

  // SLOT BUFFER CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_state <= BUF_EMPTY;
      buf_words <= 1'b0;
      fill_index <= '0;
      drain_index <= '0;
    end else begin
      if (reader_start_buf) begin
        buf_words <= 1'b1;
      end

      if (fill_launch) begin
        fill_index <= fill_index + 1'b1;
      end
      if (drain_launch) begin
        drain_index <= drain_index + 1'b1;
      end

      case (buf_state)
        BUF_EMPTY: begin
          if (load) begin
            buf_state <= BUF_FILL;
            buf_words <= 1'b0;
            fill_index <= '0;
          end
        end
        BUF_FILL: begin
          if (fill_done) begin
            buf_state <= BUF_READY;
          end
        end
        BUF_DUMP: begin
          if (acc_final) begin
            buf_state <= BUF_DRAIN;
            drain_index <= '0;
          end
        end
        BUF_DRAIN: begin
          if (drain_done) begin
            buf_state <= BUF_EMPTY;
          end
        end
        default: ;
      endcase

      // Swap and retire hand the finished slot to the buffer for its write-back.
      if (swap && stream_state == RUN_IDLE) begin
        buf_state <= BUF_EMPTY;
      end else if (swap || retire) begin
        buf_state <= BUF_DUMP;
      end
    end
  end

  // SLOT BUFFER FIELDS
  clock_gate u_buffer_slot_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (load | swap | retire)),
    .test_enable (scan_en),
    .gclk        (buffer_slot_clk)
  );

  // A load only comes in BUF_EMPTY, and a swap into an idle working slot hands nothing back.
  always_ff @(posedge buffer_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_slot <= '0;
      buf_base <= '0;
      buf_pair <= 1'b0;
      buf_length <= '0;
      buf_number <= '0;
      buf_toggle <= 1'b0;
    end else begin
      if (load) begin
        buf_slot <= found_slot;
        buf_base <= 8'(found_global) * 8'd7;
        buf_pair <= run_pair;
        buf_length <= run_length;
        buf_number <= run_number;
        buf_toggle <= run_toggle;
      end

      if (retire || (swap && stream_state != RUN_IDLE)) begin
        buf_slot <= stream_slot;
        buf_base <= stream_base;
        buf_pair <= stream_pair;
        buf_length <= stream_length;
        buf_number <= stream_number;
        buf_toggle <= stream_toggle;
      end
    end
  end

  // SLOT BUFFER DATA
  clock_gate u_buffer_data_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (swap | retire | rsp_state)),
    .test_enable (scan_en),
    .gclk        (buffer_data_clk)
  );

  always_ff @(posedge buffer_data_clk) begin
    if (swap || retire) begin
      buf_carrier_phase <= carrier_sum;
      buf_code_phase <= code_sum[31:0];
      buf_g1 <= g1_next;
      buf_g2 <= g2_next;
      buf_previous_chip <= previous_next;
      buf_tap1 <= tap1;
      buf_tap2 <= tap2;
      for (int k = 1; k < ANTENNAS; k++) begin
        buf_carrier_rate[k] <= carrier_rate[k];
      end
    end

    if (rsp_state) begin
      case (rsp_tag)
        4'd0: begin
          buf_carrier_phase[0] <= rsp_data[63:32];
          buf_code_phase <= rsp_data[31:0];
        end
        4'd1: begin
          buf_carrier_rate[0] <= rsp_data[63:32];
          buf_code_rate <= rsp_data[31:0];
        end
        4'd2: begin
          buf_g1 <= rsp_data[9:0];
          buf_g2 <= rsp_data[19:10];
          buf_previous_chip <= rsp_data[20];
          buf_tap1 <= rsp_data[27:24];
          buf_tap2 <= rsp_data[31:28];
        end
        default: ;
      endcase
      for (int k = 0; k < SLAVES; k++) begin
        if (rsp_tag == 4'(3 + 4*k)) begin
          buf_match[k] <= (buf_number[0] ? rsp_data[31:16] : rsp_data[15:0]) == buf_number;
        end
        if (rsp_tag == 4'(4 + 4*k)) begin
          buf_carrier_phase[k+1] <= rsp_data[31:0];
        end
        if (rsp_tag == 4'(5 + 4*k) || (rsp_tag == 4'(6 + 4*k) && buf_match[k])) begin
          buf_carrier_rate[k+1] <= rsp_data[31:0];
        end
      end
    end
  end

  clock_gate u_dump_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (buf_state == BUF_DUMP && acc_final)),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (buf_state == BUF_DUMP && acc_final) begin
      buf_master_dump <= master_acc;
      buf_slave_dump <= slave_acc;
      for (int i = 0; i < 2; i++) begin
        buf_master_tangent[i] <= 16'(tangent_acc[i] >> MASTER_SHIFT);
      end
      for (int i = 0; i < 2*SLAVES; i++) begin
        buf_slave_tangent[i] <= 12'(tangent_acc[i+2] >> SLAVE_SHIFT);
      end
    end
  end

  // MEASUREMENT
  // Samples are counted in stage A. An epoch is published when a later one starts or when it finishes.
  assign stats_new = a_valid && (!stats_valid || stats_toggle != stream_toggle);
  assign stats_publish = stats_valid && (stats_new || (finish_epoch && stats_toggle == close_toggle));
  assign spare_value = a_valid ? '0 : spare_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_valid <= 1'b0;
      stats_clock <= '0;
      stats_span <= '0;
      stats_samples <= '0;
      spare_armed <= 1'b0;
      spare_count <= '0;
      spare_number <= '0;
    end else begin
      if (stats_publish) begin
        stats_valid <= 1'b0;
      end
      if (stats_new) begin
        stats_valid <= 1'b1;
        stats_clock <= COUNT_W'(1);
        stats_span <= COUNT_W'(1);
        stats_samples <= COUNT_W'(1);
      end else begin
        stats_clock <= stats_clock + 1'b1;
        if (a_valid) begin
          stats_span <= stats_clock + 1'b1;
          stats_samples <= stats_samples + 1'b1;
        end
      end

      if (a_valid) begin
        spare_count <= COUNT_W'(1);
        spare_number <= stream_number;
      end else if (spare_count != '1) begin
        spare_count <= spare_count + 1'b1;
      end

      if (a_valid) begin
        spare_armed <= 1'b1;
      end else if (epoch_valid) begin
        spare_armed <= 1'b0;
      end
    end
  end

  // PUBLISHED FIGURES
  clock_gate u_stats_epoch_gate (
    .clk         (free_clk),
    .enable      (unit_enable & stats_new),
    .test_enable (scan_en),
    .gclk        (stats_epoch_clk)
  );

  always_ff @(posedge stats_epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_toggle <= 1'b0;
      stats_number <= '0;
    end else begin
      if (stats_new) begin
        stats_toggle <= stream_toggle;
        stats_number <= stream_number;
      end
    end
  end

  clock_gate u_publish_gate (
    .clk         (free_clk),
    .enable      (unit_enable & stats_publish),
    .test_enable (scan_en),
    .gclk        (publish_clk)
  );

  always_ff @(posedge publish_clk or negedge rst_n) begin
    if (!rst_n) begin
      stats <= '0;
    end else begin
      if (stats_publish) begin
        stats <= {stats_number, stats_samples, stats_span};
      end
    end
  end

  clock_gate u_spare_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (epoch_valid && spare_armed)),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_last <= '0;
      spare_least_inverted <= '0;
      spare_epoch <= '0;
    end else begin
      if (epoch_valid && spare_armed) begin
        spare_last <= spare_value;
        spare_epoch <= spare_number;
        if (spare_value < ~spare_least_inverted) begin
          spare_least_inverted <= ~spare_value;
        end
      end
    end
  end

  // Every register resets to zero. The clock is gated during reset, and a two-state simulation that
  // starts in reset never runs the reset branch.
  assign spare = {spare_epoch, ~spare_least_inverted, spare_last};

  // CLOCK GATE REQUEST
  // The spare count keeps the clock running from an epoch's last sample to the next announcement.
  // Port traffic, the pipeline and the other pulses only occur while a slot or an epoch is held.
  assign active = run_valid | close_valid | (stream_state != RUN_IDLE) | (buf_state != BUF_EMPTY)
                  | epoch_done | spare_armed;

endmodule
