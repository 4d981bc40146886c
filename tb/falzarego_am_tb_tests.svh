  // runs

  bit [11:0] saved_offset [LAYERS];
  bit [3:0]  saved_shift [LAYERS];
  bit        saved_majority7;
  bit [3:0]  saved_ghost_layers;

  function automatic void save_config();
    for (int l = 0; l < LAYERS; l++) begin
      saved_offset[l] = model.offset[l];
      saved_shift[l] = model.shift[l];
    end
    saved_majority7 = model.majority7;
    saved_ghost_layers = model.ghost_layers;
  endfunction

  task automatic restore_config();
    for (int l = 0; l < LAYERS; l++) write_layer(l, saved_offset[l], saved_shift[l]);
    write_match(saved_majority7, saved_ghost_layers);
  endtask

  task automatic check_config();
    bit [31:0] value;
    reg_read(CTRL_ADDR, value, EXPECT_OKAY);
    reg_read(MATCH_ADDR, value, EXPECT_OKAY);
    reg_read(INFO_ADDR, value, EXPECT_OKAY);
    for (int l = 0; l < LAYERS; l++) reg_read(LAYER_ADDR + 16'(4 * l), value, EXPECT_OKAY);
  endtask

  task automatic check_reset_values();
    if (model.ctrl_value() != CTRL_RESET || model.match_value() != MATCH_RESET || model.layer_value(3) != LAYER_RESET)
      fail("bench: the model does not hold the reset values");
    check_config();
    check_status(1);
  endtask

  // some known bank words read back
  task automatic check_bank_sample(int count);
    int banks[$];
    int words[$];
    for (int i = 0; i < 20 * count && banks.size() < count; i++) begin
      int b;
      int w;
      b = rng.range(0, BANKS - 1);
      w = rng.range(0, BANK_WORDS - 1);
      if (model.known[b][w]) begin
        banks.push_back(b);
        words.push_back(w);
      end
    end
    read_words(banks, words);
  endtask

  // reads in the first cycles after a core reset until the slave sees the release
  task automatic first_access_after_core_reset(bit [15:0] addr = CTRL_ADDR, bit compare = 1);
    wait (core_rst_n === 1'b1 && HRESETn === 1'b1);
    clear_of_edges();
    for (int i = 0; i <= 40 && (i == 0 || ahb_done[0].resp != RESP_OKAY); i++) begin
      ahb_list.delete();
      ahb_list.push_back(word_access(addr, 0, 32'h0, EXPECT_EITHER));
      ahb_list[0].compare = compare;
      ahb_sequence(i == 0);
    end
    if (ahb_done[0].resp != RESP_OKAY) fail("the slave still answers ERROR long after the core reset ended");
  endtask

  // The slave leaves reset at the second HCLK edge after HRESETn rises, so the
  // earliest transfer that it takes is the one sampled at the third edge.
  task automatic wait_ahb_release();
    wait (HRESETn === 1'b1);
    hclk_cycles(2);
    #(DRIVE_DELAY);
  endtask

  task automatic first_access_after_ahb_reset();
    wait_ahb_release();
    ahb_list.delete();
    ahb_list.push_back(word_access(MATCH_ADDR, 0));
    ahb_list.push_back(word_access(CTRL_ADDR, 1, {31'b0, model.enable}));
    ahb_sequence(1);
  endtask

  task automatic wait_for_events(int count, int limit = 5000);
    int target;
    int waited;
    target = event_count + count;
    waited = 0;
    while (event_count < target) begin
      @(posedge core_clk);
      if (++waited > limit) fail("bench: events not accepted in time");
    end
  endtask

  // workload
  task automatic test_workload();
    standard_start(4, 4);
    ready_mode = READY_HIGH;
    core_cycles(READY_STREAK + 4);
    flow_checks = 1;
    send_mixed(70, 12, 3);
    drain();

    reconfigure_match(0, 4'd7);
    for (int i = 0; i < 16; i++) send_full();
    for (int i = 0; i < 8; i++) begin
      send_full();
      send_six_layer();
    end
    send_mixed(36, 10, 3);
    for (int i = 0; i < 8; i++) send_full();
    drain();

    reconfigure_match(1, 4'd3);
    send_mixed(36, 12, 3);
    drain();
    flow_checks = 0;

    require(six_cluster_full_events >= 30, "six-cluster events of GHOST_CANDIDATES survivors");
    require(full_then_six_fire >= 8, "a full event followed by a six-cluster event that fires");
    require(gaps_measured >= 150 && first_roads_measured >= 80, "measured gaps and first roads");
    $display("FIGURE stall_cycles %0d", stall_cycles);
    $display("FIGURE event_gap_cycles %0d", worst_gap);
    $display("FIGURE eoe_to_road_cycles %0d", worst_first_road);
  endtask

  // MBIST from the pin with the survivor queue full and an event waiting for room, then from
  // CTRL.BIST_START in mid-event with two failing macros
  task automatic test_bist();
    int clean_cycles;
    int waiting;
    int roads[$];
    bit [31:0] value;
    int banks[$];
    int words[$];
    bit [31:0] values[$];

    power_up();
    check_status(1);
    random_layers(3);
    write_match(0, 4'd7);
    load_image(1, 2);
    for (int b = 0; b < BANKS; b++) begin
      banks.push_back(b);
      words.push_back(sram_fault::SIGNATURE_WORD);
      values.push_back(sram_fault::SIGNATURE | 32'(b));
    end
    write_words(banks, words, values);
    set_enable(1);
    ready_mode = READY_HIGH;
    send_mixed(8);
    drain();

    // two full events fill the queue and the third one's end-of-event cluster waits
    ready_mode = READY_LOW;
    core_cycles(2);
    send_full();
    send_full();
    send_six_layer();
    wait_for_events(3);
    waiting = event_count - 1;
    core_cycles(30);
    cancel_event(waiting);

    // the pin, left high past done, and starts while running, which are ignored
    bist_expect_pass = 1;
    bist_expect_macros = 8'hFF;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    bist_start = 1'b1;
    core_cycles(4);
    ready_must_be_low = 1;
    core_cycles(96);
    require(bist_running, "an MBIST start from the pin");
    check_status(0, 32'h0000_000E);
    reg_write(CTRL_ADDR, 32'h1, EXPECT_ERROR);
    reg_read(bank_address(2, 17), value, EXPECT_ERROR);
    reg_write(bank_address(5, 300), 32'h1234_5678, EXPECT_ERROR);
    reg_write(MATCH_ADDR, 32'h0000_0301, EXPECT_ERROR);
    reg_write(LAYER_ADDR + 16'h8, 32'h0003_0100, EXPECT_ERROR);
    reg_write(CTRL_ADDR, 32'h2, EXPECT_OKAY);
    reg_read(CTRL_ADDR, value, EXPECT_OKAY);
    reg_read(MATCH_ADDR, value, EXPECT_OKAY);
    #(DRIVE_DELAY);
    bist_start = 1'b0;
    core_cycles(1000);
    pulse_bist_start(2);
    core_cycles(1000);
    ahb_reset_pulse(RESET_MIN + 30.0);
    first_access_after_ahb_reset();
    if (!road_valid) fail("the queued roads were lost during MBIST");
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    #(DRIVE_DELAY);
    bist_start = 1'b1;
    wait_bist_done();
    clean_cycles = bist_last_cycles;
    core_cycles(50);
    #(DRIVE_DELAY);
    bist_start = 1'b0;
    ready_mode = READY_HIGH;
    drain();
    check_status(1);
    if (!bist_done || !bist_pass) fail("bist_done and bist_pass not both high after a passing MBIST");
    reg_read(STATUS_ADDR, value, EXPECT_OKAY);
    for (int b = 0; b < BANKS; b++)
      $display("MBIST bank %0d %s", b, value[8 + b] ? "pass" : "fail");
    banks.delete();
    words.delete();
    for (int i = 0; i < 16; i++) begin
      banks.push_back(i % BANKS);
      words.push_back(rng.range(0, BANK_WORDS - 1));
    end
    read_words(banks, words);
    ready_must_be_low = 0;

    // reload, enable, then CTRL.BIST_START in mid-event with bank 3 failing on port 1 and bank 6 on port 0
    load_image_words();
    set_enable(1);
    send_mixed(8);
    drain();
    for (int i = 0; i < 4; i++) roads.push_back(builder.plain_road(i));
    send_partial(roads, 24);
    begin
      int taken;
      taken = accepted_clusters;
      while (accepted_clusters < taken + 4) @(posedge core_clk);
    end
    sram_fault::port1_fault = 8'h08;
    sram_fault::port0_fault = 8'h40;
    bist_expect_pass = 0;
    bist_expect_macros = 8'hB7;
    reg_write(CTRL_ADDR, 32'h2, EXPECT_OKAY);
    core_cycles(3);
    ready_must_be_low = 1;
    core_cycles(20);
    flush_driver();
    require(interrupted_clusters > 0, "clusters discarded with the event that MBIST interrupted");
    check_status(0, 32'h0000_000E);
    pulse_bist_start(2);
    wait_bist_done();
    core_cycles(4);
    if (!bist_done || bist_pass) fail("bist_pass high although two macros fail");
    check_status(1);
    sram_fault::port1_fault = 8'h00;
    sram_fault::port0_fault = 8'h00;
    ready_must_be_low = 0;

    // the interrupted event's roads afresh after reload
    load_image_words();
    set_enable(1);
    begin
      cluster_t list[$];
      builder.targets(list, roads, 8, 8, 0);
      send(list);
    end
    send_mixed(8);
    drain();
    $display("FIGURE bist_cycles %0d", clean_cycles);
  endtask

  // registers and banks over AHB-Lite
  task automatic test_registers();
    bit [31:0] value;
    bit [15:0] bad [$];
    int banks[$];
    int words[$];
    bit [31:0] values[$];

    power_up();
    check_reset_values();

    // fields
    reg_write(MATCH_ADDR, 32'hFFFF_FFFF, EXPECT_OKAY);
    reg_read(MATCH_ADDR, value, EXPECT_OKAY);
    reg_write(MATCH_ADDR, 32'h0, EXPECT_OKAY);
    reg_read(MATCH_ADDR, value, EXPECT_OKAY);
    for (int l = 0; l < LAYERS; l++) begin
      reg_write(LAYER_ADDR + 16'(4 * l), l % 2 ? 32'hFFFF_FFFF : rng.next(), EXPECT_OKAY);
      reg_read(LAYER_ADDR + 16'(4 * l), value, EXPECT_OKAY);
    end
    reg_write(CTRL_ADDR, 32'hFFFF_FFFD, EXPECT_OKAY);
    reg_read(CTRL_ADDR, value, EXPECT_OKAY);
    set_enable(0);
    reg_read(CTRL_ADDR, value, EXPECT_OKAY);

    // read-only registers, unmapped and misaligned addresses, other sizes
    reg_write(STATUS_ADDR, 32'hFFFF_FFFF, EXPECT_ERROR);
    reg_write(INFO_ADDR, 32'h0, EXPECT_ERROR);
    check_status(1);
    bad = '{16'h0030, 16'h0034, 16'h00FC, 16'h1000, 16'h3FFC, 16'h8000, 16'h8004, 16'hC000, 16'hFFFC,
            16'h0001, 16'h0002, 16'h0003, 16'h000A, 16'h4001, 16'h4002, 16'h7FFF};
    for (int i = 0; i < 3; i++) begin
      bad.push_back(16'(rng.range(16'h0030 / 4, 16'h3FFC / 4) * 4));
      bad.push_back(16'(rng.range(16'h8000 / 4, 16'hFFFC / 4) * 4));
    end
    ahb_list.delete();
    foreach (bad[i]) begin
      ahb_list.push_back(word_access(bad[i], 1, rng.next(), EXPECT_ERROR));
      ahb_list.push_back(word_access(bad[i], 0, 32'h0, EXPECT_ERROR));
    end
    ahb_sequence();
    for (int size = 0; size < 8; size++) begin
      transfer_t t;
      if (size == 2) continue;
      ahb_list.delete();
      t = word_access(MATCH_ADDR, 1, 32'h0000_0701, EXPECT_ERROR);
      t.size = 3'(size);
      ahb_list.push_back(t);
      t = word_access(bank_address(1, 9), 1, 32'h5A5A_0001, EXPECT_ERROR);
      t.size = 3'(size);
      ahb_list.push_back(t);
      t = word_access(CTRL_ADDR, 0, 32'h0, EXPECT_ERROR);
      t.size = 3'(size);
      ahb_list.push_back(t);
      ahb_sequence();
    end
    check_config();

    // IDLE, BUSY and unselected transfers take no wait state and do nothing
    begin
      transfer_t t;
      ahb_list.delete();
      t = word_access(MATCH_ADDR, 1, 32'h0000_0F01, EXPECT_OKAY);
      t.trans = TRANS_IDLE;
      ahb_list.push_back(t);
      t.trans = TRANS_BUSY;
      ahb_list.push_back(t);
      t.trans = TRANS_NONSEQ;
      t.sel = 0;
      ahb_list.push_back(t);
      t = word_access(LAYER_ADDR, 1, 32'h000F_0FFF, EXPECT_OKAY);
      t.sel = 0;
      ahb_list.push_back(t);
      ahb_list.push_back(word_access(MATCH_ADDR, 0));
      ahb_list.push_back(word_access(LAYER_ADDR, 0));
      ahb_sequence();
    end

    // pipelined transfers complete in issue order
    ahb_list.delete();
    ahb_list.push_back(word_access(MATCH_ADDR, 1, 32'h0000_0501));
    ahb_list.push_back(word_access(MATCH_ADDR, 0));
    ahb_list.push_back(word_access(LAYER_ADDR + 16'h8, 1, 32'h0007_0ABC));
    ahb_list.push_back(word_access(LAYER_ADDR + 16'h8, 0));
    ahb_list.push_back(word_access(16'h0050, 1, 32'h1));
    ahb_list.push_back(word_access(MATCH_ADDR, 1, 32'h0000_0200));
    ahb_list.push_back(word_access(16'h9000, 0));
    ahb_list.push_back(word_access(MATCH_ADDR, 0));
    ahb_list.push_back(word_access(bank_address(7, 511), 1, 32'hC001_D00D));
    ahb_list.push_back(word_access(bank_address(7, 511), 0));
    ahb_sequence();

    // incrementing burst
    ahb_list.delete();
    for (int l = 0; l < 4; l++) begin
      transfer_t t;
      t = word_access(LAYER_ADDR + 16'(4 * l), 1, 32'h0001_0010 * 32'(l + 1));
      t.trans = l == 0 ? TRANS_NONSEQ : TRANS_SEQ;
      t.burst = 3'b011;
      ahb_list.push_back(t);
    end
    ahb_sequence();
    check_config();

    // every word and bank address bit, written and read back
    image.build_random(rng, 1);
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LAYERS; l++) begin
        banks.push_back(b);
        words.push_back(64 * l);
        values.push_back(image.word[b][64 * l]);
      end
      banks.push_back(b);
      words.push_back(1 << (b % 6));
      values.push_back(image.word[b][1 << (b % 6)]);
    end
    banks.push_back(0);
    words.push_back(511);
    values.push_back(32'hFFFF_FFFF);
    banks.push_back(7);
    words.push_back(511);
    values.push_back(32'h8000_0001);
    banks.push_back(3);
    words.push_back(32);
    values.push_back(32'h0000_0000);
    write_words(banks, words, values);
    read_words(banks, words);

    // traffic over the superstrip-0 words
    for (int l = 0; l < LAYERS; l++) write_layer(l, 12'(rng.range(1, 3000)), 4'(rng.range(0, 3)));
    write_match(0, 4'd4);
    set_enable(1);
    for (int i = 0; i < 12; i++) send_short(rng.range(10, 18), rng.chance(20) ? 2 : 0);
    drain();

    // access rules while enabled
    reg_write(MATCH_ADDR, 32'h0000_0601, EXPECT_ERROR);
    reg_write(LAYER_ADDR + 16'h1C, 32'h0002_0002, EXPECT_ERROR);
    reg_write(bank_address(4, 64), ~model.bank[4][64], EXPECT_ERROR);
    reg_read(bank_address(4, 64), value, EXPECT_ERROR);
    check_config();
    check_status(1);

    // a partial event clears IDLE until its end-of-event cluster
    begin
      int roads[$];
      cluster_t list[$];
      roads.push_back(rng.range(0, ROADS - 1));
      send_partial(roads, 5);
      wait_clusters_taken();
      core_cycles(20);
      check_status(0);
      reg_write(LAYER_ADDR, 32'h0, EXPECT_ERROR);
      builder.short_event(list, 1);
      send(list);
      drain();
      check_status(1);
    end

    set_enable(0);
    reg_read(bank_address(4, 64), value, EXPECT_OKAY);
    reg_write(MATCH_ADDR, 32'h0000_0601, EXPECT_OKAY);
    check_config();
  endtask

  // directed cases from the case file
  string     case_name;
  bit        case_majority7;
  bit [3:0]  case_ghost;
  bit [11:0] case_offset [LAYERS];
  bit [3:0]  case_shift [LAYERS];
  int        case_road [$];
  int        case_layer [$];
  int        case_strip [$];
  cluster_t  case_clusters [$];
  int        case_cluster_event [$];
  road_t     case_expects [$];
  int        case_expect_event [$];
  int        case_events;
  int        case_when;
  bit        case_event_majority7 [$];
  bit [3:0]  case_event_ghost [$];
  int        cases_run = 0;

  function automatic void split(string line, ref string tokens[$], input byte separator = " ");
    string token;
    tokens.delete();
    token = "";
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line.getc(i);
      if (c == "#") break;
      if (c == separator || c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (token.len() > 0) tokens.push_back(token);
        token = "";
      end else token = {token, string'(c)};
    end
    if (token.len() > 0) tokens.push_back(token);
  endfunction

  function automatic void case_reset(string name);
    case_name = name;
    case_majority7 = 0;
    case_ghost = 4;
    for (int l = 0; l < LAYERS; l++) begin
      case_offset[l] = 0;
      case_shift[l] = 0;
    end
    case_road.delete();
    case_layer.delete();
    case_strip.delete();
    case_clusters.delete();
    case_cluster_event.delete();
    case_expects.delete();
    case_expect_event.delete();
    case_event_majority7.delete();
    case_event_ghost.delete();
    case_events = 0;
    case_when = -1;
  endfunction

  function automatic cluster_t case_cluster(int layer, int centroid, int hit, int reserved);
    cluster_t c;
    c.eoe = 0;
    c.reserved = 2'(reserved);
    c.hit = 6'(hit);
    c.layer = 3'(layer);
    c.centroid = 12'(centroid);
    return c;
  endfunction

  function automatic void parse_case_line(string tokens[$]);
    string pair[$];
    case (tokens[0])
      "case": case_reset(tokens[1]);
      "match": begin
        case_majority7 = tokens[1].atoi() != 0;
        case_ghost = 4'(tokens[2].atoi());
      end
      "layer": begin
        case_offset[tokens[1].atoi()] = 12'(tokens[2].atoi());
        case_shift[tokens[1].atoi()] = 4'(tokens[3].atoi());
      end
      "road":
        for (int i = 2; i < tokens.size(); i++) begin
          split(tokens[i], pair, ":");
          case_road.push_back(tokens[1].atoi());
          case_layer.push_back(pair[0].atoi());
          case_strip.push_back(pair[1].atoi());
        end
      "cluster": begin
        int layer;
        int centroid;
        layer = tokens[1].atoi();
        centroid = int'(case_offset[layer]) + (tokens[2].atoi() << case_shift[layer]) +
                   rng.range(0, (1 << case_shift[layer]) - 1);
        case_clusters.push_back(case_cluster(layer, centroid, tokens[3].atoi(),
                                             tokens.size() > 4 ? tokens[4].atoi() : 0));
        case_cluster_event.push_back(case_events);
      end
      "centroid": begin
        case_clusters.push_back(case_cluster(tokens[1].atoi(), tokens[2].atoi(), tokens[3].atoi(),
                                             tokens.size() > 4 ? tokens[4].atoi() : 0));
        case_cluster_event.push_back(case_events);
      end
      "expect": begin
        road_t road;
        road = '0;
        road.road_id = 8'(tokens[1].atoi());
        for (int i = 2; i < tokens.size(); i++) begin
          int layer;
          split(tokens[i], pair, ":");
          layer = pair[0].atoi();
          road.layer_mask[layer] = 1'b1;
          road.hits[6 * layer +: 6] = 6'(pair[1].atoi());
        end
        if (case_when < 0 || case_when == GHOST_CANDIDATES) begin
          case_expects.push_back(road);
          case_expect_event.push_back(case_events);
        end
      end
      "when": case_when = tokens[1].atoi();
      "none": ;
      "send": begin
        case_event_majority7.push_back(case_majority7);
        case_event_ghost.push_back(case_ghost);
        case_events++;
        case_when = -1;
      end
      default: fail($sformatf("case file: unknown keyword %s", tokens[0]));
    endcase
  endfunction


  task automatic apply_case_match(bit majority7, bit [3:0] ghost_layers);
    flow_checks = 0;
    set_enable(0);
    write_match(majority7, ghost_layers);
    set_enable(1);
    core_cycles(2);
    flow_checks = 1;
  endtask

  task automatic run_case();
    bit [31:0] words [int];
    int banks[$];
    int index[$];
    bit [31:0] values[$];

    flow_checks = 0;
    set_enable(0);
    if (case_events == 0) fail($sformatf("case %s has no event", case_name));
    if (model.match_value() != {20'b0, case_event_ghost[0], 7'b0, case_event_majority7[0]})
      write_match(case_event_majority7[0], case_event_ghost[0]);
    for (int l = 0; l < LAYERS; l++)
      if (model.offset[l] != case_offset[l] || model.shift[l] != case_shift[l])
        write_layer(l, case_offset[l], case_shift[l]);

    foreach (case_road[i]) begin
      int key;
      key = (case_road[i] / 32) * BANK_WORDS + 64 * case_layer[i] + case_strip[i];
      if (!words.exists(key)) words[key] = '0;
      words[key][case_road[i] % 32] = 1'b1;
    end
    foreach (case_clusters[i]) begin
      bit [5:0] strip;
      if (model.superstrip(case_clusters[i], strip))
        for (int b = 0; b < BANKS; b++) begin
          int key;
          key = b * BANK_WORDS + 64 * case_clusters[i].layer + strip;
          if (!words.exists(key) && !(model.known[b][key % BANK_WORDS] && model.bank[b][key % BANK_WORDS] == 0))
            words[key] = '0;
        end
    end
    foreach (words[key]) begin
      banks.push_back(key / BANK_WORDS);
      index.push_back(key % BANK_WORDS);
      values.push_back(words[key]);
    end
    write_words(banks, index, values);

    set_enable(1);
    core_cycles(2);
    flow_checks = 1;
    for (int e = 0; e < case_events; e++) begin
      cluster_t list[$];
      road_t survivors[$];
      road_t wanted[$];
      event_info_t info;
      candidate_t candidates[$];
      if (model.majority7 != case_event_majority7[e] || model.ghost_layers != case_event_ghost[e]) begin
        drain(20000, 4);
        apply_case_match(case_event_majority7[e], case_event_ghost[e]);
      end
      foreach (case_clusters[i]) if (case_cluster_event[i] == e) list.push_back(case_clusters[i]);
      foreach (case_expects[i]) if (case_expect_event[i] == e) wanted.push_back(case_expects[i]);
      if (list.size() == 0) fail($sformatf("case %s: event %0d has no cluster", case_name, e));
      list[list.size() - 1].eoe = 1;
      model.evaluate(list, survivors, info, candidates);
      if (survivors.size() != wanted.size()) begin
        foreach (survivors[i]) note($sformatf("model survivor %s", road_text(survivors[i])));
        fail($sformatf("case %s event %0d: the model gives %0d survivors, the case expects %0d (MATCH %h)",
                       case_name, e, survivors.size(), wanted.size(), model.match_value()));
      end
      foreach (wanted[i])
        if (survivors[i] != wanted[i])
          fail($sformatf("case %s event %0d: the model gives %s, the case expects %s", case_name, e,
                         road_text(survivors[i]), road_text(wanted[i])));
      send(list);
    end
    drain(20000, 4);
    flow_checks = 0;

    set_enable(0);
    banks.delete();
    index.delete();
    values.delete();
    foreach (words[key])
      if (words[key] != 0) begin
        banks.push_back(key / BANK_WORDS);
        index.push_back(key % BANK_WORDS);
        values.push_back('0);
      end
    write_words(banks, index, values);
    cases_run++;
    note($sformatf("case %s passed", case_name));
  endtask

  task automatic run_case_file(string path);
    int fd;
    string line;
    string tokens[$];
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("cannot open the case file %s", path));
    while ($fgets(line, fd) > 0) begin
      split(line, tokens);
      if (tokens.size() == 0) continue;
      if (tokens[0] == "end") run_case();
      else parse_case_line(tokens);
    end
    $fclose(fd);
  endtask

  task automatic test_edges();
    power_up();
    ready_mode = READY_HIGH;
    core_cycles(READY_STREAK);
    run_case_file("tests/cases/edge_cases.txt");
    require(cases_run >= 10, "the directed cases");
  endtask

  // road_ready low
  task automatic test_backpressure();
    int accepted_before;
    standard_start(2, 4);

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_mixed(20);
    drain();
    ready_percent = 10;
    send_mixed(10);
    drain();
    ready_mode = READY_PERIODIC;
    ready_period = 4;
    send_mixed(12);
    drain();

    // three full events and one more while road_ready is low
    reconfigure_match(0, 4'd7);
    ready_mode = READY_LOW;
    core_cycles(2);
    send_full();
    send_full();
    send_full();
    send_six_layer();
    wait_for_events(3);
    accepted_before = accepted_clusters;
    core_cycles(300);
    if (accepted_clusters != accepted_before)
      fail("clusters taken while the third full event waits for queue room");
    if (drive_queue.size() != 6) fail("bench: the event after the waiting one is not queued");
    if (!road_valid) fail("no road waiting at the output while road_ready is low");
    ready_mode = READY_HIGH;
    drain();
    require(full_events >= 3, "three full events");

    // repeated filling with bursts of road_ready
    ready_mode = READY_LOW;
    for (int i = 0; i < 4; i++) send_full();
    core_cycles(150);
    ready_mode = READY_RANDOM;
    ready_percent = 25;
    for (int i = 0; i < 10; i++) begin
      send_full();
      send_short(rng.range(1, 3));
    end
    send_mixed(12);
    drain();

    // ingest count held at 63
    backlog_saturation();
  endtask

  // One road waits at the output under a low road_ready, so the count does not fall,
  // and events that can fire but keep no road raise it by GHOST_CANDIDATES each from
  // 10 up past 63. The queue stays clear, so every hold is checked to the exact edge.
  task automatic backlog_saturation();
    int holds_before;
    int waited;
    ready_mode = READY_HIGH;
    core_cycles(64);
    if (b_low != b_high) fail("bench: the ingest count is not known after 64 edges with road_ready high");
    holds_before = exact_holds;
    leave_known = 1;
    ready_mode = READY_LOW;
    send_six_layer();
    waited = 0;
    while (!road_valid) begin
      @(posedge core_clk);
      if (++waited > 40) fail("the road of a six-layer event did not reach the output");
    end
    repeat (9) send_unmatched();
    wait_clusters_taken();
    core_cycles(10);
    require(b_low == 63 && b_high == 63, "an ingest count held at 63");

    // the count falls from 63 once road_ready is high, and a one-cluster event sent at
    // a count of 25 sees its hold end as the count passes the threshold
    ready_mode = READY_HIGH;
    waited = 0;
    while (b_low > 25) begin
      @(posedge core_clk);
      if (++waited > 80) fail("bench: the ingest count did not fall with road_ready high");
    end
    send_short(1);
    wait_clusters_taken();
    core_cycles(10);
    require(last_hold > 4 && last_hold < 7, "a hold that ends as the count falls past the threshold");
    repeat (6) send_unmatched();
    drain();
    leave_known = 0;
    require(exact_holds - holds_before == 17, "exact holds around an ingest count of 63");
  endtask

  // event boundaries with road_ready high
  task automatic test_latency();
    standard_start(1, 3);
    ready_mode = READY_HIGH;
    core_cycles(READY_STREAK + 4);
    flow_checks = 1;

    for (int i = 0; i < 80; i++) send_short(1);
    for (int i = 0; i < 50; i++) send_short(2);
    for (int i = 0; i < 20; i++) begin
      send_short(rng.range(1, 2));
      send_six_layer();
    end
    drain();

    reconfigure_match(0, 4'd7);
    for (int i = 0; i < 30; i++) send_full();
    for (int i = 0; i < 12; i++) begin
      send_full();
      send_six_layer();
    end
    for (int i = 0; i < 8; i++) begin
      send_full();
      send_short(1);
      send_full();
      send_short(2);
    end
    drain();

    reconfigure_match(1, 4'd4);
    send_mixed(30, 0);
    drain();
    flow_checks = 0;

    require(six_cluster_full_events >= 40, "runs of six-cluster events of GHOST_CANDIDATES survivors");
    require(full_then_six_fire >= 12, "a full event followed by a six-cluster event that fires");
    note($sformatf("worst idle cycles between events %0d, worst first road %0d edges, stalls %0d",
                   worst_gap, worst_first_road, stall_cycles));
  endtask

  // core reset alone
  task automatic core_reset_in_traffic(real length);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_mixed(12);
    core_cycles(rng.range(20, 120));
    #(real'(rng.range(0, 11000)) / 1000.0);
    core_reset_pulse(length);
    first_access_after_core_reset();
    flush_driver();
    check_reset_values();
    check_bank_sample(6);
    restore_config();
    set_enable(1);
    send_mixed(8);
    drain();
  endtask

  task automatic test_reset_core();
    bit [31:0] value;
    standard_start(1, 3);
    save_config();
    send_mixed(10);
    drain();

    core_reset_in_traffic(RESET_MIN);
    core_reset_in_traffic(RESET_MIN + 87.0);

    // transfers while the core is in reset get ERROR and do nothing
    fork
      core_reset_pulse(700.0);
      begin
        #(30.0);
        ahb_list.delete();
        ahb_list.push_back(word_access(CTRL_ADDR, 0, 32'h0, EXPECT_ERROR));
        ahb_list.push_back(word_access(bank_address(3, 65), 1, ~model.bank[3][65], EXPECT_ERROR));
        ahb_list.push_back(word_access(bank_address(3, 65), 0, 32'h0, EXPECT_ERROR));
        ahb_list.push_back(word_access(MATCH_ADDR, 1, 32'h0000_0701, EXPECT_ERROR));
        ahb_list.push_back(word_access(STATUS_ADDR, 0, 32'h0, EXPECT_ERROR));
        ahb_sequence();
      end
    join
    first_access_after_core_reset();
    check_reset_values();
    reg_read(bank_address(3, 65), value, EXPECT_OKAY);

    // in the middle of MBIST
    pulse_bist_start(2);
    core_cycles(600);
    core_reset_pulse(RESET_MIN + 20.0);
    first_access_after_core_reset();
    core_cycles(100);
    check_reset_values();
    restore_config();
    load_image_words();
    set_enable(1);
    send_mixed(8);
    drain();

    // with a full survivor queue and a waiting event
    reconfigure_match(0, 4'd7);
    save_config();
    ready_mode = READY_LOW;
    send_full();
    send_full();
    send_full();
    wait_for_events(3);
    core_cycles(30);
    core_reset_pulse(RESET_MIN + 5.0);
    ready_mode = READY_HIGH;
    first_access_after_core_reset();
    check_reset_values();
    restore_config();
    set_enable(1);
    send_mixed(10);
    drain();
  endtask

  // AHB reset alone
  task automatic ahb_reset_in_traffic(real length);
    send_mixed(12);
    core_cycles(rng.range(20, 120));
    fork
      ahb_reset_pulse(length);
      begin
        // the slave takes nothing while in reset
        hclk_cycles(1);
        #(DRIVE_DELAY);
        HSEL = 1'b1;
        HTRANS = TRANS_NONSEQ;
        HADDR = LAYER_ADDR;
        HWRITE = 1'b1;
        HSIZE = 3'd2;
        HWDATA = 32'h000F_0FFF;
        hclk_cycles(2);
        #(DRIVE_DELAY);
        HSEL = 1'b0;
        HTRANS = TRANS_IDLE;
      end
    join
    first_access_after_ahb_reset();
    check_config();
  endtask

  task automatic test_reset_ahb();
    bit [31:0] value;
    // HRESETn has no effect on the cluster input, so the flow checks stay on
    standard_start(2, 3);
    ready_mode = READY_HIGH;
    core_cycles(READY_STREAK + 4);
    flow_checks = 1;
    ahb_reset_in_traffic(RESET_MIN);
    ahb_reset_in_traffic(RESET_MIN + 61.0);
    ahb_reset_in_traffic(RESET_MIN + 7.0);

    // a transfer cut off by the reset
    send_mixed(8);
    fork
      reg_read(STATUS_ADDR, value, EXPECT_EITHER);
      begin
        hclk_cycles(2);
        #(3.1);
        ahb_reset_pulse(RESET_MIN + 11.0);
      end
    join
    first_access_after_ahb_reset();
    drain();
    flow_checks = 0;
    check_config();
  endtask

  // both resets, from a random start
  task automatic both_resets(real core_delay, real ahb_delay);
    send_mixed(10);
    core_cycles(rng.range(20, 80));
    fork
      begin
        #(core_delay);
        core_reset_pulse(RESET_MIN);
      end
      begin
        #(ahb_delay);
        ahb_reset_pulse(RESET_MIN);
      end
    join
    first_access_after_core_reset();
    flush_driver();
    check_reset_values();
    check_bank_sample(4);
    restore_config();
    set_enable(1);
    send_mixed(6);
    drain();
  endtask

  task automatic test_reset_both();
    power_up(1);
    check_reset_values();
    random_layers(3);
    write_match(0, 4'd4);
    load_image(1, 2);
    save_config();
    set_enable(1);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    send_mixed(12);
    drain();

    both_resets(0.0, 0.0);
    both_resets(0.0, 47.0);
    both_resets(61.0, 0.0);

    // each alone at the minimum length
    send_mixed(10);
    core_cycles(rng.range(20, 80));
    ahb_reset_pulse(RESET_MIN);
    first_access_after_ahb_reset();
    drain();
    send_mixed(10);
    core_cycles(rng.range(20, 80));
    core_reset_pulse(RESET_MIN);
    first_access_after_core_reset();
    flush_driver();
    check_reset_values();
    restore_config();
    set_enable(1);
    send_mixed(6);
    drain();
  endtask

  // resets swept over an AHB bank write
  int sweep_word = 0;

  task automatic sweep_step(bit core_side, real offset, int bank);
    int word;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    realtime address_edge;
    realtime reset_time;
    response_t response;
    int neighbour_banks[$];
    int neighbour_words[$];

    word = 201 + (sweep_word++ % 12);
    old_value = model.bank[bank][word];
    new_value = old_value ^ 32'hA5C3_96F0 ^ (32'h0101_0101 * 32'(sweep_word % 200));
    @(posedge HCLK);
    address_edge = $realtime + 2.0 * hclk_period;
    ahb_list.delete();
    ahb_list.push_back(word_access(bank_address(bank, word), 1, new_value, EXPECT_EITHER));
    fork
      ahb_sequence();
      begin
        #(address_edge + offset - $realtime);
        if (core_side) core_reset_pulse(RESET_MIN + 3.0);
        else ahb_reset_pulse(RESET_MIN + 3.0);
      end
    join
    response = ahb_done[0].resp;
    reset_time = core_side ? core_reset_fall : hclk_reset_fall;
    model.known[bank][word] = 0;

    if (core_side) first_access_after_core_reset();
    else begin
      // the first cycle after the AHB reset
      wait_ahb_release();
      ahb_list.delete();
      ahb_list.push_back(word_access(CTRL_ADDR, 0, 32'h0, EXPECT_OKAY));
      ahb_sequence(1);
    end
    ahb_list.delete();
    ahb_list.push_back(word_access(bank_address(bank, word), 0, 32'h0, EXPECT_OKAY));
    ahb_list.push_back(word_access(bank_address(bank, word + 1), 0));
    ahb_list.push_back(word_access(bank_address((bank + 1) % BANKS, word), 0));
    ahb_sequence();
    value = ahb_done[0].rdata;
    if (value != old_value && value != new_value)
      fail($sformatf("bank %0d word %0d holds %h after a reset during its write of %h over %h",
                     bank, word, value, new_value, old_value));
    if (reset_time < address_edge - 0.5) begin
      if (value != old_value) fail($sformatf("a write issued under reset changed bank %0d word %0d", bank, word));
      if (core_side && response != RESP_ERROR) fail("a write issued while the core is in reset was not answered ERROR");
    end
    if (!core_side && response == RESP_OKAY && value != new_value)
      fail($sformatf("bank %0d word %0d lost a write answered OKAY before an AHB reset", bank, word));
    model.bank[bank][word] = value;
    model.known[bank][word] = 1;
  endtask

  // resets placed in each HCLK half cycle of one transfer
  typedef enum { FALL_LAYER_WRITE, FALL_BANK_READ, FALL_BANK_WRITE } fall_target_t;

  localparam real FALL_MARGIN = 1.25;
  localparam int PHASE_BINS = 3;

  int falls_waiting [4];
  int falls_ending [4];
  int window_falls [PHASE_BINS];
  real window_phase_low [PHASE_BINS] = '{default: 99.0};
  real window_phase_high [PHASE_BINS] = '{default: -1.0};

  function automatic real edge_distance(realtime at, realtime rise, real spacing);
    real phase;
    phase = at - rise;
    phase = phase - spacing * $floor(phase / spacing);
    return phase < spacing - phase ? phase : spacing - phase;
  endfunction

  // a fall is kept FALL_MARGIN away from every edge of both clocks, because at an edge
  // its outcome would rest on the simulator's event order and 1 ns after a rising edge
  // the bench drives the bus. The release must also miss the rising edges, or
  // clear_of_edges would lengthen the pulse past RESET_MIN.
  function automatic bit clear_fall(realtime start, real span, output realtime at);
    for (int i = 0; i < int'(span / 0.1); i++) begin
      at = start + span / 2.0 + 0.1 * real'(i % 2 ? (i + 1) / 2 : -(i / 2));
      if (edge_distance(at, hclk_rise_time, hclk_period / 2.0) >= FALL_MARGIN &&
          edge_distance(at, core_rise_time, core_period / 2.0) >= FALL_MARGIN &&
          edge_distance(at + RESET_MIN, hclk_rise_time, hclk_period) >= 2.0 * EDGE_MARGIN &&
          edge_distance(at + RESET_MIN, core_rise_time, core_period) >= 2.0 * EDGE_MARGIN)
        return 1;
    end
    return 0;
  endfunction

  function automatic realtime fall_time(realtime start, real span);
    realtime at;
    if (!clear_fall(start, span, at)) fail("bench: no fall time clear of the clock edges");
    return at;
  endfunction

  // time from the last core_clk rise
  function automatic real core_phase(realtime at);
    real phase;
    phase = at - core_rise_time;
    return phase - core_period * $floor(phase / core_period);
  endfunction

  function automatic int phase_bin(realtime at);
    return int'($floor(core_phase(at) * real'(PHASE_BINS) / core_period));
  endfunction

  // The two clocks are at 20 and 12 ns, so three HCLK cycles in a row put core_clk at
  // three phases 4 ns apart. Each bin holds one of them.
  task automatic align_to_phase(int bin, output realtime address_edge);
    for (int tries = 0; tries < 30; tries++) begin
      @(posedge HCLK);
      address_edge = $realtime + hclk_period;
      if (phase_bin(address_edge) == bin) return;
    end
    fail($sformatf("bench: no HCLK edge found in core_clk phase bin %0d", bin));
  endtask

  typedef struct {
    realtime at;
    string   name;
  } clock_edge_t;

  bit window_tried [string];

  // A fall goes in each gap between the clock edges of the first 1.5 HCLK cycles, once
  // for each order of the edges before it in a phase bin. HCLK is not exactly 20 ns, so
  // the phase slides from one transfer to the next and the gaps are found again each time.
  function automatic bit window_fall(int bin, realtime address_edge, output realtime fall);
    clock_edge_t edges[$];
    realtime window_end;
    realtime at;
    string order;
    window_end = address_edge + 1.5 * hclk_period;
    for (int k = 0; k <= 3; k++)
      edges.push_back('{address_edge + hclk_period / 2.0 * real'(k), k % 2 ? "h-" : "h+"});
    for (int k = 0; core_rise_time + core_period / 2.0 * real'(k) < window_end; k++) begin
      at = core_rise_time + core_period / 2.0 * real'(k);
      if (at > address_edge) edges.push_back('{at, k % 2 ? "c-" : "c+"});
    end
    edges.sort() with (item.at);
    order = $sformatf("%0d", bin);
    for (int i = 1; i < edges.size(); i++) begin
      order = {order, " ", edges[i - 1].name};
      if (!clear_fall(edges[i - 1].at, edges[i].at - edges[i - 1].at, fall) || window_tried.exists(order)) continue;
      window_tried[order] = 1;
      return 1;
    end
    return 0;
  endfunction

  // one transfer with a reset of RESET_MIN falling in the given half cycle, counted from the address phase
  task automatic fall_in_transfer(bit core_side, int half, transfer_t t, output realtime address_edge,
                                  output realtime fall, output bit ready, output bit error);
    @(posedge HCLK);
    address_edge = $realtime + hclk_period;
    fall = fall_time(address_edge - hclk_period + hclk_period / 2.0 * real'(half), hclk_period / 2.0);
    transfer_with_fall(core_side, t, fall, ready, error);
  endtask

  // called at the HCLK edge before the address edge
  task automatic transfer_with_fall(bit core_side, transfer_t t, realtime fall, output bit ready, output bit error);
    #(DRIVE_DELAY);
    ahb_list.delete();
    ahb_list.push_back(t);
    fork
      ahb_sequence(1);
      begin
        #(fall - $realtime);
        ready = HREADYOUT === 1'b1;
        error = HRESP === 1'b1;
        if (core_side) core_reset_pulse(RESET_MIN);
        else ahb_reset_pulse(RESET_MIN);
      end
    join
    if (core_side ? core_reset_rise > fall + RESET_MIN + 0.01 : hclk_reset_fall > fall + 0.01)
      fail("bench: a swept reset was moved off its planned time");
  endtask

  task automatic core_fall_step(fall_target_t target, int half);
    int layer;
    int bank;
    int word;
    bit [15:0] addr;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] rdata;
    bit [31:0] value;
    realtime address_edge;
    realtime fall;
    bit ready;
    bit error;
    bit must_end;
    transfer_t t;
    response_t response;
    int waits;
    string line;

    layer = half % LAYERS;
    bank = half % BANKS;
    word = 201 + half % 12;
    addr = target == FALL_LAYER_WRITE ? LAYER_ADDR + 16'(4 * layer) : bank_address(bank, word);
    old_value = target == FALL_LAYER_WRITE ? model.layer_value(layer) : model.bank[bank][word];
    new_value = target == FALL_LAYER_WRITE ? {12'b0, 4'(half % 15 + 1), 4'b0, 12'(rng.range(1, 4095))}
                                           : old_value ^ 32'h5A3C_C3A5 ^ 32'(half << 8);
    t = word_access(addr, target != FALL_BANK_READ, new_value, EXPECT_EITHER);
    t.compare = 0;
    fall_in_transfer(1, half, t, address_edge, fall, ready, error);
    response = ahb_done[0].resp;
    rdata = ahb_done[0].rdata;
    waits = ahb_done[0].waits;

    // the fall clears every register, also a write applied to the model after it
    model.reset_core();
    first_access_after_core_reset(addr, 0);
    value = ahb_done[0].rdata;

    // only a data phase that HREADYOUT is already ending with OKAY escapes the ERROR
    must_end = fall > address_edge && ready && !error;
    if (fall > address_edge && !ready) falls_waiting[target]++;
    if (must_end) falls_ending[target]++;
    line = $sformatf("%s %h, core_rst_n falling %0.2f ns after the address edge with HREADYOUT %b HRESP %b: %s after %0d wait states%s, reads back %h",
                     target == FALL_LAYER_WRITE ? "LAYER write" : target == FALL_BANK_READ ? "bank read" : "bank write",
                     addr, fall - address_edge, ready, error, response.name(), waits,
                     target == FALL_BANK_READ ? $sformatf(" with %h", rdata) : "", value);
    if (trace) note(line);
    if (response != (must_end ? RESP_OKAY : RESP_ERROR))
      fail($sformatf("%s; expected %s", line, must_end ? "OKAY" : "ERROR"));
    case (target)
      FALL_LAYER_WRITE:
        if (value != LAYER_RESET) fail($sformatf("%s; expected the reset value %h", line, LAYER_RESET));
      FALL_BANK_READ: begin
        if (response == RESP_OKAY && rdata != old_value)
          fail($sformatf("%s; the read answered OKAY should return %h", line, old_value));
        if (value != old_value) fail($sformatf("%s; expected %h", line, old_value));
      end
      FALL_BANK_WRITE: begin
        if (value != old_value && value != new_value)
          fail($sformatf("%s; expected the old %h or the new %h", line, old_value, new_value));
        if (response == RESP_OKAY && value != new_value)
          fail($sformatf("%s; the write answered OKAY should leave %h", line, new_value));
        if (fall < address_edge && value != old_value)
          fail($sformatf("%s; a write issued under reset should leave %h", line, old_value));
        model.bank[bank][word] = value;
      end
    endcase
  endtask

  // with a phase bin, the fall comes from window_fall, and placed is cleared once no gap is left
  task automatic ahb_fall_step(int half, int bin, output bit placed);
    int layer;
    bit [15:0] addr;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    realtime address_edge;
    realtime fall;
    real phase;
    bit in_window;
    bit ready;
    bit error;
    transfer_t t;
    response_t response;
    string line;

    layer = half % LAYERS;
    addr = LAYER_ADDR + 16'(4 * layer);
    old_value = model.layer_value(layer);
    new_value = {12'b0, 4'(rng.next()), 4'b0, 12'(rng.next())};
    if (new_value == old_value) new_value ^= 32'h1;
    t = word_access(addr, 1, new_value, EXPECT_OKAY);
    placed = 1;
    if (bin < 0) fall_in_transfer(0, half, t, address_edge, fall, ready, error);
    else begin
      align_to_phase(bin, address_edge);
      placed = window_fall(bin, address_edge, fall);
      if (!placed) return;
      transfer_with_fall(0, t, fall, ready, error);
    end
    response = ahb_done[0].resp;
    phase = core_phase(address_edge);

    // the first transfer that the slave may take after its reset
    wait_ahb_release();
    ahb_list.delete();
    ahb_list.push_back(word_access(addr, 0, 32'h0, EXPECT_OKAY));
    ahb_list[0].compare = 0;
    ahb_sequence(1);
    value = ahb_done[0].rdata;

    in_window = fall > address_edge && fall < address_edge + 1.5 * hclk_period;
    if (fall > address_edge && !ready) falls_waiting[3]++;
    if (response == RESP_OKAY) falls_ending[3]++;
    if (in_window) begin
      int b;
      b = phase_bin(address_edge);
      window_falls[b]++;
      if (phase < window_phase_low[b]) window_phase_low[b] = phase;
      if (phase > window_phase_high[b]) window_phase_high[b] = phase;
    end
    line = $sformatf("LAYER write %h of %h over %h, HRESETn falling %0.2f ns after the address edge (core_clk rising %0.2f ns before it) with HREADYOUT %b: %s, reads back %h",
                     addr, new_value, old_value, fall - address_edge, phase, ready, response.name(), value);
    if (trace) note(line);
    if (in_window && value != old_value)
      fail($sformatf("%s; a fall less than 1.5 HCLK cycles after the address edge should leave %h", line, old_value));
    if (value != old_value && value != new_value) fail($sformatf("%s; expected the old or the new value", line));
    if (response == RESP_OKAY && value != new_value) fail($sformatf("%s; the write answered OKAY is lost", line));
    if (fall < address_edge && value != old_value) fail($sformatf("%s; the slave took a write under reset", line));
    model.offset[layer] = value[11:0];
    model.shift[layer] = value[19:16];
  endtask

  task automatic fall_sweeps();
    int waits [3];
    bit [31:0] value;
    bit placed;
    string sweep_names [4] = '{"a LAYER write", "a bank read", "a bank write", "a LAYER write under HRESETn"};

    // undisturbed transfers set each sweep's length
    reg_write(LAYER_ADDR, 32'h0003_0123, EXPECT_OKAY);
    waits[FALL_LAYER_WRITE] = ahb_done[0].waits;
    reg_read(bank_address(0, 210), value, EXPECT_OKAY);
    waits[FALL_BANK_READ] = ahb_done[0].waits;
    reg_write(bank_address(0, 300), 32'h2468_ACE0, EXPECT_OKAY);
    waits[FALL_BANK_WRITE] = ahb_done[0].waits;
    note($sformatf("wait states: LAYER write %0d, bank read %0d, bank write %0d",
                   waits[FALL_LAYER_WRITE], waits[FALL_BANK_READ], waits[FALL_BANK_WRITE]));

    // From the address phase to one cycle past the response. A transfer can take one
    // wait state more than the one measured above, at another phase of the clocks.
    for (int target = 0; target < 3; target++)
      for (int half = 0; half < 2 * (waits[target] + 4); half++) core_fall_step(fall_target_t'(target), half);
    for (int half = 0; half < 2 * (waits[FALL_LAYER_WRITE] + 4); half++) ahb_fall_step(half, -1, placed);

    // HRESETn in the first 1.5 HCLK cycles of the data phase, at each core_clk phase
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      int slot;
      slot = 0;
      do ahb_fall_step(slot++, bin, placed); while (placed);
    end

    foreach (sweep_names[i])
      require(falls_waiting[i] > 0 && falls_ending[i] > 0,
              $sformatf("falls both in the wait states and after OKAY of %s", sweep_names[i]));
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      note($sformatf("%0d HRESETn falls within 1.5 HCLK cycles of a LAYER write's address edge, core_clk rising %0.2f to %0.2f ns before it",
                     window_falls[bin], window_phase_low[bin], window_phase_high[bin]));
      require(window_falls[bin] >= 4, $sformatf("four HRESETn falls in the LAYER write window in core_clk phase bin %0d", bin));
    end
  endtask

  task automatic test_reset_sweep();
    int length;
    int steps;
    real step;
    power_up();
    random_layers(3);
    write_match(0, 4'd5);
    save_config();
    image.build_random(rng, 64);
    begin
      int banks[$];
      int words[$];
      bit [31:0] values[$];
      for (int b = 0; b < BANKS; b++)
        for (int w = 200; w < 215; w++) begin
          banks.push_back(b);
          words.push_back(w);
          values.push_back(image.word[b][w]);
        end
      write_words(banks, words, values);
    end

    // one bank write's length in AHB cycles sets the sweep
    reg_write(bank_address(0, 300), 32'h1357_9BDF, EXPECT_OKAY);
    length = ahb_done[0].waits + 2;
    step = 11.71;
    steps = int'((real'(length + 2) * hclk_period) / step);
    note($sformatf("bank write answered after %0d wait states, %0d sweep steps for each reset", ahb_done[0].waits, steps));

    for (int i = 0; i < steps; i++) sweep_step(0, -hclk_period + step * i, i % BANKS);
    for (int i = 0; i < steps; i++) sweep_step(1, -hclk_period + step * i, i % BANKS);

    // MATCH written under an AHB reset
    for (int i = 0; i < length + 2; i++) begin
      bit [31:0] value;
      bit [31:0] previous;
      previous = model.match_value();
      @(posedge HCLK);
      ahb_list.delete();
      ahb_list.push_back(word_access(MATCH_ADDR, 1, previous ^ 32'h0000_0301, EXPECT_EITHER));
      fork
        ahb_sequence();
        begin
          #(hclk_period + 3.3 + hclk_period * i);
          ahb_reset_pulse(RESET_MIN);
        end
      join
      wait_ahb_release();
      ahb_list.delete();
      ahb_list.push_back(word_access(MATCH_ADDR, 0, 32'h0, EXPECT_OKAY));
      ahb_list[0].compare = 0;
      ahb_sequence(1);
      value = ahb_done[0].rdata;
      if (value != previous && value != (previous ^ 32'h0000_0301))
        fail($sformatf("MATCH reads %h after an AHB reset during its write", value));
      model.majority7 = value[0];
      model.ghost_layers = value[11:8];
    end

    fall_sweeps();

    // the filter still works
    restore_config();
    image.build(rng, 1, 2);
    load_image_words();
    set_enable(1);
    ready_mode = READY_HIGH;
    send_mixed(10);
    drain();
  endtask

  // disable
  task automatic test_disable();
    int roads[$];
    int waiting;
    bit [31:0] value;
    standard_start(2, 3, 0, 4'd7);
    ready_mode = READY_HIGH;
    send_mixed(8);
    drain();

    // in mid-event, the driver stopped
    for (int i = 0; i < 3; i++) roads.push_back(builder.plain_road(i));
    send_partial(roads, 9);
    wait_clusters_taken();
    core_cycles(3);
    set_enable(0);
    core_cycles(2);
    ready_must_be_low = 1;
    write_match(0, 4'd7);
    core_cycles(20);
    ready_must_be_low = 0;
    set_enable(1);
    begin
      cluster_t list[$];
      builder.targets(list, roads, 8, 8, 0);
      send(list);
    end
    drain();

    // in mid-event, the driver still offering
    send_partial(roads, 30);
    while (drive_queue.size() > 20) @(posedge core_clk);
    set_enable(0);
    core_cycles(2);
    flush_driver();
    ready_must_be_low = 1;
    core_cycles(20);
    ready_must_be_low = 0;
    set_enable(1);
    begin
      cluster_t list[$];
      builder.targets(list, roads, 7, 8, 3);
      send(list);
    end
    drain();

    // just after the end-of-event cluster: the event completes
    send_full();
    wait_clusters_taken();
    set_enable(0);
    drain();
    set_enable(1);

    // with the end-of-event cluster waiting for queue room
    ready_mode = READY_LOW;
    core_cycles(2);
    send_full();
    send_full();
    send_six_layer();
    wait_for_events(3);
    waiting = event_count - 1;
    core_cycles(30);
    cancel_event(waiting);
    set_enable(0);
    core_cycles(10);
    ready_mode = READY_HIGH;
    drain();
    set_enable(1);
    send_mixed(6);
    drain();

    // configuration refused while enabled or not idle
    reg_write(MATCH_ADDR, 32'h0000_0501, EXPECT_ERROR);
    reg_write(LAYER_ADDR + 16'h4, 32'h0001_0001, EXPECT_ERROR);
    reg_write(bank_address(6, 65), ~model.bank[6][65], EXPECT_ERROR);
    reg_read(bank_address(6, 65), value, EXPECT_ERROR);
    send_partial(roads, 6);
    wait_clusters_taken();
    core_cycles(2);
    idle_known = 0;
    ahb_list.delete();
    ahb_list.push_back(word_access(CTRL_ADDR, 1, 32'h0));
    ahb_list.push_back(word_access(MATCH_ADDR, 1, 32'h0000_0801, EXPECT_EITHER));
    ahb_list.push_back(word_access(bank_address(6, 66), 1, 32'hFFFF_0000, EXPECT_EITHER));
    ahb_sequence();
    wait_status_idle();
    check_config();
    reg_read(bank_address(6, 66), value, EXPECT_OKAY);
    reg_write(bank_address(6, 66), image.word[6][66], EXPECT_OKAY);
    write_match(0, 4'd7);

    // disable and enable back to back while the discard runs
    set_enable(1);
    send_partial(roads, 7);
    wait_clusters_taken();
    driver_paused = 1;
    ahb_list.delete();
    ahb_list.push_back(word_access(CTRL_ADDR, 1, 32'h0));
    ahb_list.push_back(word_access(CTRL_ADDR, 1, 32'h1));
    ahb_sequence();
    begin
      cluster_t list[$];
      builder.targets(list, roads, 8, 8, 0);
      send(list);
    end
    driver_paused = 0;
    drain();

    // enable written again while running, and a disable with roads queued
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    send_mixed(10);
    reg_write(CTRL_ADDR, 32'h1, EXPECT_OKAY);
    core_cycles(30);
    reg_write(CTRL_ADDR, 32'h1, EXPECT_OKAY);
    drain();
    ready_mode = READY_LOW;
    send_full();
    wait_for_events(1);
    core_cycles(20);
    set_enable(0);
    core_cycles(60);
    ready_mode = READY_HIGH;
    drain();
    set_enable(1);
    send_mixed(6);
    drain();
  endtask

  // every road slot and the drain choice
  // Road i of bank b takes code (i + 5b) mod 32, one superstrip (0 to 3) a layer, and
  // any two codes differ on at least three layers, so an event that follows one code
  // fires one road in each bank and no other. On superstrips 8 to 11 code i reaches
  // road i of the even banks alone, and on 12 to 15 road i of the odd banks alone, so
  // an event can fire chosen positions of every partition. Events that follow a few
  // codes on six to eight layers fire sparse sets of mixed layer counts. Superstrips 4
  // to 7 hold dense random words, whose events fire many roads at once.
  bit [1:0] slot_code [32][LAYERS];

  function automatic void make_slot_codes();
    int made;
    made = 0;
    while (made < 32) begin
      bit [1:0] code [LAYERS];
      bit far;
      foreach (code[l]) code[l] = 2'(rng.range(0, 3));
      far = 1;
      for (int other = 0; other < made; other++) begin
        int differ;
        differ = 0;
        for (int l = 0; l < LAYERS; l++) differ += int'(code[l] != slot_code[other][l]);
        if (differ < 3) far = 0;
      end
      if (far) begin
        slot_code[made] = code;
        made++;
      end
    end
  endfunction

  function automatic cluster_t strip_cluster(int layer, int strip, bit [5:0] hit);
    cluster_t c;
    c = '0;
    c.layer = 3'(layer);
    c.centroid = 12'(strip);
    c.hit = hit;
    return c;
  endfunction

  task automatic slot_sweep(bit [5:0] flip);
    for (int road = 0; road < 32; road++) begin
      cluster_t list[$];
      for (int l = 0; l < LAYERS; l++) begin
        bit [5:0] first;
        first = 6'(5 * road + 11 * l) ^ flip;
        list.push_back(strip_cluster(l, slot_code[road][l], first));
        list.push_back(strip_cluster(l, slot_code[road][l], first ^ 6'h2a));
      end
      list[list.size() - 1].eoe = 1;
      send(list);
      throttle();
    end
  endtask

  task automatic sparse_events(int count);
    for (int e = 0; e < count; e++) begin
      cluster_t list[$];
      int codes;
      codes = rng.range(2, 5);
      for (int k = 0; k < codes; k++) begin
        int code;
        int dropped_a;
        int dropped_b;
        int base;
        code = rng.range(0, 31);
        base = rng.chance(30) ? 0 : (rng.chance(50) ? 8 : 12);
        dropped_a = rng.chance(60) ? rng.range(0, LAYERS - 1) : -1;
        dropped_b = rng.chance(40) ? rng.range(0, LAYERS - 1) : -1;
        for (int l = 0; l < LAYERS; l++)
          if (l != dropped_a && l != dropped_b)
            list.push_back(strip_cluster(l, base + slot_code[code][l], 6'(rng.range(0, 63))));
      end
      list[list.size() - 1].eoe = 1;
      send(list);
      throttle();
    end
  endtask

  // one position of every partition at a layer count, drawn with its own hit indices
  function automatic void add_position(ref cluster_t list[$], input int position, input int missing);
    for (int l = 0; l < LAYERS; l++)
      if (l >= missing)
        list.push_back(strip_cluster(l, (position < 32 ? 8 : 12) + slot_code[position % 32][l], 6'(rng.range(0, 63))));
  endfunction

  // Each position fires with the one before it and then with the two before it, at one
  // layer count, and once more with a random earlier position, so every position of
  // the drain choice is seen first, second and third, within its group and across groups.
  task automatic selection_sweep(int missing);
    for (int position = 1; position < 64; position++) begin
      cluster_t list[$];
      add_position(list, position - 1, missing);
      add_position(list, position, missing);
      list[list.size() - 1].eoe = 1;
      send(list);
      list.delete();
      if (position >= 2) begin
        add_position(list, position - 2, missing);
        add_position(list, position - 1, missing);
        add_position(list, position, missing);
        list[list.size() - 1].eoe = 1;
        send(list);
        list.delete();
      end
      add_position(list, rng.range(0, position - 1), rng.range(0, 2));
      add_position(list, position, missing);
      list[list.size() - 1].eoe = 1;
      send(list);
      throttle();
    end
  endtask

  task automatic dense_events(int count);
    for (int e = 0; e < count; e++) begin
      cluster_t list[$];
      for (int l = 0; l < LAYERS; l++) begin
        if (rng.chance(15)) continue;
        list.push_back(strip_cluster(l, rng.range(4, 7), 6'(rng.range(0, 63))));
        if (rng.chance(30)) list.push_back(strip_cluster(l, rng.range(4, 7), 6'(rng.range(0, 63))));
      end
      if (list.size() == 0) list.push_back(strip_cluster(0, 4, 6'd0));
      list[list.size() - 1].eoe = 1;
      send(list);
      throttle();
    end
  endtask

  task automatic test_slots();
    int banks[$];
    int words[$];
    bit [31:0] values[$];
    int roads_before;
    power_up();
    ready_mode = READY_HIGH;
    core_cycles(READY_STREAK);
    for (int l = 0; l < LAYERS; l++) write_layer(l, 12'd0, 4'd0);
    write_match(0, 4'd9);
    make_slot_codes();
    for (int b = 0; b < BANKS; b++)
      for (int l = 0; l < LAYERS; l++)
        for (int strip = 0; strip < 16; strip++) begin
          bit [31:0] value;
          bit reached;
          value = '0;
          reached = strip < 4 || (strip >= 12 ? b % 2 == 1 : (strip >= 8 ? b % 2 == 0 : 0));
          if (strip < 4 || strip >= 8) begin
            if (reached)
              for (int i = 0; i < 32; i++)
                value[i] = slot_code[strip < 4 ? (i + 5 * b) % 32 : i][l] == 2'(strip % 4);
          end else begin
            value = rng.next() | rng.next();
            if (rng.chance(50)) value = value & rng.next();
          end
          banks.push_back(b);
          words.push_back(64 * l + strip);
          values.push_back(value);
        end
    write_words(banks, words, values);
    set_enable(1);
    core_cycles(4);
    flow_checks = 1;

    // first hit wins in every slot, with both values of every hit bit
    roads_before = roads_seen;
    slot_sweep(6'h00);
    slot_sweep(6'h3f);
    drain();
    require(roads_seen - roads_before == 2 * 32 * BANKS, "all 512 sweep roads");

    // the drain choice, position by position, then among sparse and dense sets
    for (int missing = 0; missing < 3; missing++) selection_sweep(missing);
    drain();
    sparse_events(40);
    dense_events(16);
    drain();
    reconfigure_match(1, 4'd9);
    sparse_events(24);
    dense_events(12);
    drain();
    reconfigure_match(0, 4'd5);
    dense_events(16);
    drain();
    flow_checks = 0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "bist": test_bist();
      "registers": test_registers();
      "edges": test_edges();
      "backpressure": test_backpressure();
      "latency": test_latency();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_both": test_reset_both();
      "reset_sweep": test_reset_sweep();
      "disable": test_disable();
      "slots": test_slots();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
