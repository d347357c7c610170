// Closes the master carrier and code loops and forms the single differences.
module loop_engine
  import durazno_pkg::*;
(
  input  logic clk,                                     // output of the unit clock gate
  input  logic free_clk,                                // clk ahead of the unit clock gate
  input  logic unit_enable,                             // enable of the unit clock gate
  input  logic scan_en,
  input  logic rst_n,                                   // core datapath reset

  // HOST CONTROLS
  input  logic [63:0] loop_gain,

  // ENGINE EVENTS
  input  logic [NUM_ENGINES-1:0] dump_valid,
  input  logic [NUM_ENGINES-1:0][SLOT_W-1:0] dump_slot,
  input  logic [NUM_ENGINES-1:0][EPOCH_W-1:0] dump_epoch,
  input  logic [NUM_ENGINES-1:0][LEN_W-1:0] dump_length,
  input  logic [NUM_ENGINES-1:0] load_valid,
  input  logic [NUM_ENGINES-1:0][SLOT_W-1:0] load_slot,
  input  logic [NUM_ENGINES-1:0] engine_epoch_done,
  input  logic [NUM_ENGINES-1:0][EPOCH_W-1:0] engine_epoch_number,

  // RESULTS
  output logic slot_done_valid,                         // pulse: every write for one dump granted
  output logic [SLOT_W-1:0] slot_done_slot,
  output logic epoch_done_valid,                        // pulse: every dump of an epoch finished
  output logic [EPOCH_W-1:0] epoch_done_number,
  output logic [LEN_W-1:0] epoch_done_length,
  output logic overrun,                                 // pulse: LOOP_OVERRUN
  output logic [SLOT_W-1:0] overrun_slot,
  output logic [NUM_SLOTS-1:0] slot_busy,
  output logic active,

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

  localparam int QUEUE_DEPTH = 4;
  localparam int NUM_READS = 22;
  localparam int ACC_W = 42;
  localparam int CORDIC_W = 24;
  localparam int ANGLE_W = 20;
  localparam logic [23:0] SHARE_SCALE = 24'd2788940;   // 2^32/1540

  // GAINS
  logic [7:0] gain_p;
  logic [3:0] shift_p;
  logic [7:0] gain_i;
  logic [3:0] shift_i;
  logic [7:0] gain_f;
  logic [3:0] shift_f;
  logic [7:0] gain_c;
  logic [3:0] shift_c;
  logic [3:0] shift_r;
  logic [11:0] strength_limit;

  assign gain_p = loop_gain[7:0];
  assign shift_p = loop_gain[11:8];
  assign gain_i = loop_gain[19:12];
  assign shift_i = loop_gain[23:20];
  assign gain_f = loop_gain[31:24];
  assign shift_f = loop_gain[35:32];
  assign gain_c = loop_gain[43:36];
  assign shift_c = loop_gain[47:44];
  assign shift_r = loop_gain[51:48];
  assign strength_limit = loop_gain[63:52];

  // DUMP QUEUE
  logic [QUEUE_DEPTH-1:0][SLOT_W-1:0] queue_slot;
  logic [QUEUE_DEPTH-1:0][EPOCH_W-1:0] queue_epoch;
  logic [QUEUE_DEPTH-1:0][LEN_W-1:0] queue_length;
  logic [1:0] queue_head;
  logic [2:0] queue_count;
  logic [NUM_ENGINES-1:0] push_accept;
  logic [NUM_ENGINES-1:0][1:0] push_position;
  logic [NUM_ENGINES-1:0] push_drop;
  logic [2:0] push_total;
  logic queue_pop;

  always_comb begin
    logic [2:0] offset;
    offset = '0;
    push_accept = '0;
    push_drop = '0;
    push_position = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (dump_valid[e]) begin
        if ((queue_count + offset) < 3'(QUEUE_DEPTH)) begin
          push_accept[e] = 1'b1;
          push_position[e] = 2'(queue_head + queue_count + offset);
          offset = offset + 3'd1;
        end else begin
          push_drop[e] = 1'b1;
        end
      end
    end
    push_total = offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_count <= queue_count - 3'(queue_pop) + push_total;
    end
  end

  // Register gates hang on free_clk and take unit_enable into their enables. Behind the unit gate they would
  // sit a gate deeper in the tree and clock their registers later than the rest.
  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (free_clk),
    .enable      (unit_enable & (|push_accept)),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (push_accept[e]) begin
        queue_slot[push_position[e]] <= dump_slot[e];
        queue_epoch[push_position[e]] <= dump_epoch[e];
        queue_length[push_position[e]] <= dump_length[e];
      end
    end
  end

  // SEQUENCER STATE
  typedef enum logic [4:0] {
    STEP_IDLE,
    STEP_PROMPT,
    STEP_COSTAS,
    STEP_FLL_MUL,
    STEP_FLL,
    STEP_POWER_MUL,
    STEP_CODE_ABS,
    STEP_CODE_DIV,
    STEP_RES_MUL,
    STEP_RES,
    STEP_GAIN_MUL,
    STEP_TERM_MUL,
    STEP_SHARE_MUL,
    STEP_REF_MUL,
    STEP_WRITE_LOOP,
    STEP_FRACTION,
    STEP_DELTA,
    STEP_UPDATE,
    STEP_WRITE_BASELINE,
    STEP_WRITE_RESIDUAL,
    STEP_FINISH
  } step_t;

  step_t step;
  step_t step_next;
  logic [2:0] step_count;                               // actions taken in the current step
  logic [1:0] baseline;
  logic [1:0] group;
  logic processing;
  logic [SLOT_W-1:0] current_slot;
  logic [EPOCH_W-1:0] current_epoch;
  logic [LEN_W-1:0] current_length;
  logic [7:0] cm_base;
  logic [7:0] at_base;
  logic last_write_done;

  assign processing = (step != STEP_IDLE);
  assign queue_pop = (step == STEP_IDLE) && (queue_count != 0);

  // READ DATA
  // A bank word is registered as it arrives and is taken one cycle later, so that the path from the bank through
  // the crossbar ends on a register and no adder or multiplexer of the loop sits on it.
  logic read_valid;
  logic [DATA_W-1:0] read_data;
  logic arrival_clk;
  logic [4:0] read_count;
  logic signed [19:0] master_i;
  logic signed [19:0] master_q;
  logic signed [19:0] early_i;
  logic signed [19:0] early_q;
  logic signed [19:0] late_i;
  logic signed [19:0] late_q;
  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [15:0] previous_costas;
  logic signed [15:0] previous_code;
  logic [31:0] master_rate;
  logic [31:0] code_rate;                               // updated in place
  logic [31:0] master_phase;
  logic [2:0][31:0] phase_difference;                   // slave minus master phase
  logic [2:0][19:0] slave_i;
  logic [2:0][19:0] slave_q;
  logic [11:0] slave_tangent_i;                         // held from word 1 until word 2 returns
  logic [20:0] residual_master_i;                       // prompts referred to the NCO phase
  logic [20:0] residual_master_q;
  logic [2:0][20:0] residual_slave_i;
  logic [2:0][20:0] residual_slave_q;
  logic [2:0][31:0] rate_difference;                    // slave minus master rate
  logic [2:0][31:0] reference;                          // updated in place

  // RESULTS
  logic signed [15:0] costas_error;
  logic signed [15:0] fll_error;
  logic signed [15:0] code_error;
  logic [2:0][15:0] residual;
  logic [22:0] reciprocal;
  logic signed [23:0] gain_product_a;
  logic signed [23:0] gain_product_b;
  logic [31:0] rate_new;
  logic [19:0] fraction;
  logic signed [19:0] delta;
  logic prompts_strong;
  logic master_strong;                                  // master prompt above the threshold

  // MULTIPLIER PIPELINE
  typedef enum logic [3:0] {
    DEST_X_LOAD,
    DEST_X_ADD,
    DEST_X_SUB,
    DEST_Y_LOAD,
    DEST_Y_ADD,
    DEST_Y_SUB,
    DEST_GAIN_A,
    DEST_GAIN_B,
    DEST_RATE_ADD,
    DEST_RATE_SUB,
    DEST_CODE_ADD,
    DEST_CODE_SUB,
    DEST_REF_HIGH,
    DEST_REF_LOW,
    DEST_LIMIT
  } dest_t;

  typedef struct packed {
    dest_t dest;
    logic [3:0] shift;
    logic [1:0] index;
  } tag_t;

  logic issue;
  logic signed [23:0] issue_a;
  logic signed [23:0] issue_b;
  tag_t issue_tag;
  logic mul_low;                                        // low half of b in the array
  logic mul_high;                                       // high half of b in the array
  logic mul_sum;
  logic mul_done;
  logic mul_accept;
  logic mul_empty;
  logic signed [23:0] mul_a;
  logic signed [23:0] mul_b;
  logic signed [12:0] mul_b_half;
  tag_t mul_tag0;
  tag_t mul_tag1;
  tag_t mul_tag2;
  logic signed [36:0] part;
  logic [36:0] part_sum;
  logic signed [47:0] product;

  assign mul_accept = !mul_low;
  assign mul_empty = !(mul_low || mul_high || mul_sum || mul_done);
  assign mul_b_half = mul_high ? 13'($signed(mul_b[23:12])) : {1'b0, mul_b[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_low <= 1'b0;
      mul_high <= 1'b0;
      mul_sum <= 1'b0;
      mul_done <= 1'b0;
    end else begin
      mul_low <= issue;
      mul_high <= mul_low;
      mul_sum <= mul_high;
      mul_done <= mul_sum;
    end
  end

  // radix-4 Booth rows of a times the half of b
  // A negative row is added inverted, and its carry-in bits are gathered into one extra row.
  always_comb begin
    logic [13:0] b_bits;
    logic [2:0] digit;
    logic [25:0] row;
    logic [36:0] carry_row;
    b_bits = {mul_b_half, 1'b0};
    part_sum = '0;
    carry_row = '0;
    for (int j = 0; j < 7; j++) begin
      if (j == 6) begin
        digit = {mul_b_half[12], mul_b_half[12], mul_b_half[11]};
      end else begin
        digit = b_bits[2*j +: 3];
      end
      case (digit)
        3'b001, 3'b010: row = 26'(mul_a);
        3'b011: row = 26'(mul_a) << 1;
        3'b100: row = ~(26'(mul_a) << 1);
        3'b101, 3'b110: row = ~26'(mul_a);
        default: row = '0;
      endcase
      carry_row[2 * j] = digit[2] && (digit != 3'b111);
      part_sum = part_sum + (37'($signed(row)) << (2 * j));
    end
    part_sum = part_sum + carry_row;
  end

  // One 24x13 array takes the low and then the high half of b, so a product can issue every other cycle.
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (free_clk),
    .enable      (unit_enable & issue),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (issue) begin
      mul_a <= issue_a;
      mul_b <= issue_b;
      mul_tag0 <= issue_tag;
    end
  end

  always_ff @(posedge clk) begin
    part <= part_sum;
    if (mul_high) begin
      mul_tag1 <= mul_tag0;
      product <= 48'(part);
    end
    if (mul_sum) begin
      mul_tag2 <= mul_tag1;
      product <= product + (48'(part) <<< 12);
    end
  end

  logic writeback_x;
  logic writeback_y;
  logic writeback_rate;
  logic writeback_code;
  logic writeback_reference;
  logic signed [23:0] term_shifted;
  logic [31:0] term;

  assign writeback_x = mul_done && ((mul_tag2.dest == DEST_X_LOAD) || (mul_tag2.dest == DEST_X_ADD)
                                 || (mul_tag2.dest == DEST_X_SUB));
  assign writeback_y = mul_done && ((mul_tag2.dest == DEST_Y_LOAD) || (mul_tag2.dest == DEST_Y_ADD)
                                 || (mul_tag2.dest == DEST_Y_SUB));
  // a weak master prompt leaves both rates as read
  assign writeback_rate = mul_done && master_strong
                       && ((mul_tag2.dest == DEST_RATE_ADD) || (mul_tag2.dest == DEST_RATE_SUB));
  assign writeback_code = mul_done && master_strong
                       && ((mul_tag2.dest == DEST_CODE_ADD) || (mul_tag2.dest == DEST_CODE_SUB));
  assign writeback_reference = mul_done && ((mul_tag2.dest == DEST_REF_HIGH) || (mul_tag2.dest == DEST_REF_LOW));
  assign term_shifted = $signed(product[47:24]) >>> mul_tag2.shift;
  assign term = 32'(term_shifted);

  // products taken on mul_done
  logic writeback_clk;

  clock_gate u_writeback_gate (
    .clk         (free_clk),
    .enable      (unit_enable & mul_done),
    .test_enable (scan_en),
    .gclk        (writeback_clk)
  );

  // ACCUMULATOR
  // Products, prompt loads and negations share one adder for each of x and y.
  logic signed [ACC_W-1:0] acc_x;
  logic signed [ACC_W-1:0] acc_y;
  logic [ACC_W-1:0] x_base;
  logic [ACC_W-1:0] x_operand;
  logic x_subtract;
  logic x_write;
  logic [ACC_W-1:0] y_base;
  logic [ACC_W-1:0] y_operand;
  logic y_subtract;
  logic y_write;
  logic cordic_negate;
  logic cordic_folding;
  logic cordic_scaling;
  logic acc_free;                                       // the CORDIC has taken its vector

  always_comb begin
    x_base = acc_x;
    x_operand = ACC_W'(product);
    x_subtract = 1'b0;
    x_write = 1'b0;
    y_base = acc_y;
    y_operand = ACC_W'(product);
    y_subtract = 1'b0;
    y_write = 1'b0;

    if (step == STEP_PROMPT) begin
      x_base = '0;
      x_operand = ACC_W'(master_i);
      x_write = 1'b1;
      y_base = '0;
      y_operand = ACC_W'(master_q);
      y_write = 1'b1;
    end else if (cordic_folding) begin
      x_base = '0;
      x_operand = acc_x;
      x_subtract = cordic_negate;
      x_write = 1'b1;
      y_base = '0;
      y_operand = acc_y;
      y_subtract = cordic_negate;
      y_write = 1'b1;
    end else if ((step == STEP_CODE_ABS) && mul_empty) begin
      x_base = '0;
      x_operand = acc_x;
      x_subtract = acc_x[ACC_W-1];
      x_write = 1'b1;
    end else begin
      x_write = writeback_x;
      x_subtract = (mul_tag2.dest == DEST_X_SUB);
      if (mul_tag2.dest == DEST_X_LOAD) begin
        x_base = '0;
      end
      y_write = writeback_y;
      y_subtract = (mul_tag2.dest == DEST_Y_SUB);
      if (mul_tag2.dest == DEST_Y_LOAD) begin
        y_base = '0;
      end
    end
  end

  logic accumulator_load;
  logic accumulator_clk;

  assign accumulator_load = cordic_scaling || x_write || y_write;

  clock_gate u_accumulator_gate (
    .clk         (free_clk),
    .enable      (unit_enable & accumulator_load),
    .test_enable (scan_en),
    .gclk        (accumulator_clk)
  );

  // The scaling shift bypasses the adder so that the fit test does not lengthen the adder path.
  always_ff @(posedge accumulator_clk) begin
    if (cordic_scaling) begin
      acc_x <= acc_x >>> 4;
      acc_y <= acc_y >>> 4;
    end else begin
      if (x_write) begin
        acc_x <= x_base + (x_subtract ? ~x_operand : x_operand) + ACC_W'(x_subtract);
      end
      if (y_write) begin
        acc_y <= y_base + (y_subtract ? ~y_operand : y_operand) + ACC_W'(y_subtract);
      end
    end
  end

  // CORDIC
  typedef enum logic [2:0] {
    CORDIC_IDLE,
    CORDIC_FOLD,
    CORDIC_SCALE,
    CORDIC_ITERATE,
    CORDIC_FINISH
  } cordic_state_t;

  typedef enum logic [2:0] {
    ANGLE_COSTAS,
    ANGLE_FLL,
    ANGLE_RESIDUAL1,
    ANGLE_RESIDUAL2,
    ANGLE_RESIDUAL3
  } angle_dest_t;

  cordic_state_t cordic_state;
  angle_dest_t cordic_dest;
  logic cordic_full;
  logic cordic_start;
  angle_dest_t cordic_start_dest;
  logic cordic_start_full;
  logic [3:0] cordic_step;
  logic signed [CORDIC_W-1:0] cordic_x;
  logic signed [CORDIC_W-1:0] cordic_y;
  logic signed [ANGLE_W-1:0] cordic_z;
  logic signed [CORDIC_W-1:0] cordic_x_shifted;
  logic signed [CORDIC_W-1:0] cordic_y_shifted;
  logic [15:0] cordic_table;
  logic scale_fits;
  logic [15:0] cordic_rounded;

  always_comb begin
    case (cordic_step)
      4'd0: cordic_table = 16'd32768;
      4'd1: cordic_table = 16'd19344;
      4'd2: cordic_table = 16'd10221;
      4'd3: cordic_table = 16'd5188;
      4'd4: cordic_table = 16'd2604;
      4'd5: cordic_table = 16'd1303;
      4'd6: cordic_table = 16'd652;
      4'd7: cordic_table = 16'd326;
      4'd8: cordic_table = 16'd163;
      4'd9: cordic_table = 16'd81;
      4'd10: cordic_table = 16'd41;
      4'd11: cordic_table = 16'd20;
      4'd12: cordic_table = 16'd10;
      4'd13: cordic_table = 16'd5;
      4'd14: cordic_table = 16'd3;
      default: cordic_table = 16'd1;
    endcase
  end

  assign cordic_folding = (cordic_state == CORDIC_FOLD);
  assign acc_free = (cordic_state != CORDIC_FOLD) && (cordic_state != CORDIC_SCALE);
  assign cordic_scaling = (cordic_state == CORDIC_SCALE) && !scale_fits;

  // The fold is decided at the start, so the vector must be complete when the CORDIC starts.
  always_ff @(posedge clk) begin
    if (cordic_start) begin
      if (cordic_start_full) begin
        cordic_negate <= acc_x[ACC_W-1];
      end else begin
        cordic_negate <= acc_x[ACC_W-1] || ((acc_x == '0) && acc_y[ACC_W-1]);
      end
    end
  end

  // scale test
  assign scale_fits = fits_scaled(acc_x) && fits_scaled(acc_y);

  function automatic logic fits_scaled(input logic signed [ACC_W-1:0] value);
    logic [ACC_W-1:0] folded;
    folded = value ^ {ACC_W{value[ACC_W-1]}};
    return folded[ACC_W-1:21] == '0;
  endfunction

  assign cordic_x_shifted = cordic_x >>> cordic_step;
  assign cordic_y_shifted = cordic_y >>> cordic_step;
  assign cordic_rounded = 16'((cordic_z + ANGLE_W'(2)) >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_state <= CORDIC_IDLE;
      cordic_step <= '0;
      cordic_dest <= ANGLE_COSTAS;
      cordic_full <= 1'b0;
    end else begin
      case (cordic_state)
        CORDIC_IDLE: begin
          if (cordic_start) begin
            cordic_state <= CORDIC_FOLD;
            cordic_dest <= cordic_start_dest;
            cordic_full <= cordic_start_full;
          end
        end
        CORDIC_FOLD: begin
          cordic_state <= CORDIC_SCALE;
        end
        CORDIC_SCALE: begin
          if (scale_fits) begin
            cordic_state <= CORDIC_ITERATE;
          end
          cordic_step <= '0;
        end
        CORDIC_ITERATE: begin
          cordic_step <= cordic_step + 4'd1;
          if (cordic_step == 4'd15) begin
            cordic_state <= CORDIC_FINISH;
          end
        end
        default: begin
          cordic_state <= CORDIC_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (cordic_state)
      CORDIC_FOLD: begin
        if (cordic_full && cordic_negate) begin
          cordic_z <= ANGLE_W'(1 << 17);
        end else begin
          cordic_z <= '0;
        end
      end
      CORDIC_SCALE: begin
        cordic_x <= acc_x[CORDIC_W-1:0];
        cordic_y <= acc_y[CORDIC_W-1:0];
      end
      CORDIC_ITERATE: begin
        if (cordic_y > 0) begin
          cordic_x <= cordic_x + cordic_y_shifted;
          cordic_y <= cordic_y - cordic_x_shifted;
          cordic_z <= cordic_z + ANGLE_W'(cordic_table);
        end else if (cordic_y < 0) begin
          cordic_x <= cordic_x - cordic_y_shifted;
          cordic_y <= cordic_y + cordic_x_shifted;
          cordic_z <= cordic_z - ANGLE_W'(cordic_table);
        end
      end
      default: begin
      end
    endcase
  end

  logic angle_load;
  logic angle_clk;

  assign angle_load = (cordic_state == CORDIC_FINISH);

  clock_gate u_angle_gate (
    .clk         (free_clk),
    .enable      (unit_enable & angle_load),
    .test_enable (scan_en),
    .gclk        (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    if (cordic_state == CORDIC_FINISH) begin
      case (cordic_dest)
        ANGLE_COSTAS: costas_error <= cordic_rounded;
        ANGLE_FLL: fll_error <= cordic_rounded;
        ANGLE_RESIDUAL1: residual[0] <= cordic_rounded;
        ANGLE_RESIDUAL2: residual[1] <= cordic_rounded;
        default: residual[2] <= cordic_rounded;
      endcase
    end
  end

  // DIVIDER
  // The divisor is held less one, so a step subtracts it with the inverted bits and no carry-in.
  logic divider_busy;
  logic divider_code;                                   // set for the code discriminator
  logic divider_negative;
  logic divider_finish;
  logic divider_idle;
  logic divider_start_code;
  logic [4:0] divider_count;
  logic [40:0] divider_remainder;
  logic [40:0] divider_divisor_less;
  logic [22:0] divider_quotient;
  logic [41:0] divider_doubled;
  logic [42:0] divider_difference;

  assign divider_doubled = {divider_remainder, 1'b0};
  assign divider_difference = {1'b0, divider_doubled} + {2'b11, ~divider_divisor_less};
  assign divider_idle = !divider_busy && !divider_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_busy <= 1'b0;
      divider_code <= 1'b0;
      divider_count <= '0;
      divider_finish <= 1'b0;
    end else begin
      divider_finish <= divider_busy && (divider_count == 5'd1);
      if (queue_pop) begin
        divider_busy <= 1'b1;
        divider_code <= 1'b0;
        divider_count <= 5'd24;
      end else if (divider_start_code) begin
        divider_busy <= 1'b1;
        divider_code <= 1'b1;
        divider_count <= 5'd14;
      end else if (divider_busy) begin
        divider_count <= divider_count - 5'd1;
        if (divider_count == 5'd1) begin
          divider_busy <= 1'b0;
        end
      end
    end
  end

  logic divider_load;
  logic divider_clk;

  assign divider_load = queue_pop || divider_start_code || !divider_idle;

  clock_gate u_divider_gate (
    .clk         (free_clk),
    .enable      (unit_enable & divider_load),
    .test_enable (scan_en),
    .gclk        (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (queue_pop) begin
      divider_remainder <= 41'd256;
      divider_divisor_less <= 41'(queue_length[queue_head] - LEN_W'(1));
      divider_quotient <= '0;
    end else if (divider_start_code) begin
      divider_remainder <= acc_x[40:0];
      divider_divisor_less <= acc_y[40:0];
      divider_quotient <= '0;
    end else if (divider_busy) begin
      if (!divider_difference[42]) begin
        divider_remainder <= divider_difference[40:0];
        divider_quotient <= {divider_quotient[21:0], 1'b1};
      end else begin
        divider_remainder <= divider_doubled[40:0];
        divider_quotient <= {divider_quotient[21:0], 1'b0};
      end
    end

    if (divider_finish && divider_code) begin
      code_error <= divider_negative ? -$signed(divider_quotient[15:0]) : $signed(divider_quotient[15:0]);
    end
    if (divider_finish && !divider_code) begin
      reciprocal <= divider_quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_CODE_ABS) begin
      divider_negative <= acc_x[ACC_W-1];
    end
  end

  // PROMPT STRENGTH
  logic signed [19:0] strength_i;
  logic signed [19:0] strength_q;
  logic [20:0] strength_sum;
  logic [15:0] strength_threshold;                      // lim * L / 1024
  logic strength_above;
  logic strength_load;
  logic strength_clk;

  // The sum is compared only in STEP_COSTAS, which always follows STEP_PROMPT, and in STEP_RES_MUL.
  // It is formed only in STEP_PROMPT and STEP_RES_MUL.
  assign strength_load = (step == STEP_PROMPT) || (step == STEP_RES_MUL);

  clock_gate u_strength_gate (
    .clk         (free_clk),
    .enable      (unit_enable & strength_load),
    .test_enable (scan_en),
    .gclk        (strength_clk)
  );

  always_ff @(posedge strength_clk) begin
    strength_sum <= (strength_i[19] ? -21'(strength_i) : 21'(strength_i))
                  + (strength_q[19] ? -21'(strength_q) : 21'(strength_q));
  end

  always_ff @(posedge writeback_clk) begin
    if (mul_done && (mul_tag2.dest == DEST_LIMIT)) begin
      strength_threshold <= product[25:10];
    end
  end

  assign strength_above = strength_sum > 21'(strength_threshold);

  // PREVIOUS PROMPT
  function automatic logic signed [15:0] quarter_toward_zero(input logic signed [19:0] value);
    logic [19:0] magnitude;
    logic [17:0] quarter;
    logic [14:0] clamped;
    magnitude = value[19] ? 20'(-value) : 20'(value);
    quarter = magnitude[19:2];
    clamped = (quarter > 18'd32767) ? 15'h7FFF : quarter[14:0];
    return value[19] ? -$signed({1'b0, clamped}) : $signed({1'b0, clamped});
  endfunction

  // UNWRAP
  logic [31:0] baseline_rate;
  logic [31:0] baseline_phase;
  logic [31:0] baseline_reference;
  logic [31:0] delta_wide;
  logic [31:0] reference_step;
  logic [31:0] single_difference;
  logic [31:0] single_difference_sum;
  logic [1:0] reference_index;
  logic [31:0] reference_addend;
  logic [31:0] reference_sum;
  logic reference_write;

  assign baseline_rate = rate_difference[baseline];
  assign baseline_phase = phase_difference[baseline];
  assign baseline_reference = reference[baseline];
  assign delta_wide = 32'(delta);
  assign reference_step = prompts_strong ? 32'($signed(delta_wide) >>> shift_r) : '0;
  assign single_difference_sum = baseline_reference + delta_wide;

  always_comb begin
    reference_index = baseline;
    reference_addend = reference_step;
    if (writeback_reference) begin
      reference_index = mul_tag2.index;
      reference_addend = (mul_tag2.dest == DEST_REF_HIGH) ? product[31:0] : product[43:12];
    end
  end

  assign reference_sum = reference[reference_index] + reference_addend;

  // ISSUE AND STEP CONTROL
  logic step_ready;
  logic last_action;
  logic reads_done;
  logic port_free;
  logic write_load;
  logic write_last;
  logic [BANK_W-1:0] write_bank;
  logic [ADDR_W-1:0] write_addr;
  logic [DATA_W-1:0] write_data;

  assign reads_done = (read_count == 5'(NUM_READS));
  assign port_free = !req_valid || req_ready;

  always_comb begin
    issue = 1'b0;
    issue_a = '0;
    issue_b = '0;
    issue_tag.dest = DEST_X_LOAD;
    issue_tag.shift = 4'd0;
    issue_tag.index = baseline;
    cordic_start = 1'b0;
    cordic_start_dest = ANGLE_COSTAS;
    cordic_start_full = 1'b0;
    divider_start_code = 1'b0;
    strength_i = master_i;
    strength_q = master_q;
    write_load = 1'b0;
    write_last = 1'b0;
    write_bank = BANK_AT;
    write_addr = ADDR_W'(at_base) + ADDR_W'(AT_BASELINE1) + ADDR_W'(baseline);
    write_data = {baseline_reference, single_difference};
    step_ready = 1'b0;
    last_action = 1'b0;
    step_next = step;

    case (step)
      // threshold product while the first read is on its way
      // Clearing step_count here also drops the count left by the baseline writes, which would repeat the FLL products.
      STEP_IDLE: begin
        issue = queue_pop;
        last_action = 1'b1;
        issue_a = 24'(strength_limit);
        issue_b = 24'(queue_length[queue_head]);
        issue_tag.dest = DEST_LIMIT;
        if (queue_count != 0) begin
          step_next = STEP_PROMPT;
        end
      end

      STEP_PROMPT: begin
        if ((read_count >= 5'd1) && mul_empty) begin
          step_next = STEP_COSTAS;
        end
      end

      STEP_COSTAS: begin
        cordic_start = 1'b1;
        step_next = STEP_FLL_MUL;
      end

      // dot and cross with the previous prompt
      STEP_FLL_MUL: begin
        step_ready = (read_count >= 5'd2) && acc_free;
        issue = step_ready && mul_accept;
        last_action = step_count == 3'd3;
        issue_a = step_count[0] ? 24'(previous_q) : 24'(previous_i);
        issue_b = (step_count[0] ^ step_count[1]) ? 24'(master_q) : 24'(master_i);
        case (step_count[1:0])
          2'd0: issue_tag.dest = DEST_X_LOAD;
          2'd1: issue_tag.dest = DEST_X_ADD;
          2'd2: issue_tag.dest = DEST_Y_LOAD;
          default: issue_tag.dest = DEST_Y_SUB;
        endcase
        if (issue && last_action) begin
          step_next = STEP_FLL;
        end
      end

      STEP_FLL: begin
        if (mul_empty && (cordic_state == CORDIC_IDLE)) begin
          cordic_start = 1'b1;
          cordic_start_dest = ANGLE_FLL;
          step_next = STEP_POWER_MUL;
        end
      end

      // early minus late power into x, early plus late into y
      STEP_POWER_MUL: begin
        step_ready = (read_count >= 5'd4) && acc_free;
        issue = step_ready && mul_accept;
        last_action = step_count == 3'd7;
        case (step_count[1:0])
          2'd0: issue_a = 24'(early_i);
          2'd1: issue_a = 24'(early_q);
          2'd2: issue_a = 24'(late_i);
          default: issue_a = 24'(late_q);
        endcase
        issue_b = issue_a;
        case (step_count)
          3'd0: issue_tag.dest = DEST_X_LOAD;
          3'd1: issue_tag.dest = DEST_X_ADD;
          3'd2: issue_tag.dest = DEST_X_SUB;
          3'd3: issue_tag.dest = DEST_X_SUB;
          3'd4: issue_tag.dest = DEST_Y_LOAD;
          default: issue_tag.dest = DEST_Y_ADD;
        endcase
        if (issue && last_action) begin
          step_next = STEP_CODE_ABS;
        end
      end

      STEP_CODE_ABS: begin
        if (mul_empty) begin
          step_next = STEP_CODE_DIV;
        end
      end

      STEP_CODE_DIV: begin
        if (divider_idle) begin
          divider_start_code = 1'b1;
          step_next = STEP_RES_MUL;
        end
      end

      // slave prompt times the conjugate of the master prompt, both referred to the NCO phase
      STEP_RES_MUL: begin
        step_ready = (read_count >= 5'(10 + 4 * baseline)) && acc_free;
        issue = step_ready && mul_accept;
        last_action = step_count == 3'd3;
        strength_i = slave_i[baseline];
        strength_q = slave_q[baseline];
        if (step_count[0] ^ step_count[1]) begin
          issue_a = 24'($signed(residual_slave_q[baseline]));
        end else begin
          issue_a = 24'($signed(residual_slave_i[baseline]));
        end
        issue_b = step_count[0] ? 24'($signed(residual_master_q)) : 24'($signed(residual_master_i));
        case (step_count[1:0])
          2'd0: issue_tag.dest = DEST_X_LOAD;
          2'd1: issue_tag.dest = DEST_X_ADD;
          2'd2: issue_tag.dest = DEST_Y_LOAD;
          default: issue_tag.dest = DEST_Y_SUB;
        endcase
        if (issue && last_action) begin
          step_next = STEP_RES;
        end
      end

      STEP_RES: begin
        if (mul_empty && (cordic_state == CORDIC_IDLE)) begin
          cordic_start = 1'b1;
          cordic_start_full = 1'b1;
          case (baseline)
            2'd0: cordic_start_dest = ANGLE_RESIDUAL1;
            2'd1: cordic_start_dest = ANGLE_RESIDUAL2;
            default: cordic_start_dest = ANGLE_RESIDUAL3;
          endcase
          if (baseline == 2'd2) begin
            step_next = STEP_GAIN_MUL;
          end else begin
            step_next = STEP_RES_MUL;
          end
        end
      end

      // discriminator times gain mantissa, two at a time
      STEP_GAIN_MUL: begin
        step_ready = divider_idle;
        issue = step_ready && mul_accept;
        last_action = step_count == 3'd1;
        if (step_count[0]) begin
          issue_tag.dest = DEST_GAIN_B;
        end else begin
          issue_tag.dest = DEST_GAIN_A;
        end
        case (group)
          2'd0: begin
            issue_a = step_count[0] ? 24'(previous_costas) : 24'(costas_error);
            issue_b = 24'(gain_p);
          end
          2'd1: begin
            issue_a = step_count[0] ? 24'(fll_error) : 24'(costas_error);
            issue_b = step_count[0] ? 24'(gain_f) : 24'(gain_i);
          end
          default: begin
            issue_a = step_count[0] ? 24'(previous_code) : 24'(code_error);
            issue_b = 24'(gain_c);
          end
        endcase
        if (issue && last_action) begin
          step_next = STEP_TERM_MUL;
        end
      end

      // gain products times the reciprocal of L
      STEP_TERM_MUL: begin
        step_ready = mul_empty || (step_count != 3'd0);
        issue = step_ready && mul_accept;
        last_action = step_count == 3'd1;
        issue_a = step_count[0] ? gain_product_b : gain_product_a;
        issue_b = 24'(reciprocal);
        case (group)
          2'd0: begin
            if (step_count[0]) begin
              issue_tag.dest = DEST_RATE_SUB;
            end else begin
              issue_tag.dest = DEST_RATE_ADD;
            end
            issue_tag.shift = shift_p;
          end
          2'd1: begin
            issue_tag.dest = DEST_RATE_ADD;
            issue_tag.shift = step_count[0] ? shift_f : shift_i;
          end
          default: begin
            if (step_count[0]) begin
              issue_tag.dest = DEST_CODE_SUB;
            end else begin
              issue_tag.dest = DEST_CODE_ADD;
            end
            issue_tag.shift = shift_c;
          end
        endcase
        if (issue && last_action) begin
          if (group == 2'd2) begin
            step_next = STEP_SHARE_MUL;
          end else begin
            step_next = STEP_GAIN_MUL;
          end
        end
      end

      // code share of the new and the old carrier rate
      STEP_SHARE_MUL: begin
        step_ready = mul_empty || (step_count != 3'd0);
        issue = step_ready && mul_accept;
        last_action = step_count == 3'd1;
        issue_a = step_count[0] ? 24'(master_rate[31:8]) : 24'(rate_new[31:8]);
        issue_b = SHARE_SCALE;
        if (step_count[0]) begin
          issue_tag.dest = DEST_CODE_SUB;
        end else begin
          issue_tag.dest = DEST_CODE_ADD;
        end
        if (issue && last_action) begin
          step_next = STEP_REF_MUL;
        end
      end

      // rate difference times L, upper and lower part
      STEP_REF_MUL: begin
        step_ready = reads_done;
        issue = step_ready && mul_accept;
        last_action = step_count[0] && (baseline == 2'd2);
        issue_b = 24'(current_length);
        if (step_count[0]) begin
          issue_a = 24'({12'd0, baseline_rate[11:0]});
          issue_tag.dest = DEST_REF_LOW;
        end else begin
          issue_a = 24'($signed(baseline_rate[31:12]));
          issue_tag.dest = DEST_REF_HIGH;
        end
        if (issue && last_action) begin
          step_next = STEP_WRITE_LOOP;
        end
      end

      STEP_WRITE_LOOP: begin
        step_ready = mul_empty && port_free;
        write_load = step_ready;
        last_action = step_count == 3'd1;
        write_bank = BANK_CM;
        if (step_count[0]) begin
          write_addr = ADDR_W'(cm_base + 8'(CM_LOOP));
          if (master_strong) begin
            write_data = {previous_q, previous_i, code_error, costas_error};
          end else begin
            write_data = {32'd0, previous_code, previous_costas};
          end
        end else begin
          write_addr = ADDR_W'(cm_base + 8'(CM_RATE));
          write_data = {rate_new, code_rate};
        end
        if (write_load && last_action) begin
          step_next = STEP_FRACTION;
        end
      end

      STEP_FRACTION: begin
        if (cordic_state == CORDIC_IDLE) begin
          step_next = STEP_DELTA;
        end
      end

      STEP_DELTA: begin
        step_next = STEP_UPDATE;
      end

      STEP_UPDATE: begin
        step_next = STEP_WRITE_BASELINE;
      end

      STEP_WRITE_BASELINE: begin
        write_load = port_free;
        if (port_free) begin
          if (baseline == 2'd2) begin
            step_next = STEP_WRITE_RESIDUAL;
          end else begin
            step_next = STEP_FRACTION;
          end
        end
      end

      STEP_WRITE_RESIDUAL: begin
        write_load = port_free;
        write_last = 1'b1;
        write_addr = ADDR_W'(at_base + 8'(AT_RESIDUAL));
        write_data = {15'd0, prompts_strong, residual[2], residual[1], residual[0]};
        if (port_free) begin
          step_next = STEP_FINISH;
        end
      end

      STEP_FINISH: begin
        if (last_write_done) begin
          step_next = STEP_IDLE;
        end
      end

      default: begin
        step_next = STEP_IDLE;
      end
    endcase
  end

  // SEQUENCER
  logic step_action;

  assign step_action = issue || write_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      step_count <= '0;
      baseline <= '0;
      group <= '0;
    end else begin
      step <= step_next;

      if (step_action && last_action) begin
        step_count <= '0;
      end else if (step_action) begin
        step_count <= step_count + 3'd1;
      end

      if (queue_pop) begin
        baseline <= '0;
        group <= '0;
      end else if ((step == STEP_RES) && (step_next != STEP_RES)) begin
        baseline <= (baseline == 2'd2) ? 2'd0 : baseline + 2'd1;
      end else if ((step == STEP_REF_MUL) && issue && step_count[0]) begin
        baseline <= (baseline == 2'd2) ? 2'd0 : baseline + 2'd1;
      end else if ((step == STEP_WRITE_BASELINE) && port_free) begin
        baseline <= (baseline == 2'd2) ? 2'd0 : baseline + 2'd1;
      end

      if ((step == STEP_TERM_MUL) && issue && last_action) begin
        group <= group + 2'd1;
      end
    end
  end

  logic current_clk;

  clock_gate u_current_gate (
    .clk         (free_clk),
    .enable      (unit_enable & queue_pop),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot <= '0;
      current_epoch <= '0;
      current_length <= '0;
      cm_base <= '0;
      at_base <= '0;
    end else if (queue_pop) begin
      current_slot <= queue_slot[queue_head];
      current_epoch <= queue_epoch[queue_head];
      current_length <= queue_length[queue_head];
      cm_base <= 8'({queue_slot[queue_head], 3'd0} - 9'(queue_slot[queue_head]));
      at_base <= {queue_slot[queue_head], 2'd0} + {1'b0, queue_slot[queue_head], 1'b0};
    end
  end

  // DATAPATH REGISTERS
  logic previous_load;
  logic reference_load;
  logic rate_load;
  logic unwrap_load;
  logic read_clk;
  logic previous_clk;
  logic reference_clk;
  logic rate_clk;
  logic unwrap_clk;

  assign previous_load = read_valid || (step == STEP_FLL);
  assign reference_load = read_valid || reference_write;
  assign rate_load = read_valid || writeback_code || writeback_rate || (step == STEP_GAIN_MUL);
  assign unwrap_load = (step == STEP_FRACTION) || (step == STEP_DELTA) || (step == STEP_UPDATE);

  clock_gate u_arrival_gate (
    .clk         (free_clk),
    .enable      (unit_enable & rsp_valid),
    .test_enable (scan_en),
    .gclk        (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    read_data <= rsp_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rsp_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (free_clk),
    .enable      (unit_enable & read_valid),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  clock_gate u_previous_gate (
    .clk         (free_clk),
    .enable      (unit_enable & previous_load),
    .test_enable (scan_en),
    .gclk        (previous_clk)
  );

  clock_gate u_reference_gate (
    .clk         (free_clk),
    .enable      (unit_enable & reference_load),
    .test_enable (scan_en),
    .gclk        (reference_clk)
  );

  clock_gate u_rate_gate (
    .clk         (free_clk),
    .enable      (unit_enable & rate_load),
    .test_enable (scan_en),
    .gclk        (rate_clk)
  );

  clock_gate u_unwrap_gate (
    .clk         (free_clk),
    .enable      (unit_enable & unwrap_load),
    .test_enable (scan_en),
    .gclk        (unwrap_clk)
  );

  // A dumped tangent sum is read at the middle of its truncation step, in prompt units. The middle has no bias,
  // and a sum negated by a data bit then reads exactly negated.
  function automatic logic [20:0] master_tangent_value(input logic [15:0] field);
    return 21'($signed({field, 1'b1}));
  endfunction

  function automatic logic [20:0] slave_tangent_value(input logic [11:0] field);
    return 21'($signed({field, 5'b10000}));
  endfunction

  // A prompt is referred to its NCO phase by adding or taking off the other component's tangent sum. A
  // correlator dump needs 18 bits for it, but every 20-bit prompt word is taken exactly.
  function automatic logic [20:0] referred(input logic [19:0] prompt, input logic [20:0] tangent, input logic negate);
    logic [20:0] extended;
    extended = {prompt[19], prompt};
    return negate ? extended - tangent : extended + tangent;
  endfunction

  // read words
  always_ff @(posedge read_clk) begin
    if (read_valid) begin
      case (read_count)
        5'd0: begin
          master_i <= read_data[19:0];
          master_q <= read_data[51:32];
        end
        5'd2: begin
          early_i <= read_data[19:0];
          early_q <= read_data[51:32];
        end
        5'd3: begin
          late_i <= read_data[19:0];
          late_q <= read_data[51:32];
        end
        5'd4: begin
          master_rate <= read_data[63:32];
        end
        5'd5: begin
          master_phase <= read_data[63:32];
        end
        5'd6: begin
          residual_master_i <= referred(master_i, master_tangent_value(read_data[63:48]), 1'b0);
          residual_master_q <= referred(master_q, master_tangent_value(read_data[47:32]), 1'b1);
        end
        5'd7: phase_difference[0] <= read_data[31:0] - master_phase;
        5'd8: begin
          slave_i[0] <= read_data[19:0];
          slave_tangent_i <= read_data[31:20];
        end
        5'd9: begin
          slave_q[0] <= read_data[19:0];
          residual_slave_i[0] <= referred(slave_i[0], slave_tangent_value(read_data[31:20]), 1'b0);
          residual_slave_q[0] <= referred(read_data[19:0], slave_tangent_value(slave_tangent_i), 1'b1);
        end
        5'd10: rate_difference[0] <= read_data[31:0] - master_rate;
        5'd11: phase_difference[1] <= read_data[31:0] - master_phase;
        5'd12: begin
          slave_i[1] <= read_data[19:0];
          slave_tangent_i <= read_data[31:20];
        end
        5'd13: begin
          slave_q[1] <= read_data[19:0];
          residual_slave_i[1] <= referred(slave_i[1], slave_tangent_value(read_data[31:20]), 1'b0);
          residual_slave_q[1] <= referred(read_data[19:0], slave_tangent_value(slave_tangent_i), 1'b1);
        end
        5'd14: rate_difference[1] <= read_data[31:0] - master_rate;
        5'd15: phase_difference[2] <= read_data[31:0] - master_phase;
        5'd16: begin
          slave_i[2] <= read_data[19:0];
          slave_tangent_i <= read_data[31:20];
        end
        5'd17: begin
          slave_q[2] <= read_data[19:0];
          residual_slave_i[2] <= referred(slave_i[2], slave_tangent_value(read_data[31:20]), 1'b0);
          residual_slave_q[2] <= referred(read_data[19:0], slave_tangent_value(slave_tangent_i), 1'b1);
        end
        5'd18: rate_difference[2] <= read_data[31:0] - master_rate;
        default: begin
        end
      endcase
    end
  end

  // loop state word
  always_ff @(posedge previous_clk) begin
    if (read_valid && (read_count == 5'd1)) begin
      previous_costas <= read_data[15:0];
      previous_code <= read_data[31:16];
      previous_i <= read_data[47:32];
      previous_q <= read_data[63:48];
    end

    // the prompt kept for the next epoch replaces the one the FLL products have taken
    if (step == STEP_FLL) begin
      previous_i <= quarter_toward_zero(master_i);
      previous_q <= quarter_toward_zero(master_q);
    end
  end

  // unwrap references
  always_ff @(posedge reference_clk) begin
    if (read_valid) begin
      case (read_count)
        5'd19: reference[0] <= read_data[63:32];
        5'd20: reference[1] <= read_data[63:32];
        5'd21: reference[2] <= read_data[63:32];
        default: begin
        end
      endcase
    end else if (reference_write) begin
      reference[reference_index] <= reference_sum;
    end
  end

  // loop filter rates
  always_ff @(posedge rate_clk) begin
    // the code rate is read once and then only updated
    if (read_valid && (read_count == 5'd4)) begin
      code_rate <= read_data[31:0];
    end else if (writeback_code) begin
      code_rate <= code_rate + ((mul_tag2.dest == DEST_CODE_SUB) ? ~term : term)
                 + 32'(mul_tag2.dest == DEST_CODE_SUB);
    end

    if ((step == STEP_GAIN_MUL) && (group == 2'd0) && (step_count == 3'd0)) begin
      rate_new <= master_rate;
    end else if (writeback_rate) begin
      rate_new <= rate_new + ((mul_tag2.dest == DEST_RATE_SUB) ? ~term : term)
                + 32'(mul_tag2.dest == DEST_RATE_SUB);
    end
  end

  always_ff @(posedge writeback_clk) begin
    if (mul_done && (mul_tag2.dest == DEST_GAIN_A)) begin
      gain_product_a <= product[23:0];
    end
    if (mul_done && (mul_tag2.dest == DEST_GAIN_B)) begin
      gain_product_b <= product[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_COSTAS) begin
      master_strong <= strength_above;
      prompts_strong <= strength_above;
    end else if ((step == STEP_RES_MUL) && (step_count == 3'd1)) begin
      prompts_strong <= prompts_strong && strength_above;
    end
  end

  // single difference
  always_ff @(posedge unwrap_clk) begin
    if (step == STEP_FRACTION) begin
      fraction <= baseline_phase[31:12] + {residual[baseline], 4'd0};
    end
    if (step == STEP_DELTA) begin
      delta <= fraction - baseline_reference[19:0];
    end
    if (step == STEP_UPDATE) begin
      single_difference <= single_difference_sum;
    end
  end

  assign reference_write = writeback_reference || (step == STEP_UPDATE);

  // REQUESTS
  logic [4:0] request_index;
  logic request_is_last;
  logic read_load;
  logic [BANK_W-1:0] read_bank;
  logic [ADDR_W-1:0] read_addr;
  logic [4:0] slave_read;
  logic write_step;
  logic write_clk;

  assign slave_read = request_index - 5'd7;
  assign read_load = processing && (request_index < 5'(NUM_READS)) && port_free;
  assign last_write_done = request_is_last && req_valid && req_ready;

  always_comb begin
    read_bank = BANK_CM;
    read_addr = ADDR_W'(cm_base);
    case (request_index)
      5'd0: read_addr = ADDR_W'(cm_base + 8'(CM_DUMP_P));
      5'd1: read_addr = ADDR_W'(cm_base + 8'(CM_LOOP));
      5'd2: read_addr = ADDR_W'(cm_base + 8'(CM_DUMP_E));
      5'd3: read_addr = ADDR_W'(cm_base + 8'(CM_DUMP_L));
      5'd4: read_addr = ADDR_W'(cm_base + 8'(CM_RATE));
      5'd5: read_addr = ADDR_W'(cm_base + 8'(CM_PHASE));
      5'd6: read_addr = ADDR_W'(cm_base + 8'(CM_CODE_GEN));
      5'd19, 5'd20, 5'd21: begin
        read_bank = BANK_AT;
        read_addr = ADDR_W'(at_base) + ADDR_W'(AT_BASELINE1) + ADDR_W'(request_index - 5'd19);
      end
      default: begin
        read_bank = BANK_W'(BANK_CS1 + BANK_W'(slave_read[4:2]));
        read_addr = ADDR_W'(cm_base + 8'(slave_read[1:0]));
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_bank <= '0;
      req_addr <= '0;
      request_index <= '0;
      request_is_last <= 1'b0;
      read_count <= '0;
    end else begin
      if (read_load) begin
        req_valid <= 1'b1;
        req_write <= 1'b0;
        req_bank <= read_bank;
        req_addr <= read_addr;
        request_index <= request_index + 5'd1;
      end else if (write_load) begin
        req_valid <= 1'b1;
        req_write <= 1'b1;
        req_bank <= write_bank;
        req_addr <= write_addr;
        request_is_last <= write_last;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end

      if (queue_pop) begin
        request_index <= '0;
        request_is_last <= 1'b0;
        read_count <= '0;
      end else if (read_valid) begin
        read_count <= read_count + 5'd1;
      end
    end
  end

  // The write data gate opens on the write steps rather than on write_load, because write_load waits
  // for req_ready, which arrives too late in the cycle for a gate enable.
  assign write_step = (step == STEP_WRITE_LOOP) || (step == STEP_WRITE_BASELINE)
                    || (step == STEP_WRITE_RESIDUAL);

  clock_gate u_write_gate (
    .clk         (free_clk),
    .enable      (unit_enable & write_step),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= '0;
    end else if (!read_load && write_load) begin
      req_wdata <= write_data;
    end
  end

  // SLOT EVENTS
  logic [NUM_SLOTS-1:0] busy_set;
  logic [NUM_SLOTS-1:0] busy_clear;
  logic slot_update;
  logic slot_clk;

  always_comb begin
    busy_set = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      busy_set = busy_set | (push_accept[e] ? NUM_SLOTS'(1) << dump_slot[e] : '0);
    end
    busy_clear = last_write_done ? NUM_SLOTS'(1) << current_slot : '0;
  end

  // The gate opens on the pending last write instead of last_write_done, which waits for req_ready.
  assign slot_update = (|push_accept) || (request_is_last && req_valid);

  clock_gate u_slot_gate (
    .clk         (free_clk),
    .enable      (unit_enable & slot_update),
    .test_enable (scan_en),
    .gclk        (slot_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done_valid <= 1'b0;
    end else begin
      slot_done_valid <= last_write_done;
    end
  end

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_done_slot <= '0;
      slot_busy <= '0;
    end else begin
      if (last_write_done) begin
        slot_done_slot <= current_slot;
      end
      slot_busy <= (slot_busy & ~busy_clear) | busy_set;
    end
  end

  // OVERRUN
  logic overrun_event;
  logic [SLOT_W-1:0] overrun_event_slot;

  always_comb begin
    overrun_event = 1'b0;
    overrun_event_slot = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (push_drop[e]) begin
        overrun_event = 1'b1;
        overrun_event_slot = dump_slot[e];
      end
    end
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (load_valid[e] && slot_busy[load_slot[e]]) begin
        overrun_event = 1'b1;
        overrun_event_slot = load_slot[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      overrun_slot <= '0;
    end else begin
      overrun <= overrun_event;
      if (overrun_event) begin
        overrun_slot <= overrun_event_slot;
      end
    end
  end

  // EPOCH DONE
  logic [NUM_ENGINES-1:0] reported;
  logic [NUM_ENGINES-1:0][EPOCH_W-1:0] reported_number;
  logic [LEN_W-1:0] last_length;
  logic all_reported;
  logic epoch_pending;
  logic epoch_complete;
  logic epoch_load;
  logic epoch_clk;

  always_comb begin
    all_reported = &reported;
    for (int e = 1; e < NUM_ENGINES; e++) begin
      if (reported_number[e] != reported_number[0]) begin
        all_reported = 1'b0;
      end
    end
    epoch_pending = processing && (current_epoch == reported_number[0]);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if ((3'(2'(i - int'(queue_head))) < queue_count) && (queue_epoch[i] == reported_number[0])) begin
        epoch_pending = 1'b1;
      end
    end
  end

  assign epoch_complete = all_reported && !epoch_pending;
  assign epoch_load = (|engine_epoch_done) || epoch_complete;

  clock_gate u_epoch_gate (
    .clk         (free_clk),
    .enable      (unit_enable & epoch_load),
    .test_enable (scan_en),
    .gclk        (epoch_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported <= '0;
      epoch_done_valid <= 1'b0;
    end else begin
      epoch_done_valid <= epoch_complete;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (engine_epoch_done[e]) begin
          reported[e] <= 1'b1;
        end else if (epoch_complete) begin
          reported[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge epoch_clk or negedge rst_n) begin
    if (!rst_n) begin
      reported_number <= '0;
      epoch_done_number <= '0;
      epoch_done_length <= '0;
    end else begin
      if (epoch_complete) begin
        epoch_done_number <= reported_number[0];
        epoch_done_length <= last_length;
      end
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (engine_epoch_done[e]) begin
          reported_number[e] <= engine_epoch_number[e];
        end
      end
    end
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_length <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (push_accept[e]) begin
          last_length <= dump_length[e];
        end
      end
    end
  end

  assign active = processing || (queue_count != 0) || all_reported
                || slot_done_valid || epoch_done_valid || overrun;

endmodule
