package falzarego_am_stimulus;

  import falzarego_am_model::*;

  localparam int BUNDLES = 4;
  localparam int BUNDLE_ROADS = 16;
  localparam int BUNDLE_LAYERS = 6;
  localparam int BUNDLE_FIRST_LOCAL = 48;

  typedef struct {
    cluster_t cluster;
    int       gap;
  } drive_item_t;

  // xorshift64*, so runs repeat exactly whatever the simulator's own seeding
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // bank contents built from one superstrip a layer for each patterned road, with bundles of sixteen
  // roads, four in each partition, that share their superstrips on layers 0 to 5
  class pattern_image;
    int        strips;
    bit [5:0]  road_strip [ROADS][LAYERS];
    bit [5:0]  bundle_strip [BUNDLES][LAYERS];
    bit [31:0] word [BANKS][BANK_WORDS];
    bit        patterned [ROADS];

    function int bundle_road(int bundle, int member);
      return ROADS_PER_PARTITION * (member / 4) + BUNDLE_FIRST_LOCAL + 4 * bundle + member % 4;
    endfunction

    function bit is_bundle_road(int road);
      int local_road;
      local_road = road % ROADS_PER_PARTITION;
      return local_road >= BUNDLE_FIRST_LOCAL && local_road < BUNDLE_FIRST_LOCAL + 4 * BUNDLES;
    endfunction

    function void build(random_source rng, int strip_count, int extra_per_mille, int patterned_percent = 50);
      strips = strip_count;
      for (int r = 0; r < ROADS; r++) patterned[r] = is_bundle_road(r) || rng.chance(patterned_percent);
      for (int r = 0; r < ROADS; r++)
        for (int l = 0; l < LAYERS; l++) road_strip[r][l] = 6'(rng.range(0, strips - 1));
      for (int g = 0; g < BUNDLES; g++) begin
        for (int l = 0; l < LAYERS; l++) bundle_strip[g][l] = 6'(rng.range(0, strips - 1));
        for (int m = 0; m < BUNDLE_ROADS; m++)
          for (int l = 0; l < BUNDLE_LAYERS; l++) road_strip[bundle_road(g, m)][l] = bundle_strip[g][l];
      end
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < BANK_WORDS; w++) word[b][w] = '0;
      for (int r = 0; r < ROADS; r++)
        if (patterned[r])
          for (int l = 0; l < LAYERS; l++) word[r / 32][{3'(l), road_strip[r][l]}][r % 32] = 1'b1;
      if (extra_per_mille > 0)
        for (int b = 0; b < BANKS; b++)
          for (int l = 0; l < LAYERS; l++)
            for (int s = 0; s < strips; s++)
              for (int bit_index = 0; bit_index < 32; bit_index++)
                if (rng.range(0, 999) < extra_per_mille) word[b][{3'(l), 6'(s)}][bit_index] = 1'b1;
    endfunction

    function void build_random(random_source rng, int strip_count);
      strips = strip_count;
      for (int r = 0; r < ROADS; r++) patterned[r] = 1;
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < BANK_WORDS; w++) word[b][w] = rng.next();
    endfunction

  endclass

  class event_builder;
    random_source rng;
    reference     model;
    pattern_image image;
    int           next_hit;

    function new(random_source source, reference reference_model, pattern_image bank_image);
      rng = source;
      model = reference_model;
      image = bank_image;
      next_hit = 0;
    endfunction

    function cluster_t in_range(int layer, int strip, int hit);
      cluster_t c;
      int low_bits;
      low_bits = rng.range(0, (1 << model.shift[layer]) - 1);
      c.eoe = 0;
      c.reserved = 2'(rng.range(0, 3));
      c.hit = 6'(hit);
      c.layer = 3'(layer);
      c.centroid = 12'(int'(model.offset[layer]) + (strip << model.shift[layer]) + low_bits);
      return c;
    endfunction

    // a cluster below the layer's offset or above its 64 superstrips
    function cluster_t out_of_range(int layer, int hit);
      cluster_t c;
      int top;
      bit below;
      top = int'(model.offset[layer]) + (64 << model.shift[layer]);
      c = in_range(layer, 0, hit);
      if (model.offset[layer] == 0 && top > 4095) return c;
      below = model.offset[layer] > 0 && (top > 4095 || rng.chance(50));
      if (below) c.centroid = 12'(rng.range(0, int'(model.offset[layer]) - 1));
      else c.centroid = 12'(rng.range(top, 4095));
      return c;
    endfunction

    function int take_hit();
      int h;
      h = next_hit;
      next_hit = (next_hit + rng.range(1, 5)) % 64;
      return h;
    endfunction

    function cluster_t noise();
      int layer;
      layer = rng.range(0, LAYERS - 1);
      if (rng.chance(25)) return out_of_range(layer, take_hit());
      return in_range(layer, rng.range(0, image.strips - 1), take_hit());
    endfunction

    function void shuffle(ref cluster_t list[$]);
      for (int i = list.size() - 1; i > 0; i--) begin
        int j;
        cluster_t t;
        j = rng.range(0, i);
        t = list[i];
        list[i] = list[j];
        list[j] = t;
      end
    endfunction

    function void close_event(ref cluster_t list[$]);
      foreach (list[i]) list[i].eoe = 0;
      list[list.size() - 1].eoe = 1;
    endfunction

    // clusters on the superstrips of the target roads, some shared, some repeated
    function void targets(ref cluster_t list[$], input int roads[$], input int min_layers, input int max_layers,
                          input int noise_count);
      cluster_t made[$];
      bit [63:0] used [LAYERS];
      for (int l = 0; l < LAYERS; l++) used[l] = '0;
      foreach (roads[i]) begin
        int order [LAYERS];
        int count;
        for (int l = 0; l < LAYERS; l++) order[l] = l;
        for (int l = LAYERS - 1; l > 0; l--) begin
          int j;
          int t;
          j = rng.range(0, l);
          t = order[l];
          order[l] = order[j];
          order[j] = t;
        end
        count = rng.range(min_layers, max_layers);
        for (int k = 0; k < count; k++) begin
          int l;
          int s;
          l = order[k];
          s = image.road_strip[roads[i]][l];
          if (!used[l][s] || rng.chance(10)) begin
            made.push_back(in_range(l, s, take_hit()));
            used[l][s] = 1;
          end
        end
      end
      repeat (noise_count) made.push_back(noise());
      shuffle(made);
      foreach (made[i]) list.push_back(made[i]);
      close_event(list);
    endfunction

    function void bundle(ref cluster_t list[$], input int group, input int extra = 0);
      cluster_t made[$];
      for (int l = 0; l < BUNDLE_LAYERS; l++) made.push_back(in_range(l, image.bundle_strip[group][l], take_hit()));
      repeat (extra) made.push_back(noise());
      shuffle(made);
      foreach (made[i]) list.push_back(made[i]);
      close_event(list);
    endfunction

    function int plain_road(int partition);
      int r;
      r = ROADS_PER_PARTITION * partition + rng.range(0, ROADS_PER_PARTITION - 1);
      while (image.is_bundle_road(r) || !image.patterned[r]) r = ROADS_PER_PARTITION * partition + rng.range(0, ROADS_PER_PARTITION - 1);
      return r;
    endfunction

    function void six_layer_road(ref cluster_t list[$]);
      int roads[$];
      roads.push_back(plain_road(rng.range(0, PARTITIONS - 1)));
      targets(list, roads, 6, 6, 0);
    endfunction

    function int survivors_of(cluster_t list[$]);
      road_t survivors[$];
      event_info_t info;
      candidate_t candidates[$];
      model.evaluate(list, survivors, info, candidates);
      return info.survivors;
    endfunction

    // out of range on the first few layers, so the event can fire and matches no road
    function void unmatched(ref cluster_t list[$], input int layers);
      for (int l = 0; l < layers; l++) list.push_back(out_of_range(l, take_hit()));
      close_event(list);
    endfunction

    function void short_event(ref cluster_t list[$], input int clusters);
      cluster_t made[$];
      repeat (clusters) made.push_back(noise());
      foreach (made[i]) list.push_back(made[i]);
      close_event(list);
    endfunction

    // a mix of the event kinds seen in running
    function void mixed(ref cluster_t list[$]);
      int kind;
      int roads[$];
      kind = rng.range(0, 99);
      if (kind < 12) short_event(list, rng.range(1, 3));
      else if (kind < 22) short_event(list, rng.range(4, 20));
      else if (kind < 34) six_layer_road(list);
      else if (kind < 52) bundle(list, rng.range(0, BUNDLES - 1), rng.chance(30) ? rng.range(1, 4) : 0);
      else begin
        repeat (rng.range(1, 9)) roads.push_back(rng.range(0, ROADS - 1));
        targets(list, roads, 5, 8, rng.range(0, 12));
      end
    endfunction
  endclass

endpackage
