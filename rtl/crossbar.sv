// Joins the requester ports to the nine bank ports with a fixed read latency.
module crossbar
  import durazno_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic rst_n,                                   // core datapath reset

  // REQUESTERS
  input  logic [NUM_REQ-1:0] req_valid,
  input  logic [NUM_REQ-1:0] req_write,
  input  logic [NUM_REQ-1:0][BANK_W-1:0] req_bank,
  input  logic [NUM_REQ-1:0][ADDR_W-1:0] req_addr,
  input  logic [NUM_REQ-1:0][DATA_W-1:0] req_wdata,
  output logic [NUM_REQ-1:0] req_ready,
  output logic [NUM_REQ-1:0] rsp_valid,
  output logic [NUM_REQ-1:0][DATA_W-1:0] rsp_data,

  // BANKS
  output logic [NUM_BANKS-1:0] bank_access,
  output logic [NUM_BANKS-1:0] bank_write,
  output logic [NUM_BANKS-1:0][ADDR_W-1:0] bank_addr,
  output logic [NUM_BANKS-1:0][DATA_W-1:0] bank_wdata,
  output logic [NUM_BANKS-1:0] bank_capture,            // read word at the SRAM outputs, clocks the data register
  input  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_rdata,  // bank data registers

  // MEASUREMENT
  output logic [NUM_REQ-1:0][4*NUM_BANKS-1:0] read_latency,
  input  logic [NUM_REQ-1:0] read_latency_clear
);

  localparam int STAMP_W = 5;
  localparam int TRACK_DEPTH = 4;                       // reads in flight per requester

  // ACCESS MASKS
  function automatic logic allowed(int r, int b);
    if (r == REQ_SAMPLE) begin
      return b <= int'(BANK_EB3);
    end
    if (r == REQ_LOOP || r == REQ_ATT) begin
      return b >= int'(BANK_CM);
    end
    if (r == REQ_HOST) begin
      return 1'b1;
    end
    return b <= int'(BANK_CS3);
  endfunction

  // The sample port only writes. A read from it is served as a stray request, so no return path is built.
  function automatic logic reads(int r);
    return r != REQ_SAMPLE;
  endfunction

  function automatic logic [NUM_REQ-1:0] readers(int b);
    logic [NUM_REQ-1:0] vector;
    for (int r = 0; r < NUM_REQ; r++) begin
      vector[r] = reads(r) && allowed(r, b);
    end
    return vector;
  endfunction

  function automatic int bank_width(int b);
    if (b >= int'(BANK_CS1) && b <= int'(BANK_CS3)) begin
      return 32;
    end
    return DATA_W;
  endfunction

  function automatic int addr_width(int b);
    if (b <= int'(BANK_EB3)) begin
      return ADDR_W;
    end
    return 8;
  endfunction

  // REQUEST DECODE
  logic [NUM_BANKS-1:0][NUM_REQ-1:0] want;
  logic [NUM_REQ-1:0] stray;                            // outside the mask or beyond bank 8

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_decode
    logic served;                                       // low for a read from a write-only port
    logic mapped;

    assign served = reads(r) | req_write[r];

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_target
      assign want[b][r] = allowed(r, b) && served && req_valid[r] && req_bank[r] == BANK_W'(b);
    end

    assign mapped = served && req_bank[r] < BANK_W'(NUM_BANKS) && allowed(r, int'(req_bank[r]));
    assign stray[r] = req_valid[r] & ~mapped;
  end

  // BANK PORTS
  logic [NUM_REQ-1:0][NUM_BANKS-1:0] granted;
  logic [NUM_REQ-1:0][NUM_BANKS-1:0] returning;        // read in the bank data register belongs to r
  logic [NUM_BANKS-1:0][DATA_W-1:0] bank_value;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    localparam int WIDTH = bank_width(b);
    localparam int AW = addr_width(b);

    logic [NUM_REQ-1:0] last;                           // last round-robin winner
    logic passed;
    logic [NUM_REQ-1:0] after_last;
    logic [NUM_REQ-1:0] rotated;
    logic [NUM_REQ-1:0] contenders;
    logic [NUM_REQ-1:0] pick;
    logic found;
    logic [AW-1:0] addr_next;
    logic [WIDTH-1:0] wdata_next;
    logic write_next;
    logic [NUM_REQ-1:0] grant_next;
    logic access_q;
    logic write_q;
    logic [AW-1:0] addr_q;
    logic [WIDTH-1:0] wdata_q;
    logic [NUM_REQ-1:0] read_access;
    logic [NUM_REQ-1:0] read_sram;
    logic [NUM_REQ-1:0] read_data;
    logic request_clk;
    logic write_data_clk;

    // ARBITER
    // The sample port is never entered in last, so its writes do not move the round-robin order.
    always_comb begin
      passed = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        after_last[r] = passed;
        passed = passed | last[r];
      end

      rotated = want[b] & after_last;
      rotated[REQ_SAMPLE] = 1'b0;
      contenders = want[b];
      contenders[REQ_SAMPLE] = 1'b0;
      if (rotated != '0) begin
        contenders = rotated;
      end

      pick = '0;
      found = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        if (contenders[r] && !found) begin
          pick[r] = 1'b1;
          found = 1'b1;
        end
      end

      grant_next = pick;
      if (want[b][REQ_SAMPLE]) begin
        grant_next = '0;
        grant_next[REQ_SAMPLE] = 1'b1;
      end
    end

    // REQUEST MUX
    always_comb begin
      addr_next = '0;
      wdata_next = '0;
      write_next = 1'b0;
      for (int r = 0; r < NUM_REQ; r++) begin
        if (allowed(r, b)) begin
          addr_next = addr_next | ({AW{grant_next[r]}} & AW'(req_addr[r]));
          wdata_next = wdata_next | ({WIDTH{grant_next[r]}} & WIDTH'(req_wdata[r]));
          write_next = write_next | (grant_next[r] & req_write[r]);
        end
      end
    end

    // BANK REQUEST REGISTER
    // Clocked while a request is offered or a read is still in the pipeline, so the flags can fall back to zero.
    // read_access is set only together with access_q. The address loads zero in the idle cycles of a read, which
    // the bank ignores without access_q.
    clock_gate u_request_gate (
      .clk         (clk),
      .enable      ((|want[b]) | access_q | (|read_sram) | (|read_data)),
      .test_enable (scan_en),
      .gclk        (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
      if (!rst_n) begin
        last <= '0;
        access_q <= 1'b0;
        write_q <= 1'b0;
        read_access <= '0;
        read_sram <= '0;
        read_data <= '0;
      end else begin
        if (!want[b][REQ_SAMPLE] && found) begin
          last <= pick;
        end
        access_q <= |grant_next;
        write_q <= write_next;
        read_access <= grant_next & ~req_write & readers(b);
        read_sram <= read_access;
        read_data <= read_sram;
      end
    end

    always_ff @(posedge request_clk) begin
      addr_q <= addr_next;
    end

    // The bank takes the data only with write_q, so it is clocked only when a write for the bank is offered. The
    // enable comes from the requests ahead of arbitration to keep it early, and a write that loses to a read loads
    // data that is never written.
    clock_gate u_write_data_gate (
      .clk         (clk),
      .enable      (|(want[b] & req_write)),
      .test_enable (scan_en),
      .gclk        (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
      wdata_q <= wdata_next;
    end

    assign bank_access[b] = access_q;
    assign bank_write[b] = write_q;
    assign bank_addr[b] = ADDR_W'(addr_q);
    assign bank_wdata[b] = DATA_W'(wdata_q);
    assign bank_capture[b] = |read_sram;

    for (genvar r = 0; r < NUM_REQ; r++) begin : g_requester
      assign granted[r][b] = grant_next[r];
      assign returning[r][b] = read_data[r];
    end

    // The slave banks return zeros above bit 31, so the return mux leaves those bits out.
    assign bank_value[b] = DATA_W'(bank_rdata[b][WIDTH-1:0]);

    if (WIDTH < DATA_W) begin : g_narrow
      logic unused_rdata;

      assign unused_rdata = |bank_rdata[b][DATA_W-1:WIDTH];
    end
  end

  // GRANTS
  // Ready is held low while the core reset is asserted, because the bank registers would drop the transfer.
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_grant
    assign req_ready[r] = (stray[r] | (|granted[r])) & rst_n;
  end

  // STRAY READS
  logic [NUM_REQ-1:0] stray_read;
  logic [NUM_REQ-1:0] stray_sram;
  logic [NUM_REQ-1:0] stray_tag;
  logic stray_clk;

  clock_gate u_stray_gate (
    .clk         (clk),
    .enable      ((|stray) | (|stray_read) | (|stray_sram) | (|stray_tag)),
    .test_enable (scan_en),
    .gclk        (stray_clk)
  );

  always_ff @(posedge stray_clk or negedge rst_n) begin
    if (!rst_n) begin
      stray_read <= '0;
      stray_sram <= '0;
      stray_tag <= '0;
    end else begin
      stray_read <= stray & ~req_write;
      stray_sram <= stray_read;
      stray_tag <= stray_sram;
    end
  end

  // RETURN REGISTERS
  logic [NUM_REQ-1:0][NUM_BANKS-1:0] answered;         // bank behind rsp_valid, none for stray reads

  for (genvar r = 0; r < NUM_REQ; r++) begin : g_return
    logic valid_next;
    logic valid_q;

    assign valid_next = stray_tag[r] | (|returning[r]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
      end
    end

    assign rsp_valid[r] = valid_q;

    if (reads(r)) begin : g_data
      logic [DATA_W-1:0] data_next;
      logic [NUM_BANKS-1:0] bank_q;
      logic [DATA_W-1:0] data_q;
      logic return_clk;

      always_comb begin
        data_next = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (reads(r) && allowed(r, b)) begin
            data_next = data_next | ({DATA_W{returning[r][b]}} & bank_value[b]);
          end
        end
      end

      // Every requester takes rsp_data and the latency logic reads bank_q only with rsp_valid, so the two hold
      // their last response between responses instead of clearing.
      clock_gate u_return_gate (
        .clk         (clk),
        .enable      (valid_next),
        .test_enable (scan_en),
        .gclk        (return_clk)
      );

      always_ff @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_q <= '0;
        end else begin
          bank_q <= returning[r];
        end
      end

      always_ff @(posedge return_clk) begin
        data_q <= data_next;
      end

      assign answered[r] = bank_q;
      assign rsp_data[r] = data_q;
    end else begin : g_no_data
      assign answered[r] = '0;
      assign rsp_data[r] = '0;
    end
  end

  // LATENCY MEASUREMENT
  logic [STAMP_W-1:0] stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else begin
      stamp <= stamp + 1'b1;
    end
  end

  // Every accepted read enters the queue so that responses stay matched. Only a read granted in its first
  // cycle is marked for measurement.
  for (genvar r = 0; r < NUM_REQ; r++) begin : g_track
    if (!reads(r)) begin : g_none
      logic unused_inputs;

      assign unused_inputs = read_latency_clear[r] | (|answered[r]);
      assign read_latency[r] = '0;
    end else begin : g_queue
      localparam int PTR_W = $clog2(TRACK_DEPTH);

      logic waiting;                                    // request held from the cycle before
      logic push;
      logic [PTR_W:0] head;
      logic [PTR_W:0] tail;
      logic empty;
      logic full;
      logic pop;
      logic store;
      logic [TRACK_DEPTH-1:0] entry_first;
      logic [TRACK_DEPTH-1:0][STAMP_W-1:0] entry_stamp;
      logic measure;
      logic [STAMP_W-1:0] elapsed;
      logic [3:0] latency;
      logic [3:0] recorded;
      logic longer;
      logic [4*NUM_BANKS-1:0] latency_next;
      logic [4*NUM_BANKS-1:0] latency_q;
      logic latency_clk;
      logic entry_clk;

      assign push = req_valid[r] & req_ready[r] & ~req_write[r];
      assign empty = head == tail;
      assign full = head == {~tail[PTR_W], tail[PTR_W-1:0]};
      assign pop = rsp_valid[r] & ~empty;

      // A read every cycle keeps the queue full, so a push must also be taken when the head pops in the same cycle.
      assign store = push & (~full | pop);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          waiting <= 1'b0;
          head <= '0;
          tail <= '0;
        end else begin
          waiting <= req_valid[r] & ~req_ready[r];
          if (store) begin
            tail <= tail + 1'b1;
          end
          if (pop) begin
            head <= head + 1'b1;
          end
        end
      end

      // Every store is a read that r offers, so the offer opens the gate and the arbiter stays off the enable.
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (req_valid[r] & ~req_write[r]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (store) begin
          entry_first[tail[PTR_W-1:0]] <= ~waiting;
          entry_stamp[tail[PTR_W-1:0]] <= stamp;
        end
      end

      // Launch is one edge before the grant stamp and capture one edge after rsp_valid, hence the +1.
      always_comb begin
        measure = pop & entry_first[head[PTR_W-1:0]];
        elapsed = stamp - entry_stamp[head[PTR_W-1:0]];
        latency = 4'd15;
        if (elapsed < STAMP_W'(15)) begin
          latency = elapsed[3:0] + 4'd1;
        end

        recorded = '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          recorded = recorded | ({4{answered[r][b]}} & latency_q[4*b +: 4]);
        end
        if (read_latency_clear[r]) begin
          recorded = '0;
        end
        longer = measure & (latency > recorded);

        // A read that completes in the cycle of a clearing write is kept.
        for (int b = 0; b < NUM_BANKS; b++) begin
          latency_next[4*b +: 4] = read_latency_clear[r] ? 4'd0 : latency_q[4*b +: 4];
          if (longer && answered[r][b]) begin
            latency_next[4*b +: 4] = latency;
          end
        end
      end

      // The record changes only on a clear or a response.
      clock_gate u_latency_gate (
        .clk         (clk),
        .enable      (pop | read_latency_clear[r]),
        .test_enable (scan_en),
        .gclk        (latency_clk)
      );

      always_ff @(posedge latency_clk or negedge rst_n) begin
        if (!rst_n) begin
          latency_q <= '0;
        end else begin
          latency_q <= latency_next;
        end
      end

      assign read_latency[r] = latency_q;
    end
  end

endmodule
