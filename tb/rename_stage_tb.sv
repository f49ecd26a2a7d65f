module rename_stage_tb;
  import rename_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PREGS_PER_CLUSTER = 48;   // must equal the RTL default
  localparam longint CYCLE_LIMIT = 60000;
  localparam int ERROR_LIMIT = 10;

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT
  logic         rst_n;
  logic [5:0]   dec_valid;
  logic [287:0] dec_uop;
  logic         dec_stall;
  logic         br_redirect_valid;
  logic [5:0]   br_redirect_ckpt;
  logic         br_release_valid;
  logic [5:0]   br_release_ckpt;
  logic         br_ckpt_valid;
  logic [5:0]   br_ckpt_id;
  logic [5:0]   ret_free_valid;
  logic [47:0]  ret_free_tag;
  logic [2:0]   disp0_valid, disp1_valid, disp2_valid, disp3_valid;
  logic [191:0] disp0_uop, disp1_uop, disp2_uop, disp3_uop;
  logic [1:0]   disp0_credit, disp1_credit, disp2_credit, disp3_credit;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rename_stage dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .dec_valid         (dec_valid),
    .dec_uop           (dec_uop),
    .dec_stall         (dec_stall),
    .br_redirect_valid (br_redirect_valid),
    .br_redirect_ckpt  (br_redirect_ckpt),
    .br_release_valid  (br_release_valid),
    .br_release_ckpt   (br_release_ckpt),
    .br_ckpt_valid     (br_ckpt_valid),
    .br_ckpt_id        (br_ckpt_id),
    .ret_free_valid    (ret_free_valid),
    .ret_free_tag      (ret_free_tag),
    .disp0_valid       (disp0_valid),
    .disp0_uop         (disp0_uop),
    .disp0_credit      (disp0_credit),
    .disp1_valid       (disp1_valid),
    .disp1_uop         (disp1_uop),
    .disp1_credit      (disp1_credit),
    .disp2_valid       (disp2_valid),
    .disp2_uop         (disp2_uop),
    .disp2_credit      (disp2_credit),
    .disp3_valid       (disp3_valid),
    .disp3_uop         (disp3_uop),
    .disp3_credit      (disp3_credit),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  wire [3:0][2:0]   port_valid = {disp3_valid, disp2_valid, disp1_valid, disp0_valid};
  wire [3:0][191:0] port_uop   = {disp3_uop, disp2_uop, disp1_uop, disp0_uop};

  // RUN STATE
  rename_model model;
  string       test_name;
  int unsigned seed;
  longint      cycle;
  int          errors;
  bit          defer_errors;
  int          deferred_errors;
  string       deferred_message;
  bit          compare_enabled;
  bit          trace;
  bit          junk_next;
  event        cycle_done;

  // RANDOM NUMBERS
  bit [63:0] random_state;

  function automatic int unsigned rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int urand(int n);
    if (n <= 1) return 0;
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return urand(100) < percent;
  endfunction

  // ERRORS
  // The run ends only at the end of the time step, so code after a finish must stay quiet.
  bit finished;

  task automatic stop_run();
    finished = 1;
    $finish;
  endtask

  task automatic fail(string message);
    if (finished) return;
    if (defer_errors) begin
      if (deferred_errors == 0) deferred_message = message;
      deferred_errors++;
      return;
    end
    errors++;
    $display("ERROR: %s: cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %s stopped after %0d errors", test_name, errors);
      stop_run();
    end
  endtask

  task automatic fatal(string message);
    if (finished) return;
    $display("ERROR: %s: cycle %0d: %s", test_name, cycle, message);
    $display("BENCH FAIL: %s", test_name);
    stop_run();
    forever @(cycle_done);
  endtask

  // KNOBS
  int decode_rate;         // percent of cycles in which a new group is offered
  int group_min, group_max;
  int branch_percent;      // groups with a branch
  int extra_branch_percent;
  int config_percent;      // micro-ops that are configuration packets
  int config_write_percent;
  int enables_write_percent;
  int zero_source_percent;
  int no_dest_percent;
  int register_span;
  int credit_mode;         // 0 prompt, 1 random, 2 none
  int credit_percent;
  int retire_mode;         // 0 prompt, 1 random, 2 withheld
  int release_mode;        // 0 prompt, 1 random, 2 none
  int release_percent;
  int redirect_percent;
  int bogus_percent;
  bit wrong_path_offers;
  bit junk_in_reset;
  bit junk_now;            // cycle F, whose inputs are ignored as well

  // DRIVEN VALUES OF THE CURRENT CYCLE
  bit        drive_rst_n;
  bit        drive_redirect_valid;
  bit [5:0]  drive_redirect_ckpt;
  bit        drive_release_valid;
  bit [5:0]  drive_release_ckpt;
  bit [5:0]  drive_free_valid;
  bit [47:0] drive_free_tag;
  bit [7:0]  drive_credit;

  // ONE-SHOT REQUESTS FROM DIRECTED CASES
  bit        force_redirect;
  bit [5:0]  force_redirect_id;
  bit        force_release;
  bit [5:0]  force_release_id;
  int        force_retire;        // retire this many micro-ops in the next cycle, -1 for none
  bit        force_free;
  bit [7:0]  force_free_tag;

  // DECODE
  typedef struct {
    int             count;
    bit [5:0][47:0] uop;
    int             id;
  } script_t;

  script_t        script [$];
  bit             offer_valid;
  int             offer_count;
  bit [5:0][47:0] offer_uop;
  int             offer_group;
  bit             offer_wrong;
  int             group_number;
  int unsigned    uop_serial;
  longint         last_redirect;
  longint         taken_cycle_of [int];
  longint         dispatch_cycle_of [int];
  int             ckpt_of [int];

  // SCOREBOARD OF TAKEN AND DISPATCHED MICRO-OPS
  typedef struct {
    bit [47:0] uop;
    int        group;
    int        slot;
    int        count;
    int        branch_slot;
    longint    taken_cycle;
  } pending_t;

  typedef struct {
    bit [7:0] new_tag;
    bit [7:0] old_tag;
    bit       has_dest;
    bit       old_dead;
    bit       ckpt;
    bit [5:0] ckpt_id;
    longint   serial;
  } inflight_t;

  pending_t  pending [$];
  inflight_t inflight [$];
  bit [7:0]  arch_map [32];
  bit        arch_dead [32];
  bit [3:0]  arch_enables;
  bit [5:0]  arch_threshold;
  bit [3:0]  group_enables;
  bit [5:0]  group_threshold;
  bit        tag_live [256];
  bit        id_live [64];
  longint    id_order [64];
  longint    id_serial [64];
  bit [7:0]  ckpt_arch_map [64][32];
  bit        ckpt_dead [64][32];
  bit [3:0]  ckpt_enables [64];
  bit [5:0]  ckpt_threshold [64];
  bit [5:0]  next_ckpt;
  longint    dispatch_serial;
  longint    announce_count;
  int        held [4];
  bit        occupancy_zero_expected;

  // MEASUREMENTS
  bit        count_latency;
  int        latency_max;
  int        latency_groups;
  longint    dispatched_uops;
  bit        probe_active;
  int        probe_count [4];
  longint    restore_redirect;
  bit        restore_waiting;
  bit [5:0]  restore_id;
  int        restore_max;
  int        restore_measured;
  bit        restored [64];
  longint    last_dispatch_cycle;

  // SAMPLED OUTPUTS
  bit             s_dec_stall;
  bit [3:0][2:0]  s_valid;
  bit [3:0][2:0][63:0] s_uop;
  bit             s_ckpt_valid;
  bit [5:0]       s_ckpt_id;

  // HELD VALUES AT THE PORTS
  // A held value is judged only once it was loaded after power-up or the last reset, because the
  // reset gives these flops no value.
  bit             lane_loaded [4][3];
  bit [63:0]      lane_last [4][3];
  longint         lane_last_cycle [4][3];
  bit             lane_bad [4][3];
  bit [63:0]      lane_bad_value [4][3];
  bit             ckpt_id_loaded;
  bit [5:0]       ckpt_id_last;
  longint         ckpt_id_last_cycle;
  bit             ckpt_id_bad;
  bit [5:0]       ckpt_id_bad_value;

  // MICRO-OP BUILDERS
  function automatic bit [47:0] plain_uop(int source1, int source2, int dest, bit branch = 0);
    bit [47:0] u = '0;
    u[4:0] = 5'(source1);
    u[9:5] = 5'(source2);
    u[14:10] = 5'(dest);
    u[15] = branch;
    u[47:17] = 31'(uop_serial);
    uop_serial++;
    return u;
  endfunction

  function automatic bit [47:0] config_uop(bit write, int register, bit [27:0] data,
                                           int source1 = 0, int source2 = 0, int dest = 0);
    bit [47:0] u = '0;
    u[4:0] = 5'(source1);
    u[9:5] = 5'(source2);
    u[14:10] = 5'(dest);
    u[16] = 1'b1;
    u[17] = write;
    u[19:18] = 2'(register);
    u[47:20] = write ? data : 28'd0;
    return u;
  endfunction

  function automatic int random_register();
    return 1 + urand(register_span);
  endfunction

  function automatic bit [47:0] random_uop();
    int s1 = chance(zero_source_percent) ? 0 : random_register();
    int s2 = chance(zero_source_percent + 15) ? 0 : random_register();
    int d = chance(no_dest_percent) ? 0 : 1 + urand(31);
    return plain_uop(s1, s2, d);
  endfunction

  function automatic bit [47:0] random_config_uop();
    bit        write = chance(config_write_percent);
    int        register = urand(4);
    bit [27:0] data = {rand32(), rand32()};
    int        s1 = chance(50) ? 0 : random_register();
    int        d = chance(50) ? 0 : 1 + urand(31);
    if (write) begin
      if (register == 0 && !chance(enables_write_percent)) register = 1;
      if (register == 0) data[3:0] = chance(30) ? 4'b1111 : 4'(rand32());
      if (register == 1) data[5:0] = chance(70) ? 6'(16 + urand(17)) : 6'(rand32());
    end
    return config_uop(write, register, data, s1, 0, d);
  endfunction

  // Configuration packets are matched at the ports by payload, so the ones of a group must differ.
  function automatic bit config_clash(bit [5:0][47:0] uops, int count, bit [47:0] u);
    for (int s = 0; s < count; s++) begin
      if (uops[s][16] && !uops[s][17] && !u[17] && uops[s][19:18] == u[19:18]) return 1;
      if (uops[s][16] && uops[s][17] && u[17] && uops[s][47:17] == u[47:17]) return 1;
    end
    return 0;
  endfunction

  function automatic script_t random_group(int count);
    script_t g;
    g.count = count;
    g.uop = '0;
    for (int s = 0; s < count; s++) begin
      bit [47:0] u;
      if (chance(config_percent)) begin
        u = random_config_uop();
        while (config_clash(g.uop, s, u)) u = random_config_uop();
      end else begin
        u = random_uop();
      end
      g.uop[s] = u;
    end
    if (chance(branch_percent)) begin
      int b = urand(count);
      g.uop[b] = plain_uop(g.uop[b][16] ? 0 : g.uop[b][4:0], 0, 0, 1);
      if (chance(extra_branch_percent)) begin
        int e = urand(count);
        if (!g.uop[e][16]) g.uop[e][15] = 1'b1;
      end
    end
    g.id = -1;
    return g;
  endfunction

  function automatic int queue_group(int count, bit [5:0][47:0] uops);
    script_t g;
    g.count = count;
    g.uop = uops;
    g.id = group_number;
    group_number++;
    script.push_back(g);
    return g.id;
  endfunction

  // ARCHITECTURAL TRACKING
  function automatic void recompute_live();
    for (int t = 0; t < 256; t++) tag_live[t] = 0;
    for (int r = 1; r < 32; r++) if (!arch_dead[r]) tag_live[arch_map[r]] = 1;
    foreach (inflight[i])
      if (inflight[i].has_dest && !inflight[i].old_dead) tag_live[inflight[i].old_tag] = 1;
    foreach (inflight[i])
      if (inflight[i].has_dest) tag_live[inflight[i].new_tag] = 1;
  endfunction

  function automatic void tracker_reset();
    for (int r = 0; r < 32; r++) begin
      arch_map[r] = rename_model::reset_tag(r);
      arch_dead[r] = 0;
    end
    arch_enables = 4'b1111;
    arch_threshold = 6'd24;
    for (int k = 0; k < 64; k++) id_live[k] = 0;
    next_ckpt = 0;
    pending.delete();
    inflight.delete();
    for (int c = 0; c < 4; c++) held[c] = 0;
    forget_held();
    recompute_live();
    if (offer_wrong) offer_valid = 0;
    last_redirect = -100;
    restore_waiting = 0;
  endfunction

  function automatic int live_count();
    int n = 0;
    for (int k = 0; k < 64; k++) n += int'(id_live[k]);
    return n;
  endfunction

  function automatic bit drained();
    int h = 0;
    for (int c = 0; c < 4; c++) h += held[c];
    return !offer_valid && script.size() == 0 && pending.size() == 0 && inflight.size() == 0 && h == 0
           && live_count() == 0;
  endfunction

  // PLANNING OF THE INPUTS OF ONE CYCLE
  task automatic plan_decode();
    if (!offer_valid) begin
      if (cycle <= last_redirect + 1) begin
        if (wrong_path_offers && chance(50)) begin
          script_t g = random_group(1 + urand(6));
          offer_valid = 1;
          offer_count = g.count;
          offer_uop = g.uop;
          offer_group = group_number;
          group_number++;
          offer_wrong = 1;
        end
      end else if (script.size() > 0) begin
        script_t g = script.pop_front();
        offer_valid = 1;
        offer_count = g.count;
        offer_uop = g.uop;
        offer_group = g.id;
        offer_wrong = 0;
      end else if (decode_rate > 0 && chance(decode_rate)) begin
        script_t g = random_group(group_min + urand(group_max - group_min + 1));
        offer_valid = 1;
        offer_count = g.count;
        offer_uop = g.uop;
        offer_group = group_number;
        group_number++;
        offer_wrong = 0;
      end
    end
    if (offer_valid) begin
      dec_valid = 6'((1 << offer_count) - 1);
      dec_uop = offer_uop;
    end else begin
      dec_valid = 6'd0;
      dec_uop = {9{rand32()}};
    end
  endtask

  task automatic plan_credits();
    for (int c = 0; c < 4; c++) begin
      int limit = held[c] < 3 ? held[c] : 3;
      int n = 0;
      if (junk_now) n = urand(4);
      else if (credit_mode == 0) n = limit;
      else if (credit_mode == 1 && chance(credit_percent)) n = urand(limit + 1);
      if (!junk_now) held[c] -= n;
      drive_credit[2*c +: 2] = 2'(n);
    end
  endtask

  function automatic bit unresolved(inflight_t u);
    return u.ckpt && id_live[u.ckpt_id];
  endfunction

  task automatic plan_retire();
    int        limit;
    int        frees = 0;
    int        retired = 0;
    bit [7:0]  tags [6];
    int        slot [6];
    drive_free_valid = 0;
    drive_free_tag = {rand32(), rand32()};
    if (junk_now) begin
      begin
        drive_free_valid = 6'(rand32());
        for (int f = 0; f < 6; f++) drive_free_tag[8*f +: 8] = arch_map[1 + urand(31)];
      end
      return;
    end
    if (force_retire >= 0) limit = force_retire;
    else if (retire_mode == 0) limit = 12;
    else if (retire_mode == 1) limit = chance(60) ? urand(9) : 0;
    else limit = 0;
    force_retire = -1;
    while (retired < limit && frees < 6 && inflight.size() > 0 && !unresolved(inflight[0])) begin
      inflight_t u = inflight.pop_front();
      retired++;
      if (u.has_dest && !u.old_dead) begin
        tags[frees] = u.old_tag;
        frees++;
      end
    end
    if (force_free) begin
      tags[frees] = force_free_tag;
      frees++;
      force_free = 0;
    end
    for (int f = 0; f < 6; f++) slot[f] = f;
    for (int f = 5; f > 0; f--) begin
      int j = urand(f + 1);
      int t = slot[f];
      slot[f] = slot[j];
      slot[j] = t;
    end
    for (int f = 0; f < frees; f++) begin
      drive_free_valid[slot[f]] = 1'b1;
      drive_free_tag[8*slot[f] +: 8] = tags[f];
    end
    if (frees > 0) recompute_live();
  endtask

  function automatic int pick_live(bit oldest);
    int     best = -1;
    int     n = 0;
    for (int k = 0; k < 64; k++) begin
      if (id_live[k]) begin
        if (oldest) begin
          if (best < 0 || id_order[k] < id_order[best]) best = k;
        end else begin
          n++;
          if (urand(n) == 0) best = k;
        end
      end
    end
    return best;
  endfunction

  function automatic int pick_not_live();
    int k = urand(64);
    for (int i = 0; i < 64; i++) if (!id_live[(k + i) % 64]) return (k + i) % 64;
    return -1;
  endfunction

  task automatic plan_branch();
    int k;
    drive_redirect_valid = 0;
    drive_release_valid = 0;
    drive_redirect_ckpt = 6'(rand32());
    drive_release_ckpt = 6'(rand32());
    if (junk_now) begin
      begin
        drive_redirect_valid = chance(50);
        drive_release_valid = chance(50);
      end
      return;
    end
    if (force_redirect) begin
      drive_redirect_valid = 1;
      drive_redirect_ckpt = force_redirect_id;
      force_redirect = 0;
    end else if (redirect_percent > 0 && chance(redirect_percent) && live_count() > 0) begin
      drive_redirect_valid = 1;
      drive_redirect_ckpt = 6'(pick_live(0));
    end else if (bogus_percent > 0 && chance(bogus_percent)) begin
      k = pick_not_live();
      if (k >= 0) begin
        drive_redirect_valid = 1;
        drive_redirect_ckpt = 6'(k);
      end
    end
    if (force_release) begin
      drive_release_valid = 1;
      drive_release_ckpt = force_release_id;
      force_release = 0;
    end else if (release_mode == 0 && live_count() > 0) begin
      k = pick_live(1);
      if (!(drive_redirect_valid && 6'(k) == drive_redirect_ckpt)) begin
        drive_release_valid = 1;
        drive_release_ckpt = 6'(k);
      end
    end else if (release_mode == 1 && chance(release_percent) && live_count() > 0) begin
      drive_release_valid = 1;
      drive_release_ckpt = 6'(pick_live(0));
    end else if (bogus_percent > 0 && chance(bogus_percent)) begin
      k = pick_not_live();
      if (k >= 0) begin
        drive_release_valid = 1;
        drive_release_ckpt = 6'(k);
      end
    end
  endtask

  // COMPARISON WITH THE MODEL
  function automatic string uop_text(bit [63:0] u);
    return $sformatf("{dest %0d src1 %02h src2 %02h old %02h br %0d cfg %0d payload %08h}",
                     u[5:0], u[13:6], u[21:14], u[29:22], u[30], u[31], u[62:32]);
  endfunction

  task automatic compare_outputs();
    if (!compare_enabled) return;
    if (s_dec_stall != model.dec_stall)
      fail($sformatf("dec_stall expected %0d seen %0d", model.dec_stall, s_dec_stall));
    for (int c = 0; c < 4; c++) begin
      if (s_valid[c] != model.port.valid[c])
        fail($sformatf("disp%0d_valid expected %03b seen %03b", c, model.port.valid[c], s_valid[c]));
      for (int l = 0; l < 3; l++)
        if (s_valid[c][l] && model.port.valid[c][l] && s_uop[c][l] != model.port.uop[c][l])
          fail($sformatf("disp%0d_uop lane %0d expected %s seen %s", c, l,
                         uop_text(model.port.uop[c][l]), uop_text(s_uop[c][l])));
    end
    if (s_ckpt_valid != model.port.ckpt_valid)
      fail($sformatf("br_ckpt_valid expected %0d seen %0d", model.port.ckpt_valid, s_ckpt_valid));
    else if (s_ckpt_valid && s_ckpt_id != model.port.ckpt_id)
      fail($sformatf("br_ckpt_id expected %0d seen %0d", model.port.ckpt_id, s_ckpt_id));
  endtask

  // HELD VALUE CHECK
  // An idle lane shows the micro-op of the last cycle in which its valid was 1, and br_ckpt_id the
  // last announced ID, across redirects too. A wrong value is reported once while it stays.
  function automatic void forget_held();
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 3; l++) begin
        lane_loaded[c][l] = 0;
        lane_bad[c][l] = 0;
      end
    ckpt_id_loaded = 0;
    ckpt_id_bad = 0;
  endfunction

  task automatic check_held();
    if (!compare_enabled) return;
    for (int c = 0; c < 4; c++)
      for (int l = 0; l < 3; l++) begin
        if (s_valid[c][l]) begin
          lane_loaded[c][l] = 1;
          lane_last[c][l] = s_uop[c][l];
          lane_last_cycle[c][l] = cycle;
          lane_bad[c][l] = 0;
        end else if (lane_loaded[c][l] && s_uop[c][l] != lane_last[c][l]) begin
          if (!(lane_bad[c][l] && s_uop[c][l] == lane_bad_value[c][l]))
            fail($sformatf("disp%0d_uop lane %0d idle: expected the micro-op last carried in cycle %0d, %016h %s, seen %016h %s",
                           c, l, lane_last_cycle[c][l], lane_last[c][l], uop_text(lane_last[c][l]),
                           s_uop[c][l], uop_text(s_uop[c][l])));
          lane_bad[c][l] = 1;
          lane_bad_value[c][l] = s_uop[c][l];
        end else begin
          lane_bad[c][l] = 0;
        end
      end
    if (s_ckpt_valid) begin
      ckpt_id_loaded = 1;
      ckpt_id_last = s_ckpt_id;
      ckpt_id_last_cycle = cycle;
      ckpt_id_bad = 0;
    end else if (ckpt_id_loaded && s_ckpt_id != ckpt_id_last) begin
      if (!(ckpt_id_bad && s_ckpt_id == ckpt_id_bad_value))
        fail($sformatf("br_ckpt_id with br_ckpt_valid 0: expected %0d, announced in cycle %0d, seen %0d",
                       ckpt_id_last, ckpt_id_last_cycle, s_ckpt_id));
      ckpt_id_bad = 1;
      ckpt_id_bad_value = s_ckpt_id;
    end else begin
      ckpt_id_bad = 0;
    end
  endtask

  // END-TO-END CHECKS AT THE DISPATCH PORTS
  task automatic track_dispatch();
    int       n = 0;
    int       position [4][3];
    bit       used [6];
    int       lane_of_c [6];
    int       lane_of_l [6];
    int       group;
    int       first_slot;
    int       count;
    bit       ckpt_expected = 0;
    bit [3:0] enables_before;

    for (int c = 0; c < 4; c++) begin
      if (!(s_valid[c] inside {3'b000, 3'b001, 3'b011, 3'b111}))
        fail($sformatf("disp%0d_valid %03b is not contiguous from lane 0", c, s_valid[c]));
      n += $countones(s_valid[c]);
    end
    if (n == 0) begin
      if (s_ckpt_valid) fail("br_ckpt_valid with no micro-op on the ports");
      return;
    end
    last_dispatch_cycle = cycle;
    if (pending.size() < n) begin
      fail($sformatf("%0d micro-ops on the ports, only %0d taken and not yet dispatched", n, pending.size()));
      return;
    end
    for (int i = 0; i < 6; i++) used[i] = 0;

    // identify every lane
    for (int c = 0; c < 4; c++) begin
      int previous = -1;
      for (int l = 0; l < 3; l++) begin
        if (s_valid[c][l]) begin
          bit [63:0] u = s_uop[c][l];
          int        found = -1;
          for (int i = 0; i < n && found < 0; i++) begin
            bit [47:0] p = pending[i].uop;
            if (used[i] || p[16] != u[31]) continue;
            if (!p[16] && p[47:17] == u[62:32]) found = i;
            if (p[16] && p[17] && p[47:17] == u[62:32]) found = i;
            if (p[16] && !p[17] && p[19:17] == u[34:32]) found = i;
          end
          if (found < 0) begin
            fail($sformatf("disp%0d lane %0d carries %s, which matches none of the %0d oldest taken micro-ops",
                           c, l, uop_text(u), n));
            repeat (n) void'(pending.pop_front());
            return;
          end
          if (found < previous) fail($sformatf("disp%0d lanes are not in age order", c));
          previous = found;
          used[found] = 1;
          lane_of_c[found] = c;
          lane_of_l[found] = l;
        end
      end
    end

    // group boundaries
    group = pending[0].group;
    first_slot = pending[0].slot;
    count = pending[0].count;
    for (int i = 0; i < n; i++)
      if (pending[i].group != group)
        fail($sformatf("micro-ops of groups %0d and %0d share a dispatch cycle", group, pending[i].group));
    if (!(first_slot == 0 && n == count)) begin
      if (!($countones(arch_enables) == 1 && count > 3 &&
            ((first_slot == 0 && n == 3) || (first_slot == 3 && n == count - 3))))
        fail($sformatf("group %0d of %0d micro-ops dispatched as slots %0d to %0d", group, count,
                       first_slot, first_slot + n - 1));
    end

    // renaming in program order
    enables_before = arch_enables;
    for (int i = 0; i < n; i++) begin
      int        c = lane_of_c[i];
      bit [63:0] u = s_uop[c][lane_of_l[i]];
      bit [47:0] p = pending[i].uop;
      bit [7:0]  expect1 = p[4:0] == 0 ? {2'(c), 6'd0} : arch_map[p[4:0]];
      bit [7:0]  expect2 = p[9:5] == 0 ? {2'(c), 6'd0} : arch_map[p[9:5]];
      int        d = p[14:10];
      inflight_t f;
      string     where = $sformatf("group %0d slot %0d on disp%0d", group, pending[i].slot, c);

      if (!enables_before[c]) fail($sformatf("%s: cluster %0d is not enabled", where, c));
      if (u[13:6] != expect1) fail($sformatf("%s: source 1 (r%0d) tag %02h, producer has %02h", where, p[4:0], u[13:6], expect1));
      if (u[21:14] != expect2) fail($sformatf("%s: source 2 (r%0d) tag %02h, producer has %02h", where, p[9:5], u[21:14], expect2));
      if (u[30] != p[15] || u[31] != p[16] || u[63]) fail($sformatf("%s: flag bits %s", where, uop_text(u)));
      f.has_dest = d != 0;
      f.old_dead = 0;
      f.new_tag = {2'(c), u[5:0]};
      f.old_tag = u[29:22];
      if (d == 0) begin
        if (u[5:0] != 0 || u[29:22] != 0) fail($sformatf("%s: no destination, dispatched %s", where, uop_text(u)));
      end else begin
        if (u[5:0] == 0 || int'(u[5:0]) >= PREGS_PER_CLUSTER)
          fail($sformatf("%s: destination index %0d outside 1 to %0d", where, u[5:0], PREGS_PER_CLUSTER - 1));
        if (tag_live[f.new_tag]) fail($sformatf("%s: tag %02h allocated while still live", where, f.new_tag));
        if (u[29:22] != arch_map[d]) fail($sformatf("%s: old destination (r%0d) %02h, map has %02h", where, d, u[29:22], arch_map[d]));
        f.old_dead = arch_dead[d];
        arch_map[d] = f.new_tag;
        arch_dead[d] = 0;
        tag_live[f.new_tag] = 1;
        if (probe_active) probe_count[c]++;
      end

      // configuration packets
      if (p[16] && !p[17]) begin
        bit [27:0] value = u[62:35];
        case (p[19:18])
          2'd0: if (value != 28'(arch_enables)) fail($sformatf("%s: enables read %0h, expected %0h", where, value, arch_enables));
          2'd1: if (value != 28'(arch_threshold)) fail($sformatf("%s: threshold read %0d, expected %0d", where, value, arch_threshold));
          2'd2: begin
            if (value[27:24] != 0) fail($sformatf("%s: occupancy read %07h has bits above 23", where, value));
            for (int k = 0; k < 4; k++)
              if (value[6*k +: 6] > 32 || (occupancy_zero_expected && value[6*k +: 6] != 0))
                fail($sformatf("%s: occupancy of cluster %0d read %0d", where, k, value[6*k +: 6]));
          end
          default: if (value != 0) fail($sformatf("%s: register 3 read %0h", where, value));
        endcase
      end
      if (pending[i].slot == 0) begin
        group_enables = arch_enables;
        group_threshold = arch_threshold;
      end
      if (p[16] && p[17]) begin
        if (p[19:18] == 2'd0) group_enables = p[23:20] == 0 ? 4'b0001 : p[23:20];
        if (p[19:18] == 2'd1) group_threshold = p[25:20];
      end

      // checkpoint of the oldest branch
      f.ckpt = 0;
      f.serial = dispatch_serial;
      dispatch_serial++;
      if (pending[i].slot == pending[i].branch_slot) begin
        ckpt_expected = 1;
        if (id_live[next_ckpt]) fail($sformatf("%s: checkpoint %0d taken again while live", where, next_ckpt));
        f.ckpt = 1;
        f.ckpt_id = next_ckpt;
        id_live[next_ckpt] = 1;
        id_order[next_ckpt] = announce_count;
        id_serial[next_ckpt] = f.serial;
        announce_count++;
        for (int r = 0; r < 32; r++) begin
          ckpt_arch_map[next_ckpt][r] = arch_map[r];
          ckpt_dead[next_ckpt][r] = arch_dead[r];
        end
        ckpt_enables[next_ckpt] = p[16] ? arch_enables : group_enables;
        ckpt_threshold[next_ckpt] = group_threshold;
        ckpt_of[group] = next_ckpt;
        if (!s_ckpt_valid) fail($sformatf("%s: branch on the port without br_ckpt_valid", where));
        else if (s_ckpt_id != next_ckpt) fail($sformatf("%s: br_ckpt_id %0d, expected %0d", where, s_ckpt_id, next_ckpt));
        next_ckpt++;
      end
      inflight.push_back(f);
    end
    if (!ckpt_expected && s_ckpt_valid) fail($sformatf("br_ckpt_valid (id %0d) with no oldest branch of a group on the ports", s_ckpt_id));

    // last step of the group
    if (first_slot + n == count) begin
      int latency = int'(cycle - pending[0].taken_cycle);
      arch_enables = group_enables;
      arch_threshold = group_threshold;
      dispatch_cycle_of[group] = cycle;
      if (latency < 4) fail($sformatf("group %0d dispatched %0d cycles after it was taken", group, latency));
      if (count_latency && !model.blocked.exists(group)) begin
        latency_groups++;
        if (latency > latency_max) latency_max = latency;
        if (latency > 5) fail($sformatf("group %0d met no back-pressure and took %0d cycles (blocked entries %0d, exists %0d)", group, latency, model.blocked.num(), model.blocked.exists(group)));
      end
      if (restore_waiting) begin
        restore_waiting = 0;
        if (pending[0].taken_cycle == restore_redirect + 2 && !model.blocked.exists(group)) begin
          int r = int'(cycle - 2 - restore_redirect);
          restore_measured++;
          restored[restore_id] = 1;
          if (r > restore_max) restore_max = r;
        end
      end
    end
    dispatched_uops += n;
    for (int c = 0; c < 4; c++) held[c] += $countones(s_valid[c]);
    repeat (n) void'(pending.pop_front());
  endtask

  task automatic track_decode();
    if (!(offer_valid && dec_valid != 0 && !s_dec_stall && drive_rst_n)) return;
    offer_valid = 0;
    if (offer_wrong || cycle == last_redirect + 1) return;
    begin
      int branch_slot = -1;
      for (int s = offer_count - 1; s >= 0; s--) if (offer_uop[s][15]) branch_slot = s;
      for (int s = 0; s < offer_count; s++) begin
        pending_t p;
        p.uop = offer_uop[s];
        p.group = offer_group;
        p.slot = s;
        p.count = offer_count;
        p.branch_slot = branch_slot;
        p.taken_cycle = cycle;
        pending.push_back(p);
      end
      taken_cycle_of[offer_group] = cycle;
    end
  endtask

  task automatic track_branch();
    bit obey = drive_redirect_valid && id_live[drive_redirect_ckpt];
    bit [5:0] k = drive_redirect_ckpt;
    if (drive_release_valid && id_live[drive_release_ckpt]) begin
      if (!(obey && id_order[drive_release_ckpt] >= id_order[k])) id_live[drive_release_ckpt] = 0;
    end
    if (!obey) return;
    for (int j = 0; j < 64; j++)
      if (id_live[j] && id_order[j] >= id_order[k]) id_live[j] = 0;
    while (inflight.size() > 0 && inflight[$].serial > id_serial[k]) void'(inflight.pop_back());
    for (int r = 0; r < 32; r++) begin
      arch_map[r] = ckpt_arch_map[k][r];
      arch_dead[r] = ckpt_dead[k][r];
    end
    arch_enables = ckpt_enables[k];
    arch_threshold = ckpt_threshold[k];
    pending.delete();
    next_ckpt = k;
    recompute_live();
    last_redirect = cycle;
    restore_redirect = cycle;
    restore_waiting = 1;
    restore_id = k;
  endtask

  // ONE CYCLE
  // Every cycle is checked and driven at the falling edge, and test code resumes after it.

  always @(negedge clk) begin
    if (!finished) cycle_work();
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic cycle_work();
    s_dec_stall = dec_stall;
    s_valid = port_valid;
    s_uop = port_uop;
    s_ckpt_valid = br_ckpt_valid;
    s_ckpt_id = br_ckpt_id;

    rst_n = drive_rst_n;
    junk_now = junk_in_reset && (!drive_rst_n || junk_next);
    plan_decode();
    plan_credits();
    plan_retire();
    plan_branch();
    br_redirect_valid = drive_redirect_valid;
    br_redirect_ckpt = drive_redirect_ckpt;
    br_release_valid = drive_release_valid;
    br_release_ckpt = drive_release_ckpt;
    ret_free_valid = drive_free_valid;
    ret_free_tag = drive_free_tag;
    {disp3_credit, disp2_credit, disp1_credit, disp0_credit} = drive_credit;

    if (trace)
      $display("T %0d rst %0d dec %06b stall %0d valid %03b %03b %03b %03b ck %0d/%0d redirect %0d/%0d release %0d/%0d free %06b credit %08b pending %0d inflight %0d",
               cycle, drive_rst_n, dec_valid, s_dec_stall, s_valid[0], s_valid[1], s_valid[2], s_valid[3], s_ckpt_valid, s_ckpt_id,
               drive_redirect_valid, drive_redirect_ckpt, drive_release_valid, drive_release_ckpt, drive_free_valid, drive_credit,
               pending.size(), inflight.size());
    if (trace)
      $display("M alloc %0d id %0d step %0d count %0d buffer %0d [%0d %0d] offer %0d",
               model.alloc.valid, model.alloc.id, model.alloc.step, model.alloc.count, model.buffer_count,
               model.buffer[0].id, model.buffer[1].id, offer_group);
    compare_outputs();
    check_held();
    track_dispatch();
    track_decode();
    if (drive_rst_n && !junk_now) track_branch();
    model.step(drive_rst_n, dec_valid, dec_uop, dec_valid != 0 ? offer_group : -1,
               drive_redirect_valid, drive_redirect_ckpt, drive_release_valid, drive_release_ckpt,
               drive_free_valid, drive_free_tag, drive_credit);
    if (!drive_rst_n) tracker_reset();
    if (cycle == last_redirect + 1) offer_valid = 0;
    cycle++;
    if (cycle > CYCLE_LIMIT) fatal("cycle limit reached");
  endtask

  task automatic run(int cycles);
    repeat (cycles) tick();
  endtask

  // RESET
  task automatic reset_block(int length);
    drive_rst_n = 0;
    run(length);
    drive_rst_n = 1;
  endtask

  // KNOB SETS
  task automatic quiet_knobs();
    decode_rate = 0;
    group_min = 1;
    group_max = 6;
    branch_percent = 0;
    extra_branch_percent = 0;
    config_percent = 0;
    config_write_percent = 0;
    enables_write_percent = 0;
    zero_source_percent = 10;
    no_dest_percent = 10;
    register_span = 31;
    credit_mode = 0;
    credit_percent = 50;
    retire_mode = 0;
    release_mode = 0;
    release_percent = 0;
    redirect_percent = 0;
    bogus_percent = 0;
    wrong_path_offers = 1;
    junk_in_reset = 1;
  endtask

  task automatic traffic_knobs();
    quiet_knobs();
    decode_rate = 100;
    group_min = 1;
    group_max = 6;
    branch_percent = 40;
    extra_branch_percent = 15;
    config_percent = 3;
    config_write_percent = 50;
    enables_write_percent = 20;
  endtask

  task automatic stress_knobs();
    traffic_knobs();
    decode_rate = 80;
    credit_mode = 1;
    credit_percent = 45;
    retire_mode = 1;
    release_mode = 1;
    release_percent = 25;
    redirect_percent = 3;
    bogus_percent = 3;
  endtask

  // DRAIN AND FREE-TAG COUNT
  task automatic drain();
    int waited = 0;
    decode_rate = 0;
    credit_mode = 0;
    retire_mode = 0;
    release_mode = 0;
    redirect_percent = 0;
    bogus_percent = 0;
    while (!drained()) begin
      tick();
      waited++;
      if (waited > 600) begin
        for (int c = 0; c < 4; c++)
          $display("model cluster %0d: credits %0d queue %0d free %016h", c, model.credit[c], model.queue_count[c], model.free_vector[c]);
        $display("model alloc %0d step %0d count %0d buffer %0d seq %0d", model.alloc.valid, model.alloc.step, model.alloc.count, model.buffer_count, model.ckpt_sequence);
      end
      if (waited > 600)
        fatal($sformatf("no drain after 600 cycles: %0d taken micro-ops not dispatched, %0d not retired, %0d IDs live",
                        pending.size(), inflight.size(), live_count()));
    end
    run(8);
  endtask

  task automatic probe_free_tags(bit first_probe);
    int expected [4];
    int quiet = 0;
    int total = 0;
    int expected_total = 0;
    drain();
    if (arch_enables != 4'hf) config_write(0, 28'hf);
    for (int c = 0; c < 4; c++) expected[c] = PREGS_PER_CLUSTER - 1;
    for (int r = 1; r < 32; r++) if (!arch_dead[r]) expected[arch_map[r][7:6]]--;
    for (int c = 0; c < 4; c++) probe_count[c] = 0;
    if (first_probe) defer_errors = 1;
    probe_active = 1;
    retire_mode = 2;
    decode_rate = 100;
    group_min = 1;
    group_max = 1;
    branch_percent = 0;
    config_percent = 0;
    no_dest_percent = 0;
    while (quiet < 16) begin
      longint seen = dispatched_uops;
      tick();
      quiet = dispatched_uops == seen ? quiet + 1 : 0;
    end
    probe_active = 0;
    decode_rate = 0;
    defer_errors = 0;
    for (int c = 0; c < 4; c++) begin
      total += probe_count[c];
      expected_total += expected[c];
    end
    if (first_probe && total != expected_total) begin
      if ((total + 31) % 4 == 0)
        fatal($sformatf("PREGS_PER_CLUSTER mismatch: the bench has %0d, the RTL free lists hold %0d tags, which is PREGS_PER_CLUSTER = %0d",
                        PREGS_PER_CLUSTER, total, (total + 31) / 4 + 1));
      fatal($sformatf("PREGS_PER_CLUSTER check: %0d tags allocatable after reset, %0d expected", total, expected_total));
    end
    if (deferred_errors > 0) begin
      deferred_errors = 0;
      fail(deferred_message);
    end
    for (int c = 0; c < 4; c++)
      if (probe_count[c] != expected[c])
        fail($sformatf("free-tag count of cluster %0d is %0d, expected %0d (a tag leaked or was freed twice)",
                       c, probe_count[c], expected[c]));
    no_dest_percent = 10;
    drain();
  endtask

  task automatic read_registers_drained();
    bit [5:0][47:0] u;
    int g;
    u[0] = config_uop(0, 0, 0);
    u[1] = config_uop(0, 1, 0);
    u[2] = config_uop(0, 2, 0);
    u[3] = config_uop(0, 3, 0);
    g = queue_group(4, u);
    occupancy_zero_expected = 1;
    while (!dispatch_cycle_of.exists(g)) tick();
    occupancy_zero_expected = 0;
    drain();
  endtask

  task automatic wait_dispatched(int g);
    int waited = 0;
    while (!dispatch_cycle_of.exists(g)) begin
      tick();
      waited++;
      if (waited > 400) fatal($sformatf("group %0d not dispatched after 400 cycles", g));
    end
  endtask

  task automatic wait_announced(int g);
    int waited = 0;
    while (!ckpt_of.exists(g)) begin
      tick();
      waited++;
      if (waited > 400) fatal($sformatf("checkpoint of group %0d not announced after 400 cycles", g));
    end
  endtask

  function automatic bit [5:0][47:0] branch_group(int count, int branch_slot);
    bit [5:0][47:0] u = '0;
    for (int s = 0; s < count; s++) u[s] = s == branch_slot ? plain_uop(random_register(), 0, 0, 1) : random_uop();
    return u;
  endfunction

  function automatic bit [5:0][47:0] plain_group(int count);
    bit [5:0][47:0] u = '0;
    for (int s = 0; s < count; s++) u[s] = random_uop();
    return u;
  endfunction

  // Three groups that read every register, so a restored map is checked whole.
  task automatic queue_map_readers();
    bit [5:0][47:0] u;
    for (int g = 0; g < 3; g++) begin
      u = '0;
      for (int s = 0; s < 6; s++) begin
        int r1 = 1 + ((12 * g + 2 * s) % 31);
        int r2 = 1 + ((12 * g + 2 * s + 1) % 31);
        u[s] = plain_uop(r1, r2, chance(70) ? 1 + urand(31) : 0);
      end
      void'(queue_group(6, u));
    end
  endtask

  // TESTS
  task automatic test_workload();
    longint start_uops;
    longint start_cycle;
    real    rate;
    traffic_knobs();
    group_min = 6;
    group_max = 6;
    branch_percent = 50;
    extra_branch_percent = 10;
    config_percent = 2;
    config_write_percent = 0;
    run(60);
    start_uops = dispatched_uops;
    start_cycle = cycle;
    run(4000);
    rate = real'(dispatched_uops - start_uops) / real'(cycle - start_cycle);
    $display("FIGURE uops_per_cycle %0.3f", rate);
    if (rate < 6.0) fail($sformatf("throughput %0.3f micro-ops per cycle, below 6.0", rate));
    drain();
  endtask

  // Back-pressure phases alternate with prompt phases. The latency figure counts every group
  // that the model saw neither wait in the allocate stage for room or a checkpoint ID nor wait
  // behind such a group, and the bound of 5 is asserted for each of them.
  task automatic test_random();
    for (int phase = 0; phase < 20; phase++) begin
      if (phase % 2 == 0) begin
        stress_knobs();
        if (phase % 4 == 2) begin
          redirect_percent = 8;
          register_span = 8;
          group_min = 4;
        end
      end else begin
        traffic_knobs();
        redirect_percent = 2;
        bogus_percent = 2;
      end
      run(500);
    end
    drain();
  endtask

  // The branch sits in slot 5 with a destination of its own, so every slot writes the checkpoint
  // map. Over 31 rounds each slot writes each register once.
  task automatic checkpoint_map_writes();
    bit [5:0][47:0] u;
    int g;
    $display("CASE checkpoint map written by every slot up to the branch");
    quiet_knobs();
    release_mode = 2;
    for (int round = 0; round < 31; round++) begin
      for (int s = 0; s < 6; s++) u[s] = plain_uop(random_register(), 0, 1 + (round + 5 * s) % 31, s == 5);
      g = queue_group(6, u);
      wait_announced(g);
      force_redirect = 1;
      force_redirect_id = 6'(ckpt_of[g]);
      tick();
      queue_map_readers();
      run(1);
      while (script.size() > 0 || pending.size() > 0) tick();
    end
    drain();
  endtask

  task automatic test_restore();
    int       groups [3];
    bit [5:0] ids [3];
    quiet_knobs();
    release_mode = 2;
    for (int lap = 0; lap < 140; lap++) begin
      int variant = lap % 5;
      for (int b = 0; b < 3; b++) begin
        int n = 1 + urand(6);
        groups[b] = queue_group(n, branch_group(n, urand(n)));
      end
      for (int b = 0; b < 3; b++) begin
        wait_announced(groups[b]);
        ids[b] = 6'(ckpt_of[groups[b]]);
      end
      run(urand(3));
      case (variant)
        0: begin force_redirect = 1; force_redirect_id = ids[2]; end
        1: begin force_redirect = 1; force_redirect_id = ids[1]; end
        2: begin
          force_release = 1; force_release_id = ids[0];
          tick();
          force_release = 1; force_release_id = ids[1];
          force_redirect = 1; force_redirect_id = ids[2];
        end
        3: begin
          force_redirect = 1; force_redirect_id = ids[2];
          tick();
          force_redirect = 1; force_redirect_id = ids[1];
        end
        default: begin force_redirect = 1; force_redirect_id = ids[0]; end
      endcase
      tick();
      queue_map_readers();
      run(1);
      while (script.size() > 0 || pending.size() > 0) tick();
      release_mode = 0;
      while (live_count() > 0) tick();
      release_mode = 2;
    end
    $display("FIGURE restore_cycles %0d", restore_max);
    begin
      int n = 0;
      for (int k = 0; k < 64; k++) n += int'(restored[k]);
      $display("FIGURE restored_checkpoints %0d", n);
      if (n < 64) fail($sformatf("only %0d distinct checkpoints restored and checked", n));
    end
    if (restore_max > 4) fail($sformatf("restore took %0d cycles", restore_max));
    drain();
    checkpoint_map_writes();
  endtask

  // Returns with cycle F done, so the next cycle is F+1.
  task automatic reset_with_junk(int length);
    drive_rst_n = 0;
    for (int i = 0; i < length; i++) tick();
    drive_rst_n = 1;
    junk_next = 1;
    tick();
    junk_next = 0;
  endtask

  // The first group is offered from E on and must be taken in F+2 exactly; release and redirect
  // are driven in F+1 to IDs that cannot be live, and the reset tag of r7 is freed in F+1.
  task automatic reset_first_access(int length);
    bit [5:0][47:0] u;
    int     g;
    longint f;
    u = '0;
    u[0] = config_uop(0, 2, 0);
    u[1] = plain_uop(7, 3, 9);
    u[2] = plain_uop(9, 0, 0, 1);
    g = queue_group(3, u);
    reset_with_junk(length);
    f = cycle - 1;
    force_redirect = 1;
    force_redirect_id = 6'(urand(64));
    force_release = 1;
    force_release_id = 6'(urand(64));
    force_free = 1;
    force_free_tag = arch_map[7];
    arch_dead[7] = 1;
    recompute_live();
    occupancy_zero_expected = 1;
    tick();
    wait_dispatched(g);
    occupancy_zero_expected = 0;
    if (taken_cycle_of[g] != f + 2 || dispatch_cycle_of[g] != f + 6)
      fail($sformatf("first group after reset (F = %0d) taken in %0d and dispatched in %0d", f,
                     taken_cycle_of[g], dispatch_cycle_of[g]));
  endtask

  task automatic test_reset();
    traffic_knobs();
    run(200);
    $display("CASE reset in mid-traffic");
    reset_with_junk(1 + urand(4));
    run(200);
    $display("CASE minimum reset alone");
    drain();
    reset_with_junk(1);
    run(20);
    $display("CASE repeated resets");
    traffic_knobs();
    for (int i = 0; i < 8; i++) begin
      reset_with_junk(1 + urand(3));
      run(urand(12));
    end
    run(100);
    $display("CASE reset from a random state");
    for (int i = 0; i < 4; i++) begin
      stress_knobs();
      run(200 + urand(200));
      reset_with_junk(1 + urand(2));
      traffic_knobs();
      run(50);
    end
    $display("CASE first access after reset");
    for (int length = 1; length <= 3; length++) begin
      quiet_knobs();
      run(10);
      reset_first_access(length);
      traffic_knobs();
      run(60);
      drain();
    end
    probe_free_tags(0);
  endtask

  task automatic config_write(int register, bit [27:0] data);
    bit [5:0][47:0] u = '0;
    int g;
    u[0] = config_uop(1, register, data);
    u[1] = config_uop(0, register, 0);
    g = queue_group(2, u);
    wait_dispatched(g);
  endtask

  task automatic test_config();
    quiet_knobs();
    $display("CASE writes and reads");
    for (int i = 0; i < 40; i++) begin
      config_write(1, 28'(rand32()));
      config_write(0, 28'(rand32()));
      config_write(2 + urand(2), 28'(rand32()));
    end
    traffic_knobs();
    config_percent = 25;
    enables_write_percent = 40;
    run(800);
    drain();
    read_registers_drained();

    $display("CASE enables 0000 and one cluster with groups of four to six");
    for (int variant = 0; variant < 4; variant++) begin
      bit [3:0] e = variant == 0 ? 4'b0000 : 4'(1 << variant);
      quiet_knobs();
      config_write(0, 28'(e));
      decode_rate = 100;
      group_min = 4;
      group_max = 6;
      branch_percent = 40;
      extra_branch_percent = 20;
      run(250);
      drain();
    end
    config_write(0, 28'hf);

    $display("CASE threshold rebalancing");
    for (int t = 0; t < 4; t++) begin
      quiet_knobs();
      config_write(1, 28'(4 * t + urand(4)));
      decode_rate = 100;
      group_min = 3;
      group_max = 6;
      register_span = 4;
      credit_mode = 1;
      credit_percent = 30;
      run(250);
      credit_mode = 0;
      drain();
    end
    config_write(1, 28'd24);
    read_registers_drained();
  endtask

  task automatic back_to_back(bit older_second);
    int       g [3];
    bit [5:0] id [3];
    quiet_knobs();
    release_mode = 2;
    for (int b = 0; b < 3; b++) g[b] = queue_group(2, branch_group(2, 1));
    for (int b = 0; b < 3; b++) begin
      wait_announced(g[b]);
      id[b] = 6'(ckpt_of[g[b]]);
    end
    force_redirect = 1;
    force_redirect_id = older_second ? id[2] : id[0];
    tick();
    force_redirect = 1;
    force_redirect_id = older_second ? id[0] : id[1];
    tick();
    queue_map_readers();
    run(1);
    while (script.size() > 0 || pending.size() > 0) tick();
    drain();
  endtask

  // Tags freed while no checkpoint is taken are held live for 130 sequence steps. The redirect
  // to 8 below the sequence then spans their stamp value after the 7-bit wrap, and it frees one
  // of them only if its stamp failed to expire.
  task automatic stamp_wrap();
    bit [5:0][47:0] u;
    int       free_tags;
    int       g;
    longint   first;
    int       k;
    drain();
    if (arch_enables != 4'hf) config_write(0, 28'hf);
    quiet_knobs();
    release_mode = 2;
    retire_mode = 2;
    free_tags = 4 * (PREGS_PER_CLUSTER - 1);
    for (int r = 1; r < 32; r++) if (!arch_dead[r]) free_tags--;

    // take every free tag and free all of them but the one mapped last
    u = '0;
    for (int i = 0; i < free_tags; i++) begin
      u[0] = plain_uop(0, 0, 1);
      g = queue_group(1, u);
    end
    wait_dispatched(g);
    retire_mode = 0;
    while (inflight.size() > 0) tick();

    // take them again but one, then free the tag that r1 held
    retire_mode = 2;
    for (int i = 0; i < free_tags - 1; i++) begin
      u[0] = plain_uop(0, 0, 1);
      g = queue_group(1, u);
    end
    wait_dispatched(g);
    force_retire = 1;
    tick();

    // 130 checkpoints, the last eight kept live
    release_mode = 0;
    first = announce_count;
    for (int i = 0; i < 130; i++) begin
      u[0] = plain_uop(0, 0, 0, 1);
      g = queue_group(1, u);
    end
    while (announce_count < first + 122) tick();
    release_mode = 2;
    wait_announced(g);
    k = -1;
    for (int id = 0; id < 64; id++) if (id_live[id] && id_order[id] == first + 122) k = id;
    if (k < 0) fatal("stamp case: checkpoint 8 below the sequence is not live");
    force_redirect = 1;
    force_redirect_id = 6'(k);
    tick();

    // only the two free tags may be taken until retire resumes
    decode_rate = 100;
    group_min = 1;
    group_max = 1;
    no_dest_percent = 0;
    run(24);
    drain();
  endtask

  task automatic test_limits();
    $display("CASE 64 taken checkpoints");
    quiet_knobs();
    release_mode = 2;
    for (int i = 0; i < 70; i++) begin
      bit [5:0][47:0] u = '0;
      u[0] = plain_uop(random_register(), 0, 0, 1);
      void'(queue_group(1, u));
    end
    run(150);
    if (live_count() != 64) fail($sformatf("%0d checkpoints live with the ring full, expected 64", live_count()));
    for (int i = 0; i < 6; i++) begin
      force_release = 1;
      force_release_id = 6'(pick_live(i % 2 == 0));
      run(12);
    end
    drain();

    $display("CASE empty free lists");
    probe_free_tags(0);

    $display("CASE zero credits");
    traffic_knobs();
    credit_mode = 2;
    redirect_percent = 0;
    run(120);
    credit_mode = 0;
    run(100);
    drain();

    $display("CASE back-to-back redirects");
    for (int i = 0; i < 6; i++) back_to_back(i % 2 == 0);

    $display("CASE redirects and releases to IDs that are not live");
    quiet_knobs();
    release_mode = 2;
    decode_rate = 60;
    branch_percent = 60;
    bogus_percent = 30;
    redirect_percent = 2;
    release_mode = 1;
    release_percent = 20;
    run(1200);
    drain();
    for (int i = 0; i < 4; i++) begin
      reset_with_junk(1 + i % 2);
      bogus_percent = 100;
      decode_rate = 100;
      branch_percent = 80;
      run(12);
      bogus_percent = 0;
      drain();
    end

    $display("CASE stamps across the sequence wrap");
    stamp_wrap();
  endtask

  // REVIEW CASES
  task automatic case_f1();
    bit [5:0][47:0] u;
    $display("CASE F1 repeated writes of one register");
    quiet_knobs();
    for (int i = 0; i < 60; i++) begin
      int r = 1 + urand(31);
      u = '0;
      for (int s = 0; s < 6; s++) u[s] = plain_uop(chance(50) ? r : 0, random_register(), chance(75) ? r : random_register());
      void'(queue_group(6, u));
    end
    run(120);
    probe_free_tags(0);
  endtask

  task automatic case_f2();
    int g;
    int a;
    bit [5:0] k;
    $display("CASE F2 free, redirect, reallocate, same ID again, redirect again");
    for (int round = 0; round < 6; round++) begin
      quiet_knobs();
      release_mode = 2;
      retire_mode = 2;
      a = queue_group(6, plain_group(6));
      g = queue_group(3, branch_group(3, 2));
      wait_announced(g);
      k = 6'(ckpt_of[g]);
      retire_mode = 0;
      void'(queue_group(6, plain_group(6)));
      run(8);
      force_redirect = 1;
      force_redirect_id = k;
      run(3);
      void'(queue_group(6, plain_group(6)));
      g = queue_group(4, branch_group(4, 1));
      wait_announced(g);
      if (ckpt_of[g] != k) fail($sformatf("checkpoint %0d expected again after the redirect, got %0d", k, ckpt_of[g]));
      void'(queue_group(6, plain_group(6)));
      run(8);
      force_redirect = 1;
      force_redirect_id = k;
      run(3);
      drain();
    end
    $display("CASE F2 reset from a random state followed by a redirect");
    stress_knobs();
    run(300);
    reset_with_junk(1);
    quiet_knobs();
    release_mode = 2;
    g = queue_group(6, branch_group(6, 3));
    void'(queue_group(6, plain_group(6)));
    wait_announced(g);
    run(3);
    force_redirect = 1;
    force_redirect_id = 6'(ckpt_of[g]);
    run(4);
    probe_free_tags(0);
  endtask

  task automatic case_f3();
    $display("CASE F3 hundreds of redirects");
    traffic_knobs();
    branch_percent = 70;
    redirect_percent = 25;
    release_mode = 1;
    release_percent = 10;
    run(1500);
    drain();
    read_registers_drained();
  endtask

  task automatic case_f4();
    int g;
    $display("CASE F4 retire frees in each cycle from R to R+2");
    for (int round = 0; round < 4; round++) begin
      quiet_knobs();
      release_mode = 2;
      retire_mode = 2;
      for (int i = 0; i < 3; i++) void'(queue_group(6, plain_group(6)));
      g = queue_group(2, branch_group(2, 0));
      void'(queue_group(6, plain_group(6)));
      wait_announced(g);
      run(2 + round);
      force_redirect = 1;
      force_redirect_id = 6'(ckpt_of[g]);
      force_retire = 2;
      tick();
      force_retire = 2;
      tick();
      force_retire = 2;
      tick();
      retire_mode = 0;
      drain();
    end
    probe_free_tags(0);
  endtask

  task automatic case_f5();
    int       g [2];
    bit [5:0] k [2];
    $display("CASE F5 redirects to ended, released and never-taken IDs");
    reset_with_junk(2);
    quiet_knobs();
    release_mode = 2;
    force_redirect = 1;
    force_redirect_id = 6'(urand(64));
    tick();
    force_redirect = 1;
    force_redirect_id = 0;
    force_release = 1;
    force_release_id = 0;
    tick();
    for (int b = 0; b < 2; b++) g[b] = queue_group(2, branch_group(2, 0));
    force_redirect = 1;
    force_redirect_id = 0;
    tick();
    for (int b = 0; b < 2; b++) begin
      wait_announced(g[b]);
      k[b] = 6'(ckpt_of[g[b]]);
    end
    force_redirect = 1;
    force_redirect_id = 6'(k[1] + 5);
    tick();
    force_release = 1;
    force_release_id = k[1];
    tick();
    force_redirect = 1;
    force_redirect_id = k[1];
    tick();
    force_redirect = 1;
    force_redirect_id = k[0];
    tick();
    run(3);
    force_redirect = 1;
    force_redirect_id = k[0];
    void'(queue_group(6, plain_group(6)));
    run(10);
    drain();
  endtask

  task automatic case_f6();
    longint start_uops, start_cycle;
    real    rate;
    $display("CASE F6 groups with two and three branches");
    traffic_knobs();
    group_min = 6;
    group_max = 6;
    branch_percent = 0;
    config_percent = 0;
    for (int i = 0; i < 300; i++) begin
      bit [5:0][47:0] u = plain_group(6);
      int n = 2 + urand(2);
      for (int b = 0; b < n; b++) u[urand(6)][15] = 1'b1;
      void'(queue_group(6, u));
    end
    run(20);
    start_uops = dispatched_uops;
    start_cycle = cycle;
    run(250);
    rate = real'(dispatched_uops - start_uops) / real'(cycle - start_cycle);
    $display("F6 throughput %0.3f micro-ops per cycle", rate);
    if (rate < 6.0) fail($sformatf("groups with several branches ran at %0.3f micro-ops per cycle", rate));
    drain();
  endtask

  task automatic case_c1();
    int g;
    $display("CASE C1 one cluster enabled and a full group of six");
    for (int variant = 0; variant < 2; variant++) begin
      quiet_knobs();
      config_write(0, variant == 0 ? 28'h1 : 28'h0);
      for (int i = 0; i < 6; i++) begin
        g = queue_group(6, branch_group(6, i));
        wait_dispatched(g);
        if (dispatch_cycle_of[g] - taken_cycle_of[g] != 5)
          fail($sformatf("full group with one cluster enabled took %0d cycles", dispatch_cycle_of[g] - taken_cycle_of[g]));
        drain();
      end
      for (int i = 0; i < 6; i++) g = queue_group(6, branch_group(6, i));
      wait_dispatched(g);
      drain();
    end
    config_write(0, 28'hf);
  endtask

  task automatic case_c2();
    int g;
    int b;
    $display("CASE C2 wrong-path group in R and R+1");
    for (int variant = 0; variant < 4; variant++) begin
      quiet_knobs();
      release_mode = 2;
      wrong_path_offers = 1;
      if (variant >= 2) credit_mode = 2;
      b = queue_group(2, branch_group(2, 1));
      wait_announced(b);
      if (variant >= 2) begin
        decode_rate = 100;
        group_min = 6;
        group_max = 6;
        run(20);
      end
      force_redirect = 1;
      force_redirect_id = 6'(ckpt_of[b]);
      decode_rate = 0;
      if (variant % 2 == 1) void'(queue_group(6, plain_group(6)));
      tick();
      g = queue_group(6, plain_group(6));
      if (variant >= 2) credit_mode = 0;
      run(1);
      wait_dispatched(g);
      if (taken_cycle_of[g] != last_redirect + 2 || dispatch_cycle_of[g] != last_redirect + 6)
        fail($sformatf("first group after the redirect in %0d taken in %0d and dispatched in %0d",
                       last_redirect, taken_cycle_of[g], dispatch_cycle_of[g]));
      drain();
    end
  endtask

  // Decode offers the branch group in T, so it is allocated in T+2, and the free of the reset
  // tag of r4 is driven in T+1 so that it is applied in T+2.
  task automatic case_c3();
    int       b;
    int       a;
    bit [7:0] tag;
    bit [5:0][47:0] u;
    $display("CASE C3 tag freed in the cycle that takes checkpoint k");
    for (int round = 0; round < 3; round++) begin
      reset_with_junk(1);
      quiet_knobs();
      release_mode = 2;
      retire_mode = 2;
      run(4);
      u = '0;
      u[0] = plain_uop(0, 0, 4 + 4 * round);
      a = queue_group(1, u);
      wait_dispatched(a);
      run(2);
      tag = inflight[0].old_tag;
      u = '0;
      u[0] = plain_uop(1, 0, 0, 1);
      b = queue_group(1, u);
      tick();
      force_retire = 1;
      tick();
      if (taken_cycle_of[b] != cycle - 2) fail("branch group of C3 not taken in the cycle planned");
      for (int i = 0; i < 4; i++) begin
        u = '0;
        for (int s = 0; s < 6; s++) u[s] = plain_uop(4 + 4 * round, 0, 4 + 4 * round);
        void'(queue_group(6, u));
      end
      run(12);
      wait_announced(b);
      force_redirect = 1;
      force_redirect_id = 6'(ckpt_of[b]);
      run(4);
      retire_mode = 0;
      probe_free_tags(0);
    end
  endtask

  // The write and the branch follow lead plain slots, and the enables written must differ from
  // 1111 in the bits to be checked.
  task automatic case_c4(bit [3:0] enables_value, int lead);
    bit [5:0][47:0] u;
    int b;
    for (int variant = 0; variant < 4; variant++) begin
      int        register = variant / 2;
      bit        write_first = variant % 2 == 0;
      bit [27:0] data = register == 0 ? 28'(enables_value) : 28'd11;
      quiet_knobs();
      release_mode = 2;
      u = '0;
      for (int s = 0; s < lead; s++) u[s] = random_uop();
      u[lead] = write_first ? config_uop(1, register, data) : plain_uop(2, 0, 0, 1);
      u[lead + 1] = write_first ? plain_uop(2, 0, 0, 1) : config_uop(1, register, data);
      u[lead + 2] = config_uop(0, register, 0);
      b = queue_group(lead + 3, u);
      u = '0;
      u[0] = config_uop(0, register, 0);
      void'(queue_group(1, u));
      wait_announced(b);
      run(3);
      force_redirect = 1;
      force_redirect_id = 6'(ckpt_of[b]);
      tick();
      u = '0;
      u[0] = config_uop(0, 0, 0);
      u[1] = config_uop(0, 1, 0);
      b = queue_group(2, u);
      wait_dispatched(b);
      drain();
      config_write(0, 28'hf);
      config_write(1, 28'd24);
    end
  endtask

  task automatic case_f9();
    int       a;
    int       b;
    bit [5:0] k;
    $display("CASE F9 redirect while a branch group is in each stage");
    for (int stage = 0; stage < 5; stage++) begin
      quiet_knobs();
      release_mode = 2;
      a = queue_group(2, branch_group(2, 0));
      wait_announced(a);
      k = 6'(ckpt_of[a]);
      run(2);
      b = queue_group(3, branch_group(3, 1));
      while (!taken_cycle_of.exists(b)) tick();
      run(stage);
      force_redirect = 1;
      force_redirect_id = k;
      run(8);
      drain();
    end
  endtask

  task automatic test_review();
    case_f1();
    case_f2();
    case_f3();
    case_f4();
    case_f5();
    case_f6();
    case_c1();
    case_c2();
    case_c3();
    $display("CASE C4 configuration write and branch in one group");
    case_c4(4'b0011, 0);
    $display("CASE F8 enables written after a branch, then the redirect");
    case_c4(4'b0101, 1);
    case_f9();
    $display("CASE F10 minimum reset and first access");
    reset_first_access(1);
    drain();
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    dec_valid = '0;
    dec_uop = '0;
    br_redirect_valid = 1'b0;
    br_redirect_ckpt = '0;
    br_release_valid = 1'b0;
    br_release_ckpt = '0;
    ret_free_valid = '0;
    ret_free_tag = '0;
    {disp3_credit, disp2_credit, disp1_credit, disp0_credit} = '0;
    scan_en = 1'b0;
    scan_in = '0;

    finished = 0;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 64'h9e3779b97f4a7c15 ^ 64'(seed) * 64'h2545f4914f6cdd1d;
    if (random_state == 0) random_state = 1;
    model = new(PREGS_PER_CLUSTER);
    cycle = 0;
    errors = 0;
    defer_errors = 0;
    deferred_errors = 0;
    compare_enabled = 0;
    junk_next = 0;
    junk_now = 0;
    offer_wrong = 0;
    force_redirect = 0;
    force_release = 0;
    force_retire = -1;
    force_free = 0;
    group_number = 0;
    uop_serial = 0;
    last_redirect = -100;
    dispatch_serial = 0;
    announce_count = 0;
    count_latency = 0;
    latency_max = 0;
    latency_groups = 0;
    dispatched_uops = 0;
    probe_active = 0;
    restore_max = 0;
    restore_measured = 0;
    restore_waiting = 0;
    occupancy_zero_expected = 0;
    for (int k = 0; k < 64; k++) restored[k] = 0;
    drive_rst_n = 0;
    offer_valid = 0;
    offer_group = -1;
    quiet_knobs();
    junk_in_reset = 0;
    tracker_reset();

    // The outputs are judged from the first cycle after the reset edge.
    tick();
    compare_enabled = 1;
    run(3);
    drive_rst_n = 1;
    junk_in_reset = 1;
    run(2);
    $display("RUN %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    probe_free_tags(1);
    count_latency = 1;

    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "restore":  test_restore();
      "reset":    test_reset();
      "config":   test_config();
      "limits":   test_limits();
      "review":   test_review();
      default:    fatal($sformatf("unknown test %s", test_name));
    endcase

    count_latency = 0;
    read_registers_drained();
    probe_free_tags(0);
    $display("FIGURE dispatch_latency_cycles %0d", latency_max);
    $display("RUN %s: %0d cycles, %0d micro-ops dispatched, %0d groups in the latency figure",
             test_name, cycle, dispatched_uops, latency_groups);
    if (errors > 0) $display("BENCH FAIL: %s with %0d errors", test_name, errors);
    else $display("BENCH PASS");
    stop_run();
  end

  // WATCHDOG
  initial begin
    #1;
    #(200_000.0 * period_ns);
    $display("BENCH FAIL: watchdog at %0d cycles", cycle);
    stop_run();
  end

endmodule
