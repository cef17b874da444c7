// Channel groups, line buffer port plan and tags of the beamformer
package bf_pkg;

  import rx_pkg::*;

  localparam int ADDR_W  = 10;
  localparam int ACC_W   = 22;
  localparam int DIFF_W  = KNOT_W + 1;
  localparam int PROD_W  = SAMPLE_W + APOD_W;
  localparam int SUM_W   = 33;
  localparam int POS_W   = 2;
  localparam int BANKS_W = 2;

  // per-cycle tag of the output sample whose channel sits at position pos
  typedef struct packed {
    logic               valid;
    logic               first;
    logic               last;
    logic               fill;
    logic [4:0]         zone;
    logic [BANKS_W-1:0] bank;
    logic [POS_W-1:0]   pos;
    logic               clamp;
  } bf_tag_t;

  // A group serves up to FOLD channels of one link, one channel a cycle.
  function automatic int groups_per_link(input int fold);
    return (CH_PER_LINK + fold - 1) / fold;
  endfunction

  function automatic int num_groups(input int fold);
    return NUM_LINKS * groups_per_link(fold);
  endfunction

  function automatic int group_channel(input int fold, input int g, input int p);
    int lane;
    lane = fold * (g % groups_per_link(fold)) + p;
    return (lane < CH_PER_LINK) ? CH_PER_LINK * (g / groups_per_link(fold)) + lane : -1;
  endfunction

  function automatic logic [(1 << POS_W)-1:0] group_used(input int fold, input int g);
    logic [(1 << POS_W)-1:0] used;
    used = '0;
    for (int p = 0; p < fold; p++) used[p] = group_channel(fold, g, p) >= 0;
    return used;
  endfunction

  // channel to group and position, packed tables for run-time lookup
  typedef logic [5*NUM_CH-1:0] channel_map_t;

  function automatic channel_map_t group_table(input int fold);
    channel_map_t map;
    for (int c = 0; c < NUM_CH; c++) map[5*c +: 5] = 5'(channel_group(fold, c));
    return map;
  endfunction

  function automatic channel_map_t pos_table(input int fold);
    channel_map_t map;
    for (int c = 0; c < NUM_CH; c++) map[5*c +: 5] = 5'(channel_pos(fold, c));
    return map;
  endfunction

  function automatic int channel_group(input int fold, input int c);
    return groups_per_link(fold) * (c / CH_PER_LINK) + (c % CH_PER_LINK) / fold;
  endfunction

  function automatic int channel_pos(input int fold, input int c);
    return (c % CH_PER_LINK) % fold;
  endfunction

  // Each line buffer copy is read 2 * (FOLD - 1) times a slot: both ports in
  // every cycle but the write cycle.
  function automatic int reads_per_copy(input int fold);
    return 2 * (fold - 1);
  endfunction

  function automatic int buffer_copies(input int fold);
    return (NUM_BEAMS + reads_per_copy(fold) - 1) / reads_per_copy(fold);
  endfunction

  function automatic int beam_copy(input int fold, input int b);
    return b / reads_per_copy(fold);
  endfunction

  function automatic int beam_port(input int fold, input int b);
    return (b % reads_per_copy(fold)) / (fold - 1);
  endfunction

  function automatic int beam_offset(input int fold, input int b);
    return b % (fold - 1);
  endfunction

  // beam served at (copy, port, offset), -1 if none
  function automatic int port_beam(input int fold, input int copy, input int port, input int offset);
    int b;
    b = copy * reads_per_copy(fold) + port * (fold - 1) + offset;
    return (b < NUM_BEAMS) ? b : -1;
  endfunction

  // The knot differences for interval j are fetched in slot 8j - 8 + FETCH_M
  // of the generator, cycle FETCH_H, and loaded in the last slot before it.
  function automatic int fetch_slot(input int fold);
    return 8 - (8 + fold - 1) / fold;
  endfunction

  function automatic int fetch_phase(input int fold);
    return (fold - 8 % fold) % fold + 1;
  endfunction

  // first generator slot: three slots ahead of k = -8 at FOLD = 3
  function automatic int k_start(input int fold);
    return fetch_slot(fold) - 16;
  endfunction

endpackage
