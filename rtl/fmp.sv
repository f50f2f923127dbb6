// Flow-miss parking and replay block

module fmp
  import fmp_pkg::*;
#(
  parameter int CAM_DEPTH = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        miss_tvalid,
  output logic                        miss_tready,
  input  logic [255:0]                miss_tdata,
  input  logic [31:0]                 miss_tkeep,
  input  logic                        miss_tlast,
  input  logic [MISS_USER_BITS-1:0]   miss_tuser,

  output logic                        replay_tvalid,
  input  logic                        replay_tready,
  output logic [255:0]                replay_tdata,
  output logic [31:0]                 replay_tkeep,
  output logic                        replay_tlast,
  output logic [REPLAY_USER_BITS-1:0] replay_tuser,

  output logic                        upcall_tvalid,
  input  logic                        upcall_tready,
  output logic [255:0]                upcall_tdata,
  output logic [31:0]                 upcall_tkeep,
  output logic                        upcall_tlast,
  output logic [0:0]                  upcall_tuser,

  input  logic                        install_valid,
  output logic                        install_ready,
  input  logic [KEY_BITS-1:0]         install_key,
  input  logic [ACTION_BITS-1:0]      install_action,

  output logic                        drained_valid,
  input  logic                        drained_ready,
  output logic [KEY_BITS-1:0]         drained_key,
  output logic [ACTION_BITS-1:0]      drained_action,
  output logic [COUNT_BITS-1:0]       drained_count,

  input  logic                        apb_pclk,
  input  logic                        apb_presetn,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,

  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [15:0]                 scan_in,
  output logic [15:0]                 scan_out
);

  // Core reset
  logic rst_sync_n;

  fmp_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_sync_n)
  );

  // Copy the synchronized reset once per unit, so that each unit's reset fan-out starts nearby
  logic rst_rx_n;
  logic rst_alloc_n;
  logic rst_lookup_n;
  logic rst_replay_n;
  logic rst_upcall_n;
  logic rst_regs_n;
  logic [5:0] unit_resets;

  always_ff @(posedge clk) begin
    unit_resets <= {6{rst_sync_n}};
  end

  // Bypass the copies in test mode, as the synchronizer is bypassed
  assign rst_rx_n     = test_mode ? rst_sync_n : unit_resets[0];
  assign rst_alloc_n  = test_mode ? rst_sync_n : unit_resets[1];
  assign rst_lookup_n = test_mode ? rst_sync_n : unit_resets[2];
  assign rst_replay_n = test_mode ? rst_sync_n : unit_resets[3];
  assign rst_upcall_n = test_mode ? rst_sync_n : unit_resets[4];
  assign rst_regs_n   = test_mode ? rst_sync_n : unit_resets[5];

  // Clear the port handshake registers straight from the synchronizer, one cycle ahead of the unit
  // copies, so that every ready and valid is low in the first cycle in which its unit sees reset.
  // Each of these registers has its own logic cone, which keeps it apart from the unit reset trees.
  logic rst_port_n;

  assign rst_port_n = rst_sync_n;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Initialization
  logic lookup_init_done;
  logic alloc_init_done;
  logic init_done;

  assign init_done = lookup_init_done & alloc_init_done;

  // Limits from the register file
  logic                   aging_enable;
  logic [LENGTH_BITS-1:0] max_bytes;
  logic [23:0]            age_tick;
  logic [AGE_BITS-1:0]    parked_limit;
  logic [AGE_BITS-1:0]    drained_holdoff;
  logic [CELL_BITS:0]     free_count;
  logic                   cells_left;
  logic [EVENTS-1:0]      events;

  // Receiver to allocator and park writer
  logic                   alloc_valid;
  cell_t                  alloc_cell;
  logic                   alloc_take;
  logic                   park_valid;
  cell_t                  park_cell;
  logic                   park_beat;
  logic [255:0]           park_data;
  logic                   park_desc_valid;
  cell_t                  park_desc_cell;
  descriptor_t            park_desc_word;

  // Receiver to lookup
  logic                   request_valid;
  logic                   request_ready;
  lookup_request_t        request;

  // Park writer to bank ports
  logic [BANKS-1:0]       bank_write;
  logic [7:0]             bank_write_row;
  logic [BANKS-1:0]       write_banks;
  logic [BANKS-1:0]       next_write_banks;
  logic                   desc_write_valid;
  cell_t                  desc_write_cell;
  descriptor_t            desc_write_word;

  // Park writer's hold and bank ports
  logic [BANKS-1:0]       bank_held;
  logic [BANKS-1:0]       bank_drained;
  logic                   hold_room;
  logic [BANKS-1:0]       absorb_banks;
  logic [BANKS-1:0]       held_banks;
  logic [BANKS-1:0]       drain_banks;
  logic [7:0]             drain_row;
  logic [1:0]             channel_busy;
  logic [1:0]             channel_claim;
  logic [255:0]           channel_data [2];
  logic                   read_forward;
  logic [255:0]           forward_data;
  logic                   upcall_held;

  // Replay engine and lookup
  logic                   install_request_valid;
  logic                   install_request_ready;
  key_t                   install_request_key;
  action_t                install_request_action;
  logic [ORDER_BITS-1:0]  installs_taken;
  logic                   free_list_valid;
  logic [LIST_BITS-1:0]   free_list;
  logic                   round_start_valid;
  round_start_t           round_start;
  logic                   append_valid;
  location_t              append_location;
  cell_t                  append_first;
  cell_t                  append_last;
  logic                   close_valid;
  logic                   close_ready;
  logic [LIST_BITS-1:0]   close_list;
  location_t              close_location;
  logic                   close_last_valid;
  cell_t                  close_last_cell;
  logic                   close_done_valid;
  logic [LIST_BITS-1:0]   close_done_list;
  logic                   close_ok;
  action_t                close_action;
  count_t                 close_count;

  // Lookup and allocator
  logic                   append_desc_valid;
  cell_t                  append_desc_cell;
  descriptor_t            append_desc_word;
  logic                   append_space;
  logic                   chain_valid;
  logic                   chain_ready;
  cell_t                  chain_first;
  cell_t                  chain_last;

  // Replay engine and allocator
  logic                   desc_read_valid;
  cell_t                  desc_read_cell;
  logic                   desc_read_grant;
  descriptor_t            desc_read_data;
  logic                   free_cell_valid;
  cell_t                  free_cell;
  logic [BANKS-1:0]       reader_banks;
  logic [DESC_BANKS-1:0]  desc_busy;

  // Upcall copies and allocator
  logic [2*STAGE_SLOTS-1:0] unread_valid;
  cell_t                  unread_cell [2*STAGE_SLOTS];

  // Lookup and upcall
  logic                   stage_free_valid;
  logic [STAGE_BITS-1:0]  stage_free_slot;
  logic                   upcall_job_valid;
  upcall_job_t            upcall_job;

  // Bank reads
  logic                   replay_read_valid;
  logic [2:0]             replay_read_bank;
  logic [7:0]             replay_read_row;
  logic                   replay_read_grant;
  logic                   upcall_read_valid;
  logic [2:0]             upcall_read_bank;
  logic [7:0]             upcall_read_row;
  logic                   upcall_read_grant;
  logic [BANKS-1:0]       replay_grants;
  logic [BANKS-1:0]       upcall_grants;
  logic [255:0]           bank_read_data [BANKS];

  // Event pulses
  logic                   rx_drop_no_cell;
  logic                   rx_drop_too_long;
  logic                   lookup_parked;
  logic                   lookup_table_full;
  logic                   lookup_staging_full;
  logic                   lookup_install_ignored;
  logic                   lookup_aged_parked;
  logic                   lookup_aged_drained;
  logic                   lookup_flagged;
  logic                   replay_install;
  logic                   replay_drained;
  logic                   replay_packet;
  logic                   upcall_sent;

  // Miss receiver
  fmp_miss_rx u_miss_rx (
    .clk              (clk),
    .rst_n            (rst_rx_n),
    .port_rst_n       (rst_port_n),
    .init_done        (init_done),
    .test_mode        (test_mode),
    .max_bytes        (max_bytes),
    .installs_taken   (installs_taken),
    .miss_tvalid      (miss_tvalid),
    .miss_tready      (miss_tready),
    .miss_tdata       (miss_tdata),
    .miss_tkeep       (miss_tkeep),
    .miss_tlast       (miss_tlast),
    .miss_tuser       (miss_tuser),
    .alloc_valid      (alloc_valid),
    .alloc_cell       (alloc_cell),
    .alloc_take       (alloc_take),
    .cells_left       (cells_left),
    .park_valid       (park_valid),
    .park_cell        (park_cell),
    .park_beat        (park_beat),
    .park_data        (park_data),
    .park_desc_valid  (park_desc_valid),
    .park_desc_cell   (park_desc_cell),
    .park_desc_word   (park_desc_word),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request          (request),
    .drop_no_cell     (rx_drop_no_cell),
    .drop_too_long    (rx_drop_too_long)
  );

  // Park writer
  fmp_park_writer u_park_writer (
    .clk               (clk),
    .rst_n             (rst_rx_n),
    .test_mode         (test_mode),
    .park_valid        (park_valid),
    .park_cell         (park_cell),
    .park_beat         (park_beat),
    .park_data         (park_data),
    .park_desc_valid   (park_desc_valid),
    .park_desc_cell    (park_desc_cell),
    .park_desc_word    (park_desc_word),
    .bank_write        (bank_write),
    .bank_write_row    (bank_write_row),
    .write_banks       (write_banks),
    .next_write_banks  (next_write_banks),
    .desc_write_valid  (desc_write_valid),
    .desc_write_cell   (desc_write_cell),
    .desc_write_word   (desc_write_word),
    .bank_held         (bank_held),
    .bank_drained      (bank_drained),
    .hold_room         (hold_room),
    .absorb_banks      (absorb_banks),
    .held_banks        (held_banks),
    .drain_banks       (drain_banks),
    .drain_row         (drain_row),
    .channel_busy      (channel_busy),
    .channel_claim     (channel_claim),
    .channel_data      (channel_data),
    .upcall_read_bank  (upcall_read_bank),
    .upcall_read_row   (upcall_read_row),
    .upcall_held       (upcall_held),
    .replay_read_valid (replay_read_valid),
    .replay_read_bank  (replay_read_bank),
    .replay_read_row   (replay_read_row),
    .read_forward      (read_forward),
    .forward_data      (forward_data)
  );

  // Cell buffer banks
  assign replay_read_grant = |replay_grants;
  assign upcall_read_grant = |upcall_grants;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    fmp_bank_port u_bank (
      .clk           (clk),
      .write         (bank_write[bank]),
      .write_row     (bank_write_row),
      .write_data    (channel_data[bank / 4]),
      .channel_busy  (channel_busy[bank / 4]),
      .channel_claim (channel_claim[bank / 4]),
      .hold_room     (hold_room),
      .absorb        (absorb_banks[bank]),
      .write_held    (bank_held[bank]),
      .upcall_held   (upcall_held),
      .drain         (drain_banks[bank]),
      .drain_row     (drain_row),
      .drained       (bank_drained[bank]),
      .replay_read   (replay_read_valid && replay_read_bank == 3'(bank)),
      .replay_row    (replay_read_row),
      .replay_grant  (replay_grants[bank]),
      .upcall_read   (upcall_read_valid && upcall_read_bank == 3'(bank)),
      .upcall_row    (upcall_read_row),
      .upcall_grant  (upcall_grants[bank]),
      .read_data     (bank_read_data[bank])
    );
  end

  // Cell allocator and descriptors
  fmp_cell_alloc u_cell_alloc (
    .clk               (clk),
    .rst_n             (rst_alloc_n),
    .init_done         (alloc_init_done),
    .reader_banks      (reader_banks),
    .write_banks       (write_banks),
    .held_banks        (held_banks),
    .unread_valid      (unread_valid),
    .unread_cell       (unread_cell),
    .alloc_valid       (alloc_valid),
    .alloc_cell        (alloc_cell),
    .alloc_take        (alloc_take),
    .desc_read_valid   (desc_read_valid),
    .desc_read_cell    (desc_read_cell),
    .desc_read_grant   (desc_read_grant),
    .desc_busy         (desc_busy),
    .desc_read_data    (desc_read_data),
    .park_desc_valid   (desc_write_valid),
    .park_desc_cell    (desc_write_cell),
    .park_desc_word    (desc_write_word),
    .append_desc_valid (append_desc_valid),
    .append_desc_cell  (append_desc_cell),
    .append_desc_word  (append_desc_word),
    .append_space      (append_space),
    .free_cell_valid   (free_cell_valid),
    .free_cell         (free_cell),
    .chain_valid       (chain_valid),
    .chain_ready       (chain_ready),
    .chain_first       (chain_first),
    .chain_last        (chain_last),
    .free_count        (free_count),
    .cells_left        (cells_left)
  );

  // Pending-key lookup
  fmp_lookup #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_lookup (
    .clk                    (clk),
    .rst_n                  (rst_lookup_n),
    .init_done              (lookup_init_done),
    .test_mode              (test_mode),
    .aging_enable           (aging_enable),
    .age_tick               (age_tick),
    .parked_limit           (parked_limit),
    .drained_holdoff        (drained_holdoff),
    .request_valid          (request_valid),
    .request_ready          (request_ready),
    .request                (request),
    .install_valid          (install_request_valid),
    .install_ready          (install_request_ready),
    .install_key            (install_request_key),
    .install_action         (install_request_action),
    .close_valid            (close_valid),
    .close_ready            (close_ready),
    .close_list             (close_list),
    .close_location         (close_location),
    .close_last_valid       (close_last_valid),
    .close_last_cell        (close_last_cell),
    .free_list_valid        (free_list_valid),
    .free_list              (free_list),
    .round_start_valid      (round_start_valid),
    .round_start            (round_start),
    .append_valid           (append_valid),
    .append_location        (append_location),
    .append_first           (append_first),
    .append_last            (append_last),
    .close_done_valid       (close_done_valid),
    .close_done_list        (close_done_list),
    .close_ok               (close_ok),
    .close_action           (close_action),
    .close_count            (close_count),
    .append_desc_valid      (append_desc_valid),
    .append_desc_cell       (append_desc_cell),
    .append_desc_word       (append_desc_word),
    .append_space           (append_space),
    .chain_valid            (chain_valid),
    .chain_ready            (chain_ready),
    .chain_first            (chain_first),
    .chain_last             (chain_last),
    .stage_free_valid       (stage_free_valid),
    .stage_free_slot        (stage_free_slot),
    .upcall_job_valid       (upcall_job_valid),
    .upcall_job             (upcall_job),
    .parked                 (lookup_parked),
    .table_full             (lookup_table_full),
    .staging_full           (lookup_staging_full),
    .install_ignored        (lookup_install_ignored),
    .aged_parked            (lookup_aged_parked),
    .aged_drained           (lookup_aged_drained),
    .flagged                (lookup_flagged)
  );

  // Replay engine
  fmp_replay u_replay (
    .clk                    (clk),
    .rst_n                  (rst_replay_n),
    .port_rst_n             (rst_port_n),
    .init_done              (init_done),
    .test_mode              (test_mode),
    .install_valid          (install_valid),
    .install_ready          (install_ready),
    .install_key            (install_key),
    .install_action         (install_action),
    .install_request_valid  (install_request_valid),
    .install_request_ready  (install_request_ready),
    .install_request_key    (install_request_key),
    .install_request_action (install_request_action),
    .installs_taken         (installs_taken),
    .free_list_valid        (free_list_valid),
    .free_list              (free_list),
    .round_start_valid      (round_start_valid),
    .round_start            (round_start),
    .append_valid           (append_valid),
    .append_location        (append_location),
    .append_first           (append_first),
    .append_last            (append_last),
    .close_valid            (close_valid),
    .close_ready            (close_ready),
    .close_list             (close_list),
    .close_location         (close_location),
    .close_last_valid       (close_last_valid),
    .close_last_cell        (close_last_cell),
    .close_done_valid       (close_done_valid),
    .close_done_list        (close_done_list),
    .close_ok               (close_ok),
    .close_action           (close_action),
    .close_count            (close_count),
    .desc_read_valid        (desc_read_valid),
    .desc_read_cell         (desc_read_cell),
    .desc_read_grant        (desc_read_grant),
    .desc_read_data         (desc_read_data),
    .free_cell_valid        (free_cell_valid),
    .free_cell              (free_cell),
    .reader_banks           (reader_banks),
    .park_banks             (next_write_banks),
    .desc_busy              (desc_busy),
    .read_valid             (replay_read_valid),
    .read_bank              (replay_read_bank),
    .read_row               (replay_read_row),
    .read_grant             (replay_read_grant),
    .bank_read_data         (bank_read_data),
    .read_forward           (read_forward),
    .forward_data           (forward_data),
    .replay_tvalid          (replay_tvalid),
    .replay_tready          (replay_tready),
    .replay_tdata           (replay_tdata),
    .replay_tkeep           (replay_tkeep),
    .replay_tlast           (replay_tlast),
    .replay_tuser           (replay_tuser),
    .drained_valid          (drained_valid),
    .drained_ready          (drained_ready),
    .drained_key            (drained_key),
    .drained_action         (drained_action),
    .drained_count          (drained_count),
    .installed              (replay_install),
    .drained                (replay_drained),
    .replayed               (replay_packet)
  );

  // Upcall generator
  fmp_upcall u_upcall (
    .clk              (clk),
    .rst_n            (rst_upcall_n),
    .port_rst_n       (rst_port_n),
    .stage_free_valid (stage_free_valid),
    .stage_free_slot  (stage_free_slot),
    .job_valid        (upcall_job_valid),
    .job              (upcall_job),
    .read_valid       (upcall_read_valid),
    .read_bank        (upcall_read_bank),
    .read_row         (upcall_read_row),
    .read_grant       (upcall_read_grant),
    .bank_read_data   (bank_read_data),
    .unread_valid     (unread_valid),
    .unread_cell      (unread_cell),
    .upcall_tvalid    (upcall_tvalid),
    .upcall_tready    (upcall_tready),
    .upcall_tdata     (upcall_tdata),
    .upcall_tkeep     (upcall_tkeep),
    .upcall_tlast     (upcall_tlast),
    .upcall_tuser     (upcall_tuser),
    .sent             (upcall_sent)
  );

  // Counter events
  assign events[EVENT_PARKED]            = lookup_parked;
  assign events[EVENT_DROP_NO_CELL]      = rx_drop_no_cell;
  assign events[EVENT_DROP_TOO_LONG]     = rx_drop_too_long;
  assign events[EVENT_DROP_TABLE_FULL]   = lookup_table_full;
  assign events[EVENT_DROP_STAGING_FULL] = lookup_staging_full;
  assign events[EVENT_UPCALL]            = upcall_sent;
  assign events[EVENT_INSTALL]           = replay_install;
  assign events[EVENT_INSTALL_IGNORED]   = lookup_install_ignored;
  assign events[EVENT_DRAINED]           = replay_drained;
  assign events[EVENT_REPLAYED]          = replay_packet;
  assign events[EVENT_AGED_PARKED]       = lookup_aged_parked;
  assign events[EVENT_AGED_DRAINED]      = lookup_aged_drained;
  assign events[EVENT_FLAGGED]           = lookup_flagged;

  // Registers and APB
  fmp_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_regs_n),
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .init_done       (init_done),
    .free_count      (free_count),
    .events          (events),
    .aging_enable    (aging_enable),
    .max_bytes       (max_bytes),
    .age_tick        (age_tick),
    .parked_limit    (parked_limit),
    .drained_holdoff (drained_holdoff)
  );

endmodule
