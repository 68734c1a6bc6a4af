// Gainsboro-MTT top-level testbench

`timescale 1ns / 1ps

module gmtt_tb;

  import gmtt_pkg::*;
  import gmtt_ref_pkg::*;

  localparam longint unsigned PT_ROOT_ADDRESS = 64'h0_4000_0000;
  localparam longint unsigned CTX_BASE_ADDRESS = 64'h100_0000_0000;
  localparam longint unsigned CTX_BASE_OTHER = 64'h300_0000_0000;
  localparam longint unsigned DESC_BASE_ADDRESS = 64'h200_0000_0000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;

  // clocks and resets
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic core_sample = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_sample = 1'b0;
  logic scan_clk = 1'b0;
  bit scan_running = 1'b0;
  // Both resets start high and are asserted at time 0, so the falling edge reaches the asynchronous clear of the
  // reset synchronizers. A pin that is low from the start gives no edge, and the synchronizers would keep their
  // start state until the first clock edge.
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint cycle = 0;
  longint ring_cycle = 0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  longint core_release_cycle = 0;
  longint ring_release_cycle = 0;

  // requester ports
  logic req_valid [ENGINES];
  logic req_ready [ENGINES];
  logic [31:0] req_key [ENGINES];
  logic [47:0] req_offset [ENGINES];
  logic [15:0] req_length [ENGINES];
  logic [1:0] req_op [ENGINES];
  logic [7:0] req_tag [ENGINES];
  logic rsp_valid [ENGINES];
  logic [63:0] rsp_addr [ENGINES];
  logic [15:0] rsp_length [ENGINES];
  logic rsp_last [ENGINES];
  logic rsp_fault [ENGINES];
  logic [3:0] rsp_status [ENGINES];
  logic [7:0] rsp_tag [ENGINES];

  // host read port
  logic host_rd_req_valid;
  logic host_rd_req_ready = 1'b0;
  logic [63:0] host_rd_req_addr;
  logic [3:0] host_rd_req_tag;
  logic host_rd_rsp_valid = 1'b0;
  logic host_rd_rsp_ready;
  logic [511:0] host_rd_rsp_data = '0;
  logic [3:0] host_rd_rsp_tag = '0;
  logic host_rd_rsp_error = 1'b0;

  // command port
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic cmd_cpl_valid;
  logic [7:0] cmd_cpl_tag;
  logic [3:0] cmd_cpl_status;

  // ring and test ports
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic mbist_en = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic scan_phase_out;

  // DUT inputs
  // The class methods write the variables above, and the processes below copy them to these pins in the same time
  // step. This simulator does not re-evaluate logic that reads a variable written inside a class method, so the DUT
  // is driven only from module-level processes.
  logic pin_req_valid [ENGINES];
  logic [31:0] pin_req_key [ENGINES];
  logic [47:0] pin_req_offset [ENGINES];
  logic [15:0] pin_req_length [ENGINES];
  logic [1:0] pin_req_op [ENGINES];
  logic [7:0] pin_req_tag [ENGINES];
  logic pin_host_rd_req_ready = 1'b0;
  logic pin_host_rd_rsp_valid = 1'b0;
  logic [511:0] pin_host_rd_rsp_data = '0;
  logic [3:0] pin_host_rd_rsp_tag = '0;
  logic pin_host_rd_rsp_error = 1'b0;
  logic pin_cmd_valid = 1'b0;
  logic [63:0] pin_cmd_data = '0;
  logic pin_ring_rst_n = 1'b1;
  logic pin_ring_in_valid = 1'b0;
  logic [7:0] pin_ring_in_data = '0;
  logic pin_scan_en = 1'b0;
  logic pin_test_mode = 1'b0;
  logic [35:0] pin_scan_in = '0;
  logic pin_mbist_en = 1'b0;
  logic pin_core_rst_n = 1'b1;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_request_pins
    always begin
      wait ({req_valid[engine], req_key[engine], req_offset[engine], req_length[engine], req_op[engine], req_tag[engine]}
            !== {pin_req_valid[engine], pin_req_key[engine], pin_req_offset[engine], pin_req_length[engine],
                 pin_req_op[engine], pin_req_tag[engine]});
      {pin_req_valid[engine], pin_req_key[engine], pin_req_offset[engine], pin_req_length[engine], pin_req_op[engine],
       pin_req_tag[engine]} = {req_valid[engine], req_key[engine], req_offset[engine], req_length[engine],
                               req_op[engine], req_tag[engine]};
    end
  end

  always begin
    wait ({host_rd_req_ready, host_rd_rsp_valid, host_rd_rsp_data, host_rd_rsp_tag, host_rd_rsp_error}
          !== {pin_host_rd_req_ready, pin_host_rd_rsp_valid, pin_host_rd_rsp_data, pin_host_rd_rsp_tag,
               pin_host_rd_rsp_error});
    {pin_host_rd_req_ready, pin_host_rd_rsp_valid, pin_host_rd_rsp_data, pin_host_rd_rsp_tag, pin_host_rd_rsp_error} =
        {host_rd_req_ready, host_rd_rsp_valid, host_rd_rsp_data, host_rd_rsp_tag, host_rd_rsp_error};
  end

  always begin
    wait ({cmd_valid, cmd_data, ring_in_valid, ring_in_data} !== {pin_cmd_valid, pin_cmd_data, pin_ring_in_valid,
                                                                   pin_ring_in_data});
    {pin_cmd_valid, pin_cmd_data, pin_ring_in_valid, pin_ring_in_data} = {cmd_valid, cmd_data, ring_in_valid, ring_in_data};
  end

  always begin
    wait ({core_rst_n, ring_rst_n, scan_en, test_mode, scan_in, mbist_en}
          !== {pin_core_rst_n, pin_ring_rst_n, pin_scan_en, pin_test_mode, pin_scan_in, pin_mbist_en});
    {pin_core_rst_n, pin_ring_rst_n, pin_scan_en, pin_test_mode, pin_scan_in, pin_mbist_en} =
        {core_rst_n, ring_rst_n, scan_en, test_mode, scan_in, mbist_en};
  end

  gmtt_top dut (
    .te0_req_valid(pin_req_valid[0]),
    .te0_req_ready(req_ready[0]),
    .te0_req_key(pin_req_key[0]),
    .te0_req_offset(pin_req_offset[0]),
    .te0_req_length(pin_req_length[0]),
    .te0_req_op(pin_req_op[0]),
    .te0_req_tag(pin_req_tag[0]),
    .te0_rsp_valid(rsp_valid[0]),
    .te0_rsp_addr(rsp_addr[0]),
    .te0_rsp_length(rsp_length[0]),
    .te0_rsp_last(rsp_last[0]),
    .te0_rsp_fault(rsp_fault[0]),
    .te0_rsp_status(rsp_status[0]),
    .te0_rsp_tag(rsp_tag[0]),
    .te1_req_valid(pin_req_valid[1]),
    .te1_req_ready(req_ready[1]),
    .te1_req_key(pin_req_key[1]),
    .te1_req_offset(pin_req_offset[1]),
    .te1_req_length(pin_req_length[1]),
    .te1_req_op(pin_req_op[1]),
    .te1_req_tag(pin_req_tag[1]),
    .te1_rsp_valid(rsp_valid[1]),
    .te1_rsp_addr(rsp_addr[1]),
    .te1_rsp_length(rsp_length[1]),
    .te1_rsp_last(rsp_last[1]),
    .te1_rsp_fault(rsp_fault[1]),
    .te1_rsp_status(rsp_status[1]),
    .te1_rsp_tag(rsp_tag[1]),
    .te2_req_valid(pin_req_valid[2]),
    .te2_req_ready(req_ready[2]),
    .te2_req_key(pin_req_key[2]),
    .te2_req_offset(pin_req_offset[2]),
    .te2_req_length(pin_req_length[2]),
    .te2_req_op(pin_req_op[2]),
    .te2_req_tag(pin_req_tag[2]),
    .te2_rsp_valid(rsp_valid[2]),
    .te2_rsp_addr(rsp_addr[2]),
    .te2_rsp_length(rsp_length[2]),
    .te2_rsp_last(rsp_last[2]),
    .te2_rsp_fault(rsp_fault[2]),
    .te2_rsp_status(rsp_status[2]),
    .te2_rsp_tag(rsp_tag[2]),
    .te3_req_valid(pin_req_valid[3]),
    .te3_req_ready(req_ready[3]),
    .te3_req_key(pin_req_key[3]),
    .te3_req_offset(pin_req_offset[3]),
    .te3_req_length(pin_req_length[3]),
    .te3_req_op(pin_req_op[3]),
    .te3_req_tag(pin_req_tag[3]),
    .te3_rsp_valid(rsp_valid[3]),
    .te3_rsp_addr(rsp_addr[3]),
    .te3_rsp_length(rsp_length[3]),
    .te3_rsp_last(rsp_last[3]),
    .te3_rsp_fault(rsp_fault[3]),
    .te3_rsp_status(rsp_status[3]),
    .te3_rsp_tag(rsp_tag[3]),
    .host_rd_req_valid(host_rd_req_valid),
    .host_rd_req_ready(pin_host_rd_req_ready),
    .host_rd_req_addr(host_rd_req_addr),
    .host_rd_req_tag(host_rd_req_tag),
    .host_rd_rsp_valid(pin_host_rd_rsp_valid),
    .host_rd_rsp_ready(host_rd_rsp_ready),
    .host_rd_rsp_data(pin_host_rd_rsp_data),
    .host_rd_rsp_tag(pin_host_rd_rsp_tag),
    .host_rd_rsp_error(pin_host_rd_rsp_error),
    .cmd_valid(pin_cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(pin_cmd_data),
    .cmd_cpl_valid(cmd_cpl_valid),
    .cmd_cpl_tag(cmd_cpl_tag),
    .cmd_cpl_status(cmd_cpl_status),
    .ring_clk(ring_clk),
    .ring_rst_n(pin_ring_rst_n),
    .ring_in_valid(pin_ring_in_valid),
    .ring_in_data(pin_ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_clk(scan_clk),
    .scan_en(pin_scan_en),
    .test_mode(pin_test_mode),
    .scan_in(pin_scan_in),
    .scan_out(scan_out),
    .mbist_en(pin_mbist_en),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_phase_out(scan_phase_out),
    .core_clk(core_clk),
    .core_rst_n(pin_core_rst_n)
  );

  // ------------------------------------------------------------------
  // Run state

  string test_name = "random";
  bit verbose = 1'b0;
  int errors = 0;
  int error_limit = 20;
  int checks = 0;

  // ------------------------------------------------------------------
  // Clock generation: drive at the falling edge, sample at three quarters

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #(core_period);
    forever begin
      cycle++;
      if (!core_rst_n) begin
        core_reset_edges++;
      end else begin
        core_reset_edges = 0;
      end
      core_clk = 1'b1;
      core_sample = 1'b0;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 4.0);
      core_sample = 1'b1;
      #(core_period / 4.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      ring_cycle++;
      if (!ring_rst_n) begin
        ring_reset_edges++;
      end else begin
        ring_reset_edges = 0;
      end
      ring_clk = 1'b1;
      ring_sample = 1'b0;
      #5.0;
      ring_clk = 1'b0;
      #2.5;
      ring_sample = 1'b1;
      #2.5;
    end
  end

  // Hold the design's assertions off until the first reset has been low for its minimum length. From a random
  // start the internal resets and clock gates are unknown until then, so a check in those cycles judges state that
  // no reset has cleared yet.
  bit assertions_on = 1'b0;

  initial begin
    $assertoff;
    wait (core_reset_edges >= CORE_RESET_CYCLES && ring_reset_edges >= RING_RESET_CYCLES);
    $asserton;
    assertions_on = 1'b1;
  end

  // The shift power case holds the design's assertions off from here, because the class may not.
  bit assertions_held = 1'b0;

  initial begin
    forever begin
      wait (assertions_held);
      $assertoff;
      wait (!assertions_held);
      $asserton;
    end
  end

  // shift clock at 2.5 ns while running, stopped low
  initial begin
    forever begin
      wait (scan_running);
      #1.25;
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Engines and scoreboard

  typedef struct {
    request_t request;
    longint accept_cycle;
    int low_version;
    int cursor;
    int pieces;
  } outstanding_t;

  request_t send_queue [ENGINES][$];
  outstanding_t outstanding [ENGINES][256];
  bit tag_active [ENGINES][256];
  bit tag_reserved [ENGINES][256];
  bit engine_taken [ENGINES];
  int next_tag [ENGINES];
  int engine_gap_percent = 0;
  int active_count = 0;
  longint accepted_total = 0;
  longint faults_total = 0;
  longint responses_total = 0;
  longint dropped_total = 0;
  bit measure_latency = 1'b0;
  int latency_max = 0;
  int latency_piece_max [MAX_PIECES];
  int covered_cycle_valid [int];
  longint covered_cycle [int];
  int floor_version = 0;

  // ------------------------------------------------------------------
  // Host memory model

  typedef struct {
    longint unsigned address;
    logic [3:0] tag;
    longint ready_cycle;
    line_t data;
    bit error;
  } host_read_t;

  host_read_t host_pending [$];
  bit host_tag_busy [HOST_TAGS];
  int reads_of_line [longint unsigned];
  bit hold_line [longint unsigned];
  bit host_hold_all = 1'b0;
  longint host_read_total = 0;
  int host_ready_percent = 80;
  int host_delay_min = 2;
  int host_delay_max = 24;
  int host_fixed_latency = 0;
  bit host_rsp_taken = 1'b0;
  bit check_read_regions = 1'b1;

  // ------------------------------------------------------------------
  // Command driver

  typedef struct {
    logic [63:0] data;
    int first_version;
    int last_version;
  } command_t;

  typedef struct {
    logic [7:0] tag;
    logic [3:0] status;
    longint accept_cycle;
    bit invalidation;
    logic [3:0] opcode;
  } completion_t;

  command_t command_queue [$];
  completion_t completion_queue [$];
  bit cmd_taken = 1'b0;
  int command_tag = 0;
  longint completions_total = 0;

  // ------------------------------------------------------------------
  // Sampling: reset checks, responses, completions, then accepted transfers

  // check the scan phase output in functional mode, a few cycles after test_mode falls
  int test_mode_low_cycles = 0;

  // ------------------------------------------------------------------
  // Configuration ring

  typedef logic [87:0] frame_t;

  frame_t ring_frames [$];
  frame_t ring_receiving = '0;
  int ring_received_bytes = 0;

  // ------------------------------------------------------------------
  // Key pool for random traffic

  typedef struct {
    logic [31:0] key;
    longint unsigned region_length;
    logic [47:0] base;
    logic [47:0] other_base;
    bit strided;
    int descriptor;
    logic [511:0] pattern_now;
    logic [511:0] pattern_other;
    logic [3:0] rights;
  } pool_key_t;

  pool_key_t pool [$];

  // ------------------------------------------------------------------
  // Run 1: sustained all-hit workload

  longint window_start = -1;
  longint window_end = -1;
  longint window_responses = 0;

  // ------------------------------------------------------------------
  // Run 10: resets

  bit traffic_running = 1'b0;
  request_t hit_requests [$];
  bit hits_only = 1'b0;

  int first_snapshot [longint unsigned];
  longint first_mark;

  // ------------------------------------------------------------------
  // Response log for directed cases

  typedef struct {
    int engine;
    logic [7:0] tag;
    logic [31:0] key;
    logic [63:0] addr;
    int length;
    bit last;
    bit fault;
    logic [3:0] status;
    longint cycle;
  } response_record_t;

  response_record_t response_log [$];
  bit log_responses = 1'b0;
  longint last_completion_cycle = -1;

  // ------------------------------------------------------------------
  // Output stability

  logic [93:0] held_response [ENGINES];
  logic [67:0] held_host_request;
  logic [11:0] held_completion;
  logic [7:0] held_ring_byte;
  bit core_outputs_known = 1'b0;
  bit ring_outputs_known = 1'b0;
  bit moved_reported [ENGINES + 3];
  longint outputs_moved_total = 0;

  // ------------------------------------------------------------------
  // Run 12: test mode

  bit phase_watch = 1'b0;
  realtime phase_rises [$];
  realtime phase_falls [$];
  realtime scan_rise_time = 0.0;
  int phase_late_edges = 0;
  int phase_unknown_edges = 0;
  bit test_ports_checked = 1'b0;
  bit ports_ignored = 1'b0;
  bit reset_dropped = 1'b0;
  int test_ready_cycles [ENGINES + 2];
  realtime test_mode_rise = 0.0;
  bit ring_test_reported = 1'b0;
  longint ring_test_high = 0;

  // Keep every procedure in a class, so the simulator compiles each one once instead of inlining it at every call.
  class bench;

    // ----------------------------------------------------------------
    // Reporting

    static task automatic fail(string message);
      errors++;
      $display("%0.1f ns: ERROR: %s", $realtime, message);
      if (errors >= error_limit) begin
        $display("%0.1f ns: too many errors, stopping", $realtime);
        $display("BENCH FAIL");
        $finish;
      end
    endtask

    static function automatic void note(string message);
      $display("%0.1f ns: %s: %s", $realtime, test_name, message);
    endfunction

    static task automatic expect_true(bit condition, string message);
      checks++;
      if (!condition) begin
        fail(message);
      end
    endtask

    // ----------------------------------------------------------------
    // Scoreboard

    // highest version whose every change was covered before a cycle
    static function automatic int visible_floor(longint accept_cycle);
      while (floor_version < current_version && covered_cycle_valid.exists(floor_version + 1)
             && covered_cycle[floor_version + 1] < accept_cycle) begin
        floor_version++;
      end
      return floor_version;
    endfunction

    static function automatic bit piece_matches(piece_t expected, int engine);
      if (expected.fault != rsp_fault[engine] || expected.status != rsp_status[engine]) begin
        return 1'b0;
      end
      if (expected.fault) begin
        return rsp_addr[engine] == 0 && rsp_length[engine] == 0 && rsp_last[engine];
      end
      return rsp_addr[engine] == expected.addr && int'(rsp_length[engine]) == expected.length
             && rsp_last[engine] == expected.last;
    endfunction

    static function automatic string actual_text(int engine);
      return $sformatf("addr %h length %0d last %0d fault %0d status %0d", rsp_addr[engine], rsp_length[engine],
                       rsp_last[engine], rsp_fault[engine], rsp_status[engine]);
    endfunction

    // check one response against the reference model at every version the request may see
    static task automatic check_response(int engine);
      int tag;
      bit matched;
      piece_t expected;
      piece_t first_expected;
      outstanding_t entry;
      tag = int'(rsp_tag[engine]);
      checks++;
      if (!tag_active[engine][tag]) begin
        fail($sformatf("engine %0d: response with tag %0d that no outstanding request has (%s)", engine, tag,
                       actual_text(engine)));
        return;
      end
      entry = outstanding[engine][tag];
      matched = 1'b0;
      for (int version = entry.low_version; version <= current_version; version++) begin
        expected = expect_piece(entry.request, entry.cursor, entry.pieces, version);
        if (version == entry.low_version) begin
          first_expected = expected;
        end
        if (piece_matches(expected, engine)) begin
          matched = 1'b1;
          break;
        end
        if (expected.host_error_possible && rsp_fault[engine] && rsp_status[engine] == ST_HOST_ERROR
            && rsp_addr[engine] == 0 && rsp_length[engine] == 0 && rsp_last[engine]) begin
          matched = 1'b1;
          break;
        end
      end
      if (verbose) begin
        note($sformatf("response %s: %s", request_text(entry.request), actual_text(engine)));
      end
      if (log_responses) begin
        response_record_t record;
        record.engine = engine;
        record.tag = rsp_tag[engine];
        record.key = entry.request.key;
        record.addr = rsp_addr[engine];
        record.length = int'(rsp_length[engine]);
        record.last = rsp_last[engine];
        record.fault = rsp_fault[engine];
        record.status = rsp_status[engine];
        record.cycle = cycle;
        response_log.push_back(record);
      end
      if (!matched) begin
        fail($sformatf("wrong response to %s at byte %0d piece %0d: got %s, expected %s (versions %0d to %0d)",
                       request_text(entry.request), entry.cursor, entry.pieces, actual_text(engine),
                       piece_text(first_expected), entry.low_version, current_version));
      end
      responses_total++;
      if (measure_latency && !rsp_fault[engine]) begin
        int latency;
        latency = int'(cycle - entry.accept_cycle);
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (entry.pieces < MAX_PIECES && latency > latency_piece_max[entry.pieces]) begin
          latency_piece_max[entry.pieces] = latency;
        end
      end
      if (rsp_fault[engine]) begin
        faults_total++;
      end
      if (rsp_last[engine] || rsp_fault[engine] || !matched) begin
        tag_active[engine][tag] = 1'b0;
        tag_reserved[engine][tag] = 1'b0;
        active_count--;
      end else begin
        outstanding[engine][tag].cursor = entry.cursor + int'(rsp_length[engine]);
        outstanding[engine][tag].pieces = entry.pieces + 1;
      end
    endtask

    // forget every request in flight, as a core reset does
    static function automatic void drop_outstanding();
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int tag = 0; tag < 256; tag++) begin
          if (tag_active[engine][tag]) begin
            tag_active[engine][tag] = 1'b0;
            tag_reserved[engine][tag] = 1'b0;
            dropped_total++;
          end
        end
      end
      active_count = 0;
    endfunction

    static function automatic int free_tag(int engine);
      for (int step = 0; step < 256; step++) begin
        int tag;
        tag = (next_tag[engine] + step) % 256;
        if (!tag_reserved[engine][tag]) begin
          next_tag[engine] = (tag + 1) % 256;
          return tag;
        end
      end
      return -1;
    endfunction

    static function automatic void send(request_t request);
      send_queue[request.engine].push_back(request);
    endfunction

    static function automatic request_t make_request(int engine, logic [31:0] key, longint unsigned offset, int length,
                                              int op = 0);
      request_t request;
      request.engine = engine;
      request.key = key;
      request.offset = 48'(offset);
      request.length = 16'(length);
      request.op = 2'(op);
      request.tag = '0;
      return request;
    endfunction

    // ----------------------------------------------------------------
    // Host memory model

    static function automatic int line_reads(longint unsigned address);
      return reads_of_line.exists(address >> 6) ? reads_of_line[address >> 6] : 0;
    endfunction

    static function automatic int pending_reads_of(longint unsigned address);
      int count;
      count = 0;
      foreach (host_pending[index]) begin
        if ((host_pending[index].address >> 6) == (address >> 6)) begin
          count++;
        end
      end
      return count;
    endfunction

    // accept a host read request
    static task automatic host_accept();
      host_read_t read;
      longint unsigned address;
      address = host_rd_req_addr;
      checks++;
      if (host_tag_busy[host_rd_req_tag]) begin
        fail($sformatf("host read tag %0d reused before its response", host_rd_req_tag));
      end
      if (address[5:0] != 0 || address[63:42] != 0) begin
        fail($sformatf("host read address %h is not a 64-byte aligned address below 2^42", address));
      end
      if (check_read_regions && !legal_read(address)) begin
        fail($sformatf("host read at %h lies outside every context, descriptor and page table", address));
      end
      read.address = address;
      read.tag = host_rd_req_tag;
      if (host_fixed_latency > 0) begin
        read.ready_cycle = cycle + longint'(host_fixed_latency);
      end else begin
        read.ready_cycle = cycle + longint'($urandom_range(host_delay_max, host_delay_min));
      end
      read.data = line_at(address >> 6, current_version);
      read.error = error_line.exists(address >> 6) || (flaky_line.exists(address >> 6) && $urandom_range(1, 0) == 1);
      host_pending.push_back(read);
      host_tag_busy[host_rd_req_tag] = 1'b1;
      reads_of_line[address >> 6] = line_reads(address) + 1;
      host_read_total++;
      if (verbose) begin
        note($sformatf("host read %h tag %0d", address, host_rd_req_tag));
      end
    endtask

    // drive the host read port
    static task automatic drive_host();
      if (!core_rst_n) begin
        host_pending.delete();
        foreach (host_tag_busy[index]) begin
          host_tag_busy[index] = 1'b0;
        end
        host_rd_rsp_valid = 1'b0;
        host_rsp_taken = 1'b0;
      end else begin
        if (host_rsp_taken) begin
          host_rsp_taken = 1'b0;
          host_rd_rsp_valid = 1'b0;
          foreach (host_pending[index]) begin
            if (host_pending[index].tag == host_rd_rsp_tag) begin
              host_tag_busy[host_rd_rsp_tag] = 1'b0;
              host_pending.delete(index);
              break;
            end
          end
        end
        if (!host_rd_rsp_valid) begin
          int eligible [$];
          foreach (host_pending[index]) begin
            if (host_pending[index].ready_cycle <= cycle && !host_hold_all
                && !hold_line.exists(host_pending[index].address >> 6)) begin
              eligible.push_back(index);
            end
          end
          if (eligible.size() > 0) begin
            int pick;

            // answer the oldest read first at a fixed latency
            if (host_fixed_latency > 0) begin
              pick = eligible[0];
            end else begin
              pick = eligible[$urandom_range(eligible.size() - 1, 0)];
            end
            host_rd_rsp_valid = 1'b1;
            host_rd_rsp_tag = host_pending[pick].tag;
            host_rd_rsp_data = host_pending[pick].data;
            host_rd_rsp_error = host_pending[pick].error;
          end
        end
      end
      host_rd_req_ready = host_fixed_latency > 0 || ($urandom_range(99, 0) < host_ready_percent);
    endtask

    // ----------------------------------------------------------------
    // Command driver

    static function automatic void command(logic [3:0] opcode, longint unsigned operand, bit page_2m = 1'b0,
                                    int first_version = 1, int last_version = 0);
      command_t entry;
      entry.data = '0;
      entry.data[63:60] = opcode;
      entry.data[59:52] = 8'(command_tag);
      entry.data[48] = page_2m;
      entry.data[35:0] = 36'(operand);
      entry.first_version = first_version;
      entry.last_version = last_version;
      command_tag = (command_tag + 1) % 256;
      command_queue.push_back(entry);
    endfunction

    static task automatic drive_command();
      if (cmd_taken) begin
        cmd_taken = 1'b0;
        cmd_valid = 1'b0;
        void'(command_queue.pop_front());
      end
      if (!cmd_valid && command_queue.size() > 0) begin
        cmd_valid = 1'b1;
        cmd_data = command_queue[0].data;
      end
    endtask

    // ----------------------------------------------------------------
    // Engine drivers

    static task automatic drive_engines();
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (engine_taken[engine]) begin
          engine_taken[engine] = 1'b0;
          req_valid[engine] = 1'b0;
          void'(send_queue[engine].pop_front());
        end
        if (!req_valid[engine] && send_queue[engine].size() > 0
            && (engine_gap_percent == 0 || $urandom_range(99, 0) >= engine_gap_percent)) begin
          int tag;
          tag = free_tag(engine);
          if (tag >= 0) begin
            tag_reserved[engine][tag] = 1'b1;
            req_valid[engine] = 1'b1;
            req_key[engine] = send_queue[engine][0].key;
            req_offset[engine] = send_queue[engine][0].offset;
            req_length[engine] = send_queue[engine][0].length;
            req_op[engine] = send_queue[engine][0].op;
            req_tag[engine] = 8'(tag);
          end
        end
      end
    endtask

    // ----------------------------------------------------------------
    // Sampling: reset checks, responses, completions, then accepted transfers

    static task automatic sample_core_entry();
      if (!test_mode && !ports_ignored) begin
        sample_core();
      end
    endtask

    static task automatic sample_core();
      bit in_reset;
      in_reset = !core_rst_n && core_reset_edges >= 1;

      // Forget requests and commands only once the reset has reached a clock edge, because the outputs sampled before
      // that edge still belong to the cycle ahead of the reset.
      if (in_reset && !reset_dropped) begin
        drop_outstanding();
        completion_queue.delete();
        reset_dropped = 1'b1;
      end else if (core_rst_n) begin
        reset_dropped = 1'b0;
      end

      // check that no port works while in reset
      if (in_reset) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (req_ready[engine] !== 1'b0 || rsp_valid[engine] !== 1'b0) begin
            fail($sformatf("engine %0d port active during core reset (ready %b, response valid %b)", engine,
                           req_ready[engine], rsp_valid[engine]));
          end
        end
        if (cmd_ready !== 1'b0 || cmd_cpl_valid !== 1'b0 || host_rd_req_valid !== 1'b0 || host_rd_rsp_ready !== 1'b0) begin
          fail($sformatf("command or host port active during core reset (cmd_ready %b, cmd_cpl_valid %b, host_rd_req_valid %b, host_rd_rsp_ready %b)",
                         cmd_ready, cmd_cpl_valid, host_rd_req_valid, host_rd_rsp_ready));
        end
      end else if (core_rst_n && cycle - core_release_cycle <= CLEAR_CYCLES) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (req_ready[engine] !== 1'b0) begin
            fail($sformatf("engine %0d ready %0d cycles after a core reset, before the SRAM clear can finish", engine,
                           cycle - core_release_cycle));
          end
        end
        if (cmd_ready !== 1'b0) begin
          fail("cmd_ready high before the SRAM clear can finish");
        end
      end

      if (!in_reset) begin
        // check responses
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (rsp_valid[engine] === 1'b1) begin
            check_response(engine);
          end else if (rsp_valid[engine] !== 1'b0) begin
            fail($sformatf("engine %0d response valid is %b", engine, rsp_valid[engine]));
          end
        end

        // check command completions
        if (cmd_cpl_valid === 1'b1) begin
          checks++;
          if (completion_queue.size() == 0) begin
            fail($sformatf("completion with tag %0d and no command outstanding", cmd_cpl_tag));
          end else begin
            completion_t expected;
            expected = completion_queue.pop_front();
            if (cmd_cpl_tag !== expected.tag || cmd_cpl_status !== expected.status) begin
              fail($sformatf("completion tag %0d status %0d, expected tag %0d status %0d (completions are in command order)",
                             cmd_cpl_tag, cmd_cpl_status, expected.tag, expected.status));
            end
            if (expected.invalidation) begin
              for (int engine = 0; engine < ENGINES; engine++) begin
                for (int tag = 0; tag < 256; tag++) begin
                  if (tag_active[engine][tag] && outstanding[engine][tag].accept_cycle < expected.accept_cycle) begin
                    fail($sformatf("invalidation tag %0d completed before %s, accepted ahead of it, had responded",
                                   expected.tag, request_text(outstanding[engine][tag].request)));
                  end
                end
              end
            end
            completions_total++;
            last_completion_cycle = cycle;
            if (verbose) begin
              note($sformatf("completion tag %0d status %0d", cmd_cpl_tag, cmd_cpl_status));
            end
          end
        end else if (cmd_cpl_valid !== 1'b0) begin
          fail($sformatf("cmd_cpl_valid is %b", cmd_cpl_valid));
        end
      end

      if (core_rst_n) begin
        // accept requests at the next edge
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (req_valid[engine] && req_ready[engine] === 1'b1) begin
            int tag;
            outstanding_t entry;
            tag = int'(req_tag[engine]);
            entry.request = send_queue[engine][0];
            entry.request.tag = req_tag[engine];
            entry.accept_cycle = cycle + 1;
            entry.low_version = visible_floor(cycle + 1);
            entry.cursor = 0;
            entry.pieces = 0;
            outstanding[engine][tag] = entry;
            tag_active[engine][tag] = 1'b1;
            engine_taken[engine] = 1'b1;
            active_count++;
            accepted_total++;
            if (verbose) begin
              note($sformatf("accepted %s", request_text(entry.request)));
            end
          end
        end

        // accept a command at the next edge
        if (cmd_valid && cmd_ready === 1'b1) begin
          completion_t expected;
          logic [3:0] opcode;
          opcode = command_queue[0].data[63:60];
          for (int version = command_queue[0].first_version; version <= command_queue[0].last_version; version++) begin
            covered_cycle_valid[version] = 1;
            covered_cycle[version] = cycle + 1;
          end
          expected.tag = command_queue[0].data[59:52];
          expected.opcode = opcode;
          expected.invalidation = opcode >= CMD_INV_KEY && opcode <= CMD_INV_ALL;
          expected.status = (opcode >= CMD_INV_KEY && opcode <= CMD_FENCE) ? CPL_DONE : CPL_ILLEGAL;
          expected.accept_cycle = cycle + 1;
          completion_queue.push_back(expected);
          cmd_taken = 1'b1;
          if (verbose) begin
            note($sformatf("command %h accepted", command_queue[0].data));
          end
        end

        // host read request and response transfers
        if (host_rd_req_valid === 1'b1 && host_rd_req_ready) begin
          host_accept();
        end else if (host_rd_req_valid !== 1'b0 && host_rd_req_valid !== 1'b1) begin
          fail($sformatf("host_rd_req_valid is %b", host_rd_req_valid));
        end
        if (host_rd_rsp_valid && host_rd_rsp_ready === 1'b1) begin
          host_rsp_taken = 1'b1;
        end
      end
    endtask

    static task automatic check_scan_phase();
      if (test_mode) begin
        test_mode_low_cycles = 0;
      end else if (test_mode_low_cycles < 4) begin
        test_mode_low_cycles++;
      end else if (scan_phase_out !== 1'b0) begin
        fail($sformatf("scan_phase_out is %b with test_mode low", scan_phase_out));
      end
    endtask

    // ----------------------------------------------------------------
    // Output stability

    // Every data output of a valid/ready or valid-only port keeps its value while its valid is low. Each port is
    // reported once, so that one register that moves does not hide the other checks of the run.
    static task automatic output_moved(int port_index, string port, logic [127:0] old_value, logic [127:0] new_value);
      outputs_moved_total++;
      if (!moved_reported[port_index]) begin
        moved_reported[port_index] = 1'b1;
        fail($sformatf("%s changed from %0h to %0h while its valid was low", port, old_value, new_value));
      end
    endtask

    static task automatic check_core_outputs();
      logic [93:0] response;
      logic [67:0] host_request;
      logic [11:0] completion;
      if (!core_rst_n || test_mode || ports_ignored) begin
        core_outputs_known = 1'b0;
        return;
      end

      // compare each port with the previous cycle
      for (int engine = 0; engine < ENGINES; engine++) begin
        response = {rsp_addr[engine], rsp_length[engine], rsp_last[engine], rsp_fault[engine], rsp_status[engine],
                    rsp_tag[engine]};
        if (core_outputs_known && rsp_valid[engine] !== 1'b1 && response !== held_response[engine]) begin
          output_moved(engine, $sformatf("te%0d_rsp {addr, length, last, fault, status, tag}", engine),
                       128'(held_response[engine]), 128'(response));
        end
        held_response[engine] = response;
      end
      host_request = {host_rd_req_addr, host_rd_req_tag};
      if (core_outputs_known && host_rd_req_valid !== 1'b1 && host_request !== held_host_request) begin
        output_moved(ENGINES, "host_rd_req {addr, tag}", 128'(held_host_request), 128'(host_request));
      end
      held_host_request = host_request;
      completion = {cmd_cpl_tag, cmd_cpl_status};
      if (core_outputs_known && cmd_cpl_valid !== 1'b1 && completion !== held_completion) begin
        output_moved(ENGINES + 1, "cmd_cpl {tag, status}", 128'(held_completion), 128'(completion));
      end
      held_completion = completion;
      core_outputs_known = 1'b1;
      checks++;
    endtask

    static task automatic check_ring_outputs();
      if (!ring_rst_n || test_mode || ports_ignored) begin
        ring_outputs_known = 1'b0;
        return;
      end
      if (ring_outputs_known && ring_out_valid !== 1'b1 && ring_out_data !== held_ring_byte) begin
        output_moved(ENGINES + 2, "ring_out_data", 128'(held_ring_byte), 128'(ring_out_data));
      end
      held_ring_byte = ring_out_data;
      ring_outputs_known = 1'b1;
    endtask

    // ----------------------------------------------------------------
    // Test mode

    static task automatic note_phase_edge();
      if (!phase_watch) begin
        return;
      end
      if (scan_phase_out === 1'b1) begin
        phase_rises.push_back($realtime);
      end else if (scan_phase_out === 1'b0) begin
        phase_falls.push_back($realtime);
      end else begin
        phase_unknown_edges++;
      end
      if ($realtime - scan_rise_time > 0.5) begin
        phase_late_edges++;
      end
    endtask

    // while test_mode is 1 no functional port may take a transfer
    static task automatic check_test_ports();
      bit busy [ENGINES + 2];
      string names [ENGINES + 2];
      if (!test_ports_checked) begin
        return;
      end
      for (int engine = 0; engine < ENGINES; engine++) begin
        busy[engine] = req_ready[engine] !== 1'b0;
        names[engine] = $sformatf("te%0d_req_ready", engine);
      end
      busy[ENGINES] = cmd_ready !== 1'b0;
      names[ENGINES] = "cmd_ready";
      busy[ENGINES + 1] = host_rd_rsp_ready !== 1'b0;
      names[ENGINES + 1] = "host_rd_rsp_ready";
      for (int port = 0; port < ENGINES + 2; port++) begin
        if (busy[port]) begin
          if (test_ready_cycles[port] == 0) begin
            fail($sformatf("%s is not 0 with test_mode high", names[port]));
          end
          test_ready_cycles[port]++;
        end
      end
    endtask

    // ring_out_valid stays 0 at the pin for as long as test_mode is 1, reported once each time test mode is entered
    static task automatic check_ring_test_mode();
      if (pin_test_mode !== 1'b1) begin
        ring_test_reported = 1'b0;
        return;
      end
      if (ring_out_valid !== 1'b0) begin
        ring_test_high++;
        if (!ring_test_reported) begin
          ring_test_reported = 1'b1;
          fail($sformatf("ring_out_valid is %b at the pin in test mode, %0.3f ns after test_mode rose", ring_out_valid,
                         $realtime - test_mode_rise));
        end
      end
    endtask

    // ----------------------------------------------------------------
    // Configuration ring

    static task automatic sample_ring();
      if (test_mode || ports_ignored) begin
        ring_received_bytes = 0;
        return;
      end
      if (!ring_rst_n && ring_reset_edges >= 1) begin
        if (ring_out_valid !== 1'b0) begin
          fail("ring_out_valid high during ring reset");
        end
        ring_received_bytes = 0;
      end else if (ring_rst_n) begin
        if (ring_out_valid === 1'b1) begin
          if (verbose) begin
            note($sformatf("ring out byte %0d: %h", ring_received_bytes, ring_out_data));
          end
          if (ring_received_bytes == 0 && !ring_out_data[7]) begin
            fail($sformatf("ring frame starts with byte %h, which is no header", ring_out_data));
          end else begin
            ring_receiving[8*ring_received_bytes +: 8] = ring_out_data;
            ring_received_bytes++;
            if (ring_received_bytes == 11) begin
              ring_frames.push_back(ring_receiving);
              ring_received_bytes = 0;
            end
          end
        end else begin
          if (ring_out_valid !== 1'b0) begin
            fail($sformatf("ring_out_valid is %b", ring_out_valid));
          end
          if (ring_received_bytes != 0) begin
            fail($sformatf("ring frame broken off after %0d bytes", ring_received_bytes));
            ring_received_bytes = 0;
          end
        end
      end
    endtask

    static function automatic frame_t make_frame(bit write, int node, int reg_index, logic [63:0] value);
      frame_t frame;
      frame = '0;
      frame[7:0] = {1'b1, write, 6'(node)};
      frame[15:8] = 8'(reg_index);
      frame[79:16] = value;
      return frame;
    endfunction

    // send one frame and wait for it to come back
    static task automatic ring_send(frame_t frame, output frame_t returned);
      int waited;
      while (!ring_rst_n || ring_cycle < ring_release_cycle + RING_RESET_CYCLES) begin
        @(negedge ring_clk);
      end
      ring_frames.delete();
      for (int index = 0; index < 11; index++) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = frame[8*index +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      waited = 0;
      while (ring_frames.size() == 0 && waited < 64) begin
        @(negedge ring_clk);
        waited++;
      end
      if (ring_frames.size() == 0) begin
        fail($sformatf("ring frame %h did not come back", frame));
        returned = '0;
      end else begin
        returned = ring_frames.pop_front();
      end
    endtask

    static task automatic ring_write(int node, int reg_index, logic [63:0] value);
      frame_t frame;
      frame_t returned;
      frame = make_frame(1'b1, node, reg_index, value);
      ring_send(frame, returned);
      checks++;
      if (returned[79:0] != frame[79:0] || returned[87:80] != 8'h01) begin
        fail($sformatf("ring write node %0d register %0d: frame %h came back as %h", node, reg_index, frame, returned));
      end
    endtask

    static task automatic ring_read(int node, int reg_index, output logic [63:0] value, output logic [7:0] status);
      frame_t frame;
      frame_t returned;
      frame = make_frame(1'b0, node, reg_index, '0);
      ring_send(frame, returned);
      checks++;
      if (returned[15:0] != frame[15:0]) begin
        fail($sformatf("ring read node %0d register %0d: header came back as %h", node, reg_index, returned[15:0]));
      end
      value = returned[79:16];
      status = returned[87:80];
    endtask

    static task automatic ring_read_good(int node, int reg_index, output logic [63:0] value);
      logic [7:0] status;
      ring_read(node, reg_index, value, status);
      if (status != 8'h01) begin
        fail($sformatf("ring read node %0d register %0d: status %h, expected done", node, reg_index, status));
      end
    endtask

    // ----------------------------------------------------------------
    // Resets

    static task automatic core_reset_begin();
      @(negedge core_clk);
      core_rst_n = 1'b0;
      if (cmd_valid) begin
        cmd_taken = 1'b0;
      end
      note($sformatf("core reset asserted with %0d requests dropped so far", dropped_total));
    endtask

    static task automatic core_reset_end();
      @(negedge core_clk);
      core_rst_n = 1'b1;
      core_release_cycle = cycle;
      note("core reset released");
    endtask

    static task automatic core_reset(int length);
      core_reset_begin();
      repeat (length) @(negedge core_clk);
      core_reset_end();
    endtask

    static task automatic ring_reset_begin();
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_in_valid = 1'b0;
      note("ring reset asserted");
    endtask

    static task automatic ring_reset_end();
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
      note("ring reset released");
    endtask

    static task automatic ring_reset(int length);
      ring_reset_begin();
      repeat (length) @(negedge ring_clk);
      ring_reset_end();
    endtask

    // ----------------------------------------------------------------
    // Waiting

    static task automatic wait_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    static function automatic bit traffic_quiet();
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (send_queue[engine].size() != 0 || req_valid[engine]) begin
          return 1'b0;
        end
      end
      return active_count == 0;
    endfunction

    static task automatic wait_quiet(int timeout = 20000, string what = "traffic");
      int waited;
      waited = 0;
      while ((!traffic_quiet() || command_queue.size() != 0 || completion_queue.size() != 0) && waited < timeout) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= timeout) begin
        fail($sformatf("%s did not finish within %0d cycles: %0d requests and %0d commands outstanding, %0d host reads pending",
                       what, timeout, active_count, command_queue.size() + completion_queue.size(), host_pending.size()));
        for (int engine = 0; engine < ENGINES; engine++) begin
          for (int tag = 0; tag < 256; tag++) begin
            if (tag_active[engine][tag]) begin
              note($sformatf("still outstanding: %s at byte %0d", request_text(outstanding[engine][tag].request),
                             outstanding[engine][tag].cursor));
            end
          end
        end
      end
    endtask

    static task automatic wait_ready(int timeout = 4000);
      int waited;
      waited = 0;
      while (!(req_ready[0] === 1'b1 && req_ready[1] === 1'b1 && req_ready[2] === 1'b1 && req_ready[3] === 1'b1)
             && waited < timeout) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= timeout) begin
        fail("requester ports did not become ready");
      end
    endtask

    static task automatic wait_host_reads(longint unsigned address, int count, int timeout = 4000);
      int waited;
      waited = 0;
      while (pending_reads_of(address) < count && waited < timeout) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= timeout) begin
        fail($sformatf("no host read of %h arrived", address));
      end
    endtask

    // ----------------------------------------------------------------
    // Memory image and configuration

    static function automatic logic [31:0] key_of(int slice, int index);
      return {index[28:0], slice[2:0]};
    endfunction

    static function automatic void set_key(logic [31:0] key, logic [47:0] base, longint unsigned region_length,
                                    logic [3:0] rights = 4'hF, bit strided = 1'b0, int descriptor = 0, bit valid = 1'b1);
      write_bytes(context_address(key), 16, 512'(context_bits(base, 40'(region_length), rights, strided, 9'(descriptor), valid)));
    endfunction

    static function automatic int change_key(logic [31:0] key, logic [47:0] base, longint unsigned region_length,
                                      logic [3:0] rights = 4'hF, bit strided = 1'b0, int descriptor = 0, bit valid = 1'b1);
      return change_bytes(context_address(key), 16,
                          512'(context_bits(base, 40'(region_length), rights, strided, 9'(descriptor), valid)));
    endfunction

    static function automatic logic [511:0] pattern(int count, int length0, int length1 = 0, int length2 = 0, int length3 = 0,
                                             longint unsigned target0 = 0, longint unsigned target1 = 0,
                                             longint unsigned target2 = 0, longint unsigned target3 = 0,
                                             int size = -1);
      int lengths[4];
      longint unsigned targets[4];
      lengths[0] = length0;
      lengths[1] = length1;
      lengths[2] = length2;
      lengths[3] = length3;
      targets[0] = target0;
      targets[1] = target1;
      targets[2] = target2;
      targets[3] = target3;
      if (size < 0) begin
        size = 0;
        for (int index = 0; index < count; index++) begin
          size += lengths[index];
        end
      end
      return descriptor_bits(size, count, lengths, targets);
    endfunction

    static function automatic void set_descriptor(int number, logic [511:0] value);
      write_bytes(descriptor_address(9'(number)), 64, value);
    endfunction

    static function automatic void map_range(logic [47:0] iova, longint unsigned bytes);
      for (longint unsigned page = iova & ~64'hFFF; page < iova + bytes; page += 4096) begin
        void'(map_4k(48'(page), 0));
      end
    endfunction

    static function automatic void setup_memory();
      pt_root = PT_ROOT_ADDRESS;
      ctx_base = CTX_BASE_ADDRESS;
      desc_base = DESC_BASE_ADDRESS;
      add_region(PT_ROOT_ADDRESS, 4096);
      add_region(CTX_BASE_ADDRESS, 64'h10_0000_0000);
      add_region(DESC_BASE_ADDRESS, 512 * 64);
    endfunction

    static task automatic wait_status_ready();
      logic [63:0] status;
      int polls;
      polls = 0;
      status = '0;
      while (!status[0] && polls < 40) begin
        ring_read_good(1, 0, status);
        polls++;
      end
      if (!status[0]) begin
        fail("STATUS ready did not rise");
      end
    endtask

    static task automatic configure();
      note("configuring through the ring");
      ring_write(0, 1, PT_ROOT_ADDRESS);
      ring_write(0, 2, CTX_BASE_ADDRESS);
      ring_write(0, 3, DESC_BASE_ADDRESS);
      ring_write(0, 0, 64'd1);
      wait_status_ready();
      wait_ready();
      note("configured and ready");
    endtask

    static task automatic start_up();
      setup_memory();
      for (int engine = 0; engine < ENGINES; engine++) begin
        req_valid[engine] = 1'b0;
        req_key[engine] = '0;
        req_offset[engine] = '0;
        req_length[engine] = '0;
        req_op[engine] = '0;
        req_tag[engine] = '0;
        engine_taken[engine] = 1'b0;
        next_tag[engine] = 0;
      end
      for (int index = 0; index < MAX_PIECES; index++) begin
        latency_piece_max[index] = 0;
      end
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      repeat (RING_RESET_CYCLES + 2) @(negedge ring_clk);
      if (!assertions_on) begin
        fail("first reset released before its minimum length, so the design's assertions are still off");
      end
      ring_reset_end();
      core_reset_end();
      configure();
    endtask

    // ----------------------------------------------------------------
    // Fault injection

    static task automatic inject_flip(string slice_name, int kind, int word, int position, int width,
                               logic [255:0] mask, logic [255:0] value);
      int flips_before;
      flips_before = gmtt_tb_fault_pkg::flip_count;
      gmtt_tb_fault_pkg::flip_slice = slice_name;
      gmtt_tb_fault_pkg::flip_kind = kind;
      gmtt_tb_fault_pkg::flip_word = word;
      gmtt_tb_fault_pkg::flip_position = position;
      gmtt_tb_fault_pkg::flip_width = width;
      gmtt_tb_fault_pkg::flip_match_mask = mask;
      gmtt_tb_fault_pkg::flip_match_value = value;
      gmtt_tb_fault_pkg::flip_request++;
      wait_cycles(40);
      if (gmtt_tb_fault_pkg::flip_count == flips_before) begin
        fail($sformatf("no memory of kind %0d in %s holds the entry at word %0d, so nothing was flipped", kind,
                       slice_name, word));
      end
    endtask

    // ----------------------------------------------------------------
    // Random traffic

    static function automatic request_t random_request(int engine, int max_length = 2048);
      pool_key_t entry;
      request_t request;
      int length;
      int choice;
      entry = pool[$urandom_range(pool.size() - 1, 0)];
      choice = $urandom_range(99, 0);
      if (choice < 70) begin
        length = $urandom_range(256, 1);
      end else if (choice < 95) begin
        length = $urandom_range(max_length, 1);
      end else begin
        length = $urandom_range(20000, 1);
      end
      if (64'(length) > entry.region_length) begin
        length = int'(entry.region_length);
      end
      request = make_request(engine, entry.key, $urandom_range(int'(entry.region_length) - length, 0), length,
                             $urandom_range(3, 0));
      return request;
    endfunction

    // map every page that a strided key can reach in its region
    static function automatic void map_pattern(logic [47:0] base, logic [511:0] value, longint unsigned region_length);
      int pattern_size;
      int count;
      pattern_size = int'(value[16:0]);
      count = int'(value[18:17]) + 1;
      for (int index = 0; index < count; index++) begin
        longint unsigned length;
        longint unsigned target;
        length = 64'(value[64 + 16*index +: 15]);
        target = 64'(value[128 + 32*index +: 32]);
        map_range(48'(base + target), (region_length / 64'(pattern_size) + 1) * length);
      end
    endfunction

    static function automatic logic [511:0] random_pattern(longint unsigned target_base);
      int count;
      int lengths[4];
      longint unsigned targets[4];
      int size;
      count = $urandom_range(4, 1);
      size = 0;
      for (int index = 0; index < 4; index++) begin
        lengths[index] = (index < count) ? $urandom_range(512, 40) : 0;
        targets[index] = target_base + 64'(index) * 64'h4_0000 + 64'($urandom_range(8191, 0));
        size += lengths[index];
      end
      return descriptor_bits(size, count, lengths, targets);
    endfunction

    // build the pool: per slice a direct key, a strided key, and some special keys
    static function automatic void build_pool();
      for (int slice = 0; slice < SLICES; slice++) begin
        pool_key_t entry;

        // direct key with two mapped bases
        entry.key = key_of(slice, 4 * slice + 1);
        entry.region_length = 64'h1_0000;
        entry.base = 48'h1000_0000 * 48'(slice + 1);
        entry.other_base = entry.base + 48'h10_0000;
        entry.strided = 1'b0;
        entry.descriptor = 0;
        entry.rights = 4'hF;
        set_key(entry.key, entry.base, entry.region_length);
        map_range(entry.base, entry.region_length);
        map_range(entry.other_base, entry.region_length);
        pool.push_back(entry);

        // strided key with two patterns
        entry.key = key_of(slice, 4 * slice + 2);
        entry.region_length = 64'h2000;
        entry.base = 48'h2_0000_0000 * 48'(slice + 1);
        entry.strided = 1'b1;
        entry.descriptor = 16 + slice;
        entry.pattern_now = random_pattern(0);
        entry.pattern_other = random_pattern(64'h100_0000);
        set_key(entry.key, entry.base, entry.region_length, 4'hF, 1'b1, entry.descriptor);
        set_descriptor(entry.descriptor, entry.pattern_now);
        map_pattern(entry.base, entry.pattern_now, entry.region_length);
        map_pattern(entry.base, entry.pattern_other, entry.region_length);
        pool.push_back(entry);
      end
      begin
        pool_key_t entry;

        // key on 2 MiB pages
        entry.key = key_of(3, 3);
        entry.region_length = 64'h40_0000;
        entry.base = 48'h30_0000_0000;
        entry.other_base = entry.base;
        entry.strided = 1'b0;
        entry.rights = 4'hF;
        set_key(entry.key, entry.base, entry.region_length);
        void'(map_2m(entry.base, 0));
        void'(map_2m(entry.base + 48'h20_0000, 0));
        pool.push_back(entry);

        // key with unmapped holes
        entry.key = key_of(4, 4);
        entry.region_length = 64'h8000;
        entry.base = 48'h40_0000_0000;
        set_key(entry.key, entry.base, entry.region_length);
        for (int page = 0; page < 8; page += 2) begin
          void'(map_4k(entry.base + 48'(page * 4096), 0));
        end
        pool.push_back(entry);

        // key with read rights only
        entry.key = key_of(6, 5);
        entry.region_length = 64'h4000;
        entry.base = 48'h50_0000_0000;
        entry.rights = 4'b0101;
        set_key(entry.key, entry.base, entry.region_length, entry.rights);
        map_range(entry.base, entry.region_length);
        pool.push_back(entry);
      end
    endfunction

    // make one change that a later invalidation must cover, and send that invalidation
    static task automatic random_change();
      int choice;
      int index;
      pool_key_t entry;
      int version;
      choice = $urandom_range(4, 0);
      index = 2 * $urandom_range(SLICES - 1, 0);
      case (choice)
        0: begin
          entry = pool[index];
          version = change_key(entry.key, entry.other_base, entry.region_length);
          pool[index].other_base = entry.base;
          pool[index].base = entry.other_base;
          command(CMD_INV_KEY, entry.key, 1'b0, version, version);
          note($sformatf("key %h moved to base %h", entry.key, entry.other_base));
        end
        1: begin
          logic [47:0] page;
          longint unsigned frame;
          entry = pool[index];
          page = entry.base + 48'($urandom_range(15, 0) * 4096);
          frame = next_frame;
          next_frame += 4096;
          version = change_bytes(entry_address_of(page, 3), 8, 512'(entry_bits(frame, 1'b1, 1'b0)));
          command(CMD_INV_PAGE, page >> 12, 1'b0, version, version);
          note($sformatf("page %h moved to frame %h", page, frame));
        end
        2: begin
          entry = pool[index + 1];
          version = change_bytes(descriptor_address(9'(entry.descriptor)), 64, entry.pattern_other);
          pool[index + 1].pattern_now = entry.pattern_other;
          pool[index + 1].pattern_other = entry.pattern_now;
          command(CMD_INV_DESC, entry.descriptor, 1'b0, version, version);
          note($sformatf("descriptor %0d changed", entry.descriptor));
        end
        3: begin
          logic [47:0] page;
          longint unsigned frame;
          page = 48'h30_0000_0000 + 48'($urandom_range(1, 0)) * 48'h20_0000;
          next_frame = (next_frame + 64'h1F_FFFF) & ~64'h1F_FFFF;
          frame = next_frame;
          next_frame += 64'h20_0000;
          version = change_bytes(entry_address_of(page, 2), 8, 512'(entry_bits(frame, 1'b1, 1'b1)));
          command(CMD_INV_PAGE, page >> 12, 1'b1, version, version);
          note($sformatf("2 MiB page %h moved to frame %h", page, frame));
        end
        default: begin
          case ($urandom_range(3, 0))
            0: command(CMD_INV_ALL, 0);
            1: command(CMD_FENCE, 0);
            2: command(4'($urandom_range(15, 6)), 0);
            default: command(CMD_INV_KEY, key_of($urandom_range(7, 0), $urandom_range(9, 1)));
          endcase
        end
      endcase
    endtask

    // run random traffic with changes, waiting for each change's completion before the next
    static task automatic random_traffic(int requests, int change_every, int gap_percent);
      int sent;
      int next_change;
      engine_gap_percent = gap_percent;
      sent = 0;
      next_change = change_every;
      while (sent < requests) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (send_queue[engine].size() < 4) begin
            send(random_request(engine));
            sent++;
          end
        end
        if (change_every > 0 && sent >= next_change && completion_queue.size() == 0 && command_queue.size() == 0) begin
          random_change();
          next_change = sent + change_every;
        end
        @(negedge core_clk);
      end
      engine_gap_percent = 0;
    endtask

    // ----------------------------------------------------------------
    // Run 1: sustained all-hit workload

    static task automatic count_window();
      if (core_rst_n && cycle >= window_start && cycle < window_end) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (rsp_valid[engine] === 1'b1) begin
            window_responses++;
          end
        end
      end
    endtask

    static task automatic test_workload();
      int PER_ENGINE = 2600;
      int LEAD = 200;
      int WINDOW = 2000;
      longint reads_before;
      longint start;
      int rate;

      // set up two direct keys per slice, 16 pages each
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = 0; index < 2; index++) begin
          logic [47:0] base;
          base = 48'h10_0000_0000 + 48'(slice) * 48'h100_0000 + 48'(index) * 48'h10_0000;
          set_key(key_of(slice, index + 1), base, 64'h1_0000);
          map_range(base, 64'h1_0000);
        end
      end

      // warm every context and translation
      note("warming the caches");
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int index = 0; index < 2; index++) begin
          for (int page = 0; page < 16; page++) begin
            send(make_request(slice % ENGINES, key_of(slice, index + 1), page * 4096, 64));
          end
        end
      end
      wait_quiet();

      // engine r alternates between slices r and r + 4, so no two engines share a slice
      for (int count = 0; count < PER_ENGINE; count++) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          int slice;
          int length;
          int page;
          slice = engine + 4 * (count % 2);
          length = 8 * $urandom_range(32, 1);
          page = $urandom_range(15, 0);
          send(make_request(engine, key_of(slice, (count / 2) % 2 + 1),
                            page * 4096 + 8 * $urandom_range((4096 - length) / 8, 0), length, $urandom_range(3, 0)));
        end
      end
      reads_before = host_read_total;
      start = cycle;
      window_start = start + LEAD;
      window_end = window_start + WINDOW;
      note($sformatf("streaming %0d requests per engine, measuring cycles %0d to %0d", PER_ENGINE, window_start,
                     window_end));
      while (cycle < window_start) begin
        @(negedge core_clk);
      end
      $display("FIGURE workload_start_ns %0.1f", $realtime);
      while (cycle < window_end) begin
        @(negedge core_clk);
      end
      $display("FIGURE workload_end_ns %0.1f", $realtime);
      wait_quiet();
      rate = int'(window_responses * 1000 / WINDOW);
      note($sformatf("%0d responses in %0d cycles", window_responses, WINDOW));
      $display("FIGURE translations_per_kcycle %0d", rate);
      expect_true(host_read_total == reads_before, $sformatf("the all-hit workload made %0d host reads",
                                                             host_read_total - reads_before));
      expect_true(rate >= 4000, $sformatf("workload gave %0d translations per 1,000 cycles, below 4,000", rate));

      // leave the block idle with clocks running
      wait_cycles(100);
      $display("FIGURE idle_start_ns %0.1f", $realtime);
      wait_cycles(1000);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
    endtask

    // ----------------------------------------------------------------
    // Run 2: latency of uncontended hits

    static task automatic test_latency();
      request_t requests [$];
      logic [47:0] base;

      // direct keys on every slice
      for (int slice = 0; slice < SLICES; slice++) begin
        base = 48'h20_0000_0000 + 48'(slice) * 48'h10_0000;
        set_key(key_of(slice, 3), base, 64'h1_0000);
        map_range(base, 64'h1_0000);
        requests.push_back(make_request(slice % ENGINES, key_of(slice, 3), 64'h40 * slice, 64));
      end
      requests.push_back(make_request(1, key_of(1, 3), 64'hF80, 64'h100));
      requests.push_back(make_request(2, key_of(2, 3), 64'hF00, 64'h2200));

      // strided keys: four entries on four pages, and three entries of uneven length
      base = 48'h21_0000_0000;
      set_key(key_of(2, 4), base, 64'h8000, 4'hF, 1'b1, 5);
      set_descriptor(5, pattern(4, 256, 256, 256, 256, 64'h0, 64'h1000, 64'h2000, 64'h3000));
      map_range(base, 64'h1_0000);
      requests.push_back(make_request(0, key_of(2, 4), 0, 1024));
      requests.push_back(make_request(3, key_of(2, 4), 64'h580, 200));
      base = 48'h22_0000_0000;
      set_key(key_of(6, 4), base, 64'h8000, 4'hF, 1'b1, 6);
      set_descriptor(6, pattern(3, 100, 200, 300, 0, 64'h0, 64'h1_0000, 64'h2_0000));
      map_pattern(base, pattern(3, 100, 200, 300, 0, 64'h0, 64'h1_0000, 64'h2_0000), 64'h8000);
      requests.push_back(make_request(2, key_of(6, 4), 50, 700));
      requests.push_back(make_request(1, key_of(6, 4), 6000, 30));

      // a strided key on every slice, so every descriptor cache serves hits
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [511:0] value;
        base = 48'h23_0000_0000 + 48'(slice) * 48'h100_0000;
        value = pattern(3, 96 + 8 * slice, 64, 160, 0, 64'h0, 64'h1_0000 + 64'(slice) * 64'h40, 64'h3_0000);
        set_key(key_of(slice, 5), base, 64'h4000, 4'hF, 1'b1, 60 + 9 * slice);
        set_descriptor(60 + 9 * slice, value);
        map_pattern(base, value, 64'h4000);
        requests.push_back(make_request(slice % ENGINES, key_of(slice, 5), 64'h100 + 64'(slice) * 7, 300));
      end

      // warm, then measure each request alone
      note("warming the caches");
      foreach (requests[index]) begin
        send(requests[index]);
      end
      wait_quiet();
      measure_latency = 1'b1;
      foreach (requests[index]) begin
        longint reads_before;
        reads_before = host_read_total;
        send(requests[index]);
        wait_quiet();
        expect_true(host_read_total == reads_before,
                    $sformatf("measured request %s missed", request_text(requests[index])));
      end
      measure_latency = 1'b0;

      // every request again at once, twice: no host read, fetch or parity error
      note("all warm requests at once");
      begin
        logic [63:0] misses_before;
        logic [63:0] misses_after;
        longint reads_before;
        ring_read_good(1, 3, misses_before);
        reads_before = host_read_total;
        for (int round = 0; round < 2; round++) begin
          foreach (requests[index]) begin
            request_t request;
            request = requests[index];
            request.engine = (index + round) % ENGINES;
            send(request);
          end
        end
        wait_quiet();
        ring_wait_fresh();
        ring_read_good(1, 3, misses_after);
        expect_true(host_read_total == reads_before,
                    $sformatf("warm requests made %0d host reads", host_read_total - reads_before));
        expect_true(misses_after == misses_before,
                    $sformatf("COUNT_MISSES moved from %h to %h over warm requests", misses_before, misses_after));
      end
      note($sformatf("latency of pieces 1 to 4: %0d %0d %0d %0d cycles", latency_piece_max[0], latency_piece_max[1],
                     latency_piece_max[2], latency_piece_max[3]));
      $display("FIGURE hit_latency_max_cycles %0d", latency_max);
      expect_true(latency_max > 0, "no hit latency was measured");
      expect_true(latency_max <= 22, $sformatf("hit latency %0d cycles exceeds 22", latency_max));
    endtask

    // ----------------------------------------------------------------
    // Run 3: misses

    static task automatic test_misses();
      logic [47:0] base;
      logic [31:0] key;
      longint unsigned line;
      int reads;

      // walks over 2 MiB and 4 KiB pages
      note("walks over 2 MiB and 4 KiB pages");
      key = key_of(1, 7);
      base = 48'h31_0000_0000;
      set_key(key, base, 64'h80_0000);
      void'(map_2m(base, 0));
      void'(map_2m(base + 48'h20_0000, 0));
      map_range(base + 48'h40_0000, 64'h2_0000);
      for (int count = 0; count < 48; count++) begin
        longint unsigned offset;
        case (count % 3)
          0: offset = 64'($urandom_range(32'h3F_F000, 0));
          1: offset = 64'h40_0000 + 64'($urandom_range(32'h1_F000, 0));
          default: offset = 64'h3F_F800 + 64'($urandom_range(32'h400, 0));
        endcase
        send(make_request(count % ENGINES, key, offset, $urandom_range(3000, 1)));
      end
      wait_quiet();

      // hits pass a miss held at the host
      note("hits passing a miss");
      key = key_of(2, 6);
      base = 48'h32_0000_0000;
      set_key(key, base, 64'h2_0000);
      map_range(base, 64'h2_0000);
      send(make_request(0, key, 0, 64));
      wait_quiet();
      line = entry_address_of(base + 48'h1_0000, 3);
      hold_line[line >> 6] = 1'b1;
      send(make_request(0, key, 64'h1_0000, 64));
      wait_host_reads(line, 1);
      for (int count = 0; count < 8; count++) begin
        send(make_request(1, key, 64'h100 + 64'(count) * 64, 64));
      end
      begin
        int waited;
        waited = 0;
        while (active_count + send_queue[1].size() > 1 && waited < 400) begin
          @(negedge core_clk);
          waited++;
        end
        expect_true(active_count == 1 && send_queue[1].size() == 0, "hits did not pass a held miss on their slice");
      end
      hold_line.delete(line >> 6);
      wait_quiet();

      // M - 1 misses held while hits stream on the same slice, then a full tracker
      note($sformatf("%0d misses held while hits stream", MISS_DEPTH - 1));
      key = key_of(3, 6);
      base = 48'h33_0000_0000;
      set_key(key, base, 64'h40_0000);
      map_range(base, 64'h4_0000);
      map_range(base + 48'h10_0000, 64'h2_0000);
      send(make_request(2, key, 0, 64));
      wait_quiet();
      host_hold_all = 1'b1;
      for (int count = 0; count < MISS_DEPTH - 1; count++) begin
        send(make_request(count % 2, key, 64'h1000 * (count + 1), 32));
      end
      wait_cycles(60);
      for (int count = 0; count < 24; count++) begin
        send(make_request(2 + count % 2, key, 64'(count) * 128, 128));
      end
      begin
        int waited;
        waited = 0;
        while (active_count + send_queue[2].size() + send_queue[3].size() > MISS_DEPTH - 1 && waited < 600) begin
          @(negedge core_clk);
          waited++;
        end
        expect_true(active_count == MISS_DEPTH - 1, $sformatf("hits did not pass %0d held misses (%0d outstanding)",
                                                               MISS_DEPTH - 1, active_count));
      end

      // fill the tracker past its depth; a hit on another slice still passes
      note("filling the tracker");
      for (int count = 0; count < 6; count++) begin
        send(make_request(count % 2, key, 64'h10_0000 + 64'h1000 * count, 32));
      end
      wait_cycles(100);
      send(make_request(3, key_of(2, 6), 64'h200, 16));
      begin
        int waited;
        waited = 0;
        while (send_queue[3].size() + active_count > MISS_DEPTH + 5 && waited < 400) begin
          @(negedge core_clk);
          waited++;
        end
        expect_true(waited < 400, "a hit on another slice did not pass a full tracker");
      end
      host_hold_all = 1'b0;
      wait_quiet();

      // a second miss on a line that is being fetched waits on that fetch
      note("second miss on a line being fetched");
      key = key_of(5, 6);
      base = 48'h35_0000_0000;
      set_key(key, base, 64'h1_0000);
      map_range(base, 64'h1_0000);
      send(make_request(0, key, 0, 16));
      wait_quiet();
      line = entry_address_of(base + 48'h3000, 3);
      reads = line_reads(line);
      hold_line[line >> 6] = 1'b1;
      send(make_request(0, key, 64'h3010, 16));
      wait_host_reads(line, 1);
      send(make_request(2, key, 64'h3800, 16));
      wait_cycles(50);
      hold_line.delete(line >> 6);
      wait_quiet();
      expect_true(line_reads(line) == reads + 1, $sformatf("page %h was walked %0d times for two waiting misses",
                                                           base + 48'h3000, line_reads(line) - reads));
      second_miss_at_fill();

      // sixteen walks outstanding at once, answered slowly and in random order
      walks_at_once();

      // random misses from every engine
      note("random misses");
      build_pool();
      host_delay_max = 60;
      random_traffic(500, 0, 30);
      wait_quiet();

      // strided keys on shared context and descriptor entries
      test_thrash();
    endtask

    // Two misses on one context line, with the read of the first held. The second request is taken, the read is
    // released the given number of cycles later, and both requests must be answered. Returns how often the line
    // was read.
    static task automatic miss_pair(logic [31:0] key, int delay, output int reads);
      longint unsigned line;
      int outstanding;
      int waited;
      line = context_address(key);
      reads = line_reads(line);
      outstanding = active_count;
      hold_line[line >> 6] = 1'b1;
      send(make_request(0, key, 64'h10, 16));
      wait_host_reads(line, 1);
      send(make_request(1, key, 64'h800, 16));
      wait_sent(1);
      wait_cycles(delay);
      hold_line.delete(line >> 6);
      waited = 0;
      while (active_count > outstanding && waited < 1000) begin
        @(negedge core_clk);
        waited++;
      end
      expect_true(active_count == outstanding, $sformatf("two misses on key %h with the read released %0d cycles after the second were not answered",
                                                         key, delay));
      reads = line_reads(line) - reads;
    endtask

    // A second miss on a line waits on the first miss's fetch while it is sent, and fetches again once the fill has
    // reached the slice. Release delays from 3 to 12 cycles are swept in slice 0 first, and the last delay at which
    // the line is still read twice puts the second miss at the cycle in which the fill has just arrived. That case
    // is then repeated in every slice with 0 to M - 2 other misses held in the tracker, so that the first miss
    // takes a different entry each time, and must read the line twice each time.
    static task automatic second_miss_at_fill();
      logic [47:0] base;
      logic [31:0] key;
      int reads;
      int arrival;
      string counts;
      int saved_min;
      int saved_max;
      note("second miss in the cycle in which the first miss's fill arrives");
      saved_min = host_delay_min;
      saved_max = host_delay_max;
      host_delay_min = 2;
      host_delay_max = 2;
      base = 48'h36_0000_0000;
      map_range(base, 64'h1000);

      // warm every slice's translation, which all keys below share
      for (int slice = 0; slice < SLICES; slice++) begin
        set_key(key_of(slice, 120), base, 64'h1000);
        send(make_request(slice % ENGINES, key_of(slice, 120), 0, 16));
      end
      wait_quiet();

      // find the arrival cycle in slice 0
      counts = "";
      arrival = -1;
      for (int delay = 3; delay <= 12; delay++) begin
        key = key_of(0, 118 + delay);
        set_key(key, base, 64'h1000);
        miss_pair(key, delay, reads);
        counts = {counts, $sformatf(" %0d", reads)};
        expect_true(reads == 1 || reads == 2, $sformatf("key %h: context read %0d times for two misses", key, reads));
        if (reads == 2 && arrival == delay - 1) begin
          arrival = delay;
        end else if (reads == 2 && delay == 3) begin
          arrival = 3;
        end
      end
      note($sformatf("context reads for release 3 to 12 cycles after the second request:%s", counts));
      expect_true(arrival >= 3 && arrival < 12, "no release delay separates a second fetch from a wait on the first");

      // every slice at that cycle, with one more miss held each time
      for (int slice = 0; slice < SLICES && arrival >= 3; slice++) begin
        counts = "";
        for (int held = 0; held < MISS_DEPTH - 1; held++) begin
          key = key_of(slice, 131 + held);
          set_key(key, base, 64'h1000);
          miss_pair(key, arrival, reads);
          counts = {counts, $sformatf(" %0d", reads)};
          expect_true(reads == 2, $sformatf("slice %0d: a miss in the cycle of the fill's arrival, with %0d other misses held, read the line %0d times, expected 2",
                                            slice, held, reads));

          // hold one more miss for the next case
          key = key_of(slice, 140 + held);
          set_key(key, base, 64'h1000);
          hold_line[context_address(key) >> 6] = 1'b1;
          send(make_request(2, key, 0, 16));
          wait_host_reads(context_address(key), 1);
        end
        note($sformatf("slice %0d, context reads with 0 to %0d other misses held:%s", slice, MISS_DEPTH - 2, counts));
        for (int held = 0; held < MISS_DEPTH - 1; held++) begin
          hold_line.delete(context_address(key_of(slice, 140 + held)) >> 6);
        end
        wait_quiet();
      end
      host_delay_min = saved_min;
      host_delay_max = saved_max;
    endtask

    // Two keys per slice miss their translation together, so the fetch engine holds a walk on each of its 16 tags.
    // Their tables alternate between two address patterns and every key sits under its own level 0 entry, so the
    // table lines of the walks differ in every bit.
    static task automatic walks_at_once();
      logic [47:0] bases [16];
      int saved_min;
      int saved_max;
      note("sixteen walks outstanding at once");
      spread_tables = 1'b1;
      for (int index = 0; index < 16; index++) begin
        bases[index] = (48'(16 + index) << 39) | (index % 2 == 1 ? 48'h2A_AAAA_A000 : 48'h55_5555_5000);
        set_key(key_of(index / 2, 60 + index % 2), bases[index], 64'h4000);
        map_range(bases[index], 64'h4000);
      end
      spread_tables = 1'b0;
      for (int index = 0; index < 16; index++) begin
        send(make_request(index % ENGINES, key_of(index / 2, 60 + index % 2), 64'h10, 32));
      end
      wait_quiet();
      saved_min = host_delay_min;
      saved_max = host_delay_max;
      for (int round = 1; round < 4; round++) begin
        int waited;
        host_hold_all = 1'b1;
        for (int index = 0; index < 16; index++) begin
          send(make_request((index + round) % ENGINES, key_of(index / 2, 60 + index % 2), 64'h1000 * round + 64'h40 * index,
                            64));
        end
        waited = 0;
        while (host_pending.size() < HOST_TAGS && waited < 600) begin
          @(negedge core_clk);
          waited++;
        end
        expect_true(host_pending.size() == HOST_TAGS,
                    $sformatf("only %0d host reads were outstanding for 16 walks", host_pending.size()));
        host_delay_min = 10;
        host_delay_max = 80;
        host_hold_all = 1'b0;
        wait_quiet();
      end
      host_delay_min = saved_min;
      host_delay_max = saved_max;
    endtask

    static function automatic longint unsigned thrash_offset(bit strided);
      longint unsigned offset;

      // draw a 16-byte request below 4,000 that stays inside one entry of the pattern
      do begin
        offset = 64'($urandom_range(3983, 0));
      end while (strided && ((offset > 984 && offset < 1000) || (offset > 2984 && offset < 3000)
                             || (offset > 3484 && offset < 3500)));
      return offset;
    endfunction

    // Keys with equal key[10:0] share one slice and one context entry, and descriptors with equal D[5:0] share one
    // descriptor entry. Each round starts from a core reset, so every cache is empty, and the host answers every
    // read in order a fixed number of cycles after taking it. A replay that needs both a context and a descriptor
    // line can then lose one of them to the other keys' fills in every turn, so the round fails when any request
    // is still unanswered after 2,000 cycles.
    static task automatic thrash_round(logic [31:0] keys [$], bit strided [$], int latency, ref int slowest);
      localparam int THRASH_LIMIT = 2000;
      longint reads_before;
      int waited;
      int waiting;
      longint accept_cycles [$];

      // empty every cache
      core_reset(CORE_RESET_CYCLES);
      wait_ready();
      host_fixed_latency = latency;
      reads_before = host_read_total;

      // present the first request of every engine at one edge
      foreach (keys[index]) begin
        send(make_request(index % ENGINES, keys[index], thrash_offset(strided[index]), 16));
      end
      waited = 0;
      while (!(send_queue[0].size() == 0 && send_queue[1].size() == 0 && send_queue[2].size() == 0
               && send_queue[3].size() == 0) && waited < 20) begin
        @(negedge core_clk);
        waited++;
      end
      for (int engine = 0; engine < ENGINES && engine < keys.size(); engine++) begin
        for (int tag = 0; tag < 256; tag++) begin
          if (tag_active[engine][tag] && outstanding[engine][tag].request.key == keys[engine]) begin
            accept_cycles.push_back(outstanding[engine][tag].accept_cycle);
          end
        end
      end
      expect_true(accept_cycles.size() == (keys.size() < ENGINES ? keys.size() : ENGINES),
                  $sformatf("%0d keys: only %0d first requests were accepted", keys.size(), accept_cycles.size()));
      foreach (accept_cycles[index]) begin
        expect_true(accept_cycles[index] == accept_cycles[0],
                    $sformatf("%0d keys: the first requests were accepted at different edges", keys.size()));
      end

      // wait for every response
      while (!traffic_quiet() && waited < THRASH_LIMIT) begin
        @(negedge core_clk);
        waited++;
      end
      if (traffic_quiet()) begin
        note($sformatf("%0d keys, host latency %0d: all answered in %0d cycles, %0d host reads", keys.size(), latency,
                       waited, host_read_total - reads_before));
        if (waited > slowest) begin
          slowest = waited;
        end
        return;
      end
      waiting = active_count;
      for (int engine = 0; engine < ENGINES; engine++) begin
        waiting += send_queue[engine].size();
      end
      fail($sformatf("%0d keys on one context entry, host latency %0d: %0d of %0d requests answered after %0d cycles, %0d host reads",
                     keys.size(), latency, keys.size() - waiting, keys.size(), THRASH_LIMIT, host_read_total - reads_before));
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int tag = 0; tag < 256; tag++) begin
          if (tag_active[engine][tag]) begin
            note($sformatf("no response to %s", request_text(outstanding[engine][tag].request)));
          end
        end
        if (send_queue[engine].size() != 0) begin
          note($sformatf("engine %0d: %0d requests not accepted", engine, send_queue[engine].size()));
        end
      end

      // wait as long again, to tell a late answer from none
      while (!traffic_quiet() && waited < 2 * THRASH_LIMIT) begin
        @(negedge core_clk);
        waited++;
      end
      if (traffic_quiet()) begin
        note($sformatf("all answered late, in %0d cycles, %0d host reads", waited, host_read_total - reads_before));
      end else begin
        note($sformatf("%0d requests still unanswered after %0d cycles, %0d host reads", active_count, waited,
                       host_read_total - reads_before));
      end
    endtask

    static task automatic test_thrash();
      logic [31:0] strided_keys [3] = '{32'h7CF6_D683, 32'h6B78_6683, 32'h8D52_A683};
      logic [31:0] direct_keys [3] = '{32'h1234_5683, 32'h2468_A683, 32'h369C_F683};
      int descriptors [3] = '{39, 103, 167};
      int latencies [5] = '{20, 30, 40, 50, 60};
      logic [511:0] value;
      logic [47:0] base;
      logic [31:0] keys [$];
      bit strided [$];
      int slowest;

      // three strided keys on one context entry and one descriptor entry
      value = pattern(4, 1000, 2000, 500, 700, 64'h0, 64'h1_0000, 64'h2_0000, 64'h3_0000);
      foreach (strided_keys[index]) begin
        base = 48'h38_0000_0000 + 48'(index) * 48'h100_0000;
        set_key(strided_keys[index], base, 64'h10_0000, 4'hF, 1'b1, descriptors[index]);
        set_descriptor(descriptors[index], value);
        for (int entry = 0; entry < 4; entry++) begin
          map_range(base + 48'(value[128 + 32*entry +: 32]), 64'(value[64 + 16*entry +: 15]));
        end
        keys.push_back(strided_keys[index]);
        strided.push_back(1'b1);
      end

      // three direct keys on the same context entry
      foreach (direct_keys[index]) begin
        base = 48'h38_1000_0000 + 48'(index) * 48'h100_0000;
        set_key(direct_keys[index], base, 64'h10_0000);
        map_range(base, 64'h1000);
      end

      slowest = 0;
      foreach (latencies[index]) begin
        note($sformatf("three strided keys on shared entries, host latency %0d", latencies[index]));
        thrash_round(keys, strided, latencies[index], slowest);
      end

      // add the direct keys, so six keys share the context entry
      foreach (direct_keys[index]) begin
        keys.push_back(direct_keys[index]);
        strided.push_back(1'b0);
      end
      foreach (latencies[index]) begin
        note($sformatf("six keys on one context entry, three strided on one descriptor entry, host latency %0d",
                       latencies[index]));
        thrash_round(keys, strided, latencies[index], slowest);
      end

      // leave the block answering, whatever the last round did
      if (!traffic_quiet()) begin
        core_reset(CORE_RESET_CYCLES);
        wait_ready();
      end
      host_fixed_latency = 0;
      note($sformatf("slowest round that was answered took %0d cycles", slowest));

      // starving entries in every slice, two slices at a time, whose contexts lie in different host lines
      for (int slice = 0; slice < SLICES / 2; slice++) begin
        kept_order_chain(slice);
        kept_pair(slice);
      end
    endtask

    // Key k of the kept-slot rounds in a slice. Every key has context index 0xD0, so all share one context entry,
    // and its descriptor shares one descriptor entry with the others.
    static function automatic logic [31:0] kept_key(int slice, int index);
      return {21'(index + 1), 8'hD0, slice[2:0]};
    endfunction

    // Each slice takes its own descriptor entry, so that two slices never hold the same descriptor line
    static function automatic logic [8:0] kept_descriptor(int slice, int index);
      return 9'(39 + slice + 64 * index);
    endfunction

    static function automatic logic [47:0] kept_base(int slice, int index);
      return 48'h3C_0000_0000 + 48'(slice) * 48'h1000_0000 + 48'(index) * 48'h10_0000;
    endfunction

    static function automatic void kept_configure(int slice, int length);
      logic [511:0] value;
      value = pattern(4, 1000, 2000, 500, 700, 64'h0, 64'h1_0000, 64'h2_0000, 64'h3_0000);
      for (int index = 0; index < length; index++) begin
        set_key(kept_key(slice, index), kept_base(slice, index), 64'h10_0000, 4'hF, 1'b1, kept_descriptor(slice, index));
        set_descriptor(kept_descriptor(slice, index), value);
        map_range(kept_base(slice, index), 64'h1000);
      end
    endfunction

    // Each round starts from reset, so every tracker starts with no owner, no starving entry and the order at 0
    static task automatic kept_round_start();
      core_reset(CORE_RESET_CYCLES);
      wait_ready();
      host_fixed_latency = 4;
    endtask

    static function automatic bit kept_answered(logic [31:0] key);
      for (int engine = 0; engine < ENGINES; engine++) begin
        foreach (send_queue[engine][index]) begin
          if (send_queue[engine][index].key == key) begin
            return 1'b0;
          end
        end
        for (int tag = 0; tag < 256; tag++) begin
          if (tag_active[engine][tag] && outstanding[engine][tag].request.key == key) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    // Send request k of a round with its descriptor and leaf reads held, and wait for the first held read
    static task automatic kept_send(int slice, int index, bit hold_descriptor);
      logic [31:0] key;
      key = kept_key(slice, index);
      hold_line[entry_address_of(kept_base(slice, index), 3) >> 6] = 1'b1;
      if (hold_descriptor) begin
        hold_line[descriptor_address(kept_descriptor(slice, index)) >> 6] = 1'b1;
      end
      send(make_request(index % ENGINES, key, 64'($urandom_range(900, 0)), 16));
      if (hold_descriptor) begin
        wait_host_reads(descriptor_address(kept_descriptor(slice, index)), 1);
      end else begin
        wait_host_reads(entry_address_of(kept_base(slice, index), 3), 1);
      end
    endtask

    // Release the leaf read of request k and wait for its answer
    static task automatic kept_release_leaf(int slice, int index);
      int waited;
      hold_line.delete(entry_address_of(kept_base(slice, index), 3) >> 6);
      waited = 0;
      while (!kept_answered(kept_key(slice, index)) && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      expect_true(waited < 4000, $sformatf("slice %0d: request %0d of a kept-slot round was not answered 4000 cycles after its leaf read",
                                           slice, index));
    endtask

    static task automatic kept_chain_requests(int slice, int length);
      // two owners wait on their leaf reads
      kept_send(slice, 0, 1'b0);
      kept_send(slice, 1, 1'b0);

      // each later request starves alone, then takes the slot that the oldest owner frees
      for (int index = 2; index < length; index++) begin
        kept_send(slice, index, 1'b1);
        kept_release_leaf(slice, index - 2);
        hold_line.delete(descriptor_address(kept_descriptor(slice, index)) >> 6);
        wait_host_reads(entry_address_of(kept_base(slice, index), 3), 1);
      end
      kept_release_leaf(slice, length - 2);
      kept_release_leaf(slice, length - 1);
    endtask

    static task automatic kept_order_chain(int first_slice);
      localparam int LENGTH = 8;
      int context_reads [2][LENGTH];
      int descriptor_reads [2][LENGTH];

      note($sformatf("slices %0d and %0d: starving entries take the kept slots one at a time", first_slice, first_slice + SLICES / 2));
      kept_round_start();
      for (int side = 0; side < 2; side++) begin
        kept_configure(first_slice + side * SLICES / 2, LENGTH);
        for (int index = 0; index < LENGTH; index++) begin
          context_reads[side][index] = line_reads(context_address(kept_key(first_slice + side * SLICES / 2, index)));
          descriptor_reads[side][index] = line_reads(descriptor_address(kept_descriptor(first_slice + side * SLICES / 2, index)));
        end
      end
      fork
        kept_chain_requests(first_slice, LENGTH);
        kept_chain_requests(first_slice + SLICES / 2, LENGTH);
      join
      wait_quiet();

      for (int side = 0; side < 2; side++) begin
        for (int index = 0; index < LENGTH; index++) begin
          int slice;
          int limit;
          slice = first_slice + side * SLICES / 2;
          context_reads[side][index] = line_reads(context_address(kept_key(slice, index))) - context_reads[side][index];
          descriptor_reads[side][index] = line_reads(descriptor_address(kept_descriptor(slice, index)))
                                          - descriptor_reads[side][index];
          limit = index < 2 ? 1 : 2;
          expect_true(context_reads[side][index] <= limit && descriptor_reads[side][index] == 1,
                      $sformatf("slice %0d: request %0d of the starving chain read its context %0d times and its descriptor %0d times, at most %0d and exactly 1 allowed",
                                slice, index, context_reads[side][index], descriptor_reads[side][index], limit));
        end
      end
      host_fixed_latency = 0;
    endtask

    static task automatic kept_pair_requests(int slice, bit swap);
      int first;

      // two owners, then two requests waiting on their contexts
      kept_send(slice, 0, 1'b0);
      kept_send(slice, 1, 1'b0);
      for (int index = 2; index < 4; index++) begin
        hold_line[context_address(kept_key(slice, index)) >> 6] = 1'b1;
        hold_line[descriptor_address(kept_descriptor(slice, index)) >> 6] = 1'b1;
        hold_line[entry_address_of(kept_base(slice, index), 3) >> 6] = 1'b1;
        send(make_request(index % ENGINES, kept_key(slice, index), 64'($urandom_range(900, 0)), 16));
        wait_host_reads(context_address(kept_key(slice, index)), 1);
      end

      // let them starve one after the other
      first = swap ? 3 : 2;
      hold_line.delete(context_address(kept_key(slice, first)) >> 6);
      wait_host_reads(descriptor_address(kept_descriptor(slice, first)), 1);
      hold_line.delete(context_address(kept_key(slice, 5 - first)) >> 6);
      wait_host_reads(descriptor_address(kept_descriptor(slice, 5 - first)), 1);

      // free one slot and release both descriptors
      kept_release_leaf(slice, 0);
      hold_line.delete(descriptor_address(kept_descriptor(slice, 2)) >> 6);
      hold_line.delete(descriptor_address(kept_descriptor(slice, 3)) >> 6);
      wait_host_reads(entry_address_of(kept_base(slice, 2), 3), 1);
      wait_host_reads(entry_address_of(kept_base(slice, 3), 3), 1);

      // overwrite the descriptor entry, then let every request finish
      kept_send(slice, 4, 1'b0);
      kept_release_leaf(slice, 2);
      kept_release_leaf(slice, 3);
      kept_release_leaf(slice, 1);
      kept_release_leaf(slice, 4);
    endtask

    // Two requests starve together and a slot is freed. Exactly one of them takes it, the one that follows the last
    // grant, whichever of the two starved first. The winner keeps its descriptor after a later key overwrites the
    // descriptor entry and reads it once, and the other reads it again. Gives each slice's winner, or -1.
    static task automatic kept_pair_round(int first_slice, bit swap, output int winner [2]);
      int descriptor_reads [2][5];

      kept_round_start();
      for (int side = 0; side < 2; side++) begin
        kept_configure(first_slice + side * SLICES / 2, 5);
        for (int index = 0; index < 5; index++) begin
          descriptor_reads[side][index] = line_reads(descriptor_address(kept_descriptor(first_slice + side * SLICES / 2, index)));
        end
      end
      fork
        kept_pair_requests(first_slice, swap);
        kept_pair_requests(first_slice + SLICES / 2, swap);
      join
      wait_quiet();

      for (int side = 0; side < 2; side++) begin
        int slice;
        slice = first_slice + side * SLICES / 2;
        winner[side] = -1;
        for (int index = 2; index < 4; index++) begin
          descriptor_reads[side][index] = line_reads(descriptor_address(kept_descriptor(slice, index)))
                                          - descriptor_reads[side][index];
          if (descriptor_reads[side][index] == 1) begin
            winner[side] = winner[side] == -1 ? index : -2;
          end
        end
        expect_true(winner[side] >= 0, $sformatf("slice %0d, request %0d starving first: the two starving requests read their descriptors %0d and %0d times, expected once for exactly one",
                                                 slice, swap ? 3 : 2, descriptor_reads[side][2], descriptor_reads[side][3]));
      end
      host_fixed_latency = 0;
    endtask

    // The same pair in both starving orders must give the slot to the same request
    static task automatic kept_pair(int first_slice);
      int winner [2][2];
      note($sformatf("slices %0d and %0d: two starving entries, one freed slot", first_slice, first_slice + SLICES / 2));
      kept_pair_round(first_slice, 1'b0, winner[0]);
      kept_pair_round(first_slice, 1'b1, winner[1]);
      for (int side = 0; side < 2; side++) begin
        expect_true(winner[0][side] == winner[1][side],
                    $sformatf("slice %0d: the freed slot went to request %0d when request 2 starved first and to request %0d when request 3 did",
                              first_slice + side * SLICES / 2, winner[0][side], winner[1][side]));
      end
    endtask

    // ----------------------------------------------------------------
    // Run 4: strided keys and page cuts

    // send a request and, after each partial answer, the rest of it
    static task automatic send_whole(request_t request);
      int covered;
      int total;
      total = int'(request.length);
      covered = 0;
      while (covered < total) begin
        piece_t pieces [$];
        request_t part;
        part = request;
        part.offset = request.offset + 48'(covered);
        part.length = 16'(total - covered);
        expect_request(part, current_version, pieces);
        send(part);
        wait_quiet();
        foreach (pieces[index]) begin
          covered += pieces[index].length;
        end
        if (pieces[pieces.size() - 1].fault) begin
          break;
        end
        if (pieces[pieces.size() - 1].status == ST_PARTIAL) begin
          note($sformatf("partial after %0d of %0d bytes, sending the rest", covered, total));
        end
      end
    endtask

    static task automatic test_strided();
      logic [47:0] base;
      logic [31:0] key;
      longint unsigned line;
      int version;

      // DR-1: a direct request across 4 KiB and 2 MiB boundaries
      note("direct key at IOVA 0x4000_0F00, length 0x200");
      key = key_of(0, 7);
      base = 48'h4000_0000;
      set_key(key, base, 64'h10_0000);
      map_range(base, 64'h2000);
      send(make_request(0, key, 64'hF00, 64'h200));
      wait_quiet();
      note("crossing a 2 MiB boundary, and 4 KiB inside a 2 MiB page");
      key = key_of(1, 7);
      base = 48'h5000_0000;
      set_key(key, base, 64'h40_0000);
      void'(map_2m(base, 0));
      map_range(base + 48'h20_0000, 64'h2_0000);
      send(make_request(1, key, 64'h1F_FF00, 64'h200));
      send(make_request(2, key, 64'hF80, 64'h100));
      send(make_request(3, key, 64'h1F_E800, 64'h2000));
      wait_quiet();
      note("64 KiB request answered in partial passes");
      key = key_of(2, 7);
      base = 48'h5100_0000;
      set_key(key, base, 64'h2_0000);
      map_range(base, 64'h2_0000);
      send_whole(make_request(2, key, 64'h0, 64'hFFFF));
      send_whole(make_request(0, key, 64'h123, 64'hFFFF));

      // DR-2: a miss on a middle piece and on two pieces
      note("strided request with a miss on piece 1");
      key = key_of(4, 7);
      base = 48'h5200_0000;
      set_key(key, base, 64'h1_0000, 4'hF, 1'b1, 40);
      set_descriptor(40, pattern(4, 512, 512, 512, 512, 64'h0, 64'h1000, 64'h2000, 64'h3000));
      map_range(base, 64'h8000);
      send(make_request(0, key, 0, 1));
      send(make_request(0, key, 1024, 1));
      send(make_request(0, key, 1536, 1));
      wait_quiet();
      send(make_request(0, key, 0, 2048));
      wait_quiet();
      note("strided request with misses on pieces 1 and 3");
      set_key(key_of(4, 8), base + 48'h1_0000, 64'h1_0000, 4'hF, 1'b1, 41);
      set_descriptor(41, pattern(4, 512, 512, 512, 512, 64'h0, 64'h1000, 64'h2000, 64'h3000));
      map_range(base + 48'h1_0000, 64'h8000);
      send(make_request(1, key_of(4, 8), 0, 1));
      send(make_request(1, key_of(4, 8), 1024, 1));
      wait_quiet();
      send(make_request(1, key_of(4, 8), 0, 2048));
      wait_quiet();

      // DR-2: four pieces in one translation set while another engine evicts that set
      note("four pieces in one set under traffic from another engine");
      key = key_of(5, 7);
      base = 48'h5300_0000;
      set_key(key, base, 64'h1_0000, 4'hF, 1'b1, 42);
      set_descriptor(42, pattern(4, 256, 256, 256, 256, 64'h0, 64'h10_0000, 64'h20_0000, 64'h30_0000));
      map_pattern(base, pattern(4, 256, 256, 256, 256, 64'h0, 64'h10_0000, 64'h20_0000, 64'h30_0000), 64'h1_0000);
      set_key(key_of(5, 8), base + 48'h40_0000, 64'h80_0000);
      for (int page = 0; page < 8; page++) begin
        void'(map_4k(base + 48'h40_0000 + 48'(page) * 48'h10_0000, 0));
      end
      for (int count = 0; count < 12; count++) begin
        send(make_request(0, key, 0, 1024));
        for (int other = 0; other < 4; other++) begin
          send(make_request(1 + other % 3, key_of(5, 8), 64'(($urandom_range(7, 0))) * 64'h10_0000 + 64'h40, 64));
        end
      end
      wait_quiet();

      // DR-4: pieces after a wrap past the last entry
      note("four 1,024-byte entries, offset 3,584, length 1,024");
      key = key_of(6, 7);
      base = 48'h5400_0000;
      set_key(key, base, 64'h1_0000, 4'hF, 1'b1, 43);
      set_descriptor(43, pattern(4, 1024, 1024, 1024, 1024, 64'h0, 64'h4000, 64'h8000, 64'hC000));
      map_pattern(base, pattern(4, 1024, 1024, 1024, 1024, 64'h0, 64'h4000, 64'h8000, 64'hC000), 64'h1_0000);
      send(make_request(2, key, 3584, 1024));
      send(make_request(2, key, 4095, 2));
      send(make_request(2, key, 5 * 4096 - 3, 10));
      send(make_request(2, key, 4000, 3000));
      wait_quiet();
      note("uneven entries, offsets near the end of the pattern");
      key = key_of(7, 7);
      base = 48'h5500_0000;
      set_key(key, base, 64'h1_0000, 4'hF, 1'b1, 44);
      set_descriptor(44, pattern(3, 100, 37, 250, 0, 64'h0, 64'h2_0000, 64'h4_0ff0));
      map_pattern(base, pattern(3, 100, 37, 250, 0, 64'h0, 64'h2_0000, 64'h4_0ff0), 64'h1_0000);
      for (int count = 0; count < 40; count++) begin
        int offset;
        int length;
        if (count < 10) begin
          offset = 387 * $urandom_range(100, 1) - $urandom_range(3, 1);
          length = $urandom_range(8, 1);
        end else begin
          offset = $urandom_range(60000, 0);
          length = $urandom_range(1500, 1);
        end
        send(make_request(count % ENGINES, key, offset, length, count % 4));
      end
      wait_quiet();

      // a replay after the descriptor changed covers every byte exactly once
      note("replay after a descriptor change: two 100-byte entries become 50-byte entries");
      key = key_of(3, 7);
      base = 48'h5600_0000;
      set_key(key, base, 64'h1_0000, 4'hF, 1'b1, 45);
      set_descriptor(45, pattern(2, 100, 100, 0, 0, 64'hF9C, 64'h8010));
      map_range(base, 64'h1_0000);
      send(make_request(0, key, 0, 1));
      send(make_request(0, key, 100, 1));
      wait_quiet();
      line = entry_address_of(base + 48'h1000, 3);
      hold_line[line >> 6] = 1'b1;
      send(make_request(0, key, 0, 400));
      wait_host_reads(line, 1);
      wait_cycles(30);
      for (int tag = 0; tag < 256; tag++) begin
        if (tag_active[0][tag]) begin
          expect_true(outstanding[0][tag].cursor == 200,
                      $sformatf("pieces 0 and 1 were not answered while piece 2 missed (%0d bytes answered)",
                                outstanding[0][tag].cursor));
        end
      end
      version = change_bytes(descriptor_address(45), 64, pattern(2, 50, 50, 0, 0, 64'hF9C, 64'h8010));
      command(CMD_INV_DESC, 45, 1'b0, version, version);
      while (command_queue.size() != 0) begin
        @(negedge core_clk);
      end
      wait_cycles(10);
      hold_line.delete(line >> 6);
      wait_quiet();
      send(make_request(1, key, 0, 400));
      wait_quiet();

      // offsets and pattern sizes over the full range
      note("strided keys with region length 2^40 - 1 and pattern sizes from 1 to 131,068");
      for (int round = 0; round < 3; round++) begin
        for (int number = 0; number < 16; number++) begin
          strided_full_range(16 * round + number);
        end
        wait_quiet();
      end
    endtask

    // Map the pages that the first four pieces of a strided request touch, resolving each piece as the pattern does.
    static function automatic void map_strided(logic [47:0] base, logic [511:0] value, request_t request);
      int pattern_size;
      int lengths [4];
      longint unsigned targets [4];
      int cursor;

      pattern_size = int'(value[16:0]);
      for (int index = 0; index < 4; index++) begin
        lengths[index] = int'(value[64 + 16*index +: 15]);
        targets[index] = 64'(value[128 + 32*index +: 32]);
      end
      cursor = 0;
      for (int piece = 0; piece < MAX_PIECES && cursor < int'(request.length); piece++) begin
        longint unsigned position;
        longint unsigned quotient;
        longint unsigned remainder;
        logic [47:0] iova;
        int start;
        int entry;
        int limit;

        position = 64'(request.offset) + 64'(cursor);
        quotient = position / 64'(pattern_size);
        remainder = position % 64'(pattern_size);
        start = 0;
        entry = 0;
        while (remainder >= 64'(start + lengths[entry])) begin
          start += lengths[entry];
          entry++;
        end
        iova = 48'(64'(base) + targets[entry] + quotient * 64'(lengths[entry]) + (remainder - 64'(start)));
        limit = start + lengths[entry] - int'(remainder);
        if (int'(request.length) - cursor < limit) begin
          limit = int'(request.length) - cursor;
        end
        if (4096 - int'(iova[11:0]) < limit) begin
          limit = 4096 - int'(iova[11:0]);
        end
        map_range(iova, 64'(limit));
        cursor += limit;
      end
    endfunction

    // One strided key with random entries, and requests at random, low and high offsets of a 2^40 - 1 byte region.
    static task automatic strided_full_range(int number);
      logic [31:0] key;
      logic [47:0] base;
      logic [511:0] value;
      longint unsigned region_length;
      int count;
      int lengths [4];
      longint unsigned targets [4];

      key = key_of(number % SLICES, 500 + number);
      base = 48'({$urandom_range(32'hFFFF, 32'h1000), 12'h000}) << 16;
      region_length = 64'hFF_FFFF_FFFF;
      count = 1 + (number % 4);
      for (int index = 0; index < 4; index++) begin
        case (number % 6)
          0: lengths[index] = 32767;
          1: lengths[index] = 1 + index;
          2: lengths[index] = $urandom_range(32767, 32000);
          default: lengths[index] = $urandom_range(32767, 1);
        endcase
        targets[index] = 64'($urandom());
      end
      if (number == 1) begin
        count = 1;
      end
      value = pattern(count, lengths[0], count > 1 ? lengths[1] : 0, count > 2 ? lengths[2] : 0,
                      count > 3 ? lengths[3] : 0, targets[0], targets[1], targets[2], targets[3]);
      set_key(key, base, region_length, 4'hF, 1'b1, 200 + number);
      set_descriptor(200 + number, value);

      for (int choice = 0; choice < 6; choice++) begin
        request_t request;
        int length;
        longint unsigned offset;
        length = $urandom_range(2048, 1);
        case (choice)
          0: offset = region_length - 64'(length) - 64'($urandom_range(3, 0));
          1: offset = 64'($urandom_range(65535, 0));
          2: offset = {$urandom(), $urandom()} % (region_length - 64'(length));
          default: offset = 64'hC0_0000_0000 | ({$urandom(), $urandom()} % 64'h3F_FFFF_F000);
        endcase
        request = make_request((number + choice) % ENGINES, key, offset, length);
        map_strided(base, value, request);
        send(request);
      end
    endtask

    // ----------------------------------------------------------------
    // Run 5: invalidations

    static task automatic test_inval();
      logic [47:0] base;
      logic [31:0] key;
      longint unsigned line;
      int version;
      int reads;
      longint completed;
      request_t older;
      request_t newer;
      int near_bits [4] = '{3, 4, 5, 9};

      // DR-6 and the model case: invalidate K while its context read is held, with a waiter from another engine
      for (int round = 0; round < 2; round++) begin
        note($sformatf("invalidation of a key whose context read is held, with a request from another engine %0s",
                       round == 0 ? "right after the command" : "once the key's steps are applied"));
        key = key_of(7, 9 + 4 * round);
        base = 48'h6100_0000 + 48'(round) * 48'h40_0000;
        set_key(key, base, 64'h4000);
        map_range(base, 64'h4000);
        map_range(base + 48'h10_0000, 64'h4000);
        line = context_address(key);
        reads = line_reads(line);
        older = make_request(0, key, 64'h10, 64);
        newer = make_request(1, key, 64'h20, 64);
        response_log.delete();
        log_responses = 1'b1;
        hold_line[line >> 6] = 1'b1;
        send(older);
        wait_host_reads(line, 1);
        version = change_key(key, base + 48'h10_0000, 64'h4000);
        completed = completions_total;
        command(CMD_INV_KEY, key, 1'b0, version, version);
        while (command_queue.size() != 0) begin
          @(negedge core_clk);
        end

        // The later waiter misses after the pending register has cleared, so only the stale mark keeps the old fill out.
        if (round == 1) begin
          wait_cycles(24);
        end
        send(newer);
        wait_sent(1);
        wait_cycles(40);
        expect_true(completions_total == completed, "the key invalidation completed while the older request waited");
        expect_true(response_log.size() == 0, "a request on the key was answered while its context read was held");
        hold_line.delete(line >> 6);
        wait_quiet();
        log_responses = 1'b0;
        expect_true(line_reads(line) == reads + 2,
                    $sformatf("the context of key %h was read %0d times, expected the held read and exactly one more", key,
                              line_reads(line) - reads));
        for (int engine = 0; engine < 2; engine++) begin
          piece_t expected;
          expected = expect_piece(engine == 0 ? older : newer, 0, 0, version);
          expect_true(responses_for(engine, key) == 1, $sformatf("engine %0d got %0d responses on key %h, expected one",
                                                                 engine, responses_for(engine, key), key));
          foreach (response_log[index]) begin
            if (response_log[index].engine == engine) begin
              expect_true(!response_log[index].fault && response_log[index].addr == expected.addr,
                          $sformatf("engine %0d was answered with address %h, the new context gives %h", engine,
                                    response_log[index].addr, expected.addr));
              if (engine == 0 && completions_total > completed) begin
                expect_true(last_completion_cycle >= response_log[index].cycle,
                            "the key invalidation completed before the older request's response");
              end
            end
          end
        end
      end

      // stale fetches and neighbouring operands in every tracker entry
      for (int entry = 0; entry < MISS_DEPTH; entry++) begin
        note($sformatf("stale marks and neighbouring compares in tracker entry %0d", entry));
        stale_at_entry(4 * entry, entry, -1, 1'b0);
        stale_at_entry(4 * entry + 1, entry, 3 + entry, 1'b0);
        stale_at_entry(4 * entry + 2, entry, -1, 1'b1);
        stale_at_entry(4 * entry + 3, entry, entry % 2 == 0 ? 4 : entry, 1'b1);
      end

      // invalidate keys one bit away from a key whose context read is held, which must not refetch it
      foreach (near_bits[index]) begin
        note($sformatf("invalidation of a key that differs in bit %0d from a held context read", near_bits[index]));
        key = key_of(6, 9 + 8 * index);
        base = 48'h6180_0000 + 48'(index) * 48'h1_0000;
        set_key(key, base, 64'h4000);
        map_range(base, 64'h4000);
        line = context_address(key);
        reads = line_reads(line);
        completed = completions_total;
        hold_line[line >> 6] = 1'b1;
        older = make_request(2, key, 64'h40, 64);
        send(older);
        wait_host_reads(line, 1);
        command(CMD_INV_KEY, key ^ (32'd1 << near_bits[index]));
        wait_cycles(30);
        hold_line.delete(line >> 6);
        wait_quiet();
        expect_true(line_reads(line) == reads + 1,
                    $sformatf("the context of key %h was read %0d times after an invalidation of key %h", key,
                              line_reads(line) - reads, key ^ (32'd1 << near_bits[index])));
        expect_true(completions_total == completed + 1, "the invalidation of the neighbouring key did not complete");
      end

      // DR-7: a 2 MiB page used at two 4 KiB offsets, moved, invalidated
      note("2 MiB page accessed at +0x0000 and +0x5000, then invalidated");
      key = key_of(1, 9);
      base = 48'h6200_0000;
      set_key(key, base, 64'h20_0000);
      void'(map_2m(base, 0));
      send(make_request(0, key, 64'h0, 64));
      send(make_request(0, key, 64'h5000, 64));
      wait_quiet();
      line = entry_address_of(base, 2);
      next_frame = (next_frame + 64'h1F_FFFF) & ~64'h1F_FFFF;
      version = change_bytes(line, 8, 512'(entry_bits(next_frame, 1'b1, 1'b1)));
      next_frame += 64'h20_0000;
      command(CMD_INV_PAGE, base >> 12, 1'b1, version, version);
      wait_quiet();
      reads = line_reads(line);
      send(make_request(0, key, 64'h0, 64));
      wait_quiet();
      expect_true(line_reads(line) == reads + 1, "the access at +0x0000 did not walk again");
      send(make_request(0, key, 64'h5000, 64));
      wait_quiet();
      expect_true(line_reads(line) == reads + 2, "the access at +0x5000 did not walk again");

      // 4 KiB page, descriptor and key invalidations with changed entries
      note("page, descriptor and key invalidations");
      key = key_of(2, 9);
      base = 48'h6300_0000;
      set_key(key, base, 64'h8000, 4'hF, 1'b1, 50);
      set_descriptor(50, pattern(2, 300, 200, 0, 0, 64'h0, 64'h4000));
      map_range(base, 64'h1_0000);
      send(make_request(0, key, 0, 2000));
      wait_quiet();
      version = change_bytes(entry_address_of(base + 48'h4000, 3), 8, 512'(entry_bits(next_frame, 1'b1, 1'b0)));
      next_frame += 4096;
      command(CMD_INV_PAGE, (base + 48'h4000) >> 12, 1'b0, version, version);
      wait_quiet();
      send(make_request(1, key, 0, 2000));
      wait_quiet();
      version = change_bytes(descriptor_address(50), 64, pattern(2, 200, 300, 0, 0, 64'h8000, 64'h0));
      command(CMD_INV_DESC, 50, 1'b0, version, version);
      wait_quiet();
      send(make_request(2, key, 0, 2000));
      wait_quiet();
      version = change_key(key, base, 64'h8000, 4'b0001, 1'b1, 50);
      command(CMD_INV_KEY, key, 1'b0, version, version);
      wait_quiet();
      send(make_request(3, key, 0, 100, 1));
      send(make_request(3, key, 0, 100, 0));
      wait_quiet();

      // invalidate all: every cached context misses afterwards
      note("invalidate all");
      reads = line_reads(context_address(key_of(1, 9)));
      command(CMD_INV_ALL, 0);
      wait_quiet();
      send(make_request(0, key_of(1, 9), 64'h0, 64));
      wait_quiet();
      expect_true(line_reads(context_address(key_of(1, 9))) == reads + 1, "a context survived invalidate all");

      // every command kind, illegal opcodes and a fence, answered in order
      note("command kinds and illegal opcodes");
      command(CMD_INV_KEY, key_of(3, 3));
      command(4'd6, 0);
      command(CMD_FENCE, 0);
      command(CMD_INV_PAGE, 48'h6300_0000 >> 12, 1'b0);
      command(4'd0, 0);
      command(CMD_INV_DESC, 3);
      command(CMD_INV_PAGE, 48'h6200_0000 >> 12, 1'b1);
      command(4'd15, 0);
      command(CMD_INV_ALL, 0);
      command(CMD_FENCE, 0);
      command(4'd7, 0);
      wait_quiet();

      // every kind of invalidation against entries cached in every slice
      for (int slice = 0; slice < SLICES; slice++) begin
        invalidate_under_traffic(slice);
      end

      // page invalidations while the slice's egress is backed up
      for (int delay = 0; delay < 16; delay++) begin
        page_inval_behind_stall(delay % SLICES, delay);
      end

      // invalidate keys while the split holds the front stages
      for (int delay = 0; delay < 8; delay++) begin
        key_inval_behind_split(delay, delay);
      end

      // invalidations racing random traffic and fills
      note("invalidations racing random traffic");
      build_pool();
      host_delay_max = 40;
      random_traffic(900, 40, 20);
      wait_quiet();
    endtask

    // Occupy tracker entries 0 to entry - 1 with misses on one held context line, so that the miss on key K, or on
    // the descriptor of strided key K, takes the given entry. Then invalidate that entry (near_bit < 0) or the one
    // whose operand differs in near_bit while its read is held. A request on K that misses after the pending register
    // has cleared waits on the old fetch, so only the stale mark keeps the old line out of it. An invalidation of the
    // neighbouring operand must not cause a second read.
    static task automatic stale_at_entry(int round, int entry, int near_bit, bit descriptor_kind);
      logic [31:0] filler;
      logic [31:0] key;
      logic [47:0] base;
      logic [511:0] first;
      logic [511:0] second;
      longint unsigned filler_line;
      longint unsigned line;
      longint unsigned operand;
      int descriptor;
      int reads;
      int version;

      filler = key_of(5, 300 + 2 * round);
      key = key_of(5, 301 + 2 * round);
      base = 48'h6400_0000 + 48'(round) * 48'h4_0000;
      descriptor = 400 + (round % 100);
      set_key(filler, base, 64'h4000);
      map_range(base, 64'h4000);
      if (descriptor_kind) begin
        first = pattern(2, 200, 120, 0, 0, 64'h0, 64'h4000);
        second = pattern(2, 120, 200, 0, 0, 64'h1_0000, 64'h1_4000);
        set_key(key, base + 48'h1_0000, 64'h4000, 4'hF, 1'b1, descriptor);
        set_descriptor(descriptor, first);
        map_pattern(base + 48'h1_0000, first, 64'h4000);
        map_pattern(base + 48'h1_0000, second, 64'h4000);
        line = descriptor_address(9'(descriptor));
        operand = descriptor;
      end else begin
        set_key(key, base + 48'h1_0000, 64'h4000);
        map_range(base + 48'h1_0000, 64'h4000);
        map_range(base + 48'h2_0000, 64'h4000);
        line = context_address(key);
        operand = key;
      end
      filler_line = context_address(filler);
      reads = line_reads(line);

      // fill the lower entries, one fetch and its waiters
      if (entry > 0) begin
        hold_line[filler_line >> 6] = 1'b1;
        send(make_request(3, filler, 64'h0, 64));
        wait_host_reads(filler_line, 1);
        for (int count = 1; count < entry; count++) begin
          send(make_request(3, filler, 64'h40 * count, 64));
        end
        wait_sent(3);
        wait_cycles(12);
      end

      // miss into the chosen entry and hold its read
      hold_line[line >> 6] = 1'b1;
      send(make_request(0, key, 64'h10, 40));
      wait_host_reads(line, 1);
      if (near_bit >= 0) begin
        command(descriptor_kind ? CMD_INV_DESC : CMD_INV_KEY, operand ^ (64'd1 << near_bit));
      end else if (descriptor_kind) begin
        version = change_bytes(descriptor_address(9'(descriptor)), 64, second);
        command(CMD_INV_DESC, operand, 1'b0, version, version);
      end else begin
        version = change_key(key, base + 48'h2_0000, 64'h4000);
        command(CMD_INV_KEY, operand, 1'b0, version, version);
      end
      while (command_queue.size() != 0) begin
        @(negedge core_clk);
      end
      wait_cycles(24);

      // The waiter needs a free entry, because one that finds the tracker full may miss again after the fill.
      if (entry < MISS_DEPTH - 1) begin
        send(make_request(1, key, 64'h20, 40));
        wait_sent(1);
      end
      wait_cycles(20);
      hold_line.delete(line >> 6);
      hold_line.delete(filler_line >> 6);
      wait_quiet();
      expect_true(line_reads(line) == reads + ((near_bit < 0) ? 2 : 1),
                  $sformatf("%0s %h in tracker entry %0d was read %0d times after %0s", descriptor_kind ? "descriptor"
                            : "key", operand, entry, line_reads(line) - reads, (near_bit < 0) ? "its invalidation, expected two"
                            : $sformatf("an invalidation of %h, expected one", operand ^ (64'd1 << near_bit))));

      // check that the cache holds no old line
      send(make_request(2, key, 64'h30, 40));
      wait_quiet();
    endtask

    // Back up the egress of one slice with four-piece requests whose responses all go to engine 0, then invalidate a
    // changed page and let another engine send requests on it, each followed by one on the next page, from the cycle
    // after the command.
    static task automatic page_inval_behind_stall(int slice, int delay);
      logic [31:0] key;
      logic [47:0] base;
      logic [47:0] page;
      int version;

      note($sformatf("page invalidation in slice %0d behind a back stall, %0d cycles in", slice, delay));
      key = key_of(slice, 80 + delay);
      base = 48'h5800_0000 + 48'(delay) * 48'h10_0000;
      set_key(key, base, 64'h1_0000);
      map_range(base, 64'h1_0000);
      page = base + 48'h3000;
      for (int count = 0; count < 4; count++) begin
        send(make_request(count, key, 64'h3000 + 64'h40 * count, 64));
        send(make_request(count, key, 64'h4000 + 64'h40 * count, 64));
        send(make_request(count, key_of(slice, 72), 64'h800, 64'h3400));
        send(make_request(count, key_of((slice + 1) % SLICES, 72), 64'h800, 64'h3400));
      end
      wait_quiet();

      // backlog towards engine 0 from two slices
      for (int count = 0; count < 12; count++) begin
        send(make_request(0, key_of(count % 2 == 0 ? slice : (slice + 1) % SLICES, 72),
                          64'h1000 * (count % 4) + 64'h800, 64'h3400));
      end
      wait_cycles(2 + delay);
      version = change_bytes(entry_address_of(page, 3), 8, 512'(entry_bits(next_frame, 1'b1, 1'b0)));
      next_frame += 4096;
      command(CMD_INV_PAGE, page >> 12, 1'b0, version, version);
      @(negedge core_clk);
      for (int count = 0; count < 6; count++) begin
        send(make_request(1, key, 64'h3000 + 64'h40 * count, 64));
        send(make_request(1, key, 64'h4000 + 64'h40 * count, 64));
      end
      wait_quiet();
    endtask

    // Keep the split of one slice busy with four-piece requests from every engine, then invalidate a cached key that
    // was moved to another base. The split's registered stall then holds the front stages in the cycles after the
    // key's probe and its write. Requests on the key sent from the cycle after the command must see the new base.
    static task automatic key_inval_behind_split(int slice, int delay);
      logic [31:0] key;
      logic [47:0] base;
      longint unsigned line;
      longint reads_before;
      int reads;
      int version;

      note($sformatf("key invalidation in slice %0d behind the split's stall, %0d cycles in", slice, delay));
      key = key_of(slice, 96 + delay);
      base = 48'h5A00_0000 + 48'(delay) * 48'h10_0000;
      set_key(key, base, 64'h1_0000);
      map_range(base, 64'h1_0000);
      map_range(base + 48'h8_0000, 64'h1_0000);
      line = context_address(key);

      // warm the key and the four-piece requests
      for (int count = 0; count < ENGINES; count++) begin
        send(make_request(count, key, 64'h40 * count, 64));
        send(make_request(count, key_of(slice, 72), 64'h1000 * count + 64'h800, 64'h3400));
      end
      wait_quiet();
      reads = line_reads(line);

      // queue four-piece requests, then offer the command among them
      for (int count = 0; count < 16; count++) begin
        send(make_request(count % ENGINES, key_of(slice, 72), 64'h1000 * (count % 4) + 64'h800, 64'h3400));
      end
      wait_cycles(2 + delay);
      version = change_key(key, base + 48'h8_0000, 64'h1_0000);
      command(CMD_INV_KEY, key, 1'b0, version, version);
      @(negedge core_clk);
      for (int count = 0; count < 4; count++) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          send(make_request(engine, key, 64'h100 + 64'h40 * (4 * count + engine), 64));
          send(make_request(engine, key_of(slice, 72), 64'h1000 * ((count + engine) % 4) + 64'h800, 64'h3400));
        end
      end
      wait_quiet();
      expect_true(line_reads(line) > reads,
                  $sformatf("the context of key %h was not read again after its invalidation in slice %0d", key, slice));

      // check that the refetched context stays cached
      reads_before = host_read_total;
      for (int engine = 0; engine < ENGINES; engine++) begin
        send(make_request(engine, key, 64'h800 + 64'h40 * engine, 64));
      end
      wait_quiet();
      expect_true(host_read_total == reads_before,
                  $sformatf("hits on key %h after its invalidation made %0d host reads", key, host_read_total - reads_before));
    endtask

    // Offer the command, then from the next cycle on let every engine send requests on the invalidated entry between
    // requests of four pieces on the slice and on other slices, so that the response ports back up while the steps
    // run. Requests accepted after the command must see the new state, which the scoreboard checks.
    static task automatic flood_after_command(int slice, request_t target, logic [3:0] opcode, longint unsigned operand,
                                              int version);
      command(opcode, operand, 1'b0, version, version);
      @(negedge core_clk);
      for (int count = 0; count < 6; count++) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          request_t request;
          if (count % 2 == 0) begin
            request = target;
            request.offset = target.offset + 48'(64 * (4 * count + engine));
          end else begin
            int other;
            other = (count == 3) ? (slice + 1 + engine) % SLICES : slice;
            request = make_request(engine, key_of(other, 72), 64'h1000 * ((count + engine) % 4) + 64'h800, 64'h3400);
          end
          request.engine = engine;
          send(request);
        end
      end
      while (command_queue.size() != 0 || completion_queue.size() != 0) begin
        @(negedge core_clk);
      end
    endtask

    // Invalidate a key, a descriptor and a page cached in one slice, each changed in host memory first. Afterwards
    // every entry is cached again, so the same requests must make no host read.
    static task automatic invalidate_under_traffic(int slice);
      logic [31:0] direct_key;
      logic [31:0] strided_key;
      logic [47:0] base;
      logic [47:0] moved;
      logic [47:0] page;
      logic [511:0] first;
      logic [511:0] second;
      int descriptor;
      int version;
      longint reads_before;
      request_t direct;
      request_t strided;

      note($sformatf("key, descriptor and page invalidations in slice %0d under traffic", slice));
      direct_key = key_of(slice, 70);
      strided_key = key_of(slice, 71);
      descriptor = 120 + slice;
      base = 48'h6800_0000 + 48'(slice) * 48'h100_0000;
      moved = base + 48'h80_0000;
      set_key(direct_key, base, 64'h1_0000);
      map_range(base, 64'h1_0000);
      map_range(moved, 64'h1_0000);
      first = pattern(3, 200, 120, 80, 0, 64'h0, 64'h4000, 64'h8000);
      second = pattern(3, 120, 80, 200, 0, 64'h2_0000, 64'h2_4000, 64'h2_8000);
      set_key(strided_key, base + 48'h40_0000, 64'h4000, 4'hF, 1'b1, descriptor);
      set_descriptor(descriptor, first);
      map_pattern(base + 48'h40_0000, first, 64'h4000);
      map_pattern(base + 48'h40_0000, second, 64'h4000);
      for (int other = 0; other < SLICES; other++) begin
        if (slice == 0) begin
          set_key(key_of(other, 72), 48'h7000_0000 + 48'(other) * 48'h100_0000, 64'h1_0000);
          map_range(48'h7000_0000 + 48'(other) * 48'h100_0000, 64'h1_0000);
        end
      end
      direct = make_request(0, direct_key, 64'h2010, 48);
      strided = make_request(0, strided_key, 64'h150, 40);

      // warm every entry that the steps will remove
      for (int count = 0; count < 4; count++) begin
        send(make_request(count, direct_key, 64'h2000 + 64'h40 * count, 64));
        send(make_request(count, strided_key, 64'h100 + 64'h40 * count, 400));
        send(make_request(count, key_of(slice, 72), 64'h1000 * count + 64'h800, 64'h3400));
        send(make_request(count, key_of((slice + 1 + count) % SLICES, 72), 64'h1000 * count + 64'h800, 64'h3400));
      end
      wait_quiet();

      // key: moved to another base
      version = change_key(direct_key, moved, 64'h1_0000);
      flood_after_command(slice, direct, CMD_INV_KEY, direct_key, version);

      // descriptor: other lengths and targets
      version = change_bytes(descriptor_address(9'(descriptor)), 64, second);
      flood_after_command(slice, strided, CMD_INV_DESC, descriptor, version);

      // page: moved to a new frame
      page = moved + 48'h2000;
      version = change_bytes(entry_address_of(page, 3), 8, 512'(entry_bits(next_frame, 1'b1, 1'b0)));
      next_frame += 4096;
      flood_after_command(slice, direct, CMD_INV_PAGE, page >> 12, version);
      wait_quiet();

      // Send the same hits twice. The first pass refetches whatever the steps removed beyond the named entries, and
      // the second must make no host read.
      for (int pass = 0; pass < 2; pass++) begin
        reads_before = host_read_total;
        for (int count = 0; count < 3; count++) begin
          for (int engine = 0; engine < ENGINES; engine++) begin
            request_t request;
            request = (engine % 2 == 0) ? direct : strided;
            request.engine = engine;
            request.offset = request.offset + 48'(64 * (4 * (2 * count) + engine));
            send(request);
          end
          send(make_request(count, key_of(slice, 72), 64'h1000 * count + 64'h840, 64));
        end
        wait_quiet();
      end
      expect_true(host_read_total == reads_before,
                  $sformatf("hits in slice %0d after its invalidations made %0d host reads", slice,
                            host_read_total - reads_before));
    endtask

    // ----------------------------------------------------------------
    // Run 6: every fault status

    // hold a line, send the request, put an invalidation behind it, then release
    static task automatic fault_with_invalidation(request_t request, longint unsigned hold_address);
      longint completed;
      hold_line[hold_address >> 6] = 1'b1;
      send(request);
      wait_host_reads(hold_address, 1);
      completed = completions_total;
      command(CMD_INV_PAGE, 36'h7_7777, 1'b0);
      wait_cycles(60);
      expect_true(completions_total == completed, "the invalidation completed ahead of a waiting faulting request");
      hold_line.delete(hold_address >> 6);
      wait_quiet();
    endtask

    static task automatic wait_sent(int engine, int timeout = 400);
      int waited;
      waited = 0;
      while ((send_queue[engine].size() != 0 || req_valid[engine]) && waited < timeout) begin
        @(negedge core_clk);
        waited++;
      end
      expect_true(waited < timeout, $sformatf("engine %0d could not send its requests", engine));
    endtask

    static function automatic int responses_for(int engine, logic [31:0] key);
      int count;
      count = 0;
      foreach (response_log[index]) begin
        if (response_log[index].engine == engine && response_log[index].key == key) begin
          count++;
        end
      end
      return count;
    endfunction

    // A strided request misses its context, replays with the fill and is split into two pieces in one page. The walk
    // of the first piece ends in a host read error, which must end the request once and take no tracker entry with it.
    static task automatic fault_after_replayed_split(int slice, int index, bit descriptor_cached);
      logic [31:0] key;
      logic [47:0] base;
      logic [511:0] value;
      longint unsigned line;
      int descriptor;

      key = key_of(slice, index);
      descriptor = 80 + index;
      base = 48'h7800_0000 + 48'(index) * 48'h100_0000;
      value = pattern(3, 100, 100, 100, 0, 64'h0, 64'h200, 64'h2000);
      set_key(key, base, 64'h4000, 4'hF, 1'b1, descriptor);
      set_descriptor(descriptor, value);
      map_pattern(base, value, 64'h4000);
      if (descriptor_cached) begin
        set_key(key_of(slice, index + 1), base + 48'h10_0000, 64'h4000, 4'hF, 1'b1, descriptor);
        map_pattern(base + 48'h10_0000, value, 64'h4000);
        send(make_request(1, key_of(slice, index + 1), 0, 1));
        wait_quiet();
      end
      if (descriptor_cached) begin
        note($sformatf("key %h with its descriptor cached", key));
      end else begin
        note($sformatf("key %h with its descriptor not cached", key));
      end

      // fail every read of the first piece's level 3 entry
      line = entry_address_of(base, 3);
      error_line[line >> 6] = 1'b1;
      response_log.delete();
      log_responses = 1'b1;
      send(make_request(0, key, 0, 300));
      wait_quiet();
      wait_cycles(100);
      log_responses = 1'b0;
      error_line.delete(line >> 6);
      expect_true(responses_for(0, key) == 1, $sformatf("the request got %0d responses, expected one fault with last",
                                                         responses_for(0, key)));
      if (response_log.size() > 0) begin
        expect_true(response_log[0].fault && response_log[0].last && response_log[0].status == ST_HOST_ERROR,
                    $sformatf("the first response has fault %0d last %0d status %0d, expected HOST_ERROR",
                              response_log[0].fault, response_log[0].last, response_log[0].status));
      end
    endtask

    // M misses must be able to wait in a slice at once, with a hit passing them
    static task automatic misses_wait_at_once(int slice, int index);
      logic [31:0] key;
      logic [47:0] base;
      int waited;

      key = key_of(slice, index);
      base = 48'h7C00_0000 + 48'(slice) * 48'h10_0000;
      set_key(key, base, 64'h4_0000);
      map_range(base, 64'h4_0000);
      send(make_request(2, key, 0, 16));
      wait_quiet();
      note($sformatf("%0d misses held in slice %0d, then a hit", MISS_DEPTH, slice));
      host_hold_all = 1'b1;
      for (int count = 0; count < MISS_DEPTH; count++) begin
        send(make_request(count % 2, key, 64'h1000 * (count + 1), 16));
      end
      wait_sent(0);
      wait_sent(1);
      wait_cycles(60);
      send(make_request(2, key, 64'h40, 16));
      waited = 0;
      while (active_count + send_queue[2].size() > MISS_DEPTH && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
      expect_true(active_count == MISS_DEPTH && send_queue[2].size() == 0,
                  $sformatf("a hit did not pass %0d held misses in slice %0d (%0d requests outstanding)", MISS_DEPTH,
                            slice, active_count));
      host_hold_all = 1'b0;
      wait_quiet();
    endtask

    static task automatic test_faults();
      logic [47:0] base;
      logic [31:0] key;
      longint unsigned address;
      int faults_before;

      faults_before = int'(faults_total);

      // context checks
      note("key invalid, rights, bounds");
      key = key_of(0, 10);
      base = 48'h7000_0000;
      set_key(key, base, 64'h2000, 4'hF, 1'b0, 0, 1'b0);
      fault_with_invalidation(make_request(0, key, 0, 16), context_address(key));
      key = key_of(1, 10);
      set_key(key, base, 64'h2000, 4'b0001);
      map_range(base, 64'h2000);
      for (int op = 0; op < 4; op++) begin
        send(make_request(op, key, 64'h10, 16, op));
      end
      key = key_of(2, 10);
      set_key(key, base, 64'h1000);
      send(make_request(0, key, 64'h10, 0));
      send(make_request(1, key, 64'hF00, 64'h200));
      send(make_request(2, key, 64'hF00, 64'h100));
      set_key(key_of(3, 10), base, 64'hFF_FFFF_FFFF);
      send(make_request(3, key_of(3, 10), 64'h100_0000_0000, 16));
      send(make_request(3, key_of(3, 10), 64'hFF_FFFF_FFF0, 32));
      wait_quiet();

      // descriptor checks
      note("descriptor invalid");
      key = key_of(4, 10);
      set_key(key, base, 64'h2000, 4'hF, 1'b1, 60);
      set_descriptor(60, pattern(1, 100, 0, 0, 0, 0, 0, 0, 0, 0));
      fault_with_invalidation(make_request(0, key, 0, 16), descriptor_address(60));
      key = key_of(5, 10);
      set_key(key, base, 64'h2000, 4'hF, 1'b1, 61);
      set_descriptor(61, pattern(2, 100, 100, 0, 0, 0, 64'h1000, 0, 0, 300));
      fault_with_invalidation(make_request(1, key, 0, 16), descriptor_address(61));
      key = key_of(6, 10);
      set_key(key, base, 64'h2000, 4'hF, 1'b1, 62);
      set_descriptor(62, pattern(2, 100, 0, 0, 0, 0, 64'h1000, 0, 0, 100));
      send(make_request(2, key, 0, 16));
      wait_quiet();

      // not present at each level, each with an invalidation waiting
      note("not present at levels 0 to 3");
      key = key_of(7, 10);
      base = 48'h8000_0000_0000;
      set_key(key, base, 64'hFF_FFFF_FFFF);
      void'(map_4k(base + 48'h23_4567_8000, 0));
      fault_with_invalidation(make_request(0, key, 64'hA3_4567_8000, 16), entry_address_of(base + 48'hA3_4567_8000, 0));
      fault_with_invalidation(make_request(1, key, 64'h63_4567_8000, 16), entry_address_of(base + 48'h63_4567_8000, 1));
      fault_with_invalidation(make_request(2, key, 64'h23_6567_8000, 16), entry_address_of(base + 48'h23_6567_8000, 2));
      fault_with_invalidation(make_request(3, key, 64'h23_4567_A000, 16), entry_address_of(base + 48'h23_4567_A000, 3));
      note("fault on the second piece, and two requests waiting on one faulting walk");
      send(make_request(0, key, 64'h23_4567_8F00, 64'h200));
      address = entry_address_of(base + 48'h23_4567_C000, 3);
      hold_line[address >> 6] = 1'b1;
      send(make_request(1, key, 64'h23_4567_C000, 16));
      wait_host_reads(address, 1);
      send(make_request(2, key, 64'h23_4567_C100, 16));
      wait_cycles(40);
      hold_line.delete(address >> 6);
      wait_quiet();

      // frames and table pointers above 42 bits
      note("frame range");
      set_key(key_of(0, 13), 48'h4000_0000_0000, 64'hFF_FFFF_FFFF);
      address = entry_address_of(48'h4000_0000_0000, 0);
      write_bytes(address, 8, 512'(entry_bits(64'h2000_0000_0000, 1'b1, 1'b0)));
      fault_with_invalidation(make_request(0, key_of(0, 13), 64'h1000, 16), address);
      address = entry_address_of(base + 48'h23_4567_D000, 3);
      write_bytes(address, 8, 512'(entry_bits(64'h400_0000_0000, 1'b1, 1'b0)));
      fault_with_invalidation(make_request(1, key, 64'h23_4567_D000, 16), address);
      address = entry_address_of(base + 48'h23_4600_0000, 2);
      write_bytes(address, 8, 512'(entry_bits(64'h4_0000_0000_0000, 1'b1, 1'b1)));
      fault_with_invalidation(make_request(2, key, 64'h23_4600_0000, 16), address);

      // host read errors on a context, a descriptor and a table
      note("host errors");
      key = key_of(0, 11);
      set_key(key, base, 64'h2000);
      error_line[context_address(key) >> 6] = 1'b1;
      fault_with_invalidation(make_request(0, key, 0, 16), context_address(key));
      key = key_of(1, 15);
      set_key(key, base, 64'h2000, 4'hF, 1'b1, 63);
      set_descriptor(63, pattern(1, 100));
      error_line[descriptor_address(63) >> 6] = 1'b1;
      fault_with_invalidation(make_request(1, key, 0, 16), descriptor_address(63));
      void'(map_4k(base + 48'h23_4800_0000, 0));
      address = entry_address_of(base + 48'h23_4800_0000, 2);
      error_line[address >> 6] = 1'b1;
      fault_with_invalidation(make_request(2, key_of(7, 10), 64'h23_4800_0000, 16), address);
      error_line.delete();

      // the faulting entries were not installed: the same requests fault again
      note("faults repeat, nothing was installed");
      send(make_request(3, key_of(7, 10), 64'h23_4567_A000, 16));
      send(make_request(3, key_of(0, 10), 0, 16));
      wait_quiet();

      // model case: fault after a replayed split, with a slice that saw no walk fault as a reference
      misses_wait_at_once(6, 24);
      note("strided request with its context not cached, host error on the walk of its first piece");
      fault_after_replayed_split(5, 20, 1'b1);
      fault_after_replayed_split(5, 22, 1'b0);
      misses_wait_at_once(5, 24);
      note($sformatf("%0d faults answered", faults_total - faults_before));
    endtask

    // ----------------------------------------------------------------
    // Run 7: parity upsets in every cached entry kind

    static task automatic test_parity();
      logic [47:0] base;
      logic [31:0] key;
      logic [63:0] counters_before;
      logic [63:0] counters_after;
      int injected;

      injected = 0;
      ring_read_good(1, 3, counters_before);
      for (int round = 0; round < 4; round++) begin
        int slice;
        int descriptor;
        int width;
        int position;
        int reads;
        longint unsigned line;
        logic [255:0] mask;
        logic [255:0] value;
        logic [47:0] page;

        slice = (3 * round + 1) % SLICES;
        descriptor = 64 * (round % 8) + 8 + round;
        key = key_of(slice, 12 + 256 * round);
        base = 48'h8000_0000 + 48'(round) * 48'h10_0000;
        set_key(key, base, 64'h8000, 4'hF, 1'b1, descriptor);
        set_descriptor(descriptor, pattern(2, 700, 300, 0, 0, 64'h0, 64'h3_0000));
        map_pattern(base, pattern(2, 700, 300, 0, 0, 64'h0, 64'h3_0000), 64'h8000);
        send(make_request(0, key, 0, 1000));
        wait_quiet();

        // context entry: tag key[31:11] and valid bit
        note($sformatf("upset in the context entry of key %h", key));
        width = $urandom_range(4, 1);
        position = $urandom_range(127 - width + 1, 0);
        mask = '0;
        mask[21:0] = '1;
        value = '0;
        value[20:0] = key[31:11];
        value[21] = 1'b1;
        line = context_address(key);
        reads = line_reads(line);
        inject_flip($sformatf("u_slice%0d", slice), gmtt_tb_fault_pkg::KIND_CONTEXT, int'(key[10:3]), position, width,
                    mask, value);
        send(make_request(1, key, 0, 1000));
        wait_quiet();
        expect_true(line_reads(line) == reads + 1, "an upset context entry was used without a refetch");
        injected++;

        // descriptor entry: tag number[8:6] and valid bit
        note($sformatf("upset in descriptor %0d", descriptor));
        width = $urandom_range(4, 1);
        position = $urandom_range(254 - width + 1, 0);
        mask = '0;
        mask[3:0] = '1;
        value = '0;
        value[2:0] = 3'(descriptor >> 6);
        value[3] = 1'b1;
        line = descriptor_address(9'(descriptor));
        reads = line_reads(line);
        inject_flip($sformatf("u_slice%0d", slice), gmtt_tb_fault_pkg::KIND_DESCRIPTOR, descriptor % 64, position,
                    width, mask, value);
        send(make_request(2, key, 0, 1000));
        wait_quiet();
        expect_true(line_reads(line) == reads + 1, "an upset descriptor entry was used without a refetch");
        injected++;

        // translation entry: tag IOVA[47:20] and valid bit, in whichever way holds it
        page = base + 48'h3_0000;
        note($sformatf("upset in the translation of page %h", page));
        width = $urandom_range(4, 1);
        position = $urandom_range(63 - width + 1, 0);
        mask = '0;
        mask[28:0] = '1;
        value = '0;
        value[27:0] = page[47:20];
        value[28] = 1'b1;
        line = entry_address_of(page, 3);
        reads = line_reads(line);
        inject_flip($sformatf("u_slice%0d", slice), gmtt_tb_fault_pkg::KIND_TRANSLATION, int'(page[19:12]), position,
                    width, mask, value);
        send(make_request(3, key, 0, 1000));
        wait_quiet();
        expect_true(line_reads(line) == reads + 1, "an upset translation entry was used without a refetch");
        injected++;
      end

      // the parity counter moved
      ring_wait_fresh();
      ring_read_good(1, 3, counters_after);
      note($sformatf("parity errors counted: %0d", counters_after[63:32] - counters_before[63:32]));
      expect_true(counters_after[63:32] - counters_before[63:32] >= 32'(injected),
                  $sformatf("COUNT_MISSES counted %0d parity errors for %0d upsets",
                            counters_after[63:32] - counters_before[63:32], injected));
    endtask

    // wait until the status copies in the ring are up to date
    static task automatic ring_wait_fresh();
      repeat (16) @(negedge ring_clk);
    endtask

    // ----------------------------------------------------------------
    // Run 8: configuration ring

    static task automatic expect_register(int node, int reg_index, logic [63:0] expected);
      logic [63:0] value;
      ring_read_good(node, reg_index, value);
      expect_true(value == expected, $sformatf("node %0d register %0d reads %h, expected %h", node, reg_index, value,
                                               expected));
    endtask

    static task automatic wait_not_ready(int timeout = 1000);
      int waited;
      waited = 0;
      while ((req_ready[0] === 1'b1 || req_ready[1] === 1'b1 || req_ready[2] === 1'b1 || req_ready[3] === 1'b1)
             && waited < timeout) begin
        @(negedge core_clk);
        waited++;
      end
      expect_true(waited < timeout, "requester ready stayed high after CONTROL enable was cleared");
    endtask

    static task automatic test_ring();
      logic [63:0] value;
      logic [63:0] requests_before;
      logic [63:0] misses_before;
      logic [63:0] requests_after;
      logic [63:0] misses_after;
      logic [7:0] status;
      frame_t frame;
      frame_t returned;
      longint accepted_before;
      longint faults_before;

      // every reg_index of node 0 written and read back
      note("node 0 registers");
      expect_register(0, 0, 64'd1);
      expect_register(0, 1, PT_ROOT_ADDRESS);
      expect_register(0, 2, CTX_BASE_ADDRESS);
      expect_register(0, 3, DESC_BASE_ADDRESS);
      for (int reg_index = 1; reg_index < 4; reg_index++) begin
        ring_write(0, reg_index, 64'h3FF_FFFF_F000);
        expect_register(0, reg_index, 64'h3FF_FFFF_F000);
        ring_write(0, reg_index, 64'h155_5555_5000);
        expect_register(0, reg_index, 64'h155_5555_5000);
      end
      ring_write(0, 1, PT_ROOT_ADDRESS);
      ring_write(0, 2, CTX_BASE_ADDRESS);
      ring_write(0, 3, DESC_BASE_ADDRESS);

      // CONTROL enable gates the requester ports
      note("CONTROL enable");
      build_pool();
      ring_write(0, 0, 64'd0);
      expect_register(0, 0, 64'd0);
      wait_not_ready();
      send(make_request(0, pool[0].key, 0, 64));
      wait_cycles(200);
      expect_true(send_queue[0].size() == 1, "a request was accepted with CONTROL enable clear");
      ring_write(0, 0, 64'd1);
      expect_register(0, 0, 64'd1);
      wait_quiet();

      // node 1 registers
      note("node 1 registers");
      ring_wait_fresh();
      ring_read_good(1, 0, value);
      expect_true(value[3:0] == 4'b0001, $sformatf("STATUS reads %h, expected ready and nothing else", value));
      expect_register(1, 1, 64'd0);

      // unknown registers and frames for no node
      note("unknown registers and absent nodes");
      for (int node = 0; node < 2; node++) begin
        ring_read(node, 9, value, status);
        expect_true(status[2] && !status[1], $sformatf("read of node %0d register 9 gave status %h", node, status));
        ring_send(make_frame(1'b1, node, 12, 64'h1234), returned);
        expect_true(returned[82] && !returned[81], $sformatf("write of node %0d register 12 gave status %h", node,
                                                            returned[87:80]));
      end
      for (int index = 0; index < 3; index++) begin
        int node;
        node = (index == 0) ? 5 : (index == 1) ? 17 : 63;
        frame = make_frame(index[0], node, index, 64'hA5A5_0000_1234_5678 + 64'(index));
        ring_send(frame, returned);
        expect_true(returned == frame, $sformatf("frame %h for no node came back as %h", frame, returned));
      end
      expect_register(0, 2, CTX_BASE_ADDRESS);

      // counters move with traffic
      note("activity counters");
      ring_read_good(1, 2, requests_before);
      ring_read_good(1, 3, misses_before);
      accepted_before = accepted_total;
      faults_before = faults_total;
      random_traffic(200, 0, 30);
      wait_quiet();
      ring_wait_fresh();
      ring_read_good(1, 2, requests_after);
      ring_read_good(1, 3, misses_after);
      note($sformatf("requests %0d, faults %0d, fetches %0d", requests_after[31:0] - requests_before[31:0],
                     requests_after[63:32] - requests_before[63:32], misses_after[31:0] - misses_before[31:0]));
      expect_true(requests_after[31:0] - requests_before[31:0] == 32'(accepted_total - accepted_before),
                  $sformatf("COUNT_REQUESTS moved by %0d for %0d requests", requests_after[31:0] - requests_before[31:0],
                            accepted_total - accepted_before));
      expect_true(requests_after[63:32] - requests_before[63:32] == 32'(faults_total - faults_before),
                  $sformatf("COUNT_REQUESTS faults moved by %0d for %0d faults",
                            requests_after[63:32] - requests_before[63:32], faults_total - faults_before));
      expect_true(misses_after[31:0] != misses_before[31:0], "COUNT_MISSES did not move");

      // ring resets alone while every request misses its context
      for (int round = 0; round < 4; round++) begin
        ring_reset_under_misses(round);
      end
      ring_resets_in_handshake();

      // STATUS shows an invalidation in progress
      note("invalidation busy");
      command(CMD_INV_ALL, 0);
      wait_quiet();
      hold_line[context_address(pool[2].key) >> 6] = 1'b1;
      send(make_request(2, pool[2].key, 64'h7000, 64));
      wait_host_reads(context_address(pool[2].key), 1);
      command(CMD_INV_KEY, key_of(7, 200));
      wait_cycles(20);
      ring_wait_fresh();
      ring_read_good(1, 0, value);
      expect_true(value[3], $sformatf("STATUS reads %h while an invalidation waits", value));
      hold_line.delete(context_address(pool[2].key) >> 6);
      wait_quiet();
      ring_wait_fresh();
      ring_read_good(1, 0, value);
      expect_true(!value[3], $sformatf("STATUS reads %h after every invalidation completed", value));
    endtask

    // Two keys per slice share a context index, so alternating requests miss their context every time. A ring reset
    // sets the core's copy of the configuration to zero, and misses after that reach the core fetch from address 0.
    // Those contexts and the level 0 entry are copied to the reset addresses, so every fetch is answered alike and
    // any other read fails the run. No request may be accepted until the configuration is written again.
    static task automatic ring_reset_under_misses(int round);
      logic [31:0] keys [2 * SLICES];
      int turn;
      int waited;
      longint accepted_before;
      note($sformatf("ring reset %0d under context misses", round));
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [47:0] base;
        base = 48'h6400_0000 + 48'(slice) * 48'h10_0000;
        for (int copy = 0; copy < 2; copy++) begin
          logic [31:0] key;
          key = key_of(slice, 40 + 256 * copy);
          keys[2 * slice + copy] = key;
          if (round == 0) begin
            set_key(key, base, 64'h2000);
            write_bytes(64'(key) * 16, 16, 512'(context_bits(base, 40'h2000, 4'hF, 1'b0, 9'd0, 1'b1)));
            add_region((64'(key) * 16) & ~64'h3F, 64);
          end
        end
        if (round == 0) begin
          map_range(base, 64'h2000);
        end
      end
      if (round == 0) begin
        write_bytes(0, 8, 512'(read_bytes(PT_ROOT_ADDRESS, 8, current_version)));
        add_region(0, 4096);
      end

      // context misses from every engine, then the reset
      turn = 0;
      for (int count = 0; count < 40 + 10 * round; count++) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          send(make_request(engine, keys[turn % (2 * SLICES)], 64'h40 * (turn % 100), 64));
          turn += 5;
        end
      end
      wait_cycles($urandom_range(160, 60));
      ring_reset(RING_RESET_CYCLES);
      wait_not_ready(1000);
      accepted_before = accepted_total;
      waited = 0;
      while (active_count != 0 && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      expect_true(active_count == 0, "requests accepted before the ring reset were not all answered");
      wait_cycles(100);
      expect_true(accepted_total == accepted_before, "a request was accepted after a ring reset before configuration");
      expect_register(0, 0, 64'd0);
      expect_register(0, 2, 64'd0);

      // configured again, the waiting requests are accepted and answered from the configured tables
      configure();
      wait_quiet();
    endtask

    // Write the configuration again after reset number of the sweep below, where 0 is the reset that aligns the
    // loop. No request may be taken before CONTROL is written.
    static task automatic configure_after_ring_reset(longint accepted_before, int number);
      ring_write(0, 1, PT_ROOT_ADDRESS);
      ring_write(0, 2, CTX_BASE_ADDRESS);
      ring_write(0, 3, DESC_BASE_ADDRESS);
      expect_true(accepted_total == accepted_before,
                  $sformatf("%0d requests were accepted after ring reset %0d of the sweep before CONTROL was written",
                            accepted_total - accepted_before, number));
      ring_write(0, 0, 64'd1);
      wait_status_ready();
      wait_ready();
    endtask

    // The core's copy of the configuration is refreshed by a handshake loop that restarts when a ring reset is
    // released, and a write reaches the core within about 8 ring cycles. A ring reset is asserted at each of 8
    // consecutive ring cycles of that loop, counted from the release of the previous reset, while context misses
    // stream in from every engine. Whatever the loop was carrying, the core must fall back to the reset values, so
    // the misses that the reset reaches fetch from address 0 and any other read fails the run.
    static task automatic ring_resets_in_handshake();
      localparam int LOOP_CYCLES = 8;
      localparam int START_CYCLES = 150;
      logic [31:0] keys [2 * SLICES];
      longint target;
      longint accepted_before;
      int turn;
      int waited;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int copy = 0; copy < 2; copy++) begin
          keys[2 * slice + copy] = key_of(slice, 40 + 256 * copy);
        end
      end

      // align the loop with a reset of its own
      note("ring resets in each cycle of the configuration loop");
      ring_reset(RING_RESET_CYCLES);
      wait_not_ready(1000);
      accepted_before = accepted_total;
      turn = 0;
      for (int offset = 0; offset < LOOP_CYCLES; offset++) begin
        target = ring_release_cycle + START_CYCLES + offset;
        configure_after_ring_reset(accepted_before, offset);
        note($sformatf("configured at ring cycle %0d of %0d", ring_cycle - ring_release_cycle, START_CYCLES + offset));
        expect_true(ring_cycle < target - 10, $sformatf("configuration ended at ring cycle %0d, too late for %0d",
                                                       ring_cycle - ring_release_cycle, START_CYCLES + offset));

        // Send context misses from every engine from 4 ring cycles before the reset, with gaps, so that requests
        // are still being taken when the reset values reach the core.
        while (ring_cycle < target - 4) begin
          @(posedge ring_clk);
        end
        engine_gap_percent = 70;
        for (int count = 0; count < 25; count++) begin
          for (int engine = 0; engine < ENGINES; engine++) begin
            send(make_request(engine, keys[turn % (2 * SLICES)], 64'h40 * (turn % 100), 64));
            turn += 5;
          end
        end
        while (ring_cycle < target) begin
          @(posedge ring_clk);
        end
        ring_reset(RING_RESET_CYCLES);

        // let the requests taken before CONTROL fell drain before the bases are written again
        wait_not_ready(1000);
        accepted_before = accepted_total;
        waited = 0;
        while (active_count != 0 && waited < 2000) begin
          @(negedge core_clk);
          waited++;
        end
      end
      engine_gap_percent = 0;
      configure_after_ring_reset(accepted_before, LOOP_CYCLES);
      wait_quiet();
    endtask

    // ----------------------------------------------------------------
    // Run 9: memory BIST

    static task automatic run_mbist(bit expect_fail, logic [47:0] expected_map);
      int waited;
      logic [63:0] value;
      note($sformatf("MBIST, expecting %s", expect_fail ? "a failure" : "a pass"));
      @(negedge core_clk);
      mbist_en = 1'b1;
      waited = 0;
      while (mbist_done !== 1'b1 && waited < 40000) begin
        @(negedge core_clk);
        waited++;
      end
      expect_true(mbist_done === 1'b1, "mbist_done did not rise");
      note($sformatf("MBIST done after %0d cycles", waited));

      // March C- makes 10 operations on each of 256 words, and the registers between the pins and the slices add a
      // few cycles, so the specification plans 2,570 cycles.
      expect_true(waited >= 2560 && waited <= 2570, $sformatf("MBIST took %0d cycles, not the 2,560 of 10 operations on 256 words plus at most 10",
                                                              waited));
      expect_true(mbist_fail === expect_fail, $sformatf("mbist_fail is %b", mbist_fail));
      ring_wait_fresh();
      ring_read_good(1, 0, value);
      expect_true(value[1] && value[2] == expect_fail, $sformatf("STATUS reads %h after MBIST", value));
      ring_read_good(1, 1, value);
      expect_true(value[47:0] == expected_map, $sformatf("MBIST_FAIL reads %h, expected %h", value[47:0],
                                                         expected_map));
      wait_cycles(20);
      expect_true(mbist_done === 1'b1, "mbist_done fell while mbist_en was high");
      @(negedge core_clk);
      mbist_en = 1'b0;
      wait_cycles(20);
      expect_true(mbist_done === 1'b0, "mbist_done stayed high after mbist_en fell");
      wait_status_ready();
      wait_ready();
    endtask

    // Place one stuck cell in each memory whose bit is set in the map. The cell of memory m in slice s sits at bit
    // 6s + m of its word in the first placement and at bit 3(s + m) in the second, so the failing bit moves across the
    // word from memory to memory and differs between the six memories of a slice.
    static function automatic void place_cells(logic [47:0] map, int placement, bit value);
      gmtt_tb_fault_pkg::clear_cells();
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int memory = 0; memory < 6; memory++) begin
          int width;
          int depth;
          width = (memory == 0) ? 128 : (memory == 1) ? 256 : 64;
          depth = (memory == 1) ? 64 : 256;
          if (map[6 * slice + memory]) begin
            gmtt_tb_fault_pkg::cell_enable[slice][memory] = 1'b1;
            gmtt_tb_fault_pkg::cell_word[slice][memory] = (37 * slice + 11 * memory + 5 * placement) % depth;
            gmtt_tb_fault_pkg::cell_position[slice][memory] = placement == 0 ? (6 * slice + memory) % width
                                                                             : (3 * (slice + memory)) % width;
            gmtt_tb_fault_pkg::cell_value[slice][memory] = value ^ memory[0];
          end
        end
      end
      gmtt_tb_fault_pkg::stuck_enable = 1'b1;
    endfunction

    // every memory that was given a cell must have read it
    static task automatic check_cells_used(logic [47:0] map);
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int memory = 0; memory < 6; memory++) begin
          if (map[6 * slice + memory]) begin
            expect_true(gmtt_tb_fault_pkg::cell_hits[slice][memory] > 0,
                        $sformatf("no model of memory %0d in slice %0d read its stuck cell", memory, slice));
          end
        end
      end
    endtask

    static task automatic test_mbist();
      logic [31:0] key;
      logic [47:0] base;
      logic [47:0] checkerboard;
      int reads;

      key = key_of(3, 14);
      base = 48'h9000_0000;
      set_key(key, base, 64'h4000);
      map_range(base, 64'h4000);
      send(make_request(0, key, 0, 64));
      wait_quiet();

      // a clean pass clears every cache
      run_mbist(1'b0, '0);
      reads = line_reads(context_address(key));
      send(make_request(1, key, 64'h100, 64));
      wait_quiet();
      expect_true(line_reads(context_address(key)) == reads + 1, "the first access after MBIST hit a cached context");

      // stuck cells in alternate memories, so each one must be named by its own bit
      checkerboard = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int memory = 0; memory < 6; memory++) begin
          checkerboard[6 * slice + memory] = (slice + memory) % 2 == 0;
        end
      end
      note("stuck cells in every memory whose slice and memory numbers add up to an even number");
      place_cells(checkerboard, 0, 1'b1);
      run_mbist(1'b1, checkerboard);
      check_cells_used(checkerboard);
      note("stuck cells in the other half of the memories");
      place_cells(~checkerboard, 0, 1'b0);
      run_mbist(1'b1, ~checkerboard);
      check_cells_used(~checkerboard);

      // one stuck cell in all 48 memories at the second placement
      note("stuck cells in all 48 memories at a second bit");
      place_cells('1, 1, 1'b1);
      run_mbist(1'b1, '1);
      check_cells_used('1);
      gmtt_tb_fault_pkg::stuck_enable = 1'b0;
      gmtt_tb_fault_pkg::clear_cells();
      run_mbist(1'b0, '0);
      send(make_request(2, key, 64'h200, 64));
      wait_quiet();
    endtask

    // ----------------------------------------------------------------
    // Run 10: resets

    static task automatic background_traffic();
      while (traffic_running) begin
        for (int engine = 0; engine < ENGINES; engine++) begin
          if (send_queue[engine].size() < 3) begin
            if (hits_only) begin
              request_t request;
              request = hit_requests[$urandom_range(hit_requests.size() - 1, 0)];
              request.engine = engine;
              send(request);
            end else begin
              send(random_request(engine));
            end
          end
        end
        @(negedge core_clk);
      end
    endtask

    static task automatic stop_traffic();
      traffic_running = 1'b0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        while (send_queue[engine].size() > 1) begin
          void'(send_queue[engine].pop_back());
        end
      end
      wait_quiet();
    endtask

    // note context reads before the first request after a reset
    static function automatic void first_access_mark();
      foreach (pool[index]) begin
        first_snapshot[context_address(pool[index].key)] = line_reads(context_address(pool[index].key));
      end
      first_mark = accepted_total;
    endfunction

    // the first request accepted after a core reset must miss its context
    static task automatic check_first_access_misses();
      int waited;
      int first_engine;
      int first_tag;
      longint first_cycle;
      longint mark;
      mark = first_mark;
      waited = 0;
      while (accepted_total == mark && waited < 4000) begin
        @(negedge core_clk);
        waited++;
      end
      if (accepted_total == mark) begin
        fail("no request was accepted after the core reset");
        return;
      end
      first_engine = -1;
      first_tag = -1;
      first_cycle = cycle + 10;
      for (int engine = 0; engine < ENGINES; engine++) begin
        for (int tag = 0; tag < 256; tag++) begin
          if (tag_active[engine][tag] && outstanding[engine][tag].accept_cycle < first_cycle) begin
            first_cycle = outstanding[engine][tag].accept_cycle;
            first_engine = engine;
            first_tag = tag;
          end
        end
      end
      if (first_engine < 0) begin
        fail("the first request after the core reset was lost");
        return;
      end
      begin
        logic [31:0] key;
        key = outstanding[first_engine][first_tag].request.key;
        note($sformatf("first request after reset accepted %0d cycles after release: %s", first_cycle - core_release_cycle,
                       request_text(outstanding[first_engine][first_tag].request)));
        waited = 0;
        while (tag_active[first_engine][first_tag] && outstanding[first_engine][first_tag].accept_cycle == first_cycle
               && waited < 4000) begin
          @(negedge core_clk);
          waited++;
        end
        expect_true(line_reads(context_address(key)) > first_snapshot[context_address(key)],
                    "the first request after a core reset hit a context cached before it");
      end
    endtask

    static task automatic test_reset();
      build_pool();
      host_delay_max = 40;
      foreach (pool[index]) begin
        if (index < 16 && !pool[index].strided) begin
          hit_requests.push_back(make_request(0, pool[index].key, 64'h40, 64));
          hit_requests.push_back(make_request(0, pool[index].key, 64'h1080, 200));
        end
      end

      // core reset alone in mid-traffic, at its minimum length
      note("core reset alone in mid-traffic, 8 cycles");
      traffic_running = 1'b1;
      fork
        background_traffic();
      join_none
      wait_cycles($urandom_range(600, 200));
      core_reset(CORE_RESET_CYCLES);
      first_access_mark();
      check_first_access_misses();
      wait_cycles(300);

      // ring reset alone while hits are in flight, at its minimum length
      note("ring reset alone in mid-traffic, 4 cycles");
      stop_traffic();
      foreach (hit_requests[index]) begin
        send(hit_requests[index]);
      end
      wait_quiet();
      hits_only = 1'b1;
      traffic_running = 1'b1;
      fork
        background_traffic();
      join_none
      wait_cycles(100);
      ring_reset(RING_RESET_CYCLES);
      wait_not_ready(1000);
      expect_register(0, 0, 64'd0);
      expect_register(0, 1, 64'd0);
      expect_register(0, 2, 64'd0);
      expect_register(0, 3, 64'd0);
      configure();
      wait_cycles(200);
      stop_traffic();
      hits_only = 1'b0;

      // both resets together at their minimum lengths
      note("core and ring resets together");
      traffic_running = 1'b1;
      fork
        background_traffic();
      join_none
      wait_cycles(300);
      fork
        core_reset(CORE_RESET_CYCLES);
        ring_reset(RING_RESET_CYCLES);
      join
      first_access_mark();
      configure();
      check_first_access_misses();
      wait_cycles(200);

      // resets from random traffic states and of random lengths
      for (int round = 0; round < 3; round++) begin
        int length;
        bit with_ring;
        length = $urandom_range(3 * CORE_RESET_CYCLES, CORE_RESET_CYCLES);
        with_ring = $urandom_range(1, 0);
        wait_cycles($urandom_range(700, 30));
        note($sformatf("core reset of %0d cycles from a random state%s", length, with_ring ? ", with a ring reset" : ""));
        if (with_ring) begin
          fork
            core_reset(length);
            ring_reset($urandom_range(8, RING_RESET_CYCLES));
          join
          first_access_mark();
          configure();
        end else begin
          core_reset(length);
          first_access_mark();
        end
        check_first_access_misses();
      end
      stop_traffic();

      // a ring reset in each ring cycle of a configuration write and its crossing
      for (int step = 0; step < 20; step++) begin
        frame_t frame;
        int sent;
        note($sformatf("ring reset %0d ring cycles into a write of CTX_BASE", step));
        frame = make_frame(1'b1, 0, 2, CTX_BASE_OTHER);
        while (ring_cycle < ring_release_cycle + RING_RESET_CYCLES) begin
          @(negedge ring_clk);
        end
        sent = 0;
        for (int index = 0; index < step; index++) begin
          @(negedge ring_clk);
          if (sent < 11) begin
            ring_in_valid = 1'b1;
            ring_in_data = frame[8*sent +: 8];
            sent++;
          end else begin
            ring_in_valid = 1'b0;
            ring_in_data = '0;
          end
        end
        ring_reset(RING_RESET_CYCLES);
        ring_frames.delete();
        expect_register(0, 0, 64'd0);
        expect_register(0, 2, 64'd0);
        wait_not_ready(1000);
        configure();
        command(CMD_INV_ALL, 0);
        wait_quiet();
        send(make_request(step % ENGINES, pool[step % 16].key, 64'h80, 128));
        wait_quiet();
      end
    endtask

    // ----------------------------------------------------------------
    // Run 11: random traffic

    static task automatic test_random();
      build_pool();
      flaky_line[entry_address_of(pool[10].base + 48'h2000, 3) >> 6] = 1'b1;
      flaky_line[context_address(pool[13].key) >> 6] = 1'b1;
      host_delay_max = 50;
      host_ready_percent = 60;
      random_traffic(3000, 60, 25);
      wait_quiet();
    endtask

    // ----------------------------------------------------------------
    // Run 12: test mode at the ports

    static task automatic watch_phase();
      phase_rises.delete();
      phase_falls.delete();
      phase_late_edges = 0;
      phase_unknown_edges = 0;
      phase_watch = 1'b1;
    endtask

    // check the edges of scan_phase_out seen since watch_phase against a 5 ns period
    static task automatic check_phase_period(realtime start_time, string what);
      int expected;
      int bad_rises;
      int bad_falls;
      int bad_high;
      realtime first_bad;
      phase_watch = 1'b0;
      expected = int'(($realtime - start_time) / 5.0);
      bad_rises = 0;
      bad_falls = 0;
      bad_high = 0;
      first_bad = 0.0;
      for (int index = 1; index < phase_rises.size(); index++) begin
        if (phase_rises[index] - phase_rises[index - 1] < 4.99 || phase_rises[index] - phase_rises[index - 1] > 5.01) begin
          if (bad_rises == 0) begin
            first_bad = phase_rises[index];
          end
          bad_rises++;
        end
      end
      for (int index = 1; index < phase_falls.size(); index++) begin
        if (phase_falls[index] - phase_falls[index - 1] < 4.99 || phase_falls[index] - phase_falls[index - 1] > 5.01) begin
          bad_falls++;
        end
      end
      foreach (phase_rises[index]) begin
        foreach (phase_falls[other]) begin
          if (phase_falls[other] > phase_rises[index]) begin
            if (phase_falls[other] - phase_rises[index] < 2.49 || phase_falls[other] - phase_rises[index] > 2.51) begin
              bad_high++;
            end
            break;
          end
        end
      end
      note($sformatf("%s: scan_phase_out rose %0d times in %0.1f ns", what, phase_rises.size(), $realtime - start_time));
      expect_true(phase_rises.size() >= expected - 1 && phase_rises.size() <= expected + 1,
                  $sformatf("%s: scan_phase_out rose %0d times in %0.1f ns, expected %0d", what, phase_rises.size(),
                            $realtime - start_time, expected));
      expect_true(bad_rises == 0, $sformatf("%s: %0d rises of scan_phase_out are not 5 ns after the previous one, first at %0.3f ns",
                                            what, bad_rises, first_bad));
      expect_true(bad_falls == 0, $sformatf("%s: %0d falls of scan_phase_out are not 5 ns after the previous one", what,
                                            bad_falls));
      expect_true(bad_high == 0, $sformatf("%s: scan_phase_out was high for other than 2.5 ns %0d times", what, bad_high));
      expect_true(phase_late_edges == 0, $sformatf("%s: scan_phase_out changed %0d times away from a rising scan_clk edge",
                                                   what, phase_late_edges));
      expect_true(phase_unknown_edges == 0, $sformatf("%s: scan_phase_out went unknown %0d times", what,
                                                      phase_unknown_edges));
    endtask

    // Leave test mode into both resets, with scan_clk still running unless it was stopped. The ports are not judged
    // until the resets are released, because the flops hold shifted data until the reset has reached them.
    static task automatic leave_test_mode(bit scan_stopped = 1'b0);
      note(scan_stopped ? "test mode off with scan_clk stopped, both resets" : "test mode off, both resets");
      @(negedge core_clk);
      ports_ignored = 1'b1;
      test_mode = 1'b0;
      scan_en = 1'b0;
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      drop_outstanding();
      completion_queue.delete();
      cmd_taken = 1'b0;
      fork
        begin
          fork
            begin
              repeat (CORE_RESET_CYCLES) @(negedge core_clk);
              core_reset_end();
            end
            begin
              repeat (RING_RESET_CYCLES) @(negedge ring_clk);
              ring_reset_end();
            end
          join
          ports_ignored = 1'b0;
        end
        begin
          if (scan_stopped) begin
            repeat (40) @(posedge core_clk);
          end else begin
            repeat (8) @(posedge scan_clk);
            watch_phase();
            repeat (40) @(posedge scan_clk);
            phase_watch = 1'b0;
          end
          expect_true(phase_rises.size() == 0 && phase_unknown_edges == 0 && scan_phase_out === 1'b0,
                      $sformatf("scan_phase_out moved after test_mode fell (%0d rises, now %b)", phase_rises.size(),
                                scan_phase_out));
        end
      join
      scan_running = 1'b0;
    endtask

    static task automatic test_scan();
      realtime offsets [6];
      realtime start_time;
      int waited;
      logic [47:0] base;
      longint unsigned line;

      offsets = '{0.3, 1.1, 1.9, 2.6, 3.4, 4.2};

      // functional state first, so every port register has seen traffic
      for (int engine = 0; engine < ENGINES; engine++) begin
        base = 48'hA000_0000 + 48'(engine) * 48'h10_0000;
        set_key(key_of(engine, 30), base, 64'h4000);
        set_key(key_of(engine + 4, 30), base + 48'h4_0000, 64'h4000);
        map_range(base, 64'h4000);
        map_range(base + 48'h4_0000, 64'h4000);
        send(make_request(engine, key_of(engine, 30), 64'h100, 64));
        send(make_request(engine, key_of(engine + 4, 30), 64'h1F80, 256));
      end
      command(CMD_FENCE, 0);
      wait_quiet();

      // hold a context read, so that the host has a response to offer in test mode
      set_key(key_of(4, 31), 48'hA100_0000, 64'h4000);
      map_range(48'hA100_0000, 64'h4000);
      line = context_address(key_of(4, 31));
      hold_line[line >> 6] = 1'b1;
      send(make_request(0, key_of(4, 31), 0, 64));
      wait_host_reads(line, 1);

      // scan_clk running with test_mode low
      note("scan_clk running with test_mode low");
      scan_running = 1'b1;
      repeat (4) @(posedge scan_clk);
      watch_phase();
      repeat (40) @(posedge scan_clk);
      phase_watch = 1'b0;
      expect_true(phase_rises.size() == 0 && phase_falls.size() == 0 && phase_unknown_edges == 0 && scan_phase_out === 1'b0,
                  $sformatf("scan_phase_out moved with test_mode low (%0d rises, now %b)", phase_rises.size(),
                            scan_phase_out));

      // shift: no functional port takes a transfer, and every input offers one
      note("test mode, shift");
      @(negedge core_clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (8) @(posedge scan_clk);
      foreach (test_ready_cycles[port]) begin
        test_ready_cycles[port] = 0;
      end
      test_ports_checked = 1'b1;

      // scan_phase_out keeps its period through scan_en changes, each followed by the tester's wait
      repeat (8) @(posedge scan_clk);
      watch_phase();
      start_time = $realtime;
      repeat (16) @(posedge scan_clk);
      for (int round = 0; round < 8; round++) begin
        logic previous;

        // offer a transfer on every functional input after the period check
        if (round == 6) begin
          check_phase_period(start_time, "shift and capture");
          note("a transfer offered on every functional input");
          for (int engine = 0; engine < ENGINES; engine++) begin
            send(make_request(engine, key_of(engine, 30), 64'h200 + 64'(engine) * 64'h40, 64));
          end
          command(CMD_FENCE, 0);
          hold_line.delete(line >> 6);
          watch_phase();
          start_time = $realtime;
          repeat (8) @(posedge scan_clk);
        end

        // find the next rise of scan_phase_out, at most four scan_clk cycles away
        previous = scan_phase_out;
        for (int count = 0; count < 4; count++) begin
          @(posedge scan_clk);
          #0.1;
          if (previous === 1'b0 && scan_phase_out === 1'b1) begin
            break;
          end
          previous = scan_phase_out;
        end
        #(offsets[round % 6] - 0.1);
        scan_en = ~scan_en;
        note($sformatf("scan_en %0d, %0.1f ns after a rise of scan_phase_out", scan_en, offsets[round % 6]));
        repeat (8) @(posedge scan_clk);
      end
      repeat (16) @(posedge scan_clk);
      check_phase_period(start_time, "transfers offered");
      test_ports_checked = 1'b0;
      for (int port = 0; port < ENGINES + 2; port++) begin
        if (test_ready_cycles[port] > 0) begin
          note($sformatf("port %0d was ready in %0d sampled cycles of test mode", port, test_ready_cycles[port]));
        end
      end

      leave_test_mode();

      // the requests offered in test mode are taken once the block is configured again, and every slice answers
      configure();
      wait_quiet();
      scan_slice_traffic(64'h300);

      // Enter test mode again with core_rst_n low. The divider must stay stopped while the pin is low, and the
      // tester then starts it by releasing the pin with scan_clk running.
      note("test mode with core_rst_n low");
      scan_running = 1'b1;
      core_reset_begin();
      repeat (CORE_RESET_CYCLES) @(negedge core_clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      foreach (test_ready_cycles[port]) begin
        test_ready_cycles[port] = 0;
      end
      test_ports_checked = 1'b1;
      watch_phase();
      repeat (40) @(posedge scan_clk);
      phase_watch = 1'b0;
      expect_true(phase_rises.size() == 0 && phase_unknown_edges == 0 && scan_phase_out === 1'b0,
                  $sformatf("scan_phase_out moved in test mode with core_rst_n low (%0d rises, now %b)",
                            phase_rises.size(), scan_phase_out));

      // Phase 0 must run before shifting can start, which is at most 8 scan_clk cycles after the start, and one
      // more when the start is the release of core_rst_n.
      core_reset_end();
      waited = 0;
      while (scan_phase_out !== 1'b1 && waited < 9) begin
        @(posedge scan_clk);
        #0.1;
        waited++;
      end
      expect_true(scan_phase_out === 1'b1,
                  $sformatf("scan_phase_out did not rise within %0d scan_clk cycles of the release of core_rst_n in test mode",
                            waited));
      note($sformatf("scan_phase_out rose %0d scan_clk cycles after the release of core_rst_n", waited));
      watch_phase();
      start_time = $realtime;
      repeat (24) @(posedge scan_clk);
      check_phase_period(start_time, "started by core_rst_n");
      test_ports_checked = 1'b0;
      for (int port = 0; port < ENGINES + 2; port++) begin
        if (test_ready_cycles[port] > 0) begin
          note($sformatf("port %0d was ready in %0d sampled cycles of test mode", port, test_ready_cycles[port]));
        end
      end
      leave_test_mode();
      configure();
      wait_quiet();
      scan_slice_traffic(64'h400);

      scan_ring_driven();
      scan_ring_frame_cut();
      scan_entry_after_stop();
      scan_short_reset_start();
      scan_enable_first();
      if (ring_test_high > 0) begin
        note($sformatf("ring_out_valid was high in test mode at %0d checks", ring_test_high));
      end
    endtask

    // change scan_en 0.3 ns after a rise of scan_phase_out and give the tester's wait of eight scan_clk cycles
    static task automatic scan_enable_change(logic value);
      @(posedge scan_phase_out);
      #0.3;
      scan_en = value;
      repeat (8) @(posedge scan_clk);
    endtask

    // The ring is idle with scan_en at 1 when test_mode rises. While the chains shift, ring_in_valid is held at 1
    // and the data move every phase period, as read frames for nodes 0 and 1. scan_en rises well ahead, so that
    // the entry with scan_en already high is judged on its own by scan_enable_first.
    static task automatic scan_ring_driven();
      frame_t frames [2];
      note("test mode with ring_in_valid held at 1 while the chains shift");
      frames[0] = make_frame(1'b0, 0, 1, '0);
      frames[1] = make_frame(1'b0, 1, 3, '0);
      scan_running = 1'b1;
      repeat (4) @(posedge scan_clk);
      scan_en = 1'b1;
      repeat (12) @(posedge scan_clk);
      @(negedge core_clk);
      test_mode = 1'b1;
      repeat (10) @(posedge scan_phase_out);
      for (int round = 0; round < 600; round++) begin
        @(posedge scan_phase_out);
        #1.0;
        ring_in_valid = 1'b1;
        ring_in_data = frames[(round / 11) % 2][8*(round % 11) +: 8];
      end
      repeat (2) @(posedge scan_phase_out);
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      leave_test_mode();
      configure();
    endtask

    // A read frame for node 1 is on ring_in when test_mode rises, cut after byte 1 to 9, and ring_in_valid is 0 in
    // test mode
    static task automatic scan_ring_frame_cut();
      frame_t frame;
      frame = make_frame(1'b0, 1, 0, '0);
      for (int cut = 1; cut <= 9; cut++) begin
        note($sformatf("test mode entered with a read frame for node 1 cut after byte %0d", cut));
        scan_running = 1'b1;
        while (!ring_rst_n || ring_cycle < ring_release_cycle + RING_RESET_CYCLES) begin
          @(negedge ring_clk);
        end
        for (int index = 0; index <= cut; index++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = frame[8*index +: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (24) @(posedge scan_clk);
        leave_test_mode();
      end
      configure();
    endtask

    // A session is left with scan_clk stopped, scan_clk runs two cycles with test_mode low and stops, and later
    // test_mode and scan_en rise together after two or three cycles of scan_clk. The samples of scan_en from the
    // earlier session must not count in the design's checks of the new one.
    static task automatic scan_entry_after_stop();
      for (int cycles = 2; cycles <= 3; cycles++) begin
        note("test mode, left with scan_clk stopped");
        scan_running = 1'b1;
        repeat (4) @(posedge scan_clk);
        @(negedge core_clk);
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (40) @(posedge scan_clk);
        scan_running = 1'b0;
        #20.0;
        leave_test_mode(1'b1);

        // two cycles with test_mode low, then stopped
        scan_running = 1'b1;
        repeat (2) @(negedge scan_clk);
        scan_running = 1'b0;
        configure();

        note($sformatf("test mode again after %0d scan_clk cycles", cycles));
        scan_running = 1'b1;
        repeat (cycles) @(posedge scan_clk);
        #0.6;
        test_mode = 1'b1;
        scan_en = 1'b1;
        repeat (16) @(posedge scan_clk);
        scan_enable_change(1'b0);
        scan_enable_change(1'b1);
        repeat (16) @(posedge scan_clk);
        leave_test_mode();
        configure();
      end
    endtask

    // scan_en rises two scan_clk cycles before test_mode, with core_rst_n high
    static task automatic scan_enable_first();
      note("test mode two scan_clk cycles after scan_en");
      scan_running = 1'b1;
      repeat (4) @(posedge scan_clk);
      #0.6;
      scan_en = 1'b1;
      repeat (2) @(posedge scan_clk);
      #0.6;
      test_mode = 1'b1;
      repeat (16) @(posedge scan_clk);
      scan_enable_change(1'b0);
      scan_enable_change(1'b1);
      repeat (16) @(posedge scan_clk);
      leave_test_mode();
      configure();
    endtask

    // test_mode and scan_en rise with core_rst_n low, and the pin is released five scan_clk cycles later
    static task automatic scan_short_reset_start();
      note("test mode with core_rst_n low for five scan_clk cycles");
      scan_running = 1'b1;
      core_reset_begin();
      repeat (CORE_RESET_CYCLES) @(negedge core_clk);
      @(posedge scan_clk);
      #0.6;
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (5) @(posedge scan_clk);
      core_reset_end();
      repeat (16) @(posedge scan_clk);
      scan_enable_change(1'b0);
      scan_enable_change(1'b1);
      repeat (16) @(posedge scan_clk);
      leave_test_mode();
      configure();
      wait_quiet();
      scan_slice_traffic(64'h500);
    endtask

    // one request to every slice on the keys of the scan run, so that each branch clock is seen running again
    static task automatic scan_slice_traffic(logic [63:0] offset);
      for (int engine = 0; engine < ENGINES; engine++) begin
        send(make_request(engine, key_of(engine, 30), offset, 64));
        send(make_request(engine, key_of(engine + 4, 30), offset, 64));
      end
      wait_quiet();
    endtask

    // ----------------------------------------------------------------
    // Branch clock runs

    // requests on every engine, each to its own slice
    static task automatic branch_traffic(int index);
      logic [47:0] base;
      for (int engine = 0; engine < ENGINES; engine++) begin
        base = 48'hB000_0000 + 48'(engine) * 48'h10_0000;
        set_key(key_of(2 * engine + 1, index), base, 64'h4000);
        map_range(base, 64'h4000);
        send(make_request(engine, key_of(2 * engine + 1, index), 64'h100, 64));
      end
      wait_quiet();
    endtask

    // Raise test_mode inside a high phase of ring_clk, or of core_clk, with the other source low, and judge every
    // pulse of the ten branch clocks of the test clock control against half the period of its source.
    static task automatic test_clock_switch(bit ring_high);
      realtime rise;

      gmtt_tb_clock_pkg::clear_pulses();
      gmtt_tb_clock_pkg::pulse_check = 1'b1;
      note("branch clock pulses judged");
      branch_traffic(32);
      scan_running = 1'b1;
      repeat (8) @(posedge scan_clk);

      // enter test mode in the middle of a high phase
      if (ring_high) begin
        @(posedge ring_clk);
        rise = $realtime;
        #1.0;
        @(negedge core_clk);
        #0.1;
      end else begin
        @(negedge ring_clk);
        #1.0;
        @(posedge core_clk);
        rise = $realtime;
        #(core_period / 4.0);
      end
      note($sformatf("test_mode rises %0.3f ns after a rise of %s", $realtime - rise,
                     ring_high ? "ring_clk" : "core_clk"));
      test_mode = 1'b1;
      scan_en = 1'b1;

      // shift, one capture and shift again, each change followed by the tester's wait
      repeat (40) @(posedge scan_clk);
      scan_en = 1'b0;
      repeat (16) @(posedge scan_clk);
      scan_en = 1'b1;
      repeat (24) @(posedge scan_clk);
      leave_test_mode();
      configure();
      branch_traffic(33);

      // Shift again and stop scan_clk with two phases high, phases 0 and 1 in the ring run and phases 2 and 3 in
      // the core run, then leave test mode. Every branch must run on its functional clock again.
      note("test mode again, scan_clk stopped before test_mode falls");
      scan_running = 1'b1;
      repeat (8) @(posedge scan_clk);
      @(negedge core_clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (40) @(posedge scan_clk);
      do begin
        @(posedge scan_clk);
        #0.1;
      end while (scan_phase_out !== ring_high);
      scan_running = 1'b0;
      #20.0;
      leave_test_mode(1'b1);
      configure();
      branch_traffic(34);
      gmtt_tb_clock_pkg::pulse_check = 1'b0;

      // shortest pulses, and proof that the checker saw every branch
      for (int index = 0; index < gmtt_tb_clock_pkg::BRANCHES; index++) begin
        note($sformatf("%s: %0d edges, shortest high %0.3f ns, shortest low %0.3f ns, shortest begun in test mode %0.3f ns",
                       gmtt_tb_clock_pkg::branch_name(index), gmtt_tb_clock_pkg::pulse_edges[index],
                       gmtt_tb_clock_pkg::shortest_high[index], gmtt_tb_clock_pkg::shortest_low[index],
                       gmtt_tb_clock_pkg::shortest_test[index]));
        expect_true(gmtt_tb_clock_pkg::pulse_edges[index] > 0,
                    $sformatf("no edge of %s was judged, so the pulse checker is not in place",
                              gmtt_tb_clock_pkg::branch_name(index)));
      end
      expect_true(gmtt_tb_clock_pkg::pulse_errors == 0,
                  $sformatf("%0d branch clock pulses shorter than half their source's period",
                            gmtt_tb_clock_pkg::pulse_errors));
    endtask

    // ----------------------------------------------------------------
    // Planted faults

    // Flip the top byte of a cached reciprocal in slice 5. Eight adjacent bits flip two bits of every parity group,
    // so the entry still reads as good, and only the divider's check on its remainder estimate can see the fault.
    static task automatic plant_fault(string name);
      logic [31:0] key;
      logic [47:0] base;
      logic [255:0] mask;
      logic [255:0] value;
      int descriptor;
      longint unsigned offsets [4];

      if (name != "reciprocal") begin
        fail($sformatf("unknown planted fault %s", name));
        return;
      end
      descriptor = 72;
      key = key_of(5, 40);
      base = 48'hC000_0000;
      set_key(key, base, 64'h8000, 4'hF, 1'b1, descriptor);
      set_descriptor(descriptor, pattern(2, 700, 300, 0, 0, 64'h0, 64'h3_0000));
      map_pattern(base, pattern(2, 700, 300, 0, 0, 64'h0, 64'h3_0000), 64'h8000);
      send(make_request(0, key, 100, 64));
      wait_quiet();

      // match the entry by its tag and valid bit, then use it at offsets well past the first pattern
      note($sformatf("planted fault: top byte of the reciprocal of descriptor %0d flipped in u_slice5", descriptor));
      mask = '0;
      mask[3:0] = '1;
      value = '0;
      value[2:0] = 3'(descriptor >> 6);
      value[3] = 1'b1;
      inject_flip("u_slice5", gmtt_tb_fault_pkg::KIND_DESCRIPTOR, descriptor % 64, 38, 8, mask, value);
      offsets = '{3000, 7001, 12345, 20000};
      foreach (offsets[index]) begin
        send(make_request(1, key, offsets[index], 64));
      end
      wait_quiet();
    endtask

    // Shift with every chain toggling, for the power of test mode. It is not one of the listed runs: the shift
    // power configurations in signoff/ select it by its plusargs.

    static task automatic test_shift_power();
      localparam int FILL_ROUNDS = 7600;
      localparam int WINDOW_ROUNDS = 400;

      // The chains overwrite the functional state that the design's assertions judge, so they stay off until
      // the resets that end test mode.
      assertions_held = 1'b1;
      note("test mode, shift with every chain toggling");
      scan_running = 1'b1;
      @(negedge core_clk);
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (10) @(posedge scan_phase_out);

      // Each chain's bit changes 1 ns after its phase rises, every round, so every flop toggles once the
      // alternating bits have filled the longest chain.
      for (int round = 0; round < FILL_ROUNDS + WINDOW_ROUNDS; round++) begin
        if (round > 0) begin
          @(posedge scan_phase_out);
        end
        if (round == FILL_ROUNDS) begin
          $display("FIGURE shift_start_ns %0.1f", $realtime);
        end
        for (int phase = 0; phase < 4; phase++) begin
          fork
            automatic int phase_number = phase;
            automatic int round_number = round;
            begin
              #(1.25 * phase_number + 1.0);
              for (int chain = 0; chain < 36; chain++) begin
                if ((chain < 4 ? chain : ((chain - 4) / 4) % 4) == phase_number) begin
                  scan_in[chain] = round_number[0];
                end
              end
            end
          join_none
        end
      end
      @(posedge scan_phase_out);
      $display("FIGURE shift_end_ns %0.1f", $realtime);
      repeat (4) @(posedge scan_phase_out);
      scan_in = '0;

      leave_test_mode();
      assertions_held = 1'b0;
      configure();
      wait_quiet();
    endtask

    // ----------------------------------------------------------------
    // Main sequence

    static task automatic main();
      int unsigned seed;
      string plant_name;
      seed = 1;
      if ($value$plusargs("seed=%d", seed)) begin
      end
      void'($urandom(seed));
      void'($value$plusargs("test=%s", test_name));
      verbose = $test$plusargs("verbose");
      void'($value$plusargs("error_limit=%d", error_limit));
      $display("%0.1f ns: bench start, test %s, seed %0d", $realtime, test_name, seed);
      for (int engine = 0; engine < ENGINES; engine++) begin
        req_valid[engine] = 1'b0;
      end
      start_up();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "misses": test_misses();
        "thrash": test_thrash();
        "strided": test_strided();
        "inval": test_inval();
        "faults": test_faults();
        "parity": test_parity();
        "ring": test_ring();
        "mbist": test_mbist();
        "reset": test_reset();
        "random": test_random();
        "scan": test_scan();
        "clock_switch_ring": test_clock_switch(1'b1);
        "clock_switch_core": test_clock_switch(1'b0);
        "shift_power": test_shift_power();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      if ($value$plusargs("plant=%s", plant_name)) begin
        plant_fault(plant_name);
      end
      wait_quiet(20000, "final drain");
      if (host_pending.size() != 0 && !host_hold_all) begin
        fail($sformatf("%0d host reads left without a response", host_pending.size()));
      end
      $display("%0.1f ns: %s: %0d requests, %0d responses, %0d faults, %0d commands, %0d host reads, %0d checks, %0d errors",
               $realtime, test_name, accepted_total, responses_total, faults_total, completions_total, host_read_total,
               checks, errors);
      if (outputs_moved_total > 0) begin
        note($sformatf("data outputs moved with their valid low in %0d sampled cycles", outputs_moved_total));
      end
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

  endclass

  // ------------------------------------------------------------------
  // Processes

  // drive the host read port
  always @(negedge core_clk) bench::drive_host();

  always @(negedge core_clk) bench::drive_command();

  always @(negedge core_clk) bench::drive_engines();

  always @(posedge core_sample) bench::sample_core_entry();

  always @(posedge core_sample) bench::check_scan_phase();

  always @(posedge ring_sample) bench::sample_ring();

  always @(posedge core_sample) bench::count_window();

  always @(posedge core_sample) bench::check_core_outputs();

  always @(posedge ring_sample) bench::check_ring_outputs();

  // scan phase output and test-mode ports
  always @(posedge scan_clk) scan_rise_time = $realtime;

  always @(scan_phase_out) bench::note_phase_edge();

  always @(posedge scan_clk) bench::check_test_ports();

  always @(posedge core_sample) bench::check_test_ports();

  // The ring output is judged 1 ps after every change of it or of test_mode and every edge of the clocks that can
  // move it, so a change of test_mode has settled at the pin when it is read.
  always @(posedge pin_test_mode) test_mode_rise = $realtime;

  always @(ring_out_valid, pin_test_mode, scan_clk, ring_clk) begin
    #0.001;
    bench::check_ring_test_mode();
  end

  // ------------------------------------------------------------------
  // Main sequence

  initial bench::main();

  // watchdog
  initial begin
    longint limit_ns;
    limit_ns = 200_000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(real'(limit_ns));
    $display("%0.1f ns: watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
