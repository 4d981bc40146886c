package falzarego_am_model;

  `include "falzarego_am_params.vh"

  localparam int ROADS = 256;
  localparam int LAYERS = 8;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 512;
  localparam int PARTITIONS = 4;
  localparam int ROADS_PER_PARTITION = ROADS / PARTITIONS;

  // register map
  localparam bit [15:0] CTRL_ADDR = 16'h0000;
  localparam bit [15:0] STATUS_ADDR = 16'h0004;
  localparam bit [15:0] MATCH_ADDR = 16'h0008;
  localparam bit [15:0] INFO_ADDR = 16'h000C;
  localparam bit [15:0] LAYER_ADDR = 16'h0010;
  localparam bit [15:0] BANK_ADDR = 16'h4000;

  localparam bit [31:0] CTRL_RESET = 32'h0;
  localparam bit [31:0] STATUS_RESET = 32'h1;
  localparam bit [31:0] MATCH_RESET = 32'h400;
  localparam bit [31:0] LAYER_RESET = 32'h0;

  localparam bit [31:0] CTRL_MASK = 32'h0000_0001;
  localparam bit [31:0] MATCH_MASK = 32'h0000_0F01;
  localparam bit [31:0] LAYER_MASK = 32'h000F_0FFF;

  // STATUS fields
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_BIST_BUSY = 1;
  localparam int STATUS_BIST_DONE = 2;
  localparam int STATUS_BIST_PASS = 3;

  typedef struct packed {
    bit        eoe;
    bit [1:0]  reserved;
    bit [5:0]  hit;
    bit [11:0] centroid;
    bit [2:0]  layer;
  } cluster_t;

  typedef struct packed {
    bit [47:0] hits;
    bit [7:0]  layer_mask;
    bit [7:0]  road_id;
  } road_t;

  typedef enum {
    SPACE_NONE, SPACE_CTRL, SPACE_STATUS, SPACE_MATCH, SPACE_INFO, SPACE_LAYER, SPACE_BANK
  } space_t;

  typedef struct {
    space_t space;
    int     index;
    int     bank;
    int     word;
  } target_t;

  typedef struct {
    int  clusters;
    int  layers_seen;
    bit  can_fire;
    int  fired [PARTITIONS];
    int  candidates;
    int  ghosts;
    int  survivors;
    bit  unknown_word;
  } event_info_t;

  typedef struct {
    int       road;
    int       count;
    bit [7:0] mask;
    bit [5:0] hit [LAYERS];
  } candidate_t;

  function automatic string road_text(road_t road);
    string text;
    text = $sformatf("road %0d mask %02h hits", road.road_id, road.layer_mask);
    for (int l = 0; l < LAYERS; l++)
      text = {text, $sformatf(" %0d", road.hits[6*l +: 6])};
    return text;
  endfunction

  function automatic string cluster_text(cluster_t c);
    return $sformatf("layer %0d centroid %0d hit %0d%s", c.layer, c.centroid, c.hit, c.eoe ? " eoe" : "");
  endfunction

  function automatic road_t pack_road(candidate_t c);
    road_t road;
    road.road_id = c.road[7:0];
    road.layer_mask = c.mask;
    road.hits = '0;
    for (int l = 0; l < LAYERS; l++)
      if (c.mask[l]) road.hits[6*l +: 6] = c.hit[l];
    return road;
  endfunction

  // bank address map
  function automatic target_t decode(bit [15:0] addr);
    target_t t;
    t.space = SPACE_NONE;
    t.index = 0;
    t.bank = 0;
    t.word = 0;
    if (addr[1:0] != 2'b00) return t;
    if (addr == CTRL_ADDR) t.space = SPACE_CTRL;
    else if (addr == STATUS_ADDR) t.space = SPACE_STATUS;
    else if (addr == MATCH_ADDR) t.space = SPACE_MATCH;
    else if (addr == INFO_ADDR) t.space = SPACE_INFO;
    else if (addr >= LAYER_ADDR && addr < LAYER_ADDR + 4 * LAYERS) begin
      t.space = SPACE_LAYER;
      t.index = (addr - LAYER_ADDR) / 4;
    end else if (addr >= BANK_ADDR && addr < BANK_ADDR + 16'h800 * BANKS) begin
      t.space = SPACE_BANK;
      t.bank = (addr - BANK_ADDR) / 16'h800;
      t.word = ((addr - BANK_ADDR) % 16'h800) / 4;
    end
    return t;
  endfunction

  function automatic bit [15:0] bank_address(int bank, int word);
    return BANK_ADDR + 16'(bank * 16'h800) + 16'(word * 4);
  endfunction

  class reference;
    bit [31:0] bank [BANKS][BANK_WORDS];
    bit        known [BANKS][BANK_WORDS];

    bit        enable;
    bit        majority7;
    bit [3:0]  ghost_layers;
    bit [11:0] offset [LAYERS];
    bit [3:0]  shift [LAYERS];

    bit        bist_done;
    bit        bist_pass;
    bit [7:0]  macro_pass;

    function new();
      reset_core();
      forget_banks();
    endfunction

    function void reset_core();
      enable = 0;
      majority7 = MATCH_RESET[0];
      ghost_layers = MATCH_RESET[11:8];
      for (int l = 0; l < LAYERS; l++) begin
        offset[l] = 0;
        shift[l] = 0;
      end
      bist_done = 0;
      bist_pass = 0;
      macro_pass = 0;
    endfunction

    function void forget_banks();
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < BANK_WORDS; w++) known[b][w] = 0;
    endfunction

    // banks after a complete March C- run hold the checkerboard background
    function void bist_background();
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < BANK_WORDS; w++) begin
          bank[b][w] = w[0] ? 32'hAAAA_AAAA : 32'h5555_5555;
          known[b][w] = 1;
        end
    endfunction

    function int majority();
      return majority7 ? 7 : 6;
    endfunction

    // register values
    function bit [31:0] ctrl_value();
      return {31'b0, enable};
    endfunction

    function bit [31:0] match_value();
      return {20'b0, ghost_layers, 7'b0, majority7};
    endfunction

    function bit [31:0] layer_value(int l);
      return {12'b0, shift[l], 4'b0, offset[l]};
    endfunction

    function bit [31:0] status_value(bit idle, bit busy);
      bit [31:0] value;
      value = '0;
      value[STATUS_IDLE] = idle;
      value[STATUS_BIST_BUSY] = busy;
      value[STATUS_BIST_DONE] = bist_done;
      value[STATUS_BIST_PASS] = bist_done && bist_pass;
      value[15:8] = macro_pass;
      return value;
    endfunction

    function void write_register(target_t t, bit [31:0] data);
      case (t.space)
        SPACE_CTRL: enable = data[0];
        SPACE_MATCH: begin
          majority7 = data[0];
          ghost_layers = data[11:8];
        end
        SPACE_LAYER: begin
          offset[t.index] = data[11:0];
          shift[t.index] = data[19:16];
        end
        SPACE_BANK: begin
          bank[t.bank][t.word] = data;
          known[t.bank][t.word] = 1;
        end
        default: ;
      endcase
    endfunction

    // superstrip and range
    function bit superstrip(cluster_t c, output bit [5:0] strip);
      int d;
      int s;
      strip = 0;
      if (c.centroid < offset[c.layer]) return 0;
      d = int'(c.centroid) - int'(offset[c.layer]);
      s = d >> shift[c.layer];
      if (s > 63) return 0;
      strip = s[5:0];
      return 1;
    endfunction

    function bit [8:0] word_of(cluster_t c, bit [5:0] strip);
      return {c.layer, strip};
    endfunction

    // road mask seen by one cluster, with unknown set when a bank word it reads was never loaded
    function bit [ROADS-1:0] lookup(cluster_t c, output bit unknown);
      bit [ROADS-1:0] mask;
      bit [5:0] strip;
      bit [8:0] word;
      mask = '0;
      unknown = 0;
      if (!superstrip(c, strip)) return mask;
      word = word_of(c, strip);
      for (int b = 0; b < BANKS; b++) begin
        if (!known[b][word]) unknown = 1;
        mask[32*b +: 32] = bank[b][word];
      end
      return mask;
    endfunction

    function int layers_covered(cluster_t clusters[$]);
      bit [7:0] seen;
      seen = '0;
      foreach (clusters[i]) seen[clusters[i].layer] = 1;
      return $countones(seen);
    endfunction

    // one event: road match, drain, ghost filter, survivor order
    function void evaluate(cluster_t clusters[$], output road_t survivors[$], output event_info_t info,
                           output candidate_t candidates[$]);
      bit [7:0] flag [ROADS];
      bit [5:0] hit [ROADS][LAYERS];
      bit ghost [$];
      int threshold;

      survivors.delete();
      candidates.delete();
      info.clusters = clusters.size();
      info.layers_seen = layers_covered(clusters);
      info.can_fire = info.layers_seen >= majority();
      info.candidates = 0;
      info.ghosts = 0;
      info.survivors = 0;
      info.unknown_word = 0;
      for (int p = 0; p < PARTITIONS; p++) info.fired[p] = 0;

      for (int r = 0; r < ROADS; r++) begin
        flag[r] = '0;
        for (int l = 0; l < LAYERS; l++) hit[r][l] = '0;
      end

      // first hit wins on each layer
      foreach (clusters[i]) begin
        bit [ROADS-1:0] mask;
        bit unknown;
        mask = lookup(clusters[i], unknown);
        if (unknown) info.unknown_word = 1;
        for (int r = 0; r < ROADS; r++)
          if (mask[r] && !flag[r][clusters[i].layer]) begin
            flag[r][clusters[i].layer] = 1;
            hit[r][clusters[i].layer] = clusters[i].hit;
          end
      end

      // drain by layer count, then lower road number
      threshold = majority();
      for (int p = 0; p < PARTITIONS; p++) begin
        int taken;
        taken = 0;
        for (int r = ROADS_PER_PARTITION * p; r < ROADS_PER_PARTITION * (p + 1); r++)
          if ($countones(flag[r]) >= threshold) info.fired[p]++;
        for (int count = LAYERS; count >= threshold; count--)
          for (int r = ROADS_PER_PARTITION * p; r < ROADS_PER_PARTITION * (p + 1); r++)
            if ($countones(flag[r]) == count && taken < PARTITION_CANDIDATES) begin
              candidate_t c;
              c.road = r;
              c.count = count;
              c.mask = flag[r];
              for (int l = 0; l < LAYERS; l++) c.hit[l] = hit[r][l];
              candidates.push_back(c);
              taken++;
            end
      end
      info.candidates = candidates.size();

      // ghost filter over all candidates, dropped or not
      foreach (candidates[i]) begin
        bit dropped;
        dropped = 0;
        foreach (candidates[j]) begin
          bit above;
          int shared;
          if (i == j) continue;
          above = candidates[j].count > candidates[i].count ||
                  (candidates[j].count == candidates[i].count && candidates[j].road < candidates[i].road);
          shared = 0;
          for (int l = 0; l < LAYERS; l++)
            if (candidates[i].mask[l] && candidates[j].mask[l] && candidates[i].hit[l] == candidates[j].hit[l])
              shared++;
          if (above && shared >= ghost_layers) dropped = 1;
        end
        ghost.push_back(dropped);
      end

      foreach (candidates[i])
        if (ghost[i]) info.ghosts++;
        else survivors.push_back(pack_road(candidates[i]));
      info.survivors = survivors.size();
    endfunction
  endclass

endpackage
