  // AHB-Lite master and slave checks

  typedef enum { RESP_OKAY, RESP_ERROR, RESP_LOST } response_t;
  typedef enum { EXPECT_AUTO, EXPECT_OKAY, EXPECT_ERROR, EXPECT_EITHER } expectation_t;

  localparam bit [1:0] TRANS_IDLE = 2'b00;
  localparam bit [1:0] TRANS_BUSY = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;
  localparam bit [1:0] TRANS_SEQ = 2'b11;

  typedef struct {
    bit           sel;
    bit [1:0]     trans;
    bit [15:0]    addr;
    bit           write;
    bit [2:0]     size;
    bit [2:0]     burst;
    bit [31:0]    wdata;
    expectation_t outcome;
    bit           compare;
    response_t    resp;
    bit [31:0]    rdata;
    int           waits;
  } transfer_t;

  transfer_t ahb_list [$];
  transfer_t ahb_done [$];
  bit        idle_known = 1;
  bit        random_ahb = 0;
  int        ahb_transfers = 0;
  int        ahb_errors = 0;
  real       core_release_seen_ns = 400.0;

  // sampled just ahead of each HCLK edge
  bit        h_hresetn;
  bit        h_hreadyout;
  bit        h_hresp;
  bit [31:0] h_hrdata;
  bit        h_hsel;
  bit [1:0]  h_htrans;
  bit        h_prev_ready = 1;
  bit        h_prev_resp = 0;
  bit        h_data_phase = 0;
  bit        hclk_settled = 0;

  always @(hclk_sample) hclk_monitor();

  function automatic void hclk_monitor();
    h_hresetn = HRESETn;
    h_hreadyout = HREADYOUT;
    h_hresp = HRESP;
    h_hrdata = HRDATA;
    h_hsel = HSEL;
    h_htrans = HTRANS;
    if (!hclk_armed) return;
    if (!h_hresetn) begin
      if (hclk_settled && (!h_hreadyout || h_hresp))
        fail($sformatf("HRESETn applied but HREADYOUT %b HRESP %b", h_hreadyout, h_hresp));
      h_data_phase = 0;
      h_prev_ready = 1;
      h_prev_resp = 0;
      hclk_settled = 1;
      return;
    end
    if (h_prev_resp && !h_prev_ready) begin
      if (!(h_hresp && h_hreadyout)) fail("ERROR response without its second cycle");
    end else if (h_hresp && h_hreadyout) fail("ERROR response without its first cycle");
    if (!h_data_phase && !(h_hreadyout && !h_hresp))
      fail($sformatf("HREADYOUT %b HRESP %b with no transfer in its data phase", h_hreadyout, h_hresp));
    if (h_hreadyout) h_data_phase = h_hsel && h_htrans[1];
    h_prev_ready = h_hreadyout;
    h_prev_resp = h_hresp;
  endfunction

  task automatic ahb_reset_pulse(real length);
    bit first;
    first = !hclk_armed;
    clear_of_edges();
    hclk_reset_fall = $realtime;
    hclk_reset_count++;
    hclk_armed = 1;
    HRESETn = 1'b0;
    HSEL = 1'b0;
    HTRANS = TRANS_IDLE;
    #(0.5);
    if (!first && HREADYOUT !== 1'b1 || HRESP !== 1'b0)
      fail("HRESETn assertion did not set HREADYOUT high and HRESP OKAY at once");
    #(length - 0.5);
    clear_of_edges();
    HRESETn = 1'b1;
  endtask

  // random bus activity before the first reset
  initial begin : random_bus
    wait (clocks_running);
    forever begin
      @(posedge HCLK);
      if (random_ahb) begin
        #(DRIVE_DELAY);
        HSEL = rng.chance(70);
        HTRANS = 2'(rng.next());
        HADDR = rng.chance(50) ? 16'(rng.range(0, 15) * 4) : 16'(rng.next());
        HWRITE = rng.chance(50);
        HSIZE = rng.chance(80) ? 3'd2 : 3'(rng.next());
        HWDATA = rng.next();
        bist_start = rng.chance(5);
      end
    end
  end

  function automatic transfer_t word_access(bit [15:0] addr, bit write, bit [31:0] data = 32'h0,
                                            expectation_t outcome = EXPECT_AUTO);
    transfer_t t;
    t.sel = 1;
    t.trans = TRANS_NONSEQ;
    t.addr = addr;
    t.write = write;
    t.size = 3'd2;
    t.burst = 3'd0;
    t.wdata = data;
    t.outcome = outcome;
    t.compare = 1;
    t.resp = RESP_LOST;
    t.rdata = '0;
    t.waits = 0;
    return t;
  endfunction

  task automatic drive_address(int index);
    if (index < 0 || index >= ahb_list.size()) begin
      HSEL = 1'b0;
      HTRANS = TRANS_IDLE;
      HADDR = 16'(rng.next());
      HWRITE = rng.chance(50);
      HSIZE = 3'd2;
      HBURST = 3'd0;
    end else begin
      HSEL = ahb_list[index].sel;
      HTRANS = ahb_list[index].trans;
      HADDR = ahb_list[index].addr;
      HWRITE = ahb_list[index].write;
      HSIZE = ahb_list[index].size;
      HBURST = ahb_list[index].burst;
    end
  endtask

  // issues ahb_list pipelined, and a transfer cut off by an AHB reset stays RESP_LOST
  task automatic ahb_run(bit immediate = 0);
    int count;
    int address_index;
    int data_index;
    int resets;
    count = ahb_list.size();
    resets = hclk_reset_count;
    address_index = 0;
    data_index = -1;
    if (!immediate) begin
      @(posedge HCLK);
      #(DRIVE_DELAY);
    end
    if (!HRESETn || hclk_reset_count != resets) return;
    drive_address(0);
    forever begin
      @(posedge HCLK);
      if (hclk_reset_count != resets || !h_hresetn) begin
        HSEL = 1'b0;
        HTRANS = TRANS_IDLE;
        return;
      end
      if (data_index >= 0) begin
        if (h_hreadyout) begin
          ahb_list[data_index].resp = h_hresp ? RESP_ERROR : RESP_OKAY;
          ahb_list[data_index].rdata = h_hrdata;
          data_index = -1;
        end else begin
          ahb_list[data_index].waits++;
          if (ahb_list[data_index].waits > 400) fail("AHB transfer not answered within 400 cycles");
        end
      end
      if (h_hreadyout && address_index < count) begin
        data_index = address_index;
        address_index++;
      end
      if (data_index < 0 && address_index >= count) break;
      #(DRIVE_DELAY);
      if (hclk_reset_count != resets) return;
      drive_address(address_index);
      HWDATA = data_index >= 0 && ahb_list[data_index].write ? ahb_list[data_index].wdata : rng.next();
    end
    #(DRIVE_DELAY);
    if (hclk_reset_count == resets) drive_address(-1);
  endtask

  function automatic bit core_release_pending();
    return !core_rst_n || $realtime - core_reset_rise < core_release_seen_ns;
  endfunction

  // outcome given by the access table from the bench's view of the core
  function automatic expectation_t expected_response(transfer_t t);
    target_t target;
    if (!t.sel || !t.trans[1]) return EXPECT_OKAY;
    if (t.size != 3'd2 || t.addr[1:0] != 2'b00) return EXPECT_ERROR;
    target = decode(t.addr);
    if (target.space == SPACE_NONE) return EXPECT_ERROR;
    if (!core_rst_n) return EXPECT_ERROR;
    if (core_release_pending()) return EXPECT_EITHER;
    if (t.write && (target.space == SPACE_STATUS || target.space == SPACE_INFO)) return EXPECT_ERROR;
    if ((t.write && (target.space == SPACE_MATCH || target.space == SPACE_LAYER || target.space == SPACE_BANK)) ||
        (!t.write && target.space == SPACE_BANK)) begin
      if (model.enable || bist_running) return EXPECT_ERROR;
      if (!idle_known) return EXPECT_EITHER;
    end
    if (t.write && target.space == SPACE_CTRL && t.wdata[0] && bist_running) return EXPECT_ERROR;
    return EXPECT_OKAY;
  endfunction

  // bookkeeping when a transfer is put on the bus
  function automatic void before_issue(transfer_t t);
    target_t target;
    if (!t.sel || !t.trans[1] || !t.write || t.size != 3'd2 || t.addr[1:0] != 2'b00) return;
    target = decode(t.addr);
    if (target.space != SPACE_CTRL || !core_rst_n) return;
    if (t.wdata[1]) begin
      if (!bist_running && !t.wdata[0]) begin
        bist_running = 1;
        bist_start_known = 0;
        bist_low_from = 64'h7FFF_FFFF_FFFF_FFFF;
        bist_cleared = 0;
        model.forget_banks();
        model.bist_done = 0;
        model.bist_pass = 0;
        discard_clusters = 1;
        interrupted_clusters += event_clusters.size();
        event_clusters.delete();
      end
    end else if (t.wdata[0] && !bist_running) discard_clusters = 0;
    else if (!t.wdata[0]) begin
      discard_clusters = 1;
      interrupted_clusters += event_clusters.size();
      event_clusters.delete();
    end
  endfunction

  function automatic void apply_transfer(transfer_t t);
    target_t target;
    if (t.resp != RESP_OKAY || !t.sel || !t.trans[1]) return;
    target = decode(t.addr);
    if (t.write) begin
      if (target.space == SPACE_CTRL) begin
        if (t.wdata[1]) begin
          model.enable = 0;
          if (bist_running && !bist_start_known && bist_low_from > core_edge + 2) bist_low_from = core_edge + 2;
        end else model.enable = t.wdata[0];
      end else model.write_register(target, t.wdata);
      return;
    end
    if (!t.compare) return;
    case (target.space)
      SPACE_CTRL:
        if (t.rdata != model.ctrl_value())
          fail($sformatf("CTRL reads %h, expected %h", t.rdata, model.ctrl_value()));
      SPACE_MATCH:
        if (t.rdata != model.match_value())
          fail($sformatf("MATCH reads %h, expected %h", t.rdata, model.match_value()));
      SPACE_INFO:
        if (t.rdata != 32'(GHOST_CANDIDATES))
          fail($sformatf("INFO reads %h, expected %h", t.rdata, 32'(GHOST_CANDIDATES)));
      SPACE_LAYER:
        if (t.rdata != model.layer_value(target.index))
          fail($sformatf("LAYER%0d reads %h, expected %h", target.index, t.rdata, model.layer_value(target.index)));
      SPACE_BANK:
        if (model.known[target.bank][target.word] && t.rdata != model.bank[target.bank][target.word])
          fail($sformatf("bank %0d word %0d reads %h, expected %h", target.bank, target.word, t.rdata,
                         model.bank[target.bank][target.word]));
      default: ;
    endcase
  endfunction

  // one process runs every sequence, so that its code is built once and not at every call
  bit ahb_request = 0;
  bit ahb_request_immediate = 0;

  task automatic ahb_sequence(bit immediate = 0);
    ahb_request_immediate = immediate;
    ahb_request = 1;
    wait (!ahb_request);
  endtask

  initial begin : ahb_server
    forever begin
      wait (ahb_request);
      ahb_execute(ahb_request_immediate);
      ahb_request = 0;
    end
  end

  // runs ahb_list, checks each outcome in issue order and applies it to the model
  task automatic ahb_execute(bit immediate);
    int resets;
    resets = hclk_reset_count;
    foreach (ahb_list[i]) before_issue(ahb_list[i]);
    ahb_run(immediate);
    foreach (ahb_list[i]) begin
      expectation_t outcome;
      transfer_t t;
      t = ahb_list[i];
      outcome = t.outcome == EXPECT_AUTO ? expected_response(t) : t.outcome;
      ahb_transfers++;
      if (trace)
        note($sformatf("AHB %s %h %h: %s after %0d wait states", t.write ? "write" : "read", t.addr,
                       t.write ? t.wdata : t.rdata, t.resp.name(), t.waits));
      if (t.resp == RESP_LOST) begin
        if (hclk_reset_count == resets) fail($sformatf("transfer to %h lost without an AHB reset", t.addr));
      end else begin
        if (t.resp == RESP_ERROR) ahb_errors++;
        if (outcome == EXPECT_OKAY && t.resp != RESP_OKAY)
          fail($sformatf("%s %h got ERROR, expected OKAY", t.write ? "write" : "read", t.addr));
        if (outcome == EXPECT_ERROR && t.resp != RESP_ERROR)
          fail($sformatf("%s %h got OKAY, expected ERROR", t.write ? "write" : "read", t.addr));
        if ((!t.sel || !t.trans[1]) && t.waits != 0)
          fail($sformatf("IDLE, BUSY or unselected transfer answered after %0d wait states", t.waits));
        apply_transfer(t);
      end
    end
    ahb_done = ahb_list;
    ahb_list.delete();
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data, expectation_t outcome = EXPECT_AUTO);
    ahb_list.delete();
    ahb_list.push_back(word_access(addr, 1, data, outcome));
    ahb_sequence();
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data, input expectation_t outcome = EXPECT_AUTO);
    ahb_list.delete();
    ahb_list.push_back(word_access(addr, 0, 32'h0, outcome));
    ahb_sequence();
    data = ahb_done[0].rdata;
  endtask

  function automatic response_t last_response();
    return ahb_done[ahb_done.size() - 1].resp;
  endfunction

  task automatic check_status(bit idle, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] value;
    bit [31:0] want;
    reg_read(STATUS_ADDR, value, EXPECT_OKAY);
    want = model.status_value(idle, bist_running);
    if ((value & mask) != (want & mask))
      fail($sformatf("STATUS reads %h, expected %h under mask %h", value, want, mask));
  endtask

  task automatic wait_status_idle(int tries = 60);
    bit [31:0] value;
    for (int i = 0; i < tries; i++) begin
      reg_read(STATUS_ADDR, value, EXPECT_OKAY);
      if (value[STATUS_IDLE]) begin
        idle_known = 1;
        return;
      end
    end
    fail("STATUS.IDLE never set");
  endtask

  task automatic set_enable(bit on);
    reg_write(CTRL_ADDR, {31'b0, on});
    if (!on) begin
      idle_known = 0;
      wait_status_idle();
    end
  endtask

  task automatic write_match(bit majority7, bit [3:0] ghost_layers);
    reg_write(MATCH_ADDR, {20'b0, ghost_layers, 7'b0, majority7}, EXPECT_OKAY);
  endtask

  task automatic write_layer(int layer, bit [11:0] offset, bit [3:0] shift);
    reg_write(LAYER_ADDR + 16'(4 * layer), {12'b0, shift, 4'b0, offset}, EXPECT_OKAY);
  endtask

  // bank words in pipelined groups
  task automatic write_words(int banks[$], int words[$], bit [31:0] values[$], expectation_t outcome = EXPECT_OKAY);
    int index;
    index = 0;
    while (index < words.size()) begin
      ahb_list.delete();
      for (int k = 0; k < 12 && index < words.size(); k++, index++)
        ahb_list.push_back(word_access(bank_address(banks[index], words[index]), 1, values[index], outcome));
      ahb_sequence();
    end
  endtask

  task automatic read_words(int banks[$], int words[$], expectation_t outcome = EXPECT_OKAY);
    int index;
    index = 0;
    while (index < words.size()) begin
      ahb_list.delete();
      for (int k = 0; k < 12 && index < words.size(); k++, index++)
        ahb_list.push_back(word_access(bank_address(banks[index], words[index]), 0, 32'h0, outcome));
      ahb_sequence();
    end
  endtask
