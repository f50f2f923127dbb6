// Cell allocator and descriptor banks

module fmp_cell_alloc
  import fmp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               init_done,

  input  logic [BANKS-1:0]   reader_banks,
  input  logic [BANKS-1:0]   write_banks,
  input  logic [BANKS-1:0]   held_banks,
  input  logic [2*STAGE_SLOTS-1:0] unread_valid,
  input  cell_t              unread_cell [2*STAGE_SLOTS],
  output logic               alloc_valid,
  output cell_t              alloc_cell,
  input  logic               alloc_take,

  input  logic               desc_read_valid,
  input  cell_t              desc_read_cell,
  output logic               desc_read_grant,
  output logic [DESC_BANKS-1:0] desc_busy,
  output descriptor_t        desc_read_data,

  input  logic               park_desc_valid,
  input  cell_t              park_desc_cell,
  input  descriptor_t        park_desc_word,
  input  logic               append_desc_valid,
  input  cell_t              append_desc_cell,
  input  descriptor_t        append_desc_word,
  output logic               append_space,

  input  logic               free_cell_valid,
  input  cell_t              free_cell,
  input  logic               chain_valid,
  output logic               chain_ready,
  input  cell_t              chain_first,
  input  cell_t              chain_last,

  output logic [CELL_BITS:0] free_count,
  output logic               cells_left
);

  localparam int PREFETCH    = 2;
  localparam int STACK_DEPTH = 6;
  localparam int QUEUE_DEPTH = 5;
  localparam int CHAIN_DEPTH = 4;
  localparam int LINK_BITS   = 17;

  typedef logic [7:0]           address_t;
  typedef logic [LINK_BITS-1:0] link_t;

  typedef enum logic [2:0] {
    OP_NONE   = 3'd0,
    OP_INIT   = 3'd1,
    OP_WRITE  = 3'd2,
    OP_PUSH   = 3'd3,
    OP_REPLAY = 3'd4,
    OP_POP    = 3'd5,
    OP_WALK   = 3'd6
  } operation_t;

  // Initialization
  logic     init_active;
  logic     next_init_done;
  address_t init_index;

  // Free lists: prefetch slots, a stack of freed cells, the cell waiting to be pushed, the listed cells
  logic     [PREFETCH-1:0]    prefetch_valid   [DESC_BANKS];
  address_t                   prefetch_address [DESC_BANKS][PREFETCH];
  logic     [2:0]             stack_count      [DESC_BANKS];
  address_t                   stack_address    [DESC_BANKS][STACK_DEPTH];
  logic                       push_valid       [DESC_BANKS];
  address_t                   push_address     [DESC_BANKS];
  logic     [2:0]             push_ahead       [DESC_BANKS];
  address_t                   head             [DESC_BANKS];
  logic     [8:0]             list_count       [DESC_BANKS];
  logic                       pop_pending      [DESC_BANKS];
  logic                       list_filled      [DESC_BANKS];
  logic                       stack_low        [DESC_BANKS];

  // Descriptor write queues, circular with one-hot turns, so that an arriving write only loads its
  // own entry
  address_t                   queue_address    [DESC_BANKS][QUEUE_DEPTH];
  link_t                      queue_word       [DESC_BANKS][QUEUE_DEPTH];
  logic     [2:0]             queue_count      [DESC_BANKS];
  logic     [QUEUE_DEPTH-1:0] queue_read       [DESC_BANKS];
  logic     [QUEUE_DEPTH-1:0] queue_write      [DESC_BANKS];
  address_t                   head_address     [DESC_BANKS];
  link_t                      head_word        [DESC_BANKS];
  address_t                   second_address   [DESC_BANKS];
  link_t                      second_word      [DESC_BANKS];

  // Chain FIFO and walker
  cell_t                      chain_first_entry [CHAIN_DEPTH];
  cell_t                      chain_last_entry  [CHAIN_DEPTH];
  logic     [1:0]             chain_read;
  logic     [1:0]             chain_write;
  logic     [2:0]             chain_count;
  logic                       walk_active;
  logic                       walk_wait;
  logic                       walk_read;
  cell_t                      walk_cell;
  cell_t                      walk_end;
  logic                       walk_at_end;

  // Offer
  logic     [1:0]             rotate;
  logic     [7:0]             offered;

  // Freed cell from the replay engine, taken one cycle late
  logic                       replay_free;
  cell_t                      replay_free_cell;

  // Macro pins
  logic                       desc_enable      [DESC_BANKS];
  logic                       desc_write       [DESC_BANKS];
  address_t                   desc_address     [DESC_BANKS];
  logic     [31:0]            desc_write_data  [DESC_BANKS];
  logic     [31:0]            desc_read_word   [DESC_BANKS];

  // Free-list order of a bank: alternate between its two buffer banks
  function automatic address_t list_order(address_t index);
    return {index[0], index[7:1]};
  endfunction

  // Summarize each bank's registered state. The urgent flags are registers, computed from the
  // next state, because the replay grant depends on them.
  logic       queue_empty    [DESC_BANKS];
  logic       write_urgent   [DESC_BANKS];
  logic       push_ready     [DESC_BANKS];
  logic       push_urgent    [DESC_BANKS];
  logic       push_full      [DESC_BANKS];
  logic       push_load      [DESC_BANKS];
  logic       pop_wanted     [DESC_BANKS];
  logic       walk_wanted    [DESC_BANKS];
  logic       replay_wanted  [DESC_BANKS];
  logic [1:0] walk_bank;
  logic       walk_step;

  assign walk_bank = walk_cell[CELL_BITS-1 -: 2];
  assign walk_step = walk_active & !walk_wait & stack_low[walk_bank];

  always_comb begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      queue_empty[d]   = queue_count[d] == 3'd0;
      push_ready[d]    = push_valid[d] & !pop_pending[d] & (push_ahead[d] == 3'd0);
      push_load[d]     = (stack_count[d] != 3'd0) & (prefetch_valid[d] == 2'b11)
                       & (!push_valid[d] | (push_full[d] & !write_urgent[d]));
      pop_wanted[d]    = (prefetch_valid[d] != 2'b11) & (stack_count[d] == 3'd0) & !push_valid[d]
                       & list_filled[d] & !pop_pending[d];
      walk_wanted[d]   = walk_step & !walk_at_end & (walk_bank == 2'(d))
                       & queue_empty[d];
      replay_wanted[d] = desc_read_valid & (desc_read_cell[CELL_BITS-1 -: 2] == 2'(d));
    end
  end

  // Arbitrate each descriptor bank: urgent write, urgent push, write, pop, walk, push. A replay
  // read goes ahead of all of them unless three writes are queued or three freed cells are
  // stacked. The engine never reads descriptors in two cycles in a row, so an urgent write or push
  // waits at most one cycle for it.
  // A push waits until the writes queued before its cell reached the push register have retired:
  // every write to a cell is queued no later than the cell's free, so no stale write can follow the
  // push and break the list link.
  operation_t            base_operation [DESC_BANKS];
  operation_t            operation      [DESC_BANKS];
  logic [DESC_BANKS-1:0] replay_open;
  logic [DESC_BANKS-1:0] replay_read;

  always_comb begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      if (init_active) begin
        base_operation[d] = OP_INIT;
      end else if (write_urgent[d]) begin
        base_operation[d] = OP_WRITE;
      end else if (push_urgent[d]) begin
        base_operation[d] = OP_PUSH;
      end else if (!queue_empty[d]) begin
        base_operation[d] = OP_WRITE;
      end else if (pop_wanted[d]) begin
        base_operation[d] = OP_POP;
      end else if (walk_wanted[d]) begin
        base_operation[d] = OP_WALK;
      end else if (push_ready[d]) begin
        base_operation[d] = OP_PUSH;
      end else begin
        base_operation[d] = OP_NONE;
      end
    end
  end

  // Grant a replay read unless its bank must drain a third write or a third freed cell first; the
  // replay request meets a register and two gates
  always_comb begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      replay_read[d] = replay_wanted[d] & replay_open[d];
      if (replay_read[d]) begin
        operation[d] = OP_REPLAY;
      end else begin
        operation[d] = base_operation[d];
      end
    end
  end

  assign desc_read_grant = desc_read_valid & replay_open[desc_read_cell[CELL_BITS-1 -: 2]];

  // Drive the macro pins, with the replay read as the last choice
  address_t base_address    [DESC_BANKS];
  link_t    base_write_data [DESC_BANKS];

  always_comb begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      base_write_data[d] = '0;
      case (base_operation[d])
        OP_INIT: begin
          base_address[d]         = list_order(init_index);
          base_write_data[d][9:0] = {2'(d), list_order(init_index + 8'd1)};
        end
        OP_WRITE: begin
          base_address[d]    = head_address[d];
          base_write_data[d] = head_word[d];
        end
        OP_PUSH: begin
          base_address[d]         = push_address[d];
          base_write_data[d][9:0] = {2'(d), head[d]};
        end
        OP_WALK: begin
          base_address[d] = walk_cell[7:0];
        end
        default: begin
          base_address[d] = head[d];
        end
      endcase
      desc_enable[d]     = replay_read[d] | (base_operation[d] != OP_NONE);
      desc_write[d]      = !replay_read[d] & ((base_operation[d] == OP_INIT) | (base_operation[d] == OP_WRITE)
                                              | (base_operation[d] == OP_PUSH));
      desc_address[d]    = replay_read[d] ? desc_read_cell[7:0] : base_address[d];
      desc_write_data[d] = {15'd0, base_write_data[d]};
    end
  end

  fmp_sram_256x32 u_desc0 (
    .clk        (clk),
    .enable     (desc_enable[0]),
    .write      (desc_write[0]),
    .address    (desc_address[0]),
    .write_data (desc_write_data[0]),
    .read_data  (desc_read_word[0])
  );

  fmp_sram_256x32 u_desc1 (
    .clk        (clk),
    .enable     (desc_enable[1]),
    .write      (desc_write[1]),
    .address    (desc_address[1]),
    .write_data (desc_write_data[1]),
    .read_data  (desc_read_word[1])
  );

  fmp_sram_256x32 u_desc2 (
    .clk        (clk),
    .enable     (desc_enable[2]),
    .write      (desc_write[2]),
    .address    (desc_address[2]),
    .write_data (desc_write_data[2]),
    .read_data  (desc_read_word[2])
  );

  fmp_sram_256x32 u_desc3 (
    .clk        (clk),
    .enable     (desc_enable[3]),
    .write      (desc_write[3]),
    .address    (desc_address[3]),
    .write_data (desc_write_data[3]),
    .read_data  (desc_read_word[3])
  );

  // Forward a queued write to a replay read of the same cell. A read is granted only while its
  // queue holds at most two writes, so only the head and the write behind it can match, the later
  // one winning. Neither moves through the cycle of the read, so its word is taken in the next
  // cycle.
  logic [DESC_BANKS-1:0] head_match;
  logic [DESC_BANKS-1:0] second_match;
  logic [DESC_BANKS-1:0] replay_select;
  logic [DESC_BANKS-1:0] head_select;
  logic [DESC_BANKS-1:0] second_select;

  always_comb begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      head_match[d]   = !queue_empty[d] & (head_address[d] == desc_read_cell[7:0]);
      second_match[d] = (queue_count[d] >= 3'd2) & (second_address[d] == desc_read_cell[7:0]);
    end
  end

  // Register one-hot selects in every cycle; the replay engine only takes the data after a grant
  always_ff @(posedge clk) begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      replay_select[d] <= desc_read_cell[CELL_BITS-1 -: 2] == 2'(d) && !head_match[d] && !second_match[d];
      head_select[d]   <= desc_read_cell[CELL_BITS-1 -: 2] == 2'(d) && head_match[d] && !second_match[d];
      second_select[d] <= desc_read_cell[CELL_BITS-1 -: 2] == 2'(d) && second_match[d];
    end
  end

  // Return the replay read one cycle after its grant
  link_t replay_link;

  always_comb begin
    replay_link = '0;
    for (int d = 0; d < DESC_BANKS; d++) begin
      replay_link = replay_link | (replay_select[d] ? desc_read_word[d][LINK_BITS-1:0] : '0)
                  | (head_select[d] ? head_word[d] : '0) | (second_select[d] ? second_word[d] : '0);
    end
  end

  assign desc_read_data.spare = '0;
  assign desc_read_data.eop   = replay_link[16];
  assign desc_read_data.bytes = replay_link[15:10];
  assign desc_read_data.next  = replay_link[9:0];

  // Collect freed cells; the replay's free is registered first, which only delays the cell's reuse
  logic walk_free;
  logic take;

  assign walk_free = walk_wait;
  assign take      = alloc_take & alloc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_free <= 1'b0;
    end else begin
      replay_free <= free_cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    replay_free_cell <= free_cell;
  end

  // Update queues, prefetch slots and stacks
  logic     [PREFETCH-1:0]    next_prefetch_valid   [DESC_BANKS];
  address_t                   next_prefetch_address [DESC_BANKS][PREFETCH];
  logic     [2:0]             next_stack_count      [DESC_BANKS];
  address_t                   next_stack_address    [DESC_BANKS][STACK_DEPTH];
  logic     [2:0]             next_queue_count      [DESC_BANKS];
  logic     [QUEUE_DEPTH-1:0] park_load             [DESC_BANKS];
  logic     [QUEUE_DEPTH-1:0] append_load           [DESC_BANKS];

  for (genvar d = 0; d < DESC_BANKS; d++) begin : g_bank

    // Read the oldest write and the one behind it
    always_comb begin
      logic [QUEUE_DEPTH-1:0] behind_head;
      behind_head       = {queue_read[d][QUEUE_DEPTH-2:0], queue_read[d][QUEUE_DEPTH-1]};
      head_address[d]   = '0;
      head_word[d]      = '0;
      second_address[d] = '0;
      second_word[d]    = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        head_address[d]   = head_address[d] | (queue_read[d][i] ? queue_address[d][i] : '0);
        head_word[d]      = head_word[d] | (queue_read[d][i] ? queue_word[d][i] : '0);
        second_address[d] = second_address[d] | (behind_head[i] ? queue_address[d][i] : '0);
        second_word[d]    = second_word[d] | (behind_head[i] ? queue_word[d][i] : '0);
      end
    end

    // Place the park write at the tail and the append write behind it; retire the oldest
    always_comb begin
      logic                   park_here;
      logic                   append_here;
      logic [QUEUE_DEPTH-1:0] after_tail;
      park_here           = park_desc_valid && park_desc_cell[CELL_BITS-1 -: 2] == 2'(d);
      append_here         = append_desc_valid && append_desc_cell[CELL_BITS-1 -: 2] == 2'(d);
      after_tail          = {queue_write[d][QUEUE_DEPTH-2:0], queue_write[d][QUEUE_DEPTH-1]};
      next_queue_count[d] = queue_count[d] + 3'(park_here) + 3'(append_here) - 3'(operation[d] == OP_WRITE);
      park_load[d]        = park_here ? queue_write[d] : '0;
      append_load[d]      = append_here ? (park_here ? after_tail : queue_write[d]) : '0;
    end

    // Turn the read and write places
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_read[d]  <= QUEUE_DEPTH'(1);
        queue_write[d] <= QUEUE_DEPTH'(1);
      end else begin
        if (operation[d] == OP_WRITE) begin
          queue_read[d] <= {queue_read[d][QUEUE_DEPTH-2:0], queue_read[d][QUEUE_DEPTH-1]};
        end
        if (park_load[d] != '0 && append_load[d] != '0) begin
          queue_write[d] <= {queue_write[d][QUEUE_DEPTH-3:0], queue_write[d][QUEUE_DEPTH-1 -: 2]};
        end else if (park_load[d] != '0 || append_load[d] != '0) begin
          queue_write[d] <= {queue_write[d][QUEUE_DEPTH-2:0], queue_write[d][QUEUE_DEPTH-1]};
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (park_load[d][i]) begin
          queue_address[d][i] <= park_desc_cell[7:0];
          queue_word[d][i]    <= park_desc_word[LINK_BITS-1:0];
        end else if (append_load[d][i]) begin
          queue_address[d][i] <= append_desc_cell[7:0];
          queue_word[d][i]    <= append_desc_word[LINK_BITS-1:0];
        end
      end
    end

    // Move the stack top to the push register, place the popped cell and freed cells in prefetch
    // slots that were empty at the start of the cycle and else on the stack, then refill one slot
    // from the stack. Every decision here comes from registers, apart from the late take, which
    // only clears a valid bit.
    always_comb begin
      logic       arrival_valid [3];
      address_t   arrival       [3];
      logic [1:0] occupied;
      occupied            = prefetch_valid[d];
      next_stack_count[d] = stack_count[d];
      for (int k = 0; k < PREFETCH; k++) begin
        next_prefetch_address[d][k] = prefetch_address[d][k];
      end
      for (int k = 0; k < STACK_DEPTH; k++) begin
        next_stack_address[d][k] = stack_address[d][k];
      end
      if (push_load[d]) begin
        next_stack_count[d] = next_stack_count[d] - 3'd1;
      end

      arrival_valid[0] = pop_pending[d];
      arrival[0]       = head[d];
      arrival_valid[1] = replay_free && replay_free_cell[CELL_BITS-1 -: 2] == 2'(d);
      arrival[1]       = replay_free_cell[7:0];
      arrival_valid[2] = walk_free && walk_bank == 2'(d);
      arrival[2]       = walk_cell[7:0];
      for (int a = 0; a < 3; a++) begin
        if (arrival_valid[a]) begin
          if (!occupied[0]) begin
            occupied[0]                 = 1'b1;
            next_prefetch_address[d][0] = arrival[a];
          end else if (!occupied[1]) begin
            occupied[1]                 = 1'b1;
            next_prefetch_address[d][1] = arrival[a];
          end else begin
            next_stack_address[d][next_stack_count[d]] = arrival[a];
            next_stack_count[d] = next_stack_count[d] + 3'd1;
          end
        end
      end

      if (next_stack_count[d] != 3'd0 && occupied != 2'b11) begin
        if (!occupied[0]) begin
          occupied[0]                 = 1'b1;
          next_prefetch_address[d][0] = next_stack_address[d][next_stack_count[d] - 3'd1];
        end else begin
          occupied[1]                 = 1'b1;
          next_prefetch_address[d][1] = next_stack_address[d][next_stack_count[d] - 3'd1];
        end
        next_stack_count[d] = next_stack_count[d] - 3'd1;
      end

      next_prefetch_valid[d] = occupied;
      for (int k = 0; k < PREFETCH; k++) begin
        if (take && offered[PREFETCH * d + k]) begin
          next_prefetch_valid[d][k] = 1'b0;
        end
      end
    end
  end

  // Follow the push register, and derive the urgent flags of the next cycle
  logic       next_push_valid   [DESC_BANKS];
  logic [2:0] next_push_ahead   [DESC_BANKS];
  logic       next_pop_pending  [DESC_BANKS];
  logic       next_write_urgent [DESC_BANKS];
  logic       next_write_full   [DESC_BANKS];
  logic       next_push_full    [DESC_BANKS];
  logic       next_push_urgent  [DESC_BANKS];

  always_comb begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      next_push_valid[d]  = push_valid[d];
      next_push_ahead[d]  = push_ahead[d];
      next_pop_pending[d] = operation[d] == OP_POP;
      if (push_load[d]) begin
        next_push_valid[d] = 1'b1;
        next_push_ahead[d] = queue_count[d] - 3'(operation[d] == OP_WRITE);
      end else begin
        if (operation[d] == OP_PUSH) begin
          next_push_valid[d] = 1'b0;
        end
        if (operation[d] == OP_WRITE && push_ahead[d] != 3'd0) begin
          next_push_ahead[d] = push_ahead[d] - 3'd1;
        end
      end
      next_write_full[d]   = (next_queue_count[d] >= 3'd3)
                           | (next_push_valid[d] & (next_stack_count[d] >= 3'd3) & (next_push_ahead[d] != 3'd0));
      next_write_urgent[d] = next_write_full[d] | (next_queue_count[d] >= 3'd2)
                           | (next_push_valid[d] & (next_stack_count[d] >= 3'd2) & (next_push_ahead[d] != 3'd0));
      next_push_full[d]    = next_push_valid[d] & (next_stack_count[d] >= 3'd3) & !next_pop_pending[d]
                           & (next_push_ahead[d] == 3'd0);
      next_push_urgent[d]  = next_push_valid[d] & (next_stack_count[d] >= 3'd2) & !next_pop_pending[d]
                           & (next_push_ahead[d] == 3'd0);
    end
  end

  // Register the free structures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < DESC_BANKS; d++) begin
        prefetch_valid[d] <= '0;
        stack_count[d]    <= '0;
        push_valid[d]     <= 1'b0;
        push_ahead[d]     <= '0;
        queue_count[d]    <= '0;
        list_count[d]     <= '0;
        list_filled[d]    <= 1'b0;
        stack_low[d]      <= 1'b1;
        pop_pending[d]    <= 1'b0;
        write_urgent[d]   <= 1'b0;
        push_urgent[d]    <= 1'b0;
        push_full[d]      <= 1'b0;
        replay_open[d]    <= 1'b0;
      end
    end else begin
      for (int d = 0; d < DESC_BANKS; d++) begin
        prefetch_valid[d] <= next_prefetch_valid[d];
        stack_count[d]    <= next_stack_count[d];
        queue_count[d]    <= next_queue_count[d];
        pop_pending[d]    <= next_pop_pending[d];
        push_valid[d]     <= next_push_valid[d];
        push_ahead[d]     <= next_push_ahead[d];
        stack_low[d]      <= next_stack_count[d] <= 3'd1;
        write_urgent[d]   <= next_write_urgent[d];
        push_urgent[d]    <= next_push_urgent[d];
        push_full[d]      <= next_push_full[d];
        replay_open[d]    <= next_init_done & !next_write_full[d] & !next_push_full[d];
        if (init_active && init_index == 8'hFF) begin
          list_count[d]  <= 9'd256;
          list_filled[d] <= 1'b1;
        end else if (operation[d] == OP_PUSH) begin
          list_count[d]  <= list_count[d] + 9'd1;
          list_filled[d] <= 1'b1;
        end else if (operation[d] == OP_POP) begin
          list_count[d]  <= list_count[d] - 9'd1;
          list_filled[d] <= list_count[d] != 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      for (int k = 0; k < PREFETCH; k++) begin
        prefetch_address[d][k] <= next_prefetch_address[d][k];
      end
      for (int k = 0; k < STACK_DEPTH; k++) begin
        stack_address[d][k] <= next_stack_address[d][k];
      end
      if (push_load[d]) begin
        push_address[d] <= stack_address[d][stack_count[d] - 3'd1];
      end

      // Follow the list head: first cell after initialization, pushed cell, or popped cell's next
      if (init_active) begin
        head[d] <= list_order(8'd0);
      end else if (operation[d] == OP_PUSH) begin
        head[d] <= push_address[d];
      end else if (pop_pending[d]) begin
        head[d] <= desc_read_word[d][7:0];
      end
    end
  end

  // Build the four lists after reset, then fill the prefetch slots before reporting done
  logic all_prefetched;

  always_comb begin
    all_prefetched = 1'b1;
    for (int d = 0; d < DESC_BANKS; d++) begin
      all_prefetched = all_prefetched & (prefetch_valid[d] == 2'b11);
    end
  end

  assign next_init_done = init_done | (!init_active & all_prefetched);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_index  <= '0;
      init_done   <= 1'b0;
    end else begin
      if (init_active) begin
        init_index <= init_index + 8'd1;
        if (init_index == 8'hFF) begin
          init_active <= 1'b0;
        end
      end
      init_done <= next_init_done;
    end
  end

  // Queue chains to free; the ready is a register, so that the lookup sees it straight from a flop
  logic       chain_push;
  logic       chain_pop;
  logic [2:0] next_chain_count;

  assign chain_push       = chain_valid & chain_ready;
  assign chain_pop        = !walk_active & (chain_count != 3'd0);
  assign next_chain_count = chain_count + 3'(chain_push) - 3'(chain_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_read  <= '0;
      chain_write <= '0;
      chain_count <= '0;
      chain_ready <= 1'b0;
    end else begin
      if (chain_push) begin
        chain_write <= chain_write + 2'd1;
      end
      if (chain_pop) begin
        chain_read <= chain_read + 2'd1;
      end
      chain_count <= next_chain_count;
      chain_ready <= next_chain_count != 3'(CHAIN_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (chain_push) begin
      chain_first_entry[chain_write] <= chain_first;
      chain_last_entry[chain_write]  <= chain_last;
    end
  end

  // Walk a chain: read each cell's next pointer, then free the cell; free the last cell unread
  logic walk_issue;

  assign walk_issue = walk_step & (walk_at_end | (operation[walk_bank] == OP_WALK));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_wait   <= 1'b0;
    end else begin
      if (chain_pop) begin
        walk_active <= 1'b1;
      end else if (walk_wait && !walk_read) begin
        walk_active <= 1'b0;
      end
      walk_wait <= walk_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (chain_pop) begin
      walk_cell   <= chain_first_entry[chain_read];
      walk_end    <= chain_last_entry[chain_read];
      walk_at_end <= chain_first_entry[chain_read] == chain_last_entry[chain_read];
    end else if (walk_wait && walk_read) begin
      walk_cell   <= desc_read_word[walk_bank][9:0];
      walk_at_end <= desc_read_word[walk_bank][9:0] == walk_end;
    end
    if (walk_issue) begin
      walk_read <= !walk_at_end;
    end
  end

  // Offer a prefetched cell. Slot k is slot k % 2 of descriptor bank k / 2, and the scan starts at
  // the descriptor bank after the last one taken. A cell that an upcall copy has still to read is
  // never offered. A cell is clear when no beat waits for its bank in the park writer's hold and no
  // earlier cell can still be written to it: the bank written now and the bank of the last cell
  // taken. A clear cell whose bank the replay engine may read is passed over while another clear
  // cell is there, and a cell that is not clear is offered only when no clear cell is left. The
  // masks come from registers, so the reader's banks only meet a mask and a priority pick of
  // registered cells.
  function automatic logic [7:0] first_in_turn(logic [7:0] bits, logic [1:0] turn);
    logic [7:0] picked;
    logic [2:0] place;
    logic [2:0] other_place;
    logic       earlier;
    for (int k = 0; k < 8; k++) begin
      place   = 3'(k) - {turn, 1'b0};
      earlier = 1'b0;
      for (int j = 0; j < 8; j++) begin
        other_place = 3'(j) - {turn, 1'b0};
        earlier     = earlier | (bits[j] & (other_place < place));
      end
      picked[k] = bits[k] & !earlier;
    end
    return picked;
  endfunction

  function automatic cell_t cell_of(logic [7:0] picked, logic [7:0][CELL_BITS-1:0] cells);
    cell_t chosen;
    chosen = '0;
    for (int k = 0; k < 8; k++) begin
      chosen = chosen | (picked[k] ? cells[k] : '0);
    end
    return chosen;
  endfunction

  // Pick from the best of three nested sets
  function automatic logic [7:0] best_in_turn(logic [7:0] preferred, logic [7:0] clear, logic [7:0] valid,
                                              logic [1:0] turn);
    if (preferred != '0) begin
      return first_in_turn(preferred, turn);
    end else if (clear != '0) begin
      return first_in_turn(clear, turn);
    end else begin
      return first_in_turn(valid, turn);
    end
  endfunction

  logic [7:0][CELL_BITS-1:0] slot_cell;
  logic [7:0]       slot_valid;
  logic [7:0]       slot_unread;
  logic [7:0]       slot_clear;
  logic [7:0]       slot_preferred;
  logic [7:0]       slot_apart;
  logic [BANKS-1:0] taken_bank;
  logic [BANKS-1:0] offered_bank;
  logic [BANKS-1:0] busy_banks;
  logic [7:0]       first_pick;
  logic [7:0]       second_pick;
  cell_t            first_cell;
  cell_t            second_cell;
  logic             first_found;
  logic             second_found;

  assign busy_banks = held_banks | write_banks | taken_bank;

  for (genvar k = 0; k < 8; k++) begin : g_slot
    assign slot_cell[k]      = {2'(k / 2), prefetch_address[k / 2][k % 2]};
    assign slot_valid[k]     = prefetch_valid[k / 2][k % 2] & !slot_unread[k];
    assign slot_clear[k]     = slot_valid[k] & !busy_banks[slot_cell[k][CELL_BITS-1 -: 3]];
    assign slot_preferred[k] = slot_clear[k] & !reader_banks[slot_cell[k][CELL_BITS-1 -: 3]];
    assign slot_apart[k]     = slot_clear[k] & !offered[k] & !offered_bank[slot_cell[k][CELL_BITS-1 -: 3]];
  end

  // Match each prefetched cell against the cells that upcall copies still need
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_unread[k] = 1'b0;
      for (int j = 0; j < 2 * STAGE_SLOTS; j++) begin
        slot_unread[k] = slot_unread[k] | (unread_valid[j] && unread_cell[j] == slot_cell[k]);
      end
    end
  end

  // Pick the first choice, and a second one that passes over the cell offered now and its bank,
  // which the second candidate follows when the first is taken
  always_comb begin
    first_pick   = best_in_turn(slot_preferred, slot_clear, slot_valid, rotate);
    second_pick  = best_in_turn(slot_apart & slot_preferred, slot_apart, slot_valid & ~offered, rotate);
    first_cell   = cell_of(first_pick, slot_cell);
    second_cell  = cell_of(second_pick, slot_cell);
    first_found  = slot_valid != '0;
    second_found = (slot_valid & ~offered) != '0;
  end

  // Register both candidates, and which of them to offer. The take arrives from the receiver's
  // register and only sets that choice: the second candidate stands in when the first is the cell
  // taken in this cycle.
  cell_t      first_candidate;
  cell_t      second_candidate;
  logic [7:0] first_candidate_pick;
  logic [7:0] second_candidate_pick;
  logic       first_candidate_found;
  logic       second_candidate_found;
  logic       offer_second;
  logic       first_offered;

  assign alloc_valid   = offer_second ? second_candidate_found : first_candidate_found;
  assign alloc_cell    = offer_second ? second_candidate : first_candidate;
  assign offered       = {8{alloc_valid}} & (offer_second ? second_candidate_pick : first_candidate_pick);
  assign first_offered = (first_pick & offered) != '0;

  always_comb begin
    offered_bank = '0;
    if (alloc_valid) begin
      offered_bank[alloc_cell[CELL_BITS-1 -: 3]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_candidate_found  <= 1'b0;
      second_candidate_found <= 1'b0;
      offer_second           <= 1'b0;
      rotate                 <= '0;
      taken_bank             <= '0;
    end else begin
      first_candidate_found  <= first_found & !init_active;
      second_candidate_found <= second_found & !init_active;
      offer_second           <= alloc_take & first_offered;
      if (take) begin
        rotate     <= rotate + 2'd1;
        taken_bank <= offered_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_candidate       <= first_cell;
    second_candidate      <= second_cell;
    first_candidate_pick  <= first_pick;
    second_candidate_pick <= second_pick;
  end

  // Count free cells: every cell is free after initialization, a take removes one, a free adds one
  logic queues_short;

  // Judge queue room without this cycle's retirement, which keeps the replay request off this path.
  // An append arrives two cycles after the lookup saw this room, so two more may already be on
  // their way. A queue of two writes retires one in every cycle without a replay read, and the
  // engine never reads descriptors in two cycles in a row; from three writes up it retires one in
  // every cycle. With at most two writes here and a park write in every cycle, a queue therefore
  // never holds more than five.
  always_comb begin
    queues_short = 1'b1;
    for (int d = 0; d < DESC_BANKS; d++) begin
      queues_short = queues_short
                   & ((queue_count[d] + 3'(park_desc_valid && park_desc_cell[CELL_BITS-1 -: 2] == 2'(d))
                       + 3'(append_desc_valid && append_desc_cell[CELL_BITS-1 -: 2] == 2'(d))) <= 3'd2);
    end
  end

  // Warn the replay engine of banks whose queued writes will probably shut out its read in the next
  // cycle, from registers only
  always_comb begin
    for (int d = 0; d < DESC_BANKS; d++) begin
      desc_busy[d] = (queue_count[d] + 3'(park_desc_valid && park_desc_cell[CELL_BITS-1 -: 2] == 2'(d))
                      + 3'(append_desc_valid && append_desc_cell[CELL_BITS-1 -: 2] == 2'(d))) >= 3'd3;
    end
  end

  // Count with the strobes of the previous cycle, to keep the late take off this adder
  logic               take_late;
  logic               replay_free_late;
  logic               walk_free_late;
  logic [CELL_BITS:0] next_free_count;

  always_comb begin
    if (init_active) begin
      next_free_count = (CELL_BITS + 1)'(SETS * DESC_BANKS);
    end else begin
      next_free_count = free_count + (CELL_BITS + 1)'(replay_free_late) + (CELL_BITS + 1)'(walk_free_late)
                      - (CELL_BITS + 1)'(take_late);
    end
  end

  // Tell the receiver whether any cell is free, so that a take meeting an empty offer waits for a
  // refill instead of dropping its packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_late        <= 1'b0;
      replay_free_late <= 1'b0;
      walk_free_late   <= 1'b0;
      free_count       <= '0;
      cells_left       <= 1'b0;
      append_space     <= 1'b0;
    end else begin
      take_late        <= take;
      replay_free_late <= replay_free;
      walk_free_late   <= walk_free;
      free_count       <= next_free_count;
      cells_left       <= next_free_count != '0;
      append_space     <= queues_short & !init_active;
    end
  end

endmodule
