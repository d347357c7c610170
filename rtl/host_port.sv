// SPI slave, host registers, bank access, interrupt and PPS time tag.
module host_port
  import durazno_pkg::*;
(
  // SPI DOMAIN
  input  logic spi_sck,                                 // after the test clock mux
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic test_mode,

  // CORE DOMAIN
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,                                   // chip reset, synchronized
  input  logic core_rst_n,                              // core datapath reset, synchronized
  input  logic pps,                                     // raw pad input
  output logic irq,

  // CONTROLS
  output logic smp_reset,
  output logic core_reset,                              // CORE_RESET, held for CORE_RESET_CYCLES
  output logic att_enable,
  output logic [NUM_SLOTS-1:0] slot_enable,
  output logic [LEN_W-1:0] epoch_len,
  output logic epoch_len_write,
  output logic [15:0] filter_interval,
  output logic [63:0] loop_gain,
  output logic [63:0] aiding_gain,

  // STATUS
  input  logic epoch_open,
  input  logic epoch_drop,
  input  logic [31:0] epoch_count,
  input  logic [15:0] drop_count,
  input  logic [LEN_W-1:0] sample_index,
  input  logic [NUM_SLOTS-1:0] slot_busy,
  input  logic att_busy,
  input  logic epoch_complete,
  input  logic [EPOCH_W-1:0] epoch_complete_number,
  input  logic filter_done,
  input  logic overrun,
  input  logic [SLOT_W-1:0] overrun_slot,
  input  logic [NUM_ENGINES-1:0][63:0] engine_stats,
  input  logic [NUM_ENGINES-1:0][63:0] engine_spare,
  input  logic [NUM_REQ-1:0][4*NUM_BANKS-1:0] read_latency,
  output logic [NUM_REQ-1:0] read_latency_clear,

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

  // GAIN RESET VALUES
  localparam logic [63:0] LOOP_GAIN_RESET = 64'h1004_7835_A4AD_24A4;
  localparam logic [15:0] AIDING_GAIN_RESET = 16'h4000;

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h01;
  localparam logic [15:0] REG_SLOT_ENABLE = 16'h02;
  localparam logic [15:0] REG_EPOCH_LEN = 16'h03;
  localparam logic [15:0] REG_FILTER_INTERVAL = 16'h04;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h05;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h06;
  localparam logic [15:0] REG_PPS_TIME = 16'h07;
  localparam logic [15:0] REG_EPOCH_COUNT = 16'h08;
  localparam logic [15:0] REG_SLOT_BUSY = 16'h09;
  localparam logic [15:0] REG_LAST_EPOCH = 16'h0A;
  localparam logic [15:0] REG_OVERRUN_SLOT = 16'h0B;
  localparam logic [15:0] REG_LOOP_GAIN = 16'h0C;
  localparam logic [15:0] REG_AIDING_GAIN = 16'h0D;
  localparam logic [15:0] REG_ENGINE_STATS = 16'h10;
  localparam logic [15:0] REG_ENGINE_SPARE = 16'h14;
  localparam logic [15:0] REG_READ_LATENCY = 16'h18;

  localparam int IRQ_W = 5;
  localparam int IRQ_EPOCH = 0;
  localparam int IRQ_FILTER = 1;
  localparam int IRQ_PPS = 2;
  localparam int IRQ_DROP = 3;
  localparam int IRQ_OVERRUN = 4;

  localparam logic [LEN_W-1:0] EPOCH_LEN_MIN = 14'd1024;
  localparam logic [LEN_W-1:0] EPOCH_LEN_MAX = 14'd8192;

  // SPI FRAME POSITION
  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_TURN = 2'd1;
  localparam logic [1:0] PHASE_DATA = 2'd2;

  // SPI SHIFT REGISTER AND FRAME POSITION
  // spi_cs_n clears only these registers. In test mode rst_n alone resets them, so scan shift does not depend on spi_cs_n.
  logic spi_clear_n;

  assign spi_clear_n = rst_n & (test_mode | ~spi_cs_n);

  logic [1:0] phase;
  logic [5:0] bit_count;
  logic [63:0] shift;
  logic frame_ok;                                       // command of this frame is valid
  logic [23:0] header;
  logic command_ok;
  logic header_end;
  logic turn_end;
  logic word_end;
  logic [63:0] shift_in;

  assign shift_in = {shift[62:0], spi_mosi};
  assign header = shift_in[23:0];
  assign command_ok = (header[22:20] == 3'b000) && (header[19:16] <= TARGET_REGS);
  assign header_end = (phase == PHASE_HEADER) && (bit_count == 6'd23);
  assign turn_end = (phase == PHASE_TURN) && (bit_count == 6'd15);
  assign word_end = (phase == PHASE_DATA) && (bit_count == 6'd63);

  // FRAME HANDSHAKE, SPI SIDE
  // These registers see rst_n only. A toggle made on the last edge of a frame must survive spi_cs_n rising, and no clear may fake a toggle.
  logic request_toggle;
  logic frame_header;                                   // the request opens a frame
  logic frame_write;
  logic [BANK_W-1:0] frame_target;
  logic [15:0] frame_addr;
  logic [63:0] frame_data;
  logic response_sync;
  logic response_seen;
  logic response_ready;
  logic read_frame;
  logic response_toggle;
  logic [63:0] port_data;                               // bank write data or the last word read

  assign response_ready = (response_sync != response_seen);
  assign read_frame = frame_ok && !frame_write;

  synchronizer #(
    .WIDTH (1)
  ) u_response_sync (
    .clk   (spi_sck),
    .rst_n (rst_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  always_ff @(posedge spi_sck or negedge spi_clear_n) begin
    if (!spi_clear_n) begin
      phase <= PHASE_HEADER;
      bit_count <= '0;
      shift <= '0;
      frame_ok <= 1'b0;
    end else begin
      bit_count <= bit_count + 1'b1;
      shift <= shift_in;

      if (header_end) begin
        bit_count <= '0;
        frame_ok <= command_ok;
        phase <= header[23] ? PHASE_DATA : PHASE_TURN;
      end

      // A read word whose data have not arrived goes out as zeros.
      if (turn_end || (word_end && read_frame)) begin
        bit_count <= '0;
        phase <= PHASE_DATA;
        shift <= response_ready ? port_data : '0;
      end
    end
  end

  always_ff @(posedge spi_sck or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      frame_header <= 1'b0;
      frame_write <= 1'b0;
      frame_target <= '0;
      frame_addr <= '0;
      frame_data <= '0;
      response_seen <= 1'b0;
    end else begin
      if (header_end && command_ok) begin
        request_toggle <= ~request_toggle;
        frame_header <= 1'b1;
        frame_write <= header[23];
        frame_target <= header[19:16];
        frame_addr <= header[15:0];
        response_seen <= response_sync;
      end

      if (frame_ok && (turn_end || word_end)) begin
        request_toggle <= ~request_toggle;
        frame_header <= 1'b0;
      end

      if (frame_ok && frame_write && word_end) begin
        frame_data <= shift_in;
      end

      if (read_frame && (turn_end || word_end)) begin
        response_seen <= response_sync;
      end
    end
  end

  // MISO
  logic miso_bit;

  always_ff @(negedge spi_sck or negedge spi_clear_n) begin
    if (!spi_clear_n) begin
      miso_bit <= 1'b0;
    end else begin
      miso_bit <= read_frame && (phase == PHASE_DATA) && shift[63];
    end
  end

  assign spi_miso = miso_bit;

  // FRAME HANDSHAKE, CORE SIDE
  logic request_sync;
  logic request_seen;
  logic go;
  logic [15:0] access_addr;
  logic request_clk;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((request_sync != request_seen) | go),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  // A write frame header only loads the address. Every other request makes one access and steps the address.
  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      go <= 1'b0;
      access_addr <= '0;
    end else begin
      go <= 1'b0;
      if (request_sync != request_seen) begin
        request_seen <= request_sync;
        go <= !(frame_header && frame_write);
        if (frame_header) begin
          access_addr <= frame_addr;
        end
      end
      if (go) begin
        access_addr <= access_addr + 1'b1;
      end
    end
  end

  // CORE DATAPATH STATE
  logic core_ok_delay;
  logic core_ok;
  logic bank_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ok_delay <= 1'b0;
      core_ok <= 1'b0;
    end else begin
      core_ok_delay <= core_rst_n;
      core_ok <= core_ok_delay & core_rst_n;
    end
  end

  assign bank_ok = core_ok & core_rst_n;

  // ACCESS DECODE
  logic register_access;
  logic register_write;
  logic register_read;
  logic bank_access;

  assign register_access = go && (frame_target == TARGET_REGS);
  assign register_write = register_access && frame_write;
  assign register_read = register_access && !frame_write;
  assign bank_access = go && (frame_target != TARGET_REGS);

  // BANK PORT
  logic read_wait;
  logic [63:0] register_data;
  logic port_clk;

  assign req_wdata = port_data;

  // Between host accesses the port holds still, so its clock runs only from an access until the request and any
  // read in flight are done.
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (go | req_valid | read_wait),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_bank <= '0;
      req_addr <= '0;
      port_data <= '0;
      read_wait <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      if (req_valid && (req_ready || !bank_ok)) begin
        req_valid <= 1'b0;
      end

      if (register_read) begin
        port_data <= register_data;
        response_toggle <= ~response_toggle;
      end

      if (bank_access) begin
        if (bank_ok) begin
          req_valid <= 1'b1;
          req_write <= frame_write;
          req_bank <= frame_target;
          req_addr <= access_addr[ADDR_W-1:0];
          read_wait <= !frame_write;
          if (frame_write) begin
            port_data <= frame_data;
          end
        end else if (!frame_write) begin
          port_data <= RESET_STATUS;
          response_toggle <= ~response_toggle;
        end
      end

      // A read lost to CORE_RESET still answers, with the status word.
      if (read_wait && rsp_valid) begin
        read_wait <= 1'b0;
        port_data <= rsp_data;
        response_toggle <= ~response_toggle;
      end else if (read_wait && !bank_ok) begin
        read_wait <= 1'b0;
        port_data <= RESET_STATUS;
        response_toggle <= ~response_toggle;
      end
    end
  end

  // PPS
  // PPS_FALLING selects which change of the synchronized pin is the event. The event needs a change of the pin, so
  // writing the bit never makes one.
  logic pps_sync;
  logic pps_last;
  logic pps_falling;                                    // CONTROL[3]
  logic pps_event;

  synchronizer #(
    .WIDTH (1)
  ) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_sync)
  );

  assign pps_event = (pps_sync != pps_last) && (pps_sync != pps_falling);

  // REGISTER WRITES
  logic [15:0] write_addr;
  logic [63:0] write_data;
  logic [LEN_W-1:0] len_field;
  logic [LEN_W-1:0] len_clipped;
  logic [IRQ_W-1:0] irq_status;
  logic [IRQ_W-1:0] irq_enable;
  logic [IRQ_W-1:0] irq_events;
  logic [IRQ_W-1:0] irq_clear;
  logic [4:0] core_reset_count;
  logic [47:0] pps_time;
  logic [EPOCH_W-1:0] last_epoch;
  logic [SLOT_W-1:0] last_overrun_slot;
  logic [15:0] residual_gain;                           // AIDING_GAIN[15:0]
  logic control_clk;
  logic status_clk;

  assign write_addr = access_addr;
  assign aiding_gain = {48'h0, residual_gain};
  assign write_data = frame_data;

  // EPOCH_LEN is clipped to 1,024..8,192 and rounded down to a multiple of 8
  assign len_field = write_data[LEN_W-1:0];

  always_comb begin
    if (len_field < EPOCH_LEN_MIN) begin
      len_clipped = EPOCH_LEN_MIN;
    end else if (len_field > EPOCH_LEN_MAX) begin
      len_clipped = EPOCH_LEN_MAX;
    end else begin
      len_clipped = {len_field[LEN_W-1:3], 3'b000};
    end
  end

  assign irq_events[IRQ_EPOCH] = epoch_complete;
  assign irq_events[IRQ_FILTER] = filter_done;
  assign irq_events[IRQ_PPS] = pps_event;
  assign irq_events[IRQ_DROP] = epoch_drop;
  assign irq_events[IRQ_OVERRUN] = overrun;
  assign irq_clear = (register_write && (write_addr == REG_IRQ_STATUS)) ? write_data[IRQ_W-1:0] : '0;

  // Every host access opens the gate, so that the frame registers of the other clock never reach its enable. The
  // pulses and the CORE_RESET count keep it open until they end.
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (go | core_reset | epoch_len_write | (|read_latency_clear)),
    .test_enable (scan_en),
    .gclk        (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_reset <= 1'b0;
      core_reset <= 1'b0;
      core_reset_count <= '0;
      att_enable <= 1'b0;
      pps_falling <= 1'b0;
      slot_enable <= '0;
      epoch_len <= EPOCH_LEN_RESET;
      epoch_len_write <= 1'b0;
      filter_interval <= FILTER_INTERVAL_RESET;
      irq_enable <= '0;
      loop_gain <= LOOP_GAIN_RESET;
      residual_gain <= AIDING_GAIN_RESET;
      read_latency_clear <= '0;
    end else begin
      epoch_len_write <= 1'b0;
      read_latency_clear <= '0;

      if (core_reset) begin
        core_reset_count <= core_reset_count - 1'b1;
        if (core_reset_count == '0) begin
          core_reset <= 1'b0;
        end
      end

      if (register_write) begin
        case (write_addr)
          REG_CONTROL: begin
            smp_reset <= write_data[0];
            att_enable <= write_data[2];
            pps_falling <= write_data[3];
            if (write_data[1]) begin
              core_reset <= 1'b1;
              core_reset_count <= 5'(CORE_RESET_CYCLES - 1);
            end
          end
          REG_SLOT_ENABLE: slot_enable <= write_data[NUM_SLOTS-1:0];
          REG_EPOCH_LEN: begin
            epoch_len <= len_clipped;
            epoch_len_write <= 1'b1;
          end
          REG_FILTER_INTERVAL: filter_interval <= write_data[15:0];
          REG_IRQ_ENABLE: irq_enable <= write_data[IRQ_W-1:0];
          REG_LOOP_GAIN: loop_gain <= write_data;
          REG_AIDING_GAIN: residual_gain <= write_data[15:0];
          default: ;
        endcase

        for (int r = 0; r < NUM_REQ; r++) begin
          if (write_addr == REG_READ_LATENCY + 16'(r)) begin
            read_latency_clear[r] <= 1'b1;
          end
        end
      end
    end
  end

  // STATUS CAPTURE
  // A status bit set and cleared in one cycle stays set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
      pps_last <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq <= |(irq_status & irq_enable);
      pps_last <= pps_sync;
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (pps_event | epoch_complete | overrun),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_time <= '0;
      last_epoch <= '0;
      last_overrun_slot <= '0;
    end else begin
      if (pps_event) begin
        pps_time <= {epoch_count, 2'b00, sample_index};
      end
      if (epoch_complete) begin
        last_epoch <= epoch_complete_number;
      end
      if (overrun) begin
        last_overrun_slot <= overrun_slot;
      end
    end
  end

  // REGISTER READS
  always_comb begin
    register_data = '0;
    case (access_addr)
      REG_ID: register_data = {CHIP_ID, 16'h0000, CHIP_VERSION, 4'h0, 4'(NUM_ENGINES)};
      REG_CONTROL: register_data = {60'h0, pps_falling, att_enable, 1'b0, smp_reset};
      REG_SLOT_ENABLE: register_data = 64'(slot_enable);
      REG_EPOCH_LEN: register_data = 64'(epoch_len);
      REG_FILTER_INTERVAL: register_data = 64'(filter_interval);
      REG_IRQ_STATUS: register_data = 64'(irq_status);
      REG_IRQ_ENABLE: register_data = 64'(irq_enable);
      REG_PPS_TIME: register_data = 64'(pps_time);
      REG_EPOCH_COUNT: register_data = {16'h0000, drop_count, epoch_count};
      REG_SLOT_BUSY: register_data = {att_busy, 27'h0, slot_busy};
      REG_LAST_EPOCH: register_data = 64'(last_epoch);
      REG_OVERRUN_SLOT: register_data = 64'(last_overrun_slot);
      REG_LOOP_GAIN: register_data = loop_gain;
      REG_AIDING_GAIN: register_data = aiding_gain;
      default: ;
    endcase

    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (access_addr == REG_ENGINE_STATS + 16'(e)) begin
        register_data = engine_stats[e];
      end
      if (access_addr == REG_ENGINE_SPARE + 16'(e)) begin
        register_data = engine_spare[e];
      end
    end

    for (int r = 0; r < NUM_REQ; r++) begin
      if (access_addr == REG_READ_LATENCY + 16'(r)) begin
        register_data = 64'(read_latency[r]);
      end
    end
  end

  // The epoch count itself carries the opening of an epoch.
  logic unused_epoch_open;

  assign unused_epoch_open = epoch_open;

endmodule
