// Aquifer-DCF directed testbench
`timescale 1ns/1ps

module directed_tb;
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
  logic        out_ready = 1;
  wire  [79:0] out_data;
  wire         viol_valid;
  logic        viol_ready = 1;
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
  localparam bit [11:0] MIN_SIZE = 12'h008;
  localparam bit [11:0] APERTURE = 12'h00C;
  localparam bit [11:0] DOSE_LIMIT = 12'h010;
  localparam bit [11:0] STATUS = 12'h018;

  // reason masks of bits 31 to 24
  localparam bit [7:0] REASON_UNDERSIZE = 8'h01;
  localparam bit [7:0] REASON_OVERDOSE = 8'h08;
  localparam bit [7:0] REASON_WINDOW_FULL = 8'h20;
  localparam bit [7:0] REASON_LATE = 8'h40;

  localparam int MAX_SHOTS = 1024;
  localparam int MAX_PIECES = 8;
  localparam int SHOWN = 4;

  typedef struct packed {
    bit [79:0] record;
    int        gap;
  } offer_t;

  // run settings
  string  test_name = "";
  real    clk_half = 4.1665;
  real    pclk_half = 10.0;
  longint run_limit_ns = 200000;
  int     errors = 0;
  bit     check_latency = 0;
  string  case_name = "";

  // input driver
  offer_t offers[$];
  offer_t current;
  bit     presenting = 0;
  bit     gap_loaded = 0;
  int     gap_left = 0;
  bit     took = 0;

  // shot table of the current case, indexed by sequence number
  int        accepted = 0;
  int        firsts = 0;
  bit [79:0] shot_record [MAX_SHOTS];
  longint    accept_cycle [MAX_SHOTS];
  longint    leave_cycle [MAX_SHOTS];
  int        piece_count [MAX_SHOTS];
  bit [79:0] piece_data [MAX_SHOTS][MAX_PIECES];
  bit        has_violation [MAX_SHOTS];
  bit [31:0] violation [MAX_SHOTS];
  int        open_shots[$];
  int        latency_misses = 0;
  int        latency_worst = 0;
  longint    cycle_count = 0;
  longint    release_cycle = 0;
  longint    last_transfer = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s: %s", test_name, text);
  endfunction

  function automatic string box_text(bit [79:0] r);
    return $sformatf("(%0d, %0d, %0d x %0d)", rec_x(r), rec_y(r), rec_w(r), rec_h(r));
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

  // forget the shots of the case before
  function automatic void clear_table();
    accepted = 0;
    firsts = 0;
    open_shots.delete();
    latency_misses = 0;
    latency_worst = 0;
  endfunction

  // record of the first open shot whose box holds the piece
  function automatic int owner_of_piece(bit [79:0] r);
    foreach (open_shots[i]) begin
      bit [79:0] s = shot_record[open_shots[i]];
      if (rec_x(r) >= rec_x(s) && rec_x(r) + rec_w(r) <= rec_x(s) + rec_w(s) &&
          rec_y(r) >= rec_y(s) && rec_y(r) + rec_h(r) <= rec_y(s) + rec_h(s))
        return i;
    end
    return open_shots.size() > 0 ? 0 : -1;
  endfunction

  function automatic void first_arrived(bit [79:0] r, longint cycle);
    int index = firsts;
    int latency;
    if (index >= accepted || index >= MAX_SHOTS) begin
      fail($sformatf("%s: first record %s with no accepted shot left in the table", case_name, box_text(r)));
      return;
    end
    piece_data[index][0] = r;
    piece_count[index] = 1;
    leave_cycle[index] = cycle;
    firsts++;
    if (r[0]) open_shots.push_back(index);
    latency = int'(cycle - accept_cycle[index]);
    if (latency > latency_worst) latency_worst = latency;
    if (check_latency && latency > LATENCY_BOUND) begin
      latency_misses++;
      if (latency_misses <= 8)
        fail($sformatf("%s: shot %0d %s accepted at cycle %0d left at %0d, %0d cycles after acceptance, bound %0d",
                       case_name, index, box_text(shot_record[index]), accept_cycle[index], cycle, latency,
                       LATENCY_BOUND));
    end
  endfunction

  function automatic void deferred_arrived(bit [79:0] r);
    int position = owner_of_piece(r);
    int index;
    if (position < 0) begin
      fail($sformatf("%s: deferred record %s with no shot that expects pieces", case_name, box_text(r)));
      return;
    end
    index = open_shots[position];

    // deferred records leave in shot order, so the shots ahead of the owner are complete
    for (int i = 0; i < position; i++) void'(open_shots.pop_front());
    if (piece_count[index] < MAX_PIECES) piece_data[index][piece_count[index]] = r;
    piece_count[index]++;
  endfunction

  function automatic void violation_arrived(bit [31:0] v);
    int index = int'(v[23:12]);
    if (index >= accepted) begin
      fail($sformatf("%s: violation record for shot %0d, %0d accepted: %s", case_name, index, accepted,
                     violation_text(v)));
      return;
    end
    if (has_violation[index])
      fail($sformatf("%s: second violation record for shot %0d: %s", case_name, index, violation_text(v)));
    has_violation[index] = 1;
    violation[index] = v;
  endfunction

  // drive at each falling edge, then note what the next rising edge transfers
  always @(negedge clk) begin
    bit in_take;
    bit out_take;
    bit viol_take;

    // input link
    if (took) begin
      presenting = 0;
      in_valid = 0;
      took = 0;
    end
    if (!presenting && offers.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = offers[0].gap;
        gap_loaded = 1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        current = offers.pop_front();
        gap_loaded = 0;
        presenting = 1;
        in_valid = 1;
        in_data = current.record;
      end
    end
    if (!presenting) in_data = 0;

    #0.001;
    cycle_count++;
    in_take = rst_n && in_valid && in_ready === 1'b1;
    out_take = rst_n && out_valid === 1'b1 && out_ready;
    viol_take = rst_n && viol_valid === 1'b1 && viol_ready;
    if (in_take) begin
      took = 1;
      if (accepted < MAX_SHOTS) begin
        shot_record[accepted] = in_data;
        accept_cycle[accepted] = cycle_count;
        piece_count[accepted] = 0;
        has_violation[accepted] = 0;
        violation[accepted] = 0;
      end
      accepted++;
    end
    if (out_take) begin
      if (out_data[1]) deferred_arrived(out_data);
      else first_arrived(out_data, cycle_count);
    end
    if (viol_take) violation_arrived(viol_data);
    if (out_take || viol_take) last_transfer = cycle_count;
  end

  // watchdog
  initial begin : watchdog
    #1;
    #(real'(run_limit_ns) - 1.0);
    fail($sformatf("watchdog: %s did not finish within %0d ns, case %s, %0d shots accepted, %0d first records",
                   test_name, run_limit_ns, case_name, accepted, firsts));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic offer(int x, int y, int width, int height, int dose, int gap = 0, int user = 0);
    offer_t o;
    o.record = make_record(x, y, width, height, dose, 0, user, 0);
    o.gap = gap;
    offers.push_back(o);
  endtask

  // every offered shot taken, every record out and both links quiet
  task automatic wait_left(string what);
    longint start = cycle_count;
    int quiet = 0;
    while (offers.size() > 0 || presenting || quiet < 16) begin
      @(posedge clk);
      if (offers.size() == 0 && !presenting && firsts >= accepted && out_valid !== 1'b1 && viol_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if (cycle_count - start > 5000) begin
        fail($sformatf("%s: %s: still waiting after 5000 cycles, %0d offers left, %0d accepted, %0d first records",
                       case_name, what, offers.size(), accepted, firsts));
        finish_run();
      end
    end
  endtask

  // every offered shot taken and every record out, then the given cycles after the last record left, without
  // the 16 quiet cycles of wait_left
  task automatic wait_records_left(string what, int gap);
    longint start = cycle_count;
    while (offers.size() > 0 || presenting || firsts < accepted || out_valid === 1'b1 || viol_valid === 1'b1) begin
      @(posedge clk);
      if (cycle_count - start > 5000) begin
        fail($sformatf("%s: %s: still waiting after 5000 cycles, %0d offers left, %0d accepted, %0d first records",
                       case_name, what, offers.size(), accepted, firsts));
        finish_run();
      end
    end
    while (cycle_count < last_transfer + gap) @(posedge clk);
  endtask

  // the given cycles after the last record left
  task automatic wait_after_left(string what, int gap);
    wait_left(what);
    while (cycle_count < last_transfer + gap) @(posedge clk);
  endtask

  // register side, driven at falling pclk edges
  task automatic apb_setup(bit write, bit [11:0] address, bit [31:0] wdata);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'h0;
  endtask

  // access phase from the falling edge, ending at the next rising edge with pready high
  task automatic apb_access(output bit [31:0] rdata, output bit error);
    int waits = 0;
    apb_penable = 1;
    #0.001;
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 8) begin
        fail($sformatf("apb_pready %b in the access phase at 0x%03h", apb_pready, apb_paddr));
        break;
      end
      @(negedge pclk);
      #0.001;
    end
    rdata = apb_prdata;
    error = apb_pslverr === 1'b1;
    @(posedge pclk);
  endtask

  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  task automatic reg_transfer(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
    @(negedge pclk);
    apb_setup(write, address, wdata);
    @(negedge pclk);
    apb_access(rdata, error);
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value);
    bit [31:0] ignored;
    bit error;
    reg_transfer(1, address, value, ignored, error);
    if (error) fail($sformatf("%s: APB write 0x%08h to 0x%03h answered with pslverr", case_name, value, address));
  endtask

  // poll READY until the core holds the current limits
  task automatic wait_status_ready(string what);
    bit [31:0] value;
    bit error;
    for (int reads = 0; reads < 400; reads++) begin
      reg_transfer(0, STATUS, 0, value, error);
      if (!error && value[0]) return;
    end
    fail($sformatf("%s: %s: STATUS.READY still 0 after 400 reads", case_name, what));
    finish_run();
  endtask

  // limit write, then wait until the core has taken the set
  task automatic set_limit(bit [11:0] address, bit [31:0] value);
    reg_write(address, value);
    #400;
    wait_status_ready($sformatf("write of 0x%08h to 0x%03h", value, address));
  endtask

  // both resets, limits at their reset values, tables cleared
  task automatic fresh_start(string name, bit wait_ready = 1);
    case_name = name;
    offers.delete();
    @(negedge clk);
    in_valid = 0;
    presenting = 0;
    gap_loaded = 0;
    took = 0;
    rst_n = 0;
    presetn = 0;
    clear_table();
    cycles(10);
    @(negedge pclk);
    presetn = 1;
    cycles(8);
    @(negedge clk);
    rst_n = 1;
    release_cycle = cycle_count;
    if (wait_ready) wait_status_ready("release of both resets");
    $display("PROGRESS %s: %s starts at cycle %0d", test_name, case_name, cycle_count);
  endtask

  // expected records of one shot as (x, y, width, height) groups, and its violation record
  task automatic expect_shot(int index, string label, int boxes[$], bit [7:0] reasons, int neighbors = 0,
                             int dose = 0);
    string seen = "";
    string wanted = "";
    bit same;
    int count = boxes.size() / 4;
    if (index >= accepted || index >= firsts) begin
      fail($sformatf("%s: %s (shot %0d) has no first record", case_name, label, index));
      return;
    end
    for (int i = 0; i < piece_count[index] && i < MAX_PIECES; i++)
      seen = {seen, i > 0 ? " " : "", box_text(piece_data[index][i])};
    for (int i = 0; i < count; i++)
      wanted = {wanted, i > 0 ? " " : "", $sformatf("(%0d, %0d, %0d x %0d)", boxes[4 * i], boxes[4 * i + 1],
                                                    boxes[4 * i + 2], boxes[4 * i + 3])};
    same = piece_count[index] == count;
    for (int i = 0; same && i < count; i++) begin
      bit [79:0] r = piece_data[index][i];
      same = rec_x(r) == boxes[4 * i] && rec_y(r) == boxes[4 * i + 1] && rec_w(r) == boxes[4 * i + 2] &&
             rec_h(r) == boxes[4 * i + 3];
    end
    if (!same) fail($sformatf("%s: %s left as %s, expected %s", case_name, label, seen, wanted));

    if (reasons == 0) begin
      if (has_violation[index])
        fail($sformatf("%s: %s reported %s, expected no violation record", case_name, label,
                       violation_text(violation[index])));
    end else if (!has_violation[index]) begin
      fail($sformatf("%s: %s has no violation record, expected reasons 0x%02h neighbors %0d dose %0d", case_name,
                     label, reasons, neighbors, dose));
    end else if (violation[index][31:24] != reasons || int'(violation[index][11:8]) != neighbors ||
                 int'(violation[index][7:0]) != dose) begin
      fail($sformatf("%s: %s reported %s, expected neighbors %0d dose %0d reasons 0x%02h", case_name, label,
                     violation_text(violation[index]), neighbors, dose, reasons));
    end
    $display("PROGRESS %s: %s: %s left as %s%s", test_name, case_name, label, seen,
             has_violation[index] ? {", ", violation_text(violation[index])} : ", no violation record");
  endtask

  // shots that must be dose-checked, so none is LATE
  task automatic expect_checked(int low, int high, string what);
    int late = 0;
    for (int i = low; i <= high && i < accepted; i++) begin
      if (has_violation[i] && violation[i][LATE]) begin
        late++;
        if (late <= SHOWN)
          fail($sformatf("%s: %s: shot %0d %s left LATE: %s", case_name, what, i, box_text(shot_record[i]),
                         violation_text(violation[i])));
      end
    end
    if (late > 0) fail($sformatf("%s: %s: %0d of %0d shots LATE, expected none", case_name, what, late,
                                 high - low + 1));
  endtask

  // cycles a shot between acceptances, over the whole run and in steady state
  task automatic expect_rate(int low, int high, real bound, string what);
    int steady = low + 1;
    real whole;
    real rate;
    if (low >= firsts) begin
      fail($sformatf("%s: %s: shot %0d never left, so no steady state can be measured", case_name, what, low));
      return;
    end
    whole = real'(accept_cycle[high] - accept_cycle[low]) / real'(high - low);

    // Start the steady state at the first shot accepted after the run's first shot has left. That shot's
    // lookup and window reads are over by then, so every neighbor of the run is cached.
    while (steady < high && accept_cycle[steady] <= leave_cycle[low]) steady++;
    if (2 * (high - steady) < high - low) begin
      fail($sformatf("%s: %s: steady state from shot %0d, less than half of shots %0d to %0d", case_name, what,
                     steady, low, high));
      return;
    end
    rate = real'(accept_cycle[high] - accept_cycle[steady]) / real'(high - steady);
    $display("PROGRESS %s: %s: %s: %0.3f cycles a shot over shots %0d to %0d, %0.3f in steady state over shots %0d to %0d",
             test_name, case_name, what, whole, low, high, rate, steady, high);
    if (rate > bound)
      fail($sformatf("%s: %s: %0.3f cycles a shot in steady state, expected at most %0.1f", case_name, what, rate,
                     bound));
  endtask

  // first records of a case within the latency bound
  task automatic latency_summary();
    if (latency_misses > 0)
      fail($sformatf("%s: %0d first records past %0d cycles, worst %0d", case_name, latency_misses, LATENCY_BOUND,
                     latency_worst));
    $display("PROGRESS %s: %s: worst first-record latency %0d cycles over %0d shots", test_name, case_name,
             latency_worst, accepted);
  endtask

  // Cut table entry: a shot handed over while an earlier store is unanswered must not change that store
  task automatic run_store_cut_entry();
    fresh_start("seven shots and a small one");
    offer(2956, 5014, 198, 20, 229);
    offer(2975, 5280, 146, 102, 222);
    offer(2992, 5242, 200, 36, 130);
    offer(2994, 5080, 105, 188, 180);
    offer(3005, 5102, 112, 89, 179);
    offer(3022, 5104, 149, 97, 165);
    offer(3024, 5009, 71, 67, 134);
    offer(3030, 5192, 10, 5, 245, 7);
    wait_left("S7");
    expect_shot(7, "S7", '{3030, 5192, 10, 5}, REASON_OVERDOSE, 1, 255);
    expect_checked(7, 7, "S7");

    fresh_start("26 shots ending in S");
    offer(1375, 360723, 110, 95, 108);
    offer(1375, 360609, 110, 173, 199, 2);
    offer(1377, 360722, 125, 30, 165, 1);
    offer(1377, 360656, 46, 177, 127);
    offer(1395, 321035, 103, 191, 109);
    offer(1397, 321030, 170, 201, 167);
    offer(1397, 321002, 76, 77, 222);
    offer(1398, 321032, 114, 87, 248);
    offer(1400, 320937, 82, 142, 242, 19);
    offer(1435, 767168, 121, 81, 210, 5);
    offer(1435, 767142, 22, 33, 153, 12);
    offer(1438, 767215, 73, 74, 112, 12);
    offer(1438, 767136, 39, 109, 231, 10);
    offer(1449, 361817, 77, 53, 162);
    offer(1450, 361934, 25, 100, 195);
    offer(1451, 361908, 20, 93, 194);
    offer(1451, 361923, 46, 55, 253, 12);
    offer(1453, 361853, 106, 84, 186, 8);
    offer(1463, 836624, 207, 194, 180, 2);
    offer(1464, 836623, 155, 89, 133);
    offer(1465, 836618, 159, 128, 244);
    offer(1467, 295910, 174, 169, 131);
    offer(1467, 295937, 65, 112, 204, 1);
    offer(1468, 295978, 151, 154, 219);
    offer(1470, 295911, 133, 29, 162);
    offer(1471, 295993, 176, 172, 233, 23);
    wait_left("S");
    expect_shot(25, "S", '{1471, 296079, 176, 86, 1641, 295993, 6, 86}, REASON_OVERDOSE, 3, 255);
    expect_checked(25, 25, "S");
  endtask

  // Suspect pair: a store answer of an earlier shot must not drop the pair with the shot just ahead
  task automatic run_suspect_pair();
    fresh_start("P behind N1 and N2");
    set_limit(MIN_SIZE, 32'h000A0005);
    set_limit(DOSE_LIMIT, 188);
    offer(9788, 187332, 30, 76, 226);
    offer(9789, 187340, 126, 188, 121);
    offer(9789, 187292, 36, 191, 129);
    offer(9790, 187268, 148, 113, 208, 3);
    offer(9809, 789959, 18, 81, 183);
    offer(9810, 789864, 22, 183, 108);
    offer(9812, 789875, 142, 198, 215, 4);
    wait_left("P");
    expect_shot(6, "P", '{9812, 790047, 142, 26, 9832, 789875, 122, 172}, REASON_OVERDOSE, 2, 255);
    expect_checked(6, 6, "P");

    // Each cut shot waits for the store of the one ahead, so the ages grow along the row. B's cut is given up
    // while the store of the shot ahead runs, so B leaves LATE and is stored whole. P, just behind B, holds
    // its pair with B aside until that store answers.
    fresh_start("P inside B, whose cut is given up behind a running store");
    set_limit(DOSE_LIMIT, 200);

    // bases of the cut shots, A last
    offer(1000, 10100, 100, 100, 150);
    offer(1000, 20100, 100, 100, 150);
    offer(1000, 30100, 100, 100, 150);
    offer(1000, 40100, 100, 100, 150);
    offer(1000, 50100, 100, 100, 150);
    offer(1000, 60100, 100, 100, 150);
    offer(1000, 70100, 100, 100, 150);
    offer(1000, 80100, 100, 100, 150);
    offer(1000, 90100, 100, 100, 150);
    offer(1000, 100100, 100, 100, 150);

    // shots cut against their bases, B last
    offer(1050, 10100, 100, 100, 100, 20);
    offer(1050, 20100, 100, 100, 100, 1);
    offer(1050, 30100, 100, 100, 100, 2);
    offer(1050, 40150, 100, 100, 100);
    offer(1050, 50000, 100, 300, 100);
    offer(1050, 60100, 100, 100, 100);
    offer(1050, 70000, 100, 300, 100, 2);
    offer(1050, 80100, 100, 100, 100);
    offer(1050, 90000, 100, 300, 100);
    offer(1050, 100100, 100, 100, 100);
    offer(1090, 100150, 30, 30, 150, 4);
    wait_left("P");
    $display("PROGRESS %s: %s: B reported %s", test_name, case_name,
             has_violation[19] ? violation_text(violation[19]) : "nothing");
    expect_shot(20, "P", '{1090, 100150, 30, 30}, REASON_OVERDOSE, 2, 255);
    expect_checked(20, 20, "P");
  endtask

  // Suspect pair, first input with a LATE shot ahead. B is checked here and cut into three pieces once the
  // store ahead has answered, and B's answer comes at P's age 30, the correction deadline, so P leaves LATE.
  // One store at a time and two cycles for a three-piece answer force that, and the specification allows it.
  task automatic run_suspect_pair_late_ahead();
    fresh_start("P inside a LATE shot");
    set_limit(APERTURE, 32'h0A000C00);
    set_limit(DOSE_LIMIT, 200);
    offer(1782, 426556, 2092, 593, 224, 0, 0);
    offer(3742, 468212, 626, 2485, 9, 20, 1);
    offer(3747, 777259, 182, 2408, 74, 5, 3);
    offer(3761, 777305, 105, 67, 193, 8, 3);
    offer(3764, 777305, 42, 100, 156, 0, 3);
    offer(3764, 777265, 52, 21, 198, 2, 3);
    offer(3776, 777315, 27, 144, 143, 0, 3);
    offer(3789, 4448, 93, 496, 76, 8, 1);
    offer(3801, 4504, 147, 124, 104, 3, 1);
    offer(3815, 4461, 89, 7, 166, 0, 1);
    offer(3815, 4477, 96, 66, 225, 0, 1);
    offer(3815, 4456, 142, 106, 241, 0, 1);
    offer(3818, 426490, 526, 1105, 83, 0, 3);
    offer(3830, 426513, 119, 105, 240, 2, 3);
    wait_left("P");
    expect_shot(13, "P", '{3830, 426513, 119, 105}, REASON_OVERDOSE, 2, 255);
    expect_checked(13, 13, "P");
  endtask

  // Dense shots with no neighbor: two cycles a shot, each dose-checked
  task automatic run_dense_alone();
    int late = 0;
    int shown = 0;
    int reported = 0;
    fresh_start("200 small shots in a narrow band");
    for (int i = 0; i < 200; i++) offer(1000 + i / 20, 100100 + 7 * ((37 * i) % 200), 4, 4, 20);
    wait_left("dense run");
    for (int i = 0; i < 200 && i < accepted; i++) begin
      if (has_violation[i]) begin
        reported++;
        if (violation[i][LATE]) late++;
      end
    end
    $display("PROGRESS %s: %s: %0d of 200 shots reported, %0d LATE", test_name, case_name, reported, late);
    expect_checked(0, 199, "dense run");
    for (int i = 0; i < 200 && i < accepted; i++) begin
      if (has_violation[i] && !violation[i][LATE]) begin
        shown++;
        if (shown <= SHOWN)
          fail($sformatf("%s: shot %0d reported %s, expected no violation record", case_name, i,
                         violation_text(violation[i])));
      end
    end
    if (reported > late)
      fail($sformatf("%s: %0d shots reported for other reasons than LATE, expected none", case_name,
                     reported - late));
    expect_rate(0, 199, 2.0, "dense run");
  endtask

  // A full window, n cached pieces and 300 shots over them; the index of the run's first shot is returned
  task automatic cached_run(int n, output int first);
    int x0 = 1000 + 30000 * n;
    offer(x0, 1048000, 1, 1, 1);
    wait_after_left("first corner shot", 60);
    offer(x0, 1048001, 1, 1, 1);
    for (int i = 0; i < n; i++) offer(x0, 100000 + 3 * i, 4000, 3000, 20, 2);
    for (int i = 0; i < 511 - n; i++) offer(x0, 200000 + 1600 * i, 4000, 1000, 20);
    wait_after_left("window fill", 20);
    first = accepted;
    for (int i = 0; i < 300; i++) offer(x0 + 10 + i / 20, 100100 + 7 * i, 1, 1, 20);
    wait_left("run over the cached pieces");
  endtask

  // Dense shots over cached neighbors only: two cycles a shot (three with seven or eight), each checked. The
  // shots of the run are 1 x 1, under the reset MIN_SIZE, so UNDERSIZE joins WINDOW_FULL.
  task automatic run_dense_cached(int n);
    begin
      int first;
      int wrong = 0;
      int late = 0;
      fresh_start($sformatf("300 shots over %0d cached pieces", n));
      cached_run(n, first);
      for (int i = first; i < first + 300 && i < accepted; i++) begin
        bit [31:0] v = violation[i];
        if (has_violation[i] && v[LATE]) late++;
        if (!has_violation[i] || v[31:24] != (REASON_UNDERSIZE | REASON_WINDOW_FULL) || int'(v[11:8]) != n ||
            int'(v[7:0]) != 40) begin
          wrong++;
          if (wrong <= SHOWN)
            fail($sformatf("%s: shot %0d %s reported %s, expected UNDERSIZE WINDOW_FULL with neighbors %0d dose 40",
                           case_name, i, box_text(shot_record[i]),
                           has_violation[i] ? violation_text(v) : "nothing", n));
        end
      end
      $display("PROGRESS %s: %s: %0d of 300 shots LATE", test_name, case_name, late);
      if (wrong > 0)
        fail($sformatf("%s: %0d of 300 shots not reported as UNDERSIZE WINDOW_FULL with neighbors %0d dose 40",
                       case_name, wrong, n));
      expect_checked(first, first + 299, "run over the cached pieces");
      expect_rate(first, first + 299, n >= 7 ? 3.0 : 2.0, "run over the cached pieces");
    end
  endtask

  // Stored shots over cached pieces: n pieces, then 120 small shots that each overlap all n and no other shot.
  // The window has room, so every shot is stored and writes its tree path. The shots are 1 x 1, under the
  // reset MIN_SIZE, so each is reported UNDERSIZE with its n neighbors and their summed dose of 40.
  // With after at 0 or more, the task returns that many cycles after the run's last record left, instead of
  // after 16 quiet cycles.
  task automatic stored_cached_run(int n, int x0 = 1000 + 30000 * n, int idle = 20, int after = -1);
    int first;
    int steady;
    int wrong = 0;
    int late = 0;
    int first_piece = accepted;
    for (int i = 0; i < n; i++) offer(x0, 100000 + 3 * i, 4000, 3000, 20, 2);
    wait_after_left($sformatf("%0d pieces", n), idle);
    first = accepted;
    for (int i = 0; i < 120; i++) offer(x0 + 10 + 32 * i, 100100 + (811 * i) % 2800, 1, 1, 20);
    if (after < 0) wait_left($sformatf("run over %0d pieces", n));
    else wait_records_left($sformatf("run over %0d pieces", n), after);
    $display("PROGRESS %s: %s: first piece of %0d accepted %0d cycles after the release of rst_n, first shot %0d",
             test_name, case_name, n, accept_cycle[first_piece] - release_cycle - 1,
             accept_cycle[first] - release_cycle - 1);

    // Count from the first shot accepted after the run's first shot has left, when every piece is cached
    steady = first + 1;
    while (steady < first + 119 && accept_cycle[steady] <= leave_cycle[first]) steady++;
    for (int i = first; i < first + 120 && i < accepted; i++) begin
      bit [31:0] v = violation[i];
      if (has_violation[i] && v[LATE] && i >= steady) late++;
      if (!has_violation[i] || v[31:24] != REASON_UNDERSIZE || int'(v[11:8]) != n || int'(v[7:0]) != 40) begin
        wrong++;
        if (wrong <= SHOWN)
          fail($sformatf("%s: shot %0d %s over %0d pieces reported %s, expected UNDERSIZE with neighbors %0d dose 40",
                         case_name, i, box_text(shot_record[i]), n,
                         has_violation[i] ? violation_text(v) : "nothing", n));
      end
    end
    $display("PROGRESS %s: %s: over %0d pieces, %0d of %0d shots LATE after shot %0d left", test_name, case_name,
             n, late, first + 120 - steady, first);
    if (wrong > 0)
      fail($sformatf("%s: %0d of 120 shots over %0d pieces not reported as UNDERSIZE with neighbors %0d dose 40",
                     case_name, wrong, n, n));
    expect_checked(steady, first + 119, $sformatf("run over %0d pieces", n));
    expect_rate(first + 20, first + 119, n >= 7 ? 3.0 : 2.0, $sformatf("run over %0d pieces", n));
  endtask

  task automatic run_stored_cached();
    fresh_start("stored shots over 2, 5 and 8 cached pieces");
    stored_cached_run(2);
    stored_cached_run(5);
    stored_cached_run(8);
  endtask

  // A second stack of eight pieces 30,000 units right of the first, whose pieces take the slots that the first
  // stack's shots leave as they expire, and so lie under other tree words than the first stack's
  task automatic run_stored_cached_second_stack();
    fresh_start("stored shots over a first and a second stack of eight cached pieces");
    stored_cached_run(8, 1000);
    stored_cached_run(8, 31000);
    fresh_start("the second stack with 21 idle cycles before its shots");
    stored_cached_run(8, 1000);
    stored_cached_run(8, 31000, 21);
    fresh_start("the second stack with 26 idle cycles before its shots");
    stored_cached_run(8, 1000);
    stored_cached_run(8, 31000, 26);
    fresh_start("stored shots over a first and a second stack of five cached pieces");
    stored_cached_run(5, 1000);
    stored_cached_run(5, 31000);
  endtask

  // Pieces in slots spread under more tree words than the word cache holds. 64 shots one unit high fill slots 48
  // to 111 below the pieces' y band. The pairs in slots 48 and 49, 56 and 57, and so on end far left of the
  // pieces and expire once a shot at the pieces' column moves the sweep, and the others reach that column and
  // stay. The eight pieces take the first four free pairs, under two level-5 words, four level-7 words and
  // four level-8 words, and the run's first eight shots the other four pairs. The later shots lie in slots
  // from 112 up, off all of those words.
  task automatic run_stored_cached_spread();
    int x0 = 5000;
    fresh_start("stored shots over eight cached pieces in spread slots");
    for (int k = 0; k < 64; k++) begin
      if (k % 8 < 2) offer(x0 - 3000, 98304 + k, 1, 1, 20);
      else offer(x0 - 3000, 98304 + k, 3000, 1, 20);
    end
    wait_after_left("64 shots in slots 48 to 111", 20);
    offer(x0 - 1, 300000, 1, 1, 20);
    wait_after_left("the shot that moves the sweep", 60);
    stored_cached_run(8, x0);
  endtask

  // Four pieces on either side of the boundary between level-5 words 1 and 2, in slots 62 to 65, with the shots
  // far above them. 64 shots one unit high fill slots 48 to 111 below the pieces' y band, and all but those in
  // slots 62 to 65 reach past the run's last shot, so they stay. The shot that moves the sweep to the pieces'
  // column frees the four slots, and the shots of the run take slots from 112 up, off both level-5 words.
  task automatic run_stored_cached_boundary();
    int x0 = 5120;
    fresh_start("stored shots over four cached pieces across a level-5 word boundary");
    for (int k = 0; k < 64; k++) begin
      if (k >= 14 && k <= 17) offer(x0 - 200, 98304 + k, 1, 1, 20);
      else offer(x0 - 200, 98304 + k, 4095, 1, 20);
    end
    wait_after_left("64 shots in slots 48 to 111", 20);
    offer(x0, 300000, 1, 1, 20);
    wait_after_left("the shot that moves the sweep", 60);
    stored_cached_run(4, x0);
  endtask

  // The runs over two, five and eight pieces, started one to 24 cycles later after the release of the resets
  task automatic run_stored_cached_offsets();
    for (int delay = 1; delay <= 24; delay++) begin
      fresh_start($sformatf("stored shots over 2, 5 and 8 cached pieces, %0d cycles later", delay));
      cycles(delay);
      stored_cached_run(2);
      stored_cached_run(5);
      stored_cached_run(8);
    end
  endtask

  // The runs over two, five and eight pieces in one field, each run's shots offered 25 cycles after its
  // pieces' last record and the next stack 5 cycles after the run's last record, with the first piece queued
  // 0 to 40 cycles after the release of rst_n, since the limits keep their reset values and no register access
  // is needed. Queued 24 cycles after the release, the first pieces are accepted 27, 357 and 699 cycles after
  // it and the first shots 80, 423 and 781, the timeline of a case in which two shots of the run over eight
  // pieces were reported LATE: a small shot of a run that took a slot beside the pieces as an earlier one
  // expired was then neither one of the cache's two passed slots nor the last stored shot when the shots
  // behind it came in, so each of them read its record from the window.
  task automatic run_stored_cached_beside();
    for (int delay = 0; delay <= 40; delay++) begin
      fresh_start($sformatf("stored shots over 2, 5 and 8 cached pieces, first piece queued %0d cycles after the release",
                            delay), 0);
      cycles(delay);
      stored_cached_run(2, 1000 + 30000 * 2, 25, 5);
      stored_cached_run(5, 1000 + 30000 * 5, 25, 5);
      stored_cached_run(8, 1000 + 30000 * 8, 25, 5);
    end
  endtask

  task automatic run_stored_cached_five();
    fresh_start("stored shots over 2 and 5 cached pieces");
    stored_cached_run(2);
    stored_cached_run(5);
  endtask

  // A slot that the cache passed over, since its record lies left of the shots, is read again once a window
  // write gives it a new record. P is a large piece in slot 48 and A a small shot beside it in slot 49, which
  // B passes over. A expires behind B, and C, which overlaps D, takes slot 49. Nine shots far away in y push P
  // and C out of the neighbor cache, so D reads both and overlaps both.
  task automatic run_passed_slot_rewritten();
    int d;
    bit [31:0] v;
    fresh_start("D over P and over C, which took the slot of a passed shot");
    offer(0, 100000, 4000, 3000, 20);
    wait_after_left("P", 20);
    offer(1000, 100100, 1, 1, 20);
    wait_after_left("A", 20);
    offer(1100, 100200, 1, 1, 20);
    wait_after_left("B", 60);
    offer(1200, 100300, 200, 200, 20);
    for (int i = 0; i < 9; i++) offer(1250, 300000 + 20000 * i, 1, 1, 20, i == 0 ? 20 : 2);
    wait_after_left("C and the nine", 20);
    d = accepted;
    offer(1300, 100400, 1, 1, 20);
    wait_left("D");
    v = violation[d];
    if (!has_violation[d] || v[31:24] != REASON_UNDERSIZE || int'(v[11:8]) != 2 || int'(v[7:0]) != 40)
      fail($sformatf("%s: D reported %s, expected UNDERSIZE with neighbors 2 dose 40", case_name,
                     has_violation[d] ? violation_text(v) : "nothing"));
    expect_checked(d, d, "D");
  endtask

  // First records within 36 cycles behind a cut whose store is unanswered
  task automatic run_store_wait();
    check_latency = 1;
    fresh_start("shots behind a cut");
    offer(1330, 5246, 67, 132, 176);
    offer(1331, 5240, 201, 70, 245);
    offer(1348, 5235, 199, 60, 244);
    offer(1358, 5189, 178, 96, 195, 4);
    offer(1362, 5290, 106, 207, 159);
    offer(1374, 5123, 160, 112, 152);
    offer(1378, 5195, 161, 108, 195);
    offer(1383, 5070, 71, 213, 199);
    offer(1402, 5095, 109, 68, 212, 4);
    wait_left("shots behind a cut");
    latency_summary();
  endtask

  // First records within 36 cycles while the lanes take three beats a shot
  task automatic run_lane_wait();
    int sizes[2] = '{7, 8};
    check_latency = 1;
    foreach (sizes[k]) begin
      int first;
      fresh_start($sformatf("300 shots over %0d cached pieces", sizes[k]));
      cached_run(sizes[k], first);
      latency_summary();
    end
  endtask

  // First records within 36 cycles while four-piece splits wait for a bank
  task automatic run_bank_wait();
    int x = 10240;
    int y = 100000;
    check_latency = 1;
    fresh_start("twelve four-piece splits");
    set_limit(APERTURE, 32'h08000800);
    for (int i = 0; i < 4; i++) offer(x, y + 500 * i, 3000, 300, 20, 1);
    for (int i = 0; i < 12; i++) offer(x + 1, 1000000 - 2000 * i, 10, 10, 20);
    wait_after_left("split pieces and small shots", 20);
    for (int i = 0; i < 12; i++) offer(x + 10 + i, y + 100 + 37 * i, 2049 + 80 * i, 2100, 20);
    wait_left("four-piece splits");
    latency_summary();
  endtask

  // Zero-width shots at x = 0 free their slots, and a zero-area shot takes no slot but finds a full window full
  task automatic run_zero_width();
    int full = 0;
    fresh_start("520 zero-width shots and four at x 2048");
    for (int i = 0; i < 520; i++) offer(0, 2000 * i, 0, 100, 20);
    for (int i = 0; i < 4; i++) offer(2048, 2000 * i + 500, 100, 100, 20, i == 0 ? 60 : 0);
    wait_left("zero-width shots");
    for (int i = 0; i < accepted; i++) begin
      if (has_violation[i] && violation[i][WINDOW_FULL]) begin
        full++;
        if (full <= SHOWN)
          fail($sformatf("%s: shot %0d %s reported %s, expected no WINDOW_FULL", case_name, i,
                         box_text(shot_record[i]), violation_text(violation[i])));
      end
    end
    $display("PROGRESS %s: %s: %0d of %0d shots WINDOW_FULL", test_name, case_name, full, accepted);
    if (full > 0) fail($sformatf("%s: %0d shots reported WINDOW_FULL, expected none", case_name, full));
    expect_shot(0, "first zero-width shot", '{0, 0, 0, 100}, REASON_UNDERSIZE, 0, 0);
    expect_shot(512, "513th zero-width shot", '{0, 1024000, 0, 100}, REASON_UNDERSIZE, 0, 0);
    expect_shot(519, "520th zero-width shot", '{0, 1038000, 0, 100}, REASON_UNDERSIZE, 0, 0);
    for (int i = 0; i < 4; i++)
      expect_shot(520 + i, $sformatf("shot %0d at x 2048", i), '{2048, 2000 * i + 500, 100, 100}, 0);

    // Fill 511 slots with shots that the sweep never passes, then offer zero-area shots and plain ones. The
    // zero-area shots leave the last slot to the plain shot behind them.
    fresh_start("511 stored shots, then zero-area shots around the last free slot");
    for (int i = 0; i < 511; i++) offer(0, 2000 * i, 100, 100, 20);
    offer(0, 1024000, 0, 100, 20);
    offer(0, 1026000, 100, 0, 20);
    offer(0, 1028000, 100, 100, 20);
    offer(0, 1030000, 0, 100, 20);
    offer(0, 1032000, 100, 0, 20);
    offer(0, 1034000, 100, 100, 20);
    wait_left("shots around the last free slot");
    full = 0;
    for (int i = 0; i < 511 && i < accepted; i++) begin
      if (has_violation[i]) begin
        full++;
        if (full <= SHOWN)
          fail($sformatf("%s: shot %0d %s reported %s, expected no violation record", case_name, i,
                         box_text(shot_record[i]), violation_text(violation[i])));
      end
    end
    if (full > 0) fail($sformatf("%s: %0d of the 511 filling shots reported, expected none", case_name, full));
    expect_shot(511, "zero-width shot with one slot free", '{0, 1024000, 0, 100}, REASON_UNDERSIZE, 0, 0);
    expect_shot(512, "zero-height shot with one slot free", '{0, 1026000, 100, 0}, REASON_UNDERSIZE, 0, 0);
    expect_shot(513, "shot that takes the last slot", '{0, 1028000, 100, 100}, 0);
    expect_shot(514, "zero-width shot in the full window", '{0, 1030000, 0, 100},
                REASON_UNDERSIZE | REASON_WINDOW_FULL, 0, 0);
    expect_shot(515, "zero-height shot in the full window", '{0, 1032000, 100, 0},
                REASON_UNDERSIZE | REASON_WINDOW_FULL, 0, 0);
    expect_shot(516, "shot in the full window", '{0, 1034000, 100, 100}, REASON_WINDOW_FULL, 0, 0);
  endtask

  // READY reads 0 in a STATUS read whose setup phase starts at the edge that ends a limit write
  task automatic run_status_ready();
    int values[3] = '{9'h080, 9'h1FF, 9'h0C8};
    foreach (values[k]) begin
      bit [31:0] value;
      bit [31:0] next_value;
      bit error;
      bit next_error;
      fresh_start($sformatf("DOSE_LIMIT 0x%03h, then STATUS at once", values[k]));
      cycles(3 * k);
      @(negedge pclk);
      apb_setup(1, DOSE_LIMIT, values[k]);
      @(negedge pclk);
      apb_access(value, error);
      if (error) fail($sformatf("%s: DOSE_LIMIT write answered with pslverr", case_name));

      // read setup phase from the edge that ended the write
      @(negedge pclk);
      apb_setup(0, STATUS, 0);
      @(negedge pclk);
      apb_access(value, error);
      @(negedge pclk);
      apb_idle();
      reg_transfer(0, STATUS, 0, next_value, next_error);
      $display("PROGRESS %s: %s: STATUS 0x%08h pslverr %0d, next read 0x%08h", test_name, case_name, value,
               error, next_value);
      if (error) fail($sformatf("%s: STATUS read after the write answered with pslverr", case_name));
      if (value[0])
        fail($sformatf("%s: STATUS read with its setup phase at the end of the write returned 0x%08h, READY 1, expected 0",
                       case_name, value));
      wait_status_ready("the written set");
    end
  endtask

  // Short core reset while a superseded limit set waits for its grant. Each pulse ends so that the two clk
  // edges after its release fall before the next pclk edge.
  task automatic run_short_core_reset();
    int later[4] = '{1, 2, 3, 3};
    real delay[4] = '{0.3, 0.6, 0.3, 1.0};
    real width[4] = '{1.0, 2.0, 3.0, 1.5};
    foreach (later[k]) begin
      bit [31:0] ignored;
      bit error;
      longint last_accept;
      realtime edge_ns;
      int X = 20000;
      int Y = 100000;
      fresh_start($sformatf("pulse %0.1f ns long, %0.1f ns after a pclk edge, 100 written %0d pclk cycles after 300",
                            width[k], delay[k], later[k]));
      set_limit(DOSE_LIMIT, 400);

      // shots in flight
      for (int i = 0; i < 16; i++) offer(X + i * 10, Y + (i % 4) * 60, 100, 100, 60);
      while (offers.size() > 0 || presenting) @(posedge clk);
      last_accept = cycle_count;

      // 300 waits for its grant, 100 follows
      reg_write(DOSE_LIMIT, 300);
      repeat (later[k] - 1) @(negedge pclk);
      @(negedge pclk);
      apb_setup(1, DOSE_LIMIT, 100);
      @(negedge pclk);
      apb_access(ignored, error);
      if (error) fail($sformatf("%s: write of 100 answered with pslverr", case_name));
      edge_ns = $realtime;
      #(delay[k]);
      rst_n = 0;
      clear_table();
      #(width[k]);
      rst_n = 1;
      fork
        begin
          @(negedge pclk);
          apb_idle();
        end
      join_none

      // overlapping pairs at once
      for (int p = 0; p < 4; p++) begin
        offer(X + 1000 + 300 * p, Y + 2000 * p, 100, 100, 60);
        offer(X + 1020 + 300 * p, Y + 2000 * p + 50, 100, 100, 60);
      end
      @(posedge clk);
      @(posedge clk);
      $display("PROGRESS %s: %s: rst_n pulsed %0d cycles after the last shot in flight was accepted, the second clk edge after its release %0.3f ns after the pclk edge",
               test_name, case_name, cycle_count - last_accept, $realtime - edge_ns);
      wait_left("pairs");
      for (int p = 0; p < 4; p++) begin
        int x = X + 1000 + 300 * p;
        int y = Y + 2000 * p;
        expect_shot(2 * p, $sformatf("pair %0d first shot", p), '{x, y, 100, 100}, 0);
        expect_shot(2 * p + 1, $sformatf("pair %0d second shot", p), '{x + 20, y + 100, 100, 50, x + 100, y + 50, 20, 50}, 0);
      end
    end
  endtask

  // A cut's further piece P whose slot expires and is given to a later shot N while P's insertion waits in
  // the tree must not make N a candidate of the shot M ahead of N
  task automatic run_piece_slot_reuse();
    fresh_start("M ahead of N, which takes the slot of a piece still in the tree");

    // eight pieces to miss in the cache for each of three shots, then shots that push them out of it
    for (int g = 0; g < 3; g++)
      for (int j = 0; j < 8; j++) offer(0, 409600 + 40960 * g + 10 * j, 4000, 500, 1);
    for (int i = 0; i < 8; i++) offer(5, 614400 + 20480 * i, 4, 4, 1);
    wait_after_left("background", 20);

    // L in slot 51, F in 49 and E in 47, then C in 48, cut by E, whose strip above the overlap (P) takes 50
    offer(10, 104496, 4000, 100, 1);
    offer(20, 100400, 10, 10, 1);
    offer(150, 97500, 400, 500, 150);
    offer(200, 97000, 300, 1500, 150);

    // Shots of the next column move the sweep past P as C leaves, and their misses hold the tree. The gaps
    // put N's allocation into slot 50 one cycle ahead of P's level-8 compare, which moves with any change
    // of the pipeline's timing.
    for (int g = 0; g < 3; g++) offer(1100, 409900 + 40960 * g, 4, 4, 1, g == 0 ? 19 : 0);

    // M takes slot 52 and N slot 50. The pair overlaps and is overdosed, so only N is cut.
    offer(1200, 100000, 200, 2500, 150, 16);
    offer(1300, 102400, 50, 200, 150);
    wait_left("M and N");
    expect_shot(35, "C", '{200, 97000, 300, 500, 200, 98000, 300, 500}, 0);
    expect_shot(39, "M", '{1200, 100000, 200, 2500}, 0);
    expect_shot(40, "N", '{1300, 102500, 50, 100}, 0);
    expect_checked(39, 40, "M and N");
  endtask

  // A cut that leaves one piece needs no bank of deferred pieces. The east link is held while a split and
  // three cuts fill both banks, so K's two-piece cut waits for a bank until its request is too late, and K
  // leaves LATE. C is handed over as K gives up, at request age 33, and its records leave at once.
  task automatic run_single_piece_cut();
    int y[5];
    fresh_start("C cut into one piece while both banks are held");
    set_limit(APERTURE, 32'h08000800);

    // one neighbor for each cut shot
    for (int i = 0; i < 5; i++) begin
      y[i] = 100000 + 40000 * i;
      offer(1000, y[i], 200, 100, 150);
    end
    wait_after_left("neighbors", 20);

    // a four-piece split, three cuts into three pieces, K and C, back to back
    offer(1100, 600000, 3000, 3000, 20);
    for (int i = 0; i < 3; i++) offer(1100, y[i] - 50, 200, 200, 150);
    offer(1100, y[3], 200, 200, 150);
    offer(1100, y[4], 100, 200, 150);

    // Hold the east link from the last acceptance, ahead of the split's first record, until long after C's
    // hand-over. The output buffer then keeps the pieces that have not been released, and both banks fill.
    while (offers.size() > 0 || presenting) @(posedge clk);
    @(negedge clk);
    out_ready = 0;
    cycles(100);
    @(negedge clk);
    out_ready = 1;
    wait_left("C");

    expect_shot(5, "split", '{1100, 600000, 1500, 1500, 1100, 601500, 1500, 1500, 2600, 600000, 1500, 1500,
                              2600, 601500, 1500, 1500}, 0);
    for (int i = 0; i < 3; i++)
      expect_shot(6 + i, $sformatf("cut %0d", i), '{1100, y[i] - 50, 200, 50, 1100, y[i] + 100, 200, 50,
                                                    1200, y[i], 100, 100}, 0);
    expect_shot(9, "K", '{1100, y[3], 200, 200}, REASON_LATE, 15, 0);
    expect_shot(10, "C", '{1100, y[4] + 100, 100, 100}, 0);
  endtask

  // P ends in column 1 and R, written after it, in column 0. Each tag write must touch only its own slot, so
  // P's tag stays at column 1 while a zero-width shot in column 1 moves the sweep there, and S inside P still
  // meets P.
  task automatic run_tag_column();
    fresh_start("S inside P, which ends one column beyond the piece written after it");
    offer(1000, 100000, 100, 100, 150);
    offer(1001, 300000, 10, 10, 20);
    wait_after_left("P and R", 20);

    // The zero-width shot takes no slot and writes no tag. The wait covers several scan rounds.
    offer(1030, 500000, 0, 100, 20);
    wait_after_left("the zero-width shot", 40);

    offer(1050, 100020, 20, 20, 150);
    wait_left("S");
    expect_shot(0, "P", '{1000, 100000, 100, 100}, 0);
    expect_shot(1, "R", '{1001, 300000, 10, 10}, 0);
    expect_shot(2, "zero-width shot", '{1030, 500000, 0, 100}, REASON_UNDERSIZE, 0, 0);
    expect_shot(3, "S", '{1050, 100020, 20, 20}, REASON_OVERDOSE, 1, 255);
  endtask

  // Runs of splits back to back near the east link's rate, every first record within 36 cycles. The link
  // takes one record a cycle, so a four-piece split needs four cycles and a two-piece split two, which is
  // also the input's rate. The bounds allow one cycle a shot more.
  task automatic run_split_run();
    int x[60];
    int y[60];
    check_latency = 1;
    fresh_start("30 four-piece splits, then 30 two-piece splits");
    set_limit(APERTURE, 32'h08000800);

    // Each shot starts right of the one before, so none overlaps another
    for (int i = 0; i < 60; i++) begin
      x[i] = 1000 + 3100 * i;
      y[i] = 100000 + 4000 * i;
      offer(x[i], y[i], 3000, i < 30 ? 3000 : 1000, 20);
    end
    wait_left("splits");
    latency_summary();

    for (int i = 0; i < 30; i++)
      expect_shot(i, $sformatf("four-piece split %0d", i), '{x[i], y[i], 1500, 1500, x[i], y[i] + 1500, 1500, 1500,
                                                            x[i] + 1500, y[i], 1500, 1500,
                                                            x[i] + 1500, y[i] + 1500, 1500, 1500}, 0);
    for (int i = 30; i < 60; i++)
      expect_shot(i, $sformatf("two-piece split %0d", i), '{x[i], y[i], 1500, 1000, x[i] + 1500, y[i], 1500, 1000}, 0);
    expect_rate(0, 29, 5.0, "four-piece splits");
    expect_rate(30, 59, 3.0, "two-piece splits");
  endtask

  // run selection
  initial begin : main
    string period_text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("period_ns=%s", period_text)) clk_half = period_text.atoreal() / 2.0;
    $display("PROGRESS %s: clk period %0.3f ns", test_name, clk_half * 2.0);

    // Allow the 72 runs of the offsets case about three times the cycles that they take
    if (test_name == "stored_cached_offsets") run_limit_ns = 800000;
    if (test_name == "stored_cached_beside") run_limit_ns = 1000000;
    case (test_name)
      "store_cut_entry": run_store_cut_entry();
      "suspect_pair": run_suspect_pair();
      "suspect_pair_late_ahead": run_suspect_pair_late_ahead();
      "dense_alone": run_dense_alone();
      "dense_cached": run_dense_cached(5);
      "dense_cached_eight": run_dense_cached(8);
      "store_wait": run_store_wait();
      "lane_wait": run_lane_wait();
      "bank_wait": run_bank_wait();
      "zero_width": run_zero_width();
      "status_ready": run_status_ready();
      "short_core_reset": run_short_core_reset();
      "piece_slot_reuse": run_piece_slot_reuse();
      "single_piece_cut": run_single_piece_cut();
      "tag_column": run_tag_column();
      "split_run": run_split_run();
      "stored_cached": run_stored_cached();
      "stored_cached_five": run_stored_cached_five();
      "stored_cached_second_stack": run_stored_cached_second_stack();
      "stored_cached_offsets": run_stored_cached_offsets();
      "stored_cached_spread": run_stored_cached_spread();
      "stored_cached_boundary": run_stored_cached_boundary();
      "stored_cached_beside": run_stored_cached_beside();
      "passed_slot_rewritten": run_passed_slot_rewritten();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    $display("PROGRESS %s: done at cycle %0d, %0d errors", test_name, cycle_count, errors);
    finish_run();
  end

endmodule
