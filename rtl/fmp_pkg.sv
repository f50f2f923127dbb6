// Shared types and constants

package fmp_pkg;

  // Sizes
  localparam int KEY_BITS     = 120;
  localparam int ACTION_BITS  = 16;
  localparam int COUNT_BITS   = 11;
  localparam int CELL_BITS    = 10;
  localparam int BANKS        = 8;
  localparam int DESC_BANKS   = 4;
  localparam int SETS         = 256;
  localparam int SET_BITS     = 8;
  localparam int AGE_BITS     = 6;
  localparam int LISTS        = 4;
  localparam int LIST_BITS    = 2;
  localparam int LENGTH_BITS  = 14;
  localparam int STAGE_SLOTS  = 8;
  localparam int STAGE_BITS   = 3;
  localparam int ORDER_BITS   = 4;

  // Miss port user bits
  localparam int MISS_USER_BITS   = 149;
  localparam int USER_ACTION_LSB  = 120;
  localparam int USER_FLAG_BIT    = 136;
  localparam int USER_FIRST_BIT   = 137;
  localparam int USER_COUNT_LSB   = 138;

  // Replay port user bits
  localparam int REPLAY_USER_BITS = 137;
  localparam int REPLAY_FIRST_BIT = 136;

  // Counter events, one pulse bit each
  localparam int EVENTS                  = 13;
  localparam int EVENT_PARKED            = 0;
  localparam int EVENT_DROP_NO_CELL      = 1;
  localparam int EVENT_DROP_TOO_LONG     = 2;
  localparam int EVENT_DROP_TABLE_FULL   = 3;
  localparam int EVENT_DROP_STAGING_FULL = 4;
  localparam int EVENT_UPCALL            = 5;
  localparam int EVENT_INSTALL           = 6;
  localparam int EVENT_INSTALL_IGNORED   = 7;
  localparam int EVENT_DRAINED           = 8;
  localparam int EVENT_REPLAYED          = 9;
  localparam int EVENT_AGED_PARKED       = 10;
  localparam int EVENT_AGED_DRAINED      = 11;
  localparam int EVENT_FLAGGED           = 12;

  typedef logic [KEY_BITS-1:0]    key_t;
  typedef logic [ACTION_BITS-1:0] action_t;
  typedef logic [COUNT_BITS-1:0]  count_t;
  typedef logic [CELL_BITS-1:0]   cell_t;

  // Entry states
  typedef enum logic [2:0] {
    STATE_FREE    = 3'd0,
    STATE_PARKED  = 3'd1,
    STATE_QUEUED  = 3'd2,
    STATE_REPLAY  = 3'd3,
    STATE_DRAINED = 3'd4
  } entry_state_t;

  // Entry word, 64 bits, one per key
  typedef struct packed {
    entry_state_t         state;       // 63:61
    logic                 empty;       // 60
    logic                 marker;      // 59
    cell_t                head;        // 58:49
    cell_t                tail;        // 48:39
    logic [5:0]           tail_bytes;  // 38:33, 0 stands for 64
    action_t              action;      // 32:17
    count_t               count;       // 16:6
    logic [AGE_BITS-1:0]  age;         // 5:0
  } entry_t;

  // Descriptor word, 32 bits, one per cell
  typedef struct packed {
    logic [14:0] spare;                // 31:17, written as zero
    logic        eop;                  // 16
    logic [5:0]  bytes;                // 15:10, 0 stands for 64
    cell_t       next;                 // 9:0
  } descriptor_t;

  // Entry location: a way and set of the table, or a CAM index
  typedef struct packed {
    logic                in_cam;
    logic                way;
    logic [SET_BITS-1:0] index;
  } location_t;

  // Lookup request from the miss receiver, issued at a packet's last beat
  typedef struct packed {
    key_t               key;
    action_t            action;
    logic               flagged;
    count_t             count;
    logic               marker;        // zero-length flagged packet, no cells
    logic               dropped;       // cut short by the receiver, cells go back
    cell_t              first_cell;
    cell_t              second_cell;   // valid when length > 64
    cell_t              last_cell;
    logic [5:0]         last_bytes;
    logic [LENGTH_BITS-1:0] length;
    logic [ORDER_BITS-1:0]  installs_before;  // installs taken before the last beat, modulo 16
  } lookup_request_t;

  // Upcall job from the lookup write stage
  typedef struct packed {
    logic [STAGE_BITS-1:0]  slot;
    key_t                   key;
    logic [LENGTH_BITS-1:0] length;
    cell_t                  first_cell;
    cell_t                  second_cell;
  } upcall_job_t;

  // Round start from the lookup write stage to the replay engine
  typedef struct packed {
    logic [LIST_BITS-1:0] list;
    location_t            location;
    key_t                 key;
    action_t              action;
    logic                 empty;
    cell_t                head;
    cell_t                tail;
  } round_start_t;

  // Two set hashes of a key
  function automatic logic [SET_BITS-1:0] hash_way0(key_t key);
    logic [7:0] folded;
    folded = '0;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      folded ^= key[8*i +: 8];
    end
    return folded;
  endfunction

  function automatic logic [SET_BITS-1:0] hash_way1(key_t key);
    logic [7:0] folded;
    logic [15:0] doubled;
    folded = '0;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      doubled = {key[8*i +: 8], key[8*i +: 8]};
      folded ^= doubled[8 - ((i % 7) + 1) +: 8];
    end
    return folded;
  endfunction

endpackage
