  // core domain state seen by the bench

  typedef struct {
    road_t  road;
    int     event_id;
    bit     first;
    longint eoe_edge;
  } expected_road_t;

  typedef enum { READY_HIGH, READY_LOW, READY_RANDOM, READY_PERIODIC } ready_mode_t;

  // sampled just ahead of each core edge
  bit        s_cl_valid;
  bit        s_cl_ready;
  bit [23:0] s_cl_data;
  bit        s_road_valid;
  bit        s_road_ready;
  bit [63:0] s_road_data;
  bit        s_bist_start;
  bit        s_bist_done;
  bit        s_bist_pass;
  bit        s_core_rst_n;

  bit        p_road_valid = 0;
  bit        p_road_ready = 0;
  bit [63:0] p_road_data = '0;
  bit        p_bist_start = 0;
  bit        p_bist_done = 0;
  bit        p_core_rst_n = 1;

  // reset bookkeeping
  bit        core_armed = 0;
  bit        hclk_armed = 0;
  int        hclk_reset_count = 0;
  realtime   core_reset_fall = -100.0;
  realtime   core_reset_rise = -100.0;
  realtime   hclk_reset_fall = -100.0;
  int        release_edges = 0;
  bit        core_settled = 0;

  // cluster driver
  drive_item_t drive_queue [$];
  bit        offering = 0;
  bit        driver_paused = 0;
  bit        random_inputs = 0;
  bit        next_cl_valid = 0;
  bit [23:0] next_cl_data = '0;
  ready_mode_t ready_mode = READY_HIGH;
  int        ready_percent = 50;
  int        ready_period = 4;
  bit        next_road_ready = 1;
  int        ready_streak = 0;

  // event tracking
  cluster_t  event_clusters [$];
  expected_road_t expected [$];
  int        event_count = 0;
  bit        discard_clusters = 0;
  int        discarded_clusters = 0;
  int        interrupted_clusters = 0;
  bit        in_event = 0;
  int        accepted_clusters = 0;
  int        roads_seen = 0;
  int        full_events = 0;
  int        firing_events = 0;
  int        empty_events = 0;
  int        six_cluster_full_events = 0;
  int        full_then_six_fire = 0;
  bit        last_event_full = 0;

  // end-of-event hold
  longint    eoe_edge = -1000;
  bit        hold_open = 0;
  bit        hold_rise_seen = 0;
  bit        hold_offering = 0;
  bit        hold_exact = 0;
  int        last_hold = -1;
  longint    leave_low = -1;
  longint    leave_high = -1;
  // set by a run that keeps the survivor queue clear, so every end-of-event cluster leaves at t1
  bit        leave_known = 0;

  // ingest count of accounted output loads, as a lower and an upper bound
  int        b_low = 0;
  int        b_high = 0;
  int        b_low_before = 0;
  int        b_high_before = 0;

  // flow figures
  bit        flow_checks = 0;
  bit        ready_must_be_low = 0;
  int        stall_cycles = 0;
  int        worst_gap = -1;
  int        worst_first_road = -1;
  int        gaps_measured = 0;
  int        exact_holds = 0;
  int        first_roads_measured = 0;

  // MBIST
  bit        bist_running = 0;
  bit        bist_start_known = 0;
  longint    bist_start_edge = 0;
  longint    bist_low_from = 0;
  bit        bist_cleared = 0;
  longint    bist_done_edge = 0;
  int        bist_last_cycles = -1;
  bit        bist_expect_pass = 1;
  bit [7:0]  bist_expect_macros = 8'hFF;

  // registered outputs change only at a core edge or at core reset assertion
  always @(cl_ready or road_valid or road_data or bist_done or bist_pass) begin
    if (core_armed && $realtime != core_rise_time && $realtime != core_reset_fall && $realtime != hclk_reset_fall)
      fail($sformatf("a registered core output changed between core edges (cl_ready %b road_valid %b bist_done %b)",
                     cl_ready, road_valid, bist_done));
  end

  always @(core_sample) core_monitor();

  always @(posedge core_clk) begin
    #(DRIVE_DELAY);
    cl_valid = next_cl_valid;
    cl_data = next_cl_data;
    road_ready = next_road_ready;
  end

  function automatic void core_monitor();
    core_edge++;
    s_cl_valid = cl_valid;
    s_cl_ready = cl_ready;
    s_cl_data = cl_data;
    s_road_valid = road_valid;
    s_road_ready = road_ready;
    s_road_data = road_data;
    s_bist_start = bist_start;
    s_bist_done = bist_done;
    s_bist_pass = bist_pass;
    s_core_rst_n = core_rst_n;

    if (core_armed) begin
      reset_checks();
      if (s_core_rst_n) begin
        bist_checks();
        cluster_checks();
        road_checks();
      end
    end

    p_road_valid = s_road_valid && s_core_rst_n;
    p_road_ready = s_road_ready;
    p_road_data = s_road_data;
    p_bist_start = s_bist_start;
    p_bist_done = s_bist_done && s_core_rst_n;
    p_core_rst_n = s_core_rst_n;
    ready_streak = s_road_ready ? ready_streak + 1 : 0;

    drive_next();
  endfunction

  // resets
  function automatic void reset_checks();
    if (!s_core_rst_n) begin
      release_edges = 0;
      if (core_settled && (s_cl_ready || s_road_valid || s_bist_done))
        fail($sformatf("core reset applied but cl_ready %b road_valid %b bist_done %b",
                       s_cl_ready, s_road_valid, s_bist_done));
      core_settled = 1;
      return;
    end
    if (release_edges < 2) begin
      release_edges++;
      if (s_cl_ready || s_road_valid)
        fail($sformatf("edge %0d of the core reset release shows cl_ready %b road_valid %b",
                       release_edges, s_cl_ready, s_road_valid));
    end
  endfunction

  function automatic void on_core_reset();
    expected.delete();
    event_clusters.delete();
    in_event = 0;
    hold_open = 0;
    leave_low = -1;
    leave_high = -1;
    discard_clusters = 0;
    b_low = 0;
    b_high = 0;
    b_low_before = 0;
    b_high_before = 0;
    model.reset_core();
    if (bist_running) model.forget_banks();
    bist_running = 0;
    bist_cleared = 0;
    core_armed = 1;
  endfunction

  // from a random power-on state an asynchronous reset can be low already, so the first one is judged at the edges
  task automatic core_reset_pulse(real length);
    bit first;
    first = !core_armed;
    clear_of_edges();
    core_reset_fall = $realtime;
    core_rst_n = 1'b0;
    on_core_reset();
    #(0.5);
    if (!first && cl_ready !== 1'b0 || road_valid !== 1'b0 || bist_done !== 1'b0 || bist_pass !== 1'b0)
      fail("core reset assertion did not clear cl_ready, road_valid, bist_done and bist_pass at once");
    #(length - 0.5);
    clear_of_edges();
    core_rst_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  // MBIST pins
  function automatic void bist_checks();
    if (s_bist_pass && !s_bist_done) fail("bist_pass high while bist_done is low");

    if (s_bist_start && !p_bist_start && p_core_rst_n && !bist_running) begin
      bist_running = 1;
      bist_start_known = 1;
      bist_start_edge = core_edge;
      bist_low_from = core_edge + 1;
      bist_cleared = 0;
      model.forget_banks();
      model.enable = 0;
      model.bist_done = 0;
      model.bist_pass = 0;
      discard_clusters = 1;
      interrupted_clusters += event_clusters.size();
      event_clusters.delete();
    end

    if (bist_running) begin
      if (!bist_cleared && core_edge >= bist_low_from) begin
        if (s_bist_done) fail("bist_done still high after the MBIST start");
        bist_cleared = 1;
      end else if (bist_cleared && s_bist_done) begin
        bist_running = 0;
        bist_done_edge = core_edge - 1;
        if (bist_start_known) begin
          bist_last_cycles = int'(bist_done_edge - bist_start_edge);
          if (bist_last_cycles > BIST_LIMIT)
            fail($sformatf("MBIST took %0d edges, more than %0d", bist_last_cycles, BIST_LIMIT));
        end
        model.bist_done = 1;
        model.bist_pass = bist_expect_pass;
        model.macro_pass = bist_expect_macros;
        model.bist_background();
        note($sformatf("MBIST done at edge %0d%s", bist_done_edge,
                       bist_start_known ? $sformatf(", %0d edges after its start", bist_last_cycles) : ""));
      end
    end else begin
      if (p_bist_done && !s_bist_done) fail("bist_done fell with no MBIST start and no core reset");
      if (s_bist_done && !p_bist_done) fail("bist_done rose with no MBIST running");
    end

    if (s_bist_done && !bist_running && s_bist_pass != model.bist_pass)
      fail($sformatf("bist_pass %b with bist_done high, expected %b", s_bist_pass, model.bist_pass));
  endfunction

  // cluster input, events and the end-of-event hold
  function automatic void cluster_checks();
    bit accepted;
    int since;
    accepted = s_cl_valid && s_cl_ready;

    if (flow_checks && in_event && s_cl_valid && !s_cl_ready) begin
      stall_cycles++;
      fail("the cluster input stalled within an event with road_ready high");
    end

    ingest_count();
    if (ready_must_be_low && s_cl_ready) fail("cl_ready high while the filter is disabled or MBIST runs");

    if (hold_open) begin
      since = int'(core_edge - eoe_edge);
      if (since <= HOLD_EDGES && s_cl_ready)
        fail($sformatf("cl_ready high at edge t%0d after an end-of-event cluster", since));
      if (!s_cl_valid) hold_offering = 0;
      if (!hold_rise_seen && s_cl_ready) begin
        hold_rise_seen = 1;
        last_hold = since;
        if (hold_exact && (flow_checks || leave_known)) exact_rise_check(since, 1);
      end else if (!hold_rise_seen && hold_exact && (flow_checks || leave_known)) exact_rise_check(since, 0);
      if (!hold_rise_seen && flow_checks && since >= EVENT_GAP_LIMIT + 1)
        fail($sformatf("cl_ready still low at edge t%0d after an end-of-event cluster with road_ready high", since));
      if (accepted) begin
        if (hold_offering && flow_checks) begin
          int gap;
          gap = since - 1;
          gaps_measured++;
          if (gap > worst_gap) worst_gap = gap;
          if (gap > EVENT_GAP_LIMIT)
            fail($sformatf("%0d idle cycles between events with road_ready high", gap));
        end
        hold_open = 0;
      end
    end

    if (!accepted) return;
    accepted_clusters++;
    if (discard_clusters) begin
      discarded_clusters++;
      if (s_cl_data[23]) fail("bench: an end-of-event cluster was accepted while its event is being discarded");
      in_event = 1;
      return;
    end
    event_clusters.push_back(cluster_t'(s_cl_data));
    in_event = !s_cl_data[23];
    if (s_cl_data[23]) finish_event();
  endfunction

  function automatic void finish_event();
    road_t survivors [$];
    event_info_t info;
    candidate_t candidates [$];
    int id;
    model.evaluate(event_clusters, survivors, info, candidates);
    if (info.unknown_word) fail("bench: an event reads a bank word that the bench never loaded");
    id = event_count++;
    foreach (survivors[i]) begin
      expected_road_t e;
      e.road = survivors[i];
      e.event_id = id;
      e.first = i == 0;
      e.eoe_edge = core_edge;
      expected.push_back(e);
    end
    if (info.survivors == GHOST_CANDIDATES) full_events++;
    if (info.survivors == GHOST_CANDIDATES && info.clusters == 6) six_cluster_full_events++;
    if (last_event_full && info.clusters == 6 && info.survivors > 0) full_then_six_fire++;
    last_event_full = info.survivors == GHOST_CANDIDATES;
    if (info.survivors > 0) firing_events++;
    else empty_events++;
    event_clusters.delete();

    eoe_edge = core_edge;
    hold_open = 1;
    hold_rise_seen = 0;
    hold_offering = 1;
    // with road_ready high the end-of-event cluster leaves the input register at t1 or t2
    hold_exact = (flow_checks && ready_streak >= READY_STREAK) || leave_known;
    if (info.can_fire) begin
      if (hold_exact) begin
        leave_low = core_edge + 1;
        leave_high = leave_known ? core_edge + 1 : core_edge + 2;
      end else begin
        leave_low = -1;
        leave_high = -1;
        b_low = 0;
        b_high = 63;
      end
    end
  endfunction

  // B of the ingest, as a lower bound (leaving at t1, counting that edge's fall) and an upper bound
  function automatic int saturate(int value);
    return value > 63 ? 63 : value < 0 ? 0 : value;
  endfunction

  function automatic void ingest_count();
    int fall;
    bit high_leaves;
    fall = s_road_ready || !s_road_valid;
    high_leaves = core_edge == leave_high;
    b_low_before = b_low;
    b_high_before = b_high;
    b_low = saturate(b_low - fall);
    if (core_edge == leave_low) b_low = saturate((b_low > 10 ? b_low : 10) + GHOST_CANDIDATES);
    if (!high_leaves || leave_known) b_high = saturate(b_high - fall);
    if (high_leaves) b_high = saturate((b_high > 10 ? b_high : 10) + GHOST_CANDIDATES);
  endfunction

  // cl_ready rises for the first edge a >= L + 3 with B <= majority + 12 just before a, or a >= L + 6
  function automatic void exact_rise_check(int since, bit rose);
    int threshold;
    int late;
    bit may_rise;
    bit must_rise;
    threshold = model.majority() + 12;
    late = leave_known ? 0 : 1;
    may_rise = since >= 4 && (b_low_before <= threshold || since >= 7);
    must_rise = (since >= 4 + late && b_high_before <= threshold) || since >= 7 + late;
    if (rose) exact_holds++;
    if (rose && !may_rise)
      fail($sformatf("cl_ready rose at t%0d while the ingest count is still above %0d (at least %0d)",
                     since, threshold, b_low_before));
    if (!rose && must_rise)
      fail($sformatf("cl_ready still low at t%0d although the ingest count is at most %0d (%0d)",
                     since, threshold, b_high_before));
  endfunction

  // road output and scoreboard
  function automatic void road_checks();
    if (p_road_valid && !p_road_ready && !(s_road_valid && s_road_data == p_road_data))
      fail($sformatf("road output changed while road_ready was low: valid %b data %h, was %h",
                     s_road_valid, s_road_data, p_road_data));
    if (!s_road_valid) return;

    if (!p_road_valid || p_road_ready) begin
      if (expected.size() == 0)
        fail($sformatf("unexpected road at the output: %s", road_text(road_t'(s_road_data))));
      if (expected[0].first && flow_checks && ready_streak >= READY_STREAK) begin
        int latency;
        latency = int'(core_edge - 1 - expected[0].eoe_edge);
        first_roads_measured++;
        if (latency > worst_first_road) worst_first_road = latency;
        if (latency > FIRST_ROAD_LIMIT)
          fail($sformatf("first road of event %0d reached the output %0d edges after its end-of-event",
                         expected[0].event_id, latency));
      end
    end

    if (s_road_ready) begin
      expected_road_t e;
      if (expected.size() == 0)
        fail($sformatf("unexpected road at the output: %s", road_text(road_t'(s_road_data))));
      e = expected.pop_front();
      roads_seen++;
      if (road_t'(s_road_data) != e.road)
        fail($sformatf("event %0d: road %s, expected %s", e.event_id, road_text(road_t'(s_road_data)),
                       road_text(e.road)));
    end
  endfunction

  // next values of the core inputs
  function automatic void drive_next();
    if (s_cl_valid && s_cl_ready && s_core_rst_n && core_armed && !random_inputs) begin
      if (drive_queue.size() > 0) void'(drive_queue.pop_front());
      offering = 0;
    end

    if (random_inputs) begin
      next_cl_valid = rng.chance(50);
      next_cl_data = 24'(rng.next());
      next_road_ready = rng.chance(50);
      return;
    end

    if (!offering && !driver_paused && drive_queue.size() > 0) begin
      if (drive_queue[0].gap > 0) drive_queue[0].gap--;
      else offering = 1;
    end
    next_cl_valid = offering;
    next_cl_data = offering ? 24'(drive_queue[0].cluster) : 24'(rng.next());

    case (ready_mode)
      READY_HIGH: next_road_ready = 1;
      READY_LOW: next_road_ready = 0;
      READY_RANDOM: next_road_ready = rng.chance(ready_percent);
      READY_PERIODIC: next_road_ready = (core_edge % ready_period) == 0;
    endcase
  endfunction

  // queue the clusters of events
  function automatic void send(cluster_t list[$], int first_gap = 0);
    foreach (list[i]) begin
      drive_item_t item;
      item.cluster = list[i];
      item.gap = i == 0 ? first_gap : 0;
      drive_queue.push_back(item);
    end
  endfunction

  function automatic void cancel_event(int id);
    expected_road_t kept [$];
    foreach (expected[i]) if (expected[i].event_id != id) kept.push_back(expected[i]);
    expected = kept;
  endfunction

  // withdraws the offered cluster and forgets the queued ones, only while cl_ready is low
  function automatic void flush_driver();
    if (s_cl_ready && offering) fail("bench: the driver was flushed while cl_ready is high");
    drive_queue.delete();
    offering = 0;
    next_cl_valid = 0;
  endfunction

  function automatic bit output_idle();
    return drive_queue.size() == 0 && !offering && expected.size() == 0 && event_clusters.size() == 0;
  endfunction

  // waits for every queued cluster to be taken and every expected road to leave
  task automatic drain(int limit = 20000, int quiet = 40);
    int waited;
    waited = 0;
    while (!output_idle()) begin
      @(posedge core_clk);
      if (++waited > limit)
        fail($sformatf("%0d roads still expected and %0d clusters unsent after %0d edges",
                       expected.size(), drive_queue.size(), limit));
    end
    core_cycles(quiet);
  endtask

  task automatic wait_bist_done(int limit = BIST_LIMIT + 400);
    int waited;
    waited = 0;
    while (bist_running) begin
      @(posedge core_clk);
      if (++waited > limit) fail($sformatf("MBIST not done %0d edges after its start", limit));
    end
  endtask

  task automatic pulse_bist_start(int high_edges = 3);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    bist_start = 1'b1;
    core_cycles(high_edges);
    #(DRIVE_DELAY);
    bist_start = 1'b0;
  endtask
