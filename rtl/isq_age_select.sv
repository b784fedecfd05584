module isq_age_select #(
  parameter int QUEUE_DEPTH = 16,
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH),
  localparam int GROUPS = (QUEUE_DEPTH + 3) / 4
) (
  input  logic                   clk,
  input  logic                   allocate,
  input  logic [INDEX_WIDTH-1:0] allocate_index,
  input  logic [QUEUE_DEPTH-1:0] request,
  input  logic [QUEUE_DEPTH-1:0] single_request,
  input  logic [QUEUE_DEPTH-1:0] slot_free,
  output logic [4*GROUPS-1:0]    local_oldest,
  output logic [4*GROUPS-1:0]    local_single,
  output logic [GROUPS-1:0]      group_oldest,
  output logic [GROUPS-1:0]      group_single,
  output logic                   oldest_slot_free,
  output logic [QUEUE_DEPTH-1:0] grant
);

  localparam int PADDED = 4 * GROUPS;

  // age matrix, upper triangle only
  // older_than[i][j] for i < j is set when entry i was allocated before entry j. No reset is
  // needed: the allocation of the younger entry of any valid pair writes their bit.
  logic [QUEUE_DEPTH-2:0][QUEUE_DEPTH-1:0] older_than;

  for (genvar i = 0; i < QUEUE_DEPTH - 1; i++) begin : g_row
    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : g_column
      if (i < j) begin : g_stored
        logic age;

        always_ff @(posedge clk) begin
          if (allocate && allocate_index == INDEX_WIDTH'(j))
            age <= 1'b1;
          else if (allocate && allocate_index == INDEX_WIDTH'(i))
            age <= 1'b0;
        end

        assign older_than[i][j] = age;
      end
      else begin : g_derived
        assign older_than[i][j] = 1'b0;
      end
    end
  end

  // blocking columns
  // blocker[i][j] is set when entry j is older than entry i
  logic [QUEUE_DEPTH-1:0][PADDED-1:0] blocker;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_blocker
    for (genvar j = 0; j < PADDED; j++) begin : g_bit
      if (j < i) begin : g_older
        assign blocker[i][j] = older_than[j][i];
      end
      else if (j > i && j < QUEUE_DEPTH) begin : g_younger
        assign blocker[i][j] = ~older_than[i][j];
      end
      else begin : g_none
        assign blocker[i][j] = 1'b0;
      end
    end
  end

  // two-level select
  // The first level finds the oldest request within each group of four, the second the
  // group that holds the oldest request of the queue. Muxes behind the select follow the
  // same two levels, so their first level runs while the groups are decided.
  logic [PADDED-1:0] request_padded;
  logic [PADDED-1:0] single_padded;
  logic [PADDED-1:0] slot_free_padded;
  logic [PADDED-1:0] oldest;
  logic [PADDED-1:0] oldest_single;

  assign request_padded   = PADDED'(request);
  assign single_padded    = PADDED'(single_request);
  assign slot_free_padded = PADDED'(slot_free);

  for (genvar i = 0; i < PADDED; i++) begin : g_select
    if (i < QUEUE_DEPTH) begin : g_entry
      localparam int OWN = i / 4;

      logic [GROUPS-1:0] group_blocks;
      logic [GROUPS-1:0] group_blocks_single;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign group_blocks[g]        = |(request_padded[4*g +: 4] & blocker[i][4*g +: 4]);
        assign group_blocks_single[g] = |(single_padded[4*g +: 4] & blocker[i][4*g +: 4]);
      end

      assign local_oldest[i]  = request[i] & ~group_blocks[OWN];
      assign local_single[i]  = single_request[i] & ~group_blocks_single[OWN];
      assign oldest[i]        = request[i] & ~|group_blocks;
      assign oldest_single[i] = single_request[i] & ~|group_blocks_single;
    end
    else begin : g_pad
      assign local_oldest[i]  = 1'b0;
      assign local_single[i]  = 1'b0;
      assign oldest[i]        = 1'b0;
      assign oldest_single[i] = 1'b0;
    end
  end

  logic [GROUPS-1:0] group_slot_free;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_oldest[g]    = |oldest[4*g +: 4];
    assign group_single[g]    = |oldest_single[4*g +: 4];
    assign group_slot_free[g] = |(local_oldest[4*g +: 4] & slot_free_padded[4*g +: 4]);
  end

  // slot rule
  // The oldest request goes when its broadcast slot is free. Otherwise only a latency-1
  // request with a free slot may go, so that the oldest waits at most three cycles.
  assign oldest_slot_free = |(group_oldest & group_slot_free);
  assign grant            = oldest_slot_free ? oldest[QUEUE_DEPTH-1:0] : oldest_single[QUEUE_DEPTH-1:0];

endmodule
