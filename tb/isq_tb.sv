`timescale 1ns/1ps

module isq_tb;
  import isq_model_pkg::*;

  localparam real RING_PERIOD = 10.0;
  localparam real RING_PHASE = 3.37;
  // Power-up holds both resets across four ring clock edges, as the interface requires. The
  // core stays in reset until the depth has been read from QUEUE_LIMIT0.
  localparam int  POWER_UP_CYCLES = 64;
  localparam int  POWER_UP_RING_EDGES = 4;
  localparam int  NEVER = 1 << 30;
  localparam int  MAX_CANDIDATES = 400;
  localparam int  REUSE_ROUNDS = 20;
  localparam int  ISSUE_REUSE_ROUNDS = 8;
  localparam int  LOAD_REUSE_ROUNDS = 24;
  localparam int  REUSE_END = 64 + REUSE_ROUNDS + ISSUE_REUSE_ROUNDS + LOAD_REUSE_ROUNDS;

  real  period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  logic [3:0]   disp_valid;
  logic [63:0]  disp_opcode;
  logic [255:0] disp_imm;
  logic [31:0]  disp_src1_tag;
  logic [31:0]  disp_src2_tag;
  logic [3:0]   disp_src1_ready;
  logic [3:0]   disp_src2_ready;
  logic [31:0]  disp_dst_tag;
  logic [3:0]   disp_dst_valid;
  logic [11:0]  disp_flag_read;
  logic [11:0]  disp_flag_write;
  logic [7:0]   disp_latency;
  logic [35:0]  disp_rob_id;
  logic [23:0]  disp_ckpt_id;
  logic [3:0]   disp_ckpt_take;
  wire          disp_ready;
  wire  [19:0]  crd_count;

  wire  [3:0]   iss_valid;
  wire  [63:0]  iss_opcode;
  wire  [255:0] iss_imm;
  wire  [31:0]  iss_src1_tag;
  wire  [31:0]  iss_src2_tag;
  wire  [31:0]  iss_dst_tag;
  wire  [3:0]   iss_dst_valid;
  wire  [83:0]  iss_flag_src_tag;
  wire  [11:0]  iss_flag_src_used;
  wire  [27:0]  iss_flag_dst_tag;
  wire  [11:0]  iss_flag_write;
  wire  [35:0]  iss_rob_id;
  wire  [23:0]  iss_ckpt_id;
  wire  [7:0]   iss_latency;

  logic [1:0]   ld_valid;
  logic [15:0]  ld_tag;
  logic [1:0]   ld_cancel;
  logic         fl_valid;
  logic         fl_all;
  logic [8:0]   fl_rob_id;
  logic [5:0]   fl_ckpt_id;
  logic [3:0]   rt_valid;
  logic [11:0]  rt_flag_write;
  logic [27:0]  rt_flag_tag;

  logic         ring_in_valid;
  logic         ring_in_write;
  logic [7:0]   ring_in_addr;
  logic [15:0]  ring_in_data;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire  [7:0]   ring_out_addr;
  wire  [15:0]  ring_out_data;
  logic         ring_out_ready;

  isq dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .disp_valid       (disp_valid),
    .disp_opcode      (disp_opcode),
    .disp_imm         (disp_imm),
    .disp_src1_tag    (disp_src1_tag),
    .disp_src2_tag    (disp_src2_tag),
    .disp_src1_ready  (disp_src1_ready),
    .disp_src2_ready  (disp_src2_ready),
    .disp_dst_tag     (disp_dst_tag),
    .disp_dst_valid   (disp_dst_valid),
    .disp_flag_read   (disp_flag_read),
    .disp_flag_write  (disp_flag_write),
    .disp_latency     (disp_latency),
    .disp_rob_id      (disp_rob_id),
    .disp_ckpt_id     (disp_ckpt_id),
    .disp_ckpt_take   (disp_ckpt_take),
    .disp_ready       (disp_ready),
    .crd_count        (crd_count),
    .iss_valid        (iss_valid),
    .iss_opcode       (iss_opcode),
    .iss_imm          (iss_imm),
    .iss_src1_tag     (iss_src1_tag),
    .iss_src2_tag     (iss_src2_tag),
    .iss_dst_tag      (iss_dst_tag),
    .iss_dst_valid    (iss_dst_valid),
    .iss_flag_src_tag (iss_flag_src_tag),
    .iss_flag_src_used(iss_flag_src_used),
    .iss_flag_dst_tag (iss_flag_dst_tag),
    .iss_flag_write   (iss_flag_write),
    .iss_rob_id       (iss_rob_id),
    .iss_ckpt_id      (iss_ckpt_id),
    .iss_latency      (iss_latency),
    .ld_valid         (ld_valid),
    .ld_tag           (ld_tag),
    .ld_cancel        (ld_cancel),
    .fl_valid         (fl_valid),
    .fl_all           (fl_all),
    .fl_rob_id        (fl_rob_id),
    .fl_ckpt_id       (fl_ckpt_id),
    .rt_valid         (rt_valid),
    .rt_flag_write    (rt_flag_write),
    .rt_flag_tag      (rt_flag_tag),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_in_ready    (ring_in_ready),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .ring_out_ready   (ring_out_ready)
  );

  // environment records

  typedef struct {
    int          id;
    int          queue;
    logic [8:0]  rob;
    logic [15:0] opcode;
    logic [63:0] imm;
    logic [15:0] src_tag;
    logic [1:0]  src_ready;
    int          src_producer [2];
    logic [7:0]  dst;
    logic        dst_valid;
    logic [2:0]  flag_read;
    logic [2:0]  flag_write;
    int          latency;
    logic [5:0]  ckpt_id;
    logic        ckpt_take;
    int          flag_source [3];
    int          present;
    int          issued;
    bit          removed;
    bit          retired;
    logic [6:0]  flag_dst_seen;
    int          label;
    int          built;
    bit          accepted;
  } uop_t;

  typedef struct {
    int         id;
    logic [8:0] rob;
    logic [7:0] tag;
    int         next_present;
    int         ready_at;
    bit         removed;
    bit         done;
    int         label;
    int         present_cycle [$];
    int         present_port [$];
    bit         present_cancelled [$];
  } load_t;

  typedef struct {
    bit is_load;
    int id;
  } rob_entry_t;

  typedef struct packed {
    logic [15:0] opcode;
    logic [63:0] imm;
    logic [7:0]  src1;
    logic [7:0]  src2;
    logic [7:0]  dst;
    logic        dst_valid;
    logic [20:0] flag_src_tag;
    logic [2:0]  flag_src_used;
    logic [6:0]  flag_dst_tag;
    logic [2:0]  flag_write;
    logic [8:0]  rob_id;
    logic [5:0]  ckpt_id;
    logic [1:0]  latency;
  } port_t;

  typedef struct {
    int  limit [4];
    bit  spec;
    real time_changed;
    real deadline;
    string cause;
  } ring_value_t;

  // directed micro-op, placed in its queue's slot from its cycle on
  typedef struct {
    int cycle;
    int queue;
    int label;
    int latency;
    bit dst_valid;
    bit [2:0] flag_read;
    bit [2:0] flag_write;
    bit ckpt_take;
    int ckpt_id;
    int rob_at;
    int dst_like;
    int src_label [2];
  } plan_uop_t;

  typedef struct {
    int cycle;
    int label;
    int port;
    bit cancel;
  } plan_load_t;

  typedef struct {
    int  cycle;
    bit  write;
    logic [7:0] addr;
    logic [15:0] data;
    int  expect_data;
    bit  after_reset;
  } plan_ring_t;

  // a packet held by the ring node, as it will leave on ring_out
  typedef struct {
    logic        write;
    logic [7:0]  addr;
    logic [15:0] data;
    bit          probe;
    int          expect_data;
  } ring_packet_t;

  typedef struct {
    int cycle;
    int label;
  } plan_flush_t;

  localparam int LOAD_LABEL = 10000;

  // run control
  string test;
  int    seed;
  bit    verbose;
  int    depth;
  int    cycle;
  int    stop_cycle;
  int    watchdog_cycles;
  bit    draining;
  int    drain_quiet;
  bit    finished;
  int    last_issue_cycle;

  // stimulus knobs
  int  p_slot;
  int  p_dep_alu;
  int  p_dep_load;
  int  p_dst;
  int  p_flag_full;
  int  p_flag_partial;
  int  p_flag_read;
  int  p_branch;
  int  p_fused_branch;
  int  p_load;
  int  load_delay_min;
  int  load_delay_max;
  int  p_cancel;
  int  p_same_tag;
  int  p_replay_now;
  int  p_flush;
  int  p_flush_all;
  int  p_flush_again;
  int  p_retire;
  int  retire_lag;
  int  lat_weight [4];
  int  queue_latency [4];
  bit  fixed_latency;
  bit  dispatch_on;
  bit  loads_on;
  int  p_hold;
  int  recent_window;
  int  recent_load_window;

  // environment state
  uop_t        uops [int];
  load_t       loads [int];
  rob_entry_t  rob [$];
  int          next_id;
  logic [8:0]  next_rob;
  logic [8:0]  last_retired_rob;
  int          rename_credits [4];
  int          accepted_since_reset [4];
  bit          rename_in_reset;
  int          rename_delay;
  int          startup_quiet_until;
  int          first_ready_cycle;
  int          first_accept_cycle;
  int          tag_owner [256];
  int          tag_ready_at [256];
  int          tag_cool [256];
  int          tag_refs [256];
  int          last_writer [3];
  int          arch_writer [3];
  int          epoch_writer;
  int          ckpt_free [$];
  int          current_ckpt;
  int          recent_alu [$];
  int          recent_loads [$];
  int          reg_of [int];
  int          holder [128];
  int          freed_at [128];
  int          port_load_prev [2];
  int          load_pending [$];
  bit          dispatched_since_reset;
  bit          first_after_reset;
  int          audit_state;
  bit          flushed_last;
  int          last_flush_cut;
  int          label_id [int];
  plan_uop_t   plan [$];
  plan_load_t  plan_loads [$];
  plan_ring_t  plan_ring [$];
  plan_flush_t plan_flushes [$];
  int          held [4];
  bit          held_planned [4];
  plan_uop_t   held_shape [4];
  port_t       prev_port [4];
  bit          reset_acted;
  bit          core_in_reset;
  int          core_release_cycle;
  int          core_reset_start;
  int          core_reset_length;

  // model candidates and the ring values they may hold
  isq_model    cands [$];
  ring_value_t ring_hist [$];
  int          ring_regs [5];
  int          ring_phase;
  int          ring_edge;
  logic        ring_pkt_valid;
  logic        ring_pkt_write;
  logic [7:0]  ring_pkt_addr;
  logic [15:0] ring_pkt_data;
  bit          ring_pkt_probe;
  int          ring_pkt_expect;
  bit          ring_pkt_after_reset;
  ring_packet_t ring_fifo [$];
  bit          ring_ready_expected;
  int          p_ring_stall;
  int          ring_stall_left;
  int          ring_stall_edges;
  int          ring_full_edges;
  bit          ring_idle_reads;
  int          ring_reads;
  int          ring_reset_start;
  int          ring_reset_length;
  real         core_release_time;

  // statistics and figures
  int  stat_accepted;
  int  stat_issued;
  int  stat_cancels;
  int  stat_flushes;
  int  stat_full_flushes;
  int  stat_retired;
  int  stat_loads;
  int  stat_load_cancels;
  int  stat_max_candidates;
  int  stat_ring_changes;
  int  window_start;
  int  window_end;
  int  window_accepted;
  int  window_issued;
  int  latency_max;
  int  gap_max;
  int  r5_max_wait;
  int  r5_count;
  int  wake_checks;
  int  audit_count;
  int  audit_free;
  int  stat_flush_dispatch;
  int  stat_flush_retire;
  int  stat_flush_cancel;
  int  stat_flush_again;
  int  stat_line_kept [4];
  int  stat_line_removed [4];
  int  stat_tag_reuse;
  bit  flushed_before;
  int  absorbed_limit [4];
  int  absorbed_copy [4];
  bit  absorbed [4];
  int  stall_ready;
  int  stall_credit;
  int  stall_rob;
  int  stat_refreshed;
  int  stat_pair_cancels;
  int  stat_ring_after_reset;
  int  stat_reuse_rounds;
  int  stat_issue_reuse_rounds;
  int  stat_load_reuse_rounds;
  int  stat_held;
  int  stat_held_max;

  // script state
  int          audits_passed;
  int          warm_dep;
  int          warm_end;
  int          r5_label [$];
  int          r5_tag_cycle [$];
  int          pair_cancel_cycle [$];
  int          pair_cancel_queue [$];
  int          spec_off_at;
  bit          spec_write_ring;
  logic [15:0] spec_write_data;
  int          audit_start;
  int          ring_stop_edge;
  int          toggle_start;
  int          toggle_end;
  int          resets_done;
  int          core_release_cycle_first;
  int          core_reset_ring_edge;

  // utilities

  function automatic int rnd(int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int range(int low, int high);
    return low + rnd(high - low + 1);
  endfunction

  function automatic void fail(string what);
    if (finished) return;
    finished = 1;
    $display("BENCH FAIL cycle %0d test %s: %s", cycle, test, what);
    $finish;
  endfunction

  function automatic port_t port_of(int k);
    port_t p;
    p.opcode = iss_opcode[16*k +: 16];
    p.imm = iss_imm[64*k +: 64];
    p.src1 = iss_src1_tag[8*k +: 8];
    p.src2 = iss_src2_tag[8*k +: 8];
    p.dst = iss_dst_tag[8*k +: 8];
    p.dst_valid = iss_dst_valid[k];
    p.flag_src_tag = iss_flag_src_tag[21*k +: 21];
    p.flag_src_used = iss_flag_src_used[3*k +: 3];
    p.flag_dst_tag = iss_flag_dst_tag[7*k +: 7];
    p.flag_write = iss_flag_write[3*k +: 3];
    p.rob_id = iss_rob_id[9*k +: 9];
    p.ckpt_id = iss_ckpt_id[6*k +: 6];
    p.latency = iss_latency[2*k +: 2];
    return p;
  endfunction

  function automatic logic [2:0] flag_used(logic [2:0] read, logic [2:0] write);
    return read | ((write != 0) ? ~write : 3'b000);
  endfunction

  // stimulus profiles

  function automatic void set_profile(string name);
    p_slot = 70;
    p_dep_alu = 35;
    p_dep_load = 12;
    p_dst = 80;
    p_flag_full = 45;
    p_flag_partial = 10;
    p_flag_read = 25;
    p_branch = 25;
    p_fused_branch = 30;
    p_load = 40;
    load_delay_min = 1;
    load_delay_max = 8;
    p_cancel = 20;
    p_same_tag = 5;
    p_replay_now = 20;
    p_flush = 0;
    p_flush_all = 0;
    p_flush_again = 0;
    p_retire = 90;
    retire_lag = 0;
    lat_weight = '{60, 15, 12, 13};
    queue_latency = '{1, 1, 2, 3};
    fixed_latency = 0;
    dispatch_on = 1;
    loads_on = 1;
    p_hold = 40;
    recent_window = 16;
    recent_load_window = 8;
    case (name)
      "workload": begin
        p_slot = 100;
        p_dep_alu = 30;
        p_dep_load = 10;
        p_flag_full = 50;
        p_flag_partial = 4;
        p_flag_read = 10;
        p_branch = 30;
        p_load = 50;
        load_delay_min = 2;
        load_delay_max = 6;
        p_cancel = 0;
        p_same_tag = 0;
        p_retire = 100;
        fixed_latency = 1;
        recent_window = 48;
      end
      "quiet": begin
        dispatch_on = 0;
        loads_on = 0;
        p_cancel = 0;
        p_retire = 100;
      end
      "flush": begin
        p_slot = 85;
        p_flush = 6;
        p_flush_all = 15;
        p_flush_again = 40;
        p_cancel = 25;
      end
      "drain": begin
        p_slot = 100;
        p_flag_full = 100;
        p_flag_partial = 0;
        p_flag_read = 0;
        p_branch = 0;
        p_dep_alu = 10;
        p_dep_load = 0;
        p_load = 0;
        loads_on = 0;
        p_retire = 0;
      end
      "stall": begin
        p_slot = 100;
        p_dst = 40;
        p_flag_full = 100;
        p_flag_partial = 0;
        p_flag_read = 20;
        p_branch = 0;
        p_dep_alu = 20;
        p_dep_load = 0;
        p_load = 0;
        loads_on = 0;
        p_cancel = 0;
        p_retire = 0;
        p_hold = 100;
      end
      "ring": begin
        p_slot = 80;
        p_load = 90;
        p_dep_load = 30;
        p_cancel = 35;
        p_same_tag = 10;
        load_delay_min = 0;
        load_delay_max = 4;
      end
      "random": begin
        p_slot = range(40, 95);
        p_dep_alu = range(15, 50);
        p_dep_load = range(5, 30);
        p_load = range(20, 90);
        p_cancel = range(5, 40);
        p_flush = range(1, 6);
        p_flush_all = range(5, 25);
        p_flush_again = 30;
        p_retire = range(50, 100);
        p_same_tag = 8;
      end
      default: ;
    endcase
  endfunction

  // integer tags

  function automatic int alloc_tag(int owner);
    int tag;
    for (int attempt = 0; attempt < 64; attempt++) begin
      tag = rnd(256);
      if (tag_free(tag)) begin
        tag_owner[tag] = owner;
        tag_ready_at[tag] = NEVER;
        tag_cool[tag] = NEVER;
        return tag;
      end
    end
    for (tag = 0; tag < 256; tag++)
      if (tag_free(tag)) begin
        tag_owner[tag] = owner;
        tag_ready_at[tag] = NEVER;
        tag_cool[tag] = NEVER;
        return tag;
      end
    return -1;
  endfunction

  function automatic bit tag_free(int tag);
    return tag_refs[tag] == 0 && tag_cool[tag] <= cycle;
  endfunction

  function automatic bit tags_available(int count);
    int n;
    n = 0;
    for (int tag = 0; tag < 256; tag++)
      if (tag_free(tag)) begin
        n++;
        if (n >= count) return 1;
      end
    return 0;
  endfunction

  // The tag of a micro-op or load that a flush removed goes to a new producer with no pause.
  int load_tag_like [int];

  function automatic int reuse_tag(int like, int owner);
    int other;
    int tag;
    if (!label_id.exists(like)) return -1;
    other = label_id[like];
    tag = -1;
    if (loads.exists(other)) begin
      if (loads[other].removed) tag = loads[other].tag;
    end else if (uops[other].removed && uops[other].dst_valid) tag = uops[other].dst;
    if (tag < 0 || tag_owner[tag] >= 0 || tag_refs[tag] != 0) return -1;
    tag_owner[tag] = owner;
    tag_ready_at[tag] = NEVER;
    tag_cool[tag] = NEVER;
    stat_tag_reuse++;
    return tag;
  endfunction

  // a tag with no producer in flight
  function automatic int arch_tag();
    int tag;
    for (int attempt = 0; attempt < 64; attempt++) begin
      tag = rnd(256);
      if (tag_owner[tag] < 0 || tag_ready_at[tag] <= cycle) return tag;
    end
    for (tag = 0; tag < 256; tag++)
      if (tag_owner[tag] < 0 || tag_ready_at[tag] <= cycle) return tag;
    return 0;
  endfunction

  // flag register identity

  function automatic void bind_flag(int writer, int register, string where);
    if (reg_of.exists(writer)) begin
      if (reg_of[writer] != register)
        fail($sformatf("%s: flag register %0d, but writer %0d was seen with register %0d", where, register, writer, reg_of[writer]));
      return;
    end
    if (holder[register] != NEVER)
      fail($sformatf("%s: flag register %0d handed to writer %0d while held by writer %0d", where, register, writer, holder[register]));
    if (writer >= 0 && uops.exists(writer) && freed_at[register] >= uops[writer].present + 1)
      fail($sformatf("%s: flag register %0d handed to writer %0d (allocated in cycle %0d) before it came back in cycle %0d",
                     where, register, writer, uops[writer].present + 1, freed_at[register]));
    reg_of[writer] = register;
    holder[register] = writer;
  endfunction

  // a flag register is held by one micro-op in flight or by the architectural map, never by two
  function automatic void check_flag_registers();
    int owner [int];
    if (rst_n == 0 || depth == 0) return;
    for (int g = 0; g < 3; g++)
      if (reg_of.exists(arch_writer[g])) owner[reg_of[arch_writer[g]]] = arch_writer[g];
    foreach (rob[i]) begin
      int id;
      int register;
      id = rob[i].id;
      if (rob[i].is_load || uops[id].issued < 0 || uops[id].flag_write == 0) continue;
      register = uops[id].flag_dst_seen;
      if (owner.exists(register) && owner[register] != id) begin
        if (owner[register] < 0 || !uops.exists(owner[register]))
          fail($sformatf("flag register %0d is held by rob_id %0h and by the map left by reset", register, uops[id].rob));
        else
          fail($sformatf("flag register %0d is held by rob_id %0h and by rob_id %0h at once", register, uops[id].rob,
                         uops[owner[register]].rob));
        return;
      end
      owner[register] = id;
    end
    if (free_by_environment() < 0)
      fail($sformatf("%0d flag writers accepted beyond the free flag registers", -free_by_environment()));
  endfunction

  function automatic void release_flag(int writer, int when);
    int register;
    if (!reg_of.exists(writer)) return;
    register = reg_of[writer];
    if (holder[register] == writer) begin
      holder[register] = NEVER;
      freed_at[register] = when;
    end
  endfunction

  function automatic bit arch_holds(int writer);
    return arch_writer[0] == writer || arch_writer[1] == writer || arch_writer[2] == writer;
  endfunction

  // ring values seen by the core

  function automatic void ring_push(string cause, real when, real deadline);
    ring_value_t v;
    for (int k = 0; k < 4; k++) v.limit[k] = ring_regs[k];
    v.spec = ring_regs[4][0];
    v.time_changed = when;
    v.deadline = deadline;
    v.cause = cause;
    ring_hist.push_back(v);
    stat_ring_changes++;
  endfunction

  // reset of the environment together with the core

  function automatic void core_reset_env();
    foreach (uops[id])
      if (uops[id].issued < 0 && !uops[id].removed) uops[id].removed = 1;
    rob.delete();
    foreach (loads[id]) loads[id].removed = 1;
    for (int tag = 0; tag < 256; tag++) begin
      tag_owner[tag] = -1;
      tag_ready_at[tag] = 0;
      tag_cool[tag] = 0;
      tag_refs[tag] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      rename_credits[k] = depth;
      accepted_since_reset[k] = 0;
    end
    held = '{-1, -1, -1, -1};
    startup_quiet_until = NEVER;
    first_ready_cycle = NEVER;
    first_accept_cycle = NEVER;
    epoch_writer--;
    for (int g = 0; g < 3; g++) begin
      last_writer[g] = epoch_writer;
      arch_writer[g] = epoch_writer;
    end
    for (int r = 0; r < 128; r++) begin
      holder[r] = NEVER;
      freed_at[r] = cycle;
    end
    reg_of[epoch_writer] = 0;
    holder[0] = epoch_writer;
    ckpt_free.delete();
    for (int c = 0; c < 64; c++) ckpt_free.push_back(c);
    current_ckpt = 0;
    recent_alu.delete();
    recent_loads.delete();
    port_load_prev = '{-1, -1};
    load_pending.delete();
    dispatched_since_reset = 0;
    first_after_reset = 1;
    flushed_last = 0;
    plan.delete();
    plan_loads.delete();
    for (int k = 0; k < 4; k++) prev_port[k] = '0;
  endfunction

  // micro-op creation

  function automatic int new_load(int label);
    load_t l;
    int tag;
    tag = -1;
    if (label >= 0 && load_tag_like.exists(label)) tag = reuse_tag(load_tag_like[label], next_id);
    if (tag < 0) tag = alloc_tag(next_id);
    if (tag < 0) return -1;
    l.id = next_id++;
    l.rob = next_rob;
    next_rob = next_rob + 1;
    l.tag = tag[7:0];
    l.next_present = cycle + range(load_delay_min, load_delay_max);
    l.ready_at = NEVER;
    l.removed = 0;
    l.done = 0;
    l.label = label;
    if (label >= 0) l.next_present = NEVER;
    load_pending.push_back(next_id - 1);
    tag_owner[tag] = l.id;
    loads[l.id] = l;
    rob.push_back('{is_load: 1, id: l.id});
    recent_loads.push_back(l.id);
    if (recent_loads.size() > recent_load_window) void'(recent_loads.pop_front());
    if (label >= 0) label_id[label] = l.id;
    stat_loads++;
    return l.id;
  endfunction

  function automatic void pick_source(ref uop_t u, input int s, input int want_label);
    int producer;
    int tag;
    bit ready;
    producer = -1;
    if (want_label >= LOAD_LABEL) begin
      if (!label_id.exists(want_label)) void'(new_load(want_label));
      producer = label_id[want_label];
    end else if (want_label >= 0) begin
      producer = label_id[want_label];
    end else if (want_label == -1) begin
      int r;
      r = rnd(100);
      if (r < p_dep_load && recent_loads.size() > 0) producer = recent_loads[rnd(recent_loads.size())];
      else if (r < p_dep_load + p_dep_alu && recent_alu.size() > 0) producer = recent_alu[rnd(recent_alu.size())];
    end
    if (producer >= 0 && loads.exists(producer)) begin
      if (loads[producer].removed || tag_owner[loads[producer].tag] != producer) producer = -1;
    end else if (producer >= 0) begin
      if (!uops.exists(producer) || uops[producer].removed || !uops[producer].dst_valid || tag_owner[uops[producer].dst] != producer)
        producer = -1;
    end
    if (producer < 0) begin
      tag = arch_tag();
      ready = 1;
    end else if (loads.exists(producer)) begin
      tag = loads[producer].tag;
      ready = cycle >= loads[producer].ready_at;
    end else begin
      tag = uops[producer].dst;
      ready = uops[producer].issued >= 0 && uops[producer].issued < cycle;
    end
    if (ready) producer = -1;
    u.src_tag[8*s +: 8] = tag[7:0];
    u.src_ready[s] = ready;
    u.src_producer[s] = producer;
    if (!ready) tag_refs[tag]++;
  endfunction

  function automatic int choose_latency(int q);
    int r;
    if (fixed_latency) return queue_latency[q];
    r = rnd(100);
    if (r < lat_weight[0]) return 1;
    if (r < lat_weight[0] + lat_weight[1]) return 2;
    if (r < lat_weight[0] + lat_weight[1] + lat_weight[2]) return 3;
    return 4;
  endfunction

  // a micro-op of queue q, random unless a plan entry gives its shape
  function automatic int make_uop(int q, bit planned, plan_uop_t p, bit allow_branch);
    uop_t u;
    int   r;
    u.id = next_id++;
    u.queue = q;
    if (planned && p.rob_at >= 0 && rob_jump_legal(9'(p.rob_at))) next_rob = 9'(p.rob_at);
    u.rob = next_rob;
    next_rob = next_rob + 1;
    u.opcode = $urandom;
    u.imm = {$urandom, $urandom};
    u.present = cycle;
    u.built = cycle;
    u.accepted = 0;
    u.issued = -1;
    u.removed = 0;
    u.retired = 0;
    u.flag_dst_seen = 0;
    u.label = planned ? p.label : -1;
    u.src_tag = 0;
    u.src_ready = 0;
    if (planned) begin
      u.latency = p.latency;
      u.ckpt_take = p.ckpt_take;
      u.flag_read = p.flag_read;
      u.flag_write = p.flag_write;
      u.dst_valid = p.dst_valid;
      for (int s = 0; s < 2; s++) pick_source(u, s, p.src_label[s]);
    end else begin
      u.ckpt_take = allow_branch && chance(p_branch) && ckpt_free.size() > 0 && (!fixed_latency || queue_latency[q] == 1);
      if (u.ckpt_take) begin
        u.latency = 1;
        u.dst_valid = 0;
        u.flag_read = 3'(range(1, 7));
        u.flag_write = chance(p_fused_branch) ? 3'b111 : 3'b000;
      end else begin
        u.latency = choose_latency(q);
        u.dst_valid = chance(p_dst);
        r = rnd(100);
        if (r < p_flag_full) u.flag_write = 3'b111;
        else if (r < p_flag_full + p_flag_partial) u.flag_write = 3'(range(1, 6));
        else u.flag_write = 3'b000;
        u.flag_read = chance(p_flag_read) ? 3'(range(1, 7)) : 3'b000;
        if (u.latency > 1 && !u.dst_valid && u.flag_write == 0) u.dst_valid = 1;
      end
      for (int s = 0; s < 2; s++) pick_source(u, s, -1);
    end
    if (u.dst_valid) begin
      int tag;
      tag = -1;
      if (planned && p.dst_like >= 0) tag = reuse_tag(p.dst_like, u.id);
      if (tag < 0) tag = alloc_tag(u.id);
      if (tag < 0) begin
        fail("testbench ran out of integer tags");
        tag = 0;
      end
      u.dst = tag[7:0];
    end else u.dst = $urandom;
    if (u.ckpt_take) begin
      int pick;
      pick = rnd(ckpt_free.size());
      if (planned && p.ckpt_id >= 0)
        foreach (ckpt_free[i]) if (ckpt_free[i] == p.ckpt_id) pick = i;
      u.ckpt_id = ckpt_free[pick];
      ckpt_free.delete(pick);
      current_ckpt = u.ckpt_id;
    end else u.ckpt_id = current_ckpt;
    for (int g = 0; g < 3; g++) u.flag_source[g] = last_writer[g];
    for (int g = 0; g < 3; g++) if (u.flag_write[g]) last_writer[g] = u.id;
    uops[u.id] = u;
    rob.push_back('{is_load: 0, id: u.id});
    if (u.dst_valid) begin
      recent_alu.push_back(u.id);
      if (recent_alu.size() > recent_window) void'(recent_alu.pop_front());
    end
    if (u.label >= 0) label_id[u.label] = u.id;
    return u.id;
  endfunction

  // dispatch of one group

  uop_desc_t group_desc [4];
  logic [3:0] group_valid;
  bit         group_accepted;

  function automatic void drive_group(int ids [4]);
    disp_valid = 0;
    disp_opcode = {$urandom, $urandom};
    disp_imm = {8{$urandom}};
    disp_src1_tag = $urandom;
    disp_src2_tag = $urandom;
    disp_src1_ready = $urandom;
    disp_src2_ready = $urandom;
    disp_dst_tag = $urandom;
    disp_dst_valid = $urandom;
    disp_flag_read = $urandom;
    disp_flag_write = $urandom;
    disp_latency = $urandom;
    disp_rob_id = {$urandom, $urandom};
    disp_ckpt_id = $urandom;
    disp_ckpt_take = $urandom;
    for (int k = 0; k < 4; k++) begin
      if (ids[k] >= 0) begin
        uop_t u;
        u = uops[ids[k]];
        disp_valid[k] = 1;
        disp_opcode[16*k +: 16] = u.opcode;
        disp_imm[64*k +: 64] = u.imm;
        disp_src1_tag[8*k +: 8] = u.src_tag[7:0];
        disp_src2_tag[8*k +: 8] = u.src_tag[15:8];
        disp_src1_ready[k] = u.src_ready[0];
        disp_src2_ready[k] = u.src_ready[1];
        disp_dst_tag[8*k +: 8] = u.dst;
        disp_dst_valid[k] = u.dst_valid;
        disp_flag_read[3*k +: 3] = u.flag_read;
        disp_flag_write[3*k +: 3] = u.flag_write;
        disp_latency[2*k +: 2] = 2'(u.latency - 1);
        disp_rob_id[9*k +: 9] = u.rob;
        disp_ckpt_id[6*k +: 6] = u.ckpt_id;
        disp_ckpt_take[k] = u.ckpt_take;
      end else begin
        disp_ckpt_take[k] = 0;
      end
    end
  endfunction

  function automatic bit checkpoint_free(int id);
    if (id < 0) return ckpt_free.size() > 0;
    foreach (ckpt_free[i]) if (ckpt_free[i] == id) return 1;
    return 0;
  endfunction

  // rob_id may skip ahead while every micro-op in flight stays within 200 of the new one
  function automatic bit rob_jump_legal(logic [8:0] to);
    logic [8:0] oldest;
    if (rob.size() == 0) return 1;
    oldest = rob[0].is_load ? loads[rob[0].id].rob : uops[rob[0].id].rob;
    return 9'(to - oldest) < 9'd200 && 9'(to - oldest) >= 9'(next_rob - oldest);
  endfunction

  function automatic bit plan_sources_known(plan_uop_t p, int chosen [4], int q);
    for (int s = 0; s < 2; s++) begin
      bit known;
      if (p.src_label[s] < 0 || p.src_label[s] >= LOAD_LABEL) continue;
      known = label_id.exists(p.src_label[s]);
      for (int k = 0; k < q; k++)
        if (chosen[k] >= 0 && plan[chosen[k]].label == p.src_label[s]) known = 1;
      if (!known) return 0;
    end
    return 1;
  endfunction

  // A group presented while disp_ready is 0 waits at the port with its micro-ops, and rename
  // updates its ready bits in every cycle from the wakeups that it sees at the ports.
  function automatic bit holding();
    foreach (held[k]) if (held[k] >= 0) return 1;
    return 0;
  endfunction

  function automatic void refresh_ready(int id);
    for (int s = 0; s < 2; s++) begin
      int producer;
      bit ready;
      if (uops[id].src_ready[s]) continue;
      producer = uops[id].src_producer[s];
      if (loads.exists(producer)) ready = cycle >= loads[producer].ready_at;
      else ready = uops[producer].issued >= 0 && uops[producer].issued < cycle;
      if (ready) begin
        uops[id].src_ready[s] = 1;
        uops[id].src_producer[s] = -1;
        tag_refs[uops[id].src_tag[8*s +: 8]]--;
        stat_refreshed++;
      end
    end
  endfunction

  function automatic void build_group(ref int ids [4]);
    bit branch_done;
    branch_done = 0;
    held_planned = '{0, 0, 0, 0};
    if (rob.size() < 230 && tags_available(12)) begin
      bit        want [4];
      plan_uop_t shape [4];
      int        plan_index [4];
      want = '{0, 0, 0, 0};
      plan_index = '{-1, -1, -1, -1};
      for (int k = 0; k < 4; k++) begin
        if (rename_credits[k] == 0) continue;
        foreach (plan[i]) begin
          if (plan[i].queue != k || plan[i].cycle > cycle) continue;
          if (plan[i].ckpt_take && !checkpoint_free(plan[i].ckpt_id)) break;
          if (plan_sources_known(plan[i], plan_index, k)) plan_index[k] = i;
          break;
        end
      end
      for (int k = 0; k < 4; k++) begin
        if (plan_index[k] >= 0) begin
          want[k] = 1;
          held_planned[k] = 1;
          shape[k] = plan[plan_index[k]];
          held_shape[k] = shape[k];
        end else if (dispatch_on && !draining && rename_credits[k] > 0 && (first_after_reset || chance(p_slot))) want[k] = 1;
      end
      begin
        int gone [$];
        for (int k = 0; k < 4; k++) if (plan_index[k] >= 0) gone.push_back(plan_index[k]);
        gone.sort();
        for (int i = gone.size() - 1; i >= 0; i--) plan.delete(gone[i]);
      end
      for (int k = 0; k < 4; k++) begin
        if (!want[k]) continue;
        if (loads_on && !draining && !held_planned[k] && chance(p_load / 4)) void'(new_load(-1));
        ids[k] = make_uop(k, held_planned[k], shape[k], !branch_done);
        if (uops[ids[k]].ckpt_take) branch_done = 1;
        rename_credits[k]--;
      end
      first_after_reset = 0;
    end
  endfunction

  function automatic void gen_dispatch();
    int ids [4];
    ids = '{-1, -1, -1, -1};
    group_valid = 0;
    group_accepted = 0;
    if (rst_n == 0 || rename_in_reset) begin
      held = ids;
      drive_group(ids);
      return;
    end
    if (disp_ready === 1'b1 && first_ready_cycle == NEVER) first_ready_cycle = cycle;
    if (holding()) begin
      ids = held;
      for (int k = 0; k < 4; k++) if (ids[k] >= 0) refresh_ready(ids[k]);
    end else if (disp_ready === 1'b1 || chance(p_hold)) begin
      build_group(ids);
      if (disp_ready !== 1'b1 && (ids[0] >= 0 || ids[1] >= 0 || ids[2] >= 0 || ids[3] >= 0)) stat_held++;
    end
    if (disp_ready !== 1'b1) begin
      if (cycle >= window_start && cycle < window_end) stall_ready++;
      held = ids;
      drive_group(ids);
      return;
    end
    held = '{-1, -1, -1, -1};
    group_accepted = 1;
    if (cycle >= window_start && cycle < window_end) begin
      if (rob.size() >= 230 || !tags_available(12)) stall_rob++;
      for (int k = 0; k < 4; k++) if (rename_credits[k] == 0) stall_credit++;
    end
    for (int k = 0; k < 4; k++) begin
      if (ids[k] >= 0) begin
        uop_t u;
        if (cycle - uops[ids[k]].built > stat_held_max) stat_held_max = cycle - uops[ids[k]].built;
        uops[ids[k]].present = cycle;
        uops[ids[k]].accepted = 1;
        u = uops[ids[k]];
        group_valid[k] = 1;
        group_desc[k].id = u.id;
        group_desc[k].latency = u.latency;
        group_desc[k].dst_valid = u.dst_valid;
        group_desc[k].dst = u.dst;
        group_desc[k].flag_writer = u.flag_write != 0;
        group_desc[k].src_tag = u.src_tag;
        group_desc[k].src_ready = u.src_ready;
        group_desc[k].flag_used = flag_used(u.flag_read, u.flag_write);
        for (int g = 0; g < 3; g++) group_desc[k].flag_source[g] = u.flag_source[g];
        stat_accepted++;
        accepted_since_reset[k]++;
        if (cycle >= window_start && cycle < window_end) window_accepted++;
        if (audit_state == 1 && u.flag_write != 0) audit_count++;
        if (startup_quiet_until == NEVER) begin
          startup_quiet_until = cycle + 1;
          first_accept_cycle = cycle;
        end
        dispatched_since_reset = 1;
      end
    end
    drive_group(ids);
  endfunction

  // load port driving

  logic [1:0]  cur_ld_valid;
  logic [15:0] cur_ld_tag;
  int          cur_ld_id [2];
  logic [1:0]  cur_ld_cancel;

  function automatic void gen_loads();
    int chosen [2];
    int previous [$];
    cur_ld_valid = 0;
    cur_ld_tag = $urandom;
    cur_ld_cancel = 0;
    chosen = '{-1, -1};

    // cancels for the tags of the previous cycle
    for (int j = 0; j < 2; j++) begin
      int id;
      bit cancel;
      id = port_load_prev[j];
      if (id < 0) continue;
      cancel = 0;
      if (loads[id].label >= 0) begin
        foreach (plan_loads[i])
          if (plan_loads[i].cycle == cycle - 1 && plan_loads[i].port == j && plan_loads[i].label == loads[id].label)
            cancel = plan_loads[i].cancel;
      end else if (!draining) cancel = chance(p_cancel);
      cur_ld_cancel[j] = cancel;
      for (int p = 0; p < loads[id].present_cycle.size(); p++)
        if (loads[id].present_cycle[p] == cycle - 1 && loads[id].present_port[p] == j) loads[id].present_cancelled[p] = cancel;
      if (cancel) stat_load_cancels++;
      if (previous.size() == 0 || previous[0] != id) previous.push_back(id);
    end
    foreach (previous[i]) begin
      int id;
      bit ok;
      id = previous[i];
      ok = 0;
      for (int p = 0; p < loads[id].present_cycle.size(); p++)
        if (loads[id].present_cycle[p] == cycle - 1 && !loads[id].present_cancelled[p]) ok = 1;
      if (ok && !loads[id].done) begin
        loads[id].done = 1;
        loads[id].ready_at = cycle + 1;
        if (tag_owner[loads[id].tag] == id) tag_ready_at[loads[id].tag] = cycle + 1;
      end
      // the tag of a removed load may already belong to a new producer
      if (loads[id].done && tag_owner[loads[id].tag] == id) tag_cool[loads[id].tag] = cycle + 8;
      else if (loads[id].label < 0) loads[id].next_present = cycle + (chance(p_replay_now) ? 0 : range(1, 6));
    end
    for (int i = load_pending.size() - 1; i >= 0; i--)
      if (loads[load_pending[i]].done || loads[load_pending[i]].removed) load_pending.delete(i);

    // presentations of this cycle
    if (!core_in_reset && dispatched_since_reset) begin
      foreach (plan_loads[i]) begin
        int id;
        if (plan_loads[i].cycle != cycle) continue;
        if (!label_id.exists(plan_loads[i].label)) void'(new_load(plan_loads[i].label));
        id = label_id[plan_loads[i].label];
        if (!loads[id].removed && !loads[id].done) chosen[plan_loads[i].port] = id;
      end
      foreach (load_pending[i]) begin
        int id;
        int j;
        id = load_pending[i];
        if (loads[id].label >= 0 || loads[id].next_present > cycle) continue;
        if (chosen[0] == id || chosen[1] == id) continue;
        j = rnd(2);
        if (chosen[j] >= 0) j = 1 - j;
        if (chosen[j] >= 0) break;
        chosen[j] = id;
        if (!draining && chance(p_same_tag) && chosen[1 - j] < 0) chosen[1 - j] = id;
      end
    end
    for (int j = 0; j < 2; j++) begin
      port_load_prev[j] = chosen[j];
      cur_ld_id[j] = chosen[j];
      if (chosen[j] >= 0) begin
        int id;
        id = chosen[j];
        cur_ld_valid[j] = 1;
        cur_ld_tag[8*j +: 8] = loads[id].tag;
        loads[id].present_cycle.push_back(cycle);
        loads[id].present_port.push_back(j);
        loads[id].present_cancelled.push_back(0);
        loads[id].next_present = NEVER;
        tag_cool[loads[id].tag] = NEVER;
      end
    end
  endfunction

  // retirement and flush

  logic [3:0]  cur_rt_valid;
  logic [11:0] cur_rt_write;
  logic [27:0] cur_rt_tag;
  int          cur_rt_ids [4];
  int          cur_rt_count;
  logic        cur_fl_valid;
  logic        cur_fl_all;
  int          cur_fl_cut;

  function automatic void gen_flush();
    int branches [$];
    cur_fl_valid = 0;
    cur_fl_all = 0;
    cur_fl_cut = 0;
    if (core_in_reset || !dispatched_since_reset || draining) return;

    // planned flush, once its branch has appeared on iss_
    foreach (plan_flushes[i]) begin
      int id;
      if (plan_flushes[i].cycle > cycle) continue;
      if (!label_id.exists(plan_flushes[i].label)) break;
      id = label_id[plan_flushes[i].label];
      if (uops[id].removed || uops[id].retired) begin
        plan_flushes.delete(i);
        break;
      end
      if (uops[id].issued < 0) break;
      plan_flushes.delete(i);
      cur_fl_valid = 1;
      cur_fl_cut = id;
      return;
    end

    if (!(flushed_last ? chance(p_flush_again) : chance(p_flush))) return;
    foreach (rob[i]) begin
      if (rob[i].is_load) continue;
      if (!uops[rob[i].id].ckpt_take || uops[rob[i].id].issued < 0) continue;
      if (flushed_last && rob[i].id >= last_flush_cut) continue;
      branches.push_back(rob[i].id);
    end
    if (chance(p_flush_all) && !flushed_last) begin
      cur_fl_valid = 1;
      cur_fl_all = 1;
      cur_fl_cut = -1;
      return;
    end
    if (branches.size() == 0) return;
    cur_fl_valid = 1;
    cur_fl_cut = branches[rnd(branches.size())];
  endfunction

  // retire_to_free, when above 0, retires until that many flag registers are free, and then none
  int retire_to_free;

  function automatic void gen_retire();
    cur_rt_valid = 0;
    cur_rt_write = $urandom;
    cur_rt_tag = $urandom;
    cur_rt_count = 0;
    if (core_in_reset || !dispatched_since_reset) return;
    if (retire_to_free == 0 && !chance(p_retire)) return;
    while (rob.size() > 0 && cur_rt_count < 4) begin
      rob_entry_t head;
      head = rob[0];
      if (head.is_load) begin
        if (!loads[head.id].done || loads[head.id].ready_at > cycle) break;
        void'(rob.pop_front());
        continue;
      end
      if (cur_fl_valid && !cur_fl_all && head.id >= cur_fl_cut) break;
      if (uops[head.id].issued < 0 || cycle < uops[head.id].issued + uops[head.id].latency + retire_lag) break;
      void'(rob.pop_front());
      retire_uop(head.id);
      if (retire_to_free > 0 && free_by_environment() >= retire_to_free) begin
        retire_to_free = 0;
        break;
      end
    end
  endfunction

  function automatic void retire_uop(int id);
    int n;
    int replaced [3];
    n = cur_rt_count++;
    cur_rt_valid[n] = 1;
    cur_rt_write[3*n +: 3] = uops[id].flag_write;
    cur_rt_tag[7*n +: 7] = uops[id].flag_dst_seen;
    cur_rt_ids[n] = id;
    uops[id].retired = 1;
    last_retired_rob = uops[id].rob;
    stat_retired++;
    if (uops[id].ckpt_take) ckpt_free.push_back(uops[id].ckpt_id);
    for (int g = 0; g < 3; g++) replaced[g] = arch_writer[g];
    for (int g = 0; g < 3; g++) if (uops[id].flag_write[g]) arch_writer[g] = id;
    for (int g = 0; g < 3; g++)
      if (replaced[g] != id && !arch_holds(replaced[g])) release_flag(replaced[g], cycle);
  endfunction

  function automatic void apply_flush();
    rob_entry_t kept [$];
    bit cut_reached;
    if (!cur_fl_valid) begin
      flushed_last = 0;
      return;
    end
    stat_flushes++;
    if (cur_fl_all) stat_full_flushes++;
    cut_reached = 0;
    foreach (rob[i]) begin
      bit remove;
      remove = cur_fl_all || cut_reached;
      if (!rob[i].is_load && rob[i].id == cur_fl_cut) cut_reached = 1;
      if (!remove) begin
        kept.push_back(rob[i]);
        continue;
      end
      if (rob[i].is_load) begin
        loads[rob[i].id].removed = 1;
        if (tag_owner[loads[rob[i].id].tag] == rob[i].id) tag_owner[loads[rob[i].id].tag] = -1;
        if (!loads[rob[i].id].done) tag_cool[loads[rob[i].id].tag] = cycle + 9;
      end else begin
        int id;
        id = rob[i].id;
        if (uops[id].ckpt_take) ckpt_free.push_back(uops[id].ckpt_id);
        if (uops[id].flag_write != 0) release_flag(id, cycle + 1);
        if (uops[id].issued < 0) begin
          if (!uops[id].accepted) rename_credits[uops[id].queue]++;
          uops[id].removed = 1;
          for (int s = 0; s < 2; s++)
            if (!uops[id].src_ready[s]) tag_refs[uops[id].src_tag[8*s +: 8]]--;
          if (uops[id].dst_valid) begin
            tag_owner[uops[id].dst] = -1;
            tag_cool[uops[id].dst] = cycle + 8;
          end
        end else begin
          // on iss_ in F or before, yet removed all the same
          uops[id].removed = 1;
          if (uops[id].dst_valid && tag_owner[uops[id].dst] == id) tag_owner[uops[id].dst] = -1;
        end
      end
    end
    rob = kept;

    // a group still waiting at the port is younger than the flush, and its planned micro-ops
    // are offered again
    for (int k = 0; k < 4; k++)
      if (held[k] >= 0 && held_planned[k]) plan.push_front(held_shape[k]);
    held = '{-1, -1, -1, -1};
    if (!cur_fl_all) next_rob = uops[cur_fl_cut].rob + 1;
    for (int g = 0; g < 3; g++) begin
      last_writer[g] = arch_writer[g];
      foreach (rob[i])
        if (!rob[i].is_load && uops[rob[i].id].flag_write[g]) last_writer[g] = rob[i].id;
    end
    current_ckpt = 0;
    foreach (rob[i])
      if (!rob[i].is_load && uops[rob[i].id].ckpt_take) current_ckpt = uops[rob[i].id].ckpt_id;
    flushed_last = 1;
    last_flush_cut = cur_fl_all ? -1 : cur_fl_cut;
  endfunction

  // outputs of the block against the model

  function automatic string compare(isq_model m);
    if (m.out_ready_low > disp_ready || m.out_ready_high < disp_ready)
      return $sformatf("disp_ready expected %0d actual %0d", m.out_ready_low, disp_ready);
    for (int k = 0; k < 4; k++)
      if (crd_count[5*k +: 5] != m.out_credit[k][4:0])
        return $sformatf("crd_count[%0d] expected %0d actual %0d", k, m.out_credit[k], crd_count[5*k +: 5]);
    for (int k = 0; k < 4; k++) begin
      if (iss_valid[k] != (m.out_issue[k] >= 0)) begin
        if (m.out_issue[k] >= 0)
          return $sformatf("iss_valid[%0d] expected 1 (rob_id %0h) actual 0", k, uops[m.out_issue[k]].rob);
        return $sformatf("iss_valid[%0d] expected 0 actual 1 (rob_id %0h)", k, iss_rob_id[9*k +: 9]);
      end
      if (iss_valid[k] && iss_rob_id[9*k +: 9] != uops[m.out_issue[k]].rob)
        return $sformatf("iss_rob_id[%0d] expected %0h actual %0h", k, uops[m.out_issue[k]].rob, iss_rob_id[9*k +: 9]);
    end
    return "";
  endfunction

  function automatic void check_outputs();
    isq_model kept [$];
    string    first;
    first = "";
    foreach (cands[i]) begin
      string msg;
      msg = compare(cands[i]);
      if (msg == "") kept.push_back(cands[i]);
      else if (first == "") first = msg;
    end
    if (kept.size() == 0) begin
      if (cands.size() > 1) first = {first, $sformatf(" (none of %0d model candidates for the ring crossing matches)", cands.size())};
      fail(first);
    end
    cands = kept;
  endfunction

  function automatic void check_hold();
    for (int k = 0; k < 4; k++) begin
      port_t p;
      p = port_of(k);
      if (!iss_valid[k] && p != prev_port[k])
        fail($sformatf("iss_ fields of port %0d changed while iss_valid is 0 (%h to %h)", k, prev_port[k], p));
      prev_port[k] = p;
    end
  endfunction

  // what the block issued

  function automatic void observe_issue();
    for (int k = 0; k < 4; k++) begin
      int    id;
      uop_t  u;
      port_t p;
      port_t want;
      if (!iss_valid[k]) continue;
      p = port_of(k);
      id = find_issued(k, p.rob_id);
      if (id < 0) return;
      u = uops[id];
      want = p;
      want.opcode = u.opcode;
      want.imm = u.imm;
      want.src1 = u.src_tag[7:0];
      want.src2 = u.src_tag[15:8];
      want.dst = u.dst;
      want.dst_valid = u.dst_valid;
      want.flag_src_used = flag_used(u.flag_read, u.flag_write);
      want.flag_write = u.flag_write;
      want.rob_id = u.rob;
      want.ckpt_id = u.ckpt_id;
      want.latency = 2'(u.latency - 1);
      if (u.flag_write == 0) want.flag_dst_tag = 0;
      if (p != want) begin
        string field;
        field = "";
        if (p.opcode != want.opcode) field = {field, " iss_opcode"};
        if (p.imm != want.imm) field = {field, " iss_imm"};
        if (p.src1 != want.src1) field = {field, " iss_src1_tag"};
        if (p.src2 != want.src2) field = {field, " iss_src2_tag"};
        if (p.dst != want.dst) field = {field, " iss_dst_tag"};
        if (p.dst_valid != want.dst_valid) field = {field, " iss_dst_valid"};
        if (p.flag_src_used != want.flag_src_used) field = {field, " iss_flag_src_used"};
        if (p.flag_write != want.flag_write) field = {field, " iss_flag_write"};
        if (p.flag_dst_tag != want.flag_dst_tag) field = {field, " iss_flag_dst_tag"};
        if (p.ckpt_id != want.ckpt_id) field = {field, " iss_ckpt_id"};
        if (p.latency != want.latency) field = {field, " iss_latency"};
        fail($sformatf("port %0d rob_id %0h payload differs in%s: expected %h actual %h", k, u.rob, field, want, p));
      end
      if (u.flag_write != 0) bind_flag(id, p.flag_dst_tag, $sformatf("iss_flag_dst_tag[%0d]", k));
      for (int g = 0; g < 3; g++)
        bind_flag(u.flag_source[g], p.flag_src_tag[7*g +: 7], $sformatf("iss_flag_src_tag[%0d] group %0d of rob_id %0h", k, g, u.rob));
      check_sources(u);
      uops[id].issued = cycle;
      uops[id].flag_dst_seen = p.flag_dst_tag;
      for (int s = 0; s < 2; s++)
        if (!u.src_ready[s]) tag_refs[u.src_tag[8*s +: 8]]--;
      if (u.dst_valid) begin
        tag_ready_at[u.dst] = cycle + 1;
        tag_cool[u.dst] = cycle + 8;
      end
      measure(u);
      last_issue_cycle = cycle;
      stat_issued++;
      if (cycle >= window_start && cycle < window_end) window_issued++;
    end
  endfunction

  function automatic void measure(uop_t u);
    if (test == "latency") begin
      if (u.label >= 100 && u.label < 200) begin
        if (cycle - u.present > latency_max) latency_max = cycle - u.present;
      end
      if ((u.label >= 400 && u.label < 500) || (u.label >= 600 && u.label < 700)) begin
        int gap;
        gap = cycle - uops[label_id[u.label - 100]].issued;
        if (gap > gap_max) gap_max = gap;
      end
    end
    foreach (r5_label[i]) begin
      if (u.label == r5_label[i]) begin
        int wait_cycles;
        wait_cycles = (cycle - 3) - (r5_tag_cycle[i] + 1);
        if (wait_cycles > r5_max_wait) r5_max_wait = wait_cycles;
        r5_count++;
        if (wait_cycles > 3)
          fail($sformatf("single-cycle rob_id %0h behind four-cycle micro-ops waited %0d cycles after it became ready", u.rob, wait_cycles));
      end
    end
  endfunction

  function automatic int find_issued(int k, logic [8:0] rob_id);
    foreach (rob[i])
      if (!rob[i].is_load && uops[rob[i].id].queue == k && uops[rob[i].id].rob == rob_id && uops[rob[i].id].issued < 0)
        return rob[i].id;
    foreach (uops[id])
      if (uops[id].queue == k && uops[id].rob == rob_id && uops[id].present >= cycle - 400) begin
        if (uops[id].removed) fail($sformatf("port %0d issued rob_id %0h that a flush or reset removed", k, rob_id));
        else if (uops[id].issued >= 0) fail($sformatf("port %0d issued rob_id %0h a second time", k, rob_id));
        if (finished) return -1;
      end
    fail($sformatf("port %0d issued rob_id %0h, which is not in flight in queue %0d", k, rob_id, k));
    return -1;
  endfunction

  // every source was available when the micro-op was selected, independently of the model
  function automatic void check_sources(uop_t u);
    int select;
    select = cycle - 3;
    for (int s = 0; s < 2; s++) begin
      int producer;
      if (u.src_ready[s]) continue;
      producer = u.src_producer[s];
      if (loads.exists(producer)) begin
        bit ok;
        ok = 0;
        for (int i = 0; i < loads[producer].present_cycle.size(); i++)
          if (loads[producer].present_cycle[i] <= select - 1 && !loads[producer].present_cancelled[i]) ok = 1;
        if (!ok) fail($sformatf("rob_id %0h selected in cycle %0d before load tag %0h was valid", u.rob, select, u.src_tag[8*s +: 8]));
      end else begin
        uop_t p;
        p = uops[producer];
        if (p.issued < 0 || p.issued + p.latency > cycle)
          fail($sformatf("rob_id %0h selected in cycle %0d before its producer rob_id %0h broadcast tag %0h", u.rob, select, p.rob, p.dst));
      end
      wake_checks++;
    end
    for (int g = 0; g < 3; g++) begin
      int w;
      if (!flag_used(u.flag_read, u.flag_write)[g]) continue;
      w = u.flag_source[g];
      if (w < 0 || !uops.exists(w)) continue;
      if (uops[w].issued < 0 || uops[w].issued + uops[w].latency > cycle)
        fail($sformatf("rob_id %0h selected in cycle %0d before flag writer rob_id %0h broadcast", u.rob, select, uops[w].rob));
    end
  endfunction

  // model stepping with the ring crossing candidates

  function automatic void step_models();
    step_in_t  in;
    isq_model  next [$];
    real       edge_time;
    int        required;
    longint unsigned seen [longint unsigned];
    isq_model  merged [$];

    in.rst_n = rst_n;
    in.accept = group_accepted;
    in.valid = group_valid;
    for (int k = 0; k < 4; k++) in.slot[k] = group_desc[k];
    in.ld_valid = cur_ld_valid;
    in.ld_tag = cur_ld_tag;
    in.ld_id = cur_ld_id;
    in.ld_cancel = cur_ld_cancel;
    in.fl_valid = cur_fl_valid;
    in.fl_all = cur_fl_all;
    in.fl_cut = cur_fl_cut;
    in.rt_count = cur_rt_count;
    for (int r = 0; r < 4; r++) in.rt_id[r] = cur_rt_ids[r];
    in.rt_flag_write = cur_rt_write;

    edge_time = $realtime - period_ns / 2.0;
    required = -1;
    foreach (ring_hist[j])
      if (ring_hist[j].deadline < edge_time) required = j;

    if (in.fl_valid && !in.fl_all)
      for (int k = 0; k < 4; k++)
        for (int d = 1; d < 3; d++)
          if (cands[0].bslot[k][d].valid) begin
            if (cands[0].bslot[k][d].id <= in.fl_cut) stat_line_kept[k]++;
            else stat_line_removed[k]++;
          end

    foreach (cands[i]) begin
      isq_model m;
      m = cands[i];
      if (m.active()) begin
        for (int j = m.copy_index + 1; j < ring_hist.size(); j++) begin
          if (ring_hist[j].time_changed >= edge_time) break;
          if (j >= required) begin
            isq_model c;
            c = m.copy();
            c.set_copy(j, ring_hist[j].limit, ring_hist[j].spec);
            next.push_back(c);
          end
        end
        if (m.copy_index >= required) next.push_back(m);
      end else next.push_back(m);
    end
    if (next.size() == 0) fail("no model candidate left at a ring deadline");

    foreach (next[i]) begin
      next[i].step(in);
      if (next[i].error != "") fail({"model: ", next[i].error});
    end
    for (int k = 0; k < 4; k++) if (next[0].cancelled[k]) stat_cancels++;
    foreach (pair_cancel_cycle[i])
      if (pair_cancel_cycle[i] == cycle) begin
        if (!next[0].cancelled[pair_cancel_queue[i]])
          fail($sformatf("queue %0d: the micro-op with sources on both load ports was not selected and cancelled in this cycle", pair_cancel_queue[i]));
        stat_pair_cancels++;
      end
    if (in.fl_valid) begin
      if (in.accept && in.valid != 0) stat_flush_dispatch++;
      if (in.rt_count > 0) stat_flush_retire++;
      if (in.ld_cancel != 0) stat_flush_cancel++;
      if (flushed_before) stat_flush_again++;
    end
    flushed_before = in.fl_valid;
    if (next.size() > 1) begin
      foreach (next[i]) begin
        longint unsigned s;
        s = next[i].signature();
        if (!seen.exists(s)) begin
          seen[s] = 1;
          merged.push_back(next[i]);
        end
      end
      next = merged;
    end
    if (next.size() > MAX_CANDIDATES) fail("ring crossing candidates exceed the model's limit");
    // a new copy may bring back the same limit after another one, so each copy starts afresh
    if (next.size() == 1 && next[0].active())
      for (int k = 0; k < 4; k++) begin
        if (next[0].limit[k] != absorbed_limit[k] || next[0].copy_index != absorbed_copy[k]) begin
          absorbed_limit[k] = next[0].limit[k];
          absorbed_copy[k] = next[0].copy_index;
          absorbed[k] = 0;
        end
        if (next[0].outstanding[k] <= next[0].limit[k]) absorbed[k] = 1;
        else if (absorbed[k])
          fail($sformatf("queue %0d holds %0d credits and entries, above its limit %0d", k, next[0].outstanding[k], next[0].limit[k]));
      end
    if (next.size() > stat_max_candidates) stat_max_candidates = next.size();
    cands = next;
  endfunction

  // core cycle

  function automatic void core_cycle();
    if (finished) return;
    cycle++;

    // Rename leaves reset rename_delay cycles after the block and starts with the default
    // credits, so a credit returned before then would be lost.
    rename_in_reset = rst_n == 0 || cycle < core_release_cycle + rename_delay;
    if (reset_acted)
      for (int k = 0; k < 4; k++)
        if (crd_count[5*k +: 5] !== 5'd0) begin
          if (rename_in_reset)
            fail($sformatf("crd_count[%0d] returns %0d credits while rename is still in reset, so they are lost", k, crd_count[5*k +: 5]));
          else if (cycle <= startup_quiet_until)
            fail($sformatf("crd_count[%0d] returns %0d credits at start-up, before any micro-op can leave", k, crd_count[5*k +: 5]));
        end

    // outputs of this cycle
    if (reset_acted) begin
      check_hold();
      check_outputs();
      if (finished) return;
      observe_issue();
      if (finished) return;
    end
    if (!rename_in_reset)
      for (int k = 0; k < 4; k++) begin
        rename_credits[k] += crd_count[5*k +: 5];
        if (rename_credits[k] > depth)
          fail($sformatf("rename holds %0d credits of queue %0d, more than depth %0d", rename_credits[k], k, depth));
      end
    check_flag_registers();

    script_core();
    sequence_core_reset();
    core_in_reset = (rst_n == 0) || (cycle < core_release_cycle + 3);

    // inputs of this cycle
    gen_dispatch();
    gen_loads();
    gen_flush();
    gen_retire();
    apply_flush();
    if (!core_in_reset && dispatched_since_reset) begin
      ld_valid = cur_ld_valid;
      ld_tag = cur_ld_tag;
      ld_cancel = cur_ld_cancel;
      fl_valid = cur_fl_valid;
      fl_all = cur_fl_all;
      fl_rob_id = (cur_fl_valid && !cur_fl_all) ? uops[cur_fl_cut].rob : 9'($urandom);
      fl_ckpt_id = (cur_fl_valid && !cur_fl_all) ? uops[cur_fl_cut].ckpt_id : 6'($urandom);
      rt_valid = cur_rt_valid;
      rt_flag_write = cur_rt_write;
      rt_flag_tag = cur_rt_tag;
    end else begin
      ld_valid = 0;
      ld_tag = $urandom;
      ld_cancel = 0;
      fl_valid = 0;
      fl_all = $urandom;
      fl_rob_id = $urandom;
      fl_ckpt_id = $urandom;
      rt_valid = 0;
      rt_flag_write = $urandom;
      rt_flag_tag = $urandom;
      cur_ld_valid = 0;
      cur_ld_cancel = 0;
      cur_fl_valid = 0;
      cur_rt_count = 0;
    end
    if (verbose) trace();

    step_models();
    if (rst_n == 0) begin
      for (int k = 0; k < 4; k++) prev_port[k] = '0;
      reset_acted = 1;
    end

    // progress and end of run
    if (cycle - last_issue_cycle > 300 && !core_in_reset && unissued_work())
      fail($sformatf("no issue for 300 cycles with micro-ops waiting (%0d in the reorder buffer)", rob.size()));
    if (cycle >= watchdog_cycles) fail($sformatf("watchdog: the run did not finish in %0d cycles", watchdog_cycles));
    if (cycle == stop_cycle) start_drain();
    if (draining && !core_in_reset) begin
      if (!pending_work() && cands.size() == 1 && model_empty()) drain_quiet++;
      else drain_quiet = 0;
      if (drain_quiet == 12) end_of_drain();
    end
    if (audit_state == 1 && cycle == audit_start + 80) end_of_audit();
  endfunction

  // the default limit is the depth, read from QUEUE_LIMIT0 while the core is still in reset
  function automatic void learn_depth(int value);
    depth = value;
    if (depth < 12 || depth > 20) fail($sformatf("QUEUE_LIMIT0 after reset reads %0d, not a depth from 12 to 20", depth));
    for (int k = 0; k < 4; k++) begin
      ring_regs[k] = depth;
      foreach (ring_hist[j]) ring_hist[j].limit[k] = depth;
      rename_credits[k] = depth;
    end
    foreach (cands[i]) begin
      cands[i].depth = depth;
      for (int k = 0; k < 4; k++) begin
        cands[i].limit[k] = depth;
        cands[i].outstanding[k] = depth;
      end
    end
  endfunction

  function automatic void sequence_core_reset();
    if (cycle >= core_reset_start && cycle < core_reset_start + core_reset_length) begin
      if (rst_n) begin
        rst_n = 0;
        core_reset_env();
      end
    end else if (rst_n == 0 && cycle >= POWER_UP_CYCLES && depth > 0) begin
      rst_n = 1;
      core_release_cycle = cycle + 1;
      if (core_release_cycle_first == NEVER) core_release_cycle_first = core_release_cycle;
      core_release_time = $realtime + period_ns / 2.0;
      core_refresh();
    end
  endfunction

  // a core reset asks the ring node for a fresh copy, which must arrive within eight ring periods
  function automatic void core_refresh();
    real deadline;
    int  floor;
    deadline = core_release_time + 3.0 * period_ns + 8.0 * RING_PERIOD;
    if (ring_rst_n == 0 || ring_phase < 3) deadline = 1.0e9;
    foreach (ring_hist[j]) ring_hist[j].deadline = 1.0e18;
    ring_push("core reset", core_release_time, deadline);
    floor = ring_hist.size() - 4;
    if (floor < -1) floor = -1;
    foreach (cands[i]) cands[i].copy_index = floor;
  endfunction

  function automatic void start_drain();
    draining = 1;
    p_retire = 100;
    retire_lag = 0;
    p_cancel = 0;
  endfunction

  // after the drain, the flush, drain and random runs count the free flag registers
  function automatic void end_of_drain();
    if (audit_state == 0 && (test == "flush" || test == "drain" || test == "random" || test == "reset_core")) begin
      audit_state = 1;
      audit_start = cycle;
      audit_free = free_by_environment();
      audit_count = 0;
      draining = 0;
      dispatch_on = 1;
      loads_on = 0;
      p_slot = 100;
      p_flag_full = 100;
      p_flag_partial = 0;
      p_branch = 0;
      p_flush = 0;
      p_retire = 0;
      return;
    end
    finish_run();
  endfunction

  function automatic void end_of_audit();
    if (audit_free - audit_count < 0 || audit_free - audit_count > 3 || disp_ready !== 1'b0)
      fail($sformatf("free list audit: %0d flag registers free, %0d handed out, disp_ready %0d", audit_free, audit_count, disp_ready));
    audits_passed++;
    if (test == "drain" && audits_passed < 3) begin
      audit_state = 0;
      p_retire = 100;
      return;
    end
    audit_state = 2;
    drain_quiet = 0;
    start_drain();
  endfunction

  function automatic int free_by_environment();
    int n;
    n = FLAG_REGISTERS - 1;
    if (arch_writer[1] != arch_writer[0]) n--;
    if (arch_writer[2] != arch_writer[0] && arch_writer[2] != arch_writer[1]) n--;
    foreach (rob[i])
      if (!rob[i].is_load && uops[rob[i].id].flag_write != 0 && uops[rob[i].id].accepted) n--;
    return n;
  endfunction

  function automatic bit unissued_work();
    foreach (rob[i])
      if (!rob[i].is_load && uops[rob[i].id].issued < 0) return 1;
    return plan.size() > 0;
  endfunction

  function automatic bit pending_work();
    if (rob.size() > 0) return 1;
    foreach (plan[i]) return 1;
    return 0;
  endfunction

  function automatic bit model_empty();
    foreach (cands[0].queue[k]) if (cands[0].queue[k].size() > 0) return 0;
    return 1;
  endfunction

  function automatic void trace();
    $display("%0d rdy=%0d crd=%h iv=%b v=%b ld=%b/%h/%b fl=%0d/%0d rt=%b cands=%0d rob=%0d",
             cycle, disp_ready, crd_count, iss_valid, disp_valid, ld_valid, ld_tag, ld_cancel, fl_valid, fl_all,
             rt_valid, cands.size(), rob.size());
  endfunction

  // ring node

  function automatic logic [15:0] ring_read(logic [7:0] addr);
    if (addr >= 8'h40 && addr <= 8'h43) return 16'(ring_regs[addr - 8'h40] & 31);
    return 16'(ring_regs[4] & 1);
  endfunction

  function automatic void ring_cycle();
    ring_packet_t head;
    ring_packet_t empty;
    bit           taken;
    real          edge_time;
    if (finished) return;
    ring_edge++;
    edge_time = $realtime - RING_PERIOD / 2.0;

    // the edge just passed sampled ring_rst_n, the packet, and ring_out_ready driven before it
    if (ring_rst_n == 0) begin
      ring_phase = 0;
      ring_fifo.delete();
    end else ring_phase++;
    if (ring_phase == 1) ring_push("ring reset", edge_time, 1.0e9);
    if (ring_phase == 3)
      foreach (ring_hist[j])
        if (ring_hist[j].deadline > 1.0e8 && ring_hist[j].deadline < 1.0e17) ring_hist[j].deadline = edge_time + 8.0 * RING_PERIOD;

    // node: the packet on ring_out leaves, then the one on ring_in is taken
    taken = 0;
    if (ring_phase >= 1) begin
      if (ring_fifo.size() > 0 && ring_out_ready) void'(ring_fifo.pop_front());
      if (ring_ready_expected && ring_pkt_valid) begin
        ring_packet_t out;
        taken = 1;
        if (ring_pkt_after_reset && ring_phase != 3)
          fail($sformatf("ring packet presented around a ring reset was taken at edge %0d after the release, not at edge 3", ring_phase));
        if (ring_pkt_after_reset) stat_ring_after_reset++;
        out.write = ring_pkt_write;
        out.addr = ring_pkt_addr;
        out.data = ring_pkt_data;
        out.probe = ring_pkt_probe;
        out.expect_data = ring_pkt_expect;
        if (ring_pkt_addr >= 8'h40 && ring_pkt_addr <= 8'h44) begin
          if (!ring_pkt_write) begin
            out.data = ring_read(ring_pkt_addr);
            ring_reads++;
          end else begin
            int index;
            int value;
            index = ring_pkt_addr - 8'h40;
            value = (index == 4) ? ring_pkt_data[0] : ring_pkt_data;
            if (index < 4 && (value == 0 || value > depth)) value = ring_regs[index];
            if (value != ring_regs[index]) begin
              ring_regs[index] = value;
              ring_push($sformatf("write %0h=%0h", ring_pkt_addr, value), edge_time, edge_time + 8.0 * RING_PERIOD);
            end
          end
        end
        ring_fifo.push_back(out);
      end
    end
    if (depth == 0 && ring_edge > 40) fail("QUEUE_LIMIT0 was not read back within 40 ring cycles of power-up");
    if (ring_fifo.size() > 2) fail("ring node model holds more than two packets");
    if (ring_fifo.size() == 2) ring_full_edges++;
    ring_ready_expected = ring_phase >= 2 && ring_fifo.size() < 2;

    // outputs after the edge
    empty = '{write: 0, addr: 0, data: 0, probe: 0, expect_data: -1};
    head = (ring_fifo.size() > 0) ? ring_fifo[0] : empty;
    if (ring_fifo.size() > 0 && head.probe && depth == 0 && ring_out_valid === 1'b1) begin
      learn_depth(int'(ring_out_data));
      ring_fifo[0].data = ring_out_data;
      ring_fifo[0].probe = 0;
      head = ring_fifo[0];
    end
    if (ring_edge > 1 && reset_acted) begin
      if (ring_out_valid !== (ring_fifo.size() > 0) || ring_out_write !== head.write || ring_out_addr !== head.addr || ring_out_data !== head.data)
        fail($sformatf("ring_out after ring edge %0d expected %0d/%0d/%h/%h actual %0d/%0d/%h/%h (node holds %0d)", ring_edge,
                       ring_fifo.size() > 0, head.write, head.addr, head.data, ring_out_valid, ring_out_write, ring_out_addr, ring_out_data,
                       ring_fifo.size()));
      if (ring_in_ready !== ring_ready_expected)
        fail($sformatf("ring_in_ready after ring edge %0d expected %0d actual %0d (node holds %0d, %0d edges after the ring reset)",
                       ring_edge, ring_ready_expected, ring_in_ready, ring_fifo.size(), ring_phase));
      if (ring_fifo.size() > 0 && head.expect_data >= 0 && ring_out_data !== 16'(head.expect_data))
        fail($sformatf("ring read of %h returned %h, expected %h", head.addr, ring_out_data, 16'(head.expect_data)));
    end

    script_ring();

    if (ring_rst_n == 0) begin
      for (int k = 0; k < 4; k++) ring_regs[k] = depth == 0 ? 16 : depth;
      ring_regs[4] = 1;
    end

    // next packet, or the same one until the node takes it
    // Idle fields often hold a write of a new legal value to an owned register, which must
    // change nothing, and idle cycles carry reads of the owned registers.
    if (taken || !ring_pkt_valid) begin
      ring_pkt_valid = 0;
      ring_pkt_probe = 0;
      ring_pkt_expect = -1;
      ring_pkt_after_reset = 0;
      ring_pkt_write = $urandom;
      ring_pkt_addr = $urandom;
      ring_pkt_data = $urandom;
      if (chance(50)) begin
        int index;
        index = rnd(5);
        ring_pkt_write = 1;
        ring_pkt_addr = 8'h40 + 8'(index);
        if (index == 4) ring_pkt_data[0] = !ring_regs[4][0];
        else ring_pkt_data = 16'(1 + (ring_regs[index] + rnd(depth > 1 ? depth - 1 : 1)) % (depth == 0 ? 16 : depth));
      end
      foreach (plan_ring[i]) begin
        if (plan_ring[i].cycle > ring_edge) continue;
        ring_pkt_valid = 1;
        ring_pkt_write = plan_ring[i].write;
        ring_pkt_addr = plan_ring[i].addr;
        ring_pkt_data = plan_ring[i].data;
        ring_pkt_expect = plan_ring[i].expect_data;
        ring_pkt_after_reset = plan_ring[i].after_reset;
        plan_ring.delete(i);
        break;
      end
      if (!ring_pkt_valid && ring_edge % 4 == 0 && depth > 0 && ring_idle_reads) begin
        ring_pkt_valid = 1;
        ring_pkt_write = 0;
        ring_pkt_addr = 8'h40 + 8'(rnd(5));
      end
    end
    ring_in_valid = ring_pkt_valid;
    ring_in_write = ring_pkt_write;
    ring_in_addr = ring_pkt_addr;
    ring_in_data = ring_pkt_data;

    // back-pressure from the next node, in single edges and in bursts
    if (ring_stall_left > 0) ring_stall_left--;
    else if (chance(p_ring_stall / 4)) ring_stall_left = range(2, 6);
    ring_out_ready = !(ring_stall_left > 0 || chance(p_ring_stall));
    if (!ring_out_ready) ring_stall_edges++;
  endfunction

  function automatic void ring_write(int at, logic [7:0] addr, logic [15:0] data);
    plan_ring.push_back('{cycle: at, write: 1, addr: addr, data: data, expect_data: -1, after_reset: 0});
  endfunction

  function automatic void ring_read_at(int at, logic [7:0] addr);
    plan_ring.push_back('{cycle: at, write: 0, addr: addr, data: 16'($urandom), expect_data: -1, after_reset: 0});
  endfunction

  // test scripts

  function automatic void plan_uop(int at, int q, int label, int latency, bit dst_valid, bit [2:0] flag_read,
                                   bit [2:0] flag_write, int src0, int src1);
    plan_uop_t p;
    p.cycle = at;
    p.queue = q;
    p.label = label;
    p.latency = latency;
    p.dst_valid = dst_valid;
    p.flag_read = flag_read;
    p.flag_write = flag_write;
    p.ckpt_take = 0;
    p.ckpt_id = -1;
    p.rob_at = -1;
    p.dst_like = -1;
    p.src_label[0] = src0;
    p.src_label[1] = src1;
    plan.push_back(p);
  endfunction

  function automatic void plan_load(int at, int label, int port, bit cancel);
    plan_loads.push_back('{cycle: at, label: label, port: port, cancel: cancel});
  endfunction

  int next_label;

  function automatic void script_core();
    case (test)
      "workload": script_workload();
      "latency": script_latency();
      "wakeup": script_wakeup();
      "cancel": script_cancel();
      "flush": script_flush();
      "drain": script_drain();
      "stall": script_stall();
      "ring", "reset_ring": ;
      "reset_core": script_reset_core();
      default: script_random();
    endcase
  endfunction

  function automatic void script_ring();
    case (test)
      "ring": script_ring_side();
      "reset_ring": script_reset_ring_side();
      "reset_core": if (ring_edge % 7 == 3) ring_read_at(ring_edge, 8'h40 + 8'(rnd(6)));
      "random": script_random_ring();
      "cancel", "flush": if (spec_write_ring) begin
        ring_write(ring_edge + 1, 8'h44, spec_write_data);
        spec_write_ring = 0;
      end
      default: ;
    endcase
  endfunction

  // workload, with a warm-up of close dependencies that fills the queues before the window
  function automatic void script_workload();
    if (cycle == core_release_cycle + 4) begin
      p_dep_alu = warm_dep;
      p_flag_read = 40;
      recent_window = 6;
    end
    if (cycle == warm_end) begin
      set_profile("workload");
      void'($value$plusargs("p_dep_alu=%d", p_dep_alu));
      void'($value$plusargs("p_flag_read=%d", p_flag_read));
    end
  endfunction

  // latency of isolated micro-ops, then single-cycle producer and dependant pairs
  function automatic void script_latency();
    if (!dispatched_since_reset && cycle < core_release_cycle + 4) return;
    if (cycle == core_release_cycle + 6) begin
      int at;
      at = cycle;
      for (int k = 0; k < 4; k++) begin
        for (int l = 1; l <= 4; l++) begin
          plan_uop(at, k, 100 + 10 * k + l, l, 1, 3'b000, 3'b111, -2, -2);
          at += 12;
        end
      end
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          plan_uop(at, a, 300 + 4 * a + b, 1, 1, 3'b000, 3'b111, -2, -2);
          plan_uop(at + (b <= a ? 1 : 0), b, 400 + 4 * a + b, range(1, 4), 1, 3'b000, 3'b000, 300 + 4 * a + b, -2);
          at += 12;
          plan_uop(at, a, 500 + 4 * a + b, 1, 0, 3'b000, 3'b111, -2, -2);
          plan_uop(at + (b <= a ? 1 : 0), b, 600 + 4 * a + b, range(1, 4), 1, 3'b101, 3'b000, -2, -2);
          at += 12;
        end
      end
      stop_cycle = at + 20;
    end
  endfunction

  // consumers presented around the producer's select, then the slot rule
  function automatic void script_wakeup();
    int at;
    if (cycle != core_release_cycle + 6) return;
    at = cycle;

    // producer of latency l in queue 0 or 3, selected in at+3, consumers presented from at+1 to at+9
    for (int l = 1; l <= 4; l++) begin
      for (int d = -2; d <= 6; d++) begin
        for (int pq = 0; pq < 4; pq += 3) begin
          int label;
          label = next_label;
          next_label += 4;
          plan_uop(at, pq, label, l, 1, 3'b000, 3'b111, -2, -2);
          plan_uop(at + 3 + d, (pq == 0) ? 2 : 1, label + 1, range(1, 4), 1, 3'b010, 3'b000, label, -2);
          plan_uop(at + 3 + (d > 0 ? d : 1), 3 - pq, label + 2, 1, 0, 3'b001, 3'b000, -2, label);
          at += 14;
        end
      end
    end

    // load tag in tag_at, consumers presented from three cycles before it to four after it
    for (int cancel = 0; cancel < 2; cancel++) begin
      for (int d = -3; d <= 4; d++) begin
        int load;
        int tag_at;
        load = LOAD_LABEL + next_label;
        next_label += 4;
        tag_at = at + 6;
        plan_uop(tag_at + d, 1, next_label, range(1, 4), 1, 3'b000, 3'b000, load, -2);
        plan_uop(tag_at + d + 1, 2, next_label + 1, 1, 1, 3'b000, 3'b000, -2, load);
        plan_load(tag_at, load, d & 1, cancel);
        if (cancel) plan_load(tag_at + 3, load, (d + 1) & 1, 0);
        next_label += 4;
        at += 16;
      end
    end

    // a ready single-cycle micro-op behind a stream of four-cycle ones
    for (int i = 0; i < 6; i++) begin
      int load;
      load = LOAD_LABEL + next_label;
      next_label += 4;
      for (int s = 0; s < 16; s++)
        if (s != 2) plan_uop(at + s, 3, -1, 4, 1, 3'b000, 3'b000, -2, -2);
      plan_uop(at + 2, 3, next_label, 1, 1, 3'b000, 3'b000, load, -2);
      r5_label.push_back(next_label);
      r5_tag_cycle.push_back(at + 6 + i);
      plan_load(at + 6 + i, load, i & 1, 0);
      next_label += 4;
      at += 34;
    end
    stop_cycle = at + 40;
  endfunction

  // consumers of every latency selected on a speculative tag that is cancelled
  function automatic void script_cancel();
    int at;
    if (spec_off_at > 0 && cycle == spec_off_at) spec_write_ring = 1;
    if (cycle != core_release_cycle + 6) return;
    at = plan_entry_sweep(cycle);
    for (int pass = 0; pass < 2; pass++) begin
      for (int l = 1; l <= 4; l++) begin
        for (int variant = 0; variant < 3; variant++) begin
          int load;
          int tag_at;
          int c;
          load = LOAD_LABEL + next_label;
          next_label += 2;
          c = next_label;
          tag_at = at + 8;
          // consumer c, its integer dependants c+1 and c+3, and a flag dependant c+2
          plan_uop(at, 1, c, l, 1, 3'b000, 3'b111, load, -2);
          plan_uop(at + 1, 2, c + 1, 1, 1, 3'b000, 3'b000, c, -2);
          plan_uop(at + 1, 3, c + 2, range(1, 4), 1, 3'b111, 3'b000, -2, -2);
          plan_uop(at + 2, 0, c + 3, 1, 1, 3'b000, 3'b000, -2, c);
          case (variant)
            0: begin
              plan_load(tag_at, load, l & 1, 1);
              plan_load(tag_at + 5, load, (l + 1) & 1, 0);
            end
            1: begin
              plan_load(tag_at, load, l & 1, 1);
              plan_load(tag_at + 1, load, (l + 1) & 1, 0);
            end
            default: begin
              plan_load(tag_at, load, 0, 1);
              plan_load(tag_at, load, 1, 0);
            end
          endcase
          next_label += 4;
          at += 22;
        end
      end

      // M reads its first source from load port 0 and its second from port 1, both tags in T,
      // and only one port is cancelled in T+1. With SPEC_WAKEUP on, M is selected in T+1.
      for (int l = 1; l <= 4; l++) begin
        for (int port = 0; port < 2; port++) begin
          int first;
          int second;
          int m;
          int q;
          first = LOAD_LABEL + next_label;
          second = first + 1;
          m = next_label + 2;
          q = (l + port) % 4;
          next_label += 6;
          plan_uop(at, q, m, l, 1, 3'b000, 3'b111, first, second);
          plan_uop(at + 1, (q + 1) % 4, m + 1, 1, 1, 3'b000, 3'b000, m, -2);
          plan_uop(at + 1, (q + 2) % 4, m + 2, range(1, 4), 1, 3'b111, 3'b000, -2, -2);
          plan_load(at + 4, first, 0, port == 0);
          plan_load(at + 4, second, 1, port == 1);
          plan_load(at + 9, port == 0 ? first : second, port, 0);
          if (pass == 0) begin
            pair_cancel_cycle.push_back(at + 5);
            pair_cancel_queue.push_back(q);
          end
          at += 20;
        end
      end

      if (pass == 0) begin
        spec_off_at = at;
        at += 100;
      end
    end
    stop_cycle = at + 60;
  endfunction

  // Each entry of each queue in turn takes a consumer, with the entries below it held by
  // micro-ops that wait for a load. The consumers meet the cancel patterns with a source marked
  // by one load port or by both, and with the other source presented ready or made firm by a load.
  function automatic int plan_entry_sweep(int at);
    for (int r = 0; r < depth; r++) begin
      int hold;
      hold = LOAD_LABEL + next_label;
      next_label += 2;
      for (int i = 0; i < r; i++)
        for (int q = 0; q < 4; q++) plan_uop(at + i, q, -1, 1 + (i + q) % 4, 1, 3'b000, 3'b000, -2, hold);
      at += r + 1;
      for (int j = 0; j < 8; j++) begin
        int x;
        int y;
        int z;
        int c;
        int tag_at;
        int source [2];
        x = LOAD_LABEL + next_label;
        y = x + 1;
        z = x + 2;
        c = next_label + 3;
        next_label += 8;
        tag_at = at + 3;
        case (j)
          0: source = '{x, -2};
          1: source = '{-2, x};
          2: source = '{y, x};
          3: source = '{z, y};
          4: source = '{x, y};
          5: source = '{x, x};
          6: source = '{x, -2};
          default: source = '{z, x};
        endcase
        for (int q = 0; q < 4; q++)
          plan_uop(at, q, c + q, 1 + (r + j + q) % 4, 1, 3'b000, 3'b000, source[0], source[1]);
        case (j)
          0, 1: begin
            plan_load(tag_at, x, 0, 1);
            plan_load(tag_at, y, 1, 0);
            plan_load(tag_at + 3, x, 0, 0);
          end
          2, 3: begin
            if (j == 3) plan_load(tag_at - 2, z, 0, 0);
            plan_load(tag_at, x, 0, 0);
            plan_load(tag_at, y, 1, 1);
            plan_load(tag_at + 3, y, 1, 0);
          end
          4: begin
            plan_load(tag_at, x, 0, 1);
            plan_load(tag_at, y, 1, 1);
            plan_load(tag_at + 3, x, 0, 0);
            plan_load(tag_at + 3, y, 1, 0);
          end
          5: begin
            plan_load(tag_at, x, 0, 1);
            plan_load(tag_at, x, 1, 0);
          end
          6: begin
            plan_load(tag_at, x, 0, 0);
            plan_load(tag_at, x, 1, 1);
          end
          default: begin
            plan_load(tag_at - 1, z, 1, 0);
            plan_load(tag_at, x, 0, 1);
            plan_load(tag_at, x, 1, 1);
            plan_load(tag_at + 3, x, 0, 0);
          end
        endcase
        at += 9;
      end
      plan_load(at, hold, 0, 1);
      plan_load(at + 3, hold, 1, 0);
      at += 12 + r;
    end
    return at;
  endfunction

  // a branch on each checkpoint ID, flushed while an older producer of latency 2 to 4 sits in
  // the delay line of each port, with rob_id placed so that the flush compare meets every wrap case
  int sweep_index;
  int sweep_next;
  int reuse_kind;
  bit reuse_spec_off;

  function automatic void script_flush();
    int n;
    int q;
    int latency;
    int gap;
    int base;
    int load;
    int at;
    int target;
    int removed [6];
    if (cycle < core_release_cycle + 6 || sweep_index > REUSE_END) return;
    if (cycle == core_release_cycle + 6 && sweep_index == 0) begin
      set_profile("quiet");
      sweep_next = cycle;
    end
    if (cycle < sweep_next || rob.size() > 0 || plan.size() > 0 || plan_flushes.size() > 0) return;
    if (sweep_index >= 64) begin
      int round;
      check_reuse();
      round = sweep_index - 64;
      if (round < REUSE_ROUNDS) plan_reuse(round);
      else if (round < REUSE_ROUNDS + ISSUE_REUSE_ROUNDS) plan_issue_reuse(round - REUSE_ROUNDS);
      else if (sweep_index < REUSE_END) begin
        round -= REUSE_ROUNDS + ISSUE_REUSE_ROUNDS;
        // the second half of the load rounds runs with SPEC_WAKEUP off
        if (round == LOAD_REUSE_ROUNDS / 2 && !reuse_spec_off) begin
          reuse_spec_off = 1;
          spec_write_ring = 1;
          spec_write_data = 16'h0000;
          sweep_next = cycle + 100;
          return;
        end
        plan_load_reuse(round, !reuse_spec_off);
      end else begin
        spec_write_ring = 1;
        spec_write_data = 16'h0001;
        set_profile("flush");
        stop_cycle = cycle + 2500;
      end
      sweep_index++;
      return;
    end
    n = sweep_index;
    q = n % 4;
    case (n / 16)
      0: begin latency = 3; gap = 1; end
      1: begin latency = 4; gap = 1; end
      2: begin latency = 4; gap = 2; end
      default: begin latency = 2; gap = 1; end
    endcase
    case ((n / 4) % 4)
      0: target = 'h0fb;
      1: target = 'h1fb;
      2: target = 'h17a;
      default: target = 'h07a;
    endcase
    at = cycle;
    base = next_label;
    load = LOAD_LABEL + base;
    next_label += 12;

    // older flag writers, which move the free list head between checkpoints
    plan_uop(at, 0, base, 1, 1, 3'b000, 3'b111, -2, -2);
    plan[plan.size() - 1].rob_at = target + rnd(3);
    plan_uop(at, 1, base + 1, range(1, 4), 1, 3'b001, 3'b010, -2, -2);

    // producer selected gap cycles before the flush, its dependant, and the branch
    plan_uop(at + 1, q, base + 2, latency, 1, 3'b000, 3'b111, load, -2);
    plan_uop(at + 2, 2, base + 3, range(1, 4), 1, 3'b111, 3'b000, base + 2, -2);
    plan_uop(at + 2, 3, base + 4, 1, 0, 3'b000, chance(50) ? 3'b111 : 3'b000, -2, -2);
    plan[plan.size() - 1].ckpt_take = 1;
    plan[plan.size() - 1].ckpt_id = n;

    // younger micro-ops, in the delay lines or selected when the flush comes
    plan_uop(at + 3, (q + 1) % 4, base + 5, 4, 1, 3'b000, 3'b111, -2, -2);
    plan_uop(at + 4, (q + 2) % 4, base + 6, 3, 1, 3'b000, 3'b011, -2, -2);
    for (int k = 0; k < 4; k++)
      plan_uop(at + 5, k, base + 7 + k, (k - q) % 2 == 0 ? 4 : 3, 1, 3'b000, k == q ? 3'b111 : 3'b000, -2, -2);

    plan_load(at + 7 - gap, load, n & 1, 0);
    plan_flushes.push_back('{cycle: at + 8, label: base + 4});

    // The removed micro-ops would broadcast from one to three cycles after the flush. Their
    // tags go at once to new producers, whose consumers come just late enough to see only
    // those broadcasts in the dispatch history.
    removed = '{base + 5, base + 6, base + 7 + (q + 1) % 4, base + 7 + (q + 3) % 4, base + 7 + q, base + 7 + (q + 2) % 4};
    for (int i = 0; i < 6; i++) begin
      int when;
      int slot;
      when = at + 12 + i / 2;
      slot = 2 * (i % 2);
      plan_uop(when, slot, base + 12 + 2 * i, 1, 1, 3'b000, 3'b000, -2, -2);
      plan[plan.size() - 1].dst_like = removed[i];
      plan_uop(when, slot + 1, base + 13 + 2 * i, range(1, 4), 1, 3'b000, 3'b000, base + 12 + 2 * i, -2);
    end
    next_label += 12;
    sweep_index++;
    sweep_next = at + 14;
  endfunction

  // A micro-op X younger than branch B is selected in F, F-1 or F-2 and broadcasts its integer
  // tag and flag register in F-1 or F, and the flush in F removes it. The first group after the
  // flush gives both to Y in slot 0, which Z in slot 1 and W in slot 2 must wait for.
  int reuse_base;
  int reuse_flush;
  int reuse_voided;

  function automatic void plan_reuse(int round);
    int offset [5];
    int latency [5];
    int variant;
    int at;
    offset = '{0, 1, 1, 2, 2};
    latency = '{1, 1, 2, 2, 3};
    variant = round % 5;
    at = cycle;
    reuse_kind = 1;
    reuse_base = next_label;
    reuse_flush = at + 6;
    reuse_voided = cands[0].voided;
    next_label += 8;
    plan_uop(at, 3, reuse_base, 1, 0, 3'b001, 3'b000, -2, -2);
    plan[plan.size() - 1].ckpt_take = 1;
    plan_uop(at + 3 - offset[variant], round % 4, reuse_base + 1, latency[variant], 1, 3'b000, 3'b111, -2, -2);
    plan_flushes.push_back('{cycle: reuse_flush, label: reuse_base});
    plan_uop(reuse_flush + 1, 0, reuse_base + 2, 1 + (round / 5) % 4, 1, 3'b000, 3'b111, -2, -2);
    plan[plan.size() - 1].dst_like = reuse_base + 1;
    plan_uop(reuse_flush + 1, 1, reuse_base + 3, range(1, 4), 1, 3'b000, 3'b000, reuse_base + 2, -2);
    plan_uop(reuse_flush + 1, 2, reuse_base + 4, range(1, 4), 1, 3'b111, 3'b000, -2, -2);
  endfunction

  // X, younger than branch B, is selected in F-3 with latency 4, so it is on iss_ in the flush
  // cycle F and broadcasts its integer tag and flag register there. The flush removes it all the
  // same. Y takes both in the group presented in F+1 and accepted in F+2, where Z and W wait for
  // it, and V and U wait for it in the group accepted in F+3.
  function automatic void plan_issue_reuse(int round);
    int at;
    at = cycle;
    p_hold = 100;
    reuse_kind = 2;
    reuse_base = next_label;
    reuse_flush = at + 7;
    reuse_voided = cands[0].voided_issued;
    next_label += 8;
    plan_uop(at, 3, reuse_base, 1, 0, 3'b001, 3'b000, -2, -2);
    plan[plan.size() - 1].ckpt_take = 1;
    plan_uop(at + 1, round % 4, reuse_base + 1, 4, 1, 3'b000, 3'b111, -2, -2);
    plan_flushes.push_back('{cycle: reuse_flush, label: reuse_base});
    plan_uop(reuse_flush + 1, 0, reuse_base + 2, 1 + round % 4, 1, 3'b000, 3'b111, -2, -2);
    plan[plan.size() - 1].dst_like = reuse_base + 1;
    plan_uop(reuse_flush + 1, 1, reuse_base + 3, range(1, 4), 1, 3'b000, 3'b000, reuse_base + 2, -2);
    plan_uop(reuse_flush + 1, 2, reuse_base + 4, range(1, 4), 1, 3'b111, 3'b000, -2, -2);
    plan_uop(reuse_flush + 2, 1, reuse_base + 5, range(1, 4), 1, 3'b000, 3'b000, -2, reuse_base + 2);
    plan_uop(reuse_flush + 2, 3, reuse_base + 6, range(1, 4), 1, 3'(1 + round % 7), 3'b000, -2, -2);
  endfunction

  // Load A, younger than branch B, presents its tag in F-2, F-1 or F, cancelled in the next
  // cycle or not, and the flush in F removes it. Rename gives the tag at once to an ALU
  // micro-op Y or to a new load C, whose tag comes in F+6. Z in the group presented in F+1 and
  // accepted in F+2, and V in the group accepted in F+3, wait for the new producer.
  function automatic void plan_load_reuse(int round, bit spec);
    int at;
    int load;
    int producer;
    at = cycle;
    p_hold = 100;
    reuse_kind = 3;
    reuse_base = next_label;
    reuse_flush = at + 7;
    reuse_voided = cands[0].voided_loads;
    next_label += 8;
    foreach (cands[i])
      if (cands[i].spec_on != spec)
        fail($sformatf("load reuse round %0d: SPEC_WAKEUP is %0d at the core, not %0d", round, cands[i].spec_on, spec));
    load = LOAD_LABEL + reuse_base;
    plan_uop(at, 3, reuse_base, 1, 0, 3'b001, 3'b000, -2, -2);
    plan[plan.size() - 1].ckpt_take = 1;
    plan_flushes.push_back('{cycle: reuse_flush, label: reuse_base});
    plan_load(reuse_flush - round % 3, load, (round / 3) & 1, (round / 6) & 1);
    if (round % 2 == 0) begin
      producer = reuse_base + 2;
      plan_uop(reuse_flush + 1, 0, producer, 1 + (round / 2) % 4, 1, 3'b000, 3'b000, -2, -2);
      plan[plan.size() - 1].dst_like = load;
    end else begin
      producer = LOAD_LABEL + reuse_base + 2;
      load_tag_like[producer] = load;
      plan_load(reuse_flush + 6, producer, 1 - ((round / 3) & 1), 0);
    end
    plan_uop(reuse_flush + 1, 1, reuse_base + 3, range(1, 4), 1, 3'b000, 3'b000, producer, -2);
    plan_uop(reuse_flush + 2, 2, reuse_base + 5, range(1, 4), 1, 3'b000, 3'b000, -2, producer);
  endfunction

  // the round did what it is for
  function automatic void check_reuse();
    int x;
    int y;
    int z;
    int v;
    int tag;
    case (reuse_kind)
      1: begin
        x = label_id[reuse_base + 1];
        y = label_id[reuse_base + 2];
        if (cands[0].voided == reuse_voided)
          fail($sformatf("reuse round at flush cycle %0d: the removed rob_id %0h broadcast neither in the flush cycle nor in the one before",
                         reuse_flush, uops[x].rob));
        else if (!uops[x].removed || uops[y].dst != uops[x].dst || uops[y].present != reuse_flush + 2)
          fail($sformatf("reuse round at flush cycle %0d: rob_id %0h (tag %0h) did not take tag %0h of the removed rob_id %0h in the first group after the flush",
                         reuse_flush, uops[y].rob, uops[y].dst, uops[x].dst, uops[x].rob));
        stat_reuse_rounds++;
      end
      2: begin
        x = label_id[reuse_base + 1];
        y = label_id[reuse_base + 2];
        v = label_id[reuse_base + 5];
        if (uops[x].issued != reuse_flush || cands[0].voided_issued == reuse_voided)
          fail($sformatf("issue reuse round at flush cycle %0d: the removed rob_id %0h appeared on iss_ in cycle %0d and did not broadcast there",
                         reuse_flush, uops[x].rob, uops[x].issued));
        else if (!uops[x].removed || uops[y].dst != uops[x].dst || uops[y].built != reuse_flush + 1 || uops[y].present != reuse_flush + 2 ||
                 uops[v].present != reuse_flush + 3)
          fail($sformatf("issue reuse round at flush cycle %0d: rob_id %0h (tag %0h) did not take tag %0h of the removed rob_id %0h in the group presented in the cycle after the flush, or a consumer came late",
                         reuse_flush, uops[y].rob, uops[y].dst, uops[x].dst, uops[x].rob));
        else if (uops[y].flag_dst_seen != uops[x].flag_dst_seen)
          fail($sformatf("issue reuse round at flush cycle %0d: rob_id %0h got flag register %0d, not register %0d of the removed rob_id %0h that the restored free list hands out first",
                         reuse_flush, uops[y].rob, uops[y].flag_dst_seen, uops[x].flag_dst_seen, uops[x].rob));
        stat_issue_reuse_rounds++;
      end
      3: begin
        x = label_id[LOAD_LABEL + reuse_base];
        z = label_id[reuse_base + 3];
        v = label_id[reuse_base + 5];
        if (label_id.exists(reuse_base + 2)) tag = uops[label_id[reuse_base + 2]].dst;
        else tag = loads[label_id[LOAD_LABEL + reuse_base + 2]].tag;
        if (!loads[x].removed || cands[0].voided_loads == reuse_voided)
          fail($sformatf("load reuse round at flush cycle %0d: load tag %0h was not dropped as the tag of a removed load",
                         reuse_flush, loads[x].tag));
        else if (tag != loads[x].tag || uops[z].built != reuse_flush + 1 || uops[z].present != reuse_flush + 2 ||
                 uops[v].present != reuse_flush + 3)
          fail($sformatf("load reuse round at flush cycle %0d: the new producer took tag %0h, not tag %0h of the removed load, or a consumer came late",
                         reuse_flush, tag, loads[x].tag));
        stat_load_reuse_rounds++;
      end
      default: ;
    endcase
    reuse_kind = 0;
  endfunction

  // Flag writers fill the free list with retirement held back, and a group waits at the port
  // through a long stall. The producers of its sources wake it early in the stall, so only
  // rename's update of the ready bits lets it issue. Retirement then frees exactly a few
  // registers, and back-to-back groups of flag writers must stop before the free list runs out.
  localparam int STALL_ROUNDS = 8;
  int stall_round;
  int stall_state;
  int stall_start;
  int stall_producer;
  int stall_consumer;
  int stall_accept;

  function automatic void script_stall();
    int targets [STALL_ROUNDS];
    targets = '{8, 7, 6, 5, 4, 8, 6, 4};
    if (cycle < core_release_cycle + 6 || stall_round >= STALL_ROUNDS) return;
    case (stall_state)
      0: begin
        set_profile("stall");
        if (stall_round % 2 == 1) begin
          p_flag_full = 60;
          p_flag_partial = 40;
        end
        if (stall_round % 4 == 3) p_slot = 60;
        stop_cycle = NEVER;
        stall_state = 1;
      end
      // the producer goes into one of the last groups before the stall
      1: if (free_by_environment() <= 16) begin
        plan_uop(cycle, stall_round % 4, next_label, 1 + (stall_round / 2) % 4, 1, 3'b000, 3'b111, -2, -2);
        stall_state = 2;
      end
      2: if (disp_ready === 1'b0 && !holding() && label_id.exists(next_label)) begin
        int load;
        int queue;
        stall_producer = label_id[next_label];
        load = LOAD_LABEL + next_label + 1;
        stall_consumer = next_label + 2;
        queue = stall_round % 4;
        for (int k = 0; k < 4 && rename_credits[queue] == 0; k++) queue = (queue + 1) % 4;
        plan_uop(cycle, queue, stall_consumer, 1 + stall_round % 4, 1, 3'b000, 3'b111, next_label, load);
        plan_load(cycle + 2, load, stall_round & 1, stall_round % 3 == 1);
        if (stall_round % 3 == 1) plan_load(cycle + 7, load, (stall_round + 1) & 1, 0);
        next_label += 4;
        stall_start = cycle;
        stall_state = 3;
      end
      3: begin
        if (cycle == stall_start + 22 + 2 * (stall_round % 5)) retire_to_free = targets[stall_round];
        if (uops[label_id[stall_consumer]].accepted) begin
          uop_t z;
          z = uops[label_id[stall_consumer]];
          if (z.built != stall_start)
            fail($sformatf("stall round %0d: rob_id %0h was not waiting at the port from the start of the stall in cycle %0d", stall_round, z.rob, stall_start));
          else if (cycle - stall_start < 20)
            fail($sformatf("stall round %0d: disp_ready was low for only %0d cycles", stall_round, cycle - stall_start));
          else if (uops[stall_producer].issued < 0 || uops[stall_producer].issued > cycle - 4)
            fail($sformatf("stall round %0d: producer rob_id %0h did not broadcast early in the stall from cycle %0d (issued in %0d)",
                           stall_round, uops[stall_producer].rob, stall_start, uops[stall_producer].issued));
          else if (z.src_ready != 2'b11)
            fail($sformatf("stall round %0d: rob_id %0h accepted after %0d cycles at the port with ready bits %b, although both producers had woken it",
                           stall_round, z.rob, cycle - stall_start, z.src_ready));
          stall_accept = cycle;
          stall_state = 4;
        end
      end
      4: if (cycle == stall_accept + 40) begin
        int free;
        free = free_by_environment();
        if (uops[label_id[stall_consumer]].issued < 0)
          fail($sformatf("stall round %0d: rob_id %0h, accepted in cycle %0d after a stall, has not issued", stall_round,
                         uops[label_id[stall_consumer]].rob, stall_accept));
        else if (free < 0 || free > 3 || disp_ready !== 1'b0 || retire_to_free != 0)
          fail($sformatf("stall round %0d: retirement stopped with %0d flag registers free, and after back-to-back groups %0d are left and disp_ready is %0d",
                         stall_round, targets[stall_round], free, disp_ready));
        audits_passed++;
        p_retire = 100;
        dispatch_on = 0;
        stall_state = 5;
      end
      5: if (rob.size() == 0 && !holding()) begin
        stall_round++;
        stall_state = 0;
        if (stall_round == STALL_ROUNDS) stop_cycle = cycle + 10;
      end
      default: ;
    endcase
  endfunction

  // full-width flag writers with retirement stalled, then retirement
  function automatic void script_drain();
    int t;
    if (cycle < core_release_cycle + 6 || audits_passed >= 3) return;
    t = (cycle - core_release_cycle - 6) % 300;
    case (t)
      0: begin
        set_profile("drain");
        p_slot = 80;
        p_flag_full = 40;
        p_flag_partial = 30;
        p_flag_read = 30;
        p_retire = 60;
        retire_lag = audits_passed;
      end
      150: dispatch_on = 0;
      170: begin
        p_retire = 100;
        retire_lag = 0;
      end
      190: begin
        audit_state = 1;
        audit_start = cycle;
        audit_free = free_by_environment();
        audit_count = 0;
        dispatch_on = 1;
        p_slot = 100;
        p_flag_full = 100;
        p_flag_partial = 0;
        p_flag_read = 0;
        p_retire = 0;
      end
      default: ;
    endcase
  endfunction

  // limits lowered and raised mid-traffic, SPEC_WAKEUP toggled under load tags and cancels
  function automatic void script_ring_side();
    int n;
    n = ring_edge;
    if (n < 8) return;
    if (n == 8) begin
      int at;
      at = 10;
      for (int q = 0; q < 4; q++) begin
        ring_write(at, 8'h40 + 8'(q), 16'(range(1, 6)));
        ring_read_at(at + 1, 8'h40 + 8'(q));
        at += 14;
        ring_write(at, 8'h40 + 8'(q), 16'(depth));
        ring_read_at(at + 1, 8'h40 + 8'(q));
        at += 10;
      end
      toggle_start = at;
      for (int i = 0; i < 48; i++) begin
        ring_write(at, 8'h44, 16'(i & 1));
        if (i % 4 == 1) ring_read_at(at + 1, 8'h44);
        at += (i % 5 == 0) ? 2 : range(4, 12);
      end
      toggle_end = at;
      ring_write(at, 8'h44, 16'h0001);
      at += 2;
      ring_write(at, 8'h41, 16'h0000);
      ring_read_at(at + 1, 8'h41);
      ring_write(at + 2, 8'h42, 16'(depth + 1));
      ring_read_at(at + 3, 8'h42);
      ring_write(at + 4, 8'h43, 16'h001f);
      ring_read_at(at + 5, 8'h43);
      ring_write(at + 6, 8'h40, 16'(depth - 1));
      ring_write(at + 7, 8'h41, 16'(depth - 2));
      ring_write(at + 8, 8'h42, 16'h0003);
      ring_write(at + 9, 8'h43, 16'h0002);
      ring_read_at(at + 10, 8'h40);
      ring_read_at(at + 11, 8'h45);
      ring_write(at + 12, 8'h3f, 16'h1234);
      ring_write(at + 13, 8'h45, 16'hbeef);
      ring_read_at(at + 14, 8'h10);
      ring_write(at + 15, 8'hc0, 16'h0007);
      ring_read_at(at + 16, 8'hff);
      at += 30;
      for (int q = 0; q < 4; q++) ring_write(at + q, 8'h40 + 8'(q), 16'(depth));
      at += 12;
      ring_stop_edge = at;
    end
    if (n == toggle_start - 4) begin
      recent_load_window = 3;
      p_load = 100;
      p_dep_load = 70;
      load_delay_min = 3;
      load_delay_max = 7;
      p_cancel = 30;
      p_replay_now = 30;
    end
    if (n == toggle_end + 8) set_profile("ring");
    if (n == ring_stop_edge && ring_stop_edge > 0) stop_cycle = cycle + 40;
  endfunction

  // core reset alone in mid-traffic, with the ring running and its registers changed
  // Resets longer than a transfer let the ring node see the core's request for a fresh copy,
  // which must then bring back the lowered limits and SPEC_WAKEUP off. The last reset finds
  // the defaults again.
  function automatic void script_reset_core();
    int base;
    int length [5];
    length = '{3, 40, 7, 90, 5};
    base = core_release_cycle_first + 6;
    if (cycle == base + 10 && resets_done == 0) begin
      ring_write(ring_edge + 2, 8'h42, 16'h0005);
      ring_write(ring_edge + 3, 8'h44, 16'h0000);
      ring_write(ring_edge + 4, 8'h40, 16'(depth - 3));
    end
    if (cycle == base + 120 + 200 * resets_done && resets_done < 5) begin
      request_core_reset(length[resets_done]);
      resets_done++;
    end
    if (resets_done == 4 && cycle == core_release_cycle + 30) begin
      ring_write(ring_edge + 1, 8'h42, 16'(depth));
      ring_write(ring_edge + 2, 8'h44, 16'h0001);
      ring_write(ring_edge + 3, 8'h40, 16'(depth));
    end

    // Resets 6 and 7 release rename one and two cycles after the block. Before reset 7,
    // QUEUE_LIMIT2 is lowered to 4, which the fresh copy must bring back to the core.
    if (resets_done == 5 && cycle == core_release_cycle + 200) begin
      rename_delay = 1;
      request_core_reset(4);
      resets_done++;
    end
    if (resets_done == 6 && cycle == core_release_cycle + 150) ring_write(ring_edge + 1, 8'h42, 16'h0004);
    if (resets_done == 6 && cycle == core_release_cycle + 300) begin
      rename_delay = 2;
      request_core_reset(6);
      resets_done++;
    end
    if (resets_done >= 6) script_fill();
    if (resets_done == 7 && cycle == core_release_cycle + 330) begin
      foreach (cands[i])
        if (cands[i].outstanding[2] > 4)
          fail($sformatf("queue 2 holds %0d credits and entries after the core reset, above QUEUE_LIMIT2 = 4", cands[i].outstanding[2]));
      ring_write(ring_edge + 1, 8'h42, 16'(depth));
    end
    if (resets_done == 7 && cycle == core_release_cycle + 450) stop_cycle = cycle;
  endfunction

  // After the reset every queue takes as many micro-ops as its default limit, all waiting for
  // one load, on the credits that rename holds from reset on. The load comes once the fresh
  // copy of the ring registers is in force.
  int fill_load;

  function automatic void script_fill();
    if (cycle == core_release_cycle) begin
      set_profile("quiet");
      fill_load = LOAD_LABEL + next_label;
      next_label += 2;
      for (int q = 0; q < 4; q++)
        for (int i = 0; i < depth + 2; i++) plan_uop(cycle, q, -1, 1 + (i + q) % 4, 1, 3'b000, 3'b000, fill_load, -2);
    end
    if (cycle == core_release_cycle + depth + 20) begin
      if (first_accept_cycle != first_ready_cycle)
        fail($sformatf("the first group after the core reset was accepted in cycle %0d, not in the first cycle with disp_ready (%0d)",
                       first_accept_cycle, first_ready_cycle));
      for (int k = 0; k < 4; k++)
        if (accepted_since_reset[k] != depth || rename_credits[k] != 0)
          fail($sformatf("after the core reset queue %0d took %0d micro-ops and rename holds %0d credits, not %0d and 0",
                         k, accepted_since_reset[k], rename_credits[k], depth));
    end
    if (cycle == core_release_cycle + 100) begin
      if (resets_done == 7)
        foreach (cands[i])
          if (cands[i].limit[2] != 4)
            fail($sformatf("QUEUE_LIMIT2 = 4, written before the core reset, is not in force at the core 100 cycles after it (limit %0d)",
                           cands[i].limit[2]));
      plan_load(cycle + 1, fill_load, 0, 0);
    end
    if (cycle == core_release_cycle + 130) set_profile("reset_core");
  endfunction

  function automatic void request_core_reset(int length);
    core_reset_start = cycle;
    core_reset_length = length;
  endfunction

  // ring reset alone, and ring write, ring reset and core reset in every order
  int order_index;

  function automatic void script_reset_ring_side();
    int n;
    int step;
    n = ring_edge;
    if (n < 10) return;
    if (n == 12) ring_write(13, 8'h40, 16'h0006);
    if (n == 20) begin
      ring_write(21, 8'h41, 16'h0004);
      ring_reset_start = 22;
      ring_reset_length = 3;
    end
    if (n == 40) begin
      ring_write(41, 8'h43, 16'h0007);
      ring_reset_start = 41;
      ring_reset_length = 2;
    end
    if (n == 60) begin
      ring_reset_start = 60;
      ring_reset_length = 4;
      ring_read_at(65, 8'h40);
      ring_write(66, 8'h44, 16'h0000);
      ring_read_at(67, 8'h44);
    end
    // the six orders of ring write, ring reset and core reset, 24 ring cycles apart
    if (n >= 90 && (n - 90) % 24 == 0 && order_index < 6) begin
      int first;
      int second;
      int third;
      first = order_index / 2;
      second = (first + 1 + (order_index % 2)) % 3;
      third = 3 - first - second;
      order_events(first, n + 1);
      order_events(second, n + 2);
      order_events(third, n + 4);
      order_index++;
    end

    // A write presented in the first ring cycle after ring_rst_n rises, then one presented
    // during a ring reset. Each is taken at edge 3 after the release, read back, and the first
    // lowers the limit of queue 0 at the core.
    if (n == 255) ring_idle_reads = 0;
    if (n == 260) begin
      ring_reset_start = 262;
      ring_reset_length = 3;
      ring_write(265, 8'h40, 16'h0004);
      plan_ring[plan_ring.size() - 1].after_reset = 1;
      ring_read_at(266, 8'h40);
      plan_ring[plan_ring.size() - 1].expect_data = 4;
    end
    if (n == 270) ring_idle_reads = 1;
    if (n == 290)
      foreach (cands[i])
        if (cands[i].limit[0] != 4)
          fail($sformatf("QUEUE_LIMIT0 = 4, written right after the ring reset, is not in force at the core (limit %0d)", cands[i].limit[0]));
    if (n == 320)
      foreach (cands[i])
        if (cands[i].outstanding[0] > 4)
          fail($sformatf("queue 0 holds %0d credits and entries, above QUEUE_LIMIT0 = 4 written right after the ring reset", cands[i].outstanding[0]));
    if (n == 325) ring_idle_reads = 0;
    if (n == 330) begin
      ring_reset_start = 332;
      ring_reset_length = 2;
      ring_write(332, 8'h41, 16'h0005);
      plan_ring[plan_ring.size() - 1].after_reset = 1;
      ring_read_at(333, 8'h41);
      plan_ring[plan_ring.size() - 1].expect_data = 5;
    end
    if (n == 340) ring_idle_reads = 1;
    if (n == 350) begin
      ring_write(351, 8'h40, 16'(depth));
      ring_write(352, 8'h41, 16'(depth));
    end
    if (n == 370) stop_cycle = cycle + 40;
  endfunction

  function automatic void order_events(int what, int at);
    case (what)
      0: ring_write(at, 8'h40 + 8'(rnd(4)), 16'(range(2, 8)));
      1: begin
        ring_reset_start = at;
        ring_reset_length = 2;
      end
      default: core_reset_ring_edge = at;
    endcase
  endfunction

  function automatic void script_random();
    if (cycle < core_release_cycle + 6 || draining || audit_state != 0) return;
    if (rnd(400) == 0) begin
      p_flush = range(0, 8);
      p_cancel = range(0, 40);
      p_slot = range(30, 100);
      p_retire = range(20, 100);
      p_load = range(10, 90);
    end
    if (rnd(1500) == 0 && core_reset_start < cycle - 100 && cycle < stop_cycle - 200) request_core_reset(range(1, 6));
  endfunction

  function automatic void script_random_ring();
    if (ring_edge < 10) return;
    if (rnd(40) == 0) ring_write(ring_edge + 1, 8'h40 + 8'(rnd(5)), 16'(rnd(5) == 0 ? rnd(32) : range(1, depth)));
    else if (rnd(20) == 0) ring_read_at(ring_edge + 1, 8'(rnd(256)));
    else if (rnd(30) == 0) ring_write(ring_edge + 1, 8'(rnd(256)), 16'($urandom));
    if (rnd(250) == 0 && ring_edge > ring_reset_start + 20) begin
      ring_reset_start = ring_edge + 1;
      ring_reset_length = range(1, 4);
    end
  endfunction

  // end of a run

  function automatic void finish_run();
    int lost;
    lost = 0;
    foreach (uops[id])
      if (!uops[id].removed && uops[id].issued < 0) lost++;
    if (lost > 0) fail($sformatf("%0d accepted micro-ops never appeared on iss_", lost));
    if (test == "workload") begin
      real span;
      span = window_end - window_start;
      $display("FIGURE dispatch_per_cycle %0.2f", window_accepted / span);
      $display("FIGURE issue_per_cycle %0.2f", window_issued / span);
      $display("window of %0d cycles: %0d accepted, %0d issued, disp_ready low in %0d, %0d slots without a credit,",
               window_end - window_start, window_accepted, window_issued, stall_ready, stall_credit);
      $display("window of %0d cycles: %0d cycles short of tags or reorder buffer", window_end - window_start, stall_rob);
    end
    if (test == "latency") begin
      $display("FIGURE issue_latency_cycles %0.2f", real'(latency_max));
      $display("FIGURE dependent_issue_gap_cycles %0.2f", real'(gap_max));
    end
    $display("run %s: %0d cycles, %0d accepted, %0d issued, %0d retired, %0d loads, %0d load cancels, %0d selections cancelled",
             test, cycle, stat_accepted, stat_issued, stat_retired, stat_loads, stat_load_cancels, stat_cancels);
    $display("run %s: %0d flushes (%0d full, %0d right after another, %0d with a dispatch, %0d with retirement, %0d with a load cancel)",
             test, stat_flushes, stat_full_flushes, stat_flush_again, stat_flush_dispatch, stat_flush_retire, stat_flush_cancel);
    $display("run %s: %0d ring register changes, %0d ring reads, at most %0d model candidates, %0d free list audits, %0d sources checked",
             test, stat_ring_changes, ring_reads, stat_max_candidates, audits_passed, wake_checks);
    if (stat_tag_reuse > 0) $display("run %s: %0d tags of removed micro-ops given again at once", test, stat_tag_reuse);
    if (stat_reuse_rounds > 0)
      $display("run %s: %0d rounds reused the tags of removed micro-ops that broadcast in the flush cycle or the one before, %0d such broadcasts dropped from the dispatch history",
               test, stat_reuse_rounds, cands[0].voided);
    if (test == "flush") begin
      if (stat_issue_reuse_rounds != ISSUE_REUSE_ROUNDS || stat_load_reuse_rounds != LOAD_REUSE_ROUNDS) begin
        fail($sformatf("%0d of %0d issue reuse rounds and %0d of %0d load reuse rounds ran", stat_issue_reuse_rounds, ISSUE_REUSE_ROUNDS,
                       stat_load_reuse_rounds, LOAD_REUSE_ROUNDS));
        return;
      end
      $display("run %s: %0d rounds reused the tag and flag register of a removed micro-op on iss_ in the flush cycle, %0d the tag of a removed load",
               test, stat_issue_reuse_rounds, stat_load_reuse_rounds);
      $display("run %s: %0d broadcasts in the flush cycle by micro-ops on iss_ there and %0d load tags dropped from the dispatch history",
               test, cands[0].voided_issued, cands[0].voided_loads);
    end
    if (stat_flushes > 0)
      $display("run %s: flushes met older broadcasts in the delay lines %0d/%0d/%0d/%0d times and younger ones %0d/%0d/%0d/%0d times (ports 0 to 3)",
               test, stat_line_kept[0], stat_line_kept[1], stat_line_kept[2], stat_line_kept[3],
               stat_line_removed[0], stat_line_removed[1], stat_line_removed[2], stat_line_removed[3]);
    if (stat_pair_cancels > 0)
      $display("run %s: %0d selections on tags of both load ports cancelled through one port", test, stat_pair_cancels);
    if (r5_count > 0)
      $display("run %s: %0d single-cycle micro-ops behind four-cycle ones waited at most %0d cycles", test, r5_count, r5_max_wait);
    $display("run %s: %0d groups waited at the port, at most %0d cycles, %0d source ready bits set while waiting",
             test, stat_held, stat_held_max, stat_refreshed);
    $display("run %s: ring_out_ready low at %0d edges, ring node full at %0d edges, %0d packets taken at edge 3 after a ring reset",
             test, ring_stall_edges, ring_full_edges, stat_ring_after_reset);
    finished = 1;
    $display("BENCH PASS");
    $finish;
  endfunction

  // start

  function automatic void clear_statistics();
    stat_accepted = 0;
    stat_issued = 0;
    stat_cancels = 0;
    stat_flushes = 0;
    stat_full_flushes = 0;
    stat_retired = 0;
    stat_loads = 0;
    stat_load_cancels = 0;
    stat_max_candidates = 0;
    stat_ring_changes = 0;
    stat_flush_dispatch = 0;
    stat_flush_retire = 0;
    stat_flush_cancel = 0;
    stat_flush_again = 0;
    stat_line_kept = '{0, 0, 0, 0};
    stat_tag_reuse = 0;
    stat_line_removed = '{0, 0, 0, 0};
    flushed_before = 0;
    window_accepted = 0;
    window_issued = 0;
    stall_ready = 0;
    stall_credit = 0;
    stall_rob = 0;
    stat_refreshed = 0;
    stat_pair_cancels = 0;
    stat_ring_after_reset = 0;
    stat_reuse_rounds = 0;
    stat_issue_reuse_rounds = 0;
    stat_load_reuse_rounds = 0;
    stat_held = 0;
    stat_held_max = 0;
    latency_max = 0;
    gap_max = 0;
    r5_max_wait = 0;
    r5_count = 0;
    wake_checks = 0;
    ring_reads = 0;
    audit_state = 0;
    audits_passed = 0;
    audit_count = 0;
    audit_free = 0;
    audit_start = 0;
    toggle_start = -100;
    toggle_end = -100;
    last_flush_cut = 0;
    core_release_time = 0.0;
    for (int k = 0; k < 4; k++) begin
      absorbed_limit[k] = 0;
      absorbed_copy[k] = -2;
      absorbed[k] = 0;
    end
  endfunction

  initial begin
    isq_model m;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    clear_statistics();
    finished = 0;
    cycle = 0;
    depth = 0;
    next_id = 1;
    next_rob = 9'($urandom);
    last_retired_rob = next_rob - 1;
    epoch_writer = -1;
    draining = 0;
    drain_quiet = 0;
    last_issue_cycle = 0;
    reset_acted = 0;
    core_in_reset = 1;
    core_release_cycle = NEVER;
    core_release_cycle_first = NEVER;
    rename_delay = 0;
    core_reset_start = -1000;
    core_reset_length = 0;
    ring_reset_start = -1000;
    ring_reset_length = 0;
    core_reset_ring_edge = -1;
    stop_cycle = 2500;
    watchdog_cycles = 8000;
    window_start = NEVER;
    window_end = NEVER;
    next_label = 1000;
    spec_off_at = 0;
    spec_write_ring = 0;
    spec_write_data = 0;
    ring_stop_edge = 0;
    resets_done = 0;
    order_index = 0;
    sweep_index = 0;
    reuse_kind = 0;
    reuse_spec_off = 0;
    sweep_next = 0;
    stall_round = 0;
    stall_state = 0;
    retire_to_free = 0;
    set_profile(test == "random" ? "random" : test);
    void'($value$plusargs("p_slot=%d", p_slot));
    void'($value$plusargs("p_dep_alu=%d", p_dep_alu));
    void'($value$plusargs("p_dep_load=%d", p_dep_load));
    void'($value$plusargs("p_flag_read=%d", p_flag_read));
    void'($value$plusargs("p_flag_partial=%d", p_flag_partial));
    void'($value$plusargs("p_load=%d", p_load));
    void'($value$plusargs("p_cancel=%d", p_cancel));
    void'($value$plusargs("p_flush=%d", p_flush));
    void'($value$plusargs("recent_window=%d", recent_window));
    case (test)
      "workload": begin
        warm_dep = 40;
        warm_end = 200;
        void'($value$plusargs("warm_dep=%d", warm_dep));
        void'($value$plusargs("warm_end=%d", warm_end));
        stop_cycle = 3200;
        window_start = 600;
        window_end = 3000;
      end
      "latency", "wakeup", "cancel": set_profile("quiet");
      "flush": begin
        stop_cycle = NEVER;
        set_profile("quiet");
      end
      "drain": ;
      "ring": stop_cycle = 6000;
      "reset_core": ;
      "reset_ring": stop_cycle = 6000;
      default: stop_cycle = 2500;
    endcase
    case (test)
      "ring", "reset_ring": p_ring_stall = 20;
      "random": p_ring_stall = 8;
      default: p_ring_stall = 0;
    endcase
    void'($value$plusargs("p_hold=%d", p_hold));
    void'($value$plusargs("p_ring_stall=%d", p_ring_stall));
    for (int k = 0; k < 4; k++) ring_regs[k] = 16;
    ring_regs[4] = 1;
    ring_hist.delete();
    ring_phase = 0;
    ring_edge = 0;
    ring_fifo.delete();
    ring_ready_expected = 0;
    ring_stall_left = 0;
    ring_idle_reads = 1;
    ring_stall_edges = 0;
    ring_full_edges = 0;

    // the first packet reads QUEUE_LIMIT0, whose reset value is the depth, and waits out the reset
    ring_pkt_valid = 1;
    ring_pkt_write = 0;
    ring_pkt_addr = 8'h40;
    ring_pkt_data = 0;
    ring_pkt_probe = 1;
    ring_pkt_expect = -1;
    ring_pkt_after_reset = 0;
    for (int r = 0; r < 128; r++) holder[r] = NEVER;
    core_reset_env();
    m = new(16);
    m.copy_index = -1;
    if ($test$plusargs("selftest=stale_broadcast")) begin
      m.selftest_stale_broadcast = 1;
      $display("self-test: the model takes broadcasts of removed micro-ops as wakeups, so this run must fail");
    end
    cands.push_back(m);
    for (int k = 0; k < 4; k++) group_desc[k].id = -1;
    group_valid = 0;
    group_accepted = 0;
    cur_ld_valid = 0;
    cur_ld_cancel = 0;
    cur_fl_valid = 0;
    cur_rt_count = 0;

    clk = 0;
    ring_clk = 0;
    rst_n = 1;
    ring_rst_n = 1;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    disp_valid = 0;
    ld_valid = 0;
    ld_cancel = 0;
    fl_valid = 0;
    rt_valid = 0;
    ring_in_valid = ring_pkt_valid;
    ring_in_write = ring_pkt_write;
    ring_in_addr = ring_pkt_addr;
    ring_in_data = ring_pkt_data;
    ring_out_ready = 1;
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(RING_PHASE - 0.1);
        forever begin
          ring_clk = 1;
          #(RING_PERIOD / 2.0);
          ring_clk = 0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none
  end

  always @(negedge clk)
    if ($realtime > period_ns * 0.75) core_cycle();

  // the core domain is in reset from the assertion of rst_n, so the dispatch port accepts nothing
  // and no credit or micro-op leaves from then on
  always @(negedge rst_n) begin
    #0.01;
    if (disp_ready !== 1'b0 || crd_count !== '0 || iss_valid !== '0)
      fail($sformatf("right after rst_n was asserted: disp_ready %b, crd_count %h, iss_valid %b, not 0", disp_ready, crd_count, iss_valid));
  end

  always @(negedge ring_clk) begin
    if ($realtime > RING_PHASE) begin
      ring_cycle();
      ring_rst_n = !(ring_edge < POWER_UP_RING_EDGES || (ring_edge >= ring_reset_start && ring_edge < ring_reset_start + ring_reset_length));
      if (ring_edge == core_reset_ring_edge) request_core_reset(range(2, 5));
    end
  end

endmodule
