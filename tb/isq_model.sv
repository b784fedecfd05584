package isq_model_pkg;

  localparam int PORTS = 4;
  localparam int LOAD_PORTS = 2;
  localparam int FLAG_REGISTERS = 128;
  localparam int HISTORY = 4;

  // micro-op as the model needs it, filled by the testbench at dispatch
  typedef struct {
    int          id;
    int          latency;
    logic        dst_valid;
    logic [7:0]  dst;
    logic        flag_writer;
    logic [15:0] src_tag;
    logic [1:0]  src_ready;
    logic [2:0]  flag_used;
    int          flag_source [3];
  } uop_desc_t;

  typedef struct {
    int          id;
    int          present;
    int          latency;
    logic        dst_valid;
    logic [7:0]  dst;
    logic        flag_writer;
    logic [15:0] src_tag;
    logic [1:0]  firm;
    logic [3:0]  spec;
    logic [3:0]  pend;
    int          flag_source [3];
    logic [2:0]  flag_wait;
  } entry_t;

  typedef struct {
    logic        valid;
    int          id;
    logic        dst_valid;
    logic [7:0]  dst;
    logic        flag_writer;
  } slot_t;

  // wakeup events of one cycle
  typedef struct {
    int          cycle;
    logic [3:0]  alu_valid;
    logic [31:0] alu_tag;
    int          alu_id [4];
    logic [1:0]  load_valid;
    logic [15:0] load_tag;
    int          load_id [2];
    logic        spec_on;
    logic [1:0]  cancel;
  } events_t;

  // inputs of one core cycle
  typedef struct {
    logic        rst_n;
    logic        accept;
    logic [3:0]  valid;
    uop_desc_t   slot [4];
    logic [1:0]  ld_valid;
    logic [15:0] ld_tag;
    int          ld_id [2];
    logic [1:0]  ld_cancel;
    logic        fl_valid;
    logic        fl_all;
    int          fl_cut;
    int          rt_count;
    int          rt_id [4];
    logic [11:0] rt_flag_write;
  } step_in_t;

  class isq_model;

    int depth;
    int cycle;
    int phase;

    // core copy of the ring registers
    int limit [4];
    bit spec_on;
    int copy_index;
    bit copy_default;

    entry_t  queue [4][$];
    int      pipe [4][3];
    slot_t   bslot [4][4];
    events_t history [$];
    bit      flag_pending [int];

    int outstanding [4];
    int removed_prev [4];

    // broadcasts and load tags of removed micro-ops taken out of the dispatch history
    int voided;
    int voided_issued;
    int voided_loads;
    bit selftest_stale_broadcast;

    // flag free list bookkeeping by writer identity
    int arch [3];
    int live [$];
    int d0_writers [$];
    int discarded_writers;
    bit flushed_prev;
    bit flush_all_prev;
    int cut_prev;
    int ambiguous_allocation;

    // outputs of the current cycle
    int out_issue [4];
    int out_credit [4];
    bit out_ready_low;
    bit out_ready_high;

    // last selection, for the testbench statistics
    int selected [4];
    bit cancelled [4];

    string error;

    function new(int queue_depth);
      depth = queue_depth;
      cycle = 0;
      phase = 0;
      copy_index = 0;
      voided = 0;
      voided_issued = 0;
      voided_loads = 0;
      selftest_stale_broadcast = 0;
      reset_state();
    endfunction

    function isq_model copy();
      isq_model other = new this;
      return other;
    endfunction

    function void reset_state();
      for (int k = 0; k < PORTS; k++) begin
        queue[k].delete();
        for (int s = 0; s < 3; s++) pipe[k][s] = -1;
        for (int d = 0; d < 4; d++) bslot[k][d] = '{valid: 0, id: -1, dst_valid: 0, dst: 0, flag_writer: 0};
        // rename holds every credit of the default limit from reset on
        outstanding[k] = depth;
        removed_prev[k] = 0;
        out_issue[k] = -1;
        out_credit[k] = 0;
        limit[k] = depth;
        selected[k] = -1;
        cancelled[k] = 0;
      end
      spec_on = 1;
      copy_default = 1;
      history.delete();
      flag_pending.delete();
      for (int g = 0; g < 3; g++) arch[g] = -1;
      live.delete();
      d0_writers.delete();
      discarded_writers = 0;
      flushed_prev = 0;
      flush_all_prev = 0;
      cut_prev = 0;
      ambiguous_allocation = 0;
      out_ready_low = 0;
      out_ready_high = 0;
    endfunction

    function void set_copy(int index, int limits [4], bit spec);
      copy_index = index;
      copy_default = 0;
      for (int k = 0; k < PORTS; k++) limit[k] = limits[k];
      spec_on = spec;
    endfunction

    function bit active();
      return phase >= 2;
    endfunction

    static function bit source_ready(entry_t e, int s);
      return e.firm[s] || (e.spec[2*s +: 2] != 0);
    endfunction

    static function bit entry_ready(entry_t e);
      return source_ready(e, 0) && source_ready(e, 1) && (e.flag_wait == 0);
    endfunction

    // wakeup at the end of one cycle, applied to one entry
    static function entry_t wake(entry_t e, events_t ev, int flag_ids [$]);
      for (int s = 0; s < 2; s++) begin
        logic       firm;
        logic [1:0] spec;
        logic [1:0] pend;
        logic [1:0] next_spec;
        logic [1:0] next_pend;
        logic [7:0] tag;
        firm = e.firm[s];
        spec = e.spec[2*s +: 2];
        pend = e.pend[2*s +: 2];
        tag = e.src_tag[8*s +: 8];
        next_spec = 0;
        next_pend = 0;
        for (int j = 0; j < LOAD_PORTS; j++) begin
          if (spec[j] && !ev.cancel[j]) firm = 1;
          if (pend[j] && !ev.cancel[j]) firm = 1;
          if (ev.load_valid[j] && ev.load_tag[8*j +: 8] == tag) begin
            if (ev.spec_on) next_spec[j] = 1;
            else next_pend[j] = 1;
          end
        end
        for (int k = 0; k < PORTS; k++)
          if (ev.alu_valid[k] && ev.alu_tag[8*k +: 8] == tag) firm = 1;
        e.firm[s] = firm;
        e.spec[2*s +: 2] = next_spec;
        e.pend[2*s +: 2] = next_pend;
      end
      foreach (flag_ids[i])
        for (int g = 0; g < 3; g++)
          if (e.flag_wait[g] && e.flag_source[g] == flag_ids[i]) e.flag_wait[g] = 0;
      return e;
    endfunction

    function int arch_registers();
      int n;
      n = 1;
      if (arch[1] != arch[0]) n++;
      if (arch[2] != arch[0] && arch[2] != arch[1]) n++;
      return n;
    endfunction

    function int free_registers();
      return FLAG_REGISTERS - arch_registers() - live.size();
    endfunction

    // one cycle, from its inputs to the outputs of the next
    function void step(step_in_t in);
      int      sel_index [4];
      int      sel_id [4];
      bit      sel_removed [4];
      int      removed_now [4];
      events_t ev;
      int      flag_ids [$];
      int      no_ids [$];
      int      next_issue [4];
      int      writers_now [$];
      int      free_now;
      int      w1;
      int      w0;

      error = "";
      if (!in.rst_n || phase <= 1) begin
        reset_state();
        phase = in.rst_n ? phase + 1 : 0;
        cycle++;
        return;
      end

      // request and select
      for (int k = 0; k < PORTS; k++) begin
        int oldest;
        sel_index[k] = -1;
        sel_id[k] = -1;
        sel_removed[k] = 0;
        cancelled[k] = 0;
        removed_now[k] = 0;
        oldest = -1;
        for (int i = 0; i < queue[k].size(); i++) begin
          if (cycle < queue[k][i].present + 3) break;
          if (entry_ready(queue[k][i])) begin
            oldest = i;
            break;
          end
        end
        if (oldest >= 0) begin
          if (!bslot[k][queue[k][oldest].latency - 1].valid) sel_index[k] = oldest;
          else if (!bslot[k][0].valid) begin
            for (int i = oldest; i < queue[k].size(); i++) begin
              if (cycle < queue[k][i].present + 3) break;
              if (queue[k][i].latency == 1 && entry_ready(queue[k][i])) begin
                sel_index[k] = i;
                break;
              end
            end
          end
        end
      end

      // cancel of a selection made on a speculative source
      for (int k = 0; k < PORTS; k++) begin
        if (sel_index[k] >= 0) begin
          entry_t e;
          bit     cancel;
          e = queue[k][sel_index[k]];
          cancel = 0;
          for (int s = 0; s < 2; s++)
            if (!e.firm[s] && e.spec[2*s +: 2] != 0 && (e.spec[2*s +: 2] & ~in.ld_cancel) == 0) cancel = 1;
          if (cancel) cancelled[k] = 1;
          else begin
            sel_id[k] = e.id;
            bslot[k][e.latency - 1] = '{valid: 1, id: e.id, dst_valid: e.dst_valid, dst: e.dst, flag_writer: e.flag_writer};
            queue[k].delete(sel_index[k]);
          end
        end
        selected[k] = sel_id[k];
      end

      // broadcasts of this cycle
      ev.cycle = cycle;
      ev.alu_valid = 0;
      ev.alu_tag = 0;
      for (int k = 0; k < PORTS; k++) begin
        ev.alu_id[k] = bslot[k][0].id;
        if (bslot[k][0].valid && bslot[k][0].dst_valid) begin
          ev.alu_valid[k] = 1;
          ev.alu_tag[8*k +: 8] = bslot[k][0].dst;
        end
        if (bslot[k][0].valid && bslot[k][0].flag_writer) flag_ids.push_back(bslot[k][0].id);
      end
      ev.load_valid = in.ld_valid;
      ev.load_tag = in.ld_tag;
      ev.load_id = in.ld_id;
      ev.spec_on = spec_on;
      ev.cancel = in.ld_cancel;

      // flush at the end of the cycle
      if (in.fl_valid) begin
        for (int k = 0; k < PORTS; k++) begin
          entry_t kept [$];
          for (int i = 0; i < queue[k].size(); i++) begin
            if (in.fl_all || queue[k][i].id > in.fl_cut || queue[k][i].present >= cycle - 2) removed_now[k]++;
            else kept.push_back(queue[k][i]);
          end
          queue[k] = kept;
          if (sel_id[k] >= 0 && (in.fl_all || sel_id[k] > in.fl_cut)) begin
            sel_removed[k] = 1;
            removed_now[k]++;
            sel_id[k] = -1;
          end
          for (int s = 0; s < 2; s++)
            if (pipe[k][s] >= 0 && (in.fl_all || pipe[k][s] > in.fl_cut)) pipe[k][s] = -1;
          for (int d = 1; d < 4; d++)
            if (bslot[k][d].valid && (in.fl_all || bslot[k][d].id > in.fl_cut)) bslot[k][d].valid = 0;
          if (in.accept && in.valid[k]) removed_now[k]++;
        end
        begin
          int gone [$];
          foreach (flag_pending[id])
            if (in.fl_all || id > in.fl_cut) gone.push_back(id);
          foreach (gone[i]) flag_pending.delete(gone[i]);
        end
      end

      // wakeup at the end of the cycle
      for (int k = 0; k < PORTS; k++)
        for (int i = 0; i < queue[k].size(); i++) queue[k][i] = wake(queue[k][i], ev, flag_ids);
      foreach (flag_ids[i]) flag_pending.delete(flag_ids[i]);

      // Rename may give the tag of a removed micro-op, a load included, to a new producer at
      // once, so the broadcasts and load tags of removed micro-ops leave the history that later
      // groups see. A full flush drops every load tag, since rename presents as ready any
      // source whose load tag came in F or before.
      if (in.fl_valid && !selftest_stale_broadcast) begin
        for (int k = 0; k < PORTS; k++)
          if (ev.alu_valid[k] && (in.fl_all || ev.alu_id[k] > in.fl_cut)) begin
            ev.alu_valid[k] = 0;
            voided++;
            if (ev.alu_id[k] == out_issue[k]) voided_issued++;
          end
        for (int j = 0; j < LOAD_PORTS; j++)
          if (ev.load_valid[j] && (in.fl_all || ev.load_id[j] > in.fl_cut)) begin
            ev.load_valid[j] = 0;
            voided_loads++;
          end
        foreach (history[h]) begin
          for (int k = 0; k < PORTS; k++)
            if (history[h].alu_valid[k] && (in.fl_all || history[h].alu_id[k] > in.fl_cut)) begin
              history[h].alu_valid[k] = 0;
              if (history[h].cycle >= cycle - 1) voided++;
            end
          for (int j = 0; j < LOAD_PORTS; j++)
            if (history[h].load_valid[j] && (in.fl_all || history[h].load_id[j] > in.fl_cut)) begin
              history[h].load_valid[j] = 0;
              voided_loads++;
            end
        end
      end

      // group accepted in this cycle
      w0 = 0;
      if (in.accept) begin
        for (int k = 0; k < PORTS; k++)
          if (in.valid[k] && in.slot[k].flag_writer) begin
            w0++;
            writers_now.push_back(in.slot[k].id);
          end
        if (!in.fl_valid) begin
          foreach (writers_now[i]) flag_pending[writers_now[i]] = 1;
          for (int k = 0; k < PORTS; k++) begin
            if (in.valid[k]) begin
              entry_t e;
              e.id = in.slot[k].id;
              e.present = cycle;
              e.latency = in.slot[k].latency;
              e.dst_valid = in.slot[k].dst_valid;
              e.dst = in.slot[k].dst;
              e.flag_writer = in.slot[k].flag_writer;
              e.src_tag = in.slot[k].src_tag;
              e.firm = in.slot[k].src_ready;
              e.spec = 0;
              e.pend = 0;
              e.flag_wait = 0;
              for (int g = 0; g < 3; g++) begin
                e.flag_source[g] = in.slot[k].flag_source[g];
                if (in.slot[k].flag_used[g] && flag_pending.exists(e.flag_source[g])) e.flag_wait[g] = 1;
              end
              // history of the three cycles before, and a delayed load wakeup from the fourth
              foreach (history[h]) begin
                if (history[h].cycle < cycle - 4) continue;
                e = wake(e, history[h], no_ids);
                if (history[h].cycle == cycle - 4) begin
                  e.firm = in.slot[k].src_ready;
                  e.spec = 0;
                end
              end
              e = wake(e, ev, no_ids);
              queue[k].push_back(e);
            end
          end
        end
      end

      // credits
      for (int k = 0; k < PORTS; k++) begin
        int leave;
        int count;
        int credit;
        leave = (sel_id[k] >= 0 ? 1 : 0) + removed_prev[k];
        count = outstanding[k] - leave;
        if (count < 0) error = $sformatf("queue %0d credit count below zero", k);
        credit = limit[k] - count;
        if (credit < 0) credit = 0;
        outstanding[k] = count + credit;
        out_credit[k] = credit;
        removed_prev[k] = removed_now[k];
      end

      // issue pipeline and broadcast slots
      for (int k = 0; k < PORTS; k++) begin
        out_issue[k] = pipe[k][1];
        pipe[k][2] = pipe[k][1];
        pipe[k][1] = pipe[k][0];
        pipe[k][0] = sel_id[k];
        for (int d = 0; d < 3; d++) bslot[k][d] = bslot[k][d+1];
        bslot[k][3] = '{valid: 0, id: -1, dst_valid: 0, dst: 0, flag_writer: 0};
      end
      history.push_back(ev);
      while (history.size() > HISTORY) void'(history.pop_front());

      // free list rule for the next cycle
      // Whether a group caught by a flush allocates is not specified, so the cycle after a
      // flush accepts disp_ready from either count.
      free_now = free_registers();
      w1 = d0_writers.size();
      if (phase >= 3 && !in.fl_valid) begin
        if (flushed_prev) begin
          out_ready_low = (free_now - discarded_writers >= 4);
          out_ready_high = (free_now + ambiguous_allocation >= 4);
        end else begin
          out_ready_low = (free_now - w1 - w0 >= 4);
          out_ready_high = out_ready_low;
        end
      end else begin
        out_ready_low = 0;
        out_ready_high = 0;
      end

      // allocation, retirement and restore at the end of the cycle
      foreach (d0_writers[i]) live.push_back(d0_writers[i]);
      ambiguous_allocation = in.fl_valid ? d0_writers.size() : 0;
      for (int r = 0; r < in.rt_count; r++) begin
        int id;
        id = in.rt_id[r];
        if (in.rt_flag_write[3*r +: 3] != 0) begin
          for (int g = 0; g < 3; g++)
            if (in.rt_flag_write[3*r + g]) arch[g] = id;
          foreach (live[i])
            if (live[i] == id) begin
              live.delete(i);
              break;
            end
        end
      end
      if (flushed_prev) begin
        int kept [$];
        foreach (live[i])
          if (!flush_all_prev && live[i] <= cut_prev) kept.push_back(live[i]);
        live = kept;
      end
      d0_writers.delete();
      discarded_writers = 0;
      if (in.accept && !in.fl_valid) d0_writers = writers_now;
      if (in.accept && in.fl_valid) discarded_writers = w0;
      flushed_prev = in.fl_valid;
      flush_all_prev = in.fl_all;
      cut_prev = in.fl_cut;

      if (phase < 9) phase++;
      cycle++;
    endfunction

    // state digest, to merge candidates that can no longer differ
    function longint unsigned signature();
      longint unsigned h;
      h = 64'hcbf29ce484222325;
      h = mix(h, phase);
      h = mix(h, copy_index);
      h = mix(h, {copy_default, spec_on});
      for (int k = 0; k < PORTS; k++) begin
        h = mix(h, limit[k]);
        h = mix(h, outstanding[k]);
        h = mix(h, removed_prev[k]);
        h = mix(h, out_issue[k]);
        h = mix(h, out_credit[k]);
        for (int s = 0; s < 3; s++) h = mix(h, pipe[k][s]);
        for (int d = 0; d < 4; d++) h = mix(h, bslot[k][d].valid ? bslot[k][d].id : -1);
        h = mix(h, queue[k].size());
        for (int i = 0; i < queue[k].size(); i++) begin
          h = mix(h, queue[k][i].id);
          h = mix(h, {queue[k][i].firm, queue[k][i].spec, queue[k][i].pend, queue[k][i].flag_wait});
        end
      end
      foreach (history[i]) begin
        h = mix(h, history[i].alu_valid);
        h = mix(h, history[i].alu_tag);
        h = mix(h, {history[i].load_valid, history[i].load_tag, history[i].spec_on, history[i].cancel});
      end
      foreach (flag_pending[id]) h = mix(h, id);
      h = mix(h, {out_ready_low, out_ready_high});
      return h;
    endfunction

    static function longint unsigned mix(longint unsigned h, longint unsigned v);
      return (h ^ v) * 64'h100000001b3 + (h >> 29);
    endfunction

  endclass

endpackage
