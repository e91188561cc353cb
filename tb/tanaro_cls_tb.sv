// ------------------------------------------------------------------
// tanaro_cls_tb.sv : self-checking top-level testbench of Tanaro-CLS
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module tanaro_cls_tb;

  import tcls_tb_pkg::*;
  import tcls_model_pkg::*;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------

  logic         core_clk       = 1'b0;
  logic         core_rst_n     = 1'b1;
  logic         ring_clk       = 1'b0;
  logic         ring_rst_n     = 1'b1;
  logic         key_valid      = 1'b0;
  logic         key_ready;
  logic [127:0] key_data       = '0;
  logic         res_valid;
  logic         res_ready      = 1'b0;
  logic [39:0]  res_data;
  logic         ring_in_valid  = 1'b0;
  logic         ring_in_sof    = 1'b0;
  logic [15:0]  ring_in_data   = '0;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [15:0]  ring_out_data;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;

  tanaro_cls dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_data       (key_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------

  string test_name      = "random";
  int    run_seed       = 1;
  real   core_period    = 1.111;
  real   ring_phase     = 3.0;
  real   watchdog_ns    = 500000.0;
  bit    settings_ready = 1'b0;

  initial begin : settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", core_period));
    random_seed(run_seed);
    ring_phase     = 1.0 + real'(random_range(0, 7000)) / 1000.0;
    settings_ready = 1'b1;
  end

  function automatic void note(input string message);
    $display("%0.1f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL test=%s seed=%0d time=%0.3f ns: %s", test_name, run_seed, $realtime, message);
    $fatal(1, "%s", message);
  endfunction

  initial begin : watchdog
    wait (settings_ready);
    while ($realtime < watchdog_ns)
      #(1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
  end

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  realtime ring_rise_time = 0.0;

  initial begin : core_clock
    realtime next_edge;
    wait (settings_ready);
    next_edge = core_period / 2.0;
    forever begin
      #(next_edge - $realtime);
      core_clk   = ~core_clk;
      next_edge += core_period / 2.0;
    end
  end

  initial begin : ring_clock
    wait (settings_ready);
    #(ring_phase);
    forever begin
      ring_clk       = 1'b1;
      ring_rise_time = $realtime;
      #(RING_PERIOD_NS / 2.0);
      ring_clk       = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ------------------------------------------------------------------
  // Table images
  // ------------------------------------------------------------------

  typedef struct {
    int           kind;
    int           subset;
    int           address;
    logic [255:0] data;
  } load_entry_t;

  typedef struct {
    int           subset;
    logic [255:0] rule;
  } rule_entry_t;

  localparam int IMAGE_LINES = 4096;

  logic [271:0] load_image [IMAGE_LINES];
  logic [263:0] rule_image [IMAGE_LINES];
  logic [131:0] key_image  [IMAGE_LINES];

  load_entry_t  case_load   [$];
  rule_entry_t  case_rules  [$];
  load_entry_t  delta_load  [$];
  rule_entry_t  delta_rules [$];
  logic [127:0] case_keys   [$];
  logic [127:0] delta_keys  [$];

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(handle);
  endfunction

  // Lines that the file does not fill keep an end marker, so a short
  // file ends the list where its data ends.
  function automatic void read_case(input string name, input bit delta);
    string       stem;
    load_entry_t entry;
    rule_entry_t rule;

    stem = {"tests/cases/", name};
    require_file({stem, ".load.hex"});
    require_file({stem, ".rules.hex"});
    require_file({stem, ".keys.hex"});
    for (int line = 0; line < IMAGE_LINES; line++) begin
      load_image[line] = '1;
      rule_image[line] = '1;
      key_image[line]  = '0;
    end
    $readmemh({stem, ".load.hex"}, load_image);
    $readmemh({stem, ".rules.hex"}, rule_image);
    $readmemh({stem, ".keys.hex"}, key_image);

    for (int line = 0; line < IMAGE_LINES; line++) begin
      if (load_image[line][271:268] == 4'hF)
        break;
      entry.kind    = int'(load_image[line][271:268]);
      entry.subset  = int'(load_image[line][267:264]);
      entry.address = int'(load_image[line][263:256]);
      entry.data    = load_image[line][255:0];
      if (entry.kind > KIND_RULE || entry.subset > 2)
        fail($sformatf("%s.load.hex line %0d: kind %0d subset %0d", name, line + 1, entry.kind, entry.subset));
      if (delta)
        delta_load.push_back(entry);
      else
        case_load.push_back(entry);
    end

    for (int line = 0; line < IMAGE_LINES; line++) begin
      if (rule_image[line][263:256] == 8'hFF)
        break;
      rule.subset = int'(rule_image[line][263:256]);
      rule.rule   = rule_image[line][255:0];
      if (rule.subset > 2)
        fail($sformatf("%s.rules.hex line %0d: subset %0d", name, line + 1, rule.subset));
      if (delta)
        delta_rules.push_back(rule);
      else
        case_rules.push_back(rule);
    end

    for (int line = 0; line < IMAGE_LINES; line++) begin
      if (key_image[line][131:128] == 4'h0)
        break;
      if (key_image[line][131:128] != 4'h1)
        fail($sformatf("%s.keys.hex line %0d: bad flag digit", name, line + 1));
      if (delta)
        delta_keys.push_back(key_image[line][127:0]);
      else
        case_keys.push_back(key_image[line][127:0]);
    end

    if (delta ? (delta_load.size() == 0 || delta_keys.size() == 0)
              : (case_load.size() == 0 || case_keys.size() == 0))
      fail($sformatf("case %s is empty", name));
  endfunction

  // ------------------------------------------------------------------
  // Table state and expected results
  // ------------------------------------------------------------------

  localparam logic [63:0] MALFORMED_NODE = 64'hC000_0000_0000_0000;

  logic [63:0]  node_table [3][256];
  bit           node_set   [3][256];
  logic [255:0] slot_table [3][256];
  bit           slot_set   [3][256];
  rule_entry_t  rule_list  [$];

  localparam int EDGE_KEYS = 12;

  logic [127:0] pool_key    [$];
  int           edge_first  [];
  bit           pool_usable [];
  logic [39:0]  expect_now  [];
  logic [39:0]  expect_old  [];

  bit           transition_open   = 1'b0;
  realtime      stable_after_time = 0.0;

  function automatic void apply_entry(input load_entry_t entry);
    if (entry.kind == KIND_NODE) begin
      node_table[entry.subset][entry.address] = entry.data[63:0];
      node_set[entry.subset][entry.address]   = 1'b1;
    end else begin
      slot_table[entry.subset][entry.address] = entry.data;
      slot_set[entry.subset][entry.address]   = 1'b1;
    end
  endfunction

  function automatic frame_t entry_frame(input load_entry_t entry);
    if (entry.kind == KIND_NODE)
      return node_frame(entry.subset, entry.address, entry.data[63:0]);
    return rule_frame(entry.subset, entry.address, entry.data);
  endfunction

  function automatic void model_from_state();
    model_clear();
    for (int subset = 0; subset < 3; subset++)
      for (int address = 0; address < 256; address++)
        if (node_set[subset][address])
          model_set_node(subset, address, node_table[subset][address]);
    foreach (rule_list[index])
      model_add_rule(rule_list[index].subset, rule_list[index].rule);
  endfunction

  // A key that walks a node never written has no defined result, so it
  // is left out from then on.
  function automatic void compute_expected();
    model_from_state();
    if (pool_usable.size() != pool_key.size()) begin
      pool_usable = new[pool_key.size()];
      expect_now  = new[pool_key.size()];
      expect_old  = new[pool_key.size()];
      foreach (pool_usable[index])
        pool_usable[index] = 1'b1;
    end
    foreach (pool_key[index]) begin
      model_undefined   = 1'b0;
      expect_now[index] = model_classify(pool_key[index]);
      if (model_undefined)
        pool_usable[index] = 1'b0;
    end
    if (!transition_open)
      settle_expected();
  endfunction

  // A port on or next to an end of the rule's range
  function automatic logic [15:0] port_near(input logic [15:0] lowest, input logic [15:0] highest,
                                            input int position);
    case (position)
      0:       return lowest;
      1:       return highest;
      2:       return lowest - 16'd1;
      3:       return highest + 16'd1;
      4:       return lowest + 16'd1;
      default: return highest - 16'd1;
    endcase
  endfunction

  // A key inside the rule but for one port on the edge of its range
  function automatic logic [127:0] edge_key(input logic [255:0] rule, input bit source_edge, input int position);
    logic [127:0] key;
    logic [31:0]  mask;
    key         = random_word128();
    mask        = (rule[222:217] == 0) ? 32'h0 : 32'hFFFF_FFFF << (32 - ((rule[222:217] > 32) ? 32 : rule[222:217]));
    key[127:96] = (rule[254:223] & mask) | (key[127:96] & ~mask);
    mask        = (rule[184:179] == 0) ? 32'h0 : 32'hFFFF_FFFF << (32 - ((rule[184:179] > 32) ? 32 : rule[184:179]));
    key[95:64]  = (rule[216:185] & mask) | (key[95:64] & ~mask);
    key[63:48]  = source_edge ? port_near(rule[178:163], rule[162:147], position) : rule[178:163];
    key[47:32]  = source_edge ? rule[146:131] : port_near(rule[146:131], rule[130:115], position);
    key[31:24]  = (rule[114:107] & rule[106:99]) | (key[31:24] & ~rule[106:99]);
    key[23:8]   = (rule[98:83] & rule[82:67]) | (key[23:8] & ~rule[82:67]);
    return key;
  endfunction

  // Case keys, then copies with one to three search-field bits flipped,
  // then keys on and next to both ends of both port ranges of every rule
  function automatic void build_pool(input int mutants);
    logic [127:0] key;
    int           count;
    int           bit_index;

    foreach (case_keys[index])
      pool_key.push_back(case_keys[index]);
    foreach (delta_keys[index])
      pool_key.push_back(delta_keys[index]);
    count = pool_key.size();
    for (int index = 0; index < count * mutants; index++) begin
      key = pool_key[index % count];
      repeat (random_range(1, 3)) begin
        bit_index      = random_range(8, 127);
        key[bit_index] = !key[bit_index];
      end
      pool_key.push_back(key);
    end
    edge_first = new[case_rules.size()];
    foreach (case_rules[index])
      edge_first[index] = -1;
    if (mutants > 0)
      foreach (case_rules[index])
        if (case_rules[index].rule[255]) begin
          edge_first[index] = pool_key.size();
          for (int position = 0; position < EDGE_KEYS / 2; position++) begin
            pool_key.push_back(edge_key(case_rules[index].rule, 1'b1, position));
            pool_key.push_back(edge_key(case_rules[index].rule, 1'b0, position));
          end
        end
  endfunction

  function automatic void require_case_keys_defined();
    foreach (case_keys[index])
      if (!pool_usable[index])
        fail($sformatf("key %0d of the case walks a node that the load list never writes", index));
  endfunction

  function automatic int pick_key();
    int index;
    repeat (1000) begin
      index = random_range(0, pool_key.size() - 1);
      if (pool_usable[index])
        return index;
    end
    fail("no usable key in the pool");
    return 0;
  endfunction

  function automatic void settle_expected();
    foreach (expect_now[index])
      expect_old[index] = expect_now[index];
  endfunction

  function automatic void open_transition();
    settle_expected();
    transition_open = 1'b1;
  endfunction

  function automatic realtime latest(input realtime first, input realtime second);
    return (first > second) ? first : second;
  endfunction

  function automatic void visible_after(input realtime start);
    stable_after_time = latest(stable_after_time, start + VISIBLE_AFTER * RING_PERIOD_NS);
  endfunction

  // ------------------------------------------------------------------
  // Key source and result checker
  // ------------------------------------------------------------------

  typedef struct {
    int         index;
    logic [7:0] handle;
  } key_item_t;

  typedef struct {
    int          index;
    logic [39:0] result_a;
    logic [39:0] result_b;
    longint      accept_edge;
    bit          offered;
  } waiting_t;

  key_item_t  key_source  [$];
  waiting_t   waiting     [$];
  logic [7:0] next_handle = 8'h00;

  function automatic void queue_key(input int index);
    key_item_t item;
    item.index  = index;
    item.handle = next_handle;
    next_handle++;
    key_source.push_back(item);
  endfunction

  function automatic void queue_random_keys(input int count);
    repeat (count)
      queue_key(pick_key());
  endfunction

  // Key and result policies
  int key_gap_percent      = 0;
  int key_withdraw_percent = 0;
  int res_mode             = 0;
  int res_ready_percent    = 100;
  int res_low_min          = 1;
  int res_low_max          = 1;
  int res_high_min         = 1;
  int res_high_max         = 1;
  int res_stretch_left     = 0;
  bit res_stretch_high     = 1'b1;

  // Core-side state
  event        core_drive_ev;
  event        core_sample_ev;
  longint      core_edge           = 0;
  int          core_low_run        = 0;
  int          core_high_run       = 0;
  bit          core_hold           = 1'b0;
  bit          core_checking       = 1'b0;
  realtime     core_reset_seen     = -1.0e9;
  longint      core_reset_end_edge = 0;
  bit          key_xfer            = 1'b0;
  bit          res_xfer            = 1'b0;
  bit          key_presenting      = 1'b0;
  key_item_t   key_presented;
  bit          key_forced          = 1'b0;
  longint      last_take_edge      = 0;
  bit          last_res_valid      = 1'b0;
  logic [39:0] last_res_data       = '0;
  bit          last_res_xfer       = 1'b0;
  bit          key_ready_early     = 1'b0;
  bit          core_rst_early      = 1'b1;

  // Core-side figures
  longint  keys_accepted       = 0;
  longint  results_taken       = 0;
  longint  results_hit         = 0;
  longint  results_error       = 0;
  longint  results_hit_error   = 0;
  longint  keys_discarded      = 0;
  int      latency_max         = 0;
  int      outstanding_max     = 0;
  int      core_resets         = 0;
  int      core_first_access   = 0;
  int      first_access_delay  = 0;
  int      first_access_max    = 0;
  bit      count_window        = 1'b0;
  longint  window_cycles       = 0;
  longint  window_ready_low    = 0;
  longint  window_accepted     = 0;

  function automatic void discard_waiting();
    keys_discarded += waiting.size();
    waiting.delete();
    last_take_edge = 0;
    last_res_valid = 1'b0;
  endfunction

  function automatic void accept_key();
    waiting_t    entry;
    bit          exact;
    logic [39:0] now_result;
    logic [39:0] old_result;

    now_result        = expect_now[key_presented.index];
    old_result        = expect_old[key_presented.index];
    exact             = !transition_open && !recovery_needed() && ($realtime > stable_after_time);
    entry.index       = key_presented.index;
    entry.result_a    = {key_presented.handle, now_result[31:0]};
    entry.result_b    = exact ? entry.result_a : {key_presented.handle, old_result[31:0]};
    entry.accept_edge = core_edge;
    entry.offered     = 1'b0;
    waiting.push_back(entry);
    key_presenting = 1'b0;
    keys_accepted++;
    if (count_window)
      window_accepted++;

    if (key_forced) begin
      key_forced         = 1'b0;
      first_access_delay = int'(core_edge - core_reset_end_edge);
      core_first_access++;
      if (first_access_delay > first_access_max)
        first_access_max = first_access_delay;
      if (first_access_delay > 16)
        fail($sformatf("key offered after core reset accepted only %0d cycles after the reset ended",
                       first_access_delay));
    end
  endfunction

  function automatic void take_result();
    waiting_t entry;
    int       latency;

    entry   = waiting.pop_front();
    latency = int'(core_edge - entry.accept_edge);
    if (latency > latency_max)
      latency_max = latency;
    last_take_edge = core_edge;
    results_taken++;
    if (last_res_data[31])
      results_hit++;
    if (last_res_data[30])
      results_error++;
    if (last_res_data[31] && last_res_data[30])
      results_hit_error++;
  endfunction

  function automatic void core_edge_update();
    core_edge++;
    if (key_xfer)
      accept_key();
    if (res_xfer)
      take_result();
    key_xfer = 1'b0;
    res_xfer = 1'b0;

    if (!core_rst_n) begin
      core_low_run++;
      core_high_run   = 0;
      core_reset_seen = $realtime;
      if (core_low_run == CORE_HOLD_EDGE && !core_hold) begin
        core_hold = 1'b1;
        core_resets++;
        discard_waiting();
      end
    end else begin
      core_high_run++;
      core_low_run = 0;
      if (core_hold) begin
        core_reset_seen = $realtime;
        if (core_high_run == 2) begin
          core_reset_end_edge = core_edge;
          visible_after($realtime);
          if (key_presenting || key_source.size() > 0)
            key_forced = 1'b1;
        end
        if (core_high_run == 3)
          core_hold = 1'b0;
      end
    end
  endfunction

  function automatic void core_drive();
    if (!key_presenting && key_source.size() > 0 && (key_forced || !random_chance(key_gap_percent))) begin
      key_presented  = key_source.pop_front();
      key_presenting = 1'b1;
    end
    if (key_presenting && (key_forced || !random_chance(key_withdraw_percent))) begin
      key_valid = 1'b1;
      key_data  = {pool_key[key_presented.index][127:8], key_presented.handle};
    end else begin
      key_valid = 1'b0;
      key_data  = random_word128();
    end

    case (res_mode)
      0: res_ready = 1'b1;
      1: res_ready = random_chance(res_ready_percent);
      default: begin
        if (res_stretch_left <= 0) begin
          res_stretch_high = !res_stretch_high;
          res_stretch_left = res_stretch_high ? random_range(res_high_min, res_high_max)
                                              : random_range(res_low_min, res_low_max);
        end
        res_stretch_left--;
        res_ready = res_stretch_high;
      end
    endcase

    scan_in = 16'(random_u32());
  endfunction

  function automatic void core_sample();
    bit     barred;
    longint due;

    barred = core_hold;
    if (!core_checking && core_hold)
      core_checking = 1'b1;
    if (!core_checking)
      return;

    // Rules of every cycle
    if (scan_out !== 16'h0000)
      fail($sformatf("scan_out is %h in operation", scan_out));
    if (core_rst_n === core_rst_early && key_ready !== key_ready_early)
      fail("key_ready changed within a cycle when the inputs changed");
    if (!res_valid && res_data !== 40'h0)
      fail($sformatf("res_data is %h while res_valid is low", res_data));
    if (barred && (key_ready || res_valid))
      fail($sformatf("key_ready %b res_valid %b during core reset", key_ready, res_valid));
    if (last_res_valid && !last_res_xfer && core_rst_n && !barred) begin
      if (!res_valid)
        fail("res_valid fell before its result was taken");
      else if (res_data !== last_res_data)
        fail($sformatf("res_data changed from %h to %h before it was taken", last_res_data, res_data));
    end

    // Result order, content and timing
    if (waiting.size() > 0 && !barred) begin
      due = waiting[0].accept_edge + RESULT_LATENCY;
      if (last_take_edge + 1 > due)
        due = last_take_edge + 1;
      if (res_valid) begin
        if (!waiting[0].offered) begin
          waiting[0].offered = 1'b1;
          if (core_edge + 1 != due)
            fail($sformatf("result of handle %h first offered at edge %0d, due at edge %0d (accepted at %0d)",
                           waiting[0].result_a[39:32], core_edge + 1, due, waiting[0].accept_edge));
        end
        if (res_data !== waiting[0].result_a && res_data !== waiting[0].result_b)
          fail($sformatf("result %h for key %0d, expected %h%s", res_data, waiting[0].index, waiting[0].result_a,
                         (waiting[0].result_a == waiting[0].result_b) ? "" :
                         $sformatf(" or %h", waiting[0].result_b)));
      end else if (core_rst_n && core_edge + 1 >= due) begin
        fail($sformatf("result of handle %h not offered at edge %0d (accepted at %0d)",
                       waiting[0].result_a[39:32], due, waiting[0].accept_edge));
      end
    end else if (res_valid && !barred) begin
      fail($sformatf("result %h offered with no key waiting", res_data));
    end

    key_xfer = key_valid && key_ready;
    res_xfer = res_valid && res_ready;
    if (key_xfer && waiting.size() >= RESULT_ENTRIES)
      fail("key accepted while 32 results were waiting");
    if (waiting.size() > outstanding_max)
      outstanding_max = waiting.size();
    if (count_window) begin
      window_cycles++;
      if (!key_ready)
        window_ready_low++;
    end

    last_res_valid = res_valid;
    last_res_data  = res_data;
    last_res_xfer  = res_xfer;
  endfunction

  initial begin : core_side
    wait (settings_ready);
    forever begin
      @(posedge core_clk);
      core_edge_update();
      #(core_period * 0.25);
      key_ready_early = key_ready;
      core_rst_early  = core_rst_n;
      core_drive();
      -> core_drive_ev;
      #(core_period * 0.5);
      core_sample();
      -> core_sample_ev;
    end
  end

  // ------------------------------------------------------------------
  // Ring driver and ring checker
  // ------------------------------------------------------------------

  typedef struct {
    bit          valid;
    bit          sof;
    logic [15:0] data;
    int          frame_id;
    bit          status;
    bit          marked;
  } ring_word_t;

  event       ring_drive_ev;
  event       ring_sample_ev;
  event       outcome_ev;
  event       marked_header_ev;
  ring_word_t ring_tx [$];
  ring_word_t ring_driven;
  ring_word_t ring_at_edge;
  int         outcome_map [int];

  // Ring policies
  int filler_percent      = 0;
  int frame_gap_percent   = 0;
  bit idle_sof_noise      = 1'b0;
  bit ring_flush_on_reset = 1'b1;

  // Ring-side state
  longint  ring_edge           = 0;
  realtime ring_edge_time      = 0.0;
  int      ring_low_run        = 0;
  int      ring_high_run       = 0;
  bit      ring_hold           = 1'b0;
  bit      ring_checking       = 1'b0;
  int      ring_epoch          = 0;
  longint  ring_reset_end_edge = 0;
  bit      word_dropped        = 1'b0;
  bit      fwd_active          = 1'b0;
  bit      frame_open          = 1'b0;
  bit      frame_mine          = 1'b0;
  bit      frame_first         = 1'b0;
  int      frame_kind_seen     = 0;
  int      frame_subset        = 0;
  int      frame_index         = 0;
  longint  frame_header_edge   = 0;
  longint  status_edge         = 0;
  realtime frame_header_time   = 0.0;
  longint  taken_header_1      = -1000;
  longint  taken_header_2      = -2000;
  bit      first_after_reset   = 1'b0;

  // Ring-side figures
  int      ring_resets         = 0;
  int      ring_first_access   = 0;
  int      frames_taken        = 0;
  int      frames_taken_node   = 0;
  int      frames_taken_rule   = 0;
  int      frames_busy         = 0;
  int      frames_rejected     = 0;
  int      frames_lost         = 0;
  int      frames_other        = 0;
  int      spaced_frames       = 0;
  realtime marked_header_time  = 0.0;

  function automatic void report_outcome(input int frame_id, input int outcome);
    if (frame_id == 0)
      return;
    outcome_map[frame_id] = outcome;
    -> outcome_ev;
  endfunction

  function automatic void push_word(input bit valid, input bit sof, input logic [15:0] data,
                                    input int frame_id, input bit status, input bit marked);
    ring_word_t word;
    word.valid    = valid;
    word.sof      = sof;
    word.data     = data;
    word.frame_id = frame_id;
    word.status   = status;
    word.marked   = marked;
    ring_tx.push_back(word);
  endfunction

  function automatic void push_idle(input int count);
    repeat (count)
      push_word(1'b0, 1'b0, 16'h0000, 0, 1'b0, 1'b0);
  endfunction

  // Frames for other instances, of any length and content
  function automatic void push_filler();
    int length;
    length = random_range(1, 20);
    push_word(1'b1, 1'b1, {6'(random_range(1, 63)), 10'(random_u32())}, 0, 1'b0, 1'b0);
    for (int index = 1; index < length; index++)
      push_word(1'b1, 1'b0, random_chance(20) ? 16'(random_range(0, 3)) : 16'(random_u32()), 0, 1'b0, 1'b0);
    frames_other++;
  endfunction

  function automatic void flush_ring_tx();
    foreach (ring_tx[index])
      if (ring_tx[index].status)
        report_outcome(ring_tx[index].frame_id, OUTCOME_LOST);
    ring_tx.delete();
  endfunction

  function automatic void ring_edge_update();
    ring_edge++;
    ring_edge_time = $realtime;
    ring_at_edge   = ring_driven;
    if (!ring_rst_n) begin
      ring_low_run++;
      ring_high_run = 0;
      word_dropped  = ring_low_run >= RING_DROP_EDGE;
      if (ring_low_run == RING_DROP_EDGE) begin
        ring_hold     = 1'b1;
        ring_checking = 1'b1;
        ring_epoch++;
        ring_resets++;
      end
    end else begin
      ring_high_run++;
      ring_low_run = 0;
      word_dropped = ring_hold;
      if (ring_hold && ring_high_run == 2) begin
        ring_hold           = 1'b0;
        ring_reset_end_edge = ring_edge;
        first_after_reset   = 1'b1;
      end
    end
  endfunction

  function automatic void ring_drive();
    bit quiet;
    quiet = ring_flush_on_reset && (!ring_rst_n || ring_hold);
    if (ring_tx.size() == 0 && !quiet && filler_percent > 0 && random_chance(filler_percent))
      push_filler();
    if (ring_tx.size() > 0) begin
      ring_driven = ring_tx.pop_front();
    end else begin
      ring_driven.valid    = 1'b0;
      ring_driven.sof      = idle_sof_noise ? random_chance(30) : 1'b0;
      ring_driven.data     = 16'(random_u32());
      ring_driven.frame_id = 0;
      ring_driven.status   = 1'b0;
      ring_driven.marked   = 1'b0;
    end
    ring_in_valid = ring_driven.valid;
    ring_in_sof   = ring_driven.sof;
    ring_in_data  = ring_driven.data;
    if (ring_driven.marked) begin
      marked_header_time = $realtime;
      -> marked_header_ev;
    end
  endfunction

  // BUSY is ruled out when the frame and the two frames taken before it
  // all started at least 48 ring cycles apart, and the core had been out
  // of reset for 48 ring cycles when the frame started.
  function automatic bit busy_forbidden();
    return (frame_header_edge - taken_header_1 >= FRAME_SPACING)
        && (taken_header_1 - taken_header_2 >= FRAME_SPACING)
        && (frame_header_time - core_reset_seen >= FRAME_SPACING * RING_PERIOD_NS);
  endfunction

  function automatic void drop_word(input ring_word_t word);
    fwd_active = 1'b0;
    frame_open = 1'b0;
    if (word.status)
      report_outcome(word.frame_id, OUTCOME_LOST);
  endfunction

  function automatic void status_seen(input ring_word_t word);
    logic [15:0] status;
    int          outcome;
    bit          forbidden;

    status      = ring_out_data;
    forbidden   = busy_forbidden();
    status_edge = ring_edge;
    if (!ring_out_valid || ring_out_sof)
      fail("status word not forwarded as a plain word");

    if (frame_subset == 3 || frame_kind_seen > KIND_RULE) begin
      if (status !== STATUS_REJECTED)
        fail($sformatf("frame of kind %0d for subset %0d returned status %h, not REJECTED", frame_kind_seen,
                       frame_subset, status));
      outcome = OUTCOME_REJECTED;
    end else if (status === STATUS_TAKEN) begin
      outcome        = OUTCOME_TAKEN;
      taken_header_2 = taken_header_1;
      taken_header_1 = frame_header_edge;
      if (frame_kind_seen == KIND_NODE)
        frames_taken_node++;
      else
        frames_taken_rule++;
      frames_taken++;
      visible_after(ring_edge_time);
    end else if (status === STATUS_BUSY) begin
      if (forbidden)
        fail($sformatf("frame started %0d and %0d ring cycles after the two frames taken before it returned BUSY",
                       frame_header_edge - taken_header_1, frame_header_edge - taken_header_2));
      if (frame_first)
        fail("first frame after a ring reset returned BUSY");
      outcome = OUTCOME_BUSY;
      frames_busy++;
    end else begin
      fail($sformatf("frame addressed to this instance returned status %h", status));
    end
    if (outcome == OUTCOME_REJECTED)
      frames_rejected++;
    if (forbidden)
      spaced_frames++;
    report_outcome(word.frame_id, outcome);
  endfunction

  function automatic void forward_word(input ring_word_t word);
    logic [15:0] header;

    if (!word.valid) begin
      if (ring_out_valid || ring_out_sof || ring_out_data !== 16'h0000)
        fail("ring_out active for an idle input cycle");
      return;
    end

    if (!fwd_active && !word.sof) begin
      if (ring_out_valid || ring_out_sof || ring_out_data !== 16'h0000)
        fail($sformatf("word %h forwarded after ring reset before any frame start", word.data));
      if (word.status)
        report_outcome(word.frame_id, OUTCOME_LOST);
      return;
    end

    if (word.sof) begin
      header = {word.data[15:10] - 6'd1, word.data[9:0]};
      if (!ring_out_valid || !ring_out_sof || ring_out_data !== header)
        fail($sformatf("header %h forwarded as valid %b sof %b data %h, expected %h",
                       word.data, ring_out_valid, ring_out_sof, ring_out_data, header));
      if (!fwd_active && ring_edge == ring_reset_end_edge + 1)
        ring_first_access++;
      fwd_active      = 1'b1;
      frame_open      = 1'b1;
      frame_mine      = (word.data[15:10] == 6'd0);
      frame_kind_seen = int'(word.data[9:8]);
      frame_subset    = int'(word.data[7:6]);
      frame_index     = 0;
      frame_first     = 1'b0;
      if (frame_mine) begin
        frame_header_edge = ring_edge;
        frame_header_time = ring_edge_time;
        frame_first       = first_after_reset;
        first_after_reset = 1'b0;
      end
      return;
    end

    frame_index++;
    if (frame_open && frame_mine
        && frame_index == ((frame_kind_seen % 2 == KIND_NODE) ? NODE_FRAME_WORDS - 1 : RULE_FRAME_WORDS - 1)) begin
      status_seen(word);
      return;
    end
    if (!ring_out_valid || ring_out_sof || ring_out_data !== word.data)
      fail($sformatf("word %h forwarded as valid %b sof %b data %h", word.data, ring_out_valid, ring_out_sof,
                     ring_out_data));
  endfunction

  function automatic void ring_sample();
    bit zero_out;

    if (ring_checking) begin
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out is %h in operation", scan_out));
      if (!ring_out_valid && (ring_out_sof || ring_out_data !== 16'h0000))
        fail($sformatf("ring_out_sof %b ring_out_data %h while ring_out_valid is low", ring_out_sof, ring_out_data));
      zero_out = !ring_out_valid && !ring_out_sof && ring_out_data === 16'h0000;
      if (word_dropped) begin
        if (!zero_out)
          fail($sformatf("word %h (sof %b) forwarded as %h during ring reset, %0d low and %0d high edges",
                         ring_at_edge.data, ring_at_edge.sof, ring_out_data, ring_low_run, ring_high_run));
        drop_word(ring_at_edge);
      end else begin
        forward_word(ring_at_edge);
      end
    end else if (ring_at_edge.status) begin
      report_outcome(ring_at_edge.frame_id, OUTCOME_LOST);
    end

    // A one-word frame for another instance arrives at the edge on which
    // the reset ends, and must be dropped. The master's first frame
    // follows it.
    if (ring_flush_on_reset && !ring_rst_n)
      flush_ring_tx();
    if (ring_flush_on_reset && ring_rst_n && ring_hold && ring_high_run == 0)
      push_word(1'b1, 1'b1, {6'(random_range(1, 63)), 10'(random_u32())}, 0, 1'b0, 1'b0);
  endfunction

  initial begin : ring_side
    wait (settings_ready);
    forever begin
      @(posedge ring_clk);
      ring_edge_update();
      #(RING_PERIOD_NS * 0.25);
      ring_drive();
      -> ring_drive_ev;
      #(RING_PERIOD_NS * 0.5);
      ring_sample();
      -> ring_sample_ev;
    end
  end

  // ------------------------------------------------------------------
  // Ring master
  // ------------------------------------------------------------------

  typedef struct {
    int     number;
    frame_t frame;
    bit     abandon_on_busy;
    bit     marked;
  } request_t;

  request_t master_queue    [$];
  int       request_outcome [int];
  int       next_request     = 1;
  int       next_frame_id    = 1;
  bit       master_idle      = 1'b1;
  frame_t   last_taken;
  bit       last_taken_valid = 1'b0;
  int       last_taken_epoch = 0;
  int       frames_resent    = 0;

  function automatic bit recovery_needed();
    return last_taken_valid && last_taken_epoch != ring_epoch;
  endfunction

  // The master stands off while the instance is in ring reset and starts
  // sending again in the first cycle after the reset ends.
  task automatic wait_ring_usable();
    while (!ring_rst_n || (ring_hold && ring_high_run == 0))
      @(ring_sample_ev);
  endtask

  task automatic send_once(input frame_t frame, input bit marked, output int outcome);
    int frame_id;
    frame_id = next_frame_id;
    next_frame_id++;
    for (int index = 0; index < int'(frame.length); index++) begin
      if (index > 0 && frame_gap_percent > 0 && random_chance(frame_gap_percent))
        push_idle(random_range(1, 3));
      push_word(1'b1, index == 0, frame.words[index], frame_id,
                frame.for_dut && index == int'(frame.length) - 1, marked && index == 0);
    end
    while (!outcome_map.exists(frame_id))
      @(outcome_ev);
    outcome = outcome_map[frame_id];
    outcome_map.delete(frame_id);
    if (outcome == OUTCOME_LOST)
      frames_lost++;
  endtask

  task automatic recover();
    int outcome;
    int attempts;
    attempts = 0;
    forever begin
      wait_ring_usable();
      send_once(last_taken, 1'b0, outcome);
      if (outcome == OUTCOME_TAKEN) begin
        last_taken_epoch = ring_epoch;
        return;
      end
      frames_resent++;
      attempts++;
      if (attempts >= 400)
        fail("frame not taken again after ring reset in 400 attempts");
    end
  endtask

  task automatic send_until_taken(input frame_t frame, input bit marked, input bit abandon, output int outcome);
    int attempts;
    attempts = 0;
    forever begin
      wait_ring_usable();
      if (recovery_needed() && frame !== last_taken) begin
        recover();
        continue;
      end
      send_once(frame, marked && attempts == 0, outcome);
      attempts++;
      if (outcome == OUTCOME_TAKEN) begin
        last_taken       = frame;
        last_taken_valid = 1'b1;
        last_taken_epoch = ring_epoch;
        return;
      end
      if (outcome == OUTCOME_REJECTED || (outcome == OUTCOME_BUSY && abandon))
        return;
      frames_resent++;
      if (attempts >= 400)
        fail("frame not taken after 400 attempts");
    end
  endtask

  initial begin : ring_master
    request_t request;
    int       outcome;
    wait (settings_ready);
    forever begin
      if (ring_checking && recovery_needed()) begin
        master_idle = 1'b0;
        recover();
      end else if (master_queue.size() > 0) begin
        master_idle = 1'b0;
        request     = master_queue[0];
        send_until_taken(request.frame, request.marked, request.abandon_on_busy, outcome);
        void'(master_queue.pop_front());
        request_outcome[request.number] = outcome;
      end else begin
        master_idle = 1'b1;
        @(ring_sample_ev);
      end
    end
  end

  task automatic master_submit(input frame_t frame, input bit abandon, input bit marked, output int number);
    request_t request;
    request.number          = next_request;
    request.frame           = frame;
    request.abandon_on_busy = abandon;
    request.marked          = marked;
    next_request++;
    master_queue.push_back(request);
    number = request.number;
  endtask

  task automatic master_wait(input int number, output int outcome);
    while (!request_outcome.exists(number))
      @(ring_sample_ev);
    outcome = request_outcome[number];
  endtask

  task automatic master_write(input frame_t frame, output int outcome);
    int number;
    master_submit(frame, 1'b0, 1'b0, number);
    master_wait(number, outcome);
  endtask

  task automatic wait_master_idle();
    do
      @(ring_sample_ev);
    while (master_queue.size() > 0 || !master_idle || recovery_needed() || ring_tx.size() > 0);
  endtask

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------

  task automatic wait_core_cycles(input int count);
    repeat (count)
      @(core_drive_ev);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count)
      @(ring_drive_ev);
  endtask

  task automatic wait_ring_edge(input longint number);
    while (ring_edge < number)
      @(ring_drive_ev);
  endtask

  task automatic wait_stable();
    while (transition_open || recovery_needed() || $realtime <= stable_after_time)
      @(core_drive_ev);
    settle_expected();
  endtask

  task automatic wait_keys_done();
    int idle;
    idle = 0;
    while (key_source.size() > 0 || key_presenting || waiting.size() > 0) begin
      @(core_sample_ev);
      idle++;
      if (idle > 2000000)
        fail("keys not answered");
    end
  endtask

  function automatic bit near_ring_edge();
    return ($realtime - ring_rise_time < 0.05) || (ring_rise_time + RING_PERIOD_NS - $realtime < 0.05);
  endfunction

  // Each reset is held for exactly its minimum number of rising edges.
  task automatic core_reset_now();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge core_clk);
    @(core_drive_ev);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_now();
    while (near_ring_edge())
      #(0.1);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES)
      @(posedge ring_clk);
    @(ring_drive_ev);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets_now();
    while (near_ring_edge())
      #(0.1);
    fork
      core_reset_now();
      ring_reset_now();
    join
  endtask

  task automatic core_reset_pulse();
    @(core_drive_ev);
    core_reset_now();
  endtask

  task automatic ring_reset_pulse();
    @(ring_drive_ev);
    ring_reset_now();
  endtask

  task automatic wait_resets_over();
    while (!core_rst_n || !ring_rst_n || core_hold || ring_hold)
      @(core_drive_ev);
    wait_core_cycles(2);
  endtask

  task automatic power_up();
    #(7.3);
    @(core_drive_ev);
    both_resets_now();
    wait_resets_over();
  endtask

  task automatic load_tables();
    int number;
    int outcome;
    foreach (case_load[index]) begin
      apply_entry(case_load[index]);
      master_submit(entry_frame(case_load[index]), 1'b0, 1'b0, number);
    end
    master_wait(number, outcome);
    rule_list = case_rules;
    compute_expected();
    require_case_keys_defined();
    wait_stable();
  endtask

  task automatic start_case(input string name, input int mutants);
    read_case(name, 1'b0);
    build_pool(mutants);
    power_up();
    load_tables();
  endtask

  // Same-content rewrites keep every result predictable.
  bit background_writes = 1'b0;

  function automatic frame_t rewrite_frame(input int kind);
    int subset;
    int address;
    repeat (100000) begin
      subset  = random_range(0, 2);
      address = random_range(0, 255);
      if (kind == KIND_NODE && node_set[subset][address])
        return node_frame(subset, address, node_table[subset][address]);
      if (kind == KIND_RULE && slot_set[subset][address])
        return rule_frame(subset, address, slot_table[subset][address]);
    end
    fail("no written table word to rewrite");
    return '0;
  endfunction

  task automatic rewrite_loop();
    int outcome;
    while (background_writes) begin
      wait_ring_cycles(random_range(20, 120));
      if (background_writes)
        master_write(rewrite_frame(random_range(KIND_NODE, KIND_RULE)), outcome);
    end
  endtask

  task automatic random_traffic();
    key_gap_percent      = 25;
    key_withdraw_percent = 5;
    res_mode             = 2;
    res_low_min          = 1;
    res_low_max          = 12;
    res_high_min         = 1;
    res_high_max         = 30;
    filler_percent       = 25;
    frame_gap_percent    = 15;
  endtask

  function automatic int engines_from_window();
    return int'((window_cycles - window_ready_low) * 4 + window_cycles / 2) / int'(window_cycles);
  endfunction

  task automatic measure_engines(output int engines);
    window_cycles    = 0;
    window_ready_low = 0;
    count_window     = 1'b1;
    wait_core_cycles(400);
    count_window     = 1'b0;
    engines          = engines_from_window();
    if (engines != 3 && engines != 4)
      fail($sformatf("key_ready high in %0d of %0d cycles with no write pending", window_cycles - window_ready_low,
                     window_cycles));
  endtask

  // Rule numbers that are the best match of some key
  int     numbers        [$];
  frame_t pending_frames [$];

  function automatic void winning_rules(input int count);
    numbers.delete();
    foreach (expect_now[index]) begin
      int number;
      bit known;
      if (!pool_usable[index] || !expect_now[index][31])
        continue;
      number = int'(expect_now[index][29:20]);
      known  = 1'b0;
      foreach (numbers[seen])
        if (numbers[seen] == number)
          known = 1'b1;
      if (!known)
        numbers.push_back(number);
      if (numbers.size() >= count)
        break;
    end
  endfunction

  // Gives every copy of the rule a new action, in the slots and the list
  function automatic void change_action(input int number, input logic [19:0] flip);
    for (int subset = 0; subset < 3; subset++)
      for (int address = 0; address < 256; address++)
        if (slot_set[subset][address] && slot_table[subset][address][255]
            && int'(slot_table[subset][address][50:41]) == number) begin
          slot_table[subset][address][40:21] ^= flip;
          pending_frames.push_back(rule_frame(subset, address, slot_table[subset][address]));
        end
    foreach (rule_list[index])
      if (int'(rule_list[index].rule[50:41]) == number)
        rule_list[index].rule[40:21] ^= flip;
  endfunction

  function automatic logic [255:0] catch_all_rule();
    logic [255:0] rule;
    rule          = '0;
    rule[255]     = 1'b1;
    rule[162:147] = 16'hFFFF;
    rule[130:115] = 16'hFFFF;
    rule[50:41]   = 10'h3FF;
    rule[40:21]   = 20'hBADBA;
    return rule;
  endfunction

  function automatic int used_slot(input int subset);
    int address;
    repeat (10000) begin
      address = random_range(0, 255);
      if (slot_set[subset][address])
        return address;
    end
    fail("no used rule slot");
    return 0;
  endfunction

  task automatic push_raw_frame(input frame_t frame, input int words);
    for (int index = 0; index < words; index++)
      push_word(1'b1, index == 0, frame.words[index], 0, 1'b0, 1'b0);
  endtask

  task automatic check_all_keys(input int repeats);
    foreach (pool_key[index])
      if (pool_usable[index])
        repeat (repeats)
          queue_key(index);
    wait_keys_done();
  endtask

  // Twelve copies of a key in consecutive slots pass every context of
  // every engine.
  task automatic check_keys_everywhere();
    int gap;
    int withdraw;
    int mode;
    gap                  = key_gap_percent;
    withdraw             = key_withdraw_percent;
    mode                 = res_mode;
    key_gap_percent      = 0;
    key_withdraw_percent = 0;
    res_mode             = 0;
    foreach (pool_key[index])
      if (pool_usable[index])
        repeat (12)
          queue_key(index);
    wait_keys_done();
    key_gap_percent      = gap;
    key_withdraw_percent = withdraw;
    res_mode             = mode;
  endtask

  task automatic submit_and_settle();
    open_transition();
    compute_expected();
    submit_pending();
    transition_open = 1'b0;
    wait_stable();
  endtask

  // Every bucket gets its slots in a new order, and a free slot gets a
  // copy of one of its rules that can never win: a worse priority, or the
  // same priority with a larger rule number. Results must not change.
  bit number_used [1024];

  task automatic shuffle_buckets();
    logic [255:0] slots [4];
    logic [255:0] copy;
    logic [39:0]  earlier [];
    int           valid [$];
    int           free [$];
    int           pick;
    int           number;

    wait_keys_done();
    foreach (number_used[index])
      number_used[index] = 1'b0;
    foreach (rule_list[index])
      number_used[rule_list[index].rule[50:41]] = 1'b1;
    earlier = new[expect_now.size()];
    foreach (expect_now[index])
      earlier[index] = expect_now[index];

    for (int subset = 0; subset < 3; subset++)
      for (int bucket = 0; bucket < 64; bucket++) begin
        if (!slot_set[subset][4 * bucket])
          continue;
        valid.delete();
        free.delete();
        for (int slot = 0; slot < 4; slot++) begin
          slots[slot] = slot_table[subset][4 * bucket + slot];
          if (slots[slot][255])
            valid.push_back(slot);
          else
            free.push_back(slot);
        end
        if (valid.size() > 0 && free.size() > 0) begin
          copy   = slots[valid[random_range(0, valid.size() - 1)]];
          number = int'(copy[50:41]) + 1;
          while (number < 1024 && number_used[number])
            number++;
          if (copy[66:51] != 16'hFFFF && (number >= 1024 || random_chance(50))) begin
            copy[66:51] = (copy[66:51] > 16'hFF00) ? 16'hFFFF : copy[66:51] + 16'(random_range(1, 255));
            do
              number = random_range(0, 1023);
            while (number_used[number]);
          end
          if (number < 1024) begin
            copy[50:41]         = 10'(number);
            number_used[number] = 1'b1;
            slots[free[0]]      = copy;
            rule_list.push_back('{subset, copy});
          end
        end
        for (int slot = 3; slot > 0; slot--) begin
          pick        = random_range(0, slot);
          copy        = slots[slot];
          slots[slot] = slots[pick];
          slots[pick] = copy;
        end
        for (int slot = 0; slot < 4; slot++) begin
          slot_table[subset][4 * bucket + slot] = slots[slot];
          pending_frames.push_back(rule_frame(subset, 4 * bucket + slot, slots[slot]));
        end
      end

    note($sformatf("%0d buckets shuffled, %0d copies that never win added", pending_frames.size() / 4,
                   rule_list.size() - case_rules.size()));
    submit_and_settle();
    foreach (expect_now[index])
      if (pool_usable[index] && expect_now[index] !== earlier[index])
        fail($sformatf("bench error: shuffled buckets change the result of key %0d", index));
  endtask

  // Synthetic trees. Each cut has one good child, the one that a guide
  // key takes, and other children with the opposite outcome, so every cut
  // decides the error bit of each key. Leaf variants end in a leaf of an
  // empty bucket after three cuts. Error variants end in a fourth cut, or
  // after two cuts in a malformed node whose child base names leaves, so
  // that a block taking it for a cut would report no error. The subset's
  // rules leave the model while its root points at such a tree.
  localparam int TREE_LEAF_VARIANTS  = 12;
  localparam int TREE_ERROR_VARIANTS = 12;

  function automatic int field_width(input int field);
    return (field < 2) ? 32 : ((field == 4) ? 8 : 16);
  endfunction

  function automatic logic [31:0] key_field(input logic [127:0] key, input int field);
    case (field)
      0:       return key[127:96];
      1:       return key[95:64];
      2:       return {16'h0, key[63:48]};
      3:       return {16'h0, key[47:32]};
      4:       return {24'h0, key[31:24]};
      default: return {16'h0, key[23:8]};
    endcase
  endfunction

  function automatic logic [63:0] leaf_node(input int bucket);
    logic [63:0] node;
    node        = {random_u32(), random_u32()};
    node[63:62] = 2'd2;
    node[5:0]   = 6'(bucket);
    return node;
  endfunction

  // The good child is the one that the guide key takes.
  function automatic logic [63:0] cut_node(input int field, input bit boundary, input int base,
                                           input logic [127:0] guide, output int children, output int good);
    logic [63:0] node;
    int          bits;
    node        = {random_u32(), random_u32()};
    node[63:62] = boundary ? 2'd1 : 2'd0;
    node[61:59] = 3'(field);
    node[47:40] = 8'(base);
    if (boundary) begin
      node[31:0] = key_field(pool_key[pick_key()], field);
      children   = 2;
      good       = (key_field(guide, field) >= node[31:0]) ? 1 : 0;
    end else begin
      bits        = random_range(1, 2);
      node[58:54] = 5'(random_chance(50) ? field_width(field) - bits : random_range(0, field_width(field) - bits));
      node[53:51] = 3'(bits);
      children    = 1 << bits;
      good        = int'((key_field(guide, field) >> node[58:54]) & ((32'd1 << bits) - 32'd1));
    end
    return node;
  endfunction

  function automatic logic [63:0] malformed_node(input int variant, input int field, input int base);
    logic [63:0] node;
    int          children;
    int          good;
    int          bits;
    node = cut_node(field, 1'b0, base, '0, children, good);
    case (variant)
      1: node[63:62] = 2'd3;
      2: node[61:59] = 3'd6;
      3: node[61:59] = 3'd7;
      4: node[53:51] = 3'd0;
      5: node[53:51] = 3'd7;
      default: begin
        bits        = random_range(1, 2);
        node[61:59] = 3'(variant - 6);
        node[58:54] = 5'(field_width(variant - 6) - bits + 1);
        node[53:51] = 3'(bits);
      end
    endcase
    return node;
  endfunction

  task automatic write_node(input int subset, input int address, input logic [63:0] node);
    node_table[subset][address] = node;
    node_set[subset][address]   = 1'b1;
    pending_frames.push_back(node_frame(subset, address, node));
  endtask

  task automatic synthetic_trees();
    int           blocks [3];
    int           bucket;
    int           found;
    int           field;
    int           children;
    int           good;
    int           error;
    bit           leaf_path;
    int           guide_index;
    logic [127:0] guide;
    logic [63:0]  node;
    logic [63:0]  root;
    logic [63:0]  path [4];
    int           path_address [4];
    rule_entry_t  kept [$];

    for (int subset = 0; subset < 3; subset++) begin
      wait_keys_done();
      found = 0;
      for (int base = 252; base >= 4 && found < 3; base -= 4)
        if (!node_set[subset][base] && !node_set[subset][base + 1]
            && !node_set[subset][base + 2] && !node_set[subset][base + 3]) begin
          blocks[found] = base;
          found++;
        end
      bucket = -1;
      for (int candidate = 63; candidate >= 0 && bucket < 0; candidate--)
        if (!slot_set[subset][4 * candidate])
          bucket = candidate;
      if (found < 3 || bucket < 0)
        fail($sformatf("no free addresses for a synthetic tree in subset %0d", subset));
      for (int slot = 0; slot < 4; slot++) begin
        slot_table[subset][4 * bucket + slot] = '0;
        slot_set[subset][4 * bucket + slot]   = 1'b1;
        pending_frames.push_back(rule_frame(subset, 4 * bucket + slot, '0));
      end
      submit_pending();

      root = node_table[subset][0];
      kept.delete();
      foreach (rule_list[index])
        if (rule_list[index].subset != subset)
          kept.push_back(rule_list[index]);
      rule_list = kept;

      for (int variant = 0; variant < TREE_LEAF_VARIANTS + TREE_ERROR_VARIANTS; variant++) begin
        leaf_path       = variant < TREE_LEAF_VARIANTS;
        error           = variant - TREE_LEAF_VARIANTS;
        guide_index     = pick_key();
        guide           = pool_key[guide_index];
        path_address[0] = 0;
        path_address[3] = -1;
        for (int level = 0; level < 3; level++) begin
          field = (subset + variant + level) % 6;
          if (level == 2 && error > 0) begin
            path[level] = malformed_node(error, field, blocks[level]);
            for (int child = 0; child < 4; child++)
              write_node(subset, blocks[level] + child, leaf_node(bucket));
          end else begin
            path[level] = cut_node(field, leaf_path ? (variant / 6 + level) % 2 == 1 : random_chance(50),
                                   blocks[level], guide, children, good);
            path_address[level + 1] = blocks[level] + good;
            for (int child = 0; child < children; child++)
              if (child != good)
                write_node(subset, blocks[level] + child, leaf_path ? MALFORMED_NODE : leaf_node(bucket));
          end
        end
        if (path_address[3] >= 0)
          path[3] = leaf_path ? leaf_node(bucket) : cut_node((subset + variant + 3) % 6, 1'b0, 0, guide, children, good);
        for (int level = 3; level >= 0; level--)
          if (path_address[level] >= 0)
            write_node(subset, path_address[level], path[level]);
        submit_and_settle();
        repeat (12)
          queue_key(guide_index);
        foreach (case_keys[index])
          queue_key(index);
        wait_keys_done();
      end

      node_table[subset][0] = root;
      pending_frames.push_back(node_frame(subset, 0, root));
      foreach (case_rules[index])
        if (case_rules[index].subset == subset)
          rule_list.push_back(case_rules[index]);
      submit_and_settle();
    end
  endtask

  // One bucket of a subset holds up to four of its rules, the subset's
  // root is a leaf that names it, and the other roots are malformed, so
  // the bucket alone gives every hit. The model holds just those rules.
  // The edge keys of the rules then pass every context of every engine.
  task automatic compare_groups();
    logic [63:0]  roots [3];
    rule_entry_t  saved [$];
    int           members [$];
    int           bucket;
    int           gap;
    int           withdraw;
    int           mode;

    wait_keys_done();
    gap                  = key_gap_percent;
    withdraw             = key_withdraw_percent;
    mode                 = res_mode;
    key_gap_percent      = 0;
    key_withdraw_percent = 0;
    res_mode             = 0;
    saved                = rule_list;
    for (int subset = 0; subset < 3; subset++)
      roots[subset] = node_table[subset][0];

    for (int subset = 0; subset < 3; subset++) begin
      bucket = -1;
      for (int candidate = 63; candidate >= 0 && bucket < 0; candidate--)
        if (!slot_set[subset][4 * candidate])
          bucket = candidate;
      if (bucket < 0)
        fail($sformatf("no free bucket in subset %0d", subset));
      members.delete();
      foreach (case_rules[index])
        if (case_rules[index].subset == subset && edge_first[index] >= 0)
          members.push_back(index);
      members.shuffle();

      for (int first = 0; first < members.size(); first += 4) begin
        rule_list.delete();
        for (int slot = 0; slot < 4; slot++) begin
          slot_table[subset][4 * bucket + slot] = '0;
          if (first + slot < members.size()) begin
            slot_table[subset][4 * bucket + slot] = case_rules[members[first + slot]].rule;
            rule_list.push_back(case_rules[members[first + slot]]);
          end
          slot_set[subset][4 * bucket + slot] = 1'b1;
          pending_frames.push_back(rule_frame(subset, 4 * bucket + slot, slot_table[subset][4 * bucket + slot]));
        end
        for (int other = 0; other < 3; other++)
          write_node(other, 0, (other == subset) ? leaf_node(bucket) : MALFORMED_NODE);
        submit_and_settle();
        for (int member = first; member < first + 4 && member < members.size(); member++)
          for (int offset = 0; offset < EDGE_KEYS; offset++)
            if (pool_usable[edge_first[members[member]] + offset])
              repeat (12)
                queue_key(edge_first[members[member]] + offset);
        wait_keys_done();
      end
    end

    rule_list = saved;
    for (int subset = 0; subset < 3; subset++)
      write_node(subset, 0, roots[subset]);
    submit_and_settle();
    key_gap_percent      = gap;
    key_withdraw_percent = withdraw;
    res_mode             = mode;
  endtask

  // ------------------------------------------------------------------
  // Test: random traffic
  // ------------------------------------------------------------------

  task automatic test_random(input string name, input int keys);
    watchdog_ns = 600000.0;
    start_case(name, 1);
    random_traffic();
    background_writes = 1'b1;
    fork
      rewrite_loop();
    join_none
    queue_random_keys(keys);
    wait_keys_done();
    background_writes = 1'b0;
    wait_master_idle();
    note("rules in one bucket at a time");
    compare_groups();
    shuffle_buckets();
    check_keys_everywhere();
  endtask

  // ------------------------------------------------------------------
  // Test: table writes under full key traffic (R1)
  // ------------------------------------------------------------------

  task automatic test_writes();
    int engines;
    int number;
    int outcome;
    int count;
    int low_expected;
    int idle_slots;

    watchdog_ns = 400000.0;
    start_case("base", 0);
    key_gap_percent = 0;
    res_mode        = 0;
    queue_random_keys(30000);
    wait_core_cycles(100);
    measure_engines(engines);

    // Same-content rewrites
    pending_frames.delete();
    repeat (12)
      pending_frames.push_back(rewrite_frame(KIND_NODE));
    repeat (12)
      pending_frames.push_back(rewrite_frame(KIND_RULE));

    // Writes to addresses that no walk reaches
    for (int subset = 0; subset < 3; subset++) begin
      count = 0;
      for (int address = 255; address >= 0 && count < 3; address--)
        if (!node_set[subset][address]) begin
          pending_frames.push_back(node_frame(subset, address, {random_u32(), random_u32()}));
          count++;
        end
      count = 0;
      for (int address = 255; address >= 0 && count < 3; address--)
        if (!slot_set[subset][address]) begin
          pending_frames.push_back(rule_frame(subset, address, {random_word128(), random_word128()}));
          count++;
        end
    end
    pending_frames.shuffle();

    filler_percent    = 40;
    frame_gap_percent = 10;
    window_cycles     = 0;
    window_ready_low  = 0;
    frames_taken_node = 0;
    frames_taken_rule = 0;
    count_window      = 1'b1;
    foreach (pending_frames[index])
      master_submit(pending_frames[index], 1'b0, 1'b0, number);
    master_wait(number, outcome);
    wait_stable();
    wait_core_cycles(50);
    count_window = 1'b0;
    if (key_source.size() == 0)
      fail("bench ran out of keys during the write window");

    if (engines == 4) begin
      low_expected = 4 * frames_taken_node + frames_taken_rule;
      if (window_ready_low != low_expected)
        fail($sformatf("key_ready low in %0d cycles for %0d node and %0d rule writes, expected %0d",
                       window_ready_low, frames_taken_node, frames_taken_rule, low_expected));
    end else begin
      // A node write's round holds the idle slot, and a rule write may
      // take the idle slot or a key slot.
      idle_slots = int'(window_cycles / 4);
      if (window_ready_low < idle_slots - 1 + 3 * frames_taken_node
          || window_ready_low > idle_slots + 1 + 3 * frames_taken_node + frames_taken_rule)
        fail($sformatf("key_ready low in %0d of %0d cycles for %0d node and %0d rule writes",
                       window_ready_low, window_cycles, frames_taken_node, frames_taken_rule));
    end
    $display("writes: engines %0d, %0d node and %0d rule writes, key_ready low in %0d of %0d cycles",
             engines, frames_taken_node, frames_taken_rule, window_ready_low, window_cycles);

    key_source.delete();
    filler_percent = 0;
    wait_keys_done();
  endtask

  // ------------------------------------------------------------------
  // Test: ring frames, statuses and forwarding (R2, S3)
  // ------------------------------------------------------------------

  task automatic submit_pending();
    int number;
    int outcome;
    foreach (pending_frames[index])
      master_submit(pending_frames[index], 1'b0, 1'b0, number);
    master_wait(number, outcome);
    pending_frames.delete();
  endtask

  task automatic test_frames();
    int          number;
    int          outcome;
    int          taken;
    int          attempts;
    frame_t      frame;
    logic [63:0] root [3];

    watchdog_ns = 600000.0;
    start_case("base", 1);
    for (int subset = 0; subset < 3; subset++)
      root[subset] = node_table[subset][0];
    key_gap_percent   = 30;
    res_mode          = 1;
    res_ready_percent = 80;
    filler_percent    = 50;
    frame_gap_percent = 20;
    idle_sof_noise    = 1'b1;

    // Two writes to one word, keys held back
    note("two writes to one word");
    pending_frames.delete();
    pending_frames.push_back(node_frame(0, 0, MALFORMED_NODE));
    pending_frames.push_back(node_frame(1, 0, MALFORMED_NODE));
    pending_frames.push_back(node_frame(0, 0, root[0]));
    pending_frames.push_back(node_frame(2, 0, MALFORMED_NODE));
    pending_frames.push_back(node_frame(1, 0, root[1]));
    pending_frames.push_back(node_frame(2, 0, root[2]));
    submit_pending();
    wait_stable();
    check_all_keys(1);

    // Root of each subset left malformed, then restored
    note("roots malformed and restored");
    for (int subset = 0; subset < 3; subset++) begin
      open_transition();
      node_table[subset][0] = MALFORMED_NODE;
      compute_expected();
      pending_frames.push_back(node_frame(subset, 0, root[subset]));
      pending_frames.push_back(node_frame(subset, 0, MALFORMED_NODE));
      submit_pending();
      transition_open = 1'b0;
      wait_stable();
      check_all_keys(1);
      open_transition();
      node_table[subset][0] = root[subset];
      compute_expected();
      master_write(node_frame(subset, 0, root[subset]), outcome);
      transition_open = 1'b0;
      wait_stable();
    end

    // New actions back to back, keys running
    note("new actions back to back");
    winning_rules(8);
    open_transition();
    foreach (numbers[index])
      change_action(numbers[index], 20'h5A5A5 ^ 20'(index));
    compute_expected();
    queue_random_keys(3000);
    submit_pending();
    transition_open = 1'b0;
    wait_keys_done();
    wait_stable();
    check_all_keys(1);

    // Frames 48 ring cycles apart never return BUSY
    note("frames 48 ring cycles apart");
    filler_percent    = 0;
    frame_gap_percent = 0;
    key_gap_percent   = 0;
    res_mode          = 0;
    queue_random_keys(20000);
    wait_master_idle();
    wait_ring_cycles(2 * FRAME_SPACING);
    spaced_frames = 0;
    for (int index = 0; index < 12; index++) begin
      master_submit(rewrite_frame(random_range(KIND_NODE, KIND_RULE)), 1'b0, 1'b1, number);
      @(marked_header_ev);
      wait_ring_cycles(FRAME_SPACING - 1);
    end
    master_wait(number, outcome);
    if (spaced_frames < 10)
      fail($sformatf("only %0d frames were checked at 48-cycle spacing", spaced_frames));
    key_source.delete();
    wait_keys_done();
    key_gap_percent   = 30;
    res_mode          = 1;
    filler_percent    = 50;
    frame_gap_percent = 20;

    // Core held in reset for 1 us: two frames taken, the next one BUSY
    note("frames during a 1 us core reset");
    wait_master_idle();
    wait_stable();
    queue_random_keys(400);
    fork
      begin
        @(core_drive_ev);
        core_rst_n = 1'b0;
        wait_core_cycles(900);
        core_rst_n = 1'b1;
      end
      begin
        wait_core_cycles(8);
        master_submit(node_frame(0, 0, root[0]), 1'b1, 1'b0, number);
        master_wait(number, outcome);
        if (outcome != OUTCOME_TAKEN)
          fail($sformatf("first frame during core reset returned %s", outcome_name(outcome)));
        taken    = 1;
        attempts = 0;
        while (taken < 2) begin
          master_submit(node_frame(1, 0, root[1]), 1'b1, 1'b0, number);
          master_wait(number, outcome);
          if (outcome == OUTCOME_TAKEN)
            taken++;
          attempts++;
          if (attempts > 20)
            fail("second frame during core reset never taken");
        end
        master_submit(node_frame(2, 0, MALFORMED_NODE), 1'b1, 1'b0, number);
        master_wait(number, outcome);
        if (outcome != OUTCOME_BUSY)
          fail($sformatf("third frame during core reset returned %s with both frame registers full",
                         outcome_name(outcome)));
        if (core_rst_n !== 1'b0)
          fail("core reset ended before the BUSY frame returned");
        master_write(node_frame(0, 0, root[0]), outcome);
      end
    join
    wait_keys_done();
    wait_stable();
    check_all_keys(1);

    // Frames cut short by a new frame start are dropped
    note("frames cut short");
    wait_master_idle();
    filler_percent = 0;
    push_raw_frame(node_frame(0, 0, MALFORMED_NODE), 4);
    push_raw_frame(rule_frame(0, used_slot(0), catch_all_rule()), 11);
    push_raw_frame(node_frame(1, 0, MALFORMED_NODE), 1);
    push_raw_frame(rule_frame(2, used_slot(2), catch_all_rule()), 18);
    master_write(node_frame(2, 0, root[2]), outcome);
    filler_percent = 50;
    wait_master_idle();
    wait_stable();
    check_all_keys(1);

    // Reserved kinds and subsets are rejected and never written
    note("reserved kinds and subsets");
    pending_frames.push_back(node_frame(3, 0, MALFORMED_NODE));
    pending_frames.push_back(rule_frame(3, used_slot(0), catch_all_rule()));
    frame          = node_frame(0, 0, MALFORMED_NODE);
    frame.words[0] = header_word(0, 2, 0);
    pending_frames.push_back(frame);
    frame          = rule_frame(1, used_slot(1), catch_all_rule());
    frame.words[0] = header_word(0, 3, 1);
    pending_frames.push_back(frame);
    foreach (pending_frames[index]) begin
      wait_master_idle();
      wait_ring_cycles(2 * FRAME_SPACING);
      master_write(pending_frames[index], outcome);
      if (outcome != OUTCOME_REJECTED)
        fail($sformatf("reserved frame %0d returned %s", index, outcome_name(outcome)));
    end
    pending_frames.delete();
    wait_stable();
    check_all_keys(1);

    idle_sof_noise = 1'b0;
    filler_percent = 0;
    wait_master_idle();
  endtask

  // ------------------------------------------------------------------
  // Test: resets in mid-traffic (R8, S1, S5)
  // ------------------------------------------------------------------

  task automatic test_resets();
    int choice;
    int outcome;
    int core_before;
    int ring_before;
    int core_expected;
    int ring_expected;

    watchdog_ns = 600000.0;
    read_case("base", 1'b0);
    build_pool(1);

    // From power-up: core alone, then ring alone
    note("core reset alone, then ring reset alone, from power-up");
    #(4.1);
    core_reset_pulse();
    wait_resets_over();
    wait_core_cycles(30);
    ring_reset_pulse();
    wait_resets_over();
    load_tables();

    random_traffic();
    background_writes = 1'b1;
    fork
      rewrite_loop();
    join_none
    queue_random_keys(6000);
    core_expected = 0;
    ring_expected = 0;
    core_before   = core_first_access;
    ring_before   = ring_first_access;

    for (int step = 0; step < 18; step++) begin
      wait_core_cycles(random_range(150, 500));
      if (key_source.size() < 200)
        queue_random_keys(1000);
      choice = step % 6;
      case (choice)
        0: begin
          core_reset_pulse();
          core_expected++;
        end
        1: begin
          ring_reset_pulse();
          ring_expected++;
        end
        2: begin
          @(core_drive_ev);
          both_resets_now();
          core_expected++;
          ring_expected++;
        end
        3: fork
          begin
            ring_reset_pulse();
          end
          begin
            wait_core_cycles(random_range(1, 25));
            core_reset_pulse();
          end
        join
        4: fork
          begin
            core_reset_pulse();
          end
          begin
            wait_core_cycles(random_range(0, 3));
            ring_reset_pulse();
          end
        join
        default: fork
          begin
            ring_reset_pulse();
          end
          begin
            wait_core_cycles(random_range(30, 40));
            core_reset_pulse();
          end
        join
      endcase
      if (choice >= 3) begin
        core_expected++;
        ring_expected++;
      end
      wait_resets_over();
    end

    // A ring reset across the end of one frame and the start of the next
    note("ring reset across two frames");
    background_writes = 1'b0;
    wait_master_idle();
    filler_percent      = 0;
    ring_flush_on_reset = 1'b0;
    for (int step = 0; step < 2; step++) begin
      frame_t first;
      frame_t second;
      first  = node_frame(step, 0, MALFORMED_NODE);
      second = node_frame(step + 1, 0, MALFORMED_NODE);
      wait_ring_cycles(2 * FRAME_SPACING);
      @(ring_sample_ev);
      push_raw_frame(first, 7);
      push_raw_frame(second, 7);
      while (!(ring_driven.valid && ring_driven.data === first.words[3] && ring_tx.size() == 10))
        @(ring_drive_ev);
      ring_reset_now();
      wait_resets_over();
      wait_master_idle();
    end
    ring_flush_on_reset = 1'b1;
    wait_stable();
    wait_keys_done();
    check_all_keys(1);

    if (core_first_access - core_before != core_expected)
      fail($sformatf("%0d of %0d core resets were followed by a key in their first cycle",
                     core_first_access - core_before, core_expected));
    if (ring_first_access - ring_before != ring_expected)
      fail($sformatf("%0d of %0d ring resets were followed by a frame in their first cycle",
                     ring_first_access - ring_before, ring_expected));
  endtask

  // ------------------------------------------------------------------
  // Test: equal priorities (R7), deep and malformed trees
  // ------------------------------------------------------------------

  task automatic test_case_keys(input string name);
    watchdog_ns = 500000.0;
    start_case(name, 1);
    random_traffic();
    filler_percent = 15;
    check_all_keys(1);
    if (name == "priority") begin
      note("rules in one bucket at a time");
      compare_groups();
    end
    shuffle_buckets();
    check_keys_everywhere();
    if (name == "deep") begin
      note("synthetic trees");
      synthetic_trees();
    end
    queue_random_keys(1500);
    wait_keys_done();
    if (name == "deep" && (results_error == 0 || results_hit_error == 0))
      fail($sformatf("deep case gave %0d errors, %0d of them with a hit", results_error, results_hit_error));
    if (results_hit == 0 || results_hit == results_taken)
      fail($sformatf("case %s gave %0d hits in %0d results", name, results_hit, results_taken));
  endtask

  // ------------------------------------------------------------------
  // Test: sustained workload
  // ------------------------------------------------------------------

  int workload_rate = 0;

  task automatic test_workload();
    int engines;
    longint first_edge;

    watchdog_ns = 400000.0;
    start_case("workload", 0);
    key_gap_percent = 0;
    res_mode        = 0;
    queue_random_keys(4000);
    wait_core_cycles(200);
    measure_engines(engines);
    window_cycles   = 0;
    window_accepted = 0;
    first_edge      = core_edge;
    count_window    = 1'b1;
    wait_core_cycles(2000);
    count_window    = 1'b0;
    workload_rate   = int'(window_accepted * 1000 / window_cycles);
    if (workload_rate != engines * 250)
      fail($sformatf("%0d keys accepted in %0d cycles with %0d engines", window_accepted, window_cycles, engines));
    wait_keys_done();
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("latency %0d above the limit of %0d", latency_max, LATENCY_LIMIT));
    $display("workload: %0d keys in %0d cycles from edge %0d, %0d engines", window_accepted, window_cycles,
             first_edge, engines);
    $display("FIGURE keys_per_kcycle %0d", workload_rate);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ------------------------------------------------------------------
  // Test: return buffer full
  // ------------------------------------------------------------------

  task automatic test_full();
    watchdog_ns = 400000.0;
    start_case("base", 1);
    key_gap_percent  = 0;
    res_mode         = 2;
    res_low_min      = 40;
    res_low_max      = 160;
    res_high_min     = 1;
    res_high_max     = 24;
    filler_percent   = 20;
    background_writes = 1'b1;
    fork
      rewrite_loop();
    join_none
    queue_random_keys(4000);
    wait_keys_done();
    background_writes = 1'b0;
    wait_master_idle();
    if (outstanding_max != RESULT_ENTRIES)
      fail($sformatf("at most %0d results waiting, the return buffer holds %0d", outstanding_max, RESULT_ENTRIES));
  endtask

  // ------------------------------------------------------------------
  // Test: resets across a table write, every engine copy read back (R3, R6, S2)
  // ------------------------------------------------------------------

  logic [39:0] expect_state_a [];
  logic [39:0] expect_state_b [];
  int          telling_keys   [$];

  function automatic void set_expected(input bit state_b);
    foreach (expect_now[index])
      expect_now[index] = state_b ? expect_state_b[index] : expect_state_a[index];
  endfunction

  task automatic check_telling_keys();
    foreach (telling_keys[index])
      repeat (4)
        queue_key(telling_keys[index]);
    wait_keys_done();
  endtask

  localparam int RESET_CORE = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;

  task automatic reset_during_write(input frame_t frame, input int mode, input int offset);
    int number;
    int outcome;
    fork
      begin
        master_submit(frame, 1'b0, 1'b1, number);
        master_wait(number, outcome);
      end
      begin
        @(marked_header_ev);
        if (mode == RESET_RING) begin
          wait_ring_cycles(offset);
          ring_reset_now();
        end else begin
          wait_core_cycles(offset);
          if (mode == RESET_CORE)
            core_reset_now();
          else
            both_resets_now();
        end
      end
    join
    wait_resets_over();
    wait_master_idle();
  endtask

  task automatic test_write_reset();
    string reset_name;
    int    mode;
    int          switch_entry;
    int          subset;
    int          address;
    logic [63:0] node_a;
    logic [63:0] node_b;
    int          outcome;
    int          number;
    int          offsets [$];
    bit          state_b;

    reset_name = "core";
    void'($value$plusargs("reset=%s", reset_name));
    case (reset_name)
      "core":  mode = RESET_CORE;
      "ring":  mode = RESET_RING;
      "both":  mode = RESET_BOTH;
      default: fail($sformatf("unknown reset %s", reset_name));
    endcase

    watchdog_ns = 900000.0;
    read_case("update_a", 1'b0);
    read_case("update_b", 1'b1);
    build_pool(0);
    power_up();
    load_tables();

    // Whole update from A to B
    note("update from A to B");
    check_all_keys(4);
    open_transition();
    foreach (delta_load[index])
      apply_entry(delta_load[index]);
    rule_list = delta_rules;
    compute_expected();
    foreach (delta_load[index])
      master_submit(entry_frame(delta_load[index]), 1'b0, 1'b0, number);
    master_wait(number, outcome);
    transition_open = 1'b0;
    wait_stable();
    check_all_keys(4);

    // The last node write of the update is the parent that switches the
    // tree. State A2 is B with that node as it was in A.
    switch_entry = -1;
    foreach (delta_load[index])
      if (delta_load[index].kind == KIND_NODE)
        switch_entry = index;
    if (switch_entry < 0)
      fail("update_b holds no node write");
    subset  = delta_load[switch_entry].subset;
    address = delta_load[switch_entry].address;
    node_b  = delta_load[switch_entry].data[63:0];
    node_a  = node_b;
    foreach (case_load[index])
      if (case_load[index].kind == KIND_NODE && case_load[index].subset == subset
          && case_load[index].address == address)
        node_a = case_load[index].data[63:0];
    if (node_a === node_b)
      fail("the switching node of update_b is not a rewrite of a node of update_a");

    expect_state_b = new[expect_now.size()];
    expect_state_a = new[expect_now.size()];
    foreach (expect_now[index])
      expect_state_b[index] = expect_now[index];
    node_table[subset][address] = node_a;
    rule_list.delete();
    foreach (delta_rules[index])
      if (delta_rules[index].subset != subset)
        rule_list.push_back(delta_rules[index]);
    foreach (case_rules[index])
      if (case_rules[index].subset == subset)
        rule_list.push_back(case_rules[index]);
    compute_expected();
    foreach (expect_now[index])
      expect_state_a[index] = expect_now[index];
    foreach (expect_now[index])
      if (pool_usable[index] && expect_state_a[index][31:0] !== expect_state_b[index][31:0] && telling_keys.size() < 16)
        telling_keys.push_back(index);
    if (telling_keys.size() < 4)
      fail($sformatf("only %0d keys tell the switched states apart", telling_keys.size()));
    set_expected(1'b1);

    // Sweep the reset start over the passage of the switching write. The
    // no-BUSY spacing bounds the passage at 48 ring cycles from the header
    // (432 core cycles). Single core cycles are stepped from just before
    // the status word to the point where the write has long been
    // acknowledged, and coarser steps cover the rest.
    note("reset sweep over the switching write");
    case (mode)
      RESET_CORE: begin
        for (int offset = 50; offset < 170; offset++)
          offsets.push_back(offset);
        for (int offset = 170; offset <= 440; offset += 5)
          offsets.push_back(offset);
      end
      RESET_RING:
        for (int offset = 0; offset <= FRAME_SPACING; offset++)
          offsets.push_back(offset);
      default:
        for (int offset = 50; offset <= 440; offset += 5)
          offsets.push_back(offset);
    endcase
    state_b = 1'b1;
    foreach (offsets[index]) begin
      open_transition();
      state_b = !state_b;
      set_expected(state_b);
      reset_during_write(node_frame(subset, address, state_b ? node_b : node_a), mode, offsets[index]);
      transition_open = 1'b0;
      wait_stable();
      check_telling_keys();
    end
    check_all_keys(1);

    if (mode == RESET_BOTH)
      taken_across_resets();
  endtask

  // ------------------------------------------------------------------
  // Test: frames returned TAKEN across a core and a ring reset
  // ------------------------------------------------------------------

  localparam int TAKEN_KEYS        = 12;
  localparam int LONG_CORE_RESET   = 6000;
  localparam int SHORT_CORE_RESET  = 1500;
  localparam int SECOND_FRAME_WAIT = 32;
  localparam int RING_RESET_WAIT   = 150;
  localparam int KEY_WAIT          = 200;
  localparam int UNUSED_SLOT       = 4 * 3 + 1;

  // Rule 2s+b sits in slot 0 of bucket b of subset s and matches every
  // key at one priority, so subset 0 gives the result and names the
  // bucket that its root leads to.
  function automatic logic [255:0] match_all_rule(input int subset, input int bucket);
    logic [255:0] rule;
    rule          = '0;
    rule[255]     = 1'b1;
    rule[162:147] = 16'hFFFF;
    rule[130:115] = 16'hFFFF;
    rule[66:51]   = 16'd10;
    rule[50:41]   = 10'(2 * subset + bucket);
    rule[40:21]   = 20'h10000 + 20'(2 * subset + bucket);
    return rule;
  endfunction

  function automatic void taken_rules(input int bucket);
    rule_list.delete();
    rule_list.push_back('{0, match_all_rule(0, bucket)});
    rule_list.push_back('{1, match_all_rule(1, 1)});
    rule_list.push_back('{2, match_all_rule(2, 1)});
  endfunction

  task automatic taken_keys(input int number);
    int index;
    if (transition_open || recovery_needed() || $realtime <= stable_after_time)
      fail("bench error: keys sent before the new table content is due");
    repeat (TAKEN_KEYS) begin
      index = pick_key();
      if (expect_now[index][31:20] != {2'b10, 10'(number)})
        fail($sformatf("bench error: key %0d expects %h, not rule %0d", index, expect_now[index], number));
      queue_key(index);
    end
    wait_keys_done();
  endtask

  task automatic taken_load();
    int address;
    wait_keys_done();
    open_transition();
    for (int subset = 0; subset < 3; subset++) begin
      for (int bucket = 1; bucket <= 2; bucket++)
        for (int slot = 0; slot < 4; slot++) begin
          address                     = 4 * bucket + slot;
          slot_table[subset][address] = (slot == 0) ? match_all_rule(subset, bucket) : '0;
          slot_set[subset][address]   = 1'b1;
          pending_frames.push_back(rule_frame(subset, address, slot_table[subset][address]));
        end
      write_node(subset, 0, leaf_node(1));
    end
    taken_rules(1);
    compute_expected();
    submit_pending();
    transition_open = 1'b0;
    wait_stable();
  endtask

  // Frame A moves the root of subset 0 from bucket 1 to bucket 2. Frame
  // B, a write to an unused slot, is taken behind it and then cleared by
  // a ring reset while the core is in reset. With a long core reset the
  // core is in reset before A is sent. Otherwise its reset starts offset
  // core cycles after A's status word reaches the instance.
  task automatic taken_case(input bit long_reset, input int offset, input bit early_keys);
    logic [63:0] node;
    frame_t      frame_a;
    frame_t      frame_b;
    int          number;
    int          outcome;
    int          retries;
    longint      status_due;
    longint      return_edge;
    longint      release_edge;
    realtime     status_time;

    note($sformatf("frames taken across both resets: %s",
                   !long_reset ? $sformatf("core reset %0d core cycles after the status of A", offset)
                   : early_keys ? "core reset first, keys as soon as due" : "core reset first"));

    // Root of subset 0 back on bucket 1
    open_transition();
    write_node(0, 0, leaf_node(1));
    taken_rules(1);
    compute_expected();
    submit_pending();
    transition_open = 1'b0;
    wait_stable();
    taken_keys(1);

    // A to bucket 2, B to bucket 3 slot 1 of subset 1, never reached
    node    = leaf_node(2);
    frame_a = node_frame(0, 0, node);
    frame_b = rule_frame(1, UNUSED_SLOT, '0);
    open_transition();
    node_table[0][0]           = node;
    slot_table[1][UNUSED_SLOT] = '0;
    slot_set[1][UNUSED_SLOT]   = 1'b1;
    taken_rules(2);
    compute_expected();

    retries    = frames_resent + frames_lost;
    status_due = -1;

    fork
      begin
        if (long_reset) begin
          @(core_drive_ev);
        end else begin
          @(marked_header_ev);
          status_due  = ring_edge + NODE_FRAME_WORDS;
          status_time = ring_rise_time + NODE_FRAME_WORDS * RING_PERIOD_NS;
          while ($realtime < status_time + offset * core_period)
            @(core_drive_ev);
        end
        core_rst_n = 1'b0;
        repeat (long_reset ? LONG_CORE_RESET : SHORT_CORE_RESET)
          @(posedge core_clk);
        @(core_drive_ev);
        core_rst_n   = 1'b1;
        release_edge = ring_edge;
      end
      begin
        if (long_reset)
          while (!core_hold)
            @(core_drive_ev);
        master_submit(frame_a, 1'b0, 1'b1, number);
        master_wait(number, outcome);
        if (outcome != OUTCOME_TAKEN)
          fail($sformatf("frame A returned %s", outcome_name(outcome)));
        return_edge = status_edge;
        if (!long_reset && return_edge != status_due)
          fail($sformatf("bench error: status of A at ring edge %0d, due at %0d", return_edge, status_due));

        wait_ring_edge(return_edge + SECOND_FRAME_WAIT);
        master_submit(frame_b, 1'b0, 1'b0, number);
        master_wait(number, outcome);
        if (outcome != OUTCOME_TAKEN)
          fail($sformatf("frame B returned %s", outcome_name(outcome)));

        wait_ring_edge(return_edge + RING_RESET_WAIT);
        if (!core_hold)
          fail("bench error: core out of reset when the ring reset starts");
        ring_reset_now();
      end
    join

    // The master resends B as soon as the ring reset ends.
    wait_resets_over();
    wait_master_idle();
    if (frames_resent + frames_lost != retries)
      fail("frame B not taken at its first resend after the ring reset");
    transition_open = 1'b0;
    if (early_keys)
      wait_stable();
    else
      wait_ring_edge(release_edge + KEY_WAIT);
    taken_keys(2);
  endtask

  task automatic taken_across_resets();
    taken_load();
    taken_case(1'b1, 0, 1'b0);
    taken_case(1'b1, 0, 1'b1);
    for (int offset = -4; offset <= 26; offset++)
      taken_case(1'b0, offset, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------

  function automatic void summary();
    $display("SUMMARY test=%s seed=%0d keys %0d results %0d hits %0d errors %0d discarded %0d latency_max %0d",
             test_name, run_seed, keys_accepted, results_taken, results_hit, results_error, keys_discarded,
             latency_max);
    $display("SUMMARY frames taken %0d (node %0d rule %0d) busy %0d rejected %0d lost %0d resent %0d other %0d",
             frames_taken, frames_taken_node, frames_taken_rule, frames_busy, frames_rejected, frames_lost,
             frames_resent, frames_other);
    $display("SUMMARY resets core %0d ring %0d, first-cycle accesses core %0d (accepted after %0d) ring %0d",
             core_resets, ring_resets, core_first_access, first_access_max, ring_first_access);
    $display("SUMMARY waiting max %0d, simulated %0.1f us", outstanding_max, $realtime / 1000.0);
  endfunction

  initial begin : main
    wait (settings_ready);
    $display("RUN test=%s seed=%0d core period %0.3f ns ring phase %0.3f ns", test_name, run_seed, core_period,
             ring_phase);
    case (test_name)
      "random":      test_random("base", 2500);
      "writes":      test_writes();
      "frames":      test_frames();
      "resets":      test_resets();
      "priority":    test_case_keys("priority");
      "deep":        test_case_keys("deep");
      "workload":    test_workload();
      "full":        test_full();
      "write_reset": test_write_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    wait_keys_done();
    wait_master_idle();
    wait_core_cycles(40);
    if (waiting.size() != 0 || key_source.size() != 0)
      fail("keys left unanswered");
    summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
