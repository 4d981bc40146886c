  // bring-up, configuration and traffic used by every run

  task automatic quiet_inputs();
    random_inputs = 0;
    random_ahb = 0;
    #(DRIVE_DELAY);
    HSEL = 1'b0;
    HTRANS = TRANS_IDLE;
    HWRITE = 1'b0;
    HSIZE = 3'd2;
    bist_start = 1'b0;
    next_cl_valid = 0;
  endtask

  // both resets from power-on, after random inputs when asked
  task automatic power_up(bit random_start = 0);
    if (random_start) begin
      random_inputs = 1;
      random_ahb = 1;
      #(1500.0);
      @(posedge HCLK);
      quiet_inputs();
    end
    #(3.3);
    fork
      core_reset_pulse(RESET_MIN + 40.0);
      begin
        #(7.7);
        ahb_reset_pulse(RESET_MIN + 50.0);
      end
    join
    hclk_cycles(3);
    core_cycles(6);
  endtask

  task automatic random_layers(int max_shift);
    for (int l = 0; l < LAYERS; l++) begin
      int shift;
      int span;
      int offset;
      shift = rng.range(0, max_shift);
      span = 64 << shift;
      offset = span >= 4095 ? 0 : rng.range(1, 4095 - span);
      write_layer(l, 12'(offset), 4'(shift));
    end
  endtask

  task automatic load_image_words();
    int banks[$];
    int words[$];
    bit [31:0] values[$];
    for (int b = 0; b < BANKS; b++)
      for (int l = 0; l < LAYERS; l++)
        for (int s = 0; s < image.strips; s++) begin
          banks.push_back(b);
          words.push_back(64 * l + s);
          values.push_back(image.word[b][64 * l + s]);
        end
    write_words(banks, words, values);
  endtask

  task automatic load_image(int strips, int extra_per_mille);
    image.build(rng, strips, extra_per_mille);
    load_image_words();
  endtask

  // the usual start: resets, random layers, default match rules, a pattern image, enabled
  task automatic standard_start(int strips, int max_shift = 4, bit random_start = 0, bit [3:0] ghost_layers = 4'd4);
    power_up(random_start);
    random_layers(max_shift);
    write_match(0, ghost_layers);
    load_image(strips, 2);
    set_enable(1);
  endtask

  task automatic throttle(int limit = 120);
    while (drive_queue.size() > limit) @(posedge core_clk);
  endtask

  task automatic send_mixed(int count, int gap_percent = 10, int max_gap = 4);
    for (int i = 0; i < count; i++) begin
      cluster_t list[$];
      builder.mixed(list);
      send(list, rng.chance(gap_percent) ? rng.range(1, max_gap) : 0);
      throttle();
    end
  endtask

  // a bundle with GHOST_LAYERS of 7 or more always leaves GHOST_CANDIDATES survivors
  task automatic send_full();
    cluster_t list[$];
    if (model.ghost_layers < 7 || model.majority7) fail("bench: full events need MATCH 0x700 or above");
    builder.bundle(list, rng.range(0, BUNDLES - 1));
    if (builder.survivors_of(list) != GHOST_CANDIDATES) fail("bench: a bundle event without GHOST_CANDIDATES survivors");
    send(list);
  endtask

  task automatic send_bundle(int group = -1);
    cluster_t list[$];
    builder.bundle(list, group < 0 ? rng.range(0, BUNDLES - 1) : group);
    send(list);
  endtask

  task automatic send_six_layer();
    cluster_t list[$];
    builder.six_layer_road(list);
    send(list);
  endtask

  task automatic send_unmatched();
    cluster_t list[$];
    road_t survivors[$];
    event_info_t info;
    candidate_t candidates[$];
    builder.unmatched(list, model.majority());
    model.evaluate(list, survivors, info, candidates);
    if (!info.can_fire || info.survivors != 0) fail("bench: an out-of-range event that can fire and keeps no road");
    send(list);
  endtask

  task automatic send_short(int clusters, int gap = 0);
    cluster_t list[$];
    builder.short_event(list, clusters);
    send(list, gap);
  endtask

  // a partial event: clusters with no end-of-event, left in the driver's queue
  task automatic send_partial(int roads[$], int count);
    cluster_t list[$];
    builder.targets(list, roads, 8, 8, 0);
    list[list.size() - 1].eoe = 0;
    while (list.size() > count) void'(list.pop_back());
    send(list);
  endtask

  task automatic wait_clusters_taken(int limit = 2000);
    int waited;
    waited = 0;
    while (drive_queue.size() > 0 || offering) begin
      @(posedge core_clk);
      if (++waited > limit) fail($sformatf("%0d clusters not taken after %0d edges", drive_queue.size(), limit));
    end
  endtask

  task automatic reconfigure_match(bit majority7, bit [3:0] ghost_layers);
    bit flow;
    flow = flow_checks;
    flow_checks = 0;
    set_enable(0);
    write_match(majority7, ghost_layers);
    set_enable(1);
    core_cycles(4);
    flow_checks = flow;
  endtask

  function automatic void require(bit condition, string what);
    if (!condition) fail($sformatf("the run did not exercise %s", what));
  endfunction

  function automatic void finish_checks();
    if (expected.size() != 0) fail($sformatf("%0d expected roads never left", expected.size()));
    if (roads_seen == 0) fail("no road was seen");
    if (drive_queue.size() != 0) fail($sformatf("%0d clusters never taken", drive_queue.size()));
    note($sformatf("%0d clusters accepted (%0d discarded), %0d events (%0d firing, %0d empty), %0d roads checked",
                   accepted_clusters, discarded_clusters, event_count, firing_events, empty_events, roads_seen));
    note($sformatf("%0d AHB transfers (%0d ERROR), %0d holds checked exactly", ahb_transfers, ahb_errors, exact_holds));
  endfunction
