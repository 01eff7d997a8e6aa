// Aquifer-DCF bench scoreboard and shot rules
`timescale 1ns/1ps

package aquifer_dcf_tb_pkg;

  // reason bits of a violation record
  localparam int UNDERSIZE   = 24;
  localparam int OVERSIZE    = 25;
  localparam int MALFORMED   = 26;
  localparam int OVERDOSE    = 27;
  localparam int NEIGHBORS   = 28;
  localparam int WINDOW_FULL = 29;
  localparam int LATE        = 30;

  localparam int FIELD_EDGE = 1 << 20;
  localparam int WINDOW_SLOTS = 512;
  localparam int LATENCY_BOUND = 36;

  // Cycles that a slot may stay taken after the expiry rule frees its piece
  localparam int HOLD_CYCLES = 32;

  // Freed pieces kept for the failure message only
  localparam int TRACE_CYCLES = 256;

  // Shots whose cut may still be on its way to the window
  localparam int RECENT_CUTS = 16;

  // cut refusal kinds, for the coverage counts
  localparam int REFUSE_DISABLED = 0;
  localparam int REFUSE_TRIANGLE = 1;
  localparam int REFUSE_SPLIT    = 2;
  localparam int REFUSE_NONE_LEFT = 3;
  localparam int REFUSE_FOUR     = 4;
  localparam int REFUSE_SLIVER   = 5;

  typedef struct packed {
    bit        cut_enable;
    bit [11:0] min_width;
    bit [11:0] min_height;
    bit [11:0] max_width;
    bit [11:0] max_height;
    bit [8:0]  dose_limit;
    bit [23:0] min_overlap;
  } limits_t;

  typedef struct packed {
    int x0;
    int y0;
    int x1;
    int y1;
    int dose;
    bit maybe;
    int owner;
    longint stored_by;
    longint freed;
  } piece_t;

  typedef struct packed {
    bit [79:0] record;
    longint    offer_cycle;
    longint    accept_cycle;
    int        lo_version;
    int        hi_version;
    bit        allow_late;
    bit        allow_overflow;
  } shot_entry_t;

  typedef struct packed {
    bit [79:0] data;
    longint    cycle;
    int        position;
  } record_entry_t;

  typedef struct packed {
    bit [31:0] data;
    longint    cycle;
  } violation_entry_t;

  typedef struct packed {
    bit [79:0] data;
    int        shot;
    int        first_position;
  } expected_piece_t;

  typedef struct packed {
    limits_t lim;
    longint  available_ps;
  } version_t;

  function automatic limits_t reset_limits();
    limits_t l;
    l.cut_enable = 1;
    l.min_width = 4;
    l.min_height = 4;
    l.max_width = 12'hFFF;
    l.max_height = 12'hFFF;
    l.dose_limit = 9'h100;
    l.min_overlap = 1;
    return l;
  endfunction

  // record fields
  function automatic bit [79:0] make_record(int x, int y, int width, int height, int dose,
                                            int shape = 0, int user = 0, int low = 0);
    bit [79:0] r;
    r[79:60] = x[19:0];
    r[59:40] = y[19:0];
    r[39:28] = width[11:0];
    r[27:16] = height[11:0];
    r[15:13] = shape[2:0];
    r[12:5] = dose[7:0];
    r[4:3] = user[1:0];
    r[2:0] = low[2:0];
    return r;
  endfunction

  function automatic int rec_x(bit [79:0] r);
    return int'(r[79:60]);
  endfunction

  function automatic int rec_y(bit [79:0] r);
    return int'(r[59:40]);
  endfunction

  function automatic int rec_w(bit [79:0] r);
    return int'(r[39:28]);
  endfunction

  function automatic int rec_h(bit [79:0] r);
    return int'(r[27:16]);
  endfunction

  function automatic int rec_shape(bit [79:0] r);
    return int'(r[15:13]);
  endfunction

  function automatic int rec_dose(bit [79:0] r);
    return int'(r[12:5]);
  endfunction

  function automatic string record_text(bit [79:0] r);
    return $sformatf("x %0d y %0d w %0d h %0d shape %0d dose %0d user %0d flags %b%b%b",
                     r[79:60], r[59:40], r[39:28], r[27:16], r[15:13], r[12:5], r[4:3],
                     r[2], r[1], r[0]);
  endfunction

  function automatic string violation_text(bit [31:0] v);
    string s;
    s = $sformatf("seq %0d neighbors %0d dose %0d reasons", v[23:12], v[11:8], v[7:0]);
    if (v[UNDERSIZE]) s = {s, " UNDERSIZE"};
    if (v[OVERSIZE]) s = {s, " OVERSIZE"};
    if (v[MALFORMED]) s = {s, " MALFORMED"};
    if (v[OVERDOSE]) s = {s, " OVERDOSE"};
    if (v[NEIGHBORS]) s = {s, " NEIGHBORS"};
    if (v[WINDOW_FULL]) s = {s, " WINDOW_FULL"};
    if (v[LATE]) s = {s, " LATE"};
    if (v[31]) s = {s, " BIT31"};
    return s;
  endfunction

  function automatic string limits_text(limits_t l);
    return $sformatf("cut %0d min %0dx%0d max %0dx%0d dose_limit %0d min_overlap %0d",
                     l.cut_enable, l.min_width, l.min_height, l.max_width, l.max_height,
                     l.dose_limit, l.min_overlap);
  endfunction

  // box of a shot, far edges inclusive
  function automatic piece_t shot_box(bit [79:0] r, int owner);
    piece_t p;
    p.x0 = rec_x(r);
    p.y0 = rec_y(r);
    p.x1 = p.x0 + rec_w(r) - 1;
    p.y1 = p.y0 + rec_h(r) - 1;
    p.dose = rec_dose(r);
    p.maybe = 0;
    p.owner = owner;
    p.stored_by = 0;
    p.freed = -1;
    return p;
  endfunction

  function automatic bit is_malformed(bit [79:0] r);
    int shape = rec_shape(r);
    bit triangle = shape >= 1 && shape <= 4;
    return shape > 4 || (triangle && rec_w(r) != rec_h(r)) || rec_x(r) + rec_w(r) > FIELD_EDGE ||
           rec_y(r) + rec_h(r) > FIELD_EDGE;
  endfunction

  function automatic bit [79:0] piece_record(piece_t p, bit [79:0] shot, bit [2:0] flags);
    return make_record(p.x0, p.y0, p.x1 - p.x0 + 1, p.y1 - p.y0 + 1, rec_dose(shot), 0,
                       int'(shot[4:3]), int'(flags));
  endfunction

  function automatic bit boxes_overlap(piece_t a, piece_t b);
    return a.x0 <= b.x1 && b.x0 <= a.x1 && a.y0 <= b.y1 && b.y0 <= a.y1 &&
           a.x0 <= a.x1 && a.y0 <= a.y1 && b.x0 <= b.x1 && b.y0 <= b.y1;
  endfunction

  function automatic int max2(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min2(int a, int b);
    return a < b ? a : b;
  endfunction

  // Expected handling of one shot
  class outcome;
    bit [79:0] first;
    bit [79:0] deferred[$];
    bit        has_violation;
    bit [31:0] violation;
    piece_t    store[$];
    int        version;
    bit        cut;
    int        cut_shape;
    bit        split;
    int        refusal;
    bit        checked;
    int        neighbor_count;
  endclass

  // Timing-dependent reasons, as the block reported them and as the bench allows them
  typedef struct packed {
    bit claimed_neighbors;
    bit claimed_late;
    bit claimed_full;
    bit allow_late;
    bit allow_overflow;
    bit allow_full;
    bit allow_full_cut;
    bit force_full;
  } claim_t;

  // Apply the rules of the interface to one shot
  function automatic outcome predict(bit [79:0] record, int sequence_number, int owner, limits_t lim,
                                     piece_t neighbors[$], claim_t claim);
    outcome o = new;
    int x = rec_x(record);
    int y = rec_y(record);
    int w = rec_w(record);
    int h = rec_h(record);
    int shape = rec_shape(record);
    int dose = rec_dose(record);
    bit triangle = shape >= 1 && shape <= 4;
    bit malformed;
    bit undersize;
    bit over;
    bit split_columns;
    bit split_rows;
    bit unchecked;
    bit full;
    bit [31:0] reasons;
    int count;
    int best;
    int best_area;
    int overdosed;
    int largest_sum;
    piece_t me;
    piece_t ov;
    piece_t part[$];
    bit [79:0] records[$];

    malformed = is_malformed(record);
    undersize = w < lim.min_width || h < lim.min_height || w == 0 || h == 0;
    over = w > lim.max_width || h > lim.max_height;
    split_columns = !triangle && !malformed && w > lim.max_width;
    split_rows = !triangle && !malformed && h > lim.max_height;
    reasons = 0;
    o.refusal = -1;
    o.cut_shape = 0;
    o.neighbor_count = 0;
    me = shot_box(record, owner);

    // malformed: passed on unchanged, neither stored nor checked, and reported alone
    if (malformed) begin
      reasons[MALFORMED] = 1;
      o.first = {record[79:3], 3'b100};
      o.has_violation = 1;
      o.violation = reasons | (32'(sequence_number % 4096) << 12) | (32'hF << 8);
      o.checked = 0;
      return o;
    end

    if (undersize) reasons[UNDERSIZE] = 1;
    if (triangle && over) reasons[OVERSIZE] = 1;

    // the dose check as far as timing allows
    count = neighbors.size();
    unchecked = 0;
    if (count > 8) begin
      if (claim.claimed_late && claim.allow_late && !claim.claimed_neighbors)
        reasons[LATE] = 1;
      else
        reasons[NEIGHBORS] = 1;
      if (claim.claimed_late && claim.allow_late) reasons[LATE] = 1;
      unchecked = 1;
    end else begin
      if (claim.claimed_neighbors && claim.allow_overflow) reasons[NEIGHBORS] = 1;
      if (claim.claimed_late && claim.allow_late) reasons[LATE] = 1;
      unchecked = reasons[NEIGHBORS] || reasons[LATE];
    end
    o.checked = !unchecked;
    o.neighbor_count = count;

    // pairs
    best = -1;
    best_area = 0;
    overdosed = 0;
    largest_sum = 0;
    if (!unchecked) begin
      foreach (neighbors[i]) begin
        piece_t n = neighbors[i];
        int area;
        int sum;
        piece_t b;
        b.x0 = max2(me.x0, n.x0);
        b.y0 = max2(me.y0, n.y0);
        b.x1 = min2(me.x1, n.x1);
        b.y1 = min2(me.y1, n.y1);
        area = (b.x1 - b.x0 + 1) * (b.y1 - b.y0 + 1);
        sum = dose + n.dose;
        if (sum > largest_sum) largest_sum = sum;
        if (sum > lim.dose_limit && area >= lim.min_overlap) begin
          bit better;
          overdosed++;
          if (best < 0 || area > best_area) begin
            better = 1;
          end else if (area == best_area) begin
            piece_t c = neighbors[best];
            if (n.x0 != c.x0) better = n.x0 < c.x0;
            else if (n.y0 != c.y0) better = n.y0 < c.y0;
            else if (n.x1 - n.x0 != c.x1 - c.x0) better = n.x1 - n.x0 < c.x1 - c.x0;
            else better = n.y1 - n.y0 < c.y1 - c.y0;
          end else begin
            better = 0;
          end
          if (better) begin
            best = i;
            best_area = area;
            ov = b;
          end
        end
      end
    end

    // cut, split or pass
    o.cut = 0;
    o.split = split_columns || split_rows;
    if (overdosed > 0) begin
      piece_t p;
      int shape_mask;
      bit sliver;
      shape_mask = 0;
      if (ov.y0 > me.y0) begin
        p = me;
        p.y1 = ov.y0 - 1;
        part.push_back(p);
        shape_mask |= 1;
      end
      if (ov.y1 < me.y1) begin
        p = me;
        p.y0 = ov.y1 + 1;
        part.push_back(p);
        shape_mask |= 2;
      end
      if (ov.x0 > me.x0) begin
        p = me;
        p.x1 = ov.x0 - 1;
        p.y0 = ov.y0;
        p.y1 = ov.y1;
        part.push_back(p);
        shape_mask |= 4;
      end
      if (ov.x1 < me.x1) begin
        p = me;
        p.x0 = ov.x1 + 1;
        p.y0 = ov.y0;
        p.y1 = ov.y1;
        part.push_back(p);
        shape_mask |= 8;
      end
      sliver = 0;
      foreach (part[i])
        if (part[i].x1 - part[i].x0 + 1 < lim.min_width ||
            part[i].y1 - part[i].y0 + 1 < lim.min_height)
          sliver = 1;
      if (!lim.cut_enable) o.refusal = REFUSE_DISABLED;
      else if (shape != 0) o.refusal = REFUSE_TRIANGLE;
      else if (o.split) o.refusal = REFUSE_SPLIT;
      else if (part.size() == 0) o.refusal = REFUSE_NONE_LEFT;
      else if (part.size() == 4) o.refusal = REFUSE_FOUR;
      else if (sliver) o.refusal = REFUSE_SLIVER;
      if (o.refusal < 0) begin
        o.cut = 1;
        o.cut_shape = shape_mask;
        if (overdosed > 1) reasons[OVERDOSE] = 1;
      end else begin
        reasons[OVERDOSE] = 1;
      end
    end

    // pieces in leaving order
    if (!o.cut) begin
      part.delete();
      if (o.split) begin
        int left = (w + 1) / 2;
        int lower = (h + 1) / 2;
        int columns = split_columns ? 2 : 1;
        int rows = split_rows ? 2 : 1;
        for (int c = 0; c < columns; c++) begin
          for (int r = 0; r < rows; r++) begin
            piece_t p = me;
            if (split_columns) begin
              p.x0 = c == 0 ? me.x0 : me.x0 + left;
              p.x1 = c == 0 ? me.x0 + left - 1 : me.x1;
            end
            if (split_rows) begin
              p.y0 = r == 0 ? me.y0 : me.y0 + lower;
              p.y1 = r == 0 ? me.y0 + lower - 1 : me.y1;
            end
            part.push_back(p);
          end
        end
      end
    end

    // storage
    full = claim.force_full || (claim.claimed_full && (o.cut ? claim.allow_full_cut : claim.allow_full));
    if (full) reasons[WINDOW_FULL] = 1;

    // records
    o.has_violation = reasons != 0;
    if (o.cut || o.split) begin
      foreach (part[i]) begin
        if (i == 0)
          o.first = piece_record(part[i], record, {o.has_violation, 1'b0, part.size() > 1});
        else
          o.deferred.push_back(piece_record(part[i], record, 3'b010));
      end
    end else begin
      o.first = {record[79:3], o.has_violation, 2'b00};
    end
    o.violation = reasons | (32'(sequence_number % 4096) << 12);
    if (unchecked) begin
      o.violation[11:8] = 4'hF;
    end else begin
      o.violation[11:8] = 4'(count);
      o.violation[7:0] = largest_sum > 255 ? 8'hFF : 8'(largest_sum);
    end

    // window contents left by the shot
    if (!full) begin
      if (o.cut) begin
        foreach (part[i]) o.store.push_back(part[i]);
      end else begin
        o.store.push_back(me);
      end
    end else if (o.cut) begin
      foreach (part[i]) begin
        piece_t p = part[i];
        p.maybe = 1;
        o.store.push_back(p);
      end
    end
    return o;
  endfunction

  typedef outcome outcome_queue[$];

  function automatic bit same_outcome(outcome a, outcome b);
    if (a.first != b.first || a.has_violation != b.has_violation) return 0;
    if (a.has_violation && a.violation != b.violation) return 0;
    if (a.deferred.size() != b.deferred.size()) return 0;
    foreach (a.deferred[i]) if (a.deferred[i] != b.deferred[i]) return 0;
    return 1;
  endfunction

  // Scoreboard of the three output links against the rules
  class scoreboard;
    string name;
    int errors;
    int error_limit;
    int stop_limit;

    // accepted shots not yet judged
    shot_entry_t shots[$];
    int next_shot;
    int accepted;
    longint accept_cycles[$];

    // records received and not yet judged
    record_entry_t firsts[$];
    record_entry_t deferred_in[$];
    violation_entry_t violations[$];
    expected_piece_t deferred_expected[$];
    int first_count;
    int output_position;

    // window and field of the model
    piece_t pieces[$];
    bit field_open;
    int field_previous_x;
    piece_t recent_cuts[$];

    // flight of the shot before the one being judged
    longint previous_first;
    bit previous_cut;

    // limit sets as the register side sent them
    version_t versions[$];
    limits_t mirror;
    int lo_committed;
    longint presetn_assert_ps;
    longint settle_ps;

    // counts
    int count_shots;
    int count_first;
    int count_deferred;
    int count_violations;
    int count_reason[8];
    int count_cut;
    int count_split;
    int count_unchecked;
    int count_fields;
    int count_lost;
    int cut_shapes[16];
    int refusals[6];
    int neighbor_histogram[16];
    int latency_max;
    longint latency_sum;
    int latency_count;
    int latency_over;
    longint first_accept;
    longint last_accept;
    int window_full_count;
    int violations_since_reset;

    function new(string name);
      this.name = name;
      errors = 0;
      error_limit = 8;
      stop_limit = 8;
      next_shot = 0;
      accepted = 0;
      first_count = 0;
      output_position = 0;
      field_open = 0;
      field_previous_x = 0;
      previous_first = -1;
      previous_cut = 0;
      mirror = reset_limits();
      versions.delete();
      add_version(0);
      lo_committed = 0;
      presetn_assert_ps = -1;
      settle_ps = 3000000;
      count_shots = 0;
      count_first = 0;
      count_deferred = 0;
      count_violations = 0;
      foreach (count_reason[i]) count_reason[i] = 0;
      count_cut = 0;
      count_split = 0;
      count_unchecked = 0;
      count_fields = 0;
      count_lost = 0;
      foreach (cut_shapes[i]) cut_shapes[i] = 0;
      foreach (refusals[i]) refusals[i] = 0;
      foreach (neighbor_histogram[i]) neighbor_histogram[i] = 0;
      latency_max = 0;
      latency_sum = 0;
      latency_count = 0;
      latency_over = 0;
      first_accept = -1;
      last_accept = -1;
      window_full_count = 0;
      violations_since_reset = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= error_limit) $display("ERROR %s", text);
    endfunction

    // limit sets
    function void add_version(longint available_ps);
      version_t v;
      v.lim = mirror;
      v.available_ps = available_ps;
      versions.push_back(v);
    endfunction

    function int newest_before(longint t_ps, bit inclusive);
      for (int i = versions.size() - 1; i >= 0; i--)
        if (versions[i].available_ps < t_ps || (inclusive && versions[i].available_ps == t_ps))
          return i;
      return 0;
    endfunction

    function int forced_version(longint t_ps);
      for (int i = versions.size() - 1; i >= 0; i--) begin
        if (versions[i].available_ps < presetn_assert_ps) return lo_committed;
        if (versions[i].available_ps + settle_ps <= t_ps) return i;
      end
      return lo_committed;
    endfunction

    function void presetn_asserted(longint t_ps);
      presetn_assert_ps = t_ps;
      mirror = reset_limits();
    endfunction

    function void presetn_released(longint t_ps);
      add_version(t_ps);
    endfunction

    // an accepted shot
    function void accept(bit [79:0] record, longint offered, longint cycle, longint t_ps, bit allow_late,
                         bit allow_overflow);
      shot_entry_t s;
      s.record = {record[79:3], 3'b000};
      s.offer_cycle = offered;
      s.accept_cycle = cycle;
      s.hi_version = newest_before(t_ps, 0);
      s.lo_version = max2(lo_committed, forced_version(t_ps));
      if (s.lo_version > s.hi_version) s.lo_version = s.hi_version;
      s.allow_late = allow_late;
      s.allow_overflow = allow_overflow;
      shots.push_back(s);
      accept_cycles.push_back(cycle);
      accepted++;
      count_shots++;
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
    endfunction

    // a first record on the east link
    function void first_arrived(bit [79:0] data, longint cycle, longint last_stall);
      record_entry_t e;
      int latency;
      bit stall_free_since;
      if (first_count >= accepted) begin
        fail($sformatf("%s: first record %s with no shot waiting for one", name, record_text(data)));
        return;
      end
      latency = int'(cycle - accept_cycles[first_count]);
      stall_free_since = last_stall < accept_cycles[first_count];
      if (stall_free_since) begin
        if (latency > latency_max) latency_max = latency;
        latency_sum += latency;
        latency_count++;
        if (latency > LATENCY_BOUND) begin
          latency_over++;
          fail($sformatf("%s: shot %0d left %0d cycles after acceptance, bound %0d (%s)", name,
                         first_count, latency, LATENCY_BOUND, record_text(data)));
        end
      end
      e.data = data;
      e.cycle = cycle;
      e.position = output_position;
      output_position++;
      firsts.push_back(e);
      first_count++;
      count_first++;
    endfunction

    function void deferred_arrived(bit [79:0] data, longint cycle);
      record_entry_t e;
      e.data = data;
      e.cycle = cycle;
      e.position = output_position;
      output_position++;
      deferred_in.push_back(e);
      count_deferred++;
    endfunction

    function void violation_arrived(bit [31:0] data, longint cycle);
      violation_entry_t e;
      e.data = data;
      e.cycle = cycle;
      violations.push_back(e);
      count_violations++;
      violations_since_reset++;
    endfunction

    // deferred records against their queue
    function void match_deferred();
      while (deferred_in.size() > 0 && deferred_expected.size() > 0) begin
        record_entry_t got = deferred_in.pop_front();
        expected_piece_t want = deferred_expected.pop_front();
        if (got.data != want.data)
          fail($sformatf("%s: deferred record of shot %0d: expected %s, got %s", name, want.shot,
                         record_text(want.data), record_text(got.data)));
        if (got.position < want.first_position)
          fail($sformatf("%s: deferred record of shot %0d left before the shot's first record",
                         name, want.shot));
      end
    endfunction

    // window helpers
    function void open_field(int x);
      if (field_open && x < field_previous_x) begin
        pieces.delete();
        recent_cuts.delete();
        count_fields++;
      end
      field_open = 1;
      field_previous_x = x;
    endfunction

    // Free the pieces whose column the judged shot passes. The sweep reaches its x once every earlier shot
    // has left the flight and the shot waits at the input. A shot counts as in flight from its acceptance
    // to its first record: the interface lets shots in flight still produce records, so a shot whose
    // records are queued has left. Inside the block it leaves at or before that edge, so the bench frees
    // late, never early, and takes the rule as met only in the cycle after the edge that shows it.
    // The ports do not show when a cut's pieces are stored, and the shot just behind a cut may be checked
    // before then, so a cut shot counts as in flight until that next shot's first record.
    function void expire(int x, longint offered, longint first);
      longint flight_end = previous_cut ? first : previous_first;
      longint moment = (flight_end > offered ? flight_end : offered) + 1;
      foreach (pieces[i])
        if (pieces[i].freed < 0 && (pieces[i].x1 >>> 10) < (x >>> 10))
          pieces[i].freed = moment > pieces[i].stored_by ? moment : pieces[i].stored_by;
    endfunction

    function void prune(longint accepted_at);
      piece_t kept[$];
      foreach (pieces[i])
        if (pieces[i].freed < 0 || pieces[i].freed + HOLD_CYCLES + TRACE_CYCLES >= accepted_at)
          kept.push_back(pieces[i]);
      pieces = kept;
    endfunction

    // every limit set the shot may have seen, and every storage of unsure pieces
    function void predict_all_into(shot_entry_t s, piece_t sure[$], piece_t unsure[$], claim_t claim,
                                   ref outcome candidates[$]);
      int subsets = 1 << unsure.size();
      for (int ver = s.lo_version; ver <= s.hi_version; ver++) begin
        bit duplicate = 0;
        for (int older = s.lo_version; older < ver; older++)
          if (versions[older].lim == versions[ver].lim) duplicate = 1;
        if (duplicate) continue;
        for (int mask = 0; mask < subsets; mask++) begin
          piece_t nb[$];
          outcome o;
          nb = sure;
          foreach (unsure[i]) if (mask[i]) nb.push_back(unsure[i]);
          o = predict(s.record, next_shot, next_shot, versions[ver].lim, nb, claim);
          o.version = ver;
          candidates.push_back(o);
        end
      end
    endfunction

    function automatic outcome_queue predict_all(shot_entry_t s, piece_t sure[$], piece_t unsure[$],
                                                  claim_t claim);
      outcome_queue q;
      predict_all_into(s, sure, unsure, claim, q);
      return q;
    endfunction

    function automatic outcome_queue matching(outcome_queue candidates, bit [79:0] first, bit reported,
                                               bit [31:0] violation);
      outcome_queue q;
      foreach (candidates[i]) begin
        outcome o = candidates[i];
        if (o.first == first && o.has_violation == reported && (!o.has_violation || o.violation == violation))
          q.push_back(o);
      end
      return q;
    endfunction

    // how long the block must have held a freed piece to find the window full
    function string full_text(shot_entry_t s, longint first, int held, int later, longint freed_late[$]);
      int short_by = WINDOW_SLOTS - held - later;
      string text;
      text = $sformatf(" WINDOW_FULL with at most %0d pieces held by the expiry rule and %0d slots of later shots,",
                       held, later);
      text = {text, $sformatf(" accepted at cycle %0d, first record at cycle %0d;", s.accept_cycle, first)};
      if (short_by <= freed_late.size())
        text = {text, $sformatf(" a full window needs %0d more pieces, the last of them freed at cycle %0d, %0d to %0d cycles before;",
                                short_by, freed_late[short_by - 1], s.accept_cycle - freed_late[short_by - 1],
                                first - freed_late[short_by - 1])};
      else
        text = {text, $sformatf(" a full window needs %0d more pieces, and only %0d were freed in the last %0d cycles;",
                                short_by, freed_late.size(), HOLD_CYCLES + TRACE_CYCLES)};
      return text;
    endfunction

    // judge the oldest shot once its records are in
    function bit judge_one(bit final_pass);
      shot_entry_t s;
      record_entry_t f;
      violation_entry_t v;
      bit reported;
      bit [31:0] got_violation;
      claim_t claim;
      piece_t sure[$];
      piece_t unsure[$];
      outcome candidates[$];
      outcome matched[$];
      outcome chosen;
      int held;
      int later;
      int live_sure;
      int lookup;
      int x;
      longint freed_late[$];

      if (shots.size() == 0 || firsts.size() == 0) return 0;
      s = shots[0];
      f = firsts[0];
      reported = f.data[2];
      got_violation = 0;
      if (reported) begin
        if (violations.size() == 0) return 0;
        v = violations[0];
        got_violation = v.data;
        if (int'(v.data[23:12]) != next_shot % 4096) begin
          fail($sformatf("%s: shot %0d has the reported bit, but the next violation record is %s",
                         name, next_shot, violation_text(v.data)));
          violations.pop_front();
          return 1;
        end
      end else if (violations.size() > 0 && int'(violations[0].data[23:12]) == next_shot % 4096) begin
        fail($sformatf("%s: violation record %s for shot %0d, whose first record lacks the reported bit",
                       name, violation_text(violations[0].data), next_shot));
      end

      // field and window as this shot sees them
      x = rec_x(s.record);
      open_field(x);
      expire(x, s.offer_cycle, f.cycle);
      prune(s.accept_cycle);

      // A piece counts as held if its slot may still be taken at some cycle from acceptance to first record
      held = 0;
      live_sure = 0;
      foreach (pieces[i]) begin
        if (pieces[i].freed < 0 || pieces[i].freed + HOLD_CYCLES >= s.accept_cycle) held++;
        else freed_late.push_back(pieces[i].freed);
        if (!pieces[i].maybe && pieces[i].x1 >= (x & ~1023)) live_sure++;
      end
      freed_late.rsort();

      // Shots accepted before this first record may have taken their own slots before a cut's pieces are
      // stored. Their own cuts come after this shot's, since records leave in order.
      later = 0;
      for (int i = 1; i < shots.size(); i++)
        if (shots[i].accept_cycle <= f.cycle && !is_malformed(shots[i].record)) later++;
      while (recent_cuts.size() > 0 && recent_cuts[0].owner < next_shot - RECENT_CUTS)
        void'(recent_cuts.pop_front());
      begin
        piece_t me = shot_box(s.record, next_shot);
        foreach (pieces[i]) begin
          if (boxes_overlap(me, pieces[i])) begin
            if (pieces[i].maybe) unsure.push_back(pieces[i]);
            else sure.push_back(pieces[i]);
          end
        end
        lookup = sure.size() + unsure.size();
        foreach (recent_cuts[i]) if (boxes_overlap(me, recent_cuts[i])) lookup++;
      end
      if (unsure.size() > 6) begin
        fail($sformatf("%s: shot %0d overlaps %0d pieces of unknown storage; the bench cannot judge it",
                       name, next_shot, unsure.size()));
        while (unsure.size() > 6) void'(unsure.pop_back());
      end

      // timing-dependent reasons as reported
      claim.claimed_neighbors = got_violation[NEIGHBORS];
      claim.claimed_late = got_violation[LATE];
      claim.claimed_full = got_violation[WINDOW_FULL];
      claim.allow_late = s.allow_late;
      claim.allow_overflow = s.allow_overflow || lookup > 8;
      claim.allow_full = held >= WINDOW_SLOTS;
      claim.allow_full_cut = held + later >= WINDOW_SLOTS;
      claim.force_full = live_sure >= WINDOW_SLOTS;

      candidates = predict_all(s, sure, unsure, claim);
      matched = matching(candidates, f.data, reported, got_violation);

      // a timing reason where this run does not allow it: report it, then follow the block
      if (matched.size() == 0) begin
        claim_t lenient = claim;
        outcome followed[$];
        lenient.allow_late = 1;
        lenient.allow_overflow = 1;
        lenient.allow_full = 1;
        lenient.allow_full_cut = 1;
        followed = matching(predict_all(s, sure, unsure, lenient), f.data, reported, got_violation);
        if (followed.size() > 0) begin
          string why = "";
          if (got_violation[LATE] && !claim.allow_late)
            why = {why, " LATE, although this shot's dose check is what the case judges;"};
          if (got_violation[NEIGHBORS] && !claim.allow_overflow)
            why = {why, $sformatf(" NEIGHBORS with %0d overlapping pieces and at most %0d window records;",
                                  sure.size() + unsure.size(), lookup)};
          if (got_violation[WINDOW_FULL] && !(claim.allow_full || (followed[0].cut && claim.allow_full_cut)))
            why = {why, full_text(s, f.cycle, held, followed[0].cut ? later : 0, freed_late)};
          fail($sformatf("%s: shot %0d reported%s\n  shot      %s\n  violation %s", name, next_shot, why,
                         record_text(s.record), violation_text(got_violation)));
          matched = followed;
        end
      end

      if (matched.size() == 0) begin
        outcome o = candidates[candidates.size() - 1];
        string text;
        text = $sformatf("%s: shot %0d mismatch\n  shot      %s\n  limits    %s\n  expected  %s\n  got       %s",
                         name, next_shot, record_text(s.record), limits_text(versions[o.version].lim),
                         record_text(o.first), record_text(f.data));
        if (o.has_violation || reported)
          text = {text, $sformatf("\n  expected violation %s\n  got violation      %s",
                                  o.has_violation ? violation_text(o.violation) : "none",
                                  reported ? violation_text(got_violation) : "none")};
        text = {text, $sformatf("\n  overlapping pieces %0d (%0d of unknown storage), limit sets %0d to %0d, pieces held %0d to %0d",
                                sure.size() + unsure.size(), unsure.size(), s.lo_version, s.hi_version,
                                live_sure, held)};
        foreach (sure[i])
          if (i < 10)
            text = {text, $sformatf("\n    piece of shot %0d: x %0d..%0d y %0d..%0d dose %0d", sure[i].owner,
                                    sure[i].x0, sure[i].x1, sure[i].y0, sure[i].y1, sure[i].dose)};
        fail(text);
        chosen = o;
      end else begin
        // several limit sets may fit the first record; the deferred records decide
        bit agree = 1;
        foreach (matched[i]) if (!same_outcome(matched[i], matched[0])) agree = 0;
        if (!agree) begin
          outcome still[$];
          if (deferred_expected.size() > 0) return 0;
          foreach (matched[i]) begin
            outcome o = matched[i];
            bit fits = 1;
            foreach (o.deferred[k])
              if (k < deferred_in.size() && deferred_in[k].data != o.deferred[k]) fits = 0;
            if (fits) still.push_back(o);
          end
          if (still.size() == 0) begin
            fail($sformatf("%s: shot %0d: no limit set explains its deferred records (first %s)",
                           name, next_shot, record_text(f.data)));
            still.push_back(matched[0]);
          end
          agree = 1;
          foreach (still[i]) if (!same_outcome(still[i], still[0])) agree = 0;
          if (!agree && !final_pass) begin
            int longest = 0;
            foreach (still[i]) longest = max2(longest, still[i].deferred.size());
            if (deferred_in.size() < longest) return 0;
          end
          chosen = still[0];
          foreach (still[i]) if (still[i].deferred.size() < chosen.deferred.size()) chosen = still[i];
          matched = still;
        end else begin
          chosen = matched[0];
        end
        foreach (matched[i]) if (matched[i].version < chosen.version) chosen.version = matched[i].version;
      end

      // take the result into the model
      if (chosen.version > lo_committed) lo_committed = chosen.version;
      foreach (chosen.store[i]) begin
        piece_t p = chosen.store[i];
        p.owner = next_shot;
        p.stored_by = f.cycle;
        pieces.push_back(p);
      end
      previous_first = f.cycle;
      previous_cut = chosen.cut;
      if (chosen.cut) recent_cuts.push_back(shot_box(s.record, next_shot));
      foreach (chosen.deferred[i]) begin
        expected_piece_t e;
        e.data = chosen.deferred[i];
        e.shot = next_shot;
        e.first_position = f.position;
        deferred_expected.push_back(e);
      end

      // counts
      if (reported) begin
        for (int b = 0; b < 8; b++) if (got_violation[24 + b]) count_reason[b]++;
        if (got_violation[WINDOW_FULL]) window_full_count++;
      end
      if (chosen.cut) begin
        count_cut++;
        cut_shapes[chosen.cut_shape]++;
      end
      if (chosen.split) count_split++;
      if (chosen.refusal >= 0) refusals[chosen.refusal]++;
      if (!chosen.checked) count_unchecked++;
      if (chosen.checked) neighbor_histogram[min2(chosen.neighbor_count, 15)]++;

      shots.pop_front();
      firsts.pop_front();
      if (reported) violations.pop_front();
      next_shot++;
      return 1;
    endfunction

    function void process(bit final_pass = 0);
      while (judge_one(final_pass)) match_deferred();
      match_deferred();
    endfunction

    // everything accepted has been judged and delivered
    function bit settled();
      return shots.size() == 0 && firsts.size() == 0 && deferred_in.size() == 0 &&
             deferred_expected.size() == 0 && violations.size() == 0;
    endfunction

    function string pending_text();
      string s;
      s = $sformatf("%0d shots unjudged, %0d first records, %0d deferred records waiting, %0d deferred records missing, %0d violation records waiting",
                    shots.size(), firsts.size(), deferred_in.size(), deferred_expected.size(),
                    violations.size());
      if (shots.size() > 0)
        s = {s, $sformatf("\n  oldest unjudged shot %0d: %s, accepted at cycle %0d", next_shot,
                          record_text(shots[0].record), shots[0].accept_cycle)};
      if (deferred_expected.size() > 0)
        s = {s, $sformatf("\n  oldest missing deferred record of shot %0d: %s",
                          deferred_expected[0].shot, record_text(deferred_expected[0].data))};
      if (violations.size() > 0)
        s = {s, $sformatf("\n  oldest waiting violation record: %s", violation_text(violations[0].data))};
      if (deferred_in.size() > 0)
        s = {s, $sformatf("\n  oldest unexpected deferred record: %s", record_text(deferred_in[0].data))};
      return s;
    endfunction

    // A core reset loses what is in flight
    function void core_reset();
      process(1);
      count_lost += shots.size();
      shots.delete();
      firsts.delete();
      deferred_in.delete();
      deferred_expected.delete();
      violations.delete();
      accept_cycles.delete();
      pieces.delete();
      recent_cuts.delete();
      previous_first = -1;
      previous_cut = 0;
      field_open = 0;
      next_shot = 0;
      accepted = 0;
      first_count = 0;
      violations_since_reset = 0;
    endfunction

    function int count_violations_since_reset();
      return violations_since_reset;
    endfunction

    function void core_released(longint t_ps);
      lo_committed = newest_before(t_ps, 1);
    endfunction

    function void summary();
      $display("SUMMARY %s: shots %0d, first records %0d, deferred records %0d, violation records %0d",
               name, count_shots, count_first, count_deferred, count_violations);
      $display("SUMMARY %s: cuts %0d, splits %0d, unchecked %0d, new fields %0d, lost to reset %0d",
               name, count_cut, count_split, count_unchecked, count_fields, count_lost);
      $display("SUMMARY %s: UNDERSIZE %0d OVERSIZE %0d MALFORMED %0d OVERDOSE %0d NEIGHBORS %0d WINDOW_FULL %0d LATE %0d",
               name, count_reason[0], count_reason[1], count_reason[2], count_reason[3],
               count_reason[4], count_reason[5], count_reason[6]);
      $display("SUMMARY %s: refused cuts: disabled %0d triangle %0d split %0d nothing-left %0d four-piece %0d sliver %0d",
               name, refusals[0], refusals[1], refusals[2], refusals[3], refusals[4], refusals[5]);
      if (latency_count > 0)
        $display("SUMMARY %s: latency over %0d stall-free shots: max %0d, mean %0.1f cycles", name,
                 latency_count, latency_max, real'(latency_sum) / latency_count);
    endfunction
  endclass

  // 32-bit xorshift (shift left 13, right 17, left 5)
  class xorshift;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = seed == 0 ? 32'h1 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

endpackage
