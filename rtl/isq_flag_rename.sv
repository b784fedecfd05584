module isq_flag_rename (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [3:0]  d1_valid,
  input  logic [11:0] d1_flag_read,
  input  logic [11:0] d1_flag_write,
  input  logic [3:0]  d1_ckpt_take,
  input  logic [23:0] d1_ckpt_id,
  input  logic [2:0]  accept_flag_writers,
  input  logic [3:0]  bcast_flag_valid,
  input  logic [27:0] bcast_flag_tag,
  input  logic        fl_valid,
  input  logic        fl_all,
  input  logic [5:0]  fl_ckpt_id,
  input  logic [3:0]  rt_valid,
  input  logic [11:0] rt_flag_write,
  input  logic [27:0] rt_flag_tag,
  output logic [83:0] d1_flag_src_tag,
  output logic [11:0] d1_flag_src_used,
  output logic [11:0] d1_flag_src_ready,
  output logic [27:0] d1_flag_dst_tag,
  output logic        flag_room
);

  // the free list is 16 rows of 8 slots, slot = 8 * row + column
  logic [6:0]      free_list [16][8];
  logic [6:0]      head;
  logic [6:0]      tail;
  logic [6:0]      retire;
  logic [2:0][6:0] spec_map;
  logic [2:0][6:0] arch_map;
  logic [127:0]    busy;
  logic [6:0]      checkpoint_head [64];
  logic            restore;
  logic            restore_all;
  logic [5:0]      restore_id;
  logic [6:0]      restore_position;
  logic [2:0]      arch_shared;

  // a flush discards the group in D1 in its own cycle and in the next
  logic allocate;

  assign allocate = !fl_valid && !restore;

  // the four slots from the head, read a cycle ahead
  logic [3:0][6:0] next_free;

  // rename of the D1 group
  logic [3:0]           writer;
  logic [3:0][1:0]      offset;
  logic [2:0]           writer_count;
  logic [3:0][6:0]      dst_tag;
  logic [3:0][2:0][6:0] source_tag;
  logic [3:0][2:0]      bypassed;
  logic [3:0][2:0][6:0] map_after;

  always_comb begin
    logic [2:0][6:0] view;
    logic [2:0]      written;
    logic [2:0]      count;

    view = spec_map;
    written = 3'b000;
    count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      writer[k] = d1_valid[k] && (d1_flag_write[3*k +: 3] != 3'b000);
      offset[k] = count[1:0];
      dst_tag[k] = writer[k] ? next_free[count[1:0]] : 7'd0;
      source_tag[k] = view;
      bypassed[k] = written;
      for (int g = 0; g < 3; g++) begin
        if (writer[k] && d1_flag_write[3*k + g]) begin
          view[g] = dst_tag[k];
          written[g] = 1'b1;
        end
      end
      map_after[k] = view;
      count = count + 3'(writer[k]);
    end
    writer_count = count;
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic [2:0] read_groups;
    logic [2:0] write_groups;

    assign read_groups = d1_flag_read[3*k +: 3];
    assign write_groups = d1_flag_write[3*k +: 3];
    assign d1_flag_src_tag[21*k +: 21] = source_tag[k];
    assign d1_flag_src_used[3*k +: 3] = read_groups | ((write_groups != 3'b000) ? ~write_groups : 3'b000);
    assign d1_flag_dst_tag[7*k +: 7] = dst_tag[k];
  end

  // broadcasts of the last cycle
  // the busy table clears one cycle after a broadcast, which keeps the late broadcast tags off its
  // 128 flops. The ready outputs cover that cycle from these registers.
  logic [3:0]  last_valid;
  logic [27:0] last_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 4'd0;
      last_tag <= 28'd0;
    end else begin
      last_valid <= bcast_flag_valid;
      last_tag <= bcast_flag_tag;
    end
  end

  // source ready
  // the broadcast tags arrive late, so they meet only the three map tags, through one compare each
  logic [2:0] map_ready;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic hit;
      logic last_hit;
      hit = 1'b0;
      last_hit = 1'b0;
      for (int p = 0; p < 4; p++) begin
        hit = hit | (bcast_flag_valid[p] & (bcast_flag_tag[7*p +: 7] == spec_map[g]));
        last_hit = last_hit | (last_valid[p] & (last_tag[7*p +: 7] == spec_map[g]));
      end
      map_ready[g] = !busy[spec_map[g]] || last_hit || hit;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_ready
    assign d1_flag_src_ready[3*k +: 3] = ~bypassed[k] & map_ready;
  end

  // checkpoint of the D1 group
  logic            take;
  logic [5:0]      take_id;
  logic [2:0][6:0] take_map;
  logic [6:0]      take_head;
  logic            checkpoint_write;

  always_comb begin
    take = 1'b0;
    take_id = 6'd0;
    take_map = '0;
    take_head = 7'd0;
    for (int k = 3; k >= 0; k--) begin
      if (d1_valid[k] && d1_ckpt_take[k]) begin
        take = 1'b1;
        take_id = d1_ckpt_id[6*k +: 6];
        take_map = map_after[k];
        take_head = head + 7'(offset[k]) + 7'(writer[k]);
      end
    end
  end

  assign checkpoint_write = take && allocate;

  // a flush takes the single port, and the write that it displaces belongs to a discarded group
  logic [20:0] checkpoint_map;

  isq_checkpoint_ram u_checkpoint_ram (
    .clk        (clk),
    .enable     (fl_valid || checkpoint_write),
    .write      (checkpoint_write),
    .address    (fl_valid ? fl_ckpt_id : take_id),
    .write_data (take_map),
    .read_data  (checkpoint_map)
  );

  for (genvar entry = 0; entry < 64; entry++) begin : g_checkpoint
    logic       entry_clk;
    logic [6:0] saved_head;

    isq_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!reset_n || (checkpoint_write && take_id == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n)
        saved_head <= 7'd0;
      else
        saved_head <= take_head;
    end

    assign checkpoint_head[entry] = saved_head;
  end

  // retirement group, taken from the ports
  // it is worked one cycle later, so the returns start from registers instead of the port budget.
  // The free count adds the returns in work, which keeps the room exact.
  logic [3:0]  retire_valid;
  logic [11:0] retire_write;
  logic [27:0] retire_tag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_valid <= 4'd0;
      retire_write <= 12'd0;
      retire_tag <= 28'd0;
    end else begin
      retire_valid <= rt_valid;
      retire_write <= rt_flag_write;
      retire_tag <= rt_flag_tag;
    end
  end

  // architectural map
  logic [3:0]      retire_writer;
  logic [2:0]      group_retired;
  logic [2:0][6:0] arch_next;
  logic [2:0]      retire_count;

  always_comb begin
    arch_next = arch_map;
    group_retired = 3'b000;
    retire_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      retire_writer[k] = retire_valid[k] && (retire_write[3*k +: 3] != 3'b000);
      retire_count = retire_count + 3'(retire_writer[k]);
      for (int g = 0; g < 3; g++) begin
        if (retire_valid[k] && retire_write[3*k + g]) begin
          arch_next[g] = retire_tag[7*k +: 7];
          group_retired[g] = 1'b1;
        end
      end
    end
  end

  // registers that come back
  // candidates are the three old architectural registers, then the four retiring ones. A register
  // comes back when no group of the new architectural map holds it, and a shared one comes back once.
  logic [6:0]      candidate_valid;
  logic [6:0][6:0] candidate_tag;

  // groups of the architectural map that share a register, kept as flags from the last cycle:
  // bit 0 for groups 0 and 1, bit 1 for 0 and 2, bit 2 for 1 and 2
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arch_shared <= 3'b111;
    end else begin
      arch_shared[0] <= arch_next[0] == arch_next[1];
      arch_shared[1] <= arch_next[0] == arch_next[2];
      arch_shared[2] <= arch_next[1] == arch_next[2];
    end
  end

  always_comb begin
    logic [2:0][2:0] same;
    same[0] = {arch_shared[1], arch_shared[0], 1'b1};
    same[1] = {arch_shared[2], 1'b1, arch_shared[0]};
    same[2] = {1'b1, arch_shared[2], arch_shared[1]};
    for (int g = 0; g < 3; g++) begin
      logic first;
      logic held;
      first = 1'b1;
      held = 1'b0;
      for (int other = 0; other < 3; other++) begin
        if (other < g && same[g][other])
          first = 1'b0;
        if (other != g && !group_retired[other] && same[g][other])
          held = 1'b1;
      end
      candidate_valid[g] = group_retired[g] && first && !held;
      candidate_tag[g] = arch_map[g];
    end
    for (int k = 0; k < 4; k++) begin
      logic [2:0] replaced_later;
      replaced_later = 3'b000;
      for (int j = k + 1; j < 4; j++) begin
        replaced_later = replaced_later | ({3{retire_valid[j]}} & retire_write[3*j +: 3]);
      end
      candidate_valid[3 + k] = retire_writer[k] && ((retire_write[3*k +: 3] & ~replaced_later) == 3'b000);
      candidate_tag[3 + k] = retire_tag[7*k +: 7];
    end
  end

  // returns go to consecutive slots from the tail, so each column takes at most one
  logic [7:0][6:0] return_data;
  logic [7:0]      column_write;
  logic [2:0]      return_count;

  always_comb begin
    logic [2:0] position;
    position = 3'd0;
    return_data = '0;
    column_write = 8'd0;
    for (int x = 0; x < 7; x++) begin
      logic [2:0] column;
      column = tail[2:0] + position;
      for (int c = 0; c < 8; c++) begin
        if (candidate_valid[x] && column == 3'(c)) begin
          return_data[c] = candidate_tag[x];
          column_write[c] = 1'b1;
        end
      end
      position = position + 3'(candidate_valid[x]);
    end
    return_count = position;
  end

  for (genvar row = 0; row < 16; row++) begin : g_row
    for (genvar column = 0; column < 8; column++) begin : g_column
      logic [2:0] return_offset;
      logic [3:0] return_row;
      logic       slot_write;
      logic       slot_clk;
      logic [6:0] slot;

      // row of the slot that a return to this column lands in
      assign return_offset = 3'(column) - tail[2:0];
      assign return_row = 4'((tail + {4'd0, return_offset}) >> 3);
      assign slot_write = column_write[column] && return_row == 4'(row);

      isq_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (!reset_n || slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      // registers 1 to 127 are free from slot 0 on, and the last slot is dead
      always_ff @(posedge slot_clk) begin
        if (!reset_n)
          slot <= 7'(8 * row + column + 1);
        else
          slot <= return_data[column];
      end

      assign free_list[row][column] = slot;
    end
  end

  // busy table
  logic [127:0] busy_set;
  logic [127:0] busy_clear;

  always_comb begin
    for (int r = 0; r < 128; r++) begin
      logic set;
      logic clear;
      set = 1'b0;
      clear = 1'b0;
      for (int i = 0; i < 4; i++) begin
        set = set | (3'(i) < writer_count && next_free[i] == 7'(r));
        clear = clear | (last_valid[i] && last_tag[7*i +: 7] == 7'(r));
      end
      busy_set[r] = allocate && set;
      busy_clear[r] = clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      busy <= '0;
    else
      busy <= busy_set | (busy & ~busy_clear);
  end

  // head of the next cycle
  // the read ahead does not wait for the flush, because a group after a flush allocates nothing in
  // the restore cycle. Slots written in this cycle are never among those that the next group takes,
  // since the room rule keeps four written slots ahead of it.
  logic [6:0]      restore_head;
  logic [6:0]      ahead;
  logic [7:0][6:0] ahead_column;
  logic [3:0][6:0] ahead_free;

  // The saved head is read in the restore cycle from the registered ID, which keeps the 64-way
  // read off the late flush ports. No checkpoint is written in the flush cycle, so the table
  // still holds what it held then.
  assign restore_position = checkpoint_head[restore_id];
  assign restore_head = restore_all ? retire + 7'(retire_count) : restore_position;
  assign ahead = restore ? restore_head : head + 7'(writer_count);

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic [3:0] row;
      row = ahead[6:3] + 4'(3'(column) < ahead[2:0]);
      ahead_column[column] = free_list[row][column];
    end
    for (int i = 0; i < 4; i++) begin
      ahead_free[i] = ahead_column[ahead[2:0] + 3'(i)];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 4; i++) begin
        next_free[i] <= 7'(i + 1);
      end
    end else begin
      next_free <= ahead_free;
    end
  end

  // maps and pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spec_map <= '0;
      arch_map <= '0;
      head <= 7'd0;
      tail <= 7'd127;
      retire <= 7'd0;
      restore <= 1'b0;
      restore_all <= 1'b0;
      restore_id <= 6'd0;
    end else begin
      arch_map <= arch_next;
      tail <= tail + 7'(return_count);
      retire <= retire + 7'(retire_count);
      restore <= fl_valid;
      restore_all <= fl_all;
      restore_id <= fl_ckpt_id;
      if (restore) begin
        spec_map <= restore_all ? arch_next : checkpoint_map;
        head <= restore_head;
      end else if (allocate) begin
        spec_map <= map_after[3];
        head <= head + 7'(writer_count);
      end
    end
  end

  // room for the next group
  // a discarded group allocates nothing, so it does not count against the room
  // sixteen free registers cover any case, so the late sum works on five bits
  logic [6:0] listed;
  logic [4:0] listed_capped;
  logic [4:0] needed;

  assign listed = tail - head;
  assign listed_capped = listed > 7'd15 ? 5'd16 : 5'(listed);
  assign needed = 5'(restore ? 3'd0 : writer_count) + 5'(accept_flag_writers) + 5'd4;
  assign flag_room = 6'(listed_capped) + 6'(return_count) >= 6'(needed);

endmodule
