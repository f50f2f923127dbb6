// Miss port receiver

module fmp_miss_rx
  import fmp_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      init_done,
  input  logic                      test_mode,
  input  logic [LENGTH_BITS-1:0]    max_bytes,
  input  logic [ORDER_BITS-1:0]     installs_taken,

  input  logic                      miss_tvalid,
  output logic                      miss_tready,
  input  logic [255:0]              miss_tdata,
  input  logic [31:0]               miss_tkeep,
  input  logic                      miss_tlast,
  input  logic [MISS_USER_BITS-1:0] miss_tuser,

  input  logic                      alloc_valid,
  input  cell_t                     alloc_cell,
  output logic                      alloc_take,
  input  logic                      cells_left,

  output logic                      park_valid,
  output cell_t                     park_cell,
  output logic                      park_beat,
  output logic [255:0]              park_data,
  output logic                      park_desc_valid,
  output cell_t                     park_desc_cell,
  output descriptor_t               park_desc_word,

  output logic                      request_valid,
  input  logic                      request_ready,
  output lookup_request_t           request,

  output logic                      drop_no_cell,
  output logic                      drop_too_long
);

  // Lookup requests in flight: the output register and three behind it
  localparam int REQUEST_SLOTS = 4;
  localparam int BACK_SLOTS    = REQUEST_SLOTS - 1;

  // Take initialization and the length limit into local registers, since both come from far units
  logic                   init_seen;
  logic [LENGTH_BITS-1:0] length_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
    end else begin
      init_seen <= init_done && port_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    length_limit <= max_bytes;
  end

  // Skid buffer
  logic                      ready;
  logic                      accept;
  logic                      main_valid;
  logic                      main_free;
  logic                      main_load;
  logic                      skid_valid;
  logic                      skid_open;
  logic                      next_main_valid;
  logic                      next_skid_valid;
  logic                      consume;
  logic                      skid_clk;
  logic [255:0]              main_data;
  logic [31:0]               main_keep;
  logic                      main_last;
  logic [MISS_USER_BITS-1:0] main_user;
  logic [ORDER_BITS-1:0]     main_installs;
  logic [255:0]              skid_data;
  logic [31:0]               skid_keep;
  logic                      skid_last;
  logic [MISS_USER_BITS-1:0] skid_user;
  logic [ORDER_BITS-1:0]     skid_installs;

  // Gate the registered ready with initialization, which falls with the port's reset, so that no
  // beat moves in a reset cycle
  assign miss_tready = ready & init_seen;
  assign accept      = miss_tvalid & miss_tready;
  assign main_free   = !main_valid | consume;
  assign main_load   = main_free & (skid_valid | accept);

  always_comb begin
    next_main_valid = main_valid;
    next_skid_valid = 1'b0;
    if (main_free) begin
      next_main_valid = skid_valid | accept;
    end else begin
      next_skid_valid = skid_valid | accept;
    end
  end

  // Register the buffer state. The skid register's clock runs while it is empty behind a held
  // beat, so it takes every beat offered then and holds the one that it must keep.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_open  <= 1'b0;
      ready      <= 1'b0;
    end else begin
      main_valid <= next_main_valid;
      skid_valid <= next_skid_valid;
      skid_open  <= next_main_valid & !next_skid_valid;
      ready      <= !next_skid_valid;
    end
  end

  // Select the skid register from a copy of its valid bit, which has no reset and no other load
  logic skid_select;

  always_ff @(posedge clk) begin
    skid_select <= next_skid_valid;
  end

  // Move beats into the head register through a hold multiplexer, because miss_tvalid arrives
  // too late for a clock-gate enable. Each beat carries the installs taken before it, which order
  // its lookup against them.
  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_select) begin
        main_data     <= skid_data;
        main_keep     <= skid_keep;
        main_last     <= skid_last;
        main_user     <= skid_user;
        main_installs <= skid_installs;
      end else begin
        main_data     <= miss_tdata;
        main_keep     <= miss_tkeep;
        main_last     <= miss_tlast;
        main_user     <= miss_tuser;
        main_installs <= installs_taken;
      end
    end
  end

  // Park a beat in the skid register
  fmp_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_open),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data     <= miss_tdata;
    skid_keep     <= miss_tkeep;
    skid_last     <= miss_tlast;
    skid_user     <= miss_tuser;
    skid_installs <= installs_taken;
  end

  // Packet state of the head beat
  logic                   in_packet;
  logic                   dropping;
  logic                   cell_beat;
  logic [LENGTH_BITS-1:0] room;
  key_t                   packet_key;
  action_t                packet_action;
  logic                   packet_flagged;
  count_t                 packet_count;

  // Classify the head beat
  logic        first_bit;
  logic        flagged_bit;
  logic        start;
  logic        restart;
  logic        continuing;
  logic        zero_beat;
  logic [31:0] full_keep;
  logic [5:0]  beat_bytes;
  logic        too_long;

  assign first_bit   = main_user[USER_FIRST_BIT];
  assign flagged_bit = main_user[USER_FLAG_BIT];
  assign start       = main_valid & !in_packet & first_bit;
  assign restart     = main_valid & in_packet & first_bit;
  assign continuing  = main_valid & in_packet & !first_bit;

  // Count the bytes of a last beat from its first clear keep bit; every other beat is full
  always_comb begin
    beat_bytes = 6'd32;
    if (main_last) begin
      for (int i = 31; i >= 0; i--) begin
        if (!main_keep[i]) begin
          beat_bytes = 6'(i);
        end
      end
    end
  end

  assign zero_beat = main_last & !main_keep[0];
  assign full_keep = main_last ? main_keep : '1;

  // Check the beat against the bytes still allowed; tkeep is contiguous from byte 0
  assign too_long = (room[LENGTH_BITS-1:5] == '0) & full_keep[room[4:0]];

  // Hold a beat that ends a packet until a lookup slot is free. A slot is counted from this
  // decision until its request has left the queue, which is seen from a register one cycle late.
  logic [2:0] requests_held;
  logic       request_popped;
  logic       slots_full;
  logic       needs_request;
  logic       go;
  logic       cell_wait;

  assign slots_full    = (requests_held == 3'(REQUEST_SLOTS)) & !request_popped;
  assign needs_request = ((start | continuing) & main_last) | restart;
  assign go            = !(needs_request & slots_full) & !cell_wait;
  assign consume       = main_valid & go & !restart;

  // Decide the fate of the beat; the cell is only taken, and so known to exist, one cycle later
  logic       malformed_single;
  logic       start_write;
  logic       start_too_long;
  logic       live;
  logic       continue_zero;
  logic       continue_too_long;
  logic       continue_write;
  logic       write_beat;
  logic       beat_index;
  logic       cell_end;
  logic       need_next;
  logic       dropped;
  logic       push;
  logic       too_long_event;
  logic [5:0] cell_bytes;

  assign malformed_single  = start & zero_beat & !flagged_bit;
  assign start_write       = start & !zero_beat & !too_long;
  assign start_too_long    = start & !zero_beat & too_long;
  assign live              = continuing & !dropping;
  assign continue_zero     = live & zero_beat;
  assign continue_too_long = live & !zero_beat & too_long;
  assign continue_write    = live & !zero_beat & !too_long;

  assign write_beat     = start_write | continue_write;
  assign beat_index     = start ? 1'b0 : cell_beat;
  assign cell_end       = write_beat & (beat_index | main_last);
  assign need_next      = cell_end & !main_last;
  assign dropped        = restart | start_too_long
                        | (continuing & (dropping | continue_zero | continue_too_long));
  assign push           = go & needs_request & !malformed_single;
  assign too_long_event = go & (start_too_long | continue_too_long | continue_zero | malformed_single
                               | (restart & !dropping));
  assign cell_bytes     = beat_index ? {!beat_bytes[5], beat_bytes[4:0]} : beat_bytes;

  // Advance the packet state
  logic next_in_packet;

  always_comb begin
    next_in_packet = in_packet;
    if (main_valid && go) begin
      if (needs_request) begin
        next_in_packet = 1'b0;
      end else if (start) begin
        next_in_packet = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      dropping  <= 1'b0;
      cell_beat <= 1'b0;
    end else begin
      in_packet <= next_in_packet;
      if (go && start) begin
        dropping  <= !start_write;
        cell_beat <= 1'b1;
      end
      if (go && continue_write) begin
        cell_beat <= !cell_beat;
      end
      if (go && (continue_too_long || continue_zero)) begin
        dropping <= 1'b1;
      end
    end
  end

  // Count written bytes down from the limit, reloaded between packets
  always_ff @(posedge clk) begin
    if (!next_in_packet) begin
      room <= length_limit;
    end else if (go && write_beat) begin
      room <= room - LENGTH_BITS'(32);
    end
  end

  // Keep the user fields of the packet. They are taken whenever a first beat is at the head, also
  // while it waits for a lookup slot. The packet before it builds its request in the cycle after
  // its last beat, or later if its one beat waits for a cell, so no load happens while the write
  // stage waits.
  logic packet_clk;

  fmp_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (start & !cell_wait),
    .test_enable (test_mode),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet_key     <= main_user[KEY_BITS-1:0];
    packet_action  <= main_user[USER_ACTION_LSB +: ACTION_BITS];
    packet_flagged <= flagged_bit;
    packet_count   <= main_user[USER_COUNT_LSB +: COUNT_BITS];
  end

  // Count the lookup slots held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_held <= '0;
    end else begin
      requests_held <= requests_held + 3'(push) - 3'(request_popped);
    end
  end

  // Register the decision for the write stage
  logic         write_first;
  logic         write_valid;
  logic         write_start;
  logic         write_next;
  logic         write_desc;
  logic         write_push;
  logic         write_dropped;
  logic         write_too_long;
  logic         write_beat_index;
  logic         write_eop;
  logic [5:0]   write_cell_bytes;
  logic [5:0]   write_beat_bytes;
  logic [255:0] write_data;
  logic         write_clk;
  logic [ORDER_BITS-1:0] write_installs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first    <= 1'b0;
      write_valid    <= 1'b0;
      write_start    <= 1'b0;
      write_next     <= 1'b0;
      write_desc     <= 1'b0;
      write_push     <= 1'b0;
      write_dropped  <= 1'b0;
      write_too_long <= 1'b0;
    end else if (!cell_wait) begin
      write_first    <= go & start;
      write_valid    <= go & write_beat;
      write_start    <= go & start_write;
      write_next     <= go & need_next;
      write_desc     <= go & cell_end;
      write_push     <= push;
      write_dropped  <= dropped;
      write_too_long <= too_long_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!cell_wait) begin
      write_beat_index <= beat_index;
      write_eop        <= main_last;
      write_cell_bytes <= cell_bytes;
      write_beat_bytes <= beat_bytes;
      write_installs   <= main_installs;
    end
  end

  // Clock the beat data while a beat is at the head, and hold it unless the beat is written
  fmp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (main_valid),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (go && write_beat) begin
      write_data <= main_data;
    end
  end

  // Write stage: take the offered cell at a packet's first beat and at the end of every cell that
  // continues. A take that finds the offer empty while a cell is free holds the stage, and the head
  // beat behind it, until the allocator offers one. A packet whose take finds no free cell writes
  // nothing more and is dropped at its end.
  logic                   write_failed;
  logic                   write_has_cell;
  logic                   second_taken;
  cell_t                  current_cell;
  cell_t                  first_cell;
  cell_t                  second_cell;
  logic [LENGTH_BITS-1:0] written_length;

  logic                   failed_before;
  logic                   has_cell_before;
  logic                   second_before;
  logic                   next_take;
  logic                   empty_take;
  logic                   failed_take;
  logic                   push_now;
  logic                   continue_ok;
  logic                   start_ok;
  logic                   written;
  logic                   failed_after;
  logic                   has_cell_after;
  logic [LENGTH_BITS-1:0] base_length;
  logic [LENGTH_BITS-1:0] sum_length;
  logic [LENGTH_BITS-1:0] full_length;
  logic [LENGTH_BITS-1:0] new_length;

  // Resolve everything from registers first; the offer's valid bit enters one gate before the outputs
  assign failed_before   = write_failed & !write_first;
  assign has_cell_before = write_has_cell & !write_first;
  assign second_before   = second_taken & !write_first;
  assign next_take       = write_next & !write_failed;
  assign continue_ok     = write_valid & !write_start & !write_failed;
  assign start_ok        = write_start & alloc_valid;
  assign written         = continue_ok | start_ok;
  assign failed_after    = failed_before | failed_take;
  assign has_cell_after  = has_cell_before | start_ok;

  assign alloc_take  = write_start | next_take;
  assign empty_take  = alloc_take & !alloc_valid;
  assign cell_wait   = empty_take & cells_left;
  assign failed_take = empty_take & !cells_left;
  assign push_now    = write_push & !cell_wait;

  // Beat write
  assign park_valid = written & !cell_wait;
  assign park_cell  = write_start ? alloc_cell : current_cell;
  assign park_beat  = write_beat_index;
  assign park_data  = write_data;

  // Descriptor of the cell that ends; next only counts if the packet goes on
  assign park_desc_valid      = write_desc & park_valid;
  assign park_desc_cell       = park_cell;
  assign park_desc_word.spare = '0;
  assign park_desc_word.eop   = write_eop;
  assign park_desc_word.bytes = write_cell_bytes;
  assign park_desc_word.next  = alloc_cell;

  // Count the bytes written; only a packet's last beat is short
  assign base_length = write_first ? '0 : written_length;
  assign sum_length  = base_length + LENGTH_BITS'(write_beat_bytes);
  assign full_length = (write_start | continue_ok) ? sum_length : base_length;
  assign new_length  = full_length & {LENGTH_BITS{alloc_valid | !write_start}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_failed   <= 1'b0;
      write_has_cell <= 1'b0;
      second_taken   <= 1'b0;
    end else if (!cell_wait) begin
      write_failed   <= failed_after;
      write_has_cell <= has_cell_after;
      second_taken   <= second_before | next_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!cell_wait) begin
      written_length <= new_length;
    end
    if (alloc_take && alloc_valid) begin
      current_cell <= alloc_cell;
    end
    if (write_start) begin
      first_cell <= alloc_cell;
    end
    if (next_take && !second_before) begin
      second_cell <= alloc_cell;
    end
  end

  // Build the lookup request of the packet that ends. A packet that wrote no cell, a marker or
  // one dropped at its first cell, is sent as a request without cells, so that its flagged count
  // still reaches the entry and no chain is freed for it.
  lookup_request_t new_request;

  always_comb begin
    new_request.key             = packet_key;
    new_request.action          = packet_action;
    new_request.flagged         = packet_flagged;
    new_request.count           = packet_count;
    new_request.marker          = !has_cell_after;
    new_request.dropped         = write_dropped | failed_after;
    new_request.first_cell      = write_start ? alloc_cell : first_cell;
    new_request.second_cell     = second_cell;
    new_request.last_cell       = park_cell;
    new_request.last_bytes      = write_cell_bytes;
    new_request.length          = new_length;
    new_request.installs_before = write_installs;
  end

  // Register the drop events; a packet counts one drop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_no_cell  <= 1'b0;
      drop_too_long <= 1'b0;
    end else begin
      drop_no_cell  <= failed_take;
      drop_too_long <= write_too_long & !failed_before & !cell_wait;
    end
  end

  // Lookup queue: the output register and the entries behind it, read and written in turn. Only
  // the output valid, the entry count, the turns and the output register's hold multiplexer see
  // request_ready, and no clock-gate enable does.
  logic [1:0]            back_count;
  logic [BACK_SLOTS-1:0] back_read;
  logic [BACK_SLOTS-1:0] back_write;
  logic                  pop;
  logic                  open;
  logic                  waiting;
  logic                  from_back;
  logic                  to_back;
  logic                  request_clk;
  logic [BACK_SLOTS-1:0] back_clk;
  lookup_request_t       back_out [BACK_SLOTS];

  assign pop       = request_valid & request_ready;
  assign open      = !request_valid | pop;
  assign waiting   = (back_count != 2'd0) | write_push;
  assign from_back = open & (back_count != 2'd0);
  assign to_back   = push_now & !(open & (back_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_popped <= 1'b0;
      back_count     <= '0;
      back_read      <= BACK_SLOTS'(1);
      back_write     <= BACK_SLOTS'(1);
    end else begin
      request_valid  <= !open | (back_count != 2'd0) | push_now;
      request_popped <= pop;
      back_count     <= back_count + 2'(to_back) - 2'(from_back);
      if (from_back) begin
        back_read <= {back_read[BACK_SLOTS-2:0], back_read[BACK_SLOTS-1]};
      end
      if (to_back) begin
        back_write <= {back_write[BACK_SLOTS-2:0], back_write[BACK_SLOTS-1]};
      end
    end
  end

  // Write each new request into the next free entry, also when it goes straight to the output
  // register. The entry then stays free, and the enable needs no request_ready.
  for (genvar i = 0; i < BACK_SLOTS; i++) begin : g_back
    lookup_request_t entry;

    fmp_clock_gate u_back_gate (
      .clk         (clk),
      .enable      (write_push & back_write[i]),
      .test_enable (test_mode),
      .gated_clk   (back_clk[i])
    );

    always_ff @(posedge back_clk[i]) begin
      entry <= new_request;
    end

    assign back_out[i] = back_read[i] ? entry : '0;
  end

  // Load the output register from the oldest entry, or from the write stage when none waits. Its
  // clock runs while a request waits, and a multiplexer holds it until the register is open.
  fmp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (waiting),
    .test_enable (test_mode),
    .gated_clk   (request_clk)
  );

  lookup_request_t oldest;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < BACK_SLOTS; i++) begin
      oldest = oldest | back_out[i];
    end
  end

  always_ff @(posedge request_clk) begin
    if (open) begin
      if (back_count == 2'd0) begin
        request <= new_request;
      end else begin
        request <= oldest;
      end
    end
  end

endmodule
