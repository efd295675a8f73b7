// ============================================================================
// mie_bench_pkg.sv  Drivers, monitors and runs of the top-level bench
// ============================================================================

package mie_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import mie_model_pkg::*;

  class mie_bench;

    virtual mie_bench_if vif;
    mie_model            model;

    function new(virtual mie_bench_if bus);
      vif   = bus;
      model = new();
    endfunction

    // ========================================================================
    // Run options
    // ========================================================================

    localparam int          MGMT_PERIOD_PS = 5000;
    localparam real         RESET_MIN_NS   = 40.0;

    // Register access bounds in mgmt_clk cycles from the setup phase. A setup
    // phase in the cycle in which mgmt_rst_n rises, or in the three after it,
    // gets three cycles more.
    localparam int          APB_BOUND        = 9;
    localparam int          APB_STORE_BOUND  = 20;
    localparam int          APB_RESET_EXTRA  = 3;
    localparam int          APB_RESET_WINDOW = 4;

    localparam logic [19:0] WINDOW         = 20'h2_7D41;
    localparam logic [19:0] COARSE_REGION  = 20'h4_1000;
    localparam int          FINE_CHUNKS    = 16;
    localparam int          COARSE_INDEX   = 18;
    localparam int          COARSE_COUNT   = 6;

    localparam int          READY_HIGH     = 0;
    localparam int          READY_TOGGLE   = 1;
    localparam int          READY_RANDOM   = 2;
    localparam int          READY_LOW      = 3;

    // Core cycles from a map write's setup phase to a line, and from a
    // line to its expected chunk MAC
    localparam int          RACE_FIRST     = 0;
    localparam int          RACE_LAST      = 31;
    localparam int          BEHIND_FIRST   = -6;
    localparam int          BEHIND_LAST    = 10;

    localparam int          RACE_REFUSED   = 0;
    localparam int          RACE_OLD_CLASS = 1;
    localparam int          RACE_NEW_CLASS = 2;

    string       test_name  = "workload";
    int          seed       = 1;
    real         period_ns  = 0.943;
    int          core_period_ps;

    // ========================================================================
    // Key material
    // ========================================================================

    logic [63:0]      key;
    logic [7:0][63:0] word_powers;
    logic [63:0]      position_powers [64];

    function void derive_powers(logic [63:0] base);
      key = base;
      for (int i = 0; i < 8; i++) begin
        word_powers[i] = gf_power(base, i + 1);
      end
      for (int j = 0; j < 64; j++) begin
        position_powers[j] = gf_power(base, 8 * j);
      end
    endfunction

    // ========================================================================
    // Driver queues
    // ========================================================================

    typedef struct {
      logic [255:0] data;
      logic         last;
      logic [39:0]  addr;
      logic         key_id;
      logic         partial;
      int           gap;
    } beat_t;

    typedef struct {
      logic        dir;
      logic [39:0] addr;
      logic [63:0] data;
    } pad_item_t;

    typedef struct {
      logic        kind;
      logic        key_id;
      logic [39:0] addr;
      logic [63:0] data;
    } exp_item_t;

    beat_t       beat_queue [2][$];
    beat_t       beat_offer [2];
    bit          beat_offering [2];
    bit          beat_taken [2];

    pad_item_t   pad_queue [2][$];
    pad_item_t   pad_offer;
    bit          pad_offering;
    bit          pad_taken;
    logic [1:0]  pad_ready_seen;
    bit          pad_hold [2];
    int          pad_prefer;
    bit          pad_fixed_preference;
    int          pad_idle_percent;

    exp_item_t   exp_line_queue [$];
    exp_item_t   exp_chunk_queue [$];
    exp_item_t   exp_offer;
    bit          exp_offering;
    bit          exp_taken;
    bit          exp_last_chunk;
    int          exp_idle_percent;

    int          ready_mode [2];
    int          ready_percent = 50;

    // ========================================================================
    // Monitor state
    // ========================================================================

    typedef struct {
      bit    active;
      line_t line;
    } assembly_t;

    assembly_t   assembly [2];
    longint      core_edges;
    longint      mgmt_edges;
    realtime     core_edge_due;
    realtime     mgmt_edge_due;
    longint      lines_taken [2];
    longint      last_line_edge [2];
    longint      beats_taken [2];
    longint      lines_discarded [2];
    longint      pads_taken [2];
    longint      expected_taken;
    result_t     last_result [2];
    longint      results_taken [2];
    bit          power_on_done;
    int          core_reset_edges = -1;
    bit          core_reset_flushed;
    longint      core_release_edges;
    longint      mgmt_release_edges;

    // ========================================================================
    // Core monitors
    // ========================================================================

    function void take_beat(int dir, logic [255:0] data, logic last, logic [39:0] addr,
                                      logic key_id, logic partial);
      beats_taken[dir]++;
      if (!assembly[dir].active) begin
        if (!model.enable) begin
          if (last) begin
            lines_discarded[dir]++;
          end
          return;
        end
        assembly[dir].active         = 1'b1;
        assembly[dir].line.addr      = addr;
        assembly[dir].line.key_id    = key_id;
        assembly[dir].line.partial   = dir == WRITE ? partial : 1'b0;
        assembly[dir].line.beats     = 1;
        assembly[dir].line.words     = '0;
        assembly[dir].line.words[3:0] = data;
      end else begin
        assembly[dir].line.beats++;
        if (assembly[dir].line.beats == 2) begin
          assembly[dir].line.words[7:4] = data;
        end
      end
      if (last) begin
        assembly[dir].line.accepted = core_edges + 1;
        assembly[dir].active        = 1'b0;
        lines_taken[dir]++;
        last_line_edge[dir] = core_edges + 1;
        model.push_line(dir, assembly[dir].line);
      end
    endfunction

    // While disabled, a pad or expected line MAC is kept only for a line that
    // was taken while enabled and still waits for it.
    function bit line_waiting(int dir);
      return model.enable || assembly[dir].active || model.pending_lines[dir].size() != 0;
    endfunction

    function void take_result(int dir, logic kind, logic [2:0] status, logic [39:0] addr,
                                        logic [63:0] data);
      results_taken[dir]++;
      last_result[dir] = '{kind: kind, status: status, addr: addr, data: data, cause: core_edges + 1, serial: 0,
                           after: 0};
      model.check_result(dir, kind, status, addr, data, core_edges + 1);
    endfunction

    function void core_sample();
      entry_t entry;
      if (power_on_done && !vif.core_rst_n) begin
        if (vif.wrd_ready !== 1'b0 || vif.rdd_ready !== 1'b0 || vif.pad_ready !== 2'b00 || vif.exp_ready !== 1'b0) begin
          bench_error($sformatf("a ready is not 0 during core reset (wrd %b rdd %b pad %b exp %b)", vif.wrd_ready,
                                vif.rdd_ready, vif.pad_ready, vif.exp_ready));
        end
      end
      if (core_reset_edges >= 3 && !vif.core_rst_n) begin
        if (vif.mac_valid !== 1'b0 || vif.vfy_valid !== 1'b0) begin
          bench_error("mac_valid or vfy_valid not 0 from the third edge of core reset");
        end
        if (!core_reset_flushed) begin
          model.reset_core();
          model.drop_expected();
          assembly[0].active = 1'b0;
          assembly[1].active = 1'b0;
          core_reset_flushed = 1'b1;
        end
      end
      if (power_on_done && vif.core_rst_n) begin
        if ($isunknown({vif.wrd_ready, vif.rdd_ready, vif.pad_ready, vif.exp_ready, vif.mac_valid, vif.vfy_valid})) begin
          bench_error("a ready or valid output of the core is unknown");
        end
      end

      // Streams
      beat_taken[WRITE] = vif.wrd_valid && vif.wrd_ready === 1'b1;
      beat_taken[READ]  = vif.rdd_valid && vif.rdd_ready === 1'b1;
      if (beat_taken[WRITE]) begin
        take_beat(WRITE, vif.wrd_data, vif.wrd_last, vif.wrd_addr, vif.wrd_key_id, vif.wrd_partial);
      end
      if (beat_taken[READ]) begin
        take_beat(READ, vif.rdd_data, vif.rdd_last, vif.rdd_addr, vif.rdd_key_id, 1'b0);
      end

      // Pads
      pad_ready_seen = vif.pad_ready;
      pad_taken      = vif.pad_valid && vif.pad_ready[vif.pad_dir] === 1'b1;
      if (pad_taken) begin
        pads_taken[vif.pad_dir]++;
        entry = '{addr: vif.pad_addr, data: vif.pad_data, accepted: core_edges + 1};
        if (line_waiting(vif.pad_dir)) begin
          model.push_pad(vif.pad_dir, entry);
        end
      end

      // Expected MACs
      exp_taken = vif.exp_valid && vif.exp_ready === 1'b1;
      if (exp_taken) begin
        expected_taken++;
        entry = '{addr: vif.exp_addr, data: vif.exp_data, accepted: core_edges + 1};
        if (vif.exp_kind == 1'b0 && line_waiting(READ)) begin
          model.push_expected_line(entry);
        end
        if (vif.exp_kind == 1'b1 && model.enable) begin
          model.hold_expected_chunk(vif.exp_key_id, vif.exp_addr, vif.exp_data, core_edges + 1,
                                    assembly[READ].active);
        end
      end

      // Results
      // Nothing is judged before the power-on reset, since netlist runs start
      // from random register states.
      if (power_on_done && vif.mac_valid === 1'b1 && vif.mac_ready) begin
        take_result(WRITE, vif.mac_kind, vif.mac_status, vif.mac_addr, vif.mac_data);
      end
      if (power_on_done && vif.vfy_valid === 1'b1 && vif.vfy_ready) begin
        take_result(READ, vif.vfy_kind, vif.vfy_status, vif.vfy_addr, '0);
      end
    endfunction

    // ========================================================================
    // Core drivers
    // ========================================================================

    function logic [255:0] random_beat_data();
      return {random64(), random64(), random64(), random64()};
    endfunction

    function void drive_stream(int dir);
      beat_t head;
      if (beat_offering[dir] && beat_taken[dir]) begin
        beat_offering[dir] = 1'b0;
      end
      if (!beat_offering[dir] && beat_queue[dir].size() != 0) begin
        head = beat_queue[dir][0];
        if (head.gap > 0) begin
          head.gap--;
          beat_queue[dir][0] = head;
        end else begin
          beat_offer[dir]    = beat_queue[dir].pop_front();
          beat_offering[dir] = 1'b1;
        end
      end
      head = beat_offer[dir];
      if (!beat_offering[dir]) begin
        head = '{data: random_beat_data(), last: random64() & 1, addr: random64(), key_id: random64() & 1,
                 partial: random64() & 1, gap: 0};
      end
      if (dir == WRITE) begin
        vif.wrd_valid   = beat_offering[dir];
        -> vif.drive;
        vif.wrd_data    = head.data;
        -> vif.drive;
        vif.wrd_last    = head.last;
        -> vif.drive;
        vif.wrd_addr    = head.addr;
        -> vif.drive;
        vif.wrd_key_id  = head.key_id;
        -> vif.drive;
        vif.wrd_partial = head.partial;
        -> vif.drive;
      end else begin
        vif.rdd_valid   = beat_offering[dir];
        -> vif.drive;
        vif.rdd_data    = head.data;
        -> vif.drive;
        vif.rdd_last    = head.last;
        -> vif.drive;
        vif.rdd_addr    = head.addr;
        -> vif.drive;
        vif.rdd_key_id  = head.key_id;
        -> vif.drive;
      end
    endfunction

    function bit pad_available(int dir);
      return !pad_hold[dir] && pad_queue[dir].size() != 0;
    endfunction

    // The AES engine offers the other direction when the offered one is blocked
    function void drive_pads();
      int first;
      if (pad_offering && pad_taken) begin
        pad_offering = 1'b0;
        if (!pad_fixed_preference) begin
          pad_prefer = 1 - pad_offer.dir;
        end
      end
      if (pad_offering && pad_ready_seen[pad_offer.dir] !== 1'b1 && pad_available(1 - pad_offer.dir)) begin
        pad_queue[pad_offer.dir].push_front(pad_offer);
        pad_offering = 1'b0;
        first        = 1 - pad_offer.dir;
      end else begin
        first = pad_prefer;
      end
      if (!pad_offering && !random_chance(pad_idle_percent)) begin
        if (pad_available(first)) begin
          pad_offer    = pad_queue[first].pop_front();
          pad_offering = 1'b1;
        end else if (pad_available(1 - first)) begin
          pad_offer    = pad_queue[1 - first].pop_front();
          pad_offering = 1'b1;
        end
      end
      vif.pad_valid = pad_offering;
      -> vif.drive;
      if (pad_offering) begin
        vif.pad_dir  = pad_offer.dir;
        -> vif.drive;
        vif.pad_addr = pad_offer.addr;
        -> vif.drive;
        vif.pad_data = pad_offer.data;
        -> vif.drive;
      end else begin
        vif.pad_dir  = random64() & 1;
        -> vif.drive;
        vif.pad_addr = random64();
        -> vif.drive;
        vif.pad_data = random64();
        -> vif.drive;
      end
    endfunction

    function void drive_expected();
      bit chunk_first;
      if (exp_offering && exp_taken) begin
        exp_offering = 1'b0;
      end
      if (!exp_offering && !random_chance(exp_idle_percent)) begin
        chunk_first = !exp_last_chunk;
        if (exp_chunk_queue.size() != 0 && (chunk_first || exp_line_queue.size() == 0)) begin
          exp_offer      = exp_chunk_queue.pop_front();
          exp_offering   = 1'b1;
          exp_last_chunk = 1'b1;
        end else if (exp_line_queue.size() != 0) begin
          exp_offer      = exp_line_queue.pop_front();
          exp_offering   = 1'b1;
          exp_last_chunk = 1'b0;
        end
      end
      vif.exp_valid = exp_offering;
      -> vif.drive;
      if (exp_offering) begin
        vif.exp_kind   = exp_offer.kind;
        -> vif.drive;
        vif.exp_key_id = exp_offer.key_id;
        -> vif.drive;
        vif.exp_addr   = exp_offer.addr;
        -> vif.drive;
        vif.exp_data   = exp_offer.data;
        -> vif.drive;
      end else begin
        vif.exp_kind   = random64() & 1;
        -> vif.drive;
        vif.exp_key_id = random64() & 1;
        -> vif.drive;
        vif.exp_addr   = random64();
        -> vif.drive;
        vif.exp_data   = random64();
        -> vif.drive;
      end
    endfunction

    function logic ready_value(int mode, logic current);
      case (mode)
        READY_TOGGLE: return !current;
        READY_RANDOM: return random_chance(ready_percent);
        READY_LOW:    return 1'b0;
        default:      return 1'b1;
      endcase
    endfunction

    function void core_drive();
      drive_stream(WRITE);
      drive_stream(READ);
      drive_pads();
      drive_expected();
      vif.mac_ready = ready_value(ready_mode[WRITE], vif.mac_ready);
      -> vif.drive;
      vif.vfy_ready = ready_value(ready_mode[READ], vif.vfy_ready);
      -> vif.drive;
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    typedef enum int {
      APB_IDLE,
      APB_SETUP,
      APB_ACCESS
    } apb_state_t;

    apb_state_t  apb_state;
    bit          apb_request;
    bit          apb_request_write;
    logic [11:0] apb_request_addr;
    logic [31:0] apb_request_data;
    logic [31:0] apb_response_data;
    bit          apb_response_error;
    bit          apb_response_dropped;
    longint      apb_setup_edge;
    int          apb_bound;
    int          apb_longest;
    bit          apb_unbounded;
    longint      apb_accesses;

    function void apb_setup();
      vif.apb_psel    = 1'b1;
      -> vif.drive;
      vif.apb_penable = 1'b0;
      -> vif.drive;
      vif.apb_pwrite  = apb_request_write;
      -> vif.drive;
      vif.apb_paddr   = apb_request_addr;
      -> vif.drive;
      vif.apb_pwdata  = apb_request_write ? apb_request_data : random64();
      -> vif.drive;
      apb_state      = APB_SETUP;
      apb_setup_edge = mgmt_edges;
      apb_bound      = (apb_request_addr == REG_MAP_CLASS || apb_request_addr == REG_KEY_DATA_HI) ?
                       APB_STORE_BOUND : APB_BOUND;
      if (mgmt_edges - mgmt_release_edges < APB_RESET_WINDOW) begin
        apb_bound += APB_RESET_EXTRA;
      end
    endfunction

    function void mgmt_sample();
      int apb_cycles;
      if (power_on_done && !vif.mgmt_rst_n && vif.apb_pready !== 1'b0) begin
        bench_error("apb_pready is not 0 during mgmt reset");
      end
      // Cycles counted up to the coming edge
      if (apb_state == APB_ACCESS && vif.mgmt_rst_n) begin
        apb_cycles = int'(mgmt_edges + 1 - apb_setup_edge);
        if (vif.apb_pready === 1'b1) begin
          apb_response_data  = vif.apb_prdata;
          apb_response_error = vif.apb_pslverr;
          apb_state          = APB_IDLE;
          apb_request        = 1'b0;
          apb_accesses++;
          if (apb_cycles > apb_longest) begin
            apb_longest = apb_cycles;
          end
          if ($isunknown({vif.apb_prdata, vif.apb_pslverr})) begin
            bench_error($sformatf("APB response unknown at %03h", vif.apb_paddr));
          end
        end else if (apb_cycles >= apb_bound && !apb_unbounded) begin
          bench_error($sformatf("APB access to %03h not complete within %0d mgmt_clk cycles of its setup phase",
                                vif.apb_paddr, apb_bound));
          apb_unbounded = 1'b1;
        end
      end
    endfunction

    function void mgmt_drive();
      case (apb_state)
        // A setup phase driven as a reset ends, after this cycle's drive, is
        // held until the engine has sampled it
        APB_SETUP: begin
          if (mgmt_edges > apb_setup_edge) begin
            vif.apb_penable = 1'b1;
            -> vif.drive;
            apb_state   = APB_ACCESS;
          end
        end
        APB_ACCESS: begin
        end
        default: begin
          if (apb_request && vif.mgmt_rst_n) begin
            apb_setup();
          end else begin
            vif.apb_psel    = 1'b0;
            -> vif.drive;
            vif.apb_penable = 1'b0;
            -> vif.drive;
            vif.apb_pwrite  = random64() & 1;
            -> vif.drive;
            vif.apb_paddr   = random64();
            -> vif.drive;
            vif.apb_pwdata  = random64();
            -> vif.drive;
          end
        end
      endcase
    endfunction

    // The master shares mgmt_rst_n, so an access in flight is abandoned
    function void apb_reset();
      if (apb_state != APB_IDLE) begin
        apb_response_dropped = 1'b1;
        apb_request          = 1'b0;
      end
      apb_state   = APB_IDLE;
      vif.apb_psel    = 1'b0;
      -> vif.drive;
      vif.apb_penable = 1'b0;
      -> vif.drive;
    endfunction

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit dropped);
      apb_request_write    = write;
      apb_request_addr     = addr;
      apb_request_data     = data;
      apb_response_dropped = 1'b0;
      apb_response_error   = 1'b0;
      apb_response_data    = '0;
      apb_unbounded        = 1'b0;
      apb_request          = 1'b1;
      while (apb_request) begin
        @(posedge vif.mgmt_clk);
      end
      if (trace) begin
        $display("%0t %s: APB %s %03h %08h -> %08h PSLVERR %b dropped %b", $realtime, test_name, write ? "write" : "read",
                 addr, data, apb_response_data, apb_response_error, apb_response_dropped);
      end
      rdata   = apb_response_data;
      error   = apb_response_error;
      dropped = apb_response_dropped;
    endtask

    // ========================================================================
    // Register access through the model
    // ========================================================================

    task reg_write(logic [11:0] addr, logic [31:0] data);
      logic [31:0] rdata;
      bit          error;
      bit          dropped;
      bit          predicted;
      apb_access(1'b1, addr, data, rdata, error, dropped);
      predicted = model.write_register(addr, data);
      if (error !== predicted) begin
        bench_error($sformatf("APB write %03h = %08h: PSLVERR %b, expected %b", addr, data, error, predicted));
      end
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] value);
      logic [31:0] want;
      logic [31:0] known;
      bit          error;
      bit          dropped;
      bit          predicted;
      apb_access(1'b0, addr, '0, value, error, dropped);
      predicted = model.read_register(addr, want, known);
      if (error !== predicted || ((value ^ want) & known) !== '0) begin
        bench_error($sformatf("APB read %03h = %08h PSLVERR %b, expected %08h PSLVERR %b", addr, value, error,
                              want, predicted));
      end
    endtask

    task reg_check(logic [11:0] addr);
      logic [31:0] value;
      reg_read(addr, value);
    endtask

    task load_power(bit table_bit, bit slot, int index, logic [63:0] value);
      reg_write(REG_KEY_INDEX, {19'b0, slot, 3'b0, table_bit, 2'b0, 6'(index)});
      reg_write(REG_KEY_DATA_LO, value[31:0]);
      reg_write(REG_KEY_DATA_HI, value[63:32]);
    endtask

    task load_word_powers();
      for (int i = 0; i < 8; i++) begin
        load_power(1'b0, 1'b0, i, word_powers[i]);
      end
    endtask

    task load_position_powers(bit slot);
      for (int j = 0; j < 64; j++) begin
        load_power(1'b1, slot, j, position_powers[j]);
      end
    endtask

    task load_map_entry(int index, logic [1:0] line_class);
      reg_write(REG_MAP_INDEX, index);
      reg_write(REG_MAP_CLASS, {30'b0, line_class});
    endtask

    task wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what);
      logic [31:0] status;
      bit          error;
      bit          dropped;
      for (int i = 0; i < limit; i++) begin
        apb_access(1'b0, REG_STATUS, '0, status, error, dropped);
        if ((status & mask) == value && !error) begin
          return;
        end
      end
      bench_error($sformatf("STATUS %08h never showed %s", status, what));
    endtask

    task set_enable(bit value);
      reg_write(REG_CTRL, {31'b0, value});
      wait_status(32'h1, {31'b0, value}, 50, value ? "ENABLED" : "not ENABLED");
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Reset edges are kept clear of the sample point and the clock edges
    function bit near_edge();
      realtime now;
      now = $realtime;
      return (core_edge_due - now < 0.004 && core_edge_due - now > -0.002) ||
             (mgmt_edge_due - now < 0.004 && mgmt_edge_due - now > -0.002);
    endfunction

    task settle();
      while (near_edge()) begin
        #0.003;
      end
    endtask

    task assert_resets(bit core, bit mgmt);
      settle();
      if (core) begin
        vif.core_rst_n         = 1'b0;
        -> vif.drive;
        core_reset_edges   = 0;
        core_reset_flushed = 1'b0;
      end
      if (mgmt) begin
        vif.mgmt_rst_n = 1'b0;
        -> vif.drive;
        apb_reset();
      end
      #0.001;
      if (core && (vif.wrd_ready !== 1'b0 || vif.rdd_ready !== 1'b0 || vif.pad_ready !== 2'b00 || vif.exp_ready !== 1'b0)) begin
        bench_error("a core ready is not 0 at the moment of core reset assertion");
      end
      if (mgmt && vif.apb_pready !== 1'b0) begin
        bench_error("apb_pready is not 0 at the moment of mgmt reset assertion");
      end
    endtask

    // A request already waiting starts its setup phase in the first mgmt_clk
    // cycle after the release.
    task release_resets(bit core, bit mgmt);
      settle();
      if (core) begin
        vif.core_rst_n     = 1'b1;
        -> vif.drive;
        core_release_edges = mgmt_edges;
      end
      if (mgmt) begin
        vif.mgmt_rst_n = 1'b1;
        -> vif.drive;
        mgmt_release_edges = mgmt_edges;
      end
      if (apb_request && apb_state == APB_IDLE) begin
        apb_setup();
      end
    endtask

    // Accesses that start in the first four mgmt_clk cycles after a core
    // reset may be refused, so software waits them out.
    task wait_core_reset_settled();
      while (mgmt_edges < core_release_edges + 5) begin
        @(posedge vif.mgmt_clk);
      end
    endtask

    task pulse_resets(bit core, bit mgmt, real length_ns);
      assert_resets(core, mgmt);
      #(length_ns);
      release_resets(core, mgmt);
    endtask

    // ========================================================================
    // Stimulus tasks
    // ========================================================================

    function logic [39:0] fine_addr(int index, int line);
      return {WINDOW, 14'(index), 6'(line)};
    endfunction

    function logic [39:0] random_fine_addr();
      return fine_addr(random_below(FINE_CHUNKS + 2), random_below(64));
    endfunction

    function logic [33:0] coarse_chunk(int region, int number);
      return {COARSE_REGION + 20'(region), 14'(number)};
    endfunction

    function line_t new_line(logic [39:0] addr, logic key_id, logic partial);
      line_t line;
      line.addr    = addr;
      line.key_id  = key_id;
      line.partial = partial;
      line.beats   = 2;
      for (int i = 0; i < 8; i++) begin
        line.words[i] = random64();
      end
      return line;
    endfunction

    function logic [63:0] hash_of(line_t line);
      return line_hash(line.words, word_powers);
    endfunction

    function logic [63:0] fine_mac(line_t line, logic [63:0] pad);
      logic [63:0] hash;
      hash = hash_of(line);
      return {8'h0, hash[55:0] ^ pad[55:0]};
    endfunction

    function logic [63:0] contribution(line_t line, logic [63:0] pad);
      return gf_multiply(hash_of(line), position_powers[line.addr[5:0]]) ^ pad;
    endfunction

    // Beats of a line; other lengths give malformed lines
    function void queue_beats(int dir, line_t line, int beats, int gap);
      beat_t beat;
      for (int b = 0; b < beats; b++) begin
        beat.data    = b < 2 ? line.words[4 * b +: 4] : random_beat_data();
        beat.last    = b == beats - 1;
        beat.addr    = b == 0 ? line.addr : random64();
        beat.key_id  = b == 0 ? line.key_id : random64() & 1;
        beat.partial = b == 0 ? line.partial : random64() & 1;
        beat.gap     = b == 0 ? gap : 0;
        beat_queue[dir].push_back(beat);
      end
    endfunction

    function void queue_line(int dir, line_t line, int gap);
      queue_beats(dir, line, 2, gap);
    endfunction

    function void queue_pad(int dir, logic [39:0] addr, logic [63:0] data);
      pad_queue[dir].push_back('{dir: dir, addr: addr, data: data});
    endfunction

    function void queue_expected(logic kind, logic key_id, logic [39:0] addr, logic [63:0] data);
      if (kind) begin
        exp_chunk_queue.push_back('{kind: kind, key_id: key_id, addr: addr, data: data});
      end else begin
        exp_line_queue.push_back('{kind: kind, key_id: key_id, addr: addr, data: data});
      end
    endfunction

    // ========================================================================
    // Jobs
    // ========================================================================

    logic key_slot;

    function void job_write_fine(logic [39:0] addr, bit partial, int gap);
      line_t       line;
      logic [63:0] pad;
      line = new_line(addr, key_slot, partial);
      pad  = random64();
      queue_line(WRITE, line, gap);
      queue_pad(WRITE, addr, pad);
    endfunction

    function void job_read_fine(logic [39:0] addr, bit corrupt, int gap);
      line_t       line;
      logic [63:0] pad;
      logic [63:0] mac;
      line = new_line(addr, key_slot, 1'b0);
      pad  = random64();
      mac  = fine_mac(line, pad) | {random64() & 64'hFF00_0000_0000_0000};
      if (corrupt) begin
        mac ^= 64'd1 << random_below(56);
      end
      queue_line(READ, line, gap);
      queue_pad(READ, addr, pad);
      queue_expected(1'b0, random64() & 1, addr, mac);
    endfunction

    // Lines of a coarse chunk in order or shuffled; returns the chunk MAC
    function logic [63:0] job_chunk_lines(int dir, logic [33:0] chunk, bit shuffle, int gap_percent);
      plan_chunk(chunk, shuffle);
      for (int k = 0; k < 64; k++) begin
        queue_line(dir, plan_lines[k], random_chance(gap_percent) ? random_below(4) : 0);
        queue_pad(dir, plan_lines[k].addr, plan_pads[k]);
      end
      return plan_mac;
    endfunction

    function void job_write_chunk(logic [33:0] chunk, bit shuffle, int gap_percent);
      void'(job_chunk_lines(WRITE, chunk, shuffle, gap_percent));
    endfunction

    function void job_read_chunk(logic [33:0] chunk, bit shuffle, int gap_percent);
      logic [63:0] chunk_mac;
      chunk_mac = job_chunk_lines(READ, chunk, shuffle, gap_percent);
      queue_expected(1'b1, key_slot, {chunk, 6'(random64())}, chunk_mac);
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================

    function bit drivers_empty();
      return beat_queue[0].size() == 0 && beat_queue[1].size() == 0 && !beat_offering[0] && !beat_offering[1] &&
             pad_queue[0].size() == 0 && pad_queue[1].size() == 0 && !pad_offering &&
             exp_line_queue.size() == 0 && exp_chunk_queue.size() == 0 && !exp_offering;
    endfunction

    task wait_core(int cycles);
      repeat (cycles) begin
        @(posedge vif.core_clk);
      end
    endtask

    bit trace;

    task wait_quiet(int limit, string what);
      int cycles;
      cycles = 0;
      if (trace) begin
        $display("%0t %s: waiting for %s", $realtime, test_name, what);
      end
      while (!(drivers_empty() && model.held() == 0 && model.outstanding() == 0)) begin
        @(posedge vif.core_clk);
        cycles++;
        if (cycles > limit) begin
          bench_error($sformatf("%s: no progress after %0d cycles (beats queued %0d/%0d, pads queued %0d/%0d, expected queued %0d/%0d, model holds lines %0d/%0d pads %0d/%0d expected %0d, owes %0d/%0d results)",
                                what, cycles, beat_queue[0].size(), beat_queue[1].size(), pad_queue[0].size(),
                                pad_queue[1].size(), exp_line_queue.size(), exp_chunk_queue.size(),
                                model.pending_lines[0].size(), model.pending_lines[1].size(), model.pads[0].size(),
                                model.pads[1].size(), model.expected_lines.size(), model.expected[0].size(),
                                model.expected[1].size()));
          for (int dir = 0; dir < 2; dir++) begin
            for (int i = 0; i < model.expected[dir].size() && i < 4; i++) begin
              $display("  owed on %s_: %s", dir == WRITE ? "mac" : "vfy", result_text(model.expected[dir][i]));
            end
          end
          finish_bench();
        end
      end
    endtask

    task wait_idle(string what);
      wait_quiet(20000, what);
      wait_status(32'h2, 32'h2, 50, {"IDLE after ", what});
    endtask

    task wait_lines(int dir, longint count, int limit, string what);
      int cycles;
      cycles = 0;
      while (lines_taken[dir] < count) begin
        @(posedge vif.core_clk);
        cycles++;
        if (cycles > limit) begin
          bench_error($sformatf("%s: lines not taken after %0d cycles", what, cycles));
          finish_bench();
        end
      end
    endtask

    task check_overdue(longint start, int limit, string what);
      if (core_edges - start > limit) begin
        bench_error($sformatf("%s: no progress after %0d cycles", what, limit));
        finish_bench();
      end
    endtask

    // ========================================================================
    // Bring-up
    // ========================================================================

    task power_on();
      if (power_on_done) begin
        assert_resets(1'b1, 1'b1);
      end
      vif.core_rst_n = 1'b0;
      -> vif.drive;
      vif.mgmt_rst_n = 1'b0;
      -> vif.drive;
      #(RESET_MIN_NS + 10.0);
      release_resets(1'b1, 1'b1);
      power_on_done = 1'b1;
      wait_core_reset_settled();
    endtask

    task load_standard_map();
      reg_write(REG_MAP_BASE, {12'b0, WINDOW});
      reg_write(REG_MAP_DEFAULT, 32'd1);
      for (int i = 0; i < FINE_CHUNKS; i++) begin
        load_map_entry(i, 2'd0);
      end
      load_map_entry(FINE_CHUNKS, 2'd2);
      load_map_entry(FINE_CHUNKS + 1, 2'd3);
      for (int i = COARSE_INDEX; i < COARSE_INDEX + COARSE_COUNT; i++) begin
        load_map_entry(i, 2'd1);
      end
    endtask

    task bring_up();
      power_on();
      reg_check(REG_ID);
      load_standard_map();
      load_position_powers(1'b0);
      load_word_powers();
      reg_write(REG_KEY_CTRL, 32'd0);
      key_slot = 1'b0;
      set_enable(1'b1);
    endtask

    // Registers lost by a core reset, loaded again as software does
    task restore_after_core_reset();
      reg_write(REG_MAP_BASE, {12'b0, WINDOW});
      reg_write(REG_MAP_DEFAULT, 32'd1);
      load_word_powers();
      reg_write(REG_KEY_CTRL, {31'b0, key_slot});
    endtask

    // ========================================================================
    // Sustained traffic
    // ========================================================================

    typedef struct {
      int coarse_percent;
      int partial_percent;
      int gap_percent;
      int shuffle_percent;
    } mix_t;

    bit          slot_reserved [2][256];
    int          chunk_number [2];
    int          generated_lines [2];
    bit          generate_stop;

    function void clear_reservations();
      for (int dir = 0; dir < 2; dir++) begin
        for (int slot = 0; slot < 256; slot++) begin
          slot_reserved[dir][slot] = 1'b0;
        end
        model.finished[dir].delete();
      end
    endfunction

    function void release_slots();
      logic [33:0] chunk;
      for (int dir = 0; dir < 2; dir++) begin
        while (model.finished[dir].size() != 0) begin
          chunk = model.finished[dir].pop_front();
          slot_reserved[dir][slot_of(chunk)] = 1'b0;
        end
      end
    endfunction

    // Consecutive chunks outside the window, skipping slots still in use
    function logic [33:0] reserve_chunk(int dir);
      logic [33:0] chunk;
      for (int tries = 0; tries < 512; tries++) begin
        chunk = coarse_chunk(dir, chunk_number[dir]);
        chunk_number[dir]++;
        if (!slot_reserved[dir][slot_of(chunk)]) begin
          slot_reserved[dir][slot_of(chunk)] = 1'b1;
          return chunk;
        end
      end
      bench_error("no free context slot for a new chunk");
      return chunk;
    endfunction

    task generate_stream(int dir, mix_t mix, int lines);
      int burst;
      generated_lines[dir] = 0;
      while (generated_lines[dir] < lines && !generate_stop) begin
        release_slots();
        if (beat_queue[dir].size() > 48) begin
          @(posedge vif.core_clk);
          continue;
        end
        if (random_chance(mix.coarse_percent)) begin
          if (dir == WRITE) begin
            job_write_chunk(reserve_chunk(dir), random_chance(mix.shuffle_percent), mix.gap_percent);
          end else begin
            job_read_chunk(reserve_chunk(dir), random_chance(mix.shuffle_percent), mix.gap_percent);
          end
          generated_lines[dir] += 64;
        end else begin
          burst = 1 + random_below(4);
          for (int i = 0; i < burst; i++) begin
            if (dir == WRITE) begin
              job_write_fine(random_fine_addr(), random_chance(mix.partial_percent),
                             random_chance(mix.gap_percent) ? random_below(4) : 0);
            end else begin
              job_read_fine(random_fine_addr(), 1'b0, random_chance(mix.gap_percent) ? random_below(4) : 0);
            end
          end
          generated_lines[dir] += burst;
        end
      end
    endtask

    task run_traffic(mix_t write_mix, mix_t read_mix, int write_lines, int read_lines);
      generate_stop = 1'b0;
      fork
        generate_stream(WRITE, write_mix, write_lines);
        generate_stream(READ, read_mix, read_lines);
      join
    endtask

    // ========================================================================
    // Finish
    // ========================================================================

    task finish_bench();
      if (model.outstanding() != 0) begin
        bench_error($sformatf("%0d results owed at the end", model.outstanding()));
      end
      $display("%s: %0d/%0d lines taken, %0d/%0d results, %0d APB accesses (longest %0d mgmt_clk cycles)",
               test_name, lines_taken[0], lines_taken[1], results_taken[0], results_taken[1], apb_accesses,
               apb_longest);
      if (trace) begin
        for (int dir = 0; dir < 2; dir++) begin
          for (int kind = 0; kind < 2; kind++) begin
            $display("%s: %s %s results by status %p", test_name, dir == WRITE ? "mac_" : "vfy_",
                     kind ? "chunk" : "line", model.status_seen[dir][kind]);
          end
        end
      end
      if (error_count != 0) begin
        $display("%s: %0d errors", test_name, error_count);
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    // ========================================================================
    // Directed stimulus
    // ========================================================================

    line_t       plan_lines [64];
    logic [63:0] plan_pads [64];
    logic [63:0] plan_mac;

    // One coarse chunk's lines and pads, with its chunk MAC
    function void plan_chunk(logic [33:0] chunk, bit shuffle);
      int order [64];
      int swap;
      int other;
      for (int j = 0; j < 64; j++) begin
        order[j] = j;
      end
      if (shuffle) begin
        for (int j = 63; j > 0; j--) begin
          other        = random_below(j + 1);
          swap         = order[j];
          order[j]     = order[other];
          order[other] = swap;
        end
      end
      plan_mac = '0;
      for (int k = 0; k < 64; k++) begin
        plan_lines[k] = new_line({chunk, 6'(order[k])}, key_slot, 1'b0);
        plan_pads[k]  = random64();
        plan_mac     ^= contribution(plan_lines[k], plan_pads[k]);
      end
    endfunction

    function void queue_plan(int dir, int first, int count);
      for (int k = first; k < first + count; k++) begin
        queue_line(dir, plan_lines[k], 0);
        queue_pad(dir, plan_lines[k].addr, plan_pads[k]);
      end
    endfunction

    function void job_malformed(int dir, logic [39:0] addr, int beats, bit fine_read);
      line_t line;
      line = new_line(addr, key_slot, 1'b0);
      queue_beats(dir, line, beats, 0);
      queue_pad(dir, addr, random64());
      if (fine_read) begin
        queue_expected(1'b0, 1'b0, addr, random64());
      end
    endfunction

    function void job_write_line(logic [39:0] addr, logic key_id, logic partial, logic [39:0] pad_addr_used);
      line_t line;
      line = new_line(addr, key_id, partial);
      queue_line(WRITE, line, 0);
      queue_pad(WRITE, pad_addr_used, random64());
    endfunction

    function void job_read_line(logic [39:0] addr, logic key_id, logic [39:0] pad_addr_used,
                                          bit fine, logic [39:0] expected_addr);
      line_t       line;
      logic [63:0] pad;
      line = new_line(addr, key_id, 1'b0);
      pad  = random64();
      queue_line(READ, line, 0);
      queue_pad(READ, pad_addr_used, pad);
      if (fine) begin
        queue_expected(1'b0, 1'b0, expected_addr, fine_mac(line, pad));
      end
    endfunction

    function logic [33:0] same_slot(logic [33:0] chunk);
      return chunk ^ 34'h101;
    endfunction

    // Results of one direction owed and nothing of it queued
    task wait_direction(int dir, int limit, string what);
      int cycles;
      cycles = 0;
      while (beat_queue[dir].size() != 0 || beat_offering[dir] || model.pending_lines[dir].size() != 0 ||
             model.expected[dir].size() != 0) begin
        @(posedge vif.core_clk);
        cycles++;
        if (cycles > limit) begin
          bench_error($sformatf("%s: %s results still owed after %0d cycles", what, dir == WRITE ? "write" : "read",
                                cycles));
          finish_bench();
        end
      end
    endtask

    // Until no result has come for a while, for cases where the model is held
    task wait_results_settle(int quiet);
      longint seen;
      longint start;
      int     still;
      still = 0;
      seen  = results_taken[0] + results_taken[1];
      start = core_edges;
      while (still < quiet || beat_queue[0].size() != 0 || beat_queue[1].size() != 0 || beat_offering[0] ||
             beat_offering[1]) begin
        @(posedge vif.core_clk);
        check_overdue(start, 20000, "results settling");
        still++;
        if (results_taken[0] + results_taken[1] != seen) begin
          seen  = results_taken[0] + results_taken[1];
          still = 0;
        end
      end
    endtask

    function int owed_lines(int dir);
      int count;
      count = 0;
      foreach (model.expected[dir][i]) begin
        if (model.expected[dir][i].kind == 1'b0) begin
          count++;
        end
      end
      return count;
    endfunction

    function void require_status(int dir, logic kind, logic [2:0] status);
      if (model.status_seen[dir][kind][status] == 0) begin
        bench_error($sformatf("no %s %s result with status %s", dir == WRITE ? "mac_" : "vfy_",
                              kind ? "chunk" : "line", status_name(status)));
      end
    endfunction

    // ========================================================================
    // Run: sustained workload
    // ========================================================================

    task run_workload();
      mix_t    write_mix;
      mix_t    read_mix;
      longint  start_lines;
      longint  window_lines;
      realtime start_time;
      realtime end_time;
      real     rate;
      int      window;
      bring_up();
      write_mix = '{coarse_percent: 5, partial_percent: 15, gap_percent: 0, shuffle_percent: 25};
      read_mix  = '{coarse_percent: 5, partial_percent: 0, gap_percent: 0, shuffle_percent: 25};
      window    = 6000;
      void'($value$plusargs("window=%d", window));
      fork
        run_traffic(write_mix, read_mix, 1000000, 1000000);
        begin
          wait_core(800);
          start_lines = lines_taken[0] + lines_taken[1];
          start_time  = $realtime;
          wait_core(window);
          end_time      = $realtime;
          window_lines  = lines_taken[0] + lines_taken[1] - start_lines;
          generate_stop = 1'b1;
        end
      join
      wait_idle("workload");
      rate = window_lines * 64.0 / (end_time - start_time);
      $display("workload: %0d lines in %0d core_clk cycles, %0.4f lines per cycle", window_lines, window,
               window_lines / real'(window));
      $display("FIGURE workload_start_ns %0.1f", start_time);
      $display("FIGURE workload_end_ns %0.1f", end_time);
      $display("FIGURE gbytes_per_s %0.3f", rate);
    endtask

    // ========================================================================
    // Run: sustained coarse reads
    // ========================================================================

    task run_coarse_reads();
      mix_t    idle_mix;
      mix_t    coarse_mix;
      longint  start_lines;
      longint  start_edge;
      int      chunks;
      real     rate;
      real     rate_alone;
      bring_up();
      idle_mix   = '{coarse_percent: 0, partial_percent: 0, gap_percent: 0, shuffle_percent: 0};
      coarse_mix = '{coarse_percent: 100, partial_percent: 0, gap_percent: 0, shuffle_percent: 50};
      chunks     = 16;

      // Line rate of coarse reads alone
      fork
        run_traffic(idle_mix, coarse_mix, 0, chunks * 64);
        begin
          wait_core(600);
          start_lines = lines_taken[READ];
          start_edge  = core_edges;
        end
      join
      wait_direction(READ, 5000, "coarse reads");
      rate_alone = (lines_taken[READ] - start_lines) / real'(last_line_edge[READ] - start_edge);
      wait_idle("coarse reads");
      $display("r1_coarse_reads: %0d chunks, read line rate %0.4f lines per cycle (%0.3f GB/s)", chunks, rate_alone,
               rate_alone * 64.0 / period_ns);

      // Sweep steps every cycle compete with lines and expected MACs for the
      // context queue, and age 15 closes nothing that completes. A step waits
      // in almost every cycle and holds line starts for one slot in every
      // eight cycles, so each direction's rate falls by more than an eighth.
      reg_write(REG_SWEEP_AGE, 32'd15);
      reg_write(REG_SWEEP_INTERVAL, 32'd1);
      for (int dir = 1; dir >= 0; dir--) begin
        start_lines = lines_taken[dir];
        start_edge  = core_edges;
        if (dir == WRITE) begin
          run_traffic(coarse_mix, idle_mix, 8 * 64, 0);
        end else begin
          run_traffic(idle_mix, coarse_mix, 0, 8 * 64);
        end
        wait_direction(dir, 5000, "coarse lines with sweep steps");
        rate = (lines_taken[dir] - start_lines) / real'(last_line_edge[dir] - start_edge);
        $display("r1_coarse_reads: 8 %s chunks with a sweep step every cycle, %0.4f lines per cycle",
                 dir == WRITE ? "write" : "read", rate);
        if (rate > 0.875 * rate_alone) begin
          bench_error($sformatf("%s lines kept %0.4f lines per cycle with a sweep step waiting, no hold seen",
                                dir == WRITE ? "write" : "read", rate));
        end
      end
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      wait_idle("coarse lines with sweep steps");

      chunks += 8;
      if (model.status_seen[READ][1][STATUS_OK] != chunks || model.results_seen[READ] != chunks) begin
        bench_error($sformatf("%0d chunks read, %0d verified ok, %0d results", chunks,
                              model.status_seen[READ][1][STATUS_OK], model.results_seen[READ]));
      end
      if (model.status_seen[WRITE][1][STATUS_OK] != 8 || model.results_seen[WRITE] != 8) begin
        bench_error($sformatf("8 chunks written behind sweep steps, %0d ok, %0d results",
                              model.status_seen[WRITE][1][STATUS_OK], model.results_seen[WRITE]));
      end
    endtask

    // ========================================================================
    // Run: expected chunk MAC order
    // ========================================================================

    task run_expected_order();
      logic [33:0] chunk;
      longint      taken;
      longint      start;
      bring_up();

      // Before the first line
      chunk = coarse_chunk(READ, 1);
      plan_chunk(chunk, 1'b1);
      taken = expected_taken;
      start = core_edges;
      queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
      while (expected_taken == taken) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "expected MAC before the first line");
      end
      wait_core(20);
      queue_plan(READ, 0, 64);
      wait_quiet(5000, "expected MAC before the first line");

      // Between lines
      chunk = coarse_chunk(READ, 2);
      plan_chunk(chunk, 1'b1);
      queue_plan(READ, 0, 32);
      wait_quiet(5000, "first half");
      queue_expected(1'b1, key_slot, {chunk, 6'd17}, plan_mac);
      wait_core(30);
      queue_plan(READ, 32, 32);
      wait_quiet(5000, "expected MAC between lines");

      // After the last line
      chunk = coarse_chunk(READ, 3);
      plan_chunk(chunk, 1'b0);
      queue_plan(READ, 0, 64);
      wait_quiet(5000, "lines before the expected MAC");
      queue_expected(1'b1, key_slot, {chunk, 6'd63}, plan_mac);
      wait_quiet(5000, "expected MAC after the last line");

      // Wrong chunk MAC
      chunk = coarse_chunk(READ, 4);
      plan_chunk(chunk, 1'b1);
      queue_plan(READ, 0, 64);
      queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac ^ 64'h0000_0100_0000_0000);
      wait_quiet(5000, "wrong expected MAC");

      // Second chunk MAC for one open context
      chunk = coarse_chunk(READ, 5);
      plan_chunk(chunk, 1'b0);
      queue_plan(READ, 0, 8);
      queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
      wait_quiet(5000, "first expected MAC");
      queue_expected(1'b1, key_slot, {chunk, 6'd1}, random64());
      wait_quiet(5000, "duplicate expected MAC");
      queue_plan(READ, 8, 56);
      wait_quiet(5000, "chunk after a duplicate expected MAC");

      // Chunk MAC under the wrong key slot
      chunk = coarse_chunk(READ, 6);
      plan_chunk(chunk, 1'b1);
      queue_expected(1'b1, !key_slot, {chunk, 6'd0}, plan_mac);
      wait_quiet(5000, "expected MAC with the wrong key");
      queue_plan(READ, 0, 64);
      queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
      wait_quiet(5000, "chunk after a refused expected MAC");

      // A write chunk and fine lines alongside
      job_write_chunk(coarse_chunk(WRITE, 1), 1'b1, 0);
      job_read_fine(random_fine_addr(), 1'b0, 0);
      job_write_fine(random_fine_addr(), 1'b0, 0);
      wait_idle("expected order");

      require_status(READ, 1'b1, STATUS_OK);
      require_status(READ, 1'b1, STATUS_MISMATCH);
      require_status(READ, 1'b1, STATUS_DUPLICATE);
      require_status(READ, 1'b1, STATUS_KEY);
      if (model.status_seen[READ][1][STATUS_OK] != 5) begin
        bench_error($sformatf("%0d read chunks passed, 5 expected", model.status_seen[READ][1][STATUS_OK]));
      end
    endtask

    // ========================================================================
    // Run: aligned buffers
    // ========================================================================

    // Two chunks written or read line by line in turn
    task interleave_pair(int dir, logic [33:0] first, logic [33:0] second);
      line_t       line;
      logic [63:0] pad;
      logic [63:0] mac [2];
      logic [33:0] chunk [2];
      chunk[0] = first;
      chunk[1] = second;
      mac[0]   = '0;
      mac[1]   = '0;
      for (int j = 0; j < 64; j++) begin
        for (int c = 0; c < 2; c++) begin
          line    = new_line({chunk[c], 6'(j)}, key_slot, 1'b0);
          pad     = random64();
          mac[c] ^= contribution(line, pad);
          queue_line(dir, line, 0);
          queue_pad(dir, line.addr, pad);
        end
      end
      if (dir == READ) begin
        queue_expected(1'b1, key_slot, {chunk[0], 6'd0}, mac[0]);
        queue_expected(1'b1, key_slot, {chunk[1], 6'd0}, mac[1]);
      end
    endtask

    // Operations two cycles behind the one that opened their slot. The
    // chunks follow each other on one slot, which keeps the words that the
    // previous chunk left, so an operation that misses the store bypass
    // reads a stale accumulator and bitmap.
    task open_behind(logic [33:0] base);
      logic [33:0] chunk;
      int          done [2];
      done[WRITE] = model.status_seen[WRITE][1][STATUS_OK];
      done[READ]  = model.status_seen[READ][1][STATUS_OK];

      // Expected chunk MAC offered around the first read line
      for (int offset = BEHIND_FIRST; offset <= BEHIND_LAST; offset++) begin
        chunk = (offset & 1) != 0 ? base : same_slot(base);
        plan_chunk(chunk, 1'b0);
        if (offset < 0) begin
          queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
          wait_core(-offset);
          queue_plan(READ, 0, 64);
        end else begin
          queue_plan(READ, 0, 64);
          wait_core(offset);
          queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
        end
        wait_quiet(2000, "expected MAC around the opening line");
      end

      // With three lanes, two lines of one direction reach the context
      // pipeline three cycles apart. A map write check that issues just
      // ahead of the first line delays it by one cycle, so that the second
      // line follows two cycles behind it. The offsets cover the check.
      reg_write(REG_MAP_INDEX, 32'd5);
      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
        chunk = (offset & 1) != 0 ? base : same_slot(base);
        plan_chunk(chunk, 1'b0);
        fork
          reg_write(REG_MAP_CLASS, 32'd0);
          begin
            while (apb_state != APB_SETUP) begin
              #0.1;
            end
            wait_core(offset);
            queue_plan(WRITE, 0, 64);
          end
        join
        wait_quiet(2000, "write lines behind a map write check");
      end

      if (model.status_seen[READ][1][STATUS_OK] - done[READ] != BEHIND_LAST - BEHIND_FIRST + 1 ||
          model.status_seen[WRITE][1][STATUS_OK] - done[WRITE] != RACE_LAST - RACE_FIRST + 1) begin
        bench_error("a chunk opened two cycles ahead of its next operation did not complete ok");
      end
    endtask

    task run_aligned_buffers();
      logic [33:0] base;
      logic [33:0] chunk;
      logic [33:0] other;
      bring_up();

      // Buffers 2 MB apart, then 1 GB apart
      base = coarse_chunk(2, 0);
      // Expected chunk MACs open read contexts early, so each pair finishes
      // before the next one starts.
      for (int i = 0; i < 6; i++) begin
        interleave_pair(WRITE, base + 34'(i), base + 34'(512 + i));
        interleave_pair(READ, base + 34'(i), base + 34'(512 + i));
        wait_quiet(5000, "buffers 2 MB apart");
      end
      for (int i = 0; i < 4; i++) begin
        interleave_pair(WRITE, base + 34'(64 + i), base + 34'(64 + i) + 34'(1 << 18));
      end
      wait_quiet(20000, "buffers 1 GB apart");
      if (model.status_seen[WRITE][0][STATUS_CONFLICT] != 0 || model.status_seen[READ][0][STATUS_CONFLICT] != 0) begin
        bench_error("conflict between aligned buffers");
      end
      if (model.status_seen[WRITE][1][STATUS_OK] != 20 || model.status_seen[READ][1][STATUS_OK] != 12) begin
        bench_error($sformatf("%0d write and %0d read aligned chunks completed, 20 and 12 expected (read mismatch %0d)",
                              model.status_seen[WRITE][1][STATUS_OK], model.status_seen[READ][1][STATUS_OK],
                              model.status_seen[READ][1][STATUS_MISMATCH]));
      end

      // Every slot address bit in both memory halves
      // Each pair alternates halves, so no line of a chunk merges through the
      // store bypass and every accumulator and bitmap word is read back.
      base = coarse_chunk(6, 0);
      for (int b = 0; b < 7; b++) begin
        chunk = base + 34'(slot_of(base) ^ (8'd1 << b));
        other = base + 34'(slot_of(base) ^ (8'h80 | (8'd1 << b)));
        interleave_pair(WRITE, chunk, other);
        interleave_pair(READ, chunk, other);
        wait_quiet(5000, "slot address bits");
      end
      if (model.status_seen[WRITE][1][STATUS_OK] != 34 || model.status_seen[READ][1][STATUS_OK] != 26) begin
        bench_error($sformatf("%0d write and %0d read chunks completed over the slot address bits, 34 and 26 expected",
                              model.status_seen[WRITE][1][STATUS_OK], model.status_seen[READ][1][STATUS_OK]));
      end

      // Two chunks on one slot
      chunk = coarse_chunk(3, 5);
      other = same_slot(chunk);
      if (slot_of(chunk) != slot_of(other)) begin
        bench_error("bench: chunks meant to share a slot do not");
      end
      plan_chunk(chunk, 1'b0);
      queue_plan(WRITE, 0, 10);
      wait_quiet(5000, "first chunk open");
      plan_chunk(other, 1'b0);
      queue_plan(WRITE, 0, 5);
      wait_quiet(5000, "second chunk refused");
      plan_chunk(chunk, 1'b0);
      queue_plan(WRITE, 10, 54);
      wait_quiet(5000, "first chunk completes");
      job_write_chunk(other, 1'b1, 0);
      wait_idle("second chunk after the first");
      if (model.status_seen[WRITE][0][STATUS_CONFLICT] != 5) begin
        bench_error("the chunk on a busy slot did not give 5 conflicts");
      end

      // Operations two cycles behind the opener of their slot
      open_behind(coarse_chunk(3, 9));
      wait_idle("operations behind the opener");
    endtask

    // ========================================================================
    // Run: latency against known answers
    // ========================================================================

    logic [63:0] kat [0:1023];

    function bit kat_load(string name);
      int handle;
      handle = $fopen({"tests/cases/", name}, "r");
      if (handle == 0) begin
        bench_error({"known-answer file missing: tests/cases/", name});
        return 1'b0;
      end
      $fclose(handle);
      for (int i = 0; i < 1024; i++) begin
        kat[i] = '0;
      end
      $readmemh({"tests/cases/", name}, kat);
      return 1'b1;
    endfunction

    function line_t kat_line(int base, bit with_addr);
      line_t line;
      line.addr    = with_addr ? kat[base][39:0] : '0;
      line.key_id  = key_slot;
      line.partial = 1'b0;
      line.beats   = 2;
      for (int i = 0; i < 8; i++) begin
        line.words[i] = kat[base + (with_addr ? 1 : 0) + i];
      end
      return line;
    endfunction

    // One line with its pad (and expected line MAC) taken before its first beat
    task lone_line(int dir, line_t line, logic [63:0] pad, bit with_expected, logic [63:0] expected_mac);
      longint pads_before;
      longint expected_before;
      longint start;
      pads_before     = pads_taken[dir];
      expected_before = expected_taken;
      start           = core_edges;
      queue_pad(dir, line.addr, pad);
      if (with_expected) begin
        queue_expected(1'b0, 1'b0, line.addr, expected_mac);
      end
      while (pads_taken[dir] == pads_before || (with_expected && expected_taken == expected_before)) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "pad of a lone line");
      end
      wait_core(2);
      queue_line(dir, line, 0);
      wait_quiet(200, "lone line");
      wait_core(2);
    endtask

    task run_latency();
      line_t       line;
      int          count;
      logic [39:0] addr;
      logic [33:0] chunk;
      power_on();
      reg_check(REG_ID);
      key_slot = 1'b0;

      // Powers from the reference model
      if (!kat_load("keys.hex")) begin
        return;
      end
      derive_powers(kat[0]);
      for (int i = 0; i < 8; i++) begin
        if (word_powers[i] !== kat[1 + i]) begin
          bench_error($sformatf("bench word power K^%0d differs from keys.hex", i + 1));
        end
        word_powers[i] = kat[1 + i];
      end
      for (int j = 0; j < 64; j++) begin
        if (position_powers[j] !== kat[9 + j]) begin
          bench_error($sformatf("bench position power P_%0d differs from keys.hex", j));
        end
        position_powers[j] = kat[9 + j];
      end

      // Map of the vectors' chunks
      if (!kat_load("fine_lines.hex")) begin
        return;
      end
      addr = kat[1][39:0];
      reg_write(REG_MAP_BASE, {12'b0, addr[39:20]});
      reg_write(REG_MAP_DEFAULT, 32'd1);
      count = int'(kat[0]);
      for (int v = 0; v < count; v++) begin
        addr = kat[1 + 11 * v][39:0];
        if (addr[39:20] == model.map_base && !model.map_known[addr[19:6]]) begin
          load_map_entry(addr[19:6], 2'd0);
        end
      end
      load_position_powers(1'b0);
      load_word_powers();
      reg_write(REG_KEY_CTRL, 32'd0);
      set_enable(1'b1);
      model.check_latency = 1'b1;

      // Fine lines: write MAC, then the same line read back
      for (int v = 0; v < count; v++) begin
        line = kat_line(1 + 11 * v, 1'b1);
        if (!model.map_known[line.addr[19:6]] && line.addr[39:20] == model.map_base) begin
          bench_error("known-answer line outside the mapped window");
        end
        if (fine_mac(line, kat[10 + 11 * v]) !== kat[11 + 11 * v]) begin
          bench_error($sformatf("bench line MAC of vector %0d differs from fine_lines.hex", v));
        end
        lone_line(WRITE, line, kat[10 + 11 * v], 1'b0, '0);
        if (last_result[WRITE].data !== kat[11 + 11 * v] || last_result[WRITE].status !== STATUS_OK) begin
          bench_error($sformatf("line MAC of vector %0d is %016h, fine_lines.hex has %016h", v,
                                last_result[WRITE].data, kat[11 + 11 * v]));
        end
        lone_line(READ, line, kat[10 + 11 * v], 1'b1, kat[11 + 11 * v]);
        if (last_result[READ].status !== STATUS_OK) begin
          bench_error($sformatf("verify of vector %0d gave %s", v, status_name(last_result[READ].status)));
        end
      end
      addr = kat[1][39:0];

      // Line hashes through lines with a zero pad
      if (!kat_load("line_hash.hex")) begin
        return;
      end
      count = int'(kat[0]);
      for (int v = 0; v < count; v++) begin
        line      = kat_line(1 + 9 * v, 1'b0);
        line.addr = {addr[39:6], 6'(v)};
        if (hash_of(line) !== kat[9 + 9 * v]) begin
          bench_error($sformatf("bench line hash of vector %0d differs from line_hash.hex", v));
        end
        lone_line(WRITE, line, '0, 1'b0, '0);
        if (last_result[WRITE].data !== {8'h0, kat[9 + 9 * v][55:0]}) begin
          bench_error($sformatf("hash vector %0d gave MAC %016h, expected %016h", v, last_result[WRITE].data,
                                {8'h0, kat[9 + 9 * v][55:0]}));
        end
      end

      // Write chunk, one line at a time
      if (!kat_load("coarse_chunk.hex")) begin
        return;
      end
      chunk = kat[0][39:6];
      if (chunk[33:14] == model.map_base) begin
        load_map_entry(chunk[13:0], 2'd1);
      end
      for (int k = 0; k < 64; k++) begin
        lone_line(WRITE, kat_line(10 * k, 1'b1), kat[9 + 10 * k], 1'b0, '0);
      end
      if (last_result[WRITE].kind !== 1'b1 || last_result[WRITE].data !== kat[640]) begin
        bench_error($sformatf("chunk MAC %016h, coarse_chunk.hex has %016h", last_result[WRITE].data, kat[640]));
      end

      // Read chunk, expected MAC after the last line
      if (!kat_load("read_chunk.hex")) begin
        return;
      end
      chunk = kat[0][39:6];
      if (chunk[33:14] == model.map_base) begin
        load_map_entry(chunk[13:0], 2'd1);
      end
      for (int k = 0; k < 64; k++) begin
        lone_line(READ, kat_line(10 * k, 1'b1), kat[9 + 10 * k], 1'b0, '0);
      end
      queue_expected(1'b1, key_slot, {chunk, 6'd0}, kat[640]);
      wait_quiet(200, "read chunk verify");
      if (last_result[READ].kind !== 1'b1 || last_result[READ].status !== kat[641][2:0]) begin
        bench_error($sformatf("read chunk gave %s, read_chunk.hex has %s", status_name(last_result[READ].status),
                              status_name(kat[641][2:0])));
      end
      wait_idle("known answers");
    endtask

    // ========================================================================
    // Run: every status code
    // ========================================================================

    task run_status_codes();
      logic [33:0] chunk;
      logic [33:0] other;
      logic [39:0] addr;
      int          chunks_ok [2];
      int          keys_refused;
      bring_up();

      // ok
      job_write_fine(random_fine_addr(), 1'b0, 0);
      job_read_fine(random_fine_addr(), 1'b0, 0);
      job_write_chunk(coarse_chunk(WRITE, 1), 1'b1, 0);
      job_read_chunk(coarse_chunk(READ, 1), 1'b1, 0);
      wait_quiet(5000, "ok");

      // mismatch
      job_read_fine(random_fine_addr(), 1'b1, 0);
      plan_chunk(coarse_chunk(READ, 2), 1'b1);
      plan_lines[40].words[3] ^= 64'h10;
      queue_plan(READ, 0, 64);
      queue_expected(1'b1, key_slot, {coarse_chunk(READ, 2), 6'd0}, plan_mac);
      wait_quiet(5000, "mismatch");

      // key
      addr = random_fine_addr();
      job_write_line(addr, !key_slot, 1'b0, addr);
      addr = random_fine_addr();
      job_read_line(addr, !key_slot, addr, 1'b1, addr);
      addr = {coarse_chunk(WRITE, 3), 6'd9};
      job_write_line(addr, !key_slot, 1'b0, addr);
      addr = {coarse_chunk(READ, 3), 6'd9};
      job_read_line(addr, !key_slot, addr, 1'b0, addr);
      queue_expected(1'b1, !key_slot, {coarse_chunk(READ, 3), 6'd0}, random64());
      job_write_fine(random_fine_addr(), 1'b0, 0);
      job_read_fine(random_fine_addr(), 1'b0, 0);
      wait_quiet(5000, "key");

      // conflict
      chunk = coarse_chunk(WRITE, 4);
      other = same_slot(chunk);
      plan_chunk(chunk, 1'b0);
      queue_plan(WRITE, 0, 3);
      queue_plan(READ, 0, 3);
      wait_quiet(5000, "contexts open");
      plan_chunk(other, 1'b0);
      queue_plan(WRITE, 0, 2);
      queue_plan(READ, 0, 2);
      queue_expected(1'b1, key_slot, {other, 6'd0}, random64());
      wait_quiet(5000, "conflict");
      plan_chunk(chunk, 1'b0);
      queue_plan(WRITE, 3, 61);
      wait_quiet(5000, "write context completes");

      // duplicate
      chunk = coarse_chunk(WRITE, 5);
      plan_chunk(chunk, 1'b0);
      queue_plan(WRITE, 0, 6);
      queue_plan(WRITE, 2, 1);
      wait_quiet(5000, "duplicate write line");
      chunk = coarse_chunk(WRITE, 4);
      plan_chunk(chunk, 1'b0);
      queue_plan(READ, 2, 1);
      queue_expected(1'b1, key_slot, {chunk, 6'd0}, random64());
      wait_quiet(5000, "duplicate read line");
      queue_expected(1'b1, key_slot, {chunk, 6'd0}, random64());
      wait_quiet(5000, "duplicate expected MAC");
      queue_plan(READ, 3, 61);
      wait_quiet(5000, "read context with a stray MAC completes");

      // incomplete: malformed lines, each followed by a good one
      for (int beats = 1; beats <= 5; beats += 2) begin
        job_malformed(WRITE, random_fine_addr(), beats, 1'b0);
        job_write_fine(random_fine_addr(), 1'b0, 0);
        job_malformed(WRITE, {coarse_chunk(WRITE, 6), 6'(beats)}, beats, 1'b0);
        job_write_fine(random_fine_addr(), 1'b1, 0);
        job_malformed(READ, random_fine_addr(), beats, 1'b1);
        job_read_fine(random_fine_addr(), 1'b0, 0);
        job_malformed(READ, {coarse_chunk(READ, 6), 6'(beats)}, beats, 1'b0);
        job_read_fine(random_fine_addr(), 1'b0, 0);
      end
      wait_quiet(5000, "malformed lines");

      // pad
      addr = random_fine_addr();
      job_write_line(addr, key_slot, 1'b0, addr ^ 40'h40);
      job_write_fine(random_fine_addr(), 1'b0, 0);
      addr = random_fine_addr();
      job_read_line(addr, key_slot, addr ^ 40'h1, 1'b1, addr);
      job_read_fine(random_fine_addr(), 1'b0, 0);
      addr = {coarse_chunk(WRITE, 7), 6'd3};
      job_write_line(addr, key_slot, 1'b0, addr ^ 40'h8000_0000);
      wait_quiet(5000, "pad");

      // expected
      addr = random_fine_addr();
      job_read_line(addr, key_slot, addr, 1'b1, addr ^ 40'h2);
      job_read_fine(random_fine_addr(), 1'b0, 0);
      wait_idle("status codes");

      // Active slot 1 with its own position powers
      // Slot 1 is loaded from another key than slot 0, so a chunk weighted
      // with slot 0's position powers gives a wrong MAC.
      chunks_ok[WRITE] = model.status_seen[WRITE][1][STATUS_OK];
      chunks_ok[READ]  = model.status_seen[READ][1][STATUS_OK];
      keys_refused     = model.status_seen[WRITE][0][STATUS_KEY];
      derive_powers(random64() | 64'd1);
      load_word_powers();
      load_position_powers(1'b1);
      reg_write(REG_KEY_CTRL, 32'd1);
      key_slot = 1'b1;
      job_write_chunk(coarse_chunk(WRITE, 80), 1'b1, 0);
      job_read_chunk(coarse_chunk(READ, 80), 1'b1, 0);
      addr = random_fine_addr();
      job_write_line(addr, 1'b0, 1'b0, addr);
      job_write_fine(random_fine_addr(), 1'b0, 0);
      job_read_fine(random_fine_addr(), 1'b0, 0);
      wait_idle("active slot 1");
      if (model.status_seen[WRITE][1][STATUS_OK] != chunks_ok[WRITE] + 1 ||
          model.status_seen[READ][1][STATUS_OK] != chunks_ok[READ] + 1 ||
          model.status_seen[WRITE][0][STATUS_KEY] != keys_refused + 1) begin
        bench_error("slot 1 active: one write chunk, one read chunk and one refused slot 0 line expected");
      end

      require_status(WRITE, 1'b0, STATUS_OK);
      require_status(WRITE, 1'b1, STATUS_OK);
      require_status(WRITE, 1'b0, STATUS_KEY);
      require_status(WRITE, 1'b0, STATUS_CONFLICT);
      require_status(WRITE, 1'b0, STATUS_DUPLICATE);
      require_status(WRITE, 1'b1, STATUS_INCOMPLETE);
      require_status(WRITE, 1'b0, STATUS_INCOMPLETE);
      require_status(WRITE, 1'b0, STATUS_PAD);
      require_status(READ, 1'b0, STATUS_OK);
      require_status(READ, 1'b1, STATUS_OK);
      require_status(READ, 1'b0, STATUS_MISMATCH);
      require_status(READ, 1'b1, STATUS_MISMATCH);
      require_status(READ, 1'b0, STATUS_KEY);
      require_status(READ, 1'b1, STATUS_KEY);
      require_status(READ, 1'b0, STATUS_CONFLICT);
      require_status(READ, 1'b1, STATUS_CONFLICT);
      require_status(READ, 1'b0, STATUS_DUPLICATE);
      require_status(READ, 1'b1, STATUS_DUPLICATE);
      require_status(READ, 1'b0, STATUS_INCOMPLETE);
      require_status(READ, 1'b0, STATUS_PAD);
      require_status(READ, 1'b0, STATUS_EXPECTED);
    endtask

    // ========================================================================
    // Run: abandoned chunks
    // ========================================================================

    // A write chunk one line short and a read chunk without its expected MAC
    // stay open until the sweep closes them, after between age - 1 and
    // age + 1 full sweeps.
    task close_abandoned(int age, int interval, int number);
      longint opened [2];
      longint closed [2];
      int     prior [2];
      longint start;
      int     epoch;
      reg_write(REG_SWEEP_AGE, 32'(age));
      reg_write(REG_SWEEP_INTERVAL, 32'(interval));
      model.sweep_on = 1'b1;
      wait_core(100);
      epoch    = 256 * interval;
      prior[0] = model.sweep_closed[0];
      prior[1] = model.sweep_closed[1];
      plan_chunk(coarse_chunk(WRITE, number), 1'b1);
      queue_plan(WRITE, 0, 63);
      plan_chunk(coarse_chunk(READ, number), 1'b1);
      queue_plan(READ, 0, 64);
      start = core_edges;
      opened[0] = 0;
      opened[1] = 0;
      closed[0] = 0;
      closed[1] = 0;
      while ((closed[0] == 0 || closed[1] == 0) && core_edges - start < 4000 + epoch * (age + 1)) begin
        @(posedge vif.core_clk);
        for (int dir = 0; dir < 2; dir++) begin
          if (opened[dir] == 0 && lines_taken[dir] != 0 && model.pending_lines[dir].size() == 0 &&
              model.chunk_open(dir, coarse_chunk(dir, number))) begin
            opened[dir] = core_edges;
          end
          if (closed[dir] == 0 && model.sweep_closed[dir] != prior[dir]) begin
            closed[dir] = core_edges;
          end
        end
      end
      for (int dir = 0; dir < 2; dir++) begin
        if (closed[dir] == 0) begin
          bench_error($sformatf("abandoned %s chunk not closed by the sweep at age %0d",
                                dir == WRITE ? "write" : "read", age));
        end else if (closed[dir] - opened[dir] < epoch * (age - 1) - 16 ||
                     closed[dir] - opened[dir] > epoch * (age + 1) + 64) begin
          bench_error($sformatf("abandoned %s chunk closed %0d cycles after it opened at age %0d, bound %0d to %0d",
                                dir == WRITE ? "write" : "read", closed[dir] - opened[dir], age,
                                epoch * (age - 1), epoch * (age + 1)));
        end else begin
          $display("r6_abandoned_chunks: %s chunk closed by the sweep at age %0d after %0d cycles",
                   dir == WRITE ? "write" : "read", age, closed[dir] - opened[dir]);
        end
      end
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      wait_core(20);
      model.sweep_on = 1'b0;
    endtask

    task run_abandoned_chunks();
      logic [33:0] chunk;
      int          prior [2];
      longint      start;
      longint      taken;
      bring_up();

      // Partial write into an open coarse chunk
      chunk = coarse_chunk(WRITE, 10);
      plan_chunk(chunk, 1'b1);
      queue_plan(WRITE, 0, 10);
      wait_quiet(5000, "chunk open before a partial write");
      job_write_fine({chunk, 6'd20}, 1'b1, 0);
      wait_quiet(5000, "partial write into a coarse chunk");
      job_write_chunk(chunk, 1'b0, 0);
      wait_quiet(5000, "chunk after a partial write");

      // Partial writes refused for key or pad leave the open chunk alone
      chunk = coarse_chunk(WRITE, 15);
      plan_chunk(chunk, 1'b1);
      queue_plan(WRITE, 0, 10);
      wait_quiet(5000, "chunk open before refused partial writes");
      job_write_line({chunk, 6'd30}, !key_slot, 1'b1, {chunk, 6'd30});
      job_write_line({chunk, 6'd31}, key_slot, 1'b1, {chunk, 6'd32});
      wait_quiet(5000, "refused partial writes");
      queue_plan(WRITE, 10, 54);
      wait_quiet(5000, "chunk after refused partial writes");

      // Line read twice
      chunk = coarse_chunk(READ, 10);
      plan_chunk(chunk, 1'b1);
      queue_plan(READ, 0, 20);
      queue_line(READ, plan_lines[5], 0);
      queue_pad(READ, plan_lines[5].addr, random64());
      queue_plan(READ, 20, 44);
      queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
      wait_quiet(5000, "line read twice");

      // Refused lines of a chunk with an open context: a write closes it, a read leaves it
      for (int refusal = 0; refusal < 3; refusal++) begin
        chunk = coarse_chunk(WRITE, 20 + refusal);
        plan_chunk(chunk, 1'b1);
        queue_plan(WRITE, 0, 8);
        queue_plan(READ, 0, 8);
        wait_quiet(5000, "contexts open before a refused line");
        case (refusal)
          0: begin
            job_malformed(WRITE, plan_lines[20].addr, 3, 1'b0);
            job_malformed(READ, plan_lines[20].addr, 1, 1'b0);
          end
          1: begin
            job_write_line(plan_lines[20].addr, !key_slot, 1'b0, plan_lines[20].addr);
            job_read_line(plan_lines[20].addr, !key_slot, plan_lines[20].addr, 1'b0, '0);
          end
          default: begin
            job_write_line(plan_lines[20].addr, key_slot, 1'b0, plan_lines[21].addr);
            job_read_line(plan_lines[20].addr, key_slot, plan_lines[21].addr, 1'b0, '0);
          end
        endcase
        wait_quiet(5000, "refused line");
        queue_plan(READ, 8, 56);
        queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
        wait_quiet(5000, "read context after a refused line");
      end

      // Duplicate write line, then a fresh context
      chunk = coarse_chunk(WRITE, 11);
      plan_chunk(chunk, 1'b0);
      queue_plan(WRITE, 0, 30);
      queue_plan(WRITE, 7, 1);
      wait_quiet(5000, "duplicate write line");
      job_write_chunk(chunk, 1'b1, 0);
      wait_quiet(5000, "fresh context after a duplicate");

      // Duplicate write line with both of its results held at the port
      chunk = coarse_chunk(WRITE, 16);
      plan_chunk(chunk, 1'b1);
      ready_mode[WRITE] = READY_LOW;
      taken = lines_taken[WRITE];
      queue_plan(WRITE, 0, 12);
      queue_plan(WRITE, 3, 1);
      job_write_fine(random_fine_addr(), 1'b0, 0);
      wait_lines(WRITE, taken + 14, 2000, "lines ahead of a stalled duplicate");
      wait_core(30);
      ready_mode[WRITE] = READY_TOGGLE;
      wait_quiet(5000, "duplicate write line behind a stalled port");
      ready_mode[WRITE] = READY_HIGH;

      // Abandoned chunks closed by the sweep
      close_abandoned(2, 4, 12);
      close_abandoned(4, 4, 13);
      wait_idle("abandoned chunks");

      // Contexts left open by a disable, closed by the sweep while disabled
      plan_chunk(coarse_chunk(WRITE, 14), 1'b1);
      queue_plan(WRITE, 0, 40);
      plan_chunk(coarse_chunk(READ, 14), 1'b1);
      queue_plan(READ, 0, 40);
      wait_quiet(5000, "contexts open before a disable");
      set_enable(1'b0);
      wait_core(200);
      if (!model.chunk_open(WRITE, coarse_chunk(WRITE, 14)) || !model.chunk_open(READ, coarse_chunk(READ, 14))) begin
        bench_error("contexts closed by a disable");
      end
      prior[0] = model.sweep_closed[0];
      prior[1] = model.sweep_closed[1];
      reg_write(REG_SWEEP_AGE, 32'd1);
      reg_write(REG_SWEEP_INTERVAL, 32'd4);
      model.sweep_on = 1'b1;
      start = core_edges;
      while (model.sweep_closed[0] == prior[0] || model.sweep_closed[1] == prior[1]) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2 * 256 * 4 + 200, "sweep while disabled");
      end
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      wait_core(20);
      model.sweep_on = 1'b0;
      wait_idle("sweep while disabled");
      set_enable(1'b1);

      require_status(WRITE, 1'b1, STATUS_INCOMPLETE);
      require_status(WRITE, 1'b0, STATUS_DUPLICATE);
      require_status(READ, 1'b0, STATUS_DUPLICATE);
    endtask

    // ========================================================================
    // Run: APB against resets
    // ========================================================================

    int          sweep_interval_value;

    // Read a register whose last write may or may not have landed
    task resolve_register(logic [11:0] addr, logic [31:0] older, logic [31:0] newer);
      logic [31:0] value;
      bit          error;
      bit          dropped;
      apb_access(1'b0, addr, '0, value, error, dropped);
      if (error || (value !== older && value !== newer)) begin
        bench_error($sformatf("register %03h reads %08h after an interrupted write, expected %08h or %08h", addr,
                              value, older, newer));
      end
      void'(model.write_register(addr, value));
    endtask

    // Starts an access without waiting for it
    function void apb_issue(bit write, logic [11:0] addr, logic [31:0] data);
      apb_request_write    = write;
      apb_request_addr     = addr;
      apb_request_data     = data;
      apb_response_dropped = 1'b0;
      apb_response_error   = 1'b0;
      apb_response_data    = '0;
      apb_unbounded        = 1'b0;
      apb_request          = 1'b1;
    endfunction

    function logic [39:0] stray_addr();
      return {20'hF_F000 | 20'(random_below(16)), 20'(random64())};
    endfunction

    // One APB access with a reset asserted a given time after its setup phase,
    // and an access set up in the first mgmt_clk cycle after the release
    task reset_during_access(bit core, bit mgmt, bit write, real offset_ns);
      logic [31:0] value;
      logic [31:0] older;
      logic [31:0] newer;
      logic [31:0] want;
      logic [31:0] known;
      logic [11:0] addr;
      bit          error;
      bit          dropped;
      bit          done;
      bit          early;
      bit          issued;
      realtime     asserted;
      realtime     completed;
      logic [31:0] mapped;

      // Random start state
      if (!model.enable && drivers_empty()) begin
        clear_reservations();
        set_enable(1'b1);
      end
      reg_write(REG_MAP_BASE, (32'(random64()) & 32'h0007_FFFF) | 32'h0000_0100);
      mapped = model.map_base;
      reg_write(REG_KEY_INDEX, 32'h0000_0003);
      if (model.enable) begin
        for (int i = 0; i < 3; i++) begin
          job_write_fine(stray_addr(), random64() & 1, random_below(3));
          job_read_fine(stray_addr(), random64() & 1, random_below(3));
        end
      end

      // Access under test, with the reset at the offset
      older  = model.sweep_interval;
      newer  = (32'(random64()) & 32'hFFFF) | 32'h1;
      addr   = write ? REG_SWEEP_INTERVAL : REG_MAP_BASE;
      done     = 1'b0;
      issued   = 1'b0;
      early    = 1'b0;
      asserted = 0;
      fork
        begin
          apb_access(write, addr, newer, value, error, dropped);
          completed = $realtime;
          done      = 1'b1;
          if (asserted == 0) begin
            early = 1'b1;
            if (write && !error) begin
              void'(model.write_register(addr, newer));
            end
          end
        end
        begin
          while (apb_state != APB_SETUP) begin
            #0.1;
          end
          #(offset_ns);
          settle();
          asserted = $realtime;
          assert_resets(core, mgmt);
          #(RESET_MIN_NS);
          if (done) begin
            apb_issue(1'b0, REG_KEY_INDEX, '0);
            issued = 1'b1;
          end
          release_resets(core, mgmt);
        end
      join

      // Outcome
      if (early) begin
        if (error) begin
          bench_error("access completed before the reset with PSLVERR");
        end
      end else if (mgmt) begin
        if (!dropped) begin
          bench_error($sformatf("access across mgmt reset not abandoned (offset %0.3f ns)", offset_ns));
        end
      end else if (!error) begin
        // An answer registered before the management side saw the core reset
        // may still complete normally: 3 core and 4 management cycles.
        if (completed - asserted > (3 * core_period_ps + 4 * MGMT_PERIOD_PS) / 1000.0) begin
          bench_error($sformatf("access across core reset ended without PSLVERR (offset %0.3f ns)", offset_ns));
        end else if (!write && value !== mapped) begin
          bench_error($sformatf("access across core reset read %08h, expected %08h (offset %0.3f ns)",
                                value, mapped, offset_ns));
        end
      end

      // First access after the release
      if (!issued) begin
        apb_issue(1'b0, REG_KEY_INDEX, '0);
      end
      while (apb_request) begin
        @(posedge vif.mgmt_clk);
      end
      if (core) begin
        while (!core_reset_flushed) begin
          @(posedge vif.core_clk);
        end
      end
      void'(model.read_register(REG_KEY_INDEX, want, known));
      if (core && apb_response_error) begin
        if (apb_response_data !== '0) begin
          bench_error("refused access after core reset returned data");
        end
      end else if (apb_response_error || apb_response_data !== want) begin
        bench_error($sformatf("first access after reset read %08h PSLVERR %b, expected %08h (offset %0.3f ns)",
                              apb_response_data, apb_response_error, want, offset_ns));
      end

      // No replayed write and no stale data
      wait_core_reset_settled();
      if (write && mgmt && !core && !early) begin
        resolve_register(REG_SWEEP_INTERVAL, older, newer);
      end else begin
        reg_check(REG_SWEEP_INTERVAL);
      end
      reg_check(REG_MAP_BASE);
      newer = (32'(random64()) & 32'hFFFF) | 32'h1;
      reg_write(REG_SWEEP_INTERVAL, newer);
      reg_check(REG_SWEEP_INTERVAL);
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
    endtask

    task run_apb_resets();
      realtime start;
      real     span_ns;
      int      steps;
      real     phase_ns;
      logic [31:0] value;
      bit      error;
      bit      dropped;
      bring_up();
      reg_write(REG_MAP_DEFAULT, 32'd0);

      // Length of one access and its handshake
      start = $realtime;
      reg_check(REG_KEY_CTRL);
      span_ns = $realtime - start + 2.0 * MGMT_PERIOD_PS / 1000.0;
      steps   = int'(span_ns * 1000.0) / core_period_ps + 1;
      void'($value$plusargs("steps=%d", steps));
      phase_ns = random_below(core_period_ps) / 1000.0;
      $display("r7_apb_resets: access and handshake %0.1f ns, %0d offsets, phase %0.3f ns", span_ns, steps, phase_ns);

      // Sweep the assertion over the access
      for (int kind = 0; kind < 3; kind++) begin
        for (int write = 0; write < 2; write++) begin
          for (int step = 0; step < steps; step++) begin
            reset_during_access(kind != 1, kind != 0, write, phase_ns + step * core_period_ps / 1000.0);
          end
        end
      end

      // Accesses made while the core is in reset
      wait_quiet(5000, "traffic before a long core reset");
      assert_resets(1'b1, 1'b0);
      wait_core(10);
      apb_access(1'b1, REG_CTRL, 32'd1, value, error, dropped);
      if (!error) begin
        bench_error("write during core reset without PSLVERR");
      end
      apb_access(1'b0, REG_ID, '0, value, error, dropped);
      if (!error || value !== '0) begin
        bench_error($sformatf("read during core reset gave %08h PSLVERR %b", value, error));
      end
      #(RESET_MIN_NS);
      release_resets(1'b1, 1'b0);
      wait_core_reset_settled();
      reg_check(REG_CTRL);
      reg_check(REG_ID);
      wait_quiet(5000, "after the long core reset");

      // Both resets released, then traffic with the powers kept
      restore_after_core_reset();
      set_enable(1'b1);
      job_write_chunk(coarse_chunk(WRITE, 30), 1'b1, 0);
      job_read_fine(random_fine_addr(), 1'b0, 0);
      wait_idle("traffic after the reset sweep");
    endtask

    // ========================================================================
    // Run: core reset in mid-traffic
    // ========================================================================

    task check_reset_values();
      reg_check(REG_ID);
      reg_check(REG_CTRL);
      reg_check(REG_MAP_BASE);
      reg_check(REG_MAP_DEFAULT);
      reg_check(REG_MAP_INDEX);
      reg_check(REG_KEY_CTRL);
      reg_check(REG_KEY_INDEX);
      reg_check(REG_KEY_DATA_LO);
      reg_check(REG_KEY_DATA_HI);
      reg_check(REG_SWEEP_INTERVAL);
      reg_check(REG_SWEEP_AGE);
      wait_status(32'h3, 32'h2, 50, "IDLE and not ENABLED after core reset");
    endtask

    task check_map_kept();
      for (int i = 0; i < COARSE_INDEX + COARSE_COUNT; i++) begin
        reg_write(REG_MAP_INDEX, i);
        reg_check(REG_MAP_CLASS);
      end
    endtask

    task run_core_reset();
      mix_t        mix;
      logic [31:0] value;
      bit          error;
      bit          dropped;
      longint      taken;
      bring_up();
      mix = '{coarse_percent: 10, partial_percent: 10, gap_percent: 10, shuffle_percent: 50};

      // Core reset in mid-traffic with late write pads
      fork
        run_traffic(mix, mix, 1000000, 1000000);
        begin
          wait_core(1200);
          pad_hold[WRITE] = 1'b1;
          wait_core(40);
          taken = core_edges;
          while (!(beat_offering[WRITE] && beat_offering[READ])) begin
            @(posedge vif.core_clk);
            check_overdue(taken, 2000, "both streams offering");
          end
          #(random_below(core_period_ps / 2) / 1000.0);
          generate_stop = 1'b1;
          pulse_resets(1'b1, 1'b0, RESET_MIN_NS + random_below(20));
          pad_hold[WRITE] = 1'b0;
        end
      join
      wait_quiet(20000, "stale traffic after core reset");
      clear_reservations();
      wait_core_reset_settled();
      if (model.enable) begin
        bench_error("model still enabled after core reset");
      end
      check_reset_values();
      check_map_kept();
      restore_after_core_reset();
      set_enable(1'b1);
      run_traffic(mix, mix, 400, 400);
      wait_idle("traffic after core reset");

      // One late pad across a reset
      pad_hold[WRITE] = 1'b1;
      job_write_fine(random_fine_addr(), 1'b0, 0);
      job_write_chunk(coarse_chunk(WRITE, 40), 1'b0, 0);
      taken = lines_taken[WRITE];
      wait_lines(WRITE, taken + 1, 2000, "line waiting for its pad");
      wait_core(20);
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      pad_hold[WRITE] = 1'b0;
      wait_quiet(20000, "late pads after core reset");
      wait_core_reset_settled();
      restore_after_core_reset();
      set_enable(1'b1);
      job_write_fine(random_fine_addr(), 1'b0, 0);
      job_write_chunk(coarse_chunk(WRITE, 41), 1'b1, 0);
      job_read_chunk(coarse_chunk(READ, 41), 1'b1, 0);
      job_read_fine(random_fine_addr(), 1'b0, 0);
      wait_idle("traffic after a late pad");

      // Management reset alone in mid-traffic and mid-access
      fork
        run_traffic(mix, mix, 600, 600);
        begin
          wait_core(300);
          fork
            apb_access(1'b0, REG_MAP_BASE, '0, value, error, dropped);
            begin
              while (apb_state != APB_ACCESS) begin
                #0.1;
              end
              #(random_below(2000) / 1000.0);
              pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
            end
          join
          if (!dropped) begin
            bench_error("access across mgmt reset not abandoned");
          end
          reg_check(REG_MAP_BASE);
          reg_check(REG_CTRL);
        end
      join
      wait_idle("traffic across mgmt reset");
    endtask

    // ========================================================================
    // Run: map writes and registers
    // ========================================================================

    task check_registers();
      // Read-back of every writable field
      reg_write(REG_MAP_BASE, 32'hFFFF_FFFF);
      reg_check(REG_MAP_BASE);
      reg_write(REG_MAP_DEFAULT, 32'hFFFF_FFFE);
      reg_check(REG_MAP_DEFAULT);
      reg_write(REG_MAP_INDEX, 32'hFFFF_FFFF);
      reg_check(REG_MAP_INDEX);
      reg_write(REG_KEY_INDEX, 32'hFFFF_FFFF);
      reg_check(REG_KEY_INDEX);
      reg_write(REG_KEY_INDEX, 32'h0000_1155);
      reg_check(REG_KEY_INDEX);
      reg_write(REG_SWEEP_AGE, 32'hFFFF_FFF7);
      reg_check(REG_SWEEP_AGE);
      reg_write(REG_SWEEP_AGE, 32'd0);
      reg_write(REG_SWEEP_INTERVAL, 32'h5555_A5A5);
      reg_check(REG_SWEEP_INTERVAL);
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      reg_write(REG_KEY_DATA_LO, 32'h1234_5678);
      reg_check(REG_KEY_DATA_LO);
      reg_check(REG_KEY_DATA_HI);

      // Read-only and unmapped addresses
      reg_write(REG_ID, 32'h0);
      reg_check(REG_ID);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_check(REG_STATUS);
      reg_check(REG_CTRL);
      reg_check(12'h00C);
      reg_write(12'h00C, 32'h1);
      reg_check(12'h038);
      reg_write(12'h03C, 32'h1);
      reg_check(12'h800);
      reg_write(12'hFFC, 32'hFFFF_FFFF);

      // Word-power index above 7
      reg_write(REG_KEY_INDEX, 32'h0000_0008);
      reg_write(REG_KEY_DATA_LO, 32'h0);
      reg_write(REG_KEY_DATA_HI, 32'h0);
      reg_write(REG_KEY_INDEX, 32'h0000_103F);
      reg_write(REG_KEY_DATA_LO, 32'h0);
      reg_write(REG_KEY_DATA_HI, 32'h0);

      // Restore
      reg_write(REG_MAP_BASE, {12'b0, WINDOW});
      reg_write(REG_MAP_DEFAULT, 32'd1);
    endtask

    task map_write_open_context(int dir);
      logic [33:0] chunk;
      chunk = {WINDOW, 14'(COARSE_INDEX + dir)};
      plan_chunk(chunk, 1'b1);
      queue_plan(dir, 0, 12);
      wait_quiet(5000, "context open before a map write");
      reg_write(REG_MAP_INDEX, COARSE_INDEX + dir);
      reg_write(REG_MAP_CLASS, 32'd0);
      reg_check(REG_MAP_CLASS);
      queue_plan(dir, 12, 52);
      if (dir == READ) begin
        queue_expected(1'b1, key_slot, {chunk, 6'd0}, plan_mac);
      end
      wait_quiet(5000, "chunk completes after a refused map write");
      reg_write(REG_MAP_CLASS, 32'd0);
      reg_check(REG_MAP_CLASS);
      reg_write(REG_MAP_CLASS, 32'd1);
      reg_check(REG_MAP_CLASS);
    endtask

    // One line of a coarse chunk is offered a given number of core cycles
    // after the setup phase of the MAP_CLASS write that makes the chunk
    // fine. The bench learns from the line's result which class it took and
    // holds the model until then.
    task map_race(int dir, int index, int offset, output int outcome);
      line_t       line;
      logic [63:0] pad;
      logic [31:0] value;
      bit          error;
      bit          dropped;
      bit          fine;
      longint      answered;
      longint      pads_before;
      longint      expected_before;
      longint      start;
      load_map_entry(index, 2'd1);
      line = new_line({WINDOW, 14'(index), 6'(offset)}, key_slot, 1'b0);
      pad  = random64();

      // Pad and expected line MAC first, so the line alone sets the timing
      pads_before     = pads_taken[dir];
      expected_before = expected_taken;
      start           = core_edges;
      queue_pad(dir, line.addr, pad);
      if (dir == READ) begin
        queue_expected(1'b0, 1'b0, line.addr, fine_mac(line, pad));
      end
      while (pads_taken[dir] == pads_before || (dir == READ && expected_taken == expected_before)) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "pad of a racing line");
      end

      // Map write and line
      model.hold[dir] = 1'b1;
      fork
        begin
          apb_access(1'b1, REG_MAP_CLASS, 32'd0, value, error, dropped);
          answered = core_edges;
        end
        begin
          while (apb_state != APB_SETUP) begin
            #0.1;
          end
          wait_core(offset);
          queue_line(dir, line, 0);
        end
      join
      wait_results_settle(40);

      // A fine line gives a line result, a coarse one opens a context
      fine = model.deferred_lines(dir) != 0;
      if (error && fine) begin
        bench_error($sformatf("map write refused but the line %0d cycles behind it took the new class", offset));
      end
      if (error && last_line_edge[dir] > answered) begin
        bench_error($sformatf("map write refused before the line %0d cycles behind it was taken", offset));
      end
      if (!fine && last_line_edge[dir] > answered) begin
        bench_error($sformatf("line taken %0d cycles after the map write ended kept the old class",
                              last_line_edge[dir] - answered));
      end
      if (!error) begin
        void'(model.write_register(REG_MAP_CLASS, 32'd0));
      end
      model.release_hold(dir, fine, 1'b1);
      reg_check(REG_MAP_CLASS);
      outcome = error ? RACE_REFUSED : fine ? RACE_NEW_CLASS : RACE_OLD_CLASS;
      if (trace) begin
        $display("%0t %s: %s line %0d cycles behind the map write: %s", $realtime, test_name,
                 dir == WRITE ? "write" : "read", offset, error ? "refused" : fine ? "new class" : "old class");
      end
      if (fine) begin
        return;
      end

      // A coarse read line leaves its expected line MAC behind. After the map
      // write the same line is sent again as a fine line and takes that MAC
      // with status ok. After a refusal a line of a fine chunk takes it with
      // status expected.
      if (error && dir == READ) begin
        job_read_line(fine_addr(4, offset), key_slot, fine_addr(4, offset), 1'b0, '0);
      end else if (!error) begin
        queue_line(dir, line, 0);
        queue_pad(dir, line.addr, pad);
      end
      wait_quiet(2000, "line after a map race");

      // The context opened under the old class refuses the next map write
      reg_write(REG_MAP_CLASS, 32'd1);
    endtask

    // Line offsets across the whole map write, then the sweep closes every
    // context left open and the refused map writes go through
    task map_races(int dir, int base);
      int          outcome;
      int          seen [3];
      int          old_first;
      int          old_last;
      int          prior;
      int          open_count;
      longint      start;
      logic [33:0] chunk;
      seen      = '{0, 0, 0};
      old_first = -1;
      old_last  = -1;
      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
        map_race(dir, base + offset, offset, outcome);
        seen[outcome]++;
        if (outcome == RACE_OLD_CLASS) begin
          old_first = old_first < 0 ? offset : old_first;
          old_last  = offset;
        end
      end
      $display("r9_map_writes: %s line behind a map write, refused %0d, old class %0d (%0d to %0d), new class %0d",
               dir == WRITE ? "write" : "read", seen[RACE_REFUSED], seen[RACE_OLD_CLASS], old_first, old_last,
               seen[RACE_NEW_CLASS]);
      if (seen[RACE_OLD_CLASS] == 0) begin
        bench_error("no line opened a context under the old class after a map write passed its checks");
      end
      if (seen[RACE_REFUSED] == 0 || seen[RACE_NEW_CLASS] == 0) begin
        bench_error("line offsets do not span the map write from refusal to the new class");
      end

      // Contexts opened while the sweep was stopped have age 0 when it
      // starts, so closing them takes up to two passes of 256 steps, each the
      // interval plus the wait for the context queue.
      open_count = seen[RACE_REFUSED] + seen[RACE_OLD_CLASS];
      prior      = model.sweep_closed[dir];
      reg_write(REG_SWEEP_AGE, 32'd1);
      reg_write(REG_SWEEP_INTERVAL, 32'd4);
      model.sweep_on = 1'b1;
      start = core_edges;
      while (model.sweep_closed[dir] - prior < open_count) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2 * 256 * 6, "sweep after map races");
      end
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      wait_core(20);
      model.sweep_on = 1'b0;
      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
        chunk = {WINDOW, 14'(base + offset)};
        if (model.chunk_open(dir, chunk)) begin
          bench_error($sformatf("context of chunk %09h left open after the sweep", chunk));
        end
        reg_write(REG_MAP_INDEX, base + offset);
        reg_write(REG_MAP_CLASS, 32'd0);
      end
    endtask

    task run_map_writes();
      logic [33:0] chunk;
      logic [31:0] value;
      bit          error;
      bit          dropped;
      int          owed;
      int          keep;
      int          lines;
      longint      taken;
      mix_t        fine_mix;
      mix_t        idle_mix;
      bring_up();
      fine_mix = '{coarse_percent: 0, partial_percent: 10, gap_percent: 0, shuffle_percent: 0};
      idle_mix = '{coarse_percent: 0, partial_percent: 0, gap_percent: 0, shuffle_percent: 0};
      check_registers();
      map_write_open_context(WRITE);
      map_write_open_context(READ);

      // Map write during fine reads of the chunk
      chunk = {WINDOW, 14'd3};
      lines = 40;
      plan_chunk(chunk, 1'b0);
      owed = owed_lines(READ);
      model.hold[READ] = 1'b1;
      taken = lines_taken[READ];
      for (int k = 0; k < lines; k++) begin
        queue_line(READ, plan_lines[k], random_below(3));
        queue_pad(READ, plan_lines[k].addr, plan_pads[k]);
        queue_expected(1'b0, 1'b0, plan_lines[k].addr, fine_mac(plan_lines[k], plan_pads[k]));
      end
      wait_lines(READ, taken + 12, 2000, "fine reads before the map write");
      reg_write(REG_MAP_INDEX, 32'd3);
      apb_access(1'b1, REG_MAP_CLASS, 32'd1, value, error, dropped);
      wait_results_settle(300);
      keep = model.deferred_lines(READ) - owed;
      $display("r9_map_writes: map write PSLVERR %b, %0d of %0d lines verified fine", error, keep, lines);
      if (!error) begin
        void'(model.write_register(REG_MAP_CLASS, 32'd1));
      end else if (keep != lines) begin
        bench_error("map write refused but lines changed class");
      end
      model.release_hold(READ, keep, 1'b1);

      // Realign: later fine lines take the left-over expected MACs
      for (int k = 0; k < lines - keep; k++) begin
        job_read_line(fine_addr(4, k), key_slot, fine_addr(4, k), 1'b0, '0);
      end
      wait_quiet(5000, "realignment after the map write");

      // Complete the context the coarse lines opened
      if (!error && keep < lines) begin
        for (int k = 0; k < 64; k++) begin
          if (k < keep || k >= lines) begin
            queue_line(READ, plan_lines[k], 0);
            queue_pad(READ, plan_lines[k].addr, random64());
          end
        end
        wait_quiet(5000, "rest of the chunk");
        queue_expected(1'b1, key_slot, {chunk, 6'd0}, model.contexts[READ][slot_of(chunk)].acc);
        wait_quiet(5000, "chunk opened by the map change");
      end
      reg_write(REG_MAP_CLASS, 32'd0);
      reg_check(REG_MAP_CLASS);
      job_read_fine(fine_addr(3, 9), 1'b0, 0);
      job_write_fine(fine_addr(3, 10), 1'b0, 0);
      wait_idle("map writes");

      // Map reads while write lines take the map's turns
      fork
        run_traffic(fine_mix, idle_mix, 600, 0);
        for (int i = 0; i < FINE_CHUNKS + 2; i++) begin
          reg_write(REG_MAP_INDEX, i);
          reg_check(REG_MAP_CLASS);
        end
      join
      wait_idle("map reads during write lines");

      // Lines that race a map write of their chunk
      map_races(READ, 64);
      map_races(WRITE, 128);
      wait_idle("map races");
    endtask

    // ========================================================================
    // Run: back-pressure
    // ========================================================================

    task run_backpressure();
      mix_t   mix;
      mix_t   idle_mix;
      longint taken;
      longint start;
      int     blocked;
      bring_up();
      mix      = '{coarse_percent: 8, partial_percent: 10, gap_percent: 30, shuffle_percent: 50};
      idle_mix = '{coarse_percent: 0, partial_percent: 0, gap_percent: 0, shuffle_percent: 0};

      // Ready toggling every cycle
      ready_mode[WRITE] = READY_TOGGLE;
      ready_mode[READ]  = READY_TOGGLE;
      pad_idle_percent  = 20;
      exp_idle_percent  = 20;
      run_traffic(mix, mix, 500, 500);
      wait_quiet(20000, "ready toggling");

      // Random ready, and ready held low
      ready_mode[WRITE] = READY_RANDOM;
      ready_mode[READ]  = READY_RANDOM;
      run_traffic(mix, mix, 400, 400);
      ready_mode[WRITE] = READY_LOW;
      ready_mode[READ]  = READY_LOW;
      wait_core(400);
      ready_mode[WRITE] = READY_RANDOM;
      ready_mode[READ]  = READY_RANDOM;
      wait_quiet(20000, "random ready");
      ready_mode[WRITE] = READY_HIGH;
      ready_mode[READ]  = READY_HIGH;
      pad_idle_percent  = 0;
      exp_idle_percent  = 0;

      // Write pads withheld while reads flow
      pad_hold[WRITE] = 1'b1;
      for (int i = 0; i < 12; i++) begin
        job_write_fine(random_fine_addr(), 1'b0, 0);
      end
      job_write_chunk(coarse_chunk(WRITE, 50), 1'b0, 0);
      wait_core(50);
      run_traffic(idle_mix, mix, 0, 200);
      wait_direction(READ, 5000, "reads while write pads are withheld");
      pad_hold[WRITE] = 1'b0;
      wait_quiet(20000, "write pads released");

      // Write pad queue full: the AES engine offers write pads first
      pad_fixed_preference = 1'b1;
      pad_prefer           = WRITE;
      for (int i = 0; i < 64; i++) begin
        pad_queue[WRITE].push_back('{dir: WRITE, addr: fine_addr(5, i), data: random64()});
      end
      blocked = 0;
      start   = core_edges;
      while (blocked < 20) begin
        @(posedge vif.core_clk);
        blocked = pad_ready_seen[WRITE] === 1'b0 ? blocked + 1 : 0;
        check_overdue(start, 2000, "write pad queue filling");
      end
      taken = pads_taken[WRITE];
      run_traffic(idle_mix, mix, 0, 150);
      wait_direction(READ, 5000, "reads while the write pad queue is full");
      for (int i = 0; i < 64; i++) begin
        queue_line(WRITE, new_line(fine_addr(5, i), key_slot, 1'b0), 0);
      end
      pad_fixed_preference = 1'b0;
      wait_idle("back-pressure");
      $display("r15_backpressure: %0d write pads taken before their lines", taken);

      // Sweep past a stalled result port
      sweep_past_stall(WRITE);
      sweep_past_stall(READ);
    endtask

    // Two chunk results wait at the stalled port, one in its output register
    // and one in its chunk-result queue. Three entries stay free, so the
    // sweep steps still enter that direction's context queue, and an
    // abandoned chunk of the other direction is closed within the sweep's
    // bound for age 1.
    task sweep_past_stall(int stalled);
      int     other;
      int     prior;
      longint start;
      other = 1 - stalled;
      ready_mode[stalled] = READY_LOW;
      for (int i = 0; i < 2; i++) begin
        if (stalled == WRITE) begin
          job_write_chunk(coarse_chunk(WRITE, 60 + i), 1'b0, 0);
        end else begin
          job_read_chunk(coarse_chunk(READ, 60 + i), 1'b0, 0);
        end
      end
      plan_chunk(coarse_chunk(other, 62), 1'b0);
      queue_plan(other, 0, other == WRITE ? 63 : 64);
      start = core_edges;
      while (!drivers_empty()) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "lines ahead of a stalled port");
      end
      wait_core(100);
      prior = model.sweep_closed[other];
      reg_write(REG_SWEEP_AGE, 32'd1);
      reg_write(REG_SWEEP_INTERVAL, 32'd4);
      model.sweep_on = 1'b1;
      start = core_edges;
      while (model.sweep_closed[other] == prior) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2 * 256 * 4 + 200, "sweep with a stalled result port");
      end
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      wait_core(20);
      model.sweep_on = 1'b0;
      ready_mode[stalled] = READY_HIGH;
      wait_idle("sweep past a stalled port");
    endtask

    // ========================================================================
    // Run: disable and drain
    // ========================================================================

    task run_disable_drain();
      mix_t        mix;
      mix_t        fine_mix;
      logic [31:0] value;
      bit          error;
      bit          dropped;
      int          owed [2];
      int          keep [2];
      longint      start [2];
      longint      prior [2];
      longint      after [2];
      power_on();
      reg_check(REG_ID);
      load_standard_map();
      load_position_powers(1'b0);
      load_word_powers();
      reg_write(REG_KEY_CTRL, 32'd0);
      key_slot = 1'b0;
      mix      = '{coarse_percent: 10, partial_percent: 10, gap_percent: 10, shuffle_percent: 50};
      fine_mix = '{coarse_percent: 0, partial_percent: 10, gap_percent: 0, shuffle_percent: 0};

      // Disabled: everything taken and dropped
      run_traffic(mix, mix, 200, 200);
      wait_quiet(3000, "traffic while disabled");
      clear_reservations();
      if (results_taken[0] + results_taken[1] != 0) begin
        bench_error("results while disabled");
      end
      if (lines_discarded[WRITE] < 200 || lines_discarded[READ] < 200) begin
        bench_error("lines not discarded while disabled");
      end
      wait_status(32'h3, 32'h2, 50, "IDLE while disabled");

      // Enabled with idle streams
      set_enable(1'b1);
      run_traffic(mix, mix, 300, 300);
      wait_idle("traffic after enable");

      // ENABLE cleared during fine traffic
      for (int dir = 0; dir < 2; dir++) begin
        owed[dir]       = owed_lines(dir);
        start[dir]      = lines_taken[dir];
        model.hold[dir] = 1'b1;
      end
      fork
        run_traffic(fine_mix, fine_mix, 1000000, 1000000);
        begin
          wait_core(400);
          prior[0] = lines_taken[0];
          prior[1] = lines_taken[1];
          apb_access(1'b1, REG_CTRL, 32'd0, value, error, dropped);
          after[0] = lines_taken[0];
          after[1] = lines_taken[1];
          wait_core(100);
          generate_stop = 1'b1;
        end
      join
      wait_results_settle(300);

      // Lines finished before the access began are processed, lines begun after it are not
      for (int dir = 0; dir < 2; dir++) begin
        keep[dir] = model.deferred_lines(dir) - owed[dir];
        $display("c2_disable_drain: %s lines %0d before the disable access, %0d by its end, %0d processed",
                 dir == WRITE ? "write" : "read", prior[dir] - start[dir], after[dir] - start[dir], keep[dir]);
        if (keep[dir] < prior[dir] - start[dir] || keep[dir] > after[dir] - start[dir] + 1) begin
          bench_error("lines processed across the disable out of bounds");
        end
        model.release_hold(dir, keep[dir], 1'b0);
      end
      void'(model.write_register(REG_CTRL, 32'd0));
      clear_reservations();
      wait_status(32'h3, 32'h2, 100, "IDLE after disable");
      if (model.outstanding() != 0) begin
        bench_error("results owed after the disable");
      end

      // Enabled again: streams realigned
      set_enable(1'b1);
      run_traffic(mix, mix, 300, 300);
      wait_idle("traffic after enable again");
    endtask

    // ========================================================================
    // Run: line paused between its beats
    // ========================================================================

    longint      beat_edges [$];
    int          groups_sent;
    int          groups_exact;

    // Beats of a line with idle cycles before its second beat
    function void queue_paused_line(int dir, line_t line, int pause);
      beat_t beat;
      queue_line(dir, line, 0);
      beat     = beat_queue[dir].pop_back();
      beat.gap = pause;
      beat_queue[dir].push_back(beat);
    endfunction

    // Edges at which the next beats of a direction are taken
    task watch_beats(int dir, int count);
      longint seen;
      longint start;
      beat_edges.delete();
      seen  = beats_taken[dir];
      start = core_edges;
      while (beat_edges.size() < count) begin
        @(posedge vif.core_clk);
        #0.01;
        if (beats_taken[dir] != seen) begin
          seen = beats_taken[dir];
          beat_edges.push_back(core_edges);
        end
        check_overdue(start, 500, "beats of paused lines");
      end
    endtask

    // Waits for the owed results. Results still owed at the limit are
    // reported and forgotten, so that the next cases still run.
    task settle_owed(int limit, string what, output bit settled);
      int cycles;
      cycles  = 0;
      settled = 1'b1;
      while (!(drivers_empty() && model.held() == 0 && model.outstanding() == 0)) begin
        @(posedge vif.core_clk);
        cycles++;
        if (cycles > limit) begin
          bench_error($sformatf("%s: %0d results owed after %0d cycles", what, model.outstanding(), limit));
          for (int dir = 0; dir < 2; dir++) begin
            for (int i = 0; i < model.expected[dir].size(); i++) begin
              $display("  owed on %s_: %s", dir == WRITE ? "mac" : "vfy", result_text(model.expected[dir][i]));
            end
          end
          model.drop_expected();
          settled = 1'b0;
          return;
        end
      end
    endtask

    // Core reset of the minimum length and the bring-up that it needs
    task core_reset_bring_up(string what);
      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
      wait_quiet(20000, what);
      wait_core_reset_settled();
      restore_after_core_reset();
      reg_write(REG_MAP_DEFAULT, 32'd0);
      set_enable(1'b1);
    endtask

    // Fine lines A, B and C, whose pads are taken first. A pauses between its
    // beats, B follows it at once and C a few cycles later. A lost line leaves
    // its pad queued, so the next line takes the wrong pad.
    task paused_group(int dir, int pause, string what);
      line_t       lines [3];
      logic [63:0] pad;
      logic [39:0] base;
      longint      pads_before;
      longint      start;
      bit          settled;
      base        = stray_addr();
      pads_before = pads_taken[dir];
      for (int k = 0; k < 3; k++) begin
        lines[k] = new_line({base[39:6] + 34'(k), base[5:0]}, key_slot, 1'b0);
        pad      = random64();
        queue_pad(dir, lines[k].addr, pad);
        if (dir == READ) begin
          queue_expected(1'b0, 1'b0, lines[k].addr, fine_mac(lines[k], pad));
        end
      end
      start = core_edges;
      while (pads_taken[dir] != pads_before + 3) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "pads of paused lines");
      end
      wait_core(2);

      // A, B and C
      queue_paused_line(dir, lines[0], pause);
      queue_line(dir, lines[1], 0);
      queue_line(dir, lines[2], 4);
      watch_beats(dir, 6);
      groups_sent++;
      if (beat_edges[1] - beat_edges[0] == pause + 1 && beat_edges[2] == beat_edges[1] + 1 &&
          beat_edges[3] == beat_edges[2] + 1) begin
        groups_exact++;
      end
      if (trace) begin
        $display("%0t %s: %s, beats taken at edges %p", $realtime, test_name, what, beat_edges);
      end

      // A lost line is cleared by a core reset, which realigns the pads
      settle_owed(400, what, settled);
      if (!settled) begin
        core_reset_bring_up({"stale traffic after ", what});
      end
    endtask

    task run_paused_line();
      string stream;
      bring_up();
      reg_write(REG_MAP_DEFAULT, 32'd0);
      groups_sent  = 0;
      groups_exact = 0;

      // First lines of each stream after power-up
      paused_group(WRITE, 1, "write lines after power-up");
      paused_group(READ, 1, "read lines after power-up");

      // Pauses of one to three cycles
      for (int pause = 1; pause <= 3; pause++) begin
        for (int dir = 0; dir < 2; dir++) begin
          stream = dir == WRITE ? "write" : "read";
          paused_group(dir, pause, $sformatf("%s lines with a pause of %0d cycles", stream, pause));
        end
      end

      // Core reset behind lines of one beat and a whole line
      for (int dir = 0; dir < 2; dir++) begin
        stream = dir == WRITE ? "write" : "read";
        for (int count = 1; count <= 2; count++) begin
          for (int k = 0; k < count; k++) begin
            job_malformed(dir, stray_addr(), 1, dir == READ);
          end
          if (dir == WRITE) begin
            job_write_fine(stray_addr(), 1'b0, 0);
          end else begin
            job_read_fine(stray_addr(), 1'b0, 0);
          end
          wait_quiet(5000, $sformatf("%s lines of one beat and a whole line", stream));
          core_reset_bring_up({"stale traffic after ", stream, " lines"});
          paused_group(dir, 1, $sformatf("%s lines after a core reset behind %s of one beat and a whole line",
                                         stream, count == 1 ? "one line" : "two lines"));
        end
      end

      wait_idle("paused lines");
      $display("e1_paused_line: %0d of %0d groups taken with the pause as sent and B right behind A", groups_exact,
               groups_sent);
    endtask

    // ========================================================================
    // Run: expected chunk MAC behind the completing read line
    // ========================================================================

    logic [39:0] watched_addr;
    bit          watching;
    int          watched_results [8];

    // Read chunk results of one address, by status
    task watch_chunk_results();
      longint seen;
      seen = results_taken[READ];
      while (watching) begin
        @(posedge vif.core_clk);
        #0.01;
        if (results_taken[READ] != seen) begin
          seen = results_taken[READ];
          if (last_result[READ].kind === 1'b1 && last_result[READ].addr === watched_addr &&
              !$isunknown(last_result[READ].status)) begin
            watched_results[last_result[READ].status]++;
          end
        end
      end
    endtask

    // Read R1 of a coarse chunk has its expected MAC and 63 lines merged. Its
    // last line follows, and the expected chunk MAC of the next read R2 is
    // taken a given number of cycles after that line's last beat, then R2's
    // lines. With late above 0 the last line's pad is held back until that
    // many cycles after its beats. The MAC belongs to R2 in every case.
    task mac_behind_line(int index, int delay, int late);
      logic [33:0] chunk;
      line_t       last_line;
      logic [63:0] last_pad;
      logic [63:0] next_mac;
      longint      pads_before;
      longint      beats_before;
      longint      taken;
      longint      start;
      longint      line_edge;
      int          results;
      bit          settled;
      string       what;
      chunk = {WINDOW, 14'(index)};
      what  = $sformatf("chunk MAC %0d cycles behind the completing line, its pad %0d cycles late", delay, late);
      load_map_entry(index, 2'd1);

      // R1 without its last line
      plan_chunk(chunk, 1'b1);
      last_line = plan_lines[63];
      last_pad  = plan_pads[63];
      taken     = expected_taken;
      start     = core_edges;
      queue_expected(1'b1, key_slot, {chunk, 6'(random64())}, plan_mac);
      while (expected_taken == taken) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "expected MAC of the first read");
      end
      queue_plan(READ, 0, 63);
      wait_quiet(5000, "first read without its last line");

      // Pad of the last line, ahead of it or held back
      pads_before    = pads_taken[READ];
      pad_hold[READ] = late > 0;
      queue_pad(READ, last_line.addr, last_pad);
      start = core_edges;
      while (late == 0 && pads_taken[READ] == pads_before) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "pad of the completing line");
      end
      wait_core(2);

      // Last line of R1, then the expected MAC of R2
      plan_chunk(chunk, 1'b1);
      next_mac     = plan_mac;
      watched_addr = {chunk, 6'd0};
      for (int status = 0; status < 8; status++) begin
        watched_results[status] = 0;
      end
      watching = 1'b1;
      fork
        watch_chunk_results();
      join_none
      beats_before = beats_taken[READ];
      queue_line(READ, last_line, 0);
      start = core_edges;
      while (beats_taken[READ] < beats_before + (delay == 0 ? 1 : 2)) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "beats of the completing line");
      end
      if (delay > 1) begin
        wait_core(delay - 1);
      end
      taken = expected_taken;
      queue_expected(1'b1, key_slot, {chunk, 6'(random64())}, next_mac);
      start = core_edges;
      while (expected_taken == taken) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "expected MAC of the next read");
      end
      #0.01;
      line_edge = last_line_edge[READ];
      if (core_edges - line_edge != delay) begin
        bench_error($sformatf("%s: the MAC was taken %0d cycles after the line's last beat", what,
                              core_edges - line_edge));
      end

      // R2, and the held pad
      queue_plan(READ, 0, 64);
      if (late > 0) begin
        while (core_edges < line_edge + late) begin
          @(posedge vif.core_clk);
        end
        pad_hold[READ] = 1'b0;
      end
      settle_owed(3000, what, settled);
      wait_core(20);
      watching = 1'b0;
      wait_core(2);

      // Two chunk results ok for the chunk's address, one for each read
      results = 0;
      for (int status = 0; status < 8; status++) begin
        results += watched_results[status];
      end
      if (watched_results[STATUS_OK] != 2 || results != 2) begin
        bench_error($sformatf("%s: chunk %09h gave %0d chunk results, %0d ok and %0d duplicate, 2 ok expected", what,
                              chunk, results, watched_results[STATUS_OK], watched_results[STATUS_DUPLICATE]));
      end
    endtask

    task run_chunk_mac_order();
      int index;
      int lateness [4];
      bring_up();
      index    = 40;
      lateness = '{10, 20, 40, 60};

      // On the edge of the last beat and up to four cycles behind it
      for (int delay = 0; delay <= 4; delay++) begin
        mac_behind_line(index, delay, 0);
        index++;
      end

      // While the last line waits for a late pad
      foreach (lateness[i]) begin
        for (int delay = 1; delay <= 3; delay++) begin
          mac_behind_line(index, delay, lateness[i]);
          index++;
        end
      end

      wait_idle("chunk MACs behind completing lines");
      if (model.status_seen[READ][1][STATUS_OK] != 2 * (index - 40) ||
          model.status_seen[READ][1][STATUS_DUPLICATE] != 0) begin
        bench_error($sformatf("%0d reads of %0d chunks: %0d chunk results ok and %0d duplicate", 2 * (index - 40),
                              index - 40, model.status_seen[READ][1][STATUS_OK],
                              model.status_seen[READ][1][STATUS_DUPLICATE]));
      end
      $display("e2_chunk_mac_order: %0d chunks each read twice, the second read's MAC behind the first read's last line",
               index - 40);
    endtask

    // ========================================================================
    // Run: next read behind the completing line and its expected chunk MAC
    // ========================================================================

    localparam int          NEXT_FINE_EXPECTED = 8;

    longint      next_beat_edges [$];
    longint      next_exp_edges [$];
    longint      next_chunk_edges [$];
    int          next_chunk_results [8];
    int          next_line_results [64][8];
    logic [33:0] next_chunk;
    bit          next_watching;
    int          read_line_cycles;
    int          next_cases;
    int          next_exact;
    int          next_reversed;
    string       next_failed [$];

    function string at_edge(longint offset);
      if (offset == 0) begin
        return "t";
      end
      return $sformatf("t%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
    endfunction

    task wait_edge(longint edge_number);
      while (core_edges < edge_number) begin
        @(posedge vif.core_clk);
        #0.01;
      end
    endtask

    // Edges of the read beats and exp_ transfers, and the vfy_ results of one
    // chunk by status, with the line index for line results
    task watch_next_read();
      longint beats_seen;
      longint expected_seen;
      longint results_seen;
      beats_seen    = beats_taken[READ];
      expected_seen = expected_taken;
      results_seen  = results_taken[READ];
      while (next_watching) begin
        @(posedge vif.core_clk);
        #0.01;
        if (beats_taken[READ] != beats_seen) begin
          beats_seen = beats_taken[READ];
          next_beat_edges.push_back(core_edges);
        end
        if (expected_taken != expected_seen) begin
          expected_seen = expected_taken;
          next_exp_edges.push_back(core_edges);
        end
        if (results_taken[READ] != results_seen) begin
          results_seen = results_taken[READ];
          if (last_result[READ].addr[39:6] === next_chunk && !$isunknown(last_result[READ].status)) begin
            if (last_result[READ].kind === 1'b1) begin
              next_chunk_results[last_result[READ].status]++;
              next_chunk_edges.push_back(core_edges);
            end else begin
              next_line_results[last_result[READ].addr[5:0]][last_result[READ].status]++;
            end
          end
        end
      end
    endtask

    // Read R1 of a coarse chunk has 63 lines merged and no expected MAC. The
    // pads of its last line L and of the next read R2 go ahead of L. L's first
    // beat is taken at edge t, R1's expected MAC at t + mac_offset and the
    // first beat of R2 at t + next_offset, then R2's expected MAC. With
    // fine_ahead a fine read line F follows L at once, and F's expected line
    // MAC is taken at t + 8, while R2's first lines wait behind F in the
    // model. A first line of R2 taken on the MAC's edge or before acts ahead
    // of it, gives line result duplicate, and is sent again after R2's MAC.
    task next_read(int index, int mac_offset, int next_offset, bit fine_ahead);
      line_t       last_line;
      logic [63:0] last_pad;
      logic [63:0] first_mac;
      line_t       fine_line;
      logic [63:0] fine_pad;
      longint      pads_before;
      longint      start;
      longint      planned;
      longint      line_edge;
      longint      mac_edge;
      longint      next_edge;
      longint      ahead_last;
      longint      bound;
      int          next_beat;
      int          waited;
      int          results;
      int          lines_seen;
      int          duplicates;
      bit          reverse;
      bit          failed;
      bit          settled;
      string       what;
      next_chunk = {WINDOW, 14'(index)};
      what       = $sformatf("MAC at %s, next read at %s", at_edge(mac_offset), at_edge(next_offset));
      if (fine_ahead) begin
        what = {what, " behind a fine line"};
      end
      load_map_entry(index, 2'd1);

      // R1 without its last line
      plan_chunk(next_chunk, 1'b1);
      last_line = plan_lines[63];
      last_pad  = plan_pads[63];
      first_mac = plan_mac;
      start     = core_edges;
      queue_plan(READ, 0, 63);
      wait_quiet(5000, "first read without its last line");

      // The 63 lines take 126 cycles with four lanes and 189 with three
      if (read_line_cycles == 0) begin
        read_line_cycles = 2 * (last_line_edge[READ] - start) < 5 * 63 ? 2 : 3;
      end

      // Pads of L, F and R2, ahead of L
      if (fine_ahead) begin
        fine_line = new_line(fine_addr(random_below(FINE_CHUNKS), random_below(64)), key_slot, 1'b0);
        fine_pad  = random64();
      end
      plan_chunk(next_chunk, 1'b1);
      pads_before = pads_taken[READ];
      queue_pad(READ, last_line.addr, last_pad);
      if (fine_ahead) begin
        queue_pad(READ, fine_line.addr, fine_pad);
      end
      for (int k = 0; k < 64; k++) begin
        queue_pad(READ, plan_lines[k].addr, plan_pads[k]);
      end
      start = core_edges;
      while (pads_taken[READ] < pads_before + (fine_ahead ? 2 : 1)) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, "pads ahead of the completing line");
      end
      wait_core(4);

      // L at t, R1's MAC at t + mac_offset, R2 from t + next_offset
      next_beat_edges.delete();
      next_exp_edges.delete();
      next_chunk_edges.delete();
      for (int status = 0; status < 8; status++) begin
        next_chunk_results[status] = 0;
        for (int j = 0; j < 64; j++) begin
          next_line_results[j][status] = 0;
        end
      end
      next_watching = 1'b1;
      fork
        watch_next_read();
      join_none
      @(posedge vif.core_clk);
      #0.01;
      planned = core_edges + 1 + (mac_offset < 0 ? -mac_offset : 0);
      if (mac_offset < 0) begin
        queue_expected(1'b1, key_slot, {next_chunk, 6'(random64())}, first_mac);
        wait_edge(planned - 1);
      end
      queue_line(READ, last_line, 0);
      if (fine_ahead) begin
        queue_line(READ, fine_line, 0);
      end
      next_beat = fine_ahead ? 4 : 2;
      for (int k = 0; k < 64; k++) begin
        queue_line(READ, plan_lines[k], k == 0 ? next_offset - next_beat : 0);
      end
      if (mac_offset >= 0) begin
        wait_edge(planned + mac_offset - 1);
        queue_expected(1'b1, key_slot, {next_chunk, 6'(random64())}, first_mac);
      end
      if (fine_ahead) begin
        wait_edge(planned + NEXT_FINE_EXPECTED - 1);
        queue_expected(1'b0, 1'b0, fine_line.addr, fine_mac(fine_line, fine_pad));
      end

      // R2's MAC once its lines are taken
      start = core_edges;
      while (beat_queue[READ].size() != 0 || beat_offering[READ] || exp_line_queue.size() != 0 ||
             exp_chunk_queue.size() != 0 || exp_offering) begin
        @(posedge vif.core_clk);
        check_overdue(start, 3000, "lines of the next read");
      end
      #0.01;
      line_edge = next_beat_edges[0];
      mac_edge  = next_exp_edges[0];
      next_edge = next_beat_edges[next_beat];
      reverse   = next_edge <= mac_edge;
      if (line_edge == planned && mac_edge == planned + mac_offset && next_edge == planned + next_offset &&
          (!fine_ahead || next_exp_edges[1] == planned + NEXT_FINE_EXPECTED)) begin
        next_exact++;
      end
      if (trace) begin
        $display("%0t %s: %s, L at %0d and %0d, MAC at %0d, next read at %0d", $realtime, test_name, what,
                 line_edge, next_beat_edges[1], mac_edge, next_edge);
      end
      queue_expected(1'b1, key_slot, {next_chunk, 6'(random64())}, plan_mac);
      if (reverse) begin
        next_reversed++;
        queue_line(READ, plan_lines[0], 0);
        queue_pad(READ, plan_lines[0].addr, plan_pads[0]);
      end
      settle_owed(1000, what, settled);
      wait_core(20);
      next_watching = 1'b0;
      wait_core(2);
      next_cases++;

      // Two chunk results ok, one for each read, and no line result of the
      // chunk but the duplicate of a first line of R2 that went ahead
      failed  = 1'b0;
      results = 0;
      for (int status = 0; status < 8; status++) begin
        results += next_chunk_results[status];
      end
      if (next_chunk_results[STATUS_OK] != 2 || results != 2) begin
        bench_error($sformatf("%s: chunk %09h gave %0d chunk results, %0d ok, 2 ok expected", what, next_chunk,
                              results, next_chunk_results[STATUS_OK]));
        failed = 1'b1;
      end
      lines_seen = 0;
      duplicates = 0;
      for (int j = 0; j < 64; j++) begin
        for (int status = 0; status < 8; status++) begin
          lines_seen += next_line_results[j][status];
        end
        duplicates += next_line_results[j][STATUS_DUPLICATE];
      end
      if (lines_seen != (reverse ? 1 : 0) ||
          (reverse && next_line_results[plan_lines[0].addr[5:0]][STATUS_DUPLICATE] != 1)) begin
        bench_error($sformatf("%s: %0d line results of chunk %09h, %0d of them duplicate, %0d expected", what,
                              lines_seen, next_chunk, duplicates, reverse ? 1 : 0));
        failed = 1'b1;
      end

      // R1's result, from the last beat of the last line ahead of its MAC
      waited = read_line_cycles == 2 ? 11 : 12;
      if (!fine_ahead && next_chunk_edges.size() != 0) begin
        if (mac_edge < line_edge) begin
          bound = next_beat_edges[1] + CHUNK_LIMIT;
        end else begin
          ahead_last = reverse ? next_beat_edges[next_beat + 1] : next_beat_edges[1];
          bound      = ahead_last + waited;
          if (mac_edge + CHUNK_LIMIT > bound) begin
            bound = mac_edge + CHUNK_LIMIT;
          end
        end
        if (next_chunk_edges[0] > bound) begin
          bench_error($sformatf("%s: first chunk result %0d cycles after L's last beat, bound %0d", what,
                                next_chunk_edges[0] - next_beat_edges[1], bound - next_beat_edges[1]));
          failed = 1'b1;
        end
      end
      if (failed) begin
        next_failed.push_back($sformatf("%s (taken at %s and %s): %0d chunk results (%0d ok), %0d line results (%0d duplicate)",
                                        what, at_edge(mac_edge - line_edge), at_edge(next_edge - line_edge), results,
                                        next_chunk_results[STATUS_OK], lines_seen, duplicates));
      end
    endtask

    task run_next_read_order();
      int index;
      int first;
      bring_up();
      index            = 40;
      read_line_cycles = 0;
      next_cases       = 0;
      next_exact       = 0;
      next_reversed    = 0;
      next_failed.delete();

      // MAC from three cycles before L to three after its last beat, R2 from
      // the edge after both to three cycles later
      for (int mac_offset = -3; mac_offset <= 4; mac_offset++) begin
        first = mac_offset + 1 > 2 ? mac_offset + 1 : 2;
        for (int next_offset = first; next_offset <= first + 3; next_offset++) begin
          next_read(index, mac_offset, next_offset, 1'b0);
          index++;
        end
      end

      // R2's first line on the MAC's edge or one before it
      for (int mac_offset = 2; mac_offset <= 4; mac_offset++) begin
        for (int next_offset = mac_offset - 1; next_offset <= mac_offset; next_offset++) begin
          if (next_offset >= 2) begin
            next_read(index, mac_offset, next_offset, 1'b0);
            index++;
          end
        end
      end

      // MAC on F's first beat or behind it
      for (int mac_offset = 2; mac_offset <= 4; mac_offset++) begin
        first = mac_offset + 1 > 4 ? mac_offset + 1 : 4;
        for (int next_offset = first; next_offset <= first + 1; next_offset++) begin
          next_read(index, mac_offset, next_offset, 1'b1);
          index++;
        end
      end

      wait_idle("next reads behind completing lines");
      foreach (next_failed[i]) begin
        $display("e3_next_read_order: failed %s", next_failed[i]);
      end
      $display("e3_next_read_order: %0d of %0d cases as the order rule gives, %0d with R2's first line ahead of the MAC, %0d taken on the planned edges, a read line every %0d cycles",
               next_cases - next_failed.size(), next_cases, next_reversed, next_exact, read_line_cycles);
    endtask

    // ========================================================================
    // Run: expected chunk MAC with the sweep running
    // ========================================================================

    localparam int          SWEEP_MAC_BOUND = 400;

    // Cycles from an expected chunk MAC to its chunk result, by sweep interval
    int          sweep_latency_low;
    int          sweep_latency_high;
    int          sweep_answered;
    int          sweep_unanswered;

    // The 64 lines of a coarse read chunk, then its expected chunk MAC taken
    // delay cycles after the last line's last beat with nothing behind it.
    // The chunk result must come within the context group's limit of the
    // MAC. A MAC left unanswered is released by stopping the sweep, so that
    // the next cases still run.
    task sweep_chunk_mac(logic [33:0] chunk, bit shuffle, int delay, int interval);
      longint beats_before;
      longint results_before;
      longint taken;
      longint start;
      longint line_edge;
      longint mac_edge;
      int     latency;
      string  what;
      what = $sformatf("SWEEP_INTERVAL %0d, chunk %09h with its lines %s, expected chunk MAC %0d cycles after the last line",
                       interval, chunk, shuffle ? "shuffled" : "in order", delay);

      // Lines and pads
      plan_chunk(chunk, shuffle);
      beats_before = beats_taken[READ];
      queue_plan(READ, 0, 64);
      start = core_edges;
      while (beats_taken[READ] < beats_before + 128) begin
        @(posedge vif.core_clk);
        check_overdue(start, 3000, {what, ": lines"});
      end
      line_edge = last_line_edge[READ];

      // Expected chunk MAC, nothing behind it
      if (delay > 1) begin
        wait_core(delay - 1);
      end
      if (model.pending_lines[READ].size() != 0) begin
        bench_error($sformatf("%s: a line still waits for its pad when the MAC is sent", what));
      end
      taken          = expected_taken;
      results_before = results_taken[READ];
      queue_expected(1'b1, key_slot, {chunk, 6'(random64())}, plan_mac);
      start = core_edges;
      while (expected_taken == taken) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2000, {what, ": MAC not taken"});
      end
      #0.01;
      mac_edge = core_edges;
      if (mac_edge - line_edge != delay) begin
        bench_error($sformatf("%s: the MAC was taken %0d cycles after the last line's last beat", what,
                              mac_edge - line_edge));
      end

      // Chunk result, or none within the bound
      while (results_taken[READ] == results_before && core_edges - mac_edge < SWEEP_MAC_BOUND) begin
        @(posedge vif.core_clk);
        #0.01;
      end
      if (results_taken[READ] == results_before) begin
        bench_error($sformatf("%s: no chunk result %0d cycles after the MAC", what, SWEEP_MAC_BOUND));
        sweep_unanswered++;
        reg_write(REG_SWEEP_INTERVAL, 32'd0);
        wait_quiet(3000, {what, ", with the sweep stopped"});
        reg_write(REG_SWEEP_INTERVAL, 32'(interval));
        return;
      end
      latency = int'(last_result[READ].cause - mac_edge);
      if (last_result[READ].kind !== 1'b1 || last_result[READ].addr !== {chunk, 6'd0} ||
          last_result[READ].status !== STATUS_OK) begin
        bench_error($sformatf("%s: first result %s, chunk result ok expected", what, result_text(last_result[READ])));
      end
      if (latency > CHUNK_LIMIT) begin
        bench_error($sformatf("%s: chunk result %0d cycles after the MAC, limit %0d", what, latency, CHUNK_LIMIT));
      end
      sweep_answered++;
      if (latency < sweep_latency_low) begin
        sweep_latency_low = latency;
      end
      if (latency > sweep_latency_high) begin
        sweep_latency_high = latency;
      end
      wait_quiet(1000, what);
    endtask

    task run_sweep_chunk_mac();
      int intervals [4];
      int delays [4];
      int cases;
      bring_up();
      intervals = '{1, 2, 3, 5};
      delays    = '{10, 23, 37, 50};
      cases     = 0;
      reg_write(REG_SWEEP_AGE, 32'd15);
      foreach (intervals[i]) begin
        reg_write(REG_SWEEP_INTERVAL, 32'(intervals[i]));
        sweep_latency_low  = 1000;
        sweep_latency_high = 0;
        sweep_answered     = 0;
        sweep_unanswered   = 0;
        foreach (delays[d]) begin
          sweep_chunk_mac({WINDOW, 14'(COARSE_INDEX + (i + d) % COARSE_COUNT)}, d % 2 == 1, delays[d], intervals[i]);
          cases++;
        end
        if (sweep_answered != 0) begin
          $display("e4_sweep_chunk_mac: SWEEP_INTERVAL %0d: %0d of %0d chunk results %0d to %0d cycles after their expected chunk MACs",
                   intervals[i], sweep_answered, sweep_answered + sweep_unanswered, sweep_latency_low,
                   sweep_latency_high);
        end else begin
          $display("e4_sweep_chunk_mac: SWEEP_INTERVAL %0d: none of %0d expected chunk MACs answered", intervals[i],
                   sweep_unanswered);
        end
      end
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      wait_idle("expected chunk MACs with the sweep running");
      if (model.status_seen[READ][1][STATUS_OK] != cases || model.results_seen[READ] != cases) begin
        bench_error($sformatf("%0d read chunks with the sweep running: %0d verified ok, %0d results", cases,
                              model.status_seen[READ][1][STATUS_OK], model.results_seen[READ]));
      end
    endtask

    // ========================================================================
    // Run: sustained traffic with a sweep step every cycle
    // ========================================================================

    typedef struct {
      exp_item_t item;
      longint    lines;
      int        delay;
    } timed_mac_t;

    timed_mac_t  timed_macs [$];
    longint      read_lines_queued;
    bit          read_stream_done;
    int          quiet_chunks;
    int          corrupt_chunks;
    int          read_chunks;

    // A chunk MAC goes to the port only when the expected line MACs of every
    // fine read line queued so far have been taken and no other chunk MAC
    // waits there, so that a fine read line never waits for its line MAC
    // behind two chunk MACs.
    function bit chunk_mac_free();
      return exp_line_queue.size() == 0 && exp_chunk_queue.size() == 0 && !exp_offering;
    endfunction

    function bit chunk_owed(logic [33:0] chunk);
      foreach (model.expected[READ][i]) begin
        if (model.expected[READ][i].kind == 1'b1 && model.expected[READ][i].addr == {chunk, 6'd0}) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Each timed MAC is sent once the read lines up to its mark have been
    // taken and its delay has passed
    task send_timed_macs();
      while (!read_stream_done || timed_macs.size() != 0) begin
        @(posedge vif.core_clk);
        if (timed_macs.size() == 0 || lines_taken[READ] < timed_macs[0].lines) begin
          continue;
        end
        if (timed_macs[0].delay > 0) begin
          timed_macs[0].delay--;
        end else if (chunk_mac_free()) begin
          exp_chunk_queue.push_back(timed_macs.pop_front().item);
        end
      end
    endtask

    // The read stream stops behind the chunk's last line, and its MAC is
    // sent 10 to 50 cycles later with no read line behind it. The stream
    // resumes once the chunk result has come.
    task quiet_chunk_mac(logic [33:0] chunk, exp_item_t item);
      longint start;
      longint taken;
      longint mac_edge;
      start = core_edges;
      while (beat_queue[READ].size() != 0 || beat_offering[READ] || timed_macs.size() != 0 || !chunk_mac_free()) begin
        @(posedge vif.core_clk);
        check_overdue(start, 5000, "read lines ahead of a MAC with none behind it");
      end
      wait_core(10 + random_below(41));
      while (!chunk_mac_free()) begin
        @(posedge vif.core_clk);
      end
      taken = expected_taken;
      exp_chunk_queue.push_back(item);
      while (expected_taken == taken) begin
        @(posedge vif.core_clk);
        check_overdue(start, 8000, "MAC with no read line behind it");
      end
      #0.01;
      mac_edge = core_edges;
      while ((model.chunk_macs_held.size() != 0 || chunk_owed(chunk)) && core_edges - mac_edge < SWEEP_MAC_BOUND) begin
        @(posedge vif.core_clk);
        #0.01;
      end
      if (model.chunk_macs_held.size() != 0 || chunk_owed(chunk)) begin
        bench_error($sformatf("chunk %09h: no chunk result %0d cycles after its expected chunk MAC, with no read line behind it and a sweep step every cycle",
                              chunk, SWEEP_MAC_BOUND));
        sweep_unanswered++;
        reg_write(REG_SWEEP_INTERVAL, 32'd0);
        start = core_edges;
        while (model.chunk_macs_held.size() != 0 || chunk_owed(chunk)) begin
          @(posedge vif.core_clk);
          check_overdue(start, 3000, "MAC with the sweep stopped");
        end
        reg_write(REG_SWEEP_INTERVAL, 32'd1);
        return;
      end
      sweep_answered++;
      if (core_edges - mac_edge < sweep_latency_low) begin
        sweep_latency_low = int'(core_edges - mac_edge);
      end
      if (core_edges - mac_edge > sweep_latency_high) begin
        sweep_latency_high = int'(core_edges - mac_edge);
      end
    endtask

    // Coarse read chunks whose MACs are sent before, among or behind their
    // lines, some wrong, with bursts of fine reads between them
    task sweep_read_stream(int chunks);
      exp_item_t   item;
      logic [33:0] chunk;
      int          burst;
      bit          quiet;
      while (read_chunks < chunks) begin
        release_slots();
        if (beat_queue[READ].size() > 48) begin
          @(posedge vif.core_clk);
          continue;
        end
        if (random_chance(25)) begin
          burst = 1 + random_below(4);
          for (int i = 0; i < burst; i++) begin
            job_read_fine(random_fine_addr(), random_chance(5), random_chance(10) ? random_below(4) : 0);
          end
          read_lines_queued += burst;
          continue;
        end
        chunk = reserve_chunk(READ);
        plan_chunk(chunk, random_chance(50));
        item.kind   = 1'b1;
        item.key_id = key_slot;
        item.addr   = {chunk, 6'(random64())};
        item.data   = plan_mac;
        if (random_chance(10)) begin
          item.data ^= 64'd1 << random_below(64);
          corrupt_chunks++;
        end
        quiet = read_chunks == chunks - 1 || random_chance(15);
        if (!quiet) begin
          timed_macs.push_back('{item: item, lines: read_lines_queued + random_below(65), delay: random_below(8)});
        end
        for (int k = 0; k < 64; k++) begin
          queue_line(READ, plan_lines[k], random_chance(10) ? random_below(4) : 0);
          queue_pad(READ, plan_lines[k].addr, plan_pads[k]);
        end
        read_lines_queued += 64;
        read_chunks++;
        if (quiet) begin
          quiet_chunk_mac(chunk, item);
          quiet_chunks++;
        end
      end
      read_stream_done = 1'b1;
    endtask

    task run_sweep_traffic();
      mix_t   write_mix;
      int     chunks;
      int     results;
      int     others;
      longint start;
      bring_up();
      write_mix = '{coarse_percent: 30, partial_percent: 10, gap_percent: 10, shuffle_percent: 50};
      chunks    = 24;
      void'($value$plusargs("sweep_chunks=%d", chunks));
      reg_write(REG_SWEEP_AGE, 32'd15);
      reg_write(REG_SWEEP_INTERVAL, 32'd1);
      timed_macs.delete();
      read_lines_queued  = lines_taken[READ];
      read_stream_done   = 1'b0;
      read_chunks        = 0;
      quiet_chunks       = 0;
      corrupt_chunks     = 0;
      sweep_latency_low  = 1000;
      sweep_latency_high = 0;
      sweep_answered     = 0;
      sweep_unanswered   = 0;
      start              = core_edges;
      generate_stop      = 1'b0;
      fork
        generate_stream(WRITE, write_mix, 1200);
        sweep_read_stream(chunks);
        send_timed_macs();
      join
      wait_quiet(20000, "traffic with a sweep step every cycle");
      $display("e5_sweep_traffic: %0d read chunks (%0d with a wrong MAC, %0d with none behind their MAC) and %0d/%0d lines in %0d cycles",
               read_chunks, corrupt_chunks, quiet_chunks, lines_taken[WRITE], lines_taken[READ], core_edges - start);
      if (sweep_answered != 0) begin
        $display("e5_sweep_traffic: %0d of %0d MACs with no read line behind them answered, %0d to %0d cycles after the MAC",
                 sweep_answered, quiet_chunks, sweep_latency_low, sweep_latency_high);
      end

      // A sweep step is queued in almost every cycle, so IDLE is read with
      // the sweep stopped
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      wait_idle("traffic with a sweep step every cycle");
      results = model.status_seen[READ][1][STATUS_OK] + model.status_seen[READ][1][STATUS_MISMATCH];
      others  = model.results_seen[READ] - results - model.status_seen[READ][0][STATUS_OK] -
                model.status_seen[READ][0][STATUS_MISMATCH];
      if (results != read_chunks || model.status_seen[READ][1][STATUS_MISMATCH] != corrupt_chunks || others != 0) begin
        bench_error($sformatf("%0d read chunks (%0d with a wrong MAC): %0d ok and %0d mismatch chunk results", read_chunks,
                              corrupt_chunks, model.status_seen[READ][1][STATUS_OK],
                              model.status_seen[READ][1][STATUS_MISMATCH]));
      end
    endtask

    // ========================================================================
    // Run: context slot fold
    // ========================================================================

    // For each chunk bit b from 8 to 33 the chunks are A with bit b clear, C
    // with bit b flipped and B with bits b and b mod 8 flipped, so that B
    // shares A's slot and C does not. fold_slot holds A's slot, chosen so
    // that the slots of A and C are all distinct.
    localparam int FOLD_LOW  = 8;
    localparam int FOLD_HIGH = 33;
    localparam int FOLD_BITS = FOLD_HIGH - FOLD_LOW + 1;

    logic [7:0]  fold_slot [FOLD_BITS];

    function logic [33:0] chunk_in_slot(logic [25:0] high, logic [7:0] slot);
      logic [33:0] chunk;
      chunk      = {high, 8'h00};
      chunk[7:0] = slot ^ slot_of(chunk);
      return chunk;
    endfunction

    function void plan_fold_slots();
      bit         used [256];
      logic [7:0] mask;
      int         slot;
      foreach (used[s]) begin
        used[s] = 1'b0;
      end
      for (int b = FOLD_LOW; b <= FOLD_HIGH; b++) begin
        mask = 8'd1 << (b % 8);
        slot = 0;
        while (used[slot] || used[8'(slot) ^ mask]) begin
          slot++;
        end
        used[slot]              = 1'b1;
        used[8'(slot) ^ mask]   = 1'b1;
        fold_slot[b - FOLD_LOW] = 8'(slot);
      end
    endfunction

    function logic [33:0] fold_first(int b);
      return chunk_in_slot('0, fold_slot[b - FOLD_LOW]);
    endfunction

    function logic [33:0] fold_apart(int b);
      return fold_first(b) ^ (34'd1 << b);
    endfunction

    function logic [33:0] fold_shared(int b);
      return fold_apart(b) ^ (34'd1 << (b % 8));
    endfunction

    // The sweep closes every open context with chunk result incomplete at
    // the address that it rebuilds from the tag and the slot
    task sweep_fold_contexts(int write_count, int read_count, string what);
      int     prior [2];
      longint start;
      prior[WRITE]   = model.sweep_closed[WRITE];
      prior[READ]    = model.sweep_closed[READ];
      model.sweep_on = 1'b1;
      reg_write(REG_SWEEP_AGE, 32'd1);
      reg_write(REG_SWEEP_INTERVAL, 32'd1);
      start = core_edges;
      while (model.sweep_closed[WRITE] - prior[WRITE] < write_count ||
             model.sweep_closed[READ] - prior[READ] < read_count) begin
        @(posedge vif.core_clk);
        check_overdue(start, 2 * 256 * 8, what);
      end
      reg_write(REG_SWEEP_INTERVAL, 32'd0);
      wait_core(20);
      model.sweep_on = 1'b0;
      for (int dir = 0; dir < 2; dir++) begin
        for (int slot = 0; slot < 256; slot++) begin
          if (model.contexts[dir][slot].open) begin
            bench_error($sformatf("%s: %s context of chunk %09h left open by the sweep", what,
                                  dir == WRITE ? "write" : "read", model.contexts[dir][slot].chunk));
          end
        end
      end
    endtask

    task run_slot_fold();
      logic [33:0] first;
      logic [33:0] shared;
      logic [33:0] apart;
      logic [33:0] chunk;
      int          refused;
      bring_up();
      plan_fold_slots();

      // Coarse lines: B conflicts with the open A in both directions, and
      // the write line of C opens a context of its own
      for (int b = FOLD_LOW; b <= FOLD_HIGH; b++) begin
        first  = fold_first(b);
        shared = fold_shared(b);
        apart  = fold_apart(b);
        if (slot_of(shared) != slot_of(first) || slot_of(apart) == slot_of(first)) begin
          bench_error($sformatf("bench: chunks of bit %0d do not share and split slots as planned", b));
        end
        job_write_line({first, 6'd0}, key_slot, 1'b0, {first, 6'd0});
        job_write_line({shared, 6'd1}, key_slot, 1'b0, {shared, 6'd1});
        job_write_line({apart, 6'd2}, key_slot, 1'b0, {apart, 6'd2});
        job_read_line({first, 6'd0}, key_slot, {first, 6'd0}, 1'b0, '0);
        job_read_line({shared, 6'd1}, key_slot, {shared, 6'd1}, 1'b0, '0);
      end
      wait_quiet(3000, "coarse lines of chunks on one slot");

      // Expected chunk MACs: B conflicts with the open A, C opens a read
      // context of its own, and a read line of C then merges into it
      for (int b = FOLD_LOW; b <= FOLD_HIGH; b++) begin
        queue_expected(1'b1, key_slot, {fold_shared(b), 6'd0}, random64());
      end
      wait_quiet(3000, "expected chunk MACs of chunks on one slot");
      for (int b = FOLD_LOW; b <= FOLD_HIGH; b++) begin
        queue_expected(1'b1, key_slot, {fold_apart(b), 6'd0}, random64());
      end
      wait_quiet(3000, "expected chunk MACs of chunks on their own slots");
      for (int b = FOLD_LOW; b <= FOLD_HIGH; b++) begin
        job_read_line({fold_apart(b), 6'd2}, key_slot, {fold_apart(b), 6'd2}, 1'b0, '0);
      end
      wait_quiet(3000, "read lines into contexts opened by expected chunk MACs");
      if (model.status_seen[WRITE][0][STATUS_CONFLICT] != FOLD_BITS || model.results_seen[WRITE] != FOLD_BITS ||
          model.status_seen[READ][0][STATUS_CONFLICT] != FOLD_BITS ||
          model.status_seen[READ][1][STATUS_CONFLICT] != FOLD_BITS || model.results_seen[READ] != 2 * FOLD_BITS) begin
        bench_error($sformatf("chunks on one slot: %0d write line, %0d read line and %0d read chunk conflicts, %0d and %0d results, %0d each and %0d and %0d expected",
                              model.status_seen[WRITE][0][STATUS_CONFLICT], model.status_seen[READ][0][STATUS_CONFLICT],
                              model.status_seen[READ][1][STATUS_CONFLICT], model.results_seen[WRITE],
                              model.results_seen[READ], FOLD_BITS, FOLD_BITS, 2 * FOLD_BITS));
      end

      // Contexts of A and C closed by the sweep
      sweep_fold_contexts(2 * FOLD_BITS, 2 * FOLD_BITS, "sweep of chunks with one high bit");

      // Map writes refused while the window chunk with bit b set has an open
      // context. MAP_BASE carries chunk bits 33 to 14, so bits from 14 up
      // reach the check's slot through it. A partial write closes the write
      // context, and the read context stays open for the sweep.
      refused = 0;
      for (int b = FOLD_LOW; b <= FOLD_HIGH; b++) begin
        chunk = chunk_in_slot(26'd1 << (b - FOLD_LOW), 8'(5 + 9 * (b - FOLD_LOW)));
        if (chunk[33:14] != model.map_base) begin
          reg_write(REG_MAP_BASE, {12'b0, chunk[33:14]});
        end
        load_map_entry(chunk[13:0], 2'd1);
        job_write_line({chunk, 6'd0}, key_slot, 1'b0, {chunk, 6'd0});
        wait_quiet(2000, "write context of a window chunk");
        wait_core(20);
        if (model.chunk_open(WRITE, chunk)) begin
          refused++;
        end
        reg_write(REG_MAP_CLASS, 32'd0);
        job_write_line({chunk, 6'd1}, key_slot, 1'b1, {chunk, 6'd1});
        queue_expected(1'b1, key_slot, {chunk, 6'd0}, random64());
        wait_quiet(2000, "read context of a window chunk");
        wait_core(20);
        if (model.chunk_open(READ, chunk) && !model.chunk_open(WRITE, chunk)) begin
          refused++;
        end
        reg_write(REG_MAP_CLASS, 32'd0);
      end
      if (refused != 2 * FOLD_BITS) begin
        bench_error($sformatf("bench: %0d of %0d map writes met an open context", refused, 2 * FOLD_BITS));
      end
      sweep_fold_contexts(0, FOLD_BITS, "sweep of window chunks");
      wait_idle("slot fold");
      $display("e6_slot_fold: chunk bits %0d to %0d, %0d/%0d line and %0d chunk conflicts, %0d/%0d contexts closed by the sweep, %0d map writes refused",
               FOLD_LOW, FOLD_HIGH, model.status_seen[WRITE][0][STATUS_CONFLICT],
               model.status_seen[READ][0][STATUS_CONFLICT], model.status_seen[READ][1][STATUS_CONFLICT],
               model.sweep_closed[WRITE], model.sweep_closed[READ], refused);
    endtask


    // ========================================================================
    // Clocks
    // ========================================================================

    // Inputs change 10% of a period after the rising edge and the ports are
    // sampled 1 ps before it, so Verilator's and an event simulator's region
    // orders give the same transfers. The clock nets themselves are written by
    // the port bundle on the same periods.
    task core_clock();
      int high_ps;
      int low_ps;
      int skew_ps;
      high_ps        = core_period_ps / 2;
      low_ps         = core_period_ps - high_ps;
      skew_ps        = core_period_ps / 10;
      core_edges     = 0;
      forever begin
        core_edge_due = $realtime + low_ps / 1000.0;
        #((low_ps - 1) / 1000.0);
        core_sample();
        #0.001;
        core_edges++;
        if (core_reset_edges >= 0) begin
          core_reset_edges++;
        end
        #(skew_ps / 1000.0);
        core_drive();
        #((high_ps - skew_ps) / 1000.0);
      end
    endtask

    task mgmt_clock();
      mgmt_edges = 0;
      forever begin
        mgmt_edge_due = $realtime + MGMT_PERIOD_PS / 2000.0;
        #((MGMT_PERIOD_PS / 2 - 1) / 1000.0);
        mgmt_sample();
        #0.001;
        mgmt_edges++;
        #0.5;
        mgmt_drive();
        #(MGMT_PERIOD_PS / 2000.0 - 0.5);
      end
    endtask

    task watchdog();
      int limit_us;
      limit_us = 400;
      void'($value$plusargs("watchdog_us=%d", limit_us));
      #(limit_us * 1000.0);
      bench_error($sformatf("watchdog: %s did not finish in %0d us", test_name, limit_us));
      finish_bench();
    endtask

    task run();
      string cases;
      int    split;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("period_ns=%f", period_ns));
      core_period_ps = int'(period_ns * 1000.0);
      void'($value$plusargs("seed=%d", seed));
      trace = $test$plusargs("trace");
      void'($value$plusargs("errors=%d", error_limit));
      random_seed(seed);
      derive_powers(random64() | 64'd1);
      fork
        core_clock();
        mgmt_clock();
        watchdog();
      join_none
      $display("%s: seed %0d, core_clk %0d ps", test_name, seed, core_period_ps);

      // A run may hold several cases, named in order and separated by commas
      cases = test_name;
      while (cases.len() != 0) begin
        split = cases.len();
        for (int i = 0; i < cases.len(); i++) begin
          if (cases[i] == ",") begin
            split = i;
            break;
          end
        end
        test_name = cases.substr(0, split - 1);
        cases     = split < cases.len() ? cases.substr(split + 1, cases.len() - 1) : "";
        if (power_on_done) begin
          next_case();
        end
        $display("%s: case begins", test_name);
        run_case();
        if (model.outstanding() != 0) begin
          bench_error($sformatf("%s: %0d results owed at the end of the case", test_name, model.outstanding()));
        end
      end
      finish_bench();
    endtask

    task run_case();
      case (test_name)
        "workload":            run_workload();
        "r1_coarse_reads":     run_coarse_reads();
        "r2_expected_order":   run_expected_order();
        "r3_aligned_buffers":  run_aligned_buffers();
        "r4_latency":          run_latency();
        "r5_status_codes":     run_status_codes();
        "r6_abandoned_chunks": run_abandoned_chunks();
        "r7_apb_resets":       run_apb_resets();
        "r8_core_reset":       run_core_reset();
        "r9_map_writes":       run_map_writes();
        "r15_backpressure":    run_backpressure();
        "c2_disable_drain":    run_disable_drain();
        "e1_paused_line":      run_paused_line();
        "e2_chunk_mac_order":  run_chunk_mac_order();
        "e3_next_read_order":  run_next_read_order();
        "e4_sweep_chunk_mac":  run_sweep_chunk_mac();
        "e5_sweep_traffic":    run_sweep_traffic();
        "e6_slot_fold":        run_slot_fold();
        default:               bench_error({"unknown test ", test_name});
      endcase
    endtask

    // The next case starts from a power-on reset with the bench's own state
    // cleared, so that its counts are its own
    task next_case();
      wait_core(100);
      ready_mode[WRITE]    = READY_HIGH;
      ready_mode[READ]     = READY_HIGH;
      pad_hold[WRITE]      = 1'b0;
      pad_hold[READ]       = 1'b0;
      pad_idle_percent     = 0;
      exp_idle_percent     = 0;
      pad_fixed_preference = 1'b0;
      generate_stop        = 1'b0;
      wait_quiet(20000, "end of the previous case");
      clear_reservations();
      model.sweep_on      = 1'b0;
      model.check_latency = 1'b0;
      for (int dir = 0; dir < 2; dir++) begin
        model.results_seen[dir] = 0;
        model.sweep_closed[dir] = 0;
        results_taken[dir]      = 0;
        lines_discarded[dir]    = 0;
        for (int kind = 0; kind < 2; kind++) begin
          for (int status = 0; status < 8; status++) begin
            model.status_seen[dir][kind][status] = 0;
          end
        end
      end
      derive_powers(random64() | 64'd1);
    endtask

  endclass

endpackage
