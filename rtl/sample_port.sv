// Captures antenna samples, crosses them to the core clock and writes the epoch banks.
module sample_port
  import durazno_pkg::*;
(
  // SAMPLE DOMAIN
  input  logic smp_clk,                                 // after the test clock mux
  input  logic rst_n_pin,                               // chip reset as it comes from the pad
  input  logic test_mode,
  input  logic [SAMPLE_W-1:0] smp_sample,
  output logic epoch_stb,

  // CORE DOMAIN
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,                                   // chip reset, synchronized
  input  logic core_rst_n,                              // core datapath reset, synchronized

  // HOST CONTROLS
  input  logic smp_reset,                               // CONTROL.SMP_RESET
  input  logic [LEN_W-1:0] epoch_len,
  input  logic epoch_len_write,                         // pulse on a write of EPOCH_LEN

  // EPOCHS
  output logic epoch_valid,                             // pulse: an epoch is complete in its pair
  output logic epoch_pair,
  output logic [LEN_W-1:0] epoch_length,
  output logic [EPOCH_W-1:0] epoch_number,
  input  logic [NUM_ENGINES-1:0] engine_done,
  input  logic [NUM_ENGINES-1:0] engine_done_pair,

  // STATUS
  output logic epoch_open,                              // pulse on every sample-0 tag taken
  output logic epoch_drop,                              // pulse on every dropped epoch
  output logic [31:0] epoch_count,
  output logic [15:0] drop_count,
  output logic [LEN_W-1:0] sample_index,

  // CROSSBAR
  output logic req_valid,
  output logic req_write,
  output logic [BANK_W-1:0] req_bank,
  output logic [ADDR_W-1:0] req_addr,
  output logic [DATA_W-1:0] req_wdata,
  input  logic req_ready
);

  // Epoch lengths are multiples of 8, so only bits [13:3] are carried.
  localparam int STEP_W = LEN_W - 3;
  localparam int DEPTH_W = 3;
  localparam int ENTRY_W = 2 + STEP_W + SAMPLE_W;

  // SAMPLE DOMAIN RESETS
  logic smp_hold_rst_n;                                 // chip reset only
  logic smp_run_rst_n;                                  // chip reset or SMP_RESET
  logic smp_run_rst_n_async;

  reset_synchronizer u_smp_hold_reset (
    .clk         (smp_clk),
    .rst_n_async (rst_n_pin),
    .test_mode   (test_mode),
    .rst_n       (smp_hold_rst_n)
  );

  // SMP_RESET is a register output, so the AND cannot glitch. It is masked in test mode so that scan shift cannot reset the sample domain.
  assign smp_run_rst_n_async = rst_n_pin & ~(smp_reset & ~test_mode);

  reset_synchronizer u_smp_run_reset (
    .clk         (smp_clk),
    .rst_n_async (smp_run_rst_n_async),
    .test_mode   (test_mode),
    .rst_n       (smp_run_rst_n)
  );

  // LENGTH HANDSHAKE, CORE SIDE
  logic length_toggle;
  logic length_pending;
  logic [STEP_W-1:0] length_held;
  logic length_ack_sync;
  logic length_free;
  logic length_clk;

  assign length_free = (length_toggle == length_ack_sync);

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (length_pending | epoch_len_write),
    .test_enable (scan_en),
    .gclk        (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_toggle <= 1'b0;
      length_pending <= 1'b0;
      length_held <= EPOCH_LEN_RESET[LEN_W-1:3];
    end else if (length_free && (length_pending || epoch_len_write)) begin
      length_toggle <= ~length_toggle;
      length_pending <= 1'b0;
      length_held <= epoch_len[LEN_W-1:3];
    end else if (epoch_len_write) begin
      length_pending <= 1'b1;
    end
  end

  // LENGTH HANDSHAKE, SAMPLE SIDE
  logic length_request_sync;
  logic length_seen;
  logic [STEP_W-1:0] received_length;

  synchronizer #(
    .WIDTH (1)
  ) u_length_request_sync (
    .clk   (smp_clk),
    .rst_n (smp_hold_rst_n),
    .d     (length_toggle),
    .q     (length_request_sync)
  );

  always_ff @(posedge smp_clk or negedge smp_hold_rst_n) begin
    if (!smp_hold_rst_n) begin
      length_seen <= 1'b0;
      received_length <= EPOCH_LEN_RESET[LEN_W-1:3];
    end else if (length_request_sync != length_seen) begin
      length_seen <= length_request_sync;
      received_length <= length_held;
    end
  end

  synchronizer #(
    .WIDTH (1)
  ) u_length_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (length_seen),
    .q     (length_ack_sync)
  );

  // CAPTURE AND SAMPLE COUNTER
  logic [SAMPLE_W-1:0] capture;
  logic capture_valid;
  logic [LEN_W-1:0] sample_count;
  logic [LEN_W-1:0] sample_next;
  logic [STEP_W-1:0] active_length;
  logic epoch_start;

  assign sample_next = sample_count + 1'b1;
  assign epoch_start = !capture_valid || (sample_next == {active_length, 3'b000});

  always_ff @(posedge smp_clk or negedge smp_run_rst_n) begin
    if (!smp_run_rst_n) begin
      capture <= '0;
      capture_valid <= 1'b0;
      sample_count <= '0;
      active_length <= EPOCH_LEN_RESET[LEN_W-1:3];
      epoch_stb <= 1'b0;
    end else begin
      capture <= smp_sample;
      capture_valid <= 1'b1;
      if (epoch_start) begin
        sample_count <= '0;
        active_length <= received_length;
        epoch_stb <= 1'b1;
      end else begin
        sample_count <= sample_next;
        epoch_stb <= 1'b0;
      end
    end
  end

  // FIFO WRITE SIDE
  // An entry is written on every sample edge, valid or not. The pointer therefore never depends on a register that SMP_RESET clears asynchronously.
  logic [ENTRY_W-1:0] fifo [2**DEPTH_W];
  logic [DEPTH_W:0] write_bin;
  logic [DEPTH_W:0] write_gray;
  logic [DEPTH_W:0] write_bin_next;

  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge smp_clk or negedge smp_hold_rst_n) begin
    if (!smp_hold_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge smp_clk) begin
    fifo[write_bin[DEPTH_W-1:0]] <= {capture_valid, epoch_stb, active_length, capture};
  end

  // FIFO READ SIDE
  logic [DEPTH_W:0] write_gray_sync;
  logic [DEPTH_W:0] write_sync_bin;
  logic [DEPTH_W:0] read_bin;
  logic [DEPTH_W:0] read_gray;
  logic [DEPTH_W:0] read_bin_next;
  logic take;
  logic read_clk;

  synchronizer #(
    .WIDTH (DEPTH_W + 1)
  ) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  always_comb begin
    write_sync_bin[DEPTH_W] = write_gray_sync[DEPTH_W];
    for (int i = DEPTH_W - 1; i >= 0; i--) begin
      write_sync_bin[i] = write_sync_bin[i+1] ^ write_gray_sync[i];
    end
  end

  assign read_bin_next = read_bin + 1'b1;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (take | ~core_rst_n),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // CORE_RESET moves the read pointer onto the write pointer, which empties the FIFO without a pointer jump.
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (!core_rst_n) begin
      read_bin <= write_sync_bin;
      read_gray <= write_gray_sync;
    end else if (take) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // HEAD ENTRY
  logic head_present;
  logic head_valid;
  logic head_tag;
  logic [STEP_W-1:0] head_length;
  logic [SAMPLE_W-1:0] head_sample;

  assign head_present = (read_gray != write_gray_sync);
  assign {head_valid, head_tag, head_length, head_sample} = fifo[read_bin[DEPTH_W-1:0]];

  // Entries wait while a word is offered, so the word register stays stable and an announcement never meets a tag.
  assign take = head_present && core_rst_n && !req_valid;

  // EPOCH POSITION
  logic in_epoch;
  logic dropping;
  logic pair;
  logic [STEP_W-1:0] current_length;
  logic second_half;
  logic [ADDR_W+1:0] position;                          // sample within its half
  logic [ADDR_W-1:0] last_word;
  logic at_last_word;
  logic half_end;
  logic epoch_end;
  logic [ADDR_W+1:0] position_next;
  logic second_half_next;
  logic [1:0] lane;

  assign last_word = ADDR_W'(current_length - 1'b1);
  assign at_last_word = (position[ADDR_W+1:2] == last_word);
  assign half_end = at_last_word && (position[1:0] == 2'd3);
  assign epoch_end = second_half && at_last_word && (position[1:0] == 2'd2);
  assign position_next = half_end ? '0 : position + 1'b1;
  assign second_half_next = second_half | half_end;
  assign lane = position_next[1:0];

  // PAIR STATE
  logic [1:0] pair_busy;
  logic req_last;
  logic announce;

  assign announce = req_valid && req_ready && req_last;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic busy;
    logic [NUM_ENGINES-1:0] done_seen;
    logic [NUM_ENGINES-1:0] done_now;
    logic free_now;

    assign done_now = done_seen | (engine_done & (p == 0 ? ~engine_done_pair : engine_done_pair));
    assign free_now = busy && (&done_now);

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        busy <= 1'b0;
        done_seen <= '0;
      end else if (free_now) begin
        busy <= 1'b0;
        done_seen <= '0;
      end else if (announce && (pair == p)) begin
        busy <= 1'b1;
      end else if (busy) begin
        done_seen <= done_now;
      end
    end

    assign pair_busy[p] = busy;
  end

  // SAMPLE INTAKE
  // Besides a taken entry, the gate opens while req_valid or the strobes still have to fall.
  logic intake_clk;

  assign req_write = 1'b1;

  clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (take | req_valid | epoch_open),
    .test_enable (scan_en),
    .gclk        (intake_clk)
  );

  always_ff @(posedge intake_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_epoch <= 1'b0;
      dropping <= 1'b0;
      current_length <= EPOCH_LEN_RESET[LEN_W-1:3];
      second_half <= 1'b0;
      position <= '0;
      sample_index <= '0;
      epoch_open <= 1'b0;
      epoch_drop <= 1'b0;
      req_valid <= 1'b0;
      req_last <= 1'b0;
      req_bank <= BANK_EB0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      epoch_open <= 1'b0;
      epoch_drop <= 1'b0;

      if (req_valid && req_ready) begin
        req_valid <= 1'b0;
      end

      if (take && head_valid) begin
        if (head_tag) begin
          in_epoch <= 1'b1;
          current_length <= head_length;
          second_half <= 1'b0;
          position <= '0;
          sample_index <= '0;
          epoch_open <= 1'b1;
          req_wdata[SAMPLE_W-1:0] <= head_sample;
          if (pair_busy[pair]) begin
            dropping <= 1'b1;
            epoch_drop <= 1'b1;
          end else begin
            dropping <= 1'b0;
          end
        end else if (in_epoch) begin
          second_half <= second_half_next;
          position <= position_next;
          sample_index <= sample_index + 1'b1;
          if (epoch_end) begin
            in_epoch <= 1'b0;
          end
          if (!dropping) begin
            // Constant lane positions: a variable part-select here comes out of Yosys as an indexed select with a
            // negative base, which Verilator reads as zero, so the mutant and netlist benches would see empty lanes.
            for (int index = 0; index < 4; index++) begin
              if (lane == 2'(index)) begin
                req_wdata[SAMPLE_W*index +: SAMPLE_W] <= head_sample;
              end
            end
            if (lane == 2'd3) begin
              req_valid <= 1'b1;
              req_last <= epoch_end;
              req_bank <= BANK_EB0 + {2'b00, pair, second_half_next};
              req_addr <= position_next[ADDR_W+1:2];
            end
          end
        end
      end
    end
  end

  // EPOCH COUNTS
  // The counts see rst_n only. Numbers then keep rising across CORE_RESET, so a slave rate tag written before it can never match a later epoch early.
  // They step one cycle after the tag, which keeps the 32-bit increment off the FIFO read path.
  logic tag_counted;
  logic drop_counted;
  logic count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_counted <= 1'b0;
      drop_counted <= 1'b0;
    end else begin
      tag_counted <= take && head_valid && head_tag;
      drop_counted <= take && head_valid && head_tag && pair_busy[pair];
    end
  end

  // A drop is counted only together with its tag.
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (tag_counted),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_count <= '0;
      drop_count <= '0;
    end else begin
      if (tag_counted) begin
        epoch_count <= epoch_count + 1'b1;
      end
      if (drop_counted) begin
        drop_count <= drop_count + 1'b1;
      end
    end
  end

  // ANNOUNCEMENT
  // The gate opens whenever the last word is offered, whether or not it is taken, to keep the crossbar grant off
  // the enable.
  logic announce_clk;

  clock_gate u_announce_gate (
    .clk         (clk),
    .enable      ((req_valid & req_last) | epoch_valid),
    .test_enable (scan_en),
    .gclk        (announce_clk)
  );

  always_ff @(posedge announce_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair <= 1'b0;
      epoch_valid <= 1'b0;
      epoch_pair <= 1'b0;
      epoch_length <= EPOCH_LEN_RESET;
      epoch_number <= '0;
    end else begin
      epoch_valid <= announce;
      if (announce) begin
        pair <= ~pair;
        epoch_pair <= pair;
        epoch_length <= {current_length, 3'b000};
        epoch_number <= epoch_count[EPOCH_W-1:0];
      end
    end
  end

endmodule
