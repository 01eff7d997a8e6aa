// Aquifer-DCF top-level testbench
`timescale 1ns/1ps

module aquifer_dcf_tb;
  import aquifer_dcf_tb_pkg::*;

  // ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic        pclk = 0;
  logic        presetn = 0;
  logic        in_valid = 0;
  wire         in_ready;
  logic [79:0] in_data = 0;
  wire         out_valid;
  logic        out_ready = 0;
  wire  [79:0] out_data;
  wire         viol_valid;
  logic        viol_ready = 0;
  wire  [31:0] viol_data;
  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  aquifer_dcf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .viol_valid(viol_valid),
    .viol_ready(viol_ready),
    .viol_data(viol_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONTROL = 12'h004;
  localparam bit [11:0] MIN_SIZE = 12'h008;
  localparam bit [11:0] APERTURE = 12'h00C;
  localparam bit [11:0] DOSE_LIMIT = 12'h010;
  localparam bit [11:0] MIN_OVERLAP = 12'h014;
  localparam bit [11:0] STATUS = 12'h018;
  localparam bit [11:0] SHOT_COUNT = 12'h01C;
  localparam bit [11:0] VIOLATION_COUNT = 12'h020;
  localparam bit [31:0] ID_VALUE = 32'h41444346;

  typedef struct packed {
    bit [79:0] record;
    int        gap;
    bit        allow_late;
    bit        allow_overflow;
  } offer_t;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    clk_half = 4.1665;
  real    pclk_half = 10.0;
  longint run_limit_ns = 3000000;

  scoreboard sb = new("bench");
  xorshift   stimulus_rng = new(32'h9E3779B9);
  xorshift   ready_rng = new(32'h7F4A7C15);
  xorshift   junk_rng = new(32'h85EBCA6B);

  // input driver
  offer_t offer_queue[$];
  offer_t current;
  bit     have_current = 0;
  bit     presenting = 0;
  int     gap_left = 0;
  bit     took = 0;
  bit     hold_input = 0;
  bit     policy_late = 0;
  bit     policy_overflow = 0;

  // ready policies
  int out_high_percent = 100;
  int out_burst = 1;
  int viol_high_percent = 100;
  int viol_burst = 1;
  int out_left = 0;
  int viol_left = 0;
  bit out_state = 1;
  bit viol_state = 1;
  bit probe_combinational = 0;

  // reset control
  bit     core_reset_want = 1;
  bit     offer_at_release = 0;
  bit     join_presetn_release = 0;
  bit     reset_in_test_mode = 0;
  bit     reset_seen = 0;
  int     reset_low_edges = 0;
  longint core_reset_change_ps = 0;
  longint presetn_change_ps = 0;

  // monitor state
  longint cycle_count = 0;
  longint last_stall = 0;
  bit     previous_rst_n = 0;
  bit     previous_in_valid = 0;
  bit     offer_seen = 0;
  longint offer_cycle = 0;
  bit     previous_in_take = 0;
  bit     previous_out_valid = 0;
  bit     previous_out_take = 0;
  bit [79:0] previous_out_data = 0;
  bit     previous_viol_valid = 0;
  bit     previous_viol_take = 0;
  bit [31:0] previous_viol_data = 0;
  int     stuck_cycles = 0;
  int     quiet_cycles = 0;
  localparam int PATIENCE = 3000;
  longint count_history_ps[$];
  int     count_history[$];

  // register side
  bit     apb_busy = 0;
  int     apb_waits = 0;
  bit     finishing = 0;
  int     region_x = 0;
  int     case_gap = 0;

  // Start each directed case once the one before has left the tree and the cache reads. Back to back, a
  // case's search waits behind the last one's, and the planned timeline then passes its deadlines.
  localparam int CASE_GAP = 40;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void fail(string text);
    sb.fail(text);
  endfunction

  // clocks
  initial begin
    #1;
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(pclk_half);
      pclk = ~pclk;
    end
  end

  // drive the core side at each falling edge, then sample what the next rising edge transfers
  always @(negedge clk) begin
    bit in_take;
    bit out_take;
    bit viol_take;
    longint edge_index;
    longint edge_ps;

    // core reset
    if (core_reset_want && rst_n) begin
      rst_n = 0;
      if (reset_in_test_mode) test_mode = 1;
      core_reset_change_ps = now_ps();
      sb.core_reset();
      count_history_ps.delete();
      count_history.delete();
    end else if (!core_reset_want && !rst_n) begin
      if (join_presetn_release) begin
        presetn = 1;
        presetn_change_ps = now_ps();
        sb.presetn_released(now_ps());
        join_presetn_release = 0;
      end
      rst_n = 1;
      core_reset_change_ps = now_ps();
      sb.core_released(now_ps());
      if (offer_at_release) begin
        hold_input = 0;
        offer_at_release = 0;
      end
    end
    if (!rst_n) reset_low_edges++;
    if (reset_low_edges >= 2) reset_seen = 1;

    // input link
    if (took) begin
      presenting = 0;
      have_current = 0;
      in_valid = 0;
      took = 0;
    end
    if (!presenting && !hold_input) begin
      if (!have_current && offer_queue.size() > 0) begin
        current = offer_queue.pop_front();
        have_current = 1;
        gap_left = current.gap;
      end
      if (have_current) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          presenting = 1;
          in_valid = 1;
          in_data = current.record;
        end
      end
    end
    if (!presenting) in_data = {junk_rng.next(), junk_rng.next(), junk_rng.next()};

    // output readies
    if (out_left <= 0) begin
      out_state = out_high_percent >= 100 ? 1'b1 : ready_rng.chance(out_high_percent);
      out_left = ready_rng.range(1, out_burst);
    end
    out_left--;
    out_ready = out_state;
    if (viol_left <= 0) begin
      viol_state = viol_high_percent >= 100 ? 1'b1 : ready_rng.chance(viol_high_percent);
      viol_left = ready_rng.range(1, viol_burst);
    end
    viol_left--;
    viol_ready = viol_state;

    #0.001;
    cycle_count++;
    edge_index = cycle_count;
    edge_ps = now_ps() + longint'(clk_half * 1000.0);

    // outputs known after reset
    if (reset_seen) begin
      if ($isunknown(in_ready) || $isunknown(out_valid) || $isunknown(viol_valid))
        fail($sformatf("unknown control output at cycle %0d: in_ready %b out_valid %b viol_valid %b",
                       edge_index, in_ready, out_valid, viol_valid));
      if (out_valid === 1'b1 && $isunknown(out_data))
        fail($sformatf("unknown out_data while out_valid at cycle %0d", edge_index));
      if (viol_valid === 1'b1 && $isunknown(viol_data))
        fail($sformatf("unknown viol_data while viol_valid at cycle %0d", edge_index));
      if (!rst_n && (in_ready !== 1'b0 || out_valid !== 1'b0 || viol_valid !== 1'b0))
        fail($sformatf("rst_n asserted but in_ready %b out_valid %b viol_valid %b at cycle %0d",
                       in_ready, out_valid, viol_valid, edge_index));
    end

    // link rules
    if (rst_n && previous_rst_n) begin
      if (previous_out_valid && !previous_out_take &&
          (out_valid !== 1'b1 || out_data !== previous_out_data))
        fail($sformatf("out_valid or out_data changed before the transfer at cycle %0d", edge_index));
      if (previous_viol_valid && !previous_viol_take &&
          (viol_valid !== 1'b1 || viol_data !== previous_viol_data))
        fail($sformatf("viol_valid or viol_data changed before the transfer at cycle %0d", edge_index));
      if (previous_in_take && in_ready === 1'b1)
        fail($sformatf("in_ready high in the cycle after an accepted shot, cycle %0d", edge_index));
      if (in_ready === 1'b1 && !previous_in_valid)
        fail($sformatf("in_ready high although no shot was offered for a full cycle, cycle %0d",
                       edge_index));
    end

    // transfers at the coming edge
    in_take = rst_n && in_valid && in_ready === 1'b1;
    out_take = rst_n && out_valid === 1'b1 && out_ready;
    viol_take = rst_n && viol_valid === 1'b1 && viol_ready;
    if (!(out_ready && viol_ready)) last_stall = edge_index;

    // first edge at which the shot waits at the input
    if (rst_n && in_valid && !offer_seen) begin
      offer_seen = 1;
      offer_cycle = edge_index;
    end
    if (!rst_n || !in_valid) offer_seen = 0;

    if (in_take) begin
      took = 1;
      offer_seen = 0;
      sb.accept(in_data, offer_cycle, edge_index, edge_ps, current.allow_late, current.allow_overflow);
      count_history_ps.push_back(edge_ps);
      count_history.push_back(sb.accepted);
      if (count_history.size() > 4096) begin
        void'(count_history.pop_front());
        void'(count_history_ps.pop_front());
      end
      if (sb.count_shots % 1000 == 0)
        $display("PROGRESS %s: %0d shots accepted at cycle %0d", test_name, sb.count_shots, edge_index);
    end
    if (out_take) begin
      if (out_data[1]) sb.deferred_arrived(out_data, edge_index);
      else sb.first_arrived(out_data, edge_index, last_stall);
    end
    if (viol_take) sb.violation_arrived(viol_data, edge_index);
    sb.process();

    previous_rst_n = rst_n;
    previous_in_valid = in_valid;
    previous_in_take = in_take;
    previous_out_valid = out_valid === 1'b1;
    previous_out_take = out_take;
    previous_out_data = out_data;
    previous_viol_valid = viol_valid === 1'b1;
    previous_viol_take = viol_take;
    previous_viol_data = viol_data;

    // hang and error limits, counting only cycles in which both readies are high
    if (in_take || out_take || viol_take || !rst_n) quiet_cycles = 0;
    else if (out_ready && viol_ready) quiet_cycles++;
    if (!presenting || in_take || !rst_n) stuck_cycles = 0;
    else if (out_ready && viol_ready) stuck_cycles++;
    if (stuck_cycles > PATIENCE && !finishing) begin
      fail($sformatf("input link hangs: shot %s waiting for %0d cycles with both readies high: %s",
                     record_text(in_data), PATIENCE, sb.pending_text()));
      finish_run();
    end
    if (sb.errors >= sb.stop_limit && !finishing) finish_run();

    // in_ready must not follow in_valid or in_data, nor a valid its ready, within the cycle
    if (probe_combinational && rst_n) begin
      logic ready_before;
      logic out_before;
      logic viol_before;
      logic valid_saved;
      logic [79:0] data_saved;
      ready_before = in_ready;
      out_before = out_valid;
      viol_before = viol_valid;
      valid_saved = in_valid;
      data_saved = in_data;

      // toggle the input link alone
      if (!in_valid) begin
        in_valid = 1;
        in_data = {junk_rng.next(), junk_rng.next(), junk_rng.next()};
      end else begin
        in_data = ~in_data;
      end
      #0.001;
      if (in_ready !== ready_before)
        fail($sformatf("in_ready follows in_valid or in_data within a cycle, cycle %0d", edge_index));
      in_valid = valid_saved;
      in_data = data_saved;
      #0.001;

      // toggle the returning readies alone
      out_ready = !out_ready;
      viol_ready = !viol_ready;
      #0.001;
      if (out_valid !== out_before || viol_valid !== viol_before)
        fail($sformatf("out_valid or viol_valid follows a ready within a cycle, cycle %0d", edge_index));
      out_ready = !out_ready;
      viol_ready = !viol_ready;
      #0.001;
    end
  end

  // count of accepted shots at a given time
  function automatic int accepted_at(longint t_ps);
    int n = 0;
    foreach (count_history_ps[i]) if (count_history_ps[i] <= t_ps) n = count_history[i];
    if (count_history_ps.size() > 0 && count_history_ps[0] > t_ps) n = count_history[0] - 1;
    return n;
  endfunction

  // stimulus helpers
  function automatic bit [79:0] shot(int x, int y, int width, int height, int dose, int shape = 0,
                                     int user = 0);
    return make_record(x, y, width, height, dose, shape, user, int'(junk_rng.next() % 8));
  endfunction

  task automatic offer(bit [79:0] record, int gap = 0);
    offer_t o;
    o.record = record;
    o.gap = max2(gap, case_gap);
    case_gap = 0;
    o.allow_late = policy_late;
    o.allow_overflow = policy_overflow;
    offer_queue.push_back(o);
  endtask

  // a shot whose dose check the planned timeline may drop: LATE is accepted, anything else is judged
  task automatic offer_late_ok(bit [79:0] record, int gap = 0);
    offer_t o;
    o.record = record;
    o.gap = max2(gap, case_gap);
    case_gap = 0;
    o.allow_late = 1;
    o.allow_overflow = policy_overflow;
    offer_queue.push_back(o);
  endtask

  // a shot that only prepares the window: its own dose check is left to timing
  task automatic background(bit [79:0] record, int gap = 0);
    offer_t o;
    o.record = record;
    o.gap = max2(gap, case_gap);
    case_gap = 0;
    o.allow_late = 1;
    o.allow_overflow = 1;
    offer_queue.push_back(o);
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_offered();
    while (offer_queue.size() > 0 || have_current) @(posedge clk);
  endtask

  // every record in and judged, and the links quiet
  task automatic drain(string what);
    int quiet = 0;
    wait_offered();
    while (quiet < 64) begin
      @(posedge clk);
      if (sb.settled() && out_valid !== 1'b1 && viol_valid !== 1'b1) quiet++;
      else quiet = 0;
      if (quiet_cycles > PATIENCE) begin
        sb.process(1);
        if (!sb.settled()) begin
          fail($sformatf("%s: records missing after %0d quiet cycles: %s", what, PATIENCE,
                         sb.pending_text()));
          finish_run();
        end
      end
    end
    $display("PROGRESS %s: %s done, %0d shots, cycle %0d", test_name, what, sb.count_shots,
             cycle_count);
  endtask

  // a fresh part of the field, far right of everything before
  function automatic int next_region();
    region_x += 20000;
    if (region_x > 1000000) region_x = 20000;
    case_gap = CASE_GAP;
    return region_x;
  endfunction

  // register side
  task automatic apb_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output longint done_ps,
                              input bit aligned = 0);
    if (!aligned) @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : junk_rng.next();
    @(negedge pclk);
    apb_penable = 1;
    #0.001;

    // wait states only right after presetn is released
    apb_waits = 0;
    for (int waits = 0; apb_pready !== 1'b1; waits++) begin
      if ($isunknown(apb_pready) || now_ps() - presetn_change_ps > 5 * longint'(pclk_half * 2000.0) ||
          waits >= 8) begin
        fail($sformatf("apb_pready %b in the access phase at 0x%03h, %0d ns after presetn was released",
                       apb_pready, address, (now_ps() - presetn_change_ps) / 1000));
        break;
      end
      @(negedge pclk);
      #0.001;
      apb_waits++;
    end
    if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown at 0x%03h", address));
    if (!write && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown at 0x%03h", address));
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(posedge pclk);
    done_ps = now_ps();
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic apb_lock();
    while (apb_busy) @(negedge pclk);
    apb_busy = 1;
  endtask

  function automatic bit limit_address(bit [11:0] address);
    return address[11:2] >= 1 && address[11:2] <= 5;
  endfunction

  function automatic bit status_address(bit [11:0] address);
    return address[11:2] >= 6 && address[11:2] <= 8;
  endfunction

  function automatic bit [31:0] limit_value(bit [11:0] address);
    limits_t m = sb.mirror;
    case (address[11:2])
      0: return ID_VALUE;
      1: return {31'b0, m.cut_enable};
      2: return {4'b0, m.min_height, 4'b0, m.min_width};
      3: return {4'b0, m.max_height, 4'b0, m.max_width};
      4: return {23'b0, m.dose_limit};
      5: return {8'b0, m.min_overlap};
      default: return 0;
    endcase
  endfunction

  function automatic void mirror_write(bit [11:0] address, bit [31:0] value);
    case (address[11:2])
      1: sb.mirror.cut_enable = value[0];
      2: begin
        sb.mirror.min_width = value[11:0];
        sb.mirror.min_height = value[27:16];
      end
      3: begin
        sb.mirror.max_width = value[11:0] | 12'h800;
        sb.mirror.max_height = value[27:16] | 12'h800;
      end
      4: sb.mirror.dose_limit = value[8:0];
      5: sb.mirror.min_overlap = value[23:0];
      default: ;
    endcase
  endfunction

  // the core domain state as the register side must see it
  function automatic int core_state();
    if (!rst_n && now_ps() - core_reset_change_ps > 200000) return 0;
    if (rst_n && now_ps() - core_reset_change_ps > 500000) return 1;
    return 2;
  endfunction

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, input bit aligned = 0);
    bit error;
    bit expect_error;
    bit judge_error;
    longint done_ps;
    longint start_ps;
    int state_before;
    int state_after;
    bit [31:0] expected;

    start_ps = now_ps();
    state_before = core_state();
    apb_transfer(write, address, wdata, rdata, error, done_ps, aligned);
    state_after = core_state();
    judge_error = 1;
    if (address[11:2] > 8) begin
      expect_error = 1;
    end else if (write) begin
      expect_error = !limit_address(address);
    end else if (status_address(address)) begin
      expect_error = state_before == 0;
      judge_error = state_before != 2 && state_before == state_after;
    end else begin
      expect_error = 0;
    end
    if (judge_error && error != expect_error)
      fail($sformatf("APB %s 0x%03h: pslverr %0d, expected %0d", write ? "write" : "read", address,
                     error, expect_error));
    if (!write) begin
      if (address[11:2] > 8 || (judge_error && expect_error)) begin
        if (rdata !== 0) fail($sformatf("APB read 0x%03h with pslverr returned 0x%08h, expected 0", address, rdata));
      end else if (!status_address(address)) begin
        expected = limit_value(address);
        if (rdata !== expected)
          fail($sformatf("APB read 0x%03h returned 0x%08h, expected 0x%08h", address, rdata, expected));
      end else if (address[11:2] == 7 && state_before == 1 && state_after == 1) begin
        int low = accepted_at(start_ps - 1000000);
        int high = sb.accepted;
        if (int'(rdata) < low || int'(rdata) > high)
          fail($sformatf("SHOT_COUNT read 0x%08h, expected between %0d and %0d", rdata, low, high));
      end
    end
    if (write && limit_address(address) && address[11:2] <= 8) begin
      mirror_write(address, wdata);
      sb.add_version(done_ps);
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] ignored;
    apb_lock();
    reg_access(1, address, value, ignored);
    apb_busy = 0;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    apb_lock();
    reg_access(0, address, 0, value);
    apb_busy = 0;
  endtask

  task automatic reg_check(bit [11:0] address);
    bit [31:0] value;
    reg_read(address, value);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h read 0x%08h, expected 0x%08h (mask 0x%08h)", address, value,
                     expected, mask));
  endtask

  // let a limit change reach every later shot
  task automatic settle_limits();
    #(real'(sb.settle_ps) / 1000.0 + 200.0);
  endtask

  // status registers in a quiet state
  task automatic check_quiet_status(string what);
    bit [31:0] value;
    #1000;
    reg_expect(STATUS, 32'h1, 32'h1);
    reg_expect(SHOT_COUNT, sb.accepted);
    reg_read(VIOLATION_COUNT, value);
    if (value != sb.count_violations_since_reset())
      fail($sformatf("%s: VIOLATION_COUNT %0d, expected %0d", what, value,
                     sb.count_violations_since_reset()));
  endtask

  // core reset alone
  task automatic core_reset(int low_cycles, bit read_registers = 0);
    @(posedge clk);
    core_reset_want = 1;
    @(negedge clk);
    #0.01;
    $display("PROGRESS %s: rst_n asserted at cycle %0d", test_name, cycle_count);
    if (read_registers) begin
      bit [31:0] value;
      #300;
      reg_read(STATUS, value);
      reg_read(SHOT_COUNT, value);
      reg_read(VIOLATION_COUNT, value);
      reg_check(DOSE_LIMIT);
      reg_check(MIN_SIZE);
      reg_check(CONTROL);
    end
    while (now_ps() - core_reset_change_ps < longint'(low_cycles) * longint'(clk_half * 2000.0))
      @(posedge clk);
    core_reset_want = 0;
    @(negedge clk);
    #0.01;
    $display("PROGRESS %s: rst_n released at cycle %0d", test_name, cycle_count);
  endtask

  // core reset with test_mode raised at the same edge, where rst_n bypasses its synchronizer
  task automatic core_reset_in_test_mode(int low_cycles);
    reset_in_test_mode = 1;
    @(posedge clk);
    core_reset_want = 1;
    @(negedge clk);
    #0.01;
    $display("PROGRESS %s: rst_n asserted in test mode at cycle %0d", test_name, cycle_count);
    cycles(low_cycles);

    // leave test mode before the release
    @(negedge clk);
    test_mode = 0;
    reset_in_test_mode = 0;
    cycles(4);
    core_reset_want = 0;
    @(negedge clk);
    #0.01;
    $display("PROGRESS %s: rst_n released at cycle %0d", test_name, cycle_count);
  endtask

  // Poll STATUS from the first pclk cycle after a release. Only a core reset may answer with pslverr, and only
  // while its news crosses. READY reads 0 until the core holds the current limits and 1 from then on, so a
  // second transfer of the limits would show as READY falling again.
  task automatic poll_status_after_release(string what, bit core_side, longint release_ps);
    bit [31:0] value;
    bit error;
    longint done_ps;
    int phase = 0;
    int reads = 0;
    longint ready_ps = -1;
    apb_lock();
    while (ready_ps < 0 || now_ps() - ready_ps < 1500000) begin
      apb_transfer(0, STATUS, 0, value, error, done_ps);
      reads++;
      if (error) begin
        if (!core_side || phase > 0)
          fail($sformatf("%s: STATUS answered with pslverr %0d ns after the release", what,
                         (done_ps - release_ps) / 1000));
        else if (done_ps - release_ps > 400000)
          fail($sformatf("%s: STATUS still answers with pslverr %0d ns after rst_n was released", what,
                         (done_ps - release_ps) / 1000));
      end else if (value[0]) begin
        if (phase < 2) ready_ps = done_ps;
        phase = 2;
      end else begin
        if (phase == 2)
          fail($sformatf("%s: READY fell again %0d ns after the release, so the limits crossed twice", what,
                         (done_ps - release_ps) / 1000));
        phase = 1;
      end
      if (ready_ps < 0 && done_ps - release_ps > 20000000) begin
        fail($sformatf("%s: READY not set 20 us after the release", what));
        break;
      end
    end
    apb_busy = 0;
    $display("PROGRESS %s: READY set %0d ns after the release, %0d STATUS reads", test_name,
             (ready_ps - release_ps) / 1000, reads);
  endtask

  // rst_n asserted with test_mode raised and released while test_mode is still high, so that it reaches the
  // core flops at once. The shot queued ahead is offered in the first cycle after the release.
  task automatic core_reset_released_in_test_mode(int low_cycles);
    longint release_ps;
    longint release_cycle;
    reset_in_test_mode = 1;
    hold_input = 1;
    offer_at_release = 1;
    @(posedge clk);
    core_reset_want = 1;
    @(negedge clk);
    #0.01;
    $display("PROGRESS %s: rst_n asserted in test mode at cycle %0d", test_name, cycle_count);
    cycles(low_cycles);
    core_reset_want = 0;
    @(negedge clk);
    #0.01;
    release_ps = core_reset_change_ps;
    release_cycle = cycle_count;
    $display("PROGRESS %s: rst_n released in test mode at cycle %0d", test_name, cycle_count);
    fork
      poll_status_after_release("rst_n released in test mode", 1, release_ps);
      begin
        // Leave test mode once the reset synchronizer has released too. The core cannot hold the limits yet.
        repeat (4) begin
          @(negedge clk);
          #0.01;
          if (in_ready !== 1'b0)
            fail($sformatf("in_ready %b %0d cycles after rst_n was released in test mode, before the core can hold the limits",
                           in_ready, cycle_count - release_cycle));
        end
        test_mode = 0;
        reset_in_test_mode = 0;
        while (in_ready !== 1'b1 && cycle_count - release_cycle < 400) @(negedge clk);
        if (in_ready !== 1'b1) fail("in_ready did not rise within 400 cycles of a release in test mode");
        $display("PROGRESS %s: in_ready rose %0d cycles after the release in test mode", test_name,
                 cycle_count - release_cycle);
      end
    join
  endtask

  // presetn pulsed with test_mode high and no shots offered. With test_mode high presetn reaches the register
  // flops at once, so the access in the first pclk cycle after the release has no wait state.
  task automatic apb_reset_released_in_test_mode(real low_ns);
    bit [31:0] value;
    longint release_ps;
    @(negedge clk);
    test_mode = 1;
    apb_lock();
    presetn = 0;
    presetn_change_ps = now_ps();
    sb.presetn_asserted(now_ps());
    $display("PROGRESS %s: presetn asserted in test mode", test_name);
    #(low_ns);
    @(negedge pclk);
    presetn = 1;
    presetn_change_ps = now_ps();
    release_ps = now_ps();
    sb.presetn_released(now_ps());
    reg_access(0, DOSE_LIMIT, 0, value, 1);
    if (apb_waits != 0)
      fail($sformatf("the access in the first pclk cycle after a release in test mode waited %0d cycles", apb_waits));
    apb_busy = 0;

    // Two pclk edges have passed, so the synchronizer has released as well
    @(negedge pclk);
    test_mode = 0;
    $display("PROGRESS %s: presetn released in test mode, test mode left %0d ns later", test_name,
             (now_ps() - release_ps) / 1000);
    poll_status_after_release("presetn released in test mode", 0, release_ps);
  endtask

  // register side reset alone; the first access follows in the first pclk cycle after release
  task automatic apb_reset(real delay_ns, real low_ns, int first_access);
    bit [31:0] value;
    int shots_before;
    bit offered_throughout;
    apb_lock();
    #(delay_ns);
    presetn = 0;
    presetn_change_ps = now_ps();
    sb.presetn_asserted(now_ps());
    shots_before = sb.count_shots;
    offered_throughout = offer_queue.size() > 100;
    #(low_ns);
    @(negedge pclk);
    // expect shots to flow through a reset of 300 ns or more
    if (offered_throughout && low_ns >= 300.0 && offer_queue.size() > 0 && sb.count_shots - shots_before < 4)
      fail($sformatf("only %0d shots were taken in the %0.0f ns that presetn was low",
                     sb.count_shots - shots_before, low_ns));
    $display("PROGRESS %s: %0d shots taken while presetn was low", test_name, sb.count_shots - shots_before);
    presetn = 1;
    presetn_change_ps = now_ps();
    sb.presetn_released(now_ps());
    case (first_access)
      1: reg_access(0, DOSE_LIMIT, 0, value, 1);
      2: reg_access(1, DOSE_LIMIT, 32'd190, value, 1);
      3: reg_access(0, ID, 0, value, 1);
      default: ;
    endcase
    apb_busy = 0;
  endtask

  // both resets together, released in the same cycle
  task automatic joint_reset(int low_cycles);
    apb_lock();
    @(posedge clk);
    core_reset_want = 1;
    presetn = 0;
    presetn_change_ps = now_ps();
    sb.presetn_asserted(now_ps());
    @(negedge clk);
    #0.01;
    repeat (low_cycles) @(posedge clk);
    join_presetn_release = 1;
    core_reset_want = 0;
    @(negedge clk);
    #0.01;
    apb_busy = 0;
    $display("PROGRESS %s: both resets released at cycle %0d", test_name, cycle_count);
  endtask

  // verdict
  task automatic finish_run();
    finishing = 1;
    sb.process(1);
    sb.summary();
    $display("SUMMARY %s: %0d errors", test_name, sb.errors);
    if (sb.errors > sb.error_limit) $display("SUMMARY %s: only the first %0d errors were printed", test_name, sb.error_limit);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #1;
    wait (finishing == 0);
    #(real'(run_limit_ns));
    if (!finishing) begin
      fail($sformatf("watchdog: %s did not finish within %0d ns: %s", test_name, run_limit_ns,
                     sb.pending_text()));
      finish_run();
    end
  end

  // traffic mixes
  typedef struct packed {
    int bands;
    int band_pitch;
    int jitter;
    int step;
    int width_low;
    int width_high;
    int dose_low;
    int dose_high;
    int tiny_percent;
    int wide_percent;
    int triangle_percent;
    int malformed_percent;
    int jump_percent;
    int field_per_mille;
    int gap_percent;
    int gap_max;
  } mix_t;

  int mix_x = 1000;
  int reuse_gaps[5] = '{0, 3, 10, 30, 60};
  int crowds[4] = '{9, 12, 16, 20};
  int cut_gaps[9] = '{0, 1, 2, 3, 4, 5, 8, 13, 30};

  function automatic mix_t dense_mix();
    mix_t m;
    m.bands = 6;
    m.band_pitch = 5000;
    m.jitter = 1500;
    m.step = 24;
    m.width_low = 150;
    m.width_high = 900;
    m.dose_low = 60;
    m.dose_high = 200;
    m.tiny_percent = 4;
    m.wide_percent = 6;
    m.triangle_percent = 5;
    m.malformed_percent = 2;
    m.jump_percent = 1;
    m.field_per_mille = 3;
    m.gap_percent = 10;
    m.gap_max = 4;
    return m;
  endfunction

  // pairs near every limit, so that the limit set in force shows in the records
  function automatic mix_t sensitive_mix();
    mix_t m;
    m.bands = 12;
    m.band_pitch = 8192;
    m.jitter = 2000;
    m.step = 30;
    m.width_low = 80;
    m.width_high = 700;
    m.dose_low = 90;
    m.dose_high = 200;
    m.tiny_percent = 8;
    m.wide_percent = 8;
    m.triangle_percent = 5;
    m.malformed_percent = 3;
    m.jump_percent = 1;
    m.field_per_mille = 5;
    m.gap_percent = 20;
    m.gap_max = 3;
    return m;
  endfunction

  task automatic mixed_traffic(mix_t m, int count);
    for (int i = 0; i < count; i++) begin
      int x;
      int y;
      int w;
      int h;
      int dose;
      int shape;
      int gap;
      if (stimulus_rng.range(0, 999) < m.field_per_mille) mix_x = stimulus_rng.range(0, 3000);
      else if (stimulus_rng.chance(m.jump_percent)) mix_x += stimulus_rng.range(4000, 30000);
      else mix_x += stimulus_rng.range(0, m.step);
      if (mix_x > 1040000) mix_x = stimulus_rng.range(0, 3000);
      x = mix_x;
      y = stimulus_rng.range(0, m.bands - 1) * m.band_pitch + stimulus_rng.range(0, m.jitter);
      w = stimulus_rng.range(m.width_low, m.width_high);
      h = stimulus_rng.range(m.width_low, m.width_high);
      if (stimulus_rng.chance(m.tiny_percent)) begin
        if (stimulus_rng.chance(60)) w = stimulus_rng.range(0, 9);
        if (stimulus_rng.chance(60)) h = stimulus_rng.range(0, 9);
      end else if (stimulus_rng.chance(m.wide_percent)) begin
        if (stimulus_rng.chance(60)) w = stimulus_rng.range(1800, 4095);
        if (stimulus_rng.chance(60)) h = stimulus_rng.range(1800, 4095);
      end
      shape = 0;
      if (stimulus_rng.chance(m.triangle_percent)) begin
        shape = stimulus_rng.range(1, 4);
        h = w;
      end
      if (stimulus_rng.chance(m.malformed_percent)) begin
        case (stimulus_rng.range(0, 2))
          0: shape = stimulus_rng.range(5, 7);
          1: begin
            shape = stimulus_rng.range(1, 4);
            h = w < 4095 ? w + 1 : w - 1;
          end
          default: begin
            if (h < 2) h = 10;
            y = FIELD_EDGE - h + stimulus_rng.range(1, h - 1);
          end
        endcase
      end
      dose = stimulus_rng.range(m.dose_low, m.dose_high);
      gap = stimulus_rng.chance(m.gap_percent) ? stimulus_rng.range(1, m.gap_max) : 0;
      offer(shot(x, y, w, h, dose, shape, stimulus_rng.range(0, 3)), gap);
    end
  endtask

  // random limit values
  task automatic random_limit_write();
    int pick = stimulus_rng.range(0, 9);
    case (pick)
      0: reg_write(CONTROL, stimulus_rng.chance(75) ? 1 : 0);
      1, 2: reg_write(MIN_SIZE, {4'b0, 12'(stimulus_rng.range(0, 9)), 4'b0, 12'(stimulus_rng.range(0, 9))});
      3, 4: reg_write(APERTURE, {4'b0, 12'(stimulus_rng.range(0, 4095)), 4'b0, 12'(stimulus_rng.range(0, 4095))});
      5, 6, 7: reg_write(DOSE_LIMIT, stimulus_rng.chance(10) ? (stimulus_rng.chance(50) ? 0 : 511) :
                                     stimulus_rng.range(150, 300));
      default: reg_write(MIN_OVERLAP, stimulus_rng.chance(10) ? 0 : stimulus_rng.range(1, 30000));
    endcase
  endtask

  task automatic restore_limits();
    reg_write(CONTROL, 1);
    reg_write(MIN_SIZE, 32'h00040004);
    reg_write(APERTURE, 32'h0FFF0FFF);
    reg_write(DOSE_LIMIT, 32'h100);
    reg_write(MIN_OVERLAP, 1);
  endtask

  // the plan's sustained workload
  task automatic run_workload();
    xorshift draw = new(32'h2545F491);
    int x = 1000;
    real per_kshot;
    policy_late = 1;
    policy_overflow = 0;
    sb.stop_limit = 1000000;
    for (int n = 0; n < 4000; n++) begin
      bit [31:0] r1;
      bit [31:0] r2;
      bit [31:0] r3;
      bit [31:0] r4;
      int y;
      int w;
      int h;
      int shape;
      r1 = draw.next();
      r2 = draw.next();
      r3 = draw.next();
      r4 = draw.next();
      if (n > 0) x = x + int'(r1[4:0]);
      y = int'(r2[5:0]) * 16384 + int'(r2[15:6]);
      w = 128 + int'(r3[8:0]);
      h = 128 + int'(r3[17:9]);
      shape = 0;
      if (r4[9:6] == 0) begin
        shape = 1 + int'(r4[11:10]);
        h = w;
      end
      offer(make_record(x, y, w, h, 80 + int'(r4[5:0]), shape, int'(r4[13:12]), 0), 0);
    end
    drain("workload");
    if (sb.count_shots != 4000) fail($sformatf("workload: %0d shots accepted", sb.count_shots));
    per_kshot = real'(sb.last_accept - sb.first_accept) * 1000.0 / 3999.0;
    $display("PROGRESS workload: %0d cycles from the first acceptance to the last, %0d cuts",
             sb.last_accept - sb.first_accept, sb.count_cut);
    $display("FIGURE cycles_per_kshot %0d", $rtoi(per_kshot + 0.5));
    $display("FIGURE latency_cycles %0d", sb.latency_max);
    $display("FIGURE late_shots %0d", sb.count_reason[LATE - 24]);
  endtask

  // random readies on both output links
  task automatic run_backpressure();
    policy_late = 1;
    policy_overflow = 1;
    reg_write(APERTURE, 32'h08000800);
    settle_limits();
    sb.settle_ps = 40000000;
    probe_combinational = 1;

    $display("PROGRESS backpressure: short stalls on the east link");
    out_high_percent = 50;
    out_burst = 4;
    mixed_traffic(dense_mix(), 700);
    drain("short stalls east");

    $display("PROGRESS backpressure: long stalls on the violation link");
    out_high_percent = 100;
    viol_high_percent = 30;
    viol_burst = 20;
    mixed_traffic(dense_mix(), 700);
    drain("stalls north");

    $display("PROGRESS backpressure: long stalls on both links");
    out_high_percent = 60;
    out_burst = 300;
    viol_high_percent = 60;
    viol_burst = 300;
    mixed_traffic(dense_mix(), 700);
    drain("long stalls");

    $display("PROGRESS backpressure: east link held for 3000 cycles");
    viol_high_percent = 100;
    viol_burst = 1;
    out_high_percent = 0;
    out_burst = 1;
    mixed_traffic(dense_mix(), 600);
    cycles(3000);
    out_high_percent = 100;
    drain("east held");

    $display("PROGRESS backpressure: violation link held for 2000 cycles");
    viol_high_percent = 0;
    mixed_traffic(dense_mix(), 500);
    cycles(2000);
    viol_high_percent = 100;
    drain("north held");

    probe_combinational = 0;
    reg_write(APERTURE, 32'h0FFF0FFF);
  endtask

  // rst_n alone in mid-traffic
  task automatic run_reset_core();
    bit [31:0] value;
    policy_late = 1;
    policy_overflow = 1;

    $display("PROGRESS reset_core: after one limit update");
    reg_write(DOSE_LIMIT, 200);
    settle_limits();
    mixed_traffic(sensitive_mix(), 400);
    wait (sb.accepted >= 120);
    core_reset(20, 1);
    drain("first core reset");
    check_quiet_status("first core reset");

    $display("PROGRESS reset_core: after two limit updates, shot offered in the first cycle");
    reg_write(MIN_SIZE, 32'h00060005);
    settle_limits();
    mixed_traffic(sensitive_mix(), 400);
    wait (sb.accepted >= 150);
    hold_input = 1;
    cycles(2);
    offer_at_release = 1;
    core_reset(15);
    drain("second core reset");
    check_quiet_status("second core reset");

    $display("PROGRESS reset_core: after four updates, with records held on both links");
    reg_write(APERTURE, 32'h0A000B00);
    reg_write(CONTROL, 1);
    settle_limits();
    viol_high_percent = 40;
    viol_burst = 8;
    out_high_percent = 70;
    out_burst = 6;
    mixed_traffic(dense_mix(), 400);
    wait (sb.accepted >= 200);
    core_reset(30);
    out_high_percent = 100;
    viol_high_percent = 100;
    drain("third core reset");
    check_quiet_status("third core reset");

    $display("PROGRESS reset_core: after five updates, reset in the cycle of an acceptance");
    reg_write(MIN_OVERLAP, 400);
    settle_limits();
    mixed_traffic(sensitive_mix(), 300);
    wait (sb.accepted >= 100);
    @(posedge clk);
    while (!(in_valid && in_ready === 1'b1)) @(posedge clk);
    core_reset(3);
    drain("fourth core reset");
    check_quiet_status("fourth core reset");

    $display("PROGRESS reset_core: both resets released in the same cycle");
    reg_write(DOSE_LIMIT, 150);
    settle_limits();
    mixed_traffic(sensitive_mix(), 300);
    wait (sb.accepted >= 100);
    joint_reset(25);
    reg_check(DOSE_LIMIT);
    reg_check(MIN_SIZE);
    reg_check(APERTURE);
    reg_check(MIN_OVERLAP);
    reg_check(CONTROL);
    drain("joint reset");
    settle_limits();
    mixed_traffic(sensitive_mix(), 200);
    drain("after joint reset");
    check_quiet_status("joint reset");

    // In test mode rst_n reaches the core past its synchronizer, and must still clear the links at once
    $display("PROGRESS reset_core: rst_n in test mode, with records held on both links");
    out_high_percent = 0;
    viol_high_percent = 0;
    mixed_traffic(sensitive_mix(), 200);
    wait (out_valid === 1'b1 && viol_valid === 1'b1);
    cycles(20);
    core_reset_in_test_mode(10);
    out_high_percent = 100;
    viol_high_percent = 100;
    drain("core reset in test mode");
    check_quiet_status("core reset in test mode");

    // A shot 3000 wide is split under the current aperture and whole under the reset values, so the first
    // shot after the release shows which limits the core held when in_ready rose
    $display("PROGRESS reset_core: rst_n released in test mode, a shot offered in the first cycle");
    reg_write(APERTURE, 32'h0A000B00);
    settle_limits();
    mixed_traffic(sensitive_mix(), 100);
    drain("before the release in test mode");
    hold_input = 1;
    begin
      int X = next_region();
      case_gap = 0;
      offer(shot(X, 200000, 3000, 200, 120));
    end
    mixed_traffic(sensitive_mix(), 100);
    core_reset_released_in_test_mode(12);
    drain("release in test mode");
    check_quiet_status("release in test mode");
    reg_write(APERTURE, 32'h0FFF0FFF);
    settle_limits();
  endtask

  // presetn alone in mid-traffic, at moments around a limit transfer
  task automatic run_reset_apb();
    real delays[10] = '{0.5, 4.0, 12.0, 21.0, 33.0, 47.0, 66.0, 95.0, 150.0, 400.0};
    policy_late = 1;
    policy_overflow = 1;
    reg_write(DOSE_LIMIT, 180);
    reg_write(MIN_OVERLAP, 300);
    reg_write(APERTURE, 32'h0C000900);
    settle_limits();
    for (int k = 0; k < 10; k++) begin
      $display("PROGRESS reset_apb: presetn %0.1f ns after the last of %0d updates", delays[k],
               k % 2 == 0 ? 2 : 1);
      mixed_traffic(sensitive_mix(), 350);
      cycles(150);
      reg_write(DOSE_LIMIT, k % 2 == 0 ? 170 : 210);
      if (k % 2 == 0) reg_write(MIN_SIZE, 32'h00050006);
      apb_reset(delays[k], 300.0 + 37.0 * k, 1 + k % 3);
      reg_check(CONTROL);
      reg_check(MIN_SIZE);
      reg_check(APERTURE);
      reg_check(DOSE_LIMIT);
      reg_check(MIN_OVERLAP);
      drain($sformatf("register reset %0d", k));
      settle_limits();
      mixed_traffic(sensitive_mix(), 120);
      drain($sformatf("after register reset %0d", k));
      reg_write(DOSE_LIMIT, 180);
      reg_write(MIN_OVERLAP, 300);
      reg_write(APERTURE, 32'h0C000900);
      settle_limits();
    end

    // A short pulse of presetn while the core drains for a set that it has qualified. The request falls and
    // rises again before the grant, so the core must still take the reset values that the new request carries.
    $display("PROGRESS reset_apb: presetn pulse while the core waits to commit a set");
    for (int k = 0; k < 3; k++) begin
      mixed_traffic(sensitive_mix(), 350);
      cycles(150);
      reg_write(DOSE_LIMIT, 210);
      apb_reset(90.0 + 20.0 * k, 30.0, 1);
      reg_check(DOSE_LIMIT);
      drain($sformatf("register reset pulse %0d", k));
      settle_limits();
      mixed_traffic(sensitive_mix(), 120);
      drain($sformatf("after register reset pulse %0d", k));
    end
    check_quiet_status("register resets");

    // No shot may be offered while test_mode is high, and the pieces stored before it are not searched again
    // once a new field starts. Each first shot of the new field covers one of those pieces in another subtree,
    // and the shot after it lies inside it, so a stale piece or a missed neighbor changes the records.
    $display("PROGRESS reset_apb: presetn released in test mode, an access in the first pclk cycle");
    begin
      int X = next_region();
      int Y = 100000;
      policy_late = 0;
      policy_overflow = 0;
      for (int b = 0; b < 8; b++) background(shot(X + b, Y + b * 65536, 400, 200, 100));
      drain("pieces before test mode");
      apb_reset_released_in_test_mode(250.0);
      reg_check(CONTROL);
      reg_check(MIN_SIZE);
      reg_check(DOSE_LIMIT);
      reg_write(DOSE_LIMIT, 150);
      settle_limits();
      for (int b = 0; b < 8; b++) offer(shot(X - 100 + b, Y + b * 65536, 400, 200, 100), CASE_GAP);
      for (int b = 0; b < 8; b++) offer(shot(X - 50 + b, Y + b * 65536 + 50, 300, 100, 100), CASE_GAP);
      drain("new field after test mode");
      policy_late = 1;
      policy_overflow = 1;
    end
    check_quiet_status("release in test mode");
  endtask

  // register map, responses, and limit writes while shots flow
  task automatic run_registers();
    bit [31:0] patterns[4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    bit [11:0] limits[5] = '{CONTROL, MIN_SIZE, APERTURE, DOSE_LIMIT, MIN_OVERLAP};
    bit [11:0] unmapped[8] = '{12'h024, 12'h028, 12'h030, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    bit [11:0] read_only[4] = '{ID, STATUS, SHOT_COUNT, VIOLATION_COUNT};
    policy_late = 1;
    policy_overflow = 1;

    $display("PROGRESS registers: reset values");
    #2000;
    reg_expect(ID, ID_VALUE);
    foreach (limits[i]) reg_check(limits[i]);
    reg_expect(STATUS, 32'h1);
    reg_expect(SHOT_COUNT, 0);
    reg_expect(VIOLATION_COUNT, 0);

    $display("PROGRESS registers: read and write");
    foreach (limits[i]) begin
      foreach (patterns[j]) begin
        reg_write(limits[i], patterns[j]);
        reg_check(limits[i]);
      end
    end
    reg_write(APERTURE, 0);
    reg_expect(APERTURE, 32'h08000800);
    reg_write(APERTURE, 32'hFFFFFFFF);
    reg_expect(APERTURE, 32'h0FFF0FFF);

    $display("PROGRESS registers: error responses");
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFFFFFF);
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], 32'h00000000);
    end
    reg_expect(ID, ID_VALUE);
    foreach (limits[i]) reg_check(limits[i]);
    reg_expect(SHOT_COUNT, 0);

    $display("PROGRESS registers: byte address bits ignored");
    reg_check(12'h005);
    reg_check(12'h00B);
    reg_write(12'h013, 300);
    reg_check(DOSE_LIMIT);
    reg_check(12'h016);
    restore_limits();
    settle_limits();

    $display("PROGRESS registers: READY from a limit write until the core holds the set");
    reg_expect(STATUS, 32'h1, 32'h1);
    reg_write(MIN_OVERLAP, 2);
    reg_expect(STATUS, 32'h0, 32'h1);
    settle_limits();
    reg_expect(STATUS, 32'h1, 32'h1);
    reg_write(MIN_OVERLAP, 1);
    settle_limits();

    $display("PROGRESS registers: limit writes while shots flow");
    mixed_traffic(sensitive_mix(), 1500);
    while (offer_queue.size() > 100) begin
      bit [31:0] value;
      #(real'(stimulus_rng.range(150, 900)));
      random_limit_write();
      if (stimulus_rng.chance(30)) random_limit_write();
      reg_read(SHOT_COUNT, value);
      reg_check(DOSE_LIMIT);
    end
    drain("limit writes");
    restore_limits();
    settle_limits();
    mixed_traffic(sensitive_mix(), 200);
    drain("restored limits");
    check_quiet_status("limit writes");

    $display("PROGRESS registers: access while rst_n is asserted");
    mixed_traffic(sensitive_mix(), 200);
    wait (sb.accepted >= 60);
    @(posedge clk);
    core_reset_want = 1;
    @(negedge clk);
    #300;
    foreach (read_only[i]) reg_check(read_only[i]);
    foreach (limits[i]) reg_check(limits[i]);
    reg_write(DOSE_LIMIT, 222);
    reg_write(MIN_SIZE, 32'h00070003);
    reg_check(DOSE_LIMIT);
    #200;
    core_reset_want = 0;
    @(negedge clk);
    #0.01;
    drain("access during core reset");
    check_quiet_status("access during core reset");
  endtask

  // one overdosed pair per case, giving each cut shape (1 below, 2 above, 4 left, 8 right)
  task automatic cut_shape_case(int mask, int gap);
    int X = next_region();
    int Y = 20000;
    int sx0;
    int sx1;
    int sy0;
    int sy1;
    if ((mask & 4) == 0) begin
      int nx1;
      int ny0;
      int ny1;
      sx0 = X + 100;
      sx1 = X + 699;
      sy0 = Y;
      sy1 = Y + 299;
      nx1 = (mask & 8) != 0 ? sx0 + 299 : sx1 + 50;
      ny0 = (mask & 1) != 0 ? Y + 100 : Y - 50;
      ny1 = (mask & 2) != 0 ? Y + 199 : sy1 + 50;
      background(shot(X + 50, ny0, nx1 - X - 50 + 1, ny1 - ny0 + 1, 150));
      offer(shot(sx0, sy0, sx1 - sx0 + 1, sy1 - sy0 + 1, 150), gap);
    end else begin
      // the overlap starts right of the shot only at a piece left by an earlier cut
      background(shot(X, Y - 100, 400, 600, 100));
      background(shot(X + 200, Y + 100, 600, 100, 200));
      sx0 = X + 300;
      sx1 = (mask & 8) != 0 ? X + 999 : X + 700;
      sy0 = (mask & 1) != 0 ? Y + 50 : Y + 100;
      sy1 = (mask & 2) != 0 ? Y + 250 : Y + 199;
      offer(shot(sx0, sy0, sx1 - sx0 + 1, sy1 - sy0 + 1, 100), gap);
    end
  endtask

  // a pair S = (X+100..X+699, Y..Y+299) and one neighbor box
  task automatic pair_case(int nx0, int ny0, int nx1, int ny1, int neighbor_dose, int shot_dose,
                           int shot_shape = 0, int neighbor_shape = 0, int gap = 0);
    int X = next_region();
    int Y = 30000;
    background(shot(X + nx0, Y + ny0, nx1 - nx0 + 1, ny1 - ny0 + 1, neighbor_dose, neighbor_shape));
    if (shot_shape != 0) offer(shot(X + 100, Y, 300, 300, shot_dose, shot_shape), gap);
    else offer(shot(X + 100, Y, 600, 300, shot_dose), gap);
  endtask

  task automatic run_cuts();
    int X;
    int Y;
    policy_late = 0;
    policy_overflow = 0;

    // Six cut shots fill the cut table, and the last shot waits at the input until the first cut's pieces
    // are in the tree. It reaches the dose checker after that cut's entry has timed out, carrying the entry's
    // own mark, so it saw the pieces and must not be LATE. The case opens the run, because the timing from
    // reset decides which of the three spacings meets that order.
    $display("PROGRESS cuts: a shot whose cut mark equals that of a timed-out table entry");
    for (int rep = 0; rep < 3; rep++) begin
      X = next_region();
      background(shot(X, 900100, 600, 100, 20));
      fillers(X + 1, 8, 600000);
      for (int i = 0; i < 6; i++) background(shot(X + 20 + i, 100000 + i * 16384 + 100, 600, 100, 200));
      for (int i = 0; i < 6; i++) background(shot(X + 100 + i, 100000 + i * 16384, 1000, 300, 100), i == 1 ? 10 + rep : 0);
      offer(shot(X + 110, 900000, 1000, 300, 100), 8);
      drain("timed-out entry");
    end

    $display("PROGRESS cuts: every cut shape, back to back and spaced");
    for (int mask = 0; mask < 16; mask++) begin
      cut_shape_case(mask, 0);
      cut_shape_case(mask, 50);
    end
    drain("cut shapes");

    $display("PROGRESS cuts: slivers and exact minimum pieces");
    pair_case(0, 0, 696, 299, 150, 150);
    pair_case(0, 0, 695, 299, 150, 150);
    pair_case(0, 3, 699, 310, 150, 150);
    pair_case(0, 4, 699, 310, 150, 150);
    pair_case(0, -10, 699, 297, 150, 150);
    pair_case(0, -10, 699, 295, 150, 150);
    drain("slivers");

    // The shot behind meets the refused shot only in its last two columns, so a width that is two units off
    // loses or gains that pair. A cut far off in y just ahead holds the refused shot at the hand-over for its
    // store, and the shot behind then follows it straight into the lanes.
    $display("PROGRESS cuts: the shot right behind a refused cut");
    for (int variant = 0; variant < 3; variant++) begin
      X = next_region();
      Y = 30000;
      background(shot(X, Y - 10, 699, 320, 150));
      background(shot(X + 1, Y + 100000, 400, 100, 200));
      background(shot(X + 2, Y + 100050 - variant * 20, 600, 100 + variant * 40, 100));
      offer(shot(X + 100, Y, 602, 300, 150));
      probe(X + 700, Y + 100, 10, 60);
    end
    drain("shot behind a refused cut");

    $display("PROGRESS cuts: triangles");
    for (int shape = 1; shape <= 4; shape++) pair_case(0, 0, 199, 99, 150, 150, shape);
    pair_case(0, 0, 299, 299, 150, 150, 0, 2);
    pair_case(0, 100, 199, 399, 150, 150, 0, 3);
    drain("triangles");

    $display("PROGRESS cuts: more than one overdosed pair, and ties");
    X = next_region();
    Y = 40000;
    background(shot(X, Y, 200, 100, 150));
    background(shot(X + 50, Y + 200, 350, 100, 150));
    offer(shot(X + 100, Y, 600, 300, 150));
    X = next_region();
    background(shot(X, Y, 200, 100, 150));
    background(shot(X + 10, Y + 200, 190, 100, 150));
    offer(shot(X + 100, Y, 600, 300, 150));
    X = next_region();
    background(shot(X, Y + 200, 200, 100, 150));
    background(shot(X, Y, 200, 100, 150));
    offer(shot(X + 100, Y, 600, 300, 150));
    X = next_region();
    background(shot(X, Y, 200, 100, 150));
    background(shot(X, Y, 150, 200, 150));
    offer(shot(X + 100, Y, 600, 300, 150));
    X = next_region();
    background(shot(X, Y, 200, 100, 150));
    background(shot(X, Y + 100, 200, 100, 140));
    background(shot(X, Y + 200, 300, 60, 130));
    offer(shot(X + 100, Y, 600, 300, 150));
    drain("several pairs");

    $display("PROGRESS cuts: a shot inside the part cut from the shot just ahead");
    foreach (cut_gaps[i]) begin
      X = next_region();
      Y = 50000;
      background(shot(X, Y, 400, 400, 60));
      background(shot(X + 200, Y + 100, 600, 200, 200));
      offer(shot(X + 250, Y + 150, 100, 100, 150), cut_gaps[i]);
    end
    drain("inside the cut-away part");
    sixth_cut_then_inside();

    // Give each shot a band of four slots for its neighbor and pieces, and four cycles more: the window port
    // then has room for its three piece writes and one miss read
    $display("PROGRESS cuts: a run of shots each cut into three rectangles");
    X = next_region();
    for (int i = 0; i < 30; i++) background(shot(X + i, 100000 + i * 8192 + 100, 600, 100, 200));
    for (int i = 0; i < 30; i++) offer(shot(X + 100 + i, 100000 + i * 8192, 1000, 300, 100), 4);
    drain("three-rectangle run");

    $display("PROGRESS cuts: dose and overlap limits");
    pair_case(0, 0, 199, 99, 128, 128);
    pair_case(0, 0, 199, 99, 129, 128);

    // let each group finish with its own limits before the next write
    drain("dose limit 256");
    reg_write(MIN_OVERLAP, 5000);
    settle_limits();
    pair_case(0, 0, 198, 49, 200, 200);
    pair_case(0, 0, 199, 49, 200, 200);
    drain("overlap limit 5000");
    reg_write(MIN_OVERLAP, 1);
    reg_write(DOSE_LIMIT, 0);
    settle_limits();
    pair_case(0, 0, 199, 99, 1, 0);
    pair_case(0, 0, 199, 99, 0, 0);
    drain("dose limit 0");
    reg_write(DOSE_LIMIT, 511);
    settle_limits();
    pair_case(0, 0, 199, 99, 255, 255);
    drain("dose limit 511");
    reg_write(DOSE_LIMIT, 100);
    settle_limits();
    for (int gap = 0; gap <= 60; gap += 60) begin
      X = next_region();
      background(shot(X, 100, 100, 100, 30));
      background(shot(X + 50, 100, 200, 100, 80));
      offer(shot(X + 60, 0, 300, 300, 40), gap);
    end
    drain("dose limits");

    $display("PROGRESS cuts: CUT_ENABLE 0");
    reg_write(CONTROL, 0);
    settle_limits();
    pair_case(0, 0, 199, 99, 90, 90);
    pair_case(0, 100, 699, 199, 90, 90);
    cut_shape_case(11, 0);
    drain("cut disabled");
    reg_write(CONTROL, 1);
    reg_write(DOSE_LIMIT, 256);
    settle_limits();

    $display("PROGRESS cuts: splits");
    reg_write(APERTURE, 32'h0BB80800);
    settle_limits();
    X = next_region();
    for (int i = 0; i < 20; i++)
      offer(shot(X + i * 5, 200000 + i * 8192, 4000 + i * 5, 3001 + i * 50, 100));
    offer(shot(X + 200, 400000, 4095, 3001, 100));
    offer(shot(X + 200, 420000, 2049, 3000, 100));
    offer(shot(X + 200, 440000, 2048, 3001, 100));
    offer(shot(X + 200, 460000, 3001, 100, 100));
    offer(shot(X + 200, 480000, 100, 3003, 100));
    offer(shot(X + 200, 500000, 3000, 3000, 100, 3));
    offer(shot(X + 200, 520000, 2048, 2048, 100, 1));
    offer(shot(X + 200, 540000, 2048, 3000, 150));
    offer(shot(X + 300, 540000, 3000, 300, 150));
    drain("splits");
    cut_behind_held_splits();
    reg_write(APERTURE, 32'h0FFF0FFF);
    settle_limits();

    $display("PROGRESS cuts: minimum sizes");
    pair_case(0, 0, 199, 99, 10, 10);
    X = next_region();
    offer(shot(X, 60000, 3, 50, 50));
    offer(shot(X, 60100, 50, 3, 50));
    offer(shot(X, 60200, 0, 10, 50));
    offer(shot(X, 60300, 10, 0, 50));
    offer(shot(X, 60400, 4, 4, 50));
    offer(shot(X, 60500, 0, 0, 50, 6));
    drain("minimum size 4");
    reg_write(MIN_SIZE, 32'h000A0014);
    settle_limits();
    X = next_region();
    offer(shot(X, 61000, 15, 50, 50));
    offer(shot(X, 61100, 20, 10, 50));
    pair_case(0, 0, 684, 299, 150, 150);
    pair_case(0, 0, 679, 299, 150, 150);
    drain("minimum sizes");
    reg_write(MIN_SIZE, 32'h00040004);
    settle_limits();

    $display("PROGRESS cuts: malformed shots and the field edge");
    X = next_region();
    for (int shape = 5; shape <= 7; shape++) offer(shot(X, 70000 + shape * 1000, 100, 100, 50, shape));
    offer(shot(X, 80000, 100, 101, 50, 2));
    offer(shot(X, FIELD_EDGE - 600 + 1, 100, 600, 50));
    offer(shot(X, FIELD_EDGE - 600, 100, 600, 50));
    offer(shot(FIELD_EDGE - 300, 90000, 300, 100, 50));
    offer(shot(FIELD_EDGE - 300, 90000, 301, 100, 50));
    offer(shot(FIELD_EDGE - 300, 90050, 3000, 100, 250, 0));
    offer(shot(1000, 90000, 300, 100, 250));
    region_x = 1000;
    drain("malformed shots");

    // every shape and refusal met
    for (int mask = 1; mask < 15; mask++)
      if (sb.cut_shapes[mask] == 0) fail($sformatf("cuts: no cut of shape %0d was made", mask));
    for (int i = 0; i < 6; i++)
      if (sb.refusals[i] == 0) fail($sformatf("cuts: no cut refusal of kind %0d was met", i));
  endtask


  // a probe that is undersize reports its neighbor count and largest dose
  task automatic probe(int x, int y, int height, int dose, int gap = 0, bit late_ok = 0);
    if (late_ok) offer_late_ok(shot(x, y, 3, height, dose), gap);
    else offer(shot(x, y, 3, height, dose), gap);
  endtask

  // shots that only evict the cache, far away in y
  task automatic fillers(int x, int count, int y = 700000);
    for (int i = 0; i < count; i++) background(shot(x + i, y + i * 200, 50, 50, 20));
  endtask

  // Move the sweep to a new region with one shot far off in y, then wait out the 32 cycles in which the
  // pieces of the regions before may still be held. The next case's neighbors then take the slots next to
  // the probe's home slot, under the same tree nodes.
  task automatic free_slots(int x);
    background(shot(x, 900000, 50, 50, 20));
    case_gap = CASE_GAP;
  endtask

  // seven or eight neighbors behind fillers, then a probe in one of three forms
  task automatic uncached_case(int X, int count, int variant, bit late_ok);
    int Y = 100000;
    for (int k = 0; k < count; k++) background(shot(X + k, Y + k * 500, 1000, 100, 50 + k));
    fillers(X + 10, 12);
    case (variant)
      0: probe(X + 500, Y, 3600, 60, 0, late_ok);
      1: begin
        if (late_ok) offer_late_ok(shot(X + 500, Y, 100, 3600, 220));
        else offer(shot(X + 500, Y, 100, 3600, 220));
      end
      default: begin
        if (late_ok) offer_late_ok(shot(X + 500, Y + 20, 100, 3700, 220));
        else offer(shot(X + 500, Y + 20, 100, 3700, 220));
      end
    endcase
  endtask

  task automatic cached_case(int X, bit late_ok);
    for (int k = 0; k < 8; k++) background(shot(X + k, 100000 + k * 500, 1000, 100, 50));
    probe(X + 500, 100000, 3600, 60, 0, late_ok);
  endtask

  task automatic run_neighbors();
    int X;
    int Y;
    policy_late = 0;
    policy_overflow = 0;

    $display("PROGRESS neighbors: four old shots in far-apart slots");
    X = 40960;
    background(shot(X, 0, 100, 100, 60));
    for (int part = 0; part < 3; part++) begin
      for (int i = 0; i < 127; i++) background(shot(X, 3600 + part * 127 + i, 10, 1, 20));
      background(shot(X, 1000 * (part + 1), 100, 100, 60 + part));
    end
    for (int i = 0; i < 10; i++) background(shot(X, 3990 + i, 10, 1, 20));

    // The search reads a word for each far-apart subtree at every macro level, past its deadline of age 19
    probe(X + 40, 0, 3500, 70, 0, 1);
    drain("far-apart slots");
    region_x = X + 20000;

    // Without a wait the region before still holds the slots at the probe's home when the neighbors are
    // allocated, because the sweep moves only once a region's first shot waits. The neighbors then land in
    // other subtrees, where the extra search reads and the misses can pass their deadlines, so LATE is
    // accepted in these two cases. They are repeated in free slots below.
    $display("PROGRESS neighbors: seven and eight uncached neighbors, slots left to the sweep");
    for (int count = 7; count <= 8; count++)
      for (int variant = 0; variant < 3; variant++) uncached_case(next_region(), count, variant, 1);
    drain("uncached neighbors");

    $display("PROGRESS neighbors: eight cached neighbors, slots left to the sweep");
    cached_case(next_region(), 1);
    drain("eight cached neighbors");

    // Behind fillers every neighbor misses, and nine reads cannot end by age 26, so LATE is accepted. The
    // cached crowds of nine and twelve must give NEIGHBORS.
    $display("PROGRESS neighbors: more than eight");
    foreach (crowds[c]) begin
      int n = crowds[c];
      int pitch = 4000 / n;
      X = next_region();
      for (int k = 0; k < n; k++) background(shot(X + k, 100000 + k * pitch, 1000, pitch / 2, 50));
      fillers(X + 30, 10);
      if (c % 2 == 0) probe(X + 500, 100000, 4000, 60, 0, 1);
      else offer_late_ok(shot(X + 500, 100000, 200, 4000, 250));
    end
    for (int c = 0; c < 2; c++) begin
      int n = crowds[c];
      int pitch = 4000 / n;
      X = next_region();
      Y = 300000 + c * 65536;
      for (int k = 0; k < n; k++) background(shot(X + k, Y + k * pitch, 1000, pitch / 2, 50));
      if (c == 0) probe(X + 500, Y, 4000, 60);
      else offer(shot(X + 500, Y, 200, 4000, 250));
    end
    drain("crowds");
    reg_write(APERTURE, 32'h08000800);
    settle_limits();
    X = next_region();
    for (int k = 0; k < 9; k++) background(shot(X + k, 100000 + k * 400, 1000, 200, 50));
    offer(shot(X + 500, 100000, 3000, 4000, 250));
    drain("more than eight");
    reg_write(APERTURE, 32'h0FFF0FFF);
    settle_limits();

    $display("PROGRESS neighbors: eight shots in a row, each with eight old neighbors");
    policy_late = 1;
    X = next_region();
    for (int g = 0; g < 8; g++)
      for (int k = 0; k < 8; k++)
        background(shot(X + g * 8 + k, 100000 + g * 40000 + k * 450, 2000, 100, 40 + g));
    fillers(X + 100, 12);
    for (int g = 0; g < 8; g++) probe(X + 600 + g, 100000 + g * 40000, 3600, 50);
    drain("eight in a row");
    policy_late = 0;

    // Eight neighbors and the shot take nine slots, so the search reads at least one extra macro word, and
    // the eighth miss read then starts after age 26, the last that three lanes allow. Seven fit.
    $display("PROGRESS neighbors: seven and eight uncached neighbors in free slots");
    for (int count = 7; count <= 8; count++) begin
      for (int variant = 0; variant < 3; variant++) begin
        X = next_region();
        free_slots(X);
        uncached_case(X, count, variant, count == 8);
      end
    end
    drain("uncached neighbors in free slots");

    $display("PROGRESS neighbors: eight cached neighbors in free slots");
    X = next_region();
    free_slots(X);
    cached_case(X, 0);
    drain("eight cached neighbors in free slots");
    short_of_the_probe();
  endtask


  task automatic run_window();
    int X;
    int full_before;
    bit [31:0] value;

    $display("PROGRESS window: 600 shots at one x");
    policy_late = 0;
    policy_overflow = 0;
    X = 8192;
    full_before = sb.window_full_count;
    for (int k = 0; k < 512; k++) background(shot(X, k * 1500, 100, 100, 10));
    for (int k = 0; k < 88; k++) background(shot(X, k * 1500 + 700, 100, 100, 10));

    // Every node is occupied, and the probe's misses pass the read deadline of the planned timeline
    probe(X, 0, 4000, 10, 0, 1);
    drain("full window");
    if (sb.window_full_count - full_before != 89)
      fail($sformatf("window: %0d shots found the window full, expected 88 and the probe",
                     sb.window_full_count - full_before));
    reg_expect(STATUS, 32'h3);

    $display("PROGRESS window: moving on frees the window");
    X = X + 20000;
    background(shot(X, 0, 100, 100, 10));
    drain("first shot moved on");
    full_before = sb.window_full_count;
    for (int k = 0; k < 20; k++) offer(shot(X + k, 3000 + k * 3000, 200, 100, 10));
    probe(X + 50, 0, 100, 10);
    probe(X + 50, 3000, 3200, 10);
    drain("window freed");
    if (sb.window_full_count - full_before > 0)
      fail($sformatf("window: %0d shots found the window full after it was freed",
                     sb.window_full_count - full_before));
    region_x = X;

    $display("PROGRESS window: slot reuse while cached");
    foreach (reuse_gaps[i]) begin
      int A = (next_region() & ~4095);
      background(shot(A, 300000, 100, 100, 100));
      offer(shot(A + 8192 + 100, 300000, 100, 100, 100), reuse_gaps[i]);
      probe(A + 8192 + 110, 300010, 50, 100);
      offer(shot(A + 8192 + 120, 300020, 60, 60, 200));
      region_x = A + 8192 + 200;
    end
    drain("slot reuse");

    $display("PROGRESS window: one 16-slot range filled and freed");
    X = (next_region() & ~4095) + 4096;
    for (int k = 0; k < 16; k++) background(shot(X, 163840 + k * 2048 + 500, 200, 100, 30));
    for (int k = 0; k < 4; k++) background(shot(X, 163840 + k * 2048 + 1000, 200, 100, 30));

    // Offer each probe once the shots ahead have left the tree. The neighbors of the first probe in each half
    // spill past the range, and its search reads more macro words than the planned timeline allows.
    probe(X + 50, 163840 + 500, 2700, 30, CASE_GAP, 1);
    probe(X + 60, 163840 + 14 * 2048 + 500, 2100, 30, CASE_GAP);
    X = X + 20000;
    probe(X, 163840 + 500, 4000, 30, CASE_GAP);
    for (int k = 0; k < 16; k++) background(shot(X + 10, 163840 + k * 2048 + 800, 200, 100, 30));
    probe(X + 50, 163840 + 500, 2500, 30, CASE_GAP, 1);
    probe(X + 60, 163840 + 15 * 2048, 1000, 30, CASE_GAP);
    drain("16-slot range");
    region_x = X;

    $display("PROGRESS window: a neighbor still needed while the next shot waits far right");
    for (int variant = 0; variant < 4; variant++) begin
      X = next_region();
      background(shot(X, 400000, 300, 100, 100));
      if (variant >= 2) begin
        for (int k = 1; k < 8; k++) background(shot(X + k, 400000 + k * 400, 300, 100, 100));
      end
      if (variant % 2 == 1) fillers(X + 10, 12);

      // eight uncached neighbors pass the read deadline, as in the neighbors run
      probe(X + 200, 400000, 3300, 100, 0, variant == 3);
      background(shot(X + 100000, 400000, 100, 100, 100));
      region_x = X + 100000;
    end
    drain("neighbor needed");

    $display("PROGRESS window: a new field");
    X = next_region();
    offer(shot(X, 500000, 300, 300, 150));
    offer(shot(X + 1000, 500000, 300, 300, 150));
    probe(X, 500000, 300, 150);
    offer(shot(X + 100, 500100, 300, 100, 200));
    offer(shot(X + 50, 500000, 300, 300, 150));
    probe(X + 60, 500000, 300, 150);
    offer(shot(X + 200, 500000, 600, 300, 150));
    offer(shot(X + 300, 500100, 300, 100, 200));
    offer(shot(X + 250, 500000, 600, 300, 200));
    probe(X + 260, 500000, 300, 200);
    drain("new field");
    reg_expect(STATUS, 32'h3);

    // The shots behind the full window may find it full until 32 cycles after the sweep passes it, and the
    // scoreboard judges each of them by that moment. This comes last, because the 512 shots leave wide
    // bounds in the tree nodes that later probes would search.
    $display("PROGRESS window: a full window freed while shots keep coming");
    X = next_region();

    // Take one slot in each group of 64 with a shot that has expired long before the 512 shots reach that
    // slot. A slot kept past its expiry leaves the last of them a full window with 511 pieces held.
    for (int k = 0; k < 8; k++) background(shot(X - 4096 + k, (64 * k + 3) * 2048 + 300, 100, 100, 10));
    for (int k = 0; k < 512; k++) background(shot(X, k * 2048, 100, 100, 10));
    full_before = sb.window_full_count;
    for (int k = 0; k < 60; k++) background(shot(X + 20000 + k, 1000 + k * 8192, 100, 100, 10));
    drain("window freed under traffic");
    $display("PROGRESS window: %0d of the 60 shots behind the full window found it full",
             sb.window_full_count - full_before);
    if (sb.window_full_count == full_before)
      fail("window: no shot behind the 512 stored shots found the window full, so the hold was not tested");
  endtask


  task automatic run_tree();
    int X;
    int Y;
    policy_late = 0;
    policy_overflow = 0;

    // Keep each chain to eight shots, in a region and a band of slots of its own. In a longer one the macro
    // nodes' coarse bounds make every earlier shot a candidate, and the search passes its deadline.
    $display("PROGRESS tree: chains of back-to-back shots, each reported");
    reg_write(CONTROL, 0);
    settle_limits();
    for (int chain = 0; chain < 5; chain++) begin
      X = next_region();
      for (int i = 0; i < 8; i++) offer(shot(X + i, 100000 + chain * 65536 + i * 50, 300, 100, 150));
    end
    for (int chain = 0; chain < 4; chain++) begin
      X = next_region();
      for (int i = 0; i < 8; i++) offer(shot(X + i, 500000 + chain * 65536 + i * 1000, 300, 1500, 150));
    end
    for (int chain = 0; chain < 4; chain++) begin
      X = next_region();
      for (int i = 0; i < 8; i++) offer(shot(X + i * 3, 800000 + chain * 65536 + i * 300, 200, 400, 150));
    end

    $display("PROGRESS tree: bounds widened by the shot just ahead");
    for (int dimension = 0; dimension < 3; dimension++) begin
      for (int place = 0; place < 4; place++) begin
        X = next_region();
        Y = 100000 + place * 70000 + dimension * 3000;
        background(shot(X, Y + 1000, 100, 50, 150));
        case (dimension)
          0: begin
            background(shot(X + 1, Y + 1060, 3000, 40, 150));
            probe(X + 2000, Y + 1070, 10, 150);
          end
          1: begin
            background(shot(X + 1, Y - 1000, 50, 100, 150));
            probe(X + 5, Y - 950, 10, 150);
          end
          default: begin
            background(shot(X + 1, Y + 3000, 50, 100, 150));
            probe(X + 5, Y + 3050, 10, 150);
          end
        endcase
      end
    end
    drain("widened bounds");
    reg_write(CONTROL, 1);
    settle_limits();

    $display("PROGRESS tree: chains of back-to-back cuts");
    for (int chain = 0; chain < 5; chain++) begin
      X = next_region();
      for (int i = 0; i < 8; i++) offer(shot(X + i, 100000 + chain * 65536 + i * 50, 300, 100, 150));
    end
    for (int chain = 0; chain < 5; chain++) begin
      X = next_region();
      for (int i = 0; i < 4; i++)
        offer(shot(X + i * 20, 500000 + chain * 65536 + i * 30, 400, 200, 140 + chain * 4 + i));
    end
    drain("cut chains");

    // Space these shots, which are about the neighbor count. From eight earlier overlaps on, the neighbors
    // fill nine slots or more, the search reads more macro words than the planned timeline allows, and LATE
    // is accepted.
    $display("PROGRESS tree: repeated overlapping shots");
    X = next_region();
    for (int i = 0; i < 12; i++) begin
      if (i >= 8) offer_late_ok(shot(X, 150000, 300, 300, 150), CASE_GAP);
      else offer(shot(X, 150000, 300, 300, 150), CASE_GAP);
    end
    X = next_region();
    for (int i = 0; i < 11; i++) begin
      if (i >= 8) offer_late_ok(shot(X + i, 150000, 300, 300, 100), CASE_GAP);
      else offer(shot(X + i, 150000, 300, 300, 100), CASE_GAP);
    end
    probe(X + 20, 150000, 300, 100, CASE_GAP, 1);
    drain("repeated shots");

    $display("PROGRESS tree: allocation that wraps past the last slot");
    // space the shots: each search reads both ends of the slot range
    X = next_region();
    for (int i = 0; i < 3; i++) background(shot(X, 1046600, 100, 100, 50), CASE_GAP);
    probe(X + 10, 1046550, 200, 50, CASE_GAP);
    drain("wrap");

    $display("PROGRESS tree: far edges across a multiple of 65536");
    X = 65536 * 7 - 100;
    background(shot(X, 100000, 200, 100, 50));
    probe(X + 150, 100000, 100, 50);
    offer(shot(X + 160, 100020, 3000, 50, 60));
    probe(X + 2900, 100030, 20, 60);
    drain("x edges");
    region_x = X + 20000;
  endtask

  task automatic run_random();
    mix_t m = sensitive_mix();
    policy_late = 1;
    policy_overflow = 1;
    sb.settle_ps = 30000000;
    probe_combinational = 1;
    for (int segment = 0; segment < 6; segment++) begin
      m.bands = stimulus_rng.range(2, 16);
      m.band_pitch = stimulus_rng.range(2000, 60000);
      m.jitter = stimulus_rng.range(0, 2000);
      m.step = stimulus_rng.range(1, 60);
      m.width_low = stimulus_rng.range(20, 300);
      m.width_high = m.width_low + stimulus_rng.range(50, 1500);
      m.dose_low = stimulus_rng.range(0, 150);
      m.dose_high = m.dose_low + stimulus_rng.range(10, 105);
      m.gap_percent = stimulus_rng.range(0, 40);
      m.gap_max = stimulus_rng.range(1, 20);
      out_high_percent = stimulus_rng.chance(30) ? 100 : stimulus_rng.range(30, 95);
      out_burst = stimulus_rng.range(1, 60);
      viol_high_percent = stimulus_rng.chance(30) ? 100 : stimulus_rng.range(20, 95);
      viol_burst = stimulus_rng.range(1, 60);
      $display("PROGRESS random: segment %0d, %0d bands, step %0d, doses %0d..%0d, out %0d%%, viol %0d%%",
               segment, m.bands, m.step, m.dose_low, m.dose_high, out_high_percent, viol_high_percent);
      mixed_traffic(m, 500);
      while (offer_queue.size() > 50) begin
        #(real'(stimulus_rng.range(300, 3000)));
        random_limit_write();
        if (stimulus_rng.chance(20)) random_limit_write();
      end
      if (seed % 2 == 0 && segment == 2) core_reset(stimulus_rng.range(2, 40));
      if (seed % 2 == 0 && segment == 4) apb_reset(stimulus_rng.range(0, 100), 250.0, 3);
      drain($sformatf("segment %0d", segment));
    end
    out_high_percent = 100;
    viol_high_percent = 100;
    probe_combinational = 0;
  endtask

  // Four four-way splits and a cut that leaves one piece wait while the east link is held up. Once it
  // moves, the cut reaches re-fracture long past the age for a store request, while the deferred pieces
  // of two splits are still there. A cut with no deferred piece still goes out at once and is not LATE.
  task automatic cut_behind_held_splits();
    int X = next_region();
    $display("PROGRESS cuts: a one-piece cut behind four-way splits, with the east link held");
    background(shot(X, 300000, 600, 400, 200));
    drain("neighbor of the held cut");
    out_high_percent = 0;
    for (int i = 0; i < 4; i++) offer(shot(X + 1 + i, 500000 + i * 20000, 4000, 3001, 100));
    offer(shot(X + 100, 300000, 1000, 400, 100));
    wait_offered();
    cycles(30);
    out_high_percent = 100;
    drain("one-piece cut behind held splits");
  endtask

  // The table's sixth entry must serve a shot inside the part cut from its cut shot, two shots behind it,
  // which takes the cut's pieces from the entry. Each cut leaves one piece, so that the six stores leave
  // that shot time for its correction.
  task automatic sixth_cut_then_inside();
    int X = next_region();
    int Y = 100000 + 5 * 16384;
    $display("PROGRESS cuts: six cuts in a row, then a shot inside the part cut from the sixth");
    fillers(X + 1, 8, 600000);
    for (int i = 0; i < 6; i++) background(shot(X + 20 + i, 100000 + i * 16384 - 50, 600, 400, 200));
    for (int i = 0; i < 6; i++) background(shot(X + 100 + i, 100000 + i * 16384, 1000, 300, 100));
    background(shot(X + 200, 900000, 50, 50, 20));
    probe(X + 300, Y + 120, 40, 20);
    drain("sixth cut");
  endtask

  // Eight cached neighbors fill the cache. A ninth stored shot, whose far x edge lies 121 units left of the
  // probe, shares a level-8 node with the first of them, so the probe's search names it and its record comes
  // from a window read. No neighbor overlaps it in y, so none keeps it in the cache. Its near edge lies on a
  // multiple of 256. The read record must not count as a ninth neighbor.
  task automatic short_of_the_probe();
    int X = next_region();
    int S;
    $display("PROGRESS neighbors: eight cached neighbors and a read record that ends just short of the probe");
    free_slots(X);
    S = (X + 1024) & ~255;
    background(shot(S, 100200, 300, 100, 10));
    for (int k = 0; k < 8; k++) background(shot(S + 1 + k, 100000 + k * 500, 1000, 100, 50));
    probe(S + 420, 100000, 3600, 60);
    drain("record just short of the probe");
  endtask

  // run selection
  initial begin : main
    string period_text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%s", period_text)) clk_half = period_text.atoreal() / 2.0;
    sb.name = test_name;
    stimulus_rng = new(32'h9E3779B9 ^ 32'(seed));
    ready_rng = new(32'h7F4A7C15 ^ 32'(seed * 7));
    junk_rng = new(32'h85EBCA6B ^ 32'(seed * 13));
    $display("PROGRESS %s: seed %0d, clk period %0.3f ns", test_name, seed, clk_half * 2.0);

    // both resets from the start
    presetn = 0;
    sb.presetn_asserted(0);
    #100;
    @(negedge pclk);
    presetn = 1;
    presetn_change_ps = now_ps();
    sb.presetn_released(now_ps());
    cycles(12);
    core_reset_want = 0;
    @(negedge clk);
    #0.01;

    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "registers": run_registers();
      "cuts": run_cuts();
      "neighbors": run_neighbors();
      "window": run_window();
      "tree": run_tree();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain("end of run");
    finish_run();
  end

endmodule
