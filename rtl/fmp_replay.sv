// Replay engine

module fmp_replay
  import fmp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        init_done,
  input  logic                        test_mode,

  input  logic                        install_valid,
  output logic                        install_ready,
  input  key_t                        install_key,
  input  action_t                     install_action,

  output logic                        install_request_valid,
  input  logic                        install_request_ready,
  output key_t                        install_request_key,
  output action_t                     install_request_action,
  output logic [ORDER_BITS-1:0]       installs_taken,

  output logic                        free_list_valid,
  output logic [LIST_BITS-1:0]        free_list,
  input  logic                        round_start_valid,
  input  round_start_t                round_start,

  input  logic                        append_valid,
  input  location_t                   append_location,
  input  cell_t                       append_first,
  input  cell_t                       append_last,

  output logic                        close_valid,
  input  logic                        close_ready,
  output logic [LIST_BITS-1:0]        close_list,
  output location_t                   close_location,
  output logic                        close_last_valid,
  output cell_t                       close_last_cell,
  input  logic                        close_done_valid,
  input  logic [LIST_BITS-1:0]        close_done_list,
  input  logic                        close_ok,
  input  action_t                     close_action,
  input  count_t                      close_count,

  output logic                        desc_read_valid,
  output cell_t                       desc_read_cell,
  input  logic                        desc_read_grant,
  input  descriptor_t                 desc_read_data,
  output logic                        free_cell_valid,
  output cell_t                       free_cell,
  output logic [BANKS-1:0]            reader_banks,
  input  logic [BANKS-1:0]            park_banks,
  input  logic [DESC_BANKS-1:0]       desc_busy,

  output logic                        read_valid,
  output logic [2:0]                  read_bank,
  output logic [7:0]                  read_row,
  input  logic                        read_grant,
  input  logic [255:0]                bank_read_data [BANKS],
  input  logic                        read_forward,
  input  logic [255:0]                forward_data,

  output logic                        replay_tvalid,
  input  logic                        replay_tready,
  output logic [255:0]                replay_tdata,
  output logic [31:0]                 replay_tkeep,
  output logic                        replay_tlast,
  output logic [REPLAY_USER_BITS-1:0] replay_tuser,

  output logic                        drained_valid,
  input  logic                        drained_ready,
  output key_t                        drained_key,
  output action_t                     drained_action,
  output count_t                      drained_count,

  output logic                        installed,
  output logic                        drained,
  output logic                        replayed
);

  localparam int INSTALL_DEPTH = 4;
  localparam int QUEUE_DEPTH   = 4;
  localparam int FREE_DEPTH    = 8;
  localparam int DRAINED_DEPTH = 2;
  localparam int STAGE_DEPTH   = 2;

  // Port bits in pin order, and how many of them each copy of the read pointer selects
  localparam int PORT_BITS     = 1 + 32 + REPLAY_USER_BITS + 256;
  localparam int SELECT_GROUP  = 16;
  localparam int SELECT_COPIES = (PORT_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  // New cells are read only while fewer frees than this wait, which bounds the free queue
  localparam int FREE_LIMIT    = 4;

  typedef enum logic [1:0] {
    LIST_IDLE  = 2'd0,
    LIST_RUN   = 2'd1,
    LIST_DRAIN = 2'd2
  } list_state_t;

  typedef enum logic [1:0] {
    READ_ISSUE  = 2'd0,
    READ_SECOND = 2'd1,
    READ_RETRY  = 2'd2,
    READ_CHASE  = 2'd3
  } read_state_t;

  typedef struct packed {
    key_t    key;
    action_t action;
    count_t  count;
  } drained_message_t;

  // Keep mask of a last beat with count bytes, zero standing for 32
  function automatic logic [31:0] keep_mask(logic [4:0] count);
    logic [31:0] mask;
    mask = '1;
    if (count != '0) begin
      mask = (32'd1 << count) - 32'd1;
    end
    return mask;
  endfunction

  // Lowest set bit, one-hot
  function automatic logic [LISTS-1:0] lowest(logic [LISTS-1:0] bits);
    return bits & (~bits + LISTS'(1));
  endfunction

  // Index of a one-hot list vector
  function automatic logic [LIST_BITS-1:0] index_of(logic [LISTS-1:0] bits);
    logic [LIST_BITS-1:0] index;
    index = '0;
    for (int list = 0; list < LISTS; list++) begin
      if (bits[list]) begin
        index = LIST_BITS'(list);
      end
    end
    return index;
  endfunction

  // Install queue
  key_t       install_keys    [INSTALL_DEPTH];
  action_t    install_actions [INSTALL_DEPTH];
  logic [1:0] install_write;
  logic [1:0] install_read;
  logic [2:0] install_count;
  logic [2:0] install_count_new;
  logic       install_open;
  logic       install_open_new;
  logic [1:0] install_write_new;
  logic [INSTALL_DEPTH-1:0] install_gate;
  logic       install_push;
  logic       install_pop;

  assign install_ready          = install_open;
  assign install_push           = install_valid && install_ready;
  assign install_request_valid  = install_count != '0;
  assign install_request_key    = install_keys[install_read];
  assign install_request_action = install_actions[install_read];
  assign install_pop            = install_request_valid && install_request_ready;

  assign install_write_new = install_write + 2'(install_push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_write <= '0;
      install_read  <= '0;
      install_count <= '0;
    end else begin
      install_write <= install_write_new;
      if (install_pop) begin
        install_read <= install_read + 2'd1;
      end
      install_count <= install_count_new;
    end
  end

  // Count the installs taken, so that each miss can tell the installs taken before its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      installs_taken <= '0;
    end else if (install_push) begin
      installs_taken <= installs_taken + 1'b1;
    end
  end

  // Register the port's ready from the next count, so that it falls with the port's reset
  assign install_count_new = install_count + 3'(install_push) - 3'(install_pop);
  assign install_open_new  = port_rst_n && init_done && install_count_new != 3'(INSTALL_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_open <= 1'b0;
    end else begin
      install_open <= install_open_new;
    end
  end

  // Open the clock of the entry that the next install would take, one cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_gate <= '0;
    end else begin
      for (int entry = 0; entry < INSTALL_DEPTH; entry++) begin
        install_gate[entry] <= install_open_new && install_write_new == 2'(entry);
      end
    end
  end

  // Write each install entry through its own gated clock. The gate opens whenever the entry could
  // take an install, and install_valid only selects the hold multiplexer, because a port input
  // cannot reach a gate enable in time.
  for (genvar entry = 0; entry < INSTALL_DEPTH; entry++) begin : g_install
    logic    entry_clk;
    key_t    entry_key;
    action_t entry_action;

    fmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (install_gate[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (install_valid && install_gate[entry]) begin
        entry_key    <= install_key;
        entry_action <= install_action;
      end
    end

    assign install_keys[entry]    = entry_key;
    assign install_actions[entry] = entry_action;
  end

  // List registers; next_tail and next_link say whether the next cell is the tail or the link cell
  list_state_t      list_state          [LISTS];
  location_t        list_location       [LISTS];
  key_t             list_key            [LISTS];
  action_t          list_action         [LISTS];
  cell_t            list_next           [LISTS];
  logic [LISTS-1:0] list_next_valid;
  logic [LISTS-1:0] list_next_tail;
  logic [LISTS-1:0] list_next_link;
  cell_t            list_tail           [LISTS];
  logic [LISTS-1:0] list_tail_read;
  logic [LISTS-1:0] list_tail_held;
  logic [LISTS-1:0] list_empty;
  logic [LISTS-1:0] list_link_valid;
  cell_t            list_link_cell      [LISTS];
  cell_t            list_link_next      [LISTS];
  logic [LISTS-1:0] list_close_busy;
  logic [LISTS-1:0] list_close_blocked;
  logic [LISTS-1:0] list_deferred;
  cell_t            list_deferred_cell  [LISTS];
  logic [LISTS-1:0] list_appended;
  logic [3:0]       list_pending        [LISTS];
  action_t          list_drained_action [LISTS];
  count_t           list_drained_count  [LISTS];

  // List events of this cycle
  logic [LISTS-1:0] list_running;
  logic [LISTS-1:0] list_idle;
  logic [LISTS-1:0] candidates;
  logic [LISTS-1:0] round_here;
  logic [LISTS-1:0] append_here;
  logic [LISTS-1:0] close_here;
  logic [LISTS-1:0] beat_here;
  logic [LISTS-1:0] sent_here;
  logic [LISTS-1:0] tail_read_now;
  logic [LISTS-1:0] chase_here;
  logic [LISTS-1:0] want_close;
  logic [LISTS-1:0] close_posted;
  logic [LISTS-1:0] named_held;
  logic [LISTS-1:0] drain_here;

  // Read engine
  read_state_t          read_state;
  logic [LISTS-1:0]     read_list;
  logic [LIST_BITS-1:0] read_index;
  cell_t                read_cell;
  logic                 read_was_tail;
  logic                 read_is_tail;
  logic                 read_link_hit;
  cell_t                read_link_next;
  logic                 read_middle;
  logic [LISTS-1:0]     priority_mask;

  // Registered descriptor of the cell being read, and the chase taken from it
  logic                 desc_fresh;
  logic [4:0]           desc_bytes;
  logic                 desc_eop;
  logic                 desc_long;
  logic                 desc_short_last;
  cell_t                chase_next;
  logic                 chase_tail;
  logic                 chase_link;

  // Issue decisions made in the previous cycle
  logic [LISTS-1:0]     pick;
  logic                 use_chase;
  logic                 forced;

  // Issue decisions of this cycle
  logic                 in_issue;
  logic                 in_chase;
  logic                 in_second;
  logic [LIST_BITS-1:0] pick_index;
  logic                 pick_valid;
  cell_t                picked_cell;
  cell_t                issue_cell;
  logic                 issue_tail;
  logic                 issue_link;
  logic [LISTS-1:0]     issued;
  logic                 queue_room;
  logic                 free_room;
  logic                 first_issue;
  logic                 second_issue;
  logic                 first_granted;
  logic                 second_granted;
  logic                 cell_done;

  // Issue decisions for the next cycle
  logic                 arriving_long;
  cell_t                arriving_next;
  logic [LISTS-1:0]     precandidates;
  cell_t                waiting_cell [LISTS];
  logic [LISTS-1:0]     bank_blocked;
  logic [LISTS-1:0]     desc_blocked;
  logic [LISTS-1:0]     bank_clear;
  logic [LISTS-1:0]     clear;
  logic [LISTS-1:0]     choice;
  logic [LISTS-1:0]     masked;
  logic [LISTS-1:0]     round_robin;
  logic [LISTS-1:0]     round_pick;
  logic                 forced_new;
  logic                 chase_possible;
  logic                 chase_instead;
  logic                 use_chase_new;
  logic [LISTS-1:0]     pick_new;

  // Read return and output queue
  logic                   return_valid;
  logic [2:0]             return_bank;
  logic [LIST_BITS-1:0]   return_list;
  logic                   return_second;
  logic                   return_first;
  logic                   return_keep_beat;
  logic                   frame_valid;
  logic [1:0]             frame_slot;
  logic [31:0]            frame_keep;
  logic [31:0]            second_keep;
  logic [255:0]           queue_data  [QUEUE_DEPTH];
  logic [31:0]            queue_keep  [QUEUE_DEPTH];
  logic                   queue_last  [QUEUE_DEPTH];
  logic                   queue_first [QUEUE_DEPTH];
  logic [LIST_BITS-1:0]   queue_list  [QUEUE_DEPTH];
  logic [1:0]             queue_write;
  logic [1:0]             queue_write_new;
  logic [1:0]             queue_read;
  logic [2:0]             queue_count;
  logic [2:0]             queue_count_new;
  logic                   queue_present;
  logic                   keep_beat_new;
  logic [QUEUE_DEPTH-1:0] queue_load;

  // Output stage of two entries, the port showing the entry that the read pointer selects
  logic                        port_valid;
  logic                        stage_full;
  logic                        entry_write;
  logic [SELECT_COPIES-1:0]    port_select;
  logic [PORT_BITS-1:0]        entry_words [STAGE_DEPTH];
  logic [LIST_BITS-1:0]        entry_lists [STAGE_DEPTH];
  logic [PORT_BITS-1:0]        port_word;
  logic                        feed;
  logic                        source_present;
  logic                        head_framing;
  logic [31:0]                 head_keep;
  logic                        head_last;
  logic                        head_first;
  logic [LIST_BITS-1:0]        head_list;
  logic                        sent_valid;
  logic [LIST_BITS-1:0]        sent_list;
  logic                        sent_last;

  // Free queue, fed through one register per source
  cell_t                  free_cells [FREE_DEPTH];
  logic [2:0]             free_write;
  logic [2:0]             free_read;
  logic [3:0]             free_count;
  logic [3:0]             free_count_new;
  logic                   free_from_cell;
  logic                   free_from_append;
  logic                   free_from_close;
  logic [LIST_BITS-1:0]   append_list;
  logic                   freed_cell_valid;
  logic                   freed_append_valid;
  logic                   freed_close_valid;
  cell_t                  freed_cell;
  cell_t                  freed_append;
  cell_t                  freed_close;
  logic [2:0]             free_slot_append;
  logic [2:0]             free_slot_close;

  // Close requests and drained messages
  logic                   close_found;
  logic [LIST_BITS-1:0]   close_pick;
  logic                   close_post;
  logic [LIST_BITS-1:0]   drain_order [LISTS];
  logic [LIST_BITS-1:0]   drain_order_write;
  logic [LIST_BITS-1:0]   drain_order_read;
  logic [LIST_BITS:0]     drain_order_count;
  logic [LIST_BITS:0]     drain_order_count_new;
  logic                   drain_found;
  logic [LIST_BITS-1:0]   drain_pick;
  logic                   drain_push;
  logic                   drained_pop;
  logic [1:0]             drained_queue_count;
  logic [1:0]             drained_queue_count_new;
  logic                   drained_present;
  logic                   drained_write;
  logic                   drained_write_new;
  logic [DRAINED_DEPTH-1:0] drained_gate;
  logic                   drained_read;
  drained_message_t       drain_message;
  drained_message_t       drained_entries [DRAINED_DEPTH];

  // Decode list events
  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      list_running[list] = list_state[list] == LIST_RUN;
      list_idle[list]    = list_state[list] == LIST_IDLE;
      candidates[list]   = list_running[list] && list_next_valid[list];
      round_here[list]   = round_start_valid && round_start.list == LIST_BITS'(list);
      append_here[list]  = append_valid && list_running[list] && list_location[list] == append_location;
      close_here[list]   = close_done_valid && close_done_list == LIST_BITS'(list);
      beat_here[list]    = return_keep_beat && return_list == LIST_BITS'(list);
      sent_here[list]    = sent_valid && sent_list == LIST_BITS'(list);
      chase_here[list]   = desc_fresh && !read_was_tail && read_list[list];
      want_close[list]   = list_running[list] && !list_close_busy[list] && !list_close_blocked[list]
                           && !list_next_valid[list] && (list_empty[list] || list_tail_held[list]);
      drain_here[list]   = drain_push && drain_pick == LIST_BITS'(list);
    end
  end

  // Decode the arriving descriptor: a long cell has a second beat, a short last cell ends on its first
  assign arriving_long = desc_read_data.bytes == '0
                         || (desc_read_data.bytes[5] && desc_read_data.bytes[4:0] != '0);

  // Issue from the decisions registered in the previous cycle: the list, and whether the next cell
  // comes from the chase of the registered descriptor
  assign in_issue   = read_state == READ_ISSUE;
  assign in_chase   = read_state == READ_CHASE;
  assign in_second  = read_state == READ_SECOND || read_state == READ_RETRY;
  assign read_list  = LISTS'(1) << read_index;
  assign pick_index = index_of(pick);
  assign pick_valid = use_chase || (pick & candidates) != '0;

  always_comb begin
    picked_cell = '0;
    for (int list = 0; list < LISTS; list++) begin
      picked_cell = picked_cell | (pick[list] ? list_next[list] : '0);
    end
  end

  assign issue_cell = use_chase ? chase_next : picked_cell;
  assign issue_tail = use_chase ? chase_tail : (pick & list_next_tail) != '0;
  assign issue_link = use_chase ? chase_link : (pick & list_next_link) != '0;

  // Judge room for the next cycle from this cycle's counts, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_room <= 1'b0;
      free_room  <= 1'b0;
    end else begin
      queue_room <= queue_count_new + 3'(first_granted || second_granted) < 3'(QUEUE_DEPTH);
      free_room  <= free_count_new < 4'(FREE_LIMIT);
    end
  end

  // Issue the first beat with the descriptor; the second beat is read before its length is known
  assign first_issue  = (in_issue || in_chase) && pick_valid && queue_room && free_room;
  assign second_issue = (read_state == READ_SECOND || (read_state == READ_RETRY && desc_long)) && queue_room;

  assign read_valid      = first_issue || second_issue;
  assign read_bank       = in_second ? read_cell[9:7] : issue_cell[9:7];
  assign read_row        = in_second ? {read_cell[6:0], 1'b1} : {issue_cell[6:0], 1'b0};
  assign desc_read_valid = first_issue;
  assign desc_read_cell  = issue_cell;
  assign first_granted   = first_issue && read_grant && desc_read_grant;
  assign second_granted  = second_issue && read_grant;

  // Finish the cell once its second beat is read or known to be absent
  assign cell_done = in_chase || (read_state == READ_RETRY && (!desc_long || second_granted));

  // Note the list whose next cell is taken, and a tail cell read in this cycle
  assign issued        = first_granted ? pick : '0;
  assign tail_read_now = list_tail_read | (issue_tail ? issued : '0);

  // Decide the next issue from registers. After the second beat the chase waits in the next cycle:
  // a packet that goes on keeps its list, and the chase stands in when no other list waits. A round
  // that starts in this cycle comes after the waiting lists, and a list that an append restarts
  // waits one cycle more. Round robin is by packet.
  always_comb begin
    precandidates = candidates;
    if (desc_fresh && !read_was_tail) begin
      precandidates = precandidates | read_list;
    end

    // Pass over a list whose next cell sits in the bank that the park writer takes in the next
    // cycle, then one whose descriptor bank is likely draining writes, while another list can go
    // instead. Such a cell was often found too late for the allocator to avoid, and its read would
    // be refused and cost a replay beat.
    for (int list = 0; list < LISTS; list++) begin
      waiting_cell[list] = desc_fresh && read_list[list] ? chase_next : list_next[list];
      bank_blocked[list] = park_banks[waiting_cell[list][9:7]];
      desc_blocked[list] = desc_busy[waiting_cell[list][9:8]];
    end
    bank_clear = precandidates & ~bank_blocked;
    clear      = bank_clear & ~desc_blocked;
    if (clear != '0) begin
      choice = clear;
    end else if (bank_clear != '0) begin
      choice = bank_clear;
    end else begin
      choice = precandidates;
    end

    masked         = choice & priority_mask;
    round_robin    = masked != '0 ? lowest(masked) : lowest(choice);
    round_pick     = round_here & {LISTS{!round_start.empty}};
    chase_possible = read_state == READ_SECOND && !read_was_tail;
    if (read_state == READ_SECOND) begin
      forced_new = !desc_read_data.eop;
    end else if (cell_done) begin
      forced_new = !desc_eop;
    end else begin
      forced_new = read_middle;
    end

    // Go on with the chase rather than read a cell that the park writer is sure to take the bank of
    chase_instead = chase_possible && round_pick == '0 && bank_clear == '0;
    use_chase_new = chase_possible && (forced_new || chase_instead || (round_robin == '0 && round_pick == '0));
    if (forced_new || chase_instead) begin
      pick_new = read_list;
    end else if (round_robin != '0) begin
      pick_new = round_robin;
    end else if (round_pick != '0) begin
      pick_new = round_pick;
    end else begin
      pick_new = chase_possible ? read_list : '0;
    end
  end

  // Take the chase from the descriptor as it arrives, so that the next cycle issues from registers
  assign arriving_next = read_link_hit ? read_link_next : desc_read_data.next;

  // Match the registered chase against the tail and the link, beside the grant
  assign chase_tail = chase_next == list_tail[read_index];
  assign chase_link = list_link_valid[read_index] && chase_next == list_link_cell[read_index];

  // Advance the read engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state    <= READ_ISSUE;
      read_index    <= '0;
      read_middle   <= 1'b0;
      desc_fresh    <= 1'b0;
      priority_mask <= '1;
      pick          <= '0;
      use_chase     <= 1'b0;
      forced        <= 1'b0;
    end else begin
      case (read_state)
        READ_ISSUE:  read_state <= first_granted ? READ_SECOND : READ_ISSUE;
        READ_SECOND: read_state <= second_granted ? READ_CHASE : READ_RETRY;
        READ_RETRY:  read_state <= cell_done ? READ_ISSUE : READ_RETRY;
        default:     read_state <= first_granted ? READ_SECOND : READ_ISSUE;
      endcase
      if (first_issue) begin
        read_index <= pick_index;
      end
      if (cell_done) begin
        read_middle <= !desc_eop;
      end
      desc_fresh <= read_state == READ_SECOND;
      if (first_granted && !forced) begin
        priority_mask <= {pick[2] | pick[1] | pick[0], pick[1] | pick[0], pick[0], 1'b0};
      end
      pick      <= pick_new;
      use_chase <= use_chase_new;
      forced    <= forced_new;
    end
  end

  // Capture the issue, the link and the descriptor; an issue that is not granted is issued again
  always_ff @(posedge clk) begin
    if (first_issue) begin
      read_cell      <= issue_cell;
      read_was_tail  <= issue_tail;
      read_is_tail   <= issue_tail && !append_here[pick_index];
      read_link_hit  <= issue_link;
      read_link_next <= list_link_next[pick_index];
    end else if (append_here[read_index]) begin
      read_is_tail <= 1'b0;
    end
    if (read_state == READ_SECOND) begin
      desc_bytes      <= desc_read_data.bytes[4:0];
      desc_eop        <= desc_read_data.eop;
      desc_long       <= arriving_long;
      desc_short_last <= desc_read_data.eop && !arriving_long;
      chase_next      <= arriving_next;
    end
  end

  // Update list control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int list = 0; list < LISTS; list++) begin
        list_state[list]   <= LIST_IDLE;
        list_pending[list] <= '0;
      end
      list_next_valid    <= '0;
      list_tail_read     <= '0;
      list_tail_held     <= '0;
      list_empty         <= '0;
      list_link_valid    <= '0;
      list_close_busy    <= '0;
      list_close_blocked <= '0;
      list_deferred      <= '0;
      list_appended      <= '0;
    end else begin
      for (int list = 0; list < LISTS; list++) begin
        // Count beats in the output path and not yet sent
        list_pending[list] <= list_pending[list] + 4'(beat_here[list]) - 4'(sent_here[list]);

        // Step the round
        if (round_here[list]) begin
          list_state[list] <= LIST_RUN;
        end else if (close_here[list] && close_ok) begin
          list_state[list] <= LIST_DRAIN;
        end else if (drain_here[list]) begin
          list_state[list] <= LIST_IDLE;
        end

        // Track the next cell: a round head, an append after the tail was read, or the chase
        if (round_here[list]) begin
          list_next_valid[list] <= !round_start.empty;
        end else if (append_here[list] && tail_read_now[list]) begin
          list_next_valid[list] <= 1'b1;
        end else if (chase_here[list] && !(issued[list] && use_chase)) begin
          list_next_valid[list] <= 1'b1;
        end else if (issued[list]) begin
          list_next_valid[list] <= 1'b0;
        end

        // Note that the tail cell has been read
        if (round_here[list]) begin
          list_tail_read[list] <= round_start.empty;
        end else if (append_here[list]) begin
          list_tail_read[list] <= 1'b0;
        end else begin
          list_tail_read[list] <= tail_read_now[list];
        end

        // Hold the tail cell once read, until an append or the close frees it
        if (round_here[list] || append_here[list] || (close_here[list] && close_ok)) begin
          list_tail_held[list] <= 1'b0;
        end else if (cell_done && read_is_tail && read_list[list]) begin
          list_tail_held[list] <= 1'b1;
        end

        // Track an empty round
        if (round_here[list]) begin
          list_empty[list] <= round_start.empty;
        end else if (append_here[list]) begin
          list_empty[list] <= 1'b0;
        end

        // Keep the link of an append made before the chase reached the old tail
        if (round_here[list]) begin
          list_link_valid[list] <= 1'b0;
        end else if (append_here[list] && !tail_read_now[list]) begin
          list_link_valid[list] <= 1'b1;
        end else if (issued[list] && issue_link) begin
          list_link_valid[list] <= 1'b0;
        end

        // Track the close request
        if (round_here[list] || close_here[list]) begin
          list_close_busy[list] <= 1'b0;
        end else if (close_post && close_pick == LIST_BITS'(list)) begin
          list_close_busy[list] <= 1'b1;
        end

        // Keep the cell named by an outstanding close until its answer, so that the cell cannot
        // be taken again and linked as the tail before the close is judged
        if (close_here[list] || round_here[list]) begin
          list_deferred[list] <= 1'b0;
        end else if (append_here[list] && named_held[list]) begin
          list_deferred[list] <= 1'b1;
        end

        // Wait for the append that made a close fail unless it has already come
        if (round_here[list] || append_here[list]) begin
          list_close_blocked[list] <= 1'b0;
        end else if (close_here[list] && !close_ok) begin
          list_close_blocked[list] <= !list_appended[list];
        end

        // Note appends since the close request
        if (round_here[list]) begin
          list_appended[list] <= 1'b0;
        end else if (append_here[list]) begin
          list_appended[list] <= 1'b1;
        end else if (close_post && close_pick == LIST_BITS'(list)) begin
          list_appended[list] <= 1'b0;
        end
      end
    end
  end

  // Update list data; a chase value consumed in the same cycle is written but left invalid
  always_ff @(posedge clk) begin
    for (int list = 0; list < LISTS; list++) begin
      if (round_here[list]) begin
        list_next[list]      <= round_start.head;
        list_next_tail[list] <= round_start.head == round_start.tail;
        list_next_link[list] <= 1'b0;
      end else if (append_here[list] && tail_read_now[list]) begin
        list_next[list]      <= append_first;
        list_next_tail[list] <= append_first == append_last;
        list_next_link[list] <= 1'b0;
      end else if (append_here[list]) begin
        if (chase_here[list]) begin
          list_next[list]      <= chase_next;
          list_next_link[list] <= chase_tail;
        end else begin
          list_next_link[list] <= list_next_tail[list];
        end
        list_next_tail[list] <= 1'b0;
      end else if (chase_here[list]) begin
        list_next[list]      <= chase_next;
        list_next_tail[list] <= chase_tail;
        list_next_link[list] <= chase_link;
      end

      // Load the round and move the tail on appends
      if (round_here[list]) begin
        list_location[list] <= round_start.location;
        list_key[list]      <= round_start.key;
        list_action[list]   <= round_start.action;
        list_tail[list]     <= round_start.tail;
      end else if (append_here[list]) begin
        list_tail[list] <= append_last;
      end

      // Link the old tail to the appended packet
      if (append_here[list] && !tail_read_now[list]) begin
        list_link_cell[list] <= list_tail[list];
        list_link_next[list] <= append_first;
      end

      // Keep the drained message fields
      if (close_here[list]) begin
        list_drained_action[list] <= close_action;
        list_drained_count[list]  <= close_count;
      end
    end
  end

  // Announce the banks that may be read in the next cycle: the cell being read, the next cell of
  // every list, a round's head and the chase, taken from the descriptor as it arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_banks <= '0;
    end else begin
      logic [BANKS-1:0] banks;
      banks = '0;
      if (first_granted) begin
        banks[issue_cell[9:7]] = 1'b1;
      end
      if (in_second && !cell_done && !(read_state == READ_SECOND && second_granted)) begin
        banks[read_cell[9:7]] = 1'b1;
      end
      if (read_state == READ_SECOND && second_granted && !read_was_tail) begin
        banks[arriving_next[9:7]] = 1'b1;
      end
      if (desc_fresh && !(first_granted && use_chase)) begin
        banks[chase_next[9:7]] = 1'b1;
      end
      for (int list = 0; list < LISTS; list++) begin
        if (list_next_valid[list]) begin
          banks[list_next[list][9:7]] = 1'b1;
        end
      end
      if (round_start_valid && !round_start.empty) begin
        banks[round_start.head[9:7]] = 1'b1;
      end
      reader_banks <= banks;
    end
  end

  // Track the read in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      frame_valid  <= 1'b0;
    end else begin
      return_valid <= first_granted || second_granted;
      frame_valid  <= return_valid && !return_second;
    end
  end

  always_ff @(posedge clk) begin
    return_bank   <= read_bank;
    return_list   <= in_second ? read_index : pick_index;
    return_second <= in_second;
    return_first  <= !forced;
    frame_slot    <= queue_write;
  end

  // Keep a second beat only when the registered descriptor says the cell is long
  assign return_keep_beat = return_valid && (!return_second || desc_long);

  // Decide the kept beat of the next cycle from this cycle's grants and descriptor, so that each
  // queue entry's clock gate is enabled straight from a register
  assign keep_beat_new   = first_granted
                           || (second_granted && (read_state == READ_SECOND ? arriving_long : desc_long));
  assign queue_write_new = queue_write + 2'(return_keep_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_load <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_load[entry] <= keep_beat_new && queue_write_new == 2'(entry);
      end
    end
  end

  // Frame beats from the registered descriptor: a first beat one cycle after its data, a second
  // beat with its data
  assign frame_keep  = desc_short_last ? keep_mask(desc_bytes) : '1;
  assign second_keep = desc_eop ? keep_mask(desc_bytes) : '1;

  // Write the output queue through one gated clock per entry, so bank data sees one multiplexer
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                 entry_clk;
    logic [255:0]         entry_data;
    logic [31:0]          entry_keep;
    logic                 entry_last;
    logic                 entry_first;
    logic [LIST_BITS-1:0] entry_list;

    fmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= read_forward ? forward_data : bank_read_data[return_bank];
      entry_first <= return_first && !return_second;
      entry_list  <= return_list;
    end

    always_ff @(posedge clk) begin
      if (frame_valid && frame_slot == 2'(entry)) begin
        entry_keep <= frame_keep;
        entry_last <= desc_short_last;
      end else if (queue_load[entry] && return_second) begin
        entry_keep <= second_keep;
        entry_last <= desc_eop;
      end
    end

    assign queue_data[entry]  = entry_data;
    assign queue_keep[entry]  = entry_keep;
    assign queue_last[entry]  = entry_last;
    assign queue_first[entry] = entry_first;
    assign queue_list[entry]  = entry_list;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write_new;
      if (feed) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count_new;
    end
  end

  // Register the queue's occupancy as one bit for the port stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_present <= 1'b0;
    end else begin
      queue_present <= queue_count_new != '0;
    end
  end

  // Move the queue head into the free entry of the output stage. A first beat written in the
  // previous cycle is framed in this one and may leave at once.
  assign feed            = queue_present && !stage_full;
  assign queue_count_new = queue_count + 3'(return_keep_beat) - 3'(feed);
  assign source_present  = stage_full || queue_present;
  assign head_framing    = frame_valid && frame_slot == queue_read;
  assign head_keep       = head_framing ? frame_keep : queue_keep[queue_read];
  assign head_last       = head_framing ? desc_short_last : queue_last[queue_read];
  assign head_first      = queue_first[queue_read];
  assign head_list       = queue_list[queue_read];

  // Write each entry through its own gated clock whenever it is the free entry and a beat waits.
  // No entry loads on replay_tready, which arrives too late for a wide register's load. The key
  // and action are taken as the beat enters the stage, since a list cannot start a new round
  // while any of its beats is pending.
  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_stage
    logic                        entry_clk;
    logic [255:0]                entry_data;
    logic [31:0]                 entry_keep;
    logic                        entry_last;
    logic [REPLAY_USER_BITS-1:0] entry_user;
    logic [LIST_BITS-1:0]        entry_list;

    fmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (feed && entry_write == 1'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= queue_data[queue_read];
      entry_keep <= head_keep;
      entry_last <= head_last;
      entry_user <= {head_first, list_action[head_list], list_key[head_list]};
      entry_list <= head_list;
    end

    assign entry_words[entry] = {entry_data, entry_user, entry_keep, entry_last};
    assign entry_lists[entry] = entry_list;
  end

  // Step the stage. The read pointer moves whenever the port takes a new beat, and the write
  // pointer starts at the other entry; both entries hold beats only while stage_full is set.
  // Each copy of the read pointer toggles from its own output, so synthesis keeps every copy.
  // Build the next state of each register that takes replay_tready from registers alone, for
  // either value of the ready and with the reset folded in. The ready arrives with a third of
  // the cycle left, and in this form it passes at most two gates on its way to each register.
  (* keep *) logic [SELECT_COPIES-1:0] select_when_ready;
  (* keep *) logic [SELECT_COPIES-1:0] select_when_held;
  (* keep *) logic                     valid_when_ready;
  (* keep *) logic                     valid_when_held;
  (* keep *) logic                     full_when_held;
  (* keep *) logic                     sent_when_ready;

  assign select_when_ready = rst_n ? port_select ^ {SELECT_COPIES{source_present}} : '0;
  assign select_when_held  = rst_n ? port_select ^ {SELECT_COPIES{source_present && !port_valid}} : '0;
  assign valid_when_ready  = rst_n && port_rst_n && source_present;
  assign valid_when_held   = rst_n && port_rst_n && (port_valid || source_present);
  assign full_when_held    = rst_n && (stage_full || feed && port_valid);
  assign sent_when_ready   = rst_n && port_valid;

  always_ff @(posedge clk) begin
    port_valid  <= replay_tready ? valid_when_ready : valid_when_held;
    stage_full  <= !replay_tready && full_when_held;
    port_select <= replay_tready ? select_when_ready : select_when_held;
    sent_valid  <= replay_tready && sent_when_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write <= 1'b1;
    end else begin
      entry_write <= entry_write ^ feed;
    end
  end

  // Drive each group of port bits from its own copy of the read pointer, one multiplexer per bit
  always_comb begin
    for (int index = 0; index < PORT_BITS; index++) begin
      port_word[index] = port_select[index / SELECT_GROUP] ? entry_words[1][index] : entry_words[0][index];
    end
  end

  always_ff @(posedge clk) begin
    sent_list <= port_select[0] ? entry_lists[1] : entry_lists[0];
    sent_last <= replay_tlast;
  end

  assign replay_tvalid = port_valid;
  assign {replay_tdata, replay_tuser, replay_tkeep, replay_tlast} = port_word;
  assign replayed      = sent_valid && sent_last;

  // Free cells: a cell once its reads are granted, a held tail cell when an append or the close
  // moves past it. Each source is registered before the queue takes it.
  always_comb begin
    append_list = '0;
    for (int list = 0; list < LISTS; list++) begin
      if (append_here[list]) begin
        append_list = LIST_BITS'(list);
      end
    end
  end

  // Find the lists whose held tail is named by a close. A close posted in this cycle counts,
  // because its busy bit is still 0, and a tail held after the named cell was kept does not.
  always_comb begin
    for (int list = 0; list < LISTS; list++) begin
      close_posted[list] = close_post && close_pick == LIST_BITS'(list);
      named_held[list]   = list_tail_held[list] && (list_close_busy[list] || close_posted[list])
                           && !list_deferred[list];
    end
  end

  assign free_from_cell   = cell_done && !(read_is_tail && !append_here[read_index]);
  assign free_from_append = (append_here & list_tail_held & ~named_held) != '0;
  assign free_from_close  = close_done_valid
                            && ((close_ok && list_tail_held[close_done_list]) || list_deferred[close_done_list]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_cell_valid   <= 1'b0;
      freed_append_valid <= 1'b0;
      freed_close_valid  <= 1'b0;
    end else begin
      freed_cell_valid   <= free_from_cell;
      freed_append_valid <= free_from_append;
      freed_close_valid  <= free_from_close;
    end
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < LISTS; list++) begin
      if (append_here[list] && named_held[list]) begin
        list_deferred_cell[list] <= list_tail[list];
      end
    end
  end

  always_ff @(posedge clk) begin
    freed_cell   <= read_cell;
    freed_append <= list_tail[append_list];
    freed_close  <= list_deferred[close_done_list] ? list_deferred_cell[close_done_list] : list_tail[close_done_list];
  end

  assign free_slot_append = free_write + 3'(freed_cell_valid);
  assign free_slot_close  = free_slot_append + 3'(freed_append_valid);
  assign free_cell_valid  = free_count != '0;
  assign free_count_new   = free_count + 4'(freed_cell_valid) + 4'(freed_append_valid) + 4'(freed_close_valid)
                            - 4'(free_cell_valid);
  assign free_cell        = free_cells[free_read];

  always_ff @(posedge clk) begin
    if (freed_cell_valid) begin
      free_cells[free_write] <= freed_cell;
    end
    if (freed_append_valid) begin
      free_cells[free_slot_append] <= freed_append;
    end
    if (freed_close_valid) begin
      free_cells[free_slot_close] <= freed_close;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_write <= '0;
      free_read  <= '0;
      free_count <= '0;
    end else begin
      free_write <= free_slot_close + 3'(freed_close_valid);
      if (free_cell_valid) begin
        free_read <= free_read + 3'd1;
      end
      free_count <= free_count_new;
    end
  end

  // Post a close request for a list that has read its tail cell
  always_comb begin
    close_found = 1'b0;
    close_pick  = '0;
    for (int list = LISTS - 1; list >= 0; list--) begin
      if (want_close[list]) begin
        close_found = 1'b1;
        close_pick  = LIST_BITS'(list);
      end
    end
  end

  assign close_post = !close_valid && close_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
    end else if (close_post) begin
      close_valid <= 1'b1;
    end else if (close_ready) begin
      close_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (close_post) begin
      close_list       <= close_pick;
      close_location   <= list_location[close_pick];
      close_last_valid <= !list_empty[close_pick];
      close_last_cell  <= list_tail[close_pick];
    end
  end

  // Queue drained messages in close order, each once every beat of its round has left. Keeping
  // the order stops an empty round of a key from overtaking the beats of its previous round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_order_write <= '0;
      drain_order_read  <= '0;
      drain_order_count <= '0;
    end else begin
      if (close_done_valid && close_ok) begin
        drain_order_write <= drain_order_write + 2'd1;
      end
      if (drain_push) begin
        drain_order_read <= drain_order_read + 2'd1;
      end
      drain_order_count <= drain_order_count_new;
    end
  end

  assign drain_order_count_new = drain_order_count + 3'(close_done_valid && close_ok) - 3'(drain_push);

  always_ff @(posedge clk) begin
    if (close_done_valid && close_ok) begin
      drain_order[drain_order_write] <= close_done_list;
    end
  end

  assign drain_pick    = drain_order[drain_order_read];
  assign drain_found   = drain_order_count != '0 && list_pending[drain_pick] == '0;
  assign drain_push    = drain_found && drained_queue_count != 2'(DRAINED_DEPTH);
  assign drained_pop   = drained_valid && drained_ready;
  assign drain_message = {list_key[drain_pick], list_drained_action[drain_pick], list_drained_count[drain_pick]};

  // Open the clock of the entry that the next drained message would take while any close waits
  // for its message, one cycle ahead
  assign drained_write_new = drained_write ^ drain_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_gate <= '0;
    end else begin
      for (int entry = 0; entry < DRAINED_DEPTH; entry++) begin
        drained_gate[entry] <= drain_order_count_new != '0 && drained_write_new == 1'(entry);
      end
    end
  end

  // Write each drained entry through its own gated clock, the push selecting the hold multiplexer
  for (genvar entry = 0; entry < DRAINED_DEPTH; entry++) begin : g_drained
    logic             entry_clk;
    drained_message_t entry_message;

    fmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (drained_gate[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (drain_push && drained_write == 1'(entry)) begin
        entry_message <= drain_message;
      end
    end

    assign drained_entries[entry] = entry_message;
  end

  assign drained_queue_count_new = drained_queue_count + 2'(drain_push) - 2'(drained_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_queue_count <= '0;
      drained_present     <= 1'b0;
      drained_write       <= 1'b0;
      drained_read        <= 1'b0;
    end else begin
      drained_queue_count <= drained_queue_count_new;
      drained_present     <= port_rst_n && drained_queue_count_new != '0;
      drained_write       <= drained_write_new;
      if (drained_pop) begin
        drained_read <= !drained_read;
      end
    end
  end

  assign drained_valid  = drained_present;
  assign drained_key    = drained_entries[drained_read].key;
  assign drained_action = drained_entries[drained_read].action;
  assign drained_count  = drained_entries[drained_read].count;

  // Offer the lowest idle list, leaving out a list started in this cycle; the lookup masks the
  // offer for the cycle after a round start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_list_valid <= 1'b0;
      free_list       <= '0;
    end else begin
      free_list_valid <= (list_idle & ~round_here) != '0;
      free_list       <= index_of(lowest(list_idle & ~round_here));
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      installed <= 1'b0;
      drained   <= 1'b0;
    end else begin
      installed <= install_push;
      drained   <= drained_pop;
    end
  end

endmodule
